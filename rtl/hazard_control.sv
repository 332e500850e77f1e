// ID waits and the stage enables of the integer pipeline.
module hazard_control (
    // ID
    input  logic       id_valid,
    input  logic [4:0] id_rs1,
    input  logic [4:0] id_rs2,
    input  logic       id_uses_rs1,
    input  logic       id_uses_rs2,
    input  logic       id_csr_write,
    input  logic       id_acc_op,         // ACLR, ACOMB or ARD
    input  logic       id_dmac,

    // older instructions
    input  logic       ex_valid,
    input  logic       ex_load,
    input  logic       ex_writes_rd,
    input  logic [4:0] ex_rd,
    input  logic       ex_dmac,
    input  logic       ex_subword_store,
    input  logic       ex_csr_write,
    input  logic       m1_valid,
    input  logic       m1_load,
    input  logic       m1_writes_rd,
    input  logic [4:0] m1_rd,
    input  logic       m1_dmac,
    input  logic       m2_valid,
    input  logic       m2_dmac,
    input  logic       mac_busy,
    input  logic       ram_busy,          // a sub-word store holds the X or Y port

    // stalls of the later stages
    input  logic       hold_all,          // register-file correction
    input  logic       word_hold,         // an X or Y word that left M2 is corrected
    input  logic       hold_ex,           // stream wait or sub-word store
    input  logic       ex_port_wait,      // a load or store in its first EX cycle, or an access without its slot
    input  logic       halt_wait,         // ECALL, EBREAK or illegal waits for M1 and M2 to drain

    output logic       id_wait,
    output logic       ex_free,           // EX leaves unless it waits for a RAM slot
    output logic       en_id,             // ID moves into EX
    output logic       en_ex,
    output logic       en_m,
    output logic       en_wb
);

    logic ex_gives_rs1;                   // EX writes the register, so its value wins over M1's
    logic ex_gives_rs2;
    logic load_use;
    logic csr_wait;
    logic acc_wait;
    logic dmac_wait;

    // ID WAITS
    // A load result is bypassed from WB only. The next two instructions may wait for it, the second
    // only while the first does not write the same register.
    assign ex_gives_rs1 = ex_valid & ex_writes_rd & (id_rs1 == ex_rd);
    assign ex_gives_rs2 = ex_valid & ex_writes_rd & (id_rs2 == ex_rd);

    assign load_use = (ex_load & ((id_uses_rs1 & ex_gives_rs1) | (id_uses_rs2 & ex_gives_rs2)))
                    | (m1_valid & m1_load & m1_writes_rd
                       & ((id_uses_rs1 & (id_rs1 == m1_rd) & ~ex_gives_rs1)
                          | (id_uses_rs2 & (id_rs2 == m1_rd) & ~ex_gives_rs2)));

    assign csr_wait  = id_csr_write & (ex_valid | m1_valid | m2_valid);
    assign acc_wait  = id_acc_op & ((ex_valid & ex_dmac) | (m1_valid & m1_dmac) | (m2_valid & m2_dmac) | mac_busy);
    assign dmac_wait = id_dmac & ((ex_valid & (ex_subword_store | ex_csr_write)) | ram_busy);

    assign id_wait = id_valid & (load_use | csr_wait | acc_wait | dmac_wait);

    // STAGE ENABLES
    assign en_wb   = ~(hold_all | word_hold);
    assign en_m    = ~(hold_all | word_hold);
    assign ex_free = ~(hold_all | word_hold | hold_ex);
    assign en_ex   = ex_free & ~ex_port_wait & ~halt_wait;
    assign en_id   = en_ex & ~id_wait;

endmodule
