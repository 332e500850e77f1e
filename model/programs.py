from assemble import Assembler
from cases import ACCUMULATORS

# Programs that use two accumulators take the highest index for the second,
# so that every instruction stays legal when the design has only one
SECOND = min(1, ACCUMULATORS - 1)

# Word 511 of X RAM selects the routine of a dispatching program.
SELECT_WORD = 511
MARK_BEFORE = 510
MARK_AFTER = 509


class Source:
    """Assembly text with numbered labels and a result pointer (s3) that
    stores registers to consecutive X words."""

    def __init__(self):
        self.lines = []
        self.labels = 0
        self.offset = 0
        self.results = 0

    def add(self, text):
        self.lines.extend(line.strip() for line in text.strip().splitlines())

    def label(self, stem="l"):
        self.labels += 1
        return "%s%d" % (stem, self.labels)

    def result(self, register):
        if self.offset == 2040:
            self.add("addi s3, s3, 2040")
            self.offset = 0
        self.add("sw %s, %d(s3)" % (register, self.offset))
        self.offset += 4
        self.results += 1

    def text(self):
        return "\n".join(self.lines) + "\n"

    def assemble(self, symbols=None):
        assembler = Assembler(symbols)
        return assembler.assemble(self.text()), assembler.symbols


# ISA: ALU OPERATIONS

REGISTER_OPS = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
IMMEDIATE_CASES = {
    "addi": [0, -1, 2047, -2048],
    "slti": [-1, 0, 1, 2047],
    "sltiu": [-1, 0, 1, 2047],
    "xori": [-1, 0x555, -2048, 0],
    "ori": [-1, 0x0F0, -2048, 0],
    "andi": [-1, 0x7F0, -2048, 1],
    "slli": [0, 1, 16, 31],
    "srli": [0, 1, 16, 31],
    "srai": [0, 1, 16, 31],
}
ALU_PAIRS = 16
ALU_ROWS = 8


def alu_program():
    """Vector pairs are in Y words 0 to 31, results go to X from word 0."""
    p = Source()
    p.add("""
        lui  s2, 2
        lui  s0, 1
    """)
    for op in REGISTER_OPS:
        loop = p.label()
        p.add("""
            mv   t0, s2
            li   t1, %d
        %s: lw   a0, 0(t0)
            lw   a1, 4(t0)
            %s   a2, a0, a1
            sw   a2, 0(s0)
            addi t0, t0, 8
            addi s0, s0, 4
            addi t1, t1, -1
            bnez t1, %s
        """ % (ALU_PAIRS, loop, op, loop))
    for op, immediates in IMMEDIATE_CASES.items():
        loop = p.label()
        p.add("""
            mv   t0, s2
            li   t1, %d
        %s: lw   a0, 0(t0)
        """ % (ALU_ROWS, loop))
        for index, immediate in enumerate(immediates):
            p.add("%s a%d, a0, %d" % (op, 2 + index, immediate))
            p.add("sw a%d, %d(s0)" % (2 + index, 4 * index))
        p.add("""
            addi t0, t0, 8
            addi s0, s0, 16
            addi t1, t1, -1
            bnez t1, %s
        """ % loop)
    p.add("""
        lui   a0, 0xFFFFF
        sw    a0, 0(s0)
        lui   a0, 0x80000
        sw    a0, 4(s0)
        lui   a0, 1
        sw    a0, 8(s0)
        auipc a0, 0
        sw    a0, 12(s0)
        auipc a0, 0xFFFFF
        sw    a0, 16(s0)
        auipc a0, 0x12345
        sw    a0, 20(s0)
        li    t2, 0x7A7
        ecall
    """)
    return p


ALU_RESULTS = len(REGISTER_OPS) * ALU_PAIRS + len(IMMEDIATE_CASES) * ALU_ROWS * 4 + 6


def compare_program(pairs):
    """Pairs in Y words 0 up, one X word per pair from word 0 with SLT, SLTU
    and both branches in each operand order."""
    p = Source()
    p.add("""
        lui  t0, 2
        lui  s0, 1
        li   t1, %d
    loop:
        lw   a0, 0(t0)
        lw   a1, 4(t0)
        slt  a2, a0, a1
        sltu a3, a0, a1
        slli a3, a3, 1
        or   a2, a2, a3
        slt  a3, a1, a0
        slli a3, a3, 2
        or   a2, a2, a3
        sltu a3, a1, a0
        slli a3, a3, 3
        or   a2, a2, a3
        blt  a0, a1, signed_below
        ori  a2, a2, 0x10
    signed_below:
        bltu a1, a0, unsigned_above
        ori  a2, a2, 0x20
    unsigned_above:
        sw   a2, 0(s0)
        addi t0, t0, 8
        addi s0, s0, 4
        addi t1, t1, -1
        bnez t1, loop
        ecall
    """ % pairs)
    return p


def straight_program():
    """ALU instructions in every program word: the PC wraps with no branch,
    stall or dual MAC, so EX holds an instruction in every cycle."""
    p = Source()
    for word in range(512):
        number = 1 + word % 30
        p.add("addi x%d, x%d, %d" % (number, 1 + (word + 7) % 30, word))
    return p


# ISA: LOADS, STORES, FORWARDING, BRANCHES, JUMPS, ZICSR, STREAM STATUS

BRANCH_CASES = [
    ("beq", 5, 5), ("beq", 5, 6), ("bne", 5, 6), ("bne", -1, -1),
    ("blt", -1, 0), ("blt", 0, -1), ("blt", 7, 7), ("bge", 7, 7), ("bge", -2, 3),
    ("bge", 0x7FFFFFFF, -0x80000000), ("bltu", 0, -1), ("bltu", -1, 0),
    ("bltu", 3, 3), ("bgeu", -1, 0), ("bgeu", 0, 1), ("bgeu", 0x80000000, 0x7FFFFFFF),
]


def control_program():
    """X words 0 to 3 and Y words 0 to 1 are loaded by the host, results go
    to X from word 64. One stream input word must be waiting and the output
    held by the neighbour."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, 256
        li   s4, 0x3800
    """)

    # Loads of every size and lane
    for base in ("s0", "s1"):
        for word in (0, 1):
            for lane in range(4):
                p.add("lb a0, %d(%s)" % (4 * word + lane, base))
                p.result("a0")
                p.add("lbu a0, %d(%s)" % (4 * word + lane, base))
                p.result("a0")
            for half in (0, 2):
                p.add("lh a0, %d(%s)" % (4 * word + half, base))
                p.result("a0")
                p.add("lhu a0, %d(%s)" % (4 * word + half, base))
                p.result("a0")
            p.add("lw a0, %d(%s)" % (4 * word, base))
            p.result("a0")

    # Byte and halfword stores
    for base in ("s0", "s1"):
        p.add("""
            li  a1, 0x11223344
            sw  a1, 32(%s)
            sw  a1, 36(%s)
        """ % (base, base))
        for lane, value in enumerate((0xA5, 0x5A, 0xFFFFFF80, 0x17F)):
            p.add("li a2, %d" % value)
            p.add("sb a2, %d(%s)" % (32 + lane, base))
            p.add("lw a0, 32(%s)" % base)
            p.result("a0")
        for half, value in ((0, 0xBEEF), (2, 0x12345678)):
            p.add("li a2, %d" % value)
            p.add("sh a2, %d(%s)" % (36 + half, base))
            p.add("lw a0, 36(%s)" % base)
            p.result("a0")
        p.add("lb a0, 35(%s)" % base)
        p.result("a0")
        p.add("lhu a0, 38(%s)" % base)
        p.result("a0")
        p.add("""
            sb  a1, 40(%s)
            sh  a1, 42(%s)
            lw  a0, 40(%s)
        """ % (base, base, base))
        p.result("a0")

    # Forwarding from M1, M2 and WB, and the register file at distance 4
    p.add("""
        li   a0, 5
        add  a1, a0, a0
        add  a2, a1, a0
        sub  a3, a2, a1
        xor  a4, a3, a0
        sll  a5, a2, a3
    """)
    for register in ("a1", "a2", "a3", "a4", "a5"):
        p.result(register)
    for gap in range(5):
        p.add("addi a0, x0, %d" % (11 + gap))
        p.add("nop\n" * gap)
        p.add("add a1, a0, a0")
        p.result("a1")
    p.add("""
        addi a0, x0, 1
        addi a0, x0, 2
        add  a1, a0, a0
    """)
    p.result("a1")
    p.add("""
        lw   a0, 0(s0)
        addi a0, x0, 3
        add  a1, a0, a0
    """)
    p.result("a1")

    # Load-use at distance 1, 2 and 3, into an address, a branch and a jump
    for gap in range(3):
        p.add("lw a0, 4(s0)")
        p.add("nop\n" * gap)
        p.add("add a1, a0, a0")
        p.result("a1")
    p.add("""
        lw   a0, 8(s0)
        lw   a1, 0(a0)
    """)
    p.result("a1")
    taken = p.label()
    p.add("""
        lw   a0, 4(s0)
        li   t0, 0
        bne  a0, x0, %s
        ori  t0, t0, 1
    %s:
    """ % (taken, taken))
    p.result("t0")
    p.add("""
        lw   a0, 12(s0)
        li   t0, 0
        jalr ra, 0(a0)
        ori  t0, t0, 1
    load_jump_target:
    """)
    p.result("t0")
    p.result("ra")

    # Branches, both ways
    for op, first, second in BRANCH_CASES:
        skip = p.label()
        p.add("""
            li   a0, %d
            li   a1, %d
            li   t0, 0
            %s   a0, a1, %s
            ori  t0, t0, 1
        %s:
        """ % (first, second, op, skip, skip))
        p.result("t0")
    loop = p.label()
    p.add("""
        li   t0, 0
        li   t1, 5
    %s: addi t0, t0, 3
        addi t1, t1, -1
        bne  t1, x0, %s
    """ % (loop, loop))
    p.result("t0")

    # Jumps and links
    for step in range(4):
        there = p.label()
        p.add("li t0, 0")
        if step == 0:
            p.add("jal ra, %s" % there)
        elif step == 1:
            p.add("la a0, %s\njalr ra, 0(a0)" % there)
        elif step == 2:
            p.add("la a0, %s - 8\njalr ra, 8(a0)" % there)
        else:
            p.add("la a0, %s + 1\njalr a0, 0(a0)" % there)
        p.add("ori t0, t0, 1\n%s:" % there)
        p.result("t0")
        p.result("a0" if step == 3 else "ra")

    # Zicsr
    p.add("""
        li     a0, 0x3FF
        csrrw  a1, x_step, a0
        csrrs  a2, x_step, x0
        li     a0, 0xF0
        csrrc  a3, x_step, a0
        csrr   a4, x_step
        csrrwi a5, x_step, 21
        csrrsi a6, x_step, 10
        csrrci a7, x_step, 3
        csrr   t0, x_step
    """)
    for register in ("a1", "a2", "a3", "a4", "a5", "a6", "a7", "t0"):
        p.result(register)
    p.add("""
        li     a0, -1
        csrw   fault_mask, a0
        li     a0, 0x0F0F0F0F
        csrrc  a1, fault_mask, a0
        csrr   a2, fault_mask
        csrrs  a3, fault_mask, a0
        li     a0, -1
        csrrw  a4, x_ptr, a0
        csrr   a5, x_ptr
        csrw   x_ptr, x0
        csrw   y_base, a0
        csrr   a6, y_base
        csrw   y_base, x0
        csrw   y_len, a0
        csrr   a7, y_len
        csrw   y_len, x0
        csrw   err_ucount, a0
        csrr   t0, err_ucount
        csrw   err_ucount, x0
        csrw   x_step, x0
        csrw   fault_mask, x0
        li     a0, 0x550000
        csrw   fault, a0
        csrr   t1, fault
        csrw   fault, x0
    """)
    for register in ("a1", "a2", "a3", "a4", "a5", "a6", "a7", "t0", "t1"):
        p.result(register)
    p.add("""
        csrr   a0, ctrl
        csrr   a1, status
        csrr   a2, err_addr
        csrr   a3, scrub_ptr
        csrr   a4, epc
        csrr   a5, err_ccount
        csrr   t0, cycle
        csrr   t0, cycle_count
        csrrs  x0, cycle, x0
        csrrsi t0, cycle, 0
        csrrci t0, cycle, 0
    """)
    for register in ("a0", "a1", "a2", "a3", "a4", "a5"):
        p.result(register)

    # Stream status around one load and one store
    p.add("""
        lw   a0, 8(s4)
        lw   a1, 0(s4)
        nop
        nop
        nop
        lw   a2, 8(s4)
        sw   a1, 4(s4)
        nop
        nop
        nop
        lw   a3, 8(s4)
    """)
    for register in ("a0", "a1", "a2", "a3"):
        p.result(register)

    # x0 and FENCE
    p.add("""
        addi x0, x0, 5
        lw   x0, 0(s0)
        fence
        add  a0, x0, x0
    """)
    p.result("x0")
    p.result("a0")
    p.add("ecall")
    return p


# ISA: HALT CAUSES, TIMING AND THE PC WRAP

ILLEGAL_WORDS = [
    0x00000000, 0xFFFFFFFF, 0x0000400B, 0x0000700B, 0x0000800B, 0x0000008B,
    0x0040000B, 0x0800000B, 0x0020000B, 0x0030000B, 0x0400100B, 0x0200200B,
    0x0600358B, 0x0030350B, 0x7D202573, 0x7BF02573, 0xC0051073, 0xC000E573,
    0xC0152573, 0xC0102573, 0x02B50533, 0x40001013, 0x00004073, 0x00003503,
    0x00006503, 0x00003023, 0x00002063, 0x00001067, 0x0000005B, 0x0000100F,
]

# DMAC, ACLR, ACOMB and ARD on the first accumulator index that the design lacks
if ACCUMULATORS < 4:
    ILLEGAL_WORDS += [ACCUMULATORS << 20 | operation << 12 | 0x0B for operation in range(4)]

HALTS = [
    ("ecall", "ecall", 1),
    ("ebreak", "ebreak", 2),
] + [("illegal%d" % n, ".word %#x" % word, 3) for n, word in enumerate(ILLEGAL_WORDS)] + [
    ("jal_far", "jal x0, 0x800", 4),
    ("jal_half", "HERE: jal x0, HERE + 2", 4),
    ("jalr_half", "li a1, 0x7FE\njalr x0, 0(a1)", 4),
    ("jalr_far", "li a1, 0x800\njalr ra, 0(a1)", 4),
    ("branch_negative", "beq x0, x0, -8", 4),
    ("branch_far", "bgeu t6, x0, 0x800", 4),
    ("branch_not_taken", "bne x0, x0, -8\necall", 1),
    ("jalr_odd", "la a1, HERE + 1\njalr x0, 0(a1)\nHERE: ebreak", 2),
    ("lw_misaligned", "lw a0, 2(t6)", 5),
    ("lh_misaligned", "lh a0, 1(t6)", 5),
    ("lhu_misaligned", "lui a1, 2\nlhu a0, 3(a1)", 5),
    ("sw_misaligned", "sw a0, 1(t6)", 5),
    ("sh_misaligned", "lui a1, 2\nsh a0, 5(a1)", 5),
    ("lw_zero", "lw a0, 0(x0)", 6),
    ("lw_high", "lui a1, 4\nlw a0, 0(a1)", 6),
    ("lw_top", "lui a1, 0xFFFFF\nlw a0, 0(a1)", 6),
    ("lw_csr_window", "lui a1, 3\nlw a0, 0(a1)", 6),
    ("lw_past_xram", "li a1, 0x1800\nlw a0, 0(a1)", 6),
    ("sw_past_yram", "li a1, 0x2800\nsw a0, 0(a1)", 6),
    ("lb_stream", "li a1, 0x3800\nlb a0, 0(a1)", 6),
    ("lh_stream", "li a1, 0x3800\nlh a0, 0(a1)", 6),
    ("sw_stream_in", "li a1, 0x3800\nsw a0, 0(a1)", 6),
    ("lw_stream_out", "li a1, 0x3800\nlw a0, 4(a1)", 6),
    ("sw_stream_status", "li a1, 0x3800\nsw a0, 8(a1)", 6),
    ("lw_stream_gap", "li a1, 0x3800\nlw a0, 12(a1)", 6),
]

TIMING_SEQUENCES = [
    "",
    "nop",
    "add a0, a0, a1\nadd a0, a0, a1\nadd a0, a0, a1",
    "lw a0, 0(s0)\nadd a1, a0, a0",
    "lw a0, 0(s0)\nnop\nadd a1, a0, a0",
    "lw a0, 0(s0)\nnop\nnop\nadd a1, a0, a0",
    "lw a0, 0(s0)\nsw a0, 48(s0)",
    "lw a0, 0(s1)\nbeq a0, a0, NEXT\nNEXT:",
    "beq x0, x0, NEXT\nNEXT:",
    "bne x0, x0, NEXT\nNEXT:",
    "jal x0, NEXT\nNEXT:",
    "jalr x0, 0(s5)\nNEXT:",
    "csrw x_step, x0",
    "csrw x_step, x0\ncsrw x_step, x0",
    "csrr a0, x_step",
    "csrrs a0, x_step, x0",
    "csrrsi a0, x_step, 0",
    "dmac 0\naclr 0",
    "dmac 0\nacomb 0",
    "dmac 0\nard a0, 0",
    "dmac 0\nnop\nnop\nard a0, %d" % SECOND,
    "dmac 0\ndmac %d\ndmac 0\ndmac %d" % (SECOND, SECOND),
    "dmac 0\ncsrw x_step, x0",
    "aclr 0\naclr %d" % SECOND,
    "acomb 0\nard a0, 0",
    "sb a0, 48(s0)\nnop",
    "sh a0, 52(s1)\naddi a1, x0, 1",
    "sb a0, 48(s0)\ndmac 0",
    "sh a0, 52(s1)\ndmac %d" % SECOND,
    "sb a0, 49(s0)\nnop\ndmac 0",
    "sb a0, 50(s0)\nlw a1, 0(s1)",
    "sw a0, 48(s0)\nnop",
    "sb a0, 48(s0)\ndmac 0\ndmac 0\nard a0, 0",
    "sh a0, 52(s1)\ndmac 0\ndmac 0\ndmac 0\nard a0, 0",
    "sw a0, 48(s0)\nsb a0, 49(s0)\ndmac 0\nnop\nard a0, 0",
    "csrw x_ptr, x0\ndmac 0",
    "csrw y_ptr, x0\nnop\ndmac 0",

    # Taken branches and jumps with the instruction behind them waiting in ID
    "beq x0, x0, NEXT\ncsrw x_step, x0\nNEXT:",
    "jal x0, NEXT\ncsrw x_step, x0\nNEXT:",
    "jalr x0, 0(s5)\ncsrw x_step, x0\nNEXT:",
    "beq x0, x0, NEXT\ncsrw x_step, x0\nNEXT:\nnop",
    "dmac 0\nbeq x0, x0, NEXT\nacomb 0\nNEXT:",
    "dmac 0\njal x0, NEXT\nacomb 0\nNEXT:",
    "dmac 0\njalr x0, 0(s5)\nacomb 0\nNEXT:",
    "lw t0, 0(s0)\nbeq x0, x0, NEXT\nadd t1, t0, x0\nNEXT:",
    "lw t0, 0(s0)\njal x0, NEXT\nadd t1, t0, x0\nNEXT:",
    "lw t0, 0(s0)\njalr x0, 0(s5)\nadd t1, t0, x0\nNEXT:",
    "beq x0, x0, NEXT\nNEXT:\ncsrw x_step, x0",
    "dmac 0\njal x0, NEXT\nNEXT:\nacomb 0",
    "lw t0, 0(s0)\njalr x0, 0(s5)\nNEXT:\nadd t1, t0, x0",
    "li t1, 3\nNEXT:\naddi t1, t1, -1\nbnez t1, NEXT\ncsrw x_step, x0",

    # Branches to a bad target that are not taken
    "bne x0, x0, 0x800",
    "nop\nblt x0, x0, -8",

    # A load's register overwritten by the instruction behind it
    "lbu a0, 6(s0)\nadd a0, t1, t2\nadd t1, t2, a0",
    "lw a0, 0(s0)\naddi a0, x0, 1\nadd a1, a0, t2",
    "lh a0, 2(s1)\nlui a0, 5\nadd a1, a0, a0",
    "lw a0, 0(s0)\nard a0, 0\nadd a1, t2, a0",
    "lw a0, 0(s0)\ncsrr a0, x_step\nadd a1, a0, a0",
    "lw a0, 0(s0)\naddi a0, s0, 64\nsw t1, 0(a0)",
    "lw a0, 0(s0)\naddi a0, x0, 1\nsw a0, 48(s0)",
    "lw a0, 0(s0)\naddi a0, x0, 1\nbeq a0, x0, NEXT\nNEXT:",

    # A result that is not a load's, read by the instruction after next
    "addi a0, x0, 1\nnop\nadd a1, a0, a0",
    "csrr a0, x_step\nnop\nsw a0, 48(s0)",
]


TIMING_GROUP = 30


def timing_program(first=0):
    """Cycle counts of the stall rules from sequence first on, as many as one
    program holds. Results go to X from word 64."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, 256
    """)
    for number, sequence in enumerate(TIMING_SEQUENCES[first:first + TIMING_GROUP], first):
        after = "n%d" % number
        body = sequence.replace("NEXT", after)
        p.add("la s5, %s" % after)
        p.add("nop\nnop\nnop")
        p.add("csrr t3, cycle")
        if body:
            p.add(body)
        if "NEXT" not in sequence:
            p.add("%s:" % after)
        p.add("csrr t4, cycle")
        p.add("sub t5, t4, t3")
        p.result("t5")
    p.add("ecall")
    return p


def register_patterns():
    """All zeros, all ones, a word whose seven check bits are all 1, and its
    complement, so that every stored bit of every register holds 0 and 1."""
    from oliveira_model import check_bits
    full = next(v for v in range(0x10000000, 0x20000000, 0x1001) if check_bits(v) == 0x7F)
    return [0, 0xFFFFFFFF, full, full ^ 0xFFFFFFFF]


def register_program():
    """Writes a pattern to every register and stores them all from the
    register file, far from the writes. Results go to X from word 64."""
    p = Source()
    # Every register reads 0 after the start, whatever the last program wrote
    p.add("li x31, %d" % (0x1000 + 4 * 64))
    for number in range(1, 31):
        p.add("sw x%d, %d(x31)" % (number, 4 * (number - 1)))
    p.results += 30
    for pattern in register_patterns():
        p.add("li x31, %d" % (0x1000 + 4 * (64 + p.results)))
        for number in range(1, 31):
            p.add("li x%d, %d" % (number, pattern))
        for number in range(1, 31):
            p.add("sw x%d, %d(x31)" % (number, 4 * (number - 1)))
        p.results += 30
        p.add("li x30, %d" % (0x1000 + 4 * (64 + p.results)))
        p.add("li x31, %d" % pattern)
        p.add("nop\nnop\nnop\nnop")
        p.add("sw x31, 0(x30)")
        p.results += 1
    p.add("ecall")
    return p


def dispatch_program():
    """Routine 0 and up are the halts, then the PC wrap."""
    p = Source()
    routines = [name for name, _, _ in HALTS] + ["wrap", "wrap_done"]
    p.add("""
        lui  t6, 1
        lw   t0, %d(t6)
        slli t0, t0, 2
        jalr x0, table(t0)
    table:
    """ % (4 * SELECT_WORD))
    for name in routines:
        p.add("j r_%s" % name)

    for name, body, cause in HALTS:
        here = "h_%s" % name
        p.add("""
        r_%s:
            li   a0, %d
            sw   a0, %d(t6)
        """ % (name, 0x100 + routines.index(name), 4 * MARK_BEFORE))
        p.add(body.replace("HERE", here))
        p.add("sw a0, %d(t6)" % (4 * MARK_AFTER))
        p.add("ecall")

    p.add("""
    r_wrap_done:
        sw   s5, %d(t6)
        ecall
    r_wrap:
        li   a0, %d
        j    509 * 4
    .org 509
        sw   a0, %d(t6)
        addi s5, x0, 77
        nop
    """ % (4 * MARK_BEFORE, routines.index("wrap_done"), 4 * SELECT_WORD))
    return p, routines


# FIR KERNEL

FIR_RESULT_WORD = 480


def fir_program(taps_pairs, buffer_words):
    """The FIR kernel loop exactly as listed for the core. X words 0 to 2L - 1 hold
    the sample buffers, X word 480 the bracket sum and 481 the empty bracket."""
    k = taps_pairs
    half = buffer_words
    p = Source()
    p.add("""
        li   s0, 0x3800
        li   s4, 0x1000
        li   s1, 0
        li   s2, 0
        li   s3, %d
        li   s5, %d
        li   s6, 0
        li   t0, 2
        csrw x_step, t0
        csrw x_base, x0
        li   t0, %d
        csrw x_len, t0
        li   t0, 1
        csrw y_step, t0
        csrw y_base, x0
        li   t0, %d
        csrw y_len, t0
        csrw y_ptr, x0
        mv   t1, s4
        li   t2, %d
    clear:
        sw   x0, 0(t1)
        addi t1, t1, 4
        addi t2, t2, -1
        bnez t2, clear
        csrr a1, cycle
        csrr a2, cycle
        sub  a3, a2, a1
        sw   a3, %d(s4)
    """ % (2 * half - 1, half - 1, 2 * half, k, 2 * half, 4 * (FIR_RESULT_WORD + 1)))
    p.add("""
    loop:
        lw   t0, 0(s0)
        slli t1, s1, 3
        add  t1, t1, s4
        sw   t0, 0(t1)
        slli t2, t0, 16
        srli t3, s2, 16
        or   t2, t2, t3
        sw   t2, 4(t1)
        mv   s2, t0
        addi t4, s1, %d
        slli t4, t4, 1
        and  t4, t4, s3
        ori  t5, t4, 1
    """ % (1 - k))
    for pointer in ("t5", "t4"):
        p.add("csrw x_ptr, %s" % pointer)
        p.add("csrr a1, cycle")
        p.add("dmac.l 0")
        p.add("dmac 0\n" * (k - 1))
        p.add("""
            csrr a2, cycle
            acomb 0
            ard  a0, 0
            sw   a0, 4(s0)
            sub  a3, a2, a1
            add  s6, s6, a3
        """)
    p.add("""
        addi s1, s1, 1
        and  s1, s1, s5
    back:
        jal  x0, loop
    exit:
        sw   s6, %d(s4)
        ecall
    """ % (4 * FIR_RESULT_WORD))
    return p


def fir_reference(samples, coefficients):
    """Direct-form FIR output as the kernel computes it, from the model's own
    arithmetic, used to cross-check the instruction-set simulator."""
    from oliveira_model import sat40, readout
    taps = len(coefficients)
    outputs = []
    for n in range(len(samples)):
        low = 0
        high = 0
        for k in range(taps // 2):
            for lane, i in ((0, taps - 1 - 2 * k), (1, taps - 2 - 2 * k)):
                sample = samples[n - i] if n - i >= 0 else 0
                if lane == 0:
                    low = sat40(low + coefficients[i] * sample)
                else:
                    high = sat40(high + coefficients[i] * sample)
        outputs.append(readout(sat40(low + high)))
    return outputs


# DUAL MAC

MAC_RESULT_WORD = 352


def push(p, register):
    p.add("sw %s, 0(s3)\naddi s3, s3, 4" % register)


def agu_setup(p, x, y):
    for prefix, settings in (("x", x), ("y", y)):
        for field, value in zip(("base", "len", "step", "ptr"), settings):
            p.add("li t0, %d\ncsrw %s_%s, t0" % (value & 0x3FF, prefix, field))


def mac_program(agu_cases):
    """Product words are in X and Y words 0 to 23, saturation words at 24 and
    25, results go to X from word 352."""
    p = Source()
    p.add("""
        lui  s0, 1
        li   s3, %d
        li   t0, 1
        csrw x_step, t0
        csrw y_step, t0
    """ % (0x1000 + 4 * MAC_RESULT_WORD))

    # Single products, negated products and pairs
    for variant, count in (("dmac.l 0", 8), ("dmac.sl %d" % SECOND, 8), ("dmac.l 0\ndmac 0", 4)):
        loop = p.label()
        p.add("li t1, %d\n%s:" % (count, loop))
        p.add(variant)
        index = variant.split()[1][0]
        p.add("ard.p a0, %s\nard a1, %s, 0\nard a2, %s, 1" % (index, index, index))
        for register in ("a0", "a1", "a2"):
            push(p, register)
        p.add("addi t1, t1, -1\nbnez t1, %s" % loop)

    # Saturation at both ends, then back by 512 full-scale products
    p.add("""
        csrw x_step, x0
        csrw y_step, x0
        li   t0, 24
        csrw x_ptr, t0
        csrw y_ptr, t0
    """)

    def repeat(operation, count):
        loop = p.label()
        p.add("li t1, %d\n%s:" % (count // 8, loop))
        p.add((operation + "\n") * 8)
        p.add("addi t1, t1, -1\nbnez t1, %s" % loop)

    repeat("dmac 0", 520)
    p.add("ard.p a0, 0")
    push(p, "a0")
    repeat("dmac.s 0", 512)
    p.add("ard.p a0, 0")
    push(p, "a0")
    repeat("dmac.s %d" % SECOND, 520)
    p.add("ard.p a0, %d" % SECOND)
    push(p, "a0")
    repeat("dmac %d" % SECOND, 512)
    p.add("ard.p a0, %d" % SECOND)
    push(p, "a0")

    # ACOMB saturates once after its add
    repeat("dmac 0", 520)
    p.add("acomb 0")
    repeat("dmac.s 0", 512)
    p.add("ard.p a0, 0")
    push(p, "a0")

    # Mixed data, ACOMB and ACLR on every index
    p.add("""
        li   t0, 1
        csrw x_step, t0
        csrw y_step, t0
        li   t0, 26
        csrw x_ptr, t0
        csrw y_ptr, t0
        dmac.l 0
        dmac.l %(a)d
        dmac 0
        dmac.s %(a)d
        dmac %(a)d
        ard.p a0, 0
        ard.p a1, %(a)d
        acomb 0
        acomb %(a)d
        ard.p a2, 0
        ard.p a3, %(a)d
        ard  a4, %(a)d, 1
        aclr %(a)d
        ard.p a5, 0
        ard.p a6, %(a)d
        aclr.all
        ard.p a7, 0
    """ % {"a": SECOND})
    for register in ("a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7"):
        push(p, register)

    # Address generators
    for x, y, count in agu_cases:
        agu_setup(p, x, y)
        loop = p.label()
        p.add("li t1, %d\n%s:" % (count, loop))
        p.add("dmac.l 0\nard.p a0, 0")
        push(p, "a0")
        p.add("addi t1, t1, -1\nbnez t1, %s" % loop)
        p.add("csrr a0, x_ptr\ncsrr a1, y_ptr")
        push(p, "a0")
        push(p, "a1")
    p.add("ecall")
    return p


# ERROR HANDLING

def ecc_single_program():
    """Reads the words that the host planted with single-bit errors, and
    plants its own in the register file."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, 256
        lw   a0, 40(s0)
        lb   a1, 45(s0)
        lhu  a2, 50(s1)
        li   a4, 0x77
        sb   a4, 52(s0)
        nop
        lw   a3, 52(s0)
        li   a4, 0x6655
        sh   a4, 58(s1)
        nop
        lw   a4, 56(s1)
    """)
    for register in ("a0", "a1", "a2", "a3", "a4"):
        p.result(register)
    p.add("""
        li   t0, 1
        csrw x_step, t0
        csrw y_step, t0
        li   t0, 20
        csrw x_ptr, t0
        csrw y_ptr, t0
        dmac.l 0
        dmac.l %(a)d
        dmac 0
        dmac %(a)d
        ard.p a0, 0
        ard.p a1, %(a)d
    planted_fetch:
        addi a2, x0, 0x5A5
    """ % {"a": SECOND})
    for register in ("a0", "a1", "a2"):
        p.result(register)

    # A store right behind a load that corrects the same word
    p.add("""
        li   a2, 0x5EED
        lw   a0, 140(s0)
        sw   a2, 140(s0)
        lw   a1, 140(s1)
        sh   a2, 140(s1)
        nop
        lw   a3, 140(s0)
        lw   a4, 140(s1)
    """)
    for register in ("a0", "a1", "a3", "a4"):
        p.result(register)
    p.add("""
        lw   a0, 144(s1)
        sw   a2, 144(s1)
        nop
        lw   a1, 144(s1)
    """)
    for register in ("a0", "a1"):
        p.result(register)

    # The corrected load value read back at every distance
    for distance in range(1, 6):
        p.add("lw a0, %d(s0)" % (4 * (29 + distance)))
        p.add("nop\n" * (distance - 1))
        p.add("add a1, a0, x0")
        p.result("a1")

    # Register file: one operand, a check bit, then both operands
    p.add("""
        li   t0, 0x80
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s5, x0, 0x123
        nop
        nop
        nop
        nop
        nop
        add  a0, s5, x0
        csrw fault_mask, x0
        li   t0, 0x40010
        csrw fault, t0
        addi s6, x0, -7
        nop
        nop
        nop
        nop
        nop
        add  a1, x0, s6
        li   t0, 0x8
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s7, x0, 0x3C
        csrw fault_mask, x0
        li   t0, 0x20010
        csrw fault, t0
        addi s8, x0, 0x41
        nop
        nop
        nop
        nop
        nop
        sub  a2, s7, s8
        add  a3, s5, s6
        csrw fault_mask, x0
    """)
    for register in ("a0", "a1", "a2", "a3"):
        p.result(register)

    # A data bit in a second operand alone, read again after its write-back
    p.add("""
        li   t0, 0x100000
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s10, x0, 0x6B1
        nop
        nop
        nop
        nop
        nop
        add  a4, x0, s10
        nop
        add  a5, x0, s10
        csrw fault_mask, x0
    """)
    for register in ("a4", "a5"):
        p.result(register)

    # Injected register write in WB while a load stalls in M2. The word must
    # keep its error until the add reads and corrects it
    p.add("""
        li   t0, 0x200
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s9, x0, 0x2C5
        lw   a4, 148(s0)
        nop
        nop
        nop
        nop
        nop
        add  a5, s9, x0
        csrw fault_mask, x0
    """)
    for register in ("a4", "a5"):
        p.result(register)

    # Read in ID at the edge that writes the injected word
    p.add("""
        li   t0, 0x1000
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s10, x0, 0x3A1
        nop
        nop
        nop
        add  a6, s10, x0
        csrw fault_mask, x0
    """)
    p.result("a6")

    # Uncorrectable s11 in the rs1 field of LUI and the rs2 field of ADDI,
    # which use neither, then overwritten
    p.add("""
        li   t0, 0x3
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s11, x0, 0x4B
        nop
        nop
        nop
        nop
        lui  a0, 0xD8
        addi a1, x0, 27
        addi s11, x0, 0
        csrw fault_mask, x0
    """)
    for register in ("a0", "a1"):
        p.result(register)

    # The host polls STATUS meanwhile, so the last APB address names word 1
    # of every RAM. Loads of X and Y word 1 must still write back, also when
    # a register correction holds them in M2 first
    p.add("""
        li   t0, 0x400
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi t2, x0, 0x66
        nop
        nop
        nop
        nop
        csrw fault_mask, x0
        lw   a0, 4(s0)
        nop
        add  a2, t2, x0
        lw   a1, 4(s1)
    """)
    for register in ("a0", "a1", "a2"):
        p.result(register)
    p.add("ecall")
    return p


def wb_stall_program():
    """The register write in WB during a load's M2 stall, alone, so that the
    host can count its correction exactly."""
    p = Source()
    p.add("""
        lui  s0, 1
        addi s3, s0, 256
        li   t0, 0x800
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s9, x0, 0x1D3
        lw   a4, 148(s0)
        nop
        nop
        nop
        nop
        nop
        add  a5, s9, x0
        csrw fault_mask, x0
    """)
    for register in ("a4", "a5"):
        p.result(register)
    p.add("ecall")
    return p


def ecc_restart_program(bad_word):
    """First pass: a double-bit error in s7 restarts the core. Second pass:
    records what the restart kept, then loads a bad X word, which halts with
    cause 7."""
    p = Source()
    p.add("""
        csrr t0, status
        andi t0, t0, 0x400
        lui  s0, 1
        bnez t0, second
        li   a0, 0x111
        sw   a0, 2040(s0)
        li   t0, 0x208
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s7, x0, 0x55
        nop
        nop
        addi a1, x0, 9
        addi t3, x0, 10
        addi t4, x0, 11
        add  a2, s7, x0
        sw   a0, 2036(s0)
        ecall
    second:
        addi s3, s0, 256
        li   a0, 0x222
        sw   a0, 2032(s0)
        csrr a2, err_addr
        csrr a3, status
        csrr a4, err_ucount
        csrr a5, fault_mask
    """)
    for register in ("s7", "a1", "a2", "a3", "a4", "a5"):
        p.result(register)
    for number in range(1, 32):
        if number not in (5, 8, 10, 12, 13, 14, 15, 19, 23):
            p.result("x%d" % number)
    p.add("""
        lw   a6, %d(s0)
        nop
        nop
        nop
        sw   a0, 2028(s0)
        ecall
    """ % (4 * bad_word))
    return p


def err_addr_clear_program(bad_word):
    """First pass: a load of an uncorrectable X word restarts the core. Second
    pass: stores to that word and reads ERR_ADDR in the three cycles behind
    the store."""
    p = Source()
    p.add("""
        csrr t0, status
        andi t0, t0, 0x400
        lui  s0, 1
        bnez t0, second
        lw   a0, %d(s0)
        nop
        nop
        nop
        ecall
    second:
        addi s3, s0, 256
        li   a0, 0x5A5A
        sw   a0, %d(s0)
        csrr a1, err_addr
        csrr a2, err_addr
        csrr a3, err_addr
    """ % (4 * bad_word, 4 * bad_word))
    for register in ("a1", "a2", "a3"):
        p.result(register)
    p.add("ecall")
    return p


def record_store_program(old_word, stores):
    """Routine by X word 511. Routine 0 loads an uncorrectable X word, which
    restarts the core. Routine 1 stores to that word in every cycle, long
    enough for the host to start the scrubber meanwhile. A restarted program
    halts with ECALL, and the end of either routine with EBREAK."""
    p = Source()
    p.add("""
        csrr t0, status
        andi t0, t0, 0x400
        lui  s0, 1
        bnez t0, restarted
        lw   t1, %d(s0)
        li   a0, 0x3A7
        bnez t1, stores
        lw   a1, %d(s0)
        nop
        nop
        nop
        ebreak
    stores:
    """ % (4 * SELECT_WORD, 4 * old_word))
    p.add("sw a0, %d(s0)\n" % (4 * old_word) * stores)
    p.add("""
        ebreak
    restarted:
        ecall
    """)
    return p


def ccount_write_program():
    """Two core writes of ERR_CCOUNT next to a correction. The first reads a
    register that the program planted with a single-bit error, and the
    second is followed by the word that the host planted. Results go to X
    from word 64."""
    p = Source()
    p.add("""
        lui  s0, 1
        addi s3, s0, 256
        li   t0, 0x20
        csrw fault_mask, t0
        li   t0, 16
        csrw fault, t0
        addi s10, x0, 0x3C5
        addi s11, x0, 0x2A6
        nop
        nop
        nop
        csrw err_ccount, s10
        nop
        nop
        nop
        nop
        csrr a0, err_ccount
        csrw err_ccount, s11
    planted_fetch:
        nop
        nop
        nop
        nop
        nop
        csrr a1, err_ccount
        csrw fault_mask, x0
    """)
    for register in ("a0", "a1"):
        p.result(register)
    p.add("ecall")
    return p


ECC_SOURCES = ["pram", "xram", "yram", "subword", "shadow"]


def ecc_source_program(words):
    """Routine by X word 511. Every routine reaches an uncorrectable word,
    except the shadow one; after the restart the program marks X word 510 and
    ends with ECALL."""
    p = Source()
    p.add("""
        csrr t0, status
        andi t0, t0, 0x400
        lui  t6, 1
        bnez t0, restarted
        lw   t1, 2044(t6)
        slli t1, t1, 2
        jalr x0, table(t1)
    table:
    """)
    for name in ECC_SOURCES:
        p.add("j s_%s" % name)
    p.add("""
    restarted:
        li   a0, 0x333
        sw   a0, 2040(t6)
    """)
    for number in range(1, 31):
        if number not in (5, 10):
            p.add("sw x%d, %d(t6)" % (number, 1600 + 4 * number))
    p.add("""
        ecall
    s_pram:
        addi a3, x0, 8
    bad_fetch:
        addi a0, x0, 1
        sw   a0, 2036(t6)
        ecall
    s_xram:
        addi a4, x0, 4
        addi a5, x0, 3
        addi a3, x0, 5
        lw   a0, %d(t6)
        nop
        nop
        nop
        sw   a0, 2036(t6)
        ecall
    s_yram:
        li   t0, %d
        csrw y_ptr, t0
        csrw x_ptr, x0
        csrw x_step, x0
        csrw y_step, x0
        addi a4, x0, 4
        addi a5, x0, 3
        addi a3, x0, 6
        dmac 0
        nop
        nop
        nop
        sw   a0, 2036(t6)
        ecall
    s_subword:
        li   a0, 0x99
        addi a3, x0, 7
        sb   a0, %d(t6)
        nop
        nop
        nop
        sw   a0, 2036(t6)
        ecall
    s_shadow:
        beq  x0, x0, over
    shadow:
        addi a0, x0, 2
        addi a0, x0, 3
    over:
        li   a0, 0x444
        sw   a0, 2036(t6)
        ecall
    """ % (4 * words["xram"], words["yram"], 4 * words["subword"] + 1))
    return p


# SUB-WORD STORES

def subword_race_program():
    """Each stream input word selects one store: bits 31:16 the byte address
    (X or Y), bits 15:14 the size (0 byte, 1 half, 2 word), bits 7:0 the
    data. The program echoes the word to the output after the store."""
    p = Source()
    p.add("""
        li   s0, 0x3800
    loop:
        lw   t0, 0(s0)
        srli t1, t0, 16
        srli t2, t0, 14
        andi t2, t2, 3
        andi t3, t0, 0xFF
        slli t4, t3, 8
        or   t3, t3, t4
        slli t4, t3, 16
        or   t3, t3, t4
        beq  t2, x0, byte
        addi t2, t2, -1
        beq  t2, x0, half
        sw   t3, 0(t1)
        j    done
    byte:
        sb   t3, 0(t1)
        j    done
    half:
        sh   t3, 0(t1)
    done:
        sw   t0, 4(s0)
        j    loop
    """)
    return p


def subword_dmac_program(count):
    """Sub-word stores right ahead of dual MACs, in a loop."""
    p = Source()
    p.add("""
        lui  s0, 1
        addi s3, s0, 1600
        li   t0, 1
        csrw x_step, t0
        csrw y_step, t0
        li   t0, 64
        csrw x_len, t0
        csrw y_len, t0
        csrw x_ptr, x0
        csrw y_ptr, x0
        li   t1, %(count)d
        li   a0, 0x1357
        aclr.all
    loop:
        sh   a0, 1024(s0)
        dmac 0
        sb   a0, 1029(s0)
        dmac %(a)d
        dmac 0
        sh   a0, 1034(s0)
        dmac %(a)d
        addi a0, a0, 0x111
        addi t1, t1, -1
        bnez t1, loop
        ard.p a1, 0
        ard.p a2, %(a)d
        lw   a3, 1024(s0)
        lw   a4, 1028(s0)
        lw   a5, 1032(s0)
        csrr a6, x_ptr
        csrr a7, y_ptr
    """ % {"count": count, "a": SECOND})
    for register in ("a1", "a2", "a3", "a4", "a5", "a6", "a7"):
        p.result(register)
    p.add("ecall")
    return p


def subword_error_program():
    """Sub-word stores into words that carry a single-bit error, planted by
    the program through FAULT, in X and Y."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, 256
        li   a0, 0xCAFEF00D
        li   t0, 0x10000
        csrw fault_mask, t0
        li   t0, 8
        csrw fault, t0
        sw   a0, 80(s0)
        li   t0, 12
        csrw fault, t0
        sw   a0, 84(s1)
        li   t0, 0x10008
        csrw fault_mask, x0
        csrw fault, t0
        sw   a0, 88(s0)
        nop
        li   a1, 0xAB
        sb   a1, 81(s0)
        sh   a1, 86(s1)
        sb   a1, 91(s0)
        lw   a2, 80(s0)
        lw   a3, 84(s1)
        lw   a4, 88(s0)
    """)
    for register in ("a2", "a3", "a4"):
        p.result(register)
    p.add("ecall")
    return p


# STREAMS

def stream_poll_program(count):
    """Polls STREAM_STATUS before every load and store, and outputs
    x * 3 - 1 for each input word."""
    p = Source()
    p.add("""
        li   s0, 0x3800
        li   s1, %d
    loop:
        lw   t0, 8(s0)
        andi t0, t0, 1
        beqz t0, loop
        lw   a0, 0(s0)
        slli a1, a0, 1
        add  a1, a1, a0
        addi a1, a1, -1
    full:
        lw   t0, 8(s0)
        andi t0, t0, 2
        bnez t0, full
        sw   a1, 4(s0)
        addi s1, s1, -1
        bnez s1, loop
        ecall
    """ % count)
    return p


def tmr_program():
    """Injects into each TMR copy from the core while it computes a checksum
    of X words 0 to 63."""
    p = Source()
    p.add("""
        lui  s0, 1
        addi s3, s0, 1024
        li   s1, 64
        li   a0, 0
        mv   t1, s0
    loop:
        lw   t0, 0(t1)
        add  a0, a0, t0
        slli t2, a0, 3
        xor  a0, a0, t2
        srli t2, a0, 5
        add  a0, a0, t2
        addi t1, t1, 4
        addi s1, s1, -1
        andi t2, s1, 15
        bnez t2, skip
        csrwi fault, 1
        csrwi fault, 0
    skip:
        bnez s1, loop
    """)
    p.result("a0")
    p.add("""
        csrwi fault, 2
        nop
        csrwi fault, 3
        csrr a1, fault
        csrr a2, status
        ecall
    """)
    p.result("a1")
    p.result("a2")
    return p


def forced_slot_program(iterations):
    """Timed tap loops, long enough for the scrubber's forced slot."""
    p = Source()
    p.add("""
        lui  s0, 1
        li   t1, %d
        li   s6, 0
    loop:
        csrr a1, cycle
    """ % iterations)
    p.add("dmac 0\n" * 32)
    p.add("""
        csrr a2, cycle
        sub  a3, a2, a1
        add  s6, s6, a3
        addi t1, t1, -1
        bnez t1, loop
        sw   s6, 1024(s0)
        ecall
    """)
    return p


def scrub_gap_program(gap, value):
    """Dual MACs hold X and Y until the scrubber is enabled, then leave both
    ports idle for gap cycles before a word store to Y word 0."""
    p = Source()
    p.add("""
        lui  a5, 2
        li   t1, %d
        li   t0, 64
        csrw x_ptr, t0
        csrw y_ptr, t0
    """ % value)
    p.add("dmac 0\n" * 80)
    p.add("nop\n" * gap)
    p.add("sw t1, 0(a5)")
    p.add(NOPS)
    p.add("ecall")
    return p


COLUMN_ROWS = 39
COLUMN_TABLE_WORD = 300


def column_masks():
    """(data mask, check mask) of a single error in each codeword bit."""
    return [(1 << bit, 0) for bit in range(32)] + [(0, 1 << bit) for bit in range(7)]


def ecc_columns_program():
    """A single-bit error in every codeword bit on every path the core reads.
    The host plants the instruction block, X and Y words 0 to 38 for loads,
    X words 40 to 78 and Y words 80 to 118 for dual MACs, and leaves the
    register FAULT table in Y from word 300. Results go to X from word 256."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, 1024
        li   a0, 0
    fetch_block:
    """)
    for row in range(COLUMN_ROWS):
        p.add("addi a0, a0, %d" % (37 * row + 1))
    p.add("""
        sw   a0, 0(s3)
        addi s3, s3, 4
        li   s2, %d
        li   s4, %d
    register_loop:
        lw   t1, 0(s2)
        lw   t2, 4(s2)
        lw   t3, 8(s2)
        csrw fault_mask, t1
        csrw fault, t2
        mv   s5, t3
        nop
        nop
        nop
        nop
        add  a0, s5, x0
        sw   a0, 0(s3)
        csrw fault, t2
        mv   s6, t3
        nop
        nop
        nop
        nop
        add  a1, x0, s6
        sw   a1, 4(s3)
        addi s3, s3, 8
        addi s2, s2, 12
        addi s4, s4, -1
        bnez s4, register_loop
        csrw fault_mask, x0
    """ % (0x2000 + 4 * COLUMN_TABLE_WORD, COLUMN_ROWS))
    for base in ("s0", "s1"):
        p.add("""
            mv   t0, %s
            li   s4, %d
        load_%s:
            lw   a0, 0(t0)
            sw   a0, 0(s3)
            addi t0, t0, 4
            addi s3, s3, 4
            addi s4, s4, -1
            bnez s4, load_%s
        """ % (base, COLUMN_ROWS, base, base))
    p.add("""
        li   t0, 1
        csrw x_step, t0
        csrw y_step, t0
    """)
    for name, x_start, y_start in (("x", 40, 40), ("y", 80, 80)):
        p.add("""
            li   t0, %d
            csrw x_ptr, t0
            li   t0, %d
            csrw y_ptr, t0
            li   s4, %d
        dmac_%s:
            dmac.l %d
            ard.p a0, %d
            sw   a0, 0(s3)
            addi s3, s3, 4
            addi s4, s4, -1
            bnez s4, dmac_%s
        """ % (x_start, y_start, COLUMN_ROWS, name, SECOND, SECOND, name))
    p.add("ecall")
    return p


def spin_program():
    """Writes registers in every cycle until the host stops the core."""
    p = Source()
    p.add("loop:")
    for number in range(1, 31):
        p.add("addi x%d, x%d, %d" % (number, number, 2 * number + 1))
    p.add("j loop")
    return p


TEST_MODE_RESULT_WORD = 200


def test_mode_program():
    """Gives x1 to x31 distinct values and spins at park until the host
    patches the jump there. The exit stores zero if all 31 registers then
    hold the same word."""
    p = Source()
    for number in range(1, 32):
        p.add("li x%d, %d" % (number, 0x9E3779B1 * number & 0xFFFFFFFF))
    p.add("""
    park:
        j    park
    exit:
        sub  x31, x31, x1
    """)
    for number in range(2, 31):
        p.add("sub x%d, x%d, x1\nor x31, x31, x%d" % (number, number, number))
    p.add("""
        lui  x30, 1
        sw   x31, %d(x30)
        ecall
    """ % (4 * TEST_MODE_RESULT_WORD))
    return p


def reload_program():
    """Loads X word 100 and Y word 100 over and over until stopped."""
    p = Source()
    p.add("""
        li   s0, 0x1190
        li   s1, 0x2190
    loop:
        lw   a0, 0(s0)
        lw   a1, 0(s1)
        add  a2, a0, a1
        lw   a0, 0(s0)
        j    loop
    """)
    return p



# CORRECTED READS

FIX_DATA_WORD = 100
FIX_RESULT_WORD = 64
REGISTER_FLIP = 1 << 4
NOPS = "nop\nnop\nnop\nnop"

# Kind, setup with WORD for this copy's data word, body with FIX at the
# planted instruction, what is planted, and the cost the specification gives
FIX_COSTS = [
    ("an instruction word", "", "FIX:\nadd a1, a0, a0\n" + NOPS, "pram", 1),
    ("the instruction word of a load", "", "FIX:\nlw a1, 0(s0)\n" + NOPS, "pram", 1),
    ("the instruction word of a dual MAC", "", "FIX:\ndmac 0\n" + NOPS, "pram", 1),
    ("an X word of a load", "addi a4, s0, 4 * WORD", "lw a1, 0(a4)\n" + NOPS, "x", 1),
    ("a Y word of a load", "addi a4, s1, 4 * WORD", "lw a1, 0(a4)\n" + NOPS, "y", 1),
    ("an X word of a dual MAC", "li t0, WORD\ncsrw x_ptr, t0\ncsrw y_ptr, t0", "dmac 0\n" + NOPS, "x", 1),
    ("a Y word of a dual MAC", "li t0, WORD\ncsrw x_ptr, t0\ncsrw y_ptr, t0", "dmac 0\n" + NOPS, "y", 1),
    ("both words of a dual MAC", "li t0, WORD\ncsrw x_ptr, t0\ncsrw y_ptr, t0", "dmac 0\n" + NOPS, "xy", 1),
    ("one register operand", "INJECT a2\naddi a2, x0, 77", "add a1, a2, a0\nnop", "", 1),
    ("both register operands", "INJECT a2\naddi a2, x0, 77\nINJECT a0\naddi a0, x0, 21",
     "add a1, a2, a0\nnop", "", 2),
    ("the old word of a byte store", "addi a4, s0, 4 * WORD", "sb a0, 1(a4)\n" + NOPS, "x", 0),
]


def inject_register(mask):
    """The next register write takes the mask, through the register-file fault target."""
    return "li t0, %d\ncsrw fault_mask, t0\nli t0, %d\ncsrw fault, t0" % (mask, 4 << 2)


def fix_timing_program():
    """Each kind of corrected read twice, first clean and then planted, each
    bracketed by two reads of the cycle counter. Results go to X from word 64."""
    p = Source()
    p.add("""
        lui  s0, 1
        lui  s1, 2
        addi s3, s0, %d
        addi a0, x0, 5
    """ % (4 * FIX_RESULT_WORD))
    for number, (_, setup, body, _, _) in enumerate(FIX_COSTS):
        for copy in (0, 1):
            word = FIX_DATA_WORD + 2 * number + copy
            for line in setup.replace("WORD", str(word)).splitlines():
                if line.startswith("INJECT"):
                    p.add(inject_register(REGISTER_FLIP) if copy else "nop")
                else:
                    p.add(line)
            p.add(NOPS)
            p.add("csrr t3, cycle")
            p.add(body.replace("FIX", "fix%d_%d" % (number, copy)))
            p.add("csrr t4, cycle")
            p.add("sub t5, t4, t3")
            p.result("t5")
    p.add("ecall")
    return p


STORE_BASE_WORD = 40


def store_base_program():
    """Loads and stores whose base register holds a word with bit 4 flipped,
    read from the register file and through its write port. A mask that is a
    codeword is no error, and the access goes four words higher. Results go
    to X from word 64."""
    from oliveira_model import check_bits
    p = Source()
    p.add("""
        lui  s4, 1
        addi s3, s4, 256
        li   t1, 0x5EED1234
        li   t2, 0x00C0FFEE
    """)
    base = 4 * STORE_BASE_WORD
    p.add(inject_register(REGISTER_FLIP))
    p.add("addi a1, s4, %d" % base)
    p.add(NOPS)
    p.add("sw t1, 0(a1)")
    p.add(inject_register(REGISTER_FLIP))
    p.add("addi a2, s4, %d" % (base + 8))
    p.add(NOPS)
    p.add("lw a3, 0(a2)")
    p.add("sb t2, 1(a2)")
    p.result("a3")

    # Read through the write port, in the cycle of the masked write
    p.add(inject_register(REGISTER_FLIP))
    p.add("addi a4, s4, %d" % (base + 16))
    p.add("nop\nnop\nnop")
    p.add("sw t2, 0(a4)")

    # A codeword mask changes the value without an error
    p.add("li t0, %d\ncsrw fault_mask, t0" % REGISTER_FLIP)
    p.add("li t0, %d\ncsrw fault, t0" % (4 << 2 | check_bits(REGISTER_FLIP) << 16))
    p.add("addi a5, s4, %d" % (base + 24))
    p.add("nop\nnop\nnop")
    p.add("sw t1, 0(a5)")
    p.add("li t0, 0\ncsrw fault_mask, t0")
    p.add("li t0, %d\ncsrw fault, t0" % (4 << 2))
    p.add("addi a6, s4, %d" % (base + 32))
    p.add("nop\nnop\nnop")
    p.add("sw t2, 0(a6)")
    p.add("sw a6, 4(a6)")
    p.add("ecall")
    return p


def flush_fix_program(iterations):
    """A loop whose words after a taken branch and after its jump, and the
    word after the final ECALL, are never executed. Each would store to the
    stream output or to X word 90."""
    p = Source()
    p.add("""
        li   s0, 0x3800
        lui  s4, 1
        li   s1, %d
        li   s2, 0
    loop:
        addi s1, s1, -1
        beq  x0, x0, skip
    after_branch:
        sw   s1, 4(s0)
    skip:
        addi s2, s2, 3
        beq  s1, x0, out
        jal  x0, loop
    after_jump:
        sw   s2, 360(s4)
    out:
        sw   s2, 364(s4)
        ecall
    after_ecall:
        sw   s2, 4(s0)
    """ % iterations)
    return p


def dmac_fix_program(taps, reps):
    """Unrolled tap loops whose dual-MAC words the host plants, each with its
    read-out, the pointers after it and the cycles it took. Loads of X and Y
    follow. Results go to X from word 256."""
    p = Source()
    p.add("""
        lui  s4, 1
        addi s3, s4, 1024
        li   t0, 1
        csrw x_step, t0
        li   t0, 3
        csrw y_step, t0
    """)
    for rep in range(reps):
        p.add("li t0, %d\ncsrw x_ptr, t0\nli t0, %d\ncsrw y_ptr, t0" % (8 * rep, 40 + 2 * rep))
        p.add("csrr t3, cycle")
        for tap in range(taps):
            p.add("tap%d_%d:" % (rep, tap))
            p.add("dmac.l 0" if tap == 0 else "dmac 0")
        p.add("csrr t4, cycle")
        p.add("ard.p a0, 0")
        p.add("sub t5, t4, t3")
        p.result("a0")
        p.result("t5")
        p.add("csrr a1, x_ptr\ncsrr a2, y_ptr")
        p.result("a1")
        p.result("a2")
    p.add("""
        lw   a3, 20(s4)
        lui  t1, 2
        lw   a4, 172(t1)
    """)
    p.result("a3")
    p.result("a4")
    p.add("ecall")
    return p


ORDER_WORD = 200

# Corrected reads beside another access of the same RAM: test, case, body,
# planted words (RAM and offset from the case's word) and the AGU step. Each
# body finds X word ORDER_WORD + 8 n in a4, Y word ORDER_WORD + 8 n in a5,
# both pointers at that word, and store data in t1.
ORDER_CASES = [
    ("writeback_reserved", "load, then SB to the same word", "lw a0, 0(a4)\nsb t1, 1(a4)", [("x", 0)], 1),
    ("writeback_reserved", "load, then SH to another word", "lw a0, 0(a4)\nsh t1, 6(a4)", [("x", 0)], 1),
    ("writeback_reserved", "load, then SH to the same word", "lw a0, 0(a4)\nsh t1, 2(a4)", [("x", 0)], 1),
    ("writeback_reserved", "load, then SB to another word", "lw a0, 0(a4)\nsb t1, 4(a4)", [("x", 0)], 1),
    ("writeback_reserved", "dual MAC, then SB to the same Y word", "dmac 0\nsb t1, 3(a5)", [("y", 0)], 1),
    ("writeback_reserved", "dual MAC, then SH to another Y word", "dmac 0\nsh t1, 4(a5)", [("y", 0)], 1),
    ("writeback_reserved", "dual MAC, then SH to the same X word", "dmac 0\nsh t1, 0(a4)", [("x", 0)], 1),
    ("writeback_reserved", "dual MAC, then SB to another X word", "dmac 0\nsb t1, 5(a4)", [("x", 0)], 1),
    ("ordering", "a second corrected load while a write-back is pending", "lw a0, 0(a4)\nlw a1, 4(a4)",
     [("x", 0), ("x", 1)], 1),
    ("ordering", "a load of the word whose write-back is pending", "lw a0, 0(a4)\nlw a1, 0(a4)", [("x", 0)], 1),
    ("ordering", "a store to the word whose write-back is pending", "lw a0, 0(a4)\nsw t1, 0(a4)", [("x", 0)], 1),
    ("ordering", "dual MACs reading the Y word whose write-back is pending",
     "dmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0", [("y", 0)], 0),
    ("ordering", "corrected Y words in three of five dual MACs",
     "dmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0", [("y", 0), ("y", 1), ("y", 3)], 1),
    ("ordering", "corrected Y words in four dual MACs in a row",
     "dmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0", [("y", 0), ("y", 1), ("y", 2), ("y", 3)], 1),
    ("ordering", "corrected X and Y words in turn",
     "dmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0", [("x", 0), ("y", 1), ("x", 2), ("y", 3), ("x", 4)], 1),
    ("ordering", "a corrected X load, then a corrected Y load", "lw a0, 0(a4)\nlw a1, 0(a5)",
     [("x", 0), ("y", 0)], 1),
    ("ordering", "a corrected register operand behind dual MACs with corrected Y words",
     "dmac 0\ndmac 0\ndmac 0\nadd a1, a2, a3\ndmac 0\ndmac 0", [("y", 1), ("y", 2), ("r", 0)], 1),
    ("ordering", "a Y write-back landing while a word 256 apart waits behind it",
     "dmac 0\ndmac 0\ndmac 0\ndmac 0\ndmac 0", [("y", 0), ("y", 256), ("y", 128)], 128),
    ("ordering", "a corrected load leaving M2 as a store to another X word lands", "lw a0, 0(a4)\nsw t1, 4(a4)",
     [("x", 0)], 1),
    ("ordering", "a corrected load leaving M2 as a store to another Y word lands", "lw a0, 0(a5)\nsw t1, 4(a5)",
     [("y", 0)], 1),
    ("ordering", "a store to another Y word while a corrected Y word waits out the stall",
     "dmac 0\ndmac 0\nsw t1, 16(a5)", [("y", 0), ("y", 1)], 1),
    ("ordering", "a store to another X word while a corrected X word waits out the stall",
     "dmac 0\ndmac 0\nsw t1, 16(a4)", [("x", 0), ("x", 1)], 1),
]


def order_program(cases, first=0):
    """Each case with its words and pointers set, bracketed by the cycle
    counter, then its loaded registers and the read-out stored. Case n of
    the list uses the words of case first + n. Results go to X from word 64."""
    p = Source()
    p.add("""
        lui  s4, 1
        lui  s5, 2
        addi s3, s4, 256
        li   t1, 0x6B5A4938
    """)
    for number, (_, _, body, _, step) in enumerate(cases, first):
        word = ORDER_WORD + 8 * number
        p.add("""
            li   t0, %d
            csrw x_ptr, t0
            csrw y_ptr, t0
            li   t0, %d
            csrw x_step, t0
            csrw y_step, t0
            addi a4, s4, %d
            addi a5, s5, %d
            li   a0, 0
            li   a1, 0
        """ % (word, step, 4 * word, 4 * word))
        if ("r", 0) in cases[number - first][3]:
            p.add(inject_register(REGISTER_FLIP))
            p.add("addi a3, x0, 99")
        p.add(NOPS)
        p.add("csrr t3, cycle")
        p.add(body)
        p.add(NOPS)
        p.add("csrr t4, cycle")
        p.add("sub t5, t4, t3")
        p.add("ard.p a2, 0")
        for register in ("t5", "a0", "a1", "a2"):
            p.result(register)
    p.add("ecall")
    return p


def double_beside_program(single_word, double_word):
    """A corrected load and an uncorrectable one right behind it: the first
    word's write-back lands before the restart, and the repeated run halts
    with cause 7. A store right behind the second load would reach its port
    before the restart and complete, so it is kept further away."""
    p = Source()
    p.add("""
        lui  s4, 1
        lw   a0, %d(s4)
        lw   a1, %d(s4)
        nop
        nop
        nop
        nop
        sw   a0, 1020(s4)
        ecall
    """ % (4 * single_word, 4 * double_word))
    return p


def double_store_program(double_word):
    """A byte store onto an uncorrectable word restarts the core, and the
    repeated run halts with cause 7."""
    p = Source()
    p.add("""
        lui  s4, 1
        li   t1, 0x77
        sb   t1, %d(s4)
        sw   t1, 1020(s4)
        ecall
    """ % (4 * double_word + 2))
    return p


# INSTRUCTIONS BEHIND AN UNCORRECTABLE READ

YOUNGER_X_WORD = 8
YOUNGER_STORE_X_WORD = 12
YOUNGER_Y_WORD = 503
YOUNGER_STORE_Y_WORD = 65
YOUNGER_STREAM_Y_WORD = 500
YOUNGER_JUMPS = ["jal x0, 2", "beq x0, x0, 6", "jalr x0, 0(x31)"]
YOUNGER_Y_OFFSET = "%d(x30)" % (4 * YOUNGER_Y_WORD)

# Test, case, the read that fails, and the instructions behind it. The load
# and the byte store read X word 8 or 12, the dual MAC the X word at X_PTR.
YOUNGER_CASES = [
    ("younger_request", "SW of the loaded register right behind the load", "lw", "sw x9, " + YOUNGER_Y_OFFSET),
    ("younger_request", "SW of the loaded register one NOP behind", "lw", "nop\nsw x9, " + YOUNGER_Y_OFFSET),
    ("younger_request", "SW of the loaded register two NOPs behind", "lw", "nop\nnop\nsw x9, " + YOUNGER_Y_OFFSET),
    ("younger_request", "SW two NOPs behind", "lw", "nop\nnop\nsw x5, " + YOUNGER_Y_OFFSET),
    ("younger_request", "SB two NOPs behind", "lw", "nop\nnop\nsb x5, %d(x30)" % (4 * YOUNGER_Y_WORD + 1)),
    ("younger_request", "SW two NOPs behind a dual MAC", "dmac", "nop\nnop\nsw x5, " + YOUNGER_Y_OFFSET),
    ("younger_request", "SW right behind a byte store", "sb", "sw x5, %d(x30)" % (4 * YOUNGER_STORE_Y_WORD)),
    ("younger_request", "stream store one NOP behind", "lw", "nop\nsw x5, 4(s4)"),
    ("younger_request", "stream load one NOP behind", "lw", "nop\nlw x6, 0(s4)"),
    ("younger_request", "dual MAC two NOPs behind, which must not step the pointers", "lw", "nop\nnop\ndmac 0"),
    ("younger_request", "ADD of a corrected register two NOPs behind", "lw", "nop\nnop\nadd a1, a2, x0"),
    ("younger_request", "ADD of two corrected registers two NOPs behind", "lw", "nop\nnop\nadd a1, a2, a3"),
    ("younger_request", "ADD of a corrected register two NOPs behind a dual MAC", "dmac", "nop\nnop\nadd a1, a3, x0"),
] + [
    ("younger_halt", "%s right behind a %s" % (halt, read), read, halt)
    for read in ("lw", "dmac") for halt in ("ecall", "ebreak", ".word 0")
] + [
    ("younger_halt", "%s %d NOPs behind a %s" % (jump, gap, read), read, "nop\n" * gap + jump)
    for read in ("lw", "dmac") for jump in YOUNGER_JUMPS for gap in range(3)
] + [
    ("younger_halt", "%s right behind a %s" % (access, read), read, access)
    for read in ("lw", "dmac") for access in ("lw x6, 2(x30)", "sw x6, 0(x0)")
]

YOUNGER_READS = {
    "lw": "lw x9, %d(x31)" % (4 * YOUNGER_X_WORD),
    "dmac": "dmac 0",
    "sb": "sb x5, %d(x31)" % (4 * YOUNGER_STORE_X_WORD),
}


def younger_program(cases):
    """Routine by X word 511: a read of an uncorrectable word and the
    instructions behind it, which must have no effect. The repeated run after
    the restart finds the word again and halts with cause 7, with x30 one Y
    word higher. a2 and a3 hold single-bit errors that no routine corrects
    before the read. The last routine stores the stream input word to Y word
    500."""
    p = Source()
    p.add("""
        csrr s1, status
        andi s1, s1, 0x400
        srli s1, s1, 8
        lui  x31, 1
        lui  x30, 2
        add  x30, x30, s1
        li   x5, 0x77
        li   s4, 0x3800
    """)
    for register, flip, value in (("a2", 1 << 6, 0x155), ("a3", 1 << 27, 0x2AA)):
        p.add(inject_register(flip).replace("t0", "a6"))
        p.add("addi %s, x0, %d" % (register, value))
    p.add("csrw fault_mask, x0")
    p.add("""
        lw   s2, %d(x31)
        slli s2, s2, 2
        jalr x0, table(s2)
    table:
    """ % (4 * SELECT_WORD))
    for number in range(len(cases) + 1):
        p.add("j y_%d" % number)
    for number, (_, _, read, body) in enumerate(cases):
        p.add("y_%d:" % number)
        p.add(YOUNGER_READS[read])
        p.add(body)
        p.add("ecall")
    p.add("""
    y_%d:
        lw   x6, 0(s4)
        sw   x6, %d(x30)
        ecall
    """ % (len(cases), 4 * YOUNGER_STREAM_Y_WORD))
    return p
