// Ollerton-ECA meeting-request testbench

`timescale 1ns / 1ps

module ollerton_eca_meet_tb;

  import eca_tb_pkg::*;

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

  localparam int CTL_PERIOD_PS = 20000;
  localparam int WINDOW = 4;
  localparam int SWEEP = 6;

  string test_name;
  real period_ns;
  int clk_period_ps;
  int failures;
  int checks;

  // Clocks
  int clk_edge;
  longint clk_rise_ps;
  int ctl_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    clk_period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    forever begin
      #(real'(clk_period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    #3.1;
    forever begin
      #10.0;
      ctl_clk = 1'b1;
      #10.0;
      ctl_clk = 1'b0;
    end
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Count edges; inputs are driven and outputs read at falling edges
  always @(posedge clk) begin
    clk_edge++;
    clk_rise_ps = now_ps();
  end

  always @(posedge ctl_clk) ctl_edge++;

  // Verdict
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (clk edge %0d)", test_name, message, clk_edge);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  initial begin
    #20ms;
    fail("watchdog: run did not finish");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Regressor stream
  // ---------------------------------------------------------------------------

  beat_t beat_queue[$];
  bit beat_taken;
  int beats_accepted;
  int last_accept_edge;

  initial begin
    lnk_rx_valid = 1'b0;
    lnk_rx_data = '0;
    beat_taken = 1'b0;
    forever begin
      @(negedge clk);
      if (beat_taken) begin
        void'(beat_queue.pop_front());
        beats_accepted++;
        last_accept_edge = clk_edge;
        beat_taken = 1'b0;
      end
      lnk_rx_valid = beat_queue.size() > 0;
      lnk_rx_data = beat_queue.size() > 0 ? beat_queue[0] : '0;
      beat_taken = lnk_rx_valid && lnk_rx_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient readout
  // ---------------------------------------------------------------------------

  typedef enum int {READ_NONE, READ_TAP0, READ_ORDER, READ_SCRIPT} read_mode_t;

  read_mode_t read_mode;
  int read_script[$];
  int order_word;
  int order_gap;
  int request_edge[$];
  int request_addr[$];
  bit request_order[$];

  // Words as returned
  int word_edge[$];
  int word_addr[$];
  bit word_page[$];
  bit page_valid_model[2];
  int subband_page;
  int subband_tap;

  initial begin
    lnk_rd_req = 1'b0;
    lnk_rd_addr = '0;
    read_mode = READ_NONE;
    forever begin
      int addr;
      bit in_order;
      @(negedge clk);
      addr = -1;
      in_order = 1'b0;
      case (read_mode)
        READ_TAP0: addr = 0;
        READ_ORDER: begin
          if (order_gap > 0) begin
            order_gap--;
          end else begin
            addr = order_word;
            in_order = 1'b1;
            order_word = (order_word + 1) % WORDS;
            order_gap = $urandom_range(2, 0);
          end
        end
        READ_SCRIPT: if (read_script.size() > 0) addr = read_script.pop_front();
        default: ;
      endcase
      lnk_rd_req = addr >= 0;
      lnk_rd_addr = addr >= 0 ? 8'(addr) : '0;
      if (addr >= 0) begin
        request_edge.push_back(clk_edge + 1);
        request_addr.push_back(addr);
        request_order.push_back(in_order);
      end
    end
  end

  // Match each word to its request, four edges later
  initial begin
    forever begin
      @(negedge clk);
      if (request_edge.size() > 0 && request_edge[0] + 4 < clk_edge) begin
        fail($sformatf("no word for the read of %02h sampled at edge %0d", request_addr[0], request_edge[0]));
        void'(request_edge.pop_front());
        void'(request_addr.pop_front());
        void'(request_order.pop_front());
      end
      if (lnk_rd_valid === 1'b1) begin
        if (request_edge.size() == 0 || request_edge[0] + 4 != clk_edge) begin
          fail("lnk_rd_valid with no read four edges before");
        end else begin
          int addr;
          bit in_order;
          addr = request_addr.pop_front();
          in_order = request_order.pop_front();
          word_edge.push_back(request_edge.pop_front());
          word_addr.push_back(addr);
          word_page.push_back(lnk_rd_page);
          checks++;
          if (!page_valid_model[lnk_rd_page] && lnk_rd_data !== 32'h0) begin
            fail($sformatf("word %02h from invalid page %0d reads %08h", addr, lnk_rd_page, lnk_rd_data));
          end

          // A subband read in tap order comes from one page
          if (in_order) begin
            if (addr % TAPS == 0) begin
              subband_page = lnk_rd_page;
            end else if (subband_tap == addr - 1 && subband_page != int'(lnk_rd_page)) begin
              fail($sformatf("subband %0d changed page at tap %0d", addr / TAPS, addr % TAPS));
            end
            subband_tap = addr;
          end
        end
      end
    end
  end

  task automatic clear_words();
    word_edge.delete();
    word_addr.delete();
    word_page.delete();
    subband_tap = -1;
  endtask

  task automatic read_in_order(int from_word);
    order_word = from_word;
    order_gap = 0;
    subband_tap = -1;
    read_mode = READ_ORDER;
  endtask

  task automatic stop_reads();
    read_mode = READ_NONE;
    repeat (8) @(negedge clk);
  endtask

  // Edge of the first word read from the given page, or -1
  function automatic int first_word_on(bit page, int after_edge);
    foreach (word_edge[i]) begin
      if (word_edge[i] > after_edge && word_page[i] == page) return word_edge[i];
    end
    return -1;
  endfunction

  // Check that the page seen by every word flips once, at the given edge
  function automatic void check_pages(string where, bit old_page, int flip_edge);
    foreach (word_edge[i]) begin
      bit expected;
      expected = flip_edge >= 0 && word_edge[i] >= flip_edge ? !old_page : old_page;
      checks++;
      if (word_page[i] != expected) begin
        fail($sformatf("%s: word %02h read at edge %0d came from page %0d, expected %0d",
                       where, word_addr[i], word_edge[i], word_page[i], expected));
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Controller port
  // ---------------------------------------------------------------------------

  logic [7:0] response_bytes[$];
  bit tx_ready_want;
  int last_command_clk_edge;

  initial begin
    ctl_tx_ready = 1'b0;
    forever begin
      @(negedge ctl_clk);
      ctl_tx_ready = tx_ready_want;
      if (ctl_tx_valid === 1'b1 && ctl_tx_ready) response_bytes.push_back(ctl_tx_data);
    end
  end

  // Send one byte; returns after the edge that transfers it
  bit ctl_sending;

  task automatic send_byte(logic [7:0] value);
    bit taken;
    @(negedge ctl_clk);
    if (ctl_sending) fail("two command bytes offered at once");
    ctl_sending = 1'b1;
    ctl_rx_valid = 1'b1;
    ctl_rx_data = value;
    taken = 1'b0;
    while (!taken) begin
      taken = ctl_rx_ready === 1'b1;
      @(posedge ctl_clk);
      last_command_clk_edge = clk_edge;
      if (!taken) @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    ctl_rx_valid = 1'b0;
    ctl_sending = 1'b0;
  endtask

  task automatic wait_ctl(int cycles);
    repeat (cycles) @(negedge ctl_clk);
  endtask

  task automatic get_status(output status_t status, output int request_edge);
    logic [7:0] bytes[RESPONSE_BYTES];
    int waited;
    response_bytes.delete();
    tx_ready_want = 1'b1;
    send_byte(OP_STATUS);
    request_edge = last_command_clk_edge;
    waited = 0;
    while (response_bytes.size() < RESPONSE_BYTES && waited < 400) begin
      @(negedge ctl_clk);
      waited++;
    end
    wait_ctl(2);
    if (response_bytes.size() != RESPONSE_BYTES) begin
      fail($sformatf("status response of %0d bytes", response_bytes.size()));
    end
    for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = i < response_bytes.size() ? response_bytes[i] : 8'hxx;
    check(bytes[0] === RESPONSE_CODE, $sformatf("response code %02h", bytes[0]));
    status = parse_status(bytes);
  endtask

  function automatic void expect_flags(string where, status_t status, int busy, int open, int start_held, int swap_held, int visible);
    checks++;
    if (status.core_in_reset !== 1'b0 || status.busy !== 1'(busy) || status.window_open !== 1'(open)
        || status.start_held !== 1'(start_held) || status.swap_held !== 1'(swap_held)
        || status.visible_page !== 1'(visible)) begin
      fail($sformatf("%s: expected busy=%0d open=%0d start_held=%0d swap_held=%0d visible=%0d, got %s",
                     where, busy, open, start_held, swap_held, visible, status_text(status)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario steps
  // ---------------------------------------------------------------------------

  beat_t window_beats[$];
  int solve_edges;
  int solve_after_last;
  int swap_latency;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    page_valid_model[0] = 1'b0;
    page_valid_model[1] = 1'b0;
    #100;
    rst_n = 1'b1;
    wait_ctl(6);
  endtask

  task automatic command_effect();
    wait_ctl(12);
  endtask

  // Open a window of WINDOW beats and check it with a status
  task automatic open_window(string where);
    status_t status;
    int edge_seen;
    send_byte(OP_SET_WINDOW);
    send_byte(8'h00);
    send_byte(8'(WINDOW));
    send_byte(OP_START);
    command_effect();
    get_status(status, edge_seen);
    expect_flags({where, ", window open"}, status, 1, 1, 0, 0, 0);
  endtask

  // Feed the window from a given edge; returns the last beat's edge
  task automatic feed_window(int from_edge, output int last_edge);
    int target;
    while (clk_edge < from_edge - 2) @(negedge clk);
    #1;
    target = beats_accepted + WINDOW;
    foreach (window_beats[i]) beat_queue.push_back(window_beats[i]);
    while (beats_accepted < target) @(negedge clk);
    last_edge = last_accept_edge;
  endtask

  // Poll status until the engine is idle
  task automatic wait_idle(string where, bit visible, output status_t status, output int last_busy_edge);
    int edge_seen;
    bit reported;
    last_busy_edge = -1;
    reported = 1'b0;
    for (int poll = 0; poll < 400; poll++) begin
      get_status(status, edge_seen);
      if (!status.busy) return;
      checks++;
      if (status.visible_page != visible && !reported) begin
        fail($sformatf("%s: visible page changed while busy: %s", where, status_text(status)));
        reported = 1'b1;
      end
      last_busy_edge = edge_seen;
    end
    fail({where, ": engine still busy after 400 polls"});
  endtask

  // Edge of the clk rise that a ctl rise the given number of cycles after the next one lands on
  task automatic plan_ctl_send(int ctl_cycles, output int send_edge);
    longint send_ps;
    @(negedge ctl_clk);
    send_ps = now_ps() + longint'(ctl_cycles) * CTL_PERIOD_PS + CTL_PERIOD_PS / 2;
    send_edge = clk_edge + int'((send_ps - clk_rise_ps) / clk_period_ps);
  endtask

  task automatic send_at_ctl(int ctl_cycles, logic [7:0] value);
    wait_ctl(ctl_cycles - 1);
    send_byte(value);
  endtask

  // ---------------------------------------------------------------------------
  // Calibration: solve length and command latency, seen at the readout
  // ---------------------------------------------------------------------------

  task automatic calibrate();
    status_t status;
    int edge_seen;
    int first_edge;
    int last_edge;
    int flip_edge;
    int swap_edge;

    core_reset();
    open_window("calibration");
    clear_words();
    read_mode = READ_TAP0;
    first_edge = clk_edge + 4;
    page_valid_model[1] = 1'b1;
    feed_window(first_edge, last_edge);
    send_byte(OP_SWAP);
    command_effect();
    get_status(status, edge_seen);
    expect_flags("calibration, SWAP during the solve", status, 1, 0, 0, 1, 0);

    // Reading tap 0 every cycle flips the page at the solve end
    flip_edge = -1;
    for (int i = 0; i < 20000 && flip_edge < 0; i++) begin
      @(negedge clk);
      flip_edge = first_word_on(1'b1, 0);
    end
    if (flip_edge < 0) begin
      fail("calibration: page never flipped after the solve");
      return;
    end
    check_pages("calibration solve", 1'b0, flip_edge);
    solve_edges = flip_edge - first_edge;
    solve_after_last = flip_edge - last_edge;
    $display("- solve end %0d edges after the first beat is offered (last beat at +%0d)", solve_edges, last_edge - first_edge);
    check(solve_edges > 400 && solve_edges < 8000 + 100, $sformatf("solve end at %0d edges", solve_edges));

    // A SWAP while idle flips at the next tap-0 read
    wait_ctl(4);
    clear_words();
    send_byte(OP_SWAP);
    swap_edge = last_command_clk_edge;
    flip_edge = -1;
    for (int i = 0; i < 200 && flip_edge < 0; i++) begin
      @(negedge clk);
      flip_edge = first_word_on(1'b0, 0);
    end
    read_mode = READ_NONE;
    check(flip_edge > swap_edge, "calibration: idle SWAP did not flip the page");
    swap_latency = flip_edge - swap_edge;
    $display("- SWAP takes effect %0d edges after its byte", swap_latency);
    check(swap_latency > 2 && swap_latency < 10 * 2 + 4, $sformatf("SWAP latency of %0d edges", swap_latency));
    stop_reads();
  endtask

  // ---------------------------------------------------------------------------
  // held_swap: SWAP meeting the window that a held START opens
  // ---------------------------------------------------------------------------

  task automatic held_swap_trial(int offset, ref int held_count, ref int early_count);
    string where;
    status_t status;
    int edge_seen;
    int send_edge;
    int first_edge;
    int last_edge;
    int ctl_cycles;
    int second_edge;
    int first_last_edge;
    int flip_edge;
    int last_busy;

    where = $sformatf("offset %0d", offset);
    core_reset();
    open_window(where);
    page_valid_model[1] = 1'b1;
    clear_words();
    read_in_order(0);

    // Place the first beat so the SWAP lands offset edges after the solve end
    ctl_cycles = (solve_edges + 200) * clk_period_ps / CTL_PERIOD_PS;
    plan_ctl_send(ctl_cycles, send_edge);
    first_edge = send_edge + swap_latency - solve_edges - offset;
    fork
      send_at_ctl(ctl_cycles, OP_SWAP);
      begin
        feed_window(first_edge, first_last_edge);
        send_byte(OP_START);
        command_effect();
        get_status(status, edge_seen);
        expect_flags({where, ", START during the solve"}, status, 1, 0, 1, 0, 0);
      end
    join
    $display("- %s: SWAP byte at edge %0d, first beat at %0d, solve end expected at %0d",
             where, last_command_clk_edge, first_edge, first_edge + solve_edges);
    command_effect();

    // The SWAP is held by the new window, or went ahead at the solve end
    get_status(status, edge_seen);
    if (status.busy) begin
      held_count++;
      expect_flags({where, ", STATUS while the second window is open"}, status, 1, 1, 0, 1, 0);
      check(status.discarded_commands == 0, {where, ": command discarded"});
      second_edge = clk_edge + 2;
      feed_window(second_edge, last_edge);
      $display("- %s: second window from edge %0d to %0d", where, second_edge, last_edge);
      wait_idle(where, 1'b0, status, last_busy);
      flip_edge = -1;
      for (int i = 0; i < 400 && flip_edge < 0; i++) begin
        @(negedge clk);
        flip_edge = first_word_on(1'b1, 0);
      end
      check(flip_edge > last_busy, $sformatf("%s: page flipped at edge %0d, the engine was busy at %0d",
                                             where, flip_edge, last_busy));
      check(flip_edge >= last_edge + solve_after_last,
            $sformatf("%s: page flipped at edge %0d, before the second solve could end", where, flip_edge));
      check_pages({where, ", flip after the second solve"}, 1'b0, flip_edge);
      get_status(status, edge_seen);
      expect_flags({where, ", after the second solve"}, status, 0, 0, 0, 0, 1);
      check(status.solve_count == 2 && status.page1_valid && !status.page0_valid,
            {where, ": after the second solve ", status_text(status)});
    end else begin
      early_count++;
      expect_flags({where, ", SWAP before the held START opened"}, status, 0, 0, 0, 0, 1);
      check(status.discarded_commands == 1 && status.solve_count == 1,
            {where, ": the held START must be discarded, ", status_text(status)});
      flip_edge = first_word_on(1'b1, 0);
      check(flip_edge >= first_last_edge + solve_after_last, $sformatf("%s: page flipped at edge %0d before the solve end", where, flip_edge));
      check_pages({where, ", flip after the first solve"}, 1'b0, flip_edge);
    end
    stop_reads();
  endtask

  task automatic test_held_swap();
    int held_count;
    int early_count;
    calibrate();
    held_count = 0;
    early_count = 0;
    for (int offset = -SWEEP; offset <= SWEEP; offset++) held_swap_trial(offset, held_count, early_count);
    $display("- %0d trials held the SWAP in the second window, %0d let it go at the first solve end", held_count, early_count);
    check(held_count > 0 && early_count > 0, "sweep did not straddle the opening of the second window");
  endtask

  // ---------------------------------------------------------------------------
  // flip_swap: second SWAP just after the flip that releases a held START
  // ---------------------------------------------------------------------------

  task automatic flip_swap_trial(int offset, ref int held_count, ref int discarded_count);
    string where;
    status_t status;
    int edge_seen;
    int send_edge;
    int last_edge;
    int ctl_cycles;
    int read_edge;
    int flip_edge;
    int last_busy;
    bit second_held;

    where = $sformatf("offset %0d", offset);
    core_reset();
    open_window(where);
    feed_window(clk_edge + 2, last_edge);
    wait_idle({where, ", first solve"}, 1'b0, status, last_busy);
    page_valid_model[1] = 1'b1;

    // Stop the reads inside subband 5 so the SWAP waits
    clear_words();
    for (int tap = 0; tap < 4; tap++) read_script.push_back(5 * TAPS + tap);
    read_mode = READ_SCRIPT;
    repeat (12) @(negedge clk);
    send_byte(OP_SWAP);
    send_byte(OP_START);
    command_effect();
    get_status(status, edge_seen);
    expect_flags({where, ", SWAP waiting, START held"}, status, 0, 0, 1, 1, 0);

    // Read tap 0 of subband 6 one edge before the second SWAP lands
    ctl_cycles = 8;
    plan_ctl_send(ctl_cycles, send_edge);
    read_edge = send_edge + swap_latency - 1 - offset;
    fork
      send_at_ctl(ctl_cycles, OP_SWAP);
      begin
        while (clk_edge < read_edge - 2) @(negedge clk);
        #1;
        read_in_order(6 * TAPS);
      end
    join
    $display("- %s: SWAP byte at edge %0d, tap-0 read planned at %0d", where, last_command_clk_edge, read_edge);
    command_effect();

    // The new window is open on the new page
    get_status(status, edge_seen);
    check(status.busy && status.window_open && !status.start_held && status.visible_page,
          {where, ": after the flip ", status_text(status)});
    second_held = status.swap_held;
    if (second_held) begin
      held_count++;
      check(status.discarded_commands == 0, {where, ": second SWAP held and counted as discarded"});
    end else begin
      discarded_count++;
      check(status.discarded_commands == 1, {where, ": second SWAP neither held nor discarded, ", status_text(status)});
    end
    repeat (150) @(negedge clk);
    flip_edge = first_word_on(1'b1, 0);
    check(flip_edge == read_edge, $sformatf("%s: page flipped at edge %0d, the tap-0 read was at %0d", where, flip_edge, read_edge));
    check_pages({where, ", while the window is open"}, 1'b0, flip_edge);

    // Close the window; a held SWAP flips back only after its solve
    clear_words();
    feed_window(clk_edge + 2, last_edge);
    page_valid_model[0] = 1'b1;
    wait_idle(where, 1'b1, status, last_busy);
    repeat (100) @(negedge clk);
    if (second_held) begin
      flip_edge = first_word_on(1'b0, 0);
      check(flip_edge > last_busy, $sformatf("%s: page flipped back at edge %0d, the engine was busy at %0d",
                                             where, flip_edge, last_busy));
      check_pages({where, ", flip back after the solve"}, 1'b1, flip_edge);
    end else begin
      check_pages({where, ", no flip back"}, 1'b1, -1);
    end
    stop_reads();
  endtask

  task automatic test_flip_swap();
    int held_count;
    int discarded_count;
    calibrate();
    held_count = 0;
    discarded_count = 0;
    for (int offset = -SWEEP; offset <= SWEEP; offset++) flip_swap_trial(offset, held_count, discarded_count);
    $display("- %0d trials held the second SWAP, %0d discarded it", held_count, discarded_count);
    check(held_count > 0 && discarded_count > 0, "sweep did not straddle the flip");
  endtask

  // ---------------------------------------------------------------------------
  // status_reset: STATUS waiting behind a stalled response at a core reset
  // ---------------------------------------------------------------------------

  function automatic string bytes_text(logic [7:0] bytes[$]);
    string text;
    text = "";
    foreach (bytes[i]) begin
      if (i % RESPONSE_BYTES == 0 && i > 0) text = {text, " |"};
      text = {text, $sformatf(" %02h", bytes[i])};
    end
    return text;
  endfunction

  task automatic status_reset_trial(int phase_ps);
    string where;
    status_t live;
    status_t first;
    int edge_seen;
    logic [7:0] bytes[RESPONSE_BYTES];

    where = $sformatf("reset phase %0d ps", phase_ps);
    core_reset();

    // Make every counter and flag nonzero
    send_byte(8'h7e);
    send_byte(OP_SET_WINDOW);
    send_byte(8'h00);
    send_byte(8'h00);
    beat_queue.push_back(window_beats[0]);
    beat_queue.push_back(window_beats[1]);
    while (beat_queue.size() > 0) @(negedge clk);
    send_byte(OP_SET_WINDOW);
    send_byte(8'h00);
    send_byte(8'(WINDOW));
    send_byte(OP_START);
    command_effect();
    get_status(live, edge_seen);
    expect_flags({where, ", live state"}, live, 1, 1, 0, 0, 0);
    check(live.dropped_beats == 2 && live.unknown_opcodes == 1 && live.discarded_commands == 1,
          {where, ": live counters ", status_text(live)});

    // Two STATUS bytes with the response stalled on its first byte
    response_bytes.delete();
    tx_ready_want = 1'b0;
    send_byte(OP_STATUS);
    send_byte(OP_STATUS);
    wait_ctl(30);
    check(ctl_tx_valid === 1'b1 && ctl_tx_data === RESPONSE_CODE,
          {where, ": first response not offering its first byte"});

    // Core reset for 80 ns at a varied phase
    #(real'(phase_ps) / 1000.0);
    rst_n = 1'b0;
    #80;
    rst_n = 1'b1;
    wait_ctl(20);
    tx_ready_want = 1'b1;
    for (int i = 0; i < 200 && response_bytes.size() < 2 * RESPONSE_BYTES; i++) @(negedge ctl_clk);
    wait_ctl(30);
    check(response_bytes.size() == 2 * RESPONSE_BYTES,
          $sformatf("%s: %0d response bytes, expected %0d", where, response_bytes.size(), 2 * RESPONSE_BYTES));
    if (response_bytes.size() < 2 * RESPONSE_BYTES) return;

    $display("- %s: responses %s", where, bytes_text(response_bytes));

    // First response: the live snapshot
    for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes[i];
    first = parse_status(bytes);
    check(bytes[0] == RESPONSE_CODE && first == live,
          {where, ": first response ", status_text(first), ", expected ", status_text(live)});

    // Second response: core_in_reset and zeros
    for (int i = 0; i < RESPONSE_BYTES; i++) begin
      logic [7:0] expected;
      expected = i == 0 ? RESPONSE_CODE : i == 1 ? 8'h01 : 8'h00;
      checks++;
      if (response_bytes[RESPONSE_BYTES + i] !== expected) begin
        fail($sformatf("%s: second response byte %0d is %02h, expected %02h", where, i,
                       response_bytes[RESPONSE_BYTES + i], expected));
      end
    end

    // The port works again
    get_status(live, edge_seen);
    expect_flags({where, ", after the reset"}, live, 0, 0, 0, 0, 0);
    check(live.dropped_beats == 0 && live.unknown_opcodes == 0 && live.discarded_commands == 0,
          {where, ": counters after the reset ", status_text(live)});
  endtask

  task automatic test_status_reset();
    // Step the reset over one controller clock period
    for (int phase_ps = 0; phase_ps < CTL_PERIOD_PS; phase_ps += 3300) status_reset_trial(phase_ps);
  endtask

  // ---------------------------------------------------------------------------
  // ready_reset: core reset in the cycle that offers a command's first byte
  // ---------------------------------------------------------------------------

  localparam longint OUTPUT_DELAY_PS = 9000;

  // Changes of ctl_rx_ready, newest last
  longint ready_change_ps[$];
  logic ready_change_value[$];
  bit ready_watch;
  string ready_where;

  always @(ctl_rx_ready) begin
    ready_change_ps.push_back(now_ps());
    ready_change_value.push_back(ctl_rx_ready);
    if (ready_change_ps.size() > 16) begin
      void'(ready_change_ps.pop_front());
      void'(ready_change_value.pop_front());
    end
  end

  // ctl_rx_ready as it stood just before the given time
  function automatic logic ready_before(longint at_ps);
    logic value;
    value = 1'bx;
    foreach (ready_change_ps[i]) begin
      if (ready_change_ps[i] < at_ps) value = ready_change_value[i];
    end
    return value;
  endfunction

  // Check that ctl_rx_ready holds through the output delay before every edge
  always @(posedge ctl_clk) begin
    if (ready_watch) begin
      longint edge_ps;
      edge_ps = now_ps();
      checks++;
      foreach (ready_change_ps[i]) begin
        if (ready_change_ps[i] > edge_ps - OUTPUT_DELAY_PS && ready_change_ps[i] < edge_ps) begin
          fail($sformatf("%s: ctl_rx_ready went to %b %0d ps before the ctl_clk edge at %0d ps",
                         ready_where, ready_change_value[i], edge_ps - ready_change_ps[i], edge_ps));
        end
      end
    end
  end

  // Offer a byte until the controller's flop sees it transferred. The flop
  // samples ctl_rx_ready at the edge through a path of the given delay, so a
  // delay of OUTPUT_DELAY_PS sees the value that the port drove 9.0 ns before.
  task automatic offer_byte(logic [7:0] value, int delay_ps, output int edges);
    bit taken;
    @(negedge ctl_clk);
    if (ctl_sending) fail("two command bytes offered at once");
    ctl_sending = 1'b1;
    ctl_rx_valid = 1'b1;
    ctl_rx_data = value;
    edges = 0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge ctl_clk);
      edges++;
      taken = ready_before(now_ps() - delay_ps) === 1'b1;
    end
    @(negedge ctl_clk);
    ctl_rx_valid = 1'b0;
    ctl_sending = 1'b0;
  endtask

  task automatic wait_beats();
    while (beat_queue.size() > 0) @(negedge clk);
    command_effect();
  endtask

  task automatic ready_reset_trial(int before_ps, int low_ns, int delay_ps, ref int whole_count, ref int lost_count);
    string where;
    status_t status;
    int edge_seen;
    int first_edges;
    int edges;
    int failures_before;

    where = $sformatf("rst_n %0d ps before the edge, low %0d ns, ready seen %0d ps late", before_ps, low_ns, delay_ps);
    ready_where = where;
    failures_before = failures;

    // Reset both domains just after an edge, clear of the output delay
    @(posedge ctl_clk);
    #1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    page_valid_model[0] = 1'b0;
    page_valid_model[1] = 1'b0;
    #100;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ctl(6);
    check(ctl_rx_ready === 1'b1 && ctl_tx_valid === 1'b0, {where, ": port not idle before the offer"});

    // Offer SET_WINDOW for the edge after next, rst_n falling in that cycle
    @(posedge ctl_clk);
    fork
      begin
        #(real'(CTL_PERIOD_PS - before_ps) / 1000.0);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
      end
      offer_byte(OP_SET_WINDOW, delay_ps, first_edges);
    join

    // Send the payload, length 3, once the port is ready again
    offer_byte(8'h00, delay_ps, edges);
    offer_byte(8'h03, delay_ps, edges);
    $display("- %s: opcode seen taken at edge %0d of its offer", where, first_edges);
    command_effect();

    // Check that no payload byte was read as an opcode
    get_status(status, edge_seen);
    expect_flags({where, ", after SET_WINDOW 3"}, status, 0, 0, 0, 0, 0);
    check(status.unknown_opcodes == 0 && status.discarded_commands == 0 && status.dropped_beats == 0,
          {where, ": counters after SET_WINDOW 3 ", status_text(status)});
    if (failures != failures_before) return;

    // Measure the window length: open at two beats, closed at three
    send_byte(OP_START);
    command_effect();
    beat_queue.push_back(window_beats[0]);
    beat_queue.push_back(window_beats[1]);
    wait_beats();
    get_status(status, edge_seen);
    expect_flags({where, ", two beats into the window"}, status, 1, 1, 0, 0, 0);
    beat_queue.push_back(window_beats[2]);
    wait_beats();
    get_status(status, edge_seen);
    if (!status.window_open) begin
      whole_count++;
      expect_flags({where, ", third beat"}, status, 1, 0, 0, 0, 0);
    end else begin
      // Lost whole, so the window runs to the length from the reset
      lost_count++;
      for (int i = 3; i < RESET_WINDOW_LENGTH - 1; i++) beat_queue.push_back(window_beats[i % WINDOW]);
      wait_beats();
      get_status(status, edge_seen);
      expect_flags({where, ", one beat before the reset length"}, status, 1, 1, 0, 0, 0);
      beat_queue.push_back(window_beats[3]);
      wait_beats();
      get_status(status, edge_seen);
      expect_flags({where, ", at the reset length"}, status, 1, 0, 0, 0, 0);
    end
    check(status.dropped_beats == 0 && status.unknown_opcodes == 0 && status.discarded_commands == 0,
          {where, ": counters after the window ", status_text(status)});
  endtask

  task automatic test_ready_reset();
    int before_points[] = '{500, 1500, 2500, 3500, 4500, 5500, 6500, 7500, 8500, 9500, 12000, 15000, 17500, 19500};
    int delays[] = '{0, OUTPUT_DELAY_PS};
    int whole_count;
    int lost_count;
    int trial;
    whole_count = 0;
    lost_count = 0;
    trial = 0;
    ready_watch = 1'b1;
    foreach (delays[d]) begin
      foreach (before_points[p]) begin
        ready_reset_trial(before_points[p], 80 + 20 * (trial % 3), delays[d], whole_count, lost_count);
        trial++;
      end
    end
    ready_watch = 1'b0;
    $display("- %0d trials took SET_WINDOW 3 whole, %0d lost it whole", whole_count, lost_count);
  endtask

  // ---------------------------------------------------------------------------
  // status_reset_sweep: core reset as a waiting STATUS takes its snapshot
  // ---------------------------------------------------------------------------

  task automatic status_reset_sweep_trial(int after_ps, int stall_cycles, int low_ns, ref int before_count, ref int reset_count);
    string where;
    status_t expected;
    status_t live;
    status_t first;
    status_t second;
    int edge_seen;
    logic [7:0] bytes[RESPONSE_BYTES];
    bit reset_answer;

    where = $sformatf("rst_n %0d ps after the last byte, stall %0d cycles, low %0d ns", after_ps, stall_cycles, low_ns);
    core_reset();

    // Drop one beat with no window open
    beat_queue.push_back(window_beats[0]);
    wait_beats();
    get_status(live, edge_seen);
    expected = '0;
    expected.dropped_beats = 16'd1;
    check(live == expected, {where, ": live state ", status_text(live)});

    // Two STATUS bytes with the first response stalled on its first byte
    response_bytes.delete();
    tx_ready_want = 1'b0;
    send_byte(OP_STATUS);
    send_byte(OP_STATUS);
    wait_ctl(stall_cycles);
    check(ctl_tx_valid === 1'b1 && ctl_tx_data === RESPONSE_CODE && response_bytes.size() == 0,
          {where, ": first response not stalled on its first byte"});

    // Take the first response. The byte driver runs at the falling edge, so
    // look just after it to know the last byte's edge before it comes.
    tx_ready_want = 1'b1;
    while (response_bytes.size() < RESPONSE_BYTES) begin
      @(negedge ctl_clk);
      #0.001;
    end
    @(posedge ctl_clk);

    // Core reset from the last byte's edge
    #(real'(after_ps) / 1000.0);
    rst_n = 1'b0;
    page_valid_model[0] = 1'b0;
    page_valid_model[1] = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    for (int i = 0; i < 200 && response_bytes.size() < 2 * RESPONSE_BYTES; i++) @(negedge ctl_clk);
    wait_ctl(30);
    check(response_bytes.size() == 2 * RESPONSE_BYTES,
          $sformatf("%s: %0d response bytes, expected %0d", where, response_bytes.size(), 2 * RESPONSE_BYTES));
    if (response_bytes.size() < 2 * RESPONSE_BYTES) return;

    // First response: the live snapshot
    for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes[i];
    first = parse_status(bytes);
    check(bytes[0] === RESPONSE_CODE && first == live,
          {where, ": first response ", status_text(first), ", expected ", status_text(live)});

    // Second response: the same snapshot, or core_in_reset and zeros
    for (int i = 0; i < RESPONSE_BYTES; i++) bytes[i] = response_bytes[RESPONSE_BYTES + i];
    second = parse_status(bytes);
    expected = '0;
    expected.core_in_reset = 1'b1;
    reset_answer = second == expected;
    checks++;
    if (bytes[0] !== RESPONSE_CODE || !(second == live || reset_answer)) begin
      fail($sformatf("%s: second response%s is neither the snapshot before the reset nor the reset answer",
                     where, bytes_text(response_bytes[RESPONSE_BYTES:2 * RESPONSE_BYTES - 1])));
    end else if (reset_answer) begin
      reset_count++;
    end else begin
      before_count++;
    end
    $display("- %s: second response %s", where, reset_answer ? "reset answer" : second == live ? "snapshot" : "mixed");

    // The port works again
    get_status(live, edge_seen);
    check(live == '0, {where, ": after the reset ", status_text(live)});
  endtask

  task automatic test_status_reset_sweep();
    int before_count;
    int reset_count;
    int trial;
    before_count = 0;
    reset_count = 0;
    trial = 0;
    for (int stall_cycles = 16; stall_cycles <= 40; stall_cycles++) begin
      for (int after_ps = 0; after_ps <= 19500; after_ps += 1500) begin
        status_reset_sweep_trial(after_ps, stall_cycles, 80 + 20 * (trial % 3), before_count, reset_count);
        trial++;
      end
    end
    $display("- %0d trials answered with the snapshot before the reset, %0d with the reset answer", before_count, reset_count);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "held_swap";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < WINDOW; i++) window_beats.push_back(random_beat(i, 900, 300));

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    ctl_rx_valid = 1'b0;
    ctl_rx_data = '0;
    tx_ready_want = 1'b1;
    lnk_rd_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #200;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ctl(6);

    $display("- run %s", test_name);
    case (test_name)
      "held_swap": test_held_swap();
      "flip_swap": test_flip_swap();
      "status_reset": test_status_reset();
      "ready_reset": test_ready_reset();
      "status_reset_sweep": test_status_reset_sweep();
      default: fail("unknown test");
    endcase
    wait_ctl(10);
    $display("- %0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
