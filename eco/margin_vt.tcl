source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

set eco_dir $::env(ECO_DIR)

set step_start [clock milliseconds]
proc step_time {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "margin time %-24s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# Setup margin on the routed ECO, by threshold voltage in place
# Routing the whole ECO placement again moves setup and hold by a few picoseconds either way, so
# setup is repaired here, on the routed database and its own extraction. Each combinational cell
# on a path below the setup bound goes from the LVT to the SLVT flavour of the same cell, whose
# layout differs only in the implant layers: no wire, pin or place changes, and the database is
# not routed again. A cell is left alone where the FF hold slack at any of its pins is below the
# hold bound, since a faster cell takes hold margin from the paths through it.
read_db $eco_dir/7_margin_routed.odb
read_timing
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner [sta::scenes] {
    read_spef -corner $corner $eco_dir/7_margin_routed.spef
}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set setup_bound [expr {[info exists ::env(ECO_VT_SETUP)] ? $::env(ECO_VT_SETUP) : 16.0}]
set hold_bound [expr {[info exists ::env(ECO_VT_HOLD)] ? $::env(ECO_VT_HOLD) : 16.0}]
puts "margin vt: func slack before, setup bound $setup_bound ps, hold bound $hold_bound ps"
puts [slack_summary]
step_time read

# worst hold slack at FF over a cell's pins, in ps
proc hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swapped {}
set kept {}
# One pass: swaps only speed cells up, and timing queried between swaps in one session went wrong
# (a setup slack of -549 ps that a fresh session with the same swaps did not see). The result is
# timed again in sessions of its own by the final reports and by sign-off.
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 10 \
    -slack_max $setup_bound -sort_by_slack]
# cells first, then swaps: a swap invalidates the paths found before it
set candidates {}
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential]} continue
        if {[lsearch -exact $kept [$inst getName]] >= 0} continue
        dict set candidates [$inst getName] $master
    }
}
# hold of every candidate first, then the swaps
set chosen {}
dict for {name master} $candidates {
    set faster [$db findMaster [string range $master 0 end-1]SL]
    if {$faster eq "NULL"} continue
    set hold [expr {[hold_slack [$block findInst $name]] * 1e12}]
    if {$hold < $hold_bound} {
        lappend kept $name
        puts [format "margin vt: %s %s kept, hold %.2f ps at FF" $name $master $hold]
        continue
    }
    lappend chosen [list $name $master $faster]
}
foreach item $chosen {
    lassign $item name master faster
    [$block findInst $name] swapMaster $faster
    lappend swapped [list $name $master [$faster getName]]
}
puts "margin vt: [llength $paths] paths under $setup_bound ps, [llength $chosen] cells to SLVT"
step_time swap

puts "margin vt: func slack after, [llength $swapped] cells to SLVT"
puts [slack_summary]
puts [slvt_share]
set handle [open $eco_dir/reports/margin_vt.txt w]
foreach item $swapped {
    puts $handle [join $item " "]
}
close $handle
set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
if {$setup < $setup_bound} {
    error [format "setup at SS stays at %.2f ps, below %.2f ps" $setup $setup_bound]
}

# database, DEF and netlist, with the fill of the routed database
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $eco_dir/7_margin.odb
write_def $eco_dir/7_margin.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $eco_dir/7_margin.v
step_time write
