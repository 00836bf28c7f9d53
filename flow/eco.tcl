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

write_db $build/eco/scc.odb
write_def $build/eco/scc.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/eco/scc.v
file copy -force $build/route/scc.spef $reports/scc.spef
file copy -force $build/route/unrouted.txt $reports/unrouted.txt
file copy -force $build/route/drc.rpt $reports/drc.rpt

report_scenes $reports
report_modes $reports
