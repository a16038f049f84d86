// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int CORE_CHAINS = 8;
    localparam int EXTRA = 160;
    localparam int DEPTH = 8192;

    logic         clk;
    logic         ctl_clk;
    logic [7:0]   core_scan_in;
    logic         ctl_scan_in;
    logic [8:0]   scan_out;
    logic         lnk_rx_ready;
    logic         lnk_rd_valid;
    logic [31:0]  lnk_rd_data;
    logic         lnk_rd_page;
    logic         ctl_rx_ready;
    logic         ctl_tx_valid;
    logic [7:0]   ctl_tx_data;

    int           length [CHAINS];
    int           inverted [CHAINS];
    logic         pattern [CHAINS][DEPTH];
    logic         observed [CHAINS][DEPTH];
    int           core_cycles;
    int           ctl_cycles;
    int           seed;
    int           failures;

    ollerton_eca dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .lnk_rx_valid (1'b0),
        .lnk_rx_ready (lnk_rx_ready),
        .lnk_rx_data  (221'd0),
        .lnk_rd_req   (1'b0),
        .lnk_rd_addr  (8'd0),
        .lnk_rd_valid (lnk_rd_valid),
        .lnk_rd_data  (lnk_rd_data),
        .lnk_rd_page  (lnk_rd_page),
        .ctl_clk      (ctl_clk),
        .ctl_rst_n    (1'b1),
        .ctl_rx_valid (1'b0),
        .ctl_rx_ready (ctl_rx_ready),
        .ctl_rx_data  (8'd0),
        .ctl_tx_valid (ctl_tx_valid),
        .ctl_tx_ready (1'b0),
        .ctl_tx_data  (ctl_tx_data),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      ({ctl_scan_in, core_scan_in}),
        .scan_out     (scan_out)
    );

    // Run both clocks at the 20 MHz shift rate, ctl_clk 15 ns behind clk
    initial begin
        clk = 1'b0;
        forever #25 clk = ~clk;
    end

    initial begin
        ctl_clk = 1'b0;
        #15;
        forever #25 ctl_clk = ~ctl_clk;
    end

    // Drive a bit before each rising edge and sample after it, at the falling edge
    task automatic shift_core();
        for (int k = 0; k < core_cycles; k++) begin
            for (int c = 0; c < CORE_CHAINS; c++) begin
                core_scan_in[c] = pattern[c][k];
            end
            @(posedge clk);
            @(negedge clk);
            for (int c = 0; c < CORE_CHAINS; c++) begin
                observed[c][k] = scan_out[c];
            end
            if (k % 256 == 255) begin
                $display("scan_shift: clk chains shifted %0d of %0d cycles at %0t", k + 1, core_cycles, $time);
                $fflush();
            end
        end
    endtask

    task automatic shift_ctl();
        for (int k = 0; k < ctl_cycles; k++) begin
            ctl_scan_in = pattern[CHAINS-1][k];
            @(posedge ctl_clk);
            @(negedge ctl_clk);
            observed[CHAINS-1][k] = scan_out[CHAINS-1];
        end
        $display("scan_shift: ctl_clk chain shifted %0d cycles at %0t", ctl_cycles, $time);
        $fflush();
    endtask

    // Compare each chain's output with its input delayed by the chain length
    task automatic check_chain(input int c, input int cycles);
        int mismatches;
        int unknown;
        int first_bad;
        int match;
        logic expected;
        mismatches = 0;
        unknown = 0;
        first_bad = -1;
        for (int k = length[c] - 1; k < cycles; k++) begin
            expected = pattern[c][k - length[c] + 1] ^ inverted[c][0];
            if (observed[c][k] !== expected) begin
                mismatches++;
                if (first_bad < 0) begin
                    first_bad = k;
                end
            end
            if (observed[c][k] !== 1'b0 && observed[c][k] !== 1'b1) begin
                unknown++;
            end
        end
        if (mismatches == 0) begin
            $display("scan_shift: chain %0d PASS, %0d flops, %0d bits compared", c, length[c], cycles - length[c] + 1);
            return;
        end
        failures++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits differ (%0d unknown), first at cycle %0d",
                 c, mismatches, cycles - length[c] + 1, unknown, first_bad);

        // Look for the length that the output does show, over the last EXTRA cycles
        match = -1;
        for (int delay = 1; delay <= cycles - EXTRA / 2 && match < 0; delay++) begin
            int differ;
            differ = 0;
            for (int k = cycles - EXTRA / 2; k < cycles; k++) begin
                if (observed[c][k] !== (pattern[c][k - delay + 1] ^ inverted[c][0])) begin
                    differ++;
                end
            end
            if (differ == 0) begin
                match = delay;
            end
        end
        if (match > 0) begin
            $display("scan_shift: chain %0d output behaves as a chain of %0d flops, the netlist has %0d",
                     c, match, length[c]);
        end else begin
            $display("scan_shift: chain %0d output matches the input at no delay", c);
        end
    endtask

    initial begin
        int longest;
        int value;
        int state;

        $timeformat(-9, 0, " ns", 0);

        // Read the lengths that the netlist trace found
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
                $display("scan_shift: FAIL, no +length%0d", c);
                $finish;
            end
            length[c] = value;
            if (!$value$plusargs($sformatf("inverted%0d=%%d", c), value)) begin
                $display("scan_shift: FAIL, no +inverted%0d", c);
                $finish;
            end
            inverted[c] = value;
            if (length[c] < 1 || length[c] + EXTRA > DEPTH) begin
                $display("scan_shift: FAIL, chain %0d length %0d is out of range", c, length[c]);
                $finish;
            end
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        longest = 0;
        for (int c = 0; c < CORE_CHAINS; c++) begin
            if (length[c] > longest) begin
                longest = length[c];
            end
        end
        core_cycles = longest + EXTRA;
        ctl_cycles = length[CHAINS-1] + EXTRA;

        // Fill the patterns from the seed
        state = seed;
        void'($urandom(state));
        for (int c = 0; c < CHAINS; c++) begin
            for (int k = 0; k < DEPTH; k++) begin
                pattern[c][k] = $urandom % 2;
            end
        end

        core_scan_in = '0;
        ctl_scan_in = 1'b0;
        failures = 0;
        $display("scan_shift: shifting %0d clk cycles and %0d ctl_clk cycles, seed %0d", core_cycles, ctl_cycles, seed);
        $fflush();

        fork
            shift_core();
            shift_ctl();
        join

        for (int c = 0; c < CORE_CHAINS; c++) begin
            check_chain(c, core_cycles);
        end
        check_chain(CHAINS - 1, ctl_cycles);

        if (failures == 0) begin
            $display("scan_shift: PASS, %0d chains", CHAINS);
        end else begin
            $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
