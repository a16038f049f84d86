// Ollerton-ECA top-level testbench

`timescale 1ns / 1ps

module ollerton_eca_tb;

  import eca_tb_pkg::*;

  // Ports
  logic clk;
  logic rst_n;
  logic lnk_rx_valid;
  logic lnk_rx_ready;
  logic [220:0] lnk_rx_data;
  logic lnk_rd_req;
  logic [7:0] lnk_rd_addr;
  logic lnk_rd_valid;
  logic [31:0] lnk_rd_data;
  logic lnk_rd_page;
  logic ctl_clk;
  logic ctl_rst_n;
  logic ctl_rx_valid;
  logic ctl_rx_ready;
  logic [7:0] ctl_rx_data;
  logic ctl_tx_valid;
  logic ctl_tx_ready;
  logic [7:0] ctl_tx_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  ollerton_eca dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rd_req   (lnk_rd_req),
    .lnk_rd_addr  (lnk_rd_addr),
    .lnk_rd_valid (lnk_rd_valid),
    .lnk_rd_data  (lnk_rd_data),
    .lnk_rd_page  (lnk_rd_page),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .ctl_rx_valid (ctl_rx_valid),
    .ctl_rx_ready (ctl_rx_ready),
    .ctl_rx_data  (ctl_rx_data),
    .ctl_tx_valid (ctl_tx_valid),
    .ctl_tx_ready (ctl_tx_ready),
    .ctl_tx_data  (ctl_tx_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string test_name;
  string case_dir;
  bit trace;
  bit keep_going;
  longint mismatches;
  int seed;
  real period_ns;
  longint clk_period_ps;
  longint clk_high_ps;
  longint ctl_phase_ps;
  bit clocks_ready;

  localparam longint CTL_PERIOD_PS = 20000;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Convert picoseconds for delays
  function automatic real ps_to_ns(longint picoseconds);
    return real'(picoseconds) / 1000.0;
  endfunction

  // Read $realtime into a real first. Verilator rounds it to whole
  // nanoseconds inside a longer expression, which would let settle_off_edges
  // move a reset onto a sampling point.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Inputs are sampled one picosecond before each rising edge and driven at
  // the falling edge. Verilator resumes a process waiting on a rising edge
  // after the design's flops have updated, so sampling there would race.
  event clk_sample;
  event ctl_sample;
  longint clk_edge;
  longint ctl_edge;
  int core_open_edges;
  int ctl_open_edges;
  longint clk_next_rise_ps;
  longint ctl_next_rise_ps;

  // Count edges since each reset release (edges 1 and 2 are closed). Count
  // here, before the sample event, because the processes that wake on that
  // event run in no fixed order and some of them read the count.
  function automatic void count_open_edges(logic reset_n, ref int open_edges);
    if (!reset_n) begin
      open_edges = 0;
    end else if (open_edges < 1000) begin
      open_edges++;
    end
  endfunction

  initial begin
    clk = 1'b0;
    clk_edge = 0;
    clk_next_rise_ps = NEVER;
    wait (clocks_ready);
    forever begin
      clk_next_rise_ps = now_ps() + (clk_period_ps - clk_high_ps);
      #(ps_to_ns(clk_period_ps - clk_high_ps - 1));
      clk_edge++;
      count_open_edges(rst_n, core_open_edges);
      ->clk_sample;
      #(ps_to_ns(1));
      clk = 1'b1;
      #(ps_to_ns(clk_high_ps));
      clk = 1'b0;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    ctl_edge = 0;
    ctl_next_rise_ps = NEVER;
    wait (clocks_ready);
    #(ps_to_ns(ctl_phase_ps));
    forever begin
      ctl_next_rise_ps = now_ps() + CTL_PERIOD_PS / 2;
      #(ps_to_ns(CTL_PERIOD_PS / 2 - 1));
      ctl_edge++;
      count_open_edges(ctl_rst_n, ctl_open_edges);
      ->ctl_sample;
      #(ps_to_ns(1));
      ctl_clk = 1'b1;
      #(ps_to_ns(CTL_PERIOD_PS / 2));
      ctl_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  longint checks_passed;
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 2_000_000;
    wait (clocks_ready);
    forever begin
      @(clk_sample);
      if (clk_edge > watchdog_cycles) begin
        bench.fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected state
  // ---------------------------------------------------------------------------

  bit m_visible;
  bit [1:0] m_valid;
  longint m_dropped;
  longint m_unknown;
  longint m_discarded;
  longint m_solves;
  bit [31:0] m_sat;
  bit [31:0] m_singular;
  bit [31:0] m_empty;
  bit m_singular_known;
  bit m_counts_known;
  int m_window_length;
  int m_loading;

  // Page contents as the readout must return them
  logic [31:0] page_word [2][WORDS];
  bit page_known [2][WORDS];
  bit page_readable [2];
  bit page_check_on;

  // Words as last read
  logic [31:0] seen_word [2][WORDS];
  int seen_page [WORDS];

  // Accumulator prediction for the open window
  longint acc_i [SUBBANDS][TERMS];
  longint acc_q [SUBBANDS][TERMS];
  bit acc_used [SUBBANDS];
  bit acc_sat [SUBBANDS];

  // ---------------------------------------------------------------------------
  // Resets and their port rules
  // ---------------------------------------------------------------------------

  bit checks_armed;
  longint core_resets;
  longint ctl_resets;

  // Outputs that a reset clears at once
  always @(negedge rst_n) begin
    if (checks_armed) begin
      core_resets++;
      #(ps_to_ns(150));
      if (!rst_n) begin
        if (lnk_rx_ready !== 1'b0) bench.fail("lnk_rx_ready not low right after rst_n fell");
        if (lnk_rd_valid !== 1'b0) bench.fail("lnk_rd_valid not low right after rst_n fell");
        if (ctl_rx_ready !== 1'b0) bench.fail("ctl_rx_ready not low right after rst_n fell");
        bench.pass_check();
      end
    end
  end

  always @(negedge ctl_rst_n) begin
    if (checks_armed) begin
      ctl_resets++;
      #(ps_to_ns(150));
      if (!ctl_rst_n) begin
        if (ctl_rx_ready !== 1'b0) bench.fail("ctl_rx_ready not low right after ctl_rst_n fell");
        if (ctl_tx_valid !== 1'b0) bench.fail("ctl_tx_valid not low right after ctl_rst_n fell");
        bench.pass_check();
      end
    end
  end

  // Check the port handshakes around each release
  always @(clk_sample) begin
    if (checks_armed) begin
      if (!rst_n && lnk_rx_ready !== 1'b0) bench.fail("lnk_rx_ready high during core reset");
      if (!rst_n && lnk_rd_valid !== 1'b0) bench.fail("lnk_rd_valid high during core reset");
      if (rst_n && core_open_edges <= 2 && lnk_rx_ready !== 1'b0) begin
        bench.fail($sformatf("lnk_rx_ready high at edge %0d after core reset release", core_open_edges));
      end
      if (rst_n && lnk_rx_ready === 1'bx) bench.fail("lnk_rx_ready unknown");
    end
  end

  always @(ctl_sample) begin
    if (checks_armed) begin
      if ((!rst_n || !ctl_rst_n) && ctl_rx_ready !== 1'b0) bench.fail("ctl_rx_ready high while a reset is asserted");
      if (ctl_rst_n && ctl_open_edges <= 2 && ctl_rx_ready !== 1'b0) begin
        bench.fail($sformatf("ctl_rx_ready high at edge %0d after controller reset release", ctl_open_edges));
      end
      if (!ctl_rst_n && ctl_tx_valid !== 1'b0) bench.fail("ctl_tx_valid high during controller reset");
      if (ctl_rst_n && ctl_open_edges <= 2 && ctl_tx_valid !== 1'b0) bench.fail("ctl_tx_valid high right after controller reset release");
      if (ctl_rst_n && (ctl_rx_ready === 1'bx || ctl_tx_valid === 1'bx)) bench.fail("controller port handshake output unknown");
    end
  end

  always @(negedge rst_n) begin
    if (bench != null) bench.model_core_reset();
  end

  // ---------------------------------------------------------------------------
  // Regressor stream
  // ---------------------------------------------------------------------------

  beat_t beat_queue [$];
  int beat_gap_chance;
  int beat_gap_max;
  bit junk_enable;
  bit pace_check;
  longint beats_accepted;
  longint queue_beats_pushed;
  longint queue_beats_accepted;
  longint junk_accepted;
  longint last_accept_edge;
  longint last_queue_accept_edge;
  longint accepted_since_core_reset;
  int run_accepts;
  longint run_last_edge;
  longint pace_intervals;
  longint pace_interval_sum;
  bit beat_is_junk;

  initial begin
    int gap;
    bit transfer;
    bit next_valid;
    beat_t next_data;
    bit next_junk;
    lnk_rx_valid = 1'b0;
    lnk_rx_data = '0;
    beat_is_junk = 1'b0;
    gap = 0;
    wait (clocks_ready);
    forever begin
      @(clk_sample);
      transfer = lnk_rx_valid && lnk_rx_ready === 1'b1;
      if (!rst_n || core_open_edges == 0) begin
        run_accepts = 0;
      end else if (!lnk_rx_valid) begin
        run_accepts = 0;
      end
      if (transfer) begin
        beats_accepted++;
        accepted_since_core_reset++;
        if (beat_is_junk) begin
          junk_accepted++;
        end else begin
          queue_beats_accepted++;
          last_queue_accept_edge = clk_edge;
        end
        if (run_accepts >= 3) begin
          pace_intervals++;
          pace_interval_sum += clk_edge - run_last_edge;
          if (pace_check && clk_edge - run_last_edge != 11) begin
            bench.fail($sformatf("beat accepted %0d cycles after the previous one with lnk_rx_valid held high (expected 11)", clk_edge - run_last_edge));
          end
        end
        run_accepts++;
        run_last_edge = clk_edge;
        last_accept_edge = clk_edge;
        if (beat_gap_max > 0 && int'($urandom_range(99, 0)) < beat_gap_chance) begin
          gap = int'($urandom_range(beat_gap_max, 1));
        end
      end
      next_valid = lnk_rx_valid;
      next_data = lnk_rx_data;
      next_junk = beat_is_junk;
      if (!lnk_rx_valid || transfer) begin
        if (gap > 0) begin
          gap--;
          next_valid = 1'b0;
        end else if (beat_queue.size() > 0) begin
          next_data = beat_queue.pop_front();
          next_valid = 1'b1;
          next_junk = 1'b0;
        end else if (junk_enable) begin
          next_data = random_beat(int'($urandom_range(31, 0)), 1500, 1500);
          next_valid = 1'b1;
          next_junk = 1'b1;
        end else begin
          next_valid = 1'b0;
        end
      end
      @(negedge clk);
      lnk_rx_valid = next_valid;
      lnk_rx_data = next_data;
      beat_is_junk = next_junk;
    end
  end

  always @(negedge rst_n) begin
    accepted_since_core_reset = 0;
  end

  // ---------------------------------------------------------------------------
  // Coefficient readout
  // ---------------------------------------------------------------------------

  typedef struct {
    longint sampled_edge;
    int address;
    bit may_flip;
    longint latest_flip_point_ps;
  } read_request_t;

  int read_script [$];
  int read_auto;
  int read_auto_subband;
  int read_auto_tap;
  int read_gap_chance;
  read_request_t read_pending [$];
  int mon_page;
  int mon_last_tap;
  bit interval_may_flip;
  longint interval_flip_point_ps;
  longint swap_deadlines [$];
  bit flip_free;
  bit hold_flip;
  longint flips_seen;
  longint reads_answered;
  longint last_flip_request_edge;
  int readout_latency;

  localparam int READ_NONE = 0;
  localparam int READ_TAP0 = 1;
  localparam int READ_BURSTS = 2;
  localparam int READ_BURSTS_GAPS = 3;
  localparam int READ_NO_FLIP_POINT = 4;
  localparam int READ_RANDOM = 5;

  initial begin
    int next_request;
    int next_address;
    lnk_rd_req = 1'b0;
    lnk_rd_addr = '0;
    wait (clocks_ready);
    forever begin
      @(clk_sample);
      next_request = 0;
      next_address = 0;
      if (read_script.size() > 0) begin
        int entry;
        entry = read_script.pop_front();
        if (entry >= 0) begin
          next_request = 1;
          next_address = entry;
        end
      end else begin
        case (read_auto)
          READ_TAP0: begin
            next_request = 1;
            next_address = int'($urandom_range(31, 0)) * 8;
          end
          READ_BURSTS, READ_BURSTS_GAPS: begin
            if (read_auto == READ_BURSTS_GAPS && int'($urandom_range(99, 0)) < read_gap_chance) begin
              next_request = 0;
            end else begin
              next_request = 1;
              next_address = read_auto_subband * 8 + read_auto_tap;
              read_auto_tap++;
              if (read_auto_tap == 8) begin
                read_auto_tap = 0;
                read_auto_subband = (read_auto_subband + 1) % SUBBANDS;
              end
            end
          end
          READ_NO_FLIP_POINT: begin
            next_request = 1;
            next_address = int'($urandom_range(31, 0)) * 8 + int'($urandom_range(6, 1));
          end
          READ_RANDOM: begin
            if (int'($urandom_range(99, 0)) >= read_gap_chance) begin
              next_request = 1;
              next_address = int'($urandom_range(255, 0));
            end
          end
          default: next_request = 0;
        endcase
      end
      @(negedge clk);
      lnk_rd_req = next_request[0];
      lnk_rd_addr = next_address[7:0];
    end
  end

  // Request-to-data timing, page flips and data of every read
  always @(clk_sample) begin
    bit open;
    open = rst_n && core_open_edges >= 3;
    if (checks_armed && rst_n) begin
      if (read_pending.size() > 0 && read_pending[0].sampled_edge + 5 == clk_edge) begin
        read_request_t request;
        int page;
        int tap;
        request = read_pending.pop_front();
        tap = request.address % 8;
        if (lnk_rd_valid !== 1'b1) begin
          bench.fail($sformatf("no lnk_rd_valid 4 cycles after the read of address %0d sampled at clk edge %0d", request.address, request.sampled_edge));
        end
        if (lnk_rd_page === 1'bx || ^lnk_rd_data === 1'bx) bench.fail("lnk_rd_page or lnk_rd_data unknown with lnk_rd_valid high");
        page = int'(lnk_rd_page);
        readout_latency = int'(clk_edge - 1 - request.sampled_edge);
        if (page != mon_page) begin
          if (!request.may_flip) begin
            bench.fail($sformatf("page flipped on a read of tap %0d (address %0d) with no flip point since the previous read", tap, request.address));
          end
          if (!flip_free && swap_deadlines.size() == 0) begin
            bench.fail($sformatf("page flipped to %0d with no swap outstanding (address %0d)", page, request.address));
          end
          if (!flip_free) void'(swap_deadlines.pop_front());
          mon_page = page;
          flips_seen++;
          last_flip_request_edge = request.sampled_edge;
        end else if (!flip_free && swap_deadlines.size() > 0 && request.latest_flip_point_ps > swap_deadlines[0]) begin
          bench.fail($sformatf("swap not applied at a flip point after it had taken effect (read of address %0d still on page %0d)", request.address, page));
        end
        if (page_check_on) begin
          if (!page_readable[page]) begin
            if (lnk_rd_data !== 32'h0) bench.fail($sformatf("read of invalid page %0d address %0d gave %08h, not zero", page, request.address, lnk_rd_data));
          end else if (page_known[page][request.address] && lnk_rd_data !== page_word[page][request.address]) begin
            if (keep_going) begin
              mismatches++;
              if (mismatches <= 300) $display("MISMATCH page %0d subband %0d tap %0d read %08h expected %08h", page, request.address / 8, tap, lnk_rd_data, page_word[page][request.address]);
            end else begin
              bench.fail($sformatf("page %0d address %0d (subband %0d tap %0d) read %08h, expected %08h", page, request.address,
                             request.address / 8, tap, lnk_rd_data, page_word[page][request.address]));
            end
          end
        end
        if (trace) $display("[%0.1f ns] read edge %0d address %0d page %0d data %08h", $realtime, request.sampled_edge, request.address, page, lnk_rd_data);
        seen_word[page][request.address] = lnk_rd_data;
        seen_page[request.address] = page;
        reads_answered++;
        bench.pass_check();
      end else if (lnk_rd_valid !== 1'b0) begin
        bench.fail("lnk_rd_valid high with no read request sampled 4 cycles before");
      end
    end
    if (open) begin
      bit flip_point;
      flip_point = 1'b0;
      if (lnk_rd_req === 1'b1) begin
        read_request_t request;
        int tap;
        tap = int'(lnk_rd_addr) % 8;
        if (tap == 0) begin
          flip_point = 1'b1;
        end
        if (flip_point) begin
          interval_flip_point_ps = now_ps();
          if (!hold_flip) interval_may_flip = 1'b1;
        end
        request.sampled_edge = clk_edge;
        request.address = int'(lnk_rd_addr);
        request.may_flip = interval_may_flip;
        request.latest_flip_point_ps = interval_flip_point_ps;
        read_pending.push_back(request);
        interval_may_flip = 1'b0;
        interval_flip_point_ps = 0;
        mon_last_tap = tap;
      end else begin
        if (mon_last_tap == 7 || mon_last_tap < 0) begin
          interval_flip_point_ps = now_ps();
          if (!hold_flip) interval_may_flip = 1'b1;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    read_pending.delete();
    swap_deadlines.delete();
    mon_page = 0;
    mon_last_tap = -1;
    interval_may_flip = 1'b0;
    interval_flip_point_ps = 0;
  end

  // ---------------------------------------------------------------------------
  // Controller port
  // ---------------------------------------------------------------------------

  logic [7:0] ctl_queue [$];
  int ctl_gap_chance;
  longint ctl_bytes_sent;
  longint ctl_last_byte_ps;
  longint ctl_last_byte_edge;
  int tx_ready_mode;
  logic [7:0] response_partial [$];
  logic [7:0] response_bytes [$];
  longint responses_done;
  int status_outstanding;
  bit ctl_lock;
  logic [7:0] tx_idle_data;

  localparam int TX_READY_HIGH = 0;
  localparam int TX_READY_RANDOM = 1;
  localparam int TX_READY_SLOW = 2;

  initial begin
    bit transfer;
    bit next_valid;
    logic [7:0] next_data;
    ctl_rx_valid = 1'b0;
    ctl_rx_data = '0;
    wait (clocks_ready);
    forever begin
      @(ctl_sample);
      transfer = ctl_rx_valid && ctl_rx_ready === 1'b1;
      if (transfer) begin
        if (trace) $display("[%0.1f ns] command byte %02h", $realtime, ctl_rx_data);
        ctl_bytes_sent++;
        ctl_last_byte_ps = now_ps();
        ctl_last_byte_edge = ctl_edge;
      end
      next_valid = ctl_rx_valid;
      next_data = ctl_rx_data;
      if (!ctl_rx_valid || transfer) begin
        if (ctl_queue.size() > 0 && !(ctl_gap_chance > 0 && int'($urandom_range(99, 0)) < ctl_gap_chance)) begin
          next_data = ctl_queue.pop_front();
          next_valid = 1'b1;
        end else begin
          next_valid = 1'b0;
        end
      end
      @(negedge ctl_clk);
      ctl_rx_valid = next_valid;
      ctl_rx_data = next_data;
    end
  end

  // The controller is reset with its port, so its queue goes too
  always @(negedge ctl_rst_n) begin
    ctl_queue.delete();
    ctl_rx_valid = 1'b0;
    tx_idle_data = 8'h00;
    response_partial.delete();
    status_outstanding = 0;
  end

  // Response bytes, framing and hold rule
  initial begin
    bit previous_valid;
    bit previous_ready;
    logic [7:0] previous_data;
    bit next_ready;
    ctl_tx_ready = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    tx_idle_data = 8'h00;
    wait (clocks_ready);
    forever begin
      @(ctl_sample);

      // Check the idle value, also during a controller reset
      if (checks_armed && ctl_tx_valid !== 1'b1 && ctl_tx_data !== tx_idle_data) begin
        bench.fail($sformatf("ctl_tx_data %02h while ctl_tx_valid is low, expected %02h (the last byte transferred, 00 after a controller reset)",
                             ctl_tx_data, tx_idle_data));
      end

      if (checks_armed && ctl_rst_n && ctl_open_edges > 1) begin
        if (previous_valid && !previous_ready && ctl_tx_valid !== 1'b1) bench.fail("ctl_tx_valid dropped before ctl_tx_ready");
        if (previous_valid && !previous_ready && ctl_tx_data !== previous_data) bench.fail("ctl_tx_data changed while waiting for ctl_tx_ready");
        if (ctl_tx_valid === 1'b1 && ctl_tx_ready) begin
          tx_idle_data = ctl_tx_data;
          response_partial.push_back(ctl_tx_data);
          if (response_partial.size() == 1) begin
            if (status_outstanding <= 0) bench.fail($sformatf("response byte %02h with no STATUS request outstanding", ctl_tx_data));
            if (ctl_tx_data !== RESPONSE_CODE) bench.fail($sformatf("response began with %02h, not %02h", ctl_tx_data, RESPONSE_CODE));
          end
          if (response_partial.size() == RESPONSE_BYTES) begin
            foreach (response_partial[i]) response_bytes.push_back(response_partial[i]);
            response_partial.delete();
            responses_done++;
            status_outstanding--;
            bench.pass_check();
          end
        end
      end
      previous_valid = ctl_tx_valid === 1'b1 && ctl_rst_n;
      previous_ready = ctl_tx_ready;
      previous_data = ctl_tx_data;
      case (tx_ready_mode)
        TX_READY_RANDOM: next_ready = $urandom_range(1, 0) == 1;
        TX_READY_SLOW: next_ready = $urandom_range(4, 0) == 0;
        default: next_ready = 1'b1;
      endcase
      @(negedge ctl_clk);
      ctl_tx_ready = next_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  longint window_last_beat_edge;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  localparam int MAX_WINDOWS = 64;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_EXPECT = MAX_WINDOWS * (WORDS + 3);

  logic [31:0] case_windows [MAX_WINDOWS + 1];
  logic [223:0] case_beats [MAX_BEATS];
  logic [31:0] case_expect [MAX_EXPECT];
  int case_window_count;
  int case_window_first [MAX_WINDOWS];
  string case_name;

  // Reference pages of the START race

  logic [31:0] race_reference [2][WORDS];
  status_t race_reference_status [2];

  // Echo of a closed-loop case, on a 2^-20 grid
  logic [63:0] case_echo [SUBBANDS * TAPS];

  // Rising-edge times of both clocks, from one sampled edge of each
  longint clk_base_edge;
  longint clk_base_ps;
  longint ctl_base_edge;
  longint ctl_base_ps;

  // START byte edge against the closing edge, in clk cycles, per window of a trial
  real launch_offsets [2][$];

  // Window close to solver launch, with margin over the plan's 35 cycles
  localparam int LAUNCH_LIMIT = 45;

  // Largest distance of a tap from the echo after the first swap and after later ones
  localparam real CONVERGED_FIRST = 6.0e-3;
  localparam real CONVERGED_LATER = 2.0e-3;

  // ---------------------------------------------------------------------------
  // Procedures
  // ---------------------------------------------------------------------------

  // The procedures live in one class so that Verilator compiles each once
  // instead of inlining it at every call.
  class eca_bench;

    // Move an asynchronous input change away from every sampling point
    task automatic settle_off_edges();
      for (int attempt = 0; attempt < 20; attempt++) begin
        longint now;
        longint clk_distance;
        longint ctl_distance;
        now = now_ps();
        clk_distance = clk_next_rise_ps - now;
        ctl_distance = ctl_next_rise_ps - now;
        if (clk_distance < 0) clk_distance = -clk_distance;
        if (ctl_distance < 0) ctl_distance = -ctl_distance;
        if (clk_distance > 80 && ctl_distance > 80 && clk_distance < clk_period_ps - 80 && ctl_distance < CTL_PERIOD_PS - 80) begin
          break;
        end
        #(ps_to_ns(170));
      end
    endtask

    function automatic void fail(string message);
      $display("BENCH FAIL %s (test %s, %0.3f ns, clk edge %0d, ctl edge %0d)", message, test_name, $realtime, clk_edge, ctl_edge);
      $error("%s", message);
      $finish;
    endfunction

    function automatic void pass_check();
      checks_passed++;
    endfunction

    function automatic void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    function automatic void predict_clear();
      for (int s = 0; s < SUBBANDS; s++) begin
        acc_used[s] = 1'b0;
        acc_sat[s] = 1'b0;
      end
    endfunction

    function automatic longint saturate_sum(longint sum, ref bit saturated);
      if (sum > 64'sd2147483647) begin
        saturated = 1'b1;
        return 64'sd2147483647;
      end
      if (sum < -64'sd2147483648) begin
        saturated = 1'b1;
        return -64'sd2147483648;
      end
      return sum;
    endfunction

    function automatic void predict_beat(beat_t beat);
      longint term_i [TERMS];
      longint term_q [TERMS];
      int s;
      bit saturated;
      s = beat_subband(beat);
      beat_terms(beat, term_i, term_q);
      saturated = acc_sat[s];
      for (int t = 0; t < TERMS; t++) begin
        if (!acc_used[s]) begin
          acc_i[s][t] = term_i[t];
          acc_q[s][t] = term_q[t];
        end else begin
          acc_i[s][t] = saturate_sum(acc_i[s][t] + term_i[t], saturated);
          acc_q[s][t] = saturate_sum(acc_q[s][t] + term_q[t], saturated);
        end
      end
      acc_used[s] = 1'b1;
      acc_sat[s] = saturated;
    endfunction

    function automatic bit [31:0] predicted_empty();
      bit [31:0] mask;
      for (int s = 0; s < SUBBANDS; s++) mask[s] = !acc_used[s];
      return mask;
    endfunction

    function automatic bit [31:0] predicted_sat();
      bit [31:0] mask;
      for (int s = 0; s < SUBBANDS; s++) mask[s] = acc_sat[s];
      return mask;
    endfunction

    // Taps that the solve must copy from the visible page
    function automatic bit [31:0] kept_subbands();
      return predicted_empty() | predicted_sat();
    endfunction

    function automatic void model_core_reset();
      m_visible = 1'b0;
      m_valid = 2'b00;
      m_dropped = 0;
      m_unknown = 0;
      m_discarded = 0;
      m_solves = 0;
      m_sat = '0;
      m_singular = '0;
      m_empty = '0;
      m_singular_known = 1'b1;
      m_window_length = RESET_WINDOW_LENGTH;
      m_loading = RESET_LOADING;
      page_readable[0] = 1'b0;
      page_readable[1] = 1'b0;
      predict_clear();
    endfunction

    task automatic core_reset_assert();
      settle_off_edges();
      rst_n = 1'b0;
    endtask

    task automatic core_reset_release();
      settle_off_edges();
      rst_n = 1'b1;
    endtask

    task automatic ctl_reset_assert();
      settle_off_edges();
      ctl_rst_n = 1'b0;
    endtask

    task automatic ctl_reset_release();
      settle_off_edges();
      ctl_rst_n = 1'b1;
    endtask

    // Queue beats for the open window and predict their sums
    task automatic push_beats(beat_t beats [$], bit predict);
      foreach (beats[i]) begin
        if (predict) predict_beat(beats[i]);
        beat_queue.push_back(beats[i]);
        queue_beats_pushed++;
      end
    endtask

    task automatic wait_beats_accepted(string where);
      longint start;
      start = clk_edge;
      while (queue_beats_accepted < queue_beats_pushed) begin
        @(clk_sample);
        if (clk_edge - (last_accept_edge > start ? last_accept_edge : start) > 2000) begin
          fail($sformatf("%s: link port took no beat for too long (%0d of %0d accepted)", where, queue_beats_accepted, queue_beats_pushed));
        end
      end
    endtask

    // A swap that the core has taken flips at the first flip point after this time
    function automatic void note_swap(longint deadline_ps);
      swap_deadlines.push_back(deadline_ps);
    endfunction

    function automatic void release_held_swaps();
      foreach (swap_deadlines[i]) begin
        if (swap_deadlines[i] == NEVER) swap_deadlines[i] = now_ps();
      end
    endfunction

    // Let the last scripted request reach the port, then wait for its data
    task automatic wait_reads_done();
      longint start;
      start = clk_edge;
      while (read_script.size() > 0) begin
        @(clk_sample);
        if (clk_edge - start > 4000) fail("read script did not drain");
      end
      repeat (2) @(clk_sample);
      while (read_pending.size() > 0) begin
        @(clk_sample);
        if (clk_edge - start > 4000) fail("reads not answered");
      end
      @(clk_sample);
    endtask

    task automatic read_all_words();
      for (int address = 0; address < WORDS; address++) read_script.push_back(address);
      wait_reads_done();
    endtask

    task automatic ctl_acquire();
      while (ctl_lock) @(ctl_sample);
      ctl_lock = 1'b1;
    endtask

    task automatic ctl_release();
      ctl_lock = 1'b0;
    endtask

    // Send bytes and wait until the port has taken the last one
    task automatic send_bytes(logic [7:0] bytes [$]);
      longint target;
      longint start;
      longint resets;
      ctl_acquire();
      target = ctl_bytes_sent + bytes.size();
      resets = ctl_resets;
      foreach (bytes[i]) ctl_queue.push_back(bytes[i]);
      start = ctl_edge;
      while (ctl_bytes_sent < target && ctl_resets == resets) begin
        @(ctl_sample);
        if (ctl_edge - start > 40 * bytes.size() + 400) begin
          fail($sformatf("controller port took no command byte for too long (%0d of %0d sent)", ctl_bytes_sent - (target - bytes.size()), bytes.size()));
        end
      end
      ctl_release();
    endtask

    task automatic cmd_set_window(int length);
      send_bytes('{OP_SET_WINDOW, length[15:8], length[7:0]});
      if (length == 0) begin
        m_discarded++;
      end else begin
        m_window_length = length;
      end
    endtask

    task automatic cmd_set_loading(int code);
      send_bytes('{OP_SET_LOADING, code[7:0]});
      m_loading = code;
    endtask

    task automatic cmd_start();
      send_bytes('{OP_START});
    endtask

    task automatic cmd_swap();
      send_bytes('{OP_SWAP});
    endtask

    // Time by which a command must have taken effect in the core
    function automatic longint command_deadline_ps();
      return ctl_last_byte_ps + 10 * CTL_PERIOD_PS + 1000;
    endfunction

    task automatic wait_command_effect();
      longint deadline;
      deadline = command_deadline_ps();
      while (now_ps() < deadline) @(clk_sample);
      @(negedge clk);
    endtask

    task automatic get_status(output status_t status);
      logic [7:0] bytes [RESPONSE_BYTES];
      longint target;
      longint start;
      target = responses_done + 1;
      status_outstanding++;
      send_bytes('{OP_STATUS});
      start = ctl_edge;
      while (responses_done < target) begin
        @(ctl_sample);
        if (ctl_edge - start > 600) fail("no complete status response within 600 ctl_clk cycles");
      end
      for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes.pop_front();
      status = parse_status(bytes);
      if (trace) note($sformatf("status %s", status_text(status)));
    endtask

    // Compare every field that the bench can know; -1 leaves a flag free
    task automatic expect_status(string where, int busy, int open, int start_held, int swap_held, output status_t status);
      get_status(status);
      check_status(where, status, busy, open, start_held, swap_held);
    endtask

    function automatic void check_status(string where, status_t status, int busy, int open, int start_held, int swap_held);
      string text;
      text = $sformatf("%s: status %s", where, status_text(status));
      if (status.core_in_reset !== 1'b0) fail({text, ": core_in_reset set"});
      if (busy >= 0 && status.busy !== busy[0]) fail($sformatf("%s: busy should be %0d", text, busy));
      if (open >= 0 && status.window_open !== open[0]) fail($sformatf("%s: window_open should be %0d", text, open));
      if (start_held >= 0 && status.start_held !== start_held[0]) fail($sformatf("%s: start_held should be %0d", text, start_held));
      if (swap_held >= 0 && status.swap_held !== swap_held[0]) fail($sformatf("%s: swap_held should be %0d", text, swap_held));
      if (status.window_open && !status.busy) fail({text, ": window open while not busy"});
      if (swap_held >= 0 && status.visible_page !== m_visible) fail($sformatf("%s: visible_page should be %0d", text, m_visible));
      if (status.page0_valid !== m_valid[0] || status.page1_valid !== m_valid[1]) fail($sformatf("%s: page valid bits should be %0d%0d", text, m_valid[1], m_valid[0]));
      if (status.sat_mask !== m_sat) fail($sformatf("%s: sat_mask should be %08h", text, m_sat));
      if (m_singular_known && status.singular_mask !== m_singular) fail($sformatf("%s: singular_mask should be %08h", text, m_singular));
      if (status.empty_mask !== m_empty) fail($sformatf("%s: empty_mask should be %08h", text, m_empty));
      if (m_counts_known && status.dropped_beats !== 16'(m_dropped > 65535 ? 65535 : m_dropped)) fail($sformatf("%s: dropped_beats should be %0d", text, m_dropped));
      if (status.unknown_opcodes !== 8'(m_unknown > 255 ? 255 : m_unknown)) fail($sformatf("%s: unknown_opcodes should be %0d", text, m_unknown));
      if (status.discarded_commands !== 8'(m_discarded > 255 ? 255 : m_discarded)) fail($sformatf("%s: discarded_commands should be %0d", text, m_discarded));
      if (status.solve_count !== 8'(m_solves % 256)) fail($sformatf("%s: solve_count should be %0d", text, m_solves % 256));
      pass_check();
    endfunction

    // A status answered while the core is in reset
    function automatic void check_reset_status(string where, status_t status);
      status_t zero;
      zero = '0;
      zero.core_in_reset = 1'b1;
      if (status !== zero) fail($sformatf("%s: status during core reset should be core_in_reset alone, got %s", where, status_text(status)));
      pass_check();
    endfunction

    task automatic wait_clk(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_ctl(int cycles);
      repeat (cycles) @(negedge ctl_clk);
    endtask

    // Wait until the controller port answers with the core out of reset
    task automatic wait_core_ready(string where, output status_t status);
      for (int attempt = 0; attempt < 20; attempt++) begin
        get_status(status);
        if (!status.core_in_reset) return;
      end
      fail($sformatf("%s: status still shows core_in_reset long after release", where));
    endtask

    task automatic wait_ctl_ready(string where, int limit);
      longint start;
      start = ctl_edge;
      while (ctl_rx_ready !== 1'b1) begin
        @(ctl_sample);
        if (ctl_edge - start > limit) fail($sformatf("%s: ctl_rx_ready did not return within %0d ctl_clk cycles", where, limit));
      end
    endtask

    task automatic pulse_core_reset(real low_ns);
      core_reset_assert();
      #(low_ns);
      core_reset_release();
    endtask

    task automatic pulse_ctl_reset(real low_ns);
      ctl_reset_assert();
      #(low_ns);
      ctl_reset_release();
    endtask

    // Reset the core, then check the status of a fresh core
    task automatic fresh_core(string where);
      status_t status;
      quiet_traffic();
      wait_clk(2);
      pulse_core_reset(100.0);
      wait_clk(4);
      wait_core_ready(where, status);
      check_status({where, " after core reset"}, status, 0, 0, 0, 0);
      m_counts_known = 1'b1;
    endtask

    task automatic open_window(string where, int length, int loading);
      status_t status;
      if (length != m_window_length) cmd_set_window(length);
      if (loading != m_loading) cmd_set_loading(loading);
      cmd_start();
      predict_clear();
      expect_status({where, " after START"}, 1, 1, 0, -1, status);
      hold_flip = 1'b1;
    endtask

    // Expected back page from the visible page and a set of known words
    task automatic expect_back_page(logic [31:0] words [WORDS], bit known [WORDS]);
      int back;
      back = !m_visible;
      for (int a = 0; a < WORDS; a++) begin
        page_word[back][a] = words[a];
        page_known[back][a] = known[a];
      end
      page_readable[back] = 1'b1;
    endtask

    // Taps of kept subbands are the visible ones, the rest are free
    task automatic expect_kept_subbands(bit [31:0] kept);
      logic [31:0] words [WORDS];
      bit known [WORDS];
      int visible;
      visible = m_visible;
      for (int a = 0; a < WORDS; a++) begin
        known[a] = kept[a / 8] && (page_known[visible][a] || !page_readable[visible]);
        words[a] = page_readable[visible] ? page_word[visible][a] : 32'h0;
      end
      expect_back_page(words, known);
    endtask

    // Feed a whole window and wait for the solve to end
    task automatic feed_window(string where, beat_t beats [$]);
      push_beats(beats, 1'b1);
      wait_beats_accepted(where);
      window_last_beat_edge = last_queue_accept_edge;
      hold_flip = 1'b0;
    endtask

    // Poll until busy falls. The status copy lags the core by its crossing, so
    // the bound allows 400 cycles beyond the specified 8,000.
    task automatic wait_solve(string where, output status_t status);
      longint limit;
      longint request_edge;
      limit = 8000 + 400;
      forever begin
        request_edge = clk_edge;
        get_status(status);
        if (status.core_in_reset) fail({where, ": core_in_reset while waiting for the solve"});
        if (!status.busy) break;
        check_busy_masks(where, status);
        if (request_edge - window_last_beat_edge > limit) begin
          fail($sformatf("%s: still busy %0d cycles after the window's last beat", where, request_edge - window_last_beat_edge));
        end
      end
    endtask

    // Until the solve ends, the masks still describe the previous one
    function automatic void check_busy_masks(string where, status_t status);
      if (status.sat_mask !== m_sat) fail($sformatf("%s: sat_mask %08h while busy, the last completed solve gave %08h", where, status.sat_mask, m_sat));
      if (status.empty_mask !== m_empty) fail($sformatf("%s: empty_mask %08h while busy, the last completed solve gave %08h", where, status.empty_mask, m_empty));
      if (m_singular_known && status.singular_mask !== m_singular) begin
        fail($sformatf("%s: singular_mask %08h while busy, the last completed solve gave %08h", where, status.singular_mask, m_singular));
      end
      pass_check();
    endfunction

    // Book a finished solve in the expected state
    function automatic void book_solve(bit [31:0] singular, bit singular_known);
      m_solves++;
      m_valid[!m_visible] = 1'b1;
      m_sat = predicted_sat();
      m_empty = predicted_empty();
      m_singular = singular;
      m_singular_known = singular_known;
    endfunction

    // Swap an idle engine and read the new visible page
    task automatic swap_and_read(string where);
      status_t status;
      cmd_swap();
      note_swap(command_deadline_ps());
      wait_command_effect();
      m_visible = !m_visible;
      read_all_words();
      for (int a = 0; a < WORDS; a++) begin
        if (seen_page[a] != m_visible) fail($sformatf("%s: address %0d read from page %0d after the swap", where, a, seen_page[a]));
      end
      if (mon_page != m_visible) fail($sformatf("%s: readout did not flip to page %0d", where, m_visible));
      expect_status({where, " after SWAP"}, 0, 0, 0, 0, status);
    endtask

    // Words of the visible page become known from a read
    task automatic adopt_visible_page();
      for (int a = 0; a < WORDS; a++) begin
        page_word[m_visible][a] = seen_word[m_visible][a];
        page_known[m_visible][a] = 1'b1;
      end
    endtask

    // A window whose results the bench can only partly predict
    task automatic run_window_kept(string where, int length, int loading, beat_t beats [$], bit [31:0] extra_kept, output status_t solved);
      bit [31:0] kept;
      open_window(where, length, loading);
      foreach (beats[i]) predict_beat(beats[i]);
      kept = kept_subbands() | extra_kept;
      predict_clear();
      expect_kept_subbands(kept);
      feed_window(where, beats);
      wait_solve(where, solved);
      book_solve('0, 1'b0);
      check_status({where, " after solve"}, solved, 0, 0, 0, 0);
      swap_and_read(where);
      adopt_visible_page();
    endtask

    // The same, with the link idle for 20 cycles after every beat
    task automatic run_window_spaced(string where, int loading, beat_t beats [$], output status_t solved);
      open_window(where, beats.size(), loading);
      foreach (beats[i]) predict_beat(beats[i]);
      expect_kept_subbands(kept_subbands());
      predict_clear();
      foreach (beats[i]) begin
        beat_t single [$];
        single.push_back(beats[i]);
        push_beats(single, 1'b1);
        wait_beats_accepted(where);
        wait_clk(20);
      end
      window_last_beat_edge = last_queue_accept_edge;
      hold_flip = 1'b0;
      wait_solve(where, solved);
      book_solve('0, 1'b0);
      check_status({where, " after solve"}, solved, 0, 0, 0, 0);
      swap_and_read(where);
      adopt_visible_page();
    endtask

    function automatic bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    task automatic load_case(string name);
      string base;
      int total;
      base = {case_dir, "/", name};
      foreach (case_windows[i]) case_windows[i] = 32'h0;
      foreach (case_beats[i]) case_beats[i] = {224{1'b1}};
      foreach (case_expect[i]) case_expect[i] = 32'hxxxxxxxx;
      if (!file_exists({base, ".windows.hex"}) || !file_exists({base, ".beats.hex"}) || !file_exists({base, ".expect.hex"})) begin
        fail($sformatf("case %s: file missing under %s", name, case_dir));
      end
      $readmemh({base, ".windows.hex"}, case_windows);
      case_window_count = -1;
      for (int w = 0; w <= MAX_WINDOWS; w++) begin
        if (case_windows[w] === 32'hffffffff) begin
          case_window_count = w;
          break;
        end
      end
      if (case_window_count <= 0) fail($sformatf("case %s: no windows or no end marker", name));
      total = 0;
      for (int w = 0; w < case_window_count; w++) begin
        if (case_windows[w][7:0] !== 8'h00) fail($sformatf("case %s: window %0d word malformed", name, w));
        if (case_windows[w][31:16] == 0) fail($sformatf("case %s: window %0d has length 0", name, w));
        case_window_first[w] = total;
        total += int'(case_windows[w][31:16]);
      end
      if (total > MAX_BEATS) fail($sformatf("case %s: %0d beats exceed the bench's %0d", name, total, MAX_BEATS));
      $readmemh({base, ".beats.hex"}, case_beats);
      for (int b = 0; b < total; b++) begin
        if (case_beats[b][223:221] !== 3'b000) fail($sformatf("case %s: beat %0d missing or malformed", name, b));
      end
      if (total < MAX_BEATS && case_beats[total][223:221] !== 3'b111) fail($sformatf("case %s: more beats than the windows hold", name));
      $readmemh({base, ".expect.hex"}, case_expect);
      for (int e = 0; e < case_window_count * (WORDS + 3); e++) begin
        if (^case_expect[e] === 1'bx) fail($sformatf("case %s: expect line %0d missing", name, e));
      end
      case_name = name;
      note($sformatf("case %s: %0d windows, %0d beats", name, case_window_count, total));
    endtask

    function automatic int case_length(int w);
      return int'(case_windows[w][31:16]);
    endfunction

    function automatic int case_loading(int w);
      return int'(case_windows[w][15:8]);
    endfunction

    function automatic void case_window_beats(int w, ref beat_t beats [$]);
      beats.delete();
      for (int b = 0; b < case_length(w); b++) beats.push_back(case_beats[case_window_first[w] + b][220:0]);
    endfunction

    function automatic void case_window_words(int w, ref logic [31:0] words [WORDS], ref bit known [WORDS]);
      for (int a = 0; a < WORDS; a++) begin
        words[a] = case_expect[w * (WORDS + 3) + a];
        known[a] = 1'b1;
      end
    endfunction

    function automatic bit [31:0] case_mask(int w, int index);
      return case_expect[w * (WORDS + 3) + WORDS + index];
    endfunction

    // The file's sat and empty masks must agree with the bench's accumulation
    function automatic void check_case_masks(int w, beat_t beats [$]);
      predict_clear();
      foreach (beats[i]) predict_beat(beats[i]);
      if (predicted_sat() !== case_mask(w, 0)) fail($sformatf("case %s window %0d: file sat mask %08h, bench predicts %08h", case_name, w, case_mask(w, 0), predicted_sat()));
      if (predicted_empty() !== case_mask(w, 2)) fail($sformatf("case %s window %0d: file empty mask %08h, bench predicts %08h", case_name, w, case_mask(w, 2), predicted_empty()));
      predict_clear();
    endfunction

    // Run every window of the loaded case after a core reset
    task automatic run_case(string where, int gap_chance, int gap_max, int read_mode);
      beat_t beats [$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      fresh_core(where);
      for (int w = 0; w < case_window_count; w++) begin
        string label;
        label = $sformatf("%s window %0d", where, w);
        case_window_beats(w, beats);
        case_window_words(w, words, known);
        check_case_masks(w, beats);
        beat_gap_chance = gap_chance;
        beat_gap_max = gap_max;
        open_window(label, case_length(w), case_loading(w));
        expect_back_page(words, known);
        read_auto = read_mode;
        feed_window(label, beats);
        wait_solve(label, status);
        read_auto = READ_NONE;
        wait_reads_done();
        book_solve(case_mask(w, 1), 1'b1);
        check_status({label, " after solve"}, status, 0, 0, 0, 0);
        swap_and_read(label);
        note($sformatf("%s: %0d taps and masks compared with the model (sat %08h singular %08h empty %08h)", label, WORDS, m_sat, m_singular, m_empty));
      end
      beat_gap_chance = 0;
      beat_gap_max = 0;
    endtask

    function automatic void random_window(ref beat_t beats [$], input int count, bit [31:0] subbands, int amplitude, int residual);
      int pool [$];
      beats.delete();
      for (int s = 0; s < SUBBANDS; s++) if (subbands[s]) pool.push_back(s);
      for (int b = 0; b < count; b++) begin
        int s;
        s = b < pool.size() ? pool[b] : pool[$urandom_range(pool.size() - 1, 0)];
        beats.push_back(random_beat(s, amplitude, residual));
      end
    endfunction

    function automatic void shuffle_beats(ref beat_t beats [$]);
      for (int i = beats.size() - 1; i > 0; i--) begin
        int j;
        beat_t swap;
        j = int'($urandom_range(i, 0));
        swap = beats[i];
        beats[i] = beats[j];
        beats[j] = swap;
      end
    endfunction

    // Move every beat of one subband to the end, keeping the rest in order
    function automatic void move_subband_last(ref beat_t beats [$], input int subband);
      beat_t head [$];
      beat_t tail [$];
      foreach (beats[i]) begin
        if (beat_subband(beats[i]) == subband) tail.push_back(beats[i]);
        else head.push_back(beats[i]);
      end
      beats = {head, tail};
    endfunction

    function automatic void move_subband_first(ref beat_t beats [$], input int subband);
      beat_t head [$];
      beat_t tail [$];
      foreach (beats[i]) begin
        if (beat_subband(beats[i]) == subband) head.push_back(beats[i]);
        else tail.push_back(beats[i]);
      end
      beats = {head, tail};
    endfunction

    function automatic int count_subband(beat_t beats [$], int subband);
      int count;
      count = 0;
      foreach (beats[i]) if (beat_subband(beats[i]) == subband) count++;
      return count;
    endfunction

    // Compare the visible page with a recorded page, word by word
    function automatic void compare_pages(string where, logic [31:0] reference [WORDS]);
      for (int a = 0; a < WORDS; a++) begin
        if (seen_word[m_visible][a] !== reference[a]) begin
          fail($sformatf("%s: subband %0d tap %0d is %08h, reference run gave %08h", where, a / 8, a % 8, seen_word[m_visible][a], reference[a]));
        end
      end
      pass_check();
    endfunction

    // Swap an idle engine and observe the flip with one read
    task automatic swap_only(string where);
      status_t status;
      cmd_swap();
      note_swap(command_deadline_ps());
      wait_command_effect();
      m_visible = !m_visible;
      read_script.push_back(0);
      wait_reads_done();
      if (mon_page != m_visible) fail($sformatf("%s: read after the swap came from page %0d", where, mon_page));
      expect_status({where, " after SWAP"}, 0, 0, 0, 0, status);
    endtask

    // Poll until the solve count moves on, for a solve that a held START follows
    task automatic wait_solve_count(string where, longint solves, output status_t status);
      longint start;
      start = clk_edge;
      forever begin
        get_status(status);
        if (status.solve_count == 8'(solves % 256)) break;
        if (clk_edge - window_last_beat_edge > 8400) fail($sformatf("%s: solve count did not reach %0d", where, solves % 256));
      end
    endtask

    // Stop link and read traffic and wait until the ports are quiet
    task automatic quiet_traffic();
      longint start;
      beat_queue.delete();
      queue_beats_pushed = queue_beats_accepted;
      junk_enable = 1'b0;
      read_auto = READ_NONE;
      read_script.delete();
      start = clk_edge;
      while (lnk_rx_valid) begin
        @(clk_sample);
        if (!rst_n) break;
        if (clk_edge - start > 3000) fail("a held beat was never accepted");
      end
      wait_reads_done();
      if (lnk_rx_valid && !rst_n) begin
        @(negedge clk);
      end
    endtask

    // Take the core's own account as the expected state
    function automatic void adopt_status(status_t status);
      m_visible = status.visible_page;
      mon_page = status.visible_page;
      m_valid = {status.page1_valid, status.page0_valid};
      m_dropped = status.dropped_beats;
      m_unknown = status.unknown_opcodes;
      m_discarded = status.discarded_commands;
      m_solves = status.solve_count;
      m_sat = status.sat_mask;
      m_singular = status.singular_mask;
      m_empty = status.empty_mask;
      m_singular_known = 1'b1;
      m_counts_known = 1'b1;
      m_window_length = -1;
      m_loading = -1;
      page_readable[0] = status.page0_valid;
      page_readable[1] = status.page1_valid;
      for (int a = 0; a < WORDS; a++) begin
        page_known[0][a] = 1'b0;
        page_known[1][a] = 1'b0;
      end
      swap_deadlines.delete();
    endfunction

    // A short window that checks the engine end to end after a disturbance
    task automatic function_check(string where);
      beat_t beats [$];
      status_t status;
      random_window(beats, 3, 32'h0000_000e, 900, 600);
      run_window_kept(where, 3, 200, beats, '0, status);
    endtask

    function automatic void record_reference(ref logic [31:0] reference [WORDS]);
      for (int a = 0; a < WORDS; a++) reference[a] = seen_word[m_visible][a];
    endfunction

    // workload: sustained traffic, model comparison and the figures
    task automatic test_workload();
      beat_t beats [$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      longint solve_cycles;
      longint solve_cycles_max;
      longint junk_before;
      longint flips;
      longint poll_edge;
      watchdog_cycles = 400_000;
      load_case("workload");
      fresh_core("workload");
      solve_cycles_max = 0;
      pace_check = 1'b1;
      for (int w = 0; w < case_window_count; w++) begin
        string label;
        label = $sformatf("workload window %0d", w);
        case_window_beats(w, beats);
        case_window_words(w, words, known);
        check_case_masks(w, beats);
        open_window(label, case_length(w), case_loading(w));
        expect_back_page(words, known);
        junk_before = junk_accepted;

        // Hold lnk_rx_valid high through the window and the solve
        push_beats(beats, 1'b1);
        junk_enable = 1'b1;
        read_auto = READ_TAP0;
        wait_beats_accepted(label);
        window_last_beat_edge = last_queue_accept_edge;
        hold_flip = 1'b0;
        note($sformatf("%s: last of %0d beats accepted at clk edge %0d", label, beats.size(), window_last_beat_edge));

        // Send SWAP at once so that it is held while the engine is busy
        flips = flips_seen;
        m_counts_known = 1'b0;
        cmd_swap();
        note_swap(NEVER);
        forever begin
          poll_edge = clk_edge;
          get_status(status);
          if (status.core_in_reset) fail({label, ": core_in_reset during the solve"});
          if (!status.busy) break;
          if (!status.swap_held) fail({label, ": SWAP received while busy is not held"});
          check_busy_masks(label, status);
          if (status.visible_page !== m_visible) fail({label, ": visible page changed while busy"});
          if (poll_edge - window_last_beat_edge > 8400) fail($sformatf("%s: still busy %0d cycles after the last beat", label, poll_edge - window_last_beat_edge));
        end
        release_held_swaps();
        while (flips_seen == flips) begin
          @(clk_sample);
          if (clk_edge - poll_edge > 2000) fail({label, ": page did not flip after the solve ended"});
        end

        // The first read of the new page was sampled at the flip. The solve's
        // last write came at least one edge before busy fell, and the flip
        // follows busy, so this overstates the solve by the held swap's
        // release latency and never understates it.
        solve_cycles = last_flip_request_edge - 1 - window_last_beat_edge;
        if (solve_cycles > solve_cycles_max) solve_cycles_max = solve_cycles;
        note($sformatf("%s: new page first read %0d cycles after the last beat", label, solve_cycles + 1));
        if (solve_cycles > 8000) fail($sformatf("%s: solve took up to %0d cycles, more than 8,000", label, solve_cycles));

        // Stop the traffic and account for every beat sent during the solve
        read_auto = READ_NONE;
        junk_enable = 1'b0;
        quiet_traffic();
        m_dropped += junk_accepted - junk_before;
        m_counts_known = 1'b1;
        book_solve(case_mask(w, 1), 1'b1);
        m_visible = !m_visible;
        note($sformatf("%s: %0d beats sent during the solve were dropped", label, junk_accepted - junk_before));

        // Read and compare the new page
        read_all_words();
        for (int a = 0; a < WORDS; a++) begin
          if (seen_page[a] != m_visible) fail($sformatf("%s: address %0d read from page %0d", label, a, seen_page[a]));
        end
        expect_status({label, " after the flip"}, 0, 0, 0, 0, status);
        note($sformatf("%s: %0d taps and masks compared with the model", label, WORDS));
      end
      pace_check = 1'b0;
      if (pace_intervals == 0) fail("no steady beat interval measured");
      if (pace_interval_sum % pace_intervals == 0) begin
        $display("FIGURE regressor_cycles %0d", pace_interval_sum / pace_intervals);
      end else begin
        $display("FIGURE regressor_cycles %0.3f", real'(pace_interval_sum) / real'(pace_intervals));
      end
      $display("FIGURE solve_cycles %0d", solve_cycles_max);
      if (readout_latency < 0) fail("no read answered");
      $display("FIGURE readout_latency %0d", readout_latency);
    endtask

    // case: any case file with valid held high and no reads, for diagnosis
    task automatic test_case();
      string name;
      watchdog_cycles = 2_000_000;
      if (!$value$plusargs("case=%s", name)) fail("+test=case needs +case=NAME");
      load_case(name);
      run_case(name, 0, 0, READ_NONE);
    endtask

    // converge: fixed echo over three windows, random valid gaps, reads in bursts, then the spread and weak_tap cases
    task automatic test_converge();
      watchdog_cycles = 400_000;
      load_case("converge");
      read_gap_chance = 25;
      run_case("converge", 40, 14, READ_BURSTS_GAPS);
      for (int w = 1; w < case_window_count; w++) begin
        int largest;
        largest = 0;
        for (int a = 0; a < WORDS; a++) begin
          int step_i;
          int step_q;
          step_i = int'($signed(case_expect[w * (WORDS + 3) + a][31:16])) - int'($signed(case_expect[(w - 1) * (WORDS + 3) + a][31:16]));
          step_q = int'($signed(case_expect[w * (WORDS + 3) + a][15:0])) - int'($signed(case_expect[(w - 1) * (WORDS + 3) + a][15:0]));
          if (step_i < 0) step_i = -step_i;
          if (step_q < 0) step_q = -step_q;
          if (step_i > largest) largest = step_i;
          if (step_q > largest) largest = step_q;
        end
        note($sformatf("converge: window %0d moved a tap part by at most %0d LSB", w, largest));
      end

      // Amplitude spread, extreme loadings and singular subbands, with random reads
      load_case("spread");
      read_gap_chance = 30;
      run_case("spread", 25, 30, READ_RANDOM);

      // Echo on a weak tap, whose y exponent of 4 to 6 leads the later forward rows
      load_case("weak_tap");
      run_case("weak_tap", 20, 12, READ_RANDOM);
    endtask

    // saturate: the model's case, 255, 256 and 257 full-scale beats, every subband saturated, p saturated in Q alone
    task automatic test_saturate();
      beat_t beats [$];
      beat_t others [$];
      status_t status;
      watchdog_cycles = 600_000;
      load_case("saturate");
      run_case("saturate", 0, 0, READ_NONE);

      // Full-scale beats with a zero residual give p = 0, so subband 3 keeps its
      // taps even though it is solved, and 7 and 12 keep them as saturated.
      beats.delete();
      for (int b = 0; b < 255; b++) beats.push_back(full_scale_beat(3));
      for (int b = 0; b < 256; b++) beats.push_back(full_scale_beat(7));
      for (int b = 0; b < 257; b++) beats.push_back(full_scale_beat(12));
      random_window(others, 40, 32'h0ff0_0000, 1000, 700);
      foreach (others[i]) beats.push_back(others[i]);
      shuffle_beats(beats);
      run_window_kept("full scale", beats.size(), 16, beats, 32'h0000_0008, status);
      if (status.sat_mask !== 32'h0000_1080) fail($sformatf("full scale: sat_mask %08h, expected subbands 7 and 12 only", status.sat_mask));
      note("full scale: 255 beats solved, 256 and 257 saturated and kept");

      // Same again with the full-scale beats last, back to back
      beats.delete();
      random_window(others, 24, 32'h00f0_0000, 1000, 700);
      foreach (others[i]) beats.push_back(others[i]);
      for (int b = 0; b < 257; b++) beats.push_back(full_scale_beat(12));
      for (int b = 0; b < 255; b++) beats.push_back(full_scale_beat(3));
      for (int b = 0; b < 256; b++) beats.push_back(full_scale_beat(7));
      run_window_kept("full scale, saturating beat last", beats.size(), 16, beats, 32'h0000_0008, status);
      if (status.sat_mask !== 32'h0000_1080) fail($sformatf("full scale last: sat_mask %08h", status.sat_mask));

      // Give every subband taps of its own, then saturate all 32 through one tap each
      random_window(beats, 96, 32'hffff_ffff, 1100, 900);
      run_window_kept("taps before saturating all", beats.size(), 40, beats, '0, status);
      beats.delete();
      for (int s = 0; s < SUBBANDS; s++) begin
        for (int b = 0; b < 256 + s % 3; b++) beats.push_back(tap_full_scale_beat(s, s % TAPS, 90, s % 4 == 1));
      end
      shuffle_beats(beats);
      run_window_kept("every subband saturated", beats.size(), 16, beats, '0, status);
      if (status.sat_mask !== 32'hffff_ffff) fail($sformatf("every subband saturated: sat_mask %08h", status.sat_mask));
      note("every subband saturated through its own full-scale tap and kept its taps");

      // Saturate the imaginary part of p_0 alone. With x_0 = -1448 + 1448j and
      // e = -2048 - 2048j each beat adds 5,931,008 to p_0 Q, nothing to p_0 I
      // and 4,193,408 to R_00, so only p_0 Q leaves the range, at beat 363.
      // Loading 0 leaves rows 1 to 7 without a pivot, so 362 beats give a
      // singular subband.
      for (int count = 362; count <= 363; count++) begin
        string label;
        int x_i[8];
        int x_q[8];
        label = $sformatf("%0d beats into p_0 imaginary", count);
        for (int k = 0; k < 8; k++) begin
          x_i[k] = 0;
          x_q[k] = 0;
        end
        x_i[0] = -1448;
        x_q[0] = 1448;
        beats.delete();
        for (int b = 0; b < count; b++) beats.push_back(make_beat(5, x_i, x_q, -2048, -2048));
        run_window_kept(label, beats.size(), 0, beats, 32'h0000_0020, status);
        if (count == 362) begin
          if (status.sat_mask !== 32'h0) fail($sformatf("%s: sat_mask %08h, p_0 Q is still in range", label, status.sat_mask));
          if (status.singular_mask !== 32'h0000_0020) fail($sformatf("%s: singular_mask %08h, expected subband 5", label, status.singular_mask));
        end else if (status.sat_mask !== 32'h0000_0020) begin
          fail($sformatf("%s: sat_mask %08h, expected subband 5 from p_0 Q alone", label, status.sat_mask));
        end
      end
      note("p_0 imaginary part saturated alone on beat 363, and subband 5 kept its taps");
    endtask

    // empty: empty subbands, stale memory, drain before the solve, lone last beat
    task automatic test_empty();
      beat_t beats [$];
      beat_t reordered [$];
      status_t status;
      status_t reference_status;
      logic [31:0] reference [WORDS];
      watchdog_cycles = 500_000;
      load_case("empty");
      run_case("empty", 0, 0, READ_NONE);

      // Fill every subband's accumulators, then reset the core
      fresh_core("stale fill");
      random_window(beats, 96, 32'hffff_ffff, 1200, 800);
      run_window_kept("stale fill", beats.size(), 64, beats, '0, status);
      fresh_core("first window after reset");

      // First window after the reset leaves subbands 16 to 31 empty
      random_window(beats, 48, 32'h0000_ffff, 1200, 800);
      run_window_kept("first window after reset", beats.size(), 64, beats, '0, status);
      if (status.empty_mask !== 32'hffff_0000) fail($sformatf("first window after reset: empty_mask %08h", status.empty_mask));
      for (int a = 128; a < WORDS; a++) begin
        if (seen_word[m_visible][a] !== 32'h0) fail($sformatf("first window after reset: empty subband %0d tap %0d is %08h, not zero", a / 8, a % 8, seen_word[m_visible][a]));
      end

      // Subbands 0 to 7 had beats last window and have none now
      random_window(beats, 48, 32'h00ff_ff00, 1200, 800);
      run_window_kept("emptied subbands", beats.size(), 64, beats, '0, status);
      if (status.empty_mask !== 32'hff00_00ff) fail($sformatf("emptied subbands: empty_mask %08h", status.empty_mask));

      // Reference with subband 0 first, then the same beats with it last
      random_window(beats, 72, 32'hffff_fdff, 1000, 900);
      for (int b = 0; b < 8; b++) beats.push_back(random_beat(0, 1000, 900));
      beats.push_back(random_beat(9, 1000, 900));
      move_subband_first(beats, 0);
      move_subband_first(beats, 9);
      fresh_core("drain reference");
      run_window_kept("drain reference", beats.size(), 255, beats, '0, reference_status);
      record_reference(reference);
      reordered = beats;
      move_subband_last(reordered, 0);
      fresh_core("subband 0 last");
      swap_only("subband 0 last");
      run_window_kept("subband 0 last", reordered.size(), 255, reordered, '0, status);
      compare_pages("subband 0 last", reference);
      if (status.singular_mask !== reference_status.singular_mask) fail("subband 0 last: singular_mask differs from the reference");
      note("subband 0 last: window ending on subband 0 matches the reference order");

      // A subband whose only beat is the window's last
      random_window(beats, 64, 32'hffff_fdff, 1000, 900);
      beats.push_front(random_beat(9, 1000, 900));
      fresh_core("lone beat reference");
      run_window_kept("lone beat reference", beats.size(), 255, beats, '0, reference_status);
      record_reference(reference);
      reordered = beats;
      move_subband_last(reordered, 9);
      fresh_core("lone beat last");
      swap_only("lone beat last");
      run_window_kept("lone beat last", reordered.size(), 255, reordered, '0, status);
      if (status.empty_mask[9]) fail("lone beat last: subband 9 reported empty");
      compare_pages("lone beat last", reference);
      if (status.singular_mask !== reference_status.singular_mask) fail("lone beat last: singular_mask differs from the reference");
      note("lone beat last: subband 9 solved from its only beat");
    endtask

    // pacing: 11 cycles a beat with valid held high, gaps lose nothing
    task automatic test_pacing();
      beat_t beats [$];
      status_t status;
      longint intervals_before;
      longint first_edge;
      watchdog_cycles = 200_000;
      fresh_core("pacing");
      pace_check = 1'b1;

      // 1,000 beats with no window are all taken and dropped
      intervals_before = pace_intervals;
      random_window(beats, 1000, 32'hffff_ffff, 2047, 2047);
      push_beats(beats, 1'b0);
      wait_beats_accepted("1,000 beats");
      m_dropped += 1000;
      if (pace_intervals - intervals_before != 997) fail($sformatf("1,000 beats: %0d steady intervals checked, expected 997", pace_intervals - intervals_before));
      expect_status("1,000 beats", 0, 0, 0, 0, status);
      note("1,000 beats with valid held high: 11 cycles each, all counted as dropped");

      // The same pace inside a window of 1,000 beats
      intervals_before = pace_intervals;
      random_window(beats, 1000, 32'hffff_ffff, 700, 500);
      open_window("window of 1,000", 1000, 32);
      expect_kept_subbands(32'h0);
      feed_window("window of 1,000", beats);
      if (pace_intervals - intervals_before != 997) fail("window of 1,000: steady intervals missing");
      wait_solve("window of 1,000", status);
      book_solve('0, 1'b0);
      check_status("window of 1,000 after solve", status, 0, 0, 0, 0);

      // Random gaps: the window closes on exactly its length
      pace_check = 1'b0;
      beat_gap_chance = 50;
      beat_gap_max = 15;
      for (int trial = 0; trial < 3; trial++) begin
        string label;
        label = $sformatf("gapped window %0d", trial);
        random_window(beats, 150 + 37 * trial, 32'hffff_ffff, 900, 700);
        open_window(label, beats.size(), 100);
        feed_window(label, beats);
        wait_solve(label, status);
        book_solve('0, 1'b0);
        check_status({label, " after solve"}, status, 0, 0, 0, 0);
      end
      beat_gap_chance = 0;
      beat_gap_max = 0;

      // Two beats in quick succession after an idle spell
      wait_clk(40);
      random_window(beats, 2, 32'h0000_0001, 500, 500);
      first_edge = clk_edge;
      push_beats(beats, 1'b0);
      wait_beats_accepted("two after idle");
      m_dropped += 2;
      if (last_accept_edge - first_edge > 4) fail($sformatf("two beats after idle took %0d cycles", last_accept_edge - first_edge));

      // Valid held high across a core reset: nothing is taken until the port reopens
      pace_check = 1'b1;
      random_window(beats, 30, 32'hffff_ffff, 500, 500);
      push_beats(beats, 1'b0);
      wait_clk(40);
      pulse_core_reset(80.0 + real'($urandom_range(100, 0)));
      wait_beats_accepted("beats across a core reset");
      wait_clk(4);
      m_dropped = accepted_since_core_reset;
      expect_status("beats across a core reset", 0, 0, 0, 0, status);
      if (m_dropped < 1) fail("no beat taken after the core reset");
      pace_check = 1'b0;
    endtask

    // readout: latency, invalid pages, swaps at every tap position, waiting swaps
    task automatic test_readout();
      beat_t beats [$];
      status_t status;
      longint flips;
      longint start;
      watchdog_cycles = 300_000;
      fresh_core("readout");

      // Both pages invalid read as zero, from page 0 then page 1
      read_all_words();
      for (int a = 0; a < WORDS; a++) if (seen_page[a] != 0) fail("reads after reset did not come from page 0");
      swap_and_read("swap to invalid page 1");
      swap_and_read("swap back to page 0");
      note($sformatf("invalid pages read as zero, latency %0d cycles", readout_latency));

      // Two pages of different taps
      random_window(beats, 96, 32'hffff_ffff, 1500, 1200);
      run_window_kept("page A", beats.size(), 64, beats, '0, status);
      random_window(beats, 96, 32'hffff_ffff, 1500, 1200);
      run_window_kept("page B", beats.size(), 64, beats, '0, status);

      // A swap landing at each tap position of back-to-back bursts
      for (int trial = 0; trial < 24; trial++) begin
        string label;
        label = $sformatf("swap during bursts %0d", trial);
        read_auto_subband = int'($urandom_range(31, 0));
        read_auto_tap = 0;
        read_auto = READ_BURSTS;
        wait_clk(trial % 8 + int'($urandom_range(5, 0)));
        flips = flips_seen;
        cmd_swap();
        note_swap(command_deadline_ps());
        start = clk_edge;
        while (flips_seen == flips) begin
          @(clk_sample);
          if (clk_edge - start > 400) fail({label, ": page did not flip"});
        end
        wait_clk(int'($urandom_range(20, 8)));
        read_auto = READ_NONE;
        wait_reads_done();
        m_visible = !m_visible;
        expect_status(label, 0, 0, 0, 0, status);
      end
      note("swaps during back-to-back bursts: every subband from one page");

      // Bursts with idle cycles inside a subband
      read_gap_chance = 30;
      for (int trial = 0; trial < 16; trial++) begin
        string label;
        label = $sformatf("swap during gapped bursts %0d", trial);
        read_auto_subband = int'($urandom_range(31, 0));
        read_auto_tap = 0;
        read_auto = READ_BURSTS_GAPS;
        wait_clk(trial % 8 + int'($urandom_range(9, 0)));
        flips = flips_seen;
        cmd_swap();
        note_swap(command_deadline_ps());
        start = clk_edge;
        while (flips_seen == flips) begin
          @(clk_sample);
          if (clk_edge - start > 600) fail({label, ": page did not flip"});
        end
        wait_clk(int'($urandom_range(20, 8)));
        read_auto = READ_NONE;
        wait_reads_done();
        m_visible = !m_visible;
        expect_status(label, 0, 0, 0, 0, status);
      end
      note("swaps during bursts with idle cycles: every subband from one page");

      // Reads at random addresses, every cycle and with gaps
      read_gap_chance = 0;
      read_auto = READ_RANDOM;
      wait_clk(600);
      read_gap_chance = 50;
      wait_clk(600);
      read_auto = READ_NONE;
      wait_reads_done();

      // A swap with no flip point waits; a second is discarded; START waits behind it
      cmd_set_window(4);
      read_auto = READ_NO_FLIP_POINT;
      wait_clk(10);
      cmd_swap();
      note_swap(command_deadline_ps());
      wait_command_effect();
      wait_clk(40);
      expect_status("swap waiting for a flip point", 0, 0, 0, 1, status);
      cmd_swap();
      m_discarded++;
      expect_status("second swap while one waits", 0, 0, 0, 1, status);
      cmd_start();
      expect_status("start behind a waiting swap", 0, 0, 1, 1, status);
      read_auto = READ_NONE;
      wait_reads_done();
      read_script.push_back(5 * 8);
      wait_reads_done();
      m_visible = !m_visible;
      if (mon_page != m_visible) fail("tap 0 read did not flip the waiting swap");
      predict_clear();
      expect_status("start after the flip", 1, 1, 0, 0, status);
      hold_flip = 1'b1;
      random_window(beats, 4, 32'h0000_00f0, 900, 900);
      foreach (beats[i]) predict_beat(beats[i]);
      expect_kept_subbands(kept_subbands());
      predict_clear();
      feed_window("window behind the swap", beats);
      wait_solve("window behind the swap", status);
      book_solve('0, 1'b0);
      check_status("window behind the swap after solve", status, 0, 0, 0, 0);
      swap_and_read("window behind the swap");
    endtask

    // commands: opcodes, payloads, held and discarded requests, counters
    task automatic test_commands();
      beat_t beats [$];
      status_t status;
      logic [7:0] bytes [$];
      watchdog_cycles = 300_000;
      fresh_core("commands");

      // Unknown opcodes are counted and the next byte is an opcode
      send_bytes('{8'h00, 8'h06, 8'h07, 8'h3c, 8'h80, 8'h85, 8'hff});
      m_unknown += 7;
      expect_status("unknown opcodes", 0, 0, 0, 0, status);

      // Payload bytes equal to opcodes are payload
      tx_ready_mode = TX_READY_RANDOM;
      cmd_set_window(5);
      cmd_set_loading(3);
      cmd_set_loading(5);
      expect_status("payload bytes like opcodes", 0, 0, 0, 0, status);

      // Length 5 holds: beats 6 and 7 arrive while busy and are dropped
      open_window("length 5", 5, 5);
      random_window(beats, 7, 32'h0000_0fff, 900, 900);
      for (int b = 0; b < 5; b++) predict_beat(beats[b]);
      expect_kept_subbands(kept_subbands());
      push_beats(beats, 1'b0);
      wait_beats_accepted("length 5");
      window_last_beat_edge = clk_edge;
      hold_flip = 1'b0;
      m_dropped += 2;
      wait_solve("length 5", status);
      book_solve('0, 1'b0);
      check_status("length 5 after solve", status, 0, 0, 0, 0);

      // SET_WINDOW 0 is discarded and the length stays 5
      tx_ready_mode = TX_READY_SLOW;
      cmd_set_window(0);
      expect_status("SET_WINDOW 0", 0, 0, 0, 0, status);
      tx_ready_mode = TX_READY_HIGH;
      open_window("length still 5", 5, 5);
      random_window(beats, 6, 32'h0000_00ff, 900, 900);
      for (int b = 0; b < 5; b++) predict_beat(beats[b]);
      expect_kept_subbands(kept_subbands());
      push_beats(beats, 1'b0);
      wait_beats_accepted("length still 5");
      window_last_beat_edge = clk_edge;
      hold_flip = 1'b0;
      m_dropped += 1;
      wait_solve("length still 5", status);
      book_solve('0, 1'b0);
      check_status("length still 5 after solve", status, 0, 0, 0, 0);
      swap_and_read("length still 5");

      // A length sent while a window is open applies to the next one
      open_window("length 6, then 3 sent", 6, 5);
      cmd_set_window(3);
      random_window(beats, 6, 32'h0000_ff00, 900, 900);
      feed_window("length 6, then 3 sent", beats);
      wait_solve("length 6, then 3 sent", status);
      book_solve('0, 1'b0);
      check_status("length 6 after solve", status, 0, 0, 0, 0);
      open_window("length 3", 3, 5);
      random_window(beats, 3, 32'h00ff_0000, 900, 900);
      feed_window("length 3", beats);
      wait_solve("length 3", status);
      book_solve('0, 1'b0);
      check_status("length 3 after solve", status, 0, 0, 0, 0);

      // START while a window is open is held; a second START is discarded
      open_window("held start", 4, 5);
      cmd_start();
      expect_status("START while open", 1, 1, 1, 0, status);
      cmd_start();
      m_discarded++;
      expect_status("second START while one is held", 1, 1, 1, 0, status);
      random_window(beats, 4, 32'h0f00_0000, 900, 900);
      feed_window("held start", beats);
      wait_solve_count("held start", m_solves + 1, status);
      book_solve('0, 1'b0);
      predict_clear();
      hold_flip = 1'b1;
      check_status("held start opened the next window", status, 1, 1, 0, 0);
      random_window(beats, 4, 32'hf000_0000, 900, 900);
      feed_window("window of the held start", beats);
      wait_solve("window of the held start", status);
      book_solve('0, 1'b0);
      check_status("window of the held start after solve", status, 0, 0, 0, 0);

      // SWAP while busy is held, a second is discarded, and a START held with it is discarded
      open_window("held swap and start", 4, 5);
      cmd_swap();
      note_swap(NEVER);
      expect_status("SWAP while busy", 1, 1, 0, 1, status);
      cmd_swap();
      m_discarded++;
      expect_status("second SWAP while busy", 1, 1, 0, 1, status);
      cmd_start();
      expect_status("START with a held SWAP", 1, 1, 1, 1, status);
      random_window(beats, 4, 32'h0000_f000, 900, 900);
      foreach (beats[i]) predict_beat(beats[i]);
      expect_kept_subbands(kept_subbands());
      predict_clear();
      feed_window("held swap and start", beats);
      wait_solve("held swap and start", status);
      release_held_swaps();
      book_solve('0, 1'b0);
      m_discarded++;
      m_visible = !m_visible;
      wait_clk(30);
      read_all_words();
      for (int a = 0; a < WORDS; a++) if (seen_page[a] != m_visible) fail("held swap: page did not flip after the solve");
      expect_status("held swap went ahead, start discarded", 0, 0, 0, 0, status);

      // A START takes effect within 10 ctl_clk cycles of its byte
      cmd_set_window(6);
      cmd_start();
      wait_command_effect();
      predict_clear();
      hold_flip = 1'b1;
      random_window(beats, 6, 32'h00f0_000f, 900, 900);
      foreach (beats[i]) predict_beat(beats[i]);
      expect_kept_subbands(kept_subbands());
      predict_clear();
      feed_window("beats right after START", beats);
      wait_solve("beats right after START", status);
      book_solve('0, 1'b0);
      check_status("beats right after START after solve", status, 0, 0, 0, 0);
      swap_and_read("beats right after START");

      // Two STATUS opcodes back to back get two responses
      begin
        logic [7:0] first [RESPONSE_BYTES];
        logic [7:0] second [RESPONSE_BYTES];
        longint target;
        target = responses_done + 2;
        status_outstanding += 2;
        send_bytes('{OP_STATUS, OP_STATUS});
        while (responses_done < target) begin
          @(ctl_sample);
          if (ctl_edge - ctl_last_byte_edge > 600) fail("two STATUS opcodes: responses missing");
        end
        for (int i = 0; i < RESPONSE_BYTES; i++) first[i] = response_bytes.pop_front();
        for (int i = 0; i < RESPONSE_BYTES; i++) second[i] = response_bytes.pop_front();
        check_status("first of two STATUS", parse_status(first), 0, 0, 0, 0);
        check_status("second of two STATUS", parse_status(second), 0, 0, 0, 0);
      end

      // Counters saturate at 255
      bytes.delete();
      for (int i = 0; i < 250; i++) bytes.push_back(8'h06 + 8'(i % 100));
      send_bytes(bytes);
      m_unknown += 250;
      bytes.delete();
      for (int i = 0; i < 260; i++) begin
        bytes.push_back(OP_SET_WINDOW);
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
      end
      send_bytes(bytes);
      m_discarded += 260;
      expect_status("saturated counters", 0, 0, 0, 0, status);
      if (status.unknown_opcodes != 8'd255 || status.discarded_commands != 8'd255) fail("counters did not saturate at 255");
      note("unknown_opcodes and discarded_commands saturate at 255");

      // The window length survives the discarded zeros
      open_window("length 6 after zeros", 6, 5);
      random_window(beats, 6, 32'h0000_0003, 900, 900);
      feed_window("length 6 after zeros", beats);
      wait_solve("length 6 after zeros", status);
      book_solve('0, 1'b0);
      check_status("length 6 after zeros after solve", status, 0, 0, 0, 0);
    endtask

    task automatic send_start_at(int offset, int length);
      longint target;
      longint launch_edge;
      if (offset < 0) begin
        int beats_left;
        beats_left = (-offset + 10) / 11;
        target = queue_beats_pushed - beats_left;
        while (queue_beats_accepted < target) @(clk_sample);
        launch_edge = last_queue_accept_edge + 11 * beats_left + offset;
      end else begin
        while (queue_beats_accepted < queue_beats_pushed) @(clk_sample);
        launch_edge = last_queue_accept_edge + offset;
      end
      while (clk_edge < launch_edge) @(clk_sample);
      cmd_start();
    endtask

    task automatic start_race_trial(string label, beat_t beats [$], int offset, bit with_swap, bit reference_run,
                                    int set, bit preswap, bit model, logic [31:0] words [WORDS], int loading);
      status_t status;
      status_t reference_status;
      bit known [WORDS];
      reference_status = race_reference_status[set];
      fresh_core(label);
      if (preswap) swap_only(label);
      open_window(label, beats.size(), loading);
      if (model) begin
        for (int a = 0; a < WORDS; a++) known[a] = 1'b1;
        expect_back_page(words, known);
      end else begin
        foreach (beats[i]) predict_beat(beats[i]);
        expect_kept_subbands(kept_subbands());
        predict_clear();
      end
      if (with_swap) begin
        cmd_swap();
        note_swap(NEVER);
      end
      push_beats(beats, 1'b1);
      if (!reference_run) send_start_at(offset, beats.size());
      wait_beats_accepted(label);
      window_last_beat_edge = last_queue_accept_edge;
      hold_flip = 1'b0;
      if (reference_run || with_swap) begin
        wait_solve(label, status);
        book_solve(model ? case_mask(0, 1) : reference_status.singular_mask, model || !reference_run);
        if (with_swap) begin
          release_held_swaps();
          if (!reference_run) m_discarded++;
          m_visible = !m_visible;
          wait_clk(30);
          read_all_words();
          for (int a = 0; a < WORDS; a++) if (seen_page[a] != m_visible) fail({label, ": held swap did not flip"});
          expect_status({label, " after the held swap"}, 0, 0, 0, 0, status);
        end else begin
          check_status({label, " after solve"}, status, 0, 0, 0, 0);
          swap_and_read(label);
        end
      end else begin
        // The held START opens the next window when the solve ends
        wait_solve_count(label, m_solves + 1, status);
        book_solve(reference_status.singular_mask, 1'b1);
        check_status({label, " held START opened the next window"}, status, 1, 1, 0, 0);
        predict_clear();
        hold_flip = 1'b1;
        feed_window({label, " repeat"}, beats);
        wait_solve({label, " repeat"}, status);
        book_solve(reference_status.singular_mask, 1'b1);
        check_status({label, " repeat after solve"}, status, 0, 0, 0, 0);
        swap_and_read(label);
      end
      if (reference_run) begin
        for (int a = 0; a < WORDS; a++) race_reference[set][a] = seen_word[m_visible][a];
        race_reference_status[set] = status;
      end else if (!model) begin
        compare_pages(label, race_reference[set]);
      end
    endtask

    // start_race: START around the window's close, checked against a reference
    task automatic test_start_race();
      beat_t sets [2][$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      beat_t beats [$];
      int offsets [$];
      watchdog_cycles = 600_000;
      offsets = '{-30, -12, -4, 0, 2, 5, 8, 12, 16, 20, 25, 30, 36, 44};
      for (int s = 0; s < 2; s++) begin
        random_window(beats, 24, s == 0 ? 32'h0000_0fff : 32'h0fff_0000, 1200, 900);
        sets[s] = beats;
      end

      // References: sets 0 and 1 without a second START
      start_race_trial("reference set 0", sets[0], 0, 1'b0, 1'b1, 0, 1'b0, 1'b0, words, 255);
      start_race_trial("reference set 1", sets[1], 0, 1'b0, 1'b1, 1, 1'b1, 1'b0, words, 255);

      // Alternate sets and pages so that no trial finds its answer left over
      foreach (offsets[i]) begin
        int s;
        bit with_swap;
        string label;
        s = (i / 2 + (i % 2 == 0 ? 1 : 0)) % 2;
        with_swap = i % 4 != 3;
        if (with_swap) label = $sformatf("START at %0d cycles from the last beat with a held SWAP", offsets[i]);
        else label = $sformatf("START at %0d cycles from the last beat", offsets[i]);
        start_race_trial(label, sets[s], offsets[i], with_swap, 1'b0, s, i % 2 == 1, 1'b0, words, 255);
        note($sformatf("%s: closed window intact", label));
      end

      // The model's taps survive a START inside the window and one at its close
      load_case("workload");
      case_window_beats(0, beats);
      case_window_words(0, words, known);
      start_race_trial("workload window 0, START mid-window", beats, -(case_length(0) * 11 / 2), 1'b1, 1'b0,
                       0, 1'b0, 1'b1, words, case_loading(0));
      start_race_trial("workload window 0, START at the close", beats, 3, 1'b1, 1'b0,
                       0, 1'b0, 1'b1, words, case_loading(0));
      note("workload window 0 with held STARTs matches the model");
    endtask

    // core_reset: status across a core reset, resets in mid-traffic and during the solve
    task automatic test_core_reset();
      beat_t beats [$];
      status_t status;
      longint response_cycles;
      longint target;
      longint sent_before;
      logic [7:0] response [RESPONSE_BYTES];
      int reset_answers;
      watchdog_cycles = 400_000;
      reset_answers = 0;
      fresh_core("core_reset");

      // A STATUS offered during the reset waits for ctl_rx_ready
      core_reset_assert();
      wait_ctl(3);
      target = responses_done + 1;
      sent_before = ctl_bytes_sent;
      status_outstanding++;
      ctl_queue.push_back(OP_STATUS);
      wait_ctl(20);
      if (ctl_bytes_sent != sent_before) fail("STATUS byte taken during core reset");
      core_reset_release();
      while (responses_done < target) begin
        @(ctl_sample);
        if (ctl_edge - ctl_last_byte_edge > 600) fail("STATUS offered during core reset: no response");
      end
      for (int i = 0; i < RESPONSE_BYTES; i++) response[i] = response_bytes.pop_front();
      status = parse_status(response);
      if (status.core_in_reset) check_reset_status("STATUS offered during core reset", status);
      else check_status("STATUS offered during core reset", status, 0, 0, 0, 0);
      wait_core_ready("after long reset", status);
      check_status("after long reset", status, 0, 0, 0, 0);

      // Length of a response with ctl_tx_ready held high
      get_status(status);
      response_cycles = (now_ps() - ctl_last_byte_ps) / CTL_PERIOD_PS + 2;
      note($sformatf("status response takes about %0d ctl_clk cycles from the request", response_cycles));

      // A core reset in each cycle from the request to the last byte
      for (int k = 0; k <= response_cycles + 2; k++) begin
        string label;
        logic [7:0] bytes [RESPONSE_BYTES];
        longint target;
        longint sent_target;
        label = $sformatf("core reset %0d cycles after STATUS", k);
        send_bytes('{8'h66, 8'h67});
        m_unknown += 2;
        m_counts_known = 1'b1;
        tx_ready_mode = k % 4 == 3 ? TX_READY_RANDOM : TX_READY_HIGH;
        target = responses_done + 1;
        sent_target = ctl_bytes_sent + 1;
        status_outstanding++;
        fork
          send_bytes('{OP_STATUS});
          begin
            while (ctl_bytes_sent < sent_target) @(ctl_sample);
            wait_ctl(k);
            #(real'($urandom_range(18000, 1000)) / 1000.0);
            pulse_core_reset(80.0 + real'($urandom_range(150, 0)));
          end
        join
        while (responses_done < target) begin
          @(ctl_sample);
          if (ctl_edge - ctl_last_byte_edge > 600) fail({label, ": response did not finish"});
        end
        for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes.pop_front();
        status = parse_status(bytes);
        if (status.core_in_reset) begin
          reset_answers++;
          check_reset_status(label, status);
        end else begin
          // Each field holds its value from before the reset or its cleared value
          status_t cleared;
          cleared = status;
          cleared.unknown_opcodes = '0;
          if (cleared !== status_t'('0)) fail($sformatf("%s: response carries a field that was neither the idle core's nor zero: %s", label, status_text(status)));
          if (status.unknown_opcodes != 8'd2 && status.unknown_opcodes != 8'd0) fail({label, ": unknown_opcodes neither 2 nor 0"});
        end
        tx_ready_mode = TX_READY_HIGH;
        wait_ctl_ready(label, 40);
        wait_core_ready(label, status);
        check_status({label, ", after release"}, status, 0, 0, 0, 0);
      end
      note($sformatf("a core reset anywhere in a status exchange: the response finished and the port came back (%0d answered core_in_reset)", reset_answers));

      // Core resets in mid-traffic: window open, solving, and idle
      for (int trial = 0; trial < 6; trial++) begin
        string label;
        label = $sformatf("mid-traffic core reset %0d", trial);
        fresh_core(label);
        page_check_on = 1'b1;
        open_window(label, 40, 100);
        random_window(beats, 40, 32'hffff_ffff, 900, 900);
        push_beats(beats, 1'b1);
        junk_enable = 1'b1;
        read_gap_chance = trial % 2 == 0 ? 0 : 40;
        read_auto = READ_RANDOM;
        if (trial < 2) begin
          wait_clk(int'($urandom_range(400, 50)));
        end else if (trial < 4) begin
          wait_beats_accepted(label);
          wait_clk(int'($urandom_range(6000, 20)));
        end else begin
          cmd_swap();
          note_swap(NEVER);
          cmd_start();
          wait_clk(int'($urandom_range(300, 20)));
        end

        // Send commands that are still crossing when the reset lands
        fork
          send_bytes('{OP_SET_LOADING, 8'h21, OP_SET_WINDOW, 8'h00, 8'h03});
          begin
            wait_ctl(int'($urandom_range(4, 1)));
            pulse_core_reset(80.0 + real'($urandom_range(300, 0)));
          end
        join
        hold_flip = 1'b0;
        wait_clk(30);
        quiet_traffic();
        m_dropped = accepted_since_core_reset;
        wait_ctl_ready(label, 40);
        wait_core_ready(label, status);
        m_window_length = -1;
        m_loading = -1;
        check_status({label, " after release"}, status, 0, 0, 0, 0);
        read_all_words();
        function_check({label, " function"});
      end

      // Core resets while the solve reads the accumulators. The window after
      // each reset must give the taps of the same window after a plain reset.
      begin
        beat_t interrupted [$];
        beat_t spaced [$];
        logic [31:0] reference [WORDS];
        status_t reference_status;
        random_window(interrupted, 16, 32'h0000_00ff, 900, 900);
        random_window(spaced, 8, 32'h0000_00ff, 900, 900);
        fresh_core("spaced reference");
        run_window_spaced("spaced reference", 64, spaced, reference_status);
        record_reference(reference);
        for (int trial = 0; trial < 12; trial++) begin
          string label;
          int offset;
          offset = 40 + 9 * trial;
          label = $sformatf("core reset %0d cycles after the last beat", offset);
          open_window(label, interrupted.size(), 64);
          push_beats(interrupted, 1'b1);
          wait_beats_accepted(label);
          window_last_beat_edge = last_queue_accept_edge;
          while (clk_edge < window_last_beat_edge + offset) @(clk_sample);
          pulse_core_reset(80.0);
          hold_flip = 1'b0;
          wait_ctl_ready(label, 40);
          wait_core_ready(label, status);
          check_status({label, " after release"}, status, 0, 0, 0, 0);
          run_window_spaced(label, 64, spaced, status);
          compare_pages(label, reference);
          if (status.singular_mask !== reference_status.singular_mask) fail({label, ": singular_mask differs from the reference"});
          note($sformatf("%s: the next window matched the reference", label));
        end
      end
    endtask

    // ctl_reset: the core carries on through controller resets
    task automatic test_ctl_reset();
      beat_t beats [$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      string name;
      longint start;
      watchdog_cycles = 600_000;
      name = "";
      if (file_exists({case_dir, "/empty.windows.hex"})) name = "empty";
      else if (file_exists({case_dir, "/converge.windows.hex"})) name = "converge";
      else name = "workload";
      load_case(name);
      fresh_core("ctl_reset");

      // Window 0 of the case runs on while the controller is reset
      case_window_beats(0, beats);
      case_window_words(0, words, known);
      open_window("window through controller resets", case_length(0), case_loading(0));
      expect_back_page(words, known);
      read_auto = READ_BURSTS;
      fork
        feed_window("window through controller resets", beats);
        begin
          wait_clk(int'($urandom_range(200, 20)));
          pulse_ctl_reset(80.0 + real'($urandom_range(200, 0)));

          // Cut a response after its fifth byte
          wait_ctl_ready("response cut", 40);
          tx_ready_mode = TX_READY_SLOW;
          status_outstanding++;
          ctl_queue.push_back(OP_STATUS);
          start = ctl_edge;
          while (response_partial.size() < 5) begin
            @(ctl_sample);
            if (ctl_edge - start > 400) fail("response cut: response did not start");
          end
          pulse_ctl_reset(80.0);
          tx_ready_mode = TX_READY_HIGH;
          wait_ctl(100);
          if (response_partial.size() != 0 || response_bytes.size() != 0) fail("response cut: bytes sent after the controller reset");
          pulse_ctl_reset(80.0);
        end
      join
      read_auto = READ_NONE;
      wait_ctl_ready("after controller resets", 40);
      wait_solve("window through controller resets", status);
      book_solve(case_mask(0, 1), 1'b1);
      check_status("window through controller resets after solve", status, 0, 0, 0, 0);
      swap_and_read("window through controller resets");
      note($sformatf("case %s window 0 matches the model across three controller resets", name));

      // Access in the first cycles after the controller reset ends
      ctl_reset_assert();
      wait_ctl(3);
      status_outstanding++;
      ctl_queue.push_back(OP_STATUS);
      wait_ctl(2);
      ctl_reset_release();
      start = responses_done;
      while (responses_done == start) begin
        @(ctl_sample);
        if (ctl_open_edges > 600) fail("first access after controller reset: no response");
      end
      begin
        logic [7:0] bytes [RESPONSE_BYTES];
        for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes.pop_front();
        check_status("first access after controller reset", parse_status(bytes), 0, 0, 0, 0);
      end

      // Reset between an opcode and its payload: the next byte is an opcode
      send_bytes('{OP_SET_WINDOW});
      pulse_ctl_reset(80.0);
      wait_ctl_ready("opcode cut", 40);
      expect_status("opcode cut from its payload", 0, 0, 0, 0, status);

      // A controller reset in each cycle of a SWAP crossing
      for (int k = 0; k <= 12; k++) begin
        int page;
        string label;
        label = $sformatf("controller reset %0d cycles after SWAP", k);
        flip_free = 1'b1;
        cmd_swap();
        wait_ctl(k);
        #(real'($urandom_range(18000, 1000)) / 1000.0);
        pulse_ctl_reset(80.0);
        wait_ctl_ready(label, 40);
        wait_ctl(12);
        read_script.push_back(8 * int'($urandom_range(31, 0)));
        wait_reads_done();
        flip_free = 1'b0;
        if (mon_page != m_visible) m_visible = !m_visible;
        expect_status(label, 0, 0, 0, 0, status);
      end

      // A controller reset in each cycle of a START crossing
      cmd_set_window(2);
      for (int k = 0; k <= 12; k++) begin
        string label;
        label = $sformatf("controller reset %0d cycles after START", k);
        cmd_start();
        wait_ctl(k);
        #(real'($urandom_range(18000, 1000)) / 1000.0);
        pulse_ctl_reset(80.0);
        wait_ctl_ready(label, 40);
        get_status(status);
        if (status.window_open) begin
          check_status(label, status, 1, 1, 0, 0);
          predict_clear();
          random_window(beats, 2, 32'h0000_0100 << (k % 8), 900, 900);
          feed_window(label, beats);
          wait_solve(label, status);
          book_solve('0, 1'b0);
        end
        check_status(label, status, 0, 0, 0, 0);
      end

      // A controller reset in each cycle of a SET_WINDOW crossing
      for (int k = 0; k <= 12; k++) begin
        string label;
        int length;
        label = $sformatf("controller reset %0d cycles after SET_WINDOW", k);
        cmd_set_window(2);
        send_bytes('{OP_SET_WINDOW, 8'h00, 8'h05});
        wait_ctl(k);
        #(real'($urandom_range(18000, 1000)) / 1000.0);
        pulse_ctl_reset(80.0);
        wait_ctl_ready(label, 40);
        cmd_start();
        predict_clear();
        expect_status({label, " START"}, 1, 1, 0, 0, status);
        random_window(beats, 7, 32'h0000_0008, 900, 900);
        push_beats(beats, 1'b1);
        wait_beats_accepted(label);
        window_last_beat_edge = clk_edge;
        wait_solve(label, status);
        length = 7 - (int'(status.dropped_beats) - int'(m_dropped));
        if (length != 2 && length != 5) fail($sformatf("%s: window took %0d beats, neither the old length 2 nor the new 5", label, length));
        m_dropped += 7 - length;
        m_window_length = length;
        book_solve('0, 1'b0);
        check_status({label, " after solve"}, status, 0, 0, 0, 0);
      end
      note("controller resets across SWAP, START and SET_WINDOW crossings left the core consistent");
    endtask

    task automatic random_traffic(int operations);
      beat_t beats [$];
      status_t status;
      for (int op = 0; op < operations; op++) begin
        case ($urandom_range(9, 0))
          0: send_bytes('{OP_SET_WINDOW, 8'h00, 8'($urandom_range(6, 1))});
          1: send_bytes('{OP_SET_LOADING, 8'($urandom_range(255, 0))});
          2, 3: send_bytes('{OP_START});
          4: send_bytes('{OP_SWAP});
          5: send_bytes('{8'($urandom_range(255, 6))});
          6: begin
            get_status(status);
            if (status.core_in_reset) fail("random traffic: core_in_reset with the core running");
            if (status.window_open && !status.busy) fail("random traffic: window open while not busy");
          end
          7, 8: begin
            random_window(beats, int'($urandom_range(8, 1)), 32'hffff_ffff, 1500, 1500);
            push_beats(beats, 1'b0);
          end
          default: wait_clk(int'($urandom_range(300, 1)));
        endcase
      end
    endtask

    // Bring the core back to idle after a controller reset alone
    task automatic drain_core(string where);
      status_t status;
      beat_t beats [$];
      for (int attempt = 0; attempt < 40; attempt++) begin
        get_status(status);
        if (status.core_in_reset) fail({where, ": core_in_reset after a controller reset alone"});
        if (status.window_open) begin
          random_window(beats, 6, 32'hffff_ffff, 900, 900);
          push_beats(beats, 1'b0);
          wait_beats_accepted(where);
        end else if (status.swap_held && !status.busy) begin
          read_script.push_back(0);
          wait_reads_done();
        end else if (!status.busy && !status.start_held) begin
          return;
        end else begin
          wait_clk(500);
        end
      end
      fail({where, ": core did not return to idle"});
    endtask

    // reset_min: minimum-length resets from random states and across crossings
    task automatic test_reset_min();
      status_t status;
      watchdog_cycles = 900_000;
      fresh_core("reset_min");
      cmd_set_window(4);
      for (int trial = 0; trial < 18; trial++) begin
        string label;
        int kind;
        int crossing;
        kind = trial % 3;
        crossing = (trial * 5 + seed) % 12;
        case (kind)
          0: label = $sformatf("minimum core reset %0d", trial);
          1: label = $sformatf("minimum controller reset %0d", trial);
          default: label = $sformatf("minimum double reset %0d", trial);
        endcase

        // Random traffic from a random state
        flip_free = 1'b1;
        page_check_on = 1'b0;
        m_counts_known = 1'b0;
        read_gap_chance = int'($urandom_range(80, 0));
        read_auto = READ_RANDOM;
        beat_gap_chance = 30;
        beat_gap_max = 20;
        random_traffic(int'($urandom_range(12, 3)));

        // Reset at 80 ns, some cycles after a command's last byte
        case ($urandom_range(2, 0))
          0: send_bytes('{OP_START});
          1: send_bytes('{OP_SWAP});
          default: send_bytes('{OP_SET_WINDOW, 8'h00, 8'($urandom_range(6, 1))});
        endcase
        wait_ctl(crossing);
        #(real'($urandom_range(18000, 1000)) / 1000.0);
        case (kind)
          0: pulse_core_reset(80.0);
          1: pulse_ctl_reset(80.0);
          default: begin
            case (trial % 4)
              0: begin
                core_reset_assert();
                ctl_reset_assert();
                #(80.0);
                core_reset_release();
                ctl_reset_release();
              end
              1: begin
                core_reset_assert();
                #(40.0);
                ctl_reset_assert();
                #(40.0);
                core_reset_release();
                #(40.0);
                ctl_reset_release();
              end
              2: begin
                ctl_reset_assert();
                #(80.0);
                ctl_reset_release();
                core_reset_assert();
                #(80.0);
                core_reset_release();
              end
              default: begin
                ctl_reset_assert();
                #(20.0);
                core_reset_assert();
                #(80.0);
                core_reset_release();
                #(1.0);
                ctl_reset_release();
              end
            endcase
          end
        endcase
        hold_flip = 1'b0;
        beat_gap_chance = 0;
        beat_gap_max = 0;
        quiet_traffic();
        wait_ctl_ready(label, 40);

        // Core reset: fresh state; controller alone: the core carries on
        if (kind != 1) begin
          // Every command was taken before the reset, so nothing survives it
          wait_core_ready(label, status);
          m_dropped = accepted_since_core_reset;
          m_counts_known = 1'b1;
          check_status({label, " after release"}, status, 0, 0, 0, 0);
          adopt_status(status);
        end else begin
          drain_core(label);
          get_status(status);
          adopt_status(status);
        end
        flip_free = 1'b0;
        page_check_on = 1'b1;
        function_check({label, " function"});
        note($sformatf("%s: %0d ctl_clk cycles after the command, engine works after it", label, crossing));
      end
    endtask

    // Echo of each subband and tap, I in bits 63:32
    task automatic load_echo(string name);
      string path;
      path = {case_dir, "/", name, ".echo.hex"};
      foreach (case_echo[i]) case_echo[i] = 64'hx;
      if (!file_exists(path)) fail($sformatf("case %s: %s missing", name, path));
      $readmemh(path, case_echo);
      foreach (case_echo[i]) begin
        if (^case_echo[i] === 1'bx) fail($sformatf("case %s: echo line %0d missing", name, i));
      end
    endtask

    // Largest distance of the visible taps from the echo
    function automatic real echo_distance();
      real largest;
      largest = 0.0;
      for (int a = 0; a < WORDS; a++) begin
        real step_i;
        real step_q;
        real distance;
        step_i = real'($signed(seen_word[m_visible][a][31:16])) / 8192.0 - real'($signed(case_echo[a][63:32])) / 1048576.0;
        step_q = real'($signed(seen_word[m_visible][a][15:0])) / 8192.0 - real'($signed(case_echo[a][31:0])) / 1048576.0;
        distance = $sqrt(step_i * step_i + step_q * step_q);
        if (distance > largest) largest = distance;
      end
      return largest;
    endfunction

    task automatic capture_clock_bases();
      @(clk_sample);
      clk_base_edge = clk_edge;
      clk_base_ps = now_ps() + 1;
      @(ctl_sample);
      ctl_base_edge = ctl_edge;
      ctl_base_ps = now_ps() + 1;
    endtask

    function automatic longint clk_rise_ps(longint edge_number);
      return clk_base_ps + (edge_number - clk_base_edge) * clk_period_ps;
    endfunction

    function automatic longint ctl_rise_ps(longint edge_number);
      return ctl_base_ps + (edge_number - ctl_base_edge) * CTL_PERIOD_PS;
    endfunction

    // Land the window's last beat and a START byte a set number of clk
    // cycles apart. The two clocks drift against each other, so the pair of
    // edges is chosen from the next 400 clk edges to hit the offset within
    // tens of picoseconds.
    task automatic race_start(string where, beat_t last, real offset, int part);
      longint close_edge;
      longint start_edge;
      longint best_error;
      longint first;
      longint junk_before;
      real achieved;
      @(clk_sample);
      first = clk_edge + 40;
      best_error = NEVER;
      close_edge = 0;
      start_edge = 0;
      for (longint candidate = first; candidate < first + 400; candidate++) begin
        longint target;
        longint nearest;
        longint error;
        target = clk_rise_ps(candidate) + longint'(offset * real'(clk_period_ps));
        nearest = ctl_base_edge + (target - ctl_base_ps + CTL_PERIOD_PS / 2) / CTL_PERIOD_PS;
        error = ctl_rise_ps(nearest) - target;
        if (error < 0) error = -error;
        if (nearest >= ctl_edge + 4 && error < best_error) begin
          best_error = error;
          close_edge = candidate;
          start_edge = nearest;
        end
      end

      // Drive the START byte into its edge and the last beat into the closing edge
      junk_before = junk_accepted;
      predict_beat(last);
      ctl_acquire();
      fork
        begin
          longint target_bytes;
          while (ctl_edge < start_edge - 2) @(ctl_sample);
          @(negedge ctl_clk);
          target_bytes = ctl_bytes_sent + 1;
          ctl_queue.push_back(OP_START);
          while (ctl_bytes_sent < target_bytes) begin
            @(ctl_sample);
            if (ctl_edge > start_edge + 40) fail($sformatf("%s: START byte not taken", where));
          end
        end
        begin
          while (clk_edge < close_edge - 2) @(clk_sample);
          @(negedge clk);
          beat_queue.push_back(last);
          queue_beats_pushed++;
          junk_enable = 1'b1;
          while (queue_beats_accepted < queue_beats_pushed) begin
            @(clk_sample);
            if (clk_edge > close_edge + 40) fail($sformatf("%s: last beat not taken", where));
          end
        end
      join
      ctl_release();
      window_last_beat_edge = last_queue_accept_edge;
      achieved = real'(ctl_rise_ps(ctl_last_byte_edge) - clk_rise_ps(last_queue_accept_edge)) / real'(clk_period_ps);
      launch_offsets[part].push_back(achieved);
      note($sformatf("%s: START byte at ctl edge %0d, %0.3f clk cycles after the closing edge %0d (aimed at %0.3f, edges picked %0d ps off)",
                     where, ctl_last_byte_edge, achieved, last_queue_accept_edge, offset, best_error));

      // Keep beats in the skid buffer past the launch, then stop them
      while (clk_edge < window_last_beat_edge + 3 * LAUNCH_LIMIT) @(clk_sample);
      junk_enable = 1'b0;
      while (lnk_rx_valid) begin
        @(clk_sample);
        if (clk_edge > window_last_beat_edge + 400) fail($sformatf("%s: beats after the close not taken", where));
      end
      m_dropped += junk_accepted - junk_before;
    endtask

    // One sweep point: a START held by a closing window opens the next one,
    // whose own START is held beside a SWAP and discarded with it
    task automatic launch_trial(int trial, real offset);
      string label;
      int set;
      int window;
      beat_t beats [$];
      beat_t last;
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      label = $sformatf("trial %0d, START %0.2f cycles after the close", trial, offset);

      // Alternate sets and pages so that no trial finds its answer left over
      set = (trial / 2 + (trial % 2 == 0 ? 1 : 0)) % 2;
      window = 2 * set;
      fresh_core(label);
      if (trial % 2 == 1) swap_only(label);

      // First window: the START is held, a second one is discarded
      case_window_beats(window, beats);
      check_case_masks(window, beats);
      open_window({label, ", first window"}, case_length(window), case_loading(window));
      last = beats.pop_back();
      push_beats(beats, 1'b1);
      wait_beats_accepted(label);
      race_start({label, ", first window"}, last, offset, 0);
      cmd_start();
      m_discarded++;
      expect_status({label, ", first solve"}, 1, 0, 1, 0, status);

      // The held START opens the second window when the solve ends
      wait_solve_count(label, m_solves + 1, status);
      book_solve(case_mask(window, 1), 1'b1);
      predict_clear();
      check_status({label, ", held START opened the second window"}, status, 1, 1, 0, 0);

      // Second window: a SWAP and the START are held, the START is discarded at the end
      case_window_beats(window + 1, beats);
      check_case_masks(window + 1, beats);
      case_window_words(window + 1, words, known);
      expect_back_page(words, known);
      cmd_swap();
      note_swap(NEVER);
      expect_status({label, ", SWAP while the second window is open"}, 1, 1, 0, 1, status);
      last = beats.pop_back();
      push_beats(beats, 1'b1);
      wait_beats_accepted(label);
      race_start({label, ", second window"}, last, offset, 1);
      cmd_start();
      m_discarded++;
      expect_status({label, ", second solve"}, 1, 0, 1, 1, status);
      wait_solve(label, status);
      release_held_swaps();
      book_solve(case_mask(window + 1, 1), 1'b1);
      m_discarded++;
      m_visible = !m_visible;
      hold_flip = 1'b0;

      // Read and compare all 32 subbands
      read_all_words();
      for (int a = 0; a < WORDS; a++) begin
        if (seen_page[a] != m_visible) fail($sformatf("%s: address %0d read from page %0d after the held SWAP", label, a, seen_page[a]));
      end
      expect_status({label, ", after the flip"}, 0, 0, 0, 0, status);
    endtask

    // start_launch: a START reaching the core in every cycle from the window's close to past the solver's launch
    task automatic test_start_launch();
      int trials;
      real first;
      real step;
      real lowest;
      watchdog_cycles = 2_000_000;
      load_case("start_launch");
      capture_clock_bases();

      // A START takes effect at most 10 ctl_clk cycles after its byte, so
      // sending from close - 2 - 16.4 cycles on reaches close - 2. Steps just
      // under one clk cycle skip no cycle of arrival.
      lowest = -2.0 - 10.0 * real'(CTL_PERIOD_PS) / real'(clk_period_ps);
      first = lowest - 1.0;
      step = 0.97;
      trials = int'($ceil((real'(LAUNCH_LIMIT + 2) - first) / step)) + 1;
      note($sformatf("start_launch: %0d trials from %0.2f to %0.2f clk cycles after the close", trials, first, first + step * (trials - 1)));
      for (int trial = 0; trial < trials; trial++) begin
        launch_trial(trial, first + step * trial);
        note($sformatf("trial %0d: both windows held their START, second window's 32 subbands match the model", trial));
      end

      // Check that the offsets reached cover the range without a gap of a cycle
      for (int part = 0; part < 2; part++) begin
        real offsets [$];
        offsets = launch_offsets[part];
        offsets.sort();
        if (offsets[0] > lowest) fail($sformatf("start_launch: window %0d trials start at %0.3f, after %0.3f", part, offsets[0], lowest));
        if (offsets[$] < real'(LAUNCH_LIMIT + 2)) fail($sformatf("start_launch: window %0d trials end at %0.3f, before %0d", part, offsets[$], LAUNCH_LIMIT + 2));
        for (int i = 1; i < offsets.size(); i++) begin
          if (offsets[i] - offsets[i - 1] >= 1.0) fail($sformatf("start_launch: window %0d offsets %0.3f and %0.3f leave a clk cycle out", part, offsets[i - 1], offsets[i]));
        end
        note($sformatf("start_launch: window %0d offsets cover %0.3f to %0.3f clk cycles with no gap of a cycle", part, offsets[0], offsets[$]));
      end
    endtask

    // swap_delay: a START sent during each solve, the SWAP after none, half and a whole window
    task automatic test_swap_delay();
      beat_t beats [$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      watchdog_cycles = 1_200_000;
      load_case("swap_delay");
      load_echo("swap_delay");
      for (int variant = 0; variant < 3; variant++) begin
        int delay;
        delay = variant * case_length(1) * 11 / 2;
        fresh_core($sformatf("SWAP %0d cycles late", delay));
        if (variant == 1) swap_only($sformatf("SWAP %0d cycles late", delay));
        read_gap_chance = 20;
        for (int pair = 0; pair < case_window_count / 2; pair++) begin
          string label;
          int w;
          real distance;
          real bound;
          w = 2 * pair;
          label = $sformatf("SWAP %0d cycles late, windows %0d and %0d", delay, w, w + 1);

          // First window, opened by a START while idle, with reads that must stay on one page
          case_window_beats(w, beats);
          check_case_masks(w, beats);
          open_window(label, case_length(w), case_loading(w));
          read_auto_subband = int'($urandom_range(31, 0));
          read_auto_tap = 0;
          read_auto = READ_BURSTS_GAPS;
          push_beats(beats, 1'b1);
          wait_beats_accepted(label);
          window_last_beat_edge = last_queue_accept_edge;
          wait_clk(100);
          cmd_start();
          expect_status({label, ", START during the first solve"}, 1, 0, 1, 0, status);
          wait_solve_count(label, m_solves + 1, status);
          book_solve(case_mask(w, 1), 1'b1);
          predict_clear();
          check_status({label, ", held START opened the second window"}, status, 1, 1, 0, 0);

          // Second window, with the SWAP sent some time after the first solve ended
          case_window_beats(w + 1, beats);
          check_case_masks(w + 1, beats);
          case_window_words(w + 1, words, known);
          expect_back_page(words, known);
          fork
            begin
              push_beats(beats, 1'b1);
              wait_beats_accepted(label);
            end
            begin
              wait_clk(delay);
              cmd_swap();
              note_swap(NEVER);
              get_status(status);
              check_status({label, ", SWAP while busy"}, status, 1, -1, 0, 1);
            end
          join
          window_last_beat_edge = last_queue_accept_edge;
          wait_clk(100);
          cmd_start();
          expect_status({label, ", START during the second solve"}, 1, 0, 1, 1, status);
          read_auto = READ_NONE;
          wait_reads_done();

          // The SWAP goes ahead when the solve ends, and the START is discarded
          wait_solve(label, status);
          release_held_swaps();
          book_solve(case_mask(w + 1, 1), 1'b1);
          m_discarded++;
          m_visible = !m_visible;
          hold_flip = 1'b0;
          read_all_words();
          for (int a = 0; a < WORDS; a++) begin
            if (seen_page[a] != m_visible) fail($sformatf("%s: address %0d read from page %0d after the held SWAP", label, a, seen_page[a]));
          end
          expect_status({label, ", after the flip"}, 0, 0, 0, 0, status);

          // The taps must be converged from the first swap on
          distance = echo_distance();
          bound = pair == 0 ? CONVERGED_FIRST : CONVERGED_LATER;
          if (distance > bound) fail($sformatf("%s: a tap lies %0.2e from the echo, more than %0.1e", label, distance, bound));
          note($sformatf("%s: 32 subbands match the model, largest distance to the echo %0.2e (limit %0.1e)", label, distance, bound));
        end
      end
    endtask

    // reset_solve: a core reset of the minimum length halfway through a solve
    task automatic test_reset_solve();
      beat_t beats [$];
      logic [31:0] words [WORDS];
      bit known [WORDS];
      status_t status;
      longint solve_cycles;
      watchdog_cycles = 300_000;
      load_case("reset_solve");
      fresh_core("reset_solve");

      // Window 0 gives the visible page taps that the reset must hide
      case_window_beats(0, beats);
      check_case_masks(0, beats);
      case_window_words(0, words, known);
      open_window("window 0", case_length(0), case_loading(0));
      expect_back_page(words, known);
      feed_window("window 0", beats);
      wait_solve("window 0", status);
      solve_cycles = clk_edge - window_last_beat_edge;
      book_solve(case_mask(0, 1), 1'b1);
      check_status("window 0 after solve", status, 0, 0, 0, 0);
      swap_and_read("window 0");
      note($sformatf("window 0: 32 subbands match the model, busy fell about %0d cycles after the last beat", solve_cycles));

      // Window 1, reset halfway through its solve
      case_window_beats(1, beats);
      check_case_masks(1, beats);
      open_window("window 1", case_length(1), case_loading(1));
      feed_window("window 1", beats);
      while (clk_edge < window_last_beat_edge + solve_cycles / 2 - 200) @(clk_sample);
      expect_status("window 1 before the reset", 1, 0, 0, 0, status);
      while (clk_edge < window_last_beat_edge + solve_cycles / 2) @(clk_sample);
      note($sformatf("window 1: core reset of 80 ns %0d cycles after the last beat", clk_edge - window_last_beat_edge));
      pulse_core_reset(80.0);
      hold_flip = 1'b0;
      wait_ctl_ready("after the reset", 40);
      wait_core_ready("after the reset", status);
      check_status("after the reset", status, 0, 0, 0, 0);
      read_all_words();
      for (int a = 0; a < WORDS; a++) begin
        if (seen_page[a] != 0 || seen_word[0][a] !== 32'h0) fail($sformatf("after the reset: address %0d read %08h from page %0d", a, seen_word[0][a], seen_page[a]));
      end
      note("after the reset: both pages invalid, every word reads zero from page 0");

      // Window 2 from the reset state: settings, visible taps and valid bits all reset
      case_window_beats(2, beats);
      check_case_masks(2, beats);
      case_window_words(2, words, known);
      open_window("window 2", case_length(2), case_loading(2));
      expect_back_page(words, known);
      feed_window("window 2", beats);
      wait_solve("window 2", status);
      book_solve(case_mask(2, 1), 1'b1);
      check_status("window 2 after solve", status, 0, 0, 0, 0);
      swap_and_read("window 2");
      note("window 2: 32 subbands match the model of an engine fresh from reset");
    endtask
  endclass

  eca_bench bench;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    // Settle every bench variable before time moves
    bench = new;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clocks_ready = 1'b0;
    checks_armed = 1'b0;
    checks_passed = 0;
    core_resets = 0;
    ctl_resets = 0;
    core_open_edges = 0;
    ctl_open_edges = 0;
    beat_gap_chance = 0;
    beat_gap_max = 0;
    junk_enable = 1'b0;
    pace_check = 1'b0;
    beats_accepted = 0;
    queue_beats_pushed = 0;
    queue_beats_accepted = 0;
    junk_accepted = 0;
    accepted_since_core_reset = 0;
    last_accept_edge = 0;
    last_queue_accept_edge = 0;
    run_accepts = 0;
    run_last_edge = 0;
    pace_intervals = 0;
    pace_interval_sum = 0;
    read_auto = READ_NONE;
    read_auto_subband = 0;
    read_auto_tap = 0;
    read_gap_chance = 0;
    mon_page = 0;
    mon_last_tap = -1;
    interval_may_flip = 1'b0;
    interval_flip_point_ps = 0;
    flip_free = 1'b0;
    hold_flip = 1'b0;
    flips_seen = 0;
    reads_answered = 0;
    readout_latency = -1;
    page_check_on = 1'b1;
    ctl_gap_chance = 0;
    ctl_bytes_sent = 0;
    ctl_last_byte_ps = 0;
    ctl_last_byte_edge = 0;
    tx_ready_mode = TX_READY_HIGH;
    responses_done = 0;
    status_outstanding = 0;
    ctl_lock = 1'b0;
    m_counts_known = 1'b1;
    window_last_beat_edge = 0;
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < WORDS; a++) begin
        page_word[p][a] = 32'h0;
        page_known[p][a] = 1'b0;
        seen_word[p][a] = 32'h0;
      end
    end
    for (int a = 0; a < WORDS; a++) seen_page[a] = -1;
    bench.model_core_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    mismatches = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    void'($urandom(seed));
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    ctl_phase_ps = 1237 + (longint'(seed) * 7919) % 17000;
    bench.note($sformatf("test %s seed %0d clk period %0d ps ctl_clk period %0d ps phase %0d ps", test_name, seed, clk_period_ps, CTL_PERIOD_PS, ctl_phase_ps));
    clocks_ready = 1'b1;

    // Hold both resets over several edges of each clock
    #(200.0);
    checks_armed = 1'b1;
    bench.ctl_reset_release();
    #(37.0);
    bench.core_reset_release();
    bench.wait_clk(4);
    bench.wait_ctl(4);

    case (test_name)
      "workload": bench.test_workload();
      "converge": bench.test_converge();
      "case": bench.test_case();
      "saturate": bench.test_saturate();
      "empty": bench.test_empty();
      "pacing": bench.test_pacing();
      "readout": bench.test_readout();
      "commands": bench.test_commands();
      "start_race": bench.test_start_race();
      "core_reset": bench.test_core_reset();
      "ctl_reset": bench.test_ctl_reset();
      "reset_min": bench.test_reset_min();
      "start_launch": bench.test_start_launch();
      "swap_delay": bench.test_swap_delay();
      "reset_solve": bench.test_reset_solve();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_clk(20);
    bench.note($sformatf("%0d checks passed, %0d reads checked, %0d beats accepted, %0d core resets, %0d controller resets",
                   checks_passed, reads_answered, beats_accepted, core_resets, ctl_resets));
    if (checks_passed == 0) bench.fail("no check ran");
    if (mismatches > 0) bench.fail($sformatf("%0d words read differed from the expected taps", mismatches));
    sram_model_pkg::report();
    $display("BENCH PASS");
    $finish;
  end

endmodule
