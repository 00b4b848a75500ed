# =============================================================================
# test_model.py
# Tests of the frontier exchange reference model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fxu_model as fx  # noqa: E402


def vertex(source, index, slice_, bit):
    return source << 15 | index << 9 | slice_ << 6 | bit


def empty_sparse(unit, parity, sources=range(fx.CHIPS), last=True):
    for source in sources:
        unit.receive(fx.Flit(source, 0, parity, True, last, 0))


def sparse_flit(source, parity, vertices, last=True):
    return fx.Flit(source, 0, parity, True, last, fx.pack_sparse(source, vertices)[0])


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def test_vertex_fields():
    v = vertex(source=13, index=0x25, slice_=6, bit=17)
    fields = fx.vertex_fields(v)
    assert fields.source == 13
    assert fields.bank == 3
    assert fields.address == (13 & 3) << 6 | 0x25
    assert fields.word == 64 * 13 + 0x25
    assert fields.slice == 6
    assert fields.bit == 17


def test_bank_holds_four_sources():
    for source in range(fx.CHIPS):
        assert fx.vertex_fields(vertex(source, 0, 0, 0)).bank == source // 4


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

def test_dense_flit_written_whole():
    unit = fx.FrontierExchangeUnit(chip=0)
    data = (0xF0F0 << 64) | 0x3
    unit.receive(fx.Flit(5, 9, 0, False, False, data))
    assert unit.images[0][64 * 5 + 9] == data
    assert unit.counts[0] == 10


def test_sparse_ids_in_one_word_both_kept():
    unit = fx.FrontierExchangeUnit(chip=0)
    first = vertex(2, 7, 3, 1)
    second = vertex(2, 7, 3, 40)
    unit.receive(sparse_flit(2, 0, [first, second], last=False))
    word, _ = fx.word_bit(first)
    assert unit.images[0][word] == (1 << (3 * 64 + 1)) | (1 << (3 * 64 + 40))
    assert unit.counts[0] == 2


def test_misplaced_messages_dropped_and_counted():
    unit = fx.FrontierExchangeUnit(chip=0)
    wrong_slice = fx.sparse_message(vertex(4, 1, 5, 0))
    wrong_source = fx.sparse_message(vertex(6, 1, 0, 0))
    kept = fx.sparse_message(vertex(4, 1, 0, 2))
    messages = [wrong_source, kept, wrong_slice] + [0] * 13
    unit.receive(fx.Flit(4, 0, 0, True, False, fx.pack_messages(messages)))
    assert unit.misplaced_count == 2
    assert unit.counts[0] == 1
    assert sum(word.bit_count() for word in unit.images[0]) == 1


# -----------------------------------------------------------------------------
# Completion and handling rules
# -----------------------------------------------------------------------------

def test_mask_set_by_last_flit_only():
    unit = fx.FrontierExchangeUnit(chip=0)
    unit.receive(fx.Flit(1, 0, 0, True, False, 0))
    assert unit.masks[0] == 0
    unit.receive(fx.Flit(1, 1, 0, True, True, 0))
    assert unit.masks[0] == 1 << 1
    assert not unit.probe_frontier_done
    empty_sparse(unit, 0, [s for s in range(fx.CHIPS) if s != 1])
    assert unit.probe_frontier_done


def test_flit_after_own_last_dropped_and_duplicate_counted():
    unit = fx.FrontierExchangeUnit(chip=0)
    v = vertex(3, 2, 1, 4)
    unit.receive(sparse_flit(3, 0, [], last=True))
    unit.receive(sparse_flit(3, 0, [v], last=False))
    unit.receive(sparse_flit(3, 0, [v], last=True))
    assert unit.duplicate_count == 1
    assert sum(word.bit_count() for word in unit.images[0]) == 0


def test_frontier_n_plus_2_waits_for_clear():
    unit = fx.FrontierExchangeUnit(chip=0)
    old = vertex(8, 0, 0, 0)
    new = vertex(8, 0, 0, 1)
    unit.receive(sparse_flit(8, 0, [old]))
    empty_sparse(unit, 0, [s for s in range(fx.CHIPS) if s != 8])

    unit.receive(sparse_flit(8, 0, [new], last=False))
    assert len(unit.fifo) == 1
    word, bit = fx.word_bit(old)
    assert unit.images[0][word] == 1 << bit

    unit.probe_bundle([], level_end=True)
    assert unit.fifo == []
    assert unit.images[0][word] == 1 << fx.word_bit(new)[1]
    assert unit.masks[0] == 0


def test_wait_blocks_flits_behind():
    unit = fx.FrontierExchangeUnit(chip=0)
    empty_sparse(unit, 0)
    unit.receive(sparse_flit(2, 0, [], last=False))
    unit.receive(sparse_flit(2, 1, [vertex(2, 0, 0, 0)], last=False))
    assert len(unit.fifo) == 2
    assert sum(word.bit_count() for word in unit.images[1]) == 0


def test_forward_rule():
    assert not fx.forwarded(15, fx.Flit(0, 0, 0, True, True, 0))
    assert fx.forwarded(15, fx.Flit(15, 0, 0, True, True, 0))
    assert fx.forwarded(3, fx.Flit(2, 0, 0, True, True, 0))
    assert not fx.forwarded(3, fx.Flit(4, 0, 0, True, True, 0))


# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

def frontier_unit(vertices, eco=False):
    unit = fx.FrontierExchangeUnit(chip=0, eco=eco)
    by_source = {}
    for v in vertices:
        by_source.setdefault(fx.vertex_fields(v).source, []).append(v)
    for source in range(fx.CHIPS):
        unit.receive(sparse_flit(source, 0, by_source.get(source, [])))
    return unit


def test_first_hit_in_list_order():
    a, b = vertex(1, 0, 0, 0), vertex(9, 3, 7, 63)
    unit = frontier_unit([a, b])
    child = vertex(0, 0, 0, 5)
    miss = vertex(2, 0, 0, 0)
    first = unit.probe_bundle([
        fx.Probe(miss, slot=4, child=child, first=True),
    ])
    assert first == []
    second = unit.probe_bundle([
        fx.Probe(miss, slot=4, child=child),
        fx.Probe(b, slot=4, child=child),
        fx.Probe(a, slot=4, child=child, last=True),
    ])
    assert second == [fx.Result(child, b, True)]
    assert unit.probe_bundle([fx.Probe(a, slot=4, child=child)]) == []


def test_no_parent_on_last_probe():
    unit = frontier_unit([vertex(1, 0, 0, 0)])
    child = vertex(0, 1, 1, 1)
    results = unit.probe_bundle([
        fx.Probe(vertex(3, 0, 0, 0), slot=7, child=child, first=True),
        fx.Probe(vertex(3, 0, 0, 1), slot=7, child=child, last=True),
    ])
    assert results == [fx.Result(child, None, False)]


def test_probe_of_closed_slot_discarded():
    hit = vertex(1, 0, 0, 0)
    unit = frontier_unit([hit])
    assert unit.probe_bundle([fx.Probe(hit, slot=3, child=0, last=True)]) == []


def test_base_probe_waits_for_whole_image():
    unit = fx.FrontierExchangeUnit(chip=0)
    empty_sparse(unit, 0, range(4))
    with pytest.raises(fx.NotReleased):
        unit.probe_bundle([fx.Probe(vertex(0, 0, 0, 0), slot=0, child=0, first=True)])


def test_eco_releases_bank_early():
    unit = fx.FrontierExchangeUnit(chip=0, eco=True)
    empty_sparse(unit, 0, range(4))
    assert unit.probe_bundle([fx.Probe(vertex(2, 0, 0, 0), slot=0, child=0, first=True)]) == []
    with pytest.raises(fx.NotReleased):
        unit.probe_bundle([fx.Probe(vertex(4, 0, 0, 0), slot=1, child=0, first=True)])


def test_level_end_needs_frontier_done():
    unit = fx.FrontierExchangeUnit(chip=0)
    with pytest.raises(ValueError):
        unit.probe_bundle([], level_end=True)


# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

def test_mode_hysteresis():
    mode = fx.ModeController(threshold_dense=100, threshold_sparse=40)
    assert mode.mode == fx.SPARSE
    assert mode.decide(99) == fx.SPARSE
    assert mode.decide(100) == fx.DENSE
    assert mode.decide(40) == fx.DENSE
    assert mode.decide(39) == fx.SPARSE


def test_mode_decided_from_dense_popcount():
    unit = fx.FrontierExchangeUnit(chip=0, threshold_dense=8, threshold_sparse=2)
    unit.receive(fx.Flit(0, 0, 0, False, True, 0xFF))
    empty_sparse(unit, 0, range(1, fx.CHIPS))
    assert unit.mode.mode == fx.DENSE


# -----------------------------------------------------------------------------
# Rejected input
# -----------------------------------------------------------------------------

def test_wrong_input_rejected():
    with pytest.raises(ValueError):
        fx.Flit(source=16, index=0, parity=0, sparse=True, last=True, data=0)
    with pytest.raises(ValueError):
        fx.Flit(source=0, index=0, parity=0, sparse=False, last=True, data=1 << 512)
    unit = frontier_unit([])
    with pytest.raises(ValueError):
        unit.probe_bundle([fx.Probe(0, slot=0, child=0)] * 17)
