// The spine takes rd_data only inside the read window of the buffer it reads
module spine_read_window (
    input  logic               core_rst_n,
    input  logic               axi_sync_rst_n,
    input  logic               test_mode,
    input  logic [15:0]        register_port_enable,
    input  logic [3:0][15:0]   buf_wr,
    input  logic [3:0][3:0]    ing_accept,
    input  logic [3:0][1023:0] rd_data,
    input  logic [15:0]        egress_credit
);

    logic clk;

    step_clock u_clock (
        .clk (clk)
    );

    check_assume u_functional (
        .holds (!test_mode)
    );

    logic [3:0][15:0]  rd_en;
    logic [15:0]       port_enable;
    logic [15:0]       egress_valid;
    logic [15:0][63:0] egress_data;
    logic [15:0][31:0] ing_cells;
    logic [15:0][31:0] egr_cells;

    xbar_spine u_spine (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axi_sync_rst_n       (axi_sync_rst_n),
        .test_mode            (test_mode),
        .register_port_enable (register_port_enable),
        .buf_wr               (buf_wr),
        .ing_accept           (ing_accept),
        .rd_data              (rd_data),
        .rd_en                (rd_en),
        .port_enable          (port_enable),
        .egress_credit        (egress_credit),
        .egress_valid         (egress_valid),
        .egress_data          (egress_data),
        .ing_cells            (ing_cells),
        .egr_cells            (egr_cells)
    );

    // Read windows of every buffer
    logic [3:0][15:0] window_open;

    for (genvar g = 0; g < 4; g++) begin : gen_group
        for (genvar j = 0; j < 16; j++) begin : gen_buffer
            read_window u_window (
                .clk        (clk),
                .core_rst_n (core_rst_n),
                .rd_en      (rd_en[g][j]),
                .open       (window_open[g][j])
            );
        end
    end

    // Start just after a core reset edge
    logic first_q = 1'b1;

    always_ff @(posedge clk) begin
        first_q <= 1'b0;
    end

    check_assume u_start (
        .holds (!first_q || u_spine.read_valid_q == '0)
    );

    // The two registers that take rd_data
    // The group of each load follows the read mux in the spine: the midline register takes the
    // far pair and the egress register the near pair, each steered by bit 1 of the picked group.
    for (genvar e = 0; e < 16; e++) begin : gen_egress
        localparam int FAR_LOW = (e < 8) ? 1 : 0;
        localparam int NEAR_LOW = (e < 8) ? 0 : 1;

        logic [1:0] far_group;
        logic [1:0] near_group;
        logic       midline_load;
        logic       near_load;

        assign far_group = 2'(FAR_LOW) + {u_spine.read_group_q[3][e][1], 1'b0};
        assign near_group = 2'(NEAR_LOW) + {u_spine.read_group_q[4][e][1], 1'b0};
        assign midline_load = u_spine.gen_egress[e].midline_enable;
        assign near_load = u_spine.read_valid_q[4][e] && u_spine.gen_egress[e].egress_near;

        check_assert u_midline_in_window (
            .holds (!midline_load || window_open[far_group][e])
        );

        check_assert u_near_in_window (
            .holds (!near_load || window_open[near_group][e])
        );
    end

endmodule
