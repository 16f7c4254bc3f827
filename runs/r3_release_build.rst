R3: clean build, M8 strips and the whole sign-off
=================================================

Run R3 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
bc1955b, with an empty build folder: synthesis, the flow to GDS, pictures,
hand-off views and bus plan, then the whole sign-off with every own check
beside it. The clone had no copy of the locked limits beside it, so the
``lock`` item had nothing to compare; run R2 compared it and passed.

.. image:: routed.png
   :width: 100%

Grid
----

R2's drop at the bump sites was 30%, because a strap that no bump pad covered
was fed only through the rails. Each rail now has a 0.2 um M8 strip of its own
net directly above it. The stacks under the straps pass through the strips,
so the strips join every strap of their net without a via along their length,
and every stack still rises through a strip of its own net. A pair of straps
was added at the west edge, where the arrival logic stood 14 um from the
first straps. Three other changes were tried on a scratch build and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD drop
     - Outcome
   * - M9 straps alone (R2)
     - 30.1%
     - rows between bump pads fed through the rails
   * - M8 strips over the rails, west pair
     - 10.1%
     - kept
   * - and M9 straps 2.0 um wide
     - 9.0%
     - dropped: the straps over the macros broke M9 spacing (15 router markers)
   * - and M8 strips over the macros' supply bands
     - 10.1%
     - dropped: each strip meets only the one stack of its band, so it carries nothing
   * - and a bump row over the middle of the macros
     - 14.4%
     - dropped: the macros' drop rose to about 100 mV as well, for reasons not
       looked into

The drop that is left sits in the macros. The power run gives them 157.5 mW
of the 209.3 mW, about 14 mA each, and the drop analysis shows that current
rising from the bump row under the macros in the single 1.6 um VDD strap over
each macro. A strap of 0.25 ohm/um that feeds a uniform load over 33.6 um drops
I R L / 2 = 14 mA x 0.25 ohm/um x 33.6 um / 2 = 59 mV, against 56 to 63 mV
measured. Wider or more straps over the macros gain at most a factor of two,
because both nets share M9 there. Meeting 3% needs either bumps at both ends
of the macro band or a second vertical layer over the macros, such as VSS
plates on M8 with openings for the VDD stacks. Both are left to the next pass,
and the item stays in the pending list.

Flow
----

The build repeated the scratch build exactly at 8 threads (the same slacks to
0.1 ps). Each stage ran once:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Detailed route
     - 0 violations
   * - Final, slow corner
     - +26.1 ps setup, +20.2 ps hold
   * - Final, fast corner
     - +210.2 ps setup, +7.5 ps hold
   * - Bus plan
     - worst segment setup +119.9 ps, hold +12.9 ps

Own checks
----------

Every own check passed, and each ``-bad`` twin saw its check fail:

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
   PASS  bus-plan-bad
   PASS  equivalence
   PASS  equivalence-bad

From ``check-targets`` on the final layout: 53.7% utilization (146,052 cells
and 16 macros, fill and taps left out), 17.6% SLVT cells (13.9% of the cell
area), eight chains of 2,534 and 2,535 flops, every signal pin on M4 or M6 on
its edge. Clock arrivals at the register clock pins (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
     - Macros (ps)
   * - ``clk``
     - slow
     - 288.4
     - 276.7 to 306.8
     - 30.1
     - 12.7
     - 308.9 to 320.8
   * - ``clk``
     - fast
     - 175.2
     - 168.1 to 190.0
     - 21.8
     - 12.3
     - 191.9 to 201.7
   * - ``axi_clk``
     - slow
     - 314.6
     - 311.9 to 317.8
     - 5.9
     - 3.0
     -
   * - ``axi_clk``
     - fast
     - 192.3
     - 190.1 to 200.4
     - 10.3
     - 8.4
     -

Sign-off
--------

The whole run took 1 h 22 min from the clone to the verdict, with 17.4 GB at
its peak (``/usr/bin/time -v`` around ``make signoff``). The flow to GDS took
about 5 minutes of it.

.. code-block:: text

   PASS  size  design  structure  crossings  equiv  lvs  bench  coverage  rtl  grid
   PASS  gatesim  power  macros  placement  electrical  parasitics  slack  corners
   PASS  drc          3 of 3 items passed, 2556 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2964 s
   ERROR sdc          0 of 1 items passed, 4256 s
           error run: openroad exited with -15: no output
   ERROR exceptions, clocks, constrained (the same)
   OPEN  ir           0 of 2 items passed, 4354 s
           fail drop/VDD: 10.09 % (at most 3), 70.6 mV at g_bank[3].u_bank.u_window_macro.u_macro (175.058, 105.648)
           fail drop/VSS: 10.442 % (at most 3), 73.1 mV at g_bank[3].u_bank.u_state_macro.u_macro (190.39, 105.264)
   PASS  routing      6 of 6 items passed, 4638 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ackagg (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Setup, func, SS (ps)
     - +43.1
     - +33.6
   * - Hold, func, SS / TT / FF (ps)
     - +17.6 / +11.9 / +8.6
     - +20.3 / +13.0 / +8.4
   * - Setup, shift, SS (ns)
     - +4.69
     - +4.68
   * - Power (mW), of it macros
     - 209.3, 157.5
     - 209.1, 157.5
   * - Static drop, VDD / VSS
     - 30.1% / 30.5%
     - 10.09% / 10.44%
   * - Router violations, DRC markers (99 windows)
     - 0, 0
     - 0, 0
   * - Placed cells, utilization (sign-off)
     - 145,732, 54.3%
     - 146,052, 54.2%
   * - Signal wire, vias
     - 1,414 mm, 1,635,399
     - 1,425 mm, 1,645,473
   * - Mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The four audit items ended in an error because their two sessions were
stopped by hand after 32 minutes. The sessions search from each of the 2,567
ports in turn (``find_timing_paths`` from the port, at both edges) and had
reached port 451 in the functional mode and 509 in the shift mode, about 15
ports a minute, so each mode needed about three hours. While they ran, the
routing check and the VSS drop analysis waited for them, and stopping them let
the run finish. The same items take under 4 minutes in CI's early run on the
placed layout, with ideal clocks, and pass there. They stay in the pending
list with a reason that starts with 'tool:', and ``scripts/check_port_skew.tcl``
stands in for the part of ``clocks`` that the project's targets name.

The drop is the only design item left. The fix belongs to the next pass (see
Grid above and review row 31).

Not checked, and known weaknesses
---------------------------------

- The scan shift and reset runs use the cell models without delays, so shift
  timing and the lockup latches are left to the shift mode's timing. The reset
  run shows every control output known after the minimum resets, but it
  cannot show that 16 cycles are needed: 1 to 15 cycles also leave them known.
- The port-skew check takes its mean over the port registers, as the
  specification's budgets do. The SDC's port budgets count from the mean over
  all clock sinks, which differed by 1.7 ps for ``clk`` at the slow corner in
  R2.
- The bus plan reads routed lengths from the DEF with its own parser, which
  was not compared with the router's figures. The stop bits of one link reach
  all eight stop stations through one tree, so their rows share nets.
- ``check_floorplan.tcl`` exits with an error but no FAIL line when a Tcl error
  occurs after the DEF is read.
- The hand-off models have no shift-mode or typical-corner view, and the SDC
  copies beside them source the sign-off command's procedures by their
  installed path.
- The R3 netlist holds 14,513 hold buffers. A one-off trace of that netlist
  (not part of the project's checks) found 1,987 of them in buffer chains that
  end at register-file inputs and 1,854 fed straight from input ports. The
  scan tracer counts 9,941 buffers on the eight chains, which suggests that
  most of the rest sit on scan paths between neighbouring flops. That was not
  traced, and stitching the chains along the clock tree's leaves may need
  fewer.
