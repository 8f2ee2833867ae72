# l7p_slice

l7p_slice is one HTTP/1.x parser slice of a deep-packet-inspection processor, in ASAP7 at
1.06 GHz. It takes reassembled TCP payload for 512 flows as one 32-byte word per core cycle on a
256-bit AXI4-Stream input, passes the payload through, emits up to five 64-bit field descriptors
per cycle (type, offset, length, CRC-16 name hash), keeps a 256-bit parse state per flow in SRAM,
and hosts two pipeline stages of a neighbouring block's 512-bit result bus. Registers and counters
sit on AHB-Lite on a 500 MHz fabric clock.

![Final layout of l7p_slice, run r31](runs/r31_final_small.png)

Final layout of run r31 with fill (signal wires shown, supply mesh hidden): context banks south
centre, descriptor FIFO north-east, payload FIFO south-east, tokenizer and stream input to the
west.

## Status

The design is not signed off, and release 1.0 has not been made. The last full run is r31
(runs/r31_clean_clone_record.rst): `make signoff SIGNOFF_ARGS=--record` from a clean clone of
8738033 with an empty build folder, which reached the GDS in 3 h 39 min and ended its sign-off
run 5 h 28 min after the start. Its verdict:

    SIGNOFF FAIL l7p_slice (not signed off): 22 passed; failed: routing, drc; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routing and drc checks failed only because their pending rows were no longer needed (now
removed): sign-off's routing check reads no open net, no short and no rule violation, and its
DRC no error on the 95 of 475 windows that it reads. runs/signoff.csv now holds r31's figures (its bench figures renewed by run r32), so release 1.0 needs one more
sign-off run with `--release` on r31's build or on a rebuild of this commit's flow (the
procedure is under Building and checking).

The main miss is setup. The design's parser front is still the serial chain of 32 byte steps in
stage 5, which misses the core clock by 10.9 ns at SS (r31). The revised front of the
specification (*l7p_slice specification*, Parser front) is built from its units and checked
against the specification's machine (runs r15 and r18 to r20), and joined in place of the serial
front (run r22) it passes the bench, 15 of 15 with no cycle lost beyond the design's own
throughput events and `latency_cycles` 10. But
it does not fit the fixed outline, and three attempts have missed (signoff/pending, row
front-area): with the rest of the slice its cells fill 84.2% of the core against the cap of 60%
(run r22), and measured alone against a budget of 7,417 um2 the second attempt reached
16,786.3 um2 (run r26) and the third 16,218.3 um2 (run r27f), 2.19 times the budget. The parts
that do not depend on the control table take 8,208.4 um2 alone, so no narrower table can bring
it within the budget. The design therefore keeps the serial front, the revised front stays a
parser model under tests (`make bench-revised`), and closing setup needs a further revision of
the plan's front.

Against the last full sign-off (r28), r31's flow buffers the bare ports in the global route
stage and balances the clock tree before the clock tree stage's hold repair. On r31's layout
every port has a buffer (49 bare ports in r28), no `pt_in_data` input misses its budget (552
input paths missed in r28, worst `pt_in_data[155]` at -316.4 ps), DRC finds no error on the
95 of 475 windows that it reads, LVS and the routing check pass with no pending row, and hold, the pulse width, the static drop
and the port-register skew still pass. What stays open besides setup:

- 83 input paths over their budgets at SS in func: from the two ready inputs (55, worst
  `m_axis_desc_tready` at -129.6 ps), which reach clock-gate enables through logic, and from
  `pt_in_valid` (16), `s_axis_tvalid` (8) and `s_axis_tkeep` (4), whose paths have not been
  examined.
- One pass-through output over its 470 ps budget by 2.1 ps (`pt_out_data[256]`; r28: two, by
  up to 12.6 ps).
- Four pins over the kit's 320 ps slew limit at SS (worst 336.9 ps), on long nets between
  `BUFx16f` repeaters that the ECO stage's repair on the extracted wires did not split (0 in r28).
- The router's own report still lists 38 markers (r28: 65, r29: 21), 37 of them at the
  north-west corner of context bank 0, where signal wires meet the M3 pads of the grid's via
  stacks, and the ECO stage's thirty passes do not move them. Sign-off's routing, DRC and LVS
  checks do not read them as errors; why the two differ was not traced.
- The clock tree: skew 70.2 ps and insertion up to 439.8 ps on the routed wires at SS (own
  check) against 30 ps and 300 ps, and three clock pins at 64.3 ps against the 60 ps slew limit
  at TT (r28: 74.9 ps).
- The rtl check still compares 15,903 of its 46,988 points over random cycles rather than
  proving them.
- Throughput: the parser spends a cycle at the end of every Content-Length body in a word, which
  the requirements' rule does not allow, so on 600 back-to-back responses with five-byte bodies
  the slice takes 0.584 words per cycle where the rule asks for one (run r32; signoff/pending,
  goal `bench_max_lost_cycles`, 706 lost cycles in `test=directed`).

Figures come from run r31 (the clean clone of 8738033; every row marked r31 below), run r32
(`signoff run --only lock,design,bench --record` and `--only bench,goals` at f1badca, the bench
whose lost-cycle figure counts only the requirements' events), run r28
(the last sign-off before r31, on the same RTL), runs r08 and r09 (the sign-offs before that, on
the RTL frozen at 01d0fde), the CI rehearsal of 33289a8 (bench, mutants and coverage of the
present RTL), runs r22, r26 and r27f (the revised front) and run r07 (the outline).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| core clock setup at SS, func and bist | 943.4 ps, WNS >= 0 | WNS -10.884 ns (5,719 of 31,878 endpoints in func); -1,666.3 ps placed with the revised front at a trial outline (r22) | r31 sign-off | open: serial parser front in stage 5; the revised front does not fit the outline |
| setup at TT and FF, func and bist | WNS >= 0 | -7.641 ns TT, -5.905 ns FF | r31 sign-off | open: as above |
| scan shift setup at SS | 10 ns | -1.827 ns (the parser front's functional paths into scan flops) | r31 sign-off | open |
| hold at SS, TT, FF, every mode | >= 0 | passes; worst +22.2 ps SS, +11.2 ps TT, +4.4 ps FF in func (project's timing report) | r31 sign-off and timing report | met |
| clock pulse width | >= 0 | passes | r31 sign-off | met |
| port budgets | 380 ps in and 420 ps out (stream), 470 ps (pass-through), 900 ps (AHB) | outputs: `pt_out_data[256]` over by 2.1 ps, the reset-gated valid outputs pass; inputs: 83 paths over at SS, 55 of them from the ready inputs (worst `m_axis_desc_tready` at -129.6 ps), none from `pt_in_data` (r28: 552 paths, worst `pt_in_data[155]` at -316.4 ps) | r31 sign-off | open |
| port-register skew at SS | 5% of the period (47.2 ps) | passes (154.6 ps in r09) | r31 sign-off | met |
| clock skew and insertion at SS | under 30 ps, under 300 ps | 70.2 ps and up to 439.8 ps on the routed wires (own check; r28: 75.4 ps and 394.9 ps) | r31 final checks | open |
| clock slew, every corner | 60 ps | 64.3 ps at TT at `u_extract.beat[1]`, 3 of 14,591 clock pins over, in every mode (r28: 74.9 ps; r09: 492.6 ps and 259 pins) | r31 sign-off | open |
| slew, capacitance, fanout | Liberty limits (320 ps, 92.16 fF) | 4 pins over the slew limit at SS, 3 at TT and 2 at FF in every mode (worst `_211640_/B1` at 336.9 ps), behind `BUFx16f` wire repeaters; capacitance and fanout pass | r31 sign-off | open |
| buffer at every port | a buffer or pad | passes (93 port buffers; 49 bare ports in r28) | r31 sign-off | met |
| static IR at the virus power | <= 2.4% per rail (3% at 1.25 times) | VDD 1.81%, VSS 1.17% (sign-off, TT, virus window; the stated SRAM power is an assumption); the project's IR report gives 1.68% and 1.08% at 110.1 mW, and 2.10% and 1.36% at 1.25 times (137.6 mW), worst at a clock buffer near the north-west corner (VDD) and a macro clock buffer in the south-east (VSS); the virus at twice its power is refused; scan shift 0.17% and 0.16%, BIST 0.81% and 0.87% | r31 sign-off and IR report | met |
| routing, DRC, LVS | clean | 38 router markers after the ECO stage's 30 route passes, all of them the routing stage's (37 at the north-west corner of context bank 0); DRC no error on the 95 windows read (r28: 8, r29: 1); LVS passes (no device extraction in the kit); sign-off's routing check: no open net, no short, no rule violation | r31 ECO stage and sign-off | met at sign-off; router markers open |
| latency, stream in to descriptor out | <= 11 cycles | 10 (also 10 with the revised front) | r31 sign-off (bench); r22 | met |
| throughput: one word per cycle, less one cycle for each chunk boundary, each same-bank flow switch and each word that closes more than four fields (requirements) | `lost_cycles` 0 in every run | `lost_cycles` 706 in `test=directed`, 576 of them on 600 back-to-back responses with five-byte Content-Length bodies: 807 words in 1,383 cycles, 0.584 words per cycle; 0 in `test=virus`, `test=switch` and `test=random,seed=2`, whose switch and dense-word allowances outnumber their stalls (no figure for mixed traffic); `design_lost_cycles`, which also allows the end of every Content-Length body, 0 in every run | r32 (bench at f1badca) | open: the parser spends a cycle at every Content-Length body end |
| bench on RTL and netlists | all pass | 15 of 15 on RTL, 22 of 22 on the netlists | r31 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 | 2 of 2 items; four survivors argued equivalent (below) | r31 sign-off | met |
| coverage | 90% lines and branches | 4 of 4 items; 2 of 680 points excluded with their reason | r31 sign-off | met |
| equivalence, final to synthesized netlist | proved | 6 of 6 items | r31 sign-off | met |
| final netlist against the RTL | matches | 7 of 7 items, but 15,903 of 46,988 compare points rest on 20,000 random cycles | r31 sign-off | weak: not a full proof |
| crossings, structure, placement, macros, grid, power, parasitics, corners | pass | pass | r31 sign-off | met |
| cells | about 48,000 in the requirements; the locked limits plan 113,000 (ceiling 226,000) | 108,286 counted by sign-off's size check; 136,835 in the final database with fill cells excluded | r31 | within the locked ceiling |
| outline | 1.3:1 from 52% utilization | 243.594 x 187.380 um | r07 | fixed at RTL freeze |
| utilization, final | none | 62.2% (cells, taps and macros over the core) | r31 final checks | measured |
| SLVT share | <= 35% of cells | 18.9% (25,930 of 136,835) | r31 final checks | met |
| scan shift, four-state reset, BIST on the final netlist | pass | 32 chains of 14,571 flops (longest 469), reset, BIST (5,125 cycles) and a planted fault in each of the 13 macros refused | r31 final checks | met |

The cell count is far above the requirements' estimate of about 48,000. The largest parts are
the flow-state cache (about 21,600 cells as a unit with 10 entries, 11 since run r21), the parser front (about
30,000) and the extractor (about 36,000). DESC_SLOTS is 5 because a word can emit ten descriptors
(*l7p_slice specification*, Fields in one word), so four slots would break the throughput rule;
only 5 was synthesized. The locked limits now plan about 113,000 cells with a ceiling of 226,000,
and carry the outline as a goal on the die area.

Four mutants survive at r31's sign-off (the same four as at r28's and in the CI rehearsal of 6c3c177), and each is argued equivalent under the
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
design. Next, release 1.0 from r31's record (under Building and checking), with no change of the
flow in between, since the release run compares its figures with the record. After it, in the
flow: a lower placement density at the north-west corner of context bank 0 for the router's 38
markers; a repeater in the middle of the long `BUFx16f` nets that the ECO stage's repair leaves
over the slew limit (that repair sees the new nets without parasitics, EST-0027, and the old ones
with their full extracted load); the ready inputs `m_axis_desc_tready` and `m_axis_data_tready`,
which reach clock-gate enables through logic, and the valid inputs' paths, not yet examined; the
clock tree's skew (70.2 ps) and insertion (439.8 ps), which needs a shorter tree than seven LVT
cells from the pin (r24), since the balance only adds delay (4,410 delay buffers in r31); and the
rtl check's random comparison. Flat timing across a hierarchy does not apply: the design is one
flat level.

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
project's timing report and sign-off differ slightly on the same layout (r28: hold at TT +9.1 ps
against +12.2 ps), which was not examined; sign-off's DRC reads 95 of the die's 475 windows, and
on r29's layout its one error (V1.S.2 at (147.63, 147.05) um) was a router via on the M1 of an
`ICGx8DC` clock pin 18 nm corner to corner from the cell's own V1, a rule that the kit's
technology LEF does not give the router, so the windows not read may hold more (627 such
gates in r29); the clock tree stage counts the net from a delay chain's last buffer to a leaf
buffer as a trunk net; the extra clock power of the delay buffers has not been measured apart
from the total; the global router's count of extra iterations moves with small changes (7 to
14 in r29 to r31), so a change can leave a run in overflow; the bench's lost-cycle figures are
clamped sums over each measured stretch, so in the runs with many flows the switch and
dense-word allowances hide the cycles that body ends cost, and the bench gives no lost-cycle
figure for mixed traffic (*l7p_slice design review*, row P12); and sign-off's lock check reads
N/A in a clone outside the project's working folder, so r31's run did not compare the locked
limits (the working copy's own are unchanged against the lock).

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
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage, fill), the full sign-off run, the hand-off views and the project's final checks (`make final-checks`); from a clean clone in r31, 3 h 39 min to the GDS (detailed route 1 h 31 min, ECO stage 47 min) and 5 h 28 min to the end of sign-off (1 h 48 min at twelve jobs), which runs beside the views and final checks; `SIGNOFF_ARGS=--record` also writes runs/signoff.csv, and `--release` must be a later run of its own |

The project's own final checks (tests/final/run.sh, called by `make final-checks`) simulate a
scan shift through every chain, a four-state reset run and BIST with a planted fault in each
macro on the netlist in Icarus, and check utilization, SLVT share, clock skew and insertion and
clock-path slew on the database; each is seen to refuse a planted bad input. On the final
layout of r31 all passed but the clock tree check (skew 70.2 ps, insertion up to 439.8 ps at
SS). No mode's constraints limit clock-path slew, so that check has nothing to measure and says
so; the clock slew limit stands in sign-off's clocks check.

runs/signoff.csv is written by `signoff run --record` (through `make signoff
SIGNOFF_ARGS=--record`) and holds the main figures of run r31, with the bench's figures renewed by
run r32 (`--only lock,design,bench --record`), against which later runs are compared. Release 1.0 is made by a sign-off run with `--release` on the same flow: `signoff run
signoff/l7p_slice.toml -j 12 --release --out build/signoff/release` in r31's build folder if it
still exists, or `make signoff SIGNOFF_ARGS=--release` from a clean clone of the commit that
holds r31's record. Its verdict is quoted here with the run and commit.

`make ci` (`.ci/run`, with an empty HOME) took 64 minutes from a clean clone of d658879 on this
machine's 15 cores, and every step passed: bench 15 of 15, mutants 2 of 2 items (the same four
survivors as at r31's sign-off), coverage 4 of 4, the directed cases, the early sign-off checks
and the floorplan check. Its lock check read N/A, since a clone outside the project's working
folder has no locked files to compare. The commits after it change only the README.

`build/` is a work folder that nothing in the repository contains; on a development machine it
may be a link to a cache folder.
