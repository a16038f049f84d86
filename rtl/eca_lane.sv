// Complex multiply-accumulate lane

module eca_lane
    import eca_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    input  logic                            broadcast_valid,
    input  logic [BROADCAST_INDEX_BITS-1:0] broadcast_index,
    input  logic [BROADCAST_BITS-1:0]       broadcast_word,

    input  logic                            solver_owns,
    input  logic                            bus_read_valid,
    input  logic [LANE_INDEX_BITS-1:0]      bus_read_lane,
    input  logic [ACC_ADDR_BITS-1:0]        bus_read_address,
    input  logic [SHIFT_BITS-1:0]           bus_read_shift,
    input  logic                            bus_write_valid,
    input  logic [LANE_INDEX_BITS-1:0]      bus_write_lane,
    input  logic [ACC_ADDR_BITS-1:0]        bus_write_address,
    input  logic [ENTRY_BITS-1:0]           bus_write_data,
    output logic [RETURN_BITS-1:0]          bus_return,

    output logic                            idle,
    output logic                            sat_event,
    output logic [SUBBAND_BITS-1:0]         sat_subband
);

    localparam int ACCUMULATE_STAGE = 2;
    localparam int WRITE_STAGE = ACCUMULATE_STAGE + 2;
    localparam logic [TERM_INDEX_BITS-1:0] TERM_LAST = TERM_INDEX_BITS'(TERMS_PER_LANE - 1);
    localparam logic [BROADCAST_INDEX_BITS-1:0] INDEX_HEADER = BROADCAST_INDEX_BITS'(HEADER_INDEX);
    localparam int PRODUCTS = 4;
    localparam int ROWS = SAMPLE_BITS + 1;
    localparam int TREE_LEVELS = 5;
    localparam int LOW_BITS = ACC_BITS / 2;
    localparam int HIGH_BITS = ACC_BITS - LOW_BITS;
    localparam int WIDE_BITS = ACC_BITS + 1;

    // Count the rows left after a number of carry-save levels
    function automatic int tree_rows(input int level);
        int rows;
        rows = ROWS;
        for (int l = 0; l < level; l++) begin
            rows = (rows / 3) * 2 + rows % 3;
        end
        return rows;
    endfunction

    // Add three rows into a carry row and a sum row
    function automatic logic [2*PRODUCT_BITS-1:0] carry_save(
        input logic [PRODUCT_BITS-1:0] x,
        input logic [PRODUCT_BITS-1:0] y,
        input logic [PRODUCT_BITS-1:0] z
    );
        logic [PRODUCT_BITS-1:0] carry;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, x ^ y ^ z};
    endfunction

    // Add three accumulator-wide rows into a carry row and a sum row
    function automatic logic [2*WIDE_BITS-1:0] wide_carry_save(
        input logic [WIDE_BITS-1:0] x,
        input logic [WIDE_BITS-1:0] y,
        input logic [WIDE_BITS-1:0] z
    );
        logic [WIDE_BITS-1:0] carry;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, x ^ y ^ z};
    endfunction

    logic                              in_valid;
    logic [BROADCAST_INDEX_BITS-1:0]   in_index;
    logic [BROADCAST_BITS-1:0]         in_word;
    logic                              commit;

    logic                              work;
    logic                              gated_clk;

    logic [COMPLEX_BITS-1:0]           shadow [BEAT_SAMPLES];
    logic [COMPLEX_BITS-1:0]           active [BEAT_SAMPLES];
    logic [SUBBAND_BITS-1:0]           active_subband;
    logic                              active_first;

    logic                              running;
    logic [TERM_INDEX_BITS-1:0]        term;

    logic [COMPLEX_BITS-1:0]           operand_a_term [TERMS_PER_LANE];
    logic [COMPLEX_BITS-1:0]           operand_b_term [TERMS_PER_LANE];
    logic [COMPLEX_BITS-1:0]           operand_a_next;
    logic [COMPLEX_BITS-1:0]           operand_b_next;
    logic [COMPLEX_BITS-1:0]           operand_a;
    logic [COMPLEX_BITS-1:0]           operand_b;

    logic                              rd_en;
    logic [ACC_ADDR_BITS-1:0]          rd_addr;
    logic [RMW_LATENCY:0]              term_valid;
    logic [RMW_LATENCY:0]              term_first;
    logic [ACC_ADDR_BITS-1:0]          term_addr [RMW_LATENCY+1];
    logic                              read_select;
    logic                              write_select;
    logic [ACC_RD_LATENCY-1:0]         select_pipe;
    logic [SHIFT_BITS-1:0]             shift_pipe [ACC_RD_LATENCY];
    logic                              solver_write_en;
    logic [ACC_ADDR_BITS-1:0]          solver_write_addr;
    logic [WORK_BITS-1:0]              solver_write_i;
    logic [WORK_BITS-1:0]              solver_write_q;
    logic                              port0_en;
    logic [ACC_ADDR_BITS-1:0]          port0_addr;
    logic [ACC_BITS-1:0]               port0_data_i;
    logic [ACC_BITS-1:0]               port0_data_q;
    logic                              normal_valid;
    logic                              return_valid;
    logic [WORK_BITS:0]                normal_i;
    logic [WORK_BITS:0]                normal_q;
    logic [LEAD_BITS-1:0]              normal_lead;

    logic [PRODUCT_BITS-1:0]           product_sum [PRODUCTS];
    logic [PRODUCT_BITS-1:0]           product_carry [PRODUCTS];
    logic [2*PRODUCT_BITS-1:0]         real_level1;
    logic [2*PRODUCT_BITS-1:0]         real_level2;
    logic [2*PRODUCT_BITS-1:0]         imag_level1;
    logic [2*PRODUCT_BITS-1:0]         imag_level2;
    logic [PRODUCT_BITS-1:0]           real_sum;
    logic [PRODUCT_BITS-3:0]           real_carry;
    logic [PRODUCT_BITS-1:0]           imag_sum;
    logic [PRODUCT_BITS-3:0]           imag_carry;

    logic [ACC_BITS-1:0]               rdata_i;
    logic [ACC_BITS-1:0]               rdata_q;
    logic [ACC_BITS-1:0]               capture_i;
    logic [ACC_BITS-1:0]               capture_q;

    logic [WIDE_BITS-1:0]              wide_sum_i;
    logic [WIDE_BITS-1:0]              wide_sum_q;
    logic [WIDE_BITS-1:0]              wide_carry_i;
    logic [WIDE_BITS-1:0]              wide_carry_q;
    logic [LOW_BITS:0]                 low_i;
    logic [LOW_BITS:0]                 low_q;
    logic [HIGH_BITS:0]                high_sum_i;
    logic [HIGH_BITS:0]                high_sum_q;
    logic [HIGH_BITS:0]                high_carry_i;
    logic [HIGH_BITS:0]                high_carry_q;
    logic [HIGH_BITS:0]                high_i;
    logic [HIGH_BITS:0]                high_q;
    logic                              over_i;
    logic                              over_q;
    logic [ACC_BITS-1:0]               old_i;
    logic [ACC_BITS-1:0]               old_q;
    logic [ACC_BITS-1:0]               wr_data_i;
    logic [ACC_BITS-1:0]               wr_data_q;

    // Broadcast input stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_index <= '0;
        end else begin
            in_valid <= broadcast_valid;
            in_index <= broadcast_index;
        end
    end

    always_ff @(posedge clk) begin
        in_word <= broadcast_word;
    end

    assign commit = in_valid & (in_index == INDEX_HEADER);

    // Solver bus fields for this lane
    assign read_select = bus_read_valid & (bus_read_lane == LANE_INDEX_BITS'(LANE));
    assign write_select = bus_write_valid & (bus_write_lane == LANE_INDEX_BITS'(LANE));

    // Gate the lane clock while it has no work
    assign work = in_valid | running | rd_en | (|term_valid) | read_select | (|select_pipe)
                  | write_select | solver_write_en | normal_valid | return_valid;

    eca_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (work),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Fill the shadow copy and hand it over at the header word
    always_ff @(posedge gated_clk) begin
        for (int s = 0; s < BEAT_SAMPLES; s++) begin
            if (in_valid && in_index == BROADCAST_INDEX_BITS'(s)) begin
                shadow[s] <= in_word;
            end
            if (commit) begin
                active[s] <= shadow[s];
            end
        end
        if (commit) begin
            active_subband <= in_word[SUBBAND_BITS-1:0];
            active_first <= in_word[SUBBAND_BITS];
        end
    end

    // Step through the lane's terms
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            term <= '0;
        end else if (commit) begin
            running <= 1'b1;
            term <= '0;
        end else if (running) begin
            running <= (term != TERM_LAST);
            term <= (term == TERM_LAST) ? '0 : term + 1'b1;
        end
    end

    // Select the operands of each term
    for (genvar m = 0; m < TERMS_PER_LANE; m++) begin : g_operand
        localparam int ROW = term_row(LANE * TERMS_PER_LANE + m);
        localparam int COLUMN = term_column(LANE * TERMS_PER_LANE + m);
        assign operand_a_term[m] = active[ROW];
        assign operand_b_term[m] = active[COLUMN];
    end

    always_comb begin
        operand_a_next = operand_a_term[0];
        operand_b_next = operand_b_term[0];
        for (int m = 1; m < TERMS_PER_LANE; m++) begin
            if (term == TERM_INDEX_BITS'(m)) begin
                operand_a_next = operand_a_term[m];
                operand_b_next = operand_b_term[m];
            end
        end
    end

    // Stage 0: read address at the macros, operands
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            term_valid <= '0;
            select_pipe <= '0;
        end else begin
            rd_en <= running | read_select;
            term_valid <= {term_valid[RMW_LATENCY-1:0], running};
            select_pipe <= {select_pipe[ACC_RD_LATENCY-2:0], read_select};
        end
    end

    always_ff @(posedge gated_clk) begin
        rd_addr <= running ? {active_subband, term} : bus_read_address;
        shift_pipe[0] <= bus_read_shift;
        for (int k = 1; k < ACC_RD_LATENCY; k++) begin
            shift_pipe[k] <= shift_pipe[k-1];
        end
        operand_a <= operand_a_next;
        operand_b <= operand_b_next;
        term_first <= {term_first[RMW_LATENCY-1:0], active_first};
    end

    assign term_addr[0] = rd_addr;

    for (genvar k = 1; k <= RMW_LATENCY; k++) begin : g_term_addr
        always_ff @(posedge gated_clk) begin
            term_addr[k] <= term_addr[k-1];
        end
    end

    // Stage 1: each product of conj(a) b as a sum row and a carry row
    for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
        logic signed [SAMPLE_BITS-1:0] multiplicand;
        logic [SAMPLE_BITS-1:0]        multiplier;
        logic [PRODUCT_BITS-1:0]       extended;
        logic [PRODUCT_BITS-1:0]       tree [TREE_LEVELS+1][ROWS] /* verilator split_var */;
        logic [PRODUCT_BITS-1:0]       sum_row;
        logic [PRODUCT_BITS-1:0]       carry_row;

        // Pair ii, qq, iq and qi
        assign multiplicand = (p == 1 || p == 3) ? operand_a[COMPLEX_BITS-1:SAMPLE_BITS] : operand_a[SAMPLE_BITS-1:0];
        assign multiplier = (p == 0 || p == 3) ? operand_b[SAMPLE_BITS-1:0] : operand_b[COMPLEX_BITS-1:SAMPLE_BITS];
        assign extended = PRODUCT_BITS'(multiplicand);

        // Form the rows modulo 2^PRODUCT_BITS, negating the sign row by inversion plus one
        for (genvar k = 0; k < SAMPLE_BITS - 1; k++) begin : g_row
            assign tree[0][k] = multiplier[k] ? (extended << k) : '0;
        end
        assign tree[0][SAMPLE_BITS-1] = ~(multiplier[SAMPLE_BITS-1] ? extended : '0) << (SAMPLE_BITS - 1);
        assign tree[0][SAMPLE_BITS] = PRODUCT_BITS'(1) << (SAMPLE_BITS - 1);

        // Reduce three rows to two at every level
        for (genvar l = 0; l < TREE_LEVELS; l++) begin : g_level
            localparam int COUNT = tree_rows(l);
            localparam int GROUPS = COUNT / 3;
            for (genvar g = 0; g < GROUPS; g++) begin : g_adder
                assign {tree[l+1][2*g+1], tree[l+1][2*g]} = carry_save(tree[l][3*g], tree[l][3*g+1], tree[l][3*g+2]);
            end
            for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
                if (r - 2 * GROUPS < COUNT - 3 * GROUPS) begin : g_keep
                    assign tree[l+1][r] = tree[l][r + GROUPS];
                end else begin : g_empty
                    assign tree[l+1][r] = '0;
                end
            end
        end

        // Register the rows here, not in an array of words, because synthesis maps such an
        // array as a memory and renumbers the bits that stay after it drops the constant ones
        always_ff @(posedge gated_clk) begin
            sum_row <= tree[TREE_LEVELS][0];
            carry_row <= tree[TREE_LEVELS][1];
        end

        assign product_sum[p] = sum_row;
        assign product_carry[p] = carry_row;
    end

    // Stage 2: real part ii + qq and imaginary part iq - qi as two rows each, the old sums
    assign real_level1 = carry_save(product_sum[0], product_carry[0], product_sum[1]);
    assign real_level2 = carry_save(real_level1[PRODUCT_BITS-1:0], real_level1[2*PRODUCT_BITS-1:PRODUCT_BITS], product_carry[1]);

    // Subtract qi by inversion, placing the two ones in the free low bits of the carry rows
    assign imag_level1 = carry_save(product_sum[2], product_carry[2], ~product_sum[3]);
    assign imag_level2 = carry_save(imag_level1[PRODUCT_BITS-1:0], imag_level1[2*PRODUCT_BITS-1:PRODUCT_BITS] | PRODUCT_BITS'(1), ~product_carry[3]);

    // Make the rows' sum exact instead of modulo 2^25, so the accumulator can add them as they are.
    // A part lies within +-2^23 and the rows' bits 22:0 add to less than 2^24, so bits 24:23 of
    // the two rows, added modulo 4 and read as a signed number, are the rest of the part.
    always_ff @(posedge gated_clk) begin
        real_sum[PRODUCT_BITS-3:0] <= real_level2[PRODUCT_BITS-3:0];
        real_sum[PRODUCT_BITS-1 -: 2] <= real_level2[PRODUCT_BITS-1 -: 2] + real_level2[2*PRODUCT_BITS-1 -: 2];
        real_carry <= real_level2[2*PRODUCT_BITS-3:PRODUCT_BITS];
        imag_sum[PRODUCT_BITS-3:0] <= imag_level2[PRODUCT_BITS-3:0];
        imag_sum[PRODUCT_BITS-1 -: 2] <= imag_level2[PRODUCT_BITS-1 -: 2] + imag_level2[2*PRODUCT_BITS-1 -: 2];
        imag_carry <= imag_level2[2*PRODUCT_BITS-3:PRODUCT_BITS] | (PRODUCT_BITS-2)'(1);
        capture_i <= rdata_i;
        capture_q <= rdata_q;
    end

    // Stage 3: add the old sum to the two rows, or start from zero on the first beat
    assign old_i = term_first[ACCUMULATE_STAGE] ? '0 : capture_i;
    assign old_q = term_first[ACCUMULATE_STAGE] ? '0 : capture_q;

    // Reduce the three to two rows, 33 bits wide so the sum cannot wrap
    assign {wide_carry_i, wide_sum_i} = wide_carry_save(WIDE_BITS'($signed(old_i)), WIDE_BITS'($signed(real_sum)), WIDE_BITS'(real_carry));
    assign {wide_carry_q, wide_sum_q} = wide_carry_save(WIDE_BITS'($signed(old_q)), WIDE_BITS'($signed(imag_sum)), WIDE_BITS'(imag_carry));

    // Add the low half and keep the high rows
    always_ff @(posedge gated_clk) begin
        low_i <= {1'b0, wide_sum_i[LOW_BITS-1:0]} + {1'b0, wide_carry_i[LOW_BITS-1:0]};
        low_q <= {1'b0, wide_sum_q[LOW_BITS-1:0]} + {1'b0, wide_carry_q[LOW_BITS-1:0]};
        high_sum_i <= wide_sum_i[WIDE_BITS-1:LOW_BITS];
        high_sum_q <= wide_sum_q[WIDE_BITS-1:LOW_BITS];
        high_carry_i <= wide_carry_i[WIDE_BITS-1:LOW_BITS];
        high_carry_q <= wide_carry_q[WIDE_BITS-1:LOW_BITS];
    end

    // Stage 4: high half with the low carry, saturate, then cross the channel to the macros
    assign high_i = high_sum_i + high_carry_i + (HIGH_BITS+1)'(low_i[LOW_BITS]);
    assign high_q = high_sum_q + high_carry_q + (HIGH_BITS+1)'(low_q[LOW_BITS]);
    assign over_i = high_i[HIGH_BITS] ^ high_i[HIGH_BITS-1];
    assign over_q = high_q[HIGH_BITS] ^ high_q[HIGH_BITS-1];

    always_ff @(posedge gated_clk) begin
        wr_data_i <= over_i ? {high_i[HIGH_BITS], {(ACC_BITS-1){~high_i[HIGH_BITS]}}} : {high_i[HIGH_BITS-1:0], low_i[LOW_BITS-1:0]};
        wr_data_q <= over_q ? {high_q[HIGH_BITS], {(ACC_BITS-1){~high_q[HIGH_BITS]}}} : {high_q[HIGH_BITS-1:0], low_q[LOW_BITS-1:0]};
    end

    // Solver writes, one register at the lane's end of the bus
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_write_en <= 1'b0;
        end else begin
            solver_write_en <= write_select;
        end
    end

    always_ff @(posedge gated_clk) begin
        solver_write_addr <= bus_write_address;
        solver_write_i <= bus_write_data[ENTRY_BITS-1:WORK_BITS];
        solver_write_q <= bus_write_data[WORK_BITS-1:0];
    end

    // Port 0 belongs to the solver while it writes, and to the accumulation otherwise
    assign port0_en = term_valid[WRITE_STAGE] | solver_write_en;
    assign port0_addr = solver_write_en ? solver_write_addr : term_addr[WRITE_STAGE];
    // A working-format word holds its part in bits 17:0 with copies of the sign above
    assign port0_data_i = solver_write_en ? ACC_BITS'($signed(solver_write_i)) : wr_data_i;
    assign port0_data_q = solver_write_en ? ACC_BITS'($signed(solver_write_q)) : wr_data_q;

    // Accumulator macros, reads on port 1 and writes on port 0
    // verilator lint_off PINCONNECTEMPTY
    eca_sram_512x32 u_acc_i (
        .clk      (clk),
        .p0_en    (port0_en),
        .p0_we    (1'b1),
        .p0_addr  (port0_addr),
        .p0_wdata (port0_data_i),
        .p0_rdata (),
        .p1_en    (rd_en),
        .p1_addr  (rd_addr),
        .p1_rdata (rdata_i)
    );

    eca_sram_512x32 u_acc_q (
        .clk      (clk),
        .p0_en    (port0_en),
        .p0_we    (1'b1),
        .p0_addr  (port0_addr),
        .p0_wdata (port0_data_q),
        .p0_rdata (),
        .p1_en    (rd_en),
        .p1_addr  (rd_addr),
        .p1_rdata (rdata_q)
    );
    // verilator lint_on PINCONNECTEMPTY

    // Bit length of a magnitude, from the one-hot leading bit
    function automatic logic [LEAD_BITS-1:0] bit_length(input logic [ACC_BITS-1:0] value);
        logic [LEAD_BITS-1:0] length;
        logic leading;
        length = '0;
        for (int i = 0; i < ACC_BITS; i++) begin
            leading = value[i] && !(|(value & ~ACC_BITS'((64'(1) << (i + 1)) - 1)));
            length |= LEAD_BITS'(i + 1) & {LEAD_BITS{leading}};
        end
        return length;
    endfunction

    // Drop the lowest bit, rounding half up, and wrap to the working format
    function automatic logic [WORK_BITS-1:0] round_half(input logic [WORK_BITS:0] value);
        logic [WORK_BITS-1:0] halved;
        logic [WORK_BITS-1:0] rounded;
        halved = value[WORK_BITS:1];
        for (int i = 0; i < WORK_BITS; i++) begin
            rounded[i] = halved[i] ^ (value[0] && &(halved | ~WORK_BITS'((1 << i) - 1)));
        end
        return rounded;
    endfunction

    // Normalize a solver read: scale by 2^(18 - shift) and keep 19 bits, then round
    logic signed [ACC_BITS+18-1:0] scaled_i;
    logic signed [ACC_BITS+18-1:0] scaled_q;
    logic [ACC_BITS-1:0]           magnitude_i;
    logic [ACC_BITS-1:0]           magnitude_q;

    assign scaled_i = $signed({capture_i, 18'b0}) >>> shift_pipe[ACC_RD_LATENCY-1];
    assign scaled_q = $signed({capture_q, 18'b0}) >>> shift_pipe[ACC_RD_LATENCY-1];
    assign magnitude_i = capture_i ^ {ACC_BITS{capture_i[ACC_BITS-1]}};
    assign magnitude_q = capture_q ^ {ACC_BITS{capture_q[ACC_BITS-1]}};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            normal_valid <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            normal_valid <= select_pipe[ACC_RD_LATENCY-1];
            return_valid <= normal_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        normal_i <= scaled_i[WORK_BITS:0];
        normal_q <= scaled_q[WORK_BITS:0];
        normal_lead <= bit_length(magnitude_i | magnitude_q);
    end

    // Return zeros unless this lane was read, so the lanes' returns merge by OR. The reset
    // clears the return too, because a lane gated off after a reset would hold its last word.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_return <= '0;
        end else begin
            bus_return <= {normal_lead, round_half(normal_i), round_half(normal_q)} & {RETURN_BITS{normal_valid}};
        end
    end

    // Status to the core control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
            sat_event <= 1'b0;
            sat_subband <= '0;
        end else begin
            idle <= ~(in_valid | running | (|term_valid));
            sat_event <= term_valid[ACCUMULATE_STAGE+1] & (over_i | over_q);
            sat_subband <= term_addr[ACCUMULATE_STAGE+1][ACC_ADDR_BITS-1 -: SUBBAND_BITS];
        end
    end

    // Pipeline checks
    assert property (@(posedge clk) WRITE_STAGE == RMW_LATENCY);
    assert property (@(posedge clk) RMW_LATENCY < TERMS_PER_LANE - MACRO_TURNAROUND);

    for (genvar k = 1; k <= RMW_LATENCY; k++) begin : g_hazard
        assert property (@(posedge clk) disable iff (!rst_n)
            !(rd_en && term_valid[k] && term_addr[k] == rd_addr));
    end

    no_accumulation_when_owned: assert property (@(posedge clk) disable iff (!rst_n)
        !(solver_owns && (in_valid || running || (|term_valid))))
        else $error("lane %0d accumulates while the solver owns its ports", LANE);
    solver_read_when_owned: assert property (@(posedge clk) disable iff (!rst_n)
        !((read_select || write_select) && !solver_owns))
        else $error("lane %0d sees a solver access outside the solve", LANE);
    port_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(rd_en && port0_en && rd_addr == port0_addr))
        else $error("lane %0d reads and writes address %0h of its macros in one cycle", LANE, rd_addr);

endmodule
