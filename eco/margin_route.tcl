source [file join [file dirname [info script]] .. flow kit.tcl]

set eco_dir $::env(ECO_DIR)

set step_start [clock milliseconds]
proc step_time {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "margin time %-24s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# One round a session: the router's second run in one session stopped with DRT-0053. The first
# round routes the changed nets; a later one routes again the nets in the markers that the round
# before left, with every other net held.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set previous [expr {$round - 1}]
read_db $eco_dir/[expr {$round == 1 ? "7_margin_global" : "7_margin_route_$previous"}].odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

if {$round == 1} {
    # only the changed nets are without wires
    set reroute [split [string trim [read [open $eco_dir/reports/margin_nets.txt]]] "\n"]
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    set others [lmap name $unrouted {expr {[lsearch -exact -sorted $reroute $name] < 0 ? $name : [continue]}}]
    puts "margin: [llength $unrouted] nets without wires, [llength $others] of them not changed by the ECO"
    if {[llength $others]} {
        error "nets without wires that the ECO did not change: [lrange $others 0 9]"
    }
} else {
    set report [open $eco_dir/reports/margin_route_drc_$previous.rpt]
    set reroute [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] {set name}]]
    close $report
    foreach name $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "margin: round $round routes again the [llength $reroute] nets of the markers left: $reroute"
    set handle [open $eco_dir/reports/margin_nets_$round.txt w]
    puts $handle [join $reroute "\n"]
    close $handle
}
step_time read

# untouched nets held
# Read back from the database, routed nets are cut at the edges of the router's tiles, and its
# checker then marks about 2,000 spacing and end-of-line faults along those edges (38 in a 20 um
# square of 6_3_route, 34 of them on a tile edge), which the incremental passes can't clear since
# they may not rip up routed nets; the fourth pass would then rip up nets over the whole die. So
# every untouched net is made special for the run, with its routing and guides set aside and its
# shapes copied as special wires, which the router takes as fixed. Afterwards the copies go and
# each net gets its own routing and guides back unchanged.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $reroute [$net getName]] >= 0} continue
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
    }
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
}
puts "margin: [llength $held] nets held"
step_time hold_nets

# held nets back with their own routing and guides
proc restore {item} {
    lassign $item net wire swire guides
    if {$swire ne "NULL"} {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper connected
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $connected
    }
}

# detailed route
set report_file $eco_dir/reports/margin_route_drc_$round.rpt
detailed_route -output_drc $report_file -verbose 1 -droute_end_iter 20 -no_pin_access
set report [open $report_file]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "margin: round $round ends with $violations router violations"
step_time detailed_route

foreach item $held {
    restore $item
}
step_time release_nets
write_db $eco_dir/7_margin_route_$round.odb
if {$violations} {
    puts "margin: round $round leaves $violations violations, see $report_file"
    exit
}
set antennas [check_antennas -report_file $eco_dir/reports/margin_antennas.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after the ECO"
}

# fill, then database, DEF and netlist, written before any extraction
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
write_db $eco_dir/7_margin.odb
write_def $eco_dir/7_margin.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $eco_dir/7_margin.v
step_time fill_and_write
