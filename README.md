# Sarawak-ACKAGG

Sarawak-ACKAGG is one slice of a 64-port switch's end-to-end acknowledgment
aggregator. It takes acknowledgment records from the 16 ingress links of its
quadrant, merges them per source-destination pair into cumulative
acknowledgments held in eight pair banks of two SRAM macros each, and sends
them upstream on 16 egress links. A 577-bit flit bus passes straight through
in exactly two cycles. The block is hardened flat in ASAP7 at 1.0625 GHz
(941 ps) at the slow corner.

![Routed design, runs R8 to R10](runs/routed.png)

The design is **signed off**. Release 1.2 is commit cd3fad0, tagged `v1.2`:
release 1.1's routed database with a grid ECO that gives every rail row of
the macro band its M8 bar (M8 and V8 only), so that the static drop stays
under 3% at any phase of the chip's bump array. A clean clone built it with
`make signoff` and the sign-off's release bars as run R10
(`runs/r10_release.rst`), which ran the ECO's configuration
(`signoff/ackagg_grid.toml`) whole and ended in SIGNOFF PASS: 30 items
passed, the timing audit, every corner and mode, the frozen layers, the drop
at the worst bump phase, DRC and LVS included. Every own check passed on the
same build, the bus plan's agreement check among them. R10 ran with an empty
pending list, and the list is empty again: for a while it held one row of
the project's own, the DRC windows that no seeded run had drawn, until the
runs of record D1 judged them all (below). The released design's own configuration (`signoff/ackagg.toml`) last
ran whole as R9, release 1.1 (commit 2a9f81e, `runs/r9_release.rst`), which
passes the drop only with a bump row over the band. The sweep of record G10
(`runs/g10_grid_eco.rst`) reads the drop at 16 phases of the array: R9's
layout reaches 3.40% (VDD) and 3.82% (VSS), the ECO's at most 2.90% and
2.93%. A whole `make signoff` took 2 h 18 min and 21.4 GB of memory, so only one runs
at a time on a 47 GB machine.

**Release 1.3** is in progress: the fix for an overloaded egress link
(design review, row 29), where one upstream port asked for more
acknowledgments than its link carries left the other links' acknowledgments
deferred for thousands of cycles. The fix and its bench phases are patches
(`eco/hot_link_rtl.patch`, `eco/hot_link_tb.patch`) that make applies to
copies of `rtl/` and `tb/`, so release 1.2's sources and databases stay as
they are (final DEF sha256 3481b558, grid DEF 0bc272bd, both rebuilt
unchanged in this work). A link on which three east buffers meet, or whose
skid is full, is hot for seven cycles; a bank keeps one entry for a hot link
(two for a pair already deferred) and never its last credit, a held link
takes no new entries, each east buffer sends its entries for other links
ahead of a hot link's, and the link arbiters are round-robin as specified
(release 1.2's granted the lowest buffer). The specification's section
Overloaded link derives the rates. The hot-link phases fail on release 1.2's
RTL (run H1) and pass on the fix on every seed.

The fix was first built as a functional ECO on release 1.2's routed
database (`make hot-diff hot-eco`, record H2): the patch is found by
simulation and proved equivalent to the fixed synthesis, and placed, routed
and repaired with every other cell locked. Both designs of the fix missed the
clock at the east end by far (-251.8 and -311.5 ps), because the new logic
sits on the east end's worst path and the frozen cells around it cannot be
resized. Release 1.3 is therefore the fallback: the fixed RTL implemented
whole with the frozen flow and the grid ECO (`make hot-full`), with release
1.2's pins, outline and M8 to M9 kept, which `signoff/ackagg_hot.toml`
checks under `[frozen]`. Its sign-off (run H3, `runs/h3_release13_full.rst`,
not a release run) passed every check of the design and layout, 29 in all,
timing audit and drop included: +31.3 ps setup at SS, +9.3 ps hold at FF,
2.97% drop at the worst bump phase. It failed only `record`, because the fix
moves the cell count by 4.1% and adds the hot-link figures; those are now
recorded in `runs/signoff.csv`. Release 1.3 is **not signed off** yet: its
clean-clone `make signoff` with the release bars has not run, and it is not
tagged.

Still open, and listed under Open items in the integration notes: one
finding of the design review (one offer per east buffer each cycle, row 28,
now 5.9 acknowledgments a cycle with random links against 6.3), and the case
of review row 39, where every bank's hot records fall in the same cycles and
the hot link carries 0.25 a cycle. The sign-off's mutant draw on release
1.3's RTL leaves one survivor in the fix's logic (the push term of bank 7's
pass-over flag inverted), which still needs a better test, and the drop at
the worst bump phase has 0.03 points of margin on release 1.3's layout.
Every timing and power figure that touches
the register file rests on its typical-only view and Liberty power and is an
estimate, and the register file has no layout, so DRC and LVS read it as its
LEF pins. The sign-off's DRC check has judged every one of the die's 494
windows of release 1.2's GDS, over 108 seeded runs with no judged marker
(record D1, `runs/d1_drc_windows.rst`); release 1.3's GDS has had one seeded
run so far. Its draw favours windows with more signal wires,
so 93 seeds in order reached 478 windows, and 15 seeds chosen by
`make drc-screen` (which stops a run whose clips hold no window still
unjudged) reached the last 16. The stand-in that ran the kit's deck on those
16 before then (`make drc-rest`) is no longer needed; its miss stays listed:
one of its four control windows differs from the sign-off by one stock
M8.S.8 marker, since that rule's markers are polygons cut by the clip's
edge. The deck run outside the sign-off on the ECO's
M8, V8 and M9 over the whole die found only rules that the sign-off leaves to
stock blocks. The drop at the worst phase has 0.07 points of margin in
release 1.2.

**RTL freeze** was declared at commit d8a2c3c. The RTL then stayed unchanged
from commit e43733c until the expiry fix of record E1 (`runs/e1_expiry.rst`):
a sweep cancelled by a record for its row now moves the pointer past the row,
and records test expiry as sweeps do, because `test=expiry` failed on seeds 6
and 29 and a row busy every third slot stopped every sweep of its bank. Any
further RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. Release 1.3's change, for review row 29, is a patch in
`eco/` with its failing run H1, and `rtl/` stays release 1.2's.

**Outline**, fixed at freeze from the frozen scan netlist at 48% and 3:1:
die 370.17 x 123.39 um, 45,675 um2 (core 368.01 x 121.23 um, 44,614 um2; the
scan netlist fills 47.9% of it).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Records per cycle | at least 8.0 | 8.000 | R10, sign-off bench | cd3fad0 |
| Ingress record to acknowledgment | at most 13 cycles | 12 | R10, sign-off bench | cd3fad0 |
| Pass-through depth | exactly 2 cycles | 2 and 2 | R10, sign-off bench | cd3fad0 |
| Core clock at SS with 5% OCV | 941 ps, 30 ps setup uncertainty | +22.2 ps worst setup slack, extracted | R10, sign-off slack | cd3fad0 |
| Hold, SS and FF | met, 8 ps uncertainty | +19.2 ps (SS), +9.4 ps (FF) | R10, sign-off slack | cd3fad0 |
| Shift mode at 100 MHz | met | +4.46 ns setup, +9.4 ps hold | R10, sign-off slack | cd3fad0 |
| Hold buffers | no target | 4,869 (R3: 14,513); by class in `runs/r8_release.rst` | R10, `make hold-classes` | cd3fad0 |
| Port registers from the mean clock arrival | within 30 ps | +26.6 ps (SS), +18.4 ps (FF) | R10, `make check-targets` | cd3fad0 |
| Cells with scan | about 50,000 | 137,259 routed with the trees and repair | R10, `make check-targets` | cd3fad0 |
| Outline | 3:1 at 48% | 370.17 x 123.39 um, 47.9% from the scan netlist | R3 | d8a2c3c |
| Utilization of the routed core | from 48% | 52.6% | R10, `make check-targets` | cd3fad0 |
| SLVT share | at most 32% | 20.6% of the routed cells | R10, `make check-targets` | cd3fad0 |
| Scan | 8 chains within 10% | 2,534 and 2,535 flops a chain; every bit shifted through | R10, `make scan-shift` | cd3fad0 |
| Control outputs after reset | known | none unknown, on the RTL and the netlist | R10, `make reset-x reset-x-rtl` | cd3fad0 |
| Static IR drop | at most 3% per rail | 2.89% (VDD) and 2.93% (VSS) at the worst of 16 bump phases; 2.00% and 2.20% at the best | R10, sign-off ir; G10, `make ir-sweep` | cd3fad0 |
| Bus plan | agrees with the routed design | largest differences 0.000 um and 0.0000 ps | R10, `make bus-plan-check` | cd3fad0 |
| Power at the workload | no target; the register files at their Liberty power | 145.7 mW, 93.5 mW of it in the register files | R10, sign-off power | cd3fad0 |
| Router, DRC, LVS | clean | 0 router violations, no short or open; no judged deck marker in any of the 494 windows over 108 seeded runs | R10; D1 | cd3fad0 (layout); 03adc23 (record D1) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, frozen layers M1 to M7 included | R10 | cd3fad0 |
| Release 1.3: other links under an overloaded link, fixed order and held | within 13 cycles, none deferred | 12 cycles, 0% and 0% | H3, sign-off bench | 1dcac91 |
| Release 1.3: other links, random order | at most 2% deferred | 0.478% | H3, sign-off bench | 1dcac91 |
| Release 1.3: the overloaded link | at least 0.8 a cycle | 1.000 (fixed), 0.999 (held), 0.894 (random) | H3, sign-off bench | 1dcac91 |
| Release 1.3: timing, drop, DRC | as above | +31.3 ps setup (SS), +9.3 ps hold (FF), 2.97% drop, deck clean in one draw | H3 | 27d1239 |
| Release 1.3: sign-off | SIGNOFF PASS | FAIL on `record` alone (29 passed), figures then recorded; no release run yet | H3 | 27d1239 |

The first rows are release 1.2's, the last five release 1.3's. The bench figures are the sign-off command's (R10, H3). Coverage is part of CI. The cell count is more than twice the estimate;
`runs/s1_first_synthesis.rst` gives the count by unit and the reasons.

The block is flat, so its timing is flat: sign-off times the whole netlist
with its extracted parasitics, and no separate flat-timing script is needed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source, bench and mutant checks, for release 1.2's configuration
and for release 1.3's on the patched copy, synthesis and the layout flow
through detailed placement, the floorplan and scan check, the equivalence of
the placed netlist with the RTL, and the early sign-off on the placed DEF.

| Command | What it does |
|---|---|
| `make ci` | continuous integration, as above |
| `make sim TEST=name` | one run of the bench in Verilator |
| `make sim4 TEST=name` | one run of the bench in the four-state simulator |
| `make synth`, `make floorplan`, `make place` | the flow through placement, one stage at a time, under `build/ackagg/` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock trees, routing, the final database and the GDS |
| `make pin-order` | the pin order for the neighbours, `doc/pin_order.rst` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equivalence` | the placed netlist against the RTL |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make docs` | the documents parse without warnings |
| `make signoff` | everything below from a clean checkout, release 1.2 and release 1.3, then the whole sign-off of release 1.3's configuration with the own checks on its layout beside it; `RELEASE=1.2` signs off release 1.2 as before |
| `make images` | pictures of the routed layout and the congestion map |
| `make views`, `make views-check` | hand-off views (LEF, timing models, netlist, SPEF, SDC) and their check |
| `make bus-plan` | the bus plan, `doc/bus_plan.rst`, from the routed layout and the sign-off's timing of it (after a sign-off run) |
| `make check-targets` | the final layout against outline, utilization, SLVT, macros, pins, supply layers, chains and port-register skew |
| `make scan-shift` | a shift through all eight chains of the final netlist |
| `make reset-x`, `make reset-x-rtl` | the four-state reset run on the netlist and on the RTL |
| `make bump-sites-check` | the committed bump feed points against the layout |
| `make bench-seeds`, `make bench-seeds-short` | six seed-sensitive bench runs on 20 (or 4) seeds; outside CI, since the bench's own compile takes over 20 minutes |
| `make hold-classes` | the hold buffers of the final layout by class |
| `make bus-plan-check` | the bus plan against the routed database and sign-off timing |
| `make eco` | the ECO stage on the routed database, a no-op when nothing misses |
| `make grid` | the grid ECO of release 1.2 on the released routed database, into `build/ackagg/grid/` |
| `make ir-sweep` | the sign-off's drop at 16 phases of the bump array, each run on its own; fails when a phase is over 3% |
| `make drc-seeds` | the sign-off's DRC check alone on each seed of record D1 (`runs/d1_drc_seeds.txt`), each run with its own output folder |
| `make drc-screen` | starts seeds in turn and keeps only the runs whose clips hold a window that no run has judged yet |
| `make drc-windows` | which of the die's 494 windows the sign-off's seeded DRC runs under `build/drc/seed*` judged, and how the draw falls |
| `make drc-rest`, `make drc-rest-bad` | the kit's deck on the windows that no seeded run judged, with control windows; the stand-in used before every window was judged, which fails on a table with none left |
| `make band-image` | a picture of M8 and M9 over the west end of the macro band |
| `make hot-src`, `make hot-base-src` | copies of `rtl/`, `tb/` and `models/` under `build/hot/` with the fix and its bench phases, or with the bench phases alone |
| `make hot-sim TEST=name`, `make hot-base-sim TEST=name` | one run of the bench on the fixed RTL, or on release 1.2's RTL with the new phases (built in about a minute, unoptimised) |
| `make hot-seeds` | the seed runs of `make bench-seeds` on the fixed RTL |
| `make hot-mutants` | each mutant of `eco/mutants/` in its own copy, which must fail a run |
| `make hot-synth`, `make hot-diff`, `make hot-diff-bad` | the fixed RTL through synthesis, and the ECO's logic patch against release 1.2's routed netlist with its checks |
| `make hot-eco`, `make hot-gds` | the functional ECO on release 1.2's grid database (record H2) |
| `make hot-full` | release 1.3: the fixed RTL through the whole flow and the grid ECO, with release 1.2's pins |

Each own check has a `-bad` twin that feeds it a bad input and passes only
when the check fails (`check-targets-bad`, `scan-shift-bad`, `reset-x-bad`,
`views-check-bad`, `bus-plan-bad`, `bus-plan-check-bad`, `hold-classes-bad`,
`bench-seeds-bad`, `equivalence-bad`, `drc-rest-bad`). `make signoff` runs
them all but `drc-rest-bad`, which needs the seeded DRC runs. A stage runs again only when the content of one of its inputs
changes. `build/` may be a link to a folder elsewhere.

The project needs these installed tools: the `signoff` sign-off command, the
team's synthesis, place-and-route, simulation and equivalence tools (see
`tools/README.rst` for their names, versions and the step each runs),
OpenROAD, Verilator, Yosys, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; top module `ackagg` |
| `models/` | behavioural model of the `fakeregfile_128x64` macro |
| `tb/` | testbench `ackagg_tb` and its reference model |
| `model/` | Murphi models of the pair protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and report scripts |
| `eco/` | the grid ECO of release 1.2, and release 1.3's fix, bench phases, mutants and ECO stages |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.1, of the grid ECO (release 1.2) and of release 1.3, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review, generated pin order and bus plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, floorplan,
  clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the runs that
  cover them.
- `doc/integration.rst`: views, clocks, reset, scan, power and pins for chip
  integration.
- `doc/pin_order.rst` and `doc/bus_plan.rst`: generated from the layout.
