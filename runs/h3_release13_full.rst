H3: release 1.3 implemented whole, and its sign-off
===================================================

H3 builds the fixed RTL of release 1.3 (``eco/hot_link_rtl.patch`` at commit
27d1239) with the frozen flow and the grid ECO, as ``make hot-full`` does, and
signs it off with ``signoff/ackagg_hot.toml``. It is the fallback that record
H2 led to, since the functional ECO on release 1.2's routed database missed
the clock at the east end. The flow's scripts are release 1.2's. Only two
steps are new: the copy of the fixed sources, and ``eco/hot_pins.tcl``, which
draws every signal pin as release 1.2's DEF has it before placement, because
the pin placer puts the link pins by the netlist and the neighbours are built
against release 1.2's pins.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R10)
     - Release 1.3 (H3)
   * - Cells after synthesis
     - 114,820
     - 119,544
   * - Registers
     - 20,276
     - 20,500 (96 of the fix, 128 in the wider stop stations)
   * - Utilization of the routed core
     - 52.6%
     - 54% (flow report)
   * - Setup at SS, flow's own timing after the ECO stage
     - +21.9 ps
     - +26.9 ps
   * - Hold at SS and FF, flow's own timing
     - +20.2 and +9.8 ps
     - +26.7 and +10.0 ps
   * - Scan chains
     - 2,534 and 2,535
     - 2,546 and 2,547

.. image:: routed_h3.png
   :alt: Release 1.3's routed layout

The picture is ``make images`` of H3's layout (``flow/image.tcl``), scaled to
1,000 pixels wide. The ECO stage of the flow found nothing to repair. The pins, the outline and
M8, V8 and M9 are those of release 1.2, which the sign-off's ``frozen`` check
confirms. A first try placed the pins with the pin placer's single-pin
command, which centres a pin on the grid, and drew 546 M6 pins 70 nm wide
where release 1.2 has 69 nm; the script now draws each pin's box as it is.

The own checks
--------------

The own checks of ``make signoff`` ran on H3's layout with release 1.3's
sources: ``check-floorplan``, ``check-targets``, ``check-targets-bad``,
``bump-sites-check``, ``scan-shift``, ``scan-shift-bad``, ``reset-x``,
``reset-x-rtl``, ``reset-x-bad``, ``views-check``, ``views-check-bad``,
``hold-classes``, ``hold-classes-bad``, ``equivalence`` and
``equivalence-bad`` passed. ``check-targets`` and ``scan-shift`` first failed:
repair had put clock inverters (CKINVDC) on two scan chains, which the chain
tracers did not take as inverters. They now do, and both pass, the shift
through all eight chains included (5,606 cycles). ``bench-seeds`` ran as
``make hot-seeds``, 120 of 120 passed. The bus plan and its checks need the
sign-off's database and were not run on H3.

The sign-off
------------

The sign-off ran ``signoff/ackagg_hot.toml`` whole on H3's layout, in the
working tree and without the release bars (2 h 11 min, 26.1 GB at the peak of
one process). Its bench, coverage, gate simulation and mutants read the bench
patch as it stood before the directed phases of the own mutants were added;
the final bench passed ``bench``, ``coverage`` and ``gatesim`` in a run of
its own, and ``lock``, ``design``, ``bench`` and ``mutants`` in CI.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions, constrained, clocks, sdc (timing audit, 7,511 s)
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        18 of 18 items passed
   FAIL  record       16 of 18 items passed
         fail listed: 14 figures are not in runs/signoff.csv
         fail synth_cells: 1.1953e+05, recorded as 1.148e+05 (within 2.3e+03)
   SIGNOFF FAIL ackagg (not signed off): 29 passed; failed: record

Every check of the layout passed. The record failed because the fix moves
the cell count by 4.1% and adds the hot-link figures, which release 1.2's
record did not have. ``--only bench,size --record`` then wrote them to
``runs/signoff.csv``, as the sign-off asks after a change that moves the
figures; the other recorded figures lie within 2% of H3's. The verdict of a
whole run with that record has not been seen yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R10)
     - Release 1.3 (H3)
   * - Setup at SS, ``func``
     - +22.2 ps
     - +31.3 ps
   * - Hold at SS and FF
     - +19.2 and +9.4 ps
     - +25.7 and +9.3 ps
   * - Drop at the worst bump phase
     - 2.93%
     - 2.97% (20.8 mV)
   * - Power at the workload
     - 145.7 mW
     - 145.3 mW, 93.5 mW of it in the register files
   * - DRC
     - no judged marker in 494 windows (record D1)
     - no judged marker in the one seeded draw of this run
   * - Hot-link figures
     - run H1: other links up to 2,142 cycles, 62% deferred
     - fixed and held 12 cycles, 0% deferred, hot link 1.000 and 0.999 a cycle; random 0.478% deferred, 0.894 a cycle

The drop leaves 0.03 points to the limit, less than release 1.2's 0.07.
The ECO-size figures of the ``frozen`` check (21,606 cells added, 18,778
removed) count the new implementation against release 1.2 and bound nothing,
since placement and clock tree are not kept. The bus plan was not regenerated
from H3's layout, and ``make ir-sweep`` and the seeded DRC screen were not run
on it.
