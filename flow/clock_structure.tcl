# CLOCK STRUCTURE
# The upper levels of the clock tree are drawn here. A trunk driver on the band's middle row, a fixed distance east
# of the root mux at the west edge, drives two branch drivers at the middle of the band; each branch drives the
# drivers of two regions, a quarter of the band each. Every clock gate is copied for each bank of its registers and
# placed at the bank. The tree builder then grows the region trees below the region drivers, and the trees below
# the copies where a bank needs more than the copy's own drive. A drawn cell's
# output net takes the cell's name with _clk added, since a netlist cannot hold a wire and a cell of one name. The
# plan derives the stages and their delay.

set clock_cell sky130_fd_sc_hd__clkbuf_16
set region_count 4
set bank_size 16
set bank_span 70
set trunk_offset 380

proc structure_block {} {
  return [ord::get_db_block]
}

proc structure_units {microns} {
  return [expr {round($microns * [[structure_block] getDbUnitsPerMicron])}]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region_of {x} {
  set core [[structure_block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $::region_count}]
  set region [expr {int(($x - [$core xMin]) / $width)}]
  return [expr {max(0, min($::region_count - 1, $region))}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Held cells (gates, the root mux) are released for the move and held again.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A placed clock buffer on a new net, driven from the given net.
proc add_clock_cell {master name input_net x y} {
  set block [structure_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::structure_cells $inst
  return $inst
}

# Loads are {iterm x y}. A set with more loads than the limit, or wider than the span in microns, is halved across
# its longer side until no part exceeds either.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($wide, $tall) <= [structure_units $span]} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

proc middle_of {loads} {
  set count [expr {double([llength $loads])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count)}]]
}

set block [structure_block]
set db [ord::get_db]
set buffer_master [$db findMaster $clock_cell]
set core [$block getCoreArea]
set region_width [expr {double([$core xMax] - [$core xMin]) / $region_count}]
set structure_cells {}

# ROOT
set root_mux {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux* [$inst getName]]} {
    set root_mux $inst
  }
}
# The instantiated mux2_4 took 0.61 ns into the 380 um net to the trunk driver at the slow corner. The mux2_8 has
# the same function and pins.
$root_mux setDoNotTouch 0
$root_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
$root_mux setDoNotTouch 1
set root_net [output_net $root_mux]
set root_point [iterm_point [$root_mux findITerm X]]

# BAND
# The band lies between the tiers of macros. Its middle row carries the trunk and the tree along it.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set trunk_y [expr {($band_bottom + $band_top) / 2}]

# GATE COPIES
# A gate gets a copy for each bank of its registers, the banks taken region by region. The gate itself keeps the
# largest bank. Every copy stands at the middle of its bank, with its gate, test enable and clock inputs on the
# original's nets.
set copies 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set by_region [dict create]
  foreach iterm [clock_loads $gated_net] {
    lassign [iterm_point $iterm] x y
    dict lappend by_region [region_of $x] [list $iterm $x $y]
  }
  set banks {}
  foreach region [lsort -integer [dict keys $by_region]] {
    lappend banks {*}[split_loads [dict get $by_region $region] $bank_size $bank_span]
  }
  set banks [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $banks]
  set index 0
  foreach bank $banks {
    lassign [middle_of $bank] x y
    if {$index > 0} {
      set name "[$inst getName]_bank$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_clk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $bank {
        move_load [lindex $load 0] $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      $copy setDoNotTouch 1
      lappend structure_cells $copy
      incr copies
    } else {
      $inst setLocation $x $y
    }
    incr index
  }
}
puts "clock structure: $copies clock gate copies, banks of at most $bank_size registers"

# REGION DRIVERS
# Every load of the root net, a register or a gate, moves to the driver of its region, which stands at the middle
# of the region's slice of the band.
set region_loads [dict create]
foreach iterm [clock_loads $root_net] {
  dict lappend region_loads [region_of [lindex [iterm_point $iterm] 0]] $iterm
}
set region_drivers {}
for {set region 0} {$region < $region_count} {incr region} {
  set x [expr {round([$core xMin] + ($region + 0.5) * $region_width)}]
  set driver [add_clock_cell $buffer_master clock_region_$region $root_net $x $trunk_y]
  foreach iterm [dict get $region_loads $region] {
    move_load $iterm [output_net $driver]
  }
  lappend region_drivers $driver
  puts "clock structure: region $region at x [expr {$x / 1000.0}] um, [llength [dict get $region_loads $region]] loads"
}

# BRANCHES AND TRUNK
# Two branch drivers stand at the middle of the band, each driving the region drivers of its half along the band's
# middle row. The trunk driver stands on that row a fixed distance east of the root mux and drives both branch
# drivers. No clock net of the structure is longer than about 1.3 mm: at the slow corner a clkbuf_16 net of 1.7 mm
# already ends above the clock slew limit of 0.5 ns.
lassign $root_point mux_x mux_y
set middle_x [expr {round([$core xMin] + 0.5 * ($region_count * $region_width))}]
set half [expr {$region_count / 2}]
set branches {}
foreach side {0 1} {
  set offset [expr {($side == 0 ? -1 : 1) * [structure_units 12]}]
  set branch [add_clock_cell $buffer_master clock_branch_$side $root_net [expr {$middle_x + $offset}] $trunk_y]
  foreach driver [lrange $region_drivers [expr {$side * $half}] [expr {($side + 1) * $half - 1}]] {
    move_load [$driver findITerm A] [output_net $branch]
  }
  lappend branches $branch
}
set start [add_clock_cell $buffer_master clock_trunk_0 $root_net \
  [expr {$mux_x + [structure_units $trunk_offset]}] $trunk_y]
foreach branch $branches {
  move_load [$branch findITerm A] [output_net $start]
}
puts "clock structure: trunk from ([expr {$mux_x / 1000.0}], [expr {$mux_y / 1000.0}]) um by a driver\
  [expr {$trunk_offset}] um east of the mux to the middle at [expr {$middle_x / 1000.0}] um, [llength $structure_cells] cells"

# HOLD
# The builder leaves the drawn nets alone, the clock ports' nets to the root mux included. It grows trees on the
# region drivers' nets and below the gate copies.
set structure_nets [list [$root_net getName]]
foreach inst $structure_cells {
  if {$inst ni $region_drivers && ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend structure_nets [[output_net $inst] getName]
  }
}
foreach iterm [$root_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A0 A1}} {
    lappend structure_nets [[$iterm getNet] getName]
  }
}
