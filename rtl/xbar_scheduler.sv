// Output scheduler of one egress port.
// It mirrors how many cells each group's buffer holds for this port and
// picks one group a cycle, round robin from the group after the last pick.
// A pick needs the port enabled and a credit, and it lowers both the
// picked group's mirror and the credit count.
module xbar_scheduler (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic [3:0] buffer_write,
    input  logic       port_enable,
    input  logic       credit_return,
    output logic       pick_valid,
    output logic [1:0] pick_group
);

    localparam int unsigned CREDITS = 16;
    localparam int unsigned BUFFER_DEPTH = 64;

    logic [3:0][6:0] occupancy_q;
    logic [4:0]      credit_q;
    logic [1:0]      pointer_q;
    logic [3:0]      waiting;
    logic            pick_found;
    logic [1:0]      candidate;
    logic            allowed;

    // groups with a cell
    // A cell whose buf_wr is still in the input register is counted here,
    // so it can be picked in the cycle after its buffer write.
    always_comb begin
        for (int group = 0; group < 4; group++) begin
            waiting[group] = (occupancy_q[group] != 7'd0) | buffer_write[group];
        end
    end

    // round robin
    always_comb begin
        pick_found = 1'b0;
        pick_group = pointer_q;
        for (int offset = 0; offset < 4; offset++) begin
            candidate = pointer_q + offset[1:0];
            if (!pick_found && waiting[candidate]) begin
                pick_found = 1'b1;
                pick_group = candidate;
            end
        end
    end

    assign allowed = port_enable & (credit_q != 5'd0);
    assign pick_valid = allowed & pick_found;

    // occupancy mirrors
    always_ff @(posedge clk) begin
        for (int group = 0; group < 4; group++) begin
            if (!core_rst_n) begin
                occupancy_q[group] <= 7'd0;
            end else if (buffer_write[group] && !(pick_valid && pick_group == group[1:0])) begin
                occupancy_q[group] <= occupancy_q[group] + 7'd1;
            end else if (!buffer_write[group] && pick_valid && pick_group == group[1:0]) begin
                occupancy_q[group] <= occupancy_q[group] - 7'd1;
            end
        end
    end

    // egress credits
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            credit_q <= 5'(CREDITS);
        end else if (credit_return && !pick_valid) begin
            credit_q <= credit_q + 5'd1;
        end else if (!credit_return && pick_valid) begin
            credit_q <= credit_q - 5'd1;
        end
    end

    // round robin pointer
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            pointer_q <= 2'd0;
        end else if (pick_valid) begin
            pointer_q <= pick_group + 2'd1;
        end
    end

    // Assertion guard
    logic checks_armed;

    xbar_assertion_guard u_assertion_guard (
        .clk   (clk),
        .rst_n (core_rst_n),
        .armed (checks_armed)
    );

    // mirror and credit bounds
    // The reset chain leaves core_rst_n unknown for two cycles after power-up
    // in four-state simulation, so an unknown reset also disables the checks.
    for (genvar group = 0; group < 4; group++) begin : gen_bounds
        assert property (@(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
            occupancy_q[group] <= 7'(BUFFER_DEPTH));
    end

    assert property (@(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
        credit_q <= 5'(CREDITS));

endmodule
