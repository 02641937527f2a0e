// Clock edges and accesses of every SRAM clock pin in the workload's measuring window and after it

module xbar_sram_monitor (
    input logic wclk,
    input logic wen_in,
    input logic rclk,
    input logic ren_in
);

    // Index 0 is the measuring window, 1 the rest of the run after it
    int    cycles [2];
    int    write_edges [2];
    int    write_accesses [2];
    int    read_edges [2];
    int    read_accesses [2];
    int    span;
    bit    window_seen;
    int    cycle_write_edges;
    int    cycle_read_edges;
    bit    cycle_write_access;
    bit    cycle_read_access;
    string path;
    string name;

    // Wrapper path around this instance
    localparam string PREFIX = "xbar_core_tb.dut.";
    localparam string SUFFIX = ".u_macro.u_activity";

    // Edges of this cycle
    always @(posedge wclk) begin
        cycle_write_edges++;
    end

    always @(posedge rclk) begin
        cycle_read_edges++;
    end

    // The enables are sampled at the rising edge of clk, before the registers behind them update.
    always @(posedge xbar_core_tb.clk) begin
        cycle_write_access = (wen_in === 1'b1);
        cycle_read_access = (ren_in === 1'b1);
    end

    // The bench moves activity_on just after a rising edge and counts its window at the falling
    // edges, so the cycle is closed there too and both windows hold the same edges.
    // The cycles after the window include the drain, in which no side is accessed, so a gate that
    // is open there shows even on a pin that the window accesses in every cycle.
    always @(negedge xbar_core_tb.clk) begin
        if (xbar_core_tb.activity_on) begin
            window_seen = 1'b1;
        end
        if (window_seen) begin
            span = xbar_core_tb.activity_on ? 0 : 1;
            cycles[span]++;
            write_edges[span] += cycle_write_edges;
            read_edges[span] += cycle_read_edges;
            write_accesses[span] += int'(cycle_write_access);
            read_accesses[span] += int'(cycle_read_access);
        end
        cycle_write_edges = 0;
        cycle_read_edges = 0;
        cycle_write_access = 1'b0;
        cycle_read_access = 1'b0;
    end

    // Report
    final begin
        path = $sformatf("%m");
        name = path.substr(PREFIX.len(), path.len() - SUFFIX.len() - 1);
        $display("SRAM pin activity %s wclk: %0d edges, %0d accesses in %0d cycles, then %0d edges, %0d accesses in %0d cycles",
                 name, write_edges[0], write_accesses[0], cycles[0], write_edges[1], write_accesses[1], cycles[1]);
        $display("SRAM pin activity %s rclk: %0d edges, %0d accesses in %0d cycles, then %0d edges, %0d accesses in %0d cycles",
                 name, read_edges[0], read_accesses[0], cycles[0], read_edges[1], read_accesses[1], cycles[1]);
    end

endmodule

// Every SRAM model gets its own monitor
bind fakeregfile_128x64 xbar_sram_monitor u_activity (.*);
bind fakeregfile_64x64 xbar_sram_monitor u_activity (.*);
