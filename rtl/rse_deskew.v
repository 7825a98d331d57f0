// Lane deskew and flit assembly

module rse_deskew #(
    parameter ALIGN_PERIOD = 63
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
    output reg          align_error
);

    reg  [5:0]   slot;
    reg          second_word;
    reg  [319:0] first_words;

    wire all_valid = &lane_valid;
    wire all_align = &lane_align;
    wire align_due = (slot == ALIGN_PERIOD) && !second_word;
    wire align_pass = all_valid && all_align;
    wire align_fail = all_valid && !all_align;

    // Pop the lanes
    // In search each lane drops words up to its alignment word, then all four pop it together.
    // When locked all four pop together, and a failed alignment check pops nothing, so the word
    // that failed is searched again.
    assign lane_pop = !locked    ? ((lane_valid & ~lane_align) | {4{align_pass}}) :
                      align_due  ? {4{align_pass}} :
                                   {4{all_valid}};

    // Track the lock and the flit slots
    always @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            align_error <= 1'b0;
            slot <= 6'd0;
            second_word <= 1'b0;
        end else begin
            align_error <= 1'b0;
            if (!locked) begin
                if (align_pass) begin
                    locked <= 1'b1;
                    slot <= 6'd0;
                    second_word <= 1'b0;
                end
            end else if (align_due) begin
                if (align_pass) begin
                    slot <= 6'd0;
                end else if (align_fail) begin
                    locked <= 1'b0;
                    align_error <= 1'b1;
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
