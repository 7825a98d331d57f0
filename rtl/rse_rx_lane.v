// Receive lane capture and elastic buffer

module rse_rx_lane #(
    parameter DEPTH = 8
) (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [79:0] rx_data,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        pop,
    output wire        head_valid,
    output wire [79:0] head,
    output wire        head_align,

    input  wire        scan_en
);

    localparam [79:0] ALIGN = 80'hC3C3_5A5A_A5A5_3C3C_0F0F;

    wire        head_empty;
    wire [80:0] head_entry;

    // Capture words straight into the elastic buffer, each with its alignment flag
    // rx_rst_n must already be synchronous to rx_clk. The compare sits in front of the
    // falling-edge capture, so the flag crosses with its word behind the write pointer and the
    // core never compares an entry that may be changing.
    wire [80:0] capture = {rx_data == ALIGN, rx_data};

    rse_gray_fifo #(
        .WIDTH     (81),
        .DEPTH     (DEPTH),
        .FULL_CHECK(0),
        .WR_NEGEDGE(1)
    ) u_buffer (
        .wr_clk         (rx_clk),
        .wr_rst_n       (rx_rst_n),
        .wr_en          (1'b1),
        .wr_data        (capture),
        .wr_full        (),
        .wr_open        (),
        .wr_level       (),
        .wr_read_pointer(),
        .rd_clk         (core_clk),
        .rd_rst_n       (core_rst_n),
        .rd_en          (pop),
        .rd_data        (head_entry),
        .rd_empty       (head_empty),
        .rd_open        (),
        .rd_entries     (),
        .rd_index       (),
        .scan_en        (scan_en)
    );

    // Read the flag only behind the synchronized write pointer
    assign head_valid = ~head_empty;
    assign head = head_entry[79:0];
    assign head_align = head_valid && head_entry[80];

endmodule
