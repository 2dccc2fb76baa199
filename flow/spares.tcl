source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# CLUSTER
set cluster {}
set cluster_width 0
foreach {kind name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is in no library"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend cluster [list ${kind}_$index $kind $master]
    incr cluster_width [$master getWidth]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# AREA
# The lane's clusters cover its core. The top's stand in the band between
# the lanes' west and east edges, so the port columns and their rows get
# none.
set core [$block getCoreArea]
set area_x1 [$core xMin]
set area_x2 [$core xMax]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jam_lane"} {
    set box [$inst getBBox]
    if {$lanes == 0} {
      set area_x1 [$box xMin]
      set area_x2 [$box xMax]
    }
    set area_x1 [expr {max($area_x1, [$box xMin])}]
    set area_x2 [expr {min($area_x2, [$box xMax])}]
    incr lanes
  }
}

# A cluster needs a row segment twice its width, which keeps the narrow
# segments beside the SRAMs and their pin channels clear.
set rows {}
set area_y1 ""
set area_y2 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {max([$box xMin], $area_x1)}]
  set x2 [expr {min([$box xMax], $area_x2)}]
  if {$x2 - $x1 < 2 * $cluster_width} {
    continue
  }
  lappend rows [list [$box yMin] $x1 $x2 [$row getOrient] [$box xMin]]
  if {$area_y1 eq "" || [$box yMin] < $area_y1} {
    set area_y1 [$box yMin]
  }
  if {$area_y2 eq "" || [$box yMax] > $area_y2} {
    set area_y2 [$box yMax]
  }
}
if {[llength $rows] == 0} {
  error "no row can hold a cluster of spares"
}
puts [format "spare area %.3f to %.3f um by %.3f to %.3f um, %d rows, cluster %.3f um wide" \
  [um $area_x1] [um $area_x2] [um $area_y1] [um $area_y2] [llength $rows] [um $cluster_width]]

# OBSTACLES
# Taps and end caps are fixed before placement, and each placed cluster
# joins them. Spans are kept by row.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc snap_up {x origin} {
  global site_width
  return [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
}

# Cells go west to east from start, each passing over any obstacle in its
# way. Returns the cells with their x, or nothing when the row runs out.
proc walk {row start} {
  global cluster obstacles
  lassign $row y x1 x2 orient origin
  set spans [expr {[dict exists $obstacles $y] ? [dict get $obstacles $y] : {}}]
  set x [snap_up $start $origin]
  set placed {}
  foreach cell $cluster {
    lassign $cell name kind master
    set width [$master getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span o1 o2
        if {$x < $o2 && $o1 < $x + $width} {
          set x [snap_up $o2 $origin]
          set moved 1
        }
      }
    }
    if {$x + $width > $x2} {
      return {}
    }
    lappend placed [list $name $kind $master $x]
    incr x [$master getWidth]
  }
  return $placed
}

# The nearest row that holds the cluster within half a row pitch of the
# point, and within half a pitch of it along the row, takes it, as near to
# the point as its obstacles allow. A point with no such row gets no
# cluster, so that the rows beside the top's SRAMs are not filled end to
# end.
proc fit_cluster {cx cy} {
  global rows row_height cluster_width site_width row_pitch spare_pitch
  set order {}
  foreach row $rows {
    lassign $row y x1 x2
    set start [expr {min(max($cx - $cluster_width / 2, $x1), $x2 - $cluster_width)}]
    set across [expr {abs($start + $cluster_width / 2 - $cx)}]
    set distance [expr {abs($y + $row_height / 2 - $cy)}]
    if {$distance <= [dbu [expr {$row_pitch / 2}]] && $across <= [dbu [expr {$spare_pitch / 2}]]} {
      lappend order [list [expr {$distance + $across}] $row $start]
    }
  }
  foreach item [lsort -integer -index 0 $order] {
    lassign $item distance row start
    lassign $row y x1 x2
    for {set shift 0} {$shift <= [dbu [expr {$spare_pitch / 2}]]} {incr shift $site_width} {
      foreach trial [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {$trial < $x1} {
          continue
        }
        set placed [walk $row $trial]
        if {$placed ne ""} {
          return [list $row $placed]
        }
      }
    }
  }
  return {}
}

# CLUSTERS
# Each cluster's inputs are held by its own two ties, its outputs are left
# open, and it is fixed.
set boxes {}
set record {}
proc commit_cluster {fit} {
  global block boxes record obstacles row_height spare_high_kinds
  lassign $fit row placed
  lassign $row y x1 x2 orient
  set number [format %02d [llength $boxes]]
  set low [odb::dbNet_create $block spare_${number}_low]
  set high [odb::dbNet_create $block spare_${number}_high]
  set insts {}
  foreach cell $placed {
    lassign $cell name kind master x
    set inst [odb::dbInst_create $block $master spare_${number}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend obstacles $y [list $x [expr {$x + [$master getWidth]}]]
    lappend insts [list $inst $kind]
  }
  foreach item $insts {
    lassign $item inst kind
    foreach iterm [$inst getITerms] {
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$kind in $spare_high_kinds ? $high : $low}]
      }
    }
  }
  foreach item $insts {
    lassign $item inst kind
    set tie -
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [expr {[$iterm getNet] eq $high ? "high" : "low"}]
      }
    }
    lassign [$inst getLocation] x y
    lappend record [list $number [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [um $x]] [format %.3f [um $y]] $tie]
  }
  set first [lindex $placed 0]
  set last [lindex $placed end]
  lappend boxes [list [lindex $first 3] $y \
    [expr {[lindex $last 3] + [[lindex $last 2] getWidth]}] [expr {$y + $row_height}]]
}

proc reach {x y} {
  global boxes
  set best ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# A point's distance to a cluster centred on a candidate point
proc candidate_reach {candidate x y} {
  global cluster_width row_height
  lassign $candidate cx cy
  return [expr {max(0, abs($x - $cx) - $cluster_width / 2) + max(0, abs($y - $cy) - $row_height / 2)}]
}

# LATTICE
# Rows of clusters at about the row pitch, clusters at about the pitch
# along them, every other row offset by half a pitch. Without an edge the
# rows stand half a row pitch inside the area and the first row runs from
# its west edge to its east edge. With an edge the outer rows stand that
# far inside, and the first row is the offset one, so that the area's
# corners fall between two clusters of an outer row.
proc lattice {pitch row_pitch {edge ""}} {
  global area_x1 area_x2 area_y1 area_y2
  set width [expr {$area_x2 - $area_x1}]
  set height [expr {$area_y2 - $area_y1}]
  set columns [expr {max(1, round([um $width] / $pitch))}]
  if {$edge eq ""} {
    set lines [expr {max(1, round([um $height] / $row_pitch))}]
    set ys {}
    for {set line 0} {$line < $lines} {incr line} {
      lappend ys [expr {$area_y1 + round(($line + 0.5) * $height / $lines)}]
    }
    set offset 1
  } else {
    set inner [expr {$height - 2 * [dbu $edge]}]
    set lines [expr {max(2, 1 + round([um $inner] / $row_pitch))}]
    set ys {}
    for {set line 0} {$line < $lines} {incr line} {
      lappend ys [expr {$area_y1 + [dbu $edge] + round($line * $inner / ($lines - 1))}]
    }
    set offset 0
  }
  set points {}
  set line 0
  foreach y $ys {
    if {$line % 2 == $offset} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$area_x1 + round(($column + 0.5) * $width / $columns)}] $y]
      }
    } else {
      for {set column 0} {$column <= $columns} {incr column} {
        lappend points [list [expr {$area_x1 + round($column * $width / $columns)}] $y]
      }
    }
    incr line
  }
  return $points
}

# COVER
# Until every point lies within reach of a cluster, a cluster is added at
# the candidate that reaches the most points still out of reach.
proc cover {points limit candidates what} {
  set open {}
  foreach point $points {
    if {[reach {*}$point] > $limit} {
      lappend open $point
    }
  }
  set added 0
  while {[llength $open] > 0} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      set count 0
      foreach point $open {
        if {[candidate_reach $candidate {*}$point] <= $limit} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "[llength $open] $what lie beyond [um $limit] um of every cluster and every candidate"
    }
    set candidates [lsearch -all -inline -exact -not $candidates $best]
    set fit [fit_cluster {*}$best]
    if {$fit eq ""} {
      continue
    }
    commit_cluster $fit
    incr added
    set still {}
    foreach point $open {
      if {[reach {*}$point] > $limit} {
        lappend still $point
      }
    }
    set open $still
  }
  puts "spares: $added clusters added for the $what"
}

proc worst_reach {points} {
  set worst 0
  foreach point $points {
    set worst [expr {max($worst, [reach {*}$point])}]
  }
  return $worst
}

# BASE LATTICE
set base 0
if {$::env(LEVEL) eq "top"} {
  set row_pitch $top_spare_row_pitch
  set points [lattice $spare_pitch $row_pitch]
} else {
  set row_pitch $spare_row_pitch
  set points [lattice $spare_pitch $row_pitch $spare_row_edge]
}
foreach point $points {
  set fit [fit_cluster {*}$point]
  if {$fit ne ""} {
    commit_cluster $fit
    incr base
  }
}
puts "spares: $base clusters on the lattice"

# REACH
# In the lane the listed registers and every point of the core must lie
# within reach of a cluster. Candidates lie on a lattice of half the pitch.
if {$::env(LEVEL) eq "lane"} {
  set candidates [lattice [expr {$spare_pitch / 2}] [expr {$spare_row_pitch / 2}]]

  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $spare_registers {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    set flop 0
    foreach pattern $spare_register_masters {
      if {[string match $pattern $master]} {
        set flop 1
      }
    }
    if {$listed && $flop} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $registers] == 0} {
    error "no register matches spare_registers"
  }
  cover $registers [dbu [expr {$spare_register_reach - $spare_reach_margin}]] $candidates registers

  # The core is sampled every micron along every fourth row and the last.
  set samples {}
  set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set picked [lindex $row_ys end]
  for {set index 0} {$index < [llength $row_ys]} {incr index 4} {
    lappend picked [lindex $row_ys $index]
  }
  foreach y [lsort -integer -unique $picked] {
    for {set x [expr {$area_x1 + [dbu 0.5]}]} {$x < $area_x2} {incr x [dbu 1.0]} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
  cover $samples [dbu [expr {$spare_reach - $spare_reach_margin}]] $candidates "points of the core"

  puts [format "spares: registers within %.2f um, core within %.2f um, %d registers" \
    [um [worst_reach $registers]] [um [worst_reach $samples]] [llength $registers]]
}

# RECORD
# The logic spares are set dont_touch once their supplies are connected.
# The flop is left free, as the tree builder stops on a dont_touch flop
# (ODB-0370).
global_connect
foreach entry $record {
  set inst [$block findInst [lindex $entry 1]]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
set file [open $::env(OUT_DIR)/spares.tsv w]
puts $file "cluster\tinstance\tcell\tx_um\ty_um\ttie"
set area 0.0
foreach entry $record {
  puts $file [join $entry "\t"]
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
close $file

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    incr cells
  }
}
puts [format "spares: %d clusters, %d cells, %.2f um2, %.2f%% of the other %d cells" \
  [llength $boxes] [llength $record] $area [expr {100.0 * [llength $record] / $cells}] $cells]

save_stage 3_spares
