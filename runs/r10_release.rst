R10: release 1.2, the grid ECO
==============================

R10 is a clean clone of commit cd3fad0, built by ``make signoff`` with the
sign-off's release bars (``SIGNOFF_FLAGS=--release``), beside the locked
limits so that ``lock`` was judged. The flow rebuilt release 1.1's routed
database bit for bit (final DEF sha256 3481b558, as R9), and ``make grid``
applied the grid ECO of record G10 to it (DEF sha256 0bc272bd, equal to the
layout that G10's sweep and the DRC runs of record D1 judged). The sign-off
then ran the ECO's configuration, ``signoff/ackagg_grid.toml``, whole, with
the own checks beside it.

That configuration keeps the base configuration's settings and the locked
limits, feeds the bump array at the worst phase of G10's sweep (shifted by 25
and 25 um), and freezes everything but M8, V8 and M9 against the released
DEF. It carries the design's name, so the release bars hold its figures to
R9's run record (``runs/signoff.csv``), and no new record was written. The
base configuration's last whole verdict stays R9's SIGNOFF PASS.

The sign-off's report
---------------------

The sign-off passed with the release bars, after 2 h 18 min from the start of
``make signoff`` (``/usr/bin/time -v``: 21.4 GB at the peak of one process),
about 80 minutes less than R9. The timing audit ended 7,688 s after the
sign-off's start, against 12,497 s in R9.
The report, in the order the items finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 43 s
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 102 s
   PASS  placement    4 of 4 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  frozen       22 of 22 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  crossings    2 of 2 items passed, 898 s
   PASS  bench        16 of 16 items passed, 907 s
   PASS  grid         7 of 7 items passed, 971 s
   PASS  coverage     3 of 3 items passed, 1054 s
   PASS  rtl          7 of 7 items passed, 1542 s
   PASS  power        4 of 4 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1669 s
   PASS  macros       7 of 7 items passed, 1973 s
   PASS  parasitics   3 of 3 items passed, 2232 s
   PASS  electrical   13 of 13 items passed, 2232 s
   PASS  slack        36 of 36 items passed, 2234 s
   PASS  corners      11 of 11 items passed, 2234 s
   PASS  drc          3 of 3 items passed, 2413 s
   PASS  mutants      2 of 2 items passed, 2726 s
   PASS  ir           2 of 2 items passed, 7451 s
   PASS  routing      6 of 6 items passed, 7525 s
   PASS  exceptions   3 of 3 items passed, 7686 s
   PASS  constrained  19 of 19 items passed, 7687 s
   PASS  clocks       16 of 16 items passed, 7687 s
   PASS  sdc          21 of 21 items passed, 7688 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ackagg: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst slacks that the sign-off's timing wrote, with 5% derates and the
specification's uncertainties. The ECO's M8 above M7 changes the coupling of
the M7 wires, and the slacks moved by less than 1 ps against R9's:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - R9
   * - ``func``, SS
     - +22.2 ps
     - +19.2 ps
     - +21.5 ps and +18.8 ps
   * - ``func``, FF
     - +204.6 ps
     - +9.4 ps
     - +204.9 ps and +9.2 ps
   * - ``shift``, SS
     - +4.46 ns
     - +19.2 ps
     - +4.46 ns and +18.8 ps
   * - ``shift``, FF
     - +4.71 ns
     - +9.4 ps
     - +4.71 ns and +9.2 ps

``frozen`` passed all 22 items: ports, netlist, clock tree, placement, base
layers, pins, pin order, outline, and M1 to M7 with V1 to V7. The drop at the worst bump phase is 2.89% on VDD and 2.93% on VSS, the
figures that G10's sweep read at that phase, and the ECO's own goal
(``ir_drop_pct`` at most 3) passed:

.. code-block:: text

   PASS  ir  drop/VDD: 2.8906 % (at most 3), 20.2 mV at clock_macro_g_bank_4__u_bank_u_state_macro_u_macro25238 (213.732, 120.15)
             drop/VSS: 2.9336 % (at most 3), 20.5 mV at g_bank[3].u_bank.u_window_macro.u_macro (175.058, 105.264)

The bench gave 8.000 records a cycle, at most 12 cycles from an ingress
record to its acknowledgment and exactly 2 cycles through the pass-through.
The power at the workload is 145.7 mW, 93.5 mW of it in the register files,
and ``record`` held all 18 recorded figures within 2% of R9's. The two
surviving mutants are R8's and R9's (29 and 97).

The project's own checks
------------------------

Every own check passed, on the ECO's layout where a check reads the layout.
The bus plan, ``doc/bus_plan.rst``, now comes from R10: its largest
differences against the routed database and the sign-off are 0.000 um and
0.0000 ps, and its worst setup slack moved from 162.0 to 162.8 ps.

.. code-block:: text

   PASS  check-floorplan
   PASS  check-targets
   PASS  check-targets-bad
   PASS  bump-sites-check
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

``make bench-seeds`` passed 120 runs of 120. ``check-targets`` read R9's
figures: 137,259 cells, 52.6% of the core, 20.6% SLVT, chains of 2,534 and
2,535 flops, port registers within +26.6 ps (SS) and +18.4 ps (FF) of the
mean arrival, and supply shapes only on M8 and M9. The hold buffers are R9's
4,869. The pin order, ``doc/pin_order.rst``, came out unchanged from the
ECO's layout.

What failed or went unchecked
-----------------------------

- The sign-off's DRC deck ran on its own 99 windows here. Record D1 gives the
  windows that the seeded runs judged on the same GDS, and those that no run
  judged.
- The margin at the worst bump phase is small (0.07 points on VSS), and the drop rests
  on the register files' Liberty power and on an assumed bump array.
- While R10 ran, the DRC runs of record D1 and the last phases of G10's sweep
  shared the machine. They were marked to go first if memory ran out, and the
  kernel ended one sweep run and one DRC run, which were run again. No
  process of R10 was ended.
- Every ``make`` runs the ECO stage of the frozen flow again as a no-op,
  because that stage copies the final database through with its older date.
  The outputs do not change, and the flow was left as released.
