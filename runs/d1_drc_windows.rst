D1: the sign-off's DRC over the windows of G10's GDS
====================================================

The sign-off's ``drc`` check cuts the die into 494 windows of about 10 um
(38 across, 13 up) and runs the kit's deck on 99 of them. It keeps one GDS
clip for each window it judged, and ``scripts/drc_windows.py`` (``make
drc-windows``) places each clip on the grid from the via cuts in it, checks
that the count agrees with the check's note, and lists the union. D1 is a
series of ``signoff run signoff/ackagg_grid.toml --only drc --seed N`` on the
grid ECO's GDS (commit cd3fad0, the layout of ``make grid``), each run with
its own ``--out`` under ``build/drc/seedN``, one or two at a time beside the
release run, at about 12 to 16 minutes each with 4 cores, up to four at a time once
R10 had ended.

Windows judged
--------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - New windows
     - Union
   * - 1
     - pass
     - 99
     - 99
   * - 2
     - pass
     - 75
     - 174
   * - 3
     - pass
     - 54
     - 228
   * - 4
     - pass
     - 36
     - 264
   * - 5
     - pass
     - 32
     - 296
   * - 6
     - pass
     - 25
     - 321
   * - 7
     - pass
     - 23
     - 344
   * - 8
     - pass
     - 11
     - 355
   * - 9
     - pass
     - 10
     - 365
   * - 10
     - pass
     - 7
     - 372
   * - 11
     - pass
     - 6
     - 378
   * - 12
     - pass
     - 13
     - 391
   * - 13
     - pass
     - 5
     - 396
   * - 14
     - pass
     - 5
     - 401
   * - 101
     - pass
     - 6
     - 407
   * - 102
     - pass
     - 11
     - 418
   * - 103
     - pass
     - 4
     - 422
   * - 104
     - pass
     - 2
     - 424
   * - 105
     - pass
     - 3
     - 427
   * - 201
     - pass
     - 0
     - 427
   * - 202
     - pass
     - 4
     - 431
   * - 301
     - pass
     - 6
     - 437
   * - 302
     - pass
     - 1
     - 438

Every run passed: the deck found no marker outside the rules that stock
blocks break too, which the check leaves out (about 51,000 to 53,000 markers a
run, on the cells, the via arrays of the supply grid and the M8 and M9 wire
rules that the technology LEF does not give the router). ``build/drc/windows.tsv``
lists the windows of each run.

The check's draw favours windows that hold more signal wires, so each new
run finds fewer windows that no run judged before: 99, 75, 54 and 36 new
windows for the first four seeds, and mostly under ten a run after the ninth.
After 23 runs 438 windows had been judged and 56 had not, when the series was
stopped for the end of the working session. Those 56 lie along the south
edge (rows 0 to 5, 38 windows) and the north edge (rows 11 and 12, 18
windows, in the macro band), between columns 8 and 31, where the die holds
the fewest signal wires. They stay open. Four more runs (seeds 15, 106, 203
and 303) were cut off when the disk filled and are not counted.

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
