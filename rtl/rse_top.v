// Reduce-scatter engine top level

module rse_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [33:0]  scan_in,
    output wire [33:0]  scan_out,

    input  wire         p0_rx_clk_0,
    input  wire         p0_rx_clk_1,
    input  wire         p0_rx_clk_2,
    input  wire         p0_rx_clk_3,
    input  wire [79:0]  p0_rx_data_0,
    input  wire [79:0]  p0_rx_data_1,
    input  wire [79:0]  p0_rx_data_2,
    input  wire [79:0]  p0_rx_data_3,
    input  wire         p0_rx_rst_n,
    input  wire         p0_tx_clk,
    output wire [79:0]  p0_tx_data_0,
    output wire [79:0]  p0_tx_data_1,
    output wire [79:0]  p0_tx_data_2,
    output wire [79:0]  p0_tx_data_3,
    input  wire         p0_tx_rst_n,
    output wire [1:0]   p0_rx_credit,
    input  wire [1:0]   p0_tx_credit,
    input  wire         p0_fill_valid,
    input  wire [511:0] p0_fill_data,
    output wire         p0_fill_ready,
    output wire         p0_drain_valid,
    output wire [255:0] p0_drain_data,
    input  wire         p0_drain_ready,

    input  wire         p1_rx_clk_0,
    input  wire         p1_rx_clk_1,
    input  wire         p1_rx_clk_2,
    input  wire         p1_rx_clk_3,
    input  wire [79:0]  p1_rx_data_0,
    input  wire [79:0]  p1_rx_data_1,
    input  wire [79:0]  p1_rx_data_2,
    input  wire [79:0]  p1_rx_data_3,
    input  wire         p1_rx_rst_n,
    input  wire         p1_tx_clk,
    output wire [79:0]  p1_tx_data_0,
    output wire [79:0]  p1_tx_data_1,
    output wire [79:0]  p1_tx_data_2,
    output wire [79:0]  p1_tx_data_3,
    input  wire         p1_tx_rst_n,
    output wire [1:0]   p1_rx_credit,
    input  wire [1:0]   p1_tx_credit,
    input  wire         p1_fill_valid,
    input  wire [511:0] p1_fill_data,
    output wire         p1_fill_ready,
    output wire         p1_drain_valid,
    output wire [255:0] p1_drain_data,
    input  wire         p1_drain_ready,

    input  wire         p2_rx_clk_0,
    input  wire         p2_rx_clk_1,
    input  wire         p2_rx_clk_2,
    input  wire         p2_rx_clk_3,
    input  wire [79:0]  p2_rx_data_0,
    input  wire [79:0]  p2_rx_data_1,
    input  wire [79:0]  p2_rx_data_2,
    input  wire [79:0]  p2_rx_data_3,
    input  wire         p2_rx_rst_n,
    input  wire         p2_tx_clk,
    output wire [79:0]  p2_tx_data_0,
    output wire [79:0]  p2_tx_data_1,
    output wire [79:0]  p2_tx_data_2,
    output wire [79:0]  p2_tx_data_3,
    input  wire         p2_tx_rst_n,
    output wire [1:0]   p2_rx_credit,
    input  wire [1:0]   p2_tx_credit,
    input  wire         p2_fill_valid,
    input  wire [511:0] p2_fill_data,
    output wire         p2_fill_ready,
    output wire         p2_drain_valid,
    output wire [255:0] p2_drain_data,
    input  wire         p2_drain_ready,

    input  wire         p3_rx_clk_0,
    input  wire         p3_rx_clk_1,
    input  wire         p3_rx_clk_2,
    input  wire         p3_rx_clk_3,
    input  wire [79:0]  p3_rx_data_0,
    input  wire [79:0]  p3_rx_data_1,
    input  wire [79:0]  p3_rx_data_2,
    input  wire [79:0]  p3_rx_data_3,
    input  wire         p3_rx_rst_n,
    input  wire         p3_tx_clk,
    output wire [79:0]  p3_tx_data_0,
    output wire [79:0]  p3_tx_data_1,
    output wire [79:0]  p3_tx_data_2,
    output wire [79:0]  p3_tx_data_3,
    input  wire         p3_tx_rst_n,
    output wire [1:0]   p3_rx_credit,
    input  wire [1:0]   p3_tx_credit,
    input  wire         p3_fill_valid,
    input  wire [511:0] p3_fill_data,
    output wire         p3_fill_ready,
    output wire         p3_drain_valid,
    output wire [255:0] p3_drain_data,
    input  wire         p3_drain_ready
);

    wire clk_top;
    wire rst_core_n;

    // Top clock root

    rse_clock_mux u_clock_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk_top)
    );

    // Core reset

    rse_reset_sync u_reset_sync (
        .clk       (clk_top),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rst_core_n)
    );

    // Top scan chains, connected by scan insertion

    assign scan_out[33:32] = 2'b00;

    // Port 0

    wire buf0_stage_req;
    wire buf0_stage_valid;
    wire buf0_stage_first;
    wire [511:0] buf0_stage_data;
    wire buf0_drain_valid;
    wire buf0_drain_end;
    wire buf0_drain_error;
    wire [255:0] buf0_drain_data;
    wire buf0_drain_credit;
    wire buf0_cfg_valid;
    wire buf0_cfg_write;
    wire [3:0] buf0_cfg_addr;
    wire [127:0] buf0_cfg_wdata;
    wire buf0_cfg_ready;
    wire buf0_cfg_rvalid;
    wire [63:0] buf0_cfg_rdata;

    rse_buffer #(.PIPE_STAGES(0)) u_buf0 (
        .clk             (clk_top),
        .rst_n           (rst_core_n),
        .fill_valid      (p0_fill_valid),
        .fill_data       (p0_fill_data),
        .fill_ready      (p0_fill_ready),
        .drain_out_valid (p0_drain_valid),
        .drain_out_data  (p0_drain_data),
        .drain_out_ready (p0_drain_ready),
        .stage_req       (buf0_stage_req),
        .stage_valid     (buf0_stage_valid),
        .stage_first     (buf0_stage_first),
        .stage_data      (buf0_stage_data),
        .drain_valid     (buf0_drain_valid),
        .drain_end       (buf0_drain_end),
        .drain_error     (buf0_drain_error),
        .drain_data      (buf0_drain_data),
        .drain_credit    (buf0_drain_credit),
        .cfg_valid       (buf0_cfg_valid),
        .cfg_write       (buf0_cfg_write),
        .cfg_addr        (buf0_cfg_addr),
        .cfg_wdata       (buf0_cfg_wdata),
        .cfg_ready       (buf0_cfg_ready),
        .cfg_rvalid      (buf0_cfg_rvalid),
        .cfg_rdata       (buf0_cfg_rdata)
    );

    rse_port u_port0 (
        .core_clk     (core_clk),
        .core_rst_n   (rst_core_n),
        .rx_clk_0     (p0_rx_clk_0),
        .rx_clk_1     (p0_rx_clk_1),
        .rx_clk_2     (p0_rx_clk_2),
        .rx_clk_3     (p0_rx_clk_3),
        .rx_data_0    (p0_rx_data_0),
        .rx_data_1    (p0_rx_data_1),
        .rx_data_2    (p0_rx_data_2),
        .rx_data_3    (p0_rx_data_3),
        .rx_rst_n     (p0_rx_rst_n),
        .rx_credit    (p0_rx_credit),
        .tx_clk       (p0_tx_clk),
        .tx_data_0    (p0_tx_data_0),
        .tx_data_1    (p0_tx_data_1),
        .tx_data_2    (p0_tx_data_2),
        .tx_data_3    (p0_tx_data_3),
        .tx_rst_n     (p0_tx_rst_n),
        .tx_credit    (p0_tx_credit),
        .stage_req    (buf0_stage_req),
        .stage_valid  (buf0_stage_valid),
        .stage_first  (buf0_stage_first),
        .stage_data   (buf0_stage_data),
        .drain_valid  (buf0_drain_valid),
        .drain_end    (buf0_drain_end),
        .drain_error  (buf0_drain_error),
        .drain_data   (buf0_drain_data),
        .drain_credit (buf0_drain_credit),
        .cfg_valid    (buf0_cfg_valid),
        .cfg_write    (buf0_cfg_write),
        .cfg_addr     (buf0_cfg_addr),
        .cfg_wdata    (buf0_cfg_wdata),
        .cfg_ready    (buf0_cfg_ready),
        .cfg_rvalid   (buf0_cfg_rvalid),
        .cfg_rdata    (buf0_cfg_rdata),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    // Port 1

    wire buf1_stage_req;
    wire buf1_stage_valid;
    wire buf1_stage_first;
    wire [511:0] buf1_stage_data;
    wire buf1_drain_valid;
    wire buf1_drain_end;
    wire buf1_drain_error;
    wire [255:0] buf1_drain_data;
    wire buf1_drain_credit;
    wire buf1_cfg_valid;
    wire buf1_cfg_write;
    wire [3:0] buf1_cfg_addr;
    wire [127:0] buf1_cfg_wdata;
    wire buf1_cfg_ready;
    wire buf1_cfg_rvalid;
    wire [63:0] buf1_cfg_rdata;

    rse_buffer #(.PIPE_STAGES(0)) u_buf1 (
        .clk             (clk_top),
        .rst_n           (rst_core_n),
        .fill_valid      (p1_fill_valid),
        .fill_data       (p1_fill_data),
        .fill_ready      (p1_fill_ready),
        .drain_out_valid (p1_drain_valid),
        .drain_out_data  (p1_drain_data),
        .drain_out_ready (p1_drain_ready),
        .stage_req       (buf1_stage_req),
        .stage_valid     (buf1_stage_valid),
        .stage_first     (buf1_stage_first),
        .stage_data      (buf1_stage_data),
        .drain_valid     (buf1_drain_valid),
        .drain_end       (buf1_drain_end),
        .drain_error     (buf1_drain_error),
        .drain_data      (buf1_drain_data),
        .drain_credit    (buf1_drain_credit),
        .cfg_valid       (buf1_cfg_valid),
        .cfg_write       (buf1_cfg_write),
        .cfg_addr        (buf1_cfg_addr),
        .cfg_wdata       (buf1_cfg_wdata),
        .cfg_ready       (buf1_cfg_ready),
        .cfg_rvalid      (buf1_cfg_rvalid),
        .cfg_rdata       (buf1_cfg_rdata)
    );

    rse_port u_port1 (
        .core_clk     (core_clk),
        .core_rst_n   (rst_core_n),
        .rx_clk_0     (p1_rx_clk_0),
        .rx_clk_1     (p1_rx_clk_1),
        .rx_clk_2     (p1_rx_clk_2),
        .rx_clk_3     (p1_rx_clk_3),
        .rx_data_0    (p1_rx_data_0),
        .rx_data_1    (p1_rx_data_1),
        .rx_data_2    (p1_rx_data_2),
        .rx_data_3    (p1_rx_data_3),
        .rx_rst_n     (p1_rx_rst_n),
        .rx_credit    (p1_rx_credit),
        .tx_clk       (p1_tx_clk),
        .tx_data_0    (p1_tx_data_0),
        .tx_data_1    (p1_tx_data_1),
        .tx_data_2    (p1_tx_data_2),
        .tx_data_3    (p1_tx_data_3),
        .tx_rst_n     (p1_tx_rst_n),
        .tx_credit    (p1_tx_credit),
        .stage_req    (buf1_stage_req),
        .stage_valid  (buf1_stage_valid),
        .stage_first  (buf1_stage_first),
        .stage_data   (buf1_stage_data),
        .drain_valid  (buf1_drain_valid),
        .drain_end    (buf1_drain_end),
        .drain_error  (buf1_drain_error),
        .drain_data   (buf1_drain_data),
        .drain_credit (buf1_drain_credit),
        .cfg_valid    (buf1_cfg_valid),
        .cfg_write    (buf1_cfg_write),
        .cfg_addr     (buf1_cfg_addr),
        .cfg_wdata    (buf1_cfg_wdata),
        .cfg_ready    (buf1_cfg_ready),
        .cfg_rvalid   (buf1_cfg_rvalid),
        .cfg_rdata    (buf1_cfg_rdata),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    // Port 2

    wire buf2_stage_req;
    wire buf2_stage_valid;
    wire buf2_stage_first;
    wire [511:0] buf2_stage_data;
    wire buf2_drain_valid;
    wire buf2_drain_end;
    wire buf2_drain_error;
    wire [255:0] buf2_drain_data;
    wire buf2_drain_credit;
    wire buf2_cfg_valid;
    wire buf2_cfg_write;
    wire [3:0] buf2_cfg_addr;
    wire [127:0] buf2_cfg_wdata;
    wire buf2_cfg_ready;
    wire buf2_cfg_rvalid;
    wire [63:0] buf2_cfg_rdata;

    rse_buffer #(.PIPE_STAGES(0)) u_buf2 (
        .clk             (clk_top),
        .rst_n           (rst_core_n),
        .fill_valid      (p2_fill_valid),
        .fill_data       (p2_fill_data),
        .fill_ready      (p2_fill_ready),
        .drain_out_valid (p2_drain_valid),
        .drain_out_data  (p2_drain_data),
        .drain_out_ready (p2_drain_ready),
        .stage_req       (buf2_stage_req),
        .stage_valid     (buf2_stage_valid),
        .stage_first     (buf2_stage_first),
        .stage_data      (buf2_stage_data),
        .drain_valid     (buf2_drain_valid),
        .drain_end       (buf2_drain_end),
        .drain_error     (buf2_drain_error),
        .drain_data      (buf2_drain_data),
        .drain_credit    (buf2_drain_credit),
        .cfg_valid       (buf2_cfg_valid),
        .cfg_write       (buf2_cfg_write),
        .cfg_addr        (buf2_cfg_addr),
        .cfg_wdata       (buf2_cfg_wdata),
        .cfg_ready       (buf2_cfg_ready),
        .cfg_rvalid      (buf2_cfg_rvalid),
        .cfg_rdata       (buf2_cfg_rdata)
    );

    rse_port u_port2 (
        .core_clk     (core_clk),
        .core_rst_n   (rst_core_n),
        .rx_clk_0     (p2_rx_clk_0),
        .rx_clk_1     (p2_rx_clk_1),
        .rx_clk_2     (p2_rx_clk_2),
        .rx_clk_3     (p2_rx_clk_3),
        .rx_data_0    (p2_rx_data_0),
        .rx_data_1    (p2_rx_data_1),
        .rx_data_2    (p2_rx_data_2),
        .rx_data_3    (p2_rx_data_3),
        .rx_rst_n     (p2_rx_rst_n),
        .rx_credit    (p2_rx_credit),
        .tx_clk       (p2_tx_clk),
        .tx_data_0    (p2_tx_data_0),
        .tx_data_1    (p2_tx_data_1),
        .tx_data_2    (p2_tx_data_2),
        .tx_data_3    (p2_tx_data_3),
        .tx_rst_n     (p2_tx_rst_n),
        .tx_credit    (p2_tx_credit),
        .stage_req    (buf2_stage_req),
        .stage_valid  (buf2_stage_valid),
        .stage_first  (buf2_stage_first),
        .stage_data   (buf2_stage_data),
        .drain_valid  (buf2_drain_valid),
        .drain_end    (buf2_drain_end),
        .drain_error  (buf2_drain_error),
        .drain_data   (buf2_drain_data),
        .drain_credit (buf2_drain_credit),
        .cfg_valid    (buf2_cfg_valid),
        .cfg_write    (buf2_cfg_write),
        .cfg_addr     (buf2_cfg_addr),
        .cfg_wdata    (buf2_cfg_wdata),
        .cfg_ready    (buf2_cfg_ready),
        .cfg_rvalid   (buf2_cfg_rvalid),
        .cfg_rdata    (buf2_cfg_rdata),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    // Port 3

    wire buf3_stage_req;
    wire buf3_stage_valid;
    wire buf3_stage_first;
    wire [511:0] buf3_stage_data;
    wire buf3_drain_valid;
    wire buf3_drain_end;
    wire buf3_drain_error;
    wire [255:0] buf3_drain_data;
    wire buf3_drain_credit;
    wire buf3_cfg_valid;
    wire buf3_cfg_write;
    wire [3:0] buf3_cfg_addr;
    wire [127:0] buf3_cfg_wdata;
    wire buf3_cfg_ready;
    wire buf3_cfg_rvalid;
    wire [63:0] buf3_cfg_rdata;
    wire port3_rst_n;
    wire port3_stage_req;
    wire port3_stage_valid;
    wire port3_stage_first;
    wire [511:0] port3_stage_data;
    wire port3_drain_valid;
    wire port3_drain_end;
    wire port3_drain_error;
    wire [255:0] port3_drain_data;
    wire port3_drain_credit;
    wire port3_cfg_valid;
    wire port3_cfg_write;
    wire [3:0] port3_cfg_addr;
    wire [127:0] port3_cfg_wdata;
    wire port3_cfg_ready;
    wire port3_cfg_rvalid;
    wire [63:0] port3_cfg_rdata;

    rse_buffer #(.PIPE_STAGES(2)) u_buf3 (
        .clk             (clk_top),
        .rst_n           (rst_core_n),
        .fill_valid      (p3_fill_valid),
        .fill_data       (p3_fill_data),
        .fill_ready      (p3_fill_ready),
        .drain_out_valid (p3_drain_valid),
        .drain_out_data  (p3_drain_data),
        .drain_out_ready (p3_drain_ready),
        .stage_req       (buf3_stage_req),
        .stage_valid     (buf3_stage_valid),
        .stage_first     (buf3_stage_first),
        .stage_data      (buf3_stage_data),
        .drain_valid     (buf3_drain_valid),
        .drain_end       (buf3_drain_end),
        .drain_error     (buf3_drain_error),
        .drain_data      (buf3_drain_data),
        .drain_credit    (buf3_drain_credit),
        .cfg_valid       (buf3_cfg_valid),
        .cfg_write       (buf3_cfg_write),
        .cfg_addr        (buf3_cfg_addr),
        .cfg_wdata       (buf3_cfg_wdata),
        .cfg_ready       (buf3_cfg_ready),
        .cfg_rvalid      (buf3_cfg_rvalid),
        .cfg_rdata       (buf3_cfg_rdata)
    );

    // Port 3 pipeline under the notch
    // The reset rides with the staging, drain and configuration traffic, so
    // that port 3 and its buffer leave reset as the other pairs do.

    rse_pipe #(.STAGES(2), .WIDTH(1)) u_pipe3_reset (
        .clk (clk_top),
        .d   (rst_core_n),
        .q   (port3_rst_n)
    );

    rse_pipe #(.STAGES(2), .WIDTH(514)) u_pipe3_stage (
        .clk (clk_top),
        .d   ({buf3_stage_valid, buf3_stage_first, buf3_stage_data}),
        .q   ({port3_stage_valid, port3_stage_first, port3_stage_data})
    );

    rse_pipe #(.STAGES(2), .WIDTH(1)) u_pipe3_request (
        .clk (clk_top),
        .d   (port3_stage_req),
        .q   (buf3_stage_req)
    );

    rse_pipe #(.STAGES(2), .WIDTH(259)) u_pipe3_drain (
        .clk (clk_top),
        .d   ({port3_drain_valid, port3_drain_end, port3_drain_error, port3_drain_data}),
        .q   ({buf3_drain_valid, buf3_drain_end, buf3_drain_error, buf3_drain_data})
    );

    rse_pipe #(.STAGES(2), .WIDTH(1)) u_pipe3_credit (
        .clk (clk_top),
        .d   (buf3_drain_credit),
        .q   (port3_drain_credit)
    );

    rse_pipe #(.STAGES(2), .WIDTH(134)) u_pipe3_cfg_request (
        .clk (clk_top),
        .d   ({buf3_cfg_valid, buf3_cfg_write, buf3_cfg_addr, buf3_cfg_wdata}),
        .q   ({port3_cfg_valid, port3_cfg_write, port3_cfg_addr, port3_cfg_wdata})
    );

    rse_pipe #(.STAGES(2), .WIDTH(66)) u_pipe3_cfg_response (
        .clk (clk_top),
        .d   ({port3_cfg_ready, port3_cfg_rvalid, port3_cfg_rdata}),
        .q   ({buf3_cfg_ready, buf3_cfg_rvalid, buf3_cfg_rdata})
    );

    rse_port u_port3 (
        .core_clk     (core_clk),
        .core_rst_n   (port3_rst_n),
        .rx_clk_0     (p3_rx_clk_0),
        .rx_clk_1     (p3_rx_clk_1),
        .rx_clk_2     (p3_rx_clk_2),
        .rx_clk_3     (p3_rx_clk_3),
        .rx_data_0    (p3_rx_data_0),
        .rx_data_1    (p3_rx_data_1),
        .rx_data_2    (p3_rx_data_2),
        .rx_data_3    (p3_rx_data_3),
        .rx_rst_n     (p3_rx_rst_n),
        .rx_credit    (p3_rx_credit),
        .tx_clk       (p3_tx_clk),
        .tx_data_0    (p3_tx_data_0),
        .tx_data_1    (p3_tx_data_1),
        .tx_data_2    (p3_tx_data_2),
        .tx_data_3    (p3_tx_data_3),
        .tx_rst_n     (p3_tx_rst_n),
        .tx_credit    (p3_tx_credit),
        .stage_req    (port3_stage_req),
        .stage_valid  (port3_stage_valid),
        .stage_first  (port3_stage_first),
        .stage_data   (port3_stage_data),
        .drain_valid  (port3_drain_valid),
        .drain_end    (port3_drain_end),
        .drain_error  (port3_drain_error),
        .drain_data   (port3_drain_data),
        .drain_credit (port3_drain_credit),
        .cfg_valid    (port3_cfg_valid),
        .cfg_write    (port3_cfg_write),
        .cfg_addr     (port3_cfg_addr),
        .cfg_wdata    (port3_cfg_wdata),
        .cfg_ready    (port3_cfg_ready),
        .cfg_rvalid   (port3_cfg_rvalid),
        .cfg_rdata    (port3_cfg_rdata),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

endmodule
