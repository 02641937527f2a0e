// Shift clock, chain stimulus and scan_out checks for the scan shift benches
module xbar_scan_checker #(
    parameter int CHAINS = 4,
    parameter int PATTERN_BITS = 128,
    parameter int MAX_CYCLES = 4096
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam logic [7:0] MARKER = 8'b0011_0101;

    int   lengths [CHAINS];
    bit   inverted [CHAINS];
    bit   pattern [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    int   cycles;

    // shift clock at 100 MHz
    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        scan_in = '0;
        read_expectations();
        make_patterns();

        // Inputs change and outputs are sampled at the falling edge, half a period away
        // from every active edge, since the netlist runs without delays.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end
        report();
        $finish;
    end

    task automatic read_expectations();
        int chain_count;
        int longest;
        if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS) begin
            $error("the bench has %0d chains and the plusargs give %0d", CHAINS, chain_count);
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) ||
                !$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
                $error("no expected length or polarity for chain %0d", chain);
                $finish;
            end
            inverted[chain] = value[0];
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        cycles = longest + PATTERN_BITS;
        if (cycles > MAX_CYCLES) begin
            $error("chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
    endtask

    // A marker, then LFSR bits seeded differently for each chain, so that two chains
    // that are swapped or shorted do not show the same stream.
    task automatic make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] lfsr;
            lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle < 8) begin
                    pattern[chain][cycle] = MARKER[7 - cycle];
                end else begin
                    pattern[chain][cycle] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    endtask

    // The bit driven in cycle t must show at scan_out in cycle t + delay, from the first
    // cycle after the chain has been flushed to the end of the run.
    function automatic bit stream_fits(int chain, int delay, bit polarity, output int first_bad);
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity)) begin
                first_bad = cycle;
                return 0;
            end
        end
        return 1;
    endfunction

    // The delay and polarity that a failing chain shows instead
    function automatic string diagnose(int chain);
        int ignored;
        for (int delay = 0; delay + PATTERN_BITS / 2 <= cycles; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                if (stream_fits(chain, delay, polarity[0], ignored)) begin
                    return $sformatf("the stream shows after %0d cycles, %0s", delay,
                                     polarity ? "inverted" : "not inverted");
                end
            end
        end
        return "no delay and polarity fit the stream";
    endfunction

    task automatic report();
        int failures;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first_bad;
            string polarity;
            polarity = inverted[chain] ? "inverted" : "not inverted";
            if (stream_fits(chain, lengths[chain], inverted[chain], first_bad)) begin
                $display("chain %0d: %0d flops, %0s: pass", chain, lengths[chain], polarity);
            end else begin
                failures++;
                $display("chain %0d: %0d flops, %0s: FAIL at cycle %0d (scan_out %b, expected %b); %0s",
                         chain, lengths[chain], polarity, first_bad, observed[chain][first_bad],
                         pattern[chain][first_bad - lengths[chain]] ^ inverted[chain], diagnose(chain));
            end
        end
        $display("%0d cycles shifted", cycles);
        if (failures != 0) begin
            $error("%0d of %0d chains failed", failures, CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
    endtask

endmodule
