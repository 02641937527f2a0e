// Grant outputs of the arbiter while a row has no grant, and in the cycle after a reset edge
module arbiter_idle_grant (
    input  logic            rst_n,
    input  logic [3:0]      port_enable,
    input  logic [3:0]      arrival_valid,
    input  logic [3:0][3:0] arrival_dest,
    input  logic [15:0]     buffer_read
);

    logic            clk;
    logic [3:0]      grant_valid;
    logic [3:0][3:0] grant_dest;

    step_clock u_clock (
        .clk (clk)
    );

    xbar_arbiter #(
        .ARB_SLOTS (4)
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

    // Reset at the last edge
    logic reset_q = 1'b0;

    always_ff @(posedge clk) begin
        reset_q <= !rst_n;
    end

    // Destination of a row without a grant
    for (genvar i = 0; i < 4; i++) begin : gen_row
        check_assert u_idle_dest (
            .holds (grant_valid[i] || grant_dest[i] == 4'd0)
        );
    end

    // No grant straight after a reset edge
    check_assert u_after_reset (
        .holds (!reset_q || grant_valid == 4'd0)
    );

endmodule
