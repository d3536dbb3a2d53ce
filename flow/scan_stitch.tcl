# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set core_clock clk
set control_clock ctl_clk

# Step back from a net through buffers and inverters to its source
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return [list none ""]
}

# Name the clock domain of a flop by tracing its clock pin
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [net_source [$clock_pin getNet]] kind source
  if {$kind eq "port"} {
    return $source
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {__s(e)?df} [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a loop that leaves and returns on the west side
proc serpentine {flops} {
  set rows [lsort -integer -index 2 [lmap inst $flops {concat [list $inst] [location $inst]}]]
  set half [expr {[llength $rows] / 2}]
  set upper [lsort -integer -index 1 [lrange $rows $half end]]
  set lower [lsort -integer -index 1 -decreasing [lrange $rows 0 [expr {$half - 1}]]]
  return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

# Sort the scan flops by domain
set domain [dict create]
set groups [dict create $core_clock {} $control_clock {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_domain $inst]
  if {![dict exists $groups $clock]} {
    utl::error FLW 941 "[$inst getName] is clocked from '$clock', not $core_clock or $control_clock"
  }
  dict set domain $inst $clock
  dict lappend groups $clock $inst
}

# Mark the first stage of every synchroniser
set first_stage [dict create]
dict for {inst clock} $domain {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "cell"} {
    set source_master [[$source getMaster] getName]
    if {[regexp {__conb} $source_master]} {
      dict set first_stage $inst 1
    } elseif {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      dict set first_stage $inst 1
    }
  }
}
puts "Scan stitch: [dict size $first_stage] synchroniser first stages"

# Cut the core flops into bands of equal count, south to north
set core_flops [lsort -integer -index 1 [lmap inst [dict get $groups $core_clock] {list $inst [lindex [location $inst] 1]}]]
set core_count [llength $core_flops]
set chains {}
set start 0
for {set k 0} {$k < $core_chains} {incr k} {
  set size [expr {$core_count / $core_chains + ($k < $core_count % $core_chains ? 1 : 0)}]
  set band [lmap entry [lrange $core_flops $start [expr {$start + $size - 1}]] {lindex $entry 0}]
  lappend chains [serpentine $band]
  incr start $size
}
lappend chains [serpentine [dict get $groups $control_clock]]

# Mark the flops that reset sets or clears
set resettable [dict create]
dict for {inst clock} $domain {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    lassign [net_source [$iterm getNet]] kind source
    if {$kind eq "port" || ($kind eq "cell" && ![regexp {__conb} [[$source getMaster] getName]])} {
      dict set resettable $inst 1
    }
  }
}
puts "Scan stitch: [dict size $resettable] flops with reset"

# Measure the scan wire between two flops or ports
proc hop {from to} {
  set points {}
  foreach object [list $from $to] {
    if {[string match *dbBTerm $object]} {
      set box [$object getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend points {*}[location $object]
    }
  }
  lassign $points x0 y0 x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# End every chain on a flop with reset
# A flop without reset keeps its unknown state in functional mode, and the last flop
# drives scan_out directly. The end is the flop of the same domain that adds the least
# scan wire, taken out of its own chain or swapped with the end of another so that the
# lengths stay as cut. A synchroniser's first stage never ends a chain.
set units [$block getDbUnitsPerMicron]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set end [lindex $chain end]
  if {[dict exists $resettable $end] && ![dict exists $first_stage $end]} continue
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 942 "scan port of chain $k is missing"
  }
  set before_end [expr {[llength $chain] > 1 ? [lindex $chain end-1] : [$block findBTerm "scan_in\[$k\]"]}]

  set best ""
  for {set m 0} {$m < [llength $chains]} {incr m} {
    set other [lindex $chains $m]
    if {[dict get $domain [lindex $other 0]] ne [dict get $domain $end]} continue
    set previous [$block findBTerm "scan_in\[$m\]"]
    for {set j 0} {$j < [llength $other] - 1} {incr j} {
      set inst [lindex $other $j]
      set next [lindex $other [expr {$j + 1}]]
      if {[dict exists $resettable $inst] && ![dict exists $first_stage $inst]} {
        if {$m == $k} {
          set added [expr {[hop $previous $next] - [hop $previous $inst] - [hop $inst $next]
            + [hop $end $inst] + [hop $inst $scan_out] - [hop $end $scan_out]}]
        } else {
          set added [expr {[hop $before_end $inst] + [hop $inst $scan_out] - [hop $before_end $end] - [hop $end $scan_out]
            + [hop $previous $end] + [hop $end $next] - [hop $previous $inst] - [hop $inst $next]}]
        }
        if {$best eq "" || $added < [lindex $best 2]} {
          set best [list $m $j $added]
        }
      }
      set previous $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "no flop with reset in [dict get $domain $end] can end chain $k"
  }

  lassign $best m j added
  set inst [lindex $chains $m $j]
  if {$m == $k} {
    lset chains $k [concat [lreplace $chain $j $j] [list $inst]]
  } else {
    lset chains $m $j $end
    lset chains $k end $inst
  }
  puts [format "Scan stitch: chain %d ends on %s from chain %d, %.1f um more scan wire" $k [$inst getName] $m \
    [expr {$added / double($units)}]]
}

# Start every chain on a flop that the free-running clock reaches directly
# The first flop is a port register of scan_in in functional mode, and the
# flops behind the lane clock gates take their clock well after the mean
# arrival that the port budgets count from. The nearest such flop of the domain
# to scan_in becomes the first, swapped with the old first flop where it comes
# from another chain, so that the lengths stay as cut.
set heads [dict create]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set clock [dict get $domain [lindex $chains $k 0]]
  set best ""
  for {set m 0} {$m < [llength $chains]} {incr m} {
    set other [lindex $chains $m]
    if {[dict get $domain [lindex $other 0]] ne $clock} continue
    for {set j 0} {$j < [llength $other] - 1} {incr j} {
      set inst [lindex $other $j]
      if {[dict exists $heads $inst] || [dict exists $first_stage $inst]} continue
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] == 0} continue
      set distance [hop $scan_in $inst]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $m $j $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "no flop on the free-running clock can start chain $k"
  }
  lassign $best m j distance
  set inst [lindex $chains $m $j]
  if {$m == $k} {
    set chain [lindex $chains $k]
    lset chains $k [concat [list $inst] [lreplace $chain $j $j]]
  } else {
    lset chains $m $j [lindex $chains $k 0]
    lset chains $k 0 $inst
  }
  dict set heads $inst 1
  puts [format "Scan stitch: chain %d starts on %s from chain %d, %.0f um from scan_in" $k [$inst getName] $m \
    [expr {$distance / double($units)}]]
}

# Give an output pin a net of its own if it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Join scan_in, the chain and scan_out
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "scan port of chain $k is missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $net
  }

  # Buffer scan_in at its pin, so that no port meets a flop directly
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$k"]
  set buffered [odb::dbNet_create $block "scan_in_buffer_${k}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$scan_in getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net $buffered
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net [$inst findITerm Q]]
  }

  # Replace the tie that held scan_out low by the chain's last flop
  set sink $scan_out
  set tied [$scan_out getNet]
  while {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {set driver $iterm}
    }
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_} [[$driver_inst getMaster] getName]]} break
    set sink [$driver_inst findITerm A]
    set tied [$sink getNet]
  }
  # Gate the chain's end with scan_en, so that scan_out holds low and carries no
  # functional path outside shift mode, and buffer it at the pin
  # A delay gate goes between the two, because the functional constraints hold
  # scan_en low and so never repair the hold of this path in shift mode. The
  # three cells are kept from the repairs, which would drop the delay gate.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] "scan_out_gate_$k"]
  set gate_net [odb::dbNet_create $block "scan_out_gate_${k}_out"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm X] connect $gate_net
  set pin [$scan_out getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  $gate setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $gate setPlacementStatus PLACED
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd1_1] "scan_out_delay_$k"]
  set delayed [odb::dbNet_create $block "scan_out_delay_${k}_out"]
  [$delay findITerm A] connect $gate_net
  [$delay findITerm X] connect $delayed
  $delay setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $delay setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$k"]
  set buffered [odb::dbNet_create $block "scan_out_buffer_${k}_out"]
  [$buffer findITerm A] connect $delayed
  [$buffer findITerm X] connect $buffered
  $buffer setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $sink disconnect
  $sink connect $buffered
  foreach cell [list $gate $delay $buffer] {
    $cell setDoNotTouch 1
  }
  if {$tied ne "NULL"} {
    set users [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {incr users}
    }
    if {$users == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set busy 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {set busy 1}
        }
        if {!$busy} {odb::dbInst_destroy $tie}
      }
      odb::dbNet_destroy $tied
    }
  }

  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts [format "Scan stitch: chain %d %-7s %5d flops, %s ... %s" $k [dict get $domain $first] [llength $chain] \
    [$first getName] [$last getName]]
}

# Build the scan enable tree in chain order
proc place_buffer {name master loads driver_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  set x 0
  set y 0
  foreach load $loads {
    $load disconnect
    $load connect $net
    set box [[$load getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  return [$buffer findITerm A]
}

set enable_pins {}
foreach chain $chains {
  foreach inst $chain {
    lappend enable_pins [$inst findITerm SCE]
  }
}
set root [[lindex $enable_pins 0] getNet]
set leaf_size 24
set branch_size 16
set leaves {}
for {set i 0} {$i < [llength $enable_pins]} {incr i $leaf_size} {
  lappend leaves [place_buffer "scan_en_leaf_[expr {$i / $leaf_size}]" sky130_fd_sc_hd__buf_4 \
    [lrange $enable_pins $i [expr {$i + $leaf_size - 1}]] $root]
}
set branches 0
for {set i 0} {$i < [llength $leaves]} {incr i $branch_size} {
  place_buffer "scan_en_branch_[expr {$i / $branch_size}]" sky130_fd_sc_hd__buf_8 \
    [lrange $leaves $i [expr {$i + $branch_size - 1}]] $root
  incr branches
}
puts "Scan stitch: scan_en drives $branches branch and [llength $leaves] leaf buffers for [llength $enable_pins] flops"

global_connect

# Hand the later stages the project's constraints again
# The flow reads its own copy of the SDC, which was written before the chains
# existed, and the scan exceptions in the SDC apply only to joined chains.
file copy -force $::env(PROJECT_SDC_FILE) [file join $::env(RESULTS_DIR) 2_floorplan.sdc]
puts "Scan stitch: later stages read $::env(PROJECT_SDC_FILE)"
