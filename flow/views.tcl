# ==============================================================================
# views.tcl  Corners and headers of the hand-off views
# ==============================================================================

source [file join [file dirname [info script]] parasitics.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The typical corner is delivered to the chip alone. Its parasitics are the
# nominal extraction, which sign-off does not scale at that corner.
dict set ::flow(corner_libs) typical {typ_1p20V_25C typ_1p20V_25C}
dict set ::flow(rc_scale)    typical 1.0

# The tester holds these inactive while it shifts.
set ::views(shift_inactive) {rst_core_n rst_axil_n rst_fr_n}

# ------------------------------------------------------------------------------
# Headers
# ------------------------------------------------------------------------------

# Writes text to a view under the project's banner. Rebuilt from the same
# layout, a view must be the same file, so no date or host goes in.
proc write_view {path description generator text {style hash} {notes {}}} {
  set rule [string repeat = 78]
  set body [concat [list "Written by $generator from the $::env(LAST_STAGE) layout."] $notes]
  if {$style eq "hash"} {
    set banner [list "# $rule" "# [file tail $path]  $description" "# $rule"]
    foreach line $body {
      lappend banner "# $line"
    }
  } else {
    set banner [list "/* $rule" " * [file tail $path]  $description" " * $rule"]
    foreach line $body {
      lappend banner " * $line"
    }
    lappend banner " */"
  }
  set channel [open $path w]
  puts $channel [join $banner "\n"]
  puts $channel ""
  puts -nonewline $channel $text
  close $channel
}

# Moves a file written by a tool to its view. The tool's leading comment
# lines (its name, version and library list) give way to the banner, and a
# Liberty view keeps no comment line of the tool's at all.
proc finish_view {written path description generator {style hash} {notes {}}} {
  set channel [open $written r]
  set lines [split [read $channel] "\n"]
  close $channel
  set comment [expr {$style eq "hash" ? {^\s*#} : {^\s*/\*.*\*/\s*$}}]
  set first 0
  while {$first < [llength $lines] && [regexp $comment [lindex $lines $first]]} {
    incr first
  }
  set lines [lrange $lines $first end]
  if {$style ne "hash"} {
    set lines [lsearch -all -inline -not -regexp $lines $comment]
  }
  write_view $path $description $generator [join $lines "\n"] $style $notes
  file delete $written
}
