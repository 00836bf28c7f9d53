# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner, flops and clock gates first for the time unit
set vts {RVT LVT}
if {[info exists env(SYNTH_SLVT)] && $env(SYNTH_SLVT)} {
  lappend vts SLVT
}
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}

# memories last
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# only QN flops, so each one has a scan twin of the same size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICGx*DC*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top scc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/scc.v
