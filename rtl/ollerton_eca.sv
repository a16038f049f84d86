// Ollerton-ECA top level

module ollerton_eca
    import eca_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      lnk_rx_valid,
    output logic                      lnk_rx_ready,
    input  logic [BEAT_BITS-1:0]      lnk_rx_data,
    input  logic                      lnk_rd_req,
    input  logic [COEF_ADDR_BITS-1:0] lnk_rd_addr,
    output logic                      lnk_rd_valid,
    output logic [COEF_BITS-1:0]      lnk_rd_data,
    output logic                      lnk_rd_page,

    input  logic                      ctl_clk,
    input  logic                      ctl_rst_n,
    input  logic                      ctl_rx_valid,
    output logic                      ctl_rx_ready,
    input  logic [7:0]                ctl_rx_data,
    output logic                      ctl_tx_valid,
    input  logic                      ctl_tx_ready,
    output logic [7:0]                ctl_tx_data,

    input  logic                      scan_en,
    input  logic                      test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [8:0]                scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [8:0]                scan_out
);

    logic                            core_rst_n;
    logic                            ctl_rst_n_sync;
    logic                            core_rst_n_ctl;
    logic                            ctl_rst_n_core;
    logic                            core_up_ctl;
    logic                            core_run_ctl;
    logic                            ctl_up_core;

    logic                            cmd_send;
    logic [CMD_BITS-1:0]             cmd_word;
    logic                            cmd_busy;
    logic                            core_cmd_valid;
    logic [CMD_BITS-1:0]             core_cmd_word;
    logic [STATUS_BITS-1:0]          status_word;
    logic [STATUS_BITS-1:0]          status_copy;
    logic                            status_update;

    logic                            window_open;
    logic                            window_clear;
    logic                            beat_new;
    logic                            ingest_idle;
    logic [SUBBANDS-1:0]             subband_valid;
    logic                            broadcast_valid;
    logic [BROADCAST_INDEX_BITS-1:0] broadcast_index;
    logic [BROADCAST_BITS-1:0]       broadcast_word;

    logic [LANES-1:0]                lane_idle;
    logic [LANES-1:0]                lane_sat_event;
    logic [LANES*SUBBAND_BITS-1:0]   lane_sat_subband;
    logic [RETURN_BITS-1:0]          lane_return [LANES];

    logic                            solver_launch;
    logic [SUBBANDS-1:0]             solver_valid_mask;
    logic [SUBBANDS-1:0]             solver_sat_mask;
    logic [LOADING_BITS-1:0]         solver_loading;
    logic                            solver_busy;
    logic                            solver_done;
    logic [SUBBANDS-1:0]             solver_singular_mask;
    logic                            bus_read_valid;
    logic [LANE_INDEX_BITS-1:0]      bus_read_lane;
    logic [ACC_ADDR_BITS-1:0]        bus_read_address;
    logic [SHIFT_BITS-1:0]           bus_read_shift;
    logic                            bus_write_valid;
    logic [LANE_INDEX_BITS-1:0]      bus_write_lane;
    logic [ACC_ADDR_BITS-1:0]        bus_write_address;
    logic [ENTRY_BITS-1:0]           bus_write_data;
    logic [RETURN_BITS-1:0]          bus_return;
    logic                            coef_rd_en;
    logic [COEF_ADDR_BITS-1:0]       coef_rd_addr;
    logic [COEF_BITS-1:0]            coef_rd_data;
    logic                            coef_wr_en;
    logic [COEF_ADDR_BITS-1:0]       coef_wr_addr;
    logic [COEF_BITS-1:0]            coef_wr_data;

    logic                            swap_arm;
    logic                            solve_done;
    logic                            visible_page;
    logic [1:0]                      page_valid;
    logic                            swap_waiting;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Resets, each released in its own domain and in the other
    eca_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    eca_reset_sync u_ctl_reset_sync (
        .clk       (ctl_clk),
        .rst_n_in  (ctl_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ctl_rst_n_sync)
    );

    eca_reset_sync u_core_reset_ctl_sync (
        .clk       (ctl_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_ctl)
    );

    eca_reset_sync u_ctl_reset_core_sync (
        .clk       (clk),
        .rst_n_in  (ctl_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ctl_rst_n_core)
    );

    // Each reset as a flag in the other domain: 1 once that domain's logic
    // runs, changing only at an edge of the receiving clock. The crossings and
    // the controller port take the other domain's reset only through these.
    eca_sync u_core_up_ctl_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n_sync),
        .d     (core_rst_n_ctl),
        .q     (core_up_ctl)
    );

    // rst_n as a level in ctl_clk for the controller port's ready flop
    eca_sync u_core_run_ctl_sync (
        .clk   (ctl_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_run_ctl)
    );

    eca_sync u_ctl_up_core_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (ctl_rst_n_core),
        .q     (ctl_up_core)
    );

    // Controller port and crossings
    eca_ctl_port u_ctl_port (
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (ctl_rst_n_sync),
        .core_run_ctl   (core_run_ctl),
        .core_up_ctl    (core_up_ctl),
        .ctl_rx_valid   (ctl_rx_valid),
        .ctl_rx_ready   (ctl_rx_ready),
        .ctl_rx_data    (ctl_rx_data),
        .ctl_tx_valid   (ctl_tx_valid),
        .ctl_tx_ready   (ctl_tx_ready),
        .ctl_tx_data    (ctl_tx_data),
        .cmd_send       (cmd_send),
        .cmd_word       (cmd_word),
        .cmd_busy       (cmd_busy),
        .status_copy    (status_copy),
        .status_update  (status_update)
    );

    eca_ctl_cdc u_ctl_cdc (
        .ctl_clk        (ctl_clk),
        .ctl_rst_n      (ctl_rst_n_sync),
        .core_up_ctl    (core_up_ctl),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ctl_up_core    (ctl_up_core),
        .cmd_send       (cmd_send),
        .cmd_word       (cmd_word),
        .cmd_busy       (cmd_busy),
        .core_cmd_valid (core_cmd_valid),
        .core_cmd_word  (core_cmd_word),
        .status_word    (status_word),
        .status_copy    (status_copy),
        .status_update  (status_update)
    );

    // Core control
    eca_core_ctrl u_core_ctrl (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .cmd_valid            (core_cmd_valid),
        .cmd_word             (core_cmd_word),
        .beat_new             (beat_new),
        .ingest_idle          (ingest_idle),
        .subband_valid        (subband_valid),
        .window_open          (window_open),
        .window_clear         (window_clear),
        .lane_idle            (lane_idle),
        .lane_sat_event       (lane_sat_event),
        .lane_sat_subband     (lane_sat_subband),
        .solver_launch        (solver_launch),
        .solver_valid_mask    (solver_valid_mask),
        .solver_sat_mask      (solver_sat_mask),
        .solver_loading       (solver_loading),
        .solver_busy          (solver_busy),
        .solver_done          (solver_done),
        .solver_singular_mask (solver_singular_mask),
        .swap_arm             (swap_arm),
        .solve_done           (solve_done),
        .visible_page         (visible_page),
        .page_valid           (page_valid),
        .swap_waiting         (swap_waiting),
        .status_word          (status_word)
    );

    // Regressor ingest
    eca_ingest u_ingest (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .lnk_rx_valid    (lnk_rx_valid),
        .lnk_rx_ready    (lnk_rx_ready),
        .lnk_rx_data     (lnk_rx_data),
        .window_open     (window_open),
        .window_clear    (window_clear),
        .beat_new        (beat_new),
        .idle            (ingest_idle),
        .subband_valid   (subband_valid),
        .broadcast_valid (broadcast_valid),
        .broadcast_index (broadcast_index),
        .broadcast_word  (broadcast_word)
    );

    // Multiply-accumulate lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        eca_lane #(
            .LANE (k)
        ) u_lane (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .scan_en           (scan_en),
            .broadcast_valid   (broadcast_valid),
            .broadcast_index   (broadcast_index),
            .broadcast_word    (broadcast_word),
            .solver_owns       (solver_busy),
            .bus_read_valid    (bus_read_valid),
            .bus_read_lane     (bus_read_lane),
            .bus_read_address  (bus_read_address),
            .bus_read_shift    (bus_read_shift),
            .bus_write_valid   (bus_write_valid),
            .bus_write_lane    (bus_write_lane),
            .bus_write_address (bus_write_address),
            .bus_write_data    (bus_write_data),
            .bus_return        (lane_return[k]),
            .idle              (lane_idle[k]),
            .sat_event         (lane_sat_event[k]),
            .sat_subband       (lane_sat_subband[k*SUBBAND_BITS +: SUBBAND_BITS])
        );
    end

    // Merge the lanes' returns where the lanes sit. Lanes 0 to 2 lie between macro rows 1 and 2 and are merged
    // among themselves, so one bus crosses row 2 to the solver in band B, where lane 3's return joins it. With
    // the four merged at one place, lane 3's return crossed row 2 to the merge and the merged bus crossed it
    // back (the plan, section Routing at the frozen outline). The first stage is a unit of its own, which
    // synthesis keeps apart; the merge is the same OR of the four returns.
    logic [RETURN_BITS-1:0] return_rows_1_2;

    if (LANES != 4) begin : g_merge_check
        $error("ollerton_eca: the return merge is written for four lanes");
    end

    eca_return_merge #(
        .WIDTH (RETURN_BITS),
        .COUNT (3)
    ) u_return_rows_1_2 (
        .returns ({lane_return[2], lane_return[1], lane_return[0]}),
        .merged  (return_rows_1_2)
    );

    assign bus_return = return_rows_1_2 | lane_return[3];

    // Solver
    eca_solver u_solver (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .launch            (solver_launch),
        .valid_mask        (solver_valid_mask),
        .sat_mask          (solver_sat_mask),
        .loading           (solver_loading),
        .busy              (solver_busy),
        .done              (solver_done),
        .singular_mask     (solver_singular_mask),
        .bus_read_valid    (bus_read_valid),
        .bus_read_lane     (bus_read_lane),
        .bus_read_address  (bus_read_address),
        .bus_read_shift    (bus_read_shift),
        .bus_write_valid   (bus_write_valid),
        .bus_write_lane    (bus_write_lane),
        .bus_write_address (bus_write_address),
        .bus_write_data    (bus_write_data),
        .bus_return        (bus_return),
        .coef_rd_en        (coef_rd_en),
        .coef_rd_addr      (coef_rd_addr),
        .coef_rd_data      (coef_rd_data),
        .coef_wr_en        (coef_wr_en),
        .coef_wr_addr      (coef_wr_addr),
        .coef_wr_data      (coef_wr_data)
    );

    // Coefficient store and readout
    eca_coef_store u_coef_store (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .lnk_rd_req   (lnk_rd_req),
        .lnk_rd_addr  (lnk_rd_addr),
        .lnk_rd_valid (lnk_rd_valid),
        .lnk_rd_data  (lnk_rd_data),
        .lnk_rd_page  (lnk_rd_page),
        .coef_rd_en   (coef_rd_en),
        .coef_rd_addr (coef_rd_addr),
        .coef_rd_data (coef_rd_data),
        .coef_wr_en   (coef_wr_en),
        .coef_wr_addr (coef_wr_addr),
        .coef_wr_data (coef_wr_data),
        .swap_arm     (swap_arm),
        .solve_done   (solve_done),
        .visible_page (visible_page),
        .page_valid   (page_valid),
        .swap_waiting (swap_waiting)
    );

endmodule
