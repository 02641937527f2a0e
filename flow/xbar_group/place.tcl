# xbar_group placement: global placement, scan chains, repair, detailed placement, placed timing at SS

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir place]

read_db $build_dir/floorplan/$design.odb
read_kit_liberty $corner $macro_masters
read_constraints $sdc 0
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The functional SDC holds scan_en and test_mode at 0. They are freed while the netlist is
# repaired, so that both get port buffers.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# First placement
# Timing-driven placement buffers high-fanout nets on its own, so the scan enable and test mode
# nets are held until their trees are built below.
set_dont_touch [get_nets [list $scan_enable_port $test_mode_port]]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets [list $scan_enable_port $test_mode_port]]

# Scan chains by location
puts "scan chain lengths: [scan_stitch $scan_chain_count $scan_stripe_width 0 $spare_pattern]"

# Port buffers and the scan enable tree, then placement again with the chains in
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
# Each port keeps its buffer as the only cell on its net. Hold repair otherwise puts delay cells
# right at the spine outputs, where a delay cell drove the 10 fF port load at 323 ps of slew
# against the 320 ps limit.
set_dont_touch [get_nets -of_objects [get_ports [concat [all_inputs -no_clocks] [all_outputs]]]]
set block [ord::get_db_block]
set enable_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]
puts "scan enable tree: [scan_enable_tree $enable_net $scan_enable_fanout $scan_enable_buffer scan_enable] buffers by level"
# test_mode reaches the test enable of all 100 clock gates (72 and the spare clusters' 28), spread
# over the partition.
set mode_buffer [[lindex [[[$block findBTerm $test_mode_port] getNet] getITerms] 0] getInst]
set mode_net [[$mode_buffer findITerm Y] getNet]
puts "test mode tree: [scan_enable_tree $mode_net $scan_enable_fanout $scan_enable_buffer test_mode_tree] buffers by level"
global_placement -incremental -timing_driven -density $place_density

# SRAM write masks
# Every write-mask bit is tied high. Repair would give each of the 1,280 pins a tie cell of its
# own (56 um2), so each SRAM takes one tie cell beside its pins, on a net that repair leaves whole.
set tie_master [[ord::get_db] findMaster $sram_tie_cell]
set unused_ties {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set masks [lmap iterm [$inst getITerms] {
        expr {[string match $sram_tie_pins [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    if {![llength $masks]} continue
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_mask_tie]
    set net [odb::dbNet_create $block [$inst getName]_mask_high]
    [$tie findITerm H] connect $net
    set x_sum 0
    set y_sum 0
    foreach iterm $masks {
        set old_net [$iterm getNet]
        foreach driver [$old_net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set unused_ties [[$driver getInst] getName] $old_net
            }
        }
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
    }
    set box [$inst getBBox]
    set x [expr {$x_sum / [llength $masks]}]
    set gap [expr {round($sram_gate_gap * [$block getDbUnitsPerMicron])}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap : [$box xMax] + $gap}]
    $tie setLocation $x [expr {$y_sum / [llength $masks]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
}
dict for {name net} $unused_ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
global_connect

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
check_constrained $out/check_setup.rpt
report_floorplan $out/utilization.rpt
report_setup $out/setup_ss.rpt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_fanout_tree $scan_enable_port $out/scan_enable.rpt

write_db $out/$design.odb
write_def $out/$design.def
# Taps carry no logic and have no timing view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells $tap_master $out/$design.v

# Congestion estimate from a global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
