source flow/settings.tcl
set_thread_count 4
set corner $::env(MEMORY_CORNER)
set output $::env(MEMORY_REPORT)

read_layouts
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(MEMORY_DATABASE)
source $platform/setRC.tcl
read_spef $::env(MEMORY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/scc_func.sdc
set block [ord::get_db_block]

# memory groups by master, the region table and label map by instance
proc memory_group {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram7_64x256 {return block_buffer}
    fakeregfile_64x64 {return histogram_bank}
    fakeram_256x64 {return previous_row}
    fakeram_256x128 {return resolved_class}
    fakeram7_2048x39 {
      return [expr {[string match *u_region_table* [$inst getName]] ? "region_table" : "label_map"}]
    }
  }
  error "[$inst getName] is no memory of the plan"
}

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# register clock pins and data ends, and the memories' inputs
set register_clocks {}
set memory_inputs {}
foreach pin [all_registers -clock_pins] {
  if {![string match fake* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    lappend register_clocks $pin
  }
}
set register_ends [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $memory_clock_pins} {
        lappend memory_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

set figures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group [memory_group $inst]
  set inputs {}
  set outputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name [[$iterm getMTerm] getName]
    if {$name in $memory_clock_pins} {
      lappend clocks $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set side [expr {$corner eq "ff" ? "min" : "max"}]
  set into [worst [find_timing_paths -path_delay $side -from $register_clocks -to $inputs -group_path_count 1]]
  set from [worst [find_timing_paths -path_delay $side -from $clocks -to $register_ends -group_path_count 1]]
  set between [worst [find_timing_paths -path_delay $side -from $clocks -to $memory_inputs -group_path_count 1]]
  set arrival [tcl::mathfunc::min {*}[lmap pin $clocks {get_property $pin arrival_${side}_rise}]]
  dict lappend figures $group [list $into $from $between $arrival]
}

proc smallest {rows index} {
  set values [lmap row $rows {expr {[lindex $row $index] eq "" ? [continue] : [lindex $row $index]}}]
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}

set report [open $output w]
puts $report "worst slack at $corner (ps) of paths from registers into each memory group, from it to registers and to memories, and its clock arrival"
puts $report [format "%-16s %6s %10s %10s %10s %16s" group macros into out between clock]
dict for {group rows} $figures {
  set clocks [lmap row $rows {lindex $row 3}]
  puts $report [format "%-16s %6d %10s %10s %10s %7.1f-%7.1f" $group [llength $rows] [smallest $rows 0] [smallest $rows 1] \
    [smallest $rows 2] [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
}
close $report
