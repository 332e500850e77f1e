// Instruction decode for RV32I, Zicsr and the custom-0 accumulator operations.
module decode #(
    parameter int ACCUMULATORS = 2
) (
    input  logic [31:0] instruction,
    output logic [4:0]  rs1,
    output logic [4:0]  rs2,
    output logic [4:0]  rd,
    output logic        uses_rs1,
    output logic        uses_rs2,
    output logic        writes_rd,
    output logic [31:0] immediate,
    output logic [3:0]  alu_op,           // {funct7[5], funct3} of the register form
    output logic        alu_a_pc,         // AUIPC
    output logic        alu_a_zero,       // LUI
    output logic        alu_b_immediate,
    output logic [1:0]  result_select,
    output logic [2:0]  funct3,
    output logic        is_branch,
    output logic        is_jal,
    output logic        is_jalr,
    output logic        is_load,
    output logic        is_store,
    output logic        is_csr,
    output logic        csr_writes,
    output logic [4:0]  csr_index,
    output logic        is_dmac,
    output logic        is_aclr,
    output logic        is_acomb,
    output logic        is_ard,
    output logic [1:0]  acc_index,
    output logic        mode_high,        // bit 26: DMAC S, ARD P
    output logic        mode_low,         // bit 25: DMAC L, ACLR A, ARD M
    output logic [1:0]  halt_code         // 1 ECALL, 2 EBREAK, 3 illegal
);

    localparam logic [6:0] OP_LUI    = 7'b0110111;
    localparam logic [6:0] OP_AUIPC  = 7'b0010111;
    localparam logic [6:0] OP_JAL    = 7'b1101111;
    localparam logic [6:0] OP_JALR   = 7'b1100111;
    localparam logic [6:0] OP_BRANCH = 7'b1100011;
    localparam logic [6:0] OP_LOAD   = 7'b0000011;
    localparam logic [6:0] OP_STORE  = 7'b0100011;
    localparam logic [6:0] OP_IMM    = 7'b0010011;
    localparam logic [6:0] OP_REG    = 7'b0110011;
    localparam logic [6:0] OP_FENCE  = 7'b0001111;
    localparam logic [6:0] OP_SYSTEM = 7'b1110011;
    localparam logic [6:0] OP_CUSTOM = 7'b0001011;

    localparam logic [1:0] RESULT_ALU  = 2'd0;
    localparam logic [1:0] RESULT_LINK = 2'd1;
    localparam logic [1:0] RESULT_CSR  = 2'd2;
    localparam logic [1:0] RESULT_ACC  = 2'd3;

    logic [6:0]  opcode;
    logic [6:0]  funct7;
    logic [11:0] csr_number;
    logic        csr_known;
    logic        csr_read_only;
    logic        custom_fields_zero;
    logic        accumulator_exists;

    // Instruction classes
    logic lui;
    logic auipc;
    logic jal;
    logic jalr;
    logic branch;
    logic load;
    logic store;
    logic op_imm;
    logic op_reg;
    logic fence;
    logic ecall;
    logic ebreak;
    logic csr;
    logic dmac;
    logic aclr;
    logic acomb;
    logic ard;
    logic legal;

    assign opcode     = instruction[6:0];
    assign funct3     = instruction[14:12];
    assign funct7     = instruction[31:25];
    assign rd         = instruction[11:7];
    assign rs1        = instruction[19:15];
    assign rs2        = instruction[24:20];
    assign acc_index  = instruction[21:20];
    assign mode_high  = instruction[26];
    assign mode_low   = instruction[25];
    assign csr_number = instruction[31:20];

    // CSR NUMBERS
    // 0x7C0 to 0x7D1 reach the CSR index directly, 0xC00 is the read-only CYCLE alias.
    assign csr_read_only = csr_number == 12'hC00;
    assign csr_known     = csr_read_only
                         | ((csr_number[11:5] == 7'b0111110) & (csr_number[4:0] <= 5'd17));
    assign csr_index     = csr_read_only ? 5'd5 : csr_number[4:0];

    // CUSTOM-0 FIELDS
    assign custom_fields_zero = (instruction[24:22] == 3'd0) & (rs1 == 5'd0);
    assign accumulator_exists = 32'(acc_index) < ACCUMULATORS;

    // LEGAL ENCODINGS
    always_comb begin
        lui    = 1'b0;
        auipc  = 1'b0;
        jal    = 1'b0;
        jalr   = 1'b0;
        branch = 1'b0;
        load   = 1'b0;
        store  = 1'b0;
        op_imm = 1'b0;
        op_reg = 1'b0;
        fence  = 1'b0;
        ecall  = 1'b0;
        ebreak = 1'b0;
        csr    = 1'b0;
        dmac   = 1'b0;
        aclr   = 1'b0;
        acomb  = 1'b0;
        ard    = 1'b0;

        case (opcode)
            OP_LUI: begin
                lui = 1'b1;
            end
            OP_AUIPC: begin
                auipc = 1'b1;
            end
            OP_JAL: begin
                jal = 1'b1;
            end
            OP_JALR: begin
                jalr = funct3 == 3'b000;
            end
            OP_BRANCH: begin
                branch = funct3[2:1] != 2'b01;
            end
            OP_LOAD: begin
                load = (funct3 != 3'b011) & (funct3[2:1] != 2'b11);
            end
            OP_STORE: begin
                store = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
            end
            OP_IMM: begin
                case (funct3)
                    3'b001:  op_imm = funct7 == 7'b0000000;
                    3'b101:  op_imm = (funct7 == 7'b0000000) | (funct7 == 7'b0100000);
                    default: op_imm = 1'b1;
                endcase
            end
            OP_REG: begin
                op_reg = (funct7 == 7'b0000000)
                       | ((funct7 == 7'b0100000) & ((funct3 == 3'b000) | (funct3 == 3'b101)));
            end
            OP_FENCE: begin
                fence = funct3 == 3'b000;
            end
            OP_SYSTEM: begin
                ecall  = instruction == 32'h00000073;
                ebreak = instruction == 32'h00100073;
                csr    = (funct3[1:0] != 2'b00) & csr_known & ~(csr_read_only & csr_writes);
            end
            OP_CUSTOM: begin
                if (custom_fields_zero && accumulator_exists) begin
                    case (funct3)
                        3'b000:  dmac  = (instruction[31:27] == 5'd0) & (rd == 5'd0);
                        3'b001:  aclr  = (instruction[31:26] == 6'd0) & (rd == 5'd0);
                        3'b010:  acomb = (funct7 == 7'd0) & (rd == 5'd0);
                        3'b011:  ard   = (instruction[31:27] == 5'd0) & ~(mode_high & mode_low);
                        default: ;
                    endcase
                end
            end
            default: ;
        endcase
    end

    assign legal = lui | auipc | jal | jalr | branch | load | store | op_imm | op_reg
                 | fence | ecall | ebreak | csr | dmac | aclr | acomb | ard;

    always_comb begin
        if (!legal) begin
            halt_code = 2'd3;
        end else if (ecall) begin
            halt_code = 2'd1;
        end else if (ebreak) begin
            halt_code = 2'd2;
        end else begin
            halt_code = 2'd0;
        end
    end

    // CSRRS and CSRRC with x0 or a zero immediate only read
    assign csr_writes = (funct3[1:0] == 2'b01) | (rs1 != 5'd0);

    // REGISTER USE
    assign is_branch = branch;
    assign is_jal    = jal;
    assign is_jalr   = jalr;
    assign is_load   = load;
    assign is_store  = store;
    assign is_csr    = csr;
    assign is_dmac   = dmac;
    assign is_aclr   = aclr;
    assign is_acomb  = acomb;
    assign is_ard    = ard;

    assign uses_rs1  = jalr | branch | load | store | op_imm | op_reg | (csr & ~funct3[2]);
    assign uses_rs2  = branch | store | op_reg;
    assign writes_rd = (rd != 5'd0) & (lui | auipc | jal | jalr | load | op_imm | op_reg | csr | ard);

    // IMMEDIATE
    always_comb begin
        case (opcode)
            OP_LUI, OP_AUIPC: immediate = {instruction[31:12], 12'd0};
            OP_JAL:           immediate = {{12{instruction[31]}}, instruction[19:12], instruction[20],
                                           instruction[30:21], 1'b0};
            OP_BRANCH:        immediate = {{20{instruction[31]}}, instruction[7], instruction[30:25],
                                           instruction[11:8], 1'b0};
            OP_STORE:         immediate = {{21{instruction[31]}}, instruction[30:25], instruction[11:7]};
            OP_SYSTEM:        immediate = {27'd0, rs1};
            default:          immediate = {{21{instruction[31]}}, instruction[30:20]};
        endcase
    end

    // ALU CONTROL
    always_comb begin
        if (op_reg) begin
            alu_op = {funct7[5], funct3};
        end else if (op_imm) begin
            alu_op = {funct7[5] & (funct3 == 3'b101), funct3};
        end else if (branch) begin
            alu_op = 4'b1000;
        end else begin
            alu_op = 4'b0000;
        end
    end

    assign alu_a_pc        = auipc;
    assign alu_a_zero      = lui;
    assign alu_b_immediate = ~(branch | op_reg);

    always_comb begin
        if (jal || jalr) begin
            result_select = RESULT_LINK;
        end else if (csr) begin
            result_select = RESULT_CSR;
        end else if (ard) begin
            result_select = RESULT_ACC;
        end else begin
            result_select = RESULT_ALU;
        end
    end

endmodule
