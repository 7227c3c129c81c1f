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
source [file join [file dirname [info script]] scan_port_nets.tcl]
source $::env(ROUTE_HOOKS)
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
hold_routing_layers [clock_trunk_nets $block] met3-met4
hold_routing_layers [scan_port_nets $block] met3-met4

# INPUT PORT BUFFERS
# Every input port must meet one buffer before any logic. The ECO's timing repairs remove buffers where that gains
# time, and after one ECO m_axis_tready drove a gate and rst_n a mux and a hold buffer directly. Each input port
# that drives anything else than a single buffer, inverter or delay cell gets a buffer here, and only the new
# cells and their nets are placed and routed.
remove_fillers
global_route -start_incremental
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set first_master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $first_master]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name port_buffer]
  lappend added [get_full_name $buffer]
  puts "port buffers: [$bterm getName] drove [llength $loads] pins without a buffer"
}

# OUTPUT PORT BUFFERS
# An output port's net must drive nothing inside the block. After repair the inverter on m_axis_tvalid also drove
# the m_axis_tready load enable gate, so the chip's load on m_axis_tvalid slowed the tready setup path, which no
# timing model can express. Such a port gets a buffer that drives the port alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inside
    }
  }
  if {$inside == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer]
  lappend added [get_full_name $buffer]
  puts "port buffers: [$bterm getName] shared its net with $inside pins inside the block"
}

# CONSTANT LOADS
# Repair left tie cells whose constant reaches register inputs in both lanes through trees of inverters. Sign-off
# times such a tree as a signal and read up to 0.566 ns of slew at its far loads (limit 0.5 ns), where this tool
# holds it constant and saw none. Each load of a tree gets a tie cell of its own beside it, and the tree goes.
# A tie cell held with dont_touch (a spare cluster's) is left with the inverters and buffers that it feeds.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
proc constant_tree {net value} {
  set leaves {}
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(inv|buf)_} $master -> clock kind]} {
      lappend nodes $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [constant_tree [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]] more_leaves more_nodes
          lappend leaves {*}$more_leaves
          lappend nodes {*}$more_nodes
        }
      }
    } else {
      lappend leaves [list $iterm $value]
    }
  }
  return [list $leaves $nodes]
}
set retied 0
set removed 0
set ties {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  foreach {pin value} {HI 1 LO 0} {
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lassign [constant_tree $net $value] leaves nodes
    if {[llength $nodes] == 0} continue
    foreach leaf $leaves {
      lassign $leaf iterm leaf_value
      set load [$iterm getInst]
      set new_tie [odb::dbInst_create $block $tie_master "constant_tie_$retied"]
      $new_tie setLocation {*}[$load getLocation]
      $new_tie setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "constant_net_$retied"]
      [$new_tie findITerm [expr {$leaf_value ? "HI" : "LO"}]] connect $new_net
      $iterm disconnect
      $iterm connect $new_net
      lappend added "constant_tie_$retied"
      incr retied
    }
    set tree_nets [list $net]
    foreach node [lsort -unique $nodes] {
      foreach output [$node getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
    foreach node [lsort -unique $nodes] {
      odb::dbInst_destroy $node
      incr removed
    }
    foreach tree_net [lsort -unique $tree_nets] {
      odb::dbNet_destroy $tree_net
    }
  }
}
puts "port buffers: $retied constant loads tied locally, $removed inverters and buffers of constant trees removed"

# INPUT PORT DIODES
# The chip's wire to an input pin adds to the block's own wire between the pin and its first load, and the
# abstract gives the chip only the gate area behind the pin. A small top that routed the ports from its edge read
# an antenna ratio of 404 against 400 on met2 at s_axis_tdata[1], whose wire in the block already gave 394. Every
# input port other than a clock source therefore gets a diode beside its pin, which the abstract then states as
# diffusion area, and its net is routed again.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}
      || [lsearch -exact $clock_sources [$bterm getName]] >= 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
  set diode [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
  [$diode findITerm DIODE] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added port_diode_$port_diodes
  incr port_diodes
}
puts "port buffers: $port_diodes input ports get a diode beside their pin"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route_first [clock_trunk_nets $block] -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0

# FILL AND CHECKS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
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
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] == "NULL"} {
    incr unrouted
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# TIMING
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
report_checks -corner slow -path_delay max -group_path_count 20 > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $::env(REPORT_DIR)/hold_fast.rpt
puts [format "port buffers: %d added, setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
  [llength $added] [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
puts "port buffers: $drc_count router rule violations, $antenna_count antenna violations, $unrouted unrouted nets"
if {$drc_count > 0 || $antenna_count > 0 || $unrouted > 0} {
  error "port buffers: $drc_count rule, $antenna_count antenna and $unrouted unrouted violations remain"
}
