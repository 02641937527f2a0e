# Switch core top level, functional mode (ps, fF)

set axi_clock_root [get_pins u_clock_reset.u_test_clock_mux.u_mux/Y]

# core clock
create_clock -name clk -period 908 [get_ports clk]

# AXI clock
# The divide-by-2 clock is defined on the test clock mux output, the root of the AXI tree,
# because a generated clock on the divider register's own output stops the tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_root

# forwarded AXI clock
# The AXI master is clocked by this port, so the AXI port budgets count from it.
create_generated_clock -name axi_clk_out -source $axi_clock_root -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Functional mode holds both test controls low: the test clock mux selects the divider, the
# reset synchronizers are in use and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# spare flops
# A spare cluster's gate keeps its enable on the cluster's tie-low net until a metal change
# re-ties it, so the flops behind such a gate never clock here and their outputs are static.
# They reach only the next flop's scan input. The layout flow sets clock_spare_flops and takes
# those enables as unknown instead, so that the tree and its reports treat the spare flops as
# clocked registers of their clock.
foreach spare_gate [get_cells -quiet {spare_*_gate0 u_group*/spare_*_gate0}] {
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set forwarded [at_mean_arrival axi_clk_out]

# ingress links
set ingress_inputs [get_ports -filter "direction == input" ing*]
set ingress_outputs [get_ports -filter "direction == output" ing*]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# egress links
set egress_inputs [get_ports -filter "direction == input" egr*]
set egress_outputs [get_ports -filter "direction == output" egr*]
set_input_delay {*}$outside -max 400 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set_input_delay {*}$forwarded -max 1000 $axi_inputs
set_input_delay {*}$forwarded -min 0 $axi_inputs
set_output_delay {*}$forwarded -max 1000 $axi_outputs
set_output_delay {*}$forwarded -min 0 $axi_outputs

# scan and test ports
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset pins
# Both reset pins are asynchronous and reach only the reset synchronizers, so they get a bound
# of 70% of the core period from the pin instead of an input delay, and no hold check.
set_max_delay 635 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
