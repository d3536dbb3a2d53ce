# SRAM placement

source [file join [file dirname [info script]] sram_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Ingest, rounding and the register port take the west end
set west_column 200.0
set macro_gap 60.0
set min_halo 10.0

# Find the SRAMs by master and name them by role
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {stripe_row([0-3])} $name -> index]} {
    set macro(row$index) $inst
  } elseif {[regexp {stripe_north} $name]} {
    set macro(north) $inst
  } elseif {[regexp {segment([01])} $name -> index]} {
    set macro(segment$index) $inst
  } else {
    utl::error FLW 911 "macro $name has no place in the floorplan"
  }
}
foreach role {row0 row1 row2 row3 north segment0 segment1} {
  if {![info exists macro($role)]} {
    utl::error FLW 912 "no SRAM found for $role"
  }
}

# Find the edge that holds port 0's pins
proc port0_edge {master} {
  set count [dict create bottom 0 top 0 left 0 right 0]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {![regexp {0(\[\d+\])?$} [$mterm getName]]} continue
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create bottom $y top [expr {$height - $y}] left $x right [expr {$width - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr count $edge
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Place one macro exactly and fix it
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  puts [format "Macro %-40s %-34s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Turn port 0 toward the central channel
set edge [port0_edge [$macro(row0) getMaster]]
switch $edge {
  bottom {set north_orient R0; set south_orient MX}
  top {set north_orient MX; set south_orient R0}
  default {utl::error FLW 913 "port 0 lies on the $edge edge, which no row orientation turns to the channel"}
}
puts "Macros: port 0 is on the $edge edge, north row $north_orient, south row $south_orient"

# Place the north row flush with the core's north edge
set north_shift [sram_shift $core_y1 -1 {*}$grid_rule]
set x [snap_up [expr {$core_x0 + $west_column}] $site_width]
foreach role {row0 row1 row2} {
  set master [$macro($role) getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  put_macro $macro($role) $x [expr {$core_y1 - $north_shift - $height}] $north_orient
  set x [snap_up [expr {$x + $width + $macro_gap}] $site_width]
}
set master [$macro(segment0) getMaster]
put_macro $macro(segment0) [expr {$core_x1 - [$master getWidth] / double($dbu)}] \
  [expr {$core_y1 - $north_shift - [$master getHeight] / double($dbu)}] $north_orient

# Place the south row flush with the core's south edge
set x [snap_up [expr {$core_x0 + $west_column}] $site_width]
foreach role {row3 north} {
  set master [$macro($role) getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  put_macro $macro($role) $x [expr {$core_y0 + [sram_shift [expr {$core_y0 + $height}] 1 {*}$grid_rule]}] $south_orient
  set x [snap_up [expr {$x + $width + $macro_gap}] $site_width]
}
set master [$macro(segment1) getMaster]
set height [expr {[$master getHeight] / double($dbu)}]
put_macro $macro(segment1) [expr {$core_x1 - [$master getWidth] / double($dbu)}] \
  [expr {$core_y0 + [sram_shift [expr {$core_y0 + $height}] 1 {*}$grid_rule]}] $south_orient

# Keep cells off each edge by its count of connected signal pins
# Each pin turns along its edge on met3 or passes straight on met2 and met4,
# so an edge with N pins needs about N x 0.34 um (half a met3 pitch a pin).
# Rows are cut by the largest side and end keep-outs, since taps that sit
# under a placement blockage fail the placement checks.
set keep_out_x $min_halo
set keep_out_y $min_halo
foreach role [lsort [array names macro]] {
  set inst $macro($role)
  set box [$inst getBBox]
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
      left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    dict incr count [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }
  set open_edges [dict create left 1 right 1 \
    bottom [expr {[$box yMin] - [$core yMin] >= $row_height * $dbu}] \
    top [expr {[$core yMax] - [$box yMax] >= $row_height * $dbu}]]
  set halo {}
  foreach edge {left bottom right top} {
    set depth [expr {[dict get $open_edges $edge] ? max($min_halo, 0.34 * [dict get $count $edge]) : 0.0}]
    dict set halo $edge $depth
    if {$edge in {left right}} {
      set keep_out_x [expr {max($keep_out_x, $depth)}]
    } else {
      set keep_out_y [expr {max($keep_out_y, $depth)}]
    }
  }
  puts [format "Halo %-9s pins %s, keep-out %s um" $role $count \
    [join [lmap edge {left bottom right top} {format %.1f [dict get $halo $edge]}] " "]]
}
set keep_out_x [expr {ceil($keep_out_x / $site_width) * $site_width}]
set keep_out_y [expr {ceil($keep_out_y / $row_height) * $row_height}]
puts [format "Halo: rows cut %.2f um beside and %.2f um below or above each SRAM" $keep_out_x $keep_out_y]
cut_rows -halo_width_x $keep_out_x -halo_width_y $keep_out_y

# Keep logic out of the channels between neighbouring SRAMs
foreach {west east} {row0 row1 row1 row2 row3 north} {
  set west_box [$macro($west) getBBox]
  set east_box [$macro($east) getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {max([$core yMin], min([$west_box yMin], [$east_box yMin]) - int($keep_out_y * $dbu))}]
  set y1 [expr {min([$core yMax], max([$west_box yMax], [$east_box yMax]) + int($keep_out_y * $dbu))}]
  set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $channel setSoft
  puts [format "Channel %s-%s soft blockage %.2f %.2f %.2f %.2f" $west $east \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
