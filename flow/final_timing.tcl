# Final timing at one corner

# Time one corner in a session of its own
# With both corners loaded, the divided clock took the slow corner's latency up to its divider
# at the fast corner too, which moved fast-corner hold by 1.5 ps against the sign-off timing.
set corners $::env(TIMING_CORNER)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

add_shift_mode
read_spef $::env(TIMING_SPEF)
report_stage_timing final_$::env(TIMING_CORNER)
