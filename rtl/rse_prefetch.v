// Staging prefetch queue

module rse_prefetch #(
    parameter DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    output reg          stage_req,
    input  wire         stage_valid,
    input  wire         stage_first,
    input  wire [511:0] stage_data,

    output reg  [4:0]   pf_count,
    output wire [511:0] pf_word,
    output wire         pf_first,
    input  wire         pf_pop
);

    localparam PTR_W = $clog2(DEPTH);
    localparam ENTRY_W = 512;

    // Register the staging port
    reg         in_valid;
    reg         in_first;
    reg [511:0] in_data;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= stage_valid;
    end

    always @(posedge clk) begin
        in_first <= stage_first;
        in_data <= stage_data;
    end

    // Request while requested plus held words stay within DEPTH. A popped
    // word returns its room a cycle late, which keeps pf_pop off this path.
    reg        request_room_back;
    reg  [4:0] request_room;
    wire       request = (request_room != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            request_room <= DEPTH;
            request_room_back <= 1'b0;
            stage_req <= 1'b0;
        end else begin
            request_room <= request_room - {4'd0, request} + {4'd0, request_room_back};
            request_room_back <= pf_pop;
            stage_req <= request;
        end
    end

    // Pointers and occupancy, with pf_pop as the last select
    reg [PTR_W-1:0] write_ptr;
    reg [PTR_W-1:0] read_ptr;

    wire [PTR_W-1:0] read_ptr_next = read_ptr + 1'b1;
    wire [4:0]       count_filled = pf_count + {4'd0, in_valid};
    wire [4:0]       count_drained = pf_count + {4'd0, in_valid} - 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {PTR_W{1'b0}};
            read_ptr <= {PTR_W{1'b0}};
            pf_count <= 5'd0;
        end else begin
            write_ptr <= write_ptr + {{(PTR_W-1){1'b0}}, in_valid};
            read_ptr <= pf_pop ? read_ptr_next : read_ptr;
            pf_count <= pf_pop ? count_drained : count_filled;
        end
    end

    // Keep the first flags apart from the entries, so that the head's flag
    // comes through a narrow mux ahead of the issue decision
    reg [DEPTH-1:0] first_flags;

    always @(posedge clk) begin
        if (!rst_n)
            first_flags <= {DEPTH{1'b0}};
        else if (in_valid)
            first_flags[write_ptr] <= in_first;
    end

    // Entries as clock-gated register banks
    wire [DEPTH*ENTRY_W-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire               entry_clk;
            reg  [ENTRY_W-1:0] entry;

            rse_clock_gate u_gate (
                .clk        (clk),
                .enable     (in_valid && (write_ptr == i)),
                .test_enable(scan_en),
                .gclk       (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= in_data;
            end

            assign entries[i*ENTRY_W +: ENTRY_W] = entry;
        end
    endgenerate

    // Read the head
    assign pf_word = entries[read_ptr*ENTRY_W +: ENTRY_W];
    assign pf_first = first_flags[read_ptr];

endmodule
