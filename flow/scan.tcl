# ==============================================================================
# scan.tcl  Scan flop swap
# ==============================================================================

set scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# Each flop is replaced by its scan twin under the same name, at the same
# place, with SCE on scan_en. Until the chains are stitched, SCD reads the
# flop's own output, so a shift holds every bit.
proc swap_scan_flops {enable_port} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm [get_full_name $enable_port]] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $master_name]]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable

    set output [[$scan_flop findITerm Q] getNet]
    if {$output eq "NULL" && [$scan_flop findITerm Q_N] ne "NULL"} {
      set output [[$scan_flop findITerm Q_N] getNet]
    }
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_q]
      [$scan_flop findITerm Q] connect $output
    }
    [$scan_flop findITerm SCD] connect $output

    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"
}

# Chains are stitched once the cells have places. Each chain holds the flops
# of one clock domain, so no chain needs a lockup latch, and the chains of a
# domain are cut from a serpentine walk over its flops, column by column.
# The scan ports take the place of the RTL's tie-offs on scan_out.
proc stitch_scan_chains {in_prefix out_prefix chain_count} {
  set block [ord::get_db_block]

  # Flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/CLK
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} {
      error "scan flop [$inst getName] is on [llength $clocks] clocks"
    }
    dict lappend domains [get_name [lindex $clocks 0]] $inst
  }

  # One chain for each domain, then each further chain to the domain whose
  # chains are longest
  set shares [dict create]
  dict for {clock flops} $domains {
    dict set shares $clock 1
  }
  for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    set longest_length 0
    foreach clock [lsort [dict keys $domains]] {
      set flops [dict get $domains $clock]
      set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
    dict incr shares $longest
  }

  # Chains are numbered by clock name, so the clock of each chain, and with it
  # the clock of its scan ports in the constraints, follows from the flop count
  # of each domain alone.
  set chain 0
  set report {}
  foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set chains [dict get $shares $clock]

    # Serpentine walk: columns of equal flop count, up one, down the next
    set by_x [lsort -command compare_x $flops]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]
    for {set index 0} {$index < $chains} {incr index} {
      set column [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      set column [lsort -command compare_y $column]
      if {$index % 2} {
        set column [lreverse $column]
      }
      # A synchronizer's first stage must not drive the scan output.
      while {[string match "*meta*" [[lindex $column end] getName]] && [llength $column] > 1} {
        set column [linsert [lrange $column 0 end-1] 0 [lindex $column end]]
      }
      connect_chain $block $column "${in_prefix}\[$chain\]" "${out_prefix}\[$chain\]"
      lappend report [format "%-10s chain %2d  %5d flops" $clock $chain [llength $column]]
      incr chain
    }
  }
  puts "Scan: [join $report "\nScan: "]"
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc flop_output {block flop} {
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName]_scan_q]
    [$flop findITerm Q] connect $output
  }
  return $output
}

proc connect_chain {block flops in_port out_port} {
  set scan_in [$block findBTerm $in_port]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $scan_in connect $net
  }
  set first [lindex $flops 0]
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [flop_output $block $flop]
  }

  # The ports were buffered before the chains existed, so each scan port gets
  # its own buffer here, beside its pin.
  set in_buffer [port_buffer $block $scan_in]
  set in_net [[$first findITerm SCD] getNet]
  [$first findITerm SCD] disconnect
  [$in_buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create $block [$in_buffer getName]_net]
  [$in_buffer findITerm X] connect $buffered
  [$first findITerm SCD] connect $buffered

  # The RTL ties scan_out low until the chains exist.
  set scan_out [$block findBTerm $out_port]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set out_buffer [port_buffer $block $scan_out]
  [$out_buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block [$out_buffer getName]_net]
  [$out_buffer findITerm X] connect $buffered
  $scan_out connect $buffered
}

proc port_buffer {block bterm} {
  set master [[ord::get_db] findMaster $::scan(port_buffer)]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation {*}[snap_to_row $x $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
