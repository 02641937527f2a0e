# xbar_core clock tree: tree to the partitions and spine clusters, trunk up the spine, repair

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]

set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [open_stage $build_dir/place/$design.odb $timing_modes $repair_corners 0]

source $flow_dir/xbar_core/clock.tcl

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_leaf_slew
report_cts -out_file $out/cts.rpt
read_scene_constraints $timing_modes $repair_corners 1
estimate_parasitics -placement
set_mode func_SS
downsize_clock_buffers $clock_buffers $clock_leaf_slew $clock_downsize_shift func_SS
detailed_placement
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
set boundary_pins [spine_boundary_pins]
set arrival_groups [list "spine flops" $spine_pins "boundary registers" $boundary_pins \
    "partition clock pins" $partition_pins "AXI registers" $axi_pins "AXI divider" $divider_clock]
puts [format "%d spine flops, %d boundary registers, %d partition clock pins, %d AXI registers" \
    [llength $spine_pins] [llength $boundary_pins] [llength $partition_pins] [llength $axi_pins]]
report_clock_arrivals $out/clock_arrivals_builder.rpt $scenes $arrival_groups

# Partition pins get drivers of their own
own_partition_drivers $partition_pins
estimate_parasitics -placement

# Branches
# The builder drives the partition clock pins and the spine's tree from one buffer at the block
# centre. Each of the two gets a branch buffer of its own there, so that delay can be put in front
# of either.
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
set centre_net [[$centre findITerm Y] getNet]
set partition_heads {}
foreach pin $partition_pins {
    set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm \
        [get_property $pin lib_pin_name]] getNet]
    while {1} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            error "no driver on [$net getName] above [get_full_name $pin]"
        }
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }] 0]
        if {[$input getNet] eq $centre_net} {
            dict set partition_heads [$input getName] 1
            break
        }
        set net [$input getNet]
    }
}
set spine_loads {}
set partition_loads {}
foreach iterm [$centre_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $partition_heads [$iterm getName]]} {
        lappend partition_loads [get_pins [$iterm getName]]
    } else {
        lappend spine_loads [get_pins [$iterm getName]]
    }
}
if {![llength $spine_loads] || ![llength $partition_loads]} {
    error "the centre buffer drives [llength $spine_loads] spine and [llength $partition_loads] partition branches"
}
lassign [$centre getLocation] centre_x centre_y
set centre_place [list [expr {$centre_x / double($unit)}] [expr {$centre_y / double($unit)}]]
set spine_branch [insert_buffer -buffer_cell $branch_cell -load_pins $spine_loads -location $centre_place \
    -buffer_name spine_clock -net_name spine_clock]
set partition_branch [insert_buffer -buffer_cell $branch_cell -load_pins $partition_loads \
    -location $centre_place -buffer_name partition_clock -net_name partition_clock]
estimate_parasitics -placement

# Partition pins
# The pins are brought to the latest of them first, so that the shortfalls below already hold
# that delay.
balance_partition_pins $partition_pins
trim_partition_pins $partition_pins

# Latency shortfalls
# Both groups aim at the target at SS. The spine is measured at its boundary registers, whose
# partition partners run register to register with them, and the partitions at their clock pins
# plus their own mean flop latency.
set aim $clock_target
set inside [partition_latency $::env(PARTITION_VIEWS)/${partition_master}_clock_arrivals.rpt]
set spine_short [expr {$aim - [mean_arrival_of $boundary_pins func_SS]}]
set partition_short [expr {$aim - [mean_arrival_of $partition_pins func_SS] - $inside}]
puts [format "short of the target: spine %.1f ps, partitions %.1f ps (%.1f ps inside)" \
    $spine_short $partition_short $inside]

# Trunk
# The builder's root stands at the clk pin and drives the centre buffer. The trunk buffers go
# along that wire, so their delay is common to every sink and drops out of hold checks by path
# pessimism removal. The trunk takes the smaller shortfall. A first stage at the centre is
# measured, the stage count is that shortfall over its delay, rounded down, and the stages are
# spread evenly from the root to the centre. Each stage inserted on the root's net goes next to
# the centre. The wires between the stages add some delay, so stages are taken out again, one at
# a time from the root end, while the trunk is measured longer than its share.
set trunk_delay [expr {min($spine_short, $partition_short)}]
set before [mean_arrival_of $boundary_pins func_SS]
set probe [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$root_net getName]] \
    -location $centre_place -buffer_name clock_trunk -net_name clock_trunk]
estimate_parasitics -placement
set stage_delay [expr {[mean_arrival_of $boundary_pins func_SS] - $before}]
set trunk_stages [expr {max(1, int(floor($trunk_delay / $stage_delay)))}]
set trunk [list [get_full_name $probe]]
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
    set cell [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$root_net getName]] \
        -location $centre_place -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk [get_full_name $cell]
}
set root_place [$root getLocation]
set centre_point [$centre getLocation]
space_stages $trunk $root_place $centre_point
estimate_parasitics -placement
set trunk_added [expr {[mean_arrival_of $boundary_pins func_SS] - $before}]
while {$trunk_added > $trunk_delay && [llength $trunk] > 1} {
    remove_stage [lindex $trunk 0]
    set trunk [lrange $trunk 1 end]
    space_stages $trunk $root_place $centre_point
    estimate_parasitics -placement
    set trunk_added [expr {[mean_arrival_of $boundary_pins func_SS] - $before}]
}
puts [format "trunk: %d stages, first measured at %.1f ps, %.1f ps of %.1f ps" [llength $trunk] $stage_delay \
    $trunk_added $trunk_delay]
set trunk_start [[$root findITerm Y] getNet]

# Branch delays
# What the trunk leaves of each group's shortfall goes in front of its branch buffer as a chain
# of delay cells.
foreach {branch pins short name} [list $spine_branch $boundary_pins $spine_short spine_delay \
        $partition_branch $partition_pins $partition_short partition_delay] {
    set input [get_pins -of_objects $branch -filter "direction == input"]
    branch_delay $input [expr {$short - $trunk_added}] $pins $name
}

# Pair balance
# The boundary registers of the spine and of the partitions run register to register, so the
# earlier of the two groups is brought to the later one with the finest cell.
set spine_mean [mean_arrival_of $boundary_pins func_SS]
set partition_mean [expr {[mean_arrival_of $partition_pins func_SS] + $inside}]
set finest [lindex [dict keys $delay_cell_estimates] end]
if {$spine_mean < $partition_mean} {
    delay_chain [get_pins -of_objects $spine_branch -filter "direction == input"] $finest \
        [expr {$partition_mean - $spine_mean}] $boundary_pins spine_delay_balance round
} else {
    delay_chain [get_pins -of_objects $partition_branch -filter "direction == input"] $finest \
        [expr {$spine_mean - $partition_mean}] $partition_pins partition_delay_balance round
}

# Spine leaves
# The spine's tree leaves its boundary registers over some 20 ps. Leaf buffers whose boundary
# registers are early against the partition registers they meet get the finest cells, and then
# every such leaf the flavor that brings its registers nearest their partners at SS and FF, so
# that each pair stays within the interface budget at both corners.
set targets [corner_targets $::env(PARTITION_VIEWS)]
balance_leaves $targets
trim_spine_leaves $targets
retap_outliers $targets $retap_reach $retap_limit
estimate_parasitics -placement
set partition_mean [expr {[mean_arrival_of $partition_pins func_SS] + $inside}]
puts [format "spine boundary registers %.1f ps, partition flops %.1f ps" [mean_arrival_of $boundary_pins func_SS] \
    $partition_mean]

# Block centring
# The delay cells leave the block mean up to half the finest cell off the target. The trunk
# stages' threshold flavors move every clk sink together by a few ps each, which brings it closer.
set partition_flop_count [partition_flops $::env(PARTITION_VIEWS)/${partition_master}_clock_arrivals.rpt]
set mean [block_mean $spine_pins $partition_pins $inside $partition_flop_count]
centre_by_flavors $trunk $clock_target $mean

# Divider branch
# The divider leaves the tree for the start of the trunk, and delay cells in front of it bring
# the AXI registers behind its clock-to-output and the test clock mux to the target.
set divider_iterm [[$block findInst [get_full_name $dividers]] findITerm [get_property $divider_clock lib_pin_name]]
$divider_iterm disconnect
$divider_iterm connect $trunk_start
estimate_parasitics -placement
branch_delay $divider_clock [expr {$aim - [mean_arrival_of $axi_pins func_SS]}] $axi_pins divider_delay
detailed_placement
set_dont_touch [get_cells {clock_trunk* spine_clock* partition_clock* partition_pin_driver* *_delay_*}]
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
