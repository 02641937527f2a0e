# Paths and shared files for the xbar_group stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/xbar_group/settings.tcl
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl

set build_dir $::env(BUILD_DIR)
set netlist $build_dir/synth/$design.v
set sdc $::env(SDC_FILE)

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}
