// Fixed clock delay of kit cells, matched to the divider's clock-to-output at SS
module xbar_clock_delay (
    input  logic clock_in,
    output logic clock_out
);

    logic stage1;
    logic stage2;

    HB1xp67_ASAP7_75t_R u_delay1 (
        .A (clock_in),
        .Y (stage1)
    );

    HB1xp67_ASAP7_75t_R u_delay2 (
        .A (stage1),
        .Y (stage2)
    );

    HB1xp67_ASAP7_75t_R u_delay3 (
        .A (stage2),
        .Y (clock_out)
    );

endmodule
