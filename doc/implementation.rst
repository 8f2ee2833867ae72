l7p_slice implementation
========================

l7p_slice is implemented flat in ASAP7 as one level, with every standard cell in one
placement region and the thirteen SRAM macros (four ``fakeram_256x128``, four
``fakeregfile_64x64`` and ``DESC_SLOTS`` ``fakeregfile_128x64``) placed by script. Synthesis
runs through OpenROAD-flow-scripts. Floorplan, scan replacement, power grid, placement and
scan stitching are the project's own Tcl stages in ``flow/``, each of which reads the
database of the stage before it and writes its own under ``build/flow/``.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle 1.3 wide to 1 tall, with the core inset by 2.16 um (eight rows) on
every side. The core is sized so that the standard cells of the scan-inserted netlist and the
macros fill 52% of it. The floorplan stage computes this from the synthesized netlist on every
run: each flop that scan will replace is counted at the area of its ``SDFH`` twin, and each
macro at its LEF outline. The core height is rounded up to an even number of rows and the
width to the site grid. Since RTL freeze the Makefile fixes the outline by setting ``OUTLINE``
to the die width and height, 243.594 x 187.380 um, which the frozen netlist gave at 51.7%.

With the first synthesis of the full RTL (``DESC_SLOTS`` of 5) the figures are these.

========================================== ============
Item                                       Value
========================================== ============
standard cells after synthesis             14,169 um2
13,673 flops, ``DFFHQNx1`` to ``SDFHx1``   +997 um2
standard cells with scan                   15,166 um2
macros (LEF outlines)                      7,959 um2
core at 52%                                44,471 um2
die                                        245.70 x 189.00 um
core                                       241.38 x 184.68 um
utilization at the floorplan               51.9%
========================================== ============

The hold buffers that the macro inputs need (about five for each input at the kit's 50 ps
hold) and the buffers of timing repair come on top of the 52%.

Regions
~~~~~~~

========================== ============================================================
Region                     Place
========================== ============================================================
stream input               west edge, lane order following the ``s_axis_tdata`` pins
pass-through column        33 um wide, starting 10 um inside the core's west edge; pins
                           north and south in the same order
tokenizer                  centre-west, between the pass-through column and the banks
context banks              south edge, between the tokenizer and the FIFOs
merge, length, extractor   north of the banks
FIFOs                      east, 14 um inside the core's east edge, descriptor FIFO
                           north-east, data FIFO south-east
registers                  north edge, east of centre, under the AHB pins
========================== ============================================================

Only the macros and pins are placed by script. The placer pulls each unit to its region
through its connections to them.

Macros
~~~~~~

Macros are found by master name. Each group is an array of columns, two macros high for the
FIFOs and one for the banks. Each pair of columns faces a shared pin channel of 10 um, the
west column mirrored (``MY``) so that its pins, which the kit puts on the left edge, face
east. Pairs stand back to back with a 1 um gap, and stacked macros are 2 um apart. No macro
is rotated.

================== ================== =====================================================
Group              Macros             Arrangement
================== ================== =====================================================
context banks      fakeram_256x128    one row of four, flush with the core's south edge:
                                      bank 0 and bank 1 low halves about the west channel,
                                      high halves about the east channel (86.9 x 84 um)
data FIFO          fakeregfile_64x64  two rows of two, flush with the south edge, quarter
                                      0 at the south-west
descriptor FIFO    fakeregfile_128x64 two rows of three columns under the north edge, slot
                                      0 at the south-west; the third column faces the
                                      output register channel
================== ================== =====================================================

The FIFOs are right-aligned 14 um inside the core, which leaves a channel for the output
registers between them and the east pins. The banks end 14 um west of the FIFOs, which
leaves room for the enqueue logic.

Keep-outs
~~~~~~~~~

Rows are cut 2 um around every macro, so no cell sits within 2 um of a macro. Tap cells stand
at most 25 um apart in every row, against the sign-off distance of 30 um.

Each macro obstructs M1 to M4 up to its outline, and its pins lie on M4 at one edge. The
first M3 track beyond each vertical macro edge and the first M2 track beyond each
horizontal one carry a routing blockage as wide as a wire. Where that track lies 0.027 to
0.032 um from the edge, an M3 wire fits beside the obstruction but a via to M2 does not,
since the via's M2 end reaches 0.014 um past the cut and comes within the 0.018 um spacing.
Bank 0's pin edge lies 0.029 um from such a track, and the one routing marker of runs r08
and r09 was a via on it. The blockages cost one track beside each edge.

Pins
~~~~

Pins are spread evenly over their segment in bit order, alternating between two layers (M4
and M6 on the west and east edges, M5 and M7 on the north and south edges), each on its own
track. No signal pin is above M7.

========================================== ===== =============================================
Pins                                       Edge  Segment
========================================== ===== =============================================
``s_axis_*``                               west  the whole edge, 2 um clear of the corners
``m_axis_data_*``                          east  south half, in front of the data FIFO
``m_axis_desc_*``                          east  north half, in front of the descriptor FIFO
``pt_in_*``                                north pass-through column
``pt_out_*``                               south pass-through column
``core_clk``                               north centre
``core_rst_n``                             north east of the AHB pins (below)
``fabric_*``, ``ahb_*``                    north 6 um to 46 um east of centre
``scan_*``, ``test_mode``, ``bist_*``      south between the banks and the data FIFO
========================================== ===== =============================================

The core reset gates ``s_axis_tready`` and both ``m_axis_*_tvalid`` through one gate each,
and that path has only what the port budgets leave of the period: 943.4 ps less the
reset's 283 ps of input delay, the 420 ps of output delay and 28 ps of uncertainty, which is
212 ps. The floorplan therefore puts ``core_rst_n`` at the point of the north edge where the
farthest of the three outputs is nearest, clear of the other north pins. With
``s_axis_tready`` at the top of the west edge, ``m_axis_desc_tvalid`` at the top of the east
edge and ``m_axis_data_tvalid`` in the middle of it, that is at x = 169.2 um, just east of
the AHB pins, 173.5 um by Manhattan distance from the farthest (217 um from the centre).
The placement stage sets each gate beside its output pin and drives its reset input from a
driver of its own at the reset pin (see Placement).

Power grid
----------

The grid is fed from supply bumps on a 48 um pitch, VDD and VSS in a checkerboard, the first
(VDD) at 24 um from the die's lower-left corner on both axes. A bump is taken as a 16 um pad.
Its feed points are the pieces of its rail's M9 straps under the pad, and these are the
block pins of VDD and VSS, so the flow's own drop analysis and sign-off feed the grid at the
same places.

======= ============ ======== ============================================================
Layer   Width (um)   Pitch    Use
======= ============ ======== ============================================================
M1, M2  0.018        0.54     rails on every row
M5      0.12         2.7      vertical straps; 5.4 in the pass-through column; 2.7 in the macro grid
M6      0.288        5.4      horizontal straps
M7      0.544        10.8     vertical straps
M8      1.8          6.0      horizontal mesh, VSS 3 um above VDD
M9      1.8          6.0      vertical mesh, VSS 3 um east of VDD
======= ============ ======== ============================================================

The M8 and M9 mesh follows from the bumps. A pad 16 um wide must cover two whole straps of
its own rail, and the pitch of each rail must divide the 48 um bump pitch, so that every pad
sees the same straps. Each rail repeats every 6 um, with VDD straps from 17.1 um and VSS
straps 3 um further, which puts at least two whole straps of its own rail under every pad.
The straps are 1.8 um wide, below the 1.805 um at which the kit asks for two cuts, and
1.2 um apart, above the 1.0 um that wide metal needs. That covers 30% of each layer for
each rail, against 20% with the 1.6 um straps every 8 um of the first grid. The checkerboard
leaves the die's corners 50 um from the nearest bump of one rail, and there the mesh carried
most of the drop: with M8 and M9 taken as ideal, the north-west corner's 16.1 mV of run r09
fell to 4.8 mV. The macros' M4 supply stripes are joined by M5 straps every 2.7 um in a macro
grid. Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um, which the
kit's spacing rules need.

The macro grid's halo keeps the core's M5 straps 2 um clear of every macro, which leaves a
10 um pin channel with one strap of each rail, and in run r09 the rails on the far side of
a channel were fed from 4 um away. The clock tree stage puts each macro's clock buffer 3 um
out from the macro's pin edge, and the worst drop of r09 (18.6 mV on VDD) was at one of
them, with 17.5 mV on VSS at a tree buffer in the banks' east channel. So the power grid
stage adds a VDD and VSS strap pair 3 um out from every column of pin edges, over the rows
beside its macros, unless a core strap already stands there. Each of these straps takes
copies of the core grid's own via stacks where it crosses an M2 rail or an M6 strap of its
rail. With the first floorplan that adds seven pairs, and two columns already had one.

Run r23 showed the same dead end at edges without pins. Data FIFO macros 1 and 3 have no pins
on their east edge, the halo cut the core straps back there, and three clock leaf buffers on
the rails beyond dropped 4.7 to 8.8 mV more than the cells around them. A pair therefore now
goes just beyond the halo at every vertical macro edge that faces rows, pin edge or not, over
the rows beside the macro and the corner pockets where a neighbour's halo cuts the core
straps back, and none between macros that stand back to back. Every clock leaf buffer
(``BUFx24``, about 80 uA in the estimate) also drew its current up to 2.7 um along the M1 and
M2 rails to the nearest strap, which cost 3 to 4 mV at each one, so the grid stage adds M5
pairs between the core straps, halving their pitch everywhere except in the pass-through
column. The column is found from the ``pt_in_`` pins and keeps the base pitch on M5 and M7
for the bus's vertical wires. M6 keeps its pitch, because M6 over the banks is where global
routing overflowed in run r12. The new straps take 4.3% of the M5 tracks and 3.1% of the M3
tracks, and the global route still ends with no overflow (42.86% of the tracks, run r25).

Static drop is linear in current, so the specification's 3% at 1.25 times the virus power is
2.4% at the virus power itself, on each rail. At the first placement the virus was estimated
at 150 mW (116 mW of cells with every register and gate output toggling in half the cycles,
and the specification's 34 mW of SRAM power, an assumption), or 3.2 W/mm2 of die. Each of the
ten VDD bumps then carries about 21 mA. The flow's own analysis, fed at the bump pins, gave
1.96% on VDD and 2.08% on VSS with the first grid. With the testbench's activity the routed
design of run r08 dropped 2.66% on VDD and 2.50% on VSS at sign-off, worst at a macro clock
buffer in a descriptor FIFO channel and at a tree buffer in the banks' east channel. With
the mesh and channel straps above, the flow's analysis on the clock tree databases of run
r12 gives 1.72% on VDD and 2.07% on VSS at 162 mW on one placement and 2.73% and 2.09% at
158 mW on the final one (2.77% and 2.42% on that of r09). The 2.73% is a clock leaf buffer
that the tree stage put just above descriptor FIFO macro 2, where the halos of that macro
and of the macro beside it cut the core straps back. With the present netlist the same
analysis gave 2.27% and 2.26% at 168.8 mW on the tree database of run r23, and with the
edge pairs and the half-pitch M5 above, 2.02% and 1.42% at 169.0 mW (run r25). The worst
points now lie in the pass-through column and the north-west corner, where the mesh itself
carries most of the drop. On this grid sign-off's ir check gave 1.66% on VDD and 1.11% on
VSS at the virus power of run r28's final layout, and 1.81% and 1.17% on run r31's, whose
clock tree carries 4,410 delay buffers.

Power virus
-----------

The testbench run ``+test=virus`` is the workload for power and static drop. Every word has all
32 lanes valid, no ``tlast``, and is filled with header lines. A line is a name of one to eight
characters from ``a`` to ``z``, ``0`` to ``9``, ``-`` and ``_``, a colon, a value of white space,
``:;,=-/``, digits and the letters ``a`` to ``f`` and ``X`` to ``Z``, and CRLF. Each word
starts five lines. The first four
take 4 to 19 bytes, and the fifth reaches lane 31 and carries on into the flow's next word,
unless its LF falls exactly on lane 31. A flow's first word opens with a 15-byte status line
(``HTTP/1.1 200`` with an empty reason). Names are too short to be Content-Length or
Transfer-Encoding, and no flow reaches an empty line, so no word holds counted bytes, and every
word emits exactly ``DESC_SLOTS`` descriptors, one at the first byte of each of its five lines.

Words alternate between 64 flows of even ID and 64 flows of odd ID, drawn at random, so the flow
switches at every word and the banks alternate. A flow comes back after 128 words, long after
it has left the state cache, so every switch misses the cache, and in each cycle one bank is read
and the other written, which keeps all four context macros busy. The bench fails the run if a
flow comes back within 9 cycles, where it could still hit the cache. The pass-through bus
carries a valid beat in every cycle of the run, and in each beat exactly 256 of the 512 data bits
toggle, because bit i of the upper half toggles where bit i of the lower half does not, chosen
at random.

The bench holds both output ready signals low until 32 words are accepted, so that both FIFOs
fill, and then keeps them high. The measured window covers the 2,048 cycles in which the run's
words 256 to 2,303 are accepted, counted from 0. Word 0 is a request on flow 511 that the
start-up's reset leaves behind, so the window starts at the 256th word of the virus itself. In
every cycle of the window the bench checks these at the ports:

- a word is accepted on ``s_axis_``
- a payload beat leaves, and a descriptor beat with every slot valid leaves
- at least 14 accepted words are still owed on each output, which the bench takes as more than
  the 13 that fit outside the FIFOs, so each FIFO holds at least one entry and no descriptor
  entry takes the bypass into the output register

From these the bench infers that every macro is read and written in every cycle. It does not see
the macro enables, and sign-off adds the stated SRAM power to each macro instance whatever its
activity, so the per-cycle access of the macros rests on those port checks. The window must hold
exactly 2,048 cycles, and throughput is measured from the end of the priming to the end of the
window.

The bench prints the window's bounds as ``FIGURE virus_start_ns``, the time of its first edge,
and ``FIGURE virus_end_ns``, the time of its last, and sign-off's power settings take them as the
window over which it counts activity on the final netlist. The bench rounds the core half period
to even picoseconds, so its core clock runs at 944 ps in place of 943.4 ps, and the window spans
2,047 periods between those two edges. The run on the present RTL (``make bench``, run r27h)
printed::

    FIGURE virus_start_ns 278.008
    FIGURE virus_end_ns 2210.376
    FIGURE cycles 2513
    FIGURE lost_cycles 0

These are the bounds that run r09 had. The power below is the latest that sign-off computed from
the virus, in run r09, at TT on that run's final netlist with extracted wires. No later netlist
has been through sign-off's power run.

================================================= ==========
Part                                              Power (mW)
================================================= ==========
clock network                                     17.1
registers                                         14.2
other logic                                       34.2
macros, Liberty pins and leakage (estimate)       2.0
macros, stated SRAM power (assumption)            34.0
total                                             101.5
================================================= ==========

The stated SRAM power is 4.5 mW for each ``fakeram_256x128``, 1.5 mW for each
``fakeregfile_64x64`` and 2.0 mW for each ``fakeregfile_128x64`` at one access per cycle.
``make ir-report`` takes this power instance by instance for the hand-off's static drop.

Clock tree
----------

The core tree starts at the ``core_clk`` pin in the middle of the north edge. Before
OpenROAD's tree builder (``clock_tree_synthesis``) runs, every clock gate is split into
groups of nearby flops: a gate whose flops lie more than 20 um apart in either direction is
cut at the widest gap along the longer side until every group fits in 20 um, and a group is
cut further until it holds at most 24 flops. Each group gets its own copy of the gate (same
clock, enable and test enable), placed at the centre of its group, and the gate or copy
drives its flops directly as an ``ICGx4`` (up to 8 flops) or an ``ICGx8DC``. Placement pulls
every flop towards its data, so the flops of one gate lay up to 262 um apart, and on the
routed layout of run r08 the latest register clock (744 ps) was behind one such gate.

The builder then builds one tree, with LVT buffers, to the gates and copies. Every ungated
flop hangs from a ``BUFx12f`` leaf, and every macro clock pin from a ``BUFx16f`` leaf 3 um
outside its pin edge, and these leaves are fed from the nearest buffer of that tree, so that a
gated flop and an ungated flop are each one cell below the same tree. The 22 macro clock pins
are taken off ``core_clk`` before the builder runs, because it would otherwise give the macros a
tree of their own. The fabric tree has 55 sinks, all in the register region under the AHB pins.

Clock wires are estimated at 28.8 ohm and 0.202 fF per um, the values that extraction gave on
the routed clock nets over 60 um long of run r09, rather than on M5 alone (19.3 ohm), with
which the tree's last levels passed slews that the routed wires did not. The builder runs
without dummy loads, because a dummy load at the far end of a cluster net read 185.2 ps of
slew on global routes (run r17). It halves its regions until one holds fewer than 15 clusters,
and with about 1,285 gates and copies that gives four levels, of which the first is the
lightest. So the first level is removed after the build and the root, a ``BUFx24``, drives the
second level directly, with another ``BUFx24`` halfway between the pin and the root, because
the 90 um from the pin reached the root with 78 ps of slew.

The builder counts loads, not capacitance, and an ``ICGx8DC`` clock pin is 5.7 fF against
2.1 fF for an ``ICGx4``, so a cluster of twelve gates carried about 70 fF of pins on one
``BUFx24`` and was slow even when compact (run r24). It therefore clusters gates eight at a
time within 20 um. After the build every gate, ungated leaf and macro leaf is dealt to the
nearest cluster buffer that still has room for its clock pin, up to 40 fF of pins, and each
cluster buffer moves to the middle of its loads. Only leaf loads move, so no buffer ends up a
level deeper. The cluster buffers, made ``BUFx24``, are dealt the same way among the
fourth-level buffers (36 fF each), each of which first gets a copy on the same input, and the
second and third levels move halfway towards the middle of their loads. The slew passes then
size every tree net at SS, the nets into leaf drivers to 50 ps and those above them to 40 ps,
and never split one, since every way of splitting loads tried in run r17 either diverged or
built chains up to 19 levels deep.

The tree is balanced twice, first on placement wires in the clock tree stage, before hold
repair, and again on the parasitics of global routes in the routing stage, because the
west half of the tree arrives up to 48 ps later there than the placement estimate puts it.
Balanced only on global routes, after the hold repair, the tree's mean arrival moved later,
and the delay cells that the repair had placed on input paths against early leaves became
surplus: in run r28 three on ``pt_in_data[155]`` gave 662 ps at SS and left 220 ps of spare
hold at FF, and 552 input paths missed setup. With the first balance, sign-off of run r31
finds no failing ``pt_in_data`` path and 83 failing input paths in all, for 4,410 delay
buffers in all against 1,581, and the ECO stage's hold repair needed 109 hold buffers. Each leaf driver (gate, ungated leaf or macro leaf) is judged by the mean arrival at its
pins, and one that is early against the arrival that 99% of the pins reach gets ``BUFx4``
delay cells in front of it, in three incrementally routed passes. After the first pass each
pass takes its step from the delay that the previous pass's cells gave (23 to 27 ps, not the
30 ps assumed before). The balance only adds delay, so it cannot lower insertion. A net
that feeds a delay chain is not a trunk net, but the net from the last buffer of a chain to
a leaf buffer still counts as one (137 trunk nets in run r31 against 50).

On the placement of run r23 (the present netlist) the tree of run r17 and that of run r24 give
these figures on a fresh global route of the routing stage's result, at SS without OCV,
measured by the project's clock tree and clock slew checks (the latter with a 60 ps clock-path
limit added to the constraints of ``func``, which set none). Run r23 also routed r17's tree
in detail, and its extracted wires gave the last column.

============================================ ============ =============== =============== ===============
Figure                                       Target       r17 tree         r24 tree         r17 tree routed
============================================ ============ =============== =============== ===============
insertion delay at register and macro pins   under 300 ps 329.8 to 434.3   283.1 to 338.5   397.2 to 467.7
skew (range of arrivals)                     under 30 ps  104.5 ps         55.4 ps          70.5 ps
largest tree pin slew at SS (pins over 60)   60 ps        145.2 ps (41)    68.9 ps (4)      281.2 ps (81)
largest tree pin slew at TT (pins over 60)   60 ps        141.8 ps (19)    64.1 ps (2)      279.0 ps (58)
clock delay buffers from the balance         none         6,348            1,208            6,348
============================================ ============ =============== =============== ===============

All three targets still miss with the tree of r24, which has not been routed in detail.
Before the balance it reaches 99% of the flops by 313.5 ps through seven LVT cells of 30 to
45 ps each, so the balance cannot bring insertion under 300 ps without a faster path (one cell
fewer, or SLVT tree buffers, which take 27.6 ps where an LVT ``BUFx24`` takes 32.4 ps at 23 fF).
The remaining slew misses are the inputs of cluster buffers on one fourth-level copy near the
context banks, 35 to 45 um from it, and each delay cell takes a 5.7 fF pin off its cluster
net, so the balance leaves the leaf drivers 45 ps apart.

The trunk nets, those that drive only clock buffers, get a non-default rule of double
width and spacing (``clock_trunk``), which global routing reserves. Detailed routing puts
them back on the default rule, because with double width every marker that it could not
clear in ten passes lay on a trunk net, most of them rect-only shapes on M4 and M5 (run r07).

With the tree built, the scan chains are reordered (``flow/scan_order.tcl``). Inside each
chain the flops are put in order of their clock leaf net, the latest leaf first, and each
leaf's flops are walked by nearest neighbour. A shift path then joins two flops of one leaf
or runs from a later clock to an earlier one, so that it needs no hold buffer. Chain
membership and both ends stay as stitched after placement, so the ports and chain lengths
do not change. In run r07 this cut the links that run from an earlier to a later leaf from
4,632 to 61, and the endpoints with a hold miss after the tree from 11,796 to 4,553.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

With the tree built, the constraints are read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival of the built tree, and clocks are propagated
from then on. Repair runs with the slow (SS) and fast (FF) libraries loaded together as two
corners:

- Setup repair runs in full once the worst slack is within a tenth of the core period
  (94 ps). While the parser front misses by nanoseconds it is left out, because a move
  then takes seconds and gains little, and a repair bounded to the worst endpoint aborted
  in the resizer (run r05).
- Hold is repaired at both corners with a margin of 15 ps, and again ahead of global
  routing with 10 ps, allowing setup to get worse, since a hold miss fails the silicon.
  One call stops after a pass that does not lower the worst slack, so the second repair
  runs in rounds. Both use wires estimated from placement, clock wires on M5. On the
  parasitics of global routes a move took 3 s, and a round over 3,000 endpoints would have
  taken hours. Hold repair alone may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``,
  LVT and RVT), which give several buffers' delay for their area and are otherwise kept out
  with the other ``xp`` cells.
- The routing stage repairs hold on the parasitics of the global routes, with a margin of
  5 ps, and routes the new cells incrementally ahead of detailed routing (run r07: -214 ps
  to -54 ps with 812 cells).
- After detailed routing, the ECO stage (``flow/eco.tcl``) extracts the routed wires with
  the kit's rules, repairs slew and capacitance with ``repair_design`` and the hold misses
  that remain with a margin of 5 ps, and legalizes only the new and resized cells. The wires
  of every net on those cells are then removed, the global router routes the changed nets
  incrementally, and the detailed router routes them again while every other wire stays. It
  runs in the routing stage's session, where the incremental global route took minutes; in a
  session of its own it took 29 minutes. The router still redoes its pin access and passes
  over the whole die, so the route took 46 minutes for 25 changed cells (run r28). Its first
  pass left 1,758 markers, where a first pass with the old wires left in place had shown
  15,284 at half way (run r27), and its tenth left 65, against 21 after the routing stage.
  The route now has up to thirty passes, and it is left out when the repair changed no
  cell, so that the routing stage's wires stand as they are.

Constraints by mode
-------------------

The SDC is in ps and fF. ``constraints/l7p_slice.sdc`` holds every constraint, arranged by
clock and interface. Each mode file sets its case analysis and reads it.

======= ================= ======================== =========================================
Mode    File              Clocks (ps)              Case analysis
======= ================= ======================== =========================================
func    ``func.sdc``      core 943.4, fabric 2000  test_mode 0, scan_en 0, bist_mode 0
shift   ``shift.sdc``     core 10000, fabric 10000 test_mode 1, scan_en 1, bist_mode 0
bist    ``bist.sdc``      core 943.4, fabric 2000  test_mode 0, scan_en 0, bist_mode 1
flow    ``flow.sdc``      core 943.4, fabric 2000  none
======= ================= ======================== =========================================

The flow mode is used by placement and repair. It leaves the test inputs free, so that one
run times every mode at the functional periods and shift paths get hold repair.

Setup uncertainty is 28 ps on the core clock and 60 ps on the fabric clock, hold uncertainty
8 ps. Cells and nets are derated by 5% early and late, and the macros, which have only a
typical view, by 10%. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded
with 5 fF. Port delays are counted from the mean clock arrival at the registers
(``at_mean_arrival``).

=================================== ======= =============== ===========
Ports                               Clock   Input / output  Shift mode
=================================== ======= =============== ===========
``s_axis_*``                        core    380 / 420       3000 / 3000
``m_axis_*``                        core    380 / 420       3000 / 3000
``pt_*``                            core    470 / 470       3000 / 3000
``ahb_*``                           fabric  900 / 900       3000 / 3000
``scan_*`` of chains 0 to 30,       core    30% of period   3000 / 3000
``test_mode``, ``bist_*``
``scan_in[31]``, ``scan_out[31]``   fabric  30% of period   3000 / 3000
``core_rst_n``                      core    30% of period   3000
``fabric_rst_n``                    fabric  30% of period   3000
=================================== ======= =============== ===========

Exceptions, each with its reason:

- Case analysis on ``test_mode``, ``scan_en`` and ``bist_mode`` selects the mode. These are
  static during a mode by the test and BIST procedures.
- The resets are asserted asynchronously and released through a two-stage synchronizer in
  each domain. Paths from ``core_rst_n`` and ``fabric_rst_n`` to registers are therefore
  bounded by ``set_max_delay -ignore_clock_latency`` of one core period, and their hold
  checks are false paths. The paths from ``core_rst_n`` through the gates that hold
  ``s_axis_tready`` and both ``m_axis_*_tvalid`` low keep their setup and hold checks
  between the port budgets, because the bound counted the clock latency of the reset's input
  delay (about 415 ps once the tree was built) but not that of the output delay, which no
  layout could meet (-458.6 ps in run r08).
- The two clocks are asynchronous and cross only through toggle handshakes and two-stage
  synchronizers, with control registers crossing as qualified data. Each direction is
  bounded by ``set_max_delay -ignore_clock_latency`` of one core period, and hold between
  the clocks is a false path. Clock groups are not used, because they would remove the
  bound.

Routing
-------

Signal nets are routed on M1 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply
mesh. Global routing stops the flow on any overflow. It takes a layer adjustment of 0.15 on
M2 to M7, below the placement estimate's 0.25, because at 0.25 the overflow along the west
side of the context banks did not clear, with under half of all tracks in use (run r05).
Before the first global route, every port that still meets a cell other than a buffer, an
inverter or a delay cell gets a ``BUFx4`` beside its pin (93 ports in run r31, which
sign-off's port buffer check passes, and 83 in trial C of run r30: AHB inputs and read data, scan ends, test and BIST controls, some stream keep
bits and the three reset-gated outputs). The clock tree stage's hold repair has by then put delay cells on most
input pins, which count as buffers. Buffers at every port, inserted at placement with
``buffer_ports`` (2,123 cells), left global routing with overflow after 18 extra iterations
where it had cleared in 7 (run r30, trial B), most likely in the pass-through column, where
513 pins share 33 um of each edge. The global routes are then used to repair electrical limits, and the moved cells are
legalized and their nets routed again incrementally. Synthesis buffer trees that cross the
context banks route at three to four times their half-perimeter, so on the global routes of
run r23 3,010 pins broke the slew limit that the placement estimate had passed. A repair
over every net on global-route parasitics visited under a tenth of the nets in 13 minutes,
so only the nets with a pin over a limit are opened to ``repair_design`` and every other
net is marked untouched, in up to three passes (2 minutes in run r23's database). The slew
target there is 70% of the kit's 320 ps, because every pin that broke the limit on run r27's
routed wires had stood at 60% to 100% of it on the global routes.

Detailed routing runs on 12 threads and stops after ten passes, so that its database is
always saved in a known time. Markers left after the last pass are written to the marker
report, and the ECO stage's incremental route takes them up again. The first detailed route of run r07 took 2 h 20 min
for twelve passes on 8 threads and peaked at 45 GB.

ASAP7 has no antenna rules and no diode cell, so the antenna check after global and after
detailed routing finds nothing. Jumper repair runs only where the check reports a
violation. Filler cells (``FILLER`` and ``FILLERxp5``) carry only the rails and go in after
detailed routing. Decap cells are not used, because their metal would have to be in place
before routing.

The GDS is written by KLayout from the final DEF, with the kit's LVT, RVT and SLVT cell
layouts merged in. The macros are abstracts without layout (``GDS_ALLOW_EMPTY`` of
``fake.*``).

Hand-off views
--------------

``make views`` writes the views below into ``build/flow/views/``, from the final database.
Each corner and each mode is written in a session of its own, because with several corners
loaded a generated view mixes them.

================================ ===========================================================
File                             Content
================================ ===========================================================
``l7p_slice.gds``                layout
``l7p_slice.lef``                abstract, with the occupied layers blocked
``l7p_slice.v``                  netlist with scan and BIST, without taps and fillers
``l7p_slice_SS.lib`` and TT, FF  timing model of the functional mode at each corner
``l7p_slice_SS.spef`` and TT, FF parasitics
``l7p_slice_func.sdc`` and       constraints of each mode, with the port delays referred
shift, bist                      to the built tree
================================ ===========================================================

The timing models are written without the constraints' driving cells, because the model
would otherwise count the input driver into every arc. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics.

Flow stages
-----------

``make`` runs the stages below. Each stage has a stamp file that holds the hash of its
inputs' content, the database of the stage before included, and a stage is run again only
when that hash changes.

=============== ========================== =================================================
Target          Script                     Work
=============== ========================== =================================================
libs            ``flow/macro_lib.tcl``     run-time copies of the macro Liberty files
                                           without their placeholder internal power
synth           ``flow/config.mk``         OpenROAD-flow-scripts synthesis at the slow
                                           corner, LVT first, ``DFFHQx4`` not used
floorplan       ``flow/floorplan.tcl``     outline, macros, taps, track blockages, pins
scan            ``flow/scan_replace.tcl``  every flop but the synchronizers to ``SDFH``
pdn             ``flow/pdn.tcl``           grid, channel straps, bump feed points, supply
                                           connectivity
global          ``flow/place.tcl``         tie cells, global placement, scan
                                           stitching and the scan enable tree
                                           (``flow/scan_stitch.tcl``)
place           ``flow/legalize.tcl``      reset branch, electrical repair, legalization,
                                           supply pins
timing          ``flow/timing.tcl``        placed timing in each mode at the slow corner
ir              ``flow/ir.tcl``            static drop at the bumps of the placed design,
                                           from an assumed activity
picture         ``flow/picture.tcl``       placement picture
check-floorplan ``tests/flow/check.tcl``   the placed design against the floorplan and scan
                                           targets, and a rotated macro that must fail
early           ``signoff``                sign-off's early checks on the placed database
ci-flow                                    synth to timing, early and check-floorplan
cts             ``flow/cts.tcl``           clock tree, setup and hold repair, trunk rule
global_route    ``flow/global_route.tcl``  global routing, repair, antenna check
route           ``flow/detail_route.tcl``  detailed routing on M1 to M7, then in the same
                ``flow/eco.tcl``           session repair on the extracted wires and an
                                           incremental route of the changed nets (eco)
final           ``flow/final.tcl``         fillers, supply check, final database and DEF
gds             KLayout                    layout merged with the kit's cells
views           ``flow/views.tcl``,        hand-off views
                ``flow/view_sdc.tcl``,
                ``flow/abstract.tcl``
route-picture   ``flow/picture.tcl``       routed layout picture
timing-report   ``flow/report_timing.tcl`` setup and hold of the final database in each
                                           mode at each corner, one corner to a session
ir-workloads    ``flow/ir.tcl``,           static drop of the final database for the
                ``flow/activity_dump.sv``  shift and BIST workloads, from their netlist
                                           simulations, beside sign-off
ir-report       ``flow/ir.tcl``            the two workloads' results, the virus from
                                           sign-off's power report, and the virus at
                                           twice its power, which must fail
signoff         ``signoff``                GDS and views, then every sign-off check and
                                           the targets in ``FINAL_CHECKS``
=============== ========================== =================================================

Scan
~~~~

The flops of each synchronizer are kept out of scan. The first stage is found by its
register name in the synchronizer wrappers (``first``) and the later stage by connectivity,
through the reset gating between the stages. Every other flop is replaced by its ``SDFH``
twin of the same drive, with ``SE`` on ``scan_en``. ``SDFH`` has only ``QN``, so every
chain inverts at each flop.

After global placement the flops of each clock domain are cut into vertical strips by
location, one strip for each chain, and each chain runs up one half of its strip and down the
other, so that both of its ends are near the south edge. Chains 0 to 30 hold core-clock
flops and chain 31 the fabric-clock flops, and the constraints time ``scan_in[31]`` and
``scan_out[31]`` on the fabric clock to match.

The scan enable reaches every scan flop and clock gate (14,187 pins in the first synthesis).
The stitching stage builds its tree from the placement, in groups of 24 loads behind a
``BUFx4_ASAP7_75t_L`` at their centre, level by level up to the port. Electrical repair left
to itself re-estimates the whole net after each buffer and does not finish in reasonable
time.

Placement
~~~~~~~~~

Global placement is routability driven but not timing driven, and setup repair is left to
the clock tree stage. While the RTL misses the period by nanoseconds, timing weights and
rebuffering only add buffers to paths that the RTL must shorten.

Electrical repair after global placement estimates every signal wire at 0.196 fF and 25 ohm
per um, as extraction gave them for the long routed nets of run r09. The six signal nets
with the largest load, with 530 to 590 um of routed wire each, carried 0.196 fF per um, and
the 1,113 nets over 30 fF had 128 ohm per fF of load (6.5 Mohm over 50.9 pF). The kit's
average for the placement estimate is 0.173 fF and 32 ohm per um. The estimate still takes a
net's length from its placed pins, so a net whose route must go round a macro remains short
in it. Holding the flow-state cache's flops in placement regions on top of the banks was
tried and withdrawn (run r12), because the gates between them and the write data pins, kept
out of the regions, then drove their outputs across the banks, and global routing overflowed
there.

Before the repair, the placement stage builds the reset branch to the three outputs that
the core reset gates. Each gate is found as the driver of its output port and moved beside
its pin, and its reset input gets a net of its own from a driver placed at the reset pin,
an inverter where the gate takes the reset inverted (the synthesized inverter is removed
when nothing else uses it). The driver and the gate are each sized to the best slack at the
output from their kit sizes, and the branch is marked so that later repair leaves it alone.
The gates themselves are released during the placement stage's electrical repair, because
repair_design stops (RSZ-3006) when a net that it must buffer has a marked load, which the
registered ready's net has since it also feeds the stall count.

