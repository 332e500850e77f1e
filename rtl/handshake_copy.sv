// One copy of the request and acknowledge flip-flops, each with its synchronizer in the other clock domain.

// Kept as its own module in synthesis, so the three copies are never merged.
(* keep_hierarchy *)
module handshake_copy (
    input  logic apb_clk,
    input  logic apb_rst_n,      // synchronized APB reset
    input  logic core_clk,
    input  logic core_rst_n,     // voted core reset, synchronous use
    input  logic req_d,          // apb_clk
    output logic req_synced,     // core_clk
    input  logic ack_d,          // core_clk
    output logic ack_synced      // apb_clk
);

    logic req_q;
    logic ack_q;

    // REQUEST
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= req_d;
        end
    end

    // The receiving synchronizers take no reset, so each side sees the other's true level after its own reset.
    sync_2ff u_req_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (req_q),
        .q     (req_synced)
    );

    // ACKNOWLEDGE
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= ack_d;
        end
    end

    sync_2ff u_ack_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (ack_q),
        .q     (ack_synced)
    );

endmodule
