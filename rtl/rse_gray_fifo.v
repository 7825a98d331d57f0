// Dual-clock Gray-pointer FIFO

module rse_gray_fifo #(
    parameter WIDTH      = 80,
    parameter DEPTH      = 8,
    parameter FULL_CHECK = 1,
    parameter WR_NEGEDGE = 0,
    parameter ADDR_BITS  = $clog2(DEPTH),
    parameter PTR_BITS   = ADDR_BITS + 1
) (
    input  wire                wr_clk,
    input  wire                wr_rst_n,
    input  wire                wr_en,
    input  wire [WIDTH-1:0]    wr_data,
    output wire                wr_full,
    output wire                wr_open,
    output wire [PTR_BITS-1:0] wr_level,
    output wire [PTR_BITS-1:0] wr_read_pointer,

    input  wire                rd_clk,
    input  wire                rd_rst_n,
    input  wire                rd_en,
    output wire [WIDTH-1:0]    rd_data,
    output wire                rd_empty,
    output wire                rd_open,
    output wire [DEPTH*WIDTH-1:0] rd_entries,
    output wire [ADDR_BITS-1:0] rd_index,

    input  wire                scan_en
);

    function [PTR_BITS-1:0] to_gray;
        input [PTR_BITS-1:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [PTR_BITS-1:0] to_binary;
        input [PTR_BITS-1:0] gray;
        integer bit_index;
        begin
            to_binary[PTR_BITS-1] = gray[PTR_BITS-1];
            for (bit_index = PTR_BITS - 2; bit_index >= 0; bit_index = bit_index - 1)
                to_binary[bit_index] = to_binary[bit_index+1] ^ gray[bit_index];
        end
    endfunction

    // Write side state
    reg                 write_alive;
    reg                 write_engaged;
    reg  [PTR_BITS-1:0] write_binary;
    reg  [PTR_BITS-1:0] write_gray;
    reg                 write_alive_next;
    reg                 write_engaged_next;
    reg  [PTR_BITS-1:0] write_binary_next;
    reg  [PTR_BITS-1:0] write_gray_next;

    // Read side state
    reg                 read_ready;
    reg                 read_live;
    reg  [PTR_BITS-1:0] read_binary;
    reg  [PTR_BITS-1:0] read_gray;

    wire                read_live_seen;
    wire                write_alive_seen;
    wire [PTR_BITS-1:0] write_gray_seen;
    wire [PTR_BITS-1:0] read_gray_seen;
    wire [PTR_BITS-1:0] read_binary_seen;
    wire                write_accept;
    wire                read_accept;
    wire [DEPTH*WIDTH-1:0] storage;

    // Synchronize the peer's flag and pointer
    // These synchronizers take no reset. A side must see the peer's real state while it is held
    // in reset itself, or it would clear its pointer while the peer is still reading it.
    rse_sync #(
        .WIDTH       (1),
        .FALLING_EDGE(WR_NEGEDGE)
    ) u_read_live_sync (
        .clk  (wr_clk),
        .rst_n(1'b1),
        .d    (read_live),
        .q    (read_live_seen)
    );

    rse_sync #(
        .WIDTH(1)
    ) u_write_alive_sync (
        .clk  (rd_clk),
        .rst_n(1'b1),
        .d    (write_alive),
        .q    (write_alive_seen)
    );

    rse_sync #(
        .WIDTH(PTR_BITS)
    ) u_write_pointer_sync (
        .clk  (rd_clk),
        .rst_n(1'b1),
        .d    (write_gray),
        .q    (write_gray_seen)
    );

    generate
        if (FULL_CHECK) begin : g_full_check
            rse_sync #(
                .WIDTH       (PTR_BITS),
                .FALLING_EDGE(WR_NEGEDGE)
            ) u_read_pointer_sync (
                .clk  (wr_clk),
                .rst_n(1'b1),
                .d    (read_gray),
                .q    (read_gray_seen)
            );

            assign read_binary_seen = to_binary(read_gray_seen);
            assign wr_full = write_gray == {~read_gray_seen[PTR_BITS-1:PTR_BITS-2], read_gray_seen[PTR_BITS-3:0]};
            assign wr_level = write_binary - read_binary_seen;
            assign wr_read_pointer = read_binary_seen;
        end else begin : g_no_full_check
            assign read_gray_seen = {PTR_BITS{1'b0}};
            assign read_binary_seen = {PTR_BITS{1'b0}};
            assign wr_full = 1'b0;
            assign wr_level = {PTR_BITS{1'b0}};
            assign wr_read_pointer = {PTR_BITS{1'b0}};
        end
    endgenerate

    // Open the write side once the read side is seen open
    assign wr_open = write_alive & read_live_seen;
    assign write_accept = wr_en & wr_open & ~wr_full;

    // Step the write side handshake
    // The write pointer clears only once the read side is seen closed, so the reader never sees
    // the jump while it is open. The side then rises and waits for the reader to open.
    always @* begin
        write_alive_next = write_alive;
        write_engaged_next = write_engaged;
        write_binary_next = write_binary;
        write_gray_next = write_gray;
        if (!wr_rst_n) begin
            write_alive_next = 1'b0;
            write_engaged_next = 1'b0;
        end else if (write_engaged && !read_live_seen) begin
            write_alive_next = 1'b0;
            write_engaged_next = 1'b0;
        end else if (!write_alive && !read_live_seen) begin
            write_alive_next = 1'b1;
        end else if (write_alive && read_live_seen) begin
            write_engaged_next = 1'b1;
        end
        if (!write_alive && !read_live_seen) begin
            write_binary_next = {PTR_BITS{1'b0}};
            write_gray_next = {PTR_BITS{1'b0}};
        end else if (write_accept) begin
            write_binary_next = write_binary + 1'b1;
            write_gray_next = to_gray(write_binary + 1'b1);
        end
    end

    // Register the write side on the chosen edge
    generate
        if (WR_NEGEDGE) begin : g_write_falling
            always @(negedge wr_clk) begin
                write_alive <= write_alive_next;
                write_engaged <= write_engaged_next;
                write_binary <= write_binary_next;
                write_gray <= write_gray_next;
            end
        end else begin : g_write_rising
            always @(posedge wr_clk) begin
                write_alive <= write_alive_next;
                write_engaged <= write_engaged_next;
                write_binary <= write_binary_next;
                write_gray <= write_gray_next;
            end
        end
    endgenerate

    // Store entries behind per-entry clock gates
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : g_entry
            wire             entry_clock;
            reg  [WIDTH-1:0] entry_data;

            rse_clock_gate u_gate (
                .clk        (wr_clk),
                .enable     (write_accept && write_binary[ADDR_BITS-1:0] == entry_index),
                .test_enable(scan_en),
                .gclk       (entry_clock)
            );

            // Write on the falling edge of the gated clock for a falling-edge write side. The
            // gate opens on the rising edge before it, half a cycle after the enable settles.
            if (WR_NEGEDGE) begin : g_falling
                always @(negedge entry_clock) begin
                    entry_data <= wr_data;
                end
            end else begin : g_rising
                always @(posedge entry_clock) begin
                    entry_data <= wr_data;
                end
            end

            assign storage[entry_index*WIDTH +: WIDTH] = entry_data;
        end
    endgenerate

    // Read the head entry
    assign rd_data = storage[read_binary[ADDR_BITS-1:0]*WIDTH +: WIDTH];
    assign rd_entries = storage;
    assign rd_index = read_binary[ADDR_BITS-1:0];
    assign rd_open = read_live & write_alive_seen;
    assign rd_empty = ~rd_open | (read_gray == write_gray_seen);
    assign read_accept = rd_en & ~rd_empty;

    // Step the read side handshake
    // Leaving the closed state waits for a cleared write pointer, so no stale entry is read.
    // A reset keeps the pointer for one more cycle after the side closes, so that the writer
    // sees the close before the pointer moves and can count what was left unread.
    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            read_ready <= read_live;
            read_live <= 1'b0;
        end else if (read_live) begin
            if (!write_alive_seen) begin
                read_ready <= 1'b0;
                read_live <= 1'b0;
            end
        end else if (read_ready) begin
            if (write_alive_seen) begin
                read_live <= 1'b1;
            end
        end else if (write_gray_seen == {PTR_BITS{1'b0}}) begin
            read_ready <= 1'b1;
        end
    end

    // Check that a buffer with no full check is never overrun
    // The check reads the other side's pointer across the clocks, so it is an
    // assertion for simulation only. It judges only once each side has come
    // out of a reset: until then its flags and pointers hold their start
    // state, which a random start makes arbitrary. The flags that record the
    // resets start at 0 and feed only the assertion, so synthesis drops them.
    generate
        if (!FULL_CHECK) begin : g_overrun_check
            wire [PTR_BITS-1:0] unread = write_binary - read_binary;
            reg                 read_reset_seen = 1'b0;
            reg                 read_reset_done = 1'b0;

            always @(posedge rd_clk) begin
                read_reset_seen <= read_reset_seen | ~rd_rst_n;
                read_reset_done <= read_reset_done | (read_reset_seen & rd_rst_n);
            end

            if (WR_NEGEDGE) begin : g_falling
                reg write_reset_seen = 1'b0;
                reg write_reset_done = 1'b0;

                always @(negedge wr_clk) begin
                    write_reset_seen <= write_reset_seen | ~wr_rst_n;
                    write_reset_done <= write_reset_done | (write_reset_seen & wr_rst_n);
                    if (write_reset_done && read_reset_done && write_accept && write_engaged && read_ready)
                        assert (unread < DEPTH) else $error("rse_gray_fifo: a word was written over an unread entry");
                end
            end else begin : g_rising
                reg write_reset_seen = 1'b0;
                reg write_reset_done = 1'b0;

                always @(posedge wr_clk) begin
                    write_reset_seen <= write_reset_seen | ~wr_rst_n;
                    write_reset_done <= write_reset_done | (write_reset_seen & wr_rst_n);
                    if (write_reset_done && read_reset_done && write_accept && write_engaged && read_ready)
                        assert (unread < DEPTH) else $error("rse_gray_fifo: a word was written over an unread entry");
                end
            end
        end
    endgenerate

    // Advance or clear the read pointer
    always @(posedge rd_clk) begin
        if (!read_ready) begin
            read_binary <= {PTR_BITS{1'b0}};
            read_gray <= {PTR_BITS{1'b0}};
        end else if (read_accept) begin
            read_binary <= read_binary + 1'b1;
            read_gray <= to_gray(read_binary + 1'b1);
        end
    end

endmodule
