l7p_slice integration
=====================

l7p_slice is a hard block of 243.594 x 187.380 um with one core clock at 1.06 GHz, one fabric
clock at 500 MHz and one supply pair. The chip places four of them behind its ingress. Each
takes reassembled TCP payload on a west stream input, passes it through to an east payload
output, emits HTTP field descriptors on an east descriptor output, and carries a neighbouring
block's 512-bit result bus from its north edge to its south edge in exactly two core cycles.
Registers sit on an AHB-Lite port on the north edge. The block holds about 119,000 cells
after synthesis (run r21), 133,847 in the final database of run r28 with fill cells excluded,
and thirteen SRAM macros. What is seen at the ports and registers is specified in *l7p_slice
interface*, and the parsing in *l7p_slice specification*.

The block is not signed off. Setup misses the core clock by 10,723 ps at SS in the serial
parser front of stage 5 (sign-off of run r28). The revised front that is meant to replace it
does not yet fit the outline, so the timing views below will change. Hold, slew, the clock pulse
width, the static drop and the reset-gated outputs now pass. The routing markers left by the
ECO stage, two pass-through outputs, the input paths of the stream and pass-through ports, the
port buffers and the clock tree are open (Known limitations and open items).

Every figure names the run that gave it. Run r28 is the last full run: the present RTL through
detailed routing, the ECO stage, fill and GDS, with the hand-off views, sign-off in the modes
func, shift and bist, the project's final checks and its timing report (``make
timing-report``), all on one final database. Its stages up to global routing were built in the
build folder of run r27 from the same content, not from a clean clone. The pins, the clock
arrival, the timing by mode, the scan chains and BIST below come from r28's database and views,
and the port budgets, static drop and DRC and LVS from r28's sign-off. The mean clock arrival
and the split of the power by group are not measured by r28 and are
given from run r09, the last run before r28 to pass through sign-off.

Pins
----

Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the north and south
edges, alternating between the two layers from one pin to the next along the whole edge.
Along each edge the pins follow the bit order of their bus, bit 0 first, and the buses follow
the order of the table. Positions are pin centres in um from the die's lower-left corner, along
the edge, as the hand-off LEF of run r28 gives them.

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
three outputs that it gates. r28's LEF is the first hand-off view with it there, at x 169.164,
and with ``core_clk`` at x 121.788. The LEF of run r09 had ``core_rst_n`` at x 121.308 beside
``core_clk`` at x 122.320, and every other pin where r28 has it.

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

The port budgets count from the mean clock arrival at the registers. r28's reports do not give
that mean. On run r09's extracted wires it was 385.7 ps at SS, 297.0 ps at TT and 248.3 ps at FF
for ``core_clk``, and 65.3, 50.0 and 41.6 ps for ``fabric_clk``. The Liberty views carry the
insertion delay of each corner as the clock pin's tree path. In r28's views that path runs from
286.1 to 403.8 ps at SS, 221.9 to 321.9 ps at TT and 185.2 to 277.0 ps at FF for ``core_clk``,
and from 44.6 to 63.9, 34.7 to 49.4 and 29.1 to 42.0 ps for ``fabric_clk`` (earliest and
latest over rise and fall). The core clock's spread at its register and macro pins, at SS, has
been measured as follows.

=========================================== ================ ========= ===========================
Tree and wires                              Insertion (ps)   Skew (ps) Run
=========================================== ================ ========= ===========================
final layout, extracted wires               319.5 to 394.9   75.4      r28, final checks
final layout of the frozen RTL, extracted   333.5 to 743.9   410.4     r08 and r09
wires
target                                      under 300        under 30
=========================================== ================ ========= ===========================

r28 uses the clock tree stage of run r24. The project's final checks read the arrival at 14,549
core clock pins on the views' SS parasitics. The earliest pins are those of the register block
(``u_control.regs.read_data[21]``), and the latest the pass-through's second stage
(``u_passthrough.g_group[5].second_data[6]``) and the descriptor FIFO's side-array gates in the
north-west corner. On a fresh global route the same tree gave 283.1 to 338.5 ps and 55.4 ps
(run r24).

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
gate placed beside its output, the three paths meet their budgets at sign-off of run r31, at SS
in func and bist, as the table shows.

At the same sign-off every other output meets its budget except one pass-through output, and
several inputs miss. The slack is the worst over the group, at SS in func (bist gives the
same).

================================== ================= ==============================================
Ports                              Slack (ps)        Worst path
================================== ================= ==============================================
``s_axis_tready``                  +46.0             from ``core_rst_n`` through the reset gate
``m_axis_data_tvalid``             +59.9             from ``core_rst_n`` through the reset gate
``m_axis_desc_tvalid``             +79.3             from ``core_rst_n`` through the reset gate
``pt_out_data``                    -2.1              ``pt_out_data[256]`` from the second stage,
                                                     the other outputs met
``pt_in_data``                     met               every path
``pt_in_valid``                    -11.8             16 paths, into the pass-through's groups
``m_axis_desc_tready``             -129.6            31 paths, into the descriptor counters and
                                                     the descriptor FIFO's skid gates
``s_axis_tvalid``, ``tkeep``       -73.2             12 paths, into the parser's skid buffer
``m_axis_data_tready``             -39.0             24 paths, into the payload FIFO's skid
                                                     gates
================================== ================= ==============================================

In run r28 the pass-through and stream data inputs missed too, by up to 316.4 ps
(``pt_in_data[155]``), behind hold cells that the clock tree stage's hold repair put on 814 input
pins, because the registers behind them are clocked late against the mean arrival from which the
input budgets allow a minimum delay of 0. The flow now balances the clock tree before that hold
repair, and in r31 no ``pt_in_data`` or ``s_axis_tdata`` path misses. The ready inputs still miss, since they reach
clock-gate enables and counter loads through logic, and the valid inputs' paths have not been
examined. Until they are repaired, those inputs need up to 129.6 ps more than their budgets at
SS, and the chip should time them from the Liberty views.

Registers on port paths are clocked within 47.2 ps of the mean arrival at every corner (run r31,
sign-off); on r09's final layout they were up to 154.6 ps away at SS. The Liberty views carry each port's own timing, so the chip times the ports from
them rather than from the budgets alone.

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
13 of 0-30  core_clk     468          no       6,084        r28
18 of 0-30  core_clk     469          yes      8,442        r28
31          fabric_clk   45           yes      45           r28
=========== ============ ============ ======== ============ ==================================

Chains 0, 2, 4, 7, 9, 11, 14, 16, 19, 21, 23, 26 and 28 have 468 flops, 14,571 in all, and a
full load takes 469 shift cycles. The chains were traced on r28's final database, and 100 bits
were shifted through each of them on the hand-off netlist (``l7p_slice.v``) with the testbench
of the project's final checks in Icarus. That netlist holds exactly 14,571 ``SDFH`` cells. The
first scan flop of chain 3 is driven through a hold buffer that the ECO stage placed behind
``scan_in[3]``. The chains of run r09's netlist (13,094 flops) were traced and shifted the same
way.

Memory BIST
~~~~~~~~~~~

With ``bist_mode`` high, a rising edge of ``bist_start`` runs a March C- test on all thirteen
macros at once at core speed, with a solid and then a checkerboard background. ``bist_start`` is
sampled by a single register, so the tester must drive it from ``core_clk`` within its 283 ps input
budget. The run takes exactly 5,125 core cycles from the first edge that samples ``bist_start``
high to the first edge at which ``bist_done`` is high, on the hand-off netlist of run r28 and in
the testbench on the present RTL. On that netlist a stuck cell planted in each macro in turn set
``bist_fail`` and that macro's bit of BIST_FAIL alone (r28, final checks). ``bist_fail`` rises at
the first error and holds until the next start, and the result is final once ``bist_done`` is high.
The AHB register BIST_FAIL gives one fail bit per macro, bits 0 to 3 for the context banks, bits 4
to 7 for the payload FIFO and bits 8 to 12 for the descriptor FIFO. The datapath accepts no word in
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
pad. The die holds ten VDD and ten VSS bumps, each with three strap pieces (30 pin shapes per
rail in r28's LEF).

The grid inside has M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh of 1.8 um straps on
a 6 um pitch per rail, so that every pad covers at least two whole straps of its rail (since run
r12). Since run r25 the M5 straps stand at 2.7 um per rail outside the pass-through column, and
a strap pair stands beside every macro edge that faces rows. r28 is the first full run on this
grid. Run r09's layout had an M8 and M9 mesh of 1.6 um straps on an 8 um pitch (*l7p_slice
implementation*, section Power grid).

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
virus     sign-off's power run on the final  110        1.81% (12.7  1.17% (8.2   r31,
          netlist, sign-off's own ir check              mV)          mV)          sign-off
virus     sign-off's power run on the final  110.06     1.68% (11.8  1.08% (7.6   r31, own
          netlist over the virus window                 mV)          mV)          report
virus,    the same, scaled                   137.57     2.10% (14.7  1.36% (9.5   r31, own
1.25                                                    mV)          mV)          report
shift     the scan shift run on the final     13.76     0.17%        0.16%        r31, own
          netlist at 100 MHz                                                      report
bist      the BIST run on the final netlist   61.69     0.81%        0.87%        r31, own
                                                                                  report
virus     sign-off's power run on the final  102        1.66% (11.6  1.11% (7.8   r28,
          netlist, sign-off's own ir check              mV)          mV)          sign-off
virus     sign-off's own ir check            101.5      2.66% (18.6  2.50% (17.5  r09,
                                                        mV)          mV)          sign-off
========= ================================== ========== ============ ============ =========

At the virus power the drop of r31 passes with room on both rails, against 1.66% and 1.11% on
r28's layout and 2.66% and 2.50% on r09's layout and grid. The worst VDD point of r31, as of r28, is a core clock buffer at (21.7, 175.2) um in the
north-west corner, at the north end of the pass-through column, and the worst VSS point a macro
clock buffer at (216.3, 28.1) um in the south-east, beside the payload FIFO. The project's own IR
report on r31 gives 1.68% and 1.08% at the virus power and 2.10% and 1.36% at 1.25 times, within
2.4% and 3%, and 0.17% and 0.16% in scan shift. BIST gives 0.81% and 0.87%, with its worst VDD
point at a clock delay buffer in the north-west. Of r09's virus power, 34.0 mW is the assumed SRAM
power, 17.1 mW the clock network, 14.2 mW the registers and 34.2 mW other logic. On r09 the
project's report and sign-off's check used the same per-instance power and the same bump feeds and
differed by 0.06 to 0.10 points, which was not examined. BIST drops nearly as much as the virus on
r09 with less than half its power, because the worst point of both lies beside the descriptor FIFO,
where the assumed SRAM power gives most of the drop.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the final database.
Each corner and each mode is written in a session of its own. The views on hand are those of
run r28, written from its final database after the ECO stage and fill. They will change with the
next full run, which is meant to clear the routing markers (Known limitations and open items).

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
                                 apart from the date line, because the kit has one extraction
                                 rule set
``l7p_slice_func.sdc``, shift,   the block's constraints in each mode, with the port budgets
bist                             referred to the built clock tree
================================ ============================================================

The Liberty views model neither shift nor BIST. The chip times scan shift and BIST at its own
level from the netlist and SPEF, or takes the block's own reports below.

Timing by mode
--------------

``make timing-report`` times the final database in each mode at each corner, one corner to an
openroad session, with the views' SPEF of that corner and 5% OCV. Setup is judged at SS and hold
at every corner. The figures below are those of run r28's database. A failing endpoint whose path
starts or ends at a macro rests on the macros' typical-only Liberty and is an estimate, and the
count of those is given in parentheses.

===== ====== ========= ========= =========== ======== ======== ===========
Mode  Corner Setup WNS Setup TNS Failing     Hold WNS Hold TNS Failing
             (ps)      (ns)      (at macros) (ps)     (ps)     (at macros)
===== ====== ========= ========= =========== ======== ======== ===========
func  SS     -10,723.0 -23,374   6,231 (569) +20.6    0        0 (0)
func  TT     -7,557.3  -15,659   2,951 (131) +9.1     0        0 (0)
func  FF     -5,824.7  -11,870   2,532 (0)   +5.0     0        0 (0)
bist  SS     -10,723.0 -23,226   5,681 (20)  +20.6    0        0 (0)
bist  TT     -7,557.3  -15,653   2,820 (0)   +9.1     0        0 (0)
bist  FF     -5,824.7  -11,870   2,532 (0)   +5.0     0        0 (0)
shift SS     -1,666.4  -2,368    2,186 (0)   +20.6    0        0 (0)
shift TT     +1,499.3  0         0 (0)       +12.2    0        0 (0)
shift FF     +3,231.8  0         0 (0)       +5.0     0        0 (0)
===== ====== ========= ========= =========== ======== ======== ===========

The worst setup path in func and bist runs inside the parser front's stage 5, from
``u_parse.in_pass`` to ``u_parse.word[134]``. In shift the functional paths of the parser front
still reach the scan flops' data pins at the 10 ns shift clock. OpenSTA passes no clock edge
through a clock gate whose test enable is held at a constant, so in shift the report holds
``scan_en`` high at the scan flops' SE pins rather than at the port. No register clock pin was
left without an arrival in any mode. Hold passes at every corner in every mode, where r09's
database missed by up to 129.0 ps at FF.

Sign-off's slack check on r28 reads the same setup WNS in every mode and corner and the same hold
WNS at SS and FF. It reads +12.2 ps of hold at TT in func and bist, where this report reads +9.1
ps, and counts 6,213 failing setup endpoints of 31,878 in func at SS, 18 fewer than this report.
Neither difference was examined. About 550 of those endpoints are the input paths listed under
Port budgets.

Known limitations and open items
--------------------------------

The open items of sign-off stand in signoff/pending with their figures and causes. For the chip
they mean the following.

- Setup misses by 10,884 ps at SS in func and bist, and by 1,827 ps in shift (run r31), in the
  serial parser front of stage 5. The revised front passes the testbench but does not fit the
  fixed outline. Integrated, it filled 84.2% of the core against the cap of 60% (run r22), and
  after three attempts it still takes 2.19 times its area budget (runs r26 and r27f), so the
  block keeps the serial front until the plan's front is revised again. The extractor's ranking
  and assembly and the event counters also miss, by up to 1,269.5 ps placed (run r21), in the
  whole design only.
- Throughput misses the requirements' rule. The slice spends a cycle at the end of every
  Content-Length body inside a word, which the rule does not allow (it allows one for a chunk
  boundary, a same-bank flow switch and a word that closes more than four fields). On 600
  back-to-back responses of 43 bytes with five-byte bodies it takes 1,383 cycles for 807 words,
  0.584 words per cycle (run r32, bench). Four slices at one word per cycle carry 4 x 32 bytes x
  1.06 GHz, 1,085 Gb/s; at 807 words in 1,383 cycles they carry about 633 Gb/s, below an 800 Gb/s
  ingress. Traffic whose words end fewer bodies loses less: each body end costs one cycle of the
  slice that parses its flow. The bench gives no figure for mixed traffic (*l7p_slice
  specification*, Throughput and latency).
- 83 input paths miss their budgets at SS, from the ready inputs, ``pt_in_valid`` and
  ``s_axis_tvalid`` and ``s_axis_tkeep``, by up to 129.6 ps, and one pass-through output
  (``pt_out_data[256]``) misses its budget by 2.1 ps (run r31, Port budgets). The input misses
  are counted with setup by sign-off and are not in signoff/pending as port items.
- The routing stage of r31 left 38 router markers, 37 of them at the north-west corner of context
  bank 0 (x 64 to 104 um, y 84 to 126 um), most of them signal wires against the M3 pads of the
  grid's via stacks, and the ECO stage's thirty route passes left exactly those. On r31's layout
  sign-off's DRC finds no error on the 95 of 475 windows that it reads, and its LVS passes,
  although the router reports these markers; how the two relate was not traced, so the GDS is
  not known to be clean. On r29's layout the one DRC error was a router via on the M1 of an
  ``ICGx8DC`` clock pin 18 nm corner to corner from the cell's own V1, a rule that the kit's
  technology LEF does not give the router. DRC and LVS took the macros as their LEF abstracts,
  and the kit has no LVS deck, so sign-off traces the metal to the cells' pins and extracts no
  device.
- The core clock misses its skew and insertion targets, 70.2 ps and up to 439.8 ps at SS against
  30 ps and 300 ps (run r31, Clocks). The tree has seven LVT cells from the pin to a flop and
  reaches 99% of the flops only by 313.5 ps (run r24), and its balance aims every leaf at the
  latest one with 4,410 delay buffers, so the insertion cannot come under 300 ps with this tree.
  Three clock pins exceed the 60 ps slew limit at TT in every mode, worst 64.3 ps at
  ``u_extract.beat[1]`` (run r31, sign-off; r28: 74.9 ps). No mode's constraints limit clock-path slew, so the project's clock slew check
  measures nothing, and sign-off's clocks check holds that limit.
- Four pins exceed the kit's 320 ps slew limit at SS (worst 336.9 ps at ``_211640_/B1``), three
  at TT and two at FF, in every mode, on long nets driven by ``BUFx16f`` repeaters that the ECO
  stage's repair did not split (run r31, sign-off). Capacitance and fanout pass at every corner,
  and every port has a buffer (93 added by the global route stage).
- Hold passes in every mode at every corner, the clock pulse width passes, and the reset-gated
  valid outputs meet their budgets (run r31, sign-off). The static drop at the virus power is
  1.81% on VDD and 1.17% on VSS by sign-off (run r31), against 2.4%, and 2.10% and 1.36% at 1.25 times the virus power (137.6 mW) by the
  project's own IR report, against 3% (Power).
- The scan shift, four-state reset and BIST simulations passed on r31's hand-off netlist, and
  sign-off's gate-level bench (22 of 22) and equivalence to the synthesized netlist (6 of 6)
  passed on it. Sign-off's check of the final netlist against the RTL passes, but 15,903 of its
  46,988 compare points rest on 20,000 random cycles, so it is not a full proof. The equivalence
  and RTL checks compare only with ``scan_en`` and ``test_mode`` at 0.
- r31 was built from a clean clone with an empty build folder and signed off with ``--record``;
  no release has been made from it yet.
- Every figure that involves the SRAM macros rests on the kit's typical-only Liberty and the
  stated SRAM power, and is an estimate.
- A ``bist_start`` held high through the end of a core reset starts a BIST run, and
  ``bist_start`` is not synchronized inside the block (Memory BIST). *l7p_slice interface*,
  section Limitations, lists the other behaviours at the ports that a user may not expect.
- A response to a HEAD request, or a 2xx response to a CONNECT request, cannot be recognised
  from its own flow, so it is framed by its headers (*l7p_slice specification*, Limitations).
