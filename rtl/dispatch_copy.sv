// One voted copy of the dispatch state: RAM requests, CSR access, clear wait, error answer, direction and word.

// Kept as its own module in synthesis, so the three copies and their voters are never merged.
(* keep_hierarchy *)
module dispatch_copy (
    input  logic        clk,
    input  logic        rst_n,

    // state exchange between the copies
    output logic [15:0] own_state,
    input  logic [15:0] peer_state_0,
    input  logic [15:0] peer_state_1,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [8:0]  req_word,
    input  logic [2:0]  ram_hit,
    input  logic        csr_hit,
    input  logic [2:0]  ram_done,
    input  logic        starts_clear,
    input  logic        clear_busy,

    // voted view
    output logic [2:0]  ram_req_vote,
    output logic        csr_vote,
    output logic        clear_wait_vote,
    output logic        error_vote,
    output logic        write_vote,
    output logic [8:0]  word_vote
);

    logic [2:0]  ram_req;
    logic        csr_q;
    logic        clear_wait_q;
    logic        error_q;
    logic        write_q;
    logic [8:0]  word_q;
    logic [15:0] vote;

    // VOTER
    assign own_state = {word_q, write_q, error_q, clear_wait_q, csr_q, ram_req};
    assign vote      = (own_state & peer_state_0) | (own_state & peer_state_1) | (peer_state_0 & peer_state_1);

    assign ram_req_vote    = vote[2:0];
    assign csr_vote        = vote[3];
    assign clear_wait_vote = vote[4];
    assign error_vote      = vote[5];
    assign write_vote      = vote[6];
    assign word_vote       = vote[15:7];

    // NEXT STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_req      <= 3'b000;
            csr_q        <= 1'b0;
            clear_wait_q <= 1'b0;
            error_q      <= 1'b0;
        end else begin
            if (req_valid) begin
                ram_req <= ram_hit;
            end else if (|(ram_req_vote & ram_done)) begin
                ram_req <= 3'b000;
            end else begin
                ram_req <= ram_req_vote;
            end
            csr_q        <= req_valid & csr_hit;
            clear_wait_q <= (csr_vote & starts_clear) | (clear_wait_vote & clear_busy);
            error_q      <= req_valid & ~csr_hit & ~(|ram_hit);
        end
    end

    // The direction and word of the access in flight are qualified by the request bits and take no reset.
    always_ff @(posedge clk) begin
        if (req_valid) begin
            write_q <= req_write;
            word_q  <= req_word;
        end else begin
            write_q <= write_vote;
            word_q  <= word_vote;
        end
    end

endmodule
