r08: detailed route, ECO stage, GDS and the first full sign-off run
===================================================================

This run took the global-route database of r07's last step (hold repaired on the global
routes, 812 cells) through detailed routing, the ECO stage, fill and the GDS, and then ran
``make signoff``: the full ``signoff`` run in every mode, the hand-off views and the
project's final checks. RTL is the frozen 01d0fde; the flow is that of commits e39c4e2
(routing), 18a318b (ECO stage) and c5b1525 (fill), on the same 12 threads for both detailed
routes and 8 for the other stages.

Detailed route
~~~~~~~~~~~~~~

The route cleared every marker in ten passes (1 h 04 min, up to 46.7 GB), with 1,544,079 um
of signal wire and 1,809,895 vias::

    [INFO DRT-0198] Complete detail routing.
    route: 0 antenna violations after detailed route
    Design area 25259 um^2 58% utilization.

ECO stage
~~~~~~~~~

On the extracted wires, with SS and FF loaded together, the routed design showed what the
repair on global routes had gained and what the placement estimate had missed::

    eco: routed wns -11402.2 ps, tns -27017982.7 ps, hold -58.3 ps, 5436 slew and 99 capacitance violations

Hold had gone from -250 ps in r07 to -58 ps. The slew misses were new to this stage's view.
They lie on about 980 nets, most of them 50 to 135 um long and driven by small cells
(``INVx1`` on the parser's segment nets, ``OA21x2`` on the context banks' write data,
``BUFx2`` elsewhere). The placement estimate gives such a net well under the extracted load,
so the electrical repair before global routing had passed them. The stage now repairs
slew and capacitance on the extracted wires first, then hold::

    [INFO RSZ-0034] Found 1055 slew violations.
    [INFO RSZ-0038] Inserted 802 buffers in 1055 nets.
    eco: after electrical repair wns -11199.4 ps, tns -24870718.4 ps, hold -88.9 ps, 1706 slew and 4 capacitance violations
    [INFO RSZ-0032] Inserted 313 hold buffers.
    eco: hold round 0, worst hold slack -88.9 ps to 5.0 ps
    eco: 1594 cells new or resized

The first form of the stage routed the changed nets with ``global_route -start_incremental``
and ``-end_incremental`` from the routed database. Its incremental route was still in maze
routing on one thread after 33 minutes and was stopped. The stage now writes the repaired
placement and routes the whole design again in a session of its own (``flow/eco_route.tcl``):
a new global route (18.6 min, no overflow, 41.3% of tracks) and a detailed route of ten passes
(57.7 min, 47.8 GB). One marker was left after the tenth pass, a metal spacing on M2 between a
signal net and the obstruction of context bank 0::

    violation type: Metal Spacing
        srcs: net:_076044_ inst:u_ctx.g_bank_macro\[0\].ram.macro
        bbox = (106.1440, 80.7660) - (106.1590, 80.7840) on Layer M2

Fill stopped once, because the placer fills each gap with the implant of its neighbours and
was offered only LVT fillers (DPL-0050 for the first RVT gap); fillers of all three flavours
now go in (565,731 instances). The GDS was written in about a minute.

.. image:: r08_final.png

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran the full command with 8 jobs. The hand-off views and
the final checks ran beside it from the same database.

The run's result by check, as the command printed it (times are from the start of the run):

============ ======== =================================================================
Check        Result   Figure or first failing item
============ ======== =================================================================
lock         pass     the project's copy equals the locked limits
design       pass     14 of 14
bench        pass     15 of 15 on RTL
coverage     pass     4 of 4
mutants      pass     2 of 2, five survivors as listed in the README
size         pass     2 of 2
equiv        pass     6 of 6, final netlist against the synthesized one
gatesim      fail     21 of 22: BIST on the final netlist takes 5,126 cycles, not 5,125
rtl          fail     3 of 6: 34 outputs, 90 registers and 552 macro inputs differ
structure    fail     5 of 7: unread AHB write-data bits listed as a range (mended)
crossings    fail     2 of 4: no crossing had an entry (mended)
placement    pass     4 of 4
macros       pass     15 of 15
grid         pass     7 of 7
routing      fail     4 of 5: the M2 spacing marker left by the ECO stage's route
antenna      n/a      the kit has no antenna rules
power        pass     4 of 4
ir           fail     VDD 2.66%, VSS 2.50% against 2.4%
drc          pass     3 of 3, on 95 of 475 windows
lvs          pass     7 of 7, metal and vias traced to the cells' pins
corners      pass     14 of 14
parasitics   pass     3 of 3
slack        fail     35 of 63: setup, hold, pulse width, output setup of the reset-gated valid
clocks       fail     15 of 24: port-register skew 154.6 ps (47.2), clock slew 492.6 ps at TT (60)
electrical   fail     0 of 19: 2,887 pins over slew at SS (worst 2.97 ns), 22 over capacitance
sdc          pass     30 of 30
constrained  pass     26 of 26
exceptions   pass     3 of 3
goals        pass     2 of 2: latency 10 cycles, 0 lost cycles
levels       n/a      one flat level
faults       n/a      none listed
record       n/a      18 figures written to runs/signoff.csv
============ ======== =================================================================

Timing at sign-off, from the slack check::

    fail setup/func/SS: -11.071 ns (at least 0), u_parse.word[259]$_DFFE_PP_/QN to u_parse.word[63]$_DFFE_PP_/D; 6555 of 27964 endpoints miss
    fail hold/func/SS: -0.056788 ns (at least 0), u_desc_fifo.g_side[29].entry.q[13]$_DFF_P_/QN to u_ctx.g_entry[6].g_piece[2].piece.g_group[0].value[17]$_DFF_P_/SI; 23 of 27956 endpoints miss
    fail hold/func/FF: -0.12899 ns (at least 0), ...; 411 of 27956 endpoints miss
    fail pulse_width/func/SS: -0.046767 ns (at least 0), u_ctx.g_entry[1].g_piece[2].piece.g_group[0].value[17]$_DFF_P_/CLK
    fail output_setup/func/SS: -0.45859 ns (at least 0), core_rst_n to m_axis_data_tvalid; 4 of 1252 endpoints miss

and static drop at the virus power::

    fail drop/VDD: 2.6567 % (at most 2.4), 18.6 mV at macro_clock_buffer_0 (206.928, 182.79)
    fail drop/VSS: 2.5027 % (at most 2.4), 17.5 mV at clkbuf_3_4_0_core_clk_regs (157.842, 68.04)

The virus draws 101.5 mW at TT over its window (278 to 2,210 ns of the run): 33.9 mW
internal, 31.6 mW switching, 2.0 mW leakage, 17.1 mW of it in the clock network, and 36.0 mW
in the macros. Of the macros' figure, 34.0 mW is the requirements' stated SRAM power, added by
the configuration as an assumption (4 x 4.5, 4 x 1.5 and 5 x 2.0 mW); the per-instance report
lists every one of the 13 macro instances, at 0.13 to 0.18 mW each of Liberty leakage and pin
switching, since the run-time Liberty copies carry no internal power.

The verdict::

    SIGNOFF FAIL l7p_slice (not signed off): 19 passed; failed: gatesim, rtl, structure, crossings, routing, ir, slack, clocks, electrical

The drop was 1.96% and 2.08% on the placed design of r03 with an estimated 150 mW; the
routed design adds the clock tree, the hold and repair buffers, and the power check's own
activity from the virus run.

Two failures were faults of the configuration and are mended: the unread AHB write-data
bits had been listed as one range, which the structure check does not expand, and no
clock-domain crossing had an entry. With the bits listed one by one and an entry for each
crossing scheme, ``signoff run --only crossings,structure`` passed on the same layout::

    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    9 of 9 items passed, 107 s
            note: listed with a reason, and not verified: other/core_rst_n

The entry under ``other`` is the stall counter's sampling of ``s_axis_tvalid`` against
``s_axis_tready``, which the raw core reset gates low at once; the counters are cleared by the
same reset two edges later.

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote the GDS, the abstract LEF, the netlist without physical cells, a Liberty
timing model and a SPEF for each of SS, TT and FF (each corner in a session of its own, from
the functional constraints without the input driving cells), and the SDC of each mode. None
of them has been read back by a higher level.

Final checks
~~~~~~~~~~~~

On the final netlist and database (``make final-checks``)::

    scan: 32 chains, 13094 flops, longest 421, 100 bits each
    bist: done 1 after 5125 cycles, bist_fail 0, BIST_FAIL 0x00000000, STATUS 0x00000502
    utilization 57.9% (cells 17194 um2, taps 209 um2, macros 7959 um2, core 43801 um2)
    slvt 25084 of 128544 cells, 19.5%
    FAIL core_clk skew 410.4 ps is not under 30 ps
    FAIL core_clk insertion 743.9 ps is not under 300 ps

``make signoff`` ran them a second time after the views and exited with status 1, for the
sign-off verdict and the clock tree check. Scan shift, the four-state reset run, BIST and the
thirteen planted macro faults, utilization
and SLVT share passed, and every planted bad input was refused. The clock-path slew check
has nothing to measure, because no mode's constraints limit the slew of clock paths.

The clock tree is much slower on routed wires than its estimate. After the tree, with clock
wires estimated on M5, flops were clocked at 305 to 445 ps at SS (r07). On the extracted wires
of the final layout the earliest is 339 ps and the latest 744 ps, at a flop of the
flow-state cache, whose gated groups spread over 30 um behind one gate (r07). The same
branches carry the pulse-width miss and the worst hold paths below.

What failed and why
~~~~~~~~~~~~~~~~~~~

Setup is the serial parser front, as at placement (r06). Hold, the pulse-width miss and the
clock checks come from one cause: the flow-state cache's gated groups, whose flops spread
over 30 um behind one clock gate, are clocked up to 744 ps at SS on routed wires, and the
tree's estimate had put them near 450 ps. The ECO stage met hold with a margin of 5 ps on its
own extraction, but its full re-route gave new wires, and the checks ran on those. Port-register
skew follows from the same spread of arrivals. The reset-gated valid outputs miss their
budget because ``core_rst_n`` enters at the north centre and the AND gates sit by the east
edge, so the raw reset crosses the die inside a 943 ps budget that the port delays already
use up to 703 ps.

The slew and capacitance misses are long nets of small drivers, most of them into the
context banks' write data. A 44 um two-pin net from an ``OA21x2`` to a repair buffer carries
119 fF after routing, about three times what a direct route of that length would, so the
router took long detours around the banks' pin channels. The ECO stage's repair fixed the
nets that the extraction before it showed, and the re-route made others. The static drop is
0.26 points over on VDD and 0.10 on VSS, worst at clock buffers near the north-east corner and
in the middle of the die.

The rtl check reports the flow-state cache's age matrix (``u_ctx.entry_older``), what it
selects (bank addresses and data) and the descriptor ``tkeep`` bits as differing from the RTL,
and leaves 1,681 points undecided. That has not been diagnosed. The bench passes on the
synthesized netlist from three random starts and from all ones, and the final netlist is proved
equal to the synthesized one, so the difference lies between the RTL and synthesis as the
check pairs them. The BIST run's count on the final netlist is one cycle longer than on RTL.
The bench sets ``bist_start`` and reads ``bist_done`` in the time step of a core clock edge,
which leaves the order to the simulator; the project's own simulation of the final netlist in
Icarus, with flop delays, counts 5,125.

Not run or not judged: the DRC deck ran on 95 of the die's 475 windows, as the check does by
default, and 87,371 markers in 19 rules that stock blocks also break were not judged; the
macros are abstracts without layout, so DRC and LVS took them as their LEF pins, and ASAP7
has no LVS deck, so LVS traced metal and vias to the cells' pins. The marker left by the ECO
stage's detailed route lies on M2 beside a macro, where the deck has no layout to check it
against.
