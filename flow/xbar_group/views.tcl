# xbar_group views for the top: Liberty model of one corner a session, and the LEF abstract

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir views]

read_db $build_dir/place/$design.odb
read_kit_liberty $corner $macro_masters
read_constraints $sdc 0 1
set_kit_parasitics
estimate_parasitics -placement

# Clocks are still ideal here, so the model gives no insertion delay until the tree is built.
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
