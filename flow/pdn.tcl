source flow/settings.tcl
open_stage $build/floorplan/scc.odb $func_sdc

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps from M5 up to M9. M5 crosses the rails, so its pitch sets how far a cell's current runs
# along the thin rails to a via stack: at half the strap pitch the worst VDD drop fell from 1.86% to 1.33%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch [expr {$strap_pitch / 2}] -offset 1.0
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

# memories take their M4 supply pins from straps of their own on M5 and M6, which reach the core's M7
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsearch -all -inline -not $macro_masters $dense_grid_macro] -halo $halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid memories -layer M6 -width 0.288 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

# each histogram bank draws about 6.5 mW at the workload from 8.36 x 28 um, and four of them stand side by side
# at the engine columns' inner edge, so their grid is dense up to M7 and joins M8 directly
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $dense_grid_macro -halo $halo
add_pdn_stripe -grid banks -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid banks -layer M6 -width 0.576 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch 2.16 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# feed points: one bump pad of each supply every fourth M9 strap pair and every feed pitch along the straps, with
# a pad column over the engine columns' inner edge, where the histogram banks meet. A pad spans two straps of its
# net, and it is given as points along both straps under it.
set dbu [[ord::get_db_block] getDefUnits]
set feeds [open $build/pdn/power_sources.toml w]
set bank_edge_x [expr {$core_margin + $engine_width}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set first 0
  foreach strap $straps {
    if {([lindex $strap 0] + [lindex $strap 2]) / 2.0 / $dbu < $bank_edge_x} {
      set first [lsearch -exact $straps $strap]
    }
  }
  set points {}
  for {set index [expr {$first % $feed_strap_step}]} {$index + 1 < [llength $straps]} {incr index $feed_strap_step} {
    lassign [lindex $straps $index] x0 y0 x1 y1
    for {set y [expr {$y0 / double($dbu) + $feed_pitch / 2}]} {$y < $y1 / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
      foreach strap [lrange $straps $index [expr {$index + 1}]] {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        set x [expr {($strap_x0 + $strap_x1) / 2.0 / $dbu}]
        foreach offset $feed_pad_offsets {
          set point_y [expr {$y + $offset}]

          # a strap that ends at the notch or the core edge takes only the points that lie on it
          if {$point_y > $strap_y0 / double($dbu) + 1.0 && $point_y < $strap_y1 / double($dbu) - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
          }
        }
      }
    }
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
  puts "feed points: $net [llength $points] on [llength $straps] M9 straps"
}
close $feeds

write_db $build/pdn/scc.odb
write_def $build/pdn/scc.def
