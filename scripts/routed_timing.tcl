# INPUTS
foreach name {TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB LAYOUT_DB LAYOUT_SPEF MODE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "ROUTED TIMING FAIL: $name names no file"
    exit 1
  }
}

# DATABASE AND PARASITICS
# The same corners and extraction as the flow's ECO stages: setup at the slow corner, hold at the fast one.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# SLACK
set mode [file rootname [file tail $::env(MODE_SDC)]]
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
puts [format "routed timing: %s setup WNS %.3f ns at the slow corner" $mode $setup]
puts [format "routed timing: %s hold WNS %.3f ns at the fast corner" $mode $hold]
