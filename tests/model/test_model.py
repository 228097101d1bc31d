import filecmp
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import psw_model as m  # noqa: E402


# HELPERS
def vertex(bin_index, x=0, y=0, z=0):
    return m.make_vertex(bin_index, x, y, z)


def vertex_of_length(model, bin_index, length, rng):
    """Vertex whose code against the model's state has exactly `length` bits."""
    state = model.bins[bin_index]
    extra = length - 17
    parts = [min(24, extra), min(24, max(0, extra - 24)), max(0, extra - 48)]
    values = []
    for significant, previous in zip(parts, (state.last_x, state.last_y, state.last_z)):
        zigzagged = 0 if significant == 0 else rng.randrange(1 << (significant - 1), 1 << significant)
        values.append(m.unzigzag(zigzagged, previous, 24))
    record = vertex(bin_index, *values)
    assert m.code_length(m.VERTEX, m.record_fields(record), (state.last_x, state.last_y, state.last_z)) == length
    return record


def feed(model, records):
    return [model.record(record) for record in records]


def writes_of(model, kind):
    return [write for write in model.epoch.writes if write.kind == kind]


def flushed_writes(model, kind):
    return [write for write in model.epochs[-2].writes if write.kind == kind]


# CODES
@pytest.mark.parametrize("value, previous, width, expected", [
    (0, 0, 24, 0),
    (1, 0, 24, 2),
    (0, 1, 24, 1),
    (0xFFFFFF, 0, 24, 1),
    (0x7FFFFF, 0, 24, 0xFFFFFE),
    (0x800000, 0, 24, 0xFFFFFF),
    (0, 0xFFFFFF, 24, 2),
    (0x8000, 0, 16, 0xFFFF),
    (5, 9, 16, 7),
])
def test_zigzag(value, previous, width, expected):
    assert m.zigzag(value, previous, width) == expected
    assert m.unzigzag(expected, previous, width) == value


def test_vertex_code_by_hand():
    # X = 3 gives z = 6 (L = 3), Y unchanged (L = 0), Z = -1 gives z = 1 (L = 1)
    code, length = m.encode_fields(m.VERTEX, (3, 0, 0xFFFFFF), (0, 0, 0))
    assert length == 21
    assert code == 0b01 | 3 << 2 | 6 << 7 | 0 << 10 | 1 << 15 | 1 << 20


def test_primitive_codes_chain_indices():
    model = m.Model()
    model.record(m.make_primitive(7, 10, 12, 11))
    code, length = m.encode_fields(m.PRIMITIVE, (10, 12, 11), (0, 10, 12))
    assert length == 17 + 5 + 3 + 1
    assert code & 3 == 0b10
    assert model.bins[7].last_index == 11
    # the next primitive codes I0 against the last I2, and vertex values stay apart
    assert m.code_length(m.PRIMITIVE, (11, 11, 11), (model.bins[7].last_index, 11, 11)) == 17
    assert (model.bins[7].last_x, model.bins[7].last_y, model.bins[7].last_z) == (0, 0, 0)


def test_code_lengths_bounds():
    rng = random.Random(3)
    for _ in range(2000):
        fields = tuple(rng.getrandbits(24) for _ in range(3))
        previous = tuple(rng.getrandbits(24) for _ in range(3))
        assert 17 <= m.code_length(m.VERTEX, fields, previous) <= 89
        fields = tuple(rng.getrandbits(16) for _ in range(3))
        assert 17 <= m.code_length(m.PRIMITIVE, fields, (rng.getrandbits(16), 0, 0)) <= 65
    assert m.code_length(m.VERTEX, (0x800000,) * 3, (0, 0, 0)) == 89
    assert m.code_length(m.PRIMITIVE, (0x8000, 0, 0x8000), (0, 0x8000, 0)) == 65


# RATIO AND ALLOCATION
def test_ratio_update_and_block_sizes():
    rng = random.Random(5)
    model = m.Model()
    model.record(vertex_of_length(model, 1, 45, rng))
    assert model.bins[1].ratio == 5 and model.bins[1].size_code == 3
    model.record(vertex_of_length(model, 1, 20, rng))
    assert model.bins[1].ratio == (5 + 2 + 1) >> 1
    model.record(vertex_of_length(model, 2, 20, rng))
    assert model.bins[2].ratio == 2 and model.bins[2].size_code == 1
    model.record(vertex_of_length(model, 3, 24, rng))
    assert model.bins[3].ratio == 3 and model.bins[3].size_code == 2
    model.record(vertex_of_length(model, 4, 39, rng))
    assert model.bins[4].ratio == 4 and model.bins[4].size_code == 2


def test_size_limits_register_moves_the_thresholds():
    rng = random.Random(6)
    model = m.Model()
    model.record(m.make_config(m.REG_SIZE_LIMITS, 0x26))
    model.record(vertex_of_length(model, 1, 45, rng))
    assert model.bins[1].size_code == 1
    model.record(vertex_of_length(model, 2, 60, rng))
    assert model.bins[2].size_code == 3


def test_grants_align_to_their_size_and_stop_at_heap_end():
    rng = random.Random(7)
    model = m.Model()
    model.record(m.make_config(m.REG_HEAP_END, 10))
    model.record(vertex_of_length(model, 0, 20, rng))    # 64 bytes at 0
    model.record(vertex_of_length(model, 1, 45, rng))    # 256 bytes at 4
    model.record(vertex_of_length(model, 2, 30, rng))    # 128 bytes at 8
    assert [model.bins[b].pointer for b in range(3)] == [0, 4, 8]
    assert model.bump == 10
    results = feed(model, [vertex_of_length(model, 3, 20, rng)])
    assert results[0].dropped and model.bins[3].full and model.status & m.OVERFLOW
    assert model.bump == 10


def test_block_addresses_follow_the_bases():
    rng = random.Random(8)
    model = m.Model()
    model.record(m.make_config(m.REG_HEAD_BASE, 0x123))
    model.record(m.make_config(m.REG_HEAP_BASE, 0x4000))
    model.record(vertex_of_length(model, 6, 45, rng))
    head = writes_of(model, "head")[0]
    assert head.address == 0x123000 + 16 and head.strobe == 0xF << 8
    assert int.from_bytes(head.data[8:12], "little") == 0 << 2 | 3
    with pytest.raises(m.ModelError):
        model.record(m.make_config(m.REG_HEAP_BASE, 0x5000))


def test_flush_request_follows_projected_use():
    rng = random.Random(9)
    model = m.Model()
    model.record(m.make_config(m.REG_HEAP_BUDGET, 12))
    model.record(vertex_of_length(model, 0, 45, rng))
    assert model.projected_use == 8 and not model.flush_request
    model.record(vertex_of_length(model, 1, 20, rng))
    assert model.projected_use == 13 and model.flush_request
    model.record(m.make_config(m.REG_FLUSH, 0))
    assert not model.flush_request and model.bump == 0


# PLACEMENT RULES
def test_rule_1_full_bin_drops_every_record():
    rng = random.Random(10)
    model = m.Model()
    model.record(m.make_config(m.REG_HEAP_END, 0))
    first = feed(model, [vertex_of_length(model, 5, 30, rng)])[0]
    later = feed(model, [m.make_config(m.REG_HEAP_END, 100), vertex_of_length(model, 5, 30, rng)])[1]
    assert first.dropped and later.dropped and model.bins[5].full and not model.bins[5].open


def test_rule_2_open_writes_head_entry():
    rng = random.Random(11)
    model = m.Model()
    model.record(vertex_of_length(model, 9, 30, rng))
    head = writes_of(model, "head")
    assert len(head) == 1 and head[0].address == 32 and head[0].strobe == 0x00F0
    assert int.from_bytes(head[0].data[4:8], "little") == (0 << 2) | 2


def test_rule_3_block_end_seals_with_link_word():
    rng = random.Random(12)
    model = m.Model()
    model.record(vertex_of_length(model, 1, 20, rng))               # 64-byte block, 480 payload bits
    while model.bins[1].fill + 89 <= 480:
        model.record(vertex_of_length(model, 1, 40, rng))
    state = model.bins[1]
    fill, bits, old_pointer = state.fill, state.bits, state.pointer
    result = model.record(vertex_of_length(model, 1, 89, rng))
    seal = writes_of(model, "seal")[-1]
    assert "seal" in result.kinds
    assert seal.address == 0x1000 + 64 * old_pointer + 48
    value = int.from_bytes(seal.data, "little")
    assert value & ((1 << (fill - 384)) - 1) == (bits >> 384) & ((1 << (fill - 384)) - 1)
    assert value >> (fill - 384) & ((1 << (96 - (fill - 384))) - 1) == 0
    assert value >> 96 == (model.bins[1].pointer << 2) | model.bins[1].size_code
    assert model.bins[1].fill == 89


def test_rule_3_refused_grant_keeps_block_and_drops_fitting_records():
    rng = random.Random(13)
    model = m.Model()
    model.record(m.make_config(m.REG_HEAP_END, 1))
    model.record(vertex_of_length(model, 2, 20, rng))
    while model.bins[2].fill + 89 <= 480:
        model.record(vertex_of_length(model, 2, 60, rng))
    fill = model.bins[2].fill
    refused = model.record(vertex_of_length(model, 2, 89, rng))
    assert refused.dropped and model.bins[2].full and model.bins[2].open and model.bins[2].fill == fill
    fitting = model.record(vertex_of_length(model, 2, 17, rng))
    assert fitting.dropped
    model.record(m.make_config(m.REG_FLUSH, 0))
    assert len(flushed_writes(model, "flush_tail")) == 1
    m.check_epoch(model.epochs[-2])


def test_rule_4_writes_each_filled_chunk_once():
    rng = random.Random(14)
    model = m.Model()
    total = 0
    for _ in range(40):
        length = rng.randint(17, 89)
        if model.bins[3].open and model.bins[3].fill + length > model.bins[3].payload_bits:
            break
        model.record(vertex_of_length(model, 3, length, rng))
        total += length
    fills = writes_of(model, "fill")
    assert len(fills) == total // 128
    assert [write.address for write in fills] == sorted(write.address for write in fills)


# FLUSH RULES
def flush_with_fill(size_length, target):
    rng = random.Random(target)
    model = m.Model()
    model.record(vertex_of_length(model, 4, size_length, rng))
    while model.bins[4].fill < target:
        remaining = target - model.bins[4].fill
        length = remaining if remaining <= 89 else (remaining - 17 if remaining <= 106 else 89)
        model.record(vertex_of_length(model, 4, length, rng))
    assert model.bins[4].fill == target
    model.record(m.make_config(m.REG_FLUSH, 0))
    epoch = model.epochs[-2]
    m.check_epoch(epoch)
    return epoch


def kinds_by_chunk(epoch):
    base = 0x1000
    return {(write.address - base) // 16: write.kind for write in epoch.writes
            if write.kind.startswith("flush_") and write.kind != "flush_head"}


def test_flush_writes_tail_and_zero_link_chunk():
    chunks = kinds_by_chunk(flush_with_fill(45, 300))
    assert chunks == {2: "flush_tail", 15: "flush_link"}


def test_flush_end_code_chunk_at_127():
    chunks = kinds_by_chunk(flush_with_fill(45, 511))
    assert chunks == {3: "flush_tail", 4: "flush_end", 15: "flush_link"}


def test_flush_at_127_next_to_link_chunk():
    chunks = kinds_by_chunk(flush_with_fill(20, 383))
    assert chunks == {2: "flush_tail", 3: "flush_link"}


def test_flush_in_last_chunk_writes_zero_link():
    epoch = flush_with_fill(20, 480)
    tail = [write for write in epoch.writes if write.kind == "flush_tail"]
    assert len(tail) == 1 and tail[0].data[12:] == bytes(4)
    assert kinds_by_chunk(epoch) == {3: "flush_tail"}


def test_flush_on_chunk_boundary_writes_zero_chunk():
    epoch = flush_with_fill(45, 768)
    tail = [write for write in epoch.writes if write.kind == "flush_tail"][0]
    assert tail.data == bytes(16) and (tail.address - 0x1000) // 16 == 6


def test_flush_head_groups_use_strobes_of_unopened_bins():
    rng = random.Random(15)
    model = m.Model()
    model.record(vertex_of_length(model, 1, 30, rng))
    model.record(vertex_of_length(model, 2, 30, rng))
    model.record(m.make_config(m.REG_FLUSH, 0))
    heads = [write for write in model.epochs[-2].writes if write.kind == "flush_head"]
    assert len(heads) == 256
    assert heads[0].address == 0 and heads[0].strobe == 0xF00F
    assert all(write.strobe == 0xFFFF for write in heads[1:])
    assert model.status & m.FLUSH_DONE and model.bump == 0 and not model.bins[1].open


def test_every_write_of_an_epoch_is_distinct():
    case = gen_cases.gen_random()
    for epoch in case.model.epochs:
        m.epoch_image(epoch)


# CONFIGURATION AND STATUS
def test_configuration_errors_and_clear():
    model = m.Model()
    model.beat(0b10, vertex(1), vertex(2))
    assert model.status & m.TYPE_ERROR and not model.epoch.writes
    model.record(m.make_reserved(123))
    model.record(m.make_config(0x07, 1))
    assert model.status & m.REG_ERROR
    model.record(m.make_config(m.REG_STATUS_CLEAR, m.TYPE_ERROR | m.SWEEP))
    assert model.status == m.REG_ERROR
    model.record(m.make_config(m.REG_FLUSH, 0))
    model.record(m.make_config(m.REG_STATUS_CLEAR, 0xFF))
    assert model.status == 0


def test_records_keep_link_order_within_a_beat():
    model = m.Model()
    model.beat(0b11, m.make_config(m.REG_SIZE_LIMITS, 0x26), vertex(8, 1, 1, 1))
    assert model.bins[8].size_code == 1
    model.beat(0b11, vertex(9, 1 << 20, 1 << 20, 1 << 20), m.make_config(m.REG_FLUSH, 0))
    assert 9 in model.epochs[-2].kept and not model.epoch.kept


def test_reset_returns_registers_and_status():
    model = m.Model()
    model.record(m.make_config(m.REG_HEAP_BUDGET, 1))
    model.record(vertex(1, 5, 5, 5))
    model.record(m.make_reserved())
    model.reset()
    assert model.status == 0 and not model.flush_request and model.config == m.Config()
    assert model.epochs[-2].aborted and model.bump == 0


# ROUND TRIP
@pytest.mark.parametrize("seed", range(6))
def test_random_streams_round_trip(seed):
    rng = random.Random(seed)
    model = m.Model()
    bins = rng.sample(range(1024), rng.choice([3, 20, 200]))
    model.record(m.make_config(m.REG_HEAP_END, rng.choice([0x3FFFFF, 300])))
    for _ in range(3):
        for _ in range(1500):
            bin_index = rng.choice(bins)
            if rng.random() < 0.3:
                record = m.make_primitive(bin_index, *(rng.getrandbits(16) for _ in range(3)),
                                          junk=rng.getrandbits(36))
            else:
                state = model.bins[bin_index]
                spread = 1 << rng.randint(0, 23)
                values = [(previous + rng.randrange(-spread, spread)) % (1 << 24)
                          for previous in (state.last_x, state.last_y, state.last_z)]
                record = m.make_vertex(bin_index, *values, junk=rng.getrandbits(12))
            model.record(record)
        model.record(m.make_config(m.REG_FLUSH, 0))
        epoch = model.epochs[-2]
        assert m.check_epoch(epoch) == epoch.kept
        assert sum(len(records) for records in epoch.kept.values()) + epoch.dropped == epoch.records


# CHECKS SEEN TO FAIL
def flushed_random_epoch():
    rng = random.Random(21)
    model = m.Model()
    for _ in range(400):
        model.record(vertex_of_length(model, rng.choice([1, 2, 3, 40]), rng.randint(17, 89), rng))
    model.record(m.make_config(m.REG_FLUSH, 0))
    return model.epochs[-2]


def test_decoder_fails_on_a_corrupted_chunk():
    epoch = flushed_random_epoch()
    fill = next(write for write in epoch.writes if write.kind == "fill")
    fill.data = bytes([fill.data[0] ^ 0x40]) + fill.data[1:]
    with pytest.raises(m.DecodeError):
        m.check_epoch(epoch)


def test_decoder_fails_when_a_flush_write_is_missing():
    epoch = flushed_random_epoch()
    epoch.writes = [write for write in epoch.writes if write.kind != "flush_link"]
    with pytest.raises(m.DecodeError):
        m.check_epoch(epoch)


def test_decoder_fails_on_stale_head_entries():
    epoch = flushed_random_epoch()
    epoch.writes = [write for write in epoch.writes if write.kind != "flush_head"]
    with pytest.raises(m.DecodeError):
        m.check_epoch(epoch)


def test_image_check_fails_on_a_repeated_write():
    epoch = flushed_random_epoch()
    epoch.writes.append(epoch.writes[0])
    with pytest.raises(m.ModelError):
        m.epoch_image(epoch)


def test_window_check_fails_on_too_many_beats():
    assert gen_cases.window_beats_ok([1, 0] * 200)
    assert not gen_cases.window_beats_ok([1] * 40 + [2] * 10 + [0] * 100)


# CASE FILES
def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, cases, names, shallow=False)
    assert not mismatch and not errors
