source flow/settings.tcl
set ::clock_tree_built 1
open_scenes $build/route/scc.odb $build/route/scc.spef
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/eco

# cells on setup misses at the slow corner move from RVT to the LVT cell of the same footprint. The wires stay
# as routed, so the extracted parasitics still hold and only the GDS changes.
set_mode func
set swapped {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst getName] in $swapped} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [regexp {^(SDF|DFF|ICG)} $base]} {
        continue
      }
      set faster [$db findMaster "${base}_ASAP7_75t_L"]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        lappend swapped [$inst getName]
      }
    }
  }
}
puts "eco: [llength $swapped] cells from RVT to LVT"
set swap_file [open $reports/swapped.txt w]
puts $swap_file [join $swapped "\n"]
close $swap_file

# Every edit below runs in one incremental round: fillers out, every placed cell held, the edits, detailed placement
# of the new cells only, the touched nets' wires destroyed and routed again, fillers and supplies back. The edits
# script appends the names of the nets that it changed to the variable touched.
proc eco_round {edits} {
  global block reports route_threads threads fill_masters
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set touched {}
  eval $edits
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set_thread_count $threads
  filler_placement $fill_masters
  connect_supplies
  check_placement
}

# Input ports whose wire runs far from the pin. Setup repair replaces some of the pin buffers that buffer_ports put
# at the pins with one beside the port register, and in run 16 in_pos[0] then drove 93 um of wire from its pin (in_pos,
# in_valid, the ring inputs and rst_n from 18 to 93 um). The timing model lumps such a wire into the pin's
# capacitance and drives it with the chip's cell, so it read the hold of in_pos[0] 5.1 ps later than the flat
# timing. A buffer at the pin gives the wire back to a cell of the block, as buffer_ports meant. The clock pins keep
# their multiplexers at the pins, with no buffer on the pin nets.
set port_buffer_distance 15.0
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_ports {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set_mode func
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set far_ports {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  if {$far > $port_buffer_distance * $dbu} {
    set x [expr {min(max($px, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($py, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    lappend far_ports [list [$term getName] [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($far) / $dbu}]]
  }
}

# hold misses left after routing in any mode, and endpoints within 1 ps of one, which sign-off's own extraction
# read as a miss on run 13: a small buffer at each endpoint's pin, placed beside it with every other cell held, and
# only the touched nets routed again. A delay cell would break the setup of the endpoints seen so far, scan inputs
# timed against the link budget in func.
set eco_hold_margin 1.0
set ends {}
foreach mode $modes {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes [mode_scenes $mode] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
}
set_mode func
set hold_cell BUFx2_ASAP7_75t_R
set port_file [open $reports/port_buffers.txt w]
set hold_file [open $reports/hold_cells.txt w]
set edited [expr {[llength $far_ports] + [dict size $ends] > 0}]
if {$edited} {
  eco_round {
    # the port buffers first, since a hold end may lie on a port's net
    set index 0
    foreach item $::far_ports {
      lassign $item port net x y far
      insert_buffer -buffer_cell $::port_buffer_cell -net $net -location [list $x $y] \
        -buffer_name eco_port_$index -net_name eco_port_net_$index
      lappend touched $net eco_port_net_$index
      puts $::port_file [format "%s %.1f um eco_port_%d" $port $far $index]
      incr index
    }
    set index 0
    foreach name [dict keys $::ends] {
      set pin [get_pins $name]
      set net [get_full_name [get_nets -of_objects $pin]]
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::hold_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      lappend touched $net eco_hold_net_$index
      puts $::hold_file "$name eco_hold_$index"
      incr index
    }
  }
}
close $port_file
close $hold_file
puts "eco: [llength $far_ports] input ports driven from over $port_buffer_distance um, a buffer at each pin"
puts "eco: [dict size $ends] hold misses, a buffer on each"

write_db $build/eco/scc.odb
write_def $build/eco/scc.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/eco/scc.v

# parasitics of the new wires, after the checkpoint because the extraction drops the router's patches
if {$edited} {
  set unrouted [open $reports/unrouted.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      puts $unrouted [$net getName]
    }
  }
  close $unrouted
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/scc.spef
  read_spef $reports/scc.spef
  read_constraints
} else {
  file copy -force $build/route/scc.spef $reports/scc.spef
  file copy -force $build/route/unrouted.txt $reports/unrouted.txt
  file copy -force $build/route/drc.rpt $reports/drc.rpt
}

report_scenes $reports
report_modes $reports
