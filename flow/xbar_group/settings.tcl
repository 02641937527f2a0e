# xbar_group layout settings, by stage

set design xbar_group
set voq_master fakeregfile_128x64
set buffer_master fakeregfile_64x64
set macro_masters [list $voq_master $buffer_master]

# Floorplan: outline
# Width is a multiple of 0.432 um (sites and M5 tracks), height a multiple of 0.54 um (two rows).
# 141.48 um is the lowest height: its core of 516 rows holds the four VOQ slots of 129 rows.
set die_width 118.368
set die_height 141.480
set core_margin 1.080
set site asap7sc7p5t
set outer_side left

# Floorplan: macros
set voq_index_pattern {^u_ingress(\d+)\.}
set buffer_index_pattern {^gen_slice\\?\[(\d+)\\?\]\.}
# The VOQ column stands behind a strip of rows at the outer edge, which holds the ingress port
# registers next to their pins: gap = core margin + strip + halo.
set port_strip_width 5.616
set voq_outer_gap 8.208
# Each VOQ stands in a slot of a quarter of the core height, on the row grid. Its keep-out is
# the macro halo, so the 1.23 um between two VOQs in 129-row slots holds no cells.
set voq_slot_rows 129
set buffer_spine_gap 2.160
set buffer_columns 4
set buffer_back_gap 0.0
set buffer_row_gap 6.0
set buffer_middle_gap 12.0
set macro_halo_x 1.512
set macro_halo_y 1.080
# A row piece under 14 um beside a macro gets no tap, so each channel keeps 15.1 um of
# rows between the halos of its two columns.
set buffer_channel 18.144

# Floorplan: port register strip
set port_register_cells {u_ingress*.port_valid_q* u_ingress*.port_dest_q* u_ingress*.port_data_q*
    u_ingress*.ready_q* u_ingress*.credit_valid_q* u_ingress*.credit_dest_q*}

# Floorplan: pins
set pin_layer M4
set pin_layer_vertical M5
set middle_band 14.0
set spine_pins_middle {rd_en* buf_wr* ing_accept* port_enable* scan_en test_mode core_rst_n}

# Floorplan: taps and routing layers
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Floorplan: spare cells
# 28 clusters: two beside each VOQ (um from its centre, and from the halo toward the spine),
# two columns in the arbiter's span (share of the span from the VOQ side, clusters, share of
# the core height around the middle) and a column in each buffer channel.
set spare_clusters 28
set spare_ingress_offsets {9.0 -9.0}
set spare_ingress_gap 3.0
set spare_arbiter_columns {0.45 2 0.25 0.8 6 1.0}
set spare_channel_clusters 6

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# Each SRAM draws its current at one place, so the M5 straps cross its M4 supply stripes every
# 2.7 um; at 5.4 um the buffer SRAMs at the spine edge dropped 1.5% against the partition's 1.0%.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Placement
# SLVT is kept out of placement repair, since the specification caps it at 35% of cells
# and the clock tree and hold stages may still need it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set place_density 0.58
set port_buffer_cell BUFx2_ASAP7_75t_R
set sram_tie_cell TIEHIx1_ASAP7_75t_R
set sram_tie_pins wmask_in*

# Scan
set scan_enable_port scan_en
set test_mode_port test_mode
# The SE pins go in clusters of about 32 (128 of them), then 4 buffers in front. Clusters are
# halved until they fit, so a limit of exactly 32 would give 256 clusters of 16. The enable is
# constant in both modes, so its tree is held only to the slew and capacitance limits.
set scan_enable_fanout 40
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_chain_count 4
set scan_stripe_width 4.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# Leaf buffers whose flops sit further than this from the flop mean (ps) at SS or FF take
# another threshold flavor, to keep the boundary registers within 10 ps of the mean. At 6 ps the
# 1.7 outline left spine pairs 24.5 ps apart at SS, since a boundary register early at SS and late
# at FF has no spine partner that follows it at both corners; 3 ps brought them to 20.4 ps.
set leaf_trim_limit 3
set spare_gate_reach 30
set sram_clock_pins {wclk rclk}
set sram_clock_gate_pattern ICG*
set sram_gate_gap 3.0
# The lead cell sets how early the SRAM clock pins are: about 50 ps at SS and 27 ps at FF.
# The LVT lead cell gave 35 ps at SS and left 1,200 more SRAM inputs for hold repair.
set sram_clock_lead HB1xp67_ASAP7_75t_R
set boundary_port_groups {
    "spine output registers" {rd_data* buf_wr* ing_accept*}
    "spine input registers" {rd_en* port_enable*}
    "ingress registers" {ing?_*}
}

# Timing repair after the tree
set repair_corners {SS FF}
set setup_margin 0
set hold_margin 6
# Hold repair leaves this much setup slack for what routing takes.
set hold_setup_margin 50
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed database
# The ECO repairs on incremental global routes, and detailed routing of its cells then took
# about 2 ps of hold back (6.1 ps planned, 4.4 ps extracted), so it aims 2 ps past the target.
set eco_hold_margin 8
set eco_slew_margin 20
set eco_cap_margin 20

# Power recovery on the routed database
# Setup margin at SS in ps, kept on every path through a changed cell. The slew limit is 80% of
# the kit's 320 ps, the margin of the ECO's slew repair, because sign-off's extraction reads more.
set recovery_setup_margin 25
set recovery_hold_margin 6
set recovery_slew_limit 256
set recovery_steps {200 100 50 25 0}

# Final layout
set filler_cells {}
foreach flavor {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
}
