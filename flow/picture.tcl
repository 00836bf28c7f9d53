set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# the cells that a list names alone, with the macros, and no wires
set options {}
if {[info exists ::env(PICTURE_CELLS)]} {
  set input [open $::env(PICTURE_CELLS)]
  set kept {}
  foreach line [split [string trim [read $input]] "\n"] {
    dict set kept [lindex $line 0] 1
  }
  close $input
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
}

# cells and macros over the outline, without the supply straps
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$options $image
