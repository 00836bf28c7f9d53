source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
open_scenes $eco_build/route/scc.odb $eco_build/route/scc.spef
set block [ord::get_db_block]
set reports $eco_build/repair

# the ECO's own nets: made by the change stage or by its repair, or changed by it
set eco_nets {}
set input [open $eco_build/change/touched.txt]
foreach name [split [string trim [read $input]] "\n"] {
  dict set eco_nets $name 1
}
close $input
set eco_cells {}
set input [open $eco_build/change/cells.txt]
foreach line [split [string trim [read $input]] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  dict set eco_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_nets [$net getName] 1
    }
  }
}
close $input

# one incremental round: setup of the ECO's paths on the extracted parasitics, then hold, with every cell of
# release 1.1 held and out of the repairs' reach
hold_start_cells
foreach name [dict keys $eco_cells] {
  [$block findInst $name] setPlacementStatus PLACED
}
global_route -start_incremental
set touched {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $eco_cells [$inst getName]]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $eco_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}}]
}
set masters {}
foreach name [dict keys $eco_cells] {
  dict set masters $name [[[$block findInst $name] getMaster] getName]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin $eco_route_setup_margin -skip_last_gasp
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name]}]
  if {!$changed && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set changed 1
    incr resized
  }
  if {$changed} {
    dict set eco_cells $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
        dict set eco_nets [$net getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco repair: setup repair resized $resized cells of the ECO and added [expr {[dict size $eco_cells] - [dict size $masters]}]"

# hold misses after routing, and ends within the margin, on the ECO's nets: a small buffer at the end's pin. An end
# of release 1.1's own nets under the margin is reported and left, since it was met before the ECO.
set ends {}
set foreign {}
foreach mode $modes {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes [mode_scenes $mode] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $eco_nets $net]} {
      dict set ends [get_full_name $pin] [get_property $path slack]
    } else {
      dict set foreign [get_full_name $pin] [get_property $path slack]
    }
  }
}
set_mode func
set output [open $reports/hold_outside.txt w]
dict for {pin slack} $foreign {
  puts $output [format "%s %.2f" $pin $slack]
}
close $output
puts "eco repair: [dict size $ends] hold ends on ECO nets, [dict size $foreign] on nets of release 1.1"

set hold_file [open $reports/hold_cells.txt w]
set index 0
if {[dict size $ends] > 0} {
  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set slack [dict get $ends $name]
    set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_step)))}]
    lappend touched $net
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_fix_hold_$index -net_name eco_fix_hold_net_$index
      lappend touched eco_fix_hold_net_$index
      puts $hold_file [format "%s %.2f eco_fix_hold_%d" $name $slack $index]
      incr index
    }
  }
}
close $hold_file
set classes {}
dict for {name slack} $ends {
  set pin [lindex [split $name /] end]
  dict incr classes [expr {$pin eq "SI" ? "scan input" : ($pin eq "D" ? "register data" : "other")}]
}
puts "eco repair: hold buffers by class: $classes"
if {[llength $touched] > 0} {
  detailed_placement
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
} else {
  file copy -force $eco_build/route/drc.rpt $reports/drc.rpt
}
release_start_cells

# fill, then every new cell on the supplies
filler_placement $fill_masters
connect_supplies
check_placement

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

write_db $eco_build/repair/scc.odb
write_def $eco_build/repair/scc.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_build/repair/scc.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/scc.spef
read_spef $reports/scc.spef
read_constraints
report_scenes $reports
report_modes $reports
