# clk distribution of the L: the multiplexer and root buffer at the pin, a north arm up the channel between the
# engine columns and an east arm low across the band, one tap a sink region, clock gates cloned by region

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot make $name of $master"
  }
  place_cell $cell $x $y
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  $net setSigType CLOCK
  return $net
}

# floorplan quantities, read from the rows and the memories
proc floorplan_quantities {} {
  global engine_width engine_columns engines_per_column top_strip control_height output_strip
  set block [ord::get_db_block]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  # the notch: the right end of the top rows, and the top of the rows that reach past it
  set notch_x $x1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == $y1} {
      set notch_x [expr {min($notch_x, [$box xMax])}]
    }
  }
  set notch_y $y0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x} {
      set notch_y [expr {max($notch_y, [$box yMax])}]
    }
  }

  # band: the 2048x39 memories along the bottom edge
  set band_left 1e12
  set band_top 0
  set pin_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
      continue
    }
    set box [$inst getBBox]
    set band_left [expr {min($band_left, [$box xMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
  }

  # channels: gaps of the band wider than a back-to-back pair's
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set channels {}
  set previous [expr {$band_left - [um $::channel]}]
  foreach edge $edges {
    lassign $edge left right
    if {$left - $previous > [um [expr {$::channel / 2}]]} {
      lappend channels [expr {($left + $previous) / 2}]
    }
    set previous $right
  }

  dict create x0 [to_um $x0] y0 [to_um $y0] x1 [to_um $x1] y1 [to_um $y1] notch_x [to_um $notch_x] \
    notch_y [to_um $notch_y] band_left [to_um $band_left] band_top [to_um $band_top] \
    channels [lmap channel $channels {to_um $channel}]
}

# sink regions of the plan, each a box and the arm stop that taps it
proc sink_regions {plan} {
  global engine_width engine_columns engines_per_column top_strip control_height output_strip
  dict with plan {}
  set columns_right [expr {$x0 + $engine_columns * $engine_width}]
  set tiles_bottom [expr {$y0 + $control_height}]
  set tiles_top [expr {$y1 - $top_strip}]
  set tile_height [expr {($tiles_top - $tiles_bottom) / $engines_per_column}]
  set strip_left [expr {$x1 - $output_strip}]
  set middle_x [expr {($x0 + $notch_x) / 2}]
  set core_middle [expr {($notch_x + $strip_left) / 2}]

  set regions {}
  dict set regions input_west [list $x0 $tiles_top $middle_x $y1]
  dict set regions input_east [list $middle_x $tiles_top $notch_x $y1]
  dict set regions control [list $x0 $y0 $band_left $tiles_bottom]
  for {set column 0} {$column < $engine_columns} {incr column} {
    for {set row 0} {$row < $engines_per_column} {incr row} {
      set left [expr {$x0 + $column * $engine_width}]
      set top [expr {$tiles_top - $row * $tile_height}]
      dict set regions tile_${column}_$row [list $left [expr {$top - $tile_height}] [expr {$left + $engine_width}] $top]
    }
  }
  dict set regions inner_corner [list $columns_right $band_top $notch_x $tiles_top]
  dict set regions core_west [list $notch_x $band_top $core_middle $notch_y]
  dict set regions core_east [list $core_middle $band_top $strip_left $notch_y]
  dict set regions output [list $strip_left $y0 $x1 $notch_y]

  # band sections, one a channel, from the columns to the output strip
  set left $columns_right
  set count [llength $channels]
  for {set index 0} {$index < $count} {incr index} {
    set right [expr {$index + 1 < $count ? ([lindex $channels $index] + [lindex $channels [expr {$index + 1}]]) / 2 : $strip_left}]
    dict set regions channel_$index [list $left $y0 $right $band_top]
    set left $right
  }
  return $regions
}

proc region_of {regions x y} {
  set best ""
  set best_distance 0
  dict for {name box} $regions {
    lassign $box left bottom right top
    set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# the same cell in low Vt, which the clock path takes
proc low_vt {inst} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_L}]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no $name for [$inst getName]"
  }
  $inst swapMaster $master
}

# memory groups of the plan, by master, and the region table and label map by instance
proc memory_group {inst} {
  switch -- [[$inst getMaster] getName] {
    fakeram7_64x256 {return block_buffer}
    fakeregfile_64x64 {return histogram_bank}
    fakeram_256x64 {return previous_row}
    fakeram_256x128 {return resolved_class}
    fakeram7_2048x39 {
      return [expr {[string match *u_region_table* [$inst getName]] ? "region_table" : "label_map"}]
    }
  }
  error "[$inst getName] is no memory of the plan"
}
