P1: first placement on the designed floorplan
=============================================

The outline came out at 370.17 x 123.39 um (3.0 to 1) from 16,887 um2 of scan
cells and 4,494 um2 of macros at 48%. The eight bank columns run from x = 80
to 312 um at a 29 um pitch, with the window macro mirrored and the state macro
upright so that their pins face a 7 um channel. After placement, with taps,
repair buffers and the stitched chains, utilization is 50.5% and the design
holds 126,080 cells, 14.2% of them SLVT.

.. image:: placed.png
   :width: 100%

Setup at the slow corner with ideal clocks is met with +9.0 ps to spare.

.. list-table:: Worst setup slack by unit
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - bank 1
     - +9.0
     - M2 emit decision back through the forwarding select into M1
   * - ingress
     - +22.5
     - coalescer compare into the merge count
   * - east buffer 2
     - +33.0
     - egress skid state, proposal, link arbiter, pop and compaction
   * - bank arbiter 1
     - +38.1
     - queue entry through the 64-position select into the select register
   * - egress 7
     - +46.1
     - skid state through the proposal into the egress output register
   * - link arbiter 13
     - +75.2
     - skid state into the round-robin mask
   * - control
     - +227
     - event counter carry

The age counter's fan-out to every bank (about 300 um) missed by up to 365 ps
while placement regions were held through repair. Repair buffers were then
dragged up to 150 um into their driver's region, so the regions now steer
global placement only and are released before repair. Registering the age
value in each bank would remove that long net.

A trial global route overflowed on one edge. 7.7% of the die is over 100% of
its routing capacity, worst (122%) in the south-west corner next to the
pass-through pins. The west region, which holds the arrival registers, queues,
coalescer and arbiters (about 46,000 cells), is the densest part of the die.

Not run here: clock trees, hold at the fast corner, routing, DRC and IR drop.
