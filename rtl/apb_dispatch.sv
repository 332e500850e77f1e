// Routes a core-domain APB request to a RAM or to the CSRs and returns its response.
module apb_dispatch (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req_valid,
    input  logic [13:0] req_addr,
    input  logic [2:0]  req_write,         // one per copy
    input  logic [31:0] req_wdata,
    output logic        resp_valid,
    output logic [31:0] resp_rdata,
    output logic        resp_err,

    // RAM ports, index 0 PRAM, 1 XRAM, 2 YRAM
    output logic [2:0]  ram_req_copies [3], // copies A to C, each held until ram_done
    output logic [2:0]  ram_write,         // one bit per copy
    output logic [8:0]  ram_addr,
    output logic [31:0] ram_wdata,
    output logic [6:0]  ram_wcheck,
    input  logic [2:0]  ram_done,          // one-cycle pulse
    input  logic [31:0] ram_rdata [3],     // valid with ram_done
    input  logic [2:0]  ram_err,           // uncorrectable read, valid with ram_done

    // CSR port
    output logic        csr_valid,         // one-cycle pulse
    output logic [4:0]  csr_index,
    output logic        csr_write,
    output logic [31:0] csr_wdata,
    input  logic [31:0] csr_rdata,         // combinational, for csr_index
    input  logic        csr_err,           // combinational: the write is refused
    input  logic        clear_busy         // response waits while the clear runs
);

    logic [2:0]  ram_req;                 // copy A's vote

    // REQUEST REGISTERS
    // The bridge's holding registers are in apb_clk, so the request is taken into core_clk once, at req_valid.
    // The word and direction are voted with the dispatch state.
    logic [8:0]  word_q;                  // copy A's vote
    logic        write_q;                 // copy A's vote
    logic [31:0] wdata_q;

    always_ff @(posedge clk) begin
        if (req_valid) begin
            wdata_q <= req_wdata;
        end
    end

    // ADDRESS DECODE
    logic       aligned;
    logic [2:0] ram_hit;
    logic       csr_hit;

    assign aligned    = req_addr[1:0] == 2'b00;
    assign ram_hit[0] = aligned & (req_addr[13:11] == 3'b000);
    assign ram_hit[1] = aligned & (req_addr[13:11] == 3'b010);
    assign ram_hit[2] = aligned & (req_addr[13:11] == 3'b100);
    assign csr_hit    = aligned & (req_addr[13:7] == 7'b1100000) & (req_addr[6:2] < 5'd18);

    // STATE COPIES
    logic [15:0] state_a;
    logic [15:0] state_b;
    logic [15:0] state_c;
    logic       csr_access;            // CSR access this cycle
    logic       clear_wait;            // CTRL write waits for the clear to end
    logic       error_answer;          // unmapped or misaligned, answered this cycle
    logic       starts_clear;

    assign starts_clear = csr_write & (csr_index == 5'd0) & csr_wdata[2] & ~csr_err;

    dispatch_copy u_copy_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .own_state       (state_a),
        .peer_state_0    (state_b),
        .peer_state_1    (state_c),
        .req_valid       (req_valid),
        .req_write       (req_write[0]),
        .req_word        (req_addr[10:2]),
        .ram_hit         (ram_hit),
        .csr_hit         (csr_hit),
        .ram_done        (ram_done),
        .starts_clear    (starts_clear),
        .clear_busy      (clear_busy),
        .ram_req_vote    (ram_req),
        .csr_vote        (csr_access),
        .clear_wait_vote (clear_wait),
        .error_vote      (error_answer),
        .write_vote      (write_q),
        .word_vote       (word_q)
    );

    // Copies B and C vote for themselves only, so their voted view stays open.
    // verilator lint_off PINCONNECTEMPTY
    dispatch_copy u_copy_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .own_state       (state_b),
        .peer_state_0    (state_a),
        .peer_state_1    (state_c),
        .req_valid       (req_valid),
        .req_write       (req_write[1]),
        .req_word        (req_addr[10:2]),
        .ram_hit         (ram_hit),
        .csr_hit         (csr_hit),
        .ram_done        (ram_done),
        .starts_clear    (starts_clear),
        .clear_busy      (clear_busy),
        .ram_req_vote    (),
        .csr_vote        (),
        .clear_wait_vote (),
        .error_vote      (),
        .write_vote      (),
        .word_vote       ()
    );

    dispatch_copy u_copy_c (
        .clk             (clk),
        .rst_n           (rst_n),
        .own_state       (state_c),
        .peer_state_0    (state_a),
        .peer_state_1    (state_b),
        .req_valid       (req_valid),
        .req_write       (req_write[2]),
        .req_word        (req_addr[10:2]),
        .ram_hit         (ram_hit),
        .csr_hit         (csr_hit),
        .ram_done        (ram_done),
        .starts_clear    (starts_clear),
        .clear_busy      (clear_busy),
        .ram_req_vote    (),
        .csr_vote        (),
        .clear_wait_vote (),
        .error_vote      (),
        .write_vote      (),
        .word_vote       ()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign ram_req_copies[0] = state_a[2:0];
    assign ram_req_copies[1] = state_b[2:0];
    assign ram_req_copies[2] = state_c[2:0];

    // RAM PORT
    assign ram_write = {state_c[6], state_b[6], state_a[6]};
    assign ram_addr  = word_q;
    assign ram_wdata = wdata_q;

    secded_encode u_encode (
        .data  (wdata_q),
        .check (ram_wcheck)
    );

    // CSR PORT
    assign csr_valid = csr_access;
    assign csr_index = word_q[4:0];
    assign csr_write = write_q;
    assign csr_wdata = wdata_q;

    // RESPONSE
    always_comb begin
        resp_valid = 1'b0;
        resp_rdata = 32'd0;
        resp_err   = 1'b0;
        for (int r = 0; r < 3; r++) begin
            if (ram_req[r] && ram_done[r]) begin
                resp_valid = 1'b1;
                resp_rdata = ram_rdata[r];
                resp_err   = ram_err[r];
            end
        end
        if (csr_access && !starts_clear) begin
            resp_valid = 1'b1;
            resp_rdata = csr_rdata;
            resp_err   = csr_err;
        end
        if (clear_wait && !clear_busy) begin
            resp_valid = 1'b1;
        end
        if (error_answer) begin
            resp_valid = 1'b1;
            resp_err   = 1'b1;
        end
    end

endmodule
