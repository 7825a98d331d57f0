// Flit assembly and transmit

module rse_tx #(
    parameter LANES = 16,
    parameter TAG_W = 3,
    parameter TXB = 8,
    parameter IDX_W = (LANES == 16) ? 2 : 3
) (
    input  wire               core_clk,
    input  wire               core_rst_n,
    input  wire               scan_en,

    input  wire               hdr_valid,
    input  wire [79:0]        hdr_data,
    input  wire               marker_valid,

    input  wire               q_valid,
    input  wire [IDX_W-1:0]   q_index,
    input  wire [LANES*8-1:0] q_elems,
    input  wire [7:0]         q_scale,
    input  wire [TAG_W-1:0]   q_tag,

    input  wire               down_ready,
    output wire               tx_open,
    output reg  [3:0]         tx_slots,
    output reg                tx_restore,
    output reg                tx_dropped,

    input  wire               tx_clk,
    input  wire               tx_rst_n,
    output reg  [79:0]        tx_data_0,
    output reg  [79:0]        tx_data_1,
    output reg  [79:0]        tx_data_2,
    output reg  [79:0]        tx_data_3
);

    localparam GROUPS = 64 / LANES;
    localparam GROUPS_PER_BLOCK = 32 / LANES;
    localparam GROUP_W = LANES * 8;
    localparam PTR_BITS = $clog2(TXB) + 1;
    localparam [79:0] ALIGN_WORD = 80'hC3C3_5A5A_A5A5_3C3C_0F0F;
    localparam [6:0] LAST_WORD_SLOT = 7'd126;

    // Header FIFO, written with the header's own CRC fragment, so that no
    // header bit reaches a group's CRC tree
    reg  [71:0] header_entry [0:3];
    reg  [31:0] header_crc_entry [0:3];
    reg  [1:0]  header_wr_ptr;
    reg  [1:0]  header_rd_ptr;
    wire [31:0] header_crc;

    wire       q_transmit = q_valid && q_tag[0];
    wire       group0_seen = q_transmit && (q_index == 0);
    wire       block0_done = q_transmit && (q_index == GROUPS_PER_BLOCK - 1);
    wire       block1_done = q_transmit && (q_index == GROUPS - 1);

    rse_crc32 u_crc_header (
        .data({528'd0, hdr_data}),
        .crc (header_crc)
    );

    always @(posedge core_clk) begin
        if (hdr_valid) begin
            header_entry[header_wr_ptr] <= hdr_data[79:8];
            header_crc_entry[header_wr_ptr] <= header_crc;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            header_wr_ptr <= 2'd0;
            header_rd_ptr <= 2'd0;
        end else begin
            header_wr_ptr <= header_wr_ptr + {1'b0, hdr_valid};
            header_rd_ptr <= header_rd_ptr + {1'b0, group0_seen};
        end
    end

    wire [79:0] header_head = {header_entry[header_rd_ptr], 8'h01};
    wire [31:0] header_head_crc = header_crc_entry[header_rd_ptr];

    // Collect the quantized groups
    wire [607:80] body;
    reg  [7:0]    scale_0;
    reg  [7:0]    scale_1;
    reg  [79:0]   header;
    reg  [31:0]   header_fragment;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_slot
            localparam OFFSET = 80 + 264 * (g / GROUPS_PER_BLOCK) + GROUP_W * (g % GROUPS_PER_BLOCK);
            reg [GROUP_W-1:0] elems;

            always @(posedge core_clk) begin
                if (q_transmit && (q_index == g))
                    elems <= q_elems;
            end

            assign body[OFFSET +: GROUP_W] = elems;
        end
    endgenerate

    assign body[343:336] = scale_0;
    assign body[607:600] = scale_1;

    always @(posedge core_clk) begin
        if (group0_seen) begin
            header <= header_head;
            header_fragment <= header_head_crc;
        end
        if (block0_done)
            scale_0 <= q_scale;
        if (block1_done)
            scale_1 <= q_scale;
    end

    // Take a CRC fragment of each group as it arrives, then join them with the
    // header's in the write cycle. The CRC is affine in its input, so the
    // flit's CRC is the XOR of the fragments, with the CRC of zeros added once
    // more when the number of fragments is even.
    wire [GROUPS*32-1:0] fragments;
    wire [31:0]          zero_crc;
    reg  [31:0]          crc_joined;
    reg                  write_pending;
    integer              join_index;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_fragment
            localparam OFFSET = 80 + 264 * (g / GROUPS_PER_BLOCK) + GROUP_W * (g % GROUPS_PER_BLOCK);
            localparam SCALE_AT = (g < GROUPS_PER_BLOCK) ? 336 : 600;
            localparam LAST_OF_BLOCK = ((g % GROUPS_PER_BLOCK) == GROUPS_PER_BLOCK - 1);

            wire [607:0] part_data;
            wire [31:0]  part_crc;
            reg  [31:0]  fragment;
            genvar b;

            for (b = 0; b < 608; b = b + 1) begin : g_bit
                if (b >= OFFSET && b < OFFSET + GROUP_W)
                    assign part_data[b] = q_elems[b - OFFSET];
                else if (LAST_OF_BLOCK && b >= SCALE_AT && b < SCALE_AT + 8)
                    assign part_data[b] = q_scale[b - SCALE_AT];
                else
                    assign part_data[b] = 1'b0;
            end

            rse_crc32 u_crc (
                .data(part_data),
                .crc (part_crc)
            );

            always @(posedge core_clk) begin
                if (q_transmit && (q_index == g))
                    fragment <= part_crc;
            end

            assign fragments[32*g +: 32] = fragment;
        end
    endgenerate

    rse_crc32 u_crc_zero (
        .data(608'd0),
        .crc (zero_crc)
    );

    always @(*) begin
        crc_joined = ((GROUPS + 1) % 2 == 0) ? zero_crc ^ header_fragment : header_fragment;
        for (join_index = 0; join_index < GROUPS; join_index = join_index + 1)
            crc_joined = crc_joined ^ fragments[32*join_index +: 32];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            write_pending <= 1'b0;
        else
            write_pending <= block1_done;
    end

    wire [639:0] flit = {crc_joined, body, header};

    // Hold the restart marker until the write port is free
    // The marker's CRC takes the place of the first elements, so that every set bit of it lies
    // in lane 0. A receiver then takes a marker that the link hit for a stray flit.
    reg  [111:0] marker_word;
    reg          marker_pending;
    wire         marker_write = marker_pending && !write_pending;

    always @(posedge core_clk) begin
        if (marker_valid)
            marker_word <= {header_crc, hdr_data};
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            marker_pending <= 1'b0;
        else
            marker_pending <= marker_valid || (marker_pending && write_pending);
    end

    wire [639:0] buffer_word = write_pending ? flit : {528'd0, marker_word};

    // Transmit buffer
    // A flit that meets a downstream that is not ready is kept out of the buffer, so that
    // every flit counted as dropped is one that is never sent.
    wire                write_accept = (write_pending || marker_write) && down_ready;
    wire                write_full;
    wire                write_open;
    wire [PTR_BITS-1:0] write_level;
    wire [PTR_BITS-1:0] write_read_pointer;
    wire                read_en;
    wire [639:0]        read_flit;
    wire                read_empty;
    wire                read_open;

    rse_gray_fifo #(
        .WIDTH     (640),
        .DEPTH     (TXB),
        .FULL_CHECK(1)
    ) u_buffer (
        .wr_clk         (core_clk),
        .wr_rst_n       (core_rst_n),
        .wr_en          (write_accept),
        .wr_data        (buffer_word),
        .wr_full        (write_full),
        .wr_open        (write_open),
        .wr_level       (write_level),
        .wr_read_pointer(write_read_pointer),
        .rd_clk         (tx_clk),
        .rd_rst_n       (tx_rst_n),
        .rd_en          (read_en),
        .rd_data        (read_flit),
        .rd_empty       (read_empty),
        .rd_open        (read_open),
        .rd_entries     (),
        .rd_index       (),
        .scan_en        (scan_en)
    );

    // Drop a flit that meets a closed buffer or a downstream that is not ready
    wire write_lost = write_pending && !(write_open && !write_full && down_ready);

    assign tx_open = write_open;

    // Count the flits that a transmit reset flushes from the buffer. The tx side
    // holds its read pointer for two cycles after it closes, so the level seen in
    // the cycle that the close arrives counts exactly the flits never sent.
    reg  write_open_seen;
    wire write_closing = write_open_seen && !write_open;
    wire [PTR_BITS-1:0] flushed = write_closing ? write_level : {PTR_BITS{1'b0}};

    always @(posedge core_clk) begin
        if (!core_rst_n)
            write_open_seen <= 1'b0;
        else
            write_open_seen <= write_open;
    end

    // Give back one credit and slot per cycle for each lost flit and count it
    reg  [3:0] lost_pending;
    wire [3:0] lost_total = lost_pending + flushed + {3'd0, write_lost};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            lost_pending <= 4'd0;
            tx_restore <= 1'b0;
            tx_dropped <= 1'b0;
        end else begin
            lost_pending <= lost_total - {3'd0, lost_total != 4'd0};
            tx_restore <= lost_total != 4'd0;
            tx_dropped <= lost_total != 4'd0;
        end
    end

    // Count free slots: flits between issue and the buffer, plus flits the
    // core has not yet seen read. A closed buffer holds nothing.
    reg  [3:0]          in_flight;
    wire [PTR_BITS-1:0] held = write_open ? write_level : {PTR_BITS{1'b0}};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_flight <= 4'd0;
            tx_slots <= 4'd0;
        end else begin
            in_flight <= in_flight + {3'd0, hdr_valid} - {3'd0, write_pending};
            tx_slots <= TXB - in_flight - held;
        end
    end

    // Send ALIGN, then 63 flit slots of two words each
    // Each time the buffer opens, a whole period of zero words goes out before the first ALIGN.
    // A downstream still locked to the old framing then meets a zero word at its own alignment
    // slot and searches again, and never takes a flit framed by the new period.
    reg [6:0] word_slot;
    reg       sending;
    reg       restarting;

    wire flit_word0 = word_slot[0];
    wire flit_word1 = !word_slot[0] && (word_slot != 7'd0);
    wire period_end = (word_slot == LAST_WORD_SLOT);

    // Stop reading in the first cycle of a reset, so that the flit whose second
    // word is cut off stays in the buffer and is counted as flushed
    assign read_en = sending && flit_word1 && tx_rst_n;

    always @(posedge tx_clk) begin
        if (!read_open) begin
            word_slot <= 7'd0;
            sending <= 1'b0;
            restarting <= 1'b1;
        end else begin
            word_slot <= period_end ? 7'd0 : word_slot + 7'd1;
            if (period_end)
                restarting <= 1'b0;
            if (flit_word0)
                sending <= !read_empty && !restarting;
            else
                sending <= 1'b0;
        end
    end

    // Load the lane words
    always @(posedge tx_clk) begin
        if (!read_open || !tx_rst_n || restarting) begin
            tx_data_0 <= 80'd0;
            tx_data_1 <= 80'd0;
            tx_data_2 <= 80'd0;
            tx_data_3 <= 80'd0;
        end else if (word_slot == 7'd0) begin
            tx_data_0 <= ALIGN_WORD;
            tx_data_1 <= ALIGN_WORD;
            tx_data_2 <= ALIGN_WORD;
            tx_data_3 <= ALIGN_WORD;
        end else if (flit_word0 && !read_empty) begin
            tx_data_0 <= read_flit[0 +: 80];
            tx_data_1 <= read_flit[160 +: 80];
            tx_data_2 <= read_flit[320 +: 80];
            tx_data_3 <= read_flit[480 +: 80];
        end else if (flit_word1 && sending) begin
            tx_data_0 <= read_flit[80 +: 80];
            tx_data_1 <= read_flit[240 +: 80];
            tx_data_2 <= read_flit[400 +: 80];
            tx_data_3 <= read_flit[560 +: 80];
        end else begin
            tx_data_0 <= 80'd0;
            tx_data_1 <= 80'd0;
            tx_data_2 <= 80'd0;
            tx_data_3 <= 80'd0;
        end
    end

endmodule
