source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_operating_conditions -analysis_type on_chip_variation
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
if {![info exists ::env(ROUTE_HOOKS)] || ![file exists $::env(ROUTE_HOOKS)]} {
  error "eco: ROUTE_HOOKS names no file of router hooks"
}
source $::env(ROUTE_HOOKS)
file mkdir $::env(REPORT_DIR)
set trunk_nets [clock_trunk_nets [ord::get_db_block]]
hold_routing_layers $trunk_nets met3-met4
source [file join [file dirname [info script]] scan_port_nets.tcl]
hold_routing_layers [scan_port_nets [ord::get_db_block]] met3-met4

# KIT EXTRACTION RULES
# Sign-off extracts with the kit's calibre-derived rules, which give more capacitance than the platform's
# patterns that the route stage used: 305 pins there broke the 0.5 ns slew limit at the slow corner, up to
# 1.01 ns on the scan enable tree, where the route stage saw none. The repair here extracts with the kit's rules.
set extraction_rules $::env(ECO_RC_RULES)
extract_parasitics -ext_model_file $extraction_rules
set slew_before [sta::max_slew_violation_count]
puts [format "eco: before, setup WNS %.3f ns, hold WNS %.3f ns, %d slew violations" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] $slew_before]

# REPAIR
# The scan enable tree sits under case analysis in both modes, so the earlier repairs left its nets alone, and
# sign-off read slews of up to 1.01 ns on it against the 0.5 ns limit. It is buffered here with the other ports
# under case analysis; each round of the routed repair is then routed and extracted again with these rules.
remove_fillers
global_route -start_incremental
repair_design -case_ports -slew_margin 10

# The timer leaves nets behind a port under case analysis out of its slew checks, though sign-off counts them, so
# the repair runs once more with those ports free. Its estimates follow the kit's extraction rules, which read
# about a quarter more capacitance on long nets than the platform's values, and the 20% margin covers detours.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
estimate_with_rules $extraction_rules
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
detailed_route_first [clock_trunk_nets [ord::get_db_block]] -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
repair_routed_design $extraction_rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# CLOCK TREE BALANCE
# The tree is built on placement estimates with 0.12 ns of skew, and routed it read 0.50 ns at the slow corner
# against the 0.6 ns limit. Rebalanced on the routed wires with the kit's extraction rules it came to 0.29 ns; the
# routed repair that follows mends the setup and hold that the moved arrivals cost.
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
  balance_routed_clock_tree $extraction_rules $::env(ECO_CLOCK_SKEW)
  repair_routed_design $extraction_rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
}

# EARLY CAPTURE REGISTERS
# After the routed repair one register of the blend stage still missed setup by 17 ps at the slow corner, on a path
# from the configuration FIFO's read pointer that the routed repair could not shorten further. Its clock pin came
# 0.32 ns before the launching register's, while its own outputs had 1.8 ns of setup slack and 0.2 ns of hold
# slack. Each register that still misses setup, on the full extraction, and whose own outputs have setup slack of
# at least 0.5 ns at the slow corner and hold slack of at least 0.15 ns at the fast one, takes its clock through a
# clkbuf_1 beside it, which delays its capture by about 0.15 ns at the slow corner and 0.06 ns at the fast one.
# At most 20 registers are so treated; the routed repair then runs once more, ahead
# of the scan enable rounds, which count the slews that it leaves.
proc early_capture_registers {extraction_rules} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $::env(REPORT_DIR)/early_capture.spef
  read_spef $::env(REPORT_DIR)/early_capture.spef
  set chosen {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {[llength $cell] != 1 || ![regexp {^sky130_fd_sc_hd__s?df} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1} continue
    set setup_out [find_timing_paths -from $cell -path_delay max -corner slow]
    set hold_out [find_timing_paths -from $cell -path_delay min -corner fast]
    if {[llength $setup_out] != 1 || [llength $hold_out] != 1} continue
    if {[get_property $setup_out slack] < 0.5 || [get_property $hold_out slack] < 0.15} continue
    dict set chosen [get_full_name $clock_pin] [get_property $path slack]
    if {[dict size $chosen] >= 20} break
  }
  return $chosen
}
proc delay_early_captures {chosen} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name slack} $chosen {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    insert_buffer -load_pins [get_pins $name] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name early_capture_delay -net_name early_capture_clock
    puts [format "eco: early capture register %s, setup slack %.3f ns, gets a clock delay buffer" $name $slack]
  }
  return [dict size $chosen]
}
set early_captures [early_capture_registers $extraction_rules]
puts "eco: [dict size $early_captures] early capture registers to delay"
if {[dict size $early_captures] > 0} {
  global_route -start_incremental
  delay_early_captures $early_captures
  detailed_placement
  global_route -end_incremental
  detailed_route_first [clock_trunk_nets [ord::get_db_block]] -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  repair_routed_design $extraction_rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
}

# SCAN ENABLE SLEW AFTER THE ROUTED REPAIR
# The routed repair times each mode under its case analysis, so its sizing and rerouting can leave the scan
# enable tree over the slew limit unseen (69 pins at the slow corner after the first ECO). The tree is counted on
# the extraction with scan_en free and repaired in rounds, each followed by another routed repair for the cells
# that it moved. test_mode stays constant here, because freeing it opens the reset bypass to the slew repair.
proc scan_enable_slew_count {extraction_rules} {
  unset_case_analysis [get_ports scan_en]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $::env(REPORT_DIR)/scan_enable_round.spef
  read_spef $::env(REPORT_DIR)/scan_enable_round.spef
  set count [sta::max_slew_violation_count]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set ::scan_enable_slow_loads {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
        lappend ::scan_enable_slow_loads [get_full_name $pin]
      }
    }
  }
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  return $count
}

# A load that is still too slow sits at the end of a long wire, which the placement estimate of the repair below
# does not see (1.66 ns at one buffer's input in one layout, unchanged through two rounds). The loads of such a
# net get one buffer halfway between their driver and them.
proc buffer_slow_loads {} {
  set groups {}
  foreach name [lsort -unique $::scan_enable_slow_loads] {
    set pin [get_pins $name]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net names} $groups {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set points [lmap name [concat [get_full_name $driver] $names] {
      set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }]
    set load_x [expr {[tcl::mathop::+ {*}[lmap point [lrange $points 1 end] {lindex $point 0}]] / [llength $names]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap point [lrange $points 1 end] {lindex $point 1}]] / [llength $names]}]
    lassign [lindex $points 0] driver_x driver_y
    # Clock gate copies are held against repair, and the buffer could not take their scan enable pins while so
    # held (RSZ-3006): the hold is lifted for the insertion alone, which moves only their pin to the new net.
    set held [lmap name $names {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      expr {[$inst isDoNotTouch] ? $inst : [continue]}
    }]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    insert_buffer -load_pins [get_pins $names] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
      -buffer_name scan_enable_repeater -net_name scan_enable_repeater
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr added
  }
  return $added
}
set free_slew_counts [list [scan_enable_slew_count $extraction_rules]]
for {set round 1} {$round <= 2 && [lindex $free_slew_counts end] > 0} {incr round} {
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  puts "eco: round $round, [buffer_slow_loads] nets with slow loads buffered halfway"
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  detailed_placement
  global_route -end_incremental
  detailed_route_first [clock_trunk_nets [ord::get_db_block]] -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  repair_routed_design $extraction_rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  lappend free_slew_counts [scan_enable_slew_count $extraction_rules]
}
puts "eco: slew violations with scan_en free, after the routed repair and each slew round: [join $free_slew_counts {, }]"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/electrical_scan_en_free.rpt
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# CLOCK TRUNKS ON MET3 AND MET4
# The tree balance adds clock buffers, and in one run the router left a trunk net with met2 wire beyond pin
# access. Every trunk net is held to met3 and met4 again, and a stray one loses the double spacing and is routed
# anew, up to three times, as in the route stage.
set trunk_nets [clock_trunk_nets [ord::get_db_block]]
hold_routing_layers $trunk_nets met3-met4
for {set round 0} {$round < 3} {incr round} {
  set stray [trunk_nets_with_low_wire $trunk_nets 2.0]
  if {[llength $stray] == 0} break
  puts "eco: [llength $stray] trunk nets routed again: [lmap net [lrange $stray 0 4] {$net getName}]"
  global_route -start_incremental
  foreach net $stray {
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route_first $stray -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}

# FILL AND CHECKS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set drc_report $::env(REPORT_DIR)/drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set drc_count 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $handle
}
set antenna_count [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
set stray_count [llength [trunk_nets_with_low_wire [clock_trunk_nets [ord::get_db_block]] 2.0]]

# Every signal net with a driver and a load must carry wires after the edits.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] == "NULL"} {
    incr unrouted
    puts "eco: unrouted net [$net getName]"
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
puts [format "eco: setup WNS %.3f ns, TNS %.1f ns at the slow corner" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "eco: hold WNS %.3f ns, TNS %.1f ns at the fast corner" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts "eco: slew violations [sta::max_slew_violation_count] (before $slew_before)"

# RECOVERY AND REMOVAL
# The regional reset copies' release paths, at both corners.
set reset_pins [get_pins -quiet -hierarchical -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
foreach {corner kind} {slow max fast max slow min fast min} {
  set paths [find_timing_paths -to $reset_pins -corner $corner -path_delay $kind -group_path_count 1]
  set check [expr {$kind eq "max" ? "recovery" : "removal"}]
  if {[llength $paths] == 0} {
    puts "eco: $check at the $corner corner: no timed path to [llength $reset_pins] reset pins"
  } else {
    puts [format "eco: %s slack %.3f ns at the %s corner, %d reset pins" $check \
      [get_property [lindex $paths 0] slack] $corner [llength $reset_pins]]
  }
}
puts "eco: $drc_count router rule violations, $antenna_count antenna violations, $stray_count trunk nets with low wire, $unrouted unrouted nets"
if {$drc_count > 0 || $antenna_count > 0 || $stray_count > 0 || $unrouted > 0} {
  error "eco: $drc_count rule, $antenna_count antenna, $stray_count trunk and $unrouted unrouted violations remain"
}
