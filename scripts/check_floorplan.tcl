# ==============================================================================
# check_floorplan.tcl  Floorplan targets on a placed DEF
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc result {item passed detail} {
  puts [format "  %-34s %-5s %s" $item [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ==============================================================================
# Inputs
# ==============================================================================

set def_file $::env(DEF_FILE)
set kit_dir  $::env(KIT_DIR)
if {![file readable $def_file]} {
  error "no DEF at $def_file"
}

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

puts "Floorplan check of $def_file"

# ==============================================================================
# Outline
# ==============================================================================

set width  [microns [$core dx]]
set height [microns [$core dy]]
set ratio  [expr {$width / $height}]
result "frozen outline" \
  [expr {abs($width - $::floorplan(core_width)) < 0.005 && abs($height - $::floorplan(core_height)) < 0.005}] \
  [format "core %.2f x %.2f um (frozen %.2f x %.2f um), die %.2f x %.2f um, %.0f um2" $width $height \
    $::floorplan(core_width) $::floorplan(core_height) [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}]]
result "outline ratio" \
  [expr {abs($ratio - $::floorplan(aspect)) <= $::floorplan(aspect_tol)}] \
  [format "core %.2f x %.2f um, %.3f:1 (target %.2f +- %.2f)" $width $height $ratio \
    $::floorplan(aspect) $::floorplan(aspect_tol)]

# ==============================================================================
# Utilisation
# ==============================================================================

set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilisation [expr {($cell_area + $macro_area) / ($width * $height)}]
result "utilisation" \
  [expr {abs($utilisation - $::floorplan(utilisation)) <= $::floorplan(utilisation_tol)}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2; target %.0f%% +- %.0f)" \
    [expr {100 * $utilisation}] $cell_area $macro_area \
    [expr {100 * $::floorplan(utilisation)}] [expr {100 * $::floorplan(utilisation_tol)}]]

# ==============================================================================
# Macros
# ==============================================================================

result "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"

# Pin edge: every signal pin within 1 um of the macro's east edge
set wrong {}
foreach inst $macros {
  set east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[microns [expr {$east - [[$iterm getBBox] xMax]}]] > 1.0} {
      lappend wrong [$inst getName]
      break
    }
  }
}
result "macro pin edge east" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "all [llength $macros] face east"}]

# Keep-out: no cell inside a macro's halo
set halo [expr {round($::floorplan(macro_halo) * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
result "macro keep-out" [expr {$intruders == 0}] \
  [format "%d cells within %.1f um of a macro" $intruders $::floorplan(macro_halo)]

# Supply vias: Via4 cuts of the grid that land on each supply pin of each macro
set short_macros {}
set fewest ""
foreach inst $macros {
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set count 0
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "Metal4"} {
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach swire [[$iterm getNet] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "Metal4"} {
            continue
          }
          foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
              incr count
              break
            }
          }
        }
      }
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
    if {$count < $::pdn(macro_vias_min)} {
      lappend short_macros "[$inst getName]/$pin ($count)"
    }
  }
}
result "macro supply vias" [expr {[llength $macros] > 0 && [llength $short_macros] == 0}] \
  [expr {[llength $short_macros] ? "short: [join $short_macros {, }]" :
         "fewest $fewest on any pin (least $::pdn(macro_vias_min))"}]

# ==============================================================================
# Pins
# ==============================================================================

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# Each prefix with its edge and the stretch of that edge in um
set centre [expr {$::floorplan(centre_pins) / 2.0}]
set corner $::floorplan(corner_pins)
set rules [list \
  tm_tx_      west  0 [expr {$die_height / 2}] \
  tm_rx_      west  [expr {$die_height / 2}] $die_height \
  fr_tx_      east  0 [expr {$die_height / 2}] \
  fr_rx_      east  [expr {$die_height / 2}] $die_height \
  axil_       north [expr {$die_width / 2 - $centre}] [expr {$die_width / 2 + $centre}] \
  scan_       south [expr {$die_width / 2 - $centre}] [expr {$die_width / 2 + $centre}] \
  clk_core    south 0 $corner \
  clk_axil    south 0 $corner \
  rst_core_n  south 0 $corner \
  rst_axil_n  north 0 $die_width \
  clk_fr      east  [expr {$die_height / 2 - 50}] [expr {$die_height / 2 + 50}] \
  rst_fr_n    east  [expr {$die_height / 2 - 50}] [expr {$die_height / 2 + 50}]]

set allowed_layers {Metal2 Metal3 Metal4 Metal5}
set misplaced {}
set bad_layers {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach {prefix edge from to} $rules {
    if {[string match ${prefix}* $name]} {
      set rule [list $edge $from $to]
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || $rule eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $rule edge from to
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed_layers} {
        lappend bad_layers $name
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west  { set ok [expr {[microns [$box xMin]] < 1.0 && $y >= $from && $y <= $to}] }
        east  { set ok [expr {[microns [$box xMax]] > $die_width - 1.0 && $y >= $from && $y <= $to}] }
        south { set ok [expr {[microns [$box yMin]] < 1.0 && $x >= $from && $x <= $to}] }
        north { set ok [expr {[microns [$box yMax]] > $die_height - 1.0 && $x >= $from && $x <= $to}] }
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
result "pins placed and named" [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "unplaced or unknown: [lrange $unplaced 0 9]" : "[llength [$block getBTerms]] pins"}]
result "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their stretch: [lrange [lsort -unique $misplaced] 0 9]" : "every prefix on its edge"}]
result "pin layers" [expr {[llength $bad_layers] == 0}] \
  [expr {[llength $bad_layers] ? "outside Metal2 to Metal5: [lrange $bad_layers 0 9]" : "Metal2 to Metal5"}]

# ==============================================================================
# Routing layers
# ==============================================================================

# The flow's settings must stop at Metal5, and so must every signal wire that
# the DEF holds.
set top_signal [lindex [split $::flow(signal_layers) -] end]
set layer_ok [expr {$top_signal in $allowed_layers}]
foreach layer [concat $::floorplan(pin_layers_h) $::floorplan(pin_layers_v)] {
  if {$layer ni $allowed_layers} {
    set layer_ok 0
  }
}
result "flow signal layers" $layer_ok "signals $::flow(signal_layers), pins $::floorplan(pin_layers_h) $::floorplan(pin_layers_v)"

set channel [open $def_file r]
set in_nets 0
set high {}
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer]} {
    if {$layer ni [concat Metal1 $allowed_layers]} {
      lappend high $layer
    }
  }
}
close $channel
result "signal wire layers" [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "wires on [lsort -unique $high]" : "none above Metal5"}]

# ==============================================================================
# Scan chains
# ==============================================================================

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Repair puts buffers, delay cells and inverter pairs into chains.
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master] ||
                [string match "sg13g2_inv_*" $master]}]
}

# Loads of a net that continue a chain: scan data pins, and cells on the way
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {$pin eq "A" && [passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_next [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chain_faults {}
set chained 0
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in net"
    continue
  }
  set domains {}
  set length 0
  set last ""
  set next [chain_next $in_net]
  while {[llength $next] == 1 && $length <= $scan_flops} {
    set last [lindex $next 0]
    incr length
    lappend domains [clock_root [$last findITerm CLK]]
    set next [chain_next [[$last findITerm Q] getNet]]
  }
  incr chained $length
  if {[llength $next] > 1} {
    lappend chain_faults "chain $chain forks after $length flops"
  } elseif {$length == 0} {
    lappend chain_faults "chain $chain holds no flop"
  } elseif {![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
  } elseif {[llength [lsort -unique $domains]] != 1} {
    lappend chain_faults "chain $chain spans [lsort -unique $domains]"
  } elseif {[string match "*meta*" [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
}
result "scan chains" [expr {$chain_count == 16 && [llength $chain_faults] == 0 && $chained == $scan_flops}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] :
         "$chain_count chains, $chained of $scan_flops scan flops, one clock each"}]

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
