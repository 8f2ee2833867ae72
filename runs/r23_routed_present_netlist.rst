r23: the present netlist through detailed routing and the ECO stage
=====================================================================

Nothing after global routing had run since r09, and r09's layout is that of the RTL frozen at
01d0fde with the stages of that time. Runs r12 and r17 changed the floorplan, grid, placement,
clock tree and routing stages, and run r21 the back end of the RTL, but each was judged at
placement or on global routes only. This run took the present main (342b3ea: the RTL of r21 with
the serial parser front, the stages of r12 and r17) through every stage to the ECO stage, to see
the routed wires that the classes of slew, clock tree, hold and routing markers are judged on.

Setup cannot be near closure on this netlist, because the serial front in stage 5 misses the
clock by about 10 ns, and detailed routing was started anyway. No placement or routing change
moves that miss, and every other class that is still open needs routed wires to be judged.

The synthesized netlist was taken from the CI rehearsal of 6c3c177, whose synthesis inputs are
those of 342b3ea (equal stamp). The stages ran with ``make gds`` on the flow's thread counts (8,
and 12 for both detailed routes). Three other jobs ran beside the detailed route, which had
itself filled the memory, so the route was partly swapped out and took 2 h 21 min, against
69.5 min in r09.

Placement, clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    worst slack max -10338.83
    Design area 24901 um^2 57% utilization.
    cts: 541 clock gates, 883 copies for groups over 20 um or 24 flops
    cts: slew pass 2, 92 clock drivers too slow, 0 resized
    cts: clock tree slew at most 98.1 ps (u_parse.skid.g_entry[1].word.g_group[2].gate.gate_copy1/CLK)
    route: balance pass 0, 4005 clock delay buffers for 401.3 ps, leaf drivers 347.8 to 450.9 ps
    route: balance pass 1, 6348 clock delay buffers for 401.3 ps, leaf drivers 391.3 to 436.6 ps
    route: global route wns -11176.1 ps, tns -25650879.4 ps, hold 5.0 ps
    Total          6482381       2740547           42.28%             0 /  0 /  0

The tree of r17 behaves worse on this netlist than on r12's placement of r09's netlist. The
leaf drivers arrive between 347.8 and 450.9 ps on global routes (r17: 297.7 to 378.3 ps at the
clock pins), so the balance aims at 401.3 ps and inserts 6,348 delay buffers (r16: 2,449), which
add about 700 um2 of cells and the power of their switching. The global route ends with no
overflow at 42.28% of the tracks after 14 extra rounds.

Detailed route
~~~~~~~~~~~~~~

::

    [INFO DRT-0199]   Number of violations = 94564.
    [INFO DRT-0199]   Number of violations = 30380.
    [INFO DRT-0199]   Number of violations = 26925.
    [INFO DRT-0199]   Number of violations = 2506.
    ...
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0267] cpu time = 17:12:22, elapsed time = 02:21:08, memory = 36304.02 (MB), peak = 44135.06 (MB)
    route: 0 antenna violations after detailed route
    Design area 26680 um^2 61% utilization.

After its eleven bounded passes the route left seven markers (r09: none after ten): three
end-of-line keep-outs on M2 between two signal nets at (88.71, 102.74) um, two M3 spacings to
VSS straps and an M3 short between VSS and a scan enable net at (112.97, 84.22) um. The ECO
stage routes every net again, so these markers are not the layout's. None lies beside context
bank 0, where r08's marker was.

ECO stage
~~~~~~~~~

::

    eco: routed wns -11677.9 ps, tns -27290678.3 ps, hold -12.7 ps, 5059 slew and 34 capacitance violations
    eco: after electrical repair wns -11410.3 ps, tns -26477650.1 ps, hold -12.7 ps, 1374 slew and 7 capacitance violations
    eco: hold round 0, worst hold slack -12.7 ps to 5.4 ps
    eco: 1333 cells new or resized

On the extracted wires 5,059 pins break the slew limit and 34 the capacitance limit at SS (r09:
5,436 and 99). The placement stage's repair with the layer RC (run r12) therefore did not remove
the cause of the slew misses after routing. Hold on the extracted wires is -12.7 ps before repair
(r09: -58.3 ps).

The worst pins (1.6 ns of slew) sit on synthesis buffer trees. A ``BUFx2`` drives ten or eleven
gates or further ``BUFx2`` cells spread from x = 72 to 190 um across the context bank region at
y = 40 to 85 um, a half-perimeter of 125 to 152 um, and the extracted wire of each such net
carries 84 to 93 fF (``_081341_``, ``_081837_``, ``_092334_``, ``_080894_``), three to four times
what its half-perimeter predicts, because the route crosses or skirts the banks, whose
obstructions cover M1 to M4. The placement estimate sees about 30 fF and passes the net, and the
routing stage's repair runs on placement wires too. 114 nets carry more than 60 fF. A repair that
bounds the wire length between buffers at placement (``repair_design -max_wire_length 60``) was
started on this placement, and placed the design at 25,241 um2 and -10,049.1 ps (against 24,901
um2 and -10,338.8 ps) with the floorplan check and sign-off's early checks passing, but its global
route had not converged after 27 extra rounds (this run's needed 14) when it was stopped to leave
the memory to the ECO stage's route. It is not in the flow, and its effect on the routed slew is
not known.

Clock tree on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks read the routed database before the ECO stage with the parasitics that
the stage extracted. The clock slew check was given the constraints of ``func`` with a 60 ps
clock-path limit added, since the mode's own constraints set none::

    core_clk at SS over 14549 clock pins: earliest 397.2 ps at u_desc_fifo.g_side[4].entry.q[13]$_DFF_P_/CLK
    core_clk at SS over 14549 clock pins: latest 467.7 ps at u_ctx.g_entry[9].g_piece[2].piece.g_group[0].value[25]$_DFF_P_/CLK
    core_clk skew 70.5 ps, insertion 467.7 ps
    clock slew at SS, func_clock_slew: 30703 pins, worst 281.2 ps at clkbuf_leaf_116_core_clk/A, limit 60 ps
    FAIL clock slew: 81 pins over the limit
    clock slew at TT, func_clock_slew: 30703 pins, worst 279.0 ps at clkbuf_leaf_116_core_clk/A, limit 60 ps
    FAIL clock slew: 58 pins over the limit

Skew is 70.5 ps against 410.4 ps in r08, but insertion is 467.7 ps against the plan's 300 ps,
because the balance aims every leaf at the latest one. The slowest pins are the inputs of leaf
and second-level buffers, whose nets carry the long wires of the upper tree (clkbuf_2_2_0 at
108.9 ps, clkbuf_leaf_116 at 281.2 ps).

ECO stage's route
~~~~~~~~~~~~~~~~~

The stage's full re-route ended with no marker and no antenna violation, after 99,464 markers in
its first pass and 40 in its ninth::

    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    eco: 0 antenna violations after detailed route

So the markers of r08 (M2 beside context bank 0) and of this run's routing stage do not remain in
the ECO stage's layout, with the track blockages of run r12 in place.

.. image:: r23_eco_route.png
   :width: 600

The ECO stage's routed layout (``flow/picture.tcl`` on ``7_2_eco.odb``, supply nets hidden):
context banks south centre, descriptor FIFO north-east, payload FIFO south-east.

Not run
~~~~~~~

The fill, the GDS, the hand-off views and reports and sign-off had not run on this layout when
this record was written, so the slew, clock, hold and drop figures of the final layout are not
known, and the routed figures above are those before the ECO stage's re-route. Hold was timed at
SS and FF only. The stages of runs r24 and r25 came after this run and are not in it.
