# Input group partition, functional mode (ps, fF)

# core clock
create_clock -name clk -period 908 [get_ports clk]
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
# Functional mode holds both test controls low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# spare flops
# A spare cluster's gate keeps its enable on the cluster's tie-low net until a metal change
# re-ties it, so the flops behind such a gate never clock here and their outputs are static.
# They reach only the next flop's scan input. The layout flow sets clock_spare_flops and takes
# those enables as unknown instead, so that the tree and its reports treat the spare flops as
# clocked registers of their clock.
foreach spare_gate [get_cells -quiet {spare_*_gate0}] {
    set gate_name [get_full_name $spare_gate]
    set enable [get_pins $gate_name/ENA]
    if {![string match *_low [get_full_name [get_nets -of_objects $enable]]]} continue
    if {[info exists ::clock_spare_flops] && $::clock_spare_flops} {
        set_logic_dc $enable
    } else {
        # outputs of flops that never clock in this mode
        set_case_analysis 0 [get_pins [string range $gate_name 0 end-5]flop*/QN]
    }
}

# drivers and loads
# The partition's timing views are written with timing_view set to 1, because a driving cell
# on the ports would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival, alike in all four placed copies
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress links
# The top's port buffer and up to 10 um of channel wire add 20 ps to the block's 400 ps at
# inputs, and 30 ps at outputs, whose buffer also drives the block's 10 fF load. The top derates
# its own clock path to the clk pin by 5%, which this level never sees, and centres the flops
# on its target to within 10 ps. Both come off every ingress budget. For hold the port buffer
# and its wire count too: at least 37.0 ps at SS and 17.6 ps at FF on the Release 1.6 run's top
# (flow extraction, all 1,104 ingress inputs), of which the minimum budgets take 30 and 15 ps.
# The minimum stays at 0 where it would come out above, as the block's own is 0.
#                                          SS     FF
#   top's clock path to the clk pin       310    190
#   5% of it                               16     10
#   centring                               10     10
#   input -max  = 420 + derate + centring 446    440
#   output -max = 430 + derate + centring 456    450
#   port buffer and wire, least delay      30     15
#   input and output -min                   0     -5
set ingress_budget {slow {446 456 0} fast {440 450 -5}}
lassign [dict get $ingress_budget slow] input_max output_max ingress_min
if {[info exists ::SIGNOFF_ROLE] && [dict exists $ingress_budget $::SIGNOFF_ROLE]} {
    lassign [dict get $ingress_budget $::SIGNOFF_ROLE] input_max output_max ingress_min
}
set ingress_inputs [get_ports -filter "direction == input" ing?_*]
set ingress_outputs [get_ports -filter "direction == output" ing?_*]
set_input_delay {*}$outside -max $input_max $ingress_inputs
set_input_delay {*}$outside -min $ingress_min $ingress_inputs
set_output_delay {*}$outside -max $output_max $ingress_outputs
set_output_delay {*}$outside -min $ingress_min $ingress_outputs

# spine interface, setup
# Register to register across the boundary, in 878 ps (the period less the setup uncertainty). The
# split follows the delays measured flat on the 1.0 GHz layouts, with the room left over shared
# evenly between the two sides:
#                                     measured       budget
#                                  inside outside  inside outside
#   outputs (rd_data worst inside,   287    291      439    439
#     ing_accept worst outside)
#   inputs (rd_en worst inside,      225    441      329    549
#     port_enable worst outside)
set spine_outputs [get_ports {rd_data* buf_wr* ing_accept*}]
set spine_inputs [get_ports {rd_en* port_enable*}]
set_output_delay {*}$outside -max 439 $spine_outputs
set_input_delay {*}$outside -max 549 $spine_inputs

# spine interface, hold
# Every output of this group reaches its spine flop through the top's read mux or enable gate and
# the wire across the spine edge, at least 33.6 ps at SS and 16.3 ps at FF on the Release 1.6
# run's top (flow extraction, all 4,176 pins). The output budget counts 30 and 15 ps of that.
#                                          SS     FF
#   2 x 5% OCV on 325 ps unshared clock    33     17
#   pair skew (10 ps each side)            20     20
#   spine flop hold                         5      5
#   spine flop clock-to-output, early      65     32
#   least delay from pin to spine flop     30     15
#   output -min = mux - OCV - skew - hold  -28    -27
#   input -min = clk-to-Q - OCV - skew     12     -5
# The 10 ps hold uncertainty is added by set_clock_uncertainty. A session that times one corner
# takes its own column, and one that times both takes the tighter value of each row.
set boundary_hold {slow {-28 12} fast {-27 -5}}
set output_min -28
set input_min -5
if {[info exists ::SIGNOFF_ROLE] && [dict exists $boundary_hold $::SIGNOFF_ROLE]} {
    lassign [dict get $boundary_hold $::SIGNOFF_ROLE] output_min input_min
}
set_output_delay {*}$outside -min $output_min $spine_outputs
set_input_delay {*}$outside -min $input_min $spine_inputs

# core reset, scan and test ports
set_input_delay {*}$outside -max 300 [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
