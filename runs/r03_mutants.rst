.. ----------------------------------------------------------------------------
.. r03_mutants.rst
.. Run record: mutant baseline, survivors and their proofs
.. ----------------------------------------------------------------------------

==============================================
R03: Mutant Baseline and Survivors
==============================================

1 Baseline
==========

The sign-off mutant check stopped before its first mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of price_index_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR: cycle 286:
   record mismatch

The same bench passed on the RTL. The check rebuilds the design through Yosys,
which writes each variable-index field write (``word[index*8 +: 8] = value``)
as a part-select with a negative base. Verilator 5.046 places such a select at
bit 0 whatever the base, with only a SELRANGE warning, where the language and
Icarus shift it. Every root and mid pointer written to a field other than 0
became 0, and descents landed on node 0. A 16-bit example showed the same
result from the same steps, and the rebuilt design passed every run once those
three assignments were rewritten by hand.

The three writes (root pointer word, mid pointer merge and mid pointer forward)
were recoded as loops over constant field indices. Yosys's equivalence passes
proved the old and new modules equal. The bench passed on both readings, and the
mutant check then ran.

.. table:: Baseline before and after

   ==========================  ===============  ==================
   Figure                      Before           After
   ==========================  ===============  ==================
   baseline runs passing       0 of 8           8 of 8
   mutants caught, all         not run          27 of 30
   mutants caught, control     not run          18 of 20
   ==========================  ===============  ==================

A ninth run (counters) was added afterwards for two survivors, a counter bit's
reset and a high sequence bit, which need 2^17 rejects and a 16-bit wrap.

2 Survivors of four draws
=========================

The mutant check was then run on the default draw and on the draws of seeds 3,
4 and 5 (``signoff run signoff/price_index.toml --only mutants -j 4 [--seed N]``).
Eight mutants survived. Their notes read as follows, leaving out number 7 of
seed 3, which is the same clock mux mutant as number 13 of the default draw.

.. code-block:: text

   survivor 13 (all): rtl/clock_mux.sv:19: u_clock_mux.scan_mode stuck at 0 at pin A of u_clock_mux.u_select
   survivor 25 (all): rtl/ingress_decoder.sv:441: u_ingress.d_instrument[3] inverted (Yosys's $dff, pin Q, bit 3 of 6)
   survivor 28 (all): rtl/best_price_descender.sv:85: u_ingress.phase[0] inverted in 'phase == 2'd3', in the logic of u_descender.root_found_q
   survivor 22 (all): rtl/ingress_decoder.sv:442: bit 0 of a constant inverted in 'phase == 2'd3', in the logic of u_ingress.d_delay
   survivor 28 (all): rtl/ingress_decoder.sv:398: u_ingress.c_insert inverted
   survivor 15 (all): rtl/ingress_decoder.sv:441: u_ingress.d_status[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
   survivor 106 (control): rtl/update_walker.sv:208: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_walker.mid_fresh

Only the clock mux survivor can be seen at the ports, through a new run. The other six change a register
that is read in only some cycles of the frame, and each of them has a proof that
no output changes. The table below gives every survivor and its answer.

.. table:: Survivors and their answers

   =======  ======  ==============================  ==============================  ==========================
   Draw     Mutant  Place                           Change                          Answer
   =======  ======  ==============================  ==============================  ==========================
   default  13      ``clock_mux.sv:19``             select inverter input stuck 0   run ``scan_capture``, caught
   default  25      ``ingress_decoder.sv:441``      ``d_instrument[3]`` Q inverted  proof ``d_instrument_q3``, PASS
   default  28      ``best_price_descender.sv:85``  ``root_found_q`` in phase 2     proof ``root_found_phase2``, PASS
   3        7       ``clock_mux.sv:19``             as default 13                   run ``scan_capture``, caught
   3        22      ``ingress_decoder.sv:442``      ``d_delay`` in phase 2          proof ``d_delay_phase2``, PASS
   3        28      ``ingress_decoder.sv:398``      ``c_insert`` inverted           proof ``c_insert_q``, PASS
   4        15      ``ingress_decoder.sv:441``      ``d_status[2]`` Q inverted      proof ``d_status_q2``, PASS
   4        106     ``update_walker.sv:208``        ``mid_fresh`` set by reset      proof ``mid_fresh_reset``, PASS
   5        none
   =======  ======  ==============================  ==============================  ==========================

3 Scan capture run
==================

The clock mux gives ``(clk & ~scan_mode) | (scan_clk & scan_mode)``. The
surviving mutant ties the input of the select inverter low, so the mux gives
``clk | scan_clk`` in scan mode and is unchanged in functional mode. No earlier
run raised ``scan_mode``.

The run ``scan_capture`` raises ``scan_mode`` before the first reset, keeps
``scan_en`` low and clocks the design through the mux with ``scan_clk`` at
10 ns. It then sends 37 packets (anchors, inserts on both sides at every trie
level, a hand-over, both rejects, an invalid request, delete cascades, status
reads and a reset in traffic) and checks the 32 records against the reference
model. ``clk`` keeps toggling at its own period, unrelated to ``scan_clk``,
because the chip's core clock need not stop for a capture, and the run must show
that the mux keeps it out. With ``clk`` held low the mutant would pass. On the RTL
the run passes. On the mutated RTL it fails at once:

.. code-block:: text

   ERROR: cycle 13: record mismatch
   ERROR: cycle 13: latency 9

The run never checks ``scan_out``, which the chains drive in the netlists.

4 Proofs
========

4.1 Why no port sequence shows them
-----------------------------------

When a flip-flop output is inverted, the inversion also feeds its own hold path.
Between two loads in phase 3 the stored value then flips in every cycle, and the
output is right in phases 1 and 3 and wrong in phases 0 and 2. ``d_instrument``
and ``d_status`` are read only by the hold register of the output formatter,
whose clock gate opens in phase 1. ``c_insert`` is read by the record write
enable in phase 1 and by the leaf forward of the next update, whose results are
registered only in phase 1.

``d_delay`` and ``root_found_q`` are loaded one cycle early, in phase 2. Their
inputs (``c_delay``, and ``b_look`` with ``root_final``) change only at the end
of phase 3 or of phase 1, or in reset, which clears ``root_found_q`` in both
designs. ``d_delay`` is read in phase 1 and ``root_found_q`` in phases 1 and 2,
after both loads.

A reset holds the phase at 1, so the mutant's ``mid_fresh`` of 1 is seen only
in phase 1 cycles, up to the first cycle after reset, where it is reloaded.
Its readers in that phase are registered in phases 2 and 3, except the copy
``write_mid_fresh``, which is used only when the update ahead holds the same
mid node, and none does after a reset.

With ``scan_en`` high every clock gate opens in every cycle, and several of
these mutants would show. ``scan_en`` is low in functional mode and in capture,
and while it is high in shift the functional outputs are undefined
(Price-Level Index Engine: Interface, section 2).

4.2 Method
----------

``make formal-mutants`` runs the proofs, with files under build/formal/ only.
``tests/formal/mutate.py`` writes a copy of ``rtl/`` with one mutant. The miter
reads the RTL and the copy flat, turns every macro into ports, so that every
macro pin is compared and both designs get the same read data, and compares
every output. Both designs start from zeros, see ``rst_n`` low for four cycles,
and then take any input, with the scan pins low. The latch of each clock gate
becomes the enable of its registers (``formalff -declockgate``), so the proof
runs on one clock. SBY proves the miter unbounded in prove mode: ABC merges the
signals that stay equal by induction over four cycles (``scorr -F 4``) and PDR
proves the rest.

The observable mutant ``d_instrument_out3`` (``d_instrument[3]`` inverted after
the flip-flop, hold path intact) must fail, and it does, in step 27:

.. code-block:: text

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion miter_top._witness_.assert_..._miter_equiv_9985 at  step 27

The table below gives each proof and its time on one core. The seven took
14 minutes with ``make -j 4 formal-mutants``.

.. table:: Proofs

   ======================  =======  ========
   Mutant                  Result   Time (s)
   ======================  =======  ========
   d_instrument_q3         PASS     318
   root_found_phase2       PASS     409
   d_delay_phase2          PASS     334
   c_insert_q              PASS     351
   d_status_q2             PASS     346
   mid_fresh_reset         PASS     431
   d_instrument_out3       FAIL     481
   ======================  =======  ========

The first attempt kept the clock gates as latches, with two proof steps a
cycle and correspondence over one step. It proved four of the six in 3 to 4
minutes and refuted ``d_instrument_out3``, but ``c_insert_q`` and
``mid_fresh_reset`` were still open after 25 minutes, because their registers
agree only in some phases and so were left to PDR. One clock and four cycles of
induction close all six.

5 Counts
========

The table below gives the counts before the ``scan_capture`` run was added and
after. The draws are unchanged, since the RTL is. The sign-off check still
counts the six proved mutants as survivors.

.. table:: Mutants caught, before and after

   =======  ==========  ==========  ==============  =============
   Draw     All before  All after   Control before  Control after
   =======  ==========  ==========  ==============  =============
   default  27 of 30    28 of 30    20 of 20        20 of 20
   3        27 of 30    28 of 30    20 of 20        20 of 20
   4        29 of 30    29 of 30    19 of 20        19 of 20
   5        30 of 30    30 of 30    20 of 20        20 of 20
   =======  ==========  ==========  ==============  =============

The bench now has ten runs. ``signoff run signoff/price_index.toml --only bench``
passed them all in 26.4 s, Verilator build included, of which the runs took
3.0 s (counters 2.7 s, scan_capture 0.005 s).

6 Not checked
=============

The proofs start both designs from zeros, not from any equal state, and hold
``scan_mode`` low. In capture the mux only swaps the clock, so the proofs stand
for it too. The ``scan_capture`` run passed on the synthesized and the final
netlist in the sign-off gate simulation on the layout of run R07 (20 of 20
items). The README of the first sign-off gave 25 of 30 for the draw of seed 3,
which caught 27 of 30 here before the new run, and the cause of the difference
was not found. The first run of seed 5 stopped at its baseline.
The new run's free clock was started by a wait on a bench variable that random
initialisation could set, so ``random_start`` failed in cycle 1. It is now
started from the stimulus entry itself.
