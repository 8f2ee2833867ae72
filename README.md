# l7p_slice

l7p_slice is one HTTP/1.x parser slice of a deep-packet-inspection processor, in ASAP7 at
1.06 GHz. It takes reassembled TCP payload for 512 flows as one 32-byte word per core cycle on a
256-bit AXI4-Stream input, passes the payload through, emits up to five 64-bit field descriptors
per cycle (type, offset, length, CRC-16 name hash), keeps a 256-bit parse state per flow in SRAM,
and hosts two pipeline stages of a neighbouring block's 512-bit result bus. Registers and counters
sit on AHB-Lite on a 500 MHz fabric clock.

![Routed layout of l7p_slice, run r07](runs/r07_route_small.png)

Detailed routing of run r07: context banks south centre, descriptor FIFO north-east, payload
FIFO south-east, tokenizer and stream input to the west; signal wires on M2 to M7.

## Status

The design is not signed off. The RTL is frozen at commit 01d0fde, with a die of 243.594 x
187.380 um from 52% utilization at 1.3:1. The full-size RTL passes its testbench, coverage
(now in CI) and mutant checks, and the state cache's ordering rules pass a model check. The
parser front's stage 5 is still a serial chain of byte steps that misses the core clock by
about 10 ns. Three parallel forms of the front were built and matched the reference, but none
met the clock at stage level (run r06), so that target stands in signoff/pending with its cause
while layout work goes on from the serial front. Run r07 took the frozen design through the
clock tree, with the scan chains reordered by clock leaf, to a global route without overflow
and a detailed route with no marker left. On extracted wires the routed design misses setup by 11.4 ns
and hold by 250 ps (550 endpoints). The ECO stage repaired hold with 647 cells, but its second
detailed route re-routes the whole die and was stopped; hold repair now runs on the global
routes instead (-214 ps to -54 ps with 812 cells), ahead of a detailed route not yet run, so fill, the GDS, the hand-off views
and the full `signoff` run have not run, and there is no sign-off verdict. Figures come from commit 01d0fde (RTL,
bench, mutants, coverage) and run r07 (flow of commits 5671b76 and 31ad182 on that RTL).

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| core clock setup at SS, func and bist | 943.4 ps, WNS >= 0 at sign-off (-47 ps at placement) | WNS -9,972 ps placed, -9,987 ps after the tree, -10,853 ps on global routes, -11,400 ps on extracted wires | r07 | open: serial parser front in stage 5 (r06) |
| scan shift setup | 10 ns | WNS -915 ps, placed | `make ci-flow`, 82437d3 | open: same paths |
| hold at SS, TT, FF | >= 0 | -6.8 ps after the tree, +10.0 ps on placement wires after the hold round, -214 ps on global routes (398 endpoints), -250 ps on extracted wires after detailed routing (550 endpoints) | r07 | open: the ECO stage's repair is not yet routed |
| clock skew and insertion at SS | under 30 ps, under 300 ps | 140 ps (114 ps over 98% of flops), 305 to 445 ps | r07 | open |
| clock slew | 60 ps | 74 ps at SS | r07 | open |
| latency, stream in to descriptor out | <= 11 cycles | 10 | `make bench`, 01d0fde | met |
| lost cycles beyond the throughput rule | 0 | 0 in every run that measures it | `make bench`, 01d0fde | met |
| bench runs on RTL | all pass | 11 of 11 | `make bench`, 01d0fde | met |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28), 85% (17) | `make mutants`, 01d0fde | met; 5 survivors argued equivalent (below) |
| coverage | 90% lines and branches | 99.81% lines, 99.80% branches | `make coverage`, 01d0fde | met; in CI from RTL freeze |
| cells | about 48,000 planned | 112,564 synthesized | r05 | over the estimate (see below) |
| outline | 1.3:1 from 52% utilization | 243.594 x 187.380 um at 51.7% | r07 | fixed at RTL freeze |
| SLVT share | <= 35% of cells | 19.7% on the r04 database | own final check | met at placement |
| static IR at the virus power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.96%, VSS 2.08% at an estimated 150 mW | r03 | estimate: assumed activity, not routed |
| global route overflow, signal on M1 to M7 | 0 | 0 at layer adjustment 0.15, 40.5% of tracks | r07 | met |
| detailed route markers, antennas | 0 | 0 after nine passes, 0 antenna violations (the router's own check) | r07 | met at the router; sign-off's routing, DRC and LVS checks not run |
| early sign-off checks on the placed database | pass | placement, sdc, constrained, exceptions pass | `make ci-flow`, 82437d3 | met |

The cell count is far above the requirements' estimate of about 48,000. The largest parts are
the flow-state cache (about 21,600 cells as a unit, with 10 entries), the parser front (about
30,000) and the extractor (about 36,000). DESC_SLOTS is 5 because a word can emit ten descriptors
(*l7p_slice specification*, Fields in one word), so four slots would break the throughput rule;
only 5 was synthesized. The locked limits plan 96,000 cells, twice the requirements' figure;
that difference is listed in signoff/pending as a misstatement of the requirements.

Five mutants survive, and each is argued equivalent under the specification rather than left
without a test. The parser's skid-full flag kept on its normal update during reset clears itself
one edge after the reset starts, so any reset of the specified minimum length gives the same
outputs. The extractor's decode at lane 27 is used only when a pass starts at lane 27 in a name,
and a pass after a counted-region end starts in MSG or CDATA_CR, which cannot reach a name in one
byte; this depends on the parser front and is checked again when the front is replaced. The AHB
read-data mux differs only outside read data phases, where the interface does not define
`ahb_hrdata`. The descriptor FIFO's BIST read enable adds reads in BIST mode that no compare uses. The
cache's header-piece write match, inverted, changes nothing, because the header piece is written
as zeros until the parallel front gives stage 4 a piece of its own; that unused piece (39 bits
in each entry and bank row) is itself a weakness of the present front.
Two coverage points are missed: the AHB slave's default state arm, reachable only from a power-up
state before the first fabric reset, and the cache's duplicate-entry search, which feeds an
assertion and is excluded with that reason.

Open work, most important first: a parser front whose stage 5 meets the clock (run r06 gives
the three forms tried and what a fourth must change), the extractor's stage 6 and 7 paths (about
-1.4 ns placed) and the other paths of -300 to -600 ps, a clock tree that meets skew, insertion
and slew (the flow-state cache's gated groups are spread over 30 um behind one gate), then the
ECO stage on the routed database, the GDS, the hand-off views and the full sign-off run with
the project's final checks. Flat timing across a hierarchy does not apply: the design is
one flat level.

## Documents

- doc/spec.rst: the specification and plan (parse rules, descriptors, throughput, pipeline,
  flow state).
- doc/interface.rst: ports, registers, resets and test pins as seen from outside.
- doc/implementation.rst: floorplan, power grid, clock tree, constraints and flow.
- doc/design_review.rst: review findings, fixes and the tests that cover them.
- runs/: run table and run records.

## Building and checking

Required tools, all installed on the project's machines and not served by a package registry:
`signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`),
Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs
Rumur (Debian package `rumur`) and a C compiler; it is not part of CI.

| command | what it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench`, mutants and coverage, synthesis and the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make unit` | unit testbenches of the RTL blocks |
| `make model` | the state cache's Murphi model (about 3 minutes on 6 threads), and a copy without the stage-7 bypass that must fail |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage, fill), the full sign-off run, the hand-off views and the project's final checks (`make final-checks`); not yet run to completion |

The project's own final checks (tests/final/run.sh, called by `make final-checks`) simulate a
scan shift through every chain, a four-state reset run and BIST with a planted fault in each
macro on the netlist in Icarus, and check utilization, SLVT share, clock skew and insertion and
clock-path slew on the database; each is seen to refuse a planted bad input. They have run only on
the placed database of r04, where all passed but the clock tree check, since that database had
no tree. That run found two faults of the scan stitching, a scan-enable buffer and its net of
one name and the old tie driver left on each `scan_out` net, which made the written netlist
unusable in simulation. Both are fixed in the scan stitching from commit cb4cc4c (the net
gets its own name, and a driver left without loads is removed back to its tie), which the
netlist of a test stitch confirmed; runs r05 and earlier predate the fix.

`make ci` (`.ci/run`) took 40 minutes from a clean clone of 7547012 on this machine's 15
cores, with routing runs beside it, most of it synthesis and placement; coverage, which joined
it at RTL freeze, took 3.5 minutes alone on 4 threads.

`build/` is a work folder that nothing in the repository contains; on a development machine it
may be a link to a cache folder.
