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

# STREAM PORT REGISTERS
# The port budgets count from the mean clock arrival, and the stream port registers must stay within 0.25 ns of
# it. The region trees clocked the transmitter's registers on the north edge up to 0.13 ns after the mean here,
# and routing took them to 0.28 ns. Port registers more than 0.05 ns after the mean at the slow corner leave their
# clock buffer for the net above it, behind a chain of small clock buffers, one added at a time until they come
# within 0.05 ns before the mean. Registers behind a clock gate stay where they are.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
set slow_arrivals [dict get [::clock_arrival::sinks clk_core] slow]
set slow_values [dict values $slow_arrivals]
set slow_mean [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}]
set late_groups {}
dict for {pin time} $slow_arrivals {
  if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] || $time - $slow_mean <= 0.05} {
    continue
  }
  set leaf [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $leaf -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match sky130_fd_sc_hd__clkbuf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  dict lappend late_groups [get_full_name $driver] [get_full_name $pin]
}
set port_delay_cells 0
dict for {driver pins} $late_groups {
  set above [sta::sta_to_db_net [get_nets -of_objects [get_pins [file dirname $driver]/A]]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect $above
  }
  for {set step 0} {$step < 8} {incr step} {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell sky130_fd_sc_hd__clkbuf_1 -buffer_name port_clock_delay \
      -net_name port_clock_delay
    incr port_delay_cells
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {slow_arrival [get_pins $pin]}]]
    if {$latest >= $slow_mean - 0.05} break
  }
}
detailed_placement
estimate_parasitics -placement
set port_offsets [lmap pin [dict keys $slow_arrivals] {
  expr {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] ? [slow_arrival $pin] - $slow_mean : [continue]}
}]
puts [format "cts: %d leaf nets of late port registers moved up, %d clock buffers in front of them, port registers now %.3f to %.3f ns from the mean" \
  [dict size $late_groups] $port_delay_cells [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]

# SRAM READ DATA CLOCKS
# The macro drives dout after the falling edge and a read data register beside it takes dout at the next rising
# edge, which may clock the macro again. The macro's view has no arc from that edge to dout, so the register's
# edge must not come later than the macro's. The tree clocked the registers, which stand along the channel, after
# their macro, whose port gate stands at the band. Each macro clock pin gets clock buffers between its port gate and
# the pin, one round at a time, until its latest read data register comes no later than the pin at both corners,
# as make skew measures it: the register late against the pin early, less the derates' spread on the clock path
# that both share. The buffers scale with the corner as the tree above the registers does.
set sram_delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set sram_delay_buffers {}
# Early or late rising-edge arrival of clk_core at a pin, at one corner.
proc clock_edge {pin corner bound} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {$bound eq "early" ? $early : $late}]
  }
  return ""
}
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
# Driver pins from the given clock pin back to the root mux, nearest first.
proc clock_path {pin} {
  set path {}
  set driver [clock_source $pin]
  while {$driver ne "" && [llength $path] < 64} {
    lappend path [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set gate_clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $gate_clock] == 1} {
      set inputs $gate_clock
    }
    if {[llength $inputs] != 1} break
    set driver [clock_source [lindex $inputs 0]]
  }
  return $path
}
proc read_offset {wrapper port macro_pin corner} {
  set edge [clock_edge $macro_pin $corner early]
  if {$edge eq ""} {
    return ""
  }
  set macro_path [clock_path $macro_pin]
  set worst ""
  foreach register [get_cells -quiet "$wrapper.rdata$port\[*\]*"] {
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set late [clock_edge $clock_pin $corner late]
    if {$late eq ""} continue
    set spread 0.0
    foreach name [clock_path $clock_pin] {
      if {$name in $macro_path} {
        set common [get_pins $name]
        set spread [expr {[clock_edge $common $corner late] - [clock_edge $common $corner early]}]
        break
      }
    }
    set offset [expr {$late - $edge - $spread}]
    if {$worst eq "" || $offset > $worst} {
      set worst $offset
    }
  }
  return $worst
}
# Routing moved the read data registers up to 0.124 ns later against their macro's pin than this estimate, so
# the pin is delayed until they come at least 0.05 ns before it.
set read_margin 0.05
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  set worst ""
  foreach macro [get_cells -quiet -hierarchical *u_macro] {
    set wrapper [string range [get_full_name $macro] 0 end-8]
    foreach port {0 1} {
      set macro_pin [get_pins -quiet [get_full_name $macro]/clk$port]
      if {[llength $macro_pin] == 0} continue
      set offset ""
      foreach corner {slow fast} {
        set value [read_offset $wrapper $port $macro_pin $corner]
        if {$value ne "" && ($offset eq "" || $value > $offset)} {
          set offset $value
        }
      }
      if {$offset eq ""} continue
      if {$worst eq "" || $offset > $worst} {
        set worst $offset
      }
      if {$offset <= -$read_margin} continue
      set iterm [[$block findInst [get_full_name $macro]] findITerm clk$port]
      set net [$iterm getNet]
      set name "sram_clock_delay_[llength $sram_delay_buffers]"
      set buffer [odb::dbInst_create $block $sram_delay_cell $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm disconnect
      $iterm connect $output
      lassign [iterm_point $iterm] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend sram_delay_buffers $buffer
      incr added
    }
  }
  puts [format "cts: read data round %d, latest register %.3f ns after its macro's clock pin, %d buffers added" \
    $round $worst $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
foreach buffer $sram_delay_buffers {
  $buffer setDoNotTouch 1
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
