R5 to R8: the release build
============================

R5
--

R5 was a clean ``make signoff`` of commit 1173588, the first build after the
expiry fix of record E1. The flow to GDS took about 10 minutes. Every item
of the sign-off that finished passed except the drop (6.12% and 6.35%), and
two of the project's own checks failed for reasons of their own:

- ``views-check`` compared the LEF with the committed pin order, which was
  R3's. The new netlist had moved 495 pins (``in_ready[10] at west M4 80.892,
  listed west M4 80.700``). ``make signoff`` now writes the pin order from its
  own layout before the views are checked.
- ``bus-plan-check`` ran beside the sign-off and read its timing before it
  existed (``cannot read the sign-off's timing ... sta.tsv``). The bus plan
  and its checks now start once the sign-off has reported slack, and time the
  buses on the sign-off's own database and parasitics.

After 1 h 39 min, with the timing audit still running, the kernel ended the
sign-off for memory (``Out of memory: Killed process 6955 (python3)``,
15.0 GB resident), while two drop trials and a bus-plan session ran beside it.
Since then trials run one or two at a time and are marked as the first to go
when memory runs out.

The hold buffers of R5 by class, from ``make hold-classes``:

.. list-table::
   :header-rows: 1

   * - Class
     - R3
     - F4
     - R5
   * - scan shift
     - 9,720
     - 1,154
     - 1,097
   * - register file
     - 2,298
     - 0
     - 24
   * - input port
     - 1,747
     - 1,560
     - 2,044
   * - rest
     - 1,518
     - 2,697
     - 1,704
   * - total
     - 14,513
     - 5,411
     - 4,869

R6 and R7
---------

R6 (commits 4825e94 and then 99faf90) and R7 (commit 7790205) were started
with ``SIGNOFF_FLAGS="--record --release"`` and stopped by hand. The sign-off
command refuses that pair of flags at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so none of
them ran the sign-off itself; only the flow and the project's own checks ran.
R6 was stopped to take in the bus plan's new timing, and R7 when trial G7
showed that its wide M9 broke the deck's 2 um width limit (record G1).

R8
--

R8 is a clean clone of commit 365c907, the release commit, built by ``make
signoff``. Its first start also carried ``--record --release`` and ran only the
flow and the own checks. ``make signoff SIGNOFF_FLAGS=--record`` was then run
again in the same clone: the flow's stages were up to date (only the ECO stage
ran again, a no-op), and the sign-off and every own check ran in full.

The sign-off's report, in the order the items finished:

.. code-block:: text

   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  crossings    2 of 2 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 742 s
   PASS  bench        16 of 16 items passed, 1207 s
   PASS  placement    4 of 4 items passed, 1258 s
   PASS  rtl          7 of 7 items passed, 1303 s
   PASS  coverage     3 of 3 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 2060 s
   PASS  grid         7 of 7 items passed, 2364 s
   PASS  electrical   13 of 13 items passed, 2550 s
   PASS  slack        36 of 36 items passed, 2560 s
   PASS  corners      11 of 11 items passed, 2560 s
   PASS  macros       7 of 7 items passed, 2561 s
   PASS  power        4 of 4 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 3164 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 51344 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3520 s
           note: survivor 29 (all): rtl/ackagg_bank_merge.v:178: bit 1 of 'above | below_last' stuck at 0
           note: survivor 97 (control): rtl/ackagg_bank.v:61: g_bank[5].u_bank.input_is_sweep stuck at 1
   PASS  mutants      2 of 2 items passed, 3520 s
   FAIL  ir           0 of 2 items passed, 11133 s
   PASS  routing      6 of 6 items passed, 11390 s
   PASS  exceptions   3 of 3 items passed, 11972 s
   PASS  clocks       16 of 16 items passed, 11973 s
   PASS  constrained  19 of 19 items passed, 11973 s
   PASS  sdc          21 of 21 items passed, 11975 s
   PASS  goals        6 of 6 items passed, 0 s

The worst slacks that the sign-off's timing wrote, with 5% derates and the
specification's uncertainties:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, SS
     - +21.5 ps
     - +18.8 ps
   * - ``func``, FF
     - +204.9 ps
     - +9.2 ps
   * - ``shift``, SS
     - +4.46 ns
     - +18.8 ps
   * - ``shift``, FF
     - +4.71 ns
     - +9.2 ps

The bench gave 8.000 records a cycle, at most 12 cycles from an ingress record
to its acknowledgment, and exactly 2 cycles through the pass-through, so the
first two exit criteria hold on this build. The hold buffers by class are as
in R5 (4,869 in all), since R8 routes the same netlist the same way.

The drop
--------

R8 carries the band grid of record G1 (trial G8), at the earlier bump array:
3.39% on VDD and 3.79% on VSS, against 3%. Moving the array half a pitch
north gave 2.42% and 2.82% on the same routing (trial G9), and the main
branch assumes that array after R8. The pending list of the release commit
had no row for the drop, since trial G7 had read it under the limit before
its M9 was found to break the deck's width rule, so the drop fails in R8
instead of standing open.

The project's own checks
------------------------

.. code-block:: text

   PASS  check-floorplan
   PASS  check-targets
   PASS  check-targets-bad
   FAIL  bump-sites-check, see /var/cache/ackagg/r8/build/checks/bump-sites-check.log
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  reset-x
   PASS  reset-x-rtl
   PASS  reset-x-bad
   PASS  views-check
   PASS  views-check-bad
   PASS  hold-classes
   PASS  hold-classes-bad
   PASS  bench-seeds
   PASS  bench-seeds-bad
   PASS  equivalence
   PASS  equivalence-bad
   PASS  bus-plan
   PASS  bus-plan-bad
   PASS  bus-plan-check
   PASS  bus-plan-check-bad
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  crossings    2 of 2 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 742 s
   PASS  bench        16 of 16 items passed, 1207 s
   PASS  placement    4 of 4 items passed, 1258 s
   PASS  rtl          7 of 7 items passed, 1303 s
   PASS  coverage     3 of 3 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 2060 s
   PASS  grid         7 of 7 items passed, 2364 s
   PASS  electrical   13 of 13 items passed, 2550 s
   PASS  parasitics   3 of 3 items passed, 2556 s
   PASS  slack        36 of 36 items passed, 2560 s
   PASS  corners      11 of 11 items passed, 2560 s
   PASS  macros       7 of 7 items passed, 2561 s
   PASS  power        4 of 4 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 3164 s
   PASS  mutants      2 of 2 items passed, 3520 s
   FAIL  ir           0 of 2 items passed, 11133 s
   PASS  routing      6 of 6 items passed, 11390 s
   PASS  exceptions   3 of 3 items passed, 11972 s
   PASS  clocks       16 of 16 items passed, 11973 s
   PASS  constrained  19 of 19 items passed, 11973 s
   PASS  sdc          21 of 21 items passed, 11975 s
   PASS  goals        6 of 6 items passed, 0 s

The verdict, after 3 h 21 min from the second start of ``make signoff``
(``/usr/bin/time -v``: 19.6 GB at the peak of one process):

.. code-block:: text

   SIGNOFF FAIL ackagg (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bus plan's agreement check passed on R8 (third exit criterion), and every
own check passed except ``bump-sites-check``. ``lock`` is not applicable
because the clone has no locked limits beside it.

What was not run or failed
--------------------------

- ``signoff run --release``: the command refuses it together with
  ``--record``, and a second whole run of three hours did not fit.
- ``bump-sites-check`` failed on R8 because the feed points of the committed
  file stood in another order than the build's (the same 219 and 211 points).
  The script now sorts them.
