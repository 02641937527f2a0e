# xbar_group threshold recovery: LVT cells off the clock take their RVT twin where setup allows

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/resize.tcl
set out [stage_dir vt]

read_db $build_dir/eco/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 1]
set_kit_parasitics
read_parasitics_with_budgets $build_dir/eco/$design.spef $timing_modes $repair_corners
report_scene_slack $out/slack_before.rpt $scenes
file delete $out/thresholds.rpt
report_thresholds $out/thresholds.rpt before $tap_master

# Swaps
# The twins share the footprint and the pins, so no cell moves and no wire changes.
set candidates [threshold_twins]
puts "LVT cells off the clock: [dict size $candidates]"
set swaps [resize_by_slack $candidates $recovery_setup_margin $recovery_hold_margin \
    $recovery_slew_limit $recovery_steps]
report_thresholds $out/thresholds.rpt after $tap_master
puts [read_file $out/thresholds.rpt]

write_db $out/$design.odb
write_def $out/$design.def

extract_kit_parasitics $out/$design.spef $timing_modes $repair_corners
report_scene_slack $out/slack.rpt $scenes
