// Solver complex multiply-accumulate

module eca_cmac
  import eca_pkg::*;
#(
    parameter int TAG_BITS = 1
)
(
    input  logic                          clk,
    input  logic                          core_clk,
    input  logic                          solver_enable,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic                          issue_valid,
    input  logic                          issue_set,
    input  logic                          issue_first,
    input  logic                          issue_last,
    input  logic                          issue_conj,
    input  logic                          issue_neg,
    input  logic                          issue_zero_b,
    input  logic                          issue_zero_init,
    input  logic [HALF_SHIFT_BITS-1:0]    issue_a_shift,
    input  logic [ALIGN_BITS-1:0]         issue_b_shift,
    input  logic [ALIGN_BITS-1:0]         issue_init_shift,
    input  logic [TAG_BITS-1:0]           issue_tag,
    input  logic [ENTRY_BITS-1:0]         a_entry,
    input  logic [ENTRY_BITS-1:0]         b_entry,
    input  logic [ENTRY_BITS-1:0]         init_entry,

    output logic                          sum_valid,
    output logic                          sum_set,
    output logic signed [SUM_BITS-1:0]    sum_re,
    output logic signed [SUM_BITS-1:0]    sum_im,
    output logic [TAG_BITS-1:0]           sum_tag
);

    // Product pairs are as wide as the sum, which they reach in carry-save form
    localparam int P = SUM_BITS;
    localparam int SEGMENT = 5;
    localparam int SEGMENTS = P / SEGMENT;

    typedef struct packed {
        logic                set;
        logic                first;
        logic                last;
        logic                conj;
        logic                neg;
        logic [TAG_BITS-1:0] tag;
    } control_t;

    // Carry-save adder on P-bit rows, with a bit for the free carry position
    function automatic logic [2*P-1:0] csa(input logic [P-1:0] x, input logic [P-1:0] y, input logic [P-1:0] z,
                                           input logic carry_in);
        logic [P-1:0] sum;
        logic [P-1:0] carry;
        sum = x ^ y ^ z;
        carry = {((x[P-2:0] & y[P-2:0]) | (x[P-2:0] & z[P-2:0]) | (y[P-2:0] & z[P-2:0])), carry_in};
        return {sum, carry};
    endfunction

    // Radix-4 Booth rows of a signed product, negated by flipping every digit's sign. Each row is
    // 20 bits with its sign bit inverted, and the one that completes a negative digit sits in the
    // free low bits of the next row. The last digit's one is returned apart.
    localparam int DIGITS = WORK_BITS / 2;
    localparam int ROWS = 2 * DIGITS + 1;

    typedef struct packed {
        logic [DIGITS-1:0][P-1:0] rows;
        logic                     last_negative;
    } booth_t;

    function automatic booth_t booth_rows(input logic [WORK_BITS-1:0] a, input logic [WORK_BITS-1:0] b,
                                          input logic negate);
        booth_t result;
        logic [WORK_BITS+1:0] wide;
        logic [WORK_BITS+1:0] magnitude;
        logic [WORK_BITS+1:0] value;
        logic [WORK_BITS:0] extended;
        logic one;
        logic two;
        logic negative;
        logic carried;
        wide = {{2{a[WORK_BITS-1]}}, a};
        extended = {b, 1'b0};
        carried = 1'b0;
        for (int i = 0; i < DIGITS; i++) begin
            one = extended[2*i+1] ^ extended[2*i];
            two = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
            negative = extended[2*i+2] ^ negate;
            magnitude = one ? wide : (two ? (wide << 1) : '0);
            value = negative ? ~magnitude : magnitude;
            result.rows[i] = P'({~value[WORK_BITS+1], value[WORK_BITS:0]}) << (2 * i);
            if (i > 0) begin
                result.rows[i][2*i-2] = carried;
            end
            carried = negative;
        end
        result.last_negative = carried;
        return result;
    endfunction

    // Sum of two signed products, each negated on request, as a carry-save pair modulo 2^P.
    // One constant row restores the sign extension of all 18 rows and takes both last ones.
    localparam logic [P-1:0] SIGN_ROWS = 40'hEAAAB00000;

    function automatic logic [2*P-1:0] product_pair(input logic [WORK_BITS-1:0] first_a,
                                                    input logic [WORK_BITS-1:0] first_b,
                                                    input logic first_negate,
                                                    input logic [WORK_BITS-1:0] second_a,
                                                    input logic [WORK_BITS-1:0] second_b,
                                                    input logic second_negate);
        booth_t first;
        booth_t second;
        logic [P-1:0] rows [ROWS];
        logic [P-1:0] level1 [13];
        logic [P-1:0] level2 [9];
        logic [P-1:0] level3 [6];
        logic [P-1:0] level4 [4];
        logic [P-1:0] level5 [3];
        logic [2*P-1:0] triple;
        logic [2*P-1:0] pair;
        first = booth_rows(first_a, first_b, first_negate);
        second = booth_rows(second_a, second_b, second_negate);
        for (int i = 0; i < DIGITS; i++) begin
            rows[2*i] = first.rows[i];
            rows[2*i+1] = second.rows[i];
        end
        rows[ROWS-1] = SIGN_ROWS;
        rows[ROWS-1][DIGITS*2-2] = first.last_negative ^ second.last_negative;
        rows[ROWS-1][DIGITS*2-1] = first.last_negative & second.last_negative;

        // Reduce 19 rows to two in six levels
        for (int g = 0; g < 6; g++) begin
            triple = csa(rows[3*g], rows[3*g+1], rows[3*g+2], 1'b0);
            level1[2*g] = triple[2*P-1:P];
            level1[2*g+1] = triple[P-1:0];
        end
        level1[12] = rows[18];
        for (int g = 0; g < 4; g++) begin
            triple = csa(level1[3*g], level1[3*g+1], level1[3*g+2], 1'b0);
            level2[2*g] = triple[2*P-1:P];
            level2[2*g+1] = triple[P-1:0];
        end
        level2[8] = level1[12];
        for (int g = 0; g < 3; g++) begin
            triple = csa(level2[3*g], level2[3*g+1], level2[3*g+2], 1'b0);
            level3[2*g] = triple[2*P-1:P];
            level3[2*g+1] = triple[P-1:0];
        end
        for (int g = 0; g < 2; g++) begin
            triple = csa(level3[3*g], level3[3*g+1], level3[3*g+2], 1'b0);
            level4[2*g] = triple[2*P-1:P];
            level4[2*g+1] = triple[P-1:0];
        end
        triple = csa(level4[0], level4[1], level4[2], 1'b0);
        level5[0] = triple[2*P-1:P];
        level5[1] = triple[P-1:0];
        level5[2] = level4[3];
        pair = csa(level5[0], level5[1], level5[2], 1'b0);

        // Tie the top bits to the values that a SAT proof over all inputs shows they always take, ones in
        // the sum row and zeros in the carry row, so that the RTL has no flops for them
        pair[2*P-1 -: 3] = '1;
        pair[P-1 -: 2] = '0;
        return pair;
    endfunction

    // Carry-select sum of a carry-save pair: every segment adds with both carries in parallel,
    // and the segment carries come from a prefix tree rather than a chain
    function automatic logic [P-1:0] resolve(input logic [P-1:0] x, input logic [P-1:0] y);
        logic [P-1:0] total;
        logic [SEGMENT:0] without_carry;
        logic [SEGMENT+1:0] with_carry;
        logic [SEGMENT-1:0] low [SEGMENTS];
        logic [SEGMENT-1:0] high [SEGMENTS];
        logic [SEGMENTS-1:0] generate_out;
        logic [SEGMENTS-1:0] propagate_out;
        logic [SEGMENTS-1:0] next_generate;
        logic [SEGMENTS-1:0] next_propagate;
        for (int i = 0; i < SEGMENTS; i++) begin
            without_carry = {1'b0, x[i*SEGMENT +: SEGMENT]} + {1'b0, y[i*SEGMENT +: SEGMENT]};
            with_carry = {1'b0, x[i*SEGMENT +: SEGMENT], 1'b1} + {1'b0, y[i*SEGMENT +: SEGMENT], 1'b1};
            low[i] = without_carry[SEGMENT-1:0];
            high[i] = with_carry[SEGMENT:1];
            generate_out[i] = without_carry[SEGMENT];
            propagate_out[i] = with_carry[SEGMENT+1];
        end
        for (int distance = 1; distance < SEGMENTS; distance *= 2) begin
            next_generate = generate_out;
            next_propagate = propagate_out;
            for (int i = distance; i < SEGMENTS; i++) begin
                next_generate[i] = generate_out[i] || (propagate_out[i] && generate_out[i-distance]);
                next_propagate[i] = propagate_out[i] && propagate_out[i-distance];
            end
            generate_out = next_generate;
            propagate_out = next_propagate;
        end
        for (int i = 0; i < SEGMENTS; i++) begin
            if (i == 0) begin
                total[i*SEGMENT +: SEGMENT] = low[i];
            end else begin
                total[i*SEGMENT +: SEGMENT] = (high[i] & {SEGMENT{generate_out[i-1]}})
                                              | (low[i] & {SEGMENT{!generate_out[i-1]}});
            end
        end
        return total;
    endfunction

    control_t issue_control;
    control_t operand_control;
    control_t partial_control;
    logic operand_valid;
    logic partial_valid;
    logic resolve_valid;
    logic resolve_set;
    logic [TAG_BITS-1:0] resolve_tag;

    logic signed [WORK_BITS-1:0] a_re;
    logic signed [WORK_BITS-1:0] a_im;
    logic signed [WORK_BITS-1:0] b_re;
    logic signed [WORK_BITS-1:0] b_im;
    logic signed [WORK_BITS-1:0] init_re;
    logic signed [WORK_BITS-1:0] init_im;

    logic [P-1:0] partial_sum_re;
    logic [P-1:0] partial_carry_re;
    logic [P-1:0] partial_sum_im;
    logic [P-1:0] partial_carry_im;
    logic signed [WORK_BITS-1:0] partial_init_re;
    logic signed [WORK_BITS-1:0] partial_init_im;

    logic [P-1:0] acc_re [SOLVER_SETS];
    logic [P-1:0] acc_im [SOLVER_SETS];

    assign issue_control = '{set: issue_set, first: issue_first, last: issue_last, conj: issue_conj,
                             neg: issue_neg, tag: issue_tag};

    // Operand stage: align and register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            resolve_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            partial_valid <= operand_valid;
            resolve_valid <= partial_valid && partial_control.last;
            sum_valid <= resolve_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_control <= issue_control;
        a_re <= $signed(a_entry[ENTRY_BITS-1:WORK_BITS]) <<< issue_a_shift;
        a_im <= $signed(a_entry[WORK_BITS-1:0]) <<< issue_a_shift;
        if (issue_zero_b) begin
            b_re <= '0;
            b_im <= '0;
        end else begin
            b_re <= $signed(b_entry[ENTRY_BITS-1:WORK_BITS]) >>> issue_b_shift;
            b_im <= $signed(b_entry[WORK_BITS-1:0]) >>> issue_b_shift;
        end
        if (issue_zero_init) begin
            init_re <= '0;
            init_im <= '0;
        end else begin
            init_re <= $signed(init_entry[ENTRY_BITS-1:WORK_BITS]) >>> issue_init_shift;
            init_im <= $signed(init_entry[WORK_BITS-1:0]) >>> issue_init_shift;
        end
    end

    // Signs of the four products: the real part takes rr and ii, the imaginary part ri and ir
    logic negate_rr;
    logic negate_ii;
    logic negate_ri;
    logic negate_ir;

    assign negate_rr = operand_control.neg;
    assign negate_ii = operand_control.conj ? operand_control.neg : !operand_control.neg;
    assign negate_ri = operand_control.neg;
    assign negate_ir = operand_control.conj ? !operand_control.neg : operand_control.neg;

    // Partial products, one carry-save pair for each part
    always_ff @(posedge clk) begin
        partial_control <= operand_control;
        {partial_sum_re, partial_carry_re} <= product_pair(a_re, b_re, negate_rr, a_im, b_im, negate_ii);
        {partial_sum_im, partial_carry_im} <= product_pair(a_re, b_im, negate_ri, a_im, b_re, negate_ir);
        partial_init_re <= init_re;
        partial_init_im <= init_im;
    end

    // Accumulate: add the pair to the set's sum, or to the initial value on the first step
    logic [P-1:0] base_re;
    logic [P-1:0] base_im;
    logic [2*P-1:0] pair_re;
    logic [2*P-1:0] pair_im;
    logic [P-1:0] next_re;
    logic [P-1:0] next_im;

    always_comb begin
        if (partial_control.first) begin
            base_re = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){partial_init_re[WORK_BITS-1]}},
                       partial_init_re, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
            base_im = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){partial_init_im[WORK_BITS-1]}},
                       partial_init_im, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
        end else begin
            base_re = acc_re[partial_control.set];
            base_im = acc_im[partial_control.set];
        end
        pair_re = csa(base_re, partial_sum_re, partial_carry_re, 1'b0);
        pair_im = csa(base_im, partial_sum_im, partial_carry_im, 1'b0);
        next_re = resolve(pair_re[2*P-1:P], pair_re[P-1:0]);
        next_im = resolve(pair_im[2*P-1:P], pair_im[P-1:0]);
    end

    // Clock each set's sums, and the finished sum's tag, through their own gates
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_set
        logic         set_clk;
        logic [P-1:0] sum_part_re;
        logic [P-1:0] sum_part_im;

        eca_clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (solver_enable && partial_valid && partial_control.set == x[0]),
            .test_enable (scan_en),
            .gated_clk   (set_clk)
        );

        always_ff @(posedge set_clk) begin
            sum_part_re <= next_re;
            sum_part_im <= next_im;
        end

        assign acc_re[x] = sum_part_re;
        assign acc_im[x] = sum_part_im;
    end

    logic last_clk;
    logic sum_clk;

    eca_clock_gate u_last_clock_gate (
        .clk         (core_clk),
        .enable      (solver_enable && partial_valid && partial_control.last),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        resolve_set <= partial_control.set;
        resolve_tag <= partial_control.tag;
    end

    // Take a finished sum the cycle after its last accumulate, before the set can overwrite it
    eca_clock_gate u_sum_clock_gate (
        .clk         (core_clk),
        .enable      (solver_enable && resolve_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_re <= acc_re[resolve_set];
        sum_im <= acc_im[resolve_set];
        sum_set <= resolve_set;
        sum_tag <= resolve_tag;
    end

endmodule
