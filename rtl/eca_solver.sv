// Tap solver

module eca_solver
  import eca_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        launch,
    input  logic [31:0] valid_mask,
    input  logic [31:0] sat_mask,
    input  logic [7:0]  loading,
    output logic        busy,
    output logic        done,
    output logic [31:0] singular_mask,
    output logic        acc_rd_en,
    output logic [1:0]  acc_rd_lane,
    output logic [8:0]  acc_rd_addr,
    input  logic [63:0] acc_rd_data,
    output logic        coef_rd_en,
    output logic [7:0]  coef_rd_addr,
    input  logic [31:0] coef_rd_data,
    output logic        coef_wr_en,
    output logic [7:0]  coef_wr_addr,
    output logic [31:0] coef_wr_data
);

    localparam int TAG_BITS = 3 + ENTRY_INDEX_BITS + TAP_INDEX_BITS + 2 + EBASE_BITS;

    logic gated_clk;

    // Issue
    logic issue_valid;
    logic issue_set;
    logic issue_first;
    logic issue_last;
    logic issue_conj;
    logic issue_neg;
    logic issue_zero_b;
    logic issue_zero_init;
    logic [HALF_SHIFT_BITS-1:0] issue_a_shift;
    logic [ALIGN_BITS-1:0] issue_b_shift;
    logic [ALIGN_BITS-1:0] issue_init_shift;
    logic [ENTRY_INDEX_BITS-1:0] issue_a_addr;
    logic [ENTRY_INDEX_BITS-1:0] issue_b_addr;
    logic [ENTRY_INDEX_BITS-1:0] issue_init_addr;
    logic [2:0] issue_mode;
    logic [ENTRY_INDEX_BITS-1:0] issue_dest;
    logic [TAP_INDEX_BITS-1:0] issue_row;
    logic issue_column8;
    logic issue_forward_y;
    logic signed [EBASE_BITS-1:0] issue_ebase;

    // Working sets
    logic [ENTRY_BITS-1:0] a_data [SOLVER_SETS];
    logic [ENTRY_BITS-1:0] b_data [SOLVER_SETS];
    logic [ENTRY_BITS-1:0] init_data [SOLVER_SETS];
    logic [ENTRY_BITS-1:0] tap_data [SOLVER_SETS];
    logic [TAPS*EXP_BITS-1:0] set_exponents [SOLVER_SETS];
    logic [SOLVER_SETS*TAPS*EXP_BITS-1:0] exponents;
    logic [SOLVER_SETS-1:0] exp_clear;

    // MAC to normalizer
    logic sum_valid;
    logic sum_set;
    logic signed [SUM_BITS-1:0] sum_re;
    logic signed [SUM_BITS-1:0] sum_im;
    logic [TAG_BITS-1:0] sum_tag;
    logic [2:0] sum_mode;
    logic [ENTRY_INDEX_BITS-1:0] sum_dest;
    logic [TAP_INDEX_BITS-1:0] sum_row;
    logic sum_column8;
    logic sum_forward_y;
    logic signed [EBASE_BITS-1:0] sum_ebase;

    // Normalizer outputs
    logic exp_we;
    logic exp_set;
    logic [TAP_INDEX_BITS-1:0] exp_row;
    logic [EXP_BITS-1:0] exp_data;
    logic exp_forward_y;
    logic [EXP_BITS-1:0] exp_y_data;
    logic clear_valid;
    logic clear_set;
    logic [ENTRY_INDEX_BITS-1:0] clear_dest;
    logic [SOLVER_SETS*TAPS*HALF_SHIFT_BITS-1:0] half_shifts;
    logic result_we;
    logic result_set;
    logic [ENTRY_INDEX_BITS-1:0] result_addr;
    logic [ENTRY_BITS-1:0] result_data;
    logic pivot_valid;
    logic pivot_set;
    logic [TAP_INDEX_BITS-1:0] pivot_row;
    logic [WORK_BITS-1:0] pivot_mantissa;
    logic pivot_singular;

    // Terms
    logic term_valid;
    logic term_pass2;
    logic term_set;
    logic [ENTRY_INDEX_BITS-1:0] term_entry;
    logic term_diagonal;
    logic term_residual;
    logic term_first;
    logic term_last;
    logic [BLOCK_EXP_BITS-1:0] term_shift_r;
    logic [BLOCK_EXP_BITS-1:0] term_shift_p;
    logic load_we;
    logic load_set;
    logic [ENTRY_INDEX_BITS-1:0] load_addr;
    logic [ENTRY_BITS-1:0] load_data;
    logic block_valid;
    logic block_set;
    logic [BLOCK_EXP_BITS-1:0] block_shift_r;
    logic [BLOCK_EXP_BITS-1:0] block_shift_p;
    logic block_zero;

    // Root
    logic root_start;
    logic [WORK_BITS-1:0] root_mantissa;
    logic root_ready;
    logic root_almost_done;
    logic root_done;
    logic [WORK_BITS-1:0] root;
    logic root_set;
    logic [TAP_INDEX_BITS-1:0] root_row;

    // Coefficients
    logic tap_active;
    logic tap_set;
    logic [TAP_INDEX_BITS-1:0] tap_row;
    logic signed [7:0] delta_bias;
    logic delta_zero;
    logic signed [DELTA_BITS-1:0] delta_re;
    logic signed [DELTA_BITS-1:0] delta_im;
    logic [EXP_BITS-1:0] delta_exp;

    // Gate the clock while idle
    eca_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || launch),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    eca_solve_seq u_seq (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .launch           (launch),
        .valid_mask       (valid_mask),
        .sat_mask         (sat_mask),
        .busy             (busy),
        .done             (done),
        .singular_mask    (singular_mask),
        .acc_rd_en        (acc_rd_en),
        .acc_rd_lane      (acc_rd_lane),
        .acc_rd_addr      (acc_rd_addr),
        .term_valid       (term_valid),
        .term_pass2       (term_pass2),
        .term_set         (term_set),
        .term_entry       (term_entry),
        .term_diagonal    (term_diagonal),
        .term_residual    (term_residual),
        .term_first       (term_first),
        .term_last        (term_last),
        .term_shift_r     (term_shift_r),
        .term_shift_p     (term_shift_p),
        .block_valid      (block_valid),
        .block_set        (block_set),
        .block_shift_r    (block_shift_r),
        .block_shift_p    (block_shift_p),
        .block_zero       (block_zero),
        .load_we          (load_we),
        .load_set         (load_set),
        .exp_clear        (exp_clear),
        .issue_valid      (issue_valid),
        .issue_set        (issue_set),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_conj       (issue_conj),
        .issue_neg        (issue_neg),
        .issue_zero_b     (issue_zero_b),
        .issue_zero_init  (issue_zero_init),
        .issue_a_shift    (issue_a_shift),
        .issue_b_shift    (issue_b_shift),
        .issue_init_shift (issue_init_shift),
        .issue_a_addr     (issue_a_addr),
        .issue_b_addr     (issue_b_addr),
        .issue_init_addr  (issue_init_addr),
        .issue_mode       (issue_mode),
        .issue_dest       (issue_dest),
        .issue_row        (issue_row),
        .issue_column8    (issue_column8),
        .issue_forward_y  (issue_forward_y),
        .issue_ebase      (issue_ebase),
        .exponents        (exponents),
        .half_shifts      (half_shifts),
        .exp_we           (exp_we),
        .exp_set          (exp_set),
        .exp_data         (exp_data),
        .exp_forward_y    (exp_forward_y),
        .exp_y_data       (exp_y_data),
        .clear_valid      (clear_valid),
        .clear_set        (clear_set),
        .clear_dest       (clear_dest),
        .pivot_valid      (pivot_valid),
        .pivot_set        (pivot_set),
        .pivot_row        (pivot_row),
        .pivot_mantissa   (pivot_mantissa),
        .pivot_singular   (pivot_singular),
        .root_start       (root_start),
        .root_mantissa    (root_mantissa),
        .root_ready       (root_ready),
        .root_almost_done (root_almost_done),
        .root_done        (root_done),
        .root_set         (root_set),
        .root_row         (root_row),
        .tap_active       (tap_active),
        .tap_set          (tap_set),
        .tap_row          (tap_row),
        .delta_bias       (delta_bias),
        .delta_zero       (delta_zero),
        .delta_re         (delta_re),
        .delta_im         (delta_im),
        .coef_rd_en       (coef_rd_en),
        .coef_rd_addr     (coef_rd_addr),
        .coef_rd_data     (coef_rd_data),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_addr     (coef_wr_addr),
        .coef_wr_data     (coef_wr_data)
    );

    // Read the taps of a finished set through its a port, which is idle because the set no longer issues
    logic [ENTRY_INDEX_BITS-1:0] a_addr [SOLVER_SETS];
    logic [ENTRY_INDEX_BITS-1:0] tap_entry;

    assign tap_entry = entry_of(tap_row, 4'(TAPS));

    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_set
        assign a_addr[x] = (tap_active && tap_set == x[0]) ? tap_entry : issue_a_addr;
        assign tap_data[x] = a_data[x];

        eca_workset u_workset (
            .clk         (gated_clk),
            .scan_en     (scan_en),
            .a_addr      (a_addr[x]),
            .b_addr      (issue_b_addr),
            .init_addr   (issue_init_addr),
            .a_data      (a_data[x]),
            .b_data      (b_data[x]),
            .init_data   (init_data[x]),
            .exponents   (set_exponents[x]),
            .result_we   (result_we && result_set == x[0]),
            .result_addr (result_addr),
            .result_data (result_data),
            .root_we     (root_done && root_set == x[0]),
            .root_row    (root_row),
            .root_data   (root),
            .load_we     (load_we && load_set == x[0]),
            .load_addr   (load_addr),
            .load_data   (load_data),
            .exp_we      (exp_we && exp_set == x[0]),
            .exp_row     (exp_row),
            .exp_data    (exp_data),
            .exp_clear   (exp_clear[x])
        );
        assign exponents[x*TAPS*EXP_BITS +: TAPS*EXP_BITS] = set_exponents[x];
    end

    eca_cmac #(
        .TAG_BITS (TAG_BITS)
    ) u_cmac (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .issue_valid      (issue_valid),
        .issue_set        (issue_set),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_conj       (issue_conj),
        .issue_neg        (issue_neg),
        .issue_zero_b     (issue_zero_b),
        .issue_zero_init  (issue_zero_init),
        .issue_a_shift    (issue_a_shift),
        .issue_b_shift    (issue_b_shift),
        .issue_init_shift (issue_init_shift),
        .issue_tag        ({issue_mode, issue_dest, issue_row, issue_column8, issue_forward_y, issue_ebase}),
        .a_entry          (a_data[issue_set]),
        .b_entry          (b_data[issue_set]),
        .init_entry       (init_data[issue_set]),
        .sum_valid        (sum_valid),
        .sum_set          (sum_set),
        .sum_re           (sum_re),
        .sum_im           (sum_im),
        .sum_tag          (sum_tag)
    );

    assign {sum_mode, sum_dest, sum_row, sum_column8, sum_forward_y, sum_ebase} = sum_tag;

    eca_norm u_norm (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .sum_valid      (sum_valid),
        .sum_set        (sum_set),
        .sum_re         (sum_re),
        .sum_im         (sum_im),
        .sum_mode       (sum_mode),
        .sum_dest       (sum_dest),
        .sum_row        (sum_row),
        .sum_column8    (sum_column8),
        .sum_forward_y  (sum_forward_y),
        .sum_ebase      (sum_ebase),
        .exp_we         (exp_we),
        .exp_set        (exp_set),
        .exp_row        (exp_row),
        .exp_data       (exp_data),
        .exp_forward_y  (exp_forward_y),
        .exp_y_data     (exp_y_data),
        .clear_valid    (clear_valid),
        .clear_set      (clear_set),
        .clear_dest     (clear_dest),
        .half_shifts    (half_shifts),
        .result_we      (result_we),
        .result_set     (result_set),
        .result_addr    (result_addr),
        .result_data    (result_data),
        .pivot_valid    (pivot_valid),
        .pivot_set      (pivot_set),
        .pivot_row      (pivot_row),
        .pivot_mantissa (pivot_mantissa),
        .pivot_singular (pivot_singular),
        .term_valid     (term_valid),
        .term_pass2     (term_pass2),
        .term_set       (term_set),
        .term_entry     (term_entry),
        .term_diagonal  (term_diagonal),
        .term_residual  (term_residual),
        .term_first     (term_first),
        .term_last      (term_last),
        .term_data      (acc_rd_data),
        .term_shift_r   (term_shift_r),
        .term_shift_p   (term_shift_p),
        .loading        (loading),
        .load_we        (load_we),
        .load_set       (load_set),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .block_valid    (block_valid),
        .block_set      (block_set),
        .block_shift_r  (block_shift_r),
        .block_shift_p  (block_shift_p),
        .block_zero     (block_zero),
        .delta_entry    (tap_data[tap_set]),
        .delta_exp      (delta_exp),
        .delta_bias     (delta_bias),
        .delta_zero     (delta_zero),
        .delta_re       (delta_re),
        .delta_im       (delta_im)
    );

    // Pick the exponent of the tap row being written
    always_comb begin
        delta_exp = '0;
        for (int row = 0; row < TAPS; row++) begin
            delta_exp |= set_exponents[tap_set][row*EXP_BITS +: EXP_BITS] & {EXP_BITS{tap_row == TAP_INDEX_BITS'(row)}};
        end
    end

    eca_rsqrt u_rsqrt (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (root_start),
        .mantissa    (root_mantissa),
        .ready       (root_ready),
        .almost_done (root_almost_done),
        .done        (root_done),
        .root        (root)
    );

    // Entries that the working-set ports leave out
    logic [ENTRIES-1:0] diagonal_entries;
    logic [ENTRIES-1:0] head_row_entries;

    always_comb begin
        diagonal_entries = '0;
        head_row_entries = '0;
        for (int row = 0; row < TAPS; row++) begin
            diagonal_entries[entry_of(3'(row), 4'(row))] = 1'b1;
        end
        for (int column = 1; column < TAPS; column++) begin
            head_row_entries[entry_of(3'd0, 4'(column))] = 1'b1;
        end
    end

    // Checks
    result_off_diagonal: assert property (@(posedge gated_clk) disable iff (!rst_n)
                                          result_we |-> !diagonal_entries[result_addr])
        else $error("solver result written to a diagonal entry");
    a_port_reach: assert property (@(posedge gated_clk) disable iff (!rst_n)
                                   issue_valid && !issue_zero_b |-> !diagonal_entries[issue_a_addr])
        else $error("solver reads a diagonal entry through port a");
    init_port_reach: assert property (@(posedge gated_clk) disable iff (!rst_n)
                                      issue_valid && !issue_zero_init |-> !head_row_entries[issue_init_addr])
        else $error("solver reads row 0 off the diagonal through port init");

endmodule
