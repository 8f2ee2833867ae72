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
views, the final checks and the timing report ran after it, as ``make signoff`` goes on past a
failed sign-off, and the IR report failed for want of sign-off's power report. A sign-off run
with ``--record`` alone (8 jobs) was started by hand in the clone at 19:47, beside the final
checks, the timing report and CI's rehearsal. Its checks that had ended when this record was
written::

    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  bench        15 of 15 items passed, 480 s
    PASS  coverage     4 of 4 items passed, 526 s
    PASS  placement    4 of 4 items passed, 558 s
    PASS  gatesim      22 of 22 items passed, 1591 s
    OPEN  drc          3 of 4 items passed, 1638 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (147.63, 147.05) in l7p_slice; stock blocks have none [open: ...]
    FAIL  lvs          7 of 8 items passed, 1722 s
            fail pending/*: nothing fails under the pending row l7p_slice:lvs:*: remove the row
    PASS  mutants      2 of 2 items passed, 1819 s
    PASS  grid         7 of 7 items passed, 1876 s
    PASS  macros       15 of 15 items passed, 3022 s
    PASS  crossings    8 of 8 items passed, 3023 s
    PASS  rtl          7 of 7 items passed, 3532 s
    PASS  power        4 of 4 items passed, 3542 s
    PASS  parasitics   3 of 3 items passed, 3833 s
    OPEN  electrical   18 of 19 items passed, 3833 s
            fail port_buffers: 49 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 44 more [open: ...]
    OPEN  slack        54 of 63 items passed, 3836 s
            fail setup/func/SS: -10.723 ns (at least 0), u_parse.in_pass$_SDFFE_PP0P_/QN to u_parse.word[134]$_DFFE_PP_/D; 6213 of 31878 endpoints miss, by 2.337e+04 ns in all [open: ...]
            fail output_setup/func/SS: -0.01263 ns (at least 0), u_passthrough.g_group[7].second_data[15]$_DFF_P_/QN to pt_out_data[239]; 2 of 1252 endpoints miss, by 0.02246 ns in all [open: ...]
    PASS  corners      14 of 14 items passed, 3836 s
    PASS  ir           2 of 2 items passed, 4776 s

DRC on the 95 windows that sign-off reads fell from eight errors in four rules (r28) to one, a
V1 corner spacing at (147.63, 147.05) um that has not yet been traced, and LVS finds no short,
so its pending row is removed. Setup, the two pass-through outputs and the 49 bare ports stand
as in r28, and the static drop at the virus power is r28's (sign-off's IR logs: 1.66% on VDD,
1.11% on VSS). The gate-level bench, equivalence, the rtl check, mutants, coverage, the grid,
power and the corners pass as in r28. The checks still running at 21:10, 1 h 24 min into the
run, were exceptions, clocks, constrained, sdc, routing, goals and record, which took until
7,008 s and 8,091 s in r28.

The project's timing report on the views' SPEF gives r28's figures::

    timing func SS: setup wns -10723.0 ps, tns -23374058 ps, 6230 failing (569 at macros); hold wns 20.6 ps, tns 0 ps, 0 failing (0 at macros)
    timing func TT: setup wns -7557.3 ps, tns -15659278 ps, 2950 failing (130 at macros); hold wns 9.1 ps, tns 0 ps, 0 failing (0 at macros)
    timing func FF: setup wns -5824.7 ps, tns -11870002 ps, 2532 failing (0 at macros); hold wns 5.0 ps, tns 0 ps, 0 failing (0 at macros)

The Makefile's new IR workloads (``make ir-workloads``, of the commit after 55d9a03) were run in
the clone on r29's views and netlist and passed, with r28's figures::

    PASS ir shift: 1.00   VDD      12.97     1.17    0.17     2.4  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir shift: 1.00   VSS      12.97     1.09    0.16     2.4  u_data_fifo.g_macro\[1\].rf.macro (223.2040, 16.0800)
    PASS ir bist: 1.00   VDD      54.07     4.86    0.69     2.4  FILLER_669_3725 (203.3640, 182.7900)
    PASS ir bist: 1.00   VSS      54.07     5.79    0.83     2.4  u_data_fifo.g_macro\[1\].rf.macro (223.2040, 16.0800)

Not run or not finished: the rest of sign-off (above) and with it r29's verdict and
runs/signoff.csv, and the IR report of the virus, which reads sign-off's power report.
