# Trace of the global route stage's hold padding: the stage's own first steps are run again from the clock tree
# checkpoint, and the ends within the route hold margin are counted, by scene, after the first global route, after
# the design-rule repair and after the setup repair, that is, just before the stage's hold repair.
# Output: one TSV a step (end, slack, arrival, required, start, scene) and a summary line a step and scene.
source flow/settings.tcl
set ::clock_tree_built 1
set output $::env(TRACE_OUTPUT)
file mkdir $output
open_scenes $::env(TRACE_DATABASE)

proc dump {step} {
  global output route_hold_margin
  set file [open $output/$step.tsv w]
  puts $file "end\tslack\tarrival\trequired\tstart\tscene"
  set counts {}
  foreach mode $::modes {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      set ends 0
      set scan_ins 0
      set misses 0
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
          -slack_max $route_hold_margin] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        puts $file [join [list $end $slack [get_property $path arrival] [get_property $path required] \
          [get_full_name [get_property $path startpoint]] $scene] \t]
        incr ends
        if {[string match */SI $end]} { incr scan_ins }
        if {$slack < 0} { incr misses }
      }
      puts [format "trace: %-13s %-8s %5d ends under the %.1f ps margin, %4d of them scan inputs, %4d missing hold" \
        $step $scene $ends $route_hold_margin $scan_ins $misses]
    }
  }
  set_mode func
  close $file
}

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
dump first_route
global_route -start_incremental
repair_design_rules
dump design_rules
repair_timing -setup
dump setup_repair
