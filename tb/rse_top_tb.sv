// Top-level testbench of rse_top

`timescale 1ps / 1ps

module rse_top_tb;

`include "rse_numerics.svh"

  localparam int PORTS = 4;
  localparam int CREDITS = 12;
  localparam int DRAIN_POOL = 30;
  // Two synchronizer stages, the edge detect and the count register between the downstream's
  // ready at the tx_credit pins and a loaded transmit credit count
  localparam int CREDIT_LOAD_CYCLES = 4;
  localparam int WORDS_PER_PERIOD = 127;
  localparam int LINK_HIGH = 752;
  localparam int LINK_LOW = 753;
  localparam int LINK_PERIOD = LINK_HIGH + LINK_LOW;
  localparam int LEAD = 4;
  localparam int RING = 1024;
  localparam int HISTORY = 16384;
  localparam int DRIVE_DELAY = 300;
  localparam logic [63:0] ID_VALUE = 64'h5253_4500_0000_0010;
  // Most core cycles to the error drain word at the pins: from the credit of the flit before a
  // lost flit, and from the staging words and the relock of a job whose flits a restart took
  localparam int ERROR_WORD_CYCLES = 64;

  localparam int HOP_FIRST = 0;
  localparam int HOP_MIDDLE = 1;
  localparam int HOP_LAST = 2;

  localparam logic [3:0] ADDR_ID = 4'h0;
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
    logic [639:0] flit;
    logic         lenient;
    logic [15:0]  job;
  } tx_expect_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         error;
    logic         lenient;
    logic [15:0]  job;
  } drain_expect_t;

  // Run settings
  bit verbose = 0;
  string test_name;
  string phase_name = "start";
  int phase_failures = 0;
  longint phase_start = 0;
  int core_period = 0;
  int core_high = 0;
  int seed = 0;
  bit ring_mode = 0;
  int failures = 0;

  // Pins
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  logic rx_clk_gen [PORTS][4] = '{default: '{default: 0}};
  logic [79:0] rx_data_gen [PORTS][4] = '{default: '{default: 0}};
  wire rx_clk_pin [PORTS][4];
  wire [79:0] rx_data_pin [PORTS][4];
  logic rx_rst_n [PORTS] = '{default: 0};
  logic tx_clk [PORTS] = '{default: 0};
  wire [79:0] tx_data [PORTS][4];
  logic tx_rst_n [PORTS] = '{default: 0};
  wire [1:0] rx_credit [PORTS];
  logic [1:0] tx_credit_gen [PORTS] = '{default: 0};
  wire [1:0] tx_credit_pin [PORTS];
  logic fill_valid [PORTS] = '{default: 0};
  logic [511:0] fill_data [PORTS] = '{default: 0};
  wire fill_ready [PORTS];
  wire drain_valid [PORTS];
  wire [255:0] drain_data [PORTS];
  logic drain_ready [PORTS] = '{default: 0};

  // Bits flipped on the link after each port's transmit lanes
  logic [79:0] wire_flip [PORTS][4] = '{default: '{default: '0}};

  // Loop the ports into a ring when asked: port N tx feeds port N+1 rx
  for (genvar p = 0; p < PORTS; p++) begin : g_ring
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign rx_clk_pin[p][l] = ring_mode ? tx_clk[(p + PORTS - 1) % PORTS] : rx_clk_gen[p][l];
      assign rx_data_pin[p][l] = ring_mode ? tx_data[(p + PORTS - 1) % PORTS][l] ^ wire_flip[(p + PORTS - 1) % PORTS][l]
                                           : rx_data_gen[p][l];
    end
    assign tx_credit_pin[p] = ring_mode ? rx_credit[(p + 1) % PORTS] : tx_credit_gen[p];
  end

`define RSE_PORT_PINS(N) \
    .p``N``_rx_clk_0(rx_clk_pin[N][0]), \
    .p``N``_rx_clk_1(rx_clk_pin[N][1]), \
    .p``N``_rx_clk_2(rx_clk_pin[N][2]), \
    .p``N``_rx_clk_3(rx_clk_pin[N][3]), \
    .p``N``_rx_data_0(rx_data_pin[N][0]), \
    .p``N``_rx_data_1(rx_data_pin[N][1]), \
    .p``N``_rx_data_2(rx_data_pin[N][2]), \
    .p``N``_rx_data_3(rx_data_pin[N][3]), \
    .p``N``_rx_rst_n(rx_rst_n[N]), \
    .p``N``_tx_clk(tx_clk[N]), \
    .p``N``_tx_data_0(tx_data[N][0]), \
    .p``N``_tx_data_1(tx_data[N][1]), \
    .p``N``_tx_data_2(tx_data[N][2]), \
    .p``N``_tx_data_3(tx_data[N][3]), \
    .p``N``_tx_rst_n(tx_rst_n[N]), \
    .p``N``_rx_credit(rx_credit[N]), \
    .p``N``_tx_credit(tx_credit_pin[N]), \
    .p``N``_fill_valid(fill_valid[N]), \
    .p``N``_fill_data(fill_data[N]), \
    .p``N``_fill_ready(fill_ready[N]), \
    .p``N``_drain_valid(drain_valid[N]), \
    .p``N``_drain_data(drain_data[N]), \
    .p``N``_drain_ready(drain_ready[N])

  rse_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `RSE_PORT_PINS(0),
    `RSE_PORT_PINS(1),
    `RSE_PORT_PINS(2),
    `RSE_PORT_PINS(3)
  );

`undef RSE_PORT_PINS

  // Failure reporting
  int rx_latency_max = 0;
  int rx_latency_count = 0;
  int flit_latency_min = 0;
  int flit_latency_count = 0;

  task automatic finish_run();
    if (rx_latency_count > 0) $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    if (flit_latency_count > 0) $display("FIGURE flit_latency_cycles %0d", flit_latency_min);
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
    phase_failures++;
    $display("[%0t] ERROR in phase %s: %s", $time, phase_name, message);
    if (failures >= 20) finish_run();
  endtask

  // Test controls in function
  // The func-mode constraints give scan_out a multicycle because the scan outputs carry no
  // function while scan_en is 0. Check that scan_mode, scan_en and scan_clk stay 0 throughout
  // every run, so that every result checked here was made with the scan path off, and drive
  // scan_in with a changing pattern that must change no result. This does not check scan_out
  // itself (tied to 0 in the RTL, the last flop of a chain in the netlist) or any timing.
  always @(posedge core_clk) begin
    if (scan_mode !== 1'b0 || scan_en !== 1'b0 || scan_clk !== 1'b0)
      fail($sformatf("test controls left function: scan_mode %b scan_en %b scan_clk %b", scan_mode, scan_en, scan_clk));
    scan_in <= {scan_in[32:0], scan_in[33] ^ scan_in[26] ^ 1'b1};
  end

  always @(scan_mode or scan_en or scan_clk) begin
    if ($time > 0 && (scan_mode !== 1'b0 || scan_en !== 1'b0 || scan_clk !== 1'b0))
      fail($sformatf("test controls changed at %0t: scan_mode %b scan_en %b scan_clk %b", $time, scan_mode, scan_en, scan_clk));
  end

  // Core clock
  initial begin
    core_clk = 0;
    wait (core_high > 0);
    forever begin
      #(core_high) core_clk = 1;
      #(core_period - core_high) core_clk = 0;
    end
  end

  // Receive lane clocks, a few ppm apart on alternate lanes. Every port uses the same four lane
  // phases to keep the number of distinct event times, and with it the run time, down.
  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    for (genvar l = 0; l < 4; l++) begin : g_lane
      initial begin
        int cycle;
        rx_clk_gen[p][l] = 0;
        #(1 + 331 * l + 53 * (l % 3));
        cycle = 0;
        forever begin
          rx_clk_gen[p][l] = 1;
          #(LINK_HIGH);
          rx_clk_gen[p][l] = 0;
          #(LINK_LOW);
          cycle++;
          if (cycle % 200 == 199 && l % 2 == 1) #1;
        end
      end
    end
  end

  // Transmit clocks, in phase for the same reason
  for (genvar p = 0; p < PORTS; p++) begin : g_tx_clock
    initial begin
      tx_clk[p] = 0;
      #(211);
      forever begin
        tx_clk[p] = 1;
        #(LINK_HIGH);
        tx_clk[p] = 0;
        #(LINK_LOW);
      end
    end
  end

  // Core edge history for the latency figures
  int core_edges = 0;
  longint core_time [HISTORY] = '{default: 0};

  function automatic int last_core_edge_before(input longint limit);
    int index;
    index = core_edges - 1;
    while (index > 0 && core_time[index % HISTORY] >= limit) index--;
    return index;
  endfunction

  function automatic int first_core_edge_after(input longint limit, input int from);
    int index;
    index = from;
    while (index > 0 && core_time[(index - 1) % HISTORY] > limit) index--;
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Restart markers
  // ------------------------------------------------------------------
  // Name the last transmitting flit by {index, job}, with bit 40 set when there is one. The CRC
  // covers a payload of the marker's bits [79:0] alone and sits at [111:80], in lane 0.
  function automatic logic [639:0] restart_marker(input bit named, input logic [31:0] name);
    logic [639:0] marker;
    marker = '0;
    marker[3:0] = 4'h2;
    if (named) begin
      marker[39:8] = name;
      marker[40] = 1'b1;
    end
    marker[111:80] = rse_numerics::flit_crc(marker);
    return marker;
  endfunction

  function automatic bit is_valid_marker(input logic [639:0] flit);
    logic [639:0] payload;
    payload = '0;
    payload[79:0] = flit[79:0];
    if (flit[3:0] !== 4'h2 || flit[7:4] !== 4'h0 || flit[79:41] !== '0 || flit[639:112] !== '0) return 0;
    return flit[111:80] === rse_numerics::flit_crc(payload);
  endfunction

  // ------------------------------------------------------------------
  // Upstream link models
  // ------------------------------------------------------------------
  logic [639:0] up_queue [PORTS][$];
  int up_queue_index [PORTS][$];
  logic [79:0] up_words [PORTS][4][RING] = '{default: '{default: '{default: 0}}};
  int up_word_seq [PORTS][RING] = '{default: '{default: 0}};
  int up_word_count [PORTS] = '{default: 0};
  int up_credits [PORTS] = '{default: 0};
  logic [1:0] up_sync1 [PORTS] = '{default: 0};
  logic [1:0] up_sync2 [PORTS] = '{default: 0};
  bit up_ready [PORTS] = '{default: 0};
  bit up_enable [PORTS] = '{default: 0};
  bit up_break_align [PORTS][4] = '{default: '{default: 0}};
  int up_sent [PORTS] = '{default: 0};
  int up_skew [PORTS][4] = '{default: '{default: 0}};
  int up_spacing [PORTS] = '{default: 0};
  int up_idle_slots [PORTS] = '{default: 0};
  int up_flit_job_index [PORTS][$];
  logic [31:0] up_queue_name [PORTS][$];
  logic [31:0] up_named [PORTS] = '{default: 0};
  bit up_named_valid [PORTS] = '{default: 0};
  bit up_marker_due [PORTS] = '{default: 0};
  int up_markers [PORTS] = '{default: 0};
  bit up_restarting [PORTS] = '{default: 0};
  int up_blank_words [PORTS] = '{default: 0};
  logic [639:0] up_stray [PORTS] = '{default: '0};
  bit up_word_marker [PORTS][RING] = '{default: '{default: 0}};
  longint up_marker_time [PORTS] = '{default: 0};

  // Receive latency bookkeeping, by DATA flit number since the last restart
  longint capture_time [PORTS][$];
  int capture_lanes [PORTS][$];
  bit latency_ok [PORTS] = '{default: 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_upstream
    logic [639:0] current;
    int slot_word;
    always @(posedge rx_clk_gen[p][0]) begin
      int position;
      int index;
      index = up_word_count[p] % RING;
      position = up_word_count[p] % WORDS_PER_PERIOD;
      up_word_seq[p][index] = -1;
      up_word_marker[p][index] = 0;
      if (up_blank_words[p] > 0) begin
        // Zero words after a transmit reset of the upstream engine
        for (int l = 0; l < 4; l++) up_words[p][l][index] = '0;
        current = '0;
        up_blank_words[p]--;
      end else if (position == 0) begin
        for (int l = 0; l < 4; l++) begin
          up_words[p][l][index] = up_break_align[p][l] ? 80'd0 : ALIGN_WORD;
          up_break_align[p][l] = 0;
        end
      end else begin
        slot_word = (position - 1) % 2;
        if (slot_word == 0) begin
          current = '0;
          up_idle_slots[p]++;
          if (up_marker_due[p] && up_ready[p]) begin
            // The restart marker goes first after a rise of ready, and needs no credit
            current = restart_marker(up_named_valid[p], up_named[p]);
            up_marker_due[p] = 0;
            up_markers[p]++;
          end else if (up_enable[p] && up_ready[p] && up_credits[p] > 0 && up_queue[p].size() > 0
              && up_idle_slots[p] > up_spacing[p]) begin
            up_idle_slots[p] = 0;
            current = up_queue[p].pop_front();
            up_flit_job_index[p].push_back(up_queue_index[p].pop_front());
            up_named[p] = up_queue_name[p].pop_front();
            up_named_valid[p] = 1;
            up_credits[p]--;
            capture_time[p].push_back(0);
            capture_lanes[p].push_back(0);
            up_sent[p]++;
          end else if (up_stray[p] !== '0) begin
            // A bit error on the link in an idle slot
            current = up_stray[p];
            up_stray[p] = '0;
          end
        end
        for (int l = 0; l < 4; l++) up_words[p][l][index] = current[160 * l + 80 * slot_word +: 80];
        if (slot_word == 1 && current[3:0] == 4'h1) up_word_seq[p][index] = capture_time[p].size() - 1;
        if (slot_word == 1 && current[3:0] == 4'h2) up_word_marker[p][index] = 1;
      end
      up_word_count[p]++;
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
      int count;
      always @(posedge rx_clk_gen[p][l]) begin
        int index;
        logic [79:0] word;
        longint edge_time;
        word = '0;
        edge_time = $time;
        index = count - LEAD - up_skew[p][l];
        if (index >= 0) begin
          word = up_words[p][l][index % RING];
          if (l == 0 && up_word_marker[p][index % RING]) up_marker_time[p] = edge_time + DRIVE_DELAY;
          if (up_word_seq[p][index % RING] >= 0 && up_word_seq[p][index % RING] < capture_time[p].size()) begin
            if (capture_time[p][up_word_seq[p][index % RING]] < edge_time + LINK_HIGH)
              capture_time[p][up_word_seq[p][index % RING]] = edge_time + LINK_HIGH;
            capture_lanes[p][up_word_seq[p][index % RING]]++;
          end
        end
        count++;
        #(DRIVE_DELAY);
        rx_data_gen[p][l] = word;
      end
    end
  end

  // Queue a flit for the upstream model. The marker names a flit by the header that its sender
  // gave it, which a flit damaged on the link no longer carries.
  task automatic upstream_push(input int p, input logic [639:0] flit, input int index);
    up_queue[p].push_back(flit);
    up_queue_index[p].push_back(index);
    up_queue_name[p].push_back(flit[39:8]);
  endtask

  task automatic upstream_push_damaged(input int p, input logic [639:0] flit, input int index,
                                       input logic [639:0] sent);
    upstream_push(p, flit, index);
    up_queue_name[p][up_queue_name[p].size() - 1] = sent[39:8];
  endtask

  // Clear the upstream's own state after a reset that ends the link
  task automatic upstream_flush(input int p);
    up_queue[p].delete();
    up_queue_index[p].delete();
    up_queue_name[p].delete();
    up_flit_job_index[p].delete();
    capture_time[p].delete();
    capture_lanes[p].delete();
    latency_ok[p] = 0;
  endtask

  // ------------------------------------------------------------------
  // Credit toggles seen at rx_credit[0], with the core edge that made each
  // ------------------------------------------------------------------
  int toggle_edge [PORTS][$];
  logic [1:0] credit_seen [PORTS] = '{default: 0};
  // The values seen at edge n were made by edge n - 1
  always @(posedge core_clk) begin
    int flit;
    int edge_index;
    int start;
    int latency;
    logic [1:0] synced;
    core_time[core_edges % HISTORY] = $time;
    core_edges++;
    edge_index = core_edges - 2;
    for (int p = 0; p < PORTS; p++) begin
      if (rx_credit[p][0] !== credit_seen[p][0]) begin
        toggle_edge[p].push_back(edge_index);
        flit = toggle_edge[p].size() - 1;
        if (latency_ok[p] && flit < capture_time[p].size() && capture_lanes[p][flit] == 4
            && up_flit_job_index[p][flit] >= 2
            && (flit == 0 || core_time[toggle_edge[p][flit - 1] % HISTORY] < capture_time[p][flit])) begin
          start = first_core_edge_after(capture_time[p][flit], edge_index);
          latency = edge_index - start - 3;
          if (verbose) $display("[%0t] p%0d flit %0d captured at %0t, core edge %0d, toggle edge %0d, rx latency %0d",
                                $time, p, flit, capture_time[p][flit], start, edge_index, latency);
          rx_latency_count++;
          if (latency > rx_latency_max) rx_latency_max = latency;
        end
      end
      credit_seen[p] = rx_credit[p];

      // Upstream credit count: synchronized toggles and ready, as the sending engine keeps it
      // After its own transmit reset it counts no toggle until ready has risen again
      synced = up_sync1[p];
      if (synced[1] && !up_sync2[p][1]) begin
        up_credits[p] = CREDITS;
        up_restarting[p] = 0;
        up_marker_due[p] = 1;
      end
      if (!synced[1]) up_marker_due[p] = 0;
      if (up_sync2[p][1] && synced[0] != up_sync2[p][0] && !up_restarting[p]) up_credits[p]++;
      up_sync2[p] = synced;
      up_sync1[p] = rx_credit[p];
      up_ready[p] = synced[1];
    end
  end

  // ------------------------------------------------------------------
  // Downstream receivers: search, lock, check and return credits
  // ------------------------------------------------------------------
  // Each port's downstream is built as the link framing asks of any receiver. It knows the
  // port only through the words on its lanes: it searches, locks, checks the alignment word
  // at its own period boundary and nowhere else, and holds a queue of C flits whose credits
  // go back upstream as flits leave.
  localparam int SEARCH_WORDS = 3;

  tx_expect_t exp_tx [PORTS][$];
  bit quiet [PORTS] = '{default: 1};
  logic [79:0] down_lane_queue [PORTS][4][$];
  int down_lane_edge [PORTS][$];
  bit down_locked [PORTS] = '{default: 0};
  int down_position [PORTS] = '{default: 0};
  int down_search_wait [PORTS] = '{default: 0};
  bit down_after_check [PORTS] = '{default: 0};
  int down_align_errors [PORTS] = '{default: 0};
  int down_locks [PORTS] = '{default: 0};
  logic [79:0] down_word0 [PORTS][4] = '{default: '{default: 0}};
  int down_word0_edge [PORTS] = '{default: 0};
  int down_received [PORTS] = '{default: 0};
  int down_returned [PORTS] = '{default: 0};
  int down_outstanding [PORTS] = '{default: 0};
  int down_most_queued [PORTS] = '{default: 0};
  int down_flushed [PORTS] = '{default: 0};
  int down_skipped [PORTS] = '{default: 0};
  int down_cut [PORTS] = '{default: 0};
  logic [15:0] down_taken_job [PORTS][$];
  int down_credit_hold [PORTS] = '{default: 0};
  int down_credit_delay [PORTS] = '{default: 0};
  bit down_ready_hold [PORTS] = '{default: 0};
  longint down_credit_due [PORTS][$];
  int tx_edges [PORTS] = '{default: 0};
  longint tx_time [PORTS][HISTORY] = '{default: '{default: 0}};
  bit check_flit_latency [PORTS] = '{default: 0};
  bit down_marker_due [PORTS] = '{default: 0};
  longint down_rise_time [PORTS] = '{default: 0};
  int down_markers [PORTS] = '{default: 0};
  longint down_marker_time [PORTS] = '{default: 0};
  logic [31:0] down_last_name [PORTS] = '{default: 0};
  bit down_last_valid [PORTS] = '{default: 0};
  logic [31:0] down_passed [PORTS][$];
  bit down_sent_since_joint [PORTS] = '{default: 0};
  bit down_after_joint [PORTS] = '{default: 0};

  // Every rise of the ready that a port sees asks for a restart marker from it. A fall does not
  // cancel it, because a marker written before the fall still leaves the transmit buffer.
  for (genvar p = 0; p < PORTS; p++) begin : g_ready_edges
    always @(posedge tx_credit_pin[p][1]) begin
      down_marker_due[p] = 1;
      down_rise_time[p] = $time;
    end
  end

  // Flits that the port may name in its next marker: the last one taken and those given up
  // since. Until the marker after a reset of its core and transmit side together, the port
  // names nothing, and the flits from before that reset are not noted.
  task automatic down_note_taken(input int p, input logic [639:0] flit);
    if (down_after_joint[p]) return;
    down_last_name[p] = flit[39:8];
    down_last_valid[p] = 1;
    down_passed[p].delete();
    down_sent_since_joint[p] = 1;
  endtask

  task automatic down_skip(input int p);
    tx_expect_t entry;
    entry = exp_tx[p].pop_front();
    down_skipped[p]++;
    if (!down_after_joint[p]) down_passed[p].push_back(entry.flit[39:8]);
  endtask

  task automatic down_joint_reset(input int p);
    down_after_joint[p] = 1;
    down_last_valid[p] = 0;
    down_passed[p].delete();
    down_sent_since_joint[p] = 0;
  endtask

  // Check a restart marker against the flits that the port sent or was expected to send
  task automatic receive_marker(input int p, input logic [639:0] flit);
    logic [31:0] name;
    int found;
    down_markers[p]++;
    down_marker_time[p] = $time;
    if (!is_valid_marker(flit)) begin
      fail($sformatf("port %0d sent a malformed restart marker: lane 0 words %h %h", p, flit[79:0], flit[159:80]));
      return;
    end
    if (!down_marker_due[p]) fail($sformatf("port %0d sent a restart marker with no rise of its downstream ready before it", p));
    down_marker_due[p] = 0;
    name = flit[39:8];
    if (verbose) $display("[%0t] port %0d restart marker, bit 40 %b, job %h flit %0d", $time, p, flit[40], name[15:0], name[31:16]);

    // The first marker after the core and transmit resets together names nothing
    if (down_after_joint[p]) begin
      if (flit[40]) fail($sformatf("port %0d restart marker after its core and transmit resets names job %h flit %0d", p,
                                   name[15:0], name[31:16]));
      down_after_joint[p] = 0;
      return;
    end
    if (!flit[40]) begin
      if (down_sent_since_joint[p])
        fail($sformatf("port %0d restart marker names no flit, but it has sent flits since its core and transmit resets", p));
      return;
    end

    // Otherwise it names the last flit taken, one given up since, or one still expected that was dropped
    if (down_last_valid[p] && down_last_name[p] == name) return;
    foreach (down_passed[p][k]) if (down_passed[p][k] == name) return;
    found = -1;
    for (int k = 0; k < exp_tx[p].size(); k++) begin
      if (!exp_tx[p][k].lenient) break;
      if (exp_tx[p][k].flit[39:8] == name) begin
        found = k;
        break;
      end
    end
    if (found >= 0) begin
      repeat (found + 1) down_skip(p);
      return;
    end
    if (down_last_valid[p])
      fail($sformatf("port %0d restart marker names job %h flit %0d, but its last flit taken was job %h flit %0d and none was dropped since",
                     p, name[15:0], name[31:16], down_last_name[p][15:0], down_last_name[p][31:16]));
    else
      fail($sformatf("port %0d restart marker names job %h flit %0d, which it never sent", p, name[15:0], name[31:16]));
  endtask

  // Empty the receive queue at a lost lock, with no credit for the flits it held
  task automatic down_flush(input int p);
    down_flushed[p] += down_credit_due[p].size();
    down_credit_due[p].delete();
    down_outstanding[p] = 0;
  endtask

  function automatic bit down_first_word_matches(input logic [639:0] flit, input logic [639:0] sent);
    for (int l = 0; l < 4; l++) begin
      if (flit[160 * l +: 80] !== sent[160 * l +: 80]) return 0;
      if (flit[160 * l + 80 +: 80] !== 80'd0) return 0;
    end
    return 1;
  endfunction

  // The flit that a job sends when it takes a flit whose CRC failed in place of this one
  function automatic logic [639:0] down_nan_flit(input logic [639:0] flit);
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 32; j++) flit[80 + 264 * block + 8 * j +: 8] = 8'h7F;
      flit[80 + 264 * block + 256 +: 8] = 8'hFF;
    end
    return rse_numerics::with_crc(flit);
  endfunction

  // The flit that a middle hop sends for each flit it did not issue after ending with an error
  function automatic logic [639:0] poisoned_flit(input logic [15:0] job, input int index, input logic [39:0] user);
    logic [639:0] flit;
    flit = '0;
    flit[79:0] = rse_numerics::make_header(job, index[15:0], user);
    return down_nan_flit(flit);
  endfunction

  task automatic receive_flit(input int p, input logic [639:0] flit, input int edge_word0);
    tx_expect_t front;
    int issue;
    int bound;
    int found;
    bit crc_ok;
    bit cut;

    // Take restart markers apart, then data flits only, and accept no other non-zero slot
    if (flit[3:0] === 4'h2) begin
      receive_marker(p, flit);
      return;
    end
    if (flit[3:0] === 4'h1 && down_marker_due[p]) begin
      fail($sformatf("port %0d sent flit %h %0d ns after its downstream ready rose, before a restart marker", p,
                     flit[39:8], ($time - down_rise_time[p]) / 1000));
      down_marker_due[p] = 0;
    end
    if (flit[3:0] !== 4'h1) begin
      if (flit !== '0) fail($sformatf("port %0d misframed flit slot taken by its downstream: words %h %h on lane 0", p,
                                      flit[79:0], flit[159:80]));
      return;
    end

    // Find the flit among those expected: lenient ones ahead of it may have been dropped, and
    // one cut by a transmit reset arrives as its first words followed by zeros
    crc_ok = (flit[639:608] === rse_numerics::flit_crc(flit));
    found = -1;
    cut = 0;
    for (int k = 0; k < exp_tx[p].size(); k++) begin
      if (exp_tx[p][k].flit === flit) begin
        found = k;
        break;
      end
      if (!crc_ok && exp_tx[p][k].lenient && down_first_word_matches(flit, exp_tx[p][k].flit)) begin
        found = k;
        cut = 1;
        break;
      end
      if (crc_ok && exp_tx[p][k].lenient && flit === down_nan_flit(exp_tx[p][k].flit)) begin
        found = k;
        break;
      end
      if (!exp_tx[p][k].lenient) break;
    end
    if (found >= 0) begin
      repeat (found) down_skip(p);
      front = exp_tx[p].pop_front();
      down_taken_job[p].push_back(front.job);
      down_note_taken(p, front.flit);
      if (cut) begin
        down_skipped[p]++;
        down_cut[p]++;
      end
    end else if (exp_tx[p].size() == 0) begin
      fail($sformatf("port %0d sent an unexpected flit, header %h, CRC-32 %s", p, flit[79:0], crc_ok ? "good" : "bad"));
    end else if (!crc_ok) begin
      fail($sformatf("port %0d misframed flit taken by its downstream: header %h, CRC-32 bad, expected header %h", p,
                     flit[79:0], exp_tx[p][0].flit[79:0]));
    end else begin
      front = exp_tx[p].pop_front();
      bound = 0;
      while (flit[bound] == front.flit[bound]) bound++;
      fail($sformatf("port %0d tx flit differs from bit %0d: header %h (expected %h), block scales %h %h (expected %h %h)",
                     p, bound, flit[79:0], front.flit[79:0], flit[343:336], flit[607:600],
                     front.flit[343:336], front.flit[607:600]));
    end

    // Bound the depth from the flit register to the transmit buffer
    issue = down_received[p];
    if (check_flit_latency[p] && issue >= 0 && issue < toggle_edge[p].size() && edge_word0 >= 3) begin
      bound = last_core_edge_before(tx_time[p][(edge_word0 - 2) % HISTORY]) - (toggle_edge[p][issue] - 3);
      flit_latency_count++;
      if (bound < flit_latency_min) flit_latency_min = bound;
    end
    down_received[p]++;

    // Queue the flit while ready is shown, and fail on a flit with no free entry
    if (!ring_mode && tx_credit_gen[p][1]) begin
      if (down_credit_due[p].size() >= CREDITS)
        fail($sformatf("port %0d sent a flit to a full receive queue of %0d entries, header %h", p, CREDITS, flit[79:0]));
      else
        down_credit_due[p].push_back($time + down_credit_delay[p]);
      down_outstanding[p] = down_credit_due[p].size();
      if (down_outstanding[p] > down_most_queued[p]) down_most_queued[p] = down_outstanding[p];
    end
  endtask

  // Search: drop words up to the alignment word on each lane, lock when all four heads hold
  // it, and drop held alignment words whose partners are more than three words late
  task automatic down_search(input int p);
    int held;
    held = 0;
    for (int l = 0; l < 4; l++) begin
      while (down_lane_queue[p][l].size() > 0 && down_lane_queue[p][l][0] !== ALIGN_WORD) begin
        void'(down_lane_queue[p][l].pop_front());
        if (l == 0) void'(down_lane_edge[p].pop_front());
      end
      if (down_lane_queue[p][l].size() > 0) held++;
    end
    if (held == 4) begin
      for (int l = 0; l < 4; l++) void'(down_lane_queue[p][l].pop_front());
      void'(down_lane_edge[p].pop_front());
      down_locked[p] = 1;
      down_locks[p]++;
      down_position[p] = 0;
      down_search_wait[p] = 0;
      down_after_check[p] = 0;
    end else if (held > 0) begin
      down_search_wait[p]++;
      if (down_search_wait[p] > SEARCH_WORDS) begin
        for (int l = 0; l < 4; l++) begin
          if (down_lane_queue[p][l].size() > 0) begin
            void'(down_lane_queue[p][l].pop_front());
            if (l == 0) void'(down_lane_edge[p].pop_front());
          end
        end
        if (!down_after_check[p]) down_align_errors[p]++;
        down_after_check[p] = 0;
        down_search_wait[p] = 0;
      end
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_downstream
    always @(posedge tx_clk[p]) begin
      logic [79:0] word [4];
      logic [639:0] flit;
      bit all_align;
      bit ready;
      int word_edge;
      tx_time[p][tx_edges[p] % HISTORY] = $time;
      tx_edges[p]++;

      // Sample the words loaded at the previous edge, as they reach the downstream
      for (int l = 0; l < 4; l++) down_lane_queue[p][l].push_back(tx_data[p][l] ^ wire_flip[p][l]);
      down_lane_edge[p].push_back(tx_edges[p] - 2);

      if (!down_locked[p]) begin
        down_search(p);
      end else if (down_position[p] == WORDS_PER_PERIOD - 1) begin
        // Check the alignment word at the period boundary, and drop the words if it fails
        all_align = 1;
        for (int l = 0; l < 4; l++) if (down_lane_queue[p][l][0] !== ALIGN_WORD) all_align = 0;
        if (all_align) begin
          for (int l = 0; l < 4; l++) void'(down_lane_queue[p][l].pop_front());
          void'(down_lane_edge[p].pop_front());
          down_position[p] = 0;
        end else begin
          down_align_errors[p]++;
          down_locked[p] = 0;
          down_after_check[p] = 1;
          down_search_wait[p] = 0;
          if (!ring_mode) down_flush(p);
          if (verbose) $display("[%0t] port %0d downstream lost its lock, %0d flits flushed", $time, p, down_flushed[p]);
          for (int l = 0; l < 4; l++) void'(down_lane_queue[p][l].pop_front());
          void'(down_lane_edge[p].pop_front());
        end
      end else begin
        // Pop one word per lane; two make a flit
        for (int l = 0; l < 4; l++) word[l] = down_lane_queue[p][l].pop_front();
        word_edge = down_lane_edge[p].pop_front();
        down_position[p]++;
        if (down_position[p] % 2 == 1) begin
          for (int l = 0; l < 4; l++) down_word0[p][l] = word[l];
          down_word0_edge[p] = word_edge;
        end else begin
          for (int l = 0; l < 4; l++) begin
            flit[160 * l +: 80] = down_word0[p][l];
            flit[160 * l + 80 +: 80] = word[l];
          end
          receive_flit(p, flit, down_word0_edge[p]);
        end
      end

      // Show ready while locked; a fall empties the queue and forgets the credits it owed
      if (!ring_mode) begin
        ready = down_locked[p] && !down_ready_hold[p];
        if (!ready && tx_credit_gen[p][1]) begin
          tx_credit_gen[p][1] <= 0;
          down_flush(p);
        end else if (ready && !tx_credit_gen[p][1]) begin
          tx_credit_gen[p][1] <= 1;
        end

        // Let one flit leave the queue once it is due, and return its credit
        if (ready && tx_credit_gen[p][1] && down_credit_hold[p] == 0 && down_credit_due[p].size() > 0
            && down_credit_due[p][0] <= $time) begin
          void'(down_credit_due[p].pop_front());
          tx_credit_gen[p][0] <= ~tx_credit_gen[p][0];
          down_returned[p]++;
          down_outstanding[p] = down_credit_due[p].size();
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Fill channel drivers
  // ------------------------------------------------------------------
  logic [511:0] fill_queue [PORTS][$];
  logic [511:0] held_fill [PORTS][$];
  int fill_gap [PORTS] = '{default: 0};
  bit fill_hold [PORTS] = '{default: 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_fill
    always @(posedge core_clk) begin
      if (fill_valid[p] && fill_ready[p] === 1'b1) begin
        void'(fill_queue[p].pop_front());
        fill_valid[p] <= 0;
        if (fill_queue[p].size() > 0 && !fill_hold[p] && $urandom_range(99) >= fill_gap[p]) begin
          fill_valid[p] <= 1;
          fill_data[p] <= fill_queue[p][0];
        end
      end else if (!fill_valid[p] && fill_queue[p].size() > 0 && !fill_hold[p] && $urandom_range(99) >= fill_gap[p]) begin
        fill_valid[p] <= 1;
        fill_data[p] <= fill_queue[p][0];
      end
    end
  end

  function automatic logic [511:0] cfg_write_beat(input logic [3:0] address, input logic [127:0] value);
    logic [511:0] beat;
    beat = '0;
    beat[3:0] = 4'h2;
    beat[11:8] = address;
    beat[255:128] = value;
    return beat;
  endfunction

  function automatic logic [511:0] cfg_read_beat(input logic [3:0] address);
    logic [511:0] beat;
    beat = '0;
    beat[3:0] = 4'h3;
    beat[11:8] = address;
    return beat;
  endfunction

  // ------------------------------------------------------------------
  // Drain channel receivers
  // ------------------------------------------------------------------
  drain_expect_t exp_drain [PORTS][$];
  logic [63:0] read_data [PORTS][$];
  logic [3:0] read_addr [PORTS][$];
  int drain_remaining [PORTS] = '{default: 0};
  bit drain_end_flag [PORTS] = '{default: 0};
  bit drain_error_flag [PORTS] = '{default: 0};
  int drain_words [PORTS] = '{default: 0};
  int drain_error_jobs [PORTS] = '{default: 0};
  logic [15:0] drain_error_ids [PORTS][$];
  int drain_stall [PORTS] = '{default: 0};
  bit drain_hold [PORTS] = '{default: 0};
  longint drain_word_time [PORTS][$];
  longint error_word_time [PORTS] = '{default: 0};
  int error_words [PORTS] = '{default: 0};

  task automatic drain_restart(input int p);
    drain_remaining[p] = 0;
  endtask

  task automatic receive_drain_word(input int p, input logic [255:0] data, input bit last_of_packet);
    drain_expect_t front;
    logic [15:0] job;
    if (quiet[p]) return;
    if (last_of_packet && drain_end_flag[p] && drain_error_flag[p]) begin
      error_word_time[p] = $time;
      error_words[p]++;
    end
    drain_word_time[p].push_back($time);
    drain_words[p]++;
    if (exp_drain[p].size() == 0) begin
      fail($sformatf("port %0d unexpected drain word %h", p, data[63:0]));
      return;
    end
    front = exp_drain[p][0];
    if (front.data == data && front.last == (last_of_packet && drain_end_flag[p])
        && (!front.last || front.error == drain_error_flag[p])
        && !(front.last && !last_of_packet)) begin
      void'(exp_drain[p].pop_front());
      return;
    end
    // A job that may lose flits can also take a flit cut on the link, whose CRC failed
    if (front.lenient && data == {16{16'h7FC0}} && front.last == (last_of_packet && drain_end_flag[p])
        && !(front.last && !last_of_packet)) begin
      void'(exp_drain[p].pop_front());
      return;
    end
    if (front.lenient && data == '0 && last_of_packet && drain_end_flag[p] && drain_error_flag[p]) begin
      job = front.job;
      while (exp_drain[p].size() > 0 && exp_drain[p][0].job == job) void'(exp_drain[p].pop_front());
      drain_error_jobs[p]++;
      drain_error_ids[p].push_back(job);
      return;
    end
    fail($sformatf("port %0d drain word %0d differs: got %h end %0d error %0d, expected %h end %0d error %0d (job %h)",
                   p, drain_words[p] - 1, data[63:0], last_of_packet && drain_end_flag[p], drain_error_flag[p],
                   front.data[63:0], front.last, front.error, front.job));
    void'(exp_drain[p].pop_front());
  endtask

  // DRAIN packet sizes, logged and held to the packet rule where a run asks
  bit packet_rule [PORTS] = '{default: 0};
  int packet_sizes [PORTS][$];
  bit packet_ends [PORTS][$];

  task automatic note_packet(input int p, input int words, input bit job_end);
    if (!packet_rule[p]) return;
    packet_sizes[p].push_back(words);
    packet_ends[p].push_back(job_end);
    if (words != 256 && !job_end)
      fail($sformatf("port %0d DRAIN packet of %0d words does not end a job", p, words));
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_drain
    // Beats are judged only once the core reset has acted: before that the
    // outputs hold whatever the registers started in, read responses too.
    always @(posedge core_clk) begin
      if (drain_valid[p] === 1'b1 && drain_ready[p] && !quiet[p]) begin
        if (drain_remaining[p] == 0) begin
          case (drain_data[p][3:0])
            4'h1: begin
              drain_remaining[p] = int'(drain_data[p][11:4]) + 1;
              drain_end_flag[p] = drain_data[p][16];
              drain_error_flag[p] = drain_data[p][17];
              note_packet(p, drain_remaining[p], drain_data[p][16]);
            end
            4'h2: begin
              read_addr[p].push_back(drain_data[p][11:8]);
              read_data[p].push_back(drain_data[p][191:128]);
            end
            default: fail($sformatf("port %0d drain beat of unknown type %h", p, drain_data[p][3:0]));
          endcase
        end else begin
          drain_remaining[p]--;
          receive_drain_word(p, drain_data[p], drain_remaining[p] == 0);
        end
      end
      drain_ready[p] <= ($urandom_range(99) >= drain_stall[p]) && !drain_hold[p];
    end
  end

  // ------------------------------------------------------------------
  // Job planning: stimulus and expected results
  // ------------------------------------------------------------------
  typedef struct {
    int hop;
    bit hop_code_three;
    int length;
    logic [15:0] id;
    logic [31:0] seed;
    logic [39:0] user;
    int crc_error_at [$];
    int bad_index_at;
    int bad_id_at;
    int error_at;
    bit lenient;
    int numerics;
    bit hold_rest;
    int first_part;
  } job_t;

  // Stimulus generators, kept in a class so that they are compiled once
  class bench_stimulus;

    static function logic [15:0] random_bf16(input int mode);
      logic [7:0] exponent;
      case (mode)
        1: begin
          case ($urandom_range(9))
            0: return 16'h7FC0;
            1: return 16'h7F80;
            2: return 16'h0001;
            3: return 16'h8000;
            4: return 16'h7F7F;
            5: return 16'h0080;
            default: ;
          endcase
        end
        2: return 16'h0000;
        default: ;
      endcase
      if ($urandom_range(15) == 0) return 16'h0000;
      exponent = 8'(127 + $urandom_range(20) - 10);
      return {1'($urandom_range(1)), exponent, 7'($urandom_range(127))};
    endfunction

    static function logic [511:0] random_stage(input int mode);
      logic [511:0] word;
      for (int j = 0; j < 32; j++) word[16 * j +: 16] = random_bf16(mode);
      return word;
    endfunction

    static function logic [7:0] random_element();
      logic [7:0] code;
      code = 8'($urandom_range(255));
      if (code[6:0] == 7'h7F) code = 8'h7E;
      return code;
    endfunction

    // Build an incoming flit; numerics modes give the extreme blocks
    static function logic [639:0] incoming_flit(input job_t job, input int index);
      logic [639:0] flit;
      logic [7:0] scale;
      int mode;
      flit = '0;
      flit[79:0] = rse_numerics::make_header(job.id, index[15:0], 40'h12_3456_789A ^ {24'd0, job.id});
      for (int block = 0; block < 2; block++) begin
        scale = 8'(127 + $urandom_range(12) - 6);
        for (int j = 0; j < 32; j++) flit[80 + 264 * block + 8 * j +: 8] = random_element();
        mode = job.numerics ? (index * 2 + block) % 12 : 99;
        if (job.numerics == 2) mode = 12;
        case (mode)
          0, 1, 2, 3, 4, 5, 6, 7, 8: begin
            // 448 at 2^119 to 2^127
            scale = 8'(246 + mode);
            for (int j = 0; j < 32; j++) flit[80 + 264 * block + 8 * j +: 8] = (j % 3 == 0) ? 8'h7E : random_element() & 8'hBF;
          end
          9: scale = 8'hFF;
          10: begin
            for (int j = 0; j < 32; j++) flit[80 + 264 * block + 8 * j +: 8] = (j % 2) ? 8'h80 : 8'h00;
          end
          11: begin
            scale = 8'($urandom_range(8));
            flit[80 + 264 * block + 8 * 5 +: 8] = 8'h7F;
            if (index % 4 == 3) flit[80 + 264 * block + 8 * 5 +: 8] = 8'h01;
          end
          12: begin
            // 448 at 2^123 overflows to an infinity of either sign
            scale = 8'd250;
            for (int j = 0; j < 32; j++)
              flit[80 + 264 * block + 8 * j +: 8] = ((j + index) % 2 == 0) ? {1'($urandom_range(1)), 7'h7E} : random_element() & 8'hBF;
          end
          default: ;
        endcase
        flit[80 + 264 * block + 256 +: 8] = scale;
      end
      return rse_numerics::with_crc(flit);
    endfunction

    // Shard and residual infinities, every sign pair on every lane within eight flits
    static function logic [511:0] infinity_stage(input int index, input int group);
      logic [511:0] word;
      logic [15:0] shard;
      logic [15:0] residual;
      int pattern;
      for (int l = 0; l < 16; l++) begin
        pattern = (l + 3 * index + group) % 8;
        shard = random_bf16(0);
        residual = random_bf16(0);
        if (pattern < 4) begin
          shard = pattern[0] ? 16'hFF80 : 16'h7F80;
          residual = pattern[1] ? 16'hFF80 : 16'h7F80;
        end else if (pattern < 6) begin
          residual = pattern[0] ? 16'hFF80 : 16'h7F80;
        end else if (pattern == 6) begin
          shard = index[0] ? 16'hFF80 : 16'h7F80;
        end
        word[16 * l +: 16] = shard;
        word[256 + 16 * l +: 16] = residual;
      end
      return word;
    endfunction

    static function logic [511:0] stage_for(input job_t job, input int index, input int group);
      int mode;
      if (!job.numerics) return random_stage(0);
      if (job.numerics == 2) return infinity_stage(index, group);
      mode = (index + group) % 5;
      if (mode == 0) return random_stage(1);
      if (mode == 1 || index % 12 == 10) return random_stage(2);
      return random_stage(0);
    endfunction

    static function logic [127:0] descriptor(input job_t job);
      logic [127:0] value;
      value = '0;
      value[15:0] = job.id;
      value[31:16] = job.length[15:0];
      value[33:32] = job.hop_code_three ? 2'd3 : job.hop[1:0];
      value[71:40] = job.seed;
      value[111:72] = job.user;
      return value;
    endfunction

  endclass

  int job_serial [PORTS] = '{default: 0};
  int ring_round = 0;

  // Fill beats planned ahead and offered by a run in its own order
  logic [511:0] planned_descriptor [PORTS][5];
  logic [511:0] planned_stage [PORTS][$];
  int planned_start [PORTS][6];
  bit held_read [PORTS] = '{default: 0};

  // Upstream flits held back by a run until it releases them
  logic [639:0] late_flits [PORTS][$];
  int late_index [PORTS][$];

  // Job planning, register access and tests, kept in a class so that every task is compiled
  // once instead of inlined at each call
  class bench_sequence;

    // Fill beats of a job: its descriptor, then its staging packets. A job may keep the packets
    // after its first flits back, in held_fill, for the run to release.
    static task push_fill(input int p, input job_t job, input logic [511:0] stage_words[$]);
      logic [511:0] header;
      int offset;
      int count;
      int part_end;
      fill_queue[p].push_back(cfg_write_beat(ADDR_DESCRIPTOR, bench_stimulus::descriptor(job)));
      offset = 0;
      while (offset < stage_words.size()) begin
        part_end = (job.hold_rest && offset < 4 * job.first_part) ? 4 * job.first_part : stage_words.size();
        count = part_end - offset;
        if (count > 256) count = 256;
        header = '0;
        header[3:0] = 4'h1;
        header[11:4] = 8'(count - 1);
        header[16] = (offset == 0);
        if (job.hold_rest && offset >= 4 * job.first_part) begin
          held_fill[p].push_back(header);
          for (int k = 0; k < count; k++) held_fill[p].push_back(stage_words[offset + k]);
        end else begin
          fill_queue[p].push_back(header);
          for (int k = 0; k < count; k++) fill_queue[p].push_back(stage_words[offset + k]);
        end
        offset += count;
      end
    endtask

    // Plan one job on port p; in_flits holds the incoming flits of a middle or last hop
    static task plan_job(input int p, input job_t job, input logic [639:0] in_flits[$],
                            output logic [639:0] out_flits[$]);
      logic [511:0] stage_words[$];
      logic [511:0] stage[4];
      logic [31:0] lfsr[16];
      logic [639:0] in_flit;
      logic [639:0] out_flit;
      logic [255:0] drain[4];
      drain_expect_t word;
      tx_expect_t sent;
      bit ended;
      out_flits.delete();
      for (int l = 0; l < 16; l++) lfsr[l] = rse_numerics::lfsr_seed(job.seed, l);
      ended = 0;
      for (int index = 0; index < job.length; index++) begin
        for (int g = 0; g < 4; g++) begin
          stage[g] = bench_stimulus::stage_for(job, index, g);
          stage_words.push_back(stage[g]);
        end
        if (job.error_at == index) begin
          word = '{data: '0, last: 1, error: 1, lenient: 0, job: job.id};
          exp_drain[p].push_back(word);
          ended = 1;
        end

        // A middle hop that ended with an error sends its remaining flits poisoned
        if (ended) begin
          if (job.hop == HOP_MIDDLE) begin
            out_flit = poisoned_flit(job.id, index, job.user);
            out_flits.push_back(out_flit);
            sent = '{flit: out_flit, lenient: job.lenient, job: job.id};
            exp_tx[p].push_back(sent);
          end
          continue;
        end
        in_flit = (job.hop == HOP_FIRST) ? '0 : in_flits[index];
        rse_numerics::reduce_flit(in_flit, stage, job.hop, lfsr, rse_numerics::make_header(job.id, index[15:0], job.user),
                                  out_flit, drain);
        for (int g = 0; g < 4; g++) begin
          word = '{data: drain[g], last: (index == job.length - 1 && g == 3), error: 0, lenient: job.lenient, job: job.id};
          exp_drain[p].push_back(word);
        end
        if (job.hop != HOP_LAST) begin
          out_flits.push_back(out_flit);
          sent = '{flit: out_flit, lenient: job.lenient, job: job.id};
          exp_tx[p].push_back(sent);
        end
      end
      push_fill(p, job, stage_words);
    endtask

    // Plan a job with incoming flits from the upstream model
    static task model_job(input int p, input job_t job);
      logic [639:0] in_flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] flit;
      for (int index = 0; index < job.length; index++) begin
        if (job.hop == HOP_FIRST) break;
        flit = bench_stimulus::incoming_flit(job, index);
        if (index == job.bad_index_at) flit[39:24] = flit[39:24] + 16'd1;
        if (index == job.bad_id_at) flit[23:8] = flit[23:8] ^ 16'h4000;
        if (index == job.bad_index_at || index == job.bad_id_at) flit = rse_numerics::with_crc(flit);
        foreach (job.crc_error_at[k]) if (job.crc_error_at[k] == index) flit[90 + 7 * index] = ~flit[90 + 7 * index];
        in_flits.push_back(flit);
        upstream_push(p, flit, index);
      end
      plan_job(p, job, in_flits, out_flits);
    endtask

    static function job_t new_job(input int p, input int hop, input int length);
      job_t job;
      job.hop = hop;
      job.hop_code_three = 0;
      job.length = length;
      job.id = 16'(16'h1000 * (p + 1) + job_serial[p]);
      job.seed = $urandom();
      job.user = {$urandom(), 8'(p)};
      job.bad_index_at = -1;
      job.bad_id_at = -1;
      job.error_at = -1;
      job.lenient = 0;
      job.numerics = 0;
      job.hold_rest = 0;
      job.first_part = 0;
      job_serial[p]++;
      return job;
    endfunction

    // ------------------------------------------------------------------
    // Register access through the fill and drain channels
    // ------------------------------------------------------------------
    static task cfg_write(input int p, input logic [3:0] address, input logic [127:0] value);
      fill_queue[p].push_back(cfg_write_beat(address, value));
    endtask

    static task cfg_read(input int p, input logic [3:0] address, output logic [63:0] value);
      int waited;
      fill_queue[p].push_back(cfg_read_beat(address));
      waited = 0;
      while (read_data[p].size() == 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("port %0d register read of address %h timed out", p, address));
          value = '0;
          return;
        end
      end
      value = read_data[p].pop_front();
      if (read_addr[p].pop_front() != address) fail($sformatf("port %0d read response for the wrong address", p));
    endtask

    static task expect_register(input int p, input logic [3:0] address, input logic [63:0] mask,
                                   input logic [63:0] value, input string name);
      logic [63:0] got;
      cfg_read(p, address, got);
      if ((got & mask) != (value & mask))
        fail($sformatf("port %0d %s reads %h, expected %h (mask %h)", p, name, got, value, mask));
      else
        $display("  port %0d %s = 0x%0h", p, name, got & mask);
    endtask

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------
    static task wait_core(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task wait_idle(input int limit_ns, input string what);
      longint deadline;
      bit busy;
      deadline = $time + longint'(limit_ns) * 1000;
      do begin
        wait_core(16);
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (exp_drain[p].size() > 0 || fill_queue[p].size() > 0) busy = 1;
          for (int k = 0; k < exp_tx[p].size(); k++) if (!exp_tx[p][k].lenient) busy = 1;
        end
      end while (busy && $time < deadline);
      if (busy) begin
        for (int p = 0; p < PORTS; p++)
          $display("  port %0d: %0d drain words and %0d flits outstanding, %0d fill beats left, %0d upstream flits left",
                   p, exp_drain[p].size(), exp_tx[p].size(), fill_queue[p].size(), up_queue[p].size());
        fail($sformatf("%s did not finish within %0d ns", what, limit_ns));
      end
      for (int p = 0; p < PORTS; p++) begin
        while (exp_tx[p].size() > 0 && exp_tx[p][0].lenient) down_skip(p);
      end
    endtask

    static task wait_ready(input int p, input int limit_ns);
      longint deadline;
      deadline = $time + longint'(limit_ns) * 1000;
      while (rx_credit[p][1] !== 1'b1 && $time < deadline) wait_core(4);
      if (rx_credit[p][1] !== 1'b1) fail($sformatf("port %0d receive path not ready after %0d ns", p, limit_ns));
    endtask

    static task clear_scoreboard();
      for (int p = 0; p < PORTS; p++) begin
        foreach (exp_tx[p][k]) exp_tx[p][k].lenient = 1;
        exp_drain[p].delete();
        fill_queue[p].delete();
        held_fill[p].delete();
        read_data[p].delete();
        read_addr[p].delete();
        drain_restart(p);
        upstream_flush(p);
        down_received[p] = 0;
        down_returned[p] = 0;
      end
    endtask

    // Downstream ready as port p sees it on its tx_credit pins
    static function bit downstream_ready(input int p);
      if (ring_mode) return rx_credit[(p + 1) % PORTS][1] === 1'b1;
      return tx_credit_gen[p][1] === 1'b1;
    endfunction

    // Wait until every link has restarted in both directions. After a transmit or core reset a
    // port sends a whole alignment period of zero words first, so its downstream locks about
    // 191 ns after the release and only then shows ready, which lets the port load its credits
    // and send its restart marker. A downstream whose ready the run holds low is waited for up
    // to its lock.
    static task wait_links_up(input int locks_before [PORTS], input int limit_ns, input string what);
      longint deadline;
      bit waiting;
      deadline = $time + longint'(limit_ns) * 1000;
      do begin
        wait_core(4);
        waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (rx_credit[p][1] !== 1'b1 || down_locks[p] == locks_before[p] || !down_locked[p]) waiting = 1;
          if (!down_ready_hold[p] && (!downstream_ready(p) || down_marker_due[p])) waiting = 1;
        end
      end while (waiting && $time < deadline);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_credit[p][1] !== 1'b1)
          fail($sformatf("port %0d receive path not ready within %0d ns of the %s", p, limit_ns, what));
        if (down_locks[p] == locks_before[p] || !down_locked[p])
          fail($sformatf("port %0d downstream did not lock again within %0d ns of the %s", p, limit_ns, what));
        else if (!down_ready_hold[p] && !downstream_ready(p))
          fail($sformatf("port %0d downstream not ready within %0d ns of the %s", p, limit_ns, what));
        else if (!down_ready_hold[p] && down_marker_due[p])
          fail($sformatf("port %0d sent no restart marker within %0d ns of the %s", p, limit_ns, what));
      end

      // Let the ready rise load the port's transmit credits, and the marker's transmit slot come back
      wait_core(CREDIT_LOAD_CYCLES);
    endtask

    // The first search after a reset can time out once, and count an alignment error, when an
    // alignment word comes while the four lane buffers open one after another. Allow that one
    // and clear the port's counters, so that the phase counts only its own events.
    static task clear_search_timeout(input string what);
      int align;
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_ALIGN_ERRORS, align);
        if (align > 1) fail($sformatf("port %0d counted %0d alignment errors in the search after the %s", p, align, what));
        if (align == 1) begin
          $display("  port %0d search timed out once after the %s", p, what);
          cfg_write(p, ADDR_CONTROL, 128'h3);
        end
      end
    endtask

    // Drop the flits still expected from before a core reset. Once the downstream has locked
    // again none of them can arrive, so each counts as not sent.
    static task forget_old_flits();
      for (int p = 0; p < PORTS; p++) while (exp_tx[p].size() > 0) down_skip(p);
    endtask

    // Reset every domain, then bring the links up
    static task bring_up();
      int locks_before [PORTS];
      for (int p = 0; p < PORTS; p++) locks_before[p] = down_locks[p];
      core_rst_n = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 0;
        tx_rst_n[p] = 0;
        tx_credit_gen[p] = 2'b00;
        down_joint_reset(p);
      end
      #(LINK_PERIOD * 40);
      wait_core(80);
      @(negedge core_clk);
      core_rst_n = 1;
      // The outputs are checked from here on: before the first edges of the
      // reset they hold whatever state the registers started in, so the
      // downstream receivers search for alignment again and the drain
      // monitors wait for a new header.
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 0;
        drain_restart(p);
      end
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 1;
        tx_rst_n[p] = 1;
      end
      for (int p = 0; p < PORTS; p++) cfg_write(p, ADDR_CONTROL, 128'h1);
      wait_links_up(locks_before, 3000, "bring-up");
      for (int p = 0; p < PORTS; p++) begin
        toggle_edge[p].delete();
        credit_seen[p] = rx_credit[p];
      end
      clear_search_timeout("bring-up");
      $display("[%0t] links up", $time);
    endtask

    static task check_counters(input int p, input int crc, input int align, input int sequence_errors);
      expect_register(p, ADDR_CRC_ERRORS, 64'hFFFF_FFFF, 64'(crc), "CRC_ERRORS");
      if (align >= 0) expect_register(p, ADDR_ALIGN_ERRORS, 64'hFFFF_FFFF, 64'(align), "ALIGN_ERRORS");
      expect_register(p, ADDR_SEQ_ERRORS, 64'hFFFF_FFFF, 64'(sequence_errors), "SEQ_ERRORS");
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    static task test_workload();
      job_t job;
      int length;
      real rate;
      real lowest;
      int first;
      int last;
      length = 192;
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_MIDDLE, length);
        model_job(p, job);
        latency_ok[p] = 1;
        // Leave the flit latency to the spaced runs: at line rate every flit waits behind
        // another in the transmit buffer, so none of these is uncontended.
        check_flit_latency[p] = 0;
        up_enable[p] = 1;
      end
      $display("[%0t] workload: middle hop, %0d flits on every port", $time, length);
      wait_idle(4 * length + 4000, "workload");
      lowest = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        first = drain_word_time[p].size() / 4;
        last = drain_word_time[p].size() * 7 / 8;
        if (last <= first) begin
          fail($sformatf("port %0d drained too few words to measure", p));
          continue;
        end
        rate = real'((last - first) * 16) / real'(drain_word_time[p][last] - drain_word_time[p][first]) * 1000.0;
        $display("  port %0d: %0.2f G elements/s", p, rate);
        if (rate < lowest) lowest = rate;
      end
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'(length), "FLITS_ISSUED");
      end
      $display("FIGURE gelem_per_s %0.2f", lowest);
      $display("FIGURE lanes 16");
    endtask

    // Four jobs in a ring: each starts at one port and ends three ports on
    static task test_hops();
      job_t jobs [4][4];
      logic [639:0] carried[$];
      logic [639:0] out_flits[$];
      logic [639:0] none[$];
      int origin;
      int length;
      int hop;
      logic [31:0] seed_value;
      logic [39:0] user_value;
      for (int round = 0; round < 2; round++) begin
        for (int chunk = 0; chunk < 4; chunk++) begin
          length = (round == 0) ? 4 + 2 * chunk : 11 - chunk;
          seed_value = $urandom();
          user_value = {$urandom(), 8'(chunk)};
          for (int step = 0; step < 4; step++) begin
            origin = (chunk + step) % PORTS;
            hop = (step == 0) ? HOP_FIRST : ((step == 3) ? HOP_LAST : HOP_MIDDLE);
            jobs[chunk][origin] = new_job(origin, hop, length);
            jobs[chunk][origin].id = 16'(16'h0A00 + 16 * round + chunk);
            jobs[chunk][origin].seed = seed_value ^ step;
            jobs[chunk][origin].user = user_value;
          end
        end

        // Work out expectations along the ring, then fill each port in its own job order
        for (int chunk = 0; chunk < 4; chunk++) begin
          carried.delete();
          for (int step = 0; step < 4; step++) begin
            origin = (chunk + step) % PORTS;
            plan_job(origin, jobs[chunk][origin], carried, out_flits);
            carried = out_flits;
          end
        end
        $display("[%0t] hops: round %0d, four jobs around the ring", $time, round);
        wait_idle(20000, "ring jobs");
      end
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd8, "JOBS_DONE");
      end
    endtask

    static task test_skew();
      job_t job;
      int skews [PORTS][4] = '{'{0, 0, 0, 4}, '{1, 0, 0, 1}, '{0, 2, 1, 2}, '{0, 1, 2, 3}};
      logic [63:0] value;

      // Apply the skews with the receive paths in reset
      for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 0;
      #(LINK_PERIOD * 40);
      for (int p = 0; p < PORTS; p++) for (int l = 0; l < 4; l++) up_skew[p][l] = skews[p][l];
      #(LINK_PERIOD * 8);
      for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1;
      for (int p = 1; p < PORTS; p++) wait_ready(p, 2000);
      $display("[%0t] skew: lanes up to 1, 2 and 3 words apart on ports 1 to 3", $time);
      for (int p = 1; p < PORTS; p++) begin
        job = new_job(p, HOP_MIDDLE, 48);
        model_job(p, job);
        up_spacing[p] = 7;
        latency_ok[p] = 1;
        check_flit_latency[p] = 1;
        up_enable[p] = 1;
      end
      wait_idle(8000, "skewed jobs");
      for (int p = 1; p < PORTS; p++) check_counters(p, 0, 0, 0);

      // Four words of skew must show as alignment errors
      cfg_read(0, ADDR_ALIGN_ERRORS, value);
      $display("  port 0 ALIGN_ERRORS = %0d with 4 words of skew", value[31:0]);
      if (value[31:0] == 0) fail("port 0 counted no alignment error at 4 words of skew");

      // Recover port 0 at zero skew
      rx_rst_n[0] = 0;
      #(LINK_PERIOD * 40);
      for (int l = 0; l < 4; l++) up_skew[0][l] = 0;
      #(LINK_PERIOD * 8);
      rx_rst_n[0] = 1;
      wait_ready(0, 2000);
      job = new_job(0, HOP_MIDDLE, 24);
      model_job(0, job);
      up_enable[0] = 1;
      wait_idle(6000, "port 0 after skew");
      check_counters(0, 0, -1, 0);
    endtask

    static task test_errors();
      job_t job;
      int before_align [PORTS];
      logic [63:0] count_before;
      logic [63:0] count_after;

      // CRC errors keep their place and give NaN blocks
      job = new_job(0, HOP_MIDDLE, 16);
      job.crc_error_at = '{3, 7, 8};
      model_job(0, job);

      // A skipped flit index ends the job with an error
      job = new_job(1, HOP_MIDDLE, 16);
      job.bad_index_at = 5;
      job.error_at = 5;
      model_job(1, job);
      model_job(1, new_job(1, HOP_MIDDLE, 8));

      // A foreign job number ends the job with an error
      job = new_job(2, HOP_LAST, 12);
      job.bad_id_at = 4;
      job.error_at = 4;
      model_job(2, job);
      model_job(2, new_job(2, HOP_MIDDLE, 8));

      // CRC error on a last hop
      job = new_job(3, HOP_LAST, 10);
      job.crc_error_at = '{0, 9};
      model_job(3, job);
      for (int p = 0; p < PORTS; p++) up_enable[p] = 1;
      $display("[%0t] errors: CRC errors, a skipped index and a foreign job number", $time);
      wait_idle(8000, "error jobs");
      check_counters(0, 3, 0, 0);
      check_counters(1, 0, 0, 1);
      check_counters(2, 0, 0, 1);
      check_counters(3, 2, 0, 0);
      if (drain_error_jobs[1] + drain_error_jobs[2] != 0) fail("an exact error job was taken as lenient");

      // Lost alignment on an idle link counts exactly one error and the link comes back. The
      // failed check drops the four words, so the search that follows counts no second error.
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(p, ADDR_ALIGN_ERRORS, count_before);
        before_align[p] = count_before[31:0];
      end
      for (int p = 0; p < PORTS; p++) begin
        wait (up_word_count[p] % WORDS_PER_PERIOD == 60);
        up_break_align[p][(p + 2) % 4] = 1;
      end
      $display("[%0t] errors: alignment word lost on one lane of every port", $time);
      #(LINK_PERIOD * WORDS_PER_PERIOD * 2);
      for (int p = 0; p < PORTS; p++) wait_ready(p, 2000);
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(p, ADDR_ALIGN_ERRORS, count_after);
        if (count_after[31:0] != before_align[p] + 1)
          fail($sformatf("port %0d ALIGN_ERRORS went from %0d to %0d, expected one more", p, before_align[p], count_after[31:0]));
        else $display("  port %0d ALIGN_ERRORS = %0d", p, count_after[31:0]);
      end
      model_job(3, new_job(3, HOP_MIDDLE, 12));
      wait_idle(6000, "job after lost alignment");
      check_counters(3, 2, 1, 0);
    endtask

    static task test_backpressure();
      job_t job;
      int flits;
      int words_before [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        fill_gap[p] = 30 + 10 * p;
        drain_stall[p] = 20 + 15 * p;
        down_credit_delay[p] = 100000 * (p + 1);
      end
      model_job(0, new_job(0, HOP_FIRST, 11));
      model_job(0, new_job(0, HOP_MIDDLE, 40));
      model_job(1, new_job(1, HOP_MIDDLE, 60));
      model_job(2, new_job(2, HOP_LAST, 60));
      model_job(3, new_job(3, HOP_MIDDLE, 24));
      model_job(3, new_job(3, HOP_LAST, 24));

      // Hold port 1's credits: it may send no more than its credits
      down_credit_hold[1] = 1;
      for (int p = 0; p < PORTS; p++) up_enable[p] = 1;
      $display("[%0t] backpressure: fill gaps, drain stalls, slow and held credits", $time);
      do begin
        flits = down_outstanding[1];
        #(LINK_PERIOD * 400);
      end while (down_outstanding[1] != flits);
      $display("  port 1 sent %0d flits with its credits held", flits);
      if (flits > CREDITS) fail($sformatf("port 1 sent %0d flits on %0d credits", flits, CREDITS));
      if (flits < CREDITS) fail($sformatf("port 1 sent only %0d flits on %0d credits", flits, CREDITS));
      down_credit_hold[1] = 0;

      // Stop the fill channel for a while
      fill_hold[2] = 1;
      #(LINK_PERIOD * 100);
      fill_hold[2] = 0;
      wait_idle(30000, "backpressure jobs");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        fill_gap[p] = 0;
        drain_stall[p] = 0;
        down_credit_delay[p] = 0;
      end

      // Hold the drain channel while short jobs fill both drain sets, then drain slowly. A set
      // released while the other is filling must leave the other alone.
      for (int p = 0; p < PORTS; p++) begin
        drain_hold[p] = 1;
        words_before[p] = drain_words[p];
        for (int k = 0; k < 5; k++) model_job(p, new_job(p, HOP_FIRST, 2));
      end
      $display("[%0t] backpressure: drain held while short jobs fill both drain sets", $time);
      wait_core(1500);
      for (int p = 0; p < PORTS; p++) begin
        if (drain_words[p] != words_before[p]) fail($sformatf("port %0d drained words while its channel was held", p));
        drain_stall[p] = 70;
        drain_hold[p] = 0;
      end
      wait_idle(20000, "short jobs after the drain hold");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        drain_stall[p] = 0;
      end
    endtask

    // STATUS with the link locked, downstream ready, 12 tx credits and 8 free slots
    static function logic [63:0] status_value(input int active, input int pending, input int occupancy,
                                                 input int drain_credits);
      return 64'h3 | (64'(active) << 2) | (64'(pending) << 3) | (64'd12 << 8) | (64'd8 << 16)
             | (64'(occupancy) << 24) | (64'(drain_credits) << 32);
    endfunction

    static task test_config();
      job_t job;
      logic [63:0] value;
      for (int p = 0; p < PORTS; p++) begin
        expect_register(p, ADDR_ID, '1, ID_VALUE, "ID");
        cfg_write(p, ADDR_ID, 128'h1234);
        expect_register(p, ADDR_ID, '1, ID_VALUE, "ID after a write");
        expect_register(p, ADDR_CONTROL, 64'h3, 64'h1, "CONTROL");
        cfg_write(p, ADDR_CONTROL, 128'h0);
        expect_register(p, ADDR_CONTROL, 64'h3, 64'h0, "CONTROL cleared");
        for (int address = 9; address < 15; address++)
          expect_register(p, 4'(address), '1, 64'h0, $sformatf("unused address %0h", address));
        expect_register(p, ADDR_STATUS, 64'hFF_FFFF_FF1F, status_value(0, 0, 0, DRAIN_POOL), "STATUS idle");
      end

      // Descriptors wait while issue is disabled; flits wait in the receive queue
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_MIDDLE, 20);
        model_job(p, job);
        up_enable[p] = 1;
      end
      #(LINK_PERIOD * 200);
      for (int p = 0; p < PORTS; p++) begin
        expect_register(p, ADDR_STATUS, 64'hFF00_001F, status_value(0, 1, 12, 0), "STATUS with issue off");
        expect_register(p, ADDR_FLITS_ISSUED, '1, 64'h0, "FLITS_ISSUED");
        cfg_write(p, ADDR_CONTROL, 128'h1);
      end
      wait_idle(10000, "jobs after enabling issue");
      for (int p = 0; p < PORTS; p++) begin
        expect_register(p, ADDR_JOBS_DONE, '1, 64'd1, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, '1, 64'd20, "FLITS_ISSUED");
        expect_register(p, ADDR_TX_DROPPED, '1, 64'd0, "TX_DROPPED");
        expect_register(p, ADDR_STATUS, 64'hFF_FFFF_FF1F, status_value(0, 0, 0, DRAIN_POOL), "STATUS after the job");
      end

      // Error counters clear on CONTROL[1]
      job = new_job(0, HOP_MIDDLE, 4);
      job.crc_error_at = '{1};
      model_job(0, job);
      wait_idle(4000, "job with a CRC error");
      check_counters(0, 1, 0, 0);
      cfg_write(0, ADDR_CONTROL, 128'h3);
      expect_register(0, ADDR_CRC_ERRORS, '1, 64'd0, "CRC_ERRORS after clearing");
      expect_register(0, ADDR_CONTROL, 64'h3, 64'h1, "CONTROL after clearing");
      model_job(0, new_job(0, HOP_MIDDLE, 4));
      wait_idle(4000, "job after clearing");
    endtask

    static task test_numerics();
      job_t job;
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, (p == 3) ? HOP_LAST : ((p == 0) ? HOP_FIRST : HOP_MIDDLE), (p == 0) ? 11 : 36);
        job.numerics = 1;
        model_job(p, job);
        latency_ok[p] = (p == 1 || p == 2);
        check_flit_latency[p] = (p == 1 || p == 2);
        up_spacing[p] = 7;
        up_enable[p] = 1;
      end
      $display("[%0t] numerics: 448 at 2^119 to 2^127, NaN scales, zero blocks, tiny scales, special shards", $time);
      wait_idle(8000, "numerics jobs");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, 0, 0);

      // Add infinities of both signs on last hops
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_LAST, 8);
        job.numerics = 2;
        model_job(p, job);
      end
      $display("[%0t] numerics: infinities of both signs from elements, shards and residuals on last hops", $time);
      wait_idle(8000, "infinity jobs");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, 0, 0);

      // Seed lane p of port p to a mixed seed of zero on a first hop, whose rounding is seen downstream
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_FIRST, 11);
        job.seed = 32'h9E37_79B9 * (p + 1);
        model_job(p, job);
      end
      $display("[%0t] numerics: one lane per port starts its LFSR from the fallback state", $time);
      wait_idle(8000, "fallback seed jobs");

      // Give last hops as hop code 3
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_LAST, 4);
        job.hop_code_three = 1;
        model_job(p, job);
      end
      $display("[%0t] numerics: hop code 3 taken as a last hop", $time);
      wait_idle(8000, "hop code 3 jobs");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd4, "JOBS_DONE");
      end
    endtask

    // One reset of one port's receive or transmit side in mid-job
    static task link_reset(input int p, input bit transmit, input int offset);
      int cycles;
      cycles = 32;
      if (transmit) begin
        @(posedge tx_clk[p]);
        #(offset);
        tx_rst_n[p] = 0;
        repeat (cycles) @(posedge tx_clk[p]);
        #(offset);
        tx_rst_n[p] = 1;
      end else begin
        @(posedge rx_clk_gen[p][0]);
        #(offset);
        rx_rst_n[p] = 0;
        repeat (cycles) @(posedge rx_clk_gen[p][0]);
        #(offset);
        rx_rst_n[p] = 1;
      end
    endtask

    static task reset_round(input int round);
      job_t job;
      logic [63:0] dropped;
      logic [63:0] count_before [PORTS];
      logic [63:0] status_before [PORTS];
      logic [63:0] status;
      bit transmit;
      int sent_before;
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(p, ADDR_TX_DROPPED, count_before[p]);
        cfg_read(p, ADDR_STATUS, status_before[p]);
        job = new_job(p, HOP_MIDDLE, 40);
        transmit = ((p + round) % 2 == 1);
        job.lenient = 1;
        model_job(p, job);
        model_job(p, new_job(p, HOP_MIDDLE, 6));
        up_enable[p] = 1;
      end
      $display("[%0t] resets: round %0d, receive and transmit resets in mid-job", $time, round);
      sent_before = up_sent[0];
      wait (up_sent[0] > sent_before + 8);
      #(LINK_PERIOD * 30);
      // Sixteen assertion phases across the link clock period over four rounds
      fork
        link_reset(0, round % 2 == 1, (100 + 380 * round) % LINK_PERIOD);
        link_reset(1, round % 2 == 0, (300 + 380 * round) % LINK_PERIOD);
        link_reset(2, round % 2 == 1, (500 + 380 * round) % LINK_PERIOD);
        link_reset(3, round % 2 == 0, (700 + 380 * round) % LINK_PERIOD);
      join
      wait_idle(20000, "jobs after link resets");
      for (int p = 0; p < PORTS; p++) begin
        transmit = ((p + round) % 2 == 1);
        cfg_read(p, ADDR_TX_DROPPED, dropped);
        $display("  port %0d %s reset: %0d flits not seen downstream, TX_DROPPED %0d -> %0d, %0d error jobs",
                 p, transmit ? "transmit" : "receive", down_skipped[p], count_before[p][31:0], dropped[31:0], drain_error_jobs[p]);
        if (transmit && dropped[31:0] - count_before[p][31:0] > down_skipped[p])
          fail($sformatf("port %0d counted more dropped flits than were missing", p));
        if (transmit && dropped[31:0] == count_before[p][31:0])
          fail($sformatf("port %0d dropped no flit in a transmit reset in mid-job", p));
        if (!transmit && drain_error_jobs[p] != 1)
          fail($sformatf("port %0d job across a receive reset did not end with an error", p));
        down_skipped[p] = 0;
        drain_error_jobs[p] = 0;

        // Every credit and slot must be back once the link is idle
        cfg_read(p, ADDR_STATUS, status);
        $display("  port %0d tx credits %0d -> %0d, free tx slots %0d -> %0d", p, status_before[p][15:8], status[15:8],
                 status_before[p][23:16], status[23:16]);
        if (status[23:8] != status_before[p][23:8])
          fail($sformatf("port %0d tx credits or slots not restored after a %s reset", p, transmit ? "transmit" : "receive"));
      end
    endtask

    static task test_resets();
      job_t job;
      longint start;
      int locks_before [PORTS];
      for (int round = 0; round < 4; round++) reset_round(round);

      // Core reset in mid-traffic at its minimum length, then an access in the first cycle after
      for (int p = 0; p < PORTS; p++) begin
        model_job(p, new_job(p, HOP_MIDDLE, 40));
        up_enable[p] = 1;
      end
      #(LINK_PERIOD * 60);
      $display("[%0t] resets: core reset in mid-traffic", $time);
      for (int p = 0; p < PORTS; p++) locks_before[p] = down_locks[p];
      @(negedge core_clk);
      core_rst_n = 0;
      clear_scoreboard();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 1;
        fill_valid[p] = 0;
      end
      repeat (8) @(negedge core_clk);
      repeat (56) begin
        @(negedge core_clk);
        for (int p = 0; p < PORTS; p++)
          if (fill_ready[p] !== 1'b0 || drain_valid[p] !== 1'b0) fail($sformatf("port %0d fill or drain active in core reset", p));
      end
      core_rst_n = 1;
      for (int p = 0; p < PORTS; p++) begin
        fill_valid[p] = 1;
        fill_data[p] = cfg_write_beat(ADDR_CONTROL, 128'h1);
        fill_queue[p].push_back(fill_data[p]);
      end
      wait_links_up(locks_before, 3000, "core reset");
      forget_old_flits();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 0;
        drain_restart(p);
      end
      clear_search_timeout("core reset");
      for (int p = 0; p < PORTS; p++) begin
        model_job(p, new_job(p, HOP_MIDDLE, 8));
        up_enable[p] = 1;
      end
      wait_idle(6000, "jobs after the core reset");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, 0, 0);

      // Every reset together at its minimum length
      $display("[%0t] resets: all resets together", $time);
      for (int p = 0; p < PORTS; p++) locks_before[p] = down_locks[p];
      @(negedge core_clk);
      core_rst_n = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 0;
        tx_rst_n[p] = 0;
        quiet[p] = 1;
        fill_valid[p] = 0;
        down_joint_reset(p);
      end
      clear_scoreboard();
      start = $time;
      fork
        begin
          repeat (64) @(negedge core_clk);
          core_rst_n = 1;
          for (int p = 0; p < PORTS; p++) begin
            fill_valid[p] = 1;
            fill_data[p] = cfg_write_beat(ADDR_CONTROL, 128'h1);
            fill_queue[p].push_back(fill_data[p]);
          end
        end
        begin
          repeat (32) @(posedge rx_clk_gen[1][0]);
          for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1;
        end
        begin
          repeat (32) @(posedge tx_clk[2]);
          for (int p = 0; p < PORTS; p++) tx_rst_n[p] = 1;
        end
      join
      wait_links_up(locks_before, 3000, "resets");
      forget_old_flits();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 0;
        drain_restart(p);
      end
      clear_search_timeout("resets");
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, (p == 2) ? HOP_FIRST : HOP_MIDDLE, 8);
        model_job(p, job);
        up_enable[p] = 1;
      end
      wait_idle(6000, "jobs after all resets");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, 0, 0);
    endtask

    static task test_xcheck();
      core_rst_n = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 0;
        tx_rst_n[p] = 0;
      end
      #(LINK_PERIOD * 40);
      wait_core(80);
      core_rst_n = 1;
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 1;
        tx_rst_n[p] = 1;
      end
      wait_core(40);
      $display("[%0t] xcheck: control outputs after reset", $time);
      repeat (200) begin
        @(negedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          if ($isunknown(fill_ready[p])) fail($sformatf("port %0d fill_ready unknown", p));
          if ($isunknown(drain_valid[p])) fail($sformatf("port %0d drain_valid unknown", p));
          if ($isunknown(rx_credit[p])) fail($sformatf("port %0d rx_credit unknown", p));
          for (int l = 0; l < 4; l++) if ($isunknown(tx_data[p][l])) fail($sformatf("port %0d tx_data_%0d unknown", p, l));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Cases from the protocol models
    // ------------------------------------------------------------------
    // Reset the core domain alone at its minimum length and bring every link back
    static task core_reset_all();
      int locks_before [PORTS];
      for (int p = 0; p < PORTS; p++) locks_before[p] = down_locks[p];
      @(negedge core_clk);
      core_rst_n = 0;
      clear_scoreboard();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 1;
        fill_valid[p] = 0;
      end
      repeat (64) @(negedge core_clk);
      core_rst_n = 1;
      for (int p = 0; p < PORTS; p++) cfg_write(p, ADDR_CONTROL, 128'h1);
      wait_links_up(locks_before, 3000, "core reset");
      forget_old_flits();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 0;
        drain_restart(p);
      end
      clear_search_timeout("core reset");
      for (int p = 0; p < PORTS; p++) begin
        toggle_edge[p].delete();
        credit_seen[p] = rx_credit[p];
      end
      $display("[%0t] core reset done, links up", $time);
    endtask

    static function int status_byte(input logic [63:0] status, input int low);
      return int'(status[low +: 8]);
    endfunction

    static task read_counter(input int p, input logic [3:0] address, output int value);
      logic [63:0] data;
      cfg_read(p, address, data);
      value = int'(data[31:0]);
    endtask

    // One ring step on every port: its own first hop, then the middle hop of the job from the port
    // upstream and the last hop of the job from two ports upstream
    static task plan_ring_steps(input int length);
      job_t job;
      logic [639:0] carried [PORTS][$];
      logic [639:0] out_flits[$];
      logic [31:0] seed_value [PORTS];
      logic [39:0] user_value [PORTS];
      int port;
      for (int origin = 0; origin < PORTS; origin++) begin
        seed_value[origin] = $urandom();
        user_value[origin] = {$urandom(), 8'(origin)};
      end
      for (int step = 0; step < 3; step++) begin
        for (int origin = 0; origin < PORTS; origin++) begin
          port = (origin + step) % PORTS;
          job = new_job(port, step, length);
          job.id = 16'(16'h0B00 + 16 * ring_round + origin);
          job.seed = seed_value[origin] ^ step;
          job.user = user_value[origin];
          plan_job(port, job, carried[origin], out_flits);
          carried[origin] = out_flits;
        end
      end
      ring_round++;
    endtask

    // One job from port 0 through ports 1 and 2 to its last hop on port 3
    static task plan_ring_chain(input int length, input bit lenient);
      job_t job;
      logic [639:0] carried[$];
      logic [639:0] out_flits[$];
      logic [31:0] seed_value;
      logic [39:0] user_value;
      seed_value = $urandom();
      user_value = {$urandom(), 8'hC0};
      for (int step = 0; step < PORTS; step++) begin
        job = new_job(step, (step == 0) ? HOP_FIRST : ((step == PORTS - 1) ? HOP_LAST : HOP_MIDDLE), length);
        job.id = 16'(16'h0C00 + ring_round);
        job.seed = seed_value ^ step;
        job.user = user_value;
        job.lenient = lenient;
        plan_job(step, job, carried, out_flits);
        carried = out_flits;
      end
      ring_round++;
    endtask

    static task test_ring();
      logic [63:0] status;
      int progress;
      int last_progress;
      int still;
      int waited;
      int count;
      int sent_before;
      int dropped_before;
      int dropped;
      int most_credits;
      int most_queued;
      bit polling;

      // Steps of C - 1 flits complete
      $display("[%0t] ring: first, middle and last hops of 11 flits on every port", $time);
      plan_ring_steps(CREDITS - 1);
      wait_idle(20000, "ring steps of 11 flits");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
      end

      // Steps of C flits stall the whole ring, which the progress watchdog must see
      $display("[%0t] ring: first, middle and last hops of 12 flits on every port", $time);
      plan_ring_steps(CREDITS);
      last_progress = -1;
      still = 0;
      waited = 0;
      while (still < 2000 && waited < 40000) begin
        wait_core(100);
        waited += 100;
        progress = 0;
        for (int p = 0; p < PORTS; p++) progress += drain_words[p] + down_received[p];
        if (progress == last_progress) still += 100;
        else still = 0;
        last_progress = progress;
      end
      if (still < 2000) begin
        fail("ring steps of 12 flits kept making progress");
      end else begin
        $display("[%0t] ring: expected stall, no progress for %0d core cycles", $time, still);
        for (int p = 0; p < PORTS; p++) begin
          cfg_read(p, ADDR_STATUS, status);
          $display("  port %0d STATUS %h: %0d tx credits, %0d flits queued, %0d drain words left", p, status,
                   status_byte(status, 8), status_byte(status, 24), exp_drain[p].size());
          if (status_byte(status, 8) != 0) fail($sformatf("port %0d holds %0d tx credits in the stall", p, status_byte(status, 8)));
          if (status_byte(status, 24) != CREDITS) fail($sformatf("port %0d queues %0d flits in the stall", p, status_byte(status, 24)));
          count = 2 * 4 * CREDITS;
          if (exp_drain[p].size() != count)
            fail($sformatf("port %0d drained %0d middle-hop or last-hop words", p, count - exp_drain[p].size()));
        end
      end

      // Clear the stall with a core reset
      core_reset_all();
      for (int p = 0; p < PORTS; p++)
        expect_register(p, ADDR_STATUS, 64'hFF_FFFF_FF1F, status_value(0, 0, 0, DRAIN_POOL), "STATUS after the core reset");

      // Reset port 1's receive path while port 0 sends it a job at line rate
      for (int p = 0; p < PORTS; p++) drain_error_jobs[p] = 0;
      down_skipped[0] = 0;
      read_counter(0, ADDR_TX_DROPPED, dropped_before);
      $display("[%0t] ring: receive reset on port 1 during a job from port 0", $time);
      sent_before = down_received[0];
      plan_ring_chain(CREDITS - 1, 1);
      most_credits = 0;
      most_queued = 0;
      polling = 1;
      fork
        begin
          wait (down_received[0] >= sent_before + 3);
          link_reset(1, 0, 0);
          wait_ready(1, 3000);
          plan_ring_chain(CREDITS - 1, 0);
          waited = 0;
          while (waited < 20000 && (exp_drain[0].size() + exp_drain[1].size() + exp_drain[2].size() + exp_drain[3].size()) > 0) begin
            wait_core(16);
            waited += 16;
          end
          polling = 0;
        end
        begin
          while (polling) begin
            cfg_read(0, ADDR_STATUS, status);
            if (status_byte(status, 8) > most_credits) most_credits = status_byte(status, 8);
            cfg_read(1, ADDR_STATUS, status);
            if (status_byte(status, 24) > most_queued) most_queued = status_byte(status, 24);
          end
        end
      join
      wait_idle(10000, "jobs after the receive reset");
      read_counter(0, ADDR_TX_DROPPED, dropped);
      $display("  port 0 tx credits at most %0d, port 1 receive queue at most %0d", most_credits, most_queued);
      $display("  port 0 TX_DROPPED %0d -> %0d, %0d flits not sent; error jobs on ports 1 to 3: %0d %0d %0d",
               dropped_before, dropped, down_skipped[0], drain_error_jobs[1], drain_error_jobs[2], drain_error_jobs[3]);
      if (most_credits > CREDITS) fail($sformatf("port 0 STATUS showed %0d tx credits", most_credits));
      if (most_queued > CREDITS) fail($sformatf("port 1 STATUS showed %0d flits queued", most_queued));
      if (drain_error_jobs[1] != 1) fail("the job on port 1 across its receive reset did not end with drain_error");
      if (dropped - dropped_before != down_skipped[0])
        fail($sformatf("port 0 counted %0d dropped flits, but %0d were not sent", dropped - dropped_before, down_skipped[0]));
      expect_register(1, ADDR_SEQ_ERRORS, 64'hFFFF_FFFF, 64'd1, "SEQ_ERRORS");
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(p, ADDR_STATUS, status);
        if (status_byte(status, 8) != CREDITS || status_byte(status, 16) != 8 || status_byte(status, 24) != 0)
          fail($sformatf("port %0d STATUS %h after the receive reset: credits, slots or queue not restored", p, status));
      end
    endtask

    // Send a job that loses its last flit, with or without a job after it
    static task model_lost_last(input int p, input job_t lossy, input bit next, input job_t following,
                                   input bit crc_on_next);
      logic [639:0] lossy_flits[$];
      logic [639:0] next_flits[$];
      logic [639:0] out_flits[$];
      for (int index = 0; index < lossy.length; index++) lossy_flits.push_back(bench_stimulus::incoming_flit(lossy, index));
      if (next) for (int index = 0; index < following.length; index++) next_flits.push_back(bench_stimulus::incoming_flit(following, index));
      if (next && crc_on_next) next_flits[0][90] = ~next_flits[0][90];
      for (int index = 0; index < lossy.length - 1; index++) begin
        upstream_push(p, lossy_flits[index], index);
      end
      foreach (next_flits[index]) begin
        upstream_push(p, next_flits[index], index);
      end

      // A flit whose CRC failed is taken as the missing one, so the next job misses its first flit
      if (next && crc_on_next) begin
        lossy_flits[lossy.length - 1] = next_flits[0];
        following.error_at = 0;
      end else begin
        lossy.error_at = lossy.length - 1;
      end
      plan_job(p, lossy, lossy_flits, out_flits);
      if (next && crc_on_next)
        $display("  port %0d expects the missing flit with block scales %h %h", p,
                 out_flits[lossy.length - 1][343:336], out_flits[lossy.length - 1][607:600]);
      if (next) plan_job(p, following, next_flits, out_flits);
    endtask

    // Send a job's flits with each one lost or given a flipped payload bit at random, and plan
    // it exactly if every flit arrives whole
    static task model_lossy_job(input int p, input job_t job, input int loss_percent, input int crc_percent,
                                output int sent, output int corrupted);
      logic [639:0] flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] flit;
      int fate [$];
      int position;
      sent = 0;
      corrupted = 0;
      for (int index = 0; index < job.length; index++) begin
        flits.push_back(bench_stimulus::incoming_flit(job, index));
        if ($urandom_range(99) < loss_percent) fate.push_back(1);
        else if ($urandom_range(99) < crc_percent) fate.push_back(2);
        else fate.push_back(0);
      end
      foreach (flits[index]) begin
        if (fate[index] == 1) continue;
        flit = flits[index];
        if (fate[index] == 2) begin
          position = $urandom_range(607, 80);
          flit[position] = ~flit[position];
          corrupted++;
        end
        upstream_push(p, flit, index);
        sent++;
      end
      job.lenient = (sent != job.length || corrupted != 0);
      if (verbose) begin
        $write("  port %0d job %h, %s hop, flits:", p, job.id, (job.hop == HOP_LAST) ? "last" : "middle");
        foreach (fate[index]) $write(" %s", (fate[index] == 1) ? "lost" : ((fate[index] == 2) ? "crc" : "ok"));
        $write("\n");
      end
      plan_job(p, job, flits, out_flits);
    endtask

    // Middle- and last-hop jobs of 1 to 8 flits on every port, with flits lost and flits whose
    // CRC fails at random. The last job is always whole, so that every job before it can end.
    static task test_lossy();
      int jobs_per_port;
      job_t job;
      int sent;
      int corrupted;
      int flits [PORTS];
      int crc_flits [PORTS];
      int whole [PORTS];
      int middle_flits [PORTS];
      int toggles_before [PORTS];
      int received_before [PORTS];
      int count;
      jobs_per_port = 14;
      for (int p = 0; p < PORTS; p++) begin
        flits[p] = 0;
        crc_flits[p] = 0;
        whole[p] = 0;
        middle_flits[p] = 0;
        toggles_before[p] = toggle_edge[p].size();
        received_before[p] = down_received[p];
        for (int k = 0; k < jobs_per_port; k++) begin
          job = new_job(p, ($urandom_range(3) == 0) ? HOP_LAST : HOP_MIDDLE, 1 + $urandom_range(7));
          if (k == jobs_per_port - 1) model_lossy_job(p, job, 0, 0, sent, corrupted);
          else model_lossy_job(p, job, 8, 8, sent, corrupted);
          flits[p] += sent;
          crc_flits[p] += corrupted;
          if (sent == job.length && corrupted == 0) whole[p]++;
          if (job.hop == HOP_MIDDLE) middle_flits[p] += job.length;
        end
        up_enable[p] = 1;
        $display("  port %0d: %0d jobs, %0d of them whole, %0d flits sent, %0d with a bad CRC", p, jobs_per_port, whole[p],
                 flits[p], crc_flits[p]);
      end
      $display("[%0t] lossy: random lost flits and CRC errors on every port", $time);
      wait_idle(20000, "jobs with random losses");

      // Every flit left the queue with its credit, and every middle hop sent all of its flits
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d: %0d credit toggles for %0d flits, %0d of %0d middle-hop flits sent, %0d jobs ended with an error",
                 p, toggle_edge[p].size() - toggles_before[p], flits[p], down_received[p] - received_before[p],
                 middle_flits[p], drain_error_jobs[p]);
        if (toggle_edge[p].size() - toggles_before[p] != flits[p])
          fail($sformatf("port %0d returned %0d credits for %0d flits", p, toggle_edge[p].size() - toggles_before[p], flits[p]));
        if (down_received[p] - received_before[p] != middle_flits[p] || down_skipped[p] != 0)
          fail($sformatf("port %0d sent %0d of the %0d flits of its middle-hop jobs", p,
                         down_received[p] - received_before[p], middle_flits[p]));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, crc_flits[p], 0, drain_error_jobs[p]);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'(jobs_per_port), "JOBS_DONE");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending and receive queue");
      end
    endtask

    static task test_sequence();
      job_t none;
      int words_before;

      // Port 0: lost last flit, then another job
      model_lost_last(0, new_job(0, HOP_MIDDLE, 2), 1, new_job(0, HOP_MIDDLE, 6), 0);

      // Port 1: lost last flit, and the next job's first flit fails its CRC
      model_lost_last(1, new_job(1, HOP_MIDDLE, 2), 1, new_job(1, HOP_MIDDLE, 4), 1);
      model_job(1, new_job(1, HOP_MIDDLE, 5));

      // Port 2: lost last flit and nothing after it, so none of its drain words can leave. No
      // restart took a flit and no later flit shows the loss, so the job neither ends nor sends
      // its flit 1 poisoned.
      none = new_job(2, HOP_MIDDLE, 1);
      model_lost_last(2, new_job(2, HOP_MIDDLE, 2), 0, none, 0);
      exp_drain[2].delete();
      void'(exp_tx[2].pop_back());
      words_before = drain_words[2];

      // Port 3: the same loss on a last hop, then another job
      model_lost_last(3, new_job(3, HOP_LAST, 3), 1, new_job(3, HOP_LAST, 4), 0);

      for (int p = 0; p < PORTS; p++) up_enable[p] = 1;
      $display("[%0t] sequence: lost last flits, with and without a next job, and a CRC error next to a loss", $time);
      wait_idle(8000, "jobs with lost flits");
      check_counters(0, 0, 0, 1);
      expect_register(0, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
      check_counters(1, 1, 0, 1);
      expect_register(1, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
      check_counters(3, 0, 0, 1);
      expect_register(3, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");

      // The job that lost its last flit waits until a core reset
      wait_core(2000);
      check_counters(2, 0, 0, 0);
      expect_register(2, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd0, "JOBS_DONE while waiting");
      expect_register(2, ADDR_STATUS, 64'h4, 64'h4, "STATUS job active while waiting");
      if (drain_words[2] != words_before) fail($sformatf("port 2 drained %0d words of a job that cannot end", drain_words[2] - words_before));
      core_reset_all();
      expect_register(2, ADDR_STATUS, 64'h1F, 64'h3, "STATUS after the core reset");
      for (int p = 0; p < PORTS; p++) begin
        model_job(p, new_job(p, HOP_MIDDLE, 4));
        up_enable[p] = 1;
      end
      wait_idle(6000, "jobs after the core reset");
      expect_register(2, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE after the core reset");
    endtask

    // Watch that the first word after a transmit reset is an alignment word on every lane
    static task expect_align_first(input int p);
      int edges;
      bit seen;
      wait (tx_rst_n[p] === 1'b0);
      wait (tx_rst_n[p] === 1'b1);
      edges = 0;
      seen = 0;
      while (!seen && edges < 400) begin
        @(posedge tx_clk[p]);
        edges++;
        for (int l = 0; l < 4; l++) if (tx_data[p][l] != '0) seen = 1;
        if (seen) begin
          for (int l = 0; l < 4; l++)
            if (tx_data[p][l] != ALIGN_WORD)
              fail($sformatf("port %0d lane %0d sent %h first after its transmit reset", p, l, tx_data[p][l]));
          $display("[%0t] port %0d sent an alignment word first, %0d tx cycles after its transmit reset", $time, p, edges);
        end
      end
      if (!seen) fail($sformatf("port %0d sent nothing after its transmit reset", p));
    endtask

    static task test_link();
      job_t job;
      logic [63:0] status;
      int issued;
      int issued_later;
      int dropped_before [PORTS];
      int dropped;
      int sent_before;
      int slack;
      int words_before;
      longint start;

      // Link start: downstream ready stays low after the core reset
      down_ready_hold[0] = 1;
      core_reset_all();
      words_before = drain_words[0];
      model_job(0, new_job(0, HOP_FIRST, 11));
      wait (fill_queue[0].size() == 0);
      wait_core(100);
      $display("[%0t] link: first-hop job pending on port 0 with downstream ready low", $time);
      expect_register(0, ADDR_STATUS, 64'hFF1E, 64'h8, "STATUS with ready low");
      expect_register(0, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd0, "FLITS_ISSUED with ready low");
      if (down_received[0] != 0 || drain_words[0] != words_before) fail("port 0 issued a flit while downstream ready was low");
      down_ready_hold[0] = 0;
      wait_idle(6000, "job after the link start");
      expect_register(0, ADDR_STATUS, 64'hFF_FF06, 64'h08_0C02, "STATUS after the link start");
      expect_register(0, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE");
      expect_register(0, ADDR_TX_DROPPED, 64'hFFFF_FFFF, 64'd0, "TX_DROPPED");

      // Ready drop on port 1 and transmit reset on port 2, each in a first-hop job
      for (int p = 1; p < 3; p++) begin
        read_counter(p, ADDR_TX_DROPPED, dropped_before[p]);
        down_skipped[p] = 0;
        job = new_job(p, HOP_FIRST, 40);
        job.lenient = 1;
        model_job(p, job);
        model_job(p, new_job(p, HOP_FIRST, 6));
      end
      fork
        begin
          sent_before = down_received[1];
          wait (down_received[1] >= sent_before + 10);
          $display("[%0t] link: downstream ready of port 1 low in mid-job", $time);
          start = $time;
          down_ready_hold[1] = 1;
          wait_core(40);
          read_counter(1, ADDR_FLITS_ISSUED, issued);
          while ($time < start + 64 * core_period) wait_core(1);
          cfg_read(1, ADDR_STATUS, status);
          read_counter(1, ADDR_FLITS_ISSUED, issued_later);
          $display("  port 1 held ready low for %0d core cycles: STATUS %h, FLITS_ISSUED %0d then %0d", ($time - start) / core_period,
                   status, issued, issued_later);
          if (issued_later != issued) fail("port 1 issued flits while downstream ready was low");
          if (status[1] !== 1'b0 || status_byte(status, 16) != 8) fail("port 1 STATUS shows ready or busy tx slots during the drop");
          down_ready_hold[1] = 0;
        end
        begin
          sent_before = down_received[2];
          wait (down_received[2] >= sent_before + 10);
          cfg_read(2, ADDR_STATUS, status);
          $display("[%0t] link: transmit reset on port 2 with %0d free tx slots", $time, status_byte(status, 16));
          if (status_byte(status, 16) >= 8) fail("port 2 transmit buffer empty before its reset");
          fork
            expect_align_first(2);
            link_reset(2, 1, 0);
          join
        end
      join
      wait_idle(10000, "jobs after the ready drop and the transmit reset");
      for (int p = 1; p < 3; p++) begin
        read_counter(p, ADDR_TX_DROPPED, dropped);
        $display("  port %0d TX_DROPPED %0d -> %0d, %0d flits not seen downstream", p, dropped_before[p], dropped, down_skipped[p]);
        if (dropped == dropped_before[p]) fail($sformatf("port %0d dropped no flit", p));
        // A flit cut short on the lanes by the transmit reset had left the buffer, so it is not counted
        slack = (p == 2) ? 1 : 0;
        if (dropped - dropped_before[p] > down_skipped[p] || dropped - dropped_before[p] < down_skipped[p] - slack)
          fail($sformatf("port %0d counted %0d dropped flits for %0d flits not seen", p, dropped - dropped_before[p], down_skipped[p]));
        expect_register(p, ADDR_STATUS, 64'hFF_FF06, 64'h08_0C02, "STATUS after the drops");
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
      end
    endtask

    // ------------------------------------------------------------------
    // Descriptor queue, discards, drain packets and counter clear
    // ------------------------------------------------------------------
    static task wait_fill_empty(input int p);
      while (fill_queue[p].size() > 0) @(negedge core_clk);
    endtask

    // Queue the staging packets of planned jobs, from first up to last
    static task push_planned_stage(input int p, input int first, input int last);
      for (int i = planned_start[p][first]; i < planned_start[p][last]; i++) fill_queue[p].push_back(planned_stage[p][i]);
    endtask

    // Take a response that a run's own read beat asked for
    static task take_read(input int p, input logic [3:0] address, input int limit, output logic [63:0] value,
                             output bit found);
      int waited;
      waited = 0;
      while (read_data[p].size() == 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      found = (read_data[p].size() > 0);
      value = '0;
      if (!found) return;
      value = read_data[p].pop_front();
      if (read_addr[p].pop_front() != address) fail($sformatf("port %0d read response for the wrong address", p));
    endtask

    static task expect_pending(input int p, input logic [63:0] status, input int most, input string when);
      int pending;
      pending = int'(status[5:3]);
      $display("  port %0d STATUS %h %s: %0d pending, job active %0d", p, status, when, pending, status[2]);
      if (pending > most) fail($sformatf("port %0d STATUS[5:3] reads %0d %s, at most %0d allowed", p, pending, when, most));
    endtask

    // Offer the fifth descriptor, with a read behind it, once four are pending. With no delay the
    // fourth is followed by reads and a CONTROL write first.
    static task offer_fifth(input int p, input int delay);
      logic [63:0] value;
      int queued;
      int waited;
      bit found;
      wait_fill_empty(p);
      if (delay > 0) begin
        wait_core(delay);
      end else begin
        expect_register(p, ADDR_STATUS, 64'h3C, 64'h20, "STATUS with four pending");
        cfg_write(p, ADDR_CONTROL, 128'h1);
        expect_register(p, ADDR_CONTROL, 64'h3, 64'h1, "CONTROL written with four pending");
        wait_fill_empty(p);
      end
      @(negedge core_clk);
      fill_queue[p].push_back(planned_descriptor[p][4]);
      fill_queue[p].push_back(cfg_read_beat(ADDR_STATUS));
      push_planned_stage(p, 2, 5);
      queued = fill_queue[p].size();
      if (delay > 0) $display("[%0t] descriptors: port %0d offers its fifth descriptor %0d cycles after the fourth", $time, p, delay);
      else $display("[%0t] descriptors: port %0d offers its fifth descriptor right behind the reads", $time, p);

      // The fifth may sit in the top's own slot, but no beat behind it may be taken
      waited = 0;
      while (waited < 400 && fill_queue[p].size() >= queued - 1) begin
        @(negedge core_clk);
        waited++;
      end
      held_read[p] = (fill_queue[p].size() >= queued - 1);
      if (held_read[p]) begin
        $display("  port %0d held the fifth descriptor and the read behind it for 400 cycles", p);
      end else begin
        fail($sformatf("port %0d took the beat behind its fifth descriptor %0d cycles after offering it, with four pending",
                       p, waited));
        take_read(p, ADDR_STATUS, 200, value, found);
        if (found) expect_pending(p, value, 4, "read behind the fifth descriptor");
      end
    endtask

    // Five jobs per port: the first is a middle hop whose flits are held upstream
    static task test_descriptors();
      job_t job;
      int hops [5] = '{HOP_MIDDLE, HOP_FIRST, HOP_LAST, HOP_MIDDLE, HOP_FIRST};
      int lengths [5] = '{3, 2, 2, 2, 3};
      logic [63:0] value;
      bit found;

      // Plan the jobs and split their beats
      for (int p = 0; p < PORTS; p++) wait_fill_empty(p);
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        planned_stage[p].delete();
        for (int k = 0; k < 5; k++) begin
          job = new_job(p, hops[k], lengths[k]);
          model_job(p, job);
          planned_descriptor[p][k] = fill_queue[p].pop_front();
          planned_start[p][k] = planned_stage[p].size();
          while (fill_queue[p].size() > 0) planned_stage[p].push_back(fill_queue[p].pop_front());
        end
        planned_start[p][5] = planned_stage[p].size();
      end

      // Four descriptors and two staging packets
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          fill_queue[p].push_back(planned_descriptor[p][k]);
          if (k < 2) push_planned_stage(p, k, k + 1);
        end
      end
      $display("[%0t] descriptors: four pending on every port, first job waiting for its flits", $time);

      // Offer the fifth at once on ports 0 and 2, and 60 cycles after the fourth on ports 1 and 3
      fork
        offer_fifth(0, 0);
        offer_fifth(1, 60);
        offer_fifth(2, 0);
        offer_fifth(3, 60);
      join

      // Release the first job's flits; the fifth descriptor and the read behind it follow
      for (int p = 0; p < PORTS; p++) up_enable[p] = 1;
      $display("[%0t] descriptors: upstream flits released", $time);
      for (int p = 0; p < PORTS; p++) begin
        if (!held_read[p]) continue;
        take_read(p, ADDR_STATUS, 4000, value, found);
        if (!found) fail($sformatf("port %0d read behind the fifth descriptor never returned", p));
        else expect_pending(p, value, 4, "after the first job started");
      end
      wait_idle(8000, "five jobs per port");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd5, "JOBS_DONE");
        expect_register(p, ADDR_STATUS, 64'h3C, 64'h0, "STATUS pending after the jobs");
      end
    endtask

    // Middle-hop job M of one flit, held upstream, and first-hop jobs A to D. D's descriptor
    // write reaches the port with four pending and must be taken once M's flit arrives and M
    // starts. The release moves by a core cycle from port to port and from try to try, so that
    // M's start meets the top's offers of D in both phases.
    static task pending_port(input int p, input int attempt, output bit stuck);
      job_t job;
      logic [511:0] descriptors [5];
      logic [511:0] stage_beats [$];
      int stage_start [6];
      int behind;
      int toggles;
      int issue_edge;
      int waited;
      bit moved;
      stuck = 0;
      moved = 0;
      wait_fill_empty(p);
      @(negedge core_clk);
      up_enable[p] = 0;
      for (int k = 0; k < 5; k++) begin
        job = new_job(p, (k == 0) ? HOP_MIDDLE : HOP_FIRST, (k == 0) ? 1 : 2);
        model_job(p, job);
        descriptors[k] = fill_queue[p].pop_front();
        stage_start[k] = stage_beats.size();
        while (fill_queue[p].size() > 0) stage_beats.push_back(fill_queue[p].pop_front());
      end
      stage_start[5] = stage_beats.size();

      // Write M, then the descriptors of A to D, then the staging packets of A to D
      fill_queue[p].push_back(descriptors[0]);
      for (int i = stage_start[0]; i < stage_start[1]; i++) fill_queue[p].push_back(stage_beats[i]);
      for (int k = 1; k < 5; k++) fill_queue[p].push_back(descriptors[k]);
      for (int i = stage_start[1]; i < stage_start[5]; i++) fill_queue[p].push_back(stage_beats[i]);
      behind = stage_start[5] - stage_start[1];

      // Wait for the fill channel to take D's write and hold the beats behind it
      waited = 0;
      while (fill_queue[p].size() > behind && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (fill_queue[p].size() != behind) begin
        fail($sformatf("port %0d try %0d: the fill channel did not reach D's write, %0d beats left", p, attempt,
                       fill_queue[p].size()));
        stuck = 1;
        return;
      end

      // Nothing behind D may go in while four are pending
      repeat (423 + (p + 2 * attempt) % 5) begin
        @(posedge core_clk);
        if (fill_queue[p].size() < behind) moved = 1;
      end
      if (moved) fail($sformatf("port %0d try %0d: a beat behind D's write was taken with four pending", p, attempt));

      // Release M's flit and time D against M's start
      toggles = toggle_edge[p].size();
      up_enable[p] = 1;
      waited = 0;
      while (toggle_edge[p].size() == toggles && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (toggle_edge[p].size() == toggles) begin
        fail($sformatf("port %0d try %0d: M did not take its flit", p, attempt));
        stuck = 1;
        return;
      end
      issue_edge = toggle_edge[p][toggles];
      waited = 0;
      while (fill_queue[p].size() == behind && waited < 64) begin
        wait_core(1);
        waited++;
      end
      if (fill_queue[p].size() == behind) begin
        fail($sformatf("port %0d try %0d: D's write not taken within 64 cycles of M's start (edge %0d)", p, attempt,
                       issue_edge));
        stuck = 1;
      end else begin
        $display("  port %0d try %0d: the beat behind D's write went in %0d cycles after M's start", p, attempt,
                 core_edges - 1 - issue_edge);
      end
    endtask

    static task test_pending();
      bit stuck [PORTS];
      bit any_stuck;
      int jobs [PORTS];
      for (int p = 0; p < PORTS; p++) jobs[p] = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        $display("[%0t] pending: try %0d, M held upstream, D's write offered with four pending", $time, attempt);
        fork
          pending_port(0, attempt, stuck[0]);
          pending_port(1, attempt, stuck[1]);
          pending_port(2, attempt, stuck[2]);
          pending_port(3, attempt, stuck[3]);
        join
        any_stuck = 0;
        for (int p = 0; p < PORTS; p++) if (stuck[p]) any_stuck = 1;

        // A port stuck on D is recovered by a core reset, as in the field
        if (any_stuck) begin
          restore_settings();
          core_reset_all();
          for (int p = 0; p < PORTS; p++) jobs[p] = 0;
          continue;
        end
        wait_idle(6000, $sformatf("jobs M and A to D, try %0d", attempt));
        for (int p = 0; p < PORTS; p++) begin
          jobs[p] += 5;
          expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'(jobs[p]), "JOBS_DONE");
          expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending and receive queue");
        end
      end
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, 0, 0);
    endtask

    // Middle-hop jobs J, K and L: J#0 is lost and J#2 fails its CRC. J#2 still names J, so it is
    // discarded with J's other flits, and K and L run clean.
    static task plan_crc_after_error(input int p);
      job_t first_job;
      job_t second_job;
      job_t third_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] third_flits[$];
      logic [639:0] out_flits[$];
      first_job = new_job(p, HOP_MIDDLE, 3);
      second_job = new_job(p, HOP_MIDDLE, 2);
      third_job = new_job(p, HOP_MIDDLE, 2);
      for (int index = 0; index < 3; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      for (int index = 0; index < 2; index++) second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      for (int index = 0; index < 2; index++) third_flits.push_back(bench_stimulus::incoming_flit(third_job, index));

      // Flip one element bit of J#2, leaving its header intact
      first_flits[2][90] = ~first_flits[2][90];

      // Send J#1, J#2, K#0, K#1, L#0, L#1
      upstream_push(p, first_flits[1], 1);
      upstream_push(p, first_flits[2], 2);
      for (int index = 0; index < 2; index++) begin
        upstream_push(p, second_flits[index], index);
      end
      for (int index = 0; index < 2; index++) begin
        upstream_push(p, third_flits[index], index);
      end

      first_job.error_at = 0;
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      plan_job(p, third_job, third_flits, out_flits);
    endtask

    // Middle-hop job J of 8 flits that loses J#2, a first-hop job F of 40 and a middle-hop job M.
    // J#4 to J#7 and M's flits are held back for the run to release.
    static task plan_late_stale(input int p);
      job_t errored_job;
      job_t first_hop_job;
      job_t next_job;
      logic [639:0] errored_flits[$];
      logic [639:0] next_flits[$];
      logic [639:0] none[$];
      logic [639:0] out_flits[$];
      errored_job = new_job(p, HOP_MIDDLE, 8);
      first_hop_job = new_job(p, HOP_FIRST, 40);
      next_job = new_job(p, HOP_MIDDLE, 6);
      for (int index = 0; index < 8; index++) errored_flits.push_back(bench_stimulus::incoming_flit(errored_job, index));
      for (int index = 0; index < 6; index++) next_flits.push_back(bench_stimulus::incoming_flit(next_job, index));
      foreach (errored_flits[index]) begin
        if (index == 2) continue;
        if (index < 4) begin
          upstream_push(p, errored_flits[index], index);
        end else begin
          late_flits[p].push_back(errored_flits[index]);
          late_index[p].push_back(index);
        end
      end
      errored_job.error_at = 2;
      plan_job(p, errored_job, errored_flits, out_flits);
      plan_job(p, first_hop_job, none, out_flits);
      plan_job(p, next_job, next_flits, out_flits);
      foreach (next_flits[index]) begin
        late_flits[p].push_back(next_flits[index]);
        late_index[p].push_back(index);
      end
    endtask

    // Move held flits to the upstream queue
    static task release_late(input int p, input int count);
      repeat (count) begin
        upstream_push(p, late_flits[p].pop_front(), late_index[p].pop_front());
      end
    endtask

    // Send J#4 to J#7 once F has sent 10 flits. J sends all eight of its flits first, six of
    // them poisoned.
    static task release_during_first_hop(input int p);
      longint sent_time;
      int sent_before;
      int received_before;
      sent_before = up_sent[p];
      received_before = down_received[p];
      wait (up_sent[p] >= sent_before + 3);
      sent_time = $time;
      wait (down_received[p] >= received_before + 8 + 10);
      $display("[%0t] discards: port %0d sends J#4 to J#7 %0d ns after J#3, while F runs", $time, p, ($time - sent_time) / 1000);
      release_late(p, 4);
    endtask

    static task test_discards();
      logic [63:0] status;
      int toggles_before [PORTS];
      int expected_toggles;
      for (int p = 0; p < PORTS; p++) toggles_before[p] = toggle_edge[p].size();
      plan_crc_after_error(0);
      plan_crc_after_error(2);
      plan_late_stale(1);
      plan_late_stale(3);
      for (int p = 0; p < PORTS; p++) up_enable[p] = 1;
      $display("[%0t] discards: CRC-failed flit after a sequence error on ports 0 and 2, late flits of an errored job on ports 1 and 3", $time);

      // Release the rest of J while F runs, then let the queue settle before M's flits
      fork
        release_during_first_hop(1);
        release_during_first_hop(3);
      join
      wait_core(600);
      for (int p = 1; p < PORTS; p += 2) begin
        cfg_read(p, ADDR_STATUS, status);
        $display("  port %0d after F: receive queue %0d, %0d credit toggles", p, status_byte(status, 24),
                 toggle_edge[p].size() - toggles_before[p]);
        if (status_byte(status, 24) != 0) fail($sformatf("port %0d receive queue holds %0d flits of the errored job", p, status_byte(status, 24)));
        if (toggle_edge[p].size() - toggles_before[p] != 7)
          fail($sformatf("port %0d returned %0d credits for the 7 flits of the errored job", p, toggle_edge[p].size() - toggles_before[p]));
        release_late(p, 6);
      end
      wait_idle(8000, "jobs after the discards");

      // Every flit that left returned its credit
      for (int p = 0; p < PORTS; p++) begin
        expected_toggles = (p % 2 == 0) ? 6 : 13;
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, toggle_edge[p].size() - toggles_before[p], up_credits[p]);
        if (toggle_edge[p].size() - toggles_before[p] != expected_toggles)
          fail($sformatf("port %0d returned %0d credits for %0d flits", p, toggle_edge[p].size() - toggles_before[p], expected_toggles));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        expect_register(p, ADDR_STATUS, 64'hFF00_0000, 64'h0, "STATUS receive queue");
      end
      check_counters(0, 1, 0, 1);
      check_counters(2, 1, 0, 1);
      check_counters(1, 0, 0, 1);
      check_counters(3, 0, 0, 1);
      for (int p = 0; p < PORTS; p++) expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
    endtask

    // ------------------------------------------------------------------
    // Held job numbers and lost flits
    // ------------------------------------------------------------------
    // Wait up to a number of core cycles for an error drain word on port p later than a time
    static task wait_error_word(input int p, input longint after, input int limit_cycles, output bit seen);
      int waited;
      waited = 0;
      while (error_word_time[p] <= after && waited < limit_cycles) begin
        wait_core(1);
        waited++;
      end
      seen = (error_word_time[p] > after);
    endtask

    // Wait for a job whose flits a restart took to end with an error, once port p has locked
    // again and its upstream's marker, which names the losses, has reached the pins
    static task wait_marker_end(input int p, input int errors_expected, input longint relock_time, input int limit_cycles,
                                input logic [15:0] id, input string what);
      int waited;
      longint start;
      waited = 0;
      while (error_words[p] < errors_expected && waited < limit_cycles) begin
        wait_core(1);
        waited++;
      end
      if (error_words[p] < errors_expected) begin
        fail($sformatf("port %0d job %h still waits %0d cycles after the relock, with its flits lost", p, id, waited));
        return;
      end
      if (up_marker_time[p] < relock_time) begin
        fail($sformatf("port %0d ended job %h with no restart marker from its upstream after the relock", p, id));
        return;
      end
      start = up_marker_time[p];
      waited = int'((error_word_time[p] - start) / core_period);
      $display("[%0t] %s: port %0d error drain word of job %h %0d cycles after the marker, which came %0d ns after the relock",
               $time, what, p, id, waited, (start - relock_time) / 1000);
      if (waited > ERROR_WORD_CYCLES)
        fail($sformatf("port %0d ended job %h %0d cycles after the marker reached its pins, more than %0d", p, id, waited,
                       ERROR_WORD_CYCLES));
    endtask

    // Wait for a number of credit toggles on port p
    static task wait_toggles(input int p, input int count, input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (toggle_edge[p].size() < count && waited < limit_cycles) begin
        wait_core(1);
        waited++;
      end
      if (toggle_edge[p].size() < count) fail($sformatf("port %0d returned no credit for %s within %0d cycles", p, what, limit_cycles));
    endtask

    // Job A of 3 flits and job B of 2. A#2, the last flit on the link, arrives with bit 0 of its
    // type field flipped, so it enters the queue as a lost flit. A has issued A#0 and A#1, fails
    // its check on the lost flit at once and discards it as its own flit, with its credit. B's
    // flits follow A's end.
    static task held_type_loss(input int p, input int hop);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] garbled;
      longint empty_time;
      int cycles;
      bit seen;
      string hop_name;
      hop_name = (hop == HOP_LAST) ? "last" : "middle";
      first_job = new_job(p, hop, 3);
      second_job = new_job(p, hop, 2);
      for (int index = 0; index < 3; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      for (int index = 0; index < 2; index++) second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      garbled = first_flits[2];
      garbled[0] = ~garbled[0];
      for (int index = 0; index < 2; index++) begin
        upstream_push(p, first_flits[index], index);
      end
      upstream_push(p, garbled, 2);
      first_job.error_at = 2;
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      error_word_time[p] = 0;
      up_enable[p] = 1;

      // Time the end from the credit of A#1, and wait for the lost flit's own credit
      wait_toggles(p, 2, 4000, "A#0 and A#1");
      if (toggle_edge[p].size() < 2) return;
      empty_time = core_time[toggle_edge[p][1] % HISTORY];
      wait_error_word(p, empty_time, 2000, seen);
      if (!seen) begin
        fail($sformatf("port %0d %s-hop job %h still waits 2000 cycles after A#1 left the queue, with its lost flit 2 behind",
                       p, hop_name, first_job.id));
      end else begin
        cycles = int'((error_word_time[p] - empty_time) / core_period);
        $display("[%0t] held: port %0d error drain word of job %h %0d cycles after A#1 left the queue", $time, p,
                 first_job.id, cycles);
        if (cycles > ERROR_WORD_CYCLES)
          fail($sformatf("port %0d error drain word %0d cycles after A#1 left the queue, more than %0d", p, cycles,
                         ERROR_WORD_CYCLES));
      end
      wait_toggles(p, 3, 200, "the lost flit A#2");

      // Send B once A has ended
      foreach (second_flits[index]) begin
        upstream_push(p, second_flits[index], index);
      end
    endtask

    // Middle-hop job J of 4 flits that loses J#1, then middle-hop job K of 2 with J's number.
    // J#2 fails J's check and J#3 is discarded as a held job's flit, while K#0 is exactly the
    // flit that K waits for and must issue.
    static task held_reused_number(input int p);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      first_job = new_job(p, HOP_MIDDLE, 4);
      second_job = new_job(p, HOP_MIDDLE, 2);
      second_job.id = first_job.id;
      for (int index = 0; index < 4; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      for (int index = 0; index < 2; index++) second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      foreach (first_flits[index]) begin
        if (index == 1) continue;
        upstream_push(p, first_flits[index], index);
      end
      foreach (second_flits[index]) begin
        upstream_push(p, second_flits[index], index);
      end
      first_job.error_at = 1;
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      $display("[%0t] held: port %0d job %h loses flit 1, then the next job uses %h again", $time, p, first_job.id, first_job.id);
      up_enable[p] = 1;
    endtask

    // Middle-hop jobs A and B of 2 flits, of which only B#0 comes, with its type field
    // corrupted. A and B both fail their checks on it, since it names B, which is pending behind
    // A, so both numbers are held with no good flit at the head between them. Middle-hop job K
    // of 3 then loses K#0. K#1 names neither held job and must fail K's check, K#2 is discarded
    // as K's, and job L of 2 runs.
    static task held_two_errors(input int p);
      job_t jobs[4];
      logic [639:0] flits[4][$];
      logic [639:0] out_flits[$];
      logic [639:0] garbled;
      int lengths [4] = '{2, 2, 3, 2};
      longint first_time;
      bit seen;
      foreach (jobs[k]) begin
        jobs[k] = new_job(p, HOP_MIDDLE, lengths[k]);
        for (int index = 0; index < lengths[k]; index++) flits[k].push_back(bench_stimulus::incoming_flit(jobs[k], index));
      end
      garbled = flits[1][0];
      garbled[0] = ~garbled[0];
      upstream_push(p, garbled, 0);
      for (int k = 0; k < 3; k++) jobs[k].error_at = 0;
      foreach (jobs[k]) plan_job(p, jobs[k], flits[k], out_flits);
      error_word_time[p] = 0;
      up_enable[p] = 1;

      // Let the lost flit end A and then B
      wait_error_word(p, 0, 2000, seen);
      if (!seen) begin
        fail($sformatf("port %0d job %h did not end on the lost flit B#0", p, jobs[0].id));
        return;
      end
      first_time = error_word_time[p];
      wait_error_word(p, first_time, 2000, seen);
      if (!seen) begin
        fail($sformatf("port %0d job %h did not end on the lost flit B#0", p, jobs[1].id));
        return;
      end
      $display("[%0t] held: port %0d jobs %h and %h ended on the lost flit B#0 %0d cycles apart, sending K#1, K#2 and L", $time,
               p, jobs[0].id, jobs[1].id, int'((error_word_time[p] - first_time) / core_period));

      // Send K without K#0, then L
      for (int index = 1; index < 3; index++) begin
        upstream_push(p, flits[2][index], index);
      end
      foreach (flits[3][index]) begin
        upstream_push(p, flits[3][index], index);
      end
    endtask

    // Run one held scenario on port p
    static task held_scenario(input int p, input int scenario);
      case (scenario)
        0: held_type_loss(p, HOP_MIDDLE);
        1: held_reused_number(p);
        2: held_two_errors(p);
        default: held_type_loss(p, HOP_LAST);
      endcase
    endtask

    // Four rounds, in which port p runs scenario (p + round) % 4: a middle hop and a last hop that
    // lose their last flit to its type field, an errored job's number used again at once, and two
    // held errored jobs. Each scenario checks its own port's instances, so every scenario must run
    // on every port. A core reset between rounds clears the held numbers and the counters.
    static task test_held();
      string names [4] = '{"middle-hop lost last flit", "number used again", "two held errors", "last-hop lost last flit"};
      int toggles [4] = '{5, 5, 5, 5};
      int crc_errors [4] = '{1, 0, 1, 1};
      int sequence_errors [4] = '{1, 1, 3, 1};
      int jobs_done [4] = '{2, 2, 4, 2};
      int issued [4] = '{4, 3, 2, 4};
      int scenario [PORTS];
      longint round_start;
      $display("[%0t] held: lost last flits of started jobs, a number used again, two held errored jobs", $time);
      for (int round = 0; round < 4; round++) begin
        if (round > 0) begin
          restore_settings();
          core_reset_all();
        end

        // Start every port's scenario for this round
        round_start = $time;
        for (int p = 0; p < PORTS; p++) begin
          scenario[p] = (p + round) % 4;
          $display("[%0t] held: round %0d, port %0d runs %s", $time, round, p, names[scenario[p]]);
        end
        fork
          held_scenario(0, scenario[0]);
          held_scenario(1, scenario[1]);
          held_scenario(2, scenario[2]);
          held_scenario(3, scenario[3]);
        join
        wait_idle(8000, $sformatf("jobs after the held numbers in round %0d", round));

        // Every flit that entered a queue returned its credit
        for (int p = 0; p < PORTS; p++) begin
          $display("  round %0d port %0d: %0d credit toggles, %0d expected", round, p, toggle_edge[p].size(), toggles[scenario[p]]);
          if (toggle_edge[p].size() != toggles[scenario[p]])
            fail($sformatf("round %0d port %0d returned %0d credits for %0d flits", round, p, toggle_edge[p].size(),
                           toggles[scenario[p]]));
          check_counters(p, crc_errors[scenario[p]], 0, sequence_errors[scenario[p]]);
          expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'(jobs_done[scenario[p]]), "JOBS_DONE");
          expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'(issued[scenario[p]]), "FLITS_ISSUED");
          expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending and receive queue");
        end
        $display("[%0t] held: round %0d took %0d ns, %0d failures so far", $time, round, ($time - round_start) / 1000, phase_failures);
      end
    endtask

    // Middle-hop jobs E of 3 flits and N of 1, described and staged. E#0 and E#2 never come, so E
    // fails its check on E#1 and discards it. E may still send E#2, so E stays held and open. N#0
    // then arrives with one element bit flipped. Its CRC fails and it names N, not E, so N must
    // take it with both scales 255 and complete, and it must not be discarded as a flit of E.
    static task held_crc_port(input int p);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] corrupted;
      bit seen;
      first_job = new_job(p, HOP_MIDDLE, 3);
      second_job = new_job(p, HOP_MIDDLE, 1);
      for (int index = 0; index < 3; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      corrupted = bench_stimulus::incoming_flit(second_job, 0);
      corrupted[80 + 8 * 23 + 5] = ~corrupted[80 + 8 * 23 + 5];
      second_flits.push_back(corrupted);
      first_job.error_at = 0;

      // Describe and stage E and N, and check that N's results are all NaN
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      if (out_flits[0][343:336] != 8'hFF || out_flits[0][607:600] != 8'hFF)
        fail($sformatf("port %0d expected flit of job %h has scales %h %h, not FF FF", p, second_job.id,
                       out_flits[0][343:336], out_flits[0][607:600]));
      foreach (exp_drain[p][k]) begin
        if (exp_drain[p][k].job != second_job.id) continue;
        for (int element = 0; element < 16; element++)
          if (exp_drain[p][k].data[16 * element +: 16] != 16'h7FC0)
            fail($sformatf("port %0d expected drain word of job %h holds %h, not 0x7FC0", p, second_job.id,
                           exp_drain[p][k].data[16 * element +: 16]));
      end
      wait_fill_empty(p);

      // Send E#1 alone and let it end E
      upstream_push(p, first_flits[1], 1);
      error_word_time[p] = 0;
      up_enable[p] = 1;
      wait_error_word(p, 0, 2000, seen);
      if (!seen) begin
        fail($sformatf("port %0d job %h did not end on E#1", p, first_job.id));
        return;
      end
      wait_toggles(p, 1, 400, "E#1");
      wait_core(200);

      // Send N#0 with a bad CRC while E is held and may still send E#2
      $display("[%0t] heldcrc: port %0d job %h ended on E#1, sending job %h's flit with a bad CRC", $time, p,
               first_job.id, second_job.id);
      upstream_push(p, corrupted, 0);
    endtask

    static task test_heldcrc();
      int count;
      $display("[%0t] heldcrc: CRC-failed flit of a new job while an errored job is held and open, on every port", $time);
      fork
        held_crc_port(0);
        held_crc_port(1);
        held_crc_port(2);
        held_crc_port(3);
      join
      wait_idle(4000, "jobs N after their CRC-failed flits");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for E#1 and N#0", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 1, 0, 1);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd1, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // Middle-hop jobs E of 3 flits and N of 1, as in heldcrc, but N#0 comes with bit 0 of its
    // type field flipped. Its CRC passes with type 1 put back, so it is a lost flit whose header
    // names N, not the open job E. It must fail N's check, and must not be discarded as E#2.
    static task held_type_port(input int p);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] garbled;
      bit seen;
      first_job = new_job(p, HOP_MIDDLE, 3);
      second_job = new_job(p, HOP_MIDDLE, 1);
      for (int index = 0; index < 3; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      second_flits.push_back(bench_stimulus::incoming_flit(second_job, 0));
      garbled = second_flits[0];
      garbled[0] = ~garbled[0];
      first_job.error_at = 0;
      second_job.error_at = 0;

      // Describe and stage E and N
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      wait_fill_empty(p);

      // Send E#1 alone and let it end E
      upstream_push(p, first_flits[1], 1);
      error_word_time[p] = 0;
      up_enable[p] = 1;
      wait_error_word(p, 0, 2000, seen);
      if (!seen) begin
        fail($sformatf("port %0d job %h did not end on E#1", p, first_job.id));
        return;
      end
      wait_toggles(p, 1, 400, "E#1");
      wait_core(200);

      // Send the lost flit N#0 while E is held and may still send E#2
      $display("[%0t] heldtype: port %0d job %h ended on E#1, sending job %h's flit with its type field hit", $time, p,
               first_job.id, second_job.id);
      upstream_push_damaged(p, garbled, 0, second_flits[0]);
      wait_error_word(p, error_word_time[p], 2000, seen);
      if (!seen) fail($sformatf("port %0d job %h did not end on its lost flit", p, second_job.id));
    endtask

    static task test_heldtype();
      int count;
      $display("[%0t] heldtype: lost flit of a new job while an errored job is held and open, on every port", $time);
      fork
        held_type_port(0);
        held_type_port(1);
        held_type_port(2);
        held_type_port(3);
      join
      wait_idle(4000, "jobs N after their lost flits");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for E#1 and N#0", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 1, 0, 2);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd0, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // One idle slot with bit 17 of lane 2's first word flipped, then middle-hop jobs A, B and C
    // of 2 flits. The slot has its only set bit in one lane and fails its CRC, so it is no data
    // flit: it must leave the queue at once with no credit, no count and no effect on A.
    static task idle_bit_port(input int p);
      logic [639:0] stray;
      int waited;
      check_counters(p, 0, 0, 0);
      stray = '0;
      stray[160 * 2 + 17] = 1'b1;
      up_stray[p] = stray;
      waited = 0;
      while (up_stray[p] !== '0 && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (up_stray[p] !== '0) fail($sformatf("port %0d upstream found no idle slot for the damaged one in %0d cycles", p, waited));
      wait_core(40);
      $display("[%0t] idlebit: port %0d took an idle slot with one bit flipped", $time, p);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS after the damaged idle slot");
      expect_register(p, ADDR_CRC_ERRORS, 64'hFFFF_FFFF, 64'h0, "CRC_ERRORS after the damaged idle slot");
      for (int k = 0; k < 3; k++) model_job(p, new_job(p, HOP_MIDDLE, 2));
      up_enable[p] = 1;
    endtask

    static task test_idlebit();
      int count;
      $display("[%0t] idlebit: one bit error in an idle slot, then three clean jobs, on every port", $time);
      fork
        idle_bit_port(0);
        idle_bit_port(1);
        idle_bit_port(2);
        idle_bit_port(3);
      join
      wait_idle(4000, "jobs A, B and C after the damaged idle slot");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 6) fail($sformatf("port %0d returned %0d credits for the 6 flits of A, B and C", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd6, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    static task test_packets();
      int lengths [3] = '{12, 9, 12};
      int mix_hops [9] = '{HOP_FIRST, HOP_FIRST, HOP_MIDDLE, HOP_FIRST, HOP_MIDDLE, HOP_LAST, HOP_FIRST, HOP_MIDDLE, HOP_FIRST};
      int mix_lengths [9] = '{66, 12, 9, 70, 30, 20, 5, 64, 3};
      int full;
      int k;

      // Three first-hop jobs back to back on port 0
      for (int p = 0; p < PORTS; p++) packet_rule[p] = 1;
      for (int j = 0; j < 3; j++) model_job(0, new_job(0, HOP_FIRST, lengths[j]));
      $display("[%0t] packets: first-hop jobs of 12, 9 and 12 flits on port 0", $time);
      wait_idle(6000, "three first-hop jobs");
      for (int i = 0; i < packet_sizes[0].size(); i++) $display("  port 0 DRAIN packet %0d: %0d words, end %0d", i, packet_sizes[0][i], packet_ends[0][i]);
      if (packet_sizes[0].size() != 3) fail($sformatf("port 0 sent %0d DRAIN packets for three jobs", packet_sizes[0].size()));
      for (int j = 0; j < 3 && j < packet_sizes[0].size(); j++)
        if (packet_sizes[0][j] != 4 * lengths[j] || !packet_ends[0][j])
          fail($sformatf("port 0 DRAIN packet %0d holds %0d words with end %0d, expected %0d with end 1", j,
                         packet_sizes[0][j], packet_ends[0][j], 4 * lengths[j]));

      // A mix on every port, whose long jobs end just after a set fills
      for (int p = 0; p < PORTS; p++) begin
        packet_sizes[p].delete();
        packet_ends[p].delete();
        drain_stall[p] = 10 * p;
        for (int j = 0; j < 9; j++) begin
          k = (j + p) % 9;
          model_job(p, new_job(p, mix_hops[k], mix_lengths[k]));
        end
        up_enable[p] = 1;
      end
      $display("[%0t] packets: nine jobs of 3 to 70 flits on every port", $time);
      wait_idle(20000, "job mix");
      for (int p = 0; p < PORTS; p++) begin
        full = 0;
        for (int i = 0; i < packet_sizes[p].size(); i++) if (packet_sizes[p][i] == 256) full++;
        $display("  port %0d: %0d DRAIN packets, %0d of 256 words", p, packet_sizes[p].size(), full);
        drain_stall[p] = 0;
        check_counters(p, 0, 0, 0);
      end
    endtask

    static task test_counters();
      job_t job;
      int sent_before [PORTS];
      int flits_before [PORTS];
      int jobs_before [PORTS];
      int count;

      // Count a CRC error and a sequence error on every port
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_MIDDLE, 6);
        job.crc_error_at = '{2};
        model_job(p, job);
        job = new_job(p, HOP_MIDDLE, 6);
        job.bad_index_at = 3;
        job.error_at = 3;
        model_job(p, job);
        up_enable[p] = 1;
      end
      $display("[%0t] counters: a CRC error and a sequence error on every port", $time);
      wait_idle(6000, "jobs with errors");

      // Drop downstream ready in a first-hop job, so that flits are dropped at the buffer
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_FIRST, 40);
        job.lenient = 1;
        model_job(p, job);
        model_job(p, new_job(p, HOP_FIRST, 6));
        sent_before[p] = down_received[p];
      end
      for (int p = 0; p < PORTS; p++) wait (down_received[p] >= sent_before[p] + 10);
      $display("[%0t] counters: downstream ready low for 64 cycles on every port", $time);
      for (int p = 0; p < PORTS; p++) down_ready_hold[p] = 1;
      wait_core(64);
      for (int p = 0; p < PORTS; p++) down_ready_hold[p] = 0;
      wait_idle(10000, "jobs after the ready drop");

      // Lose one alignment word on an idle link
      for (int p = 0; p < PORTS; p++) begin
        wait (up_word_count[p] % WORDS_PER_PERIOD == 60);
        up_break_align[p][(p + 1) % 4] = 1;
      end
      $display("[%0t] counters: alignment word lost on one lane of every port", $time);
      #(LINK_PERIOD * WORDS_PER_PERIOD * 2);
      for (int p = 0; p < PORTS; p++) wait_ready(p, 2000);

      // Every cleared counter holds an event
      for (int p = 0; p < PORTS; p++) begin
        expect_register(p, ADDR_CRC_ERRORS, 64'hFFFF_FFFF, 64'd1, "CRC_ERRORS");
        expect_register(p, ADDR_SEQ_ERRORS, 64'hFFFF_FFFF, 64'd1, "SEQ_ERRORS");
        read_counter(p, ADDR_ALIGN_ERRORS, count);
        $display("  port %0d ALIGN_ERRORS = %0d", p, count);
        if (count == 0) fail($sformatf("port %0d counted no alignment error", p));
        read_counter(p, ADDR_TX_DROPPED, count);
        $display("  port %0d TX_DROPPED = %0d", p, count);
        if (count == 0) fail($sformatf("port %0d dropped no flit with downstream ready low", p));
        read_counter(p, ADDR_JOBS_DONE, jobs_before[p]);
        read_counter(p, ADDR_FLITS_ISSUED, flits_before[p]);
      end

      // Clear, with the read right behind the write on the fill channel
      $display("[%0t] counters: CONTROL write of 3, then the counters", $time);
      for (int p = 0; p < PORTS; p++) begin
        cfg_write(p, ADDR_CONTROL, 128'h3);
        expect_register(p, ADDR_CRC_ERRORS, 64'hFFFF_FFFF, 64'd0, "CRC_ERRORS after clearing");
        expect_register(p, ADDR_ALIGN_ERRORS, 64'hFFFF_FFFF, 64'd0, "ALIGN_ERRORS after clearing");
        expect_register(p, ADDR_SEQ_ERRORS, 64'hFFFF_FFFF, 64'd0, "SEQ_ERRORS after clearing");
        expect_register(p, ADDR_TX_DROPPED, 64'hFFFF_FFFF, 64'd0, "TX_DROPPED after clearing");
        expect_register(p, ADDR_CONTROL, 64'h3, 64'h1, "CONTROL after clearing");
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'(jobs_before[p]), "JOBS_DONE kept");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'(flits_before[p]), "FLITS_ISSUED kept");
      end

      // Count again from zero
      for (int p = 0; p < PORTS; p++) begin
        job = new_job(p, HOP_MIDDLE, 4);
        job.crc_error_at = '{1};
        model_job(p, job);
      end
      wait_idle(4000, "jobs after clearing");
      for (int p = 0; p < PORTS; p++) check_counters(p, 1, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // Link restarts seen by the downstream's own framing
    // ------------------------------------------------------------------
    // Wait for the next alignment word on a port's lanes, as they leave the port
    static task wait_align_sent(input int p);
      int edges;
      edges = 0;
      do begin
        @(posedge tx_clk[p]);
        #(10);
        edges++;
      end while (tx_data[p][0] !== ALIGN_WORD && edges < 4 * WORDS_PER_PERIOD);
      if (edges >= 4 * WORDS_PER_PERIOD) fail($sformatf("port %0d sent no alignment word in %0d words", p, edges));
    endtask

    // Hold a port's transmit reset low for a number of transmit cycles
    static task hold_tx_reset(input int p, input int cycles);
      tx_rst_n[p] = 0;
      repeat (cycles) @(posedge tx_clk[p]);
      #(400);
      tx_rst_n[p] = 1;
    endtask

    // Wait until the downstream of port p has taken some flits
    static task wait_taken(input int p, input int count, input int limit_ns, input string what);
      longint deadline;
      int start;
      start = down_received[p];
      deadline = $time + longint'(limit_ns) * 1000;
      while (down_received[p] < start + count && $time < deadline) wait_core(4);
      if (down_received[p] < start + count)
        fail($sformatf("port %0d: downstream took %0d of %0d flits %s within %0d ns", p, down_received[p] - start,
                       count, what, limit_ns));
    endtask

    static task restart_transmit_port(input int p);
      for (int k = 0; k < 8; k++) begin
        wait_taken(p, 4, 3000, "after the last restart");
        wait_align_sent(p);
        hold_tx_reset(p, 34 + (k + 3 * p) % 8);
        if (verbose) $display("[%0t] port %0d transmit reset %0d released", $time, p, k);
      end
      wait_taken(p, 4, 3000, "after the eighth restart");
    endtask

    // Eight transmit resets of 34 to 41 cycles in a long first-hop job, each just after an
    // alignment word, so that the zero words miss the downstream's next alignment slot
    static task restart_transmit();
      job_t job;
      int dropped_before [PORTS];
      int dropped;
      int skipped_before [PORTS];
      int errors_before [PORTS];
      int locks_before [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_TX_DROPPED, dropped_before[p]);
        skipped_before[p] = down_skipped[p];
        errors_before[p] = down_align_errors[p];
        locks_before[p] = down_locks[p];
        job = new_job(p, HOP_FIRST, 900);
        job.lenient = 1;
        model_job(p, job);
      end
      $display("[%0t] restart: eight transmit resets of 34 to 41 cycles in a first-hop job on every port", $time);
      fork
        restart_transmit_port(0);
        restart_transmit_port(1);
        restart_transmit_port(2);
        restart_transmit_port(3);
      join
      wait_idle(20000, "first-hop jobs across transmit resets");
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_TX_DROPPED, dropped);
        $display("  port %0d: TX_DROPPED %0d, %0d flits missing downstream (%0d cut), %0d lost locks, %0d flushed, queue at most %0d",
                 p, dropped - dropped_before[p], down_skipped[p] - skipped_before[p], down_cut[p],
                 down_align_errors[p] - errors_before[p], down_flushed[p], down_most_queued[p]);
        if (dropped - dropped_before[p] != down_skipped[p] - skipped_before[p])
          fail($sformatf("port %0d counted %0d dropped flits, but %0d did not reach its downstream whole", p,
                         dropped - dropped_before[p], down_skipped[p] - skipped_before[p]));
        if (down_align_errors[p] - errors_before[p] != 8 || down_locks[p] - locks_before[p] != 8)
          fail($sformatf("port %0d downstream failed %0d alignment checks and locked %0d times over eight transmit resets",
                         p, down_align_errors[p] - errors_before[p], down_locks[p] - locks_before[p]));
      end
    endtask

    // A core reset while every downstream holds 2 to 10 flits of the port's last first-hop
    // job, stalled but ready, with the next job written before the release
    static task restart_core(input int cycles);
      int held [PORTS];
      int flushed_before [PORTS];
      int errors_before [PORTS];
      longint deadline;
      bit waiting;
      for (int p = 0; p < PORTS; p++) begin
        held[p] = 2 + (3 * p + cycles) % 9;
        down_credit_hold[p] = 1;
        model_job(p, new_job(p, HOP_FIRST, held[p]));
      end
      wait_idle(6000, "first-hop jobs before the core reset");
      for (int p = 0; p < PORTS; p++) begin
        if (down_outstanding[p] != held[p] || tx_credit_gen[p][1] !== 1'b1)
          fail($sformatf("port %0d downstream holds %0d flits, ready %b, before the core reset", p, down_outstanding[p],
                         tx_credit_gen[p][1]));
        flushed_before[p] = down_flushed[p];
        errors_before[p] = down_align_errors[p];
      end
      $display("[%0t] restart: core reset of %0d cycles with %0d %0d %0d %0d flits held downstream", $time, cycles,
               held[0], held[1], held[2], held[3]);

      @(negedge core_clk);
      core_rst_n = 0;
      clear_scoreboard();
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 1;
        fill_valid[p] = 0;
      end
      repeat (cycles / 2) @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        cfg_write(p, ADDR_CONTROL, 128'h1);
        model_job(p, new_job(p, HOP_FIRST, CREDITS - 1));
      end
      repeat (cycles - cycles / 2) @(negedge core_clk);
      core_rst_n = 1;
      for (int p = 0; p < PORTS; p++) begin
        quiet[p] = 0;
        drain_restart(p);
      end

      // The new jobs fit the downstream queues only if the held flits were given up
      deadline = $time + 4000 * 1000;
      do begin
        wait_core(8);
        waiting = 0;
        for (int p = 0; p < PORTS; p++) if (down_outstanding[p] < CREDITS - 1) waiting = 1;
      end while (waiting && $time < deadline);
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d downstream: %0d flits flushed, %0d queued, %0d lost locks", p, down_flushed[p] - flushed_before[p],
                 down_outstanding[p], down_align_errors[p] - errors_before[p]);
        if (down_outstanding[p] != CREDITS - 1)
          fail($sformatf("port %0d downstream queued %0d flits of the job after the core reset", p, down_outstanding[p]));
        if (down_flushed[p] - flushed_before[p] != held[p])
          fail($sformatf("port %0d downstream gave up %0d of its %0d held flits at the restart", p,
                         down_flushed[p] - flushed_before[p], held[p]));
        down_credit_hold[p] = 0;
      end
      wait_idle(6000, "jobs after the core reset");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, -1, 0);
    endtask

    // Receive resets on port 0: one while a first-hop job issues, which reads no flit and must
    // end clean, and one while a middle-hop job waits for its sixth flit, which must end that
    // job with an error
    static task restart_receive();
      job_t job;
      int kept;
      int sequence_before;
      int sequence_after;
      read_counter(0, ADDR_SEQ_ERRORS, sequence_before);

      // Reset the receive side in the middle of a first-hop job
      model_job(0, new_job(0, HOP_FIRST, 40));
      $display("[%0t] restart: receive reset on port 0 in a first-hop job", $time);
      wait_taken(0, 4, 3000, "of the first-hop job");
      link_reset(0, 0, 700);
      wait_ready(0, 2000);
      wait_idle(6000, "first-hop job across a receive reset");
      read_counter(0, ADDR_SEQ_ERRORS, sequence_after);
      $display("  port 0: SEQ_ERRORS %0d -> %0d", sequence_before, sequence_after);
      if (sequence_after != sequence_before)
        fail("port 0 counted a sequence error for a first-hop job across a receive reset");

      // Send only the first five flits of a middle-hop job
      sequence_before = sequence_after;
      kept = up_queue[0].size() + 5;
      job = new_job(0, HOP_MIDDLE, 12);
      job.error_at = 5;
      model_job(0, job);
      while (up_queue[0].size() > kept) begin
        void'(up_queue[0].pop_back());
        void'(up_queue_index[0].pop_back());
        void'(up_queue_name[0].pop_back());
      end
      up_enable[0] = 1;
      $display("[%0t] restart: receive reset on port 0 with a middle-hop job waiting for its sixth flit", $time);
      wait_taken(0, 5, 3000, "before the receive reset");
      link_reset(0, 0, 300);
      wait_ready(0, 2000);
      wait_idle(6000, "middle-hop job across a receive reset");
      read_counter(0, ADDR_SEQ_ERRORS, sequence_after);
      $display("  port 0: SEQ_ERRORS %0d -> %0d", sequence_before, sequence_after);
      if (sequence_after != sequence_before + 1)
        fail($sformatf("port 0 counted %0d sequence errors for a middle-hop job ended by a receive reset",
                       sequence_after - sequence_before));

      // Check the link with a clean middle-hop job
      model_job(0, new_job(0, HOP_MIDDLE, 8));
      wait_idle(6000, "middle-hop job after the receive resets");
      check_counters(0, 0, -1, sequence_after);
    endtask

    static task test_restart();
      restart_transmit();
      restart_core(64);
      restart_core(94);

      // Later jobs are clean
      for (int p = 0; p < PORTS; p++) model_job(p, new_job(p, HOP_FIRST, CREDITS - 1));
      wait_idle(6000, "jobs after the restarts");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, -1, 0);
        expect_register(p, ADDR_STATUS, 64'hFF_FF02, 64'h08_0C02, "STATUS after the restarts");
      end

      restart_receive();
    endtask

    // ------------------------------------------------------------------
    // Lost locks with queued or dropped flits, and a slow upstream after a lost lock
    // ------------------------------------------------------------------
    // Wait until the upstream model of port p has sent a number of flits since a count
    static task wait_sent(input int p, input int from, input int count, input int limit_ns, input string what);
      longint deadline;
      deadline = $time + longint'(limit_ns) * 1000;
      while (up_sent[p] < from + count && $time < deadline) wait_core(4);
      if (up_sent[p] < from + count)
        fail($sformatf("port %0d: upstream sent %0d of %0d flits %s within %0d ns", p, up_sent[p] - from, count, what, limit_ns));
    endtask

    // Break the next alignment word on every lane of port p's link, and wait for the relock
    static task lose_lock(input int p);
      for (int l = 0; l < 4; l++) up_break_align[p][l] = 1;
      wait_ready_low(p, 1000);
      wait_ready(p, 1000);
      $display("[%0t] port %0d lost its lock on a broken alignment word and locked again", $time, p);
    endtask

    // Middle-hop jobs P and J of 2 flits, described and staged with issue off. P#0, P#1 and J#0
    // wait in the receive queue when the port loses its lock, and J#1 comes after the relock.
    // Both numbers have bit 15 and bits 11 to 4 set, so that every bit of the last queued flit's
    // job number that is 1 must reach the logic that settles the losses at J.
    static task lost_queue_port(input int p);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      int sent_before;
      first_job = new_job(p, HOP_MIDDLE, 2);
      second_job = new_job(p, HOP_MIDDLE, 2);
      first_job.id |= 16'h8FF0;
      second_job.id |= 16'h8FF0;
      for (int index = 0; index < 2; index++) begin
        first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
        second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      end

      // Both jobs lost flits at the restart, so each sends its two flits poisoned
      first_job.error_at = 0;
      second_job.error_at = 0;

      // Describe and stage both jobs with issue off
      cfg_write(p, ADDR_CONTROL, 128'h0);
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      wait_fill_empty(p);

      // Queue P#0, P#1 and J#0
      sent_before = up_sent[p];
      for (int index = 0; index < 2; index++) begin
        upstream_push(p, first_flits[index], index);
      end
      upstream_push(p, second_flits[0], 0);
      up_enable[p] = 1;
      wait_sent(p, sent_before, 3, 2000, "of P and J");
      wait_core(40);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0300_0010, "STATUS with P#0, P#1 and J#0 queued");

      // Lose the lock, then send J#1 and turn issue on
      lose_lock(p);
      sent_before = up_sent[p];
      upstream_push(p, second_flits[1], 1);
      wait_sent(p, sent_before, 1, 2000, "after the relock");
      wait_core(40);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0100_0010, "STATUS with J#1 queued after the relock");
      $display("[%0t] lostqueue: port %0d turns issue on with jobs %h and %h pending", $time, p, first_job.id, second_job.id);
      cfg_write(p, ADDR_CONTROL, 128'h1);
    endtask

    // Describe clean middle-hop job K once P and J have ended, and send its flits 1 us after its
    // staging words are in. The losses were settled at J, so K must wait for them.
    static task lost_queue_clean(input int p);
      job_t job;
      int words_before;
      job = new_job(p, HOP_MIDDLE, 2);
      up_enable[p] = 0;
      model_job(p, job);
      wait_fill_empty(p);
      words_before = drain_words[p];
      $display("[%0t] lostqueue: port %0d job %h staged after P and J, its flits follow in 1 us", $time, p, job.id);
      #(1_000_000);
      if (drain_words[p] != words_before)
        fail($sformatf("port %0d drained %0d words of job %h before its flits came", p, drain_words[p] - words_before, job.id));
      expect_register(p, ADDR_STATUS, 64'h3C, 64'h08, "STATUS with K pending before its flits");
      up_enable[p] = 1;
    endtask

    // Run P and J on every port. Both must end with an error, and J#1 must return its credit.
    // Clean job K follows them and must complete.
    static task test_lostqueue();
      int count;
      $display("[%0t] lostqueue: lost lock with flits of two waiting jobs queued, on every port", $time);
      fork
        lost_queue_port(0);
        lost_queue_port(1);
        lost_queue_port(2);
        lost_queue_port(3);
      join
      wait_idle(6000, "jobs P and J after the lost lock");

      // The planned error drain words and poisoned flits are checked as they come
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 1) fail($sformatf("port %0d returned %0d credits for J#1, the one flit that left its queue", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 1, 2);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd0, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end

      // Run K on every port
      fork
        lost_queue_clean(0);
        lost_queue_clean(1);
        lost_queue_clean(2);
        lost_queue_clean(3);
      join
      wait_idle(4000, "jobs K after P and J");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        if (count != 3) fail($sformatf("port %0d returned %0d credits for J#1 and the 2 flits of K", p, count));
        check_counters(p, 0, 1, 2);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd2, "FLITS_ISSUED");
      end
    endtask

    // Middle-hop jobs P and K of 2 flits, described and staged with issue off. P#0 and P#1 wait
    // in the receive queue, P#1 with bit 14 of its job number flipped, so that its CRC fails and
    // it names no pending job. The port then loses its lock, and K's flits come 2 us after the
    // relock.
    static task lost_crc_port(input int p);
      job_t first_job;
      job_t second_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      logic [639:0] damaged;
      int sent_before;
      first_job = new_job(p, HOP_MIDDLE, 2);
      second_job = new_job(p, HOP_MIDDLE, 2);
      for (int index = 0; index < 2; index++) begin
        first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
        second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      end
      first_job.error_at = 0;

      // Describe and stage both jobs with issue off
      cfg_write(p, ADDR_CONTROL, 128'h0);
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      wait_fill_empty(p);

      // Queue P#0 and the damaged P#1
      damaged = first_flits[1];
      damaged[22] = ~damaged[22];
      sent_before = up_sent[p];
      upstream_push(p, first_flits[0], 0);
      upstream_push_damaged(p, damaged, 1, first_flits[1]);
      up_enable[p] = 1;
      wait_sent(p, sent_before, 2, 2000, "of P");
      wait_core(40);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0200_0010, "STATUS with P#0 and P#1 queued");

      // Lose the lock and turn issue on
      lose_lock(p);
      cfg_write(p, ADDR_CONTROL, 128'h1);
      #(2_000_000);

      // K still waits, with P ended
      expect_register(p, ADDR_SEQ_ERRORS, 64'hFFFF_FFFF, 64'd1, "SEQ_ERRORS before K's flits");
      expect_register(p, ADDR_STATUS, 64'h3C, 64'h08, "STATUS with K pending before its flits");
      $display("[%0t] lostcrc: port %0d sends the flits of job %h", $time, p, second_job.id);
      foreach (second_flits[index]) begin
        upstream_push(p, second_flits[index], index);
      end
    endtask

    // Run P and K on every port. The restart took a flit whose CRC failed, so its header names no
    // job: the loss is settled at P's check, and K must complete.
    static task test_lostcrc();
      int count;
      $display("[%0t] lostcrc: lost lock with a CRC-failed flit last in the queue, on every port", $time);
      fork
        lost_crc_port(0);
        lost_crc_port(1);
        lost_crc_port(2);
        lost_crc_port(3);
      join
      wait_idle(4000, "jobs P and K after the lost lock");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for the 2 flits of K", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 1, 1);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd2, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd2, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // Middle-hop jobs P of 3 flits and J of 2, described and staged. P#0 and P#1 issue, and the
    // next alignment word then arrives broken on every lane with P#2, J#0 and J#1 right behind
    // it, the last flits on the link. The receiver drops all three while it searches, so P ends
    // at the restart and J at its check once the deskew has locked again. Clean job K is
    // described after that, and its flits come 1 us after its staging words.
    static task lost_search_port(input int p);
      job_t first_job;
      job_t second_job;
      job_t third_job;
      logic [639:0] first_flits[$];
      logic [639:0] second_flits[$];
      logic [639:0] out_flits[$];
      int errors_before;
      int waited;
      longint relock_time;
      first_job = new_job(p, HOP_MIDDLE, 3);
      second_job = new_job(p, HOP_MIDDLE, 2);
      for (int index = 0; index < 3; index++) first_flits.push_back(bench_stimulus::incoming_flit(first_job, index));
      for (int index = 0; index < 2; index++) second_flits.push_back(bench_stimulus::incoming_flit(second_job, index));
      first_job.error_at = 2;
      second_job.error_at = 0;
      plan_job(p, first_job, first_flits, out_flits);
      plan_job(p, second_job, second_flits, out_flits);
      errors_before = error_words[p];

      // Send P#0 and P#1 and let them issue
      for (int index = 0; index < 2; index++) begin
        upstream_push(p, first_flits[index], index);
      end
      up_enable[p] = 1;
      wait_toggles(p, 2, 4000, "P#0 and P#1");
      wait_core(20);
      if (error_words[p] != errors_before) fail($sformatf("port %0d ended job %h before the restart", p, first_job.id));

      // Break the next alignment word on every lane, and send P#2, J#0 and J#1 in the slots after it
      for (int l = 0; l < 4; l++) up_break_align[p][l] = 1;
      while (up_break_align[p][0]) @(negedge rx_clk_gen[p][0]);
      upstream_push(p, first_flits[2], 2);
      foreach (second_flits[index]) begin
        upstream_push(p, second_flits[index], index);
      end
      while (up_queue[p].size() > 0 && up_ready[p]) @(posedge core_clk);
      if (up_queue[p].size() > 0)
        fail($sformatf("port %0d: %0d of P#2, J#0 and J#1 still unsent when ready fell", p, up_queue[p].size()));
      wait_ready_low(p, 1000);
      wait_core(100);
      if (error_words[p] != errors_before + 1)
        fail($sformatf("port %0d sent %0d error drain words while it searched, expected 1 for job %h", p,
                       error_words[p] - errors_before, first_job.id));
      wait_ready(p, 1000);
      relock_time = $time;
      $display("[%0t] lostsearch: port %0d locked again after dropping P#2, J#0 and J#1", $time, p);

      // J ends at its check once the marker names J#1, with no flit to come
      wait_marker_end(p, errors_before + 2, relock_time, 1000, second_job.id, "lostsearch");

      // Describe K and hold its flits for 1 us
      third_job = new_job(p, HOP_MIDDLE, 2);
      up_enable[p] = 0;
      model_job(p, third_job);
      wait_fill_empty(p);
      #(1_000_000);
      expect_register(p, ADDR_STATUS, 64'h3C, 64'h08, "STATUS with K pending before its flits");
      up_enable[p] = 1;
    endtask

    // Run P, J and K on every port. P and J lost flits in the search and must end with an error,
    // and K must complete.
    static task test_lostsearch();
      int count;
      $display("[%0t] lostsearch: lost lock with the last flits on the link behind the broken alignment word, on every port",
               $time);
      fork
        lost_search_port(0);
        lost_search_port(1);
        lost_search_port(2);
        lost_search_port(3);
      join
      wait_idle(4000, "jobs P, J and K after the lost lock");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 4) fail($sformatf("port %0d returned %0d credits for P#0, P#1 and the 2 flits of K", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 1, 2);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd4, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // Lose the lock on an idle link, describe middle-hop job M of 2 flits 1 us later, and send
    // its flits 5 us after its staging words are in
    static task slow_upstream_port(input int p);
      job_t job;
      int words_before;
      lose_lock(p);
      #(1_000_000);

      // Describe and stage M, holding its flits upstream
      job = new_job(p, HOP_MIDDLE, 2);
      model_job(p, job);
      wait_fill_empty(p);
      words_before = drain_words[p];
      $display("[%0t] slowupstream: port %0d job %h staged, its flits follow in 5 us", $time, p, job.id);
      #(5_000_000);

      // M still waits, with nothing drained
      check_counters(p, 0, 1, 0);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0000_0008, "STATUS with M pending before its flits");
      if (drain_words[p] != words_before)
        fail($sformatf("port %0d drained %0d words of job %h before its flits came", p, drain_words[p] - words_before, job.id));
      $display("[%0t] slowupstream: port %0d sends M#0 and M#1", $time, p);
      up_enable[p] = 1;
    endtask

    // Run M on every port. M lost nothing at the restart and must complete without an error.
    static task test_slowupstream();
      int count;
      $display("[%0t] slowupstream: idle link restart on every port, then a job whose flits come 5 us after its staging",
               $time);
      fork
        slow_upstream_port(0);
        slow_upstream_port(1);
        slow_upstream_port(2);
        slow_upstream_port(3);
      join
      wait_idle(4000, "jobs M after the slow upstream");

      // M's drain words and flit are checked as they come
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for the 2 flits of M", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 1, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd2, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // ------------------------------------------------------------------
    // Flits lost before they reach the receive queue
    // ------------------------------------------------------------------
    // Issue the next flits queued for port p's upstream into its transmit buffer and drop them
    // there, as a transmit reset of the upstream engine does. Its transmitter then sends zero
    // words for more than a whole period, with the reset's own, and ends them at the old
    // alignment slot, so that every later phase keeps the framing.
    static task upstream_transmit_reset(input int p, input int count);
      int words;
      @(posedge rx_clk_gen[p][0]);
      #(1);
      repeat (count) begin
        void'(up_queue[p].pop_front());
        void'(up_queue_index[p].pop_front());
        up_named[p] = up_queue_name[p].pop_front();
        up_named_valid[p] = 1;
      end
      up_credits[p] = 0;
      up_restarting[p] = 1;
      words = (WORDS_PER_PERIOD - up_word_count[p] % WORDS_PER_PERIOD) % WORDS_PER_PERIOD;
      while (words < WORDS_PER_PERIOD + 32) words += WORDS_PER_PERIOD;
      up_blank_words[p] = words;
    endtask

    // Run clean middle-hop job A of 2 flits, so that the port has kept a flit since its core
    // reset and will use a marker, then describe and stage middle-hop job J of 2 flits, whose
    // flits are planned poisoned
    static task drop_setup(input int p, output job_t lost_job, output logic [639:0] lost_flits[$]);
      logic [639:0] out_flits[$];
      model_job(p, new_job(p, HOP_MIDDLE, 2));
      up_enable[p] = 1;
      wait_toggles(p, 2, 4000, "A#0 and A#1");
      wait_fill_empty(p);
      up_enable[p] = 0;
      lost_job = new_job(p, HOP_MIDDLE, 2);
      lost_flits.delete();
      for (int index = 0; index < 2; index++) lost_flits.push_back(bench_stimulus::incoming_flit(lost_job, index));
      lost_job.error_at = 0;
      plan_job(p, lost_job, lost_flits, out_flits);
      wait_fill_empty(p);
      wait_core(100);
      expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0000_0008, "STATUS with J pending");
    endtask

    // Check what A, J and clean job K left on every port once idle
    static task drop_results(input int align);
      int count;
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits, %0d markers sent", p, count, up_credits[p],
                 up_markers[p]);
        if (count != 4) fail($sformatf("port %0d returned %0d credits for the 2 flits of A and the 2 of K", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, align, 1);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd3, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd4, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // The upstream issues J#0 and J#1 and drops both at its own transmit reset. The port sees
    // zero words, loses its lock and locks again, and the upstream's marker then names J#1, so J
    // must end with an error and send both flits poisoned. Clean job K follows.
    static task tx_drop_port(input int p);
      job_t lost_job;
      logic [639:0] lost_flits[$];
      longint relock_time;
      int errors_before;
      drop_setup(p, lost_job, lost_flits);
      errors_before = error_words[p];
      foreach (lost_flits[index]) upstream_push(p, lost_flits[index], index);
      upstream_transmit_reset(p, 2);
      $display("[%0t] txdrop: port %0d upstream dropped J#0 and J#1 of job %h at its transmit reset", $time, p, lost_job.id);
      wait_ready_low(p, 2000);
      wait_ready(p, 2000);
      relock_time = $time;
      wait_marker_end(p, errors_before + 1, relock_time, 4000, lost_job.id, "txdrop");
      model_job(p, new_job(p, HOP_MIDDLE, 2));
      up_enable[p] = 1;
    endtask

    static task test_txdrop();
      $display("[%0t] txdrop: flits of a waiting job dropped at the upstream's transmit reset, on every port", $time);
      fork
        tx_drop_port(0);
        tx_drop_port(1);
        tx_drop_port(2);
        tx_drop_port(3);
      join
      wait_idle(4000, "jobs J and K after the upstream transmit reset");
      drop_results(1);
    endtask

    // The port's receive reset, of the minimum length, begins as the upstream issues J#0, so
    // that J#0 and J#1 reach the link while the receive path is in reset. After the relock the
    // upstream's marker names J#1, so J must end with an error. Clean job K follows.
    static task rx_drop_port(input int p);
      job_t lost_job;
      logic [639:0] lost_flits[$];
      longint relock_time;
      int errors_before;
      int sent_before;
      drop_setup(p, lost_job, lost_flits);
      errors_before = error_words[p];
      sent_before = up_sent[p];
      foreach (lost_flits[index]) upstream_push(p, lost_flits[index], index);

      // Release J early in a period, so that no alignment word parts its two flits, and start the
      // reset as J#0 issues
      wait (up_word_count[p] % WORDS_PER_PERIOD == 8);
      up_enable[p] = 1;
      wait (up_sent[p] > sent_before);
      rx_rst_n[p] = 0;
      repeat (32) @(posedge rx_clk_gen[p][0]);
      rx_rst_n[p] = 1;
      $display("[%0t] rxdrop: port %0d receive reset over J#0 and J#1 of job %h, %0d of them sent", $time, p, lost_job.id,
               up_sent[p] - sent_before);
      if (up_sent[p] != sent_before + 2)
        fail($sformatf("port %0d upstream sent %0d of J's 2 flits before the receive reset dropped ready", p,
                       up_sent[p] - sent_before));
      wait_ready(p, 2000);
      relock_time = $time;
      wait_marker_end(p, errors_before + 1, relock_time, 4000, lost_job.id, "rxdrop");
      model_job(p, new_job(p, HOP_MIDDLE, 2));
    endtask

    static task test_rxdrop();
      $display("[%0t] rxdrop: flits of a waiting job on the link during a receive reset, on every port", $time);
      fork
        rx_drop_port(0);
        rx_drop_port(1);
        rx_drop_port(2);
        rx_drop_port(3);
      join
      wait_idle(4000, "jobs J and K after the receive reset");
      drop_results(-1);
    endtask

    // Run clean middle-hop job A of 2 flits, so that the port uses the next marker, then let the
    // upstream issue both flits of middle-hop job M and drop them at its transmit reset before
    // M is described. The marker after the relock names M#1, so the losses reach up to M.
    static task reset_loss_port(input int p, output logic [15:0] lost_id);
      job_t lost_job;
      longint relock_time;
      int waited;
      model_job(p, new_job(p, HOP_MIDDLE, 2));
      up_enable[p] = 1;
      wait_toggles(p, 2, 4000, "A#0 and A#1");
      wait_fill_empty(p);
      up_enable[p] = 0;
      lost_job = new_job(p, HOP_MIDDLE, 2);
      lost_id = lost_job.id;
      for (int index = 0; index < 2; index++) upstream_push(p, bench_stimulus::incoming_flit(lost_job, index), index);
      upstream_transmit_reset(p, 2);
      $display("[%0t] resetloss: port %0d upstream dropped M#0 and M#1 of job %h, which has no descriptor", $time, p,
               lost_job.id);
      wait_ready_low(p, 2000);
      wait_ready(p, 2000);
      relock_time = $time;

      // Wait for the marker, then give the port time to take it
      waited = 0;
      while (up_marker_time[p] < relock_time && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      if (up_marker_time[p] < relock_time) fail($sformatf("port %0d upstream sent no marker after the relock", p));
      wait_core(200);
    endtask

    // Describe clean middle-hop job K after the core reset and send its flits 1 us after its
    // staging words are in. The reset cleared the losses that the marker set, so K must wait
    // for its flits and complete.
    static task reset_loss_clean(input int p);
      job_t job;
      int words_before;
      job = new_job(p, HOP_MIDDLE, 2);
      up_enable[p] = 0;
      model_job(p, job);
      wait_fill_empty(p);
      words_before = drain_words[p];
      $display("[%0t] resetloss: port %0d job %h staged after the core reset, its flits follow in 1 us", $time, p, job.id);
      #(1_000_000);
      if (drain_words[p] != words_before)
        fail($sformatf("port %0d drained %0d words of job %h before its flits came", p, drain_words[p] - words_before, job.id));
      expect_register(p, ADDR_STATUS, 64'h3C, 64'h08, "STATUS with K pending before its flits");
      up_enable[p] = 1;
    endtask

    // Set losses up to a job with no descriptor on every port, reset the core, and run K
    static task test_resetloss();
      logic [15:0] lost_id [PORTS];
      int count;
      $display("[%0t] resetloss: losses up to an undescribed job, then a core reset, on every port", $time);
      fork
        reset_loss_port(0, lost_id[0]);
        reset_loss_port(1, lost_id[1]);
        reset_loss_port(2, lost_id[2]);
        reset_loss_port(3, lost_id[3]);
      join
      wait_idle(4000, "jobs A before the core reset");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, %0d markers sent, losses up to job %h", p, count, up_markers[p], lost_id[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for the 2 flits of A", p, count));
        check_counters(p, 0, 1, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end

      // Reset the core with the losses still open
      restore_settings();
      core_reset_all();

      // Run K on every port
      fork
        reset_loss_clean(0);
        reset_loss_clean(1);
        reset_loss_clean(2);
        reset_loss_clean(3);
      join
      wait_idle(4000, "jobs K after the core reset");
      for (int p = 0; p < PORTS; p++) begin
        count = toggle_edge[p].size();
        $display("  port %0d: %0d credit toggles, upstream holds %0d credits", p, count, up_credits[p]);
        if (count != 2) fail($sformatf("port %0d returned %0d credits for the 2 flits of K", p, count));
        if (up_credits[p] != CREDITS) fail($sformatf("port %0d upstream holds %0d credits once idle", p, up_credits[p]));
        check_counters(p, 0, 0, 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd1, "JOBS_DONE");
        expect_register(p, ADDR_FLITS_ISSUED, 64'hFFFF_FFFF, 64'd2, "FLITS_ISSUED");
        expect_register(p, ADDR_STATUS, 64'hFF00_003C, 64'h0, "STATUS pending, active and receive queue");
      end
    endtask

    // ------------------------------------------------------------------
    // Restarts in the ring
    // ------------------------------------------------------------------
    // One ring step on every port, as plan_ring_steps, with the jobs that cross the link from
    // port damaged to the next port made lenient from that hop on, and their flits on that
    // link too
    static task plan_ring_lossy(input int length, input int damaged);
      job_t job;
      logic [639:0] carried [PORTS][$];
      logic [639:0] out_flits[$];
      logic [31:0] seed_value [PORTS];
      logic [39:0] user_value [PORTS];
      int port;
      int crossing;
      for (int origin = 0; origin < PORTS; origin++) begin
        seed_value[origin] = $urandom();
        user_value[origin] = {$urandom(), 8'(origin)};
      end
      for (int step = 0; step < 3; step++) begin
        for (int origin = 0; origin < PORTS; origin++) begin
          port = (origin + step) % PORTS;
          crossing = (damaged - origin + 1 + PORTS) % PORTS;
          job = new_job(port, step, length);
          job.id = 16'(16'h0B00 + 16 * ring_round + origin);
          job.seed = seed_value[origin] ^ step;
          job.user = user_value[origin];
          job.lenient = (damaged >= 0 && crossing >= 1 && crossing <= 2 && step >= crossing);
          plan_job(port, job, carried[origin], out_flits);
          carried[origin] = out_flits;
          if (damaged >= 0 && crossing >= 1 && crossing <= 2 && step == crossing - 1)
            foreach (exp_tx[port][k]) if (exp_tx[port][k].job == job.id) exp_tx[port][k].lenient = 1;
        end
      end
      ring_round++;
    endtask

    // Wait until only lenient drain words are left, so that the next round never holds more
    // than four descriptors on a port
    static task wait_strict_done(input int limit_ns, input string what);
      longint deadline;
      bit busy;
      deadline = $time + longint'(limit_ns) * 1000;
      do begin
        wait_core(16);
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (fill_queue[p].size() > 0) busy = 1;
          foreach (exp_drain[p][k]) if (!exp_drain[p][k].lenient) busy = 1;
        end
      end while (busy && $time < deadline);
      if (busy) begin
        for (int p = 0; p < PORTS; p++)
          $display("  port %0d: %0d drain words and %0d flits outstanding, %0d fill beats left",
                   p, exp_drain[p].size(), exp_tx[p].size(), fill_queue[p].size());
        fail($sformatf("%s did not finish within %0d ns", what, limit_ns));
      end
    endtask

    // Flip one bit of one lane of the next alignment word that port p sends while the next
    // port holds at least one of its flits, counted from its credit toggles
    static task flip_align_bit(input int p, input int lane, input int position, input int taken_start,
                               input int toggles_start, output logic [15:0] held_jobs[$]);
      int held;
      int edges;
      edges = 0;
      do begin
        @(posedge tx_clk[p]);
        #(10);
        edges++;
        held = (down_received[p] - taken_start) - (toggle_edge[(p + 1) % PORTS].size() - toggles_start);
      end while ((tx_data[p][lane] !== ALIGN_WORD || held < 1) && edges < 8 * WORDS_PER_PERIOD);
      if (edges >= 8 * WORDS_PER_PERIOD) fail($sformatf("port %0d sent no alignment word while port %0d held its flits", p, (p + 1) % PORTS));
      held_jobs.delete();
      for (int k = down_taken_job[p].size() - held; k < down_taken_job[p].size(); k++)
        if (k >= 0 && !(down_taken_job[p][k] inside {held_jobs})) held_jobs.push_back(down_taken_job[p][k]);
      wire_flip[p][lane][position] = 1'b1;
      @(posedge tx_clk[p]);
      #(10);
      wire_flip[p][lane] = '0;
      $display("[%0t] port %0d alignment word sent with bit %0d of lane %0d flipped, %0d of its flits held by port %0d",
               $time, p, position, lane, held, (p + 1) % PORTS);
    endtask

    // Check that every step ended on every port, and that errors stayed on lenient jobs
    static task check_ring_rounds(input int rounds, input int restarts);
      int count;
      int errors;
      errors = 0;
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_JOBS_DONE, count);
        $display("  port %0d: %0d jobs done, %0d ended with an error, %0d flits not seen downstream", p, count,
                 drain_error_jobs[p], down_skipped[p]);
        if (count != 3 * rounds) fail($sformatf("port %0d finished %0d of %0d jobs", p, count, 3 * rounds));
        errors += drain_error_jobs[p];
      end
      expect_register(2, ADDR_ALIGN_ERRORS, 64'hFFFF_FFFF, 64'(restarts), "ALIGN_ERRORS");
      if (errors == 0) fail("no job ended with an error after a link restart");
    endtask

    static task test_ringlock();
      int taken_start;
      int toggles_start;
      logic [15:0] held_jobs[$];
      $display("[%0t] ringlock: three steps of 11 flits, one bit of an alignment word from port 1 to port 2 flipped",
               $time);
      taken_start = down_received[1];
      toggles_start = toggle_edge[2].size();

      // Start the steps half a period before an alignment word, so that it meets port 2 busy
      wait_align_sent(1);
      repeat (60) @(posedge tx_clk[1]);
      plan_ring_lossy(CREDITS - 1, 1);
      flip_align_bit(1, 2, 37, taken_start, toggles_start, held_jobs);
      wait_strict_done(20000, "ring steps across the lost lock");

      // The next steps end any job that is still waiting for flits lost on the link
      $display("[%0t] ringlock: three more steps", $time);
      plan_ring_lossy(CREDITS - 1, -1);
      wait_idle(20000, "ring steps after the lost lock");
      check_ring_rounds(2, 1);

      // The flits that port 2 held at its lost lock are gone, so their jobs end with an error there
      foreach (held_jobs[k]) begin
        if (!(held_jobs[k] inside {drain_error_ids[2]}))
          fail($sformatf("job %h lost the flits that port 2 held at its lost lock, but did not end with an error there",
                         held_jobs[k]));
        else $display("  job %h ended with an error on port 2", held_jobs[k]);
      end
    endtask

    static task test_ringreset();
      int lengths [3] = '{140, 35, 40};
      int taken_start;
      int dropped_before;
      int dropped;
      foreach (lengths[k]) begin
        $display("[%0t] ringreset: three steps of 11 flits, transmit reset of %0d cycles on port 1 in its middle hop",
                 $time, lengths[k]);
        taken_start = down_received[1];
        read_counter(1, ADDR_TX_DROPPED, dropped_before);
        plan_ring_lossy(CREDITS - 1, 1);
        wait (down_received[1] >= taken_start + CREDITS - 1 + 3);
        hold_tx_reset(1, lengths[k]);
        wait_strict_done(20000, "ring steps across the transmit reset");

        // Only flits issued before the reset can be dropped, and they hold at most C credits
        read_counter(1, ADDR_TX_DROPPED, dropped);
        $display("  port 1 dropped %0d flits in a transmit reset of %0d cycles", dropped - dropped_before, lengths[k]);
        if (dropped - dropped_before > CREDITS)
          fail($sformatf("port 1 dropped %0d flits in one transmit reset, more than its %0d credits", dropped - dropped_before,
                         CREDITS));
      end
      $display("[%0t] ringreset: three more steps", $time);
      plan_ring_lossy(CREDITS - 1, -1);
      wait_idle(20000, "ring steps after the transmit resets");
      check_ring_rounds(4, 3);
    endtask


    // ------------------------------------------------------------------
    // The last job on a link after a restart
    // ------------------------------------------------------------------
    // One reduce-scatter of four chunks, the first three of length flits and the last of
    // last_length. Chunk c starts on port (c + shift) % 4 and takes every port in turn, first
    // hop to last, and every port runs its jobs in chunk order. For chunk 3, the job on port
    // held_port ends with an error at error_at and, unless held_flits is negative, keeps its
    // staging words after its first held_flits flits back in held_fill. Its flits that port
    // lossy_port sends are lenient. The job number of chunk 3 is returned.
    static task plan_reduce_scatter(input int length, input int last_length, input int shift, input int held_port,
                                    input int held_flits, input int error_at, input int lossy_port,
                                    output logic [15:0] last_id);
      job_t job;
      logic [639:0] carried[$];
      logic [639:0] out_flits[$];
      logic [31:0] seed_value;
      logic [39:0] user_value;
      int port;
      for (int chunk = 0; chunk < 4; chunk++) begin
        carried.delete();
        seed_value = $urandom();
        user_value = {$urandom(), 8'(chunk)};
        for (int step = 0; step < 4; step++) begin
          port = (chunk + shift + step) % PORTS;
          job = new_job(port, (step == 0) ? HOP_FIRST : ((step == 3) ? HOP_LAST : HOP_MIDDLE),
                        (chunk == 3) ? last_length : length);
          job.id = 16'(16'h0D00 + 16 * ring_round + chunk);
          job.seed = seed_value ^ step;
          job.user = user_value;
          if (chunk == 3 && port == held_port) begin
            job.hold_rest = (held_flits >= 0);
            job.first_part = held_flits;
            job.error_at = error_at;
          end
          plan_job(port, job, carried, out_flits);
          if (chunk == 3 && port == lossy_port)
            foreach (exp_tx[port][k]) if (exp_tx[port][k].job == job.id) exp_tx[port][k].lenient = 1;
          carried = out_flits;
        end
        last_id = 16'(16'h0D00 + 16 * ring_round + chunk);
      end
      ring_round++;
    endtask

    // Flits of a job that port p has sent, as its downstream saw them
    static function int flits_sent(input int p, input logic [15:0] id, input int from);
      int count;
      count = 0;
      for (int k = from; k < down_taken_job[p].size(); k++) if (down_taken_job[p][k] == id) count++;
      return count;
    endfunction

    static task wait_flits_sent(input int p, input logic [15:0] id, input int from, input int count, input int limit_ns);
      longint deadline;
      deadline = $time + longint'(limit_ns) * 1000;
      while (flits_sent(p, id, from) < count && $time < deadline) wait_core(4);
      if (flits_sent(p, id, from) < count)
        fail($sformatf("port %0d sent %0d of %0d flits of job %h within %0d ns", p, flits_sent(p, id, from), count, id, limit_ns));
    endtask

    // Flip one bit on every lane of the next alignment word that port p sends
    static task flip_next_align(input int p, input int position);
      wait_align_sent(p);
      for (int l = 0; l < 4; l++) wire_flip[p][l][position] = 1'b1;
      @(posedge tx_clk[p]);
      #(10);
      for (int l = 0; l < 4; l++) wire_flip[p][l] = '0;
      $display("[%0t] port %0d alignment word sent with bit %0d flipped on every lane", $time, p, position);
    endtask

    static task release_held(input int p);
      $display("[%0t] port %0d staging words released, %0d beats", $time, p, held_fill[p].size());
      while (held_fill[p].size() > 0) fill_queue[p].push_back(held_fill[p].pop_front());
    endtask

    // Three reduce-scatters of 11-flit jobs written at once. In the last, port 2 stops after 6
    // flits of its middle hop of chunk 3 for want of staging words, and then loses its lock on
    // an alignment word from port 1. The job is the last that either link carries to port 2 or
    // from it, so no later flit can end it: port 2 must send its flits 6 to 10 poisoned, and
    // ports 3 and 0 finish their hops of it with NaN blocks.
    static task test_ringend();
      logic [15:0] id;
      int taken_start [PORTS];
      int errors [PORTS] = '{0, 0, 1, 0};
      for (int p = 0; p < PORTS; p++) taken_start[p] = down_taken_job[p].size();
      $display("[%0t] ringend: three reduce-scatters of 11-flit jobs, all written at once", $time);
      for (int round = 0; round < 3; round++) begin
        if (round < 2) plan_reduce_scatter(CREDITS - 1, CREDITS - 1, 2, -1, 0, -1, -1, id);
        else plan_reduce_scatter(CREDITS - 1, CREDITS - 1, 2, 2, 6, 6, -1, id);
      end
      wait_flits_sent(1, id, taken_start[1], CREDITS - 1, 20000);
      wait_flits_sent(2, id, taken_start[2], 6, 20000);
      wait_core(100);
      $display("[%0t] ringend: port 2 has sent 6 flits of job %h and holds the other 5 in its queue", $time, id);
      flip_next_align(1, 41);

      // The poisoned flits need no staging word, so they go before the rest of the staging words
      wait_flits_sent(2, id, taken_start[2], CREDITS - 1, 3000);
      $display("[%0t] ringend: port 2 has sent all 11 flits of job %h with its staging words still held", $time, id);
      release_held(2);
      wait_idle(20000, "reduce-scatters across the lost lock");
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, errors[p], errors[p]);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd12, "JOBS_DONE");
        expect_register(p, ADDR_TX_DROPPED, 64'hFFFF_FFFF, 64'd0, "TX_DROPPED");
      end
    endtask

    // A job whose flits a restart took ends at its check once the port has locked again and the
    // upstream's restart marker has named the losses, as soon as its first staging word is in.
    // The staging words are released during the search, so the latest of the release, the relock
    // and the marker's arrival starts the count.
    static task check_restart_end(input int p, input longint release_time, input longint relock_time,
                                  input longint marker_time, input longint ended_time);
      int cycles;
      longint start;
      if (ended_time < release_time) begin
        fail($sformatf("port %0d sent no error drain word for the job whose flits its lost lock took", p));
        return;
      end
      start = (relock_time > release_time) ? relock_time : release_time;
      if (marker_time > start) start = marker_time;
      cycles = int'((ended_time - start) / core_period);
      $display("  port %0d: error drain word %0d cycles after its staging words, its relock and the marker (%0d ns after the release, marker %0d ns after the relock)",
               p, cycles, (ended_time - release_time) / 1000, (marker_time - relock_time) / 1000);
      if (cycles > ERROR_WORD_CYCLES)
        fail($sformatf("port %0d ended the job whose flits its lost lock took %0d cycles after the release, the relock and the marker, more than %0d",
                       p, cycles, ERROR_WORD_CYCLES));
    endtask

    // Wait for a port's receive ready to fall, as its lock is lost
    static task wait_ready_low(input int p, input int limit_ns);
      longint deadline;
      deadline = $time + longint'(limit_ns) * 1000;
      while (rx_credit[p][1] !== 1'b0 && $time < deadline) wait_core(1);
      if (rx_credit[p][1] !== 1'b0) fail($sformatf("port %0d kept its receive ready for %0d ns", p, limit_ns));
    endtask

    // Jobs that lose every flit while they wait, each the last job on its link. In the first
    // round port 2's middle hop of chunk 3 holds all 11 flits in its queue, for want of staging
    // words, when it loses its lock. In the second an upstream transmit reset drops every flit
    // of port 2's last hop of chunk 3 from port 1's buffer or from port 2's queue. The last flit
    // that port 2's queue held names the job in both, so the job ends with an error as soon as
    // its first staging word is in.
    static task test_ringwait();
      logic [15:0] id;
      logic [15:0] previous_id;
      int taken_start [PORTS];
      int toggles_start;
      int last_position;
      int dropped;
      longint release_time;
      longint relock_time;
      for (int p = 0; p < PORTS; p++) taken_start[p] = down_taken_job[p].size();

      // Lost lock with the whole job queued
      $display("[%0t] ringwait: lost lock with every flit of port 2's last middle hop in its queue", $time);
      error_word_time[2] = 0;
      plan_reduce_scatter(CREDITS - 1, CREDITS - 1, 2, 2, 0, 0, -1, id);
      previous_id = id - 16'd1;
      wait_flits_sent(1, id, taken_start[1], CREDITS - 1, 20000);
      wait_flits_sent(2, previous_id, taken_start[2], CREDITS - 1, 20000);
      wait_core(100);
      flip_next_align(1, 63);
      wait_ready_low(2, 2000);
      wait_core(50);
      release_time = $time;
      release_held(2);
      wait_ready(2, 2000);
      relock_time = $time;
      wait_idle(20000, "round with the lost lock");
      check_restart_end(2, release_time, relock_time, down_marker_time[1], error_word_time[2]);
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, (p == 2) ? 1 : 0, (p == 2) ? 1 : 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd4, "JOBS_DONE");
      end

      // Transmit reset of port 1 once it has issued every flit of its last middle hop
      restore_settings();
      core_reset_all();
      $display("[%0t] ringwait: transmit reset of port 1 behind the last flit of its last middle hop", $time);
      for (int p = 0; p < PORTS; p++) taken_start[p] = down_taken_job[p].size();
      toggles_start = toggle_edge[1].size();
      error_word_time[2] = 0;
      plan_reduce_scatter(CREDITS - 1, CREDITS - 1, 0, 2, 0, 0, 1, id);
      wait_flits_sent(0, id, taken_start[0], CREDITS - 1, 20000);
      last_position = -1;
      for (int k = taken_start[0]; k < down_taken_job[0].size(); k++) if (down_taken_job[0][k] == id) last_position = k - taken_start[0];
      while (toggle_edge[1].size() - toggles_start <= last_position) wait_core(1);
      hold_tx_reset(1, 40);
      wait_ready_low(2, 2000);
      wait_core(50);
      release_time = $time;
      release_held(2);
      wait_ready(2, 2000);
      relock_time = $time;
      wait_idle(20000, "round with the transmit reset");
      check_restart_end(2, release_time, relock_time, down_marker_time[1], error_word_time[2]);
      read_counter(1, ADDR_TX_DROPPED, dropped);
      $display("  port 1: TX_DROPPED %0d, %0d flits of job %h reached port 2", dropped, flits_sent(1, id, taken_start[1]), id);

      // Some of the job's flits must have reached port 2's queue, which its lost lock empties
      if (flits_sent(1, id, taken_start[1]) == 0)
        fail($sformatf("no flit of job %h reached port 2 before the transmit reset of port 1", id));
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, (p == 2) ? 1 : 0, (p == 2) ? 1 : 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd4, "JOBS_DONE");
      end
    endtask

    // One reduce-scatter whose chunk 3 has 2 flits. Port 1's middle hop of chunk 3 is the last
    // job on the link to port 2, and port 1's transmit reset begins as that job's second flit
    // issues, so both flits are dropped before they leave port 1's transmit buffer and port 2
    // sees neither. Port 1's own marker, once port 2 has locked again, must end port 2's last
    // hop of chunk 3 with an error, and every other job completes.
    static task test_ringdrop();
      logic [15:0] id;
      int taken_start [PORTS];
      int toggles_start;
      int first_position;
      int last_position;
      int dropped;
      longint relock_time;
      for (int p = 0; p < PORTS; p++) taken_start[p] = down_taken_job[p].size();
      toggles_start = toggle_edge[1].size();
      error_word_time[2] = 0;
      $display("[%0t] ringdrop: transmit reset of port 1 as it issues the last job on its link, of 2 flits", $time);
      plan_reduce_scatter(CREDITS - 1, 2, 0, 2, -1, 0, 1, id);

      // Find the job's flits among those that port 0 sent, and wait for port 1 to issue the second
      wait_flits_sent(0, id, taken_start[0], 2, 20000);
      first_position = -1;
      last_position = -1;
      for (int k = taken_start[0]; k < down_taken_job[0].size(); k++) begin
        if (down_taken_job[0][k] != id) continue;
        if (first_position < 0) first_position = k - taken_start[0];
        last_position = k - taken_start[0];
      end
      while (toggle_edge[1].size() - toggles_start <= last_position) wait_core(1);
      $display("[%0t] ringdrop: port 1 issued the flits of job %h %0d cycles apart", $time, id,
               toggle_edge[1][toggles_start + last_position] - toggle_edge[1][toggles_start + first_position]);
      hold_tx_reset(1, 32);
      wait_ready_low(2, 2000);
      wait_ready(2, 2000);
      relock_time = $time;
      wait_idle(20000, "reduce-scatter across the transmit reset");
      check_restart_end(2, relock_time, relock_time, down_marker_time[1], error_word_time[2]);

      // Neither flit reached port 2, and both are counted as dropped
      read_counter(1, ADDR_TX_DROPPED, dropped);
      $display("  port 1: TX_DROPPED %0d, %0d flits not seen downstream, %0d flits of job %h reached port 2", dropped,
               down_skipped[1], flits_sent(1, id, taken_start[1]), id);
      if (flits_sent(1, id, taken_start[1]) != 0)
        fail($sformatf("port 1 sent %0d flits of job %h to port 2 across its transmit reset", flits_sent(1, id, taken_start[1]), id));
      if (dropped != 2 || down_skipped[1] != 2)
        fail($sformatf("port 1 counted %0d dropped flits and %0d were not seen, for the 2 flits of job %h", dropped,
                       down_skipped[1], id));
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, 0, (p == 2) ? 1 : 0, (p == 2) ? 1 : 0);
        expect_register(p, ADDR_JOBS_DONE, 64'hFFFF_FFFF, 64'd4, "JOBS_DONE");
      end
    endtask

    // ------------------------------------------------------------------
    // Search with one lane's alignment word missing
    // ------------------------------------------------------------------
    // Watch a port's receive ready and note the upstream word count at its rise and fall
    static task watch_ready(input int p, input int limit_words, output int fall_count, output int rise_count);
      int start;
      start = up_word_count[p];
      fall_count = -1;
      rise_count = -1;
      while (rise_count < 0 && up_word_count[p] < start + limit_words) begin
        @(posedge core_clk);
        if (rx_credit[p][1] === 1'b0 && fall_count < 0) fall_count = up_word_count[p];
        if (rx_credit[p][1] === 1'b1 && fall_count >= 0) rise_count = up_word_count[p];
      end
    endtask

    // Miss one lane's next alignment word, releasing the receive reset first if asked
    static task search_break(input int p, input int lane, input bit release_reset, output int broken,
                             output int fall_count, output int rise_count);
      wait (up_word_count[p] % WORDS_PER_PERIOD == 20);
      up_break_align[p][lane] = 1;
      broken = up_word_count[p] + WORDS_PER_PERIOD - 20;
      if (release_reset) rx_rst_n[p] = 1;
      watch_ready(p, 4 * WORDS_PER_PERIOD, fall_count, rise_count);
    endtask

    // Miss one lane's alignment word while locked, then another lane's in the next period, so
    // that the search right after the failed check times out
    static task search_break_twice(input int p, input int first_lane, input int second_lane, output int broken,
                                   output int fall_count, output int rise_count);
      wait (up_word_count[p] % WORDS_PER_PERIOD == 20);
      up_break_align[p][first_lane] = 1;
      broken = up_word_count[p] + WORDS_PER_PERIOD - 20;
      fork
        begin
          wait (up_word_count[p] >= broken + 20);
          up_break_align[p][second_lane] = 1;
        end
        watch_ready(p, 5 * WORDS_PER_PERIOD, fall_count, rise_count);
      join
    endtask

    // Lanes up to three words apart, and one lane's alignment word missing in the first
    // period that the search meets, from a receive reset and from a failed check
    static task test_search();
      int skews [PORTS][4] = '{'{0, 1, 2, 3}, '{3, 0, 1, 2}, '{2, 3, 0, 1}, '{1, 2, 3, 0}};
      int missing [PORTS] = '{3, 0, 1, 2};
      int align_before [PORTS];
      int align_after;
      int fall_count [PORTS];
      int rise_count [PORTS];
      int broken [PORTS];
      for (int p = 0; p < PORTS; p++) read_counter(p, ADDR_ALIGN_ERRORS, align_before[p]);

      // Set the skews with the receive paths in reset
      for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 0;
      #(LINK_PERIOD * 40);
      for (int p = 0; p < PORTS; p++) for (int l = 0; l < 4; l++) up_skew[p][l] = skews[p][l];
      #(LINK_PERIOD * 8);

      // Release each receive path just after an alignment word, with the next one missing on a lane
      $display("[%0t] search: from a receive reset, one lane's alignment word missing, lanes up to 3 words apart", $time);
      fork
        search_break(0, missing[0], 1, broken[0], fall_count[0], rise_count[0]);
        search_break(1, missing[1], 1, broken[1], fall_count[1], rise_count[1]);
        search_break(2, missing[2], 1, broken[2], fall_count[2], rise_count[2]);
        search_break(3, missing[3], 1, broken[3], fall_count[3], rise_count[3]);
      join
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_ALIGN_ERRORS, align_after);
        $display("  port %0d: ready rose %0d words after the broken alignment word, ALIGN_ERRORS %0d -> %0d", p,
                 rise_count[p] - broken[p], align_before[p], align_after);
        if (rise_count[p] < broken[p] + WORDS_PER_PERIOD || rise_count[p] > broken[p] + WORDS_PER_PERIOD + 32)
          fail($sformatf("port %0d locked %0d words after the broken alignment word, not at the next one", p,
                         rise_count[p] - broken[p]));
        if (align_after != align_before[p] + 1)
          fail($sformatf("port %0d counted %0d alignment errors for one search time-out", p, align_after - align_before[p]));
        align_before[p] = align_after;
        model_job(p, new_job(p, HOP_MIDDLE, 24));
        up_enable[p] = 1;
      end
      wait_idle(6000, "jobs after the search");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, align_before[p], 0);

      // Miss one lane's alignment word while locked: the failed check counts, the time-out after it does not
      $display("[%0t] search: after a failed check, one lane's alignment word missing", $time);
      fork
        search_break(0, missing[0], 0, broken[0], fall_count[0], rise_count[0]);
        search_break(1, missing[1], 0, broken[1], fall_count[1], rise_count[1]);
        search_break(2, missing[2], 0, broken[2], fall_count[2], rise_count[2]);
        search_break(3, missing[3], 0, broken[3], fall_count[3], rise_count[3]);
      join
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_ALIGN_ERRORS, align_after);
        $display("  port %0d: ready fell %0d and rose %0d words after the broken alignment word, ALIGN_ERRORS %0d -> %0d", p,
                 fall_count[p] - broken[p], rise_count[p] - broken[p], align_before[p], align_after);
        if (fall_count[p] < broken[p] || fall_count[p] > broken[p] + 32)
          fail($sformatf("port %0d dropped ready %0d words after the broken alignment word", p, fall_count[p] - broken[p]));
        if (rise_count[p] < broken[p] + WORDS_PER_PERIOD || rise_count[p] > broken[p] + WORDS_PER_PERIOD + 32)
          fail($sformatf("port %0d locked %0d words after the broken alignment word, not at the next one", p,
                         rise_count[p] - broken[p]));
        if (align_after != align_before[p] + 1)
          fail($sformatf("port %0d counted %0d alignment errors for one failed check", p, align_after - align_before[p]));
        model_job(p, new_job(p, HOP_MIDDLE, 24));
      end
      wait_idle(6000, "jobs after the second search");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, align_before[p] + 1, 0);

      // Miss another lane's alignment word in the search after a failed check: only the check counts
      $display("[%0t] search: after a failed check, another lane's alignment word missing in the next period", $time);
      for (int p = 0; p < PORTS; p++) read_counter(p, ADDR_ALIGN_ERRORS, align_before[p]);
      fork
        search_break_twice(0, missing[0], (missing[0] + 2) % 4, broken[0], fall_count[0], rise_count[0]);
        search_break_twice(1, missing[1], (missing[1] + 2) % 4, broken[1], fall_count[1], rise_count[1]);
        search_break_twice(2, missing[2], (missing[2] + 2) % 4, broken[2], fall_count[2], rise_count[2]);
        search_break_twice(3, missing[3], (missing[3] + 2) % 4, broken[3], fall_count[3], rise_count[3]);
      join
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_ALIGN_ERRORS, align_after);
        $display("  port %0d: ready fell %0d and rose %0d words after the broken alignment word, ALIGN_ERRORS %0d -> %0d", p,
                 fall_count[p] - broken[p], rise_count[p] - broken[p], align_before[p], align_after);
        if (fall_count[p] < broken[p] || fall_count[p] > broken[p] + 32)
          fail($sformatf("port %0d dropped ready %0d words after the broken alignment word", p, fall_count[p] - broken[p]));
        if (rise_count[p] < broken[p] + 2 * WORDS_PER_PERIOD || rise_count[p] > broken[p] + 2 * WORDS_PER_PERIOD + 32)
          fail($sformatf("port %0d locked %0d words after the broken alignment word, not two periods later", p,
                         rise_count[p] - broken[p]));
        if (align_after != align_before[p] + 1)
          fail($sformatf("port %0d counted %0d alignment errors for a failed check and the time-out after it", p,
                         align_after - align_before[p]));
        model_job(p, new_job(p, HOP_MIDDLE, 24));
      end
      wait_idle(6000, "jobs after the third search");
      for (int p = 0; p < PORTS; p++) check_counters(p, 0, align_before[p] + 1, 0);
    endtask

    // ------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------
    // The scenarios that follow a standard run's own, each after a core reset
    static task plan_phases(input string test, output string phases[$]);
      phases = '{test};
      case (test)
        "resets": begin
          phases.push_back("restart");
          phases.push_back("lostqueue");
          phases.push_back("lostcrc");
          phases.push_back("lostsearch");
          phases.push_back("slowupstream");
          phases.push_back("idlebit");
          phases.push_back("txdrop");
          phases.push_back("rxdrop");
          phases.push_back("resetloss");
        end
        "skew": phases.push_back("search");
        "errors": phases.push_back("counters");
        "backpressure": phases.push_back("packets");
        "config": begin
          phases.push_back("descriptors");
          phases.push_back("pending");
        end
        "sequence": begin
          phases.push_back("discards");
          phases.push_back("lossy");
          phases.push_back("held");
          phases.push_back("heldcrc");
          phases.push_back("heldtype");
        end
        "ring": begin
          phases.push_back("ringlock");
          phases.push_back("ringreset");
          phases.push_back("ringend");
          phases.push_back("ringwait");
          phases.push_back("ringdrop");
        end
        "workload", "hops", "numerics", "link": ;
        default: begin
          fail($sformatf("unknown test %s", test));
          phases.delete();
        end
      endcase
    endtask

    // Return the bench's knobs to their start values and clear the tallies that runs read
    static task restore_settings();
      for (int p = 0; p < PORTS; p++) begin
        up_enable[p] = 0;
        up_spacing[p] = 0;
        latency_ok[p] = 0;
        check_flit_latency[p] = 0;
        fill_gap[p] = 0;
        fill_hold[p] = 0;
        drain_stall[p] = 0;
        drain_hold[p] = 0;
        down_credit_delay[p] = 0;
        down_credit_hold[p] = 0;
        down_ready_hold[p] = 0;
        packet_rule[p] = 0;
        packet_sizes[p].delete();
        packet_ends[p].delete();
        drain_error_jobs[p] = 0;
        drain_error_ids[p].delete();
        down_skipped[p] = 0;
        down_cut[p] = 0;
        down_flushed[p] = 0;
        down_most_queued[p] = 0;
        held_fill[p].delete();
      end
    endtask

    static task run_phase(input string name);
      phase_name = name;
      phase_failures = 0;
      phase_start = $time;
      $display("[%0t] phase %s", $time, name);
      case (name)
        "workload": test_workload();
        "hops": test_hops();
        "skew": test_skew();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "config": test_config();
        "numerics": test_numerics();
        "resets": test_resets();
        "ring": test_ring();
        "link": test_link();
        "sequence": test_sequence();
        "descriptors": test_descriptors();
        "discards": test_discards();
        "packets": test_packets();
        "counters": test_counters();
        "restart": test_restart();
        "lostqueue": test_lostqueue();
        "lostcrc": test_lostcrc();
        "lostsearch": test_lostsearch();
        "slowupstream": test_slowupstream();
        "ringlock": test_ringlock();
        "ringreset": test_ringreset();
        "search": test_search();
        "pending": test_pending();
        "lossy": test_lossy();
        "ringend": test_ringend();
        "ringwait": test_ringwait();
        "held": test_held();
        "heldcrc": test_heldcrc();
        "heldtype": test_heldtype();
        "idlebit": test_idlebit();
        "txdrop": test_txdrop();
        "rxdrop": test_rxdrop();
        "resetloss": test_resetloss();
        "ringdrop": test_ringdrop();
        default: fail($sformatf("unknown phase %s", name));
      endcase

      // Nothing may be left over, and every rise of ready has had its marker
      wait_idle(2000, $sformatf("phase %s", name));
      for (int p = 0; p < PORTS; p++) begin
        if (exp_tx[p].size() != 0) fail($sformatf("port %0d: %0d expected flits never sent", p, exp_tx[p].size()));
        if (exp_drain[p].size() != 0) fail($sformatf("port %0d: %0d expected drain words never drained", p, exp_drain[p].size()));
        if (down_marker_due[p] && $time - down_rise_time[p] > 2_000_000)
          fail($sformatf("port %0d sent no restart marker in the %0d ns since its downstream ready rose", p,
                         ($time - down_rise_time[p]) / 1000));
      end
      $display("[%0t] phase %s ended, %0d failures, %0d in all", $time, name, phase_failures, failures);
    endtask

  endclass

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    real period_ns;
    string phases[$];
    string only_phase;
    bit found;
    rx_latency_max = -1000;
    flit_latency_min = 1000;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    for (int p = 0; p < PORTS; p++) begin
      fill_valid[p] = 0;
      fill_data[p] = '0;
      drain_ready[p] = 1;
      tx_credit_gen[p] = 2'b00;
      rx_rst_n[p] = 0;
      tx_rst_n[p] = 0;
      for (int l = 0; l < 4; l++) rx_data_gen[p][l] = '0;
    end
    core_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    core_period = $rtoi(period_ns * 1000.0 + 0.5);
    if (core_period < 2) core_period = 709;
    core_high = core_period / 2;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    ring_mode = (test_name == "hops" || test_name == "ring");
    $display("[%0t] test %s, seed %0d, core period %0d ps", $time, test_name, seed, core_period);

    if (test_name == "xcheck") begin
      phase_name = "xcheck";
      bench_sequence::test_xcheck();
    end else begin
      // Run the test's phases in turn, or the one that +phase names
      bench_sequence::plan_phases(test_name, phases);
      if ($value$plusargs("phase=%s", only_phase)) begin
        found = 0;
        foreach (phases[k]) if (phases[k] == only_phase) found = 1;
        phases = '{only_phase};
        if (!found) begin
          fail($sformatf("test %s has no phase %s", test_name, only_phase));
          phases.delete();
        end
      end
      phase_name = "bring-up";
      bench_sequence::bring_up();
      foreach (phases[k]) begin
        if (k > 0) begin
          phase_name = "core reset";
          bench_sequence::restore_settings();
          bench_sequence::core_reset_all();
        end
        bench_sequence::run_phase(phases[k]);
      end
    end

    finish_run();
  end

  // Port activity of port 0, printed with +verbose
  always @(posedge core_clk) begin
    if (verbose) begin
      if (fill_valid[0] && fill_ready[0] === 1'b1) $display("[%0t] p0 fill beat %h", $time, fill_data[0][31:0]);
      if (drain_valid[0] === 1'b1 && drain_ready[0]) $display("[%0t] p0 drain beat %h", $time, drain_data[0][31:0]);
      if (rx_credit[0] !== credit_seen[0]) $display("[%0t] p0 rx_credit %b", $time, rx_credit[0]);
    end
  end
  initial begin
    forever begin
      #(200000);
      if (verbose)
        $display("[%0t] p0 upstream %0d queued %0d credits, rx ready %b, %0d fill beats left, %0d flits and %0d drain words received, %0d toggles",
                 $time, up_queue[0].size(), up_credits[0], rx_credit[0][1], fill_queue[0].size(), down_received[0],
                 drain_words[0], toggle_edge[0].size());
    end
  end
  always @(posedge tx_clk[0]) begin
    if (verbose && tx_data[0][0] != 0) $display("[%0t] p0 tx words %h %h %h %h", $time, tx_data[0][0], tx_data[0][1], tx_data[0][2], tx_data[0][3]);
  end

  // Watchdog on each phase
  initial begin
    forever begin
      #(64'd1_000_000);
      if ($time - phase_start > 64'd80_000_000) begin
        $display("ERROR: watchdog, phase %s did not end within 80 us", phase_name);
        $display("BENCH FAIL (watchdog)");
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
