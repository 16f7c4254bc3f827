H5: release 1.3's layout rebuilt, its record, a whole sign-off and the drop sweep
=================================================================================

Run H4 left release 1.3 with no verdict, no sweep of its own layout, a run
record that still held release 1.2's figures, and ten own mutants alive. This
record covers a clone of commit 0969a17 on a new machine of the same kind
(15 cores, 47 GB).

The layout
----------

``make release-layouts`` (commit 604c4ac) built release 1.2's layout and
release 1.3's side by side at eight threads each, in 14 min 33 s. Both came
out identical to the earlier builds: release 1.3's grid DEF sha256 bfc6d73b
(H4's), release 1.2's 0bc272bd (R10's). The clone then moved to commits
6aa8bf0 and 0969a17, which change the bench patch, scripts, make files and
documents only; every flow stage was found unchanged and only the bench was
rebuilt.

The bench
---------

Three phases at the end of ``test=backpressure`` and a bound on the aligned
phase's hot-link rate (commit 6aa8bf0) catch five own mutants that survived
before (design review, Mutants). The 42 FIGURE lines of
``test=backpressure`` on seed 1 are identical with and without them. With
``+define+ACKAGG_NUM_BANKS=7`` the new phases pass; with ``12`` the hot-credit
phase without holds defers 1 of 100 free-link acknowledgments (design
review, row 53).

The record
----------

The record ``runs/signoff.csv`` held release 1.2's figures under
``ackagg_hot`` (synth_cells 119,528 where release 1.3 has 128,087) and no
row for the bench phases added since H3, and a release run refuses to
record. ``signoff run signoff/ackagg_hot.toml --only
bench,size,placement,slack,power,routing --record`` renewed those checks'
figures at commit 6aa8bf0 in 81 min 38 s (slack 4,175 s, routing 4,892 s).
The whole run below renewed the rest.

The whole sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the clone of commit 0969a17
from 04:44. Every own check passed: ``check-floorplan``, ``check-targets``
and its bad twin (56.9% routed utilization, 25.1% SLVT cells, port-register
skew within +13.8 ps), ``hot-pins-check``, ``scan-shift`` (5,824 cycles
through eight chains of 2,655 and 2,656 flops, 21,245 in all) and its bad
twin, ``reset-x``, ``reset-x-rtl`` and ``reset-x-bad``, ``views-check`` and
its bad twin, ``hold-classes`` (4,729 hold buffers) and its bad twin,
``bench-seeds`` (120 of 120) and its bad twin, ``equivalence`` (EQUIVALENT)
and its bad twin, and, once the sign-off had timed the design,
``bus-plan``, ``bus-plan-check`` (largest differences 0.000 um and
0.0000 ps) and their bad twins.

These checks of the sign-off passed (``lock`` is N/A in a clone outside the
project's own folder, where the locked files are not at hand):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  placement    4 of 4 items passed, 746 s
   PASS  frozen       7 of 7 items passed, 1044 s
   PASS  lvs          7 of 7 items passed, 1634 s
   PASS  equiv        6 of 6 items passed, 1703 s
   PASS  coverage     3 of 3 items passed, 2357 s
   PASS  bench        16 of 16 items passed, 2362 s
   PASS  grid         7 of 7 items passed, 2434 s
   PASS  power        4 of 4 items passed, 2932 s
   PASS  crossings    2 of 2 items passed, 2954 s
   PASS  rtl          7 of 7 items passed, 3235 s
   PASS  gatesim      24 of 24 items passed, 3696 s
   PASS  electrical   13 of 13 items passed, 4448 s
   PASS  parasitics   3 of 3 items passed, 4453 s
   PASS  slack        36 of 36 items passed, 4463 s
   PASS  corners      11 of 11 items passed, 4464 s
   PASS  macros       7 of 7 items passed, 4464 s
   PASS  drc          3 of 3 items passed, 4826 s
   PASS  mutants      2 of 2 items passed, 5813 s

The run was stopped at 08:48, after 4 h 4 min, with ``ir``, ``routing``,
the timing audit (``exceptions``, ``constrained``, ``clocks``, ``sdc``),
``goals``, ``faults``, ``levels`` and ``record`` not reported, so it has no
verdict and wrote no record. The audit had started at 06:02 and searches
from each of 2,541 inputs twice in each mode. In the shift mode the second
search was at 527 inputs, 21 an input a minute; in the func mode at 298,
10.75 a minute, so the func search alone would have run to about 12:15,
past the end of the working session. The first search had taken about 3 s
an input, as the configuration's patience allows for. Release 1.3's layout
therefore needs about six hours of audit, where run H3's sign-off had
ended its audit 7,511 s after its start (``runs/h3_release13_full.rst``).

Memory
------

The sign-off's main process held 19 to 21.4 GB from its eleventh minute on,
and the audit's two processes 6.5 GB each. Two sweep phases beside it, the
own checks' compiles and a run of ``make hot-mutants`` left 0.6 GB free at
04:54; the phases were stopped, ``make hot-mutants`` was ended after 12 of
its 24 mutants, and the sweep was started again by hand with one phase at a
time while the sign-off ran (commits 81c9c80 and 706c1f8 make ``make
signoff`` and ``ir_sweep.py`` do so). At 06:09, with 3.8 GB free, the kernel
ended the openroad of phase (12.5, 12.5), whose processes carry the highest
OOM score, and that phase was run again.

The drop sweep
--------------

The sweep of release 1.3's layout (``scripts/ir_sweep.py``, the sign-off's
power and ir checks at each of the 16 phases of the bump array, with
``signoff/ackagg_hot.toml``) ran one phase at a time beside the sign-off
from 05:08 and four at a time after 08:48; phase (12.5, 12.5), whose
openroad the kernel had ended, ran again, and ``--table-only`` then read all
16 (DEF sha256 bfc6d73b):

.. code-block:: text

   layout /var/cache/ackagg/rel/build/hot/full/ackagg/grid/ackagg.def
      dx    dy  VDD %  VSS %  worst VDD point / worst VSS point
       0     0   2.10   2.31  (145.7, 105.6) / (122.3, 120.4)
    12.5     0   2.23   2.27  (126.0, 120.7) / (122.3, 120.4)
      25     0   2.38   2.27  (126.0, 120.7) / (190.4, 105.3)
    37.5     0   2.00   2.29  (233.7, 105.6) / (263.0, 105.3)
       0  12.5   2.24   2.51  (145.7, 105.6) / (122.3, 120.4)
    12.5  12.5   2.37   2.50  (126.0, 120.7) / (122.3, 120.4)
      25  12.5   2.57   2.58  (126.0, 120.7) / (190.4, 105.3)
    37.5  12.5   2.14   2.47  (233.7, 105.6) / (263.0, 105.3)
       0    25   2.99   2.82  (126.0, 120.7) / (190.4, 105.3)
    12.5    25   2.53   3.00  (301.9, 120.7) / (269.3, 120.4)
      25    25   2.71   3.08  (213.9, 121.2) / (122.3, 120.4)
    37.5    25   3.01   3.20  (126.0, 120.7) / (122.3, 120.4)
       0  37.5   2.13   2.39  (145.7, 105.6) / (122.3, 120.4)
    12.5  37.5   2.32   2.39  (126.0, 120.7) / (122.3, 120.4)
      25  37.5   2.43   2.23  (126.0, 120.7) / (190.4, 105.3)
    37.5  37.5   2.03   2.30  (233.7, 105.6) / (263.0, 105.3)
   worst VDD: 3.01% at shift 37.5, 25 um
   worst VSS: 3.20% at shift 37.5, 25 um
   worst phase: shift 37.5, 25 um, VSS 3.20%
   FAIL x25_y25: VSS 3.08% over 3%
   FAIL x37.5_y25: VDD 3.01% over 3%
   FAIL x37.5_y25: VSS 3.20% over 3%
   SWEEP FAIL: 3 of 16 phases over 3% or without figures

Release 1.3's layout misses the 3% limit at two phases, both with the
array's rows at 25 um, at its worst phase (37.5, 25) on both rails. The
worst points are clock buffers at the core's upper edge: the leaf buffer
``clkbuf_leaf_15_g_bank_1__u_bank__01259_`` at (122.3, 120.4) um and the
banks' macro clock buffers at y = 120.7 to 121.2 um. Release 1.2's layout
read at most 2.89% and 2.93% over the same phases (record G10). The feed
points of ``signoff/ackagg_hot.bumps.toml`` are now those of the worst
phase, written by ``scripts/bump_sites.py --sweep``, so the sign-off's ir
check of release 1.3 fails until its layout changes.

Not run
-------

No release run, no verdict of the whole sign-off, no record of the timing
audit's figures (the timed endpoints in ``runs/signoff.csv`` are release
1.2's), and 12 of the 24 own mutants of ``make hot-mutants``.
