# xbar_core clock tree: tree to the partitions and spine clusters, trunk up the spine, repair

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]

read_db $build_dir/place/$design.odb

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
read_scene_constraints $timing_modes $repair_corners 0
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Mean clock arrival of a group of pins in one scene
proc mean_arrival {pins scene} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Gives a set of instances, all alike, the cell of a list that scores lowest by a command
proc trim_cells {instances cells score} {
    set best {}
    foreach cell $cells {
        foreach instance $instances {
            replace_cell $instance $cell
        }
        estimate_parasitics -placement
        set value [{*}$score]
        if {$best eq "" || $value < [lindex $best 1]} {
            set best [list $cell $value]
        }
    }
    foreach instance $instances {
        replace_cell $instance [lindex $best 0]
    }
    estimate_parasitics -placement
    puts [format "%s: %s, score %.1f ps" [get_full_name [lindex $instances 0]] {*}$best]
}

# Distance of a group's mean arrival at SS from the target. The routed clock comes out faster
# than these estimates, so the tree aims that much later.
proc target_distance {pins} {
    expr {abs([mean_arrival $pins func_SS] - $::clock_target - $::clock_route_gain)}
}

# The ingress inputs run straight from the pins to the partitions and get no cell at the top,
# so the partitions' clock alone sets their setup slack at SS and hold slack at FF. This is the
# worse of the two, negated.
proc ingress_balance {} {
    set inputs [get_ports -filter "direction == input" $::ingress_ports]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes func_FF -from $inputs] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes func_SS -from $inputs] 0] slack]
    expr {-min($hold, $setup)}
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $out/cts.rpt
read_scene_constraints $timing_modes $repair_corners 1
estimate_parasitics -placement

# Clock pins by group
set_mode func_SS
set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set axi_pins [all_registers -clock [get_clocks axi_clk] -edge_triggered -clock_pins]
set dividers [get_cells $divider_register]
if {[llength $dividers] != 1} {
    error "divider pattern $divider_register matches [llength $dividers] cells"
}
set divider_clock [get_pins -of_objects $dividers -filter "is_register_clock == true"]
set partition_cells [get_cells -filter "ref_name == $partition_master" *]
set partition_pins [get_pins -of_objects $partition_cells -filter "is_register_clock == true"]
set spine_names {}
foreach pin $clock_pins {
    dict set spine_names [get_full_name $pin] 1
}
foreach pin [concat $partition_pins $axi_pins $divider_clock] {
    dict unset spine_names [get_full_name $pin]
}
set spine_pins [get_pins [dict keys $spine_names]]
set boundary_names {}
foreach pin [concat \
        [get_fanout -from [get_pins [lmap pattern $partition_boundary_pins {string cat u_group*/ $pattern}]] \
            -endpoints_only] \
        [get_fanin -to [get_pins [lmap pattern $partition_boundary_pins {string cat u_group*/ $pattern}]] \
            -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell ref_name] ne $partition_master} {
        dict set boundary_names [get_full_name $cell] 1
    }
}
set boundary_pins [get_pins -of_objects [get_cells [dict keys $boundary_names]] -filter "is_register_clock == true"]
set arrival_groups [list "spine flops" $spine_pins "boundary registers" $boundary_pins \
    "partition clock pins" $partition_pins "AXI registers" $axi_pins "AXI divider" $divider_clock]
puts [format "%d spine flops, %d boundary registers, %d partition clock pins, %d AXI registers" \
    [llength $spine_pins] [llength $boundary_pins] [llength $partition_pins] [llength $axi_pins]]
report_clock_arrivals $out/clock_arrivals_builder.rpt $scenes $arrival_groups

# Spine branch
# The builder drives the partition clock pins and the spine's tree from one buffer at the block
# centre. A buffer in front of the spine's tree sets the partitions' clock against the spine's
# for the ingress inputs. It is sized once the trunk stands, because the trunk's delay counts
# into the derates of both.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set root_loads [lmap iterm [[$block findNet clk] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $root_loads] != 1} {
    error "the clk port drives [llength $root_loads] cells, not only the root buffer"
}
set root [lindex $root_loads 0]
set root_net [[$root findITerm Y] getNet]
set centre_loads [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $centre_loads] != 1} {
    error "the clock root [$root getName] drives [llength $centre_loads] cells, not one buffer"
}
set centre [lindex $centre_loads 0]
set partition_drivers {}
foreach pin $partition_pins {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    lappend partition_drivers [$iterm getInst]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            lappend partition_drivers [$driver getInst]
        }
    }
}
set spine_loads {}
foreach iterm [[[$centre findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $partition_drivers} {
        lappend spine_loads [get_pins [$iterm getName]]
    }
}
lassign [$centre getLocation] centre_x centre_y
set spine_branch [insert_buffer -buffer_cell $spine_branch_cell -load_pins $spine_loads \
    -location [list [expr {$centre_x / double($unit)}] [expr {$centre_y / double($unit)}]] \
    -buffer_name spine_clock -net_name spine_clock]

# Trunk
# The builder's root stands at the clk pin and drives one buffer at the block centre. The trunk
# buffers go along that wire, so their delay is common to every sink and drops out of hold
# checks by path pessimism removal. Their count follows from what the builder's tree leaves
# short of the target. The last stage is sized for the boundary registers' mean in large steps,
# since it drives the centre buffer, and the first stage then in small ones.
set shortfall [expr {$clock_target + $clock_route_gain - [mean_arrival $boundary_pins func_SS]}]
set trunk_stages [expr {max(1, round($shortfall / $trunk_stage_delay))}]
puts [format "trunk: %.1f ps short of the target, %d stages" $shortfall $trunk_stages]
lassign [$root getLocation] root_x root_y
for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / ($trunk_stages + 1)}]
    set x [expr {($root_x + $share * ($centre_x - $root_x)) / double($unit)}]
    set y [expr {($root_y + $share * ($centre_y - $root_y)) / double($unit)}]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$root_net getName]] -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk
}
estimate_parasitics -placement
# Each inserted buffer takes over the net's loads, so the net of the root now leaves the last stage.
set last_stage [lindex [lmap iterm [$root_net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
}] 0]
set trunk_start [[$root findITerm Y] getNet]

# Sizes
trim_cells $spine_branch $spine_trim_cells ingress_balance
trim_cells [get_cells [$last_stage getName]] $trunk_trim_cells [list target_distance $boundary_pins]
set first_stage [lindex [lmap iterm [$trunk_start getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]
trim_cells [get_cells [$first_stage getName]] $trunk_trim_cells [list target_distance $boundary_pins]

# Divider branch
# The divider leaves the tree for the start of the trunk, and delay cells in front of it bring
# the AXI registers behind its clock-to-output and the test clock mux to the target.
set divider_iterm [[$block findInst [get_full_name $dividers]] findITerm [get_property $divider_clock lib_pin_name]]
$divider_iterm disconnect
$divider_iterm connect $trunk_start
estimate_parasitics -placement
set shortfall [expr {$clock_target + $clock_route_gain - [mean_arrival $axi_pins func_SS]}]
set divider_stages [expr {max(1, round($shortfall / $divider_stage_delay))}]
puts [format "divider branch: %.1f ps short of the target, %d stages" $shortfall $divider_stages]
lassign [[$block findInst [get_full_name $dividers]] getLocation] divider_x divider_y
for {set stage 1} {$stage <= $divider_stages} {incr stage} {
    set last [insert_buffer -buffer_cell $divider_delay_cell -load_pins $divider_clock \
        -location [list [expr {$divider_x / double($unit)}] [expr {$divider_y / double($unit)}]] \
        -buffer_name divider_clock -net_name divider_clock]
}
estimate_parasitics -placement
trim_cells $last $divider_trim_cells [list target_distance $axi_pins]
detailed_placement
set_dont_touch [get_cells {clock_trunk* spine_clock* divider_clock*}]
estimate_parasitics -placement

# Clock arrivals and slack on the tree
report_clock_arrivals $out/clock_arrivals_tree.rpt $scenes $arrival_groups
report_scene_slack $out/slack_tree.rpt $scenes

# Setup repair
repair_timing -setup -setup_margin $setup_margin

# Hold repair at both corners
# The delay cells are freed for hold repair alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Checks and reports
estimate_parasitics -placement
check_supplies
report_floorplan $out/utilization.rpt
report_hold_cells $out/hold_cells.rpt $hold_cells $tap_master
report_clock_arrivals $out/clock_arrivals.rpt $scenes $arrival_groups
report_scene_slack $out/slack.rpt $scenes
report_setup $out/setup_ss.rpt 20 func_SS
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/$design.odb
write_def $out/$design.def
