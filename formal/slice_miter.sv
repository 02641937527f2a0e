// Output buffer slice against its copy with one change, compared where the spine takes rd_data
module slice_miter #(
    parameter int BUFFER_INDEX = 3
) (
    input  logic             core_rst_n,
    input  logic             test_mode,
    input  logic [3:0]       request_valid,
    input  logic [3:0][3:0]  request_dest,
    input  logic [3:0][63:0] trunk_data,
    input  logic             rd_en
);

    logic clk;

    step_clock u_clock (
        .clk (clk)
    );

    check_assume u_functional (
        .holds (!test_mode)
    );

    // Both copies
    logic        original_rd_en;
    logic        original_buf_wr;
    logic [63:0] original_rd_data;
    logic        mutant_rd_en;
    logic        mutant_buf_wr;
    logic [63:0] mutant_rd_data;

    xbar_buffer_slice #(
        .BUFFER_INDEX (BUFFER_INDEX)
    ) u_original (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .request_valid (request_valid),
        .request_dest  (request_dest),
        .trunk_data    (trunk_data),
        .rd_en         (rd_en),
        .rd_en_q       (original_rd_en),
        .buf_wr_q      (original_buf_wr),
        .rd_data_q     (original_rd_data)
    );

    xbar_buffer_slice_mutant #(
        .BUFFER_INDEX (BUFFER_INDEX)
    ) u_mutant (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .request_valid (request_valid),
        .request_dest  (request_dest),
        .trunk_data    (trunk_data),
        .rd_en         (rd_en),
        .rd_en_q       (mutant_rd_en),
        .buf_wr_q      (mutant_buf_wr),
        .rd_data_q     (mutant_rd_data)
    );

    // Shared buffer store
    // The script removes the read-data register of both copies' SRAM models and drives it from
    // this one model, which takes the original's pins. It stands for both because the mutant's pins
    // are checked equal.
    logic [63:0] shared_read_word;

    fakeregfile_64x64 u_shared_store (
        .wclk      (clk),
        .wen_in    (u_original.u_buffer_sram.write_enable),
        .waddr_in  (u_original.u_buffer_sram.write_address),
        .wdata_in  (u_original.u_buffer_sram.write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (u_original.u_buffer_sram.read_enable),
        .raddr_in  (u_original.u_buffer_sram.read_address),
        .rdata_out (shared_read_word)
    );

    logic pins_equal;

    assign pins_equal = u_original.u_buffer_sram.write_enable == u_mutant.u_buffer_sram.write_enable
        && u_original.u_buffer_sram.write_address == u_mutant.u_buffer_sram.write_address
        && u_original.u_buffer_sram.write_data == u_mutant.u_buffer_sram.write_data
        && u_original.u_buffer_sram.read_enable == u_mutant.u_buffer_sram.read_enable
        && u_original.u_buffer_sram.read_address == u_mutant.u_buffer_sram.read_address;

    // State of both copies, the read-data register and its clock gate aside
    logic state_equal;

    assign state_equal = u_original.select_q == u_mutant.select_q
        && u_original.write_data_q == u_mutant.write_data_q
        && u_original.write_pointer_q == u_mutant.write_pointer_q
        && u_original.buf_wr_q == u_mutant.buf_wr_q
        && u_original.rd_en_q == u_mutant.rd_en_q
        && u_original.read_valid_q == u_mutant.read_valid_q
        && u_original.read_pointer_q == u_mutant.read_pointer_q
        && u_original.u_write_gate.u_gate.enable_latch == u_mutant.u_write_gate.u_gate.enable_latch;

    logic first_q = 1'b1;

    always_ff @(posedge clk) begin
        first_q <= 1'b0;
    end

    check_assume u_same_start (
        .holds (!first_q || state_equal && original_rd_data == mutant_rd_data)
    );

    // Spine read window (spine_read_window.sby)
    logic window_open;

    read_window u_window (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .rd_en      (rd_en),
        .open       (window_open)
    );

    // Checks
    check_assert u_same_state (
        .holds (state_equal)
    );

    check_assert u_same_pins (
        .holds (pins_equal)
    );

    check_assert u_same_handshake (
        .holds (original_rd_en == mutant_rd_en && original_buf_wr == mutant_buf_wr)
    );

    check_assert u_same_read_data (
        .holds (!window_open || original_rd_data == mutant_rd_data)
    );

endmodule
