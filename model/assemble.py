import re

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22,
    "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28, "t4": 29,
    "t5": 30, "t6": 31,
}
REGISTER_NAMES.update({"x%d" % n: n for n in range(32)})

CSR_NAMES = {
    "ctrl": 0x7C0, "status": 0x7C1, "err_ccount": 0x7C2, "err_ucount": 0x7C3,
    "err_addr": 0x7C4, "cycle_count": 0x7C5, "fault": 0x7C6, "fault_mask": 0x7C7,
    "x_ptr": 0x7C8, "x_step": 0x7C9, "x_base": 0x7CA, "x_len": 0x7CB,
    "y_ptr": 0x7CC, "y_step": 0x7CD, "y_base": 0x7CE, "y_len": 0x7CF,
    "scrub_ptr": 0x7D0, "epc": 0x7D1, "cycle": 0xC00,
}

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
IMMEDIATE_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMMEDIATE_OPS = {"slli": (1, 0), "srli": (5, 0), "srai": (5, 0x20)}
REGISTER_OPS = {"add": (0, 0), "sub": (0, 0x20), "sll": (1, 0), "slt": (2, 0),
                "sltu": (3, 0), "xor": (4, 0), "srl": (5, 0), "sra": (5, 0x20),
                "or": (6, 0), "and": (7, 0)}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}


class AssemblyError(Exception):
    pass


def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return funct7 << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    return (imm & 0xFFF) << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode


def s_type(imm, rs2, rs1, funct3, opcode):
    imm &= 0xFFF
    return (imm >> 5) << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | (imm & 0x1F) << 7 | opcode


def b_type(offset, rs2, rs1, funct3):
    if offset & 1 or not -4096 <= offset < 4096:
        raise AssemblyError("branch offset %d out of range" % offset)
    imm = offset & 0x1FFF
    return ((imm >> 12) << 31 | (imm >> 5 & 0x3F) << 25 | rs2 << 20 | rs1 << 15
            | funct3 << 12 | (imm >> 1 & 0xF) << 8 | (imm >> 11 & 1) << 7 | 0x63)


def j_type(offset, rd):
    if offset & 1 or not -(1 << 20) <= offset < 1 << 20:
        raise AssemblyError("jump offset %d out of range" % offset)
    imm = offset & 0x1FFFFF
    return ((imm >> 20) << 31 | (imm >> 1 & 0x3FF) << 21 | (imm >> 11 & 1) << 20
            | (imm >> 12 & 0xFF) << 12 | rd << 7 | 0x6F)


def custom(funct7, index, funct3, rd=0):
    return funct7 << 25 | index << 20 | funct3 << 12 | rd << 7 | 0x0B


def split_constant(value):
    value &= 0xFFFFFFFF
    upper = (value + 0x800) >> 12 & 0xFFFFF
    lower = value - (upper << 12)
    lower = (lower + 0x800) % 0x1000 - 0x800
    return upper, lower


class Assembler:
    def __init__(self, symbols=None):
        self.symbols = dict(symbols or {})

    def register(self, text):
        name = text.strip().lower()
        if name not in REGISTER_NAMES:
            raise AssemblyError("no register %r" % text)
        return REGISTER_NAMES[name]

    def value(self, text):
        text = text.strip()
        try:
            return int(eval(text, {"__builtins__": {}}, self.symbols))
        except Exception as error:
            raise AssemblyError("cannot evaluate %r: %s" % (text, error))

    def csr(self, text):
        name = text.strip().lower()
        if name in CSR_NAMES:
            return CSR_NAMES[name]
        return self.value(text)

    def memory(self, text):
        match = re.fullmatch(r"(.*)\((\w+)\)", text.strip())
        if not match:
            raise AssemblyError("expected offset(register), got %r" % text)
        offset = self.value(match.group(1)) if match.group(1).strip() else 0
        return offset, self.register(match.group(2))

    def size(self, mnemonic, operands):
        if mnemonic == "li":
            try:
                value = self.value(operands[1])
            except AssemblyError:
                return 2
            upper, lower = split_constant(value)
            return 1 if upper == 0 or lower == 0 else 2
        if mnemonic == "la":
            return 2
        if mnemonic == ".space":
            return self.value(operands[0])
        return 1

    def parse(self, source):
        lines = []
        for number, raw in enumerate(source.splitlines(), 1):
            text = raw.split("#", 1)[0].strip()
            while True:
                match = re.match(r"^([A-Za-z_.][\w.]*)\s*:(.*)$", text)
                if not match:
                    break
                lines.append((number, "label", match.group(1), []))
                text = match.group(2).strip()
            if not text:
                continue
            parts = text.split(None, 1)
            mnemonic = parts[0].lower()
            operands = [p.strip() for p in parts[1].split(",")] if len(parts) > 1 else []
            lines.append((number, "op", mnemonic, operands))
        return lines

    def assemble(self, source):
        lines = self.parse(source)
        address = 0
        for number, kind, name, operands in lines:
            if kind == "label":
                self.symbols[name] = address * 4
                continue
            if name == ".equ":
                self.symbols[operands[0]] = self.value(operands[1])
            elif name == ".org":
                address = self.value(operands[0])
            else:
                address += self.size(name, operands)
        words = {}
        address = 0
        for number, kind, name, operands in lines:
            if kind == "label" or name == ".equ":
                continue
            if name == ".org":
                address = self.value(operands[0])
                continue
            try:
                encoded = self.encode(name, operands, address * 4)
            except AssemblyError as error:
                raise AssemblyError("line %d: %s" % (number, error))
            for word in encoded:
                if address in words:
                    raise AssemblyError("line %d: word %d assembled twice" % (number, address))
                words[address] = word & 0xFFFFFFFF
                address += 1
        return words

    def encode(self, mnemonic, ops, pc):
        reg = self.register
        val = self.value
        if mnemonic == ".word":
            return [val(ops[0])]
        if mnemonic == ".space":
            return [0] * val(ops[0])
        if mnemonic == "nop":
            return [i_type(0, 0, 0, 0, 0x13)]
        if mnemonic == "li":
            rd = reg(ops[0])
            upper, lower = split_constant(val(ops[1]))
            if upper == 0:
                return [i_type(lower, 0, 0, rd, 0x13)]
            if lower == 0:
                return [upper << 12 | rd << 7 | 0x37]
            return [upper << 12 | rd << 7 | 0x37, i_type(lower, rd, 0, rd, 0x13)]
        if mnemonic == "la":
            rd = reg(ops[0])
            upper, lower = split_constant(val(ops[1]))
            return [upper << 12 | rd << 7 | 0x37, i_type(lower, rd, 0, rd, 0x13)]
        if mnemonic == "mv":
            return [i_type(0, reg(ops[1]), 0, reg(ops[0]), 0x13)]
        if mnemonic == "not":
            return [i_type(-1, reg(ops[1]), 4, reg(ops[0]), 0x13)]
        if mnemonic == "neg":
            return [r_type(0x20, reg(ops[1]), 0, 0, reg(ops[0]), 0x33)]
        if mnemonic == "j":
            return [j_type(val(ops[0]) - pc, 0)]
        if mnemonic == "jr":
            return [i_type(0, reg(ops[0]), 0, 0, 0x67)]
        if mnemonic == "beqz":
            return [b_type(val(ops[1]) - pc, 0, reg(ops[0]), 0)]
        if mnemonic == "bnez":
            return [b_type(val(ops[1]) - pc, 0, reg(ops[0]), 1)]
        if mnemonic == "lui":
            return [(val(ops[1]) & 0xFFFFF) << 12 | reg(ops[0]) << 7 | 0x37]
        if mnemonic == "auipc":
            return [(val(ops[1]) & 0xFFFFF) << 12 | reg(ops[0]) << 7 | 0x17]
        if mnemonic == "jal":
            if len(ops) == 1:
                return [j_type(val(ops[0]) - pc, 1)]
            return [j_type(val(ops[1]) - pc, reg(ops[0]))]
        if mnemonic == "jalr":
            if len(ops) == 1:
                return [i_type(0, reg(ops[0]), 0, 1, 0x67)]
            offset, rs1 = self.memory(ops[1])
            return [i_type(offset, rs1, 0, reg(ops[0]), 0x67)]
        if mnemonic in BRANCHES:
            return [b_type(val(ops[2]) - pc, reg(ops[1]), reg(ops[0]), BRANCHES[mnemonic])]
        if mnemonic in LOADS:
            offset, rs1 = self.memory(ops[1])
            return [i_type(offset, rs1, LOADS[mnemonic], reg(ops[0]), 0x03)]
        if mnemonic in STORES:
            offset, rs1 = self.memory(ops[1])
            return [s_type(offset, reg(ops[0]), rs1, STORES[mnemonic], 0x23)]
        if mnemonic in IMMEDIATE_OPS:
            imm = val(ops[2])
            if not -2048 <= imm < 2048:
                raise AssemblyError("immediate %d out of range" % imm)
            return [i_type(imm, reg(ops[1]), IMMEDIATE_OPS[mnemonic], reg(ops[0]), 0x13)]
        if mnemonic in SHIFT_IMMEDIATE_OPS:
            funct3, funct7 = SHIFT_IMMEDIATE_OPS[mnemonic]
            shamt = val(ops[2])
            if not 0 <= shamt < 32:
                raise AssemblyError("shift amount %d out of range" % shamt)
            return [i_type(funct7 << 5 | shamt, reg(ops[1]), funct3, reg(ops[0]), 0x13)]
        if mnemonic in REGISTER_OPS:
            funct3, funct7 = REGISTER_OPS[mnemonic]
            return [r_type(funct7, reg(ops[2]), reg(ops[1]), funct3, reg(ops[0]), 0x33)]
        if mnemonic == "fence":
            return [0x0FF0000F]
        if mnemonic == "ecall":
            return [0x00000073]
        if mnemonic == "ebreak":
            return [0x00100073]
        if mnemonic in CSR_OPS:
            funct3 = CSR_OPS[mnemonic]
            source = val(ops[2]) if funct3 >= 5 else reg(ops[2])
            return [i_type(self.csr(ops[1]), source, funct3, reg(ops[0]), 0x73)]
        if mnemonic == "csrr":
            return [i_type(self.csr(ops[1]), 0, 2, reg(ops[0]), 0x73)]
        if mnemonic in ("csrw", "csrs", "csrc"):
            funct3 = {"csrw": 1, "csrs": 2, "csrc": 3}[mnemonic]
            return [i_type(self.csr(ops[0]), reg(ops[1]), funct3, 0, 0x73)]
        if mnemonic in ("csrwi", "csrsi", "csrci"):
            funct3 = {"csrwi": 5, "csrsi": 6, "csrci": 7}[mnemonic]
            return [i_type(self.csr(ops[0]), val(ops[1]), funct3, 0, 0x73)]
        if mnemonic in ("dmac", "dmac.s", "dmac.l", "dmac.sl"):
            subtract = int(".s" in mnemonic)
            load = int(mnemonic.endswith("l"))
            return [custom(subtract << 1 | load, val(ops[0]), 0)]
        if mnemonic == "aclr":
            return [custom(0, val(ops[0]), 1)]
        if mnemonic == "aclr.all":
            return [custom(1, 0, 1)]
        if mnemonic == "acomb":
            return [custom(0, val(ops[0]), 2)]
        if mnemonic == "ard":
            mac = val(ops[2]) if len(ops) > 2 else 0
            return [custom(mac, val(ops[1]), 3, reg(ops[0]))]
        if mnemonic == "ard.p":
            return [custom(2, val(ops[1]), 3, reg(ops[0]))]
        raise AssemblyError("unknown mnemonic %r" % mnemonic)


def assemble(source, symbols=None):
    """Return {word address: instruction word}."""
    return Assembler(symbols).assemble(source)
