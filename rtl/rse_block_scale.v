// Block maximum and new block scale

module rse_block_scale #(
    parameter LANES = 16,
    parameter IDX_W = 2
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               in_valid,
    input  wire [IDX_W-1:0]   in_index,
    input  wire [LANES*8-1:0] in_exp,

    output wire [23:0]        k_cand,
    output wire [2:0]         k_pick,
    output wire               k_bad,
    output reg  [7:0]         q_scale
);

    localparam GROUPS_PER_BLOCK = 32 / LANES;

    function [7:0] max8;
        input [7:0] a;
        input [7:0] b;
        begin
            max8 = (a >= b) ? a : b;
        end
    endfunction

    // Reduce the group to a pair of exponents
    // Node n of the heap holds the larger of nodes 2n and 2n + 1, and the
    // lanes' exponents are its leaves, so nodes 2 and 3 are the last pair.
    wire [16*LANES-1:0] heap;
    wire [LANES-1:0]    lane_bad;
    wire                group_bad = |lane_bad;

    assign heap[16*LANES-1:8*LANES] = in_exp;
    assign heap[15:0] = 16'd0;

    genvar node;
    generate
        for (node = 2; node < LANES; node = node + 1) begin : g_heap
            assign heap[8*node +: 8] = max8(heap[16*node +: 8], heap[16*node+8 +: 8]);
        end
        for (node = 0; node < LANES; node = node + 1) begin : g_bad
            assign lane_bad[node] = (in_exp[8*node +: 8] == 8'hFF);
        end
    endgenerate

    wire [IDX_W-1:0] position = in_index % GROUPS_PER_BLOCK;

    reg       pair_valid;
    reg       pair_first;
    reg       pair_last;
    reg [7:0] pair_high;
    reg [7:0] pair_low;
    reg       pair_bad;

    always @(posedge clk) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= in_valid;
    end

    always @(posedge clk) begin
        pair_first <= (position == 0);
        pair_last <= (position == GROUPS_PER_BLOCK - 1);
        pair_high <= heap[23:16];
        pair_low <= heap[31:24];
        pair_bad <= group_bad;
    end

    // Accumulate the earlier groups of the block
    // The accumulator starts from 8 so that the block maximum it feeds never
    // gives a scale below zero.
    reg [7:0] acc_max;
    reg       acc_bad;
    wire [7:0] acc_base = pair_first ? 8'd8 : acc_max;

    always @(posedge clk) begin
        if (pair_valid && !pair_last) begin
            acc_max <= max8(acc_base, max8(pair_high, pair_low));
            acc_bad <= pair_first ? pair_bad : (acc_bad | pair_bad);
        end
    end

    // Offer the lanes three candidates for the block maximum
    // The first group of a block requantizes in the cycle after the last
    // group's pair is registered, so the last compare of the maximum is done
    // here and each lane subtracts from every candidate in parallel. Later
    // groups see the held maximum in all three places.
    wire       fuse = pair_valid && pair_last;
    reg  [7:0] held_max;
    reg        held_bad;

    assign k_cand = fuse ? {pair_low, pair_high, acc_max} : {3{held_max}};
    assign k_bad = fuse ? (acc_bad | pair_bad) : held_bad;

    wire a_over_b = (k_cand[7:0] >= k_cand[15:8]);
    wire a_over_c = (k_cand[7:0] >= k_cand[23:16]);
    wire b_over_c = (k_cand[15:8] >= k_cand[23:16]);

    assign k_pick[0] = a_over_b && a_over_c;
    assign k_pick[1] = !a_over_b && b_over_c;
    assign k_pick[2] = !k_pick[0] && !k_pick[1];

    wire [7:0] block_max = ({8{k_pick[0]}} & k_cand[7:0]) | ({8{k_pick[1]}} & k_cand[15:8]) | ({8{k_pick[2]}} & k_cand[23:16]);

    always @(posedge clk) begin
        if (fuse) begin
            held_max <= block_max;
            held_bad <= acc_bad | pair_bad;
        end
    end

    // Form the scale to go out with the elements
    reg [7:0] scale_max;
    reg       scale_bad;

    always @(posedge clk) begin
        scale_max <= block_max;
        scale_bad <= k_bad;
        q_scale <= scale_bad ? 8'hFF : (scale_max - 8'd8);
    end

endmodule
