source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] reports.tcl]

# run time of each step
set step_start [clock milliseconds]
proc step_time {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "eco time %-22s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# set of pins on each signal net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [$iterm getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

file delete $report_dir/eco_vt_swaps.txt
read_db $stage_dir/6_3_route.odb
read_timing
set_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics
# An ECO that extracted in its own session had every routed wire read as a violation by the
# detailed router, so the repair reads SPEF files: the sign-off command's for each corner, or the
# final report's extraction of the same database.
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)
set ::clock_tree_built 1
read_constraints flow
puts "eco slack before repair"
puts [slack_summary]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt
step_time read_and_parasitics

# cells and nets of the start
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins $block]

# clock nets split
# Sign-off bounds register clock slew at the typical corner (60 ps); on the routed clock nets, which
# are mostly wire, the slow corner read about 4% more, so 57 ps at the slow corner stays below it.
source [file join [file dirname [info script]] clock_split.tcl]
set clock_slew_bound [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 57.0}]
split_clock_nets $block $clock_slew_bound eco
step_time clock_split

# repair
# New nets have no parasitics in the SPEF, so they are timed without wire (EST-0027). Setup and hold
# are repaired to zero slack by default: the margin belongs to the stages before detailed routing,
# since each change here costs a detailed-routing run of about two hours on this block.
global_route -start_incremental
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4*}]
repair_design
repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
step_time repair

# hold between the core and control trees
# Every register access crosses between core_clk and ctrl_clk, and on the tenth route the worst hold
# at FF lay on those crossings (the register read data, core to control, +9.4 ps after routing where
# the global routes had read +22.9 ps). Where the worst hold at FF from core_clk to ctrl_clk is
# below ECO_CROSSING_HOLD (ps), the delay buffers at the control root go from LVT to SLVT, one at a
# time from the port, each taking about 1.3 ps off the control tree at FF and 3.7 ps at SS. A swap
# is taken back, and the step ends, where it would bring the hold from ctrl_clk to core_clk below
# the same bound or the control tree's mean arrival at SS more than 20 ps ahead of the core tree's
# (the specification allows 30). A swap keeps every pin and wire, so it is made in place with the
# stage's other threshold-voltage swaps.
proc crossing_hold {from to} {
    set path [lindex [find_timing_paths -path_delay min -scenes ff -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1] 0]
    if {$path eq ""} {
        error "eco: no hold path from $from to $to at FF"
    }
    get_property $path slack
}

proc control_lead {} {
    expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival ctrl_clk ss]}
}

if {[info exists ::env(ECO_CROSSING_HOLD)]} {
    set bound $::env(ECO_CROSSING_HOLD)
    set chain {}
    set net [[$block findBTerm ctrl_clk] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match clock_delay_* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    puts [format "eco: crossing hold at FF %.2f ps core to control, %.2f ps control to core, control lead %.1f ps at SS, bound %.1f ps, %d delay buffers at the control root" \
        [crossing_hold core_clk ctrl_clk] [crossing_hold ctrl_clk core_clk] [control_lead] $bound [llength $chain]]
    set swapped 0
    foreach inst $chain {
        if {[crossing_hold core_clk ctrl_clk] >= $bound} break
        set before [[$inst getMaster] getName]
        if {![string match *_75t_L $before]} continue
        set after [string map {_75t_L _75t_SL} $before]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$after] 0]
        set back [crossing_hold ctrl_clk core_clk]
        if {$back < $bound || [control_lead] > 20.0} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$before] 0]
            puts [format "eco: %s to %s taken back (control to core %.2f ps, control lead %.1f ps)" [$inst getName] $after \
                $back [control_lead]]
            break
        }
        incr swapped
        puts [format "eco: %s to %s, crossing hold at FF %.2f ps core to control, %.2f ps control to core, control lead %.1f ps at SS" \
            [$inst getName] $after [crossing_hold core_clk ctrl_clk] $back [control_lead]]
    }
    puts "eco: $swapped delay buffers at the control root into SLVT"
    step_time crossing_hold
}
# setup margin by threshold voltage (ECO_SETUP_VT)
# The hold buffers of the global-route hold margin sit on paths near setup, and the repair above
# stops at zero slack. Each combinational LVT cell on a path at SS within ECO_SETUP_VT (ps) of setup
# goes to the SLVT flavour of the same cell, in place. Hold buffers, clock cells and sequential cells
# stay. A cell is left alone where a pin of it is within ECO_SETUP_VT_HOLD (ps) of hold, since a
# faster cell takes hold margin from the paths through it, and a swap is taken back where a pin of the
# cell then lies within ECO_SETUP_VT_HOLD_FLOOR (ps) of hold. A pin's hold is the worst over both
# corners, which is FF's on this block. Rounds go on while a round swaps a cell.
# The flow constraints hold no mode's case values, so the paths found here cover every mode.
proc setup_ss {} {
    expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}
}

proc hold_ff {} {
    expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}
}

# worst hold slack over a cell's signal pins, in ps (a pin's slack_min is in the library's unit, ps)
proc pin_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# cell of a path point's output pin, or NULL for a port
proc point_inst {point} {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
        return NULL
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
        return NULL
    }
    $db_pin getInst
}

# LVT cells that may go to SLVT for setup: combinational, not a hold buffer, not on a clock net
proc setup_candidate {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name] || [$master isSequential] || [$master isBlock]} {
        return ""
    }
    if {[string match HB* $name] || [string match ICG* $name] || [string match hold* [$inst getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set faster [get_lib_cells -quiet */[string range $name 0 end-1]SL]
    if {![llength $faster]} {
        return ""
    }
    return [lindex $faster 0]
}

if {[info exists ::env(ECO_SETUP_VT)]} {
    set setup_bound $::env(ECO_SETUP_VT)
    set cell_hold [expr {[info exists ::env(ECO_SETUP_VT_HOLD)] ? $::env(ECO_SETUP_VT_HOLD) : 16.0}]
    set hold_floor [expr {[info exists ::env(ECO_SETUP_VT_HOLD_FLOOR)] ? $::env(ECO_SETUP_VT_HOLD_FLOOR) : 12.0}]
    puts [format "eco: setup at SS %.2f ps, hold at FF %.2f ps, setup bound %.1f ps, cell hold bound %.1f ps, hold floor %.1f ps" \
        [setup_ss] [hold_ff] $setup_bound $cell_hold $hold_floor]
    set setup_swapped [dict create]
    set setup_kept [dict create]
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 10 \
            -slack_max $setup_bound -sort_by_slack]
        # cells of every path first, then the swaps: a swap invalidates the paths found before it
        set chosen [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [point_inst $point]
                if {$inst eq "NULL"} continue
                set name [$inst getName]
                if {[dict exists $chosen $name] || [dict exists $setup_kept $name]} continue
                set faster [setup_candidate $inst]
                if {$faster eq ""} continue
                dict set chosen $name [list $inst [[$inst getMaster] getName] $faster]
            }
        }
        set swapped_now {}
        set held 0
        dict for {name item} $chosen {
            lassign $item inst before faster
            if {[pin_hold $inst] < $cell_hold} {
                dict set setup_kept $name 1
                incr held
                continue
            }
            replace_cell [get_cells $name] $faster
            dict set setup_swapped $name $before
            lappend swapped_now $name
        }
        # A swap is taken back where a pin of the cell now lies within the floor of hold: a pin's
        # slack_min is the worst hold of every path through it. Taking a swap back only slows
        # paths, so one pass leaves every kept swap above the floor.
        set back 0
        foreach name $swapped_now {
            set inst [$block findInst $name]
            if {[pin_hold $inst] >= $hold_floor} continue
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $setup_swapped $name]] 0]
            dict unset setup_swapped $name
            dict set setup_kept $name 1
            incr back
        }
        puts [format "eco: setup round %d, %d paths within %.1f ps, %d cells to SLVT, %d left for hold, %d taken back, setup at SS %.2f ps, hold at FF %.2f ps" \
            $round [llength $paths] $setup_bound [expr {[llength $swapped_now] - $back}] $held $back [setup_ss] [hold_ff]]
        if {[llength $swapped_now] == $back} break
    }
    puts "eco: [dict size $setup_swapped] cells into SLVT for setup"
    if {[setup_ss] < $setup_bound} {
        puts [format "eco: setup at SS %.2f ps stays below the bound of %.1f ps" [setup_ss] $setup_bound]
    }
    step_time setup_vt
}
puts "eco slack after repair, new nets without wire"
puts [slack_summary]

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# threshold-voltage swaps in place (ECO_VT_IN_PLACE)
# An LVT and an SLVT cell of one name differ only in implant layers, so a swap keeps every pin and
# wire and needs no routing. Incremental routing has not ended clean on this block.
set in_place {}
if {[info exists ::env(ECO_VT_IN_PLACE)]} {
    set others {}
    foreach inst $resized {
        set before [dict get $masters [$inst getName]]
        set after [[$inst getMaster] getName]
        if {[string map {_75t_SL _75t_L} $before] eq [string map {_75t_SL _75t_L} $after]} {
            lappend in_place $inst
        } else {
            lappend others $inst
        }
    }
    set resized $others
    puts "eco: [llength $in_place] of the resized cells changed threshold voltage only, in place"
}

# nets to route again: new nets, nets whose pins changed, and every net on a new or resized cell
set pins_after [net_pins $block]
set reroute {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend reroute $name
    }
}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend reroute [$net getName]
        }
    }
}
set reroute [lsort -unique $reroute]

# The swaps are listed for flow/eco_vt.tcl, which makes them on the routed database in a session of
# its own: in this one the resizer took the wires off the swapped cells' nets (three opens at sign-off).
if {![llength $reroute] && [llength $in_place]} {
    set handle [open $report_dir/eco_vt_swaps.txt w]
    foreach inst $in_place {
        puts $handle "[$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
    }
    close $handle
    puts "eco: no net to route again, [llength $in_place] cells to swap in place (eco_vt_swaps.txt)"
    exit
}
if {![llength $reroute]} {
    puts "eco: nothing to repair, 6_3_route is copied through"
    # file copy keeps the source's date, which lies before the stage stamp's, so each later make
    # ran the stage again and rewrote 6_final while other targets read it: the copies get the time now
    foreach suffix {odb def v} {
        file copy -force $stage_dir/6_3_route.$suffix $stage_dir/6_final.$suffix
        file mtime $stage_dir/6_final.$suffix [clock seconds]
    }
    exit
}

# legalise
# only new and resized cells move; every other cell is locked and gets its status back after
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [concat $added $resized] {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement
step_time legalise

# old wires of the changed nets
foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# global route
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
step_time global_route

# detailed route
# The router's schedule rips up every net of every tile at its 17th iteration, guides or not, so the
# repair stops before that and fails on what is left.
detailed_route -output_drc $report_dir/route_drc_eco.rpt -verbose 1 -droute_end_iter 16
set report [open $report_dir/route_drc_eco.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations router violations at the end"
step_time detailed_route
if {$violations} {
    error "detailed routing of the eco ends with $violations violations, see $report_dir/route_drc_eco.rpt"
}
set antennas [check_antennas -report_file $report_dir/antennas_eco.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after the eco"
}

# fill, then database, DEF and netlist, written before any extraction
filler_placement $fillers
global_connect
check_placement
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/6_final.v
step_time fill_and_write

# slack on the routed result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_3_eco.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $stage_dir/6_3_eco.spef
}
puts "eco slack after routing, extracted"
puts [slack_summary]
step_time extraction
