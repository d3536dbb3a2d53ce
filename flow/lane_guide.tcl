# Lane placement guidance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the span between the stripe macros and the segment macros
set west 0
set east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_stripe_* [$inst getName]]} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[string match u_segment* [$inst getName]]} {
    set east [expr {min($east, [$box xMin])}]
  }
}

# Leave room at the ends for the window and the arbiter
set margin [expr {int($::env(LANE_GUIDE_MARGIN) * $dbu)}]
set west [expr {$west + $margin}]
set east [expr {$east - $margin}]

# Query each lane's registers and clock gates by name
set members [dict create]
set lane_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
    dict set lane_of [$inst getName] $lane
  }
}

# Add the logic that feeds one lane alone, traced back from its registers
# through combinational cells, since synthesis leaves that logic unnamed.
set reached [dict create]
dict for {lane insts} $members {
  set queue $insts
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          set name [$source getName]
          if {[dict exists $lane_of $name]} continue
          if {[dict exists $reached $name]} {
            set lanes_seen [dict get $reached $name]
            if {$lane in $lanes_seen} continue
            dict set reached $name [linsert $lanes_seen end $lane]
            lappend next $source
            continue
          }
          dict set reached $name [list $lane]
          lappend next $source
        }
      }
    }
    set queue $next
  }
}
set shared 0
dict for {name lanes_seen} $reached {
  if {[llength $lanes_seen] == 1} {
    dict lappend members [lindex $lanes_seen 0] [$block findInst $name]
  } else {
    incr shared
  }
}
puts "Lane guide: $shared cells feed more than one lane and stay free"

set lanes [lsort -integer [dict keys $members]]
set count [llength $lanes]
if {$count == 0} {
  utl::error FLW 941 "lane guide: no lane registers found"
}

# Give the lanes slots in plane order from the west, in LANE_GUIDE_ROWS rows
set rows [expr {[info exists ::env(LANE_GUIDE_ROWS)] ? $::env(LANE_GUIDE_ROWS) : 1}]
set per_row [expr {($count + $rows - 1) / $rows}]
set slot [expr {($east - $west) / $per_row}]
set height [expr {([$core yMax] - [$core yMin]) / $rows}]
foreach lane $lanes {
  set x0 [expr {$west + ($lane % $per_row) * $slot}]
  set x1 [expr {$x0 + $slot}]
  set y0 [expr {[$core yMin] + ($lane / $per_row) * $height}]
  set y1 [expr {$y0 + $height}]
  set region [odb::dbRegion_create $block "lane_region_$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "lane_group_$lane"]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  puts [format "Lane guide: lane %d, %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $lane \
    [llength [dict get $members $lane]] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
