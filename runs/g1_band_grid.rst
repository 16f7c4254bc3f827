G1 to G9: the grid over the macro band
=======================================

Run R5 (a clean ``make signoff`` of commit 1173588) measured the static drop
at 6.12% (VDD) and 6.35% (VSS) at the assumed bump array, with the register
files at their Liberty power. These trials change only M8, V8 and M9 over the
macro band, on R5's routed layout, and rerun the sign-off's ``ir`` check alone
with feed points written by ``scripts/bump_sites.py`` from the changed DEF.
``scripts/grid_trial.tcl`` applies the grid scripts to a routed DEF. No signal
wire moves, so timing and routing stand as in R5.

Cause
-----

The voltage file of R5 splits the sixteen macros into two groups, near 13 mV
and near 42 mV. A macro is in the first group when a bump pad lies over one of
its M9 VDD straps. The band has no cell rails over the macros, so it had no M8
there, and a macro without a bump drew its current down its strap into the
logic below the band, sideways through the 0.2 um rail strips, and up a fed
strap. Cells at the top of the channels between the macros were fed the same
way (41.6 mV at the top of bank 1's channel).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid over the band
     - Bump array
     - VDD
     - VSS
   * - R5
     - one 1.6 um strap of each net over each macro, no M8
     - rows at 36.7 and 86.7 um
     - 6.12%
     - 6.35%
   * - G1
     - M9 straps widened towards each other, 1.02 um apart
     - as R5
     - 7.34%
     - 8.99%
   * - G2
     - as G1
     - moved 18.8 um north, one row over the band
     - 8.47%
     - 10.74%
   * - G3
     - 71 M8 bars on the rail rows, tied to the straps by V8
     - as R5
     - 3.61%
     - 3.76%
   * - G4
     - G1 and G3
     - as R5
     - 2.45%
     - 3.19%
   * - G5
     - G3
     - as G2
     - 3.02%
     - 2.27%
   * - G6
     - G4, with both reaching 15 um past the outer macros
     - as R5
     - 2.44%
     - 2.55%
   * - G7
     - G6, with the bars kept clear of their own net's stack pads (46 bars)
     - as R5
     - 2.64%
     - 2.86%
   * - G8
     - G7, the wide M9 drawn as strips of at most 2 um, 1.02 um apart
     - as R5
     - 3.39%
     - 3.79%
   * - G9
     - G8
     - shifted by half a pitch, 25 um north (rows at 11.7, 61.7 and 111.7 um)
     - 2.42%
     - 2.82%

Wide M9 alone made the worst point worse. The macros whose widened strap took
in a fed strap fell to 7 mV, but the others still depended on the logic's
rail strips and rose to 51 mV, since more current now crossed the logic below
the band. The bars fixed that: with them the sixteen macros lay between 15
and 20 mV, and the drop grew evenly from the bump row up to the top of the
band. The wide M9 then carried the current up the band (G4). The remaining
VSS peak sat at the two ends of the band, where the outer straps could not
widen and the bars stopped at the outer macros, so G6 runs both on for 15 um
into the logic.

Moving the array so that one row lies over the band (G2, G5) helps only with
bars, and the array stays where it was.

Design rules
------------

The first bars (G3) broke two rules that no stock block breaks, in the deck's
99 windows: M8.L.1 (46 markers, steps under 40 nm) and M8.S.1 (52 markers,
spacing under 40 nm). Both came from the macros' own stack pads, 40 nm tall,
which stand 10 nm below a bar's edge or 18 nm above it. The bar check now
refuses a bar that would meet a pad of its own net with a step or a gap
shorter than 40 nm, as well as any bar near the other net. That leaves 46 of
the 124 rail rows with a bar (G7), and G7 broke no M8 or V8 rule.

G7 broke two M9 rules instead. The deck allows no M9 wider than 2 um (M9.W.5,
12 markers), which the kit's LEF does not say, and the 1 nm by which a wide
strap's edge had been moved to an even width left steps at its lower end
(M9.L.1, 6 markers). The deck also asks 1 um between any two long M9 edges,
whatever their nets. In G8 the space that each group of straps covers is
therefore filled with upright strips of at most 2 um, 1.02 um from the straps
and from each other, each joined to the grid only through the V8 cuts of the
bars below it. G8 passed the deck in its 99 windows (``PASS drc 3 of 3 items
passed``), but with 46 bars and about 40% less M9 over the band than G7 the
drop rose to 3.39% and 3.79%.

Decision
--------

G8's grid went into the flow at commit 365c907, which run R8 builds with the
array as it was, so R8 will read about G8's figures. Moving the array by half
a pitch puts a row over the middle of the band (G9), and the drop falls to
2.42% and 2.82%, under the limit on both rails. The bump array is an
assumption that the chip must honour, so after R8 the assumed array moves
25 um north (``ROW_Y`` 61.7 um in ``scripts/bump_sites.py``), and the
integration notes give the new rows. A whole sign-off at that array has not
been run. More bars would help at either array: 78 of the 124 rail rows have
none, because a macro stack pad of their own net stands within 40 nm of the
bar's edge; a bar could be widened by 40 nm around such a pad instead.
