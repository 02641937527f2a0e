# Stage reports

# Cells, taps and macros over the core, as sign-off counts utilization
proc report_floorplan {file} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set channel [open $file w]
    puts $channel [format "die            %.3f x %.3f um" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
    puts $channel [format "core           %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $unit}] \
        [expr {[$core dy] / $unit}] $core_area]
    puts $channel [format "cells          %d, %.1f um2 with taps" $cell_count $cell_area]
    puts $channel [format "macros         %.1f um2" $macro_area]
    puts $channel [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
    puts [read_file $file]
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Setup at one corner: totals, then the worst paths with their logic depth and how their
# delay splits between cells (the launch flop's clock-to-output included) and wires, then
# the worst few in full. In a session with several scenes, one of them can be named.
proc report_setup {file path_count {scene ""}} {
    set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set slack_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set channel [open $file w]
    puts $channel [format "worst setup slack  %.1f ps" [worst_slack -max {*}$slack_option]]
    puts $channel [format "total negative     %.1f ps" [total_negative_slack -max {*}$slack_option]]
    puts $channel [format "worst hold slack   %.1f ps" [worst_slack -min {*}$slack_option]]
    puts $channel ""
    puts $channel [format "%8s %6s %6s %8s %8s  %s" slack levels bufs cell wire "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                          -endpoint_path_count 1 -sort_by_slack {*}$scene_option] {
        set points [get_property $path_end points]
        set start_pin [get_property [lindex $points 0] pin]
        set previous [get_property [lindex $points 0] arrival]
        set levels 0
        set buffers 0
        set cell_delay [expr {[$start_pin is_top_level_port] ? 0.0 : $previous}]
        set wire_delay 0.0
        foreach point [lrange $points 1 end] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set step [expr {$arrival - $previous}]
            set previous $arrival
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                incr levels
                if {[regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} {
                    incr buffers
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        puts $channel [format "%8.1f %6d %6d %8.1f %8.1f  %s -> %s" \
            [get_property $path_end slack] $levels $buffers $cell_delay $wire_delay \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
        -digits 1 {*}$scene_option >> $file
    puts [read_file $file]
}

# Stage checks that stop the flow: macros off the die or on each other, supply pins left
# off their nets, and endpoints that no constraint reaches
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro [$inst getName] is not fixed inside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [[$iterm getMTerm] getName] of [$inst getName] is on no net"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

proc check_constrained {file} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $file
    set text [string trim [read_file $file]]
    if {$text ne ""} {
        error "unclocked or unconstrained endpoints, see $file"
    }
}

# Buffer tree behind an input port: depth, buffers, largest fanout and the pins it reaches
proc report_fanout_tree {port file} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set depth 0
    set buffers 0
    set widest 0
    set leaves 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr leaves
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr depth
    }
    set channel [open $file w]
    puts $channel "$port: $leaves pins behind $buffers buffers in $depth levels, largest fanout $widest"
    close $channel
    puts [read_file $file]
}

# Clock arrival at a pin in one scene, midway between its early and late arrival, as
# sign-off measures the latency of a register
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Mean clock arrival of the flops among some cells. Clock gates and the divider drive clocks and
# are no sinks of the tree, so they are left out.
proc mean_register_arrival {cells scene} {
    set times {}
    foreach cell [get_cells -quiet $cells -filter "is_macro == false"] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
            lappend times [clock_arrival $pin $scene]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Clock arrivals of named groups of clock pins in each scene, as their range and as their
# offset from the mean of the first group
proc report_clock_arrivals {file scenes groups} {
    set channel [open $file w]
    puts $channel [format "%-10s %-22s %6s %8s %8s %8s %8s" scene group pins min max \
        "min-mean" "max-mean"]
    foreach scene $scenes {
        set mean ""
        foreach {label pins} $groups {
            set times [lmap pin $pins {clock_arrival $pin $scene}]
            if {$mean eq ""} {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $channel [format "%-10s %-22s %6s %8.1f" $scene "mean of $label" "" $mean]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $channel [format "%-10s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $scene $label \
                [llength $times] $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
        }
    }
    close $channel
    puts [read_file $file]
}

# Clock pins in groups for report_clock_arrivals: the flops, the memories, and then for each
# label the flops that drive the output ports or take the input ports of a pattern
proc clock_pin_groups {port_groups} {
    set registers [get_cells -of_objects [all_registers -edge_triggered -clock_pins]]
    set flops {}
    foreach cell [get_cells $registers -filter "is_memory == false"] {
        dict set flops [get_full_name $cell] $cell
    }
    set groups [list flops [get_pins -of_objects [dict values $flops] -filter "is_register_clock == true"]]
    set memories [get_cells -quiet $registers -filter "is_memory == true"]
    if {[llength $memories]} {
        lappend groups "memory clock pins" [get_pins -of_objects $memories -filter "is_clock == true"]
    }
    foreach {label patterns} $port_groups {
        set ports [get_ports $patterns]
        set inputs [get_ports -quiet $ports -filter "direction == input"]
        set outputs [get_ports -quiet $ports -filter "direction == output"]
        set pins {}
        if {[llength $outputs]} {
            lappend pins {*}[get_fanin -to $outputs -startpoints_only]
        }
        if {[llength $inputs]} {
            lappend pins {*}[get_fanout -from $inputs -endpoints_only]
        }
        set cells {}
        foreach cell [get_cells -quiet -of_objects $pins] {
            if {[dict exists $flops [get_full_name $cell]]} {
                lappend cells $cell
            }
        }
        lappend groups $label [get_pins -of_objects $cells -filter "is_register_clock == true"]
    }
    return $groups
}

# Worst and total negative slack of each scene, setup and hold
proc report_scene_slack {file scenes} {
    set channel [open $file w]
    foreach scene $scenes {
        puts $channel [format "%-10s setup %8.1f ps  TNS %8.1f ps  hold %8.1f ps  TNS %9.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $channel
    puts [read_file $file]
}

# Hold cells (the delay cells that only hold repair may use, and the buffers it names hold*),
# their count and their share of the standard cell area without taps and fillers
proc report_hold_cells {file hold_masters other_masters} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    set port_delay_cells 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $other_masters} continue
        set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
        set cell_area [expr {$cell_area + $area}]
        # Port buffers that became delay cells are counted apart.
        if {[regexp {^(input|output)\d+$} [$inst getName]]} {
            if {[$master getName] in $hold_masters} {
                incr port_delay_cells
            }
        } elseif {[$master getName] in $hold_masters || [regexp {^hold\d+$} [$inst getName]]} {
            incr count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set channel [open $file w]
    puts $channel [format "hold cells       %d" $count]
    puts $channel [format "port buffers     %d of them delay cells" $port_delay_cells]
    puts $channel [format "hold cell area   %.1f um2" $hold_area]
    puts $channel [format "cell area        %.1f um2 without taps and fillers" $cell_area]
    puts $channel [format "hold share       %.2f %%" [expr {100.0 * $hold_area / $cell_area}]]
    close $channel
    puts [read_file $file]
}

# Hold slack of pin groups in one scene (min, mean and the count under 0), each group a label
# and its pins. Every pin without a timed hold check counts as a failure of the report.
proc report_hold_groups {file scene groups} {
    set channel [open $file w]
    puts $channel [format "%-24s %6s %8s %8s %6s" $scene pins min mean failing]
    foreach {label pins} $groups {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $scene -to $pins -format end -group_path_count 100000 \
                -endpoint_path_count 1
        }
        set slacks {}
        foreach line [split $text \n] {
            if {[regexp {^\S+\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {[llength $slacks] != [llength $pins]} {
            close $channel
            error "$label: [llength $slacks] hold checks for [llength $pins] pins in $scene"
        }
        set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
        puts $channel [format "%-24s %6d %8.1f %8.1f %6d" $label [llength $pins] \
            [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] $failing]
    }
    close $channel
    puts [read_file $file]
}
