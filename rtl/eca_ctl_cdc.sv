// Command and status crossings between ctl_clk and clk

module eca_ctl_cdc
    import eca_pkg::*;
(
    input  logic                   ctl_clk,
    input  logic                   ctl_rst_n,
    input  logic                   core_up_ctl,

    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   ctl_up_core,

    input  logic                   cmd_send,
    input  logic [CMD_BITS-1:0]    cmd_word,
    output logic                   cmd_busy,

    output logic                   core_cmd_valid,
    output logic [CMD_BITS-1:0]    core_cmd_word,

    input  logic [STATUS_BITS-1:0] status_word,

    output logic [STATUS_BITS-1:0] status_copy,
    output logic                   status_update
);

    logic                   cmd_toggle;
    logic                   cmd_load;
    logic [CMD_BITS-1:0]    cmd_hold;
    logic                   cmd_hold_seq;
    logic                   cmd_toggle_core;
    logic                   cmd_ack;
    logic                   cmd_ack_ctl;
    logic                   cmd_new;
    logic                   cmd_word_seq;

    logic                   status_toggle;
    logic                   status_load;
    logic [STATUS_BITS-1:0] status_hold;
    logic                   status_hold_seq;
    logic                   status_toggle_ctl;
    logic                   status_ack;
    logic                   status_ack_core;
    logic                   status_new;
    logic                   status_copy_seq;

    // Each half's toggle and acknowledgement are reset asynchronously by its
    // own domain's reset alone, and cleared at its own clock's edges while the
    // other domain's flag shows that domain in reset. A held word has no reset:
    // it loads only at a hand-over's start, out of reset in both domains, and
    // holds until the next one, so the other domain never captures it while it
    // changes. Each held word carries the value its toggle takes at the load;
    // a capture whose toggle change came from a reset finds the two unequal
    // and is not taken as a new word.

    // Command, controller half
    assign cmd_load = core_up_ctl & cmd_send & ~cmd_busy;

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            cmd_toggle <= 1'b0;
        end else if (!core_up_ctl) begin
            cmd_toggle <= 1'b0;
        end else if (cmd_load) begin
            cmd_toggle <= ~cmd_toggle;
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (cmd_load) begin
            cmd_hold <= cmd_word;
            cmd_hold_seq <= ~cmd_toggle;
        end
    end

    eca_sync u_cmd_ack_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n),
        .d     (cmd_ack),
        .q     (cmd_ack_ctl)
    );

    assign cmd_busy = cmd_toggle ^ cmd_ack_ctl;

    // Command, core half: the synchronized toggle enables the capture
    eca_sync u_cmd_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_toggle),
        .q     (cmd_toggle_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ack <= 1'b0;
            cmd_new <= 1'b0;
            cmd_word_seq <= 1'b0;
            core_cmd_word <= '0;
        end else if (!ctl_up_core) begin
            cmd_ack <= 1'b0;
            cmd_new <= 1'b0;
            cmd_word_seq <= 1'b0;
            core_cmd_word <= '0;
        end else begin
            cmd_ack <= cmd_toggle_core;
            cmd_new <= cmd_toggle_core ^ cmd_ack;
            if (cmd_toggle_core != cmd_ack) begin
                core_cmd_word <= cmd_hold;
                cmd_word_seq <= cmd_hold_seq;
            end
        end
    end

    assign core_cmd_valid = cmd_new & (cmd_word_seq == cmd_ack);

    // Status, core half: take a new snapshot once the last one is acknowledged
    eca_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_core)
    );

    assign status_load = ctl_up_core & (status_toggle == status_ack_core);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_toggle <= 1'b0;
        end else if (!ctl_up_core) begin
            status_toggle <= 1'b0;
        end else if (status_load) begin
            status_toggle <= ~status_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            status_hold <= status_word;
            status_hold_seq <= ~status_toggle;
        end
    end

    // Status, controller half
    eca_sync u_status_req_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n),
        .d     (status_toggle),
        .q     (status_toggle_ctl)
    );

    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            status_ack <= 1'b0;
            status_new <= 1'b0;
            status_copy_seq <= 1'b0;
            status_copy <= '0;
        end else if (!core_up_ctl) begin
            status_ack <= 1'b0;
            status_new <= 1'b0;
            status_copy_seq <= 1'b0;
            status_copy <= '0;
        end else begin
            status_ack <= status_toggle_ctl;
            status_new <= status_toggle_ctl ^ status_ack;
            if (status_toggle_ctl != status_ack) begin
                status_copy <= status_hold;
                status_copy_seq <= status_hold_seq;
            end
        end
    end

    assign status_update = status_new & (status_copy_seq == status_ack);

endmodule
