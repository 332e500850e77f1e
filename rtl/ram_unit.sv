// One 512 x 39 protected RAM: macro pair, port arbitration, registered word, SEC-DED and write-back.
module ram_unit #(
    parameter logic [31:0] TAG_MASK  = 32'd0,   // data bits compared for core_tag
    parameter logic [31:0] TAG_VALUE = 32'd0
) (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, synchronous

    // core port: a request is for the edge that ends the requesting stage (IF1, or EX)
    input  logic        core_req,
    input  logic        core_write,
    input  logic [8:0]  core_addr,
    input  logic [31:0] core_wdata,
    input  logic [6:0]  core_wcheck,      // check bits of core_wdata, for a full-word store
    input  logic [3:0]  core_wmask,       // byte enables; not all ones: read, merge, write
    output logic        core_grant,       // the access is made at this edge, else replay
    output logic        core_busy,        // the two cycles after a granted sub-word store
    input  logic        advance,          // the word's checking stage (ID, or M2) takes a new word at this edge
    input  logic        flush,            // discard the core's words in flight
    output logic        core_valid,       // the checking stage holds a word of this RAM
    output logic [31:0] core_rdata,       // data bits as read, corrected after a single-bit stall
    output logic [31:0] core_next_rdata,  // core_rdata after this edge
    output logic        core_single,      // single-bit error: stall one cycle, written back then
    output logic        core_double,      // uncorrectable load word
    output logic        core_error,       // core_single or core_double, for the stall
    output logic        store_double,     // uncorrectable old word of a sub-word store, the port is reserved
    output logic [8:0]  core_word_addr,   // word address of the checked word
    output logic        core_tag,         // core_rdata matches TAG_VALUE in the TAG_MASK bits

    // APB port
    input  logic        apb_req,          // held until apb_done
    input  logic        apb_write,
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
    output logic        fault_taken,      // the masked write was made at this edge

    // events
    output logic        corr_event,       // a single-bit error was corrected this cycle
    output logic        wr_valid,         // a write of any agent at the last edge
    output logic [8:0]  wr_addr
);

    // MACRO PORT
    logic        ram_enable;
    logic        ram_write;
    logic        ram_read;
    logic [8:0]  ram_addr;
    logic [6:0]  merged_check;
    logic [38:0] ram_word;
    logic [38:0] ram_wdata;
    logic [38:0] ram_rdata;

    // core word in M1 (IF2) and in the checking stage
    logic        pending_on_pins;         // read at the last edge, word on the macro outputs
    logic        pending_held;            // captured during a stall
    logic        pending_in_hold;         // captured in the hold register, else the word register
    logic [8:0]  pending_addr;
    logic        pending_stale;           // the word was written after the read
    logic        check_valid;
    logic [8:0]  check_addr;
    logic        check_stale;
    logic [38:0] word_reg;
    logic [38:0] hold_reg;
    logic [38:0] word_advanced;
    logic [38:0] word_kept;
    logic [38:0] word_next;
    logic        tag_advanced;
    logic        tag_kept;
    logic        hold_tag;
    logic [31:0] check_data;
    logic        check_single;
    logic        check_double;
    logic        check_error;
    logic [6:0]  check_syndrome;
    logic [6:0]  check_bit_fix;
    logic [38:0] corrected_word;
    logic        reload;                  // the corrected word replaces the checked one
    logic        reload_single;           // check_single from the correction's own tree

    // APB reads, scrubber reads and sub-word store old words
    logic        side_apb_on_pins;
    logic        side_scrub_on_pins;
    logic        side_store_on_pins;
    logic        side_on_pins;
    logic        side_apb;
    logic        side_scrub;
    logic        side_store;
    logic [8:0]  side_flight_addr;
    logic [8:0]  side_addr;
    logic        side_stale;
    logic [38:0] side_reg;
    logic [31:0] side_data;
    logic        side_single;
    logic        side_double;
    logic [6:0]  side_syndrome;
    logic [6:0]  side_check_fix;

    // sub-word store
    logic [31:0] store_data;
    logic [3:0]  store_mask;
    logic        store_report;            // cleared by a flush before the check
    logic [31:0] merged_data;

    // corrections waiting for an idle cycle
    logic        deferred_valid;
    logic [8:0]  deferred_addr;
    logic [31:0] deferred_data;
    logic [6:0]  deferred_check;
    logic        deferred_load;
    logic        deferred_queue;

    // ARBITRATION
    logic        full_word;
    logic        reserved;
    logic        fix_needed;
    logic        fix_blocked;
    logic        clear_go;
    logic        merge_go;
    logic        fix_go;
    logic        apb_busy;
    logic        apb_wins;                // APB takes the port unless a write-back does
    logic        apb_go;
    logic        scrub_busy;
    logic        force_wins;
    logic        force_go;
    logic        granted;                 // core_grant with the write-back
    logic        core_go;
    logic        idle;
    logic        deferred_go;
    logic        scrub_go;
    logic        apb_write_done;

    // writes by source, and their hits on tracked words
    logic        early_write;             // clear, merge, write-back or APB
    logic [8:0]  early_addr;
    logic        core_write_go;
    logic        hit_pending;
    logic        hit_check;
    logic        hit_side;
    logic        hit_deferred;

    assign full_word = &core_wmask;
    assign reserved  = side_store_on_pins | side_store;

    // The write-back may use the second edge of a reservation. That edge only registers the
    // store's old word, which was read after the checked word and therefore holds the same data.
    assign fix_needed  = core_single & ~check_stale;
    assign fix_blocked = clear_active | side_store;

    assign clear_go    = clear_active;
    assign merge_go    = ~clear_active & side_store & ~side_double;
    assign fix_go      = fix_needed & ~fix_blocked;
    assign apb_busy    = apb_write_done | side_apb_on_pins | side_apb;
    assign apb_wins    = apb_req & ~apb_busy & ~clear_active & ~reserved;
    assign apb_go      = apb_wins & ~fix_go;
    assign scrub_busy  = side_scrub_on_pins | side_scrub;
    assign force_wins  = scrub_force & scrub_req & ~scrub_busy & ~clear_active & ~reserved & ~apb_wins;
    assign force_go    = force_wins & ~fix_go;
    assign granted     = ~clear_active & ~reserved & ~fix_go & ~apb_go & ~force_go;
    assign core_go     = core_req & granted;

    // The core's grant leaves out the write-back. The single-bit error that calls for it
    // stalls the requesting stage in the same cycle, and the flag stays off the grant.
    assign core_grant  = ~clear_active & ~reserved & ~apb_wins & ~force_wins;
    assign idle        = granted & ~core_req;
    assign deferred_go = idle & deferred_valid;
    assign scrub_go    = idle & ~deferred_valid & scrub_req & ~scrub_busy;

    assign early_write   = clear_go | merge_go | fix_go | (apb_go & apb_write);
    assign core_write_go = core_go & core_write & full_word;
    assign ram_write     = early_write | core_write_go | deferred_go;
    assign ram_read  = (apb_go & ~apb_write)
                     | force_go
                     | (core_go & ~(core_write & full_word))
                     | scrub_go;
    assign ram_enable = ram_write | ram_read;

    // Address by priority
    always_comb begin
        if (clear_active) begin
            ram_addr = clear_addr;
        end else if (side_store) begin
            ram_addr = side_addr;
        end else if (fix_go) begin
            ram_addr = check_addr;
        end else if (apb_go) begin
            ram_addr = apb_addr;
        end else if (force_go) begin
            ram_addr = scrub_addr;
        end else if (core_req) begin
            ram_addr = core_addr;
        end else if (deferred_valid) begin
            ram_addr = deferred_addr;
        end else begin
            ram_addr = scrub_addr;
        end
    end

    // Codeword by priority
    // Every writer brings its check bits, so no encoder follows the grant logic.
    always_comb begin
        if (clear_active) begin
            ram_word = 39'd0;
        end else if (side_store) begin
            ram_word = {merged_check, merged_data};
        end else if (fix_go) begin
            ram_word = corrected_word;
        end else if (apb_go) begin
            ram_word = {apb_wcheck, apb_wdata};
        end else if (core_req) begin
            ram_word = {core_wcheck, core_wdata};
        end else begin
            ram_word = {deferred_check, deferred_data};
        end
    end

    // Fault injection
    assign ram_wdata   = ram_word ^ (fault_arm ? fault_mask : 39'd0);
    assign fault_taken = fault_arm & ram_write;

    // Write events
    // They are registered, because the grant is too late for the compares behind them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= ram_write;
        end
        wr_addr <= early_write ? early_addr : (core_write_go ? core_addr : deferred_addr);
    end

    ram_macros u_ram (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata)
    );

    // Each writer's address is compared on its own, because the writers exclude each other. The
    // core's grant then meets the compares in one gate instead of steering the address mux.
    always_comb begin
        if (clear_active) begin
            early_addr = clear_addr;
        end else if (side_store) begin
            early_addr = side_addr;
        end else if (fix_go) begin
            early_addr = check_addr;
        end else begin
            early_addr = apb_addr;
        end
    end

    function automatic logic written(input logic [8:0] word);
        return (early_write & (early_addr == word))
             | (core_write_go & (core_addr == word))
             | (deferred_go & (deferred_addr == word));
    endfunction

    assign hit_pending  = written(pending_addr);
    assign hit_check    = written(check_addr);
    assign hit_side     = written(side_addr);
    assign hit_deferred = early_write & (early_addr == deferred_addr) | core_write_go & (core_addr == deferred_addr)
                        | deferred_go;

    // CORE WORD REGISTERS
    // The checking stage always reads the word register. A word read during a stall waits in
    // the hold register until the stage advances. At the end of a single-bit stall the word
    // register takes the corrected codeword, so no correction lies in front of the stage.
    // The late advance selects between two prepared words. The hold register may load on every
    // read, because it is read only after a stall has held the word register.
    function automatic logic tag_match(input logic [38:0] word);
        return (word[31:0] & TAG_MASK) == TAG_VALUE;
    endfunction

    always_comb begin
        if (pending_on_pins) begin
            word_advanced = ram_rdata;
            tag_advanced  = tag_match(ram_rdata);
        end else if (pending_held & pending_in_hold) begin
            word_advanced = hold_reg;
            tag_advanced  = hold_tag;
        end else if (reload) begin
            word_advanced = corrected_word;
            tag_advanced  = tag_match(corrected_word);
        end else begin
            word_advanced = word_reg;
            tag_advanced  = core_tag;
        end
        if (pending_on_pins & ~check_valid) begin
            word_kept = ram_rdata;
            tag_kept  = tag_match(ram_rdata);
        end else if (reload) begin
            word_kept = corrected_word;
            tag_kept  = tag_match(corrected_word);
        end else begin
            word_kept = word_reg;
            tag_kept  = core_tag;
        end
    end

    assign word_next = advance ? word_advanced : word_kept;

    always_ff @(posedge clk) begin
        word_reg <= word_next;
        core_tag <= advance ? tag_advanced : tag_kept;
        if (pending_on_pins & check_valid) begin
            hold_reg <= ram_rdata;
            hold_tag <= tag_match(ram_rdata);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_on_pins <= 1'b0;
            pending_held    <= 1'b0;
            check_valid     <= 1'b0;
        end else begin
            pending_on_pins <= core_go & ~core_write & ~flush;
            if (flush) begin
                pending_held <= 1'b0;
                check_valid  <= 1'b0;
            end else if (advance) begin
                pending_held <= 1'b0;
                check_valid  <= pending_on_pins | pending_held;
            end else if (pending_on_pins) begin
                pending_held <= 1'b1;
            end
        end
    end

    // Word tracking
    always_ff @(posedge clk) begin
        if (core_go) begin
            pending_addr <= ram_addr;
        end
        if (pending_on_pins) begin
            pending_in_hold <= ~advance & check_valid;
            pending_stale   <= hit_pending;
        end else begin
            pending_stale   <= pending_stale | hit_pending;
        end
        if (advance) begin
            check_addr    <= pending_addr;
            check_stale   <= hit_pending | (~pending_on_pins & pending_stale);
        end else begin
            check_stale   <= check_stale | hit_check;
        end
    end

    // CHECKING STAGE
    // The stall flags have their own syndrome tree, which keeps the load of the correction off
    // the stall path.
    secded_check u_flags (
        .word   (word_reg),
        .single (check_single),
        .double (check_double),
        .error  (check_error)
    );

    // verilator lint_off PINCONNECTEMPTY
    secded_decode u_check (
        .word     (word_reg),
        .data     (check_data),
        .single   (reload_single),
        .double   (),
        .syndrome (check_syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    always_comb begin
        for (int c = 0; c < 7; c++) begin
            check_bit_fix[c] = check_syndrome == 7'(1 << c);
        end
    end

    assign corrected_word = {word_reg[38:32] ^ check_bit_fix, check_data};

    // A write-back that waits for the port keeps the stall and the word until it is made. The
    // reload takes its flag from the correction's tree, which keeps the word register's selects
    // off the stall flags.
    assign reload = check_valid & reload_single & (check_stale | ~fix_blocked);

    assign core_valid      = check_valid;
    assign core_rdata      = word_reg[31:0];
    assign core_next_rdata = word_next[31:0];
    assign core_single     = check_valid & check_single;

    // SIDE WORD
    assign side_on_pins = side_apb_on_pins | side_scrub_on_pins | side_store_on_pins;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            side_apb_on_pins   <= 1'b0;
            side_scrub_on_pins <= 1'b0;
            side_store_on_pins <= 1'b0;
            side_apb           <= 1'b0;
            side_scrub         <= 1'b0;
            side_store         <= 1'b0;
            apb_write_done     <= 1'b0;
            deferred_valid     <= 1'b0;
        end else begin
            side_apb_on_pins   <= apb_go & ~apb_write;
            side_scrub_on_pins <= force_go | scrub_go;
            side_store_on_pins <= core_go & core_write & ~full_word;
            side_apb           <= side_apb_on_pins;
            side_scrub         <= side_scrub_on_pins;
            side_store         <= side_store_on_pins;
            apb_write_done     <= apb_go & apb_write;
            deferred_valid     <= deferred_queue | (deferred_valid & ~hit_deferred);
        end
    end

    always_ff @(posedge clk) begin
        if (side_on_pins) begin
            side_reg   <= ram_rdata;
            side_addr  <= side_flight_addr;
            side_stale <= written(side_flight_addr);
        end
        if (ram_read & ~(core_go & ~core_write)) begin
            side_flight_addr <= ram_addr;
        end
    end

    // verilator lint_off PINCONNECTEMPTY
    secded_check u_side_flags (
        .word   (side_reg),
        .single (side_single),
        .double (side_double),
        .error  ()
    );

    secded_decode u_side_check (
        .word     (side_reg),
        .data     (side_data),
        .single   (),
        .double   (),
        .syndrome (side_syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    always_comb begin
        for (int c = 0; c < 7; c++) begin
            side_check_fix[c] = side_syndrome == 7'(1 << c);
        end
    end

    // APB response
    assign apb_done  = apb_write_done | side_apb;
    assign apb_rdata = side_data;
    assign apb_err   = side_apb & side_double;

    // Scrubber response
    assign scrub_done   = side_scrub;
    assign scrub_double = side_scrub & side_double;

    // SUB-WORD STORE
    always_ff @(posedge clk) begin
        if (core_go & core_write & ~full_word) begin
            store_data   <= core_wdata;
            store_mask   <= core_wmask;
            store_report <= ~flush;
        end else begin
            store_report <= store_report & ~flush;
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merged_data[8*b +: 8] = store_mask[b] ? store_data[8*b +: 8] : side_data[8*b +: 8];
        end
    end

    secded_encode u_merge_encode (
        .data  (merged_data),
        .check (merged_check)
    );

    assign core_busy = reserved;

    // ERRORS
    assign core_double    = check_valid & check_double;
    assign core_error     = check_valid & check_error;
    assign store_double   = side_store & side_double & store_report;
    assign core_word_addr = side_store ? side_addr : check_addr;
    assign corr_event     = core_single | ((side_apb | side_scrub | side_store) & side_single);

    // DEFERRED WRITE-BACK
    // One correction waits at a time. A correction that finds the slot taken is dropped, and
    // the scrubber's next pass repairs that word. A correction whose word is written at the same
    // edge loads the slot but leaves it invalid, which keeps that compare off the slot's enable.
    assign deferred_load  = (side_apb | side_scrub)
                          & side_single
                          & ~side_stale
                          & (~deferred_valid | hit_deferred);
    assign deferred_queue = deferred_load & ~hit_side;

    always_ff @(posedge clk) begin
        if (deferred_load) begin
            deferred_addr  <= side_addr;
            deferred_data  <= side_data;
            deferred_check <= side_reg[38:32] ^ side_check_fix;
        end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(core_go && !advance && !flush));
            assert (!(core_req && fix_go));
        end
    end

endmodule
