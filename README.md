# Sarawak-ACKAGG

Sarawak-ACKAGG is one slice of a 64-port switch's end-to-end acknowledgment
aggregator. It takes acknowledgment records from the 16 ingress links of its
quadrant, merges them per source-destination pair into cumulative
acknowledgments held in eight pair banks of two SRAM macros each, and sends
them upstream on 16 egress links. A 577-bit flit bus passes straight through
in exactly two cycles. The block is hardened flat in ASAP7 at 1.0625 GHz
(941 ps) at the slow corner.

![Routed design, run R1](runs/routed.png)

The design is **not signed off**. It has been taken through clock trees,
routing, fill and the GDS merge (run R1), and the whole sign-off has been run
on it once. What is open is listed in `signoff/pending` and in
`runs/r1_first_route.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Records per cycle | at least 8.0 | 8.000 | bench `test=workload` | 78561e7 |
| Ingress record to acknowledgment | at most 13 cycles | 12 | bench `test=latency` | 78561e7 |
| Pass-through depth | exactly 2 cycles | 2 and 2 | bench `test=passthrough` | 78561e7 |
| Core clock at SS with 5% OCV | 941 ps, 30 ps setup uncertainty | +36.9 ps worst setup slack, extracted | R1, sign-off slack on the final flow | 2966b86 |
| Hold, SS and FF | met, 8 ps uncertainty | +16.9 ps (SS), +8.4 ps (FF) | R1, same run | 2966b86 |
| Port registers from the mean clock arrival | within 30 ps | 10.7 ps (SS), 10.1 ps (FF) | R1, clock report | 2966b86 |
| Cells with scan | about 50,000 | 113,294 at synthesis | S1 | e43733c |
| Outline | 3:1 at 48% | 370.17 x 123.39 um, 47.9% from the scan netlist | P1 | 4366d96 |
| SLVT share | at most 32% | 14.2% of placed cells | P1 | 4366d96 |
| Scan | 8 chains within 10% | 2,534 and 2,535 flops a chain | P1 | 4366d96 |
| Static IR drop | at most 3% per rail | 2.06% (VDD), 1.64% (VSS), fed over all 40 M9 strap pins, not yet at 50 um bump sites | R1, sign-off ir on the final flow | 2966b86 |
| Sign-off | SIGNOFF PASS | FAIL: router shorts at four macro pins, south pin vias | R1 | 2966b86 |

The bench figures were printed by the sign-off command's bench check, which
also measured 98.5% of lines and 95.6% of branches covered. With the tests
added for the first survivors, 27 of 30 mutants are caught (26 needed) and 19
of 20 in control logic (run B2).

The cell count is more than twice the estimate. `runs/s1_first_synthesis.rst`
gives the count by unit and the reasons. Seven banks come nearer 50,000 cells
(104,407) but cannot take eight records a cycle, so `NUM_BANKS` is 8.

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

A stage runs again only when the content of one of its inputs changes.
`build/` may be a link to a folder elsewhere.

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, floorplan,
  clocking and the derived budgets.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the runs that
  cover them.
