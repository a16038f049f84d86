// Core window and solve control

module eca_core_ctrl
    import eca_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          cmd_valid,
    input  logic [CMD_BITS-1:0]           cmd_word,

    input  logic                          beat_new,
    input  logic                          ingest_idle,
    input  logic [SUBBANDS-1:0]           subband_valid,
    output logic                          window_open,
    output logic                          window_clear,

    input  logic [LANES-1:0]              lane_idle,
    input  logic [LANES-1:0]              lane_sat_event,
    input  logic [LANES*SUBBAND_BITS-1:0] lane_sat_subband,

    output logic                          solver_launch,
    output logic [SUBBANDS-1:0]           solver_valid_mask,
    output logic [SUBBANDS-1:0]           solver_sat_mask,
    output logic [LOADING_BITS-1:0]       solver_loading,
    input  logic                          solver_busy,
    input  logic                          solver_done,
    input  logic [SUBBANDS-1:0]           solver_singular_mask,

    output logic                          swap_arm,
    output logic                          solve_done,
    input  logic                          visible_page,
    input  logic [1:0]                    page_valid,
    input  logic                          swap_waiting,

    output logic [STATUS_BITS-1:0]        status_word
);

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_OPEN,
        PHASE_DRAIN,
        PHASE_SOLVE
    } phase_t;

    phase_t                      phase;
    logic                        busy;

    logic [CMD_KIND_BITS-1:0]    cmd_kind;
    logic [CMD_PAYLOAD_BITS-1:0] cmd_payload;
    logic                        cmd_set_window;
    logic                        cmd_set_loading;
    logic                        cmd_start;
    logic                        cmd_swap;
    logic                        cmd_unknown;

    logic [WINDOW_BITS-1:0]      window_length;
    logic [LOADING_BITS-1:0]     loading;
    logic [WINDOW_BITS-1:0]      window_length_active;
    logic [WINDOW_BITS-1:0]      window_count;
    logic                        window_last;

    logic                        start_held;
    logic                        swap_held;
    logic                        swap_pending;
    logic                        start_open;
    logic                        held_open;
    logic                        start_discard;
    logic                        swap_discard;
    logic                        held_discard;
    logic                        window_discard;
    logic [1:0]                  discard_add;

    logic [SUBBANDS-1:0]         sat_sticky;
    logic [SUBBANDS-1:0]         sat_set;
    logic                        drained;

    logic [SUBBANDS-1:0]         sat_status;
    logic [SUBBANDS-1:0]         singular_status;
    logic [SUBBANDS-1:0]         empty_status;
    logic [DROPPED_BITS-1:0]     dropped_beats;
    logic [COUNT_BITS-1:0]       unknown_opcodes;
    logic [COUNT_BITS-1:0]       discarded_commands;
    logic [COUNT_BITS-1:0]       solve_count;
    logic [COUNT_BITS:0]         discarded_sum;

    // Decode the command from the controller
    assign cmd_kind = cmd_word[CMD_BITS-1 -: CMD_KIND_BITS];
    assign cmd_payload = cmd_word[CMD_PAYLOAD_BITS-1:0];
    assign cmd_set_window = cmd_valid & (cmd_kind == CMD_SET_WINDOW);
    assign cmd_set_loading = cmd_valid & (cmd_kind == CMD_SET_LOADING);
    assign cmd_start = cmd_valid & (cmd_kind == CMD_START);
    assign cmd_swap = cmd_valid & (cmd_kind == CMD_SWAP);
    assign cmd_unknown = cmd_valid & (cmd_kind == CMD_UNKNOWN);

    assign busy = (phase != PHASE_IDLE);
    assign swap_pending = swap_held | swap_waiting;

    // Start: open, hold or discard
    assign start_discard = cmd_start & start_held;
    assign start_open = cmd_start & ~start_held & ~busy & ~swap_pending;

    // A held start opens once the engine is idle and no swap waits
    assign held_open = start_held & ~busy & ~swap_pending;

    // A swap held over a solve goes ahead and a start held with it is dropped.
    // A swap that arrives as a held start opens its window is held like one
    // that arrives while busy, so the page cannot flip inside that window.
    assign swap_arm = (cmd_swap & ~swap_pending & ~busy & ~held_open) | (swap_held & ~busy);
    assign held_discard = swap_held & ~busy & start_held;
    assign swap_discard = cmd_swap & swap_pending;
    assign window_discard = cmd_set_window & (cmd_payload == '0);

    assign window_clear = start_open | held_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_held <= 1'b0;
            swap_held <= 1'b0;
        end else begin
            if (held_open || held_discard) begin
                start_held <= 1'b0;
            end else if (cmd_start && !start_open) begin
                start_held <= 1'b1;
            end
            if (swap_held && !busy) begin
                swap_held <= 1'b0;
            end else if (cmd_swap && !swap_pending && (busy || held_open)) begin
                swap_held <= 1'b1;
            end
        end
    end

    // Settings, copied into the window when it opens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length <= WINDOW_RESET;
            loading <= LOADING_RESET;
            window_length_active <= WINDOW_RESET;
            solver_loading <= LOADING_RESET;
        end else begin
            if (cmd_set_window && !window_discard) begin
                window_length <= cmd_payload;
            end
            if (cmd_set_loading) begin
                loading <= cmd_payload[LOADING_BITS-1:0];
            end
            if (window_clear) begin
                window_length_active <= window_length;
                solver_loading <= loading;
            end
        end
    end

    // Window, drain and solve phases
    assign window_last = (window_count + 1'b1 == window_length_active);
    assign drained = ingest_idle & (&lane_idle);
    assign window_open = (phase == PHASE_OPEN);
    assign solve_done = (phase == PHASE_SOLVE) & solver_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            window_count <= '0;
            solver_launch <= 1'b0;
        end else begin
            solver_launch <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (window_clear) begin
                        phase <= PHASE_OPEN;
                        window_count <= '0;
                    end
                end
                PHASE_OPEN: begin
                    if (beat_new) begin
                        window_count <= window_count + 1'b1;
                        if (window_last) begin
                            phase <= PHASE_DRAIN;
                        end
                    end
                end
                PHASE_DRAIN: begin
                    if (drained) begin
                        phase <= PHASE_SOLVE;
                        solver_launch <= 1'b1;
                    end
                end
                PHASE_SOLVE: begin
                    if (solver_done) begin
                        phase <= PHASE_IDLE;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Saturation events of the lanes, sticky for the window
    always_comb begin
        sat_set = '0;
        for (int k = 0; k < LANES; k++) begin
            if (lane_sat_event[k]) begin
                sat_set[lane_sat_subband[k*SUBBAND_BITS +: SUBBAND_BITS]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_sticky <= '0;
        end else if (window_clear) begin
            sat_sticky <= '0;
        end else begin
            sat_sticky <= sat_sticky | sat_set;
        end
    end

    // Freeze the masks for the solver after the last write has landed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_valid_mask <= '0;
            solver_sat_mask <= '0;
        end else if (phase == PHASE_DRAIN && drained) begin
            solver_valid_mask <= subband_valid;
            solver_sat_mask <= sat_sticky;
        end
    end

    // Results of the last completed solve
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_status <= '0;
            singular_status <= '0;
            empty_status <= '0;
            solve_count <= '0;
        end else if (solve_done) begin
            sat_status <= solver_sat_mask;
            singular_status <= solver_singular_mask;
            empty_status <= ~solver_valid_mask;
            solve_count <= solve_count + 1'b1;
        end
    end

    // Saturating event counters
    assign discard_add = 2'(start_discard) + 2'(swap_discard) + 2'(window_discard) + 2'(held_discard);
    assign discarded_sum = {1'b0, discarded_commands} + (COUNT_BITS+1)'(discard_add);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_beats <= '0;
            unknown_opcodes <= '0;
            discarded_commands <= '0;
        end else begin
            if (beat_new && !window_open && !(&dropped_beats)) begin
                dropped_beats <= dropped_beats + 1'b1;
            end
            if (cmd_unknown && !(&unknown_opcodes)) begin
                unknown_opcodes <= unknown_opcodes + 1'b1;
            end
            discarded_commands <= discarded_sum[COUNT_BITS] ? '1 : discarded_sum[COUNT_BITS-1:0];
        end
    end

    // Status word for the controller
    assign status_word = {
        page_valid[1],
        page_valid[0],
        visible_page,
        swap_pending,
        start_held,
        window_open,
        busy,
        sat_status,
        singular_status,
        empty_status,
        dropped_beats,
        unknown_opcodes,
        discarded_commands,
        solve_count
    };

    // Control checks
    assert property (@(posedge clk) disable iff (!rst_n) !(solver_launch && swap_waiting));
    assert property (@(posedge clk) disable iff (!rst_n) !(window_clear && busy));
    assert property (@(posedge clk) disable iff (!rst_n) !(window_clear && swap_arm));
    assert property (@(posedge clk) disable iff (!rst_n) !(solver_launch && solver_busy));

endmodule
