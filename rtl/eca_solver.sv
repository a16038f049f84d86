// Tap solver

module eca_solver
  import eca_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic                            launch,
    input  logic [31:0]                     valid_mask,
    input  logic [31:0]                     sat_mask,
    input  logic [7:0]                      loading,
    output logic                            busy,
    output logic                            done,
    output logic [31:0]                     singular_mask,

    // Shared bus to the lanes
    output logic                            bus_read_valid,
    output logic [LANE_INDEX_BITS-1:0]      bus_read_lane,
    output logic [ACC_ADDR_BITS-1:0]        bus_read_address,
    output logic [SHIFT_BITS-1:0]           bus_read_shift,
    output logic                            bus_write_valid,
    output logic [LANE_INDEX_BITS-1:0]      bus_write_lane,
    output logic [ACC_ADDR_BITS-1:0]        bus_write_address,
    output logic [ENTRY_BITS-1:0]           bus_write_data,
    input  logic [RETURN_BITS-1:0]          bus_return,

    // Coefficient store
    output logic                            coef_rd_en,
    output logic [7:0]                      coef_rd_addr,
    input  logic [31:0]                     coef_rd_data,
    output logic                            coef_wr_en,
    output logic [7:0]                      coef_wr_addr,
    output logic [31:0]                     coef_wr_data
);

    localparam int RESULT_TAG_BITS = 2 + 4 + 1 + 3 + 4 + 1;
    localparam int TAG_BITS = 3 + TAP_INDEX_BITS + EBASE_BITS + RESULT_TAG_BITS;

    logic gated_clk;
    logic solver_enable;

    // Sequencer
    logic                                 entry_read_valid;
    logic                                 entry_read_set;
    logic [3:0]                           entry_read_index;
    logic                                 entry_read_diagonal;
    logic                                 entry_mac_valid;
    logic                                 entry_mac_set;
    operation_t                           entry;
    operation_t                           entry_next;
    logic                                 entry_next_set;
    logic [SOLVER_SETS-1:0]               claim;
    logic [SOLVER_SETS*SUBBAND_BITS-1:0]  subbands;
    logic                                 write_event;
    logic                                 write_set;
    logic [2:0]                           write_row;
    logic [3:0]                           write_column;

    // Normalizer and root
    logic [SOLVER_SETS*TAPS*HALF_SHIFT_BITS-1:0] half_shifts;
    logic                                 result_valid;
    logic                                 result_set;
    logic [ENTRY_BITS-1:0]                result_data;
    logic [EXP_BITS-1:0]                  result_exp;
    logic [RESULT_TAG_BITS-1:0]           result_tag;
    logic [1:0]                           result_dest;
    logic [3:0]                           result_dest_index;
    logic                                 result_write;
    logic [2:0]                           result_write_row;
    logic [3:0]                           result_write_column;
    logic                                 result_forward_y;
    logic                                 pivot_valid;
    logic                                 pivot_set;
    logic [TAP_INDEX_BITS-1:0]            pivot_row;
    logic [WORK_BITS-1:0]                 pivot_mantissa;
    logic                                 pivot_singular;
    logic                                 root_start;
    logic [WORK_BITS-1:0]                 root_mantissa;
    logic                                 root_ready;
    logic                                 root_lookahead;
    logic                                 root_done;
    logic [WORK_BITS-1:0]                 root;
    logic                                 root_set;
    logic [TAP_INDEX_BITS-1:0]            root_row;

    // Coefficients
    logic                                 tap_set;
    logic [TAP_INDEX_BITS-1:0]            tap_row;
    logic signed [7:0]                    delta_bias;
    logic                                 delta_zero;
    logic signed [DELTA_BITS-1:0]         delta_re;
    logic signed [DELTA_BITS-1:0]         delta_im;

    // Gate the clock while idle. Every other gate of the solver takes clk and this enable too,
    // because a gate clocked by another makes the clock tree balance branches two gates deep.
    assign solver_enable = busy || launch;

    eca_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (solver_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Return from the lanes, one register at the solver's end of the bus
    logic [RETURN_BITS-1:0] return_data;

    always_ff @(posedge gated_clk) begin
        return_data <= bus_return;
    end

    eca_solve_seq u_seq (
        .clk                 (gated_clk),
        .core_clk            (clk),
        .solver_enable       (solver_enable),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .launch              (launch),
        .valid_mask          (valid_mask),
        .sat_mask            (sat_mask),
        .busy                (busy),
        .done                (done),
        .singular_mask       (singular_mask),
        .bus_read_valid      (bus_read_valid),
        .bus_read_lane       (bus_read_lane),
        .bus_read_address    (bus_read_address),
        .bus_read_shift      (bus_read_shift),
        .return_lead         (return_data[RETURN_BITS-1 -: LEAD_BITS]),
        .entry_read_valid    (entry_read_valid),
        .entry_read_set      (entry_read_set),
        .entry_read_index    (entry_read_index),
        .entry_read_diagonal (entry_read_diagonal),
        .entry_mac_valid     (entry_mac_valid),
        .entry_mac_set       (entry_mac_set),
        .entry               (entry),
        .entry_next          (entry_next),
        .entry_next_set      (entry_next_set),
        .claim               (claim),
        .subbands            (subbands),
        .write_event         (write_event),
        .write_set           (write_set),
        .write_row           (write_row),
        .write_column        (write_column),
        .pivot_valid         (pivot_valid),
        .pivot_set           (pivot_set),
        .pivot_row           (pivot_row),
        .pivot_mantissa      (pivot_mantissa),
        .pivot_singular      (pivot_singular),
        .root_start          (root_start),
        .root_mantissa       (root_mantissa),
        .root_ready          (root_ready),
        .root_done           (root_done),
        .root_lookahead      (root_lookahead),
        .root_set            (root_set),
        .root_row            (root_row),
        .tap_set             (tap_set),
        .tap_row             (tap_row),
        .delta_bias          (delta_bias),
        .delta_zero          (delta_zero),
        .delta_re            (delta_re),
        .delta_im            (delta_im),
        .coef_rd_en          (coef_rd_en),
        .coef_rd_addr        (coef_rd_addr),
        .coef_rd_data        (coef_rd_data),
        .coef_wr_en          (coef_wr_en),
        .coef_wr_addr        (coef_wr_addr),
        .coef_wr_data        (coef_wr_data)
    );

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

    // Pivot row and column, y and roots of the two subbands in flight
    logic [ENTRY_BITS-1:0]            row_file [SOLVER_SETS][PIVOT_ROW_ENTRIES];
    logic [ENTRY_BITS-1:0]            y_file [SOLVER_SETS][TAPS];
    logic [EXP_BITS-1:0]              y_exponent [SOLVER_SETS][TAPS];
    logic [WORK_BITS-1:0]             root_file [SOLVER_SETS][TAPS];
    logic [EXP_BITS-1:0]              y_largest [SOLVER_SETS];

    // Align exponents a cycle before the operand fetch, taking a y exponent that lands at
    // the fetch edge from the normalizer, because the fetch may follow its producer that closely
    logic [3:0]                       next_y_index;
    logic signed [EXP_BITS-1:0]       exponent_first;
    logic signed [EXP_BITS-1:0]       exponent_second;
    logic signed [EXP_BITS-1:0]       largest;
    logic [HALF_SHIFT_BITS-1:0]       row_half_shift;
    logic [HALF_SHIFT_BITS-1:0]       head_half_shift;
    logic                             forward;
    logic                             scale;
    logic signed [EBASE_BITS-1:0]     over_first;
    logic signed [EBASE_BITS-1:0]     first_over_second;
    logic signed [EBASE_BITS-1:0]     base_sum;
    logic signed [EBASE_BITS-1:0]     second_base;
    logic [HALF_SHIFT_BITS-1:0]       next_a_shift;
    logic [ALIGN_BITS-1:0]            next_b_shift;
    logic [ALIGN_BITS-1:0]            next_init_shift;
    logic signed [EBASE_BITS-1:0]     next_ebase;
    logic                             result_y;

    assign result_y = result_valid && result_dest == DEST_Y && result_set == entry_next_set;

    always_comb begin
        next_y_index = entry_next.a_source == SOURCE_Y ? entry_next.a_index : entry_next.b_index;
        exponent_first = '0;
        exponent_second = '0;
        for (int x = 0; x < SOLVER_SETS; x++) begin
            for (int r = 0; r < TAPS; r++) begin
                exponent_first |= y_exponent[x][r] & {EXP_BITS{entry_next_set == x[0] && next_y_index[2:0] == 3'(r)}};
                if (r != TAPS - 1) begin
                    exponent_second |= y_exponent[x][r]
                                       & {EXP_BITS{entry_next_set == x[0] && entry_next.init_index[2:0] == 3'(r)}};
                end
            end
        end
        if (result_y && result_dest_index == next_y_index) begin
            exponent_first = result_exp;
        end
        if (result_y && result_dest_index == entry_next.init_index) begin
            exponent_second = result_exp;
        end
        largest = y_largest[entry_next_set];
        if (result_y && result_forward_y && exponent_greater(result_exp, y_largest[entry_next_set])) begin
            largest = result_exp;
        end
        row_half_shift = half_shifts[(32'(entry_next_set) * TAPS + 32'(entry_next.row)) * HALF_SHIFT_BITS +: HALF_SHIFT_BITS];
        head_half_shift = half_shifts[32'(entry_next_set) * TAPS * HALF_SHIFT_BITS +: HALF_SHIFT_BITS];
        next_a_shift = entry_next.a_fused ? head_half_shift : '0;

        // Share one subtraction between forward substitution (largest less first) and an update (second
        // less first), and one sum between the base exponents that do not take the second exponent
        forward = entry_next.exponent == EXPONENT_FORWARD;
        scale = entry_next.exponent == EXPONENT_SCALE;
        over_first = exponent_difference(forward ? largest : exponent_second, exponent_first);
        first_over_second = exponent_difference(exponent_first, exponent_second);
        base_sum = exponent_add(EBASE_BITS'(forward ? largest : exponent_first),
                                scale ? EBASE_BITS'(row_half_shift) : -EBASE_BITS'(SUM_FRACTION), scale);
        second_base = exponent_add(EBASE_BITS'(exponent_second), -EBASE_BITS'(SUM_FRACTION), 1'b0);
        next_b_shift = '0;
        next_init_shift = '0;
        next_ebase = '0;
        case (entry_next.exponent)
            EXPONENT_FORWARD: begin
                next_b_shift = align(over_first);
                next_init_shift = align(EBASE_BITS'(largest));
                next_ebase = base_sum;
            end
            EXPONENT_UPDATE: begin
                next_b_shift = align(over_first);
                next_init_shift = align(first_over_second);
                next_ebase = over_first[EBASE_BITS-1] ? base_sum : second_base;
            end
            EXPONENT_SCALE: begin
                next_ebase = base_sum;
            end
            default: begin
            end
        endcase
    end

    logic [HALF_SHIFT_BITS-1:0]       a_shift;
    logic [ALIGN_BITS-1:0]            b_shift;
    logic [ALIGN_BITS-1:0]            init_shift;
    logic signed [EBASE_BITS-1:0]     ebase;

    always_ff @(posedge gated_clk) begin
        a_shift <= next_a_shift;
        b_shift <= next_b_shift;
        init_shift <= next_init_shift;
        ebase <= next_ebase;
    end

    // Fetch the operands of the step at the MAC
    logic [ENTRY_BITS-1:0]            row_a;
    logic [3:0]                       y_index;
    logic [ENTRY_BITS-1:0]            y_first;
    logic [WORK_BITS-1:0]             root_entry;
    logic [ENTRY_BITS-1:0]            a_entry;
    logic [ENTRY_BITS-1:0]            b_entry;
    logic [ENTRY_BITS-1:0]            init_entry;
    logic                             zero_b;
    logic                             zero_init;

    always_comb begin
        // Select each port's entry by one-hot terms rather than a multiplexer tree
        y_index = entry.a_source == SOURCE_Y ? entry.a_index : entry.b_index;
        row_a = '0;
        y_first = '0;
        root_entry = '0;
        // Port a never reads the p entry, and port init never reads the last y, as the checks below require.
        // Port init takes a y or a row entry in one selection.
        init_entry = '0;
        for (int x = 0; x < SOLVER_SETS; x++) begin
            for (int r = 0; r < PIVOT_ROW_ENTRIES; r++) begin
                if (r != RESIDUAL_INDEX) begin
                    row_a |= row_file[x][r] & {ENTRY_BITS{entry_mac_set == x[0] && entry.a_index == 4'(r)}};
                end
                init_entry |= row_file[x][r] & {ENTRY_BITS{entry_mac_set == x[0] && entry.init_source != SOURCE_Y
                                                            && entry.init_index == 4'(r)}};
            end
            for (int r = 0; r < TAPS; r++) begin
                y_first |= y_file[x][r] & {ENTRY_BITS{entry_mac_set == x[0] && y_index[2:0] == 3'(r)}};
                if (r != TAPS - 1) begin
                    init_entry |= y_file[x][r] & {ENTRY_BITS{entry_mac_set == x[0] && entry.init_source == SOURCE_Y
                                                              && entry.init_index[2:0] == 3'(r)}};
                end
                root_entry |= root_file[x][r] & {WORK_BITS{entry_mac_set == x[0] && entry.b_index[2:0] == 3'(r)}};
            end
        end

        case (entry.a_source)
            SOURCE_Y: a_entry = y_first;
            SOURCE_RETURN: a_entry = return_data[ENTRY_BITS-1:0];
            default: a_entry = row_a;
        endcase
        zero_b = entry.b_source == FACTOR_ZERO;
        case (entry.b_source)
            FACTOR_SAME: b_entry = row_a;
            FACTOR_RETURN: b_entry = return_data[ENTRY_BITS-1:0];
            FACTOR_Y: b_entry = y_first;
            FACTOR_ROOT: b_entry = {root_entry, {WORK_BITS{1'b0}}};
            default: b_entry = '0;
        endcase
        zero_init = entry.init_source == SOURCE_NONE;
    end

    // Tap being written: its exponent is read a cycle after the store read and registered ahead of the
    // normalizer's correction path, and its entry is read a cycle later into the normalizer. The delays
    // are safe because the slot's first y of its next subband waits for the writer, and a y lands 13
    // cycles after its decision.
    logic                           select_set;
    logic [TAP_INDEX_BITS-1:0]      select_row;
    logic signed [7:0]              select_bias;
    logic                           select_zero;
    logic                           entry_set;
    logic [TAP_INDEX_BITS-1:0]      entry_row;
    logic [ENTRY_BITS-1:0]          tap_entry;
    logic [EXP_BITS-1:0]            tap_exponent;
    logic signed [7:0]              tap_bias;
    logic                           tap_zero;

    always_ff @(posedge gated_clk) begin
        select_set <= tap_set;
        select_row <= tap_row;
        select_bias <= delta_bias;
        select_zero <= delta_zero;
        entry_set <= select_set;
        entry_row <= select_row;
    end

    logic [EXP_BITS-1:0]            tap_read_exponent;

    always_comb begin
        tap_entry = '0;
        tap_read_exponent = '0;
        for (int x = 0; x < SOLVER_SETS; x++) begin
            for (int r = 0; r < TAPS; r++) begin
                tap_entry |= y_file[x][r] & {ENTRY_BITS{entry_set == x[0] && entry_row == 3'(r)}};
                tap_read_exponent |= y_exponent[x][r] & {EXP_BITS{select_set == x[0] && select_row == 3'(r)}};
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        tap_exponent <= tap_read_exponent;
        tap_bias <= select_bias;
        tap_zero <= select_zero;
    end

    // MAC to normalizer
    logic                           sum_valid;
    logic                           sum_set;
    logic signed [SUM_BITS-1:0]     sum_re;
    logic signed [SUM_BITS-1:0]     sum_im;
    logic [TAG_BITS-1:0]            sum_tag;
    logic [2:0]                     sum_mode;
    logic [TAP_INDEX_BITS-1:0]      sum_row;
    logic signed [EBASE_BITS-1:0]   sum_ebase;
    logic [RESULT_TAG_BITS-1:0]     sum_result_tag;

    eca_cmac #(
        .TAG_BITS (TAG_BITS)
    ) u_cmac (
        .clk              (gated_clk),
        .core_clk         (clk),
        .solver_enable    (solver_enable),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .issue_valid      (entry_mac_valid),
        .issue_set        (entry_mac_set),
        .issue_first      (entry.first),
        .issue_last       (entry.last),
        .issue_conj       (entry.conj),
        .issue_neg        (entry.neg),
        .issue_zero_b     (zero_b),
        .issue_zero_init  (zero_init),
        .issue_a_shift    (a_shift),
        .issue_b_shift    (b_shift),
        .issue_init_shift (init_shift),
        .issue_tag        ({entry.mode, entry.row, ebase, entry.dest, entry.dest_index, entry.write,
                            entry.write_row, entry.write_column, entry.forward_y}),
        .a_entry          (a_entry),
        .b_entry          (b_entry),
        .init_entry       (init_entry),
        .sum_valid        (sum_valid),
        .sum_set          (sum_set),
        .sum_re           (sum_re),
        .sum_im           (sum_im),
        .sum_tag          (sum_tag)
    );

    assign {sum_mode, sum_row, sum_ebase, sum_result_tag} = sum_tag;

    eca_norm #(
        .TAG_BITS (RESULT_TAG_BITS)
    ) u_norm (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .sum_valid      (sum_valid),
        .sum_set        (sum_set),
        .sum_re         (sum_re),
        .sum_im         (sum_im),
        .sum_mode       (sum_mode),
        .sum_row        (sum_row),
        .sum_ebase      (sum_ebase),
        .sum_tag        (sum_result_tag),
        .half_shifts    (half_shifts),
        .result_valid   (result_valid),
        .result_set     (result_set),
        .result_data    (result_data),
        .result_exp     (result_exp),
        .result_tag     (result_tag),
        .pivot_valid    (pivot_valid),
        .pivot_set      (pivot_set),
        .pivot_row      (pivot_row),
        .pivot_mantissa (pivot_mantissa),
        .pivot_singular (pivot_singular),
        .delta_entry    (tap_entry),
        .delta_exp      (tap_exponent),
        .delta_bias     (tap_bias),
        .delta_zero     (tap_zero),
        .delta_re       (delta_re),
        .delta_im       (delta_im)
    );

    assign {result_dest, result_dest_index, result_write, result_write_row, result_write_column, result_forward_y} = result_tag;

    eca_rsqrt u_rsqrt (
        .clk           (gated_clk),
        .core_clk      (clk),
        .solver_enable (solver_enable),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (root_start),
        .mantissa      (root_mantissa),
        .ready         (root_ready),
        .lookahead     (root_lookahead),
        .done          (root_done),
        .root          (root)
    );

    // Register writes: reads that fill the pivot row, results and roots
    logic [ENTRY_BITS-1:0] read_value;

    assign read_value = entry_read_diagonal
                        ? {add_loading(return_data[ENTRY_BITS-1:WORK_BITS], loading), return_data[WORK_BITS-1:0]}
                        : return_data[ENTRY_BITS-1:0];

    // Clock each entry through its own gate, which opens only for a write of that entry
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_set
        for (genvar r = 0; r < PIVOT_ROW_ENTRIES; r++) begin : g_row
            logic                  fill;
            logic                  update;
            logic                  entry_clk;
            logic [ENTRY_BITS-1:0] value;

            assign fill = entry_read_valid && entry_read_set == x[0] && entry_read_index == 4'(r);

            // Only reads fill the p entry, as the check below requires
            if (r == RESIDUAL_INDEX) begin : g_p
                assign update = 1'b0;
            end else begin : g_term
                assign update = result_valid && result_set == x[0] && result_dest == DEST_ROW
                                && result_dest_index == 4'(r);
            end

            eca_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (solver_enable && (fill || update)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // Prefer the result, although the check below rules out a fill in the same cycle
            always_ff @(posedge entry_clk) begin
                value <= update ? result_data : read_value;
            end

            assign row_file[x][r] = value;
        end

        for (genvar r = 0; r < TAPS; r++) begin : g_tap
            logic                  update;
            logic                  y_clk;
            logic [ENTRY_BITS-1:0] y_value;
            logic [EXP_BITS-1:0]   exponent;
            logic                  root_update;
            logic                  root_clk;
            logic [WORK_BITS-2:0]  root_value;

            assign update = result_valid && result_set == x[0] && result_dest == DEST_Y && result_dest_index == 4'(r);
            assign root_update = root_done && root_set == x[0] && root_row == 3'(r);

            eca_clock_gate u_y_clock_gate (
                .clk         (clk),
                .enable      (solver_enable && update),
                .test_enable (scan_en),
                .gated_clk   (y_clk)
            );

            eca_clock_gate u_root_clock_gate (
                .clk         (clk),
                .enable      (solver_enable && root_update),
                .test_enable (scan_en),
                .gated_clk   (root_clk)
            );

            always_ff @(posedge y_clk) begin
                y_value <= result_data;
                exponent <= result_exp;
            end

            // Keep the root's 17 mantissa bits, since its sign bit is always clear
            always_ff @(posedge root_clk) begin
                root_value <= root[WORK_BITS-2:0];
            end

            assign y_file[x][r] = y_value;
            assign y_exponent[x][r] = exponent;
            assign root_file[x][r] = {1'b0, root_value};
        end
    end

    // Clock each slot's largest y exponent through its own gate
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_largest
        logic                largest_clk;
        logic [EXP_BITS-1:0] value;

        eca_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (solver_enable && (claim[x] || (result_valid && result_set == x[0] && result_forward_y
                                                         && exponent_greater(result_exp, y_largest[x])))),
            .test_enable (scan_en),
            .gated_clk   (largest_clk)
        );

        always_ff @(posedge largest_clk) begin
            value <= claim[x] ? '0 : result_exp;
        end

        assign y_largest[x] = value;
    end

    // Writes in place leave through one register at the solver's end of the bus
    logic [LANE_INDEX_BITS+TERM_INDEX_BITS-1:0] write_place;

    assign write_event = result_valid && result_write;
    assign write_set = result_set;
    assign write_row = result_write_row;
    assign write_column = result_write_column;
    assign write_place = term_place(result_write_row, result_write_column);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_write_valid <= 1'b0;
        end else begin
            bus_write_valid <= write_event;
        end
    end

    always_ff @(posedge gated_clk) begin
        bus_write_lane <= write_place[LANE_INDEX_BITS+TERM_INDEX_BITS-1:TERM_INDEX_BITS];
        bus_write_address <= {subbands[32'(result_set)*SUBBAND_BITS +: SUBBAND_BITS], write_place[TERM_INDEX_BITS-1:0]};
        bus_write_data <= result_data;
    end

    // Checks
    result_to_p: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(result_valid && result_dest == DEST_ROW && result_dest_index == 4'(RESIDUAL_INDEX)))
        else $error("solver result written to the p entry of the pivot row");
    a_port_reach: assert property (@(posedge gated_clk) disable iff (!rst_n)
        entry_mac_valid && (entry.a_source == SOURCE_ROW || entry.a_source == SOURCE_NONE
                            || entry.b_source == FACTOR_SAME) |-> entry.a_index != 4'(RESIDUAL_INDEX))
        else $error("solver reads the p entry through port a");
    init_port_reach: assert property (@(posedge gated_clk) disable iff (!rst_n)
        entry_mac_valid && (entry.init_source == SOURCE_Y || entry.exponent == EXPONENT_UPDATE)
        |-> entry.init_index[2:0] != 3'(TAPS - 1))
        else $error("solver reads the last y or its exponent through port init");
    register_write_meets_read: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(entry_read_valid && result_valid && result_dest == DEST_ROW && entry_read_set == result_set
          && entry_read_index == result_dest_index))
        else $error("solver result and macro read fill one register in the same cycle");

endmodule
