// Solver working set

module eca_workset
  import eca_pkg::*;
(
    input  logic                               clk,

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
    logic [EXP_BITS-1:0]   column_exp [TAPS];
    logic [ENTRY_INDEX_BITS-1:0] root_addr;

    assign root_addr = entry_of(root_row, {1'b0, root_row});

    // Read ports
    assign a_data = entries[a_addr];
    assign b_data = entries[b_addr];
    assign init_data = entries[init_addr];

    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            exponents[row*EXP_BITS +: EXP_BITS] = column_exp[row];
        end
    end

    // Entry writes: loader, normalizer, root unit
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (load_we && load_addr == ENTRY_INDEX_BITS'(e)) begin
                entries[e] <= load_data;
            end else if (result_we && result_addr == ENTRY_INDEX_BITS'(e)) begin
                entries[e] <= result_data;
            end else if (root_we && root_addr == ENTRY_INDEX_BITS'(e)) begin
                entries[e] <= {root_data, {WORK_BITS{1'b0}}};
            end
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
