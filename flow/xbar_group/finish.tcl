# xbar_group final layout: fillers, final database, DEF and netlist, and timing at both corners

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir final]

read_db $build_dir/vt/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 1]
set_kit_parasitics

report_floorplan $out/utilization.rpt

# Fillers
# Decap cells can break spacing to wires that are already routed, so the router checks the
# filled rows again and the stage stops on any violation.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
drt::check_drc -output_file $out/route_drc.rpt
set router_violations [regexp -all -line {^\s*violation type:} [read_file $out/route_drc.rpt]]
puts "router violations after fill: $router_violations"
if {$router_violations > 0} {
    error "fillers left $router_violations router violations, see $out/route_drc.rpt"
}

# Final database
# The DEF is written before extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $out/$design.v

# Timing on extracted parasitics
extract_kit_parasitics $out/$design.spef $timing_modes $repair_corners
check_constrained $out/check_setup.rpt
report_clock_arrivals $out/clock_arrivals.rpt $scenes [clock_pin_groups $boundary_port_groups]
report_scene_slack $out/slack.rpt $scenes
report_hold_cells $out/hold_cells.rpt $hold_cells [concat $tap_master $filler_cells]
report_setup $out/setup_ss.rpt 20 func_SS
set sram_inputs [get_pins -of_objects [get_cells -filter "is_memory == true" *] \
    -filter "direction == input && is_register_clock == false"]
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -to $sram_inputs -format end -group_path_count 5 \
        > $out/hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 >> $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# SRAM clock gates
# Enable setup at SS against the gate's early clock, and hold at FF, at every gate that drives an
# SRAM clock pin
set sram_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == true" *] -filter "is_clock == true"] {
    foreach driver [get_fanin -to $pin -only_cells -flat] {
        if {[string match ICG* [get_property $driver ref_name]]} {
            lappend sram_gates $driver
        }
    }
}
set gate_enables [get_pins -of_objects [lsort -unique $sram_gates] -filter "direction == input && name == ENA"]
puts "SRAM clock gates: [llength $gate_enables] enable pins"
report_checks -path_delay max -scenes func_SS -to $gate_enables -format end -group_path_count 100 \
    > $out/sram_gates.rpt
report_checks -path_delay max -scenes func_SS -to $gate_enables -group_path_count 1 >> $out/sram_gates.rpt
report_checks -path_delay min -scenes func_FF -to $gate_enables -format end -group_path_count 100 \
    >> $out/sram_gates.rpt
report_checks -path_delay min -scenes func_FF -to $gate_enables -group_path_count 1 >> $out/sram_gates.rpt
