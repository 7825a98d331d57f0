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

    wire              head_empty;
    wire [DEPTH*80-1:0] entries;
    wire [$clog2(DEPTH)-1:0] head_index;
    wire [DEPTH-1:0]  entry_align;

    // Capture words straight into the elastic buffer
    // rx_rst_n must already be synchronous to rx_clk. The buffer has no full check, so a lane
    // far ahead of the others overruns it and the next alignment check fails.
    rse_gray_fifo #(
        .WIDTH     (80),
        .DEPTH     (DEPTH),
        .FULL_CHECK(0),
        .WR_NEGEDGE(1)
    ) u_buffer (
        .wr_clk         (rx_clk),
        .wr_rst_n       (rx_rst_n),
        .wr_en          (1'b1),
        .wr_data        (rx_data),
        .wr_full        (),
        .wr_open        (),
        .wr_level       (),
        .wr_read_pointer(),
        .rd_clk         (core_clk),
        .rd_rst_n       (core_rst_n),
        .rd_en          (pop),
        .rd_data        (head),
        .rd_empty       (head_empty),
        .rd_open        (),
        .rd_entries     (entries),
        .rd_index       (head_index),
        .scan_en        (scan_en)
    );

    assign head_valid = ~head_empty;

    // Compare every entry with the alignment word
    // An entry is stable for two core cycles before the pointer shows it, so the compare sits
    // off the pop path and only a one-bit mux follows the read pointer.
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_align
            assign entry_align[entry] = entries[80*entry +: 80] == ALIGN;
        end
    endgenerate

    assign head_align = entry_align[head_index];

endmodule
