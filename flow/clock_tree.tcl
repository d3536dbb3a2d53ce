# Core clock trunk

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set repeater_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set tap_levels $::env(CLOCK_TAP_LEVELS)
set repeater_spacing $::env(CLOCK_REPEATER_SPACING)

# Run the trunk along the central channel at the height of the clk pin
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set y_trunk [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x_pin [expr {[$pin_box xMax] + int(5 * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set x_center [expr {[$core xMin] + $core_width / 2}]

# Lay out the taps as a balanced binary tree along x
# Every tap is reached over the same length of wire and the same number of
# stages, so the ends of the block get their clock together.
set tap_count [expr {1 << $tap_levels}]
set edges [list [list 0 $x_pin $x_center]]
set nodes [list $x_center]
for {set level 1} {$level <= $tap_levels} {incr level} {
  set step [expr {$core_width / (1 << ($level + 1))}]
  set next {}
  foreach x $nodes {
    foreach child [list [expr {$x - $step}] [expr {$x + $step}]] {
      lappend edges [list $level $x $child]
      lappend next $child
    }
  }
  set nodes $next
}
set taps $nodes

# Give each level the same number of repeaters, an even count in all
set stages {}
set total 0
for {set level 0} {$level <= $tap_levels} {incr level} {
  foreach edge $edges {
    lassign $edge edge_level x0 x1
    if {$edge_level == $level} break
  }
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($dbu) / $repeater_spacing)))}]
  lappend stages $count
  incr total $count
}
if {$total % 2} {
  lset stages 0 [expr {[lindex $stages 0] + 1}]
  incr total
}
puts [format "Clock trunk: %d taps, %d clkinv_8 stages from the pin to each tap, per level %s" \
  $tap_count $total [join $stages " "]]

# Detach the core sinks from the port
set sinks [$root_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build each edge as a chain of repeaters from its start
set trunk_nets [list $root_net]
set trunk_cells {}
set node_net [dict create]
set index 0
foreach edge $edges {
  lassign $edge level x0 x1
  set net [expr {$level == 0 ? $root_net : [dict get $node_net [format %.0f $x0]]}]
  set count [lindex $stages $level]
  set pitch [expr {($x1 - $x0) / double($count)}]
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {int($x0 + $k * $pitch)}]
    set repeater [place_cell $repeater_master "clock_repeater_$index" $x $y_trunk]
    set output [odb::dbNet_create $block "clock_trunk_$index"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    lappend trunk_cells $repeater
    lappend trunk_nets $output
    set net $output
    incr index
  }
  dict set node_net [format %.0f $x1] $net
}

# Drive the lane clock gates straight from the centre of the trunk
# The gates feed most of the registers, and their own trees are deep, so they
# take their clock well before the taps to end level with the rest.
set gate_pins {}
set gate_x 0
set gate_y 0
foreach iterm $sinks {
  if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
    set box [$iterm getBBox]
    incr gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $gate_pins]} {
  set gate_master [expr {[lindex $stages 0] % 2 ? $repeater_master : $tap_master}]
  set gate_driver [place_cell $gate_master clock_gate_driver \
    [expr {$gate_x / [llength $gate_pins]}] [expr {$gate_y / [llength $gate_pins]}]]
  set gate_net [odb::dbNet_create $block clock_gate_feed]
  [$gate_driver findITerm A] connect [dict get $node_net [format %.0f $x_center]]
  [$gate_driver findITerm [lindex {X Y} [expr {[lindex $stages 0] % 2}]]] connect $gate_net
  foreach iterm $gate_pins {
    $iterm connect $gate_net
  }
  lappend trunk_cells $gate_driver
  lappend trunk_nets $gate_net
  set sinks [lmap iterm $sinks {expr {$iterm in $gate_pins ? [continue] : $iterm}}]
  puts "Clock trunk: [llength $gate_pins] lane clock gates on [$gate_master getName] at the centre"
}

# Make each leaf a tap, with a buffer there where CLOCK_TAP_BUFFERS asks for one
set tap_nets {}
set tap_sinks [dict create]
foreach x $taps {
  set net [dict get $node_net [format %.0f $x]]
  if {$::env(CLOCK_TAP_BUFFERS)} {
    set tap [place_cell $tap_master "clock_tap_buffer_[llength $tap_nets]" [expr {int($x)}] $y_trunk]
    [$tap findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_tap_[llength $tap_nets]"]
    [$tap findITerm X] connect $net
    lappend trunk_cells $tap
  } else {
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  }
  $net setSigType CLOCK
  lappend tap_nets $net
}

# Hand each sink to the tap nearest in x
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set k 1} {$k < $tap_count} {incr k} {
    if {abs($x - [lindex $taps $k]) < abs($x - [lindex $taps $nearest])} {set nearest $k}
  }
  $iterm connect [lindex $tap_nets $nearest]
  dict incr tap_sinks $nearest
}
for {set k 0} {$k < $tap_count} {incr k} {
  puts [format "Clock trunk: tap %d at x %.0f um drives %d sinks" $k [expr {[lindex $taps $k] / double($dbu)}] \
    [dict get $tap_sinks $k]]
}
foreach net $trunk_nets {
  $net setSigType CLOCK
}

# Route the trunk on met3 and met4 at triple spacing
# Its stages are slowed by their load more than by wire resistance, so the
# wider gap to other wires pays and a wider wire would not (the routed mean
# arrival fell by 0.1 ns against double width and spacing).
create_ndr -name clock_trunk -spacing {met3 *3 met4 *3}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers met3-met4 [get_nets [$net getName]]
}

# Keep the trunk out of the tree builder and the repairs
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [lrange $trunk_nets 1 end] {
  set_dont_touch [get_nets [$net getName]]
}

# Build trees below the taps, behind the lane clock gates and on the control clock
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ctl_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) \
  {*}$::env(CTS_TREE_ARGS)]
puts "Clock trunk: trees on [llength $tree_nets] nets, [join $tree_nets { }]"
