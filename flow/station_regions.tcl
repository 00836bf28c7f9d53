proc read_plan_table {file} {
  set channel [open $file]
  set header {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# a region name ending in # stands for a family of regions, one for each index that the member's name carries in
# its first brackets (engine[5] takes engine_tile_5)
proc member_region {region name} {
  if {[string index $region end] ne "#"} {
    return $region
  }
  if {![regexp {\\?\[(\d+)\\?\]} $name -> index]} {
    error "station register $name carries no index for region $region"
  }
  return "[string range $region 0 end-1]$index"
}

# station patterns have * and ? as wildcards and brackets as literal characters
proc pattern_glob {pattern} {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

set region_boxes {}
foreach row [read_plan_table $station_region_table] {
  dict set region_boxes [dict get $row region] [lmap key {x0 y0 x1 y1} {to_dbu [dict get $row $key]}]
}

# registers of each station, by name
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp $station_register_masters [$master getName]]} {
    lappend registers [string map {\\ {}} [$inst getName]] $inst
  }
}

# members of every register station with the boxes of their regions
set members {}
foreach station [read_plan_table $station_table] {
  if {[dict get $station kind] ne "register"} {
    continue
  }
  set count 0
  foreach {name inst} $registers {
    set matched 0
    foreach pattern [dict get $station pattern] {
      if {[string match [pattern_glob $pattern] $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    if {[dict exists $members $name]} {
      error "$name belongs to two stations"
    }
    set boxes {}
    foreach region [dict get $station region] {
      set region [member_region $region $name]
      if {![dict exists $region_boxes $region]} {
        error "station [dict get $station path] [dict get $station station] takes region $region, which $station_region_table does not hold"
      }
      lappend boxes [dict get $region_boxes $region]
    }
    dict set members $name [list $inst $boxes]
    incr count
  }
  if {$count != [dict get $station count]} {
    error "station [dict get $station path] [dict get $station station]: $count registers match [dict get $station pattern], the plan gives [dict get $station count]"
  }
}

# the legalizer keeps every other cell out of a placement region, however the region is typed, so the stations are
# given free sites inside their regions here and fixed there. The first placement shows where each register wants
# to be, and it takes the nearest free site inside.
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set region_pieces {}

proc free_site {width height x y boxes} {
  global row_pieces region_pieces taken
  set best {}
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    set want_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set want_y [expr {min(max($y - $height / 2, $y0), $y1 - $height)}]
    if {![dict exists $region_pieces $region]} {
      dict set region_pieces $region [lmap piece $row_pieces {
        lassign $piece row_y0 row_y1 row_x0 row_x1
        if {$row_y0 < $y0 || $row_y1 > $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
          continue
        }
        set piece
      }]
    }
    foreach piece [dict get $region_pieces $region] {
      lassign $piece row_y0 row_y1 row_x0 row_x1 step orientation
      if {$row_y1 - $row_y0 != $height} {
        continue
      }
      set distance_y [expr {abs($row_y0 - $want_y)}]
      if {$best ne "" && $distance_y >= [lindex $best 0]} {
        continue
      }
      set low [expr {max($row_x0, $x0)}]
      set high [expr {min($row_x1, $x1) - $width}]
      set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y0] ? [dict get $taken $row_y0] : {}}]]
      lappend used [list [expr {$high + $width}] [expr {$high + $width + 1}]]
      set start $low
      foreach span $used {
        lassign $span used_x0 used_x1
        set end [expr {min($used_x0, $high + $width) - $width}]
        set first [expr {$row_x0 + (($start - $row_x0 + $step - 1) / $step) * $step}]
        set last [expr {$row_x0 + (($end - $row_x0) / $step) * $step}]
        if {$first <= $last} {
          set site [expr {min(max($want_x, $first), $last)}]
          set site [expr {$row_x0 + (($site - $row_x0) / $step) * $step}]
          if {$site < $first} {
            set site $first
          }
          set distance [expr {$distance_y + abs($site - $want_x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site $row_y0 $orientation]
          }
        }
        set start [expr {max($start, $used_x1)}]
      }
    }
  }
  return $best
}

set moved 0
set farthest 0
dict for {name member} $members {
  lassign $member inst boxes
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set site [free_site $width $height [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $boxes]
  if {$site eq ""} {
    error "station regions: no free site for $name"
  }
  lassign $site distance x y orientation
  set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  if {$distance > [to_dbu 1.0]} {
    incr moved
  }
  set farthest [expr {max($farthest, $distance)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}
puts [format "station regions: %d registers fixed in their regions, %d moved more than 1 um from the first placement, up to %.1f um" \
  [dict size $members] $moved [expr {double($farthest) / [$block getDefUnits]}]]
