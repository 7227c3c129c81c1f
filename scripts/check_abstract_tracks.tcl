# RESERVED TRACKS IN THE ABSTRACT
# The reserved tracks, their width and the SRAM footprints are those of the compliance report: its script runs here
# on the routed design with its exit held back, and its own check_met4_box then judges every met4 shape of the
# abstract, obstructions and pins alike. A shape that crosses an SRAM edge counts in full, as it does there.
foreach name {COMPLIANCE_LEFS COMPLIANCE_DEF ABSTRACT_LEF} {
  if {![info exists ::env($name)]} {
    puts "TRACK CHECK FAIL: $name is not set"
    exit 1
  }
}

# COMPLIANCE DEFINITIONS
rename exit held_exit
proc exit {{status 0}} {
  return -code error -errorcode [list COMPLIANCE_EXIT $status] "compliance report ended with status $status"
}
set sourced [catch {source [file join [file dirname [info script]] compliance.tcl]} message options]
rename exit {}
rename held_exit exit
if {$sourced && [lindex [dict get $options -errorcode] 0] ne "COMPLIANCE_EXIT"} {
  puts "TRACK CHECK FAIL: the compliance report stopped: $message"
  exit 1
}
if {![info exists reserved] || [llength $reserved] == 0 || [info commands check_met4_box] eq ""} {
  puts "TRACK CHECK FAIL: the compliance report gave no reserved tracks"
  exit 1
}
set design_count [dict get $violations reserved_track]

# ABSTRACT
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "TRACK CHECK FAIL: $::env(ABSTRACT_LEF) has no macro [$block getName]"
  exit 1
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "TRACK CHECK FAIL: the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
  exit 1
}
set x_offset [$die xMin]
set y_offset [$die yMin]

set abstract_shapes 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] == $met4} {
    incr abstract_shapes
    check_met4_box "obstruction" [expr {[$box xMin] + $x_offset}] [expr {[$box yMin] + $y_offset}] \
      [expr {[$box xMax] + $x_offset}] [expr {[$box yMax] + $y_offset}]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] == $met4} {
        incr abstract_shapes
        check_met4_box "pin [$mterm getName]" [expr {[$box xMin] + $x_offset}] [expr {[$box yMin] + $y_offset}] \
          [expr {[$box xMax] + $x_offset}] [expr {[$box yMax] + $y_offset}]
      }
    }
  }
}

# RESULT
set abstract_count [expr {[dict get $violations reserved_track] - $design_count}]
puts "abstract $::env(ABSTRACT_LEF): $abstract_shapes met4 shapes against [llength $reserved] reserved tracks,\
  $abstract_count on a reserved track outside the SRAM footprints"
if {$abstract_shapes == 0} {
  puts "TRACK CHECK FAIL: the abstract has no met4 shape, so nothing was checked"
  exit 1
}
if {$abstract_count > 0} {
  puts "TRACK CHECK FAIL: $abstract_count met4 shapes of the abstract block reserved tracks"
  exit 1
}
puts "TRACK CHECK PASS: every reserved track is open in the abstract outside the SRAM footprints"
exit 0
