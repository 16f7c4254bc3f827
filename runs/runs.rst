Runs
====

Each row is one run of the flow or of the sign-off command. Slacks are at the
slow corner in the ``func`` mode with 5% derates, 10% on the register file and
30 ps of setup uncertainty. Figures that rest on the register file's
typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1, record S1
     - e43733c
     - synthesis, ``NUM_BANKS`` 8 and 7
     - -260 (ideal wires, before repair)
     - -251,584
     - not timed
     - not routed
     - not run
     - 19,812 um2 of cells, 113,294 cells at 8 banks
   * - P1, record P1
     - 4366d96
     - detailed placement, scan stitched
     - +9.0 (ideal clocks)
     - 0
     - 9 endpoints repaired, not judged
     - 1 edge in a trial global route
     - not run
     - die 370.17 x 123.39 um, 50.5% utilization, 126,080 cells
   * - R1, record R1
     - uncommitted, on 4366d96
     - routed, filled, GDS; full sign-off
     - +44.7 (sign-off)
     - 0
     - +22.1 slow, +7.0 fast (sign-off)
     - 0 (5,747 edges over the adjusted capacity)
     - 130 router violations, 226 deck markers (M7.W.2)
     - 24,170 um2 of cells, 54% utilization
   * - R2, record R2
     - d47a576
     - routed, filled, GDS; full sign-off (1 h 53 min)
     - +43.1 (sign-off)
     - 0
     - +17.6 slow, +8.6 fast (sign-off)
     - 0
     - 0 router violations, 0 deck markers in 99 windows; drop 30.1% at bump sites
     - 19,529 um2 of cells, 54.3% utilization

   * - R3, record R3
     - bc1955b
     - clean build to GDS and full sign-off by ``make signoff`` (1 h 22 min, 17.4 GB)
     - +33.6 (sign-off)
     - 0
     - +20.3 slow, +8.4 fast (sign-off)
     - 0
     - 0 router violations, 0 deck markers in 99 windows; drop 10.09% and 10.44% at bump sites
     - 19,469 um2 of cells, 54.2% utilization
   * - R4, record R4
     - bc1955b (R3's layout)
     - timing audit alone, and drop trials, on R3's routed layout
     - +33.6 (R3)
     - 0
     - audit passed in 2 h 41 min
     - 0
     - drop 6.14% and 6.35% with the new limits; best trial 3.12% (its M8 bars broke 19,473 router rules)
     - as R3
   * - E2, record E2
     - R3's layout, new inter-clock uncertainty
     - ECO stage, then sign-off slack, electrical and routing
     - +33.6 (sign-off)
     - 0
     - -31.6 FF before, +10.3 after (sign-off)
     - 0
     - 0 router violations after the ECO
     - 24,337 um2 of cells (2,615 hold buffers added)
   * - F4, record R4
     - b9087b5
     - flow to the final stage (3 min 15 s, 8 threads)
     - +25.1 (flow)
     - 0
     - +24.9 slow, +7.6 fast (flow); 5,411 hold buffers
     - 0
     - 0 router violations; not signed off
     - 23,569 um2 of cells, 53% utilization
   * - R5, record R7
     - 1173588
     - clean ``make signoff``; the sign-off was ended by the kernel for memory after 1 h 39 min, before the timing audit finished
     - +22.0 (flow), every slack item passed (sign-off)
     - 0
     - +20.2 slow (flow); 4,869 hold buffers
     - 0
     - 0 router violations, deck clean in 99 windows; drop 6.12% and 6.35%
     - 23,671 um2 of cells, 53% utilization
   * - G1 to G7, record G1
     - 7790205 (grid scripts) on R5's routing
     - grid over the macro band, then the sign-off's drop and DRC checks alone
     - as R5
     - 0
     - as R5
     - 0
     - drop 2.64% and 2.86% (G7); the first bars broke M8.L.1 and M8.S.1
     - as R5
   * - R8, record R8
     - 365c907 (v1.0)
     - clean ``make signoff`` to the verdict, SIGNOFF FAIL on the drop alone (3 h 21 min, 19.6 GB)
     - +21.5 (sign-off)
     - 0
     - +18.8 slow, +9.2 fast (sign-off); 4,869 hold buffers
     - 0
     - 0 router violations, deck clean in 99 windows; drop 3.39% and 3.79%
     - 18,959 um2 of cells, 52.6% utilization

   * - R9, record R9
     - 2a9f81e (v1.1)
     - clean ``make signoff`` with the release bars, SIGNOFF PASS (3 h 34 min, 19.9 GB)
     - +21.5 (sign-off)
     - 0
     - +18.8 slow, +9.2 fast (sign-off); 4,869 hold buffers
     - 0
     - 0 router violations, deck clean in 99 windows; drop 2.42% and 2.82%
     - 18,959 um2 of cells, 52.6% utilization
   * - G10 and G11, record G10
     - 13ac93c and 8e9a274 (grid ECO scripts) on R9's routing
     - M8 and V8 over the macro band, then the sign-off's drop at 16 bump phases
     - as R9
     - 0
     - as R9
     - 0
     - no router marker on M8, V8 or M9; drop at the worst phase 3.40% and 3.82% (R9), 2.90% and 2.93% (G10), 5.57% and 6.99% (G11, two phases)
     - as R9
   * - R10, record R10
     - cd3fad0 (v1.2)
     - clean ``make signoff`` with the release bars, R9's database and the grid ECO G10, the ECO's configuration whole: SIGNOFF PASS (2 h 18 min, 21.4 GB)
     - +22.2 (sign-off)
     - 0
     - +19.2 slow, +9.4 fast (sign-off); 4,869 hold buffers
     - 0
     - 0 router violations, deck clean in 99 windows; drop 2.89% and 2.93% at the worst bump phase
     - 18,959 um2 of cells, 52.6% utilization
   * - H1, record H1
     - 255e760
     - release 1.2's RTL with the hot-link phases of the bench: fails as meant, other links' acknowledgments up to 2,142 cycles late, 62% deferred
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - release 1.2's
   * - H2, record H2
     - 1649bca
     - functional ECO of the fix on release 1.2's grid database, two designs: routed, 0 router violations
     - -251.8, then -311.5 (flow's timing)
     - -861,930 (second design)
     - +3.9 fast (flow's timing)
     - 933 tracks over, all with free tracks
     - not run
     - 3,859 cells added, 615 removed
   * - H3, record H3
     - 27d1239 (RTL), 1dcac91 (bench)
     - release 1.3, the fixed RTL through the whole flow and the grid ECO with release 1.2's pins; sign-off of ``signoff/ackagg_hot.toml``
     - +31.3 (sign-off)
     - 0
     - +25.7 slow, +9.3 fast (sign-off)
     - 0
     - 0 router violations, deck clean in one draw; drop 2.97%; SIGNOFF FAIL on the record alone, then recorded
     - 54% utilization, 119,544 cells from synthesis
   * - H4, record H4
     - f554c48
     - release 1.3 with two offers a buffer, turns and the AXI reset mend, through the whole flow and the grid ECO with release 1.2's pins; sign-off of ``signoff/ackagg_hot.toml`` with ``--record``
     - +16.4 (sign-off), +7.6 (flow's timing)
     - 0
     - +20.9 slow, +8.9 fast (sign-off)
     - 0
     - 0 router violations; drop 2.71% (VDD) at phase (25, 25); 24 checks of the sign-off passed, the timing audit, ir, routing, goals and record had not ended
     - 54.8% placed, 56.9% routed, 128,103 cells from synthesis
   * - H5, record H5
     - 6aa8bf0 (record run), 0969a17 (whole run), in a clone; H4's layout rebuilt unchanged
     - release 1.3: six sign-off checks with ``--record``; then ``make signoff SIGNOFF_FLAGS=--record``, stopped after 4 h 4 min in the timing audit; the drop sweep of release 1.3's layout
     - +16.4 (sign-off)
     - 0
     - +8.9 fast (sign-off)
     - 0
     - every own check and 21 sign-off checks passed (drc, lvs and slack among them), none failed; no verdict; sweep in the record
     - 54.8% placed, 56.9% routed, 128,087 cells from synthesis
   * - H6, record H6
     - the commit that lowers the state macros' clock taps, in a clone
     - release 1.3 through the whole flow and the grid ECO with the taps lowered; drop sweep at 14 of the 16 phases; release 1.2 rebuilt bit for bit
     - +8.0 (flow's timing)
     - 0
     - +22.4 slow, +9.7 fast (flow's timing)
     - 0
     - 0 router violations; drop at most 2.66% (VDD) and 2.93% (VSS) over those phases
     - 58% (flow's report), 25,867 um2 of cells
   * - H7, record H7
     - e29323f to 3001768
     - release 1.3 with twelve credits, trial layouts at eight threads, then the whole flow and the grid ECO with the east region widened; sign-off slack and electrical checks; drop sweep of 12 of 16 phases, at most 2.66% (VDD) and 2.94% (VSS)
     - +14.6 (flow's timing); +22.8 (sign-off)
     - 0
     - +24.3 slow, +7.1 fast (flow's timing); +9.2 (sign-off)
     - 0
     - 0 router violations
     - 62% (flow's report), 27,665 um2 of cells
   * - H8, record H8
     - 6f13e6d and 949fbb0 (bench); H7's layout (3001768)
     - the last four drop phases; every sign-off check but the timing audit, in two runs with ``--record``; the audit started and stopped after its pace was measured; own checks; all 26 own mutants, and five bench phases for the survivors
     - +22.8 (sign-off)
     - 0
     - +23.6 slow, +9.2 fast (sign-off)
     - 0
     - 0 router violations, 0 DRC violations, LVS clean; drop 2.94% (VSS) at the worst of 16 phases; gatesim fails on the burst-credit phase at seed 2; views-check fails by 0.32 ps
     - 62.0% (sign-off placement), 22,952 um2 of cells
   * - H9, record H9
     - e266f50 (bench), 3319a50 (RTL), c8ff7ab and 262387c
     - release 1.3 with the pass-over count mended (design review, row 61), through the whole flow and the grid ECO; every sign-off check but the timing audit, in three runs with ``--record``; the sign-off's early run on the final DEF; own checks; the six own mutants on the pass-over count; the after-release probe; why the audit is slow
     - +4.7 (flow's timing); +11.5 (sign-off)
     - 0
     - +22.6 slow, +10.0 fast (flow's timing); +22.2 slow, +9.0 fast (sign-off)
     - 0
     - 0 router violations, 0 DRC violations, LVS clean; gatesim fails on the burst-credit phase (row 60); views-check passes
     - 63.0% (sign-off placement), 23,380 um2 of cells
   * - H10, record H11
     - fa4d92c
     - release 1.3 with the cap on the hot links' entries and the pass-over mask also for one free link beside two hot ones, through the whole flow and the grid ECO; the sign-off's layout and bench checks in two runs; own checks; not kept (free links late and deferred during holds on bench seed 14)
     - +8.6 (flow's timing); +17.8 (sign-off)
     - 0
     - +21.8 slow, +10.4 fast (flow's timing); +9.8 fast (sign-off)
     - 0
     - 0 router violations, 0 DRC violations, LVS clean; own equivalence undecided at 300 s
     - 24,130.6 um2 of cells at synthesis
   * - H11, record H11
     - e1c9b73 (RTL and bench), 14bdff9 (equivalence budget)
     - release 1.3 with the cap on the hot links' entries (design review, row 63), through the whole flow and the grid ECO; the sign-off's layout and bench checks in two runs with ``--record``; own checks; five own mutants
     - +1.1 (flow's timing); +15.8 (sign-off)
     - 0
     - +20.0 slow, +8.7 fast (flow's timing); +21.6 slow, +8.3 fast (sign-off)
     - 0
     - 0 router violations, 0 DRC violations, LVS clean; gatesim, power and ir not ended; views-check fails (row 58); bench-seeds 111 of 120 (row 60)
     - 62.9% (sign-off placement), 23,566 um2 of cells
   * - D1, record D1
     - cd3fad0's GDS (``make grid``); scripts at the commit of record D1
     - 108 seeded runs of the sign-off's ``drc`` check alone: 93 seeds in order, then 15 seeds kept by ``make drc-screen`` out of 157 started (the kit's deck on the 16 windows left after the 93 ran first as a stand-in)
     - as R10
     - 0
     - as R10
     - 0
     - all 494 windows judged by the sign-off, all clean; the earlier stand-in passed the 16, one control window off by one stock marker
     - as R10

The base configuration, ``signoff/ackagg.toml``, last ran whole as R9; R10
ran the grid ECO's configuration, ``signoff/ackagg_grid.toml``.

.. list-table:: Bench and mutant runs of the sign-off command
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - B1
     - 78561e7
     - lock, design, bench, coverage, mutants
     - bench 16 of 16, records_per_cycle 8.0, ack_latency_max_cycles 12,
       pass-through 2 and 2; coverage 98.5% of lines and 95.6% of branches;
       mutants 24 of 30 (26 needed) and 16 of 20 in control logic
   * - B2
     - the commit that adds the tests for the survivors
     - lock, design, bench, coverage, mutants
     - bench 16 of 16 with the same figures; coverage passes; mutants 27 of
       30 and 19 of 20 in control logic. Survivors: two bits of the M2 run's
       prefix AND in bank 4, bit 1 of the M1 threshold range in bank 3, and
       the sweep flag of the cancel rule in bank 5, which only a same-row op
       at distance 1 would show, and the arbiters never send one
   * - E1, record E1
     - the commit that fixes the sweep pointer
     - lock, design, bench, coverage, mutants; 20 seeds of six runs
     - bench 16 of 16 with the same figures; every seed of expiry within the
       derived bound (least margin 1 cycle); coverage 98.5% and 95.6%;
       mutants 29 of 30 and 19 of 20, the two survivors argued unreachable
       in the review table

.. list-table:: Model checker runs
   :header-rows: 1

   * - Run
     - Commit
     - Models
     - Result
   * - M1, record M1
     - the commit that brings the bank pipeline model up to the sweep pointer fix
     - pair protocol, bank pipeline at three rows
     - no error in either (961,664 and 23,765,729 states); the old cancel
       rule fails the row-wait check
