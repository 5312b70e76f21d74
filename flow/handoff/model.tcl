# Timing view of the routed top at one corner, with its clock tree and the tiles' own trees

source [file join [file dirname [info script]] level.tcl]
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)/${level}_$corner.lib
