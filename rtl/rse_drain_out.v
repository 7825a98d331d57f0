// Drain word output

module rse_drain_out #(
    parameter LANES = 16,
    parameter TAG_W = 3,
    parameter IDX_W = (LANES == 16) ? 2 : 3
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                drain_credit,
    output reg  [4:0]          credits,
    input  wire                reserve_flit,
    input  wire                error_word,

    input  wire                grp_valid,
    output wire                idle,

    input  wire                r_valid,
    input  wire [IDX_W-1:0]    r_index,
    input  wire [LANES*16-1:0] r_data,
    input  wire [TAG_W-1:0]    r_tag,

    output reg                 drain_valid,
    output reg                 drain_end,
    output reg                 drain_error,
    output reg  [255:0]        drain_data
);

    localparam GROUPS = 64 / LANES;
    localparam WORD_GROUPS = 16 / LANES;
    localparam PART_W = (WORD_GROUPS > 1) ? $clog2(WORD_GROUPS) : 1;

    // Register the credit pulse
    reg credit_in;

    always @(posedge clk) begin
        if (!rst_n)
            credit_in <= 1'b0;
        else
            credit_in <= drain_credit;
    end

    // Count credits held; issue reserves four per flit and one per error word
    always @(posedge clk) begin
        if (!rst_n)
            credits <= 5'd0;
        else
            credits <= credits + {4'd0, credit_in} - {reserve_flit, 2'b00} - {4'd0, error_word};
    end

    // Track groups between issue and residual output
    reg [5:0] in_flight;

    always @(posedge clk) begin
        if (!rst_n)
            in_flight <= 6'd0;
        else
            in_flight <= in_flight + {5'd0, grp_valid} - {5'd0, r_valid};
    end

    assign idle = (in_flight == 6'd0) && !grp_valid;

    // Place each residual group in its drain word
    wire [PART_W-1:0] part = (WORD_GROUPS > 1) ? r_index[PART_W-1:0] : {PART_W{1'b0}};
    wire              word_done = r_valid && !r_tag[2] && (part == WORD_GROUPS - 1);
    wire              job_end = r_tag[1] && (r_index == GROUPS - 1);

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_end <= 1'b0;
            drain_error <= 1'b0;
        end else begin
            drain_valid <= word_done || error_word;
            drain_end <= (word_done && job_end) || error_word;
            drain_error <= error_word;
        end
    end

    always @(posedge clk) begin
        if (error_word)
            drain_data <= 256'd0;
        else if (r_valid && !r_tag[2])
            drain_data[LANES*16*part +: LANES*16] <= r_data;
    end

endmodule
