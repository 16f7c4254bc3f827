H7: twelve credits, a third entry for a hot link, and release 1.3 laid out again
================================================================================

Two cases of release 1.3 deferred or slowed acknowledgments that the
interface promises: a link that three banks load carried only 0.73
acknowledgments a cycle, and a burst of records to a link whose hot mark was
still clear took the credits that the other links needed. This record covers
the mend, the layouts that it took to close the east end, the bench and
mutant runs, a probe of the time after a release of held links, and the drop
sweep of the new layout, at commits e29323f to 3001768 on one machine
(15 cores, 47 GB).

Causes
------

Three banks sending every record to link 6, each to 24 pairs in turn, made
the link hot, and each bank then kept one entry for it and a second for the
pair that held the bank's turn. That pair got its next record 24 cycles
later, mostly after the link had cooled, so the second entry stood unused. A
count in a side build of bank 0 over the phase: the turn was taken 103 times
and ended each time by the link cooling, never by its pair being served.

When every bank received three records in a row for link 3 while its mark was
clear, each bank emitted three entries before the mark reached it, about six
cycles after the first. The link carries one a cycle, so its 24 entries held
three of each bank's eight credits for up to 24 cycles, and a bank sending
six in seven to its own link had five. Longer runs of records leave up to
LINK_CAP = 6 entries of a bank waiting, so a bank needs LINK_CAP plus six
credits.

Mend
----

Each east buffer has twelve slots and each bank twelve credits. A hot link
takes up to three entries of a bank (STOP_CAP = 3), one for any
acknowledgment and two for deferred pairs, and the turn reserves only the
third. Side builds with deeper buffers first: ten slots removed the
deferrals of three-record bursts and left 90 and 261 of bursts of five and
eight records; twelve removed all three.

The offer logic over twelve slots missed the clock by far, so the buffer now
keeps a head bit for each slot, set while the slot holds the oldest entry of
its link. Only heads are offered: the first offer is the head with space that
has no older head with space, the second the one with exactly one. The head
bits after each edge are prepared from the offers for each pair of grants,
which arrive late and select. Each buffer also sends the link arbiters one
request bit per link in place of the offered links' numbers. A checker in a
side build compared the offers and head bits with the earlier comparison
logic in every cycle of the twelve runs, 8 banks, and of the rotating and
east phases at 12 banks: no difference, and every output line of the runs
was identical.

Bench
-----

Two phases at the end of ``test=backpressure``: banks 0 to 2, and then 0 to
3, send every record to link 6, and bursts of three records of every bank to
link 3 alternate with streams to the banks' own links (one cycle in seven
left out), 52 periods of 80 cycles.

=============================================  =============  ==========
Figure, seed 1                                 Earlier RTL    This RTL
=============================================  =============  ==========
hot_link_three_banks_hot_acks_per_cycle        0.734          0.830
hot_link_four_banks_hot_acks_per_cycle         0.831          0.967
hot_link_burst_other_deferred                  318 of 27,712  0
hot_link_burst_other_latency_max               15             12
held_turns_hold4_free_deferred_pct             10.67          0.000
held_turns_hold4_free_latency_max              623            14
held_turns_hold3_free_latency_max              12             14
hot_link_random_other_deferred_pct             0.284          0.151
hot_link_staggered_random_other_latency_max    161            12
random_link_acks_per_cycle                     7.428          7.617
=============================================  =============  ==========

The earlier column is the record of run H5 and, for the new phases, the
earlier RTL with the new bench. All twelve runs pass on seed 1, and ``make
hot-seeds`` passed 120 of 120 runs. At twelve banks the rotating and east
phases fail as before on rows 52 and 53 only; at seven banks the aligned
phase fails on its bound of 0.95 with 0.875, as it did on the earlier RTL
(design review, row 56). ``signoff/ackagg_hot.toml`` holds the three-bank
rate to 0.8 and the burst to no deferral and 13 cycles.

After a release
---------------

A probe outside the twelve runs held one to four random links for 300 to
600 cycles in 16 turns, with every link free for 60 cycles in between, under
the rotating load (bank b's record in cycle c for link (b + c + k) mod 16,
none when (c + b) mod 7 = 0), and grouped the records by their distance from
the last release, leaving out those on a link held next. Records taken 21 to
48 cycles after a release:

=====  ====  ======================  =========================================
Banks  Runs  Every ack within 13     Worst of the others
=====  ====  ======================  =========================================
8      12    11                      8 late, 1 deferred of 2,580, up to 60
                                     cycles (seed 5)
12     12    4 (seeds 5, 8, 11, 12)  11 late, 14 deferred of 4,020 (seed 6);
                                     up to 165 cycles (seed 9)
=====  ====  ======================  =========================================

The specification's section Overloaded link gives these figures in place of
the earlier sentence that every acknowledgment is back at 12 cycles within
20 cycles of the last release.

Layouts
-------

Each row is ``make hot-full`` at eight threads from the floorplan, about
15 minutes; the slacks are the flow's, on the grid ECO's database.

==============================================================  =========  ==========
RTL and flow                                                    WNS, ps    TNS, ps
==============================================================  =========  ==========
twelve slots, comparison offers                                 -94.6      -106,351
and request bits                                                -109.5     -157,578
head bits (and request bits)                                    -8.6       -161
and the tool's high-effort setting                              -91.7 at   -138,244
                                                                routing
and the arbiter selecting with both pointer cases side by side  stopped:   east region
                                                                placement  at 107%
and the arbiter choosing each buffer's asking offer first       -24.7      -6,052
and one more buffer on the egress leaves ahead of the mean      -18.7      -1,321
head bits, one more buffer on the early egress leaves           -19.1      -510
head bits, east region with the southern band                   +14.6      0
==============================================================  =========  ==========

The runs between them differed by a few gates, yet the worst paths moved
between the east end, the bank arbiters and the ingress, which pointed past
the logic. The placement log had it: the east units took 6,480 of their
region's 6,574 um2, 98.6%, where release 1.3 before had 68.7%. The region
now also takes the band under the return stations from station B to the
east region, as the west region does up to station A: 9,419 um2, 69%
filled. The last row is the committed flow (commit 3001768), and ``make
hot-full`` in the project's own build gave the same grid DEF (sha256
d212d90b): +14.6 ps setup and +24.3 ps hold at SS, +7.1 ps hold at FF, 62%
of the core in cells. The high-effort setting and the extra egress buffer are
not kept.

Sign-off checks
---------------

``signoff run signoff/ackagg_hot.toml --only slack,electrical`` on the
committed layout passed both checks in 39 minutes: +22.8 ps setup and +9.2 ps
hold (``setup_slack_ns=0.022838 hold_slack_ns=0.009236``), 36 and 13 items.
``make ci-signoff`` (lock, design, bench, coverage, mutants) on the same
RTL passed all five in 24 minutes (bench 16 items, coverage 3, the sign-off's
mutants, with one surviving mutant noted in ``result_may_emit`` of bank 2).
``make ci-flow`` placed the RTL, passed the floorplan and scan check
(59.1% of the core at placement, against bounds of 61% placed and 65% routed
that release 1.3 now passes to the check, since release 1.2's outline carries
the larger netlist), proved the synthesized and placed netlists equivalent to
the RTL, and passed the early sign-off (97,094 timed endpoints, where run H5's
record holds 86,548). ``make check-targets`` under release 1.3's settings
passed on the routed design: 61.5% of the core, 23.2% of the cells SLVT, eight
chains of 2,861 and 2,862 flops, and the port registers within +22.4 ps (SS)
and +18.2 ps (FF) of the mean clock arrival.

Mutants
-------

Fourteen of the 26 own mutants ran on this RTL, each built with the bench by
hand and run on the six mutant runs of ``make hot-mutants`` (the target
itself was not run). Caught: ``arbiter_pointer_released``,
``axi_pin_dropped``, ``head_not_passed``, ``hot_hold_two``,
``push_head_kept_back``, ``second_grant_kept``, ``second_offer_dropped``,
``second_offer_same_link``. Survived: ``granted_link_kept``,
``hidden_from_hot``, ``hot_full_low``, ``no_credit_spare``, ``stop_cap_6``,
``turn_ignored``. A phase with six hot links and one record in five or seven
of bank 3 for free links, tried in a side build, left the design and both
credit mutants with no deferral. The other twelve were stopped unrun to leave
the memory to the drop sweep. The design review's section Mutants lists each
survivor.

Drop
----

The drop sweep of this layout ran phase by phase beside the checks above,
each phase a run of the sign-off's power and ir checks with the feed points
moved (``scripts/ir_sweep.py``). Twelve phases have figures:

=======  =======  =======  =======
dx, um   dy, um   VDD, %   VSS, %
=======  =======  =======  =======
0        0        2.09     2.31   
12.5     0        1.94     2.20   
0        12.5     2.24     2.49   
12.5     12.5     2.16     2.49   
25       12.5     2.12     2.59   
37.5     12.5     2.15     2.47   
0        25       2.41     2.82   
12.5     25       2.52     2.90   
25       25       2.66     2.94   
37.5     25       2.50     2.81   
0        37.5     2.13     2.32   
12.5     37.5     1.96     2.21   
=======  =======  =======  =======

Phases (25, 0) and (37.5, 0) ended without figures, their openroad killed
(exit -9) in the power check when memory ran out, and (25, 37.5) and
(37.5, 37.5) were not started. The worst points at (25, 25) are the register
files' own supply points, as in runs H6 and G10. ``signoff/ackagg_hot.bumps.toml``
was written with ``scripts/bump_sites.py --shift 25,25``, the worst phase so
far, so ``make bump-sites-check`` fails until the sweep is whole.

Not run
-------

- The whole sign-off and the release run. The timing audit alone takes about
  six hours on this layout (run H5).
- The record: ``runs/signoff.csv`` still holds run H5's bench figures, which
  the new phases and the changed rates no longer match within 2%.
