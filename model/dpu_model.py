# ==========================================================================
# dpu_model.py  Bit-exact reference model of the dpu block
# ==========================================================================

import sys
from collections import Counter, deque, namedtuple
from dataclasses import dataclass, replace

# ==========================================================================
# Constants
# ==========================================================================

ELEMENTS          = 32
GROUPS            = 8
MATRIX_ROWS       = 32
BANKS             = 4
BANK_ROWS         = 256
SLOTS             = 512
ACC_LIMIT         = 1 << 81
GUARD_LIMIT       = 1 << 79
LOOK_AHEAD        = 3
RAISE_DISTANCE    = 4
EXP_MAX           = 63
ESTIMATE_MANT_MAX = 255
ESTIMATE_EXP_MAX  = 127
BOUND_MAX         = 63

OP_DOT            = 0x1
OP_FILL           = 0x2
OP_LOADVEC        = 0x3

REG_ID            = 0x00
REG_CANCEL_BITS   = 0x01
REG_STATUS        = 0x02
REG_RESULTS       = 0x03
REG_SCRATCH       = 0x04
ID_VALUE          = 0x44505531
CANCEL_BITS_RESET = 40

QUIET_NAN         = 0x7FC00000
POS_INF           = 0x7F800000
NEG_INF           = 0xFF800000
MASK32            = 0xFFFFFFFF
HEX_DIGITS        = set("0123456789abcdefABCDEF")

NAN, INFINITE, ZERO, FINITE = "nan", "infinite", "zero", "finite"


class ModelError(Exception):
    pass


class AccumulatorOverflow(ModelError):
    pass


# ==========================================================================
# Operation words
# ==========================================================================

Operation = namedtuple(
    "Operation", "opcode bank row count slot restore save writeback wbidx")


def decode(word):
    return Operation(
        opcode=word >> 60 & 0xF,
        bank=word >> 58 & 0x3,
        row=word >> 53 & 0x1F,
        count=(word >> 48 & 0x1F) + 1,
        slot=word >> 39 & 0x1FF,
        restore=bool(word >> 38 & 1),
        save=bool(word >> 37 & 1),
        writeback=bool(word >> 36 & 1),
        wbidx=word >> 31 & 0x1F)


def encode_dot(bank, row, count, slot, restore=False, save=False,
               writeback=False, wbidx=0):
    assert 1 <= count <= MATRIX_ROWS
    return (OP_DOT << 60 | bank << 58 | row << 53 | (count - 1) << 48
            | slot << 39 | int(restore) << 38 | int(save) << 37
            | int(writeback) << 36 | wbidx << 31)


def encode_fill(bank, row, count):
    assert 1 <= count <= MATRIX_ROWS
    return OP_FILL << 60 | bank << 58 | row << 53 | (count - 1) << 48


def encode_loadvec():
    return OP_LOADVEC << 60


# ==========================================================================
# Products
# ==========================================================================

Product = namedtuple("Product", "kind sign significand exponent")


def multiply(a, b):
    sign = (a ^ b) >> 31 & 1
    biased_a, fraction_a = a >> 23 & 0xFF, a & 0x7FFFFF
    biased_b, fraction_b = b >> 23 & 0xFF, b & 0x7FFFFF
    nan_a = biased_a == 0xFF and fraction_a != 0
    nan_b = biased_b == 0xFF and fraction_b != 0
    inf_a = biased_a == 0xFF and fraction_a == 0
    inf_b = biased_b == 0xFF and fraction_b == 0
    zero_a = biased_a == 0 and fraction_a == 0
    zero_b = biased_b == 0 and fraction_b == 0

    if nan_a or nan_b or (inf_a and zero_b) or (inf_b and zero_a):
        return Product(NAN, sign, 0, 0)
    if inf_a or inf_b:
        return Product(INFINITE, sign, 0, 0)
    if zero_a or zero_b:
        return Product(ZERO, sign, 0, 0)

    significand_a = fraction_a | 1 << 23 if biased_a else fraction_a
    significand_b = fraction_b | 1 << 23 if biased_b else fraction_b
    return Product(FINITE, sign, significand_a * significand_b,
                   max(biased_a, 1) + max(biased_b, 1))


def align(product, exponent):
    high, low = product.exponent >> 4, product.exponent & 0xF
    if high > exponent:
        raise ModelError("product above the accumulator exponent")
    magnitude = (product.significand << low << 16) >> 16 * (exponent - high)
    return -magnitude if product.sign else magnitude


# ==========================================================================
# Normalizer
# ==========================================================================

def round_shift(magnitude, shift):
    if shift <= 0:
        return magnitude << -shift
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def normalize(accumulator, exponent):
    if accumulator == 0:
        return 0
    sign = 1 << 31 if accumulator < 0 else 0
    magnitude = abs(accumulator)
    lead = magnitude.bit_length() - 1
    biased = lead + 16 * exponent - 189

    if biased >= 1:
        significand = round_shift(magnitude, lead - 23)
        if significand >> 24:
            significand >>= 1
            biased += 1
        if biased >= 0xFF:
            return sign | POS_INF
        return sign | biased << 23 | significand & 0x7FFFFF

    # Subnormal in units of 2^-149, where a carry into bit 23 gives the smallest normal
    return sign | round_shift(magnitude, 167 - 16 * exponent)


# ==========================================================================
# Slot state and partial-sum rows
# ==========================================================================

@dataclass
class SlotState:
    accumulator: int = 0
    exponent: int = 0
    nan: bool = False
    pinf: bool = False
    ninf: bool = False
    estimate_mantissa: int = 0
    estimate_exponent: int = 0


def pack_state(state):
    if not -ACC_LIMIT <= state.accumulator < ACC_LIMIT:
        raise AccumulatorOverflow("saved accumulator outside 82 bits")
    if not (0 <= state.exponent <= EXP_MAX
            and 0 <= state.estimate_mantissa <= ESTIMATE_MANT_MAX
            and 0 <= state.estimate_exponent <= ESTIMATE_EXP_MAX):
        raise ModelError("saved field out of range")
    return (state.accumulator & (1 << 82) - 1
            | state.exponent << 82
            | int(state.nan) << 88 | int(state.pinf) << 89
            | int(state.ninf) << 90
            | state.estimate_mantissa << 91
            | state.estimate_exponent << 99)


def unpack_state(row):
    accumulator = row & (1 << 82) - 1
    if accumulator >> 81:
        accumulator -= 1 << 82
    return SlotState(
        accumulator=accumulator,
        exponent=row >> 82 & 0x3F,
        nan=bool(row >> 88 & 1),
        pinf=bool(row >> 89 & 1),
        ninf=bool(row >> 90 & 1),
        estimate_mantissa=row >> 91 & 0xFF,
        estimate_exponent=row >> 99 & 0x7F)


def beyond_guard(accumulator):
    # Bits 81, 80 and 79 not all equal
    return not -GUARD_LIMIT <= accumulator < GUARD_LIMIT


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# ==========================================================================
# Block model
# ==========================================================================

class DotProductUnit:

    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.beats = ELEMENTS // lanes
        self.required_offset = 1 + (lanes - 1).bit_length()  # 1 + log2(LANES)
        self.banks = [[None] * BANK_ROWS for _ in range(BANKS)]
        self.regfile = [None] * ELEMENTS
        self.psum = {}
        self.loads = deque()
        self.results = []
        self.cancel_bits = CANCEL_BITS_RESET
        self.scratch = 0
        self.bad_op = False
        self.stats = Counter()
        self.peak = 0

    # ----------------------------------------------------------------------
    # Register port
    # ----------------------------------------------------------------------

    def write_register(self, address, data):
        if address == REG_CANCEL_BITS:
            self.cancel_bits = data & 0x7F
        elif address == REG_STATUS and data & 2:
            self.bad_op = False
        elif address == REG_SCRATCH:
            self.scratch = data & MASK32

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CANCEL_BITS: self.cancel_bits,
            REG_STATUS: 1 | int(self.bad_op) << 1,
            REG_RESULTS: len(self.results) & MASK32,
            REG_SCRATCH: self.scratch,
        }
        return values.get(address, 0)

    # ----------------------------------------------------------------------
    # Load and operation streams
    # ----------------------------------------------------------------------

    def load(self, word):
        self.loads.append(word)

    def take_load(self):
        if not self.loads:
            raise ModelError("load stream ran out")
        return self.loads.popleft()

    def operate(self, word):
        operation = decode(word)
        if operation.opcode == OP_DOT:
            return self.dot(operation)
        if operation.opcode == OP_FILL:
            self.fill(operation)
        elif operation.opcode == OP_LOADVEC:
            self.loadvec()
        else:
            self.bad_op = True
        return []

    def fill(self, operation):
        for index in range(operation.count):
            row = (operation.row + index) % MATRIX_ROWS
            for group in range(GROUPS):
                self.banks[operation.bank][8 * row + group] = self.take_load()

    def loadvec(self):
        for group in range(GROUPS):
            word = self.take_load()
            for lane in range(4):
                self.regfile[4 * group + lane] = word >> 32 * lane & MASK32

    def matrix_row(self, bank, row):
        words = self.banks[bank][8 * row:8 * row + 8]
        if None in words:
            raise ModelError(f"bank {bank} row {row} read before FILL")
        return [word >> 32 * lane & MASK32 for word in words for lane in range(4)]

    def dot(self, operation):
        # Every row sees the register file as at issue
        vector = list(self.regfile)
        if None in vector:
            raise ModelError("register file read before LOADVEC")

        produced = []
        writebacks = []
        for index in range(operation.count):
            row = (operation.row + index) % MATRIX_ROWS
            slot = (operation.slot + index) % SLOTS
            start = self.restore(slot) if operation.restore else SlotState()
            end = self.run_row(self.matrix_row(operation.bank, row), vector, start)
            if operation.save:
                self.save(slot, end)
                continue
            word = self.result_word(end, slot)
            produced.append(word)
            if operation.writeback:
                writebacks.append(((operation.wbidx + index) % ELEMENTS, word & MASK32))

        # Write-backs land after the last row
        for entry, value in writebacks:
            self.regfile[entry] = value
        self.results.extend(produced)
        return produced

    # ----------------------------------------------------------------------
    # Save and restore
    # ----------------------------------------------------------------------

    def save(self, slot, state):
        if beyond_guard(state.accumulator):
            state = replace(state, accumulator=state.accumulator >> 16,
                            exponent=state.exponent + 1)
            self.stats["save_shift"] += 1
        self.psum[slot] = pack_state(state)

    def restore(self, slot):
        if slot not in self.psum:
            raise ModelError(f"restore of slot {slot} that was never saved")
        return unpack_state(self.psum[slot])

    # ----------------------------------------------------------------------
    # One row
    # ----------------------------------------------------------------------

    def run_row(self, elements, vector, start):
        state = replace(start)
        beats = [[multiply(elements[j], vector[j])
                  for j in range(k * self.lanes, (k + 1) * self.lanes)]
                 for k in range(self.beats)]

        # Flags, required exponents and estimator
        required = []
        for products in beats:
            for product in products:
                if product.kind == NAN:
                    state.nan = True
                elif product.kind == INFINITE and product.sign:
                    state.ninf = True
                elif product.kind == INFINITE:
                    state.pinf = True
            exponents = [p.exponent for p in products if p.kind == FINITE]
            if not exponents:
                required.append(0)
                continue
            emax = max(exponents)
            required.append((emax + self.required_offset) >> 4)
            self.estimate(state, len(exponents), emax)
            self.stats["finite_products"] += len(exponents)

        # Look-ahead targets by beat index
        last = self.beats - 1
        targets = [max([0] + [required[j] - (j - k)
                              for j in range(k, min(k + LOOK_AHEAD, last) + 1)])
                   for k in range(self.beats)]

        # Accumulate loop
        sums, exponents = [], []
        for k, products in enumerate(beats):
            if k == 0:
                exponent = max(start.exponent, targets[0])
                rise = exponent - start.exponent
                accumulator = start.accumulator >> 16 * rise
                if start.exponent or start.accumulator:
                    self.stats[f"restore_rise_{min(rise, 6)}"] += 1
            else:
                previous = exponents[k - 1]
                overflow_raise = int(k >= RAISE_DISTANCE
                                     and beyond_guard(sums[k - RAISE_DISTANCE])
                                     and previous == exponents[k - RAISE_DISTANCE])
                exponent = max(previous + overflow_raise, targets[k])
                step = exponent - previous
                self.stats["raise"] += overflow_raise
                if step == 0:
                    accumulator = sums[k - 1]
                elif step == 1:
                    accumulator = sums[k - 1] >> 16
                else:
                    accumulator = 0
                    self.stats["flush"] += 1

            if exponent > EXP_MAX:
                raise ModelError("accumulator exponent above 63")
            accumulator += sum(align(p, exponent) for p in products if p.kind == FINITE)
            if not -ACC_LIMIT <= accumulator < ACC_LIMIT:
                raise AccumulatorOverflow(
                    f"accumulator {accumulator:#x} outside 82 bits at beat {k}")
            self.peak = max(self.peak, abs(accumulator))
            sums.append(accumulator)
            exponents.append(exponent)

        state.accumulator, state.exponent = sums[-1], exponents[-1]
        self.stats["rows"] += 1
        return state

    def estimate(self, state, count, emax):
        mantissa, exponent = state.estimate_mantissa, state.estimate_exponent
        quarter, remainder = emax >> 2, emax & 3
        term = count << remainder
        if quarter > exponent:
            mantissa = ceil_div(mantissa, 16 ** (quarter - exponent))
            exponent = quarter
        mantissa += ceil_div(term, 16 ** (exponent - quarter))
        if mantissa > ESTIMATE_MANT_MAX:
            exponent += 1
            mantissa = ceil_div(mantissa, 16)

        # Q has 7 bits, so the sum saturates there. Any result then reports 63.
        if exponent > ESTIMATE_EXP_MAX:
            mantissa, exponent = ESTIMATE_MANT_MAX, ESTIMATE_EXP_MAX
            self.stats["estimate_saturate"] += 1
        state.estimate_mantissa, state.estimate_exponent = mantissa, exponent

    # ----------------------------------------------------------------------
    # Result word
    # ----------------------------------------------------------------------

    def result_word(self, state, slot):
        value = normalize(state.accumulator, state.exponent)
        flagged = state.nan or state.pinf or state.ninf
        if state.nan or (state.pinf and state.ninf):
            value = QUIET_NAN
        elif state.pinf:
            value = POS_INF
        elif state.ninf:
            value = NEG_INF

        significant = abs(state.accumulator).bit_length()
        cancel = (state.estimate_mantissa != 0 and not flagged
                  and significant < self.cancel_bits)

        biased = value >> 23 & 0xFF
        if biased == 0xFF:
            bound = BOUND_MAX
        elif state.estimate_mantissa == 0:
            bound = 0
        else:
            bound = ((state.estimate_mantissa - 1).bit_length()
                     + 4 * state.estimate_exponent - 124 - max(biased, 1))
            bound = min(max(bound, 0), BOUND_MAX)

        self.stats["cancel"] += cancel
        return slot << 39 | bound << 33 | int(cancel) << 32 | value


# ==========================================================================
# Case files
# ==========================================================================

Case = namedtuple("Case", "lanes registers loads operations expected window")


def read_case(path):
    lanes, window = None, None
    registers, loads, operations, expected = [], [], [], []
    widths = {"load": 32, "op": 16, "expect": 12}

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            fields = text.split()
            where = f"{path}:{number}"
            if not fields:
                raise ModelError(f"{where}: empty line")
            key, values = fields[0], fields[1:]

            if lanes is None:
                if key != "lanes" or values not in (["2"], ["4"]):
                    raise ModelError(f"{where}: first item must be lanes 2 or 4")
                lanes = int(values[0])
            elif key == "cfg":
                if (loads or operations or len(values) != 2
                        or [len(value) for value in values] != [2, 8]
                        or not all(c in HEX_DIGITS for c in "".join(values))):
                    raise ModelError(f"{where}: bad cfg line")
                registers.append((int(values[0], 16), int(values[1], 16)))
            elif key in widths:
                if (len(values) != 1 or len(values[0]) != widths[key]
                        or not all(c in HEX_DIGITS for c in values[0])):
                    raise ModelError(f"{where}: bad {key} line")
                word = int(values[0], 16)
                {"load": loads, "op": operations, "expect": expected}[key].append(word)
            elif key == "window":
                if window is not None or len(values) != 3 or not all(
                        value.isdigit() for value in values):
                    raise ModelError(f"{where}: bad window line")
                window = tuple(int(value) for value in values)
            else:
                raise ModelError(f"{where}: unknown item {key!r}")

    if lanes is None:
        raise ModelError(f"{path}: no lanes line")
    return Case(lanes, registers, loads, operations, expected, window)


def replay(case):
    model = DotProductUnit(case.lanes)
    for address, data in case.registers:
        model.write_register(address, data)
    for word in case.loads:
        model.load(word)
    for word in case.operations:
        model.operate(word)
    if model.loads:
        raise ModelError(f"{len(model.loads)} load words left unused")
    return model


def main(paths):
    failed = 0
    for path in paths:
        case = read_case(path)
        results = replay(case).results
        mismatches = sum(a != b for a, b in zip(results, case.expected))
        mismatches += abs(len(results) - len(case.expected))
        status = "FAIL" if mismatches else "ok"
        print(f"{path}: {len(results)} results, {mismatches} mismatches  {status}")
        failed += bool(mismatches)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: python3 model/dpu_model.py tests/cases/NAME.txt ...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
