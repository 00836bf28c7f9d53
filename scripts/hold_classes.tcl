source flow/settings.tcl
set_thread_count 4
set ::clock_tree_built 1
set output_file $::env(HOLD_OUTPUT)

# hold buffer lists, stage and file in pairs, each line an instance and its master
set listed {}
foreach {stage file} $::env(HOLD_LISTS) {
  if {![file readable $file]} {
    error "hold buffers of $stage: no list $file"
  }
  set input [open $file]
  set number 0
  foreach line [split [read $input] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "$file:$number: not an instance and a master: $line"
    }
    lappend listed [list $stage {*}$line]
  }
  close $input
}
if {[llength $listed] == 0} {
  error "no hold buffers listed in $::env(HOLD_LISTS)"
}

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  open_scenes $::env(HOLD_DATABASE) $::env(HOLD_SPEF)
} else {
  open_scenes $::env(HOLD_DATABASE)
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# a later stage's repair may remove a buffer, which then still counts, found in the DEF of the stage that listed it
proc stage_components {stage} {
  global build stage_names
  if {![dict exists $stage_names $stage]} {
    set file $build/$stage/scc.def
    if {![file readable $file]} {
      error "hold buffers of $stage: no $file to look up removed buffers in"
    }
    set input [open $file]
    set names {}
    set inside 0
    while {[gets $input line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
        dict set names [string map {\\ {}} $name] 1
      }
    }
    close $input
    dict set stage_names $stage $names
  }
  dict get $stage_names $stage
}

set stage_names {}
set missing {}
set removed {}
foreach item $listed {
  lassign $item stage name master
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {[dict exists [stage_components $stage] [string map {\\ {}} $name]]} {
    dict set removed $name 1
  } else {
    lappend missing "$name ($stage)"
  }
}
if {[llength $missing] > 0} {
  error "listed hold buffers neither in $::env(HOLD_DATABASE) nor in their stage's DEF ([llength $missing]): [join [lrange $missing 0 9] {, }]"
}

proc is_buffer {master} {
  regexp {^(BUF|HB|INV)} $master
}

# memory groups by master, the two tables of one master by instance name
set memory_groups {
  fakeram7_64x256 {SRAM block buffer}
  fakeregfile_64x64 {SRAM histogram bank}
  fakeram_256x64 {SRAM previous row}
  fakeram_256x128 {SRAM resolved class}
}

proc memory_class {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_2048x39"} {
    if {[string match *u_region_table* [$inst getName]]} {
      return {SRAM region table}
    }
    if {[string match *u_label_map* [$inst getName]]} {
      return {SRAM label map}
    }
    return "other: $master [$inst getName]"
  }
  if {[dict exists $::memory_groups $master]} {
    return [dict get $::memory_groups $master]
  }
  return "other: $master"
}

# loads of a net, through buffers and inverters, as the input terms and ports that end the walk
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [is_buffer [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# the class that an end of the walk decides alone, or none
proc load_class {term} {
  if {[string match *dbBTerm* $term]} {
    return ""
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [memory_class $inst]
  }
  if {[[$term getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
    return {scan shift}
  }
  return ""
}

# the clock group of a register: the nearest clock gate above its clock pin, or the cell that ends the tree
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list ungated [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![is_buffer $master]} {
      return [list ungated [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {ungated none}
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in [concat CLK $::memory_clock_pins]} {
      return $iterm
    }
  }
  return "NULL"
}

proc sta_inst {pin} {
  [ord::get_db_block] findInst [get_full_name [get_property $pin instance]]
}

# the class of a hold path from its ends: memory or scan input, input port, then the clock groups
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return {other: output ports}
  }
  set capture [sta_inst $end]
  if {[[$capture getMaster] isBlock]} {
    return [memory_class $capture]
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return {scan shift}
  }
  if {[get_property $start is_port]} {
    return {input ports}
  }
  set launch [sta_inst $start]
  set launch_clock [$launch findITerm [get_property $start lib_pin_name]]
  if {[get_property $start lib_pin_name] ni [concat CLK $::memory_clock_pins]} {
    set launch_clock [clock_iterm $launch]
  }
  set capture_clock [clock_iterm $capture]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    return {other: no register clock pin}
  }
  set from [clock_group $launch_clock]
  set to [clock_group $capture_clock]
  if {$from eq $to} {
    return [expr {[lindex $from 0] eq "gate" ? {other: within one gated group} : {other: between ungated registers}}]
  }
  if {[lindex $from 0] eq "gate" || [lindex $to 0] eq "gate"} {
    return {between gated groups}
  }
  return {other: between the clk and ring_clk trees}
}

# classes from the loads first; a buffer whose loads leave the class open is judged by its worst hold path
set rows {}
set timed {}
foreach item $listed {
  lassign $item stage name master
  if {[dict exists $removed $name]} {
    dict set rows [list $stage $name] [list $master {removed by a later stage} - - - {}]
    continue
  }
  set inst [$block findInst $name]
  set ends {}
  set classes {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach term [loads [$output getNet]] {
        lappend ends [term_name $term]
        dict set classes [load_class $term] 1
      }
    }
  }
  set ends [lsort -unique $ends]
  set classes [dict keys $classes]
  if {[llength $classes] == 1 && [lindex $classes 0] ne ""} {
    dict set rows [list $stage $name] [list $master [lindex $classes 0] loads "" "" $ends]
  } else {
    dict set rows [list $stage $name] [list $master "" "" "" "" $ends]
    lappend timed $name
  }
}
puts "hold classes: [expr {[llength $listed] - [llength $timed]}] buffers by their loads, [llength $timed] by their worst hold path"

set worst {}
foreach mode $modes {
  set_mode $mode
  set scenes [mode_scenes $mode]
  foreach name $timed {
    set pin [get_pins -quiet "$name/Y"]
    if {$pin eq ""} {
      error "$name: no output pin Y in the timing graph"
    }
    foreach path [find_timing_paths -path_delay min -through $pin -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $mode [path_class $path] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
set_mode func

dict for {key row} $rows {
  set name [lindex $key 1]
  if {[lindex $row 1] ne ""} {
    continue
  }
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack mode class start end
    set row [list [lindex $row 0] $class [format "%s %.1f" $mode $slack] $start $end [list $end]]
  } else {
    lset row 1 {other: no timed hold path}
  }
  dict set rows $key $row
}

set output [open $output_file.new w]
puts $output [join {stage instance master class judged start end ends} "\t"]
dict for {key row} $rows {
  lassign $key stage name
  lassign $row master class judged start end ends
  puts $output [join [list $stage $name $master $class $judged $start $end [join $ends " "]] "\t"]
}
close $output
file rename -force $output_file.new $output_file
puts "hold classes: [dict size $rows] buffers written to $output_file"
