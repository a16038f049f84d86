// Solver normalization and exponents

module eca_norm
  import eca_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst_n,

    // Sums from the MAC
    input  logic                                 sum_valid,
    input  logic                                 sum_set,
    input  logic signed [SUM_BITS-1:0]           sum_re,
    input  logic signed [SUM_BITS-1:0]           sum_im,
    input  logic [2:0]                           sum_mode,
    input  logic [ENTRY_INDEX_BITS-1:0]          sum_dest,
    input  logic [TAP_INDEX_BITS-1:0]            sum_row,
    input  logic                                 sum_column8,
    input  logic                                 sum_forward_y,
    input  logic signed [EBASE_BITS-1:0]         sum_ebase,

    // Exponent, shift and early completion, one cycle ahead of the result
    output logic                                 exp_we,
    output logic                                 exp_set,
    output logic [TAP_INDEX_BITS-1:0]            exp_row,
    output logic [EXP_BITS-1:0]                  exp_data,
    output logic                                 exp_forward_y,
    output logic [EXP_BITS-1:0]                  exp_y_data,
    output logic                                 clear_valid,
    output logic                                 clear_set,
    output logic [ENTRY_INDEX_BITS-1:0]          clear_dest,
    output logic [SOLVER_SETS*TAPS*HALF_SHIFT_BITS-1:0] half_shifts,

    // Results
    output logic                                 result_we,
    output logic                                 result_set,
    output logic [ENTRY_INDEX_BITS-1:0]          result_addr,
    output logic [ENTRY_BITS-1:0]                result_data,
    output logic                                 pivot_valid,
    output logic                                 pivot_set,
    output logic [TAP_INDEX_BITS-1:0]            pivot_row,
    output logic [WORK_BITS-1:0]                 pivot_mantissa,
    output logic                                 pivot_singular,

    // Accumulator terms
    input  logic                                 term_valid,
    input  logic                                 term_pass2,
    input  logic                                 term_set,
    input  logic [ENTRY_INDEX_BITS-1:0]          term_entry,
    input  logic                                 term_diagonal,
    input  logic                                 term_residual,
    input  logic                                 term_first,
    input  logic                                 term_last,
    input  logic [2*ACC_BITS-1:0]                term_data,
    input  logic [BLOCK_EXP_BITS-1:0]            term_shift_r,
    input  logic [BLOCK_EXP_BITS-1:0]            term_shift_p,
    input  logic [LOADING_BITS-1:0]              loading,
    output logic                                 load_we,
    output logic                                 load_set,
    output logic [ENTRY_INDEX_BITS-1:0]          load_addr,
    output logic [ENTRY_BITS-1:0]                load_data,
    output logic                                 block_valid,
    output logic                                 block_set,
    output logic [BLOCK_EXP_BITS-1:0]            block_shift_r,
    output logic [BLOCK_EXP_BITS-1:0]            block_shift_p,
    output logic                                 block_zero,

    // Corrections in tap units
    input  logic [ENTRY_BITS-1:0]                delta_entry,
    input  logic [EXP_BITS-1:0]                  delta_exp,
    input  logic signed [7:0]                    delta_bias,
    input  logic                                 delta_zero,
    output logic signed [DELTA_BITS-1:0]         delta_re,
    output logic signed [DELTA_BITS-1:0]         delta_im
);

    localparam int WIDE = SUM_BITS + 18;
    localparam logic signed [WORK_BITS-1:0] WORK_MAX = (1 <<< (WORK_BITS - 1)) - 1;

    // Bit length of an unsigned value, from the one-hot leading bit
    function automatic logic [5:0] bit_length(input logic [SUM_BITS-1:0] value);
        logic [5:0] length;
        logic leading;
        length = '0;
        for (int i = 0; i < SUM_BITS; i++) begin
            leading = value[i] && !(|(value & ~SUM_BITS'((64'(1) << (i + 1)) - 1)));
            length |= 6'(i + 1) & {6{leading}};
        end
        return length;
    endfunction

    // Exponent sum with carry-select segments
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

    // Round half up by one bit and saturate symmetrically. Only the low 18 bits are incremented,
    // because any higher bit that differs from the sign already decides the saturation.
    function automatic logic signed [WORK_BITS-1:0] round_work(input logic signed [WIDE-1:0] value,
                                                              input logic round_up);
        logic [WIDE-2:0] halved;
        logic [WORK_BITS-1:0] low;
        logic [WORK_BITS-1:0] incremented;
        logic increment;
        logic above;
        logic below;
        halved = value[WIDE-1:1];
        low = halved[WORK_BITS-1:0];
        increment = round_up && value[0];

        // Flip every bit whose lower bits are all ones, as separate terms to keep the increment out of a ripple chain
        for (int i = 0; i < WORK_BITS; i++) begin
            incremented[i] = low[i] ^ (increment && &(low | ~WORK_BITS'((1 << i) - 1)));
        end
        above = (!halved[WIDE-2] && |halved[WIDE-3:WORK_BITS-1])
                || (increment && low == WORK_BITS'(WORK_MAX));
        below = (halved[WIDE-2] && !(&halved[WIDE-3:WORK_BITS-1]))
                || (!increment && low == WORK_BITS'(-WORK_MAX - 1));
        if (above) begin
            return WORK_MAX;
        end
        if (below) begin
            return -WORK_MAX;
        end
        return incremented;
    endfunction

    // Sum path, first stage: find the shift
    logic [SUM_BITS-1:0] magnitude;
    logic [5:0] top;
    logic [HALF_SHIFT_BITS-1:0] half_shift;
    logic [5:0] pivot_shift;
    logic [5:0] fixed_shift;
    logic [5:0] shift;
    logic [HALF_SHIFT_BITS-1:0] shift_table [SOLVER_SETS][TAPS];
    logic [HALF_SHIFT_BITS-1:0] row_shift;
    logic zero;
    logic signed [EBASE_BITS-1:0] exponent;
    logic signed [WIDE-1:0] coarse_re;
    logic signed [WIDE-1:0] coarse_im;

    assign magnitude = (sum_re ^ {SUM_BITS{sum_re[SUM_BITS-1]}}) | (sum_im ^ {SUM_BITS{sum_im[SUM_BITS-1]}});
    assign top = bit_length(magnitude);
    // Look the shifts up by table, so that no subtraction follows the leading-one count
    always_comb begin
        half_shift = '0;
        pivot_shift = '0;
        fixed_shift = '0;
        for (int t = 0; t <= SUM_BITS; t++) begin
            half_shift |= HALF_SHIFT_BITS'(t > SUM_FRACTION ? 0 : (SUM_FRACTION - t) >> 1) & {HALF_SHIFT_BITS{top == 6'(t)}};
            pivot_shift |= 6'(33 - 2 * (t > SUM_FRACTION ? 0 : ((SUM_FRACTION - t) >> 1) % 8)) & {6{top == 6'(t)}};
        end
        for (int r = 0; r < TAPS; r++) begin
            fixed_shift |= 6'(SUM_FRACTION - r) & {6{row_shift == HALF_SHIFT_BITS'(r)}};
        end
    end
    assign row_shift = shift_table[sum_set][sum_row];

    always_comb begin
        case (sum_mode)
            MODE_PIVOT: shift = pivot_shift;
            MODE_FIXED: shift = fixed_shift;
            MODE_SCALE_U: shift = 6'd33;
            MODE_SCALE_Y: shift = 6'd34;
            default: shift = top;
        endcase
        zero = (sum_mode == MODE_FLOAT && top == 6'd0) || (sum_mode == MODE_SCALE_Y && top <= 6'd16);
        if (zero) begin
            exponent = EBASE_BITS'(EXP_ZERO);
        end else if (sum_mode == MODE_FLOAT) begin
            exponent = exponent_add(sum_ebase, EBASE_BITS'(top), 1'b0);
        end else begin
            exponent = sum_ebase;
        end
        coarse_re = $signed({sum_re, 18'b0}) >>> {shift[5:3], 3'b000};
        coarse_im = $signed({sum_im, 18'b0}) >>> {shift[5:3], 3'b000};
    end

    assign exp_we = sum_valid && sum_column8 && (sum_mode == MODE_FLOAT || sum_mode == MODE_SCALE_Y);
    assign exp_set = sum_set;
    assign exp_row = sum_row;
    assign exp_data = exponent[EXP_BITS-1:0];
    assign exp_forward_y = sum_valid && sum_forward_y;

    // Forward y comes only from scale operations, so its exponent needs neither the leading-one count nor the add
    assign exp_y_data = |magnitude[SUM_BITS-1:16] ? sum_ebase[EXP_BITS-1:0] : EXP_ZERO;
    assign clear_valid = sum_valid && sum_mode != MODE_PIVOT;
    assign clear_set = sum_set;
    assign clear_dest = sum_dest;

    always_comb begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            for (int row = 0; row < TAPS; row++) begin
                half_shifts[(x*TAPS+row)*HALF_SHIFT_BITS +: HALF_SHIFT_BITS] = shift_table[x][row];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid && sum_mode == MODE_PIVOT) begin
            shift_table[sum_set][sum_row] <= half_shift;
        end
    end

    // Sum path, second stage: shift, round and saturate
    logic stage_valid;
    logic stage_set;
    logic [2:0] stage_mode;
    logic [ENTRY_INDEX_BITS-1:0] stage_dest;
    logic [TAP_INDEX_BITS-1:0] stage_row;
    logic [2:0] stage_fine;
    logic stage_zero;
    logic stage_singular;
    logic signed [WIDE-1:0] stage_re;
    logic signed [WIDE-1:0] stage_im;
    logic signed [WIDE-1:0] fine_re;
    logic signed [WIDE-1:0] fine_im;
    logic round_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_set <= sum_set;
        stage_mode <= sum_mode;
        stage_dest <= sum_dest;
        stage_row <= sum_row;
        stage_fine <= shift[2:0];
        stage_zero <= zero;
        stage_singular <= sum_re <= PIVOT_MIN;
        stage_re <= coarse_re;
        stage_im <= coarse_im;
    end

    assign round_up = stage_mode != MODE_PIVOT;
    assign fine_re = stage_re >>> stage_fine;
    assign fine_im = stage_im >>> stage_fine;

    assign result_we = stage_valid && stage_mode != MODE_PIVOT;
    assign result_set = stage_set;
    assign result_addr = stage_dest;
    assign result_data = stage_zero ? '0 : {round_work(fine_re, round_up), round_work(fine_im, round_up)};
    assign pivot_valid = stage_valid && stage_mode == MODE_PIVOT;
    assign pivot_set = stage_set;
    assign pivot_row = stage_row;
    assign pivot_mantissa = fine_re[WORK_BITS:1];
    assign pivot_singular = stage_singular;

    // Terms, block exponents
    logic signed [ACC_BITS-1:0] term_re;
    logic signed [ACC_BITS-1:0] term_im;
    logic [ACC_BITS-1:0] residual_peak;
    logic [ACC_BITS-1:0] largest;
    logic [ACC_BITS-1:0] peak;
    logic finish;
    logic finish_set;

    assign term_re = term_data[2*ACC_BITS-1:ACC_BITS];
    assign term_im = term_data[ACC_BITS-1:0];
    assign residual_peak = (term_re ^ {ACC_BITS{term_re[ACC_BITS-1]}}) | (term_im ^ {ACC_BITS{term_im[ACC_BITS-1]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end else begin
            finish <= term_valid && !term_pass2 && term_last;
        end
    end

    // Gather the bits of every diagonal and every residual magnitude, since only the largest bit length counts
    always_ff @(posedge clk) begin
        if (term_valid && !term_pass2) begin
            if (term_first) begin
                largest <= term_re;
                peak <= '0;
            end else if (term_diagonal) begin
                largest <= largest | term_re;
            end else if (term_residual) begin
                peak <= peak | residual_peak;
            end
        end
        finish_set <= term_set;
    end

    assign block_valid = finish;
    assign block_set = finish_set;
    assign block_zero = largest == '0;
    assign block_shift_r = bit_length(SUM_BITS'(largest)) + 6'd1;
    assign block_shift_p = bit_length(SUM_BITS'(peak)) + 6'd1;

    // Drop the lowest bit, rounding half up, and wrap like the full-width sum
    function automatic logic [WORK_BITS-1:0] round_half(input logic [WORK_BITS:0] value);
        logic [WORK_BITS-1:0] halved;
        logic [WORK_BITS-1:0] rounded;
        halved = value[WORK_BITS:1];
        for (int i = 0; i < WORK_BITS; i++) begin
            rounded[i] = halved[i] ^ (value[0] && &(halved | ~WORK_BITS'((1 << i) - 1)));
        end
        return rounded;
    endfunction

    // Add the loading above its shift with carry-select segments, wrapping
    function automatic logic [WORK_BITS-1:0] add_loading(input logic [WORK_BITS-1:0] value,
                                                         input logic [LOADING_BITS-1:0] code);
        localparam int UPPER = WORK_BITS - LOADING_SHIFT;
        logic [15:0] x;
        logic [15:0] y;
        logic [15:0] total;
        logic [4:0] without_carry;
        logic [5:0] with_carry;
        logic carry;
        x = 16'(value[WORK_BITS-1:LOADING_SHIFT]);
        y = 16'(code);
        carry = 1'b0;
        for (int i = 0; i < 4; i++) begin
            without_carry = {1'b0, x[i*4 +: 4]} + {1'b0, y[i*4 +: 4]};
            with_carry = {1'b0, x[i*4 +: 4], 1'b1} + {1'b0, y[i*4 +: 4], 1'b1};
            total[i*4 +: 4] = (with_carry[4:1] & {4{carry}}) | (without_carry[3:0] & {4{!carry}});
            carry = (carry && with_carry[5]) || without_carry[4];
        end
        return {total[UPPER-1:0], value[LOADING_SHIFT-1:0]};
    endfunction

    // Terms, normalized entries
    logic signed [ACC_BITS+18-1:0] scaled_re;
    logic signed [ACC_BITS+18-1:0] scaled_im;
    logic [BLOCK_EXP_BITS-1:0] term_shift;
    logic load_valid;
    logic load_diagonal;
    logic signed [WORK_BITS-1:0] load_re;
    logic signed [WORK_BITS-1:0] load_im;

    assign term_shift = term_residual ? term_shift_p : term_shift_r;
    assign scaled_re = $signed({term_re, 18'b0}) >>> term_shift;
    assign scaled_im = $signed({term_im, 18'b0}) >>> term_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= term_valid && term_pass2;
        end
    end

    always_ff @(posedge clk) begin
        load_set <= term_set;
        load_addr <= term_entry;
        load_diagonal <= term_diagonal;
        load_re <= round_half(scaled_re[WORK_BITS:0]);
        load_im <= round_half(scaled_im[WORK_BITS:0]);
    end

    assign load_we = load_valid;
    assign load_data = {load_diagonal ? add_loading(load_re, loading) : load_re, load_im};

    // Corrections: shift by the column exponent and the block exponents
    logic signed [EBASE_BITS-1:0] delta_shift;
    logic [5:0] delta_amount;
    logic [ENTRY_BITS-1:0] shift_entry;
    logic shift_zero;
    logic [5:0] shift_amount;

    // Right shift of the mantissa in a 38-bit frame, clamped to 0 to 37
    assign delta_shift = exponent_add(EBASE_BITS'(delta_bias), ~EBASE_BITS'($signed(delta_exp)), 1'b1);
    assign delta_amount = delta_shift[EBASE_BITS-1] ? '0
                          : (|delta_shift[EBASE_BITS-2:6] || delta_shift[5:0] > 6'd37) ? 6'd37 : delta_shift[5:0];

    always_ff @(posedge clk) begin
        shift_entry <= delta_entry;
        shift_zero <= delta_zero || delta_exp == EXP_BITS'(EXP_ZERO);
        shift_amount <= delta_amount;
    end

    localparam int TAP_WIDE = WORK_BITS + 20;

    // Round and saturate like round_work, with the asymmetric range of a delta
    function automatic logic signed [DELTA_BITS-1:0] to_tap(input logic signed [WORK_BITS-1:0] mantissa,
                                                            input logic [5:0] amount);
        logic signed [TAP_WIDE-1:0] wide;
        logic [TAP_WIDE-2:0] halved;
        logic [DELTA_BITS-1:0] low;
        logic [DELTA_BITS-1:0] incremented;
        logic increment;
        logic above;
        logic below;
        wide = ($signed({{20{mantissa[WORK_BITS-1]}}, mantissa}) <<< 19) >>> amount;
        halved = wide[TAP_WIDE-1:1];
        low = halved[DELTA_BITS-1:0];
        increment = wide[0];
        for (int i = 0; i < DELTA_BITS; i++) begin
            incremented[i] = low[i] ^ (increment && &(low | ~DELTA_BITS'((1 << i) - 1)));
        end
        above = (!halved[TAP_WIDE-2] && |halved[TAP_WIDE-3:DELTA_BITS-1])
                || (increment && low == {1'b0, {(DELTA_BITS-1){1'b1}}});
        below = halved[TAP_WIDE-2] && !(&halved[TAP_WIDE-3:DELTA_BITS-1]);
        if (above) begin
            return (1 <<< (DELTA_BITS - 1)) - 1;
        end
        if (below) begin
            return -(1 <<< (DELTA_BITS - 1));
        end
        return incremented;
    endfunction

    logic signed [DELTA_BITS-1:0] delta_pipe_re [COEF_RD_LATENCY];
    logic signed [DELTA_BITS-1:0] delta_pipe_im [COEF_RD_LATENCY];

    always_ff @(posedge clk) begin
        delta_pipe_re[0] <= shift_zero ? '0 : to_tap(shift_entry[ENTRY_BITS-1:WORK_BITS], shift_amount);
        delta_pipe_im[0] <= shift_zero ? '0 : to_tap(shift_entry[WORK_BITS-1:0], shift_amount);
        for (int i = 1; i < COEF_RD_LATENCY; i++) begin
            delta_pipe_re[i] <= delta_pipe_re[i-1];
            delta_pipe_im[i] <= delta_pipe_im[i-1];
        end
    end

    assign delta_re = delta_pipe_re[COEF_RD_LATENCY-1];
    assign delta_im = delta_pipe_im[COEF_RD_LATENCY-1];

    // Checks
    forward_y_from_scale: assert property (@(posedge clk) disable iff (!rst_n)
                                           !(sum_valid && sum_forward_y && sum_mode != MODE_SCALE_Y))
        else $error("forward y exponent from an operation other than a scale");

endmodule
