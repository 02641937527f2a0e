// Ingress port against its copy with one change, under the arbiter's and the reset chain's guarantees
module ingress_miter (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        cell_valid,
    input  logic [3:0]  cell_dest,
    input  logic [63:0] cell_data,
    input  logic        grant_valid,
    input  logic [3:0]  grant_dest
);

    // Both copies
    logic        original_ready;
    logic        original_credit_valid;
    logic [3:0]  original_credit_dest;
    logic        original_accept;
    logic        original_arrival_valid;
    logic [3:0]  original_arrival_dest;
    logic        original_request_valid;
    logic [3:0]  original_request_dest;
    logic [63:0] original_trunk_data;

    logic        mutant_ready;
    logic        mutant_credit_valid;
    logic [3:0]  mutant_credit_dest;
    logic        mutant_accept;
    logic        mutant_arrival_valid;
    logic [3:0]  mutant_arrival_dest;
    logic        mutant_request_valid;
    logic [3:0]  mutant_request_dest;
    logic [63:0] mutant_trunk_data;

    xbar_ingress u_original (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .cell_valid      (cell_valid),
        .cell_dest       (cell_dest),
        .cell_data       (cell_data),
        .ready_q         (original_ready),
        .credit_valid_q  (original_credit_valid),
        .credit_dest_q   (original_credit_dest),
        .accept_q        (original_accept),
        .arrival_valid   (original_arrival_valid),
        .arrival_dest    (original_arrival_dest),
        .grant_valid     (grant_valid),
        .grant_dest      (grant_dest),
        .request_valid_q (original_request_valid),
        .request_dest_q  (original_request_dest),
        .trunk_data      (original_trunk_data)
    );

    xbar_ingress_mutant u_mutant (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .cell_valid      (cell_valid),
        .cell_dest       (cell_dest),
        .cell_data       (cell_data),
        .ready_q         (mutant_ready),
        .credit_valid_q  (mutant_credit_valid),
        .credit_dest_q   (mutant_credit_dest),
        .accept_q        (mutant_accept),
        .arrival_valid   (mutant_arrival_valid),
        .arrival_dest    (mutant_arrival_dest),
        .grant_valid     (grant_valid),
        .grant_dest      (grant_dest),
        .request_valid_q (mutant_request_valid),
        .request_dest_q  (mutant_request_dest),
        .trunk_data      (mutant_trunk_data)
    );

    // Edges and reset history
    logic [1:0] edges_q = 2'd0;
    logic [1:0] reset_history_q = 2'b00;

    always_ff @(posedge clk) begin
        if (edges_q != 2'd3) begin
            edges_q <= edges_q + 2'd1;
        end
        reset_history_q <= {reset_history_q[0], core_rst_n};
    end

    // Power-up reset, held at the first two edges
    check_assume u_power_up (
        .holds (edges_q >= 2'd2 || !core_rst_n)
    );

    // Reset chain guarantee (reset_chain.sby)
    check_assume u_reset_length (
        .holds (!(reset_history_q == 2'b10 && core_rst_n))
    );

    // Arbiter guarantees (arbiter_idle_grant.sby)
    check_assume u_idle_dest (
        .holds (grant_valid || grant_dest == 4'd0)
    );

    check_assume u_after_reset (
        .holds (reset_history_q[0] || !grant_valid)
    );

    // Shared VOQ store
    // The script removes both copies' SRAM macros and drives their read data from this one model,
    // which takes the original's pins. It stands for both because the mutant's pins are checked equal.
    logic [63:0] shared_read_data;

    fakeregfile_128x64 u_shared_store (
        .wclk      (clk),
        .wen_in    (u_original.u_voq_sram.write_enable),
        .waddr_in  (u_original.u_voq_sram.write_address),
        .wdata_in  (u_original.u_voq_sram.write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (u_original.u_voq_sram.read_enable),
        .raddr_in  (u_original.u_voq_sram.read_address),
        .rdata_out (shared_read_data)
    );

    logic pins_equal;

    assign pins_equal = u_original.u_voq_sram.write_enable == u_mutant.u_voq_sram.write_enable
        && u_original.u_voq_sram.write_address == u_mutant.u_voq_sram.write_address
        && u_original.u_voq_sram.write_data == u_mutant.u_voq_sram.write_data
        && u_original.u_voq_sram.read_enable == u_mutant.u_voq_sram.read_enable
        && u_original.u_voq_sram.read_address == u_mutant.u_voq_sram.read_address;

    // State of both copies
    logic state_equal;

    assign state_equal = u_original.port_valid_q == u_mutant.port_valid_q
        && u_original.port_dest_q == u_mutant.port_dest_q
        && u_original.port_data_q == u_mutant.port_data_q
        && u_original.ready_q == u_mutant.ready_q
        && u_original.port_ready_q == u_mutant.port_ready_q
        && u_original.head_q == u_mutant.head_q
        && u_original.tail_q == u_mutant.tail_q
        && u_original.count_q == u_mutant.count_q
        && u_original.request_valid_q == u_mutant.request_valid_q
        && u_original.request_dest_q == u_mutant.request_dest_q
        && u_original.credit_valid_q == u_mutant.credit_valid_q
        && u_original.credit_dest_q == u_mutant.credit_dest_q
        && u_original.accept_q == u_mutant.accept_q;

    check_assume u_same_start (
        .holds (edges_q != 2'd0 || state_equal)
    );

    // Checks
    logic outputs_equal;

    assign outputs_equal = original_ready == mutant_ready
        && original_credit_valid == mutant_credit_valid
        && original_credit_dest == mutant_credit_dest
        && original_accept == mutant_accept
        && original_arrival_valid == mutant_arrival_valid
        && original_arrival_dest == mutant_arrival_dest
        && original_request_valid == mutant_request_valid
        && original_request_dest == mutant_request_dest
        && original_trunk_data == mutant_trunk_data;

    check_assert u_same_outputs (
        .holds (outputs_equal)
    );

    check_assert u_same_state (
        .holds (state_equal)
    );

    check_assert u_same_pins (
        .holds (pins_equal)
    );

endmodule
