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

``make views`` writes the hand-off views of the final layout into
``build/ackagg/views``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``ackagg.lef``
     - abstract, 370.17 x 123.39 um, every signal pin on M4 or M6, supply pins
       on M9, every layer blocked over the whole die
   * - ``ackagg_slow.lib``, ``ackagg_fast.lib``
     - timing models of the functional mode at the slow and the fast corner,
       each written in a session of its own with extracted parasitics and the
       block's own clock trees, in ps and fF
   * - ``ackagg.v``
     - final netlist, with the scan chains
   * - ``ackagg.spef``
     - extracted parasitics (one set of RC rules serves both corners)
   * - ``ackagg_func.sdc``, ``ackagg_shift.sdc``
     - constraints of the two modes, which source the sign-off command's port
       budget procedures by their installed path

``make views-check`` reads the views back and holds them to the layout. The
models have no arcs on ``scan_en``, which the functional mode holds low, nor
on the AXI inputs that the block does not read.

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
registers see. In run R3 the mean arrivals at the port registers were:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ps)
     - Fast (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - 287.3
     - 175.3
     - 12.7 (slow), 12.3 (fast)
   * - ``axi_clk``
     - 314.8
     - 191.9
     - 3.0 (slow), 8.4 (fast)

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
and the macros. The block assumes bumps on a 50 um pitch per net, VDD and
VSS taking turns every 25 um along two rows 50 um apart, each a 16 um pad
over the straps. ``scripts/bump_sites.py`` writes those points for the drop
analysis, and a different bump plan must be entered there. The drop at those
points is over its 3% limit (see the pending list).

Pins
====

The pin order for the neighbours is ``doc/pin_order.rst``, generated from the
placed layout by ``make pin-order``. Ingress link pins are on the north half of
the west edge and egress link pins on the north half of the east edge; the
pass-through enters on the south half of the west edge and leaves at the same
heights on the east edge. Clocks, resets, AXI and scan pins are on the south
edge. The bus plan, ``doc/bus_plan.rst``, gives the stations and repeaters of
the long buses with their slack.
