# ==============================================================================
# check_clocks.tcl  Core clock latency, skew, SRAM leads and the registers facing the chip
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc result {item passed detail} {
  puts [format "  %-40s %-5s %s" $item [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# ==============================================================================
# Inputs
# ==============================================================================

set def_file $::env(DEF_FILE)
set kit_dir  $::env(KIT_DIR)
if {![file readable $def_file]} {
  error "no DEF at $def_file"
}
set corner_libs [dict get $::flow(corner_libs) slow]

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_liberty $kit_dir/lib/sg13g2_stdcell_[lindex $corner_libs 0].lib
foreach lib [lsort [glob $kit_dir/lib/RM_IHPSG13_*_[lindex $corner_libs 1].lib]] {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A routed DEF is extracted, and the capacitance scaled as sign-off scales it
# at the slow corner. The extraction only fills the database, so the timer
# gets it back through a SPEF file. Before routing, the placement estimate
# takes the platform's clock wire values, which are well above Metal4 and
# Metal5.
source [file join [file dirname [info script]] .. flow parasitics.tcl]
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef_base [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_check_[pid]]
  write_spef $spef_base.nominal.spef
  if {![file exists $spef_base.nominal.spef]} {
    result "clock net parasitics" 0 "nothing extracted from $def_file"
    puts "CLOCK CHECK FAIL ($failures)"
    exit 1
  }
  scale_spef_capacitance $spef_base.nominal.spef $spef_base.slow.spef [dict get $::flow(rc_scale) slow]
  read_spef $spef_base.slow.spef
  file delete $spef_base.nominal.spef $spef_base.slow.spef
  set parasitics "extracted, capacitance x [dict get $::flow(rc_scale) slow]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

puts "Clock check of $def_file at the slow corner, parasitics $parasitics"

# ==============================================================================
# Parasitics of the clock nets
# ==============================================================================

# Every clock net's driver must carry parasitics. Without them the tree's
# wires count as nothing, which once put the latest sink 1 ns early.
with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set listing 0
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listing 1
    set expected $count
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {![info exists expected] || $expected != [dict size $unannotated]} {
  error "report_parasitic_annotation could not be read"
}
set clock_nets 0
set bare_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $unannotated $driver]} {
        lappend bare_nets [$net getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [dict exists $unannotated [$bterm getName]]} {
      lappend bare_nets [$net getName]
    }
  }
}
result "clock net parasitics" [expr {$clock_nets > 0 && [llength $bare_nets] == 0}] \
  [expr {[llength $bare_nets] ? "none on [lindex $bare_nets 0] and [expr {[llength $bare_nets] - 1}] more of $clock_nets clock nets" :
         "$clock_nets clock nets"}]

# ==============================================================================
# Sinks of the core clock
# ==============================================================================

# Latency of a rising clock edge, midway between its early and late arrival
proc latency {pin {clock clk_core}} {
  with_output_to_variable ::arrival_text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers and SRAM clock pins; clock gates are part of the tree.
set sinks [dict create]
set unclocked {}
set block [ord::get_db_block]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    dict set sinks [$inst getName]/A_CLK [get_pins [$inst getName]/A_CLK]
  }
}

set latencies [dict create]
dict for {name pin} $sinks {
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked $name
  } else {
    dict set latencies $name $time
  }
}

# ==============================================================================
# Insertion delay and skew
# ==============================================================================

result "core clock sinks" [expr {[llength $unclocked] == 0 && [dict size $latencies] > 0}] \
  [expr {[llength $unclocked] ? "no clock at [lindex $unclocked 0] and [expr {[llength $unclocked] - 1}] more" :
         "[dict size $latencies] sinks, [llength $macros] of them SRAM clock pins"}]

if {[dict size $latencies] > 0} {
  set ordered [lsort -real -stride 2 -index 1 [dict get $latencies]]
  lassign [lrange $ordered 0 1] early_pin early
  lassign [lrange $ordered end-1 end] late_pin late
  result "insertion delay" [expr {$late <= $::cts(max_latency)}] \
    [format "%.3f ns at %s, limit %.1f ns" $late $late_pin $::cts(max_latency)]
  result "skew" [expr {$late - $early <= $::cts(max_skew)}] \
    [format "%.3f ns, from %.3f ns at %s, limit %.1f ns" [expr {$late - $early}] $early $early_pin $::cts(max_skew)]
}

# ==============================================================================
# Gated and ungated registers
# ==============================================================================

# Registers behind each clock gate, found through the buffers and inverters of
# the branch below its output
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
        [string match sg13g2_dlygate* $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      lappend found {*}[gated_registers [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]} {
      lappend found "[string map {\\ ""} [$inst getName]]/CLK"
    }
  }
  return $found
}

# A gate drives up to eight registers without a buffer, and the kit's gates
# are weak. The sign-off holds every register clock pin to 150 ps of slew at
# the typical corner; on the extraction of run 15 the slow corner read 1.50
# to 1.59 times the typical slew at the gates' registers, so 0.21 ns here
# keeps them 10 ps inside. The plan buffers each gate whose registers pass it.
set ::cts(gate_slew_limit) 0.21
set slow_gates {}

set gated [dict create]
set gate_sizes {}
set units [dict create]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set worst_slew 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ ""} [[$iterm getInst] getName]]/CLK"]
    if {$pin ne ""} {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  if {$worst_slew > $::cts(gate_slew_limit)} {
    lappend slow_gates [list [string map {\\ ""} [$inst getName]] $worst_slew]
  }
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  lappend gate_sizes [llength $registers]
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name .] 0]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin ne ""} {
    set time [latency $clock_pin]
    if {$time ne ""} {
      dict lappend units $unit $time
    }
  }
  foreach register $registers {
    dict set gated $register $unit
  }
}
set gated_times {}
set ungated_times {}
dict for {name time} $latencies {
  if {[dict exists $gated $name]} {
    lappend gated_times $time
  } elseif {![string match */A_CLK $name]} {
    lappend ungated_times $time
  }
}
# Clock pins of the gates and of their registers, unit by unit
dict for {unit times} $units {
  set registers {}
  dict for {name time} $latencies {
    if {[dict exists $gated $name] && [dict get $gated $name] eq $unit} {
      lappend registers $time
    }
  }
  puts [format "  %-40s %-5s %s" "gates of $unit" info \
    [format "%d gates at %.3f to %.3f ns, %d registers at %s" [llength $times] \
       [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $registers] \
       [expr {[llength $registers] ? [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$registers] \
                                         [tcl::mathfunc::max {*}$registers]] : "none"}]]]
}
set small [llength [lsearch -all -exact -integer [lmap size $gate_sizes {expr {$size < 8}}] 1]]
puts [format "  %-40s %-5s %s" "clock gates" info \
  [expr {[llength $gate_sizes] ? [format "%d gates, %d to %d registers each, %d with fewer than 8" \
      [llength $gate_sizes] [tcl::mathfunc::min {*}$gate_sizes] [tcl::mathfunc::max {*}$gate_sizes] $small] : "none"}]]
puts [format "  %-40s %-5s %s" "gates over the slew aim" info \
  [format "%d whose registers' clock slew passes %.2f ns" [llength $slow_gates] $::cts(gate_slew_limit)]]
foreach {label times} [list "gated registers" $gated_times "ungated registers" $ungated_times] {
  puts [format "  %-40s %-5s %s" $label info \
    [expr {[llength $times] ? [format "%d, latency %.3f to %.3f ns" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] : "none"}]]
}

# ==============================================================================
# SRAM leads
# ==============================================================================

# Each SRAM clock pin leads every read data flop of its own wrapper.
lassign $::cts(sram_lead_range) least most
set groups [dict create]
foreach macro [lsort $macros] {
  set wrapper [string range $macro 0 end-[string length .u_macro]]
  if {![dict exists $latencies $macro/A_CLK]} {
    result "lead $wrapper" 0 "no clock at $macro/A_CLK"
    continue
  }
  set clock_pin [dict get $latencies $macro/A_CLK]
  set flops [dict create]
  foreach pin [get_pins -quiet $wrapper.rdata*/CLK] {
    if {[dict exists $latencies [get_full_name $pin]]} {
      dict set flops [get_full_name $pin] [dict get $latencies [get_full_name $pin]]
    }
  }
  if {[dict size $flops] == 0} {
    result "lead $wrapper" 0 "no read data flops found"
    continue
  }
  set leads [lmap time [dict values $flops] {expr {$time - $clock_pin}}]
  set smallest [tcl::mathfunc::min {*}$leads]
  set largest  [tcl::mathfunc::max {*}$leads]
  dict set groups $macro $flops
  result "lead $wrapper" [expr {$smallest >= $least && $largest <= $most}] \
    [format "%.3f to %.3f ns over %d flops, limits %.1f to %.1f ns" $smallest $largest [dict size $flops] $least $most]
}

# ==============================================================================
# Registers facing the chip
# ==============================================================================

# The chip is balanced to the mean clock arrival at the registers that face
# it, and each mean stays within 0.1 ns of release 1.1's at the slow corner
# (integration notes of release 1.1, section 3.1, on the sign-off's
# extraction). The clk_fr root is free to move, so the plan aims the fr_
# port registers at release 1.1's mean.
source [file join [file dirname [info script]] .. flow registers.tcl]
source [file join [file dirname [info script]] .. flow clocks.tcl]
set ::cts(facing_limit) 0.1
set facing_means [dict create]
foreach {label clock reference finder} {
    "tm_ ports"               clk_core 2.797 {interface_registers tm_*}
    "fr_ ports"               clk_fr   2.778 {interface_registers fr_*}
    "axil_ ports"             clk_axil 2.801 {interface_registers axil_*}
    "crossing, clk_core side" clk_core 2.836 {crossing_registers clk_core clk_axil}
    "crossing, clk_axil side" clk_axil 2.795 {crossing_registers clk_axil clk_core}} {
  if {[catch {{*}$finder} pins]} {
    result "arrival, $label" 0 $pins
    continue
  }
  set times [register_latencies $pins $clock]
  if {[llength $times] == 0} {
    result "arrival, $label" 0 "no $clock registers found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set facing_means $label [list $mean $reference]
  result "arrival, $label" [expr {abs($mean - $reference) <= $::cts(facing_limit)}] \
    [format "%.3f ns over %d registers, release 1.1 %.3f ns, limit %.1f ns either way" \
       $mean [llength $times] $reference $::cts(facing_limit)]
}

# ==============================================================================
# Lead plan for the clock ECO
# ==============================================================================

# Each SRAM clock pin must stay within the skew limit of the latest register,
# and no earlier than the lead range below the latest of its flops. The flops
# that it would then lead by too little get delay at their leaf buffers. Each
# pad is given as a window (least and most delay, in ns) rather than a value,
# because the router's estimate of a small pad is far from the extracted one.
# The table holds "pad DRIVER LEAST MOST" and "sram MACRO SHIFT" lines.
proc leaf_driver {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

if {[info exists ::env(LEADS_FILE)] && $::env(LEADS_FILE) ne "" && [info exists late]} {
  set tolerance $::cts(sram_lead_tolerance)

  # The pins settle within about 20 ps of their targets, and a pad's
  # extracted delay within about 30 ps of the router's estimate.
  set ::cts(leaf_pad_margin) 0.04

  # No cell moves a pin later by less than this in the router's estimate
  # (an inserted buffer or delay cell, or a larger driver), and the
  # extraction read one such move as 0.09 ns.
  set ::cts(sram_later_step) 0.065
  set earliest_pin [expr {$late - $::cts(max_skew) + $tolerance}]
  set windows [dict create]
  set plan {}
  dict for {macro flops} $groups {
    set highest [tcl::mathfunc::max {*}[dict values $flops]]
    set lowest [tcl::mathfunc::min {*}[dict values $flops]]

    # Where the flops' spread leaves a window for the pin, it goes to the
    # window's middle, which keeps a margin at both ends of the range
    # without pads. Otherwise it leads the latest flop by the top of the
    # range less two tolerances, and the early flops get pads. So does a
    # pin whose middle lies later than it by less than the smallest later
    # step, which would carry it past the window's far end.
    set middle [expr {($lowest - $least + $highest - $most) / 2.0}]
    set later [expr {$middle - [dict get $latencies $macro/A_CLK]}]
    if {$lowest - $least > $highest - $most
        && ($later <= 2 * $::cts(sram_trim_limit) || $later >= $::cts(sram_later_step))} {
      set target $middle
    } else {
      set target [expr {$highest - $most + 2 * $tolerance}]
    }
    set target [expr {max($earliest_pin, $target)}]
    set floor [expr {$target + $least + $::cts(leaf_pad_margin)}]
    set ceiling [expr {$target + $most - $::cts(leaf_pad_margin)}]
    dict for {pin time} $flops {
      set driver [leaf_driver $pin]
      if {$driver eq ""} {
        continue
      }
      if {![dict exists $windows $driver]} {
        dict set windows $driver [list 0.0 1.0]
      }
      lassign [dict get $windows $driver] low high
      if {$time < $floor} {
        set low [expr {max($low, $floor - $time)}]
      }
      set high [expr {min($high, $ceiling - $time)}]
      dict set windows $driver [list $low $high]
    }
    lappend plan [format "sram %-40s %8.4f" $macro [expr {$target - [dict get $latencies $macro/A_CLK]}]]
  }

  # A leaf's other registers move with it, and none may pass the latest.
  set pads {}
  dict for {driver window} $windows {
    lassign $window low high
    if {$low <= 0.0} {
      continue
    }
    set leaf_latest 0.0
    foreach iterm [[[[[ord::get_db_block] findInst $driver] findITerm X] getNet] getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $latencies $name]} {
        set leaf_latest [expr {max($leaf_latest, [dict get $latencies $name])}]
      }
    }
    set high [expr {min($high, $late - $tolerance - $leaf_latest)}]
    lappend pads [format "pad  %-40s %8.4f %8.4f" $driver $low $high]
  }

  foreach gate $slow_gates {
    lappend plan [format "gate %-40s %8.4f" {*}$gate]
  }

  # The clk_fr root moves by the fr_ port registers' distance from their aim
  if {[dict exists $facing_means "fr_ ports"]} {
    lassign [dict get $facing_means "fr_ ports"] mean reference
    lappend plan [format "root %-40s %8.4f" clk_fr [expr {$reference - $mean}]]
  }

  set channel [open $::env(LEADS_FILE) w]
  puts $channel [join [concat $pads $plan] "\n"]
  close $channel
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures > 0} {
  puts "CLOCK CHECK FAIL ($failures)"
  exit 1
}
puts "CLOCK CHECK PASS"
