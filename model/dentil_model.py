"""Bit-exact reference model of the Dentil-CGRA array, counted in array cycles.

The PE follows the register transfer of the specification edge for edge: control_q,
the four pipeline stages, the switch, the register file and the MISR. Six tile columns
with their feedthrough buses form the physical array, and the loader's remap rewrite
maps logical columns onto it. A kernel feeds sample k at tile 0 in array cycle k, runs
exactly N + DRAIN_LENGTH array cycles and collects every valid value on the east edge.

Unknown register contents (after a BIST sweep) are held as None. They propagate through
the datapath, and a collected value that depends on them raises UnknownResult.
"""

import random

X = None

NUM_COLUMNS = 6
LOGICAL_COLUMNS = 5
CONTEXTS = 4

BIST_SEED = 0x1D872B41
BIST_TAPS = 0x80200003
BIST_WARMUP = 32
BIST_LENGTH = 256
MISR_FEEDBACK = 0x002D

INVALID = (0, 0)

# source codes
SRC_ZERO, SRC_W, SRC_E, SRC_N, SRC_S, SRC_RF, SRC_IMM = range(7)

# output selects
SEL_ZERO, SEL_RESULT, SEL_ALU, SEL_W, SEL_E, SEL_N, SEL_S = range(7)

# accumulate modes
ACC_HOLD, ACC_MAC, ACC_ADD, ACC_LOAD = range(4)

# configuration word fields: name -> (low bit, width)
FIELDS = {
    "column": (61, 3),
    "row": (59, 2),
    "context": (57, 2),
    "east_ft": (56, 1),
    "west_ft": (55, 1),
    "emit_last": (54, 1),
    "acc_period": (48, 6),
    "rf_wsrc": (47, 1),
    "rf_wi": (45, 2),
    "rf_we": (44, 1),
    "sel_south": (41, 3),
    "sel_north": (38, 3),
    "sel_west": (35, 3),
    "sel_east": (32, 3),
    "acc_mode": (30, 2),
    "alu_op": (26, 4),
    "rf_b": (24, 2),
    "src_b": (21, 3),
    "rf_a": (19, 2),
    "src_a": (16, 3),
    "imm": (0, 16),
}

CONTEXT_MASK = (1 << 57) - 1


class UnknownResult(Exception):
    pass


class ConfigError(Exception):
    pass


# number helpers

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value & (1 << 39) else value


def saturate16(value):
    return max(-32768, min(32767, value))


ROUND_CONSTANT = 1 << 14


def round_saturate(acc):
    """Q10.30 accumulator to a Q1.15 result: round half up at bit 15, then clamp."""
    return saturate16((acc + ROUND_CONSTANT) >> 15)


def lfsr_next(state):
    return (state >> 1) ^ (BIST_TAPS if state & 1 else 0)


def field(word, name):
    low, width = FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


def set_field(word, name, value):
    low, width = FIELDS[name]
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def make_word(column, row, context, **values):
    word = 0
    for name, value in (("column", column), ("row", row), ("context", context)):
        word = set_field(word, name, value)
    for name, value in values.items():
        if name not in FIELDS:
            raise KeyError(name)
        low, width = FIELDS[name]
        if name == "imm":
            value &= 0xFFFF
        if not 0 <= value < (1 << width):
            raise ValueError("%s = %d does not fit" % (name, value))
        word = set_field(word, name, value)
    return word


def alu(op, a, b):
    """16-bit ALU on signed operands; returns a signed value."""
    if op == 0:
        return a
    if op == 1:
        return b
    if op == 2:
        return saturate16(a + b)
    if op == 3:
        return saturate16(a - b)
    if op == 4:
        return signed16(a + b)
    if op == 5:
        return signed16(a - b)
    if op == 6:
        return signed16(a & b)
    if op == 7:
        return signed16(a | b)
    if op == 8:
        return signed16(a ^ b)
    if op == 9:
        return min(a, b)
    if op == 10:
        return max(a, b)
    if op == 11:
        return saturate16(abs(a))
    if op == 12:
        return saturate16(-a)
    if op == 13:
        return a >> (b & 15)
    if op == 14:
        return signed16(a << (b & 15))
    return signed16(~a)


def bist_control(pattern):
    p = pattern
    bit = lambda n: (p >> n) & 1
    word = 0
    word = set_field(word, "imm", p & 0xFFFF)
    word = set_field(word, "src_a", (p >> 16) & 7)
    word = set_field(word, "rf_a", (p >> 19) & 3)
    word = set_field(word, "src_b", (p >> 21) & 7)
    word = set_field(word, "rf_b", (p >> 24) & 3)
    word = set_field(word, "alu_op", (p >> 26) & 15)
    word = set_field(word, "acc_mode", (p >> 30) & 3)
    word = set_field(word, "sel_east", SEL_RESULT)
    word = set_field(word, "sel_west", SEL_ALU)
    word = set_field(word, "sel_north", (bit(0) << 2) | (bit(5) << 1) | bit(10))
    word = set_field(word, "sel_south", (bit(3) << 2) | (bit(8) << 1) | bit(13))
    word = set_field(word, "rf_we", 1)
    word = set_field(word, "rf_wi", (p & 3) ^ ((p >> 16) & 3))
    word = set_field(word, "rf_wsrc", bit(4))
    return word


def bist_links(pattern):
    p = pattern
    bit = lambda n: (p >> n) & 1
    west = (1 - (bit(2) & bit(7)), p & 0xFFFF)
    east = (1 - (bit(18) & bit(23)), (p >> 16) & 0xFFFF)
    north = (1, ((p & 0xFF) << 8) | ((p >> 8) & 0xFF))
    south = (1 - (bit(11) & bit(29)), ~p & 0xFFFF)
    return west, east, north, south


class Control:
    """Decoded context fields, cached per 57-bit control word."""

    _cache = {}

    def __new__(cls, word):
        cached = cls._cache.get(word)
        if cached is None:
            cached = object.__new__(cls)
            for name in FIELDS:
                setattr(cached, name, field(word, name))
            cached.word = word
            cached.imm = signed16(cached.imm)
            cls._cache[word] = cached
        return cached


def _and_valid(values):
    """AND of valid bits where None is unknown: a known 0 wins."""
    result = 1
    for value in values:
        if value == 0:
            return 0
        if value is X:
            result = X
    return result


class PE:
    def __init__(self, row):
        self.row = row
        self.contexts = [0] * CONTEXTS
        self.reset()

    def reset(self):
        self.stall_q = 0
        self.bist_q = 0
        self.capture_q = 0
        self.inject_q = 0
        self.ctl_q = Control(0)
        self.operand_a = 0
        self.operand_b = 0
        self.valid0 = 0
        self.product = 0
        self.alu_result = 0
        self.valid1 = 0
        self.acc = 0
        self.count = 0
        self.valid2 = 0
        self.out = {"east": INVALID, "west": INVALID, "north": INVALID, "south": INVALID}
        self.rf = [0, 0, 0, 0]
        self.misr = 0
        self.macs = 0

    DATAPATH = ("operand_a", "operand_b", "valid0", "product", "alu_result", "valid1",
                "acc", "count", "valid2")

    def set_unknown(self, keep_valid_clear=True):
        """Datapath after a sweep: data unknown, valid bits cleared (see sweep())."""
        for name in self.DATAPATH:
            setattr(self, name, X)
        self.rf = [X, X, X, X]
        self.out = {d: (X, X) for d in self.out}
        if keep_valid_clear:
            self.valid0 = self.valid1 = self.valid2 = 0
            self.out = {d: (0, X) for d in self.out}

    def randomize(self, rng):
        self.operand_a = rng.randrange(-32768, 32768)
        self.operand_b = rng.randrange(-32768, 32768)
        self.valid0 = rng.randrange(2)
        self.product = rng.randrange(-(1 << 31), 1 << 31)
        self.alu_result = rng.randrange(-32768, 32768)
        self.valid1 = rng.randrange(2)
        self.acc = rng.randrange(-(1 << 39), 1 << 39)
        self.count = rng.randrange(64)
        self.valid2 = rng.randrange(2)
        self.out = {d: (rng.randrange(2), rng.randrange(65536)) for d in self.out}
        self.rf = [rng.randrange(-32768, 32768) for _ in range(4)]
        self.misr = rng.randrange(65536)
        self.ctl_q = Control(rng.randrange(1 << 57))
        self.stall_q = rng.randrange(2)
        self.capture_q = rng.randrange(2)
        self.inject_q = rng.randrange(2)

    def result(self):
        return X if self.acc is X else round_saturate(self.acc)

    def _source(self, code, index, links):
        if code in (SRC_W, SRC_E, SRC_N, SRC_S):
            data = links[code - 1][1]
            return X if data is X else signed16(data)
        if code == SRC_RF:
            return self.rf[index]
        if code == SRC_IMM:
            return self.ctl_q.imm
        return 0

    def step(self, band, west_data_in, west_ft_in, east_data_in, east_ft_in, north, south):
        """One clock edge. band holds the tile band register outputs; the link arguments
        are the current values of the neighbouring registers. Returns nothing; the new
        register values replace the old ones."""
        ctl = self.ctl_q

        if self.bist_q:
            pattern = band["pattern"]
            west, east, north, south = bist_links(pattern)
        else:
            west = west_ft_in if ctl.west_ft else west_data_in
            east = east_ft_in if ctl.east_ft else east_data_in
        links = (west, east, north, south)

        next_state = {}

        # context write, not stalled
        if band["cfg_valid"]:
            word = band["cfg_data"]
            if field(word, "column") == band["col_id"] and field(word, "row") == self.row:
                next_state["context"] = (field(word, "context"), word & CONTEXT_MASK)

        # datapath
        if not self.stall_q:
            link_valids = [links[code - 1][0] for code in (ctl.src_a, ctl.src_b)
                           if SRC_W <= code <= SRC_S]
            fire = _and_valid(link_valids)

            a_new = self._source(ctl.src_a, ctl.rf_a, links)
            b_new = self._source(ctl.src_b, ctl.rf_b, links)
            if fire == 1:
                next_state["operand_a"] = a_new
                next_state["operand_b"] = b_new
            elif fire is X:
                next_state["operand_a"] = X
                next_state["operand_b"] = X
            next_state["valid0"] = fire

            # S1
            a, b = self.operand_a, self.operand_b
            if self.valid0 == 1:
                if a is X or b is X:
                    next_state["product"] = X
                    next_state["alu_result"] = X
                else:
                    next_state["product"] = a * b
                    next_state["alu_result"] = alu(ctl.alu_op, a, b)
            elif self.valid0 is X:
                next_state["product"] = X
                next_state["alu_result"] = X
            next_state["valid1"] = self.valid0

            # S2
            period = ctl.acc_period
            count = self.count
            if period == 0:
                last = 1
                count_next = 0
            elif count is X:
                last = X
                count_next = X
            else:
                last = 1 if count == period - 1 else 0
                # The 6-bit counter wraps from 63, as the plan states for a count left above the period.
                count_next = 0 if count == period - 1 else (count + 1) % 64
            if self.valid1 == 1:
                if ctl.acc_mode == ACC_MAC:
                    self.macs += 1
                next_state["acc"] = self._accumulate(ctl, period, count)
                next_state["count"] = count_next
            elif self.valid1 is X:
                if ctl.acc_mode != ACC_HOLD:
                    next_state["acc"] = X
                next_state["count"] = X
            next_state["valid2"] = _and_valid([self.valid1, last]) if ctl.emit_last else self.valid1

            # S3 switch
            result = self.result()
            choices = {
                SEL_ZERO: INVALID,
                SEL_RESULT: (self.valid2, result),
                SEL_ALU: (self.valid1, self.alu_result),
                SEL_W: west,
                SEL_E: east,
                SEL_N: north,
                SEL_S: south,
                7: INVALID,
            }
            out = {}
            for direction in ("east", "west", "north", "south"):
                valid, data = choices[getattr(ctl, "sel_" + direction)]
                if data is not X:
                    data &= 0xFFFF
                out[direction] = (valid, data)
            next_state["out"] = out

            # register file write
            if ctl.rf_we:
                flag, value = ((self.valid1, self.alu_result) if ctl.rf_wsrc == 0
                               else (self.valid2, result))
                if flag == 1:
                    next_state["rf_write"] = (ctl.rf_wi, value)
                elif flag is X:
                    next_state["rf_write"] = (ctl.rf_wi, X)

        # MISR, not stalled
        if not self.bist_q:
            misr = 0
        elif self.capture_q:
            signature_in = self.inject_q
            for position, direction in enumerate(("south", "north", "west", "east")):
                valid, data = self.out[direction]
                if valid is X or data is X:
                    raise UnknownResult("MISR input depends on unknown state")
                signature_in ^= data ^ (valid << position)
            if self.acc is X:
                raise UnknownResult("MISR input depends on unknown state")
            accumulator = self.acc & ((1 << 40) - 1)
            signature_in ^= (accumulator & 0xFFFF) ^ ((accumulator >> 16) & 0xFFFF) ^ (accumulator >> 32)
            misr = ((self.misr << 1) & 0xFFFF) ^ (MISR_FEEDBACK if self.misr & 0x8000 else 0)
            misr ^= signature_in
        else:
            misr = self.misr

        # commit
        for name in self.DATAPATH:
            if name in next_state:
                setattr(self, name, next_state[name])
        if "out" in next_state:
            self.out = next_state["out"]
        if "rf_write" in next_state:
            index, value = next_state["rf_write"]
            self.rf[index] = value
        if "context" in next_state:
            index, word = next_state["context"]
            self.contexts[index] = word
        self.misr = misr

        # control_q
        self.stall_q = band["stall"]
        self.bist_q = band["bist_en"]
        self.capture_q = band["capture"]
        self.inject_q = band["inject"][self.row]
        self.ctl_q = Control(bist_control(band["pattern"]) if band["bist_en"]
                             else self.contexts[band["ctx_sel"]])

    def _accumulate(self, ctl, period, count):
        product, alu_result, acc = self.product, self.alu_result, self.acc
        mode = ctl.acc_mode
        if mode == ACC_HOLD:
            return acc
        if mode == ACC_MAC:
            if period != 0 and count is X:
                return X
            if period != 0 and count == 0:
                return X if product is X else wrap40(product)
            if acc is X or product is X:
                return X
            return wrap40(acc + product)
        if product is X or alu_result is X:
            return X
        if mode == ACC_ADD:
            return wrap40((alu_result << 15) + product)
        return wrap40(alu_result << 15)


def idle_band(rows, ctx_sel=0, stall=0):
    return {"cfg_valid": 0, "cfg_data": 0, "stall": stall, "ctx_sel": ctx_sel,
            "bist_en": 0, "capture": 0, "pattern": 0, "inject": [0] * rows, "col_id": 0}


class Tile:
    """One column of PEs, row 0 at the south."""

    def __init__(self, col_id, rows):
        self.col_id = col_id
        self.rows = rows
        self.pes = [PE(row) for row in range(rows)]

    def east_data_out(self):
        return [pe.out["east"] for pe in self.pes]

    def west_data_out(self):
        return [pe.out["west"] for pe in self.pes]

    def step(self, band, west_data_in, west_ft_in, east_data_in, east_ft_in):
        band = dict(band, col_id=self.col_id)
        norths = [self.pes[r + 1].out["south"] if r + 1 < self.rows else INVALID
                  for r in range(self.rows)]
        souths = [self.pes[r - 1].out["north"] if r > 0 else INVALID
                  for r in range(self.rows)]
        for r, pe in enumerate(self.pes):
            pe.step(band, west_data_in[r], west_ft_in[r], east_data_in[r], east_ft_in[r],
                    norths[r], souths[r])


class Array:
    """The physical array: six tiles, loader rewrite, feeders and collectors."""

    def __init__(self, rows=4, retired=5):
        self.rows = rows
        self.tiles = [Tile(column, rows) for column in range(NUM_COLUMNS)]
        self.retired = retired
        self.context_error = [False] * CONTEXTS
        self.context_loaded = [False] * CONTEXTS
        self.ctx_sel = 0

    # clocking

    def step(self, feeder, band_inputs, active_columns):
        """One edge of every clocked tile. feeder is tile 0 west_data_in per row."""
        rows = self.rows
        zero = [INVALID] * rows
        east_out = [tile.east_data_out() for tile in self.tiles]
        west_out = [tile.west_data_out() for tile in self.tiles]

        west_data_in = [feeder] + east_out[:-1]
        east_data_in = west_out[1:] + [zero]
        # feedthrough wires: east_ft_out = west_data_in, west_ft_out = east_data_in
        west_ft_in = [zero] + west_data_in[:-1]
        east_ft_in = east_data_in[1:] + [zero]

        for column, tile in enumerate(self.tiles):
            if column in active_columns:
                tile.step(band_inputs, west_data_in[column], west_ft_in[column],
                          east_data_in[column], east_ft_in[column])

    def collector_values(self):
        if self.retired == 5:
            return self.tiles[4].east_data_out()
        return self.tiles[5].east_data_out()

    def active_columns(self):
        return [c for c in range(NUM_COLUMNS) if c != self.retired]

    # configuration

    def rewrite(self, word):
        """Loader rewrite of one software word. Returns the word to broadcast, or None
        for an error word, which marks its context as failed."""
        column = field(word, "column")
        row = field(word, "row")
        if column >= LOGICAL_COLUMNS or row >= self.rows:
            return None
        if field(word, "east_ft") or field(word, "west_ft"):
            return None
        physical = column if column < self.retired else column + 1
        word = set_field(word, "column", physical)
        word = set_field(word, "west_ft", 1 if physical - 1 == self.retired else 0)
        word = set_field(word, "east_ft", 1 if physical + 1 == self.retired else 0)
        return word

    def load(self, words):
        """A load of software words. Every word reaches its PE's context five edges after
        its read; the model writes it directly because the array is idle during a load."""
        touched = set()
        failed = set()
        for word in words:
            context = field(word, "context")
            touched.add(context)
            rewritten = self.rewrite(word)
            if rewritten is None:
                failed.add(context)
                continue
            physical = field(rewritten, "column")
            pe = self.tiles[physical].pes[field(rewritten, "row")]
            pe.contexts[context] = rewritten & CONTEXT_MASK
        for context in touched:
            self.context_loaded[context] = True
            self.context_error[context] = context in failed
        self._settle_control()

    def set_retired(self, column):
        if column != self.retired:
            self.context_loaded = [False] * CONTEXTS
            self.context_error = [False] * CONTEXTS
        self.retired = column

    def _settle_control(self):
        # while idle the array is stalled but control_q follows context[ctx_sel]
        for column in self.active_columns():
            for pe in self.tiles[column].pes:
                pe.ctl_q = Control(pe.contexts[self.ctx_sel])
                pe.stall_q = 0

    # kernels

    def kernel_refused(self, ctx):
        return not self.context_loaded[ctx] or self.context_error[ctx]

    def run_kernel(self, ctx, samples, drain, out_row_mask):
        """Run one kernel. samples[r] is the list of row r's samples (signed or 16-bit).
        Returns the list of output beats, each a list of 16-bit lane values."""
        rows = self.rows
        count = len(samples[0])
        if any(len(row) != count for row in samples):
            raise ValueError("rows must hold equal sample counts")
        if self.kernel_refused(ctx):
            raise ConfigError("context %d is not loaded or holds an error word" % ctx)
        self.ctx_sel = ctx
        self._settle_control()
        band = idle_band(rows, ctx_sel=ctx)
        active = self.active_columns()
        collected = [[] for _ in range(rows)]
        pes = [pe for column in active for pe in self.tiles[column].pes]
        self.mac_trace = []

        for cycle in range(count + drain):
            for row, (valid, data) in enumerate(self.collector_values()):
                if valid is X or (valid and data is X):
                    raise UnknownResult("row %d result in array cycle %d depends on "
                                        "unknown state" % (row, cycle))
                if valid:
                    collected[row].append(data)
            if cycle < count:
                feeder = [(1, samples[r][cycle] & 0xFFFF) for r in range(rows)]
            else:
                feeder = [INVALID] * rows
            before = sum(pe.macs for pe in pes)
            self.step(feeder, band, active)
            self.mac_trace.append(sum(pe.macs for pe in pes) - before)

        # the last edge's outputs are not collected; a well-drained kernel leaves them invalid
        for row, (valid, data) in enumerate(self.collector_values()):
            if valid is X or valid:
                raise UnknownResult("row %d still has a valid result after the drain" % row)

        masked = [r for r in range(rows) if out_row_mask >> r & 1]
        for r in range(rows):
            if r not in masked and collected[r]:
                raise ValueError("row %d produced results but is not in OUT_ROW_MASK" % r)
        lengths = {len(collected[r]) for r in masked}
        if len(lengths) > 1:
            raise ValueError("masked rows produced unequal result counts %s" % sorted(lengths))
        beats = []
        for index in range(lengths.pop() if lengths else 0):
            beats.append([collected[r][index] if r in masked else 0 for r in range(rows)])
        return beats

    # BIST

    def sweep(self, inject_mask=0, cycles=None):
        """A BIST sweep over every column, from t = 0 at the tile band. Returns the 24
        signatures as {(column, row): misr}. inject_mask bit 4*column + row flips that
        PE's MISR input during capture."""
        rows = self.rows
        if cycles is None:
            cycles = BIST_WARMUP + BIST_LENGTH + 4
        state = BIST_SEED
        for t in range(cycles + 1):
            capture = 1 if BIST_WARMUP <= t < BIST_WARMUP + BIST_LENGTH else 0
            for column, tile in enumerate(self.tiles):
                inject = [(inject_mask >> (4 * column + r)) & 1 if capture else 0
                          for r in range(rows)]
                band = {"cfg_valid": 0, "cfg_data": 0, "stall": 0, "ctx_sel": self.ctx_sel,
                        "bist_en": 1, "capture": capture, "pattern": state,
                        "inject": inject, "col_id": column}
                zero = [INVALID] * rows
                tile.step(band, zero, zero, zero, zero)
            state = lfsr_next(state)
        signatures = {(c, r): self.tiles[c].pes[r].misr
                      for c in range(NUM_COLUMNS) for r in range(rows)}
        return signatures

    def finish_sweep(self, signatures, golden):
        """Fault map and remap after a sweep; the datapath is left unknown."""
        failed_columns = sorted({c for (c, r), value in signatures.items() if value != golden})
        for tile in self.tiles:
            for pe in tile.pes:
                pe.set_unknown()
                pe.misr = 0
                pe.bist_q = 0
                pe.capture_q = 0
                pe.inject_q = 0
        fatal = len(failed_columns) >= 2
        if not fatal:
            self.set_retired(failed_columns[0] if failed_columns else 5)
        self._settle_control()
        return failed_columns, fatal


def fault_bits(signatures, golden):
    """FAULT_MAP value of a sweep: bit 4c + r set for each PE (c, r) whose signature differs."""
    return sum(1 << (4 * column + row) for (column, row), value in signatures.items()
               if value != golden)


# core register offsets of the fault registers, and the last mapped byte address

REG_FAULT_MAP = 0x02C
REG_BIST_INJECT = 0x030
REG_FAULT_HISTORY = 0x040
LAST_REGISTER = REG_FAULT_HISTORY
PE_BITS = (1 << 24) - 1


def register_mapped(address):
    """A transfer above the last register ends with apb_pslverr and no effect. Byte address
    bits 1:0 are ignored."""
    return (address & 0xFFC) <= LAST_REGISTER


def next_history(history, set_bits, clear_bits):
    """A sweep that sets a bit on the edge of a clear wins over it."""
    return (history & ~clear_bits) | set_bits


class FaultRegisters:
    """FAULT_MAP, FAULT_HISTORY and BIST_INJECT as the core steps them, one clk edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        """rst_n"""
        self.fault_map = 0
        self.fault_history = 0
        self.bist_inject = 0

    def apb_reset(self):
        """presetn alone reaches no core register."""

    def read(self, address):
        word = address & 0xFFC
        if word == REG_FAULT_MAP:
            return self.fault_map
        if word == REG_FAULT_HISTORY:
            return self.fault_history
        if word == REG_BIST_INJECT:
            return self.bist_inject
        raise KeyError("0x%03x is not a fault register" % address)

    def edge(self, access=None, sweep_map=None):
        """One clk edge. access is (write, address, data) for a transfer that the core
        performs on this edge, and sweep_map the 24 results that a sweep writes on it.
        Returns (read_data, error); a read returns the value from before the edge."""
        read_data = 0
        error = False
        clear_bits = 0
        if access is not None:
            write, address, data = access
            word = address & 0xFFC
            if not register_mapped(address):
                error = True
            elif not write:
                read_data = self.read(address)
            elif word == REG_FAULT_HISTORY:
                clear_bits = data & PE_BITS
            elif word == REG_BIST_INJECT:
                self.bist_inject = data & PE_BITS
        set_bits = 0
        if sweep_map is not None:
            self.fault_map = sweep_map & PE_BITS
            set_bits = self.fault_map
        self.fault_history = next_history(self.fault_history, set_bits, clear_bits)
        return read_data, error

    def sweep(self, array, golden, access=None):
        """A whole sweep of the array with the current BIST_INJECT, whose results land on one
        edge together with access. Returns what finish_sweep gives and the access's outcome."""
        signatures = array.sweep(inject_mask=self.bist_inject)
        outcome = self.edge(access, sweep_map=fault_bits(signatures, golden))
        return array.finish_sweep(signatures, golden), outcome


def pe_bist_signature(start_state=None, rows=1):
    """MISR of one PE driven with the band sequence of a sweep. During a sweep every PE
    sees only the pattern bus, so the single PE stands for all 24."""
    pe = PE(0)
    if start_state is not None:
        pe.randomize(start_state)
    state = BIST_SEED
    end = BIST_WARMUP + BIST_LENGTH + 8
    for t in range(end):
        capture = 1 if BIST_WARMUP <= t < BIST_WARMUP + BIST_LENGTH else 0
        band = {"cfg_valid": 0, "cfg_data": 0, "stall": 0, "ctx_sel": 0, "bist_en": 1,
                "capture": capture, "pattern": state, "inject": [0], "col_id": 0}
        pe.step(band, INVALID, INVALID, INVALID, INVALID, INVALID, INVALID)
        state = lfsr_next(state)
    return pe.misr


def bist_golden():
    golden = pe_bist_signature()
    for seed in range(8):
        value = pe_bist_signature(random.Random(seed))
        if value != golden:
            raise AssertionError("signature depends on the start state (seed %d: %04x, "
                                 "reset: %04x)" % (seed, value, golden))
    return golden
