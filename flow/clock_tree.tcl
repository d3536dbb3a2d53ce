# Core clock spine and taps

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set inverter [$db findMaster sky130_fd_sc_hd__clkinv_8]
set buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set repeater_spacing [expr {$::env(CLOCK_REPEATER_SPACING) * $dbu}]

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move each lane clock gate to the middle of the registers that it clocks
# The placer ignores the wide gated clock nets and leaves a gate by its enable
# logic, up to 400 um from its registers, where the tree then spends levels on
# the way. Only layouts that set CLOCK_GATES_TO_SINKS do this.
if {[info exists ::env(CLOCK_GATES_TO_SINKS)] && $::env(CLOCK_GATES_TO_SINKS)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
  puts "Clock spine: $moved lane clock gates moved to the middle of their registers"

  # Buffer the gates' test enable for each lane
  # The moved gates spread the test enable net over the middle third, and the
  # repairs leave it alone, since the constraints hold it constant. Gates whose
  # test enable is another net, such as scan_en, get a buffer of their own for
  # each lane.
  set test_pins [dict create]
  set test_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set lane [expr {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index] ? $index : 0}]
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $test_nets $lane]} {
      dict set test_nets $lane [list $net]
    } elseif {$net ni [dict get $test_nets $lane]} {
      dict lappend test_nets $lane $net
    }
    set group [lsearch -exact [dict get $test_nets $lane] $net]
    dict lappend test_pins [expr {$group ? "${lane}_$group" : $lane}] [$inst findITerm SCE]
  }
  set test_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
  dict for {lane pins} $test_pins {
    set source [[lindex $pins 0] getNet]
    set x_sum 0
    set y_sum 0
    foreach iterm $pins {
      lassign [pin_center $iterm] x y
      incr x_sum $x
      incr y_sum $y
    }
    set cell [place_cell $test_buffer "test_enable_lane_$lane" [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
    set net [odb::dbNet_create $block "test_enable_lane_${lane}_out"]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
  }
  puts "Clock spine: [dict size $test_pins] test enable buffers for the lane clock gates"
}

# Sort the core sinks into lane clock gates, port registers and the rest
# Port registers start or end a timed path at a data port, as the constraints
# of the functional mode leave them. They get taps of their own, so that they
# can be held to the mean arrival of the whole tree.
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ctl_clk}} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
set path_options {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
foreach path [find_timing_paths -from $data_inputs {*}$path_options] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] {*}$path_options] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}
# Count the last flop of each scan chain as a port register too
# The shift mode times each chain's end to its scan_out port against the mean
# arrival, which the functional paths above never reach. Only layouts that set
# CLOCK_SCAN_ENDS_AS_PORTS do this.
if {[info exists ::env(CLOCK_SCAN_ENDS_AS_PORTS)] && $::env(CLOCK_SCAN_ENDS_AS_PORTS)} {
  set ends 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set port_cells [string map {\\ ""} [$inst getName]] 1
          incr ends
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  puts "Clock spine: $ends scan chain ends count as port registers"
}
set sinks [$root_net getITerms]
set gate_pins {}
set port_pins {}
set core_pins {}
set x_end 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [pin_center $iterm] x y
  set x_end [expr {max($x_end, $x)}]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {[dict exists $port_cells [string map {\\ ""} [$inst getName]]]} {
    lappend port_pins $iterm
  } else {
    lappend core_pins $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts [format "Clock spine: %d lane clock gates, %d port registers, %d other sinks" \
  [llength $gate_pins] [llength $port_pins] [llength $core_pins]]

# Run the spine east from the clk pin along the central channel
# The data flows west to east, as the clock does, so each register takes the
# clock as the spine brings it and only the port registers are balanced. Each
# stage but the first is two clkinv_8 in parallel, which halves the delay of
# the long segment behind it. The first is single, since the clk port's
# driver would be slowed by twice the input load.
set pin_box [$clock_port getBBox]
set y_spine [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x_start [expr {[$pin_box xMax] + int(5 * $dbu)}]
set count [expr {max(2, int(ceil(($x_end - $x_start) / double($repeater_spacing))))}]
set pitch [expr {($x_end - $x_start) / double($count)}]
set spine_width $::env(CLOCK_SPINE_WIDTH)
set row_height [$inverter getHeight]
set spine_nets {}
set spine_cells {}
set segments {}
set net $root_net
for {set k 1} {$k <= $count} {incr k} {
  set x0 [expr {$x_start + ($k - 1) * $pitch}]
  set output [odb::dbNet_create $block "clock_spine_$k"]
  for {set j 0} {$j < ($k == 1 ? 1 : $spine_width)} {incr j} {
    set repeater [place_cell $inverter "clock_spine_${k}_$j" $x0 [expr {$y_spine + $j * $row_height}]]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    lappend spine_cells $repeater
  }
  lappend spine_nets $output
  lappend segments [list $k $output $x0 [expr {$x0 + $pitch}]]
  set net $output
}

# Branch off the spine through one inverter on an inverted segment
# Each branch inverter sits on the spine, so the spine carries no branch wire.
proc segment_at {segments x} {
  foreach segment $segments {
    if {$x < [lindex $segment 3]} {return $segment}
  }
  return [lindex $segments end]
}
proc branch {name segments x y master {width 1}} {
  set block [ord::get_db_block]
  lassign [segment_at $segments $x] k net x0 x1
  if {$k % 2 == 0} {
    lassign [lindex $segments [expr {$k - 2}]] k net x0 x1
  }
  set x [expr {min(max($x, $x0), $x1)}]
  set output [odb::dbNet_create $block ${name}_out]
  set cells {}
  for {set j 0} {$j < $width} {incr j} {
    set cell [place_cell $master [expr {$j ? "${name}_$j" : $name}] $x [expr {$y - $j * [$master getHeight]}]]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    lappend cells $cell
  }
  return [list $output $k $cells]
}
set y_branch [expr {$y_spine - $row_height}]

# Give each segment's stretch of the core a tap
set taps {}
set tree_nets {}
foreach segment $segments {
  lassign $segment k net x0 x1
  lassign [branch "clock_tap_$k" $segments [expr {$k % 2 ? ($x0 + $x1) / 2 : $x0}] $y_branch $inverter] \
    tap_net source cell
  lappend spine_cells $cell
  lappend taps [list $k $tap_net $x0 $x1]
}

# Hand each other sink to the tap of its stretch
set tap_loads [dict create]
foreach iterm $core_pins {
  lassign [pin_center $iterm] x y
  lassign [segment_at $taps $x] k tap_net
  $iterm connect $tap_net
  dict incr tap_loads $k
}
foreach tap $taps {
  lassign $tap k tap_net x0 x1
  if {![dict exists $tap_loads $k]} {
    utl::error FLW 961 "clock tap $k from x [expr {$x0 / $dbu}] um has no sinks"
  }
  lappend tree_nets [$tap_net getName]
  puts [format "Clock spine: tap %d, x %4.0f to %4.0f um, %4d sinks" $k [expr {$x0 / $dbu}] \
    [expr {$x1 / $dbu}] [dict get $tap_loads $k]]
}

# Feed each lane's clock gates from one branch inverter
# CLOCK_FEED_WIDTH puts that many feed inverters in parallel, as on the spine.
set feed_width [expr {[info exists ::env(CLOCK_FEED_WIDTH)] ? $::env(CLOCK_FEED_WIDTH) : 1}]
set lanes [dict create]
foreach iterm $gate_pins {
  set name [[$iterm getInst] getName]
  set lane [expr {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> index] ? $index : 0}]
  dict lappend lanes $lane $iterm
}
dict for {lane pins} $lanes {
  set x_sum 0
  foreach iterm $pins {
    incr x_sum [lindex [pin_center $iterm] 0]
  }
  lassign [branch "clock_lane_feed_$lane" $segments [expr {$x_sum / [llength $pins]}] $y_branch \
    $inverter $feed_width] lane_net source cells
  lappend spine_cells {*}$cells
  foreach iterm $pins {
    $iterm connect $lane_net
  }
  lappend spine_nets $lane_net
  puts [format "Clock spine: lane %d, %d clock gates fed from segment %d" $lane [llength $pins] $source]
}

# Give the port registers of each third of the core a tap of their own
# Most sit by the stream ports on the west and east edges, and the scan chain
# heads lie anywhere. Each port tap starts early, and the timing repair stage
# delays it to the mean arrival.
set edges [dict create]
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3}]
foreach iterm $port_pins {
  lassign [pin_center $iterm] x y
  set part [expr {min(2, ($x - [$core xMin]) / $third)}]
  dict lappend edges [lindex {west middle east} $part] $iterm
}
dict for {edge pins} $edges {
  set x_sum 0
  foreach iterm $pins {
    incr x_sum [lindex [pin_center $iterm] 0]
  }
  set x_port [expr {$x_sum / [llength $pins]}]
  lassign [branch "clock_port_tap_$edge" $segments $x_port $y_branch $inverter] tap_net source cell
  lappend spine_cells $cell
  foreach iterm $pins {
    $iterm connect $tap_net
  }
  lappend tree_nets [$tap_net getName]
  puts [format "Clock spine: %s port tap from segment %d, %d registers around x %.0f um" $edge $source \
    [llength $pins] [expr {$x_port / $dbu}]]
}

# Route the spine on met3 and met4 by its own rule
# At triple spacing no met3 track between two rails clears the grid's via
# stacks, so the router steps between two tracks at every strap, through two
# vias each time. CLOCK_SPINE_SPACING sets another multiple of the layers'
# own spacing.
set spine_spacing [expr {[info exists ::env(CLOCK_SPINE_SPACING)] ? $::env(CLOCK_SPINE_SPACING) : 3}]
create_ndr -name clock_spine -spacing "met3 *$spine_spacing met4 *$spine_spacing"
source $::env(NET_LAYERS_HOOK)
foreach net $spine_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_spine -net [$net getName]
}
route_on_layers met3-met4 [get_nets [lmap net $spine_nets {$net getName}]]
$root_net setSigType CLOCK

# Keep the spine out of the tree builder and the repairs
foreach inst $spine_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spine_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Leave the tree builder out of each lane gate whose registers all sit behind
# clock gates of their own
# A lane gate that drives only other clock gates, such as the context gate over
# the context words' gates, drives up to CLOCK_GATE_NET_FANOUT of them directly, in
# place of the tree builder's inverter pairs; more are split by x into groups
# of at most that many, each behind one clkbuf_8 at its middle. That saves the
# levels of a tree on the way to the latest registers. Only layouts that set
# CLOCK_GATE_NET_FANOUT do this. With CLOCK_GATE_CLONES each further group is
# driven by a copy of the gate instead, with the gate's own clock, enable and
# test enable, so the group's gates sit one level nearer the lane feed; the
# gate itself moves to the middle of the first group.
set gate_nets_built {}
if {[info exists ::env(CLOCK_GATE_NET_FANOUT)]} {
  set fanout $::env(CLOCK_GATE_NET_FANOUT)
  set gate_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]
  set clone_gates [expr {[info exists ::env(CLOCK_GATE_CLONES)] && $::env(CLOCK_GATE_CLONES)}]
  foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gclk_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set only_gates 1
    foreach sink [$gclk_net getITerms] {
      if {[$sink getInst] eq $gate} continue
      if {![string match *__sdlclkp_* [[[$sink getInst] getMaster] getName]]} {
        set only_gates 0
        break
      }
      lassign [pin_center $sink] x y
      lappend sinks [list $x $y $sink]
    }
    if {!$only_gates} continue
    $gclk_net setSigType CLOCK
    lappend gate_nets_built [$gclk_net getName]
    if {[llength $sinks] <= $fanout} {
      puts [format "Clock spine: %s drives %d clock gates directly" [$gate getName] [llength $sinks]]
      continue
    }
    set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sinks [lsort -integer -index 0 $sinks]
    set base [string map {\\ "" . _ [ _ ] _} [$gate getName]]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $sinks [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $group]} continue
      set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
      set ys [lsort -integer [lmap sink $group {lindex $sink 1}]]
      set middle [expr {[llength $group] / 2}]
      set x [lindex $xs $middle]
      set y [lindex $ys $middle]
      if {$clone_gates && $g == 0} {
        # the gate itself keeps the first group, at its middle
        set master [$gate getMaster]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        continue
      }
      if {$clone_gates} {
        # a copy of the gate with the same clock, enable and test enable
        set cell [place_cell [$gate getMaster] "[$gate getName]_copy_$g" $x $y]
        foreach pin {CLK GATE SCE} {
          set source [[$gate findITerm $pin] getNet]
          set kept [$source isDoNotTouch]
          $source setDoNotTouch 0
          [$cell findITerm $pin] connect $source
          $source setDoNotTouch $kept
        }
        set output GCLK
      } else {
        set cell [place_cell $gate_buffer "clock_gate_net_${base}_$g" $x $y]
        [$cell findITerm A] connect $gclk_net
        set output X
      }
      set net [odb::dbNet_create $block "clock_gate_net_${base}_${g}_out"]
      foreach sink $group {
        set pin [lindex $sink 2]
        $pin disconnect
        $pin connect $net
      }
      [$cell findITerm $output] connect $net
      $net setSigType CLOCK
      if {!$clone_gates} {
        lappend spine_cells $cell
      }
      lappend spine_nets $net
    }
    puts [format "Clock spine: %s drives %d clock gates through %d %s" [$gate getName] [llength $sinks] $groups \
      [expr {$clone_gates ? "copies of itself, itself included" : "clkbuf_8"}]]
  }
  foreach name $gate_nets_built {
    set_dont_touch [get_nets $name]
  }
  foreach net $spine_nets {
    if {[string match clock_gate_net_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  foreach inst $spine_cells {
    if {[string match clock_gate_net_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Build trees below the taps, behind the lane clock gates and on the control clock
foreach iterm $gate_pins {
  set name [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  if {$name ni $gate_nets_built} {
    lappend tree_nets $name
  }
}
lappend tree_nets [[[$block findBTerm ctl_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) \
  {*}$::env(CTS_TREE_ARGS) {*}[expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]]
puts "Clock spine: trees on [llength $tree_nets] nets"
