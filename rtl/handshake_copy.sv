// One copy of the APB handshake state with its own reset synchronizers, voters and next-state logic.

// Kept as its own module in synthesis, so the three copies and their voters are never merged.
(* keep_hierarchy *)
module handshake_copy (
    input  logic       apb_clk,
    input  logic       apb_rst_n,        // raw port
    input  logic       core_clk,
    input  logic       core_rst_n,       // raw port, for the APB-side view of the core reset
    input  logic       core_rst_sync_n,  // voted core reset, synchronous use
    input  logic       test_mode,
    output logic       apb_rst_out_n,    // this copy's APB reset synchronizer

    // state exchange between the copies
    output logic [4:0] own_apb,          // apb_clk
    input  logic [4:0] peer_apb_0,
    input  logic [4:0] peer_apb_1,
    output logic [3:0] own_core,         // core_clk
    input  logic [3:0] peer_core_0,
    input  logic [3:0] peer_core_1,

    // APB side, voted view
    input  logic       transfer,         // a transfer stands on the bus
    input  logic       pwrite,
    output logic       write_hold,       // this copy's direction of the captured transfer
    output logic       pready_vote,
    output logic       capture,          // the holding registers load at this edge
    output logic       respond,          // pready rises at this edge
    output logic       refuse,           // and with PSLVERR, the core domain being in reset

    // core side, voted view
    input  logic       resp_valid,
    output logic       req_valid,
    output logic       resp_capture      // the response registers load at this edge
);

    typedef enum logic [1:0] {
        APB_IDLE,
        APB_WAIT_ACK,
        APB_WAIT_IDLE
    } apb_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    // APB RESETS
    logic apb_reset_n;
    logic core_rst_apb_n;
    logic core_reset_stage;
    logic core_ready;                    // core domain out of reset, as apb_clk sees it

    reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .rst_n_in  (apb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_reset_n)
    );

    assign apb_rst_out_n = apb_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (apb_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_apb_n)
    );

    // Two more stages keep the asynchronous assertion away from the state machine.
    always_ff @(posedge apb_clk) begin
        core_reset_stage <= core_rst_apb_n;
        core_ready       <= core_reset_stage;
    end

    // APB SIDE VOTER
    apb_state_t apb_state;
    logic       pready;
    logic       ack_synced;
    logic [4:0] apb_vote;
    apb_state_t apb_state_vote;
    logic       core_ready_vote;
    logic       ack_vote;

    assign own_apb  = {pready, ack_synced, core_ready, apb_state};
    assign apb_vote = (own_apb & peer_apb_0) | (own_apb & peer_apb_1) | (peer_apb_0 & peer_apb_1);

    assign apb_state_vote  = apb_state_t'(apb_vote[1:0]);
    assign core_ready_vote = apb_vote[2];
    assign ack_vote        = apb_vote[3];
    assign pready_vote     = apb_vote[4];

    // APB STATE MACHINE
    apb_state_t apb_state_next;

    assign capture = (apb_state_vote == APB_IDLE) & transfer & core_ready_vote;
    assign refuse  = ~core_ready_vote & (((apb_state_vote == APB_IDLE) & transfer) | (apb_state_vote == APB_WAIT_ACK));
    assign respond = refuse | ((apb_state_vote == APB_WAIT_ACK) & ack_vote);

    always_comb begin
        apb_state_next = apb_state_vote;
        case (apb_state_vote)
            APB_IDLE: begin
                if (capture) begin
                    apb_state_next = APB_WAIT_ACK;
                end
            end
            APB_WAIT_ACK: begin
                if (!core_ready_vote || ack_vote) begin
                    apb_state_next = APB_WAIT_IDLE;
                end
            end
            default: begin
                if (!ack_vote) begin
                    apb_state_next = APB_IDLE;
                end
            end
        endcase
    end

    // After its own reset the target waits for the acknowledge to return low.
    logic req_q;

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            apb_state <= APB_WAIT_IDLE;
            pready    <= 1'b0;
            req_q     <= 1'b0;
        end else begin
            apb_state <= apb_state_next;
            pready    <= respond;
            req_q     <= apb_state_next == APB_WAIT_ACK;
        end
    end

    // HOLDING DIRECTION
    // Each copy holds the direction for its own dispatch copy, so that one upset between capture and take cannot
    // turn a read into a RAM write. Qualified by the request, it takes no reset.
    always_ff @(posedge apb_clk) begin
        if (capture) begin
            write_hold <= pwrite;
        end
    end

    // The receiving synchronizers take no reset, so each side sees the other's true level after its own reset.
    logic req_synced;

    sync_2ff u_req_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (req_q),
        .q     (req_synced)
    );

    // CORE SIDE VOTER
    core_state_t core_state;
    logic        abandoned;              // the request fell before the response
    logic [3:0]  core_vote;
    core_state_t core_state_vote;
    logic        abandoned_vote;
    logic        req_vote;

    assign own_core  = {req_synced, abandoned, core_state};
    assign core_vote = (own_core & peer_core_0) | (own_core & peer_core_1) | (peer_core_0 & peer_core_1);

    assign core_state_vote = core_state_t'(core_vote[1:0]);
    assign abandoned_vote  = core_vote[2];
    assign req_vote        = core_vote[3];

    // CORE STATE MACHINE
    core_state_t core_state_next;

    assign req_valid    = (core_state_vote == CORE_IDLE) & req_vote;
    assign resp_capture = (core_state_vote == CORE_BUSY) & resp_valid;

    always_comb begin
        core_state_next = core_state_vote;
        case (core_state_vote)
            CORE_IDLE: begin
                if (req_vote) begin
                    core_state_next = CORE_BUSY;
                end
            end
            CORE_BUSY: begin
                if (resp_valid && (abandoned_vote || !req_vote)) begin
                    core_state_next = CORE_IDLE;
                end else if (resp_valid) begin
                    core_state_next = CORE_ACK;
                end
            end
            default: begin
                if (!req_vote) begin
                    core_state_next = CORE_IDLE;
                end
            end
        endcase
    end

    // An APB reset can drop the request mid-transfer. The response is then dropped, and a new request waits for it.
    logic ack_q;

    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            core_state <= CORE_IDLE;
            abandoned  <= 1'b0;
            ack_q      <= 1'b0;
        end else begin
            core_state <= core_state_next;
            ack_q      <= core_state_next == CORE_ACK;
            if (req_valid) begin
                abandoned <= 1'b0;
            end else if (core_state_vote == CORE_BUSY && !req_vote) begin
                abandoned <= 1'b1;
            end else begin
                abandoned <= abandoned_vote;
            end
        end
    end

    sync_2ff u_ack_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (ack_q),
        .q     (ack_synced)
    );

endmodule
