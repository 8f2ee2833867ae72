r24: core clock tree clustered by pin load, with a doubled fourth level and a measured balance step
===================================================================================================

This run took the placed database of run r23 (RTL of r21 with the serial front, stages of
r12 and r17) through the clock tree stage of commit 28da018 (fb43d85 only shortens its
comments) and the routing stage of commit 4544a81, up to the end of its global route, on 3
threads. The tree stage's database and the routing stage's database were each judged on a
fresh global route (same layers and adjustment as the flow), whose parasitics were written
as SPEF and read by the project's own checks, ``tests/final/clock_tree.tcl`` and
``tests/final/clock_slew.tcl``. No mode's
constraints limit clock-path slew, so the slew check read a copy of the functional
constraints with ``set_max_transition 60 -clock_path`` added. The figures before are those
of r23's own tree and routing stage databases, on the same netlist and placement. All
figures are at SS without OCV unless marked otherwise.

Cause
~~~~~

On the fresh global route of r23's tree database the levels of the tree were reached at
these input arrivals::

    input buffer      17.8 ps
    root              55.3 ps
    second level      99.3 to 104.2 ps   slew up to 64.4 ps
    third level      140.6 to 149.4 ps
    fourth level     166.9 to 176.8 ps
    cluster buffers  205.4 to 226.8 ps
    gates            245.7 to 327.1 ps   539 of 1,424 over 60 ps of slew
    flops            268.8 to 375.6 ps

The stage from a cluster buffer to its gates was the slowest of the tree (54 ps at the
median) and held the whole tail. The builder clusters the gates twelve at a time within
40 um, and it counts loads, not capacitance. An ``ICGx8DC``, which drives every group of
more than eight flops, has a 5.7 fF clock pin against 2.1 fF for an ``ICGx4``, so a cluster
of twelve carried about 70 fF of pins and 20 to 30 fF of wire on one ``BUFx24``. Such
clusters were slow even when compact, and r17's distant outliers came on top::

    clknet_leaf_1_core_clk    slew 113.8 ps   22 loads, 21 of them ICGx8DC or leaf buffers, farthest 18.6 um
    clknet_leaf_85_core_clk   slew  72.6 ps   12 loads, all ICGx8DC, farthest 7.7 um
    clknet_leaf_116_core_clk  slew 190.2 ps   12 loads, one gate 32.9 um away, gates 271.7 to 327.1 ps

The routing stage then lifted every leaf driver towards the arrival of the latest 1% of the
clock pins with 6,348 delay buffers::

    route: balance pass 0, 4005 clock delay buffers for 401.3 ps, leaf drivers 347.8 to 450.9 ps
    route: balance pass 1, 6348 clock delay buffers for 401.3 ps, leaf drivers 391.3 to 436.6 ps

Fix
~~~

Clock tree stage (``flow/cts.tcl``):

- The builder clusters gates eight at a time within 20 um (213 clusters, four levels as
  before).
- Every gate, ungated leaf and macro leaf is then dealt to the nearest cluster buffer that
  still has room for its clock pin, up to 40 fF of pins, and each cluster buffer moves to
  the middle of its loads, three times over. Only leaf loads move, and a buffer that also
  drives another tree buffer keeps its loads, so no buffer ends up a level deeper (the
  fault of r17's trial t9).
- The cluster buffers, made ``BUFx24``, are dealt the same way among the fourth-level
  buffers, up to 36 fF each. The builder's 16 fourth-level buffers stand on a fixed grid,
  and where the gates crowd a cluster found room only up to 105 um away, so each of them
  first gets a copy on the same input.
- The second- and third-level buffers move halfway from their driver towards the middle of
  their loads. The second level had stood at the ends of the root net, 70 um from the root.

Routing stage (``flow/global_route.tcl``): the balance runs three passes of ``BUFx4``, the
first at 30 ps a buffer and each later pass at the delay that the buffers of the pass
before gave on average, after removing the drift of the leaves that got none. The stage
now also prints the spread before the balance. On this tree the balance at fixed steps of
30 ps (``BUFx4``) and 15 ps (``BUFx2``) left the leaf drivers at 303.9 to 362.1 ps with
derate, and the measured steps left them at 306.0 to 351.1 ps::

    route: before the balance, leaf drivers 263.0 to 341.8 ps, 99% of clock pins by 330.8 ps
    route: balance pass 0, 797 clock delay buffers for 330.8 ps at 30.0 ps each, leaf drivers 295.9 to 348.9 ps
    route: balance pass 1, 1186 clock delay buffers for 330.8 ps at 23.5 ps each, leaf drivers 298.2 to 351.1 ps
    route: balance pass 2, 1208 clock delay buffers for 330.8 ps at 27.3 ps each, leaf drivers 306.0 to 351.1 ps
    route: global route wns -11339.2 ps, tns -25672307.0 ps, hold 5.1 ps

Tries
~~~~~

Trials t1 to t5 ran the tree stage only and were judged on its placement estimate, per
clock net (loads, farthest load, slew at the loads).

===== ======================================================== ======================================
Trial Cause tested and change                                  Result
===== ======================================================== ======================================
t1    distant loads: each load to the nearest cluster buffer,  cluster nets over 60 ps 38 to 28, over
      at most 16 loads a buffer                                25 um 25 to 7; compact nets of
                                                               ``ICGx8DC`` still slow
t2    pin load: gate clusters of 8 within 20 um, 40 fF of      no cluster net over 60 ps; fourth-level
      pins a cluster buffer                                    nets up to 120 um and 118 ps
t3    fourth level: clusters dealt among the fourth-level      clusters counted at their ``BUFx8`` pin,
      buffers at 36 fF                                         so one net took 32 loads (72.5 ps)
t4    clusters counted as ``BUFx24``, fourth level moved       a cluster 174 um from its driver;
      only halfway to its loads                                stopped
t5    fourth level moved fully, second and third levels        a cluster 105 um from its driver;
      halfway                                                  stopped
t6    t5 with a copy of each fourth-level buffer               tables below (tree stage)
t7    t6's tree, balance at the measured step                  tables below (routing stage)
===== ======================================================== ======================================

The tree stage of fb43d85 was run again on the same placement and printed the same stage
lines as t6. The routing stage also ran once on t6's tree with the fixed balance steps. It reached its
last line but stopped before writing its database, because its script was edited while it
ran, so only its log is used above.

Result
~~~~~~

The project's checks on the fresh global route of the tree stage's database::

    core_clk at SS over 14549 clock pins: earliest 250.1 ps at u_ctx.g_entry[0].g_piece[2].piece.g_group[0].value[16]$_DFF_P_/CLK
    core_clk at SS over 14549 clock pins: latest 324.2 ps at u_desc_fifo.g_macro[2].rf.macro/rclk
    clock slew at SS, func_clock_slew: 18189 pins, worst 79.4 ps at clkbuf_leaf_200_core_clk/A, limit 60 ps
    FAIL clock slew: 7 pins over the limit

and of the routing stage's database::

    core_clk at SS over 14549 clock pins: earliest 283.1 ps at u_ctx.g_entry[8].g_piece[2].piece.g_group[2].value[28]$_DFF_P_/CLK
    core_clk at SS over 14549 clock pins: latest 338.5 ps at u_ctx.g_entry[4].g_piece[2].piece.g_group[0].value[25]$_DFF_P_/CLK
    FAIL core_clk skew 55.4 ps is not under 30 ps
    FAIL core_clk insertion 338.5 ps is not under 300 ps
    clock slew at SS, func_clock_slew: 20605 pins, worst 68.9 ps at clkbuf_leaf_200_core_clk/A, limit 60 ps
    FAIL clock slew: 4 pins over the limit
    clock slew at TT, func_clock_slew: 20605 pins, worst 64.1 ps at clkbuf_leaf_200_core_clk/A, limit 60 ps
    FAIL clock slew: 2 pins over the limit

====================================== ===================== =====================
Figure                                 r23                   r24
====================================== ===================== =====================
tree stage, clock pins                 267.7 to 374.2 ps     250.1 to 324.2 ps
tree stage, skew                       106.4 ps              74.1 ps
tree stage, slew at SS (pins over 60)  189.3 ps (626)        79.4 ps (7)
tree stage, slew at TT (pins over 60)  186.6 ps (291)        74.8 ps (6)
hold cells, tree stage                 4,309                 3,491
routing stage, clock pins              329.8 to 434.3 ps     283.1 to 338.5 ps
routing stage, skew                    104.5 ps              55.4 ps
routing stage, slew at SS (over 60)    145.2 ps (41)         68.9 ps (4)
routing stage, slew at TT (over 60)    141.8 ps (19)         64.1 ps (2)
clock delay buffers                    6,348                 1,208
hold cells, routing stage              154                   19
hold after the routing stage           +5.0 ps               +5.1 ps
tracks used, overflow                  42.28%, 0             43.06%, 0
WNS on global routes (in the stage)    -11,176.1 ps          -11,339.2 ps
design area after the routing stage    26,680 um2            26,222 um2
====================================== ===================== =====================

The clock rows are from the fresh global routes, the rest from the stages' own logs.
Hold and WNS are with OCV at the slow and fast corners together, as the stages report them.

Still open
~~~~~~~~~~

Insertion still misses by 38.5 ps, skew by 25.4 ps and slew at 4 pins at SS and 2 at TT.
All six slew pins are inputs of cluster buffers on one fourth-level copy
(``clknet_4_2__leaf_core_clk_copy``), which drives them from 35 to 45 um away around the
context banks.

Before the balance the tree reaches its flops at 294.5 ps at the median and 313.5 ps at
the 99th centile, and the balance lifts every leaf to the latter, so the insertion cannot
fall under 300 ps with the balance as it is. The tree has seven cells from the pin to a
flop (input buffer, root, three levels, cluster buffer, gate or leaf buffer), and each
costs 30 to 45 ps at SS in LVT. A ``BUFx24`` driving 23 fF from a 20 ps edge takes
32.4 ps in LVT and 27.6 ps in SLVT, so an SLVT tree would gain about 30 ps, but the plan
puts the clock tree in LVT. The macro clock pins, two 25 fF pins behind one ``BUFx16f``,
came about 20 ps after the flops in the tree stage (up to 325.2 ps).

The balance still leaves its leaf drivers 45 ps apart (with derate). A delay buffer put in
front of a gate takes a 5.7 fF pin off the cluster net, so the gate's siblings arrive
earlier after each pass, and a leaf that the incremental route made later cannot be taken
back. On r23's tree the routing stage put 99% of the clock pins by 401.3 ps with derate,
about 58 ps later than the fresh global route of the same tree database, a gap that the new
tree does not show (330.8 ps against 313.5 ps) and that was not examined.

Not run
~~~~~~~

No detailed route, extraction, ECO stage or sign-off was run, so the tree has not been
measured on extracted wires. Hold was repaired and judged at SS and FF together, as the
stages do, and not at TT alone. The static drop with the new clock buffers, equivalence on
the new netlist and the stages' run time on their own threads were not measured (the
machine was shared with another run's detailed route). The flow's CI part, which ends at
global placement, is unchanged and was not rerun.
