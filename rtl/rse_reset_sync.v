// Core reset synchronizer

module rse_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    wire rst_sync_n;
    reg  [1:0] rst_pipe_n;

    rse_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .rst_n (1'b1),
        .d   (rst_in_n),
        .q   (rst_sync_n)
    );

    // Pipeline the synchronized reset toward the partitions
    always @(posedge clk) begin
        rst_pipe_n[0] <= rst_sync_n;
        rst_pipe_n[1] <= rst_pipe_n[0];
    end

    assign rst_out_n = rst_pipe_n[1];

endmodule
