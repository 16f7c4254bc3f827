H8: release 1.3's drop sweep made whole, its sign-off checks renewed, and the timing audit measured
===================================================================================================

Run H7 left release 1.3 with four phases of its drop sweep unrun, a run
record that still held run H5's figures, nine of its own mutants alive and
twelve not run, and no whole sign-off. This record covers the layout of run
H7 (grid DEF sha256 d212d90b, commit 3001768) and the benches of commits
6f13e6d and 949fbb0, which add the mutant phases, on one machine (15 cores,
47 GB).

.. image:: routed_h7.png
   :alt: Release 1.3's routed layout of run H7

The picture is ``make images`` of run H7's final database, 1,000 pixels
wide, with the sixteen register files along the north edge.

The drop sweep
--------------

Phases (25, 0), (37.5, 0), (25, 37.5) and (37.5, 37.5), two at a time, then
``scripts/ir_sweep.py --table-only`` over all sixteen:

.. code-block:: text

      dx    dy  VDD %  VSS %  worst VDD point / worst VSS point
       0     0   2.09   2.31  (145.7, 105.6) / (175.1, 105.3)
    12.5     0   1.94   2.20  (161.2, 105.6) / (278.4, 105.3)
      25     0   1.91   2.28  (272.5, 81.8) / (190.4, 105.3)
    37.5     0   2.00   2.29  (233.7, 105.6) / (263.0, 105.3)
       0  12.5   2.24   2.49  (145.7, 105.6) / (175.1, 105.3)
    12.5  12.5   2.16   2.49  (219.7, 105.6) / (278.4, 105.3)
      25  12.5   2.12   2.59  (131.8, 105.6) / (190.4, 105.3)
    37.5  12.5   2.15   2.47  (233.7, 105.6) / (263.0, 105.3)
       0    25   2.41   2.82  (175.1, 105.6) / (190.4, 105.3)
    12.5    25   2.52   2.90  (233.7, 105.6) / (263.0, 105.3)
      25    25   2.66   2.94  (145.7, 105.6) / (175.1, 105.3)
    37.5    25   2.50   2.81  (213.6, 118.5) / (131.8, 105.3)
       0  37.5   2.13   2.32  (145.7, 105.6) / (175.1, 105.3)
    12.5  37.5   1.96   2.21  (161.2, 105.6) / (87.2, 105.3)
      25  37.5   1.98   2.23  (272.5, 81.8) / (190.4, 105.3)
    37.5  37.5   2.03   2.30  (233.7, 105.6) / (263.0, 105.3)
   worst phase: shift 25, 25 um, VSS 2.94%
   SWEEP PASS: every one of 16 phases at or under 3% on both rails

The worst phase is the one at which run H7 set the feed points, so ``make
bump-sites-check`` now passes with ``signoff/ackagg_hot.bumps.toml`` as
committed.

The timing audit
----------------

``signoff run signoff/ackagg_hot.toml --only
exceptions,constrained,clocks,sdc --record`` started at 18:05. After
extraction and the six timing runs, the audit of the func and shift modes
at SS started at 18:46; its search over the clock pairs took until about
19:05, and it then searches from each input port alone, 2,541 of them, once
before and once after the exceptions. By 19:17 the func mode had written
the rows of 138 inputs and the shift mode of 153, about 5 s an input. The
run was stopped at 19:22. At that pace the func mode's two searches take
about seven hours, so a whole run of release 1.3 cannot end within a
working session, and the four checks were not judged.

Timing single searches in our own session on the same database, with the
func SDC at SS, gave the reason for the pace, though not its cause:

====================================  ==============  ===============  ==========
Database                              Clock infos     Tags             One search
====================================  ==============  ===============  ==========
release 1.3, sign-off's parasitics    45,836          97,128           4.6-7.3 s
release 1.3, no parasitics            9,350           33,512           1.1-1.8 s
release 1.2 (run R10), no parasitics  8,390           30,632           1.7-1.9 s
====================================  ==============  ===============  ==========

Without parasitics the two releases search alike, and release 1.2's whole
run ended its audit within 7,688 s (record R10). Release 1.2 was not timed
with parasitics here, so whether its clock infos grow the same way, and
which part of release 1.3's layout multiplies them, was not traced. This is
the first item for the next layout.

The sign-off's other checks
---------------------------

The sign-off's other checks ran in two runs with ``--record``, each with
its own output folder. The first, of the layout's checks, was started at
19:24 and ended by the kernel at about 19:53, when two side builds of the
bench for the mutant phases below took 6 GB each beside the sign-off's 17 GB
and its timing runs: the kernel ended the sign-off's main process, whose
score was the highest. From then on our side builds ran with the highest OOM
score, so that the kernel would end them first. The second start, at 20:18,
passed every check that it ran:

.. code-block:: text

   signoff run signoff/ackagg_hot.toml --only lock,frozen,size,structure,crossings,
     placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
     electrical,equiv,rtl,rebuilt,levels --record -j 6 --out build/signoff/ackagg

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 118 s
   PASS  crossings    2 of 2 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  frozen       7 of 7 items passed, 671 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  rtl          7 of 7 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  placement    4 of 4 items passed, 2289 s
   PASS  grid         7 of 7 items passed, 2379 s
   PASS  macros       7 of 7 items passed, 2384 s
   PASS  electrical   13 of 13 items passed, 2638 s
   PASS  parasitics   3 of 3 items passed, 2648 s
   PASS  slack        36 of 36 items passed, 2655 s
   PASS  corners      11 of 11 items passed, 2657 s
   PASS  routing      6 of 6 items passed, 3621 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL ackagg_hot (not signed off): 17 passed; not applicable: antenna,
     rebuilt, levels, record; not run: design, bench, coverage, mutants, gatesim,
     power, ir, clocks, sdc, constrained, exceptions, goals, faults

Its figures: setup slack +22.8 ps (func, SS), hold +23.6 ps (SS) and
+9.2 ps (FF), shift setup +4.43 ns; 142,918 cells from synthesis, 167,157
placed cells of 22,952 um2, 62.0% of the core; 1,661 mm of wire, no router
violation, no DRC violation (60,471 stock markers). The second run, of the
checks that read the bench, was started at 21:07 on the bench of commit
6f13e6d:

.. code-block:: text

   signoff run signoff/ackagg_hot.toml --only design,bench,coverage,mutants,
     gatesim,power,ir,goals,faults --record -j 3 --out build/signoff/ackagg2

   PASS  design       14 of 14 items passed, 64 s
   PASS  bench        16 of 16 items passed, 2681 s
   PASS  coverage     3 of 3 items passed, 2838 s
   PASS  power        4 of 4 items passed, 3079 s
   FAIL  gatesim      22 of 24 items passed, 3631 s
           fail synth/test=backpressure: fails from seed2: BENCH FAIL [backpressure]
             cycle 84126: burst credit phase: 2 of 105 acks of bank 3 for free
             links deferred
           fail final/test=backpressure: fails from seed2: (the same)
   PASS  ir           2 of 2 items passed, 3970 s
   PASS  mutants      2 of 2 items passed, 4570 s
   ERROR goals        25 of 26 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       58 figures were written to runs/signoff.csv, not compared

Power at the workload 150.3 mW (93.5 mW in the register files), drop 2.94%
at the feed points, coverage 98.8% of lines and 96.4% of branches, mutants
93.3% and 80% in control logic. The goal on the die's area reads a figure
of the layout's checks, which this run left out; the first run measured
45,675 um2, within it. Every other goal passed, the new phases' figures
among them.

The gate-level miss is the burst-credit phase, whose no-deferral rests on a
credit coming back in time: with the simulator's seed 2 the phase defers 2
of 105 free-link acknowledgments, on the RTL as on the netlists (design
review, row 60), and it stands in ``signoff/pending``. With the pass-over
phase ahead of it, as the bench of commit 949fbb0 runs it, seed 2 gives
none on the RTL, and a third run, ``--only gatesim`` on that bench, failed
on seed 3 instead, 1 of 105 deferred on both netlists, which the pending
row covers (``OPEN  gatesim  22 of 24 items passed``). A last run, ``--only
bench --record`` on the same bench, put the pass-over phase's figures in the
record.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 691 s
   N/A   record       59 figures were written to runs/signoff.csv, not compared

``runs/signoff.csv`` now holds the figures of both runs. The three figures
of the timing audit (``timed_endpoints``, ``excepted_endpoints``,
``exceptions``) are still run H5's, since the audit did not run to its end.

Own checks
----------

The own checks of ``make signoff`` ran by hand with release 1.3's
settings, beside the sign-off, each as ``make`` of its own:

======================  ======  ==================================================
Check                   Result  Figures
======================  ======  ==================================================
check-floorplan         pass    61% placed, 65% routed bounds; 8 chains
check-targets           pass    61.5% of the core routed, SLVT 23.2% of cells;
                                port registers +22.4 ps (clk, SS), +18.2 ps (FF)
check-targets-bad       pass    fails on its bad copy, +106.2 ps
hot-pins-check          pass    ``eco/hot_pins.def`` holds release 1.2's pins
scan-shift (+bad)       pass    6,236 cycles through 8 chains, 22,893 flops
reset-x, -rtl, -bad     pass    control outputs known from cycle 17
views-check             FAIL    shift mode, fast corner: ``s_axi_bready`` hold
                                -150.63 ps in the model against -148.31 ps in the
                                block, 2.32 ps of pessimism where 2.0 is allowed
views-check-bad         pass    fails by rule on its bad copies
hold-classes (+bad)     pass    5,435 delay cells
equivalence (+bad)      pass    EQUIVALENT; the bad netlist NOT-EQUIVALENT
bus-plan (+bad)         pass    ``doc/bus_plan.rst`` from this layout
bus-plan-check          pass    (and its bad twin)
bump-sites-check        pass    at the sweep's worst phase
bench-seeds             FAIL    113 of 120: seeds 3, 5, 11, 12, 13, 16 and 20 of
                                ``test=backpressure`` defer 1 of 105 in the
                                burst-credit phase (design review, row 60)
======================  ======  ==================================================

``hot-pins-check`` failed at first, as the build held no release 1.2
layout; ``make gds grid`` rebuilt it (grid DEF sha256 0bc272bd, as run R10)
and the check then passed. The views miss is listed as design review row
58. ``bench-seeds`` ran on the bench of commit 949fbb0, built from a copy of
the patched sources, since ``make hot-seeds`` would have copied them again
under the sign-off's runs.

Mutants
-------

The twelve own mutants that run H7 had not run went through the six runs of
``make hot-mutants`` (``test=backpressure`` seed 1, ``test=hazard`` seeds 1
to 4, ``test=reset_axi`` seed 1), each built by hand as that target builds
it, on the bench of record H7. Nine were caught; ``no_pass_over``,
``push_ready_dropped`` and ``taken_ready_inverted`` survived, beside the
six survivors of run H7. Five new phases at the end of
``test=backpressure`` were written for them (design review, Mutants):

==========================  ========================  ===============  ================
Mutant                      Phase                     Design           Mutant
==========================  ========================  ===============  ================
``stop_cap_6``              held hot credit           12 cycles, none  875 deferred,
                                                      deferred         269 cycles
``no_credit_spare``         burst credit              none deferred    6 of 105 deferred
``turn_ignored``            hot turns                 31 and 15 acks   0 and 0
``granted_link_kept``       hot beside stream         18 cycles        421 cycles
``taken_ready_inverted``    hot beside stream         18 cycles        421 cycles
``no_pass_over``            pass-over                 13 cycles        14 cycles
``push_ready_dropped``      pass-over                 13 cycles        14 cycles
==========================  ========================  ===============  ================

Each mutant was built from its patch and fails ``test=backpressure`` seed 1
on the bench with its phase: the first five on the bench of commit 6f13e6d
(``taken_ready_inverted`` with all six runs, the other four with that run
alone), the last two with all six runs on the bench of commit 949fbb0,
which runs the pass-over phase ahead of the other four. The first four were
not run again on that order; the design's figures of their phases are the
same there. ``hidden_from_hot`` and ``hot_full_low`` still survive, so 24
of the 26 are caught. The design
passes all twelve runs on seed 1 with the phases, and the east phases at
seven and twelve banks (``+east_only``) fail only on row 53 at twelve.
The phases add about 11 s to ``test=backpressure`` seed 1 (about 40 s at
``-O0``).

Run with the pass-over phase after the hot-beside-stream phase, the
pass-over phase's watched hot record took 20 cycles against its bound of
19 on the design (design review, row 59); the bench runs it before the
other four.

Two of the new phases judge deferral and print the latency: beside two or
more hot links a free-link acknowledgment takes up to 22 cycles (design
review, row 57).

Not done
--------

- No whole sign-off and no release run of release 1.3: the timing audit
  alone runs about seven hours on this layout, and why its parasitics
  multiply the timer's clock states was not traced. ``sdc``,
  ``constrained``, ``exceptions`` and ``clocks`` were not judged on this
  layout; ``make ci`` holds the constraints to the early sign-off on the
  placed database, and ``make check-targets`` measures the port registers'
  clock arrivals.
- The gate-level miss of the burst-credit phase and the views miss stand
  (design review, rows 58 and 60), as do rows 52, 53, 56, 57 and 59.
- ``hidden_from_hot`` and ``hot_full_low`` still survive.
- Release 1.3 is not tagged.
