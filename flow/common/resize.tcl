# Cell changes by slack on a routed database

# Cells that a power recovery may change: no register, clock gate, fixed or dont_touch cell, and
# none with a pin on a clock net
proc may_resize {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [$master isSequential] || [$master isBlock]
        || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

# LVT cells off the clock and their RVT twins, as a dict of instance and master. The twins
# share the footprint and the pins.
proc threshold_twins {} {
    set db [ord::get_db]
    set twins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_R]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [may_resize $inst]} {
            dict set twins [$inst getName] [$twin getName]
        }
    }
    return $twins
}

# Cells off the clock and the smallest size of their kind and flavor, as a dict of instance and
# master. Sizes that match a pattern of dont_use are left out.
proc smallest_sizes {dont_use} {
    set pattern {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$}
    set smallest {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![regexp $pattern $name -> base whole fraction fast flavor]} continue
            if {1 in [lmap used $dont_use {string match $used $name}]} continue
            set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
            set kind $base/$flavor
            if {![dict exists $smallest $kind] || $drive < [lindex [dict get $smallest $kind] 0]} {
                dict set smallest $kind [list $drive $name]
            }
        }
    }
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp $pattern $name -> base whole fraction fast flavor]} continue
        if {![dict exists $smallest $base/$flavor]} continue
        set target [lindex [dict get $smallest $base/$flavor] 1]
        if {$target ne $name && [may_resize $inst]} {
            dict set sizes [$inst getName] $target
        }
    }
    return $sizes
}

# Worst setup and hold slack through a cell, and the worst slew on the nets that it drives
proc cell_timing {name} {
    set setup Inf
    set hold Inf
    set slew 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            foreach load [get_pins -quiet -of_objects $net] {
                set slew [expr {max($slew, [get_property $load slew_max])}]
            }
        }
    }
    list $setup $hold $slew
}

# Drivers of the nets that break a slew or capacitance limit
proc limit_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text \n] {
        set word [lindex [string trim $line] 0]
        set pin [get_pins -quiet $word]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    lsort -unique $drivers
}

# Changes cells to new masters in steps of decreasing setup slack, so that the paths with most
# room take theirs first. After each step the design is timed again, and every changed cell is
# put back while a path through it is under the setup margin, its hold slack has dropped under
# the hold margin, or a net that it drives is over the slew limit or breaks a limit of the
# library. Returns the kept changes.
proc resize_by_slack {changes setup_margin hold_margin slew_limit steps} {
    set originals {}
    set before {}
    dict for {name master} $changes {
        dict set originals $name [get_property [get_cells $name] ref_name]
        dict set before $name [cell_timing $name]
    }
    set kept {}
    set undone 0
    foreach step $steps {
        set changed 0
        dict for {name master} $changes {
            if {[dict exists $kept $name]} continue
            lassign [cell_timing $name] setup
            # A cell with inputs but no timed path drives a net that case analysis holds, such as
            # the test_mode tree, whose slew sign-off still judges, so it keeps its size.
            if {$setup == Inf && [llength [get_pins -of_objects [get_cells $name] -filter "direction == input"]]} {
                continue
            }
            if {$setup >= $setup_margin + $step} {
                replace_cell [get_cells $name] [get_lib_cells */$master]
                dict set kept $name $master
                incr changed
            }
        }
        while 1 {
            set failing {}
            dict for {name master} $kept {
                lassign [cell_timing $name] setup hold slew
                lassign [dict get $before $name] setup_before hold_before slew_before
                if {$setup < $setup_margin
                    || ($hold < $hold_margin && $hold < $hold_before)
                    || ($slew > $slew_limit && $slew > $slew_before)} {
                    lappend failing $name
                }
            }
            foreach name [limit_drivers] {
                if {[dict exists $kept $name]} {
                    lappend failing $name
                }
            }
            if {![llength $failing]} break
            foreach name $failing {
                replace_cell [get_cells $name] [get_lib_cells */[dict get $originals $name]]
                dict unset kept $name
                incr undone
            }
        }
        puts [format "step %4s ps: %5d changed, %5d kept in all, %5d put back in all" $step $changed \
            [dict size $kept] $undone]
    }
    return $kept
}

# LVT and SLVT cells among the placed standard cells, without taps and fillers
proc report_thresholds {file label skipped} {
    set counts {cells 0 LVT 0 SLVT 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $skipped} continue
        dict incr counts cells
        switch -glob [$master getName] {
            *_ASAP7_75t_L {dict incr counts LVT}
            *_ASAP7_75t_SL {dict incr counts SLVT}
        }
    }
    set channel [open $file a]
    puts $channel [format "%-8s cells %6d  LVT %5d (%.2f %%)  SLVT %4d (%.2f %%)" $label \
        [dict get $counts cells] [dict get $counts LVT] [expr {100.0 * [dict get $counts LVT] / [dict get $counts cells]}] \
        [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
    close $channel
}

# Cells in the fan-in of a clock's registers and of a group of output ports, as a dict of names.
# The cones stop at registers and ports.
proc cone_cells {clock ports} {
    set ends [concat [all_registers -clock [get_clocks $clock] -data_pins] \
        [get_ports -quiet $ports -filter "direction == output"]]
    set cells {}
    foreach cell [get_cells -quiet [get_fanin -to $ends -flat -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    return $cells
}

# Changes without the cells of a dict
proc without {changes cells} {
    dict filter $changes script {name master} {expr {![dict exists $cells $name]}}
}
