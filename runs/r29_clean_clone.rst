r29: make signoff from a clean clone of 55d9a03
================================================

Run r29 is the first run since r09 to start ``make signoff`` from a clean clone with an empty
build folder. The clone was taken of main at 55d9a03 on a new machine and run as ``make signoff
SIGNOFF_ARGS="--record --release"`` from 15:38, at the flow's thread counts (8, and 12 for the
routing session). The trials of run r30 ran beside it from placement to global routing, on 4 to
8 threads and partly in swap, which slowed its global route. Every stage to the ECO stage gave
the figures of run r28 (built in r27's folder from the content of 89eed8c), so the present flow
rebuilds them from its committed files. The sign-off run itself refused the two options
together, and a sign-off run with ``--record`` alone, started by hand at 19:47, had not finished
when this record was written.

Stages
~~~~~~

============================ ========== ===================================================
Stage                        Time       Result
============================ ========== ===================================================
macro views, synthesis       17 min
floorplan, scan, grid        3 min
placement                    5 min      placed WNS -10,229.2 ps, 24,914 um2 (57%)
clock tree                   4 min      50 trunk nets, tree slew at most 73.7 ps on
                                        placement wires, 4,292 hold cells, hold +5.6 ps
global route                 53 min     0 overflow at 42.97% of tracks after 7 extra
                                        iterations, WNS -10,446.3 ps, hold +5.1 ps, 0 slew
                                        and 0 capacitance violations, 26,851 um2 (61%)
detailed route               1 h 32 min 21 markers after the last pass, 47.8 GB peak
ECO stage (same session)     1 h 00 min repair: 2 slew and 0 capacitance violations on the
                                        routed wires to 0, hold -15.4 ps to +5.0 ps, 25
                                        cells; route: pin access (5 min) and 30 passes,
                                        1,758 markers after the first, 65 after the
                                        tenth, 21 after the last
fill, supply check, GDS      3 min      19:34
views                        11 min     GDS, LEF, netlist, Liberty and SPEF at SS, TT
                                        and FF, SDC of each mode
sign-off                     refused    ``SIGNOFF ERROR`` at once (below)
============================ ========== ===================================================

The final layout (``make route-picture``, signal wires shown and the supply mesh hidden) is in
runs/r29_eco_route.png, reduced to 1,000 pixels wide and 128 colours.

From the clean clone to the GDS the run took 3 h 57 min, and to the views 4 h 08 min. Against
r28 the detailed route took 1 h 32 min instead of 1 h 53 min, with the same 21 markers.

ECO route with thirty passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage repaired the same 25 cells as in r28, and its route now had up to thirty passes.
The markers fell as in r28 to the tenth pass and then on to 21::

    [INFO DRT-0199]   Number of violations = 1758.
    [INFO DRT-0199]   Number of violations = 494.
    ...
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 31.
    ...
    [INFO DRT-0199]   Number of violations = 21.

The ECO stage's marker report after the thirtieth pass is the routing stage's report line for
line: 21 markers (13 shorts and 8 metal spacings, 17 on M3, 3 on M2, 1 on M4), 16 of them
between a signal wire and a VDD or VSS strap, at x 72 to 108 um and y 85 to 116 um north of
context bank 0, and one at (23.5, 166.8) um. So the later passes cleared every marker that the
ECO stage's own route had made, the 39 at the descriptor FIFO's side array among them, and none
of the routing stage's. Those need a change of the floorplan or the grid near bank 0, since
neither ten nor thirty passes move them.

Sign-off
~~~~~~~~

The sign-off run of ``make signoff`` stopped before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` compares figures with runs/signoff.csv, so the record must be written by one run
and the release bars applied by a later one. The README's release procedure now says so. The
views, the final checks and the timing report ran after it as ``make signoff`` goes on past a
failed sign-off. A sign-off run with ``--record`` alone was started by hand in the clone at
19:47 and had not finished when this record was written. What had finished at the time of
writing: FINISHED

Not run or not finished: the sign-off verdict of r29 and its runs/signoff.csv, the IR report
(which reads sign-off's power report).
