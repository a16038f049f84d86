// Command and status crossing testbench

`timescale 1ns / 1fs

module ctl_cdc_tb;
    import eca_pkg::*;

    localparam realtime CLK_PERIOD = 12.207;
    localparam realtime CTL_PERIOD = 20.0;
    localparam realtime RESET_LOW = 80.0;
    localparam int SHOWN_FAILURES = 60;

    string test;
    int failures = 0;

    logic clk = 1'b0;
    logic ctl_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ctl_rst_n = 1'b1;

    // Clocks
    // clk edges fall on whole multiples of 0.5 ps and ctl_clk edges 0.25 ps
    // off them, so the two clocks never share an edge time.
    initial begin
        #3.1;
        forever begin
            clk = 1'b1;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
            #(CLK_PERIOD / 2.0);
        end
    end

    initial begin
        #7.00025;
        forever begin
            ctl_clk = 1'b1;
            #(CTL_PERIOD / 2.0);
            ctl_clk = 1'b0;
            #(CTL_PERIOD / 2.0);
        end
    end

    // Resets and flags, wired as in the top level
    logic core_rst_n;
    logic ctl_rst_n_sync;
    logic core_rst_n_ctl;
    logic ctl_rst_n_core;
    logic core_up_ctl;
    logic ctl_up_core;

    eca_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    eca_reset_sync u_ctl_reset_sync (
        .clk       (ctl_clk),
        .rst_n_in  (ctl_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ctl_rst_n_sync)
    );

    eca_reset_sync u_core_reset_ctl_sync (
        .clk       (ctl_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n_ctl)
    );

    eca_reset_sync u_ctl_reset_core_sync (
        .clk       (clk),
        .rst_n_in  (ctl_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ctl_rst_n_core)
    );

    eca_sync u_core_up_ctl_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n_sync),
        .d     (core_rst_n_ctl),
        .q     (core_up_ctl)
    );

    eca_sync u_ctl_up_core_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (ctl_rst_n_core),
        .q     (ctl_up_core)
    );

    // Crossing under test
    logic                   cmd_send = 1'b0;
    logic [CMD_BITS-1:0]    cmd_word = '0;
    logic                   cmd_busy;
    logic                   core_cmd_valid;
    logic [CMD_BITS-1:0]    core_cmd_word;
    logic [STATUS_BITS-1:0] status_word;
    logic [STATUS_BITS-1:0] status_copy;
    logic                   status_update;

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

    task automatic fail(input string message);
        failures++;
        if (failures <= SHOWN_FAILURES) begin
            $display("FAIL %s at %0.3f ns: %s", test, $realtime, message);
        end
    endtask

    realtime clk_edge_time = 0.0;

    always @(posedge clk) begin
        clk_edge_time = $realtime;
    end

    // Status snapshots, a new one offered at every clk edge
    // Each word is built from its index with a fixed nonzero tail, so a cleared
    // or partly cleared copy never decodes as a snapshot.
    logic [31:0] snapshot = '0;

    function automatic logic [STATUS_BITS-1:0] snapshot_word(input logic [31:0] index);
        return {index, ~index, index ^ 32'hA5C3_5A3C, ~index ^ 32'h0FF0_3CC3, 15'h4D2B};
    endfunction

    function automatic bit offered(input logic [STATUS_BITS-1:0] word);
        logic [31:0] index;
        index = word[STATUS_BITS-1 -: 32];
        return (word === snapshot_word(index)) && (index <= snapshot);
    endfunction

    always @(negedge clk) begin
        snapshot <= snapshot + 1;
    end

    assign status_word = snapshot_word(snapshot);

    // Command hand-overs and the held command word
    logic [CMD_BITS-1:0] pending [$];
    logic [CMD_BITS-1:0] command_sent = '0;
    bit                  command_window = 1'b0;
    bit                  command_quiet = 1'b0;
    realtime             command_start = 0.0;
    int                  commands_taken = 0;
    int                  commands_changed = 0;

    always @(posedge ctl_clk) begin
        if (ctl_rst_n_sync && core_up_ctl && cmd_send && !cmd_busy) begin
            command_window = 1'b1;
            command_start = $realtime;
            command_sent = cmd_word;
            pending.push_back(cmd_word);
        end
    end

    // End the window when the acknowledgement returns or the core half stops
    always @(negedge cmd_busy) begin
        if (ctl_rst_n_sync) begin
            command_window = 1'b0;
        end
    end

    always @(negedge ctl_up_core or negedge core_rst_n) begin
        command_window = 1'b0;
    end

    // Let the controller half withdraw its word at a core reset
    always @(negedge core_up_ctl) begin
        if (ctl_rst_n_sync) begin
            command_window = 1'b0;
        end
    end

    always @(u_ctl_cdc.cmd_hold) begin
        if (command_window && $realtime > command_start) begin
            fail($sformatf("cmd_hold changed to %05h %0.3f ns after the hand-over of %05h started, before its acknowledgement returned and while the core half still captures",
                           u_ctl_cdc.cmd_hold, $realtime - command_start, command_sent));
        end
    end

    // Check every command that the core takes
    always @(posedge clk) begin
        logic [CMD_BITS-1:0] expected;
        if (core_rst_n && core_cmd_valid) begin
            if (command_quiet) begin
                fail($sformatf("core_cmd_valid with word %05h after a controller reset with no hand-over in flight",
                               core_cmd_word));
            end else if (pending.size() == 0) begin
                fail($sformatf("core_cmd_valid with word %05h and no command outstanding", core_cmd_word));
            end else begin
                expected = pending.pop_front();
                if (core_cmd_word !== expected) begin
                    commands_changed++;
                    fail($sformatf("core took word %05h for the command %05h that was sent", core_cmd_word, expected));
                end else begin
                    commands_taken++;
                end
            end
        end
    end

    // Status hand-overs and the held status word
    event    status_loaded;
    event    status_captured;
    bit      status_window = 1'b0;
    realtime status_load_time = 0.0;
    int      updates_since_up = 0;
    bit      update_seen = 1'b0;
    logic [31:0] last_update = '0;

    always @(u_ctl_cdc.status_hold) begin
        if (status_window && $realtime > status_load_time) begin
            fail($sformatf("status_hold changed %0.3f ns after its load, before the controller half captured it and while that half still captures",
                           $realtime - status_load_time));
        end else if (!status_window && $realtime == clk_edge_time && ctl_up_core && offered(u_ctl_cdc.status_hold)) begin
            status_window = 1'b1;
            status_load_time = $realtime;
            ->status_loaded;
        end
    end

    // End the window at the capture or when the controller half stops
    realtime update_time = 0.0;

    always @(posedge status_update) begin
        update_time = $realtime;
        status_window = 1'b0;
        updates_since_up++;
        ->status_captured;
    end

    // Count captures from the edge at which the controller half sees the core up
    always @(posedge core_up_ctl) begin
        updates_since_up = 0;
    end

    always @(negedge core_up_ctl or negedge ctl_rst_n_sync) begin
        status_window = 1'b0;
    end

    // Let the core half withdraw its word at a controller reset
    always @(negedge ctl_up_core) begin
        if (core_rst_n) begin
            status_window = 1'b0;
        end
    end

    // Check every status update and hold off any until a fresh snapshot
    bit          status_fence = 1'b0;
    realtime     fence_time = 0.0;
    bit          fence_set = 1'b0;
    logic [31:0] fence_index = '0;

    always @(posedge clk) begin
        if (status_fence && !fence_set && core_rst_n && ctl_up_core) begin
            fence_set = 1'b1;
            fence_index = snapshot;
        end
    end

    always @(posedge ctl_clk) begin
        logic [31:0] index;
        if (ctl_rst_n_sync && status_update) begin
            index = status_copy[STATUS_BITS-1 -: 32];
            if (!offered(status_copy)) begin
                fail($sformatf("status_update with copy %036h, which is no snapshot that was offered", status_copy));
            end else begin
                if (update_seen && index <= last_update) begin
                    fail($sformatf("status_update repeats snapshot %0d after snapshot %0d", index, last_update));
                end
                if (status_fence && update_time > fence_time && (!fence_set || index < fence_index)) begin
                    fail($sformatf("status_update with snapshot %0d, offered before the core reset, after no hand-over was in flight at the reset",
                                   index));
                end else if (status_fence && update_time > fence_time) begin
                    status_fence = 1'b0;
                end
                last_update = index;
                update_seen = 1'b1;
            end
        end
    end

    // Reset pulses
    // The controller reset records which bits of the held command word it
    // changes, so that the partial clear below forces only what the reset
    // itself does to the RTL under test.
    logic [CMD_BITS-1:0] reset_changed = '0;
    logic [CMD_BITS-1:0] reset_value = '0;

    task automatic ctl_reset(input realtime low_time);
        logic [CMD_BITS-1:0] held;
        held = u_ctl_cdc.cmd_hold;
        ctl_rst_n = 1'b0;
        #0.001;
        reset_changed |= held ^ u_ctl_cdc.cmd_hold;
        reset_value = u_ctl_cdc.cmd_hold;
        #(low_time - 0.001);
        ctl_rst_n = 1'b1;
    endtask

    task automatic core_reset(input realtime low_time, input bit fence);
        rst_n = 1'b0;
        if (fence) begin
            status_fence = 1'b1;
            fence_time = $realtime;
            fence_set = 1'b0;
        end
        #(low_time);
        rst_n = 1'b1;
    endtask

    // Late flag model
    // A reset that falls just before an edge can reach the toggle's
    // synchronizer in time for that edge and the flag's one edge later (path
    // skew, or a first stage that resolves to its old value). Hold the flag's
    // first stage at 1 through the next two edges to give that order. It is
    // forced to 0 for a moment before the release so that it reads 0 however
    // the simulator treats a released variable.
    task automatic late_flag_core();
        force u_ctl_up_core_sync.stage1 = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        force u_ctl_up_core_sync.stage1 = 1'b0;
        #0.1;
        release u_ctl_up_core_sync.stage1;
    endtask

    task automatic late_flag_ctl();
        force u_core_up_ctl_sync.stage1 = 1'b1;
        repeat (2) @(posedge ctl_clk);
        #0.1;
        force u_core_up_ctl_sync.stage1 = 1'b0;
        #0.1;
        release u_core_up_ctl_sync.stage1;
    endtask

    task automatic wait_up();
        wait (core_rst_n && ctl_rst_n_sync && core_up_ctl && ctl_up_core);
    endtask

    // Offer a command as the controller port does, returning the load edge
    task automatic offer_command(input logic [CMD_BITS-1:0] word, output realtime start);
        @(negedge ctl_clk);
        while (cmd_busy || !core_up_ctl) begin
            @(negedge ctl_clk);
        end
        cmd_word = word;
        cmd_send = 1'b1;
        @(posedge ctl_clk);
        start = $realtime;
        fork
            begin
                @(negedge ctl_clk);
                cmd_send = 1'b0;
            end
        join_none
    endtask

    task automatic complete_command(input logic [CMD_BITS-1:0] word);
        realtime start;
        offer_command(word, start);
        #(CTL_PERIOD);
        wait (!cmd_busy && pending.size() == 0);
    endtask

    function automatic logic [CMD_BITS-1:0] command_of(input int number);
        logic [CMD_KIND_BITS-1:0] kinds [5] = '{CMD_START, CMD_SET_WINDOW, CMD_SET_LOADING, CMD_SWAP, CMD_UNKNOWN};
        logic [CMD_KIND_BITS-1:0] kind;
        logic [CMD_PAYLOAD_BITS-1:0] payload;
        kind = kinds[number % 5];
        payload = (kind == CMD_SET_WINDOW || kind == CMD_SET_LOADING) ? CMD_PAYLOAD_BITS'($urandom_range(1, 65535)) : '0;
        return {kind, payload};
    endfunction

    // 1: controller reset during a command hand-over
    task automatic run_cmd_hold_ctl_reset();
        realtime start;
        realtime latency;
        int capture_edge;
        int points;
        int taken;
        int lost;
        int changed;
        int earlier;
        bit partial;
        string outcome;

        // Time one hand-over with no reset
        offer_command({CMD_SET_WINDOW, 16'h1234}, start);
        capture_edge = 0;
        do begin
            @(posedge clk);
            capture_edge++;
        end while (!core_cmd_valid && capture_edge < 20);
        capture_edge--;
        wait (!cmd_busy);
        latency = $realtime - start;
        $display("%s: undisturbed hand-over taken at clk edge %0d after its start, acknowledged after %0.3f ns",
                 test, capture_edge, latency);
        if (commands_taken != 1) begin
            fail("the undisturbed hand-over was not taken");
        end

        // Sweep the fall over the hand-over
        points = 24;
        taken = 0;
        lost = 0;
        for (int point = 0; point < points; point++) begin
            realtime offset;
            wait_up();
            #(7.0 * CTL_PERIOD);
            earlier = commands_taken + commands_changed;
            offset = 0.5 + point * (latency - 1.0) / (points - 1);
            offer_command(command_of(point), start);
            #(offset);
            ctl_reset(RESET_LOW + (point * 13) % 41);
            wait_up();
            #(15.0 * CTL_PERIOD);
            if (commands_taken + commands_changed > earlier) begin
                taken++;
                outcome = "taken";
            end else begin
                lost++;
                outcome = "lost";
                pending.delete();
            end
            $display("%s: point %0d, ctl_rst_n fell %0.3f ns after the start of %05h: %s",
                     test, point, offset, command_sent, outcome);
        end

        // Partial clear at the capture edge
        // Only a bit that the controller reset was seen to change is forced,
        // to the value the reset gives it: the reset's clear reaching kind bit
        // 0 before the capture edge and the other bits after it.
        partial = reset_changed[CMD_PAYLOAD_BITS];
        changed = commands_changed;
        wait_up();
        #(7.0 * CTL_PERIOD);
        earlier = commands_taken;
        offer_command({CMD_START, {CMD_PAYLOAD_BITS{1'b0}}}, start);
        repeat (capture_edge - 1) @(posedge clk);
        #(CLK_PERIOD - 0.3);
        if (partial && reset_value[CMD_PAYLOAD_BITS]) begin
            force u_ctl_cdc.cmd_hold[CMD_PAYLOAD_BITS] = 1'b1;
        end else if (partial) begin
            force u_ctl_cdc.cmd_hold[CMD_PAYLOAD_BITS] = 1'b0;
        end
        #0.6;
        fork
            ctl_reset(RESET_LOW);
            begin
                #1.0;
                release u_ctl_cdc.cmd_hold[CMD_PAYLOAD_BITS];
            end
        join
        wait_up();
        #(15.0 * CTL_PERIOD);
        if (commands_changed > changed) begin
            outcome = "taken changed";
        end else if (commands_taken > earlier) begin
            outcome = "taken whole";
        end else begin
            outcome = "lost";
        end
        pending.delete();
        if (partial) begin
            $display("%s: partial clear point, ctl_rst_n fell 0.3 ns after the capture edge, kind bit 0 of cmd_hold cleared 0.3 ns before it: %s",
                     test, outcome);
        end else begin
            $display("%s: partial clear point, ctl_rst_n fell 0.3 ns after the capture edge, no bit forced because the controller reset leaves cmd_hold as it is: %s",
                     test, outcome);
        end
        $display("%s: %0d of %0d swept hand-overs taken whole, %0d lost whole, %0d taken changed",
                 test, taken - changed, points, lost, changed);
    endtask

    // 2: core reset during a status hand-over
    task automatic run_status_hold_core_reset();
        int points;
        points = 24;
        for (int point = 0; point < points; point++) begin
            realtime offset;
            wait_up();
            #(10.0 * CTL_PERIOD);
            offset = 0.5 + point * 2.5;
            @(status_loaded);
            #(offset);
            core_reset(RESET_LOW + (point * 11) % 41, 1'b0);
            wait_up();
            #(15.0 * CTL_PERIOD);
            $display("%s: point %0d, rst_n fell %0.3f ns after a status load, last update snapshot %0d",
                     test, point, offset, last_update);
        end
    endtask

    // 3, 4: controller reset with no command in flight
    task automatic run_cmd_idle_ctl_reset(input bit odd);
        realtime before_edge [8] = '{0.2, 0.7, 2.0, 4.0, 6.0, 8.0, 10.0, 11.5};
        int point;
        point = 0;
        for (int late = 0; late < 2; late++) begin
            for (int phase = 0; phase < (late ? 2 : 8); phase++) begin
                int count;
                int earlier;
                string model;
                string outcome;
                model = late ? ", late flag" : "";
                count = odd ? 1 + 2 * (point % 3) : 2 * (point % 3);
                wait_up();
                #(5.0 * CTL_PERIOD);
                for (int number = 0; number < count; number++) begin
                    complete_command(command_of(number + point));
                end
                #(5.0 * CTL_PERIOD);
                if (cmd_busy || pending.size() != 0) begin
                    fail("a command was still in flight before the controller reset");
                end
                earlier = failures;
                command_quiet = 1'b1;
                @(posedge clk);
                #(CLK_PERIOD - before_edge[phase]);
                fork
                    ctl_reset(RESET_LOW);
                    if (late) late_flag_core();
                join
                wait_up();
                #2000.0;
                command_quiet = 1'b0;
                outcome = failures > earlier ? "a command taken" : "no command taken up to 2 us after the release";
                $display("%s: point %0d, %0d commands, ctl_rst_n fell %0.3f ns before a clk edge%s: %s",
                         test, point, count, before_edge[phase], model, outcome);
                point++;
            end
        end
    endtask

    // 5: core reset with no status hand-over in flight
    task automatic run_status_toggle_core_reset();
        realtime before_edge [6] = '{0.2, 0.7, 3.0, 7.0, 12.0, 17.0};
        int point;
        point = 0;
        for (int late = 0; late < 2; late++) begin
            for (int phase = 0; phase < (late ? 2 : 6); phase++) begin
                for (int parity = 1; parity >= 0; parity--) begin
                    string model;
                    string kind;
                    model = late ? ", late flag" : "";
                    kind = parity ? "odd" : "even";
                    wait_up();
                    #(10.0 * CTL_PERIOD);
                    do begin
                        @(status_captured);
                    end while (updates_since_up % 2 != parity);
                    #(CTL_PERIOD - before_edge[phase]);
                    if (status_window) begin
                        fail("a status hand-over was in flight at the core reset");
                    end
                    fork
                        core_reset(RESET_LOW, 1'b1);
                        if (late) late_flag_ctl();
                    join
                    wait_up();
                    #(30.0 * CTL_PERIOD);
                    if (status_fence) begin
                        fail("no status_update with a snapshot loaded after the core reset");
                        status_fence = 1'b0;
                    end
                    $display("%s: point %0d, %s snapshots, rst_n fell %0.3f ns before a ctl_clk edge%s, first update after it snapshot %0d (loaded from %0d)",
                             test, point, kind, before_edge[phase], model,
                             last_update, fence_index);
                    point++;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "";
        end
        if (STATUS_BITS != 143) begin
            $fatal(1, "snapshot words are built for 143 status bits, not %0d", STATUS_BITS);
        end

        // Start both domains from reset
        #1.0;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        #150.0;
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        wait_up();
        #(10.0 * CTL_PERIOD);
        $display("%s: both domains out of reset at %0.3f ns", test, $realtime);

        case (test)
            "cmd_hold_ctl_reset": run_cmd_hold_ctl_reset();
            "status_hold_core_reset": run_status_hold_core_reset();
            "cmd_idle_ctl_reset_odd": run_cmd_idle_ctl_reset(1'b1);
            "cmd_idle_ctl_reset_even": run_cmd_idle_ctl_reset(1'b0);
            "status_toggle_core_reset": run_status_toggle_core_reset();
            default: fail($sformatf("no test named '%s'", test));
        endcase

        if (failures > SHOWN_FAILURES) begin
            $display("%s: %0d more failures not shown", test, failures - SHOWN_FAILURES);
        end
        $display("%s: %s", test, failures == 0 ? "PASS" : $sformatf("FAIL (%0d)", failures));
        $finish;
    end

    initial begin
        #2000000.0;
        fail("timed out");
        $display("%s: FAIL (%0d)", test, failures);
        $finish;
    end

endmodule
