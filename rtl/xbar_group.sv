// Input group partition, placed four times: four ingress ports, the group's arbiter, and sixteen output
// buffer slices. Cells are queued per destination at the outer edge, matched to outputs by the
// wavefront arbiter, and carried over a 256-bit trunk of VOQ read words into the buffer slice of their
// destination. The spine drains each buffer with rd_en and takes the words from rd_data.
module xbar_group #(
    parameter int ARB_SLOTS = 4
) (
    input  logic          clk,
    input  logic          core_rst_n,

    input  logic          ing0_valid,
    input  logic [3:0]    ing0_dest,
    input  logic [63:0]   ing0_data,
    output logic          ing0_credit_valid,
    output logic [3:0]    ing0_credit_dest,
    output logic          ing0_ready,

    input  logic          ing1_valid,
    input  logic [3:0]    ing1_dest,
    input  logic [63:0]   ing1_data,
    output logic          ing1_credit_valid,
    output logic [3:0]    ing1_credit_dest,
    output logic          ing1_ready,

    input  logic          ing2_valid,
    input  logic [3:0]    ing2_dest,
    input  logic [63:0]   ing2_data,
    output logic          ing2_credit_valid,
    output logic [3:0]    ing2_credit_dest,
    output logic          ing2_ready,

    input  logic          ing3_valid,
    input  logic [3:0]    ing3_dest,
    input  logic [63:0]   ing3_data,
    output logic          ing3_credit_valid,
    output logic [3:0]    ing3_credit_dest,
    output logic          ing3_ready,

    output logic [1023:0] rd_data,
    input  logic [15:0]   rd_en,
    output logic [15:0]   buf_wr,
    output logic [3:0]    ing_accept,
    input  logic [3:0]    port_enable,

    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out
);

    logic [3:0]       port_enable_q;
    logic [3:0]       arrival_valid;
    logic [3:0][3:0]  arrival_dest;
    logic [3:0]       grant_valid;
    logic [3:0][3:0]  grant_dest;
    logic [3:0]       request_valid;
    logic [3:0][3:0]  request_dest;
    logic [3:0][63:0] trunk_data;
    logic [15:0]      buffer_read;

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Port enable register
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            port_enable_q <= 4'hf;
        end else begin
            port_enable_q <= port_enable;
        end
    end

    // Ingress port 0
    xbar_ingress u_ingress0 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .cell_valid      (ing0_valid),
        .cell_dest       (ing0_dest),
        .cell_data       (ing0_data),
        .ready_q         (ing0_ready),
        .credit_valid_q  (ing0_credit_valid),
        .credit_dest_q   (ing0_credit_dest),
        .accept_q        (ing_accept[0]),
        .arrival_valid   (arrival_valid[0]),
        .arrival_dest    (arrival_dest[0]),
        .grant_valid     (grant_valid[0]),
        .grant_dest      (grant_dest[0]),
        .request_valid_q (request_valid[0]),
        .request_dest_q  (request_dest[0]),
        .trunk_data      (trunk_data[0])
    );

    // Ingress port 1
    xbar_ingress u_ingress1 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .cell_valid      (ing1_valid),
        .cell_dest       (ing1_dest),
        .cell_data       (ing1_data),
        .ready_q         (ing1_ready),
        .credit_valid_q  (ing1_credit_valid),
        .credit_dest_q   (ing1_credit_dest),
        .accept_q        (ing_accept[1]),
        .arrival_valid   (arrival_valid[1]),
        .arrival_dest    (arrival_dest[1]),
        .grant_valid     (grant_valid[1]),
        .grant_dest      (grant_dest[1]),
        .request_valid_q (request_valid[1]),
        .request_dest_q  (request_dest[1]),
        .trunk_data      (trunk_data[1])
    );

    // Ingress port 2
    xbar_ingress u_ingress2 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .cell_valid      (ing2_valid),
        .cell_dest       (ing2_dest),
        .cell_data       (ing2_data),
        .ready_q         (ing2_ready),
        .credit_valid_q  (ing2_credit_valid),
        .credit_dest_q   (ing2_credit_dest),
        .accept_q        (ing_accept[2]),
        .arrival_valid   (arrival_valid[2]),
        .arrival_dest    (arrival_dest[2]),
        .grant_valid     (grant_valid[2]),
        .grant_dest      (grant_dest[2]),
        .request_valid_q (request_valid[2]),
        .request_dest_q  (request_dest[2]),
        .trunk_data      (trunk_data[2])
    );

    // Ingress port 3
    xbar_ingress u_ingress3 (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .cell_valid      (ing3_valid),
        .cell_dest       (ing3_dest),
        .cell_data       (ing3_data),
        .ready_q         (ing3_ready),
        .credit_valid_q  (ing3_credit_valid),
        .credit_dest_q   (ing3_credit_dest),
        .accept_q        (ing_accept[3]),
        .arrival_valid   (arrival_valid[3]),
        .arrival_dest    (arrival_dest[3]),
        .grant_valid     (grant_valid[3]),
        .grant_dest      (grant_dest[3]),
        .request_valid_q (request_valid[3]),
        .request_dest_q  (request_dest[3]),
        .trunk_data      (trunk_data[3])
    );

    // Arbiter
    xbar_arbiter #(
        .ARB_SLOTS (ARB_SLOTS)
    ) u_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_enable   (port_enable_q),
        .arrival_valid (arrival_valid),
        .arrival_dest  (arrival_dest),
        .buffer_read   (buffer_read),
        .grant_valid   (grant_valid),
        .grant_dest    (grant_dest)
    );

    // Output buffer slices
    for (genvar j = 0; j < 16; j++) begin : gen_slice
        xbar_buffer_slice #(
            .BUFFER_INDEX (j)
        ) u_slice (
            .clk           (clk),
            .core_rst_n    (core_rst_n),
            .test_mode     (test_mode),
            .request_valid (request_valid),
            .request_dest  (request_dest),
            .trunk_data    (trunk_data),
            .rd_en         (rd_en[j]),
            .rd_en_q       (buffer_read[j]),
            .buf_wr_q      (buf_wr[j]),
            .rd_data_q     (rd_data[64*j +: 64])
        );
    end

endmodule
