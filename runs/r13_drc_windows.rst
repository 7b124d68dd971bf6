.. ----------------------------------------------------------------------------
.. r13_drc_windows.rst
.. Run record: seeded sign-off DRC runs and the windows that they read
.. ----------------------------------------------------------------------------

==============================================
R13: Every DRC Window
==============================================

1 Result
========

The sign-off DRC reads 107 of the die's 532 windows a run, and ``--seed`` draws
another 107. On the final layout of release 1.1, 186 runs of drc alone (the
default draw and seeds 1 to 128, 201 to 246 and 248 to 258) read every one of
the 532 windows at least once. The last to be read, window 9,6 over the SRAM
``g_mp[1]`` of column mid1, was read by seed 121 alone. Every run passed drc
with 0 judged markers. The stock markers, which the sign-off command does not
judge, numbered 82,095 to 86,472 a run.

Each run read the same GDS, ``13_final.gds`` with SHA-256 5e17e5a5291c80f8...,
which is byte for byte the GDS of run R14's release run. The windows of every
run, the new windows of each and their union are in ``r13_drc_windows.txt``
beside this record, which ``scripts/drc_windows.py`` generated (``make
drc-windows``); the lines below are taken from it, with "..." where runs are
left out.

.. code-block:: text

   run drc_default: drc pass, 0 judged markers, 83,767 stock markers not judged; 107 windows, 107 new, union 107 of 532
   run drc_1: drc pass, 0 judged markers, 84,073 stock markers not judged; 107 windows, 50 new, union 157 of 532
   ...
   run drc_5: drc pass, 0 judged markers, 85,118 stock markers not judged; 107 windows, 16 new, union 249 of 532
   ...
   run drc_20: drc pass, 0 judged markers, 84,935 stock markers not judged; 107 windows, 5 new, union 414 of 532
   ...
   run drc_54: drc pass, 0 judged markers, 86,001 stock markers not judged; 107 windows, 1 new, union 500 of 532
   ...
   run drc_80: drc pass, 0 judged markers, 83,877 stock markers not judged; 107 windows, 1 new, union 520 of 532
   ...
   run drc_121: drc pass, 0 judged markers, 83,449 stock markers not judged; 107 windows, 1 new, union 530 of 532
     new: 9,6
   ...
   run drc_212: drc pass, 0 judged markers, 84,358 stock markers not judged; 107 windows, 1 new, union 531 of 532
     new: 26,11
   ...
   run drc_230: drc pass, 0 judged markers, 84,715 stock markers not judged; 107 windows, 1 new, union 532 of 532
     new: 16,12
   ...
   run drc_258: drc pass, 0 judged markers, 86,287 stock markers not judged; 107 windows, 0 new, union 532 of 532
   ...
   never read 0:

2 What the command gives
========================

The output of a run names no window. Its drc check says only how many windows
it read, in a note of ``report.json`` and of the console:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 722 s
   note: the deck ran on 107 of the die's 532 windows; --seed draws others
   note: 83621 markers lie in 12 rules that stock blocks break too, and are not judged

The run folder's ``drc/`` holds, for each window, a clip of the layout
(``windowN.gds``, about 9 MB), its marker file (``windowN.lyrdb``) and the log of
the deck. Neither file names its window or gives its box, and N counts the
windows of the run, not the die. Both keep the layout's own coordinates. So
the windows were taken from those files, on a grid of 28 columns and 19 rows of
9.649 x 9.478 um from the die's south-west corner, which gives the 532 windows
of the note. A window is named by its column and row, counted from 0 at that
corner. Two facts place each file on that grid:

- Every marker of a window lies within the window grown by 1 um. On the
  2,461 windows of the 23 runs whose clips were kept, the furthest marker lay
  0.88 um outside its window. Markers of the stock rules stand in every window
  (at least 411 a window), so every marker file places its window.
- Every routing shape of a clip (M2 to M7 and their vias) touches the window
  grown by 0.6 um; the clip also holds whole cells, whose other shapes may lie
  further out. On one window of seed 11, the full layout's shapes that touch
  the window grown by 0.6 um matched the clip's count on each layer within a
  few shapes, where 0.5 or 0.7 um gave counts off by 2% to 5%.

Each file placed its window on exactly one cell of the grid. Where both files
were there, they agreed on all 2,461 windows, and no run had two files on one
window. A clip takes about 1 GB a run, so the clips were removed once a run was
listed, and the marker files alone placed the windows of the other runs. Run
on a bad input, the script stops: with the reach cut to 0.5 um, or the margin
to 0.3 um, the first file of seed 11 fits no window.

.. code-block:: text

   drc_windows: the markers of build/signoff/drc_11/drc/window51.lyrdb place it on 0 windows:
   drc_windows: the routing shapes of build/signoff/drc_11/drc/window51.gds place it on 0 windows:

A first listing, written earlier in this issue, took a clip's window from the
centre of the widest layer extent near a window's size. It put one to four
windows of a run on a neighbour: 22 runs stopped with two clips on one window,
and 70 of the other 105 runs passed with misplaced windows (107 windows in all).
That listing had 20 windows never read after 105 runs, where the correct count
was 1. It is replaced, and none of its lists is used here.

3 How the runs were made
========================

Each seed ran on 3 cores, four or five runs side by side on the 15 cores
(about 13 GB in use), each in a folder of its own. A run took 11 to 19 minutes,
14 on average, and the 185 seeds together 43 hours of run time on 3 cores
each, over two sessions. The default draw is the drc check of run R11's
sign-off, on the same GDS. The default draw does not change between runs: the
drc checks of both runs of R14, ``make signoff`` and the release run, read the
same 107 windows with the same 83,767 stock markers.

.. code-block:: text

   signoff run signoff/price_index.toml --only drc --seed K -j 3 --out build/signoff/drc_K
   python3 scripts/drc_windows.py --die 270.162 180.090 list --lists build/drc_windows/lists build/signoff/drc_K
   rm build/signoff/drc_K/drc/window*.gds
   python3 scripts/drc_windows.py --die 270.162 180.090 union --report build/drc_windows/union.txt LISTS...

``make drc-windows DRC_WINDOWS_SEEDS='1 2 ...'`` runs the same commands with
make's -j. The seeds were run in the order 1 to 80, 201 to 246, 81 to 128 and
248 to 258. Seed 247 was cut off by the end of a session, its folder was
removed, and it was not run again. The runs were stopped once every window had
been read; the five that were then running were stopped and left out.

4 The draw
==========

The draw is weighted heavily toward the logic. The map below gives how many of
the 186 runs read each window, north row first, with columns from the west.
Windows in the channels between the SRAM columns were read in up to 181 runs,
and most windows over the SRAMs or at the die's edge in 3 to 40. New windows a
run fell from 50 (seed 1) to 5 at seed 20 and to 0 or 1 from about seed 40, so
the last windows came one in tens of runs.

.. code-block:: text

   col     0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23  24  25  26  27
   18      7   7  13   6  10  17   3   4  11   6   9  11  34  32  26   6   3   8  37  18  10  11  14   6   8  16  11   7
   17     10  14   8   7  11  80  50  14  19   3   9  14  55  79  45   4   6   3  18  12   3  15  13   9   5  22  14  18
   16     13   8   8   7   8 102  96  13  20   5   3  11 140 168  71   5   5   7  18  29  10   7  13   9  10  19  16   8
   15     12  11   7   3   6  89 116   8  22   7   6  14 157 171  84   6   5  13  63  34   8  26  14  12   6  14   4   8
   14      4  11   5   2   5 104 137  12  27   8   3  11 130 167  82   7   6  10 149  89   7  20  25   4   9  19  11  16
   13     11   6   8   5   4 119 141  11  29   5   9  15 146 167  89   6   6   6 127 131   9  33  31   4   6  15  11  14
   12      5  14   1   6   8 127 158 114  63   8   3  19 155 161  84   3   1   8 128  70  17  20  36   9   4  13   8  21
   11      6  10   9   5   6 113 172 180  82  14   5  14 150 165  88   8   6  12  89  15  13  41  47   9   7  23   2  13
   10     13  31  12   7   8  70 173 181  90   7   9  33 160 180  93  10   8  16  55  77  20 125  67   5  10  35  22  12
    9     24  35  13  18   7  96 168 163 141   8   6  27 165 177 117  10   8  15 117  34  17  98  70   5  14  40  21  17
    8     25   9   7  14   7 103 176 150 129   8   7  30 159 152 109  13   8   9  83  19  21  76  49  10   4  16  18  13
    7     23  11  11   6   8  75 164 142 146  10   9  29 138 133 100   9   8  10  95  30   9 129 102  10   7  14   6  11
    6     19  26   6  16   3  76 145 158 150   1  12  31  41  35 104   7   8   9  74  26  16 156  86   7   9  12  14  13
    5     34  10  15  15  10  68 178 169 151   8   9  31 166 163 100  13   6   4 106  35  47 137  79  12   5  44  46   4
    4     37  14   9   6   7   9 166 178 149  12   7  20 169 180 107  12   7   7  37  22  20  28  24   7   8  26  41  18
    3     38   4   6  38  16  11  13 148 142  14   5  17 174 169  87   5   6   8  32  12  14  35  23   7   5  19  23   9
    2     20   5  18  22   8   3   3   9  42   5  10  18  17  23  27   7   7   5   9  10   9  20  10  10  12  19   7  10
    1     16  14   7  10   9  11   4  22  24   8   8  20   9  33  55   5   6   8  14  10  11  22   5   8   4  17   8  10
    0      3   7   4  10  14   4   8   6   9   4  13  14  18  37  64  10  10   7  11  13   4   6  10   5  12   4   4   9

5 The last windows
==================

Three windows were read by one run each: 2,12 (seed 78), 9,6 (seed 121) and
16,12 (seed 230). Window 9,6 lies wholly over the SRAM ``g_mp[1]`` and holds
only the M4 to M7 wires and straps over it, like its neighbours 9,5 and 9,7,
which were read in 8 and 10 runs. In the order of the report, the union was
complete with seed 230, and the seeds after it added nothing. Seeds 201 to 246
ran before seeds 81 to 128, so in the order in which the runs were made the
last new window was 9,6.

6 Not checked
=============

- The command's own list of windows: it has none, so the windows above are
  placed from its files as section 2 says, not read from its output.
- The stock markers are not judged by the sign-off command and were not
  judged here.
- The sample of each run is the command's; a window read once was read by the
  deck only in that run, not in each run.
