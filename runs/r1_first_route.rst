R1: clock trees, routing and GDS
================================

We took the placed design through the clock trees, global and detailed
routing, fill and the GDS merge, and ran the whole sign-off on it. The flow
is ``make cts grt route final gds``, then ``make images`` and ``make
clock-report``. Each stage reads the database of the stage before, keeps its
own, and runs again only when its inputs change in content. A second build
from synthesis on gave the same final DEF and the same GDS, byte for byte, at
8 threads.

.. image:: routed.png
   :width: 100%

Clock trees
-----------

Both trees start at the south pins. The clock wires are estimated on M5. The
macros' clock pins are taken off ``clk`` before the tree is built, so that the
tree builder makes no macro tree of its own. Afterwards each macro gets a
BUFx12f in its channel, hung on the tree net whose arrival comes closest to
the mean arrival of the registers. ``axi_clk`` has a tree of 49 buffers and
153 ps of insertion, against 325 ps for ``clk``. A chain of nine BUFx4 at its
root delays it to the arrival of ``clk``, since both clocks leave one root
outside the block with aligned edges. After the tree the constraints are read
again, so that the port budgets count from the mean arrival, and setup and
hold are repaired at both corners.

The table gives the arrival at the register clock pins on the extracted
final layout (``scripts/clock_report.tcl``; midpoint of early and late). Port
registers are the 3,008 registers on paths from or to a port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Macros (ps)
   * - ``clk``
     - slow
     - 298.1
     - 285.6 to 319.6
     - 34.0
     - 10.7
     - 288.6 to 330.7
   * - ``clk``
     - fast
     - 179.3
     - 169.8 to 193.7
     - 23.9
     - 10.1
     - 176.5 to 203.3
   * - ``axi_clk``
     - slow
     - 317.5
     - 315.9 to 319.5
     - 3.5
     - 2.0
     -
   * - ``axi_clk``
     - fast
     - 195.2
     - 192.8 to 199.3
     - 6.5
     - 4.0
     -

The port registers keep within 11 ps of the mean, well inside the 30 ps that
the port budgets allow. The AXI tree, balanced on the placement's estimate,
ends 19 ps after ``clk`` at the slow corner and 16 ps at the fast one once
extracted, because the estimate prices the chain's short wires lower than
extraction does.

Stages
------

Times at the slow corner with the flow's estimates, except the final row,
which is sign-off's. Hold is given at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - Run time, peak memory
   * - place
     - +14.3 (ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - 22,555
     - 56 s, 1.5 GB
   * - cts
     - +23.5
     - 0
     - +18.5, +7.5
     - not routed
     - not routed
     - 23,881
     - 48 s, 2.4 GB
   * - grt
     - +32.2
     - 0
     - +22.4, +10.1
     - 0
     - not routed
     - 24,170
     - 24 s, 2.6 GB
   * - route
     -
     -
     -
     -
     - 130
     -
     - 48 s, 3.4 GB
   * - final (sign-off)
     - +44.7
     - 0
     - +22.1, +7.0
     - 0
     - 15, 2 of them shorts
     - 24,170
     - 12 s and 24 s for the GDS

About 14,000 hold buffers went in, 11,400 of them right after the tree,
nearly all on the scan chains, whose hops from QN to SI are short, and on the macros' inputs, which
need 50 ps of hold. Global routing left 5,747 gcell edges over the capacity
after its layer adjustments and none over the real capacity.

The extraction inside the router's own session reads the clock tree about
100 ps faster than its estimate does, while the same parasitics written out
and read by OpenROAD, and sign-off's own extraction, agree with the
estimate. That report (``final/timing.txt``) showed hold misses of up to
53 ps that sign-off does not see, so it is not to be trusted for clocks.

Router violations
-----------------

The first detailed route left 55,532 violations. Each cause was found in the
router's report and fixed in the floorplan or the grid.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Violations after
   * - Macro pins between M4 tracks: no access to any of the 3,202 pins
     - macros lowered 6 nm onto the M4 track grid
     - 55,532
   * - Cell rails under the macros, against their M1 and M2; V8 cuts at
       0.078 um where 0.097 is the least pitch
     - no rows under a macro, 0.5 um halo on its other sides; cut pitch
       0.114 um
     - 31,526
   * - Rail stacks that pass an M8 strap of their own net put their V8 cuts
       on the strap's own array
     - those cuts removed
     - 9,728
   * - M8 strap edges on a rail, so the rail's stack straddles the edge
     - M8 straps 1.62 um wide, edges midway between rails
     - 3,915
   * - Stacks as wide as the M9 strap at every rail fill M3 to M7 and took a
       fifth of the vertical tracks in the west region (congestion map below)
     - stacks two cuts wide; 22,924 to 7,327 edges over the adjusted
       capacity
     - 2,186
   * - The router climbed from the macro pins on the M5 track just inside
       them, over the macros' own M4 supply bands
     - each macro moved left so that an M5 track passes 6 nm outside its
       pin edge
     - 130

Of the 130 left, 114 are vias of the south pins that reach up to 11 nm past
the die edge. Those pins are on M4 and M6, which run along the edge, so the
router can only climb from them at the edge itself. The other 16 lie at four
macro pins (window macros of banks 0, 4 and 6).

.. image:: congestion.png
   :width: 100%

The map shows the gcells over their adjusted capacity after global routing
(yellow up to 125%, orange to 150%, red above). What is left lies in the
south-west, where the arbiters' 16:1 selects meet the pass-through band.

Sign-off
--------

``signoff run`` on this layout failed. Slack, corners, parasitics, grid,
placement, macros, power, crossings, equivalence and the RTL check passed.
The checks of clocks, constraints and exceptions wait on one audit of the
constraints with propagated clocks, which had run 75 minutes on one thread
when this record was written, so their items are unread.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - 286% on VDD, 326% on VSS
     - Each M8 strap covered six rows, and the stacks of the other net's
       rails under it had been removed whole, so an eighth of the rows had
       one supply left floating.
   * - drc, M7.W.2
     - 226 markers
     - The macro grid's stacks were as wide as the M9 strap, which leaves
       1.6 um pads on M7, where 0.64 um is the widest allowed.
   * - routing, lvs
     - 2 shorts, 13 spacing markers
     - Router faults at four macro pins (window macros of banks 0, 4, 6).
   * - electrical
     - 28 ports without a buffer
     - ``in_valid``, ``out_ready`` and AXI inputs met logic straight from
       the pin.
   * - structure
     - 3 latches, 4 constant outputs, 19 unread inputs
     - The scan lockup latches, the tied AXI responses and unused AXI
       address and protection bits are not listed as allowed.
   * - bench, coverage, mutants, gatesim
     - ``test=latency`` fails
     - An acknowledgment the model does not expect (pair 89 on link 14 at
       cycle 1213), on the RTL and on both netlists. An earlier run on the
       same layout failed ``test=hazard``, ``reset_core`` and ``reset_axi``
       instead, while the bench was being changed.

The flow now has the fixes for the first four rows: no M8 straps, narrow
stacks over the macros too, and a buffer at every port. The M8 straps go,
because M8 runs along the rails and an M8 strap of one net always cuts the
other net's rails beneath it off from M9. A rerun with the grid and port
fixes (the macro stacks still wide) passed grid, power, ir, electrical and
slack in a sign-off limited to those checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Static drop, VDD
     - 286%
     - 2.06% (14.4 mV)
   * - Static drop, VSS
     - 326%
     - 1.64% (11.5 mV)
   * - Ports without a buffer
     - 28
     - 0
   * - Setup, slow corner (ps)
     - +44.7
     - +36.9
   * - Hold, slow and fast corner (ps)
     - +22.1, +7.0
     - +16.9, +8.4
   * - Router violations
     - 130
     - 135

With the macro stacks narrowed as well, the deck had found no M7.W.2
marker in the first 52 of its 99 windows when this record was written; the
rest of that run is unread.

Not checked here: the bus plan's stations and repeater runs, and the shift
mode's own timing beyond what sign-off runs.

The bench failures in the table came from versions of the bench in the middle
of its rework. The bench as committed with the testbench passes all sixteen
bench items on the RTL (run B1), so the gate-level runs are to be repeated on
the next layout. The south pins need a decision on their layers. They stay on
M4 and M6 as the specification states, and their 114 router violations are
listed as open.
