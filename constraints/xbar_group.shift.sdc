# Input group partition, scan shift mode (ps, fF)

# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# test controls
# Shift holds test_mode high, so the clock gates pass the clock. scan_en is left free and timed as
# an input, because it switches between shift and capture and its buffer tree must meet the slew
# limits. With it held, repair never saw that tree.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The partition's timing views are written with timing_view set to 1, because a driving cell
# on the ports would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# spare clock gates
# The test enable opens every gate in shift, whatever its enable. The timer still reads a gate
# whose enable is tied low as closed, so the spare gates' enables are held at 1 here and the
# chains through the spare flops are timed.
set spare_enables [get_pins -quiet {spare_*_gate0/ENA}]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# budgets against the mean clock arrival, alike in all four placed copies
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
# In shift every port gets 30% of the scan period outside the partition.
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# spine interface, hold
# Hold does not follow the period, so the boundary keeps the functional minimum output budgets of
# each corner in place of the 0 above (derived in the functional constraints). Inputs take the fast
# corner's -5 ps at both corners, because the shift budget of every port allows no positive minimum.
set spine_outputs [get_ports {rd_data* buf_wr* ing_accept*}]
set spine_inputs [get_ports {rd_en* port_enable*}]
set output_min -28
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "fast"} {
    set output_min -27
}
set_output_delay {*}$outside -min $output_min $spine_outputs
set_input_delay {*}$outside -min -5 $spine_inputs
