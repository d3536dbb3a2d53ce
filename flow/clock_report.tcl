# Clock insertion delay and port register spread

# Limits come from the environment, so that a run can be tightened on the
# command line: CLOCK_LATENCY_LIMIT (ns, the core clock at the slow corner),
# PORT_SPREAD_LIMIT (ns, registers of the stream and register ports around the
# mean, every corner) and TEST_SPREAD_LIMIT (ns, those of the scan and reset
# ports, which sign-off holds to 500 ps beside macros).
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
set latency_limit [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 3.5}]
set spread_limit [expr {[info exists ::env(PORT_SPREAD_LIMIT)] ? $::env(PORT_SPREAD_LIMIT) : 0.3}]
set test_limit [expr {[info exists ::env(TEST_SPREAD_LIMIT)] ? $::env(TEST_SPREAD_LIMIT) : 0.5}]
set latency_clock clk
set latency_corner slow
file mkdir $reports

# Load the stage at every corner
set corners {}
foreach corner {slow typical fast} {
  set variable "[string toupper $corner]_LIB_FILES"
  if {[info exists ::env($variable)]} {lappend corners $corner}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
# Read the parasitics of a routed stage, extracted for each corner as sign-off
# extracts them
if {[string match 5_2_* $stage] || [string match 6_* $stage] || [string match 7_* $stage]} {
  foreach corner $corners {
    set spef $reports/${stage}_clock_$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 972 "no parasitics for $stage at $corner: $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock report: $stage, $parasitics, corners [join $corners {, }]"

# Find the registers that start or end a timed path at a data port
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ctl_clk}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
set path_options {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
foreach path [find_timing_paths -from $data_inputs {*}$path_options] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path startpoint]]
  }
}
foreach path [find_timing_paths -to [all_outputs] {*}$path_options] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path endpoint]]
  }
}

# Collect the rising-edge arrival at each register, as early and late average
# Clock gates are no sinks of the tree and are left out. The SRAM clock pins
# count, as in sign-off's mean arrival and in the timing views' tree paths.
proc register_arrivals {clock corner} {
  set head "($clock ^) r "
  set found [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *dlclkp* $master]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $cell] [list $early $late]
    }
  }
  return $found
}

# Count the tree levels between each register and its lane clock gate or tap
# The spine, its taps and feeds and the port pads are named clock_* and
# port_pad_*; every other buffer or inverter on the way is the tree builder's.
proc tree_levels {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {set driver [$pin getInst]}
    }
    if {$driver eq ""} break
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master] || [regexp {^(clock_|port_pad_)} $name]} break
    incr levels
    set net [[$driver findITerm A] getNet]
  }
  return $levels
}
set level_counts [dict create]
foreach pin [all_registers -clock $latency_clock -rise_clock $latency_clock -edge_triggered -clock_pins] {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm ne "NULL"} {
    dict incr level_counts [tree_levels $iterm]
  }
}

# Write each register's slow arrival, depth, gate or tap and place, when asked
proc tree_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {set driver [$pin getInst]}
    }
    if {$driver eq ""} {return [$net getName]}
    set name [$driver getName]
    if {[string match *dlclkp* [[$driver getMaster] getName]] || [regexp {^(clock_|port_pad_)} $name]} {return $name}
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
if {[info exists ::env(CLOCK_DUMP)]} {
  set dump [open $::env(CLOCK_DUMP) w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {cell times} [register_arrivals $latency_clock $latency_corner] {
    set inst [[ord::get_db_block] findInst $cell]
    set iterm ""
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {CLK clk0 clk1}} {set iterm $pin; break}
    }
    if {$iterm eq ""} continue
    lassign [$inst getLocation] x y
    puts $dump [join [list $cell {*}$times [tree_levels $iterm] [tree_source $iterm] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "\t"]
  }
  close $dump
  puts "Clock report: registers written to $::env(CLOCK_DUMP)"
}

set failures {}
set summary [open $reports/${stage}_clock.rpt w]
set line "Clock report: $latency_clock tree levels below the gates and taps, registers by depth:"
foreach depth [lsort -integer [dict keys $level_counts]] {
  append line " $depth:[dict get $level_counts $depth]"
}
puts $line
puts $summary $line
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach corner $corners {
    set arrivals [register_arrivals $clock $corner]
    if {![dict size $arrivals]} {
      lappend failures "$clock at $corner has no register with an arrival"
      continue
    }
    set mids {}
    set lates {}
    set earlies {}
    dict for {cell times} $arrivals {
      lassign $times early late
      lappend earlies $early
      lappend lates $late
      lappend mids [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set minimum [tcl::mathfunc::min {*}$earlies]
    set maximum [tcl::mathfunc::max {*}$lates]

    # Measure the port registers against the mean, stream and test ports apart
    set worst [dict create stream 0.0 test 0.0]
    set worst_cell [dict create stream "" test ""]
    set port_count [dict create stream 0 test 0]
    dict for {cell port} $port_registers {
      if {![dict exists $arrivals $cell]} continue
      lassign [dict get $arrivals $cell] early late
      set gap [expr {($early + $late) / 2 - $mean}]
      set kind [expr {[regexp {^(scan_|.*rst_n)} $port] ? "test" : "stream"}]
      dict incr port_count $kind
      if {abs($gap) > abs([dict get $worst $kind])} {
        dict set worst $kind $gap
        dict set worst_cell $kind "$cell ($port)"
      }
    }
    set line [format "Clock report: %-8s %-8s registers %5d  min %.3f  mean %.3f  max %.3f ns  port registers %3d, worst %+.3f ns at %s" \
      $clock $corner [dict size $arrivals] $minimum $mean $maximum [dict get $port_count stream] \
      [dict get $worst stream] [dict get $worst_cell stream]]
    puts $line
    puts $summary $line
    if {[dict get $port_count test]} {
      set line [format "Clock report: %-8s %-8s scan and reset port registers %3d, worst %+.3f ns at %s" $clock $corner \
        [dict get $port_count test] [dict get $worst test] [dict get $worst_cell test]]
      puts $line
      puts $summary $line
    }

    if {$clock eq $latency_clock && $corner eq $latency_corner && $maximum > $latency_limit} {
      lappend failures [format "%s insertion delay %.3f ns at %s is over %.3f ns" $clock $maximum $corner $latency_limit]
    }
    foreach {kind limit} [list stream $spread_limit test $test_limit] {
      if {abs([dict get $worst $kind]) > $limit} {
        lappend failures [format "%s port register %s lies %+.3f ns from the mean at %s, over %.3f ns" \
          $clock [dict get $worst_cell $kind] [dict get $worst $kind] $corner $limit]
      }
    }
  }
}
close $summary

foreach failure $failures {
  puts "Clock report: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 971 "[llength $failures] clock limits missed, see $reports/${stage}_clock.rpt"
}
puts "Clock report: PASS, insertion delay within $latency_limit ns, port registers within $spread_limit ns\
  and scan and reset port registers within $test_limit ns"
