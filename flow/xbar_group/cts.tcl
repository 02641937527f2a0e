# xbar_group clock tree: SRAM clock taps, tree, port budgets on the tree, setup repair

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]

read_db $build_dir/place/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 0]
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock gates
# Each SRAM clock pin is driven by its own clock gate, placed beside the pin. The tree builder
# balances the pin, through the gate, with the flops while a lead cell stands in front of the
# gate's clock input. The lead cell is taken out after the tree is built, so the gate and the
# pin behind it arrive early by the lead's delay.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set gap [expr {round($sram_gate_gap * $unit)}]
set leads {}
set gates {}
foreach sram $srams {
    set box [$sram getBBox]
    foreach name $sram_clock_pins {
        set pin [$sram findITerm $name]
        set gate {}
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq {} || ![string match $sram_clock_gate_pattern [[$gate getMaster] getName]]} {
            error "[$sram getName]/$name is not driven by a clock gate"
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $gap}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        set gate_clock [$gate findITerm CLK]
        set source [$gate_clock getNet]
        set index [llength $leads]
        set lead [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_lead] sram_clock_lead$index]
        set lead_net [odb::dbNet_create $block sram_clock_lead$index]
        $lead_net setSigType CLOCK
        $gate_clock disconnect
        [$lead findITerm A] connect $source
        [$lead findITerm Y] connect $lead_net
        $gate_clock connect $lead_net
        foreach cell [list $lead $gate] {
            $cell setLocation $x $pin_y
            $cell setPlacementStatus PLACED
        }
        lappend leads $lead
        lappend gates $gate
    }
}
global_connect
detailed_placement
set gate_names [lmap gate $gates {$gate getName}]
set_dont_touch [get_cells [concat $gate_names [lmap lead $leads {$lead getName}]]]
puts "SRAM clock gates: [llength $gates] with lead cells"

# Tree
set spare_gates [spare_gates_off_tree $spare_pattern]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $out/cts.rpt

# Lead cells out
unset_dont_touch [get_cells $gate_names]
foreach lead $leads gate $gates {
    unset_dont_touch [get_cells [list [$lead getName]]]
    set source [[$lead findITerm A] getNet]
    set lead_net [[$lead findITerm Y] getNet]
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $lead_net
    $gate_clock connect $source
}
set_dont_touch [get_cells $gate_names]
detailed_placement

# Port budgets on the tree
read_scene_constraints $timing_modes $repair_corners 1
estimate_parasitics -placement

# Clock arrivals and slack on the tree
spare_gates_on_leaves $spare_gates func_SS $spare_gate_reach
set arrival_groups [clock_pin_groups $boundary_port_groups]
report_clock_arrivals $out/clock_arrivals_builder.rpt $scenes $arrival_groups
trim_leaves {func_SS func_FF} $leaf_trim_limit
read_scene_constraints $timing_modes $repair_corners 1
estimate_parasitics -placement
report_clock_arrivals $out/clock_arrivals_tree.rpt $scenes $arrival_groups

# Scan chains along the tree
puts "scan chain lengths by clock: [scan_order_by_clock $scan_chain_count shift_FF]"
report_scene_slack $out/slack_tree.rpt $scenes

# SRAM input hold at FF on the tree, before any repair
set sram_groups {}
foreach {label master pattern} {
    "output buffer wdata" fakeregfile_64x64 wdata_in* "output buffer waddr" fakeregfile_64x64 waddr_in*
    "output buffer raddr" fakeregfile_64x64 raddr_in* "output buffer enables" fakeregfile_64x64 ?en_in
    "VOQ wdata" fakeregfile_128x64 wdata_in* "VOQ waddr" fakeregfile_128x64 waddr_in*
    "VOQ raddr" fakeregfile_128x64 raddr_in* "VOQ enables" fakeregfile_128x64 ?en_in
} {
    set cells [lmap sram $srams {expr {[[$sram getMaster] getName] eq $master ? [$sram getName] : [continue]}}]
    lappend sram_groups $label [get_pins -of_objects [get_cells $cells] -filter "name =~ $pattern"]
}
report_hold_groups $out/sram_hold_tree.rpt func_FF $sram_groups

# Setup repair
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired on the global routes of the next stage and on the routed wires of the ECO.
# Repaired here on placement estimates, the ports and scan inputs that took a delay cell still
# had 19 ps and more of hold slack after routing.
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
