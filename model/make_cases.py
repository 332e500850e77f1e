#!/usr/bin/env python3
import os
import sys

from oliveira_model import (
    MASK32, WORDS, PRAM, XRAM, YRAM, CTRL, STATUS, ERR_CCOUNT, ERR_UCOUNT, ERR_ADDR,
    CYCLE, FAULT, FAULT_MASK, X_PTR, X_STEP, X_BASE, X_LEN, Y_PTR, Y_STEP, Y_BASE, Y_LEN,
    SCRUB_PTR, EPC, CSR_COUNT, ModelError, encode, decode, sat40, readout, products,
    agu_next, DATA_COLUMNS, GOOD, CORRECTED, UNCORRECTABLE, sign_extend,
)
from assemble import Assembler
from cases import (
    Case, csr, xram, yram, pram, RAM_ADDRESS, NORMAL, SLVERR, EITHER, RESET_RULE,
    CORE_RESET, APB_RESET, BOTH_RESETS,
)
import programs
from programs import SELECT_WORD, MARK_BEFORE, MARK_AFTER

COMMAND = "make cases (python3 model/make_cases.py tests/cases)"
RESET_NS = 200


def pack(high, low):
    return (high & 0xFFFF) << 16 | low & 0xFFFF


def settle(case):
    """The APB side sees the power-up release within a few apb_clk cycles."""
    case.emit("JOIN", 10)


def boot(case):
    if not case.ops:
        settle(case)
    case.expect_uncorrected(0)
    case.clear()


def check_reset_csrs(case):
    for index in range(CSR_COUNT):
        case.read_csr(index, 0 if index == CYCLE else MASK32)


def fir_data(rng, count, amplitude):
    return [rng.randint(-amplitude, amplitude) for _ in range(count)]


def fir_setup(case, taps_pairs, buffer_words, coefficients):
    source = programs.fir_program(taps_pairs, buffer_words)
    words, symbols = source.assemble()
    case.load(PRAM, words)
    coefficient_words = {}
    taps = 2 * taps_pairs
    for k in range(taps_pairs):
        coefficient_words[k] = pack(coefficients[taps - 2 - 2 * k], coefficients[taps - 1 - 2 * k])
    case.load(YRAM, coefficient_words)
    return symbols


def sample_words(samples):
    return [pack(samples[2 * j + 1], samples[2 * j]) for j in range(len(samples) // 2)]


def check_fir_outputs(case, samples, coefficients, first=0):
    expected = programs.fir_reference(samples, coefficients)
    got = [sign_extend(word, 32) for word in case.m.stream_out[first:first + len(expected)]]
    if got != expected[:len(got)] or len(got) != len(expected):
        raise ModelError("%s: the simulated FIR differs from the direct form" % case.name)


# ISA

def run_to_second_uncorrectable(c, source, word, data, flips, what):
    """Runs source with a double-bit error planted in X word WORD, to the halt of the second error."""
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.plant(XRAM, word, data, flips)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    if c.m.halt_cause != 7:
        raise ModelError("%s gives cause %d" % (what, c.m.halt_cause))


def run_isa():
    c = Case("isa", 101)
    boot(c)
    check_reset_csrs(c)

    # APB address map and response
    for address in (0x0802, 0x1001, 0x0800, 0x0FFC, 0x1800, 0x2800, 0x2FFC, 0x3048, 0x3800, 0x3FFC):
        c.read_expect(address, 0, 0, SLVERR)
        c.write(address, 0x5A5A5A5A, SLVERR)
    c.write(pram(511), 0x13579BDF)
    c.read(pram(511))
    for index, value in ((X_STEP, MASK32), (X_PTR, MASK32), (Y_LEN, 0x12345), (FAULT_MASK, 0xA5A5A5A5),
                         (ERR_UCOUNT, 0x12345), (FAULT, 0x7F0000), (CYCLE, 0)):
        c.write(csr(index), value)
        c.read_csr(index, 0 if index == CYCLE else MASK32)
    for index in (ERR_ADDR, SCRUB_PTR, EPC, STATUS):
        c.write(csr(index), 0xFFFF0000 if index == STATUS else MASK32)
        c.read_csr(index)
    for index in (X_STEP, X_PTR, Y_LEN, FAULT_MASK, ERR_UCOUNT, FAULT):
        c.write(csr(index), 0)
    c.write(csr(CYCLE), 0x100)
    c.read_csr(CYCLE, 0xFFFF0000)

    # Each CSR write reaches its own register alone
    patterns = {ERR_CCOUNT: 0x1111, ERR_UCOUNT: 0x2222, CYCLE: 0x7E000000, FAULT: 0x550000,
                FAULT_MASK: 0x96696996}
    for index in range(X_PTR, Y_LEN + 1):
        patterns[index] = 0x101 * (index - 7) & 0x1FF
    for index, value in patterns.items():
        c.write(csr(index), value)
    for index in (CTRL, STATUS, ERR_ADDR, SCRUB_PTR, EPC):
        c.write(csr(index), 0)
    for index in range(CSR_COUNT):
        if index == CYCLE:
            c.read_expect(csr(CYCLE), patterns[CYCLE], 0xFF000000)
        else:
            c.read_csr(index)
    for index in patterns:
        c.write(csr(index), 0)

    # Every bit of every register, read from the register file. Each run
    # follows a stop in the middle of register writes, and first checks that
    # the start cleared them all
    spin, _ = programs.spin_program().assemble()
    source = programs.register_program()
    words, _ = source.assemble()
    for delay in (None, 0, 17, 40):
        if delay is not None:
            c.load(PRAM, spin)
            c.start(run=False)
            c.wait(delay)
            c.stop()
            c.m.stop()
        c.load(PRAM, words)
        c.start()
        c.wait_halt()
        c.check_words(XRAM, range(64, 64 + source.results))
    c.check_ccount()

    # ALU
    rng = c.random
    edges = [0, 1, MASK32, 0x7FFFFFFF, 0x80000000, 31, 32, 0x12345678, 0xFEDCBA98, 0x8000, 0xFFFF7FFF]
    pairs = [(0, 0), (1, MASK32), (MASK32, 1), (0x7FFFFFFF, 1), (0x80000000, MASK32),
             (0x80000000, 1), (0x7FFFFFFF, 0x80000000), (0x87654321, 4), (0x87654321, 31),
             (0x87654321, 35), (0x80000000, 31), (0x12345678, 0x12345678)]
    while len(pairs) < programs.ALU_PAIRS:
        pairs.append((rng.choice(edges) ^ rng.getrandbits(32) & rng.choice((0, MASK32)), rng.getrandbits(32)))
    c.load(YRAM, {2 * i + j: pair[j] for i, pair in enumerate(pairs) for j in (0, 1)})
    words, _ = programs.alu_program().assemble()
    c.load(PRAM, words)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(programs.ALU_RESULTS))

    # Compares that one group of the compare tree decides: a single differing
    # bit, then that bit against lower bits that all point the other way
    pairs = []
    for bit in range(31):
        below = (1 << bit) - 1
        common = rng.getrandbits(32) & ~((2 << bit) - 1)
        for first, second in ((common, common | 1 << bit), (common | below, common | 1 << bit)):
            pairs += [(first, second), (second, first)]
    c.load(YRAM, {2 * i + j: pair[j] for i, pair in enumerate(pairs) for j in (0, 1)})
    words, _ = programs.compare_program(len(pairs)).assemble()
    c.load(PRAM, words)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(len(pairs)))

    # Loads, stores, forwarding, branches, jumps, Zicsr and stream status
    source = programs.control_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    c.load(XRAM, {0: 0x80FF7F01, 1: 0x7FFF8000, 2: 0x1004, 3: symbols["load_jump_target"]})
    c.load(YRAM, {0: 0xCAFEBABE, 1: 0x00010080})
    c.stream_mode(100, 0)
    c.send([0x13572468])
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    c.stream_mode(100, 100)
    c.emit("SDRAIN", 1000)

    # Stall costs
    for first in range(0, len(programs.TIMING_SEQUENCES), programs.TIMING_GROUP):
        source = programs.timing_program(first)
        words, _ = source.assemble()
        c.load(PRAM, words)
        c.start()
        c.wait_halt()
        if not c.m.exact:
            raise ModelError("timing program ran with an unknown delay")
        c.check_words(XRAM, range(64, 64 + source.results))

    # Halt causes, one run each, and the PC wrap
    source, routines = programs.dispatch_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    for index, (name, body, cause) in enumerate(programs.HALTS):
        c.write(xram(SELECT_WORD), index)
        c.write(xram(MARK_BEFORE), 0)
        c.write(xram(MARK_AFTER), 0)
        c.start()
        c.wait_halt()
        if c.m.halt_cause != cause:
            raise ModelError("halt %s gives cause %d, not %d" % (name, c.m.halt_cause, cause))
        c.check_status()
        c.check_words(XRAM, (MARK_BEFORE, MARK_AFTER, 0))
        c.check_words(YRAM, (1,))
    c.write(xram(SELECT_WORD), routines.index("wrap"))
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, (MARK_BEFORE, SELECT_WORD))
    c.check_ccount()
    c.check_restarts()
    c.end()
    return c


# DUAL MAC

MAC_PRODUCTS = [
    (-32768, -32768), (-32768, 32767), (32767, 32767), (1, 1), (128, 128), (192, 256),
    (-128, 128), (-192, 256), (181, 181), (16385, 1), (16383, 1), (-16385, 1),
    (-16383, 1), (20480, 4), (28672, 4), (-28672, 4), (0, -32768), (-1, -1),
    (32767, -32768), (24576, 2), (-24576, 2), (12288, -4), (3, 5461), (-3, 5461),
]

MAC_AGU_CASES = [
    ((100, 7, 3, 104), (200, 5, -2, 201), 12),
    ((0, 0, 1, 509), (0, 0, -1, 2), 6),
    ((40, 4, 9, 41), (60, 4, -9, 62), 6),
    ((100, 7, 1, 10), (300, 8, 8, 300), 5),
    ((64, 32, 2, 95), (0, 512, -512, 5), 5),
    ((32, 16, -3, 33), (128, 64, 17, 190), 8),
    # Lengths of 128 and more, wrapping down and up
    ((10, 130, -5, 12), (300, 200, 7, 450), 12),
    ((200, 129, 9, 320), (100, 136, -9, 104), 12),
]


def run_mac():
    c = Case("mac", 202)
    boot(c)
    rng = c.random
    x_words = {}
    y_words = {}
    for word in range(WORDS):
        x_words[word] = pack(512, 64 * word)
        y_words[word] = pack(64 * word, 512)
    for index in range(24):
        low = MAC_PRODUCTS[index]
        high = MAC_PRODUCTS[(index * 7 + 3) % len(MAC_PRODUCTS)]
        x_words[index] = pack(high[0], low[0])
        y_words[index] = pack(high[1], low[1])
    x_words[24] = y_words[24] = 0x80008000
    x_words[25] = y_words[25] = 0x7FFF7FFF
    for word in range(26, 32):
        x_words[word] = rng.getrandbits(32)
        y_words[word] = rng.getrandbits(32)
    for word in range(programs.MAC_RESULT_WORD, WORDS):
        del x_words[word]
    c.load(XRAM, x_words)
    c.load(YRAM, y_words)
    source = programs.mac_program(MAC_AGU_CASES)
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(programs.MAC_RESULT_WORD, WORDS))
    for index in (X_PTR, X_STEP, X_BASE, X_LEN, Y_PTR, Y_STEP, Y_BASE, Y_LEN):
        c.read_csr(index)
    c.check_ccount()
    c.end()
    return c


# WORKLOAD

WORKLOAD_TAPS_PAIRS = 16
WORKLOAD_BUFFER = 16
WORKLOAD_ITERATIONS = 255


def run_workload():
    c = Case("workload", 303)
    boot(c)
    rng = c.random
    taps = 2 * WORKLOAD_TAPS_PAIRS
    coefficients = fir_data(rng, taps, 6000)
    samples = fir_data(rng, 2 * (WORKLOAD_ITERATIONS + 1), 12000)
    symbols = fir_setup(c, WORKLOAD_TAPS_PAIRS, WORKLOAD_BUFFER, coefficients)
    inputs = sample_words(samples)
    c.write(csr(CTRL), 2)
    c.send(inputs[:WORKLOAD_ITERATIONS])
    c.start(scrub=True)
    c.wait_outputs()
    c.wait(200)

    # Patch the loop's jump to the exit while the core waits for input
    exit_jump = Assembler().assemble(".org %d\njal x0, %d" % (symbols["back"] // 4, symbols["exit"]))
    c.write(pram(symbols["back"] // 4), exit_jump[symbols["back"] // 4])
    c.send(inputs[WORKLOAD_ITERATIONS:])
    c.wait_halt()
    c.check_status()
    check_fir_outputs(c, samples, coefficients)
    outputs = 2 * (WORKLOAD_ITERATIONS + 1)
    bracket = c.m.ram[XRAM][programs.FIR_RESULT_WORD] & MASK32
    empty = c.m.ram[XRAM][programs.FIR_RESULT_WORD + 1] & MASK32
    if bracket != outputs * (WORKLOAD_TAPS_PAIRS + 1) or empty != 1:
        raise ModelError("workload brackets: %d and %d" % (bracket, empty))
    c.check_words(XRAM, (programs.FIR_RESULT_WORD, programs.FIR_RESULT_WORD + 1))
    c.emit("FIR", WORKLOAD_TAPS_PAIRS, outputs, programs.FIR_RESULT_WORD, WORKLOAD_ITERATIONS)
    c.check_ccount()
    c.end()
    return c


# ERROR CORRECTION

def error_masks(rng):
    masks = [(1 << bit, 0) for bit in range(32)] + [(0, 1 << bit) for bit in range(7)]
    masks += [(1 << a | 1 << b, 0) for a, b in ((0, 1), (5, 30), (31, 16))]
    masks += [(1 << 3, 1 << 6), (0, 0x41), (1 << 20 | 1 << 21 | 1 << 22, 0), (0x7, 0x1)]
    while len(masks) < 60:
        masks.append((rng.getrandbits(32), rng.getrandbits(7)))
    return masks


def run_ecc():
    c = Case("ecc", 404)
    boot(c)
    rng = c.random

    # APB reads of planted words: every single-bit position, doubles and random words
    planted = []
    for ram in (XRAM, YRAM, PRAM):
        for number, (data_mask, check_mask) in enumerate(error_masks(rng)):
            word = 100 + number
            c.plant(ram, word, rng.getrandbits(32), data_mask, check_mask)
            planted.append((ram, word))
    c.read_csr(FAULT)
    c.read_csr(FAULT_MASK)
    for ram, word in planted:
        c.read({XRAM: xram, YRAM: yram, PRAM: pram}[ram](word))
    c.check_ccount()

    # Each APB read wrote its correction back, so a second read is clean
    for ram, word in planted:
        if decode(c.m.ram[ram][word])[0] == GOOD:
            c.read({XRAM: xram, YRAM: yram, PRAM: pram}[ram](word))
    c.check_ccount()
    c.read_csr(ERR_UCOUNT)
    c.read_csr(ERR_ADDR)
    c.read_csr(STATUS)
    c.check_restarts()

    # An armed target is seen in FAULT until a write takes it
    c.write(csr(FAULT_MASK), 1 << 9)
    c.write(csr(FAULT), 2 << 2 | 0x11 << 16)
    c.read_csr(FAULT)
    c.write(xram(7), 0x0BADF00D)
    c.read_csr(FAULT)
    c.read(xram(7))
    c.write(csr(FAULT_MASK), 0)
    c.clear()
    c.read_csr(ERR_ADDR)
    c.settle_ccount()

    # Core reads of single-bit errors, and the register file
    source = programs.ecc_single_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    fetch_word = symbols["planted_fetch"] // 4
    c.plant(PRAM, fetch_word, words[fetch_word], 1 << 12)
    for ram, word, data_mask, check_mask in (
            (XRAM, 10, 1 << 0, 0), (XRAM, 11, 1 << 9, 0), (YRAM, 12, 1 << 31, 0),
            (XRAM, 13, 0, 1 << 3), (YRAM, 14, 1 << 17, 0), (XRAM, 20, 1 << 4, 0),
            (YRAM, 20, 0, 1 << 6), (XRAM, 21, 1 << 25, 0), (YRAM, 23, 1 << 2, 0),
            (XRAM, 30, 1 << 3, 0), (XRAM, 31, 1 << 14, 0), (XRAM, 32, 0, 1 << 4),
            (XRAM, 33, 1 << 29, 0), (XRAM, 34, 1 << 0, 0), (XRAM, 35, 1 << 7, 0),
            (YRAM, 35, 0, 1 << 2), (YRAM, 36, 1 << 11, 0), (XRAM, 37, 1 << 21, 0),
            (XRAM, 1, 1 << 26, 0), (YRAM, 1, 0, 1 << 1)):
        c.plant(ram, word, rng.getrandbits(32), data_mask, check_mask)
    for word in (21, 22):
        c.write(yram(word), rng.getrandbits(32))
    c.write(xram(22), rng.getrandbits(32))
    c.write(xram(23), rng.getrandbits(32))
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    c.check_ccount()
    c.check_words(XRAM, (10, 11, 13, 20, 21, 37, 1))
    c.check_words(YRAM, (12, 14, 20, 23, 36, 1))
    c.check_words(PRAM, (fetch_word,))
    c.check_ccount()
    c.settle_ccount()

    # The register write in WB during a load's M2 stall, run alone so that
    # ERR_CCOUNT is exact. It counts the load's correction and then the
    # register's, which a second write from WB would erase
    source = programs.wb_stall_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.plant(XRAM, 37, rng.getrandbits(32), 1 << 21)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    if c.m.ccount != [2, 2]:
        raise ModelError("the WB stall program counts %s corrections" % c.m.ccount)
    c.check_ccount()
    c.settle_ccount()

    # Core writes of ERR_CCOUNT beside a count. The first lands at the edge
    # that ends the pulse of its own operand's correction, and wins. The
    # second lands one edge before the pulse of the next word's correction,
    # which then counts. The core writes, because the ports do not fix the
    # edge at which an APB write lands
    source = programs.ccount_write_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    fetch_word = symbols["planted_fetch"] // 4
    c.plant(PRAM, fetch_word, words[fetch_word], 1 << 5)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    results = [decode(c.m.ram[XRAM][64 + number])[1] for number in range(2)]
    if results != [0x3C5, 0x2A7]:
        raise ModelError("ERR_CCOUNT behind the core writes reads %s" % results)
    c.check_words(XRAM, range(64, 64 + source.results))
    c.read_csr(ERR_CCOUNT)
    c.write(csr(ERR_CCOUNT), 0)

    # A single-bit error in every codeword bit on every path the core reads
    source = programs.ecc_columns_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    block = symbols["fetch_block"] // 4
    masks = programs.column_masks()
    for row, (data_mask, check_mask) in enumerate(masks):
        c.plant(PRAM, block + row, words[block + row], data_mask, check_mask)
        c.plant(XRAM, row, rng.getrandbits(32), data_mask, check_mask)
        c.plant(YRAM, row, rng.getrandbits(32), data_mask, check_mask)
        c.plant(XRAM, 40 + row, rng.getrandbits(32), data_mask, check_mask)
        c.plant(YRAM, 80 + row, rng.getrandbits(32), data_mask, check_mask)
    c.write(csr(FAULT_MASK), 0)
    for row, (data_mask, check_mask) in enumerate(masks):
        c.write(yram(40 + row), rng.getrandbits(32))
        c.write(xram(80 + row), rng.getrandbits(32))
        table = programs.COLUMN_TABLE_WORD + 3 * row
        c.write(yram(table), data_mask)
        c.write(yram(table + 1), 4 << 2 | check_mask << 16)
        c.write(yram(table + 2), rng.getrandbits(32))
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(256, 256 + 1 + 4 * programs.COLUMN_ROWS))
    c.check_ccount()
    c.settle_ccount()

    # Uncorrectable in the register file restarts, a second one halts
    bad_word = 60
    source = programs.ecc_restart_program(bad_word)
    run_to_second_uncorrectable(c, source, bad_word, 0x600DF00D, 1 << 1 | 1 << 2,
                                "the second uncorrectable error")
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    c.check_words(XRAM, (509, 510, 508, 507))
    c.read_csr(ERR_UCOUNT)
    c.read_csr(ERR_ADDR)
    c.check_restarts()
    c.read_expect(xram(bad_word), 0, 0, SLVERR)
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)
    c.read_csr(STATUS)
    c.write(xram(bad_word), 0)
    c.read_csr(ERR_ADDR)

    # A store to the recorded word clears ERR_ADDR.VALID at the second edge
    # after its write, so the two CSR reads right behind it still see VALID
    bad_word = 61
    source = programs.err_addr_clear_program(bad_word)
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.plant(XRAM, bad_word, 0x0DDBA11, 1 << 3 | 1 << 12)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    if [c.m.ram[XRAM][64 + number] >> 16 & 1 for number in range(3)] != [1, 1, 0]:
        raise ModelError("ERR_ADDR.VALID behind the store reads %s" % c.m.ram[XRAM][64:67])
    c.read_csr(ERR_ADDR)
    c.read_csr(ERR_UCOUNT)
    c.check_restarts()
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)
    c.read_csr(STATUS)

    # One uncorrectable word in each place the core reads
    bad = {"xram": 50, "yram": 51, "subword": 52}
    source = programs.ecc_source_program(bad)
    words, symbols = source.assemble()
    c.load(PRAM, words)
    for index, name in enumerate(programs.ECC_SOURCES):
        c.write(xram(SELECT_WORD), index)
        c.write(xram(MARK_BEFORE), 0)
        c.write(xram(MARK_AFTER), 0)
        masks = (1 << 7 | 1 << 30, 0)
        if name == "pram":
            word = symbols["bad_fetch"] // 4
            c.plant(PRAM, word, words[word], *masks)
        elif name == "shadow":
            word = symbols["shadow"] // 4
            c.plant(PRAM, word, words[word], 0, 0x3)
        elif name == "yram":
            c.plant(YRAM, bad[name], 0x12345678, *masks)
        else:
            c.plant(XRAM, bad[name], 0x9ABCDEF0, 0x3, 0)
        c.start()
        c.wait_halt()
        c.check_status()
        c.check_words(XRAM, (MARK_BEFORE, MARK_AFTER))
        c.check_words(XRAM, range(401, 431))
        c.read_csr(ERR_ADDR)
        c.read_csr(ERR_UCOUNT)
        c.check_restarts()
        if name == "subword":
            c.read_expect(xram(bad[name]), 0, 0, SLVERR)
        if name in ("pram", "shadow"):
            c.write(pram(word), words[word])
        elif name == "yram":
            c.write(yram(bad[name]), 0)
        else:
            c.write(xram(bad[name]), 0)
        c.read_csr(ERR_ADDR)
        c.write(csr(STATUS), 1 << 8 | 1 << 10)
        c.expect_uncorrected(0)
        c.read_csr(STATUS)
    c.write(csr(Y_PTR), 0)

    # Counters hold at 65,535
    c.write(csr(ERR_CCOUNT), 0xFFFE)
    for word in (30, 31, 32):
        c.plant(XRAM, word, word, 1 << word % 32)
        c.read(xram(word))
    c.check_ccount()
    c.write(csr(ERR_UCOUNT), 0xFFFF)
    c.read_csr(ERR_UCOUNT)
    c.write(csr(FAULT_MASK), 0)
    c.clear()
    c.read_csr(ERR_ADDR)
    c.settle_ccount()

    # The scrubber records a Y word while the core stores to the recorded X
    # word in every cycle. The store that lands one edge before the record
    # compared the old address, so the new record stays valid, the core
    # restarts, and the scrubber skips the Y word on its next pass
    old_word = 62
    new_word = 0
    source = programs.record_store_program(old_word, 128)
    words, symbols = source.assemble()
    c.load(PRAM, words)
    c.write(csr(ERR_UCOUNT), 0)

    # The old record, by a load of the core
    c.plant(XRAM, old_word, 0x7E57AB1E, 1 << 8 | 1 << 19)
    c.write(csr(FAULT_MASK), 0)
    c.write(xram(SELECT_WORD), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    c.read_csr(ERR_ADDR)
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)

    # The new word at the scrub pointer, which no earlier step moved
    c.read_csr(SCRUB_PTR)
    c.plant(YRAM, new_word, 0x0BADCAFE, 1 << 8 | 1 << 19)
    c.write(csr(FAULT_MASK), 0)
    c.write(xram(SELECT_WORD), 1)
    c.start(run=False)
    while c.m.pc != symbols["stores"] // 4 + 16:
        c.m.step()

    # The scrubber starts about 40 cycles into the 128 stores
    c.wait(40)
    c.expect_uncorrected(2)
    c.write(csr(CTRL), 3)
    c.m.uncorrectable(YRAM, new_word, "scrubber")
    c.m.run()
    c.wait_halt()
    c.check_status()
    c.read_csr(ERR_ADDR)
    c.read_csr(ERR_UCOUNT)
    c.check_restarts()
    c.check_words(XRAM, (old_word,))

    # One scrubber pass with the core stopped
    c.wait(6000)
    c.m.scrub_pass()
    c.read_csr(ERR_ADDR)
    c.read_csr(ERR_UCOUNT)
    c.read_csr(STATUS)
    c.check_restarts()
    c.check_ccount()
    c.write(csr(CTRL), 0)
    c.write(yram(new_word), 0)
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)
    c.read_csr(ERR_ADDR)
    c.end()
    return c


# SCRUBBER

SCRUB_GAPS = 6


def run_scrub():
    c = Case("scrub", 505)
    boot(c)
    rng = c.random
    for ram in (PRAM, XRAM, YRAM):
        c.load(ram, {word: rng.getrandbits(32) for word in range(0, WORDS, 7)})

    # A single-bit error in every codeword bit of each RAM, at distinct words
    singles = [(ram, 3 * row + ram + 200 * (row % 2), data_mask, check_mask)
               for ram in (PRAM, XRAM, YRAM)
               for row, (data_mask, check_mask) in enumerate(programs.column_masks())]
    for ram, word, data_mask, check_mask in singles:
        c.plant(ram, word, rng.getrandbits(32), data_mask, check_mask)
    c.write(csr(FAULT_MASK), 0)
    c.read_csr(SCRUB_PTR)
    c.write(csr(CTRL), 2)
    c.wait(6000)
    c.m.scrub_pass()
    c.write(csr(CTRL), 0)
    c.check_ccount()
    for ram, word, _, _ in singles:
        c.read({PRAM: pram, XRAM: xram, YRAM: yram}[ram](word))
    c.check_ccount()
    c.read_csr(ERR_UCOUNT)

    # An uncorrectable word is recorded once and then skipped, in each RAM
    for ram, word, data in ((XRAM, 200, 0x0F0F0F0F), (PRAM, 203, 0x3C3C3C3C), (YRAM, 206, 0x5A5A5A5A)):
        address = RAM_ADDRESS[ram](word)
        c.plant(ram, word, data, 1 << 4 | 1 << 5)
        c.write(csr(FAULT_MASK), 0)
        c.expect_uncorrected(2)
        c.write(csr(CTRL), 2)
        c.wait(6000)
        c.m.scrub_pass()
        c.expect_uncorrected(1)
        c.read_csr(ERR_ADDR)
        c.read_csr(ERR_UCOUNT)
        c.read_csr(CTRL)
        c.read_csr(STATUS, ~(1 << 10) & MASK32)
        c.check_restarts()
        c.write(csr(STATUS), 0x700)
        c.expect_uncorrected(0)
        c.wait(6000)
        c.m.scrub_pass()
        c.read_csr(ERR_UCOUNT)
        c.read_csr(STATUS)
        c.check_restarts()
        c.read_expect(address, 0, 0, SLVERR)
        c.write(address, 0x1111)
        c.read_csr(ERR_ADDR)
        c.wait(3000)
        c.m.scrub_pass()
        c.read_csr(ERR_UCOUNT)
        c.check_ccount()
        c.write(csr(CTRL), 0)
        c.settle_ccount()

    # Two RAMs that fail at one pointer are read in the same cycle when every
    # port is idle, and only the lower source is reported. The scrubber is
    # stopped right after the report, long before its next pass would find
    # the other word again
    for low, high, word in ((PRAM, YRAM, 300), (XRAM, YRAM, 310), (PRAM, XRAM, 320)):
        c.plant(low, word, rng.getrandbits(32), 1 << 7 | 1 << 9)
        c.plant(high, word, rng.getrandbits(32), 1 << 7 | 1 << 9)
        c.write(csr(FAULT_MASK), 0)
        ucount = c.m.ucount
        c.expect_uncorrected(2)
        c.write(csr(CTRL), 2)
        c.poll(csr(STATUS), 1 << 8, 1 << 8)
        c.write(csr(CTRL), 0)
        c.m.uncorrectable(low, word, "scrubber")
        c.expect_uncorrected(1)
        c.read_csr(ERR_ADDR)
        # Whether the unreported word counts is left open, so the count is
        # written back to one increment
        c.read_either(csr(ERR_UCOUNT), ucount + 1, ucount + 2)
        c.write(csr(ERR_UCOUNT), c.m.ucount)
        c.read_csr(STATUS, ~(1 << 10) & MASK32)
        c.check_restarts()
        c.read_expect(RAM_ADDRESS[high](word), 0, 0, SLVERR)
        c.write(RAM_ADDRESS[high](word), word)
        c.write(RAM_ADDRESS[low](word), word)
        c.read_csr(ERR_ADDR)
        c.write(csr(STATUS), 0x700)
        c.expect_uncorrected(0)
        c.read(RAM_ADDRESS[high](word))
        c.read(RAM_ADDRESS[low](word))
    c.check_ccount()

    # Writes that land while the scrubber holds a correction: the pointer is
    # polled until it is a little short of the word, then the word is written
    c.write(csr(CTRL), 2)
    for ram in (XRAM, YRAM, PRAM):
        for step in range(16):
            word = 40 + 23 * step + 7 * ram
            c.plant(ram, word, rng.getrandbits(32), 1 << rng.randrange(32))
            c.emit("POLLWIN", csr(SCRUB_PTR), (word - step) % WORDS, 6, 400)
            c.write({PRAM: pram, XRAM: xram, YRAM: yram}[ram](word), rng.getrandbits(32))
            c.m.ccount[1] += 1
            c.read({PRAM: pram, XRAM: xram, YRAM: yram}[ram](word))
    c.write(csr(FAULT_MASK), 0)
    c.write(csr(CTRL), 0)
    c.settle_ccount()

    # Core store meeting a pending scrubber correction. After a core reset the
    # scrubber waits at word 0 for an idle Y slot, which the dual MACs hold
    # back until it is enabled. Each gap moves the store one slot later
    # against the scrubber's read, and the store's data must remain in every
    # case. The scrubber counts the error only if it reads before the store.
    c.test("scrub_store", "a core store to the word whose scrubber correction is pending")
    for gap in range(SCRUB_GAPS):
        c.emit("RESET", CORE_RESET, 0, RESET_NS, 0)
        c.emit("JOIN", 8)
        c.core_reset_model()
        c.plant(YRAM, 0, rng.getrandbits(32), 1 << rng.randrange(32))
        c.write(csr(FAULT_MASK), 0)
        value = rng.getrandbits(32)
        words, _ = programs.scrub_gap_program(gap, value).assemble()
        c.load(PRAM, words)
        c.start()
        c.write_open(csr(CTRL), 3, NORMAL)
        c.wait_halt()
        c.write(csr(CTRL), 0)
        c.m.ccount[1] += 1
        c.check_words(YRAM, (0,))
        c.settle_ccount()

    # A tap loop longer than the forced-slot interval loses no cycle to it
    source = programs.forced_slot_program(1800)
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start(scrub=True)
    c.wait(70000)
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, (256,))
    c.write(csr(CTRL), 0)
    c.settle_ccount()

    # APB writes racing the scrubber's write-backs, from a known pointer
    c.emit("RESET", CORE_RESET, 0, RESET_NS, 0)
    c.emit("JOIN", 8)
    c.core_reset_model()
    c.read_csr(SCRUB_PTR)
    rng_words = {}
    for word in range(96):
        rng_words[word] = rng.getrandbits(32)
        c.plant(XRAM, word, rng_words[word], 1 << (word % 32))
    c.write(csr(FAULT_MASK), 0)
    before = list(c.m.ccount)
    c.write(csr(CTRL), 2)
    written = []
    for step in range(24):
        word = min(95, 3 * step + (step % 3))
        value = rng.getrandbits(32)
        c.emit("WRITE", xram(word), value, NORMAL)
        c.m.ram[XRAM][word] = encode(value)
        written.append(word)
    c.wait(3000)
    c.write(csr(CTRL), 0)
    low = before[0] + 96 - len(set(written))
    c.m.ccount = [low, before[1] + 96]
    for word in range(96):
        if word not in written:
            c.m.ram[XRAM][word] = encode(rng_words[word])
    c.check_ccount()
    c.settle_ccount()
    c.check_words(XRAM, range(96))
    c.check_ccount()

    # With no dual MAC and no stall the forced slot comes each 65,536 cycles
    # and the pointer advances, because X and Y are idle. A start may leave
    # one idle fetch cycle that scrubs word 0 first, hence the window of two
    c.emit("RESET", CORE_RESET, 0, RESET_NS, 0)
    c.emit("JOIN", 8)
    c.core_reset_model()
    c.read_csr(SCRUB_PTR)
    words, _ = programs.straight_program().assemble()
    c.load(PRAM, words)
    c.start(scrub=True, run=False)
    c.wait(140000)
    c.emit("POLLWIN", csr(SCRUB_PTR), 2, 2, 400)
    c.stop()
    c.m.stop()
    c.check_ccount()
    c.end()
    return c


# SUB-WORD STORES

def run_subword():
    c = Case("subword", 606)
    boot(c)
    rng = c.random

    # Sub-word stores into words with a single-bit error
    source = programs.subword_error_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    c.check_ccount()
    c.settle_ccount()

    # Dual MACs right behind sub-word stores, with APB traffic on both RAMs
    c.load(XRAM, {word: rng.getrandbits(32) for word in range(64)})
    c.load(YRAM, {word: rng.getrandbits(32) for word in range(64)})
    source = programs.subword_dmac_program(40)
    words, _ = source.assemble()
    c.load(PRAM, words)
    traffic = {word: rng.getrandbits(32) for word in range(300, 340)}
    c.start()
    for word, value in traffic.items():
        c.write(xram(word) if word % 2 else yram(word), value)
        c.read(yram(word - 200))
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(64, 64 + source.results))
    c.check_words(XRAM, (256, 257, 258))

    # Stores racing APB writes to the same word
    source = programs.subword_race_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start()
    sequence = 0
    for ram, base in ((XRAM, 0x1000), (YRAM, 0x2000)):
        for size in (0, 1, 2):
            for delay in range(0, 48, 4):
                sequence += 1
                word = 400 + sequence % 16
                lane = rng.randrange(4) if size == 0 else (2 * rng.randrange(2) if size == 1 else 0)
                byte = rng.getrandbits(8)
                address = base + 4 * word + lane
                token = address << 16 | size << 14 | byte
                c.m.ram[ram][word] = 0
                c.send_later([token])
                c.m.ram[ram][word] = None
                mask = {0: 0xFF, 1: 0xFFFF, 2: MASK32}[size] << 8 * lane & MASK32
                value = byte * 0x01010101 & mask
                c.emit("STORM", base + 4 * word, token, delay, rng.getrandbits(32))
                c.emit("LAST", base + 4 * word, mask, value)
    c.write(csr(CTRL), 0)
    c.m.stop()
    c.check_ccount()
    c.end()
    return c


# TMR

def run_tmr():
    c = Case("tmr", 707)
    boot(c)
    rng = c.random
    taps_pairs = 8
    coefficients = fir_data(rng, 2 * taps_pairs, 9000)
    samples = fir_data(rng, 96, 20000)
    fir_setup(c, taps_pairs, 8, coefficients)
    c.start()
    c.send(sample_words(samples)[:16])
    for copy in (1, 2, 3):
        c.write(csr(FAULT), copy)
        c.read_csr(FAULT)
        c.read_csr(STATUS)
        c.wait(40)
    c.send(sample_words(samples)[16:32])
    c.wait_outputs()
    c.check_ccount()
    c.write(csr(STATUS), 1 << 9)
    c.read_csr(STATUS)

    # RUN written again while running, with and without the scrubber
    for value in (3, 1):
        c.write(csr(CTRL), value)
        c.read_csr(STATUS)
        c.check_ccount()
    c.write(csr(FAULT), 2)
    c.send(sample_words(samples)[32:])
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.check_ccount()
    c.stop()
    c.m.stop()

    # Injections made by the core itself
    c.load(XRAM, {word: rng.getrandbits(32) for word in range(64)})
    source = programs.tmr_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(256, 256 + source.results))
    c.check_ccount()

    # An injection while the core is stopped
    c.write(csr(FAULT), 3)
    c.read_csr(STATUS)
    c.check_ccount()
    c.end()
    return c


# RESETS

# Long enough for an enabled scrubber to pass word 47 of every RAM
SCAN_WINDOW_CYCLES = 800


def run_resets():
    c = Case("resets", 808)

    # The bench starts with both resets asserted together: the first transfer
    # follows their release at once
    c.read_expect(csr(CTRL), 0, MASK32, RESET_RULE)
    boot(c)
    check_reset_csrs(c)
    rng = c.random
    taps_pairs = 4
    coefficients = fir_data(rng, 2 * taps_pairs, 12000)
    fir_setup(c, taps_pairs, 4, coefficients)
    reference = {word: rng.getrandbits(32) for word in range(100, 132)}
    c.load(XRAM, reference)
    c.load(YRAM, reference)

    # Each reset in mid-traffic: program, streams and APB all busy
    for which in (CORE_RESET, APB_RESET, BOTH_RESETS):
        c.stream_mode(60, 70)
        c.start(scrub=True)
        samples = fir_data(rng, 400, 25000)
        c.send(sample_words(samples))
        c.read_csr(CTRL)
        c.read(xram(100))
        c.emit("RESET", which, 300 + rng.randrange(300), RESET_NS, 60)
        for step in range(14):
            address = xram(100 + step) if step % 2 else yram(100 + step)
            c.read_expect(address, reference[100 + step], MASK32,
                          RESET_RULE if which != APB_RESET else EITHER)
        c.emit("JOIN", 0)
        if which == APB_RESET:
            c.read(yram(110))
            c.wait_outputs()
            check_fir_outputs(c, samples, coefficients)
            c.stop()
            c.m.stop()
            c.emit("SDRAIN", 2000)
        else:
            c.read_expect(xram(101), reference[101], MASK32, RESET_RULE)
            c.emit("SFLUSH")
            c.core_reset_model()
            c.stream_mode(100, 100)
            c.wait(20)
            check_reset_csrs(c)
            c.check_words(XRAM, range(100, 132))
            c.check_words(YRAM, range(100, 132))
            c.check_words(PRAM, range(0, 8))
        c.expect_uncorrected(0)
        c.check_restarts()
        c.m.stream_out = []
        c.outputs_sent = 0
        c.emit("SFLUSH")

    # A restarted program after the core reset sees fresh streams
    c.stream_mode(100, 100)
    c.start()
    samples = fir_data(rng, 40, 25000)
    c.send(sample_words(samples))
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.stop()
    c.m.stop()
    c.m.stream_out = []
    c.outputs_sent = 0

    # The neighbour offers a word through a core reset (bit 29 keeps it at the
    # release). smp_in_ready rises one cycle after the synchronizers release
    # the domain, the word is taken in that cycle, and the program reads it first
    c.emit("RESET", CORE_RESET, 0, RESET_NS, 1 << 29)
    c.core_reset_model()
    samples = fir_data(rng, 40, 25000)
    c.send(sample_words(samples))
    settle(c)
    c.start()
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.write(csr(CTRL), 5, SLVERR)
    c.read_csr(CTRL)
    c.stop()
    c.m.stop()

    # Sweep the assertion over every cycle of a transfer. Between transfers
    # the host drives a write to a decoy word, which an abandoned transfer
    # must never take in place of its own address and data
    decoy = yram(131)
    c.emit("IDLE", 1, decoy, ~reference[131])
    for which in (CORE_RESET, APB_RESET, BOTH_RESETS):
        for cycle in range(12):
            word = 100 + cycle
            old = reference[word]
            new = rng.getrandbits(32)
            delay = 20 * cycle + rng.choice((3, 7, 11, 16))
            c.emit("RESET", which, delay, RESET_NS, 1 << 31)
            c.write_open(xram(word), new, EITHER if which == APB_RESET else RESET_RULE)
            c.emit("JOIN", 0)
            if which == APB_RESET:
                c.read_either(xram(word), old, new)
            else:
                c.read_expect(yram(100), reference[100], MASK32, RESET_RULE)
                c.read_either(xram(word), old, new)
                c.m.core_reset()
            c.write(xram(word), old)
            c.read(xram(word))
        c.read_csr(STATUS)
        c.check_restarts()

    # The same in 1 ns steps over the cycles in which the request crosses.
    # The host's edges lie on whole multiples of 10 ns from the transfer's
    # start, and those delays are left out to keep the reset off an edge
    for delay in (delay for delay in range(20, 80) if delay % 10):
        word = 100 + delay % 12
        old = reference[word]
        new = rng.getrandbits(32)
        c.emit("RESET", APB_RESET, delay, RESET_NS, 1 << 31)
        c.write_open(xram(word), new, EITHER)
        c.emit("JOIN", 0)
        c.read_either(xram(word), old, new)
        c.write(xram(word), old)
    c.emit("IDLE", 0)
    c.read(decoy)
    c.check_ccount()

    # An APB reset in the middle of a clear: the next transfers wait for the
    # core side and then take their own address and data
    for address, value in ((xram(5), 0x5EC0_1D5A), (csr(X_PTR), 0x1A5)):
        c.emit("RESET", APB_RESET, 300, RESET_NS, 1 << 31)
        c.write_open(csr(CTRL), 4, EITHER)
        c.emit("JOIN", 0)
        c.m.ram = [[None] * WORDS for _ in range(3)]
        c.write(address, value)
        c.read(address)
        c.read_csr(CTRL)

    # An APB reset in the cycle that completes a transfer clears pready,
    # pslverr and prdata at once
    for address, value, response in ((0x0800, 0, SLVERR), (csr(X_PTR), 0x1A5, NORMAL)):
        c.emit("RESET", APB_RESET, 1, RESET_NS, 1 << 30)
        c.read_expect(address, value, MASK32, EITHER)
        c.emit("JOIN", 0)
        c.read_expect(address, value, MASK32, response)

    # Test mode bypasses the reset synchronizers, so the three copies leave
    # reset together and never disagree. It also opens every clock gate and
    # lets the gated registers load in any cycle, so APB stays idle until
    # func returns, and the core is reset again before it runs
    c.emit("TESTMODE", 1)
    c.emit("RESET", CORE_RESET, 50, RESET_NS, 40)
    c.emit("JOIN", 8)
    c.core_reset_model()
    c.emit("TESTMODE", 0)
    c.check_ccount()
    c.read_csr(STATUS)
    c.emit("RESET", CORE_RESET, 50, RESET_NS, 40)
    c.emit("JOIN", 8)
    check_reset_csrs(c)
    c.clear()
    coefficients = fir_data(rng, 2 * taps_pairs, 12000)
    fir_setup(c, taps_pairs, 4, coefficients)
    c.stream_mode(100, 100)
    first = len(c.m.stream_out)
    c.start()
    samples = fir_data(rng, 40, 25000)
    c.send(sample_words(samples))
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients, first)
    c.stop()
    c.m.stop()

    # Test mode while a program runs. Every register-file word loads the
    # write port's word at each edge, so x1 to x31 leave the window equal.
    # The core spins on a jump that uses no register, which the host then
    # patches to the exit once func has returned
    source = programs.test_mode_program()
    words, symbols = source.assemble()
    park = symbols["park"] // 4
    c.load(PRAM, words)
    c.start(run=False)
    while c.m.pc != park:
        c.m.step()
    c.wait(200)
    c.emit("TESTMODE", 1)
    c.wait(20)
    c.emit("TESTMODE", 0)
    c.wait(5)
    c.m.regs[1:] = [encode(0)] * 31
    c.m.unknown_delay()
    exit_jump = Assembler().assemble(".org %d\njal x0, %d" % (park, symbols["exit"]))
    c.write(pram(park), exit_jump[park])
    c.m.run()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, (programs.TEST_MODE_RESULT_WORD,))
    c.check_ccount()

    # Scan_en window with the scrubber running and APB idle. After the core
    # reset the scrubber starts at word 0 and is a few words on when scan_en
    # rises, so it meets the planted words inside the window, where no macro
    # is enabled. The window ends under both resets, and is longer than the
    # longest chain, so the chains hold the zeros of scan_in when scan_en
    # falls. The host's reads must then find every error.
    c.test("scan_enable", "a scan_en window while the scrubber runs and APB is idle, ended by both resets")
    c.emit("RESET", CORE_RESET, 50, RESET_NS, 40)
    c.emit("JOIN", 8)
    c.core_reset_model()
    c.clear()
    planted = [(ram, word) for ram in (PRAM, XRAM, YRAM) for word in range(40, 48)]
    for ram, word in planted:
        c.plant(ram, word, rng.getrandbits(32), 1 << rng.randrange(32))
    c.write(csr(FAULT_MASK), 0)
    c.write(csr(CTRL), 2)
    c.emit("SCAN", SCAN_WINDOW_CYCLES, RESET_NS)
    c.emit("JOIN", 8)
    c.core_reset_model()
    c.settle_ccount()
    for ram, word in planted:
        c.read(RAM_ADDRESS[ram](word))
    c.check_ccount()
    c.end()
    return c


# STREAMS

def run_stream():
    c = Case("stream", 909)
    boot(c)
    rng = c.random
    taps_pairs = 4
    coefficients = fir_data(rng, 2 * taps_pairs, 16000)
    fir_setup(c, taps_pairs, 4, coefficients)
    samples = fir_data(rng, 600, 30000)
    inputs = sample_words(samples)
    c.start()
    for valid, ready, count in ((100, 100, 30), (30, 100, 50), (100, 25, 50), (50, 50, 70), (10, 90, 50), (90, 10, 50)):
        c.stream_mode(valid, ready)
        c.send(inputs[:count])
        inputs = inputs[count:]
        c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.stop()
    c.m.stop()

    # Status polling on both streams
    count = 60
    source = programs.stream_poll_program(count)
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.stream_mode(40, 40)
    c.m.status_waits = True
    c.start()
    values = [rng.getrandbits(32) for _ in range(count)]
    c.send(values)
    c.wait_halt()
    c.check_status()
    c.emit("SDRAIN", 4000)
    c.end()
    return c


# POWER-UP

def run_powerup():
    c = Case("powerup", 1010)
    settle(c)
    c.expect_uncorrected(0)
    check_reset_csrs(c)
    rng = c.random

    # Random codewords planted over many words, as a power-up leaves them
    planted = []
    for ram in (PRAM, XRAM, YRAM):
        for word in range(0, WORDS, 5):
            data_mask = rng.getrandbits(32)
            check_mask = rng.getrandbits(7)
            c.plant(ram, word, rng.getrandbits(32), data_mask, check_mask)
            planted.append((ram, word))
    c.write(csr(FAULT_MASK), 0)
    c.wait(2000)
    c.check_ccount()
    c.check_restarts()
    for ram, word in planted[::4]:
        c.read({PRAM: pram, XRAM: xram, YRAM: yram}[ram](word))
    c.check_ccount()
    c.read_csr(ERR_UCOUNT)
    c.read_csr(STATUS)
    c.check_restarts()

    # The start order, then a clean run
    c.clear()
    for ram, word in planted[1::4]:
        c.read({PRAM: pram, XRAM: xram, YRAM: yram}[ram](word))
    c.check_ccount()
    taps_pairs = 6
    coefficients = fir_data(rng, 2 * taps_pairs, 12000)
    fir_setup(c, taps_pairs, 8, coefficients)
    c.write(csr(CTRL), 2)
    c.start(scrub=True)
    samples = fir_data(rng, 120, 25000)
    c.send(sample_words(samples))
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.wait(3000)
    c.check_ccount()
    c.check_restarts()
    c.read_csr(STATUS)
    c.stop()
    c.m.stop()
    c.end()
    return c


# APB AGAINST THE TAP LOOP

def run_apbrace():
    c = Case("apbrace", 1111)
    boot(c)
    rng = c.random
    taps_pairs = 8
    buffer_words = 8
    coefficients = fir_data(rng, 2 * taps_pairs, 9000)
    samples = fir_data(rng, 2 * 96, 20000)
    fir_setup(c, taps_pairs, buffer_words, coefficients)
    others = {word: rng.getrandbits(32) for word in range(64, 128)}
    c.load(XRAM, others)
    c.load(YRAM, others)
    inputs = sample_words(samples)
    c.start()
    extra_high = 0
    for burst in range(6):
        scrub = burst >= 3
        if burst:
            # The core waits at the stream load: plant single-bit errors in
            # the words of the next tap loops
            c.wait(200)
            for word in rng.sample(range(2 * buffer_words), 6):
                data = decode(c.m.ram[XRAM][word])[1]
                c.plant(XRAM, word, data, 1 << rng.randrange(32))
            for word in rng.sample(range(taps_pairs), 4):
                data = decode(c.m.ram[YRAM][word])[1]
                c.plant(YRAM, word, data, 0, 1 << rng.randrange(7))
            c.write(csr(FAULT_MASK), 0)
            if scrub:
                extra_high += 10
            c.write(csr(CTRL), 1 | scrub << 1)
        c.send(inputs[16 * burst:16 * burst + 16])
        for step in range(24):
            word = 64 + rng.randrange(64)
            if step % 3 == 0:
                value = rng.getrandbits(32)
                c.write(xram(word) if step % 2 else yram(word), value)
            else:
                c.read(xram(word) if step % 2 else yram(word))
        c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.m.ccount[1] += extra_high
    c.check_ccount()
    c.stop()
    c.m.stop()
    c.check_words(XRAM, range(64, 128))
    c.check_words(YRAM, range(64, 128))
    c.settle_ccount()

    # Writes that land while the core checks its own read of the same word:
    # the corrected write-back must never restore the older word
    source = programs.reload_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.start(run=False)
    before = list(c.m.ccount)
    steps = 48
    for step in range(steps):
        for ram in (XRAM, YRAM):
            c.plant(ram, 100, rng.getrandbits(32), 1 << rng.randrange(32))
        for ram in (XRAM, YRAM):
            c.read({XRAM: xram, YRAM: yram}[ram](100))
    # Each planted word is corrected by the core, by the host's read, or by both
    c.m.ccount = [before[0] + 2 * steps, before[1] + 2 * 2 * steps]
    c.stop()
    c.m.stop()
    c.write(csr(FAULT_MASK), 0)
    c.settle_ccount()
    c.end()
    return c


# RAM WORD PATH

ORDER_GROUP = 11

YOUNGER_SUMMARIES = {
    "younger_request": "requests and pointer steps behind an uncorrectable read, in the restart and the cause-7 halt",
    "younger_halt": "halts behind an uncorrectable read, which give the restart and then cause 7",
}


def run_younger(c):
    """Each case runs twice: the first read of the word restarts the core and
    the second halts with cause 7. Neither run may leave a trace of the
    instructions behind the read."""
    cases = programs.YOUNGER_CASES
    words, _ = programs.younger_program(cases).assemble()
    c.load(PRAM, words)
    y_words = (programs.YOUNGER_Y_WORD, programs.YOUNGER_Y_WORD + 1, programs.YOUNGER_STORE_Y_WORD,
               programs.YOUNGER_STORE_Y_WORD + 1, programs.YOUNGER_STREAM_Y_WORD)
    shown = set()
    for number, (name, description, read, body) in enumerate(cases):
        if name not in shown:
            c.test(name, YOUNGER_SUMMARIES[name])
            shown.add(name)
        c.info("case %s: %s" % (name, description))
        c.write(xram(SELECT_WORD), number)
        if read == "sb":
            bad_word = programs.YOUNGER_STORE_X_WORD
            c.plant(XRAM, bad_word, 0xA0B0C0D0, 1 << 0 | 1 << 16)
        else:
            bad_word = programs.YOUNGER_X_WORD
            c.plant(XRAM, bad_word, 0xDEADBEEF, 1 << 0 | 1 << 8 if number % 2 else 1 << 8 | 1 << 9)
        stepped = read == "lw" and "dmac" in body
        if read == "dmac":
            pointers = (bad_word, 0, 20, 0)
        else:
            pointers = (100, 1, 200, 1)
        for index, value in zip((X_PTR, X_STEP, Y_PTR, Y_STEP), pointers):
            c.write(csr(index), value)
        stream = "0(s4)" in body
        if stream:
            c.send([0x5EA5ED00 + number])
        c.start()
        c.wait_halt()
        if c.m.halt_cause != 7 or c.m.restarts[0] != c.m.restarts[1]:
            raise ModelError("case %s gives cause %d" % (description, c.m.halt_cause))
        c.check_status()
        c.read_csr(ERR_ADDR)
        c.read_csr(ERR_UCOUNT)
        c.check_restarts()
        c.check_ccount()
        c.check_words(YRAM, y_words)
        if stepped:
            c.read_csr(X_PTR)
            c.read_csr(Y_PTR)
        c.write(xram(bad_word), 0)
        c.write(csr(STATUS), 1 << 8 | 1 << 10)
        c.expect_uncorrected(0)
        c.read_csr(STATUS)

        # The stream word must still be there for a load behind the halt
        if stream:
            c.write(xram(SELECT_WORD), len(cases))
            c.start()
            c.wait_halt()
            c.check_status()
            c.check_words(YRAM, (programs.YOUNGER_STREAM_Y_WORD,))
    for index in (X_PTR, X_STEP, Y_PTR, Y_STEP, FAULT_MASK):
        c.write(csr(index), 0)
    c.check_ccount()


def run_wordpath():
    c = Case("wordpath", 1212)
    boot(c)
    rng = c.random

    c.test("regfile_store_base", "stores and loads with bit 4 of the base register flipped")
    source = programs.store_base_program()
    words, _ = source.assemble()
    c.load(PRAM, words)
    base = programs.STORE_BASE_WORD
    c.load(XRAM, {word: rng.getrandbits(32) for word in range(base, base + 16)})
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_words(XRAM, range(base, base + 16))
    c.check_words(XRAM, range(64, 64 + source.results))
    c.settle_ccount()

    c.test("ram_word_flags", "the cost of each kind of corrected read, measured twice")
    source = programs.fix_timing_program()
    words, symbols = source.assemble()
    c.load(PRAM, words)
    c.load(XRAM, {0: rng.getrandbits(32)})
    c.load(YRAM, {0: rng.getrandbits(32)})
    planted = []
    for number, (_, _, _, plant, _) in enumerate(programs.FIX_COSTS):
        for copy in (0, 1):
            word = programs.FIX_DATA_WORD + 2 * number + copy
            for ram in (XRAM, YRAM):
                c.write(RAM_ADDRESS[ram](word), rng.getrandbits(32))
            if not copy:
                continue
            if plant == "pram":
                fetch_word = symbols["fix%d_1" % number] // 4
                c.plant(PRAM, fetch_word, words[fetch_word], 1 << rng.randrange(32))
                planted.append((PRAM, fetch_word))
            for ram, letter in ((XRAM, "x"), (YRAM, "y")):
                if letter in plant:
                    c.plant(ram, word, rng.getrandbits(32), 1 << rng.randrange(32))
                    planted.append((ram, word))
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    if not c.m.exact:
        raise ModelError("the corrected reads ran with an unknown delay")
    for number, (label, _, _, _, cost) in enumerate(programs.FIX_COSTS):
        clean = programs.FIX_RESULT_WORD + 2 * number
        measured = [decode(c.m.ram[XRAM][clean + copy])[1] for copy in (0, 1)]
        if measured[1] - measured[0] != cost:
            raise ModelError("a corrected read of %s costs %d cycles in the model" % (label, measured[1] - measured[0]))
        c.cost(label, xram(clean), xram(clean + 1), cost)
    c.check_words(XRAM, range(programs.FIX_RESULT_WORD, programs.FIX_RESULT_WORD + source.results))
    c.check_ccount()
    for ram, word in planted:
        c.check_words(ram, (word,))
    c.settle_ccount()

    c.test("ram_word_flags", "a byte store onto a word with a double-bit error")
    bad_word = 60
    source = programs.double_store_program(bad_word)
    run_to_second_uncorrectable(c, source, bad_word, 0x2468ACE0, 1 << 9 | 1 << 26,
                                "the byte store onto a double-bit error")
    c.check_status()
    c.read_csr(ERR_ADDR)
    c.check_restarts()
    c.read_expect(xram(bad_word), 0, 0, SLVERR)
    c.write(xram(bad_word), 0)
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)
    c.read_csr(STATUS)

    c.test("fetch_fix_flush", "single-bit errors after a taken branch, a jump and ECALL")
    source = programs.flush_fix_program(12)
    words, symbols = source.assemble()
    c.load(PRAM, words)
    c.load(XRAM, {90: 0x90909090, 91: 0x91919191})
    flushed = [symbols[name] // 4 for name in ("after_branch", "after_jump", "after_ecall")]
    for fetch_word in flushed:
        c.plant(PRAM, fetch_word, words[fetch_word], 1 << rng.randrange(32))
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    c.check_ccount()
    c.check_words(XRAM, (90, 91))
    c.check_words(PRAM, flushed)
    c.settle_ccount()

    c.test("fetch_fix_dmac", "single-bit errors in dual-MAC words of unrolled tap loops")
    c.load(XRAM, {word: rng.getrandbits(32) for word in range(32)})
    c.load(YRAM, {word: rng.getrandbits(32) for word in range(40, 80)})
    source = programs.dmac_fix_program(8, 3)
    words, symbols = source.assemble()
    c.load(PRAM, words)
    # A check-bit error leaves the raw word a dual MAC, whose reads must be discarded
    for rep, tap, data_mask, check_mask in ((0, 0, 1 << rng.randrange(32), 0), (1, 3, 0, 1 << rng.randrange(7)),
                                            (2, 6, 0, 1 << rng.randrange(7)), (2, 7, 1 << rng.randrange(32), 0)):
        fetch_word = symbols["tap%d_%d" % (rep, tap)] // 4
        c.plant(PRAM, fetch_word, words[fetch_word], data_mask, check_mask)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    c.check_status()
    if not c.m.exact:
        raise ModelError("the tap loops ran with an unknown delay")
    c.check_words(XRAM, range(256, 256 + source.results))
    c.check_ccount()
    c.settle_ccount()

    summaries = {
        "writeback_reserved": "a corrected read followed by a byte or halfword store to its RAM",
        "ordering": "write-backs beside other reads and writes of the same word",
    }
    shown = set()
    for first in range(0, len(programs.ORDER_CASES), ORDER_GROUP):
        group = programs.ORDER_CASES[first:first + ORDER_GROUP]
        source = programs.order_program(group, first)
        words, _ = source.assemble()
        c.load(PRAM, words)
        case_words = []
        for number, (name, description, _, plants, _) in enumerate(group, first):
            base_word = programs.ORDER_WORD + 8 * number
            for ram in (XRAM, YRAM):
                c.load(ram, {base_word + offset: rng.getrandbits(32) for offset in range(8)})
            for letter, offset in plants:
                if letter == "r":
                    continue
                ram = XRAM if letter == "x" else YRAM
                word = (base_word + offset) % WORDS
                c.plant(ram, word, rng.getrandbits(32), 1 << rng.randrange(32))
                case_words.append(word)
            case_words.extend(range(base_word, base_word + 8))
        c.write(csr(FAULT_MASK), 0)
        for name, description, _, _, _ in group:
            if name not in shown:
                c.test(name, summaries[name])
                shown.add(name)
            c.info("case %s: %s" % (name, description))
        c.start()
        c.wait_halt()
        c.check_status()
        if not c.m.exact:
            raise ModelError("the ordering cases ran with an unknown delay")
        c.check_words(XRAM, range(64, 64 + source.results))
        c.check_ccount()
        c.check_words(XRAM, sorted(set(case_words)))
        c.check_words(YRAM, sorted(set(case_words)))
        c.check_ccount()
        c.settle_ccount()

    c.test("ordering", "an uncorrectable load right behind a corrected one")
    single_word, double_word = 30, 31
    source = programs.double_beside_program(single_word, double_word)
    words, _ = source.assemble()
    c.load(PRAM, words)
    c.load(XRAM, {255: 0})
    c.plant(XRAM, single_word, 0x13572468, 1 << 17)
    c.plant(XRAM, double_word, 0x7531ECA8, 1 << 2 | 1 << 3)
    c.write(csr(FAULT_MASK), 0)
    c.start()
    c.wait_halt()
    if c.m.halt_cause != 7:
        raise ModelError("the uncorrectable load gives cause %d" % c.m.halt_cause)
    c.check_status()
    c.read_csr(ERR_ADDR)
    c.check_restarts()
    c.check_words(XRAM, (single_word, 255))
    c.check_ccount()
    c.read_expect(xram(double_word), 0, 0, SLVERR)
    c.write(xram(double_word), 0)
    c.write(csr(STATUS), 1 << 8 | 1 << 10)
    c.expect_uncorrected(0)
    c.read_csr(STATUS)
    c.settle_ccount()

    run_younger(c)

    c.test("port_copy_fault", "FAULT.COPY on each copy while the tap loop runs")
    taps_pairs = 8
    coefficients = fir_data(rng, 2 * taps_pairs, 9000)
    samples = fir_data(rng, 2 * 64, 20000)
    inputs = sample_words(samples)
    fir_setup(c, taps_pairs, 8, coefficients)
    c.start()
    c.send(inputs[:24])
    for copy in (1, 2, 3, 1, 2, 3):
        c.write(csr(STATUS), 1 << 9)
        c.write(csr(FAULT), copy)
        c.read_csr(STATUS)
        c.check_ccount()
    c.send(inputs[24:])
    c.wait_outputs()
    check_fir_outputs(c, samples, coefficients)
    c.check_ccount()
    c.stop()
    c.m.stop()
    c.end()
    return c


RUNS = [run_isa, run_mac, run_workload, run_ecc, run_scrub, run_subword, run_tmr,
        run_resets, run_stream, run_powerup, run_apbrace, run_wordpath]


# SELF-CHECK OF THE MODEL AGAINST HAND-COMPUTED VALUES

CHECK_TABLE = {
    0: [0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30],
    1: [0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31],
    2: [0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28],
    3: [1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29],
    4: [4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29],
    5: [10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31],
    6: [20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31],
}

HAND_VALUES = [
    ("sat40(2^39)", lambda: sat40(1 << 39), (1 << 39) - 1),
    ("sat40(-2^39 - 1)", lambda: sat40(-(1 << 39) - 1), -(1 << 39)),
    ("product -32768 * -32768", lambda: products(0x80008000, 0x80008000), (1 << 30, 1 << 30)),
    ("ro(2^14)", lambda: readout(16384), 0),
    ("ro(3 * 2^14)", lambda: readout(49152), 2),
    ("ro(5 * 2^14)", lambda: readout(81920), 2),
    ("ro(-2^14)", lambda: readout(-16384), 0),
    ("ro(-3 * 2^14)", lambda: readout(-49152), -2),
    ("ro(2^14 + 1)", lambda: readout(16385), 1),
    ("ro(-2^14 - 1)", lambda: readout(-16385), -1),
    ("ro(2^30)", lambda: readout(1 << 30), 32767),
    ("ro(32767 * 2^15 + 2^14)", lambda: readout(32767 * 32768 + 16384), 32767),
    ("ro(-32768 * 2^15 - 1)", lambda: readout(-32768 * 32768 - 1), -32768),
    ("ro(-2^39)", lambda: readout(-(1 << 39)), -32768),
    ("agu 104 + 3 in [100, 107)", lambda: agu_next(104, 3, 100, 7), 100),
    ("agu 201 - 2 in [200, 205)", lambda: agu_next(201, 0x3FE, 200, 5), 204),
    ("agu 511 + 1 linear", lambda: agu_next(511, 1, 0, 0), 0),
    ("agu 0 - 1 linear", lambda: agu_next(0, 0x3FF, 0, 0), 511),
    ("agu 5 - 512 linear", lambda: agu_next(5, 0x200, 0, 0), 5),
    ("encode(1)", lambda: encode(1), 7 << 32 | 1),
    ("encode(0x80000000)", lambda: encode(0x80000000), 98 << 32 | 0x80000000),
    ("encode(0)", lambda: encode(0), 0),
]


def self_check():
    failures = []
    for check, bits in CHECK_TABLE.items():
        derived = [bit for bit in range(32) if DATA_COLUMNS[bit] >> check & 1]
        if derived != bits:
            failures.append("check bit c%d covers %s, the table gives %s" % (check, derived, bits))
    for name, function, expected in HAND_VALUES:
        if function() != expected:
            failures.append("%s is %s, expected %s" % (name, function(), expected))
    syndromes = {}
    for bit in range(39):
        state, data = decode(encode(0x12345678) ^ 1 << bit)
        if state != CORRECTED or data != 0x12345678:
            failures.append("single error in bit %d not corrected" % bit)
    outcomes = {GOOD: 0, CORRECTED: 0, UNCORRECTABLE: 0}
    for value in range(128):
        state, _ = decode(value << 32)
        outcomes[state] += 1
    if outcomes != {GOOD: 1, CORRECTED: 39, UNCORRECTABLE: 88}:
        failures.append("syndrome classes %s" % outcomes)
    for a in range(39):
        for b in range(a + 1, 39):
            if decode(encode(0xA5A5A5A5) ^ 1 << a ^ 1 << b)[0] != UNCORRECTABLE:
                failures.append("double error %d, %d not detected" % (a, b))
    return failures


def main(argv):
    failures = self_check()
    if failures:
        for line in failures:
            print("model self-check: %s" % line)
        return 1
    folder = argv[1] if len(argv) > 1 else "tests/cases"
    only = set(argv[2:])
    os.makedirs(folder, exist_ok=True)
    for run in RUNS:
        case = run()
        if only and case.name not in only:
            continue
        with open(os.path.join(folder, case.name + ".hex"), "w") as handle:
            handle.write(case.hex_lines(COMMAND))
        print("%-10s %6d operations" % (case.name, len(case.ops)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
