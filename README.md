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

**Release 1.3** is in progress. It mends an overloaded egress link (design
review, row 29), where one upstream port asked for more acknowledgments than
its link carries and the other links' acknowledgments were deferred for
thousands of cycles, and the east side's backlog of review row 45. Its RTL
and bench are patches (`eco/hot_link_rtl.patch`, `eco/hot_link_tb.patch`)
that make applies to copies of `rtl/` and `tb/`, so release 1.2's sources and
databases stay as they are (final DEF sha256 3481b558, grid DEF 0bc272bd,
rebuilt unchanged in this work). A link on which three east buffers meet, or
whose skid is full, is hot for seven cycles; a bank keeps one entry for a hot
link and two more for pairs already deferred, the last of them for the pair
that holds the bank's turn, and never its last credit, and the hot links
together keep at most five entries of a bank; a held link takes no new
entries. Each bank has twelve credits and each east buffer twelve slots,
LINK_CAP plus the six that the other links need, so entries emitted for a
link before its hot mark arrives leave the other links their credits. Each
buffer offers two entries a cycle from the oldest entries of their links
(head bits), the oldest with space and the next for another link, so a
buffer that fell behind catches up, and passes hot links over while it holds
entries for two other links, counting a granted link as long as it keeps an
entry. The link arbiters are round-robin. The AXI
slave's ready and valid outputs are low from the first edge that samples
`axi_rst_n` low. The specification's section Overloaded link derives the
rates. Each case has a phase of the bench that fails on the earlier RTL (H1
for the overloaded link; the staggered, held-turn, aligned and AXI reset
cases on release 1.3 as it stood at commit 17bf39a; a link that three banks
load and a burst to a link whose mark is clear at commit d555b83, record H7;
links of the banks' own beside a hot and a shared link at commit 4061fd3,
record H9; a burst beside three held hot links at commit 3319a50, record
H11).

The fix was first built as a functional ECO on release 1.2's routed database
(`make hot-diff hot-eco`, record H2), which missed the clock at the east end
by far (-251.8 and -311.5 ps), because the new logic sits on the east end's
worst path and the frozen cells around it cannot be resized. Release 1.3 is
therefore the fixed RTL implemented whole with the frozen flow and the grid
ECO (`make hot-full`), with release 1.2's pins (`eco/hot_pins.def`), outline
and M8 to M9 kept, which `signoff/ackagg_hot.toml` checks under `[frozen]`.
The scripts of the functional ECO (`eco/hot_eco.mk`, `eco/hot_link.tcl`,
`eco/hot_link_steps.tcl`, `eco/hot_link_diff.py`) are no longer used by the
build or CI; they ran at commit 17bf39a (record H2). Release 1.3's flow
differs from release 1.2's in two settings that `eco/hot_link.mk` passes:
each state macro's clock tap stands 2.16 um below its pins (record H6, which
found two taps on one rail row at the core's upper edge behind H5's drop of
3.20%), and the east region also takes the southern band back to station B
(record H7, where the twelve-slot buffers had filled it to 98.6%).

The current layout is run H11 (`runs/h11_release13_hot_cap.rst`, commit
e1c9b73, grid DEF sha256 d35a1d1b), which adds the cap of review row 63: three
hot links could hold nine entries of a bank, and held, beside a burst to a
link whose mark was still clear, they left no credit for a free-link record.
The hot links together now keep at most five entries. The flow's timing
reads +1.1 ps setup and +20.0 ps hold at SS, +8.7 ps hold at FF. Run H10,
which also changed the pass-over mask, made free links late and deferred
during holds on one bench seed and was not kept; runs H9, H7 and H8
(`runs/h9_release13_pass_over.rst`, `runs/h7_release13_credits.rst`,
`runs/h8_release13_signoff.rst`) laid out and signed off the RTL before.

Release 1.3 is **not signed off** yet, and it is not tagged. Record H11 ran
the sign-off's layout and bench checks on this layout in two runs with
`--record`; the timing audit (`sdc`, `constrained`, `exceptions` and
`clocks`) did not run. The layout's 17 checks passed, and the bench's run passed design, bench
(16 of 16), coverage and mutants; its goals check passed the 30 goals whose
figures that run measured and could not judge the die area and the drop.
The gate-level, power and drop checks (`gatesim`, `power`, `ir`) have not
ended on this layout: a first run was ended by the kernel for memory, and a
second had not ended when this was written. On run H9's layout power and
the drop passed and the gate-level run failed only on the burst-credit
phase at the simulator's seed 3 (review row 60, listed in
`signoff/pending`), which the release bars do not allow.
The own checks passed but `bench-seeds`, where the burst-credit phase fails
on 9 of 20 seeds of `test=backpressure`, and `views-check`, where the
shift-mode model of `s_axi_bready` lies 9.7 ps (setup) and 3.8 ps (hold)
below the block's slack, outside the check's band of 2.0 ps (review row 58;
it passed on run H9's layout). The drop sweep (`make ir-sweep`) and the
bump-site check were not run on this layout or on run H9's. The audit
searches from each of the 1,365 inputs alone, twice a mode, and with
parasitics a search takes about 5 s, on release 1.2's layout as on release
1.3's: with any wire delay on the clock nets, the timer keeps a clock state
for each register's clock pin, and with the 5% derates on the clock tree
about four times as many paths, so each mode's audit runs about four hours
and a whole run takes about five (record H9). `runs/signoff.csv` holds the
figures of H11's two runs, those of power and the drop still from run H9,
and the audit's three from run H5. Still open,
and listed under Open items in the integration notes: in the burst-credit
phase links whose marks are still clear take all of a bank's credits and 1
of 105 free-link acknowledgments is deferred on some seeds (row 60), which
the release bars do not allow; acknowledgments around the release of held
links may be late or deferred (specification, Overloaded link); one record
at twelve banks takes 16 cycles (row 52, not traced); at twelve banks with
four overloaded links one free-link acknowledgment in a hundred was
deferred (row 53); free-link acknowledgments beside two or more overloaded
links take up to 22 cycles (row 57); and the aligned phase's bound fails at
seven banks (row 56).
Of the 30 own mutants of `eco/mutants/`, `hidden_from_hot` and
`hot_full_low` survived on the RTL before the cap and `no_credit_spare`
survives the cap; each needs a better test (design review, Mutants).
Every timing and power figure that touches
the register file rests on its typical-only view and Liberty power and is an
estimate, and the register file has no layout, so DRC and LVS read it as its
LEF pins. The sign-off's DRC check has judged every one of the die's 494
windows of release 1.2's GDS, over 108 seeded runs with no judged marker
(record D1, `runs/d1_drc_windows.rst`); release 1.3's GDS has had the
sign-off's own draws only. Its draw favours windows with more signal wires,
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
| Release 1.3: other links under an overloaded link, fixed, held and staggered order | within 13 cycles, none deferred | 12 cycles, 0% in each | H11, sign-off bench (`--record`) | e1c9b73 |
| Release 1.3: other links, random order | at most 2% deferred | 0.142% (own links), 0% (staggered) | H11, sign-off bench | e1c9b73 |
| Release 1.3: the overloaded link | at least 0.8 a cycle | 1.000 (fixed), 0.998 (held), 1.000 (random), 1.000 (aligned), 0.830 (three banks), 0.967 (four banks) | H11, sign-off bench | e1c9b73 |
| Release 1.3: after a four-cycle hold on shared links; a burst to a link whose mark is clear; own links beside a hot and a shared link; a burst beside three held hot links | within 13 cycles, none deferred | 12 cycles, 0% in each | H11, sign-off bench | e1c9b73 |
| Release 1.3: other links beside two or more overloaded links | within 13 cycles, none deferred | none deferred at seed 1, up to 22 cycles (row 57); 1 of 105 deferred on 9 of 20 bench seeds (row 60); the gate-level run has not ended on this layout (run H9's: the simulator's seed 3 on both netlists) | H11, sign-off bench and gatesim; `make bench-seeds` | e1c9b73 |
| Release 1.3: around the release of held links | no target beyond requirement 4 | released links: late or deferred for records taken up to 47 cycles after the release; other links: late for records taken from 10 cycles before to 13 after it, up to 21 cycles, none deferred (on run H9's RTL, before the cap; not run again) | H9, `make hot-release-probe` | 262387c |
| Release 1.3: timing | met | +15.8 ps setup (SS), +21.6 ps hold (SS), +8.3 ps (FF); shift +4.49 ns | H11, sign-off slack | e1c9b73 |
| Release 1.3: utilization, port registers | from 48%; within 30 ps | 62.9% routed (sign-off placement and `make check-targets`); +18.8 ps (SS), +13.5 ps (FF) | H11, sign-off placement and `make check-targets` | e1c9b73 |
| Release 1.3: drop | at most 3% | 2.66% (VDD) and 2.94% (VSS) at the feed points of phase (25, 25) um, on run H9's layout; not measured on run H11's; the other phases of the sweep not run (run H7's worst was this phase) | H9, sign-off ir | 3319a50 |
| Release 1.3: power at the workload | no target | 150.3 mW, 93.5 mW of it in the register files, on run H9's layout; not measured on run H11's | H9, sign-off power | 3319a50 |
| Release 1.3: own mutants | every one caught | 27 of 30; `hidden_from_hot`, `hot_full_low` and `no_credit_spare` survive; the two new ones, `no_credit_spare`, `stop_cap_6` and `turn_ignored` run on this RTL, the others on the RTL before the cap | H11, H9 and H8, the six runs of `make hot-mutants`, each by hand | e1c9b73; 3319a50; 949fbb0 |
| Release 1.3: hand-off views | within the check's band | shift mode: `s_axi_bready` 9.7 ps (setup) and 3.8 ps (hold) pessimistic, outside the 2.0 ps band (row 58); every other arc within it | H11, `make views-check` (fails) | e1c9b73 |
| Release 1.3: sign-off | SIGNOFF PASS | not run whole: the timing audit runs about four hours a mode and has not ended; the layout's 17 checks and the bench's checks passed in two `--only` runs with `--record`; gatesim, power and ir not ended on this layout (on run H9's gatesim failed on row 60, listed in `signoff/pending`); no release run | H11 | e1c9b73 |

The first rows are release 1.2's, the rest release 1.3's. The bench figures are the sign-off command's (R10, H11). Coverage is part of CI. The cell count is more than twice the estimate;
`runs/s1_first_synthesis.rst` gives the count by unit and the reasons.

The block is flat, so its timing is flat: sign-off times the whole netlist
with its extracted parasitics, and no separate flat-timing script is needed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs on release
1.3's RTL, the patched copy under `build/hot/src`: the sign-off command's
source, bench, coverage and mutant checks of `signoff/ackagg_hot.toml`, then
synthesis and the layout flow through detailed placement with release 1.2's
pins from `eco/hot_pins.def`, the floorplan and scan check, the equivalence
of the placed netlist with the RTL, and the early sign-off on the placed DEF.
It runs at the default eight threads, since the flow repeats exactly only at
a fixed thread count. Release 1.2's CI, the same checks on `rtl/` with its
own placement, is `make ci` at commit cd3fad0.

Each configuration has its own run record in `runs/signoff.csv` and its own
rows in `signoff/pending`, under its file's name: `ackagg_hot` for release
1.3, `ackagg_grid` for release 1.2 and `ackagg` for release 1.1's
configuration. Release 1.2's record is that of commit cd3fad0, against which
R10 passed.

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
| `make signoff` | everything below from a clean checkout, release 1.2 and release 1.3, then the whole sign-off of release 1.3's configuration with the own checks on its layout beside it, the drop sweep of that layout beside the sign-off once the own checks have ended (one phase at a time, four once the sign-off has ended), and the bump check once both have ended; the two releases' layouts are built side by side; `RELEASE=1.2` does the same for release 1.2 with its own configuration and record |
| `make images` | pictures of the routed layout and the congestion map |
| `make views`, `make views-check` | hand-off views (LEF, timing models, netlist, SPEF, SDC) and their check |
| `make bus-plan` | the bus plan, `doc/bus_plan.rst`, from the routed layout and the sign-off's timing of it (after a sign-off run) |
| `make check-targets` | the final layout against outline, utilization, SLVT, macros, pins, supply layers, chains and port-register skew |
| `make scan-shift` | a shift through all eight chains of the final netlist |
| `make reset-x`, `make reset-x-rtl` | the four-state reset run on the netlist and on the RTL |
| `make bump-sites`, `make bump-sites-check` | the release's feed points (`signoff/ackagg_hot.bumps.toml`, or `signoff/ackagg_grid.bumps.toml` with `RELEASE=1.2`) written from its layout at the worst phase of its sweep, and the check of the committed copy |
| `make bench-seeds`, `make bench-seeds-short` | six seed-sensitive bench runs on 20 (or 4) seeds; outside CI, since the bench's own compile takes over 20 minutes |
| `make hot-release-probe` | the after-release probe of release 1.3 (`eco/release_probe.patch` on the bench) at eight and twelve banks, 12 seeds each, and its table; outside CI |
| `make hold-classes` | the hold buffers of the final layout by class |
| `make bus-plan-check` | the bus plan against the routed database and sign-off timing |
| `make eco` | the ECO stage on the routed database, a no-op when nothing misses |
| `make grid` | the grid ECO of release 1.2 on the released routed database, into `build/ackagg/grid/` |
| `make ir-sweep` | the sign-off's drop at 16 phases of the bump array on the release's layout, with the release's configuration; fails when a phase is over 3%, and names the worst phase |
| `make drc-seeds` | the sign-off's DRC check alone on each seed of record D1 (`runs/d1_drc_seeds.txt`), each run with its own output folder |
| `make drc-screen` | starts seeds in turn and keeps only the runs whose clips hold a window that no run has judged yet |
| `make drc-windows` | which of the die's 494 windows the sign-off's seeded DRC runs under `build/drc/seed*` judged, and how the draw falls |
| `make drc-rest`, `make drc-rest-bad` | the kit's deck on the windows that no seeded run judged, with control windows; the stand-in used before every window was judged, which fails on a table with none left |
| `make band-image` | a picture of M8 and M9 over the west end of the macro band |
| `make hot-src`, `make hot-base-src` | copies of `rtl/`, `tb/` and `models/` under `build/hot/` with the fix and its bench phases, or with the bench phases alone |
| `make hot-sim TEST=name`, `make hot-base-sim TEST=name` | one run of the bench on the fixed RTL, or on release 1.2's RTL with the new phases (built in about a minute, unoptimised) |
| `make hot-seeds` | the seed runs of `make bench-seeds` on the fixed RTL |
| `make hot-mutants` | each mutant of `eco/mutants/` in its own copy, which must fail a run |
| `make hot-place` | release 1.3 through placement, as CI runs it |
| `make hot-full` | release 1.3: the fixed RTL through the whole flow and the grid ECO, with release 1.2's pins from `eco/hot_pins.def` |
| `make hot-pins`, `make hot-pins-check` | release 1.2's pins as `eco/hot_pins.def`, from its grid DEF, and the check of the committed copy against it |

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
| `eco/` | the grid ECO of release 1.2, and release 1.3's fix, bench phases, mutants, release 1.2's pins for its floorplan, and the functional ECO of record H2 (outside the build) |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.1, 1.2 and 1.3, their bump feed points, locked limits and pending items |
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
