# Sarawak-ACKAGG

Sarawak-ACKAGG is one slice of a 64-port switch's end-to-end acknowledgment
aggregator. It takes acknowledgment records from the 16 ingress links of its
quadrant, merges them per source-destination pair into cumulative
acknowledgments held in eight pair banks of two SRAM macros each, and sends
them upstream on 16 egress links. A 577-bit flit bus passes straight through
in exactly two cycles. The block is hardened flat in ASAP7 at 1.0625 GHz
(941 ps) at the slow corner.

![Routed design, run R8](runs/routed.png)

The design is **not signed off**. `make signoff` builds it from a clean
checkout and runs the whole sign-off in both modes at every corner on the
routed and merged layout. Run R3 (commit bc1955b) passed routing, DRC, LVS,
timing, power, equivalence and the bench, and the timing audit (clocks, sdc,
constrained, exceptions) passed on R3's layout when given its time, 2 h 41 min
(run R4, `runs/r4_closure.rst`). The static drop at the assumed bump sites is
over its limit and is the one item in `signoff/pending`, with three recorded
attempts. A whole `make signoff` takes about three hours because of the audit.
No whole sign-off of the current commit has been run yet.

**RTL freeze** was declared at commit d8a2c3c. The RTL then stayed unchanged
from commit e43733c until the expiry fix of record E1 (`runs/e1_expiry.rst`):
a sweep cancelled by a record for its row now moves the pointer past the row,
and records test expiry as sweeps do, because `test=expiry` failed on seeds 6
and 29 and a row busy every third slot stopped every sweep of its bank. Any
further RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`.

**Outline**, fixed at freeze from the frozen scan netlist at 48% and 3:1:
die 370.17 x 123.39 um, 45,675 um2 (core 368.01 x 121.23 um, 44,614 um2; the
scan netlist fills 47.9% of it).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Records per cycle | at least 8.0 | 8.000 | R3, sign-off bench | bc1955b |
| Ingress record to acknowledgment | at most 13 cycles | 12 | R3, sign-off bench | bc1955b |
| Pass-through depth | exactly 2 cycles | 2 and 2 | R3, sign-off bench | bc1955b |
| Core clock at SS with 5% OCV | 941 ps, 30 ps setup uncertainty | +33.6 ps worst setup slack, extracted | R3, sign-off slack | bc1955b |
| Hold, SS and FF | met, 8 ps uncertainty | +20.3 ps (SS), +8.4 ps (FF) | R3, sign-off slack | bc1955b |
| Shift mode at 100 MHz | met | +4.68 ns setup, +8.4 ps hold | R3, sign-off slack | bc1955b |
| Hold buffers | no target | 5,411 (R3: 14,513); by class in `runs/r4_closure.rst` | F4, `make hold-classes` | b9087b5 |
| Port registers from the mean clock arrival | within 30 ps | 12.7 ps (SS), 12.3 ps (FF) | R3, `make check-targets` | bc1955b |
| Cells with scan | about 50,000 | 113,278 at synthesis, 146,052 placed with the trees and repair | R3 | bc1955b |
| Outline | 3:1 at 48% | 370.17 x 123.39 um, 47.9% from the scan netlist | R3 | d8a2c3c |
| Utilization of the routed core | from 48% | 53.7% | R3, `make check-targets` | bc1955b |
| SLVT share | at most 32% | 17.6% of the routed cells | R3, `make check-targets` | bc1955b |
| Scan | 8 chains within 10% | 2,534 and 2,535 flops a chain, 0.04% apart; every bit shifted through | R3, `make check-targets scan-shift` | bc1955b |
| Control outputs after reset | known | none unknown, on the RTL and the netlist | R3, `make reset-x reset-x-rtl` | bc1955b |
| Static IR drop | at most 3% per rail | 6.14% (VDD), 6.35% (VSS) with the register files at their Liberty power; best trial 3.12% (VDD) | R4, sign-off ir on R3's layout | bc1955b |
| Router, DRC, LVS | clean | 0 router violations, 0 deck markers in 99 windows, no short or open | R3 | bc1955b |
| Power at the workload | no limit | 209.1 mW, of it 157.5 mW in the macros | R3, sign-off power | bc1955b |
| Sign-off | SIGNOFF PASS | not signed off: the static drop is open; the audit passed on R3's layout | R3, R4 | bc1955b |

The bench figures are the sign-off command's. It also measured 98.5% of lines
and 95.6% of branches covered, 27 of 30 mutants caught and 19 of 20 in
control logic (R3). Coverage is part of CI. The cell count is more than twice the estimate;
`runs/s1_first_synthesis.rst` gives the count by unit and the reasons.

The block is flat, so its timing is flat: sign-off times the whole netlist
with its extracted parasitics, and no separate flat-timing script is needed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source, bench and mutant checks, synthesis and the layout flow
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
| `make signoff` | everything below from a clean checkout, then the whole sign-off with the own checks beside it |
| `make images` | pictures of the routed layout and the congestion map |
| `make views`, `make views-check` | hand-off views (LEF, timing models, netlist, SPEF, SDC) and their check |
| `make bus-plan` | the bus plan, `doc/bus_plan.rst`, from the routed layout and the sign-off's timing of it (after a sign-off run) |
| `make check-targets` | the final layout against outline, utilization, SLVT, macros, pins, supply layers, chains and port-register skew |
| `make scan-shift` | a shift through all eight chains of the final netlist |
| `make reset-x`, `make reset-x-rtl` | the four-state reset run on the netlist and on the RTL |
| `make bump-sites-check` | the committed bump feed points against the layout |
| `make bench-seeds`, `make bench-seeds-short` | six seed-sensitive bench runs on 20 (or 4) seeds |
| `make hold-classes` | the hold buffers of the final layout by class |
| `make bus-plan-check` | the bus plan against the routed database and sign-off timing |
| `make eco` | the ECO stage on the routed database, a no-op when nothing misses |

Each own check has a `-bad` twin that feeds it a bad input and passes only
when the check fails (`check-targets-bad`, `scan-shift-bad`, `reset-x-bad`,
`views-check-bad`, `bus-plan-bad`, `bus-plan-check-bad`, `hold-classes-bad`,
`bench-seeds-bad`, `equivalence-bad`). `make signoff` runs
them all. A stage runs again only when the content of one of its inputs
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
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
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
