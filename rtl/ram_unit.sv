// One 512 x 39 protected RAM: slot choice a cycle ahead, registered macro pins, word queue, error flags and write-back.
module ram_unit #(
    parameter logic [31:0] TAG_MASK    = 32'd0,   // data bits compared for core_tag
    parameter logic [31:0] TAG_VALUE   = 32'd0,
    parameter int          HOLDS       = 3,       // core words the queue takes besides a side word
    parameter bit          CORE_WRITES = 1'b1     // the core stores to this RAM
) (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, synchronous
    input  logic        scan_en,
    input  logic [1:0]  fault_copy,       // voted copy that takes its inverted next value

    // core request for the slot at the next edge
    input  logic        core_req,
    input  logic [2:0]  core_write,       // one bit per copy
    input  logic [8:0]  core_addr,
    input  logic        core_own,         // the request reads own_addr, the PC or AGU pointer of each copy
    input  logic [8:0]  own_addr [3],
    input  logic [31:0] core_wdata,
    input  logic [6:0]  core_wcheck,      // check bits of core_wdata, for a full-word store
    input  logic [3:0]  core_wmask,       // byte enables; not all ones: read, merge, write
    input  logic        core_cancel,      // the core's read in this cycle's slot is void
    input  logic        core_may_ask,     // registered: the core may request the shared address now
    input  logic        core_may_write,   // registered: the core may request a write now
    output logic        core_slot,        // this cycle's slot is the core's
    output logic        core_busy,        // a sub-word store holds the port
    output logic        core_room,        // a read chosen now still fits the word queue

    // core words, oldest first
    input  logic        advance,          // the checking stage takes the oldest word at this edge
    input  logic        flush,            // discard the core's words, queued and in flight
    input  logic        drop,             // the word that left the checking stage at the last edge is discarded
    output logic        core_valid,
    output logic [31:0] core_rdata,       // as read
    output logic [8:0]  core_word_addr,
    output logic        core_tag,         // core_rdata matches TAG_VALUE in the TAG_MASK bits

    // error flags of the word that left the checking stage at the last edge
    output logic        flag_single,
    output logic        flag_single_next, // flag_single at the next edge
    output logic        flag_double,
    output logic [31:0] fixed_data,       // that word with the flagged bit inverted
    output logic [8:0]  fixed_addr,
    output logic        fixed_tag,
    output logic        store_double,     // uncorrectable old word of a sub-word store
    output logic [8:0]  store_addr,

    // APB port
    input  logic [2:0]  apb_req,          // one bit per copy, held until apb_done
    input  logic [2:0]  apb_write,        // one bit per copy
    input  logic [8:0]  apb_addr,
    input  logic [31:0] apb_wdata,
    input  logic [6:0]  apb_wcheck,
    output logic        apb_done,         // one-cycle pulse
    output logic [31:0] apb_rdata,
    output logic        apb_err,          // uncorrectable read

    // scrubber port
    input  logic        scrub_req,        // read scrub_addr in an idle cycle
    input  logic        scrub_force,      // take the port this cycle (forced slot)
    input  logic [8:0]  scrub_addr,
    output logic        scrub_done,       // one-cycle pulse: word checked, any write-back queued
    output logic        scrub_double,     // valid with scrub_done

    // clear command
    input  logic        clear_active,
    input  logic [8:0]  clear_addr,

    // fault injection
    input  logic        fault_arm,
    input  logic [38:0] fault_mask,
    output logic        fault_taken,      // the masked write was chosen at the last edge

    // events
    output logic        corr_event,       // a single-bit error was corrected this cycle
    output logic        wr_valid,         // a write of any agent at the last edge
    output logic [8:0]  wr_addr,
    output logic        port_mismatch     // the copies of a macro port disagreed
);

    // SLOT IN THE PORT
    logic        slot_write;
    logic [8:0]  slot_addr;
    logic        slot_core_read;
    logic        slot_core_write;
    logic        slot_store_read;
    logic        slot_apb_read;
    logic        slot_apb_write;
    logic        slot_deferred;

    // word on the macro outputs
    logic        pins_core;
    logic        pins_apb;
    logic        pins_scrub;
    logic        pins_store;
    logic [8:0]  pins_addr;
    logic        pins_stale;

    // capture register and core word queue: entry 0 is the capture register, a higher entry holds an
    // older word
    localparam int ENTRIES = HOLDS + 1;

    logic [38:0] captured;
    logic        capture;
    logic [8:0]  c_addr;
    logic        c_stale;
    logic [38:0] entry [ENTRIES];
    logic [8:0]  entry_addr [ENTRIES];
    logic        entry_stale [ENTRIES];
    logic [38:0] hold [1:HOLDS];
    logic [8:0]  hold_addr [1:HOLDS];
    logic        hold_stale [1:HOLDS];
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] head_at;          // one-hot
    logic [2:0]  rank [ENTRIES];          // queued words older than this one
    logic [2:0]  queued;
    logic [38:0] head;
    logic [4:0]  entry_tag;               // the queued word matches TAG_VALUE in the TAG_MASK bits
    logic        head_tag;
    logic [8:0]  head_addr;
    logic        head_stale;
    logic        pop;
    logic        head_single;
    logic        head_double;
    logic [6:0]  head_syndrome;

    // held word, with the bit that its syndrome names inverted
    logic [38:0] head_fixed;
    logic [38:0] held_fixed;
    logic [8:0]  held_addr;

    // side word: fresh in the capture register, then in the side register
    logic        fresh_apb;
    logic        fresh_scrub;
    logic        fresh_store;
    logic        fresh_single;
    logic        fresh_double;
    logic [6:0]  fresh_syndrome;
    logic [38:0] fresh_fixed;
    logic [8:0]  side_addr;
    logic        side_stale;
    logic        side_apb;
    logic        side_scrub;
    logic        side_store;
    logic        side_single;
    logic        side_double;
    logic [38:0] side_fixed;             // the side word with the bit its syndrome names inverted

    // sub-word store
    logic [31:0] store_data;
    logic [3:0]  store_mask;
    logic        store_report;            // cleared by a flush before the check
    logic [31:0] merged_data;
    logic [6:0]  merged_check;

    // corrections waiting for an idle cycle
    logic        deferred_valid;
    logic [8:0]  deferred_addr;
    logic [38:0] deferred_word;
    logic        deferred_load;

    // SLOT CHOICE FOR THE NEXT EDGE
    logic        full_word;
    logic        fix_want;
    logic        merge_want;
    logic        apb_wins;
    logic        force_wins;
    logic        core_go;
    logic        deferred_go;
    logic        write_next;
    logic [38:0] word_next;
    logic [8:0]  shared_next;
    logic        own_next;
    logic        fault_apply;
    logic        macros_mismatch;

    // a write to this word at the edge that ends this cycle
    function automatic logic written(input logic [8:0] word);
        return slot_write & (slot_addr == word);
    endfunction

    assign full_word  = &core_wmask;

    // The core keeps at most HOLDS words queued or in flight, so an APB or scrubber word always finds
    // the capture register free. The fetch counts no word leaving, which keeps ID's stall out of its
    // request. A flush discards every counted word at the coming edge, so the count is ignored then.
    always_comb begin
        queued = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            queued = queued + 3'(entry_valid[e]);
        end
    end

    assign core_room = flush | (queued + 3'(pins_core) + 3'(slot_core_read) < 3'(HOLDS));

    // Voted copies
    // Each copy chooses the slot from its own vote and loads the enables of its own port copies, so an
    // upset in a register that can start or repeat a write is outvoted at the pins. The copies also
    // follow each access to the side register and keep the queue's valid bits. The rest of the unit
    // follows copy A.
    logic [32:0] copy_state [3];
    logic [4:0]  queue_valid;
    logic [4:0]  queue_head;
    logic [2:0]  enable_pins;
    logic [2:0]  write_pins;
    logic        held_match;
    logic        head_match;
    logic        side_match;
    logic        deferred_match;
    logic        copies_differ;

    assign held_match     = slot_addr == held_addr;
    assign head_match     = slot_addr == head_addr;
    assign side_match     = slot_addr == side_addr;
    assign deferred_match = slot_addr == deferred_addr;

    // verilator lint_off PINCONNECTEMPTY
    slot_copy #(
        .COPY        (2'd1),
        .CORE_WRITES (CORE_WRITES),
        .HOLDS       (HOLDS)
    ) u_copy_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .fault_copy      (fault_copy),
        .own_state       (copy_state[0]),
        .peer_state_0    (copy_state[1]),
        .peer_state_1    (copy_state[2]),
        .clear_active    (clear_active),
        .drop            (drop),
        .apb_req         (apb_req),
        .apb_write       (apb_write),
        .scrub_req       (scrub_req),
        .scrub_force     (scrub_force),
        .core_req        (core_req),
        .core_write      (core_write[0]),
        .full_word       (full_word),
        .core_may_ask    (core_may_ask),
        .core_cancel     (core_cancel),
        .advance         (advance),
        .flush           (flush),
        .single_next     (flag_single_next),
        .head_stale      (head_stale),
        .fresh_double    (fresh_double),
        .side_fixable    (side_single & ~side_stale),
        .head_match      (head_match),
        .held_match      (held_match),
        .side_match      (side_match),
        .deferred_match  (deferred_match),
        .enable_pin      (enable_pins[0]),
        .write_pin       (write_pins[0]),
        .slot_write      (slot_write),
        .slot_core_write (slot_core_write),
        .slot_store_read (slot_store_read),
        .pins_store      (pins_store),
        .fresh_store     (fresh_store),
        .side_store      (side_store),
        .side_double     (side_double),
        .apb_done        (apb_done),
        .flag_single     (flag_single),
        .deferred_valid  (deferred_valid),
        .slot_core_read  (slot_core_read),
        .pins_core       (pins_core),
        .slot_apb_read   (slot_apb_read),
        .slot_apb_write  (slot_apb_write),
        .pins_apb        (pins_apb),
        .fresh_apb       (fresh_apb),
        .side_apb        (side_apb),
        .pins_scrub      (pins_scrub),
        .fresh_scrub     (fresh_scrub),
        .side_scrub      (side_scrub),
        .entry_valid     (queue_valid),
        .head_at         (queue_head),
        .fix_want        (fix_want),
        .merge_want      (merge_want),
        .apb_wins        (apb_wins),
        .force_wins      (force_wins),
        .core_go         (core_go),
        .deferred_go     (deferred_go),
        .write_next      (write_next),
        .deferred_load   (deferred_load)
    );

    // Copies B and C drive their port registers only.
    slot_copy #(
        .COPY        (2'd2),
        .CORE_WRITES (CORE_WRITES),
        .HOLDS       (HOLDS)
    ) u_copy_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .fault_copy      (fault_copy),
        .own_state       (copy_state[1]),
        .peer_state_0    (copy_state[0]),
        .peer_state_1    (copy_state[2]),
        .clear_active    (clear_active),
        .drop            (drop),
        .apb_req         (apb_req),
        .apb_write       (apb_write),
        .scrub_req       (scrub_req),
        .scrub_force     (scrub_force),
        .core_req        (core_req),
        .core_write      (core_write[1]),
        .full_word       (full_word),
        .core_may_ask    (core_may_ask),
        .core_cancel     (core_cancel),
        .advance         (advance),
        .flush           (flush),
        .single_next     (flag_single_next),
        .head_stale      (head_stale),
        .fresh_double    (fresh_double),
        .side_fixable    (side_single & ~side_stale),
        .head_match      (head_match),
        .held_match      (held_match),
        .side_match      (side_match),
        .deferred_match  (deferred_match),
        .enable_pin      (enable_pins[1]),
        .write_pin       (write_pins[1]),
        .slot_write      (),
        .slot_core_write (),
        .slot_store_read (),
        .pins_store      (),
        .fresh_store     (),
        .side_store      (),
        .side_double     (),
        .apb_done        (),
        .flag_single     (),
        .deferred_valid  (),
        .slot_core_read  (),
        .pins_core       (),
        .slot_apb_read   (),
        .slot_apb_write  (),
        .pins_apb        (),
        .fresh_apb       (),
        .side_apb        (),
        .pins_scrub      (),
        .fresh_scrub     (),
        .side_scrub      (),
        .entry_valid     (),
        .head_at         (),
        .fix_want        (),
        .merge_want      (),
        .apb_wins        (),
        .force_wins      (),
        .core_go         (),
        .deferred_go     (),
        .write_next      (),
        .deferred_load   ()
    );

    slot_copy #(
        .COPY        (2'd3),
        .CORE_WRITES (CORE_WRITES),
        .HOLDS       (HOLDS)
    ) u_copy_c (
        .clk             (clk),
        .rst_n           (rst_n),
        .fault_copy      (fault_copy),
        .own_state       (copy_state[2]),
        .peer_state_0    (copy_state[0]),
        .peer_state_1    (copy_state[1]),
        .clear_active    (clear_active),
        .drop            (drop),
        .apb_req         (apb_req),
        .apb_write       (apb_write),
        .scrub_req       (scrub_req),
        .scrub_force     (scrub_force),
        .core_req        (core_req),
        .core_write      (core_write[2]),
        .full_word       (full_word),
        .core_may_ask    (core_may_ask),
        .core_cancel     (core_cancel),
        .advance         (advance),
        .flush           (flush),
        .single_next     (flag_single_next),
        .head_stale      (head_stale),
        .fresh_double    (fresh_double),
        .side_fixable    (side_single & ~side_stale),
        .head_match      (head_match),
        .held_match      (held_match),
        .side_match      (side_match),
        .deferred_match  (deferred_match),
        .enable_pin      (enable_pins[2]),
        .write_pin       (write_pins[2]),
        .slot_write      (),
        .slot_core_write (),
        .slot_store_read (),
        .pins_store      (),
        .fresh_store     (),
        .side_store      (),
        .side_double     (),
        .apb_done        (),
        .flag_single     (),
        .deferred_valid  (),
        .slot_core_read  (),
        .pins_core       (),
        .slot_apb_read   (),
        .slot_apb_write  (),
        .pins_apb        (),
        .fresh_apb       (),
        .side_apb        (),
        .pins_scrub      (),
        .fresh_scrub     (),
        .side_scrub      (),
        .entry_valid     (),
        .head_at         (),
        .fix_want        (),
        .merge_want      (),
        .apb_wins        (),
        .force_wins      (),
        .core_go         (),
        .deferred_go     (),
        .write_next      (),
        .deferred_load   ()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign entry_valid = queue_valid[ENTRIES-1:0];
    assign head_at     = queue_head[ENTRIES-1:0];

    // Codeword by priority
    // Every writer brings its check bits, so no encoder follows the choice.
    always_comb begin
        if (clear_active) begin
            word_next = 39'd0;
        end else if (fix_want) begin
            word_next = held_fixed;
        end else if (merge_want) begin
            word_next = {merged_check, merged_data};
        end else if (apb_wins) begin
            word_next = {apb_wcheck, apb_wdata};
        end else if (core_may_write) begin
            word_next = {core_wcheck, core_wdata};
        end else begin
            word_next = deferred_word;
        end
    end

    // Address by priority
    // The PC or AGU pointer of a core request comes to each copy from its own voted copy. The choice
    // between it and the shared address is made in the port copies.
    assign own_next = ~clear_active & ~fix_want & ~merge_want & ~apb_wins & ~force_wins & core_req & core_own;

    always_comb begin
        if (clear_active) begin
            shared_next = clear_addr;
        end else if (fix_want) begin
            shared_next = held_addr;
        end else if (merge_want) begin
            shared_next = side_addr;
        end else if (apb_wins) begin
            shared_next = apb_addr;
        end else if (force_wins) begin
            shared_next = scrub_addr;
        end else if (core_may_ask) begin
            shared_next = core_addr;
        end else if (deferred_valid) begin
            shared_next = deferred_addr;
        end else begin
            shared_next = scrub_addr;
        end
    end

    // Fault injection
    // The mask goes into the data of every slot chosen while armed, so the choice stays off the data
    // path, and the write that takes it ends the injection. The control block sees fault_taken a
    // cycle later, so a write chosen in that cycle is left alone.
    assign fault_apply = fault_arm & ~fault_taken;

    ram_macros u_macros (
        .clk         (clk),
        .scan_en     (scan_en),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr),
        .shared_addr (shared_next),
        .own         (own_next),
        .enable_next (enable_pins),
        .write_next  (write_pins),
        .wdata_next  (word_next ^ (fault_apply ? fault_mask : 39'd0)),
        .capture     (capture),
        .rdata       (captured),
        .mismatch    (macros_mismatch)
    );

    // The comparison of the slot copies is registered like the port copies' own.
    always_ff @(posedge clk) begin
        copies_differ <= |((copy_state[0] ^ copy_state[1]) | (copy_state[0] ^ copy_state[2]));
    end

    assign port_mismatch = macros_mismatch | copies_differ;

    // SLOT TRACKING
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_deferred   <= 1'b0;
            fault_taken     <= 1'b0;
            wr_valid        <= 1'b0;
        end else begin
            slot_deferred   <= deferred_go;
            fault_taken     <= fault_apply & write_next;
            wr_valid        <= slot_write;
        end
        slot_addr <= own_next ? own_addr[0] : shared_next;
        wr_addr   <= slot_addr;
    end

    assign core_slot = slot_core_read | slot_core_write | slot_store_read;

    // WORD ON THE OUTPUTS
    always_ff @(posedge clk) begin
        pins_addr <= slot_addr;
    end

    assign pins_stale = written(pins_addr);
    // A flushed word is still captured and only its valid bit cleared, which keeps a branch off the
    // capture enables.
    assign capture    = pins_core | pins_apb | pins_scrub | pins_store;

    // CORE WORD QUEUE
    // A word enters at the capture register. When the next word arrives, every queued word moves up
    // into the hold registers, the oldest highest, so the queue stays in order. The moves leave out
    // the word that leaves at the same edge, which only clears its valid bit.
    always_comb begin
        entry[0]       = captured;
        entry_addr[0]  = c_addr;
        entry_stale[0] = c_stale;
        for (int h = 1; h < ENTRIES; h++) begin
            entry[h]       = hold[h];
            entry_addr[h]  = hold_addr[h];
            entry_stale[h] = hold_stale[h];
        end
    end

    // Each queued word is compared with the tag before the head is selected, so that the compare runs
    // beside the vote of the head pointer and not behind it.
    always_comb begin
        head       = '0;
        head_addr  = '0;
        head_stale = 1'b0;
        head_tag   = 1'b0;
        entry_tag  = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            entry_tag[e] = (entry[e][31:0] & TAG_MASK) == TAG_VALUE;
            head         = head | (entry[e] & {39{head_at[e]}});
            head_addr    = head_addr | (entry_addr[e] & {9{head_at[e]}});
            head_stale   = head_stale | (entry_stale[e] & head_at[e]);
            head_tag     = head_tag | (entry_tag[e] & head_at[e]);
        end
    end

    assign core_valid     = |entry_valid;
    assign core_rdata     = head[31:0];
    assign core_word_addr = head_addr;
    assign core_tag       = head_tag;
    assign pop            = advance & core_valid;

    // Hold entry of each queued word after a move. The valid bits and the head are voted in the slot copies.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            rank[e] = '0;
            for (int older = e + 1; older < ENTRIES; older++) begin
                rank[e] = rank[e] + 3'(entry_valid[older]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            c_addr  <= pins_addr;
            c_stale <= pins_stale;
        end else begin
            c_stale <= c_stale | written(c_addr);
        end
        for (int h = 1; h < ENTRIES; h++) begin
            hold_stale[h] <= hold_stale[h] | written(hold_addr[h]);
            for (int e = 0; e < ENTRIES; e++) begin
                if (capture && entry_valid[e] && HOLDS - int'(rank[e]) == h) begin
                    hold[h]       <= entry[e];
                    hold_addr[h]  <= entry_addr[e];
                    hold_stale[h] <= entry_stale[e] | written(entry_addr[e]);
                end
            end
        end
    end

    // ERROR FLAGS
    // The syndrome of the oldest word ends in these registers, the flags and the held word with the
    // flagged bit inverted. Everything that acts on an error takes them a cycle later.
    assign flag_single_next = pop & ~flush & head_single;

    // verilator lint_off PINCONNECTEMPTY
    secded_check u_head_check (
        .word     (head),
        .single   (head_single),
        .double   (head_double),
        .error    (),
        .syndrome (head_syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flag_double <= 1'b0;
        end else begin
            flag_double <= pop & ~flush & head_double;
        end
        if (pop) begin
            held_fixed <= head_fixed;
            held_addr  <= head_addr;
        end
    end

    secded_fix u_head_fix (
        .word     (head),
        .syndrome (head_syndrome),
        .fixed    (head_fixed)
    );

    assign fixed_data = held_fixed[31:0];
    assign fixed_addr = held_addr;
    assign fixed_tag  = (held_fixed[31:0] & TAG_MASK) == TAG_VALUE;

    // SIDE WORD
    // verilator lint_off PINCONNECTEMPTY
    secded_check u_fresh_check (
        .word     (captured),
        .single   (fresh_single),
        .double   (fresh_double),
        .error    (),
        .syndrome (fresh_syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    always_ff @(posedge clk) begin
        if (fresh_apb || fresh_scrub || fresh_store) begin
            side_fixed  <= fresh_fixed;
            side_addr   <= c_addr;
            side_stale  <= c_stale | written(c_addr);
            side_single <= fresh_single;
        end else begin
            side_stale  <= side_stale | written(side_addr);
        end
    end

    secded_fix u_fresh_fix (
        .word     (captured),
        .syndrome (fresh_syndrome),
        .fixed    (fresh_fixed)
    );

    // APB response
    assign apb_rdata = side_fixed[31:0];
    assign apb_err   = side_apb & side_double;

    assign scrub_done   = side_scrub;
    assign scrub_double = side_scrub & side_double;

    // SUB-WORD STORE
    always_ff @(posedge clk) begin
        if (core_go && core_write[0] && !full_word) begin
            store_data   <= core_wdata;
            store_mask   <= core_wmask;
            store_report <= ~flush;
        end else begin
            store_report <= store_report & ~flush;
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merged_data[8*b +: 8] = store_mask[b] ? store_data[8*b +: 8] : side_fixed[8*b +: 8];
        end
    end

    secded_encode u_merge_encode (
        .data  (merged_data),
        .check (merged_check)
    );

    assign core_busy    = pins_store | fresh_store | merge_want;
    assign store_double = side_store & side_double & store_report;
    assign store_addr   = side_addr;

    // DEFERRED WRITE-BACK
    // One correction of an APB or scrubber read waits at a time. A correction that finds the slot
    // taken is dropped, and the scrubber's next pass repairs that word.
    always_ff @(posedge clk) begin
        if (deferred_load) begin
            deferred_addr <= side_addr;
            deferred_word <= side_fixed;
        end
    end

    // EVENTS
    assign corr_event = (flag_single & ~drop) | ((side_apb | side_scrub | side_store) & side_single);

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(capture && queued > 3'(HOLDS)));
            assert (!((pins_apb || pins_scrub || pins_store) && queued > 3'(HOLDS)));
            assert (!(pins_core && (pins_apb || pins_scrub || pins_store)));
        end
    end

endmodule
