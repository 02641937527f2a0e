# xbar_core layout settings, by stage

set design xbar_core
set partition_master xbar_group

# Floorplan: outline
# The die follows from the partition's LEF size, these values and the port buffer strips.
# Partition corners go on a 2.16 um grid (8 rows, 45 M4 tracks), so that the partitions' M4
# pins stand on the top's tracks, and the middle channel grows from its least width to the next
# grid line. edge_gap is the margin at the north and south edges.
set edge_gap 2.160
set least_channel 2.160
set partition_grid 2.160
set spine_width 60.048
set site asap7sc7p5t

# Floorplan: partitions
# Group g takes one corner of the die, the east pair mirrored about the vertical axis.
set partition_index_pattern {^u_group(\d+)$}
set partition_corners {
    0 {west north}
    1 {west south}
    2 {east north}
    3 {east south}
}
set partition_halo_x 1.080

# Floorplan: port buffer strips
# Rows between the partitions and the west and east die edges carry a buffer on every ingress
# port. The ingress pins stand as close as 0.096 um (two M4 tracks), so one 0.27 um row faces up
# to three of them: three BUFx2 (0.81 um), a hold cell for each (HB1xp67, 0.65 um) and the two
# end caps (0.22 um) take 1.67 um. 2.70 um of rows leave the legalizer room, and with 0.54 um
# to the die edge and the 1.08 um halo the partitions stand 4.32 um in, two partition grid steps.
set strip_row_inset 0.540
set strip_rows 2.700

# Floorplan: pins
# Ingress pins are placed level with the partition pins they feed. The north and south
# groups are laid along the spine's span from west to east, each over a share of the span
# that follows its pin count.
set ingress_pin_layer M4
set egress_pin_layers {M5 M7}
set north_pin_groups {egr0_* egr1_* egr2_* egr3_* egr4_* egr5_* egr6_* egr7_*}
set south_pin_groups {
    egr8_* egr9_* egr10_* egr11_*
    {scan_en test_mode scan_in*}
    {axi_* clk rst_n axi_rst_n}
    scan_out*
    egr12_* egr13_* egr14_* egr15_*
}

# Floorplan: midline band for the first read mux level, 1,024 registers and their gates
set midline_band 20.0
set midline_cells {u_spine.gen_egress*.midline_data_q* u_spine.gen_egress*.u_midline_gate.*}

# Floorplan: taps and routing layers
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan: spare cells
# 16 clusters: four on axi_clk in a square beside the AXI pins (um from their mean x and from the
# core's south edge), and two columns on clk along the spine (shares of its width) with six
# clusters each.
set spare_clusters 16
set spare_axi_pins axi_*
set spare_axi_offsets {-7.0 8.0 7.0 8.0 -7.0 26.0 7.0 26.0}
set spare_spine_columns {0.25 0.75}
set spare_spine_rows 6

# Power grid
# The M5, M6 and M7 pitches are the largest allowed. Each stretch of rows is cut into equal
# shares with an M5 pair in each, the core height likewise for M6, and the M7 pairs stand over
# both strips, over each partition's centre column and evenly between. Sign-off draws each
# partition's current (142 mW) at that column, and with M8 and M9 pairs every 21.6 um the top
# dropped 5.6% there, so M8 pairs come every 5.4 um and M9 pairs every 10.8 um.
set supply_pin_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_spacing 0.352
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 5.4
set m8_strap_offset 6.0
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 10.8
set m9_strap_offset 6.0
# Default via arrays break the kit's V6 cut spacing (34 nm against 45), and on V8 they
# fail sign-off's wire check of the GDS.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
# SLVT is kept out of placement repair, since the specification caps it at 35% of cells
# and the clock tree and hold stages may still need it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set place_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_R
set midline_registers {u_spine.gen_egress*.midline_data_q*}
set egress_registers {u_spine.gen_egress*.egress_data_q*}

# Scan
# The spine's chains are 16 to 19. The clock and reset block keeps its plain flops.
set scan_enable_port scan_en
set test_mode_port test_mode
# The SE pins of the spine and the four partition scan_en pins, in clusters of at most 16
set scan_enable_fanout 16
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_chain_count 4
set scan_first_port 16
set scan_stripe_width 4.0
set scan_keep_patterns {u_clock_reset.*}

# Clock tree
# Every clk sink aims at 545 ps of insertion at SS. The builder's own tree gives about 350 ps,
# a trunk between its root at the clk pin and its buffer at the block centre makes up the
# smaller of the spine's and the partitions' shortfalls, and a delay chain in front of the other
# group's branch buffer the rest.
set repair_corners {SS FF}
set clock_target 545
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 10
# Leaves may drive registers at up to 50 ps of slew at SS. Where the rows have room the tree
# builder otherwise aims at 37.5 ps, and at 909 ps it found that room: 345 buffers against 167
# in release 1.3, and 0.6 mW more clock power in the top's own cells.
set clock_leaf_slew 50
# A tree buffer takes a smaller size only where its loads' arrival moves by this much at most (ps).
set clock_downsize_shift 6
set trunk_buffer BUFx4_ASAP7_75t_R
set branch_cell BUFx6f_ASAP7_75t_R

# Clock tree: delay chains
# Cells from the slowest to the fastest. Each count comes from the measured delay of the
# chain's first cell. The estimates (ps at SS) only decide whether a first cell is placed.
set delay_cell_estimates {HB4xp67_ASAP7_75t_R 75 HB1xp67_ASAP7_75t_R 37 BUFx2_ASAP7_75t_L 17 BUFx2_ASAP7_75t_SL 15}
# Spine registers more than retap_limit ps off their partner after the leaf trim move to a
# leaf within retap_reach um.
set retap_limit 15
set retap_reach 40

# Clock tree: AXI clock
# The divider hangs on the start of the trunk behind its own delay chain, so that the AXI
# registers reach the target through its clock-to-output, the test clock mux and the AXI tree.
set divider_register {u_clock_reset.divider_q*}
set axi_clock_root u_clock_reset.u_test_clock_mux.u_mux/Y
set shift_delay_input u_clock_reset.u_shift_clock_delay.u_delay1/A

# Clock tree: reports
# Spine registers that meet these partition pins register to register form the boundary group.
set partition_boundary_pins {rd_data* buf_wr* ing_accept* rd_en* port_enable*}

# Timing repair after the tree
set setup_margin 0
set hold_margin 6
# Hold repair leaves this much setup slack for what routing takes.
set hold_setup_margin 50
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed database
# The ECO repairs on incremental global routes, and detailed routing of its cells takes about
# 2 ps of hold back, so it aims 2 ps past the 6 ps target, as the partition's does.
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
# The register file and the AXI ports keep their sizes and flavours, so that a metal-only change
# there has the room that release 1.4 left. A first sizing that took them too left the STATUS
# change 24.9 ps short on a read-data path.
# The egress valid outputs keep theirs too. Their flat timing against a partition register's
# clock as the port reference reads about 19 ps less than the top's own, and the RVT twins of
# their four cells left egr7_valid at +6.6 ps flat in the first run of this flow.
set recovery_kept_clock axi_clk
set recovery_kept_ports {axi_* egr*_valid}
# The port buffers' own energy is half that of BUFx2.
set eco_port_buffer_cell HB1xp67_ASAP7_75t_R

# Final layout
set ingress_ports ing*
set filler_cells {}
foreach flavor {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
}
