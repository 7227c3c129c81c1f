source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design angklung_edi
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# CLOCK CELLS
# The root clock mux and the clock gates stay as instantiated: one run's repair after the tree cloned the root
# mux into two and downsized it.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match *u_clock_mux* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value pitch phase} {
  return [expr {$phase + ceil(($value - $phase) / $pitch - 1e-9) * $pitch}]
}

# MACROS BY QUERY
# Each group's macros are sorted by name. For the line buffer that gives the two halves of each ring slot in turn.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set group_patterns {
  line_buffer *u_line_buffer*
  diag_buffer *u_diag_buffer*
  out_reorder *u_out_reorder*
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
dict for {group pattern} $group_patterns {
  set members {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
    }
  }
  dict set macros $group [lmap entry [lsort -dictionary -index 0 $members] {lindex $entry 1}]
}
set found [tcl::mathop::+ {*}[lmap group [dict keys $macros] {llength [dict get $macros $group]}]]
if {$found != 14 || [llength $srams] != 14} {
  error "floorplan: expected 14 $sram_master in the three groups, found $found of [llength $srams]"
}

# TIERS AND COLUMNS
# Two tiers of seven rotated columns, one along the south edge of the core and one along the north edge, with the
# logic band between them. Every channel then carries the nets of one tier's macros only, and no pin lies more than
# 530 um from the band. A column is listed west to east with the side that its port-0 long edge faces, then its
# lower and upper macro. The two halves of a ring slot face each other across a channel in one tier, so that their
# half select stands in the channel and one read bus leaves it. The output pool's read ports face each other, so
# that the reader's address serves both.
set columns {
  {east {line_buffer 0} {line_buffer 2}}
  {west {line_buffer 1} {line_buffer 3}}
  {east {line_buffer 4} {line_buffer 6}}
  {west {line_buffer 5} {line_buffer 7}}
  {west {diag_buffer 0} {diag_buffer 1}}
  {west {out_reorder 0} {out_reorder 1}}
  {east {out_reorder 2} {out_reorder 3}}
}
proc column_macro {entry} {
  lassign $entry group index
  return [lindex [dict get $::macros $group] $index]
}

# MACRO EDGES
# In the macro's own frame the port-0 data pins lie on the south edge and the port-1 read data on the north edge.
# Rotated, these long edges face the channels; the west and east short edges (port-0 and port-1 control) face the
# band and the core's edge. Clock pins are left out, since the clock tree brings its own branch.
set master [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [string match clk* [$mterm getName]]} continue
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    dict set edge_of [$mterm getName] port0
  } elseif {[$box yMax] == [$master getHeight]} {
    dict set edge_of [$mterm getName] port1
  }
}

# CHANNELS
# A channel's width comes from the nets that leave it for the band, in the tier that has more. A net on several of
# the channel's pins (address, write data) counts once. A read data net counts one half where both halves of a
# ring slot face the channel, since their select pairs them before they leave. The output pool selects among four
# macros in the band, so both of its read buses leave the channel. The stream ports over a channel add
# their nets to its upper tier. Vertical tracks are met2 (0.46 um) and four in five met4 tracks (0.92 um), 3.04
# per um, and a channel is sized to fill CHANNEL_FILL of them. The halo on both sides comes on top.
set halo 5.0
set channel_fill [expr {[info exists ::env(CHANNEL_FILL)] ? $::env(CHANNEL_FILL) : 0.3}]
set um_per_net [expr {1.0 / ($channel_fill * (1 / 0.46 + 0.8 / 0.92))}]
set least_channel 20.0
# Open outputs and tied inputs take no track out of the channel.
proc net_is_idle {net} {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc read_group {inst} {
  return [regsub -all {g_half\\?\[\d+\\?\]} [$inst getName] {}]
}
# Sides are {inst edge} pairs facing one channel in one tier.
proc channel_nets {sides} {
  upvar edge_of edge_of
  set insts [lmap side $sides {lindex $side 0}]
  set paired [expr {[llength $insts] == 2 && [read_group [lindex $insts 0]] eq [read_group [lindex $insts 1]]}]
  set counts {}
  foreach side $sides {
    lassign $side inst edge
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[dict exists $edge_of $name] && [dict get $edge_of $name] eq $edge && $net ne "NULL"} {
        if {[$net getSigType] in {POWER GROUND} || [net_is_idle $net]} continue
        dict incr counts [$net getName]
      }
    }
  }
  set total 0.0
  dict for {net uses} $counts {
    set total [expr {$total + ($uses > 1 || !$paired ? 1.0 : 0.5)}]
  }
  return $total
}

# PINS BY EDGE
# The pin-order file lists each pin with its edge, in order of increasing coordinate along that edge.
set pin_file [file join [file dirname [info script]] pin_order.txt]
set north {}
set west {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  lappend $edge $pin
}
close $handle
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact [concat $north $west] [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is not in $pin_file"
  }
}
set split [lsearch -glob $north m_axis_*]
set input_pins [lrange $north 0 [expr {$split - 1}]]
set output_pins [lrange $north $split end]
# The input stream enters over the gap between the two ring column pairs, whose facing port-1 edges are idle, and
# the output stream leaves over the output pool's read channel.
set input_gap 1
set output_gap 5

# Per column, its lower and upper macro with the edge that faces west and east.
set sides {}
foreach column $columns {
  lassign $column facing lower upper
  set west_edge [expr {$facing eq "east" ? "port1" : "port0"}]
  set east_edge [expr {$facing eq "east" ? "port0" : "port1"}]
  lappend sides [list [list [column_macro $lower] [column_macro $upper]] $west_edge $east_edge]
}

# Gap east of each column: to the next column, and after the last one to the core's east edge.
set gaps {}
set gap_nets {}
set channel_report {}
for {set i 0} {$i < [llength $sides]} {incr i} {
  lassign [lindex $sides $i] insts west_edge east_edge
  set tier_nets {}
  foreach tier {0 1} {
    set facing [list [list [lindex $insts $tier] $east_edge]]
    if {$i + 1 < [llength $sides]} {
      lassign [lindex $sides [expr {$i + 1}]] next_insts next_west
      lappend facing [list [lindex $next_insts $tier] $next_west]
    }
    lappend tier_nets [channel_nets $facing]
  }
  if {$i == $input_gap} {
    lset tier_nets 1 [expr {[lindex $tier_nets 1] + [llength $input_pins]}]
  }
  if {$i == $output_gap} {
    lset tier_nets 1 [expr {[lindex $tier_nets 1] + [llength $output_pins]}]
  }
  set nets [tcl::mathfunc::max {*}$tier_nets]
  lappend gap_nets $nets
  if {$nets > 0} {
    set width [expr {max($least_channel, $nets * $um_per_net) + 2 * $halo}]
  } else {
    set width [expr {$i + 1 < [llength $sides] ? 2 * $halo : 0.0}]
  }
  set width [snap_up $width 0.46 0]
  lappend gaps $width
  lappend channel_report [format "gap %d: %.1f and %.1f nets in the lower and upper tier, %.2f um" $i {*}$tier_nets $width]
}

# OUTLINE
# Utilization is standard-cell area over the core area left after the macros and their halos (55%), the core is
# 1.6 times as wide as it is tall, and the columns must fit its width.
set utilization 0.55
set aspect 1.6
set least_band 200.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  }
}
set rotated_width $macro_height
set rotated_height $macro_width
# The specification counts a 10 um halo round every macro, wider than the keep-out that the layout uses.
set rated_halo 10.0
set macro_keepout [expr {14 * ($rotated_width + 2 * $rated_halo) * ($rotated_height + 2 * $rated_halo)}]
set core_area [expr {$cell_area / $utilization + $macro_keepout}]
set core_width [expr {sqrt($core_area * $aspect)}]
set site_width 0.46

# RESERVED TRACK CLEARANCE
# The macros' met4 pins lie on their edges and are reached only by met4 wire from outside, so every macro edge
# keeps clear of the reserved met4 tracks (one in five, 4.6 um apart from x = 0.46 um). Where a reserved track ran
# within 0.5 um of an edge, the router left shorts against its obstruction. Every column's west edge stands at the
# phase, on the site grid, that keeps both of its edges furthest from a track; the core starts at the first column
# and the gaps grow to the next phase.
set reserved_first 0.46
set reserved_pitch 4.6
proc track_distance {x} {
  set offset [expr {fmod($x - $::reserved_first + 100 * $::reserved_pitch, $::reserved_pitch)}]
  return [expr {min($offset, $::reserved_pitch - $offset)}]
}
set edge_phase 0.0
set edge_clearance 0.0
for {set step 0} {$step * $site_width < $reserved_pitch} {incr step} {
  set phase [expr {$step * $site_width}]
  set column_west [expr {$reserved_first + $phase}]
  set clearance [expr {min([track_distance $column_west], [track_distance [expr {$column_west + $rotated_width}]])}]
  if {$clearance > $edge_clearance + 1e-6} {
    set edge_phase $phase
    set edge_clearance $clearance
  }
}
set column_phase [expr {$reserved_first + $edge_phase}]
set margin_x [snap_up [expr {12 * $site_width}] $reserved_pitch $column_phase]
set x $margin_x
for {set i 0} {$i + 1 < [llength $gaps]} {incr i} {
  set next [snap_up [expr {$x + $rotated_width + [lindex $gaps $i]}] $reserved_pitch $column_phase]
  lset gaps $i [expr {$next - $x - $rotated_width}]
  set x $next
}
set channel_report [lmap line $channel_report gap $gaps {
  regsub {[\d.]+ um$} $line [format "%.2f um" $gap]
}]

set block_width [expr {7 * $rotated_width + [tcl::mathop::+ {*}$gaps]}]
set bound "utilization"
set outline_mode [expr {[info exists ::env(OUTLINE_MODE)] ? $::env(OUTLINE_MODE) : "channels"}]
if {$core_width < $block_width && $outline_mode eq "channels"} {
  set core_width $block_width
  set bound "macro columns"
} elseif {$core_width < $block_width} {
  # Utilization sets the width: the channels share what the columns leave, in proportion to their nets.
  set spare [expr {$core_width - 7 * $rotated_width - 7 * $reserved_pitch}]
  set fixed 0.0
  set weights 0.0
  foreach gap $gaps {
    if {$gap > 2 * $halo + 15} {
      set weights [expr {$weights + $gap - 2 * $halo}]
    } else {
      set fixed [expr {$fixed + $gap}]
    }
  }
  set scale [expr {($spare - $fixed - 2 * $halo * ([llength $gaps] - 2)) / $weights}]
  set x $margin_x
  for {set i 0} {$i < [llength $gaps]} {incr i} {
    set gap [lindex $gaps $i]
    if {$gap > 2 * $halo + 15} {
      set gap [expr {2 * $halo + ($gap - 2 * $halo) * $scale}]
    }
    if {$i + 1 < [llength $gaps]} {
      set next [snap_up [expr {$x + $rotated_width + $gap}] $reserved_pitch $column_phase]
      set gap [expr {$next - $x - $rotated_width}]
      set x $next
    }
    lset gaps $i $gap
  }

  # Each column snaps to the track phase, so the east gap takes what the columns leave, which went from 11 to 31 um
  # for 0.7% less cell area. Its middle carried 16 nets at 48% of its tracks at 10.8 um (release 1.3), against
  # the 36 that the count gives it, so width there beyond EAST_GAP_LEAST goes back to the inner channels, a phase
  # step each. A channel with nets that has no rows comes first: cut_rows left none in a 25.06 um gap, and the
  # input stream's buffers then stood 430 um from their pins. Then the channel with the most nets for its width
  # between the halos.
  set east_least [expr {[info exists ::env(EAST_GAP_LEAST)] ? $::env(EAST_GAP_LEAST) : 10.0}]
  set row_gap 29.0
  set east [expr {$core_width - 7 * $rotated_width - [tcl::mathop::+ {*}[lrange $gaps 0 end-1]]}]
  while {$east - $reserved_pitch >= $east_least} {
    set busiest -1
    set load 0.0
    for {set i 0} {$i + 1 < [llength $gaps]} {incr i} {
      set fill [expr {[lindex $gap_nets $i] / ([lindex $gaps $i] - 2 * $halo)}]
      if {[lindex $gap_nets $i] > 0 && [lindex $gaps $i] < $row_gap} {
        set fill [expr {$fill + 1000.0}]
      }
      if {$fill > $load} {
        set busiest $i
        set load $fill
      }
    }
    lset gaps $busiest [expr {[lindex $gaps $busiest] + $reserved_pitch}]
    set east [expr {$east - $reserved_pitch}]
  }
  for {set i 0} {$i + 1 < [llength $gaps]} {incr i} {
    if {[lindex $gap_nets $i] > 0 && [lindex $gaps $i] < $row_gap} {
      error [format "floorplan: gap %d of %.2f um holds no rows for the cells at its pins" $i [lindex $gaps $i]]
    }
  }
  lset gaps end $east
  set channel_report [lmap line $channel_report gap $gaps {
    regsub {[\d.]+ um$} $line [format "%.2f um" $gap]
  }]
  set block_width [expr {7 * $rotated_width + [tcl::mathop::+ {*}$gaps]}]
  puts [format "floorplan: channels filled to %.0f%% of their vertical tracks" [expr {100 * $channel_fill / $scale}]]
}
set row_height 2.72
set core_width [snap_up $core_width $site_width 0]
set core_height [snap_up [expr {$core_width / $aspect}] $row_height 0]
set band_height [expr {$core_height - 2 * $rotated_height}]
if {$band_height < $least_band} {
  error "floorplan: the core ($core_height um tall) leaves a band of $band_height um between the tiers"
}
set margin_y [expr {2 * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "floorplan: cell area %.0f um2, macros with halos %.0f um2, bound by the %s" $cell_area $macro_keepout $bound]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, columns %.2f um wide, band %.2f um tall" \
  $core_width $core_height [lindex $die 2] [lindex $die 3] $block_width $band_height]
puts [format "floorplan: utilization %.1f%% of the free core" \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_keepout)}]]
foreach line $channel_report {
  puts "floorplan: $line"
}
puts [format "floorplan: macro edges %.2f um or more from the reserved met4 tracks" $edge_clearance]

# MACRO PLACEMENT
# The rotated macros' met4 signal pins lie on a 0.68 um grid at 0.19 um phase from the macro's origin. Each macro's
# y origin is set so that the pins fall on met3 tracks (0.34 um phase), where the router reaches them by one via.
# The lower tier stands on the core's south edge and the upper tier under its north edge.
set core_x [lindex $core 0]
set core_y [lindex $core 1]
set core_x1 [lindex $core 2]
set core_y1 [lindex $core 3]
set lower_y [snap_up $core_y 0.68 0.15]
set upper_y [expr {[snap_up [expr {$core_y1 - $rotated_height}] 0.68 0.15] - 0.68}]
while {$upper_y + $rotated_height > $core_y1} {
  set upper_y [expr {$upper_y - 0.68}]
}
set lower_top [expr {$lower_y + $rotated_height}]
set x $core_x
for {set i 0} {$i < [llength $columns]} {incr i} {
  lassign [lindex $columns $i] facing
  lassign [lindex $sides $i] insts
  lassign $insts lower upper
  # Port-0 control pins of both macros face the band.
  if {$facing eq "east"} {
    set orients {MYR90 R90}
  } else {
    set orients {R270 MXR90}
  }
  foreach inst [list $lower $upper] orient $orients y [list $lower_y $upper_y] {
    $inst setOrient $orient
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block [units [expr {$x - $halo}]] [units [expr {$y - $halo}]] \
      [units [expr {$x + $rotated_width + $halo}]] [units [expr {$y + $rotated_height + $halo}]]
  }
  set x [expr {$x + $rotated_width + [lindex $gaps $i]}]
}

# Soft blockages keep global placement out of the channels altogether. At half density the placer filled the
# channels with window, column and accumulator logic, whose wires between channels then crowded their mouths.
# Only the SRAM interface registers, which placement holds beside their pins, stand there during global placement;
# placement removes these blockages afterwards, so that repair may buffer along the channels.
set x $core_x
for {set i 0} {$i < [llength $columns]} {incr i} {
  set x [expr {$x + $rotated_width}]
  set gap [lindex $gaps $i]
  if {$gap > 2 * $halo + 1} {
    set x1 [expr {min($core_x1, $x + $gap - $halo)}]
    create_blockage -region [list [expr {$x + $halo}] $core_y $x1 $lower_top] -soft
    create_blockage -region [list [expr {$x + $halo}] $upper_y $x1 $core_y1] -soft
  }
  set x [expr {$x + $gap}]
}

# CHANNEL MOUTHS
# The channels' nets turn east and west in the first rows of the band, where global routing overflowed by a track
# or two on up to 38 edges. A strip over each mouth, 40 um wider than the channel on both sides and 100 um deep, is
# held to 40% density in global placement.
set x $core_x
for {set i 0} {$i < [llength $columns]} {incr i} {
  set x [expr {$x + $rotated_width}]
  set gap [lindex $gaps $i]
  if {$gap > 2 * $halo + 1} {
    set x0 [expr {max($core_x, $x - 40.0)}]
    set x1 [expr {min($core_x1, $x + $gap + 40.0)}]
    create_blockage -region [list $x0 [expr {$lower_top + $halo}] $x1 [expr {$lower_top + $halo + 100.0}]] -max_density 40
    create_blockage -region [list $x0 [expr {$upper_y - $halo - 100.0}] $x1 [expr {$upper_y - $halo}]] -max_density 40
  }
  set x [expr {$x + $gap}]
}

# ROWS AND TAPS
# Every row piece ends in a one-site fill cell on both sides. The placer lets a padded cell's padding fall beyond
# the end of its row, next to a macro's keep-out or the core's edge; with the fill cell there, its padding site lies
# inside the row and holds fill, as the padding rule asks.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -endcap_master sky130_fd_sc_hd__fill_1 \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# North: the input stream over the gap between the ring column pairs and the output stream over the output pool's
# read channel, each group as close as fits over its gap, at most 9.2 um apart (20 met2 tracks).
set die_top [lindex $die 3]
foreach pins [list $input_pins $output_pins] gap_index [list $input_gap $output_gap] {
  set gap_west [expr {$core_x + ($gap_index + 1) * $rotated_width + [tcl::mathop::+ {*}[lrange $gaps 0 [expr {$gap_index - 1}]]]}]
  set gap [lindex $gaps $gap_index]
  set pin_pitch [expr {max(0.92, min(9.2, 0.46 * floor(($gap - 2 * $halo) / ([llength $pins] - 1) / 0.46)))}]
  set centre [expr {$gap_west + $gap / 2.0}]
  set pin_x [snap_up [expr {$centre - $pin_pitch * ([llength $pins] - 1) / 2.0}] 0.46 0.23]
  foreach pin $pins {
    place_pin -pin_name $pin -layer met2 -location [list $pin_x $die_top] -pin_size {0.28 2.0} -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
  }
  puts [format "floorplan: %d stream pins %.2f um apart over gap %d" [llength $pins] $pin_pitch $gap_index]
}

# West: clock, reset, test and scan pins on the band, 6.8 um apart (10 met3 tracks), centred on it.
set west_pitch 6.8
set band_centre [expr {($lower_top + $upper_y) / 2.0}]
set pin_y [snap_up [expr {$band_centre - $west_pitch * ([llength $west] - 1) / 2.0}] 0.68 0.34]
foreach pin $west {
  place_pin -pin_name $pin -layer met3 -location [list 0 $pin_y] -pin_size {2.0 0.3} -force_to_die_boundary
  set pin_y [expr {$pin_y + $west_pitch}]
}

# RESERVED TRACKS
# One met4 track in five (every fifth track from the first, 4.6 um apart) is kept for the chip's routing outside
# the macros' footprints. Each is a routing obstruction one wire wide, cut where a macro stands.
set met4 [[ord::get_db_tech] findLayer met4]
set reserved_half_width 0.15
set footprints {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_x1 [units [lindex $die 2]]
set die_y1 [units [lindex $die 3]]
set reserved_count 0
for {set track $reserved_first} {[units $track] < $die_x1} {set track [expr {$track + $reserved_pitch}]} {
  set left [units [expr {$track - $reserved_half_width}]]
  set right [units [expr {$track + $reserved_half_width}]]
  set cuts {}
  foreach box $footprints {
    lassign $box x0 y0 x1 y1
    if {$right > $x0 && $left < $x1} {
      lappend cuts [list $y0 $y1]
    }
  }
  set bottom 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut y0 y1
    if {$y0 > $bottom} {
      odb::dbObstruction_create $block $met4 $left $bottom $right $y0
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$bottom < $die_y1} {
    odb::dbObstruction_create $block $met4 $left $bottom $right $die_y1
  }
  incr reserved_count
}
puts "floorplan: $reserved_count reserved met4 tracks"

# SCAN CELLS
if {[info exists ::env(SCAN_INSERT)] && $::env(SCAN_INSERT) ne ""} {
  source $::env(SCAN_INSERT)
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
