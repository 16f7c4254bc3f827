================================
Sarawak-ACKAGG integration notes
================================

These notes are for the chip team that places the hardened ``ackagg`` block
beside its neighbours. The ports, registers and outcomes are in the
Sarawak-ACKAGG interface, and the reasons behind the floorplan, clocks and
budgets are in the specification. Figures below name the run that measured
them (see the run table of the project).

Views
=====

``make views`` writes the hand-off views of release 1.2's layout, the grid
ECO's, into ``build/ackagg/views``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``ackagg.lef``
     - abstract, 370.17 x 123.39 um, every signal pin on M4 or M6, supply pins
       on M9, every layer blocked over the whole die, M8 and M9 with the
       ECO's bars among them
   * - ``ackagg_func_slow.lib``, ``ackagg_func_fast.lib``,
       ``ackagg_shift_slow.lib``, ``ackagg_shift_fast.lib``
     - timing models of both modes at the slow and the fast corner, each
       written in a session of its own with extracted parasitics, the block's
       own clock trees and no port driver, in ps and fF
   * - ``ackagg.v``
     - final netlist, with the scan chains
   * - ``ackagg.spef``
     - extracted parasitics (one set of RC rules serves both corners)
   * - ``ackagg_func_slow.sdc`` and the three others
     - constraints of each mode and corner that stand alone, with the port
       budgets written out against the register clock pin nearest the mean
       arrival at that corner

``make views-check`` reads the views back and holds them to the layout, the
LEF to the pin order, each SDC to what the block's own constraints resolve to,
and each model's port slacks to the block's within 0.5 ps optimistic and 2 ps
pessimistic. The models' delay arcs carry no derate, so the top applies its
own 5% to the block's instance; their setup and hold arcs include the block's
derates and no clock uncertainty. The functional models have no arcs on
``scan_en``, which that mode holds low, nor on the AXI inputs that the block
does not read. Hold inside the block reads 4 to 6 ps worse in flat timing at a
top than alone, so the chip should keep that margin on the block's ports.

Time the models with propagated clocks, one corner at a time. With both models
in one session and ideal clocks, the first model's tree latency was
subtracted from both, and the fast clock-to-output came out negative.

Clocks
======

``clk`` and ``axi_clk`` enter at the middle of the south edge and must come
from one root, ``axi_clk`` divided by two with its rising edges on every
other rising edge of ``clk``. The block delays its AXI tree to match the core
tree, so that the two arrive together. The port budgets count from the mean
clock arrival at the port registers, so the top's clock must arrive at the
block's clock pins with the same skew to the neighbours' pins as its own
registers see. In runs R8 and R9, which route the same netlist the same way,
the trees' insertion delays from the clock pins with extracted parasitics
were:

.. list-table::
   :header-rows: 1

   * - Tree and corner
     - Registers
     - Register arrivals, min to max (ps)
     - Mean (ps)
     - Port registers, mean and furthest (ps)
     - Register files (ps)
   * - ``clk``, slow
     - 20,114
     - 288.5 to 327.4
     - 303.6
     - 299.5, +26.6
     - 200.4 to 225.4
   * - ``clk``, fast
     - 20,114
     - 173.1 to 200.5
     - 183.7
     - 182.1, +18.4
     - 130.5 to 145.0
   * - ``axi_clk``, slow
     - 166
     - 311.5 to 316.1
     - 313.3
     - 313.5, +2.5
     - none
   * - ``axi_clk``, fast
     - 166
     - 189.7 to 199.2
     - 192.3
     - 191.7, +7.4
     - none

The register files are clocked about 80 ps ahead of the registers, which
gives their 50 ps input hold room and their read path time. ``make
clock-report`` writes these figures for any stage.

The chip must deliver the ``clk`` and ``axi_clk`` pins within 40 ps of each
other at every corner. The block times every path between the two clocks with
that much on top of each clock's own uncertainty (70 ps for setup, 48 ps for
hold), as the specification derives in section Clocks.

In the shift mode both clocks run at 100 MHz in phase.

Reset
=====

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axi_rst_n``
for at least 2 ``axi_clk`` cycles. Both are synchronous, so the clocks must
run during reset. After ``rst_n`` the core holds ``in_ready`` low until
software writes ``CTRL.ENABLE``.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 2,534 and 2,535
flops each. Each scan flop has only an inverting output, so chains 1, 3, 5
and 7 come out inverted and the others true. Three lockup latches stand where
a chain passes between the two clock domains. ``scan_en`` drives the scan
enable of every flop and the test enable of every clock gate.

Power
=====

Power comes in on M9 only. The grid is M9 straps, 1.6 um wide in VDD and VSS
pairs, with an M8 strip over every cell rail and via stacks down to the rails
and the macros. Over the macro band, and 15 um past the outer macros, the space
between the M9 straps is filled with M9 strips of their nets, at most 2 um
wide and 1.02 um apart, and an M8 bar on every rail row of the band crosses
the macros, tied to every M9 strap and strip of its net by V8 cuts. Release
1.2 adds the bars of 78 of those rows as a grid ECO on release 1.1's routed
database (M8 and V8 only). The drop is computed with each of the sixteen
register files at its Liberty power at the workload, about 5.85 mW, which
covers the specification's 4 mW per SRAM at full rate, and the logic at the
workload's activity, 145 mW in all (about 210 mA on each rail).

The drop is computed for a regular bump array: 16 um square pads on a 50 um
pitch per net, VDD and VSS taking turns every 25 um along each row, rows 50 um
apart and staggered. The block needs no particular phase of that array. The
sign-off's drop was run at 16 phases, the array shifted by 0, 12.5, 25 and
37.5 um in x and in y (``make ir-sweep``), and every phase stays under the
3% limit on both rails:

.. list-table::
   :header-rows: 1

   * - Layout
     - Best phase
     - Worst phase
   * - run R9, release 1.1
     - 2.29% (VDD), 2.67% (VSS)
     - 3.40% (VDD), 3.82% (VSS), with no row over the band
   * - trial G10, the grid ECO of release 1.2
     - 2.00% (VDD), 2.20% (VSS)
     - 2.90% (VDD), 2.93% (VSS), with no row over the band

At the worst phases the rows lie 36.7 and 86.7 um above the block's lower
edge, the upper one at the band's lower edge, and the phases with a row over
the middle of the band are among the best. The sign-off configuration of release 1.2 feeds the
worst phase. ``scripts/bump_sites.py`` writes the feed points, and a different
bump plan must be entered there. A wide strap over the band counts as fed only
where it lies wholly under a pad. The chip's own grid adds its drop to the
block's, and the two must share the budget.

Pins
====

The pin order for the neighbours is ``doc/pin_order.rst``, generated from the
grid ECO's layout by ``make pin-order``, pin by pin with layer, track and offset
along each edge. Each pass-through input on the west edge stands at the same
offset and layer as its output on the east edge, so neighbours that abut line
up. Ingress link pins are on the north half of
the west edge and egress link pins on the north half of the east edge; the
pass-through enters on the south half of the west edge and leaves at the same
heights on the east edge. Clocks, resets, AXI and scan pins are on the south
edge. The bus plan, ``doc/bus_plan.rst``, gives the stations and repeaters of
the long buses with their slack.

Overloaded egress link
======================

In release 1.3, when one upstream port is asked for more acknowledgments
than its egress link carries (the incast case of a switch), the upstream
logic sees the following at the ports.

- The overloaded link carries one acknowledgment a cycle while ``out_ready``
  is high, and at least 0.8 a cycle on average at full load.
- Every other link keeps the 13-cycle latency from record to acknowledgment
  as long as each bank's share of acknowledgments for it stays within six in
  any seven cycles, which the workload's spread always does. When each
  record goes to the overloaded link with chance 1/4 and otherwise to one of
  two links kept for its bank, up to 2% of the other links' acknowledgments are
  deferred to the pair's next record.
- Acknowledgments for the overloaded link that find its cap wait in the pair's
  state and leave later with a newer cum_seq. Upstream sees fewer and later
  acknowledgments on that link, never a lost one. At full load no sweep runs,
  so a pair that gets no further record waits until the load drops.
- A link held off with ``out_ready`` low takes no new acknowledgments, and
  the other links keep running. When it is released it stays in the
  overloaded state for seven more cycles, and its parked acknowledgments
  leave in the east buffers' idle cycles.
- Two banks that share one link at full rate are not treated as an overload.

The rules and their derivation are in the specification, section Flow
control, and the outcomes per case in the interface, section Egress
back-pressure and the per-link cap. Release 1.2's RTL lets an overloaded link
starve the other links, so a chip that can meet incast needs release 1.3.

Open items
==========

- With every acknowledgment's link drawn at random over all sixteen links,
  two east buffers often offer one link in a cycle, so the east side carries
  fewer than eight acknowledgments a cycle, and the rest go out later as
  fwd_pending. The specification gives the figure in section Overloaded
  link.
- After a release of held links, acknowledgments on the released links may
  be late or deferred for records taken up to about 50 cycles after the
  release, and a few on the other links late for records taken from 10
  cycles before the release to about 15 cycles after it (specification,
  section Overloaded link, run H9).
- With several links asked for more than one acknowledgment a cycle at
  once, a buffer's two offers can both go to older entries for those links
  while it holds entries for only one other link. Free-link acknowledgments
  then take up to 22 cycles at eight banks (run H11), and at twelve banks
  with four such links one in a hundred of one bank was deferred (run H5).
  Links whose marks are still clear can take all of a bank's credits before
  any mark arrives: at the start of a load with a burst to one link and
  three others that become hot, 1 of 105 free-link acknowledgments of one
  bank is deferred on some seeds (runs H8 to H11; design review, rows 53,
  57 and 60).
- Release 1.3 has not yet passed a release run, so it is not signed off.
  Every check of the sign-off but the timing audit and the gate-level run
  has passed on its layout (record H11); the audit runs about four hours a
  mode and has not ended in any run on release 1.3's layouts since run H3.
  Its views, pin order and bus plan come from its own layout with ``make
  views pin-order`` under release 1.3's settings (the pins equal release
  1.2's).
- In release 1.3 each state macro's clock buffer stands 2.16 um below the
  macro's clock pins (run H6), so that no two macro clock buffers share a
  rail row at the core's upper edge, which takes the static drop over the
  3% limit at two phases of the bump array (run H5).
- The register file has a typical-only timing view and a Liberty power, so
  every path and power figure that touches it is an estimate.
- The sign-off's DRC check judged all 494 windows of release 1.2's GDS over
  108 seeded runs, with no judged marker; the register file, which has no
  layout, is read as its LEF pins. The deck run on M8, V8 and M9 alone over the whole die found
  only rules that the sign-off leaves to stock blocks, among them M8.S.3
  (46 nm between short edges) where a bar piece stops 40 nm from a stack pad.
- The drop at the worst bump phase is 2.93% on VSS in release 1.2 (trial
  G10) and 2.94% in release 1.3, at (25, 25) um where its feed points stand
  (record H8), 0.07 and 0.06 points under the limit, and rests on the
  register files' Liberty power.
