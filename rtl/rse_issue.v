// Flit issue and group feed

module rse_issue #(
    parameter LANES = 16,
    parameter C = 12,
    parameter TAG_W = 3,
    parameter IDX_W = (LANES == 16) ? 2 : 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                issue_enable,

    input  wire                head_valid,
    input  wire [607:0]        head_flit,
    input  wire                head_crc_ok,
    input  wire                head_lost,
    input  wire                head_damaged,
    input  wire                head_trusted,
    input  wire                head_checked,
    output wire                rx_pop,
    input  wire [3:0]          rxq_count,
    input  wire                rx_path_up,
    input  wire                rx_locked,
    input  wire                rx_lock_lost,
    input  wire                rx_entered,
    input  wire                rx_marker,
    input  wire [15:0]         rx_marker_job,
    input  wire [15:0]         rx_marker_index,
    input  wire                rx_marker_named,
    output reg                 rx_ready,

    input  wire [4:0]          pf_count,
    input  wire [511:0]        pf_word,
    input  wire                pf_first,
    output wire                pf_pop,

    input  wire                desc_valid,
    input  wire [15:0]         desc_job_id,
    input  wire [15:0]         desc_length,
    input  wire [1:0]          desc_hop,
    input  wire [31:0]         desc_seed,
    input  wire [39:0]         desc_user,
    input  wire [47:0]         desc_later_job,
    input  wire [2:0]          desc_later_valid,
    output reg                 desc_pop,

    input  wire [4:0]          drain_credits,
    input  wire                drain_idle,
    output reg                 drain_reserve,
    output reg                 drain_error_word,

    input  wire [3:0]          tx_slots,
    input  wire                tx_open,
    input  wire                tx_ready_sync,
    input  wire                tx_toggle_sync,
    input  wire                tx_restore,
    input  wire                record_rst_n,
    output reg  [7:0]          tx_credits,
    output reg                 hdr_valid,
    output reg  [79:0]         hdr_data,
    output reg                 marker_valid,

    output reg                 grp_valid,
    output reg  [IDX_W-1:0]    grp_index,
    output reg  [LANES*8-1:0]  grp_elems,
    output reg  [7:0]          grp_scale,
    output reg  [LANES*32-1:0] grp_stage,
    output reg                 grp_first_hop,
    output reg                 grp_last_hop,
    output reg                 grp_reseed,
    output reg  [31:0]         grp_seed,
    output reg  [TAG_W-1:0]    grp_tag,

    output reg                 job_active,
    output reg                 crc_error,
    output reg                 seq_error,
    output reg                 job_done,
    output reg                 flit_issued
);

    localparam GROUPS = 64 / LANES;
    localparam GROUPS_PER_BLOCK = 32 / LANES;
    localparam WORD_GROUPS = 16 / LANES;
    localparam GROUP_W = LANES * 8;

    // Job state
    reg [15:0] job_id;
    reg [15:0] job_length;
    reg [15:0] job_count;
    reg [1:0]  job_hop;
    reg [39:0] job_user;
    reg        job_tail;
    reg [15:0] error_job_0;
    reg [15:0] error_job_1;
    reg [15:0] error_last_0;
    reg [15:0] error_last_1;
    reg [15:0] error_next_0;
    reg [15:0] error_next_1;
    reg [1:0]  error_held;
    reg [1:0]  error_open;
    reg [15:0] done_job;
    reg        done_held;
    reg        skip_words;
    reg        error_word_pending;
    reg [IDX_W-1:0] phase;
    reg        cooldown;
    reg        restart_pending;
    reg        rx_up_seen;
    reg        feed_tail;
    reg        lost_anchor;
    reg [15:0] anchor_job;
    reg [15:0] anchor_index;
    reg        lost_restart;
    reg        rx_context;
    reg        capture_pending;
    reg        lost_error;
    reg        tx_ready_seen;
    wire       capture;
    wire       marker_go;
    wire       credit_clear_n;

    // Take the context from the next descriptor when the head word starts a job
    wire        starting = (pf_count != 5'd0) && pf_first && !job_tail;
    wire [1:0]  context_hop = starting ? desc_hop : job_hop;
    wire [15:0] context_job = starting ? desc_job_id : job_id;
    wire [15:0] context_index = starting ? 16'd0 : job_count;
    wire [15:0] context_length = starting ? desc_length : job_length;
    wire [39:0] context_user = starting ? desc_user : job_user;
    wire        first_hop = (context_hop == 2'd0);
    wire        last_hop = context_hop[1];
    wire        needs_flit = !first_hop;
    wire        error_word_go = error_word_pending && drain_idle && (drain_credits != 5'd0);
    wire        transmits = !last_hop;
    wire        new_last_flit = (desc_length == 16'd1);
    wire [15:0] job_count_next = job_count + 16'd1;
    wire        job_last_flit = (job_count_next == job_length);
    wire        last_flit = starting ? new_last_flit : job_last_flit;

    // Check the head flit against both contexts; starting picks one last
    wire [3:0]  head_type = head_flit[3:0];
    wire [15:0] head_job = head_flit[23:8];
    wire [15:0] head_index = head_flit[39:24];
    wire        head_is_data = (head_type == 4'd1);
    wire        head_failed = head_valid && head_trusted;
    wire        head_read = head_valid && head_checked;
    wire        head_names_new = (head_job == desc_job_id);
    wire        head_names_job = (head_job == job_id);
    wire        new_match = head_is_data && head_names_new && (head_index == 16'd0);
    wire        job_match = head_is_data && head_names_job && (head_index == job_count);
    wire        new_first_hop = (desc_hop == 2'd0);
    wire        job_first_hop = (job_hop == 2'd0);

    // Discard what is left of jobs that have ended
    // The last two errored jobs and the last job completed from the queue are held until a
    // CRC-good flit of no held job reaches the head. A held job's flit is discarded in any
    // cycle, also while a first-hop job issues, unless it is exactly the flit that a job waits
    // for. The header of a CRC-failed flit is trusted only where it names exactly the flit that
    // a job waits for. Flits arrive in job order, so any other such flit is taken as the next
    // flit of the older errored job that may still send flits, and otherwise by the job that
    // meets it. A completed job's flit is kept while no descriptor is pending, because its
    // number may start the next job.
    wire        names_error_0 = error_held[0] && (head_job == error_job_0);
    wire        names_error_1 = error_held[1] && (head_job == error_job_1);
    wire        names_error = names_error_0 || names_error_1;
    wire        names_open_error = (names_error_0 && error_open[0]) || (names_error_1 && error_open[1]);
    wire        names_done = done_held && (head_job == done_job);
    wire        expected_new = desc_valid && head_crc_ok && new_match;
    wire        expected_job = job_active && !job_tail && head_crc_ok && job_match;
    wire        crc_expected = (desc_valid && new_match) || (job_active && !job_tail && job_match);
    wire        crc_for_open = |(error_open & error_held) && !crc_expected;
    wire        stale_flit = head_valid && !expected_new && !expected_job &&
                             (head_crc_ok ? (names_error || (names_done && desc_valid)) :
                              head_lost ? names_open_error : crc_for_open);
    wire        held_clear = head_valid && head_crc_ok && !names_error && !names_done;
    wire        idle_phase = (phase == {IDX_W{1'b0}});
    wire        discard_flit = !cooldown && !lost_error && !capture && stale_flit;
    wire        discard_word = skip_words && (pf_count != 5'd0) && !pf_first;

    // Settle the flits lost at a link restart
    // The upstream's restart marker names the last flit that it sent before the restart. Each
    // middle- or last-hop job that comes to its check ends with an error, unless its own next
    // flit is at the head, up to the job of that flit.
    wire        lost_due = rx_locked && lost_anchor;

    // Issue rule by hop
    // A CRC-failed flit is taken in place of the expected one, but not after a restart loss,
    // which already shows that the expected flit is gone. A damaged flit, whose type field is hit
    // too, is never taken, so the job that meets it ends with an error and discards it as its
    // own flit. Within the restart losses it stays, like a CRC-failed flit, for the job after them.
    wire        tx_room = (tx_credits != 8'd0) && (tx_slots != 4'd0) && tx_ready_sync;
    wire        new_exact = head_valid && head_crc_ok && new_match;
    wire        job_exact = head_valid && head_crc_ok && job_match;
    wire        crc_take = head_valid && !head_crc_ok && head_is_data && !lost_due;
    wire        new_flit_ok = (new_exact || crc_take) && (desc_hop[1] || tx_room);
    wire        job_flit_ok = (job_exact || crc_take) && (job_hop[1] || tx_room);
    wire        new_go = desc_valid && (new_first_hop ? tx_room : new_flit_ok);
    wire        job_go = job_active && (job_first_hop ? tx_room : job_flit_ok);
    wire        new_miss = desc_valid && !new_first_hop && !new_exact && ((head_read && !new_match) || lost_due);
    wire        job_miss = job_active && !job_first_hop && !job_exact && ((head_read && !job_match) || lost_due);
    wire        can_decide = idle_phase && !cooldown && !restart_pending && !capture && !error_word_pending && issue_enable && !stale_flit && !job_tail;
    wire        words_ready = (pf_count >= 5'd4) && (drain_credits >= 5'd4);
    wire        issue = can_decide && words_ready && (starting ? new_go : job_go);
    wire        mismatch = can_decide && (starting ? new_miss : job_miss);

    // Send the rest of an errored middle-hop job
    // Its remaining flits go downstream with both scales 255, so the downstream jobs
    // complete and carry the error to the last hop instead of waiting for flits that
    // never come. They take a transmit credit and nothing else.
    wire        tail_issue = idle_phase && !cooldown && issue_enable && job_tail && tx_room;
    wire        feeds = issue || tail_issue;

    // End the active job at a link restart, as on a sequence error. A restart that comes
    // mid-flit waits for the next decision cycle, which the cooldown keeps free of issue.
    wire        restart_event = rx_lock_lost || (rx_up_seen && !rx_path_up);
    wire        restart_now = restart_pending && idle_phase && !lost_restart && !capture;
    wire        restart_error = restart_now && job_active && !job_tail && !job_first_hop;
    wire        job_error = mismatch || restart_error;
    wire [15:0] error_job = restart_error ? job_id : context_job;
    wire [15:0] error_job_end = (restart_error ? job_length : context_length) - 16'd1;
    wire        error_sends = mismatch ? transmits : !job_hop[1];

    // Pop the receive queue, the staging words and the descriptor
    wire [IDX_W-1:0] feed_group = idle_phase ? {IDX_W{1'b0}} : phase;
    wire             word_end = ((feed_group % WORD_GROUPS) == WORD_GROUPS - 1);

    // Keep the first flit of another job at the head for the next job's check, and any
    // flit of a job pending behind this one, whose check then fails on it: dropped, it could
    // be the only flit that shows the loss of that job's first flits. Another flit from the
    // middle of a job can start no job, so it is discarded.
    wire [2:0]  later_hit;

    genvar later;
    generate
        for (later = 0; later < 3; later = later + 1) begin : g_later
            assign later_hit[later] = desc_later_valid[later] && (head_job == desc_later_job[16*later +: 16]);
        end
    endgenerate

    // Compare the head with both jobs and select late, since starting comes from the staging queue
    wire        names_context = starting ? head_names_new : head_names_job;
    wire        names_behind = (|later_hit) || (!starting && desc_valid && head_names_new);
    wire        damaged_own = head_valid && head_damaged && !lost_due;
    wire        mismatch_drop = mismatch && (damaged_own ||
                                (head_failed && (names_context || ((head_index != 16'd0) && !names_behind))));

    assign rx_pop = (issue && needs_flit) || mismatch_drop || discard_flit;
    assign pf_pop = ((issue || (!idle_phase && !feed_tail)) && word_end) || (mismatch && starting) || discard_word;

    // Advance the feed phase. Hold off a cycle after each pop, so that the
    // queue head is fresh and rx_credit toggles stay two cycles apart for the
    // upstream synchronizer.
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= {IDX_W{1'b0}};
            cooldown <= 1'b0;
            feed_tail <= 1'b0;
        end else begin
            if (feeds)
                feed_tail <= tail_issue;
            if (feeds || !idle_phase)
                phase <= (feed_group == GROUPS - 1) ? {IDX_W{1'b0}} : feed_group + 1'b1;
            cooldown <= rx_pop || error_word_go || restart_event || (restart_pending && !idle_phase);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_pending <= 1'b0;
            rx_up_seen <= 1'b0;
        end else begin
            restart_pending <= restart_event || (restart_pending && !restart_now);
            rx_up_seen <= rx_path_up;
        end
    end

    // Track the restart losses
    // The bookkeeping runs a cycle behind the decisions, off the head flit's path, and the next
    // decision comes two cycles later at the earliest. A job that ends at the marker's job may
    // still send the flits after the one that the marker names; a job before it sends no more.
    reg         lost_issue;
    reg         lost_error_head;
    reg         lost_restart_error;
    reg         lost_error_anchor;
    reg         lost_anchor_more;
    reg [15:0]  lost_anchor_next;

    wire [15:0] error_index = restart_error ? job_count : context_index;
    wire        error_at_anchor = lost_anchor && (error_job == anchor_job);

    always @(posedge clk) begin
        if (!rst_n) begin
            lost_issue <= 1'b0;
            lost_error <= 1'b0;
            lost_restart <= 1'b0;
        end else begin
            lost_issue <= issue && needs_flit;
            lost_error <= job_error;
            lost_restart <= restart_event;
        end
        lost_error_head <= head_failed || damaged_own;
        lost_restart_error <= restart_error;
        lost_error_anchor <= error_at_anchor;
        lost_anchor_more <= (anchor_index < error_job_end);
        lost_anchor_next <= anchor_index + 16'd1;
    end

    // Take the restart marker
    // The first marker after the core reset names a flit of jobs that this port no longer holds,
    // and so does any later one that names the same flit before a flit has entered the queue.
    // Those are not used. A marker waits a cycle after a sequence error, whose bookkeeping it
    // would otherwise meet.
    assign      capture = capture_pending && !lost_error;
    wire        marker_error_0 = error_held[0] && (rx_marker_job == error_job_0);
    wire        marker_error_1 = error_held[1] && (rx_marker_job == error_job_1) && !marker_error_0;
    wire        marker_done = done_held && (rx_marker_job == done_job);
    wire        marker_anchor = capture && !marker_error_0 && !marker_error_1 && !marker_done;
    wire        marker_closes = capture && !marker_error_0 && !marker_error_1;

    reg  [15:0] reset_marker_job;
    reg  [15:0] reset_marker_index;
    reg         reset_marker_named;
    reg         reset_marker_seen;
    wire        marker_new = reset_marker_seen && ((rx_marker_job != reset_marker_job) ||
                                                   (rx_marker_index != reset_marker_index) ||
                                                   (rx_marker_named != reset_marker_named));
    wire        marker_used = rx_marker && rx_marker_named && (rx_context || marker_new);

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_context <= 1'b0;
            reset_marker_seen <= 1'b0;
            capture_pending <= 1'b0;
        end else begin
            if (rx_entered || marker_used)
                rx_context <= 1'b1;
            if (rx_marker)
                reset_marker_seen <= 1'b1;
            capture_pending <= (capture_pending && !capture) || marker_used;
        end
    end

    always @(posedge clk) begin
        if (rx_marker && !reset_marker_seen) begin
            reset_marker_job <= rx_marker_job;
            reset_marker_index <= rx_marker_index;
            reset_marker_named <= rx_marker_named;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            lost_anchor <= 1'b0;
        else if (marker_anchor)
            lost_anchor <= 1'b1;
        else if (lost_issue || (lost_error && lost_error_anchor))
            lost_anchor <= 1'b0;
        if (marker_anchor) begin
            anchor_job <= rx_marker_job;
            anchor_index <= rx_marker_index;
        end
    end

    // Hold the issued flit for the later groups
    reg [607:80] hold_flit;
    reg          hold_crc_ok;

    always @(posedge clk) begin
        if (idle_phase) begin
            hold_flit <= head_flit[607:80];
            hold_crc_ok <= head_crc_ok && !job_tail;
        end
    end

    wire [GROUPS*GROUP_W-1:0] hold_groups;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam OFFSET = 80 + 264 * (g / GROUPS_PER_BLOCK) + GROUP_W * (g % GROUPS_PER_BLOCK);
            assign hold_groups[g*GROUP_W +: GROUP_W] = hold_flit[OFFSET +: GROUP_W];
        end
    endgenerate

    // Feed one group per cycle
    wire [7:0] hold_scale = (phase >= GROUPS_PER_BLOCK) ? hold_flit[607:600] : hold_flit[343:336];
    wire [LANES*32-1:0] stage_select;

    generate
        if (WORD_GROUPS == 1) begin : g_full_word
            assign stage_select = pf_word;
        end else begin : g_half_word
            assign stage_select = feed_group[0] ? {pf_word[511:384], pf_word[255:128]} : {pf_word[383:256], pf_word[127:0]};
        end
    endgenerate

    // A first hop feeds whatever the queue head holds; grp_first_hop makes the
    // lanes take zero instead, which keeps the hop off this wide load
    always @(posedge clk) begin
        if (idle_phase) begin
            grp_elems <= head_flit[80 +: GROUP_W];
            grp_scale <= (head_crc_ok && !job_tail) ? head_flit[343:336] : 8'hFF;
        end else begin
            grp_elems <= hold_groups[phase*GROUP_W +: GROUP_W];
            grp_scale <= hold_crc_ok ? hold_scale : 8'hFF;
        end
        grp_stage <= stage_select;
        grp_seed <= desc_seed;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            grp_valid <= 1'b0;
            grp_index <= {IDX_W{1'b0}};
            grp_reseed <= 1'b0;
            grp_first_hop <= 1'b0;
            grp_last_hop <= 1'b0;
            grp_tag <= {TAG_W{1'b0}};
        end else begin
            grp_valid <= feeds || !idle_phase;
            grp_index <= feed_group;
            grp_reseed <= issue && starting;
            if (issue) begin
                grp_first_hop <= first_hop;
                grp_last_hop <= last_hop;
                grp_tag <= {1'b0, last_flit, transmits};
            end else if (tail_issue) begin
                grp_first_hop <= 1'b0;
                grp_last_hop <= 1'b0;
                grp_tag <= {1'b1, job_last_flit, 1'b1};
            end
        end
    end

    // Update the job at issue and on a sequence error
    always @(posedge clk) begin
        if ((issue || mismatch) && starting) begin
            job_id <= desc_job_id;
            job_length <= desc_length;
            job_hop <= desc_hop;
            job_user <= desc_user;
        end
        if (issue || tail_issue)
            job_count <= starting ? 16'd1 : job_count_next;
        else if (mismatch && starting)
            job_count <= 16'd0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_tail <= 1'b0;
            error_word_pending <= 1'b0;
        end else begin
            if (issue)
                job_active <= !last_flit;
            else if (tail_issue)
                job_active <= !job_last_flit;
            else if (job_error)
                job_active <= error_sends;
            if (tail_issue)
                job_tail <= !job_last_flit;
            else if (job_error)
                job_tail <= error_sends;
            if (job_error)
                error_word_pending <= 1'b1;
            else if (error_word_go)
                error_word_pending <= 1'b0;
        end
    end

    // Hold the numbers of the jobs that have ended
    // An errored job may still send flits from its next index on, unless its last one has been
    // seen, it ended on a flit of a later job, or the restart losses reached its end. A damaged
    // flit that ends a job is taken as that job's expected flit. An error
    // decided by the restart losses counts as open until the bookkeeping settles it a cycle later.
    wire        error_head_own = head_failed && names_context;
    wire        error_damaged = damaged_own && !restart_error;
    wire [15:0] context_next = starting ? 16'd1 : job_count_next;
    wire        error_open_new = restart_error || (error_damaged ? !last_flit :
                                                   (!head_failed || (error_head_own && (head_index < error_job_end))));
    wire [15:0] error_next_new = error_damaged ? context_next :
                                 error_head_own ? head_index + 16'd1 : error_index;
    wire        lost_settles = lost_error && !lost_error_head && !lost_restart_error;

    // Move a held job's next index past a discarded flit
    wire        discard_0 = discard_flit && (head_trusted ? names_error_0 : !error_open[1]);
    wire        discard_1 = discard_flit && (head_trusted ? (names_error_1 && !names_error_0) : error_open[1]);
    wire [15:0] discard_index_0 = head_trusted ? head_index : error_next_0;
    wire [15:0] discard_index_1 = head_trusted ? head_index : error_next_1;
    wire        discard_end_0 = discard_0 && (discard_index_0 >= error_last_0);
    wire        discard_end_1 = discard_1 && (discard_index_1 >= error_last_1);
    wire [15:0] next_0 = discard_0 ? discard_index_0 + 16'd1 : error_next_0;
    wire [15:0] next_1 = discard_1 ? discard_index_1 + 16'd1 : error_next_1;
    wire [1:0]  open_kept = error_open & ~{discard_end_1, discard_end_0} & {2{!held_clear}};

    always @(posedge clk) begin
        if (job_error) begin
            error_job_0 <= error_job;
            error_job_1 <= error_job_0;
            error_last_0 <= error_job_end;
            error_last_1 <= error_last_0;
            error_next_0 <= error_next_new;
            error_next_1 <= next_0;
        end else if (lost_settles) begin
            error_next_0 <= lost_error_anchor ? lost_anchor_next : next_0;
            error_next_1 <= next_1;
        end else if (capture && marker_error_0) begin
            error_next_0 <= rx_marker_index + 16'd1;
        end else if (capture && marker_error_1) begin
            error_next_1 <= rx_marker_index + 16'd1;
        end else begin
            error_next_0 <= next_0;
            error_next_1 <= next_1;
        end
        if (issue && last_flit && needs_flit)
            done_job <= context_job;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            error_held <= 2'b00;
            error_open <= 2'b00;
            done_held <= 1'b0;
            skip_words <= 1'b0;
        end else begin
            if (job_error)
                error_open <= {open_kept[0], error_open_new};
            else if (lost_settles)
                error_open <= {open_kept[1], open_kept[0] && lost_error_anchor && lost_anchor_more};
            else if (capture && marker_error_0)
                error_open <= {1'b0, rx_marker_index < error_last_0};
            else if (capture && marker_error_1)
                error_open <= {rx_marker_index < error_last_1, error_open[0]};
            else if (marker_closes)
                error_open <= 2'b00;
            else
                error_open <= open_kept;
            if (job_error)
                error_held <= {error_held[0] && !held_clear, 1'b1};
            else if (held_clear)
                error_held <= 2'b00;
            if (issue && last_flit && needs_flit)
                done_held <= 1'b1;
            else if (held_clear)
                done_held <= 1'b0;
            if (job_error)
                skip_words <= 1'b1;
            else if ((pf_count != 5'd0) && pf_first)
                skip_words <= 1'b0;
        end
    end

    // Record the last transmitting flit for the restart marker
    // The record outlives any reset but one of every domain, because the marker that follows
    // the reset must name the flits that the reset dropped.
    reg [15:0] sent_job;
    reg [15:0] sent_index;
    reg        sent_named;
    wire       tx_take = (issue && transmits) || tail_issue;

    always @(posedge clk) begin
        if (!record_rst_n) begin
            sent_job <= 16'd0;
            sent_index <= 16'd0;
            sent_named <= 1'b0;
        end else if (tx_take) begin
            sent_job <= context_job;
            sent_index <= context_index;
            sent_named <= 1'b1;
        end
    end

    // Reserve drain credits, pop the descriptor and write the outgoing header.
    // The descriptor pops a cycle late; the next decision waits at least that
    // long after an issue or a sequence error.
    always @(posedge clk) begin
        if (!rst_n) begin
            drain_reserve <= 1'b0;
            desc_pop <= 1'b0;
            drain_error_word <= 1'b0;
            hdr_valid <= 1'b0;
            marker_valid <= 1'b0;
        end else begin
            drain_reserve <= issue;
            desc_pop <= (issue || mismatch) && starting;
            drain_error_word <= error_word_go;
            hdr_valid <= tx_take;
            marker_valid <= marker_send;
        end
    end

    // Hold the marker from the ready rise until a cycle with no flit header
    // It names the record as it stood before the rise, and reaches the transmit buffer long
    // before any flit issued after the rise.
    reg        marker_wait;
    reg [32:0] marker_hold;
    wire       marker_send = marker_wait && !tx_take;

    always @(posedge clk) begin
        if (!credit_clear_n)
            marker_wait <= 1'b0;
        else
            marker_wait <= marker_go || (marker_wait && tx_take);
        if (marker_go)
            marker_hold <= {sent_named, sent_index, sent_job};
    end

    always @(posedge clk) begin
        if (marker_send)
            hdr_data <= {39'd0, marker_hold, 4'h0, 4'h2};
        else
            hdr_data <= {context_user, context_index, context_job, 4'h0, 4'h1};
    end

    // Count downstream credits; reload on the rising edge of downstream ready
    // A transmit or core reset clears the count and holds it at 0, ignoring toggles and
    // restores, until ready has been seen low and rises again. The credit synchronizer is not
    // reset, so a downstream that has not yet restarted still shows ready, and taking that as
    // a rise would count flits against a queue that is not empty.
    reg  tx_toggle_seen;
    reg  credit_hold;
    wire tx_ready_rise = tx_ready_sync && !tx_ready_seen;
    wire tx_toggle_event = tx_toggle_sync ^ tx_toggle_seen;
    assign credit_clear_n = rst_n && tx_open;
    assign marker_go = credit_clear_n && tx_ready_rise;

    wire [7:0] credits_gained = tx_credits + {7'd0, tx_toggle_event && !credit_hold} + {7'd0, tx_restore && !credit_hold};
    wire [7:0] credits_spent = credits_gained - 8'd1;
    wire [7:0] credits_loaded = C;

    always @(posedge clk) begin
        if (!credit_clear_n) begin
            tx_ready_seen <= 1'b1;
            tx_toggle_seen <= 1'b0;
            credit_hold <= 1'b1;
            tx_credits <= 8'd0;
        end else begin
            tx_ready_seen <= tx_ready_sync;
            tx_toggle_seen <= tx_toggle_sync;
            if (tx_ready_rise)
                credit_hold <= 1'b0;
            if (tx_ready_rise)
                tx_credits <= tx_take ? credits_loaded - 8'd1 : credits_loaded;
            else
                tx_credits <= tx_take ? credits_spent : credits_gained;
        end
    end

    // Raise receive ready only with an empty queue
    always @(posedge clk) begin
        if (!rst_n)
            rx_ready <= 1'b0;
        else
            rx_ready <= rx_path_up && rx_locked && (rx_ready || (rxq_count == 4'd0));
    end

    // Events
    always @(posedge clk) begin
        if (!rst_n) begin
            crc_error <= 1'b0;
            seq_error <= 1'b0;
            job_done <= 1'b0;
            flit_issued <= 1'b0;
        end else begin
            crc_error <= rx_pop && !head_crc_ok;
            seq_error <= job_error;
            job_done <= (issue && last_flit) || job_error;
            flit_issued <= issue;
        end
    end

endmodule
