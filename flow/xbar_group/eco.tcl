# xbar_group ECO on the routed database: the last slew and hold misses on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir eco]

read_db $build_dir/route/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes $repair_corners $macro_masters 1]
set_kit_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics_with_budgets $build_dir/route/$design.spef $timing_modes $repair_corners
report_scene_slack $out/slack_before.rpt $scenes

# Leaf trim on the extracted clock
# Flavor swaps keep every wire, so the trimmed leaves count as unchanged for rerouting.
set arrival_groups [clock_pin_groups $boundary_port_groups]
report_clock_arrivals $out/clock_arrivals_before.rpt $scenes $arrival_groups
trim_leaves {func_SS func_FF} $leaf_trim_limit
report_clock_arrivals $out/clock_arrivals.rpt $scenes $arrival_groups

# The port budgets count from the mean flop arrival, which the trim moved.
read_parasitics_with_budgets $build_dir/route/$design.spef $timing_modes $repair_corners

# Repair
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Sign-off's extraction gave up to 17% more slew than ours on a few repair buffers, so the ECO
# repairs slew and capacitance with a margin before the last hold repair.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

unset_dont_use $hold_cells
repair_hold_to $eco_hold_margin $setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Rerouting
# Wires of the nets whose pins were added, moved or resized are taken out, so that the router
# connects them again. The routes of every other net stay as they are.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets rerouted: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The router's checker must find the patched wiring clean.
drt::check_drc -output_file $out/route_drc.rpt
set router_violations [regexp -all -line {^\s*violation type:} [read_file $out/route_drc.rpt]]
puts "router violations after the ECO: $router_violations"
if {$router_violations > 0} {
    error "the ECO left $router_violations router violations, see $out/route_drc.rpt"
}
write_db $out/$design.odb
write_def $out/$design.def

extract_kit_parasitics $out/$design.spef $timing_modes $repair_corners
report_scene_slack $out/slack.rpt $scenes
report_hold_cells $out/hold_cells.rpt $hold_cells $tap_master
