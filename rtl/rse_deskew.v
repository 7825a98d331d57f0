// Lane deskew and flit assembly

module rse_deskew #(
    parameter ALIGN_PERIOD = 63,
    parameter SKEW_CYCLES = 9
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [319:0] lane_head,
    input  wire [3:0]   lane_valid,
    input  wire [3:0]   lane_align,
    output wire [3:0]   lane_pop,

    output reg          flit_valid,
    output reg  [639:0] flit_data,
    output wire [319:0] flit_word0,
    output reg          locked,
    output reg          lock_lost,
    output reg          align_error
);

    reg  [5:0]   slot;
    reg          second_word;
    reg  [319:0] first_words;
    reg  [3:0]   wait_cycles;
    reg          skew_quiet;

    wire all_valid = &lane_valid;
    wire all_align = &lane_align;
    wire align_due = (slot == ALIGN_PERIOD) && !second_word;
    wire align_pass = all_valid && all_align;
    wire align_fail = all_valid && !all_align;

    // Time the search from the first lane's alignment word to the last
    // A lock needs every lane's alignment word within SKEW_CYCLES - 1 core cycles of the first.
    // Nine cycles (6381 ps, 4.24 words) end the wait and drop the alignment words held, long
    // before the leading lane's eight entries overrun, as the buffers have no full check.
    wire any_held = |(lane_valid & lane_align);
    wire skew_timeout = any_held && !align_pass && (wait_cycles == SKEW_CYCLES - 1);
    wire lock_go = align_pass;

    // Pop the lanes
    // In search each lane drops words up to its alignment word, then all four pop it together,
    // or drop it at the time-out. When locked all four pop together. A failed alignment check
    // drops the four words too, because the leading lane already holds the locked skew and
    // would overrun its buffer while the others searched for their next alignment word.
    assign lane_pop = !locked ? ((lane_valid & ~lane_align) | {4{align_pass || skew_timeout}}) :
                                {4{all_valid}};

    // Count the search wait
    // The time-out right after a failed check is not counted, because that check has already
    // counted the error for this period.
    always @(posedge clk) begin
        if (!rst_n || locked || !any_held || skew_timeout)
            wait_cycles <= 4'd0;
        else
            wait_cycles <= wait_cycles + 4'd1;
    end

    // Track the lock and the flit slots
    always @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            lock_lost <= 1'b0;
            align_error <= 1'b0;
            skew_quiet <= 1'b0;
            slot <= 6'd0;
            second_word <= 1'b0;
        end else begin
            lock_lost <= 1'b0;
            align_error <= 1'b0;
            if (!locked) begin
                if (lock_go) begin
                    locked <= 1'b1;
                    skew_quiet <= 1'b0;
                    slot <= 6'd0;
                    second_word <= 1'b0;
                end else if (skew_timeout) begin
                    align_error <= !skew_quiet;
                    skew_quiet <= 1'b0;
                end
            end else if (align_due) begin
                if (align_pass) begin
                    slot <= 6'd0;
                end else if (align_fail) begin
                    locked <= 1'b0;
                    lock_lost <= 1'b1;
                    align_error <= 1'b1;
                    skew_quiet <= 1'b1;
                end
            end else if (all_valid) begin
                second_word <= ~second_word;
                if (second_word) begin
                    slot <= slot + 1'b1;
                end
            end
        end
    end

    // Assemble the flit
    // Lane L carries flit bits 160L upwards, its first word below its second.
    always @(posedge clk) begin
        if (locked && !align_due && all_valid && !second_word) begin
            first_words <= lane_head;
        end
    end

    // Word 0 of every lane, held from its pop until the next flit's
    assign flit_word0 = first_words;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            always @(posedge clk) begin
                if (locked && !align_due && all_valid && second_word) begin
                    flit_data[160*lane +: 80] <= first_words[80*lane +: 80];
                    flit_data[160*lane+80 +: 80] <= lane_head[80*lane +: 80];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            flit_valid <= 1'b0;
        end else begin
            flit_valid <= locked && !align_due && all_valid && second_word;
        end
    end

endmodule
