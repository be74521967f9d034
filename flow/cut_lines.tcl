# Cut lines of a placed level

source flow/common.tcl

read_views
read_db $build/$::env(CUT_STAGE).odb
report_cut_lines $::env(CUT_STAGE) [level_cut_lines]
report_band_fill $::env(CUT_STAGE)
