// Port partition

module rse_port #(
    parameter LANES = 16
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         rx_clk_0,
    input  wire         rx_clk_1,
    input  wire         rx_clk_2,
    input  wire         rx_clk_3,
    input  wire [79:0]  rx_data_0,
    input  wire [79:0]  rx_data_1,
    input  wire [79:0]  rx_data_2,
    input  wire [79:0]  rx_data_3,
    input  wire         rx_rst_n,
    output wire [1:0]   rx_credit,

    input  wire         tx_clk,
    output wire [79:0]  tx_data_0,
    output wire [79:0]  tx_data_1,
    output wire [79:0]  tx_data_2,
    output wire [79:0]  tx_data_3,
    input  wire         tx_rst_n,
    input  wire [1:0]   tx_credit,

    output wire         stage_req,
    input  wire         stage_valid,
    input  wire         stage_first,
    input  wire [511:0] stage_data,

    output wire         drain_valid,
    output wire         drain_end,
    output wire         drain_error,
    output wire [255:0] drain_data,
    input  wire         drain_credit,

    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [3:0]   cfg_addr,
    input  wire [127:0] cfg_wdata,
    output wire         cfg_ready,
    output wire         cfg_rvalid,
    output wire [63:0]  cfg_rdata,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam C = 12;
    localparam TXB = 8;
    localparam PFQ = 16;
    localparam TAG_W = 3;
    localparam IDX_W = (LANES == 16) ? 2 : 3;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // Clock roots
    wire       core_ck;
    wire       tx_ck;
    wire [3:0] rx_ck;

    rse_clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (core_ck)
    );

    rse_clock_mux u_tx_clock_mux (
        .clk_func (tx_clk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (tx_ck)
    );

    rse_clock_mux u_rx_clock_mux_0 (
        .clk_func (rx_clk_0),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (rx_ck[0])
    );

    rse_clock_mux u_rx_clock_mux_1 (
        .clk_func (rx_clk_1),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (rx_ck[1])
    );

    rse_clock_mux u_rx_clock_mux_2 (
        .clk_func (rx_clk_2),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (rx_ck[2])
    );

    rse_clock_mux u_rx_clock_mux_3 (
        .clk_func (rx_clk_3),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (rx_ck[3])
    );

    // Core reset arrives synchronous; register it once more
    reg core_rst_q_n;

    always @(posedge core_ck) begin
        core_rst_q_n <= core_rst_n;
    end

    // Synchronize the link resets into each domain that they clear
    wire rx_core_rst_n;
    wire tx_side_rst_n;

    rse_sync #(.WIDTH(1)) u_rx_reset_core_sync (
        .clk  (core_ck),
        .rst_n(1'b1),
        .d    (rx_rst_n),
        .q    (rx_core_rst_n)
    );

    rse_sync #(.WIDTH(1)) u_tx_reset_sync (
        .clk  (tx_ck),
        .rst_n(1'b1),
        .d    (tx_rst_n),
        .q    (tx_side_rst_n)
    );

    // Clear the transmit record only when every domain is in reset, as at power-on
    // Any other reset drops flits that the next restart marker must name.
    wire tx_core_rst_n;
    reg  record_rst_n;

    rse_sync #(.WIDTH(1)) u_tx_reset_core_sync (
        .clk  (core_ck),
        .rst_n(1'b1),
        .d    (tx_rst_n),
        .q    (tx_core_rst_n)
    );

    always @(posedge core_ck) begin
        record_rst_n <= core_rst_q_n || tx_core_rst_n || rx_core_rst_n;
    end

    // Receive path in the core domain clears with either reset
    reg rx_path_rst_n;

    always @(posedge core_ck) begin
        rx_path_rst_n <= core_rst_q_n && rx_core_rst_n;
    end

    // Receive lanes
    wire [319:0] rx_data_all = {rx_data_3, rx_data_2, rx_data_1, rx_data_0};
    wire [319:0] lane_head;
    wire [3:0]   lane_valid;
    wire [3:0]   lane_align;
    wire [3:0]   lane_pop;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx
            wire lane_rst_n;

            rse_sync #(.WIDTH(1)) u_rx_reset_sync (
                .clk  (rx_ck[lane]),
                .rst_n(1'b1),
                .d    (rx_rst_n),
                .q    (lane_rst_n)
            );

            rse_rx_lane u_rx_lane (
                .rx_clk    (rx_ck[lane]),
                .rx_rst_n  (lane_rst_n),
                .rx_data   (rx_data_all[80*lane +: 80]),
                .core_clk  (core_ck),
                .core_rst_n(rx_path_rst_n),
                .pop       (lane_pop[lane]),
                .head_valid(lane_valid[lane]),
                .head      (lane_head[80*lane +: 80]),
                .head_align(lane_align[lane]),
                .scan_en   (scan_en)
            );
        end
    endgenerate

    // Deskew into the flit register
    wire         flit_valid;
    wire [639:0] flit_data;
    wire [319:0] flit_word0;
    wire         rx_locked;
    wire         rx_lock_lost;
    wire         rx_entered;
    wire         rx_marker;
    wire [15:0]  rx_marker_job;
    wire [15:0]  rx_marker_index;
    wire         rx_marker_named;
    wire         align_error;

    rse_deskew u_deskew (
        .clk        (core_ck),
        .rst_n      (rx_path_rst_n),
        .lane_head  (lane_head),
        .lane_valid (lane_valid),
        .lane_align (lane_align),
        .lane_pop   (lane_pop),
        .flit_valid (flit_valid),
        .flit_data  (flit_data),
        .flit_word0 (flit_word0),
        .locked     (rx_locked),
        .lock_lost  (rx_lock_lost),
        .align_error(align_error)
    );

    // Receive queue
    wire         head_valid;
    wire [607:0] head_flit;
    wire         head_crc_ok;
    wire         head_lost;
    wire         head_damaged;
    wire         head_trusted;
    wire         head_checked;
    wire         rx_pop;
    wire [3:0]   rxq_count;
    wire         rx_ready;

    rse_rx_queue #(.C(C)) u_rx_queue (
        .clk        (core_ck),
        .rst_n      (rx_path_rst_n),
        .scan_en    (scan_en),
        .flit_valid (flit_valid),
        .flit_data  (flit_data),
        .flit_word0 (flit_word0),
        .head_valid (head_valid),
        .head_flit  (head_flit),
        .head_crc_ok(head_crc_ok),
        .head_lost  (head_lost),
        .head_damaged(head_damaged),
        .head_trusted(head_trusted),
        .head_checked(head_checked),
        .pop        (rx_pop),
        .count      (rxq_count),
        .flush      (rx_lock_lost),
        .ready_in   (rx_ready),
        .rx_credit  (rx_credit),
        .entered    (rx_entered),
        .marker     (rx_marker),
        .marker_job (rx_marker_job),
        .marker_index(rx_marker_index),
        .marker_named(rx_marker_named)
    );

    // Staging prefetch
    wire [4:0]   pf_count;
    wire [511:0] pf_word;
    wire         pf_first;
    wire         pf_pop;

    rse_prefetch #(.DEPTH(PFQ)) u_prefetch (
        .clk        (core_ck),
        .rst_n      (core_rst_q_n),
        .scan_en    (scan_en),
        .stage_req  (stage_req),
        .stage_valid(stage_valid),
        .stage_first(stage_first),
        .stage_data (stage_data),
        .pf_count   (pf_count),
        .pf_word    (pf_word),
        .pf_first   (pf_first),
        .pf_pop     (pf_pop)
    );

    // Configuration
    wire        issue_enable;
    wire        desc_valid;
    wire [15:0] desc_job_id;
    wire [15:0] desc_length;
    wire [1:0]  desc_hop;
    wire [31:0] desc_seed;
    wire [39:0] desc_user;
    wire [47:0] desc_later_job;
    wire [2:0]  desc_later_valid;
    wire        desc_pop;
    wire        job_active;
    wire [7:0]  tx_credits;
    wire [3:0]  tx_slots;
    wire [4:0]  drain_credits;
    wire        crc_error;
    wire        seq_error;
    wire        tx_dropped;
    wire        job_done;
    wire        flit_issued;
    wire [1:0]  tx_credit_sync;

    rse_cfg #(.LANES(LANES)) u_cfg (
        .clk          (core_ck),
        .rst_n        (core_rst_q_n),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ready    (cfg_ready),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .issue_enable (issue_enable),
        .desc_valid   (desc_valid),
        .desc_job_id  (desc_job_id),
        .desc_length  (desc_length),
        .desc_hop     (desc_hop),
        .desc_seed    (desc_seed),
        .desc_user    (desc_user),
        .desc_later_job(desc_later_job),
        .desc_later_valid(desc_later_valid),
        .desc_pop     (desc_pop),
        .rx_locked    (rx_locked),
        .down_ready   (tx_credit_sync[1]),
        .job_active   (job_active),
        .tx_credits   (tx_credits),
        .tx_slots     (tx_slots),
        .rxq_count    (rxq_count),
        .drain_credits(drain_credits),
        .crc_error    (crc_error),
        .align_error  (align_error),
        .seq_error    (seq_error),
        .tx_dropped   (tx_dropped),
        .job_done     (job_done),
        .flit_issued  (flit_issued)
    );

    // Downstream credits
    rse_sync #(.WIDTH(2)) u_tx_credit_sync (
        .clk  (core_ck),
        .rst_n(1'b1),
        .d    (tx_credit),
        .q    (tx_credit_sync)
    );

    // Issue
    wire                drain_idle;
    wire                drain_reserve;
    wire                drain_error_word;
    wire                tx_restore;
    wire                tx_open;
    wire                hdr_valid;
    wire [79:0]         hdr_data;
    wire                marker_valid;
    wire                grp_valid;
    wire [IDX_W-1:0]    grp_index;
    wire [LANES*8-1:0]  grp_elems;
    wire [7:0]          grp_scale;
    wire [LANES*32-1:0] grp_stage;
    wire                grp_first_hop;
    wire                grp_last_hop;
    wire                grp_reseed;
    wire [31:0]         grp_seed;
    wire [TAG_W-1:0]    grp_tag;

    rse_issue #(
        .LANES(LANES),
        .C    (C),
        .TAG_W(TAG_W),
        .IDX_W(IDX_W)
    ) u_issue (
        .clk             (core_ck),
        .rst_n           (core_rst_q_n),
        .issue_enable    (issue_enable),
        .head_valid      (head_valid),
        .head_flit       (head_flit),
        .head_crc_ok     (head_crc_ok),
        .head_lost       (head_lost),
        .head_damaged    (head_damaged),
        .head_trusted    (head_trusted),
        .head_checked    (head_checked),
        .rx_pop          (rx_pop),
        .rxq_count       (rxq_count),
        .rx_path_up      (rx_path_rst_n),
        .rx_locked       (rx_locked),
        .rx_lock_lost    (rx_lock_lost),
        .rx_entered      (rx_entered),
        .rx_marker       (rx_marker),
        .rx_marker_job   (rx_marker_job),
        .rx_marker_index (rx_marker_index),
        .rx_marker_named (rx_marker_named),
        .rx_ready        (rx_ready),
        .pf_count        (pf_count),
        .pf_word         (pf_word),
        .pf_first        (pf_first),
        .pf_pop          (pf_pop),
        .desc_valid      (desc_valid),
        .desc_job_id     (desc_job_id),
        .desc_length     (desc_length),
        .desc_hop        (desc_hop),
        .desc_seed       (desc_seed),
        .desc_user       (desc_user),
        .desc_later_job  (desc_later_job),
        .desc_later_valid(desc_later_valid),
        .desc_pop        (desc_pop),
        .drain_credits   (drain_credits),
        .drain_idle      (drain_idle),
        .drain_reserve   (drain_reserve),
        .drain_error_word(drain_error_word),
        .tx_slots        (tx_slots),
        .tx_open         (tx_open),
        .tx_ready_sync   (tx_credit_sync[1]),
        .tx_toggle_sync  (tx_credit_sync[0]),
        .tx_restore      (tx_restore),
        .record_rst_n    (record_rst_n),
        .tx_credits      (tx_credits),
        .hdr_valid       (hdr_valid),
        .hdr_data        (hdr_data),
        .marker_valid    (marker_valid),
        .grp_valid       (grp_valid),
        .grp_index       (grp_index),
        .grp_elems       (grp_elems),
        .grp_scale       (grp_scale),
        .grp_stage       (grp_stage),
        .grp_first_hop   (grp_first_hop),
        .grp_last_hop    (grp_last_hop),
        .grp_reseed      (grp_reseed),
        .grp_seed        (grp_seed),
        .grp_tag         (grp_tag),
        .job_active      (job_active),
        .crc_error       (crc_error),
        .seq_error       (seq_error),
        .job_done        (job_done),
        .flit_issued     (flit_issued)
    );

    // Reduction lanes
    wire                q_valid;
    wire [IDX_W-1:0]    q_index;
    wire [LANES*8-1:0]  q_elems;
    wire [7:0]          q_scale;
    wire [TAG_W-1:0]    q_tag;
    wire                r_valid;
    wire [IDX_W-1:0]    r_index;
    wire [LANES*16-1:0] r_data;
    wire [TAG_W-1:0]    r_tag;

    rse_reduce #(
        .LANES(LANES),
        .TAG_W(TAG_W),
        .IDX_W(IDX_W)
    ) u_reduce (
        .clk          (core_ck),
        .rst_n        (core_rst_q_n),
        .grp_valid    (grp_valid),
        .grp_index    (grp_index),
        .grp_elems    (grp_elems),
        .grp_scale    (grp_scale),
        .grp_stage    (grp_stage),
        .grp_first_hop(grp_first_hop),
        .grp_last_hop (grp_last_hop),
        .grp_reseed   (grp_reseed),
        .grp_seed     (grp_seed),
        .grp_tag      (grp_tag),
        .q_valid      (q_valid),
        .q_index      (q_index),
        .q_elems      (q_elems),
        .q_scale      (q_scale),
        .q_tag        (q_tag),
        .r_valid      (r_valid),
        .r_index      (r_index),
        .r_data       (r_data),
        .r_tag        (r_tag)
    );

    // Drain output
    rse_drain_out #(
        .LANES(LANES),
        .TAG_W(TAG_W),
        .IDX_W(IDX_W)
    ) u_drain_out (
        .clk         (core_ck),
        .rst_n       (core_rst_q_n),
        .drain_credit(drain_credit),
        .credits     (drain_credits),
        .reserve_flit(drain_reserve),
        .error_word  (drain_error_word),
        .grp_valid   (grp_valid),
        .idle        (drain_idle),
        .r_valid     (r_valid),
        .r_index     (r_index),
        .r_data      (r_data),
        .r_tag       (r_tag),
        .drain_valid (drain_valid),
        .drain_end   (drain_end),
        .drain_error (drain_error),
        .drain_data  (drain_data)
    );

    // Transmit
    rse_tx #(
        .LANES(LANES),
        .TAG_W(TAG_W),
        .TXB  (TXB),
        .IDX_W(IDX_W)
    ) u_tx (
        .core_clk  (core_ck),
        .core_rst_n(core_rst_q_n),
        .scan_en   (scan_en),
        .hdr_valid (hdr_valid),
        .hdr_data  (hdr_data),
        .marker_valid(marker_valid),
        .q_valid   (q_valid),
        .q_index   (q_index),
        .q_elems   (q_elems),
        .q_scale   (q_scale),
        .q_tag     (q_tag),
        .down_ready(tx_credit_sync[1]),
        .tx_open   (tx_open),
        .tx_slots  (tx_slots),
        .tx_restore(tx_restore),
        .tx_dropped(tx_dropped),
        .tx_clk    (tx_ck),
        .tx_rst_n  (tx_side_rst_n),
        .tx_data_0 (tx_data_0),
        .tx_data_1 (tx_data_1),
        .tx_data_2 (tx_data_2),
        .tx_data_3 (tx_data_3)
    );

endmodule
