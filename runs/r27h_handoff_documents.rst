r27h: hand-off documents checked against the RTL and the testbench
==================================================================

The interface and integration documents and the power virus section were last written against
run r09 and the RTL of that time. Runs r12 and r21 to r26 changed the floorplan, the pipeline
after stage 5, the clock tree, the grid and the open items, and the interface had not been read
again against the register and reset logic. This run reread the RTL and the testbench of
529cdd6 line by line against *l7p_slice interface*, brought *l7p_slice integration* up to that
commit, and rewrote the power virus section of *l7p_slice implementation* from the bench's own
virus run. It ran simulations only: the top-level testbench, four directed cases, and the
scan, reset and BIST simulations of the final checks on r23's netlist. No flow stage ran.

What was read
~~~~~~~~~~~~~

Line by line: ``l7p_slice``, ``l7p_control``, ``l7p_reset_sync``, ``l7p_sync2``,
``l7p_ahb_slave``, ``l7p_core_regs``, ``l7p_passthrough``, ``l7p_mbist``, ``l7p_in_skid``, the
output and pointer logic of ``l7p_data_fifo`` and ``l7p_desc_fifo``, the BIST mux of the three
macro wrappers and the bank macros of ``l7p_ctx_manager``. In the bench: ``l7p_tb.sv`` (port
checks, counters, AHB master, reset tasks, the virus window) and the virus, ahb, reset and bist
tests. Not read for this run: the parser, the extractor, the state cache beyond its banks, the
descriptor rules of the specification, the netlists and every layout database except the pin
and supply sections of r23's final DEF.

Differences found
~~~~~~~~~~~~~~~~~

The document was wrong, and is now fixed, in these places:

- The counters add an event two core edges after it (STALLS one), not at its own edge. Reads
  were already stated through the snapshot rule, which holds. A clear therefore divides lost
  from counted events one edge later for STALLS than for the other four counters.
- ``s_axis_tready`` also falls when the input buffer fills because the pipeline holds, which the
  document left out.
- ``ahb_hreadyout`` and ``ahb_hresp`` reach their idle values after two consecutive reset edges
  from A+3 on without an address phase, three edges from power-up, not after any two edges.
- The minimum reset length was derived as if the held synchronizers had to pass the cleared
  toggle. Each side clears its toggle for its own reset only while that reset still acts, once
  it sees the other side's copy. The longest chain is 8.8 ns for a core reset and 8.9 ns for a
  fabric reset with one metastable cycle at every synchronizer (15.8 and 13.7 ns before).
- Test mode's reset edges (A to R-1), the first accepted word after a core reset (edge R+3), the
  BIST restart, the stop of a run by a core reset, and the outputs' reset values were missing.

The RTL differs from what a user may expect in two places, now listed in the interface's
limitations and left as they are. A ``bist_start`` that is high when the core reset ends starts
a run without a rising edge, because the one-register sampler is cleared by the reset. And
``bist_start`` is sampled by that single register, not a synchronizer.

The integration notes had the r09 positions of ``core_rst_n`` (x 121.308) and ``core_clk``
(x 122.320); the present floorplan puts them at x 169.164 and 121.788 (r23's final DEF). The
scan chains, grid, clock figures and open items were those of r09 and are now given beside
those of r23 to r25, each with its run.

Results
~~~~~~~

``signoff run signoff/l7p_slice.toml -j 2 --only lock,design,bench`` on 529cdd6, two cores::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 360 s
    figures: bench_virus_start_ns=278.01 bench_virus_end_ns=2210.4 bench_cycles=2513 bench_lost_cycles=0 bench_latency_cycles=10

``sh tests/cases/run.sh``::

    bist_start_level       CASE PASS
    ahb_reset_response     CASE PASS
    reset_length           CASE PASS
    slice_reset_edges      CASE PASS
      core reset alone: every length from 5.0 ns to 24.0 ns passes in all 24 phases
    fabric reset alone: every length from 6.0 ns to 24.0 ns passes in all 24 phases
    first word after a core reset accepted at edge R+3
    bist_start high at the end of the reset: bist_done first seen high at edge R+5127

The first three cases drive one unit, the last the whole slice. A build of the last takes about
nine minutes on two cores.

The final database that the flow wrote after r23's ECO stage (``8_final.odb`` of 00:43, after
the stage's fill and GDS, which the r23 record lists as not run) was copied, its netlist written
without taps and fillers as ``flow/abstract.tcl`` writes it, and its chains traced with
``tests/final/chains.tcl`` (openroad on two threads, 1.6 GB). The simulations of
``tests/final/run.sh`` then ran on that netlist in Icarus::

    chains: 32, 14571 flops
    scan: 32 chains, 14571 flops, longest 469, 100 bits each
    PASS scan
    reset: 4 payload beats and 4 descriptor beats after release
    PASS reset
    bist: done 1 after 5125 cycles, bist_fail 0, BIST_FAIL 0x00000000, STATUS 0x00000502
    PASS bist
    FAIL bist_fail 1, BIST_FAIL 0x00000001      (fault planted in macro 0, refused as it must be)
    FAIL bist_fail 1, BIST_FAIL 0x00001000      (fault planted in macro 12)

A stuck cell planted in each of macros 1 to 11 was refused the same way, each with its own bit
of BIST_FAIL alone (0x00000002 to 0x00000800).

The ahb_reset_response case was seen to fail when it expected the idle outputs one edge
earlier. The reset_length case fails below those lengths with a request that the core took
without a launch or a completion with no access waiting, so its checks see the fault that the
minimum length guards against.

========================================== ==================== =========================
Figure                                     Before (document)    After (source)
========================================== ==================== =========================
virus window (ns)                          278.008 to 2,210.376 same, present RTL (r27h)
virus power (mW)                           101.5 (r09)          101.5 (r09, latest)
scan chains, flops each                    420 and 421 (r09)    468 and 469 (r23)
scan, reset and BIST on the netlist        r09 only             r09 and r23
``core_rst_n`` pin x (um)                  121.308 (r09)        169.164 (r23)
core clock insertion at SS (ps)            333.5 to 743.9 (r09) 397.2 to 467.7 (r23)
longest reset chain (ns)                   15.8                 8.9
shortest passing reset in simulation (ns)  not measured         5.0 core, 6.0 fabric
========================================== ==================== =========================

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The cases under tests/cases are in no make target, since the Makefile was not changed, so CI
does not run them. The bench itself has no check on the first edge at which a word is accepted
after a core reset, on the ``bist_start`` level at the end of a reset, or on the counters'
two-edge delay. The first two are now covered by the slice case, and the counters' delay only
through the snapshot rule that the bench does check. Its virus run infers the macro accesses from the ports, and
its rule that 13 words fit outside the FIFOs was not derived again. On r23's database the
checks of the final checks that read the layout (utilization, SLVT share, clock tree, clock
slew) and their planted faults were not run. The virus power of the present
netlist was not computed, and no view was written.
