// Seven-stage RV32I pipeline with the custom-0 dual-MAC operations and the stream ports.
module core #(
    parameter int ACCUMULATORS = 2
) (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, synchronous
    input  logic        core_rst_n,       // raw port, for the stream port's synchronizer
    input  logic        test_mode,
    input  logic        test_enable,

    // control block
    input  logic        running,
    input  logic        start,
    output logic        pc_hold,
    output logic        pc_redirect,
    output logic [8:0]  pc_target,
    output logic        halt_valid,
    output logic [3:0]  halt_cause,
    output logic [8:0]  halt_pc,          // also the failing instruction while ded_valid is high
    input  logic        scrub_ded_valid,
    input  logic [10:0] scrub_ded_addr,
    output logic        ded_valid,        // registered, the core's error before the scrubber's
    output logic [10:0] ded_addr,
    output logic        corr_valid,       // register-file correction this cycle
    output logic        csr_valid,
    output logic [4:0]  csr_index,
    output logic        csr_write,
    output logic [31:0] csr_wdata,
    input  logic [31:0] csr_rdata,
    output logic        agu_advance,
    output logic        agu_ahead,        // a dual MAC in EX, whose step the address of one in ID reads
    output logic        x_port_now,       // the X request is a dual MAC's in EX, at its own pointer
    output logic        y_port_now,
    input  logic [1:0]  fault_copy,       // voted copy that takes its inverted next value
    output logic        copy_mismatch,    // the copies of the EX access state disagreed in the last cycle
    input  logic        fault_arm,        // the register file is the fault target
    input  logic [38:0] fault_mask,
    output logic        fault_taken,

    // program RAM, addressed by the PC
    output logic        fetch_req,        // for the slot at the next edge
    input  logic        fetch_slot,       // this cycle's slot reads the PC
    input  logic        fetch_room,
    output logic        fetch_advance,    // ID takes the oldest word
    output logic        fetch_flush,
    input  logic        fetch_valid,
    input  logic [31:0] fetch_rdata,      // oldest word, as read
    input  logic [8:0]  fetch_word_addr,
    input  logic        fetch_dmac,       // the word has the dual-MAC fields apart from the accumulator index
    output logic        fetch_drop,       // the word that entered EX at the last edge is dropped
    input  logic        fetch_single,     // flags of the word that entered EX at the last edge
    input  logic        fetch_single_next,
    input  logic        fetch_double,
    input  logic [31:0] fetch_fixed,      // that word corrected
    input  logic [8:0]  fetch_fixed_addr,
    input  logic        fetch_fixed_dmac,

    // X and Y RAM, requests for the slot at the next edge
    output logic [31:0] data_wdata,
    output logic [6:0]  data_wcheck,
    output logic [3:0]  data_wmask,
    output logic        data_flush,
    output logic        x_req,
    output logic [2:0]  x_write,          // one bit per copy
    output logic [8:0]  x_addr,
    output logic        x_own,            // the X request reads the AGU pointer
    output logic        x_may_ask,        // registered: a load or store in EX may ask for X now
    output logic        x_may_write,      // registered: a store in EX may ask for X now
    output logic        x_cancel,         // the read in this cycle's slot is void
    input  logic        x_slot,           // this cycle's slot is the core's
    input  logic        x_busy,
    output logic        x_advance,        // M2 takes the oldest word
    input  logic        x_valid,
    input  logic [31:0] x_rdata,
    input  logic        x_single,         // flags of the word that left M2 at the last edge
    input  logic        x_double,
    input  logic [31:0] x_fixed,
    input  logic [8:0]  x_fixed_addr,
    input  logic        x_store_double,   // old word of a sub-word store
    input  logic [8:0]  x_store_addr,
    output logic        y_req,
    output logic [2:0]  y_write,
    output logic [8:0]  y_addr,
    output logic        y_own,
    output logic        y_may_ask,
    output logic        y_may_write,
    output logic        y_cancel,
    input  logic        y_slot,
    input  logic        y_busy,
    output logic        y_advance,
    input  logic        y_valid,
    input  logic [31:0] y_rdata,
    input  logic        y_single,
    input  logic        y_double,
    input  logic [31:0] y_fixed,
    input  logic [8:0]  y_fixed_addr,
    input  logic        y_store_double,
    input  logic [8:0]  y_store_addr,

    // dual MAC
    output logic        mac_issue,
    output logic [1:0]  mac_issue_acc,
    output logic        mac_issue_load,
    output logic        mac_issue_sub,
    output logic        mac_redo_x,       // reload the operand from the corrected word and multiply again
    output logic        mac_redo_y,
    output logic        mac_cancel,       // drop the product of the last issue
    input  logic        mac_busy,
    output logic [1:0]  mac_acc,
    output logic        mac_clear,
    output logic        mac_clear_all,
    output logic        mac_combine,
    output logic        mac_read_mac,
    output logic        mac_read_pack,
    input  logic [31:0] mac_read_data,

    // sample streams
    input  logic [31:0] smp_in_data,
    input  logic        smp_in_valid,
    output logic        smp_in_ready,
    output logic [31:0] smp_out_data,
    output logic        smp_out_valid,
    input  logic        smp_out_ready,

    // scrubber
    output logic        replay_pending,
    output logic        dmac_in_id_ex
);

    localparam logic [1:0] RESULT_LINK = 2'd1;
    localparam logic [1:0] RESULT_CSR  = 2'd2;
    localparam logic [1:0] RESULT_ACC  = 2'd3;

    // STAGE CONTROL
    logic        live;                    // running and not starting
    logic        id_valid;
    logic        ex_valid;
    logic        m1_valid;
    logic        m2_valid;
    logic        wb_valid;
    logic        id_wait;
    logic        ex_free;
    logic        en_id;
    logic        en_ex;
    logic        en_m;
    logic        en_wb;
    logic        hold_all;
    logic        word_hold;               // an X or Y word that left M2 is corrected this cycle
    logic        store_failed;            // the old word of a sub-word store is uncorrectable
    logic        hold_ex;
    logic        ex_port_wait;            // an access of EX has not had its slot
    logic        kill_front;              // IF1 to ID
    logic        kill_ex;
    logic        kill_m;                  // M1 and M2

    assign live = running & ~start;

    // ID decode
    logic [4:0]  id_rs1;
    logic [4:0]  id_rs2;
    logic [4:0]  read_addr_1 [4];
    logic [4:0]  read_addr_2 [4];
    logic [4:0]  id_rd;
    logic        id_uses_rs1;
    logic        id_uses_rs2;
    logic        id_writes_rd;
    logic [31:0] id_immediate;
    logic [3:0]  id_alu_op;
    logic        id_alu_a_pc;
    logic        id_alu_a_zero;
    logic        id_alu_b_immediate;
    logic [1:0]  id_result_select;
    logic [2:0]  id_funct3;
    logic        id_branch;
    logic        id_jal;
    logic        id_jalr;
    logic        id_load;
    logic        id_store;
    logic        id_csr;
    logic        id_csr_writes;
    logic [4:0]  id_csr_index;
    logic        id_dmac;
    logic        id_dmac_early;           // from the flag registered with the word
    logic        id_aclr;
    logic        id_acomb;
    logic        id_ard;
    logic [1:0]  id_acc;
    logic        id_mode_high;
    logic        id_mode_low;
    logic [1:0]  id_halt_code;
    logic        replay;                  // ID holds the corrected word of the squashed EX
    logic [31:0] id_word;
    logic [8:0]  id_pc;
    logic        id_enters;               // ID moves into EX at this edge
    logic [31:0] read_data_1;
    logic [31:0] read_data_2;
    logic        read_error_1;
    logic        read_error_2;
    logic        read_double_1;
    logic        read_double_2;
    logic [6:0]  read_syndrome_1;
    logic [6:0]  read_syndrome_2;

    // EX registers
    logic        ex_clk;
    logic        ex_load_clk;
    logic [8:0]  ex_pc;
    logic [4:0]  ex_rs1;
    logic [4:0]  ex_rs2;
    logic [4:0]  ex_rd;
    logic        ex_uses_rs1;
    logic        ex_uses_rs2;
    logic        ex_writes_rd;
    logic [31:0] ex_immediate;
    logic [3:0]  ex_alu_op;
    logic        ex_alu_a_pc;
    logic        ex_alu_a_zero;
    logic        ex_alu_b_immediate;
    logic [1:0]  ex_result_select;
    logic [2:0]  ex_funct3;
    logic        ex_branch;
    logic        ex_jal;
    logic        ex_jalr;
    logic        ex_load;
    logic        ex_store;
    logic        ex_csr;
    logic        ex_csr_writes;
    logic [4:0]  ex_csr_index;
    logic        ex_dmac;
    logic        ex_aclr;
    logic        ex_acomb;
    logic [1:0]  ex_acc;
    logic        ex_mode_high;
    logic        ex_mode_low;
    logic [1:0]  ex_halt_code;
    logic        ex_squash;               // the instruction word of EX had an error
    logic        ex_sent;                 // a load or store has made its request
    logic        ex_mem_first;
    logic        ex_need_x;               // EX still needs its X slot
    logic        ex_need_y;
    logic        ex_asked_x;              // this cycle's X slot was asked for EX
    logic        ex_asked_y;
    logic        x_got;
    logic        y_got;
    logic        x_req_ex;
    logic        y_req_ex;
    logic        x_req_id;
    logic        y_req_id;
    logic [8:0]  access_state [3];        // the EX access copies, exchanged for their votes
    logic [2:0]  store_copy;              // each copy's vote of ex_store
    logic        ports_done;
    logic [8:0]  store_pc;
    logic [31:0] ex_data_1;               // register words as read, or values captured during a hold
    logic [31:0] ex_data_2;
    logic [6:0]  ex_syndrome_1;
    logic [6:0]  ex_syndrome_2;
    logic [38:0] ex_fixed_1;              // the register words corrected
    logic [38:0] ex_fixed_2;
    logic        ex_error_1;              // the register word read in ID was not a codeword
    logic        ex_error_2;
    logic        ex_double_1;
    logic        ex_double_2;
    logic        ex_first;                // first cycle in EX
    logic [2:0]  ex_bypass_1;             // {WB, M2, M1}
    logic [2:0]  ex_bypass_2;
    logic        ex_direct_1;             // no bypass, the register word is used
    logic        ex_direct_2;
    logic [2:0]  id_bypass_1;
    logic [2:0]  id_bypass_2;

    // EX logic
    logic        ex_live;
    logic        ex_real;                 // EX holds an instruction that was not squashed
    logic        ex_blocked;              // held by a stall that any instruction in EX obeys
    logic [31:0] op1_value;
    logic [31:0] op2_value;
    logic        op1_error;
    logic        op2_error;
    logic        op1_uncorrectable;
    logic        op2_uncorrectable;
    logic [31:0] alu_a;
    logic [31:0] alu_b;
    logic [31:0] alu_result;
    logic        alu_equal;
    logic        alu_less;
    logic        alu_less_unsigned;
    logic        condition;
    logic        taken;
    logic [9:0]  branch_sum;              // PC plus immediate bits 10:2, with the carry out of bit 10
    logic        branch_in_program;
    logic        target_ok;
    logic [10:0] mem_address;
    logic        mem_in_program;
    logic        mem_x_access;
    logic        mem_y_access;
    logic        mem_stream_in;
    logic        mem_stream_out;
    logic        mem_status;
    logic        mem_misaligned;
    logic        mem_unmapped;
    logic [8:0]  mem_word_address;
    logic [3:0]  ex_halt_cause;
    logic        halt_now;
    logic        redirect;                // a taken branch or jump leaves EX at this edge
    logic        redirect_q;              // it acts on the front and the PC in this cycle
    logic [8:0]  target_q;
    logic [8:0]  branch_target;
    logic        stream_wait;
    logic        halt_wait;
    logic [31:0] csr_operand;
    logic [31:0] ex_result;

    // register-file check
    logic        reg_error;
    logic        reg_double;
    logic        fix_1;
    logic        fix_2;
    logic        correction_pending;      // second operand still to write back
    logic        ded_m2;
    logic        ded_ex;
    logic        ded_core;
    logic [10:0] ded_core_addr;
    logic [8:0]  ded_core_pc;
    logic        ded_from_core;
    logic [8:0]  ded_pc;

    // streams
    logic        stream_pop;
    logic        stream_push;
    logic [31:0] stream_word;
    logic        stream_in_full;
    logic        stream_out_full;

    // M1, M2 and WB registers
    logic        m1_clk;
    logic [8:0]  m1_pc;
    logic [4:0]  m1_rd;
    logic        m1_writes_rd;
    logic [31:0] m1_result;
    logic        m1_load;
    logic        m1_load_x;
    logic        m1_load_y;
    logic [2:0]  m1_funct3;
    logic [1:0]  m1_offset;
    logic        m1_dmac;
    logic [1:0]  m1_acc;
    logic        m1_mac_sub;
    logic        m1_mac_load;
    logic        m2_clk;
    logic [8:0]  m2_pc;
    logic [4:0]  m2_rd;
    logic        m2_writes_rd;
    logic [31:0] m2_result;
    logic        m2_load_x;
    logic        m2_load_y;
    logic [2:0]  m2_funct3;
    logic [1:0]  m2_offset;
    logic        m2_dmac;
    logic [1:0]  m2_acc;
    logic        m2_mac_sub;
    logic        m2_mac_load;
    logic [31:0] m2_loaded;
    logic        wb_clk;
    logic [8:0]  wb_pc;
    logic [4:0]  wb_rd;
    logic        wb_writes_rd;
    logic [31:0] wb_result;
    logic        wb_load_x;
    logic        wb_load_y;
    logic [2:0]  wb_funct3;
    logic [1:0]  wb_offset;
    logic        wb_dmac;
    logic [31:0] wb_fixed;

    // register-file write port
    logic        rf_write;
    logic [4:0]  rf_write_addr;
    logic [31:0] rf_write_data;

    // FETCH
    // The PC is read in the slot at the next edge when the word queue will have room for it. The
    // PC moves on exactly when its slot is taken, so the queue never loses a word.
    assign fetch_req     = live & fetch_room;
    assign pc_hold       = ~fetch_slot;
    assign fetch_advance = en_id & ~replay;
    assign fetch_flush   = kill_front;
    assign fetch_drop    = redirect_q;

    // ID WORD
    // After an instruction word with a single-bit error has entered EX, EX drops it and ID
    // decodes the corrected word in its place. The queued words wait behind it. The replay bit
    // is voted with the EX access state.
    assign id_valid = fetch_valid | replay;
    assign id_word  = replay ? fetch_fixed : fetch_rdata;
    assign id_pc    = replay ? fetch_fixed_addr : fetch_word_addr;

    // DECODE
    decode #(
        .ACCUMULATORS (ACCUMULATORS)
    ) u_decode (
        .instruction     (id_word),
        .rs1             (id_rs1),
        .rs2             (id_rs2),
        .rd              (id_rd),
        .uses_rs1        (id_uses_rs1),
        .uses_rs2        (id_uses_rs2),
        .writes_rd       (id_writes_rd),
        .immediate       (id_immediate),
        .alu_op          (id_alu_op),
        .alu_a_pc        (id_alu_a_pc),
        .alu_a_zero      (id_alu_a_zero),
        .alu_b_immediate (id_alu_b_immediate),
        .result_select   (id_result_select),
        .funct3          (id_funct3),
        .is_branch       (id_branch),
        .is_jal          (id_jal),
        .is_jalr         (id_jalr),
        .is_load         (id_load),
        .is_store        (id_store),
        .is_csr          (id_csr),
        .csr_writes      (id_csr_writes),
        .csr_index       (id_csr_index),
        .is_dmac         (id_dmac),
        .is_aclr         (id_aclr),
        .is_acomb        (id_acomb),
        .is_ard          (id_ard),
        .acc_index       (id_acc),
        .mode_high       (id_mode_high),
        .mode_low        (id_mode_low),
        .halt_code       (id_halt_code)
    );

    // The register read takes the rs fields of the queued word, because each macro output drives
    // its capture flip-flop alone.
    for (genvar k = 0; k < 4; k++) begin : g_rs
        assign read_addr_1[k] = id_word[19:15];
        assign read_addr_2[k] = id_word[24:20];
    end

    regfile u_regfile (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .clear           (start),
        .read_addr_1     (read_addr_1),
        .read_addr_2     (read_addr_2),
        .read_data_1     (read_data_1),
        .read_data_2     (read_data_2),
        .read_error_1    (read_error_1),
        .read_error_2    (read_error_2),
        .read_double_1   (read_double_1),
        .read_double_2   (read_double_2),
        .read_syndrome_1 (read_syndrome_1),
        .read_syndrome_2 (read_syndrome_2),
        .write_enable    (rf_write),
        .write_addr      (rf_write_addr),
        .write_data      (rf_write_data),
        .fault_arm       (fault_arm),
        .fault_mask      (fault_mask),
        .fault_taken     (fault_taken)
    );

    hazard_control u_hazard (
        .id_valid         (id_valid),
        .id_rs1           (id_rs1),
        .id_rs2           (id_rs2),
        .id_uses_rs1      (id_uses_rs1),
        .id_uses_rs2      (id_uses_rs2),
        .id_csr_write     (id_csr & id_csr_writes),
        .id_acc_op        (id_aclr | id_acomb | id_ard),
        .id_dmac          (id_dmac),
        .ex_valid         (ex_real),
        .ex_load          (ex_load),
        .ex_writes_rd     (ex_writes_rd),
        .ex_rd            (ex_rd),
        .ex_dmac          (ex_dmac),
        .ex_subword_store (ex_store & (ex_funct3[1:0] != 2'b10)),
        .ex_csr_write     (ex_csr & ex_csr_writes),
        .m1_valid         (m1_valid),
        .m1_load          (m1_load),
        .m1_writes_rd     (m1_writes_rd),
        .m1_rd            (m1_rd),
        .m1_dmac          (m1_dmac),
        .m2_valid         (m2_valid),
        .m2_dmac          (m2_dmac),
        .mac_busy         (mac_busy),
        .ram_busy         (x_busy | y_busy),
        .hold_all         (hold_all),
        .word_hold        (word_hold),
        .hold_ex          (hold_ex),
        .ex_port_wait     (ex_port_wait),
        .halt_wait        (halt_wait),
        .id_wait          (id_wait),
        .ex_free          (ex_free),
        .en_id            (en_id),
        .en_ex            (en_ex),
        .en_m             (en_m),
        .en_wb            (en_wb)
    );

    // Bypass selects for the next cycle, youngest producer first. An EX instruction that does not
    // reach M1 halts or restarts the core, and the instruction behind it never acts.
    always_comb begin
        id_bypass_1[0] = ex_real & ex_writes_rd & (ex_rd == id_rs1);
        id_bypass_1[1] = ~id_bypass_1[0] & m1_valid & m1_writes_rd & (m1_rd == id_rs1);
        id_bypass_1[2] = ~id_bypass_1[0] & ~id_bypass_1[1] & m2_valid & m2_writes_rd & (m2_rd == id_rs1);
        id_bypass_2[0] = ex_real & ex_writes_rd & (ex_rd == id_rs2);
        id_bypass_2[1] = ~id_bypass_2[0] & m1_valid & m1_writes_rd & (m1_rd == id_rs2);
        id_bypass_2[2] = ~id_bypass_2[0] & ~id_bypass_2[1] & m2_valid & m2_writes_rd & (m2_rd == id_rs2);
    end

    // ID TO EX
    assign id_enters = id_valid & en_id & ~kill_front;

    assign ex_squash = fetch_single | fetch_double | redirect_q;
    assign ex_real   = ex_valid & ~ex_squash;

    always_ff @(posedge clk) begin
        ex_first <= en_id;
    end

    clock_gate u_ex_gate (
        .clk         (clk),
        .enable      (id_valid | ex_valid),
        .test_enable (test_enable),
        .gclk        (ex_clk)
    );

    // The decoded fields load only when ID moves on, so that enable drives the gate alone.
    clock_gate u_ex_load_gate (
        .clk         (clk),
        .enable      (id_valid & en_id),
        .test_enable (test_enable),
        .gclk        (ex_load_clk)
    );

    always_ff @(posedge ex_load_clk) begin
        ex_pc              <= id_pc;
        ex_rs1             <= id_rs1;
        ex_rs2             <= id_rs2;
        ex_rd              <= id_rd;
        ex_uses_rs1        <= id_uses_rs1;
        ex_uses_rs2        <= id_uses_rs2;
        ex_writes_rd       <= id_writes_rd;
        ex_immediate       <= id_immediate;
        ex_alu_op          <= id_alu_op;
        ex_alu_a_pc        <= id_alu_a_pc;
        ex_alu_a_zero      <= id_alu_a_zero;
        ex_alu_b_immediate <= id_alu_b_immediate;
        ex_result_select   <= id_result_select;
        ex_funct3          <= id_funct3;
        ex_branch          <= id_branch;
        ex_jal             <= id_jal;
        ex_jalr            <= id_jalr;
        ex_load            <= id_load;
        ex_csr             <= id_csr;
        ex_csr_writes      <= id_csr_writes;
        ex_csr_index       <= id_csr_index;
        ex_dmac            <= id_dmac;
        ex_aclr            <= id_aclr;
        ex_acomb           <= id_acomb;
        ex_acc             <= id_acc;
        ex_mode_high       <= id_mode_high;
        ex_mode_low        <= id_mode_low;
        ex_halt_code       <= id_halt_code;
    end

    // A held EX keeps the values it has bypassed, because the producers in WB retire while it
    // waits. A register word with an error is corrected in the hold that the error causes. The
    // error flags are cleared then, as the captured values are correct. While a load word is
    // corrected in WB nothing retires, and WB's raw value must not be captured.
    always_ff @(posedge ex_clk) begin
        if (en_id) begin
            ex_data_1          <= read_data_1;
            ex_data_2          <= read_data_2;
            ex_syndrome_1      <= read_syndrome_1;
            ex_syndrome_2      <= read_syndrome_2;
            ex_error_1         <= read_error_1;
            ex_error_2         <= read_error_2;
            ex_double_1        <= read_double_1;
            ex_double_2        <= read_double_2;
            ex_bypass_1        <= id_bypass_1;
            ex_bypass_2        <= id_bypass_2;
            ex_direct_1        <= ~(|id_bypass_1);
            ex_direct_2        <= ~(|id_bypass_2);
        end else if (!en_ex && !word_hold) begin
            ex_data_1          <= op1_error ? ex_fixed_1[31:0] : op1_value;
            ex_data_2          <= op2_error ? ex_fixed_2[31:0] : op2_value;
            ex_syndrome_1      <= '0;
            ex_syndrome_2      <= '0;
            ex_error_1         <= 1'b0;
            ex_error_2         <= 1'b0;
            ex_double_1        <= 1'b0;
            ex_double_2        <= 1'b0;
            if (en_m) begin
                ex_bypass_1    <= {ex_bypass_1[1:0], 1'b0};
                ex_bypass_2    <= {ex_bypass_2[1:0], 1'b0};
                ex_direct_1    <= ~(ex_bypass_1[1] | ex_bypass_1[0]);
                ex_direct_2    <= ~(ex_bypass_2[1] | ex_bypass_2[0]);
            end
        end
    end

    // EXECUTE
    // The flags of an uncorrectable X or Y word flush EX only at the end of their cycle, so the
    // instruction there must not act in that cycle.
    assign ex_live = ex_real & live & ~ded_m2;

    // Register-word correction
    secded_fix u_fix_1 (
        .word     ({7'd0, ex_data_1}),
        .syndrome (ex_syndrome_1),
        .fixed    (ex_fixed_1)
    );

    secded_fix u_fix_2 (
        .word     ({7'd0, ex_data_2}),
        .syndrome (ex_syndrome_2),
        .fixed    (ex_fixed_2)
    );

    // Operands
    operand_select u_operand_1 (
        .data          (ex_data_1),
        .read_error    (ex_error_1),
        .read_double   (ex_double_1),
        .direct        (ex_direct_1),
        .from_m1       (ex_bypass_1[0]),
        .from_m2       (ex_bypass_1[1]),
        .from_wb       (ex_bypass_1[2]),
        .m1_result     (m1_result),
        .m2_result     (m2_result),
        .wb_result     (wb_result),
        .value         (op1_value),
        .error         (op1_error),
        .uncorrectable (op1_uncorrectable)
    );

    operand_select u_operand_2 (
        .data          (ex_data_2),
        .read_error    (ex_error_2),
        .read_double   (ex_double_2),
        .direct        (ex_direct_2),
        .from_m1       (ex_bypass_2[0]),
        .from_m2       (ex_bypass_2[1]),
        .from_wb       (ex_bypass_2[2]),
        .m1_result     (m1_result),
        .m2_result     (m2_result),
        .wb_result     (wb_result),
        .value         (op2_value),
        .error         (op2_error),
        .uncorrectable (op2_uncorrectable)
    );

    // ALU and branch
    always_comb begin
        if (ex_alu_a_zero) begin
            alu_a = 32'd0;
        end else if (ex_alu_a_pc) begin
            alu_a = {21'd0, ex_pc, 2'b00};
        end else begin
            alu_a = op1_value;
        end
    end

    assign alu_b = ex_alu_b_immediate ? ex_immediate : op2_value;

    alu u_alu (
        .a             (alu_a),
        .b             (alu_b),
        .op            (ex_alu_op),
        .result        (alu_result),
        .equal         (alu_equal),
        .less          (alu_less),
        .less_unsigned (alu_less_unsigned)
    );

    always_comb begin
        case (ex_funct3)
            3'b000:  condition = alu_equal;
            3'b001:  condition = ~alu_equal;
            3'b100:  condition = alu_less;
            3'b101:  condition = ~alu_less;
            3'b110:  condition = alu_less_unsigned;
            default: condition = ~alu_less_unsigned;
        endcase
    end

    assign taken = ex_jal | ex_jalr | (ex_branch & condition);

    // Jump and branch targets
    // The branch and JAL target is {PC, 00} plus the immediate, which lies below 0x800 only if
    // bits 31:11 of the immediate and the carry out of bit 10 cancel. The JALR target is the
    // load/store address with bit 0 cleared.
    assign branch_sum        = {1'b0, ex_pc} + {1'b0, ex_immediate[10:2]};
    assign branch_in_program = branch_sum[9] ? (ex_immediate[31:11] == '1) : (ex_immediate[31:11] == '0);

    always_comb begin
        if (ex_jalr) begin
            target_ok     = mem_in_program & ~mem_address[1];
            branch_target = mem_address[10:2];
        end else begin
            target_ok     = branch_in_program & (ex_immediate[1:0] == 2'b00);
            branch_target = branch_sum[8:0];
        end
    end

    // Loads and stores
    load_store u_load_store (
        .base_register    (ex_data_1),
        .base_select      ({ex_bypass_1, ex_direct_1}),
        .m1_result        (m1_result),
        .m2_result        (m2_result),
        .wb_result        (wb_result),
        .offset           (ex_immediate),
        .address          (mem_address),
        .in_program       (mem_in_program),
        .is_load          (ex_load),
        .is_store         (ex_store),
        .funct3           (ex_funct3),
        .store_value      (op2_value),
        .x_access         (mem_x_access),
        .y_access         (mem_y_access),
        .stream_in_read   (mem_stream_in),
        .stream_out_write (mem_stream_out),
        .status_read      (mem_status),
        .misaligned       (mem_misaligned),
        .unmapped         (mem_unmapped),
        .word_address     (mem_word_address),
        .write_data       (data_wdata),
        .write_mask       (data_wmask)
    );

    secded_encode u_store_encode (
        .data  (data_wdata),
        .check (data_wcheck)
    );

    // Halts
    always_comb begin
        if (ex_halt_code != 2'd0) begin
            ex_halt_cause = {2'd0, ex_halt_code};
        end else if (taken && !target_ok) begin
            ex_halt_cause = 4'd4;
        end else if (mem_misaligned) begin
            ex_halt_cause = 4'd5;
        end else if (mem_unmapped) begin
            ex_halt_cause = 4'd6;
        end else begin
            ex_halt_cause = 4'd0;
        end
    end

    // The enables of EX side effects leave out the stalls that cannot hold their instruction,
    // which keeps the ALU and the address decode off these paths.
    assign ex_blocked = hold_all | word_hold | x_busy | y_busy;

    // Every halting instruction waits until M1 and M2 are empty, so that an uncorrectable word read by
    // an older instruction restarts the core before the halt stops it. The wait leaves the branch
    // compare out of the EX enable, so a branch to a bad target waits even when it is not taken.
    assign halt_wait  = ex_live & (m1_valid | m2_valid)
                      & ((ex_halt_code != 2'd0) | mem_misaligned | mem_unmapped
                         | ((ex_jal | ex_jalr | ex_branch) & ~target_ok));
    assign halt_now   = ex_live & (ex_halt_cause != 4'd0);

    // Every cause of halt_now also raises halt_wait while M1 or M2 is occupied, so the halt tests those
    // two alone. This keeps the address and target adders of halt_wait off the control copies.
    assign halt_valid = halt_now & ~ex_blocked & ~ex_port_wait & ~m1_valid & ~m2_valid;
    assign halt_cause = ex_halt_cause;
    assign halt_pc    = ded_from_core ? ded_pc : ex_pc;

    // A taken branch acts a cycle after it leaves EX, from registers, which keeps the compare off the
    // PC copies and the program RAM's ports. The instruction that followed it into EX is dropped then.
    assign redirect = ex_live & taken & target_ok & ~ex_blocked;

    always_ff @(posedge clk) begin
        target_q <= branch_target;
    end

    assign pc_redirect = redirect_q;
    assign pc_target   = target_q;

    // RAM REQUESTS
    // A load or store spends two cycles in EX. The first registers its request at the macros, and
    // the register-word stall of that cycle cancels it. The second is its slot. A dual MAC asks for
    // both slots from ID, with each AGU copy's pointer as it will be when the dual MAC ahead of it
    // leaves EX. That read is dropped unless the dual MAC enters EX at the same edge.
    assign ex_mem_first = ex_live & (ex_load | ex_store) & ~ex_sent;
    assign x_got        = ex_asked_x & x_slot;
    assign y_got        = ex_asked_y & y_slot;
    assign ports_done   = ~(ex_need_x & ~x_got) & ~(ex_need_y & ~y_got);
    assign ex_port_wait = ex_live & (ex_mem_first | ~ports_done);

    assign x_req_ex = ex_live & ~ex_blocked & ((ex_mem_first & mem_x_access) | (ex_need_x & ~x_got));
    assign y_req_ex = ex_live & ~ex_blocked & ((ex_mem_first & mem_y_access) | (ex_need_y & ~y_got));
    assign x_req_id = live & id_valid & id_dmac_early & ~x_req_ex;
    assign y_req_id = live & id_valid & id_dmac_early & ~y_req_ex;
    assign x_req    = x_req_ex | x_req_id;
    assign y_req    = y_req_ex | y_req_id;
    assign x_write  = {x_req_ex & store_copy[2], x_req_ex & store_copy[1], x_req_ex & store_copy[0]};
    assign y_write  = {y_req_ex & store_copy[2], y_req_ex & store_copy[1], y_req_ex & store_copy[0]};
    assign x_cancel = ~ex_asked_x | ex_squash;
    assign y_cancel = ~ex_asked_y | ex_squash;

    // Hints from registers alone for the RAM units, which give an idle slot away only when EX cannot ask
    // for it: in a load or store's first cycle for either RAM, later for its own.
    assign x_may_ask   = ex_valid & (ex_load | ex_store) & (~ex_sent | ex_need_x);
    assign y_may_ask   = ex_valid & (ex_load | ex_store) & (~ex_sent | ex_need_y);
    assign x_may_write = x_may_ask & ex_store;
    assign y_may_write = y_may_ask & ex_store;
    assign x_addr     = mem_word_address;
    assign y_addr     = mem_word_address;
    assign x_own      = ~x_req_ex | ex_dmac;
    assign y_own      = ~y_req_ex | ex_dmac;
    assign x_port_now = x_req_ex & ex_dmac;
    assign y_port_now = y_req_ex & ex_dmac;

    // Voted access state
    // The valid, store and request bits of EX, the branch that squashes it and ID's replay bit have
    // three copies, so no single upset can ask for a write or issue a store twice. Each copy's own vote
    // of the store bit qualifies that copy's write request, and the rest of the core reads copy A.
    // verilator lint_off PINCONNECTEMPTY
    access_copy #(
        .COPY (2'd1)
    ) u_copy_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .fault_copy   (fault_copy),
        .own_state    (access_state[0]),
        .peer_state_0 (access_state[1]),
        .peer_state_1 (access_state[2]),
        .kill_front   (kill_front),
        .kill_ex      (kill_ex),
        .en_id        (en_id),
        .en_ex        (en_ex),
        .id_load      (id_valid & en_id),
        .id_enters    (id_enters),
        .id_store     (id_store),
        .id_dmac      (id_dmac),
        .fetch_squash (fetch_single | fetch_double),
        .fetch_single_next (fetch_single_next),
        .redirect     (redirect),
        .mem_first_go (ex_mem_first & ~ex_blocked),
        .mem_x_access (mem_x_access),
        .mem_y_access (mem_y_access),
        .x_asks       (x_req_ex | (x_req_id & id_enters)),
        .y_asks       (y_req_ex | (y_req_id & id_enters)),
        .x_slot       (x_slot),
        .y_slot       (y_slot),
        .ex_valid     (ex_valid),
        .ex_store     (store_copy[0]),
        .ex_sent      (ex_sent),
        .ex_need_x    (ex_need_x),
        .ex_need_y    (ex_need_y),
        .ex_asked_x   (ex_asked_x),
        .ex_asked_y   (ex_asked_y),
        .redirect_q   (redirect_q),
        .replay       (replay)
    );

    access_copy #(
        .COPY (2'd2)
    ) u_copy_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .fault_copy   (fault_copy),
        .own_state    (access_state[1]),
        .peer_state_0 (access_state[0]),
        .peer_state_1 (access_state[2]),
        .kill_front   (kill_front),
        .kill_ex      (kill_ex),
        .en_id        (en_id),
        .en_ex        (en_ex),
        .id_load      (id_valid & en_id),
        .id_enters    (id_enters),
        .id_store     (id_store),
        .id_dmac      (id_dmac),
        .fetch_squash (fetch_single | fetch_double),
        .fetch_single_next (fetch_single_next),
        .redirect     (redirect),
        .mem_first_go (ex_mem_first & ~ex_blocked),
        .mem_x_access (mem_x_access),
        .mem_y_access (mem_y_access),
        .x_asks       (x_req_ex | (x_req_id & id_enters)),
        .y_asks       (y_req_ex | (y_req_id & id_enters)),
        .x_slot       (x_slot),
        .y_slot       (y_slot),
        .ex_valid     (),
        .ex_store     (store_copy[1]),
        .ex_sent      (),
        .ex_need_x    (),
        .ex_need_y    (),
        .ex_asked_x   (),
        .ex_asked_y   (),
        .redirect_q   (),
        .replay       ()
    );

    access_copy #(
        .COPY (2'd3)
    ) u_copy_c (
        .clk          (clk),
        .rst_n        (rst_n),
        .fault_copy   (fault_copy),
        .own_state    (access_state[2]),
        .peer_state_0 (access_state[0]),
        .peer_state_1 (access_state[1]),
        .kill_front   (kill_front),
        .kill_ex      (kill_ex),
        .en_id        (en_id),
        .en_ex        (en_ex),
        .id_load      (id_valid & en_id),
        .id_enters    (id_enters),
        .id_store     (id_store),
        .id_dmac      (id_dmac),
        .fetch_squash (fetch_single | fetch_double),
        .fetch_single_next (fetch_single_next),
        .redirect     (redirect),
        .mem_first_go (ex_mem_first & ~ex_blocked),
        .mem_x_access (mem_x_access),
        .mem_y_access (mem_y_access),
        .x_asks       (x_req_ex | (x_req_id & id_enters)),
        .y_asks       (y_req_ex | (y_req_id & id_enters)),
        .x_slot       (x_slot),
        .y_slot       (y_slot),
        .ex_valid     (),
        .ex_store     (store_copy[2]),
        .ex_sent      (),
        .ex_need_x    (),
        .ex_need_y    (),
        .ex_asked_x   (),
        .ex_asked_y   (),
        .redirect_q   (),
        .replay       ()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign ex_store = store_copy[0];

    // The comparison is registered like the port copies', so its pulse joins theirs.
    always_ff @(posedge clk) begin
        copy_mismatch <= |((access_state[0] ^ access_state[1]) | (access_state[0] ^ access_state[2]));
    end

    always_ff @(posedge clk) begin
        if (ex_mem_first && !ex_blocked) begin
            store_pc <= ex_pc;
        end
    end

    assign data_flush  = kill_m;
    assign x_advance   = en_m & m2_valid & (m2_load_x | m2_dmac);
    assign y_advance   = en_m & m2_valid & (m2_load_y | m2_dmac);
    assign agu_advance = ex_live & ex_dmac & ~ex_blocked & ports_done;
    assign agu_ahead   = ex_live & ex_dmac;

    // A core access waiting for its slot keeps the scrubber's forced slot away.
    logic fetch_asked;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_asked    <= 1'b0;
            replay_pending <= 1'b0;
        end else begin
            fetch_asked    <= fetch_req;
            replay_pending <= (ex_live & ~ports_done) | (fetch_asked & ~fetch_slot & live);
        end
    end

    assign id_dmac_early = (replay ? fetch_fixed_dmac : fetch_dmac) & (32'(id_word[21:20]) < ACCUMULATORS);
    assign dmac_in_id_ex = (id_valid & id_dmac_early) | (ex_valid & ex_dmac);

    // Streams
    assign stream_wait = ex_live & ((mem_stream_in & ~stream_in_full) | (mem_stream_out & stream_out_full));
    assign hold_ex     = stream_wait | x_busy | y_busy;
    assign stream_pop  = ex_live & mem_stream_in & stream_in_full & ~ex_blocked & ~ex_port_wait;
    assign stream_push = ex_live & mem_stream_out & ~stream_out_full & ~ex_blocked & ~ex_port_wait;

    stream_port u_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .test_enable   (test_enable),
        .smp_in_data   (smp_in_data),
        .smp_in_valid  (smp_in_valid),
        .smp_in_ready  (smp_in_ready),
        .smp_out_data  (smp_out_data),
        .smp_out_valid (smp_out_valid),
        .smp_out_ready (smp_out_ready),
        .pop           (stream_pop),
        .push          (stream_push),
        .push_data     (op2_value),
        .in_word       (stream_word),
        .in_full       (stream_in_full),
        .out_full      (stream_out_full)
    );

    // CSRs
    assign csr_valid   = ex_live & ex_csr & ~ex_blocked;
    assign csr_index   = ex_csr_index;
    assign csr_write   = ex_csr_writes;
    assign csr_operand = ex_funct3[2] ? ex_immediate : op1_value;

    always_comb begin
        case (ex_funct3[1:0])
            2'b01:   csr_wdata = csr_operand;
            2'b10:   csr_wdata = csr_rdata | csr_operand;
            default: csr_wdata = csr_rdata & ~csr_operand;
        endcase
    end

    // Accumulator operations
    // ACLR and ACOMB act in their first EX cycle. No older instruction can still touch an
    // accumulator then, and a later hold only delays their leaving. The enable needs no stall.
    assign mac_acc       = ex_acc;
    assign mac_clear     = ex_live & ex_aclr & ex_first;
    assign mac_clear_all = ex_live & ex_aclr & ex_mode_low & ex_first;
    assign mac_combine   = ex_live & ex_acomb & ex_first;
    assign mac_read_mac  = ex_mode_low;
    assign mac_read_pack = ex_mode_high;

    // Result
    always_comb begin
        case (ex_result_select)
            RESULT_LINK: ex_result = {21'd0, ex_pc + 9'd1, 2'b00};
            RESULT_CSR:  ex_result = csr_rdata;
            RESULT_ACC:  ex_result = mac_read_data;
            default: begin
                if (ex_load) begin
                    ex_result = mem_status ? {30'd0, stream_out_full, stream_in_full} : stream_word;
                end else begin
                    ex_result = alu_result;
                end
            end
        endcase
    end

    // REGISTER-FILE CHECK
    // Any error holds every stage, WB included, because the write-back needs the write port.
    // Two corrected operands take a second cycle for the second write.
    assign reg_error  = ex_live & ((ex_uses_rs1 & op1_error) | (ex_uses_rs2 & op2_error));
    assign reg_double = ex_live & ((ex_uses_rs1 & op1_uncorrectable) | (ex_uses_rs2 & op2_uncorrectable));
    assign hold_all   = reg_error | correction_pending;

    assign fix_1 = ex_live & ex_uses_rs1 & op1_error & ~reg_double;
    assign fix_2 = ex_live & ex_uses_rs2 & op2_error & ~reg_double;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            correction_pending <= 1'b0;
        end else begin
            correction_pending <= fix_1 & fix_2 & (ex_rs1 != ex_rs2);
        end
    end

    // A corrected operand is never a bypassed one. The second write of two takes the word that the
    // first cycle of the hold corrected in EX.
    always_comb begin
        if (correction_pending) begin
            rf_write      = 1'b1;
            rf_write_addr = ex_rs2;
            rf_write_data = ex_data_2;
        end else if (fix_1) begin
            rf_write      = 1'b1;
            rf_write_addr = ex_rs1;
            rf_write_data = ex_fixed_1[31:0];
        end else if (fix_2) begin
            rf_write      = 1'b1;
            rf_write_addr = ex_rs2;
            rf_write_data = ex_fixed_2[31:0];
        end else begin
            rf_write      = wb_valid & wb_writes_rd & en_wb & ~start & ~ded_m2;
            rf_write_addr = wb_rd;
            rf_write_data = wb_result;
        end
    end

    assign corr_valid = correction_pending | fix_1 | fix_2;

    // UNCORRECTABLE ERRORS AND FLUSHES
    // The flags of an X or Y word act a cycle after the word left M2, with the failing load or dual
    // MAC in WB. An instruction word's flags act on the squashed instruction in EX.
    assign ded_m2   = (x_double | y_double | store_failed) & ~start;
    assign ded_ex   = (ex_valid & live & fetch_double & ~redirect_q) | (ex_live & reg_double);
    assign ded_core = ded_m2 | ded_ex;

    always_comb begin
        if (x_double) begin
            ded_core_addr = {2'd1, x_fixed_addr};
        end else if (x_store_double) begin
            ded_core_addr = {2'd1, x_store_addr};
        end else if (y_double) begin
            ded_core_addr = {2'd2, y_fixed_addr};
        end else if (y_store_double) begin
            ded_core_addr = {2'd2, y_store_addr};
        end else if (fetch_double) begin
            ded_core_addr = {2'd0, ex_pc};
        end else if (ex_uses_rs1 && op1_uncorrectable) begin
            ded_core_addr = {2'd3, 4'd0, ex_rs1};
        end else begin
            ded_core_addr = {2'd3, 4'd0, ex_rs2};
        end
    end

    always_comb begin
        if (x_double || y_double) begin
            ded_core_pc = wb_pc;
        end else if (store_failed) begin
            ded_core_pc = store_pc;
        end else begin
            ded_core_pc = ex_pc;
        end
    end

    // The pipeline drops the failing instruction at once. The control block takes the error one
    // cycle later from a register, which ends the syndrome path here. The scrubber's error passes
    // the same register, and two in one cycle stay one event with the core's address.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ded_valid     <= 1'b0;
            ded_from_core <= 1'b0;
        end else begin
            ded_valid     <= ded_core | scrub_ded_valid;
            ded_from_core <= ded_core;
        end
    end

    always_ff @(posedge clk) begin
        if (ded_core) begin
            ded_addr <= ded_core_addr;
            ded_pc   <= ded_core_pc;
        end else if (scrub_ded_valid) begin
            ded_addr <= scrub_ded_addr;
        end
    end

    // A halt needs no flush of its own. The control block stops or restarts the core at the next
    // edge, and that drops the younger instructions before any of them reaches a side effect.
    assign kill_front = ~live | redirect_q | ded_core;
    assign kill_ex    = ~live | ded_core;
    assign kill_m     = start | ded_m2;

    // EX TO M1
    always_ff @(posedge clk) begin
        if (!rst_n || kill_m) begin
            m1_valid <= 1'b0;
        end else if (en_ex) begin
            m1_valid <= ex_live & ~halt_now;
        end else if (en_m) begin
            m1_valid <= 1'b0;
        end
    end

    clock_gate u_m1_gate (
        .clk         (clk),
        .enable      (ex_valid & en_ex),
        .test_enable (test_enable),
        .gclk        (m1_clk)
    );

    always_ff @(posedge m1_clk) begin
        m1_pc        <= ex_pc;
        m1_rd        <= ex_rd;
        m1_writes_rd <= ex_writes_rd;
        m1_result    <= ex_result;
        m1_load      <= ex_load;
        m1_load_x    <= ex_load & mem_x_access;
        m1_load_y    <= ex_load & mem_y_access;
        m1_funct3    <= ex_funct3;
        m1_offset    <= mem_address[1:0];
        m1_dmac      <= ex_dmac;
        m1_acc       <= ex_acc;
        m1_mac_sub   <= ex_mode_high;
        m1_mac_load  <= ex_mode_low;
    end

    // M1 TO M2
    always_ff @(posedge clk) begin
        if (!rst_n || kill_m) begin
            m2_valid <= 1'b0;
        end else if (en_m) begin
            m2_valid <= m1_valid;
        end
    end

    clock_gate u_m2_gate (
        .clk         (clk),
        .enable      (m1_valid & en_m),
        .test_enable (test_enable),
        .gclk        (m2_clk)
    );

    always_ff @(posedge m2_clk) begin
        m2_pc        <= m1_pc;
        m2_rd        <= m1_rd;
        m2_writes_rd <= m1_writes_rd;
        m2_result    <= m1_result;
        m2_load_x    <= m1_load_x;
        m2_load_y    <= m1_load_y;
        m2_funct3    <= m1_funct3;
        m2_offset    <= m1_offset;
        m2_dmac      <= m1_dmac;
        m2_acc       <= m1_acc;
        m2_mac_sub   <= m1_mac_sub;
        m2_mac_load  <= m1_mac_load;
    end

    // M2: LOAD ALIGNMENT AND DUAL-MAC ISSUE
    // The raw word leaves M2. If its flags show a single-bit error a cycle later, every stage holds
    // for that cycle while WB and the dual MAC take the corrected word.
    assign word_hold    = x_single | y_single;
    assign store_failed = x_store_double | y_store_double;

    load_align u_load_align (
        .word   (m2_load_y ? y_rdata : x_rdata),
        .offset (m2_offset),
        .funct3 (m2_funct3),
        .value  (m2_loaded)
    );

    assign mac_issue      = m2_valid & m2_dmac & en_m & ~kill_m;
    assign mac_issue_acc  = m2_acc;
    assign mac_issue_load = m2_mac_load;
    assign mac_issue_sub  = m2_mac_sub;
    assign mac_redo_x     = wb_valid & wb_dmac & x_single;
    assign mac_redo_y     = wb_valid & wb_dmac & y_single;
    assign mac_cancel     = wb_valid & wb_dmac & ded_m2;

    // M2 TO WB
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            wb_valid <= 1'b0;
        end else if (en_m) begin
            wb_valid <= m2_valid & ~kill_m;
        end else if (en_wb) begin
            wb_valid <= 1'b0;
        end
    end

    clock_gate u_wb_gate (
        .clk         (clk),
        .enable      ((m2_valid & en_m) | word_hold),
        .test_enable (test_enable),
        .gclk        (wb_clk)
    );

    load_align u_fixed_align (
        .word   (wb_load_y ? y_fixed : x_fixed),
        .offset (wb_offset),
        .funct3 (wb_funct3),
        .value  (wb_fixed)
    );

    always_ff @(posedge wb_clk) begin
        if (word_hold) begin
            if ((wb_load_x && x_single) || (wb_load_y && y_single)) begin
                wb_result <= wb_fixed;
            end
        end else begin
            wb_pc        <= m2_pc;
            wb_rd        <= m2_rd;
            wb_writes_rd <= m2_writes_rd;
            wb_result    <= (m2_load_x | m2_load_y) ? m2_loaded : m2_result;
            wb_load_x    <= m2_load_x;
            wb_load_y    <= m2_load_y;
            wb_funct3    <= m2_funct3;
            wb_offset    <= m2_offset;
            wb_dmac      <= m2_dmac;
        end
    end

    // ASSERTIONS
    // Cycles since each dual MAC left ID, and whether an error stall held it on the way.
    logic       error_stall;
    logic [2:0] ex_age;
    logic [2:0] m1_age;
    logic [2:0] m2_age;
    logic       ex_delayed;
    logic       m1_delayed;
    logic       m2_delayed;

    assign error_stall = hold_all | word_hold | store_failed;

    always_ff @(posedge clk) begin
        if (en_id) begin
            ex_age     <= 3'd1;
            ex_delayed <= 1'b0;
        end else begin
            ex_age     <= ex_age + {2'd0, ex_age != 3'd7};
            ex_delayed <= ex_delayed | error_stall;
        end
        if (en_ex) begin
            m1_age     <= ex_age + {2'd0, ex_age != 3'd7};
            m1_delayed <= ex_delayed | error_stall;
        end else begin
            m1_age     <= m1_age + {2'd0, m1_age != 3'd7};
            m1_delayed <= m1_delayed | error_stall;
        end
        if (en_m) begin
            m2_age     <= m1_age + {2'd0, m1_age != 3'd7};
            m2_delayed <= m1_delayed | error_stall;
        end else begin
            m2_age     <= m2_age + {2'd0, m2_age != 3'd7};
            m2_delayed <= m2_delayed | error_stall;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!id_valid || id_dmac_early == id_dmac);
            assert (!(m2_valid && (m2_load_x || m2_dmac)) || x_valid);
            assert (!(m2_valid && (m2_load_y || m2_dmac)) || y_valid);
            assert (!mac_issue || m2_delayed || m2_age <= 3'd4);
            assert (!(halt_now && (m1_valid || m2_valid)) || halt_wait);
        end
    end

endmodule
