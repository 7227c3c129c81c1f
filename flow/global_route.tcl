source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_operating_conditions -analysis_type on_chip_variation
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
if {![info exists ::env(ROUTE_HOOKS)] || ![file exists $::env(ROUTE_HOOKS)]} {
  error "global route: ROUTE_HOOKS names no file of router hooks"
}
source $::env(ROUTE_HOOKS)

# CLOCK TRUNKS
# With set_routing_layers alone, trunk nets ran on met1 and met2 for up to 80 um (331 wires against the trunk rule
# in the first routed design), so every trunk net is held to met3 and met4 in both routers.
set trunk_nets [clock_trunk_nets [ord::get_db_block]]
hold_routing_layers $trunk_nets met3-met4
puts "global route: [llength $trunk_nets] clock trunk nets held to met3 and met4"
source [file join [file dirname [info script]] scan_port_nets.tcl]
set port_nets [scan_port_nets [ord::get_db_block]]
hold_routing_layers $port_nets met3-met4
puts "global route: [llength $port_nets] scan port nets held to met3 and met4"

# CAPACITY
# Met1 holds the cells' rails and pins and met2 their pin access, so the global router may fill less of them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
# The congestion rounds run to 100, past the router's early end, which came with a few edges still over.
file mkdir $::env(REPORT_DIR)
set congestion_report $::env(REPORT_DIR)/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -guide_file $::env(OUTPUT_GUIDES) -congestion_iterations 100 \
  -verbose

# REPAIR ON GLOBAL ROUTES
# The routes lengthen some nets over the placement's estimate, chiefly the clock gate enables that run from the
# band down to the channels. Setup is repaired at the slow corner and hold at the fast one, and the changed nets are
# routed again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose

# ANTENNAS
# Diodes on global routes, with a margin below the kit's ratios for what detailed routing adds.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $::env(REPORT_DIR)/hold_fast.rpt
puts [format "global route: setup WNS %.3f ns, TNS %.1f ns at the slow corner" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "global route: hold WNS %.3f ns, TNS %.1f ns at the fast corner" [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]

write_guides $::env(OUTPUT_GUIDES)
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# OVERFLOW
# The router completes even where its routes exceed the capacity, so the stage reads the congestion report, which
# lists every gcell edge over capacity, and fails once the results above are written for a closer look. Its
# capacities under-read what the detailed router achieves: at the specified outline 3,895 tracks over on 2,256 edges,
# and at a narrower one 4,803 on 2,821, were all routed with no rule violation. A run far beyond that stops here.
set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow_edges
      incr overflow_tracks [expr {$usage - $capacity}]
    }
  }
  close $handle
}
puts "global route: overflow $overflow_tracks tracks on $overflow_edges gcell edges"
set overflow_limit [expr {[info exists ::env(GROUTE_OVERFLOW_LIMIT)] ? $::env(GROUTE_OVERFLOW_LIMIT) : 5000}]
if {$overflow_edges > $overflow_limit} {
  error "global route: routes exceed the capacity on $overflow_edges gcell edges"
}
