r25: power grid at the hot spots of the static drop
===================================================

This run changes only the grid stage (``flow/pdn.tcl``, commit a2560f0) and judges it with
the flow's own drop estimate (``flow/ir.tcl``) on the netlist of run r23. The floorplan and
scan databases of r23 were taken as they were, and the grid, global placement, legalization
and clock tree stages were run again with the new grid on 3 threads. The grid was first
tried on r23's own clock tree database, with its grid stripped and built again, so that the
placement and tree stayed fixed while the grid changed. The estimate runs at TT (0.7 V) from
the bump pins, with every register and gate output toggling in half the cycles and the
specification's SRAM power (34.0 mW, an assumption), 168.8 mW in all on the clock tree
database of r23 and 169.0 mW on that of this run.

Hot spots
~~~~~~~~~

On r23's clock tree database both rails peaked at clock leaf buffers just east of the data
FIFO::

    1.00   VDD     168.77    15.89    2.27     2.4  clkbuf_leaf_102_core_clk (230.3100, 56.4300)
    1.00   VSS     168.77    15.80    2.26     2.4  clkbuf_leaf_108_core_clk (230.3100, 8.1000)

Data FIFO macros 1 and 3 face their pin channel to the west, so their east edge (x = 227.384
um) is a back edge, and no channel strap pair stands beside it. The macro grid's 2 um halo
cut the core strap pair at x = 229.2 um from y = 0 to 62.2 um, so the rails from the halo (x =
229.384 um) ran 5.2 um east to the next pair at x = 234.6 um and ended there. On VDD the
three leaf buffers in that strip dropped 8.8, 6.7 and 4.7 mV more than the cells 2 to 5 um
around them, against 3 to 4 mV at leaf buffers elsewhere. Run r12's worst point (2.73% on
VDD, at a leaf buffer on the first row above descriptor FIFO macro 2) was the same kind of
dead end, between the halo of macro 4 and the first core strap 3.9 um east of it.

Every other leaf buffer carries a smaller local drop of the same kind. A ``BUFx24`` leaf
buffer draws 40 to 60 uW here (60 to 90 uA), which runs along the M1 and M2 rails (0.018 um
wide, about 28 ohm per um together) to the nearest strap, up to 2.7 um away, and through the
M2 to M5 via stack (3, 2 and 2 cuts). Built again with M5 at half pitch everywhere, as a
trial only, the grid gave 12.05 mV (1.72%) on VDD in place of 14.95 mV.

The north-west corner is the third cause. It lies 50 um from the nearest VDD bumps, and the
pass-through column's first stage and its leaf buffers draw about twice the mean power per
area there. With M8 and M9 made almost ideal (a thousandth of their resistance) the worst
VDD point there, ``clkbuf_leaf_34_core_clk`` at (10.7, 177.9) um, fell from 14.95 to 5.59
mV, so the mesh carries about 9.4 mV of it and the straps below about 5.6 mV, of which 3.3
mV is the buffer's own local drop.

Fix
~~~

The grid stage now adds straps by query after pdngen:

- A VDD and VSS strap pair beside every vertical macro edge that faces rows. Pin edges keep
  their pair 3 um out, where the clock tree stage puts the macro clock buffers. At a back
  edge the nearer strap of the pair stands 0.3 um beyond the halo, unless a strap of each
  rail already stands within 1.35 um, and each pair runs over the macro's rows and the
  corner pocket beyond its end. A pair that would cross another macro is left out, so
  back-to-back macros get none.
- M5 straps at half the core pitch (2.7 um for each rail) everywhere outside the
  pass-through column, found from the ``pt_in_*`` pins, and outside the macro halos. The
  column keeps the base pitch, so that the bus keeps its vertical tracks on M5. M6 stays at
  its pitch, since M6 over the context banks is where global routing overflowed in run r12.
  M7, M8 and M9 are unchanged.

Each new strap takes copies of the core grid's own via stacks where it crosses its rail's M2
rails and M6 straps, as the channel straps did. From the grid stage's log::

    pdn: pass-through column from x 12.192 to 45.144
    pdn: 40 strap pairs at half pitch
    pdn: edge straps at x 229.876 from y 2.160 to 62.160
    pdn: edge straps at x 206.682 from y 113.296 to 185.220
    pdn: 8 edge strap pairs
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The corner pocket above descriptor FIFO macro 2 is covered by a half-pitch pair at x =
221.29 um, so macro 4's back edge needed no pair of its own.

Figures
~~~~~~~

Trials on r23's clock tree database, with only the grid built again:

=========================================== ================ ================
Grid                                        VDD              VSS
=========================================== ================ ================
main (r23), built again                     15.89 mV, 2.27%  15.80 mV, 2.26%
edge pairs only                             14.95 mV, 2.14%  11.41 mV, 1.63%
edge pairs, M8 and M9 almost ideal          6.67 mV, 0.95%   6.57 mV, 0.94%
half-pitch M5 everywhere (not kept)         12.05 mV, 1.72%  9.92 mV, 1.42%
this run's grid                             13.87 mV, 1.98%  9.92 mV, 1.42%
=========================================== ================ ================

With the new grid placed and the tree built on it, against r23 (same netlist):

=================================== ====================== ======================
Figure                              r23                    r25
=================================== ====================== ======================
drop, placed, VDD                   11.14 mV, 1.59%        11.05 mV, 1.58%
drop, placed, VSS                   10.69 mV, 1.53%        8.34 mV, 1.19%
power, placed                       154.47 mW              154.74 mW
drop, clock tree, VDD               15.89 mV, 2.27%        14.13 mV, 2.02%
drop, clock tree, VSS               15.80 mV, 2.26%        9.95 mV, 1.42%
power, clock tree                   168.77 mW              169.04 mW
worst slack, placed, func           -10,338.8 ps           -10,229.2 ps
design area, placed                 24,901 um2             24,914 um2
tree stage, wns and hold            -10,054.5 ps, +8.4 ps  -10,086.7 ps, +8.2 ps
=================================== ====================== ======================

The worst points on the tree database of this run both lie in the pass-through column::

    1.00   VDD     169.04    14.13    2.02     2.4  clkbuf_leaf_40_core_clk (27.4320, 180.6300)
    1.00   VSS     169.04     9.95    1.42     2.4  clkbuf_leaf_0_core_clk (21.7080, 26.4600)

Both are under the 2.3% that this estimate is held to, a margin below the specification's
2.4% because the estimate and sign-off differ.

Global route
~~~~~~~~~~~~

The new straps and their via stacks take 4.3% of the M5 tracks and 3.1% of the M3 tracks
that the router sees, and 1.8% of M4. The routing stage (``flow/global_route.tcl``) on this
run's clock tree database converged after 12 extra rounds (r23 needed 14)::

    M3             1369730        804640           58.74%             0 /  0 /  0
    M4             1091490        413397           37.87%             0 /  0 /  0
    M5             1113878        474663           42.61%             0 /  0 /  0
    M6              848868        291528           34.34%             0 /  0 /  0
    Total          6369942       2730157           42.86%             0 /  0 /  0
    route: global route wns -11122.8 ps, tns -25278712.3 ps, hold 5.0 ps

==================================== ====================== ======================
Figure                               r23                    r25
==================================== ====================== ======================
M3 resources, used                   1,413,140, 57.60%      1,369,730, 58.74%
M4 resources, used                   1,111,211, 37.63%      1,091,490, 37.87%
M5 resources, used                   1,163,538, 41.62%      1,113,878, 42.61%
all layers, overflow                 0, 42.28%              0, 42.86%
extra rounds                         14                     12
wirelength                           1,872,093 um           1,867,911 um
clock delay buffers of the balance   6,348                  6,225
worst slack, global routes           -11,176.1 ps           -11,122.8 ps
hold after the stage                 +5.0 ps                +5.0 ps
design area after the stage          26,680 um2             26,674 um2
==================================== ====================== ======================

The routing stage adds its balance's clock delay buffers after the grid, and the estimate on
its database draws 183.0 mW, 25.8 mW of it in the clock network against 12.7 mW on the tree
database. There the new grid gives VDD 15.03 mV (2.15%) at a pass-through flop on the north
edge and VSS 9.95 mV (1.42%), where r23's gave 15.55 mV (2.22%) at
``clkbuf_leaf_34_core_clk`` in the north-west corner and 12.85 mV (1.84%) at a data FIFO
skid flop beside the macros' east edge.

Leaf buffers under the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the pass-through column the grid must keep the base pitch, and the column now holds both
worst points. There the remaining local drop is the clock tree stage's to remove. As a trial
only, outside the flow, every ``clkbuf_leaf_*`` buffer of this run's tree database was moved
along its row so that it is centred on the nearest VDD and VSS strap pair (the pair's centre
lies 0.096 um east of the VSS strap's centre, at x = 13.356, 18.756, 24.156, 29.556, 34.956,
40.356 and 45.756 um in the column). The 223 buffers moved 0.84 um on average and were not
legalized::

    snap: clkbuf_leaf_40_core_clk from x 26.622 to 28.728, pair at 29.556, y 180.630
    snap: clkbuf_leaf_39_core_clk from x 14.310 to 12.528, pair at 13.356, y 180.360
    1.00   VDD     169.04    13.09    1.87     2.4  u_passthrough.g_group\[2\].first_data\[30\]$_DFF_P_ (16.5510, 184.9500)
    1.00   VSS     169.04     9.73    1.39     2.4  clkbuf_leaf_106_core_clk (237.4380, 21.0600)

That takes VDD from 14.13 to 13.09 mV on the tree database, and leaves the north-west
corner's mesh drop as the worst point. The clock tree stage was not changed here.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

No detailed route, extraction, ECO stage or sign-off run was made, so sign-off's ir check
with the testbench's activity on a routed layout is not measured, and neither is the drop of
the routed grid. The new straps and their copied via stacks were not checked against the DRC
deck. ``flow/ir.tcl`` was not changed. Synthesis, floorplan and scan replacement were not
run again (their databases are r23's). The slacks above are the stages' own figures under
the flow's constraints, and the modes were not timed one by one. The project's floorplan and
scan check passed on this run's placement (25 of 25, utilization 56.4%, SLVT 21.0%). The
mesh on M8 and M9 was left as it is, although it carries most of the north-west corner's
drop, because a wider strap comes under the kit's two-cut rule above 1.805 um and no DRC run
could show the result.
