# Clock tree steps shared by both levels

# Spare clock gates off the tree
# The tree builder takes a spare gate for a sink and clusters around it, which gave the spare
# base a slower tree than the same sinks without spares. The gates are taken off the clock while
# the tree is built and returned by spare_gates_on_leaves.
proc spare_gates_off_tree {pattern} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            [$inst findITerm CLK] disconnect
            lappend gates $inst
        }
    }
    return $gates
}

# Leaf buffers of the built tree: clock buffers that drive a flop's clock pin
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# First clock gate above a cell on its clock path, or empty where the path reaches the root
# through buffers alone
proc upstream_gate {inst} {
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }] 0]
        if {$input eq ""} {
            return ""
        }
        set driver [lindex [lmap iterm [[$input getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
    }
}

# Each spare gate takes the input net of a leaf buffer, where it stands level with the leaf
# buffers of that net. A gate drives two flops and is faster than a leaf, so among the leaves
# within reach (um) the one whose input arrival plus the gate's measured delay lands nearest the
# flop mean is taken, and the nearest leaf where none is in reach. Only leaves that no clock gate
# feeds are taken, so that a spare flop runs on the free clock.
proc spare_gates_on_leaves {gates scene reach} {
    set leaves [lmap leaf [leaf_buffers] {expr {[upstream_gate $leaf] eq "" ? $leaf : [continue]}}]
    if {![llength $leaves]} {
        error "the tree has no leaf buffers"
    }
    set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set candidates {}
    foreach gate $gates {
        set box [$gate getBBox]
        set near {}
        foreach leaf $leaves {
            set leaf_box [$leaf getBBox]
            set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
            lappend near [list $leaf $distance]
        }
        set near [lsort -integer -index 1 $near]
        set within [lmap entry $near {expr {[lindex $entry 1] <= $reach ? [lindex $entry 0] : [continue]}}]
        dict set candidates $gate [expr {[llength $within] ? $within : [list [lindex $near 0 0]]}]
        [$gate findITerm CLK] connect [[[lindex [dict get $candidates $gate] 0] findITerm A] getNet]
    }
    estimate_parasitics -placement

    set pins [get_pins -of_objects [get_cells -of_objects [all_registers -edge_triggered -clock_pins] \
        -filter "is_memory == false"] -filter "is_register_clock == true"]
    set mean [mean_arrival_of $pins $scene]
    set delays {}
    foreach gate $gates {
        set leaf [lindex [dict get $candidates $gate] 0]
        lappend delays [expr {[spare_flop_arrival $gate $scene] - [leaf_input_arrival $leaf $scene]}]
    }
    set delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    set worst_before 0.0
    foreach gate $gates {
        set worst_before [expr {max($worst_before, abs([spare_flop_arrival $gate $scene] - $mean))}]
        set best ""
        foreach leaf [dict get $candidates $gate] {
            set miss [expr {abs([leaf_input_arrival $leaf $scene] + $delay - $mean)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $leaf
                set best_miss $miss
            }
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach gate $gates {
        set worst [expr {max($worst, abs([spare_flop_arrival $gate $scene] - $mean))}]
    }
    puts [format "spare clock gates on leaf inputs: %d, gate %.1f ps, spare flops at most %.1f ps from the flop mean in %s (%.1f on the nearest leaves)" \
        [llength $gates] $delay $worst $scene $worst_before]
}

proc leaf_input_arrival {leaf scene} {
    clock_arrival [get_pins [$leaf getName]/A] $scene
}

proc spare_flop_arrival {gate scene} {
    set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }]
    mean_arrival_of $flops $scene
}

# Leaf trim
# A leaf buffer whose flops sit more than limit ps from the flop mean at any scene takes the
# threshold flavor that brings its worst flop nearest. The buffers one level up are then judged
# the same way on every flop below them, for leaves that are late or early together, and the
# leaves once more. A flavor keeps the footprint and the pins, so a routed database keeps its
# wires. Flops behind spare gates count in the mean only.
proc trim_leaves {scenes limit {flavors {L R SL}}} {
    set registers [get_cells -of_objects [all_registers -edge_triggered -clock_pins] -filter "is_memory == false"]
    set pins [get_pins -of_objects $registers -filter "is_register_clock == true"]
    set targets {}
    foreach scene $scenes {
        set mean [mean_arrival_of $pins $scene]
        foreach pin $pins {
            dict set targets $scene [get_full_name $pin] $mean
        }
    }
    set leaves {}
    foreach pin $pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {[llength $cell] && [string match BUF* [get_property $cell ref_name]]} {
            dict lappend leaves [get_full_name $cell] [get_full_name $pin]
        }
    }
    set parents {}
    dict for {leaf sinks} $leaves {
        set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {[llength $cell] && [string match BUF* [get_property $cell ref_name]]} {
            dict lappend parents [get_full_name $cell] {*}$sinks
        }
    }
    lassign [flavor_pass $leaves $targets $limit $flavors] changed before
    incr changed [lindex [flavor_pass $parents $targets $limit $flavors] 0]
    lassign [flavor_pass $leaves $targets $limit $flavors] more - after
    incr changed $more
    puts [format "leaf trim: %d flavor changes on %d leaves and %d buffers above them, worst flop %.1f ps from the mean before, %.1f ps after" \
        $changed [dict size $leaves] [dict size $parents] $before $after]
    return $changed
}

proc mean_arrival_of {pins scene} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Flavor trim towards targets
# Each cell takes the threshold flavor that brings its sinks nearest their targets over every
# scene, the worst sink counting. Cells map to their sink pins, and targets map each scene to a
# dictionary of pin and arrival. Returns the worst distance after the trim.
proc trim_toward {cells targets {flavors {L R SL}}} {
    lassign [flavor_pass $cells $targets 0.0 $flavors] changed before after
    puts [format "flavor trim: %d of %d cells changed, worst sink %.1f ps from its target before, %.1f ps after" \
        $changed [dict size $cells] $before $after]
    return $after
}

# One pass over the cells whose sinks lie further than limit from their targets. Returns the
# number of cells changed and the worst distance before and after.
proc flavor_pass {cells targets limit flavors} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed 0
    set worst_before 0.0
    set worst_after 0.0
    dict for {name sinks} $cells {
        set before [target_distance $sinks $targets]
        set worst_before [expr {max($worst_before, $before)}]
        if {$before <= $limit} {
            set worst_after [expr {max($worst_after, $before)}]
            continue
        }
        set inst [$block findInst $name]
        set original [[$inst getMaster] getName]
        set best $original
        set best_distance $before
        foreach flavor $flavors {
            regsub {_ASAP7_75t_[A-Z]+$} $original _ASAP7_75t_$flavor candidate
            if {$candidate eq $original} continue
            $inst swapMaster [$db findMaster $candidate]
            set distance [target_distance $sinks $targets]
            if {$distance < $best_distance - 0.05} {
                set best $candidate
                set best_distance $distance
            }
        }
        $inst swapMaster [$db findMaster $best]
        if {$best ne $original} {
            incr changed
        }
        set worst_after [expr {max($worst_after, $best_distance)}]
    }
    return [list $changed $worst_before $worst_after]
}

proc target_distance {sinks targets} {
    set worst 0.0
    dict for {scene arrivals} $targets {
        foreach pin $sinks {
            set worst [expr {max($worst, abs([clock_arrival [get_pins $pin] $scene] - [dict get $arrivals $pin]))}]
        }
    }
    return $worst
}

# Registers that still sit more than limit ps off their targets at some scene, because their leaf
# serves registers with other targets, move to the leaf within reach (um) whose arrival suits them
# best. Only leaves behind the same clock gate as its own, or behind none where it has none, are
# taken, since another gate would change what the register stores. The wire to the register is
# taken as unchanged. Targets map each scene to a dictionary of clock pin and arrival. Returns the
# nets whose loads changed.
proc retap_outliers {targets reach limit} {
    set block [ord::get_db_block]
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set leaves [leaf_buffers]
    set nets {}
    set moved 0
    dict for {name target} [dict get $targets [lindex [dict keys $targets] 0]] {
        set miss [target_distance [list $name] $targets]
        if {$miss <= $limit} continue
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set gate [upstream_gate [$block findInst [get_full_name [get_cells -of_objects $driver]]]]
        set wire {}
        dict for {scene arrivals} $targets {
            dict set wire $scene [expr {[clock_arrival $pin $scene] - [clock_arrival $driver $scene]}]
        }
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm \
            [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_miss $miss
        foreach leaf $leaves {
            set box [$leaf getBBox]
            if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $reach} continue
            if {[upstream_gate $leaf] ne $gate} continue
            set output [get_pins [$leaf getName]/Y]
            set leaf_miss 0.0
            dict for {scene arrivals} $targets {
                set arrival [expr {[clock_arrival $output $scene] + [dict get $wire $scene]}]
                set leaf_miss [expr {max($leaf_miss, abs($arrival - [dict get $arrivals $name]))}]
            }
            if {$leaf_miss < $best_miss - 1.0} {
                set best $leaf
                set best_miss $leaf_miss
            }
        }
        if {$best eq ""} continue
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        dict set nets [[[$best findITerm Y] getNet] getName] [[$best findITerm Y] getNet]
        incr moved
        puts [format "%s moves to %s, %.1f ps off its partner before, %.1f ps estimated after" $name \
            [$best getName] $miss $best_miss]
    }
    puts "registers moved to another leaf: $moved"
    return [dict values $nets]
}

# Clock buffer sizes by slew
# The tree builder sizes its buffers for a slew well under the limit, and on the top its larger
# leaves drew about 0.4 mW more than the same tree in smaller cells. Each buffer of the built tree
# takes the smallest size of the list, in its own flavor, that keeps the slew at every load within
# limit ps and moves the latest load's arrival by at most shift ps in the scene, so that the
# builder's balance holds. Returns the number of buffers made smaller.
proc downsize_clock_buffers {sizes limit shift scene} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set original [[$inst getMaster] getName]
        if {![regexp {^BUFx\w+_ASAP7_75t_([A-Z]+)$} $original -> flavor]} continue
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
        set before [latest_arrival $loads]
        foreach candidate $sizes {
            regsub {_ASAP7_75t_[A-Z]+$} $candidate _ASAP7_75t_$flavor candidate
            if {$candidate eq $original} break
            $inst swapMaster [$db findMaster $candidate]
            set slew 0.0
            foreach load $loads {
                set slew [expr {max($slew, [get_property $load slew_max])}]
            }
            if {$slew <= $limit && [latest_arrival $loads] - $before <= $shift} {
                incr changed
                break
            }
            $inst swapMaster [$db findMaster $original]
        }
    }
    puts "clock buffers made smaller: $changed"
    return $changed
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max])}]
    }
    return $latest
}
