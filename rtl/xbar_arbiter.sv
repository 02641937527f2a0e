// Pipelined wrapped-wavefront arbiter of one input group. Each of the ARB_SLOTS stages runs the wavefront over
// its own window of diagonals of one schedule slot, and the slot's row and column masks move with it from stage
// to stage, so the last stage gives the slot's complete matching as the grants. We keep the ungranted counts,
// free counts and column-open flags indexed relative to the rotation counter and move them by one place each
// cycle, so every stage reaches them through fixed wiring and no rotation mux sits in the grant loops.
module xbar_arbiter #(
    parameter int ARB_SLOTS = 4
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      port_enable,
    input  logic [3:0]      arrival_valid,
    input  logic [3:0][3:0] arrival_dest,
    input  logic [15:0]     buffer_read,
    output logic [3:0]      grant_valid,
    output logic [3:0][3:0] grant_dest
);

    localparam int WINDOW = (16 + ARB_SLOTS - 1) / ARB_SLOTS;
    localparam int BUFFER_DEPTH = 64;
    localparam int REOPEN_LEVEL = 32;

    // Position p stands for diagonal (rotation + p) mod 16 and relative column c for output
    // (rotation + c) mod 16. Stage t (0 is the youngest) meets offset o of its slot at position o - t.

    // State
    logic [3:0]            rotation_q;
    logic [3:0][15:0][7:0] ungranted_q;
    logic [15:0][6:0]      free_q;
    logic [15:0]           column_open_q;

    // Stage signals
    logic [ARB_SLOTS-1:0][3:0]       stage_row_in;
    logic [ARB_SLOTS-1:0][3:0][3:0]  stage_dest_in;
    logic [ARB_SLOTS-1:0][15:0]      stage_column_in;
    logic [ARB_SLOTS-1:0][3:0]       stage_row_out;
    logic [ARB_SLOTS-1:0][3:0][3:0]  stage_dest_out;
    logic [ARB_SLOTS-2:0][15:0]      stage_column_out;
    logic [ARB_SLOTS-1:0][3:0][15:0] request;
    logic [ARB_SLOTS-1:0][3:0][15:0] grant;

    // Absolute output of each relative column
    logic [15:0][3:0] absolute_column;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            absolute_column[c] = rotation_q + 4'(c);
        end
    end

    // Assertion guard
    logic checks_armed;

    xbar_assertion_guard u_assertion_guard (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // Stages
    for (genvar t = 0; t < ARB_SLOTS; t++) begin : gen_stage
        localparam int FIRST = t * WINDOW;
        localparam int LAST = ((t + 1) * WINDOW < 16) ? (t + 1) * WINDOW - 1 : 15;

        // The last offset of a younger stage is the first position of the next older one. Such a
        // VOQ is requested here only with two ungranted cells, because the older stage may take one.
        for (genvar i = 0; i < 4; i++) begin : gen_row
            for (genvar o = 0; o < 16; o++) begin : gen_offset
                if (o >= FIRST && o <= LAST) begin : gen_cell
                    localparam int POSITION = o - t;
                    localparam int COLUMN = (i + POSITION) % 16;
                    localparam int SHARED = (t < ARB_SLOTS - 1 && o == LAST) ? 1 : 0;
                    assign request[t][i][o] = port_enable[i] & column_open_q[COLUMN] & ungranted_q[i][POSITION][SHARED];
                end else begin : gen_idle
                    assign request[t][i][o] = 1'b0;
                end
            end
        end

        // Wavefront over the window
        logic [3:0]       row_busy;
        logic [15:0]      column_busy;
        logic [3:0][15:0] stage_grant;
        logic [3:0][3:0]  dest;

        always_comb begin
            row_busy = stage_row_in[t];
            column_busy = stage_column_in[t];
            stage_grant = '0;
            for (int o = FIRST; o <= LAST; o++) begin
                for (int i = 0; i < 4; i++) begin
                    stage_grant[i][o] = request[t][i][o] & ~row_busy[i] & ~column_busy[(i + o) % 16];
                    row_busy[i] = row_busy[i] | stage_grant[i][o];
                    column_busy[(i + o) % 16] = column_busy[(i + o) % 16] | stage_grant[i][o];
                end
            end
        end

        // Output of each matched row
        always_comb begin
            for (int i = 0; i < 4; i++) begin
                dest[i] = stage_dest_in[t][i] & {4{stage_row_in[t][i]}};
                for (int o = FIRST; o <= LAST; o++) begin
                    dest[i] = dest[i] | (absolute_column[(i + o - t) % 16] & {4{stage_grant[i][o]}});
                end
            end
        end

        assign grant[t] = stage_grant;
        assign stage_row_out[t] = row_busy;
        assign stage_dest_out[t] = dest;

        if (t < ARB_SLOTS - 1) begin : gen_carry
            assign stage_column_out[t] = column_busy;
        end

        // Matching checks
        for (genvar i = 0; i < 4; i++) begin : gen_row_check
            assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                $onehot0({stage_row_in[t][i], stage_grant[i]}));
        end

        for (genvar c = 0; c < 16; c++) begin : gen_column_check
            logic [3:0] column_grant;

            always_comb begin
                for (int i = 0; i < 4; i++) begin
                    column_grant[i] = stage_grant[i][(c - i + 16) % 16];
                end
            end

            assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                $onehot0({stage_column_in[t][c], column_grant}));
        end
    end

    // Slot registers. A slot carries only the columns that its older stages can still meet: the
    // three just past the window it leaves, and the first three, onto which its last diagonals wrap.
    assign stage_row_in[0] = '0;
    assign stage_dest_in[0] = '0;
    assign stage_column_in[0] = '0;

    for (genvar t = 0; t < ARB_SLOTS - 1; t++) begin : gen_slot
        localparam int NEXT = (t + 1) * WINDOW;

        logic [3:0]      slot_row_q;
        logic [3:0][3:0] slot_dest_q;
        logic [2:0]      slot_wrap_q;
        logic [2:0]      slot_edge_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_row_q <= '0;
                slot_wrap_q <= '0;
                slot_edge_q <= '0;
            end else begin
                slot_row_q <= stage_row_out[t];
                slot_wrap_q <= stage_column_out[t][2:0];
                slot_edge_q <= stage_column_out[t][NEXT +: 3];
            end
        end

        always_ff @(posedge clk) begin
            slot_dest_q <= stage_dest_out[t];
        end

        assign stage_row_in[t+1] = slot_row_q;
        assign stage_dest_in[t+1] = slot_dest_q;
        assign stage_column_in[t+1] = 16'(slot_wrap_q) | (16'(slot_edge_q) << NEXT);
    end

    assign grant_valid = stage_row_out[ARB_SLOTS-1];
    assign grant_dest = stage_dest_out[ARB_SLOTS-1];

    // Rotation
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotation_q <= '0;
        end else begin
            rotation_q <= rotation_q + 4'd1;
        end
    end

    // Arrival positions
    logic [3:0][3:0] arrival_position;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            arrival_position[i] = arrival_dest[i] - 4'(i) - rotation_q;
        end
    end

    // Ungranted counts, one thermometer per VOQ: bit n is set while more than n cells wait. Only
    // neighbouring stages share a position, so a VOQ loses at most two cells in a cycle.
    logic [3:0][15:0][7:0] ungranted_next;

    for (genvar i = 0; i < 4; i++) begin : gen_voq_row
        for (genvar p = 0; p < 16; p++) begin : gen_voq
            logic [ARB_SLOTS-1:0] taken;
            logic                 arrival;
            logic                 taken_one;
            logic                 taken_two;

            for (genvar t = 0; t < ARB_SLOTS; t++) begin : gen_taken
                if (p + t < 16) begin : gen_reach
                    assign taken[t] = grant[t][i][p + t];
                end else begin : gen_beyond
                    assign taken[t] = 1'b0;
                end
            end

            assign arrival = arrival_valid[i] & (arrival_position[i] == 4'(p));
            assign taken_one = |taken;
            assign taken_two = |(taken[ARB_SLOTS-1:1] & taken[ARB_SLOTS-2:0]);

            always_comb begin
                unique case ({arrival, taken_one, taken_two})
                    3'b100: ungranted_next[i][p] = {ungranted_q[i][p][6:0], 1'b1};
                    3'b010: ungranted_next[i][p] = {1'b0, ungranted_q[i][p][7:1]};
                    3'b111: ungranted_next[i][p] = {1'b0, ungranted_q[i][p][7:1]};
                    3'b011: ungranted_next[i][p] = {2'b00, ungranted_q[i][p][7:2]};
                    default: ungranted_next[i][p] = ungranted_q[i][p];
                endcase
            end

            assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                !(taken_one && !ungranted_q[i][p][0]) && !(taken_two && !ungranted_q[i][p][1]));
            assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                !(arrival && !taken_one && ungranted_q[i][p][7]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ungranted_q <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                for (int p = 0; p < 16; p++) begin
                    ungranted_q[i][p] <= ungranted_next[i][(p + 1) % 16];
                end
            end
        end
    end

    // Buffer reads by relative column
    logic [31:0] buffer_read_twice;
    logic [15:0] read_relative;

    assign buffer_read_twice = {buffer_read, buffer_read};
    assign read_relative = buffer_read_twice[{1'b0, rotation_q} +: 16];

    // Free counts and column-open flags. Every result that a change of +1 down to -ARB_SLOTS can give
    // is formed from the registered count alone. The read and then the grants only pick one, which
    // keeps the adders and the rotated read out of the occupancy loop.
    logic [15:0][6:0] free_next;
    logic [15:0]      column_open_next;

    for (genvar c = 0; c < 16; c++) begin : gen_column
        logic [ARB_SLOTS-1:0]           column_taken;
        logic [ARB_SLOTS+1:0][7:0]      free_change;
        logic [ARB_SLOTS+1:0]           open_change;
        logic [ARB_SLOTS:0][7:0]        free_candidate;
        logic [ARB_SLOTS:0]             open_candidate;
        logic [$clog2(ARB_SLOTS+1)-1:0] grant_count;

        for (genvar t = 0; t < ARB_SLOTS; t++) begin : gen_stage_column
            logic [3:0] cell_taken;

            for (genvar i = 0; i < 4; i++) begin : gen_cell
                assign cell_taken[i] = grant[t][i][(c - i + t + 16) % 16];
            end

            assign column_taken[t] = |cell_taken;
        end

        for (genvar m = 0; m <= ARB_SLOTS + 1; m++) begin : gen_change
            assign free_change[m] = 8'(free_q[c]) + 8'd1 - 8'(m);
            assign open_change[m] = (free_change[m] >= 8'(REOPEN_LEVEL)) | (column_open_q[c] & (free_change[m] >= 8'(ARB_SLOTS)));
        end

        for (genvar n = 0; n <= ARB_SLOTS; n++) begin : gen_candidate
            assign free_candidate[n] = read_relative[c] ? free_change[n] : free_change[n+1];
            assign open_candidate[n] = read_relative[c] ? open_change[n] : open_change[n+1];
        end

        always_comb begin
            grant_count = '0;
            for (int t = 0; t < ARB_SLOTS; t++) begin
                grant_count = grant_count + column_taken[t];
            end
        end

        assign free_next[c] = free_candidate[grant_count][6:0];
        assign column_open_next[c] = open_candidate[grant_count];

        assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
            8'(free_q[c]) + 8'(read_relative[c]) >= 8'(grant_count) && free_candidate[grant_count] <= 8'(BUFFER_DEPTH));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_q <= {16{7'(BUFFER_DEPTH)}};
            column_open_q <= '1;
        end else begin
            for (int c = 0; c < 16; c++) begin
                free_q[c] <= free_next[(c + 1) % 16];
                column_open_q[c] <= column_open_next[(c + 1) % 16];
            end
        end
    end

endmodule
