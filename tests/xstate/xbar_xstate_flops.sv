`timescale 1ns/1ps

// Start state of the netlist's flops in the four-state run of the laid-out netlists
package xbar_xstate_flop_counts;

    localparam int NAME_LIMIT = 5;

    int flops = 0;
    int known_at_start = 0;
    int spares = 0;
    int spares_known = 0;
    string known_names [$];
    string spare_names [$];

    function automatic bit has_part(string text, string part);
        for (int index = 0; index + part.len() <= text.len(); index++) begin
            if (text.substr(index, index + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

endpackage

// Bound into every flop model without an asynchronous reset
module xbar_xstate_flop_probe (
    input logic QN
);
    import xbar_xstate_flop_counts::*;

    // The testbench's first rising clock edge is at 0.5 ns.
    localparam realtime START_SAMPLE = 0.2;

    string path;
    bit    spare;
    bit    spare_reported;

    initial begin
        path = $sformatf("%m");
        spare = has_part(path, ".spare_");
        spare_reported = 1'b0;
        flops++;
        spares += spare;
        #START_SAMPLE;
        if (!$isunknown(QN)) begin
            known_at_start++;
            if (known_names.size() < NAME_LIMIT) begin
                known_names.push_back($sformatf("%0s is %b", path, QN));
            end
        end
    end

    // A spare flop is never clocked in func, so any known value means it was.
    always @(QN) begin
        if (spare && !spare_reported && !$isunknown(QN)) begin
            spare_reported = 1'b1;
            spares_known++;
            if (spare_names.size() < NAME_LIMIT) begin
                spare_names.push_back($sformatf("%0s is %b at %0.1f ns", path, QN, $realtime));
            end
        end
    end

endmodule

bind SDFHx1_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind SDFHx2_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind SDFHx3_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind SDFHx4_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind DFFHQNx1_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind DFFHQNx2_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));
bind DFFHQNx3_ASAP7_75t_R xbar_xstate_flop_probe flop_probe (.QN(QN));

// Second top of the run, which gives the verdict once the testbench has finished
module xbar_xstate_flops;
    import xbar_xstate_flop_counts::*;

    final begin
        $display("flops: %0d, %0d of them known before the first clock edge", flops, known_at_start);
        foreach (known_names[index]) begin
            $display("FINDING %0s before the first clock edge", known_names[index]);
        end
        $display("spare flops: %0d, %0d of them known during the run", spares, spares_known);
        foreach (spare_names[index]) begin
            $display("FINDING spare flop %0s", spare_names[index]);
        end
        if (flops == 0 || spares == 0 || known_at_start != 0 || spares_known != 0) begin
            $error("flops not unknown as expected, or no flop or spare flop found");
            $display("FLOPS FAIL");
        end else begin
            $display("FLOPS PASS");
        end
    end

endmodule
