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
    logic        bus_read_valid;
    logic [1:0]  bus_read_lane;
    logic [8:0]  bus_read_address;
    logic [5:0]  bus_read_shift;
    logic        bus_write_valid;
    logic [1:0]  bus_write_lane;
    logic [8:0]  bus_write_address;
    logic [35:0] bus_write_data;
    logic [41:0] bus_return;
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
        .bus_read_valid    (bus_read_valid),
        .bus_read_lane     (bus_read_lane),
        .bus_read_address  (bus_read_address),
        .bus_read_shift    (bus_read_shift),
        .bus_write_valid   (bus_write_valid),
        .bus_write_lane    (bus_write_lane),
        .bus_write_address (bus_write_address),
        .bus_write_data    (bus_write_data),
        .bus_return        (bus_return),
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

    // Lanes as the interface specification gives them: an input register, the macros
    // (a write sampled at one edge is seen by a read sampled at the next), a capture
    // register, the normalizer's two stages and an output register. Unread lanes return zeros.
    logic [31:0] memory_i [LANES][512];
    logic [31:0] memory_q [LANES][512];
    int          written_at [LANES][512];
    logic        read_in [LANES];
    logic [8:0]  read_in_address;
    logic [5:0]  read_in_shift;
    logic        write_in [LANES];
    logic [8:0]  write_in_address;
    logic [35:0] write_in_data;
    logic        sampled [LANES];
    logic [31:0] sampled_i [LANES];
    logic [31:0] sampled_q [LANES];
    logic [5:0]  sampled_shift;
    logic        captured [LANES];
    logic [31:0] captured_i [LANES];
    logic [31:0] captured_q [LANES];
    logic [5:0]  captured_shift;
    logic [41:0] normalized [LANES];
    logic [41:0] lane_out [LANES];
    int          same_cycle_pairs = 0;
    int          rewritten_reads = 0;
    int          nearest_reread = 1000000;
    int          tight_rereads = 0;

    // Normalize one part: round(t x 2^(17 - shift)) half up, wrapped to 18 bits
    function automatic logic [17:0] normalize(input logic [31:0] word, input logic [5:0] shift);
        longint value;
        int amount;
        value = longint'($signed(word));
        amount = int'(shift) - 17;
        if (amount > 0) begin
            value = (value + (longint'(1) <<< (amount - 1))) >>> amount;
        end else begin
            value = value <<< -amount;
        end
        return value[17:0];
    endfunction

    function automatic logic [5:0] leading(input logic [31:0] i, input logic [31:0] q);
        logic [31:0] combined;
        combined = (i[31] ? ~i : i) | (q[31] ? ~q : q);
        for (int b = 31; b >= 0; b--) begin
            if (combined[b]) begin
                return 6'(b + 1);
            end
        end
        return 6'd0;
    endfunction

    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            // Input registers
            read_in[l] <= bus_read_valid && bus_read_lane == 2'(l);
            write_in[l] <= bus_write_valid && bus_write_lane == 2'(l);

            // Macros: reads sample the old word, then writes land
            sampled[l] <= read_in[l];
            if (read_in[l]) begin
                sampled_i[l] <= memory_i[l][read_in_address];
                sampled_q[l] <= memory_q[l][read_in_address];
                if (write_in[l] && write_in_address == read_in_address) begin
                    $display("ERROR: " , "lane %0d reads and writes address %03h in one cycle", l, read_in_address);
                    errors++;
                end
                if (write_in[l]) begin
                    same_cycle_pairs++;
                end
                if (written_at[l][read_in_address] >= 0) begin
                    if (read_in_shift != 6'd17) begin
                        $display("ERROR: " , "lane %0d term %03h read raw after the solver wrote it", l, read_in_address);
                        errors++;
                    end
                    rewritten_reads++;
                    if (cycle - written_at[l][read_in_address] < nearest_reread) begin
                        nearest_reread = cycle - written_at[l][read_in_address];
                    end
                    if (cycle - written_at[l][read_in_address] <= 2) begin
                        tight_rereads++;
                    end
                end
            end
            if (write_in[l]) begin
                memory_i[l][write_in_address] <= {{14{write_in_data[35]}}, write_in_data[35:18]};
                memory_q[l][write_in_address] <= {{14{write_in_data[17]}}, write_in_data[17:0]};
                written_at[l][write_in_address] <= cycle;
            end

            // Capture, normalizer, output register
            captured[l] <= sampled[l];
            captured_i[l] <= sampled_i[l];
            captured_q[l] <= sampled_q[l];
            normalized[l] <= captured[l] ? {leading(captured_i[l], captured_q[l]), normalize(captured_i[l], captured_shift),
                                            normalize(captured_q[l], captured_shift)} : '0;
            lane_out[l] <= normalized[l];
        end
        read_in_address <= bus_read_address;
        read_in_shift <= bus_read_shift;
        write_in_address <= bus_write_address;
        write_in_data <= bus_write_data;
        sampled_shift <= read_in_shift;
        captured_shift <= sampled_shift;
    end

    always_comb begin
        bus_return = '0;
        for (int l = 0; l < LANES; l++) begin
            bus_return = bus_return | lane_out[l];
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
        for (int l = 0; l < LANES; l++) begin
            for (int a = 0; a < 512; a++) begin
                memory_i[l][a] = $urandom;
                memory_q[l][a] = $urandom;
                written_at[l][a] = -1;
            end
        end
        for (int subband = 0; subband < SUBBANDS; subband++) begin
            for (int t = 0; t < TERMS; t++) begin
                memory_i[t / TERMS_PER_LANE][subband * 16 + t % TERMS_PER_LANE] = terms[subband * TERMS + t][63:32];
                memory_q[t / TERMS_PER_LANE][subband * 16 + t % TERMS_PER_LANE] = terms[subband * TERMS + t][31:0];
            end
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

        // Hazards that the bench must have met
        $display("cover: %0d cycles with a port-1 read and a port-0 write of one lane", same_cycle_pairs);
        $display("cover: %0d reads of entries written in place, %0d of them within two cycles of the write, nearest %0d",
                 rewritten_reads, tight_rereads, nearest_reread);
        if (same_cycle_pairs == 0 || rewritten_reads == 0 || nearest_reread > 1) begin
            $display("ERROR: " , "the hazards of the in-place solve were not all met");
            errors++;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
