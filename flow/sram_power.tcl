# SRAM supply stubs

# Each SRAM ring bar ends just inside the macro edge that faces the channel.
# A met4 stub runs from that end into the halo, and a met3 jumper there joins
# it to the nearest met4 strap of the same net, so the rings reach the block
# grid without any shape on met5.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via [$tech findVia M3M4_PR]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

set bar_overlap [expr {int(1.0 * $dbu)}]
set spacing [expr {int(0.3 * $dbu)}]
set via_pitch [expr {int(0.4 * $dbu)}]
set via_margin [expr {int(0.2 * $dbu)}]
# Jumper bands beyond the channel edge, one for each net so that they never meet,
# and both past the pulled-back strap ends
set bands [dict create VSS [list 3.0 4.6] VDD [list 5.4 7.0]]
set pins [dict create vssd1 VSS vccd1 VDD]

# Collect the met4 straps of each net
proc net_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Fill the common part of two boxes with via3 cuts
proc via_array {swire via box} {
  upvar via_pitch pitch via_margin margin
  lassign $box x0 y0 x1 y1
  set count 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

# Pull the strap ends back from the pin side of each SRAM
# The port pins leave the channel edge on met4, and a strap that ends at the
# edge leaves the router no room to turn beside it. Straps near the corners,
# where the stubs join, keep their length.
set pull_back [expr {int(2.5 * $dbu)}]
set corner [expr {int(15.0 * $dbu)}]
set pulled 0
set moved [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set below [expr {[$box yMin] > $die_middle}]
  set edge [expr {$below ? [$box yMin] : [$box yMax]}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $met4} continue
        if {[$wire xMin] < [$box xMin] + $corner || [$wire xMax] > [$box xMax] - $corner} continue
        set coordinates [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$below && abs([$wire yMax] - $edge) < $dbu} {
          lset coordinates 3 [expr {$edge - $pull_back}]
        } elseif {!$below && abs([$wire yMin] - $edge) < $dbu} {
          lset coordinates 1 [expr {$edge + $pull_back}]
        } else {
          continue
        }
        set shape [$wire getWireShapeType]
        dict set moved [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $coordinates
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $met4 {*}$coordinates $shape
        incr pulled
      }
    }
  }
}

# Cut back a strap of the other net that runs into a stub's path
# The SRAMs sit where the core edge puts them, so a strap may end right below
# a bar of the other net. It then stops short of the stub, and the rows
# further out still join it to the grid.
set stub_reach [expr {int(7.0 * $dbu) + 2 * $spacing}]
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set below [expr {[$box yMin] > $die_middle}]
  set edge [expr {$below ? [$box yMin] : [$box yMax]}]
  foreach {pin_name net_name} $pins {
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} continue
        set bar [$shape getBox]
        $transform apply $bar
        foreach swire [$other getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met4} continue
            if {[$wire xMax] <= [$bar xMin] - $spacing || [$wire xMin] >= [$bar xMax] + $spacing} continue
            set coordinates [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {$below && [$wire yMax] > $edge - $stub_reach && [$wire yMin] < $edge} {
              lset coordinates 3 [expr {$edge - $stub_reach}]
            } elseif {!$below && [$wire yMin] < $edge + $stub_reach && [$wire yMax] > $edge} {
              lset coordinates 1 [expr {$edge + $stub_reach}]
            } else {
              continue
            }
            set wire_shape [$wire getWireShapeType]
            dict set moved [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $coordinates
            odb::dbSBox_destroy $wire
            odb::dbSBox_create $swire $met4 {*}$coordinates $wire_shape
            incr cleared
          }
        }
      }
    }
  }
}
puts "SRAM power: $cleared straps of the other net cut back from the stubs"

# Give the block's supply pins the same new ends
set moved_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $met4 && [dict exists $moved $key]} {
          incr changed
        }
        while {[$box getTechLayer] eq $met4 && [dict exists $moved $key]} {
          set key [dict get $moved $key]
        }
        lappend shapes [list [$box getTechLayer] $key]
      }
      if {!$changed} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer key
        odb::dbBox_create $bpin $layer {*}$key
      }
      $bpin setPlacementStatus $status
      incr moved_pins $changed
    }
  }
}
puts "SRAM power: $pulled strap ends and $moved_pins pin shapes pulled back [expr {$pull_back / double($dbu)}] um from the SRAM pin edges"

set straps [dict create]
foreach net_name {VDD VSS} {
  dict set straps $net_name [net_straps [$block findNet $net_name] $met4]
}

set stub_count 0
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set below [expr {[$box yMin] > $die_middle}]
  set edge [expr {$below ? [$box yMin] : [$box yMax]}]
  set sign [expr {$below ? -1 : 1}]

  foreach {pin_name net_name} $pins {
    set net [$block findNet $net_name]
    set other [dict get $straps [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    lassign [dict get $bands $net_name] near far
    set band_near [expr {$edge + $sign * int($near * $dbu)}]
    set band_far [expr {$edge + $sign * int($far * $dbu)}]
    set band_y0 [expr {min($band_near, $band_far)}]
    set band_y1 [expr {max($band_near, $band_far)}]
    set joined 0

    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} continue
        set bar [$shape getBox]
        $transform apply $bar
        set x0 [$bar xMin]
        set x1 [$bar xMax]

        # Run the stub from inside the bar's channel end to the far side of the band
        if {$below} {
          set stub [list $x0 $band_y0 $x1 [expr {[$bar yMin] + $bar_overlap}]]
        } else {
          set stub [list $x0 [expr {[$bar yMax] - $bar_overlap}] $x1 $band_y1]
        }

        # Skip a bar whose stub would come within spacing of a strap of the other net
        lassign $stub sx0 sy0 sx1 sy1
        set keep_out [list [expr {$sx0 - $spacing}] [expr {$sy0 - $spacing}] [expr {$sx1 + $spacing}] [expr {$sy1 + $spacing}]]
        set blocked 0
        foreach strap $other {
          if {[overlaps $keep_out $strap]} {set blocked 1}
        }
        if {$blocked} {
          puts [format "SRAM power: %s %s bar at x %.2f left open, a strap of the other net is in the way" \
            [$inst getName] $pin_name [expr {$x0 / double($dbu)}]]
          continue
        }

        # Find the nearest strap of the net that crosses the band
        # Only straps under the SRAM qualify, since the rows between two SRAMs
        # reach their edges and bring vias close to the band.
        set target ""
        set best 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap tx0 ty0 tx1 ty1
          if {$ty0 > $band_y0 || $ty1 < $band_y1} continue
          if {$tx0 < [$box xMin] || $tx1 > [$box xMax]} continue
          set distance [expr {abs(($tx0 + $tx1) / 2 - ($x0 + $x1) / 2)}]
          if {$target eq "" || $distance < $best} {
            set target $strap
            set best $distance
          }
        }
        if {$target eq "" || $best > 100 * $dbu} {
          puts [format "SRAM power: %s %s bar at x %.2f has no %s strap within 100 um" \
            [$inst getName] $pin_name [expr {$x0 / double($dbu)}] $net_name]
          continue
        }
        lassign $target tx0 - tx1 -

        # Draw the stub, the jumper and the vias at both ends
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $met4 {*}$stub STRIPE
        set jumper [list [expr {min($x0, $tx0)}] $band_y0 [expr {max($x1, $tx1)}] $band_y1]
        odb::dbSBox_create $swire $met3 {*}$jumper STRIPE
        if {$tx0 <= $x1 && $x0 <= $tx1} {
          set cuts [via_array $swire $via [list [expr {min($x0, $tx0)}] $band_y0 [expr {max($x1, $tx1)}] $band_y1]]
        } else {
          set cuts [via_array $swire $via [list $x0 $band_y0 $x1 $band_y1]]
          incr cuts [via_array $swire $via [list $tx0 $band_y0 $tx1 $band_y1]]
        }
        puts [format "SRAM power: %s %s bar at x %.2f joined to the %s strap at x %.2f, %d cuts" \
          [$inst getName] $pin_name [expr {$x0 / double($dbu)}] $net_name [expr {($tx0 + $tx1) / 2.0 / $dbu}] $cuts]
        incr joined
        incr stub_count
      }
    }
    if {$joined == 0} {
      lappend missing "[$inst getName]/$pin_name"
    }
  }
}

if {[llength $missing]} {
  utl::error FLW 981 "SRAM supply pins left without a stub: [join $missing {, }]"
}
puts "SRAM power: $stub_count ring bars joined to the block grid"

source [file join [file dirname [info script]] power_sources.tcl]
