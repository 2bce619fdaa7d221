# ==============================================================================
# handoff.tcl  Netlist, abstract and parasitics of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

set out_dir $::env(HANDOFF_DIR)
set top     $::env(TOP)
file mkdir $out_dir

# ==============================================================================
# Netlist
# ==============================================================================

write_verilog -remove_cells $::route(fill_cells) $out_dir/$top.v

# ==============================================================================
# Abstract
# ==============================================================================

# Metal1 to Metal5 are blocked over the whole die, less the pins, which the
# chip reaches across the edge. TopMetal1 holds only the supply straps, which
# are the supply pins, so it is left open for the chip's TopVia2 drops.
proc microns {value} {
  set text [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [regsub {\.?0+$} $text ""]
}

proc die_obstructions {layers} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set lines [list "  OBS"]
  foreach layer $layers {
    set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            set pin  [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set open [odb::subtractSet $open $pin]
          }
        }
      }
    }
    lappend lines "    LAYER $layer ;"
    foreach rect [odb::getRectangles $open] {
      lappend lines "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
    }
  }
  lappend lines "  END"
  return [join $lines "\n"]
}

write_abstract_lef -bloat_occupied_layers $out_dir/abstract.lef

set channel [open $out_dir/abstract.lef r]
set abstract [read $channel]
close $channel
set start [string first "\n  OBS\n" $abstract]
set stop  [string first "\nEND $top\n" $abstract]
if {$start < 0 || $stop < $start} {
  error "no obstruction section in the abstract of $top"
}
set abstract [string cat [string range $abstract 0 $start] \
                [die_obstructions {Metal1 Metal2 Metal3 Metal4 Metal5}] \
                [string range $abstract $stop end]]
# Clock pins
# The layout tool writes every signal pin USE SIGNAL; the chip's router and
# timing tools treat a pin by that attribute, so each port that a clock of the
# constraints starts from is written USE CLOCK.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] == 1} {
      lappend clock_ports $name
    }
  }
}
if {![llength $clock_ports]} {
  error "no clock of the constraints starts from a port"
}
foreach port [lsort -unique $clock_ports] {
  set pattern "(\n  PIN $port\n(?:    \[^\n\]*\n)*?    USE )SIGNAL( ;)"
  if {![regsub $pattern $abstract {\1CLOCK\2} abstract]} {
    error "clock pin $port has no USE SIGNAL line in the abstract"
  }
}
puts "Abstract: clock pins [lsort -unique $clock_ports] USE CLOCK"

set channel [open $out_dir/abstract.lef w]
puts -nonewline $channel $abstract
close $channel
finish_view $out_dir/abstract.lef $out_dir/$top.lef "Abstract of the routed block" flow/handoff.tcl

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit's extraction rules hold one model, which each corner's file scales
# as sign-off does.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out_dir/${top}_nominal.spef
foreach {corner scale} $::flow(rc_scale) {
  scale_spef_capacitance $out_dir/${top}_nominal.spef $out_dir/${top}_$corner.spef $scale
}
file delete $out_dir/${top}_nominal.spef
