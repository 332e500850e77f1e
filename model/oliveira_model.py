import random
from collections import deque

MASK32 = 0xFFFFFFFF
WORDS = 512
PRAM, XRAM, YRAM = 0, 1, 2
RAM_NAMES = ("PRAM", "XRAM", "YRAM")
SOURCE_REGFILE = 3

# Fault targets as FAULT.TARGET encodes them
TARGET_NONE, TARGET_PRAM, TARGET_XRAM, TARGET_YRAM, TARGET_REGFILE = range(5)

# CSR indices
CTRL, STATUS, ERR_CCOUNT, ERR_UCOUNT, ERR_ADDR, CYCLE, FAULT, FAULT_MASK = range(8)
X_PTR, X_STEP, X_BASE, X_LEN, Y_PTR, Y_STEP, Y_BASE, Y_LEN = range(8, 16)
SCRUB_PTR, EPC = 16, 17
CSR_COUNT = 18
CSR_BASE_NUMBER = 0x7C0
CSR_CYCLE_ALIAS = 0xC00
CORE_WRITABLE = {ERR_CCOUNT, ERR_UCOUNT, FAULT, FAULT_MASK} | set(range(X_PTR, Y_LEN + 1))
AGU_WIDTH = {X_PTR: 9, X_STEP: 10, X_BASE: 9, X_LEN: 10,
             Y_PTR: 9, Y_STEP: 10, Y_BASE: 9, Y_LEN: 10}

# Halt causes
CAUSE_ECALL, CAUSE_EBREAK, CAUSE_ILLEGAL, CAUSE_TARGET = 1, 2, 3, 4
CAUSE_MISALIGNED, CAUSE_UNMAPPED, CAUSE_SECOND_ERROR = 5, 6, 7

# Core address map
STREAM_IN, STREAM_OUT, STREAM_STATUS = 0x3800, 0x3804, 0x3808

# APB address map
APB_PRAM, APB_XRAM, APB_YRAM, APB_CSR = 0x0000, 0x1000, 0x2000, 0x3000

GOOD, CORRECTED, UNCORRECTABLE = "good", "corrected", "uncorrectable"


class ModelError(Exception):
    pass


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SEC-DED (39,32)

DATA_COLUMNS = [v for v in range(128) if bin(v).count("1") == 3][:32]
CHECK_COLUMNS = [1 << j for j in range(7)]
SYNDROME_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS + CHECK_COLUMNS)}


def check_bits(data):
    check = 0
    for bit in range(32):
        if data >> bit & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def encode(data):
    data &= MASK32
    return check_bits(data) << 32 | data


def syndrome(codeword):
    return (codeword >> 32 & 0x7F) ^ check_bits(codeword & MASK32)


def decode(codeword):
    found = syndrome(codeword)
    if found == 0:
        return GOOD, codeword & MASK32
    bit = SYNDROME_BIT.get(found)
    if bit is None:
        return UNCORRECTABLE, None
    return CORRECTED, (codeword ^ (1 << bit)) & MASK32


# Dual-MAC arithmetic

ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1


def sat40(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def products(x_word, y_word):
    low = sign_extend(x_word, 16) * sign_extend(y_word, 16)
    high = sign_extend(x_word >> 16, 16) * sign_extend(y_word >> 16, 16)
    return low, high


def readout(acc):
    quotient = acc >> 15
    remainder = acc - (quotient << 15)
    if remainder > 1 << 14 or (remainder == 1 << 14 and quotient & 1):
        quotient += 1
    return max(-32768, min(32767, quotient))


def agu_next(pointer, step, base, length):
    target = pointer + sign_extend(step, 10)
    if length != 0 and target >= base + length:
        target -= length
    if length != 0 and target < base:
        target += length
    return target % WORDS


# Partition model: RAMs as codewords, register file, CSRs, streams and
# the error bookkeeping that the host can observe.

class Partition:
    def __init__(self, accumulators=2, seed=1):
        self.accumulators = accumulators
        self.random = random.Random(seed)
        self.ram = [[0] * WORDS for _ in range(3)]
        self.stream_in = deque()
        self.stream_out = []
        self.output_held = False
        self.output_full = False
        self.status_waits = False
        self.status_spins = 0
        self.restarts = [0, 0]
        self.in_program = False
        self.core_writes = set()
        self.core_reset()

    # CORE RESET AND START

    def core_reset(self):
        self.regs = [0] * 32
        self.reg_written = [-100] * 32
        self.acc = [[0] * self.accumulators for _ in range(2)]
        self.run_flag = 0
        self.scrub_en = 0
        self.halt_cause = 0
        self.err_uncorr = 0
        self.tmr_mismatch = 0
        self.restarted = 0
        self.ccount = [0, 0]
        self.ucount = 0
        self.err_addr = 0
        self.err_addr_options = {0}
        self.fault_target = 0
        self.fault_check = 0
        self.fault_mask = 0
        self.agu = {index: 0 for index in AGU_WIDTH}
        self.agu_known = True
        self.scrub_ptr_known = True
        self.epc = 0
        self.pc = 0
        self.blocked = False
        self.stream_in.clear()
        self.output_full = False
        self.timing_reset()

    def timing_reset(self):
        self.cycle_base = 1000
        self.t = 0
        self.next_min = []
        self.ex_done = -100
        self.ready_at = [(-100, 0)] * 32
        self.last_dmac = -100
        self.subword_store_at = -100
        self.csr_write_at = -100
        self.err_valid_through = -100
        self.icount = 0
        self.exact = True
        self.holds = set()
        self.replay = False
        self.pending_fixes = {}

    # Cycle arithmetic with holds. A hold stops every stage for one cycle, so
    # a result that moves through the pipeline arrives one cycle later for
    # each hold on its way. The refill after a redirect is a fetch, which
    # only a hold of its ID cycle delays, and a sub-word store's merged write
    # follows the port, which no hold delays.

    def after(self, base, cycles, frozen_from=1):
        end = base + cycles
        for cycle in sorted(self.holds):
            if base + frozen_from <= cycle <= end:
                end += 1
        return end

    def skip_holds(self, cycle):
        while cycle in self.holds:
            cycle += 1
        return cycle

    def constraint(self, kind, base, cycles):
        if kind == "pipe":
            return self.after(base, cycles)
        if kind == "fetch":
            return self.after(base, cycles, cycles - 1)
        return base + cycles

    def fix_stall(self, cycle):
        """Every stage holds in this cycle for a corrected RAM word or register operand."""
        self.holds.add(cycle)

    def core_read(self, ram, word, edge):
        """A core read in the slot ending at edge. The corrected word of an
        earlier read reaches the RAM a slot after its stall, so a read before
        that gets the word as it was."""
        pending = self.pending_fixes.get((ram, word))
        if pending is not None and edge < pending[0]:
            codeword = pending[1]
            return decode(codeword)
        return self.read_ram(ram, word)

    def write_back(self, ram, word, data, stall):
        if (ram, word) in self.pending_fixes:
            # The earlier write-back reaches the word after this read, so this one is dropped
            return
        codeword = self.ram[ram][word]
        self.write_ram(ram, word, data)
        self.pending_fixes[(ram, word)] = (stall + 1, codeword)

    def unknown_delay(self):
        self.cycle_base += 1000000 + self.random.randrange(1000)
        self.exact = False

    def start(self):
        self.regs = [0] * 32
        self.reg_written = [-100] * 32
        self.acc = [[0] * self.accumulators for _ in range(2)]
        self.halt_cause = 0
        self.epc = 0
        self.pc = 0
        self.run_flag = 1
        self.blocked = False
        self.core_writes = set()
        self.timing_reset()

    def stop(self):
        self.run_flag = 0
        self.blocked = False

    # ERROR BOOKKEEPING

    def count_corrected(self, low=1, high=None):
        high = low if high is None else high
        self.ccount = [min(self.ccount[0] + low, 0xFFFF), min(self.ccount[1] + high, 0xFFFF)]

    def err_addr_value(self, source, word):
        return 1 << 16 | source << 9 | word

    def err_addr_valid(self):
        return self.err_addr >> 16 & 1

    def uncorrectable(self, source, word, agent):
        self.ucount = min(self.ucount + 1, 0xFFFF)
        value = self.err_addr_value(source, word)
        if self.err_uncorr:
            # The second error halts; which address ERR_ADDR keeps is left open.
            self.err_addr_options = {self.err_addr, value}
            self.err_addr = value
            if self.run_flag:
                self.halt(CAUSE_SECOND_ERROR)
            return "halt"
        self.err_addr = value
        self.err_addr_options = {value}
        self.err_uncorr = 1
        if self.run_flag:
            self.restart()
        elif agent == "scrubber":
            # A stopped core is not started; the restart pulse is left open.
            self.restarts[1] += 1
            self.restarted = None
        return "restart"

    def restart(self):
        if self.fault_target == TARGET_REGFILE:
            raise ModelError("restart clears the register file with an injection armed")
        self.regs = [0] * 32
        self.reg_written = [-100] * 32
        self.acc = [[0] * self.accumulators for _ in range(2)]
        self.pc = 0
        self.blocked = False
        self.restarted = 1
        self.restarts[0] += 1
        self.restarts[1] += 1
        self.unknown_delay()

    def halt(self, cause):
        self.halt_cause = cause
        self.epc = self.pc
        self.run_flag = 0
        if cause != CAUSE_SECOND_ERROR and self.in_program:
            # The word behind the halting instruction enters EX at the halt, so a
            # single-bit error in it is corrected and counted
            behind = (self.pc + 1) % WORDS
            codeword = self.ram[PRAM][behind]
            if codeword is not None and decode(codeword)[0] == CORRECTED:
                self.write_ram(PRAM, behind, decode(codeword)[1])
                self.count_corrected()

    # STORAGE WITH FAULT INJECTION

    def inject(self, codeword, target):
        if self.fault_target == target:
            codeword ^= self.fault_check << 32 | self.fault_mask
            self.fault_target = 0
        return codeword

    def write_ram(self, ram, word, data, edge=None):
        self.ram[ram][word] = self.inject(encode(data), ram + 1)
        self.pending_fixes.pop((ram, word), None)
        if self.in_program:
            self.core_writes.add((ram, word))
        if self.err_addr_valid() and self.err_addr & 0x7FF == ram << 9 | word:
            # A core store at the edge that ends cycle t clears VALID at the
            # edge that ends cycle t + 2, so CSR reads up to then still see it.
            if edge is not None:
                self.err_valid_through = edge + 2
            self.err_addr &= ~(1 << 16)
            self.err_addr_options = {self.err_addr}

    def read_ram(self, ram, word):
        codeword = self.ram[ram][word]
        if codeword is None:
            raise ModelError("%s word %d is unknown" % (RAM_NAMES[ram], word))
        return decode(codeword)

    def write_reg(self, number, value):
        if number == 0:
            return
        self.regs[number] = self.inject(encode(value), TARGET_REGFILE)
        self.reg_written[number] = self.icount

    # CSR ACCESS

    def status_value(self):
        restarted = self.restarted if self.restarted is not None else 0
        return (self.halt_cause | self.run_flag << 4 | self.err_uncorr << 8
                | self.tmr_mismatch << 9 | restarted << 10)

    def csr_value(self, index):
        if index == CTRL:
            return self.run_flag | self.scrub_en << 1
        if index == STATUS:
            return self.status_value()
        if index == ERR_CCOUNT:
            if self.ccount[0] != self.ccount[1]:
                raise ModelError("ERR_CCOUNT is read while its value is open")
            return self.ccount[0]
        if index == ERR_UCOUNT:
            return self.ucount
        if index == ERR_ADDR:
            if self.in_program and self.t <= self.err_valid_through:
                return self.err_addr | 1 << 16
            return self.err_addr
        if index == CYCLE:
            return self.cycle_base + self.t
        if index == FAULT:
            return self.fault_target << 2 | self.fault_check << 16
        if index == FAULT_MASK:
            return self.fault_mask
        if index in AGU_WIDTH:
            if not self.agu_known and index in (X_PTR, Y_PTR):
                raise ModelError("AGU pointer read after an interrupted dual MAC")
            return self.agu[index]
        if index == SCRUB_PTR:
            if not self.scrub_ptr_known:
                raise ModelError("SCRUB_PTR read after the scrubber ran")
            return 0
        if index == EPC:
            return self.epc
        raise ModelError("no CSR %d" % index)

    def tmr_event(self):
        self.tmr_mismatch = 1
        self.count_corrected()

    def csr_write(self, index, value):
        value &= MASK32
        if index == ERR_CCOUNT:
            self.ccount = [value & 0xFFFF] * 2
        elif index == ERR_UCOUNT:
            self.ucount = value & 0xFFFF
        elif index == FAULT:
            copy = value & 3
            target = value >> 2 & 7
            if target > TARGET_REGFILE:
                raise ModelError("FAULT.TARGET %d is not defined" % target)
            if copy and target:
                raise ModelError("FAULT.COPY and FAULT.TARGET in one write")
            self.fault_target = target
            self.fault_check = value >> 16 & 0x7F
            if copy:
                self.tmr_event()
        elif index == FAULT_MASK:
            self.fault_mask = value
        elif index in AGU_WIDTH:
            self.agu[index] = value & (1 << AGU_WIDTH[index]) - 1
            if index in (X_PTR, Y_PTR):
                self.agu_known = True

    # APB VIEW (returns pslverr, read data)

    def apb_decode(self, address):
        if address & 3 or address >> 14:
            return None, None
        if address < 0x0800:
            return PRAM, address >> 2 & 0x1FF
        if 0x1000 <= address < 0x1800:
            return XRAM, address >> 2 & 0x1FF
        if 0x2000 <= address < 0x2800:
            return YRAM, address >> 2 & 0x1FF
        if 0x3000 <= address < 0x3048:
            return "csr", address >> 2 & 0x1F
        return None, None

    def apb_read(self, address):
        kind, index = self.apb_decode(address)
        if kind is None:
            return 1, None
        if kind == "csr":
            return 0, self.csr_value(index)
        state, data = self.read_ram(kind, index)
        if state == UNCORRECTABLE:
            return 1, None
        if state == CORRECTED:
            self.count_corrected()
            self.write_ram(kind, index, data)
        return 0, data

    def apb_write(self, address, data):
        kind, index = self.apb_decode(address)
        data &= MASK32
        if kind is None:
            return 1
        if kind != "csr":
            self.write_ram(kind, index, data)
            return 0
        if index == CTRL:
            return self.write_ctrl(data)
        if index == STATUS:
            if data >> 8 & 1:
                self.err_uncorr = 0
            if data >> 9 & 1:
                self.tmr_mismatch = 0
            if data >> 10 & 1:
                self.restarted = 0
            return 0
        if index == CYCLE:
            return 0
        if index in (ERR_ADDR, SCRUB_PTR, EPC):
            return 0
        self.csr_write(index, data)
        return 0

    def write_ctrl(self, data):
        run = data & 1
        clear = data >> 2 & 1
        if clear and self.run_flag:
            return 1
        if clear and run:
            raise ModelError("CLEAR and RUN in one write")
        if clear:
            self.clear()
        self.scrub_en = data >> 1 & 1
        if self.scrub_en:
            self.scrub_ptr_known = False
        if run and not self.run_flag:
            self.start()
        if not run and self.run_flag:
            self.stop()
        return 0

    def clear(self):
        if self.fault_target in (TARGET_PRAM, TARGET_XRAM, TARGET_YRAM):
            raise ModelError("clear with an injection armed")
        self.ram = [[0] * WORDS for _ in range(3)]
        # Whether CLEAR zeroes WORD and SOURCE, or only VALID, is left open
        self.err_addr_options = {0, self.err_addr & ~(1 << 16)}
        self.err_addr = 0

    # SCRUBBER (one complete pass, at word granularity)

    def scrub_pass(self):
        for word in range(WORDS):
            found = 0
            for ram in range(3):
                if self.err_addr_valid() and self.err_addr & 0x7FF == ram << 9 | word:
                    continue
                state, data = self.read_ram(ram, word)
                if state == CORRECTED:
                    self.write_ram(ram, word, data)
                    found += 1
                elif state == UNCORRECTABLE:
                    self.uncorrectable(ram, word, "scrubber")
            if found:
                self.count_corrected(1, found)

    # INSTRUCTION-SET SIMULATOR

    def run(self, limit=2000000):
        executed = 0
        self.in_program = True
        while self.run_flag and not self.blocked:
            self.step()
            executed += 1
            if executed > limit:
                raise ModelError("program runs past %d instructions" % limit)
        self.in_program = False

    def resume(self):
        self.blocked = False
        self.run()

    def operand(self, number):
        if number == 0:
            return GOOD, 0
        state, value = decode(self.regs[number])
        if state != GOOD and self.icount - self.reg_written[number] < 4:
            raise ModelError("faulty x%d read inside the bypass window" % number)
        return state, value

    def step(self):
        pc = self.pc
        self.ram_before_fix = self.ram[PRAM][pc]
        state, word = self.read_ram(PRAM, pc)
        if state == UNCORRECTABLE:
            self.uncorrectable(PRAM, pc, "core")
            return
        if state == CORRECTED:
            self.write_ram(PRAM, pc, word)
            self.count_corrected()
            # The raw word waits in ID under its own decode before EX drops it
            self.replay = True
            self.raw_word = self.ram_before_fix & MASK32
        self.execute(word)
        self.icount += 1

    def execute(self, word):
        opcode = word & 0x7F
        rd = word >> 7 & 0x1F
        funct3 = word >> 12 & 7
        rs1 = word >> 15 & 0x1F
        rs2 = word >> 20 & 0x1F
        funct7 = word >> 25
        imm_i = sign_extend(word >> 20, 12)
        imm_s = sign_extend((word >> 25) << 5 | rd, 12)
        imm_b = sign_extend((word >> 31) << 12 | (word >> 7 & 1) << 11
                            | (word >> 25 & 0x3F) << 5 | (word >> 8 & 0xF) << 1, 13)
        imm_u = word & 0xFFFFF000
        imm_j = sign_extend((word >> 31) << 20 | (word >> 12 & 0xFF) << 12
                            | (word >> 20 & 1) << 11 | (word >> 21 & 0x3FF) << 1, 21)
        byte_pc = self.pc << 2

        uses = self.operands_used(opcode, funct3, word)
        if uses is None:
            return self.halt(CAUSE_ILLEGAL)
        # A field that the instruction does not use is never checked
        fields = (rs1, rs2)

        # Issue time: the first EX cycle. A corrected instruction word entered
        # EX raw and is replayed from ID a cycle later.
        t = self.issue_time(word, uses)
        if self.replay:
            try:
                raw_uses = self.operands_used(self.raw_word & 0x7F, self.raw_word >> 12 & 7, self.raw_word)
            except ModelError:
                raw_uses = None
            raw_t = self.skip_holds(self.issue_time(self.raw_word, raw_uses))
            t = max(raw_t + 1, t)
            self.replay = False
        # A dual MAC chooses its slot in ID, so it reads at the end of the cycle in
        # which it entered EX, even if a hold keeps it there
        self.entered = t
        t = self.skip_holds(t)

        states = []
        values = []
        for index, number in enumerate(fields):
            if uses[index]:
                state, value = self.operand(number)
            else:
                state, value = GOOD, 0
            states.append(state)
            values.append(value)
        if UNCORRECTABLE in states:
            bad = fields[states.index(UNCORRECTABLE)]
            if states.count(UNCORRECTABLE) == 2 and rs1 != rs2:
                raise ModelError("two uncorrectable operands")
            self.uncorrectable(SOURCE_REGFILE, bad, "core")
            return
        corrected = [number for index, number in enumerate(fields) if states[index] == CORRECTED]
        if corrected:
            if self.fault_target == TARGET_REGFILE:
                raise ModelError("register write-back with an injection armed")
            for number in set(corrected):
                self.regs[number] = encode(values[fields.index(number)])
            if len(set(corrected)) == 2:
                self.count_corrected(1, 2)
            else:
                self.count_corrected()
            # Each corrected operand holds every stage in EX, one write-back each
            for extra in range(len(set(corrected))):
                self.fix_stall(t + extra)
            t = self.skip_holds(t)
        a, b = values

        self.t = t
        older_done = self.ex_done
        self.ex_done = t
        self.next_min = []
        if opcode in (0x03, 0x23):
            # A load or store spends two cycles in EX, the first for its request
            self.ex_done = self.after(t, 1)
            self.next_min.append(("pipe", t, 2))
        if opcode == 0x73 and funct3 and self.csr_writes(funct3, rs1):
            self.csr_write_at = t
        next_pc = (self.pc + 1) % WORDS
        result = None

        if opcode == 0x37:
            result = imm_u
        elif opcode == 0x17:
            result = (byte_pc + imm_u) & MASK32
        elif opcode == 0x6F:
            target = (byte_pc + imm_j) & MASK32
            if not self.valid_target(target):
                return self.halt(CAUSE_TARGET)
            result = byte_pc + 4
            next_pc = target >> 2
            self.next_min.append(("fetch", t, 5))
        elif opcode == 0x67:
            target = (a + imm_i) & MASK32 & ~1
            if not self.valid_target(target):
                return self.halt(CAUSE_TARGET)
            result = byte_pc + 4
            next_pc = target >> 2
            self.next_min.append(("fetch", t, 5))
        elif opcode == 0x63:
            taken = self.branch(funct3, a, b)
            target = (byte_pc + imm_b) & MASK32
            if taken:
                if not self.valid_target(target):
                    return self.halt(CAUSE_TARGET)
                next_pc = target >> 2
                self.next_min.append(("fetch", t, 5))
            elif not self.valid_target(target):
                # The halt wait holds a branch to a bad target in EX until M1 and M2 are empty, taken or not
                self.ex_done = max(t, self.after(older_done, 3))
                self.next_min.append(("pipe", self.ex_done, 1))
        elif opcode == 0x03:
            address = (a + imm_i) & MASK32
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}[funct3]
            outcome = self.load(address, size, funct3 >= 4)
            if outcome is None:
                return
            result = outcome
            self.ready_at[rd] = (t, 4)
        elif opcode == 0x23:
            address = (a + imm_s) & MASK32
            size = {0: 1, 1: 2, 2: 4}[funct3]
            if self.store(address, size, b, t) is None:
                return
        elif opcode == 0x13:
            result = self.alu(funct3, funct7 if funct3 in (1, 5) else 0, a, imm_i & MASK32, True)
        elif opcode == 0x33:
            result = self.alu(funct3, funct7, a, b, False)
        elif opcode == 0x0F:
            pass
        elif opcode == 0x73:
            if funct3 == 0:
                self.halt(CAUSE_ECALL if word >> 20 == 0 else CAUSE_EBREAK)
                return
            outcome = self.zicsr(funct3, word >> 20, rs1, a)
            if outcome is None:
                return
            result = outcome
        elif opcode == 0x0B:
            if self.custom(funct3, word, rd, t) is None:
                return
            if funct3 == 3:
                result = self.ard_result
        if result is not None and rd:
            self.write_reg(rd, result & MASK32)
            if opcode != 0x03:
                self.ready_at[rd] = (t, 1)
        if opcode == 0x0B and funct3 == 0:
            self.last_dmac = t
        self.pc = next_pc

    def issue_time(self, word, uses):
        """The earliest first EX cycle of an instruction word decoded in ID."""
        opcode = word & 0x7F
        funct3 = word >> 12 & 7
        fields = (word >> 15 & 0x1F, word >> 20 & 0x1F)
        t = max([self.t + 1] + [self.constraint(*limit) for limit in self.next_min])
        if uses is None:
            return t
        for index, number in enumerate(fields):
            if uses[index] and number:
                t = max(t, self.after(*self.ready_at[number]))
        if opcode == 0x73 and funct3 and self.csr_writes(funct3, fields[0]):
            t = max(t, self.after(self.ex_done, 4))
        if opcode == 0x0B and funct3 in (1, 2, 3):
            t = max(t, self.after(self.last_dmac, 6))
        if opcode == 0x0B and funct3 == 0:
            # The dual MAC waits in ID until the store's merged write is in its slot, and while a CSR
            # write is in EX
            t = max(t, self.subword_store_at + 6, self.after(self.csr_write_at, 2))
        return t

    def operands_used(self, opcode, funct3, word):
        """Return (rs1 used, rs2 used), or None for an illegal instruction."""
        funct7 = word >> 25
        if opcode in (0x37, 0x17, 0x6F):
            return False, False
        if opcode == 0x67:
            return (True, False) if funct3 == 0 else None
        if opcode == 0x63:
            return (True, True) if funct3 not in (2, 3) else None
        if opcode == 0x03:
            return (True, False) if funct3 in (0, 1, 2, 4, 5) else None
        if opcode == 0x23:
            return (True, True) if funct3 in (0, 1, 2) else None
        if opcode == 0x13:
            if funct3 == 1 and funct7 != 0:
                return None
            if funct3 == 5 and funct7 not in (0, 0x20):
                return None
            return True, False
        if opcode == 0x33:
            if funct7 == 0 or (funct7 == 0x20 and funct3 in (0, 5)):
                return True, True
            return None
        if opcode == 0x0F:
            return (False, False) if funct3 == 0 else None
        if opcode == 0x73:
            if funct3 == 0:
                return (False, False) if word in (0x00000073, 0x00100073) else None
            if funct3 == 4:
                return None
            number = word >> 20
            rs1 = word >> 15 & 0x1F
            writes = self.csr_writes(funct3, rs1)
            if number == CSR_CYCLE_ALIAS:
                if writes:
                    return None
            elif not CSR_BASE_NUMBER <= number < CSR_BASE_NUMBER + CSR_COUNT:
                return None
            return funct3 < 4, False
        if opcode == 0x0B:
            return (False, False) if self.custom_legal(word) else None
        return None

    def custom_legal(self, word):
        funct3 = word >> 12 & 7
        index = word >> 20 & 3
        if word >> 22 & 7 or word >> 15 & 0x1F:
            return False
        if index >= self.accumulators:
            return False
        top = word >> 25
        if funct3 == 0:
            return top >> 2 == 0 and word >> 7 & 0x1F == 0
        if funct3 == 1:
            return top >> 1 == 0 and word >> 7 & 0x1F == 0
        if funct3 == 2:
            return top == 0 and word >> 7 & 0x1F == 0
        if funct3 == 3:
            packed, mac = top >> 1 & 1, top & 1
            return top >> 2 == 0 and not (packed and mac)
        return False

    @staticmethod
    def csr_writes(funct3, rs1):
        if funct3 in (1, 5):
            return True
        return rs1 != 0

    @staticmethod
    def valid_target(target):
        return target & 3 == 0 and target < 0x800

    @staticmethod
    def branch(funct3, a, b):
        signed_a, signed_b = sign_extend(a, 32), sign_extend(b, 32)
        return {0: a == b, 1: a != b, 4: signed_a < signed_b, 5: signed_a >= signed_b,
                6: a < b, 7: a >= b}[funct3]

    @staticmethod
    def alu(funct3, funct7, a, b, immediate):
        shift = b & 0x1F
        if funct3 == 0:
            if funct7 == 0x20 and not immediate:
                return (a - b) & MASK32
            return (a + b) & MASK32
        if funct3 == 1:
            return (a << shift) & MASK32
        if funct3 == 2:
            return int(sign_extend(a, 32) < sign_extend(b, 32))
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            if funct7 == 0x20:
                return (sign_extend(a, 32) >> shift) & MASK32
            return a >> shift
        if funct3 == 6:
            return a | b
        return a & b

    # LOADS AND STORES

    def map_address(self, address, size, store):
        misaligned = (size == 2 and address & 1) or (size == 4 and address & 3)
        region = None
        if address >> 14 == 0:
            if 0x1000 <= address < 0x1800:
                region = XRAM
            elif 0x2000 <= address < 0x2800:
                region = YRAM
            elif address == STREAM_IN and size == 4 and not store:
                region = "in"
            elif address == STREAM_OUT and size == 4 and store:
                region = "out"
            elif address == STREAM_STATUS and size == 4 and not store:
                region = "status"
        if misaligned and region is None:
            raise ModelError("address %#x is both misaligned and unmapped" % address)
        if misaligned:
            self.halt(CAUSE_MISALIGNED)
            return None
        if region is None:
            self.halt(CAUSE_UNMAPPED)
            return None
        return region

    def load(self, address, size, unsigned):
        region = self.map_address(address, size, False)
        if region is None:
            return None
        if region == "in":
            if not self.stream_in:
                self.blocked = True
                self.unknown_delay()
                return None
            self.unknown_delay()
            return self.stream_in.popleft()
        if region == "status":
            if self.status_waits and not self.stream_in:
                # A polling loop spins until the host sends; model it as a wait.
                self.status_spins += 1
                if self.status_spins > 4:
                    self.status_spins = 0
                    self.blocked = True
                    self.unknown_delay()
                    return None
            return int(bool(self.stream_in)) | int(self.output_full) << 1
        word_index = address >> 2 & 0x1FF
        state, data = self.core_read(region, word_index, self.t + 1)
        if state == UNCORRECTABLE:
            self.uncorrectable(region, word_index, "core")
            return None
        if state == CORRECTED:
            # Every stage holds in the cycle after the word left M2
            stall = self.after(self.ex_done, 3)
            self.fix_stall(stall)
            self.write_back(region, word_index, data, stall)
            self.count_corrected()
        shift = (address & 3) * 8
        value = data >> shift & ((1 << size * 8) - 1)
        if not unsigned and size < 4:
            value = sign_extend(value, size * 8) & MASK32
        return value

    def store(self, address, size, value, t):
        region = self.map_address(address, size, True)
        if region is None:
            return None
        if region == "out":
            if self.output_held and self.output_full:
                self.blocked = True
                return None
            self.stream_out.append(value & MASK32)
            if self.output_held:
                self.output_full = True
            self.unknown_delay()
            return True
        word_index = address >> 2 & 0x1FF
        if size == 4:
            self.write_ram(region, word_index, value, edge=t + 1)
            return True
        state, old = self.core_read(region, word_index, t + 1)
        if state == UNCORRECTABLE:
            self.uncorrectable(region, word_index, "core")
            return None
        if state == CORRECTED:
            # The merge takes the corrected old word in its own cycle, with no stall
            self.count_corrected()
        shift = (address & 3) * 8
        lane = ((1 << size * 8) - 1) << shift
        merged = (old & ~lane | (value << shift) & lane) & MASK32
        # Read in the slot of the second EX cycle, written four edges later. EX holds meanwhile.
        self.write_ram(region, word_index, merged, edge=t + 5)
        self.next_min.append(("port", t, 5))
        self.subword_store_at = t
        return True

    # ZICSR

    def zicsr(self, funct3, number, rs1, a):
        writes = self.csr_writes(funct3, rs1)
        if number == CSR_CYCLE_ALIAS:
            return self.cycle_base + self.t
        index = number - CSR_BASE_NUMBER
        old = self.csr_value(index)
        source = rs1 if funct3 >= 5 else a
        # A core write to a CSR that the core may only read is ignored
        if writes and index in CORE_WRITABLE:
            if funct3 & 3 == 1:
                new = source
            elif funct3 & 3 == 2:
                new = old | source
            else:
                new = old & ~source
            self.csr_write(index, new)
        return old

    # CUSTOM-0

    def custom(self, funct3, word, rd, t):
        index = word >> 20 & 3
        top = word >> 25
        if funct3 == 0:
            return self.dmac(index, top >> 1 & 1, top & 1, t)
        if funct3 == 1:
            if top & 1:
                self.acc = [[0] * self.accumulators for _ in range(2)]
            else:
                self.acc[0][index] = 0
                self.acc[1][index] = 0
            return True
        if funct3 == 2:
            self.acc[0][index] = sat40(self.acc[0][index] + self.acc[1][index])
            return True
        packed, mac = top >> 1 & 1, top & 1
        if packed:
            self.ard_result = (readout(self.acc[1][index]) & 0xFFFF) << 16 | readout(self.acc[0][index]) & 0xFFFF
        else:
            self.ard_result = readout(self.acc[mac][index]) & MASK32
        return True

    def dmac(self, index, subtract, load, t):
        x_word_index = self.agu[X_PTR]
        y_word_index = self.agu[Y_PTR]
        self.agu[X_PTR] = agu_next(x_word_index, self.agu[X_STEP], self.agu[X_BASE], self.agu[X_LEN])
        self.agu[Y_PTR] = agu_next(y_word_index, self.agu[Y_STEP], self.agu[Y_BASE], self.agu[Y_LEN])
        x_state, x_word = self.core_read(XRAM, x_word_index, self.entered)
        y_state, y_word = self.core_read(YRAM, y_word_index, self.entered)
        if UNCORRECTABLE in (x_state, y_state):
            if x_state == y_state:
                raise ModelError("uncorrectable words in both dual-MAC operands")
            self.agu_known = False
            if x_state == UNCORRECTABLE:
                self.uncorrectable(XRAM, x_word_index, "core")
            else:
                self.uncorrectable(YRAM, y_word_index, "core")
            return None
        # One hold, three cycles after EX, takes both corrected words
        stall = self.after(t, 3)
        fixed = 0
        if x_state == CORRECTED:
            self.write_back(XRAM, x_word_index, x_word, stall)
            fixed += 1
        if y_state == CORRECTED:
            self.write_back(YRAM, y_word_index, y_word, stall)
            fixed += 1
        if fixed:
            self.fix_stall(stall)
            self.count_corrected(1, fixed)
        for mac, product in enumerate(products(x_word, y_word)):
            base = 0 if load else self.acc[mac][index]
            self.acc[mac][index] = sat40(base - product if subtract else base + product)
        return True
