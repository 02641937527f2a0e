# Scan insertion in odb: flop swap after the floorplan, chains stitched by location after placement

# DFFHQNxN becomes SDFHxN of the same flavor, with SE on the scan enable port.
# Flops with an asynchronous reset have no scan twin in the kit and stay as they are, as
# do flops whose names match one of keep_patterns (synchronizers, for example).
proc scan_swap_flops {enable_port {keep_patterns {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $keep_patterns {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {$kept} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master_name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

# Removes the cells that drove a net which now has no load, back to the first shared net
proc remove_unloaded_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded_net $input
        }
    }
    odb::dbNet_destroy $net
}

# Serpentine through stripes of the given width, stripes in x order, flops in y order
proc scan_serpentine {flops direction stripe_dbu} {
    set stripes {}
    foreach flop $flops {
        dict lappend stripes [expr {int([lindex $flop 1] / $stripe_dbu)}] $flop
    }
    set order {}
    set downward 1
    foreach key [lsort -integer -$direction [dict keys $stripes]] {
        set sense [expr {$downward ? "decreasing" : "increasing"}]
        foreach flop [lsort -integer -$sense -index 2 [dict get $stripes $key]] {
            lappend order [lindex $flop 0]
        }
        set downward [expr {!$downward}]
    }
    return $order
}

# Chains of equal length in bands from north to south. Chain k leaves the pin
# scan_in[first_port + k], runs away from it through one half of its band and back
# through the other, and ends on scan_out[first_port + k]. SDFH has only QN, so every
# chain inverts. No chain ends on a flop whose name matches spare_pattern.
proc scan_stitch {chain_count stripe_um {first_port 0} {spare_pattern {}}} {
    set block [ord::get_db_block]
    set stripe_dbu [expr {$stripe_um * [$block getDbUnitsPerMicron]}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]
    set lengths {}

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set band [lrange $flops $first $last]
        set port [expr {$first_port + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]

        set xs [lmap flop $band {lindex $flop 1}]
        set center [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set pin_box [$scan_in getBBox]
        set outward [expr {[$pin_box xMin] > $center ? "decreasing" : "increasing"}]
        set homeward [expr {$outward eq "increasing" ? "decreasing" : "increasing"}]
        set half [expr {([llength $band] + 1) / 2}]
        set order [concat \
            [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $outward $stripe_dbu] \
            [scan_serpentine [lrange $band $half end] $homeward $stripe_dbu]]

        # A spare flop never clocks in functional mode and holds an unknown value, which must not
        # reach scan_out. Spare flops at the end of the order go in front of the last register.
        if {$spare_pattern ne ""} {
            set last [expr {[llength $order] - 1}]
            while {$last >= 0 && [string match $spare_pattern [[lindex $order $last] getName]]} {
                incr last -1
            }
            if {$last < 0} {
                error "chain $port holds spare flops only"
            }
            set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
                [list [lindex $order $last]]]
        }

        set net [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${port}_[$inst getId]"]
                $output connect $net
            }
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        remove_unloaded_net $tied
        $scan_out connect $net
        lappend lengths [llength $order]
    }
    return $lengths
}

# Scan enable tree
# Every SE pin on the net of the scan enable port buffer is split by location into clusters of
# at most max_loads pins (halving the longer side at the median each time), and each cluster
# gets a buffer at its centre of gravity. The new buffers are split again the same way until
# the port buffer drives at most max_loads of them. Returns the buffer count of each level.
proc scan_cluster {loads max_loads} {
    if {[llength $loads] <= $max_loads} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
        [scan_cluster [lrange $sorted $half end] $max_loads]
}

proc scan_enable_tree {net max_loads buffer_cell name} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set levels {}
    set level 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [$iterm getName] $x $y]
        }
        if {[llength $loads] <= $max_loads} break
        set clusters [scan_cluster $loads $max_loads]
        foreach cluster $clusters {
            set xs [lmap load $cluster {lindex $load 1}]
            set ys [lmap load $cluster {lindex $load 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $unit}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $unit}]
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap load $cluster {lindex $load 0}]] \
                -location [list $x $y] -buffer_name ${name}_$level -net_name ${name}_$level
        }
        lappend levels [llength $clusters]
        incr level
    }
    return $levels
}

# Chains reordered along the built clock tree. Each chain keeps its flops, its pins and its last
# register. The others are taken leaf by leaf, the leaf whose flops arrive latest in the scene
# first, so that a scan input takes its data from a flop of its own leaf or of one that arrives
# no earlier. Within a leaf the order follows the nearest flop from where the chain stands.
proc scan_order_by_clock {chain_count scene {first_port 0}} {
    set block [ord::get_db_block]
    set launches {}
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
        dict set launches [scan_source [$scan_input getNet]] $inst
    }
    set lengths {}
    set walked 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_port + $chain}]
        set current "scan_in\[$port\]"
        set order {}
        while {[dict exists $launches $current]} {
            set inst [dict get $launches $current]
            lappend order $inst
            set current [$inst getName]
        }
        if {[llength $order] < 2} {
            error "scan chain $port has [llength $order] flops"
        }
        set first_net [[[lindex $order 0] findITerm SI] getNet]

        # Leaves by their flops' mean arrival
        set leaves {}
        foreach inst [lrange $order 0 end-1] {
            dict lappend leaves [scan_clock_driver $inst] $inst
        }
        set arrivals {}
        dict for {leaf members} $leaves {
            set times [lmap inst $members {clock_arrival [get_pins [$inst getName]/CLK] $scene}]
            lappend arrivals [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }

        # Nearest flop next, leaf by leaf
        set pin_box [[$block findBTerm "scan_in\[$port\]"] getBBox]
        set here [list [$pin_box xMin] [$pin_box yMin]]
        set new_order {}
        foreach entry [lsort -real -decreasing -index 1 $arrivals] {
            set members [dict get $leaves [lindex $entry 0]]
            while {[llength $members]} {
                set best 0
                set best_distance ""
                set index 0
                foreach inst $members {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set inst [lindex $members $best]
                set members [lreplace $members $best $best]
                lappend new_order $inst
                set here [$inst getLocation]
            }
        }
        lappend new_order [lindex $order end]

        # Stitching
        set old_nets {}
        foreach inst $new_order {
            set scan_input [$inst findITerm SI]
            dict set old_nets [[$scan_input getNet] getName] [$scan_input getNet]
            $scan_input disconnect
        }
        set net $first_net
        foreach inst $new_order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        dict for {name old} $old_nets {
            if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                set driver [[lindex [$old getITerms] 0] getInst]
                if {[regexp {^(BUF|HB\d|INV)} [[$driver getMaster] getName]]} {
                    remove_unloaded_net $old
                }
            }
        }
        lappend lengths [llength $new_order]
        incr walked [llength $new_order]
    }
    if {$walked != [dict size $launches]} {
        error "the chains hold $walked of the [dict size $launches] scan flops"
    }
    return $lengths
}

# Cell whose output reaches a net through buffers, delay cells and inverter pairs, or the
# net's port
proc scan_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        if {![regexp {^(BUF|HB\d|INV)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_clock_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
