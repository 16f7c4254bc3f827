G10 and G11: grid ECO so that the drop holds at any bump phase
==============================================================

Release 1.1 (run R9, commit 2a9f81e) meets the 3% drop limit only with the
bump array at the phase that the integration notes gave, with a row over the
macro band. The chip's bump map is the package's, so the block should pass
wherever the array falls. ``scripts/ir_sweep.py`` (``make ir-sweep``) shifts
the assumed array by 0, 12.5, 25 and 37.5 um in x and in y, writes the feed
points of each of the 16 phases with ``scripts/bump_sites.py --shift``, and
runs the sign-off's ``ir`` check alone on one layout, each phase with its own
``--out``. It fails when a phase is over the limit or gives no figure. The
phase runs took 12 to 19 minutes each at 2 or 3 cores, and about 6 GB each,
so no more than six ran side by side.

R9's layout
-----------

R9's layout fails the sweep at 9 of the 16 phases, which shows the check
failing once on a bad input. Phase (0, 0) is the release array, and (0, 25)
is the array of release 1.0 (R8 read 3.39% and 3.79% there).

.. list-table::
   :header-rows: 1

   * - Shift x (um)
     - y = 0
     - y = 12.5
     - y = 25
     - y = 37.5
   * - 0
     - 2.42 / 2.82
     - 2.59 / 2.98
     - 3.39 / 3.79
     - 2.49 / 2.87
   * - 12.5
     - 2.56 / 2.67
     - 2.82 / 2.89
     - 3.11 / 3.75
     - 2.63 / 2.72
   * - 25
     - 2.57 / 2.69
     - 2.83 / 3.03
     - 3.34 / 3.82
     - 2.66 / 2.67
   * - 37.5
     - 2.29 / 2.81
     - 2.47 / 2.96
     - 3.40 / 3.67
     - 2.36 / 2.85

Each cell gives VDD / VSS in percent of the supply.

Cause
-----

Every worst point of the sweep lies inside a register file, at (x, 105.3) or
(x, 120.2 to 121.2), and the macro that holds it is one with no bump of the
rail's net over it. R9's VDD voltage file at phase (0, 0), taken as the worst
drop in each 25 x 10 um tile, reads 1 to 8 mV in the logic below y = 60 um and
10 to 17 mV over the band, although a bump row lies right over the band at
that phase:

.. code-block:: text

   y (um)  x = 75 ... 300 um in 25 um steps
    100    13.6 14.6 17.0 11.6 14.7 15.2 14.5  7.5 15.1 14.9
     40     5.0  4.3  3.0  3.4  3.9  3.8  4.9  4.0  4.8  5.0

The band has no horizontal M9, so current reaches a macro from the nearest
bump of its net, up to 25 um away, along the band's M8. In R9 that was 46
bars on the band's rail rows (25 VDD, 21 VSS) of 0.2 um, and the other rows
had none, because a macro stack pad of their own net stood within 40 nm of
the bar (record G1). At the y = 25 phases no row lies over the band, the
current comes in from a row at 86.7 um, and the same path is longer. With
M8 and M9 at 0.401 ohm a square, one rail's 62 bars of 0.2 um carry a band
25 um long at about 0.8 ohm, which matches the 10 mV or so that a macro
without a bump loses beyond its neighbours.

Part of the drop lies where no M8 or M9 change reaches: a macro's M4 supply
pins reach M9 only through the stacks under the released straps, two cuts a
layer at 11.8, 8.2 and 6.3 ohm a cut, about 23 ohm a stack and 0.5 ohm for
the 45 pins of one net, which is about 4 mV at the macro's 8.4 mA. More
stacks would take M5 to M7, which carry signals and stay frozen.

Attempts
--------

Both attempts change M8, V8 and M9 only, on R9's routed DEF through
``eco/grid_trial.tcl``, and were judged with the sweep before going into
``make``.

**G10** (commit 13ac93c) gives each of the 78 rail rows without a bar its bar,
in pieces. A piece is cut back to 40 nm from every shape of the other net,
and over a macro it is widened to take in the stack pads of its own net that
stuck out of it by less than the step rule, when that leaves the longer bar.
A widened piece stays 40 nm clear of pieces at the strips' height. Every row
then has M8 across the band, 1,598 shapes in all, 272 of them widened, tied
to the M9 above by 70,662 new V8 cuts. M9 is unchanged.

**G11** (commit 8e9a274) replaced the bars over each macro with M8 plates on
the macro's own supply pin rows, 0.344 um on the 0.384 um pin pitch, so that
the stack pads lie inside them, and kept G10's bars in the channels. Within
a macro it has more M8 per net, but the plates end at the macro's sides and
the channel bars 40 nm before them, so no M8 crosses a channel any more, and
the band's horizontal path goes through V8, an M9 strip and V8 again at every
channel. The drop rose to 5.57% and 5.95% at (0, 25) and 5.55% and 6.99% at
(12.5, 25), and the sweep was stopped there. It confirmed that the drop is set
by the horizontal M8 across the band, and G11 went out again.

G10's sweep, on the trial DEF, whose supply nets equal those of ``make
grid`` shape for shape:

.. list-table::
   :header-rows: 1

   * - Shift x (um)
     - y = 0
     - y = 12.5
     - y = 25
     - y = 37.5
   * - 0
     - 2.09 / 2.29
     - 2.28 / 2.48
     - 2.88 / 2.82
     - 2.18 / 2.31
   * - 12.5
     - 2.20 / 2.20
     - 2.40 / 2.49
     - 2.56 / 2.89
     - 2.23 / 2.22
   * - 25
     - 2.26 / 2.27
     - 2.46 / 2.58
     - 2.89 / 2.93
     - 2.31 / 2.23
   * - 37.5
     - 2.00 / 2.29
     - 2.15 / 2.47
     - 2.90 / 2.82
     - 2.03 / 2.30

Every phase is at or under 3% on both rails. The worst is (25, 25) for VSS,
2.93%, with VDD at 2.89% there; VDD's worst is 2.90% at (37.5, 25). The best
is (37.5, 0) for VDD, 2.00%, and (12.5, 0) for VSS, 2.20%. The sweep's own
summary line read ``SWEEP PASS: every one of 16 phases at or under 3% on both
rails``. Three phases were ended by the kernel for memory while other runs
shared the machine and were run again alone. The margin at the
worst phase is small, 0.07 points, and the drop is an estimate while the
register files' power and the bump map are assumptions.

Design rules
------------

The router's checker (``drt::check_drc`` over the band, in two halves) found
the same markers on G10's and G11's DEF as on R9's, all on M1 to M6 at its
tiles' edges, and none on M8, V8 or M9. The kit's deck judged G10's GDS in
the DRC runs of record D1.

Decision
--------

G10 is the grid ECO of release 1.2: ``make grid`` applies ``eco/grid_bars.tcl``
to the released routed database and writes ``build/ackagg/grid/``. The
sign-off configuration ``signoff/ackagg_grid.toml`` feeds the array at the
worst phase, (25, 25), and the configuration's ``[frozen]`` table allows
changes on M8, V8 and M9 only. ``[frozen]`` passed on G10 (22 of 22 items:
ports, netlist, clock tree, placement, base layers, pins, pin order, outline
and M1 to M7 with V1 to V7).
