// Replays a reference model trace through xbar_arbiter and compares the grants cycle by cycle
module xbar_arbiter_replay_tb #(
    parameter int ARB_SLOTS = 3
);

    localparam int MAX_CYCLES = 1 << 20;
    localparam int RESET_CYCLES = 4;
    localparam int REPORT_LIMIT = 10;

    logic            clk;
    logic            rst_n;
    logic [3:0]      port_enable;
    logic [3:0]      arrival_valid;
    logic [3:0][3:0] arrival_dest;
    logic [15:0]     buffer_read;
    logic [3:0]      grant_valid;
    logic [3:0][3:0] grant_dest;

    // One spare top bit per line stays set where a file has no line for the cycle
    logic [40:0] stimulus [MAX_CYCLES];
    logic [20:0] expected [MAX_CYCLES];

    xbar_arbiter #(
        .ARB_SLOTS (ARB_SLOTS)
    ) u_arbiter (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_enable   (port_enable),
        .arrival_valid (arrival_valid),
        .arrival_dest  (arrival_dest),
        .buffer_read   (buffer_read),
        .grant_valid   (grant_valid),
        .grant_dest    (grant_dest)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        string stimulus_path;
        string grants_path;
        int    cycles;
        int    mismatches;
        int    missing;
        logic [19:0] observed;

        // Trace files
        if (!$value$plusargs("stim=%s", stimulus_path) || !$value$plusargs("grants=%s", grants_path) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("REPLAY FAIL");
            $fatal(1, "usage: +stim=PATH +grants=PATH +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("REPLAY FAIL");
            $fatal(1, "cycle count %0d outside 1 to %0d", cycles, MAX_CYCLES);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            stimulus[cycle] = {1'b1, 40'd0};
            expected[cycle] = {1'b1, 20'd0};
        end
        $readmemh(stimulus_path, stimulus, 0, cycles - 1);
        $readmemh(grants_path, expected, 0, cycles - 1);
        $display("replay of %0d cycles at ARB_SLOTS = %0d", cycles, ARB_SLOTS);

        // Reset
        rst_n = 1'b0;
        port_enable = '0;
        arrival_valid = '0;
        arrival_dest = '0;
        buffer_read = '0;
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // Drive just after the edge that starts a cycle, check just before the edge that ends it
        mismatches = 0;
        missing = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (stimulus[cycle][40] !== 1'b0 || expected[cycle][20] !== 1'b0) begin
                missing++;
            end
            {port_enable, buffer_read, arrival_valid, arrival_dest} = stimulus[cycle][39:0];

            #8;
            observed = {grant_valid, grant_dest};
            if (observed !== expected[cycle][19:0]) begin
                mismatches++;
                if (mismatches <= REPORT_LIMIT) begin
                    $display("cycle %0d: expected valid %b dest %h, got valid %b dest %h", cycle,
                             expected[cycle][19:16], expected[cycle][15:0], grant_valid, grant_dest);
                end
            end
            @(posedge clk);
            #1;
        end

        // Verdict
        if (missing > 0) begin
            $display("%0d of %0d cycles have no line in a trace file", missing, cycles);
        end
        if (mismatches > 0 || missing > 0) begin
            $display("%0d mismatches in %0d cycles", mismatches, cycles);
            $display("REPLAY FAIL");
            $fatal(1, "replay failed");
        end
        $display("REPLAY PASS");
        $finish;
    end

endmodule
