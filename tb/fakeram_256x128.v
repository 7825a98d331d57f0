// Simulation model of fakeram_256x128

// A write replaces the addressed word. The read data is registered on the
// rising clock edge with ce_in and returns the word as it was before that
// edge (read-old on a write, as in the kit's model). With ce_in low, rd_out
// goes unknown at the next rising edge. An unknown we_in or addr_in with
// ce_in high corrupts the whole array.

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];

    integer word;

    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1) begin
                    mem[word] <= {128{1'bx}};
                end
                rd_out <= {128{1'bx}};
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
