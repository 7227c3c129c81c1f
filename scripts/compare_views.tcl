foreach name {TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB INPUT_DB INPUT_SPEF VIEW_MODE VIEW_CORNER VIEW_LIB VIEW_SDC VIEW_LEF
  VIEW_MODEL VIEW_WRAPPER VIEW_CONSTRAINT_TOLERANCE VIEW_DELAY_TOLERANCE} {
  if {![info exists ::env($name)]} {
    error "compare: $name is not set"
  }
}
foreach name {TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB INPUT_DB INPUT_SPEF VIEW_LIB VIEW_SDC VIEW_LEF VIEW_MODEL} {
  if {![file readable $::env($name)]} {
    error "compare: $name $::env($name) cannot be read"
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# PORT GROUPS
set groups {
  s_axis_tdata               input  {s_axis_tdata[*]}
  s_axis_tuser/tlast/tvalid  input  {s_axis_tuser s_axis_tlast s_axis_tvalid}
  m_axis_tready              input  {m_axis_tready}
  m_axis_tdata               output {m_axis_tdata[*]}
  m_axis_tuser/tlast/tvalid  output {m_axis_tuser m_axis_tlast m_axis_tvalid}
  s_axis_tready              output {s_axis_tready}
}
if {$mode eq "shift"} {
  lappend groups scan_in input {scan_in[*]} scan_out output {scan_out[*]}
}
set input_patterns {}
set output_patterns {}
foreach {group direction patterns} $groups {
  lappend ${direction}_patterns {*}$patterns
}

# With port delays of zero from the edge at the clock port and no uncertainty, an input's setup time is the period
# less its setup slack and its hold time the negated hold slack; an output's clock-to-output times are the period
# less its setup slack and its hold slack. Each figure is the worst over the group's ports, and a group or port
# without a timed path gives no figure.
proc group_figures {groups period} {
  set figures {}
  foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    dict set figures $group ports [llength $ports]
    if {$direction eq "input"} {
      set names {setup hold}
      set worst {max max}
      set endpoint -from
    } else {
      set names {clock_to_output_max clock_to_output_min}
      set worst {max min}
      set endpoint -to
    }
    foreach name $names {
      dict set figures $group $name [expr {[llength $ports] ? "" : "no ports"}]
    }
    foreach port $ports {
      foreach name $names delay {max min} pick $worst {
        set slack ""
        foreach path [find_timing_paths $endpoint $port -path_delay $delay -group_path_count 1] {
          set path_slack [get_property $path slack]
          if {[string is double -strict $path_slack] && abs($path_slack) < 1e6} {
            set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
          }
        }
        if {$slack eq ""} {
          dict set figures $group $name "no $delay path at [get_full_name $port]"
          continue
        }
        if {$name in {setup clock_to_output_max}} {
          set value [expr {$period - $slack}]
        } elseif {$name eq "hold"} {
          set value [expr {-$slack}]
        } else {
          set value $slack
        }
        set current [dict get $figures $group $name]
        if {$current eq ""} {
          dict set figures $group $name $value
        } elseif {[string is double -strict $current]} {
          dict set figures $group $name [expr {$pick eq "max" ? max($current, $value) : min($current, $value)}]
        }
      }
    }
  }
  return $figures
}

proc ns {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return none
}

# ROUTED TIMING
# The session reads the design as the timing model's session did: the view's corner, its parasitics and the mode's
# constraints without the driving cell.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(INPUT_DB)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)
set top [current_design]

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "compare: $::env(VIEW_SDC) defines [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set clock_port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]

set_clock_uncertainty 0 [get_clocks $clock]
set_input_delay 0 -clock $clock [get_ports $input_patterns]
set_output_delay 0 -clock $clock [get_ports $output_patterns]
set derated [group_figures $groups $period]
unset_timing_derate
set plain [group_figures $groups $period]

# TIMING MODEL
# One instance of the model in a wrapper with the same port names, read at zero input and clock slew and the
# constraints' 20 fF port load. The clock is propagated, so the clock port's arcs count from that port, as the
# block's do.
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_MODEL)
set model_cell [get_lib_cells -quiet */$top]
if {[llength $model_cell] != 1} {
  error "compare: $::env(VIEW_MODEL) holds no cell $top"
}
set library [get_name [get_property $model_cell library]]
set directions {}
set bits {}
foreach pin [get_lib_pins */$top/*] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range [format {[%d:%d] } [lindex $indices end] [lindex $indices 0]]
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set handle [open $::env(VIEW_WRAPPER) w]
puts $handle "module view_wrapper ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $top model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $::env(VIEW_WRAPPER)
link_design view_wrapper

create_clock -name $clock -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
unset_timing_derate
set_input_transition 0 [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay 0 -clock $clock [get_ports $input_patterns]
set_output_delay 0 -clock $clock [get_ports $output_patterns]
set model [group_figures $groups $period]

# COMPARISON
# Constraint arcs keep the block's derates and must match routed timing with them. Clock-to-output arcs carry
# none, since the chip derates them, and must match routed timing without derates.
puts "compare: $mode at $corner, model $library from $::env(VIEW_MODEL), clock $clock at $clock_port, period [ns $period] ns"
set misses {}
set count 0
foreach {group direction patterns} $groups {
  set names [expr {$direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min}}]
  set model_ports [dict get $model $group ports]
  set routed_ports [dict get $derated $group ports]
  foreach name $names {
    set against [expr {$direction eq "input" ? "derated" : "plain"}]
    set tolerance [expr {$direction eq "input" ? $::env(VIEW_CONSTRAINT_TOLERANCE) : $::env(VIEW_DELAY_TOLERANCE)}]
    set model_value [dict get $model $group $name]
    set derated_value [dict get $derated $group $name]
    set plain_value [dict get $plain $group $name]
    set reference [expr {$against eq "derated" ? $derated_value : $plain_value}]
    set difference ""
    set reason ""
    if {$model_ports == 0 || $model_ports != $routed_ports} {
      set reason "$model_ports model ports against $routed_ports routed"
    } else {
      foreach {source value} [list model $model_value derated $derated_value plain $plain_value] {
        if {![string is double -strict $value]} {
          set reason "$source: $value"
          break
        }
      }
    }
    if {$reason eq ""} {
      set difference [expr {$model_value - $reference}]
      if {abs($difference) > $tolerance} {
        set reason "off by [ns $difference] ns"
      }
    }
    set result [expr {$reason eq "" ? "pass" : "FAIL"}]
    puts [format "compare: mode=%s corner=%s group=%s figure=%s ports=%d model=%s derated=%s plain=%s against=%s\
      difference=%s tolerance=%s result=%s" $mode $corner $group $name $routed_ports [ns $model_value]\
      [ns $derated_value] [ns $plain_value] $against [ns $difference] [ns $tolerance] $result]
    if {$reason ne ""} {
      lappend misses "$group $name ($reason)"
    }
    incr count
  }
}

if {[llength $misses] > 0} {
  puts "VIEW COMPARE FAIL $mode $corner: [llength $misses] of $count figures, [join $misses {, }]"
  exit 1
}
puts "VIEW COMPARE PASS $mode $corner: $count figures, constraints within [ns $::env(VIEW_CONSTRAINT_TOLERANCE)] ns and\
  clock to output within [ns $::env(VIEW_DELAY_TOLERANCE)] ns"
