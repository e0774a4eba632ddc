# ==========================================================================
# test_model.py  Reference model against exact rational arithmetic
# ==========================================================================

import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import dpu_model as dm  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
ONE = 0x3F800000
LIMIT_81 = 1 << 81

# ==========================================================================
# Exact oracle
# ==========================================================================

def exact(word):
    biased, fraction = word >> 23 & 0xFF, word & 0x7FFFFF
    assert biased != 0xFF
    magnitude = (Fraction(fraction) if biased == 0
                 else Fraction(fraction | 1 << 23) * Fraction(2) ** (biased - 1))
    magnitude *= Fraction(2) ** -149
    return -magnitude if word >> 31 else magnitude


def round_fp32(value):
    # A nonzero value that rounds to zero keeps its sign
    if value == 0:
        return 0
    sign = 1 << 31 if value < 0 else 0
    magnitude = abs(value)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    quantum = Fraction(2) ** (max(power, -126) - 23)
    scaled = magnitude / quantum
    units = scaled.numerator // scaled.denominator
    rest = scaled - units
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and units % 2):
        units += 1
    rounded = units * quantum
    if rounded >= 2 ** 128:
        return sign | 0x7F800000
    if rounded < Fraction(2) ** -126:
        return sign | units
    power = rounded.numerator.bit_length() - rounded.denominator.bit_length()
    if Fraction(2) ** power > rounded:
        power -= 1
    significand = rounded / Fraction(2) ** (power - 23)
    assert significand.denominator == 1
    return sign | (power + 127) << 23 | int(significand) - (1 << 23)


def scale(exponent):
    return Fraction(2) ** (16 * exponent - 316)


def row_word(elements, vector, lanes=4, start=None, cancel_bits=40):
    model = dm.DotProductUnit(lanes)
    model.cancel_bits = cancel_bits
    state = model.run_row(elements, vector, start or dm.SlotState())
    return model.result_word(state, 0), state, model


def padded(values, width=32, fill=0):
    return list(values) + [fill] * (width - len(values))


# ==========================================================================
# Normalizer
# ==========================================================================

def test_oracle_rounding_self_check():
    assert round_fp32(Fraction(1)) == ONE
    assert round_fp32(Fraction(2) ** -149) == 0x00000001
    assert round_fp32(Fraction(2) ** -150) == 0x00000000
    assert round_fp32(-Fraction(2) ** -150) == 0x80000000
    assert round_fp32(Fraction(2) ** 128) == 0x7F800000
    assert round_fp32(1 + Fraction(2) ** -24) == ONE
    assert round_fp32(1 + Fraction(3, 2 ** 24)) == 0x3F800002


def test_normalizer_random():
    rng = random.Random(11)
    for _ in range(20000):
        exponent = rng.randrange(64)
        lead = rng.randrange(82)
        if rng.random() < 0.7:
            # Steer the value towards the subnormal, normal and overflow edges
            lead = min(max(rng.randint(-40, 270) + 189 - 16 * exponent, 0), 80)
        magnitude = 1 << lead | rng.getrandbits(lead) if lead else 1
        if rng.random() < 0.3 and lead > 26:
            cut = rng.randint(1, lead - 1)
            magnitude = magnitude >> cut << cut | (1 << cut - 1)
        accumulator = -magnitude if rng.random() < 0.5 else magnitude
        expected = round_fp32(accumulator * scale(exponent))
        assert dm.normalize(accumulator, exponent) == expected, (accumulator, exponent)


def test_normalizer_edges():
    cases = []
    for exponent in range(64):
        for lead in range(82):
            for low in (0, 1, 2, 3):
                magnitude = 1 << lead
                if lead >= 24:
                    magnitude |= (1 << lead - 23) - 1 if low == 3 else low << lead - 24
                cases.append((magnitude, exponent))
                cases.append((-magnitude, exponent))
    cases.append((0, 0))
    for accumulator, exponent in cases:
        expected = round_fp32(accumulator * scale(exponent))
        assert dm.normalize(accumulator, exponent) == expected, (accumulator, exponent)


# ==========================================================================
# Whole rows without truncation
# ==========================================================================

def same_height_row(rng, height):
    elements, vector = [], []
    for _ in range(32):
        if rng.random() < 0.05:
            elements.append(rng.choice((0, 0x80000000)))
            vector.append(rng.getrandbits(31) & 0x7F7FFFFF)
            continue
        total = rng.randint(max(2, 16 * height), min(508, 16 * height + 15))
        first = rng.randint(max(1, total - 254), min(254, total - 1))
        second = total - first
        pair = []
        for biased in (first, second):
            if biased == 1 and rng.random() < 0.5:
                pair.append(rng.getrandbits(1) << 31 | rng.randint(1, 0x7FFFFF))
            else:
                pair.append(rng.getrandbits(1) << 31 | biased << 23 | rng.getrandbits(23))
        elements.append(pair[0])
        vector.append(pair[1])
    return elements, vector


@pytest.mark.parametrize("lanes", [4, 2])
def test_row_exact_at_one_height(lanes):
    rng = random.Random(22 + lanes)
    for _ in range(400):
        height = rng.randint(0, 31)
        elements, vector = same_height_row(rng, height)
        total = sum(exact(a) * exact(b) for a, b in zip(elements, vector))
        word, state, model = row_word(elements, vector, lanes)
        assert state.exponent in (height, height + 1)
        assert state.accumulator * scale(state.exponent) == total
        assert word & dm.MASK32 == round_fp32(total)


# ==========================================================================
# Overflow proof
# ==========================================================================

def adversarial_chain(rng, model, slot):
    sign = rng.getrandbits(1) << 31
    vector = [0x3F7FFFFF] * 32
    level = rng.randint(8, 16)
    for index in range(rng.randint(4, 12)):
        elements = []
        for beat in range(8):
            if rng.random() < 0.1:
                elements += [0] * 4
                continue
            height = level + (rng.random() < 0.15)
            low = 12 if rng.random() < 0.8 else rng.randint(0, 12)
            biased = 16 * height + low - 126
            fraction = 0x7FFFFF if rng.random() < 0.7 else rng.randint(0x700000, 0x7FFFFF)
            elements += [sign | biased << 23 | fraction] * 4
        start = model.restore(slot) if index else dm.SlotState()
        model.save(slot, model.run_row(elements, vector, start))
        level = min(level + rng.choice((0, 0, 1, 2)), 22)


def test_overflow_proof_random_chains():
    rng = random.Random(33)
    model = dm.DotProductUnit()
    for slot in range(250):
        adversarial_chain(rng, model, slot)
    assert model.stats["raise"] > 0 and model.stats["save_shift"] > 0
    assert model.peak < 3 << 79


def test_overflow_check_fires_on_bad_start():
    model = dm.DotProductUnit()
    start = dm.SlotState(accumulator=LIMIT_81 - (1 << 77), exponent=15)
    with pytest.raises(dm.AccumulatorOverflow):
        model.run_row([0x3F7FFFFF] * 32, [0x3F7FFFFF] * 32, start)


# ==========================================================================
# Spot checks by class
# ==========================================================================

def fields(word):
    return word & dm.MASK32, word >> 32 & 1, word >> 33 & 0x3F


@pytest.mark.parametrize("values, vector_value, expected", [
    ([], ONE, (0x00000000, 0, 0)),
    ([0x80000000, 0x00000000], ONE, (0x00000000, 0, 0)),
    ([ONE], ONE, (ONE, 0, 3)),
    ([0x00000001], ONE, (0x00000001, 0, 3)),
    ([0x7FC00000, ONE], ONE, (0x7FC00000, 0, 63)),
    ([0x7F800001], ONE, (0x7FC00000, 0, 63)),
    ([0x7F800000, ONE], ONE, (0x7F800000, 0, 63)),
    ([0xFF800000, ONE], ONE, (0xFF800000, 0, 63)),
    ([0x7F800000, 0xFF800000], ONE, (0x7FC00000, 0, 63)),
    ([0x7F800000], 0x00000000, (0x7FC00000, 0, 63)),
    ([ONE, 0xBF800000], ONE, (0x00000000, 1, 63)),
    ([ONE, 0x33800000], ONE, (ONE, 0, 4)),
    ([0x71800000], 0x71800000, (0x7F800000, 0, 63)),
    ([0x7F7FFFFF, 0x7F7FFFFF], ONE, (0x7F800000, 0, 63)),
    ([0x80000001], 0x3F000000, (0x80000000, 1, 2)),
    ([ONE, 0xBF7FFFFC], ONE, (0x34800000, 1, 26)),
    ([ONE, 0xBF7FFFF8], ONE, (0x35000000, 0, 25)),
])
def test_spot_values(values, vector_value, expected):
    word, _, _ = row_word(padded(values), [vector_value] * 32)
    assert fields(word) == expected


def test_schedule_spot_checks():
    ones = [ONE] * 32

    # Beat 0 cancels at E = 18, the -2^-30 of beat 1 is aligned at E = 19
    elements = [0] * 32
    elements[0], elements[1], elements[4] = 0x48800000, 0xC8800000, 0xB0800000
    elements[8], elements[12] = 0x60800000, 0xE0800000
    word, state, _ = row_word(elements, ones)
    assert (state.exponent, state.accumulator) == (20, 0)
    assert fields(word) == (0x00000000, 1, 63)

    # 32.0 at E = 16 restored against products at h = 17 and 19
    elements = padded([0x48800000, 0xC8800000, 0x58800000, 0xD8800000])
    word, state, _ = row_word(elements, ones, start=dm.SlotState(1 << 65, 16))
    assert state.exponent == 19 and word & dm.MASK32 == 0x42000000

    # A rise of five steps at restore floors a negative value to -1
    elements = padded([0x68800000, 0xE8800000])
    for saved, value in ((31 << 60, 0x00000000), (-31 << 60, 0xC9800000)):
        word, state, _ = row_word(elements, ones, start=dm.SlotState(saved, 16))
        assert (state.exponent, word & dm.MASK32) == (21, value)

    # Overflow raise four adds after the accumulator passes 2^79
    word, state, model = row_word([0x3F7FFFFF] * 32, [0x3F7FFFFF] * 32)
    assert model.stats["raise"] == 1 and state.exponent == 16


def test_cancel_threshold_register():
    elements = padded([ONE, 0xBF7FFFFC])
    model = dm.DotProductUnit()
    model.write_register(dm.REG_CANCEL_BITS, 0xFFFFFF27)
    assert model.read_register(dm.REG_CANCEL_BITS) == 39
    word = model.result_word(model.run_row(elements, [ONE] * 32, dm.SlotState()), 0)
    assert fields(word)[1] == 0


def test_never_saved_slot_raises():
    model = dm.DotProductUnit()
    for _ in range(16):
        model.load(0)
    model.operate(dm.encode_fill(0, 0, 1))
    model.operate(dm.encode_loadvec())
    with pytest.raises(dm.ModelError):
        model.operate(dm.encode_dot(0, 0, 1, 7, restore=True))


def test_unlisted_opcode_and_status():
    model = dm.DotProductUnit()
    assert model.operate(0x5 << 60 | 123) == []
    assert model.read_register(dm.REG_STATUS) == 0b11
    model.write_register(dm.REG_STATUS, 0b10)
    assert model.read_register(dm.REG_STATUS) == 0b01


def test_writeback_lands_after_last_row():
    model = dm.DotProductUnit()
    rows = [[ONE] * 32, padded([ONE])]
    for elements in rows:
        for group in range(8):
            model.load(gen_cases.pack_word(elements[4 * group:4 * group + 4]))
    for group in range(8):
        model.load(gen_cases.pack_word([ONE] * 4))
    model.operate(dm.encode_fill(0, 0, 2))
    model.operate(dm.encode_loadvec())
    first = model.operate(dm.encode_dot(0, 0, 2, 0, writeback=True, wbidx=0))
    second = model.operate(dm.encode_dot(0, 1, 1, 9))
    assert [w & dm.MASK32 for w in first] == [0x42000000, ONE]
    assert second[0] & dm.MASK32 == 0x42000000 and second[0] >> 39 == 9


def test_partial_sum_layout():
    state = dm.SlotState(accumulator=-2, exponent=0x2A, nan=True, pinf=False,
                         ninf=True, estimate_mantissa=0xC3, estimate_exponent=0x55)
    row = dm.pack_state(state)
    assert row & (1 << 82) - 1 == (1 << 82) - 2
    assert row >> 82 & 0x3F == 0x2A
    assert row >> 88 & 0x7 == 0b101
    assert row >> 91 & 0xFF == 0xC3
    assert row >> 99 & 0x7F == 0x55
    assert row >> 106 == 0
    assert dm.unpack_state(row) == state


def test_save_rule_at_guard_limit():
    model = dm.DotProductUnit()
    model.save(1, dm.SlotState(accumulator=-(1 << 79), exponent=15))
    model.save(2, dm.SlotState(accumulator=1 << 79, exponent=15))
    assert model.restore(1) == dm.SlotState(accumulator=-(1 << 79), exponent=15)
    assert model.restore(2) == dm.SlotState(accumulator=1 << 63, exponent=16)


# ==========================================================================
# Case files
# ==========================================================================

@pytest.mark.parametrize("name", [name for name, _ in gen_cases.GENERATORS])
def test_case_file_replays(name):
    case = dm.read_case(CASES / name)
    assert case.lanes == 4
    assert dm.replay(case).results == case.expected


def test_case_files_match_generator():
    assert gen_cases.main(["--check"]) == 0


def test_check_fails_on_edited_case(tmp_path):
    shutil.copytree(CASES, tmp_path, dirs_exist_ok=True)
    path = tmp_path / "special.txt"
    lines = path.read_text().splitlines(keepends=True)
    index = next(i for i, line in enumerate(lines) if line.startswith("expect"))
    lines[index] = "expect 000000000000\n" if "000000000000" not in lines[index] \
        else "expect 000000000001\n"
    path.write_text("".join(lines))
    assert gen_cases.main(["--check", "--out", str(tmp_path)]) == 1
    (tmp_path / "special.txt").unlink()
    assert gen_cases.main(["--check", "--out", str(tmp_path)]) == 1


@pytest.mark.parametrize("text", [
    "op 1000000000000000\n",
    "lanes 4\nload 1234\n",
    "lanes 4\nop 1000000000000000\ncfg 01 0000003c\n",
    "lanes 4\nexpect 00000000000g\n",
    "lanes 4\nwait 3\n",
    "lanes 4\n\n",
])
def test_case_reader_rejects(tmp_path, text):
    path = tmp_path / "bad.txt"
    path.write_text(text)
    with pytest.raises(dm.ModelError):
        dm.read_case(path)
