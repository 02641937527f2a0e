# Paths and shared files for the xbar_core stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/xbar_core/settings.tcl
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl

set build_dir $::env(BUILD_DIR)
set netlist $build_dir/synth/$design.v
set sdc $::env(SDC_FILE)
set partition_lef $::env(PARTITION_VIEWS)/$partition_master.lef

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}

proc micron {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Opens a stage on the database of the stage before, or on the netlist when database is empty,
# with the kit's and the partition's Liberty of each corner and the SDC of each mode (name and
# file pairs). One mode at the session's corner is read as a plain session. Otherwise every mode
# and corner is a scene of its own, whose names are returned. Stages that change cells or wires also keep
# the dont_use cells out of repair and set the routing layers.
proc open_stage {database modes corners tree_built {repairs 1}} {
    global design netlist partition_lef partition_master dont_use_cells signal_layers clock_layers
    if {$database eq ""} {
        read_kit_lefs {}
        read_lef $partition_lef
    } else {
        read_db $database
    }

    foreach corner $corners {
        set libraries($corner) [concat [kit_liberty_files $corner {}] \
            $::env(PARTITION_VIEWS)/${partition_master}_$corner.lib]
        foreach file $libraries($corner) {
            read_liberty $file
        }
    }
    if {$database eq ""} {
        read_verilog $netlist
        link_design $design
    }

    set scenes {}
    if {[llength $modes] == 2 && $corners eq [list $::corner]} {
        read_constraints [lindex $modes 1] $tree_built
    } else {
        foreach {mode sdc} $modes {
            foreach corner $corners {
                set_mode ${mode}_$corner
                define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries($corner)
                lappend scenes ${mode}_$corner
            }
        }
        read_scene_constraints $modes $corners $tree_built
    }
    set_kit_parasitics

    if {$repairs} {
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    return $scenes
}
