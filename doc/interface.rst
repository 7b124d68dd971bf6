.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, formats and behaviour of the price-level index
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Interface
==============================================

1 Function
==========

The block keeps the price levels of 128 books, one bid and one ask book for each
of 64 instruments, and answers every packet on its update stream with exactly one
record on its output stream, a fixed 20 cycles later. An update adds, changes or
deletes the aggregate quantity at one price of one book. The record that answers
it carries the best level of that book after the update. Configuration packets
write and read the per-instrument anchors and read the status counters.

Prices are held as 16-bit tick offsets from the instrument's anchor. The best
level of an ask book is the one with the lowest offset, and that of a bid book
the one with the highest offset.

Release 1.5 gates the clocks of the SRAMs and changes nothing that is seen at
the ports. Its function, latency, reset, modes and the timing of every port are
those of release 1.2.

2 Ports
=======

The ports are listed in the table below. Every input is sampled on the rising
edge of ``clk``, and every output changes only after it.

.. table:: Ports

   ===========  ====  =====  ========  ================================================
   Port         Dir   Width  Clock     Description
   ===========  ====  =====  ========  ================================================
   clk          in    1                core clock, 805.66 MHz (1241.2 ps)
   rst_n        in    1      clk       synchronous reset, active low
   upd_valid    in    1      clk       packet valid, one cycle a packet
   upd_data     in    96     clk       packet (section 4)
   tob_valid    out   1      clk       record valid, one cycle a record
   tob_data     out   128    clk       record (section 5), valid with tob_valid
   scan_clk     in    1                test clock, 100 MHz, scan shift only
   scan_mode    in    1      static    0 in functional mode, 1 in test
   scan_en      in    1      static    scan shift enable, 0 in functional mode
   scan_in      in    8      scan_clk  scan chain inputs, ignored in functional mode
   scan_out     out   8      scan_clk  scan chain outputs, undefined in functional mode
   ===========  ====  =====  ========  ================================================

The update stream is valid-only and has no back-pressure. Two packets are always
at least four cycles apart (``upd_valid`` high in cycle *a* is next high in cycle
*a* + 4 or later). ``upd_data`` is ignored in a cycle in which ``upd_valid`` is
low. ``tob_data`` is zero in a cycle in which ``tob_valid`` is low.

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. The scan clock has
no functional state, and nothing that ``scan_clk`` does in functional mode is seen
at the functional outputs. While ``scan_mode`` is 1 the functional outputs are
undefined, and a scan shift leaves every register with chain data, so a reset
(section 3) must follow before functional use.

3 Reset
=======

``rst_n`` is sampled on the rising edge of ``clk``. The reset must be held low
for at least 4 consecutive cycles. Cycle *r*, the first cycle after reset, is the
first cycle in which ``rst_n`` is sampled high.

A reset has the following effect.

* Every packet sampled before cycle *r* is discarded. None of them produces a
  record after reset.
* ``tob_valid`` is low from the second cycle of reset until the record of the
  first packet accepted after reset. In the first cycle of reset the output
  still carries the record, if any, that was due in that cycle.
* Every book is empty, every anchor is invalid, both node pools are full (256
  free mid nodes, 256 free leaf nodes), the status counters and the sequence
  counter are zero, and the frame phase is restarted (section 8).
* The anchor values themselves are not reset. They are unreadable in effect,
  because an anchor read of an invalid anchor reports its valid flag as 0.

No packet is accepted while ``rst_n`` is low: a packet with ``upd_valid`` high in
a cycle in which ``rst_n`` is sampled low is dropped and gets no record. A packet
in cycle *r* is accepted like any other. Packets dropped in reset do not count for
the spacing of section 2.

The memories are not cleared by reset and hold undefined contents after power-up
and after a reset. The engine never reports data from a memory word that was not
written since the last reset.

4 Packet format
===============

Every packet is 96 bits wide. Its fields are given in the table below.

.. table:: Packet fields

   ===========  ========  ===================================================
   Field        Bits      Meaning
   ===========  ========  ===================================================
   opcode       95:94     0 add, 1 change, 2 delete, 3 configuration
   side         93        0 bid, 1 ask
   instrument   92:87     instrument number
   price        86:55     absolute price in ticks, unsigned
   quantity     54:23     aggregate quantity at the price, unsigned
   order count  22:7      number of orders at the price, unsigned
   sub-opcode   6:0       configuration request; ignored in updates
   ===========  ========  ===================================================

For configuration packets the fields are used as follows.

.. table:: Configuration requests

   ==========  ============  ==================================================
   Sub-opcode  Request       Fields used
   ==========  ============  ==================================================
   0           anchor write  instrument, price (the new anchor)
   1           anchor read   instrument
   2           status read   none
   others      invalid       none
   ==========  ============  ==================================================

The side field is copied into the record of a configuration packet and has no
other effect. Fields that a packet does not use are ignored.

5 Record format
===============

Every record is 128 bits wide. Its fields are given in the table below.

.. table:: Record fields

   ==============  ========  ==================================================
   Field           Bits      Meaning
   ==============  ========  ==================================================
   kind            127:126   0 top of book, 1 anchor, 2 status, 3 invalid request
   side            125       copied from the packet
   instrument      124:119   copied from the packet
   valid           118       top of book: the book holds a level;
                             anchor: the anchor is valid; otherwise 0
   status          117:115   outcome code, table below
   reserved        114:113   0
   removal         112       from release 1.2: 1 in a top-of-book record of an
                             accepted removal (section 5.1); otherwise 0
   price           111:80    top of book: price of the best level
   quantity        79:48     top of book: quantity of the best level
   order count     47:32     top of book: order count of the best level
   level sequence  31:16     top of book: sequence of the best level
   sequence        15:0      sequence number (section 6.4)
   ==============  ========  ==================================================

When the valid bit of a top-of-book record is 0 (the book is empty), the price,
quantity, order count and level sequence fields are 0. Every field that the
tables of this section do not list for a record kind is 0. An anchor record has
no level fields, and an invalid-request record carries only kind, side,
instrument, status and sequence.

The outcome codes are given in the table below.

.. table:: Status codes

   ====  ================  ====================================================
   Code  Name              Meaning
   ====  ================  ====================================================
   0     accepted          the packet was carried out
   1     bad instrument    instrument not below NUM_INSTRUMENTS, or, for an
                           update, its anchor is not valid
   2     out of range      the price lies outside the anchor's 65,536 ticks
   3     no free node      an insert found too few free nodes
   4     invalid request   configuration sub-opcode not listed
   ====  ================  ====================================================

An anchor record carries the anchor in the price field. It is the new anchor for
an accepted anchor write and the current anchor for an anchor read. The price
field is 0 when the valid bit is 0 or the status is bad instrument.

A status record carries the counters in place of the level fields, as the table
below gives. Each counter wraps at its width.

.. table:: Status record fields

   ==========  ===================================================================
   Bits        Field
   ==========  ===================================================================
   111:80      updates accepted (32 bits)
   79:48       updates rejected for bad instrument or out of range (32 bits)
   47:32       updates rejected for no free node (16 bits)
   31:16       free mid nodes, 0 to 256
   15:0        free leaf nodes, 0 to 256
   ==========  ===================================================================

A status record has no sequence field. Its side and instrument are copied from
the packet, its valid bit is 0 and its status is accepted. An anchor read of an
instrument whose anchor is not valid is accepted, with the valid bit and the
price field 0.

5.1 Removal flag
----------------

From release 1.2, bit 112 tells a top-of-book record that follows a removal
from one that follows a write. It depends on the packet and its status alone,
so it reads 1 for a delete of an absent level and for every removal in
back-to-back updates to one book, whatever the book held. Releases 1.0 and 1.1
keep the bit at 0 in every record. The table below gives the bit for each
record.

.. table:: Removal flag

   ===================================================  =======
   Record                                               Bit 112
   ===================================================  =======
   top of book, status 0, opcode delete, any quantity   1
   top of book, status 0, add or change, quantity 0     1
   top of book, status 0, add or change, quantity > 0   0
   top of book, status 1, 2 or 3                        0
   anchor, status or invalid-request record             0
   ===================================================  =======

6 Updates
=========

6.1 Book and offset
-------------------

An update is carried out on book 2 x instrument + side. The tick offset is
price - anchor, taken from the anchor in force when the packet is decoded
(section 8.3). The update is rejected, in this order of precedence, with

1. bad instrument, when the instrument is not below NUM_INSTRUMENTS (64) or its
   anchor is not valid;
2. out of range, when price is below the anchor or price - anchor exceeds 65,535;
3. no free node, when it inserts a level and the pools cannot give the nodes it
   needs (section 6.3).

A rejected update changes no book, no pool and no level, and takes no sequence
number. Its record reports the unchanged top of the book with the reject status.
For bad instrument the record reports an empty book (valid bit 0), because no
level can exist without a valid anchor.

6.2 Opcodes
-----------

An add or a change with a non-zero quantity writes the level: an absent level is
inserted, and a present level has its quantity and order count replaced. Add and
change are therefore alike. An add, change or delete with a quantity of zero, and
every delete, removes the level. A delete of an absent level is accepted, changes
nothing and takes a sequence number. The table below sums this up.

.. table:: Outcome of an accepted update

   ===================  =============  ============================================
   Opcode and quantity  Level present  Level absent
   ===================  =============  ============================================
   add, change, q > 0   overwritten    inserted (may be rejected, no free node)
   add, change, q = 0   removed        no change
   delete, any q        removed        no change
   ===================  =============  ============================================

A written level stores the packet's quantity and order count and the update's own
sequence number as its level sequence.

6.3 Nodes
---------

The key of an offset is split into a root index r (bits 15:10), a mid index m
(bits 9:4) and a leaf slot s (bits 3:0). A book uses one mid node for each root
index under which it holds a level, and one leaf node for each pair (r, m) under
which it holds a level. Mid nodes and leaf nodes come from two pools of 256 each,
shared by all books. The free counts in a status record are therefore 256 minus
the nodes in use, which follows from the books' contents after every earlier
packet.

An insert needs a mid node when its book holds no mid node under r, and a leaf
node when it holds no leaf under (r, m). It takes them only if all that it needs
are free, so a rejected insert leaves the pools unchanged. A removal that empties
a leaf returns the leaf to its pool, and one that empties a mid node returns the
mid node as well.

Whether a pool can serve an insert depends on timing, not only on the packet
order, because nodes return to a pool later than they are allocated. Section 8.4
gives the exact rule.

6.4 Sequence numbers
--------------------

The engine numbers the accepted updates with a 16-bit counter that wraps. The
first accepted update after reset gets number 1. A top-of-book record of an
accepted update carries the update's own number in its sequence field. Every
other record except a status record carries the number of the last accepted
update before it, or 0 if there was none since reset.

6.5 Price of the best level
---------------------------

The price field of a top-of-book record is anchor + offset of the best level,
modulo 2^32, where the anchor is the one in force when the update was decoded.
Stored levels keep their offsets, so a later anchor write moves the prices of all
levels of the instrument's two books.

7 Configuration
===============

An anchor write for an instrument below NUM_INSTRUMENTS sets the anchor and marks
it valid. It applies to every packet decoded after it, and changes no book. An
anchor write or read for an instrument not below NUM_INSTRUMENTS is answered with
bad instrument and changes nothing. An anchor read returns the anchor and its
valid flag. A status read returns the counters of section 5, taken after every
earlier packet and before every later one. An invalid request changes nothing.
None of these takes a sequence number or changes a counter.

The status counters count updates only. An update is counted once, as accepted,
as rejected for bad instrument or out of range (one counter), or as rejected for
no free node.

8 Timing
========

8.1 Latency
-----------

A packet whose ``upd_valid`` is high in cycle *a* gets its record in cycle
*a* + 20, with ``tob_valid`` high in that one cycle. The latency is the same for
every packet, every kind and every outcome.

8.2 Frames
----------

Time after reset is divided into frames of four cycles. The frame number of a
packet in cycle *a* is

    F(a) = floor((a - r + 1) / 4)

where *r* is the first cycle after reset (section 3). Two packets are always in
different frames, since they are at least four cycles apart, and a later packet
has a higher frame number. Packets are processed in frames in their order of
arrival, and the rules below depend only on the difference of frame numbers.
Example: with r = 0, packets in cycles 3, 4, 5 and 6 are in frame 1, and the
packet in cycle 7 in frame 2.

8.3 Anchors
-----------

Packets are decoded one at a time in their order of arrival, each before the
start of its frame. An anchor write is applied at its decode, so the update just
before it uses the old anchor, and the update just after it uses the new one.
This holds for the offset of the update and for the price in its record.

8.4 Pool timing
---------------

Every node that an update frees returns to its pool during the next frame. An
insert in frame k takes its mid node, and the leaf node of a new mid node, at the
start of its frame, and the leaf node under an existing mid node in the middle of
its frame. Hence:

* A mid node, or a leaf node needed together with a new mid node, can be given to
  an insert in frame k only if it was freed in frame k - 2 or earlier.
* A leaf node needed under an existing mid node can be given to an insert in frame
  k if it was freed in frame k - 1 or earlier.

When the update in frame k empties the mid node of book b under root index r, and
the update in frame k + 1 is for the same book b and the same root index r (and
passed the instrument and range checks), the mid node is not freed by frame k. It
passes to the update in frame k + 1, which uses it as its own existing mid node
(so it needs no new mid node, and any leaf that it needs is a leaf under an
existing mid node). If that update leaves the node empty, it frees the node
itself, and the same rule applies again to frame k + 2. Such an update is never
rejected for no free node, because the leaf freed when the node was first emptied
is still free (the updates that take the node over allocate nothing meanwhile),
and a leaf under an existing mid node may come from the frame before.

Example: no mid node is free. In frame k a delete empties a mid node of book 3
and its last leaf, and in frame k + 1 an add under another root index of book 5
needs a new mid node. The add is rejected with no free node. Had it come in frame k + 2, it would have
been accepted. Had it been for book 3 under the same root index as the delete, it
would have taken the emptied mid node over and been accepted.

9 Requests that meet
====================

The table below lists the cases in which requests meet on one book, level, anchor
or pool, with their outcome. The outcome does not depend on the spacing of the
packets beyond the rules of section 8.

.. table:: Outcomes where requests meet

   ============================================  ====================================
   Case                                          Outcome
   ============================================  ====================================
   add on a present level                        quantity, order count and level
                                                 sequence replaced
   change on an absent level                     inserted like an add
   delete of an absent level                     accepted, no change, takes a
                                                 sequence number
   add or change with quantity zero              removes the level, like a delete
   anchor write between an update and its        the update's record uses the old
   record                                        anchor
   update for an instrument whose anchor was     bad instrument, empty book reported
   never written since reset
   price below the anchor or 65,536 or more      out of range, unchanged top of book
   ticks above it
   back-to-back updates to one book, one level   each record shows the book after its
                                                 own update, in packet order
   back-to-back updates to one book, two levels  as above, whatever the levels share
                                                 (root index, mid node, bank, leaf)
   delete that empties a leaf and a mid node,    the later update sees the node empty
   then an update under the same root index      and takes it over (section 8.4)
   insert with an exhausted pool                 no free node; frame rule of 8.4
   insert in frame k + 1 after a free in frame   a leaf under an existing mid node
   k, the pool otherwise empty                   is given, a new mid node is not
   status read between updates                   counts after every earlier packet
   ============================================  ====================================

10 Registers
============

The state that the ports reveal is listed in the table below. None of it can be
written except by the packets of sections 6 and 7.

.. table:: State seen at the ports

   ====================  =========================  ===============================
   State                 Size                       Reset value
   ====================  =========================  ===============================
   anchor                NUM_INSTRUMENTS x 32 bits  not reset
   anchor valid          NUM_INSTRUMENTS bits       0
   book contents         128 books                  empty
   free mid nodes        0 to 256                   256
   free leaf nodes       0 to 256                   256
   accepted counter      32 bits                    0
   range reject counter  32 bits                    0
   pool reject counter   16 bits                    0
   sequence counter      16 bits                    0
   ====================  =========================  ===============================
