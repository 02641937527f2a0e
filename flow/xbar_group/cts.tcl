# xbar_group clock tree: SRAM clock taps, tree, port budgets on the tree, setup and hold repair

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]

read_db $build_dir/place/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 0]
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock taps
# Each SRAM's clock pins are driven by a tap buffer beside them. The tree builder balances the
# tap's output with the flops through a lead cell in front of the tap, and the lead cell is
# taken out after the tree is built, so the SRAM clock pins arrive early by its delay.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set taps {}
set index 0
foreach sram $srams {
    set pin [$sram findITerm [lindex $sram_clock_pins 0]]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set gap [expr {round($sram_tap_gap * $unit)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set lead [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_lead] sram_clock_lead$index]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_tap] sram_clock_tap$index]
    set lead_net [odb::dbNet_create $block sram_clock_lead$index]
    set tap_net [odb::dbNet_create $block sram_clock$index]
    $tap_net setSigType CLOCK
    [$lead findITerm A] connect $clock_net
    [$lead findITerm Y] connect $lead_net
    [$tap findITerm A] connect $lead_net
    [$tap findITerm Y] connect $tap_net
    foreach name $sram_clock_pins {
        set sram_pin [$sram findITerm $name]
        $sram_pin disconnect
        $sram_pin connect $tap_net
    }
    foreach cell [list $lead $tap] {
        $cell setLocation $x $pin_y
        $cell setPlacementStatus PLACED
    }
    lappend taps $lead $tap
    incr index
}
global_connect
detailed_placement
set_dont_touch [get_cells [lmap cell $taps {$cell getName}]]

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $out/cts.rpt

# Lead cells out
set tap_names {}
foreach {lead tap} $taps {
    unset_dont_touch [get_cells [list [$lead getName] [$tap getName]]]
    set source [[$lead findITerm A] getNet]
    set lead_net [[$lead findITerm Y] getNet]
    [$tap findITerm A] disconnect
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $lead_net
    [$tap findITerm A] connect $source
    lappend tap_names [$tap getName]
}
set_dont_touch [get_cells $tap_names]
detailed_placement

# Port budgets on the tree
read_scene_constraints $timing_modes $repair_corners 1
estimate_parasitics -placement

# Clock arrivals and slack on the tree
set arrival_groups [clock_pin_groups $boundary_port_groups]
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
check_constrained $out/check_setup.rpt
report_floorplan $out/utilization.rpt
report_hold_cells $out/hold_cells.rpt $hold_cells $tap_master
report_clock_arrivals $out/clock_arrivals.rpt $scenes $arrival_groups
report_scene_slack $out/slack.rpt $scenes
report_setup $out/setup_ss.rpt 20 func_SS
set sram_inputs [get_pins -of_objects [get_cells [lmap sram $srams {$sram getName}]] \
    -filter "direction == input && is_register_clock == false"]
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -to $sram_inputs -format end -group_path_count 5 \
        > $out/hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 >> $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/$design.odb
write_def $out/$design.def
