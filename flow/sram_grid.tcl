# SRAM grid rule

# SRAM rows route cleanly only with each macro's top edge about 0.8 um above
# a multiple of 6.9 um (2.5 and 3.6 um above overflowed global routing).
set sram_grid 6.9
set sram_offset 0.8
set sram_tolerance 0.3
set grid_rule [list $sram_grid $sram_offset $sram_tolerance]

# Find the shift that puts a top edge on the grid
proc sram_shift {top direction grid offset tolerance} {
  set error [expr {fmod($top - $offset, $grid)}]
  if {$error < 0} {set error [expr {$error + $grid}]}
  if {$error > $grid / 2} {set error [expr {$error - $grid}]}
  if {abs($error) <= $tolerance} {return 0.0}
  if {$direction < 0} {
    return [expr {$error > 0 ? $error : $error + $grid}]
  }
  return [expr {$error < 0 ? -$error : $grid - $error}]
}
