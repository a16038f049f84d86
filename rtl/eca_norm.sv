// Solver normalization and exponents

module eca_norm
  import eca_pkg::*;
#(
    parameter int TAG_BITS = 1
)
(
    input  logic                                 clk,
    input  logic                                 rst_n,

    // Sums from the MAC
    input  logic                                 sum_valid,
    input  logic                                 sum_set,
    input  logic signed [SUM_BITS-1:0]           sum_re,
    input  logic signed [SUM_BITS-1:0]           sum_im,
    input  logic [2:0]                           sum_mode,
    input  logic [TAP_INDEX_BITS-1:0]            sum_row,
    input  logic signed [EBASE_BITS-1:0]         sum_ebase,
    input  logic [TAG_BITS-1:0]                  sum_tag,
    output logic [SOLVER_SETS*TAPS*HALF_SHIFT_BITS-1:0] half_shifts,

    // Results
    output logic                                 result_valid,
    output logic                                 result_set,
    output logic [ENTRY_BITS-1:0]                result_data,
    output logic [EXP_BITS-1:0]                  result_exp,
    output logic [TAG_BITS-1:0]                  result_tag,
    output logic                                 pivot_valid,
    output logic                                 pivot_set,
    output logic [TAP_INDEX_BITS-1:0]            pivot_row,
    output logic [WORK_BITS-1:0]                 pivot_mantissa,
    output logic                                 pivot_singular,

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
    // because any higher bit that differs from the sign already decides the saturation, and the
    // first stage reduces those bits to the flags any and all.
    function automatic logic signed [WORK_BITS-1:0] round_work(input logic [WORK_BITS:0] value, input logic sign,
                                                              input logic any, input logic all,
                                                              input logic round_up);
        logic [WORK_BITS-1:0] low;
        logic [WORK_BITS-1:0] incremented;
        logic increment;
        logic above;
        logic below;
        low = value[WORK_BITS:1];
        increment = round_up && value[0];

        // Flip every bit whose lower bits are all ones, as separate terms to keep the increment out of a ripple chain
        for (int i = 0; i < WORK_BITS; i++) begin
            incremented[i] = low[i] ^ (increment && &(low | ~WORK_BITS'((1 << i) - 1)));
        end
        above = (!sign && any) || (increment && low == WORK_BITS'(WORK_MAX));
        below = (sign && !all) || (!increment && low == WORK_BITS'(-WORK_MAX - 1));
        if (above) begin
            return WORK_MAX;
        end
        if (below) begin
            return -WORK_MAX;
        end
        return incremented;
    endfunction

    // Bits that the fine shift moves into the rounded value, and the bits above them down to the sign
    localparam int KEPT = WORK_BITS + 8;

    // Any and all of the bits above the rounded value after a fine shift, leaving out the sign, which
    // round_work takes apart
    function automatic logic [1:0] upper_flags(input logic [WIDE-1:0] value, input logic [2:0] fine);
        logic [WIDE-2-WORK_BITS:0] upper;
        logic [WIDE-2-WORK_BITS:0] mask;
        upper = value[WIDE-2:WORK_BITS];
        for (int i = 0; i <= WIDE - 2 - WORK_BITS; i++) begin
            mask[i] = i >= int'(fine);
        end
        return {|(upper & mask), &(upper | ~mask)};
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
    logic [TAG_BITS-1:0] stage_tag;
    logic [EXP_BITS-1:0] stage_exp;
    logic [TAP_INDEX_BITS-1:0] stage_row;
    logic [2:0] stage_fine;
    logic stage_zero;
    logic stage_singular;
    logic [KEPT-1:0] stage_re;
    logic [KEPT-1:0] stage_im;
    logic stage_sign_re;
    logic stage_sign_im;
    logic [1:0] stage_flags_re;
    logic [1:0] stage_flags_im;
    logic [KEPT-1:0] fine_re;
    logic [KEPT-1:0] fine_im;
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
        stage_tag <= sum_tag;
        stage_exp <= exponent[EXP_BITS-1:0];
        stage_row <= sum_row;
        stage_fine <= shift[2:0];
        stage_zero <= zero;
        stage_singular <= sum_re <= PIVOT_MIN;
        stage_re <= coarse_re[KEPT-1:0];
        stage_im <= coarse_im[KEPT-1:0];
        stage_sign_re <= coarse_re[WIDE-1];
        stage_sign_im <= coarse_im[WIDE-1];
        stage_flags_re <= upper_flags(coarse_re, shift[2:0]);
        stage_flags_im <= upper_flags(coarse_im, shift[2:0]);
    end

    assign round_up = stage_mode != MODE_PIVOT;
    assign fine_re = stage_re >> stage_fine;
    assign fine_im = stage_im >> stage_fine;

    assign result_valid = stage_valid && stage_mode != MODE_PIVOT;
    assign result_set = stage_set;
    assign result_tag = stage_tag;
    assign result_exp = stage_exp;
    assign result_data = stage_zero ? '0 : {round_work(fine_re[WORK_BITS:0], stage_sign_re, stage_flags_re[1],
                                                       stage_flags_re[0], round_up),
                                            round_work(fine_im[WORK_BITS:0], stage_sign_im, stage_flags_im[1],
                                                       stage_flags_im[0], round_up)};
    assign pivot_valid = stage_valid && stage_mode == MODE_PIVOT;
    assign pivot_set = stage_set;
    assign pivot_row = stage_row;
    assign pivot_mantissa = fine_re[WORK_BITS:1];
    assign pivot_singular = stage_singular;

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

    // The solver delays the tap selection by two stages, so the line is two stages shorter than the read
    localparam int DELTA_STAGES = COEF_RD_LATENCY - 2;

    logic signed [DELTA_BITS-1:0] delta_pipe_re [DELTA_STAGES];
    logic signed [DELTA_BITS-1:0] delta_pipe_im [DELTA_STAGES];

    always_ff @(posedge clk) begin
        delta_pipe_re[0] <= shift_zero ? '0 : to_tap(shift_entry[ENTRY_BITS-1:WORK_BITS], shift_amount);
        delta_pipe_im[0] <= shift_zero ? '0 : to_tap(shift_entry[WORK_BITS-1:0], shift_amount);
        for (int i = 1; i < DELTA_STAGES; i++) begin
            delta_pipe_re[i] <= delta_pipe_re[i-1];
            delta_pipe_im[i] <= delta_pipe_im[i-1];
        end
    end

    assign delta_re = delta_pipe_re[DELTA_STAGES-1];
    assign delta_im = delta_pipe_im[DELTA_STAGES-1];

endmodule
