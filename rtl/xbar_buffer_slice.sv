// One output buffer of the group, placed beside its 64x64 SRAM at the spine edge.
// While a port reads its VOQ for this buffer, the slice registers which port it is. In the next cycle it
// takes that port's word off the trunk into the write register, and writes it at the write pointer one
// cycle later while buf_wr tells the spine. A registered rd_en reads at the read pointer, and the word
// lands in the read-data register.
module xbar_buffer_slice #(
    parameter int BUFFER_INDEX = 0
) (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             test_mode,

    input  logic [3:0]       request_valid,
    input  logic [3:0][3:0]  request_dest,
    input  logic [3:0][63:0] trunk_data,

    input  logic             rd_en,
    output logic             rd_en_q,
    output logic             buf_wr_q,
    output logic [63:0]      rd_data_q
);

    logic [3:0]  select_q;
    logic        write;
    logic [63:0] write_word;
    logic        write_clk;
    logic [63:0] write_data_q;
    logic [5:0]  write_pointer_q;

    logic [5:0]  read_pointer_q;
    logic        read_valid_q;
    logic [63:0] read_word;
    logic        read_clk;

    // Crossbar select
    // Each slice keeps its own copy of the select, so the register sits beside the mux that it steers.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            select_q <= 4'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                select_q[i] <= request_valid[i] && request_dest[i] == 4'(BUFFER_INDEX);
            end
        end
    end

    // Crossbar mux
    assign write = |select_q;

    always_comb begin
        write_word = '0;
        for (int i = 0; i < 4; i++) begin
            write_word = write_word | ({64{select_q[i]}} & trunk_data[i]);
        end
    end

    // Write register
    xbar_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= write_word;
    end

    // Pointers and spine handshake
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            buf_wr_q <= 1'b0;
            write_pointer_q <= 6'd0;
            rd_en_q <= 1'b0;
            read_valid_q <= 1'b0;
            read_pointer_q <= 6'd0;
        end else begin
            buf_wr_q <= write;
            if (buf_wr_q) begin
                write_pointer_q <= write_pointer_q + 6'd1;
            end
            rd_en_q <= rd_en;
            read_valid_q <= rd_en_q;
            if (rd_en_q) begin
                read_pointer_q <= read_pointer_q + 6'd1;
            end
        end
    end

    // Buffer store
    xbar_sram_64x64 u_buffer_sram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (buf_wr_q),
        .write_address (write_pointer_q),
        .write_data    (write_data_q),
        .read_enable   (rd_en_q),
        .read_address  (read_pointer_q),
        .read_data     (read_word)
    );

    // Read-data register
    xbar_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rd_data_q <= read_word;
    end

    // Assertion guard
    logic checks_armed;

    xbar_assertion_guard u_assertion_guard (
        .clk   (clk),
        .rst_n (core_rst_n),
        .armed (checks_armed)
    );

    // One writer per slot
    a_single_writer: assert property (@(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1) (select_q & (select_q - 4'd1)) == 4'd0);

endmodule
