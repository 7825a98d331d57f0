// CRC-32 over the flit payload

module rse_crc32 #(
    parameter DATA_BITS = 608,
    parameter FIRST_BIT = 0,
    parameter LAST_BIT  = DATA_BITS - 1,
    parameter WITH_INIT = 1
) (
    input  wire [DATA_BITS-1:0] data,
    output wire [31:0]          crc
);

    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    // Build the XOR matrix of the reflected CRC
    // Row j of the result holds the data bits that feed output bit j. The bits are taken in
    // order 0 upwards, which is the byte order and reflected bit order of the standard CRC-32.
    function [32*DATA_BITS-1:0] crc_matrix;
        input integer unused;
        reg   [32*DATA_BITS-1:0] rows;
        reg   [DATA_BITS-1:0]    feedback;
        integer bit_index;
        integer row;
        begin
            rows = {32*DATA_BITS{1'b0}};
            for (bit_index = 0; bit_index < DATA_BITS; bit_index = bit_index + 1) begin
                feedback = rows[DATA_BITS-1:0];
                feedback[bit_index] = ~feedback[bit_index];
                rows = rows >> DATA_BITS;
                for (row = 0; row < 32; row = row + 1)
                    if (POLYNOMIAL[row])
                        rows[row*DATA_BITS +: DATA_BITS] = rows[row*DATA_BITS +: DATA_BITS] ^ feedback;
            end
            crc_matrix = rows;
        end
    endfunction

    // Compute the constant part from the initial value and the final inversion
    function [31:0] crc_constant;
        input integer unused;
        reg   [31:0] state;
        integer bit_index;
        begin
            state = 32'hFFFFFFFF;
            for (bit_index = 0; bit_index < DATA_BITS; bit_index = bit_index + 1)
                state = (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'h0);
            crc_constant = ~state;
        end
    endfunction

    localparam [32*DATA_BITS-1:0] MATRIX = crc_matrix(0);
    localparam [31:0] CONSTANT = WITH_INIT ? crc_constant(0) : 32'h0;

    // Select the slice of data that this instance covers
    wire [DATA_BITS-1:0] slice_mask = ({DATA_BITS{1'b1}} >> (DATA_BITS - 1 - LAST_BIT + FIRST_BIT)) << FIRST_BIT;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_row
            assign crc[row] = ^(data & MATRIX[row*DATA_BITS +: DATA_BITS] & slice_mask) ^ CONSTANT[row];
        end
    endgenerate

endmodule
