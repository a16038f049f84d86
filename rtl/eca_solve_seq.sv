// Solver sequencer

module eca_solve_seq
  import eca_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,

    input  logic                                  launch,
    input  logic [SUBBANDS-1:0]                   valid_mask,
    input  logic [SUBBANDS-1:0]                   sat_mask,
    output logic                                  busy,
    output logic                                  done,
    output logic [SUBBANDS-1:0]                   singular_mask,

    // Accumulator reads and terms to the normalizer
    output logic                                  acc_rd_en,
    output logic [1:0]                            acc_rd_lane,
    output logic [ACC_ADDR_BITS-1:0]              acc_rd_addr,
    output logic                                  term_valid,
    output logic                                  term_pass2,
    output logic                                  term_set,
    output logic [ENTRY_INDEX_BITS-1:0]           term_entry,
    output logic                                  term_diagonal,
    output logic                                  term_residual,
    output logic                                  term_first,
    output logic                                  term_last,
    output logic [BLOCK_EXP_BITS-1:0]             term_shift_r,
    output logic [BLOCK_EXP_BITS-1:0]             term_shift_p,
    input  logic                                  block_valid,
    input  logic                                  block_set,
    input  logic [BLOCK_EXP_BITS-1:0]             block_shift_r,
    input  logic [BLOCK_EXP_BITS-1:0]             block_shift_p,
    input  logic                                  block_zero,
    input  logic                                  load_we,
    input  logic                                  load_set,
    output logic [SOLVER_SETS-1:0]                exp_clear,

    // Operations to the MAC
    output logic                                  issue_valid,
    output logic                                  issue_set,
    output logic                                  issue_first,
    output logic                                  issue_last,
    output logic                                  issue_conj,
    output logic                                  issue_neg,
    output logic                                  issue_zero_b,
    output logic                                  issue_zero_init,
    output logic [HALF_SHIFT_BITS-1:0]            issue_a_shift,
    output logic [ALIGN_BITS-1:0]                 issue_b_shift,
    output logic [ALIGN_BITS-1:0]                 issue_init_shift,
    output logic [ENTRY_INDEX_BITS-1:0]           issue_a_addr,
    output logic [ENTRY_INDEX_BITS-1:0]           issue_b_addr,
    output logic [ENTRY_INDEX_BITS-1:0]           issue_init_addr,
    output logic [2:0]                            issue_mode,
    output logic [ENTRY_INDEX_BITS-1:0]           issue_dest,
    output logic [TAP_INDEX_BITS-1:0]             issue_row,
    output logic                                  issue_column8,
    output logic                                  issue_forward_y,
    output logic signed [EBASE_BITS-1:0]          issue_ebase,

    // State from the working sets and the normalizer
    input  logic [SOLVER_SETS*TAPS*EXP_BITS-1:0]  exponents,
    input  logic [SOLVER_SETS*TAPS*HALF_SHIFT_BITS-1:0] half_shifts,
    input  logic                                  exp_we,
    input  logic                                  exp_set,
    input  logic [EXP_BITS-1:0]                   exp_data,
    input  logic                                  exp_forward_y,
    input  logic [EXP_BITS-1:0]                   exp_y_data,
    input  logic                                  clear_valid,
    input  logic                                  clear_set,
    input  logic [ENTRY_INDEX_BITS-1:0]           clear_dest,
    input  logic                                  pivot_valid,
    input  logic                                  pivot_set,
    input  logic [TAP_INDEX_BITS-1:0]             pivot_row,
    input  logic [WORK_BITS-1:0]                  pivot_mantissa,
    input  logic                                  pivot_singular,

    // Reciprocal square root
    output logic                                  root_start,
    output logic [WORK_BITS-1:0]                  root_mantissa,
    input  logic                                  root_ready,
    input  logic                                  root_almost_done,
    input  logic                                  root_done,
    output logic                                  root_set,
    output logic [TAP_INDEX_BITS-1:0]             root_row,

    // Coefficients
    output logic                                  tap_active,
    output logic                                  tap_set,
    output logic [TAP_INDEX_BITS-1:0]             tap_row,
    output logic signed [7:0]                     delta_bias,
    output logic                                  delta_zero,
    input  logic signed [DELTA_BITS-1:0]          delta_re,
    input  logic signed [DELTA_BITS-1:0]          delta_im,
    output logic                                  coef_rd_en,
    output logic [COEF_ADDR_BITS-1:0]             coef_rd_addr,
    input  logic [COEF_BITS-1:0]                  coef_rd_data,
    output logic                                  coef_wr_en,
    output logic [COEF_ADDR_BITS-1:0]             coef_wr_addr,
    output logic [COEF_BITS-1:0]                  coef_wr_data
);

    // Program phases of one subband
    typedef enum logic [3:0] {
        PH_HEAD_PIVOT,
        PH_HEAD_FORWARD,
        PH_SCALE_FIRST,
        PH_PIVOT,
        PH_SCALE_REST,
        PH_FORWARD_Y,
        PH_FIXED,
        PH_FORWARD,
        PH_BACK_D,
        PH_UPDATE,
        PH_END
    } phase_t;

    typedef enum logic [1:0] {
        PASS1_NONE,
        PASS1_BUSY,
        PASS1_DONE
    } pass1_t;

    typedef struct packed {
        logic                          exists;
        logic                          use_a;
        logic                          use_b;
        logic                          use_init;
        logic                          use_y;
        logic [ENTRY_INDEX_BITS-1:0]   a_addr;
        logic [ENTRY_INDEX_BITS-1:0]   b_addr;
        logic [ENTRY_INDEX_BITS-1:0]   init_addr;
        logic [ENTRY_INDEX_BITS-1:0]   y_addr;
        logic                          first;
        logic                          last;
        logic                          conj;
        logic                          neg;
        logic                          zero_b;
        logic                          zero_init;
        logic [HALF_SHIFT_BITS-1:0]    a_shift;
        logic [ALIGN_BITS-1:0]         b_shift;
        logic [ALIGN_BITS-1:0]         init_shift;
        logic [2:0]                    mode;
        logic                          has_dest;
        logic [ENTRY_INDEX_BITS-1:0]   dest;
        logic [TAP_INDEX_BITS-1:0]     row;
        logic                          column8;
        logic                          forward_y;
        logic signed [EBASE_BITS-1:0]  ebase;
    } op_t;

    localparam int L_ACC = ACC_RD_LATENCY;
    localparam int L_COEF = COEF_RD_LATENCY;
    localparam logic [3:0] COLUMN8 = 4'(TAPS);
    localparam int R_COUNT = TAPS * (TAPS + 1) / 2;

    // Lowest set bit of a mask
    function automatic logic [SUBBAND_BITS-1:0] lowest(input logic [SUBBANDS-1:0] mask);
        logic [SUBBAND_BITS-1:0] index;
        index = '0;
        for (int i = SUBBANDS - 1; i >= 0; i--) begin
            if (mask[i]) begin
                index = SUBBAND_BITS'(i);
            end
        end
        return index;
    endfunction

    // Term index of a diagonal entry
    function automatic logic [5:0] diagonal_term(input logic [2:0] row);
        case (row)
            3'd0: return 6'd0;
            3'd1: return 6'd8;
            3'd2: return 6'd15;
            3'd3: return 6'd21;
            3'd4: return 6'd26;
            3'd5: return 6'd30;
            3'd6: return 6'd33;
            default: return 6'd35;
        endcase
    endfunction

    // Exponent sums with carry-select segments, since a ripple chain across the decode does not fit the cycle
    function automatic logic [EBASE_BITS-1:0] exponent_add(input logic [EBASE_BITS-1:0] x, input logic [EBASE_BITS-1:0] y,
                                                           input logic carry_in);
        logic [EBASE_BITS:0] total;
        logic [4:0] without_carry;
        logic [5:0] with_carry;
        logic [EBASE_BITS:0] wide_x;
        logic [EBASE_BITS:0] wide_y;
        logic carry;
        wide_x = {1'b0, x};
        wide_y = {1'b0, y};
        carry = carry_in;
        for (int i = 0; i < 3; i++) begin
            without_carry = {1'b0, wide_x[i*4 +: 4]} + {1'b0, wide_y[i*4 +: 4]};
            with_carry = {1'b0, wide_x[i*4 +: 4], 1'b1} + {1'b0, wide_y[i*4 +: 4], 1'b1};
            total[i*4 +: 4] = (with_carry[4:1] & {4{carry}}) | (without_carry[3:0] & {4{!carry}});
            carry = (carry && with_carry[5]) || without_carry[4];
        end
        return total[EBASE_BITS-1:0];
    endfunction

    // Difference of two exponents, as one more bit
    function automatic logic signed [EBASE_BITS-1:0] exponent_difference(input logic signed [EXP_BITS-1:0] x,
                                                                         input logic signed [EXP_BITS-1:0] y);
        return exponent_add(EBASE_BITS'(x), ~EBASE_BITS'(y), 1'b1);
    endfunction

    // Alignment shift from an exponent difference, clamped to the operand width
    function automatic logic [ALIGN_BITS-1:0] align(input logic signed [EBASE_BITS-1:0] difference);
        if (difference[EBASE_BITS-1]) begin
            return '0;
        end
        if (|difference[EBASE_BITS-2:ALIGN_BITS] || difference[ALIGN_BITS-1:0] > ALIGN_BITS'(ALIGN_MAX)) begin
            return ALIGN_BITS'(ALIGN_MAX);
        end
        return difference[ALIGN_BITS-1:0];
    endfunction

    // Signed compare as explicit logic, kept off the adder chains
    function automatic logic exponent_greater(input logic [EXP_BITS-1:0] x, input logic [EXP_BITS-1:0] y);
        logic [EXP_BITS-1:0] offset_x;
        logic [EXP_BITS-1:0] offset_y;
        logic greater;
        logic equal;
        offset_x = {~x[EXP_BITS-1], x[EXP_BITS-2:0]};
        offset_y = {~y[EXP_BITS-1], y[EXP_BITS-2:0]};
        greater = 1'b0;
        equal = 1'b1;
        for (int i = EXP_BITS - 1; i >= 0; i--) begin
            greater |= equal && offset_x[i] && !offset_y[i];
            equal &= offset_x[i] == offset_y[i];
        end
        return greater;
    endfunction

    // Field of a packed per-row vector, as a one-hot select
    function automatic logic [EXP_BITS-1:0] row_exponent(input logic [TAPS*EXP_BITS-1:0] column_exp, input logic [2:0] row);
        logic [EXP_BITS-1:0] value;
        value = '0;
        for (int r = 0; r < TAPS; r++) begin
            value |= column_exp[r*EXP_BITS +: EXP_BITS] & {EXP_BITS{row == 3'(r)}};
        end
        return value;
    endfunction

    function automatic logic [HALF_SHIFT_BITS-1:0] row_shift(input logic [TAPS*HALF_SHIFT_BITS-1:0] shifts,
                                                            input logic [2:0] row);
        logic [HALF_SHIFT_BITS-1:0] value;
        value = '0;
        for (int r = 0; r < TAPS; r++) begin
            value |= shifts[r*HALF_SHIFT_BITS +: HALF_SHIFT_BITS] & {HALF_SHIFT_BITS{row == 3'(r)}};
        end
        return value;
    endfunction

    // Operation of a program position
    function automatic op_t decode(input phase_t phase, input logic [2:0] k, input logic [3:0] j, input logic [2:0] m,
                                   input logic [TAPS*EXP_BITS-1:0] column_exp,
                                   input logic [TAPS*HALF_SHIFT_BITS-1:0] shifts,
                                   input logic signed [EXP_BITS-1:0] ymax);
        op_t op;
        logic [2:0] next_row;
        logic signed [EXP_BITS-1:0] exp_k;
        logic signed [EXP_BITS-1:0] exp_m;
        logic signed [EXP_BITS-1:0] common;
        logic signed [EBASE_BITS-1:0] m_over_k;
        logic signed [EBASE_BITS-1:0] k_over_m;
        logic signed [EBASE_BITS-1:0] ymax_over_m;
        logic [HALF_SHIFT_BITS-1:0] shift_k;
        logic signed [EBASE_BITS-1:0] ymax_base;
        logic signed [EBASE_BITS-1:0] k_base;
        logic signed [EBASE_BITS-1:0] m_base;
        exp_k = row_exponent(column_exp, k);
        exp_m = row_exponent(column_exp, m);
        shift_k = row_shift(shifts, k);
        m_over_k = exponent_difference(exp_m, exp_k);
        k_over_m = exponent_difference(exp_k, exp_m);
        ymax_over_m = exponent_difference(ymax, exp_m);
        common = m_over_k[EBASE_BITS-1] ? exp_k : exp_m;
        ymax_base = exponent_add(EBASE_BITS'(ymax), -EBASE_BITS'(SUM_FRACTION), 1'b0);
        k_base = exponent_add(EBASE_BITS'(exp_k), -EBASE_BITS'(SUM_FRACTION), 1'b0);
        m_base = exponent_add(EBASE_BITS'(exp_m), -EBASE_BITS'(SUM_FRACTION), 1'b0);
        next_row = k + 3'd1;
        op = '0;
        op.exists = 1'b1;
        op.first = 1'b1;
        op.last = 1'b1;
        op.has_dest = 1'b1;
        op.zero_init = 1'b1;
        case (phase)
            PH_HEAD_PIVOT: begin
                op.use_init = 1'b1;
                op.init_addr = entry_of(3'd0, 4'd0);
                op.zero_init = 1'b0;
                op.zero_b = 1'b1;
                op.mode = MODE_PIVOT;
                op.dest = entry_of(3'd0, 4'd0);
            end
            PH_HEAD_FORWARD: begin
                op.use_init = 1'b1;
                op.init_addr = entry_of(3'd0, COLUMN8);
                op.zero_init = 1'b0;
                op.init_shift = align(EBASE_BITS'(ymax));
                op.zero_b = 1'b1;
                op.mode = MODE_FLOAT;
                op.dest = entry_of(3'd0, COLUMN8);
                op.column8 = 1'b1;
                op.ebase = ymax_base;
            end
            PH_SCALE_FIRST, PH_SCALE_REST: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.a_addr = entry_of(k, phase == PH_SCALE_FIRST ? 4'(next_row) : j);
                op.b_addr = entry_of(k, 4'(k));
                op.a_shift = k == 3'd0 ? shifts[0 +: HALF_SHIFT_BITS] : '0;
                op.mode = MODE_SCALE_U;
                op.dest = op.a_addr;
                op.row = k;
            end
            PH_PIVOT: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.use_init = m == 3'd0;
                op.a_addr = entry_of(m, 4'(next_row));
                op.b_addr = op.a_addr;
                op.init_addr = entry_of(next_row, 4'(next_row));
                op.zero_init = 1'b0;
                op.first = m == 3'd0;
                op.last = m == k;
                op.conj = 1'b1;
                op.neg = 1'b1;
                op.mode = MODE_PIVOT;
                op.has_dest = m == k;
                op.dest = op.init_addr;
                op.row = next_row;
            end
            PH_FORWARD_Y, PH_BACK_D: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.a_addr = entry_of(k, COLUMN8);
                op.b_addr = entry_of(k, 4'(k));
                op.mode = MODE_SCALE_Y;
                op.dest = op.a_addr;
                op.row = k;
                op.column8 = 1'b1;
                op.forward_y = phase == PH_FORWARD_Y;
                op.ebase = exponent_add(EBASE_BITS'(exp_k), EBASE_BITS'(shift_k), 1'b1);
            end
            PH_FIXED: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.use_init = m == 3'd0;
                op.a_addr = entry_of(m, 4'(next_row));
                op.b_addr = entry_of(m, j);
                op.init_addr = entry_of(next_row, j);
                op.zero_init = 1'b0;
                op.first = m == 3'd0;
                op.last = m == k;
                op.conj = 1'b1;
                op.neg = 1'b1;
                op.mode = MODE_FIXED;
                op.has_dest = m == k;
                op.dest = op.init_addr;
                op.row = next_row;
            end
            PH_FORWARD: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.use_init = m == 3'd0;
                op.a_addr = entry_of(m, 4'(next_row));
                op.b_addr = entry_of(m, COLUMN8);
                op.b_shift = align(ymax_over_m);
                op.init_addr = entry_of(next_row, COLUMN8);
                op.init_shift = align(EBASE_BITS'(ymax));
                op.zero_init = 1'b0;
                // Wait for y of the row above, since its exponent can still raise ymax
                op.use_y = m == 3'd0;
                op.y_addr = entry_of(k, COLUMN8);
                op.first = m == 3'd0;
                op.last = m == k;
                op.conj = 1'b1;
                op.neg = 1'b1;
                op.mode = MODE_FLOAT;
                op.has_dest = m == k;
                op.dest = op.init_addr;
                op.row = next_row;
                op.column8 = 1'b1;
                op.ebase = ymax_base;
            end
            PH_UPDATE: begin
                op.use_a = 1'b1;
                op.use_b = 1'b1;
                op.use_init = 1'b1;
                op.a_addr = entry_of(m, 4'(k));
                op.b_addr = entry_of(k, COLUMN8);
                op.b_shift = align(m_over_k);
                op.init_addr = entry_of(m, COLUMN8);
                op.init_shift = align(k_over_m);
                op.zero_init = 1'b0;
                op.neg = 1'b1;
                op.mode = MODE_FLOAT;
                op.dest = op.init_addr;
                op.row = m;
                op.column8 = 1'b1;
                op.ebase = m_over_k[EBASE_BITS-1] ? k_base : m_base;
            end
            default: begin
                op = '0;
            end
        endcase
        return op;
    endfunction

    // Per-set state
    logic                            active;
    logic [SUBBANDS-1:0]             solve_left;
    logic [SUBBANDS-1:0]             copy_left;
    logic                            current [SOLVER_SETS];
    logic                            running [SOLVER_SETS];
    logic                            taps_request [SOLVER_SETS];
    logic                            next_valid [SOLVER_SETS];
    logic [SUBBAND_BITS-1:0]         next_subband [SOLVER_SETS];
    pass1_t                          pass1 [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       next_shift_r [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       next_shift_p [SOLVER_SETS];
    logic                            next_zero [SOLVER_SETS];
    logic [SUBBAND_BITS-1:0]         cur_subband [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       cur_shift_r [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       cur_shift_p [SOLVER_SETS];
    logic                            singular [SOLVER_SETS];
    phase_t                          phase [SOLVER_SETS];
    logic [2:0]                      row_k [SOLVER_SETS];
    logic [3:0]                      column_j [SOLVER_SETS];
    logic [2:0]                      index_m [SOLVER_SETS];
    logic [ENTRIES-1:0]              pending [SOLVER_SETS];
    logic signed [EXP_BITS-1:0]      ymax [SOLVER_SETS];

    // Issue decision
    op_t                             candidate [SOLVER_SETS];
    logic                            ready [SOLVER_SETS];
    logic                            issue_last_set;
    logic                            select;
    logic                            issue_now;
    op_t                             chosen;
    logic                            taken [SOLVER_SETS];
    logic [ENTRIES-1:0]              dest_mark [SOLVER_SETS];

    always_comb begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            candidate[x] = decode(phase[x], row_k[x], column_j[x], index_m[x],
                                  exponents[x*TAPS*EXP_BITS +: TAPS*EXP_BITS],
                                  half_shifts[x*TAPS*HALF_SHIFT_BITS +: TAPS*HALF_SHIFT_BITS], ymax[x]);
            ready[x] = running[x] && candidate[x].exists
                       && !(candidate[x].use_a && pending[x][candidate[x].a_addr])
                       && !(candidate[x].use_b && pending[x][candidate[x].b_addr])
                       && !(candidate[x].use_init && pending[x][candidate[x].init_addr])
                       && !(candidate[x].use_y && pending[x][candidate[x].y_addr]);
        end
        issue_now = ready[0] || ready[1];
        select = (ready[0] && ready[1]) ? !issue_last_set : ready[1];
        chosen = candidate[select];

        // Decode each destination beside the readiness check, so the scoreboard waits only for the choice
        for (int x = 0; x < SOLVER_SETS; x++) begin
            taken[x] = issue_now && select == x[0];
            for (int e = 0; e < ENTRIES; e++) begin
                dest_mark[x][e] = candidate[x].has_dest && candidate[x].dest == ENTRY_INDEX_BITS'(e);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_last_set <= 1'b1;
        end else begin
            issue_valid <= issue_now;
            if (launch) begin
                issue_last_set <= 1'b1;
            end else if (issue_now) begin
                issue_last_set <= select;
            end
        end
    end

    always_ff @(posedge clk) begin
        issue_set <= select;
        issue_first <= chosen.first;
        issue_last <= chosen.last;
        issue_conj <= chosen.conj;
        issue_neg <= chosen.neg;
        issue_zero_b <= chosen.zero_b;
        issue_zero_init <= chosen.zero_init;
        issue_a_shift <= chosen.a_shift;
        issue_b_shift <= chosen.b_shift;
        issue_init_shift <= chosen.init_shift;
        issue_a_addr <= chosen.a_addr;
        issue_b_addr <= chosen.b_addr;
        issue_init_addr <= chosen.init_addr;
        issue_mode <= chosen.mode;
        issue_dest <= chosen.dest;
        issue_row <= chosen.row;
        issue_column8 <= chosen.column8;
        issue_forward_y <= chosen.forward_y;
        issue_ebase <= chosen.ebase;
    end

    // Claim the next subband to solve, one set a cycle
    logic claim [SOLVER_SETS];
    logic [SUBBAND_BITS-1:0] claim_subband;

    always_comb begin
        claim_subband = lowest(solve_left);
        for (int x = 0; x < SOLVER_SETS; x++) begin
            claim[x] = active && !next_valid[x] && solve_left != '0 && (!current[x] || running[x]);
        end
        if (claim[0]) begin
            claim[1] = 1'b0;
        end
    end

    // Accumulator reads: the exponent pass reads diagonals and residual terms, the load pass every entry
    logic                            loader_active;
    logic                            loader_pass2;
    logic                            loader_set;
    logic [SUBBAND_BITS-1:0]         loader_subband;
    logic [5:0]                      loader_index;
    logic [2:0]                      loader_row;
    logic [3:0]                      loader_column;
    logic [5:0]                      loader_term;
    logic                            job_start;
    logic                            job_pass2;
    logic                            job_set;
    logic                            read_now;
    logic                            read_pass2;
    logic                            read_set;
    logic [SUBBAND_BITS-1:0]         read_subband;
    logic [5:0]                      read_index;
    logic [2:0]                      read_row;
    logic [3:0]                      read_column;
    logic [5:0]                      read_rterm;
    logic [5:0]                      read_term;
    logic [ENTRY_INDEX_BITS-1:0]     read_entry;
    logic                            read_diagonal;
    logic                            read_residual;
    logic                            read_final;

    always_comb begin
        job_start = 1'b0;
        job_pass2 = 1'b0;
        job_set = 1'b0;
        if (!loader_active) begin
            for (int x = SOLVER_SETS - 1; x >= 0; x--) begin
                if (next_valid[x] && pass1[x] == PASS1_NONE && current[x]) begin
                    job_start = 1'b1;
                    job_pass2 = 1'b0;
                    job_set = x[0];
                end
            end
            for (int x = SOLVER_SETS - 1; x >= 0; x--) begin
                if (next_valid[x] && pass1[x] == PASS1_NONE && !current[x]) begin
                    job_start = 1'b1;
                    job_pass2 = 1'b0;
                    job_set = x[0];
                end
            end
            for (int x = SOLVER_SETS - 1; x >= 0; x--) begin
                if (next_valid[x] && pass1[x] == PASS1_DONE && !current[x]) begin
                    job_start = 1'b1;
                    job_pass2 = 1'b1;
                    job_set = x[0];
                end
            end
        end

        read_now = job_start || loader_active;
        if (job_start) begin
            read_pass2 = job_pass2;
            read_set = job_set;
            read_subband = next_subband[job_set];
            read_index = '0;
            read_row = '0;
            read_column = '0;
            read_rterm = '0;
        end else begin
            read_pass2 = loader_pass2;
            read_set = loader_set;
            read_subband = loader_subband;
            read_index = loader_index;
            read_row = loader_row;
            read_column = loader_column;
            read_rterm = loader_term;
        end

        if (read_pass2) begin
            read_diagonal = read_column == {1'b0, read_row};
            read_residual = read_column == COLUMN8;
            read_term = read_residual ? 6'(R_COUNT) + 6'(read_row) : read_rterm;
            read_final = read_index == 6'(ENTRIES - 1);
        end else begin
            read_diagonal = read_index < 6'(TAPS);
            read_residual = !read_diagonal;
            read_term = read_diagonal ? diagonal_term(read_index[2:0]) : 6'(R_COUNT) + {3'b000, read_index[2:0]};
            read_final = read_index == 6'(2 * TAPS - 1);
        end
        read_entry = entry_of(read_row, read_column);
    end

    // Split the term into lane and local index by table, to keep a divider off the read address
    logic [1:0] read_lane;
    logic [3:0] read_local;

    always_comb begin
        read_lane = '0;
        read_local = '0;
        for (int t = 0; t < TERMS; t++) begin
            read_lane |= 2'(t / TERMS_PER_LANE) & {2{read_term == 6'(t)}};
            read_local |= 4'(t % TERMS_PER_LANE) & {4{read_term == 6'(t)}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loader_active <= 1'b0;
            acc_rd_en <= 1'b0;
        end else begin
            acc_rd_en <= read_now;
            if (launch) begin
                loader_active <= 1'b0;
            end else if (read_now) begin
                loader_active <= !read_final;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_now) begin
            loader_pass2 <= read_pass2;
            loader_set <= read_set;
            loader_subband <= read_subband;
            loader_index <= read_index + 6'd1;
            if (read_column == COLUMN8) begin
                loader_row <= read_row + 3'd1;
                loader_column <= {1'b0, read_row + 3'd1};
            end else begin
                loader_row <= read_row;
                loader_column <= read_column + 4'd1;
            end
            loader_term <= read_residual ? read_rterm : read_rterm + 6'd1;
        end
        acc_rd_lane <= read_lane;
        acc_rd_addr <= {read_subband, read_local};
    end

    // Term tags, aligned with the read data
    logic [ACC_RD_LATENCY:0]         tag_valid;
    logic [ACC_RD_LATENCY:0]         tag_pass2;
    logic [ACC_RD_LATENCY:0]         tag_set;
    logic [ACC_RD_LATENCY:0]         tag_diagonal;
    logic [ACC_RD_LATENCY:0]         tag_residual;
    logic [ACC_RD_LATENCY:0]         tag_first;
    logic [ACC_RD_LATENCY:0]         tag_last;
    logic [ENTRY_INDEX_BITS-1:0]     tag_entry [ACC_RD_LATENCY+1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[ACC_RD_LATENCY-1:0], read_now};
        end
    end

    always_ff @(posedge clk) begin
        tag_pass2 <= {tag_pass2[ACC_RD_LATENCY-1:0], read_pass2};
        tag_set <= {tag_set[ACC_RD_LATENCY-1:0], read_set};
        tag_diagonal <= {tag_diagonal[ACC_RD_LATENCY-1:0], read_diagonal};
        tag_residual <= {tag_residual[ACC_RD_LATENCY-1:0], read_residual};
        tag_first <= {tag_first[ACC_RD_LATENCY-1:0], read_index == '0};
        tag_last <= {tag_last[ACC_RD_LATENCY-1:0], read_final};
        tag_entry[0] <= read_entry;
        for (int i = 1; i <= ACC_RD_LATENCY; i++) begin
            tag_entry[i] <= tag_entry[i-1];
        end
    end

    assign term_valid = tag_valid[L_ACC];
    assign term_pass2 = tag_pass2[L_ACC];
    assign term_set = tag_set[L_ACC];
    assign term_entry = tag_entry[L_ACC];
    assign term_diagonal = tag_diagonal[L_ACC];
    assign term_residual = tag_residual[L_ACC];
    assign term_first = tag_first[L_ACC];
    assign term_last = tag_last[L_ACC];
    assign term_shift_r = cur_shift_r[term_set];
    assign term_shift_p = cur_shift_p[term_set];

    // Reciprocal square root requests, one for each set at most
    logic                            request_valid [SOLVER_SETS];
    logic [TAP_INDEX_BITS-1:0]       request_row [SOLVER_SETS];
    logic [WORK_BITS-1:0]            request_mantissa [SOLVER_SETS];
    logic                            root_last_set;
    logic                            root_select;

    always_comb begin
        root_start = root_ready && (request_valid[0] || request_valid[1]);
        root_select = (request_valid[0] && request_valid[1]) ? !root_last_set : request_valid[1];
        root_mantissa = request_mantissa[root_select];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_last_set <= 1'b1;
            for (int x = 0; x < SOLVER_SETS; x++) begin
                request_valid[x] <= 1'b0;
            end
        end else begin
            if (launch) begin
                root_last_set <= 1'b1;
            end else if (root_start) begin
                root_last_set <= root_select;
            end
            for (int x = 0; x < SOLVER_SETS; x++) begin
                if (launch) begin
                    request_valid[x] <= 1'b0;
                end else if (pivot_valid && pivot_set == x[0]) begin
                    request_valid[x] <= 1'b1;
                end else if (root_start && root_select == x[0]) begin
                    request_valid[x] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (pivot_valid && pivot_set == x[0]) begin
                request_row[x] <= pivot_row;
                request_mantissa[x] <= pivot_mantissa;
            end
        end
        if (root_start) begin
            root_set <= root_select;
            root_row <= request_row[root_select];
        end
    end

    // Coefficient writer: reads and writes alternate in bursts, so no cycle carries both
    logic                            writer_active;
    logic                            writer_from_set;
    logic                            writer_set;
    logic [SUBBAND_BITS-1:0]         writer_subband;
    logic [TAP_INDEX_BITS-1:0]       writer_tap;
    logic                            writer_zero;
    logic signed [7:0]               writer_bias;
    logic                            writer_start;
    logic                            writer_start_from_set;
    logic                            writer_start_set;
    logic                            writer_read;
    logic [L_COEF-1:0]               read_history;
    logic [COEF_ADDR_BITS-1:0]       address_history [L_COEF];

    always_comb begin
        writer_start = 1'b0;
        writer_start_from_set = 1'b0;
        writer_start_set = 1'b0;
        if (!writer_active) begin
            if (copy_left != '0) begin
                writer_start = 1'b1;
            end
            for (int x = SOLVER_SETS - 1; x >= 0; x--) begin
                if (taps_request[x]) begin
                    writer_start = 1'b1;
                    writer_start_from_set = 1'b1;
                    writer_start_set = x[0];
                end
            end
        end
        writer_read = writer_active && !read_history[L_COEF-1];
    end

    assign tap_active = writer_active && writer_from_set;
    assign tap_set = writer_set;
    assign tap_row = writer_tap;
    assign delta_bias = writer_bias;
    assign delta_zero = !writer_from_set || writer_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_active <= 1'b0;
            coef_rd_en <= 1'b0;
            coef_wr_en <= 1'b0;
            read_history <= '0;
        end else begin
            if (launch) begin
                writer_active <= 1'b0;
            end else if (writer_start) begin
                writer_active <= 1'b1;
            end else if (writer_read && writer_tap == 3'(TAPS - 1)) begin
                writer_active <= 1'b0;
            end
            coef_rd_en <= writer_read;
            coef_wr_en <= read_history[L_COEF-1];
            read_history <= {read_history[L_COEF-2:0], coef_rd_en};
        end
    end

    localparam int TOTAL_BITS = DELTA_BITS + 2;
    localparam int SEGMENT = 5;

    // Add a correction to a tap with a carry-select adder and saturate
    function automatic logic [TAP_BITS-1:0] add_tap(input logic [TAP_BITS-1:0] tap,
                                                    input logic signed [DELTA_BITS-1:0] delta);
        logic [TOTAL_BITS-1:0] x;
        logic [TOTAL_BITS-1:0] y;
        logic [TOTAL_BITS-1:0] total;
        logic [SEGMENT:0] without_carry;
        logic [SEGMENT+1:0] with_carry;
        logic carry;
        x = TOTAL_BITS'($signed(tap));
        y = TOTAL_BITS'(delta);
        carry = 1'b0;
        for (int i = 0; i < TOTAL_BITS / SEGMENT; i++) begin
            without_carry = {1'b0, x[i*SEGMENT +: SEGMENT]} + {1'b0, y[i*SEGMENT +: SEGMENT]};
            with_carry = {1'b0, x[i*SEGMENT +: SEGMENT], 1'b1} + {1'b0, y[i*SEGMENT +: SEGMENT], 1'b1};
            total[i*SEGMENT +: SEGMENT] = (with_carry[SEGMENT:1] & {SEGMENT{carry}})
                                          | (without_carry[SEGMENT-1:0] & {SEGMENT{!carry}});
            carry = (carry && with_carry[SEGMENT+1]) || without_carry[SEGMENT];
        end
        if (!total[TOTAL_BITS-1] && |total[TOTAL_BITS-2:TAP_BITS-1]) begin
            return TAP_BITS'((1 << (TAP_BITS - 1)) - 1);
        end
        if (total[TOTAL_BITS-1] && !(&total[TOTAL_BITS-2:TAP_BITS-1])) begin
            return TAP_BITS'(1 << (TAP_BITS - 1));
        end
        return total[TAP_BITS-1:0];
    endfunction

    always_ff @(posedge clk) begin
        if (writer_start) begin
            writer_from_set <= writer_start_from_set;
            writer_set <= writer_start_set;
            writer_subband <= writer_start_from_set ? cur_subband[writer_start_set] : lowest(copy_left);
            writer_tap <= '0;
            writer_zero <= singular[writer_start_set];
            writer_bias <= 8'(cur_shift_r[writer_start_set]) - 8'(cur_shift_p[writer_start_set])
                           + 8'(DELTA_BITS - TAP_FRACTION + WORK_FRACTION);
        end else if (writer_read) begin
            writer_tap <= writer_tap + 3'd1;
        end
        coef_rd_addr <= {writer_subband, writer_tap};
        address_history[0] <= coef_rd_addr;
        for (int i = 1; i < L_COEF; i++) begin
            address_history[i] <= address_history[i-1];
        end
        coef_wr_addr <= address_history[L_COEF-1];
        coef_wr_data <= {add_tap(coef_rd_data[COEF_BITS-1:TAP_BITS], delta_re), add_tap(coef_rd_data[TAP_BITS-1:0], delta_im)};
    end

    // Sets
    logic finished;

    always_comb begin
        finished = active && solve_left == '0 && copy_left == '0 && !writer_active && !loader_active
                   && read_history == '0 && !coef_rd_en;
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (current[x] || next_valid[x] || taps_request[x]) begin
                finished = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            solve_left <= '0;
            copy_left <= '0;
            singular_mask <= '0;
            for (int x = 0; x < SOLVER_SETS; x++) begin
                current[x] <= 1'b0;
                running[x] <= 1'b0;
                taps_request[x] <= 1'b0;
                next_valid[x] <= 1'b0;
                pass1[x] <= PASS1_NONE;
                phase[x] <= PH_END;
            end
        end else if (launch) begin
            active <= 1'b1;
            done <= 1'b0;
            solve_left <= valid_mask & ~sat_mask;
            copy_left <= ~(valid_mask & ~sat_mask);
            singular_mask <= '0;
            for (int x = 0; x < SOLVER_SETS; x++) begin
                current[x] <= 1'b0;
                running[x] <= 1'b0;
                taps_request[x] <= 1'b0;
                next_valid[x] <= 1'b0;
                pass1[x] <= PASS1_NONE;
                phase[x] <= PH_END;
            end
        end else begin
            done <= finished && !done;
            if (done) begin
                active <= 1'b0;
            end

            // Claims
            if (claim[0] || claim[1]) begin
                solve_left[claim_subband] <= 1'b0;
            end

            // Copy jobs
            if (writer_start && !writer_start_from_set) begin
                copy_left[lowest(copy_left)] <= 1'b0;
            end

            for (int x = 0; x < SOLVER_SETS; x++) begin
                if (claim[x]) begin
                    next_valid[x] <= 1'b1;
                    pass1[x] <= PASS1_NONE;
                end

                // Exponent pass
                if (job_start && !job_pass2 && job_set == x[0]) begin
                    pass1[x] <= PASS1_BUSY;
                end
                if (block_valid && block_set == x[0]) begin
                    pass1[x] <= PASS1_DONE;
                end

                // Load pass starts the program
                if (job_start && job_pass2 && job_set == x[0]) begin
                    current[x] <= 1'b1;
                    running[x] <= 1'b1;
                    next_valid[x] <= 1'b0;
                    pass1[x] <= PASS1_NONE;
                    phase[x] <= PH_HEAD_PIVOT;
                end else if (issue_now && select == x[0]) begin
                    case (phase[x])
                        PH_HEAD_PIVOT: phase[x] <= PH_HEAD_FORWARD;
                        PH_HEAD_FORWARD: phase[x] <= PH_SCALE_FIRST;
                        PH_SCALE_FIRST: phase[x] <= PH_PIVOT;
                        PH_PIVOT: begin
                            if (index_m[x] == row_k[x]) begin
                                phase[x] <= row_k[x] < 3'd6 ? PH_SCALE_REST : PH_FORWARD_Y;
                            end
                        end
                        PH_SCALE_REST: begin
                            if (column_j[x] == 4'd7) begin
                                phase[x] <= PH_FORWARD_Y;
                            end
                        end
                        PH_FORWARD_Y: begin
                            if (row_k[x] == 3'd7) begin
                                phase[x] <= PH_BACK_D;
                            end else if (row_k[x] < 3'd6) begin
                                phase[x] <= PH_FIXED;
                            end else begin
                                phase[x] <= PH_FORWARD;
                            end
                        end
                        PH_FIXED: begin
                            if (index_m[x] == row_k[x] && column_j[x] == 4'd7) begin
                                phase[x] <= PH_FORWARD;
                            end
                        end
                        PH_FORWARD: begin
                            if (index_m[x] == row_k[x]) begin
                                phase[x] <= row_k[x] == 3'd6 ? PH_FORWARD_Y : PH_SCALE_FIRST;
                            end
                        end
                        PH_BACK_D: phase[x] <= row_k[x] == 3'd0 ? PH_END : PH_UPDATE;
                        PH_UPDATE: begin
                            if (index_m[x] == 3'd0) begin
                                phase[x] <= PH_BACK_D;
                            end
                        end
                        default: phase[x] <= PH_END;
                    endcase
                end

                // Program end asks for the coefficient writer
                if (running[x] && phase[x] == PH_END && pending[x] == '0) begin
                    running[x] <= 1'b0;
                    taps_request[x] <= 1'b1;
                end
                if (writer_start && writer_start_from_set && writer_start_set == x[0]) begin
                    taps_request[x] <= 1'b0;
                    if (singular[x]) begin
                        singular_mask[cur_subband[x]] <= 1'b1;
                    end
                end
                if (writer_read && writer_from_set && writer_set == x[0] && writer_tap == 3'(TAPS - 1)) begin
                    current[x] <= 1'b0;
                end
            end
        end
    end

    // Program counters, subbands and exponents
    always_ff @(posedge clk) begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (claim[x]) begin
                next_subband[x] <= claim_subband;
            end
            if (block_valid && block_set == x[0]) begin
                next_shift_r[x] <= block_shift_r;
                next_shift_p[x] <= block_shift_p;
                next_zero[x] <= block_zero;
            end
            if (job_start && job_pass2 && job_set == x[0]) begin
                cur_subband[x] <= next_subband[x];
                cur_shift_r[x] <= next_shift_r[x];
                cur_shift_p[x] <= next_shift_p[x];
                singular[x] <= next_zero[x];
                ymax[x] <= '0;
                row_k[x] <= '0;
                column_j[x] <= '0;
                index_m[x] <= '0;
            end else begin
                if (pivot_valid && pivot_set == x[0] && pivot_singular) begin
                    singular[x] <= 1'b1;
                end
                if (exp_we && exp_forward_y && exp_set == x[0] && exponent_greater(exp_y_data, ymax[x])) begin
                    ymax[x] <= exp_y_data;
                end
                if (issue_now && select == x[0]) begin
                    case (phase[x])
                        PH_PIVOT: begin
                            if (index_m[x] == row_k[x]) begin
                                column_j[x] <= {1'b0, row_k[x]} + 4'd2;
                                index_m[x] <= '0;
                            end else begin
                                index_m[x] <= index_m[x] + 3'd1;
                            end
                        end
                        PH_SCALE_REST: begin
                            column_j[x] <= column_j[x] + 4'd1;
                        end
                        PH_FORWARD_Y: begin
                            column_j[x] <= {1'b0, row_k[x]} + 4'd2;
                            index_m[x] <= '0;
                        end
                        PH_FIXED: begin
                            if (index_m[x] == row_k[x]) begin
                                column_j[x] <= column_j[x] + 4'd1;
                                index_m[x] <= '0;
                            end else begin
                                index_m[x] <= index_m[x] + 3'd1;
                            end
                        end
                        PH_FORWARD: begin
                            if (index_m[x] == row_k[x]) begin
                                row_k[x] <= row_k[x] + 3'd1;
                                index_m[x] <= '0;
                            end else begin
                                index_m[x] <= index_m[x] + 3'd1;
                            end
                        end
                        PH_BACK_D: begin
                            index_m[x] <= row_k[x] - 3'd1;
                        end
                        PH_UPDATE: begin
                            if (index_m[x] == 3'd0) begin
                                row_k[x] <= row_k[x] - 3'd1;
                            end else begin
                                index_m[x] <= index_m[x] - 3'd1;
                            end
                        end
                        default: begin
                        end
                    endcase
                end
            end
        end
    end

    // Scoreboard: an entry is pending from the issue of its producer until it can be read
    logic [ENTRY_INDEX_BITS-1:0] root_entry;

    assign root_entry = entry_of(root_row, {1'b0, root_row});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int x = 0; x < SOLVER_SETS; x++) begin
                pending[x] <= '0;
            end
        end else begin
            for (int x = 0; x < SOLVER_SETS; x++) begin
                if (launch) begin
                    pending[x] <= '0;
                end else if (job_start && job_pass2 && job_set == x[0]) begin
                    pending[x] <= '1;
                end else begin
                    for (int e = 0; e < ENTRIES; e++) begin
                        if (clear_valid && clear_set == x[0] && clear_dest == ENTRY_INDEX_BITS'(e)) begin
                            pending[x][e] <= 1'b0;
                        end
                        if (term_valid && term_pass2 && term_set == x[0] && term_entry == ENTRY_INDEX_BITS'(e)) begin
                            pending[x][e] <= 1'b0;
                        end
                        if (root_almost_done && root_set == x[0] && root_entry == ENTRY_INDEX_BITS'(e)) begin
                            pending[x][e] <= 1'b0;
                        end
                        if (taken[x] && dest_mark[x][e]) begin
                            pending[x][e] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            exp_clear[x] = job_start && job_pass2 && job_set == x[0];
        end
    end

    assign busy = active;

    // Checks
    coefficient_port_shared: assert property (@(posedge clk) disable iff (!rst_n) !(coef_rd_en && coef_wr_en))
        else $error("solver reads and writes the coefficient store in one cycle");
    launch_while_busy: assert property (@(posedge clk) disable iff (!rst_n) !(launch && active))
        else $error("solver launched while busy");

endmodule
