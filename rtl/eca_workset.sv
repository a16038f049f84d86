// Solver working set

module eca_workset
  import eca_pkg::*;
(
    input  logic                               clk,
    input  logic                               scan_en,

    input  logic [ENTRY_INDEX_BITS-1:0]        a_addr,
    input  logic [ENTRY_INDEX_BITS-1:0]        b_addr,
    input  logic [ENTRY_INDEX_BITS-1:0]        init_addr,
    output logic [ENTRY_BITS-1:0]              a_data,
    output logic [ENTRY_BITS-1:0]              b_data,
    output logic [ENTRY_BITS-1:0]              init_data,
    output logic [TAPS*EXP_BITS-1:0]           exponents,

    input  logic                               result_we,
    input  logic [ENTRY_INDEX_BITS-1:0]        result_addr,
    input  logic [ENTRY_BITS-1:0]              result_data,

    input  logic                               root_we,
    input  logic [TAP_INDEX_BITS-1:0]          root_row,
    input  logic [WORK_BITS-1:0]               root_data,

    input  logic                               load_we,
    input  logic [ENTRY_INDEX_BITS-1:0]        load_addr,
    input  logic [ENTRY_BITS-1:0]              load_data,

    input  logic                               exp_we,
    input  logic [TAP_INDEX_BITS-1:0]          exp_row,
    input  logic [EXP_BITS-1:0]                exp_data,
    input  logic                               exp_clear
);

    logic [ENTRY_BITS-1:0] entries [ENTRIES];
    logic [ENTRIES-1:0]    a_select;
    logic [ENTRIES-1:0]    b_select;
    logic [ENTRIES-1:0]    init_select;
    // Packed, so that synthesis keeps one flop per RTL bit instead of merging rows into wider words
    logic [TAPS-1:0][EXP_BITS-1:0] column_exp;
    logic [ENTRY_INDEX_BITS-1:0] root_addr;

    // Decode the root's entry as the scoreboard does
    assign root_addr = entry_of(root_row, {1'b0, root_row});

    for (genvar row = 0; row < TAPS; row++) begin : g_row
        for (genvar column = row; column <= TAPS; column++) begin : g_column
            localparam logic [ENTRY_INDEX_BITS-1:0] INDEX = entry_of(3'(row), 4'(column));

            logic load_hit;
            logic update_hit;
            logic [ENTRY_BITS-1:0] update_data;
            logic entry_clk;
            logic [ENTRY_BITS-1:0] value;

            // Match the writers. A diagonal takes the root and never a result, any other entry the reverse.
            assign load_hit = load_we && load_addr == INDEX;
            if (column == row) begin : g_diagonal
                assign update_hit = root_we && root_addr == INDEX;
                assign update_data = {root_data, {WORK_BITS{1'b0}}};
            end else begin : g_other
                assign update_hit = result_we && result_addr == INDEX;
                assign update_data = result_data;
            end

            // Clock the entry only when it is written, so it needs no hold path
            eca_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load_hit || update_hit),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // Let a load win over an update of the same entry
            always_ff @(posedge entry_clk) begin
                value <= load_hit ? load_data : update_data;
            end

            assign entries[INDEX] = value;

            // Decode the read ports. Port a never reads a diagonal, and init never reads row 0
            // between the diagonal and column TAPS, so those entries are left off their ports.
            assign a_select[INDEX] = column != row && a_addr == INDEX;
            assign b_select[INDEX] = b_addr == INDEX;
            assign init_select[INDEX] = (row != 0 || column == 0 || column == TAPS) && init_addr == INDEX;
        end
    end

    // Read ports
    always_comb begin
        a_data = '0;
        b_data = '0;
        init_data = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            a_data |= entries[entry] & {ENTRY_BITS{a_select[entry]}};
            b_data |= entries[entry] & {ENTRY_BITS{b_select[entry]}};
            init_data |= entries[entry] & {ENTRY_BITS{init_select[entry]}};
        end
    end

    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            exponents[row*EXP_BITS +: EXP_BITS] = column_exp[row];
        end
    end

    // Column exponents
    always_ff @(posedge clk) begin
        for (int row = 0; row < TAPS; row++) begin
            if (exp_clear) begin
                column_exp[row] <= '0;
            end else if (exp_we && exp_row == TAP_INDEX_BITS'(row)) begin
                column_exp[row] <= exp_data;
            end
        end
    end

endmodule
