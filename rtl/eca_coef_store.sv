// Two-page coefficient store

module eca_coef_store
    import eca_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      lnk_rd_req,
    input  logic [COEF_ADDR_BITS-1:0] lnk_rd_addr,
    output logic                      lnk_rd_valid,
    output logic [COEF_BITS-1:0]      lnk_rd_data,
    output logic                      lnk_rd_page,

    input  logic                      coef_rd_en,
    input  logic [COEF_ADDR_BITS-1:0] coef_rd_addr,
    output logic [COEF_BITS-1:0]      coef_rd_data,
    input  logic                      coef_wr_en,
    input  logic [COEF_ADDR_BITS-1:0] coef_wr_addr,
    input  logic [COEF_BITS-1:0]      coef_wr_data,

    input  logic                      swap_arm,
    input  logic                      solve_done,
    output logic                      visible_page,
    output logic [1:0]                page_valid,
    output logic                      swap_waiting
);

    localparam logic [TAP_INDEX_BITS-1:0] TAP_FIRST = '0;
    localparam logic [TAP_INDEX_BITS-1:0] TAP_LAST = TAP_INDEX_BITS'(TAPS - 1);

    logic                      req_q;
    logic [COEF_ADDR_BITS-1:0] addr_q;
    logic                      last_tap_done;
    logic                      flip;
    logic                      read_page;

    logic                      rd_en;
    logic [COEF_ADDR_BITS:0]   rd_addr;
    logic                      rd_page;
    logic                      rd_page_valid;
    logic                      macro_valid;
    logic                      macro_page;
    logic                      macro_page_valid;
    logic                      capture_valid;
    logic                      capture_page;
    logic [COEF_BITS-1:0]      capture_data;
    logic [COEF_BITS-1:0]      readout_rdata;

    logic                      p0_en;
    logic                      p0_we;
    logic [COEF_ADDR_BITS:0]   p0_addr;
    logic [COEF_BITS-1:0]      p0_wdata;
    logic [COEF_BITS-1:0]      p0_rdata;
    logic [COEF_RD_LATENCY-2:0] solver_select;

    // Readout port flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= lnk_rd_req;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= lnk_rd_addr;
    end

    // Flip at a tap-0 request, or when idle after a subband's tap 7
    assign flip = swap_waiting & (req_q ? (addr_q[TAP_INDEX_BITS-1:0] == TAP_FIRST) : last_tap_done);
    assign read_page = visible_page ^ flip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visible_page <= 1'b0;
            swap_waiting <= 1'b0;
            last_tap_done <= 1'b1;
        end else begin
            visible_page <= read_page;
            if (flip) begin
                swap_waiting <= 1'b0;
            end else if (swap_arm) begin
                swap_waiting <= 1'b1;
            end
            if (req_q) begin
                last_tap_done <= (addr_q[TAP_INDEX_BITS-1:0] == TAP_LAST);
            end
        end
    end

    // Mark the back page valid when the solve ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_valid <= 2'b00;
        end else if (solve_done) begin
            page_valid[~visible_page] <= 1'b1;
        end
    end

    // Readout pipeline: address stage, macro, capture, output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            macro_valid <= 1'b0;
            capture_valid <= 1'b0;
            lnk_rd_valid <= 1'b0;
        end else begin
            rd_en <= req_q;
            macro_valid <= rd_en;
            capture_valid <= macro_valid;
            lnk_rd_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        rd_addr <= {read_page, addr_q};
        rd_page <= read_page;
        rd_page_valid <= page_valid[read_page];
        macro_page <= rd_page;
        macro_page_valid <= rd_page_valid;
        capture_page <= macro_page;
        capture_data <= readout_rdata & {COEF_BITS{macro_page_valid}};
        lnk_rd_page <= capture_page;
        lnk_rd_data <= capture_data;
    end

    // Solver port: visible page read, back page write, both through a flop stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_en <= 1'b0;
            p0_we <= 1'b0;
            solver_select <= '0;
        end else begin
            p0_en <= coef_rd_en | coef_wr_en;
            p0_we <= coef_wr_en;
            solver_select[0] <= coef_rd_en & page_valid[visible_page];
            for (int k = 1; k < COEF_RD_LATENCY - 1; k++) begin
                solver_select[k] <= solver_select[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        p0_addr <= coef_wr_en ? {~visible_page, coef_wr_addr} : {visible_page, coef_rd_addr};
        p0_wdata <= coef_wr_data;
        coef_rd_data <= p0_rdata & {COEF_BITS{solver_select[COEF_RD_LATENCY-2]}};
    end

    eca_sram_512x32 u_coef (
        .clk      (clk),
        .p0_en    (p0_en),
        .p0_we    (p0_we),
        .p0_addr  (p0_addr),
        .p0_wdata (p0_wdata),
        .p0_rdata (p0_rdata),
        .p1_en    (rd_en),
        .p1_addr  (rd_addr),
        .p1_rdata (readout_rdata)
    );

    // Port checks
    assert property (@(posedge clk) disable iff (!rst_n) !(coef_rd_en && coef_wr_en));
    assert property (@(posedge clk) disable iff (!rst_n) !(p0_en && p0_we && rd_en && p0_addr == rd_addr));

endmodule
