source flow/settings.tcl
open_stage $build/pdn/scc.odb $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# every QN flop becomes the scan flop of the same size, with SE on scan_en and SI open until stitching
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} $master -> flop suffix]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $flop]$suffix"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
connect_supplies
puts "scan swap: $swapped flops"

foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    error "[$inst getName] was not swapped"
  }
}

write_db $build/scan_swap/scc.odb
write_def $build/scan_swap/scc.def
