// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;
    import eca_pkg::*;

    localparam int CASE_WORDS = 3 + SUBBANDS * TERMS + 2 * SUBBANDS * TAPS;
    localparam int MAX_CASES = 8;
    localparam int WATCHDOG = 20000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        launch = 1'b0;
    logic [31:0] valid_mask = '0;
    logic [31:0] sat_mask = '0;
    logic [7:0]  loading = '0;
    logic        busy;
    logic        done;
    logic [31:0] singular_mask;
    logic        acc_rd_en;
    logic [1:0]  acc_rd_lane;
    logic [8:0]  acc_rd_addr;
    logic [63:0] acc_rd_data;
    logic        coef_rd_en;
    logic [7:0]  coef_rd_addr;
    logic [31:0] coef_rd_data;
    logic        coef_wr_en;
    logic [7:0]  coef_wr_addr;
    logic [31:0] coef_wr_data;

    logic [63:0] words [1 + MAX_CASES * CASE_WORDS];
    logic [63:0] terms [SUBBANDS * TERMS];
    logic [31:0] visible [SUBBANDS * TAPS];
    logic [31:0] back [SUBBANDS * TAPS];
    int          writes [SUBBANDS * TAPS];
    int          errors = 0;
    int          cycle = 0;
    int          launch_cycle = 0;
    int          last_write = -1;
    int          done_cycle = -1;

    eca_solver dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .launch        (launch),
        .valid_mask    (valid_mask),
        .sat_mask      (sat_mask),
        .loading       (loading),
        .busy          (busy),
        .done          (done),
        .singular_mask (singular_mask),
        .acc_rd_en     (acc_rd_en),
        .acc_rd_lane   (acc_rd_lane),
        .acc_rd_addr   (acc_rd_addr),
        .acc_rd_data   (acc_rd_data),
        .coef_rd_en    (coef_rd_en),
        .coef_rd_addr  (coef_rd_addr),
        .coef_rd_data  (coef_rd_data),
        .coef_wr_en    (coef_wr_en),
        .coef_wr_addr  (coef_wr_addr),
        .coef_wr_data  (coef_wr_data)
    );

    always #6.1035 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Accumulator reads: data in exactly ACC_RD_LATENCY cycles, garbage otherwise
    logic        acc_pipe_en [ACC_RD_LATENCY];
    logic [10:0] acc_pipe_addr [ACC_RD_LATENCY];

    always @(posedge clk) begin
        acc_pipe_en[0] <= acc_rd_en;
        acc_pipe_addr[0] <= {acc_rd_lane, acc_rd_addr};
        for (int i = 1; i < ACC_RD_LATENCY; i++) begin
            acc_pipe_en[i] <= acc_pipe_en[i-1];
            acc_pipe_addr[i] <= acc_pipe_addr[i-1];
        end
    end

    always @(posedge clk) begin
        if (acc_pipe_en[ACC_RD_LATENCY-2]) begin
            automatic int lane = int'(acc_pipe_addr[ACC_RD_LATENCY-2][10:9]);
            automatic int subband = int'(acc_pipe_addr[ACC_RD_LATENCY-2][8:4]);
            automatic int local_term = int'(acc_pipe_addr[ACC_RD_LATENCY-2][3:0]);
            if (local_term >= TERMS_PER_LANE || lane >= LANES) begin
                $display("ERROR: " , "accumulator read of lane %0d term %0d", lane, local_term);
                errors++;
            end
            acc_rd_data <= terms[subband * TERMS + lane * TERMS_PER_LANE + local_term];
        end else begin
            acc_rd_data <= {$urandom, $urandom};
        end
    end

    // Coefficient store: reads of the visible page, writes of the back page
    logic       coef_pipe_en [COEF_RD_LATENCY];
    logic [7:0] coef_pipe_addr [COEF_RD_LATENCY];

    always @(posedge clk) begin
        coef_pipe_en[0] <= coef_rd_en;
        coef_pipe_addr[0] <= coef_rd_addr;
        for (int i = 1; i < COEF_RD_LATENCY; i++) begin
            coef_pipe_en[i] <= coef_pipe_en[i-1];
            coef_pipe_addr[i] <= coef_pipe_addr[i-1];
        end
    end

    always @(posedge clk) begin
        if (coef_pipe_en[COEF_RD_LATENCY-2]) begin
            coef_rd_data <= visible[coef_pipe_addr[COEF_RD_LATENCY-2]];
        end else begin
            coef_rd_data <= $urandom;
        end
        if (coef_wr_en) begin
            back[coef_wr_addr] <= coef_wr_data;
            writes[coef_wr_addr] <= writes[coef_wr_addr] + 1;
            last_write <= cycle - launch_cycle;
        end
        if (coef_rd_en && coef_wr_en) begin
            $display("ERROR: " , "coefficient read and write in one cycle");
            errors++;
        end
        if (done) begin
            done_cycle <= cycle - launch_cycle;
        end
    end

    // Run one case
    task automatic run_case(input int number, output int cycles);
        int base;
        int case_errors;
        int start;
        logic [31:0] expected_singular;
        logic [31:0] expected_cycles;
        base = 1 + number * CASE_WORDS;
        valid_mask = words[base][63:32];
        sat_mask = words[base][31:0];
        loading = words[base + 1][39:32];
        expected_singular = words[base + 1][31:0];
        expected_cycles = words[base + 2][31:0];
        for (int i = 0; i < SUBBANDS * TERMS; i++) begin
            terms[i] = words[base + 3 + i];
        end
        for (int i = 0; i < SUBBANDS * TAPS; i++) begin
            visible[i] = words[base + 3 + SUBBANDS * TERMS + i][31:0];
            back[i] = 32'hdeadbeef;
            writes[i] = 0;
        end
        last_write = -1;
        done_cycle = -1;

        @(negedge clk);
        launch = 1'b1;
        launch_cycle = cycle;
        @(negedge clk);
        launch = 1'b0;
        if (!busy) begin
            $display("ERROR: " , "busy is low in the cycle after launch");
            errors++;
        end
        start = cycle;
        while (!done && cycle - start < WATCHDOG) begin
            @(negedge clk);
        end
        if (!done) begin
            $display("ERROR: " , "case %0d: no done within %0d cycles", number, WATCHDOG);
            $display("BENCH FAIL");
            $finish;
        end
        @(negedge clk);
        @(negedge clk);
        if (busy) begin
            $display("ERROR: " , "busy still high after done");
            errors++;
        end

        case_errors = 0;
        for (int i = 0; i < SUBBANDS * TAPS; i++) begin
            automatic logic [31:0] expected = words[base + 3 + SUBBANDS * TERMS + SUBBANDS * TAPS + i][31:0];
            if (writes[i] != 1) begin
                $display("ERROR: " , "subband %0d tap %0d written %0d times", i / TAPS, i % TAPS, writes[i]);
                case_errors++;
            end else if (back[i] !== expected) begin
                if (case_errors < 10) begin
                    $display("ERROR: " , "subband %0d tap %0d: %08h, expected %08h", i / TAPS, i % TAPS, back[i], expected);
                end
                case_errors++;
            end
        end
        if (singular_mask !== expected_singular) begin
            $display("ERROR: " , "singular mask %08h, expected %08h", singular_mask, expected_singular);
            case_errors++;
        end
        if (last_write != int'(expected_cycles)) begin
            $display("ERROR: " , "last write at cycle %0d, the schedule model gives %0d", last_write, expected_cycles);
            case_errors++;
        end
        if (done_cycle != last_write + 1) begin
            $display("ERROR: " , "done at cycle %0d, last write at %0d", done_cycle, last_write);
            case_errors++;
        end
        $display("case %0d: valid %08h sat %08h loading %0d singular %08h, last write at cycle %0d, %0d errors",
                 number, valid_mask, sat_mask, loading, singular_mask, last_write, case_errors);
        errors += case_errors;
        cycles = last_write;
    endtask

    initial begin
        int count;
        int cycles;
        string path;
        if (!$value$plusargs("cases=%s", path)) begin
            path = "build/solver_unit/solver_cases.hex";
        end
        $readmemh(path, words);
        count = int'(words[0]);
        if (count < 1 || count > MAX_CASES) begin
            $display("BENCH FAIL: cannot read cases from %s", path);
            $finish;
        end
        $display("solver unit bench: %0d cases from %s", count, path);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int n = 0; n < count; n++) begin
            run_case(n, cycles);
            if (n == 0) begin
                $display("FIGURE solver_cycles %0d", cycles);
            end
            repeat (4) @(negedge clk);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
