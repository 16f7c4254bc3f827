R5 to R8: the release build
============================

R5
--

R5 was a clean ``make signoff`` of commit 1173588, the first build after the
expiry fix of record E1. The flow to GDS took about 10 minutes. Every item
of the sign-off that finished passed except the drop (6.12% and 6.35%), and
two of the project's own checks failed for reasons of their own:

- ``views-check`` compared the LEF with the committed pin order, which was
  R3's. The new netlist had moved 495 pins (``in_ready[10] at west M4 80.892,
  listed west M4 80.700``). ``make signoff`` now writes the pin order from its
  own layout before the views are checked.
- ``bus-plan-check`` ran beside the sign-off and read its timing before it
  existed (``cannot read the sign-off's timing ... sta.tsv``). The bus plan
  and its checks now start once the sign-off has reported slack, and time the
  buses on the sign-off's own database and parasitics.

After 1 h 39 min, with the timing audit still running, the kernel ended the
sign-off for memory (``Out of memory: Killed process 6955 (python3)``,
15.0 GB resident), while two drop trials and a bus-plan session ran beside it.
Since then trials run one or two at a time and are marked as the first to go
when memory runs out.

The hold buffers of R5 by class, from ``make hold-classes``:

.. list-table::
   :header-rows: 1

   * - Class
     - R3
     - F4
     - R5
   * - scan shift
     - 9,720
     - 1,154
     - 1,097
   * - register file
     - 2,298
     - 0
     - 24
   * - input port
     - 1,747
     - 1,560
     - 2,044
   * - rest
     - 1,518
     - 2,697
     - 1,704
   * - total
     - 14,513
     - 5,411
     - 4,869

R6 and R7
---------

R6 (commits 4825e94 and then 99faf90) and R7 (commit 7790205) were started
with ``SIGNOFF_FLAGS="--record --release"`` and stopped by hand. The sign-off
command refuses that pair of flags at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so none of
them ran the sign-off itself; only the flow and the project's own checks ran.
R6 was stopped to take in the bus plan's new timing, and R7 when trial G7
showed that its wide M9 broke the deck's 2 um width limit (record G1).

R8
--

R8 is a clean clone of commit 365c907, the release commit, built by ``make
signoff``. Its first start also carried ``--record --release`` and ran only the
flow and the own checks. ``make signoff SIGNOFF_FLAGS=--record`` was then run
again in the same clone: the flow's stages were up to date (only the ECO stage
ran again, a no-op), and the sign-off and every own check ran in full.
