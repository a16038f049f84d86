// Solver reciprocal square root

module eca_rsqrt
  import eca_pkg::*;
(
    input  logic                 clk,
    input  logic                 core_clk,
    input  logic                 solver_enable,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 start,
    input  logic [WORK_BITS-1:0] mantissa,
    output logic                 ready,
    output logic                 lookahead,
    output logic                 done,
    output logic [WORK_BITS-1:0] root
);

    localparam int REMAINDER_BITS = 38;
    localparam int WEIGHTED_BITS = 34;

    logic [4:0] count;
    logic [WORK_BITS-1:0] divisor;
    logic [REMAINDER_BITS-1:0] remainder;
    logic [WEIGHTED_BITS-1:0] weighted;
    logic [RSQRT_ITERATIONS:0] prefix;
    logic signed [REMAINDER_BITS-1:0] trial;
    logic [WEIGHTED_BITS-1:0] weighted_sum;
    logic [REMAINDER_BITS-1:0] subtract_sum;
    logic [REMAINDER_BITS-1:0] subtract_carry;
    logic [WORK_BITS-1:0] complement;
    logic accept;

    localparam int SEGMENT = 5;
    localparam int SEGMENTS = 8;
    localparam int PADDED = SEGMENT * SEGMENTS;

    // Carry-select add: every segment adds with both carries in parallel,
    // and the segment carries come from a prefix tree rather than a chain
    function automatic logic [PADDED-1:0] add_select(input logic [PADDED-1:0] x, input logic [PADDED-1:0] y,
                                                     input logic carry_in);
        logic [PADDED-1:0] total;
        logic [SEGMENT:0] without_carry;
        logic [SEGMENT+1:0] with_carry;
        logic [SEGMENT-1:0] low [SEGMENTS];
        logic [SEGMENT-1:0] high [SEGMENTS];
        logic [SEGMENTS-1:0] generate_out;
        logic [SEGMENTS-1:0] propagate_out;
        logic [SEGMENTS-1:0] next_generate;
        logic [SEGMENTS-1:0] next_propagate;
        logic [SEGMENTS:0] carry;
        for (int i = 0; i < SEGMENTS; i++) begin
            without_carry = {1'b0, x[i*SEGMENT +: SEGMENT]} + {1'b0, y[i*SEGMENT +: SEGMENT]};
            with_carry = {1'b0, x[i*SEGMENT +: SEGMENT], 1'b1} + {1'b0, y[i*SEGMENT +: SEGMENT], 1'b1};
            low[i] = without_carry[SEGMENT-1:0];
            high[i] = with_carry[SEGMENT:1];
            generate_out[i] = without_carry[SEGMENT];
            propagate_out[i] = with_carry[SEGMENT+1];
        end
        generate_out[0] = generate_out[0] || (carry_in && propagate_out[0]);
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
        carry = {generate_out, carry_in};
        for (int i = 0; i < SEGMENTS; i++) begin
            total[i*SEGMENT +: SEGMENT] = (high[i] & {SEGMENT{carry[i]}}) | (low[i] & {SEGMENT{!carry[i]}});
        end
        return total;
    endfunction

    // One bit a step: accept the bit while a (2M + 1)^2 stays within the remainder.
    // Both subtrahends are inverted into one carry-save pair, and the two ones of the negation
    // go into the free carry bit and the carry-in.
    always_comb begin
        logic [REMAINDER_BITS-1:0] first;
        logic [REMAINDER_BITS-1:0] second;
        first = ~REMAINDER_BITS'({weighted, 2'b00});
        second = ~REMAINDER_BITS'(divisor);
        subtract_sum = remainder ^ first ^ second;
        subtract_carry = {(remainder[REMAINDER_BITS-2:0] & first[REMAINDER_BITS-2:0])
                          | (remainder[REMAINDER_BITS-2:0] & second[REMAINDER_BITS-2:0])
                          | (first[REMAINDER_BITS-2:0] & second[REMAINDER_BITS-2:0]), 1'b1};
        trial = REMAINDER_BITS'(add_select(PADDED'(subtract_sum), PADDED'(subtract_carry), 1'b1));
        weighted_sum = WEIGHTED_BITS'(add_select(PADDED'({weighted[WEIGHTED_BITS-2:0], 1'b0}), PADDED'(divisor), 1'b0));
    end

    assign accept = !trial[REMAINDER_BITS-1];

    // Start value 2^18 - mantissa, by flipping the bits above the lowest one
    always_comb begin
        for (int i = 0; i < WORK_BITS; i++) begin
            complement[i] = mantissa[i] ^ |(mantissa & WORK_BITS'((1 << i) - 1));
        end
    end

    assign ready = (count == 5'd0) || (count == 5'(RSQRT_ITERATIONS));
    assign lookahead = count >= 5'(ROOT_LOOKAHEAD_COUNT);
    assign done = count == 5'(RSQRT_ITERATIONS);
    assign root = {1'b0, prefix[RSQRT_ITERATIONS-1:0], accept};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (start) begin
            count <= 5'd1;
        end else if (done) begin
            count <= '0;
        end else if (count != 5'd0) begin
            count <= count + 5'd1;
        end
    end

    // Clock the datapath only while a root starts or runs
    logic step_clk;

    eca_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (solver_enable && (start || count != 5'd0)),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (start) begin
            divisor <= mantissa;
            remainder <= REMAINDER_BITS'({complement, 2'b00});
            weighted <= WEIGHTED_BITS'(mantissa);
            prefix <= (RSQRT_ITERATIONS + 1)'(1);
        end else begin
            if (accept) begin
                remainder <= {trial[REMAINDER_BITS-3:0], 2'b00};
                weighted <= weighted_sum;
            end else begin
                remainder <= {remainder[REMAINDER_BITS-3:0], 2'b00};
                weighted <= {weighted[WEIGHTED_BITS-2:0], 1'b0};
            end
            prefix <= {prefix[RSQRT_ITERATIONS-1:0], accept};
        end
    end

endmodule
