source flow/settings.tcl
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$build/final/scc.odb"}]
set views [expr {[info exists ::env(VIEWS_OUTPUT)] ? $::env(VIEWS_OUTPUT) : "$build/views"}]
file mkdir $views

# the views may run beside a sign-off run, so they keep to four threads
set_thread_count 4
read_layouts

if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  dict set corner_tags tt TT
  foreach file [corner_libraries [string tolower $corner]] {
    read_liberty $file
  }
  read_db $database
  read_spef $views/scc.spef

  # the model is written from the func constraints without the input drivers, because the chip drives
  # the pins with its own cells and a clock port's driver would be counted into every arc
  set func [open $func_sdc]
  set model_sdc [file tempfile model_sdc_name /tmp/scc_model.sdc]
  foreach line [split [read $func] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $func
  close $model_sdc
  set ::clock_tree_built 1
  read_sdc $model_sdc_name
  file delete $model_sdc_name

  write_timing_model -library_name scc_$corner $views/scc_$corner.lib
} else {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # outline
  set die [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point {expr {double($value) / $dbu}}
  }]
  puts "outline: die [join [lmap point $die {format {(%.3f %.3f)} {*}$point}]]"
  set core [$block getCoreArea]
  puts [format "outline: core box (%.3f %.3f) (%.3f %.3f), the die inset by %.3f um" \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] $core_margin]

  # netlist and parasitics, without fill and taps
  write_verilog -remove_cells [concat $fill_masters $tap_master] $views/scc.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/scc.spef

  # supply pins on the M9 straps, where the chip grid lands
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INOUT
    $term setSigType $type
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
          odb::dbBox_create $pin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          incr straps
        }
      }
    }
    $pin setPlacementStatus FIRM
    puts "supply pins: $name on $straps M9 straps"
  }
  write_verilog -include_pwr_gnd -remove_cells [concat $fill_masters $tap_master] $views/scc_power.v

  # the die polygon in bands of y, each with its spans of x
  set bands {}
  set ys [lsort -real -unique [lmap point $die {lindex $point 1}]]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2}]
    set crossings {}
    foreach start $die end [concat [lrange $die 1 end] [lrange $die 0 0]] {
      lassign $start xa ya
      lassign $end xb yb
      if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
        lappend crossings $xa
      }
    }
    foreach {x0 x1} [lsort -real $crossings] {
      lappend bands [list $x0 $y0 $x1 $y1]
    }
  }

  # the abstract writer closes every layer over the bounding box, the notch included. The obstructions are
  # cut back to the die polygon so that the notch stays free for the chip. M9 holds only the supply straps,
  # which are pins, and the pad layer above stays open for the chip's bumps.
  set open_layers {M9 Pad}
  set raw_channel [file tempfile raw_name /tmp/scc_abstract.lef]
  close $raw_channel
  write_abstract_lef -bloat_occupied_layers $raw_name

  set raw [open $raw_name]
  set lef [open $views/scc.lef w]
  set in_obstruction 0
  set layer ""
  set pins 0
  set closed {}
  while {[gets $raw line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "PIN"} {
      incr pins
    } elseif {$keyword eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $keyword eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && $keyword eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer in $open_layers} {
        continue
      }
      lappend closed $layer
    } elseif {$in_obstruction && $keyword eq "RECT"} {
      if {$layer in $open_layers} {
        continue
      }
      lassign [lrange $words 1 4] x0 y0 x1 y1
      foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        set left [expr {max($x0, $bx0)}]
        set bottom [expr {max($y0, $by0)}]
        set right [expr {min($x1, $bx1)}]
        set top [expr {min($y1, $by1)}]
        if {$left < $right && $bottom < $top} {
          puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
        }
      }
      continue
    } elseif {$in_obstruction} {
      error "abstract: no cut to the outline for an obstruction given as $keyword"
    }
    puts $lef $line
  }
  close $raw
  close $lef
  file delete $raw_name

  set ports [llength [$block getBTerms]]
  if {$pins != $ports} {
    error "abstract: $pins pins for $ports ports"
  }
  puts "abstract: $pins pins, obstructions on [join $closed { }] cut to [llength $bands] bands of the outline"
}
