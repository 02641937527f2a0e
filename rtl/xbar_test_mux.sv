// Static test-mode select of kit cells, for clocks and reset bypasses: select = 1 passes when_high
module xbar_test_mux (
    input  logic when_low,
    input  logic when_high,
    input  logic select,
    output logic selected
);

    logic select_n;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (when_low),
        .A2 (select_n),
        .B1 (when_high),
        .B2 (select),
        .Y  (selected)
    );

endmodule
