# Holds a placed or routed layout (DEF) to the floorplan targets of the specification. Run in openroad with
# TECH_LEF, CELL_LEF, SRAM_LEF, PIN_ORDER and DEF set; it exits 1 on any failure and when it cannot run.
foreach name {TECH_LEF CELL_LEF SRAM_LEF PIN_ORDER DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}
proc pass {text} {
  puts "pass: $text"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
set utilization_target 0.55
set utilization_growth 0.10     ;# taps, repair and the clock tree after the floorplan
set aspect_target 1.6
set least_halo 2.0
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set reserved_first 0.46
set reserved_pitch 4.6
set reserved_half_width 0.15
set signal_layers {met1 met2 met3 met4}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, 14 expected"
}

# Each macro's keep-out is the placement blockage that holds it.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} {
    fail "$name is a [[$inst getMaster] getName]"
  }
  set orient [$inst getOrient]
  if {$orient ni {R90 R270 MXR90 MYR90}} {
    fail "$name is placed $orient, not rotated"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  # Rotated met4 signal pins sit 0.19 um off a 0.68 um grid; on met3 tracks (0.34 um phase) the origin is at 0.15.
  set phase [expr {fmod([um [$box yMin]] - 0.15 + 68.0, 0.68)}]
  if {$phase > 0.001 && $phase < 0.679} {
    fail [format "%s: origin y %.3f puts its met4 pins off the met3 tracks" $name [um [$box yMin]]]
  }
  set held 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $least_halo * $dbu && [$area yMin] <= [$box yMin] - $least_halo * $dbu &&
        [$area xMax] >= [$box xMax] + $least_halo * $dbu && [$area yMax] >= [$box yMax] + $least_halo * $dbu &&
        [$area xMax] - [$area xMin] < ([$box xMax] - [$box xMin]) + 100 * $dbu} {
      set held 1
      lappend keepouts [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
      break
    }
  }
  if {!$held} {
    fail "$name has no placement keep-out of $least_halo um or more"
  }
}

# Columns: two macros at one x, the lower with its port-0 control edge on top, the upper with it at the bottom.
set by_x {}
foreach inst $macros {
  dict lappend by_x [[$inst getBBox] xMin] $inst
}
dict for {x members} $by_x {
  if {[llength $members] != 2} {
    fail "column at x = [um $x] holds [llength $members] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members] lower upper
  set pair [list [$lower getOrient] [$upper getOrient]]
  if {$pair ni {{MYR90 R90} {R270 MXR90}}} {
    fail "column at x = [um $x] is $pair; its port-0 control edges must face the band between the tiers"
  }
}
pass "[llength $macros] macros checked for orientation, column pairs, keep-outs and track phase"

# Standard cells stay out of every keep-out.
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro keep-out"
      }
      break
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell in a macro keep-out"
}

# OUTLINE AND UTILIZATION
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail [format "core aspect %.3f, %.1f expected" $aspect $aspect_target]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set kept_out 0.0
foreach area $keepouts {
  lassign $area x0 y0 x1 y1
  set kept_out [expr {$kept_out + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set free [expr {$core_width * $core_height - $kept_out}]
set utilization [expr {$cell_area / $free}]
set macro_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set macro_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
# The macro block binds the outline when it spans the core's width, less the last channel.
set macro_bound [expr {[um [expr {$macro_left - [$core xMin]}]] < 1 && [um [expr {[$core xMax] - $macro_right}]] < 100}]
set text [format "utilization %.1f%% (cells %.0f um2 over %.0f um2 free)" [expr {100 * $utilization}] $cell_area $free]
if {$utilization > $utilization_target + $utilization_growth} {
  fail "$text, above [expr {100 * ($utilization_target + $utilization_growth)}]%"
} elseif {$utilization < $utilization_target - 0.02 && !$macro_bound} {
  fail "$text, below the target and the outline is not bound by the macros"
} else {
  pass "$text[expr {$macro_bound ? ", outline bound by the macro block" : ""}]"
}

# PINS
set order {}
set handle [open $::env(PIN_ORDER)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend order $edge $pin
}
close $handle
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    fail "port [$bterm getName] is not in the pin-order file"
  }
}
dict for {edge pins} $order {
  set previous -1e9
  set wrong 0
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "pin $pin is missing"
      incr wrong
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach shape [[lindex [$bterm getBPins] 0] getBoxes] {
      if {[[$shape getTechLayer] getName] ni $signal_layers} {
        fail "pin $pin is on [[$shape getTechLayer] getName]"
        incr wrong
      }
    }
    switch $edge {
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set position [$box xMin]
      }
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [$box yMin]
      }
      default {
        fail "unknown edge $edge in the pin-order file"
        set on_edge 0
        set position 0
      }
    }
    if {!$on_edge} {
      fail "pin $pin is not on the $edge edge"
      incr wrong
    }
    if {$position <= $previous} {
      fail "pin $pin is out of order on the $edge edge"
      incr wrong
    }
    set previous $position
  }
  if {$wrong == 0} {
    pass "[llength $pins] pins on the $edge edge, in the pin-order file's order"
  }
}

# PADDING
# A cell with five or more signal pins has a free site, or fill, on each side.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst $cells {
  set master [$inst getMaster]
  set filler [expr {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]}]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler [expr {$signal_pins >= 5}] [$inst getName]]
}
set padded 0
set crowded 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 [lmap member $members {expr {[lindex $member 2] ? [continue] : $member}}]]
  for {set i 0} {$i < [llength $members]} {incr i} {
    lassign [lindex $members $i] x0 x1 filler needs name
    if {!$needs} continue
    incr padded
    set left_gap [expr {$i > 0 ? $x0 - [lindex $members $i-1 1] : $site_width}]
    set right_gap [expr {$i + 1 < [llength $members] ? [lindex $members $i+1 0] - $x1 : $site_width}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      incr crowded
      if {$crowded <= 5} {
        fail "$name lacks its padding site ([um $left_gap] um left, [um $right_gap] um right)"
      }
    }
  }
}
if {$crowded == 0} {
  pass "$padded cells with five or more signal pins keep a free site on each side"
} else {
  fail "$crowded of $padded padded cells lack a padding site"
}

# RESERVED TRACKS
# No shape of the block lies on a reserved met4 track outside the macros' footprints.
set met4_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
        lappend met4_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend met4_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
}
set footprints [lmap inst $macros {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc inside_macro {x y0 y1} {
  foreach area $::footprints {
    lassign $area fx0 fy0 fx1 fy1
    if {$x > $fx0 && $x < $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
      return 1
    }
  }
  return 0
}
set on_tracks 0
foreach shape $met4_shapes {
  lassign $shape x0 y0 x1 y1 owner
  set first [expr {int(ceil(([um $x0] - $reserved_half_width - $reserved_first) / $reserved_pitch))}]
  set last [expr {int(floor(([um $x1] + $reserved_half_width - $reserved_first) / $reserved_pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set track [expr {round(($reserved_first + $k * $reserved_pitch) * $dbu)}]
    if {![inside_macro $track $y0 $y1]} {
      incr on_tracks
      if {$on_tracks <= 5} {
        fail [format "met4 shape of %s covers the reserved track at x = %.2f um" $owner [um $track]]
      }
    }
  }
}
set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met4" && ([$box xMax] - [$box xMin]) <= 2 * $reserved_half_width * $dbu + 1} {
    incr obstructed
  }
}
if {$on_tracks == 0 && $obstructed > 0} {
  pass "[llength $met4_shapes] met4 shapes keep off the reserved tracks, which hold $obstructed routing obstructions"
} elseif {$obstructed == 0} {
  fail "the reserved met4 tracks carry no routing obstruction"
}

# ROUTING LAYERS
# Signal wiring only on met1 to met4, read from the DEF's NETS section.
set handle [open $::env(DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
set nets_section [expr {$start < 0 ? "" : [string range $text $start $end]}]
set used {}
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets_section] {
  dict incr used $layer
}
set stray [lmap layer [dict keys $used] {expr {$layer in $signal_layers ? [continue] : $layer}}]
if {[llength $stray]} {
  fail "signal wiring on [join $stray {, }]"
} elseif {[dict size $used] == 0} {
  pass "no signal wiring yet"
} else {
  pass "signal wiring only on [join [lsort [dict keys $used]] {, }]"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
