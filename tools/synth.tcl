# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE [-lib FILE].. [-parameter N=V].. [-blackbox M].. SOURCES..

set libraries {}
set parameters {}
set boxes {}
set sources {}
set threads 4
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -top { set top [lindex $argv [incr index]] }
        -out { set out_dir [lindex $argv [incr index]] }
        -sdc { set sdc [lindex $argv [incr index]] }
        -lib { lappend libraries [lindex $argv [incr index]] }
        -parameter { lappend parameters -parameter [lindex $argv [incr index]] }
        -blackbox { lappend boxes -blackbox [lindex $argv [incr index]] }
        -threads { set threads [lindex $argv [incr index]] }
        default { lappend sources $word }
    }
}
file mkdir $out_dir
set_thread_count $threads

# libraries
# The first library sets the units (ps, fF), so the SRAM views in ns and pF come last.
read_liberty $libraries

# Plain flops are DFFHQN only, since layout swaps each one for its SDFH scan twin. DFFHQx4 has
# no twin, and the reset synchronizers keep DFFASRHQNx1 outside the chains. Delay cells come
# only from the RTL, and the kit's xp cells are barred as in its own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# registers
# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$parameters {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the clock tree that the
# estimate would otherwise add must not be charged to port paths.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates, clock muxes and clock delay cells stay exactly as written.
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ ICG* || ref_name =~ AO22* || ref_name =~ HB*"]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# synthesis
# Effort max spends the spare time of paths off the arbiter's occupancy loop and the crossbar's
# write paths on area: 7,021.9 um2 at the default effort, 6,974.6 here, with the clock still met.
synthesize -effort max -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 20 -format end > $out_dir/$top.endpoints.txt
report_checks -path_count 3 > $out_dir/$top.paths.txt
