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

    localparam int P = PRODUCT_WIDE_BITS;

    typedef struct packed {
        logic                set;
        logic                first;
        logic                last;
        logic                conj;
        logic                neg;
        logic [TAG_BITS-1:0] tag;
    } control_t;

    // Carry-save adder on P-bit rows
    function automatic logic [2*P-1:0] csa(input logic [P-1:0] x, input logic [P-1:0] y, input logic [P-1:0] z);
        logic [P-1:0] sum;
        logic [P-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {sum, carry};
    endfunction

    // Radix-4 Booth multiply of two signed working values, left in carry-save form.
    // Each row is 20 bits with its sign bit inverted, and one constant row restores the sign extension.
    localparam logic [P-1:0] SIGN_ROWS = 36'h555580000;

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
        level1[0] = csa(rows[0], rows[1], rows[2]);
        level1[1] = csa(rows[3], rows[4], rows[5]);
        level1[2] = csa(rows[6], rows[7], rows[8]);
        level2[0] = csa(level1[0][2*P-1:P], level1[0][P-1:0], level1[1][2*P-1:P]);
        level2[1] = csa(level1[1][P-1:0], level1[2][2*P-1:P], level1[2][P-1:0]);
        level3 = csa(level2[0][2*P-1:P], level2[0][P-1:0], level2[1][2*P-1:P]);
        level4 = csa(level3[2*P-1:P], level3[P-1:0], level2[1][P-1:0]);
        return csa(level4[2*P-1:P], level4[P-1:0], rows[9]);
    endfunction

    control_t issue_control;
    control_t operand_control;
    control_t partial_control;
    control_t product_control;
    logic operand_valid;
    logic partial_valid;
    logic product_valid;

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

    logic [P-1:0] product_rr;
    logic [P-1:0] product_ii;
    logic [P-1:0] product_ri;
    logic [P-1:0] product_ir;
    logic signed [WORK_BITS-1:0] product_init_re;
    logic signed [WORK_BITS-1:0] product_init_im;

    logic signed [SUM_BITS-1:0] acc_re [SOLVER_SETS];
    logic signed [SUM_BITS-1:0] acc_im [SOLVER_SETS];

    assign issue_control = '{set: issue_set, first: issue_first, last: issue_last, conj: issue_conj,
                             neg: issue_neg, tag: issue_tag};

    // Operand stage: align and register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            sum_valid <= product_valid && product_control.last;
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

    // Products
    always_ff @(posedge clk) begin
        product_control <= partial_control;
        product_rr <= partial_rr[2*P-1:P] + partial_rr[P-1:0];
        product_ii <= partial_ii[2*P-1:P] + partial_ii[P-1:0];
        product_ri <= partial_ri[2*P-1:P] + partial_ri[P-1:0];
        product_ir <= partial_ir[2*P-1:P] + partial_ir[P-1:0];
        product_init_re <= partial_init_re;
        product_init_im <= partial_init_im;
    end

    // Accumulate: real part takes rr and ii, imaginary part ri and ir, with signs from conj and neg
    logic signed [SUM_BITS-1:0] base_re;
    logic signed [SUM_BITS-1:0] base_im;
    logic [SUM_BITS-1:0] term_rr;
    logic [SUM_BITS-1:0] term_ii;
    logic [SUM_BITS-1:0] term_ri;
    logic [SUM_BITS-1:0] term_ir;
    logic negate_rr;
    logic negate_ii;
    logic negate_ri;
    logic negate_ir;
    logic [2*SUM_BITS-1:0] reduced_re;
    logic [2*SUM_BITS-1:0] reduced_im;
    logic [SUM_BITS-1:0] carry_re;
    logic [SUM_BITS-1:0] carry_im;
    logic signed [SUM_BITS-1:0] next_re;
    logic signed [SUM_BITS-1:0] next_im;

    function automatic logic [2*SUM_BITS-1:0] csa_sum(input logic [SUM_BITS-1:0] x, input logic [SUM_BITS-1:0] y,
                                                     input logic [SUM_BITS-1:0] z);
        logic [SUM_BITS-1:0] sum;
        logic [SUM_BITS-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {sum, carry};
    endfunction

    always_comb begin
        if (product_control.first) begin
            base_re = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){product_init_re[WORK_BITS-1]}},
                       product_init_re, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
            base_im = {{(SUM_BITS-WORK_BITS-SUM_FRACTION+WORK_FRACTION){product_init_im[WORK_BITS-1]}},
                       product_init_im, {(SUM_FRACTION-WORK_FRACTION){1'b0}}};
        end else begin
            base_re = acc_re[product_control.set];
            base_im = acc_im[product_control.set];
        end

        negate_rr = product_control.neg;
        negate_ii = product_control.conj ? product_control.neg : !product_control.neg;
        negate_ri = product_control.neg;
        negate_ir = product_control.conj ? !product_control.neg : product_control.neg;
        term_rr = {{(SUM_BITS-P){product_rr[P-1]}}, product_rr} ^ {SUM_BITS{negate_rr}};
        term_ii = {{(SUM_BITS-P){product_ii[P-1]}}, product_ii} ^ {SUM_BITS{negate_ii}};
        term_ri = {{(SUM_BITS-P){product_ri[P-1]}}, product_ri} ^ {SUM_BITS{negate_ri}};
        term_ir = {{(SUM_BITS-P){product_ir[P-1]}}, product_ir} ^ {SUM_BITS{negate_ir}};

        // Negation adds one for each inverted term: one in the free carry bit, one as carry-in
        reduced_re = csa_sum(base_re, term_rr, term_ii);
        reduced_im = csa_sum(base_im, term_ri, term_ir);
        carry_re = {reduced_re[SUM_BITS-1:1], negate_rr};
        carry_im = {reduced_im[SUM_BITS-1:1], negate_ri};
        next_re = reduced_re[2*SUM_BITS-1:SUM_BITS] + carry_re + SUM_BITS'(negate_ii);
        next_im = reduced_im[2*SUM_BITS-1:SUM_BITS] + carry_im + SUM_BITS'(negate_ir);
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            acc_re[product_control.set] <= next_re;
            acc_im[product_control.set] <= next_im;
        end
        if (product_valid && product_control.last) begin
            sum_re <= next_re;
            sum_im <= next_im;
            sum_set <= product_control.set;
            sum_tag <= product_control.tag;
        end
    end

endmodule
