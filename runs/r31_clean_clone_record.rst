r31: make signoff with --record from a clean clone of 8738033
==============================================================

Run r31 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of main at 8738033 with an
empty build folder, started at 21:56 UTC. It is the first run whose global route stage buffers
the bare ports (cf2747d) and whose clock tree stage balances the tree before hold repair
(eba16b8) to go past global routing, and the first in which the full sign-off run takes twelve
jobs (8738033). The flow ran at its thread counts (8, and 12 for the routing session), with
nothing else beside it but small probes of run r29's database.

Stages
~~~~~~

============================ ========== ===================================================
Stage                        Time       Result
============================ ========== ===================================================
macro views, synthesis       15 min
floorplan, scan, grid        2 min
placement                    5 min      placed WNS -10,229.2 ps, 24,914 um2 (57%), as r29
clock tree                   6 min      balance before hold repair: 2,420 delay buffers,
                                        leaf drivers 366.5 to 407.0 ps (271.4 to 394.9
                                        before); 3,546 hold buffers (r29 4,292); 137
                                        trunk nets; tree slew at most 73.7 ps; hold +3.6 ps
global route                 52 min     0 overflow at 44.84% of tracks after 12 extra
                                        iterations; 93 port buffers; balance again on the
                                        global routes (1,990 more delay buffers, 4,410 in
                                        all); WNS -10,426.2
                                        ps, hold +5.0 ps, 4 slew violations at the kit's
                                        limit; 27,221 um2 (62%)
detailed route               1 h 31 min 38 markers after the last of ten passes (r29: 21),
                                        47.8 GB peak
ECO stage (same session)     47 min     repair on the extracted wires: 50 slew violations
                                        at the kit's 320 ps to 20, hold -12.1 ps to +5.0
                                        ps with 109 hold buffers, 145 cells new or
                                        resized, 156 nets routed again; route: pin
                                        access and 30 passes, 10,222 markers after the
                                        first, 38 after the tenth and the last
fill, supply check, GDS      3 min      01:35
============================ ========== ===================================================

Every figure of the global route stage equals trial D of run r30, which ran the same scripts on
r29's synthesized netlist at 4 threads, so that stage repeats exactly across the two thread
counts. The stage took 52 minutes with nothing beside it. In r29 it took 53 minutes with the
trials of r30 beside it, and in r27, without them, 35 minutes, both without the port buffers and
the second balance; r29's global router needed 7 extra iterations against 12 here.

Routing markers
~~~~~~~~~~~~~~~

The routing stage left 38 markers (16 shorts and 12 spacings on M3, 4 shorts and 4 end-of-line
markers on M2, 2 shorts on M4), against 21 in r29. All but one lie at x 64 to 103 um and y 84
to 126 um, at the north-west corner of context bank 0 and north of it, the spot of r29's 16,
and 27 of them are signal wires against a VDD or VSS shape on M3::

    violation type: Short
        srcs: net:_058569_ net:VSS
        bbox = (80.7..., 101.5...) on Layer M3

Every supply shape on M3 that a marker names is the landing pad of a via stack from an M2 rail
to an M5 strap. A probe of r29's routed database shows the pads there no different from the
rest of the die (each strap pair has a stack at every rail of its net, with pdngen's M3
fill pieces), and r29's M3 use in 5 um tiles there at 0.56 to 0.66 of the tracks against an
average of 0.42 and peaks of 0.75 to 1.16 elsewhere without markers. So the spot is not short
of tracks as global routing counts them; it is short of room between the pads for the pin
access of the cells packed against the bank's corner. In the box from x 64 to 104 um and y 84 to
106 um, r31 places 3,769 cells in 517.4 um2 (58.8% of the box), 137 of them clock delay buffers
and 48 hold cells, against r29's 3,615 cells in 493.8 um2 (56.1%), with 83 and 31, and its
markers there rose from 16 to 37. The fix planned is a partial placement blockage (a lower
density) over that corner, judged by the routing stage's markers.

ECO stage
~~~~~~~~~

The ECO stage's repair met 50 pins over the kit's 320 ps slew limit on the extracted wires,
against 2 in r29 (17 scan inputs, mostly of the flow-state cache's flops, 10 outputs of the
descriptor FIFO's side array and 23 logic pins), and 75 hold endpoints below its 5 ps margin (worst -12.1 ps).
It buffered 34 nets and resized 6 cells, after which its own count still read 20, and its hold
rounds added 109 hold cells::

    eco: routed wns -10858.7 ps, tns -25134457.3 ps, hold -12.1 ps, 50 slew and 0 capacitance violations
    eco: after electrical repair wns -10858.7 ps, tns -25134291.8 ps, hold -12.1 ps, 20 slew and 0 capacitance violations
    eco: hold round 0, worst hold slack -12.1 ps to 5.0 ps
    eco: 145 cells new or resized

The repair reads each old net with its whole extracted load, even where a new buffer now takes
part of it, and each new net with no parasitics at all (``EST-0027``, wire load models), so its
own count after the repair is not a measure of the routed result. On the final layout sign-off
reads four pins over the limit at SS (below).

Sign-off
~~~~~~~~

The sign-off run (twelve jobs, beside the views, the final checks, the timing report and the IR
report's workloads) took 1 h 48 min, against about 2 h 15 min at eight jobs in r28, and the
clone reached the end of sign-off 5 h 28 min after its start. Its verdict and the lines that
did not pass::

    FAIL  drc          3 of 4 items passed, 1157 s
            fail pending/*: nothing fails under the pending row l7p_slice:drc:*: remove the row
    OPEN  electrical   10 of 19 items passed, 3395 s
            fail slew/func/SS: 4 pins over; worst _211640_/B1 0.3369 ns (at most 0.32), _211642_/A2 0.3364 ns (at most 0.32) [open: ...]
    OPEN  slack        54 of 63 items passed, 3398 s
            fail setup/func/SS: -10.884 ns (at least 0), u_parse.in_pass$_SDFFE_PP0P_/QN to u_parse.word[122]$_DFFE_PP_/D; 5719 of 31878 endpoints miss, by 2.367e+04 ns in all [open: ...]
            fail output_setup/func/SS: -0.002106 ns (at least 0), u_passthrough.g_group[8].second_data[0]$_DFF_P_/QN to pt_out_data[256]; 1 of 1252 endpoints miss, by 0.002106 ns in all [open: ...]
    OPEN  clocks       21 of 24 items passed, 5693 s
            fail slew/func/TT: 64.25 ps (at most 60), u_extract.beat[1]$_SDFFE_PP0P_/CLK; 3 of 14591 pins over [open: ...]
    FAIL  routing      5 of 6 items passed, 6456 s
            fail pending/*: nothing fails under the pending row l7p_slice:routing:*: remove the row
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL l7p_slice (not signed off): 22 passed; failed: routing, drc; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(each slack, electrical and clocks item repeats in the other modes and corners). The drc and
routing checks failed only on their pending rows, which are now removed: DRC found no error on
the 95 of 475 windows that it reads (r29: one, r28: eight), and the routing check found no open
net, no short and no rule violation on the final layout, although the router's own report after
the ECO stage lists 38 markers; why the two differ was not traced. LVS passes with no pending
row. The port buffer item of the electrical check passes, so every port now has a buffer.
Hold passes in every mode at every corner. The lock check read N/A, because the clone stood
outside the project's working folder, so this run did not compare the locked limits; the
working copy's copy of them equals the locked file. runs/signoff.csv now holds this run's 18
figures, among them setup slack -10.884 ns, hold slack +4.4 ps, 110.06 mW of power and
1,688,447 um of wire.

Input paths at SS in func, counted from sign-off's slack table by start point:

======================= ======== ========= =====================================
Start point             Failing  Worst     Endpoints
======================= ======== ========= =====================================
``m_axis_desc_tready``  31       -129.6 ps descriptor counters, descriptor FIFO
                                           skid gates
``m_axis_data_tready``  24       -39.0 ps  payload FIFO skid gates
``pt_in_valid``         16       -11.8 ps  pass-through groups
``s_axis_tvalid``       8        -73.2 ps  parser skid buffer
``s_axis_tkeep``        4        -33.5 ps  parser skid buffer
``pt_in_data``          0                  (r28: most of 552 failing input paths)
======================= ======== ========= =====================================

The project's timing report on the views' SPEF::

    timing func SS: setup wns -10883.5 ps, tns -23669183 ps, 5740 failing (518 at macros); hold wns 22.2 ps, tns 0 ps, 0 failing (0 at macros); 0 of 14604 register clock pins untimed
    timing func TT: setup wns -7641.2 ps, tns -15893467 ps, 2946 failing (122 at macros); hold wns 11.2 ps, tns 0 ps, 0 failing (0 at macros); 0 of 14604 register clock pins untimed
    timing func FF: setup wns -5905.1 ps, tns -12088916 ps, 2539 failing (0 at macros); hold wns 4.4 ps, tns 0 ps, 0 failing (0 at macros); 0 of 14604 register clock pins untimed
    timing shift SS: setup wns -1826.9 ps, tns -2698300 ps, 2186 failing (0 at macros); hold wns 18.1 ps, tns 0 ps, 0 failing (0 at macros); 0 of 14604 register clock pins untimed

The final checks passed but the clock tree check (``FAIL core_clk skew 70.2 ps is not under 30
ps``, ``FAIL core_clk insertion 439.8 ps is not under 300 ps``): scan through 32 chains of 14,571
flops, the four-state reset, BIST in 5,125 cycles with a planted fault refused in each of the 13
macros, utilization 62.2% and SLVT 18.9%. The IR report's workloads::

    PASS ir shift: 1.00   VDD      13.76     1.21    0.17     2.4  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir shift: 1.00   VSS      13.76     1.12    0.16     2.4  u_data_fifo.g_macro\[1\].rf.macro (223.2040, 16.0800)
    PASS ir bist: 1.00   VDD      61.69     5.64    0.81     2.4  route_clock_delay_buffer_1697 (26.3790, 163.3500)
    PASS ir bist: 1.00   VSS      61.69     6.11    0.87     2.4  macro_clock_buffer_7 (216.2700, 28.0800)

The IR report from sign-off's power report (110.06 mW at TT in the virus window, against 102 mW
in r28)::

    PASS ir virus: 1.00   VDD     110.06    11.79    1.68     2.4  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir virus: 1.00   VSS     110.06     7.59    1.08     2.4  macro_clock_buffer_7 (216.2700, 28.0800)
    PASS ir virus: 1.25   VDD     137.57    14.73    2.10     3.0  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir virus: 1.25   VSS     137.57     9.49    1.36     3.0  macro_clock_buffer_7 (216.2700, 28.0800)
    PASS ir-report: the virus at twice its power refused

The doubled virus reads 3.37% on VDD at 186.11 mW and so is refused, as it must be. ``make
signoff`` ended with exit status 2, from the sign-off verdict and the final checks' clock tree
check, both above.

The extra 8 mW against r28 includes the clock delay buffers, whose own share was not measured.

Before and after
~~~~~~~~~~~~~~~~

=============================== ======================= =======================
Figure                          r28 (sign-off)          r31 (sign-off)
=============================== ======================= =======================
setup WNS, func SS              -10.723 ns              -10.884 ns
hold WNS SS / TT / FF (report)  +20.6 / +9.1 / +5.0 ps  +22.2 / +11.2 / +4.4 ps
input paths over budget, SS     552 (-316.4 ps)         83 (-129.6 ps)
pass-through outputs over       2 (-12.6 ps)            1 (-2.1 ps)
ports without a buffer          49                      0
pins over the slew limit, SS    0                       4 (336.9 ps)
clock pins over 60 ps, TT       3 (74.9 ps)             3 (64.3 ps)
clock skew / insertion, SS      75.4 / 394.9 ps         70.2 / 439.8 ps
router markers after ECO        65                      38
DRC errors, 95 windows          8                       0
LVS                             6 shorts                pass
static drop VDD / VSS           1.66% / 1.11%           1.81% / 1.17%
area with macros                26,853 um2 (61%)        27,234 um2 (62%)
=============================== ======================= =======================

Not run: a sign-off run with ``--release``, which compares with this record and so must be a
run of its own; the lock comparison (above).
