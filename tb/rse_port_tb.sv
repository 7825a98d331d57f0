// Partition testbench of the configuration bus and the sequence check

`timescale 1ps / 1ps

module rse_port_tb;

`include "rse_numerics.svh"

  localparam int CREDITS = 12;
  localparam int DRAIN_POOL = 30;
  localparam int PREFETCH = 16;
  localparam int WORDS_PER_PERIOD = 127;
  localparam int LINK_HIGH = 752;
  localparam int LINK_LOW = 753;
  localparam int LEAD = 4;
  localparam int RING = 512;
  localparam int DRIVE_DELAY = 300;
  localparam int STAGE_LATENCY = 6;
  localparam int DRAIN_LATENCY = 4;
  localparam int CREDIT_DELAY = 8;

  localparam int HOP_FIRST = 0;
  localparam int HOP_MIDDLE = 1;
  localparam int HOP_LAST = 2;

  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_CRC_ERRORS = 4'h3;
  localparam logic [3:0] ADDR_ALIGN_ERRORS = 4'h4;
  localparam logic [3:0] ADDR_SEQ_ERRORS = 4'h5;
  localparam logic [3:0] ADDR_TX_DROPPED = 4'h6;
  localparam logic [3:0] ADDR_JOBS_DONE = 4'h7;
  localparam logic [3:0] ADDR_FLITS_ISSUED = 4'h8;
  localparam logic [3:0] ADDR_DESCRIPTOR = 4'hF;

  typedef struct packed {
    logic         write;
    logic [3:0]   address;
    logic [127:0] data;
    logic [31:0]  tag;
  } access_t;

  typedef struct packed {
    logic [3:0]  address;
    logic [31:0] edge_taken;
    logic [31:0] tag;
  } read_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         error;
  } drain_expect_t;

  typedef struct packed {
    logic [639:0] flit;
    logic         lenient;
  } tx_expect_t;

  typedef struct packed {
    logic [511:0] data;
    logic         first;
  } stage_word_t;

  typedef struct packed {
    logic [639:0] flit;
    logic [15:0]  job;
    logic [15:0]  index;
    logic         drop;
  } up_flit_t;

  typedef struct {
    int hop;
    int length;
    logic [15:0] id;
    logic [31:0] seed;
    logic [39:0] user;
    int crc_error_at;
    int bad_index_at;
    bit lenient;
  } job_t;

  // Run settings
  string test_name;
  int seed = 1;
  int core_period = 709;
  int failures = 0;
  bit quiet = 1;

  // Pins
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic rx_clk [4] = '{default: 0};
  logic [79:0] rx_data [4] = '{default: 0};
  logic rx_rst_n = 0;
  wire [1:0] rx_credit;
  logic tx_clk = 0;
  wire [79:0] tx_data [4];
  logic tx_rst_n = 0;
  logic [1:0] tx_credit = 2'b00;
  wire stage_req;
  logic stage_valid = 0;
  logic stage_first = 0;
  logic [511:0] stage_data = '0;
  wire drain_valid;
  wire drain_end;
  wire drain_error;
  wire [255:0] drain_data;
  logic drain_credit = 0;
  logic cfg_valid = 0;
  logic cfg_write = 0;
  logic [3:0] cfg_addr = '0;
  logic [127:0] cfg_wdata = '0;
  wire cfg_ready;
  wire cfg_rvalid;
  wire [63:0] cfg_rdata;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rse_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_data_0(rx_data[0]),
    .rx_data_1(rx_data[1]),
    .rx_data_2(rx_data[2]),
    .rx_data_3(rx_data[3]),
    .rx_rst_n(rx_rst_n),
    .rx_credit(rx_credit),
    .tx_clk(tx_clk),
    .tx_data_0(tx_data[0]),
    .tx_data_1(tx_data[1]),
    .tx_data_2(tx_data[2]),
    .tx_data_3(tx_data[3]),
    .tx_rst_n(tx_rst_n),
    .tx_credit(tx_credit),
    .stage_req(stage_req),
    .stage_valid(stage_valid),
    .stage_first(stage_first),
    .stage_data(stage_data),
    .drain_valid(drain_valid),
    .drain_end(drain_end),
    .drain_error(drain_error),
    .drain_data(drain_data),
    .drain_credit(drain_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Result
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("[%0t] ERROR: %s", $time, message);
    if (failures >= 60) finish_run();
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  initial begin
    #(100);
    forever begin
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      #(core_period - core_period / 2);
    end
  end

  // Lanes start at unrelated phases, and alternate lanes slip a picosecond every 200 cycles
  for (genvar l = 0; l < 4; l++) begin : g_rx_clock
    initial begin
      int cycle;
      #(17 + 347 * l + 61 * (l % 3));
      cycle = 0;
      forever begin
        rx_clk[l] = 1;
        #(LINK_HIGH);
        rx_clk[l] = 0;
        #(LINK_LOW);
        cycle++;
        if (cycle % 200 == 199 && l % 2 == 1) #1;
      end
    end
  end

  initial begin
    #(523);
    forever begin
      tx_clk = 1;
      #(LINK_HIGH);
      tx_clk = 0;
      #(LINK_LOW);
    end
  end

  // Count edges on the falling edge, so that every block reads one value at a rising edge
  int core_edge = 0;
  always @(negedge core_clk) core_edge++;

  // ------------------------------------------------------------------
  // Restart marker
  // ------------------------------------------------------------------
  function automatic logic [639:0] restart_marker(input bit named, input logic [15:0] job, input logic [15:0] index);
    logic [639:0] marker;
    marker = '0;
    marker[3:0] = 4'h2;
    if (named) begin
      marker[23:8] = job;
      marker[39:24] = index;
      marker[40] = 1'b1;
    end
    marker[111:80] = rse_numerics::flit_crc(marker);
    return marker;
  endfunction

  function automatic bit valid_marker(input logic [639:0] flit);
    logic [639:0] payload;
    payload = '0;
    payload[79:0] = flit[79:0];
    return flit[3:0] == 4'h2 && flit[7:4] == 4'h0 && flit[79:41] == '0 && flit[639:112] == '0
           && flit[111:80] == rse_numerics::flit_crc(payload);
  endfunction

  // ------------------------------------------------------------------
  // Upstream link: alignment words, then two words of a flit per slot
  // ------------------------------------------------------------------
  up_flit_t up_queue [$];
  logic [79:0] up_words [4][RING] = '{default: '{default: 0}};
  int up_word_count = 0;
  int up_period_start = 0;
  int up_zero_words = 0;
  int up_credits = 0;
  bit up_ready = 0;
  bit up_wait_low = 0;
  bit up_break_align [4] = '{default: 0};
  logic [79:0] up_align_flip [4] = '{default: '0};
  logic [639:0] up_current = '0;
  logic [639:0] up_idle_error = '0;
  logic [1:0] up_sync1 = 0;
  logic [1:0] up_sync2 = 0;
  int up_sent_edge = 0;
  int up_sent = 0;
  int up_sent_offset [int];
  int up_periods = 0;

  // The last data flit issued, sent or dropped, which the next restart marker names
  bit up_named = 0;
  logic [15:0] up_last_job = '0;
  logic [15:0] up_last_index = '0;
  bit up_marker_due = 0;
  int up_markers = 0;
  logic [639:0] up_last_marker = '0;
  int up_marker_edge = 0;

  // Bit that the link flips in the next restart marker, or -1; up_last_marker keeps the marker as sent
  int up_marker_hit = -1;

  // Lane 0 one word late, from the slot of data flit up_slip_from until the search after the next
  // alignment slot
  int up_slip_from = -1;
  bit up_slip = 0;
  int up_slip_left = -1;
  logic [79:0] up_lane0_previous = '0;

  task automatic up_send(input logic [639:0] flit);
    up_queue.push_back('{flit: flit, job: flit[23:8], index: flit[39:24], drop: 1'b0});
  endtask

  // A flit whose header the link corrupts after the upstream issued it as job's flit index
  task automatic up_send_hit(input logic [639:0] flit, input logic [15:0] job, input logic [15:0] index);
    up_queue.push_back('{flit: flit, job: job, index: index, drop: 1'b0});
  endtask

  // A flit that the upstream issues and then drops at its own transmit buffer
  task automatic up_send_dropped(input logic [639:0] flit);
    up_queue.push_back('{flit: flit, job: flit[23:8], index: flit[39:24], drop: 1'b1});
  endtask

  // Transmit reset of the upstream: zero words for the reset and one whole period, then a new
  // period. Its credits stay at 0 until it has seen ready low and rising again.
  task automatic up_transmit_reset();
    up_zero_words = 32 + WORDS_PER_PERIOD;
    up_credits = 0;
    up_wait_low = 1;
  endtask

  always @(posedge rx_clk[0]) begin
    int index;
    int position;
    int slot_word;
    logic [79:0] word [4];
    logic [79:0] late;
    up_flit_t entry;
    index = up_word_count % RING;
    if (up_zero_words > 0) begin
      up_zero_words--;
      if (up_zero_words == 0) up_period_start = up_word_count + 1;
      up_current = '0;
      up_marker_due = 0;
      for (int l = 0; l < 4; l++) word[l] = 80'd0;
    end else begin
      position = (up_word_count - up_period_start) % WORDS_PER_PERIOD;
      if (position == 0) begin
        for (int l = 0; l < 4; l++) begin
          word[l] = up_break_align[l] ? 80'd0 : ALIGN_WORD ^ up_align_flip[l];
          up_break_align[l] = 0;
          up_align_flip[l] = '0;
        end
        up_periods++;
        if (up_slip && up_slip_left < 0) up_slip_left = WORDS_PER_PERIOD / 2;
      end else begin
        slot_word = (position - 1) % 2;
        if (slot_word == 0) begin
          up_current = '0;
          if (up_marker_due) begin
            up_marker_due = 0;
            if (up_ready) begin
              up_last_marker = restart_marker(up_named, up_last_job, up_last_index);
              up_current = up_last_marker;
              up_marker_edge = core_edge;
              up_markers++;
              $display("[%0t] upstream restart marker, job %h flit %0d named %b", $time, up_last_job, up_last_index, up_named);
              if (up_marker_hit >= 0) begin
                up_current[up_marker_hit] = ~up_current[up_marker_hit];
                $display("[%0t] upstream restart marker hit on the link in bit %0d", $time, up_marker_hit);
                up_marker_hit = -1;
              end
            end
          end else if (up_ready && up_credits > 0 && up_queue.size() > 0) begin
            entry = up_queue.pop_front();
            up_named = 1;
            up_last_job = entry.job;
            up_last_index = entry.index;
            if (!entry.drop) begin
              up_current = entry.flit;
              up_credits--;
              up_sent++;
              up_sent_edge = core_edge;
              up_sent_offset[up_sent] = up_word_count - up_period_start;
              if (up_sent == up_slip_from) up_slip = 1;
            end
          end else if (up_idle_error != '0) begin
            up_current = up_idle_error;
            up_idle_error = '0;
          end
        end
        for (int l = 0; l < 4; l++) word[l] = up_current[160 * l + 80 * slot_word +: 80];
      end
    end

    // Delay lane 0 by one word while it slips, and drop the delayed word when the slip ends
    if (up_slip && up_slip_left == 0) begin
      up_slip = 0;
      up_slip_left = -1;
      up_slip_from = -1;
    end
    if (up_slip) begin
      late = up_lane0_previous;
      up_lane0_previous = word[0];
      word[0] = late;
      if (up_slip_left > 0) up_slip_left--;
    end else begin
      up_lane0_previous = word[0];
    end
    for (int l = 0; l < 4; l++) up_words[l][index] = word[l];
    up_word_count++;
  end

  for (genvar l = 0; l < 4; l++) begin : g_rx_lane
    int count = 0;
    always @(posedge rx_clk[l]) begin
      logic [79:0] word;
      word = (count >= LEAD) ? up_words[l][(count - LEAD) % RING] : 80'd0;
      count++;
      #(DRIVE_DELAY);
      rx_data[l] = word;
    end
  end

  // Upstream credit count, kept as a sending engine keeps it
  int credit_toggles = 0;
  int last_toggle_edge = 0;
  logic credit_last = 0;

  // Toggles count while ready is high, because a receive or core reset may clear bit 0 with no flit
  always @(posedge core_clk) begin
    logic [1:0] synced;
    if (!quiet && rx_credit[1] === 1'b1 && rx_credit[0] !== credit_last) begin
      credit_toggles++;
      last_toggle_edge = core_edge;
    end
    credit_last = rx_credit[0];
    synced = up_sync1;
    if (!synced[1]) up_wait_low = 0;
    if (synced[1] && !up_sync2[1]) begin
      up_credits = CREDITS;
      up_marker_due = 1;
    end
    if (!up_wait_low && up_sync2[1] && synced[1] && synced[0] != up_sync2[0]) up_credits++;
    if (up_credits > CREDITS) begin
      fail($sformatf("receive path returned more than %0d credits", CREDITS));
      up_credits = CREDITS;
    end
    up_sync2 = synced;
    up_sync1 = quiet ? 2'b00 : {rx_credit[1] === 1'b1, rx_credit[0] === 1'b1};
    up_ready = synced[1];
  end

  // ------------------------------------------------------------------
  // Downstream receiver of the transmit lanes
  // ------------------------------------------------------------------
  tx_expect_t exp_tx [$];
  bit down_locked = 0;
  bit down_hold = 0;
  bit down_withhold = 0;
  bit down_restart = 0;
  int down_position = 0;
  logic [79:0] down_word0 [4];
  int down_received = 0;
  int down_outstanding = 0;
  int tx_edge = 0;
  int down_credit_due [$];

  // The last transmitting flit that the port issued, received here or named by a marker
  bit down_named = 0;
  logic [15:0] down_last_job = '0;
  logic [15:0] down_last_index = '0;
  bit down_marker_due = 0;
  bit down_exact = 0;
  int down_ready_rises = 0;
  int down_markers = 0;
  logic [639:0] down_last_marker = '0;

  // Forget the record only while every domain of the port is in reset, as at power-on
  always @(posedge core_clk) begin
    if (!core_rst_n && !rx_rst_n && !tx_rst_n) down_named = 0;
  end

  // Check the first flit after a rise of ready. It names the last flit received, or a flit that
  // the port dropped after it, and the flit after the marker must then follow the named one.
  task automatic receive_marker(input logic [639:0] flit);
    int found;
    down_markers++;
    down_last_marker = flit;
    if (!down_marker_due) fail($sformatf("restart marker %h with no rise of downstream ready before it", flit[79:0]));
    down_marker_due = 0;
    if (!valid_marker(flit)) begin
      fail($sformatf("restart marker not valid: bits [111:0] %h", flit[111:0]));
      return;
    end
    if (!down_named) begin
      if (flit[40]) fail($sformatf("restart marker names job %h flit %0d before the port issued any transmitting flit",
                                   flit[23:8], flit[39:24]));
      else $display("[%0t] restart marker naming no flit", $time);
      return;
    end
    if (!flit[40]) begin
      fail($sformatf("restart marker names no flit, expected job %h flit %0d", down_last_job, down_last_index));
      return;
    end
    down_exact = 1;
    if (flit[23:8] == down_last_job && flit[39:24] == down_last_index) begin
      $display("[%0t] restart marker naming job %h flit %0d, the last flit received", $time, flit[23:8], flit[39:24]);
      return;
    end
    found = -1;
    foreach (exp_tx[k]) begin
      if (!exp_tx[k].lenient) break;
      if (exp_tx[k].flit[23:8] == flit[23:8] && exp_tx[k].flit[39:24] == flit[39:24]) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("restart marker names job %h flit %0d, expected job %h flit %0d or a flit dropped after it",
                     flit[23:8], flit[39:24], down_last_job, down_last_index));
      return;
    end
    repeat (found + 1) void'(exp_tx.pop_front());
    down_last_job = flit[23:8];
    down_last_index = flit[39:24];
    $display("[%0t] restart marker naming job %h flit %0d, dropped by the port with %0d flits before it", $time,
             flit[23:8], flit[39:24], found);
  endtask

  task automatic receive_flit(input logic [639:0] flit);
    int bit_index;
    if (flit == '0) return;
    if (flit[3:0] == 4'h2) begin
      receive_marker(flit);
      return;
    end
    if (down_marker_due) begin
      fail($sformatf("first flit after downstream ready rose is not a restart marker, header %h", flit[79:0]));
      down_marker_due = 0;
    end
    if (flit[3:0] != 4'h1) begin
      fail($sformatf("transmitted flit of type %h that is neither a data flit nor a restart marker", flit[3:0]));
      return;
    end

    // A flit cut by a reset of the port is expected only while its link restarts
    if (flit[639:608] != rse_numerics::flit_crc(flit) && down_restart) begin
      $display("[%0t] transmitted flit cut by the reset, header %h", $time, flit[79:0]);
      return;
    end
    if (flit[639:608] != rse_numerics::flit_crc(flit)) fail($sformatf("transmitted flit with a bad CRC-32, header %h", flit[79:0]));
    while (!down_exact && exp_tx.size() > 0 && exp_tx[0].lenient && exp_tx[0].flit != flit) void'(exp_tx.pop_front());
    down_exact = 0;
    if (exp_tx.size() == 0) begin
      fail($sformatf("unexpected transmitted flit, header %h", flit[79:0]));
    end else if (exp_tx[0].flit != flit) begin
      bit_index = 0;
      while (flit[bit_index] == exp_tx[0].flit[bit_index]) bit_index++;
      fail($sformatf("transmitted flit differs from bit %0d: header %h (expected %h), scales %h %h (expected %h %h)",
                     bit_index, flit[79:0], exp_tx[0].flit[79:0], flit[343:336], flit[607:600],
                     exp_tx[0].flit[343:336], exp_tx[0].flit[607:600]));
      void'(exp_tx.pop_front());
    end else begin
      $display("[%0t] transmitted job %h flit %0d", $time, flit[23:8], flit[39:24]);
      void'(exp_tx.pop_front());
    end
    down_received++;
    down_named = 1;
    down_last_job = flit[23:8];
    down_last_index = flit[39:24];

    // A receiver that is not ready drops the flit and owes no credit for it
    if (tx_credit[1]) begin
      down_outstanding++;
      if (down_outstanding > CREDITS) fail($sformatf("more than %0d flits in flight to the downstream receiver", CREDITS));
      down_credit_due.push_back(tx_edge + CREDIT_DELAY);
    end
  endtask

  always @(posedge tx_clk) begin
    logic [79:0] word [4];
    logic [639:0] flit;
    bit all_align;
    tx_edge++;
    all_align = 1;
    for (int l = 0; l < 4; l++) begin
      word[l] = tx_data[l];
      if (word[l] !== ALIGN_WORD) all_align = 0;
    end
    if (quiet) begin
      down_locked = 0;
    end else if (!down_locked) begin
      if (all_align) begin
        down_locked = 1;
        down_position = 0;
        down_restart = 0;
        $display("[%0t] downstream receiver locked", $time);
      end
    end else begin
      down_position++;
      if (down_position == WORDS_PER_PERIOD) begin
        down_position = 0;
        if (!all_align) begin
          if (down_restart) $display("[%0t] downstream receiver lost its lock at the port's link restart", $time);
          else fail("transmit alignment word missing at the end of a period");
          down_locked = 0;
        end
      end else if (down_position % 2 == 1) begin
        for (int l = 0; l < 4; l++) down_word0[l] = word[l];
      end else begin
        for (int l = 0; l < 4; l++) begin
          flit[160 * l +: 80] = down_word0[l];
          flit[160 * l + 80 +: 80] = word[l];
        end
        receive_flit(flit);
      end
    end

    // Ready follows the lock; owed credits are forgotten when it falls
    if (tx_credit[1] && (!down_locked || down_hold)) begin
      tx_credit[1] <= 0;
      down_credit_due.delete();
      down_outstanding = 0;
    end else if (!tx_credit[1] && down_locked && !down_hold) begin
      tx_credit[1] <= 1;
      down_outstanding = 0;
      down_marker_due = 1;
      down_ready_rises++;
    end else if (tx_credit[1] && !down_withhold && down_credit_due.size() > 0 && down_credit_due[0] <= tx_edge) begin
      void'(down_credit_due.pop_front());
      tx_credit[0] <= ~tx_credit[0];
      down_outstanding--;
    end
  end

  // ------------------------------------------------------------------
  // Staging words, returned in request order
  // ------------------------------------------------------------------
  stage_word_t stage_queue [$];
  int stage_return_edge [$];
  int stage_allowed = -1;
  int stage_due [$];
  bit stage_open = 0;
  int stage_returned = 0;

  always @(posedge core_clk) begin
    if (!quiet && stage_req === 1'b1) begin
      stage_due.push_back(core_edge + STAGE_LATENCY);
      if (stage_due.size() > PREFETCH) fail($sformatf("%0d staging words requested and not returned", stage_due.size()));
    end
    if (stage_open && stage_due.size() > 0 && stage_due[0] <= core_edge && stage_queue.size() > 0
        && (stage_allowed < 0 || stage_returned < stage_allowed)) begin
      void'(stage_due.pop_front());
      stage_valid <= 1;
      stage_first <= stage_queue[0].first;
      stage_data <= stage_queue[0].data;
      void'(stage_queue.pop_front());
      stage_return_edge.push_back(core_edge);
      stage_returned++;
    end else begin
      stage_valid <= 0;
      stage_first <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Drain credits and drain words
  // ------------------------------------------------------------------
  drain_expect_t exp_drain [$];
  int drain_grant_due [$];
  int drain_held = 0;
  int drain_words = 0;
  int error_drains = 0;
  int error_drain_edge = 0;

  always @(posedge core_clk) begin
    int element;
    if (!quiet) begin
      if ($isunknown(drain_valid)) fail("drain_valid unknown after reset");
      if (drain_valid === 1'b1) begin
        drain_words++;
        drain_held--;
        if (drain_error === 1'b1) begin
          error_drains++;
          error_drain_edge = core_edge;
        end
        if (drain_held < 0) fail("drain word sent without a drain credit");
        drain_grant_due.push_back(core_edge + DRAIN_LATENCY);
        if (exp_drain.size() == 0) begin
          fail($sformatf("unexpected drain word %h", drain_data[63:0]));
        end else begin
          if (exp_drain[0].data != drain_data || exp_drain[0].last != drain_end || exp_drain[0].error != drain_error) begin
            element = 0;
            while (element < 15 && drain_data[16 * element +: 16] == exp_drain[0].data[16 * element +: 16]) element++;
            fail($sformatf("drain word %0d element %0d: %h end %b error %b, expected %h end %b error %b", drain_words - 1,
                           element, drain_data[16 * element +: 16], drain_end, drain_error,
                           exp_drain[0].data[16 * element +: 16], exp_drain[0].last, exp_drain[0].error));
          end
          void'(exp_drain.pop_front());
        end
      end
    end
    if (!quiet && drain_grant_due.size() > 0 && drain_grant_due[0] <= core_edge) begin
      void'(drain_grant_due.pop_front());
      drain_held++;
      drain_credit <= 1;
    end else begin
      drain_credit <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Configuration bus: accesses offered in order, each held until taken
  // ------------------------------------------------------------------
  access_t cfg_queue [$];
  read_t read_queue [$];
  int offered_edge [int];
  int taken_edge [int];
  logic [63:0] read_value [int];
  int next_tag = 0;
  int descriptors_taken = 0;
  int offer_period = 1;
  int offer_phase = 0;

  always @(posedge core_clk) begin
    read_t read;
    if (!quiet && ($isunknown(cfg_ready) || $isunknown(cfg_rvalid))) fail("cfg_ready or cfg_rvalid unknown after reset");

    // Take the access on the bus
    if (cfg_valid && cfg_ready === 1'b1) begin
      taken_edge[int'(cfg_queue[0].tag)] = core_edge;
      if (!cfg_queue[0].write) read_queue.push_back('{address: cfg_queue[0].address, edge_taken: core_edge, tag: cfg_queue[0].tag});
      if (cfg_queue[0].write && cfg_queue[0].address == ADDR_DESCRIPTOR) descriptors_taken++;
      void'(cfg_queue.pop_front());
    end

    // Read data comes from the second edge after the edge that took the read
    if (!quiet && cfg_rvalid === 1'b1) begin
      if (read_queue.size() == 0) begin
        fail("read data with no read outstanding");
      end else begin
        read = read_queue.pop_front();
        if (core_edge - int'(read.edge_taken) != 3)
          fail($sformatf("read of address %h answered on edge %0d after the edge that took it", read.address,
                         core_edge - 1 - int'(read.edge_taken)));
        read_value[int'(read.tag)] = cfg_rdata;
      end
    end

    // Offer the next access, in every cycle or once in every offer_period cycles
    if (cfg_queue.size() > 0 && core_edge % offer_period == offer_phase) begin
      if (!offered_edge.exists(int'(cfg_queue[0].tag))) offered_edge[int'(cfg_queue[0].tag)] = core_edge + 1;
      cfg_valid <= 1;
      cfg_write <= cfg_queue[0].write;
      cfg_addr <= cfg_queue[0].address;
      cfg_wdata <= cfg_queue[0].data;
    end else begin
      cfg_valid <= 0;
    end
  end

  function automatic int cfg_push(input bit write, input logic [3:0] address, input logic [127:0] value);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = value;
    access.tag = next_tag;
    next_tag++;
    cfg_queue.push_back(access);
    return int'(access.tag);
  endfunction

  task automatic wait_taken(input int tag, input int limit, input string what);
    int waited;
    waited = 0;
    while (!taken_edge.exists(tag) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!taken_edge.exists(tag)) fail($sformatf("%s not taken within %0d cycles", what, limit));
  endtask

  // An access that is not a held descriptor write waits at most two cycles
  task automatic check_prompt(input int tag, input string what);
    int waited;
    waited = taken_edge[tag] - offered_edge[tag];
    if (waited > 2) fail($sformatf("%s waited %0d cycles with cfg_ready at 0", what, waited));
    else $display("[%0t] descriptors: %s taken after %0d cycles", $time, what, waited);
  endtask

  task automatic wait_read(input int tag, input string what, output logic [63:0] value);
    int waited;
    waited = 0;
    while (!read_value.exists(tag) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!read_value.exists(tag)) begin
      fail($sformatf("read of %s not answered", what));
      value = '0;
    end else begin
      value = read_value[tag];
    end
  endtask

  task automatic cfg_write_register(input logic [3:0] address, input logic [127:0] value);
    int tag;
    tag = cfg_push(1, address, value);
    wait_taken(tag, 2000, $sformatf("write of address %h", address));
  endtask

  task automatic cfg_read_register(input logic [3:0] address, output logic [63:0] value);
    int tag;
    tag = cfg_push(0, address, '0);
    wait_read(tag, $sformatf("address %h", address), value);
  endtask

  // Read STATUS and check the pending descriptor count
  task automatic read_status(output int pending);
    logic [63:0] status;
    cfg_read_register(ADDR_STATUS, status);
    pending = int'(status[5:3]);
    if (pending > 4) fail($sformatf("STATUS[5:3] reads %0d pending descriptors, more than 4", pending));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [63:0] value, input string name);
    logic [63:0] got;
    cfg_read_register(address, got);
    if (got !== value) fail($sformatf("%s reads %0d, expected %0d", name, got, value));
    else $display("[%0t]   %s = %0d", $time, name, got);
  endtask

  // ------------------------------------------------------------------
  // Jobs: stimulus and expected results
  // ------------------------------------------------------------------
  int job_serial = 0;

  function automatic logic [15:0] random_bf16();
    logic [7:0] exponent;
    if ($urandom_range(15) == 0) return 16'h0000;
    exponent = 8'(127 + $urandom_range(20) - 10);
    return {1'($urandom_range(1)), exponent, 7'($urandom_range(127))};
  endfunction

  function automatic logic [511:0] random_stage();
    logic [511:0] word;
    for (int j = 0; j < 32; j++) word[16 * j +: 16] = random_bf16();
    return word;
  endfunction

  function automatic logic [639:0] incoming_flit(input job_t job, input int index);
    logic [639:0] flit;
    logic [7:0] code;
    flit = '0;
    flit[79:0] = rse_numerics::make_header(job.id, index[15:0], 40'h5A_0F0F_1234 ^ {24'd0, job.id});
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 32; j++) begin
        code = 8'($urandom_range(255));
        if (code[6:0] == 7'h7F) code = 8'h7E;
        flit[80 + 264 * block + 8 * j +: 8] = code;
      end
      flit[80 + 264 * block + 256 +: 8] = 8'(121 + $urandom_range(12));
    end
    return rse_numerics::with_crc(flit);
  endfunction

  function automatic logic [127:0] descriptor(input job_t job);
    logic [127:0] value;
    value = '0;
    value[15:0] = job.id;
    value[31:16] = job.length[15:0];
    value[33:32] = job.hop[1:0];
    value[71:40] = job.seed;
    value[111:72] = job.user;
    return value;
  endfunction

  function automatic job_t new_job(input int hop, input int length);
    job_t job;
    job.hop = hop;
    job.length = length;
    job.id = 16'(16'h0A00 + job_serial);
    job.seed = $urandom();
    job.user = {$urandom(), 8'(job_serial)};
    job.crc_error_at = -1;
    job.bad_index_at = -1;
    job.lenient = 0;
    job_serial++;
    return job;
  endfunction

  // The flit that a middle hop sends for each flit it did not issue after ending with an error
  function automatic logic [639:0] poisoned_flit(input job_t job, input int index);
    logic [639:0] flit;
    flit = '0;
    flit[79:0] = rse_numerics::make_header(job.id, index[15:0], job.user);
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 32; j++) flit[80 + 264 * block + 8 * j +: 8] = 8'h7F;
      flit[80 + 264 * block + 256 +: 8] = 8'hFF;
    end
    return rse_numerics::with_crc(flit);
  endfunction

  // Queue a job's staging words and its expected results, for the flits that it takes. A job
  // that ends with an error at error_at drains one error word, and a middle hop then sends its
  // remaining flits poisoned.
  task automatic expect_job(input job_t job, input logic [639:0] in_flits[$], input int error_at);
    logic [511:0] stage[4];
    logic [31:0] lfsr[16];
    logic [639:0] in_flit;
    logic [639:0] out_flit;
    logic [255:0] drain[4];
    bit ended;
    ended = 0;
    for (int l = 0; l < 16; l++) lfsr[l] = rse_numerics::lfsr_seed(job.seed, l);
    for (int index = 0; index < job.length; index++) begin
      for (int g = 0; g < 4; g++) begin
        stage[g] = random_stage();
        stage_queue.push_back('{data: stage[g], first: index == 0 && g == 0});
      end
      if (index == error_at) begin
        exp_drain.push_back('{data: '0, last: 1, error: 1});
        ended = 1;
      end
      if (ended) begin
        if (job.hop == HOP_MIDDLE) exp_tx.push_back('{flit: poisoned_flit(job, index), lenient: job.lenient});
        continue;
      end
      in_flit = (job.hop == HOP_FIRST) ? '0 : in_flits[index];
      rse_numerics::reduce_flit(in_flit, stage, job.hop, lfsr, rse_numerics::make_header(job.id, index[15:0], job.user),
                                out_flit, drain);
      for (int g = 0; g < 4; g++) exp_drain.push_back('{data: drain[g], last: index == job.length - 1 && g == 3, error: 0});
      if (job.hop != HOP_LAST) exp_tx.push_back('{flit: out_flit, lenient: job.lenient});
    end
  endtask

  // Queue a job's staging words, its incoming flits and its expected results
  task automatic plan_job(input job_t job);
    logic [639:0] in_flits[$];
    logic [639:0] in_flit;
    for (int index = 0; index < job.length && job.hop != HOP_FIRST; index++) begin
      in_flit = incoming_flit(job, index);
      if (index == job.bad_index_at) in_flit = rse_numerics::with_crc({in_flit[639:40], in_flit[39:24] + 16'd1, in_flit[23:0]});
      if (index == job.crc_error_at) in_flit[80 + 8 * 5 + 2] = ~in_flit[80 + 8 * 5 + 2];
      in_flits.push_back(in_flit);
      up_send(in_flit);
    end
    expect_job(job, in_flits, job.bad_index_at);
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      wait_core(16);
      waited += 16;
      busy = exp_drain.size() > 0 || up_queue.size() > 0 || stage_queue.size() > 0;
      foreach (exp_tx[k]) if (!exp_tx[k].lenient) busy = 1;
    end while (busy && waited < limit);
    if (busy) begin
      fail($sformatf("%s did not finish within %0d cycles: %0d drain words, %0d flits, %0d staging words, %0d upstream flits left",
                     what, limit, exp_drain.size(), exp_tx.size(), stage_queue.size(), up_queue.size()));
    end
    exp_tx.delete();

    // Let the last credits return before the next step
    wait_core(40);
  endtask

  task automatic wait_link_ready(input int limit);
    int waited;
    waited = 0;
    while ((rx_credit[1] !== 1'b1 || tx_credit[1] !== 1'b1) && waited < limit) begin
      wait_core(4);
      waited += 4;
    end
    if (rx_credit[1] !== 1'b1) fail($sformatf("receive path not ready %0d cycles after reset", limit));
    if (tx_credit[1] !== 1'b1) fail($sformatf("downstream receiver not locked %0d cycles after reset", limit));
  endtask

  // Reset every domain for longer than its minimum, grant the drain pool and enable issue
  task automatic bring_up();
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    up_named = 0;
    wait_core(100);
    @(negedge core_clk);
    core_rst_n = 1;
    rx_rst_n = 1;
    tx_rst_n = 1;
    quiet = 0;
    stage_open = 1;
    wait_core(4);
    for (int k = 0; k < DRAIN_POOL; k++) drain_grant_due.push_back(core_edge + k);
    cfg_write_register(ADDR_CONTROL, 128'h1);
    wait_link_ready(1500);
    $display("[%0t] links up, issue enabled", $time);
  endtask

  // ------------------------------------------------------------------
  // descriptors: a fifth descriptor is held while four are pending
  // ------------------------------------------------------------------
  task automatic descriptor_round(input int round, input bit back_to_back, input bit fifth_after_start);
    job_t jobs[5];
    int tags[5];
    int pending;
    int tag;
    int status_tag;
    int words_before;
    logic [63:0] value;
    for (int k = 0; k < 5; k++) jobs[k] = new_job(HOP_FIRST, 2);
    stage_open = 0;
    for (int k = 0; k < 5; k++) plan_job(jobs[k]);
    descriptors_taken = 0;

    // Offer four, and the fifth either next or 60 cycles after the fourth
    for (int k = 0; k < 4; k++) tags[k] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[k]));
    if (back_to_back && !fifth_after_start) begin
      tags[4] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[4]));
      status_tag = cfg_push(0, ADDR_STATUS, '0);
      $display("[%0t] descriptors: round %0d, five descriptor writes offered in five consecutive cycles", $time, round);
    end
    wait_taken(tags[3], 50, "fourth descriptor write");

    if (!back_to_back) begin
      $display("[%0t] descriptors: round %0d, four pending, then a read and a CONTROL write", $time, round);
      tag = cfg_push(0, ADDR_STATUS, '0);
      wait_read(tag, "STATUS", value);
      check_prompt(tag, "STATUS read with four pending");
      if (value[5:3] != 4) fail($sformatf("STATUS[5:3] reads %0d with four descriptors written and no job started", value[5:3]));
      tag = cfg_push(1, ADDR_CONTROL, 128'h1);
      wait_taken(tag, 50, "CONTROL write with four pending");
      check_prompt(tag, "CONTROL write with four pending");
      expect_register(ADDR_CONTROL, 64'h1, "CONTROL");
      read_status(pending);
      if (pending != 4) fail($sformatf("STATUS[5:3] reads %0d after the CONTROL write, expected 4", pending));
      while (core_edge < taken_edge[tags[3]] + 60) @(posedge core_clk);
      if (!fifth_after_start) begin
        tags[4] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[4]));
        status_tag = cfg_push(0, ADDR_STATUS, '0);
        $display("[%0t] descriptors: round %0d, fifth descriptor write offered 60 cycles after the fourth", $time, round);
      end
    end

    // With no staging word returned, no job can start, so the fifth and the read behind it must wait
    if (!fifth_after_start) begin
      wait_core(200);
      if (descriptors_taken > 4) fail($sformatf("%0d descriptor writes taken with no job started", descriptors_taken));
      else $display("[%0t] descriptors: %0d taken, the fifth held for 200 cycles", $time, descriptors_taken);
      if (taken_edge.exists(status_tag)) fail("STATUS read behind the held descriptor write was taken first");
    end
    $display("[%0t] descriptors: staging words released", $time);
    words_before = drain_words;
    stage_open = 1;
    if (fifth_after_start) begin
      while (drain_words == words_before) @(posedge core_clk);
      tags[4] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[4]));
      status_tag = cfg_push(0, ADDR_STATUS, '0);
      $display("[%0t] descriptors: fifth descriptor write offered after the first job started", $time);
    end
    wait_taken(tags[4], 600, "fifth descriptor write");

    // The STATUS read behind the fifth write sees at most four pending
    wait_read(status_tag, "STATUS", value);
    $display("[%0t] descriptors: STATUS read behind the fifth write taken at edge %0d (fifth at %0d), %0d pending",
             $time, taken_edge[status_tag], taken_edge[tags[4]], value[5:3]);
    if (value[5:3] > 4) fail($sformatf("STATUS[5:3] reads %0d pending descriptors, more than 4", value[5:3]));

    // Every job must run with its own descriptor
    wait_idle(4000, $sformatf("descriptor round %0d", round));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d after every job ended", pending));
  endtask

  task automatic test_descriptors(input bit fifth_after_start);
    descriptor_round(1, 1, fifth_after_start);
    descriptor_round(2, 0, fifth_after_start);
    expect_register(ADDR_JOBS_DONE, 64'd10, "JOBS_DONE");
  endtask

  // ------------------------------------------------------------------
  // counters: CONTROL[1] clears the error counters on the next cycle
  // ------------------------------------------------------------------
  int expected_crc = 0;
  int expected_sequence = 0;

  // Wait for the receive path to drop ready at a failed alignment check, then relock
  task automatic wait_relock(input string what);
    int waited;
    waited = 0;
    while (rx_credit[1] === 1'b1 && waited < 800) begin
      wait_core(1);
      waited++;
    end
    if (rx_credit[1] === 1'b1) fail($sformatf("receive path still ready after %s", what));
    wait_link_ready(1500);
    wait_core(40);
  endtask

  // One lane's alignment word with one bit flipped while locked, which must fail the check
  task automatic make_align_near_miss(input int lane, input int position);
    $display("[%0t] counters: alignment word on lane %0d with bit %0d flipped", $time, lane, position);
    up_align_flip[lane][position] = 1'b1;
    wait_relock($sformatf("an alignment word with bit %0d flipped on lane %0d", position, lane));
  endtask

  // One lane's alignment word lost while locked
  task automatic make_align_error();
    $display("[%0t] counters: alignment word lost on lane 2", $time);
    up_break_align[2] = 1;
    wait_relock("a lost alignment word");
  endtask

  // A middle-hop job whose first flit has one element bit flipped
  task automatic make_crc_error();
    job_t job;
    $display("[%0t] counters: middle-hop job with a CRC error on its first flit", $time);
    job = new_job(HOP_MIDDLE, 2);
    job.crc_error_at = 0;
    plan_job(job);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    expected_crc++;
    wait_idle(3000, "CRC error job");
  endtask

  // A middle-hop job whose only flit arrives with index 1
  task automatic make_sequence_error();
    job_t job;
    $display("[%0t] counters: middle-hop job whose flit 0 carries index 1", $time);
    job = new_job(HOP_MIDDLE, 1);
    job.bad_index_at = 0;
    plan_job(job);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    expected_sequence++;
    wait_idle(3000, "sequence error job");
  endtask

  // A first-hop job with the downstream ready low for a while in its middle. The marker after the
  // rise must name the last flit issued, and no counter may take it.
  task automatic make_transmit_drop();
    job_t job;
    int words_before;
    int received;
    int markers_before;
    logic [63:0] issued_before;
    logic [63:0] dropped_before;
    logic [63:0] issued;
    logic [63:0] dropped;
    $display("[%0t] counters: first-hop job with downstream ready low after its first drain word", $time);
    cfg_read_register(ADDR_FLITS_ISSUED, issued_before);
    cfg_read_register(ADDR_TX_DROPPED, dropped_before);
    received = down_received;
    markers_before = down_markers;
    job = new_job(HOP_FIRST, 10);
    job.lenient = 1;
    words_before = drain_words;
    plan_job(job);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    while (drain_words == words_before) @(posedge core_clk);
    down_hold = 1;
    wait_core(80);
    down_hold = 0;
    wait_idle(4000, "first-hop job with a ready drop");
    received = down_received - received;
    cfg_read_register(ADDR_FLITS_ISSUED, issued);
    cfg_read_register(ADDR_TX_DROPPED, dropped);
    $display("[%0t] counters: %0d of 10 flits received, %0d markers, FLITS_ISSUED +%0d, TX_DROPPED +%0d", $time, received,
             down_markers - markers_before, issued - issued_before, dropped - dropped_before);
    if (down_markers != markers_before + 1) fail($sformatf("%0d restart markers after one rise of ready", down_markers - markers_before));
    if (issued - issued_before != 64'd10) fail($sformatf("FLITS_ISSUED grew by %0d for 10 flits", issued - issued_before));
    if (dropped - dropped_before != 64'(10 - received))
      fail($sformatf("TX_DROPPED grew by %0d with %0d of 10 flits received", dropped - dropped_before, received));
  endtask

  task automatic read_counters(output logic [63:0] values[4]);
    logic [3:0] addresses[4];
    addresses = '{ADDR_CRC_ERRORS, ADDR_ALIGN_ERRORS, ADDR_SEQ_ERRORS, ADDR_TX_DROPPED};
    for (int k = 0; k < 4; k++) cfg_read_register(addresses[k], values[k]);
    $display("[%0t]   CRC_ERRORS %0d, ALIGN_ERRORS %0d, SEQ_ERRORS %0d, TX_DROPPED %0d", $time,
             values[0], values[1], values[2], values[3]);
  endtask

  // Write 3 to CONTROL and read the counter in the cycle after, then the others
  task automatic clear_and_read(input int first, input int gap);
    logic [3:0] addresses[4];
    string names[4];
    int write_tag;
    int read_tag;
    int tags[4];
    logic [63:0] value;
    addresses = '{ADDR_CRC_ERRORS, ADDR_ALIGN_ERRORS, ADDR_SEQ_ERRORS, ADDR_TX_DROPPED};
    names = '{"CRC_ERRORS", "ALIGN_ERRORS", "SEQ_ERRORS", "TX_DROPPED"};
    write_tag = cfg_push(1, ADDR_CONTROL, 128'h3);
    if (gap > 0) begin
      wait_taken(write_tag, 50, "CONTROL write of 3");
      wait_core(gap);
    end
    read_tag = cfg_push(0, addresses[first], '0);
    wait_read(read_tag, names[first], value);
    $display("[%0t] counters: CONTROL = 3 taken at edge %0d, %s read taken at edge %0d, reads %0d", $time,
             taken_edge[write_tag], names[first], taken_edge[read_tag], value);
    if (value !== 64'd0)
      fail($sformatf("%s reads %0d in the read offered in the cycle after the CONTROL write of 3, expected 0",
                     names[first], value));
    for (int k = 0; k < 4; k++) begin
      if (k == first) continue;
      expect_register(addresses[k], 64'd0, names[k]);
    end
    expect_register(ADDR_CONTROL, 64'd1, "CONTROL");
  endtask

  task automatic test_counters(input int gap);
    logic [63:0] values[4];
    int jobs;
    jobs = 0;

    // Make every counter non-zero, then clear, reading CRC_ERRORS first
    make_align_error();
    make_crc_error();
    make_sequence_error();
    make_transmit_drop();
    jobs += 3;
    expect_register(ADDR_JOBS_DONE, 64'(jobs), "JOBS_DONE");
    read_counters(values);
    if (values[0] != 64'(expected_crc)) fail($sformatf("CRC_ERRORS reads %0d, expected %0d", values[0], expected_crc));
    if (values[1] != 64'd1) fail($sformatf("ALIGN_ERRORS reads %0d after one lost alignment word, expected 1", values[1]));
    if (values[2] != 64'(expected_sequence)) fail($sformatf("SEQ_ERRORS reads %0d, expected %0d", values[2], expected_sequence));
    if (values[3] == 0) fail("TX_DROPPED reads 0 after a ready drop in mid-job");
    clear_and_read(0, gap);

    // Each other counter alone, read first after its clear
    make_align_error();
    read_counters(values);
    if (values[1] != 64'd1) fail($sformatf("ALIGN_ERRORS reads %0d after one lost alignment word, expected 1", values[1]));
    clear_and_read(1, gap);

    expected_sequence = 0;
    make_sequence_error();
    jobs++;
    read_counters(values);
    if (values[2] != 64'(expected_sequence)) fail($sformatf("SEQ_ERRORS reads %0d, expected %0d", values[2], expected_sequence));
    clear_and_read(2, gap);

    make_transmit_drop();
    jobs++;
    read_counters(values);
    if (values[3] == 0) fail("TX_DROPPED reads 0 after a ready drop in mid-job");
    clear_and_read(3, gap);
    expect_register(ADDR_JOBS_DONE, 64'(jobs), "JOBS_DONE");

    // Alignment words one bit away from the pattern, one lane at a time
    make_align_near_miss(0, 22);
    make_align_near_miss(1, 0);
    make_align_near_miss(2, 47);
    make_align_near_miss(3, 79);
    expect_register(ADDR_ALIGN_ERRORS, 64'd4, "ALIGN_ERRORS");
  endtask

  // ------------------------------------------------------------------
  // descriptors: a held descriptor write offered once in every few cycles
  // ------------------------------------------------------------------
  // Four pending, then a STATUS read and a CONTROL write, then a fifth descriptor write, each
  // offered once every period cycles with cfg_valid low in between. The read and the write must
  // be taken by their second offer. The fifth must wait while four are pending and be taken
  // soon after the first job starts, whichever cycles the offers fall on. Only the first job's
  // staging words are returned, so that no second job can free a slot, and they are returned
  // after a delay of 0 or 1 cycles, which sets the first job's start against the offers.
  task automatic held_round(input int period, input int phase, input int delay);
    job_t jobs[5];
    int tags[5];
    int tag;
    int status_tag;
    int base;
    int first_edge;
    int start_edge;
    int limit;
    int pending;
    logic [63:0] value;
    for (int k = 0; k < 5; k++) jobs[k] = new_job(HOP_FIRST, 1);
    stage_open = 0;
    for (int k = 0; k < 5; k++) plan_job(jobs[k]);
    descriptors_taken = 0;
    for (int k = 0; k < 4; k++) tags[k] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[k]));
    wait_taken(tags[3], 50, "fourth descriptor write");
    @(negedge core_clk);
    offer_period = period;
    offer_phase = phase;
    $display("[%0t] descriptors: four pending, accesses offered once every %0d cycles from phase %0d, staging words %0d cycles late",
             $time, period, phase, delay);

    // Reads and CONTROL writes pass with four pending
    tag = cfg_push(0, ADDR_STATUS, '0);
    wait_read(tag, "STATUS", value);
    if (taken_edge[tag] - offered_edge[tag] > period)
      fail($sformatf("STATUS read offered every %0d cycles with four pending taken %0d cycles after its first offer", period,
                     taken_edge[tag] - offered_edge[tag]));
    if (value[5:3] != 4) fail($sformatf("STATUS[5:3] reads %0d with four pending", value[5:3]));
    tag = cfg_push(1, ADDR_CONTROL, 128'h1);
    wait_taken(tag, 20 * period, "CONTROL write with four pending");
    if (taken_edge[tag] - offered_edge[tag] > period)
      fail($sformatf("CONTROL write offered every %0d cycles with four pending taken %0d cycles after its first offer", period,
                     taken_edge[tag] - offered_edge[tag]));

    // The fifth descriptor write waits while no job can start
    tags[4] = cfg_push(1, ADDR_DESCRIPTOR, descriptor(jobs[4]));
    status_tag = cfg_push(0, ADDR_STATUS, '0);
    wait_core(100);
    if (descriptors_taken > 4) fail($sformatf("fifth descriptor write taken with four pending, offered every %0d cycles", period));

    // Return the staging words; the first job starts once its four words are in
    repeat (delay) @(posedge core_clk);
    #(1);
    base = stage_return_edge.size();
    stage_allowed = stage_returned + 4;
    stage_open = 1;
    while (stage_return_edge.size() < base + 4) @(posedge core_clk);
    first_edge = stage_return_edge[base];
    start_edge = stage_return_edge[base + 3];
    limit = start_edge + period + 12;
    while (!taken_edge.exists(tags[4]) && core_edge <= limit) @(posedge core_clk);
    if (!taken_edge.exists(tags[4])) begin
      fail($sformatf("fifth descriptor write offered every %0d cycles from phase %0d not taken within %0d cycles of the first job's fourth staging word",
                     period, phase, period + 12));
    end else begin
      $display("[%0t] descriptors: fifth write taken at edge %0d, %0d cycles after the fourth staging word", $time,
               taken_edge[tags[4]], taken_edge[tags[4]] - start_edge);
      if (taken_edge[tags[4]] <= first_edge) fail("fifth descriptor write taken before the first job could start");
    end
    stage_allowed = -1;
    wait_taken(tags[4], 2000, "fifth descriptor write");
    wait_read(status_tag, "STATUS", value);
    if (value[5:3] > 4) fail($sformatf("STATUS[5:3] reads %0d pending descriptors, more than 4", value[5:3]));
    @(negedge core_clk);
    offer_period = 1;
    offer_phase = 0;
    wait_idle(4000, $sformatf("jobs with offers every %0d cycles", period));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d after every job ended", pending));
  endtask

  task automatic test_held_offers();
    logic [63:0] jobs;
    cfg_read_register(ADDR_JOBS_DONE, jobs);
    for (int period = 2; period <= 6; period += 2) begin
      for (int phase = 0; phase < 2; phase++) begin
        held_round(period, phase, 0);
        held_round(period, phase, 1);
      end
    end
    expect_register(ADDR_JOBS_DONE, jobs + 64'd60, "JOBS_DONE");
  endtask

  // ------------------------------------------------------------------
  // sequence: discards after a sequence error
  // ------------------------------------------------------------------
  // Middle-hop jobs X, Y, Z and W of 5, 1, 2 and 2 flits. X#0 is lost and X#2 has one element
  // bit flipped, so X ends with an error at X#1 and sends its five flits poisoned. X#2 to X#4
  // still name X and are discarded, and Y, Z and W run clean.
  task automatic test_sequence();
    job_t jobs[4];
    int lengths[4];
    logic [639:0] flits[4][5];
    logic [639:0] job_flits[$];
    logic [63:0] counts_before[4];
    logic [63:0] status;
    int toggles_before;
    int sent;
    lengths = '{5, 1, 2, 2};
    cfg_read_register(ADDR_CRC_ERRORS, counts_before[0]);
    cfg_read_register(ADDR_SEQ_ERRORS, counts_before[1]);
    cfg_read_register(ADDR_JOBS_DONE, counts_before[2]);
    cfg_read_register(ADDR_FLITS_ISSUED, counts_before[3]);
    for (int k = 0; k < 4; k++) begin
      jobs[k] = new_job(HOP_MIDDLE, lengths[k]);
      job_flits.delete();
      for (int index = 0; index < lengths[k]; index++) begin
        flits[k][index] = incoming_flit(jobs[k], index);
        job_flits.push_back(flits[k][index]);
      end
      expect_job(jobs[k], job_flits, (k == 0) ? 0 : -1);
    end
    for (int k = 0; k < 4; k++) cfg_write_register(ADDR_DESCRIPTOR, descriptor(jobs[k]));

    // Send X#1, X#2 with a flipped element bit, X#3, X#4, then Y, Z and W whole
    flits[0][2][80 + 8 * 9 + 4] = ~flits[0][2][80 + 8 * 9 + 4];
    toggles_before = credit_toggles;
    sent = 0;
    for (int k = 0; k < 4; k++) begin
      for (int index = (k == 0) ? 1 : 0; index < lengths[k]; index++) begin
        up_send(flits[k][index]);
        sent++;
      end
    end
    $display("[%0t] sequence: X of 5 flits without X#0 and with a bad CRC on X#2, then Y, Z and W", $time);
    wait_idle(4000, "jobs after the sequence error");

    // Every flit left the queue with its credit
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] sequence: %0d credits returned for %0d flits, receive queue %0d, upstream holds %0d credits", $time,
             credit_toggles - toggles_before, sent, status[31:24], up_credits);
    if (credit_toggles - toggles_before != sent) fail($sformatf("%0d credits returned for %0d flits", credit_toggles - toggles_before, sent));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    if (up_credits != CREDITS) fail($sformatf("upstream holds %0d credits once idle", up_credits));
    expect_register(ADDR_CRC_ERRORS, counts_before[0] + 64'd1, "CRC_ERRORS");
    expect_register(ADDR_SEQ_ERRORS, counts_before[1] + 64'd1, "SEQ_ERRORS");
    expect_register(ADDR_JOBS_DONE, counts_before[2] + 64'd4, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, counts_before[3] + 64'd5, "FLITS_ISSUED");
  endtask

  // Middle-hop jobs P and Q of 2 flits with one job number, and R of 1. A second copy of P#1
  // follows P#1 while Q's descriptor is pending, so it names the job just completed and is
  // discarded. Q#0 names that job too but is exactly the flit that Q waits for, so Q runs.
  task automatic test_reused_number();
    job_t jobs[3];
    int lengths[3];
    logic [639:0] flits[3][2];
    logic [639:0] job_flits[$];
    logic [63:0] counts_before[4];
    logic [63:0] status;
    int toggles_before;
    lengths = '{2, 2, 1};
    cfg_read_register(ADDR_CRC_ERRORS, counts_before[0]);
    cfg_read_register(ADDR_SEQ_ERRORS, counts_before[1]);
    cfg_read_register(ADDR_JOBS_DONE, counts_before[2]);
    cfg_read_register(ADDR_FLITS_ISSUED, counts_before[3]);
    for (int k = 0; k < 3; k++) begin
      jobs[k] = new_job(HOP_MIDDLE, lengths[k]);
      if (k == 1) jobs[k].id = jobs[0].id;
      job_flits.delete();
      for (int index = 0; index < lengths[k]; index++) begin
        flits[k][index] = incoming_flit(jobs[k], index);
        job_flits.push_back(flits[k][index]);
      end
      expect_job(jobs[k], job_flits, -1);
    end
    for (int k = 0; k < 3; k++) cfg_write_register(ADDR_DESCRIPTOR, descriptor(jobs[k]));

    // Send P#0, P#1, P#1 again, Q#0, Q#1, R#0
    toggles_before = credit_toggles;
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    up_send(flits[0][1]);
    for (int k = 1; k < 3; k++)
      for (int index = 0; index < lengths[k]; index++) up_send(flits[k][index]);
    $display("[%0t] sequence: P, a second copy of P#1, then Q with P's job number, then R", $time);
    wait_idle(4000, "jobs after the copy of P#1");
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] sequence: %0d credits returned for 6 flits, receive queue %0d", $time, credit_toggles - toggles_before,
             status[31:24]);
    if (credit_toggles - toggles_before != 6) fail($sformatf("%0d credits returned for 6 flits", credit_toggles - toggles_before));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    expect_register(ADDR_CRC_ERRORS, counts_before[0], "CRC_ERRORS");
    expect_register(ADDR_SEQ_ERRORS, counts_before[1], "SEQ_ERRORS");
    expect_register(ADDR_JOBS_DONE, counts_before[2] + 64'd3, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, counts_before[3] + 64'd5, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // sequence: flits lost to a corrupted type field
  // ------------------------------------------------------------------
  // A lost flit ends its job at the check, so the error drain word must follow the last flit's
  // slot on the link within LOSS_LATENCY cycles. A pause of PAUSE cycles must end no job.
  localparam int LOSS_LATENCY = 400;
  localparam int PAUSE = 5000;

  // Clear the error counters and note the others
  task automatic start_counts(output logic [63:0] jobs_done, output logic [63:0] flits_issued);
    cfg_write_register(ADDR_CONTROL, 128'h3);
    cfg_read_register(ADDR_JOBS_DONE, jobs_done);
    cfg_read_register(ADDR_FLITS_ISSUED, flits_issued);
  endtask

  // Check SEQ_ERRORS, CRC_ERRORS, JOBS_DONE and FLITS_ISSUED at the end of a step
  task automatic expect_counts(input logic [63:0] sequence_errors, input logic [63:0] crc_errors, input logic [63:0] jobs_done,
                               input logic [63:0] flits_issued);
    logic [3:0] addresses[4];
    logic [63:0] values[4];
    string names[4];
    addresses = '{ADDR_SEQ_ERRORS, ADDR_CRC_ERRORS, ADDR_JOBS_DONE, ADDR_FLITS_ISSUED};
    values = '{sequence_errors, crc_errors, jobs_done, flits_issued};
    names = '{"SEQ_ERRORS", "CRC_ERRORS", "JOBS_DONE", "FLITS_ISSUED"};
    for (int k = 0; k < 4; k++) expect_register(addresses[k], values[k], names[k]);
  endtask

  task automatic wait_toggles(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (credit_toggles < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (credit_toggles < count) fail($sformatf("%s: %0d credits of %0d returned within %0d cycles", what, credit_toggles, count, limit));
  endtask

  task automatic plan_middle_jobs(input int lengths[$], input int error_at[$], output job_t jobs[$],
                                  output logic [639:0] flits[$][$]);
    logic [639:0] job_flits[$];
    jobs.delete();
    flits.delete();
    foreach (lengths[k]) begin
      jobs.push_back(new_job(HOP_MIDDLE, lengths[k]));
      job_flits.delete();
      for (int index = 0; index < lengths[k]; index++) job_flits.push_back(incoming_flit(jobs[k], index));
      flits.push_back(job_flits);
      expect_job(jobs[k], job_flits, error_at[k]);
    end
    foreach (jobs[k]) cfg_write_register(ADDR_DESCRIPTOR, descriptor(jobs[k]));
  endtask

  // Wait until the upstream has sent every queued flit, then for an error drain word
  task automatic wait_error_after_send(input int errors_before, input string job, input string flit);
    while (up_queue.size() > 0) @(posedge core_clk);
    while (error_drains == errors_before && core_edge < up_sent_edge + LOSS_LATENCY) @(posedge core_clk);
    if (error_drains == errors_before) begin
      fail($sformatf("%s sent no error drain word within %0d cycles of %s", job, LOSS_LATENCY, flit));
    end else begin
      $display("[%0t] sequence: %s's error drain word %0d cycles after %s went on the link", $time, job,
               error_drain_edge - up_sent_edge, flit);
    end
  endtask

  // Middle-hop jobs A of 3 flits and B of 2. A#2 is the last flit on the link and arrives with
  // bit 0 flipped, so its type reads 0. It is not all zeros, so it enters the queue as a lost
  // flit with a failed CRC, fails A's check at once and is discarded with its credit. A sends
  // A#2 poisoned, and B runs once its flits come.
  task automatic test_type_loss_last();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [639:0] garbled;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int credits_before;
    int errors_before;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{3, 2}, '{2, -1}, jobs, flits);
    toggles_before = credit_toggles;
    credits_before = up_credits;
    errors_before = error_drains;

    // Send A#0, A#1 and A#2 with type 0
    garbled = flits[0][2];
    garbled[0] = ~garbled[0];
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    up_send(garbled);
    $display("[%0t] sequence: A of 3 flits with type 0 on A#2, the last flit on the link", $time);
    wait_error_after_send(errors_before, "A", "A#2");

    // B follows once A has ended
    foreach (flits[1][index]) up_send(flits[1][index]);
    $display("[%0t] sequence: B of 2 flits", $time);
    wait_idle(3000, "A and B after the lost A#2");

    // Every flit, the lost A#2 included, returned its credit
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] sequence: %0d credits returned for 5 flits, receive queue %0d, upstream holds %0d credits", $time,
             credit_toggles - toggles_before, status[31:24], up_credits);
    if (credit_toggles - toggles_before != 5) fail($sformatf("%0d credits returned for 5 flits", credit_toggles - toggles_before));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    if (up_credits != credits_before) fail($sformatf("upstream holds %0d credits once idle, expected %0d", up_credits, credits_before));
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for A", error_drains - errors_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd1, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd1, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd4, "FLITS_ISSUED");
  endtask

  // Middle-hop job C of 4 flits whose upstream stops for 5,000 cycles after C#1, with no restart
  // and no lost flit. Every slot of the pause carries an idle flit of zeros, and C must complete
  // without an error.
  task automatic test_pause();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{4}, '{-1}, jobs, flits);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Send C#0 and C#1, pause, then send C#2 and C#3
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    wait_toggles(toggles_before + 2, 1000, "C#0 and C#1");
    $display("[%0t] sequence: upstream idle for %0d cycles in the middle of C", $time, PAUSE);
    wait_core(PAUSE);
    if (error_drains != errors_before) fail($sformatf("C ended with an error while its upstream was idle for %0d cycles", PAUSE));
    expect_register(ADDR_SEQ_ERRORS, 64'd0, "SEQ_ERRORS after the pause");
    up_send(flits[0][2]);
    up_send(flits[0][3]);
    wait_idle(3000, "C after the pause");
    if (error_drains != errors_before) fail("C drained an error word");
    expect_register(ADDR_SEQ_ERRORS, 64'd0, "SEQ_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd1, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd4, "FLITS_ISSUED");
  endtask

  // Middle-hop jobs D of 4 flits and E of 2. D#2 arrives with bit 3 flipped (type 9) and enters
  // the queue as a lost flit, so D ends at its check of D#2. D#3 names D and is discarded. E then
  // waits 5,000 cycles for its flits, which must end nothing.
  task automatic test_type_loss_middle();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [639:0] garbled;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int credits_before;
    int errors_before;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{4, 2}, '{2, -1}, jobs, flits);
    toggles_before = credit_toggles;
    credits_before = up_credits;
    errors_before = error_drains;

    // Send D#0, D#1, D#2 with type 9, and D#3
    garbled = flits[0][2];
    garbled[3] = ~garbled[3];
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    up_send(garbled);
    up_send(flits[0][3]);
    $display("[%0t] sequence: D of 4 flits with type 9 on D#2", $time);
    wait_error_after_send(errors_before, "D", "D#3");

    // Let E wait for its flits
    wait_core(PAUSE);
    if (error_drains != errors_before + 1)
      fail($sformatf("%0d error drain words while E waited %0d cycles for its flits, expected only D's", error_drains - errors_before,
                     PAUSE));
    foreach (flits[1][index]) up_send(flits[1][index]);
    $display("[%0t] sequence: E of 2 flits after %0d idle cycles", $time, PAUSE);
    wait_idle(3000, "D and E after the lost D#2");
    if (credit_toggles - toggles_before != 6) fail($sformatf("%0d credits returned for 6 flits", credit_toggles - toggles_before));
    if (up_credits != credits_before) fail($sformatf("upstream holds %0d credits once idle, expected %0d", up_credits, credits_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd1, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd1, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd4, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // sequence: a lost lock that splits the last job on the link
  // ------------------------------------------------------------------
  // Middle-hop jobs P and J of 3 flits, J the last job on the link. P#0 and P#1 issue, and
  // lane 2's next alignment word is lost with P#2 and J#0 right behind it, so both are dropped
  // while the receiver searches. P ends at the restart. The upstream's marker names J#0, so J must
  // end at its own check once the deskew has locked again, and J#1 and J#2, which come after the
  // relock, are discarded as flits of the errored J. Job K of 2 flits follows after a long pause
  // and must run clean.
  localparam int SPLIT_LIMIT = 600;

  // Wait for the receive path to drop ready and raise it again, and note the edge of the rise.
  // The error drain words are also counted 100 cycles after ready falls, while the receiver still
  // searches for the next alignment word, one period (about 270 cycles) after the lost one.
  localparam int SEARCH_SAMPLE = 100;

  task automatic wait_ready_again(input string what, output int ready_edge, output int drains_searching);
    int waited;
    waited = 0;
    while (rx_credit[1] === 1'b1 && waited < 800) begin
      wait_core(1);
      waited++;
    end
    if (rx_credit[1] === 1'b1) fail($sformatf("receive path still ready after %s", what));
    wait_core(SEARCH_SAMPLE);
    drains_searching = error_drains;
    if (rx_credit[1] === 1'b1) fail($sformatf("receive path ready again within %0d cycles of %s", SEARCH_SAMPLE, what));
    waited = 0;
    while (rx_credit[1] !== 1'b1 && waited < 1500) begin
      wait_core(1);
      waited++;
    end
    ready_edge = core_edge;
    if (rx_credit[1] !== 1'b1) fail($sformatf("receive path not ready again 1500 cycles after %s", what));
  endtask

  task automatic test_restart_split();
    job_t jobs[$];
    job_t later;
    logic [639:0] flits[$][$];
    logic [639:0] later_flits[$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int errors_before;
    int ready_edge;
    int drains_searching;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{3, 3}, '{2, 0}, jobs, flits);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Send P#0 and P#1 and let them issue
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    wait_toggles(toggles_before + 2, 1000, "P#0 and P#1");
    wait_core(20);
    if (error_drains != errors_before) fail("P ended before the restart");

    // Lose the next alignment word, and put P#2 and J#0 on the link right behind it
    up_break_align[2] = 1;
    while (up_break_align[2]) @(posedge rx_clk[0]);
    up_send(flits[0][2]);
    up_send(flits[1][0]);
    $display("[%0t] sequence: lane 2's alignment word lost with P#2 and J#0 behind it", $time);
    while (up_queue.size() > 0 && rx_credit[1] === 1'b1) @(posedge core_clk);
    if (up_queue.size() > 0) fail($sformatf("%0d of P#2 and J#0 still unsent when the receive path dropped ready", up_queue.size()));
    wait_ready_again("the lost alignment word behind P#1", ready_edge, drains_searching);
    if (drains_searching != errors_before + 1)
      fail($sformatf("%0d error drain words while the receiver searched, expected 1 for P", drains_searching - errors_before));
    else $display("[%0t] sequence: P ended at the restart", $time);
    wait_link_ready(1500);

    // Send J#1 and J#2, the last flits on the link
    up_send(flits[1][1]);
    up_send(flits[1][2]);
    $display("[%0t] sequence: J#1 and J#2 sent after the relock", $time);
    while (error_drains < errors_before + 2 && core_edge < ready_edge + SPLIT_LIMIT) @(posedge core_clk);
    if (error_drains < errors_before + 2) begin
      fail($sformatf("job J still waits for J#0 %0d cycles after the relock, with no error drain word", core_edge - ready_edge));
    end else begin
      $display("[%0t] sequence: J's error drain word %0d cycles after the relock", $time, error_drain_edge - ready_edge);
    end

    // Let the poisoned flits go, then check the queue and the credits
    wait_idle(2000, "P and J after the split");
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] sequence: %0d credits returned for 4 flits, receive queue %0d, upstream holds %0d credits", $time,
             credit_toggles - toggles_before, status[31:24], up_credits);
    if (credit_toggles - toggles_before != 4) fail($sformatf("%0d credits returned for 4 flits", credit_toggles - toggles_before));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    if (up_credits != CREDITS) fail($sformatf("upstream holds %0d credits once idle", up_credits));
    expect_register(ADDR_SEQ_ERRORS, 64'd2, "SEQ_ERRORS");
    expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd0, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd2, "FLITS_ISSUED");

    // A later job runs clean after a long pause
    wait_core(PAUSE);
    later = new_job(HOP_MIDDLE, 2);
    for (int index = 0; index < 2; index++) later_flits.push_back(incoming_flit(later, index));
    expect_job(later, later_flits, -1);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(later));
    foreach (later_flits[index]) up_send(later_flits[index]);
    $display("[%0t] sequence: K of 2 flits after %0d idle cycles", $time, PAUSE);
    wait_idle(2000, "K after the split");
    if (error_drains != errors_before + 2) fail($sformatf("%0d error drain words, expected 2", error_drains - errors_before));
    if (credit_toggles - toggles_before != 6) fail($sformatf("%0d credits returned for 6 flits", credit_toggles - toggles_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd2, "SEQ_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd3, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd4, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // sequence: losses that no later flit shows
  // ------------------------------------------------------------------
  // Check that every flit sent returned its credit and that the queue and the upstream are idle
  task automatic expect_credits_back(input int toggles_before, input int sent, input string what);
    logic [63:0] status;
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] %s: %0d credits returned for %0d flits, receive queue %0d, upstream holds %0d credits", $time, what,
             credit_toggles - toggles_before, sent, status[31:24], up_credits);
    if (credit_toggles - toggles_before != sent) fail($sformatf("%0d credits returned for %0d flits", credit_toggles - toggles_before, sent));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    if (up_credits != CREDITS) fail($sformatf("upstream holds %0d credits once idle", up_credits));
  endtask

  // Middle-hop job A of 3 flits, the last job on the link. A#0 is intact, A#1 arrives with type
  // 0 and A#2 with one element bit flipped. The lost A#1 fails A's check, and A#2 is discarded,
  // because its CRC failed and it names A while A may still send flits. Both count as CRC errors.
  task automatic test_lost_then_crc();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [639:0] lost;
    logic [639:0] corrupted;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{3}, '{1}, jobs, flits);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Send A#0, A#1 with type 0, and A#2 with a bad CRC
    lost = flits[0][1];
    lost[0] = ~lost[0];
    corrupted = flits[0][2];
    corrupted[80 + 8 * 17 + 3] = ~corrupted[80 + 8 * 17 + 3];
    up_send(flits[0][0]);
    up_send(lost);
    up_send(corrupted);
    $display("[%0t] sequence: A of 3 flits, type 0 on A#1 and a bad CRC on A#2, the last flits on the link", $time);
    wait_error_after_send(errors_before, "A", "A#2");
    wait_idle(2000, "A after the lost A#1");
    expect_credits_back(toggles_before, 3, "sequence");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for A", error_drains - errors_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd1, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd2, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd1, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd1, "FLITS_ISSUED");
  endtask

  // Middle-hop jobs 4 and 5 of 1 flit, whose numbers differ in bit 8 of the flit. Job 4
  // completes. Job 5, the last job on the link, is then described and staged, and its only flit
  // arrives with bit 8 flipped, so its CRC fails and it names job 4. Such a flit is taken by the
  // job that meets it, so job 5 must complete with both incoming scales taken as 255.
  task automatic test_crc_names_done();
    job_t done_job;
    job_t last_job;
    logic [639:0] done_flits[$];
    logic [639:0] last_flits[$];
    logic [639:0] corrupted;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int waited;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Run job 4
    done_job = new_job(HOP_MIDDLE, 1);
    done_job.id = 16'h0004;
    done_flits.push_back(incoming_flit(done_job, 0));
    expect_job(done_job, done_flits, -1);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(done_job));
    up_send(done_flits[0]);
    $display("[%0t] sequence: job 4 of 1 flit", $time);
    wait_idle(2000, "job 4");

    // Describe and stage job 5, whose residuals must all read as NaN
    last_job = new_job(HOP_MIDDLE, 1);
    last_job.id = 16'h0005;
    corrupted = incoming_flit(last_job, 0);
    corrupted[8] = ~corrupted[8];
    last_flits.push_back(corrupted);
    expect_job(last_job, last_flits, -1);
    foreach (exp_drain[k])
      for (int element = 0; element < 16; element++)
        if (exp_drain[k].data[16 * element +: 16] != 16'h7FC0)
          fail($sformatf("expected drain word %0d of job 5 holds %h, not 0x7FC0", k, exp_drain[k].data[16 * element +: 16]));
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(last_job));
    waited = 0;
    while (stage_queue.size() > 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_queue.size() > 0) fail($sformatf("%0d staging words of job 5 not requested", stage_queue.size()));
    wait_core(40);

    // Send job 5's flit with the job number's lowest bit flipped
    up_send_hit(corrupted, last_job.id, 16'd0);
    $display("[%0t] sequence: job 5 of 1 flit, which arrives with a bad CRC naming job 4", $time);
    wait_idle(2000, "job 5 after its flit named job 4");
    expect_credits_back(toggles_before, 2, "sequence");
    if (error_drains != errors_before) fail($sformatf("%0d error drain words, expected none", error_drains - errors_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd0, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd1, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd2, "FLITS_ISSUED");
  endtask

  // Middle-hop jobs E of 3 flits and N of 1, described and staged. E#0 and E#2 never come, so E
  // fails its check on E#1 and discards it. E may still send E#2, so E stays held and open. N#0
  // then arrives with one element bit flipped. Its CRC fails and it names N, not E, so N must take
  // it with both scales 255 and complete, and it must not be discarded as a flit of E.
  task automatic test_crc_names_other();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    job_t last_job;
    logic [639:0] last_flits[$];
    logic [639:0] corrupted;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int drains_before;
    int pending;
    int waited;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Describe and stage E, then N, whose residuals must all read as NaN
    plan_middle_jobs('{3}, '{0}, jobs, flits);
    last_job = new_job(HOP_MIDDLE, 1);
    corrupted = incoming_flit(last_job, 0);
    corrupted[80 + 8 * 23 + 5] = ~corrupted[80 + 8 * 23 + 5];
    last_flits.push_back(corrupted);
    drains_before = exp_drain.size();
    expect_job(last_job, last_flits, -1);
    for (int k = drains_before; k < exp_drain.size(); k++)
      for (int element = 0; element < 16; element++)
        if (exp_drain[k].data[16 * element +: 16] != 16'h7FC0)
          fail($sformatf("expected drain word %0d of N holds %h, not 0x7FC0", k - drains_before, exp_drain[k].data[16 * element +: 16]));
    if (exp_tx[$].flit[343:336] != 8'hFF || exp_tx[$].flit[607:600] != 8'hFF)
      fail($sformatf("expected flit of N has scales %h %h, not FF FF", exp_tx[$].flit[343:336], exp_tx[$].flit[607:600]));
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(last_job));

    // Send E#1 alone and let it end E
    up_send(flits[0][1]);
    $display("[%0t] sequence: E of 3 flits without E#0 and E#2, N of 1 flit described behind it", $time);
    wait_error_after_send(errors_before, "E", "E#1");
    wait_toggles(toggles_before + 1, 400, "E#1 discarded");
    waited = 0;
    while (stage_queue.size() > 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_queue.size() > 0) fail($sformatf("%0d staging words of N not requested", stage_queue.size()));
    wait_core(40);

    // Send N#0 with a bad CRC while E is held and may still send E#2
    up_send(corrupted);
    $display("[%0t] sequence: N#0 with a bad CRC, E held with E#2 still to come", $time);
    wait_idle(2000, "N after its CRC-failed flit");
    expect_credits_back(toggles_before, 2, "sequence");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for E", error_drains - errors_before));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_register(ADDR_SEQ_ERRORS, 64'd1, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd1, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd1, "FLITS_ISSUED");
  endtask

  // Middle-hop jobs P, Q and R of 2 flits, described and staged with issue disabled. Only R#1
  // arrives, so P fails its check on it. R is two places behind P, so R#1 must stay at the head
  // for Q, whose check fails on it too, and then for R, which discards it as its own flit. The
  // job numbers carry bit 9, so the match against the third pending descriptor uses every bit.
  task automatic test_kept_for_third();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int pending;
    start_counts(jobs_before, issued_before);
    cfg_write_register(ADDR_CONTROL, 128'h0);
    plan_middle_jobs('{2, 2, 2}, '{0, 0, 0}, jobs, flits);
    if (!jobs[2].id[9]) fail($sformatf("job number %h of R has bit 9 clear", jobs[2].id));
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Send R#1 alone, then enable issue with it in the queue
    up_send(flits[2][1]);
    wait_queue(1, "R#1 sent");
    $display("[%0t] sequence: P, Q and R of 2 flits pending, only R#1 queued, issue enabled", $time);
    cfg_write_register(ADDR_CONTROL, 128'h1);
    wait_idle(3000, "P, Q and R after R#1 alone");
    expect_credits_back(toggles_before, 1, "sequence");
    if (error_drains != errors_before + 3) fail($sformatf("%0d error drain words, expected 3 for P, Q and R", error_drains - errors_before));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_register(ADDR_SEQ_ERRORS, 64'd3, "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd0, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd3, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before, "FLITS_ISSUED");
  endtask

  // Twelve middle-hop jobs of 3 flits, each followed by a clean middle-hop job of 1 flit, then a
  // clean job of 2 flits. Flit 1 of each 3-flit job arrives with one type bit flipped (type 3, 5
  // or 9), enters the queue as a lost flit and ends its job at the check. Every flit must return
  // its credit, so that the upstream never runs short, and only the twelve hit jobs may end with
  // an error.
  localparam int HIT_JOBS = 12;

  task automatic test_type_loss_credits();
    job_t job;
    logic [639:0] job_flits[$];
    logic [639:0] flit;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int tags[$];
    int sent;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    sent = 0;

    // Queue the flits and expected results of all 25 jobs
    for (int k = 0; k <= 2 * HIT_JOBS; k++) begin
      if (k == 2 * HIT_JOBS) job = new_job(HOP_MIDDLE, 2);
      else job = new_job(HOP_MIDDLE, (k % 2 == 0) ? 3 : 1);
      job_flits.delete();
      for (int index = 0; index < job.length; index++) job_flits.push_back(incoming_flit(job, index));
      expect_job(job, job_flits, (job.length == 3) ? 1 : -1);
      foreach (job_flits[index]) begin
        flit = job_flits[index];
        if (job.length == 3 && index == 1) flit[1 + (k / 2) % 3] = 1'b1;
        up_send(flit);
        sent++;
      end
      tags.push_back(cfg_push(1, ADDR_DESCRIPTOR, descriptor(job)));
    end
    $display("[%0t] sequence: %0d jobs of 3 flits with a type bit flipped on flit 1, each followed by a clean job", $time,
             HIT_JOBS);
    wait_idle(8000, "jobs after the lost flits");
    wait_taken(tags[$], 100, "last descriptor write");
    expect_credits_back(toggles_before, sent, "sequence");
    if (error_drains != errors_before + HIT_JOBS)
      fail($sformatf("%0d error drain words, expected %0d", error_drains - errors_before, HIT_JOBS));
    expect_register(ADDR_SEQ_ERRORS, 64'(HIT_JOBS), "SEQ_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'(HIT_JOBS), "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'(2 * HIT_JOBS + 1), "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'(2 * HIT_JOBS + 2), "FLITS_ISSUED");
  endtask

  // The same twelve jobs, but flit 1 of each 3-flit job arrives with two bits flipped, one in its
  // type field (type 3, 5 or 9) and one element bit of block 0. Its CRC fails also with type 1 put
  // back and its set bits lie in every lane, so it is a damaged data flit whose header is not
  // trusted. It must stay in the queue, end its job at the check and leave with its credit. First an
  // idle slot with one bit set in lane 1 must leave no trace, and a job of 3 flits whose flit 1 is
  // hit in its type field alone must end as it does with a lost flit.
  task automatic test_damaged_credits();
    job_t job;
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [639:0] job_flits[$];
    logic [639:0] flit;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int errors_before;
    int tags[$];
    int sent;
    int element_bit;
    int pending;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Set bit 45 of lane 1 in an idle slot
    up_idle_error = '0;
    up_idle_error[160 + 45] = 1'b1;
    $display("[%0t] sequence: idle slot with bit 45 of lane 1 set", $time);
    while (up_idle_error != '0) @(posedge rx_clk[0]);
    wait_core(60);
    cfg_read_register(ADDR_STATUS, status);
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits after the idle slot with a bit of lane 1 set", status[31:24]));
    if (credit_toggles != toggles_before) fail($sformatf("%0d credits returned for the idle slot with a bit of lane 1 set", credit_toggles - toggles_before));

    // Run a job of 3 flits with type 5 on flit 1, then a clean job of 1 flit
    plan_middle_jobs('{3, 1}, '{1, -1}, jobs, flits);
    flit = flits[0][1];
    flit[2] = ~flit[2];
    up_send(flits[0][0]);
    up_send(flit);
    up_send(flits[0][2]);
    up_send(flits[1][0]);
    $display("[%0t] sequence: job of 3 flits with type 5 on flit 1, then a clean job of 1 flit", $time);
    wait_idle(3000, "jobs after the type hit alone");
    expect_credits_back(toggles_before, 4, "sequence");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for the type hit alone", error_drains - errors_before));
    expect_counts(1, 1, jobs_before + 64'd2, issued_before + 64'd2);

    // Queue the flits and expected results of all 25 jobs
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    sent = 0;
    for (int k = 0; k <= 2 * HIT_JOBS; k++) begin
      if (k == 2 * HIT_JOBS) job = new_job(HOP_MIDDLE, 2);
      else job = new_job(HOP_MIDDLE, (k % 2 == 0) ? 3 : 1);
      job_flits.delete();
      for (int index = 0; index < job.length; index++) job_flits.push_back(incoming_flit(job, index));
      expect_job(job, job_flits, (job.length == 3) ? 1 : -1);
      foreach (job_flits[index]) begin
        flit = job_flits[index];
        if (job.length == 3 && index == 1) begin
          element_bit = 80 + (97 * (k / 2) + 5) % 256;
          flit[1 + (k / 2) % 3] = 1'b1;
          flit[element_bit] = ~flit[element_bit];
        end
        up_send(flit);
        sent++;
      end
      tags.push_back(cfg_push(1, ADDR_DESCRIPTOR, descriptor(job)));
    end
    $display("[%0t] sequence: %0d jobs of 3 flits with a type bit and an element bit flipped on flit 1, each followed by a clean job",
             $time, HIT_JOBS);
    wait_idle(8000, "jobs after the damaged flits");
    wait_taken(tags[$], 100, "last descriptor write");
    expect_credits_back(toggles_before, sent, "sequence");
    if (error_drains != errors_before + HIT_JOBS)
      fail($sformatf("%0d error drain words, expected %0d", error_drains - errors_before, HIT_JOBS));
    cfg_read_register(ADDR_STATUS, status);
    pending = int'(status[5:3]);
    if (status[2] != 1'b0 || pending != 0) fail($sformatf("STATUS shows job active %b and %0d pending once idle", status[2], pending));
    expect_counts(64'(HIT_JOBS), 64'(HIT_JOBS), jobs_before + 64'(2 * HIT_JOBS + 1), issued_before + 64'(2 * HIT_JOBS + 2));
  endtask

  // ------------------------------------------------------------------
  // restart: a lost lock before the last job's first flit
  // ------------------------------------------------------------------
  // Middle-hop jobs P and J of 2 flits, J the last job on the link, both staged. Lane 2's next
  // alignment word is lost with P#0, P#1 and J#0 right behind it, so P has not started at the
  // restart and nothing may end before the relock. The upstream's marker names J#0, so P and J
  // must both end with an error at their checks once the deskew has locked again, and J#1, the
  // only flit that comes after the relock, is discarded as a flit of the errored J. Where the port
  // has kept no flit since its core reset, it ignores the marker, and J#1 then ends both jobs in
  // the same way.
  task automatic test_restart_unstarted();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int errors_before;
    int ready_edge;
    int drains_searching;
    start_counts(jobs_before, issued_before);
    plan_middle_jobs('{2, 2}, '{0, 0}, jobs, flits);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    wait_core(200);

    // Lose the next alignment word, and put P#0, P#1 and J#0 on the link right behind it
    up_break_align[2] = 1;
    while (up_break_align[2]) @(posedge rx_clk[0]);
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    up_send(flits[1][0]);
    $display("[%0t] restart: lane 2's alignment word lost with P#0, P#1 and J#0 behind it", $time);
    while (up_queue.size() > 0 && rx_credit[1] === 1'b1) @(posedge core_clk);
    if (up_queue.size() > 0) fail($sformatf("%0d of P#0, P#1 and J#0 still unsent when the receive path dropped ready", up_queue.size()));
    wait_ready_again("the lost alignment word before P#0", ready_edge, drains_searching);
    if (drains_searching != errors_before) fail("P ended at the restart before any of its flits issued");
    wait_link_ready(1500);

    // Send J#1, the last flit on the link
    up_send(flits[1][1]);
    $display("[%0t] restart: J#1 sent after the relock", $time);
    while (error_drains < errors_before + 2 && core_edge < ready_edge + SPLIT_LIMIT) @(posedge core_clk);
    $display("[%0t] restart: %0d error drain words", $time, error_drains - errors_before);
    if (error_drains < errors_before + 2) begin
      fail($sformatf("job %s still waits %0d cycles after the relock, with %0d error drain words of 2",
                     (error_drains == errors_before) ? "P" : "J", core_edge - ready_edge, error_drains - errors_before));
    end else begin
      $display("[%0t] restart: J's error drain word %0d cycles after the relock", $time, error_drain_edge - ready_edge);
    end

    // Let the poisoned flits go, then check the queue and the credits
    wait_idle(2000, "P and J after the restart");
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] restart: %0d credits returned for 1 flit, receive queue %0d, upstream holds %0d credits", $time,
             credit_toggles - toggles_before, status[31:24], up_credits);
    if (credit_toggles - toggles_before != 1) fail($sformatf("%0d credits returned for 1 flit", credit_toggles - toggles_before));
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits once idle", status[31:24]));
    if (up_credits != CREDITS) fail($sformatf("upstream holds %0d credits once idle", up_credits));
    expect_register(ADDR_SEQ_ERRORS, 64'd2, "SEQ_ERRORS");
    expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // restart: a lost lock with flits of jobs that have not started in the queue
  // ------------------------------------------------------------------
  // Wait until the receive queue holds the given number of flits
  task automatic wait_queue(input int count, input string what);
    logic [63:0] status;
    int reads;
    reads = 0;
    do begin
      cfg_read_register(ADDR_STATUS, status);
      reads++;
    end while (status[31:24] != count && reads < 200);
    if (status[31:24] != count) fail($sformatf("receive queue holds %0d flits, expected %0d with %s", status[31:24], count, what));
  endtask

  // Middle-hop jobs P and J of 2 flits, described and staged with issue disabled. P#0, P#1 and
  // J#0 wait in the receive queue when the next alignment word arrives broken on every lane, so
  // the restart empties the queue with no credit. J#1 comes after the relock and waits in the
  // queue, and issue is then enabled. The upstream's marker names J#0, so both jobs must end with
  // an error and send their flits poisoned, and J#1 must be discarded with its credit.
  task automatic test_restart_queued();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int ready_edge;
    int drains_searching;
    int pending;
    start_counts(jobs_before, issued_before);
    cfg_write_register(ADDR_CONTROL, 128'h0);
    plan_middle_jobs('{2, 2}, '{0, 0}, jobs, flits);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Send P#0, P#1 and J#0 to wait in the queue
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    up_send(flits[1][0]);
    $display("[%0t] restart: P and J staged with issue disabled, P#0, P#1 and J#0 sent", $time);
    wait_queue(3, "P#0, P#1 and J#0 sent");

    // Break the next alignment word on every lane
    for (int l = 0; l < 4; l++) up_break_align[l] = 1;
    $display("[%0t] restart: next alignment word broken on every lane", $time);
    wait_ready_again("alignment words broken on every lane", ready_edge, drains_searching);
    wait_link_ready(1500);
    if (credit_toggles != toggles_before)
      fail($sformatf("%0d credits returned for the flits that the restart emptied", credit_toggles - toggles_before));
    wait_queue(0, "the queue emptied at the restart");

    // Send J#1, then enable issue with it in the queue
    up_send(flits[1][1]);
    wait_queue(1, "J#1 sent after the relock");
    $display("[%0t] restart: J#1 in the queue, issue enabled, %0d error drain words so far", $time, error_drains - errors_before);
    cfg_write_register(ADDR_CONTROL, 128'h1);
    wait_idle(2000, "P and J after the restart with their flits queued");
    expect_credits_back(toggles_before, 1, "restart");
    if (error_drains != errors_before + 2) fail($sformatf("%0d error drain words, expected 2 for P and J", error_drains - errors_before));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_register(ADDR_SEQ_ERRORS, 64'd2, "SEQ_ERRORS");
    expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_register(ADDR_CRC_ERRORS, 64'd0, "CRC_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd2, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // restart: a lost lock on an idle link
  // ------------------------------------------------------------------
  // With the link idle and no job pending, the next alignment word arrives broken on every lane.
  // Middle-hop job M of 2 flits is described and staged 1 us after the relock, and its upstream
  // sends M#0 and M#1 5 us after that. M lost nothing, so it must complete without an error.
  task automatic test_restart_idle();
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int ready_edge;
    int drains_searching;
    int pending;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors on the idle link", pending));

    // Break the next alignment word on every lane
    for (int l = 0; l < 4; l++) up_break_align[l] = 1;
    $display("[%0t] restart: next alignment word broken on every lane, no job pending", $time);
    wait_ready_again("alignment words broken on every lane", ready_edge, drains_searching);
    wait_link_ready(1500);

    // Describe and stage M 1 us after the relock
    wait_core((1_000_000 + core_period - 1) / core_period);
    plan_middle_jobs('{2}, '{-1}, jobs, flits);
    $display("[%0t] restart: M of 2 flits described and staged", $time);

    // Send M#0 and M#1 5 us later
    wait_core((5_000_000 + core_period - 1) / core_period);
    if (error_drains != errors_before) fail("M ended with an error while its upstream took 5 us to send its flits");
    expect_register(ADDR_SEQ_ERRORS, 64'd0, "SEQ_ERRORS before M's flits");
    up_send(flits[0][0]);
    up_send(flits[0][1]);
    $display("[%0t] restart: M#0 and M#1 sent", $time);
    wait_idle(2000, "M after the restart on an idle link");
    expect_credits_back(toggles_before, 2, "restart");
    if (error_drains != errors_before) fail($sformatf("%0d error drain words, expected none", error_drains - errors_before));
    expect_register(ADDR_SEQ_ERRORS, 64'd0, "SEQ_ERRORS");
    expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_register(ADDR_JOBS_DONE, jobs_before + 64'd1, "JOBS_DONE");
    expect_register(ADDR_FLITS_ISSUED, issued_before + 64'd2, "FLITS_ISSUED");
  endtask

  // ------------------------------------------------------------------
  // sequence: a bit error in an idle slot
  // ------------------------------------------------------------------
  // With the link idle and no job pending, one idle slot arrives with a single bit set. All its set
  // bits lie in one lane and its CRC fails, so it is not a data flit: it must leave the queue with
  // no credit, no counter and no effect on a job. Middle-hop jobs A, B and C of 2 flits then run
  // clean.
  task automatic idle_error_round(input int flit_bit, input string where);
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int errors_before;
    int pending;
    start_counts(jobs_before, issued_before);
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors on the idle link", pending));
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Put the bit into the next idle slot and let it pass the queue
    up_idle_error = '0;
    up_idle_error[flit_bit] = 1'b1;
    $display("[%0t] sequence: idle slot with %s set, no job pending", $time, where);
    while (up_idle_error != '0) @(posedge rx_clk[0]);
    wait_core(60);
    cfg_read_register(ADDR_STATUS, status);
    if (status[31:24] != 0) fail($sformatf("receive queue holds %0d flits after the idle slot with %s set", status[31:24], where));
    if (credit_toggles != toggles_before) fail($sformatf("%0d credits returned for the idle slot with %s set", credit_toggles - toggles_before, where));

    // Run A, B and C
    plan_middle_jobs('{2, 2, 2}, '{-1, -1, -1}, jobs, flits);
    for (int k = 0; k < 3; k++)
      foreach (flits[k][index]) up_send(flits[k][index]);
    $display("[%0t] sequence: A, B and C of 2 flits", $time);
    wait_idle(3000, $sformatf("A, B and C after the idle slot with %s set", where));
    expect_credits_back(toggles_before, 6, "sequence");
    if (error_drains != errors_before) fail($sformatf("%0d error drain words, expected none", error_drains - errors_before));
    expect_counts(0, 0, jobs_before + 64'd3, issued_before + 64'd6);
  endtask

  // Bit 17 of lane 2's first word, then bit 0 of lane 0, which reads as type 1
  task automatic test_idle_bit_error();
    int bits[2];
    string names[2];
    bits = '{160 * 2 + 17, 0};
    names = '{"bit 17 of lane 2's word", "bit 0 of lane 0's word"};
    for (int round = 0; round < 2; round++) idle_error_round(bits[round], names[round]);
  endtask

  // ------------------------------------------------------------------
  // sequence: a CRC failure in the job number of the flit after a loss
  // ------------------------------------------------------------------
  // Middle-hop jobs E of 4 flits and F of 2, F the last job on the link. E#1 arrives with bit 2
  // flipped (type 5). Its header is trusted, so E ends at E#1 and may still send from E#2, and E#2
  // and E#3 are discarded as E's flits. In the first round F#0 arrives with its job number changed
  // to E's. Its CRC fails, so its header is not read, and since E may send no more, F must take it
  // with both scales 255 and complete. In the second round E#2 arrives with its job number changed
  // to F's instead. It must be discarded as E's next flit, not taken by F.
  task automatic crc_after_loss_round(input bit hit_second);
    job_t first;
    job_t last;
    logic [639:0] first_flits[$];
    logic [639:0] last_flits[$];
    logic [639:0] sent[$];
    logic [639:0] lost;
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int pending;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Plan E and F with the flits as F takes them
    first = new_job(HOP_MIDDLE, 4);
    last = new_job(HOP_MIDDLE, 2);
    for (int index = 0; index < 4; index++) first_flits.push_back(incoming_flit(first, index));
    for (int index = 0; index < 2; index++) last_flits.push_back(incoming_flit(last, index));
    foreach (first_flits[index]) sent.push_back(first_flits[index]);
    lost = first_flits[1];
    lost[2] = ~lost[2];
    sent[1] = lost;
    if (hit_second) begin
      sent[2][23:8] = last.id;
    end else begin
      last_flits[0][23:8] = first.id;
    end
    expect_job(first, first_flits, 1);
    expect_job(last, last_flits, -1);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(first));
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(last));

    // Send E with the lost E#1, then F
    foreach (sent[index]) up_send_hit(sent[index], first.id, 16'(index));
    up_send_hit(last_flits[0], last.id, 16'd0);
    up_send(last_flits[1]);
    if (hit_second) $display("[%0t] sequence: E of 4 flits, type 5 on E#1 and E#2 naming F with a bad CRC, then F of 2 flits", $time);
    else $display("[%0t] sequence: E of 4 flits with type 5 on E#1, then F of 2 flits whose F#0 names E with a bad CRC", $time);
    wait_idle(3000, "E and F after the lost E#1");
    expect_credits_back(toggles_before, 6, "sequence");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for E", error_drains - errors_before));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_counts(1, 2, jobs_before + 64'd2, issued_before + 64'd3);
  endtask

  task automatic test_crc_job_after_loss();
    for (int round = 0; round < 2; round++) crc_after_loss_round(round == 1);
  endtask

  // Middle-hop jobs G of 3 flits, H of 2 and F of 2, F the last job on the link. G#1 and H#0
  // arrive with bit 2 flipped (type 5), so G ends at G#1 and may still send G#2, and H ends at H#0
  // and may still send H#1, with both held. G#2 and H#1 then arrive with their job numbers changed
  // to F's, and F#0 with its job number changed to G's. None of the three names the flit that a
  // job waits for, and their CRCs fail, so G#2 must be discarded as the next flit of the older G
  // and H#1 as that of H. F#0 then finds no held job that may send more, so F must take it with
  // both scales 255 and complete.
  task automatic test_crc_older_held();
    job_t jobs[3];
    logic [639:0] flits_g[$];
    logic [639:0] flits_h[$];
    logic [639:0] flits_f[$];
    logic [639:0] flit;
    logic [639:0] sent[$];
    logic [15:0] named[$];
    logic [15:0] indices[$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int pending;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Plan G, H and F with the flits as F takes them
    // Each job and each changed flit is set in a statement of its own, since Verilator left the
    // later jobs of an assignment pattern of calls empty.
    jobs[0] = new_job(HOP_MIDDLE, 3);
    jobs[1] = new_job(HOP_MIDDLE, 2);
    jobs[2] = new_job(HOP_MIDDLE, 2);
    for (int index = 0; index < jobs[0].length; index++) flits_g.push_back(incoming_flit(jobs[0], index));
    for (int index = 0; index < jobs[1].length; index++) flits_h.push_back(incoming_flit(jobs[1], index));
    flit = incoming_flit(jobs[2], 0);
    flit[23:8] = jobs[0].id;
    flits_f.push_back(flit);
    flits_f.push_back(incoming_flit(jobs[2], 1));
    expect_job(jobs[0], flits_g, 1);
    expect_job(jobs[1], flits_h, 0);
    expect_job(jobs[2], flits_f, -1);
    foreach (jobs[k]) cfg_write_register(ADDR_DESCRIPTOR, descriptor(jobs[k]));

    // Send G#0, G#1 with type 5, H#0 with type 5, G#2 and H#1 naming F, then F
    sent.push_back(flits_g[0]);
    flit = flits_g[1];
    flit[2] = ~flit[2];
    sent.push_back(flit);
    flit = flits_h[0];
    flit[2] = ~flit[2];
    sent.push_back(flit);
    flit = flits_g[2];
    flit[23:8] = jobs[2].id;
    sent.push_back(flit);
    flit = flits_h[1];
    flit[23:8] = jobs[2].id;
    sent.push_back(flit);
    sent.push_back(flits_f[0]);
    sent.push_back(flits_f[1]);
    named = '{jobs[0].id, jobs[0].id, jobs[1].id, jobs[0].id, jobs[1].id, jobs[2].id, jobs[2].id};
    indices = '{16'd0, 16'd1, 16'd0, 16'd2, 16'd1, 16'd0, 16'd1};
    foreach (sent[k]) up_send_hit(sent[k], named[k], indices[k]);
    $display("[%0t] sequence: G and H held after lost flits, G#2 and H#1 naming F and F#0 naming G with bad CRCs", $time);
    wait_idle(3000, "G, H and F");
    expect_credits_back(toggles_before, 7, "sequence");
    if (error_drains != errors_before + 2) fail($sformatf("%0d error drain words, expected 2 for G and H", error_drains - errors_before));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_counts(2, 5, jobs_before + 64'd3, issued_before + 64'd3);
  endtask

  // ------------------------------------------------------------------
  // sequence: a discard that runs out of staging words
  // ------------------------------------------------------------------
  // Middle-hop job S of 1 flit, whose only flit arrives with index 1, and first-hop job T of 2
  // flits. S's staging words are returned one at a time, so the discard after S's error stops
  // with the prefetch queue empty after one, two and three of them. Every job before S used four
  // words a flit, so the queue's read pointer rests at 1, 2 and 3 mod 4 while nothing is popped,
  // and T must then reduce its own staging words.
  localparam int STARVED_HOLD = 24;

  task automatic test_starved_discard();
    job_t jobs[2];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int returned;
    int waited;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    if (stage_queue.size() != 0) fail($sformatf("%0d staging words left before S", stage_queue.size()));
    stage_allowed = stage_returned + 1;
    jobs[0] = new_job(HOP_MIDDLE, 1);
    jobs[0].bad_index_at = 0;
    jobs[1] = new_job(HOP_FIRST, 2);
    plan_job(jobs[0]);
    plan_job(jobs[1]);
    foreach (jobs[k]) cfg_write_register(ADDR_DESCRIPTOR, descriptor(jobs[k]));
    $display("[%0t] sequence: S of 1 flit with index 1 on S#0, then first-hop T, one staging word of S returned", $time);

    // Hold the discard after one, two and three of S's words
    wait_error_after_send(errors_before, "S", "S#0");
    for (int words = 1; words <= 3; words++) begin
      wait_core(STARVED_HOLD);
      returned = stage_returned;
      stage_allowed = returned + 1;
      waited = 0;
      while (stage_returned == returned && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (stage_returned == returned) fail($sformatf("staging word %0d of S not requested", words));
      $display("[%0t] sequence: discard held %0d cycles with %0d of S's staging words in, then one more returned", $time,
               STARVED_HOLD, words);
    end
    wait_core(STARVED_HOLD);
    stage_allowed = -1;
    wait_idle(3000, "S and T after the held discard");
    expect_credits_back(toggles_before, 1, "sequence");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for S", error_drains - errors_before));
    expect_counts(1, 0, jobs_before + 64'd2, issued_before + 64'd2);
  endtask

  // ------------------------------------------------------------------
  // restart: the last job's flits lost where no later flit shows it
  // ------------------------------------------------------------------
  // Middle-hop job J of 2 flits, the last on the link, is described and staged, and J#0 and J#1
  // are lost: dropped at the upstream's transmit reset, sent into the port's receive reset, or
  // dropped by the upstream at a lost lock. The upstream's marker after the relock names J#1, so J
  // must end with an error within MARKER_LIMIT cycles of the relock and send both flits poisoned.
  // The port uses a marker only once a flit has entered its receive queue since its core reset, so
  // a clean job of 1 flit runs first.
  localparam int MARKER_LIMIT = 600;
  localparam int LOST_TRANSMIT_RESET = 0;
  localparam int LOST_RECEIVE_RESET = 1;
  localparam int LOST_LOCK = 2;

  // Wait for the receive path's ready to be low and then high again, and note the edge of the rise
  task automatic wait_ready_cycle(input string what, output int ready_edge);
    int waited;
    waited = 0;
    while (rx_credit[1] === 1'b1 && waited < 800) begin
      wait_core(1);
      waited++;
    end
    if (rx_credit[1] === 1'b1) fail($sformatf("receive path still ready 800 cycles after %s", what));
    waited = 0;
    while (rx_credit[1] !== 1'b1 && waited < 1500) begin
      wait_core(1);
      waited++;
    end
    ready_edge = core_edge;
    if (rx_credit[1] !== 1'b1) fail($sformatf("receive path not ready again 1500 cycles after %s", what));
  endtask

  // Wait for the upstream's marker after a rise of ready, and check the flit that it names
  task automatic expect_up_marker(input int markers_before, input logic [15:0] job, input int index);
    int waited;
    waited = 0;
    while (up_markers == markers_before && waited < 200) begin
      wait_core(1);
      waited++;
    end
    if (up_markers == markers_before) begin
      fail("upstream sent no restart marker within 200 cycles of the rise of ready");
    end else if (!up_last_marker[40] || up_last_marker[23:8] != job || up_last_marker[39:24] != 16'(index)) begin
      fail($sformatf("upstream restart marker names job %h flit %0d (named %b), expected job %h flit %0d",
                     up_last_marker[23:8], up_last_marker[39:24], up_last_marker[40], job, index));
    end
  endtask

  task automatic test_lost_last_job(input int kind);
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    string what;
    int toggles_before;
    int errors_before;
    int markers_before;
    int sent_before;
    int ready_edge;
    int waited;
    start_counts(jobs_before, issued_before);

    // Run a clean job of 1 flit
    plan_middle_jobs('{1}, '{-1}, jobs, flits);
    up_send(flits[0][0]);
    wait_idle(2000, "the clean job before J");
    toggles_before = credit_toggles;
    errors_before = error_drains;
    markers_before = up_markers;

    // Describe and stage J
    plan_middle_jobs('{2}, '{0}, jobs, flits);
    waited = 0;
    while (stage_queue.size() > 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_queue.size() > 0) fail($sformatf("%0d staging words of J not requested", stage_queue.size()));
    wait_core(40);

    // Lose J#0 and J#1
    case (kind)
      LOST_TRANSMIT_RESET: begin
        what = "the upstream's transmit reset";
        up_send_dropped(flits[0][0]);
        up_send_dropped(flits[0][1]);
        while (up_queue.size() > 0) @(posedge rx_clk[0]);
        up_transmit_reset();
        $display("[%0t] restart: upstream issued J#0 and J#1, and its transmit reset dropped both", $time);
      end
      LOST_RECEIVE_RESET: begin
        what = "the receive reset";
        sent_before = up_sent;
        up_send(flits[0][0]);
        up_send(flits[0][1]);
        while (up_sent == sent_before) @(posedge rx_clk[0]);
        rx_rst_n = 0;
        $display("[%0t] restart: receive reset of 32 cycles from J#0's slot", $time);
        #(32 * (LINK_HIGH + LINK_LOW));
        if (up_sent != sent_before + 2) fail($sformatf("%0d of J#0 and J#1 sent during the receive reset", up_sent - sent_before));
        rx_rst_n = 1;
      end
      default: begin
        what = "alignment words broken on every lane";
        for (int l = 0; l < 4; l++) up_break_align[l] = 1;
        while (up_break_align[0]) @(posedge rx_clk[0]);
        up_send_dropped(flits[0][0]);
        up_send_dropped(flits[0][1]);
        $display("[%0t] restart: alignment word broken on every lane as the upstream issues J#0 and J#1 and drops both", $time);
      end
    endcase
    wait_ready_cycle(what, ready_edge);
    expect_up_marker(markers_before, jobs[0].id, 1);

    // J ends at its check once the marker is in
    while (error_drains == errors_before && core_edge < ready_edge + MARKER_LIMIT) @(posedge core_clk);
    if (error_drains == errors_before) begin
      fail($sformatf("job J still waits %0d cycles after the relock, with no error drain word", core_edge - ready_edge));
    end else begin
      $display("[%0t] restart: J's error drain word %0d cycles after the relock", $time, error_drain_edge - ready_edge);
    end
    wait_idle(2000, $sformatf("J after %s", what));
    expect_credits_back(toggles_before, 0, "restart");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for J", error_drains - errors_before));
    cfg_read_register(ADDR_STATUS, status);
    if (status[2] != 1'b0 || status[5:3] != 0) fail($sformatf("STATUS shows job active %b and %0d pending once idle", status[2], status[5:3]));
    if (kind != LOST_RECEIVE_RESET) expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_counts(1, 0, jobs_before + 64'd2, issued_before + 64'd1);
  endtask

  // ------------------------------------------------------------------
  // restart: lane 0 one word late
  // ------------------------------------------------------------------
  // Last-hop job A of 40 flits and last-hop jobs B, C and D of 2 flits are described and staged
  // before A's flits come, which start in the first slot of a period. From A#37 on, lane 0
  // arrives one word late, so A#37 to A#39 each carry the last lane-0 word of the flit before them
  // as their header word. Where that word's type field reads 1, the flit is a CRC-failed data flit
  // that A takes with both scales 255; otherwise it is a damaged flit, which ends A at its check.
  // Every flit after that is discarded as A's next flit, and all three return their credits. The
  // idle slot after A#39 then holds one lane-0 word and is removed with no credit. The next
  // alignment check fails, lane 0 is put back while the receiver searches, and B, C and D are sent
  // 1 us after the relock and must complete without an error. A ends with an error unless it took
  // all three.
  localparam int SLIP_LENGTH = 40;
  localparam int SLIP_AT = 37;

  // Bit k of taken sets the type field that A#(37 + k) reads to 1, from A#(36 + k) bits [83:80]
  task automatic slip_round(input bit [2:0] taken);
    job_t first;
    job_t later[3];
    logic [639:0] flits[$];
    logic [639:0] taken_flits[$];
    logic [639:0] later_flits[3][2];
    logic [639:0] job_flits[$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int taken_count;
    int error_at;
    int base;
    int periods;
    int toggles_before;
    int errors_before;
    int ready_edge;
    int pending;
    taken_count = 0;
    while (taken_count < 3 && taken[taken_count]) taken_count++;
    error_at = (taken_count == 3) ? -1 : SLIP_AT + taken_count;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;

    // Plan A with the flits as it takes them, then B, C and D
    first = new_job(HOP_LAST, SLIP_LENGTH);
    for (int index = 0; index < SLIP_LENGTH; index++) flits.push_back(incoming_flit(first, index));
    for (int k = 0; k < 3; k++) begin
      flits[SLIP_AT - 1 + k][83:80] = taken[k] ? 4'h1 : 4'h6;
      flits[SLIP_AT - 1 + k] = rse_numerics::with_crc(flits[SLIP_AT - 1 + k]);
    end
    foreach (flits[index]) taken_flits.push_back(flits[index]);
    for (int k = 0; k < taken_count; k++) taken_flits[SLIP_AT + k][600] = ~taken_flits[SLIP_AT + k][600];
    expect_job(first, taken_flits, error_at);
    for (int k = 0; k < 3; k++) begin
      later[k] = new_job(HOP_LAST, 2);
      job_flits.delete();
      for (int index = 0; index < 2; index++) begin
        later_flits[k][index] = incoming_flit(later[k], index);
        job_flits.push_back(later_flits[k][index]);
      end
      expect_job(later[k], job_flits, -1);
    end
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(first));
    for (int k = 0; k < 3; k++) cfg_write_register(ADDR_DESCRIPTOR, descriptor(later[k]));
    wait_core(100);

    // Send A from the first slot of a period, with lane 0 late from A#37
    periods = up_periods;
    while (up_periods == periods) @(negedge rx_clk[0]);
    base = up_sent;
    up_slip_from = base + SLIP_AT + 1;
    foreach (flits[index]) up_send(flits[index]);
    $display("[%0t] restart: A of %0d flits, lane 0 one word late from A#%0d, type 1 read by %b", $time, SLIP_LENGTH,
             SLIP_AT, taken);
    wait_ready_cycle("lane 0 one word late", ready_edge);
    for (int index = SLIP_AT - 1; index < SLIP_LENGTH - 1; index++)
      if (up_sent_offset[base + index + 2] != up_sent_offset[base + index + 1] + 2)
        fail($sformatf("A#%0d and A#%0d not in consecutive slots", index, index + 1));
    if ((up_sent_offset[base + SLIP_AT + 1] / WORDS_PER_PERIOD) != (up_sent_offset[base + SLIP_LENGTH] / WORDS_PER_PERIOD))
      fail("A#37 and A#39 not in one period");

    // Send B, C and D 1 us after the relock
    wait_core((1_000_000 + core_period - 1) / core_period);
    for (int k = 0; k < 3; k++)
      for (int index = 0; index < 2; index++) up_send(later_flits[k][index]);
    $display("[%0t] restart: B, C and D of 2 flits sent 1 us after the relock", $time);
    wait_idle(3000, "B, C and D after lane 0 slipped");
    expect_credits_back(toggles_before, SLIP_LENGTH + 6, "restart");
    if (error_drains != errors_before + ((taken_count == 3) ? 0 : 1))
      fail($sformatf("%0d error drain words, expected %0d for A", error_drains - errors_before, (taken_count == 3) ? 0 : 1));
    read_status(pending);
    if (pending != 0) fail($sformatf("STATUS[5:3] reads %0d pending descriptors once idle", pending));
    expect_counts((taken_count == 3) ? 64'd0 : 64'd1, 64'd3, jobs_before + 64'd4, issued_before + 64'(SLIP_AT + taken_count + 6));
  endtask

  task automatic test_lane0_slip();
    bit [2:0] patterns[3];
    patterns = '{3'b000, 3'b101, 3'b111};
    for (int round = 0; round < 3; round++) slip_round(patterns[round]);
  endtask

  // ------------------------------------------------------------------
  // restart: a core reset of the port, alone or with its transmit reset
  // ------------------------------------------------------------------
  // Core reset of the port at its minimum length of 64 cycles, and with_transmit asserts the
  // transmit reset in the same cycle for its minimum of 32 tx_clk cycles, which ends a few
  // tx_clk cycles after the core reset. The receive reset stays high. The bench forgets the
  // staging words, drain credits and expected results that the reset voids, then grants the
  // drain pool and enables issue again.
  task automatic reset_core(input bit with_transmit);
    int transmit_start;
    if (cfg_queue.size() != 0 || read_queue.size() != 0) fail("register accesses outstanding at the core reset");
    @(negedge core_clk);
    core_rst_n = 0;
    if (with_transmit) tx_rst_n = 0;
    transmit_start = tx_edge;
    down_restart = 1;
    stage_open = 0;
    wait_core(64);
    stage_queue.delete();
    stage_due.delete();
    exp_drain.delete();
    drain_grant_due.delete();
    drain_held = 0;
    @(negedge core_clk);
    core_rst_n = 1;
    stage_open = 1;
    if (with_transmit) begin
      while (tx_edge < transmit_start + 32) @(posedge tx_clk);
      @(negedge tx_clk);
      tx_rst_n = 1;
      $display("[%0t] restart: transmit reset released %0d tx_clk cycles after it was asserted", $time, tx_edge - transmit_start);
    end
    wait_core(4);
    for (int k = 0; k < DRAIN_POOL; k++) drain_grant_due.push_back(core_edge + k);
    cfg_write_register(ADDR_CONTROL, 128'h1);
  endtask

  // First-hop job F of 16 flits, with the downstream holding back its credits, so the port issues
  // exactly F#0 to F#11 on its 12 credits. Once 8 have arrived, a core reset, alone or with the
  // transmit reset, drops the others in the port's pipeline and transmit buffer. The port's
  // transmitter restarts its link, the downstream receiver loses its lock and drops ready, and
  // after the relock the port's marker must name F#11 from the record, which only a reset of every
  // domain clears. The marker takes no credit and no counter, and middle-hop job K of 2 flits then
  // runs clean.
  task automatic test_core_reset_marker(input bit with_transmit);
    job_t job;
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    logic [63:0] dropped;
    string what;
    int received_before;
    int markers_before;
    int rises_before;
    int waited;
    what = with_transmit ? "core and transmit reset" : "core reset";
    start_counts(jobs_before, issued_before);
    cfg_read_register(ADDR_STATUS, status);
    if (status[15:8] != CREDITS) fail($sformatf("port holds %0d transmit credits before F, expected %0d", status[15:8], CREDITS));
    received_before = down_received;
    markers_before = down_markers;
    rises_before = down_ready_rises;

    // Start F with the credits held back
    down_withhold = 1;
    job = new_job(HOP_FIRST, 16);
    job.lenient = 1;
    plan_job(job);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    $display("[%0t] restart: first-hop F of 16 flits, downstream credits held back", $time);
    waited = 0;
    while (down_received < received_before + 8 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (down_received < received_before + 8) fail($sformatf("%0d flits of F received, expected 8", down_received - received_before));

    // Reset the core, and let the downstream relock
    if (with_transmit) $display("[%0t] restart: core and transmit resets of the port together with 8 flits of F received", $time);
    else $display("[%0t] restart: core reset of the port alone with 8 flits of F received", $time);
    reset_core(with_transmit);
    down_withhold = 0;
    waited = 0;
    while (down_markers == markers_before && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (down_ready_rises != rises_before + 1)
      fail($sformatf("downstream ready rose %0d times after the %s, expected once", down_ready_rises - rises_before, what));
    if (down_markers == markers_before) begin
      fail($sformatf("port sent no restart marker within 3000 cycles of its %s", what));
    end else if (!down_last_marker[40] || down_last_marker[23:8] != job.id || down_last_marker[39:24] != 16'd11) begin
      fail($sformatf("restart marker after the %s names job %h flit %0d (named %b), expected F#11 (job %h)", what,
                     down_last_marker[23:8], down_last_marker[39:24], down_last_marker[40], job.id));
    end else begin
      $display("[%0t] restart: marker after the %s names F#11, with %0d flits of F received", $time, what,
               down_received - received_before);
    end
    exp_tx.delete();
    wait_link_ready(1500);
    wait_core(40);
    cfg_read_register(ADDR_STATUS, status);
    $display("[%0t] restart: %0d transmit credits and %0d free transmit slots after the marker", $time, status[15:8], status[23:16]);
    if (status[15:8] != CREDITS) fail($sformatf("port holds %0d transmit credits after the marker, expected %0d", status[15:8], CREDITS));

    // Report TX_DROPPED only after both resets, because the core reset clears it while the
    // transmit reset flushes the buffer, and the marker naming F#11 already shows the drop
    if (with_transmit) begin
      cfg_read_register(ADDR_TX_DROPPED, dropped);
      $display("[%0t]   TX_DROPPED = %0d", $time, dropped);
    end else begin
      expect_register(ADDR_TX_DROPPED, 64'd0, "TX_DROPPED");
    end
    expect_counts(0, 0, 0, 0);

    // Run K
    plan_middle_jobs('{2}, '{-1}, jobs, flits);
    foreach (flits[0][index]) up_send(flits[0][index]);
    $display("[%0t] restart: K of 2 flits after the %s", $time, what);
    wait_idle(2000, $sformatf("K after the %s", what));
    expect_counts(0, 0, 1, 2);
  endtask

  // ------------------------------------------------------------------
  // restart: losses that the marker sets before the checks
  // ------------------------------------------------------------------
  // Wait until every staging word planned so far has been requested
  task automatic wait_staged(input string what);
    int waited;
    waited = 0;
    while (stage_queue.size() > 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_queue.size() > 0) fail($sformatf("%0d staging words of %s not requested", stage_queue.size(), what));
    wait_core(40);
  endtask

  // The upstream issues the given flits and its transmit reset drops them all. Its marker after
  // the relock must name the last of them.
  task automatic drop_at_transmit_reset(input logic [639:0] lost[$], input string what, output int ready_edge);
    int markers_before;
    markers_before = up_markers;
    foreach (lost[k]) up_send_dropped(lost[k]);
    while (up_queue.size() > 0) @(posedge rx_clk[0]);
    up_transmit_reset();
    $display("[%0t] restart: upstream issued %s, and its transmit reset dropped them", $time, what);
    wait_ready_cycle(what, ready_edge);
    expect_up_marker(markers_before, lost[$][23:8], int'(lost[$][39:24]));
  endtask

  // Wait for the given number of error drain words
  task automatic wait_error_drains(input int count, input int from_edge, input string what);
    while (error_drains < count && core_edge < from_edge + MARKER_LIMIT) @(posedge core_clk);
    if (error_drains < count) fail($sformatf("%s: still waiting %0d cycles after the reference edge, with %0d error drain words missing",
                                             what, core_edge - from_edge, count - error_drains));
    else $display("[%0t] restart: %s ended, last error drain word %0d cycles after the reference edge", $time, what,
                  error_drain_edge - from_edge);
  endtask

  // Middle-hop jobs P and J of 2 flits, J the last on the link, described and staged. The
  // upstream issues all four flits and its transmit reset drops them, so its marker names J#1. P
  // must end at its check and J at its own check after P. In the second round issue is disabled
  // until 200 cycles after the relock, so that the losses wait for both checks.
  task automatic lost_jobs_round(input bit late_check);
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int ready_edge;
    start_counts(jobs_before, issued_before);
    if (late_check) cfg_write_register(ADDR_CONTROL, 128'h0);
    plan_middle_jobs('{2, 2}, '{0, 0}, jobs, flits);
    wait_staged("P and J");
    toggles_before = credit_toggles;
    errors_before = error_drains;
    drop_at_transmit_reset('{flits[0][0], flits[0][1], flits[1][0], flits[1][1]}, "P#0, P#1, J#0 and J#1", ready_edge);

    // Enable issue well after the marker
    if (late_check) begin
      wait_core(200);
      if (error_drains != errors_before) fail("a job ended while issue was disabled");
      cfg_write_register(ADDR_CONTROL, 128'h1);
      ready_edge = core_edge;
      $display("[%0t] restart: issue enabled 200 cycles after the relock", $time);
    end
    wait_error_drains(errors_before + 2, ready_edge, "P and J");
    wait_idle(2000, "P and J after the upstream's transmit reset");
    expect_credits_back(toggles_before, 0, "restart");
    if (error_drains != errors_before + 2) fail($sformatf("%0d error drain words, expected 2 for P and J", error_drains - errors_before));
    expect_register(ADDR_ALIGN_ERRORS, 64'd1, "ALIGN_ERRORS");
    expect_counts(2, 0, jobs_before + 64'd2, issued_before);
  endtask

  task automatic test_lost_jobs();
    for (int round = 0; round < 2; round++) lost_jobs_round(round == 1);
  endtask

  // Middle-hop jobs X, M and N of 1 flit, described and staged with issue disabled. The upstream
  // issues X#0 and M#0 and drops them at a transmit reset, so its marker names M#0, then issues N#0
  // and drops it at a second transmit reset, so its next marker names N#0. Issue is enabled offset
  // cycles after the upstream sent that marker, and X, M and N must all end with an error. At an
  // offset of 11, X's sequence error falls in the cycle in which the port takes that marker, which
  // must then wait a cycle and still be used. The rounds run offsets 8 to 14, to keep that cycle
  // covered if the lane phases move.
  localparam int MARKER_OFFSET_FIRST = 8;
  localparam int MARKER_OFFSETS = 7;

  task automatic marker_offset_round(input int offset);
    job_t jobs[$];
    logic [639:0] flits[$][$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int ready_edge;
    start_counts(jobs_before, issued_before);
    cfg_write_register(ADDR_CONTROL, 128'h0);
    plan_middle_jobs('{1, 1, 1}, '{0, 0, 0}, jobs, flits);
    wait_staged("X, M and N");
    toggles_before = credit_toggles;
    errors_before = error_drains;
    drop_at_transmit_reset('{flits[0][0], flits[1][0]}, "X#0 and M#0", ready_edge);
    wait_core(100);
    drop_at_transmit_reset('{flits[2][0]}, "N#0", ready_edge);

    // Enable issue at the offset from the marker
    while (core_edge < up_marker_edge + offset) @(posedge core_clk);
    void'(cfg_push(1, ADDR_CONTROL, 128'h1));
    $display("[%0t] restart: issue enabled %0d cycles after the upstream sent the marker naming N#0", $time,
             core_edge - up_marker_edge);
    wait_error_drains(errors_before + 3, core_edge, "X, M and N");
    wait_idle(2000, "X, M and N after two transmit resets");
    expect_credits_back(toggles_before, 0, "restart");
    if (error_drains != errors_before + 3) fail($sformatf("%0d error drain words, expected 3 for X, M and N", error_drains - errors_before));
    expect_register(ADDR_ALIGN_ERRORS, 64'd2, "ALIGN_ERRORS");
    expect_counts(3, 0, jobs_before + 64'd3, issued_before);
  endtask

  task automatic test_marker_offsets();
    for (int offset = MARKER_OFFSET_FIRST; offset < MARKER_OFFSET_FIRST + MARKER_OFFSETS; offset++) marker_offset_round(offset);
  endtask

  // ------------------------------------------------------------------
  // restart: the first job after a reset of every domain
  // ------------------------------------------------------------------
  // Reset every domain of the port together, and the upstream's record of its last flit with it,
  // as at power-on. The bench forgets the staging words and drain credits that the reset voids.
  task automatic reset_all();
    if (cfg_queue.size() != 0 || read_queue.size() != 0) fail("register accesses outstanding at the reset");
    quiet = 1;
    stage_open = 0;
    wait_core(4);
    stage_queue.delete();
    stage_due.delete();
    exp_drain.delete();
    exp_tx.delete();
    drain_grant_due.delete();
    drain_held = 0;
    bring_up();
  endtask

  // After a reset of every domain the upstream's first marker names no flit, which reads as job 0
  // flit 0 with bit 40 clear. Middle-hop job 0 of 1 flit is then described and staged, and the
  // upstream issues job 0's only flit and drops it at its transmit reset, before any flit has
  // entered the port's queue. The next marker names job 0 flit 0 with bit 40 set, so it differs
  // from the first one, and job 0 must end with an error.
  task automatic test_reset_first_job();
    job_t job;
    logic [639:0] flits[$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int markers_before;
    int toggles_before;
    int errors_before;
    int ready_edge;
    markers_before = up_markers;
    reset_all();
    wait_core(200);
    if (up_markers == markers_before || up_last_marker[40] || up_last_marker[39:8] != '0)
      fail($sformatf("first upstream marker after the reset: %0d sent, bits [40:8] %h, expected one naming no flit",
                     up_markers - markers_before, up_last_marker[40:8]));
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    job = new_job(HOP_MIDDLE, 1);
    job.id = 16'h0000;
    flits.push_back(incoming_flit(job, 0));
    expect_job(job, flits, 0);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    wait_staged("job 0");
    drop_at_transmit_reset(flits, "job 0 flit 0", ready_edge);
    wait_error_drains(errors_before + 1, ready_edge, "job 0");
    wait_idle(2000, "job 0 after the upstream's transmit reset");
    expect_credits_back(toggles_before, 0, "restart");
    expect_counts(1, 0, jobs_before + 64'd1, issued_before);
  endtask

  // ------------------------------------------------------------------
  // restart: a restart marker hit by one bit error
  // ------------------------------------------------------------------
  // After a reset of every domain, middle-hop job 1 of 2 flits, the last on the link, is described
  // and staged. The upstream issues J#0 and J#1 and drops both at its transmit reset, and its marker
  // naming J#1 reaches the port with one bit flipped. The receiver corrects one bit error anywhere in
  // a marker, so J must end with an error as it does after an intact marker.
  task automatic marker_hit_round(input int flit_bit, input string where);
    job_t job;
    logic [639:0] flits[$];
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    logic [63:0] status;
    int toggles_before;
    int errors_before;
    int ready_edge;
    reset_all();
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    job = new_job(HOP_MIDDLE, 2);
    job.id = 16'h0001;
    for (int index = 0; index < 2; index++) flits.push_back(incoming_flit(job, index));
    expect_job(job, flits, 0);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    wait_staged("J");

    // Lose J#0 and J#1, and flip one bit of the marker that names J#1
    up_marker_hit = flit_bit;
    $display("[%0t] restart: marker naming J#1 to arrive with %s flipped", $time, where);
    drop_at_transmit_reset(flits, "J#0 and J#1", ready_edge);
    wait_error_drains(errors_before + 1, ready_edge, $sformatf("J after a marker with %s flipped", where));
    wait_idle(2000, $sformatf("J after a marker with %s flipped", where));
    expect_credits_back(toggles_before, 0, "restart");
    if (error_drains != errors_before + 1) fail($sformatf("%0d error drain words, expected 1 for J", error_drains - errors_before));
    cfg_read_register(ADDR_STATUS, status);
    if (status[2] != 1'b0 || status[5:3] != 0)
      fail($sformatf("STATUS shows job active %b and %0d pending after a marker with %s flipped", status[2], status[5:3], where));
    expect_counts(1, 0, jobs_before + 64'd1, issued_before);
  endtask

  // Bit 1 of the job number, which reads as job 3, a type bit, the named bit, a bit of the code
  // and a bit of lane 1
  task automatic test_marker_hit();
    int bits[5];
    string names[5];
    bits = '{9, 1, 40, 80 + 13, 200};
    names = '{"bit 9 (job 3)", "bit 1 (type 0)", "bit 40 (no flit named)", "bit 93 (code)", "bit 200 (lane 1)"};
    for (int round = 0; round < 5; round++) marker_hit_round(bits[round], names[round]);
  endtask

  // ------------------------------------------------------------------
  // restart: each single bit error in a marker's first word
  // ------------------------------------------------------------------
  // The receiver uses a marker whenever one arrives, so each round puts one into an idle slot of
  // the running link instead of restarting it. Two last-hop jobs of 1 flit are described and staged
  // at a time. In each round the marker naming the waiting job's flit 0 arrives with one bit of
  // [79:0] flipped, which must be corrected and end that job with an error. A marker naming the
  // next job's flit 0 then arrives with the same bit and bit 110 of its code flipped, which must be
  // dropped, so the next job must not end within MARKER_WINDOW cycles. The window must be longer
  // than the slowest correction, since a double error taken as a marker would end its job just as
  // fast. The rounds run every bit of the first word, and the last job is ended by an intact
  // marker.
  localparam int MARKER_FIRST_WORD = 80;
  localparam int MARKER_CODE_BIT = 110;
  localparam int MARKER_WINDOW = 32;

  job_t marker_waiting [$];
  int marker_jobs = 0;

  // Put a flit into the next idle slot of the upstream and note the core edge after it
  task automatic send_in_idle_slot(input logic [639:0] flit, output int sent_edge);
    up_idle_error = flit;
    while (up_idle_error != '0) @(posedge rx_clk[0]);
    sent_edge = core_edge;
  endtask

  task automatic describe_marker_job();
    job_t job;
    logic [639:0] no_flits[$];
    job = new_job(HOP_LAST, 1);
    expect_job(job, no_flits, 0);
    cfg_write_register(ADDR_DESCRIPTOR, descriptor(job));
    marker_waiting.push_back(job);
    marker_jobs++;
  endtask

  // Send a marker naming flit 0 of the job and wait for an error drain word
  task automatic end_with_marker(input logic [639:0] marker, input int errors_before, output int latency);
    int sent_edge;
    send_in_idle_slot(marker, sent_edge);
    while (error_drains == errors_before && core_edge < sent_edge + MARKER_LIMIT) @(posedge core_clk);
    latency = (error_drains == errors_before) ? -1 : error_drain_edge - sent_edge;
  endtask

  task automatic marker_bit_round(input int position, input bit more, inout int slowest);
    logic [639:0] marker;
    logic [639:0] hit;
    int errors_before;
    int sent_edge;
    int latency;
    while (marker_waiting.size() < 2) describe_marker_job();
    errors_before = error_drains;

    // Send the single error, which must end the waiting job
    marker = restart_marker(1, marker_waiting[0].id, 16'd0);
    hit = marker;
    hit[position] = ~hit[position];
    end_with_marker(hit, errors_before, latency);
    if (latency < 0) begin
      fail($sformatf("marker with bit %0d flipped not corrected: job %h still waits %0d cycles after it", position,
                     marker_waiting[0].id, MARKER_LIMIT));

      // End the job with the intact marker, so that the next round starts clean
      end_with_marker(marker, errors_before, latency);
    end else if (latency > slowest) begin
      slowest = latency;
    end
    void'(marker_waiting.pop_front());
    errors_before = error_drains;

    // Send the double error, which must end nothing
    hit = restart_marker(1, marker_waiting[0].id, 16'd0);
    hit[position] = ~hit[position];
    hit[MARKER_CODE_BIT] = ~hit[MARKER_CODE_BIT];
    send_in_idle_slot(hit, sent_edge);
    if (more) describe_marker_job();
    while (error_drains == errors_before && core_edge < sent_edge + MARKER_WINDOW) @(posedge core_clk);
    if (error_drains != errors_before) begin
      fail($sformatf("marker with bits %0d and %0d flipped taken as a marker: job %h ended %0d cycles after it", position,
                     MARKER_CODE_BIT, marker_waiting[0].id, error_drain_edge - sent_edge));
      void'(marker_waiting.pop_front());
    end
  endtask

  task automatic test_marker_bits();
    logic [63:0] jobs_before;
    logic [63:0] issued_before;
    int toggles_before;
    int errors_before;
    int start_edge;
    int slowest;
    int latency;
    start_counts(jobs_before, issued_before);
    toggles_before = credit_toggles;
    errors_before = error_drains;
    start_edge = core_edge;
    slowest = 0;
    marker_waiting.delete();
    marker_jobs = 0;
    $display("[%0t] restart: markers naming last-hop jobs of 1 flit, each bit of [79:0] flipped in turn", $time);
    for (int position = 0; position < MARKER_FIRST_WORD; position++)
      marker_bit_round(position, position + 1 < MARKER_FIRST_WORD, slowest);

    // End the last job with the intact marker
    if (marker_waiting.size() > 0) begin
      end_with_marker(restart_marker(1, marker_waiting[0].id, 16'd0), error_drains, latency);
      if (latency < 0) fail($sformatf("intact marker did not end job %h within %0d cycles", marker_waiting[0].id, MARKER_LIMIT));
    end
    marker_waiting.delete();
    wait_idle(2000, "the jobs ended by markers");
    $display("[%0t] restart: %0d bits and %0d jobs in %0d cycles, at most %0d cycles from a corrected marker to its job's error drain word",
             $time, MARKER_FIRST_WORD, marker_jobs, core_edge - start_edge, slowest);
    if (slowest >= MARKER_WINDOW)
      fail($sformatf("a corrected marker took %0d cycles to end its job, not less than the window of %0d", slowest, MARKER_WINDOW));
    expect_credits_back(toggles_before, 0, "restart");
    if (error_drains != errors_before + marker_jobs)
      fail($sformatf("%0d error drain words for %0d jobs", error_drains - errors_before, marker_jobs));
    expect_counts(64'(marker_jobs), 0, jobs_before + 64'(marker_jobs), issued_before);
  endtask

  // ------------------------------------------------------------------
  // Steps of the sequence and restart runs
  // ------------------------------------------------------------------
  // +step=NAME runs that step alone after the bring-up, so that a step can be judged without
  // the state that a failed step before it leaves behind.
  string only_step = "";
  int steps_run = 0;
  bit fifth_after_start = 0;
  int read_gap = 0;

  // Each step runs in a process of its own, which run_step starts by name. The simulator copies
  // a task's body into every caller and builds each process as one function, and a single process
  // that called every step took the compiler hours.
  event step_start;
  string step_name = "";
  bit step_taken = 0;
  int steps_ended = 0;

  task automatic run_step(input string name);
    int failures_before;
    int ended_before;
    if (only_step != "" && only_step != name) return;
    steps_run++;
    failures_before = failures;
    ended_before = steps_ended;
    $display("[%0t] step %s", $time, name);
    step_name = name;
    step_taken = 0;
    -> step_start;
    wait (steps_ended != ended_before);
    if (failures == failures_before) $display("[%0t] step %s passed", $time, name);
    else $display("[%0t] step %s failed with %0d errors", $time, name, failures - failures_before);
  endtask

  `define PORT_STEP(NAME, CALL) \
    initial forever begin \
      @(step_start); \
      if (step_name == NAME) begin \
        step_taken = 1; \
        CALL; \
        steps_ended++; \
      end \
    end

  `PORT_STEP("descriptors", test_descriptors(fifth_after_start))
  `PORT_STEP("held_offers", test_held_offers())
  `PORT_STEP("counters", test_counters(read_gap))
  `PORT_STEP("discards", test_sequence())
  `PORT_STEP("reused_number", test_reused_number())
  `PORT_STEP("type_loss_last", test_type_loss_last())
  `PORT_STEP("pause", test_pause())
  `PORT_STEP("type_loss_middle", test_type_loss_middle())
  `PORT_STEP("restart_split", test_restart_split())
  `PORT_STEP("lost_then_crc", test_lost_then_crc())
  `PORT_STEP("crc_names_done", test_crc_names_done())
  `PORT_STEP("crc_names_other", test_crc_names_other())
  `PORT_STEP("type_loss_credits", test_type_loss_credits())
  `PORT_STEP("damaged_credits", test_damaged_credits())
  `PORT_STEP("kept_for_third", test_kept_for_third())
  `PORT_STEP("restart_unstarted", test_restart_unstarted())
  `PORT_STEP("restart_queued", test_restart_queued())
  `PORT_STEP("restart_idle", test_restart_idle())
  `PORT_STEP("idle_bit_error", test_idle_bit_error())
  `PORT_STEP("crc_job_after_loss", test_crc_job_after_loss())
  `PORT_STEP("crc_older_held", test_crc_older_held())
  `PORT_STEP("starved_discard", test_starved_discard())
  `PORT_STEP("tx_reset_drop", test_lost_last_job(LOST_TRANSMIT_RESET))
  `PORT_STEP("rx_reset_drop", test_lost_last_job(LOST_RECEIVE_RESET))
  `PORT_STEP("lock_drop", test_lost_last_job(LOST_LOCK))
  `PORT_STEP("lane0_slip", test_lane0_slip())
  `PORT_STEP("core_reset_marker", test_core_reset_marker(0))
  `PORT_STEP("core_transmit_marker", test_core_reset_marker(1))
  `PORT_STEP("lost_jobs", test_lost_jobs())
  `PORT_STEP("marker_offsets", test_marker_offsets())
  `PORT_STEP("reset_first_job", test_reset_first_job())
  `PORT_STEP("marker_hit", test_marker_hit())
  `PORT_STEP("marker_bits", test_marker_bits())

  // Fail a step that no process takes
  initial forever begin
    @(step_start);
    #1;
    if (!step_taken) begin
      fail($sformatf("unknown step %s", step_name));
      steps_ended++;
    end
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    real period_ns;
    string steps[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "descriptors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("read_gap=%d", read_gap)) read_gap = 0;
    if (!$value$plusargs("step=%s", only_step)) only_step = "";
    core_period = $rtoi(period_ns * 1000.0 + 0.5);
    if (core_period < 2) core_period = 709;
    void'($urandom(seed));
    $display("[%0t] test %s, seed %0d, core period %0d ps", $time, test_name, seed, core_period);

    bring_up();
    case (test_name)
      "descriptors": begin
        fifth_after_start = $test$plusargs("fifth_after_start");
        steps = '{"descriptors", "held_offers"};
      end
      "counters": steps = '{"counters"};
      "sequence": steps = '{"discards", "reused_number", "type_loss_last", "pause", "type_loss_middle", "restart_split",
                            "lost_then_crc", "crc_names_done", "crc_names_other", "type_loss_credits", "damaged_credits",
                            "kept_for_third", "idle_bit_error", "crc_job_after_loss", "crc_older_held", "starved_discard"};
      "restart": steps = '{"restart_unstarted", "restart_queued", "restart_idle", "tx_reset_drop", "rx_reset_drop", "lock_drop",
                           "lane0_slip", "core_reset_marker", "core_transmit_marker", "lost_jobs", "marker_offsets",
                           "reset_first_job", "marker_hit", "marker_bits"};
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (steps[k]) run_step(steps[k]);
    if (only_step != "" && steps_run == 0) fail($sformatf("run %s has no step %s", test_name, only_step));

    // Nothing may be left over
    if (exp_drain.size() != 0) fail($sformatf("%0d expected drain words never drained", exp_drain.size()));
    if (cfg_queue.size() != 0) fail($sformatf("%0d register accesses never taken", cfg_queue.size()));
    finish_run();
  end

  // Watchdog
  initial begin
    #(64'd40_000_000);
    $display("ERROR: watchdog, the run did not end within 40 us");
    $display("BENCH FAIL (watchdog)");
    $error("watchdog");
    $finish;
  end

endmodule
