.. ----------------------------------------------------------------------------
.. README.rst
.. Table of the runs of price_index
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Runs
==============================================

Every run that decided something has a record beside this file. The table below
gives the stage each run reached and its main figures. Setup WNS is at SS in
func mode and hold at the worst corner. layout.png is the routed layout of
release 1.2 (M4 wiring over the SRAM macros) as flow/picture.tcl draws it small,
from the layout of run R18. spares.png shows the SRAM macros and the 50 spare
cell clusters, and grid.png the final power grid (M5 to M7 straps of VDD and
VSS) with the feed points, VDD as dots and VSS as squares, as the same script
draws them from the layout of run R11, which release 1.1 rebuilds exactly and
release 1.2 leaves as it is. grid_1g.png is the same picture of the 1 GHz
grade's grid, with its wider and denser M5 straps, from the layout of run R19.
layout_compact.png and grid_compact.png are the same pictures of the narrow
derivative, with LB in the root column's notch, from the layout of run R24,
which run R25 rebuilt exactly. layout_lp.png is the same picture of release
1.5, with gated SRAM clocks, from the layout of run R29, which run R30 rebuilt
exactly, and layout_1g_lp.png that of release 1.6 from the layout of run R32,
which run R33 rebuilt exactly.
signoff.csv is written by the sign-off command's ``--record`` option, its rows
of ``price_index`` in run R11, those of ``price_index_eco1`` on the build that
run R18 repeated and those of ``price_index_1g`` in run R19, and
r13_drc_windows.txt and r17_eco1_drc_windows.txt by ``scripts/drc_windows.py``
(``make drc-windows``) in runs R13 and R17, as are r20_1g_drc_windows.txt in run
R20, r22_1g_drc_windows.txt in run R22, and r26_compact_drc_windows.txt and
r26_1g_drc_windows.txt in run R26, r31_lp_drc_windows.txt,
r31_compact_drc_windows.txt and r31_1g_drc_windows.txt in run R31, and
r34_1g_lp_drc_windows.txt, r34_lp_drc_windows.txt, r34_compact_drc_windows.txt
and r34_1g_drc_windows.txt in run R34. The enable reports
r32_1g_lp_enable_paths_*.txt are written by ``make 1g-lp-enable-paths`` in run
R32. The rows of ``price_index_compact`` in signoff.csv were written in run
R24, those of ``price_index_lp`` in run R29 and those of
``price_index_1g_lp`` in run R32.

.. table:: Runs

   ===  ========================  ===========  =======  ==========  ================  =====  ==========================
   Run  Stage reached             Setup WNS    TNS      Hold        Overflow          DRC    Area
   ===  ========================  ===========  =======  ==========  ================  =====  ==========================
   R01  global placement,         not judged   --       --          --                --     24 macros, 21,061 um2
        stand-in netlist
   R02  global placement          +65.3 ps     0        not judged  57 edges, trial   --     17,635 cells, core
                                                                    global route             46,718 um2
   R03  mutant check on the RTL   --           --       --          --                --     --
   R04  detailed route and        varied       --       --          M6 at the mid     --     see record
        sign-off, several runs                                      column, then 0
   R05  sign-off, PASS            +51.5 ps     0        +15.1 ps    0                 0      3,468 um2 of cells, core
                                                        (FF)                                 46,727 um2
   R06  sign-off from a clean     +51.5 ps     0        +15.1 ps    0                 0      as R05
        checkout, PASS                                  (FF)
   R07  feed points on a 40 um    +54.2 ps     0        +14.6 ps    0                 --     as R05; drop VDD 2.61%,
        lattice, some checks                            (FF)                                 VSS 2.33%
   R08  timing models against     --           --       --          --                --     largest difference 2.1 ps
        the block
   R09  sign-off from a clean     +54.2 ps     0        +14.6 ps    0                 0      3,482 um2 of cells, core
        checkout with the lock,                         (FF)                                 46,727 um2
        PASS
   R10  release 1.0, sign-off     +54.2 ps     0        +14.6 ps    0                 0      as R09
        and release bars, PASS                          (FF)
   R11  spare cells, sign-off     +80.5 ps     0        +12.6 ps    0                 0      3,608 um2 of cells, 800
        (record only moved)                             (FF)                                 spares, core 46,727 um2
   R12  shift timing models       --           --       --          --                --     largest difference 2.2 ps
        against the block
   R13  sign-off DRC of 185       --           --       --          --                0      532 of 532 windows read,
        seeds, every window                                                                  release 1.1 layout
   R14  release 1.1, sign-off     +80.5 ps     0        +12.6 ps    0                 0      3,608 um2 of cells, 800
        and release bars, PASS                          (FF)                                 spares, core 46,727 um2
   R15  clock tree arcs of the    --           --       --          --                --     largest difference 1.8 ps
        timing models
   R16  sign-off from a clean     +80.5 ps     0        +12.6 ps    0                 0      as R14
        checkout after release                          (FF)
        1.1, PASS
   R17  sign-off DRC of 3 draws   --           --       --          --                0      6 of 6 windows of the ECO's
        on the 1.2 layout                                                                    nets read
   R18  release 1.2: ECO, both    +80.5 ps     0        +13.1 ps    0                 0      as R14; 7 spares used,
        sign-offs and release                           (FF)                                 18 nets rerouted, 0 cells
        bars, PASS                                                                           changed
   R19  1 GHz grade: trial,       +54.4 ps     0        +10.3 ps    3 edges, one      0      3,579 um2 of cells, 800
        first pass and closure,                         (FF)        track each, with         spares, drop VDD 2.88%,
        sign-off PASS                                               free tracks              VSS 2.65%
   R20  sign-off DRC of 16        --           --       --          --                0      388 of 532 windows read,
        draws on the 1 GHz                                                                   1 GHz grade layout
        grade
   R21  release 1.3: make         +54.4 ps     0        +10.3 ps    3 edges, as R19   0      as R19; 1.1 and 1.2 GDS
        signoff of 1.1, 1.2 and                         (FF)                                 equal to R14's and R18's
        the grade, release bars
        PASS, own model check
        missed
   R22  1 GHz grade: models       +54.4 ps     0        +10.3 ps    as R19            0      model differences 1.8 ps
        timed as sign-off times                         (FF)                                 at most; 473 of 532 DRC
        them, own checks and                                                                 windows read
        sign-off PASS; more DRC
        draws
   R23  release 1.3: make         +54.4 ps     0        +10.3 ps    3 edges, as R19   0      as R19; GDS of 1.1, 1.2 and
        signoff of 1.1, 1.2 and                         (FF)                                 the grade equal to R14's,
        the grade, every own                                                                 R18's and R19's
        check and the release
        bars PASS
   R24  derivative: trial,        +72.3 ps     0        +12.7 ps    0 edges; 1 to 15  0      die 41,418 um2, 23,029
        first pass, ECO of the                          (FF)        with the MP              placed cells, 62.5%
        scan_en tree, sign-off                                      select levers
        and own checks PASS
   R25  release 1.4: make         +72.3 ps     0        +12.7 ps    0, as R24         0      as R24; GDS of 1.1, 1.2,
        signoff of the four                             (FF)                                 1.3 and 1.4 equal to R14's,
        releases, every own                                                                  R18's, R19's and R24's
        check and the release
        bars PASS
   R26  sign-off DRC of 36        --           --       --          --                0      365 of 437 windows of the
        draws on the derivative                                                              derivative, 498 of 532 of
        and 12 more on the grade                                                             the grade read
   R27  release 1.5, gates        +58.1 ps     0        +16.0 ps    0 edges after a   0      17,480 cells, 108.34 mW
        alone: trial, first                             (FF)        second full
        pass, ECO of the scan_en                                    route
        tree
   R28  release 1.5, one-bank     +72.1 ps     0        +16.5 ps    1 edge with the   0      17,431 cells with the
        record read: function,    (flow)                (FF, flow)  decoded select,          one-hot select
        model, placed trial,                                        0 with the
        first pass                                                  one-hot select
   R29  release 1.5: sign-off     +82.1 ps     0        +16.1 ps    0 edges           0      100.24 mW, 22,734 placed
        PASS, own checks PASS,                          (FF)                                 cells, 53.1%
        power record
   R30  release 1.5: make         +82.1 ps     0        +16.1 ps    0, as R29         0      as R29; GDS of 1.1 to 1.4
        signoff of the five                             (FF)                                 equal to R14's, R18's,
        releases, every own                                                                  R19's and R24's, 1.5's to
        check and the release                                                                R29's
        bars PASS
   R31  sign-off DRC draws of     --           --       --          --                0      280 of 532 windows of
        release 1.5, the                                                                     1.5, 388 of 437 of the
        derivative and the grade                                                             derivative, 507 of 532 of
                                                                                             the grade read
   R32  release 1.6: placed       +39.5 ps     0        +12.7 ps    1, 2 and 3 edges  0      123.85 mW, 17,645 cells,
        trial of both record                            (FF)        on the first             23,056 placed, VDD 15.7
        reads, global-route                                         pass, 0 with the         mV; one-bank form chosen
        attempts, sign-off PASS,                                    final settings
        own checks PASS, power
        record
   R33  release 1.6: make         +39.5 ps     0        +12.7 ps    0, as R32         0      as R32; GDS of 1.1 to 1.5
        signoff of the six                              (FF)                                 equal to R14's, R18's,
        releases, every own                                                                  R19's, R24's and R29's,
        check and the release                                                                1.6's to R32's
        bars PASS
   R34  sign-off DRC draws of     --           --       --          --                0      426 of 532 windows of
        the four later layouts,                                                              1.6, 427 of 532 of 1.5,
        mutant proofs on 1.5's                                                               401 of 437 of the
        copy, sign-off of 1.5                                                                derivative, 512 of 532 of
        again                                                                                the grade read; 6 mutants
                                                                                             proved
   ===  ========================  ===========  =======  ==========  ================  =====  ==========================
