// Port staging and drain buffer

module rse_buffer #(
    parameter PIPE_STAGES = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fill_valid,
    input  wire [511:0] fill_data,
    output reg          fill_ready,

    output reg          drain_out_valid,
    output reg  [255:0] drain_out_data,
    input  wire         drain_out_ready,

    input  wire         stage_req,
    output reg          stage_valid,
    output reg          stage_first,
    output reg  [511:0] stage_data,

    input  wire         drain_valid,
    input  wire         drain_end,
    input  wire         drain_error,
    input  wire [255:0] drain_data,
    output reg          drain_credit,

    output reg          cfg_valid,
    output wire         cfg_write,
    output wire [3:0]   cfg_addr,
    output wire [127:0] cfg_wdata,
    input  wire         cfg_ready,
    input  wire         cfg_rvalid,
    input  wire [63:0]  cfg_rdata
);

    localparam TYPE_STAGE     = 4'd1;
    localparam TYPE_CFG_WRITE = 4'd2;
    localparam TYPE_CFG_READ  = 4'd3;
    localparam TYPE_DRAIN     = 4'd1;
    localparam TYPE_READ_RESP = 4'd2;
    localparam DCR            = 30;
    localparam SEG_DEPTH      = 32;
    localparam OUT_DEPTH      = 5;
    localparam COPIES         = 8;
    localparam STAGE_SLICE    = 512 / COPIES;
    localparam DRAIN_SLICE    = 256 / COPIES;
    // Cycles from cfg_valid to the registered cfg_ready that met it
    localparam CFG_ROUND      = 1 + 2 * PIPE_STAGES;

    integer set;
    genvar  slice;

    // Reset register

    reg rst_q_n;

    always @(posedge clk) begin
        rst_q_n <= rst_n;
    end

    // Port input registers

    reg         stage_req_q;
    reg         drain_valid_q;
    reg         drain_end_q;
    reg         drain_error_q;
    reg [255:0] drain_data_q;
    reg         cfg_ready_q;
    reg         cfg_rvalid_q;
    reg [63:0]  cfg_rdata_q;

    always @(posedge clk) begin
        stage_req_q <= stage_req & rst_q_n;
        drain_valid_q <= drain_valid & rst_q_n;
        drain_end_q <= drain_end;
        drain_error_q <= drain_error;
        drain_data_q <= drain_data;
        cfg_ready_q <= cfg_ready & rst_q_n;
        cfg_rvalid_q <= cfg_rvalid & rst_q_n;
        cfg_rdata_q <= cfg_rdata;
    end

    // SRAM sets

    reg          stage_ce    [0:1];
    reg          stage_we    [0:1];
    reg  [7:0]   stage_addr  [0:1];
    reg  [511:0] stage_wdata;
    wire [511:0] stage_rdata [0:1];

    reg          drain_ce    [0:1];
    reg          drain_we    [0:1];
    reg  [7:0]   drain_addr  [0:1];
    reg  [255:0] drain_wdata;
    wire [255:0] drain_rdata [0:1];

    rse_sram u_stage_set0_sram0 (.clk(clk), .ce(stage_ce[0]), .we(stage_we[0]), .addr(stage_addr[0]), .wdata(stage_wdata[127:0]),   .rdata(stage_rdata[0][127:0]));
    rse_sram u_stage_set0_sram1 (.clk(clk), .ce(stage_ce[0]), .we(stage_we[0]), .addr(stage_addr[0]), .wdata(stage_wdata[255:128]), .rdata(stage_rdata[0][255:128]));
    rse_sram u_stage_set0_sram2 (.clk(clk), .ce(stage_ce[0]), .we(stage_we[0]), .addr(stage_addr[0]), .wdata(stage_wdata[383:256]), .rdata(stage_rdata[0][383:256]));
    rse_sram u_stage_set0_sram3 (.clk(clk), .ce(stage_ce[0]), .we(stage_we[0]), .addr(stage_addr[0]), .wdata(stage_wdata[511:384]), .rdata(stage_rdata[0][511:384]));
    rse_sram u_stage_set1_sram0 (.clk(clk), .ce(stage_ce[1]), .we(stage_we[1]), .addr(stage_addr[1]), .wdata(stage_wdata[127:0]),   .rdata(stage_rdata[1][127:0]));
    rse_sram u_stage_set1_sram1 (.clk(clk), .ce(stage_ce[1]), .we(stage_we[1]), .addr(stage_addr[1]), .wdata(stage_wdata[255:128]), .rdata(stage_rdata[1][255:128]));
    rse_sram u_stage_set1_sram2 (.clk(clk), .ce(stage_ce[1]), .we(stage_we[1]), .addr(stage_addr[1]), .wdata(stage_wdata[383:256]), .rdata(stage_rdata[1][383:256]));
    rse_sram u_stage_set1_sram3 (.clk(clk), .ce(stage_ce[1]), .we(stage_we[1]), .addr(stage_addr[1]), .wdata(stage_wdata[511:384]), .rdata(stage_rdata[1][511:384]));
    rse_sram u_drain_set0_sram0 (.clk(clk), .ce(drain_ce[0]), .we(drain_we[0]), .addr(drain_addr[0]), .wdata(drain_wdata[127:0]),   .rdata(drain_rdata[0][127:0]));
    rse_sram u_drain_set0_sram1 (.clk(clk), .ce(drain_ce[0]), .we(drain_we[0]), .addr(drain_addr[0]), .wdata(drain_wdata[255:128]), .rdata(drain_rdata[0][255:128]));
    rse_sram u_drain_set1_sram0 (.clk(clk), .ce(drain_ce[1]), .we(drain_we[1]), .addr(drain_addr[1]), .wdata(drain_wdata[127:0]),   .rdata(drain_rdata[1][127:0]));
    rse_sram u_drain_set1_sram1 (.clk(clk), .ce(drain_ce[1]), .we(drain_we[1]), .addr(drain_addr[1]), .wdata(drain_wdata[255:128]), .rdata(drain_rdata[1][255:128]));

    // Fill beat register

    reg         beat_valid;
    reg [511:0] beat_data;

    always @(posedge clk) begin
        if (fill_ready) begin
            beat_data <= fill_data;
        end
    end

    wire [3:0] beat_type = beat_data[3:0];

    // Staging set state

    reg       fill_in_packet;
    reg [7:0] fill_last;
    reg       fill_first;
    reg       fill_set;
    reg [7:0] fill_addr;
    reg       stage_full  [0:1];
    reg [7:0] stage_count [0:1];
    reg       stage_flag  [0:1];

    reg       read_set;
    reg [7:0] read_addr;
    reg [5:0] req_count;

    // Configuration slot

    reg         slot_valid;
    reg         slot_write;
    reg         slot_descriptor;
    reg [3:0]   slot_addr;
    reg [127:0] slot_wdata;
    reg [2:0]   cfg_wait;
    reg         read_pending;
    reg         resp_valid;
    reg [3:0]   resp_addr;
    reg [63:0]  resp_data;

    // Decide the fill beat

    reg beat_take;
    reg beat_data_word;
    reg beat_stage_header;
    reg beat_cfg;

    // A DESCRIPTOR write in the slot holds every beat behind it until the
    // port takes it, because the port holds a fifth descriptor until a job
    // starts and the fill channel is in order.
    wire fill_hold = slot_valid & slot_descriptor;

    always @(*) begin
        beat_data_word = 1'b0;
        beat_stage_header = 1'b0;
        beat_cfg = 1'b0;
        beat_take = 1'b0;
        if (fill_hold) begin
            beat_take = 1'b0;
        end else if (fill_in_packet) begin
            beat_data_word = 1'b1;
            beat_take = beat_valid & ~stage_full[fill_set];
        end else if (beat_type == TYPE_STAGE) begin
            beat_stage_header = 1'b1;
            beat_take = beat_valid;
        end else if (beat_type == TYPE_CFG_WRITE || beat_type == TYPE_CFG_READ) begin
            beat_cfg = 1'b1;
            beat_take = beat_valid & ~slot_valid;
        end else begin
            beat_take = beat_valid;
        end
    end

    wire fill_write = beat_take & beat_data_word;
    wire fill_done = fill_write & (fill_addr == fill_last);
    wire slot_load = beat_take & beat_cfg;

    // Offer the slot to the port and learn whether it was taken
    // cfg_valid is a single cycle, and cfg_ready_q shows the port's ready in
    // that cycle CFG_ROUND cycles later. An access that was not taken is
    // offered again unchanged, which the port's ready decision relies on.
    wire cfg_echo = (cfg_wait == 3'd1);
    wire cfg_taken = cfg_echo & cfg_ready_q;
    wire cfg_issue = slot_valid & ((cfg_wait == 3'd0) | (cfg_echo & ~cfg_ready_q)) & ~read_pending & ~resp_valid;

    // Staging read side

    // Read on the cycle that a request lands, so that the SRAM data register
    // does not lengthen the staging loop, which port 3 has no word to spare for.
    wire stage_read = stage_full[read_set] & ((req_count != 6'd0) | stage_req_q);
    wire stage_read_done = stage_read & (read_addr == stage_count[read_set]);

    // Next fill state for the ready decision

    wire in_packet_next = fill_in_packet ? ~fill_done : (beat_take & beat_stage_header);
    wire fill_set_next = fill_set ^ fill_done;
    wire stage_full_next = stage_full[fill_set_next] & ~(stage_read_done & (read_set == fill_set_next));
    wire slot_next = slot_load | (slot_valid & ~cfg_taken);

    // Spot a DESCRIPTOR write as the channel takes it
    // Ready drops for the cycle after every DESCRIPTOR beat, because the beat
    // behind it would otherwise land before the slot shows the hold. The pin
    // decode reads fill_open, a copy of fill_ready kept off the 512 beat
    // register enables, to keep this input path short.
    (* keep *) reg fill_open;
    wire pin_descriptor = (fill_data[3:0] == TYPE_CFG_WRITE) & (fill_data[11:8] == 4'hF);
    wire descriptor_taken = fill_valid & fill_open & ~in_packet_next & pin_descriptor;

    // A fill beat can land while the previous one is decided, so ready is
    // raised only when any beat type would be taken in the next cycle.
    wire ready_next = ~(beat_valid & ~beat_take) & (in_packet_next ? ~stage_full_next : ~slot_next) & ~descriptor_taken;

    always @(posedge clk) begin
        if (!rst_q_n) begin
            fill_ready <= 1'b0;
            fill_open <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            fill_ready <= ready_next;
            fill_open <= ready_next;
            if (fill_ready) begin
                beat_valid <= fill_valid;
            end else if (beat_take) begin
                beat_valid <= 1'b0;
            end
        end
    end

    // Parse STAGE headers and write staging words

    always @(posedge clk) begin
        if (!rst_q_n) begin
            fill_in_packet <= 1'b0;
            fill_set <= 1'b0;
            fill_addr <= 8'd0;
        end else begin
            if (beat_take & beat_stage_header) begin
                fill_in_packet <= 1'b1;
                fill_last <= beat_data[11:4];
                fill_first <= beat_data[16];
                fill_addr <= 8'd0;
            end
            if (fill_write) begin
                fill_addr <= fill_addr + 8'd1;
            end
            if (fill_done) begin
                fill_in_packet <= 1'b0;
                fill_set <= ~fill_set;
            end
        end
    end

    always @(posedge clk) begin
        stage_wdata <= beat_data;
    end

    // Hand staging sets over and drive their pins

    always @(posedge clk) begin
        if (!rst_q_n) begin
            for (set = 0; set < 2; set = set + 1) begin
                stage_full[set] <= 1'b0;
                stage_ce[set] <= 1'b0;
                stage_we[set] <= 1'b0;
            end
        end else begin
            for (set = 0; set < 2; set = set + 1) begin
                stage_ce[set] <= (fill_write & (fill_set == set[0])) | (stage_read & (read_set == set[0]));
                stage_we[set] <= fill_write & (fill_set == set[0]);
                if (fill_write & (fill_set == set[0])) begin
                    stage_addr[set] <= fill_addr;
                end else if (stage_read & (read_set == set[0])) begin
                    stage_addr[set] <= read_addr;
                end
                if (fill_done & (fill_set == set[0])) begin
                    stage_full[set] <= 1'b1;
                    stage_count[set] <= fill_last;
                    stage_flag[set] <= fill_first;
                end else if (stage_read_done & (read_set == set[0])) begin
                    stage_full[set] <= 1'b0;
                end
            end
        end
    end

    // Count staging requests and step the read address

    always @(posedge clk) begin
        if (!rst_q_n) begin
            req_count <= 6'd0;
            read_set <= 1'b0;
            read_addr <= 8'd0;
        end else begin
            req_count <= req_count + {5'd0, stage_req_q} - {5'd0, stage_read};
            if (stage_read_done) begin
                read_set <= ~read_set;
                read_addr <= 8'd0;
            end else if (stage_read) begin
                read_addr <= read_addr + 8'd1;
            end
        end
    end

    // Return staging words

    reg                            stage_p1_valid;
    reg                            stage_p1_first;
    reg                            stage_p1_set;
    reg                            stage_p2_valid;
    reg                            stage_p2_first;
    (* keep *) reg [COPIES-1:0]    stage_p2_set;
    reg                            stage_p3_valid;
    reg                            stage_p3_first;
    wire [511:0]                   stage_p3_data;

    always @(posedge clk) begin
        if (!rst_q_n) begin
            stage_p1_valid <= 1'b0;
            stage_p2_valid <= 1'b0;
            stage_p3_valid <= 1'b0;
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_p1_valid <= stage_read;
            stage_p2_valid <= stage_p1_valid;
            stage_p3_valid <= stage_p2_valid;
            stage_valid <= stage_p3_valid;
            stage_first <= stage_p3_valid & stage_p3_first;
        end
    end

    always @(posedge clk) begin
        stage_p1_first <= stage_flag[read_set] & (read_addr == 8'd0);
        stage_p1_set <= read_set;
        stage_p2_first <= stage_p1_first;
        stage_p2_set <= {COPIES{stage_p1_set}};
        stage_p3_first <= stage_p2_first;
        stage_data <= stage_p3_data;
    end

    // Select the set beside the SRAMs
    // Each copy of the set select drives one slice of the read mux, and the
    // mux register sits at the SRAMs, so that only a register-to-register
    // wire crosses the SRAM field (to the port-3 pipeline in particular).

    generate
        for (slice = 0; slice < COPIES; slice = slice + 1) begin : g_stage_mux
            reg [STAGE_SLICE-1:0] read_word;

            always @(posedge clk) begin
                if (stage_p2_set[slice]) begin
                    read_word <= stage_rdata[1][slice*STAGE_SLICE +: STAGE_SLICE];
                end else begin
                    read_word <= stage_rdata[0][slice*STAGE_SLICE +: STAGE_SLICE];
                end
            end

            assign stage_p3_data[slice*STAGE_SLICE +: STAGE_SLICE] = read_word;
        end
    endgenerate

    // Forward configuration accesses

    always @(posedge clk) begin
        if (!rst_q_n) begin
            slot_valid <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_wait <= 3'd0;
            read_pending <= 1'b0;
        end else begin
            if (slot_load) begin
                slot_valid <= 1'b1;
            end else if (cfg_taken) begin
                slot_valid <= 1'b0;
            end
            cfg_valid <= cfg_issue;
            if (cfg_issue) begin
                cfg_wait <= CFG_ROUND[2:0] + 3'd1;
            end else if (cfg_wait != 3'd0) begin
                cfg_wait <= cfg_wait - 3'd1;
            end
            if (cfg_taken & ~slot_write) begin
                read_pending <= 1'b1;
            end else if (cfg_rvalid_q) begin
                read_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (slot_load) begin
            slot_write <= (beat_type == TYPE_CFG_WRITE);
            slot_descriptor <= (beat_type == TYPE_CFG_WRITE) & (beat_data[11:8] == 4'hF);
            slot_addr <= beat_data[11:8];
            slot_wdata <= beat_data[255:128];
        end
    end

    // The slot is reloaded only after the port has taken its access, so it
    // can drive the bus fields at all times.
    assign cfg_write = slot_write;
    assign cfg_addr = slot_addr;
    assign cfg_wdata = slot_wdata;

    // Drain set state

    reg       drain_owned   [0:1];
    reg [7:0] set_last      [0:1];
    reg       write_set;
    reg [8:0] write_count;
    reg       write_closed;
    reg [7:0] packet_count;
    reg [4:0] credit_count;

    // Packet queue

    reg [9:0]  seg_queue [0:SEG_DEPTH-1];
    reg [4:0]  seg_head;
    reg [4:0]  seg_tail;
    reg [5:0]  seg_count;

    // Close packets and hand drain sets over
    // A packet closes on a job's last word or on its 256th word, wherever
    // that falls in the sets. A set passes to the drain channel when it is
    // full, or when it holds a closed packet and the other set is free. The
    // packet still open then goes on in the other set, and the drain side
    // reads it across the set boundary.

    wire other_free = ~drain_owned[~write_set];
    wire word_write = drain_valid_q;
    wire packet_close = word_write & (drain_end_q | (packet_count == 8'd255));
    wire set_fills = word_write & (write_count == 9'd255);
    wire handover = other_free & (write_closed | packet_close | set_fills | write_count[8]);
    wire seg_push = packet_close;
    wire [9:0] seg_entry = {drain_error_q, drain_end_q, packet_count};
    wire [7:0] handover_last = word_write ? write_count[7:0] : (write_count[7:0] - 8'd1);

    // Grant drain credits
    // A free other set takes the words beyond the current one, so credits run on across the
    // set boundary. It stays free until the current set hands over, because only that
    // handover claims it.

    wire credit_grant = rst_q_n
                      & (credit_count < DCR)
                      & (other_free | ({4'd0, credit_count} + write_count < 9'd256))
                      & ({1'b0, credit_count} + seg_count + 6'd2 <= SEG_DEPTH);

    always @(posedge clk) begin
        if (!rst_q_n) begin
            credit_count <= 5'd0;
            drain_credit <= 1'b0;
        end else begin
            credit_count <= credit_count + {4'd0, credit_grant} - {4'd0, word_write};
            drain_credit <= credit_grant;
        end
    end

    // Write drain words

    always @(posedge clk) begin
        if (!rst_q_n) begin
            write_set <= 1'b0;
            write_count <= 9'd0;
            write_closed <= 1'b0;
            packet_count <= 8'd0;
        end else begin
            if (handover) begin
                write_set <= ~write_set;
                write_count <= 9'd0;
                write_closed <= 1'b0;
            end else if (word_write) begin
                write_count <= write_count + 9'd1;
                write_closed <= write_closed | packet_close;
            end
            if (packet_close) begin
                packet_count <= 8'd0;
            end else if (word_write) begin
                packet_count <= packet_count + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (handover) begin
            set_last[write_set] <= handover_last;
        end
    end

    always @(posedge clk) begin
        drain_wdata <= drain_data_q;
    end

    // Drain channel side

    localparam DRAIN_IDLE = 1'b0;
    localparam DRAIN_DATA = 1'b1;

    reg       drain_state;
    reg       drain_read_set;
    reg [7:0] drain_read_addr;
    reg [7:0] words_left;

    wire [9:0]  seg_head_entry = seg_queue[seg_head];
    wire [7:0]  head_last = seg_head_entry[7:0];
    wire        head_end = seg_head_entry[8];
    wire        head_error = seg_head_entry[9];
    wire        read_owned = drain_owned[drain_read_set];
    wire        head_ready = (seg_count != 6'd0) & read_owned;

    // Output queue space, counting the beats in the read pipeline
    // The queue learns from registered copies that the channel register took
    // its head, one cycle late. Five entries cover the three read stages and
    // that lag at one beat a cycle.

    reg                         out_p1_valid;
    reg                         out_p1_data;
    reg                         out_p1_set;
    reg [1:0]                   out_p1_type;
    reg [9:0]                   out_p1_field;
    reg                         out_p2_valid;
    (* keep *) reg [COPIES-1:0] out_p2_data;
    (* keep *) reg [COPIES-1:0] out_p2_set;
    reg [1:0]                   out_p2_type;
    reg [9:0]                   out_p2_field;
    reg                         out_p3_valid;
    wire [255:0]                out_p3_word;
    reg [OUT_DEPTH-1:0]         out_valid;
    (* keep *) reg [COPIES-1:0] out_ready_q;
    (* keep *) reg [COPIES-1:0] out_open_q;
    (* keep *) reg [COPIES-1:0] out_offered_q;

    wire [COPIES-1:0] out_taken = (out_ready_q | out_open_q) & out_offered_q;
    wire              out_pop = out_taken[0];
    wire [3:0]        out_used = {3'd0, out_valid[0]} + {3'd0, out_valid[1]} + {3'd0, out_valid[2]}
                               + {3'd0, out_valid[3]} + {3'd0, out_valid[4]}
                               + {3'd0, out_p1_valid} + {3'd0, out_p2_valid} + {3'd0, out_p3_valid};
    wire              out_space = (out_used - {3'd0, out_pop}) < OUT_DEPTH;

    wire send_resp = (drain_state == DRAIN_IDLE) & resp_valid & out_space;
    wire send_header = (drain_state == DRAIN_IDLE) & ~resp_valid & head_ready & out_space;
    wire send_word = (drain_state == DRAIN_DATA) & read_owned & out_space;
    wire seg_done = send_word & (words_left == 8'd0);
    wire set_release = send_word & (drain_read_addr == set_last[drain_read_set]);

    always @(posedge clk) begin
        if (seg_push) begin
            seg_queue[seg_tail] <= seg_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_q_n) begin
            seg_head <= 5'd0;
            seg_tail <= 5'd0;
            seg_count <= 6'd0;
            drain_state <= DRAIN_IDLE;
            drain_read_set <= 1'b0;
            drain_read_addr <= 8'd0;
            words_left <= 8'd0;
            for (set = 0; set < 2; set = set + 1) begin
                drain_owned[set] <= 1'b0;
            end
        end else begin
            if (seg_push) begin
                seg_tail <= seg_tail + 5'd1;
            end
            if (seg_done) begin
                seg_head <= seg_head + 5'd1;
            end
            seg_count <= seg_count + {5'd0, seg_push} - {5'd0, seg_done};
            if (send_header) begin
                drain_state <= DRAIN_DATA;
            end else if (seg_done) begin
                drain_state <= DRAIN_IDLE;
            end
            if (send_header) begin
                words_left <= head_last;
            end else if (send_word) begin
                words_left <= words_left - 8'd1;
            end
            if (set_release) begin
                drain_read_set <= ~drain_read_set;
                drain_read_addr <= 8'd0;
            end else if (send_word) begin
                drain_read_addr <= drain_read_addr + 8'd1;
            end
            for (set = 0; set < 2; set = set + 1) begin
                if (handover & (write_set == set[0])) begin
                    drain_owned[set] <= 1'b1;
                end else if (set_release & (drain_read_set == set[0])) begin
                    drain_owned[set] <= 1'b0;
                end
            end
        end
    end

    // Drive the drain set pins

    always @(posedge clk) begin
        if (!rst_q_n) begin
            for (set = 0; set < 2; set = set + 1) begin
                drain_ce[set] <= 1'b0;
                drain_we[set] <= 1'b0;
            end
        end else begin
            for (set = 0; set < 2; set = set + 1) begin
                drain_ce[set] <= (word_write & (write_set == set[0])) | (send_word & (drain_read_set == set[0]));
                drain_we[set] <= word_write & (write_set == set[0]);
                if (word_write & (write_set == set[0])) begin
                    drain_addr[set] <= write_count[7:0];
                end else if (send_word & (drain_read_set == set[0])) begin
                    drain_addr[set] <= drain_read_addr;
                end
            end
        end
    end

    // Hold the read response

    always @(posedge clk) begin
        if (!rst_q_n) begin
            resp_valid <= 1'b0;
        end else if (cfg_rvalid_q & read_pending) begin
            resp_valid <= 1'b1;
        end else if (send_resp) begin
            resp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_issue) begin
            resp_addr <= slot_addr;
        end
        if (cfg_rvalid_q & read_pending) begin
            resp_data <= cfg_rdata_q;
        end
    end

    // Drain beat pipeline
    // The read data stays in resp_data until its beat arrives, because the
    // next read is sent only after resp_valid clears and takes longer to return.

    always @(posedge clk) begin
        if (!rst_q_n) begin
            out_p1_valid <= 1'b0;
            out_p2_valid <= 1'b0;
            out_p3_valid <= 1'b0;
        end else begin
            out_p1_valid <= send_resp | send_header | send_word;
            out_p2_valid <= out_p1_valid;
            out_p3_valid <= out_p2_valid;
        end
    end

    always @(posedge clk) begin
        out_p1_data <= send_word;
        out_p1_set <= drain_read_set;
        if (send_resp) begin
            out_p1_type <= 2'd2;
            out_p1_field <= {6'd0, resp_addr};
        end else begin
            out_p1_type <= 2'd1;
            out_p1_field <= {head_error, head_end, head_last};
        end
        out_p2_data <= {COPIES{out_p1_data}};
        out_p2_set <= {COPIES{out_p1_set}};
        out_p2_type <= out_p1_type;
        out_p2_field <= out_p1_field;
    end

    // Form the header beats

    reg [255:0] header_word;

    always @(*) begin
        header_word = 256'd0;
        if (out_p2_type == 2'd2) begin
            header_word[3:0] = TYPE_READ_RESP;
            header_word[11:8] = out_p2_field[3:0];
            header_word[191:128] = resp_data;
        end else begin
            header_word[3:0] = TYPE_DRAIN;
            header_word[11:4] = out_p2_field[7:0];
            header_word[16] = out_p2_field[8];
            header_word[17] = out_p2_field[9];
        end
    end

    // Register the arriving beat beside the SRAMs

    generate
        for (slice = 0; slice < COPIES; slice = slice + 1) begin : g_drain_mux
            reg [DRAIN_SLICE-1:0] read_word;

            always @(posedge clk) begin
                if (!out_p2_data[slice]) begin
                    read_word <= header_word[slice*DRAIN_SLICE +: DRAIN_SLICE];
                end else if (out_p2_set[slice]) begin
                    read_word <= drain_rdata[1][slice*DRAIN_SLICE +: DRAIN_SLICE];
                end else begin
                    read_word <= drain_rdata[0][slice*DRAIN_SLICE +: DRAIN_SLICE];
                end
            end

            assign out_p3_word[slice*DRAIN_SLICE +: DRAIN_SLICE] = read_word;
        end
    endgenerate

    // Queue the beats
    // While out_taken is set, entry 0 still holds the beat that the channel
    // register took at the last edge, so entry 1 is offered and every entry
    // shifts down one.

    wire [OUT_DEPTH-1:0] shifted_valid = out_pop ? (out_valid >> 1) : out_valid;
    wire [OUT_DEPTH-1:0] fill_slot = {OUT_DEPTH{out_p3_valid}} & ~shifted_valid & {shifted_valid[OUT_DEPTH-2:0], 1'b1};
    wire                 offer_valid = out_pop ? out_valid[1] : out_valid[0];
    wire [255:0]         offer_word;

    always @(posedge clk) begin
        if (!rst_q_n) begin
            out_valid <= {OUT_DEPTH{1'b0}};
        end else begin
            out_valid <= shifted_valid | fill_slot;
        end
    end

    generate
        for (slice = 0; slice < COPIES; slice = slice + 1) begin : g_out_queue
            reg [DRAIN_SLICE-1:0] word [0:OUT_DEPTH-1];
            integer               index;

            // Steer this slice by its own copy of the taken flag
            wire [OUT_DEPTH-1:0] slice_valid = out_taken[slice] ? (out_valid >> 1) : out_valid;
            wire [OUT_DEPTH-1:0] slice_fill = {OUT_DEPTH{out_p3_valid}} & ~slice_valid & {slice_valid[OUT_DEPTH-2:0], 1'b1};

            always @(posedge clk) begin
                for (index = 0; index < OUT_DEPTH - 1; index = index + 1) begin
                    if (slice_fill[index]) begin
                        word[index] <= out_p3_word[slice*DRAIN_SLICE +: DRAIN_SLICE];
                    end else if (out_taken[slice]) begin
                        word[index] <= word[index+1];
                    end
                end
                if (slice_fill[OUT_DEPTH-1]) begin
                    word[OUT_DEPTH-1] <= out_p3_word[slice*DRAIN_SLICE +: DRAIN_SLICE];
                end
            end

            assign offer_word[slice*DRAIN_SLICE +: DRAIN_SLICE] = out_taken[slice] ? word[1] : word[0];
        end
    endgenerate

    // Load the channel register
    // The channel's ready drives only the load enable of this register,
    // which a valid and ready channel at one beat a cycle cannot avoid. All
    // other logic takes ready from the copies registered at the pin.

    wire out_load = drain_out_ready | ~drain_out_valid;

    always @(posedge clk) begin
        out_ready_q <= {COPIES{drain_out_ready}};
        if (!rst_q_n) begin
            drain_out_valid <= 1'b0;
            out_open_q <= {COPIES{1'b0}};
            out_offered_q <= {COPIES{1'b0}};
        end else begin
            if (out_load) begin
                drain_out_valid <= offer_valid;
            end
            out_open_q <= {COPIES{~drain_out_valid}};
            out_offered_q <= {COPIES{offer_valid}};
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            drain_out_data <= offer_word;
        end
    end

endmodule
