#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Stimulus and expected records for the testbench runs
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import price_index_model as pim                                      # noqa: E402
from price_index_model import (OP_ADD, OP_CHANGE, OP_DELETE, OP_CONFIG,  # noqa: E402
                               SUB_ANCHOR_WRITE, SUB_ANCHOR_READ, SUB_STATUS_READ,
                               ACCEPTED, BAD_INSTRUMENT, OUT_OF_RANGE, NO_FREE_NODE,
                               INVALID_REQUEST, LATENCY)

# =============================================================================
# File format
# =============================================================================

STIM_END          = 0
STIM_PACKET       = 1
STIM_RESET        = 2
STIM_WINDOW_START = 3
STIM_WINDOW_END   = 4
STIM_IDLE_FILL    = 5
STIM_HEADER       = 6
STIM_SCAN_CLOCK   = 7
STIM_REPEAT       = 8
STIM_SCAN_CAPTURE = 9

IDLE_ZERO         = 0
IDLE_RANDOM       = 1

STIM_MAGIC        = 0x505249434500000000000001
EXPECT_HEADER     = 0xFFFFFFFE
EXPECT_END        = 0xFFFFFFFF
EXPECT_REPEAT     = 0xFFFFFFFD
EXPECT_MAGIC      = 0x50524943455F494E4445580000000001

STIM_DEPTH        = 16384
EXPECT_DEPTH      = 16384
END_MARGIN        = 8


def key(root, mid, slot):
    return (root << 10) | (mid << 4) | slot


def book_of(instrument, side):
    return 2 * instrument + side


# =============================================================================
# Run builder
# =============================================================================

class Run:
    def __init__(self, name, title, seed, reset_cycles=6):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = pim.PriceIndexModel()
        self.stimulus = []
        self.expected = []
        self.last_packet = None
        self.floor = 0
        self.reset_start = None
        self.reset_end = None
        self.statuses = set()
        self.kinds = set()
        self.phase_pairs = set()
        self.takeovers = 0
        self.labels = []
        self.reset(reset_cycles)

    # -------------------------------------------------------------------------
    # Timeline
    # -------------------------------------------------------------------------

    def reset(self, cycles, delay=0):
        assert cycles >= 4
        start = self.floor if self.last_packet is None else max(self.floor, self.last_packet + 1)
        start += delay
        self.stimulus.append((start, STIM_RESET, cycles))
        assert all(entry[0] <= start for entry in self.expected if len(entry) > 2)
        self.expected = [entry for entry in self.expected if entry[0] <= start]
        self.reset_start = start
        self.reset_end = start + cycles
        self.floor = self.reset_end
        self.previous = None
        self.model.reset()

    def idle(self, cycles):
        self.floor = max(self.floor, self.next_cycle(4)) + cycles - 4

    def next_cycle(self, spacing):
        if self.last_packet is None:
            return self.floor
        return max(self.floor, self.last_packet + spacing)

    def phase(self, cycle):
        return (cycle - self.reset_end + 1) % 4

    def align(self, phase):
        """Moves the next packet to the given position in its frame."""
        cycle = self.next_cycle(4)
        while self.phase(cycle) != phase:
            cycle += 1
        self.floor = cycle

    def label(self, text):
        """Names the sequence that starts with the next stimulus entry in both case files."""
        self.labels.append([len(self.stimulus), None, text])

    def marker(self, kind, payload=0):
        self.stimulus.append((self.next_cycle(4), kind, payload))

    def reset_marker(self, kind, payload=0):
        """Places an entry in the first cycle of the last reset, after the reset entry."""
        self.stimulus.append((self.reset_start, kind, payload))

    def send(self, value, spacing=4):
        cycle = self.next_cycle(spacing)
        assert self.last_packet is None or cycle >= self.last_packet + 4
        self.stimulus.append((cycle, STIM_PACKET, value))
        self.last_packet = cycle
        self.floor = cycle
        for label in self.labels:
            if label[1] is None:
                label[1] = cycle
        if self.reset_start <= cycle < self.reset_end:
            return None

        relative = cycle - self.reset_end
        if self.previous is not None:
            previous_cycle = self.previous
            if pim.frame(relative) == pim.frame(previous_cycle) + 1:
                self.phase_pairs.add(((previous_cycle + 1) % 4, (relative + 1) % 4))
        self.previous = relative

        pending = self.model.pending_mid
        outcome = self.model.packet(relative, value)
        if pending is not None and self.model.pending_mid != pending:
            fields = pim.packet_fields(value)
            if (fields["opcode"] != OP_CONFIG and pending[0] == pim.frame(relative) - 1
                    and pending[1] == book_of(fields["instrument"], fields["side"])):
                self.takeovers += self.took_over(pending, fields)
        fields = pim.record_fields(outcome)
        self.statuses.add((fields["kind"], fields["status"]))
        self.kinds.add(fields["kind"])
        self.expected.append((cycle + LATENCY, outcome))
        return fields

    def burst(self, value, count, spacing=4):
        """Sends one packet count times, spacing cycles apart.

        The records must repeat with at most a fixed step of the sequence and
        level sequence fields, so that the bench can expect them from one entry.
        """
        assert count >= 2 and spacing >= 4
        first_cycle = self.next_cycle(spacing)
        assert first_cycle >= self.reset_end and self.previous is not None
        records = []
        for index in range(count):
            relative = first_cycle + index * spacing - self.reset_end
            records.append(self.model.packet(relative, value, check=index == count - 1))
        level_step = ((records[1] >> 16) - (records[0] >> 16)) & pim.MASK16
        sequence_step = (records[1] - records[0]) & pim.MASK16
        for index, outcome in enumerate(records):
            stepped = ((records[0] & ~0xFFFFFFFF)
                       | (((records[0] >> 16) + index * level_step) & pim.MASK16) << 16
                       | ((records[0] + index * sequence_step) & pim.MASK16))
            assert outcome == stepped, f"{self.name}: burst record {index} does not repeat"

        self.stimulus.append((first_cycle, STIM_REPEAT, (spacing << 32) | count))
        self.stimulus.append((first_cycle, STIM_PACKET, value))
        self.last_packet = first_cycle + (count - 1) * spacing
        self.floor = self.last_packet
        self.previous = self.last_packet - self.reset_end
        fields = pim.record_fields(records[-1])
        self.statuses.add((fields["kind"], fields["status"]))
        self.kinds.add(fields["kind"])
        self.expected.append((first_cycle + LATENCY, records[0], count, spacing,
                              (level_step << 16) | sequence_step))
        return fields

    def took_over(self, pending, fields):
        anchor = self.model.anchor[fields["instrument"]]
        offset = fields["price"] - anchor
        return int(0 <= offset < pim.OFFSET_LIMIT and pim.root_index(offset) == pending[2])

    # -------------------------------------------------------------------------
    # Packets
    # -------------------------------------------------------------------------

    def anchor_write(self, instrument, value, side=0, spacing=4, junk=False):
        quantity = self.rng.getrandbits(32) if junk else 0
        order_count = self.rng.getrandbits(16) if junk else 0
        return self.send(pim.packet(OP_CONFIG, side, instrument, value, quantity, order_count,
                                    SUB_ANCHOR_WRITE), spacing)

    def anchor_read(self, instrument, side=0, spacing=4, junk=False):
        price = self.rng.getrandbits(32) if junk else 0
        return self.send(pim.packet(OP_CONFIG, side, instrument, price, 0, 0,
                                    SUB_ANCHOR_READ), spacing)

    def status_read(self, side=0, instrument=0, spacing=4, junk=True):
        price = self.rng.getrandbits(32) if junk else 0
        quantity = self.rng.getrandbits(32) if junk else 0
        order_count = self.rng.getrandbits(16) if junk else 0
        return self.send(pim.packet(OP_CONFIG, side, instrument, price, quantity, order_count,
                                    SUB_STATUS_READ), spacing)

    def invalid(self, sub_opcode, side=0, instrument=0, spacing=4):
        assert sub_opcode > SUB_STATUS_READ
        return self.send(pim.packet(OP_CONFIG, side, instrument, self.rng.getrandbits(32),
                                    self.rng.getrandbits(32), self.rng.getrandbits(16),
                                    sub_opcode), spacing)

    def quantity(self):
        return self.rng.choice([1, 0xFFFFFFFF, self.rng.getrandbits(32) | 1,
                                self.rng.randrange(1, 1000)])

    def order_count(self):
        return self.rng.choice([0, 1, 0xFFFF, self.rng.getrandbits(16)])

    def update(self, opcode, book, offset, quantity=None, order_count=None, spacing=4,
               price=None):
        instrument, side = book >> 1, book & 1
        if quantity is None:
            quantity = self.quantity() if opcode != OP_DELETE else self.rng.getrandbits(32)
        if order_count is None:
            order_count = self.order_count()
        if price is None:
            price = (self.model.anchor[instrument] + offset) & pim.MASK32
        return self.send(pim.packet(opcode, side, instrument, price, quantity, order_count),
                         spacing)

    def add(self, book, offset, quantity=None, order_count=None, spacing=4):
        return self.update(OP_ADD, book, offset, quantity, order_count, spacing)

    def change(self, book, offset, quantity=None, order_count=None, spacing=4):
        return self.update(OP_CHANGE, book, offset, quantity, order_count, spacing)

    def delete(self, book, offset, spacing=4):
        return self.update(OP_DELETE, book, offset, spacing=spacing)

    # -------------------------------------------------------------------------
    # Sequences
    # -------------------------------------------------------------------------

    def anchors(self, instruments, low=0x1000, high=0x7FFF0000):
        for instrument in instruments:
            self.anchor_write(instrument, self.rng.randrange(low, high))

    def drain(self, book, spacing=4):
        """Deletes the best level until the book is empty, so every level shows once."""
        while self.model.books[book]:
            self.delete(book, self.model.best(book), spacing)

    def fill(self, mid_target, leaf_target, books):
        """Takes nodes with inserts into the given books until the pools hold the targets."""
        model = self.model
        assert model.free_leaf - (model.free_mid - mid_target) >= leaf_target
        candidates = [(book, root) for root in range(64) for book in books]
        for book, root in candidates:
            if model.free_mid <= mid_target:
                break
            if not model.has_mid(book, root):
                assert self.add(book, key(root, 0, 0))["status"] == ACCEPTED
        for book, root in candidates:
            if model.free_leaf <= leaf_target:
                break
            if not model.has_mid(book, root):
                continue
            for mid in range(64):
                if model.free_leaf <= leaf_target:
                    break
                if not model.has_leaf(book, key(root, mid, 0) >> 4):
                    assert self.add(book, key(root, mid, 0))["status"] == ACCEPTED
        assert (model.free_mid, model.free_leaf) == (mid_target, leaf_target)

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def write(self, folder, requirements):
        for needed, reason in requirements:
            if not needed:
                raise SystemExit(f"{self.name}: {reason}")

        last = max([c for c, _, _ in self.stimulus] + [self.last_packet]
                   + [entry[0] + (entry[2] - 1) * entry[3] if len(entry) > 2 else entry[0]
                      for entry in self.expected])
        end = last + END_MARGIN
        stimulus = sorted(enumerate(self.stimulus), key=lambda item: item[1][0])
        lines = sum(2 if len(entry) > 2 else 1 for entry in self.expected)
        assert len(stimulus) + 2 <= STIM_DEPTH and lines + 2 <= EXPECT_DEPTH

        header = (f"// Generated by tests/gen_cases.py with the reference model "
                  f"model/price_index_model.py. Do not edit.\n"
                  f"// {self.title}\n")
        ruler = "// " + "-" * 77 + "\n"

        with open(os.path.join(folder, f"{self.name}.stim.hex"), "w") as handle:
            handle.write(f"{ruler}// {self.name}.stim.hex\n// Stimulus of the {self.name} run\n"
                         f"{ruler}{header}")
            handle.write(f"{STIM_HEADER:01x}{0:07x}{STIM_MAGIC:024x}\n")
            for index, (cycle, kind, payload) in stimulus:
                for position, _, text in self.labels:
                    if position == index:
                        handle.write(f"// {text}\n")
                handle.write(f"{kind:01x}{cycle:07x}{payload:024x}\n")
            handle.write(f"{STIM_END:01x}{end:07x}{0:024x}\n")

        with open(os.path.join(folder, f"{self.name}.expect.hex"), "w") as handle:
            handle.write(f"{ruler}// {self.name}.expect.hex\n"
                         f"// Expected records of the {self.name} run\n{ruler}{header}")
            handle.write(f"{EXPECT_HEADER:08x}{EXPECT_MAGIC:032x}\n")
            labels = sorted((cycle + LATENCY, text) for _, cycle, text in self.labels
                            if cycle is not None)
            for entry in self.expected:
                while labels and labels[0][0] <= entry[0]:
                    handle.write(f"// {labels.pop(0)[1]}\n")
                if len(entry) > 2:
                    _, _, count, spacing, steps = entry
                    handle.write(f"{EXPECT_REPEAT:08x}{count:08x}{spacing:08x}{steps:016x}\n")
                handle.write(f"{entry[0]:08x}{entry[1]:032x}\n")
            handle.write(f"{EXPECT_END:08x}{0:032x}\n")

        return end, sum(entry[2] if len(entry) > 2 else 1 for entry in self.expected)


# =============================================================================
# Counterexamples of the Murphi models
# =============================================================================

# The models write their sequences on instrument 0 with a valid anchor A
MURPHI_ANCHOR = 0x00400000
MURPHI_BID    = book_of(0, 0)
MURPHI_ASK    = book_of(0, 1)


def murphi_start(run):
    """Lets every record out, then resets and writes the anchor of instrument 0."""
    run.idle(LATENCY + 4)
    run.reset(4)
    run.anchor_write(0, MURPHI_ANCHOR)


def murphi_write(run, opcode, book, offset, quantity=1, spacing=4):
    return run.update(opcode, book, offset, quantity=quantity, order_count=quantity,
                      spacing=spacing)


def murphi_delete(run, book, offset):
    return run.update(OP_DELETE, book, offset, quantity=0, order_count=0)


def murphi_clear(run, book):
    while run.model.books[book]:
        murphi_delete(run, book, run.model.best(book))


def murphi_status(run):
    return run.status_read(junk=False)


def murphi_top(fields, offset, quantity):
    return (fields["status"] == ACCEPTED and fields["valid"]
            and fields["price"] == MURPHI_ANCHOR + offset and fields["quantity"] == quantity)


def murphi_hand_over(run):
    """Murphi counterexample 6.1, hand-over of an emptied mid node."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0400, 2)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0400, 2)
    taken = run.takeovers
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 3)
    assert run.takeovers == taken + 1
    murphi_clear(run, MURPHI_ASK)


def murphi_stale_root_bitmap(run):
    """Murphi counterexample 6.2, stale root bitmap."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    murphi_delete(run, MURPHI_ASK, 0x0000)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0400, 2)
    assert murphi_top(murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 3), 0x0000, 3)
    murphi_write(run, OP_ADD, MURPHI_BID, 0x0000, 4, spacing=8)
    murphi_status(run)
    assert run.model.free_mid == 253
    murphi_clear(run, MURPHI_ASK)
    murphi_clear(run, MURPHI_BID)


def murphi_mid_pointer_bank(run):
    """Murphi counterexample 6.3, mid pointer bank."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0100, 2)
    assert murphi_top(murphi_write(run, OP_CHANGE, MURPHI_ASK, 0x0000, 3), 0x0000, 3)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0100, 2)
    murphi_clear(run, MURPHI_ASK)


def murphi_record_slot(run):
    """Murphi counterexample 6.4, record slot."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0001, 2)
    assert murphi_top(murphi_write(run, OP_CHANGE, MURPHI_ASK, 0x0000, 3), 0x0000, 3)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0001, 2)
    murphi_clear(run, MURPHI_ASK)


def murphi_free_and_allocation(run, books):
    """Murphi counterexample 6.5, free and allocation in one cycle, two nodes a pool left."""
    run.anchors(sorted({book >> 1 for book in books}))
    run.fill(2, 2, books)
    murphi_write(run, OP_ADD, MURPHI_BID, 0x0000, 1)
    murphi_delete(run, MURPHI_BID, 0x0000)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 2)
    assert murphi_top(murphi_write(run, OP_ADD, MURPHI_BID, 0x0000, 3), 0x0000, 3)
    assert run.model.rejected_pool == 0
    assert (run.model.free_mid, run.model.free_leaf) == (0, 0)


def murphi_status_after_removal(run):
    """Murphi counterexample 6.9, status read beside an emptied mid node."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    assert not murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 0)["valid"]
    murphi_status(run)
    assert (run.model.free_mid, run.model.free_leaf) == (pim.POOL_NODES, pim.POOL_NODES)


def murphi_absent_zero_change(run):
    """Murphi counterexample 6.9, zero-quantity change of an absent level."""
    fields = murphi_write(run, OP_CHANGE, MURPHI_ASK, 0x0000, 0)
    assert fields["status"] == ACCEPTED and not fields["valid"] and fields["sequence"] == 1


def murphi_new_mid_node(run):
    """Murphi counterexample 6.6, new mid node read before its first write."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0100, 2)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0100, 2)
    murphi_clear(run, MURPHI_ASK)


def murphi_book_valid(run):
    """Murphi counterexample 6.7, book-valid set too early."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    assert murphi_top(murphi_write(run, OP_ADD, MURPHI_ASK, 0x0400, 2), 0x0000, 1)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0400, 2)
    murphi_clear(run, MURPHI_ASK)


def murphi_new_leaf(run):
    """Murphi counterexample 6.8, leaf allocated one frame ahead."""
    murphi_write(run, OP_ADD, MURPHI_BID, 0x0000, 1)
    assert not murphi_delete(run, MURPHI_BID, 0x0000)["valid"]
    assert murphi_top(murphi_write(run, OP_ADD, MURPHI_BID, 0x0000, 2), 0x0000, 2)
    murphi_clear(run, MURPHI_BID)


def murphi_new_leaf_ask(run):
    """Murphi counterexample 6.8, leaf allocated one frame ahead, ask book."""
    murphi_write(run, OP_ADD, MURPHI_ASK, 0x0000, 1)
    assert murphi_top(murphi_write(run, OP_ADD, MURPHI_ASK, 0x0001, 2), 0x0000, 1)
    assert murphi_top(murphi_delete(run, MURPHI_ASK, 0x0000), 0x0001, 2)
    murphi_clear(run, MURPHI_ASK)


def murphi_case(run, title, sequence, stale_book=None):
    """Runs one sequence from a reset, over stale node words where a book is given."""
    run.label(f"Murphi counterexample {title}")
    murphi_start(run)
    if stale_book is not None:
        dirty_nodes(run, stale_book)
        murphi_start(run)
    sequence(run)
    murphi_status(run)


# =============================================================================
# Review case R3-1
# =============================================================================

def pool_counts(fields):
    """Free mid and leaf nodes of a status record."""
    return fields["level_sequence"], fields["sequence"]


def packet_frame(run):
    return pim.frame(run.last_packet - run.reset_end)


def review_chained_hand_over(run, title, books=()):
    """Review case R3-1, a mid node handed over by a delete of an absent level."""
    run.label(f"review case R3-1, chained hand-over of a mid node, {title}")
    murphi_start(run)
    if books:
        run.anchors(sorted({book >> 1 for book in books}))
        run.fill(4, 4, books)
        run.align(3)
    before = pool_counts(murphi_status(run))
    first_frame = packet_frame(run) + 1
    taken = run.takeovers

    # Frames counted from the first add, status reads without an opcode
    steps = [(0, OP_ADD, 0, 1), (2, OP_DELETE, 0, 0), (3, OP_DELETE, 1, 0), (4, OP_ADD, 0, 2),
             (6, None, 0, 0), (8, None, 0, 0), (9, OP_DELETE, 0, 0), (10, None, 0, 0)]
    records = {}
    previous = -1
    for number, opcode, slot, quantity in steps:
        spacing = 4 * (number - previous)
        if opcode is None:
            records[number] = run.status_read(junk=False, spacing=spacing)
        else:
            records[number] = murphi_write(run, opcode, MURPHI_ASK, key(32, 17, slot),
                                           quantity, spacing=spacing)
        assert packet_frame(run) == first_frame + number
        previous = number

    level = key(32, 17, 0)
    assert murphi_top(records[0], level, 1) and murphi_top(records[4], level, 2)
    for number in (2, 3, 9):
        assert records[number]["status"] == ACCEPTED and not records[number]["valid"]
    assert run.takeovers == taken + 2
    assert pool_counts(records[6]) == pool_counts(records[8]) == (before[0] - 1, before[1] - 1)
    assert pool_counts(records[10]) == before and records[10]["order_count"] == 0
    return before


# =============================================================================
# Sustained workload
# =============================================================================

def workload_update(run, centres, spread):
    model = run.model
    book = run.rng.randrange(pim.BOOKS)
    levels = sorted(model.books[book])
    choice = run.rng.random()
    if levels and choice < len(levels) / 6:
        offset = run.rng.choice(levels)
        if run.rng.random() < 0.9:
            return run.delete(book, offset)
        return run.update(run.rng.choice([OP_ADD, OP_CHANGE]), book, offset, quantity=0)
    if levels and run.rng.random() < 0.3:
        return run.update(run.rng.choice([OP_ADD, OP_CHANGE]), book, run.rng.choice(levels))
    offset = max(0, min(0xFFFF, centres[book] + run.rng.randrange(-spread, spread + 1)))
    if run.rng.random() < 0.01:
        offset = run.rng.choice([-1, -5000, 0x10000, 0x12345])
    return run.update(run.rng.choice([OP_ADD, OP_ADD, OP_CHANGE]), book, offset)


def build_workload(folder):
    run = Run("workload", "Sustained random updates over all 128 books, one every four cycles",
              seed=101)
    run.marker(STIM_IDLE_FILL, IDLE_ZERO)
    run.anchors(range(64))
    centres = [run.rng.randrange(0x0800, 0xF800) for _ in range(pim.BOOKS)]

    for _ in range(400):
        workload_update(run, centres, 24)

    run.marker(STIM_WINDOW_START)
    sustained = 3000
    for _ in range(sustained):
        workload_update(run, centres, 24)
    run.marker(STIM_WINDOW_END)

    run.status_read()
    rejected = run.model.rejected_pool
    return run.write(folder, [
        ((0, NO_FREE_NODE) in run.statuses, "no pool reject"),
        ((0, OUT_OF_RANGE) in run.statuses, "no range reject"),
        (rejected < 300, f"{rejected} pool rejects"),
    ])


# =============================================================================
# Hazards between updates one frame apart
# =============================================================================

def dr1(run, book, spacing):
    """DR-1: delete that empties a mid node, then an insert under the same root index."""
    ask = book & 1
    near, far = (key(0, 0, 5), key(1, 0, 5)) if ask else (key(1, 0, 5), key(0, 0, 5))
    run.add(book, far)
    run.add(book, near)
    first = run.delete(book, near)
    assert first["valid"] and first["price"] == (run.model.anchor[book >> 1] + far) & pim.MASK32
    run.add(book, near + 4, spacing=spacing)
    run.drain(book)


def dr2(run, book, spacings):
    """DR-2: free of a mid node, an update under another root, then an insert under the first."""
    run.add(book, key(0, 1, 0))
    run.add(book, key(4, 2, 3))
    run.delete(book, key(0, 1, 0))
    run.change(book, key(4, 2, 3), spacing=spacings[0])
    run.add(book, key(0, 9, 2), spacing=spacings[1])
    other = book ^ 0x10
    run.add(other, key(7, 0, 0))
    run.add(other, key(0, 9, 2))
    run.status_read()
    run.drain(book)
    run.drain(other)


def dr3(run, book, spacing):
    """DR-3: writes one frame apart to two banks of a mid node and two slots of a leaf."""
    run.add(book, key(2, 38, 1))
    run.add(book, key(2, 6, 7), spacing=4)
    run.change(book, key(2, 38, 1), spacing=spacing)
    run.add(book, key(2, 6, 9), spacing=4)
    run.change(book, key(2, 6, 7), spacing=spacing)
    run.add(book, key(2, 22, 7), spacing=4)
    run.add(book, key(3, 22, 7), spacing=spacing)
    run.add(book, key(2, 54, 15), spacing=4)
    run.delete(book, key(2, 22, 7), spacing=spacing)
    run.change(book, key(3, 22, 7), spacing=4)
    run.drain(book)


def level_pairs():
    base = key(5, 17, 6)
    return [
        (base, base),
        (base, key(5, 17, 11)),
        (base, key(5, 18, 6)),
        (base, key(5, 33, 6)),
        (base, key(5, 49, 0)),
        (base, key(6, 17, 6)),
        (base, key(40, 1, 6)),
    ]


def pair_traffic(run, book, first, second, count):
    for index in range(count):
        offset = first if index % 2 == 0 else second
        choice = run.rng.random()
        if choice < 0.45:
            run.add(book, offset)
        elif choice < 0.65:
            run.change(book, offset)
        elif choice < 0.75:
            run.update(run.rng.choice([OP_ADD, OP_CHANGE]), book, offset, quantity=0)
        else:
            run.delete(book, offset)


def cascades(run, book):
    """Deletes that empty a leaf, a leaf and its mid node, and the whole book."""
    levels = [key(0, 0, 0), key(0, 0, 15), key(0, 63, 8), key(31, 31, 1), key(32, 0, 2),
              key(63, 63, 15), key(63, 0, 0)]
    for offset in levels:
        run.add(book, offset)
    run.drain(book)
    for offset in levels:
        run.add(book, offset)
    for offset in reversed(levels):
        run.delete(book, offset)
    for offset in levels:
        run.add(book, offset)
    order = list(levels)
    run.rng.shuffle(order)
    for offset in order:
        run.delete(book, offset)
        run.add(book, offset ^ 0x3, spacing=4)
        run.delete(book, offset ^ 0x3, spacing=4)


def random_hazards(run, books, offsets, count, spacings=(4,), config=False):
    """Random updates that often follow the previous one into its book and root index."""
    book = run.rng.choice(books)
    offset = run.rng.choice(offsets)
    for _ in range(count):
        if run.rng.random() < 0.4:
            book = run.rng.choice(books)
        same_root = [o for o in offsets if pim.root_index(o) == pim.root_index(offset)]
        offset = run.rng.choice(same_root if run.rng.random() < 0.5 else offsets)
        spacing = run.rng.choice(spacings)
        choice = run.rng.random()
        if choice < 0.42:
            run.add(book, offset, spacing=spacing)
        elif choice < 0.50:
            run.change(book, offset, spacing=spacing)
        elif choice < 0.56:
            run.update(run.rng.choice([OP_ADD, OP_CHANGE]), book, offset, quantity=0,
                       spacing=spacing)
        elif choice < 0.94:
            run.delete(book, offset, spacing=spacing)
        elif choice < 0.97 or not config:
            run.status_read(spacing=spacing)
        else:
            instrument = book >> 1
            step = run.rng.choice([-1, 1, 16, -1024])
            run.anchor_write(instrument, (run.model.anchor[instrument] + step) & pim.MASK32,
                             side=run.rng.randrange(2), spacing=spacing)


def collision_offsets():
    return [key(0, 0, 0), key(0, 0, 9), key(0, 6, 3), key(0, 38, 3), key(0, 63, 15),
            key(1, 6, 3), key(1, 22, 0), key(33, 6, 3), key(63, 63, 15), key(63, 0, 1)]


def build_hazards(folder):
    run = Run("hazards", "Back-to-back updates to one book, design-review cases DR-1 to DR-3, "
              "delete cascades, Murphi counterexamples 6.1 to 6.4 and review case R3-1",
              seed=202)
    run.anchors(range(16))
    for book in (2, 3):
        for spacing in (4, 5, 6, 7, 8):
            dr1(run, book, spacing)
    for book in (4, 5):
        for spacings in ((4, 4), (4, 5), (5, 4), (7, 7)):
            dr2(run, book, spacings)
    for book in (6, 7):
        for spacing in (4, 5, 7):
            dr3(run, book, spacing)
    for book in (8, 9):
        for first, second in level_pairs():
            pair_traffic(run, book, first, second, 24)
        run.drain(book)
    for book in (10, 11):
        cascades(run, book)
    random_hazards(run, [12, 13], collision_offsets(), 500)
    random_hazards(run, [12, 13, 14], collision_offsets(), 300, spacings=(4, 5))
    run.status_read()

    # Murphi counterexamples
    murphi_case(run, "6.1, hand-over of an emptied mid node", murphi_hand_over)
    murphi_case(run, "6.2, stale root bitmap", murphi_stale_root_bitmap)
    murphi_case(run, "6.3, mid pointer bank", murphi_mid_pointer_bank)
    murphi_case(run, "6.4, record slot", murphi_record_slot)
    assert review_chained_hand_over(run, "full pools") == (pim.POOL_NODES, pim.POOL_NODES)
    return run.write(folder, [(run.takeovers >= 10, f"{run.takeovers} hand-overs")])


# =============================================================================
# Pool exhaustion
# =============================================================================

def build_pools(folder):
    run = Run("pools", "Pool exhaustion, both frame rules of pool timing and the mid-node "
              "hand-over, design-review case DR-4, Murphi counterexamples 6.5 and 6.9 and "
              "review case R3-1", seed=303)
    run.anchors(range(64))
    model = run.model

    # Mid pool empty: every mid node holds one level
    background = list(range(16, 128))
    focus = [4, 5, 6, 7]
    for book in focus:
        run.add(book, key(9, 3, 3))
    run.fill(0, 0, background)
    run.status_read()

    # Free in frame k, root-miss insert one or two frames later (DR-4, R2-2)
    for phase in range(4):
        for spacing in (4, 5, 6, 7):
            run.align(phase)
            run.delete(focus[0], key(9, 3, 3))
            distance = (phase + spacing) // 4
            wanted = NO_FREE_NODE if distance == 1 else ACCEPTED
            assert run.add(focus[1], key(20, 0, 0), spacing=spacing)["status"] == wanted
            assert run.add(focus[1], key(20, 0, 0))["status"] == ACCEPTED
            run.status_read()
            run.delete(focus[1], key(20, 0, 0))
            run.add(focus[0], key(9, 3, 3), spacing=8)

    # Free in frame k, insert under an existing mid node in k + 1
    run.delete(focus[0], key(9, 3, 3))
    assert run.add(focus[2], key(9, 40, 1))["status"] == ACCEPTED
    assert run.add(focus[1], key(21, 0, 0))["status"] == NO_FREE_NODE
    run.status_read()
    run.delete(focus[2], key(9, 40, 1))
    run.add(focus[0], key(9, 3, 3), spacing=8)

    # Hand-over: same book and root index in frame k + 1
    for side_book in (focus[0], focus[1]):
        run.delete(side_book, key(9, 3, 3))
        assert run.add(side_book, key(9, 60, 12))["status"] == ACCEPTED
        run.status_read()
        run.delete(side_book, key(9, 60, 12))
        assert run.add(side_book, key(9, 3, 3), spacing=4)["status"] == ACCEPTED

    # Hand-over chain through removals of absent levels
    run.delete(focus[2], key(9, 3, 3))
    run.delete(focus[2], key(9, 1, 1))
    run.update(OP_CHANGE, focus[2], key(9, 5, 5), quantity=0)
    run.delete(focus[2], key(9, 7, 7))
    assert run.add(focus[2], key(9, 3, 4))["status"] == ACCEPTED
    run.delete(focus[2], key(9, 3, 4))
    run.delete(focus[2], key(9, 8, 8))
    assert run.add(focus[3], key(30, 0, 0))["status"] == NO_FREE_NODE
    assert run.add(focus[3], key(30, 0, 0))["status"] == ACCEPTED
    run.status_read()
    run.delete(focus[3], key(30, 0, 0))
    run.add(focus[2], key(9, 3, 3), spacing=8)

    # Hand-over broken by a range reject, another root index, a status read
    run.delete(focus[0], key(9, 3, 3))
    assert run.update(OP_ADD, focus[0], 0, price=0)["status"] == OUT_OF_RANGE
    assert run.add(focus[1], key(31, 0, 0))["status"] == ACCEPTED
    run.delete(focus[1], key(31, 0, 0))
    run.add(focus[0], key(9, 3, 3), spacing=8)

    run.delete(focus[0], key(9, 3, 3))
    assert run.add(focus[0], key(10, 3, 3))["status"] == NO_FREE_NODE
    assert run.add(focus[0], key(10, 3, 3))["status"] == ACCEPTED
    run.delete(focus[0], key(10, 3, 3))
    run.add(focus[0], key(9, 3, 3), spacing=8)

    run.delete(focus[3], key(9, 3, 3))
    run.status_read()
    assert run.add(focus[3], key(9, 3, 3))["status"] == ACCEPTED

    # Status reads next to frees and allocations in every phase (R2-3)
    for phase in range(4):
        for spacing in (4, 5, 6, 7):
            run.align(phase)
            run.delete(focus[3], key(9, 3, 3))
            run.status_read(spacing=spacing)
            run.add(focus[3], key(9, 3, 3), spacing=spacing)
            run.status_read(spacing=spacing)
            run.delete(focus[3], key(9, 3, 3), spacing=spacing)
            run.add(focus[2], key(9, 61, 0), spacing=spacing)
            run.status_read(spacing=spacing)
            run.delete(focus[2], key(9, 61, 0), spacing=spacing)
            run.status_read(spacing=spacing)
            run.add(focus[3], key(9, 3, 3), spacing=8)

    # Same book and root index two frames later
    run.align(3)
    run.delete(focus[3], key(9, 3, 3))
    assert run.add(focus[3], key(9, 3, 3), spacing=5)["status"] == ACCEPTED

    # Leaf pool empty with mid nodes free
    run.reset(4)
    run.anchors(range(64))
    run.add(focus[0], key(12, 5, 5))
    run.add(focus[0], key(12, 6, 5))
    run.add(focus[1], key(13, 7, 0))
    run.fill(200, 0, background)
    run.status_read()

    # Leaf freed in frame k: insert under an existing mid node in k + 1
    run.delete(focus[0], key(12, 6, 5))
    assert run.add(focus[2], key(40, 0, 0))["status"] == NO_FREE_NODE
    assert run.add(focus[2], key(40, 0, 0))["status"] == ACCEPTED
    run.delete(focus[2], key(40, 0, 0))
    run.add(focus[0], key(12, 6, 5), spacing=8)

    run.delete(focus[0], key(12, 6, 5))
    assert run.add(focus[0], key(12, 44, 2))["status"] == ACCEPTED
    run.status_read()
    run.delete(focus[0], key(12, 44, 2))
    assert run.add(focus[0], key(12, 6, 5))["status"] == ACCEPTED

    # Same leaf reused one frame later
    run.delete(focus[0], key(12, 6, 5))
    assert run.add(focus[0], key(12, 6, 1))["status"] == ACCEPTED
    run.delete(focus[0], key(12, 6, 1))
    run.add(focus[0], key(12, 6, 5), spacing=8)

    # Leaf and mid node freed together
    run.delete(focus[1], key(13, 7, 0))
    assert run.add(focus[3], key(50, 1, 1))["status"] == NO_FREE_NODE
    assert run.add(focus[3], key(50, 1, 1))["status"] == ACCEPTED
    run.status_read()

    # Full pool: overwrites and inserts into present leaves still pass
    assert run.change(focus[0], key(12, 5, 5))["status"] == ACCEPTED
    assert run.add(focus[0], key(12, 5, 9))["status"] == ACCEPTED
    assert run.add(focus[0], key(12, 7, 9))["status"] == NO_FREE_NODE
    assert run.add(focus[2], key(12, 7, 9))["status"] == NO_FREE_NODE
    run.status_read()

    # Random traffic at the edge of exhaustion
    run.delete(focus[3], key(50, 1, 1))
    run.delete(focus[0], key(12, 5, 9))
    offsets = [key(12, 5, 5), key(12, 5, 6), key(12, 9, 0), key(14, 9, 0), key(14, 10, 3),
               key(50, 1, 1), key(50, 2, 1), key(51, 0, 0)]
    random_hazards(run, focus, offsets, 600, spacings=(4, 4, 5, 6, 7, 8))
    run.status_read()

    # Murphi counterexamples
    murphi_case(run, "6.5, free and allocation in one cycle",
                lambda inner: murphi_free_and_allocation(inner, background))
    murphi_case(run, "6.9, status read beside an emptied mid node",
                murphi_status_after_removal)
    murphi_case(run, "6.9, zero-quantity change of an absent level", murphi_absent_zero_change)
    assert review_chained_hand_over(run, "four mid nodes free", background) == (4, 4)

    return run.write(folder, [
        (run.takeovers >= 5, f"{run.takeovers} hand-overs"),
        ((0, NO_FREE_NODE) in run.statuses, "no pool reject"),
    ])


# =============================================================================
# Arrival phases
# =============================================================================

def build_phases(folder):
    run = Run("phases", "Every arrival phase of a frame with spacings of 4 to 7 cycles",
              seed=404)
    run.anchors(range(64))
    background = list(range(32, 128))
    run.fill(6, 4, background)
    random_hazards(run, [2, 3, 20, 21], collision_offsets(), 900, spacings=(4, 5, 6, 7),
                   config=True)
    run.status_read()
    pairs = {(a, b) for a in range(4) for b in range(4) if b >= a}
    return run.write(folder, [
        (pairs <= run.phase_pairs, f"phase pairs missing: {sorted(pairs - run.phase_pairs)}"),
        (run.takeovers >= 5, f"{run.takeovers} hand-overs"),
        ((0, NO_FREE_NODE) in run.statuses, "no pool reject"),
    ])


# =============================================================================
# Configuration
# =============================================================================

def build_config(folder):
    run = Run("config", "Anchor writes and reads, status reads and invalid requests", seed=505)
    model = run.model

    # Anchors before and after their first write
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
    run.marker(STIM_SCAN_CLOCK, 1)
    for instrument in (0, 1, 31, 62, 63):
        run.anchor_read(instrument, side=instrument & 1, junk=True)
    values = [run.rng.getrandbits(32) for _ in range(64)]
    values[5] = 0
    values[6] = 0xFFFFFFFF
    for instrument in range(64):
        run.anchor_write(instrument, values[instrument], side=run.rng.randrange(2), junk=True)
    order = list(range(64))
    run.rng.shuffle(order)
    for instrument in order:
        run.anchor_read(instrument, side=run.rng.randrange(2), junk=True)
    run.status_read()

    # Invalid requests
    for sub_opcode in (3, 4, 7, 8, 16, 32, 64, 85, 126, 127):
        run.invalid(sub_opcode, side=run.rng.randrange(2), instrument=run.rng.randrange(64))

    # Anchor write before and after an update
    run.anchor_write(10, 50000)
    for offset in (0, 100, 65535):
        run.add(20, offset)
        run.add(21, offset)
    run.anchor_write(10, 50010)
    run.change(20, 100)
    run.change(21, 100)
    run.anchor_write(10, 49000, spacing=4)
    run.add(21, 5, spacing=4)
    run.add(20, 5, spacing=4)
    run.anchor_write(10, 48000, spacing=4)
    run.anchor_read(10)
    run.delete(21, 0)
    run.status_read()
    run.anchor_write(10, 48000 + 70000)
    assert run.delete(21, 5)["status"] == ACCEPTED
    run.anchor_write(10, 48000)
    for spacing in (4, 5, 6, 7):
        run.add(20, 7, spacing=spacing)
        run.anchor_write(10, model.anchor[10] + 1, spacing=spacing)
        run.change(20, 7, spacing=spacing)
        run.anchor_write(10, model.anchor[10] - 3, spacing=spacing)

    # Price wraps beyond 2^32
    run.anchor_write(11, 0xFFFFFFF0)
    run.add(22, 15)
    run.add(23, 3)
    run.anchor_write(11, 0xFFFFFFFF)
    run.change(22, 15)
    run.change(23, 3)
    run.anchor_write(11, 0xFFFF0000)
    run.add(22, 0xFFFF)
    run.add(23, 0xFFFF)
    run.anchor_write(11, 0x80000000)
    run.delete(22, 0xFFFF)
    run.delete(23, 3)

    # Status reads between updates of every outcome
    for _ in range(40):
        book = run.rng.choice([24, 25, 26, 27])
        choice = run.rng.random()
        if choice < 0.5:
            run.add(book, run.rng.randrange(0x10000))
        elif choice < 0.7 and model.books[book]:
            run.delete(book, run.rng.choice(sorted(model.books[book])))
        elif choice < 0.85:
            run.update(OP_ADD, book, 0, price=run.rng.randrange(model.anchor[book >> 1]))
        else:
            run.delete(book, run.rng.randrange(0x10000))
        run.status_read(side=run.rng.randrange(2), instrument=run.rng.randrange(64))

    # Configuration takes no sequence number
    run.add(28, 1000)
    run.anchor_read(14)
    run.invalid(100)
    run.status_read()
    run.anchor_write(14, model.anchor[14] + 1000)
    run.add(28, 1001)
    run.anchor_read(14)
    return run.write(folder, [
        ({(1, ACCEPTED), (2, ACCEPTED), (3, INVALID_REQUEST)} <= run.statuses,
         "configuration records missing"),
    ])


# =============================================================================
# Outcomes where requests meet
# =============================================================================

def build_outcomes(folder):
    run = Run("outcomes", "Outcomes of every update case and reject, design-review case DR-5",
              seed=606)
    model = run.model
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)

    # Never-written anchors of every instrument (DR-5)
    for instrument in range(64):
        run.anchor_read(instrument, side=run.rng.randrange(2), junk=True)
    for instrument in range(64):
        opcode = run.rng.choice([OP_ADD, OP_CHANGE, OP_DELETE])
        book = book_of(instrument, run.rng.randrange(2))
        assert run.update(opcode, book, 0, price=run.rng.getrandbits(32))["status"] == \
            BAD_INSTRUMENT
    for book in (0, 1, 77, 127):
        fields = run.update(OP_ADD, book, 0, price=run.rng.getrandbits(32))
        assert fields["status"] == BAD_INSTRUMENT
    run.update(OP_DELETE, 9, 0, price=5)
    run.status_read()
    run.anchors(range(64))

    book = 40
    instrument = book >> 1
    for offset in (1000, 2000, 3000):
        run.add(book, offset)
        run.add(book + 1, offset)

    # Add on a present level, change on an absent level (R2-4)
    for target in (book, book + 1):
        run.add(target, 2000, quantity=0x12345678, order_count=0xABCD)
        run.add(target, 1000, quantity=0xFFFFFFFF, order_count=0xFFFF)
        run.add(target, 3000, quantity=1, order_count=0)
        run.change(target, 3500)
        run.change(target, 500)
        run.change(target, 3500, quantity=77, order_count=3)

    # Delete of an absent level, zero quantity
    for target in (book, book + 1):
        run.delete(target, 1234)
        run.add(target, 500, quantity=0)
        run.change(target, 3500, quantity=0)
        run.add(target, 4444, quantity=0)
        run.change(target, 4445, quantity=0)
        run.delete(target, 500)

    # Range edges
    anchor = model.anchor[instrument]
    for target in (book, book + 1):
        run.update(OP_ADD, target, 0, price=anchor - 1)
        run.update(OP_ADD, target, 0, price=0)
        run.update(OP_ADD, target, 0, price=anchor + 0x10000)
        run.update(OP_ADD, target, 0, price=0xFFFFFFFF)
        run.update(OP_DELETE, target, 0, price=anchor - 7)
        run.add(target, 0)
        run.add(target, 0xFFFF)
        run.status_read()
        run.delete(target, 0)
        run.delete(target, 0xFFFF)

    # Every root index, mid index and slot of the encoders
    for target in (60, 61):
        offsets = [key(root, (root * 7) % 64, root % 16) for root in range(64)]
        offsets += [key(17, mid, (mid * 5) % 16) for mid in range(64) if mid != (17 * 7) % 64]
        offsets += [key(45, 13, slot) for slot in range(16)]
        run.rng.shuffle(offsets)
        for offset in offsets:
            run.add(target, offset)
        run.status_read()
        run.drain(target)
    run.status_read()

    # Best level across sides of one instrument
    for offset in (0x8000, 0x7FFF, 0x8001, 0x0001, 0xFFFE):
        run.add(70, offset)
        run.add(71, offset)
    run.drain(70)
    run.drain(71)
    run.status_read()

    return run.write(folder, [
        ({(0, ACCEPTED), (0, BAD_INSTRUMENT), (0, OUT_OF_RANGE), (2, ACCEPTED)}
         <= run.statuses, "outcomes missing"),
    ])


# =============================================================================
# Stale memory words
# =============================================================================

def dirty_nodes(run, book):
    """Sets every bit of the first root bitmap, mid node and leaf after a reset."""
    assert run.model.free_mid == pim.POOL_NODES and run.model.free_leaf == pim.POOL_NODES
    for slot in range(16):
        run.add(book, key(0, 0, slot))
    for mid in range(1, 64):
        run.add(book, key(0, mid, 0))
    for root in range(1, 64):
        run.add(book, key(root, 0, 0))


def stale_pairs(run, book):
    """R2-1: updates one frame apart on nodes just allocated over stale words."""
    anchor = run.rng.randrange(0x10000, 0x7FFF0000)
    cases = [
        (key(30, 40, 8), key(30, 50, 12)),
        (key(30, 40, 8), key(30, 40, 12)),
        (key(30, 40, 8), key(41, 2, 2)),
        (key(30, 40, 8), key(30, 40, 8)),
    ]
    for first, second in cases:
        dirty_nodes(run, book)
        run.reset(4)
        run.anchor_write(book >> 1, anchor)
        run.add(book, first)
        run.add(book, second)
        run.add(book ^ 1, second, spacing=4)
        run.drain(book)
        run.drain(book ^ 1)
        run.status_read()


# =============================================================================
# Reset
# =============================================================================

def reset_traffic(run, books):
    for book in books:
        run.anchor_write(book >> 1, run.rng.randrange(0x10000, 0x7FFFFFFF))
        run.add(book, run.rng.randrange(0x10000))
        run.add(book, run.rng.randrange(0x10000))


def build_reset(folder):
    run = Run("reset", "Resets of minimum length in mid-traffic and packets around them, "
              "Murphi counterexamples 6.6 to 6.8", seed=707, reset_cycles=4)
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)

    # Packet in the first cycle after the first reset
    run.status_read()

    # New mid node over the memory contents of power-up
    run.label("Murphi counterexample 6.6, new mid node read before its first write, "
              "at power-up")
    run.anchor_write(0, MURPHI_ANCHOR)
    murphi_new_mid_node(run)
    reset_traffic(run, [2, 3, 4])

    # Reset at every distance from the last packet
    first_packets = ["status", "anchor", "update", "write"]
    for distance in range(1, 24):
        reset_traffic(run, [2, 3, 4])
        run.floor = run.last_packet + distance
        run.reset(4)
        kind = first_packets[distance % 4]
        if kind == "status":
            run.status_read()
        elif kind == "anchor":
            run.anchor_read(1)
        elif kind == "update":
            assert run.update(OP_ADD, 4, 0, price=run.rng.getrandbits(32))["status"] == \
                BAD_INSTRUMENT
        else:
            run.anchor_write(2, 1 << 20)
            run.add(4, 5)
        run.status_read()

    # Reset while a packet waits for its frame, at every arrival phase
    for phase in range(4):
        for distance in (1, 2, 3):
            reset_traffic(run, [2, 3])
            run.align(phase)
            run.add(2, run.rng.randrange(0x10000))
            run.floor = run.last_packet + distance
            run.reset(4)
            run.floor = run.reset_end + 6
            run.status_read()

    # Packets sampled while reset is low are dropped
    for length, drops in ((4, (0,)), (4, (3,)), (5, (0, 4)), (8, (1, 5))):
        reset_traffic(run, [6, 7])
        run.reset(length, delay=4)
        for position in drops:
            run.floor = run.reset_start + position
            assert run.send(pim.packet(OP_CONFIG, 0, 0, 0, 0, 0, SUB_STATUS_READ)) is None
        run.floor = run.reset_end + (0 if drops[-1] + 4 <= length else drops[-1] + 4 - length)
        run.status_read()
        run.anchor_read(3)

    # Reset again one cycle after a reset ends
    reset_traffic(run, [8])
    run.idle(4)
    run.reset(4)
    run.status_read()
    run.floor = run.last_packet + 1
    run.reset(4)
    run.status_read()
    run.anchor_read(4)

    # Reset with a mid node held for hand-over and pools in use
    run.anchors(range(64))
    run.fill(0, 0, list(range(16, 128)))
    run.delete(16, key(0, 0, 0))
    run.floor = run.last_packet + 1
    run.reset(4)
    run.status_read()

    # Frame phase restarts with every reset
    for length in (5, 6, 7):
        run.reset(length)
        run.anchors(range(64))
        run.fill(0, 0, list(range(16, 128)))
        run.align(3)
        run.delete(16, key(0, 0, 0))
        assert run.add(4, key(1, 2, 3), spacing=5)["status"] == ACCEPTED
        run.align(0)
        run.delete(17, key(0, 0, 0))
        assert run.add(5, key(1, 2, 3), spacing=5)["status"] == NO_FREE_NODE
        run.status_read()

    # Nodes allocated over words written before the reset
    run.reset(4)
    run.anchor_write(4, 0x20000)
    stale_pairs(run, 9)
    stale_pairs(run, 8)

    # Murphi counterexamples over node words left by traffic before a reset
    murphi_case(run, "6.6, new mid node read before its first write, after traffic",
                murphi_new_mid_node, stale_book=MURPHI_ASK)
    murphi_case(run, "6.7, book-valid set too early", murphi_book_valid,
                stale_book=MURPHI_ASK)
    murphi_case(run, "6.8, leaf allocated one frame ahead", murphi_new_leaf,
                stale_book=MURPHI_BID)
    murphi_case(run, "6.8, leaf allocated one frame ahead, ask book", murphi_new_leaf_ask,
                stale_book=MURPHI_ASK)
    return run.write(folder, [((2, ACCEPTED) in run.statuses, "no status read")])


# =============================================================================
# Random start state
# =============================================================================

def build_random_start(folder):
    run = Run("random_start", "Traffic from a random start state over stale memory contents",
              seed=808, reset_cycles=4)
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
    run.status_read()
    run.anchor_read(9, side=1)
    run.update(OP_ADD, 18, 0, price=123)
    run.anchor_write(20, 0x30000)
    run.add(41, key(30, 40, 8))
    run.add(41, key(30, 50, 12))
    run.add(41, key(30, 40, 12))
    run.add(40, key(5, 5, 5))
    run.add(40, key(6, 5, 5))
    run.drain(41)
    run.drain(40)
    for instrument in (9, 10):
        assert run.update(OP_ADD, 2 * instrument, 0, price=1 << 30)["status"] == BAD_INSTRUMENT
    run.anchors(range(64))

    for _round in range(2):
        for book in range(pim.BOOKS):
            run.add(book, run.rng.randrange(0x10000))
        for book in range(0, pim.BOOKS, 3):
            run.add(book, run.rng.randrange(0x10000))
            run.add(book, run.rng.randrange(0x10000))
        run.status_read()
        for book in range(0, pim.BOOKS, 5):
            run.drain(book)
        run.status_read()
        run.reset(4, delay=3)
        run.status_read()
        run.anchors(range(64))

    offsets = collision_offsets()
    random_hazards(run, [0, 1, 50, 51, 126, 127], offsets, 300, spacings=(4, 5, 6, 7))
    run.status_read()
    return run.write(folder, [((0, BAD_INSTRUMENT) in run.statuses, "no bad instrument")])


# =============================================================================
# Counter carries and wraps
# =============================================================================

def build_counters(folder):
    run = Run("counters", "Sequence numbers through their wrap and status counters past "
              "bit 17", seed=909)
    model = run.model
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
    run.anchor_write(3, 0x40000000)
    run.add(6, 0x1234, quantity=0x5A5A5A5A, order_count=0x0F0F)
    run.add(7, 0x0042)
    run.status_read()

    # Overwrites of the only level of a book, 256 updates past the wrap
    price = model.anchor[3] + 0x1234
    last = run.burst(pim.packet(OP_CHANGE, 0, 3, price, 0x12345678, 0xBEEF), 0x10100)
    assert last["sequence"] == 0x0102 and last["level_sequence"] == 0x0102
    run.status_read()
    run.delete(7, 0x0042)
    run.add(6, 0x1235, order_count=0)
    run.anchor_read(3, side=1)
    run.status_read()

    # Rejects for an unwritten anchor and for prices below the anchor
    run.burst(pim.packet(OP_ADD, 1, 40, 0x12345678, 1, 1), 0x10000)
    run.status_read(side=1, instrument=40)
    run.burst(pim.packet(OP_ADD, 0, 3, model.anchor[3] - 1, 9, 9), 0x10100)
    run.status_read()
    run.drain(6)
    run.status_read()
    return run.write(folder, [
        (model.accepted >= 1 << 16, "accepted count below bit 16"),
        (model.rejected_range >= 1 << 17, "range reject count below bit 17"),
    ])


# =============================================================================
# Scan capture
# =============================================================================

def build_scan_capture(folder):
    run = Run("scan_capture", "Packets clocked by the 10 ns scan clock with scan mode high "
              "and shift enable low", seed=1010, reset_cycles=4)
    model = run.model

    # Scan mode and the scan clock from before the first reset
    run.reset_marker(STIM_SCAN_CAPTURE, 1)
    run.marker(STIM_IDLE_FILL, IDLE_RANDOM)
    run.status_read()
    run.anchor_write(5, 0x00123400)
    run.anchor_write(6, 0xFFFFFF00)
    run.anchor_read(5, side=1)

    # Levels of both sides over every trie level, one frame apart
    bid, ask = book_of(5, 0), book_of(5, 1)
    for offset in (key(3, 10, 4), key(3, 10, 9), key(3, 40, 2), key(60, 1, 1), key(0, 0, 0)):
        run.add(bid, offset)
        run.add(ask, offset)
    run.change(bid, key(60, 1, 1), spacing=5)
    run.delete(ask, key(0, 0, 0), spacing=6)
    run.add(book_of(6, 1), 0x0200, spacing=7)

    # Hand-over of an emptied mid node, then rejects
    run.delete(bid, key(60, 1, 1))
    run.add(bid, key(60, 7, 7))
    run.update(OP_ADD, ask, 0, price=model.anchor[5] - 1)
    run.update(OP_ADD, book_of(7, 0), 0, price=0x00123400)
    run.invalid(9)
    run.status_read()

    # Delete cascades, a reset in traffic and a packet just after it
    run.drain(bid)
    run.drain(ask, spacing=5)
    run.status_read()
    run.add(ask, key(9, 9, 9))
    run.add(ask, key(9, 9, 10))
    run.floor = run.last_packet + 2
    run.reset(4)
    run.status_read()
    run.anchor_read(5)
    return run.write(folder, [
        ({(0, ACCEPTED), (0, OUT_OF_RANGE), (0, BAD_INSTRUMENT), (2, ACCEPTED)} <= run.statuses,
         "outcomes missing"),
        (run.takeovers >= 1, "no hand-over"),
    ])


# =============================================================================
# Main
# =============================================================================

BUILDERS = [build_workload, build_hazards, build_pools, build_phases, build_config,
            build_outcomes, build_reset, build_random_start, build_counters,
            build_scan_capture]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for builder in BUILDERS:
        end, records = builder(arguments.out)
        if not arguments.quiet:
            name = builder.__name__[len("build_"):]
            print(f"{name:14s} {end:7d} cycles {records:6d} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
