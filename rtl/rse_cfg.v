// Configuration registers

module rse_cfg #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [3:0]   cfg_addr,
    input  wire [127:0] cfg_wdata,
    output reg          cfg_ready,
    output reg          cfg_rvalid,
    output reg  [63:0]  cfg_rdata,

    output reg          issue_enable,

    output wire         desc_valid,
    output wire [15:0]  desc_job_id,
    output wire [15:0]  desc_length,
    output wire [1:0]   desc_hop,
    output wire [31:0]  desc_seed,
    output wire [39:0]  desc_user,
    output wire [47:0]  desc_later_job,
    output wire [2:0]   desc_later_valid,
    input  wire         desc_pop,

    input  wire         rx_locked,
    input  wire         down_ready,
    input  wire         job_active,
    input  wire [7:0]   tx_credits,
    input  wire [3:0]   tx_slots,
    input  wire [3:0]   rxq_count,
    input  wire [4:0]   drain_credits,

    input  wire         crc_error,
    input  wire         align_error,
    input  wire         seq_error,
    input  wire         tx_dropped,
    input  wire         job_done,
    input  wire         flit_issued
);

    localparam [3:0] ADDR_ID = 4'h0;
    localparam [3:0] ADDR_CONTROL = 4'h1;
    localparam [3:0] ADDR_STATUS = 4'h2;
    localparam [3:0] ADDR_DESCRIPTOR = 4'hF;
    localparam [63:0] ID_VALUE = 64'h5253_4500_0000_0000 | LANES;
    localparam DESC_W = 106;

    // Register the bus, with the ready level that met it
    reg         bus_valid;
    reg         bus_ready;
    reg         bus_write;
    reg [3:0]   bus_addr;
    reg [127:0] bus_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
            bus_ready <= 1'b0;
        end else begin
            bus_valid <= cfg_valid;
            bus_ready <= cfg_ready;
        end
    end

    always @(posedge clk) begin
        bus_write <= cfg_write;
        bus_addr <= cfg_addr;
        bus_wdata <= cfg_wdata;
    end

    wire taken = bus_valid && bus_ready;
    wire write_taken = taken && bus_write;
    wire read_taken = taken && !bus_write;
    wire desc_push = write_taken && (bus_addr == ADDR_DESCRIPTOR);

    // Pending descriptor FIFO
    reg [DESC_W-1:0] desc_entry [0:3];
    reg [1:0]        desc_wr_ptr;
    reg [1:0]        desc_rd_ptr;
    reg [2:0]        desc_count;

    wire [15:0] push_length = (bus_wdata[31:16] == 16'd0) ? 16'd1 : bus_wdata[31:16];
    wire [1:0]  push_hop = (bus_wdata[33:32] == 2'd3) ? 2'd2 : bus_wdata[33:32];
    wire [DESC_W-1:0] push_desc = {bus_wdata[111:72], bus_wdata[71:40], push_hop, push_length, bus_wdata[15:0]};

    always @(posedge clk) begin
        if (desc_push)
            desc_entry[desc_wr_ptr] <= push_desc;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_wr_ptr <= 2'd0;
            desc_rd_ptr <= 2'd0;
            desc_count <= 3'd0;
        end else begin
            desc_wr_ptr <= desc_wr_ptr + {1'b0, desc_push};
            desc_rd_ptr <= desc_rd_ptr + {1'b0, desc_pop};
            desc_count <= desc_count + {2'b0, desc_push} - {2'b0, desc_pop};
        end
    end

    wire [DESC_W-1:0] desc_head = desc_entry[desc_rd_ptr];

    assign desc_valid = (desc_count != 3'd0);
    assign desc_job_id = desc_head[15:0];
    assign desc_length = desc_head[31:16];
    assign desc_hop = desc_head[33:32];
    assign desc_seed = desc_head[65:34];
    assign desc_user = desc_head[105:66];

    // Job numbers of the descriptors behind the head
    genvar later;
    generate
        for (later = 1; later < 4; later = later + 1) begin : g_later
            localparam [1:0] OFFSET = later;
            wire [1:0] later_ptr = desc_rd_ptr + OFFSET;
            wire [DESC_W-1:0] later_entry = desc_entry[later_ptr];
            assign desc_later_job[16*(later-1) +: 16] = later_entry[15:0];
            assign desc_later_valid[later-1] = (desc_count > {1'b0, OFFSET});
        end
    endgenerate

    // Track the access being offered
    // An access that is not taken is offered again unchanged, though cfg_valid
    // may fall between offers, so one that is seen and not taken stays known
    // until it is taken.
    wire pin_descriptor = cfg_write && (cfg_addr == ADDR_DESCRIPTOR);
    wire pin_taken = cfg_valid && cfg_ready;
    wire pin_held = cfg_valid && !cfg_ready;
    reg  known;
    reg  known_descriptor;

    always @(posedge clk) begin
        if (!rst_n) begin
            known <= 1'b0;
            known_descriptor <= 1'b0;
        end else if (pin_held) begin
            known <= 1'b1;
            known_descriptor <= pin_descriptor;
        end else if (pin_taken) begin
            known <= 1'b0;
        end
    end

    // Decide ready from the access at the pins
    // Ready is a register, so it is decided a cycle ahead. Looking at the
    // access at the pins now lets a held access see ready at every offer once
    // its slot is free; deciding from the registered bus alone made ready
    // alternate, which an offer pattern of even period never met.
    wire [2:0] desc_held = desc_count + {2'b00, desc_push};
    wire [2:0] desc_slots = desc_held + {2'b00, pin_taken && pin_descriptor};
    wire       slot_free = (desc_slots < 3'd4);
    wire       next_known = pin_held || (known && !pin_taken);
    wire       next_descriptor = pin_held ? pin_descriptor : known_descriptor;

    always @(posedge clk) begin
        if (!rst_n)
            cfg_ready <= 1'b0;
        else
            cfg_ready <= (next_known && !next_descriptor) || slot_free;
    end

    // Control register
    reg clear_errors;

    wire control_write = write_taken && (bus_addr == ADDR_CONTROL);

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_enable <= 1'b0;
            clear_errors <= 1'b0;
        end else begin
            clear_errors <= control_write && bus_wdata[1];
            if (control_write)
                issue_enable <= bus_wdata[0];
        end
    end

    // Event counters, 32-bit saturating; the first four are error counters
    // An error counter clears from the registered flag and reads as 0 while
    // the flag is set, so a read in the cycle after the write returns 0. The
    // clear then reaches its 128 flops from a register, not from the decode
    // of the bus.
    wire [5:0]   events = {flit_issued, job_done, tx_dropped, seq_error, align_error, crc_error};
    wire [191:0] counters;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_counter
            reg  [31:0] count;
            wire        clears = (k < 4) && clear_errors;

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 32'd0;
                else if (clears)
                    count <= {31'd0, events[k]};
                else if (events[k] && (count != 32'hFFFF_FFFF))
                    count <= count + 32'd1;
            end

            assign counters[32*k +: 32] = clears ? 32'd0 : count;
        end
    endgenerate

    // Select read data
    wire [63:0] status = {24'd0, 3'd0, drain_credits, 4'd0, rxq_count, 4'd0, tx_slots,
                          tx_credits, 2'd0, desc_count, job_active, down_ready, rx_locked};
    reg  [63:0] read_select;
    reg         read_stage;

    always @(*) begin
        case (bus_addr)
            ADDR_ID: read_select = ID_VALUE;
            ADDR_CONTROL: read_select = {63'd0, issue_enable};
            ADDR_STATUS: read_select = status;
            4'h3: read_select = {32'd0, counters[31:0]};
            4'h4: read_select = {32'd0, counters[63:32]};
            4'h5: read_select = {32'd0, counters[95:64]};
            4'h6: read_select = {32'd0, counters[127:96]};
            4'h7: read_select = {32'd0, counters[159:128]};
            4'h8: read_select = {32'd0, counters[191:160]};
            default: read_select = 64'd0;
        endcase
    end

    // Return read data two cycles after the access is taken
    reg [63:0] read_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_stage <= 1'b0;
            cfg_rvalid <= 1'b0;
            read_hold <= 64'd0;
            cfg_rdata <= 64'd0;
        end else begin
            read_stage <= read_taken;
            cfg_rvalid <= read_stage;
            read_hold <= read_select;
            cfg_rdata <= read_hold;
        end
    end

endmodule
