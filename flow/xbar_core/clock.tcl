# Clock tree procedures shared by the tree and ECO stages of xbar_core

# Mean clock arrival of a group of pins in one scene
proc mean_arrival {pins scene} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay chain
# Puts cells of one master in front of a load pin, one at a time, until the mean arrival of a
# group of clock pins at SS has moved by a given delay. Each cell's measured delay decides
# whether another fits: with floor rounding the chain stops short of the delay, so that a finer
# cell can follow, and with round it ends nearest to the delay. The estimate (ps) stands in for
# the first cell. On a routed database the parasitics are not estimated again, so the new
# cells' short wires are left out. Returns the delay added.
proc delay_chain {load_pin master delay pins name {rounding floor} {estimate 1}} {
    set block [ord::get_db_block]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load_pin]]] getLocation] x y
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set place [list [expr {$x / $unit}] [expr {$y / $unit}]]
    set start [mean_arrival $pins func_SS]
    set step [dict get $::delay_cell_estimates $master]
    set added 0.0
    set count 0
    while {$delay - $added >= ($rounding eq "floor" ? $step : $step / 2.0)} {
        set cell [insert_buffer -buffer_cell $master -load_pins $load_pin -location $place -buffer_name $name \
            -net_name $name]
        if {$estimate} {
            estimate_parasitics -placement
        }
        set now [expr {[mean_arrival $pins func_SS] - $start}]
        set step [expr {$now - $added}]
        if {$step < 1.0} {
            error "$master in front of [get_full_name $load_pin] adds [format %.1f $step] ps"
        }
        # A coarse cell that overshoots is taken out again, for a finer one to follow.
        if {$rounding eq "floor" && $now > $delay} {
            remove_stage [get_full_name $cell]
            if {$estimate} {
                estimate_parasitics -placement
            }
            break
        }
        set added $now
        incr count
    }
    if {$count} {
        puts [format "%s: %d x %s, %.1f ps of %.1f ps" $name $count $master $added $delay]
    }
    return $added
}

# Partition latency
# The partition's own run reports the mean insertion delay from its clk pin to its flops at SS.
proc partition_latency {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^func_SS\s+mean of flops\s+([-\d.]+)} $text -> latency]} {
        error "no mean flop latency at SS in $report"
    }
    return $latency
}

# Delay of a branch in cells of falling size: each count is rounded down but the last, which is
# rounded to the nearest. Returns the delay added.
proc branch_delay {load_pin delay pins name {estimate 1}} {
    set added 0.0
    set cells [dict keys $::delay_cell_estimates]
    set index 0
    foreach master $cells {
        set rounding [expr {$master eq [lindex $cells end] ? "round" : "floor"}]
        set step [delay_chain $load_pin $master [expr {$delay - $added}] $pins ${name}_$index $rounding $estimate]
        incr index
        set added [expr {$added + $step}]
    }
    return $added
}

# Takes one buffer out of a net: its loads go back to the net of its input.
proc remove_stage {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Spreads buffers evenly along the line between two points, the first of the list nearest the
# start. Points are in database units.
proc space_stages {names start end} {
    set block [ord::get_db_block]
    lassign $start start_x start_y
    lassign $end end_x end_y
    set count [llength $names]
    set index 1
    foreach name $names {
        set share [expr {double($index) / ($count + 1)}]
        [$block findInst $name] setLocation [expr {round($start_x + $share * ($end_x - $start_x))}] \
            [expr {round($start_y + $share * ($end_y - $start_y))}]
        incr index
    }
}
