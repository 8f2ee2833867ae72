r07: scan order after the tree, and the first routed database
=============================================================

Run r05 stopped in global routing because the hold rounds had added 26,631 buffers. This
run rebuilt the design from the frozen RTL (01d0fde) with the outline of 243.594 x
187.380 um and the flow of commits 5671b76 and 31ad182, with 8 threads in each stage.

Hold after the tree
~~~~~~~~~~~~~~~~~~~

In r05 the tree stage found 10,145 endpoints with a hold miss and inserted 12,673 buffers,
most of them on shift paths. A chain was stitched by location after placement, before any
tree existed, so neighbouring flops of a chain often sit on different clock leaves. With
over 100 ps between leaves and a margin of 15 ps, about half of all links ran from an
earlier clock to a later one and needed a buffer. Skew between the leaves is the cause,
and the tree does not meet its skew target (see below), but the shift paths do not have to
see it.

The tree stage now reorders every chain once the tree is built (``flow/scan_order.tcl``):
the inner flops of a chain go by clock leaf net, latest leaf first, so that a link joins two
flops of one leaf or runs from a later clock to an earlier one. Membership and both ends of
each chain stay as stitched. On the tree database of r05, the reorder alone gave::

    scan order: 32 chains, links from an earlier to a later leaf 4587 before and 60 after, 6044 buffers removed
    hold violators before: 1371
    hold violators after: 1042

that is, 6,044 of the 12,673 hold buffers had served shift paths only. Hold repair also may
now use the kit's delay cells (``HB1xp67`` to ``HB4xp67``). In this run::

    scan order: 32 chains, links from an earlier to a later leaf 4632 before and 61 after, 0 buffers removed
    [INFO RSZ-0046] Found 4553 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6436 hold buffers.
    cts: wns -9987.1 ps, tns -21099655.1 ps, hold -6.8 ps (slow and fast corners)

and the round ahead of global routing then needed 291 more::

    [INFO RSZ-0046] Found 186 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 291 hold buffers.
    route: hold round 0, worst hold slack -6.8 ps to 10.0 ps

Clock tree changes
~~~~~~~~~~~~~~~~~~

The builder takes the 496 clock gates as macro sinks and by default clusters them four at a
time over up to 168 um. They are now clustered like the flops, at most 12 within 40 um
(55 clusters, from 124). The root buffer of a gate's own tree is moved beside its gate
where the builder placed it more than 5 um away (22 gates), so that the buffer drives the
wire. A first form of the slew passes that read every pin of the clock network diverged:
each pass sized up the parents of the drivers it had sized, from 58 slow drivers to 707
after eight passes and 768 split nets, because the upper nets of the gates' tree carry 90
to 145 ps at SS. The passes read only clock pins again, and end as in r05 with 12 slow
single-flop leaves and 71 split nets.

Global route
~~~~~~~~~~~~

With 6,727 hold buffers in place of 26,631, global routing at an adjustment of 0.15 ended
without overflow::

    Total          6514133       2636671           40.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1798160 um

The first attempt ran ``repair_design`` on the parasitics of the global routes. It was still
in its first tenth of 128,247 nets after 13 minutes, on one thread, and was stopped. The
electrical repair now runs on placement wires before routing (207 slew misses, 103 cells
resized and 371 buffers), and what the routed wires break is left to the ECO stage.

On the parasitics of the global routes, 398 endpoints miss hold, by up to 214 ps. The worst
are shift and data paths into the flow-state cache's entry groups, whose clock arrives at
598 ps at SS against about 300 ps at the launching flop::

      clknet_leaf_44_core_clk loads 12 <- clkbuf_leaf_44_core_clk BUFx12f_ASAP7_75t_L
      u_ctx.g_entry\[2\]...g_group\[0\].gate.gated_clk loads 2 <- ...gate.gate ICGx1_ASAP7_75t_L
      clknet_0_u_ctx.g_entry\[2\]...gated_clk loads 8 <- clkbuf_0_u_ctx...gated_clk BUFx16f_ASAP7_75t_L
      clock_split_13 loads 8 <- clock_split_buffer_13 BUFx24_ASAP7_75t_L

The gate's flops are spread over 30 um of the cache, so the root buffer at the gate drives
eight leaves up to 33 um away. The same groups hold the twelve single-flop leaves that miss
the slew target.

================================== ============== ================ =========== ============
Stage                              WNS (ps)       TNS (ps)         Hold (ps)   Area, macros
================================== ============== ================ =========== ============
placement, ideal clocks            -9,971.7       -20,242,522      (ideal)     23,646 um2
after the tree and hold repair     -9,987.1       -21,099,655      -6.8        25,101 um2
global routes                      -10,852.5      -23,588,858      -214.0      25,176 um2
================================== ============== ================ =========== ============

Detailed routing, first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route ran on 8 threads and used up to 45 GB. Its markers by pass:

===== ============ =========
Pass  Markers      Time
===== ============ =========
0     80,756       29.5 min
1     23,841       35.2 min
2     20,543       29.4 min
3     1,917        15.9 min
4     645          5.0 min
5     429          2.7 min
6     356          2.3 min
8     285          2.1 min
10    269          2.4 min
11    263          2.8 min
===== ============ =========

From the fifth pass on, the count fell by a few markers a pass. The report of the tenth pass
shows why: every one of its 269 markers lies on a trunk net of the clock tree, which the
tree stage had given double width and spacing, 243 of them rect-only shapes on M4 and M5
and 26 spacing markers against the supply::

    violation type: Rect Only       243     M4 132, M5 81, M2 24, M7 6
    violation type: Metal Spacing    26
        srcs: net:VDD net:delaynet_39_core_clk
        bbox = (51.2000, 87.7620) - (51.2250, 87.8280) on Layer M4

At two to three minutes a pass, the default of 64 passes would have ended after the session's
landing time with the database unsaved, so the route was stopped after 2 h 20 min in its
twelfth pass. The routing stage now puts the trunk nets back on the default rule before
detailed routing (global routing keeps the spacing that it reserved for them), bounds the
passes at ten so that the database is always saved, and runs on 12 threads.

Detailed routing, second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same global-route database, with the 41 trunk nets on the default rule and 12
threads, the router cleared every marker in nine passes (1 h 19 min, up to 46 GB)::

    route: 41 trunk nets back to the default rule
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations after detailed route

===== ============ =========
Pass  Markers      Time
===== ============ =========
0     76,046       17.5 min
1     21,805       21.5 min
2     18,556       20.9 min
3     1,378        9.4 min
4     91           1.6 min
5     25           0.5 min
6     23           0.2 min
7     23           0.2 min
8     0            2.9 min
===== ============ =========

Signal wire length is 1,541,658 um (M2 274, M3 464, M4 302, M5 274, M6 163 and M7 65 mm),
with 1,800,885 vias and nothing on M8 or M9.

.. image:: r07_route.png

The routed database (``build/flow/7_route.odb``) is saved.

ECO stage
~~~~~~~~~

The ECO stage extracted the routed wires with the kit's rules and read them at both corners.
On the extracted wires, with SS and FF loaded together, the routed design gives::

    eco: routed wns -11400.2 ps, tns -25066425.3 ps, hold -250.2 ps
    [INFO RSZ-0046] Found 550 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 647 hold buffers.
    eco: 835 cells new or resized

The hold repair ended at +5.0 ps on the resizer's own estimate of the changed nets. The
second detailed route that follows did not keep the routed wires: it assigned tracks to
every net again and started its first pass over the whole die at the pace of a full route
(a tenth in 1.8 minutes, 46 GB), so it would have taken over an hour. It was stopped, together
with the stage, to keep the machine for the CI rehearsal, and no database of the ECO stage
exists. Fill, the GDS, the hand-off views, the full sign-off run and the project's final
checks have not run.

================================== ============== ================ =========== ============
Stage                              WNS (ps)       TNS (ps)         Hold (ps)   Area, macros
================================== ============== ================ =========== ============
detailed route, extracted wires    -11,400.2      -25,066,425      -250.2      25,176 um2
================================== ============== ================ =========== ============

What the next run must change: hold repair on the parasitics of the global routes belongs
in the routing stage, ahead of detailed routing, since a repair on those parasitics, run
apart from the flow, met hold with 811 cells in 3 minutes (worst hold +5.0 ps), while a
repair after detailed routing costs a second full route. The flow-state cache's gated
groups, whose flops spread over 30 um behind one gate, are the worst clock branches for
skew, slew and hold.

Hold on global routes
~~~~~~~~~~~~~~~~~~~~~

After the run, the routing stage was given a hold repair on the parasitics of the global
routes, ahead of detailed routing, and run once more from the same tree database::

    [INFO RSZ-0046] Found 522 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 812 hold buffers.
    route: global route wns -10852.5 ps, tns -25094224.9 ps, hold -53.6 ps

The worst hold slack on global routes went from -214.0 ps to -53.6 ps, without overflow, and
the design area from 25,176 to 25,259 um2. The remainder comes from the nets that the
incremental route changed after the repair. Detailed routing has not been run on this
database.
