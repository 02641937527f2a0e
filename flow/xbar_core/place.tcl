# xbar_core placement: spine cells, scan chains, repair, detailed placement, placed timing at SS

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir place]

open_stage $build_dir/floorplan/$design.odb [list func $sdc] [list $corner] 0
set block [ord::get_db_block]

# The functional SDC holds scan_en and test_mode at 0. They are freed while the netlist is
# repaired, so that both get port buffers.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# First placement
# Timing-driven placement buffers high-fanout nets on its own, so the scan enable net is held
# until its tree is built below.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]

# Scan chains by location
puts "scan chain lengths: [scan_stitch $scan_chain_count $scan_stripe_width $scan_first_port $spare_pattern]"

# Port buffers and the scan enable tree, then placement again with the chains in
# The ingress ports' buffers land in the strips, between their pins and the partition pins.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set enable_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]
puts "scan enable tree: [scan_enable_tree $enable_net $scan_enable_fanout $scan_enable_buffer scan_enable] buffers by level"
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
        "ingress inputs" [list -from [get_ports -filter "direction == input" ing*]] \
        "ingress outputs" [list -to [get_ports -filter "direction == output" ing*]] \
        "from input ports" [list -from [all_inputs -no_clocks]] \
        "to output ports" [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$filter] 0]
    puts $channel [format "%-18s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts [read_file $out/interfaces_ss.rpt]

# Ingress port buffers: those in the strips, west and east of every partition, and any port
# left without one
set partition_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set in_strips 0
set elsewhere {}
foreach bterm [$block getBTerms] {
    if {![string match ing* [$bterm getName]]} continue
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]
            && ([$box xMax] <= $west_edge || [$box xMin] >= $east_edge)} {
            set buffered 1
        }
    }
    if {$buffered} {
        incr in_strips
    } else {
        lappend elsewhere [$bterm getName]
    }
}
set channel [open $out/strip_buffers.rpt w]
puts $channel "ingress ports buffered in the strips: $in_strips"
puts $channel "ingress ports without a buffer in the strips: [llength $elsewhere] [lrange $elsewhere 0 9]"
close $channel
puts [read_file $out/strip_buffers.rpt]
if {[llength $elsewhere]} {
    error "[llength $elsewhere] ingress ports have no buffer in the strips, see $out/strip_buffers.rpt"
}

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
