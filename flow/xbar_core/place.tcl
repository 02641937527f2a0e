# xbar_core placement: spine cells, scan chains, repair, detailed placement, placed timing at SS

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir place]

read_db $build_dir/floorplan/$design.odb
read_kit_liberty $corner {}
read_liberty $partition_lib
read_constraints $sdc 0
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Ingress nets
# Each ingress net runs about 2 um from its pin to the partition pin and has no spine cell on
# it. A buffer could only stand in the spine, 120 um away, so these nets are left untouched.
set ingress_nets 0
foreach bterm [$block getBTerms] {
    if {[string match ing* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr ingress_nets
    }
}
puts "untouched ingress nets: $ingress_nets"

# The functional SDC holds scan_en and test_mode at 0. They are freed while the netlist is
# repaired, so that both get port buffers and scan_en gets its buffer tree.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# First placement
global_placement -timing_driven -density $place_density

# Scan chains by location
puts "scan chain lengths: [scan_stitch $scan_chain_count $scan_stripe_width $scan_first_port]"

# Port buffers, then placement again with the chains in
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
global_placement -incremental -timing_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks and reports, with the test controls held as sign-off reads them
set_case_analysis 0 $test_controls
estimate_parasitics -placement
check_supplies

# Unconstrained endpoints
# The forwarded clock port axi_clk_out carries a generated clock and no output delay, which
# the timer lists as an unconstrained endpoint. Only clock source ports are let through.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.rpt
foreach line [split [read_file $out/check_setup.rpt] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line] || $line in $clock_ports} continue
    error "unclocked or unconstrained endpoint $line, see $out/check_setup.rpt"
}

# Reports
report_floorplan $out/utilization.rpt
report_setup $out/setup_ss.rpt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_fanout_tree $scan_enable_port $out/scan_enable.rpt

# Worst setup path by interface
set channel [open $out/interfaces_ss.rpt w]
foreach {name filter} [list \
        "partition to spine" [list -from [get_cells u_group*] -to [all_registers]] \
        "spine to partition" [list -from [all_registers] -to [get_cells u_group*]] \
        "from input ports" [list -from [all_inputs -no_clocks]] \
        "to output ports" [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$filter] 0]
    puts $channel [format "%-18s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts [read_file $out/interfaces_ss.rpt]

# Read mux registers, by distance from the midline and from the nearer die edge
set die [$block getDieArea]
set middle_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]
set top_y [micron [$die yMax]]
set channel [open $out/read_mux.rpt w]
foreach {kind pattern} [list midline $midline_registers egress $egress_registers] {
    set distances {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$kind eq "midline"} {
            lappend distances [expr {abs($y - $middle_y)}]
        } else {
            lappend distances [expr {min($y, $top_y - $y)}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    puts $channel [format "%-8s %5d registers  distance mean %.1f um, largest %.1f um" $kind \
        [llength $distances] $mean [tcl::mathfunc::max {*}$distances]]
}
close $channel
puts [read_file $out/read_mux.rpt]

write_db $out/$design.odb
write_def $out/$design.def
# Taps carry no logic and have no timing view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells $tap_master $out/$design.v

# Congestion estimate from a global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
