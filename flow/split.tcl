source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] reports.tcl]

# register clock nets split, ahead of global routing, in a session of its own
# On the sixth route two gated return-slot trees ended with 64 registers on one BUFx24 each, after
# the tree stage moved their late port registers up one buffer, and sign-off read 76.3 ps of clock
# slew at TT against 60 ps. Nets over the bound get a second buffer for their far half here, on the
# placement estimates, which read those two nets at 45 ps at the slow corner; the ECO stage splits
# any that are still over after routing. Done in the global-route session, after an estimate, the
# edits left nets that the next repair_design refused (EST-0104, inconsistent parasitics state).
read_db $stage_dir/5_cts.odb
read_timing
set_parasitics
set ::clock_tree_built 1
read_constraints flow
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_split.tcl]
set clock_slew_bound [expr {[info exists ::env(GRT_CLOCK_SLEW)] ? $::env(GRT_CLOCK_SLEW) : 40.0}]
estimate_parasitics -placement
split_clock_nets $block $clock_slew_bound grt
detailed_placement
check_placement
write_db $stage_dir/5_1_clock_split.odb
