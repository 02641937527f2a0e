// AXI4-Lite register file: port enables, the access error status and the
// per-port cell counters.
// We take the write address and write data into holding registers in either
// order and do the write in the cycle in which both are held. A read is
// decoded from the address pins in the cycle it is accepted, so it sees the
// registers as they were before a write done in that same cycle.
module xbar_regfile (
    input  logic              axi_clk,
    input  logic              axi_sync_rst_n,
    input  logic              output_enable,
    input  logic              axi_awvalid,
    output logic              axi_awready,
    input  logic [11:0]       axi_awaddr,
    input  logic              axi_wvalid,
    output logic              axi_wready,
    input  logic [31:0]       axi_wdata,
    input  logic [3:0]        axi_wstrb,
    output logic              axi_bvalid,
    input  logic              axi_bready,
    output logic [1:0]        axi_bresp,
    input  logic              axi_arvalid,
    output logic              axi_arready,
    input  logic [11:0]       axi_araddr,
    output logic              axi_rvalid,
    input  logic              axi_rready,
    output logic [31:0]       axi_rdata,
    output logic [1:0]        axi_rresp,
    input  logic [15:0][31:0] ing_cells,
    input  logic [15:0][31:0] egr_cells,
    output logic [15:0]       port_enable
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [9:0] PORT_ENABLE_WORD = 10'h000;
    localparam logic [9:0] STATUS_WORD = 10'h001;
    localparam logic [5:0] ING_CELLS_BLOCK = 6'h04;
    localparam logic [5:0] EGR_CELLS_BLOCK = 6'h08;

    logic        aw_held_q;
    logic [9:0]  write_word_q;
    logic        w_held_q;
    logic [15:0] write_data_q;
    logic [1:0]  write_strobe_q;
    logic        bvalid_q;
    logic        write_error_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic        read_error_q;
    logic [15:0] port_enable_q;
    logic        access_error_q;

    logic        aw_accept;
    logic        w_accept;
    logic        b_accept;
    logic        ar_accept;
    logic        r_accept;
    logic        write_execute;
    logic        write_to_port_enable;
    logic        write_to_status;
    logic        write_mapped;
    logic [15:0] port_enable_written;
    logic [9:0]  read_word;
    logic [31:0] read_value;
    logic        read_error;
    logic        access_error_set;
    logic        access_error_clear;

    // gated handshakes
    // The handshakes use the gated outputs, so nothing is taken while the
    // output gate hides a ready from the master.
    assign axi_awready = output_enable & !aw_held_q;
    assign axi_wready = output_enable & !w_held_q;
    assign axi_bvalid = output_enable & bvalid_q;
    assign axi_arready = output_enable & !rvalid_q;
    assign axi_rvalid = output_enable & rvalid_q;

    assign aw_accept = axi_awvalid & axi_awready;
    assign w_accept = axi_wvalid & axi_wready;
    assign b_accept = axi_bvalid & axi_bready;
    assign ar_accept = axi_arvalid & axi_arready;
    assign r_accept = axi_rvalid & axi_rready;

    // write address and data holding
    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            aw_held_q <= 1'b0;
        end else if (aw_accept) begin
            aw_held_q <= 1'b1;
        end else if (write_execute) begin
            aw_held_q <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_accept) begin
            write_word_q <= axi_awaddr[11:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            w_held_q <= 1'b0;
        end else if (w_accept) begin
            w_held_q <= 1'b1;
        end else if (write_execute) begin
            w_held_q <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (w_accept) begin
            write_data_q <= axi_wdata[15:0];
            write_strobe_q <= axi_wstrb[1:0];
        end
    end

    // write and response
    assign write_execute = aw_held_q & w_held_q & (!bvalid_q | b_accept);
    assign write_to_port_enable = write_word_q == PORT_ENABLE_WORD;
    assign write_to_status = write_word_q == STATUS_WORD;
    assign write_mapped = write_to_port_enable | write_to_status;

    always_comb begin
        port_enable_written = port_enable_q;
        if (write_strobe_q[0]) begin
            port_enable_written[7:0] = write_data_q[7:0];
        end
        if (write_strobe_q[1]) begin
            port_enable_written[15:8] = write_data_q[15:8];
        end
    end

    // Ports come out of reset paused, because a link may still be training then.
    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            port_enable_q <= 16'h0000;
        end else if (write_execute && write_to_port_enable) begin
            port_enable_q <= port_enable_written;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            bvalid_q <= 1'b0;
            write_error_q <= 1'b0;
        end else if (write_execute) begin
            bvalid_q <= 1'b1;
            write_error_q <= !write_mapped;
        end else if (b_accept) begin
            bvalid_q <= 1'b0;
        end
    end

    assign axi_bresp = write_error_q ? RESP_SLVERR : RESP_OKAY;

    // access error status
    // A refused response in the cycle of a clear sets the bit, so that an error
    // firmware has not read yet is never lost.
    assign access_error_set = (b_accept & write_error_q) | (r_accept & read_error_q);
    assign access_error_clear = write_execute & write_to_status & write_strobe_q[0] & write_data_q[0];

    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            access_error_q <= 1'b0;
        end else if (access_error_set) begin
            access_error_q <= 1'b1;
        end else if (access_error_clear) begin
            access_error_q <= 1'b0;
        end
    end

    // read decode
    assign read_word = axi_araddr[11:2];

    always_comb begin
        read_value = 32'h0;
        read_error = 1'b1;
        if (read_word == PORT_ENABLE_WORD) begin
            read_value = {16'h0, port_enable_q};
            read_error = 1'b0;
        end else if (read_word == STATUS_WORD) begin
            read_value = {31'h0, access_error_q};
            read_error = 1'b0;
        end else if (read_word[9:4] == ING_CELLS_BLOCK) begin
            read_value = ing_cells[read_word[3:0]];
            read_error = 1'b0;
        end else if (read_word[9:4] == EGR_CELLS_BLOCK) begin
            read_value = egr_cells[read_word[3:0]];
            read_error = 1'b0;
        end
    end

    // read response
    always_ff @(posedge axi_clk) begin
        if (!axi_sync_rst_n) begin
            rvalid_q <= 1'b0;
            read_error_q <= 1'b0;
        end else if (ar_accept) begin
            rvalid_q <= 1'b1;
            read_error_q <= read_error;
        end else if (r_accept) begin
            rvalid_q <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (ar_accept) begin
            rdata_q <= read_value;
        end
    end

    assign axi_rdata = rdata_q;
    assign axi_rresp = read_error_q ? RESP_SLVERR : RESP_OKAY;
    assign port_enable = port_enable_q;

endmodule
