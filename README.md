# l7p_slice

l7p_slice is one HTTP/1.x parser slice of a deep-packet-inspection processor, in ASAP7 at
1.06 GHz. It takes reassembled TCP payload for 512 flows as one 32-byte word per core cycle on a
256-bit AXI4-Stream input, passes the payload through, emits up to five 64-bit field descriptors
per cycle (type, offset, length, CRC-16 name hash), keeps a 256-bit parse state per flow in SRAM,
and hosts two pipeline stages of a neighbouring block's 512-bit result bus. Registers and counters
sit on AHB-Lite on a 500 MHz fabric clock.

![Final layout of l7p_slice, run r28](runs/r28_final_small.png)

Final layout of run r28 with fill (signal wires shown, supply mesh hidden): context banks south
centre, descriptor FIFO north-east, payload FIFO south-east, tokenizer and stream input to the
west.

## Status

The design is not signed off, and release 1.0 has not been made. The last full sign-off is that
of run r28 (runs/r28_full_run.rst), with the stages of 89eed8c built in r27's build folder, not
from a clean clone. Its verdict:

    SIGNOFF FAIL l7p_slice (not signed off): 20 passed; failed: ir, drc, lvs, slack, record; open: routing, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ir check failed only because its pending row was no longer needed (now removed), and the
record check because runs/signoff.csv still holds r09's figures, which r28 moved.

Run r29 (runs/r29_clean_clone.rst) ran `make signoff` from a clean clone of 55d9a03 with an
empty build folder. Every stage to the ECO repair gave r28's figures, the ECO stage's route of
up to thirty passes cleared every marker of its own and left the routing stage's 21, and the
run reached the GDS in 3 h 57 min and the views in 4 h 08 min. Its sign-off run stopped at once,
because `--release` compares figures with runs/signoff.csv and so cannot run together with
`--record` (`SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own`). Release 1.0 therefore needs a `make signoff SIGNOFF_ARGS=--record` whose record is
committed, and then a `signoff run --release` against it. A sign-off run with `--record` alone
was started on r29's layout and had not finished when r29 was recorded, so r29 has no verdict.
Of the checks it had judged, LVS finds no short (r28: six), DRC one error (r28: eight), and
setup, the pass-through outputs, the 49 bare ports and the static drop stand as in r28.

Since 55d9a03, main buffers every port that still meets logic in the global route stage
(cf2747d) and balances the clock tree before hold repair (eba16b8), both judged at global route
in run r30 and not yet routed in detail or signed off. The ECO stage skips its route when its
repair changes no cell (f3925f3), and the IR report's scan shift and BIST workloads run beside
sign-off.

The main miss is setup: the design's parser front is still the serial chain of 32 byte steps in
stage 5, which misses the core clock by 10.7 ns at SS (r28). The revised front of the specification
(*l7p_slice specification*, Parser front) is built from its units and checked against the
specification's machine (runs r15 and r18 to r20), and joined in place of the serial front (run
r22) it passes the bench, 15 of 15 with `lost_cycles` 0 and `latency_cycles` 10. But it does not
fit the fixed outline, and three attempts have missed (signoff/pending, row front-area): with the
rest of the slice its cells fill 84.2% of the core against the cap of 60% (run r22), and measured
alone against a budget of 7,417 um2 the second attempt reached 16,786.3 um2 (run r26) and the
third 16,218.3 um2 (run r27f), 2.19 times the budget. The parts that do not depend on the control
table take 8,208.4 um2 alone, so no narrower table can bring it within the budget. The design
therefore keeps the serial front, the revised front stays a parser model under tests (`make
bench-revised`), and closing setup needs a further revision of the plan's front.

The physical classes other than setup moved in r28 against the last full sign-off (r09):
slew and capacitance now pass at every corner (2,887 and 22 misses in r09), hold passes in every
mode at SS, TT and FF (-129.0 ps at FF in r09), the clock pulse width passes, and the static drop
at the virus power passes at 1.66% (VDD) and 1.11% (VSS) against 2.4% (2.66% and 2.50% in r09).
The reset-gated valid outputs meet their port budgets. What r28 misses besides setup: 65 routing
markers left by the ECO stage's route, which sign-off reads as DRC and LVS errors (six shorts),
39 of them in one spot of the descriptor FIFO's side array where six of the ECO stage's hold cells
went; 552 input paths over their budgets at SS (worst `pt_in_data[155]` at -316.4 ps), behind
hold cells that the clock tree stage's hold repair, allowed to break setup, put on the input pins
(814 in the final netlist) because their registers are clocked late against the mean arrival; two pass-through outputs over their budget by 12.6 ps; 49 ports without a buffer;
the clock tree (skew 75.4 ps and insertion 394.9 ps against 30 ps and 300 ps) and three clock pins
over the 60 ps slew limit at TT (74.9 ps); the port-register skew now passes;
and the rtl check still compares 15,900 of its 47,000 points over random cycles rather than
proving them. In r29 the thirty passes of the ECO stage's route cleared the side array's
markers, and the 21 that remain are the routing stage's (16 of them signal wires against supply
straps on M3 north of context bank 0); on that layout sign-off's LVS finds no short and its DRC
one error. In r30 the balance before hold repair left no failing
`pt_in_data` path on the global routes (475 in r29), and 93 ports got a buffer.

Figures come from run r28 (the stages of 89eed8c, its final checks run again with the fault
planting of 640d09c; every row marked r28 below), run r29 (the clean clone of 55d9a03, to the
views) and run r30 (global routes of the flow of eba16b8), runs r08 and r09 (the last sign-off before r28, on the RTL frozen at 01d0fde), the CI rehearsal
of 33289a8 (bench, mutants and coverage of the present RTL, the same RTL as r28), runs r22, r26
and r27f (the revised front) and run r07 (the outline).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock setup at SS, func and bist | 943.4 ps, WNS >= 0 | WNS -10.723 ns (6,213 of 31,878 endpoints in func); -1,666.3 ps placed with the revised front at a trial outline (r22) | r28 sign-off | open: serial parser front in stage 5; the revised front does not fit the outline |
| setup at TT and FF, func and bist | WNS >= 0 | -7.557 ns TT, -5.825 ns FF | r28 sign-off | open: as above |
| scan shift setup at SS | 10 ns | -1.666 ns (the parser front's functional paths into scan flops) | r28 sign-off | open |
| hold at SS, TT, FF, every mode | >= 0 | passes; worst +20.6 ps SS, +9.1 ps TT, +5.0 ps FF in func (project's timing report) | r28 sign-off and timing report | met |
| clock pulse width | >= 0 | passes | r28 sign-off | met |
| port budgets | 380 ps in and 420 ps out (stream), 470 ps (pass-through), 900 ps (AHB) | outputs: two pass-through outputs over by 12.6 and 9.8 ps, the reset-gated valid outputs pass (+75.2 ps and better); inputs: 552 paths over at SS, worst `pt_in_data[155]` at -316.4 ps, behind hold cells on the input pins; on the global routes of eba16b8's flow no `pt_in_data` path fails (475 with 55d9a03's, r29), and the ready inputs still do (28 and 22) | r28 sign-off; r30 (global routes, flow constraints) | open |
| port-register skew at SS | 5% of the period (47.2 ps) | passes (154.6 ps in r09) | r28 sign-off | met |
| clock skew and insertion at SS | under 30 ps, under 300 ps | 75.4 ps and 319.5 to 394.9 ps on the routed wires (own check) | r28 final checks | open |
| clock slew, every corner | 60 ps | 74.9 ps at TT at `u_extract.beat[1]`, 3 of 14,591 clock pins over, in every mode (492.6 ps and 259 pins in r09) | r28 sign-off | open |
| slew, capacitance, fanout | Liberty limits (320 ps, 92.16 fF) | pass at every corner | r28 sign-off | met |
| buffer at every port | a buffer or pad | 49 ports meet logic directly (`ahb_haddr` and others); the global route stage now buffers every port that meets logic (93 in r30, not yet signed off) | r28 sign-off; r30 | open |
| static IR at the virus power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.66%, VSS 1.11% at 102 mW (TT, virus window; 34.0 mW of it the stated SRAM power, an assumption); the project's IR report gives 1.55% and 1.04%, and 1.94% and 1.30% at 1.25 times (127.7 mW), worst at a clock buffer near the north-west corner (VDD) and a macro clock buffer in the south-east (VSS); scan shift 0.17% and 0.16%, BIST 0.69% and 0.83%; the virus at twice its power is refused | r28 sign-off and IR report | met |
| routing, DRC, LVS | clean | r29: 21 router markers after the ECO stage's 30 route passes, all of them the routing stage's (16 against supply straps on M3 north of context bank 0); DRC 1 error (V1.S.2 at (147.63, 147.05) um) on the 95 windows read; LVS no short; r28: 65 router markers after the ECO stage's route; DRC: 8 errors in 4 rules on 95 of 475 windows (M4 bend and spacing, V4 and V1 spacing, all but one in the spot above); LVS: 6 shorts on those markers (no device extraction in the kit); sign-off's routing check: no open net, 41 rule violations (37 at that spot) | r29 ECO stage and sign-off run (DRC and LVS); r28 sign-off | open: DRC and routing markers |
| latency, stream in to descriptor out | <= 11 cycles | 10 (also 10 with the revised front) | r28 sign-off (bench); r22 | met |
| lost cycles beyond the throughput rule | 0 | 0 in every run that measures it | r28 sign-off (bench) | met |
| bench on RTL and netlists | all pass | 15 of 15 on RTL, 22 of 22 on the netlists | r28 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 | 2 of 2 items; four survivors argued equivalent (below) | r28 sign-off | met |
| coverage | 90% lines and branches | 4 of 4 items; 2 of 680 points excluded with their reason | r28 sign-off | met |
| equivalence, final to synthesized netlist | proved | 6 of 6 items | r28 sign-off | met |
| final netlist against the RTL | matches | 7 of 7 items, but 15,900 of 47,000 compare points rest on 20,000 random cycles (descriptor FIFO macro inputs first) | r28 sign-off | weak: not a full proof |
| crossings, structure, placement, macros, grid, power, parasitics, corners | pass | pass | r28 sign-off | met |
| cells | about 48,000 in the requirements; the locked limits plan 113,000 (ceiling 226,000) | 108,286 counted by sign-off's size check; 133,847 in the final database with fill cells excluded | r28 | within the locked ceiling |
| outline | 1.3:1 from 52% utilization | 243.594 x 187.380 um | r07 | fixed at RTL freeze |
| utilization, final | none | 61.3% (cells, taps and macros over the core) | r28 final checks | measured |
| SLVT share | <= 35% of cells | 19.4% (25,934 of 133,847) | r28 final checks | met |
| scan shift, four-state reset, BIST on the final netlist | pass | 32 chains of 14,571 flops (longest 469), reset, BIST (5,125 cycles) and a planted fault in each of the 13 macros refused | r28 final checks | met |

The cell count is far above the requirements' estimate of about 48,000. The largest parts are
the flow-state cache (about 21,600 cells as a unit with 10 entries, 11 since run r21), the parser front (about
30,000) and the extractor (about 36,000). DESC_SLOTS is 5 because a word can emit ten descriptors
(*l7p_slice specification*, Fields in one word), so four slots would break the throughput rule;
only 5 was synthesized. The locked limits now plan about 113,000 cells with a ceiling of 226,000,
and carry the outline as a goal on the die area.

Four mutants survive at r28's sign-off (the same four as in the CI rehearsal of 6c3c177), and each is argued equivalent under the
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
off. The extractor's ranking and assembly and the event counters also miss, only in the whole
design. Next in the flow: a full `make signoff SIGNOFF_ARGS=--record` from a clean clone of
main, whose global route stage now carries the port buffers and whose clock tree stage balances
before hold repair, so that runs/signoff.csv holds its figures, and then `signoff run --release`
for release 1.0. Such a run takes about 4 h 10 min to the views (r29) and, as in r28, about
2 h 15 min of sign-off beside the views and final checks, so it must start as soon as the
machine is ready. The routing stage's 21 markers, 16 of them signal wires against supply straps
on M3 north of context bank 0, which neither ten nor thirty passes move and which need a
floorplan or grid change there; the ready inputs `m_axis_desc_tready` and `m_axis_data_tready`,
which reach clock-gate enables through logic; the pass-through outputs' 12.6 ps; three clock pins
over the slew limit at TT; the clock tree's skew (75.4 ps) and insertion (394.9 ps), which needs a
shorter tree than seven LVT cells from the pin (r24), since the balance only adds delay (4,410
delay buffers in r30); and the rtl check's random comparison of the descriptor FIFO's macro
inputs. The ECO stage's route redoes the router's pin access and two passes over the whole die,
so it costs about 50 minutes even for a few cells (r29); it is now left out when the repair
changes nothing. Flat timing across a hierarchy does not apply: the design is one flat level.

Weaknesses found and not yet fixed: the reference's table walk takes a bare LF inside a
Content-Length value as a line end without its digit checks, so that one table entry differs
from the machine (no bench case reaches it); the reference keeps only the last ten hex digits of
a chunk-size run, which matters only past the ninth digit, itself an error; the lane stage's
word facts read the loop's pass kind, whose extra load is untimed in the loop's harness; the
unit tests of the revised front share authors with their units; the harness figures vary by
about 50 ps between near-equal netlists, and the front's area by about 250 um2 between
syntheses of equal RTL (r26); the third front form (r27f) was not reviewed, and the
specification's pipeline table and the state cache's entry count still name the 4/5 skid that the
model's pass register replaced; the clock slew check reads no limit from the modes' constraints,
which set none, so it measures nothing and sign-off's clocks check alone holds that limit; the
project's timing report reads hold at TT as +9.1 ps where sign-off reads +12.2 ps, and 18 more
failing setup endpoints in func at SS, which was not examined; r28's stages up to global
routing come from run r27's build folder, not a clean clone, and r29, the clean clone, has no
sign-off verdict; the clock tree stage counts the net from a delay chain's last buffer to a leaf
buffer as a trunk net; the extra clock power of r30's delay buffers and their share of the
virus drop have not been measured; and the global router's count of extra iterations moves
with small changes (7 to 14 in r29 and r30), so a change can leave a run in overflow.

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
| `make timing-report`, `make ir-workloads`, `make ir-report` | on the final database: setup and hold by mode and corner; the static drop per rail in scan shift and in BIST from their netlist simulations (beside sign-off); and, from sign-off's power report, at the virus power and at 1.25 times, with the doubled virus refused |
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage, fill), the full sign-off run, the hand-off views and the project's final checks (`make final-checks`); from a clean clone in r29, 3 h 57 min to the GDS and 4 h 08 min to the views (detailed route 1 h 32 min, ECO stage 1 h 00 min); sign-off took 2 h 15 min in r28, beside the views and final checks; `SIGNOFF_ARGS=--record` also writes runs/signoff.csv, and `--release` must be a later run of its own |

The project's own final checks (tests/final/run.sh, called by `make final-checks`) simulate a
scan shift through every chain, a four-state reset run and BIST with a planted fault in each
macro on the netlist in Icarus, and check utilization, SLVT share, clock skew and insertion and
clock-path slew on the database; each is seen to refuse a planted bad input. On the final
layout of r28 all passed but the clock tree check (skew 75.4 ps, insertion up to 394.9 ps at
SS). No mode's constraints limit clock-path slew, so that check has nothing to measure and says
so; the clock slew limit stands in sign-off's clocks check.

runs/signoff.csv is written by `signoff run --record` (through `make signoff
SIGNOFF_ARGS=--record`) and holds the main figures of run r09, against which later runs are
compared; r28 ran without it, and r29's sign-off refused it together with `--release`.

`make ci` (`.ci/run`, with an empty HOME) took 51 minutes from a clean clone of 11b53b0 on this
machine's 15 cores (20:00 to 20:51 UTC), beside r29's sign-off run; every step passed, the
directed cases, the early sign-off checks and the floorplan check included. The commits after it
change only documents, run records and the pending list.

`build/` is a work folder that nothing in the repository contains; on a development machine it
may be a link to a cache folder.
