import filecmp
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import crd_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

ONE = 0x3F800000
MAX = 0x7F7FFFFF
INF = 0x7F800000
TINY = 0x00000001
SIGN = 0x80000000


def add(a, b):
    return int(m.fp32_add(np.uint32(a), np.uint32(b)))


def lanes(*values):
    """Host values for lane 0, the other lanes zero."""
    out = np.zeros((m.HOSTS, m.VALUES), dtype=np.uint32)
    out[:, 0] = values
    return out


# EXACT ROUNDING REFERENCE

def round_binary32(value):
    """Round an exact rational to binary32 with round to nearest even."""
    if value == 0:
        return 0
    sign = SIGN if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)
    quantum = Fraction(2) ** (exponent - 23)
    steps, remainder = divmod(magnitude, quantum)
    if remainder > quantum / 2 or (remainder == quantum / 2 and steps % 2):
        steps += 1
    rounded = steps * quantum
    if rounded >= Fraction(2) ** 128:
        return sign | INF
    return sign | int(np.float32(float(rounded)).view(np.uint32))


def random_finite(rng, count):
    exponents = rng.integers(0, 255, size=count)
    bits = (exponents.astype(np.uint32) << 23 | rng.integers(0, 1 << 23, size=count).astype(np.uint32)
            | rng.integers(0, 2, size=count).astype(np.uint32) << 31)
    return bits


def test_add_matches_exact_rounding():
    rng = np.random.default_rng(1)
    a = random_finite(rng, 3000)
    b = random_finite(rng, 3000)
    b[:1000] = (a[:1000] & 0x7F800000) | rng.integers(0, 1 << 23, size=1000).astype(np.uint32)
    b[1000:1500] = rng.integers(0, 1 << 23, size=500).astype(np.uint32)    # subnormals
    got = m.fp32_add(a, b)
    for x, y, z in zip(a, b, got):
        exact = Fraction(float(m.as_float(x))) + Fraction(float(m.as_float(y)))
        if exact == 0:
            continue
        assert int(z) == round_binary32(exact), (hex(x), hex(y))


# FP32 CORNER CASES

def test_ties_round_to_even():
    big = 0x4B800000                              # 2**24
    assert add(big, ONE) == big
    assert add(big, 0x40400000) == big + 2        # 2**24 + 3 -> 2**24 + 4


def test_subnormals_are_kept():
    assert add(TINY, TINY) == 2
    assert add(0x00400000, 0x00400000) == 0x00800000
    assert add(TINY, SIGN | TINY) == 0


def test_nan_is_canonical():
    assert add(0x7F800001, ONE) == m.CANONICAL_NAN
    assert add(0xFFC01234, ONE) == m.CANONICAL_NAN
    assert add(INF, SIGN | INF) == m.CANONICAL_NAN
    assert add(MAX, MAX) == INF


def check_four_negative_zeros():
    for order in [(0, 1, 2, 3), (3, 1, 0, 2)]:
        assert int(m.ordered_sum(lanes(SIGN, SIGN, SIGN, SIGN), order)[0]) == SIGN


def test_zero_signs():
    check_four_negative_zeros()
    assert int(m.ordered_sum(lanes(SIGN, 0, SIGN, SIGN), range(4))[0]) == 0
    assert int(m.ordered_sum(lanes(ONE, SIGN | ONE, SIGN, SIGN), range(4))[0]) == 0


def test_negative_zero_is_an_identity():
    rng = np.random.default_rng(2)
    values = np.concatenate([random_finite(rng, 200),
                             np.array([0, SIGN, INF, SIGN | INF, TINY, SIGN | TINY, MAX],
                                      dtype=np.uint32)])
    assert np.array_equal(m.fp32_add(np.full(len(values), SIGN, np.uint32), values), values)


def test_one_order_for_every_lane():
    values = np.zeros((m.HOSTS, m.VALUES), dtype=np.uint32)
    big = 0x4B800000
    values[:, 0] = [big, SIGN | big, ONE, ONE]
    values[:, 1] = [ONE, ONE, big, SIGN | big]
    candidates = m.sum_candidates(values)
    lane0 = {int(c[0]) for c in candidates}
    lane1 = {int(c[1]) for c in candidates}
    assert lane0 == {0, ONE, 0x40000000}
    assert lane1 == {0, ONE, 0x40000000}
    assert len(candidates) < len(lane0) * len(lane1)
    for order in [(0, 1, 2, 3), (2, 0, 3, 1)]:
        result = m.ordered_sum(values, order)
        assert any(np.array_equal(result, c) for c in candidates)


def test_order_matters_at_overflow():
    candidates = {int(c[0]) for c in m.sum_candidates(lanes(MAX, MAX, SIGN | MAX, 0))}
    assert candidates == {INF, MAX}


def test_exact_data_has_one_answer():
    rng = np.random.default_rng(3)
    steps = rng.integers(-(1 << 22) + 1, 1 << 22, size=(m.HOSTS, m.VALUES))
    values = m.as_bits(np.ldexp(steps.astype(np.float64), -20).astype(np.float32))
    assert len(m.sum_candidates(values)) == 1


# PLACEMENT

@pytest.mark.parametrize("first", range(4))
def test_byte_count_gives_position(first):
    completion = m.data_completion(first, 4 - first)
    assert completion.byte_count == 256 - 64 * first
    assert completion.lower_address == (64 * first) % 128
    outcome = m.place(completion)
    assert [landing.position for landing in outcome.landings] == list(range(first, 4))


def test_split_in_any_order_lands_the_same():
    pieces = [m.data_completion(0, 1), m.data_completion(1, 2), m.data_completion(3, 1)]
    reference = None
    for order in [(0, 1, 2), (2, 1, 0), (1, 2, 0)]:
        plan = [pieces[i] for i in order]
        for delay, piece in enumerate(plan):
            piece.delay = delay
        landed = [(x.position, x.source_position, x.poisoned)
                  for x in m.land_host(plan).landings]
        reference = reference or landed
        assert landed == reference


@pytest.mark.parametrize("fields", [
    dict(kind=0b01011), dict(fmt=0b011), dict(fmt=m.FMT_NO_DATA, length=0, beats=1),
    dict(byte_count=0), dict(byte_count=320), dict(byte_count=96, lower_address=32),
    dict(lower_address=0x40), dict(length=0, beats=1), dict(length=24, beats=2),
    dict(byte_count=64, lower_address=0x40, length=32, beats=2)])
def test_malformed_is_dropped_in_the_top(fields):
    completion = m.Completion(**{**dict(length=64, byte_count=256, lower_address=0, beats=4),
                                 **fields})
    outcome = m.place(completion)
    assert outcome.landings == []
    assert outcome.top_drops == completion.beats


def test_unsuccessful_poisons_the_remaining_beats():
    outcome = m.land_host([m.data_completion(0, 1, delay=1),
                           m.unsuccessful_completion(192, delay=2)])
    assert [x.poisoned for x in outcome.landings] == [False, True, True, True]
    assert outcome.unsuccessful == 1


def check_poisoned_first_half():
    with pytest.raises(m.SpecificationGap):
        m.land_host([m.data_completion(0, 2, poisoned=True)])
    outcome = m.land_host([m.data_completion(0, 2, delay=1, poisoned=True),
                           m.data_completion(2, 2, delay=2)])
    assert [x.poisoned for x in outcome.landings] == [True, True, False, False]
    assert outcome.channel_drops == 0


def test_poisoned_first_half_does_not_close_the_chunk():
    check_poisoned_first_half()


def test_duplicates_and_tag_errors_are_counted():
    outcome = m.land_host([m.data_completion(0, 4, delay=1, tag_xor=0x100),
                           m.data_completion(0, 4, delay=2, tag_xor=0x080),
                           m.data_completion(0, 4, delay=3),
                           m.data_completion(2, 1, delay=4)])
    assert (outcome.top_drops, outcome.channel_drops) == (4, 5)


def test_slot_or_channel_errors_are_refused():
    with pytest.raises(m.SpecificationGap):
        m.place(m.data_completion(0, 4, tag_xor=0x001))


# DESCRIPTORS AND WINDOWS

def windows_with(length=0x10000, base=0x1234_5600_0000, valid=True):
    table = [[m.Window() for _ in range(m.WINDOWS)] for _ in range(m.HOSTS)]
    for host in range(m.HOSTS):
        table[host][1] = m.Window(base + (host << 32), length, valid)
        table[host][2] = m.Window(base + (host << 32) + 0x100000, length, valid)
    return table


def test_encodings_round_trip():
    descriptor = m.Descriptor(0xABCD_1234_5600, 0x1111_2222_3300, 65535)
    assert m.Descriptor.decode(descriptor.encode()) == descriptor
    window = m.Window(0xFEDC_BA98_7654_3200, (1 << 43) - 1, True)
    assert m.Window.decode(window.encode()) == window


@pytest.mark.parametrize("source,destination,count,code", [
    (1 << 43, 2 << 43, 1, 0),
    ((1 << 43) | 0x40, 2 << 43, 1, m.REJECT_ALIGN),
    (1 << 43, (2 << 43) | 0x80, 1, m.REJECT_ALIGN),
    (1 << 43, 2 << 43, 0, m.REJECT_COUNT_ZERO),
    (1 << 43, 2 << 43, 256, 0),
    (1 << 43, 2 << 43, 257, m.REJECT_SOURCE),
    ((1 << 43) | 0xFF00, 2 << 43, 1, 0),
    (1 << 43, (2 << 43) | 0xFF00, 2, m.REJECT_DESTINATION),
    (3 << 43, 2 << 43, 1, m.REJECT_SOURCE),
    (1 << 43, 3 << 43, 1, m.REJECT_DESTINATION),
])
def test_reject_codes(source, destination, count, code):
    result = m.translate(m.Descriptor(source, destination, count), windows_with())
    assert result.code == code


def test_one_host_window_decides():
    table = windows_with()
    table[3][2].valid = False
    assert m.translate(m.Descriptor(1 << 43, 2 << 43, 1), table).code == m.REJECT_DESTINATION


def test_base_low_bits_are_ignored():
    table = windows_with(base=0x1234_5600_005A)
    result = m.translate(m.Descriptor((1 << 43) | 0x300, 2 << 43, 1), table)
    assert result.source_bases[0] == 0x1234_5600_0300


# HEADERS

def test_headers():
    tag = m.make_tag(slot=7, channel=1, generation=1, epoch=2)
    assert tag == 0x2A7
    request = m.read_request_header(0x8000_0000_0000_0100, tag)
    assert request & m.MASK64 == 0x8000_0000_0000_0100
    assert (request >> 64) & 0x3FF == tag and (request >> 74) & 0x7FF == 256
    write = m.write_header(0x40, True)
    assert (write >> 74) & 0x7FF == 64 and (write >> 85) & 7 == 1 and (write >> 88) & 1
    completion = m.completion_header(32, 128, 0, tag=tag)
    assert m.header_tag(completion) == tag
    assert (completion >> 24) & 0xFF == 0b01001010


# ENGINE

def engine_with_windows():
    engine = m.Engine()
    for host in range(m.HOSTS):
        for index, base in ((1, 0x10_0000_0000), (2, 0x20_0000_0000)):
            value = m.Window(base + (host << 28), 1 << 24, True).encode()
            for word in range(4):
                engine.write(0, m.REG_WIN_STAGE + word, (value >> (32 * word)) & 0xFFFFFFFF)
            engine.write(0, m.REG_WIN_WRITE, host << 5 | index)
    return engine


def push(engine, source, destination, count):
    value = m.Descriptor(source, destination, count).encode()
    for word in range(4):
        engine.write(0, m.REG_DESC_STAGE + word, (value >> (32 * word)) & 0xFFFFFFFF)
    return engine.write(0, m.REG_DESC_PUSH, 0)


def fill(engine, value=ONE):
    for record in engine.descriptors:
        if record.translated and record.code == 0 and record.descriptor.count:
            for host in range(m.HOSTS):
                words = np.full((4 * record.descriptor.count, m.VALUES), value, np.uint32)
                engine.memory.add(host, record.translation.source_bases[host], words)


def test_chunks_go_round_the_channels():
    engine = engine_with_windows()
    engine.write(0, m.REG_CTRL, 1)
    push(engine, 1 << 43, 2 << 43, 3)
    push(engine, 1 << 43, 2 << 43, 0)
    push(engine, (1 << 43) | 0x10000, (2 << 43) | 0x10000, 2)
    assert [r.channel for r in engine.reads] == [0, 1, 2, 3, 0]


def test_queue_full_and_queue_index():
    engine = engine_with_windows()
    for _ in range(m.QUEUE_ENTRIES):
        assert not push(engine, 1 << 43, 2 << 43, 0).error
    assert push(engine, 1 << 43, 2 << 43, 0).error
    engine.write(0, m.REG_CTRL, 1)
    assert not push(engine, 1 << 43, (2 << 43) | 0x40, 1).error
    engine.confirm_done(m.QUEUE_ENTRIES + 1)
    assert engine.read(0, m.REG_DONE_COUNT).data == 257
    assert engine.read(0, m.REG_REJECT_COUNT).data == 257
    assert engine.read(0, m.REG_LAST_REJECT).data == 0 | m.REJECT_ALIGN << 8


def test_window_rewrite_under_held_descriptor():
    engine = engine_with_windows()
    push(engine, 1 << 43, 2 << 43, 1)
    value = m.Window(0x99_0000_0000, 1 << 24, True).encode()
    for word in range(4):
        engine.write(0, m.REG_WIN_STAGE + word, (value >> (32 * word)) & 0xFFFFFFFF)
    engine.write(0, m.REG_WIN_WRITE, 0 << 5 | 1)
    engine.write(0, m.REG_CTRL, 1)
    assert engine.reads[0].addresses[0] == 0x99_0000_0000

    push(engine, (1 << 43) | 0x1000, (2 << 43) | 0x1000, 1)
    with pytest.raises(m.SpecificationGap):
        engine.write(0, m.REG_WIN_WRITE, 1 << 5 | 1)
    engine.confirm_translated(1)
    engine.write(0, m.REG_WIN_WRITE, 1 << 5 | 1)


def test_core_reset():
    engine = engine_with_windows()
    engine.write(0, m.REG_CTRL, 1)
    push(engine, 1 << 43, 2 << 43, 1)
    engine.core_reset()
    assert engine.epoch == 1 and engine.descriptors[0].optional and engine.reads[0].optional
    assert engine.read(0, m.REG_CTRL).data == 0
    assert engine.read(0, m.REG_CPL_TIMEOUT).data == 256
    assert engine.read(0, m.REG_STATUS).data == 1 << 17
    assert engine.windows[2][1].valid
    engine.core_reset()
    engine.core_reset(joint=True)
    assert engine.epoch == 0


def test_cpl_timeout_keeps_every_bit():
    engine = m.Engine()
    for value in (0x00010000, 0xFFFFFFFF):
        engine.write(0, m.REG_CPL_TIMEOUT, value)
        assert engine.read(0, m.REG_CPL_TIMEOUT).data == value
        assert engine.read(0, m.REG_CPL_TIMEOUT).mask == 0xFFFFFFFF


def test_ring_addressing():
    engine = m.Engine()
    assert engine.read(0, m.REG_ID).data == m.ID_TOP
    assert engine.read(3, m.REG_ID).data == m.ID_CHANNEL + 2
    assert engine.read(0, 0x03).error
    assert engine.read(2, 0x07).error
    assert engine.read(5, 0).returned
    assert not engine.write(0, m.REG_ID, 5).error
    assert engine.read(0, m.REG_ID).data == m.ID_TOP
    with pytest.raises(m.SpecificationGap):
        engine.read(0, m.REG_DESC_PUSH)


def test_ecc_poisons_exactly_one_beat():
    engine = engine_with_windows()
    engine.write(0, m.REG_CTRL, 1)
    push(engine, 1 << 43, 2 << 43, 2)
    fill(engine)
    engine.arm_ecc(0, 1, 3, 5, 17, True)
    engine.arm_ecc(0, 0, 1, 0, 7, False)
    engine.confirm_done(1)
    beats = engine.results()
    assert [b.poisoned for b in beats] == [False] * 7 + [True]
    assert engine.read(2, m.REG_ECC_UNCORRECTABLE).data == 1
    assert engine.read(1, m.REG_ECC_CORRECTED).data == 1
    assert engine.read(0, m.REG_POISON_COUNT).data == 1
    assert int(beats[1].candidates[0][0]) == 0x40800000


def test_counters_in_queue_order():
    engine = engine_with_windows()
    engine.write(0, m.REG_CTRL, 1)
    push(engine, 1 << 43, 2 << 43, 1)
    push(engine, 1 << 43, 2 << 43, 0)
    fill(engine)
    engine.plan(0, 0, 2, [m.data_completion(0, 4, delay=1, tag_xor=0x100),
                          m.unsuccessful_completion(128, delay=2),
                          m.data_completion(0, 2, delay=3)])
    assert engine.read(0, m.REG_DONE_COUNT).mask == 0
    engine.confirm_done(2)
    counters = engine.counters()
    assert counters["done"] == 2 and counters["last_reject"] == 1 | m.REJECT_COUNT_ZERO << 8
    assert (counters["drop"], counters["unsuccess"], counters["poison"]) == (4, 1, 2)


def test_done_count_waits_for_older_descriptors():
    engine = engine_with_windows()
    engine.write(0, m.REG_CTRL, 1)
    push(engine, 1 << 43, 2 << 43, 1)
    push(engine, 1 << 43, 2 << 43, 0)
    push(engine, (1 << 43) | 0x100, (2 << 43) | 0x100, 2)
    assert engine.done_count({2}) == 0
    assert engine.done_count({0}) == 2
    assert engine.done_count({0, 2}) == 3


def test_real_completion_after_time_out_is_a_repeat():
    outcome = m.land_host([m.unsuccessful_completion(256, delay=1),
                           m.data_completion(0, 4, delay=2, gate=1, start=5)])
    assert [landing.poisoned for landing in outcome.landings] == [True] * 4
    assert (outcome.channel_drops, outcome.unsuccessful) == (4, 1)


# RULES THAT MUST FAIL WHEN WRONG

def test_positive_zero_identity_is_caught(monkeypatch):
    monkeypatch.setattr(m, "NEGATIVE_ZERO", 0)
    with pytest.raises(AssertionError):
        check_four_negative_zeros()


def test_whole_byte_count_poison_is_caught(monkeypatch):
    original = m.place

    def poison_whole_byte_count(completion):
        outcome = original(completion)
        if completion.poisoned:
            first = (256 - completion.byte_count) // 64
            outcome.landings = [m.Landing(p, True, p) for p in range(first, 4)]
        return outcome

    monkeypatch.setattr(m, "place", poison_whole_byte_count)
    with pytest.raises((AssertionError, pytest.fail.Exception)):
        check_poisoned_first_half()


# GENERATED CASES

def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    folders = sorted(p.name for p in tmp_path.iterdir())
    assert folders
    for name in folders:
        files = sorted(p.name for p in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, CASES / name, files,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_generator_refuses_two_writes_to_one_address(tmp_path):
    sys.path.insert(0, str(CASES))
    import gen_cases

    case = gen_cases.Case("bad", 1)
    case.data_source = case.exact_source
    case.start()
    case.standard_windows((3, 17))
    case.write(0, m.REG_CTRL, 1)
    case.push(3 << 43, 17 << 43, 1)
    case.push((3 << 43) | 0x100, 17 << 43, 1)
    with pytest.raises(ValueError, match="two writes"):
        case.write_files(tmp_path / "bad")
