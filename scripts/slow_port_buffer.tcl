# Four delay buffers go in front of the first cell that m_axis_tready drives, placed by the tool and left unrouted,
# so the routed extraction annotates every net but theirs.
foreach name {TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB INPUT_DB OUTPUT_DB} {
  if {![info exists ::env($name)]} {
    puts "slow port buffer: $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set net [[$block findBTerm m_axis_tready] getNet]
set loads [lmap iterm [$net getITerms] {
  expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
if {[llength $loads] != 1} {
  puts "slow port buffer: m_axis_tready drives [llength $loads] cells besides its diode"
  exit 1
}
set first [lindex $loads 0]
set pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name slow_port
}
puts "slow port buffer: 4 delay buffers before [get_full_name $pin]"
write_db $::env(OUTPUT_DB)
