#!/usr/bin/env python3
"""Self-test of the reference model; prints MODEL TEST PASS or exits nonzero."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dentil_model as model
from dentil_model import SRC_W, SRC_N, SRC_IMM, SEL_RESULT, SEL_W, ACC_MAC, ACC_LOAD


def check(condition, what):
    if not condition:
        raise AssertionError(what)


def single_pe_products(pairs, acc_period=1, mode=ACC_MAC):
    """Results of one PE multiplying each (a, b) pair, b as its immediate."""
    results = []
    for a, b in pairs:
        array = model.Array(rows=1)
        word = model.make_word(0, 0, 0, src_a=SRC_W, src_b=SRC_IMM, imm=b, acc_mode=mode,
                               acc_period=acc_period, sel_east=SEL_RESULT)
        route = [model.make_word(c, 0, 0, src_a=SRC_W, sel_east=SEL_W) for c in range(1, 5)]
        array.load([word] + route)
        beats = array.run_kernel(0, [[a]], drain=12, out_row_mask=1)
        results.append(model.signed16(beats[0][0]))
    return results


def test_arithmetic():
    check(model.round_saturate(0x4000) == 1, "0x4000 rounds up to 1")
    check(model.round_saturate(-0x4000) == 0, "-0x4000 rounds up to 0")
    check(model.round_saturate(0x3FFF) == 0, "0x3FFF rounds down")
    check(model.round_saturate(1 << 30) == 32767, "2^30 saturates high")
    check(model.round_saturate(-(1 << 31)) == -32768, "-2^31 saturates low")
    check(model.wrap40((1 << 39)) == -(1 << 39), "40-bit wrap")
    check(model.alu(2, 30000, 30000) == 32767, "saturated add")
    check(model.alu(3, -30000, 30000) == -32768, "saturated subtract")
    check(model.alu(4, 30000, 30000) == 60000 - 65536, "wrapping add")
    check(model.alu(11, -32768, 0) == 32767, "abs of -32768")
    check(model.alu(12, -32768, 0) == 32767, "negate -32768")
    check(model.alu(13, -32768, 17) == -16384, "shift uses b[3:0]")
    check(model.alu(14, 0x4001, 2) == 4, "left shift wraps")
    check(model.alu(15, 0, 0) == -1, "invert")
    check(model.lfsr_next(1) == 0x80200003, "LFSR taps")

    results = single_pe_products([(-32768, -32768), (-32768, 32767), (32767, 32767),
                                  (16384, 1), (-16384, 1)])
    check(results == [32767, -32767, 32766, 1, 0],
          "extreme products and ties through a PE: %s" % results)


def test_remap():
    array = model.Array(retired=2)
    word = model.make_word(1, 0, 0, src_a=SRC_W)
    check(model.field(array.rewrite(word), "east_ft") == 1, "east_ft beside column 2")
    word = model.make_word(2, 0, 0, src_a=SRC_W)
    rewritten = array.rewrite(word)
    check(model.field(rewritten, "column") == 3, "logical 2 moves to physical 3")
    check(model.field(rewritten, "west_ft") == 1, "west_ft beside column 2")
    check(array.rewrite(model.make_word(5, 0, 0)) is None, "column 5 is an error")
    check(array.rewrite(model.set_field(word, "east_ft", 1)) is None,
          "software feedthrough bit is an error")


def test_unknown_state():
    array = model.Array(rows=2)
    for tile in array.tiles:
        for pe in tile.pes:
            pe.set_unknown()
    words = [model.make_word(c, r, 0, src_a=SRC_W, src_b=SRC_IMM, imm=100, acc_mode=ACC_MAC,
                             sel_east=SEL_RESULT if c == 4 else SEL_W)
             for c in range(5) for r in range(2)]
    array.load(words)
    try:
        array.run_kernel(0, [[1, 2, 3], [4, 5, 6]], drain=12, out_row_mask=3)
    except model.UnknownResult:
        return
    raise AssertionError("accumulating onto an unknown accumulator was not reported")


def test_bist():
    golden = model.bist_golden()
    array = model.Array()
    array.tiles[3].pes[2].randomize(random.Random(5))
    signatures = array.sweep(inject_mask=1 << (4 * 1 + 3))
    bad = sorted(key for key, value in signatures.items() if value != golden)
    check(bad == [(1, 3)], "injection fails exactly PE (1, 3): %s" % bad)
    failed, fatal = array.finish_sweep(signatures, golden)
    check(failed == [1] and not fatal and array.retired == 1, "column 1 retired")


def test_fault_history():
    golden = model.bist_golden()
    array = model.Array()
    registers = model.FaultRegisters()
    history = model.REG_FAULT_HISTORY
    fault_map = model.REG_FAULT_MAP
    pe_2_1 = 1 << (4 * 2 + 1)
    check(registers.read(history) == 0, "FAULT_HISTORY 0 after rst_n")

    # set by a failed sweep, kept by a passing one
    registers.edge((True, model.REG_BIST_INJECT, pe_2_1))
    (failed, fatal), _ = registers.sweep(array, golden)
    check(failed == [2] and not fatal, "PE (2, 1) retires column 2")
    check(registers.read(fault_map) == pe_2_1, "FAULT_MAP after the failed sweep")
    check(registers.read(history) == pe_2_1, "FAULT_HISTORY set by the failed sweep")
    registers.edge((True, model.REG_BIST_INJECT, 0))
    registers.sweep(array, golden)
    check(registers.read(fault_map) == 0, "FAULT_MAP after the passing sweep")
    check(registers.read(history) == 0x0000_0200, "FAULT_HISTORY kept by a passing sweep")

    # fatal sweeps count too
    two_columns = (1 << (4 * 1 + 2)) | (1 << (4 * 4 + 0))
    registers.edge((True, model.REG_BIST_INJECT, two_columns))
    (failed, fatal), _ = registers.sweep(array, golden)
    check(fatal, "failures in columns 1 and 4 are fatal")
    check(registers.read(history) == pe_2_1 | two_columns, "FAULT_HISTORY after the fatal sweep")

    # presetn keeps it, 0 and bits 31:24 clear nothing
    registers.apb_reset()
    registers.edge((True, history, 0))
    registers.edge((True, history, 0xFF00_0000))
    check(registers.read(history) == pe_2_1 | two_columns, "writes of 0 and of bits 31:24")

    # write 1 to clear, one bit then all
    registers.edge((True, history, pe_2_1))
    check(registers.read(history) == two_columns, "one bit cleared")
    registers.edge((True, history, 0xFFFF_FFFF))
    check(registers.read(history) == 0, "all bits cleared")

    # a clear on the sweep's edge loses for the bits the sweep sets and works for the others
    registers.edge((True, model.REG_BIST_INJECT, pe_2_1))
    registers.sweep(array, golden)
    registers.edge((True, model.REG_BIST_INJECT, two_columns))
    _, outcome = registers.sweep(array, golden, access=(True, history, pe_2_1 | two_columns))
    check(outcome == (0, False), "clear on the sweep's edge ends normally")
    check(registers.read(history) == two_columns, "the sweep wins over the clear of its own bits")

    # a read on the sweep's edge returns the value from before
    registers.edge((True, history, 0xFFFF_FFFF))
    registers.edge((True, model.REG_BIST_INJECT, pe_2_1))
    _, outcome = registers.sweep(array, golden, access=(False, history, 0))
    check(outcome == (0, False), "read on the sweep's edge returns the old value")
    check(registers.edge((False, history, 0)) == (pe_2_1, False), "the next read shows the sweep")

    # rst_n clears it
    registers.reset()
    check(registers.read(history) == 0, "FAULT_HISTORY after rst_n")


def test_decode_edge():
    check(model.register_mapped(0x03C) and model.register_mapped(0x040), "0x03C and 0x040 mapped")
    check(model.register_mapped(0x043), "byte address bits 1:0 are ignored")
    for address in (0x044, 0x04C, 0x0FC, 0x440, 0xFFC):
        check(not model.register_mapped(address), "0x%03x is outside the map" % address)
    registers = model.FaultRegisters()
    registers.edge(sweep_map=0x00F0_00F0)
    check(registers.edge((True, 0x044, 0xFFFF_FFFF)) == (0, True), "write of 0x044 refused")
    check(registers.edge((False, 0x840, 0)) == (0, True), "read of 0x840 refused")
    check(registers.read(model.REG_FAULT_HISTORY) == 0x00F0_00F0, "refused writes leave FAULT_HISTORY")


def test_clear_winning_is_caught():
    """The history test must fail when a clear wins over the sweep on the same edge."""
    saved = model.next_history
    model.next_history = lambda history, set_bits, clear_bits: (history | set_bits) & ~clear_bits
    try:
        test_fault_history()
    except AssertionError as error:
        print("expected failure with the clear winning: %s" % error)
        return
    finally:
        model.next_history = saved
    raise AssertionError("a clear that wins over the sweep went unnoticed")


def test_old_decode_edge_is_caught():
    """The decode test must fail with the map ending at 0x03C."""
    saved = model.LAST_REGISTER
    model.LAST_REGISTER = 0x03C
    try:
        test_decode_edge()
    except AssertionError as error:
        print("expected failure with the map ending at 0x03C: %s" % error)
        return
    finally:
        model.LAST_REGISTER = saved
    raise AssertionError("a map ending at 0x03C went unnoticed")


def test_bad_rounding_is_caught():
    """The arithmetic test must fail when the rounding constant is wrong."""
    saved = model.ROUND_CONSTANT
    model.ROUND_CONSTANT = (1 << 14) - 1
    try:
        test_arithmetic()
    except AssertionError as error:
        print("expected failure with a wrong rounding constant: %s" % error)
        return
    finally:
        model.ROUND_CONSTANT = saved
    raise AssertionError("a wrong rounding constant went unnoticed")


def test_short_warmup_is_caught():
    """With no warm-up the signature depends on the start state, and bist_golden must
    refuse to give one."""
    saved = model.BIST_WARMUP
    model.BIST_WARMUP = 0
    try:
        model.bist_golden()
    except AssertionError as error:
        print("expected failure without warm-up: %s" % error)
        return
    finally:
        model.BIST_WARMUP = saved
    raise AssertionError("a start-state dependent signature went unnoticed")


def test_broken_remap_is_caught():
    """Cases are compared across retired columns; a rewrite that forgets west_ft must
    make them differ."""
    import gen_cases
    words, kernels, errors = gen_cases.build("bist_kernel", 4)
    reference = gen_cases.simulate(words, kernels, errors, 4, 5)
    check(gen_cases.simulate(words, kernels, errors, 4, 2) == reference,
          "retired column 2 matches column 5")
    original = model.Array.rewrite

    def broken(self, word):
        word = original(self, word)
        return None if word is None else model.set_field(word, "west_ft", 0)

    model.Array.rewrite = broken
    try:
        try:
            different = gen_cases.simulate(words, kernels, errors, 4, 2) != reference
        except model.UnknownResult:
            different = True
    finally:
        model.Array.rewrite = original
    check(different, "a rewrite without west_ft went unnoticed")
    print("expected difference with west_ft left clear beside retired column 2")


def main():
    tests = [test_arithmetic, test_remap, test_unknown_state, test_bist, test_fault_history,
             test_decode_edge, test_bad_rounding_is_caught, test_short_warmup_is_caught,
             test_broken_remap_is_caught, test_clear_winning_is_caught,
             test_old_decode_edge_is_caught]
    failed = 0
    for test in tests:
        try:
            test()
            print("ok   %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    if failed:
        print("MODEL TEST FAIL")
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()
