# xbar_core ECO on the routed database: clock branches sized again, last hold misses

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir eco]

read_db $build_dir/route/$design.odb

# Scenes
# Each corner takes the partition's timing view of that corner.
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
foreach view_corner $repair_corners {
    set libraries($view_corner) [concat [kit_liberty_files $view_corner {}] \
        $::env(PARTITION_VIEWS)/${partition_master}_$view_corner.lib]
    foreach file $libraries($view_corner) {
        read_liberty $file
    }
}
set scenes {}
foreach {mode mode_sdc} $timing_modes {
    foreach view_corner $repair_corners {
        set_mode ${mode}_$view_corner
        define_scene ${mode}_$view_corner -mode ${mode}_$view_corner -liberty $libraries($view_corner)
        lappend scenes ${mode}_$view_corner
    }
}
read_scene_constraints $timing_modes $repair_corners 1
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/route/$design.spef
report_scene_slack $out/slack_before.rpt $scenes

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Spine branch
# The routed clock wires move the partitions against the spine by some picoseconds, and the
# ingress inputs have no more than that to spare at SS and FF. The spine branch buffer is sized
# again for the worse of their setup slack at SS and hold slack at FF.
set inputs [get_ports -filter "direction == input" $ingress_ports]
set spine_branch [get_cells spine_clock*]
unset_dont_touch $spine_branch
set best {}
foreach cell $spine_trim_cells {
    replace_cell $spine_branch $cell
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes func_FF -from $inputs] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes func_SS -from $inputs] 0] slack]
    puts [format "spine branch %-22s ingress setup at SS %6.1f ps, hold at FF %6.1f ps" $cell $setup $hold]
    if {$best eq "" || min($hold, $setup) > [lindex $best 1]} {
        set best [list $cell [expr {min($hold, $setup)}]]
    }
}
replace_cell $spine_branch [lindex $best 0]
set_dont_touch $spine_branch

# Trunk
# The tree's estimates come out some 20 ps slow against the routed clock, so the trunk is sized
# again to bring the spine's registers to the target: its last stage first, whose load makes
# large steps, then its first stage for the small ones.
proc mean_arrival {pins scene} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set spine_clock_pins [get_pins -of_objects [get_cells -of_objects \
    [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] -filter "ref_name != $partition_master"] \
    -filter "is_register_clock == true"]
set trunk [get_cells clock_trunk*]
set trunk_names [lmap stage $trunk {get_full_name $stage}]
foreach stage $trunk {
    set output_net [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
    set loads [get_cells -of_objects [get_pins -of_objects $output_net -filter "direction == input"]]
    if {![llength [lsearch -all -glob [lmap load $loads {get_full_name $load}] clock_trunk*]]} {
        set last_stage $stage
    }
    set input_net [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == input"]]
    set driver [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
    if {[get_full_name $driver] ni $trunk_names} {
        set first_stage $stage
    }
}
unset_dont_touch $trunk
foreach stage [list $last_stage $first_stage] {
    set best {}
    foreach cell $trunk_trim_cells {
        replace_cell $stage $cell
        set mean [mean_arrival $spine_clock_pins func_SS]
        puts [format "trunk stage %s %-22s spine registers at %6.1f ps" [get_full_name $stage] $cell $mean]
        if {$best eq "" || abs($mean - $clock_target) < [lindex $best 1]} {
            set best [list $cell [expr {abs($mean - $clock_target)}]]
        }
    }
    replace_cell $stage [lindex $best 0]
}
set_dont_touch $trunk

# Hold repair
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Rerouting
# Wires of the nets whose pins were added, moved or resized are taken out, so that the router
# connects them again. The routes of every other net stay as they are.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets rerouted: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The router's checker must find the patched wiring clean.
drt::check_drc -output_file $out/route_drc.rpt
set router_violations [regexp -all -line {^\s*violation type:} [read_file $out/route_drc.rpt]]
puts "router violations after the ECO: $router_violations"
if {$router_violations > 0} {
    error "the ECO left $router_violations router violations, see $out/route_drc.rpt"
}
write_db $out/$design.odb
write_def $out/$design.def

extract_kit_parasitics $out/$design.spef
report_scene_slack $out/slack.rpt $scenes
report_hold_cells $out/hold_cells.rpt $hold_cells $tap_master
