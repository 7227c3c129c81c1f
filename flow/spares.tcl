# SPARE CELLS
# Clusters of spare gates and flops on a grid over the band, so that a fix after release can be made in metal
# alone. Each cluster has its own tie cell and every spare output is left open. The gates and tie cells are held
# with dont_touch, so that repair neither sizes, removes nor reconnects them. The flops are left free, because the
# tree builder stops on a flop that is held.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Drive 2 for the gates, since a spare may have to drive a wire of a cluster pitch to the logic it mends. The
# flops are scan flops with their scan inputs tied, so that an ECO can also hook one into a chain.
set spare_mix {
  inv_2    2
  nand2_2  2
  nor2_2   2
  and2_2   1
  or2_2    1
  mux2_2   1
  buf_2    1
  sdfrtp_1 1
  sdfxtp_1 1
}
set cluster_columns 23
set cluster_rows 4
set cluster_width [expr {24 * $dbu}]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# BAND AND CHANNEL MOUTHS
# The band lies between the two tiers of macros. Where a channel between two columns opens into the band, the
# floorplan kept the first 100 um of the band at 40% density, 40 um to each side of the channel, and no cluster
# stands there. The reserved met4 tracks need no rule here: the cells have no met4, and their wiring keeps off
# the tracks' obstructions.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  lappend macro_spans [list [$box xMin] [$box xMax]]
}
set macro_spans [lsort -unique -integer -index 0 $macro_spans]
if {[llength $macro_spans] == 0 || $band_top <= $band_bottom} {
  error "spares: no band found between the macro tiers"
}
set mouth_side [expr {40 * $dbu}]
set mouth_depth [expr {105 * $dbu}]
set mouths {}
for {set i 0} {$i < [llength $macro_spans]} {incr i} {
  set channel_west [lindex $macro_spans $i 1]
  set channel_east [expr {$i + 1 < [llength $macro_spans] ? [lindex $macro_spans [expr {$i + 1}] 0] : [$core xMax]}]
  if {$channel_east - $channel_west > 11 * $dbu} {
    lappend mouths [list [expr {$channel_west - $mouth_side}] [expr {$channel_east + $mouth_side}]]
  }
}

# ROWS
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# CLUSTERS
# Spots lie at the middle of equal cells of a grid over the band. Four rows keep clear of the band's middle row,
# which carries the clock trunk. A spot whose cluster would reach into a channel mouth moves sideways out of it.
set column_pitch [expr {double([$core dx]) / $cluster_columns}]
set row_pitch [expr {double($band_top - $band_bottom) / $cluster_rows}]
set cluster_index 0
set moved 0
set spare_count 0
set flop_count 0
set spare_area 0.0
set counts [dict create]
for {set row 0} {$row < $cluster_rows} {incr row} {
  for {set column 0} {$column < $cluster_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch - $cluster_width / 2)}]
    set y [expr {round($band_bottom + ($row + 0.5) * $row_pitch)}]
    if {$y - $band_bottom < $mouth_depth || $band_top - $y < $mouth_depth} {
      foreach mouth $mouths {
        lassign $mouth west east
        if {$x + $cluster_width > $west && $x < $east} {
          set x [expr {$x + $cluster_width / 2 < ($west + $east) / 2 ? $west - $cluster_width : $east}]
          incr moved
        }
      }
    }
    set x [expr {max([$core xMin], min([$core xMax] - $cluster_width, $x))}]

    # The flops' inputs are tied low, which holds the one with a reset in it, and the gates' inputs high. A net
    # that held both would reach a clock pin and a buffer input, and the trunk rule would take it for a trunk.
    set tie [odb::dbInst_create $block $tie_master spare_${cluster_index}_tie]
    set low [odb::dbNet_create $block spare_${cluster_index}_low]
    set high [odb::dbNet_create $block spare_${cluster_index}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    dict for {cell count} $spare_mix {
      set master [$db findMaster sky130_fd_sc_hd__$cell]
      if {$master eq "NULL"} {
        error "spares: no cell sky130_fd_sc_hd__$cell"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${cluster_index}_[regsub {_\d+$} $cell {}]_$copy]
        set flop [string match *df* $cell]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$flop ? $low : $high}]
          }
        }
        lappend members $inst
        dict incr counts $cell
        incr spare_count
        incr flop_count $flop
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      }
    }

    # A cluster's cells are laid in rows of the cluster's width, one site apart, and legalized with the rest.
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set cursor $x
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $x + $cluster_width} {
        set cursor $x
        set row_y [expr {$row_y + $row_height}]
      }
      set site_x [expr {[$core xMin] + ($cursor - [$core xMin]) / $site_width * $site_width}]
      $inst setOrient [expr {[dict exists $row_orient $row_y] ? [dict get $row_orient $row_y] : "R0"}]
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus PLACED
      if {![string match *df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$site_x + $width + $site_width}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster_index
  }
}

set mix [join [lmap {cell count} $counts {format "%d %s" $count $cell}] ", "]
puts [format "spares: %d cells in %d clusters (%s; %d flops, %.0f um2, %d tie cells, %d clusters moved off channel mouths)" \
  $spare_count $cluster_index $mix $flop_count $spare_area $cluster_index $moved]
