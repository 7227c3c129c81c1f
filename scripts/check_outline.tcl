# Holds the floorplan to the specified outline: die area within the goal, core aspect 1.6 with the long edge north,
# and starting utilization within one point of 55%. A miss listed in signoff/pending is reported as open.
foreach name {TECH_LEF CELL_LEF SRAM_LEF DEF LIMITS PENDING} {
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set handle [open $::env(PENDING)]
set pending [read $handle]
close $handle
proc judge {ok key text} {
  if {$ok} {
    puts "pass: $text"
  } elseif {[regexp -line "^\\S*$key\\s" $::pending]} {
    puts "OPEN: $text (listed in signoff/pending)"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# TARGETS
set handle [open $::env(LIMITS)]
set limits [read $handle]
close $handle
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([\d.]+)} $limits -> die_area_goal]} {
  puts "FAIL: no die_area_um2 goal in $::env(LIMITS)"
  exit 1
}
set utilization_target 0.55
set aspect_target 1.6
set rated_halo 10.0

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_area [expr {$die_width * $die_height}]
judge [expr {$die_area <= $die_area_goal}] die_area_um2 \
  [format "die %.1f x %.1f um, %.0f um2 against %.0f" $die_width $die_height $die_area $die_area_goal]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $aspect_target) <= 0.01 && $die_width > $die_height}] aspect \
  [format "core %.1f x %.1f um, aspect %.3f, long edge %s" $core_width $core_height $aspect \
    [expr {$die_width > $die_height ? "north" : "west"}]]

# STARTING UTILIZATION
# The specification counts the synthesized cells, so each scan flop counts as the flop it replaced.
set cell_area 0.0
set db [ord::get_db]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + ($width + 2 * $rated_halo) * ($height + 2 * $rated_halo)}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![string match *__fill_* [$master getName]]} {
    if {[regsub {__s(e?df)} [$master getName] {__\1} plain]} {
      set original [$db findMaster $plain]
      if {$original eq "NULL"} {
        puts "FAIL: no flop $plain for the scan flop [$inst getName]"
        exit 1
      }
      set width [expr {[$original getWidth] / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macros != 14 || $cell_area == 0.0} {
  puts "FAIL: $macros macros and $cell_area um2 of cells found; the floorplan DEF is incomplete"
  exit 1
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
judge [expr {abs($utilization - $utilization_target) <= 0.01}] starting_utilization \
  [format "starting utilization %.1f%% (cells %.0f um2, macros with %.0f um halos %.0f um2) against %.0f%%" \
    [expr {100 * $utilization}] $cell_area $rated_halo $macro_area [expr {100 * $utilization_target}]]

if {$failures} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
