// Kassel-XBAR switch core: four input-group partitions around the spine.
module xbar_core (
    input  logic        ing0_valid,
    input  logic [3:0]  ing0_dest,
    input  logic [63:0] ing0_data,
    output logic        ing0_credit_valid,
    output logic [3:0]  ing0_credit_dest,
    output logic        ing0_ready,
    input  logic        ing1_valid,
    input  logic [3:0]  ing1_dest,
    input  logic [63:0] ing1_data,
    output logic        ing1_credit_valid,
    output logic [3:0]  ing1_credit_dest,
    output logic        ing1_ready,
    input  logic        ing2_valid,
    input  logic [3:0]  ing2_dest,
    input  logic [63:0] ing2_data,
    output logic        ing2_credit_valid,
    output logic [3:0]  ing2_credit_dest,
    output logic        ing2_ready,
    input  logic        ing3_valid,
    input  logic [3:0]  ing3_dest,
    input  logic [63:0] ing3_data,
    output logic        ing3_credit_valid,
    output logic [3:0]  ing3_credit_dest,
    output logic        ing3_ready,
    input  logic        ing4_valid,
    input  logic [3:0]  ing4_dest,
    input  logic [63:0] ing4_data,
    output logic        ing4_credit_valid,
    output logic [3:0]  ing4_credit_dest,
    output logic        ing4_ready,
    input  logic        ing5_valid,
    input  logic [3:0]  ing5_dest,
    input  logic [63:0] ing5_data,
    output logic        ing5_credit_valid,
    output logic [3:0]  ing5_credit_dest,
    output logic        ing5_ready,
    input  logic        ing6_valid,
    input  logic [3:0]  ing6_dest,
    input  logic [63:0] ing6_data,
    output logic        ing6_credit_valid,
    output logic [3:0]  ing6_credit_dest,
    output logic        ing6_ready,
    input  logic        ing7_valid,
    input  logic [3:0]  ing7_dest,
    input  logic [63:0] ing7_data,
    output logic        ing7_credit_valid,
    output logic [3:0]  ing7_credit_dest,
    output logic        ing7_ready,
    input  logic        ing8_valid,
    input  logic [3:0]  ing8_dest,
    input  logic [63:0] ing8_data,
    output logic        ing8_credit_valid,
    output logic [3:0]  ing8_credit_dest,
    output logic        ing8_ready,
    input  logic        ing9_valid,
    input  logic [3:0]  ing9_dest,
    input  logic [63:0] ing9_data,
    output logic        ing9_credit_valid,
    output logic [3:0]  ing9_credit_dest,
    output logic        ing9_ready,
    input  logic        ing10_valid,
    input  logic [3:0]  ing10_dest,
    input  logic [63:0] ing10_data,
    output logic        ing10_credit_valid,
    output logic [3:0]  ing10_credit_dest,
    output logic        ing10_ready,
    input  logic        ing11_valid,
    input  logic [3:0]  ing11_dest,
    input  logic [63:0] ing11_data,
    output logic        ing11_credit_valid,
    output logic [3:0]  ing11_credit_dest,
    output logic        ing11_ready,
    input  logic        ing12_valid,
    input  logic [3:0]  ing12_dest,
    input  logic [63:0] ing12_data,
    output logic        ing12_credit_valid,
    output logic [3:0]  ing12_credit_dest,
    output logic        ing12_ready,
    input  logic        ing13_valid,
    input  logic [3:0]  ing13_dest,
    input  logic [63:0] ing13_data,
    output logic        ing13_credit_valid,
    output logic [3:0]  ing13_credit_dest,
    output logic        ing13_ready,
    input  logic        ing14_valid,
    input  logic [3:0]  ing14_dest,
    input  logic [63:0] ing14_data,
    output logic        ing14_credit_valid,
    output logic [3:0]  ing14_credit_dest,
    output logic        ing14_ready,
    input  logic        ing15_valid,
    input  logic [3:0]  ing15_dest,
    input  logic [63:0] ing15_data,
    output logic        ing15_credit_valid,
    output logic [3:0]  ing15_credit_dest,
    output logic        ing15_ready,
    output logic        egr0_valid,
    output logic [63:0] egr0_data,
    input  logic        egr0_credit,
    output logic        egr1_valid,
    output logic [63:0] egr1_data,
    input  logic        egr1_credit,
    output logic        egr2_valid,
    output logic [63:0] egr2_data,
    input  logic        egr2_credit,
    output logic        egr3_valid,
    output logic [63:0] egr3_data,
    input  logic        egr3_credit,
    output logic        egr4_valid,
    output logic [63:0] egr4_data,
    input  logic        egr4_credit,
    output logic        egr5_valid,
    output logic [63:0] egr5_data,
    input  logic        egr5_credit,
    output logic        egr6_valid,
    output logic [63:0] egr6_data,
    input  logic        egr6_credit,
    output logic        egr7_valid,
    output logic [63:0] egr7_data,
    input  logic        egr7_credit,
    output logic        egr8_valid,
    output logic [63:0] egr8_data,
    input  logic        egr8_credit,
    output logic        egr9_valid,
    output logic [63:0] egr9_data,
    input  logic        egr9_credit,
    output logic        egr10_valid,
    output logic [63:0] egr10_data,
    input  logic        egr10_credit,
    output logic        egr11_valid,
    output logic [63:0] egr11_data,
    input  logic        egr11_credit,
    output logic        egr12_valid,
    output logic [63:0] egr12_data,
    input  logic        egr12_credit,
    output logic        egr13_valid,
    output logic [63:0] egr13_data,
    input  logic        egr13_credit,
    output logic        egr14_valid,
    output logic [63:0] egr14_data,
    input  logic        egr14_credit,
    output logic        egr15_valid,
    output logic [63:0] egr15_data,
    input  logic        egr15_credit,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_clk_out,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    logic                 axi_clk;
    logic                 core_rst_n;
    logic                 axi_sync_rst_n;
    logic                 axi_output_enable;
    logic [15:0]          register_port_enable;
    logic [15:0]          port_enable;
    logic [3:0][1023:0]   group_rd_data;
    logic [3:0][15:0]     group_rd_en;
    logic [3:0][15:0]     group_buf_wr;
    logic [3:0][3:0]      group_ing_accept;
    logic [15:0]          egress_credit;
    logic [15:0]          egress_valid;
    logic [15:0][63:0]    egress_data;
    logic [15:0][31:0]    ing_cells;
    logic [15:0][31:0]    egr_cells;

    // clocks and resets
    xbar_clock_reset u_clock_reset (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_rst_n         (axi_rst_n),
        .test_mode         (test_mode),
        .axi_clk           (axi_clk),
        .core_rst_n        (core_rst_n),
        .axi_sync_rst_n    (axi_sync_rst_n),
        .axi_output_enable (axi_output_enable)
    );

    assign axi_clk_out = axi_clk;

    // register file
    xbar_regfile u_regfile (
        .axi_clk        (axi_clk),
        .axi_sync_rst_n (axi_sync_rst_n),
        .output_enable  (axi_output_enable),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .ing_cells      (ing_cells),
        .egr_cells      (egr_cells),
        .port_enable    (register_port_enable)
    );

    // egress link pins
    assign egress_credit = {
        egr15_credit, egr14_credit, egr13_credit, egr12_credit,
        egr11_credit, egr10_credit, egr9_credit, egr8_credit,
        egr7_credit, egr6_credit, egr5_credit, egr4_credit,
        egr3_credit, egr2_credit, egr1_credit, egr0_credit
    };

    // spine
    xbar_spine u_spine (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .axi_sync_rst_n       (axi_sync_rst_n),
        .test_mode            (test_mode),
        .register_port_enable (register_port_enable),
        .buf_wr               (group_buf_wr),
        .ing_accept           (group_ing_accept),
        .rd_data              (group_rd_data),
        .rd_en                (group_rd_en),
        .port_enable          (port_enable),
        .egress_credit        (egress_credit),
        .egress_valid         (egress_valid),
        .egress_data          (egress_data),
        .ing_cells            (ing_cells),
        .egr_cells            (egr_cells)
    );

    assign egr0_valid = egress_valid[0];
    assign egr1_valid = egress_valid[1];
    assign egr2_valid = egress_valid[2];
    assign egr3_valid = egress_valid[3];
    assign egr4_valid = egress_valid[4];
    assign egr5_valid = egress_valid[5];
    assign egr6_valid = egress_valid[6];
    assign egr7_valid = egress_valid[7];
    assign egr8_valid = egress_valid[8];
    assign egr9_valid = egress_valid[9];
    assign egr10_valid = egress_valid[10];
    assign egr11_valid = egress_valid[11];
    assign egr12_valid = egress_valid[12];
    assign egr13_valid = egress_valid[13];
    assign egr14_valid = egress_valid[14];
    assign egr15_valid = egress_valid[15];

    assign egr0_data = egress_data[0];
    assign egr1_data = egress_data[1];
    assign egr2_data = egress_data[2];
    assign egr3_data = egress_data[3];
    assign egr4_data = egress_data[4];
    assign egr5_data = egress_data[5];
    assign egr6_data = egress_data[6];
    assign egr7_data = egress_data[7];
    assign egr8_data = egress_data[8];
    assign egr9_data = egress_data[9];
    assign egr10_data = egress_data[10];
    assign egr11_data = egress_data[11];
    assign egr12_data = egress_data[12];
    assign egr13_data = egress_data[13];
    assign egr14_data = egress_data[14];
    assign egr15_data = egress_data[15];

    // input groups
    xbar_group u_group0 (
        .ing0_valid         (ing0_valid),
        .ing0_dest          (ing0_dest),
        .ing0_data          (ing0_data),
        .ing0_credit_valid  (ing0_credit_valid),
        .ing0_credit_dest   (ing0_credit_dest),
        .ing0_ready         (ing0_ready),
        .ing1_valid         (ing1_valid),
        .ing1_dest          (ing1_dest),
        .ing1_data          (ing1_data),
        .ing1_credit_valid  (ing1_credit_valid),
        .ing1_credit_dest   (ing1_credit_dest),
        .ing1_ready         (ing1_ready),
        .ing2_valid         (ing2_valid),
        .ing2_dest          (ing2_dest),
        .ing2_data          (ing2_data),
        .ing2_credit_valid  (ing2_credit_valid),
        .ing2_credit_dest   (ing2_credit_dest),
        .ing2_ready         (ing2_ready),
        .ing3_valid         (ing3_valid),
        .ing3_dest          (ing3_dest),
        .ing3_data          (ing3_data),
        .ing3_credit_valid  (ing3_credit_valid),
        .ing3_credit_dest   (ing3_credit_dest),
        .ing3_ready         (ing3_ready),
        .rd_data            (group_rd_data[0]),
        .rd_en              (group_rd_en[0]),
        .buf_wr             (group_buf_wr[0]),
        .ing_accept         (group_ing_accept[0]),
        .port_enable        (port_enable[3:0]),
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0])
    );

    xbar_group u_group1 (
        .ing0_valid         (ing4_valid),
        .ing0_dest          (ing4_dest),
        .ing0_data          (ing4_data),
        .ing0_credit_valid  (ing4_credit_valid),
        .ing0_credit_dest   (ing4_credit_dest),
        .ing0_ready         (ing4_ready),
        .ing1_valid         (ing5_valid),
        .ing1_dest          (ing5_dest),
        .ing1_data          (ing5_data),
        .ing1_credit_valid  (ing5_credit_valid),
        .ing1_credit_dest   (ing5_credit_dest),
        .ing1_ready         (ing5_ready),
        .ing2_valid         (ing6_valid),
        .ing2_dest          (ing6_dest),
        .ing2_data          (ing6_data),
        .ing2_credit_valid  (ing6_credit_valid),
        .ing2_credit_dest   (ing6_credit_dest),
        .ing2_ready         (ing6_ready),
        .ing3_valid         (ing7_valid),
        .ing3_dest          (ing7_dest),
        .ing3_data          (ing7_data),
        .ing3_credit_valid  (ing7_credit_valid),
        .ing3_credit_dest   (ing7_credit_dest),
        .ing3_ready         (ing7_ready),
        .rd_data            (group_rd_data[1]),
        .rd_en              (group_rd_en[1]),
        .buf_wr             (group_buf_wr[1]),
        .ing_accept         (group_ing_accept[1]),
        .port_enable        (port_enable[7:4]),
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4])
    );

    xbar_group u_group2 (
        .ing0_valid         (ing8_valid),
        .ing0_dest          (ing8_dest),
        .ing0_data          (ing8_data),
        .ing0_credit_valid  (ing8_credit_valid),
        .ing0_credit_dest   (ing8_credit_dest),
        .ing0_ready         (ing8_ready),
        .ing1_valid         (ing9_valid),
        .ing1_dest          (ing9_dest),
        .ing1_data          (ing9_data),
        .ing1_credit_valid  (ing9_credit_valid),
        .ing1_credit_dest   (ing9_credit_dest),
        .ing1_ready         (ing9_ready),
        .ing2_valid         (ing10_valid),
        .ing2_dest          (ing10_dest),
        .ing2_data          (ing10_data),
        .ing2_credit_valid  (ing10_credit_valid),
        .ing2_credit_dest   (ing10_credit_dest),
        .ing2_ready         (ing10_ready),
        .ing3_valid         (ing11_valid),
        .ing3_dest          (ing11_dest),
        .ing3_data          (ing11_data),
        .ing3_credit_valid  (ing11_credit_valid),
        .ing3_credit_dest   (ing11_credit_dest),
        .ing3_ready         (ing11_ready),
        .rd_data            (group_rd_data[2]),
        .rd_en              (group_rd_en[2]),
        .buf_wr             (group_buf_wr[2]),
        .ing_accept         (group_ing_accept[2]),
        .port_enable        (port_enable[11:8]),
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8])
    );

    xbar_group u_group3 (
        .ing0_valid         (ing12_valid),
        .ing0_dest          (ing12_dest),
        .ing0_data          (ing12_data),
        .ing0_credit_valid  (ing12_credit_valid),
        .ing0_credit_dest   (ing12_credit_dest),
        .ing0_ready         (ing12_ready),
        .ing1_valid         (ing13_valid),
        .ing1_dest          (ing13_dest),
        .ing1_data          (ing13_data),
        .ing1_credit_valid  (ing13_credit_valid),
        .ing1_credit_dest   (ing13_credit_dest),
        .ing1_ready         (ing13_ready),
        .ing2_valid         (ing14_valid),
        .ing2_dest          (ing14_dest),
        .ing2_data          (ing14_data),
        .ing2_credit_valid  (ing14_credit_valid),
        .ing2_credit_dest   (ing14_credit_dest),
        .ing2_ready         (ing14_ready),
        .ing3_valid         (ing15_valid),
        .ing3_dest          (ing15_dest),
        .ing3_data          (ing15_data),
        .ing3_credit_valid  (ing15_credit_valid),
        .ing3_credit_dest   (ing15_credit_dest),
        .ing3_ready         (ing15_ready),
        .rd_data            (group_rd_data[3]),
        .rd_en              (group_rd_en[3]),
        .buf_wr             (group_buf_wr[3]),
        .ing_accept         (group_ing_accept[3]),
        .port_enable        (port_enable[15:12]),
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12])
    );

    // spine scan chains are stitched after placement
    assign scan_out[19:16] = 4'b0000;

endmodule
