.. ----------------------------------------------------------------------------
.. r17_eco1_drc.rst
.. Run record: sign-off DRC of the windows that release 1.2 rewired
.. ----------------------------------------------------------------------------

==================================
R17: DRC of the ECO's Changed Area
==================================

1 Result
========

Release 1.2 rewires 18 nets of release 1.1 on metal and vias alone. Their
wiring in the ECO's final DEF lies in 6 of the die's 532 DRC windows, and the
sign-off DRC with seed 12 read all six on the ECO layout. Three runs of drc
alone were made on that layout, the default draw and seeds 12 and 17. Each
passed with 0 judged markers, and each read exactly the 107 windows that the
same draw read on release 1.1 in run R13. The ECO adds two markers of the
stock rule M4.S.3 in window 18,13, which the sign-off command counts but does
not judge (section 4).

Every run read ``build/eco1/13_final.gds`` (SHA-256 82236e5a05985234...) and
``build/eco1/13_final.def`` (SHA-256 7cf8a27eb45af262...), as the inputs of
its ``report.json`` give them, and both files were unchanged after the last
run. The windows, verdicts and target windows of every run are in
``r17_eco1_drc_windows.txt`` beside this record, which ``scripts/drc_windows.py``
generated.

2 Target windows
================

``scripts/drc_windows.py nets`` reads the entries of the 18 nets of the ECO's
list ``nets_touched.txt`` from the NETS section of the ECO's DEF and places
every wire, via and patch on the grid of run R13 (28 columns and 19 rows of
9.649 x 9.478 um from the die's south-west corner). A wire takes the width of
its layer in the technology LEF and extends by half of it past each end, and a
via takes the shapes of its definition. A window is a target when a shape
shares area with it. The wiring of 16 nets gives the six windows in the table
below, all in the area around the spare cluster ``spare_c26`` that the ECO used.

======  ===============  ===============  ===============================================
Window  x (um)           y (um)           Nets
======  ===============  ===============  ===============================================
18,12   173.68 - 183.32  113.74 - 123.22  ``_00450_``, ``net2009``
18,13   173.68 - 183.32  123.22 - 132.70  ``_00450_``, ``_04361_``, ``_10514_``,
                                          ``net2003``, ``net2009``
18,14   173.68 - 183.32  132.70 - 142.18  ``_00449_``, ``_00450_``, ``_00451_``,
                                          ``_10513_``, ``net2003``, ``net2009``
18,15   173.68 - 183.32  142.18 - 151.65  ``_00449_``, ``_00451_``
19,13   183.32 - 192.97  123.22 - 132.70  ``_04361_``, ``_10513_``, ``_10514_``,
                                          ``eco1_removal``, ``net2003``
19,14   183.32 - 192.97  132.70 - 142.18  all 16 nets with wiring
======  ===============  ===============  ===============================================

``net2775``, the old D net of ``hold_record[112]``, now holds only its TIELO
output, and ``spare_c26_high`` only its TIEHI output, so neither has wiring in
the ECO's DEF. The wiring that the ECO removed lay in the same six windows, as
the same command on the DEF of release 1.1 shows for every touched net that
existed there. No shape of a touched net comes within 1 um of any other
window, so no clip margin or marker reach brings in a seventh. As a one-off
comparison, the shapes of the ECO's GDS that carry these nets' names gave the
same windows, net by net.

3 Runs and verdicts
===================

In the listing of R13, ten seeds read all six windows on release 1.1 (12, 17,
26, 84, 116, 227, 230, 231, 235 and 244), so one run was enough, and seed 12
was taken. The default draw read five of them there (not 19,13). Seed 17 and
the default draw ran beside seed 12, to show whether the draw follows the
layout and to hold the targets had seed 12 drawn otherwise. The results are
given in the table below, with the stock markers of the same draw on release
1.1 from R13.

=======  ========  =======  ======  ==========  ==========  ===========  ============
Run      drc (s)   Verdict  Judged  Stock 1.1   Stock 1.2   Same as 1.1  Targets read
=======  ========  =======  ======  ==========  ==========  ===========  ============
default  1164      pass     0       83,767      83,769      107 of 107   5 of 6
12       1220      pass     0       85,374      85,376      107 of 107   6 of 6
17       1193      pass     0       84,882      84,884      107 of 107   6 of 6
=======  ========  =======  ======  ==========  ==========  ===========  ============

The lines below are taken from ``r17_eco1_drc_windows.txt``.

.. code-block:: text

   run eco1_drc_default: drc pass, 0 judged markers, 83,769 stock markers not judged; 107 windows, 107 new, union 107 of 532; targets 5, union 5 of 6
     targets read: 18,12 18,13 18,14 18,15 19,14
   run eco1_drc_12: drc pass, 0 judged markers, 85,376 stock markers not judged; 107 windows, 46 new, union 153 of 532; targets 6, union 6 of 6
     targets read: 18,12 18,13 18,14 18,15 19,13 19,14
   run eco1_drc_17: drc pass, 0 judged markers, 84,884 stock markers not judged; 107 windows, 33 new, union 186 of 532; targets 6, union 6 of 6
     targets read: 18,12 18,13 18,14 18,15 19,13 19,14
   ...
   targets read 6 of 6: 18,12 18,13 18,14 18,15 19,13 19,14
   targets never read 0:

The drc check also holds the whole GDS to the database before the deck runs,
so the ECO's wiring is in the GDS everywhere, not only in the sampled windows.
The console of seed 12 gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1220 s
   note: the deck ran on 107 of the die's 532 windows; --seed draws others
   note: 85376 markers lie in 12 rules that stock blocks break too, and are not judged

4 The two new stock markers
===========================

The markers of the default draw were compared one by one with those of the
full sign-off of release 1.1 on the GDS of R13, whose default draw read the
same 107 windows. All 83,767 markers of release 1.1 are still there, and two
are new:

.. code-block:: text

   M4.S.3 178.012 132.576 178.012 132.582
   M4.S.3 178.045 132.624 178.045 132.63

M4.S.3 is the deck's horizontal tip-to-tip spacing of 40 nm between two M4
shapes on adjacent tracks. The pair lies in window 18,13, between the M4 pad
of a new VIA34 of ``net2003``, which ends at x = 178.045 um, and the M4 pad of
a grid VIA45 on VDD, which ends at x = 178.012 um, 33 nm away. The rule is one
of the 12 that stock blocks break, so the sign-off command counts its markers
as stock and does not judge them. The same draw of release 1.1 already holds
38 of them. Seeds 12 and 17 hold the same two markers and 2 more in total than
on release 1.1. Their release 1.1 marker files were not kept in R13, so they
were compared by total alone.

5 How the runs were made
========================

The three runs ran side by side on 3 cores each, beside a full sign-off of
the ECO, and took 21 minutes together. They were made with the make route,
which runs these commands for each seed and the default draw, and then the
union with the target windows:

.. code-block:: text

   signoff run signoff/price_index_eco1.toml --only drc --seed K -j 3 --out build/signoff/eco1_drc_K
   python3 scripts/drc_windows.py --die 270.162 180.090 list --lists build/drc_windows_eco1/lists build/signoff/eco1_drc_K
   rm -f build/signoff/eco1_drc_K/drc/window*.gds

   make -j3 drc-windows DRC_WINDOWS_CONFIG=signoff/price_index_eco1.toml DRC_WINDOWS_OUT=eco1_drc_ \
     DRC_WINDOWS_DIR=build/drc_windows_eco1 DRC_WINDOWS_GDS=build/eco1/13_final.gds \
     DRC_WINDOWS_DEF=build/eco1/13_final.def DRC_WINDOWS_NETS=build/eco1/reports/nets_touched.txt \
     DRC_WINDOWS_SEEDS='12 17'

At the time, make found the flow's stages out of date against their sources
and would have started again from synthesis. The runs were therefore made
with make's ``-o`` for the ECO's GDS and DEF, the technology LEF and the net
list, which takes those files as they are. The union fails while a target
window is unread. With the default draw alone it stops:

.. code-block:: text

   targets never read 1: 19,13
   drc_windows: 1 target windows never read: 19,13

6 Not checked
=============

- 346 of the 532 windows were read by none of the three runs on the ECO
  layout. That the ECO leaves them as in release 1.1, where R13 read every
  window, rests on the ECO's own checks of untouched wiring and masks, not on
  this record.
- The stock markers are not judged by the sign-off command. Only the default
  draw was compared marker by marker with release 1.1.
- The SRAMs are black boxes in the deck, taken as their LEF pins.
- The windows of each run are placed from its marker files and clips, as in
  R13, since the command names none.
