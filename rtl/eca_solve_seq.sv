// Solver sequencer

module eca_solve_seq
  import eca_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  core_clk,
    input  logic                                  solver_enable,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    input  logic                                  launch,
    input  logic [SUBBANDS-1:0]                   valid_mask,
    input  logic [SUBBANDS-1:0]                   sat_mask,
    output logic                                  busy,
    output logic                                  done,
    output logic [SUBBANDS-1:0]                   singular_mask,

    // Reads on the shared bus
    output logic                                  bus_read_valid,
    output logic [LANE_INDEX_BITS-1:0]            bus_read_lane,
    output logic [ACC_ADDR_BITS-1:0]              bus_read_address,
    output logic [SHIFT_BITS-1:0]                 bus_read_shift,
    input  logic [LEAD_BITS-1:0]                  return_lead,

    // Steps at the operand fetch, READ_LATENCY cycles after their decision: the read
    // that fills a register and the operation, which may belong to different slots
    output logic                                  entry_read_valid,
    output logic                                  entry_read_set,
    output logic [3:0]                            entry_read_index,
    output logic                                  entry_read_diagonal,
    output logic                                  entry_mac_valid,
    output logic                                  entry_mac_set,
    output operation_t                            entry,
    output operation_t                            entry_next,
    output logic                                  entry_next_set,
    output logic [SOLVER_SETS-1:0]                claim,
    output logic [SOLVER_SETS*SUBBAND_BITS-1:0]   subbands,

    // Writes leaving on the bus
    input  logic                                  write_event,
    input  logic                                  write_set,
    input  logic [2:0]                            write_row,
    input  logic [3:0]                            write_column,

    // Pivots from the normalizer
    input  logic                                  pivot_valid,
    input  logic                                  pivot_set,
    input  logic [TAP_INDEX_BITS-1:0]             pivot_row,
    input  logic [WORK_BITS-1:0]                  pivot_mantissa,
    input  logic                                  pivot_singular,

    // Reciprocal square root
    output logic                                  root_start,
    output logic [WORK_BITS-1:0]                  root_mantissa,
    input  logic                                  root_ready,
    input  logic                                  root_done,
    input  logic                                  root_lookahead,
    output logic                                  root_set,
    output logic [TAP_INDEX_BITS-1:0]             root_row,

    // Coefficients
    output logic                                  tap_set,
    output logic [TAP_INDEX_BITS-1:0]             tap_row,
    output logic signed [7:0]                     delta_bias,
    output logic                                  delta_zero,
    input  logic signed [DELTA_BITS-1:0]          delta_re,
    input  logic signed [DELTA_BITS-1:0]          delta_im,
    output logic                                  coef_rd_en,
    output logic [COEF_ADDR_BITS-1:0]             coef_rd_addr,
    input  logic [COEF_BITS-1:0]                  coef_rd_data,
    output logic                                  coef_wr_en,
    output logic [COEF_ADDR_BITS-1:0]             coef_wr_addr,
    output logic [COEF_BITS-1:0]                  coef_wr_data
);

    localparam int L_COEF = COEF_RD_LATENCY;
    localparam int STAGES = READ_LATENCY - 1;
    localparam int R_TERMS = TAPS * (TAPS + 1) / 2;
    localparam logic [3:0] COLUMN_P = 4'(RESIDUAL_INDEX);
    localparam logic [2:0] LAST_ROW = 3'(TAPS - 1);
    localparam int PENDING = RESULT_DEPENDENCY - 1;

    // Lowest set bit of a mask
    function automatic logic [SUBBAND_BITS-1:0] lowest(input logic [SUBBANDS-1:0] mask);
        logic [SUBBAND_BITS-1:0] index;
        index = '0;
        for (int i = SUBBANDS - 1; i >= 0; i--) begin
            if (mask[i]) begin
                index = SUBBAND_BITS'(i);
            end
        end
        return index;
    endfunction

    // Step of a program position
    function automatic step_t decode(input phase_t phase, input logic [2:0] k, input logic [3:0] j, input logic [2:0] m);
        step_t step;
        logic [2:0] above;
        logic [2:0] last_m;
        above = k - 3'd1;
        last_m = (k == 3'd0) ? 3'd0 : k - 3'd1;
        step = '0;
        step.exists = 1'b1;
        step.first = 1'b1;
        step.last = 1'b1;
        step.a_source = SOURCE_ROW;
        step.b_source = FACTOR_ZERO;
        step.init_source = SOURCE_NONE;
        case (phase)
            PHASE_DIAGONAL: begin
                step.read = 1'b1;
                step.read_raw = 1'b1;
                step.read_to_row = 1'b1;
                step.read_diagonal = 1'b1;
            end
            PHASE_HEAD: begin
                // Scale the entry above, forwarded to the column, and read the diagonal term
                step.read = 1'b1;
                step.read_raw = 1'b1;
                step.read_row = k;
                step.read_column = {1'b0, k};
                step.read_to_row = 1'b1;
                step.read_index = {1'b0, k};
                step.read_diagonal = 1'b1;
                step.mac = 1'b1;
                step.mode = MODE_SCALE_U;
                step.a_index = {1'b0, k};
                step.a_fused = above == 3'd0;
                step.b_source = FACTOR_ROOT;
                step.b_index = {1'b0, above};
                step.row = above;
                step.dest = DEST_ROW;
                step.dest_index = {1'b0, above};
                step.write = 1'b1;
                step.write_row = above;
                step.write_column = {1'b0, k};
                step.row_sources[{1'b0, k}] = 1'b1;
                step.root = 1'b1;
                step.root_index = above;
            end
            PHASE_PIVOT: begin
                step.mac = 1'b1;
                step.first = m == 3'd0;
                step.last = m == last_m;
                step.mode = MODE_PIVOT;
                step.row = k;
                if (k == 3'd0) begin
                    step.init_source = SOURCE_ROW;
                    step.row_sources[0] = 1'b1;
                end else begin
                    step.conj = 1'b1;
                    step.neg = 1'b1;
                    step.a_index = {1'b0, m};
                    step.b_source = FACTOR_SAME;
                    step.row_sources[{1'b0, m}] = 1'b1;
                    if (m == 3'd0) begin
                        step.init_source = SOURCE_ROW;
                        step.init_index = {1'b0, k};
                        step.row_sources[{1'b0, k}] = 1'b1;
                    end
                end
            end
            PHASE_TERM: begin
                step.read = 1'b1;
                step.read_raw = 1'b1;
                step.read_residual = j == COLUMN_P;
                step.read_row = k;
                step.read_column = j;
                step.read_to_row = 1'b1;
                step.read_index = j;
                if (k != 3'd0) begin
                    step.mac = 1'b1;
                    step.b_source = FACTOR_ROOT;
                    step.b_index = {1'b0, above};
                    step.row = above;
                    step.root = 1'b1;
                    step.root_index = above;
                    if (j == COLUMN_P) begin
                        step.mode = MODE_SCALE_Y;
                        step.exponent = EXPONENT_SCALE;
                        step.a_source = SOURCE_Y;
                        step.a_index = {1'b0, above};
                        step.dest = DEST_Y;
                        step.dest_index = {1'b0, above};
                        step.forward_y = 1'b1;
                        step.y_sources[above] = 1'b1;
                    end else begin
                        step.mode = MODE_SCALE_U;
                        step.a_index = j;
                        step.a_fused = above == 3'd0;
                        step.write = 1'b1;
                        step.write_row = above;
                        step.write_column = j;
                        step.row_sources[j] = 1'b1;
                    end
                end
            end
            PHASE_ROW: begin
                step.read = 1'b1;
                step.read_written = 1'b1;
                step.read_row = m;
                step.read_column = j;
                step.mac = 1'b1;
                step.first = m == 3'd0;
                step.last = m == last_m;
                step.conj = 1'b1;
                step.neg = 1'b1;
                step.mode = MODE_FIXED;
                step.row = k;
                step.a_index = {1'b0, m};
                step.b_source = FACTOR_RETURN;
                step.dest = DEST_ROW;
                step.dest_index = j;
                step.row_sources[{1'b0, m}] = 1'b1;
                if (m == 3'd0) begin
                    step.init_source = SOURCE_ROW;
                    step.init_index = j;
                    step.row_sources[j] = 1'b1;
                end
            end
            PHASE_FORWARD: begin
                // Read the column of the next pivot into the registers that this row has used
                step.read = m < k && k != LAST_ROW;
                step.read_written = step.read;
                step.read_row = m;
                step.read_column = {1'b0, k} + 4'd1;
                step.read_to_row = step.read;
                step.read_index = {1'b0, m};
                step.mac = 1'b1;
                step.first = m == 3'd0;
                step.last = m == last_m;
                step.mode = MODE_FLOAT;
                step.exponent = EXPONENT_FORWARD;
                step.row = k;
                step.dest = DEST_Y;
                step.dest_index = {1'b0, k};
                step.writer_gate = k == 3'd0;
                if (m == 3'd0) begin
                    step.init_source = SOURCE_ROW;
                    step.init_index = COLUMN_P;
                    step.row_sources[RESIDUAL_INDEX] = 1'b1;
                end
                if (k != 3'd0) begin
                    step.conj = 1'b1;
                    step.neg = 1'b1;
                    step.a_index = {1'b0, m};
                    step.b_source = FACTOR_Y;
                    step.b_index = {1'b0, m};
                    step.row_sources[{1'b0, m}] = 1'b1;
                    step.y_sources[m] = 1'b1;
                    step.y_sources[above] = 1'b1;
                end
            end
            PHASE_LAST_Y, PHASE_BACK: begin
                step.mac = 1'b1;
                step.mode = MODE_SCALE_Y;
                step.exponent = EXPONENT_SCALE;
                step.a_source = SOURCE_Y;
                step.a_index = phase == PHASE_LAST_Y ? 4'(LAST_ROW) : j;
                step.b_source = FACTOR_ROOT;
                step.b_index = step.a_index;
                step.row = step.a_index[2:0];
                step.dest = DEST_Y;
                step.dest_index = step.a_index;
                step.forward_y = phase == PHASE_LAST_Y;
                step.y_sources[step.a_index[2:0]] = 1'b1;
                step.root = 1'b1;
                step.root_index = step.a_index[2:0];
                step.final_step = phase == PHASE_BACK && j == 4'd0;
            end
            PHASE_UPDATE: begin
                step.read = 1'b1;
                step.read_written = 1'b1;
                step.read_row = m;
                step.read_column = j;
                step.mac = 1'b1;
                step.neg = 1'b1;
                step.mode = MODE_FLOAT;
                step.exponent = EXPONENT_UPDATE;
                step.a_source = SOURCE_RETURN;
                step.b_source = FACTOR_Y;
                step.b_index = j;
                step.init_source = SOURCE_Y;
                step.init_index = {1'b0, m};
                step.row = m;
                step.dest = DEST_Y;
                step.dest_index = {1'b0, m};
                step.y_sources[m] = 1'b1;
                step.y_sources[j[2:0]] = 1'b1;
            end
            default: begin
                step = '0;
            end
        endcase
        return step;
    endfunction

    // Program position after a step issues
    typedef struct packed {
        phase_t     phase;
        logic [2:0] k;
        logic [3:0] j;
        logic [2:0] m;
    } position_t;

    function automatic position_t advance(input phase_t phase, input logic [2:0] k, input logic [3:0] j,
                                          input logic [2:0] m, input logic last);
        position_t next;
        next.phase = phase;
        next.k = k;
        next.j = j;
        next.m = m;
        case (phase)
            PHASE_DIAGONAL, PHASE_HEAD: begin
                next.phase = PHASE_PIVOT;
            end
            PHASE_PIVOT: begin
                if (last) begin
                    next.phase = PHASE_TERM;
                    next.j = {1'b0, k} + 4'd1;
                    next.m = '0;
                end else begin
                    next.m = m + 3'd1;
                end
            end
            PHASE_TERM: begin
                if (j == COLUMN_P) begin
                    next.phase = (k != 3'd0 && k != LAST_ROW) ? PHASE_ROW : PHASE_FORWARD;
                    next.j = {1'b0, k} + 4'd1;
                end else begin
                    next.j = j + 4'd1;
                end
                next.m = '0;
            end
            PHASE_ROW: begin
                if (last) begin
                    if (j == 4'(TAPS - 1)) begin
                        next.phase = PHASE_FORWARD;
                    end
                    next.j = j + 4'd1;
                    next.m = '0;
                end else begin
                    next.m = m + 3'd1;
                end
            end
            PHASE_FORWARD: begin
                if (last) begin
                    next.phase = k == LAST_ROW ? PHASE_LAST_Y : PHASE_HEAD;
                    next.k = k + 3'd1;
                    next.m = '0;
                end else begin
                    next.m = m + 3'd1;
                end
            end
            PHASE_LAST_Y: begin
                next.phase = PHASE_BACK;
                next.j = 4'(TAPS - 1);
            end
            PHASE_BACK: begin
                next.phase = j == 4'd0 ? PHASE_END : PHASE_UPDATE;
                next.m = j[2:0] - 3'd1;
            end
            PHASE_UPDATE: begin
                if (m == 3'd0) begin
                    next.phase = PHASE_BACK;
                    next.j = j - 4'd1;
                end else begin
                    next.m = m - 3'd1;
                end
            end
            default: begin
                next.phase = PHASE_END;
            end
        endcase
        return next;
    endfunction

    // Global state
    logic                            active;
    logic [SUBBANDS-1:0]             solve_left;
    logic [SUBBANDS-1:0]             copy_left;
    logic                            elder;

    // Slot state
    logic                            running [SOLVER_SETS];
    logic                            ending [SOLVER_SETS];
    logic                            taps_request [SOLVER_SETS];
    logic [3:0]                      flight [SOLVER_SETS];
    phase_t                          phase [SOLVER_SETS];
    logic [2:0]                      row_k [SOLVER_SETS];
    logic [3:0]                      column_j [SOLVER_SETS];
    logic [2:0]                      index_m [SOLVER_SETS];
    logic [SUBBAND_BITS-1:0]         cur_subband [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       shift_r [SOLVER_SETS];
    logic [BLOCK_EXP_BITS-1:0]       shift_p [SOLVER_SETS];
    logic                            singular [SOLVER_SETS];
    logic [PENDING-1:0]              row_pending [SOLVER_SETS][PIVOT_ROW_ENTRIES];
    logic [PENDING-1:0]              y_pending [SOLVER_SETS][TAPS];
    logic [TAPS-1:0]                 root_flag [SOLVER_SETS];
    logic [R_TERMS-1:0]              written [SOLVER_SETS];

    // Taps of a finished subband, kept for the writer while the slot runs the next one
    logic [SUBBAND_BITS-1:0]         taps_subband [SOLVER_SETS];
    logic signed [7:0]               taps_bias [SOLVER_SETS];
    logic                            taps_zero [SOLVER_SETS];

    // Writer state used by the issue decision
    logic                            writer_active;
    logic                            writer_from_set;
    logic                            writer_set;

    // Next step of each slot, decoded when its predecessor issues, and where its read goes
    step_t                           candidate [SOLVER_SETS];
    logic [5:0]                      candidate_term [SOLVER_SETS];
    logic [LANE_INDEX_BITS+TERM_INDEX_BITS-1:0] candidate_place [SOLVER_SETS];
    position_t                       following [SOLVER_SETS];
    step_t                           following_step [SOLVER_SETS];

    // Readiness of each slot's next step
    logic                            ready [SOLVER_SETS];
    logic                            issue [SOLVER_SETS];
    logic                            read_taken;
    logic                            clash;

    always_comb begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            logic sources_ready;
            logic root_ready_now;
            logic written_ready;
            logic gate_ready;
            following[x] = advance(phase[x], row_k[x], column_j[x], index_m[x], candidate[x].last);
            following_step[x] = decode(following[x].phase, following[x].k, following[x].j, following[x].m);

            sources_ready = 1'b1;
            for (int r = 0; r < PIVOT_ROW_ENTRIES; r++) begin
                if (candidate[x].row_sources[r] && row_pending[x][r][0]) begin
                    sources_ready = 1'b0;
                end
            end
            for (int r = 0; r < TAPS; r++) begin
                if (candidate[x].y_sources[r] && y_pending[x][r][0]) begin
                    sources_ready = 1'b0;
                end
            end

            // A root is usable once written, or while its last steps run
            root_ready_now = !candidate[x].root || root_flag[x][candidate[x].root_index]
                             || (root_lookahead && root_set == x[0] && root_row == candidate[x].root_index);

            // A word written in place is read only after its write has left the solver
            written_ready = !candidate[x].read_written || written[x][candidate_term[x]];

            // The first y of a subband waits until the writer has read the slot's last taps
            gate_ready = !candidate[x].writer_gate
                         || !(ending[x] || taps_request[x] || (writer_active && writer_from_set && writer_set == x[0]));

            ready[x] = running[x] && candidate[x].exists && sources_ready && root_ready_now && written_ready && gate_ready;
        end

        // The elder slot first, then the other if it needs neither the bus nor the MAC that the elder takes.
        // Write each slot by its own expression, because a write through the elder index makes synthesis
        // feed the array back into itself.
        clash = (candidate[0].read && candidate[1].read) || (candidate[0].mac && candidate[1].mac);
        issue[0] = ready[0] && !(elder && ready[1] && clash);
        issue[1] = ready[1] && !(!elder && ready[0] && clash);
        read_taken = (issue[0] && candidate[0].read) || (issue[1] && candidate[1].read);
    end

    // Exponent pass of the next subband, in cycles that the slots leave the bus free
    logic [4:0]                      prefetch_count;
    logic                            prefetch_ready;
    logic                            prefetch_read;
    logic [SUBBAND_BITS-1:0]         prefetch_subband;
    logic [3:0]                      prefetch_index;
    logic [LEAD_BITS-1:0]            prefetch_max_r;
    logic [LEAD_BITS-1:0]            prefetch_max_p;

    assign prefetch_subband = lowest(solve_left);
    assign prefetch_index = prefetch_count[3:0];
    assign prefetch_read = active && solve_left != '0 && !prefetch_count[4] && !read_taken;

    // Claim a free slot for the next subband once its exponents are known
    logic claim_now;
    logic claim_set;

    always_comb begin
        claim_now = active && solve_left != '0 && prefetch_ready && (!running[0] || !running[1]);
        claim_set = running[0];
        for (int x = 0; x < SOLVER_SETS; x++) begin
            claim[x] = claim_now && claim_set == x[0];
        end
    end

    always_comb begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            subbands[x*SUBBAND_BITS +: SUBBAND_BITS] = cur_subband[x];
        end
    end

    // Bus read of the issued step or the exponent pass
    logic                            read_now;
    logic                            read_set;
    logic [SUBBAND_BITS-1:0]         read_subband;
    logic [SHIFT_BITS-1:0]           read_shift;
    logic [LANE_INDEX_BITS+TERM_INDEX_BITS-1:0] read_place;

    always_comb begin
        read_set = issue[1] && candidate[1].read;
        read_now = read_taken || prefetch_read;
        if (read_taken) begin
            read_subband = cur_subband[read_set];
            read_place = candidate_place[read_set];
            if (!candidate[read_set].read_raw) begin
                read_shift = SHIFT_BITS'(WORK_FRACTION);
            end else if (candidate[read_set].read_residual) begin
                read_shift = SHIFT_BITS'(shift_p[read_set]);
            end else begin
                read_shift = SHIFT_BITS'(shift_r[read_set]);
            end
        end else begin
            read_subband = prefetch_subband;
            read_place = term_place(prefetch_index[2:0], prefetch_index[3] ? COLUMN_P : {1'b0, prefetch_index[2:0]});
            read_shift = SHIFT_BITS'(WORK_FRACTION);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_read_valid <= 1'b0;
        end else begin
            bus_read_valid <= read_now;
        end
    end

    always_ff @(posedge clk) begin
        bus_read_lane <= read_place[LANE_INDEX_BITS+TERM_INDEX_BITS-1:TERM_INDEX_BITS];
        bus_read_address <= {read_subband, read_place[TERM_INDEX_BITS-1:0]};
        bus_read_shift <= read_shift;
    end

    // Delay line from the decision to the operand fetch
    logic                            mac_set;
    logic                            mac_now;

    assign mac_now = (issue[0] && candidate[0].mac) || (issue[1] && candidate[1].mac);
    assign mac_set = !(issue[0] && candidate[0].mac);

    logic [STAGES-1:0]               stage_read;
    logic [STAGES-1:0]               stage_read_set;
    logic [STAGES-1:0]               stage_diagonal;
    logic [3:0]                      stage_index [STAGES];
    logic [STAGES-1:0]               stage_prefetch;
    logic [STAGES-1:0]               stage_mac;
    logic [STAGES-1:0]               stage_mac_set;
    phase_t                          stage_phase [STAGES-1];
    logic [2:0]                      stage_k [STAGES-1];
    logic [3:0]                      stage_j [STAGES-1];
    logic [2:0]                      stage_m [STAGES-1];
    logic                            entry_prefetch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_read <= '0;
            stage_prefetch <= '0;
            stage_mac <= '0;
            entry_read_valid <= 1'b0;
            entry_prefetch <= 1'b0;
            entry_mac_valid <= 1'b0;
        end else begin
            stage_read <= {stage_read[STAGES-2:0], read_taken && candidate[read_set].read_to_row};
            stage_prefetch <= {stage_prefetch[STAGES-2:0], prefetch_read};
            stage_mac <= {stage_mac[STAGES-2:0], mac_now};
            entry_read_valid <= stage_read[STAGES-1];
            entry_prefetch <= stage_prefetch[STAGES-1];
            entry_mac_valid <= stage_mac[STAGES-1];
        end
    end

    always_ff @(posedge clk) begin
        stage_read_set[0] <= read_set;
        // Share one index line, because a cycle reads for a slot or for the exponent pass, never both
        stage_index[0] <= read_taken ? candidate[read_set].read_index : prefetch_index;
        stage_diagonal[0] <= candidate[read_set].read_diagonal;
        stage_mac_set[0] <= mac_set;
        stage_phase[0] <= phase[mac_set];
        stage_k[0] <= row_k[mac_set];
        stage_j[0] <= column_j[mac_set];
        stage_m[0] <= index_m[mac_set];
        for (int i = 1; i < STAGES; i++) begin
            stage_read_set[i] <= stage_read_set[i-1];
            stage_index[i] <= stage_index[i-1];
            stage_diagonal[i] <= stage_diagonal[i-1];
            stage_mac_set[i] <= stage_mac_set[i-1];
        end
        for (int i = 1; i < STAGES - 1; i++) begin
            stage_phase[i] <= stage_phase[i-1];
            stage_k[i] <= stage_k[i-1];
            stage_j[i] <= stage_j[i-1];
            stage_m[i] <= stage_m[i-1];
        end
        entry_read_set <= stage_read_set[STAGES-1];
        entry_read_index <= stage_index[STAGES-1];
        entry_read_diagonal <= stage_diagonal[STAGES-1];
        entry_mac_set <= stage_mac_set[STAGES-1];
        entry <= entry_next;
    end

    // Decode a cycle ahead, so the solver can align exponents before the operand fetch. The decode
    // is registered, because the exponent alignment behind it fills the cycle.
    step_t next_step;

    assign next_step = decode(stage_phase[STAGES-2], stage_k[STAGES-2], stage_j[STAGES-2], stage_m[STAGES-2]);

    // Register only the fields that the fetch and the MAC use
    always_ff @(posedge clk) begin
        entry_next <= '{first: next_step.first, last: next_step.last, conj: next_step.conj, neg: next_step.neg,
                        mode: next_step.mode, a_source: next_step.a_source, a_index: next_step.a_index,
                        a_fused: next_step.a_fused, b_source: next_step.b_source, b_index: next_step.b_index,
                        init_source: next_step.init_source, init_index: next_step.init_index,
                        exponent: next_step.exponent, row: next_step.row, dest: next_step.dest,
                        dest_index: next_step.dest_index, write: next_step.write, write_row: next_step.write_row,
                        write_column: next_step.write_column, forward_y: next_step.forward_y};
    end

    assign entry_next_set = stage_mac_set[STAGES-1];

    // Leading bits of the exponent pass, largest of the diagonals and of the residual terms
    logic [LEAD_BITS-1:0] lead_max_r;
    logic [LEAD_BITS-1:0] lead_max_p;

    assign lead_max_r = (return_lead > prefetch_max_r) ? return_lead : prefetch_max_r;
    assign lead_max_p = (return_lead > prefetch_max_p) ? return_lead : prefetch_max_p;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_count <= '0;
            prefetch_ready <= 1'b0;
        end else if (launch || claim_now) begin
            prefetch_count <= '0;
            prefetch_ready <= 1'b0;
        end else begin
            if (prefetch_read) begin
                prefetch_count <= prefetch_count + 5'd1;
            end
            if (entry_prefetch && entry_read_index == 4'd15) begin
                prefetch_ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (entry_prefetch) begin
            if (entry_read_index == 4'd0) begin
                prefetch_max_r <= return_lead;
            end else if (entry_read_index < 4'd8) begin
                prefetch_max_r <= lead_max_r;
            end else if (entry_read_index == 4'd8) begin
                prefetch_max_p <= return_lead;
            end else begin
                prefetch_max_p <= lead_max_p;
            end
        end
    end

    // Reciprocal square root requests, one for each slot at most
    logic                            request_valid [SOLVER_SETS];
    logic [TAP_INDEX_BITS-1:0]       request_row [SOLVER_SETS];
    logic [WORK_BITS-1:0]            request_mantissa [SOLVER_SETS];
    logic                            root_select;

    always_comb begin
        root_start = root_ready && (request_valid[0] || request_valid[1]);
        root_select = (request_valid[0] && request_valid[1]) ? elder : request_valid[1];
        root_mantissa = request_mantissa[root_select];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int x = 0; x < SOLVER_SETS; x++) begin
                request_valid[x] <= 1'b0;
            end
        end else begin
            for (int x = 0; x < SOLVER_SETS; x++) begin
                if (launch) begin
                    request_valid[x] <= 1'b0;
                end else if (pivot_valid && pivot_set == x[0]) begin
                    request_valid[x] <= 1'b1;
                end else if (root_start && root_select == x[0]) begin
                    request_valid[x] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (root_start) begin
            root_set <= root_select;
            root_row <= request_row[root_select];
        end
    end

    // Coefficient writer: reads and writes alternate in bursts, so no cycle carries both
    logic                            writer_start;
    logic                            writer_start_from_set;
    logic                            writer_start_set;
    logic                            writer_read;
    logic [SUBBAND_BITS-1:0]         writer_subband;
    logic [TAP_INDEX_BITS-1:0]       writer_tap;
    logic                            writer_zero;
    logic signed [7:0]               writer_bias;
    logic [L_COEF-1:0]               read_history;
    logic [COEF_ADDR_BITS-1:0]       address_history [L_COEF];

    always_comb begin
        writer_start = 1'b0;
        writer_start_from_set = 1'b0;
        writer_start_set = 1'b0;
        if (!writer_active) begin
            if (copy_left != '0) begin
                writer_start = 1'b1;
            end
            for (int x = SOLVER_SETS - 1; x >= 0; x--) begin
                if (taps_request[x]) begin
                    writer_start = 1'b1;
                    writer_start_from_set = 1'b1;
                    writer_start_set = x[0];
                end
            end
        end
        writer_read = writer_active && !read_history[L_COEF-1];
    end

    assign tap_set = writer_set;
    assign tap_row = writer_tap;
    assign delta_bias = writer_bias;
    assign delta_zero = !writer_from_set || writer_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_active <= 1'b0;
            coef_rd_en <= 1'b0;
            coef_wr_en <= 1'b0;
            read_history <= '0;
        end else begin
            if (launch) begin
                writer_active <= 1'b0;
            end else if (writer_start) begin
                writer_active <= 1'b1;
            end else if (writer_read && writer_tap == 3'(TAPS - 1)) begin
                writer_active <= 1'b0;
            end
            coef_rd_en <= writer_read;
            coef_wr_en <= read_history[L_COEF-1];
            read_history <= {read_history[L_COEF-2:0], coef_rd_en};
        end
    end

    localparam int TOTAL_BITS = DELTA_BITS + 2;
    localparam int SEGMENT = 5;

    // Add a correction to a tap with a carry-select adder and saturate
    function automatic logic [TAP_BITS-1:0] add_tap(input logic [TAP_BITS-1:0] tap,
                                                    input logic signed [DELTA_BITS-1:0] delta);
        logic [TOTAL_BITS-1:0] x;
        logic [TOTAL_BITS-1:0] y;
        logic [TOTAL_BITS-1:0] total;
        logic [SEGMENT:0] without_carry;
        logic [SEGMENT+1:0] with_carry;
        logic carry;
        x = TOTAL_BITS'($signed(tap));
        y = TOTAL_BITS'(delta);
        carry = 1'b0;
        for (int i = 0; i < TOTAL_BITS / SEGMENT; i++) begin
            without_carry = {1'b0, x[i*SEGMENT +: SEGMENT]} + {1'b0, y[i*SEGMENT +: SEGMENT]};
            with_carry = {1'b0, x[i*SEGMENT +: SEGMENT], 1'b1} + {1'b0, y[i*SEGMENT +: SEGMENT], 1'b1};
            total[i*SEGMENT +: SEGMENT] = (with_carry[SEGMENT:1] & {SEGMENT{carry}})
                                          | (without_carry[SEGMENT-1:0] & {SEGMENT{!carry}});
            carry = (carry && with_carry[SEGMENT+1]) || without_carry[SEGMENT];
        end
        if (!total[TOTAL_BITS-1] && |total[TOTAL_BITS-2:TAP_BITS-1]) begin
            return TAP_BITS'((1 << (TAP_BITS - 1)) - 1);
        end
        if (total[TOTAL_BITS-1] && !(&total[TOTAL_BITS-2:TAP_BITS-1])) begin
            return TAP_BITS'(1 << (TAP_BITS - 1));
        end
        return total[TAP_BITS-1:0];
    endfunction

    always_ff @(posedge clk) begin
        if (writer_start) begin
            writer_tap <= '0;
        end else if (writer_read) begin
            writer_tap <= writer_tap + 3'd1;
        end
        coef_rd_addr <= {writer_subband, writer_tap};
        address_history[0] <= coef_rd_addr;
        for (int i = 1; i < L_COEF; i++) begin
            address_history[i] <= address_history[i-1];
        end
        coef_wr_addr <= address_history[L_COEF-1];
        coef_wr_data <= {add_tap(coef_rd_data[COEF_BITS-1:TAP_BITS], delta_re), add_tap(coef_rd_data[TAP_BITS-1:0], delta_im)};
    end

    // Clock the writer's subband and correction through their own gate
    logic writer_clk;

    eca_clock_gate u_writer_clock_gate (
        .clk         (core_clk),
        .enable      (solver_enable && writer_start),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    always_ff @(posedge writer_clk) begin
        writer_from_set <= writer_start_from_set;
        writer_set <= writer_start_set;
        writer_subband <= writer_start_from_set ? taps_subband[writer_start_set] : lowest(copy_left);
        writer_zero <= taps_zero[writer_start_set];
        writer_bias <= taps_bias[writer_start_set];
    end

    // Completion
    logic finished;

    always_comb begin
        finished = active && solve_left == '0 && copy_left == '0 && !writer_active
                   && read_history == '0 && !coef_rd_en;
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (running[x] || ending[x] || taps_request[x]) begin
                finished = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            solve_left <= '0;
            copy_left <= '0;
            singular_mask <= '0;
            elder <= 1'b0;
            for (int x = 0; x < SOLVER_SETS; x++) begin
                running[x] <= 1'b0;
                ending[x] <= 1'b0;
                taps_request[x] <= 1'b0;
                flight[x] <= '0;
                phase[x] <= PHASE_END;
            end
        end else if (launch) begin
            active <= 1'b1;
            done <= 1'b0;
            solve_left <= valid_mask & ~sat_mask;
            copy_left <= ~(valid_mask & ~sat_mask);
            singular_mask <= '0;
            elder <= 1'b0;
            for (int x = 0; x < SOLVER_SETS; x++) begin
                running[x] <= 1'b0;
                ending[x] <= 1'b0;
                taps_request[x] <= 1'b0;
                flight[x] <= '0;
                phase[x] <= PHASE_END;
            end
        end else begin
            done <= finished && !done;
            if (done) begin
                active <= 1'b0;
            end
            if (claim_now) begin
                solve_left[prefetch_subband] <= 1'b0;
                elder <= running[!claim_set] ? !claim_set : claim_set;
            end
            if (writer_start && !writer_start_from_set) begin
                copy_left[lowest(copy_left)] <= 1'b0;
            end

            for (int x = 0; x < SOLVER_SETS; x++) begin
                // Wait for the last results, then ask for the writer
                if (ending[x]) begin
                    if (flight[x] == '0) begin
                        ending[x] <= 1'b0;
                        taps_request[x] <= 1'b1;
                    end else begin
                        flight[x] <= flight[x] - 4'd1;
                    end
                end
                if (writer_start && writer_start_from_set && writer_start_set == x[0]) begin
                    taps_request[x] <= 1'b0;
                    if (taps_zero[x]) begin
                        singular_mask[taps_subband[x]] <= 1'b1;
                    end
                end

                if (claim[x]) begin
                    running[x] <= 1'b1;
                    phase[x] <= PHASE_DIAGONAL;
                end else if (issue[x]) begin
                    if (candidate[x].final_step) begin
                        running[x] <= 1'b0;
                        ending[x] <= 1'b1;
                        flight[x] <= 4'(FLIGHT);
                    end
                    phase[x] <= following[x].phase;
                end
            end
        end
    end

    // Program counters, exponents and dependency state
    always_ff @(posedge clk) begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (claim[x]) begin
                singular[x] <= prefetch_max_r == '0;
                row_k[x] <= '0;
                column_j[x] <= '0;
                index_m[x] <= '0;
            end else begin
                if (pivot_valid && pivot_set == x[0] && pivot_singular) begin
                    singular[x] <= 1'b1;
                end
                if (issue[x]) begin
                    row_k[x] <= following[x].k;
                    column_j[x] <= following[x].j;
                    index_m[x] <= following[x].m;
                end
            end
        end
    end

    // Clock each slot's subband and exponents, finished taps and root request through their own gates
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_slot_state
        logic                      claim_clk;
        logic                      taps_clk;
        logic                      request_clk;
        logic [SUBBAND_BITS-1:0]   subband;
        logic [BLOCK_EXP_BITS-1:0] exponent_r;
        logic [BLOCK_EXP_BITS-1:0] exponent_p;
        logic [SUBBAND_BITS-1:0]   finished_subband;
        logic                      finished_zero;
        logic signed [7:0]         finished_bias;
        logic [TAP_INDEX_BITS-1:0] pivot_request_row;
        logic [WORK_BITS-1:0]      pivot_request_mantissa;

        eca_clock_gate u_claim_clock_gate (
            .clk         (core_clk),
            .enable      (solver_enable && claim[x]),
            .test_enable (scan_en),
            .gated_clk   (claim_clk)
        );

        always_ff @(posedge claim_clk) begin
            subband <= prefetch_subband;
            exponent_r <= BLOCK_EXP_BITS'(prefetch_max_r) + 6'd1;
            exponent_p <= BLOCK_EXP_BITS'(prefetch_max_p) + 6'd1;
        end

        // Keep the finished subband for the writer
        eca_clock_gate u_taps_clock_gate (
            .clk         (core_clk),
            .enable      (solver_enable && !claim[x] && issue[x] && candidate[x].final_step),
            .test_enable (scan_en),
            .gated_clk   (taps_clk)
        );

        always_ff @(posedge taps_clk) begin
            finished_subband <= cur_subband[x];
            finished_zero <= singular[x];
            finished_bias <= 8'(shift_r[x]) - 8'(shift_p[x]) + 8'(DELTA_BITS - TAP_FRACTION + WORK_FRACTION);
        end

        eca_clock_gate u_request_clock_gate (
            .clk         (core_clk),
            .enable      (solver_enable && pivot_valid && pivot_set == x[0]),
            .test_enable (scan_en),
            .gated_clk   (request_clk)
        );

        always_ff @(posedge request_clk) begin
            pivot_request_row <= pivot_row;
            pivot_request_mantissa <= pivot_mantissa;
        end

        assign cur_subband[x] = subband;
        assign shift_r[x] = exponent_r;
        assign shift_p[x] = exponent_p;
        assign taps_subband[x] = finished_subband;
        assign taps_zero[x] = finished_zero;
        assign taps_bias[x] = finished_bias;
        assign request_row[x] = pivot_request_row;
        assign request_mantissa[x] = pivot_request_mantissa;
    end

    // Decode each slot's next step when its predecessor issues, so the issue decision starts from registers.
    // Each slot's step is clocked through its own gate.
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_slot_step
        logic  step_clk;
        step_t step;

        eca_clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (solver_enable && (launch || claim[x] || issue[x])),
            .test_enable (scan_en),
            .gated_clk   (step_clk)
        );

        // No reset, because a launch clears the step and only a running slot reads it
        always_ff @(posedge step_clk) begin
            if (launch) begin
                step <= '0;
            end else if (claim[x]) begin
                step <= decode(PHASE_DIAGONAL, '0, '0, '0);
            end else begin
                step <= following_step[x];
            end
        end

        assign candidate[x] = step;
    end

    // Load no term number at a claim, because the first step reads no word written in place
    always_ff @(posedge clk) begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            if (claim[x]) begin
                candidate_place[x] <= term_place('0, '0);
            end else if (issue[x]) begin
                candidate_place[x] <= term_place(following_step[x].read_row, following_step[x].read_column);
            end
            if (issue[x]) begin
                candidate_term[x] <= term_number(following_step[x].read_row, following_step[x].read_column);
            end
        end
    end

    // Results in flight: a register is read only RESULT_DEPENDENCY cycles after its producer's decision.
    // Each entry has a shift register of ones that empties one place a cycle, so its lowest bit is the busy flag.
    // These have no reset, because a launch and a slot's claim clear them and only a running slot reads them.
    always_ff @(posedge clk) begin
        for (int x = 0; x < SOLVER_SETS; x++) begin
            for (int r = 0; r < PIVOT_ROW_ENTRIES; r++) begin
                if (launch || claim[x]) begin
                    row_pending[x][r] <= '0;
                end else if (issue[x] && candidate[x].dest == DEST_ROW && candidate[x].dest_index == 4'(r)) begin
                    row_pending[x][r] <= '1;
                end else begin
                    row_pending[x][r] <= row_pending[x][r] >> 1;
                end
            end
            for (int r = 0; r < TAPS; r++) begin
                if (launch || claim[x]) begin
                    y_pending[x][r] <= '0;
                end else if (issue[x] && candidate[x].dest == DEST_Y && candidate[x].dest_index == 4'(r)) begin
                    y_pending[x][r] <= '1;
                end else begin
                    y_pending[x][r] <= y_pending[x][r] >> 1;
                end
            end
            if (launch || claim[x]) begin
                root_flag[x] <= '0;
                written[x] <= '0;
            end else begin
                if (root_done && root_set == x[0]) begin
                    root_flag[x][root_row] <= 1'b1;
                end
                if (write_event && write_set == x[0]) begin
                    written[x][term_number(write_row, write_column)] <= 1'b1;
                end
            end
        end
    end

    assign busy = active;

    // Checks
    coefficient_port_shared: assert property (@(posedge clk) disable iff (!rst_n) !(coef_rd_en && coef_wr_en))
        else $error("solver reads and writes the coefficient store in one cycle");
    launch_while_busy: assert property (@(posedge clk) disable iff (!rst_n) !(launch && active))
        else $error("solver launched while busy");
    taps_overrun: assert property (@(posedge clk) disable iff (!rst_n)
                                   !((issue[0] && candidate[0].final_step && (ending[0] || taps_request[0]))
                                     || (issue[1] && candidate[1].final_step && (ending[1] || taps_request[1]))))
        else $error("solver finished a subband before the writer took the last one");

    // Each running slot's registered step is the decode of its program position
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_candidate
        candidate_decode: assert property (@(posedge clk) disable iff (!rst_n)
            running[x] |-> candidate[x] == decode(phase[x], row_k[x], column_j[x], index_m[x])
                           && (!candidate[x].read
                               || candidate_place[x] == term_place(candidate[x].read_row, candidate[x].read_column))
                           && (!candidate[x].read_written
                               || candidate_term[x] == term_number(candidate[x].read_row, candidate[x].read_column)))
            else $error("solver slot %0d holds a step that is not the decode of its position", x);
    end

    // Each read of a word written in place leaves the solver after its write
    for (genvar x = 0; x < SOLVER_SETS; x++) begin : g_check
        read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
            issue[x] && candidate[x].read_written |-> written[x][term_number(candidate[x].read_row, candidate[x].read_column)])
            else $error("solver reads an entry before its write has left");
    end

endmodule
