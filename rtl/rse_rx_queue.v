// Receive queue with CRC check

module rse_rx_queue #(
    parameter C = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         flit_valid,
    input  wire [639:0] flit_data,
    input  wire [319:0] flit_word0,

    output wire         head_valid,
    output wire [607:0] head_flit,
    output wire         head_crc_ok,
    output wire         head_lost,
    output wire         head_damaged,
    output wire         head_trusted,
    output wire         head_checked,
    input  wire         pop,
    output wire [3:0]   count,

    input  wire         flush,
    input  wire         ready_in,
    output reg  [1:0]   rx_credit,
    output reg          entered,
    output reg          marker,
    output reg  [15:0]  marker_job,
    output reg  [15:0]  marker_index,
    output reg          marker_named
);

    localparam PAYLOAD_BITS = 608;
    localparam SLICES = 16;
    localparam WORD0_SLICES = 8;

    reg  [3:0]  write_index;
    reg  [C-1:0] read_select;
    reg  [3:0]  fill;
    reg  [3:0]  checked;
    reg         check_pending;
    reg  [3:0]  check_index;
    reg  [32*SLICES-1:0] crc_partial;
    reg  [C-1:0]   crc_ok_bits;
    reg  [C-1:0]   lost_bits;
    reg  [C-1:0]   damaged_bits;
    reg  [C-1:0]   trusted_bits;
    reg  [C-1:0]   checked_bits;

    wire [32*SLICES-1:0] slice_crc;
    wire [32*WORD0_SLICES-1:0] word0_slice_crc;
    reg  [32*WORD0_SLICES-1:0] word0_crc;
    wire [PAYLOAD_BITS-1:0] word0_payload;
    wire [C*PAYLOAD_BITS-1:0] storage;
    wire [31:0] crc_residue;
    reg  [PAYLOAD_BITS-1:0] head_mux;
    reg                     head_ok_mux;
    reg                     head_lost_mux;
    reg                     head_damaged_mux;
    reg                     head_trusted_mux;
    reg                     head_checked_mux;
    reg  [31:0]             residue_sum;
    integer                 select_index;

    // Accept every flit that is not idle while there is room
    // A flit is classified a cycle later, once its CRC is known, and one that is not a data
    // flit leaves the queue again. Credits keep the queue from overflowing, and a flit beyond
    // them is dropped rather than overwrite the head.
    wire push = flit_valid && (|flit_data) && fill != C;
    wire pop_accept = pop && head_valid;

    // Fold word 0 of the four lanes a cycle ahead
    // The deskew holds word 0 from its pop until the next flit's word 0, which comes at least
    // one cycle after the flit register loads, so a free-running register of its slice CRCs
    // is valid in the cycle after flit_valid rises. This keeps the word-0 bits off the flit
    // register's CRC trees. The CRC is linear, so slice CRCs of disjoint bits XOR together.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_word0_place
            assign word0_payload[160*lane +: 80] = flit_word0[80*lane +: 80];
            if (lane < 3) begin : g_gap
                assign word0_payload[160*lane+80 +: 80] = 80'd0;
            end else begin : g_tail
                assign word0_payload[PAYLOAD_BITS-1:560] = 48'd0;
            end
        end
    endgenerate

    genvar slice;
    generate
        for (slice = 0; slice < WORD0_SLICES; slice = slice + 1) begin : g_word0_slice
            rse_crc32 #(
                .DATA_BITS(PAYLOAD_BITS),
                .FIRST_BIT(160 * (slice / 2) + 40 * (slice % 2)),
                .LAST_BIT (160 * (slice / 2) + 40 * (slice % 2) + 39),
                .WITH_INIT(slice == 0)
            ) u_crc (
                .data(word0_payload),
                .crc (word0_slice_crc[32*slice +: 32])
            );
        end
    endgenerate

    always @(posedge clk) begin
        word0_crc <= word0_slice_crc;
    end

    // Fold word 1 and finish the first stage
    // Lanes 0 to 2 give four slices of 20 bits each and lane 3 four of 12. Each slice takes
    // one word-0 fragment or the received CRC, so the second stage only checks that the sum
    // is zero.
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
            localparam FIRST = (slice < 12) ? 160 * (slice / 4) + 80 + 20 * (slice % 4) : 560 + 12 * (slice - 12);
            localparam WIDTH = (slice < 12) ? 20 : 12;

            wire [31:0] extra;

            rse_crc32 #(
                .DATA_BITS(PAYLOAD_BITS),
                .FIRST_BIT(FIRST),
                .LAST_BIT (FIRST + WIDTH - 1),
                .WITH_INIT(0)
            ) u_crc (
                .data(flit_data[PAYLOAD_BITS-1:0]),
                .crc (slice_crc[32*slice +: 32])
            );

            if (slice < WORD0_SLICES) begin : g_fragment
                assign extra = word0_crc[32*slice +: 32];
            end else if (slice == SLICES - 1) begin : g_received
                assign extra = flit_data[639:608];
            end else begin : g_none
                assign extra = 32'd0;
            end

            always @(posedge clk) begin
                if (push) begin
                    crc_partial[32*slice +: 32] <= slice_crc[32*slice +: 32] ^ extra;
                end
            end
        end
    endgenerate

    always @* begin
        residue_sum = 32'd0;
        for (select_index = 0; select_index < SLICES; select_index = select_index + 1)
            residue_sum = residue_sum ^ crc_partial[32*select_index +: 32];
    end

    assign crc_residue = residue_sum;

    // Note what the classification needs at the entry
    reg  [3:0]  entry_type;
    reg  [3:0]  entry_lanes;
    reg  [31:0] entry_code_diff;
    reg  [15:0] entry_job;
    reg  [15:0] entry_index;
    reg         entry_named;

    always @(posedge clk) begin
        if (push) begin
            entry_type <= flit_data[3:0];
            entry_lanes <= {|flit_data[639:480], |flit_data[479:320], |flit_data[319:160], |flit_data[159:0]};
            entry_code_diff <= flit_data[111:80] ^ word0_crc[31:0] ^ word0_crc[63:32];
            entry_job <= flit_data[23:8];
            entry_index <= flit_data[39:24];
            entry_named <= flit_data[40];
        end
    end

    // Classify the flit by its own bits
    // A data flit hit only in its type field passes its CRC with type 1 put back, and its header
    // can be trusted. Any other flit with set bits in more than one lane is a data flit that used
    // a credit, and one that fails its CRC keeps its place with its header untrusted. A flit whose
    // bits all lie in one lane and whose CRC fails is an idle slot hit on the link, or a lane slip,
    // and used no credit. A restart marker lies in lane 0 and carries the CRC of its first word in
    // place of elements.
    wire [31:0] type_crc;

    rse_crc32 #(
        .DATA_BITS(PAYLOAD_BITS),
        .FIRST_BIT(0),
        .LAST_BIT (3),
        .WITH_INIT(0)
    ) u_type_crc (
        .data({{PAYLOAD_BITS-4{1'b0}}, entry_type ^ 4'd1}),
        .crc (type_crc)
    );

    wire crc_good = ~|crc_residue;
    wire type_good = ~|(crc_residue ^ type_crc);
    wire entry_data_type = (entry_type == 4'd1);
    wire one_lane = ~|(entry_lanes & (entry_lanes - 4'd1));
    wire code_good = ~|entry_code_diff;
    wire marker_spill = (entry_type == 4'd2) && entry_lanes[0] && code_good;
    wire entry_keep = (entry_data_type ? crc_good : type_good) || (!one_lane && !marker_spill);
    wire remove = check_pending && !entry_keep;

    // Correct one bit error in a restart marker
    // The marker is the only record of the flits lost at a restart, so a single hit in its first
    // word or its code is mended from the code's syndrome. A hit in another lane leaves the code
    // good. Every bit of the first word has its own syndrome, and none has a single set bit.
    wire [79:0] marker_flip;

    genvar position;
    generate
        for (position = 0; position < 80; position = position + 1) begin : g_syndrome
            wire [31:0] syndrome;

            rse_crc32 #(
                .DATA_BITS(PAYLOAD_BITS),
                .FIRST_BIT(position),
                .LAST_BIT (position),
                .WITH_INIT(0)
            ) u_crc (
                .data({PAYLOAD_BITS{1'b1}}),
                .crc (syndrome)
            );

            assign marker_flip[position] = (entry_code_diff == syndrome);
        end
    endgenerate

    wire        code_single = !code_good && ~|(entry_code_diff & (entry_code_diff - 32'd1));
    wire        marker_single = (|marker_flip || code_single) && (entry_lanes == 4'b0001);
    wire [3:0]  marker_type = entry_type ^ marker_flip[3:0];
    wire        entry_marker = entry_lanes[0] && (marker_type == 4'd2) && (code_good || marker_single);

    // Record the check result one cycle after the entry
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            check_pending <= 1'b0;
            check_index <= 4'd0;
        end else begin
            check_pending <= push;
            check_index <= write_index;
        end
    end

    always @(posedge clk) begin
        if (check_pending) begin
            crc_ok_bits[check_index] <= crc_good && entry_data_type;
            lost_bits[check_index] <= type_good && !entry_data_type;
            damaged_bits[check_index] <= !type_good && !entry_data_type;
            trusted_bits[check_index] <= entry_data_type ? crc_good : type_good;
            checked_bits[check_index] <= !entry_data_type || crc_good;
        end
    end

    // Store entries behind per-entry clock gates
    genvar entry;
    generate
        for (entry = 0; entry < C; entry = entry + 1) begin : g_entry
            wire                    entry_clock;
            reg  [PAYLOAD_BITS-1:0] entry_data;

            rse_clock_gate u_gate (
                .clk        (clk),
                .enable     (push && write_index == entry),
                .test_enable(scan_en),
                .gclk       (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_data <= flit_data[PAYLOAD_BITS-1:0];
            end

            assign storage[entry*PAYLOAD_BITS +: PAYLOAD_BITS] = entry_data;
        end
    endgenerate

    // Step the pointers and counts
    // A lost lock empties the queue at once. Its flits return no credit, because the upstream
    // reloads its whole count when ready rises again.
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_index <= 4'd0;
            read_select <= {{C-1{1'b0}}, 1'b1};
            fill <= 4'd0;
            checked <= 4'd0;
        end else begin
            if (push) begin
                write_index <= (write_index == C - 1) ? 4'd0 : write_index + 1'b1;
            end else if (remove) begin
                write_index <= check_index;
            end
            if (pop_accept) begin
                read_select <= {read_select[C-2:0], read_select[C-1]};
            end
            fill <= fill + push - pop_accept - remove;
            checked <= checked + (check_pending && entry_keep) - pop_accept;
        end
    end

    // Select the head with a one-hot pointer
    // The AND-OR form keeps the head a few gates from the pointer, because the issue decides on
    // it in the same cycle.
    always @* begin
        head_mux = {PAYLOAD_BITS{1'b0}};
        head_ok_mux = 1'b0;
        head_lost_mux = 1'b0;
        head_damaged_mux = 1'b0;
        head_trusted_mux = 1'b0;
        head_checked_mux = 1'b0;
        for (select_index = 0; select_index < C; select_index = select_index + 1) begin
            head_mux = head_mux | ({PAYLOAD_BITS{read_select[select_index]}} & storage[select_index*PAYLOAD_BITS +: PAYLOAD_BITS]);
            head_ok_mux = head_ok_mux | (read_select[select_index] & crc_ok_bits[select_index]);
            head_lost_mux = head_lost_mux | (read_select[select_index] & lost_bits[select_index]);
            head_damaged_mux = head_damaged_mux | (read_select[select_index] & damaged_bits[select_index]);
            head_trusted_mux = head_trusted_mux | (read_select[select_index] & trusted_bits[select_index]);
            head_checked_mux = head_checked_mux | (read_select[select_index] & checked_bits[select_index]);
        end
    end

    // Present the head once its check is done
    assign head_valid = checked != 4'd0;
    assign head_flit = head_mux;
    assign head_crc_ok = head_ok_mux;
    assign head_lost = head_lost_mux;
    assign head_damaged = head_damaged_mux;
    assign head_trusted = head_trusted_mux;
    assign head_checked = head_checked_mux;
    assign count = fill;

    // Report kept flits and restart markers
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            entered <= 1'b0;
            marker <= 1'b0;
        end else begin
            entered <= check_pending && entry_keep;
            marker <= remove && entry_marker;
        end
    end

    always @(posedge clk) begin
        if (remove && entry_marker) begin
            marker_job <= entry_job ^ marker_flip[23:8];
            marker_index <= entry_index ^ marker_flip[39:24];
            marker_named <= entry_named ^ marker_flip[40];
        end
    end

    // Return credits upstream
    // Ready rises only with an empty queue, because the sender reloads a full set of credits
    // on its rising edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_credit <= 2'b00;
        end else begin
            if (pop_accept && !flush) begin
                rx_credit[0] <= ~rx_credit[0];
            end
            rx_credit[1] <= ready_in && !flush && (rx_credit[1] || fill == 4'd0);
        end
    end

endmodule
