foreach name {TECH_LEF CELL_LEF PLATFORM_DIR VIEW_TOP VIEW_LEF VIEW_LIB VIEW_MODEL VIEW_CORNER VIEW_RC_RULES
  VIEW_CLOCK VIEW_PERIOD TOP_WORK} {
  if {![info exists ::env($name)]} {
    error "views-top: $name is not set"
  }
}
foreach name {TECH_LEF CELL_LEF VIEW_LEF VIEW_LIB VIEW_MODEL VIEW_RC_RULES} {
  if {![file readable $::env($name)]} {
    error "views-top: $name $::env($name) cannot be read"
  }
}
if {![string is double -strict $::env(VIEW_PERIOD)] || $::env(VIEW_PERIOD) <= 0} {
  error "views-top: VIEW_PERIOD '$::env(VIEW_PERIOD)' is no period"
}
set block_name $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set work $::env(TOP_WORK)
file mkdir [file dirname $work]
set_thread_count 4

proc fail {message} {
  puts "VIEWS TOP FAIL $::corner: $message"
  exit 1
}

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(VIEW_MODEL)

set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$::env(VIEW_LEF) holds no block $block_name"
}
set model_cell [get_lib_cells -quiet */$block_name]
if {[llength $model_cell] != 1} {
  fail "$::env(VIEW_MODEL) holds no cell $block_name"
}

# The abstract's signal pins and the model's pins must be the same set.
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set model_pins {}
set bus_names {}
foreach pin [get_lib_pins */$block_name/*] {
  set name [get_name $pin]
  lappend model_pins $name
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
    lappend bus_names $base
  }
}
set only_abstract {}
foreach pin $signal_pins {
  if {$pin ni $model_pins} {
    lappend only_abstract $pin
  }
}
set only_model {}
foreach pin $model_pins {
  if {$pin ni $signal_pins && $pin ni $bus_names} {
    lappend only_model $pin
  }
}
if {[llength $only_abstract] || [llength $only_model]} {
  fail "abstract and model pins differ: abstract only [lrange $only_abstract 0 4], model only [lrange $only_model 0 4]"
}

# TOP NETLIST
# Every signal pin of the block goes to a top port of the same name. The supply pins are left open, because the
# chip's grid is not part of this test.
set directions {}
set bits {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name ni $signal_pins} continue
  set base $name
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base [string tolower [$mterm getIoType]]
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
set handle [open $work.v w]
puts $handle "module views_top ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $block_name u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $work.v
link_design views_top

# FLOORPLAN
# The block sits fixed in the middle of a die with a margin on every side. Its origin lies on a multiple of the
# met2 and met4 pitch in x and of the row height in y, so its pins keep to the top's tracks.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
proc micron {value} {
  return [expr {$value / double($::dbu)}]
}
set margin_x [expr {round(46.0 * $dbu)}]
set margin_y [expr {round(54.4 * $dbu)}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 [micron $die_width] [micron $die_height]] -site unithd \
  -core_area [list [micron $margin_x] [micron $margin_y] [micron [expr {$margin_x + $block_width}]] \
  [micron [expr {$margin_y + $block_height}]]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set instance [$db_block findInst u_block]
$instance setOrient R0
$instance setLocation $margin_x $margin_y
$instance setPlacementStatus FIRM

# TOP PINS
# Each top port lies on the die edge that faces its block pin, at the same position along that edge and on the
# pin's layer.
set edge_counts {north 0 south 0 east 0 west 0}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name ni $signal_pins} continue
  set mpins [$mterm getMPins]
  set boxes [concat {*}[lmap mpin $mpins {$mpin getGeometry}]]
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape in the abstract"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set distances [list west $x0 east [expr {$block_width - $x1}] south $y0 north [expr {$block_height - $y1}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict incr edge_counts $edge
  set center_x [micron [expr {$margin_x + ($x0 + $x1) / 2}]]
  set center_y [micron [expr {$margin_y + ($y0 + $y1) / 2}]]
  set width [micron [expr {$x1 - $x0}]]
  set height [micron [expr {$y1 - $y0}]]
  switch $edge {
    north {
      set location [list $center_x [micron $die_height]]
      set size [list $width 2.0]
    }
    south {
      set location [list $center_x 0]
      set size [list $width 2.0]
    }
    west {
      set location [list 0 $center_y]
      set size [list 2.0 $height]
    }
    east {
      set location [list [micron $die_width] $center_y]
      set size [list 2.0 $height]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
puts [format "views-top: corner=%s die=%.2fx%.2f block_at=%.2f,%.2f pins=%d %s supply_pins_open=%s" $corner \
  [micron $die_width] [micron $die_height] [micron $margin_x] [micron $margin_y] [llength $signal_pins] \
  [join [lmap {edge count} $edge_counts {format "%s=%d" $edge $count}] " "] [join $supply_pins ,]]

# ROUTING
# The abstract closes li1 to met3 over the whole block, so the top's wires reach the pins from the margin. Met4 and
# met5 stay open over the block outside its own shapes.
set_routing_layers -signal met1-met5
if {[catch {global_route -verbose} message]} {
  fail "global route stopped: $message"
}
if {[catch {detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $work.drc.rpt} message]} {
  fail "detailed route stopped: $message"
}
set drc_report $work.check.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
set nets 0
set unrouted {}
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set routed [design_is_routed]
set antennas [check_antennas -report_file $work.antenna.rpt]
write_def $work.def
puts "views-top: corner=$corner nets=$nets unrouted=[llength $unrouted] router_violations=$violations\
  antenna_violations=$antennas design_routed=$routed"
if {$nets != [llength $signal_pins]} {
  fail "$nets top nets for [llength $signal_pins] block pins"
}
if {[llength $unrouted] || !$routed} {
  fail "[llength $unrouted] nets without wire ([lrange $unrouted 0 4]), design_is_routed $routed"
}
if {$violations > 0 || $antennas > 0} {
  fail "$violations router violations and $antennas antenna violations, see $drc_report"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)} message]} {
  fail "extraction stopped: $message"
}
write_spef $work.spef
read_spef $work.spef

# TIMING
# Zero external delays, so each slack is the model's own arc against the period: an input's setup slack is the
# period less its setup time, its hold slack the negated hold time, and an output's the period less its
# clock-to-output time and the minimum clock-to-output time. The block's clock insertion delay of about 6 ns at the
# slow corner sits in every arc, which gives the inputs negative hold slack and the outputs little setup slack until
# the chip balances its clock to the block, so slacks are reported and not judged.
create_clock -name $::env(VIEW_CLOCK) -period $::env(VIEW_PERIOD) [get_ports $::env(VIEW_CLOCK)]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock $::env(VIEW_CLOCK) [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid
  m_axis_tready scan_in[*] rst_n}]
set_output_delay 0 -clock $::env(VIEW_CLOCK) [all_outputs]

# Every port of a group must have a path of each kind. rst_n has a setup arc only, since its hold is cut in the
# block. The functional model holds test_mode and scan_en constant and has no scan_clk arc, so those three are
# routed but not timed.
set groups {
  stream_inputs  {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready} {max min}
  stream_outputs {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid s_axis_tready} {max min}
  scan_inputs    {scan_in[*]}  {max min}
  scan_outputs   {scan_out[*]} {max min}
  reset          {rst_n}       {max}
}
set missing {}
set worst [dict create max {} min {}]
set untimed [lmap port [get_ports *] {get_full_name $port}]
foreach {group patterns kinds} $groups {
  set ports [get_ports -quiet $patterns]
  foreach port $ports {
    set untimed [lsearch -all -inline -exact -not $untimed [get_full_name $port]]
  }
  if {[llength $ports] == 0} {
    lappend missing "$group has no ports"
    continue
  }
  set line "views-top: corner=$corner group=$group ports=[llength $ports]"
  foreach kind {max min} label {setup_slack hold_slack} {
    if {$kind ni $kinds} {
      append line " $label=none"
      continue
    }
    set group_slack ""
    set group_port ""
    foreach port $ports {
      set direction [get_property $port direction]
      set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
      set slack ""
      foreach path [find_timing_paths $endpoint $port -path_delay $kind -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {[string is double -strict $path_slack] && abs($path_slack) < 1e6} {
          set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
        }
      }
      if {$slack eq ""} {
        lappend missing "no $kind path at [get_full_name $port]"
        continue
      }
      if {$group_slack eq "" || $slack < $group_slack} {
        set group_slack $slack
        set group_port [get_full_name $port]
      }
    }
    if {$group_slack eq ""} {
      append line " $label=none"
      continue
    }
    append line [format " %s=%.3f %s_port=%s" $label $group_slack $label $group_port]
    set current [dict get $worst $kind]
    if {$current eq "" || $group_slack < [lindex $current 0]} {
      dict set worst $kind [list $group_slack $group_port]
    }
  }
  puts $line
}
if {[llength $missing]} {
  fail "[llength $missing] missing port paths: [join [lrange $missing 0 4] {, }]"
}
puts "views-top: corner=$corner clock=$::env(VIEW_CLOCK) untimed=[join [lsort $untimed] ,]"
lassign [dict get $worst max] setup_slack setup_port
lassign [dict get $worst min] hold_slack hold_port
puts [format "views-top: corner=%s worst setup_slack=%.3f at %s hold_slack=%.3f at %s period=%.3f" $corner \
  $setup_slack $setup_port $hold_slack $hold_port $::env(VIEW_PERIOD)]
puts "VIEWS TOP PASS $corner: $nets nets routed with 0 router violations, every port path timed through the model"
