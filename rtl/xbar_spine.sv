// Spine: the sixteen output schedulers, the two-level read mux and the cell counters.
// Each scheduler picks one group's buffer for its egress port and raises that
// group's rd_en, directly for the far pair and one cycle later for the near
// pair, so both pairs' read words reach the second mux level in the same
// cycle. The pick travels alongside the read to steer the midline and egress
// muxes and to become egrN_valid.
module xbar_spine (
    input  logic                  clk,
    input  logic                  core_rst_n,
    input  logic                  axi_sync_rst_n,
    input  logic                  test_mode,
    input  logic [15:0]           register_port_enable,
    input  logic [3:0][15:0]      buf_wr,
    input  logic [3:0][3:0]       ing_accept,
    input  logic [3:0][1023:0]    rd_data,
    output logic [3:0][15:0]      rd_en,
    output logic [15:0]           port_enable,
    input  logic [15:0]           egress_credit,
    output logic [15:0]           egress_valid,
    output logic [15:0][63:0]     egress_data,
    output logic [15:0][31:0]     ing_cells,
    output logic [15:0][31:0]     egr_cells
);

    localparam int unsigned READ_STAGES = 5;

    logic [15:0]                        port_enable_q;
    logic [3:0][15:0]                   buf_wr_q;
    logic [15:0]                        ing_accept_q;
    logic [15:0]                        egress_credit_q;
    logic [15:0]                        pick_valid;
    logic [15:0][1:0]                   pick_group;
    logic [3:0][15:0]                   pick_to_group;
    logic [3:0][7:0]                    near_delay_q;
    logic [3:0][15:0]                   rd_en_q;
    logic [READ_STAGES-1:0][15:0]       read_valid_q;
    logic [READ_STAGES-1:0][15:0][1:0]  read_group_q;
    logic [15:0]                        egress_valid_q;
    logic [15:0][31:0]                  ing_cells_q;
    logic [15:0][31:0]                  egr_cells_q;

    // port enables in the clk domain
    // An AXI reset forces the reset value here too, because the register
    // file gets no axi_clk edge while the divider is held.
    always_ff @(posedge clk) begin
        if (!axi_sync_rst_n) begin
            port_enable_q <= 16'h0000;
        end else begin
            port_enable_q <= register_port_enable;
        end
    end

    assign port_enable = port_enable_q;

    // partition and link inputs
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            buf_wr_q <= '0;
            ing_accept_q <= '0;
            egress_credit_q <= '0;
        end else begin
            buf_wr_q <= buf_wr;
            ing_accept_q <= ing_accept;
            egress_credit_q <= egress_credit;
        end
    end

    // schedulers
    for (genvar egress = 0; egress < 16; egress++) begin : gen_scheduler
        xbar_scheduler u_scheduler (
            .clk           (clk),
            .core_rst_n    (core_rst_n),
            .buffer_write  ({buf_wr_q[3][egress], buf_wr_q[2][egress], buf_wr_q[1][egress], buf_wr_q[0][egress]}),
            .port_enable   (port_enable_q[egress]),
            .credit_return (egress_credit_q[egress]),
            .pick_valid    (pick_valid[egress]),
            .pick_group    (pick_group[egress])
        );
    end

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            for (int egress = 0; egress < 16; egress++) begin
                pick_to_group[group][egress] = pick_valid[egress] & (pick_group[egress] == group[1:0]);
            end
        end
    end

    // read enables
    // Groups 0 and 2 are near for egress 0-7 and groups 1 and 3 for egress
    // 8-15. Only the near half of each group's enables has a delay register.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            near_delay_q <= '0;
            rd_en_q <= '0;
        end else begin
            for (int group = 0; group < 4; group++) begin
                if (group % 2 == 0) begin
                    near_delay_q[group] <= pick_to_group[group][7:0];
                    rd_en_q[group] <= {pick_to_group[group][15:8], near_delay_q[group]};
                end else begin
                    near_delay_q[group] <= pick_to_group[group][15:8];
                    rd_en_q[group] <= {near_delay_q[group], pick_to_group[group][7:0]};
                end
            end
        end
    end

    assign rd_en = rd_en_q;

    // pick pipeline
    // Stage k holds the picks made k + 1 cycles ago. Stage 3 meets the far
    // pair's read word and stage 4 the near pair's.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_valid_q <= '0;
        end else begin
            read_valid_q <= {read_valid_q[READ_STAGES-2:0], pick_valid};
        end
    end

    always_ff @(posedge clk) begin
        read_group_q <= {read_group_q[READ_STAGES-2:0], pick_group};
    end

    // read mux and egress registers
    for (genvar egress = 0; egress < 16; egress++) begin : gen_egress
        localparam int unsigned FAR_LOW = (egress < 8) ? 1 : 0;
        localparam int unsigned NEAR_LOW = (egress < 8) ? 0 : 1;

        logic        midline_enable;
        logic        midline_clk;
        logic [63:0] midline_data_q;
        logic        egress_near;
        logic        egress_clk;
        logic [63:0] egress_data_q;

        // first level, far pair
        assign midline_enable = read_valid_q[3][egress] & (read_group_q[3][egress][0] != NEAR_LOW[0]);

        xbar_clock_gate u_midline_gate (
            .clk         (clk),
            .enable      (midline_enable),
            .test_enable (test_mode),
            .gated_clk   (midline_clk)
        );

        always_ff @(posedge midline_clk) begin
            if (read_group_q[3][egress][1]) begin
                midline_data_q <= rd_data[FAR_LOW + 2][egress * 64 +: 64];
            end else begin
                midline_data_q <= rd_data[FAR_LOW][egress * 64 +: 64];
            end
        end

        // second level, near pair or midline
        assign egress_near = read_group_q[4][egress][0] == NEAR_LOW[0];

        xbar_clock_gate u_egress_gate (
            .clk         (clk),
            .enable      (read_valid_q[4][egress]),
            .test_enable (test_mode),
            .gated_clk   (egress_clk)
        );

        always_ff @(posedge egress_clk) begin
            if (!egress_near) begin
                egress_data_q <= midline_data_q;
            end else if (read_group_q[4][egress][1]) begin
                egress_data_q <= rd_data[NEAR_LOW + 2][egress * 64 +: 64];
            end else begin
                egress_data_q <= rd_data[NEAR_LOW][egress * 64 +: 64];
            end
        end

        assign egress_data[egress] = egress_data_q;
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            egress_valid_q <= '0;
        end else begin
            egress_valid_q <= read_valid_q[4];
        end
    end

    assign egress_valid = egress_valid_q;

    // cell counters
    // The low four bits of each counter run on the free clock. The upper 28 bits take the carry
    // out of the low bits, so their clock is gated by that carry, and the gate opens during a
    // core reset to clear them. The carry is also their load enable, so a gate held open changes
    // no count.
    for (genvar port = 0; port < 16; port++) begin : gen_counter
        logic [3:0]  ing_low_q;
        logic [27:0] ing_high_q;
        logic        ing_carry;
        logic        ing_high_enable;
        logic        ing_high_clk;
        logic [3:0]  egr_low_q;
        logic [27:0] egr_high_q;
        logic        egr_carry;
        logic        egr_high_enable;
        logic        egr_high_clk;

        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                ing_low_q <= 4'd0;
                egr_low_q <= 4'd0;
            end else begin
                ing_low_q <= ing_low_q + 4'(ing_accept_q[port]);
                egr_low_q <= egr_low_q + 4'(egress_valid_q[port]);
            end
        end

        assign ing_carry = ing_accept_q[port] & (ing_low_q == 4'hf);
        assign egr_carry = egress_valid_q[port] & (egr_low_q == 4'hf);
        assign ing_high_enable = ~core_rst_n | ing_carry;
        assign egr_high_enable = ~core_rst_n | egr_carry;

        xbar_clock_gate u_ing_high_gate (
            .clk         (clk),
            .enable      (ing_high_enable),
            .test_enable (test_mode),
            .gated_clk   (ing_high_clk)
        );

        xbar_clock_gate u_egr_high_gate (
            .clk         (clk),
            .enable      (egr_high_enable),
            .test_enable (test_mode),
            .gated_clk   (egr_high_clk)
        );

        always_ff @(posedge ing_high_clk) begin
            if (!core_rst_n) begin
                ing_high_q <= 28'd0;
            end else begin
                ing_high_q <= ing_high_q + 28'(ing_carry);
            end
        end

        always_ff @(posedge egr_high_clk) begin
            if (!core_rst_n) begin
                egr_high_q <= 28'd0;
            end else begin
                egr_high_q <= egr_high_q + 28'(egr_carry);
            end
        end

        assign ing_cells_q[port] = {ing_high_q, ing_low_q};
        assign egr_cells_q[port] = {egr_high_q, egr_low_q};
    end

    assign ing_cells = ing_cells_q;
    assign egr_cells = egr_cells_q;

endmodule
