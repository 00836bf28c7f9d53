source flow/settings.tcl

read_layouts
read_libraries
read_verilog $build/synth/scc.v
link_design scc
read_sdc $func_sdc
set block [ord::get_db_block]

# outline from the synthesized area, each flop counted at the size of its scan twin
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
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
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# the L is the 3:2 box less a quarter of its height over half its width, so it holds 7/8 of the box
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set box_area [expr {$core_area * 8.0 / 7.0}]
  set height [expr {sqrt($box_area / $width_over_height)}]
  set rows [expr {$height / $row_height}]
  set taps [expr {$core_area / $row_height / $tap_distance + 6 * $rows}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set height [expr {ceil($height / (4 * $row_height)) * 4 * $row_height}]
set width [expr {ceil($height * $width_over_height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height * 3 / 4}]
puts [format "outline: standard cells %.0f um2 (%.0f um2 of it scan flops' growth), macros %.0f um2, taps about %.0f um2" $cell_area $scan_growth $macro_area [expr {$taps * $tap_area}]]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um, L core %.0f um2" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]

set m $core_margin
set core_polygon [list $m $m [expr {$m + $width}] $m [expr {$m + $width}] [expr {$m + $notch_y}] \
  [expr {$m + $notch_x}] [expr {$m + $notch_y}] [expr {$m + $notch_x}] [expr {$m + $height}] $m [expr {$m + $height}]]
set die_polygon [list 0 0 [expr {$width + 2 * $m}] 0 [expr {$width + 2 * $m}] [expr {$notch_y + 2 * $m}] \
  [expr {$notch_x + 2 * $m}] [expr {$notch_y + 2 * $m}] [expr {$notch_x + 2 * $m}] [expr {$height + 2 * $m}] 0 [expr {$height + 2 * $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform/openRoad/make_tracks.tcl

# macros
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_memory {inst x y orientation} {
  global m site_width macro_y_grid
  set x [expr {ceil(($m + $x) / $site_width - 1e-6) * $site_width}]
  set y [snap [expr {$m + $y}] $macro_y_grid]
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

# pins
proc place_row {ports layer x0 y0 x1 y1} {
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die_top [expr {$height + 2 * $m}]
set die_right [expr {$width + 2 * $m}]
set link_pins [concat in_valid [bus in_pos 32] [bus in_data 192] in_credit]
place_row $link_pins $pin_layer_horizontal_edge [expr {$m + 4}] $die_top [expr {$m + $notch_x - 4}] $die_top
set stream_pins [concat out_tready out_tvalid out_tlast [bus out_tdata 64]]
place_row $stream_pins $pin_layer_vertical_edge $die_right [expr {$m + 4}] $die_right [expr {$m + $notch_y - 4}]
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set control_pins [concat clk rst_n scan_clk scan_mode scan_en $scan_pins ring_clk ring_rst_n \
  ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
place_row $control_pins $pin_layer_horizontal_edge [expr {$m + 4}] 0 [expr {$m + $control_pins_x_end}] 0

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

report_design_area
write_db $build/floorplan/scc.odb
write_def $build/floorplan/scc.def
