set clock_report [open $reports/clock.rpt w]

# insertion delay and skew by mode, corner and clock
foreach {mode clocks} {func {clk ring_clk} shift {scan_clk}} {
  set_mode $mode
  foreach corner $corners {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach clock $clocks {
      puts $clock_report "== $mode $corner $clock"
      foreach command [list "report_clock_latency -clock $clock -scenes $scene -digits 1" \
        "report_clock_skew -clock $clock -scenes $scene -digits 1" "report_clock_skew -hold -clock $clock -scenes $scene -digits 1"] {
        with_output_to_variable text $command
        puts $clock_report [string trim $text]
      }
    }
  }
}
set_mode func

# tree cells, counted by the nets they drive
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
puts $clock_report "clock tree cells: $tree_cells"

if {[file exists $reports/hold_buffers.txt]} {
  set hold_file [open $reports/hold_buffers.txt]
  set hold_count [llength [split [string trim [read $hold_file]] "\n"]]
  close $hold_file
  puts $clock_report "hold buffers: $hold_count"
}
close $clock_report
