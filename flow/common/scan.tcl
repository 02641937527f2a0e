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
# chain inverts.
proc scan_stitch {chain_count stripe_um {first_port 0}} {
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
