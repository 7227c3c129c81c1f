source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_operating_conditions -analysis_type on_chip_variation
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4

source [file join [file dirname [info script]] padding.tcl]

# SRAM INTERFACE REGISTERS
# A register that drives an SRAM input, or takes its read data, stands just outside the macro's keep-out beside
# its pin. Where it serves several pins (the macros of a group share address and write data), it stands beside the
# one nearest the band: at the middle of the pins, a column's write data registers all met at one channel's mouth
# and overflowed it. Held there through global placement, these are the only cells in the channels, so that the
# read data path of half a cycle stays short and the channels carry only their own macros' traffic.
set block [ord::get_db_block]
set pin_clearance 6.0

# The band lies between the tiers: above the macros in the south half of the core and below those in the north.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set band_bottom [$core_box yMin]
set band_top [$core_box yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
proc nearest_band {points} {
  return [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 1] - $::band_middle)}] {*}$point
  }]] 0]
}
proc is_register {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}
proc registers_behind {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {[is_buffer $inst] && $depth < 3} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [registers_behind [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return {}
}
proc registers_ahead {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_buffer $inst] && $depth < 3} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_ahead [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match clk* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set clearance [expr {$pin_clearance * [$block getDbUnitsPerMicron]}]
    if {[$pin xMin] <= [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] - $clearance}]
    } elseif {[$pin xMax] >= [$macro_box xMax]} {
      set x [expr {[$macro_box xMax] + $clearance}]
    } elseif {[$pin yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - $clearance}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    if {[$iterm isInputSignal]} {
      set registers [registers_behind $net 0]
    } else {
      set registers [registers_ahead $net 0]
    }
    foreach register $registers {
      dict lappend targets [$register getName] [list $x $y]
    }
  }
}

# A register whose pins lie far apart, in more than one channel or in both tiers, is left to the placer. Held in
# one channel, a register that serves both tiers (the pool's and the diagonal buffer's write data) took its input
# from the band and sent its output back to the other tier through the same channel mouth, which overflowed.
set held {}
dict for {name points} $targets {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread_x > 100 * [$block getDbUnitsPerMicron] || $spread_y > $band_top - $band_bottom} continue
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [lrange [nearest_band $points] 1 2] x y
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $held] SRAM interface registers held beside their pins of [dict size $targets] found"

# COLUMN-HALF SELECT
# The read data registers of the two macros that face each other across a channel meet in one gate, which the
# channel widths assume stands in the channel. Left to the placer it went to the band, so both halves ran along
# the channel, which then overflowed. Each such gate is held beside the register nearer the band, on its band side.
set read_registers {}
foreach inst $held {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [[[$source getInst] getMaster] isBlock]} {
          dict set read_registers [$inst getName] [[$source getInst] getName]
        }
      }
    }
  }
}
set select_gates {}
dict for {name macro} $read_registers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![is_register $gate] && ![is_buffer $gate] && ![[$gate getMaster] isBlock]} {
        dict set select_gates [$gate getName] $name $macro
      }
    }
  }
}
set held_selects 0
dict for {gate registers} $select_gates {
  if {[llength [lsort -unique [dict values $registers]]] != 2} continue
  set places [lmap register [dict keys $registers] {[$block findInst $register] getLocation}]
  set xs [lmap place $places {lindex $place 0}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 100 * [$block getDbUnitsPerMicron]} continue
  lassign [lrange [nearest_band $places] 1 2] x y
  set inst [$block findInst $gate]
  set step [expr {($y < $band_middle ? 4 : -4) * [$block getDbUnitsPerMicron]}]
  $inst setLocation $x [expr {round($y + $step)}]
  $inst setPlacementStatus FIRM
  lappend held $inst
  incr held_selects
}
puts "place: $held_selects read select gates held beside the read register nearer the band"

# SRAM TIE-OFFS
# Synthesis ties every constant input to one of two tie nets, and layout repair then gave the tied SRAM inputs (an
# unused port's address, the write masks) buffers or tie cells of their own, each on a net that could run along the
# channel to its pin: 22 of the 118 nets at a ring channel's mouth were such ties in one layout. Every macro gets
# tie cells of its own, and repairs leave them alone. Antenna repair passes such nets by, so each carries a diode of
# its own: two of them broke the met4 ratio without. One tie for each level and macro then served pins on three of
# the macro's edges over up to 354 um of met4, and sign-off found a 92 um branch of one at an antenna ratio of 6,044
# against 400, without the credit of the net's diode. The router also joined neighbouring pins of such nets on met4
# in loops that left holes of 0.09 um2 (six of them, all on these nets, against the 0.2 um2 of rule m4.7), a rule
# it does not check. Every tied pin therefore gets a tie cell and a diode of its own, which placement puts beside
# the pin, on a net that reaches only that pin.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set sram_ties 0
foreach macro [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
  set tied [dict create LO {} HI {}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] getMaster] eq $tie_master} {
        dict lappend tied [[$pin getMTerm] getName] $iterm
      }
    }
  }
  dict for {level iterms} $tied {
    foreach iterm $iterms {
      set tie [odb::dbInst_create $block $tie_master sram_tie_$sram_ties]
      set net [odb::dbNet_create $block sram_tied_$sram_ties]
      [$tie findITerm $level] connect $net
      $iterm disconnect
      $iterm connect $net
      set diode [odb::dbInst_create $block $diode_master sram_tie_diode_$sram_ties]
      [$diode findITerm DIODE] connect $net
      $tie setDoNotTouch 1
      $diode setDoNotTouch 1
      $net setDoNotTouch 1
      incr sram_ties
    }
  }
}
puts "place: $sram_ties tie cells of their own for the SRAMs' tied inputs, one for each pin"

# GLOBAL PLACEMENT
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# The soft and half-density blockages only steer global placement; legalization and repair may use every site,
# and the interface registers are legalized with the rest.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Scan chains are stitched by location once the flops have their places.
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}

# The spare cells come after the chains, which would otherwise take in their scan flops.
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
file mkdir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $::env(REPORT_DIR)/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
report_design_area > $::env(REPORT_DIR)/area.rpt
puts [format "place: setup WNS %.3f ns, TNS %.1f ns at the slow corner" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "place: hold WNS %.3f ns at the fast corner" [worst_slack -corner fast -min]]
puts "place: [exec cat $::env(REPORT_DIR)/area.rpt]"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
