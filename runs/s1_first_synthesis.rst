S1: first synthesis and the bank count
======================================

The whole RTL was synthesized at the slow corner with LVT and SLVT cells,
registers kept with their names and polarity, and every unit's boundary kept,
at ``NUM_BANKS`` 8 and then 7. Counts include the scan flops (swapped in one
for one after the floorplan) and the clock gates.

.. list-table:: Cells by unit at 8 banks
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Clock gates
   * - bank pipelines with their macros
     - 8
     - 39,834
     - 8,880
     - 80
   * - bank arbiters
     - 8
     - 26,426
     - 472
     - 8
   * - arrival registers, coalescer and queues
     - 1
     - 20,104
     - 3,791
     - 32
   * - east buffers
     - 8
     - 10,843
     - 2,536
     - 64
   * - egress links
     - 16
     - 4,767
     - 1,680
     - 48
   * - link arbiters
     - 16
     - 4,207
     - 128
     - 0
   * - control
     - 1
     - 2,578
     - 777
     - 12
   * - pass-through stations
     - 2
     - 2,324
     - 1,154
     - 16
   * - crossbar, return, stop and credit stations
     - 32
     - 1,704
     - 816
     - 24
   * - command slot and glue
     - 2
     - 507
     - 42
     - 0
   * - total
     -
     - 113,294
     - 20,276
     - 284

At 7 banks the count was 104,407 cells with 18,604 flip-flops. Both are far
from the estimate of 50,000. Seven banks come nearer, but seven banks take at
most seven records a cycle, and the specification's throughput target of eight
records a cycle (``records_per_cycle`` of at least 8.0) rules that out. Nine to
twelve banks only add cells. ``NUM_BANKS`` therefore stays at 8.

Three causes account for most of the excess over the estimate.

- Every ASAP7 flip-flop with a scan twin has only a QN output, so nearly every
  register costs an inverter besides the flop (about 20,000 cells).
- Each bank arbiter takes the oldest record for its bank from any of the 64
  queue positions, which removes head-of-line blocking but costs about 3,300
  cells a bank against about 1,000 for a select from queue heads.
- The bank pipeline holds 1,110 flip-flops against the plan's 760: two
  history registers of the full state word, the read data of both macros and
  the precomputed threshold ranges of M1.

Nothing was padded and no function was cut. The worst slack here is an
estimate with ideal wires and no repair, and it is not used for decisions.
