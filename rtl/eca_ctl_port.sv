// Controller packet port

module eca_ctl_port
    import eca_pkg::*;
(
    input  logic                   ctl_clk,
    input  logic                   ctl_rst_n,
    input  logic                   core_run_ctl,
    input  logic                   core_up_ctl,

    input  logic                   ctl_rx_valid,
    output logic                   ctl_rx_ready,
    input  logic [7:0]             ctl_rx_data,

    output logic                   ctl_tx_valid,
    input  logic                   ctl_tx_ready,
    output logic [7:0]             ctl_tx_data,

    output logic                   cmd_send,
    output logic [CMD_BITS-1:0]    cmd_word,
    input  logic                   cmd_busy,

    input  logic [STATUS_BITS-1:0] status_copy,
    input  logic                   status_update
);

    localparam int RESPONSE_BITS = 8 * (STATUS_BYTES - 1);
    localparam logic [4:0] RESPONSE_LAST = 5'(STATUS_BYTES - 1);
    localparam logic [1:0] FRESH_SNAPSHOTS = 2'd2;

    logic                        rx_ready_q;
    logic                        rx_valid_q;
    logic [7:0]                  rx_data_q;

    logic [1:0]                  remaining;
    logic [1:0]                  remaining_next;
    logic [CMD_KIND_BITS-1:0]    kind;
    logic [CMD_KIND_BITS-1:0]    kind_next;
    logic [7:0]                  payload_high;
    logic                        status_now;

    logic                        status_pending;
    logic                        status_pending_next;
    logic [1:0]                  fresh_wait;
    logic                        reset_answer;
    logic                        reset_seen;
    logic                        response_start;

    logic                        tx_active;
    logic                        tx_sent;
    logic [4:0]                  tx_remaining;
    logic [RESPONSE_BITS-1:0]    response;

    // Receive port flops, one bubble after every byte. ctl_rx_ready changes
    // only at ctl_clk edges: the core reset reaches it through core_run_ctl,
    // rst_n synchronized to ctl_clk, so a byte taken before it falls is
    // parsed as usual.
    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            rx_ready_q <= 1'b0;
        end else begin
            rx_ready_q <= core_run_ctl & ~(ctl_rx_valid & rx_ready_q) & ~cmd_send & ~cmd_busy & ~status_pending_next;
        end
    end

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            rx_valid_q <= 1'b0;
            rx_data_q <= '0;
        end else begin
            rx_valid_q <= ctl_rx_valid & rx_ready_q;
            if (ctl_rx_valid) begin
                rx_data_q <= ctl_rx_data;
            end
        end
    end

    assign ctl_rx_ready = rx_ready_q;

    // Parse the opcode and collect its payload
    always_comb begin
        remaining_next = remaining;
        kind_next = kind;
        cmd_send = 1'b0;
        cmd_word = {kind, payload_high, rx_data_q};
        status_now = 1'b0;
        if (rx_valid_q) begin
            if (remaining == 2'd0) begin
                case (rx_data_q)
                    OP_SET_WINDOW: begin
                        kind_next = CMD_SET_WINDOW;
                        remaining_next = 2'd2;
                    end
                    OP_SET_LOADING: begin
                        kind_next = CMD_SET_LOADING;
                        remaining_next = 2'd1;
                    end
                    OP_START: begin
                        cmd_send = 1'b1;
                        cmd_word = {CMD_START, {CMD_PAYLOAD_BITS{1'b0}}};
                    end
                    OP_SWAP: begin
                        cmd_send = 1'b1;
                        cmd_word = {CMD_SWAP, {CMD_PAYLOAD_BITS{1'b0}}};
                    end
                    OP_STATUS: begin
                        status_now = 1'b1;
                    end
                    default: begin
                        cmd_send = 1'b1;
                        cmd_word = {CMD_UNKNOWN, {CMD_PAYLOAD_BITS{1'b0}}};
                    end
                endcase
            end else begin
                remaining_next = remaining - 1'b1;
                cmd_send = (remaining == 2'd1);
            end
        end
    end

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            remaining <= '0;
            kind <= '0;
            payload_high <= '0;
        end else if (rx_valid_q) begin
            remaining <= remaining_next;
            kind <= kind_next;
            payload_high <= (remaining == 2'd0) ? 8'h00 : rx_data_q;
        end
    end

    // Wait for a status snapshot taken after every earlier command. A STATUS
    // that waits while the core is in reset is answered as a reset response,
    // even when its response starts after the core has left reset.
    assign reset_answer = ~core_up_ctl | reset_seen;
    assign response_start = status_pending & ~tx_active & ((fresh_wait == 2'd0) | reset_answer);
    assign status_pending_next = status_now | (status_pending & ~response_start);

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            status_pending <= 1'b0;
            reset_seen <= 1'b0;
            fresh_wait <= '0;
        end else begin
            status_pending <= status_pending_next;
            reset_seen <= (reset_seen & ~response_start) | (~core_up_ctl & status_pending_next);
            if (status_now || !core_up_ctl) begin
                fresh_wait <= FRESH_SNAPSHOTS;
            end else if (status_update && fresh_wait != 2'd0) begin
                fresh_wait <= fresh_wait - 1'b1;
            end
        end
    end

    // Send the response captured at its start, one bubble after every byte
    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            tx_active <= 1'b0;
            tx_sent <= 1'b0;
            tx_remaining <= '0;
            ctl_tx_valid <= 1'b0;
            ctl_tx_data <= '0;
        end else begin
            tx_sent <= ctl_tx_valid & ctl_tx_ready;
            if (response_start) begin
                tx_active <= 1'b1;
                tx_remaining <= RESPONSE_LAST;
                ctl_tx_valid <= 1'b1;
                ctl_tx_data <= STATUS_CODE;
            end else if (ctl_tx_valid && ctl_tx_ready) begin
                ctl_tx_valid <= 1'b0;
            end else if (tx_sent) begin
                if (tx_remaining == '0) begin
                    tx_active <= 1'b0;
                end else begin
                    tx_remaining <= tx_remaining - 1'b1;
                    ctl_tx_valid <= 1'b1;
                    ctl_tx_data <= response[RESPONSE_BITS-1 -: 8];
                end
            end
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (response_start && reset_answer) begin
            response <= {{STATUS_FLAG_BITS{1'b0}}, 1'b1, {(STATUS_BITS-STATUS_FLAG_BITS){1'b0}}};
        end else if (response_start) begin
            response <= {status_copy[STATUS_BITS-1 -: STATUS_FLAG_BITS],
                         1'b0,
                         status_copy[STATUS_BITS-STATUS_FLAG_BITS-1:0]};
        end else if (tx_sent && tx_remaining != '0) begin
            response <= {response[RESPONSE_BITS-9:0], 8'h00};
        end
    end

endmodule
