# HAND-OFF VIEWS
# A session writes the abstract and netlists (OUTPUT_LEF), a corner's parasitics (OUTPUT_SPEF), or the timing
# model of one mode at one corner (OUTPUT_LIB): with several corners loaded, a timing model takes the slow
# clock-to-output for every view. Given OUTPUT_SDC, it only writes the hand-off constraints of a mode from that
# mode's clock arrivals.

# HAND-OFF CONSTRAINTS
# The chip reads these by ports alone, without the helper that names the register nearest the mean clock arrival,
# from whose clock pin the flow's port budgets count. That pin's arrival is added to each port delay as a number:
# the slow corner's to -max delays and the fast corner's to -min delays, where each binds. An input's launch takes
# the late arrival for -max and the early one for -min, and an output's capture the reverse, with a minus sign.
# The driving cell is left to the chip.
if {[info exists ::env(OUTPUT_SDC)]} {
  foreach {corner file} [list slow $::env(VIEW_SLOW_ARRIVAL) fast $::env(VIEW_FAST_ARRIVAL)] {
    set handle [open $file]
    lassign [read $handle] mean early late
    close $handle
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "views: no early and late arrival in $file"
    }
    dict set arrivals $corner early $early
    dict set arrivals $corner late $late
  }
  set handle [open $::env(VIEW_SDC)]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set clock ""
  set output [list [format "# Written by flow/views.tcl from %s. Port delays count from the edge at the clock\
    port, and add the clock arrival at the register nearest the mean: at the slow corner %.3f ns late and %.3f ns\
    early, at the fast corner %.3f ns late and %.3f ns early." $::env(VIEW_SDC) [dict get $arrivals slow late]\
    [dict get $arrivals slow early] [dict get $arrivals fast late] [dict get $arrivals fast early]]]
  foreach line $lines {
    if {[regexp {^source \S*/sdc\.tcl$} $line] || [regexp {^set_driving_cell } $line]} {
      continue
    }
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
      continue
    }
    set delay_pattern {^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (\S+) (.*)$}
    if {[regexp $delay_pattern $line -> command side delay ports]} {
      if {$clock eq ""} {
        error "views: a port delay before the clock is named: $line"
      }
      set corner [expr {$side eq "max" ? "slow" : "fast"}]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + [dict get $arrivals $corner [expr {$side eq "max" ? "late" : "early"}]]}]
      } else {
        set delay [expr {$delay - [dict get $arrivals $corner [expr {$side eq "max" ? "early" : "late"}]]}]
      }
      lappend output [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $ports]
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\$outside|-reference_pin|/opt/signoff} $line]} {
      error "views: no port form for this line of $::env(VIEW_SDC): $line"
    }
    lappend output $line
  }
  if {$clock eq ""} {
    error "views: $::env(VIEW_SDC) sets no port budget from the mean clock arrival"
  }
  set handle [open $::env(OUTPUT_SDC) w]
  puts $handle [join $output \n]
  close $handle
  puts "views: $::env(OUTPUT_SDC) written"
  exit 0
}

foreach name {TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set_thread_count 4
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(INPUT_DEF)]} {
  read_def $::env(INPUT_DEF)
} else {
  read_db $::env(INPUT_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The block's routing obstructions are rules for its own router, the reserved met4 tracks among them, and hold no
# metal, so they are dropped first. The abstract without bloat then follows the block's shapes exactly, which on
# li1 to met3 runs to millions of rectangles: those layers are closed over the whole die. Met4 and met5 keep their
# shapes, so the reserved tracks stay open outside the SRAMs. On met4 each SRAM footprint is closed whole and
# shapes that cross its edge are cut there, because a pin wire that touches a reserved track only inside the
# footprint would otherwise read as a shape on that track.
if {[info exists ::env(OUTPUT_LEF)]} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set exact $::env(OUTPUT_LEF).exact
  write_abstract_lef -bloat_factor 0 $exact

  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set footprints {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc outside_footprints {rect footprints} {
    set pieces [list $rect]
    foreach footprint $footprints {
      lassign $footprint fx0 fy0 fx1 fy1
      set remaining {}
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$fx0 >= $x1 || $fx1 <= $x0 || $fy0 >= $y1 || $fy1 <= $y0} {
          lappend remaining $piece
          continue
        }
        set left [expr {max($x0, $fx0)}]
        set right [expr {min($x1, $fx1)}]
        if {$x0 < $fx0} {lappend remaining [list $x0 $y0 $fx0 $y1]}
        if {$fx1 < $x1} {lappend remaining [list $fx1 $y0 $x1 $y1]}
        if {$y0 < $fy0} {lappend remaining [list $left $y0 $right $fy0]}
        if {$fy1 < $y1} {lappend remaining [list $left $fy1 $right $y1]}
      }
      set pieces $remaining
    }
    return $pieces
  }
  proc lef_rect {indent rect} {
    global dbu
    return [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }

  # Supply pins are where the chip's straps meet the block: the last 2 um of every met5 strap that ends near the
  # west or east edge, and of every met4 strap that ends near the north or south edge.
  set reach [expr {20 * $dbu}]
  set pin_length [expr {2 * $dbu}]
  set supply_pins {}
  foreach net_name {VPWR VGND} {
    set edges {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$layer eq "met5" && $x1 - $x0 > $y1 - $y0} {
          if {$x0 - [$die xMin] < $reach} {
            dict lappend supply_pins $net_name [list met5 $x0 $y0 [expr {$x0 + $pin_length}] $y1]
            dict set edges west 1
          }
          if {[$die xMax] - $x1 < $reach} {
            dict lappend supply_pins $net_name [list met5 [expr {$x1 - $pin_length}] $y0 $x1 $y1]
            dict set edges east 1
          }
        } elseif {$layer eq "met4" && $y1 - $y0 > $x1 - $x0} {
          if {$y0 - [$die yMin] < $reach} {
            dict lappend supply_pins $net_name [list met4 $x0 $y0 $x1 [expr {$y0 + $pin_length}]]
            dict set edges south 1
          }
          if {[$die yMax] - $y1 < $reach} {
            dict lappend supply_pins $net_name [list met4 $x0 [expr {$y1 - $pin_length}] $x1 $y1]
            dict set edges north 1
          }
        }
      }
    }
    if {[dict size $edges] != 4} {
      error "views: $net_name has strap ends on the [join [lsort [dict keys $edges]] {, }] edges only"
    }
  }

  # The tool's pins and met4 and met5 obstructions are copied; its supply pins give way to those above.
  set input [open $exact]
  set output [open $::env(OUTPUT_LEF) w]
  set section head
  set met4_count 0
  set footprints_written 0
  while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (VPWR|VGND)$} $line]} {
      set section supply
      continue
    }
    if {$section eq "supply"} {
      if {[regexp {^  END (VPWR|VGND)$} $line]} {
        set section pins
      }
      continue
    }
    if {$line eq "  OBS"} {
      foreach net_name {VPWR VGND} use {POWER GROUND} {
        puts $output "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        foreach layer {met4 met5} {
          puts $output "      LAYER $layer ;"
          foreach shape [dict get $supply_pins $net_name] {
            if {[lindex $shape 0] eq $layer} {
              puts $output [lef_rect "        " [lrange $shape 1 end]]
            }
          }
        }
        puts $output "    END\n  END $net_name"
      }
      puts $output $line
      foreach layer {li1 met1 met2 met3} {
        puts $output "    LAYER $layer ;\n[lef_rect {     } $die_box]"
      }
      set section obstructions
      set layer ""
      continue
    }
    if {$section eq "obstructions"} {
      if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        if {$layer eq "met4"} {
          puts $output $line
          if {!$footprints_written} {
            foreach footprint $footprints {
              puts $output [lef_rect {     } $footprint]
            }
            set footprints_written 1
          }
          continue
        }
      } elseif {$line eq "  END"} {
        set section tail
      } elseif {$layer eq "met4"} {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
          error "views: unexpected met4 obstruction in $exact: $line"
        }
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        foreach piece [outside_footprints $rect $footprints] {
          puts $output [lef_rect {     } $piece]
          incr met4_count
        }
        continue
      }
      if {$section eq "obstructions" && $layer ni {met4 met5}} continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $exact
  if {$section ne "tail" || $met4_count == 0} {
    error "views: the abstract of $::env(INPUT_DB) gave no met4 obstruction section"
  }
  puts "views: $::env(OUTPUT_LEF) written, $met4_count met4 obstructions outside the SRAMs, supply pins\
    [join [lmap net_name {VPWR VGND} {format "%s %d" $net_name [llength [dict get $supply_pins $net_name]]}] {, }]"
}

# NETLISTS
if {[info exists ::env(OUTPUT_NETLIST)]} {
  write_verilog $::env(OUTPUT_NETLIST)
  write_verilog -include_pwr_gnd $::env(OUTPUT_POWER_NETLIST)
}

# PARASITICS
# Each corner is extracted as sign-off extracts it: by OpenROAD from the final DEF, with the kit's calibre rules
# (maximum RC with the slow corner, minimum with the fast one, nominal with the typical one) and the kit's contact
# resistances in ohms a cut, which the technology LEF leaves out. The router's own extraction from the same rules
# read about 10% more capacitance. The timing sessions read these files.
if {[info exists ::env(OUTPUT_SPEF)]} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $::env(OUTPUT_SPEF)
}

if {![info exists ::env(OUTPUT_LIB)]} {
  exit 0
}
foreach name {VIEW_LIB VIEW_SDC VIEW_MODE VIEW_CORNER INPUT_SPEF OUTPUT_ARRIVAL} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

# OUTPUT PORT NETS
# A model's input checks cannot depend on the load at an output, so an output net with loads inside the block
# stops here rather than give a setup arc that matches no load.
foreach port [all_outputs] {
  set inside [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $inside] > 0} {
    error "views: output [get_full_name $port] also drives [llength $inside] pins inside the block"
  }
}

# TIMING MODEL
# Port delays and loads are left to the chip. The setup and hold arcs keep the block's own derates, which a chip's
# cell-delay derate does not reach, and the delay arcs leave them to the chip's derate.
write_timing_model -library_name angklung_edi_$::env(VIEW_MODE)_$::env(VIEW_CORNER) $::env(OUTPUT_LIB)

# CLOCK ARRIVAL
# The mean arrival at the registers, midway between early and late, is the insertion delay for the chip's clock
# balancing. The hand-off constraints take the early and late arrival at the register nearest the mean, where the
# flow's port budgets count from.
set ::clock_tree_built 1
set clock [get_property [lindex [all_clocks] 0] name]
set mean [mean_clock_arrival $clock]
set reference [lindex [at_mean_arrival $clock] end]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
if {$mean <= 0.0 || ![string is double -strict $early] || ![string is double -strict $late]} {
  error "views: no clock arrival at the registers of $clock"
}
set handle [open $::env(OUTPUT_ARRIVAL) w]
puts $handle [format "%.3f %.3f %.3f" $mean $early $late]
close $handle
puts [format "views: %s at %s, mean arrival of %s at the registers %.3f ns; %.3f ns early and %.3f ns late at %s" \
  $::env(VIEW_MODE) $::env(VIEW_CORNER) $clock $mean $early $late [get_full_name $reference]]
