# l7p_slice

l7p_slice is one HTTP/1.x parser slice of a deep-packet-inspection processor, in ASAP7 at
1.06 GHz. It takes reassembled TCP payload for 512 flows as one 32-byte word per core cycle on a
256-bit AXI4-Stream input, passes the payload through, emits up to five 64-bit field descriptors
per cycle (type, offset, length, CRC-16 name hash), keeps a 256-bit parse state per flow in SRAM,
and hosts two pipeline stages of a neighbouring block's 512-bit result bus. Registers and counters
sit on AHB-Lite on a 500 MHz fabric clock.

![Final layout of l7p_slice, runs r08 and r09](runs/r08_final_small.png)

Final layout of runs r08 and r09 (the same layout) with fill: context banks south centre,
descriptor FIFO north-east, payload FIFO south-east, tokenizer and stream input to the west.

## Status

The design is not signed off. The last full run is r09: `make signoff` from a clean clone
into an empty build folder built every stage to a routed, ECO-repaired and filled GDS and ran
the full `signoff` in the modes `func`, `shift` and `bist`, with the verdict SIGNOFF OPEN (22
checks passed, every failing item of routing, ir, slack, clocks and electrical listed in
signoff/pending). The signed-off layout figures below are those of r08 and r09, on the RTL frozen at
01d0fde. Later commits change the extractor's RTL (run r14), the pipeline after stage 5 and the
paths outside the parser front (run r21), and the floorplan, grid, placement, clock tree and
routing stages (runs r12, r17, r24, r25 and r27). Runs r23 and r27 routed the present netlist
with those stages, but neither has been through fill and sign-off.

The main miss is setup: the design's parser front is still the serial chain of 32 byte steps in
stage 5, which misses the core clock by about 10 ns. The revised front of the specification
(*l7p_slice specification*, Parser front) is built from its units and checked against the
specification's machine (runs r15 and r18 to r20), and joined in place of the serial front (run
r22) it passes the bench, 15 of 15 with `lost_cycles` 0 and `latency_cycles` 10. But it does not
fit the fixed outline, and three attempts have now missed (signoff/pending, row front-area). With
the rest of the slice its cells fill 84.2% of the core against the cap of 60% (run r22). Measured
alone by one synthesis against a budget of 7,417 um2 for the front (the cap less the rest of the
slice), the second attempt reached 16,786.3 um2 (run r26) and the third 16,218.3 um2 (run r27f),
2.19 times the budget. The cause is the form itself: the parts that do not depend on the control
table (the input skid, the word registers, stages 2 and 3, the stage-5 loops and the stage-6 lane
outputs) take 8,208.4 um2 alone, and only 156 of the table's 4,149 bits are held per control
value, so no narrower table can bring it within the budget. The design therefore keeps the serial
front, the revised front stays a parser model under tests (`make bench-revised`), and closure
goes on from the serial front's netlist. The third attempt also wrote a directed case for each
of the seven faults found by the review of the input register as the skid (design review, rows
I6 to I12); one of them (I10, a cache write that depended on the loop's `more`) was a fault of
the model and is fixed there, and the others were faults of the written plan only. The third
form was not itself reviewed.

Run r21 brought the pipeline after stage 5 to the specification's table (a lane register at
stage 6, the extractor at stages 7 and 8 writing the descriptor FIFO directly, the state cache at
11 entries with the extractor piece at stage 8) with latency unchanged, and registered the
stall into the cache banks, the payload FIFO's reads and ready and the cache write-back select,
which now meet the clock at placement. The extractor's ranking (-1,269.5 ps), its assembly into
the descriptor FIFO (-518.8 ps) and the event counters (-388.5 ps) still miss in the whole
design, where synthesis deepens every path towards the serial front's chain (run r14).

Run r27 routed the present netlist with the clock tree of run r24 (clusters bounded by clock pin
load, balance steps measured from the delay cells) and the grid of run r25 (strap pairs beside
every macro edge that faces rows, M5 at half pitch outside the pass-through column). On its
routed wires, against run r23 with r17's tree: insertion 319.9 to 391.5 ps (397.2 to 467.7 ps),
skew 71.5 ps (70.5 ps), worst tree pin slew 157.7 ps at SS with 42 pins over 60 ps (281.2 ps,
81), and 1,526 slew misses with the worst at 456.8 ps (5,059, over 1 ns). The global route stage
now repairs the nets that break a limit on the global routes, which leaves none there, and every
pin that still breaks the slew limit after detailed routing stood at 60% to 100% of it on the
global routes, so that repair needs a margin. Hold before the ECO stage's repair is +19.4 ps at
SS, +1.0 ps at TT and -14.5 ps at FF, and +5.1 ps at SS and FF after it. The flow's drop
estimate gives 2.02% and 1.41% (VDD and VSS) at 177.6 mW. The ECO stage now runs in the routing
session so that the router can route the changed nets from the routes that it holds, but its
first pass ran at the pace of a full route and was stopped, and stopping make removed the routing
stage's database (the Makefile now keeps it). Fill, GDS and sign-off were therefore not run on
r27, and the last sign-off figures are still those of r09.

Run r12 moved the reset pin near the three reset-gated outputs and timed their reset paths
between the port budgets, and blocked the first tracks beside macro edges where r08's M2 marker
lay. The project's timing report times the flops behind the clock gates in shift, which OpenSTA
left untimed (13,127 of 13,127 clock pins on r09's database).

The function checks pass on the RTL of 6c3c177: bench, coverage and mutants (CI rehearsal); and on
both netlists of r09 the gate-level bench, equivalence, crossings, structure and the comparison
with the RTL. Synthesis maps the state cache's register arrays before the memory pass widens them
(flow/synth_canonicalize.tcl), so that the next full run's rtl check can prove the cache flops.

Figures come from commit 6c3c177 (bench, mutants, coverage and placed timing of the present RTL,
in its CI rehearsal), runs r08 and r09 (routing, ECO stage and sign-off of the stages of e39c4e2,
18a318b and c5b1525, unchanged up to 769c621), runs r10, r11, r16 and r17 (clock tree stages,
through global routing only), run r09's hand-off reports (the report scripts of bb31c1e and
f9e0f49 on r09's final database, and of 87056c2 for shift), run r12 (floorplan, grid and placement
stages on r09's synthesized netlist, through the clock tree), runs r13, r15 and r18 to r20 (units
alone), run r21 (the back end), run r22 (the revised front integrated), run r23 (the present
netlist, 342b3ea, through detailed routing and the ECO stage's repair), runs r24 and r25 (clock
tree and grid stages of 4544a81 and a2560f0 on r23's placement, through global routing), runs r26
and r27f (the front model alone, 529cdd6 and 342984d), run r27 (the present netlist with the
stages of 4b97fad through detailed routing and the ECO stage's repair, its own checks on the
routed wires) and run r27h (the interface, integration and virus documents against the RTL and
bench of 529cdd6, with four directed cases).

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| core clock setup at SS, func and bist | 943.4 ps, WNS >= 0 (-47 ps at placement) | WNS -9,972 ps placed, -10,853 ps on global routes, -11,071 ps at sign-off (6,555 of 27,964 endpoints); placed WNS -10,029.9 ps with the present RTL and stages; -1,666.3 ps placed with the revised front at a trial outline, before timing repair; -11,131.6 ps on r27's routed wires | r07, r08, r09; CI rehearsal of 6c3c177; r22; r27 | open: serial parser front in stage 5 (r06); the revised front does not fit the outline |
| hold at SS, TT, FF | >= 0 | -56.8 ps SS (23 endpoints), -101.9 ps TT (125), -129.0 ps FF (411), at sign-off; +5.0 ps after the routing stage's repair on global routes with r11's tree and locked legalization; -12.7 ps on the routed wires of r23 before the ECO stage's repair, +5.4 ps after it (SS and FF); on r27's routed wires +19.4 ps SS, +1.0 ps TT, -14.5 ps FF (3 scan inputs) before the ECO stage's repair, +5.1 ps at SS and FF after it | r08, r09; r11; r23; r27 | open: not yet through a full run |
| output budget of the reset-gated valid | 420 ps | `core_rst_n` to `m_axis_data_tvalid` -458.6 ps at SS at sign-off; +58.1 ps (and +34.0 ps to `s_axis_tready`, +111.7 ps to `m_axis_desc_tvalid`) on r12's clock tree database, placement wires | r08, r09; r12 | open: not yet through a full run |
| clock pulse width | >= 0 | -46.8 ps at SS on one flow-state cache flop | r08, r09 | open |
| clock skew and insertion at SS | under 30 ps, under 300 ps | 410.4 ps and 333.5 to 743.9 ps on extracted wires (own check); 80.6 ps and 297.7 to 378.3 ps on a fresh global route with r17's tree, not yet routed; 70.5 ps and 397.2 to 467.7 ps on r23's routed wires (r17's tree, present netlist); 55.4 ps and 283.1 to 338.5 ps with r24's tree on a fresh global route; 71.5 ps and 319.9 to 391.5 ps on r27's routed wires (r24's tree) | r08, r09; r17; r23; r24; r27 | open: skew over 30 ps, insertion over 300 ps |
| scan shift setup at SS | 10 ns | WNS -2,015 ps at sign-off (the functional paths of the parser front, timed into the scan flops' data pins); -2,075.0 ps on r27's routed wires (project's timing script) | r08, r09; r27 | open |
| port-register skew at SS | 5% of the period (47.2 ps) | 154.6 ps (137 of 2,342 port registers over) | r08, r09 sign-off | open |
| clock slew, every corner | 60 ps | 492.6 ps at TT at a flow-state cache flop (259 of 13,114 clock pins over); 106.3 ps at TT and 108.9 ps at SS at tree pins on a fresh global route with r17's tree (18 and 30 pins over); 281.2 ps at SS and 279.0 ps at TT at tree pins on r23's routed wires (81 and 58 pins over); 68.9 ps and 64.1 ps with r24's tree on a fresh global route (4 and 2 pins over); 157.7 ps at SS and 156.2 ps at TT at tree pins on r27's routed wires (42 and 26 pins over) | r08, r09 sign-off; r17; r23; r24; r27 | open |
| slew and capacitance | Liberty limits (320 ps, 92.16 fF) | 2,887 pins over slew (worst 2.97 ns), 22 over capacitance, at SS; 5,059 over slew and 34 over capacitance on r23's extracted wires before the ECO stage's repair, 1,374 and 7 after it; 0 on r27's global routes after their repair, 1,526 over slew (worst 456.8 ps) and 3 over capacitance on its routed wires, 425 and 3 after the ECO stage's repair (not routed) | r08, r09; r23; r27 | open |
| static IR at the virus power | <= 2.4% per rail (3% at 1.25 times) | VDD 2.66%, VSS 2.50% at 101.5 mW (TT, virus window; 34.0 mW of it the stated SRAM power, an assumption); the project's report gives 2.56% and 2.44%, and 3.19% and 3.05% at 1.25 times; the flow's own estimate on the tree database 2.27% and 2.26% with r12's grid, 2.02% and 1.42% with r25's (169 mW with every output toggling in half the cycles); 2.02% and 1.41% at 177.6 mW on r27's global route database (same estimate) | r08, r09 sign-off; r09 hand-off reports; r23, r25; r27 | open |
| latency, stream in to descriptor out | <= 11 cycles | 10 (also 10 with the revised front) | bench of 6c3c177 (CI rehearsal); r22 | met |
| lost cycles beyond the throughput rule | 0 | 0 in every run that measures it (also with the revised front) | bench of 6c3c177 (CI rehearsal); r22 | met |
| bench runs on RTL | all pass | 15 of 15 items, with a directed case for each finding of the revised front's review; 15 of 15 with the revised front in place of the serial one | bench of 6c3c177 (CI rehearsal); r22 | met |
| bench on the netlists | all pass | 22 of 22 items (the BIST run reads its pins between clock edges since 47a1953) | r09 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28), 90% (18) | 6c3c177 (CI rehearsal) | met; 4 survivors argued equivalent (below) |
| coverage | 90% lines and branches | 99.82% lines, 99.80% branches | 6c3c177 (CI rehearsal) | met; in CI from RTL freeze |
| equivalence, final to synthesized netlist | proved | 6 of 6 items | r09 sign-off | met |
| final netlist against the RTL | matches | 7 of 7 items, with three `[[retimed]]` entries; outputs proved, but only 31 of 13,201 register next states and 603 of 1,862 macro inputs proved, the rest compared over 20,000 random cycles | r09 sign-off | weak: needs the synthesis hook that keeps the cache arrays' names |
| cells | about 48,000 in the requirements; the locked limits plan 113,000 (ceiling 226,000) | 112,564 synthesized, 128,544 in the final netlist; 119,121 synthesized with the back end of r21; 218,670 synthesized with the revised front | r05, r08; r21; r22 | within the locked ceiling; the revised front leaves 7,330 for repair |
| outline | 1.3:1 from 52% utilization | 243.594 x 187.380 um at 51.7% | r07 | fixed at RTL freeze |
| utilization at the floorplan | at most 60% at the fixed outline | 54.5% with the serial front; 84.2% with the revised front (placement refused) | r21; r22 | met for the design; open for the revised front (front-area) |
| utilization, final | none | 57.9% (cells, taps and macros over the core) | r08, r09, own check | measured |
| SLVT share | <= 35% of cells | 19.5% (25,084 of 128,544) | r08, r09, own check | met |
| routing, DRC, LVS | clean | routing: one M2 spacing marker beside context bank 0; DRC and LVS pass (DRC on 95 of 475 windows; macros as abstracts); no marker and no antenna violation after the ECO stage's route of r23 (present netlist, r12's track blockages), before fill and DRC; 25 markers after r27's routing stage (22 shorts, 3 spacing, M2 and M3), its ECO route stopped | r08, r09 sign-off; r23; r27 | open: markers on the present netlist |
| scan shift, four-state reset, BIST on the final netlist | pass | 32 chains of 13,094 flops, reset, BIST and 13 planted macro faults pass | r08, r09, own checks | met |

The cell count is far above the requirements' estimate of about 48,000. The largest parts are
the flow-state cache (about 21,600 cells as a unit with 10 entries, 11 since run r21), the parser front (about
30,000) and the extractor (about 36,000). DESC_SLOTS is 5 because a word can emit ten descriptors
(*l7p_slice specification*, Fields in one word), so four slots would break the throughput rule;
only 5 was synthesized. The locked limits now plan about 113,000 cells with a ceiling of 226,000,
and carry the outline as a goal on the die area.

Four mutants survive in the CI rehearsal of 6c3c177, and each is argued equivalent under the
specification rather than left without a test. The parser's skid-full flag kept on its normal
update during reset clears itself one edge after the reset starts, so any reset of the specified
minimum length gives the same outputs. The extractor's decode at lane 27 is used only when a pass
starts at lane 27 in a name, and a pass after a counted-region end starts in MSG or CDATA_CR,
which cannot reach a name in one byte; this depends on the parser front and is checked again when
the front is replaced. The AHB read-data mux differs only outside read data phases, where the
interface does not define `ahb_hrdata`. The descriptor FIFO's BIST read enable adds reads in BIST
mode that no compare uses. The cache's header-piece write match, a survivor of earlier draws, was
not drawn this time; it changes nothing while the serial front writes the header piece as zeros,
and the revised front uses that piece (39 bits in each entry and bank row).
Two coverage points are missed: the AHB slave's default state arm, reachable only from a power-up
state before the first fabric reset, and the cache's duplicate-entry search, which feeds an
assertion and is excluded with that reason.

Open work, most important first. Setup cannot close with the serial front, and the revised
front of revision 1 has missed the outline three times, so closing setup needs a further revision
of the plan's front, which the present plan does not give; until then the design is not signed
off, and the rest of closure goes on from the serial front's netlist. The extractor's ranking and
assembly and the event counters also miss, only in the whole design. The clock tree misses skew
(71.5 ps) and insertion (391.5 ps) on r27's routed wires; it reaches 99% of the flops only by
313.5 ps through seven LVT cells (r24), and its port-register skew is still r09's. The global
route stage's electrical repair needs a margin, since r27's routed misses all stood at 60% to 100%
of the limit on the global routes. The ECO stage's route of the changed nets ran at the pace of a
full route in the routing session, as it did in a session of its own, so the ECO stage still
costs about as much as a full route. The reset-gated valid outputs' budget has not been timed on
routed wires since r12. Then a full `make signoff` with the stages of r27, whose rtl check should
prove the cache flops and whose `[[retimed]]` entries need checking against the rank register's
copy of the connection-end flag, and hold at TT after the ECO stage's repair. Flat timing across
a hierarchy does not apply: the design is one flat level.

Weaknesses found and not yet fixed: the reference's table walk takes a bare LF inside a
Content-Length value as a line end without its digit checks, so that one table entry differs
from the machine (no bench case reaches it); the reference keeps only the last ten hex digits of
a chunk-size run, which matters only past the ninth digit, itself an error; the lane stage's
word facts read the loop's pass kind, whose extra load is untimed in the loop's harness; the
unit tests of the revised front share authors with their units; the harness figures vary by
about 50 ps between near-equal netlists, and the front's area by about 250 um2 between
syntheses of equal RTL (r26); the third front form (r27f) was not reviewed, and the
specification's pipeline table and the state cache's entry count still name the 4/5 skid that the
model's pass register replaced; the flow's drop estimate assumes the same activity everywhere,
so it cannot show the virus gathering in the tokenizer and banks; the clock slew check reads no
limit from the modes' constraints, which set none, so the 60 ps figures above come from a copy of
the functional constraints with the limit added; and r27's routed figures come from the routing
stage's wires without the ECO stage's repair, since no routed database was kept.

## Documents

- doc/spec.rst: the specification and plan (parse rules, descriptors, throughput, pipeline,
  flow state).
- doc/interface.rst: ports, registers, resets and test pins as seen from outside.
- doc/implementation.rst: floorplan, power grid, clock tree, constraints and flow.
- doc/design_review.rst: review findings, fixes and the tests that cover them.
- doc/integration.rst: notes for the chip team (pins, budgets, clocks, resets, test modes,
  power and views).
- runs/: run table and run records.

## Building and checking

Required tools, all installed on the project's machines and not served by a package registry:
`signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`),
Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs
Rumur (Debian package `rumur`) and a C compiler; it is not part of CI.

| command | what it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench`, mutants and coverage, the directed cases of tests/cases (`make cases`), synthesis and the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make unit` | unit testbenches of the RTL blocks; of the revised front's stage 2, first-line summaries, blocks and lane stage, each against the reference word tables or lane walk of tests/unit; of its stage-5 loop on reference tables; and of the revised front joined from its units (`REVISED=units`) |
| `make harness`, `make harness-extract` | the revised front's stage-5 loop, stage 2, stages 3 and 4 (first-line summaries and blocks) and lane stage, and the extractor, each placed alone at SS with scan flops, clock gates and 5% OCV |
| `make bench-revised` | the top-level testbench's 11 runs on the slice with the revised front (tests/unit/front_units.sv and the units under tests/harness) in place of the design's parser |
| `make model` | the state cache's Murphi model of the revised pipeline (about 2 minutes on 6 threads), and two copies that must fail: one without the stage-8 bypass and one in which stage 5 uses its own count look-ahead in place of stage 4's |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make timing-report`, `make ir-report` | on the final database: setup and hold by mode and corner, and the static drop per rail at the virus power, at 1.25 times, in shift and in BIST (both are final checks of `make signoff`) |
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage, fill), the full sign-off run, the hand-off views and the project's final checks (`make final-checks`); ran from a clean clone in r09 (4 h 04 min to the views, then the sign-off run); `SIGNOFF_ARGS=--record` also writes runs/signoff.csv |

The project's own final checks (tests/final/run.sh, called by `make final-checks`) simulate a
scan shift through every chain, a four-state reset run and BIST with a planted fault in each
macro on the netlist in Icarus, and check utilization, SLVT share, clock skew and insertion and
clock-path slew on the database; each is seen to refuse a planted bad input. On the final
layout of r08 and r09 all passed but the clock tree check (skew 410.4 ps, insertion up to
743.9 ps at SS). No mode's constraints limit clock-path slew, so that check has nothing to measure and says
so; the clock slew limit of sign-off's clocks check stands in signoff/pending.

runs/signoff.csv is written by `signoff run --record` (through `make signoff
SIGNOFF_ARGS=--record`) and holds the main figures of run r09, against which later runs are
compared.

`make ci` (`.ci/run`) took 54 minutes from a clean clone of 33289a8 on this machine's 15
cores (05:01 to 05:55 UTC), beside other runs, most of it mutants, coverage, synthesis and
placement; every step passed, the directed cases included. Later commits change the global
route stage (which CI does not run), documents and run records.

`build/` is a work folder that nothing in the repository contains; on a development machine it
may be a link to a cache folder.
