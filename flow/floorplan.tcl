# Core outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

source [file join [file dirname [info script]] sram_grid.tcl]
set margin_min 10.0

# Measure the netlist, each flop counted as its scan twin
set cell_count 0
set flop_count 0
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_heights [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  incr cell_count
  set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
  set twin [$db findMaster $twin_name]
  if {$twin_name ne [$master getName] && $twin ne "NULL"} {
    incr flop_count
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macro_heights] != 7} {
  utl::error FLW 901 "expected 7 SRAM macros, found [llength $macro_heights]"
}

# Size the core from the target utilization
# A frozen outline passes its cell area in FLOORPLAN_CELL_AREA.
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
  puts [format "Floorplan: cell area fixed at %s um2, measured %.0f um2" $::env(FLOORPLAN_CELL_AREA) $cell_area]
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height_target [expr {sqrt($core_target / $aspect)}]
set width_target [expr {$core_target / $height_target}]
set core_sites [expr {int(round($width_target / $site_width))}]
set rows_target [expr {int(round($height_target / $row_height))}]

# Pick bottom margin and row count so that both macro rows sit on the grid
# less than a row from the core edge, with the smallest shift
set tallest [tcl::mathfunc::max {*}$macro_heights]
set heights [lsort -unique -real $macro_heights]
set choice {}
set best_shift $row_height
for {set step -3} {$step <= 3} {incr step} {
  set rows [expr {$rows_target + $step}]
  for {set k [expr {int(ceil($margin_min / $row_height))}]} {$k <= 8} {incr k} {
    set core_y0 [expr {$k * $row_height}]
    set core_y1 [expr {$core_y0 + $rows * $row_height}]
    set shifts [list [sram_shift $core_y1 -1 {*}$grid_rule]]
    foreach h $heights {
      lappend shifts [sram_shift [expr {$core_y0 + $h}] 1 {*}$grid_rule]
    }
    set shift [tcl::mathfunc::max {*}$shifts]
    if {$shift < $best_shift - 1e-6} {
      set best_shift $shift
      set choice [list $rows $core_y0]
    }
  }
}
if {$choice eq ""} {
  utl::error FLW 902 "no core height puts both SRAM rows on the 6.9 um grid"
}
lassign $choice rows core_y0

set core_x0 [expr {ceil($margin_min / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]

# Take a frozen core as given, once its rows and sites are checked
if {[info exists ::env(FLOORPLAN_FROZEN_CORE)] && $::env(FLOORPLAN_FROZEN_CORE) ne ""} {
  lassign $::env(FLOORPLAN_FROZEN_CORE) core_x0 core_y0 core_x1 core_y1
  set rows [expr {int(round(($core_y1 - $core_y0) / $row_height))}]
  set core_sites [expr {int(round(($core_x1 - $core_x0) / $site_width))}]
  if {abs($rows * $row_height - ($core_y1 - $core_y0)) > 1e-3 || abs($core_sites * $site_width - ($core_x1 - $core_x0)) > 1e-3} {
    utl::error FLW 904 "frozen core $::env(FLOORPLAN_FROZEN_CORE) is not a whole number of rows and sites"
  }
  puts "Floorplan: frozen core $::env(FLOORPLAN_FROZEN_CORE), measured cells $cell_area um2"
}
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

if {$core_y1 - $core_y0 < 2 * $tallest + 100.0} {
  utl::error FLW 903 "core height [format %.1f [expr {$core_y1 - $core_y0}]] um leaves no channel between the SRAM rows"
}

# Report the derivation
puts "Floorplan: $cell_count standard cells, $flop_count flops counted as scan flops"
puts [format "Floorplan: cell area %.0f um2 (scan adds %.0f), macro area %.0f um2" $cell_area $scan_extra $macro_area]
puts [format "Floorplan: (%.0f + %.0f) / %.2f = %.0f um2 of core, aspect %.2f gives %.1f x %.1f um" \
  $cell_area $macro_area $utilization $core_target $aspect $width_target $height_target]
puts [format "Floorplan: core %.2f x %.2f um (%d sites, %d rows), utilization %.1f%%, aspect %.2f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_sites $rows \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
puts [format "Floorplan: die 0 0 %.2f %.2f, core %.2f %.2f %.2f %.2f" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Floorplan: SRAMs shifted at most %.2f um off the core edges to meet the 6.9 um grid" $best_shift]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Keep the revision tie cells, which the tie repair would otherwise replace by new ones
foreach inst [$block getInsts] {
  if {[string match {*g_revision*u_revision_bit.u_tie} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
