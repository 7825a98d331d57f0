// Two-flop synchronizer

module rse_sync #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter FALLING_EDGE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    assign q = stage2;

    generate
        if (FALLING_EDGE) begin : g_falling
            always @(negedge clk) begin
                if (!rst_n) begin
                    stage1 <= RESET_VALUE;
                    stage2 <= RESET_VALUE;
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_rising
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1 <= RESET_VALUE;
                    stage2 <= RESET_VALUE;
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

endmodule
