source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_operating_conditions -analysis_type on_chip_variation
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# CLOCK STRUCTURE
source [file join [file dirname [info script]] clock_structure.tcl]
detailed_placement
foreach inst $structure_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# REGION TREES
# The builder grows one tree below each region driver, the branches behind the gate copies balanced against the
# rest. Buffers up to 800 um apart and leaf clusters of 32 keep the trees shallow: with the defaults they were three
# levels deeper. The skew bound leaves half the 0.6 ns limit to routing. A copy whose bank it cannot drive within
# 0.21 ns at the slow corner gets a tree below it. That is about 0.14 ns at the typical corner, under sign-off's
# 150 ps clock pin limit there, and the buffers behind a copy switch only when it is enabled.
set_cts_config -skip_nets $structure_nets
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -max_skew 0.3 \
  -distance_between_buffers 800 -sink_clustering_size 32 -apply_ndr none -max_sink_slew 0.21

# TRUNK NETS
# Trunk nets route at twice the spacing on met3 and met4.
source [file join [file dirname [info script]] clock_trunks.tcl]
set trunk_nets [clock_trunk_nets $block]
set mixed_nets {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend mixed_nets [$net getName]
      break
    }
  }
}
create_ndr -name clock_trunk -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets, [llength $mixed_nets] of them also at register clock pins"
if {[llength $mixed_nets] > 0} {
  puts "cts: trunk nets at register clock pins: [lrange $mixed_nets 0 9]"
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVALS
# Skew over all register clock pins, and the stream port registers against the mean, at each corner.
set port_registers {}
foreach pin [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {m_axis_* s_axis_tready}] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
dict for {corner arrivals} [::clock_arrival::sinks clk_core] {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_port 0.0
  dict for {pin time} $arrivals {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set worst_port [expr {max($worst_port, abs($time - $mean))}]
    }
  }
  puts [format "cts: %s corner, %d registers, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, port registers within %.3f ns of the mean" \
    $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst_port]
}

# REPAIR
# Setup at the slow corner, hold at the fast one with a margin for the routed wires.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate; it must be a buffer tree, not one net.
set scan_enable_buffers 0
set scan_enable_fanout 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(buf|clkbuf|inv)_} [$master getName]]} {
      incr scan_enable_buffers
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set scan_enable_fanout [expr {max($scan_enable_fanout, $loads)}]
}
puts "cts: scan_en tree of $scan_enable_buffers buffers, largest fanout $scan_enable_fanout"

# REPORTS
file mkdir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/hold_fast.rpt
report_clock_skew > $::env(REPORT_DIR)/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
report_design_area > $::env(REPORT_DIR)/area.rpt
puts [format "cts: setup WNS %.3f ns, TNS %.1f ns at the slow corner" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "cts: hold WNS %.3f ns, TNS %.1f ns at the fast corner" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts "cts: [exec cat $::env(REPORT_DIR)/area.rpt]"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
