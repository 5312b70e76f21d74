#!/usr/bin/env python3
"""Write the test vector folders tests/cases/<case>/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dentil_model as model
from dentil_model import (SRC_W, SRC_N, SRC_S, SRC_RF, SRC_IMM, SEL_ZERO, SEL_RESULT,
                          SEL_ALU, SEL_W, SEL_E, SEL_N, SEL_S, ACC_HOLD, ACC_MAC, ACC_ADD,
                          ACC_LOAD)

GENERATOR = "model/gen_cases.py"
SETUP_CONTEXT = 3
COLUMNS = model.LOGICAL_COLUMNS


class Kernel:
    def __init__(self, context, samples=None, drain=16, mask=None, tlast=False, macs=0,
                 refused=False):
        self.context = context
        self.samples = samples or []
        self.drain = drain
        self.mask = mask
        self.tlast = tlast
        self.macs = macs
        self.refused = refused


def words_for(context, mapping, rows):
    """Configuration words of one context; mapping(column, row) gives the fields."""
    words = []
    for column in range(COLUMNS):
        for row in range(rows):
            # A PE with no link operand fires every cycle, even between kernels, and
            # would leave valid values in its pipeline for the next context. Gate every
            # PE on its west input unless the mapping says otherwise.
            fields = dict(src_a=SRC_W)
            fields.update(mapping(column, row))
            words.append(model.make_word(column, row, context, **fields))
    return words


def route_east(column, row):
    return dict(sel_east=SEL_W)


def random_rows(rng, rows, count, low, high):
    return [[rng.randint(low, high) for _ in range(count)] for _ in range(rows)]


# setup kernel

def setup_mapping(column, row):
    return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0, alu_op=1, acc_mode=ACC_LOAD,
                rf_we=1, rf_wsrc=0, rf_wi=0,
                sel_east=SEL_W if column < COLUMNS - 1 else SEL_ZERO)


def setup_kernel(rows):
    return Kernel(SETUP_CONTEXT, [[0] * 4 for _ in range(rows)], drain=12)


# cases

def case_workload(rows):
    rng = random.Random(11)
    coefficients = {(c, r): rng.choice([-1, 1]) * rng.randint(4096, 6144)
                    for c in range(COLUMNS) for r in range(rows)}

    def mapping(column, row):
        return dict(src_a=SRC_W, src_b=SRC_IMM, imm=coefficients[column, row],
                    acc_mode=ACC_MAC, acc_period=16, sel_east=SEL_RESULT)

    words = words_for(0, mapping, rows)
    samples = random_rows(rng, rows, 480, -8192, 8191)
    return words, [Kernel(0, samples, drain=24, macs=COLUMNS * rows)]


def case_back_to_back(rows):
    rng = random.Random(22)

    # context 0: dot product of each row with its neighbour row
    def dot(column, row):
        if column > 0:
            return route_east(column, row)
        return dict(src_a=SRC_W, src_b=SRC_N if row == 0 else SRC_S, acc_mode=ACC_MAC,
                    acc_period=8, emit_last=1, sel_east=SEL_RESULT, sel_north=SEL_W,
                    sel_south=SEL_W)

    # context 1: register file, ALU operations, add mode and route-through
    alu_ops = [(9, 3000), (10, -3000), (8, 0x5A5A), (13, 2)]

    def mixed(column, row):
        if column == 0:
            return dict(src_a=SRC_W, src_b=SRC_RF, rf_b=0, alu_op=2, acc_mode=ACC_HOLD,
                        sel_east=SEL_ALU, rf_we=1, rf_wsrc=0, rf_wi=0)
        if column == 1:
            op, imm = alu_ops[row % len(alu_ops)]
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=imm, alu_op=op, sel_east=SEL_ALU)
        if column == 2:
            return dict(src_a=SRC_W, src_b=SRC_RF, rf_b=0, alu_op=5, acc_mode=ACC_ADD,
                        sel_east=SEL_RESULT, rf_we=1, rf_wsrc=1, rf_wi=0)
        if column == 3:
            return route_east(column, row)
        fields = dict(sel_south=SEL_W) if row > 0 else {}
        fields["sel_east"] = SEL_N if row < rows - 1 else SEL_W
        return fields

    # context 2: windowed sums on top of the accumulators left by context 0
    def window(column, row):
        if column == 0:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x1000, acc_mode=ACC_MAC,
                        sel_east=SEL_RESULT)
        if column == 2:
            return dict(src_a=SRC_W, src_b=SRC_W, acc_mode=ACC_MAC, acc_period=3,
                        sel_east=SEL_RESULT)
        return route_east(column, row)

    words = words_for(0, dot, rows) + words_for(1, mixed, rows) + words_for(2, window, rows)
    kernels = [
        Kernel(0, random_rows(rng, rows, 33, -12000, 12000), drain=16),
        Kernel(1, random_rows(rng, rows, 40, -32768, 32767), drain=24),
        Kernel(2, random_rows(rng, rows, 24, -20000, 20000), drain=20),
    ]
    return words, kernels


def case_odd_count(rows):
    rng = random.Random(33)

    def first(column, row):
        if column == 0:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x6000, alu_op=0, acc_mode=ACC_ADD,
                        sel_east=SEL_RESULT)
        return route_east(column, row)

    def second(column, row):
        if column == 2:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=1234, alu_op=3, sel_east=SEL_ALU)
        return route_east(column, row)

    words = words_for(0, first, rows) + words_for(1, second, rows)
    kernels = [
        Kernel(0, random_rows(rng, rows, 5, -32768, 32767), drain=12),
        Kernel(1, random_rows(rng, rows, 7, -32768, 32767), drain=12),
    ]
    return words, kernels


def case_row_mask(rows):
    rng = random.Random(44)

    def mapping(column, row):
        if column > 0:
            return dict(sel_east=SEL_W) if row == 0 else {}
        if row == rows - 1:
            return dict(sel_south=SEL_W)
        fields = dict(src_a=SRC_W, src_b=SRC_N, alu_op=2)
        if row == 0:
            fields["sel_east"] = SEL_ALU
        else:
            fields["sel_south"] = SEL_ALU
        return fields

    words = words_for(0, mapping, rows)
    return words, [Kernel(0, random_rows(rng, rows, 64, -10000, 10000), drain=16, mask=1)]


EXTREMES = [-32768, 32767, -32767, -1, 0, 1, 2, -2, 3, -3, 16384, -16384, 16383, -16383,
            16385, -16385, 24576, -24576, 8192, -8192, 12345, -12345, 32766, -32768]


def case_arith(rows):
    rng = random.Random(55)

    # context 0: extreme products, rounding ties, saturation both ways
    product_rows = [(ACC_MAC, -32768), (ACC_MAC, 32767), (ACC_MAC, 1), (ACC_ADD, 32767)]

    def extremes(column, row):
        if column > 0:
            return route_east(column, row)
        mode, imm = product_rows[row % len(product_rows)]
        return dict(src_a=SRC_W, src_b=SRC_IMM, imm=imm, alu_op=0, acc_mode=mode,
                    acc_period=1 if mode == ACC_MAC else 0, sel_east=SEL_RESULT)

    # context 1: 40-bit wrap; about 512 products of 2^30 reach 2^39, and the firing at
    # which a row's saturated result flips sign pins the accumulator width
    wrap_rows = [(-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768)]

    def wrap(column, row):
        if column > 0:
            return route_east(column, row)
        return dict(src_a=SRC_W, src_b=SRC_IMM, imm=wrap_rows[row % len(wrap_rows)][1],
                    acc_mode=ACC_MAC, acc_period=0, sel_east=SEL_RESULT)

    wrap_samples = []
    for row in range(rows):
        value = wrap_rows[row % len(wrap_rows)][0]
        wrap_samples.append([value] * 512 + [rng.randint(-3000, 3000) for _ in range(8)])

    # context 2: all sixteen ALU operations chained along the rows
    chains = [
        [(2, 20000, False), (3, 30000, False), (4, 32000, False), (5, -25000, False)],
        [(11, 0, False), (6, 0x7FF0, False), (7, -32765, False), (8, 0x5555, False)],
        [(12, 0, False), (9, 1000, False), (10, -3000, False), (13, 3, False)],
        [(14, 5, False), (15, 0, False), (0, 0, False), (1, 0, True)],
    ]

    def alu_chain(column, row):
        if column >= 4:
            return route_east(column, row)
        op, imm, swapped = chains[row % len(chains)][column]
        source_a, source_b = (SRC_IMM, SRC_W) if swapped else (SRC_W, SRC_IMM)
        return dict(src_a=source_a, src_b=source_b, imm=imm, alu_op=op, sel_east=SEL_ALU)

    extreme_samples = [list(EXTREMES) for _ in range(rows)]
    alu_samples = []
    for row in range(rows):
        values = [-32768, 32767, 0, -1, 1] + [rng.randint(-32768, 32767) for _ in range(43)]
        alu_samples.append(values)

    words = (words_for(0, extremes, rows) + words_for(1, wrap, rows)
             + words_for(2, alu_chain, rows))
    kernels = [
        Kernel(0, extreme_samples, drain=16),
        Kernel(1, wrap_samples, drain=16),
        Kernel(2, alu_samples, drain=16),
    ]
    return words, kernels


def case_software_ft(rows):
    rng = random.Random(66)

    def mapping(column, row):
        if column == 1:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x4000, alu_op=4, sel_east=SEL_ALU)
        return route_east(column, row)

    words = words_for(0, mapping, rows)
    feedthrough = words_for(1, mapping, rows)
    feedthrough[2 * rows + 1] = model.set_field(feedthrough[2 * rows + 1], "west_ft", 1)
    bad_column = words_for(2, mapping, rows)
    bad_column.append(model.make_word(6, 0, 2, **mapping(1, 0)))
    words += feedthrough + bad_column
    kernels = [
        Kernel(1, refused=True),
        Kernel(2, refused=True),
        Kernel(0, random_rows(rng, rows, 16, -32768, 32767), drain=12),
    ]
    return words, kernels, 0b0110


def scaled_mapping(column, row):
    if column == 0:
        return dict(src_a=SRC_W, src_b=SRC_IMM, imm=-0x3000 + 0x1000 * row, alu_op=0,
                    acc_mode=ACC_ADD, sel_east=SEL_RESULT)
    if column == 2:
        return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x0800 * (row + 1), alu_op=2,
                    sel_east=SEL_ALU)
    return route_east(column, row)


def case_stream_gaps(rows):
    rng = random.Random(88)
    words = words_for(0, scaled_mapping, rows)
    return words, [Kernel(0, random_rows(rng, rows, 600, -32768, 32767), drain=16)]


def case_bist_kernel(rows):
    rng = random.Random(99)
    words = words_for(0, scaled_mapping, rows)
    return words, [Kernel(0, random_rows(rng, rows, 100, -32768, 32767), drain=16)]


def case_tlast_end(rows):
    rng = random.Random(77)

    def mapping(column, row):
        if column == 3:
            return dict(src_a=SRC_W, src_b=SRC_W, acc_mode=ACC_MAC, acc_period=2,
                        sel_east=SEL_RESULT)
        return route_east(column, row)

    words = words_for(0, mapping, rows)
    return words, [Kernel(0, random_rows(rng, rows, 201, -32768, 32767), drain=16,
                          tlast=True)]


# every field of every context

# Row roles of the four designs. A main row is collected. Its lane row takes the
# main row's stream in column 0, works on it eastward, turns it round in column 4 and
# brings it back west and into the main row's column 0, so the vertical selects, the
# west selects and the links in both directions carry data. Across the four designs
# each vertical select sends both a W link (011) and an E link (100).
FIELD_ROLES = [
    {0: ("main", 1), 1: ("lane", 0), 2: ("main", 3), 3: ("lane", 2)},
    {0: ("lane", 1), 1: ("main", 0), 2: ("lane", 3), 3: ("main", 2)},
    {0: ("straight", None), 1: ("main", 2), 2: ("lane", 1), 3: ("straight", None)},
    {0: ("straight", None), 1: ("lane", 2), 2: ("main", 1), 3: ("straight", None)},
]

# Register file entry that each design writes in columns 0 to 4. Design 3 reads
# entries 1 and 2, and by then the designs before it have written the entry it reads
# and both entries one index bit away.
FIELD_WRITES = [[0, 1, 2, 1, 2], [0, 0, 0, 0, 0], [3, 3, 3, 3, 3], [0, 1, 2, 1, 2]]

ALU_ADD_WRAP, ALU_SUB_WRAP, ALU_OR, ALU_XOR, ALU_NOT = 4, 5, 7, 8, 15


def field_role(design, row, rows):
    """With fewer rows a row whose partner is missing works alone and is not collected."""
    role, partner = FIELD_ROLES[design][row]
    if partner is not None and partner >= rows:
        return "idle", None
    return role, partner


def coefficient(row, index):
    """A Q1.15 constant of 0.25 to 0.5 with mixed bits; its complement is -0.5 to -0.25."""
    return 0x2000 | random.Random(97 * row + index).randrange(0x2000)


def field_work(design, column, row):
    """What a PE does with the stream through it. Design 0 runs straight after a sweep,
    so it reads no accumulator, counter or register file entry."""
    first_key = coefficient(row, 0)
    second_key = coefficient(row, 1)
    gain = 0x0800 + 0x100 * row
    if design == 0:
        work = [
            dict(src_a=SRC_W, alu_op=ALU_NOT, acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=first_key, alu_op=ALU_XOR, acc_mode=ACC_ADD,
                 sel_east=SEL_RESULT),
            dict(src_a=SRC_IMM, imm=first_key ^ 0xFFFF, src_b=SRC_W, alu_op=ALU_OR,
                 acc_mode=ACC_LOAD, rf_wsrc=1, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=coefficient(row, 2), alu_op=ALU_ADD_WRAP,
                 acc_mode=ACC_LOAD, sel_east=SEL_ALU),
            dict(src_a=SRC_W, alu_op=ALU_NOT, acc_mode=ACC_LOAD, sel_east=SEL_ALU),
        ]
    elif design == 1:
        work = [
            dict(src_a=SRC_W, alu_op=ALU_NOT, acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=gain, acc_mode=ACC_MAC, acc_period=2,
                 emit_last=1, rf_wsrc=1, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=coefficient(row, 3), alu_op=ALU_XOR,
                 acc_mode=ACC_ADD, sel_east=SEL_RESULT),
            # the unused indices name a written entry, for a source that turns into a read
            dict(src_a=SRC_W, rf_a=1, src_b=SRC_W, rf_b=1, alu_op=ALU_ADD_WRAP,
                 acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, alu_op=ALU_NOT, sel_east=SEL_ALU),
        ]
    elif design == 2:
        work = [
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=coefficient(row, 5), alu_op=ALU_ADD_WRAP,
                 acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=gain // 2, acc_mode=ACC_MAC, acc_period=61,
                 sel_east=SEL_RESULT),
            dict(src_a=SRC_IMM, imm=second_key ^ 0xFFFF, src_b=SRC_W, alu_op=ALU_OR,
                 acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=second_key, alu_op=ALU_XOR, acc_mode=ACC_ADD,
                 sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_IMM, imm=coefficient(row, 6), alu_op=ALU_XOR,
                 acc_mode=ACC_LOAD, sel_east=SEL_ALU),
        ]
    else:
        # running sums in the register file; column 3 reads its entry as a constant
        work = [
            dict(src_a=SRC_W, alu_op=ALU_NOT, acc_mode=ACC_LOAD, sel_east=SEL_RESULT),
            dict(src_a=SRC_RF, rf_a=1, src_b=SRC_W, alu_op=ALU_SUB_WRAP, acc_mode=ACC_LOAD,
                 sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_RF, rf_b=2, alu_op=ALU_ADD_WRAP, acc_mode=ACC_LOAD,
                 rf_wsrc=1, sel_east=SEL_RESULT),
            dict(src_a=SRC_W, src_b=SRC_RF, rf_b=1, alu_op=ALU_XOR, acc_mode=ACC_LOAD,
                 sel_east=SEL_ALU),
            dict(src_a=SRC_RF, rf_a=2, src_b=SRC_W, alu_op=ALU_ADD_WRAP, acc_mode=ACC_LOAD,
                 sel_east=SEL_RESULT),
        ]
    fields = dict(work[column])
    fields["rf_we"] = int(not (design == 3 and column == 3))
    fields["rf_wi"] = FIELD_WRITES[design][column]
    return fields


def field_mapping(design, rows):
    def mapping(column, row):
        fields = field_work(design, column, row)
        role, partner = field_role(design, row, rows)
        if role == "idle" and column == 4:
            fields["sel_east"] = SEL_ZERO
        if role in ("straight", "idle"):
            return fields
        upward = partner > row
        if column == 0:
            fields["sel_east"] = SEL_N if upward else SEL_S
            fields["sel_north" if upward else "sel_south"] = SEL_W if role == "main" else SEL_E
        elif role == "lane" and column == 4:
            fields["sel_east"] = SEL_ZERO
            fields["sel_west"] = SEL_RESULT if design == 3 else SEL_W
        elif role == "lane":
            fields["sel_west"] = SEL_E
        return fields
    return mapping


def case_fields(rows):
    rng = random.Random(111)
    words = []
    kernels = []
    for design in range(len(FIELD_ROLES)):
        words += words_for(design, field_mapping(design, rows), rows)
        mask = sum(1 << row for row in range(rows)
                   if field_role(design, row, rows)[0] in ("main", "straight"))
        count = 72 if design else 40
        kernels.append(Kernel(design, random_rows(rng, rows, count, -12000, 12000), drain=48,
                              mask=mask))
    return words, kernels


def case_count_wrap(rows):
    rng = random.Random(122)

    # Context 0 leaves each counter of column 0 at 30 with a period of 40, and
    # context 1 has a period of 8, so its counters count on, wrap from 63 to 0 and
    # restart the sum on the firing after.
    def first(column, row):
        if column == 0:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x1000, acc_mode=ACC_MAC,
                        acc_period=40, sel_east=SEL_RESULT)
        return route_east(column, row)

    def second(column, row):
        if column == 0:
            return dict(src_a=SRC_W, src_b=SRC_IMM, imm=0x1000, acc_mode=ACC_MAC,
                        acc_period=8, sel_east=SEL_RESULT)
        return route_east(column, row)

    words = words_for(0, first, rows) + words_for(1, second, rows)
    kernels = [
        Kernel(0, random_rows(rng, rows, 30, -4000, 4000), drain=12),
        Kernel(1, random_rows(rng, rows, 48, -4000, 4000), drain=12),
    ]
    return words, kernels


CASES = {
    "workload": case_workload,
    "back_to_back": case_back_to_back,
    "odd_count": case_odd_count,
    "row_mask": case_row_mask,
    "arith": case_arith,
    "software_ft": case_software_ft,
    "stream_gaps": case_stream_gaps,
    "bist_kernel": case_bist_kernel,
    "tlast_end": case_tlast_end,
    "fields": case_fields,
    "count_wrap": case_count_wrap,
}

# Cases that run straight after a sweep, with no setup kernel
AFTER_SWEEP = {"fields"}


# simulation

def prepared_array(rows, retired):
    """An array just after the sweep that retired the given column."""
    array = model.Array(rows=rows)
    golden = model.bist_golden()
    inject = 0 if retired == 5 else 1 << (4 * retired)
    signatures = array.sweep(inject_mask=inject)
    failed, fatal = array.finish_sweep(signatures, golden)
    expected = [] if retired == 5 else [retired]
    if failed != expected or fatal or array.retired != retired:
        raise AssertionError("sweep retired %s, expected column %d" % (failed, retired))
    return array


def build(name, rows):
    made = CASES[name](rows)
    words, kernels = made[0], made[1]
    error_mask = made[2] if len(made) > 2 else 0
    if name not in AFTER_SWEEP:
        words = words_for(SETUP_CONTEXT, setup_mapping, rows) + words
        kernels = [setup_kernel(rows)] + kernels
    full = (1 << rows) - 1
    for kernel in kernels:
        if kernel.mask is None:
            kernel.mask = full
    return words, kernels, error_mask


def simulate(words, kernels, error_mask, rows, retired):
    array = prepared_array(rows, retired)
    array.load(words)
    errors = sum(1 << c for c in range(model.CONTEXTS) if array.context_error[c])
    if errors != error_mask:
        raise AssertionError("context errors %x, expected %x" % (errors, error_mask))
    results = []
    for kernel in kernels:
        if kernel.refused:
            if not array.kernel_refused(kernel.context):
                raise AssertionError("kernel in context %d was not refused" % kernel.context)
            results.append([])
            continue
        results.append(array.run_kernel(kernel.context, kernel.samples, kernel.drain,
                                         kernel.mask))
        if kernel.macs:
            check_throughput(array.mac_trace, kernel.macs, len(kernel.samples[0]))
    return results


def check_throughput(trace, macs, count):
    """Every PE must accumulate in every array cycle once the pipeline is full."""
    steady = trace[count // 8: count - count // 8]
    if min(steady) != macs or max(steady) != macs:
        raise AssertionError("steady state has %d to %d MACs a cycle, expected %d"
                             % (min(steady), max(steady), macs))
    return sum(trace)


def lanes(values):
    word = 0
    for row, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * row)
    return word


def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write("// Generated by %s; do not edit.\n" % GENERATOR)
        for value in values:
            handle.write("%0*X\n" % (digits, value))


def write_case(directory, words, kernels, error_mask, results, rows):
    os.makedirs(directory, exist_ok=True)
    inputs, outputs, records = [], [], []
    for kernel, beats in zip(kernels, results):
        count = 0 if kernel.refused else len(kernel.samples[0])
        for index in range(count):
            last = kernel.tlast and index == count - 1
            inputs.append((int(last) << 64) | lanes([row[index] for row in kernel.samples]))
        for index, beat in enumerate(beats):
            outputs.append((int(index == len(beats) - 1) << 64) | lanes(beat))
        records.append([kernel.context, 0 if kernel.tlast else count, kernel.drain,
                        kernel.mask, kernel.macs, count, len(beats), int(kernel.refused)])

    params = [len(words), len(inputs), len(outputs)] + records[0][:5]
    params += [len(kernels), error_mask, rows, 0]
    for record in records:
        params += record

    write_hex(os.path.join(directory, "config.hex"), 16, words)
    write_hex(os.path.join(directory, "input.hex"), 17, inputs)
    write_hex(os.path.join(directory, "expected.hex"), 17, outputs)
    write_hex(os.path.join(directory, "params.hex"), 8, params)
    return len(inputs), len(outputs)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=4, choices=(2, 3, 4))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    for name in args.cases:
        words, kernels, error_mask = build(name, args.rows)
        reference = None
        for retired in (5, 4, 3, 2, 1, 0):
            results = simulate(words, kernels, error_mask, args.rows, retired)
            if reference is None:
                reference = results
            elif results != reference:
                sys.exit("%s: results with column %d retired differ from column 5"
                         % (name, retired))
        beats_in, beats_out = write_case(os.path.join(args.output, name), words, kernels,
                                         error_mask, reference, args.rows)
        print("%-13s %3d words %5d input beats %5d output beats, same for retired 0 to 5"
              % (name, len(words), beats_in, beats_out))


if __name__ == "__main__":
    main()
