source flow/settings.tcl
open_stage $build/floorplan/scc.odb $func_sdc

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps from M5 up to M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $strap_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays here break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories take their M4 supply pins from the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# feed points on every fourth M9 strap of each supply, one bump pitch apart
set dbu [[ord::get_db_block] getDefUnits]
set feeds [open $build/pdn/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set points {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 y0 x1 y1
    if {$index % $feed_strap_step == 0} {
      set x [expr {($x0 + $x1) / 2.0 / $dbu}]
      for {set y [expr {$y0 / double($dbu) + $feed_pitch / 2}]} {$y < $y1 / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    incr index
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
  puts "feed points: $net [llength $points] on [llength $straps] M9 straps"
}
close $feeds

write_db $build/pdn/scc.odb
write_def $build/pdn/scc.def
