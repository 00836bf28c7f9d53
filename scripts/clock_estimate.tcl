source flow/settings.tcl
source flow/clock_plan.tcl
set corner $::env(CLOCK_CORNER)

# clk arrivals by region at one corner from placement estimates, for layouts before routing
read_layouts
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(CLOCK_DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/scc_func.sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set regions [sink_regions [floorplan_quantities]]

set arrivals {}
set registers {}
foreach pin [all_registers -clock $clock_port_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {[string match ICG* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {[string match fake* $master]} {
    dict lappend arrivals memories $arrival
    continue
  }
  lassign [inst_center [$block findInst [get_full_name $cell]]] x y
  dict lappend arrivals [region_of $regions $x $y] $arrival
  lappend registers $arrival
}

proc line {name values} {
  format "%-14s %6d %8.1f %8.1f %8.1f" $name [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}
puts "clk arrival at $corner by region (ps): pins, first, mean, last"
dict for {region values} $arrivals {
  puts [line $region $values]
}
puts [line registers $registers]
puts [format "skew %.1f ps" [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
