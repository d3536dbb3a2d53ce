# Spare cell clusters

# The flow sources this file inside a procedure, so the cluster data lives in a namespace
namespace eval ::spares {
  variable block
  variable tech
  variable dbu
  variable core
  variable radius
  variable reach
  variable cluster_cells
  variable tie_master
  variable site_width
  variable row_height
  variable segments
  variable taken
  variable clusters

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
  set reach [expr {round($::env(SPARE_MAX_DISTANCE) * $dbu)}]

  # Cluster cells, in placement order, then the tie cell's place in the order
  set cluster_cells {}
  foreach entry $::env(SPARE_CLUSTER_CELLS) {
    lassign [split $entry :] name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 981 "spare cell $name is not in the libraries"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cluster_cells $master
    }
  }
  set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Row segments by height, and the sites that fixed cells and blockages take
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  proc take {y x0 x1} {
    variable taken
    dict lappend taken $y [list $x0 $x1]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      take $y [$box xMin] [$box xMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y rows} $segments {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        take $y [$box xMin] [$box xMax]
      }
    }
  }

  # Free span test for one cell in a row
  proc free {y x width} {
    variable segments
    variable taken
    if {![dict exists $segments $y]} { return 0 }
    set inside 0
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x + $width <= $x1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} { return 0 }
      }
    }
    return 1
  }

  proc row_orient {y} {
    variable segments
    return [lindex [dict get $segments $y] 0 2]
  }

  # Lay a cluster out on two rows from a start site, skipping taken sites
  # Returns a list of {master x y} or an empty list where the cells don't fit
  # within the cluster's width.
  proc lay_out {x y} {
    variable cluster_cells
    variable tie_master
    variable site_width
    variable row_height
    variable dbu
    set limit [expr {$x + 40 * $dbu}]
    set rows [list $y [expr {$y + $row_height}]]
    set half [expr {([llength $cluster_cells] + 1) / 2}]
    set places {}
    foreach row_y $rows part [list [lrange $cluster_cells 0 [expr {$half - 1}]] [lrange $cluster_cells $half end]] {
      set cursor $x
      if {$row_y == $y} {
        # The tie cell keeps a free site on each side (npc.2)
        set part [linsert $part 1 $tie_master]
      }
      foreach master $part {
        set width [$master getWidth]
        set pad [expr {$master eq $tie_master ? $site_width : 0}]
        incr cursor $pad
        while {![free $row_y [expr {$cursor - $pad}] [expr {$width + 2 * $pad}]]} {
          incr cursor $site_width
          if {$cursor > $limit} { return {} }
        }
        lappend places [list $master $cursor $row_y]
        incr cursor [expr {$width + $pad}]
      }
    }
    return $places
  }

  # Nearest place for a cluster to a target point, within a search window
  proc place_near {tx ty window} {
    variable segments
    variable site_width
    variable row_height
    variable core
    set x_base [$core xMin]
    set candidates {}
    foreach y [dict keys $segments] {
      set dy [expr {abs($y - $ty)}]
      if {$dy > $window} continue
      if {![dict exists $segments [expr {$y + $row_height}]]} continue
      for {set dx 0} {$dx <= $window - $dy} {incr dx [expr {20 * $site_width}]} {
        foreach sign {1 -1} {
          set x [expr {$tx + $sign * $dx}]
          set x [expr {$x_base + (($x - $x_base) / $site_width) * $site_width}]
          lappend candidates [list [expr {$dx + $dy}] $x $y]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x y
      set places [lay_out $x $y]
      if {$places ne {}} {
        return $places
      }
    }
    return {}
  }

  # Staggered grid: rows a radius apart, points two radii apart, odd rows shifted
  set targets {}
  set y [$core yMin]
  set row_index 0
  while {$y <= [$core yMax]} {
    set x [expr {[$core xMin] + ($row_index % 2) * $radius}]
    while {$x <= [$core xMax] + $radius / 2} {
      lappend targets [list [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax] - 2 * $row_height)}]]
      incr x [expr {2 * $radius}]
    }
    incr y $radius
    incr row_index
  }

  # Place the grid's clusters, leaving out points with no room near them
  set clusters {}
  proc commit {places} {
    variable clusters
    variable site_width
    variable tie_master
    lappend clusters $places
    foreach place $places {
      lassign $place master x y
      set pad [expr {$master eq $tie_master ? $site_width : 0}]
      take $y [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]
    }
  }
  foreach target $targets {
    lassign $target tx ty
    set places [place_near $tx $ty [expr {$radius / 2}]]
    if {$places ne {}} {
      commit $places
    }
  }
  puts "Spares: [llength $clusters] clusters on a staggered grid of [expr {2.0 * $radius / $dbu}] by [expr {1.0 * $radius / $dbu}] um from [llength $targets] points"

  # Distance from a point to the nearest cluster's box
  proc cluster_box {places} {
    variable row_height
    set xs {}
    set ys {}
    foreach place $places {
      lassign $place master x y
      lappend xs $x [expr {$x + [$master getWidth]}]
      lappend ys $y [expr {$y + $row_height}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  proc nearest {x y boxes} {
    set best 1e12
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      set best [expr {min($best, $dx + $dy)}]
    }
    return $best
  }

  # Add clusters where row sites lie beyond the distance that the grid should give
  set step [expr {10 * 1000}]
  while {1} {
    set boxes [lmap places $clusters {cluster_box $places}]
    set worst 0
    set worst_point {}
    dict for {y rows} $segments {
      if {($y - [$core yMin]) / $row_height % 5 != 0} continue
      foreach segment $rows {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x $step} {
          set distance [nearest $x [expr {$y + $row_height / 2}] $boxes]
          if {$distance > $worst} {
            set worst $distance
            set worst_point [list $x $y]
          }
        }
      }
    }
    if {$worst <= $reach} break
    lassign $worst_point wx wy
    set places [place_near $wx $wy $radius]
    if {$places eq {}} {
      utl::error FLW 982 "no room for a spare cluster near ([expr {$wx / 1000.0}], [expr {$wy / 1000.0}])"
    }
    commit $places
    puts "Spares: cluster [llength $clusters] added near ([expr {$wx / 1000.0}], [expr {$wy / 1000.0}]), [expr {$worst / 1000.0}] um from the others"
  }
  puts "Spares: every row site within [expr {$worst / 1000.0}] um of a cluster"

  # Create the cells, fixed, with every input on the cluster's tie cell
  set power_pins {VPWR VGND VPB VNB}
  set number 0
  set cell_count 0
  foreach places $clusters {
    set prefix [format "spare_%03d" $number]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    set kinds [dict create]
    foreach place $places {
      lassign $place master x y
      if {$master eq $tie_master} {
        set name ${prefix}_tie
      } else {
        regexp {__([a-z0-9]+)_[0-9]+$} [$master getName] -> kind
        dict incr kinds $kind
        set name ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$master eq $tie_master} {
          if {[$mterm getName] eq "LO"} { $iterm connect $tie_net }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      # Leave flip-flops open to the tree builder, which stops at a flop it may not touch
      if {![regexp {__s?dfr} [$master getName]]} {
        $inst setDoNotTouch 1
      }
      incr cell_count
    }
    $tie_net setDoNotTouch 1
    incr number
  }
  global_connect
  puts "Spares: $number clusters, $cell_count cells, every input tied low"
}
