set eco_build build/scc_eco

# cells of release 1.1, held through every legalization of the ECO
set start_cell_list $eco_build/start/cells.txt

proc hold_start_cells {} {
  global block start_cell_list
  set input [open $start_cell_list]
  set held 0
  foreach name [split [string trim [read $input]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  close $input
  return $held
}

proc release_start_cells {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# new registers hang on leaf buffers beside the leaves of these registers, first match
set eco_clock_families {
  {u_output.cnt_*} {u_output.cnt_blocks*}
  {u_output.sent_*} {u_output.sent_unlabeled*}
  {u_regs.snap_hold*} {u_regs.snap_hold*}
  {u_regs.snap_*} {u_regs.snap_blocks*}
  {u_ring.*_sampled*} {u_ring.in_valid*}
}
set eco_leaf_sinks 20

# new nets longer than this get repeaters before routing
set eco_repeater_length 60.0
set eco_repeater_cell BUFx4f_ASAP7_75t_R

set eco_hold_margin 4.0
set eco_hold_cell BUFx2_ASAP7_75t_R
# what one hold buffer gains at FF once routed, below its own delay of about 20 ps because its wire replaces part of
# the old one
set eco_hold_step 12.0
set eco_setup_margin 30
set eco_route_setup_margin 10

# counter bits that capture a buffer later than the rest, and the buffer
set eco_late_registers {^u_output\.cnt_(text|graphics|video)\\\[(8|9|1[0-9]|2[0-3])\\\]}
set eco_clock_delay_cell BUFx4_ASAP7_75t_L
set eco_clock_delay_stages 2
