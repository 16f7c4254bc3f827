E2: ECO stage on R3 for the inter-clock uncertainty
===================================================

Run E2 is the first run of the ECO stage (``flow/eco.tcl``, ``make eco``). It
was run on a copy of R3's final database (commit bc1955b), timed with the
functional and shift constraints that now carry an uncertainty between
``clk`` and ``axi_clk`` of 70 ps for setup and 48 ps for hold. R3 was
repaired for the 8 ps hold uncertainty of each clock alone.

Cause
-----

The chip divides ``axi_clk`` from the core root, so its pin can arrive up to
40 ps from that of ``clk`` either way. With the new uncertainty, R3's final
database misses hold on 14 endpoints at the slow corner and 38 at the fast
corner. Every one is a path from a ``clk`` register in the core control to an
``axi_clk`` register of the AXI slave, such as
``u_control.u_core_control.core_aborted`` to
``u_control.u_axi_slave.result_shown`` (fast corner, -32.5 ps). Setup did not
move, because the worst setup paths stay inside ``clk`` and the crossing
paths had more than 40 ps to spare.

Fix
---

The ECO stage reads the final stage's database and reads its SPEF into each
corner. When nothing misses it copies the final stage's files through
unchanged. Otherwise it removes the fill and opens an incremental global
route. It then runs only the repairs that are needed. Here that was hold
repair with the flow's 10 ps margin and the delay cells freed. Every cell
that existed before and was not resized is locked while the new and resized
cells are legalized, and is set back to placed afterwards. The wires of
every net whose pins changed or moved are destroyed. The global route is
closed, and the design is detailed-routed, filled, connected, extracted and
timed again.

From ``eco/report.txt`` (slack in ps, ``scan_en`` free):

.. code-block:: text

   before
   corner  setup_wns  setup_tns   ends   hold_wns   hold_tns   ends   slew    cap
   slow         26.1        0.0      0      -14.8      -80.9     14      0      0
   fast        210.2        0.0      0      -32.5     -855.9     38      0      0

   after
   corner  setup_wns  setup_tns   ends   hold_wns   hold_tns   ends   slew    cap
   slow         26.1        0.0      0       25.7        0.0      0      0      0
   fast        210.2        0.0      0       10.9        0.0      0      0      0

   changes: 2615 cells added, 39 resized, 0 removed, 5195 nets rerouted, 0 router violations

The sign-off command then judged the ECO's DEF and GDS with its slack,
electrical and routing checks alone, in a scratch clone with the new
constraints:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1115 s
   PASS  slack        36 of 36 items passed, 1116 s
   figures: period_ns=0.941 setup_slack_ns=0.033625 hold_slack_ns=0.010259
   PASS  routing      6 of 6 items passed, 1705 s

.. list-table::
   :header-rows: 1

   * - Figure
     - R3, flow
     - R3, sign-off
     - ECO, flow
     - ECO, sign-off
   * - Setup, slow / SS (ps)
     - +26.1
     - +33.6
     - +26.1
     - +33.6
   * - Setup, fast / FF (ps)
     - +210.2
     - +215.4
     - +210.2
     - +215.0
   * - Hold, slow / SS (ps)
     - -14.8, 14 ends
     - -13.7, 6 ends
     - +25.7
     - +26.8
   * - Hold, TT (ps)
     - not timed
     - -22.4, 31 ends
     - not timed
     - +17.3
   * - Hold, fast / FF (ps)
     - -32.5, 38 ends
     - -31.6, 48 ends
     - +10.9
     - +10.3
   * - Setup, shift mode, SS (ns)
     - not timed
     - +4.64
     - not timed
     - +4.58
   * - Slew and capacitance misses
     - 0 and 0
     - 0 pins over
     - 0 and 0
     - 0 pins over
   * - Router violations
     - 0
     - 0 (R3's own run)
     - 0
     - 0, no open or short
   * - Cell area (um2)
     - 24,182
     -
     - 24,337
     -
   * - Signal wire (um), vias
     -
     - 1,424,923, 1,645,473
     -
     - 1,426,579, 1,655,186

Both columns of R3 are timed with the new constraints. The sign-off run on
R3 ended with this line for the fast corner, and the same for both modes:

.. code-block:: text

   fail hold/func/FF: -0.031566 ns (at least 0), u_control.u_core_control.core_aborted$_DFFE_PP_/QN
        to u_control.u_axi_slave.result_shown$_DFFE_PP_/D; 48 of 42075 endpoints miss, by 0.7133 ns in all

The flow and sign-off agree on the worst hold to about 1 ps, but not on the
count of ends near zero, because each reads its own extraction.

The stage took 29 s of wall time at 4 threads with 3.5 GB at its peak, and
its output is the same, byte for byte, when it runs again. The GDS took 23 s
more. Both no-op cases were run as well. R3 under the committed constraints
(hold +20.2 ps slow, +7.5 ps fast) and the ECO's own output under the new ones
each gave ``nothing missed`` in 9 to 12 s (1.9 GB), with all four files equal
to their source.

Hold repair padded far more endpoints than the 52 that missed. It found 100
endpoints under the 10 ps margin at the fast corner, but it also padded ends
that met the margin narrowly. It put a buffer in front of 2,499 pins, most of
them on paths that had between 10 and 15 ps (2,696 endpoints lay under 15 ps
before, 1,043 after). The repair moved 157.5 um2 of cells and left the routing clean. In a
scratch trial, the repair option of the place-and-route tool that pads only
the ends under the margin needed 130 buffers and one resize, and
left hold at +20.2 ps slow and +9.9 ps fast. It is not an OpenROAD option, so
the stage does not use it.

Not checked
-----------

- Only slack, electrical and routing were run on the ECO's layout. DRC, LVS,
  equivalence of the ECO netlist, antennas, power, drop, the bench on the
  netlist and the timing audit were not. The first sign-off run lost its
  timing sessions when the machine ran out of memory, and the two timing
  checks were run again at two jobs.
- The flow times the slow and fast corners only. Its setup read 7.5 ps worse
  than sign-off's at the slow corner, and its fast hold 0.6 ps better.
- The ECO read the final stage's own extraction, not the sign-off command's
  per-corner SPEF.
- The second try of the detailed route after a pin without access was not
  exercised, because the route ended clean on the first try.
- The stage's outputs are not yet what sign-off reads in the normal flow. The
  make rules that stream the GDS from the ECO's DEF are still to be merged.
- Hand-off views, bus plan and the own checks on the final layout were not
  rerun on the ECO's database.
