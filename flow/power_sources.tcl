# IR feed points

# List where the chip's met5 straps, 180 um apart for each rail, cross the met4 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources_dir [file join $::env(RESULTS_DIR) power]
file mkdir $sources_dir
set sources [open [file join $sources_dir power_sources.toml] w]
puts $sources "# IR feed points: met4 straps under the chip's met5 straps, 180 um apart for each rail"
set die [$block getDieArea]
set rail_offset [dict create VDD 45.0 VSS 135.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne "met4"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set xs [lsort -real -unique [lmap strap $straps {format %.3f [lindex $strap 0]}]]
  puts "Power grid: $net_name has [llength $straps] met4 strap pieces at x = [join $xs { }]"
  set points {}
  for {set y [dict get $rail_offset $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 180.0}]} {
    foreach strap $straps {
      lassign $strap x y0 y1
      if {$y >= $y0 && $y <= $y1} {
        lappend points [format {["met4", %.3f, %.2f]} $x $y]
      }
    }
  }
  puts "Power grid: $net_name fed at [llength $points] points"

  # Add the SRAM ring bars, which only met5 can reach
  set ring_points {}
  set pin_name [dict get {VDD vccd1 VSS vssd1} $net_name]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set origin [$inst getBBox]
    set height [$master getHeight]
    set flipped [expr {[$inst getOrient] eq "MX"}]
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set x [expr {([$origin xMin] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        set y0 [expr {[$origin yMin] + ($flipped ? $height - [$box yMax] : [$box yMin])}]
        set y1 [expr {[$origin yMin] + ($flipped ? $height - [$box yMin] : [$box yMax])}]
        for {set y [dict get $rail_offset $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 180.0}]} {
          if {$y * $dbu >= $y0 && $y * $dbu <= $y1} {
            lappend ring_points [format {["met4", %.3f, %.2f]} $x $y]
          }
        }
      }
    }
  }
  puts "Power grid: $net_name SRAM rings cross the chip's straps at [llength $ring_points] points"
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "],"
  puts $sources "  # SRAM ring bars, reached only through the chip's met5 straps"
  puts $sources "  [join $ring_points ",\n  "]\n\]"
}
close $sources
puts "Power grid: feed points written to [file join $sources_dir power_sources.toml]"
