// APB3 target in apb_clk with a voted four-phase handshake into core_clk.
module apb_bridge (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,        // raw port, for the APB-side view of the core reset
    input  logic        core_rst_sync_n,   // voted core-domain reset, synchronous use
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [13:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // core_clk side: one request at a time
    output logic        req_valid,         // one-cycle pulse per transfer
    output logic [13:0] req_addr,          // held until resp_valid
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,        // one-cycle pulse, ends the transfer
    input  logic [31:0] resp_rdata,
    input  logic        resp_err
);

    // APB DOMAIN RESETS
    logic apb_rst_sync_n;
    logic core_rst_apb_n;
    logic core_reset_stage;
    logic core_ready;                  // core domain out of reset, as apb_clk sees it

    reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .rst_n_in  (apb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_sync_n)
    );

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

    // HANDSHAKE COPIES
    logic       req_d;
    logic       ack_d;
    logic [2:0] req_synced;
    logic [2:0] ack_synced;
    logic       req_vote;
    logic       ack_vote;

    handshake_copy u_hs_a (
        .apb_clk    (apb_clk),
        .apb_rst_n  (apb_rst_sync_n),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_sync_n),
        .req_d      (req_d),
        .req_synced (req_synced[0]),
        .ack_d      (ack_d),
        .ack_synced (ack_synced[0])
    );

    handshake_copy u_hs_b (
        .apb_clk    (apb_clk),
        .apb_rst_n  (apb_rst_sync_n),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_sync_n),
        .req_d      (req_d),
        .req_synced (req_synced[1]),
        .ack_d      (ack_d),
        .ack_synced (ack_synced[1])
    );

    handshake_copy u_hs_c (
        .apb_clk    (apb_clk),
        .apb_rst_n  (apb_rst_sync_n),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_sync_n),
        .req_d      (req_d),
        .req_synced (req_synced[2]),
        .ack_d      (ack_d),
        .ack_synced (ack_synced[2])
    );

    assign req_vote = (req_synced[0] & req_synced[1]) | (req_synced[0] & req_synced[2]) | (req_synced[1] & req_synced[2]);
    assign ack_vote = (ack_synced[0] & ack_synced[1]) | (ack_synced[0] & ack_synced[2]) | (ack_synced[1] & ack_synced[2]);

    // APB STATE MACHINE
    typedef enum logic [1:0] {
        APB_IDLE,
        APB_WAIT_ACK,
        APB_WAIT_IDLE
    } apb_state_t;

    apb_state_t  apb_state;
    apb_state_t  apb_state_next;
    logic        transfer;
    logic        capture;
    logic [31:0] resp_data_q;          // core_clk, held until the handshake ends
    logic        resp_err_q;

    // A transfer stands from its setup phase until the cycle that completes it.
    assign transfer = psel & ~(penable & pready);
    assign capture  = (apb_state == APB_IDLE) & transfer & core_ready;

    always_comb begin
        apb_state_next = apb_state;
        case (apb_state)
            APB_IDLE: begin
                if (capture) begin
                    apb_state_next = APB_WAIT_ACK;
                end
            end
            APB_WAIT_ACK: begin
                if (!core_ready || ack_vote) begin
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

    assign req_d = apb_state_next == APB_WAIT_ACK;

    // After its own reset the target waits for the acknowledge to return low.
    always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
        if (!apb_rst_sync_n) begin
            apb_state <= APB_WAIT_IDLE;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            prdata    <= 32'd0;
        end else begin
            apb_state <= apb_state_next;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            if (!core_ready && ((apb_state == APB_IDLE && transfer) || apb_state == APB_WAIT_ACK)) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
                prdata  <= 32'd0;
            end else if (apb_state == APB_WAIT_ACK && ack_vote) begin
                pready  <= 1'b1;
                pslverr <= resp_err_q;
                prdata  <= resp_data_q;
            end
        end
    end

    // HOLDING REGISTERS
    logic apb_gclk;

    clock_gate u_hold_gate (
        .clk         (apb_clk),
        .enable      (capture),
        .test_enable (test_mode | scan_en),
        .gclk        (apb_gclk)
    );

    always_ff @(posedge apb_gclk) begin
        req_addr  <= paddr;
        req_write <= pwrite;
        req_wdata <= pwdata;
    end

    // CORE STATE MACHINE
    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    core_state_t core_state_next;
    logic        abandoned;            // the request fell before the response

    always_comb begin
        core_state_next = core_state;
        case (core_state)
            CORE_IDLE: begin
                if (req_vote) begin
                    core_state_next = CORE_BUSY;
                end
            end
            CORE_BUSY: begin
                if (resp_valid && (abandoned || !req_vote)) begin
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

    assign req_valid = (core_state == CORE_IDLE) & req_vote;
    assign ack_d     = core_state_next == CORE_ACK;

    // An APB reset can drop the request mid-transfer. The response is then dropped, and a new request waits for it.
    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            core_state <= CORE_IDLE;
            abandoned  <= 1'b0;
        end else begin
            core_state <= core_state_next;
            if (req_valid) begin
                abandoned <= 1'b0;
            end else if (core_state == CORE_BUSY && !req_vote) begin
                abandoned <= 1'b1;
            end
        end
    end

    // RESPONSE REGISTERS
    logic core_gclk;

    clock_gate u_resp_gate (
        .clk         (core_clk),
        .enable      (core_state == CORE_BUSY && resp_valid),
        .test_enable (test_mode | scan_en),
        .gclk        (core_gclk)
    );

    always_ff @(posedge core_gclk) begin
        resp_data_q <= resp_rdata;
        resp_err_q  <= resp_err;
    end

endmodule
