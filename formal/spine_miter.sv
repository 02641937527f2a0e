// Two copies of the spine whose rd_data inputs agree only inside the read window, for the buffers
// that FREE_BUFFERS marks (bit 16g+j for buffer j of group g)
module spine_miter #(
    parameter logic [63:0] FREE_BUFFERS = 64'h0000_0000_0000_0028
) (
    input  logic               core_rst_n,
    input  logic               axi_sync_rst_n,
    input  logic               test_mode,
    input  logic [15:0]        register_port_enable,
    input  logic [3:0][15:0]   buf_wr,
    input  logic [3:0][3:0]    ing_accept,
    input  logic [3:0][1023:0] rd_data,
    input  logic [3:0][1023:0] other_rd_data,
    input  logic [15:0]        egress_credit
);

    logic clk;

    step_clock u_clock (
        .clk (clk)
    );

    check_assume u_functional (
        .holds (!test_mode)
    );

    // Read windows of every buffer, from the first copy's rd_en
    logic [3:0][15:0]   first_rd_en;
    logic [3:0][15:0]   window_open;
    logic [3:0][1023:0] second_rd_data;

    for (genvar g = 0; g < 4; g++) begin : gen_group
        for (genvar j = 0; j < 16; j++) begin : gen_buffer
            read_window u_window (
                .clk        (clk),
                .core_rst_n (core_rst_n),
                .rd_en      (first_rd_en[g][j]),
                .open       (window_open[g][j])
            );

            if (FREE_BUFFERS[16*g+j]) begin : gen_free
                assign second_rd_data[g][64*j +: 64] = window_open[g][j] ? rd_data[g][64*j +: 64] : other_rd_data[g][64*j +: 64];
            end else begin : gen_same
                assign second_rd_data[g][64*j +: 64] = rd_data[g][64*j +: 64];
            end
        end
    end

    // Both copies
    logic [15:0]        first_port_enable;
    logic [15:0]        first_egress_valid;
    logic [15:0][63:0]  first_egress_data;
    logic [15:0][31:0]  first_ing_cells;
    logic [15:0][31:0]  first_egr_cells;
    logic [3:0][15:0]   second_rd_en;
    logic [15:0]        second_port_enable;
    logic [15:0]        second_egress_valid;
    logic [15:0][63:0]  second_egress_data;
    logic [15:0][31:0]  second_ing_cells;
    logic [15:0][31:0]  second_egr_cells;

    xbar_spine u_first (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axi_sync_rst_n       (axi_sync_rst_n),
        .test_mode            (test_mode),
        .register_port_enable (register_port_enable),
        .buf_wr               (buf_wr),
        .ing_accept           (ing_accept),
        .rd_data              (rd_data),
        .rd_en                (first_rd_en),
        .port_enable          (first_port_enable),
        .egress_credit        (egress_credit),
        .egress_valid         (first_egress_valid),
        .egress_data          (first_egress_data),
        .ing_cells            (first_ing_cells),
        .egr_cells            (first_egr_cells)
    );

    xbar_spine u_second (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axi_sync_rst_n       (axi_sync_rst_n),
        .test_mode            (test_mode),
        .register_port_enable (register_port_enable),
        .buf_wr               (buf_wr),
        .ing_accept           (ing_accept),
        .rd_data              (second_rd_data),
        .rd_en                (second_rd_en),
        .port_enable          (second_port_enable),
        .egress_credit        (egress_credit),
        .egress_valid         (second_egress_valid),
        .egress_data          (second_egress_data),
        .ing_cells            (second_ing_cells),
        .egr_cells            (second_egr_cells)
    );

    // State of both copies
    logic [15:0] egress_state_equal;

    for (genvar e = 0; e < 16; e++) begin : gen_egress
        assign egress_state_equal[e] = u_first.gen_egress[e].midline_data_q == u_second.gen_egress[e].midline_data_q
            && u_first.gen_egress[e].egress_data_q == u_second.gen_egress[e].egress_data_q
            && u_first.gen_egress[e].u_midline_gate.u_gate.enable_latch == u_second.gen_egress[e].u_midline_gate.u_gate.enable_latch
            && u_first.gen_egress[e].u_egress_gate.u_gate.enable_latch == u_second.gen_egress[e].u_egress_gate.u_gate.enable_latch
            && u_first.gen_scheduler[e].u_scheduler.occupancy_q == u_second.gen_scheduler[e].u_scheduler.occupancy_q
            && u_first.gen_scheduler[e].u_scheduler.credit_q == u_second.gen_scheduler[e].u_scheduler.credit_q
            && u_first.gen_scheduler[e].u_scheduler.pointer_q == u_second.gen_scheduler[e].u_scheduler.pointer_q;
    end

    logic state_equal;

    assign state_equal = &egress_state_equal
        && u_first.port_enable_q == u_second.port_enable_q
        && u_first.buf_wr_q == u_second.buf_wr_q
        && u_first.ing_accept_q == u_second.ing_accept_q
        && u_first.egress_credit_q == u_second.egress_credit_q
        && u_first.near_delay_q == u_second.near_delay_q
        && u_first.rd_en_q == u_second.rd_en_q
        && u_first.read_valid_q == u_second.read_valid_q
        && u_first.read_group_q == u_second.read_group_q
        && u_first.egress_valid_q == u_second.egress_valid_q
        && u_first.ing_cells_q == u_second.ing_cells_q
        && u_first.egr_cells_q == u_second.egr_cells_q;

    // Start just after a core reset edge, with both copies equal
    logic first_q = 1'b1;

    always_ff @(posedge clk) begin
        first_q <= 1'b0;
    end

    check_assume u_same_start (
        .holds (!first_q || state_equal && u_first.read_valid_q == '0)
    );

    // Checks
    check_assert u_same_state (
        .holds (state_equal)
    );

    check_assert u_same_outputs (
        .holds (first_rd_en == second_rd_en
            && first_port_enable == second_port_enable
            && first_egress_valid == second_egress_valid
            && first_egress_data == second_egress_data
            && first_ing_cells == second_ing_cells
            && first_egr_cells == second_egr_cells)
    );

endmodule
