# Kit views, parasitics and constraints, shared by every level

set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# LEF of the kit and of the macros that a level instantiates
proc read_kit_lefs {macros} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# Liberty of one corner (SS, TT or FF), every threshold flavor
proc kit_liberty_files {corner macros} {
    global platform
    set files {}
    set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach flavor {RVT LVT SLVT} {
        foreach {group release} $groups {
            set base $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
            lappend files [lindex [glob $base.lib*] 0]
        }
    }
    # The SRAMs have a typical view only, which the SDC derates at every corner.
    foreach macro $macros {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}

proc read_kit_liberty {corner macros} {
    foreach file [kit_liberty_files $corner $macros] {
        read_liberty $file
    }
}

# Wire parasitics before extraction
proc set_kit_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Parasitics of the routed metal, written to a SPEF and read back for the timer
proc extract_kit_parasitics {spef {modes {}} {corners {}}} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {[llength $modes]} {
        read_parasitics_with_budgets $spef $modes $corners
    } else {
        read_spef $spef
    }
}

# The SDC takes the mean flop arrival that the port budgets count from when it is read. Read
# before the parasitics, it took a reference flop whose extracted arrival was about 3 ps off the
# mean, and the output ports' hold read 4.3 ps where sign-off's order of reading gives 7.1 ps. So
# the SDC is read again once the parasitics are in, and they are read again after it, because a
# load that the SDC sets is timed without them until then.
proc read_parasitics_with_budgets {spef modes corners} {
    read_spef $spef
    read_scene_constraints $modes $corners 1
    read_spef $spef
}

# Constraints as sign-off reads them, with ideal clocks until the tree is built. The SDC
# takes the boundary hold budgets of the corner's role, and leaves out the port drivers
# when it is read for a timing view.
proc read_constraints {sdc tree_built {timing_view 0}} {
    global corner
    set ::clock_spare_flops 1
    set ::clock_tree_built $tree_built
    set ::timing_view $timing_view
    set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
    read_sdc_strictly $sdc
}

# The timer only warns about a name that matches nothing. While the SDC is read, each
# finder without -quiet stops the stage instead.
proc read_sdc_strictly {sdc args} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename ::$finder ::lenient_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set found [::lenient_FINDER {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "FINDER $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc {*}$args $sdc} message]
    foreach finder $finders {
        rename ::$finder ""
        rename ::lenient_$finder ::$finder
    }
    if {$failed} {
        error $message
    }
}

# Every mode at every corner of a list, each pair a scene of its own (func_SS, func_FF, ...),
# so that each scene takes its corner's boundary budgets, as sign-off times them one corner
# at a time. Modes are given as name and SDC file.
proc read_kit_scenes {modes corners macros tree_built} {
    foreach corner $corners {
        set files($corner) [kit_liberty_files $corner $macros]
        foreach file $files($corner) {
            read_liberty $file
        }
    }
    set scenes {}
    foreach {mode sdc} $modes {
        foreach corner $corners {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $files($corner)
            lappend scenes ${mode}_$corner
        }
    }
    read_scene_constraints $modes $corners $tree_built
    return $scenes
}

# Reads each mode's SDC again into its scenes, for example once the tree is built
proc read_scene_constraints {modes corners tree_built} {
    set ::clock_spare_flops 1
    set ::clock_tree_built $tree_built
    set ::timing_view 0
    foreach {mode sdc} $modes {
        foreach corner $corners {
            set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
            read_sdc_strictly $sdc -mode ${mode}_$corner
        }
    }
}

# Hold repair to a margin, and no further than each endpoint needs
proc repair_hold_to {margin setup_margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
}

# The layout tool's own forms of the procs above, where it has them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
