// Clock and check cells of the proof harnesses, read apart from the RTL

// One clock phase per solver step
module step_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule

// The RTL is read with its own assertions left out, so the harness checks come through these.
module check_assert (
    input wire holds
);

    always @* begin
        assert (holds);
    end

endmodule

module check_assume (
    input wire holds
);

    always @* begin
        assume (holds);
    end

endmodule
