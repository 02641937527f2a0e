# xbar_core views for chip integration: Liberty model of one corner a session

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir views]

# A driving cell on the ports would be counted into every arc of the model, so the constraints
# are read with set_driving_cell left out.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
open_stage $build_dir/final/$design.odb [list func $sdc] [list $corner] 1 0
rename set_driving_cell ""
rename kept_set_driving_cell set_driving_cell
read_spef $build_dir/final/$design.spef

# The model carries the clock tree's insertion delay to every register and to the partitions.
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
