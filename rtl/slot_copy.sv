// One voted copy of a RAM unit's slot choice, the registers that follow each access, and the word queue's valid bits.

// Kept as its own module in synthesis, so the three copies and their voters are never merged.
(* keep_hierarchy *)
module slot_copy #(
    parameter logic [1:0] COPY        = 2'd1,  // 1, 2 or 3, as FAULT.COPY names it
    parameter bit         CORE_WRITES = 1'b1,  // the core stores to this RAM
    parameter int         HOLDS       = 3      // hold registers of the word queue, 4 at most
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  fault_copy,

    // state exchange between the copies
    output logic [32:0] own_state,
    input  logic [32:0] peer_state_0,
    input  logic [32:0] peer_state_1,

    // requests
    input  logic        clear_active,
    input  logic        drop,
    input  logic [2:0]  apb_req,          // the dispatch's three copies
    input  logic [2:0]  apb_write,
    input  logic        scrub_req,
    input  logic        scrub_force,
    input  logic        core_req,
    input  logic        core_write,       // this copy's store request
    input  logic        full_word,
    input  logic        core_may_ask,
    input  logic        core_cancel,
    input  logic        advance,
    input  logic        flush,

    // words and flags from the shared registers
    input  logic        single_next,
    input  logic        head_stale,
    input  logic        fresh_double,
    input  logic        side_fixable,     // the side word has a single-bit error and is not stale

    // slot_addr equals the address of
    input  logic        head_match,
    input  logic        held_match,
    input  logic        side_match,
    input  logic        deferred_match,

    // this copy's port registers
    output logic        enable_pin,
    output logic        write_pin,

    // voted view
    output logic        slot_write,
    output logic        slot_core_write,
    output logic        slot_store_read,
    output logic        pins_store,
    output logic        fresh_store,
    output logic        side_store,
    output logic        side_double,
    output logic        apb_done,
    output logic        flag_single,
    output logic        deferred_valid,
    output logic        slot_core_read,
    output logic        pins_core,
    output logic        slot_apb_read,
    output logic        slot_apb_write,
    output logic        pins_apb,
    output logic        fresh_apb,
    output logic        side_apb,
    output logic        pins_scrub,
    output logic        fresh_scrub,
    output logic        side_scrub,
    output logic [4:0]  entry_valid,      // word queue, entry 0 the capture register
    output logic [4:0]  head_at,          // one-hot, the oldest queued word

    // slot choice from the voted view
    output logic        fix_want,
    output logic        merge_want,
    output logic        apb_wins,
    output logic        force_wins,
    output logic        core_go,
    output logic        deferred_go,
    output logic        write_next,
    output logic        deferred_load
);

    typedef struct packed {
        logic slot_write;
        logic slot_core_write;
        logic slot_store_read;
        logic pins_store;
        logic fresh_store;
        logic side_store;
        logic side_double;
        logic merge_pending;
        logic flag_single;
        logic held_stale;
        logic deferred_valid;
        logic apb_done;
        logic slot_core_read;
        logic pins_core;
        logic slot_apb_read;
        logic slot_apb_write;
        logic pins_apb;
        logic fresh_apb;
        logic side_apb;
        logic slot_scrub_read;
        logic pins_scrub;
        logic fresh_scrub;
        logic side_scrub;
        logic [4:0] entry_valid;
        logic [4:0] head_at;
    } slot_state_t;

    localparam int ENTRIES = HOLDS + 1;

    slot_state_t state_q;
    slot_state_t peer_0;
    slot_state_t peer_1;
    slot_state_t vote;
    slot_state_t next;

    // A RAM that the core never writes keeps no store or merge state, so no upset can repeat a store or
    // start a merged write. Queue entries beyond the unit's own stay zero.
    function automatic slot_state_t kept_bits();
        slot_state_t kept;
        kept = '1;
        kept.entry_valid = 5'((1 << ENTRIES) - 1);
        kept.head_at     = 5'((1 << ENTRIES) - 1);
        if (!CORE_WRITES) begin
            kept.slot_core_write = 1'b0;
            kept.slot_store_read = 1'b0;
            kept.pins_store      = 1'b0;
            kept.fresh_store     = 1'b0;
            kept.side_store      = 1'b0;
            kept.merge_pending   = 1'b0;
        end
        return kept;
    endfunction

    localparam slot_state_t KEPT = kept_bits();

    // VOTER
    assign peer_0 = peer_state_0;
    assign peer_1 = peer_state_1;
    assign vote   = ((state_q & peer_0) | (state_q & peer_1) | (peer_0 & peer_1)) & KEPT;

    // SLOT CHOICE
    logic apb_asks;
    logic scrub_go;
    logic apb_writes;
    logic apb_pending;
    logic scrub_busy;
    logic store_hold;
    logic blocked;
    logic idle;
    logic read_next;
    logic written_held;
    logic written_deferred;

    assign apb_asks         = (apb_req[0] & apb_req[1]) | (apb_req[0] & apb_req[2]) | (apb_req[1] & apb_req[2]);
    assign apb_writes       = (apb_write[0] & apb_write[1]) | (apb_write[0] & apb_write[2]) | (apb_write[1] & apb_write[2]);
    assign apb_pending      = vote.slot_apb_read | vote.slot_apb_write | vote.pins_apb | vote.fresh_apb | vote.side_apb;
    assign scrub_busy       = vote.slot_scrub_read | vote.pins_scrub | vote.fresh_scrub | vote.side_scrub;
    assign written_held     = vote.slot_write & held_match;
    assign written_deferred = vote.slot_write & deferred_match;

    // The write-back of a core word goes in the slot after its flags, which the held core leaves free.
    assign fix_want    = vote.flag_single & ~drop & ~vote.held_stale & ~written_held;
    assign merge_want  = (vote.side_store & ~vote.side_double) | vote.merge_pending;
    assign store_hold  = vote.slot_store_read | vote.pins_store | vote.fresh_store;
    assign blocked     = clear_active | fix_want | merge_want | store_hold;
    assign apb_wins    = apb_asks & ~apb_pending & ~vote.apb_done & ~blocked;
    assign force_wins  = scrub_force & scrub_req & ~scrub_busy & ~blocked & ~apb_wins;
    assign core_go     = core_req & ~blocked & ~apb_wins & ~force_wins;
    assign idle        = ~blocked & ~apb_wins & ~force_wins & ~core_req;
    assign deferred_go = idle & vote.deferred_valid & ~written_deferred & ~core_may_ask;
    assign scrub_go    = idle & ~vote.deferred_valid & scrub_req & ~scrub_busy & ~core_may_ask;

    assign write_next = clear_active
                      | fix_want
                      | merge_want
                      | (apb_wins & apb_writes)
                      | (core_go & core_write & full_word)
                      | deferred_go;
    assign read_next  = (apb_wins & ~apb_writes)
                      | force_wins
                      | (core_go & ~(core_write & full_word))
                      | scrub_go;

    assign enable_pin = rst_n & (write_next | read_next);
    assign write_pin  = rst_n & write_next;

    // WORD QUEUE
    // The same moves as the queue's data registers: when a word is captured, the queued words close up
    // towards the top hold entry, and the word that leaves at that edge only loses its valid bit. The
    // valid bits are then a count from the top, formed here without an adder.
    logic       capture;
    logic       pop;
    logic [4:0] queue_valid;
    logic [4:0] queue_head;
    logic [5:0] at_least;                 // bit k: k or more entries valid
    logic [4:0] moved_valid;
    logic [4:0] valid_next;
    logic [4:0] head_next;

    assign capture     = vote.pins_core | vote.pins_apb | vote.pins_scrub | vote.pins_store;
    assign queue_valid = vote.entry_valid;
    assign queue_head  = vote.head_at;
    assign pop         = advance & (|queue_valid);

    always_comb begin
        at_least    = 6'd1;
        for (int e = 0; e < ENTRIES; e++) begin
            for (int k = ENTRIES; k > 0; k--) begin
                at_least[k] = at_least[k] | (at_least[k - 1] & queue_valid[e]);
            end
        end
        moved_valid = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            moved_valid[HOLDS - k] = at_least[k + 1];
        end
        moved_valid[0] = vote.pins_core;
        if (capture) begin
            valid_next = moved_valid;
            if (pop) begin
                valid_next[HOLDS] = 1'b0;
            end
        end else begin
            valid_next = queue_valid & ~(queue_head & {5{pop}});
        end
        head_next = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (valid_next[e]) begin
                head_next = 5'(1 << e);
            end
        end
    end

    // NEXT STATE
    assign deferred_load = (vote.side_apb | vote.side_scrub) & side_fixable
                         & (~vote.deferred_valid | written_deferred);

    // A core write-back may take the merged write's slot, which then waits a cycle.
    always_comb begin
        next.slot_write      = write_next;
        next.slot_core_write = core_go & core_write & full_word;
        next.slot_store_read = core_go & core_write & ~full_word;
        next.pins_store      = vote.slot_store_read;
        next.fresh_store     = vote.pins_store;
        next.side_store      = vote.fresh_store;
        next.side_double     = (vote.fresh_apb | vote.fresh_scrub | vote.fresh_store) ? fresh_double
                                                                                      : vote.side_double;
        next.merge_pending   = merge_want & (clear_active | fix_want);
        next.flag_single     = single_next;
        next.held_stale      = pop ? head_stale | (vote.slot_write & head_match) : vote.held_stale | written_held;
        next.deferred_valid  = (deferred_load & ~(vote.slot_write & side_match))
                             | (vote.deferred_valid & ~deferred_go & ~written_deferred);
        next.apb_done        = vote.slot_apb_write | vote.fresh_apb;
        next.slot_core_read  = core_go & ~core_write;
        next.pins_core       = vote.slot_core_read & ~core_cancel & ~flush;
        next.slot_apb_read   = apb_wins & ~apb_writes;
        next.slot_apb_write  = apb_wins & apb_writes;
        next.pins_apb        = vote.slot_apb_read;
        next.fresh_apb       = vote.pins_apb;
        next.side_apb        = vote.fresh_apb;
        next.slot_scrub_read = force_wins | scrub_go;
        next.pins_scrub      = vote.slot_scrub_read;
        next.fresh_scrub     = vote.pins_scrub;
        next.side_scrub      = vote.fresh_scrub;
        next.entry_valid     = flush ? 5'd0 : valid_next;
        next.head_at         = flush ? 5'd0 : head_next;
        if (!rst_n) begin
            next = '0;
        end
    end

    // FAULT INJECTION AND REGISTER
    always_ff @(posedge clk) begin
        state_q <= ((fault_copy == COPY) ? ~next : next) & KEPT;
    end

    assign own_state = state_q;

    // VOTED VIEW
    assign slot_write      = vote.slot_write;
    assign slot_core_write = vote.slot_core_write;
    assign slot_store_read = vote.slot_store_read;
    assign pins_store      = vote.pins_store;
    assign fresh_store     = vote.fresh_store;
    assign side_store      = vote.side_store;
    assign side_double     = vote.side_double;
    assign apb_done        = vote.apb_done;
    assign flag_single     = vote.flag_single;
    assign deferred_valid  = vote.deferred_valid;
    assign slot_core_read  = vote.slot_core_read;
    assign pins_core       = vote.pins_core;
    assign slot_apb_read   = vote.slot_apb_read;
    assign slot_apb_write  = vote.slot_apb_write;
    assign pins_apb        = vote.pins_apb;
    assign fresh_apb       = vote.fresh_apb;
    assign side_apb        = vote.side_apb;
    assign pins_scrub      = vote.pins_scrub;
    assign fresh_scrub     = vote.fresh_scrub;
    assign side_scrub      = vote.side_scrub;
    assign entry_valid     = vote.entry_valid;
    assign head_at         = vote.head_at;

endmodule
