# INPUTS
foreach name {LIB NETLIST SRAM_LIB MODE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "SRAM DERATE FAIL: $name names no file"
    exit 1
  }
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
set mode [file rootname [file tail $::env(MODE_SDC)]]

read_liberty $::env(LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(MODE_SDC)

# FIGURES
# The setup and hold margins at one address pin, and the clock-to-output delay, late and early, of one macro.
set macro [lindex [get_cells -hierarchical -filter "ref_name == $sram_master" *] 0]
if {$macro eq ""} {
  puts "SRAM DERATE FAIL: no $sram_master in the netlist"
  exit 1
}
set name [get_full_name $macro]
set address [get_pins $name/addr0[0]]
set data [get_pins $name/dout0[0]]

proc margin {pin path_delay} {
  set ends [find_timing_paths -to $pin -path_delay $path_delay]
  if {[llength $ends] == 0} {
    puts "SRAM DERATE FAIL: no $path_delay check at [get_full_name $pin]"
    exit 1
  }
  return [[lindex $ends 0] margin]
}

proc output_delay {pin path_delay} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay $path_delay -format full -digits 5 -no_line_splits
  set text [sta::redirect_string_end]
  set pattern [format {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+%s\s} [string map {[ \\[ ] \\]} [get_full_name $pin]]]
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line -> delay]} {
      return $delay
    }
  }
  puts "SRAM DERATE FAIL: no delay at [get_full_name $pin] in the $path_delay path"
  exit 1
}

proc figures {address data} {
  return [list [margin $address max] [margin $address min] [output_delay $data max] [output_delay $data min]]
}

lassign [figures $address $data] setup hold late early

# TYPICAL VIEW
foreach type {cell_delay cell_check} {
  foreach side {late early} {
    set_timing_derate -$type -$side 1.0 [get_lib_cells */$sram_master]
  }
}
lassign [figures $address $data] setup_typical hold_typical late_typical early_typical

# RATIOS
set failed 0
foreach {check value typical delay delay_typical} [list setup $setup $setup_typical $late $late_typical \
                                                        hold $hold $hold_typical $early $early_typical] {
  set check_ratio [expr {$value / $typical}]
  set delay_ratio [expr {$delay / $delay_typical}]
  set result [expr {abs($check_ratio - $delay_ratio) <= 0.01 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts [format "SRAM DERATE %s: mode %s, role %s, %s margin %.4f ns against %.4f typical (x%.3f), clock to output x%.3f" \
    $result $mode $role $check [expr {$value * 1e9}] [expr {$typical * 1e9}] $check_ratio $delay_ratio]
}
exit $failed
