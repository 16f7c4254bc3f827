D1: the sign-off's DRC over the windows of G10's GDS
====================================================

The sign-off's ``drc`` check cuts the die into 494 windows of about 10 um
(38 across, 13 up) and runs the kit's deck on 99 of them. It keeps one GDS
clip for each window it judged, and ``scripts/drc_windows.py`` (``make
drc-windows``) places each clip on the grid from the via cuts in it, checks
that the count agrees with the check's note and that every run judged the
same GDS, and lists the union. D1 is a series of ``signoff run
signoff/ackagg_grid.toml --only drc --seed N`` on the grid ECO's GDS (commit
cd3fad0, the layout of ``make grid``, GDS sha256 8bbd12f3), each run with its
own ``--out`` under ``build/drc/seedN``, at 2 or 4 cores each and up to four
at a time, 11 to 21 minutes a run. ``drc_windows.py --prune`` then keeps only
each clip's via cuts (1.5 GB to 50 MB a run), after reading them back. The
seeds are listed in ``runs/d1_drc_seeds.txt``; ``make drc-seeds`` runs each
one that has no report yet.

Windows judged
--------------

108 runs judged all 494 windows: 93 runs of seeds taken in order (1 to 34,
101 to 124, 201 to 221 and 301 to 314) judged 478, and 15 runs of seeds
chosen for the other 16 (below) judged those. Every run passed: the deck found no marker outside the
rules that stock blocks break too, which the check leaves out (49,285 to
54,552 markers a run, 49,725 to 52,285 in the 15 chosen runs, on the cells, the via arrays of the supply grid and the
M8 and M9 wire rules that the technology LEF does not give the router). Four
runs of the first series (seeds 15, 106, 203 and 303) had been cut off when
the disk filled; they were run again from the start. Each run notes that
the register file macro (fakeregfile_128x64) has no layout and is read as
its LEF pins, so the deck does not see inside it.

The new windows per run, in seed order, fell from 99, 75, 54 and 36 for the
first four seeds to 0 to 2 a run after the twentieth. The table of every run
with the windows it judged is ``runs/d1_drc_windows.tsv``, a copy of
``build/drc/windows.tsv`` as ``make drc-windows`` wrote it; its last line
reads ``not judged by any run: none``. After the 93 seeds in order, 16
windows were still not judged:

.. code-block:: text

   10:11 13:11 13:12 14:1 16:11 18:3 19:3 25:11 27:0 27:1 29:0 29:1 30:0 30:2 31:0 31:1

Thirteen of them are in the sparsest group of windows below, along the south
edge in the middle of the die and in the macro band's channels.

How the draw falls
------------------

The draw favours windows with more signal wires. ``make drc-windows`` also
writes ``build/drc/windows_draw.tsv`` (copy: ``runs/d1_drc_draw.tsv``): the
494 windows sorted by the end points of routed signal segments in them, in
13 groups of 38, with the share of runs that judged a window of the group.

The figures here are those of the 93 runs of seeds in order; the table in
``runs/d1_drc_draw.tsv`` counts all 108, and the 15 chosen runs raise the
sparse groups' shares a little (0.013 to 0.017 for the sparsest), since they
were chosen for windows there.

.. list-table::
   :header-rows: 1

   * - Wire end points
     - Share of runs judging a window
     - Runs for one draw, on average
     - Never judged
   * - 112 to 641
     - 0.013
     - 75
     - 13
   * - 646 to 1028
     - 0.033
     - 31
     - 3
   * - 1033 to 2613
     - 0.069
     - 14
     - 0
   * - 2624 to 3459
     - 0.114
     - 9
     - 0
   * - 14418 to 19460 (densest)
     - 0.422
     - 2
     - 0

A window of the sparsest group comes up in about one run in 75, and the
sparsest of them less often than that, so drawing every window by seeds in
order would take several hundred more runs (at about 4 minutes of the whole
machine each).

Seeds chosen for the last 16 windows
------------------------------------

A run cuts every clip that it will judge, 99 of them, in its first two to
three minutes, before the deck starts on the first. ``scripts/drc_screen.py``
(``make drc-screen``) starts the sign-off's run for one seed after another,
seven at a time, each with its own ``--out``; once a run's clips are cut it
places them on the grid as ``drc_windows.py`` does. A run whose clips hold a
window still on the list goes on to its end and takes those windows off the
list; a run whose clips hold none is stopped there, its folder removed, and
counts for nothing. The draw depends on the seed alone: a run of seed 5
started again cut clips on the same 99 windows as seed 5's run of the
series.

Seeds 400 to 556 were started (``runs/d1_drc_screen.log``, the script's log):
142 were stopped at their clips, and 15 went on to their ends, each holding
one or two of the 16 windows (seed 452 held 27:1 and 29:0). The last, window
30:0, came up at seed 551. The 15 runs (seeds 403, 409, 411, 416, 418, 419,
422, 426, 429, 432, 449, 452, 486, 501 and 551) all passed with no judged
marker, so the sign-off's check has judged every window of the ECO's GDS.
Stopping runs is only a way to choose seeds: every figure here comes from
runs that ended, and ``make drc-seeds`` runs all 108 again from the list.

The stand-in before the last runs
---------------------------------

Before the chosen seeds, the sign-off's check had not judged those 16
windows, so a stand-in of the project's own ran the kit's deck on them: ``scripts/drc_rest.py`` (``make drc-rest``). It clips the ECO's GDS to
each window grown by 1 um (31 um on the well, gate, active and select layers,
whose latch-up rule reaches 30 um, and 3 um on M8, V8 and M9, whose spacing
classes follow edges up to 1.8 um long), flat and without the nets' names,
runs the flow's KLayout deck on the clip, and counts the markers that touch
the window. A marker in a rule that none of the 93 runs met among its stock
rules fails it. Four control windows that runs did judge go through the same
steps, and their markers, rule by rule, must equal those of a run's
``violations.txt`` there. ``make drc-rest-bad`` puts a 10 nm M3 sliver in
window 27:1 and fails by M3.W.1, as it must. This is not the sign-off's
check; it was listed as a stand-in in the pending list, the README and the
integration notes until the chosen seeds' runs judged those windows.

Result (``runs/d1_drc_rest.tsv``, a copy of ``build/drc/rest/rest.tsv``, on
the table of the 93 runs):
all 16 windows pass, with 151 to 373 markers each, every one in a rule that
the runs counted as stock. Three control windows (0:0 and 1:0 against seed
1, 24:1 against seed 15) give the runs' markers rule by rule. The fourth,
11:11 in the macro band, differs by one marker of M8.S.8, a stock rule: the
stand-in finds 15 and seed 9's run 16. The cause, found since: an M8.S.8
marker is a polygon of the bar region that the rule marks, not an edge
pair. The sign-off's clip holds every shape that touches the window whole,
so its markers run along the full bars (67.99 to 326.83 um in x), and
several strips merge into one polygon; the stand-in cuts M8 at 3 um round
the window, so its markers stop there (104.15 to 119.90 um) and fall into a
different number of polygons over the same metal. Counting polygons of that
rule cannot match between two clips of different extent. The control stays
as it was, so ``make drc-rest`` still fails on that window, and that stays
listed as a miss of the stand-in. With every window judged by the sign-off,
the stand-in no longer stands for the check anywhere; on the table of all
108 runs, which lists no window unjudged, ``make drc-rest`` exits 1 as
written (no window listed). Earlier forms of the
stand-in were wrong in ways the controls showed: a clip with hierarchy and
the nets' names gave false area and spacing markers, a 1 um clip on every
layer gave two false ACTIVE.LUP.1 markers in window 1:0, and a 1 um clip on
M8 gave four false M8.S.7 markers in window 11:11. At 14 deck runs side by
side four were ended by the kernel for memory (up to 7.4 GB each in the
latch-up rule) and were run again four at a time; dense windows take 10 to
14 minutes each.

The changed layers over the whole die
-------------------------------------

The ECO changed M8 and V8 only (the ``frozen`` check holds every other layer
to the released DEF). To judge all of those changes at once, the kit's deck
was also run outside the sign-off, with KLayout, on a GDS that holds only M8,
V8 and M9 of the whole die, for G10 and for R9:

.. code-block:: text

   G10  7355 markers: M8.S.3 2496, M8.S.6 2992, M8.S.8 388, M8.W.2 1472, M9.S.8 7
   R9   7255 markers: M8.S.6 2673, M8.S.8 2559, M8.W.2 2016, M9.S.8 7

Every one of those rules is among those that the sign-off's check counts as
broken by stock blocks and does not judge, so the ECO's layers carry no
marker that the sign-off would judge in any window. M8.S.3 (46 nm between
two edges shorter than 80 nm) is new in G10, at the ends of the bar pieces
that stop 40 nm short of a stack pad, where the pad's 40 nm edge faces the
piece's end. The deck asks 46 nm between two such short edges, the
technology LEF asks 40 nm, and the sign-off does not judge the rule. A stricter
reading would have the pieces stop 46 nm short, and that is listed as a
weakness of the ECO. This run is no
substitute for the sign-off's check: it leaves out every other layer and the
rules between M7 and M8, which the ECO did not touch.
