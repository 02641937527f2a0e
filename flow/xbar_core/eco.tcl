# xbar_core ECO on the routed database: clock branches balanced, last slew and hold misses

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir eco]

# Database and scenes
set scenes [open_stage $build_dir/route/$design.odb [list func $sdc shift $::env(SHIFT_SDC_FILE)] \
    $repair_corners 1]
read_spef $build_dir/route/$design.spef
report_scene_slack $out/slack_before.rpt $scenes

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]]
}
global_route -start_incremental

# Clock branches
# The routed clock moves the partition clock pins and the spine against each other. The earlier
# pins, and then the earlier of the two groups, get the finest delay cells, so that the
# boundary registers on both sides of the interface meet again.
source $flow_dir/xbar_core/clock.tcl
set spine_clock_pins [get_pins -of_objects [get_cells -of_objects \
    [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] -filter "ref_name != $partition_master"] \
    -filter "is_register_clock == true"]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] \
    -filter "is_register_clock == true"]
set inside [partition_latency $::env(PARTITION_VIEWS)/${partition_master}_clock_arrivals.rpt]
unset_dont_touch [get_cells {spine_clock* partition_clock* partition_pin_driver*}]
balance_partition_pins $partition_pins 0
trim_partition_pins $partition_pins
set spine_mean [mean_arrival_of $spine_clock_pins func_SS]
set partition_mean [expr {[mean_arrival_of $partition_pins func_SS] + $inside}]
puts [format "spine flops %.1f ps, partition flops %.1f ps at SS" $spine_mean $partition_mean]
set finest [lindex [dict keys $delay_cell_estimates] end]
if {$spine_mean < $partition_mean} {
    delay_chain [get_pins -of_objects [get_cells spine_clock*] -filter "direction == input"] $finest \
        [expr {$partition_mean - $spine_mean}] $spine_clock_pins spine_delay_eco round 0
} else {
    delay_chain [get_pins -of_objects [get_cells partition_clock*] -filter "direction == input"] $finest \
        [expr {$spine_mean - $partition_mean}] $partition_pins partition_delay_eco round 0
}
set targets [corner_targets $::env(PARTITION_VIEWS)]
balance_leaves $targets 0
trim_spine_leaves $targets
set retapped_nets [retap_outliers $targets $retap_reach $retap_limit]

# Block centring
# The tree stage aims at the target on estimated wires, so the routed block's mean flop latency
# is measured here and brought back through the trunk, which every clk sink shares, so that the
# interface pairs keep their balance. A trunk buffer is taken out while its delay brings the
# mean nearer the target, and the finest delay cells go in front of the trunk while the mean is
# early by more than half of one. A removed buffer's input net is routed again.
set partition_flop_count [partition_flops $::env(PARTITION_VIEWS)/${partition_master}_clock_arrivals.rpt]
set clk_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
set trunk_net [[[lindex $clk_loads 0] findITerm Y] getNet]
set trunk [trunk_stages $trunk_net clock_trunk*]
set mean_before [block_mean $spine_clock_pins $partition_pins $inside $partition_flop_count]
set mean $mean_before
set centring_nets {}
unset_dont_touch [get_cells clock_trunk*]
while {[llength $trunk] > 1} {
    set stage [lindex $trunk 0]
    set stage_delay [expr {[clock_arrival [get_pins $stage/Y] func_SS] - [clock_arrival [get_pins $stage/A] func_SS]}]
    if {abs($mean - $stage_delay - $clock_target) >= abs($mean - $clock_target)} break
    lappend centring_nets [[[$block findInst $stage] findITerm A] getNet]
    remove_stage $stage
    set trunk [lrange $trunk 1 end]
    set mean [expr {$mean - $stage_delay}]
    puts [format "trunk buffer %s removed, %.1f ps" $stage $stage_delay]
}
set finest [lindex [dict keys $delay_cell_estimates] end]
if {$clock_target - $mean >= [dict get $delay_cell_estimates $finest] / 2.0} {
    set added [delay_chain [get_pins [lindex $trunk 0]/A] $finest [expr {$clock_target - $mean}] \
        $spine_clock_pins trunk_delay_eco round 0]
    set mean [expr {$mean + $added}]
}
puts [format "block mean flop latency %.1f ps before centring, %.1f ps after (target %d ps)" \
    $mean_before $mean $clock_target]
# The flavors of the trunk stages then take it nearer. Where it is still more than 2.5 ps off,
# one more finest cell with the flavors after it is tried, and kept if nearer.
set mean [centre_by_flavors $trunk $clock_target $mean]
if {abs($clock_target - $mean) > 2.5} {
    set added [delay_chain [get_pins [lindex $trunk 0]/A] $finest [dict get $delay_cell_estimates $finest] \
        $spine_clock_pins trunk_delay_eco round 0]
    set flavors [lmap stage $trunk {[[$block findInst $stage] getMaster] getName}]
    set tried [centre_by_flavors $trunk $clock_target [expr {$mean + $added}]]
    if {$added == 0.0 || abs($tried - $clock_target) < abs($mean - $clock_target)} {
        set mean $tried
    } else {
        remove_stage [get_full_name [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects [get_pins [lindex $trunk 0]/A]] -filter "direction == output"]]]
        foreach stage $trunk flavor $flavors {
            [$block findInst $stage] swapMaster [[ord::get_db] findMaster $flavor]
        }
        puts "the extra trunk cell is taken out again"
    }
}
puts [format "block mean flop latency %.1f ps after the trunk flavors" $mean]
set_dont_touch [get_cells -quiet {clock_trunk* spine_clock* partition_clock* partition_pin_driver* *_eco* *_delay_*}]

# Slew repair
# Some gate enables are driven from the middle of the spine to clock gates that the tree stage
# moved next to their registers, 150 um away. Design repair on the extracted wires buffers those,
# with the same margins as in the partition, ahead of the last hold repair.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Sizes by slack
# Logic and repair buffers off the clock take the smallest size of their kind, and the port
# buffers a delay cell, wherever the paths through them keep the margins. Most port buffers
# drive a partition pin or a port, whose power does not grow with a slower edge. This comes
# after design repair, which would buffer the slower nets over the partitions again against
# switching neighbours, though no limit asks for that.
source $flow_dir/common/resize.tcl
set changes [smallest_sizes $dont_use_cells]
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [may_resize $inst]} {
        dict set changes [$inst getName] $eco_port_buffer_cell
    }
}
set kept_cells [cone_cells $recovery_kept_clock $recovery_kept_ports]
set changes [without $changes $kept_cells]
puts "cells that may take a smaller size: [dict size $changes], [dict size $kept_cells] kept in the register file"
set sized [resize_by_slack $changes $recovery_setup_margin $recovery_hold_margin $recovery_slew_limit \
    $recovery_steps]

# Hold repair
unset_dont_use $hold_cells
repair_hold_to $eco_hold_margin $setup_margin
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
    # A flavor swap keeps the footprint and the pins, so it needs no new wires.
    set place [list [$inst getLocation] [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [concat $centring_nets $retapped_nets] {
    dict set touched [$net getName] $net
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
