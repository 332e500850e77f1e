// One voted copy of the EX stage's valid, store and access state, from which the X and Y writes are requested,
// and of ID's replay of a corrected word.

// Kept as its own module in synthesis, so the three copies and their voters are never merged.
(* keep_hierarchy *)
module access_copy #(
    parameter logic [1:0] COPY = 2'd1     // 1, 2 or 3, as FAULT.COPY names it
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] fault_copy,

    // state exchange between the copies
    output logic [8:0] own_state,
    input  logic [8:0] peer_state_0,
    input  logic [8:0] peer_state_1,

    // pipeline
    input  logic       kill_front,
    input  logic       kill_ex,
    input  logic       en_id,
    input  logic       en_ex,
    input  logic       id_load,           // ID's fields enter the EX registers
    input  logic       id_enters,         // ID moves into EX
    input  logic       id_store,
    input  logic       id_dmac,
    input  logic       fetch_squash,      // the instruction word in EX had an error
    input  logic       fetch_single_next, // ID is to take the corrected word of the one entering EX
    input  logic       redirect,

    // RAM requests
    input  logic       mem_first_go,      // a load or store registers its request at this edge
    input  logic       mem_x_access,
    input  logic       mem_y_access,
    input  logic       x_asks,            // the X slot at this edge is asked for EX
    input  logic       y_asks,
    input  logic       x_slot,
    input  logic       y_slot,

    // voted view
    output logic       ex_valid,
    output logic       ex_store,
    output logic       ex_sent,
    output logic       ex_need_x,
    output logic       ex_need_y,
    output logic       ex_asked_x,
    output logic       ex_asked_y,
    output logic       redirect_q,
    output logic       replay
);

    typedef struct packed {
        logic ex_valid;
        logic ex_store;
        logic ex_sent;
        logic ex_need_x;
        logic ex_need_y;
        logic ex_asked_x;
        logic ex_asked_y;
        logic redirect_q;
        logic replay;
    } access_state_t;

    access_state_t state_q;
    access_state_t peer_0;
    access_state_t peer_1;
    access_state_t vote;
    access_state_t next;

    // VOTER
    assign peer_0 = peer_state_0;
    assign peer_1 = peer_state_1;
    assign vote   = (state_q & peer_0) | (state_q & peer_1) | (peer_0 & peer_1);

    // NEXT STATE
    // The store bit is one of the decoded fields, which a flush leaves alone. A squashed instruction
    // leaves EX at once, even while EX is held.
    logic store_next;

    assign store_next = id_load ? id_store : vote.ex_store;

    always_comb begin
        next = vote;
        next.ex_store   = store_next;
        next.ex_asked_x = x_asks;
        next.ex_asked_y = y_asks;
        next.redirect_q = redirect;
        if (en_ex) begin
            next.ex_valid  = id_enters;
            next.ex_sent   = 1'b0;
            next.ex_need_x = id_enters & id_dmac;
            next.ex_need_y = id_enters & id_dmac;
        end else begin
            next.ex_valid  = vote.ex_valid & ~fetch_squash & ~vote.redirect_q;
            if (mem_first_go) begin
                next.ex_sent   = 1'b1;
                next.ex_need_x = mem_x_access;
                next.ex_need_y = mem_y_access;
            end else begin
                next.ex_need_x = vote.ex_need_x & ~(vote.ex_asked_x & x_slot);
                next.ex_need_y = vote.ex_need_y & ~(vote.ex_asked_y & y_slot);
            end
        end
        if (kill_ex) begin
            next          = '0;
            next.ex_store = store_next;
        end
        next.replay = ~kill_front & (fetch_single_next | (vote.replay & ~en_id));
        if (!rst_n) begin
            next = '0;
        end
    end

    // FAULT INJECTION AND REGISTER
    always_ff @(posedge clk) begin
        state_q <= (fault_copy == COPY) ? ~next : next;
    end

    assign own_state = state_q;

    // VOTED VIEW
    assign ex_valid   = vote.ex_valid;
    assign ex_store   = vote.ex_store;
    assign ex_sent    = vote.ex_sent;
    assign ex_need_x  = vote.ex_need_x;
    assign ex_need_y  = vote.ex_need_y;
    assign ex_asked_x = vote.ex_asked_x;
    assign ex_asked_y = vote.ex_asked_y;
    assign redirect_q = vote.redirect_q;
    assign replay     = vote.replay;

endmodule
