# ==============================================================================
# scan_view.tcl  Scan chain description of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_timing_views slow

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb
read_shift_mode slow

set block [ord::get_db_block]
set scan_flops [dict values $::scan_twins]

# ==============================================================================
# Chains
# ==============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

proc flop_clock {flop} {
  set pin [string map {[ \\[ ] \\]} [$flop getName]]/CLK
  set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan flop [$flop getName] is on [llength $clocks] clocks in functional mode"
  }
  return [lindex $clocks 0]
}

# Walks back from a scan output to its scan input: through buffers, delay
# cells and inverters that repair put on the chain, and from each flop's
# output to the net on its scan data pin.
proc trace_chain {out_port} {
  set net [[$::block findBTerm $out_port] getNet]
  set flops {}
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {[string match "*dbBTerm*" $driver]} {
      return [list [$driver getName] [lreverse $flops] $inversions]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::scan_flops} {
      lappend flops $inst
      if {[[$driver getMTerm] getName] eq "Q_N"} {
        incr inversions
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain of $out_port passes through [$inst getName] ($master)"
    }
  }
}

set chains {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    lappend outputs [$bterm getName]
  }
}
foreach out_port $outputs {
  lassign [trace_chain $out_port] in_port flops inversions
  set clocks [lsort -unique [lmap flop $flops {flop_clock $flop}]]
  if {[llength $clocks] != 1} {
    error "chain of $out_port runs on [join $clocks {, }]"
  }
  regexp {\[(\d+)\]} $out_port -> index
  lappend chains [list $index [lindex $clocks 0] [llength $flops] $in_port $out_port \
                    [expr {$inversions % 2 ? "yes" : "no"}]]
}

set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_flops} {
    incr placed
  }
}
if {$chained != $placed} {
  error "$chained flops on the chains, $placed scan flops placed"
}

# ==============================================================================
# Shift protocol
# ==============================================================================

set_mode shift
set scan_clock [lindex [all_clocks] 0]
set clock_pins [lsort [lmap pin [get_property $scan_clock sources] {get_full_name $pin}]]
set held {}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held $port $value
  }
}
foreach port $::views(shift_inactive) {
  lappend held $port 1
}
set_mode func

# ==============================================================================
# Description
# ==============================================================================

set rule "# [string repeat - 78]"
set lines {}
lappend lines $rule "# Shift protocol" $rule ""
lappend lines "# One scan clock drives every clock pin. Each scan flop takes its scan input"
lappend lines "# at the rising edge, and scan_out changes after that edge. The inputs below"
lappend lines "# are held for the whole shift. The clock is low when scan_mode rises and"
lappend lines "# stays low for at least half a period, so that every clock gate is open at"
lappend lines "# the first rising edge."
lappend lines ""
lappend lines [format "%-12s %s" clock_pins [join $clock_pins " "]]
lappend lines [format "%-12s %s" period_ns [format %g [get_property $scan_clock period]]]
lappend lines [format "%-12s %s" shift_edge rise]
foreach {port value} $held {
  lappend lines [format "%-12s %-12s %s" hold $port $value]
}
lappend lines "" $rule "# Chains" $rule ""
lappend lines "# Each chain holds the registers of one clock. In functional mode its"
lappend lines "# scan_in and scan_out are timed against that clock."
lappend lines ""
lappend lines [format "%-8s  %-9s %6s  %-12s %-13s %s" "# chain" clock flops scan_in scan_out inverts]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock length in_port out_port inverts
  lappend lines [format "chain %2d  %-9s %6d  %-12s %-13s %s" $index $clock $length $in_port $out_port $inverts]
}
lappend lines ""

set path $::env(HANDOFF_DIR)/$::env(TOP)_scan.txt
write_view $path "Scan chains and shift protocol of the block" flow/scan_view.tcl [join $lines "\n"]
puts "Scan: [llength $chains] chains, $chained flops, written to $path"
