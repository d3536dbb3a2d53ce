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
      # Leave out the short stubs into the SRAM rings
      if {[$wire yMax] - [$wire yMin] < 100 * $dbu} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set xs [lsort -real -unique [lmap strap $straps {format %.3f [lindex $strap 0]}]]
  puts "Power grid: $net_name has [llength $straps] met4 strap pieces at x = [join $xs { }]"
  set points 0
  set rows {}
  for {set y [dict get $rail_offset $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 180.0}]} {
    set row {}
    foreach strap $straps {
      lassign $strap x y0 y1
      if {$y >= $y0 && $y <= $y1} {
        lappend row [format {["met4", %.3f, %.2f]} $x $y]
      }
    }
    incr points [llength $row]
    lappend rows [join $row ", "]
  }
  puts "Power grid: $net_name fed at $points points"
  puts $sources "sources.$net_name = \[\n  [join $rows ",\n  "]\n\]"
}
close $sources
puts "Power grid: feed points written to [file join $sources_dir power_sources.toml]"
