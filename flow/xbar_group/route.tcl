# xbar_group routing: global route, repair on its parasitics, detailed route

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

read_db $build_dir/cts/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 1]
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# The route must end without overflow, so congestion stops the stage here.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $out/slack_global.rpt $scenes

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold_to $hold_margin $hold_setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_scene_slack $out/slack_global_repaired.rpt $scenes

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/$design.odb
write_def $out/$design.def

# Timing on extracted parasitics
extract_kit_parasitics $out/$design.spef $timing_modes $repair_corners
set arrival_groups [clock_pin_groups $boundary_port_groups]
report_clock_arrivals $out/clock_arrivals.rpt $scenes $arrival_groups
report_scene_slack $out/slack.rpt $scenes
report_setup $out/setup_ss.rpt 20 func_SS
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
