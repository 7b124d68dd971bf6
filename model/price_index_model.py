#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# price_index_model.py
# Frame-level reference model of the price-level index
# -----------------------------------------------------------------------------

import sys

# =============================================================================
# Constants
# =============================================================================

LATENCY         = 20
FRAME_CYCLES    = 4
POOL_NODES      = 256
NUM_INSTRUMENTS = 64
BOOKS           = 2 * 64
OFFSET_LIMIT    = 1 << 16

OP_ADD          = 0
OP_CHANGE       = 1
OP_DELETE       = 2
OP_CONFIG       = 3

SUB_ANCHOR_WRITE = 0
SUB_ANCHOR_READ  = 1
SUB_STATUS_READ  = 2

KIND_TOP        = 0
KIND_ANCHOR     = 1
KIND_STATUS     = 2
KIND_INVALID    = 3

ACCEPTED        = 0
BAD_INSTRUMENT  = 1
OUT_OF_RANGE    = 2
NO_FREE_NODE    = 3
INVALID_REQUEST = 4

BID             = 0
ASK             = 1

MASK16          = 0xFFFF
MASK32          = 0xFFFFFFFF


# =============================================================================
# Packet and record formats
# =============================================================================

def packet(opcode, side=0, instrument=0, price=0, quantity=0, order_count=0,
           sub_opcode=0):
    return ((opcode & 0x3) << 94
            | (side & 0x1) << 93
            | (instrument & 0x3F) << 87
            | (price & MASK32) << 55
            | (quantity & MASK32) << 23
            | (order_count & MASK16) << 7
            | (sub_opcode & 0x7F))


def packet_fields(value):
    return {
        "opcode":      (value >> 94) & 0x3,
        "side":        (value >> 93) & 0x1,
        "instrument":  (value >> 87) & 0x3F,
        "price":       (value >> 55) & MASK32,
        "quantity":    (value >> 23) & MASK32,
        "order_count": (value >> 7) & MASK16,
        "sub_opcode":  value & 0x7F,
    }


def record(kind, side, instrument, valid=0, status=0, price=0, quantity=0,
           order_count=0, level_sequence=0, sequence=0):
    return ((kind & 0x3) << 126
            | (side & 0x1) << 125
            | (instrument & 0x3F) << 119
            | (valid & 0x1) << 118
            | (status & 0x7) << 115
            | (price & MASK32) << 80
            | (quantity & MASK32) << 48
            | (order_count & MASK16) << 32
            | (level_sequence & MASK16) << 16
            | (sequence & MASK16))


def status_record(side, instrument, accepted, rejected_range, rejected_pool,
                  free_mid, free_leaf):
    return ((KIND_STATUS << 126)
            | (side & 0x1) << 125
            | (instrument & 0x3F) << 119
            | (accepted & MASK32) << 80
            | (rejected_range & MASK32) << 48
            | (rejected_pool & MASK16) << 32
            | (free_mid & MASK16) << 16
            | (free_leaf & MASK16))


def record_fields(value):
    return {
        "kind":           (value >> 126) & 0x3,
        "side":           (value >> 125) & 0x1,
        "instrument":     (value >> 119) & 0x3F,
        "valid":          (value >> 118) & 0x1,
        "status":         (value >> 115) & 0x7,
        "reserved":       (value >> 112) & 0x7,
        "price":          (value >> 80) & MASK32,
        "quantity":       (value >> 48) & MASK32,
        "order_count":    (value >> 32) & MASK16,
        "level_sequence": (value >> 16) & MASK16,
        "sequence":       value & MASK16,
    }


def frame(cycle):
    return (cycle + 1) // FRAME_CYCLES


def root_index(offset):
    return offset >> 10


def leaf_key(offset):
    return offset >> 4


# =============================================================================
# Engine state
# =============================================================================

class PriceIndexModel:
    """Cycles given to packet() count from the first cycle after reset (0)."""

    def __init__(self, instruments=NUM_INSTRUMENTS):
        self.instruments = instruments
        self.anchor = [0] * 64
        self.reset()

    def reset(self):
        self.anchor_valid = [False] * 64
        self.books = [dict() for _ in range(BOOKS)]
        self.free_mid = POOL_NODES
        self.free_leaf = POOL_NODES
        self.accepted = 0
        self.rejected_range = 0
        self.rejected_pool = 0
        self.sequence = 0
        self.last_cycle = None

        # Nodes freed in each frame, for the return delay of the pools
        self.freed_mid = {}
        self.freed_leaf = {}

        # Mid node emptied in frame k and not yet returned: (k, book, root)
        self.pending_mid = None

    # -------------------------------------------------------------------------
    # Book queries
    # -------------------------------------------------------------------------

    def has_mid(self, book, root):
        return any(root_index(offset) == root for offset in self.books[book])

    def has_leaf(self, book, key):
        return any(leaf_key(offset) == key for offset in self.books[book])

    def mids_in_use(self):
        return sum(len({root_index(o) for o in levels}) for levels in self.books)

    def leaves_in_use(self):
        return sum(len({leaf_key(o) for o in levels}) for levels in self.books)

    def best(self, book):
        levels = self.books[book]
        if not levels:
            return None
        if book & 1:
            return min(levels)
        return max(levels)

    # -------------------------------------------------------------------------
    # Pool bookkeeping
    # -------------------------------------------------------------------------

    def free_nodes(self, current_frame, mids, leaves):
        if mids:
            self.freed_mid[current_frame] = self.freed_mid.get(current_frame, 0) + mids
            self.free_mid += mids
        if leaves:
            self.freed_leaf[current_frame] = self.freed_leaf.get(current_frame, 0) + leaves
            self.free_leaf += leaves
        for old in [f for f in self.freed_mid if f < current_frame - 2]:
            del self.freed_mid[old]
        for old in [f for f in self.freed_leaf if f < current_frame - 2]:
            del self.freed_leaf[old]

    def release_pending(self):
        if self.pending_mid is None:
            return
        emptied_frame = self.pending_mid[0]
        self.pending_mid = None
        self.free_nodes(emptied_frame, 1, 0)

    def pool_grants(self, current_frame, new_mid, new_leaf):
        # Nodes freed in the frame just before are back in time only for a
        # leaf under an existing mid node, which is taken mid-frame.
        if new_mid:
            recent_mid = self.freed_mid.get(current_frame - 1, 0)
            recent_leaf = self.freed_leaf.get(current_frame - 1, 0)
            return (self.free_mid - recent_mid >= 1
                    and self.free_leaf - recent_leaf >= 1)
        if new_leaf:
            return self.free_leaf >= 1
        return True

    def check_pools(self):
        held = 1 if self.pending_mid is not None else 0
        assert self.free_mid == POOL_NODES - self.mids_in_use() - held
        assert self.free_leaf == POOL_NODES - self.leaves_in_use()
        assert 0 <= self.free_mid <= POOL_NODES
        assert 0 <= self.free_leaf <= POOL_NODES

    # -------------------------------------------------------------------------
    # Packets
    # -------------------------------------------------------------------------

    def packet(self, cycle, value, check=True):
        if self.last_cycle is not None:
            assert cycle >= self.last_cycle + FRAME_CYCLES, "packets closer than four cycles"
        assert cycle >= 0
        self.last_cycle = cycle
        fields = packet_fields(value)
        current_frame = frame(cycle)
        if fields["opcode"] == OP_CONFIG:
            self.release_pending()
            result = self.configuration(fields)
        else:
            result = self.update(fields, current_frame)
        if check:
            self.check_pools()
        return result

    def configuration(self, fields):
        side = fields["side"]
        instrument = fields["instrument"]
        sub_opcode = fields["sub_opcode"]

        if sub_opcode == SUB_STATUS_READ:
            return status_record(side, instrument, self.accepted, self.rejected_range,
                                 self.rejected_pool, self.free_mid, self.free_leaf)

        if sub_opcode not in (SUB_ANCHOR_WRITE, SUB_ANCHOR_READ):
            return record(KIND_INVALID, side, instrument, status=INVALID_REQUEST,
                          sequence=self.sequence)

        if instrument >= self.instruments:
            return record(KIND_ANCHOR, side, instrument, status=BAD_INSTRUMENT,
                          sequence=self.sequence)

        if sub_opcode == SUB_ANCHOR_WRITE:
            self.anchor[instrument] = fields["price"]
            self.anchor_valid[instrument] = True

        valid = self.anchor_valid[instrument]
        return record(KIND_ANCHOR, side, instrument, valid=int(valid),
                      price=self.anchor[instrument] if valid else 0,
                      sequence=self.sequence)

    def top_record(self, book, side, instrument, status, sequence):
        best = self.best(book)
        if best is None:
            return record(KIND_TOP, side, instrument, status=status, sequence=sequence)
        quantity, order_count, level_sequence = self.books[book][best]
        price = (self.anchor[instrument] + best) & MASK32
        return record(KIND_TOP, side, instrument, valid=1, status=status, price=price,
                      quantity=quantity, order_count=order_count,
                      level_sequence=level_sequence, sequence=sequence)

    def update(self, fields, current_frame):
        side = fields["side"]
        instrument = fields["instrument"]
        book = 2 * instrument + side

        # Instrument and range checks
        if instrument >= self.instruments or not self.anchor_valid[instrument]:
            self.release_pending()
            self.rejected_range = (self.rejected_range + 1) & MASK32
            return record(KIND_TOP, side, instrument, status=BAD_INSTRUMENT,
                          sequence=self.sequence)

        offset = fields["price"] - self.anchor[instrument]
        if offset < 0 or offset >= OFFSET_LIMIT:
            self.release_pending()
            self.rejected_range = (self.rejected_range + 1) & MASK32
            return self.top_record(book, side, instrument, OUT_OF_RANGE, self.sequence)

        root = root_index(offset)
        key = leaf_key(offset)

        # Hand-over of a mid node emptied one frame earlier
        held = False
        if self.pending_mid is not None:
            emptied_frame, pending_book, pending_root = self.pending_mid
            if (emptied_frame == current_frame - 1 and pending_book == book
                    and pending_root == root):
                held = True
                self.pending_mid = None
            else:
                self.release_pending()

        levels = self.books[book]
        writes = fields["opcode"] != OP_DELETE and fields["quantity"] != 0

        if writes and offset not in levels:
            new_mid = not held and not self.has_mid(book, root)
            new_leaf = not self.has_leaf(book, key)
            if not self.pool_grants(current_frame, new_mid, new_leaf):
                if held:
                    self.pending_mid = (current_frame, book, root)
                self.rejected_pool = (self.rejected_pool + 1) & MASK16
                return self.top_record(book, side, instrument, NO_FREE_NODE, self.sequence)
            if new_mid:
                self.free_mid -= 1
            if new_leaf:
                self.free_leaf -= 1

        self.sequence = (self.sequence + 1) & MASK16
        self.accepted = (self.accepted + 1) & MASK32

        if writes:
            levels[offset] = (fields["quantity"], fields["order_count"], self.sequence)
        elif offset in levels:
            del levels[offset]
            freed_leaf = 0 if self.has_leaf(book, key) else 1
            if freed_leaf and not self.has_mid(book, root):
                self.pending_mid = (current_frame, book, root)
            self.free_nodes(current_frame, 0, freed_leaf)
        elif held:
            self.pending_mid = (current_frame, book, root)

        return self.top_record(book, side, instrument, ACCEPTED, self.sequence)


# =============================================================================
# Streams
# =============================================================================

def run(packets, instruments=NUM_INSTRUMENTS):
    """Records of (cycle, packet) pairs after one reset, as (cycle, record)."""
    model = PriceIndexModel(instruments)
    return [(cycle + LATENCY, model.packet(cycle, value)) for cycle, value in packets]


# =============================================================================
# Examples of the specification
# =============================================================================

def fill_mid_pool(model, start_cycle):
    """Inserts one level under 256 distinct (book, root) pairs."""
    cycle = start_cycle
    for instrument in range(64):
        model.packet(cycle, packet(OP_CONFIG, 0, instrument, 1000, sub_opcode=SUB_ANCHOR_WRITE))
        cycle += 4
    for node in range(POOL_NODES):
        book = node % BOOKS
        root = node // BOOKS
        model.packet(cycle, packet(OP_ADD, book & 1, book >> 1, 1000 + (root << 10), 5, 1))
        cycle += 4
    return cycle


def self_test():
    failures = []

    def expect(name, value, wanted):
        if value != wanted:
            failures.append(f"{name}: {value} instead of {wanted}")

    # Frame numbers with r = 0
    expect("frames", [frame(c) for c in (3, 4, 5, 6, 7)], [1, 1, 1, 1, 2])

    # Pool example: delete in frame k, add of another book in k + 1 and k + 2
    for distance, takeover, wanted in ((1, False, NO_FREE_NODE), (2, False, ACCEPTED),
                                       (1, True, ACCEPTED)):
        model = PriceIndexModel()
        cycle = fill_mid_pool(model, 0)
        cycle += 3 - (cycle + 1) % 4
        model.packet(cycle, packet(OP_DELETE, 1, 1, 1000))
        book_side, book_instrument, price = (1, 1, 1009) if takeover else (1, 2, 1000 + (2 << 10))
        outcome = model.packet(cycle + 4 * distance,
                               packet(OP_ADD, book_side, book_instrument, price, 7, 1))
        expect(f"pool example distance {distance} takeover {takeover}",
               record_fields(outcome)["status"], wanted)

    # Out of range and bad instrument precedence
    model = PriceIndexModel()
    outcome = model.packet(0, packet(OP_ADD, 0, 3, 0, 1, 1))
    expect("never written anchor", record_fields(outcome)["status"], BAD_INSTRUMENT)
    model.packet(4, packet(OP_CONFIG, 0, 3, 500, sub_opcode=SUB_ANCHOR_WRITE))
    outcome = model.packet(8, packet(OP_ADD, 0, 3, 500 + OFFSET_LIMIT, 1, 1))
    expect("offset 65,536", record_fields(outcome)["status"], OUT_OF_RANGE)
    outcome = model.packet(12, packet(OP_ADD, 0, 3, 500 + OFFSET_LIMIT - 1, 1, 1))
    expect("offset 65,535", record_fields(outcome)["status"], ACCEPTED)

    for line in failures:
        print(line)
    print("model self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_test())
