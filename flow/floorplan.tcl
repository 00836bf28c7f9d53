source flow/settings.tcl

read_layouts
read_libraries
read_verilog $build/synth/scc.v
link_design scc
read_sdc $func_sdc
set block [ord::get_db_block]

# the layout tool may come without tcllib, so outline.json is read here
proc json_value {tokens index_name} {
  upvar $index_name index
  set token [lindex $tokens $index]
  incr index
  switch -- $token {
    "\{" {
      set object {}
      while {[lindex $tokens $index] ne "\}"} {
        set key [json_value $tokens index]
        if {[lindex $tokens $index] ne ":"} {
          error "outline.json: no colon after \"$key\""
        }
        incr index
        dict set object $key [json_value $tokens index]
        if {[lindex $tokens $index] eq ","} {
          incr index
        }
      }
      incr index
      return $object
    }
    "\[" {
      set array {}
      while {[lindex $tokens $index] ne "\]"} {
        lappend array [json_value $tokens index]
        if {[lindex $tokens $index] eq ","} {
          incr index
        }
      }
      incr index
      return $array
    }
    "" - ":" - "," - "\}" - "\]" {
      error "outline.json: unexpected \"$token\" at token $index"
    }
    default {
      if {[string index $token 0] eq "\""} {
        return [subst -nocommands -novariables [string range $token 1 end-1]]
      }
      return $token
    }
  }
}

proc read_json {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?[0-9][0-9.eE+-]*|true|false|null|[][{}:,]} $text]
  set index 0
  return [json_value $tokens index]
}

# frozen outline
set outline [read_json flow/outline.json]
set dbu [$block getDefUnits]
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

set die_polygon [concat {*}[dict get $outline die]]
set core_polygon [concat {*}[dict get $outline core]]
set core_xs [lsort -real -unique [lmap {x y} $core_polygon {set x}]]
set core_ys [lsort -real -unique [lmap {x y} $core_polygon {set y}]]
set core_x [lindex $core_xs 0]
set core_y [lindex $core_ys 0]
set width [expr {double([to_dbu [lindex $core_xs end]] - [to_dbu $core_x]) / $dbu}]
set height [expr {double([to_dbu [lindex $core_ys end]] - [to_dbu $core_y]) / $dbu}]
set rows [dict get $outline rows]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site [dict get $rows site]
source $platform/openRoad/make_tracks.tcl

# rows exactly as frozen, in place of those derived from the core
set site NULL
foreach library [[ord::get_db] getLibs] {
  foreach candidate [$library getSites] {
    if {[$candidate getName] eq [dict get $rows site]} {
      set site $candidate
    }
  }
}
set site_step [to_dbu [dict get $rows site_width]]
if {$site eq "NULL" || [$site getWidth] != $site_step || [$site getHeight] != [to_dbu [dict get $rows row_height]]} {
  error "site [dict get $rows site] is missing or not [dict get $rows site_width] x [dict get $rows row_height] um"
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set orientations [lmap orientation [dict get $rows orientations] {dict get {N R0 FS MX S R180 FN MY} $orientation}]
set row_index 0
foreach band [dict get $rows bands] {
  set x [to_dbu [dict get $band x]]
  set y [to_dbu [dict get $band y]]
  for {set row 0} {$row < [dict get $band rows]} {incr row} {
    set orientation [lindex $orientations [expr {$row_index % [llength $orientations]}]]
    odb::dbRow_create $block ROW_$row_index $site $x $y $orientation HORIZONTAL [dict get $band sites] $site_step
    set y [expr {$y + [$site getHeight]}]
    incr row_index
  }
}

# macros
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_memory {inst x y orientation} {
  global core_x core_y site_width macro_y_grid
  set x [expr {ceil(($core_x + $x) / $site_width - 1e-6) * $site_width}]
  set y [snap [expr {$core_y + $y}] $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc index_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "no index in [$inst getName] for $pattern"
  }
  return $index
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# engine tiles, two columns of four below the input strip
lassign [master_size fakeram7_64x256] buffer_width buffer_height
lassign [master_size fakeregfile_64x64] bank_width bank_height
set tile_height [expr {($height - $top_strip - $control_height) / $engines_per_column}]
set columns_width [expr {$engine_columns * $engine_width}]
foreach inst [memories fakeram7_64x256] {
  set engine [index_of $inst $engine_pattern]
  set column [expr {$engine / $engines_per_column}]
  set row [expr {$engine % $engines_per_column}]
  set tile_y [expr {$height - $top_strip - ($row + 1) * $tile_height}]
  set y [expr {$tile_y + ($tile_height - $buffer_height) / 2}]
  if {$column == 0} {
    place_memory $inst 0 $y MY
  } else {
    place_memory $inst [expr {$columns_width - $buffer_width}] $y R0
  }
}

# histogram banks face each other across a channel at the inner side of the column
foreach inst [memories fakeregfile_64x64] {
  set engine [index_of $inst $engine_pattern]
  set bank [index_of $inst $bank_pattern]
  set column [expr {$engine / $engines_per_column}]
  set row [expr {$engine % $engines_per_column}]
  set tile_y [expr {$height - $top_strip - ($row + 1) * $tile_height}]
  set y [expr {$tile_y + ($tile_height - $bank_height) / 2}]
  if {$column == 0} {
    set inner_x [expr {$engine_width - $macro_halo / 2}]
    if {$bank == 0} {
      place_memory $inst [expr {$inner_x - 2 * $bank_width - $channel}] $y MY
    } else {
      place_memory $inst [expr {$inner_x - $bank_width}] $y R0
    }
  } else {
    set inner_x [expr {$engine_width + $macro_halo / 2}]
    if {$bank == 0} {
      place_memory $inst [expr {$inner_x + $bank_width + $channel}] $y R0
    } else {
      place_memory $inst $inner_x $y MY
    }
  }
}

# labeler band along the bottom edge, pins facing shared channels
lassign [master_size fakeram7_2048x39] table_width table_height
# macros that stand back to back keep a small gap, since their edge shapes on M4 break the spacing rule when they abut
set band_width [expr {9 * $table_width + 5 * $channel + 4 * $back_to_back_gap}]
set x [expr {$width - $output_strip - $band_width}]
set band {channel {region_table 2 R0} gap {region_table 0 MY} channel {region_table 1 R0} gap {label_map 0 MY} channel
  {label_map 1 R0} gap {label_map 2 MY} channel {label_map 3 R0} gap {label_map 4 MY} channel {label_map 5 R0}}
set slots {}
foreach item $band {
  if {$item eq "channel"} {
    set x [expr {$x + $channel}]
  } elseif {$item eq "gap"} {
    set x [expr {$x + $back_to_back_gap}]
  } else {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    dict set slots [lrange $item 0 1] [list $x [lindex $item 2]]
    set x [expr {$x + $table_width}]
  }
}
foreach inst [memories fakeram7_2048x39] {
  if {[regexp $region_table_pattern [$inst getName] -> index]} {
    set key [list region_table $index]
  } elseif {[regexp $label_map_pattern [$inst getName] -> index]} {
    set key [list label_map $index]
  } else {
    error "[$inst getName] is neither region table nor label map"
  }
  lassign [dict get $slots $key] x orientation
  place_memory $inst $x 0 $orientation
}

# previous-row buffer and resolved-class table beside the inner corner
lassign [master_size fakeram_256x128] resolved_width resolved_height
foreach inst [memories fakeram_256x128] {
  place_memory $inst $upper_memories_x $upper_memories_y MY
}
foreach inst [memories fakeram_256x64] {
  place_memory $inst [expr {$upper_memories_x + $resolved_width + $channel}] $upper_memories_y R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "memory [$inst getName] has no place"
  }
}

# taps, with rows cut back around the memories
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins exactly as frozen
set tech [[ord::get_db] getTech]
foreach pin [dict get $outline pins] {
  set name [dict get $pin name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "outline pin $name is no port of the netlist"
  }
  set layer [$tech findLayer [dict get $pin layer]]
  if {$layer eq "NULL"} {
    error "outline pin $name is on [dict get $pin layer], which the technology does not have"
  }
  set half_width [expr {[to_dbu [dict get $pin width]] / 2}]
  set half_height [expr {[to_dbu [dict get $pin height]] / 2}]
  set x [to_dbu [dict get $pin x]]
  set y [to_dbu [dict get $pin y]]
  set shape [odb::dbBPin_create $term]
  odb::dbBox_create $shape $layer [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]
  $shape setPlacementStatus FIRM
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

# utilization at the frozen outline, each flop counted at the size of its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} [$master getName] -> flop suffix]} {
    set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $flop]$suffix"]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area 0.0
foreach {x0 y0} $core_polygon {x1 y1} [concat [lrange $core_polygon 2 end] [lrange $core_polygon 0 1]] {
  set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2}]
}
set used [expr {$cell_area + $macro_area + $tap_area}]
puts [format "outline: standard cells %.0f um2 (%.0f um2 of it scan flops' growth), macros %.0f um2, taps %.0f um2" $cell_area $scan_growth $macro_area $tap_area]
puts [format "outline: frozen core box %.3f x %.3f um, L core %.0f um2, utilization %.1f%%" $width $height $core_area [expr {100 * $used / $core_area}]]

report_design_area
write_db $build/floorplan/scc.odb
write_def $build/floorplan/scc.def
