l7p_slice integration
=====================

l7p_slice is a hard block of 243.594 x 187.380 um with one core clock at 1.06 GHz, one fabric
clock at 500 MHz and one supply pair. The chip places four of them behind its ingress. Each
takes reassembled TCP payload on a west stream input, passes it through to an east payload
output, emits HTTP field descriptors on an east descriptor output, and carries a neighbouring
block's 512-bit result bus from its north edge to its south edge in exactly two core cycles.
Registers sit on an AHB-Lite port on the north edge. The block holds about 119,000 cells
after synthesis (run r21) and thirteen SRAM macros. What is seen at the ports and registers is
specified in *l7p_slice interface*, and the parsing in *l7p_slice specification*.

The block is not signed off. Setup misses the core clock by about 10 ns at SS in the serial
parser front of stage 5 (-11,071 ps at sign-off of run r09, -11,410 ps on the routed wires of
run r23 after the ECO stage's electrical repair). The revised front that is meant to replace it
does not yet fit the outline, so the timing views below will change. Hold, clock skew and
insertion, slew, static drop and the reset-gated outputs are also open (Known limitations and
open items).

Every figure names the run that gave it. Run r09 is the last full run: its final database gave
the hand-off views, sign-off and the project's hand-off reports (``make timing-report`` and
``make ir-report``, run record *r09 hand-off reports*). The present RTL, whose pipeline after
stage 5 changed in run r21, was taken through detailed routing and the ECO stage in run r23 with
the floorplan, grid and placement stages of run r12 and the clock tree of run r17. Runs r24 and
r25 changed the clock tree and the grid and were judged on global routes only. None of r23 to
r26 has been through sign-off or ``make views``.

Pins
----

Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the north and south
edges, alternating between the two layers from one pin to the next along the whole edge.
Along each edge the pins follow the bit order of their bus, bit 0 first, and the buses follow
the order of the table. Positions are pin centres in um from the die's lower-left corner, along
the edge, as the floorplan stage places them (run r23, final DEF).

====== ====================================================== ======= =================
Edge   Pins, in order along the edge                          Layers  Position (um)
====== ====================================================== ======= =================
west   ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``,     M4, M6  y 4.476 to 182.928
       ``tvalid``, ``tready``, from south to north
east   ``m_axis_data_tdata``, ``tkeep``, ``tlast``,           M4, M6  y 4.284 to 92.560
       ``tuser``, ``tvalid``, ``tready``, from south to north
east   ``m_axis_desc_tdata``, ``tkeep``, ``tlast``,           M4, M6  y 94.812 to 183.120
       ``tuser``, ``tvalid``, ``tready``, from south to north
north  ``pt_in_data``, ``pt_in_valid``, from west to east     M5, M7  x 12.204 to 45.132
north  ``core_clk``                                           M5      x 121.788
north  ``fabric_rst_n``, ``fabric_clk``, ``ahb_hsel``,        M5, M7  x 128.028 to 167.580
       ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata``
north  ``core_rst_n``                                         M5      x 169.164
south  ``pt_out_data``, ``pt_out_valid``, from west to east   M5, M7  x 12.204 to 45.132
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, M5, M7  x 178.428 to 190.288
       ``bist_mode``, ``bist_start``, ``bist_done``,
       ``bist_fail``
====== ====================================================== ======= =================

``pt_out_data[i]`` stands at the same x and on the same layer as ``pt_in_data[i]``, so the
result bus can run straight through the block. The pass-through column behind these pins is
33 um wide and is kept clear of the tokenizer. No signal pin is above M7, and M8 and M9 carry
only the supply mesh.

``core_rst_n`` sits east of the AHB pins since run r12, as near as the north edge allows to the
three outputs that it gates. The LEF of run r09, the last one written, still has it at x
121.308 beside ``core_clk``, which stood at x 122.320. Every other pin is where r09 put it.

Clocks
------

============ ========== ================== ============================================
Clock        Period     Source pin         Relation
============ ========== ================== ============================================
core_clk     943.4 ps   north, x 121.788   datapath, pass-through, BIST
fabric_clk   2.000 ns   north, x 128.400   AHB slave only, asynchronous to core_clk
============ ========== ================== ============================================

The two clocks are asynchronous, and they cross inside the block through toggle handshakes and
two-stage synchronizers. The chip needs no timing between them. In scan shift both clocks run
at 10 ns and are timed in phase.

The port budgets count from the mean clock arrival at the registers. On run r09's extracted
wires that was 385.7 ps at SS, 297.0 ps at TT and 248.3 ps at FF for ``core_clk``, and 65.3,
50.0 and 41.6 ps for ``fabric_clk``. The Liberty views carry the insertion delay of each corner
as the clock pin's tree path. The core clock's spread at its register and macro pins, at SS,
has been measured as follows.

=========================================== ================ ========= ===========================
Tree and wires                              Insertion (ps)   Skew (ps) Run
=========================================== ================ ========= ===========================
final layout, extracted wires               333.5 to 743.9   410.4     r08 and r09
tree of r17, routed wires of the present    397.2 to 467.7   70.5      r23
netlist
tree of r24, fresh global route, not        283.1 to 338.5   55.4      r24
routed
target                                      under 300        under 30
=========================================== ================ ========= ===========================

The flow's present clock tree stage is that of run r24. Its insertion and skew on routed wires
are not known yet.

Port budgets
------------

Every budget is counted from the mean clock arrival at the registers. Each input is driven by
a ``BUFx4_ASAP7_75t_L`` and each output loads 5 fF. Setup uncertainty is 28 ps on the core
clock and 60 ps on the fabric clock, and hold uncertainty is 8 ps. Cells and nets are derated
by 5%, macros by 10%. The bist mode has the budgets of func.

================================== ====== ================= ============= ==========
Ports                              Clock  Input, func and   Output, func  Both, shift
                                          bist (ps)         and bist (ps) (ps)
================================== ====== ================= ============= ==========
``s_axis_*``                       core   380               420           3000
``m_axis_data_*``,                 core   380               420           3000
``m_axis_desc_*``
``pt_in_*``, ``pt_out_*``          core   470               470           3000
``ahb_*``                          fabric 900               900           3000
``scan_*`` of chains 0 to 30,      core   283 (30%)         283 (30%)     3000
``test_mode``, ``bist_*``
``scan_in[31]``, ``scan_out[31]``  fabric 600 (30%)         600 (30%)     3000
``core_rst_n``                     core   283 (30%), path   none          3000
                                          within 943.4
``fabric_rst_n``                   fabric 600 (30%), path   none          3000
                                          within 943.4
================================== ====== ================= ============= ==========

Every output comes straight from a register, except ``s_axis_tready``, ``m_axis_data_tvalid``
and ``m_axis_desc_tvalid``, which pass one gate with ``core_rst_n`` so that no transfer
completes once the core reset is asserted. That path has 212 ps between the reset's input
budget and the output budget. At sign-off of run r09 the path to ``m_axis_data_tvalid`` missed
by 458.6 ps at SS, because the reset pin was at the north centre. With the pin moved and each
gate placed beside its output (run r12), the three paths had +34.0 ps (``s_axis_tready``),
+58.1 ps (``m_axis_data_tvalid``) and +111.7 ps (``m_axis_desc_tvalid``) on the clock tree
database with placement wires. They have not been timed on routed wires since. Until they are,
a transfer can still complete at the first edge after a late assertion of the core reset.

Registers on port paths were clocked up to 154.6 ps away from the mean arrival at SS on r09's
final layout, against a target of 47.2 ps (run r09, sign-off). The Liberty views carry each
port's own timing, so the chip times the ports from them rather than from the budgets alone.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted asynchronously. Each is
released through a two-stage synchronizer in its own domain and is also synchronized into the
other domain. Both clocks must run while either reset is asserted, and each reset must be held
low for at least 24 ns (12 fabric cycles). The resets may be asserted and released in any order.
The derivation of the minimum length and the edge-by-edge behaviour are in *l7p_slice
interface*, section Clocks and resets. The testbench applies each reset alone and both together
at that length, in mid-traffic and in each cycle of a register transfer, with an access in the
first cycle after each reset ends.

============ ===================================================================================
Reset alone  Effect
============ ===================================================================================
core         Both streams stop at once, since ``s_axis_tready`` and both ``m_axis_*_tvalid``
             are low from the moment the pin falls. Every word and descriptor inside is
             discarded, every flow returns to its idle state, CTRL returns to 1, the counters
             to 0, and a BIST run stops. AHB accesses to core-domain registers end with ERROR,
             and ``STATUS.CORE_RESET`` reads 1. The pass-through bus keeps running. The first
             word can be accepted at the third core edge after the one that samples the pin
             high.
fabric       The AHB slave answers every access with ERROR until two edges after its release.
             The datapath, CTRL, the counters and BIST are not affected, and the parser keeps
             running on its last CTRL value.
============ ===================================================================================

``bist_mode`` may change only while ``core_rst_n`` is low, because that reset empties the
datapath and clears the flow state that BIST overwrites. In test mode the synchronizers are
bypassed and each reset acts from the first edge that samples its pin low to the last one.

Pass-through bus
----------------

``pt_in_data`` and ``pt_in_valid`` reach ``pt_out_data`` and ``pt_out_valid`` through exactly
two ``core_clk`` registers. ``pt_out_valid`` after edge k+1 equals ``pt_in_valid`` at edge k in
every cycle, and when it is high ``pt_out_data`` equals ``pt_in_data`` at edge k. Neither stage
has a reset, so a core reset or a fabric reset does not change the bus or its latency, including
in the cycles around the reset. The data registers load only when their valid is high, so
``pt_out_data`` holds the last beat while ``pt_out_valid`` is low. After power-up
``pt_out_valid`` is known two cycles after ``pt_in_valid`` is first driven, and the neighbour
must hold ``pt_in_valid`` low during its own reset. The testbench checks the latency at every
core edge of every run, resets included. Both stages are on the scan chains, so the bus does
not pass data in scan shift. Both directions have 470 ps at the boundary (Port budgets).

Test modes
----------

======= ===================== ============= =========== ============= ===============
Mode    Clocks                ``test_mode`` ``scan_en`` ``bist_mode`` Constraints
======= ===================== ============= =========== ============= ===============
func    core 943.4 ps,        0             0           0             ``func.sdc``
        fabric 2.000 ns
shift   both 10 ns, in phase  1             1           0             ``shift.sdc``
bist    core 943.4 ps,        0             0           1             ``bist.sdc``
        fabric 2.000 ns
======= ===================== ============= =========== ============= ===============

Scan
~~~~

Every flop is a scan flop except the flops of the reset and crossing synchronizers.
``scan_en`` selects the scan inputs and opens every clock gate. ``test_mode`` bypasses the
reset synchronizers, so both resets follow their pins during scan. The scan flop (``SDFH``)
has only an inverted output, so a chain with an odd number of flops inverts. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 hold the core-clock flops and chain 31 the
fabric-clock flops.

=========== ============ ============ ======== ============ ==================================
Chains      Clock        Flops each   Inverts  Total flops  Run
=========== ============ ============ ======== ============ ==================================
13 of 0-30  core_clk     468          no       6,084        r23, present netlist
18 of 0-30  core_clk     469          yes      8,442        r23
31          fabric_clk   45           yes      45           r23
0 and 15    core_clk     420          no       840          r09, final netlist
other 0-30  core_clk     421          yes      12,209       r09
31          fabric_clk   45           yes      45           r09
=========== ============ ============ ======== ============ ==================================

In run r23 chains 0, 2, 4, 7, 9, 11, 14, 16, 19, 21, 23, 26 and 28 have 468 flops, 14,571 in
all, and a full load takes 469 shift cycles. The chains were traced on the final database that
the flow wrote after r23's ECO stage, and 100 bits were shifted through each of them on its
netlist with the testbench of the project's final checks in Icarus (run r27h). The chains of
run r09 (13,094 flops) were traced and shifted the same way.

Memory BIST
~~~~~~~~~~~

With ``bist_mode`` high, a rising edge of ``bist_start`` runs a March C- test on all thirteen
macros at once at core speed, with a solid and then a checkerboard background. ``bist_start``
is sampled by a single register, so the tester must drive it from ``core_clk`` within its 283 ps
input budget. The run takes exactly 5,125 core cycles from the first edge that samples
``bist_start`` high to the first edge at which ``bist_done`` is high, on the final netlists of
runs r09 and r23 (the latter in run r27h) and in the testbench on the present RTL. On both
netlists a stuck cell planted in each macro in turn set ``bist_fail`` and that macro's bit of
BIST_FAIL alone. ``bist_fail`` rises at the first error and
holds until the next start, and the result is final once ``bist_done`` is high. The AHB
register BIST_FAIL gives one fail bit per macro, bits 0 to 3 for the context banks, bits 4 to 7
for the payload FIFO and bits 8 to 12 for the descriptor FIFO. The datapath accepts no word in
BIST mode, and the pass-through bus runs as in functional mode.

The sampling register is cleared by the core reset. A ``bist_start`` still high when the core
reset ends therefore starts a run without a new rising edge, so the tester takes it low before
it releases the reset.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). Its
supply pins are on M9 and expect bumps on a 48 um pitch, VDD and VSS alternating in a
checkerboard, the first VDD bump at (24, 24) um from the die's lower-left corner. A bump is
taken as a 16 um pad, and its pins are the pieces of its rail's M9 straps that lie under the
pad. The die holds ten VDD and ten VSS bumps (run r23, final DEF).

The grid inside has M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh of 1.8 um straps on
a 6 um pitch per rail, so that every pad covers at least two whole straps of its rail (since run
r12). Since run r25 the M5 straps stand at 2.7 um per rail outside the pass-through column, and
a strap pair stands beside every macro edge that faces rows. Run r09's layout had an M8 and M9
mesh of 1.6 um straps on an 8 um pitch (*l7p_slice implementation*, section Power grid).

The static drop of this level is held to 2.4% of the supply per rail at the virus power (3% at
1.25 times that power), measured from the bump pads, which the analysis takes as ideal sources.
The chip adds its own drop from the package to the pads, and the two add, so the chip's budget
must leave the block its 2.4%. At 0.70 V the block's share is 16.8 mV per rail.

The SRAM power used for IR is an assumption of the requirements at one access per cycle:
4.5 mW for each ``fakeram_256x128``, 1.5 mW for each ``fakeregfile_64x64`` and 2.0 mW for each
``fakeregfile_128x64``, 34.0 mW in all for the thirteen macros. The kit's macro Liberty views
are typical only, and the flow reads copies without their placeholder internal power, so the
macros' pin and leakage power and every timing figure through a macro at SS and FF are
estimates.

========= ================================== ========== ============ ============ =========
Workload  Source of the activity             Power (mW) VDD drop     VSS drop     Run
========= ================================== ========== ============ ============ =========
virus     sign-off's power run on the final  101.5      2.56% (17.9  2.44% (17.1  r09, own
          netlist over the virus window                 mV)          mV)          report
virus,    the same, scaled                   126.8      3.19%        3.05%        r09, own
1.25                                                                              report
virus     sign-off's own ir check            101.5      2.66% (18.6  2.50% (17.5  r09,
                                                        mV)          mV)          sign-off
bist      the BIST run on the final netlist   45.0      2.11%        2.07%        r09, own
                                                                                  report
shift     the scan shift run on the final     14.1      0.27%        0.32%        r09, own
          netlist at 100 MHz                                                      report
estimate  every output toggling in half the  168.8      2.27%        2.26%        r25, on
          cycles, present netlist, r12 grid                                       r23's tree
estimate  the same, r25 grid                 169.0      2.02%        1.42%        r25, own
                                                                                  tree
========= ================================== ========== ============ ============ =========

Every virus figure misses the limit. They are those of r09's layout and grid, since the virus
power has not been computed on a later netlist. The worst VDD drop of r09 is at a macro clock
buffer near the north-east corner, beside the descriptor FIFO, and the worst VSS drop at a
buffer of the core clock tree at (157.8, 68.0) um. Of the virus power, 34.0 mW is the assumed
SRAM power, 17.1 mW the clock network, 14.2 mW the registers and 34.2 mW other logic (run r09).
The project's report and sign-off's check use the same per-instance power and the same bump
feeds and differ by 0.06 to 0.10 points, which was not examined. BIST drops nearly as much as
the virus with less than half its power, because the worst point of both lies beside the
descriptor FIFO, where the assumed SRAM power gives most of the drop. The two estimates are the
flow's own analysis on a clock tree database, with an assumed activity that draws far more than
the virus did on r09's netlist. They show the effect of the present grid, whose worst points lie
in the pass-through column and the north-west corner, but sign-off's ir check has not run on
it.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the final database.
Each corner and each mode is written in a session of its own. The views on hand are those of
run r09. The present netlist has not been through the target, so its views will differ in the
reset pin, the clock tree and every timing arc.

================================ ============================================================
File                             Content and what it leaves out
================================ ============================================================
``l7p_slice.gds``                layout with the kit's cells, in which the thirteen macros are
                                 empty cells, so the chip must merge the SRAM layouts before
                                 DRC and LVS
``l7p_slice.lef``                abstract with an obstruction over the whole block on M1 to
                                 M9 and the implant layers, so nothing of the chip routes over
                                 it, and with supply pins on M9 only
``l7p_slice.v``                  netlist with scan and BIST, without taps and fillers
``l7p_slice_SS.lib``, TT, FF     timing of the functional mode only, without power, written
                                 without the constraints' driving cells and with the macros'
                                 typical-only timing in every corner
``l7p_slice_SS.spef``, TT, FF    parasitics of the routed wires, the same in all three files
                                 because the kit has one extraction rule set
``l7p_slice_func.sdc``, shift,   the block's constraints in each mode, with the port budgets
bist                             referred to the built clock tree
================================ ============================================================

The Liberty views model neither shift nor BIST. The chip times scan shift and BIST at its own
level from the netlist and SPEF, or takes the block's own reports below.

Timing by mode
--------------

``make timing-report`` times the final database in each mode at each corner, one corner to an
openroad session, with the routed wires extracted and 5% OCV. Setup is judged at SS and hold at
every corner. The figures below are those of run r09's database. A failing endpoint whose path
starts or ends at a macro rests on the macros' typical-only Liberty and is an estimate, and the
count of those is given in parentheses.

===== ====== ========= ========= =========== ======== ======== ===========
Mode  Corner Setup WNS Setup TNS Failing     Hold WNS Hold TNS Failing
             (ps)      (ns)      (at macros) (ps)     (ps)     (at macros)
===== ====== ========= ========= =========== ======== ======== ===========
func  SS     -11,071.4 -23,632   6,568 (565) -56.8    -426     23 (6)
func  TT     -7,779.9  -15,650   4,456 (394) -101.9   -1,984   126 (61)
func  FF     -5,989.8  -11,710   3,195 (294) -129.0   -13,228  432 (197)
bist  SS     -11,071.4 -23,334   6,379 (377) -56.8    -421     22 (5)
bist  TT     -7,779.9  -15,506   4,153 (91)  -101.9   -1,324   73 (8)
bist  FF     -5,989.8  -11,636   2,925 (24)  -129.0   -6,410   244 (9)
shift SS     -2,014.8  -3,022    2,043 (0)   -109.5   -46,192  660 (6)
shift TT     1,276.7   0         0 (0)       -101.9   -1,969   125 (61)
shift FF     3,066.8   0         0 (0)       -129.0   -83,857  1,278 (197)
===== ====== ========= ========= =========== ======== ======== ===========

The worst setup path in func and bist runs inside the parser front's stage 5. In shift the
functional paths of the parser front still reach the scan flops' data pins at the 10 ns shift
clock. OpenSTA passes no clock edge through a clock gate whose test enable is held at a
constant, so in shift the report holds ``scan_en`` high at the scan flops' SE pins rather than
at the port, and every register clock pin gets its arrival (13,127 of 13,127). Scan paths are
timed only in shift, which makes its hold misses larger in number than in func. Sign-off's
slack check reads -56.8, -101.9 and -129.0 ps of hold in shift at SS, TT and FF (run r09), and
counts 6,555 failing setup endpoints of 27,964 in func at SS, 13 fewer than this report. Neither
difference was examined.

On the routed wires of the present netlist (run r23, func at SS, before sign-off) the ECO stage
read a worst setup slack of -11,677.9 ps, and -11,410.3 ps after its electrical repair, and a
worst hold slack of -12.7 ps, which its hold repair took to +5.4 ps at SS and FF. TT and the
other modes were not timed on that layout.

Known limitations and open items
--------------------------------

The open items of sign-off stand in signoff/pending with their figures and causes. For the chip
they mean the following.

- Setup misses by about 10 ns at SS in func and bist, and by 2,015 ps in shift (run r09), in
  the serial parser front of stage 5. The revised front passes the testbench but does not fit
  the fixed outline. Integrated, it filled 84.2% of the core against the cap of 60% (run r22),
  and after three attempts it still takes 2.19 times its area budget (runs r26 and r27f), so
  the block keeps the serial front until the plan's front is revised again. The extractor's ranking
  and assembly and the event counters also miss, by up to 1,269.5 ps placed (run r21), in the
  whole design only.
- Hold misses by up to 129.0 ps at FF on r09's layout, on the late gated branches of the
  flow-state cache. On the routed wires of r23 the ECO stage met hold at SS and FF (+5.4 ps),
  and TT was not timed. On r27's routed wires hold was +19.4 ps at SS, +1.0 ps at TT and -14.5
  ps at FF before the ECO stage's repair, and +5.1 ps at SS and FF after it.
- The core clock misses its skew and insertion targets on every layout measured (Clocks). Tree
  pins saw up to 281.2 ps of slew at SS on r23's routed wires (81 pins over 60 ps) and 68.9 ps
  with the tree of r24 on a global route (4 pins), and 157.7 ps (42 pins) on r27's routed wires
  with that tree, against 60 ps. On r27's routed wires the insertion is 319.9 to 391.5 ps and
  the skew 71.5 ps. One flow-state cache flop
  missed its clock pulse width by 46.8 ps at SS (run r09).
- On r23's extracted wires 5,059 pins broke the slew limit and 34 the capacitance limit before
  the ECO stage's repair, and 1,374 and 7 after it (r09 at sign-off: 2,887 and 22). The worst
  are synthesis buffer trees spread across the context bank region. The global route stage now
  repairs the nets over a limit on the global routes. In run r27 it left none there, and its
  routed wires still gave 1,526 slew misses (worst 456.8 ps) and 3 capacitance misses, 425 and
  3 after the ECO stage's repair. The stage now repairs to 70% of the slew limit, which has not
  been routed in detail yet.
- The reset-gated valid outputs missed their 420 ps output budget by 458.6 ps at SS (run r09)
  and have not been timed on routed wires since the reset pin moved (Port budgets).
- Port-register skew reached 154.6 ps against 47.2 ps at SS (run r09).
- The static drop at the virus power is 2.66% on VDD and 2.50% on VSS by sign-off (run r09),
  against 2.4%. The present grid has only the flow's estimate (run r25, Power).
- One M2 spacing marker is left beside context bank 0 on r09's layout. The ECO stage's route of
  r23 ended with no marker, and DRC and LVS have not run on it. r27's routing stage left 25
  markers for an ECO route that was stopped. DRC of r09 ran on 95 of 475
  windows, and DRC and LVS took the macros as their LEF abstracts.
- The scan shift, four-state reset and BIST simulations passed on r23's final netlist (run
  r27h), but that netlist has not been through sign-off's gate-level bench or equivalence.
- Every figure that involves the SRAM macros rests on the kit's typical-only Liberty and the
  stated SRAM power, and is an estimate.
- A ``bist_start`` held high through the end of a core reset starts a BIST run, and
  ``bist_start`` is not synchronized inside the block (Memory BIST). *l7p_slice interface*,
  section Limitations, lists the other behaviours at the ports that a user may not expect.
- A response to a HEAD request is framed by its own headers, since the block cannot see the
  request (*l7p_slice specification*, Limitations).
