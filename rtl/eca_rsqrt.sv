// Solver reciprocal square root

module eca_rsqrt
  import eca_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    input  logic [WORK_BITS-1:0] mantissa,
    output logic                 ready,
    output logic                 almost_done,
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
    logic accept;

    // One bit a step: accept the bit while a (2M + 1)^2 stays within the remainder
    assign trial = $signed(remainder) - $signed(REMAINDER_BITS'({weighted, 2'b00})) - $signed(REMAINDER_BITS'(divisor));
    assign accept = !trial[REMAINDER_BITS-1];

    assign ready = (count == 5'd0) || (count == 5'(RSQRT_ITERATIONS));
    assign almost_done = count == 5'(RSQRT_ITERATIONS - 1);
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

    always_ff @(posedge clk) begin
        if (start) begin
            divisor <= mantissa;
            remainder <= REMAINDER_BITS'(1 << 20) - REMAINDER_BITS'({mantissa, 2'b00});
            weighted <= WEIGHTED_BITS'(mantissa);
            prefix <= (RSQRT_ITERATIONS + 1)'(1);
        end else if (count != 5'd0) begin
            if (accept) begin
                remainder <= {trial[REMAINDER_BITS-3:0], 2'b00};
                weighted <= {weighted[WEIGHTED_BITS-2:0], 1'b0} + WEIGHTED_BITS'(divisor);
            end else begin
                remainder <= {remainder[REMAINDER_BITS-3:0], 2'b00};
                weighted <= {weighted[WEIGHTED_BITS-2:0], 1'b0};
            end
            prefix <= {prefix[RSQRT_ITERATIONS-1:0], accept};
        end
    end

endmodule
