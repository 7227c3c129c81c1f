# CLOCK SKEW AND PORT REGISTER ARRIVAL
# One mode and one corner a run: SKEW_LIBS, SKEW_LEFS, SKEW_DEF, SKEW_SDC, optional SKEW_SPEF; SKEW_LIMIT,
# PORT_LIMIT and READ_LIMIT in ns. Exits 1 on a miss, and when a figure cannot be taken.
foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set skew_limit $::env(SKEW_LIMIT)
set port_limit $::env(PORT_LIMIT)
set read_limit $::env(READ_LIMIT)

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# SINKS
# Skew is judged over the registers' clock pins. The macro clock pins come later on purpose, so that no read data
# register takes dout after its macro's next edge (SRAM READ DATA CLOCKS below). Their paths are timed at their
# pins, and their arrivals are reported against the registers'.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set arrivals {}
set untimed 0
foreach pin $sinks {
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
  } else {
    lappend arrivals [list $value [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  puts "SKEW FAIL: no clock sink has an arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "sinks %d, untimed %d" [llength $arrivals] $untimed]
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "latest   %.3f ns at %s" {*}$latest]
puts [format "mean %.3f ns, skew %.3f ns (limit %.3f)" $mean $skew $skew_limit]
set macro_latest ""
foreach pin [concat [get_pins -quiet -hierarchical */clk0] [get_pins -quiet -hierarchical */clk1]] {
  set value [arrival $pin]
  if {$value ne "" && ($macro_latest eq "" || $value > [lindex $macro_latest 0])} {
    set macro_latest [list $value [get_full_name $pin]]
  }
}
if {$macro_latest eq ""} {
  puts "SKEW FAIL: no macro clock pin has an arrival"
  exit 1
}
puts [format "macro clock pins: latest %.3f ns at %s, %.3f ns after the earliest register" \
  {*}$macro_latest [expr {[lindex $macro_latest 0] - [lindex $earliest 0]}]]

# PORT REGISTERS
# The registers that the stream ports reach in one cycle, found from the timing paths themselves.
set port_pins {}
foreach port [get_ports {s_axis_* m_axis_*}] {
  if {[get_property $port direction] eq "input"} {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set register [get_cells -of_objects [get_property $path_end endpoint]]
      lappend port_pins {*}[get_pins -quiet -of_objects $register -filter "is_clock"]
    }
  } else {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 200 -endpoint_path_count 200] {
      set register [get_cells -of_objects [get_property $path_end startpoint]]
      lappend port_pins {*}[get_pins -quiet -of_objects $register -filter "is_clock"]
    }
  }
}
set port_worst 0.0
set port_count 0
foreach pin [lsort -unique $port_pins] {
  set value [arrival $pin]
  if {$value eq ""} {
    continue
  }
  incr port_count
  set offset [expr {abs($value - $mean)}]
  if {$offset > $port_worst} {
    set port_worst $offset
    set port_worst_pin [get_full_name $pin]
  }
}
if {$port_count == 0} {
  puts "SKEW FAIL: no register on a stream port was found"
  exit 1
}
puts [format "port registers %d, farthest from the mean by %.3f ns at %s (limit %.3f)" $port_count $port_worst $port_worst_pin $port_limit]

# SRAM READ DATA CLOCKS
# The macro's view has no arc from a rising clock edge to dout, so no timing check covers a read data register
# that takes dout at the edge that clocks the macro again. For each used read port, the latest register edge (late)
# may come at most READ_LIMIT after the macro's edge (early), less the derates' spread on the clock path that both
# share, as a timing check's common path credit would give.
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
proc common_spread {path_a path_b} {
  foreach name $path_a {
    if {$name in $path_b} {
      set pin [get_pins $name]
      return [expr {[arrival $pin] - [get_property $pin arrival_min_rise]}]
    }
  }
  return 0.0
}
set read_ports 0
set offset_worst ""
foreach macro [get_cells -quiet -hierarchical *u_macro] {
  set wrapper [string range [get_full_name $macro] 0 end-8]
  foreach port {0 1} {
    set macro_pin [get_pins -quiet [get_full_name $macro]/clk$port]
    set registers [get_cells -quiet "$wrapper.rdata$port\[*\]*"]
    if {[llength $macro_pin] == 0 || [llength $registers] == 0} continue
    set macro_edge [get_property $macro_pin arrival_min_rise]
    if {![string is double -strict $macro_edge] || abs($macro_edge) > 1e6} continue
    incr read_ports
    set macro_path [clock_path $macro_pin]
    foreach register $registers {
      set clock_pin [get_pins -of_objects $register -filter "is_clock"]
      set value [arrival $clock_pin]
      if {$value eq ""} continue
      set offset [expr {$value - $macro_edge - [common_spread [clock_path $clock_pin] $macro_path]}]
      if {$offset_worst eq "" || $offset > $offset_worst} {
        set offset_worst $offset
        set offset_port "$wrapper clk$port"
      }
    }
  }
}
if {$offset_worst eq ""} {
  puts "SKEW FAIL: no macro clock pin with read data registers was found"
  exit 1
}
puts [format "sram read data registers clocked up to %.3f ns after their macro's clock pin, at %s, %d read ports (limit %.3f)" \
  $offset_worst $offset_port $read_ports $read_limit]

if {$skew > $skew_limit || $port_worst > $port_limit || $offset_worst > $read_limit} {
  puts "SKEW FAIL"
  exit 1
}
puts "SKEW PASS"
