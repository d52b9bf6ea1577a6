# Register clock nets split where their far pins pass a slew bound, for the global-route and ECO stages.
# A net whose register clock pins pass the bound gets a second driver: a copy of its buffer, fed from
# the same net, placed at the middle of the sinks on the far side of the net's longer extent, which it
# takes over. Both halves keep one buffer stage, so the registers keep their place in the tree and
# arrive a little earlier. The caller legalises the copies and routes the changed nets.

proc pin_slew {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "clock split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew 0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    return $slew
}

proc clock_nets_over {block bound} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set slew [pin_slew $iterm]
            if {$slew > $bound} {
                dict lappend nets [$net getName] $slew
            }
        }
    }
    return $nets
}

proc split_clock_net {block net index} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "clock split: clock net [$net getName] has no driver, left as it is"
        return 0
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || $input eq "" || ![string match BUF* [$master getName]]} {
        puts "clock split: clock net [$net getName] is driven by [$buffer getName] ([$master getName]), not a buffer; left as it is"
        return 0
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 4} {
        puts "clock split: clock net [$net getName] has [llength $sinks] sinks, left as it is"
        return 0
    }
    # sinks ordered along the longer side of their box, and split at the median
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
        lappend keyed [list $iterm $x $y [expr {$axis ? $y : $x}]]
    }
    set keyed [lsort -real -index 3 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    lassign [$buffer getLocation] bx by
    set driver_key [expr {$axis ? $by : $bx}]
    set middle [lindex $keyed $half 3]
    set far [expr {$driver_key < $middle ? $high : $low}]
    set cx 0
    set cy 0
    foreach item $far {
        set cx [expr {$cx + [lindex $item 1]}]
        set cy [expr {$cy + [lindex $item 2]}]
    }
    set cx [expr {int($cx / [llength $far])}]
    set cy [expr {int($cy / [llength $far])}]
    # the copy, its net and the far sinks
    set name clock_split_$index
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [$input getNet]
    set new_net [odb::dbNet_create $block [$net getName]_split]
    $new_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
        $new_net setNonDefaultRule $rule
    }
    [$copy findITerm Y] connect $new_net
    foreach item $far {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    puts [format "clock split: clock net %s split, %d of %d sinks to %s (%s) at %.1f %.1f um" [$net getName] [llength $far] \
        [llength $sinks] $name [$master getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    return 1
}

# get_property gives slews in the user time unit, which the libraries set; the bound is scaled to it

# splits every register clock net over the bound, in ps at the slow corner, and returns the count;
# get_property gives slews in the user time unit, which the libraries set, so the bound is scaled to it
proc split_clock_nets {block bound prefix} {
    set over [clock_nets_over $block [expr {$bound * 1e-12 / [sta::unit_scale time]}]]
    set count 0
    dict for {name slews} $over {
        puts [format "clock split: clock net %s has %d register clock pins over %.0f ps at the slow corner, worst %.1f ps" \
            $name [llength $slews] $bound [expr {[tcl::mathfunc::max {*}$slews] * [sta::unit_scale time] * 1e12}]]
        incr count [split_clock_net $block [$block findNet $name] ${prefix}_$count]
    }
    puts "clock split: $count clock nets split"
    return $count
}
