H9: release 1.3 with the pass-over count mended, laid out again and signed off but for the timing audit
========================================================================================================

Release 1.3's pass-over count left out the link of every granted offer, even
where the link kept another entry. This record covers the mend (commits
e266f50 for the bench and 3319a50 for the RTL), the new layout, its
sign-off checks, own checks and mutants, and what the timing audit's pace
comes from, on one machine (15 cores, 47 GB).

.. image:: routed_h9.png
   :alt: Release 1.3's routed layout of run H9

The picture is ``make images`` of this run's final database, scaled to
1,000 pixels wide (``convert -resize 1000x``), with the sixteen register
files along the north edge.

The case
--------

Every bank sends one record in four (twelve banks) or one in five (eight
banks) to a hot link. Banks 0 and 1 share another link in the first half of
each 64-cycle period and send the second half to a link each of their own,
and the other banks use links of their own. Bank 0's buffer then holds
entries for the hot link, the shared link and its own link. When both its
offers were granted, the count of links that would still hold an entry left
both links out although both kept entries, so the mask dropped for a cycle.
The next two offers went to the older heads for the hot and the shared link,
both lost, and the own link's entry waited a cycle. The lag held the bank's
credits for that link longer, its count reached ``LINK_CAP`` at six
acknowledgments in seven, and the next one was deferred (design review,
row 61).

A granted offer's link now leaves the count only when the offer takes its
last entry and the push is for another link. The buffer's head bits tell
which links hold another entry: an entry that is not its link's head has an
older one beside it. Two phases at the end of ``test=backpressure`` run the
case with one record in four and one in five (seed 1):

===========  ============  =================================  ==================
Banks        Hot records   Commit 4061fd3 (before)            Commit 3319a50
===========  ============  =================================  ==================
8            one in four   4,032, up to 13 cycles, none       exactly 12 cycles
                           deferred
8            one in five   4,301, 12 up to 15 cycles,         exactly 12 cycles
                           16 deferred
12           one in four   6,336, 9 up to 15 cycles,          exactly 12 cycles
                           9 deferred
12           one in five   not run                            exactly 12 cycles
===========  ============  =================================  ==================

At eight banks, runs of the earlier RTL with the hot records' phase a
varied, 12 periods each, found the one-in-five load failing at every a
(3 to 12 late, 10 to 16 deferred) and one in three late only (10 to 12 of
3,584 at 14 cycles), so the bench takes one in five for eight banks. At
twelve banks both phases pass on the new RTL, and the east phases
(``+east_only``) fail there only on design review row 53, as before.

The other figures of ``test=backpressure`` at seed 1 moved little. The
burst-credit phase, which the design review's row 57 lists, now takes up to
26 cycles for a free-link acknowledgment (22 before), with none deferred.

Layout
------

A first version counted a link's second entry with a chain over the twelve
slots. Both versions ran ``make hot-full`` at eight threads:

===========================  ========  =========  ==========  ===========  ===========
RTL                          Cells     Area um2   Estimate    Global       Final
                             (synth.)  (synth.)   slack, ps   route, ps    setup, ps
===========================  ========  =========  ==========  ===========  ===========
run H7 (before the mend)     142,934   23,454.0   17          +5.6         +14.6
chain over the slots         147,901   23,910.2   17          -24.1        +1.7
head bits (committed)        145,371   23,767.6   22          -5.1         +4.7
===========================  ========  =========  ==========  ===========  ===========

The chain version's worst paths at global route ran through the ingress and
the bank arbiters, as in run H7's trials, and its synthesis ended on the
pass-over register; the head-bit version's ends on the east buffer's head
bits, as before the mend. The committed flow (grid DEF sha256 49fb81b0) gave
+4.7 ps setup and +22.6 ps hold at SS, +10.0 ps hold at FF, 63% of the core
in cells, and ran twice to the same DEF.

The timing audit's pace
-----------------------

Record H8 measured a search of the audit at about 5 s with parasitics and
under 2 s without. Probes in our own timing sessions (single-threaded, the
func SDC at SS, the sign-off's database and parasitics of run H7, and
release 1.2's grid database extracted the same way; the probe scripts are
not part of the project) found the cause:

===========================================  ===========  =======  ============  ==========
Database                                     Clock infos  Tags     Stored paths  One search
===========================================  ===========  =======  ============  ==========
release 1.3, no parasitics                   9,350        33,512   15.95 M       1.1-1.8 s
release 1.3, sign-off's parasitics           45,836       97,128   61.05 M       5.0-7.2 s
release 1.3, placement's wire estimate       45,836       not      not counted   7.9 s
                                                          counted
release 1.2, no parasitics                   8,390        30,632   12.30 M       1.9 s
release 1.2, extracted                       40,602       86,660   36.26 M       3.9-4.5 s
===========================================  ===========  =======  ============  ==========

The timer runs on-chip variation with clock reconvergence pessimism
removal. Without wire delay on the clock nets, it keys each launch's clock
state to the leaf buffer that drives its register (2,337 such pins); with
any wire delay, to the register's own clock pin (22,915 pins, two states
each). With the 5% derates on a clock tree of about 314 ps of insertion,
arrivals from different launch registers within about 30 ps of each other
are all kept, so about four times as many paths are stored, and each search
from one input walks all of them (a profile of six searches shows the same
functions with and without parasitics, in proportion to the stored paths).
Release 1.2's layout behaves the same way, so nothing in release 1.3's
layout, clock taps or constraints causes it; release 1.3 stores 1.7 times
the paths of release 1.2 and searches about 1.5 times slower. Of the
variants tried, a clock derate of 1.0 with the data derate kept gave 1.6 s a
search, but it drops the 5% variation on the clock tree that the
specification's timing target includes, so it was not taken. With CRPR off
a search took 0.33 s and found the same ends on the two inputs tried; that
is a setting of the audit, not of the project.

The layout has 1,365 input ports. At about 5 s a search and two searches
an input, each mode's audit runs about four hours after its timing setup,
and the two modes run side by side, so a whole run of release 1.3 takes
about five hours.

Sign-off checks
---------------

The layout's checks ran in one ``--only`` run with ``--record``, started at
02:11 beside the own checks and the bench builds, so it took 93 minutes
where run H8's took 61:

.. code-block:: text

   signoff run signoff/ackagg_hot.toml --only lock,frozen,size,structure,crossings,
     placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
     electrical,equiv,rtl,rebuilt,levels --record -j 6 --out build/signoff/ackagg

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  placement    4 of 4 items passed, 276 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  equiv        6 of 6 items passed, 803 s
   PASS  frozen       7 of 7 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1673 s
   PASS  rtl          7 of 7 items passed, 1891 s
           note: not a full proof: 1 of 72212 compare points rest on 20000
             random cycles (u_ingress.ev_merges[1])
   PASS  drc          3 of 3 items passed, 3572 s
   PASS  macros       7 of 7 items passed, 3643 s
   PASS  electrical   13 of 13 items passed, 4494 s
   PASS  parasitics   3 of 3 items passed, 4504 s
   PASS  slack        36 of 36 items passed, 4512 s
   PASS  corners      11 of 11 items passed, 4514 s
   PASS  crossings    2 of 2 items passed, 4548 s
   PASS  routing      6 of 6 items passed, 5562 s
   SIGNOFF PARTIAL ackagg_hot (not signed off): 17 passed; not applicable: antenna,
     rebuilt, levels, record; not run: design, bench, coverage, mutants, gatesim,
     power, ir, clocks, sdc, constrained, exceptions, goals, faults

Its figures: setup slack +11.5 ps (func, SS), hold +22.2 ps (SS) and
+9.0 ps (FF), shift setup +4.50 ns; 145,355 cells from synthesis, 171,515
placed cells of 23,380 um2, 63.0% of the core; 1,664 mm of wire, no router
violation, no DRC violation (60,619 stock markers in 17 rules that stock
blocks break too). Run H8 read +22.8 ps setup on run H7's layout; the mend's
east-side logic and the 2,437 more cells cost 11.3 ps of it.

The checks that read the bench ran in a second run, started at 03:21 beside
the first, and the gate-level, power and drop checks in a third, once the
first had ended:

.. code-block:: text

   signoff run signoff/ackagg_hot.toml --only design,bench,coverage,mutants,goals
     --record -j 3 --out build/signoff/ackagg2

   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 2240 s
   PASS  coverage     3 of 3 items passed, 2282 s
   PASS  mutants      2 of 2 items passed, 3187 s
   ERROR goals        28 of 30 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
           error ir_drop_pct: this run measured no figure ir_drop_pct

Coverage 98.8% of lines and 96.4% of branches, mutants 96.7% and 75% in
control logic. Every goal whose figure the run measured passed, the four new
goals on the own-beside-hot phases among them; the die area and the drop
are measured by the other two runs, within their bounds (45,675 um2, and
the drop below).

Own checks
----------

The own checks of ``make signoff`` ran by hand with release 1.3's
settings, each as ``make`` of its own, beside the sign-off's runs:

======================  ======  ==================================================
Check                   Result  Figures
======================  ======  ==================================================
check-floorplan         pass    61% placed, 65% routed bounds; 8 chains
check-targets           pass    62.5% of the core routed, SLVT 21.6% of cells;
                                port registers -12.5 ps (clk, SS), +9.2 ps (FF)
check-targets-bad       pass    fails on its bad copies
hot-pins-check          pass    ``eco/hot_pins.def`` holds release 1.2's pins
scan-shift (+bad)       pass    6,236 cycles through 8 chains, 22,893 flops
reset-x, -rtl, -bad     pass    control outputs known from cycle 17
views-check (+bad)      pass    every arc of the four views within the band;
                                the shift-mode arc of design review row 58 too
hold-classes (+bad)     pass    5,353 delay cells
equivalence (+bad)      pass    placed netlist equal to the RTL; the bad one not
bus-plan (+bad)         pass    ``doc/bus_plan.rst`` from this layout
bus-plan-check (+bad)   pass    every length and position within 0.002 um
bench-seeds             FAIL    113 of 120: seeds 3, 5, 11, 12, 13, 16 and 20 of
                                ``test=backpressure`` defer 1 of 105 in the
                                burst-credit phase (design review, row 60)
======================  ======  ==================================================

``bench-seeds`` ran on a bench built from a copy of the committed sources,
as in record H8; ``bench-seeds-bad`` was not run. ``make ci-flow`` passed
(the flow through placement, the floorplan check, equivalence and the early
sign-off on the placed DEF).

The sign-off's early run on the final DEF
(``signoff run signoff/ackagg_hot.toml --early
build/hot/full/ackagg/grid/ackagg.def``) passed ``sdc`` (21 items),
``constrained`` (19) and ``exceptions`` (3) in 12 minutes: 97,096 timed
endpoints, two exceptions, no excepted endpoint. It reads no parasitics and
does not run ``clocks``, so it stands in for the timing audit and is no
sign-off.

Mutants
-------

The own mutants whose patch the mend touched, the two new ones and the two
survivors of record H8 went through the six runs of ``make hot-mutants``
(``test=backpressure`` seed 1, ``test=hazard`` seeds 1 to 4,
``test=reset_axi`` seed 1) on the committed RTL and bench, each built by
hand as that target builds it:

============================  ========  ==============================================
Mutant                        Outcome   First failure
============================  ========  ==============================================
``twice_ignored`` (new)       caught    own beside hot 5: 12 late, 16 deferred of 4,301
``refill_ignored`` (new)      caught    own beside hot 5: 10 deferred of 4,301
``taken_ready_inverted``      caught    pass-over: a hot record after 610 cycles
``pass_over_counts_entries``  caught    shared busy link: a hot record after 365 cycles
``hidden_from_hot``           survived
``hot_full_low``              survived
============================  ========  ==============================================

``twice_ignored`` is the RTL before the mend with the push's refill kept,
and ``refill_ignored`` drops only the refill term, so each half of the mend
has a phase that fails without it. The other 22 own mutants were last run in
record H8, on the RTL before the mend; with them 26 of 28 are caught. Two
mutant builds were ended by the kernel for memory and built again. The
sign-off's own mutant check passed on this RTL (96.7%, 75% in control
logic).

.. code-block:: text

   signoff run signoff/ackagg_hot.toml --only gatesim,power,ir --record -j 3
     --out build/signoff/ackagg3

   PASS  power        4 of 4 items passed, 3726 s
   OPEN  gatesim      22 of 24 items passed, 3825 s
           fail synth/test=backpressure: fails from seed3: BENCH FAIL [backpressure]
             cycle 85367: burst credit phase: 1 of 105 acks of bank 3 for free
             links deferred
           fail final/test=backpressure: fails from seed3: (the same)
   PASS  ir           2 of 2 items passed, 4692 s

Power at the workload 150.3 mW (93.5 mW in the register files), drop 2.66%
(VDD) and 2.94% (VSS) at the feed points of phase (25, 25) um. The
gate-level miss is design review row 60 on both netlists at the simulator's
seed 3, as on run H7's layout, and the row in ``signoff/pending`` covers it.

Around the release of held links
--------------------------------

``make hot-release-probe`` (commit 262387c) held one to four links, at
random or adjacent, for 300 to 600 cycles in 16 turns under the rotating
load (bank b's record in cycle c for link (b + c + k) mod 16, none when
(c + b) mod 7 = 0), with every link free for 200 cycles after each release,
on seeds 1 to 12 at eight and at twelve banks. Every run passed, and every
traced record was acknowledged. The table's lines, per bank count:

.. code-block:: text

   == 8 banks: 12 of 12 runs BENCH PASS
     released links after the release   40438 records, 119 late, 8 deferred,
       latency up to 44, last miss at 46
     free links after the release       220388 records, 14 late, 0 deferred,
       latency up to 14, last miss at 13
     free links during the hold         489700 records, 696 late, 0 deferred,
       latency up to 18
   == 12 banks: 12 of 12 runs BENCH PASS
     released links after the release   57836 records, 190 late, 33 deferred,
       latency up to 60, last miss at 47
     free links after the release       333581 records, 51 late, 0 deferred,
       latency up to 16, last miss at 8
     free links during the hold         755722 records, 1212 late, 0 deferred,
       latency up to 21
     8 banks: 444 shown groups with a late free-link record during a hold,
       taken 1 to 10 cycles before the release
     12 banks: 639 shown groups with a late free-link record during a hold,
       taken 1 to 10 cycles before the release
   PASS release probe: every run ended in BENCH PASS

"Last miss at" is the distance from the release, in cycles, of the last
record that was late (over 13 cycles) or deferred. The late free-link
records during holds were all taken in the last 10 cycles before a
release, so their acknowledgments met the released links' entries; none
was earlier in a hold. The specification's section Overloaded link and the
interface's back-pressure table now give these bounds. The same probe on
the RTL before the mend gave the same figures at eight banks (a build by
hand, not kept).

The probe also showed that at twelve banks the full ``test=backpressure``
failed in its first phase, with acknowledgments said to cover sequences not
received. The design was right; the bench's record of taken sequences was
corrupted by the simulator on an array whose size is not a power of two
(commit c8ff7ab, design review row 62). The probe's figures were the same
before and after that fix.

Not run, and what stays open
----------------------------

- No whole or release run: the timing audit (``sdc``, ``constrained``,
  ``exceptions``, ``clocks`` with parasitics) was not run on this layout, for
  the pace above. The early run on the final DEF stands in for three of the
  four checks, without parasitics; ``clocks`` did not run on this layout.
  ``runs/signoff.csv`` keeps run H5's three audit figures.
- ``gatesim`` misses on design review row 60 (listed in
  ``signoff/pending``), and ``bench-seeds`` fails on the same phase on 7 of
  20 seeds; the mend did not change it. ``bench-seeds-bad`` was not run.
- Own mutants ``hidden_from_hot`` and ``hot_full_low`` survive, as in record
  H8; 22 own mutants were not run again on this RTL.
- Design review rows 52, 53, 56 and 57 stand. At twelve banks the hot-link
  phases of the bench are not defined (row 62), so ``test=backpressure``
  there is run with ``+east_only`` or ``+rotating_only``.

The drop sweep
--------------

The sign-off's ir check read 2.66% (VDD) and 2.94% (VSS) at the feed
points, which stand at phase (25, 25) um, the worst of run H7's sixteen
phases. A first start of the three other phases at dy = 25 um was ended
when the disk filled up, with no figure, and a second start was stopped
after 47 minutes, still without figures, to land this record. The other
twelve phases were not run on this layout, so the drop at its worst phase
is not known and ``make bump-sites-check`` was not run.
