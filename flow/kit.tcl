# ==============================================================================
# kit.tcl  Run-time platform without the withdrawn memory
# ==============================================================================
#
# tclsh flow/kit.tcl OUTPUT_FOLDER

source [file join [file dirname [info script]] settings.tcl]

lassign $argv out_dir

set withdrawn   $::flow(withdrawn)
set platform    $env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_root $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

foreach view {lef lib gds} {
  file delete -force $out_dir/$view
  file mkdir $out_dir/$view
}

# ------------------------------------------------------------------------------
# Technology and standard cells
# ------------------------------------------------------------------------------

foreach path [concat \
    [glob $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
    [glob $platform/lib/sg13g2_stdcell_*.lib] \
    [glob $platform/gds/sg13g2_stdcell.gds]] {
  set view [file tail [file dirname $path]]
  file link -symbolic $out_dir/$view/[file tail $path] $path
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit still ships the withdrawn shape. It is left out of every view here,
# so a netlist that instantiates it cannot be linked or placed.
set memories {}
foreach lef [lsort [glob $memory_root/lef/RM_IHPSG13_*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name eq $withdrawn} {
    continue
  }
  lappend memories $name
  file link -symbolic $out_dir/lef/$name.lef $lef
  file link -symbolic $out_dir/gds/$name.gds $memory_root/gds/$name.gds
  foreach lib [glob $memory_root/lib/${name}_*.lib] {
    file link -symbolic $out_dir/lib/[file tail $lib] $lib
  }
}

set channel [open $out_dir/memories.txt w]
puts $channel [join $memories "\n"]
close $channel

foreach view {lef lib gds} {
  if {[llength [glob -nocomplain $out_dir/$view/${withdrawn}*]] > 0} {
    error "$withdrawn is still in the $view views"
  }
}
puts "[llength $memories] memories in $out_dir, $withdrawn left out"
