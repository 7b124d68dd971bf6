.. ----------------------------------------------------------------------------
.. r19_1g_grade.rst
.. Run record: trial, first pass and closure of the 1 GHz grade
.. ----------------------------------------------------------------------------

==============================================
R19: The 1 GHz Grade, Trial to Sign-off
==============================================

Release 1.3 is the 1 GHz grade of release 1.2 (specification, section 6.8).
This run took it from a trial synthesis and placement at 1000 ps to SIGNOFF
PASS of ``signoff/price_index_1g.toml``, in the main checkout's build between
00:55 and 03:05 UTC on 25 December 2026. Every flow stage of the grade ran
with ``flow/settings_1g.mk`` over the block's settings (``make 1g-layout``),
from the grade's copy of the sources in ``build/1g/src``. The settings that
the sections below name are those of commit 806784c.

1 Trial at 1000 ps
==================

The first synthesis of the grade's copy at 1000 ps, with logic and flip-flops
in LVT alone, gave 17,574 cells, and the placed design met the period at SS
with ideal clocks, scan flops, clock gates, 5% OCV and uncertainty in:

.. code-block:: text

   place: setup WNS 87.4 ps, TNS 0.0 ps
   u_ingress.a_offset[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  929.80  842.41   87.39 (MET)
   u_allocator.g_pool[0].lowest_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  934.49  842.32   92.17 (MET)
   u_ingress.a_keyed$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  934.44  836.87   97.57 (MET)

The groups that the specification budgets at 850 ps ended as the table gives
(worst path of each group, launch to D at SS). The price sum into
``hold_record`` now passes 10 carry cells, against 16 in release 1.2. Since
the trial met the period, the grade has no RTL patch of its own, and no
multicycle path.

.. table:: Budgeted groups, data-path delay (ps)

   ====================================  =========  ======  ============  ===========
   Group                                 1.2 final  Budget  Grade placed  Grade final
   ====================================  =========  ======  ============  ===========
   decode into ``a_keyed``               1,070      850     864           847
   price sum into ``hold_record``        1,029      850     833           844
   free bitmap into ``lowest_q``         1,031      850     840           867
   MB read into ``prefix_q``             1,064      850     796           867
   ====================================  =========  ======  ============  ===========

2 From placement to a routed layout
===================================

Four faults stopped the first passes before detailed routing.

- The clock tree stage failed on an inverter that drove nothing. Placement
  repair had moved the D pin of ``d_payload[69]`` to a buffer of its own, and
  stitching then took the last load, SI, off the old net. The new stage
  ``flow/idle_cells.tcl`` removes such cells after stitching in the grade (one
  in this run).
- With the kit's HB delay cells barred and LVT alone, hold repair at FF added
  2,708 buffers at the clock tree stage and 871 more at global route. The
  layout stages of the grade may take RVT (1,957 at the clock tree stage) and
  the HB cells (1,244 at the clock tree stage, 666 at global route). The scan
  chain trace and the idle-cell check of the flow now follow HB cells.
- The global route after repair left one to three gcell edges one track over
  the 25% reserve, with free tracks, beside MP1's west pin edge and in channel
  B. Neither a lower placement density, a larger halo, other reserves, a
  routability-driven placement nor a second full global route removed them:
  the channels beside the mid columns hold the pointer-select logic of all
  four MP banks, about 390 AO cells within 6 um of MP1's pins. The grade
  accepts up to four such edges; the detailed route then ended with 0
  violations.
- At 15 ps of hold margin, a setup margin below 0 did not stop the router's
  repair from sizing every cell at global route (2,340 cells), so the setting
  was dropped.

3 First full pass
=================

The first routed layout of the grade (grid and scan-enable tree of release
1.1) met timing, and sign-off failed on two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 29 pins over; worst scan_en_buffer_0_64/A 0.3375 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.2261 % (at most 3), 22.6 mV at g_rec[8].u_rec_mem.u_macro (223.442, 157.008)
   SIGNOFF FAIL price_index_1g (not signed off): 27 passed; failed: ir, electrical, rebuilt, record

The slew limit at 1 GHz is 0.32 ns, and the scan-enable tree's second level
drove 32 first-level buffers each. The tree is now built of BUFx8 buffers,
with the same fanout of 40.

The drop confirms GR-1. Sign-off counts each SRAM at its power at 1 GHz plus
its own Liberty power on the workload (about 2.9 mW a macro, 69.3 mW in all),
172.5 mW for the 24 macros. The flow's estimate, given the same SRAM power,
read VDD 22.2 mV and VSS 20.6 mV against sign-off's 22.6 and 20.2 mV. On the
estimate, M6 straps at 4.32 um read 19.1 and 19.3 mV but overflowed the global
route at MP1's pin edge, M5 straps of 0.216 um alone 20.3 and 19.3 mV, a halved
M5 pitch over the SRAMs alone 20.1 and 19.6 mV, and an M7 pitch of 4.0 um 21.2
and 19.9 mV. Both M5 changes together read 18.7 and 18.3 mV, keep M6, M7 and
the supply pins of release 1.1, and were taken.

4 Closure
=========

With the M5 grid, the BUFx8 scan-enable tree and the HB cells, the layout
routed with 0 violations. The ECO stage on the routed and extracted database
(``flow/eco.tcl``) found 10 hold ends under its margin of 10 ps and no setup
end, inserted 355 hold buffers and routed them again with 0 violations. The
sign-off run with ``--record`` then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS price_index_1g: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Before and after

   =============================  ==========================  ==========================
   Figure                         First pass                  Closed
   =============================  ==========================  ==========================
   setup slack, SS                +56.7 ps                    +54.4 ps
   hold slack, FF                 +12.0 ps                    +10.3 ps
   drop VDD, VSS (sign-off)       22.6 mV, 20.2 mV            20.1 mV, 18.5 mV
   worst slew (sign-off limit)    0.3375 ns (0.32)            within 0.32 ns
   clock insertion, skew (SS)     292.4 ps, 38.4 ps           296.2 ps, 37.1 ps
   cells placed, SLVT             24,010, 0%                  23,601, 0%
   power                          179.0 mW                    179.0 mW
   router violations              0                           0
   =============================  ==========================  ==========================

The drop of VDD is 0.1 mV over the aim of 20 mV and within the limit of
21 mV. The estimate read 1.4 mV below sign-off on the closed layout.

The project's own scripts on the closed layout passed the clock tree (every
corner and mode), layers, utilization (53.18%, SLVT 0%), spares (reach
28.8 um), scan shift of all eight chains and the reset checks. The timing model
check failed at two ports, where the models ask more than the block's flat
timing:

.. code-block:: text

     port by port, at upd_valid           133.6     113.9       -19.7      5.0  MISS
   scan_en setup, most                    492.5     503.1        10.7      5.0  MISS

Every other figure agrees within 2 ps. Both ports reach their flops through a
long internal path, ``upd_valid`` through a repair buffer and an AO32 (189 ps)
and ``scan_en`` through the three-level scan-enable tree. At ``upd_valid``
the path passes one AO32 (``_32264_``) whose inputs A2 and A3 are both on the
port's net. The router's timer, which writes the models, times it at 59.3 ps
on the falling edge at SS, and the open timer of the check at 80.5 ps, which
is the 21 ps between them. The cause at ``scan_en`` was not found. The miss
stands in ``signoff/pending``.

The rebuilt release 1.1 and 1.2 layouts after the flow changes of this run
(the HB cells in the chain trace and idle-cell check, the stitch tidy hook and
the global route's allowance, all inactive in the block's settings) gave GDS of
SHA-256 5e17e5a5... and 82236e5a..., those of runs R14 and R18.
