.. ----------------------------------------------------------------------------
.. r20_1g_drc.rst
.. Run record: seeded sign-off DRC runs of the 1 GHz grade's layout
.. ----------------------------------------------------------------------------

==============================================
R20: DRC Windows of the 1 GHz Grade
==============================================

1 Result
========

The sign-off DRC reads 107 of the die's 532 windows a run, and ``--seed`` draws
another sample. Sixteen runs of drc alone were made on the final layout of the
1 GHz grade: the default draw and seeds 1 to 15. Each passed with 0 judged
markers, between 98,504 and 101,738 stock markers that the
sign-off counts in every stock block and does not judge. Together they read
388 of the 532 windows; the other 144 are open. Every run read
``build/1g/13_final.gds`` of SHA-256 44308272062b5079..., the GDS that run R21
rebuilt from a clean checkout of release 1.3.

The runs went on in the background beside the release run, three or five side
by side on 3 cores each, about 19 minutes a run, from the main checkout's
build. Seeds 16 and 17 were stopped at their start to land the work; the union
was then written by the first command with seeds 1 to 15.

.. code-block:: text

   make -j3 1g-drc-windows DRC_WINDOWS_DIR=build/1g/drc_windows DRC_WINDOWS_OUT=drc_ \
     DRC_WINDOWS_SEEDS="1 2 3 4 5 6 7 8 9 10 11"
   make -j2 1g-drc-windows DRC_WINDOWS_DIR=build/1g/drc_windows DRC_WINDOWS_OUT=drc_ \
     DRC_WINDOWS_SEEDS="12 13 14 15 16 17"

``r20_1g_drc_windows.txt`` beside this record, which ``scripts/drc_windows.py``
generated, gives every run's windows, its verdict and markers, the union and
the windows never read.

2 Windows read
==============

The draw favours the logic channels, as in run R13: the default draw and the
first seeds read the channels and the bands beside the SRAM pin edges, and the
windows over the SRAM columns and at the die's edge come later. The map below,
north row first, marks each window read with ``#``.

.. code-block:: text

   ##..######.###.#..#########.
   ###.####..#####.#.#..######.
   ...######.##########......#.
   ..##.##.##..####.##..#.###.#
   .##..####..#####.######..##.
   ..#..###.#.####.###.########
   .#.############..######.####
   #.#.#######.####..######.#.#
   .########.#############..###
   .#.######.##########.#######
   ##.#.####..#####.######..###
   ####.###############.###.###
   .#...####..####...#..#######
   #...#####..####.#.#.########
   ####.####...###..######...##
   #..######..######.######.##.
   .#####.##########..#.#.#####
   ##.####.##..###.#.#####..##.
   ..#..##.#.###########.#..##.

3 Faults met
============

The listing of the first runs stopped on a marker of a kind that run R13 had
not met:

.. code-block:: text

   drc_windows: unread marker in build/1g/signoff/drc_1/drc/window69.lyrdb:
   <value>edge-pair: (185.346,104.86;185.328,104.86)|(185.328,104.872;185.346,104.872)</value>

KLayout writes a symmetric edge pair with ``|`` between its edges, and the
script now reads it; the two runs were listed again from their kept files.

4 Not checked
=============

144 windows of the grade's layout were not read by any run, most of
them over the SRAM columns and at the die's edge. Reading all 532 took 186
runs and about 43 hours of run time on release 1.1 (run R13).
