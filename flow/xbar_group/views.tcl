# xbar_group views for the top: Liberty model of one corner a session, and the LEF abstract

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir views]

read_db $build_dir/final/$design.odb
read_kit_liberty $corner $macro_masters
read_constraints $sdc 1 1
set_kit_parasitics
read_spef $build_dir/final/$design.spef

# The model carries the clock tree's insertion delay to every register and SRAM clock pin.
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Clock arrivals
# The top sets its clock tree by the partition's mean flop latency. It is reported without a
# driving cell on the clk port, because the top drives the pin from a clock buffer, but with a
# 20 ps input ramp. In the flat block the top's buffers give the pin about 40 ps of slew at SS
# and the flops sit 187 ps behind it, which that ramp reproduces. With no ramp they read 5 ps
# early.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set_input_transition 20 [get_ports clk]
    set scene [[lindex [sta::scenes] 0] name]
    report_clock_arrivals $out/${design}_clock_arrivals.rpt [list $scene] [clock_pin_groups $boundary_port_groups]
}
