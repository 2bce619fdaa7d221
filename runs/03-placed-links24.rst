=====================================================
Run 03: placement at 24 links
=====================================================

RTL of commit a42667e (``LINKS`` = 24, reset copies per unit), flow scripts of
the following commits up to 3ad0a64, 8 threads. Synthesis gave 147,385 cells
(30,263 flops) and placement 169,313 instances in a core of 7.77 mm2.

.. code-block:: text

   clock        WNS (ns)     TNS (ns)    failing
   clk_core        0.113        0.000          0
   clk_axil        3.479        0.000          0
   clk_fr          2.688        0.000          0
   Core area: 7770400.24 um^2    Utilization: 59.9%
   DIEAREA ( 0 0 ) ( 3434880 2298240 )

.. image:: 03-placed-links24.png
   :width: 600

Timing is at the slow corner with 5% derates, the constraints' 3%
uncertainty, placement parasitics and ideal clocks. Every clock meets with no
failing endpoint, well inside the 5% of each period that placement was
allowed to miss by. The worst core paths run from the receive FIFO's read
register into rx_resequencer. The router's estimate put the most crowded
spot at 119% of easy capacity near the southeast corner of the transmit
macros, with 1% of the die over 100%.

The outline is 3,434.9 um by 2,298.2 um (1.495 to 1), derived from the
netlist at a 62% target. Placement reaches 59.9%, so the outline is not yet
the one frozen with the RTL.
