// ID waits and the stage enables of the integer pipeline.
module hazard_control (
    // ID
    input  logic       id_valid,
    input  logic       id_fetch_single,   // instruction word corrected this cycle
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
    input  logic       hold_m2,           // RAM word error in M2
    input  logic       store_failed,      // uncorrectable old word of a sub-word store, holds M1 and M2 only
    input  logic       hold_ex,           // stream wait or sub-word store
    input  logic       ex_lost,           // a RAM port is taken from the EX access
    input  logic       halt_wait,         // ECALL, EBREAK or illegal waits for M1 and M2 to drain

    output logic       id_wait,
    output logic       ex_free,           // EX leaves unless it loses a RAM port
    output logic       en_front,          // IF1, IF2 and ID move on
    output logic       en_id,             // ID moves into EX
    output logic       en_ex,
    output logic       en_m,
    output logic       en_wb
);

    logic load_use;
    logic csr_wait;
    logic acc_wait;
    logic dmac_wait;

    // ID WAITS
    // A load result is bypassed from WB only. The next two instructions may wait for it.
    assign load_use = (ex_valid & ex_load & ex_writes_rd
                       & ((id_uses_rs1 & (id_rs1 == ex_rd)) | (id_uses_rs2 & (id_rs2 == ex_rd))))
                    | (m1_valid & m1_load & m1_writes_rd
                       & ((id_uses_rs1 & (id_rs1 == m1_rd)) | (id_uses_rs2 & (id_rs2 == m1_rd))));

    assign csr_wait  = id_csr_write & (ex_valid | m1_valid | m2_valid);
    assign acc_wait  = id_acc_op & ((ex_valid & ex_dmac) | (m1_valid & m1_dmac) | (m2_valid & m2_dmac) | mac_busy);
    assign dmac_wait = id_dmac & ((ex_valid & ex_subword_store) | ram_busy);

    assign id_wait = id_valid & (id_fetch_single | load_use | csr_wait | acc_wait | dmac_wait);

    // STAGE ENABLES
    // A halting instruction waits alone in EX. The front may keep moving meanwhile, because the
    // words behind it are discarded when the core stops.
    assign en_wb    = ~hold_all;
    assign en_m     = ~(hold_all | hold_m2 | store_failed);
    assign ex_free  = ~(hold_all | hold_m2 | hold_ex);
    assign en_ex    = ex_free & ~ex_lost & ~halt_wait;
    assign en_front = ex_free & ~ex_lost & ~id_wait;
    assign en_id    = en_ex & ~id_wait;

endmodule
