// Solver complex multiply-accumulate

module eca_cmac
  import eca_pkg::*;
#(
    parameter int TAG_BITS = 1
)
(
    input  logic                          clk,
    input  logic                          rst_n,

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

    // Products stay in carry-save form up to the accumulator, so they are as wide as the sum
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

    // Radix-4 Booth multiply of two signed working values, left in carry-save form modulo 2^P.
    // Each row is 20 bits with its sign bit inverted, and one constant row restores the sign extension.
    localparam logic [P-1:0] SIGN_ROWS = 40'hF555580000;
    localparam int ABOVE_PRODUCT = P - PRODUCT_WIDE_BITS;

    function automatic logic [2*P-1:0] booth_multiply(input logic [WORK_BITS-1:0] a, input logic [WORK_BITS-1:0] b);
        logic [P-1:0] rows [10];
        logic [WORK_BITS+1:0] wide;
        logic [WORK_BITS+1:0] magnitude;
        logic [WORK_BITS+1:0] value;
        logic [P-1:0] correction;
        logic [WORK_BITS:0] extended;
        logic [2*P-1:0] level1 [3];
        logic [2*P-1:0] level2 [2];
        logic [2*P-1:0] level3;
        logic [2*P-1:0] level4;
        logic [2*P-1:0] pair;
        logic one;
        logic two;
        logic negative;
        wide = {{2{a[WORK_BITS-1]}}, a};
        extended = {b, 1'b0};
        correction = SIGN_ROWS;
        for (int i = 0; i < WORK_BITS / 2; i++) begin
            one = extended[2*i+1] ^ extended[2*i];
            two = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
            negative = extended[2*i+2];
            magnitude = one ? wide : (two ? (wide << 1) : '0);
            value = negative ? ~magnitude : magnitude;
            rows[i] = P'({~value[WORK_BITS+1], value[WORK_BITS:0]}) << (2 * i);
            correction[2*i] = negative;
        end
        rows[9] = correction;

        // Reduce ten rows to two
        level1[0] = csa(rows[0], rows[1], rows[2], 1'b0);
        level1[1] = csa(rows[3], rows[4], rows[5], 1'b0);
        level1[2] = csa(rows[6], rows[7], rows[8], 1'b0);
        level2[0] = csa(level1[0][2*P-1:P], level1[0][P-1:0], level1[1][2*P-1:P], 1'b0);
        level2[1] = csa(level1[1][P-1:0], level1[2][2*P-1:P], level1[2][P-1:0], 1'b0);
        level3 = csa(level2[0][2*P-1:P], level2[0][P-1:0], level2[1][2*P-1:P], 1'b0);
        level4 = csa(level3[2*P-1:P], level3[P-1:0], level2[1][P-1:0], 1'b0);
        pair = csa(level4[2*P-1:P], level4[P-1:0], rows[9], 1'b0);

        // Tie the bits above the 36-bit product to the values that they always take, ones in the
        // sum row and zeros in the carry row, so that the RTL has no flops for them. Synthesis
        // proves them constant and removes those flops anyway.
        pair[2*P-1 -: ABOVE_PRODUCT] = '1;
        pair[P-1 -: ABOVE_PRODUCT] = '0;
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

    logic [2*P-1:0] partial_rr;
    logic [2*P-1:0] partial_ii;
    logic [2*P-1:0] partial_ri;
    logic [2*P-1:0] partial_ir;
    logic signed [WORK_BITS-1:0] partial_init_re;
    logic signed [WORK_BITS-1:0] partial_init_im;

    logic [P-1:0] acc_sum_re [SOLVER_SETS];
    logic [P-1:0] acc_carry_re [SOLVER_SETS];
    logic [P-1:0] acc_sum_im [SOLVER_SETS];
    logic [P-1:0] acc_carry_im [SOLVER_SETS];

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

    // Partial products
    always_ff @(posedge clk) begin
        partial_control <= operand_control;
        partial_rr <= booth_multiply(a_re, b_re);
        partial_ii <= booth_multiply(a_im, b_im);
        partial_ri <= booth_multiply(a_re, b_im);
        partial_ir <= booth_multiply(a_im, b_re);
        partial_init_re <= init_re;
        partial_init_im <= init_im;
    end

    // Accumulate in carry-save form: real part takes rr and ii, imaginary part ri and ir, with signs from conj and neg
    logic [P-1:0] base_sum_re;
    logic [P-1:0] base_carry_re;
    logic [P-1:0] base_sum_im;
    logic [P-1:0] base_carry_im;
    logic negate_rr;
    logic negate_ii;
    logic negate_ri;
    logic negate_ir;
    logic [2*P-1:0] next_re;
    logic [2*P-1:0] next_im;

    // Reduce the base pair and two negated product pairs to one pair
    function automatic logic [2*P-1:0] compress(input logic [P-1:0] base_sum, input logic [P-1:0] base_carry,
                                                input logic [2*P-1:0] first_product, input logic negate_first,
                                                input logic [2*P-1:0] second_product, input logic negate_second);
        logic [P-1:0] first_sum;
        logic [P-1:0] first_carry;
        logic [P-1:0] second_sum;
        logic [P-1:0] second_carry;
        logic [2*P-1:0] level1;
        logic [2*P-1:0] level2;
        logic [2*P-1:0] level3;
        first_sum = first_product[2*P-1:P] ^ {P{negate_first}};
        first_carry = first_product[P-1:0] ^ {P{negate_first}};
        second_sum = second_product[2*P-1:P] ^ {P{negate_second}};
        second_carry = second_product[P-1:0] ^ {P{negate_second}};

        // Negating a pair inverts both rows and adds two, one in each of four free carry positions
        level1 = csa(base_sum, base_carry, first_sum, negate_first);
        level2 = csa(first_carry, second_sum, second_carry, negate_first);
        level3 = csa(level1[2*P-1:P], level1[P-1:0], level2[2*P-1:P], negate_second);
        return csa(level3[2*P-1:P], level3[P-1:0], level2[P-1:0], negate_second);
    endfunction

    always_comb begin
        if (partial_control.first) begin
            base_sum_re = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){partial_init_re[WORK_BITS-1]}},
                           partial_init_re, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
            base_sum_im = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){partial_init_im[WORK_BITS-1]}},
                           partial_init_im, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
            base_carry_re = '0;
            base_carry_im = '0;
        end else begin
            base_sum_re = acc_sum_re[partial_control.set];
            base_carry_re = acc_carry_re[partial_control.set];
            base_sum_im = acc_sum_im[partial_control.set];
            base_carry_im = acc_carry_im[partial_control.set];
        end

        negate_rr = partial_control.neg;
        negate_ii = partial_control.conj ? partial_control.neg : !partial_control.neg;
        negate_ri = partial_control.neg;
        negate_ir = partial_control.conj ? !partial_control.neg : partial_control.neg;
        next_re = compress(base_sum_re, base_carry_re, partial_rr, negate_rr, partial_ii, negate_ii);
        next_im = compress(base_sum_im, base_carry_im, partial_ri, negate_ri, partial_ir, negate_ir);
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            acc_sum_re[partial_control.set] <= next_re[2*P-1:P];
            acc_carry_re[partial_control.set] <= next_re[P-1:0];
            acc_sum_im[partial_control.set] <= next_im[2*P-1:P];
            acc_carry_im[partial_control.set] <= next_im[P-1:0];
        end
        if (partial_valid && partial_control.last) begin
            resolve_set <= partial_control.set;
            resolve_tag <= partial_control.tag;
        end
    end

    // Resolve a finished sum the cycle after its last accumulate, before the set can overwrite it
    always_ff @(posedge clk) begin
        if (resolve_valid) begin
            sum_re <= resolve(acc_sum_re[resolve_set], acc_carry_re[resolve_set]);
            sum_im <= resolve(acc_sum_im[resolve_set], acc_carry_im[resolve_set]);
            sum_set <= resolve_set;
            sum_tag <= resolve_tag;
        end
    end

endmodule
