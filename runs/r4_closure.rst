R4: closure of the timing audit, the static drop and the hold buffers
=====================================================================

This record covers the closure pass after run R3: the whole timing audit on
R3's routed layout, the drop with the register files at their Liberty power,
three grid and bump trials, the hold buffers by class, and the integrated flow
of commit b9087b5 (run F4). Times are wall clock on this machine.

Timing audit
------------

The four audit items (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
were run alone on R3's routed layout (commit bc1955b), with their own output
folder and ``patience = 8``, while other work went on. They ran to the end and
passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9672 s
   PASS  clocks       16 of 16 items passed, 9673 s
   PASS  constrained  19 of 19 items passed, 9673 s
   PASS  sdc          21 of 21 items passed, 9674 s
   figures: timed_endpoints=86546 exceptions=2 excepted_endpoints=0

So the audit is slow, not failing: 2 h 41 min for both modes side by side,
one thread each. Its facts file was sampled every minute. The audit searches
from every port twice (before and after the exceptions), and the time per
port is even rather than held up by a few ports: inputs take about 3 s each,
outputs almost nothing, so a search from the 1,400 or so inputs takes about
an hour and each mode about 2 h 40 min.

A separate session on the same layout timed one search from each kind of
port. Every input took 2.8 to 3.8 s (``in_record``, ``pt_in_flit``,
``s_axi_wdata``, ``rst_n``, ``scan_in``, ``scan_en``), whether it reaches two
registers or a crossbar, and every output took under 0.01 s. The same search
with the port budgets written as numbers instead of reference pins took 3.8 to
6.8 s, so the reference pins are not the cause. The cost is the timer's fixed
work per filtered search at 146,000 cells, not the design or its constraints.
The four ``tool:`` rows are removed from the pending list, and
``patience = 8`` is committed so that ``make signoff`` gives the audit its
time. A whole ``make signoff`` therefore takes about three hours.

Static drop
-----------

The limits now take each register file at its Liberty power (about 5.85 mW at
the workload) with nothing added. Rerun alone on R3's layout, the drop fell
from 10.09/10.44% to 6.14% (VDD) and 6.35% (VSS), at 145 mW in all.

The voltage file showed two groups of macros: six at about 22 mV of drop and
ten at about 70 mV (at R3's macro power). The first group has a bump pad over
its M9 VDD strap; the second has none, and no cell rail runs over a macro, so
the band had no M8 and those macros drew their current down their strap into
the logic, across the rail strips and up a neighbour's strap. That is also why
R3's bump row over the macros was worse: it fed the straps that happened to lie
under a pad and moved the lower row away from the logic.

.. list-table::
   :header-rows: 1

   * - Trial on R3's layout
     - VDD
     - VSS
     - Outcome
   * - R3 grid and bump array, new limits
     - 6.14%
     - 6.35%
     - baseline
   * - 1: sixteen 1.6 um M8 bars across the band, holes for the other net's stacks
     - 3.32%
     - 3.92%
     - worst point moved to the macros' clock buffers at the top of the channels
   * - 2: bars and the bump array moved so that one row lies over the band's middle
     - 3.12%
     - under 3%
     - best figure; the router then found 19,473 M8 violations on the bars
   * - the same, array shifted by half a pitch (25 um north)
     - 4.36%
     - 4.89%
     - how much the result depends on the array's position
   * - 3: bump row over the band without the bars
     - 8.82%
     - 8.90%
     - worse: the band still has no M8, and the lower rows moved away from the logic

The bars were drawn as rectangles around each hole. The router reported
minimum step (9,124), spacing (4,167), minimum width (4,132) and minimum area
(2,050) on M8, from the slivers beside the holes and from the wide-metal
spacing rule (0.5 um beside a bar wider than 0.5 um) across the holes, so the
bars were taken out again (commit d7fe5ee) and the drop stays open. The bump
array stays where R3 had it, two rows centred on the die, now with the pads
that overhang the die's east and west edges counted too (16 a net). A bar that
the rules accept needs holes at least 0.5 um clear and no piece under 0.04 um,
or a bar narrower than 0.5 um.

Hold buffers by class
---------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) counts every ``hold<N>``
buffer once: scan when it leads to an SI pin, a lockup latch or a scan output,
register file when it leads to a macro data pin, input port when it starts at
an input, and rest otherwise. Before is the unchanged flow with the new
constraints; after is commit b9087b5 (run F4).

.. list-table::
   :header-rows: 1

   * - Class
     - R3
     - Before
     - After
   * - scan shift
     - 9,592
     - 9,720
     - 1,154
   * - register file
     - 1,987
     - 2,298
     - 0
   * - input port
     - 1,833
     - 1,747
     - 1,560
   * - rest
     - 1,101
     - 1,518
     - 2,697
   * - total
     - 14,513
     - 15,283
     - 5,411

The register files' clock taps now hang on tree nets that reach them about
80 ps ahead of their registers' mean (210 to 230 ps against 304 ps at SS),
through a feed buffer each, so their 50 ps input hold is met without buffers.
The chains are restitched after the tree in leaf order, 2,534 and 2,535 flops
each with four lockup latches, and ``make scan-shift`` passes on the new
netlist (5,582 cycles on 8 chains). Every input port has a minimum input delay
of 0, so the 1,560 buffers behind 732 inputs are needed and stay. The rest
rose by about 1,180, mostly on register-to-register paths in the banks after
the restitch lengthened the SI wires (46 to 58 mm); that cause is not shown
yet and is listed as a weakness.

Run F4: integrated flow
-----------------------

The flow of commit b9087b5 from synthesis to the final stage took 3 min 15 s
at 8 threads with 3.3 GB. The router ended with 0 violations. The flow's own
timing with the new inter-clock uncertainty:

.. code-block:: text

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow             25.1          0.0         24.9          0.0
   fast            204.9          0.0          7.6          0.0

What was not run
----------------

No whole ``make signoff`` of commit b9087b5 or later was finished in this pass,
so its sign-off figures are not known; the audit, drop and hold figures above
come from R3's layout and from run F4's flow reports. The ECO stage, the expiry
seeds and the mutant tests are not part of b9087b5.
