# refused with: net rst_n reaches a clock pin but is not a clock net
# a register of the region find step clocked from the reset input
set flop [[ord::get_db_block] findInst [get_full_name [get_cells {u_labeler.u_region_find.root_video[6]$_DFFE_PP_}]]]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[ord::get_db_block] findBTerm rst_n] getNet]
