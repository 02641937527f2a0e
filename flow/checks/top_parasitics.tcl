# Netlist and parasitics of the top, where its stage wrote neither

source [file join [file dirname [info script]] .. common setup.tcl]
set inputs $::env(CHECK_INPUTS)
source $inputs/manifest.tcl

# The stage's own database is read where there is one, because a clock net read from the
# DEF is estimated about 20% heavier, which puts the spine's flops some 60 ps late at SS.
if {[file exists $inputs/xbar_core.odb]} {
    read_db $inputs/xbar_core.odb
} else {
    read_kit_lefs {}
    read_lef $inputs/xbar_group.lef
    read_def $inputs/xbar_core.def
}
read_kit_liberty SS {}
read_liberty $inputs/xbar_group_SS.lib
set_kit_parasitics

# A routed stage is extracted, and a placed one gets the placement estimate. One set of RC
# rules serves both corners.
switch $top_parasitics {
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $inputs/xbar_core_SS.spef
        file copy -force $inputs/xbar_core_SS.spef $inputs/xbar_core_FF.spef
    }
    estimate {
        estimate_parasitics -placement -spef_file $inputs/xbar_core_SS.spef
        file copy -force $inputs/xbar_core_SS.spef $inputs/xbar_core_FF.spef
    }
}
if {$top_netlist ne "stage"} {
    write_verilog $inputs/xbar_core.v
}
