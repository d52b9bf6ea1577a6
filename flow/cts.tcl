source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $stage_dir/4_scan.odb
read_timing
set_parasitics
read_constraints flow
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4*}]
set block [ord::get_db_block]
set core_root [[$block findBTerm clk] getNet]

# memories off the tree
# The tree builder gives macros a branch of their own, which clocked the memories well ahead of
# the registers. Their clock pins come off now and go on the register tree's leaves afterwards.
set memory_clocks {}
foreach iterm [$core_root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks $iterm
    }
}
foreach iterm $memory_clocks {
    $iterm disconnect
}
puts "memory clock pins taken off the tree [llength $memory_clocks]"

# trees
# clock wires are estimated on M5, where the trunks run, and the buffers are large for sharp edges
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# far leaves
# The tree builder left two leaf buffers of the free-list clock over 40 um from their registers,
# and those wires broke the 60 ps clock slew limit at TT after routing. A leaf of eight registers
# or more whose driver stands over 30 um from their centre gets a buffer at that centre.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set far_leaves {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks $iterm
        lappend xs $x
        lappend ys $y
    }
    if {[llength $sinks] < 8} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    lassign [[$driver getInst] getLocation] x y
    if {abs($centre_x - $x / $dbu) + abs($centre_y - $y / $dbu) > 30} {
        lappend far_leaves [list [$net getName] $sinks $centre_x $centre_y]
    }
}
foreach leaf $far_leaves {
    lassign $leaf name sinks centre_x centre_y
    set pins {}
    foreach iterm $sinks {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins $pins \
        -location [list $centre_x $centre_y] -buffer_name clkbuf_far_leaf
}
puts "far leaves given a buffer [llength $far_leaves]"
estimate_parasitics -placement

# clock paths
# A register or a gate hangs on the clock through buffers and gates; these walk that path upward.
proc driver_of {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    expr {$driver eq "NULL" ? "" : [$driver getInst]}
}

proc nearest_gate {iterm} {
    while {[set inst [driver_of $iterm]] ne ""} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set iterm [$inst findITerm A]
    }
    return ""
}

proc clock_input {gate} {
    $gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
}

proc gate_depth {gate} {
    set depth 0
    while {[set gate [nearest_gate [clock_input $gate]]] ne ""} {
        incr depth
    }
    return $depth
}

proc register_arrivals {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        dict set arrivals [lindex [sta::sta_to_db_pin $pin] 0] [expr {[dict get $corners ss] * 1e12}]
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# delay buffers ahead of clock pins, placed at the first pin
set delay_count 0
proc delay_pins {iterms count {prefix clock_delay} {cell BUFx2_ASAP7_75t_L}} {
    global block delay_count
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins $pins -buffer_cell $cell \
            -buffer_name ${prefix}_$delay_count -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr delay_count
    }
}

# a clock pin moved one buffer up the tree; the buffer goes when nothing is left on it
proc hop_up {iterm} {
    set buffer [driver_of $iterm]
    set lower [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$buffer findITerm A] getNet]
    if {[llength [$lower getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lower
    }
}

# the time that moving a clock pin up one buffer would take off, or 0 where it can't move
proc hop_gain {iterm} {
    set buffer [driver_of $iterm]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        return 0.0
    }
    set upper [[$buffer findITerm A] getNet]
    if {[llength [$upper getBTerms]]} {
        return 0.0
    }
    expr {[pin_arrival $iterm] - [pin_arrival [$buffer findITerm A]]}
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# mean delay of the delay buffers placed so far, at the slow corner
proc delay_step {default} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(delay|pad)_} [$inst getName]]} {
            lappend delays [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]]}]
        }
    }
    expr {[llength $delays] ? [mean $delays] : $default}
}

# delay chains of small buffers
# The tree builder pads the shallow branches with chains of its root buffer, BUFx24, and most of
# them stand ahead of the clock gates, where they switch in every cycle. In the fourth route 60 of
# them drew 0.83 mW of the 1.87 mW idle power. Each chain is replaced by BUFx2 buffers of the same
# delay at the slow corner, which draw about a tenth of the power each.
proc delay_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set upper [driver_of [$inst findITerm A]]
        if {$upper ne "" && [string match delaybuf_* [$upper getName]]} continue
        set chain [list $inst]
        while 1 {
            set loads {}
            foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
                lappend chain [[lindex $loads 0] getInst]
            } else {
                break
            }
        }
        lappend chains [list $chain $loads]
    }
    return $chains
}

# Chains that branch from a chain are found on the next pass. A chain is matched at the output of
# the cell that it drives, and the last buffer ahead of a tree buffer is a BUFx4f, since a BUFx2
# gave that buffer's large input a slow edge and its branch arrived up to 50 ps late.
proc load_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm GCLK]
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [$inst findITerm Y]
    }
    return $iterm
}

set small_step 24.5
set removed 0
set inserted 0
set topped 0
for {set pass 0} {[llength [set chains [delay_chains]]] && $pass < 8} {incr pass} {
    set replaced {}
    foreach item $chains {
        lassign $item chain loads
        set delay [expr {[pin_arrival [[lindex $chain end] findITerm Y]] - [pin_arrival [[lindex $chain 0] findITerm A]]}]
        lappend replaced [list $loads $delay [pin_arrival [load_output [lindex $loads 0]]]]
    }
    foreach item $chains {
        lassign $item chain loads
        set source [[[lindex $chain 0] findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
        foreach inst $chain {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    estimate_parasitics -placement

    # A BUFx2 between two others took 24.5 ps at the slow corner in the fourth route's tree. Each
    # chain gets one buffer fewer than that step gives, and is then topped up to its former arrival.
    foreach item $replaced {
        lassign $item loads delay
        set count [expr {int(floor($delay / $small_step))}]
        if {$count > 0} {
            delay_pins $loads $count clock_pad
            incr inserted $count
            set tail [driver_of [lindex $loads 0]]
            if {[string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                $tail swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
            } elseif {[info exists ::env(CTS_CHAIN_TAIL_SIZED)] && [llength $loads] > 2} {
                # a BUFx2 on ten gates and registers gave a 227 ps edge and a branch 72 ps late on the
                # speed grade, and a 312 ps edge on ten clock gates in the ninth route
                set pins [llength $loads]
                $tail swapMaster [[ord::get_db] findMaster [expr {$pins <= 6 ? "BUFx4f_ASAP7_75t_L" : $pins <= 12 ? "BUFx6f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
            }
        }
    }
    estimate_parasitics -placement
    set small_step [delay_step $small_step]
    foreach item $replaced {
        lassign $item loads delay target
        set count [expr {int(round(($target - [pin_arrival [load_output [lindex $loads 0]]]) / $small_step))}]
        if {$count > 0} {
            delay_pins $loads $count clock_pad
            incr inserted $count
            incr topped
        }
    }
    estimate_parasitics -placement
}
puts [format "delay chains: %d BUFx24 replaced by %d BUFx2 in %d passes, %d topped up, step %.1f ps" \
    $removed $inserted $pass $topped $small_step]

# branches behind the clock gates
# The tree builder balances the branches behind the clock gates only roughly, about 150 ps apart at
# the slow corner. Each gate whose own registers arrive early gets buffers ahead of its clock pin,
# and each that arrives late moves up one buffer of the tree, until every branch lies within half a
# step of the tree's first mean. A gate waits while a gate above it changes. The moves are made
# before the buffers go in, with fresh parasitics between, because the resizer refuses to insert
# over wiring that changed since the last estimate.
set target [mean_clock_arrival core_clk ss]
set step 15.0
puts [format "core tree mean at the slow corner %.1f ps" $target]
for {set round 0} {$round < 15} {incr round} {
    set own {}
    dict for {iterm time} [register_arrivals] {
        set gate [nearest_gate $iterm]
        if {$gate ne ""} {
            dict lappend own $gate $time
        }
    }
    set step [delay_step $step]
    set changed {}
    set delays {}
    set hops {}
    set worst 0.0
    foreach item [lsort -integer -index 0 [lmap gate [dict keys $own] {list [gate_depth $gate] $gate}]] {
        set gate [lindex $item 1]
        set offset [expr {[mean [dict get $own $gate]] - $target}]
        set worst [expr {max($worst, abs($offset))}]
        set above $gate
        set waits 0
        while {[set above [nearest_gate [clock_input $above]]] ne ""} {
            if {$above in $changed} {
                set waits 1
            }
        }
        if {$waits} continue
        set clock_pin [clock_input $gate]
        if {$offset < -$step / 2} {
            lappend delays $clock_pin [expr {int(round(-$offset / $step))}]
            lappend changed $gate
        } elseif {$offset > 0 && $offset > [hop_gain $clock_pin] / 2 && [hop_gain $clock_pin] > 0} {
            lappend hops $clock_pin
            lappend changed $gate
        }
    }
    puts [format "round %d: worst branch %.1f ps from the mean, %d delayed, %d moved up, step %.1f ps" \
        $round $worst [expr {[llength $delays] / 2}] [llength $hops] $step]
    if {![llength $changed]} break
    foreach clock_pin $hops {
        hop_up $clock_pin
    }
    estimate_parasitics -placement
    foreach {clock_pin count} $delays {
        delay_pins [list $clock_pin] $count
    }
    estimate_parasitics -placement
}

# registers on port paths
# Sign-off holds each register on a port path within 5% of the period, 50 ps, of its clock's mean
# arrival. The trimming above bounds a gate's mean only, and the leaves behind a gate spread around
# it: in the fifth route a leaf of the free list's return gate arrived 52.7 ps after the core mean
# at SS. Each core_clk register on a port path that lies more than a set bound from the mean now
# moves up one buffer when late, where that brings it nearer, or gets a small buffer at its clock
# pin when early, in rounds until none is left or none can move. The bound is half the limit, for
# what routing moves. CTS_PORT_INPUT_EARLY sets another bound for registers that only capture from
# input ports (the speed grade, where the completion ready input's 500 ps leave little time): an
# early capture register takes time from its input's budget, and a delayed one gives it back.
# Each such leaf gets one delay buffer, sized for its pins so that it lands near the mean rather
# than past the late bound (a BUFx2 on eleven pins put them 42 ps late, and moving them up again
# each round left the rounds going back and forth), and is not delayed a second time.
# The names map to "in", "out" or both, for the registers that capture from inputs and launch to outputs.
proc port_registers {} {
    set inputs [get_ports {meta_* ret_* cpl_ready scan_in*} -filter "direction == input"]
    set outputs [get_ports {meta_ready ret_ready cpl_valid cpl_data* scan_out*} -filter "direction == output"]
    set names {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $end endpoint]] 0]
        if {$iterm ne "NULL" && $iterm ne ""} {
            dict set names [[$iterm getInst] getName] in 1
        }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $end startpoint]] 0]
        if {$iterm ne "NULL" && $iterm ne ""} {
            dict set names [[$iterm getInst] getName] out 1
        }
    }
    return $names
}

set port_bound 25.0
set input_early_bound [expr {[info exists ::env(CTS_PORT_INPUT_EARLY)] ? $::env(CTS_PORT_INPUT_EARLY) : $port_bound}]
set port_names [port_registers]
set port_pins {}
dict for {iterm time} [register_arrivals] {
    if {[dict exists $port_names [[$iterm getInst] getName]]} {
        lappend port_pins $iterm
    }
}
puts [format "core_clk registers on port paths %d of %d instances found" [llength $port_pins] [dict size $port_names]]
set port_hops 0
set port_delays 0
set delayed_inputs {}
for {set round 0} {$round < 8} {incr round} {
    set target [mean_clock_arrival core_clk ss]
    set arrivals [register_arrivals]
    set late {}
    set early {}
    set early_inputs {}
    set stuck 0
    set latest -1e9
    set earliest 1e9
    foreach iterm $port_pins {
        set offset [expr {[dict get $arrivals $iterm] - $target}]
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
        if {$offset > $port_bound} {
            set gain [hop_gain $iterm]
            if {$gain > 0 && $gain < 2 * $offset} {
                lappend late $iterm
            } else {
                incr stuck
            }
        } elseif {$offset < -$port_bound} {
            dict lappend early [[$iterm getNet] getName] $iterm
        } elseif {$offset < -$input_early_bound && [dict keys [dict get $port_names [[$iterm getInst] getName]]] eq "in"
                && ![dict exists $delayed_inputs [[$iterm getInst] getName]]} {
            dict lappend early_inputs [[$iterm getNet] getName] $iterm
        }
    }
    puts [format "port round %d: from %.1f to %.1f ps about the mean of %.1f ps, %d moved up, %d nets delayed, %d late that can't move" \
        $round $earliest $latest $target [llength $late] [dict size $early] $stuck]
    if {[dict size $early_inputs]} {
        puts [format "port round %d: %d nets of input capture registers delayed" $round [dict size $early_inputs]]
    }
    if {![llength $late] && ![dict size $early] && ![dict size $early_inputs]} break
    # CTS_HOP_MAX_PINS bounds the pins on the net above a moved register: moved up
    # one by one, the 128 return-slot registers of one attempt landed on a single clock gate's output
    # (460 ps slew). A register that would pass the bound moves its clock gate up instead, once a round.
    set gates_moved {}
    foreach iterm $late {
        if {[info exists ::env(CTS_HOP_MAX_PINS)]} {
            set upper [[[driver_of $iterm] findITerm A] getNet]
            if {[llength [$upper getITerms]] >= $::env(CTS_HOP_MAX_PINS)} {
                set gate [nearest_gate $iterm]
                if {$gate ne "" && [lsearch -exact $gates_moved $gate] < 0 && [hop_gain [clock_input $gate]] > 0} {
                    lappend gates_moved $gate
                    hop_up [clock_input $gate]
                    incr port_hops
                }
                continue
            }
        }
        hop_up $iterm
        incr port_hops
    }
    estimate_parasitics -placement
    dict for {net iterms} $early {
        delay_pins $iterms 1 clock_port
        incr port_delays
    }
    dict for {net iterms} $early_inputs {
        set pins [llength $iterms]
        set cell [expr {$pins <= 2 ? "BUFx2_ASAP7_75t_L" : $pins <= 6 ? "BUFx4f_ASAP7_75t_L" : $pins <= 12 ? "BUFx6f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
        delay_pins $iterms 1 clock_port $cell
        foreach iterm $iterms {
            dict set delayed_inputs [[$iterm getInst] getName] 1
        }
        incr port_delays
    }
    estimate_parasitics -placement
}
puts [format "port registers: %d moved up, %d delay buffers" $port_hops $port_delays]

# core and control trees balanced
# Every register access crosses between core_clk and ctrl_clk, which arrive on separate ports. The
# earlier tree gets buffers at its root until the mean arrivals at the slow corner are within half
# a buffer of the set lead, here and again after the stage's last pass (below). The control tree is
# left 25 ps ahead because routing takes more off the core tree, with its long trunks, than off the
# control root, which is mostly buffers: 39.2 ps against 11.0 ps at SS in the ninth route.
set control_lead 25.0
proc arrival_gap {} {
    global control_lead
    expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival ctrl_clk ss] - $control_lead}
}

set gap [arrival_gap]
puts [format "core minus control mean arrival before balancing %.1f ps" [expr {$gap + $control_lead}]]
set added 0
set gain $step
while {abs($gap) > $gain / 2 && $added < 40} {
    set root [[$block findBTerm [expr {$gap > 0 ? "ctrl_clk" : "clk"}]] getNet]
    set count [expr {max(1, int(floor(abs($gap) / $gain)))}]
    delay_pins [$root getITerms] $count
    estimate_parasitics -placement
    set new_gap [arrival_gap]
    set gain [expr {max(5.0, abs($gap - $new_gap) / $count)}]
    set gap $new_gap
    incr added $count
}
puts [format "balancing buffers %d, core minus control mean arrival %.1f ps" $added [expr {$gap + $control_lead}]]

# memories on the register tree
# Each memory gets a buffer of its own at its clock pins, hung on the nearest leaf of the ungated
# core tree that arrives early enough, and more buffers until it is clocked a set lead before the
# registers. The lead gives the memory inputs their 55 ps of hold without a string of hold buffers
# on every pin, for the same loss of setup.
set memory_lead 50.0
set memory_target [expr {[mean_clock_arrival core_clk ss] - $memory_lead}]

# A leaf here is a net of the tree builder's own buffers that clocks registers or clock gates. The
# net after a small delay buffer is none: in the sixth route's first tree the memories hung on
# the BUFx2 buffers ahead of two clock gates, and the port registers behind the ingress gate went
# from 22 ps to 38 ps after the core mean at SS.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        if {$sinks && $driver ne "NULL" && ![regexp {^clock_(delay|pad|port)_} [[$driver getInst] getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_distance {net x y} {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    expr {abs($driver_x - $x) + abs($driver_y - $y)}
}

set leaves {}
foreach leaf [ungated_leaves $core_root] {
    if {[pin_arrival [$leaf getFirstOutput]] < $memory_target - 2 * $step} {
        lappend leaves $leaf
    }
}
if {![llength $leaves]} {
    error "no leaf of the ungated core tree arrives $memory_lead ps ahead of the registers for the memories"
}
set memories {}
foreach iterm $memory_clocks {
    dict lappend memories [$iterm getInst] $iterm
}
dict for {memory iterms} $memories {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set net [lindex [lsort -real -index 0 [lmap leaf $leaves {list [driver_distance $leaf $x $y] $leaf}]] 0 1]
    foreach iterm $iterms {
        $iterm connect $net
    }
    estimate_parasitics -placement
    set count 1
    set added 0
    while {$count > 0 && $added < 20} {
        delay_pins $iterms $count
        estimate_parasitics -placement
        incr added $count
        set early [expr {$memory_target - [pin_arrival [lindex $iterms 0]]}]
        set count [expr {int(round($early / $step))}]
    }
    puts [format "%-36s on %-28s clock at %6.1f ps, %d buffers, target %6.1f ps" [$memory getName] [$net getName] \
        [pin_arrival [lindex $iterms 0]] $added $memory_target]
}

detailed_placement

# constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
puts [clock_arrivals {core_clk ctrl_clk tck}]
puts [slack_summary]

# repair at both corners
# The flow mode leaves scan_en and test_mode free, so hold repair covers the shift and capture paths.
# Hold repair may use the kit's delay cells, which the congestion list bars: one of them does the
# work of two or three small buffers on the chain links.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# useful skew for input paths still failing, where CTS_INPUT_SKEW gives the latest a delayed
# register may lie after the core mean, in ps (the speed grade; flow/input_skew.tcl)
if {[info exists ::env(CTS_INPUT_SKEW)]} {
    source [file join [file dirname [info script]] input_skew.tcl]
    input_skew $::env(CTS_INPUT_SKEW)
    estimate_parasitics -placement
    puts [slack_summary]
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement

# tree balance after the last pass
# The passes after the first balance move the trees apart: in the ninth route the control tree went
# from 23.2 ps ahead of the core tree to 7.2 ps behind it by the stage's end, and routing then added
# 28.2 ps, which left it 35.4 ps behind at SS against the 30 ps of the specification (Clock trees).
# The gap to the lead is taken again here. A control tree that is late first loses the delay
# buffers at its root, one at a time, and the core root gets buffers only when none is left; an
# early control tree gets buffers at its root. The loop ends within half a buffer of the lead, or
# where a move passes it. Hold is then repaired again for the paths between the trees.
proc root_delay_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_delay_* [$inst getName]]} {
        return ""
    }
    return $inst
}

proc remove_root_delay {port} {
    set inst [root_delay_buffer $port]
    if {$inst eq ""} {
        return 0
    }
    set upper [[$inst findITerm A] getNet]
    set lower [[$inst findITerm Y] getNet]
    foreach iterm [$lower getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $lower
    return 1
}

set gap [arrival_gap]
puts [format "core minus control mean arrival after the last pass %.1f ps" [expr {$gap + $control_lead}]]
set trim_step [delay_step 20.0]
set trim_moves 0
while {abs($gap) > $trim_step / 2 && $trim_moves < 16} {
    if {$gap > 0} {
        delay_pins [[[$block findBTerm ctrl_clk] getNet] getITerms] 1
        set move "control root delayed"
    } elseif {[remove_root_delay ctrl_clk]} {
        set move "control root delay removed"
    } else {
        delay_pins [[[$block findBTerm clk] getNet] getITerms] 1
        set move "core root delayed"
    }
    estimate_parasitics -placement
    incr trim_moves
    set new_gap [arrival_gap]
    puts [format "trim %d: %s, core minus control mean arrival %.1f ps" $trim_moves $move [expr {$new_gap + $control_lead}]]
    set passed [expr {$new_gap * $gap < 0}]
    set gap $new_gap
    if {$passed} break
}
puts [format "trim moves %d, core minus control mean arrival %.1f ps, lead %.1f ps" $trim_moves [expr {$gap + $control_lead}] \
    $control_lead]
if {$trim_moves} {
    detailed_placement
    estimate_parasitics -placement
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 5
    set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    detailed_placement
    estimate_parasitics -placement
}
check_placement

puts [clock_arrivals {core_clk ctrl_clk tck}]
puts [slack_summary]
set target [mean_clock_arrival core_clk ss]
set offsets {}
dict for {iterm time} [register_arrivals] {
    if {[dict exists $port_names [[$iterm getInst] getName]]} {
        lappend offsets [expr {$time - $target}]
    }
}
puts [format "core_clk registers on port paths after repair: from %.1f to %.1f ps about the mean of %.1f ps at SS" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target]
puts [slvt_share]
report_clock_skew
report_design_area
report_cell_usage -file $report_dir/cts_cells.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold.txt

global_connect
write_db $stage_dir/5_cts.odb
