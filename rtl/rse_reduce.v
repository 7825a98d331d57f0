// Reduction lanes and block scale

module rse_reduce #(
    parameter LANES = 16,
    parameter TAG_W = 8,
    parameter IDX_W = (LANES == 16) ? 2 : 3
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                grp_valid,
    input  wire [IDX_W-1:0]    grp_index,
    input  wire [LANES*8-1:0]  grp_elems,
    input  wire [7:0]          grp_scale,
    input  wire [LANES*32-1:0] grp_stage,
    input  wire                grp_first_hop,
    input  wire                grp_last_hop,
    input  wire                grp_reseed,
    input  wire [31:0]         grp_seed,
    input  wire [TAG_W-1:0]    grp_tag,

    output wire                q_valid,
    output wire [IDX_W-1:0]    q_index,
    output wire [LANES*8-1:0]  q_elems,
    output wire [7:0]          q_scale,
    output wire [TAG_W-1:0]    q_tag,

    output wire                r_valid,
    output wire [IDX_W-1:0]    r_index,
    output wire [LANES*16-1:0] r_data,
    output wire [TAG_W-1:0]    r_tag
);

    // Pipeline depths
    // The sum is ready after SUM_STAGE cycles. Every group then waits in its
    // lane until the last group of its block has been reduced, so LAT_Q is 11
    // cycles at 16 lanes and 13 at 8. LAT_R is 5 more.
    localparam GROUPS_PER_BLOCK = 32 / LANES;
    localparam SUM_STAGE = 7;
    localparam LAT_Q = SUM_STAGE + GROUPS_PER_BLOCK + 2;
    localparam LAT_R = LAT_Q + 5;
    localparam QUANT_STAGE = LAT_Q - 1;
    localparam HOLD = GROUPS_PER_BLOCK;

    // Carry the group sideband along the lanes
    reg [LAT_R-1:0]       valid_line;
    reg [LAT_R*IDX_W-1:0] index_line;
    reg [LAT_R*TAG_W-1:0] tag_line;
    reg [QUANT_STAGE-1:0] last_line;
    reg [QUANT_STAGE-1:0] reseed_line;

    always @(posedge clk) begin
        if (!rst_n)
            valid_line <= {LAT_R{1'b0}};
        else
            valid_line <= {valid_line[LAT_R-2:0], grp_valid};
    end

    always @(posedge clk) begin
        index_line <= {index_line[(LAT_R-1)*IDX_W-1:0], grp_index};
        tag_line <= {tag_line[(LAT_R-1)*TAG_W-1:0], grp_tag};
        last_line <= {last_line[QUANT_STAGE-2:0], grp_last_hop};
        reseed_line <= {reseed_line[QUANT_STAGE-2:0], grp_valid & grp_reseed};
    end

    wire             sum_valid = valid_line[SUM_STAGE-1];
    wire [IDX_W-1:0] sum_index = index_line[SUM_STAGE*IDX_W-1 -: IDX_W];
    wire             quant_valid = valid_line[QUANT_STAGE-1];
    wire             quant_reseed = reseed_line[QUANT_STAGE-1];
    wire             quant_last = last_line[QUANT_STAGE-1];

    // Queue the seeds until the lanes requantize
    // A reseed comes at most once a flit (every 4 groups at 16 lanes) and
    // waits QUANT_STAGE cycles, so three slots hold every seed on its way in
    // place of a full delay line. Three also cover 8 lanes.
    localparam [1:0] LAST_SEED_SLOT = 2'd2;

    reg [31:0] seed_slot [0:2];
    reg [1:0]  seed_write;
    reg [1:0]  seed_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_write <= 2'd0;
            seed_read <= 2'd0;
        end else begin
            if (grp_valid && grp_reseed)
                seed_write <= (seed_write == LAST_SEED_SLOT) ? 2'd0 : seed_write + 2'd1;
            if (quant_reseed)
                seed_read <= (seed_read == LAST_SEED_SLOT) ? 2'd0 : seed_read + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (grp_valid && grp_reseed)
            seed_slot[seed_write] <= grp_seed;
    end

    // Select the slot by value, so that no read can pass the end of the array
    wire [31:0] quant_seed = (seed_read == 2'd2) ? seed_slot[2] : ((seed_read == 2'd1) ? seed_slot[1] : seed_slot[0]);

    // Lanes
    wire [LANES*8-1:0] sum_exps;
    wire [23:0]        k_cand;
    wire [2:0]         k_pick;
    wire               k_bad;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rse_lane #(
                .LANE_INDEX(lane),
                .HOLD(HOLD)
            ) u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .in_elem(grp_elems[8*lane +: 8]),
                .in_scale(grp_scale),
                .in_first_hop(grp_first_hop),
                .in_shard(grp_stage[16*lane +: 16]),
                .in_resid(grp_stage[LANES*16 + 16*lane +: 16]),
                .sum_exp(sum_exps[8*lane +: 8]),
                .k_cand(k_cand),
                .k_pick(k_pick),
                .k_bad(k_bad),
                .rq_valid(quant_valid),
                .rq_reseed(quant_reseed),
                .rq_seed(quant_seed),
                .rq_last_hop(quant_last),
                .q_elem(q_elems[8*lane +: 8]),
                .r_value(r_data[16*lane +: 16])
            );
        end
    endgenerate

    // Block scale
    rse_block_scale #(
        .LANES(LANES),
        .IDX_W(IDX_W)
    ) u_block_scale (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(sum_valid),
        .in_index(sum_index),
        .in_exp(sum_exps),
        .k_cand(k_cand),
        .k_pick(k_pick),
        .k_bad(k_bad),
        .q_scale(q_scale)
    );

    // Outputs
    assign q_valid = valid_line[LAT_Q-1];
    assign q_index = index_line[LAT_Q*IDX_W-1 -: IDX_W];
    assign q_tag = tag_line[LAT_Q*TAG_W-1 -: TAG_W];
    assign r_valid = valid_line[LAT_R-1];
    assign r_index = index_line[LAT_R*IDX_W-1 -: IDX_W];
    assign r_tag = tag_line[LAT_R*TAG_W-1 -: TAG_W];

endmodule
