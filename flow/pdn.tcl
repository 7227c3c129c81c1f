source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SUPPLY NETS
# The SRAM supplies vccd1 and vssd1 join the cells' VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set strap_width 1.6

# SRAM BARS
# Rotated, each SRAM's met4 ring bars run east to west along its north and south ends, parallel to the met5 straps.
# Every bar gets a met5 strap centred on it, across the whole core, so that the strap also crosses the met4 straps
# of the channels. The macros of a row share these heights.
set bars {}
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set band_bottom $core_y0
set band_top $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  }
  foreach {pin net} {vccd1 VPWR vssd1 VGND} {
    foreach shape [[$inst findITerm $pin] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
      dict set bars [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] $net
    }
  }
}
if {[dict size $bars] == 0} {
  error "pdn: no horizontal met4 supply bar found on the SRAMs"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# Met4 straps stand midway between two reserved tracks (one met4 track in five, 4.6 um apart from x = 0.46 um),
# VPWR and VGND six reserved pitches apart, so that no strap covers a reserved track.
set reserved_first 0.46
set reserved_pitch 4.6
set midway [expr {$reserved_first + 2.5 * $reserved_pitch}]
while {$midway < $core_x0 + 10.0} {
  set midway [expr {$midway + $reserved_pitch}]
}
set met4_pitch [expr {12 * $reserved_pitch}]
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
  -spacing [expr {$met4_pitch / 2 - $strap_width}] -offset [expr {$midway - $core_x0}] -starts_with POWER

# Met5 straps over the band between the tiers, at the regular pitch; the count is for each net.
set met5_pitch 54.4
set band_first [expr {$band_bottom + 10.0}]
set band_straps [expr {int(($band_top - 10.0 - $band_first - $met5_pitch / 2 - $strap_width) / $met5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -spacing [expr {$met5_pitch / 2 - $strap_width}] -offset [expr {$band_first - $core_y0}] \
  -number_of_straps $band_straps -starts_with GROUND

# Met5 straps on the SRAM bars. A VPWR and a VGND bar lie 3.4 um apart at each end of a macro; each such pair is
# drawn as one set of two straps, because separate single straps of the two nets did not both survive.
set pairs [lsort -real -stride 2 -index 0 $bars]
if {[llength $pairs] % 4} {
  error "pdn: the SRAM bars do not form pairs: $pairs"
}
foreach {lower lower_net upper upper_net} $pairs {
  if {$lower_net eq $upper_net || $upper - $lower > 10.0} {
    error "pdn: SRAM bars at $lower and $upper um do not form a VPWR and VGND pair"
  }
  add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch [expr {2 * ($upper - $lower)}] \
    -spacing [expr {$upper - $lower - $strap_width}] -offset [expr {$lower - $core_y0}] -number_of_straps 1 \
    -starts_with [expr {$lower_net eq "VPWR" ? "POWER" : "GROUND"}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# No straps of its own: the core's met5 straps over the bars join them by via4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

puts "pdn: [dict size $bars] met5 straps on SRAM bars at y = [join [lsort -real [dict keys $bars]] {, }] um"
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
