// Core smoke test without the solver

`timescale 1ns / 1ps

module core_smoke_tb;
    import eca_pkg::*;

    localparam int WINDOW = 12;
    localparam int EXTRA_BEATS = 3;
    localparam logic [31:0] SINGULAR = 32'h0000_0010;

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctl_rst_n = 1'b0;

    always #6.1035 clk = ~clk;
    always #10.0 ctl_clk = ~ctl_clk;

    // Resets and crossings
    logic core_rst_n;
    logic ctl_rst_n_sync;
    logic core_rst_n_ctl;
    logic ctl_rst_n_core;
    logic core_up_ctl;
    logic core_run_ctl;
    logic ctl_up_core;

    eca_reset_sync u_core_reset_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    eca_reset_sync u_ctl_reset_sync (.clk(ctl_clk), .rst_n_in(ctl_rst_n), .test_mode(1'b0), .rst_n_out(ctl_rst_n_sync));
    eca_reset_sync u_core_reset_ctl_sync (.clk(ctl_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n_ctl));
    eca_reset_sync u_ctl_reset_core_sync (.clk(clk), .rst_n_in(ctl_rst_n), .test_mode(1'b0), .rst_n_out(ctl_rst_n_core));
    eca_sync u_core_up_ctl_sync (.clk(ctl_clk), .rst_n(ctl_rst_n_sync), .d(core_rst_n_ctl), .q(core_up_ctl));
    eca_sync u_core_run_ctl_sync (.clk(ctl_clk), .rst_n(1'b1), .d(rst_n), .q(core_run_ctl));
    eca_sync u_ctl_up_core_sync (.clk(clk), .rst_n(core_rst_n), .d(ctl_rst_n_core), .q(ctl_up_core));

    logic                   ctl_rx_valid = 1'b0;
    logic                   ctl_rx_ready;
    logic [7:0]             ctl_rx_data = '0;
    logic                   ctl_tx_valid;
    logic                   ctl_tx_ready = 1'b1;
    logic [7:0]             ctl_tx_data;
    logic                   cmd_send;
    logic [CMD_BITS-1:0]    cmd_word;
    logic                   cmd_busy;
    logic                   core_cmd_valid;
    logic [CMD_BITS-1:0]    core_cmd_word;
    logic [STATUS_BITS-1:0] status_word;
    logic [STATUS_BITS-1:0] status_copy;
    logic                   status_update;

    eca_ctl_port u_ctl_port (
        .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n_sync), .core_run_ctl(core_run_ctl), .core_up_ctl(core_up_ctl),
        .ctl_rx_valid(ctl_rx_valid), .ctl_rx_ready(ctl_rx_ready), .ctl_rx_data(ctl_rx_data),
        .ctl_tx_valid(ctl_tx_valid), .ctl_tx_ready(ctl_tx_ready), .ctl_tx_data(ctl_tx_data),
        .cmd_send(cmd_send), .cmd_word(cmd_word), .cmd_busy(cmd_busy),
        .status_copy(status_copy), .status_update(status_update)
    );

    eca_ctl_cdc u_ctl_cdc (
        .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n_sync), .core_up_ctl(core_up_ctl),
        .clk(clk), .rst_n(core_rst_n), .ctl_up_core(ctl_up_core),
        .cmd_send(cmd_send), .cmd_word(cmd_word), .cmd_busy(cmd_busy),
        .core_cmd_valid(core_cmd_valid), .core_cmd_word(core_cmd_word),
        .status_word(status_word), .status_copy(status_copy), .status_update(status_update)
    );

    // Core units, with the bench as the solver
    logic                            lnk_rx_valid = 1'b0;
    logic                            lnk_rx_ready;
    logic [BEAT_BITS-1:0]            lnk_rx_data = '0;
    logic                            lnk_rd_req = 1'b0;
    logic [COEF_ADDR_BITS-1:0]       lnk_rd_addr = '0;
    logic                            lnk_rd_valid;
    logic [COEF_BITS-1:0]            lnk_rd_data;
    logic                            lnk_rd_page;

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
    logic [RETURN_BITS-1:0]          bus_return;

    logic                            solver_launch;
    logic [SUBBANDS-1:0]             solver_valid_mask;
    logic [SUBBANDS-1:0]             solver_sat_mask;
    logic [LOADING_BITS-1:0]         solver_loading;
    logic                            solver_busy = 1'b0;
    logic                            solver_done = 1'b0;
    logic                            solver_owns = 1'b0;
    logic                            bus_read_valid = 1'b0;
    logic [LANE_INDEX_BITS-1:0]      bus_read_lane = '0;
    logic [ACC_ADDR_BITS-1:0]        bus_read_address = '0;
    logic [SHIFT_BITS-1:0]           bus_read_shift = '0;
    logic                            coef_rd_en = 1'b0;
    logic [COEF_ADDR_BITS-1:0]       coef_rd_addr = '0;
    logic [COEF_BITS-1:0]            coef_rd_data;
    logic                            coef_wr_en = 1'b0;
    logic [COEF_ADDR_BITS-1:0]       coef_wr_addr = '0;
    logic [COEF_BITS-1:0]            coef_wr_data = '0;
    logic                            swap_arm;
    logic                            solve_done;
    logic                            visible_page;
    logic [1:0]                      page_valid;
    logic                            swap_waiting;

    eca_core_ctrl u_core_ctrl (
        .clk(clk), .rst_n(core_rst_n), .cmd_valid(core_cmd_valid), .cmd_word(core_cmd_word),
        .beat_new(beat_new), .ingest_idle(ingest_idle), .subband_valid(subband_valid),
        .window_open(window_open), .window_clear(window_clear),
        .lane_idle(lane_idle), .lane_sat_event(lane_sat_event), .lane_sat_subband(lane_sat_subband),
        .solver_launch(solver_launch), .solver_valid_mask(solver_valid_mask), .solver_sat_mask(solver_sat_mask),
        .solver_loading(solver_loading), .solver_busy(solver_busy), .solver_done(solver_done),
        .solver_singular_mask(SINGULAR),
        .swap_arm(swap_arm), .solve_done(solve_done), .visible_page(visible_page), .page_valid(page_valid),
        .swap_waiting(swap_waiting), .status_word(status_word)
    );

    eca_ingest u_ingest (
        .clk(clk), .rst_n(core_rst_n), .lnk_rx_valid(lnk_rx_valid), .lnk_rx_ready(lnk_rx_ready),
        .lnk_rx_data(lnk_rx_data), .window_open(window_open), .window_clear(window_clear),
        .beat_new(beat_new), .idle(ingest_idle), .subband_valid(subband_valid),
        .broadcast_valid(broadcast_valid), .broadcast_index(broadcast_index), .broadcast_word(broadcast_word)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        eca_lane #(.LANE(k)) u_lane (
            .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
            .broadcast_valid(broadcast_valid), .broadcast_index(broadcast_index), .broadcast_word(broadcast_word),
            .solver_owns(solver_owns), .bus_read_valid(bus_read_valid), .bus_read_lane(bus_read_lane),
            .bus_read_address(bus_read_address), .bus_read_shift(bus_read_shift), .bus_write_valid(1'b0),
            .bus_write_lane('0), .bus_write_address('0), .bus_write_data('0), .bus_return(lane_return[k]),
            .idle(lane_idle[k]), .sat_event(lane_sat_event[k]),
            .sat_subband(lane_sat_subband[k*SUBBAND_BITS +: SUBBAND_BITS])
        );
    end

    assign bus_return = lane_return[0] | lane_return[1] | lane_return[2] | lane_return[3];

    eca_coef_store u_coef_store (
        .clk(clk), .rst_n(core_rst_n),
        .lnk_rd_req(lnk_rd_req), .lnk_rd_addr(lnk_rd_addr), .lnk_rd_valid(lnk_rd_valid),
        .lnk_rd_data(lnk_rd_data), .lnk_rd_page(lnk_rd_page),
        .coef_rd_en(coef_rd_en), .coef_rd_addr(coef_rd_addr), .coef_rd_data(coef_rd_data),
        .coef_wr_en(coef_wr_en), .coef_wr_addr(coef_wr_addr), .coef_wr_data(coef_wr_data),
        .swap_arm(swap_arm), .solve_done(solve_done), .visible_page(visible_page),
        .page_valid(page_valid), .swap_waiting(swap_waiting)
    );

    // Bookkeeping
    int errors = 0;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("core_smoke: FAIL %s", what);
        end
    endtask

    // Reference accumulators
    longint ref_i [SUBBANDS][TERMS];
    longint ref_q [SUBBANDS][TERMS];
    bit     ref_valid [SUBBANDS];

    function automatic longint sat32(input longint value);
        if (value > 64'sd2147483647) return 64'sd2147483647;
        if (value < -64'sd2147483648) return -64'sd2147483648;
        return value;
    endfunction

    function automatic int sample_of(input logic [BEAT_BITS-1:0] beat, input int index, input bit quadrature);
        return int'($signed(beat[COMPLEX_BITS * index + (quadrature ? SAMPLE_BITS : 0) +: SAMPLE_BITS]));
    endfunction

    task automatic reference_beat(input logic [BEAT_BITS-1:0] beat);
        int subband;
        subband = int'(beat[BEAT_BITS-1 -: SUBBAND_BITS]);
        for (int t = 0; t < TERMS; t++) begin
            int row;
            int column;
            longint part_i;
            longint part_q;
            row = term_row(t);
            column = term_column(t);
            part_i = sample_of(beat, row, 0) * sample_of(beat, column, 0) + sample_of(beat, row, 1) * sample_of(beat, column, 1);
            part_q = sample_of(beat, row, 0) * sample_of(beat, column, 1) - sample_of(beat, row, 1) * sample_of(beat, column, 0);
            ref_i[subband][t] = ref_valid[subband] ? sat32(ref_i[subband][t] + part_i) : part_i;
            ref_q[subband][t] = ref_valid[subband] ? sat32(ref_q[subband][t] + part_q) : part_q;
        end
        ref_valid[subband] = 1'b1;
    endtask

    // Controller port
    task automatic ctl_send(input logic [7:0] value);
        @(negedge ctl_clk);
        ctl_rx_valid = 1'b1;
        ctl_rx_data = value;
        while (!ctl_rx_ready) @(negedge ctl_clk);
        @(negedge ctl_clk);
        ctl_rx_valid = 1'b0;
    endtask

    task automatic ctl_status(output logic [7:0] response [STATUS_BYTES]);
        int count;
        int waited;
        ctl_send(OP_STATUS);
        count = 0;
        waited = 0;
        while (count < STATUS_BYTES && waited < 2000) begin
            @(negedge ctl_clk);
            waited++;
            if (ctl_tx_valid) begin
                response[count] = ctl_tx_data;
                count++;
            end
        end
        check(count == STATUS_BYTES, "status response incomplete");
    endtask

    // Regressor stream with lnk_rx_valid held high
    logic [BEAT_BITS-1:0] beats [WINDOW + EXTRA_BEATS];
    longint accept_cycle [WINDOW + EXTRA_BEATS];
    int subband_order [WINDOW] = '{3, 3, 3, 1, 0, 3, 2, 2, 4, 3, 1, 3};

    task automatic send_beats();
        for (int b = 0; b < WINDOW + EXTRA_BEATS; b++) begin
            logic [BEAT_BITS-1:0] beat;
            for (int k = 0; k < 2 * BEAT_SAMPLES; k++) begin
                beat[SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'($urandom_range(4095, 0));
            end
            beat[BEAT_BITS-1 -: SUBBAND_BITS] = SUBBAND_BITS'(b < WINDOW ? subband_order[b] : 7);
            beats[b] = beat;
            @(negedge clk);
            lnk_rx_valid = 1'b1;
            lnk_rx_data = beat;
            while (!lnk_rx_ready) @(negedge clk);
            accept_cycle[b] = cycle;
        end
        @(negedge clk);
        lnk_rx_valid = 1'b0;
    endtask

    // Solver stand-in: check every term, read the visible page, write the back page
    int terms_checked = 0;

    task automatic solver_run();
        for (int subband = 0; subband < SUBBANDS; subband++) begin
            check(solver_valid_mask[subband] == ref_valid[subband], $sformatf("valid_mask bit %0d", subband));
            if (solver_valid_mask[subband]) begin
                for (int t = 0; t < TERMS; t++) begin
                    // Read each term twice through the lane normalizer: its low 18 bits, then its high bits rounded
                    logic [RETURN_BITS-1:0] low;
                    logic [RETURN_BITS-1:0] high;
                    logic [ACC_BITS-1:0] term_i;
                    logic [ACC_BITS-1:0] term_q;
                    logic [ACC_BITS+1:0] rounded_i;
                    logic [ACC_BITS+1:0] rounded_q;
                    logic [ACC_BITS-1:0] combined;
                    logic [LEAD_BITS-1:0] lead;
                    for (int pass = 0; pass < 2; pass++) begin
                        @(negedge clk);
                        bus_read_valid = 1'b1;
                        bus_read_lane = LANE_INDEX_BITS'(term_lane(t));
                        bus_read_address = {SUBBAND_BITS'(subband), TERM_INDEX_BITS'(term_local(t))};
                        bus_read_shift = pass == 0 ? SHIFT_BITS'(17) : SHIFT_BITS'(33);
                        @(negedge clk);
                        bus_read_valid = 1'b0;
                        repeat (4) @(negedge clk);
                        if (pass == 0) begin
                            low = bus_return;
                        end else begin
                            high = bus_return;
                        end
                    end
                    term_i = ACC_BITS'(ref_i[subband][t]);
                    term_q = ACC_BITS'(ref_q[subband][t]);
                    rounded_i = {{2{term_i[ACC_BITS-1]}}, term_i} + 34'h8000;
                    rounded_q = {{2{term_q[ACC_BITS-1]}}, term_q} + 34'h8000;
                    combined = (term_i ^ {ACC_BITS{term_i[ACC_BITS-1]}}) | (term_q ^ {ACC_BITS{term_q[ACC_BITS-1]}});
                    lead = '0;
                    for (int b = 0; b < ACC_BITS; b++) begin
                        if (combined[b]) begin
                            lead = LEAD_BITS'(b + 1);
                        end
                    end
                    check(low[35:18] == term_i[17:0] && low[17:0] == term_q[17:0]
                          && high[35:18] == rounded_i[33:16] && high[17:0] == rounded_q[33:16]
                          && low[41:36] == lead && high[41:36] == lead,
                          $sformatf("subband %0d term %0d read %011h and %011h", subband, t, low, high));
                    terms_checked++;
                end
            end
        end
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            coef_rd_en = 1'b1;
            coef_rd_addr = 8'(address);
            @(negedge clk);
            coef_rd_en = 1'b0;
            repeat (COEF_RD_LATENCY - 1) @(negedge clk);
            check(coef_rd_data == '0, "invalid visible page not read as zero");
            coef_wr_en = 1'b1;
            coef_wr_addr = 8'(address);
            coef_wr_data = {8'hA5, 8'(address), ~8'(address), 8'h3C};
            @(negedge clk);
            coef_wr_en = 1'b0;
        end
        @(negedge clk);
        solver_done = 1'b1;
        @(negedge clk);
        solver_done = 1'b0;
        solver_busy = 1'b0;
    endtask

    // Readout: every word exactly four edges after the edge that samples its request
    localparam int READOUT_CYCLES = 4;
    longint request_cycle [$];
    logic [7:0] request_address [$];
    int words_read = 0;

    always @(negedge clk) begin
        if (request_cycle.size() > 0 && cycle == request_cycle[0] + READOUT_CYCLES) begin
            logic [7:0] address;
            address = request_address.pop_front();
            void'(request_cycle.pop_front());
            check(lnk_rd_valid === 1'b1, "lnk_rd_valid missing four cycles after the request");
            check(lnk_rd_page === 1'b1, "word not from page 1");
            check(lnk_rd_data === {8'hA5, address, ~address, 8'h3C}, $sformatf("readout of %0d gave %08h", address, lnk_rd_data));
            words_read++;
        end else begin
            check(lnk_rd_valid !== 1'b1, "lnk_rd_valid with no request");
        end
    end

    initial begin
        logic [7:0] response [STATUS_BYTES];

        // Reset both domains
        repeat (8) @(negedge ctl_clk);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        repeat (4) @(negedge ctl_clk);
        $display("core_smoke: resets released");

        // Commands: a discarded length, an unknown opcode, then the window
        ctl_send(OP_SET_WINDOW);
        ctl_send(8'h00);
        ctl_send(8'h00);
        ctl_send(8'h77);
        ctl_send(OP_SET_WINDOW);
        ctl_send(8'h00);
        ctl_send(8'(WINDOW));
        ctl_send(OP_SET_LOADING);
        ctl_send(8'h05);
        ctl_status(response);
        check(response[0] == STATUS_CODE, "status response code");
        check(response[1] == 8'h00, $sformatf("idle flags %02h", response[1]));
        check(response[16] == 8'd1, "unknown_opcodes");
        check(response[17] == 8'd1, "discarded_commands");
        $display("core_smoke: command parser checked");

        // Window of beats, the last few dropped while busy
        ctl_send(OP_START);
        repeat (10) @(negedge ctl_clk);
        check(window_open, "window not open after START");
        send_beats();
        for (int b = 0; b < WINDOW; b++) begin
            reference_beat(beats[b]);
        end
        for (int b = 3; b < WINDOW + EXTRA_BEATS; b++) begin
            check(accept_cycle[b] - accept_cycle[b-1] == BEAT_INTERVAL,
                  $sformatf("beat %0d accepted %0d cycles after the previous one", b, accept_cycle[b] - accept_cycle[b-1]));
        end
        $display("core_smoke: %0d beats sent", WINDOW + EXTRA_BEATS);

        // Solve stand-in
        while (!solver_launch) @(negedge clk);
        $display("core_smoke: launch %0d cycles after the last window beat was accepted", cycle - accept_cycle[WINDOW-1]);
        check(solver_loading == 8'h05, "loading code");
        @(negedge clk);
        solver_busy = 1'b1;
        solver_owns = 1'b1;
        solver_run();
        solver_owns = 1'b0;
        $display("core_smoke: %0d accumulator terms checked", terms_checked);

        // Status after the solve
        repeat (4) @(negedge ctl_clk);
        ctl_status(response);
        check(response[1] == 8'h80, $sformatf("flags after solve %02h", response[1]));
        check({response[6], response[7], response[8], response[9]} == SINGULAR, "singular_mask");
        check({response[10], response[11], response[12], response[13]} == ~32'h0000_001F, "empty_mask");
        check({response[14], response[15]} == 16'(EXTRA_BEATS), $sformatf("dropped_beats %0d", {response[14], response[15]}));
        check(response[18] == 8'd1, "solve_count");

        // Swap and read the new page
        ctl_send(OP_SWAP);
        repeat (12) @(negedge ctl_clk);
        check(visible_page == 1'b1, "page did not flip");
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            lnk_rd_req = 1'b1;
            lnk_rd_addr = 8'(address);
            request_cycle.push_back(cycle + 1);
            request_address.push_back(8'(address));
        end
        @(negedge clk);
        lnk_rd_req = 1'b0;
        repeat (10) @(negedge clk);
        check(words_read == 256, $sformatf("%0d words read", words_read));
        $display("core_smoke: %0d coefficient words read", words_read);

        if (errors == 0 && terms_checked > 0) begin
            $display("core_smoke: PASS");
        end else begin
            $display("core_smoke: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("core_smoke: FAIL watchdog");
        $finish;
    end

endmodule
