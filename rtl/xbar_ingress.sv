// One ingress port of the group: port registers, virtual output queues in a 128x64 SRAM, credit return.
// The pins land in plain port registers, and in the next cycle the cell is written at the tail of its
// destination's VOQ while the arbiter hears of it. A grant sends the credit upstream at once and reads
// the head of the granted VOQ one cycle later, so the word is on the crossbar trunk two cycles after it.
module xbar_ingress (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        cell_valid,
    input  logic [3:0]  cell_dest,
    input  logic [63:0] cell_data,
    output logic        ready_q,
    output logic        credit_valid_q,
    output logic [3:0]  credit_dest_q,
    output logic        accept_q,

    output logic        arrival_valid,
    output logic [3:0]  arrival_dest,
    input  logic        grant_valid,
    input  logic [3:0]  grant_dest,

    output logic        request_valid_q,
    output logic [3:0]  request_dest_q,
    output logic [63:0] trunk_data
);

    logic             port_valid_q;
    logic [3:0]       port_dest_q;
    logic [63:0]      port_data_q;
    logic             port_ready_q;
    logic             take;
    logic             input_valid;

    logic [15:0][2:0] head_q;
    logic [15:0][2:0] tail_q;
    logic [15:0][3:0] count_q;
    logic [15:0]      voq_write;
    logic [15:0]      voq_read;
    logic             overflow;

    // Port registers
    // The pins go straight into registers that load every cycle, so that the link's input budget
    // is spent on wire alone. ready_q is delayed with them, and a cell that came while ready_q was
    // low is ignored.
    always_ff @(posedge clk) begin
        port_valid_q <= cell_valid;
        port_dest_q <= cell_dest;
        port_data_q <= cell_data;
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ready_q <= 1'b0;
            port_ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            port_ready_q <= ready_q;
        end
    end

    // Overflow check
    // A cell for a VOQ that already holds 8 cells is an upstream credit error. We drop it rather
    // than overwrite the oldest entry, and it is neither counted nor reported to the arbiter.
    assign take = port_valid_q & port_ready_q;
    assign overflow = take && count_q[port_dest_q] == 4'd8;
    assign input_valid = take & ~overflow;

    // VOQ write and arrival
    assign arrival_valid = input_valid;
    assign arrival_dest = port_dest_q;

    always_comb begin
        for (int d = 0; d < 16; d++) begin
            voq_write[d] = input_valid && port_dest_q == 4'(d);
            voq_read[d] = request_valid_q && request_dest_q == 4'(d);
        end
    end

    // VOQ store
    xbar_sram_128x64 u_voq_sram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (input_valid),
        .write_address ({port_dest_q, tail_q[port_dest_q]}),
        .write_data    (port_data_q),
        .read_enable   (request_valid_q),
        .read_address  ({request_dest_q, head_q[request_dest_q]}),
        .read_data     (trunk_data)
    );

    // VOQ pointers and counts
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            head_q <= '0;
            tail_q <= '0;
            count_q <= '0;
        end else begin
            for (int d = 0; d < 16; d++) begin
                if (voq_write[d]) begin
                    tail_q[d] <= tail_q[d] + 3'd1;
                end
                if (voq_read[d]) begin
                    head_q[d] <= head_q[d] + 3'd1;
                end
                if (voq_write[d] && !voq_read[d]) begin
                    count_q[d] <= count_q[d] + 4'd1;
                end else if (voq_read[d] && !voq_write[d]) begin
                    count_q[d] <= count_q[d] - 4'd1;
                end
            end
        end
    end

    // Grant and credit
    // The credit output register is a copy of the read request. It stays separate because it is a
    // port register at the outer edge, while the read request drives the SRAM address.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            request_valid_q <= 1'b0;
            credit_valid_q <= 1'b0;
            credit_dest_q <= 4'd0;
            accept_q <= 1'b0;
        end else begin
            request_valid_q <= grant_valid;
            credit_valid_q <= grant_valid;
            if (grant_valid) begin
                credit_dest_q <= grant_dest;
            end
            accept_q <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_dest_q <= grant_dest;
    end

    // Assertion guard
    logic checks_armed;

    xbar_assertion_guard u_assertion_guard (
        .clk   (clk),
        .rst_n (core_rst_n),
        .armed (checks_armed)
    );

    // Queue checks
    a_voq_overflow: assert property (@(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1) !overflow);
    a_voq_underflow: assert property (@(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1) request_valid_q |-> count_q[request_dest_q] != 4'd0);

endmodule
