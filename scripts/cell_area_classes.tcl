# INPUTS
# LAYOUT_DB is tabulated in full; STAGE_DBS (optional) holds stage=database pairs whose class counts go side by
# side, the layout's own stage among them.
set missing {}
foreach name {TOP NETLIST TECH_LEF CELL_LEF SRAM_LEF LAYOUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name is not set"
  } elseif {$name ne "TOP" && ![file isfile $::env($name)]} {
    lappend missing "$name names no file: $::env($name)"
  }
}
set stages {}
if {[info exists ::env(STAGE_DBS)]} {
  foreach entry $::env(STAGE_DBS) {
    if {![regexp {^([A-Za-z_]\w*)=(.+)$} $entry -> stage path]} {
      lappend missing "STAGE_DBS entry is not stage=database: $entry"
    } elseif {![file isfile $path]} {
      lappend missing "STAGE_DBS $stage names no file: $path"
    } else {
      lappend stages $stage $path
    }
  }
}
if {[llength $missing] > 0} {
  foreach line $missing {
    puts "CELL AREA FAIL: $line"
  }
  exit 1
}

# SYNTHESIZED NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(NETLIST)
# The netlist is linked against the LEF views alone, since no timing is needed; the warning for every master
# without a Liberty cell is left out.
suppress_message ORD 2011
link_design $::env(TOP)

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Names and masters are kept as strings, since the session's database is cleared before each layout is read.
proc read_synthesized {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set areas [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set areas [$master getName] [master_area $master]
    }
  }
  return [list $masters $areas]
}
lassign [read_synthesized] synthesized_master master_areas
ord::clear

set synthesized_cells 0
set synthesized_area 0.0
set synthesized_macros 0
set synthesized_macro_area 0.0
dict for {name master} $synthesized_master {
  if {[string match sky130_fd_sc_hd__* $master]} {
    incr synthesized_cells
    set synthesized_area [expr {$synthesized_area + [dict get $master_areas $master]}]
  } else {
    incr synthesized_macros
    set synthesized_macro_area [expr {$synthesized_macro_area + [dict get $master_areas $master]}]
  }
}
if {$synthesized_cells == 0} {
  puts "CELL AREA FAIL: the netlist $::env(NETLIST) holds no standard cells under $::env(TOP)"
  exit 1
}

# CLASSES
set classes {
  synthesized    "synthesized cells at their synthesized area"
  scan_swap      "scan flop swap, added area"
  resized        "synthesized cells resized, added area"
  gate_copy      "clock gate copies (*_bank<N>)"
  clock_drawn    "drawn clock structure (clock_region, branch, trunk)"
  sram_delay     "SRAM clock pin delay (sram_clock_delay_*)"
  clock_delay    "clock delay of port and early capture registers (port_clock_delay*, early_capture_delay*)"
  clock_tree     "clock tree buffers (clkbuf_*)"
  setup_buffer   "setup repair buffers and inverters (rebuffer*)"
  setup_remap    "logic rebuilt by setup repair (remap*)"
  electrical     "slew and load repair (load_slew*, max_cap*, wire*, scan_enable_repeater*)"
  hold_scan      "hold buffers, scan shift paths"
  hold_sram      "hold buffers, SRAM interfaces"
  hold_function  "hold buffers, functional paths"
  port_buffer    "port buffers (port_buffer*, scan_out_buffer_*)"
  spare          "spare cells and their tie cells (spare_*)"
  tie            "tie cells added by repair (conb)"
  antenna_buffer "antenna repair cells (antbuf*, antload*)"
  diode          "antenna diodes"
  tap            "tap cells"
  row_end        "row end cells"
  fill           "fill and decap cells"
}
set physical_classes {diode tap row_end fill}

proc cell_name {master} {
  return [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
}

proc transparent {inst} {
  return [regexp {^(clk)?(buf|inv|dlygate|dlymetal|dlybuf)\w*_\d+$} [cell_name [$inst getMaster]]]
}

proc register {inst} {
  return [regexp {^s?e?df\w*_\d+$} [cell_name [$inst getMaster]]]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
        && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return $net
    }
  }
  return NULL
}

# A hold buffer is judged by the path that it sits on: the first driver above it and the last loads below it,
# through any chain of buffers, inverters and delay cells.
proc hold_path {inst} {
  set root "no driver"
  set net [pin_net $inst 0]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set root "an input port"
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[transparent $driver]} {
      set net [pin_net $driver 0]
      continue
    }
    if {[[$driver getMaster] isBlock]} {
      set root "an SRAM output"
    } elseif {[register $driver]} {
      set root "a register"
    } else {
      set root "a logic gate"
    }
    break
  }

  set scan_loads 0
  set other_loads 0
  set macro_loads 0
  set pending [list [pin_net $inst 1]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    incr other_loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        incr macro_loads
      } elseif {[transparent $load]} {
        lappend pending [pin_net $load 1]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        incr scan_loads
      } else {
        incr other_loads
      }
    }
  }

  if {$macro_loads > 0} {
    set loads "an SRAM input"
  } elseif {$scan_loads > 0 && $other_loads == 0} {
    set loads "scan inputs only"
  } elseif {$scan_loads > 0} {
    set loads "scan and functional inputs"
  } else {
    set loads "functional inputs"
  }
  set detail "from $root to $loads"
  if {$root eq "an SRAM output" || $macro_loads > 0} {
    return [list hold_sram $detail]
  }
  if {$scan_loads > 0 && ($other_loads == 0 || $root eq "a register")} {
    return [list hold_scan $detail]
  }
  return [list hold_function $detail]
}

proc physical_class {name master} {
  set cell [cell_name $master]
  if {[string match PHY_EDGE_ROW_* $name]} {
    return row_end
  }
  foreach {pattern class} {tapvpwrvgnd_* tap diode_* diode fill_* fill decap_* fill conb_* tie} {
    if {[string match $pattern $cell]} {
      return $class
    }
  }
  return {}
}

# Repair names its cells inside the kept modules (lanes, covariance accumulator) with the module's path in front,
# so only the last part of a name is matched.
proc added_class {inst name master} {
  set cell [cell_name $master]
  set name [regsub {^.*/} $name {}]
  if {[regexp {_bank\d+$} $name] && [string match sdlclkp_* $cell]} {
    return gate_copy
  }
  foreach {pattern class} {
    {^clock_(region|branch|trunk)_\d+$} clock_drawn
    {^sram_clock_delay_\d+$}            sram_delay
    {^(port_clock_delay|early_capture_delay)\d+$} clock_delay
    {^clkbuf_}                          clock_tree
    {^rebuffer\d+$}                     setup_buffer
    {^remap\d+$}                        setup_remap
    {^(load_slew|max_cap|wire|scan_enable_repeater)\d+$} electrical
    {^(port_buffer\d+|scan_out_buffer_\d+)$} port_buffer
    {^(antbuf|antload)\d+$}             antenna_buffer
  } {
    if {[regexp $pattern $name] && ($class ne "clock_tree" || [[pin_net $inst 1] getSigType] eq "CLOCK")} {
      return $class
    }
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold
  }
  return {}
}

# Each database gives a dictionary: count and area of every class, hold path detail, padding and the cells that
# fall in no class.
proc classify_layout {path} {
  global synthesized_master master_areas classes
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $path"
  }
  set db [ord::get_db]
  set counts [dict create]
  set areas [dict create]
  foreach {class label} $classes {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  set holds [dict create]
  set unclassified {}
  set macros 0
  set unplaced_spares {}
  set cell_area 0.0
  set present [dict create]

  # Padding follows flow/padding.tcl: five or more signal pins, and the tie cell.
  set padded [dict create sky130_fd_sc_hd__conb_1 1]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      if {![$master isCore]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 5} {
        dict set padded [$master getName] 1
      }
    }
  }
  set padded_cells 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [master_area $master]
    if {[dict exists $padded $master_name]} {
      incr padded_cells
    }
    if {[$master isBlock]} {
      incr macros
      dict set present $name 1
      continue
    }
    set cell_area [expr {$cell_area + $area}]

    if {[dict exists $synthesized_master $name]} {
      dict set present $name 1
      set original [dict get $synthesized_master $name]
      set original_area [dict get $master_areas $original]
      dict incr counts synthesized
      dict set areas synthesized [expr {[dict get $areas synthesized] + $original_area}]
      if {$original eq $master_name} continue

      # The scan swap takes the flop's scan twin as flow/scan_insert.tcl picks it; any further change of
      # master counts as resizing.
      set base_area $original_area
      if {[regexp {^sky130_fd_sc_hd__(df[rsx]tp|edfxtp)_(\d+)$} $original -> kind drive]
          && [string match sky130_fd_sc_hd__s${kind}_* $master_name]} {
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_${drive}]
        if {$twin eq "NULL"} {
          set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
        }
        set base_area [master_area $twin]
        dict incr counts scan_swap
        dict set areas scan_swap [expr {[dict get $areas scan_swap] + $base_area - $original_area}]
        if {[$twin getName] eq $master_name} continue
      }
      dict incr counts resized
      dict set areas resized [expr {[dict get $areas resized] + $area - $base_area}]
      continue
    }

    # Spare clusters have tie cells of their own, which count with them.
    if {[string match spare_* $name]} {
      set class spare
    } else {
      set class [physical_class $name $master]
    }
    if {$class eq ""} {
      set class [added_class $inst $name $master]
    }
    if {$class eq "hold"} {
      lassign [hold_path $inst] class detail
      dict incr holds [list $class $detail]
    }
    if {$class eq ""} {
      lappend unclassified "$name ($master_name)"
      continue
    }
    if {$class eq "spare" && ![$inst isPlaced]} {
      lappend unplaced_spares $name
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }

  set removed 0
  set removed_area 0.0
  dict for {name master} $synthesized_master {
    if {![dict exists $present $name]} {
      incr removed
      set removed_area [expr {$removed_area + [dict get $master_areas $master]}]
    }
  }

  set site [[lindex [$block getRows] 0] getSite]
  set dbu [$block getDbUnitsPerMicron]
  set site_area [expr {double([$site getWidth]) * [$site getHeight] / ($dbu * $dbu)}]
  set site_size [format "%.2f x %.2f um" [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
  ord::clear
  return [dict create count $counts area $areas hold $holds unclassified $unclassified macros $macros \
    cell_area $cell_area removed $removed removed_area $removed_area padded $padded_cells \
    padding_area [expr {2 * $padded_cells * $site_area}] site $site_size unplaced_spares $unplaced_spares]
}

proc share {area} {
  return [format "%6.1f%%" [expr {100.0 * $area / $::synthesized_area}]]
}

# LAYOUT
set layout [classify_layout $::env(LAYOUT_DB)]
puts ""
puts "cell area: layout $::env(LAYOUT_DB)"
puts "cell area: netlist $::env(NETLIST)"
puts [format "cell area: synthesized %d standard cells of %.1f um2, the base of every share, and %d macros of %.1f um2" \
  $synthesized_cells $synthesized_area $synthesized_macros $synthesized_macro_area]
set rule [string repeat - 86]
puts $rule
puts [format "%-52s %9s %14s %8s" class count "area um2" share]
puts $rule
set function_count 0
set function_area 0.0
set total_count 0
set total_area 0.0
foreach {class label} $classes {
  if {$class eq [lindex $physical_classes 0]} {
    puts [format "%-52s %9d %14.1f %8s" "subtotal, cells other than physical" $function_count $function_area \
      [share $function_area]]
  }
  set count [dict get $layout count $class]
  set area [dict get $layout area $class]
  puts [format "%-52s %9d %14.1f %8s" $label $count $area [share $area]]
  if {$class ni {scan_swap resized}} {
    incr total_count $count
    if {$class ni $physical_classes} {
      incr function_count $count
    }
  }
  set total_area [expr {$total_area + $area}]
  if {$class ni $physical_classes} {
    set function_area [expr {$function_area + $area}]
  }
}
puts $rule
puts [format "%-52s %9d %14.1f %8s" total $total_count $total_area [share $total_area]]
puts $rule
puts [format "%-52s %9d %14.1f %8s" "padding, two [dict get $layout site] sites a padded cell" \
  [dict get $layout padded] [dict get $layout padding_area] [share [dict get $layout padding_area]]]
puts [format "%-52s %9d %14.1f %8s" "synthesized cells removed by repair (not in total)" \
  [dict get $layout removed] [expr {-[dict get $layout removed_area]}] [share [expr {-[dict get $layout removed_area]}]]]
puts "The scan swap and resizing rows count changed cells, which the synthesized row already counts. Padding sites"
puts "hold fill cells, so their area is part of the fill row."
puts ""
puts "hold buffers by the first driver above them and their last loads below, through buffers and inverters"
foreach key [lsort [dict keys [dict get $layout hold]]] {
  lassign $key class detail
  puts [format "  %-32s %-52s %6d" [dict get $classes $class] $detail [dict get $layout hold $key]]
}

# STAGES
set stage_results {}
foreach {stage path} $stages {
  dict set stage_results $stage [classify_layout $path]
}
if {[llength $stages] > 0} {
  puts ""
  puts "cells of each class by stage (scan swap and resizing: changed cells)"
  set header [format "%-52s" class]
  foreach {stage path} $stages {
    append header [format " %8s" $stage]
  }
  puts $header
  foreach {class label} $classes {
    set line [format "%-52s" $label]
    foreach {stage path} $stages {
      append line [format " %8d" [dict get $stage_results $stage count $class]]
    }
    puts $line
  }
  set line [format "%-52s" "padded cells"]
  foreach {stage path} $stages {
    append line [format " %8d" [dict get $stage_results $stage padded]]
  }
  puts $line
  set line [format "%-52s" "synthesized cells removed"]
  foreach {stage path} $stages {
    append line [format " %8d" [dict get $stage_results $stage removed]]
  }
  puts $line
  set line [format "%-52s" "cell area other than physical, um2"]
  foreach {stage path} $stages {
    set area 0.0
    foreach {class label} $classes {
      if {$class ni $physical_classes} {
        set area [expr {$area + [dict get $stage_results $stage area $class]}]
      }
    }
    append line [format " %8.0f" $area]
  }
  puts $line
}

# RESULT
# The class areas must add up to the cells' own areas, or a cell was counted twice or not at all.
set failures 0
foreach {name result} [concat [list layout $layout] $stage_results] {
  set class_area [tcl::mathop::+ {*}[dict values [dict get $result area]]]
  if {abs($class_area - [dict get $result cell_area]) > 0.01} {
    puts [format "CELL AREA FAIL: %s classes add up to %.2f um2, its cells to %.2f um2" $name $class_area \
      [dict get $result cell_area]]
    incr failures
  }
  if {[dict get $result macros] != $synthesized_macros} {
    puts "CELL AREA FAIL: $name has [dict get $result macros] macros, the netlist $synthesized_macros"
    incr failures
  }
  set unclassified [dict get $result unclassified]
  if {[llength $unclassified] > 0} {
    puts "CELL AREA FAIL: $name has [llength $unclassified] cells in no class, such as [lrange $unclassified 0 4]"
    incr failures
  }
}

# No step may remove or unplace a spare cell, so every database holds the same placed spares.
set spare_counts [lsort -unique [lmap {name result} [concat [list layout $layout] $stage_results] {
  dict get $result count spare
}]]
if {[llength $spare_counts] > 1} {
  puts "CELL AREA FAIL: the spare cells differ between databases: [join [lmap {name result} \
    [concat [list layout $layout] $stage_results] {format "%s %d" $name [dict get $result count spare]}] {, }]"
  incr failures
}
foreach {name result} [concat [list layout $layout] $stage_results] {
  set unplaced [dict get $result unplaced_spares]
  if {[llength $unplaced] > 0} {
    puts "CELL AREA FAIL: $name has [llength $unplaced] spare cells unplaced, such as [lrange $unplaced 0 4]"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "CELL AREA PASS: every cell of [expr {[llength $stages] / 2 + 1}] databases in a class"
