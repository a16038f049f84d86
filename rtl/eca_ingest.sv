// Regressor ingest

module eca_ingest
    import eca_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,

    input  logic                            lnk_rx_valid,
    output logic                            lnk_rx_ready,
    input  logic [BEAT_BITS-1:0]            lnk_rx_data,

    input  logic                            window_open,
    input  logic                            window_clear,
    output logic                            beat_new,
    output logic                            idle,
    output logic [SUBBANDS-1:0]             subband_valid,

    output logic                            broadcast_valid,
    output logic [BROADCAST_INDEX_BITS-1:0] broadcast_index,
    output logic [BROADCAST_BITS-1:0]       broadcast_word
);

    localparam int SLOT_BITS = 4;
    localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(BEAT_INTERVAL - 1);
    localparam logic [SLOT_BITS-1:0] SLOT_HEADER = SLOT_BITS'(HEADER_INDEX);

    logic                  ready_q;
    logic                  accept;

    logic [BEAT_BITS-1:0]  port_data;
    logic                  port_full;
    logic                  port_keep;
    logic                  port_keep_now;
    logic                  port_full_next;

    logic [BEAT_BITS-1:0]  hold_data;
    logic                  hold_full;
    logic                  hold_keep;
    logic                  hold_full_next;
    logic [SLOT_BITS-1:0]  slot;
    logic                  slot_end;
    logic                  move;

    logic [SUBBAND_BITS-1:0] hold_subband;
    logic                  dispatch_header;
    logic                  first;
    logic [BROADCAST_BITS-1:0] word_next;

    assign accept = lnk_rx_valid & ready_q;

    // Classify a new beat against the window in the cycle after it lands
    assign port_keep_now = beat_new ? window_open : port_keep;

    // Free the holding register at the end of its slot
    assign slot_end = hold_full & (slot == SLOT_LAST);
    assign move = port_full & (~hold_full | slot_end);

    // Count both entries after this edge, this cycle's transfer included
    assign port_full_next = accept | (port_full & ~move);
    assign hold_full_next = move | (hold_full & ~slot_end);

    // Ready and port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            port_full <= 1'b0;
            port_keep <= 1'b0;
            beat_new <= 1'b0;
        end else begin
            ready_q <= ~(port_full_next & hold_full_next);
            port_full <= port_full_next;
            port_keep <= port_keep_now;
            beat_new <= accept;
        end
    end

    // Load the port register whenever ready, since the entry is then free or leaving
    always_ff @(posedge clk) begin
        if (ready_q) begin
            port_data <= lnk_rx_data;
        end
    end

    assign lnk_rx_ready = ready_q;

    // Holding register and slot counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
            hold_keep <= 1'b0;
            slot <= '0;
        end else begin
            hold_full <= hold_full_next;
            if (move) begin
                hold_keep <= port_keep_now;
                slot <= '0;
            end else if (hold_full && !slot_end) begin
                slot <= slot + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            hold_data <= port_data;
        end
    end

    // First beat of each subband in the window
    assign hold_subband = hold_data[BEAT_BITS-1 -: SUBBAND_BITS];
    assign dispatch_header = hold_full & hold_keep & (slot == SLOT_HEADER);
    assign first = ~subband_valid[hold_subband];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subband_valid <= '0;
        end else if (window_clear) begin
            subband_valid <= '0;
        end else if (dispatch_header) begin
            subband_valid[hold_subband] <= 1'b1;
        end
    end

    // Stream the kept beat to the lanes, one complex sample per cycle then the header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_valid <= 1'b0;
            broadcast_index <= '0;
        end else begin
            broadcast_valid <= hold_full & hold_keep & (slot <= SLOT_HEADER);
            broadcast_index <= slot;
        end
    end

    always_comb begin
        word_next = BROADCAST_BITS'({first, hold_subband});
        for (int s = 0; s < BEAT_SAMPLES; s++) begin
            if (slot == SLOT_BITS'(s)) begin
                word_next = hold_data[COMPLEX_BITS * s +: COMPLEX_BITS];
            end
        end
    end

    always_ff @(posedge clk) begin
        broadcast_word <= word_next;
    end

    // Busy while a kept beat is anywhere in the two entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~(beat_new | (port_full & port_keep) | (hold_full & hold_keep));
        end
    end

endmodule
