# Switch core top level, scan shift mode (ps, fF)

set axi_clock_root [get_pins u_clock_reset.u_test_clock_mux.u_mux/Y]

# scan clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock
# In shift the test clock mux passes clk through its matched delay instead of the divider, so
# the AXI tree carries the scan clock. It keeps its name so that reports of both modes agree.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_clock_root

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
# Shift holds test_mode high: the test clock mux passes clk, the reset synchronizers are bypassed
# from the pins and the clock gates pass the clock. scan_en is left free and timed as an input,
# because it switches between shift and capture and its buffer tree must meet the slew limits.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# spare clock gates
# The test enable opens every gate in shift, whatever its enable. The timer still reads a gate
# whose enable is tied low as closed, so the spare gates' enables are held at 1 here and the
# chains through the spare flops are timed.
set spare_enables [get_pins -quiet {spare_*_gate0/ENA u_group*/spare_*_gate0/ENA}]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set forwarded [at_mean_arrival axi_clk_out]

# link and scan ports
# In shift every port gets 30% of the scan period.
set clocked_inputs [get_ports -filter "direction == input" {ing* egr* scan_en test_mode scan_in*}]
set clocked_outputs [get_ports -filter "direction == output" {ing* egr* scan_out*}]
set_input_delay {*}$outside -max 3000 $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs
set_output_delay {*}$outside -max 3000 $clocked_outputs
set_output_delay {*}$outside -min 0 $clocked_outputs

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set_input_delay {*}$forwarded -max 3000 $axi_inputs
set_input_delay {*}$forwarded -min 0 $axi_inputs
set_output_delay {*}$forwarded -max 3000 $axi_outputs
set_output_delay {*}$forwarded -min 0 $axi_outputs

# reset pins
# Both reset pins are asynchronous. In shift they reach every register through the synchronizer
# bypass, so they get a bound of 70% of the scan period from the pin and no hold check.
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
