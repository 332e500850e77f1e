import random

from oliveira_model import (
    MASK32, WORDS, PRAM, XRAM, YRAM, CTRL, STATUS, ERR_CCOUNT, ERR_ADDR, FAULT, FAULT_MASK,
    EPC, ModelError, Partition,
)

ACCUMULATORS = 1

OPS = {
    "END": 0, "WRITE": 1, "READ": 2, "READ2": 3, "POLL": 4, "WAIT": 5, "SIN": 6,
    "SOUT": 7, "SMODE": 8, "SDRAIN": 9, "SFLUSH": 10, "CCOUNT": 11, "RESTARTS": 12,
    "UNCORR": 13, "RESET": 14, "JOIN": 15, "STORM": 16, "LAST": 17, "FIR": 18,
    "WAITOUT": 19, "NOTE": 20, "POLLWIN": 21, "TESTMODE": 22, "IDLE": 23,
    "TEXT": 24, "INFO": 25, "COST": 26, "SCAN": 27,
}

SCRIPT_MAGIC = 0x0D5B0001

# Response codes of WRITE and READ
NORMAL, SLVERR, EITHER, RESET_RULE = 0, 1, 2, 3

# Reset selection of RESET
CORE_RESET, APB_RESET, BOTH_RESETS = 1, 2, 3


def csr(index):
    return 0x3000 + 4 * index


def xram(word):
    return 0x1000 + 4 * word


def yram(word):
    return 0x2000 + 4 * word


def pram(word):
    return 4 * word


RAM_ADDRESS = {PRAM: pram, XRAM: xram, YRAM: yram}


class Case:
    """A bench run: host operations applied to the model and recorded for the bench."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.m = Partition(ACCUMULATORS, seed)
        self.m.ram = [[None] * WORDS for _ in range(3)]
        self.ops = []
        self.outputs_sent = 0
        self.outputs_received = 0
        self.core_written = set()

    def emit(self, name, *args):
        args = [int(a) & MASK32 for a in args] + [0] * (4 - len(args))
        self.ops.append((OPS[name],) + tuple(args))

    # APB

    def write(self, address, data, expect=None):
        clears = address == csr(STATUS) and data >> 8 & 1 and self.m.err_uncorr
        if clears:
            # err_uncorrected falls while the write is still being acknowledged
            self.expect_uncorrected(2)
        pslverr = self.m.apb_write(address, data)
        if expect is not None and expect != pslverr:
            raise ModelError("write %#x: model gives PSLVERR %d" % (address, pslverr))
        if address == csr(ERR_CCOUNT) and not pslverr:
            self.m.ccount = [data & 0xFFFF] * 2
        self.emit("WRITE", address, data, pslverr)
        if clears:
            self.expect_uncorrected(self.m.err_uncorr)

    def write_open(self, address, data, rule):
        self.emit("WRITE", address, data, rule)

    def read(self, address, mask=MASK32):
        pslverr, data = self.m.apb_read(address)
        self.emit("READ", address, (data or 0) & mask, mask, pslverr)
        return data

    def read_expect(self, address, value, mask=MASK32, response=NORMAL):
        self.emit("READ", address, value & mask, mask, response)

    def read_either(self, address, first, second, mask=MASK32):
        self.emit("READ2", address, first & mask, second & mask, mask)

    def read_csr(self, index, mask=MASK32):
        if index == ERR_ADDR and len(self.m.err_addr_options) > 1:
            options = sorted(self.m.err_addr_options)
            self.read_either(csr(ERR_ADDR), options[0], options[-1], mask)
            return None
        return self.read(csr(index), mask)

    def poll(self, address, value, mask, tries=2000):
        self.emit("POLL", address, value, mask, tries)

    def wait(self, cycles):
        self.emit("WAIT", cycles)

    # BENCH LOG

    def text(self, line):
        """Line text for the bench log, sixteen characters to each operation."""
        data = line.encode("ascii")
        chunks = [data[start:start + 16] for start in range(0, len(data), 16)] or [b""]
        return [[int.from_bytes(chunk.ljust(16, b"\0")[4 * i:4 * i + 4], "big") for i in range(4)]
                for chunk in chunks]

    def info(self, line):
        chunks = self.text(line)
        for chunk in chunks[:-1]:
            self.emit("TEXT", *chunk)
        self.emit("INFO", *chunks[-1])

    def test(self, name, summary):
        self.info("test %s: %s" % (name, summary))

    def cost(self, label, reference_address, measured_address, cycles):
        """The bench prints the difference of two result words and holds it to cycles."""
        for chunk in self.text(label):
            self.emit("TEXT", *chunk)
        self.emit("COST", reference_address, measured_address, cycles)

    # ERROR OUTPUTS

    def check_ccount(self):
        self.emit("CCOUNT", self.m.ccount[0], self.m.ccount[1])

    def settle_ccount(self):
        """Read ERR_CCOUNT against the pulses, then write it back to zero so that
        an open range does not carry into later checks."""
        self.emit("CCOUNT", self.m.ccount[0], self.m.ccount[1])
        self.write(csr(ERR_CCOUNT), 0)

    def check_restarts(self):
        self.emit("RESTARTS", self.m.restarts[0], self.m.restarts[1])

    def expect_uncorrected(self, level):
        self.emit("UNCORR", level)

    # STREAMS

    def flush_outputs(self):
        while self.outputs_sent < len(self.m.stream_out):
            self.emit("SOUT", self.m.stream_out[self.outputs_sent])
            self.outputs_sent += 1

    def stream_mode(self, valid, ready):
        self.m.output_held = ready == 0
        if ready:
            self.m.output_full = False
        self.emit("SMODE", valid, ready)

    def send(self, words):
        words = list(words)
        self.m.stream_in.extend(words)
        if self.m.blocked and self.m.run_flag:
            self.m.resume()
        self.flush_outputs()
        for word in words:
            self.emit("SIN", word)

    def send_later(self, words):
        """The model side of words that a STORM pushes itself."""
        self.m.stream_in.extend(words)
        if self.m.blocked and self.m.run_flag:
            self.m.resume()
        self.flush_outputs()

    def wait_outputs(self):
        self.emit("WAITOUT", self.outputs_sent)

    # CORE CONTROL

    def clear(self):
        self.write(csr(CTRL), 4)

    def load(self, ram, words):
        address = RAM_ADDRESS[ram]
        for word, value in sorted(words.items()):
            self.write(address(word), value)

    def plant(self, ram, word, data, data_mask, check_mask=0):
        """Write a word through the FAULT injection path."""
        target = {PRAM: 1, XRAM: 2, YRAM: 3}[ram]
        if self.m.fault_mask != data_mask:
            self.write(csr(FAULT_MASK), data_mask)
        self.write(csr(FAULT), target << 2 | check_mask << 16)
        self.write(RAM_ADDRESS[ram](word), data, expect=0)

    def start(self, scrub=False, run=True):
        before = self.m.err_uncorr
        restarts = list(self.m.restarts)
        self.m.apb_write(csr(CTRL), 1 | scrub << 1)
        if run:
            self.m.run()
        self.flush_outputs()
        if self.m.err_uncorr != before or self.m.restarts != restarts:
            self.expect_uncorrected(2)
        self.emit("WRITE", csr(CTRL), 1 | scrub << 1, 0)

    def wait_halt(self, tries=3000):
        if self.m.run_flag:
            raise ModelError("%s: the model core has not halted" % self.name)
        self.poll(csr(STATUS), 0, 0x10, tries)
        self.expect_uncorrected(self.m.err_uncorr)

    def stop(self, scrub=False):
        self.write(csr(CTRL), scrub << 1)

    def check_words(self, ram, words, mask=MASK32):
        for word in words:
            if self.m.ram[ram][word] is not None:
                self.read(RAM_ADDRESS[ram](word), mask)

    def check_status(self):
        self.read_csr(STATUS)
        self.read_csr(EPC)

    def core_reset_model(self):
        """The core domain resets while a program may run: every word that the
        program may have written is left open."""
        if self.m.run_flag:
            for ram, word in self.m.core_writes:
                self.m.ram[ram][word] = None
        self.m.core_reset()
        self.m.stream_out = self.m.stream_out[:self.outputs_sent]

    def end(self):
        self.emit("END")

    def hex_lines(self, command):
        lines = ["// generated by %s" % command]
        header = (OPS["NOTE"], SCRIPT_MAGIC, len(self.ops) + 1, 0, 0)
        for entry in [header] + self.ops:
            lines.append("".join("%08x" % field for field in entry))
        return "\n".join(lines) + "\n"
