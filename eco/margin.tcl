source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

set eco_dir $::env(ECO_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set memory_slew_bound $::env(ECO_MEMORY_SLEW)

# run time of each step
set step_start [clock milliseconds]
proc step_time {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "margin time %-24s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] {$iterm getName}]
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_slew {iterm} {
    set pin [pin_of $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# release 1.0 with its extracted parasitics
read_db $stage_dir/6_final.odb
read_timing
set_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef -corner ss $stage_dir/6_final.spef
read_spef -corner ff $stage_dir/6_final.spef
set ::clock_tree_built 1
read_constraints flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4*}]
puts "margin slack of release 1.0"
puts [slack_summary]
step_time read

# start state
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set masters [dict create]
set places [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fillers [[$inst getMaster] getName]] >= 0} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    dict set status [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental
step_time start

# memory clock drivers
# Each memory's clock pins hang on the last BUFx2 of its delay chain, which drives 25 fF on a
# free-list memory and 50 fF on a register file. A driver of their own, next to the pins and
# sized for the load, takes them over, and the BUFx2 then drives only its input.
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
            dict lappend memory_nets [[$iterm getNet] getName] $iterm
        }
    }
}
set index 0
dict for {name iterms} $memory_nets {
    set before [tcl::mathfunc::max {*}[lmap iterm $iterms {worst_slew $iterm}]]
    set arrival_before [get_property [pin_of [lindex $iterms 0]] arrival_max_rise]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    insert_buffer -net $name -load_pins [lmap iterm $iterms {pin_of $iterm}] -buffer_cell [lindex $sizes 0] \
        -buffer_name memory_clock_driver_$index -net_name memory_clock_$index -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
    set driver [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    foreach size $sizes {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$size] 0]
        set after [tcl::mathfunc::max {*}[lmap iterm $iterms {worst_slew $iterm}]]
        if {$after <= $memory_slew_bound} break
    }
    puts [format "memory clock %-34s %d pins, %s %s: slew %5.1f to %5.1f ps, arrival %6.1f to %6.1f ps at SS, pins only" \
        $name [llength $iterms] [$driver getName] $size $before $after $arrival_before [get_property [pin_of [lindex $iterms 0]] arrival_max_rise]]
    incr index
}
puts [slack_summary]
step_time memory_clocks

# hold repair
# The delay cells serve here, and paths within the setup margin get none, which keeps them off
# the setup-critical paths. New nets have no parasitics in the SPEF and are timed without wire.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
puts "margin slack after repair, new nets without wire"
puts [slack_summary]
step_time hold_repair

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
puts "margin: [llength $added] cells added, [llength $resized] resized"
set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds {
    puts [format "  %-24s %4d" $kind $count]
}

# legalise
# Only new and resized cells move. Each new cell keeps one free site on either side, so that no
# start cell gets a new neighbour whose pins crowd its own pin access.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [concat $added $resized] {
    $inst setPlacementStatus PLACED
}
set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement
set moved 0
dict for {name location} $places {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
puts "margin: $moved start cells moved"
if {$moved} {
    error "legalisation moved $moved start cells"
}
step_time legalise

# nets to route again: new nets, nets whose pins changed, and the nets of new and resized cells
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
foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "margin: [llength $reroute] nets to route again"
set handle [open $eco_dir/reports/margin_nets.txt w]
puts $handle [join $reroute "\n"]
close $handle
write_db $eco_dir/7_margin_placed.odb

# Without -allow_congestion the incremental router rips up and reroutes the nets that cross any
# overflowed gcell, untouched nets among them, and on a routed block every wire counts as usage.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $eco_dir/reports/margin_congestion.rpt
step_time global_route

# access points of every pin, new cells included, while all nets are ordinary
# The routing session takes them as they are: with the untouched nets held as special nets it has
# none for their pins, and it stopped with a segmentation fault when it wrote them back.
pin_access
step_time pin_access
write_db $eco_dir/7_margin_global.odb
