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
    output logic [2:0]  req_write,         // one per handshake copy, for the dispatch copy of the same letter
    output logic [31:0] req_wdata,
    input  logic        resp_valid,        // one-cycle pulse, ends the transfer
    input  logic [31:0] resp_rdata,
    input  logic        resp_err
);

    // HANDSHAKE COPIES
    logic [4:0] apb_a;
    logic [4:0] apb_b;
    logic [4:0] apb_c;
    logic [3:0] core_a;
    logic [3:0] core_b;
    logic [3:0] core_c;
    logic [2:0] apb_reset_n;
    logic       capture;
    logic       respond;
    logic       refuse;
    logic       resp_capture;
    logic       transfer;

    // A transfer stands from its setup phase until the cycle that completes it.
    assign transfer = psel & ~(penable & pready);

    handshake_copy u_hs_a (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .apb_rst_out_n   (apb_reset_n[0]),
        .own_apb         (apb_a),
        .peer_apb_0      (apb_b),
        .peer_apb_1      (apb_c),
        .own_core        (core_a),
        .peer_core_0     (core_b),
        .peer_core_1     (core_c),
        .transfer        (transfer),
        .pwrite          (pwrite),
        .write_hold      (req_write[0]),
        .pready_vote     (pready),
        .capture         (capture),
        .respond         (respond),
        .refuse          (refuse),
        .resp_valid      (resp_valid),
        .req_valid       (req_valid),
        .resp_capture    (resp_capture)
    );

    // Copies B and C vote for themselves only, so their voted view stays open.
    // verilator lint_off PINCONNECTEMPTY
    handshake_copy u_hs_b (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .apb_rst_out_n   (apb_reset_n[1]),
        .own_apb         (apb_b),
        .peer_apb_0      (apb_a),
        .peer_apb_1      (apb_c),
        .own_core        (core_b),
        .peer_core_0     (core_a),
        .peer_core_1     (core_c),
        .transfer        (transfer),
        .pwrite          (pwrite),
        .write_hold      (req_write[1]),
        .pready_vote     (),
        .capture         (),
        .respond         (),
        .refuse          (),
        .resp_valid      (resp_valid),
        .req_valid       (),
        .resp_capture    ()
    );

    handshake_copy u_hs_c (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .test_mode       (test_mode),
        .apb_rst_out_n   (apb_reset_n[2]),
        .own_apb         (apb_c),
        .peer_apb_0      (apb_a),
        .peer_apb_1      (apb_b),
        .own_core        (core_c),
        .peer_core_0     (core_a),
        .peer_core_1     (core_b),
        .transfer        (transfer),
        .pwrite          (pwrite),
        .write_hold      (req_write[2]),
        .pready_vote     (),
        .capture         (),
        .respond         (),
        .refuse          (),
        .resp_valid      (resp_valid),
        .req_valid       (),
        .resp_capture    ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // VOTED APB RESET
    logic apb_rst_sync_n;

    assign apb_rst_sync_n = (apb_reset_n[0] & apb_reset_n[1]) | (apb_reset_n[0] & apb_reset_n[2])
                          | (apb_reset_n[1] & apb_reset_n[2]);

    // RESPONSE OUTPUTS
    logic [31:0] resp_data_q;          // core_clk, held until the handshake ends
    logic        resp_err_q;

    always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
        if (!apb_rst_sync_n) begin
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else begin
            pslverr <= refuse | (respond & resp_err_q);
            if (refuse) begin
                prdata <= 32'd0;
            end else if (respond) begin
                prdata <= resp_data_q;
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
        req_wdata <= pwdata;
    end

    // RESPONSE REGISTERS
    logic core_gclk;

    clock_gate u_resp_gate (
        .clk         (core_clk),
        .enable      (resp_capture),
        .test_enable (test_mode | scan_en),
        .gclk        (core_gclk)
    );

    always_ff @(posedge core_gclk) begin
        resp_data_q <= resp_rdata;
        resp_err_q  <= resp_err;
    end

endmodule
