// Ollerton-ECA shared constants

package eca_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int SUBBANDS = 32;
  localparam int TAPS = 8;
  localparam int TERMS = 44;
  localparam int TERMS_PER_LANE = 11;
  localparam int SUBBAND_BITS = 5;
  localparam int TAP_INDEX_BITS = 3;
  localparam int TERM_INDEX_BITS = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int COMPLEX_BITS = 2 * SAMPLE_BITS;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + 1;
  localparam int ACC_BITS = 32;
  localparam int ACC_ADDR_BITS = SUBBAND_BITS + TERM_INDEX_BITS;
  localparam int COEF_BITS = 32;
  localparam int COEF_ADDR_BITS = SUBBAND_BITS + TAP_INDEX_BITS;
  localparam int BEAT_BITS = (TAPS + 1) * COMPLEX_BITS + SUBBAND_BITS;

  // Regressor broadcast
  localparam int BEAT_INTERVAL = 11;
  localparam int BEAT_SAMPLES = TAPS + 1;
  localparam int RESIDUAL_INDEX = TAPS;
  localparam int HEADER_INDEX = BEAT_SAMPLES;
  localparam int BROADCAST_BITS = COMPLEX_BITS;
  localparam int BROADCAST_INDEX_BITS = 4;

  // Macro timing in clk cycles
  localparam int MACRO_TURNAROUND = 1;
  localparam int RMW_LATENCY = 4;

  // Window and loading
  localparam int WINDOW_BITS = 16;
  localparam int LOADING_BITS = 8;
  localparam logic [WINDOW_BITS-1:0] WINDOW_RESET = 16'd1024;
  localparam logic [LOADING_BITS-1:0] LOADING_RESET = 8'd16;

  // Controller opcodes
  localparam logic [7:0] OP_SET_WINDOW = 8'h01;
  localparam logic [7:0] OP_SET_LOADING = 8'h02;
  localparam logic [7:0] OP_START = 8'h03;
  localparam logic [7:0] OP_SWAP = 8'h04;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] STATUS_CODE = 8'h85;
  localparam int STATUS_BYTES = 19;

  // Command word crossing to the core: kind and payload
  localparam int CMD_KIND_BITS = 3;
  localparam int CMD_PAYLOAD_BITS = 16;
  localparam int CMD_BITS = CMD_KIND_BITS + CMD_PAYLOAD_BITS;
  localparam logic [CMD_KIND_BITS-1:0] CMD_SET_WINDOW = 3'd1;
  localparam logic [CMD_KIND_BITS-1:0] CMD_SET_LOADING = 3'd2;
  localparam logic [CMD_KIND_BITS-1:0] CMD_START = 3'd3;
  localparam logic [CMD_KIND_BITS-1:0] CMD_SWAP = 3'd4;
  localparam logic [CMD_KIND_BITS-1:0] CMD_UNKNOWN = 3'd7;

  // Status word crossing to the controller, response bytes 1 to 18 less core_in_reset
  localparam int STATUS_FLAG_BITS = 7;
  localparam int DROPPED_BITS = 16;
  localparam int COUNT_BITS = 8;
  localparam int STATUS_BITS = STATUS_FLAG_BITS + 3 * SUBBANDS + DROPPED_BITS + 3 * COUNT_BITS;

  // Solver interface
  localparam int ACC_RD_LATENCY = 3;
  localparam int COEF_RD_LATENCY = 3;
  localparam int LEAD_BITS = 6;
  localparam int SHIFT_BITS = 6;
  localparam int RETURN_BITS = LEAD_BITS + 2 * 18;
  localparam int LANE_INDEX_BITS = 2;

  // Map row and column to the term index, column RESIDUAL_INDEX being the residual
  function automatic int term_of(input int row, input int column);
    int term;
    term = 0;
    if (column == RESIDUAL_INDEX) begin
      term = TERMS - TAPS + row;
    end else begin
      for (int r = 0; r < row; r++) begin
        term += TAPS - r;
      end
      term += column - row;
    end
    return term;
  endfunction

  function automatic int term_row(input int term);
    int row;
    row = 0;
    for (int r = 0; r < TAPS; r++) begin
      for (int c = r; c <= RESIDUAL_INDEX; c++) begin
        if (term_of(r, c) == term) begin
          row = r;
        end
      end
    end
    return row;
  endfunction

  function automatic int term_column(input int term);
    int column;
    column = 0;
    for (int r = 0; r < TAPS; r++) begin
      for (int c = r; c <= RESIDUAL_INDEX; c++) begin
        if (term_of(r, c) == term) begin
          column = c;
        end
      end
    end
    return column;
  endfunction

  function automatic int term_lane(input int term);
    return term / TERMS_PER_LANE;
  endfunction

  function automatic int term_local(input int term);
    return term % TERMS_PER_LANE;
  endfunction

  // Solver formats
  localparam int SOLVER_SETS = 2;
  localparam int WORK_BITS = 18;
  localparam int WORK_FRACTION = 17;
  localparam int ENTRY_BITS = 2 * WORK_BITS;
  localparam int SUM_BITS = 40;
  localparam int SUM_FRACTION = 34;
  localparam int PRODUCT_WIDE_BITS = 2 * WORK_BITS;
  localparam int EXP_BITS = 10;
  localparam logic signed [EXP_BITS-1:0] EXP_ZERO = -10'sd512;
  localparam int EBASE_BITS = EXP_BITS + 1;
  localparam int HALF_SHIFT_BITS = 3;
  localparam int ALIGN_MAX = WORK_FRACTION;
  localparam int ALIGN_BITS = 5;
  localparam int LOADING_SHIFT = WORK_FRACTION - 12;
  localparam logic signed [SUM_BITS-1:0] PIVOT_MIN = 40'sd524288;
  localparam int RSQRT_ITERATIONS = 16;
  localparam int DELTA_BITS = 18;
  localparam int TAP_BITS = 16;
  localparam int TAP_FRACTION = 13;
  localparam int BLOCK_EXP_BITS = 6;

  // Solver schedule in cycles after a step's decision
  localparam int READ_LATENCY = 7;
  localparam int RESULT_DEPENDENCY = 6;
  localparam int FLIGHT = 10;
  localparam int ROOT_LOOKAHEAD_COUNT = RSQRT_ITERATIONS - READ_LATENCY + 1;
  localparam int PIVOT_ROW_ENTRIES = TAPS + 1;

  // Solver program phases of one subband
  typedef enum logic [3:0] {
    PHASE_DIAGONAL,
    PHASE_HEAD,
    PHASE_PIVOT,
    PHASE_TERM,
    PHASE_ROW,
    PHASE_FORWARD,
    PHASE_LAST_Y,
    PHASE_BACK,
    PHASE_UPDATE,
    PHASE_END
  } phase_t;

  // Operand sources
  localparam logic [1:0] SOURCE_ROW = 2'd0;
  localparam logic [1:0] SOURCE_Y = 2'd1;
  localparam logic [1:0] SOURCE_RETURN = 2'd2;
  localparam logic [1:0] SOURCE_NONE = 2'd3;
  localparam logic [2:0] FACTOR_ROW = 3'd0;
  localparam logic [2:0] FACTOR_Y = 3'd1;
  localparam logic [2:0] FACTOR_RETURN = 3'd2;
  localparam logic [2:0] FACTOR_ZERO = 3'd3;
  localparam logic [2:0] FACTOR_ROOT = 3'd4;
  localparam logic [2:0] FACTOR_SAME = 3'd5;

  // Exponent handling of an operation
  localparam logic [1:0] EXPONENT_NONE = 2'd0;
  localparam logic [1:0] EXPONENT_FORWARD = 2'd1;
  localparam logic [1:0] EXPONENT_UPDATE = 2'd2;
  localparam logic [1:0] EXPONENT_SCALE = 2'd3;

  // Result destinations
  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_ROW = 2'd1;
  localparam logic [1:0] DEST_Y = 2'd2;

  // One step of a subband's program: a macro read, an operation, or both
  typedef struct packed {
    logic        exists;
    logic        read;
    logic        read_raw;
    logic        read_residual;
    logic        read_written;
    logic [2:0]  read_row;
    logic [3:0]  read_column;
    logic        read_to_row;
    logic [3:0]  read_index;
    logic        read_diagonal;
    logic        mac;
    logic        first;
    logic        last;
    logic        conj;
    logic        neg;
    logic [2:0]  mode;
    logic [1:0]  a_source;
    logic [3:0]  a_index;
    logic        a_fused;
    logic [2:0]  b_source;
    logic [3:0]  b_index;
    logic [1:0]  init_source;
    logic [3:0]  init_index;
    logic [1:0]  exponent;
    logic [2:0]  row;
    logic [1:0]  dest;
    logic [3:0]  dest_index;
    logic        write;
    logic [2:0]  write_row;
    logic [3:0]  write_column;
    logic        forward_y;
    logic [8:0]  row_sources;
    logic [7:0]  y_sources;
    logic        root;
    logic [2:0]  root_index;
    logic        writer_gate;
    logic        final_step;
  } step_t;

  // Fields of a step that the MAC and the operand fetch use
  typedef struct packed {
    logic        first;
    logic        last;
    logic        conj;
    logic        neg;
    logic [2:0]  mode;
    logic [1:0]  a_source;
    logic [3:0]  a_index;
    logic        a_fused;
    logic [2:0]  b_source;
    logic [3:0]  b_index;
    logic [1:0]  init_source;
    logic [3:0]  init_index;
    logic [1:0]  exponent;
    logic [2:0]  row;
    logic [1:0]  dest;
    logic [3:0]  dest_index;
    logic        write;
    logic [2:0]  write_row;
    logic [3:0]  write_column;
    logic        forward_y;
  } operation_t;

  // Normalizer modes
  localparam logic [2:0] MODE_PIVOT = 3'd0;
  localparam logic [2:0] MODE_FIXED = 3'd1;
  localparam logic [2:0] MODE_FLOAT = 3'd2;
  localparam logic [2:0] MODE_SCALE_U = 3'd3;
  localparam logic [2:0] MODE_SCALE_Y = 3'd4;

  // Term number of a row and column, as a table so that no adder sits on an address
  function automatic logic [5:0] term_number(input logic [2:0] row, input logic [3:0] column);
    logic [5:0] term;
    term = '0;
    for (int r = 0; r < TAPS; r++) begin
      for (int c = r; c <= RESIDUAL_INDEX; c++) begin
        term |= 6'(term_of(r, c)) & {6{row == 3'(r) && column == 4'(c)}};
      end
    end
    return term;
  endfunction

  // Lane and local term of a row and column
  function automatic logic [LANE_INDEX_BITS+TERM_INDEX_BITS-1:0] term_place(input logic [2:0] row,
                                                                          input logic [3:0] column);
    logic [LANE_INDEX_BITS+TERM_INDEX_BITS-1:0] place;
    place = '0;
    for (int r = 0; r < TAPS; r++) begin
      for (int c = r; c <= RESIDUAL_INDEX; c++) begin
        place |= {LANE_INDEX_BITS'(term_lane(term_of(r, c))), TERM_INDEX_BITS'(term_local(term_of(r, c)))}
                 & {(LANE_INDEX_BITS+TERM_INDEX_BITS){row == 3'(r) && column == 4'(c)}};
      end
    end
    return place;
  endfunction

endpackage
