// Four-state check after reset

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CLK_PERIOD = 12.207;
    localparam real CTL_PERIOD = 20.0;

    logic         clk;
    logic         rst_n;
    logic         lnk_rx_valid;
    logic         lnk_rx_ready;
    logic [220:0] lnk_rx_data;
    logic         lnk_rd_req;
    logic [7:0]   lnk_rd_addr;
    logic         lnk_rd_valid;
    logic [31:0]  lnk_rd_data;
    logic         lnk_rd_page;
    logic         ctl_clk;
    logic         ctl_rst_n;
    logic         ctl_rx_valid;
    logic         ctl_rx_ready;
    logic [7:0]   ctl_rx_data;
    logic         ctl_tx_valid;
    logic         ctl_tx_ready;
    logic [7:0]   ctl_tx_data;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    real          core_reset_ns;
    real          ctl_reset_ns;
    int           core_cycles;
    int           ctl_cycles;
    bit           checking;
    int           control_errors;
    int           data_errors;
    int           data_unknown;
    int           core_checked;
    int           ctl_checked;
    int           reads_returned;
    int           status_bytes;

    ollerton_eca dut (.*);

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    // Start ctl_clk off the clk grid
    initial begin
        ctl_clk = 1'b0;
        #3.1;
        forever #(CTL_PERIOD / 2) ctl_clk = ~ctl_clk;
    end

    // Check core outputs in the middle of every clk cycle.
    // scan_out is left out: it shows the last flop of each chain, which has no reset, and the
    // interface specification defines it only while scan_en is high.
    always @(negedge clk) begin
        if (checking) begin
            core_checked++;
            if ((^{lnk_rx_ready, lnk_rd_valid, lnk_rd_page}) === 1'bx) begin
                control_errors++;
                if (control_errors <= 10) begin
                    $display("xcheck: FAIL at %0t ns: lnk_rx_ready %b lnk_rd_valid %b lnk_rd_page %b",
                             $time, lnk_rx_ready, lnk_rd_valid, lnk_rd_page);
                end
            end
            if (lnk_rd_valid === 1'b1) begin
                reads_returned++;
                if (lnk_rd_data !== 32'd0) begin
                    data_errors++;
                    $display("xcheck: FAIL at %0t ns: lnk_rd_data %h from an invalid page", $time, lnk_rd_data);
                end
            end else if ((^lnk_rd_data) === 1'bx) begin
                data_unknown++;
            end
        end
    end

    // Check controller outputs in the middle of every ctl_clk cycle
    always @(negedge ctl_clk) begin
        if (checking) begin
            ctl_checked++;
            if ((^{ctl_rx_ready, ctl_tx_valid}) === 1'bx) begin
                control_errors++;
                if (control_errors <= 10) begin
                    $display("xcheck: FAIL at %0t ns: ctl_rx_ready %b ctl_tx_valid %b", $time, ctl_rx_ready, ctl_tx_valid);
                end
            end
            if (ctl_tx_valid === 1'b1) begin
                if ((^ctl_tx_data) === 1'bx) begin
                    data_errors++;
                    $display("xcheck: FAIL at %0t ns: ctl_tx_data %b while ctl_tx_valid is high", $time, ctl_tx_data);
                end
            end else if ((^ctl_tx_data) === 1'bx) begin
                data_unknown++;
            end
        end
    end

    // Stop a run whose handshakes never complete
    initial begin
        #20000;
        $display("xcheck: FAIL, stopped at %0t ns with %0d control errors, %0d reads returned, %0d status bytes",
                 $time, control_errors, reads_returned, status_bytes);
        $finish;
    end

    // Send one command byte
    task automatic send_byte(input logic [7:0] value);
        @(posedge ctl_clk);
        #1;
        ctl_rx_valid = 1'b1;
        ctl_rx_data = value;
        do begin
            @(posedge ctl_clk);
        end while (ctl_rx_ready !== 1'b1);
        #1;
        ctl_rx_valid = 1'b0;
    endtask

    initial begin
        $timeformat(-9, 1, "", 8);
        if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
            core_reset_ns = 80.0;
        end
        if (!$value$plusargs("ctl_reset_ns=%f", ctl_reset_ns)) begin
            ctl_reset_ns = 80.0;
        end
        checking = 1'b0;
        control_errors = 0;
        data_errors = 0;
        data_unknown = 0;
        core_checked = 0;
        ctl_checked = 0;
        reads_returned = 0;
        status_bytes = 0;

        // Hold every input at a known value, resets high
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        lnk_rx_valid = 1'b0;
        lnk_rx_data = '0;
        lnk_rd_req = 1'b0;
        lnk_rd_addr = '0;
        ctl_rx_valid = 1'b0;
        ctl_rx_data = '0;
        ctl_tx_ready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        #57.3;

        // Assert both resets for their minimum low time, ctl_rst_n first
        $display("xcheck: rst_n low for %0.1f ns, ctl_rst_n low for %0.1f ns", core_reset_ns, ctl_reset_ns);
        fork
            if (ctl_reset_ns > 0.0) begin
                ctl_rst_n = 1'b0;
                #(ctl_reset_ns);
                ctl_rst_n = 1'b1;
            end
            begin
                #4.7;
                if (core_reset_ns > 0.0) begin
                    rst_n = 1'b0;
                    #(core_reset_ns);
                    rst_n = 1'b1;
                end
            end
        join
        checking = 1'b1;
        $display("xcheck: resets released at %0t ns, checking every cycle", $time);

        // Let the synchronizers release and idle
        repeat (40) @(posedge clk);

        // Read a few taps of the invalid page, then drop a few beats with no window open
        $display("xcheck: reading taps and sending beats at %0t ns", $time);
        for (int k = 0; k < 12; k++) begin
            @(posedge clk);
            #1;
            lnk_rd_req = (k % 3) != 2;
            lnk_rd_addr = 8'(k * 37);
        end
        @(posedge clk);
        #1;
        lnk_rd_req = 1'b0;
        for (int k = 0; k < 3; k++) begin
            @(posedge clk);
            #1;
            lnk_rx_valid = 1'b1;
            lnk_rx_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            do begin
                @(posedge clk);
            end while (lnk_rx_ready !== 1'b1);
            #1;
            lnk_rx_valid = 1'b0;
        end

        // Ask for status and take the whole response
        $display("xcheck: requesting status at %0t ns", $time);
        send_byte(8'h05);
        fork
            begin
                while (status_bytes < 19) begin
                    @(posedge ctl_clk);
                    if (ctl_tx_valid === 1'b1 && ctl_tx_ready === 1'b1) begin
                        status_bytes++;
                    end
                end
            end
            begin
                repeat (400) @(posedge ctl_clk);
            end
        join_any
        disable fork;
        repeat (20) @(posedge clk);
        checking = 1'b0;

        $display("xcheck: %0d clk and %0d ctl_clk cycles checked, %0d reads returned, %0d status bytes",
                 core_checked, ctl_checked, reads_returned, status_bytes);
        $display("xcheck: data outputs unknown while not valid in %0d cycles (not judged)", data_unknown);
        if (reads_returned != 8 || status_bytes != 19) begin
            $display("xcheck: FAIL, expected 8 reads and 19 status bytes");
            control_errors++;
        end
        if (control_errors == 0 && data_errors == 0) begin
            $display("xcheck: PASS");
        end else begin
            $display("xcheck: FAIL, %0d control and %0d data errors", control_errors, data_errors);
        end
        $finish;
    end

endmodule
