#!/usr/bin/env python3
# =============================================================================
# fxu_model.py
# Untimed reference model of the frontier exchange unit
# =============================================================================

from __future__ import annotations

import argparse
from dataclasses import dataclass, field

# Sizes
CHIPS = 16
VERTEX_BITS = 19
IMAGE_WORDS = 1024
WORD_BITS = 512
FLITS_PER_SOURCE = 64
SLICES = 8
SLICE_BITS = 64
BANKS = 4
SOURCES_PER_BANK = 4
MESSAGES = 16
LANES = 16
SLOTS = 64

WORD_MASK = (1 << WORD_BITS) - 1
SLICE_MASK = (1 << SLICE_BITS) - 1
VALID_BIT = 1 << 31
VERTEX_MASK = (1 << VERTEX_BITS) - 1

SPARSE = "sparse"
DENSE = "dense"


# -----------------------------------------------------------------------------
# Vertex fields
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class VertexFields:
    source: int
    word: int
    bank: int
    address: int
    slice: int
    bit: int


def vertex_fields(vertex: int) -> VertexFields:
    if not 0 <= vertex <= VERTEX_MASK:
        raise ValueError(f"vertex {vertex} is not a 19-bit ID")
    return VertexFields(
        source=vertex >> 15,
        word=vertex >> 9,
        bank=vertex >> 17,
        address=(vertex >> 9) & 0xFF,
        slice=(vertex >> 6) & 0x7,
        bit=vertex & 0x3F,
    )


def word_of(source: int, index: int) -> int:
    return FLITS_PER_SOURCE * source + index


def word_bit(vertex: int) -> tuple[int, int]:
    """Image word and bit position of a vertex within the 512-bit word."""
    return vertex >> 9, vertex & 0x1FF


def sparse_message(vertex: int) -> int:
    vertex_fields(vertex)
    return VALID_BIT | vertex


def pack_messages(messages: list[int]) -> int:
    if len(messages) > MESSAGES:
        raise ValueError("a sparse flit carries at most 16 messages")
    data = 0
    for position, message in enumerate(messages):
        if not 0 <= message < (1 << 32):
            raise ValueError("a message is 32 bits")
        data |= message << (32 * position)
    return data


def pack_sparse(source: int, vertices: list[int]) -> list[int]:
    """Bin a source's vertices by slice into as many flits' data as needed."""
    bins: list[list[int]] = [[] for _ in range(SLICES)]
    for vertex in vertices:
        bins[vertex_fields(vertex).slice].append(vertex)
    flits = []
    while any(bins) or not flits:
        messages = [0] * MESSAGES
        for s in range(SLICES):
            for lane in (2 * s, 2 * s + 1):
                if bins[s]:
                    messages[lane] = sparse_message(bins[s].pop(0))
        flits.append(pack_messages(messages))
    return flits


# -----------------------------------------------------------------------------
# Flits
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Flit:
    source: int
    index: int
    parity: int
    sparse: bool
    last: bool
    data: int

    def __post_init__(self) -> None:
        if not 0 <= self.source < CHIPS:
            raise ValueError(f"rx_source {self.source} out of range")
        if not 0 <= self.index < FLITS_PER_SOURCE:
            raise ValueError(f"rx_index {self.index} out of range")
        if self.parity not in (0, 1):
            raise ValueError("rx_parity is one bit")
        if not 0 <= self.data <= WORD_MASK:
            raise ValueError("rx_data is 512 bits")

    def slice_data(self, s: int) -> int:
        return (self.data >> (SLICE_BITS * s)) & SLICE_MASK


def forwarded(chip: int, flit: Flit) -> bool:
    """Every flit is merged; it goes on unless the downstream chip sent it."""
    return flit.source != (chip + 1) % CHIPS


# -----------------------------------------------------------------------------
# Mode controller
# -----------------------------------------------------------------------------

@dataclass
class ModeController:
    threshold_dense: int
    threshold_sparse: int
    mode: str = SPARSE

    def decide(self, count: int) -> str:
        if self.mode == SPARSE and count >= self.threshold_dense:
            self.mode = DENSE
        elif self.mode == DENSE and count < self.threshold_sparse:
            self.mode = SPARSE
        return self.mode


# -----------------------------------------------------------------------------
# Probes and parent search
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Probe:
    vertex: int
    slot: int
    child: int
    first: bool = False
    last: bool = False

    def __post_init__(self) -> None:
        vertex_fields(self.vertex)
        vertex_fields(self.child)
        if not 0 <= self.slot < SLOTS:
            raise ValueError(f"slot {self.slot} out of range")


@dataclass(frozen=True)
class Result:
    child: int
    parent: int | None
    found: bool


class NotReleased(Exception):
    """A probe would stall: its bank is not enabled for its parity."""


# -----------------------------------------------------------------------------
# Unit
# -----------------------------------------------------------------------------

@dataclass
class FrontierExchangeUnit:
    chip: int
    threshold_dense: int = 4096
    threshold_sparse: int = 1024
    eco: bool = False

    images: list[list[int]] = field(init=False)
    masks: list[int] = field(init=False)
    level_ended: list[bool] = field(init=False)
    counts: list[int] = field(init=False)
    fifo: list[Flit] = field(init=False)
    level: int = field(init=False, default=0)
    misplaced_count: int = field(init=False, default=0)
    duplicate_count: int = field(init=False, default=0)
    slots: dict[int, int] = field(init=False)
    mode: ModeController = field(init=False)

    def __post_init__(self) -> None:
        if not 0 <= self.chip < CHIPS:
            raise ValueError("chip ID out of range")
        self.mode = ModeController(self.threshold_dense, self.threshold_sparse)
        self.reset()

    # Reset: both images swept, masks empty
    def reset(self) -> None:
        self.images = [[0] * IMAGE_WORDS for _ in range(2)]
        self.masks = [0, 0]
        self.level_ended = [False, False]
        self.counts = [0, 0]
        self.fifo = []
        self.level = 0
        self.misplaced_count = 0
        self.duplicate_count = 0
        self.slots = {}
        self.mode.mode = SPARSE

    # Completion and enables
    @property
    def probe_parity(self) -> int:
        return self.level % 2

    def complete(self, parity: int) -> bool:
        return self.masks[parity] == (1 << CHIPS) - 1

    def bank_released(self, bank: int, parity: int) -> bool:
        sources = ((1 << SOURCES_PER_BANK) - 1) << (SOURCES_PER_BANK * bank)
        return self.masks[parity] & sources == sources

    def probe_enable(self, bank: int, parity: int) -> bool:
        if self.eco:
            return self.bank_released(bank, parity)
        return self.complete(parity)

    @property
    def probe_frontier_done(self) -> bool:
        return self.complete(self.probe_parity)

    # Ring receive
    def receive(self, flit: Flit) -> bool:
        """Accept a flit on rx_*; returns whether it is forwarded on tx_*."""
        self.fifo.append(flit)
        self._drain()
        return forwarded(self.chip, flit)

    def _drain(self) -> None:
        while self.fifo:
            flit = self.fifo[0]
            p = flit.parity
            if self.level_ended[p]:
                return
            if self.complete(p):
                return
            self.fifo.pop(0)
            if self.masks[p] >> flit.source & 1:
                if flit.last:
                    self.duplicate_count += 1
                continue
            self._merge(flit)
            if flit.last:
                self.masks[p] |= 1 << flit.source
                if self.complete(p):
                    self._frontier_complete(p)

    def _merge(self, flit: Flit) -> None:
        image = self.images[flit.parity]
        if not flit.sparse:
            image[word_of(flit.source, flit.index)] = flit.data
            self.counts[flit.parity] += flit.data.bit_count()
            return
        for position in range(MESSAGES):
            message = (flit.data >> (32 * position)) & 0xFFFFFFFF
            if not message & VALID_BIT:
                continue
            vertex = message & VERTEX_MASK
            fields = vertex_fields(vertex)
            if fields.slice != position // 2 or fields.source != flit.source:
                self.misplaced_count += 1
                continue
            word, bit = word_bit(vertex)
            image[word] |= 1 << bit
            self.counts[flit.parity] += 1

    def _frontier_complete(self, parity: int) -> None:
        self.mode.decide(self.counts[parity])
        self._try_clear(parity)

    def _try_clear(self, parity: int) -> None:
        if self.level_ended[parity] and self.complete(parity):
            self.images[parity] = [0] * IMAGE_WORDS
            self.masks[parity] = 0
            self.counts[parity] = 0
            self.level_ended[parity] = False
            self._drain()

    # Probe stream
    def probe_bundle(self, probes: list[Probe], level_end: bool = False) -> list[Result]:
        if len(probes) > LANES:
            raise ValueError("a bundle carries at most 16 probes")
        if level_end and not self.probe_frontier_done:
            raise ValueError("level end before probe_frontier_done")
        parity = self.probe_parity
        for probe in probes:
            if not self.probe_enable(vertex_fields(probe.vertex).bank, parity):
                raise NotReleased(f"vertex {probe.vertex} in an unreleased bank")

        results = []
        for probe in probes:
            if probe.first:
                if probe.slot in self.slots:
                    raise ValueError(f"slot {probe.slot} reopened before it closed")
                self.slots[probe.slot] = probe.child
            if probe.slot not in self.slots:
                continue
            word, bit = word_bit(probe.vertex)
            if self.images[parity][word] >> bit & 1:
                results.append(Result(self.slots.pop(probe.slot), probe.vertex, True))
            elif probe.last:
                results.append(Result(self.slots.pop(probe.slot), None, False))

        if level_end:
            self.level += 1
            self.level_ended[parity] = True
            self._try_clear(parity)
        return results


# -----------------------------------------------------------------------------
# Demo
# -----------------------------------------------------------------------------

def gather(unit: FrontierExchangeUnit, parity: int, frontier: dict[int, list[int]]) -> None:
    """Deliver one sparse frontier from every source, in ring order."""
    for k in range(CHIPS):
        source = (unit.chip - k) % CHIPS
        datas = pack_sparse(source, frontier.get(source, []))
        for position, data in enumerate(datas):
            unit.receive(Flit(source, 0, parity, True, position == len(datas) - 1, data))


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", type=int, default=0)
    parser.add_argument("--root", type=int, default=(3 << 15) | 0x155)
    parser.add_argument("--eco", action="store_true")
    args = parser.parse_args()

    unit = FrontierExchangeUnit(args.chip, eco=args.eco)
    root = args.root
    owner = vertex_fields(root).source
    gather(unit, 0, {owner: [root]})
    print(f"frontier 0: root {root} from chip {owner}, complete {unit.probe_frontier_done}")

    children = [root + 1, root + 2, (5 << 15) | 7]
    probes = [
        Probe(vertex=root + 64, slot=0, child=children[0], first=True),
        Probe(vertex=root, slot=0, child=children[0], last=True),
        Probe(vertex=root, slot=1, child=children[1], first=True, last=True),
        Probe(vertex=children[2] + 1, slot=2, child=children[2], first=True, last=True),
    ]
    for result in unit.probe_bundle(probes, level_end=True):
        parent = "none" if result.parent is None else str(result.parent)
        print(f"child {result.child:6d} parent {parent:>6} found {int(result.found)}")

    found = {}
    for child in children[:2]:
        found.setdefault(vertex_fields(child).source, []).append(child)
    gather(unit, 1, found)
    print(f"level {unit.level}, mode {unit.mode.mode}, misplaced {unit.misplaced_count}, "
          f"duplicates {unit.duplicate_count}")


if __name__ == "__main__":
    main()
