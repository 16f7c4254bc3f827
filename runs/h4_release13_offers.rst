H4: release 1.3 with two offers a buffer, implemented whole, and its sign-off
=============================================================================

Release 1.3 as signed off in H3 left three defects that simulation at the
ports found. With acknowledgments on link (b + c) mod 16 from bank b in cycle
c and link 5 held for four cycles, a buffer that lost one offer stayed one
entry behind for the rest of the load, since its bank pushed one entry a
cycle and it sent one. After the hold 22% of the acknowledgments took 14
cycles and 2.8% were deferred, in every window to the end. An aligned
overloaded link carried 0.25 a cycle and starved one pair of each bank. And
the AXI ready and valid outputs fell one edge after the first edge that
sampled ``axi_rst_n`` low. Each case is now a phase of the bench that fails on
H3's RTL (commit 17bf39a):

.. code-block:: text

   staggered hold phase: 5163 of 23200 records from cycle 1100 acknowledged
     after more than 13 cycles and 637 deferred, up to 101
   staggered phase: a record on another link acknowledged after 102 cycles
   held turns phase: 280 of 4040 free-link records more than 20 cycles after
     every release acknowledged after more than 13 cycles and 12 deferred
   aligned phase: 8 of 16 pairs on link 3 get less than a third of their
     bank's acks on it in 2000 cycles (pair 152 of bank 0: 0 of 62)
   axi_rst_n with a write response waiting: s_axi_awready s_axi_wready
     s_axi_arready s_axi_bvalid not low after edge 1 of the pin sampled low

The fix
-------

Each east buffer offers two entries a cycle, the oldest whose link has space
and the oldest after it for another link, and the link arbiters take either.
Two credits a cycle return to the bank. Entries no longer move: a push takes
the lowest free slot and an age matrix keeps the order. The pass-over mask
is a register, set while the buffer holds entries for two other links. A
bank keeps one turn for a hot link's second entry. The AXI slave also gates
its outputs with its own register of the pin. The specification's sections
East buffers and link arbitration, Per-link cap and Overloaded link describe
the rules, and design review rows 45 to 52 the findings, among them those of
a review of the two-offer plan with a cycle model of the east side.

Closing the east end
--------------------

The second offer lengthens the east end's one-cycle path (space bits,
offers, link arbiters, grants, the buffers' state), and the outline, pins and
M8 to M9 stay release 1.2's. Each version below was implemented whole with
``make hot-full`` at eight threads and judged by the flow's own timing after
its ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Version
     - Setup, SS
     - Hold, FF
     - Placed utilization
   * - H3's RTL, one offer (record H3)
     - +26.9 ps
     - +10.0 ps
     - 54% routed
   * - two offers, entries shifting down, clock gates enabled by the grants
     - +0.5 ps
     - +0.2 ps
     - 57.1%, over the 55% of the floorplan check
   * - entries in slots with an age matrix, written only by a push
     - +2.6 ps
     - +9.4 ps
     - 54.7%
   * - hot marks and the pass-over mask as registers of their own
     - +18.0 ps
     - +7.5 ps
     -
   * - mask set by two ready links, counted after the grants
     - -21.5 ps
     - +10.1 ps
     - 54.6%
   * - the link count prepared before the grants
     - +7.2 ps
     - +9.3 ps
     -
   * - with the bank's turn
     - -21.6 ps
     - +9.5 ps
     -
   * - with a copy of the space bits in each bank (H4)
     - +7.6 ps
     - +9.3 ps
     - 54.8%

The clock gates of shifting entries ended the longest path, since the grants
decided which entries moved. With slots, an entry's register is written only
by a push, whose slot is known from the valid bits. A link count taken after
the grants put a 16-bit subtract chain behind the offers, and was replaced by
a count prepared from the entries and one lookup per offer. The version with
the turn missed by 21.6 ps on paths from the egress skid bits, which fed the
offers of all eight buffers and took about 40 ps of fanout buffering before
the first offer gate, as the ECO stage's path report shows:

.. code-block:: text

   g_link[9].u_egress.skid_valid[1]$_SDFF_PP0_/QN   fanout 2
   rebuffer39602/Y                                  fanout 7
   rebuffer40968/Y                                  fanout 2
   _15491_/Y (AND2x4)                               fanout 3
   g_bank[3].u_east_buffer._2094_/Y ...             the first offer gate

Each bank now reads its own copy of the space bits, a register loaded with
the skid bits' next value. The turn itself does not lie on these paths; the
swing between versions shows how little margin the east end has, and the
sign-off's timing below is the measure.

.. image:: routed_h4.png
   :alt: Release 1.3's routed layout, run H4

The picture is ``make images`` of H4's layout, scaled to 1,000 pixels wide.

The own checks and the sign-off
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree at commit
f554c48, with the RTL and bench of that commit, on the layout that ``make
hot-full`` built at eight threads (grid DEF sha256 bfc6d73b). Every own check
passed: ``check-floorplan``, ``check-targets`` and its bad twin,
``hot-pins-check``, ``scan-shift`` (5,824 cycles through eight chains of 2,655
and 2,656 flops) and its bad twin, ``reset-x``, ``reset-x-rtl`` and
``reset-x-bad``, ``views-check`` and its bad twin, ``hold-classes`` (4,729
hold buffers) and its bad twin, ``bench-seeds`` (120 of 120, with
``test=backpressure`` on 20 seeds) and its bad twin, ``equivalence`` and its
bad twin, and, once the sign-off had timed the design, ``bus-plan``,
``bus-plan-check`` and their bad twins. ``check-targets`` reads 56.9% routed
utilization, 25.1% SLVT cells and port-register skew within +13.8 ps.

These checks of the sign-off had passed when this record was written:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  mutants      2 of 2 items passed

The slack check's worst setup path at SS has +16.4 ps, hold +20.9 ps at SS
and +8.9 ps at FF; shift mode has +4.49 ns setup. The power check gives
148 mW and the drop on VDD at release 1.2's worst bump phase (25, 25) is
2.71%. The timing audit (exceptions, constrained, clocks, sdc) and the ir,
routing, goals and record checks were still running when this record was
written, so the run has no verdict here.

Not run
-------

The 16-phase drop sweep of this layout, which ``make signoff`` starts once
the sign-off has ended, had not run, so release 1.3's feed points
(``signoff/ackagg_hot.bumps.toml``) stay at release 1.2's worst phase. No
seeded DRC runs beyond the sign-off's own draw, and no release run.
