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
    input  logic signed [7:0]                    delta_offset,
    input  logic                                 delta_zero,
    output logic signed [DELTA_BITS-1:0]         delta_re,
    output logic signed [DELTA_BITS-1:0]         delta_im
);

    localparam int WIDE = SUM_BITS + 18;
    localparam logic signed [WORK_BITS-1:0] WORK_MAX = (1 <<< (WORK_BITS - 1)) - 1;

    // Bit length of an unsigned value
    function automatic logic [5:0] bit_length(input logic [SUM_BITS-1:0] value);
        logic [5:0] length;
        length = '0;
        for (int i = 0; i < SUM_BITS; i++) begin
            if (value[i]) begin
                length = 6'(i + 1);
            end
        end
        return length;
    endfunction

    function automatic logic signed [WORK_BITS-1:0] saturate_work(input logic signed [WIDE-1:0] value);
        if (value > WIDE'(WORK_MAX)) begin
            return WORK_MAX;
        end
        if (value < -WIDE'(WORK_MAX)) begin
            return -WORK_MAX;
        end
        return value[WORK_BITS-1:0];
    endfunction

    // Sum path, first stage: find the shift
    logic [SUM_BITS-1:0] magnitude;
    logic [5:0] top;
    logic [HALF_SHIFT_BITS-1:0] half_shift;
    logic [5:0] shift;
    logic [HALF_SHIFT_BITS-1:0] shift_table [SOLVER_SETS][TAPS];
    logic [HALF_SHIFT_BITS-1:0] row_shift;
    logic zero;
    logic signed [EBASE_BITS-1:0] exponent;
    logic signed [WIDE-1:0] coarse_re;
    logic signed [WIDE-1:0] coarse_im;

    assign magnitude = (sum_re ^ {SUM_BITS{sum_re[SUM_BITS-1]}}) | (sum_im ^ {SUM_BITS{sum_im[SUM_BITS-1]}});
    assign top = bit_length(magnitude);
    assign half_shift = top > 6'(SUM_FRACTION) ? '0 : HALF_SHIFT_BITS'((6'(SUM_FRACTION) - top) >> 1);
    assign row_shift = shift_table[sum_set][sum_row];

    always_comb begin
        case (sum_mode)
            MODE_PIVOT: shift = 6'd33 - {2'b00, half_shift, 1'b0};
            MODE_FIXED: shift = 6'(SUM_FRACTION) - {3'b000, row_shift};
            MODE_SCALE_U: shift = 6'd33;
            MODE_SCALE_Y: shift = 6'd34;
            default: shift = top;
        endcase
        zero = (sum_mode == MODE_FLOAT && top == 6'd0) || (sum_mode == MODE_SCALE_Y && top <= 6'd16);
        if (zero) begin
            exponent = EBASE_BITS'(EXP_ZERO);
        end else if (sum_mode == MODE_FLOAT) begin
            exponent = sum_ebase + EBASE_BITS'(top);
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
    logic signed [WIDE-1:0] rounded_re;
    logic signed [WIDE-1:0] rounded_im;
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
    assign rounded_re = (fine_re + $signed({{(WIDE-1){1'b0}}, round_up})) >>> 1;
    assign rounded_im = (fine_im + $signed({{(WIDE-1){1'b0}}, round_up})) >>> 1;

    assign result_we = stage_valid && stage_mode != MODE_PIVOT;
    assign result_set = stage_set;
    assign result_addr = stage_dest;
    assign result_data = stage_zero ? '0 : {saturate_work(rounded_re), saturate_work(rounded_im)};
    assign pivot_valid = stage_valid && stage_mode == MODE_PIVOT;
    assign pivot_set = stage_set;
    assign pivot_row = stage_row;
    assign pivot_mantissa = rounded_re[WORK_BITS-1:0];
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

    // Terms, normalized entries
    logic signed [ACC_BITS+18-1:0] scaled_re;
    logic signed [ACC_BITS+18-1:0] scaled_im;
    logic [BLOCK_EXP_BITS-1:0] term_shift;
    logic load_valid;
    logic load_diagonal;
    logic signed [WORK_BITS-1:0] load_re;
    logic signed [WORK_BITS-1:0] load_im;

    assign term_shift = term_residual ? term_shift_p : term_shift_r;
    assign scaled_re = ($signed({term_re, 18'b0}) >>> term_shift) + 1;
    assign scaled_im = ($signed({term_im, 18'b0}) >>> term_shift) + 1;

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
        load_re <= scaled_re[WORK_BITS:1];
        load_im <= scaled_im[WORK_BITS:1];
    end

    assign load_we = load_valid;
    assign load_data = {load_diagonal ? load_re + (WORK_BITS'(loading) <<< LOADING_SHIFT) : load_re, load_im};

    // Corrections: shift by the column exponent and the block exponents
    logic signed [EXP_BITS+1:0] delta_sum;
    logic signed [6:0] delta_shift;
    logic [ENTRY_BITS-1:0] shift_entry;
    logic shift_zero;
    logic [5:0] shift_amount;

    assign delta_sum = $signed({{2{delta_exp[EXP_BITS-1]}}, delta_exp}) + (EXP_BITS+2)'(delta_offset);
    assign delta_shift = delta_sum > 18 ? 7'sd18 : (delta_sum < -19 ? -7'sd19 : delta_sum[6:0]);

    always_ff @(posedge clk) begin
        shift_entry <= delta_entry;
        shift_zero <= delta_zero || delta_exp == EXP_BITS'(EXP_ZERO);
        shift_amount <= 6'(7'sd18 - delta_shift);
    end

    function automatic logic signed [DELTA_BITS-1:0] to_tap(input logic signed [WORK_BITS-1:0] mantissa,
                                                            input logic [5:0] amount);
        logic signed [WORK_BITS+20-1:0] wide;
        logic signed [WORK_BITS+20-1:0] rounded;
        wide = ($signed({{20{mantissa[WORK_BITS-1]}}, mantissa}) <<< 19) >>> amount;
        rounded = (wide + 1) >>> 1;
        if (rounded > (1 <<< (DELTA_BITS - 1)) - 1) begin
            return (1 <<< (DELTA_BITS - 1)) - 1;
        end
        if (rounded < -(1 <<< (DELTA_BITS - 1))) begin
            return -(1 <<< (DELTA_BITS - 1));
        end
        return rounded[DELTA_BITS-1:0];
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

endmodule
