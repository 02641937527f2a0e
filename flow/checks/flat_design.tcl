# Both levels flat at one corner, with the partition's netlist in all four instances

source [file join [file dirname [info script]] .. common setup.tcl]
set inputs $::env(CHECK_INPUTS)
source $inputs/manifest.tcl
set mode $::env(MODE)
set partitions {u_group0 u_group1 u_group2 u_group3}

read_kit_liberty $corner {fakeregfile_128x64 fakeregfile_64x64}
read_verilog $inputs/xbar_group.v
read_verilog $inputs/xbar_core.v
link_design xbar_core

# parasitics
foreach instance $partitions {
    read_spef -path $instance $inputs/xbar_group_$corner.spef
}
read_spef $inputs/xbar_core_$corner.spef

# constraints
# Without a tree at the top the port budgets stay on the ideal clock, while the partitions'
# trees are still propagated.
set ::clock_tree_built $top_clock_tree
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
read_sdc_strictly $::env(SDC_FILE)

# The top's constraints hold no SRAM, so the partition's 10% derate on their typical-only
# view is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_propagated_clock [all_clocks]

# register groups
# The flops behind a spare gate that is still on its tie-low net are static in sign-off's view and
# have no clock arrival, so they count only where the session clocks them.
set registers [all_registers]
if {![info exists ::clock_spare_flops] || !$::clock_spare_flops} {
    set static {}
    foreach gate [get_cells -quiet {spare_*_gate0 u_group*/spare_*_gate0}] {
        set name [get_full_name $gate]
        if {[string match *_low [get_full_name [get_nets -of_objects [get_pins $name/ENA]]]]} {
            foreach flop [get_cells [string range $name 0 end-5]flop*] {
                dict set static [get_full_name $flop] 1
            }
        }
    }
    set registers [get_cells [lmap cell $registers {
        expr {[dict exists $static [get_full_name $cell]] ? [continue] : [get_full_name $cell]}
    }]]
}
foreach instance $partitions {
    set partition_registers($instance) [get_cells -quiet $registers -filter "full_name =~ $instance/*"]
}
set spine_registers [get_cells -quiet $registers -filter "full_name !~ u_group*"]
