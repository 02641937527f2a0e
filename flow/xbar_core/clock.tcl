# Clock tree procedures shared by the tree and ECO stages of xbar_core

# Delay chain
# Puts cells of one master in front of a load pin, one at a time, until the mean arrival of a
# group of clock pins at SS has moved by a given delay. Each cell's measured delay decides
# whether another fits: with floor rounding the chain stops short of the delay, so that a finer
# cell can follow, and with round it ends nearest to the delay. The estimate (ps) stands in for
# the first cell. On a routed database the parasitics are not estimated again, so the new
# cells' short wires are left out. Returns the delay added.
proc delay_chain {load_pin master delay pins name {rounding floor} {estimate 1}} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $load_pin]]] findITerm \
        [get_property $load_pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set place [list [expr {$x / $unit}] [expr {$y / $unit}]]
    set start [mean_arrival_of $pins func_SS]
    set step [dict get $::delay_cell_estimates $master]
    set added 0.0
    set count 0
    while {$delay - $added >= ($rounding eq "floor" ? $step : $step / 2.0)} {
        set cell [insert_buffer -buffer_cell $master -load_pins $load_pin -location $place -buffer_name $name \
            -net_name $name]
        if {$estimate} {
            estimate_parasitics -placement
        }
        set now [expr {[mean_arrival_of $pins func_SS] - $start}]
        set step [expr {$now - $added}]
        if {$step < 1.0} {
            error "$master in front of [get_full_name $load_pin] adds [format %.1f $step] ps"
        }
        # A coarse cell that overshoots is taken out again, for a finer one to follow. With round,
        # a cell that leaves the chain further from the delay than it was is taken out, because a
        # weak cell in front of a heavy load can add twice its estimate.
        if {($rounding eq "floor" && $now > $delay)
                || ($rounding eq "round" && abs($delay - $now) > abs($delay - $added))} {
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
# The partition's views report the mean insertion delay from its clk pin to its flops at SS.
# Arrival of each spine port's register against the partition's flop mean, from the views stage
proc port_offsets {report} {
    set offsets {}
    set channel [open $report]
    gets $channel
    while {[gets $channel line] >= 0} {
        dict set offsets [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $offsets
}

proc partition_latency {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\S+\s+mean of flops\s+([-\d.]+)} $text -> latency]} {
        error "no mean flop latency in $report"
    }
    return $latency
}

# Number of flops that the partition's views report at its mean latency
proc partition_flops {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\S+\s+flops\s+(\d+)\s} $text -> count]} {
        error "no flop count in $report"
    }
    return $count
}

# Mean insertion delay at SS over every flop of the block: the spine's at their clock pins, and
# each partition's as its clock pin's arrival plus the partition's own mean flop latency.
proc block_mean {spine_pins partition_pins inside partition_flop_count} {
    set spine_total [expr {[mean_arrival_of $spine_pins func_SS] * [llength $spine_pins]}]
    set partition_total [expr {([mean_arrival_of $partition_pins func_SS] + $inside) * [llength $partition_pins] \
        * $partition_flop_count}]
    set count [expr {[llength $spine_pins] + [llength $partition_pins] * $partition_flop_count}]
    expr {($spine_total + $partition_total) / $count}
}

# Trunk buffers from the root to the block centre, found by following the trunk's nets
proc trunk_stages {root_net pattern} {
    set stages {}
    set net $root_net
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $stages
        }
        lappend stages [$next getName]
        set net [[$next findITerm Y] getNet]
    }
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

# Brings each partition clock pin to the latest of them with the finest delay cell, because the
# boundary registers behind every pin pair with the spine's. The cells go in front of the buffer
# that drives the pin alone, since a weak cell driving the partition's clock input directly would
# be too slow a step.
proc balance_partition_pins {pins {estimate 1}} {
    set finest [lindex [dict keys $::delay_cell_estimates] end]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin func_SS}]]
    set index 0
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set load_pin $pin
        if {[llength $driver] == 1 && [llength $loads] == 1} {
            set load_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        delay_chain $load_pin $finest [expr {$latest - [clock_arrival $pin func_SS]}] [list $pin] \
            partition_delay_pin$index round $estimate
        incr index
    }
}

# Clock pins of the spine's registers that meet the partitions' interface pins register to register
proc spine_boundary_pins {} {
    set names {}
    set interface [get_pins [lmap pattern $::partition_boundary_pins {string cat u_group*/ $pattern}]]
    foreach pin [concat [get_fanout -from $interface -endpoints_only] \
            [get_fanin -to $interface -startpoints_only]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $cell ref_name] ne $::partition_master} {
            dict set names [get_full_name $cell] 1
        }
    }
    get_pins -of_objects [get_cells [dict keys $names]] -filter "is_register_clock == true"
}

# Clock arrival that each spine register meeting the partitions register to register should
# have in a scene: the mean, over the partitions it meets, of their clock pin's arrival plus their
# own mean flop latency and the partner register's offset from it, all at the scene's corner.
# Returns a dictionary from the register's clock pin to that arrival.
proc partner_targets {inside {port_offsets {}} {scene func_SS}} {
    set partners {}
    foreach partition [get_cells -filter "ref_name == $::partition_master" *] {
        set name [get_full_name $partition]
        set clock_pin [get_pins -of_objects $partition -filter "is_register_clock == true"]
        set arrival [expr {[clock_arrival $clock_pin $scene] + $inside}]
        foreach interface [get_pins [lmap pattern $::partition_boundary_pins {string cat $name/ $pattern}]] {
            set port [lindex [split [get_full_name $interface] /] end]
            set offset [expr {[dict exists $port_offsets $port] ? [dict get $port_offsets $port] : 0.0}]
            foreach pin [concat [get_fanout -from $interface -endpoints_only] \
                    [get_fanin -to $interface -startpoints_only]] {
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] && [get_property $cell ref_name] ne $::partition_master} {
                    dict lappend partners [get_full_name $cell] [expr {$arrival + $offset}]
                }
            }
        }
    }
    set targets {}
    dict for {cell arrivals} $partners {
        set clock_pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock == true"]
        dict set targets [get_full_name $clock_pin] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $targets
}

# Gives each leaf buffer whose sinks are early against their partners a chain of the finest
# cells, rounded to the nearest. A cell adds about half as much at FF as at SS, so the delay is
# the one that leaves the larger of the two corners' misses smallest. Targets map each scene to a
# dictionary from clock pins to the arrival they should have.
proc balance_leaves {targets {estimate 1}} {
    set finest [lindex [dict keys $::delay_cell_estimates] end]
    set slow [dict get $targets func_SS]
    set fast [dict get $targets func_FF]
    set leaves {}
    foreach name [dict keys $slow] {
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $name
    }
    set index 0
    set moved 0
    dict for {leaf sinks} $leaves {
        set pins [get_pins $sinks]
        set miss_slow [expr {[mean_arrival_of $pins func_SS] - [mean_of [lmap sink $sinks {dict get $slow $sink}]]}]
        set miss_fast [expr {[mean_arrival_of $pins func_FF] - [mean_of [lmap sink $sinks {dict get $fast $sink}]]}]
        set early 0.0
        set best [expr {max(abs($miss_slow), abs($miss_fast))}]
        foreach delay [list [expr {-$miss_slow}] [expr {-$miss_fast / 0.55}] \
                [expr {-($miss_slow + $miss_fast) / 1.55}]] {
            set after [expr {max(abs($miss_slow + $delay), abs($miss_fast + 0.55 * $delay))}]
            if {$delay > 0 && $after < $best} {
                set early $delay
                set best $after
            }
        }
        if {$early < [dict get $::delay_cell_estimates $finest] / 2.0} continue
        set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
        delay_chain $input $finest $early $pins leaf_delay_$index round $estimate
        incr index
        incr moved
    }
    puts "leaf buffers delayed: $moved of [dict size $leaves]"
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Spine leaves whose boundary registers sit off their partners take a threshold flavor, judged
# at SS and FF together
proc trim_spine_leaves {targets} {
    set cells {}
    foreach name [dict keys [dict get $targets func_SS]] {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[string match BUF* [get_property $cell ref_name]]} {
            dict lappend cells [get_full_name $cell] $name
        }
    }
    trim_toward $cells $targets
}

# Partner targets at SS and FF, from the partition's latency and port offsets at each corner
proc corner_targets {views} {
    set targets {}
    foreach {scene suffix} {func_SS "" func_FF _FF} {
        set inside [partition_latency $views/${::partition_master}_clock_arrivals$suffix.rpt]
        dict set targets $scene [partner_targets $inside \
            [port_offsets $views/${::partition_master}_port_arrivals$suffix.rpt] $scene]
    }
    return $targets
}

# Partition pins
# Each partition clock pin gets a driver of its own, a copy of the buffer that drove it, so that
# delay and flavor can be set for one pin alone.
proc own_partition_drivers {pins} {
    set index 0
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1} continue
        set block [ord::get_db_block]
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm \
            [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        set unit [expr {double([$block getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell [get_property [get_cells -of_objects $driver] ref_name] -load_pins $pin \
            -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name partition_pin_driver \
            -net_name partition_pin_clock
        incr index
    }
    puts "partition clock pins given a driver of their own: $index"
}

# The partition pins' own drivers take the flavor that brings each pin nearest the pins' mean at
# SS and FF
proc trim_partition_pins {pins} {
    set targets {}
    foreach scene {func_SS func_FF} {
        set mean [mean_arrival_of $pins $scene]
        foreach pin $pins {
            dict set targets $scene [get_full_name $pin] $mean
        }
    }
    set cells {}
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend cells [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
    trim_toward $cells $targets
}

# Trunk flavors
# Swaps the threshold flavor of one trunk stage at a time, the swap that brings the block mean
# nearest the target first, until no swap brings it nearer. The trunk is common to every clk
# sink, so the change at its end moves the mean by the same amount. Returns the mean.
proc centre_by_flavors {stages target mean {flavors {L R SL}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set end {}
    foreach stage $stages {
        set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $stage/Y]] \
            -filter "direction == input"]]
        if {![llength [lmap cell $loads {expr {[get_full_name $cell] in $stages ? 1 : [continue]}}]]} {
            set end [get_pins $stage/Y]
        }
    }
    set start $mean
    while {1} {
        set base [clock_arrival $end func_SS]
        set best {}
        set best_miss [expr {abs($mean - $target)}]
        foreach stage $stages {
            set inst [$block findInst $stage]
            set original [[$inst getMaster] getName]
            foreach flavor $flavors {
                regsub {_ASAP7_75t_[A-Z]+$} $original _ASAP7_75t_$flavor candidate
                if {$candidate eq $original} continue
                $inst swapMaster [$db findMaster $candidate]
                set moved [expr {$mean + [clock_arrival $end func_SS] - $base}]
                if {abs($moved - $target) < $best_miss - 0.05} {
                    set best [list $inst $candidate $moved]
                    set best_miss [expr {abs($moved - $target)}]
                }
                $inst swapMaster [$db findMaster $original]
            }
        }
        if {![llength $best]} break
        lassign $best inst candidate mean
        $inst swapMaster [$db findMaster $candidate]
        puts [format "trunk stage %s takes %s, block mean %.1f ps" [$inst getName] $candidate $mean]
    }
    puts [format "block mean %.1f ps before the trunk flavors, %.1f ps after (target %s ps)" $start $mean $target]
    return $mean
}
