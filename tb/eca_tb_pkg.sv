// Testbench types and helpers

package eca_tb_pkg;

  localparam int SUBBANDS = 32;
  localparam int TAPS = 8;
  localparam int WORDS = 256;
  localparam int TERMS = 44;
  localparam int RESPONSE_BYTES = 19;

  localparam logic [7:0] OP_SET_WINDOW = 8'h01;
  localparam logic [7:0] OP_SET_LOADING = 8'h02;
  localparam logic [7:0] OP_START = 8'h03;
  localparam logic [7:0] OP_SWAP = 8'h04;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] RESPONSE_CODE = 8'h85;

  localparam int RESET_WINDOW_LENGTH = 1024;
  localparam int RESET_LOADING = 16;

  typedef logic [220:0] beat_t;
  typedef logic [7:0] byte_queue_t[$];

  typedef struct packed {
    logic core_in_reset;
    logic busy;
    logic window_open;
    logic start_held;
    logic swap_held;
    logic visible_page;
    logic page0_valid;
    logic page1_valid;
    logic [31:0] sat_mask;
    logic [31:0] singular_mask;
    logic [31:0] empty_mask;
    logic [15:0] dropped_beats;
    logic [7:0] unknown_opcodes;
    logic [7:0] discarded_commands;
    logic [7:0] solve_count;
  } status_t;

  // Beat fields
  function automatic int beat_subband(beat_t beat);
    return int'(beat[220:216]);
  endfunction

  function automatic beat_t make_beat(int subband, int x_i[8], int x_q[8], int e_i, int e_q);
    /* verilator no_inline_task */
    beat_t beat;
    beat = '0;
    for (int k = 0; k < 8; k++) begin
      beat[24 * k +: 12] = x_i[k][11:0];
      beat[24 * k + 12 +: 12] = x_q[k][11:0];
    end
    beat[192 +: 12] = e_i[11:0];
    beat[204 +: 12] = e_q[11:0];
    beat[220:216] = subband[4:0];
    return beat;
  endfunction

  function automatic int random_sample(int amplitude);
    return int'($urandom_range(2 * amplitude, 0)) - amplitude;
  endfunction

  // Build a beat with uniform random samples
  function automatic beat_t random_beat(int subband, int amplitude, int residual_amplitude);
    /* verilator no_inline_task */
    int x_i[8];
    int x_q[8];
    for (int k = 0; k < 8; k++) begin
      x_i[k] = random_sample(amplitude);
      x_q[k] = random_sample(amplitude);
    end
    return make_beat(subband, x_i, x_q, random_sample(residual_amplitude), random_sample(residual_amplitude));
  endfunction

  // Build a beat whose every tap is -2048 - 2048j and whose residual is zero
  function automatic beat_t full_scale_beat(int subband);
    int x_i[8];
    int x_q[8];
    for (int k = 0; k < 8; k++) begin
      x_i[k] = -2048;
      x_q[k] = -2048;
    end
    return make_beat(subband, x_i, x_q, 0, 0);
  endfunction

  // Build a beat with one tap at -2048 - 2048j and small random samples elsewhere
  function automatic beat_t tap_full_scale_beat(int subband, int tap, int amplitude, bit full_residual);
    /* verilator no_inline_task */
    int x_i[8];
    int x_q[8];
    for (int k = 0; k < 8; k++) begin
      x_i[k] = k == tap ? -2048 : random_sample(amplitude);
      x_q[k] = k == tap ? -2048 : random_sample(amplitude);
    end
    return full_residual ? make_beat(subband, x_i, x_q, -2048, -2048) : make_beat(subband, x_i, x_q, 0, 0);
  endfunction

  // Samples x_0 to x_7 and e as integers
  function automatic void beat_samples(beat_t beat, output int sample_i [9], output int sample_q [9]);
    /* verilator no_inline_task */
    logic [215:0] samples;
    logic signed [11:0] part;
    samples = beat[215:0];
    for (int k = 0; k < 9; k++) begin
      part = samples[11:0];
      sample_i[k] = int'(part);
      part = samples[23:12];
      sample_q[k] = int'(part);
      samples = samples >> 24;
    end
  endfunction

  // Term products, upper triangle of R then p
  function automatic void beat_terms(beat_t beat, output longint term_i [TERMS], output longint term_q [TERMS]);
    /* verilator no_inline_task */
    int sample_i [9];
    int sample_q [9];
    int term;
    beat_samples(beat, sample_i, sample_q);
    term = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        term_i[term] = longint'(sample_i[i]) * sample_i[j] + longint'(sample_q[i]) * sample_q[j];
        term_q[term] = longint'(sample_i[i]) * sample_q[j] - longint'(sample_q[i]) * sample_i[j];
        term++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      longint a_i;
      longint a_q;
      a_i = sample_i[i];
      a_q = sample_q[i];
      term_i[36 + i] = a_i * longint'(sample_i[8]) + a_q * longint'(sample_q[8]);
      term_q[36 + i] = a_i * longint'(sample_q[8]) - a_q * longint'(sample_i[8]);
    end
  endfunction

  function automatic status_t parse_status(logic [7:0] bytes[RESPONSE_BYTES]);
    status_t status;
    status.core_in_reset = bytes[1][0];
    status.busy = bytes[1][1];
    status.window_open = bytes[1][2];
    status.start_held = bytes[1][3];
    status.swap_held = bytes[1][4];
    status.visible_page = bytes[1][5];
    status.page0_valid = bytes[1][6];
    status.page1_valid = bytes[1][7];
    status.sat_mask = {bytes[2], bytes[3], bytes[4], bytes[5]};
    status.singular_mask = {bytes[6], bytes[7], bytes[8], bytes[9]};
    status.empty_mask = {bytes[10], bytes[11], bytes[12], bytes[13]};
    status.dropped_beats = {bytes[14], bytes[15]};
    status.unknown_opcodes = bytes[16];
    status.discarded_commands = bytes[17];
    status.solve_count = bytes[18];
    return status;
  endfunction

  function automatic string status_text(status_t status);
    return $sformatf("reset=%0d busy=%0d open=%0d start_held=%0d swap_held=%0d visible=%0d valid=%0d%0d sat=%08h singular=%08h empty=%08h dropped=%0d unknown=%0d discarded=%0d solves=%0d",
                     status.core_in_reset, status.busy, status.window_open, status.start_held,
                     status.swap_held, status.visible_page, status.page1_valid, status.page0_valid,
                     status.sat_mask, status.singular_mask, status.empty_mask, status.dropped_beats,
                     status.unknown_opcodes, status.discarded_commands, status.solve_count);
  endfunction

endpackage
