r27: the present netlist routed with the clock tree of r24 and the grid of r25
==============================================================================

Run r27 took the present netlist (RTL of r21, synthesized netlist equal to that of r23 by its
stamp) through the stages of main with the clock tree of run r24, the grid of run r25 and two
new stage changes: an electrical repair on the global routes that opens only the nets with a pin
over a limit (0e6a509), and the ECO stage moved into the routing session so that the changed nets
are routed incrementally (4b97fad). It ran in a clone of main at those commits with its own build
folder, stage by stage with ``make cts`` and ``make route`` (8 threads, routing 12). The detailed
route finished, the ECO stage repaired the extracted wires, and its incremental route was stopped
in its first pass, because that pass ran at the pace of a full route. Stopping make then removed
the routing stage's database (make deletes a target whose recipe is interrupted), so fill, GDS
and sign-off were not run. The figures on routed wires below come from the SPEF that the ECO
stage wrote from the finished detailed route, read with the global route database, whose netlist
is the routed one.

Stages
~~~~~~

============================ ========== ===================================================
Stage                        Time       Result
============================ ========== ===================================================
grid, placement              4 min      r25 grid; placed WNS -10,229.2 ps, 24,914 um2 (57%)
clock tree                   4 min      slew at most 73.7 ps on placement wires, hold +5.6 ps
global route                 35 min     0 overflow at 42.97% of tracks, WNS -10,749.3 ps,
                                        hold +5.1 ps, 0 slew and 0 capacitance violations
detailed route               1 h 46 min 25 markers after ten passes (22 shorts, 3 spacing,
                                        M2 and M3), 47.5 GB peak, up to 11 GB swapped
ECO repair (same session)    7 min      1,526 slew and 3 capacitance violations to 425 and 3,
                                        hold -14.5 ps to +5.1 ps, 472 cells new or resized
ECO incremental route        stopped    pin access again (6 min 54 s), first pass at 50%
                                        after 6 min 44 s with 15,284 markers
============================ ========== ===================================================

Electrical repair on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r23 had left the electrical limits of the routed wires to the ECO stage, because a
``repair_design`` over every net on global-route parasitics visited under a tenth of them in 13
minutes. The global routes already showed the misses (3,010 slew pins on r23's, worst 1.38 ns),
mostly synthesis buffer trees across the context banks. The stage now lists the nets with a pin
over a limit from the checker's report, marks every other net untouched and repairs those alone,
in up to three passes::

    route: electrical pass 0, 2511 slew, 5 capacitance and 0 fanout violations on 505 nets
    route: electrical pass 1, 81 slew, 0 capacitance and 0 fanout violations on 30 nets
    route: electrical pass 2, 0 slew, 0 capacitance and 0 fanout violations on 0 nets
    route: global route wns -10749.3 ps, tns -24464772.7 ps, hold 5.1 ps
    route: 0 slew, 0 capacitance and 0 fanout violations on global routes

On the extracted wires of the detailed route 1,526 pins still broke the slew limit, but the worst
was 456.8 ps, where r23 had pins over 1 ns. Every one of those pins stood at 60% to 100% of the
limit on the global routes: 1 between 60% and 70%, 223 between 70% and 80%, 759 between 80% and
90% and 546 between 90% and 100%. The detailed router lengthens these nets by up to about 40%
over the global route in the crowded region beside the banks. The next fix is a repair margin on
the global routes.

A trial on r27's global route database set the design's slew limit to 70% of the kit's 320 ps
for the same repair (224 ps), then back. It opened 991 nets with 4,751 pins over 224 ps and
added 1,591 cells (260.3 um2)::

    route: electrical pass 0, 4751 slew, 0 capacitance and 0 fanout violations on 991 nets
    [INFO RSZ-0038] Inserted 1576 buffers in 988 nets.
    route: electrical pass 1, 29 slew, 0 capacitance and 0 fanout violations on 8 nets
    route: electrical pass 2, 7 slew, 0 capacitance and 0 fanout violations on 5 nets
    test: of 1529 routed violator pins (or their replacements), 0 still above 224 ps on global routes

Hold stayed at +5.1 ps and the worst setup slack on global routes rose from -10,749.3 ps to
-10,436.3 ps. Two pins were left over the kit's limit on the global routes after the last pass.
The stage now repairs to that 70% target (cf63eb5). Run again from r27's clock tree database,
it gave::

    route: electrical pass 0, 8386 slew (70% of the limit), 5 capacitance and 0 fanout violations on 1483 nets
    route: electrical pass 1, 164 slew (70% of the limit), 0 capacitance and 0 fanout violations on 73 nets
    route: electrical pass 2, 9 slew (70% of the limit), 0 capacitance and 0 fanout violations on 7 nets
    route: global route wns -10446.3 ps, tns -23724605.9 ps, hold 5.1 ps
    route: 0 slew, 0 capacitance and 0 fanout violations on global routes

with 2,684 buffers added by the three passes, 26,851 um2 with macros (61%, 26,573 um2 before)
and no overflow in the incremental routes. It has not been routed in detail.

ECO stage in the routing session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full route of the ECO stage took 1 h 44 min in r23. In a session of its own on the routed
database (a trial on r23's databases, with the wires of 35,556 nets removed, because its name
comparison counted 17,816 cells as changed where the ECO stage had changed 1,333), the global
router counted the kept wires as used capacity and took 29 minutes and 47 extra rounds, and the
detailed router's first pass reached 10% no faster than a full route, so that trial was stopped.
The router routes incrementally only from routes that it holds, so the ECO stage now runs in the
routing session. In r27 the repair, the incremental global route and the legalization took 7
minutes, but the detailed router read the design again, ran pin access again, and its first pass
ran at the pace of a full route::

    Completing 10% with 25 violations.     elapsed time = 00:01:36
    Completing 30% with 15284 violations.  elapsed time = 00:04:30
    Completing 50% with 15284 violations.  elapsed time = 00:06:44

The full route's first pass had reached 50% after 9 min 18 s with 28,018 markers. Whether its
later passes would have converged faster than a full route was not seen. The pass was stopped to
keep the session's time for the measurements below, and the routing stage's database, written
before the ECO stage, was removed by make as it stopped. The Makefile now keeps that database
(``.PRECIOUS``). The ECO stage's route stays an open item (issue B2 of the closure work): this
router gives no way to route only the changed nets of a saved database in less than a full route.

Timing and clock tree on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's hand-off timing script (one corner to a session, 5% OCV, propagated clocks) and
the final checks' clock tree and clock slew scripts read the global route database with the SPEF
of the detailed route. These are the routing stage's wires before the ECO stage's repair. The
clock slew figures use a copy of the ``func`` constraints with ``set_max_transition 60
-clock_path``, because the modes' own constraints set no clock-path limit.

==================================== ========================== ==========================
Figure, SS unless named              r23 (r17 tree), routed     r27 (r24 tree), routed
==================================== ========================== ==========================
clock pin arrival (insertion)        397.2 to 467.7 ps          319.9 to 391.5 ps
skew                                 70.5 ps                    71.5 ps
tree pin slew, SS                    281.2 ps, 81 pins over 60  157.7 ps, 42 pins over 60
tree pin slew, TT                    279.0 ps, 58 pins over 60  156.2 ps, 26 pins over 60
slew and capacitance violations      5,059 and 34               1,526 and 3
hold before the ECO repair (SS, FF)  -12.7 ps                   +19.4 ps, -14.5 ps
hold after the ECO repair (SS, FF)   +5.4 ps                    +5.1 ps
markers after the routing stage      7                          25
detailed route time                  2 h 21 min (swapped)       1 h 46 min (partly swapped)
==================================== ========================== ==========================

Setup and hold by mode and corner, before the ECO repair::

    timing func SS: setup wns -11131.6 ps, 6385 failing (604 at macros); hold wns 19.4 ps, 0 failing
    timing func TT: setup wns -7868.2 ps, 3105 failing (170 at macros); hold wns 1.0 ps, 0 failing
    timing func FF: setup wns -6092.5 ps, 2543 failing (0 at macros); hold wns -14.5 ps, 3 failing
    timing bist SS: setup wns -11131.6 ps, 5792 failing (12 at macros); hold wns 19.4 ps, 0 failing
    timing shift SS: setup wns -2075.0 ps, 2186 failing (0 at macros); hold wns 19.4 ps, 0 failing
    timing shift FF: setup wns 2964.1 ps, 0 failing; hold wns -14.5 ps, 3 failing

The three hold misses are scan paths into the state cache's flops (``SI``), whose clock arrives
81 ps after the launching flop's at FF; the ECO stage's repair met them (+5.1 ps at SS and FF).
Hold at TT after that repair was not timed. Insertion fell by about 76 ps against r23 and the
worst tree pin slew by 124 ps, but skew is unchanged at 71.5 ps and insertion is still over 300
ps, so the tree's targets are still missed. The worst tree slew is at the input of
``clkbuf_leaf_202_core_clk``.

The arrivals at the 14,549 core clock pins on the routed wires (SS, no OCV) spread as follows:
1% by 325.8 ps, half by 347.7 ps, 99% by 381.0 ps and the last at 391.5 ps. The global route
stage balanced the leaves to 99% by 335.8 ps on its own parasitics, so the routed tree is about
12 ps later in general and up to 55 ps later at its latest leaves. Those are the gates of the
pass-through's two stages and of the descriptor FIFO's side entries in the north-west corner (x
5 to 40 um, y 150 to 180 um, 381 to 391 ps) and four single-flop gates of the state cache at the
south (x 110 um, y 39 um). The earliest leaves (322 to 325 ps) are beside the context banks and
the register block. The north-west corner is also where the grid's estimate put its worst drop
in run r25, and its clock branch routes longer in detail than on the global routes.

Static drop estimate
~~~~~~~~~~~~~~~~~~~~

The flow's estimate (``flow/ir.tcl``, assumed activity of one half, TT) on the global route
database gives VDD 2.02% (14.17 mV at ``clkbuf_leaf_56_core_clk``) and VSS 1.41% at 177.6 mW,
against 2.02% and 1.42% at 169.0 mW on r25's tree database. Sign-off's ir check, with the virus
activity on the final database, was not run.

What was not run
~~~~~~~~~~~~~~~~

Fill, GDS, views, sign-off and the project's final checks were not run, and no routed database
was kept, so the layout picture is that of the global route database
(runs/r27_global_route.png). The figures above on routed wires rest on the routing stage's
wires without the ECO stage's repair, except the ECO stage's own lines.
