#!/usr/bin/env python3
"""Write the bench's input and expected-output files under tests/cases/<test>/."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from kittiwake_model import (  # noqa: E402
    Assembler, Case, CHIP_ROUTES, END, PAUSE, ABORT, CREDREQ, LINE_RESET, MASK, NORTH, EAST, SOUTH, WEST,
    FLAG_LOADER, FLAG_RESYNC, FLAG_WAKE_SOURCE, FLAG_WAKE_SINK,
    TX_LINK_RESET, TX_CHIP_RESET, TX_SEGMENT, TX_MEASURE, TX_WAKE, TX_CHECK, TX_GRANTS, TX_RAW, RX_SEGMENT, RX_ABORT,
    Node, config_commands, send_config, program_writes, data_row, control_row, encode_i, encode_r, register,
)

GENERATOR = "tests/cases/generate.py"
TX_STRETCH = 15
CHIP = (1, 1)
NEIGHBOUR = {NORTH: (1, 2), EAST: (2, 1), SOUTH: (1, 0), WEST: (0, 1)}


FLAG_FAIR = 0x08
FLAG_SILENT = 0x10
FLAG_HOLD_CREDIT = 0x80


def write_case(case, folder):
    """Write the case, with each endpoint's receive rows (0 for eight) ahead of its endpoint line."""
    case.write(folder, GENERATOR)
    path = os.path.join(folder, "endpoints.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    body = ["%01x%s" % (getattr(endpoint, "rows", 0) & 0xF, line) for endpoint, line in zip(case.endpoints, lines[1:])]
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:1] + body) + "\n")


def raw_tokens(endpoint, tokens):
    """Raw tokens as (control, value, idle link cycles before it, stretch link_clk by a core period first)."""
    for control, value, gap, stretch in tokens:
        assert 0 <= gap < 8
        endpoint.transmit.append((TX_RAW, gap | (8 if stretch else 0), int(control), value & 0xFF))


def address(node, end):
    return (node[0] << 16) | (node[1] << 8) | end


def chip_end(end):
    return (CHIP[0], CHIP[1], end)


def new_loader(case, link, end=0):
    return case.endpoint(NEIGHBOUR[link], end, chip_end(255), flags=FLAG_LOADER)


def initial_load(case, loader, asm, starts, extra_writes=()):
    """SET_NODE, the program, SET_ROUTE last so that credits leave by the arrival link, then START."""
    writes = program_writes(asm.assemble(), asm.base) + list(extra_writes)
    commands = config_commands(node=CHIP, writes=writes, routes=CHIP_ROUTES, starts=starts)
    send_config(loader, commands)
    return loader.rows_sent()


def remote(case, link, end, chip_channel, setup_after, loader, **options):
    """A neighbour channel end paired with one of the chip's channel ends."""
    endpoint = case.endpoint(NEIGHBOUR[link], end, chip_end(chip_channel), **options)
    endpoint.wait_tx(loader, setup_after)
    endpoint.delay(100)
    endpoint.setd()
    return endpoint


def check_program_size(asm, limit):
    assert asm.here <= limit, (hex(asm.here), hex(limit))


# isa

# loads 6 and 7, store 3, branch 2, JALR 1, SLLI and SLL with funct7 0x20, custom-1 funct3 4
ILLEGAL_WORDS_2 = [0x00006003, 0x00007003, 0x00003023, 0x00002063,
                   0x00001067, 0x40001013, 0x40001033, 0x0000402B]
ILLEGAL_WORDS = [0x00000000, 0xFFFFFFFF, 0x02B50533, 0x00003003,
                 0x0000A063, 0x0200D013, 0x0000700B, 0x00007067]


def build_isa():
    case = Case("isa", timeout_us=400)
    loader = new_loader(case, NORTH)
    asm = Assembler(0)

    # s0 id, s1 thread, s2 result channel end, s3 data base, a0 a1 operands
    asm.label("isa")
    asm.word(encode_r(0x2B, 3, 0, register("s0"), 13, 27))
    asm.andi("s1", "s0", 7)
    asm.mv("s2", "s1")
    asm.la("t0", "destinations")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("t2", 0, "t0")
    asm.setd("s2", "t2")
    asm.out("s2", "s0")

    asm.slli("t0", "s1", 28)
    asm.li("a0", 0x0F37A5C3)
    asm.xor("a0", "a0", "t0")
    asm.li("a1", -1234567)
    asm.add("a1", "a1", "s1")
    asm.slli("t0", "s1", 6)
    asm.li("s3", 0x2000)
    asm.add("s3", "s3", "t0")

    def result(register):
        asm.out("s2", register)

    for name in ("add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"):
        getattr(asm, name)("t3", "a0", "a1")
        result("t3")
        getattr(asm, name)("t3", "a1", "a0")
        result("t3")
    asm.add("t4", "s1", "zero")
    asm.addi("t4", "t4", 3)
    asm.sll("t3", "a1", "t4")
    result("t3")
    asm.sra("t3", "a1", "t4")
    result("t3")
    for name, imm in (("addi", -2000), ("slti", -5), ("sltiu", -5), ("xori", -1), ("ori", 0x5A5),
                      ("andi", -256), ("slti", 2047), ("sltiu", 3)):
        getattr(asm, name)("t3", "a1", imm)
        result("t3")
        getattr(asm, name)("t3", "a0", imm)
        result("t3")
    for name, shamt in (("slli", 5), ("srli", 7), ("srai", 9), ("srai", 31), ("slli", 0)):
        getattr(asm, name)("t3", "a1", shamt)
        result("t3")
    asm.lui("t3", 0xABCDE)
    result("t3")
    asm.auipc("t3", 0x12345)
    result("t3")

    # branches, one bit per not-taken case
    asm.li("t5", 0)
    bit = 0
    for name in ("beq", "bne", "blt", "bge", "bltu", "bgeu"):
        for left, right in (("a0", "a1"), ("a1", "a0"), ("a0", "a0")):
            label = "branch_%d" % bit
            asm.slli("t5", "t5", 1)
            getattr(asm, name)(left, right, label)
            asm.ori("t5", "t5", 1)
            asm.label(label)
            bit += 1
    result("t5")

    # backward branch loop: sum of thread..1
    asm.li("t3", 0)
    asm.mv("t4", "s1")
    asm.label("sum_loop")
    asm.add("t3", "t3", "t4")
    asm.addi("t4", "t4", -1)
    asm.bge("t4", "zero", "sum_loop")
    result("t3")

    # jumps
    asm.auipc("t6", 0)
    asm.jal("ra", "jump_target")
    asm.label("jump_return")
    asm.sub("t3", "ra", "t6")
    result("t3")
    asm.la("t4", "jalr_target")
    asm.jalr("ra", 1, "t4")
    asm.la("t4", "jalr_return")
    asm.sub("t3", "ra", "t4")
    result("t3")
    asm.j("memory_tests")
    asm.label("jump_target")
    asm.li("t3", 0x1A1)
    result("t3")
    asm.jalr("zero", 0, "ra")
    asm.label("jalr_target")
    asm.li("t3", 0x2A2)
    result("t3")
    asm.label("jalr_return_from")
    asm.jalr("zero", 0, "ra")

    # loads and stores, aliases above bit 13 and ignored low bits
    asm.label("memory_tests")
    asm.label("jalr_return")
    asm.sw("a0", 0, "s3")
    asm.sw("a1", 4, "s3")
    asm.sh("a1", 8, "s3")
    asm.sh("a0", 10, "s3")
    asm.sb("a0", 12, "s3")
    asm.sb("a1", 13, "s3")
    asm.sb("s1", 14, "s3")
    asm.sb("a0", 15, "s3")
    for offset in (0, 4, 8, 12):
        asm.lw("t3", offset, "s3")
        result("t3")
    for offset in (0, 2, 4, 6, 8, 10, 12, 14):
        asm.lh("t3", offset, "s3")
        result("t3")
        asm.lhu("t3", offset, "s3")
        result("t3")
    for offset in (0, 1, 2, 3, 12, 13, 14, 15):
        asm.lb("t3", offset, "s3")
        result("t3")
        asm.lbu("t3", offset, "s3")
        result("t3")
    asm.li("t4", 0x12344000)
    asm.add("t4", "t4", "s3")
    asm.lw("t3", 4, "t4")
    result("t3")
    asm.li("t4", -0x4000)
    asm.add("t4", "t4", "s3")
    asm.sw("s0", 20, "t4")
    asm.lw("t3", 20, "s3")
    result("t3")
    asm.lw("t3", 1, "s3")
    result("t3")
    asm.lw("t3", 7, "s3")
    result("t3")
    asm.lh("t3", 3, "s3")
    result("t3")
    asm.lhu("t3", 9, "s3")
    result("t3")
    asm.sw("a0", 26, "s3")
    asm.lw("t3", 24, "s3")
    result("t3")
    asm.sw("zero", 28, "s3")
    asm.sh("s0", 31, "s3")
    asm.lw("t3", 28, "s3")
    result("t3")
    asm.addi("zero", "zero", 5)
    asm.add("t3", "zero", "zero")
    result("t3")
    result("zero")
    asm.fence()
    asm.li("t3", 0xFE)
    result("t3")

    # stops: ECALL, EBREAK, then an illegal word picked by thread
    asm.li("t3", 0xEC000000)
    asm.add("t3", "t3", "s1")
    result("t3")
    asm.ecall()
    asm.label("after_ecall")
    asm.li("t3", 0xEB000000)
    asm.add("t3", "t3", "s1")
    result("t3")
    asm.ebreak()
    asm.label("after_ebreak")
    asm.li("t3", 0x11000000)
    asm.add("t3", "t3", "s1")
    result("t3")
    asm.la("t4", "illegal_jump")
    asm.slli("t5", "s1", 3)
    asm.add("t4", "t4", "t5")
    asm.jalr("zero", 0, "t4")
    asm.label("illegal_jump")
    for word in ILLEGAL_WORDS:
        asm.word(word)
        asm.j("after_illegal")
    asm.label("after_illegal")
    result("s0")
    result("a0")
    result("a1")
    result("s3")
    asm.li("t3", 0xD0E00000)
    asm.add("t3", "t3", "s1")
    result("t3")
    asm.ecall()

    # second illegal table
    asm.label("illegal_jump_2")
    for word in ILLEGAL_WORDS_2:
        asm.word(word)
        asm.j("after_illegal_2")
    asm.label("after_illegal_2")
    asm.li("t3", 0xD1E00000)
    asm.add("t3", "t3", "s1")
    result("t3")
    asm.ecall()

    asm.label("destinations")
    sinks = []
    for thread in range(8):
        link = thread % 4
        asm.word(address(NEIGHBOUR[link], 16 + thread))
    check_program_size(asm, 0x2000)

    config_rows = initial_load(case, loader, asm, [(thread, 0) for thread in range(8)])
    for thread in range(8):
        sinks.append(remote(case, thread % 4, 16 + thread, thread, config_rows, loader))

    # run to each stop, then restart every thread behind it
    case.simulate()
    # START ignores bits 1:0 of the PC, so the second restart sets them
    for low_bits, pc_label in enumerate(("after_ecall", "after_ebreak")):
        for sink in sinks:
            loader.wait_rx(sink, len(sink.received))
        loader.delay(300)
        loader.epoch()
        starts = [(thread, asm.labels[pc_label] | (low_bits * thread) & 3) for thread in range(8)]
        send_config(loader, config_commands(starts=starts))
        case.simulate()
    # the illegal words are each followed by a jump to after_illegal, so START resumes at the jump
    for label in ("illegal_jump", "illegal_jump_2"):
        for offset in ((0, 4) if label == "illegal_jump_2" else (4,)):
            for sink in sinks:
                loader.wait_rx(sink, len(sink.received))
            loader.delay(300)
            loader.epoch()
            starts = [(thread, asm.labels[label] + 8 * thread + offset) for thread in range(8)]
            send_config(loader, config_commands(starts=starts))
            case.simulate()
    for thread in case.node.threads:
        assert not thread.running
    stops = [entry for entry in case.node.trace if entry[0] == "stop"]
    assert len(stops) == 48, stops
    case.expect_received()
    return case


# channels

def build_channels():
    case = Case("channels", timeout_us=700)
    loader = new_loader(case, WEST)
    asm = Assembler(0)

    def setd(end_register, end, destination):
        asm.li(end_register, end)
        asm.li("t6", destination)
        asm.setd(end_register, "t6")

    # thread 0: GETR and FREER, then slow receiver of thread 7's stream
    # GETR results are kept in memory until the report channel exists
    asm.label("thread_0")
    asm.li("sp", 0x3000)
    for index in range(33):
        if index % 2:
            asm.word(encode_r(0x0B, 0, 0, register("t0"), 9, 21))
        else:
            asm.getr("t0")
        asm.sw("t0", 4 * index, "sp")
    for end in (5, 3, 17):
        asm.li("t1", end)
        asm.freer("t1")
    for index in range(33, 37):
        asm.getr("t0")
        asm.sw("t0", 4 * index, "sp")
    asm.li("t1", 0)
    asm.li("t2", 32)
    asm.label("free_all")
    asm.freer("t1")
    asm.addi("t1", "t1", 1)
    asm.blt("t1", "t2", "free_all")
    setd("s2", 16, address(NEIGHBOUR[NORTH], 0))
    asm.li("t1", 0)
    asm.label("report_getr")
    asm.add("t3", "sp", "t1")
    asm.lw("t4", 0, "t3")
    asm.out("s2", "t4")
    asm.addi("t1", "t1", 4)
    asm.li("t3", 4 * 37)
    asm.blt("t1", "t3", "report_getr")
    setd("s3", 0, address(CHIP, 7))
    asm.in_("t0", "s2")
    asm.out("s2", "t0")
    asm.li("t5", 24)
    asm.label("drain")
    asm.in_("t0", "s3")
    asm.out("s2", "t0")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "drain")
    asm.ecall()

    # thread 1 sends words to thread 2
    # channel end numbers ignore bits above 4 and SETD ignores bits 31:24
    asm.label("thread_1")
    setd("s2", 0x7FFFFFE1, 0xA5000000 | address(CHIP, 2))
    asm.li("t0", 0x10203040)
    asm.li("t5", 24)
    asm.label("words_out")
    asm.out("s2", "t0")
    asm.li("t1", 0x01010101)
    asm.add("t0", "t0", "t1")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "words_out")
    asm.li("t0", END)
    asm.outct("s2", "t0")
    asm.ecall()

    # thread 2 receives words and forwards them east
    asm.label("thread_2")
    setd("s2", 2, address(CHIP, 1))
    setd("s3", 10, address(NEIGHBOUR[EAST], 10))
    asm.label("words_in")
    asm.in_("t0", "s2")
    asm.out("s3", "t0")
    asm.li("t1", 0x101)
    asm.bne("t0", "t1", "words_in")
    asm.ecall()

    # thread 3 sends tokens, control tokens and reserved values
    asm.label("thread_3")
    setd("s2", 3, address(CHIP, 4))
    sequence = [("t", 0x11), ("t", 0x82), ("c", 0x80), ("w", 0xA1B2C3D4), ("c", 0x02), ("t", 0x00),
                ("c", 0xFE), ("c", 0x05), ("c", 0x13), ("c", 0xFF), ("c", 0x00), ("c", 0x24),
                ("t", 0xFF), ("w", 0x00000100), ("c", 0x9C), ("t", 0x7F), ("c", 0x03), ("c", 0x04),
                ("w", 0xFFFFFFFF), ("c", 0x81), ("t", 0x01), ("c", END)]
    for kind, value in sequence:
        asm.li("t0", value)
        {"t": asm.outt, "c": asm.outct, "w": asm.out}[kind]("s2", "t0")
    asm.ecall()

    # thread 4 walks the stream with TESTCT, INT and IN and reports south
    asm.label("thread_4")
    setd("s2", 4, address(CHIP, 3))
    setd("s3", 12, address(NEIGHBOUR[SOUTH], 12))
    asm.label("walk")
    asm.testct("t0", "s2")
    asm.bnez("t0", "walk_control")
    asm.int_("t1", "s2")
    asm.slli("t2", "t0", 16)
    asm.or_("t2", "t2", "t1")
    asm.out("s3", "t2")
    asm.j("walk")
    asm.label("walk_control")
    asm.in_("t1", "s2")
    asm.slli("t2", "t0", 16)
    asm.or_("t2", "t2", "t1")
    asm.out("s3", "t2")
    asm.li("t3", 0x101)
    asm.bne("t1", "t3", "walk")
    asm.ecall()

    # thread 5 sends token, word, token, word
    asm.label("thread_5")
    setd("s2", 5, address(CHIP, 6))
    asm.li("t0", 0x31)
    asm.li("t1", 0x55443322)
    asm.li("t5", 10)
    asm.label("mixed_out")
    asm.outt("s2", "t0")
    asm.out("s2", "t1")
    asm.addi("t0", "t0", 7)
    asm.li("t2", 0x01020305)
    asm.add("t1", "t1", "t2")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "mixed_out")
    asm.li("t0", END)
    asm.outct("s2", "t0")
    asm.ecall()

    # thread 6 takes the mixed stream, splitting every other word with INT then IN
    asm.label("thread_6")
    setd("s2", 6, address(CHIP, 5))
    setd("s3", 14, address(NEIGHBOUR[WEST], 14))
    asm.li("t5", 0)
    asm.label("mixed_in")
    asm.in_("t0", "s2")
    asm.out("s3", "t0")
    asm.li("t3", 0x101)
    asm.beq("t0", "t3", "mixed_done")
    asm.andi("t4", "t5", 1)
    asm.addi("t5", "t5", 1)
    asm.bnez("t4", "whole_word")
    asm.int_("t0", "s2")
    asm.out("s3", "t0")
    asm.label("whole_word")
    asm.in_("t0", "s2")
    asm.out("s3", "t0")
    asm.j("mixed_in")
    asm.label("mixed_done")
    asm.ecall()

    # thread 7 fills its transmit buffer towards thread 0 and reports each completed OUT north
    asm.label("thread_7")
    setd("s2", 7, address(CHIP, 0))
    setd("s3", 15, address(NEIGHBOUR[NORTH], 15))
    asm.li("t0", 0x70000000)
    asm.li("t5", 0)
    asm.li("t4", 24)
    asm.label("fill")
    asm.add("t1", "t0", "t5")
    asm.out("s2", "t1")
    asm.outt("s3", "t5")
    asm.addi("t5", "t5", 1)
    asm.blt("t5", "t4", "fill")
    asm.ecall()

    # every channel end takes short rows token by token, a control row after a closed row and a
    # part-read word, and the thread keeps a sum of what it read for the report after the walk
    def receive_walk_reads():
        asm.li("s6", 0)
        for kind in EVERY_READS:
            {"testct": asm.testct, "int": asm.int_, "in": asm.in_}[kind]("t0", "s2")
            asm.slli("t1", "s6", 5)
            asm.add("s6", "s6", "t1")
            asm.add("s6", "s6", "t0")
        asm.slli("t1", "s2", 2)
        asm.li("t2", EVERY_SUMS)
        asm.add("t1", "t1", "t2")
        asm.sw("s6", 0, "t1")

    # thread 1 walks every channel end: eight data rows and END, so that data and END rows each take
    # every transmit row, and the first packet of four rows leaves credit over
    asm.label("every_end")
    asm.li("s2", 0)
    asm.la("s4", "every_destinations")
    asm.li("s5", 32)
    asm.li("t3", END)
    asm.label("every_loop")
    asm.lw("t6", 0, "s4")
    asm.setd("s2", "t6")
    asm.slli("t0", "s2", 8)
    for _ in range(EVERY_DATA_ROWS):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 1)
    asm.outct("s2", "t3")
    receive_walk_reads()
    # eight END rows, one on every transmit row
    asm.lw("t6", 128, "s4")
    asm.setd("s2", "t6")
    for _ in range(8):
        asm.outct("s2", "t3")
    asm.addi("s2", "s2", 1)
    asm.addi("s4", "s4", 4)
    asm.bne("s2", "s5", "every_loop")
    asm.li("s2", 0)
    asm.li("t6", address(NEIGHBOUR[SOUTH], EVERY_REPORT_END))
    asm.setd("s2", "t6")
    asm.li("s4", EVERY_SUMS)
    asm.li("s5", EVERY_SUMS + 4 * 32)
    asm.label("every_report")
    asm.lw("t0", 0, "s4")
    asm.out("s2", "t0")
    asm.addi("s4", "s4", 4)
    asm.blt("s4", "s5", "every_report")
    asm.ecall()
    asm.label("every_destinations")
    for base in (EVERY_BASE, EVERY_ENDS_BASE):
        for end in range(32):
            asm.word(address(NEIGHBOUR[end % 4], base + end))
    check_program_size(asm, 0x3000)

    entries = {thread: asm.labels["thread_%d" % thread] for thread in range(8)}
    config_rows = initial_load(case, loader, asm, [(0, entries[0])])

    # GETR resets a channel end and with it any credit request waiting there, so the neighbours
    # send theirs only once thread 0 has reported its first GETR result
    report = case.endpoint(NEIGHBOUR[NORTH], 0, chip_end(16))
    words = case.endpoint(NEIGHBOUR[EAST], 10, chip_end(10))
    walk = case.endpoint(NEIGHBOUR[SOUTH], 12, chip_end(12))
    mixed = case.endpoint(NEIGHBOUR[WEST], 14, chip_end(14))
    fill = case.endpoint(NEIGHBOUR[NORTH], 15, chip_end(15))
    for endpoint in (report, words, walk, mixed, fill):
        endpoint.wait_rx(report, 1)
        endpoint.setd()

    # the other threads start once thread 0 has finished with GETR
    loader.wait_rx(report, 37)
    send_config(loader, config_commands(starts=[(thread, entries[thread]) for thread in range(1, 8)]))
    case.simulate()

    # thread 7 must stall after exactly 15 sends while thread 0 holds back
    assert len(fill.received) == 24
    report.wait_rx(fill, 15)
    report.delay(400)
    report.epoch()
    report.word(0x60606060)
    case.simulate()
    for index, row in enumerate(fill.received):
        row.epoch = 0 if index < 15 else 1

    # channel end walk; receivers hold their credits back, so a lost credit stops it
    busy = [endpoint for endpoint in case.endpoints if endpoint.received]
    for endpoint in busy:
        loader.wait_rx(endpoint, len(endpoint.received))
    loader.delay(300)
    loader.action(TX_CHECK, 2, 0)
    send_config(loader, config_commands(starts=[(1, asm.labels["every_end"])]))
    for end in range(32):
        receiver = case.endpoint(NEIGHBOUR[end % 4], EVERY_BASE + end, chip_end(end), consume_delay=5,
                                 flags=FLAG_HOLD_CREDIT)
        receiver.rows = EVERY_ROWS
        receiver.wait_rx(receiver, 1)
        receiver.setd()
        for rows, count in ((EVERY_ROWS - 1, EVERY_ROWS - 1), (EVERY_DATA_ROWS + 1, EVERY_DATA_ROWS + 2 - EVERY_ROWS)):
            receiver.wait_rx(receiver, rows)
            if rows == EVERY_DATA_ROWS + 1:
                for value, tokens in every_receive_rows(end):
                    if tokens == 0:
                        receiver.control(value)
                    else:
                        receiver.word(value, tokens)
            receiver.delay(100)
            raw_tokens(receiver, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, end, 0, False),
                                  (True, 0x10 + count, 0, False), (True, PAUSE, 0, False)])
        ends = case.endpoint(NEIGHBOUR[end % 4], EVERY_ENDS_BASE + end, chip_end(end), consume_delay=5,
                             flags=FLAG_HOLD_CREDIT)
        ends.wait_rx(ends, 8)
        ends.delay(100)
        raw_tokens(ends, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, end, 0, False),
                          (True, 0x18, 0, False), (True, PAUSE, 0, False)])
    case.endpoint(NEIGHBOUR[SOUTH], EVERY_REPORT_END, chip_end(0))
    case.simulate()
    case.expect_received()
    return case


EVERY_BASE = 100
EVERY_ENDS_BASE = 140
EVERY_DATA_ROWS = 8
# seven receive rows, so that the CREDSET count has bit 2 set
EVERY_ROWS = 7
EVERY_REPORT_END = 97
EVERY_SUMS = 0x3400
EVERY_READS = ("testct", "int", "int", "int", "int", "int", "int", "testct", "in", "in", "int", "in", "in")


def every_receive_rows(end):
    """Rows of one walk receiver: one, two and three tokens, a control row, three tokens and two words."""
    return [(0x11 + end, 1), (0x2322 + 0x0101 * end, 2), (0x363534 + 0x010101 * end, 3), (0x80 + end, 0),
            (0x4B4A49 + 0x010101 * end, 3), (0x5F5E5D5C - 0x01010101 * end, 4), (0xE0E00000 + end, 4)]


# links

def build_links():
    case = Case("links", timeout_us=500)
    loader = new_loader(case, SOUTH)
    asm = Assembler(0)

    def setd(end_register, end, destination):
        asm.li(end_register, end)
        asm.li("t6", destination)
        asm.setd(end_register, "t6")

    # threads 0 to 3 echo each link's neighbour: y = 9x + thread
    asm.label("echo")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.la("t0", "echo_partners")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("t2", 0, "t0")
    asm.mv("s2", "s1")
    asm.setd("s2", "t2")
    asm.li("t5", 20)
    asm.label("echo_loop")
    asm.in_("t0", "s2")
    asm.slli("t1", "t0", 3)
    asm.add("t1", "t1", "t0")
    asm.add("t1", "t1", "s1")
    asm.out("s2", "t1")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "echo_loop")
    asm.ecall()

    # thread 4 streams east, thread 5 takes an east stream and returns it west
    asm.label("thread_4")
    setd("s2", 4, address(NEIGHBOUR[EAST], 4))
    asm.li("t0", 0x44000000)
    asm.li("t5", 32)
    asm.label("stream_east")
    asm.out("s2", "t0")
    asm.addi("t0", "t0", 0x123)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "stream_east")
    asm.ecall()

    asm.label("thread_5")
    setd("s2", 5, address(NEIGHBOUR[EAST], 5))
    setd("s3", 6, address(NEIGHBOUR[WEST], 6))
    asm.li("t5", 32)
    asm.label("stream_in")
    asm.in_("t0", "s2")
    asm.xori("t0", "t0", -1)
    asm.out("s3", "t0")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "stream_in")
    asm.ecall()

    # thread 6 reports the table that the second loader writes
    asm.label("thread_6")
    setd("s2", 7, address(NEIGHBOUR[NORTH], 7))
    asm.li("t0", 0x2400)
    asm.li("t5", 48)
    asm.li("t2", 0)
    asm.label("table_read")
    asm.lw("t1", 0, "t0")
    asm.add("t2", "t2", "t1")
    asm.out("s2", "t1")
    asm.addi("t0", "t0", 4)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "table_read")
    asm.out("s2", "t2")
    asm.ecall()

    # Thread 7 sends one row on each channel end so that the engine learns its link, then, once north
    # holds its grants back, queues rows for north on four channel ends and a few for each other link.
    # It learns only once the other threads are done, and FREER waits for each channel end to fall idle,
    # so that every packet takes the first open-packet register.
    asm.label("thread_7")
    asm.li("s2", HINT_MARKER)
    asm.in_("t0", "s2")
    asm.la("s4", "hint_destinations")
    asm.li("s5", len(HINT_ENDS))
    asm.label("hint_learn")
    asm.lw("t6", 0, "s4")
    asm.srli("s2", "t6", 24)
    asm.setd("s2", "t6")
    asm.li("t0", 0x70000000)
    asm.add("t0", "t0", "s2")
    asm.out("s2", "t0")
    asm.freer("s2")
    asm.addi("s4", "s4", 4)
    asm.addi("s5", "s5", -1)
    asm.bnez("s5", "hint_learn")
    asm.li("s2", HINT_GO_END)
    asm.in_("t0", "s2")
    asm.la("s4", "hint_rows")
    asm.li("s5", len(HINT_ENDS))
    asm.label("hint_queue")
    asm.lw("t6", 0, "s4")
    asm.srli("s2", "t6", 24)
    asm.andi("t5", "t6", 0xFF)
    asm.slli("t1", "s2", 16)
    asm.li("t0", 0x71000000)
    asm.add("t0", "t0", "t1")
    asm.label("hint_queue_rows")
    asm.out("s2", "t0")
    asm.addi("t0", "t0", 1)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "hint_queue_rows")
    asm.addi("s4", "s4", 4)
    asm.addi("s5", "s5", -1)
    asm.bnez("s5", "hint_queue")
    asm.ecall()
    # channel end in bits 31:24, which SETD ignores
    asm.label("hint_destinations")
    for end, link in HINT_ENDS:
        asm.word((end << 24) | address(NEIGHBOUR[link], HINT_BASE + end))
    asm.label("hint_rows")
    for end, link in HINT_ENDS:
        asm.word((end << 24) | (HINT_NORTH_ROWS if link == NORTH else HINT_FREE_ROWS))

    asm.label("echo_partners")
    for thread in range(4):
        asm.word(address(NEIGHBOUR[thread], 32 + thread))
    check_program_size(asm, 0x2400)

    starts = [(thread, asm.labels["echo"]) for thread in range(4)]
    starts += [(4, asm.labels["thread_4"]), (5, asm.labels["thread_5"]), (7, asm.labels["thread_7"])]
    config_rows = initial_load(case, loader, asm, starts)
    # the round-robin step's code, loaded while the threads above run
    order = order_program()
    send_config(loader, config_commands(writes=program_writes(order.assemble(), order.base)))

    echoes = []
    for link in range(4):
        consume = 40 if link == NORTH else 0
        echo = remote(case, link, 32 + link, link, config_rows, loader, consume_delay=consume)
        for index in range(20):
            echo.word(0x01000000 * (link + 1) + 0x3131 * index)
        echoes.append(echo)
    remote(case, EAST, 4, 4, config_rows, loader)
    east_source = remote(case, EAST, 5, 5, config_rows, loader)
    for index in range(32):
        east_source.word(0x50000000 ^ (index * 0x01030507))
    remote(case, WEST, 6, 6, config_rows, loader)

    # a pass-through pair between west and east
    west_through = case.endpoint(NEIGHBOUR[WEST], 20, (NEIGHBOUR[EAST][0], NEIGHBOUR[EAST][1], 21))
    east_through = case.endpoint(NEIGHBOUR[EAST], 21, (NEIGHBOUR[WEST][0], NEIGHBOUR[WEST][1], 20))
    for endpoint, seed in ((west_through, 0x0A0B0C0D), (east_through, 0x0E0F1011)):
        endpoint.wait_tx(loader, config_rows)
        endpoint.delay(100)
        endpoint.setd()
        for index in range(12):
            endpoint.word(seed + index * 0x11111111)

    # a second loader on the east link writes a table through the route table, then starts thread 6
    second = new_loader(case, EAST, end=8)
    table_report = remote(case, NORTH, 7, 7, config_rows, loader)
    for echo in echoes:
        second.wait_rx(echo, 20)
    table = [(0x2400 >> 2) + index for index in range(48)]
    values = [(0x9E3779B9 * (index + 1)) & MASK for index in range(48)]
    send_config(second, config_commands(writes=list(zip(table, values)),
                                        starts=[(6, asm.labels["thread_6"])]))

    # With north blocked and held by one packet, channel ends whose last packet took north stay closed,
    # so the open-packet registers are free for the other links. North gets its grants back only once
    # the other links have had their rows, so a register spent on a header for north stops the run.
    hint_receivers = {}
    for end, link in HINT_ENDS:
        if end == HINT_GO_END:
            receiver = remote(case, link, HINT_BASE + end, end, config_rows, loader)
        else:
            receiver = case.endpoint(NEIGHBOUR[link], HINT_BASE + end, chip_end(end))
        hint_receivers[end] = receiver
    go = hint_receivers[HINT_GO_END]
    go.wait_rx(table_report, 49)
    go.raw([(False, CHIP[0]), (False, CHIP[1]), (False, HINT_MARKER), (True, END)])
    case.node.ends[HINT_MARKER].rows.append(control_row(END))
    for receiver in hint_receivers.values():
        go.wait_rx(receiver, 1)
    go.action(TX_GRANTS, NORTH, 0)
    go.delay(200)
    go.word(0x60606060)
    release = case.script()
    for end, link in HINT_ENDS:
        if link != NORTH:
            release.wait_rx(hint_receivers[end], 1 + HINT_FREE_ROWS)
    release.action(TX_GRANTS, NORTH, 0xFFFF)
    case.simulate()

    # Round robin at link E after a grant to link W. A packet from W takes the output, then a stream from
    # local in spends E's grants, which the neighbour holds back, so that one of its packets holds the output
    # while headers from N and W arrive. Once the grants return, N must go before W. While E and N are held,
    # each with a packet in an open-packet register, a stream of one-token rows to a channel end of this node
    # has local in to itself.
    previous = [(endpoint, len(endpoint.received)) for endpoint in case.endpoints if endpoint.received]
    local = case.endpoint(NEIGHBOUR[EAST], ORDER_BASE, chip_end(ORDER_CHANNEL))
    senders = {}
    for source in (NORTH, WEST):
        end = ORDER_BASE + 1 + source
        sender = case.endpoint(NEIGHBOUR[source], end, NEIGHBOUR[EAST] + (end,))
        receiver = case.endpoint(NEIGHBOUR[EAST], end, NEIGHBOUR[source] + (end,), flags=FLAG_FAIR)
        for endpoint in (sender, receiver):
            for other, count in previous:
                endpoint.wait_rx(other, count)
            endpoint.setd()
        senders[source] = (sender, receiver)
    first, first_receiver = senders[WEST]
    first.delay(600)
    first.word(0x0E000000)
    hold = case.script()
    hold.wait_rx(first_receiver, 1)
    hold.action(TX_GRANTS, EAST, 0)
    hold.action(TX_GRANTS, NORTH, 0)
    loader.wait_rx(first_receiver, 1)
    loader.delay(100)
    send_config(loader, config_commands(starts=[(4, order.labels["order"]), (7, order.labels["order_north"]),
                                                (6, order.labels["order_tokens"]), (5, order.labels["order_sink"])]))
    case.endpoint(NEIGHBOUR[NORTH], ORDER_BASE + 10, chip_end(ORDER_CHANNEL + 7))
    case.endpoint(NEIGHBOUR[SOUTH], ORDER_BASE + 8, chip_end(ORDER_CHANNEL + 5))
    marker = case.endpoint(NEIGHBOUR[SOUTH], ORDER_BASE + 9, chip_end(ORDER_CHANNEL + 6))
    case.node.ends[ORDER_CHANNEL + 6].rows.append(control_row(END))
    for endpoint in [marker, hold] + [sender for sender, _ in senders.values()]:
        endpoint.wait_rx(local, ORDER_HELD_ROWS)
        endpoint.delay(300)
    for source, (sender, _) in senders.items():
        sender.word(0x0E100000 | (source << 8))
    marker.raw([(False, CHIP[0]), (False, CHIP[1]), (False, ORDER_CHANNEL + 6), (True, END)])
    hold.delay(800)
    hold.action(TX_GRANTS, EAST, 0xFFFF)
    hold.action(TX_GRANTS, NORTH, 0xFFFF)
    case.simulate()

    # Local in's claim at link S. The neighbour holds S back with the chip's sixteen grants left, which the
    # CREDREQ packet and the first eleven tokens of the stream's first packet use, so that packet's PAUSE
    # waits in the output register. The stream's second packet then claims the free output, and a header
    # from N that arrives later must wait for it.
    previous = [(endpoint, len(endpoint.received)) for endpoint in case.endpoints if endpoint.received]
    stream = case.endpoint(NEIGHBOUR[SOUTH], RESERVE_BASE, chip_end(RESERVE_CHANNEL), flags=FLAG_HOLD_CREDIT)
    sender = case.endpoint(NEIGHBOUR[NORTH], RESERVE_BASE + 1, NEIGHBOUR[SOUTH] + (RESERVE_BASE + 1,))
    receiver = case.endpoint(NEIGHBOUR[SOUTH], RESERVE_BASE + 1, NEIGHBOUR[NORTH] + (RESERVE_BASE + 1,))
    trigger = case.endpoint(NEIGHBOUR[WEST], RESERVE_BASE, chip_end(RESERVE_TRIGGER))
    claim_hold = case.script()
    for endpoint in (sender, receiver, trigger, claim_hold, loader):
        for other, count in previous:
            endpoint.wait_rx(other, count)
    for endpoint in (sender, receiver):
        endpoint.delay(100)
        endpoint.setd()
    loader.delay(100)
    send_config(loader, config_commands(starts=[(RESERVE_THREAD, order.labels["claim"])]))
    claim_hold.delay(RESERVE_HOLD_AT)
    claim_hold.action(TX_GRANTS, SOUTH, 0)
    trigger.delay(RESERVE_HOLD_AT + 100)
    trigger.raw([(False, CHIP[0]), (False, CHIP[1]), (False, RESERVE_TRIGGER), (True, END)])
    case.node.ends[RESERVE_TRIGGER].rows.append(control_row(END))
    sender.delay(RESERVE_HOLD_AT + 800)
    sender.action(TX_CHECK, 4, 0)
    sender.word(0x0C1A1300)
    claim_hold.delay(1200)
    claim_hold.action(TX_GRANTS, SOUTH, 0xFFFF)
    stream.wait_rx(stream, RESERVE_WORDS)
    stream.delay(100)
    raw_tokens(stream, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, RESERVE_CHANNEL, 0, False),
                        (True, 0x10 + RESERVE_WORDS, 0, False), (True, PAUSE, 0, False)])
    case.simulate()
    case.expect_received()
    # at most 6 grants outstanding on north and 16 on south
    case.params["grant_limit"] = (3 << (4 * NORTH)) | (8 << (4 * SOUTH))
    return case


HINT_ENDS = ((24, NORTH), (25, NORTH), (27, NORTH), (31, NORTH), (28, EAST), (29, SOUTH), (30, WEST), (8, SOUTH),
             (21, EAST), (26, WEST))
HINT_BASE = 64
HINT_MARKER = 10
HINT_GO_END = 28
HINT_NORTH_ROWS = 8
HINT_FREE_ROWS = 2
ORDER_CHANNEL = 12
ORDER_BASE = 40
ORDER_CODE = 0x2000
RESERVE_THREAD = 3
RESERVE_CHANNEL = 20
RESERVE_TRIGGER = 22
RESERVE_BASE = 112
RESERVE_WORDS = 7
RESERVE_VALUE = 0x0C1A0000
# core cycles from the step's start to the hold, long after the loader's credits have left by link S
RESERVE_HOLD_AT = 600
# the grants that E holds when the neighbour stops granting last for about 32 rows of the stream
ORDER_WORDS = 40
ORDER_HELD_ROWS = 24
ORDER_NORTH_WORDS = 8
ORDER_TOKENS = 16


def order_program():
    asm = Assembler(ORDER_CODE)

    def setd(end_register, end, destination):
        asm.li(end_register, end)
        asm.li("t6", destination)
        asm.setd(end_register, "t6")

    # thread 4: a stream of words to east
    asm.label("order")
    setd("s2", ORDER_CHANNEL, address(NEIGHBOUR[EAST], ORDER_BASE))
    asm.li("t0", 0x0D000000)
    asm.li("t5", ORDER_WORDS)
    asm.label("order_words")
    asm.out("s2", "t0")
    asm.addi("t0", "t0", 1)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "order_words")
    asm.ecall()

    # thread 7: a few words to north
    asm.label("order_north")
    setd("s2", ORDER_CHANNEL + 7, address(NEIGHBOUR[NORTH], ORDER_BASE + 10))
    asm.li("t0", 0x0D100000)
    asm.li("t5", ORDER_NORTH_WORDS)
    asm.label("order_north_words")
    asm.out("s2", "t0")
    asm.addi("t0", "t0", 1)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "order_north_words")
    asm.ecall()

    # thread 6: one-token rows to a channel end of this node, queued before they can be sent
    asm.label("order_tokens")
    setd("s3", ORDER_CHANNEL + 1, address(CHIP, ORDER_CHANNEL + 3))
    asm.li("t3", 0x31)
    asm.li("t5", ORDER_TOKENS)
    asm.label("order_tokens_loop")
    asm.outt("s3", "t3")
    asm.addi("t3", "t3", 7)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "order_tokens_loop")
    asm.ecall()

    # thread 5: the receiving channel end gets its destination, and with it the sender its credit, only at
    # the marker, once the streams to east and north hold their open-packet registers
    asm.label("order_sink")
    asm.li("s2", ORDER_CHANNEL + 6)
    asm.in_("t0", "s2")
    setd("s3", ORDER_CHANNEL + 3, address(CHIP, ORDER_CHANNEL + 1))
    setd("s5", ORDER_CHANNEL + 5, address(NEIGHBOUR[SOUTH], ORDER_BASE + 8))
    asm.li("s6", 0)
    asm.li("t5", ORDER_TOKENS)
    asm.label("order_sink_loop")
    asm.in_("t0", "s3")
    asm.slli("t1", "s6", 5)
    asm.add("s6", "s6", "t1")
    asm.add("s6", "s6", "t0")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "order_sink_loop")
    asm.out("s5", "s6")
    asm.ecall()

    # thread 3: seven words queued behind a SETD to south, once the trigger row arrives
    asm.label("claim")
    for index in range(RESERVE_WORDS):
        asm.li("a%d" % index, RESERVE_VALUE + index)
    asm.li("s3", RESERVE_TRIGGER)
    asm.in_("t0", "s3")
    setd("s2", RESERVE_CHANNEL, address(NEIGHBOUR[SOUTH], RESERVE_BASE))
    for index in range(RESERVE_WORDS):
        asm.out("s2", "a%d" % index)
    asm.ecall()
    check_program_size(asm, 0x2400)
    return asm


# workload

WORKLOAD_WORDS = 128
# each window starts a quarter of a core cycle later against core_clk than the one before
WORKLOAD_WINDOWS = 4
WORKLOAD_WINDOW_CYCLES = 450
WORKLOAD_STRETCH_PS = 2500


def build_workload():
    case = Case("workload", timeout_us=600)
    loader = new_loader(case, WEST)
    asm = Assembler(0)

    # producers 0 to 3, two OUTs per loop pass
    asm.label("producer")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.la("t0", "partners")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("t2", 0, "t0")
    asm.mv("s2", "s1")
    asm.setd("s2", "t2")
    asm.slli("t0", "s1", 24)
    asm.li("t5", WORKLOAD_WORDS // 4)
    asm.label("produce")
    for _ in range(4):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 1)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "produce")
    asm.ecall()

    # consumers 4 to 7, Fletcher sums returned to the source at the end
    asm.label("consumer")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.la("t0", "partners")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("t2", 0, "t0")
    asm.mv("s2", "s1")
    asm.setd("s2", "t2")
    asm.li("s3", 0)
    asm.li("s4", 0)
    asm.li("t5", WORKLOAD_WORDS // 4)
    asm.label("consume")
    for register in ("t0", "t1", "t2", "t3"):
        asm.in_(register, "s2")
        asm.add("s3", "s3", register)
        asm.add("s4", "s4", "s3")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "consume")
    asm.out("s2", "s3")
    asm.out("s2", "s4")
    asm.ecall()

    asm.label("partners")
    for thread in range(8):
        asm.word(address(NEIGHBOUR[thread % 4], 48 + thread))

    starts = [(thread, asm.labels["producer" if thread < 4 else "consumer"]) for thread in range(8)]
    config_rows = initial_load(case, loader, asm, starts)
    sinks, sources = [], []
    for thread in range(8):
        endpoint = remote(case, thread % 4, 48 + thread, thread, config_rows, loader)
        if thread >= 4:
            for index in range(WORKLOAD_WORDS):
                endpoint.word((0x5A000000 + (thread << 16) + index * 0x0107) & MASK)
            sources.append(endpoint)
        else:
            sinks.append(endpoint)

    # pass-through streams both ways between opposite links
    through = []
    for first, second in ((WEST, EAST), (EAST, WEST), (NORTH, SOUTH), (SOUTH, NORTH)):
        end = 56 + first
        sender = case.endpoint(NEIGHBOUR[first], end, NEIGHBOUR[second] + (end,))
        receiver = case.endpoint(NEIGHBOUR[second], end, NEIGHBOUR[first] + (end,))
        through.append((sender, receiver))
    for sender, receiver in through:
        for endpoint in (sender, receiver):
            endpoint.wait_tx(loader, config_rows)
            endpoint.delay(100)
            endpoint.setd()
        for index in range(WORKLOAD_WORDS):
            sender.word(0xC3000000 ^ (sender.end << 20) ^ (index * 0x00010203))

    # the windows open once every stream runs and close well before the first one ends
    script = case.script()
    for endpoint in sinks + [receiver for sender, receiver in through]:
        script.wait_rx(endpoint, 16)
    for window in range(WORKLOAD_WINDOWS):
        if window:
            script.action(TX_STRETCH, 0, WORKLOAD_STRETCH_PS)
            script.delay(40)
        script.action(TX_MEASURE, 0, 1)
        script.delay(WORKLOAD_WINDOW_CYCLES)
        script.action(TX_MEASURE, 0, 2)

    case.simulate()
    case.expect_received()
    return case


# wake

WAKE_ROUNDS = 8


def build_wake():
    case = Case("wake", timeout_us=200)
    loader = new_loader(case, WEST)
    asm = Assembler(0)
    asm.label("wake")
    asm.li("s2", 0)
    asm.li("t6", address(NEIGHBOUR[NORTH], 0))
    asm.setd("s2", "t6")
    asm.li("s3", 1)
    asm.li("t6", address(NEIGHBOUR[EAST], 1))
    asm.setd("s3", "t6")
    asm.label("wake_loop")
    asm.in_("t0", "s2")
    asm.outt("s3", "t0")
    asm.j("wake_loop")

    # bank conflicts after the wake rounds: code and data share bank 1, then bank 2
    banks = [bank_program(bank) for bank in (1, 2)]
    writes = [write for program in banks for write in program_writes(program.assemble(), program.base)]
    config_rows = initial_load(case, loader, asm, [(0, asm.labels["wake"])], extra_writes=writes)
    source = remote(case, NORTH, 0, 0, config_rows, loader, flags=FLAG_WAKE_SOURCE)
    sink = remote(case, EAST, 1, 1, config_rows, loader, flags=FLAG_WAKE_SINK)
    source.delay(400)
    for index in range(WAKE_ROUNDS):
        source.delay(300 + 7 * index)
        source.action(TX_WAKE)
        source.word(0x40 + index)
    case.simulate()
    pace = pace_program()
    reports = []
    for bank, program in zip((1, 2), banks):
        for endpoint in [sink] + reports:
            loader.wait_rx(endpoint, len(endpoint.received))
        loader.delay(200)
        send_config(loader, config_commands(starts=[(thread, program.base) for thread in range(1, 8)]))
        # the pace step's program goes to bank 3 while the last bank program runs
        if bank == 2:
            send_config(loader, config_commands(writes=program_writes(pace.assemble(), pace.base)))
        for thread in range(1, 8):
            reports.append(case.endpoint(NEIGHBOUR[thread % 4], BANK_REPORT_BASE + 8 * bank + thread,
                                         chip_end(8 * bank + thread)))
        case.simulate()
    pace_step(case, loader, pace, [sink] + reports)
    case.expect_received()
    case.params["wake"] = WAKE_ROUNDS
    return case


# a thread that runs alone issues every eight core cycles, and a waiting thread takes no slot until its wake

PACE_BASE = 0x3000
PACE_DATA = 0x3800
PACE_MARK_END, PACE_ROOM_END = 24, 25
PACE_SINK, PACE_SILENT = 48, 49
PACE_READY, PACE_START, PACE_STOP = 0x50, 0x51, 0x52
PACE_THREAD = 7
PACE_PASSES = 8
PACE_LOOP_INSTRUCTIONS = 8
# both marks take the same path to the pins, and only the link_clk crossing can move each of them, by at most
# one link cycle
PACE_TOLERANCE_CYCLES = 4
# threads 1 to 6: the instruction each waits in and its channel end
PACE_WAITERS = (("in", 26), ("int", 27), ("testct", 28), ("out", PACE_ROOM_END), ("freer", PACE_ROOM_END),
                ("in", 26))


def pace_program():
    asm = Assembler(PACE_BASE)

    # eight rows on a channel end whose credit request is never answered, then the mark channel end
    asm.label("pace_setup")
    asm.li("a0", PACE_ROOM_END)
    asm.li("t6", address(NEIGHBOUR[NORTH], PACE_SILENT))
    asm.setd("a0", "t6")
    asm.li("t5", 8)
    asm.label("pace_fill")
    asm.out("a0", "t5")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "pace_fill")
    asm.li("s2", PACE_MARK_END)
    asm.li("t6", address(NEIGHBOUR[SOUTH], PACE_SINK))
    asm.setd("s2", "t6")
    asm.li("t0", PACE_READY)
    asm.outt("s2", "t0")
    asm.ecall()

    # a waiting thread that issued anyway would only take slots that the pace thread leaves free, so the loop's
    # loads and stores go to the bank of the waiting threads' code, where select masks such a thread into the
    # pace thread's slot
    asm.label("pace")
    asm.li("s2", PACE_MARK_END)
    asm.li("s3", PACE_DATA)
    asm.li("t0", PACE_START)
    asm.li("t4", PACE_STOP)
    asm.li("t5", PACE_PASSES)
    asm.outt("s2", "t0")
    asm.label("pace_loop")
    asm.sw("t5", 0, "s3")
    asm.lw("t1", 0, "s3")
    asm.sw("t1", 4, "s3")
    asm.lw("t2", 4, "s3")
    asm.sw("t2", 8, "s3")
    asm.lw("t1", 8, "s3")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "pace_loop")
    assert asm.here - asm.labels["pace_loop"] == 4 * PACE_LOOP_INSTRUCTIONS
    asm.outt("s2", "t4")
    asm.ecall()

    # the model never waits for room or an idle transmit side, so the send and FREER go last, before an ecall
    for operation, end in dict.fromkeys(PACE_WAITERS):
        asm.label("pace_wait_%s_%d" % (operation, end))
        asm.li("a0", end)
        if operation == "freer":
            asm.freer("a0")
        elif operation == "out":
            asm.out("a0", "a0")
        else:
            getattr(asm, operation)("t0", "a0")
    asm.ecall()
    return asm


def pace_step(case, loader, asm, before):
    """The pace thread alone, then beside six threads that wait on receive, room and an idle transmit side."""
    sink = case.endpoint(NEIGHBOUR[SOUTH], PACE_SINK, chip_end(PACE_MARK_END))
    silent = case.endpoint(NEIGHBOUR[NORTH], PACE_SILENT, chip_end(PACE_ROOM_END), flags=FLAG_SILENT)
    for endpoint in before:
        loader.wait_rx(endpoint, len(endpoint.received))
    send_config(loader, config_commands(starts=[(PACE_THREAD, asm.labels["pace_setup"])]))
    case.simulate()

    waits = [(thread, asm.labels["pace_wait_%s_%d" % waiter]) for thread, waiter in enumerate(PACE_WAITERS, 1)]
    script = case.script()
    pace_cycles = 8 * (1 + PACE_PASSES * PACE_LOOP_INSTRUCTIONS)
    script.action(TX_CHECK, 5, (pace_cycles << 8) | PACE_TOLERANCE_CYCLES)
    for starts in ([], waits):
        first = len(sink.received)
        loader.wait_rx(sink, first)
        send_config(loader, config_commands(starts=starts + [(PACE_THREAD, asm.labels["pace"])]))
        case.simulate()
        assert len(sink.received) == first + 2
        script.wait_rx(sink, first + 2)
        script.action(TX_CHECK, 6, (sink.index << 24) | (first << 12) | (first + 1))

    # the model sends without credit, but the chip keeps these rows behind the request that is never answered
    silent.received = []


# resets

DOWN_CHANNEL, DOWN_TRIGGER_CHANNEL, DOWN_REPLY_CHANNEL = 4, 5, 6
DOWN_RECEIVER, DOWN_TRIGGER, DOWN_REPLIER, DOWN_THROUGH = 40, 41, 42, 43
RESYNC = 0xC0000000
HOLD = 0xB0000000
REQUEST_KEY = 0x5A5A5A5A


BANK_REPORT_BASE = 16


def bank_program(bank):
    """Stores and loads in the program's own bank, with a sum reported on channel end 8 * bank + thread."""
    asm = Assembler(bank << 12)
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.slli("t1", "s1", 4)
    asm.li("s3", (bank << 12) | 0x800)
    asm.add("s3", "s3", "t1")
    asm.li("t0", 0x1234 * bank)
    asm.add("t0", "t0", "s1")
    asm.li("t5", 24)
    asm.label("bank_loop")
    asm.sw("t0", 0, "s3")
    asm.lw("t1", 0, "s3")
    asm.add("t0", "t0", "t1")
    asm.sh("t0", 6, "s3")
    asm.lhu("t2", 6, "s3")
    asm.xor("t0", "t0", "t2")
    asm.addi("t0", "t0", 0x55)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "bank_loop")
    asm.addi("s2", "s1", 8 * bank)
    asm.la("t4", "bank_partners")
    asm.andi("t3", "s1", 3)
    asm.slli("t3", "t3", 2)
    asm.add("t4", "t4", "t3")
    asm.lw("t6", 0, "t4")
    asm.addi("t6", "t6", BANK_REPORT_BASE)
    asm.add("t6", "t6", "s2")
    asm.setd("s2", "t6")
    asm.out("s2", "t0")
    asm.ecall()
    asm.label("bank_partners")
    for link in range(4):
        asm.word(address(NEIGHBOUR[link], 0))
    return asm


def build_serve_program():
    """Threads 0 to 3 answer their link's neighbour: requests, holds and resynchronisation."""
    asm = Assembler(0)
    asm.label("serve")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.mv("s2", "s1")
    asm.la("t0", "partners")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("s7", 0, "t0")
    asm.setd("s2", "s7")
    asm.li("s5", 0)
    asm.li("s6", REQUEST_KEY)

    asm.label("serve_loop")
    asm.in_("t0", "s2")
    asm.li("t1", 0x104)
    asm.beq("t0", "t1", "aborted")
    asm.srli("t2", "t0", 24)
    asm.li("t1", RESYNC >> 24)
    asm.beq("t2", "t1", "resync")
    asm.li("t1", HOLD >> 24)
    asm.beq("t2", "t1", "hold")
    asm.xor("t3", "t0", "s6")
    asm.add("t3", "t3", "s1")
    asm.out("s2", "t3")
    asm.j("serve_loop")

    # ABORT seen as 0x104, counted until the next resynchronisation
    asm.label("aborted")
    asm.addi("s5", "s5", 1)
    asm.j("serve_loop")

    # set the channel up again and answer with the ABORT count and the request number
    asm.label("resync")
    asm.setd("s2", "s7")
    asm.slli("t3", "s5", 16)
    asm.li("t4", 0xFFFF)
    asm.and_("t4", "t0", "t4")
    asm.or_("t3", "t3", "t4")
    asm.li("t4", 0xAC000000)
    asm.or_("t3", "t3", "t4")
    asm.out("s2", "t3")
    asm.li("s5", 0)
    asm.j("serve_loop")

    # stop reading for a while, so that rows pile up unread
    asm.label("hold")
    asm.andi("t4", "t0", 0x7FF)
    asm.label("spin")
    asm.addi("t4", "t4", -1)
    asm.bnez("t4", "spin")
    asm.li("t3", 0xB0DE0000)
    asm.add("t3", "t3", "s1")
    asm.out("s2", "t3")
    asm.j("serve_loop")

    asm.label("partners")
    for link in range(4):
        asm.word(address(NEIGHBOUR[link], 24 + link))

    # SETD at each trigger: link S without link credit, link S down, link S up again
    asm.label("down_setd")
    asm.li("s2", DOWN_CHANNEL)
    asm.li("s3", DOWN_TRIGGER_CHANNEL)
    asm.li("s4", DOWN_REPLY_CHANNEL)
    asm.li("t6", address(NEIGHBOUR[NORTH], DOWN_TRIGGER))
    asm.setd("s3", "t6")
    asm.li("t6", address(NEIGHBOUR[SOUTH], DOWN_REPLIER))
    asm.setd("s4", "t6")
    asm.li("t6", address(NEIGHBOUR[SOUTH], DOWN_RECEIVER))
    for _ in range(3):
        asm.in_("t0", "s3")
        asm.setd("s2", "t6")
    asm.li("t0", 0xD0000000)
    for _ in range(3):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 1)
    asm.li("t0", END)
    asm.outct("s2", "t0")
    asm.ecall()
    return asm


def serve_model(words, thread, rows):
    """Replies of one thread of the serve program to the rows given, from a fresh start."""
    replies = []
    node = Node(lambda destination, row: replies.append(row))
    node.memory[:len(words)] = words
    node.node = CHIP
    node.threads[thread].running = True
    node.run()
    for row in rows:
        node.ends[thread].rows.append(row)
        node.run()
    return replies


class Partner:
    """A neighbour channel end that talks to one serve thread, one request at a time."""

    def __init__(self, case, link, words):
        self.endpoint = case.endpoint(NEIGHBOUR[link], 24 + link, chip_end(link), flags=FLAG_RESYNC)
        self.thread = link
        self.words = words
        self.fed = []
        self.masks = []
        self.replies = 0
        self.sequence = 0

    def setup(self, loader, config_rows):
        self.endpoint.wait_tx(loader, config_rows)
        self.endpoint.delay(100)
        self.endpoint.setd()

    def send(self, value, mask=MASK, wait=True):
        if wait:
            self.endpoint.wait_rx(self.endpoint, self.replies)
        self.endpoint.word(value)
        self.fed.append(data_row(value))
        self.masks.append(mask)
        self.replies += 1

    def requests(self, count):
        for _ in range(count):
            self.sequence += 1
            self.send((self.thread << 28) | (self.sequence * 0x010203))

    def resync(self, aborts=None):
        """RESYNC after a link reset. The ABORT count in the answer is checked only when aborts is given."""
        if aborts:
            self.fed.extend(control_row(ABORT) for _ in range(aborts))
        self.sequence += 1
        self.send(RESYNC | self.sequence, MASK if aborts is not None else 0xFF00FFFF)

    def close(self, segment):
        replies = serve_model(self.words, self.thread, self.fed)
        assert len(replies) == len(self.masks), (len(replies), len(self.masks))
        for row, mask in zip(replies, self.masks):
            self.endpoint.expect(row, mask)
        self.fed, self.masks = [], []
        if segment is not None:
            self.endpoint.action(TX_SEGMENT, 0, segment)
            self.endpoint.expect((RX_SEGMENT, segment), epoch=0)
            self.replies += 1


def build_resets():
    case = Case("resets", timeout_us=900)
    loader = new_loader(case, NORTH)
    south_loader = new_loader(case, SOUTH)
    script = case.script()
    asm = build_serve_program()
    words = asm.assemble()
    partners = [Partner(case, link, words) for link in range(4)]
    starts = [(thread, asm.labels["serve"]) for thread in range(4)]

    # review case: a chip reset close to a link_clk edge while a header is being sent, here rst_n in
    # mid-traffic at its minimum length, just before and then just after the edge; every list then
    # moves on to its next chip segment
    for mode in (1, 2):
        config_rows = initial_load(case, loader, asm, starts)
        for partner in partners:
            partner.setup(loader, config_rows)
            partner.requests(6)
        script.wait_rx(partners[0].endpoint, partners[0].replies - 3)
        script.action(TX_CHIP_RESET, mode, 160)
        for endpoint in (loader, south_loader, script):
            endpoint.action(TX_SEGMENT, 0, 0)
        for partner in partners:
            partner.close(0)

    config_rows = initial_load(case, loader, asm, starts)
    for partner in partners:
        partner.setup(loader, config_rows)
        partner.requests(3)

    # each link disabled alone by SET_LINKS, from a loader on another link
    previous = None
    for link in (EAST, SOUTH, WEST, NORTH):
        partner = partners[link]
        sender = south_loader if link == NORTH else loader
        if previous is not None and previous is not sender:
            sender.wait_tx(previous, previous.rows_sent())
            sender.delay(300)
        sender.wait_rx(partner.endpoint, partner.replies)
        send_config(sender, config_commands(links=0xF & ~(1 << link)))
        sender.delay(60)
        send_config(sender, config_commands(links=0xF))
        previous = sender
        partner.close(1)
        partner.resync()
        partner.requests(3)

    # each link reset alone by its neighbour, for the four cycles that make it seen
    for link in range(4):
        partner = partners[link]
        script.wait_rx(partner.endpoint, partner.replies)
        script.action(TX_LINK_RESET, link, 4)
        partner.close(1)
        partner.resync()
        partner.requests(3)

    # all links at once, with both loaders idle
    for partner in partners:
        script.wait_rx(partner.endpoint, partner.replies)
    script.wait_tx(loader, loader.rows_sent())
    script.wait_tx(south_loader, south_loader.rows_sent())
    script.delay(300)
    for link in range(4):
        script.action(TX_LINK_RESET, link, 6)
    for partner in partners:
        partner.close(1)
        partner.resync()
        partner.requests(3)

    # east reset 0 to 3 link cycles after the chip starts a token there
    partner = partners[EAST]
    for delay in range(4):
        script.wait_rx(partner.endpoint, partner.replies - 2)
        script.action(TX_LINK_RESET, EAST, (1 << 28) | (delay << 16) | 4)
        partner.close(1)
        partner.resync()
        partner.requests(3)

    # review case: SETD after a link reset while the receiver still holds unread rows
    partner = partners[SOUTH]
    script.wait_rx(partner.endpoint, partner.replies)
    partner.send(HOLD | 150)
    for _ in range(3):
        partner.sequence += 1
        partner.send((partner.thread << 28) | (partner.sequence * 0x010203), wait=False)
    partner.endpoint.action(TX_CHECK, 0, 5)
    partner.endpoint.delay(200)
    partner.endpoint.action(TX_LINK_RESET, SOUTH, (1 << 31) | 4)
    partner.resync(aborts=0)
    partner.requests(3)

    # review case: a link cut during a credit packet ends it with ABORT, which a waiting thread sees once
    for link in (WEST, NORTH, EAST, SOUTH):
        partner = partners[link]
        script.wait_rx(partner.endpoint, partner.replies)
        partner.requests(1)
        partner.endpoint.wait_rx(partner.endpoint, partner.replies)
        partner.endpoint.action(TX_LINK_RESET, link, (2 << 28) | 6)
        partner.endpoint.delay(400)
        partner.close(1)
        partner.resync(aborts=1)
        partner.requests(3)

    # a link cut in the middle of a packet that passes through ends it with ABORT towards its
    # destination, which keeps the rows so far and closes the partly filled one
    sender = case.endpoint(NEIGHBOUR[WEST], 30, NEIGHBOUR[EAST] + (30,), flags=FLAG_RESYNC)
    receiver = case.endpoint(NEIGHBOUR[EAST], 30, NEIGHBOUR[WEST] + (30,), flags=FLAG_RESYNC)
    for endpoint in (sender, receiver):
        endpoint.action(TX_SEGMENT, 0, 0)
        endpoint.action(TX_SEGMENT, 0, 0)
        for partner in partners:
            endpoint.wait_rx(partner.endpoint, partner.replies)
        endpoint.setd()
    receiver.expect((RX_SEGMENT, 0), epoch=0)
    receiver.expect((RX_SEGMENT, 0), epoch=0)
    words = [0x70000000 + index * 0x01020304 for index in range(15)]
    for word in words[:6]:
        sender.word(word)
        receiver.expect(data_row(word))
    sender.wait_rx(receiver, 8)
    sender.delay(300)
    sender.action(TX_LINK_RESET, WEST, (3 << 28) | (9 << 16) | 6)
    for word in words[6:10]:
        sender.word(word)
    receiver.expect(data_row(words[6]))
    receiver.expect(data_row(words[7] & 0xFFFF, 2))
    receiver.expect((RX_ABORT, 0), epoch=0)
    sender.action(TX_SEGMENT, 0, 1)
    for word in words[10:]:
        sender.word(word)
        receiver.expect(data_row(word))
    partner = partners[WEST]
    partner.close(1)
    partner.resync()
    partner.requests(2)

    # requests and replies into link S while it has no link credit or is down
    south = partners[SOUTH]
    trigger = case.endpoint(NEIGHBOUR[NORTH], DOWN_TRIGGER, chip_end(DOWN_TRIGGER_CHANNEL), flags=FLAG_RESYNC)
    down_receiver = case.endpoint(NEIGHBOUR[SOUTH], DOWN_RECEIVER, chip_end(DOWN_CHANNEL))
    down_replier = case.endpoint(NEIGHBOUR[SOUTH], DOWN_REPLIER, chip_end(DOWN_REPLY_CHANNEL), flags=FLAG_RESYNC)
    down_through = case.endpoint(NEIGHBOUR[SOUTH], DOWN_THROUGH, NEIGHBOUR[NORTH] + (DOWN_TRIGGER,), flags=FLAG_SILENT)
    # every list skips to its next segment at each of the two chip resets above
    for endpoint in (trigger, down_receiver, down_replier, down_through):
        for _ in range(2):
            endpoint.action(TX_SEGMENT, 0, 0)
            endpoint.expect((RX_SEGMENT, 0), epoch=0)
    for index in range(3):
        down_receiver.expect(data_row(0xD0000000 + index))
    down_receiver.expect(control_row(END))
    loader.wait_tx(south_loader, south_loader.rows_sent())
    loader.wait_rx(south.endpoint, south.replies)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(4, asm.labels["down_setd"])]))
    for endpoint in (trigger, down_replier):
        endpoint.wait_tx(loader, loader.rows_sent())
        endpoint.delay(300)
        endpoint.setd()
    trigger.wait_rx(south.endpoint, south.replies)
    trigger.delay(300)
    trigger.action(TX_GRANTS, SOUTH, 0)
    trigger.action(TX_LINK_RESET, SOUTH, (1 << 31) | 6)
    trigger.delay(150)
    trigger.word(1)
    trigger.delay(150)
    trigger.action(TX_LINK_RESET, SOUTH, (1 << 31) | 200)
    trigger.delay(60)
    trigger.word(2)
    # pass-through packet into the down link
    raw_tokens(trigger, [(False, NEIGHBOUR[SOUTH][0], 0, False), (False, NEIGHBOUR[SOUTH][1], 0, False),
                         (False, DOWN_THROUGH, 0, False), (True, 0x05, 0, False), (True, PAUSE, 0, False)])
    trigger.delay(600)
    trigger.action(TX_GRANTS, SOUTH, 0xFFFF)
    trigger.delay(400)
    trigger.word(3)
    # the reply waits at the chip for link credit until the reset drops it
    down_replier.wait_tx(trigger, 1)
    down_replier.delay(40)
    down_replier.setd()
    down_receiver.wait_tx(trigger, 2)
    down_receiver.delay(900)
    down_receiver.action(TX_CHECK, 1, 0)
    down_through.wait_tx(trigger, 2)
    down_through.delay(900)
    down_through.action(TX_CHECK, 1, 0)
    south.endpoint.wait_tx(trigger, 3)
    south.resync(aborts=0)
    south.requests(1)

    def settle(endpoints):
        counts = [(partner.endpoint, partner.replies) for partner in partners]
        for endpoint in endpoints:
            for other, count in counts:
                endpoint.wait_rx(other, count)

    def through_pair(source_link, output, end):
        # the source's own destination is left unused, so the bench does not count its raw CREDITs as returned credit
        source = case.endpoint(NEIGHBOUR[source_link], end, NEIGHBOUR[output] + (end + 16,))
        sink = case.endpoint(NEIGHBOUR[output], end, NEIGHBOUR[source_link] + (end,))
        for endpoint in (source, sink):
            for _ in range(2):
                endpoint.action(TX_SEGMENT, 0, 0)
                endpoint.expect((RX_SEGMENT, 0), epoch=0)
        return source, sink

    def header(link, end, gap=0):
        node = NEIGHBOUR[link]
        return [(False, node[0], gap, False), (False, node[1], 0, False), (False, end, 0, False)]

    # each output reset by its neighbour while a slow packet holds it; the rest of that packet must not
    # follow once the link is back, and the next packet from the same input must
    for output in (NORTH, EAST, SOUTH, WEST):
        source_link = (output + 2) % 4
        source, sink = through_pair(source_link, output, HELD_CUT_BASE + output)
        partner = partners[output]
        settle((source, sink, partner.endpoint))
        partner.endpoint.delay(2000)
        source.delay(100)
        source.action(TX_LINK_RESET, output, (1 << 31) | (1 << 28) | (12 << 16) | 6)
        raw_tokens(source, header(output, sink.end) + [(True, 0x11, 7, False)] * 10 + [(True, PAUSE, 7, False)])
        source.delay(200)
        raw_tokens(source, header(output, sink.end) + [(True, CREDREQ, 0, False), (True, PAUSE, 0, False)])
        sink.delay(2000)
        sink.action(TX_CHECK, 1, 1)
        partner.resync(aborts=0)
        partner.requests(1)

    # An input goes down in mid-packet for 300 link cycles while its output has no link credit. The
    # output's neighbour is reset with five grants to follow, which the reply to its partner's CREDREQ
    # spends, so the passing packet holds an output that cannot send until the grants are released.
    for output in (NORTH, EAST, SOUTH, WEST):
        source_link = (output + 3) % 4
        source, sink = through_pair(source_link, output, BLOCKED_CUT_BASE + output)
        settle((source, sink, partners[output].endpoint, partners[source_link].endpoint))
        for link in (output, source_link):
            partners[link].endpoint.delay(4000)
        source.delay(100)
        source.action(TX_GRANTS, output, 5)
        source.action(TX_LINK_RESET, output, (1 << 31) | 6)
        source.delay(600)
        raw_tokens(source, header(output, sink.end) + [(True, 0x11, 0, False)] * 12)
        source.delay(200)
        source.action(TX_LINK_RESET, source_link, (1 << 31) | 300)
        source.delay(300)
        source.action(TX_GRANTS, output, 0xFFFF)
        sink.expect((RX_ABORT, 0), epoch=0)
        for link in (output, source_link):
            partners[link].resync(aborts=0)
            partners[link].requests(1)

    # the same cut into a local channel end, with the link down for 300 link cycles
    for link in (WEST, NORTH, EAST, SOUTH):
        partner = partners[link]
        settle((partner.endpoint,))
        partner.requests(1)
        partner.endpoint.wait_rx(partner.endpoint, partner.replies)
        partner.endpoint.action(TX_LINK_RESET, link, (2 << 28) | 300)
        partner.endpoint.delay(1200)
        partner.close(1)
        partner.resync(aborts=1)
        partner.requests(3)

    for partner in partners:
        partner.close(None)
    return case


HELD_CUT_BASE = 80
BLOCKED_CUT_BASE = 84


# review cases other than the reset ones

def build_review():
    case = Case("review", timeout_us=700)
    loader = new_loader(case, WEST)
    asm = Assembler(0)

    def setd(end_register, end, destination):
        asm.li(end_register, end)
        asm.li("t6", destination)
        asm.setd(end_register, "t6")

    # review case: a header waiting in local in must not block another channel end's PAUSE
    for thread in (0, 1):
        asm.label("east_%d" % thread)
        setd("s2", thread, address(NEIGHBOUR[EAST], 40 + thread))
        asm.li("t0", 0xE0000000 + (thread << 24))
        asm.li("t5", 24)
        asm.label("east_loop_%d" % thread)
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 0x301)
        asm.addi("t5", "t5", -1)
        asm.bnez("t5", "east_loop_%d" % thread)
        asm.ecall()

    # review case: mixed token and word sends to a neighbour, rows and credits balance
    asm.label("mixed")
    setd("s2", 2, address(NEIGHBOUR[NORTH], 42))
    asm.li("t0", 0x90)
    asm.li("t1", 0x12345678)
    asm.li("t5", 12)
    asm.label("mixed_loop")
    asm.outt("s2", "t0")
    asm.out("s2", "t1")
    asm.addi("t0", "t0", 3)
    asm.addi("t1", "t1", 0x111)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "mixed_loop")
    asm.li("t0", END)
    asm.outct("s2", "t0")
    asm.ecall()

    # thread 3 echoes words that arrive with control tokens 0xFF between them
    asm.label("echo")
    setd("s2", 3, address(NEIGHBOUR[SOUTH], 43))
    asm.li("t5", 8)
    asm.label("echo_loop")
    asm.in_("t0", "s2")
    asm.xori("t0", "t0", 0x3C3)
    asm.out("s2", "t0")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "echo_loop")
    asm.ecall()

    # thread 4 reports the table word that the discarded write aimed at
    asm.label("table_check")
    setd("s2", 4, address(NEIGHBOUR[NORTH], 44))
    asm.li("t0", 0x3000 + 4 * 5)
    asm.lw("t1", 0, "t0")
    asm.out("s2", "t1")
    asm.ecall()

    # END on the last credit while the next message's first row is fetched
    asm.label("credit_zero")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.la("t0", "credit_zero_destinations")
    asm.slli("t1", "s1", 2)
    asm.add("t0", "t0", "t1")
    asm.lw("t2", -16, "t0")
    asm.addi("s2", "s1", CREDIT_ZERO_CHANNEL - 4)
    asm.setd("s2", "t2")
    asm.slli("t0", "s1", 24)
    asm.li("t3", END)
    for _ in range(CREDIT_ZERO_MESSAGES):
        asm.out("s2", "t0")
        asm.outct("s2", "t3")
        asm.outct("s2", "t3")
        asm.addi("t0", "t0", 0x111)
    asm.ecall()
    asm.label("credit_zero_destinations")
    for thread in range(4, 8):
        asm.word(address(NEIGHBOUR[thread % 4], CREDIT_ZERO_BASE + thread))

    # credit request cases
    def destination_registers(*endpoints):
        for register_name, (node, end) in zip(("a0", "a1"), endpoints):
            asm.li(register_name, address(node, end))

    # two SETDs close together, so that a CREDSET answers a request that is no longer the latest
    asm.label("requests")
    asm.li("s2", REQUEST_CHANNEL)
    asm.li("s3", REQUEST_MARKER)
    destination_registers(*REQUEST_PARTNERS)
    asm.li("t3", END)
    for variant in range(REQUEST_VARIANTS):
        first = "a0" if variant % 2 == 0 else "a1"
        asm.in_("t0", "s3")
        asm.setd("s2", first)
        for _ in range(variant // 2):
            asm.nop()
        asm.setd("s2", "a1")
        sweep_rows(asm, variant)
    asm.ecall()

    # CREDIT in the execute cycle of SETD
    asm.label("credit_at_setd")
    asm.li("s2", CREDIT_SETD_CHANNEL)
    asm.li("s3", CREDIT_SETD_MARKER)
    destination_registers(*CREDIT_SETD_PARTNERS)
    asm.setd("s2", "a0")
    asm.li("t3", END)
    for step in range(SWEEP_STEPS):
        asm.in_("t0", "s3")
        asm.nop()
        asm.setd("s2", "a1" if step % 2 == 0 else "a0")
        sweep_rows(asm, step)
    asm.ecall()

    # CREDSET for the first request in the execute cycle of the second SETD
    asm.label("credset_at_setd")
    asm.li("s2", CREDSET_SETD_CHANNEL)
    asm.li("s3", CREDSET_SETD_MARKER)
    destination_registers(*CREDSET_SETD_PARTNERS)
    asm.li("t3", END)
    for step in range(SWEEP_STEPS):
        asm.in_("t0", "s3")
        asm.setd("s2", "a0")
        asm.in_("t0", "s3")
        asm.nop()
        asm.setd("s2", "a1")
        sweep_rows(asm, step)
    asm.ecall()

    # CREDIT while the open-packet register is loaded
    asm.label("credit_at_load")
    asm.li("s2", CREDIT_LOAD_CHANNEL)
    asm.li("s3", CREDIT_LOAD_MARKER)
    destination_registers(CREDIT_LOAD_PARTNER)
    asm.setd("s2", "a0")
    asm.li("t0", 0x5F000000)
    asm.out("s2", "t0")
    asm.li("t3", END)
    for step in range(SWEEP_STEPS):
        asm.in_("t0", "s3")
        asm.outct("s2", "t3")
    # a data row needs both credits, so a credit lost above stops it here
    asm.out("s2", "t0")
    asm.outct("s2", "t3")
    asm.ecall()

    # SETD behind a full transmit buffer
    asm.label("setd_full")
    asm.li("s2", SETD_FULL_CHANNEL)
    destination_registers(*SETD_FULL_PARTNERS)
    asm.setd("s2", "a0")
    asm.li("t0", 0x21000000)
    for _ in range(8):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 0x101)
    asm.setd("s2", "a1")
    for _ in range(2):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 0x101)
    asm.li("t3", END)
    asm.outct("s2", "t3")
    asm.ecall()

    # a data row queued on one base credit in the table and one pending credit, on every channel end
    # that the other review cases leave free
    asm.label("pending_credit")
    asm.li("t3", END)
    for channel in PENDING_CHANNELS:
        asm.li("s2", channel)
        asm.li("t6", address(NEIGHBOUR[channel % 4], PENDING_BASE + channel))
        asm.setd("s2", "t6")
        asm.li("t0", 0x6E000000 | (channel << 16))
        asm.out("s2", "t0")
        asm.outct("s2", "t3")
    asm.li("s3", PENDING_MARKER)
    asm.in_("t1", "s3")
    for channel in PENDING_CHANNELS:
        asm.li("s2", channel)
        asm.li("t0", 0x6F000000 | (channel << 16))
        asm.out("s2", "t0")
        asm.outct("s2", "t3")
    asm.ecall()

    # before the node id exists, a packet for another channel end is dropped and one for channel end
    # 255 is taken whatever its node fields
    early = case.endpoint(NEIGHBOUR[WEST], 5, (9, 7, 255), flags=FLAG_LOADER)
    early.raw([(False, 5), (False, 5), (False, 3), (False, 0x11), (False, 0x22), (True, END)])
    send_config(early, config_commands(links=0xF))
    loader.wait_tx(early, early.rows_sent())
    loader.delay(100)

    # review case: configuration credits return by the arrival link before routes exist; the table
    # below makes the load long enough to need them many times over
    table = [((0x3000 >> 2) + index, (0x6D2B79F5 * (index + 7)) & MASK) for index in range(64)]
    starts = [(0, asm.labels["east_0"]), (2, asm.labels["mixed"]), (1, asm.labels["east_1"]),
              (3, asm.labels["echo"])]
    config_rows = initial_load(case, loader, asm, starts, extra_writes=table)
    remote(case, EAST, 40, 0, config_rows, loader, consume_delay=30)
    remote(case, EAST, 41, 1, config_rows, loader)
    remote(case, NORTH, 42, 2, config_rows, loader)

    # an unknown command discards the rest of its packet, so the write after it must not happen
    loader.wait_tx(loader, config_rows)
    loader.delay(200)
    send_config(loader, [0x07] + config_commands(writes=[((0x3000 >> 2) + 5, 0xDEADBEEF)]))
    send_config(loader, config_commands(starts=[(4, asm.labels["table_check"])]))
    remote(case, NORTH, 44, 4, loader.rows_sent(), loader)

    # a header that holds a control token is discarded with the rest of its packet
    echo = case.endpoint(NEIGHBOUR[SOUTH], 43, chip_end(3))
    echo.wait_tx(loader, config_rows)
    echo.delay(100)
    echo.raw([(False, 1), (True, 0x80), (False, 3), (False, 0x33), (False, 0x44), (True, PAUSE)])
    echo.setd()
    for index in range(8):
        echo.word(0x0BAD0000 + index * 0x1111)
        echo.control(LINE_RESET)
    case.simulate()

    table_report = case.by_key[(NEIGHBOUR[NORTH][0], NEIGHBOUR[NORTH][1], 44)]
    loader.wait_rx(table_report, 1)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(thread, asm.labels["credit_zero"]) for thread in range(4, 8)]))
    # each receiver gives back one credit after data and END, so the second END goes on a credit that
    # the channel end holds as pending credit alone
    for thread in range(4, 8):
        channel = CREDIT_ZERO_CHANNEL + thread - 4
        receiver = case.endpoint(NEIGHBOUR[thread % 4], CREDIT_ZERO_BASE + thread, chip_end(channel),
                                 consume_delay=12, flags=FLAG_HOLD_CREDIT)
        receiver.rows = 2
        receiver.wait_rx(table_report, 1)
        receiver.setd()
        for message in range(CREDIT_ZERO_MESSAGES):
            for rows, count in ((3 * message + 2, 1), (3 * message + 3, 2)):
                receiver.wait_rx(receiver, rows)
                receiver.delay(60)
                raw_tokens(receiver, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, channel, 0, False),
                                      (True, 0x10 + count, 0, False), (True, PAUSE, 0, False)])
    case.simulate()

    # The pins cannot time a token to the execute cycle, so each step's token follows its marker by
    # 2 to 9 link cycles and every other step stretches link_clk by a core period in between, which
    # moves the arrival over 16 consecutive core cycles round the cycle under test.
    last_zero = case.endpoints[-1]
    starts = [(4, "requests"), (5, "credit_at_setd"), (6, "credset_at_setd"), (7, "credit_at_load")]
    loader.wait_rx(last_zero, len(last_zero.received))
    loader.delay(200)
    send_config(loader, config_commands(starts=[(thread, asm.labels[label]) for thread, label in starts]))

    def receivers(partners, silent=()):
        made = []
        for node, end in partners:
            endpoint = case.endpoint(node, end, chip_end(partners_channel[(node, end)]),
                                     consume_delay=30, flags=FLAG_SILENT if (node, end) in silent else 0)
            endpoint.rows = 2
            made.append(endpoint)
        return made

    partners_channel = {}
    for channel, partners in ((REQUEST_CHANNEL, REQUEST_PARTNERS), (CREDIT_SETD_CHANNEL, CREDIT_SETD_PARTNERS),
                              (CREDSET_SETD_CHANNEL, CREDSET_SETD_PARTNERS), (CREDIT_LOAD_CHANNEL, (CREDIT_LOAD_PARTNER,)),
                              (SETD_FULL_CHANNEL, SETD_FULL_PARTNERS)):
        for partner in partners:
            partners_channel[partner] = channel

    request_first, request_second = receivers(REQUEST_PARTNERS)
    request_first.rows = 0
    credit_setd = receivers(CREDIT_SETD_PARTNERS)
    credset_silent, credset_partner = receivers(CREDSET_SETD_PARTNERS, silent=CREDSET_SETD_PARTNERS[:1])
    credset_silent.rows = 0
    credit_load, = receivers((CREDIT_LOAD_PARTNER,))
    credit_load.flags |= FLAG_HOLD_CREDIT
    credit_load.consume_delay = 10

    def marker_tokens(channel):
        return [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, channel, 0, False), (True, END, 0, False)]

    def sweep_tokens(marker, channel, token, step, after=()):
        gap, stretch = step >> 1, bool(step & 1)
        return marker_tokens(marker) + [(False, CHIP[0], gap, False), (False, CHIP[1], 0, False),
                                        (False, channel, 0, False), (True, token, 0, stretch)] \
            + [(True, value, 0, False) for value in after] + [(True, PAUSE, 0, False)]

    request_injector = case.endpoint(NEIGHBOUR[SOUTH], REQUEST_INJECTOR, chip_end(REQUEST_MARKER))
    setd_injector = case.endpoint(NEIGHBOUR[NORTH], CREDIT_SETD_INJECTOR, chip_end(CREDIT_SETD_MARKER))
    credset_injector = case.endpoint(NEIGHBOUR[WEST], CREDSET_SETD_INJECTOR, chip_end(CREDSET_SETD_MARKER))
    for injector in (request_injector, setd_injector, credset_injector, credit_load):
        injector.wait_tx(loader, loader.rows_sent())
        injector.delay(300)
    for variant in range(REQUEST_VARIANTS):
        if variant:
            request_injector.wait_rx(request_second, 4 * variant)
            request_injector.delay(150)
        raw_tokens(request_injector, marker_tokens(REQUEST_MARKER))
    for step in range(SWEEP_STEPS):
        if step:
            setd_injector.wait_rx(credit_setd[1], 4 * ((step + 1) // 2))
            setd_injector.wait_rx(credit_setd[0], 4 * (step // 2))
            setd_injector.delay(150)
            credset_injector.wait_rx(credset_partner, 4 * step)
            credset_injector.delay(150)
        raw_tokens(setd_injector, sweep_tokens(CREDIT_SETD_MARKER, CREDIT_SETD_CHANNEL, 0x18, step))
        # first marker: unanswered SETD, second marker: SETD under test
        raw_tokens(credset_injector, marker_tokens(CREDSET_SETD_MARKER))
        credset_injector.delay(100)
        # out-of-range CREDSET 12 with the new tag
        raw_tokens(credset_injector, sweep_tokens(CREDSET_SETD_MARKER, CREDSET_SETD_CHANNEL, 0x38, step, after=(0x2C,)))
    for step in range(SWEEP_STEPS):
        credit_load.wait_rx(credit_load, 1 + step)
        credit_load.delay(60)
        raw_tokens(credit_load, sweep_tokens(CREDIT_LOAD_MARKER, CREDIT_LOAD_CHANNEL, 0x11, step))
    for count, rows in ((1, 1 + SWEEP_STEPS), (2, 3 + SWEEP_STEPS)):
        credit_load.wait_rx(credit_load, rows)
        credit_load.delay(60)
        raw_tokens(credit_load, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False),
                                 (False, CREDIT_LOAD_CHANNEL, 0, False), (True, 0x10 + count, 0, False),
                                 (True, PAUSE, 0, False)])

    # the markers are raw packets, which the model does not route
    for channel, count in ((REQUEST_MARKER, REQUEST_VARIANTS), (CREDIT_SETD_MARKER, SWEEP_STEPS),
                           (CREDSET_SETD_MARKER, 2 * SWEEP_STEPS), (CREDIT_LOAD_MARKER, SWEEP_STEPS)):
        case.node.ends[channel].rows.extend(control_row(END) for _ in range(count))
    case.simulate()

    setd_old, setd_new = receivers(SETD_FULL_PARTNERS)
    setd_old.consume_delay = 1500
    setd_new.rows = 0
    for endpoint in (loader, setd_old, setd_new):
        endpoint.wait_rx(credit_load, 3 + SWEEP_STEPS)
        endpoint.wait_rx(credset_partner, 4 * SWEEP_STEPS)
        endpoint.delay(300)
    # Each receiver has three rows, so data and END leave one credit, which the close writes back to the
    # table. Its CREDIT then arrives with no packet open, and only after every one of them does the marker
    # let the thread queue the next data row, which needs both.
    marker = case.endpoint(NEIGHBOUR[WEST], PENDING_BASE - 1, chip_end(PENDING_MARKER))
    for channel in PENDING_CHANNELS:
        receiver = case.endpoint(NEIGHBOUR[channel % 4], PENDING_BASE + channel, chip_end(channel), consume_delay=10,
                                 flags=FLAG_HOLD_CREDIT)
        receiver.rows = 3
        for rows, count in ((2, 1), (4, 3)):
            receiver.wait_rx(receiver, rows)
            receiver.delay(60)
            raw_tokens(receiver, [(False, CHIP[0], 0, False), (False, CHIP[1], 0, False), (False, channel, 0, False),
                                  (True, 0x10 + count, 0, False), (True, PAUSE, 0, False)])
        marker.wait_rx(receiver, 2)
    marker.delay(300)
    raw_tokens(marker, marker_tokens(PENDING_MARKER))
    case.node.ends[PENDING_MARKER].rows.append(control_row(END))
    send_config(loader, config_commands(starts=[(4, asm.labels["setd_full"]), (5, asm.labels["pending_credit"])]))
    case.simulate()
    # the old destination has credit for one row, so the other seven stay queued across SETD
    setd_new.received[:0] = setd_old.received[1:]
    del setd_old.received[1:]

    case.expect_received()
    case.params["stall_limit"] = 200
    return case


CREDIT_ZERO_BASE = 50
CREDIT_ZERO_CHANNEL = 24
CREDIT_ZERO_MESSAGES = 6


SWEEP_STEPS = 16
REQUEST_CHANNEL, REQUEST_MARKER, REQUEST_INJECTOR = 28, 5, 62
REQUEST_PARTNERS = ((NEIGHBOUR[EAST], 60), (NEIGHBOUR[NORTH], 61))
REQUEST_VARIANTS = 8
CREDIT_SETD_CHANNEL, CREDIT_SETD_MARKER, CREDIT_SETD_INJECTOR = 29, 6, 65
CREDIT_SETD_PARTNERS = ((NEIGHBOUR[WEST], 63), (NEIGHBOUR[EAST], 64))
CREDSET_SETD_CHANNEL, CREDSET_SETD_MARKER, CREDSET_SETD_INJECTOR = 30, 7, 68
CREDSET_SETD_PARTNERS = ((NEIGHBOUR[SOUTH], 66), (NEIGHBOUR[WEST], 67))
CREDIT_LOAD_CHANNEL, CREDIT_LOAD_MARKER = 31, 9
CREDIT_LOAD_PARTNER = (NEIGHBOUR[EAST], 69)
SETD_FULL_CHANNEL = 22
SETD_FULL_PARTNERS = ((NEIGHBOUR[SOUTH], 70), (NEIGHBOUR[WEST], 71))
PENDING_CHANNELS = (8, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 23)
PENDING_MARKER = 10
PENDING_BASE = 80


def sweep_rows(asm, step):
    """Three data rows and END, more than a receiver of two rows can take without giving credit back."""
    asm.li("t0", 0x30000000 | (step << 16))
    for _ in range(3):
        asm.out("s2", "t0")
        asm.addi("t0", "t0", 1)
    asm.outct("s2", "t3")


# mixed row kinds on every channel end, control tokens at the configuration end, pass-through pairs

MIXED_BASE = 64
FAIR_BASE = 160
FAIR_CHANNEL = 20
FAIR_ROWS = 16
CLAIM_BASE = 192
CLAIM_CHANNEL = 24
CLAIM_ROWS = 160
CLAIM_STEPS = 16
FAIR_LOCAL_ROWS = 32
# the mixed sequence runs on the first 20 channel ends, which the sender threads share out
MIXED_ENDS = 20
THROUGH_BASE = 96
THROUGH_WORDS = 9
ROOM_END = 124
YIELD_BASE = 128
YIELD_CHANNEL = 28
YIELD_ROWS = (176, 640, 640, 640)
YIELD_STEPS = 32
YIELD_HOLD = 300
PRESETS = 0x3800


def send_config_parts(loader, parts):
    """A configuration packet whose commands are split by control tokens: lists of data tokens and ints."""
    x, y = loader.node
    parts = [[x, y, loader.end] + list(parts[0])] + list(parts[1:])
    for part in parts:
        if isinstance(part, int):
            loader.control(part)
            continue
        for position in range(0, len(part), 4):
            chunk = part[position:position + 4]
            value = 0
            for index, token in enumerate(chunk):
                value |= token << (8 * index)
            loader.word(value, len(chunk))
    loader.control(END)


def discard_packets(loader, controls):
    def write(index, value):
        return config_commands(writes=[((PRESETS >> 2) + index, value)])

    send_config_parts(loader, [write(0, 0x11111111), controls[0], write(1, 0x22222222)])
    send_config_parts(loader, [[], controls[1], write(2, 0x33333333)])
    send_config_parts(loader, [write(3, 0x44444444)[:5], controls[2], write(3, 0x44444444)[5:]])


def build_mixed():
    case = Case("mixed", timeout_us=900)
    loader = new_loader(case, WEST)
    asm = Assembler(0)

    # threads 0 to 3 each send a mixed row sequence on channel ends t, t+4, ... t+16
    asm.label("sender")
    asm.getid("s0")
    asm.andi("s4", "s0", 7)
    asm.li("s5", 5)
    asm.la("s6", "mixed_destinations")
    asm.li("s7", 0xA0001234)
    asm.label("next_end")
    asm.slli("t0", "s4", 2)
    asm.add("t0", "t0", "s6")
    asm.lw("t1", 0, "t0")
    asm.setd("s4", "t1")
    asm.addi("t2", "s4", 0x10)
    asm.outt("s4", "t2")
    asm.slli("t3", "s4", 16)
    asm.or_("t3", "t3", "s7")
    asm.out("s4", "t3")
    asm.addi("t2", "s4", 0x80)
    asm.outct("s4", "t2")
    asm.addi("t2", "s4", 0x40)
    asm.outt("s4", "t2")
    asm.addi("t2", "s4", 0x50)
    asm.outt("s4", "t2")
    asm.xori("t3", "t3", -1)
    asm.out("s4", "t3")
    asm.li("t2", 0x03)
    asm.outct("s4", "t2")
    asm.addi("t2", "s4", 0xC0)
    asm.outct("s4", "t2")
    asm.outt("s4", "s4")
    asm.li("t2", END)
    asm.outct("s4", "t2")
    asm.addi("s4", "s4", 4)
    asm.addi("s5", "s5", -1)
    asm.bnez("s5", "next_end")
    asm.ecall()

    # thread 4 reports the words that the configuration packets below aim at, on channel end 4 once
    # thread 0 is done with it
    asm.label("report")
    asm.li("s2", 4)
    asm.li("t0", PRESETS)
    asm.li("t5", 4)
    asm.label("report_loop")
    asm.lw("t1", 0, "t0")
    asm.out("s2", "t1")
    asm.addi("t0", "t0", 4)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "report_loop")
    asm.ecall()

    # thread 5 fills channel end 8 and waits for room, then marks the wake on channel end 9
    asm.label("room")
    asm.li("s2", 9)
    asm.li("t6", address(NEIGHBOUR[EAST], ROOM_END + 1))
    asm.setd("s2", "t6")
    asm.li("s3", 8)
    asm.li("t6", address(NEIGHBOUR[NORTH], ROOM_END))
    asm.setd("s3", "t6")
    asm.li("t0", 0x0F000000)
    asm.li("t5", 9)
    asm.label("room_fill")
    asm.out("s3", "t0")
    asm.addi("t0", "t0", 0x111)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "room_fill")
    asm.li("t0", 0xAA)
    asm.outt("s2", "t0")
    asm.ecall()

    # fairness streams, unrolled to keep rows queued
    for output in range(4):
        asm.label("fair_%d" % output)
        asm.li("s2", FAIR_CHANNEL + output)
        asm.li("t6", address(NEIGHBOUR[output], FAIR_BASE + 16 + output))
        asm.setd("s2", "t6")
        asm.li("t0", 0xF0000000 | (output << 24))
        for _ in range(FAIR_LOCAL_ROWS):
            asm.out("s2", "t0")
            asm.addi("t0", "t0", 1)
        asm.ecall()

    # thread 7 streams to each link output in turn while link packets arrive round it
    for output in range(4):
        asm.label("claim_%d" % output)
        asm.li("s2", CLAIM_CHANNEL + output)
        asm.li("t6", address(NEIGHBOUR[output], CLAIM_BASE + output))
        asm.setd("s2", "t6")
        asm.li("t0", 0xC1000000 | (output << 20))
        asm.li("t5", CLAIM_ROWS // 8)
        asm.label("claim_loop_%d" % output)
        for _ in range(8):
            asm.out("s2", "t0")
            asm.addi("t0", "t0", 1)
        asm.addi("t5", "t5", -1)
        asm.bnez("t5", "claim_loop_%d" % output)
        asm.ecall()

    # yield streams, one per link output
    for output in range(4):
        asm.label("yield_%d" % output)
        asm.li("s2", YIELD_CHANNEL + output)
        asm.li("t6", address(NEIGHBOUR[output], YIELD_BASE + output))
        asm.setd("s2", "t6")
        asm.li("t0", 0xD0000000 | (output << 24))
        asm.li("t5", YIELD_ROWS[output] // 8)
        asm.label("yield_loop_%d" % output)
        for _ in range(8):
            asm.out("s2", "t0")
            asm.addi("t0", "t0", 1)
        asm.addi("t5", "t5", -1)
        asm.bnez("t5", "yield_loop_%d" % output)
        asm.ecall()

    asm.label("mixed_destinations")
    for end in range(MIXED_ENDS):
        asm.word(address(NEIGHBOUR[end % 4], MIXED_BASE + end))
    check_program_size(asm, PRESETS)

    presets = [((PRESETS >> 2) + index, 0x5E000000 + index) for index in range(4)]
    config_rows = initial_load(case, loader, asm, [(thread, asm.labels["sender"]) for thread in range(4)],
                               extra_writes=presets)
    mixed = [remote(case, end % 4, MIXED_BASE + end, end, config_rows, loader) for end in range(MIXED_ENDS)]

    # a reserved control token discards the rest of its configuration packet and takes no row,
    # while the commands before it have taken effect
    loader.delay(200)
    discard_packets(loader, (0x40, 0x00, 0x7F))
    for endpoint in mixed:
        loader.wait_rx(endpoint, 9)
    send_config(loader, config_commands(starts=[(4, asm.labels["report"])]))

    # pass-through pairs for every ordered pair of links, one pair at a time, so that each output
    # takes packets from one input back to back
    previous = None
    for source in range(4):
        for target in range(4):
            if source == target:
                continue
            end = THROUGH_BASE + 4 * source + target
            sender = case.endpoint(NEIGHBOUR[source], end, NEIGHBOUR[target] + (end,))
            receiver = case.endpoint(NEIGHBOUR[target], end, NEIGHBOUR[source] + (end,))
            for endpoint in (sender, receiver):
                endpoint.wait_tx(loader, config_rows)
                endpoint.delay(100)
                endpoint.setd()
            if previous is not None:
                sender.wait_rx(previous, THROUGH_WORDS)
            # 0xFF is never passed on
            for index in range(THROUGH_WORDS):
                sender.word((end << 24) | (index * 0x010305))
                if index == 2:
                    sender.control(LINE_RESET)
            previous = receiver

    # a thread that waits for transmit room must wake when the first row of a packet leaves, even while
    # that packet stays open: north gets link credit for the credit request and one token more, and the
    # rest only after the wake has shown on the east link
    script = case.script()
    for endpoint in mixed:
        script.wait_rx(endpoint, 9)
    for endpoint in (script, loader):
        endpoint.wait_rx(previous, THROUGH_WORDS)
        endpoint.wait_rx(mixed[4], 13)
    script.action(TX_GRANTS, NORTH, 0)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(5, asm.labels["room"])]))
    room = case.endpoint(NEIGHBOUR[NORTH], ROOM_END, chip_end(8))
    mark = case.endpoint(NEIGHBOUR[EAST], ROOM_END + 1, chip_end(9))
    script.delay(1500)
    script.action(TX_GRANTS, NORTH, 5)
    script.wait_rx(mark, 1)
    script.action(TX_GRANTS, NORTH, 0xFFFF)
    for endpoint in (room, mark):
        endpoint.wait_rx(mark, 1)
        endpoint.setd()

    # fairness: each link output in turn, fed by the other three link inputs and local in
    # the local stream starts first, because the loader's START can queue behind a contending input
    previous = [room, mark]
    for output in range(4):
        local = case.endpoint(NEIGHBOUR[output], FAIR_BASE + 16 + output, chip_end(FAIR_CHANNEL + output),
                              flags=FLAG_FAIR)
        for other in previous:
            loader.wait_rx(other, len(other.received) if other.received else 1)
            local.wait_rx(other, len(other.received) if other.received else 1)
        send_config(loader, config_commands(starts=[(6, asm.labels["fair_%d" % output])]))
        local.setd()
        receivers = []
        for source in range(4):
            if source == output:
                continue
            end = FAIR_BASE + 4 * output + source
            sender = case.endpoint(NEIGHBOUR[source], end, NEIGHBOUR[output] + (end,))
            receiver = case.endpoint(NEIGHBOUR[output], end, NEIGHBOUR[source] + (end,), flags=FLAG_FAIR)
            for endpoint in (sender, receiver):
                for other in previous:
                    endpoint.wait_rx(other, len(other.received) if other.received else 1)
                endpoint.wait_rx(local, 1)
                endpoint.setd()
            for index in range(FAIR_ROWS):
                sender.word((end << 24) | (index * 0x00010307))
            receivers.append(receiver)
        case.simulate()
        previous = receivers + [local]

    # Local in wins a link output through its arbiter only when no link header waits, which leaves
    # the arbiter with no input above the winner. A packet from one link holds the output while the
    # local stream claims it, and two other links send headers for it a little after that packet;
    # the delay is swept so that both wait together once local in yields, and only one may win.
    for output in range(4):
        inputs = [link for link in range(4) if link != output]
        holder, contenders = inputs[1], (inputs[0], inputs[2])
        stream = case.endpoint(NEIGHBOUR[output], CLAIM_BASE + output, chip_end(CLAIM_CHANNEL + output))
        for other in previous:
            loader.wait_rx(other, len(other.received) if other.received else 1)
            stream.wait_rx(other, len(other.received) if other.received else 1)
        send_config(loader, config_commands(starts=[(7, asm.labels["claim_%d" % output])]))
        stream.setd()

        def sink(link, end):
            return case.endpoint(NEIGHBOUR[link], end, NEIGHBOUR[output] + (end,))

        def tokens(link, end, count, gap=0):
            node = NEIGHBOUR[link]
            return [(False, node[0], gap, False), (False, node[1], 0, False), (False, end, 0, False)] \
                + [(True, 0x11, 0, False)] * count + [(True, PAUSE, 0, False)]

        held = sink(output, CLAIM_BASE + 8 + output)
        sources = {}
        for link in inputs:
            sources[link] = case.endpoint(NEIGHBOUR[link], CLAIM_BASE + 12 + 4 * output + link, chip_end(CLAIM_CHANNEL))
        targets = {link: sink(output, CLAIM_BASE + 28 + 4 * output + link) for link in contenders}
        detours = {contenders[0]: contenders[1], contenders[1]: contenders[0]}
        decoys = {link: sink(detours[link], CLAIM_BASE + 44 + 4 * output + link) for link in contenders}
        for step in range(CLAIM_STEPS):
            for link, source in sources.items():
                source.wait_rx(stream, 8 + 6 * step)
                if link == holder:
                    raw_tokens(source, tokens(output, held.end, 8))
                else:
                    raw_tokens(source, tokens(detours[link], decoys[link].end, 6 + 2 * (step // 8))
                               + tokens(output, targets[link].end, 1, gap=step % 8))
        case.simulate()
        previous = [stream]

    # Link headers for N arrive while local packets hold it. Grants on N are held from a row count at the
    # N stream's sink, to keep the transmit FIFO full while the armed header waits. The streams to E, S
    # and W keep other open-packet registers busy, so packets to N are held in each of the four.
    sinks = [case.endpoint(NEIGHBOUR[output], YIELD_BASE + output, chip_end(YIELD_CHANNEL + output))
             for output in range(4)]
    senders = []
    for source in (EAST, SOUTH, WEST):
        end = YIELD_BASE + 8 + source
        sender = case.endpoint(NEIGHBOUR[source], end, NEIGHBOUR[NORTH] + (end,))
        receiver = case.endpoint(NEIGHBOUR[NORTH], end, NEIGHBOUR[source] + (end,))
        for endpoint in (sender, receiver):
            for other in previous:
                endpoint.wait_rx(other, len(other.received))
            endpoint.setd()
        senders.append(sender)
    for other in previous:
        loader.wait_rx(other, len(other.received))
    send_config(loader, config_commands(starts=[(output, asm.labels["yield_%d" % output]) for output in range(4)]))
    script = case.script()
    for sink in sinks:
        for other in previous:
            sink.wait_rx(other, len(other.received))
        sink.setd()

    # one armed header per step
    for step in range(YIELD_STEPS):
        rows = 8 + 5 * step
        sender = senders[step % len(senders)]
        script.wait_rx(sinks[0], rows)
        script.action(TX_GRANTS, NORTH, step % 4)
        sender.wait_rx(sinks[0], rows)
        sender.action(TX_CHECK, 3, 0)
        sender.word((sender.end << 24) | step)
        script.delay(YIELD_HOLD)
        script.action(TX_GRANTS, NORTH, 0xFFFF)

    case.simulate()
    case.expect_received()
    # at most 2 grants outstanding on north
    case.params["grant_limit"] = 1 << (4 * NORTH)
    return case


# application control tokens at the configuration end

LOCAL_START_THREADS = (2, 3, 4)
LOCAL_START_GAP = 1
PATCH_WORD = 0x22200293

def build_control():
    case = Case("control", timeout_us=700)
    loader = new_loader(case, WEST)
    asm = Assembler(0)
    asm.label("report")
    asm.li("s2", 0)
    asm.li("t6", address(NEIGHBOUR[NORTH], 0))
    asm.setd("s2", "t6")
    asm.li("t0", PRESETS)
    asm.li("t5", 4)
    asm.label("report_loop")
    asm.lw("t1", 0, "t0")
    asm.out("s2", "t1")
    asm.addi("t0", "t0", 4)
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "report_loop")
    asm.ecall()

    # spinning START targets
    asm.label("spin")
    asm.li("t5", 200)
    asm.label("spin_loop")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "spin_loop")
    asm.ecall()
    asm.label("started")
    asm.getid("s0")
    asm.andi("s1", "s0", 7)
    asm.addi("s2", "s1", 8)
    asm.li("t6", address(NEIGHBOUR[NORTH], 8))
    asm.add("t6", "t6", "s2")
    asm.setd("s2", "t6")
    asm.li("t0", 0x57A27000)
    asm.add("t0", "t0", "s1")
    asm.out("s2", "t0")
    asm.ecall()

    # START on a waiting thread; the row it waited for arrives while the new code runs
    asm.label("parked")
    asm.li("s2", 14)
    asm.li("s3", 15)
    asm.li("t6", address(NEIGHBOUR[EAST], 40))
    asm.setd("s2", "t6")
    asm.li("t6", address(NEIGHBOUR[EAST], 41))
    asm.setd("s3", "t6")
    asm.in_("t0", "s3")
    asm.ecall()
    asm.label("moved")
    asm.li("t5", 60)
    asm.li("t0", 0)
    asm.label("moved_loop")
    asm.add("t0", "t0", "t5")
    asm.slli("t1", "t0", 1)
    asm.xor("t0", "t0", "t1")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "moved_loop")
    asm.out("s2", "t0")
    asm.in_("t1", "s3")
    asm.out("s2", "t1")
    asm.ecall()

    # write and START in one local packet; the first packet spends all credit, so the second one's
    # rows queue and then leave back to back after the second SETD
    asm.label("patched")
    asm.addi("t0", "zero", 0x111)
    asm.li("s2", 21)
    asm.li("t6", address(NEIGHBOUR[EAST], 42))
    asm.setd("s2", "t6")
    asm.out("s2", "t0")
    asm.ecall()
    asm.label("patcher")
    asm.li("s2", 20)
    asm.li("t6", address(CHIP, 255))
    asm.setd("s2", "t6")
    reply = list(NEIGHBOUR[EAST]) + [43]
    filler = reply + [0x03, 0x0F] * 12 + [0x03]
    patch = reply + [0x04, (asm.labels["patched"] >> 10) & 0xF, (asm.labels["patched"] >> 2) & 0xFF]
    patch += [(PATCH_WORD >> (8 * index)) & 0xFF for index in range(4)]
    patch += [0x05, 7, (asm.labels["patched"] >> 8) & 0x3F, asm.labels["patched"] & 0xFF, 0x03, 0x0F]
    for index, tokens in enumerate((filler, patch)):
        assert len(tokens) % 4 == 0
        for position in range(0, len(tokens), 4):
            asm.li("t0", sum(token << (8 * place) for place, token in enumerate(tokens[position:position + 4])))
            asm.out("s2", "t0")
        if index == 1:
            asm.setd("s2", "t6")
        asm.li("t0", END)
        asm.outct("s2", "t0")
    asm.ecall()

    # local loader, one START per row and two instructions between rows
    asm.label("local_loader")
    asm.li("s2", 1)
    asm.li("t6", address(CHIP, 255))
    asm.setd("s2", "t6")
    tokens = [CHIP[0], CHIP[1], 1]
    pc = asm.labels["started"]
    for thread in LOCAL_START_THREADS:
        tokens += [0x05, thread, (pc >> 8) & 0x3F, pc & 0xFF]
    for index in range(0, len(tokens), 4):
        row = tokens[index:index + 4]
        asm.li("t0", sum(token << (8 * position) for position, token in enumerate(row)))
        if len(row) == 4:
            asm.out("s2", "t0")
        else:
            asm.outt("s2", "t0")
            for token in row[1:]:
                asm.li("t0", token)
                asm.outt("s2", "t0")
        for _ in range(LOCAL_START_GAP):
            asm.nop()
    asm.li("t0", END)
    asm.outct("s2", "t0")
    asm.ecall()

    # START on a thread that waits on one channel end, then waits on another in its new code
    asm.label("waiter")
    for register_name, channel, end in (("s2", WAITER_REPORT, 44), ("s3", WAITER_OLD, 45), ("s4", WAITER_NEW, 46)):
        asm.li(register_name, channel)
        asm.li("t6", address(NEIGHBOUR[SOUTH], end))
        asm.setd(register_name, "t6")
    asm.in_("t0", "s3")
    asm.ecall()
    asm.label("rewaited")
    asm.li("t5", 40)
    asm.li("t0", 0)
    asm.label("rewaited_loop")
    asm.add("t0", "t0", "t5")
    asm.slli("t1", "t0", 3)
    asm.xor("t0", "t0", "t1")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "rewaited_loop")
    asm.out("s2", "t0")
    asm.in_("t1", "s4")
    asm.out("s2", "t1")
    asm.in_("t2", "s3")
    asm.out("s2", "t2")
    asm.ecall()

    # END alone on the credit of a CREDSET that arrived with no packet open
    for index, (link, end) in enumerate(CREDSET_END_PARTNERS):
        asm.label("credset_end_%d" % index)
        asm.li("s2", CREDSET_END_CHANNEL + index)
        asm.li("t6", address(NEIGHBOUR[link], end))
        asm.setd("s2", "t6")
        asm.li("t5", 150)
        asm.label("credset_end_wait_%d" % index)
        asm.addi("t5", "t5", -1)
        asm.bnez("t5", "credset_end_wait_%d" % index)
        asm.li("t0", END)
        asm.outct("s2", "t0")
        asm.ecall()

    # a running thread whose START delays the memory write queued behind it
    asm.label("racer_spin")
    asm.li("t5", 300)
    asm.label("racer_spin_loop")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "racer_spin_loop")
    asm.ecall()
    asm.label("racer_setup")
    asm.li("s2", RACER_REPORT)
    asm.li("t6", address(NEIGHBOUR[NORTH], RACER_REPORT_END))
    asm.setd("s2", "t6")
    asm.ecall()
    asm.label("racer_target")
    asm.addi("t0", "zero", 0x0AB)
    asm.out("s2", "t0")
    asm.ecall()

    # Each step's reply address goes out on the credit left over, and the rest of the packet waits in the
    # transmit rows until the bench sends CREDIT 8. The four rows then leave as one local packet, so the
    # second START follows the write by four tokens. The last token is an unknown command, which ends
    # the parse harmlessly.
    asm.label("racer_loader")
    asm.li("s2", RACER_LOADER)
    asm.li("t6", address(CHIP, 255))
    asm.setd("s2", "t6")
    asm.li("s3", RACER_MARKER)
    asm.li("t6", address(NEIGHBOUR[NORTH], RACER_MARKER_END))
    asm.setd("s3", "t6")
    reply = list(NEIGHBOUR[EAST]) + [RACER_SINK_END]

    def racer_reply():
        for token in reply:
            asm.li("t0", token)
            asm.outt("s2", "t0")

    # the empty packet leaves four of the eight credits
    racer_reply()
    asm.li("t3", END)
    asm.outct("s2", "t3")
    target_word = asm.labels["racer_target"] >> 2
    for step in range(RACER_STEPS):
        racer_reply()
        tokens = [0x05, RACER_SPINNER, (asm.labels["racer_spin"] >> 8) & 0x3F, asm.labels["racer_spin"] & 0xFF]
        tokens += [0x04, (target_word >> 8) & 0xF, target_word & 0xFF]
        word = encode_i(0x13, 0, register("t0"), 0, racer_value(step))
        tokens += [(word >> (8 * place)) & 0xFF for place in range(4)]
        tokens += [0x05, RACER_TARGET, (asm.labels["racer_target"] >> 8) & 0x3F, asm.labels["racer_target"] & 0xFF, 0x00]
        for position in range(0, len(tokens), 4):
            asm.li("t0", sum(token << (8 * place) for place, token in enumerate(tokens[position:position + 4])))
            asm.out("s2", "t0")
        asm.outct("s2", "t3")
        asm.li("t0", step)
        asm.out("s3", "t0")
    asm.ecall()

    # START on a thread that waits in IN, with the row it waits for arriving around the same cycle; an IN that
    # took the row before the START leaves it in t0, which the new code reports instead of reading again
    asm.label("row_race_setup")
    for register_name, channel, (link, end) in (("s2", ROW_RACE_REPORT, ROW_RACE_REPORT_END),
                                                ("s3", ROW_RACE_CHANNEL, ROW_RACE_SENDER_END)):
        asm.li(register_name, channel)
        asm.li("t6", address(NEIGHBOUR[link], end))
        asm.setd(register_name, "t6")
    asm.li("s4", 0)
    asm.li("s5", ROW_RACE_STEPS)
    asm.label("row_race_wait")
    asm.out("s2", "s4")
    asm.li("t0", ROW_RACE_EMPTY)
    asm.in_("t0", "s3")
    asm.ecall()
    asm.label("row_race_restart")
    asm.li("t1", ROW_RACE_EMPTY)
    asm.bne("t0", "t1", "row_race_report")
    asm.in_("t0", "s3")
    asm.label("row_race_report")
    asm.out("s2", "t0")
    asm.addi("s4", "s4", 1)
    asm.bne("s4", "s5", "row_race_wait")
    asm.ecall()

    # START targets of the queued pairs
    asm.label("pair_spin")
    asm.li("t5", PAIR_SPIN)
    asm.label("pair_spin_loop")
    asm.addi("t5", "t5", -1)
    asm.bnez("t5", "pair_spin_loop")
    asm.ecall()
    for step in range(len(PAIR_LAYOUTS)):
        for name, channel in (("a", PAIR_REPORT_A), ("b", PAIR_REPORT_B)):
            asm.label("pair_%s_%d" % (name, step))
            asm.li("t6", channel)
            asm.li("t0", pair_value(name, step))
            asm.out("t6", "t0")
            asm.ecall()

    # The loader's rows wait for credit and leave back to back after its SETD. The first START puts its
    # thread in a known phase, and the next one to that thread waits for the instruction in flight. The eight
    # layouts place it at every phase of that thread's eight-cycle issue, so in some of them the START that
    # follows waits in the queue's second entry.
    asm.label("pair_setup")
    for register_name, channel, end in (("s3", PAIR_REPORT_A, PAIR_REPORT_A_END),
                                        ("s4", PAIR_REPORT_B, PAIR_REPORT_B_END)):
        asm.li(register_name, channel)
        asm.li("t6", address(NEIGHBOUR[NORTH], end))
        asm.setd(register_name, "t6")
    asm.li("s2", PAIR_LOADER)
    asm.li("t6", address(CHIP, 255))
    asm.setd("s2", "t6")
    pair_reply = list(NEIGHBOUR[EAST]) + [PAIR_SINK_END]

    def pair_rows(tokens, short_row):
        position = 0
        for row in range(7):
            size = 1 if row == short_row else 4
            chunk = tokens[position:position + size]
            position += size
            asm.li("t0", sum(token << (8 * place) for place, token in enumerate(chunk)))
            if size == 1:
                asm.outt("s2", "t0")
            else:
                asm.out("s2", "t0")
        assert position == len(tokens)
        asm.li("t0", END)
        asm.outct("s2", "t0")

    # eight rows spend the eight credits of the SETD
    pair_rows(pair_reply + [0x03, 0x0F] * 11, 0)
    asm.li("t0", pair_value("b", -1))
    asm.out("s4", "t0")
    asm.ecall()
    for step, (between, short_row) in enumerate(PAIR_LAYOUTS):
        asm.label("pair_step_%d" % step)
        tokens = pair_reply + pair_start(PAIR_TARGET_A, asm.labels["pair_spin"]) + [0x03, 0x0F] * between
        tokens += pair_start(PAIR_TARGET_A, asm.labels["pair_a_%d" % step])
        tokens += pair_start(PAIR_TARGET_B, asm.labels["pair_b_%d" % step]) + [0x03, 0x0F] * (5 - between)
        pair_rows(tokens, short_row)
        asm.li("t6", address(CHIP, 255))
        asm.setd("s2", "t6")
        asm.ecall()

    # each takes a row of its own, so the configuration end owes its sender a credit for it
    presets = [((PRESETS >> 2) + index, 0x5E000000 + index) for index in range(4)]
    config_rows = initial_load(case, loader, asm, [], extra_writes=presets)
    discard_packets(loader, (0x80, 0xFE, 0x9C))
    send_config(loader, config_commands(starts=[(0, asm.labels["report"])]))
    remote(case, NORTH, 0, 0, config_rows, loader)
    case.simulate()

    starts = [(thread, asm.labels["spin"]) for thread in LOCAL_START_THREADS] + [(1, asm.labels["local_loader"])]
    send_config(loader, config_commands(starts=starts))
    markers = [case.endpoint(NEIGHBOUR[NORTH], 16 + thread, chip_end(8 + thread)) for thread in LOCAL_START_THREADS]
    case.simulate()

    # loaders must not overlap
    for marker in markers:
        loader.wait_rx(marker, 1)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(5, asm.labels["parked"])]))
    report = case.endpoint(NEIGHBOUR[EAST], 40, chip_end(14))
    waited = case.endpoint(NEIGHBOUR[EAST], 41, chip_end(15))
    waited.wait_tx(loader, loader.rows_sent())
    waited.delay(100)
    waited.setd()
    case.simulate()
    loader.delay(300)
    send_config(loader, config_commands(starts=[(5, asm.labels["moved"])]))
    waited.wait_tx(loader, loader.rows_sent())
    waited.delay(60)
    waited.word(0x3A17ED00)
    case.simulate()

    loader.wait_rx(report, 2)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(6, asm.labels["patcher"])]))
    patched = case.endpoint(NEIGHBOUR[EAST], 42, chip_end(21))
    case.endpoint(NEIGHBOUR[EAST], 43, chip_end(20))
    case.simulate()

    # the restarted thread must run its new code, wait on the new channel end and keep the old row for later
    loader.wait_rx(patched, 1)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(WAITER_THREAD, asm.labels["waiter"])]))
    waiter_report = case.endpoint(NEIGHBOUR[SOUTH], 44, chip_end(WAITER_REPORT))
    old_end = case.endpoint(NEIGHBOUR[SOUTH], 45, chip_end(WAITER_OLD))
    new_end = case.endpoint(NEIGHBOUR[SOUTH], 46, chip_end(WAITER_NEW))
    for endpoint in (old_end, new_end):
        endpoint.wait_tx(loader, loader.rows_sent())
        endpoint.delay(100)
        endpoint.setd()
    case.simulate()
    loader.wait_tx(loader, loader.rows_sent())
    loader.delay(400)
    send_config(loader, config_commands(starts=[(WAITER_THREAD, asm.labels["rewaited"])]))
    old_end.wait_tx(loader, loader.rows_sent())
    old_end.delay(60)
    old_end.word(0x01D0AB1E)
    new_end.wait_rx(waiter_report, 1)
    new_end.delay(200)
    new_end.word(0x0E11A1ED)
    case.simulate()

    # receivers of one row answer CREDREQ with CREDSET 1
    loader.wait_rx(waiter_report, 3)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(CREDSET_END_THREADS[index], asm.labels["credset_end_%d" % index])
                                                for index in range(len(CREDSET_END_PARTNERS))]))
    credset_ends = []
    for index, (link, end) in enumerate(CREDSET_END_PARTNERS):
        receiver = case.endpoint(NEIGHBOUR[link], end, chip_end(CREDSET_END_CHANNEL + index))
        receiver.rows = 1
        credset_ends.append(receiver)
    case.simulate()

    # the bench's CREDIT releases each step, swept over 16 core cycles as in the review sweeps
    for receiver in credset_ends:
        loader.wait_rx(receiver, 1)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(RACER_TARGET, asm.labels["racer_setup"]),
                                                (RACER_SPINNER, asm.labels["racer_spin"])]))
    loader.delay(400)
    send_config(loader, config_commands(starts=[(RACER_THREAD, asm.labels["racer_loader"])]))
    racer_report = case.endpoint(NEIGHBOUR[NORTH], RACER_REPORT_END, chip_end(RACER_REPORT))
    marker = case.endpoint(NEIGHBOUR[NORTH], RACER_MARKER_END, chip_end(RACER_MARKER))
    case.endpoint(NEIGHBOUR[EAST], RACER_SINK_END, chip_end(RACER_LOADER))
    injector = case.endpoint(NEIGHBOUR[WEST], RACER_INJECTOR_END, chip_end(RACER_REPORT))
    for step in range(RACER_STEPS):
        injector.wait_rx(marker, step + 1)
        injector.delay(100)
        raw_tokens(injector, [(False, CHIP[0], step >> 1, False), (False, CHIP[1], 0, False),
                              (False, RACER_LOADER, 0, False), (True, 0x18, 0, step & 1), (True, PAUSE, 0, False)])
    case.simulate()
    assert [row.value() for row in racer_report.received] == [racer_value(step) for step in range(RACER_STEPS)]

    # Each step's marker releases a START for the waiting thread on link W and its row on link E in the same
    # link cycle. Without gaps the row completes three tokens ahead of the START's last token, and every second
    # step holds the row back by one more link cycle, so it passes the START cycle about halfway. On odd steps a
    # packet for channel end 100, which the chip drops, arrives on link N beside the row, so their tokens meet
    # at local out and move the row by a core cycle. The model takes the START first, which gives the same
    # reports whichever way the bench's timing falls.
    loader.wait_rx(racer_report, RACER_STEPS)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(ROW_RACE_THREAD, asm.labels["row_race_setup"])]))
    row_race_report = case.endpoint(NEIGHBOUR[ROW_RACE_REPORT_END[0]], ROW_RACE_REPORT_END[1],
                                    chip_end(ROW_RACE_REPORT))
    row_sender = case.endpoint(NEIGHBOUR[ROW_RACE_SENDER_END[0]], ROW_RACE_SENDER_END[1], chip_end(ROW_RACE_CHANNEL))
    starter = case.endpoint(NEIGHBOUR[ROW_RACE_STARTER_END[0]], ROW_RACE_STARTER_END[1], chip_end(255))
    crowd = case.endpoint(NEIGHBOUR[NORTH], 56, chip_end(ROW_RACE_DROPPED))
    restart = asm.labels["row_race_restart"]
    start_packet = list(chip_end(255)) + list(starter.key) + [0x05, ROW_RACE_THREAD, (restart >> 8) & 0x3F,
                                                              restart & 0xFF]
    for step in range(ROW_RACE_STEPS):
        starter.wait_rx(row_race_report, 2 * step + 1)
        raw_tokens(starter, [(False, token, 0, False) for token in start_packet] + [(True, END, 0, False)])
        row_sender.wait_rx(row_race_report, 2 * step + 1)
        value = row_race_value(step)
        tokens = list(chip_end(ROW_RACE_CHANNEL)) + [(value >> (8 * place)) & 0xFF for place in range(4)]
        gaps = [min(7, max(0, (step >> 1) - 7 * index)) for index in range(len(tokens))]
        raw_tokens(row_sender, [(False, token, gap, False) for token, gap in zip(tokens, gaps)]
                   + [(True, PAUSE, 0, False)])
        if step & 1:
            crowd.wait_rx(row_race_report, 2 * step + 1)
            dropped = list(chip_end(ROW_RACE_DROPPED)) + [step] * 5
            raw_tokens(crowd, [(False, token, gap, False) for token, gap in zip(dropped, gaps)]
                       + [(True, PAUSE, 0, False)])
        case.simulate()
        thread = case.node.threads[ROW_RACE_THREAD]
        thread.pc = restart
        thread.running = True
        case.node.ends[ROW_RACE_CHANNEL].rows.append(data_row(value))
    case.simulate()
    assert [row.value() for row in row_race_report.received] == [
        value for step in range(ROW_RACE_STEPS) for value in (step, row_race_value(step))]

    # two STARTs back to back from a thread of this node, one step at a time
    loader.wait_rx(row_race_report, 2 * ROW_RACE_STEPS)
    loader.delay(200)
    send_config(loader, config_commands(starts=[(PAIR_LOADER_THREAD, asm.labels["pair_setup"])]))
    pair_report_a = case.endpoint(NEIGHBOUR[NORTH], PAIR_REPORT_A_END, chip_end(PAIR_REPORT_A))
    pair_report_b = case.endpoint(NEIGHBOUR[NORTH], PAIR_REPORT_B_END, chip_end(PAIR_REPORT_B))
    case.endpoint(NEIGHBOUR[EAST], PAIR_SINK_END, chip_end(PAIR_LOADER))
    case.simulate()
    for step in range(len(PAIR_LAYOUTS)):
        loader.wait_rx(pair_report_b, step + 1)
        loader.delay(100)
        send_config(loader, config_commands(starts=[(PAIR_LOADER_THREAD, asm.labels["pair_step_%d" % step])]))
        case.simulate()
    assert [row.value() for row in pair_report_a.received] == [pair_value("a", step) for step in range(len(PAIR_LAYOUTS))]
    assert [row.value() for row in pair_report_b.received] == [pair_value("b", step)
                                                               for step in range(-1, len(PAIR_LAYOUTS))]
    case.expect_received()
    return case


WAITER_THREAD = 0
WAITER_REPORT, WAITER_OLD, WAITER_NEW = 16, 17, 18
CREDSET_END_CHANNEL = 22
CREDSET_END_THREADS = (2, 3)
CREDSET_END_PARTNERS = ((NORTH, 47), (EAST, 48))
RACER_STEPS = 16
RACER_THREAD, RACER_SPINNER, RACER_TARGET = 6, 5, 4
RACER_LOADER, RACER_MARKER, RACER_REPORT = 24, 25, 26
RACER_MARKER_END, RACER_REPORT_END, RACER_SINK_END, RACER_INJECTOR_END = 49, 50, 51, 52


def racer_value(step):
    return 0x100 + 0x11 * step


ROW_RACE_THREAD = 7
ROW_RACE_REPORT, ROW_RACE_CHANNEL = 27, 28
ROW_RACE_REPORT_END, ROW_RACE_SENDER_END, ROW_RACE_STARTER_END = (SOUTH, 53), (EAST, 54), (WEST, 55)
ROW_RACE_STEPS = 32
ROW_RACE_EMPTY = 0xFFFFFFFF
ROW_RACE_DROPPED = 100


def row_race_value(step):
    return 0x3A170000 + step


PAIR_LOADER_THREAD, PAIR_TARGET_A, PAIR_TARGET_B = 1, 2, 3
PAIR_LOADER, PAIR_REPORT_A, PAIR_REPORT_B = 29, 30, 31
PAIR_REPORT_A_END, PAIR_REPORT_B_END, PAIR_SINK_END = 57, 58, 59
PAIR_SPIN = 30
# SET_LINKS commands between the two STARTs to thread A, and the row that holds one token
PAIR_LAYOUTS = ((2, 1), (2, 0), (3, 1), (3, 0), (4, 4), (4, 1), (4, 0), (5, 0))


def pair_value(name, step):
    return (0x5A000000 if name == "a" else 0x5B000000) + (step & 0xFF)


def pair_start(thread, pc):
    return [0x05, thread, (pc >> 8) & 0x3F, pc & 0xFF]


# a header granted a free output in the core cycle before its input link goes down

# an expected ABORT that the cut may or may not send, depending on where it falls
RX_MAY_ABORT = 8
GRANT_CUT_BASE = 110
# Each pass moves the input reset against the grant in steps of 2 ns, so that the loss falls in every core
# cycle of the window at some pass. Whole link cycles are counted from the start of the long packet, which
# fixes the grant, and the rest is a stretch of link_clk after that packet's PAUSE has reached the input
# buffer and before the reset is seen. With the RTL of ECO 2 and a link phase of 3.1 ns, steps 136 to 140
# put the loss in the cycle after the grant. The sweep runs eight core cycles ahead of that and seven after
# it, from a cut of the waiting header to a complete packet on the granted output.
GRANT_CUT_STEP_PS = 2000
GRANT_CUT_STEPS_PER_LINK_CYCLE = 10
GRANT_CUT_OFFSETS = range(96, 176)
GRANT_CUT_RESET_AT = 60
GRANT_CUT_STRETCH_AT = 72
GRANT_CUT_LONG_TOKENS = 12
GRANT_CUT_TAIL_TOKENS = 8
GRANT_CUT_RESET = 10


def grant_cut_sequence(case, base, offsets, loader_end=0, resets_before=0, reset_at_end=False, phase_ps=0):
    """Append the sweep to a case with its own configuration of the node, and return its chip resets."""
    case.timeout_us += 5 * len(offsets)
    loader = new_loader(case, NORTH, loader_end)

    # link S carries the long packet to link N and a marker after each pass; link W sends the header
    # that waits for N, the one for E that is granted next and a long packet behind them
    sender = case.endpoint(NEIGHBOUR[SOUTH], base, NEIGHBOUR[NORTH] + (base,))
    reader = case.endpoint(NEIGHBOUR[NORTH], base, NEIGHBOUR[SOUTH] + (base,))
    long_sink = case.endpoint(NEIGHBOUR[NORTH], base + 1, NEIGHBOUR[SOUTH] + (base + 1,))
    waiting_sink = case.endpoint(NEIGHBOUR[NORTH], base + 2, NEIGHBOUR[WEST] + (base + 2,))
    granted_sink = case.endpoint(NEIGHBOUR[EAST], base + 3, NEIGHBOUR[WEST] + (base + 3,))
    # the source's own destination is left unused, so the bench does not count its raw CREDITs as returned credit
    source = case.endpoint(NEIGHBOUR[WEST], base + 3, NEIGHBOUR[EAST] + (base + 16,))
    for endpoint in (loader, sender, reader, long_sink, waiting_sink, granted_sink, source):
        for _ in range(resets_before):
            endpoint.action(TX_SEGMENT, 0, 0)
            endpoint.expect((RX_SEGMENT, 0), epoch=0)

    send_config(loader, config_commands(node=CHIP, routes=CHIP_ROUTES))
    sender.wait_tx(loader, loader.rows_sent())
    sender.delay(400)
    sender.setd()
    sender.word(0x6C000000)
    reader.expect(data_row(0x6C000000))
    if phase_ps:
        sender.action(TX_STRETCH, 0, phase_ps)

    def header(sink):
        return [(False, token, 0, False) for token in sink.key]

    phase = 0
    for number, offset in enumerate(offsets):
        delay, step = divmod(offset, GRANT_CUT_STEPS_PER_LINK_CYCLE)
        for endpoint in (sender, source):
            endpoint.wait_rx(reader, len(reader.expected))
            endpoint.delay(100)
        source.delay(20)

        # The link clock goes back to the run's own phase against core_clk before each pass, over a whole
        # link cycle, since the grant moves by a core cycle with the core edge that a link edge follows.
        if phase:
            sender.action(TX_STRETCH, 0, (GRANT_CUT_STEPS_PER_LINK_CYCLE - phase) * GRANT_CUT_STEP_PS)
        phase = step

        raw_tokens(sender, header(long_sink) + [(True, 0x11, 3, False)] * GRANT_CUT_LONG_TOKENS
                   + [(True, PAUSE, 0, False)])
        sender.action(TX_LINK_RESET, WEST, (3 << 30) | (1 << 28) | ((GRANT_CUT_RESET_AT + delay) << 16)
                      | GRANT_CUT_RESET)
        sender.action(TX_STRETCH, GRANT_CUT_STRETCH_AT, step * GRANT_CUT_STEP_PS)

        # Link W sends its packets without gaps, so that they have all left before the reset. A reset that
        # falls in a token waits for its end, which would move the loss by a link cycle.
        raw_tokens(source, header(waiting_sink) + [(True, 0x11, 0, False)] * 3 + [(True, PAUSE, 0, False)]
                   + header(granted_sink) + [(True, PAUSE, 0, False)]
                   + header(granted_sink) + [(True, 0x11, 0, False)] * GRANT_CUT_TAIL_TOKENS
                   + [(True, PAUSE, 0, False)])
        for sink in (waiting_sink, granted_sink):
            sink.expect((RX_MAY_ABORT, 0), epoch=0)

        value = 0x6C000000 | (number + 1)
        sender.word(value)
        reader.expect(data_row(value))

    if not reset_at_end:
        return 0

    # the traffic after the reset runs at the run's own link phase
    sender.wait_rx(reader, len(reader.expected))
    sender.delay(300)
    link_period_ps = GRANT_CUT_STEPS_PER_LINK_CYCLE * GRANT_CUT_STEP_PS
    shift_ps = (phase_ps + phase * GRANT_CUT_STEP_PS) % link_period_ps
    if shift_ps:
        sender.action(TX_STRETCH, 0, link_period_ps - shift_ps)
    sender.action(TX_CHIP_RESET, 0, 160)
    return 1


def build_grant_cut(offsets=GRANT_CUT_OFFSETS):
    case = Case("grant_cut", timeout_us=60)
    grant_cut_sequence(case, GRANT_CUT_BASE, offsets)
    return case


# overlapping link resets under a packet that passes through

OVERLAP_PAIRS = ((NORTH, SOUTH), (SOUTH, NORTH), (EAST, WEST), (WEST, EAST))
# link cycles from the input reset to the output reset; from 10 on, the ABORT reaches the output's
# neighbour before that reset, so the sweep stops at 9
OVERLAP_DELAYS = range(-10, 10)
OVERLAP_PHASE_STEP_PS = 2000
OVERLAP_PHASES = 5
OVERLAP_BASE = 40
# the input stays down long enough that the output is back before its sender asks for credit again
OVERLAP_INPUT_RESET = 20
OVERLAP_OUTPUT_RESET = 6
# the input reset falls in the idle gap after the third slow token of the cut packet
OVERLAP_CUT = 34


def overlap_passes(delays=OVERLAP_DELAYS, phases=OVERLAP_PHASES):
    return [(delay, phase) for delay in delays for phase in range(phases)]


def build_overlap(pairs=OVERLAP_PAIRS, passes=None, cut=OVERLAP_CUT, input_reset=OVERLAP_INPUT_RESET,
                  output_reset=OVERLAP_OUTPUT_RESET):
    if passes is None:
        passes = overlap_passes()
    case = Case("overlap", timeout_us=60 + 5 * len(pairs) * len(passes))
    loader = new_loader(case, NORTH)

    # a sender on the input link and its reader beyond the output check the path after each pass;
    # the sink only ever sees the cut packets
    groups = []
    current_phase = 0
    for index, (source_link, output) in enumerate(pairs):
        end = OVERLAP_BASE + index
        sender = case.endpoint(NEIGHBOUR[source_link], end, NEIGHBOUR[output] + (end,), flags=FLAG_RESYNC)
        reader = case.endpoint(NEIGHBOUR[output], end, NEIGHBOUR[source_link] + (end,))
        sink = case.endpoint(NEIGHBOUR[output], end + len(pairs), NEIGHBOUR[source_link] + (end + len(pairs),))
        groups.append((source_link, output, sender, reader, sink))

    # one chip reset after each pair but the last, so that senders already set up never resync into a link
    # that is down
    for index, (source_link, output, sender, reader, sink) in enumerate(groups):
        if index > 0:
            loader.action(TX_SEGMENT, 0, 0)
        send_config(loader, config_commands(node=CHIP, routes=CHIP_ROUTES))
        for endpoint in (sender, reader, sink):
            for _ in range(index):
                endpoint.action(TX_SEGMENT, 0, 0)
                endpoint.expect((RX_SEGMENT, 0), epoch=0)

        sender.wait_tx(loader, loader.rows_sent())
        sender.delay(400)
        sender.setd()
        value = 0x0B000000 | (index << 16)
        sender.word(value)
        reader.expect(data_row(value))

        for number, (delay, phase) in enumerate(passes):
            sender.wait_rx(reader, len(reader.expected))
            sender.delay(100)
            # link_clk moves against core_clk in steps of 2 ns
            step = (phase - current_phase) % OVERLAP_PHASES
            if step:
                sender.action(TX_STRETCH, 0, step * OVERLAP_PHASE_STEP_PS)
                current_phase = phase

            # a slow packet to the sink, cut by both resets, which count from here
            header = [(False, token, 0, False) for token in NEIGHBOUR[output] + (sink.end,)]
            raw_tokens(sender, header + [(True, 0x11, 7, False)] * 5 + [(True, PAUSE, 7, False)])
            sender.action(TX_LINK_RESET, source_link, (3 << 30) | (1 << 28) | (cut << 16) | input_reset)
            sender.action(TX_LINK_RESET, output, (3 << 30) | (1 << 28) | ((cut + delay) << 16) | output_reset)

            value = 0x0B000000 | (index << 16) | (number + 1)
            sender.word(value)
            reader.expect(data_row(value))

        if index < len(groups) - 1:
            sender.wait_rx(reader, len(reader.expected))
            sender.delay(300)
            sender.action(TX_CHIP_RESET, 0, 160)
    return case


BUILDERS = {
    "isa": build_isa,
    "channels": build_channels,
    "links": build_links,
    "workload": build_workload,
    "wake": build_wake,
    "resets": build_resets,
    "review": build_review,
    "mixed": build_mixed,
    "control": build_control,
    "overlap": build_overlap,
    "grant_cut": build_grant_cut,
}


def main(arguments):
    names = arguments or list(BUILDERS)
    for name in names:
        case = BUILDERS[name]()
        write_case(case, os.path.join(HERE, name))
        rows = sum(len(endpoint.expected) for endpoint in case.endpoints)
        print("%-10s endpoints %3d  expected rows %5d" % (name, len(case.endpoints), rows))


if __name__ == "__main__":
    main(sys.argv[1:])
