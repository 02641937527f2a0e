# xbar_core final layout: fillers, final database, DEF and netlist, and timing at both corners

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir final]

# Database and scenes
set scenes [open_stage $build_dir/vt/$design.odb [list func $sdc shift $::env(SHIFT_SDC_FILE)] \
    $repair_corners 1 0]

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
extract_kit_parasitics $out/$design.spef
report_scene_slack $out/slack.rpt $scenes
report_hold_cells $out/hold_cells.rpt $hold_cells [concat $tap_master $filler_cells]
report_setup $out/setup_ss.rpt 20 func_SS
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Worst setup and hold path by interface
set_mode func_SS
set channel [open $out/interfaces.rpt w]
puts $channel [format "%-10s %-20s %10s %10s" scene interface setup hold]
foreach scene $scenes {
    foreach {name filter} [list \
            "partition to spine" [list -from [get_cells u_group*] -to [all_registers]] \
            "spine to partition" [list -from [all_registers] -to [get_cells u_group*]] \
            "ingress inputs" [list -from [get_ports -filter "direction == input" $ingress_ports]] \
            "ingress outputs" [list -to [get_ports -filter "direction == output" $ingress_ports]] \
            "other inputs" [list -from [all_inputs -no_clocks]] \
            "other outputs" [list -to [all_outputs]]] {
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$filter] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
        }
        puts $channel [format "%-10s %-20s %10s %10s" $scene $name {*}$slacks]
    }
}
close $channel
puts [read_file $out/interfaces.rpt]

# Clock pins by group
set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set axi_pins [all_registers -clock [get_clocks axi_clk] -edge_triggered -clock_pins]
set divider_clock [get_pins -of_objects [get_cells $divider_register] -filter "is_register_clock == true"]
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
set boundary_partition_pins [get_pins [lmap pattern $partition_boundary_pins {string cat u_group*/ $pattern}]]
foreach pin [concat [get_fanout -from $boundary_partition_pins -endpoints_only] \
                 [get_fanin -to $boundary_partition_pins -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell ref_name] ne $partition_master} {
        dict set boundary_names [get_full_name $cell] 1
    }
}
set boundary_pins [get_pins -of_objects [get_cells [dict keys $boundary_names]] -filter "is_register_clock == true"]
set egress_names {}
foreach pin [concat [get_fanin -to [get_ports -filter "direction == output" egr*] -startpoints_only] \
                 [get_fanout -from [get_ports -filter "direction == input" egr*] -endpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
        dict set egress_names [get_full_name $cell] 1
    }
}
set egress_pins [get_pins -of_objects [get_cells [dict keys $egress_names]] -filter "is_register_clock == true"]
report_clock_arrivals $out/clock_arrivals.rpt $scenes [list "spine flops" $spine_pins \
    "boundary registers" $boundary_pins "egress registers" $egress_pins \
    "partition clock pins" $partition_pins "AXI registers" $axi_pins "AXI divider" $divider_clock]

# AXI clock root in both modes
# In func the AXI clock leaves the divider, in shift it leaves the delay cells that stand in
# for the divider's clock-to-output. Both reach the AXI tree through the test clock mux.
set channel [open $out/axi_clock.rpt w]
foreach {scene start} [list func_SS $divider_clock shift_SS [get_pins $shift_delay_input] \
                           func_FF $divider_clock shift_FF [get_pins $shift_delay_input]] {
    set start_time [clock_arrival $start $scene]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $axi_clock_root]}
    regexp {\(axi_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    puts $channel [format "%-9s %-52s %7.1f ps, to the AXI clock root %6.1f ps" $scene [get_full_name $start] \
        $start_time [expr {($early + $late) / 2.0 - $start_time}]]
}
close $channel
puts [read_file $out/axi_clock.rpt]
