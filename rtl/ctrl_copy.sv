// One copy of the voted control state with its own reset synchronizer, voter and next-state logic.

// Kept as its own module in synthesis, so the three copies and their voters are never merged.
(* keep_hierarchy *)
module ctrl_copy (
    input  logic         clk,
    input  logic         core_rst_n,       // raw port
    input  logic         test_mode,
    input  logic [1:0]   copy_id,          // 1, 2 or 3, as FAULT.COPY names it
    output logic         rst_n_out,        // this copy's synchronizer

    // state exchange between the copies
    output logic [242:0] own_state,
    input  logic [242:0] peer_state_0,
    input  logic [242:0] peer_state_1,

    // PC
    input  logic         pc_hold,
    input  logic         pc_redirect,
    input  logic [8:0]   pc_target,

    // core events
    input  logic         halt_valid,
    input  logic [3:0]   halt_cause,
    input  logic [8:0]   halt_pc,
    input  logic         ded_valid,
    input  logic [10:0]  ded_addr,
    input  logic         count_event,      // corrected error or TMR mismatch
    input  logic         mismatch,
    input  logic         agu_advance,
    input  logic         agu_ahead,        // a dual MAC in EX, whose step a dual MAC in ID reads
    input  logic         x_port_now,       // the X port takes the pointer itself, for a dual MAC in EX
    input  logic         y_port_now,
    input  logic         scrub_advance,
    input  logic [2:0]   ram_wr_valid,
    input  logic [8:0]   ram_wr_addr [3],
    input  logic         fault_taken,

    // CSR writes, APB already merged over the core
    input  logic [17:0]  write_enable,
    input  logic [31:0]  write_data [18],

    // voted view, each field once
    output logic [8:0]   pc,
    output logic         running,
    output logic         start,
    output logic         restart,          // a restart begins at this edge
    output logic         scrub_enable,
    output logic         clear_busy,
    output logic [8:0]   clear_addr,
    output logic [3:0]   status_cause,     // STATUS.HALT_CAUSE
    output logic         err_uncorr,
    output logic         tmr_mismatch,
    output logic         restarted,
    output logic [15:0]  err_ccount,
    output logic [15:0]  err_ucount,
    output logic         err_addr_valid,
    output logic [10:0]  err_addr,
    output logic [31:0]  cycle,
    output logic [1:0]   fault_copy,
    output logic [2:0]   fault_target,
    output logic [38:0]  fault_mask,       // {CHECK_MASK, FAULT_MASK}
    output logic [8:0]   x_ptr,
    output logic [9:0]   x_step,
    output logic [8:0]   x_base,
    output logic [9:0]   x_len,
    output logic [8:0]   y_ptr,
    output logic [9:0]   y_step,
    output logic [8:0]   y_base,
    output logic [9:0]   y_len,
    output logic [8:0]   scrub_ptr,
    output logic [8:0]   epc,

    // this copy's sources of the RAM port copies
    output logic [8:0]   port_pc,          // next PC
    output logic [8:0]   port_x,           // X pointer for the next slot
    output logic [8:0]   port_y
);

    typedef struct packed {
        logic [8:0]  pc;
        logic        run;
        logic        start;
        logic        scrub_en;
        logic        clear_busy;
        logic [8:0]  clear_count;
        logic [3:0]  halt_cause;
        logic        err_uncorr;
        logic        tmr_mismatch;
        logic        restarted;
        logic [15:0] err_ccount;
        logic [15:0] err_ucount;
        logic        err_addr_valid;
        logic [10:0] err_addr;          // {SOURCE, WORD}
        logic [31:0] cycle;
        logic [1:0]  fault_copy;
        logic [2:0]  fault_target;
        logic [6:0]  check_mask;
        logic [31:0] fault_mask;
        logic [8:0]  x_ptr;
        logic [9:0]  x_step;
        logic [8:0]  x_base;
        logic [9:0]  x_len;
        logic [8:0]  y_ptr;
        logic [9:0]  y_step;
        logic [8:0]  y_base;
        logic [9:0]  y_len;
        logic [8:0]  scrub_ptr;
        logic [8:0]  epc;
    } ctrl_state_t;

    // CSR indices
    localparam int CTRL       = 0;
    localparam int STATUS     = 1;
    localparam int ERR_CCOUNT = 2;
    localparam int ERR_UCOUNT = 3;
    localparam int CYCLE      = 5;
    localparam int FAULT      = 6;
    localparam int FAULT_MASK = 7;
    localparam int X_PTR      = 8;
    localparam int X_STEP     = 9;
    localparam int X_BASE     = 10;
    localparam int X_LEN      = 11;
    localparam int Y_PTR      = 12;
    localparam int Y_STEP     = 13;
    localparam int Y_BASE     = 14;
    localparam int Y_LEN      = 15;

    logic        rst_n;
    ctrl_state_t state_q;
    ctrl_state_t peer_0;
    ctrl_state_t peer_1;
    ctrl_state_t vote;
    ctrl_state_t next;
    ctrl_state_t state_d;

    // RESET SYNCHRONIZER
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    assign rst_n_out = rst_n;

    // VOTER
    assign peer_0 = peer_state_0;
    assign peer_1 = peer_state_1;
    assign vote   = (state_q & peer_0) | (state_q & peer_1) | (peer_0 & peer_1);

    // CORE STATE EVENTS
    logic ctrl_write;
    logic start_command;
    logic stop_command;
    logic clear_command;
    logic first_ded;
    logic second_ded;
    logic halt;
    logic clear_last;

    // A CTRL write that sets CLEAR while RUN is 1 is refused as a whole.
    assign ctrl_write    = write_enable[CTRL] & ~(write_data[CTRL][2] & vote.run);
    assign start_command = ctrl_write & write_data[CTRL][0] & ~write_data[CTRL][2] & ~vote.run;
    assign stop_command  = ctrl_write & ~write_data[CTRL][0];
    assign clear_command = ctrl_write & write_data[CTRL][2];
    assign first_ded     = ded_valid & ~vote.err_uncorr;
    assign second_ded    = ded_valid & vote.err_uncorr;
    assign restart       = first_ded & vote.run;
    assign halt          = vote.run & ~vote.start & ~restart & (second_ded | halt_valid);
    assign clear_last    = vote.clear_count == 9'd511;

    // ERR_ADDR.VALID clears when the recorded RAM word is written again
    logic err_word_match;

    always_comb begin
        err_word_match = 1'b0;
        for (int r = 0; r < 3; r++) begin
            if (ram_wr_valid[r] && vote.err_addr[10:9] == 2'(r) && ram_wr_addr[r] == vote.err_addr[8:0]) begin
                err_word_match = 1'b1;
            end
        end
    end

    // EVENT REGISTERS
    // The address compare and the count event end in flops of this copy, which are not voted because every
    // cycle reloads them from the vote and the shared inputs. A match in the cycle of a new record compared
    // the old address, so it is dropped.
    logic err_word_written;
    logic count_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_word_written <= 1'b0;
            count_pending    <= 1'b0;
        end else begin
            err_word_written <= err_word_match & ~ded_valid;
            count_pending    <= count_event;
        end
    end

    // AGU STEPS
    logic [8:0] x_stepped;
    logic [8:0] y_stepped;

    agu_step u_x_step (
        .pointer      (vote.x_ptr),
        .step         (vote.x_step),
        .base         (vote.x_base),
        .length       (vote.x_len),
        .next_pointer (x_stepped)
    );

    agu_step u_y_step (
        .pointer      (vote.y_ptr),
        .step         (vote.y_step),
        .base         (vote.y_base),
        .length       (vote.y_len),
        .next_pointer (y_stepped)
    );

    // PC
    // The redirect and the fetch stall arrive late, so each selects between prepared values,
    // the redirect last.
    logic       pc_reset;
    logic [8:0] pc_held;
    logic [8:0] pc_moved;
    logic [8:0] pc_kept;

    assign pc_reset = start_command | restart | vote.start;
    assign pc_held  = pc_reset ? 9'd0 : vote.pc;
    assign pc_moved = (vote.run && !pc_reset) ? vote.pc + 9'd1 : pc_held;
    assign pc_kept  = pc_hold ? pc_held : pc_moved;

    // NEXT STATE
    always_comb begin
        next = vote;

        next.pc = (pc_redirect && !pc_reset) ? pc_target : pc_kept;

        // run, start and halt
        next.run   = start_command | (vote.run & ~stop_command & ~halt);
        next.start = start_command | restart;

        if (start_command) begin
            next.halt_cause = 4'd0;
            next.epc        = 9'd0;
        end else if (halt && second_ded) begin
            next.halt_cause = 4'd7;
            next.epc        = halt_pc;
        end else if (halt) begin
            next.halt_cause = halt_cause;
            next.epc        = halt_pc;
        end

        // CTRL
        if (ctrl_write) begin
            next.scrub_en = write_data[CTRL][1];
        end

        if (clear_command) begin
            next.clear_busy  = 1'b1;
            next.clear_count = 9'd0;
        end else if (vote.clear_busy) begin
            next.clear_busy  = ~clear_last;
            next.clear_count = vote.clear_count + 9'd1;
        end

        // STATUS, set wins over write-one-to-clear
        next.err_uncorr   = ded_valid | (vote.err_uncorr & ~(write_enable[STATUS] & write_data[STATUS][8]));
        next.tmr_mismatch = mismatch | (vote.tmr_mismatch & ~(write_enable[STATUS] & write_data[STATUS][9]));
        next.restarted    = restart | (vote.restarted & ~(write_enable[STATUS] & write_data[STATUS][10]));

        // error counters saturate at 65,535
        if (write_enable[ERR_CCOUNT]) begin
            next.err_ccount = write_data[ERR_CCOUNT][15:0];
        end else if (count_pending && vote.err_ccount != 16'hffff) begin
            next.err_ccount = vote.err_ccount + 16'd1;
        end

        if (write_enable[ERR_UCOUNT]) begin
            next.err_ucount = write_data[ERR_UCOUNT][15:0];
        end else if (ded_valid && vote.err_ucount != 16'hffff) begin
            next.err_ucount = vote.err_ucount + 16'd1;
        end

        // ERR_ADDR
        if (ded_valid) begin
            next.err_addr_valid = 1'b1;
            next.err_addr       = ded_addr;
        end else if (clear_command || err_word_written) begin
            next.err_addr_valid = 1'b0;
        end

        // CYCLE
        if (write_enable[CYCLE]) begin
            next.cycle = write_data[CYCLE];
        end else begin
            next.cycle = vote.cycle + 32'd1;
        end

        // FAULT: COPY acts for one cycle, TARGET for one injected write
        if (write_enable[FAULT]) begin
            next.fault_copy   = write_data[FAULT][1:0];
            next.fault_target = write_data[FAULT][4:2];
            next.check_mask   = write_data[FAULT][22:16];
        end else begin
            next.fault_copy = 2'd0;
            if (fault_taken) begin
                next.fault_target = 3'd0;
            end
        end

        if (write_enable[FAULT_MASK]) begin
            next.fault_mask = write_data[FAULT_MASK];
        end

        // X AGU
        if (write_enable[X_PTR]) begin
            next.x_ptr = write_data[X_PTR][8:0];
        end else if (agu_advance) begin
            next.x_ptr = x_stepped;
        end

        if (write_enable[X_STEP]) begin
            next.x_step = write_data[X_STEP][9:0];
        end

        if (write_enable[X_BASE]) begin
            next.x_base = write_data[X_BASE][8:0];
        end

        if (write_enable[X_LEN]) begin
            next.x_len = write_data[X_LEN][9:0];
        end

        // Y AGU
        if (write_enable[Y_PTR]) begin
            next.y_ptr = write_data[Y_PTR][8:0];
        end else if (agu_advance) begin
            next.y_ptr = y_stepped;
        end

        if (write_enable[Y_STEP]) begin
            next.y_step = write_data[Y_STEP][9:0];
        end

        if (write_enable[Y_BASE]) begin
            next.y_base = write_data[Y_BASE][8:0];
        end

        if (write_enable[Y_LEN]) begin
            next.y_len = write_data[Y_LEN][9:0];
        end

        // scrub pointer
        if (scrub_advance) begin
            next.scrub_ptr = vote.scrub_ptr + 9'd1;
        end
    end

    // FAULT INJECTION AND REGISTER
    always_comb begin
        if (vote.fault_copy == copy_id) begin
            state_d = ~next;
        end else begin
            state_d = next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else begin
            state_q <= state_d;
        end
    end

    assign own_state = state_q;

    // VOTED VIEW
    // Every field leaves once and without padding, because constant or repeated output bits
    // cost a tie cell or a buffer in each kept copy. The control block assembles the CSRs.
    assign pc             = vote.pc;
    assign running        = vote.run;
    assign start          = vote.start;
    assign scrub_enable   = vote.scrub_en;
    assign clear_busy     = vote.clear_busy;
    assign clear_addr     = vote.clear_count;
    assign status_cause   = vote.halt_cause;
    assign err_uncorr     = vote.err_uncorr;
    assign tmr_mismatch   = vote.tmr_mismatch;
    assign restarted      = vote.restarted;
    assign err_ccount     = vote.err_ccount;
    assign err_ucount     = vote.err_ucount;
    assign err_addr_valid = vote.err_addr_valid;
    assign err_addr       = vote.err_addr;
    assign cycle          = vote.cycle;
    assign fault_copy     = vote.fault_copy;
    assign fault_target   = vote.fault_target;
    assign fault_mask     = {vote.check_mask, vote.fault_mask};
    assign x_ptr          = vote.x_ptr;
    assign x_step         = vote.x_step;
    assign x_base         = vote.x_base;
    assign x_len          = vote.x_len;
    assign y_ptr          = vote.y_ptr;
    assign y_step         = vote.y_step;
    assign y_base         = vote.y_base;
    assign y_len          = vote.y_len;
    assign scrub_ptr      = vote.scrub_ptr;
    assign epc            = vote.epc;

    // RAM PORT SOURCES
    // A dual MAC in ID reads the pointer as the one in EX leaves it, a dual MAC in EX its own. A CSR
    // write in EX holds a dual MAC in ID, which keeps the CSR data off these paths.
    assign port_pc = next.pc;
    assign port_x  = (agu_ahead && !x_port_now) ? x_stepped : vote.x_ptr;
    assign port_y  = (agu_ahead && !y_port_now) ? y_stepped : vote.y_ptr;

endmodule
