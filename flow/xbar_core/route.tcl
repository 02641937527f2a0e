# xbar_core routing: global route, repair on its parasitics, detailed route

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

# Database and scenes
set scenes [open_stage $build_dir/cts/$design.odb [list func $sdc shift $::env(SHIFT_SDC_FILE)] \
    $repair_corners 1]

# Global route
# The route must end without overflow, so congestion stops the stage here.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $out/slack_global.rpt $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_global.rpt

# Repair on the global routes
# No repair_design here. On these routes it buffers the nets over the partitions against
# switching neighbours, some 4,700 buffers that no limit asks for. electrical_global.rpt lists
# any net that would need it for a slew, capacitance or fanout limit.
global_route -start_incremental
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
extract_kit_parasitics $out/$design.spef
report_scene_slack $out/slack.rpt $scenes
report_setup $out/setup_ss.rpt 20 func_SS
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
