// Pipeline registers

module rse_pipe #(
    parameter STAGES = 2,
    parameter WIDTH  = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    genvar stage;

    generate
        if (STAGES == 0) begin : g_wire
            assign q = d;
        end else begin : g_regs
            reg [WIDTH-1:0] pipe_q [0:STAGES-1];

            always @(posedge clk) begin
                pipe_q[0] <= d;
            end

            for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_stage
                always @(posedge clk) begin
                    pipe_q[stage] <= pipe_q[stage-1];
                end
            end

            assign q = pipe_q[STAGES-1];
        end
    endgenerate

endmodule
