r28: the present netlist through the ECO stage, fill, GDS and sign-off
======================================================================

Run r28 is the first run since r09 to take the design through every stage to sign-off. It
continued in the build folder of run r27, whose stages up to global routing had been built from
the same content as main at 89eed8c (equal stamps; the global route database is the one that the
stage of cf63eb5 made on r27's clock tree database, recorded with r27). Two changes of this
run came in first: the ECO stage removes the wires of every net on a new or resized cell before
it routes again (395199e), and ``make signoff`` runs sign-off beside the views and the project's
checks (89eed8c). The run used ``make route`` and then ``make signoff`` at the flow's thread
counts (8, and 12 for both detailed routes). A copy of main cloned into an empty build folder
(c28) rebuilt synthesis to global routing beside it; its synthesized netlist equals r27's byte
for byte.

Stages
~~~~~~

============================ ========== ===================================================
Stage                        Time       Result
============================ ========== ===================================================
detailed route               1 h 53 min 21 markers after ten passes (17 on M3, 16 of them
                                        against a supply strap), 47.8 GB peak
ECO repair (same session)    5 min      2 slew and 0 capacitance violations on the routed
                                        wires to 0; hold -15.4 ps to +5.0 ps (SS and FF);
                                        25 cells new or resized
ECO route (same session)     46 min     wires of 25 nets removed; 1,758 markers after the
                                        first pass, 65 after the tenth
fill, supply check, GDS      3 min      514,880 filler cells; VDD and VSS connected
sign-off and hand-off        2 h 15 min sign-off beside views, final checks and timing
                                        report (below)
============================ ========== ===================================================

Detailed route and ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage's repair to 70% of the slew limit (cf63eb5) did what run r27's routed
wires asked for. On the extracted wires of the detailed route only two pins broke the slew limit
and none the capacitance limit, against 1,526 and 3 in r27::

    eco: routed wns -10723.3 ps, tns -24651361.0 ps, hold -15.4 ps, 2 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
    eco: after electrical repair wns -10723.3 ps, tns -24651221.0 ps, hold -15.4 ps, 0 slew and 0 capacitance violations
    eco: hold round 0, worst hold slack -15.4 ps to 5.0 ps
    eco: 25 cells new or resized
    eco: wires of 25 nets removed for routing again

The ECO route no longer started from wires that missed the moved pins, and its first pass left
1,758 markers where r27's had shown 15,284 at half way. The router still redid its pin access (7
minutes) and its first two passes covered the whole die (14.6 and 15.8 minutes), so the route
took 46 minutes for 25 cells. The eight later passes took 1 to 3 minutes each. It did not converge in its ten passes::

    [INFO DRT-0199]   Number of violations = 1758.
    [INFO DRT-0199]   Number of violations = 494.
    ...
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 65.

39 of the 65 markers lie in one spot of about 4 by 4 um at (22 to 26, 166 to 170) um, in the
read multiplexers of the descriptor FIFO's side array (``OAI22x1`` and ``OR4x1`` cells between
its entry flops and clock gates), where the routing stage had left one. The other 26 lie where
the routing stage's 21 lay, north of context bank 0 (y 80 to 120 um), mostly M3 spacings to
supply straps.

The routing log of this run was overwritten afterwards, when a ``make final-checks`` in the same
folder found the route stamp changed by a later commit and started a detailed route, which was
stopped at once; the lines above were read from it before. The routing, ECO and final databases
were kept.

Sign-off
~~~~~~~~

``signoff run`` read the final database and GDS in the modes ``func``, ``shift`` and ``bist``
(8 jobs, beside the views, the final checks and the timing report)::

    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  bench        15 of 15 items passed, 647 s
    PASS  crossings    8 of 8 items passed, 1335 s
    PASS  grid         7 of 7 items passed, 1482 s
    FAIL  lvs          6 of 7 items passed, 1571 s
    PASS  coverage     4 of 4 items passed, 1572 s
    PASS  gatesim      22 of 22 items passed, 1669 s
    FAIL  drc          3 of 7 items passed, 1913 s
    PASS  mutants      2 of 2 items passed, 2102 s
    PASS  placement    4 of 4 items passed, 3233 s
    PASS  macros       15 of 15 items passed, 3301 s
    PASS  power        4 of 4 items passed, 3657 s
    PASS  rtl          7 of 7 items passed, 4012 s
    OPEN  electrical   18 of 19 items passed, 4305 s
    PASS  parasitics   3 of 3 items passed, 4310 s
    FAIL  slack        54 of 65 items passed, 4316 s
    PASS  corners      14 of 14 items passed, 4318 s
    FAIL  ir           2 of 3 items passed, 5496 s
    PASS  exceptions   3 of 3 items passed, 7005 s
    OPEN  clocks       21 of 24 items passed, 7005 s
    PASS  constrained  26 of 26 items passed, 7006 s
    PASS  sdc          30 of 30 items passed, 7008 s
    OPEN  routing      3 of 20 items passed, 8091 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       13 of 20 items passed, 0 s
    SIGNOFF FAIL l7p_slice (not signed off): 20 passed; failed: ir, drc, lvs, slack, record; open: routing, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 2 h 15 min. The routing check found no open net among 135,848 and 41 rule
violations, 37 of them at the spot of the ECO stage's markers described above. The record check
fails because runs/signoff.csv still holds r09's figures and seven of them moved beyond their
tolerance (setup -10.723 ns against -11.071 ns, hold +5.0 ps against -129.0 ps, 119,110
synthesized cells against 112,550, and cell area, wire length and endpoint counts); the run was
not made with ``--record``.

Against r09, the last sign-off, slew and capacitance now pass at every corner (2,887 slew and 22
capacitance misses in r09), hold passes in every mode at SS, TT and FF (-129.0 ps at FF), the clock
pulse width passes (-46.8 ps), the reset-gated valid outputs meet their budgets (-458.6 ps) and the
static drop at the virus power passes (VDD 1.66% and VSS 1.11% at 102 mW, against 2.66% and
2.50% at 101.5 mW), with the grid of run r25. Sign-off asked for the pending rows of hold, pulse
width and IR to be removed, and they were.

What is left:

- Setup, from the serial parser front (-10.723 ns at SS, worst from ``u_parse.in_pass`` to
  ``u_parse.word[134]``).
- DRC and LVS fail on the 65 markers of the ECO stage's route (eight DRC errors in four rules on
  the 95 windows read, six shorts).
- Two pass-through outputs miss the 470 ps budget by up to 12.6 ps
  (``pt_out_data[239]`` from ``u_passthrough.g_group[7].second_data[15]``).
- ``port_buffers``: 49 ports meet logic with no buffer between. The flow inserts no port buffer
  except on ``core_rst_n``, and this item was not looked at before.
- The rtl check passes but is not a proof: 15,900 of its 47,000 compare points rest on 20,000
  random cycles, the descriptor FIFO macros' address inputs first (r09: 14,429 of 42,557). The
  synthesis step that maps the state cache's arrays before the memory pass did not make the check
  a proof.
- Clock slew at TT: three clock pins over 60 ps in every mode, worst 74.9 ps at
  ``u_extract.beat[1]`` (r09: 259 pins, worst 492.6 ps). The port-register skew now passes
  (154.6 ps in r09).
- Input budgets: reading the sign-off's paths showed 552 input paths over their budgets at SS in
  func and bist, worst ``pt_in_data[155]`` into the pass-through's first stage at -316.4 ps, then
  ``m_axis_desc_tready`` (-194.0 ps), the stream inputs (-83.7 ps) and ``m_axis_data_tready``
  (-32.9 ps). Sign-off counts them among the setup misses. In the final netlist 814 input pins
  drive a single ``HB4xp67`` hold cell, and each ``pt_in_data`` bit passes two or three of them.
  The cells come from the clock tree stage's hold repair: on r28's placement database no input
  pin drives a hold cell, on its clock tree database 842 do, and on its global route database
  834 (a timing session at SS with placement parasitics and the mean-arrival budgets gives
  ``pt_in_data`` -177.9 ps after the tree and -200.2 ps after global routing). That repair runs
  with ``-allow_setup_violations``, since setup misses by nanoseconds elsewhere, and a 15 ps
  margin at FF. The input budgets allow a minimum delay of 0 after the mean clock arrival, and the
  pass-through's registers are among the latest leaves of the tree, so hold at FF asks for
  padding that costs two to three times its delay at SS. The fix at the cause is a tree that
  clocks the input registers at or before the mean arrival, which the port-register skew limit
  allows, so that their hold needs no padding. At TT five input paths miss, at FF none.

Project's final checks and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass of the final checks failed three of its own refusal checks without running them:
a hold buffer of the ECO stage now drives the first scan flop of chain 3, and the reset gates are
dont_touch, so the script that plants the faults wrote neither the bad netlist nor the SLVT copy.
640d09c plants the scan fault behind repair buffers and clears dont_touch in its copy; the checks
were run again on the same database and every refusal passed::

    scan: 32 chains, 14571 flops, longest 469, 100 bits each
    PASS scan
    PASS reset
    bist: done 1 after 5125 cycles, bist_fail 0, BIST_FAIL 0x00000000, STATUS 0x00000502
    PASS bist
    utilization 61.3% (cells 18686 um2, taps 209 um2, macros 7959 um2, core 43801 um2)
    slvt 25934 of 133847 cells, 19.4%
    core_clk at SS over 14549 clock pins: earliest 319.5 ps at u_control.regs.read_data[21]$_SDFFCE_PN0P_/CLK
    core_clk at SS over 14549 clock pins: latest 394.9 ps at u_passthrough.g_group[5].second_data[6]$_DFF_P_/CLK
    FAIL core_clk skew 75.4 ps is not under 30 ps
    FAIL core_clk insertion 394.9 ps is not under 300 ps
    PASS scan_enable_low: refused with 'FAIL scan chain 3:'
    PASS reset_missed: refused with 'FAIL bist_done is x'
    PASS slvt_over: refused with 'FAIL slvt share'

Each of the 13 planted macro faults was refused by BIST. No mode's constraints limit clock-path
slew, so the project's clock slew check has nothing to measure and says so (N/A in every mode and
corner); sign-off's clocks check holds the clock slew limit.

The project's timing report (``make timing-report``, the views' SPEF of each corner, 5% OCV)::

    mode  corner setup WNS    setup TNS        failing  hold WNS  failing
    func  SS     -10723.0 ps  -23,374,065 ps   6,231    +20.6 ps  0
    func  TT      -7557.3 ps  -15,659,276 ps   2,951     +9.1 ps  0
    func  FF      -5824.7 ps  -11,870,004 ps   2,532     +5.0 ps  0
    bist  SS     -10723.0 ps  -23,226,381 ps   5,681    +20.6 ps  0
    bist  TT      -7557.3 ps  -15,653,192 ps   2,820     +9.1 ps  0
    bist  FF      -5824.7 ps  -11,870,004 ps   2,532     +5.0 ps  0
    shift SS      -1666.4 ps   -2,368,031 ps   2,186    +20.6 ps  0
    shift TT      +1499.3 ps            0 ps       0    +12.2 ps  0
    shift FF      +3231.8 ps            0 ps       0     +5.0 ps  0

No register clock pin was left untimed in any mode.

The project's IR report (``make ir-report``) reads sign-off's power and runs after it, with the
scan shift and BIST activity of the final netlist dumped from Icarus::

    PASS ir virus: 1.00   VDD     102.16    10.88    1.55     2.4  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir virus: 1.00   VSS     102.16     7.26    1.04     2.4  macro_clock_buffer_7 (216.2700, 28.0800)
    PASS ir virus: 1.25   VDD     127.70    13.59    1.94     3.0  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir virus: 1.25   VSS     127.70     9.08    1.30     3.0  macro_clock_buffer_7 (216.2700, 28.0800)
    PASS ir shift: 1.00   VDD      12.97     1.17    0.17     2.4  clkbuf_4_5_0_core_clk (21.7080, 175.2300)
    PASS ir shift: 1.00   VSS      12.97     1.09    0.16     2.4  u_data_fifo.g_macro\[1\].rf.macro (223.2040, 16.0800)

(columns: scale, rail, power in mW, worst drop in mV and in percent, limit in percent, worst
instance). The virus drop holds at 1.25 times its power with the grid of run r25, on the same
database on which sign-off read hold as met and setup as missed (above). The BIST workload passes
and the virus at twice its power is refused, as the report requires::

    PASS ir bist: 1.00   VDD      54.07     4.86    0.69     2.4  FILLER_669_3725 (203.3640, 182.7900)
    PASS ir bist: 1.00   VSS      54.07     5.79    0.83     2.4  u_data_fifo.g_macro\[1\].rf.macro (223.2040, 16.0800)
    PASS ir-report: the virus at twice its power refused

The row ir-report was removed from the pending list.

Before and after
~~~~~~~~~~~~~~~~

=================================== ======================== ========================
Figure                              r09 (last sign-off)      r28
=================================== ======================== ========================
setup WNS at SS, func               -11.071 ns               -10.723 ns
hold WNS at FF                      -129.0 ps (411 ends)     +5.0 ps
slew / capacitance misses at SS     2,887 / 22               0 / 0
clock pulse width                   -46.8 ps                 met
reset-gated valid output            -458.6 ps                met
static drop at the virus, VDD/VSS   2.66% / 2.50%            1.66% / 1.11%
clock skew / insertion (own check)  410.4 ps / 743.9 ps      75.4 ps / 394.9 ps
routing markers at the end          1                        65
DRC / LVS                           pass / pass              8 errors / 6 shorts
=================================== ======================== ========================

Not run
~~~~~~~

The run did not start from a clean clone: its stages up to global routing are run r27's, built
from the same content. The copy c28, cloned into an empty build folder, rebuilt synthesis
(byte-equal netlist) and global routing (the same figures: WNS -10,446.3 ps, hold +5.1 ps, no
slew or capacitance miss). A second global route there with a hold margin of 25 ps found 11,284
endpoints under that margin and was stopped, and the margin stayed at 5 ps, because the clock tree
stage's hold cells on the input pins (above) showed that more hold padding costs the input budgets.
The detailed route of c28 has not run.

``make signoff`` was not run with ``SIGNOFF_ARGS=--record``, so runs/signoff.csv still
holds r09's figures. No ``signoff run --release`` was run.
