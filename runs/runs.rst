=====================================================
Runs
=====================================================

Each run that decided something has a record beside this table. Slack is at
the slow corner and hold at the fast corner, in ns. Area is the core area.

.. list-table:: Runs of the layout flow and the sign-off command
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (mm2)
   * - 01 first synthesis, 64 links
     - cee9042
     - Synthesis, 196,325 cells
     - 
     - 
     - 
     - 
     - 
     - 
   * - 02 first placement, 64 links
     - 64baa1e
     - Placement
     - −8.343
     - −1075.4
     - 
     - 
     - 
     - 8.34
   * - 03 placement, 24 links
     - a42667e
     - Placement, 169,313 instances
     - +0.113
     - 0
     - 
     - 1% of the die over 100%
     - 
     - 7.77
   * - 04 routed, whole sign-off run
     - 38a182a, bench c180fa6
     - GDS, sign-off
     - +0.581 (flow); functional setup met in sign-off
     - 0
     - +0.121 (flow); shift mode −1.040 in sign-off
     - 0
     - 0 router violations
     - 7.77
   * - 05 frozen outline, partial sign-off
     - fe3d4e9
     - Second clock stage, GDS; sign-off slack, clocks, electrical, crossings and structure only
     - +0.110 (flow); −0.431 in sign-off
     - −0.431 in sign-off
     - +0.136 (flow); +0.097 in sign-off, both modes
     - 0
     - 0 router violations
     - 7.79
   * - 06 frozen outline, whole sign-off run
     - a26113d
     - Last ECO stage (9_eco), GDS, sign-off in both modes
     - +0.020 (flow); +0.0205 in sign-off
     - 0
     - +0.136 (flow); +0.097 in sign-off, both modes
     - 0
     - 0 router violations, DRC and LVS clean
     - 7.79
   * - 07 path and clock reports of the run 06 layout
     - 63c3108, layout a26113d
     - Reports only, no stage run
     - +0.020 (flow's extraction); +0.019 on the sign-off's extraction
     - 0
     - +0.136 both modes (flow's extraction); +0.127 func and +0.073 shift
       (an output) on the sign-off's extraction
     - 
     - 
     - 7.79
   * - 08 closing run, release run
     - 7624f75 layout, c03ef89 sign-off
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.096 (flow); +0.0886 in sign-off
     - 0
     - +0.130 (flow); +0.114 func and +0.099 shift in sign-off
     - 0
     - 0 router violations
     - 7.79
   * - 09 release run, release 1.0
     - 3d305df layout, bb49332 and c9e6096 release
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.253 (flow); +0.232 in sign-off
     - 0
     - +0.132 (flow); +0.125 func and +0.103 shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean
     - 7.79
   * - 10 corrections to the hand-off, release 1.1
     - 7e29be0 layout, fe9cc45 make signoff, f5a647a release
     - Last ECO stage (9_eco), GDS, views, whole sign-off runs (make signoff, make release)
     - +0.305 (flow); +0.400 in sign-off
     - 0
     - +0.133 (flow); +0.118 func and +0.118 shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean
     - 7.79
   * - 11 power of release 1.1 by unit and bank, gating estimate
     - 9cdcdf6 layout rebuilt, e4d910c
     - Sign-off power, clocks, exceptions and slack of the release 1.1 layout; estimate 95.6 mW
     - +0.400 in sign-off
     - 0
     - +0.118 in sign-off
     - 
     - 
     - 7.79
   * - 12 clock gating, release 1.2
     - fc275d3 recorded, adcc7f0 release failed, 6590978 release passed
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.315 (flow); +0.318 in sign-off
     - 0
     - +0.159 (flow); +0.142 func and +0.142 shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean at 6590978; extra rules not finished
     - 7.79
   * - 13 repairs, release 1.3
     - efa183c recorded, 67c260b release run
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.381 (flow); +0.222 in sign-off
     - 0
     - +0.155 (flow); +0.143 func and +0.133 shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean; RTL check open (tool), release not cut
     - 7.79
   * - 14 release 1.3
     - ecdaa1a recorded, f5bd34e released
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.191 (flow); +0.371 data and +0.246 recovery in sign-off
     - 0
     - +0.159 (flow); +0.139 func and shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean; SIGNOFF PASS, release folder at f5bd34e
     - 7.79
   * - 15 release 1.4
     - 809e373 recorded, fcdb95d released
     - Last ECO stage (9_eco), GDS, views, sign-off with the release bars
     - +0.305 (flow); +0.319 data and +0.504 recovery in sign-off
     - 0
     - +0.160 (flow); +0.128 func and shift in sign-off
     - 0
     - 0 router violations, DRC (main rules) and LVS clean; SIGNOFF PASS, release folder at fcdb95d
     - 7.79
