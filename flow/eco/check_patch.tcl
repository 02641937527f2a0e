# Patched DEF of a metal-only ECO: the router's checker, antennas, database and DEF

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

read_kit_lefs {}
read_lef $::env(PARTITION_VIEWS)/xbar_group.lef
read_def $::env(ECO_PATCHED_DEF)
set out $::env(ECO_OUT_DIR)
set design [[ord::get_db_block] getName]

# Checks
drt::check_drc -output_file $out/route_drc.rpt
set router_violations [regexp -all -line {^\s*violation type:} [read_file $out/route_drc.rpt]]
puts "router violations after the ECO: $router_violations"
check_antennas -report_file $out/antenna.rpt
puts "antenna violations: [ant::antenna_violation_count]"
if {$router_violations > 0} {
    error "the ECO left $router_violations router violations, see $out/route_drc.rpt"
}

write_db $out/$design.odb
write_def $out/$design.def

# Parasitics for the timing views, as the base's final stage extracts them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# Netlist for the own checks, without taps and fillers, as the base's final stage writes it
source [file join [file dirname [info script]] .. $design settings.tcl]
write_verilog -remove_cells [concat $tap_master $filler_cells] $out/$design.v
