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

# A port's register against the flop mean: the register that drives an output port or that an
# input port reaches, the latest of several
proc port_register_offset {port direction mean scene} {
    if {$direction eq "-from"} {
        set ends [get_fanin -to $port -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $port -endpoints_only -flat]
    }
    set times {}
    foreach cell [get_cells -quiet -of_objects $ends] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
            lappend times [clock_arrival $pin $scene]
        }
    }
    if {![llength $times]} {
        error "no register behind port [get_full_name $port]"
    }
    expr {[tcl::mathfunc::max {*}$times] - $mean}
}

# Clock arrivals
# The top sets its clock tree by the partition's mean flop latency at SS and balances the spine
# interface at SS and FF. The latency is reported without a driving cell on the clk port,
# because the top drives the pin from a clock buffer, but with a 20 ps input ramp. In the flat
# block the top's buffers give the pin about 40 ps of slew at SS and the flops sit 187 ps behind
# it, which that ramp reproduces. With no ramp they read 5 ps early.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
if {$corner in {SS FF}} {
    set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
    set_input_transition 20 [get_ports clk]
    set scene [[lindex [sta::scenes] 0] name]
    report_clock_arrivals $out/${design}_clock_arrivals$suffix.rpt [list $scene] \
        [clock_pin_groups $boundary_port_groups]

    # Port registers of the spine interface, each as its arrival against the mean of the flops,
    # so that the top can aim every spine register at the partition register it talks to
    set groups [clock_pin_groups {}]
    set mean [mean_arrival_of [lindex $groups 1] $scene]
    set channel [open $out/${design}_port_arrivals$suffix.rpt w]
    puts $channel "port offset_ps"
    foreach port [get_ports [dict get $boundary_port_groups "spine output registers"]] {
        puts $channel [format "%s %.1f" [get_full_name $port] [port_register_offset $port -from $mean $scene]]
    }
    foreach port [get_ports [dict get $boundary_port_groups "spine input registers"]] {
        puts $channel [format "%s %.1f" [get_full_name $port] [port_register_offset $port -to $mean $scene]]
    }
    close $channel
}
