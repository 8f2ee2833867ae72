r26: the revised parser front against the fixed outline, second attempt
========================================================================

Run r22 joined the revised front into the slice and found it far too large for the fixed
outline (signoff/pending, row front-area). This is the second of at most three attempts at that
row. The front was measured alone with one synthesis for every figure, the places where it holds
the same information twice were found, and five reductions were built one at a time in the
parser model under tests (tests/unit/front_units.sv with the units under tests/harness). Each
passed the front's unit tests and ``make bench-revised`` and was synthesized the same way. The
front still does not fit, at more than twice its budget.

Measure and budget
~~~~~~~~~~~~~~~~~~

``sh tests/harness/run_front_area.sh`` synthesizes ``l7p_parse`` alone through the unit flow of
tests/harness (stock synthesis with the design's cell mapping and excluded cells, one thread),
replaces every flop by a scan flop, and tests/harness/front_area.tcl charges flops, clock gates
and the logic of each register's input cone to that register. Logic that feeds more than one
group of registers is counted as shared. ``SERIAL=1`` measures the design's serial front.

The cap of 60% on the fixed core of 43,801 um2 leaves 26,281 um2, and the macros take 7,958.7
um2, so the cells may take 18,322 um2. With the serial front the slice's cells take 15,912 um2
with scan flops (run r21), and the serial front alone takes 5,007.2 um2 (40,504 cells, 3,223
flops). The rest of the slice is therefore 10,905 um2, and the front may take 7,417 um2. Run
r22's slice gives the same rest within 2%: 28,939.7 less the revised front's 18,233.7 is 10,706
um2, which would allow 7,616 um2. The stricter 7,417 um2 is the budget here. The figure of about
6,400 um2 in the r22 record added unit areas from separate syntheses and is not on this measure.

Audit
~~~~~

The front of 342b3ea, as r22 integrated it::

    area: total 142365 cells, 15559 flops, 18233.7 um2 with scan flops
    area: shared by input+keep 2045.0 um2
    area: shared by loop+writes 655.7 um2

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - Registers and the logic that feeds them
     - Flops
     - Logic um2
     - um2 with scan
   * - stage 0 skid buffer
     - 570
     - 7.5
     - 220.0
   * - word registers of stages 1 to 4
     - 1,088
     - 65.6
     - 471.6
   * - lane classes carried to stages 2 and 3
     - 576
     - 64.6
     - 279.3
   * - stage 2 line facts and their register
     - 1,979
     - 1,265.5
     - 2,005.3
   * - stage 3 first-line summary and its register
     - 253
     - 578.3
     - 672.6
   * - stage 3 blocks and the node register
     - 1,423
     - 651.2
     - 1,182.8
   * - stage 4 table, shared by the two registers below
     - 0
     - 2,045.0
     - 2,045.0
   * - 4/5 skid
     - 3,771
     - 3.9
     - 1,415.2
   * - stage 5 input register and its select from the skid
     - 3,706
     - 729.7
     - 2,116.5
   * - stage 5 loops, with the write-back data they share
     - 230
     - 1,012.3
     - 1,096.1
   * - lane stage beside stage 5 (word facts, first piece, pass start) and its register
     - 1,946
     - 3,153.6
     - 3,881.8
   * - stage 6 lane outputs
     - 0
     - 2,560.2
     - 2,560.2
   * - other control, write-back ports and other shared logic
     - 17
     - 281.3
     - 287.5
   * - total
     - 15,559
     -
     - 18,233.7

Where the front holds the same information twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word's table was registered twice, in the 4/5 skid and in the input register, with a select
of 3,700 bits between them. The specification's pass register (*l7p_slice design review*, row I1)
needs to keep only what later passes read, and the model's input register held its word through
the last pass on an enable that the loop's ``more`` drove, which the enable rule of row F13
forbids. With a pass register that copied the word as the specification had it, a later pass
would see the word three times: the next word's in the input register, its own in the pass
register and again in the stage-6 register, which took it at the previous pass.

Stages 2 and 3 read 576 flops of lane classes formed in stage 1, while the word itself sits in
their own word registers. Stage 2 registered a 32-bit chunk size for each of the 32 lanes, but
stage 3 reads one size per group of three lanes (two valid chunk-size lines start at least three
lanes apart) and, per lane, only the low five bits and whether the size is below 32 or zero. It
also registered a name code and a chunk-size digit count for every lane, of which stage 3 reads
only those of the line open at the word's end.

Two larger duplications were found but not built. The lane stage's word facts beside stage 5 find
line starts, names, errors, chunk sizes and start-line facts again from the raw word, as stage 2
did for the same word three cycles earlier (3,154 um2 of logic), and stage 6 reads every lane as
a block of each kind before the chain picks one (2,560 um2). And the 64 restart outcomes are
1,774 of the input register's 3,769 flops (field by field from the netlist's flop names) and most
of the pass register again.

Reductions
~~~~~~~~~~

Each step below was synthesized alone on its commit, with everything before it. After each, the
parser unit test (``REVISED=units`` tests/unit/run_parse.sh, 3 seeds of 20,191 words) passed, and
``make bench-revised`` passed all 11 runs with ``lost_cycles`` 0 and ``latency_cycles`` 10. Steps
3 and 4 change the line facts unit's ports, so the line facts, first-line and block unit tests
(3 seeds each) were run as well and passed. ``make unit`` passed in full on 0088c25, and ``make bench-revised`` again on 19be3e8, whose
later changes are comments, a removed alias and the stage 2 harness.

.. list-table::
   :header-rows: 1
   :widths: 6 10 44 10 15 15

   * - Step
     - Commit
     - Change
     - Flops
     - um2 with scan
     - Difference
   * -
     - 342b3ea
     - the front of run r22
     - 15,559
     - 18,233.7
     -
   * - 1
     - 0db71ca
     - pass register in place of the 4/5 skid (row I1)
     - 14,394
     - 17,312.9
     - -920.8
   * - 2
     - 68cbeab
     - lane classes formed again in stages 2 and 3
     - 13,818
     - 17,366.1
     - +53.2
   * - 3
     - 59914a7
     - chunk sizes joined by groups of three lanes in stage 2
     - 13,421
     - 17,215.1
     - -151.0
   * - 4
     - 0c57cb6
     - name code and digit count of the open line only
     - 13,147
     - 16,950.3
     - -264.8
   * - 5
     - 0088c25
     - later passes take the word from the stage-6 register
     - 12,876
     - 16,786.3
     - -164.0

Step 1. The input register loads on enables from registers only, whenever it is empty or its
word's first pass runs, and a first pass loads the pass register with the restart outcomes, the
region table and the tails. While a later pass runs, the next word waits in the input register
with the pieces that stage 4 looked up for it, stage 4 holds, and the word enters the loop
registers at the last pass of the word ahead. The skid and its select are gone (1,415.2 um2 and
about 730 um2), and the pass register costs 1,026.1 um2. The loop reads the region table, tails
and byte count through a select by the registered later-pass flag.

Step 2 removes 576 flops, but the total rose by 53.2 um2. The groups that it changes fell by
174.4 um2 (classes -278.9, stage 3's first-line summary +67.0, blocks +21.5, stage 2 +17.7),
while the lane stage's facts, whose RTL did not change, grew by 245.6 um2. Synthesis moves
untouched logic by that much between nearly equal netlists, so differences in the total below
about 250 um2 are not significant here, while flop counts are exact. The class compares now lie at the
head of stages 2 and 3, whose paths already missed by about 1 ns in the slice (run r22).

Steps 3 and 4 take stage 2's register from 1,979 to 1,313 flops. The selections move into stage 2
before its register, so stage 2's logic grew by about 110 um2 and the blocks of stage 3 lost about
140 um2. Step 5 takes the word and its byte count out of the pass register (2,543 to 2,270 flops).

The stage-5 loops were placed again in their harness with the pass register of step 1 and its
select (``make harness`` settings: repair aimed 150 ps beyond the clock, SS with 5% OCV and ideal
clocks, one thread), once on 342b3ea and once on 5dbf1d4. The second run's lines::

    harness: 7392 flops replaced by scan flops
    worst slack max 69.64
    Design area 4816 um^2 57% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loop harness
     - 342b3ea
     - 5dbf1d4
   * - worst slack after repair
     - +71.8 ps
     - +69.6 ps
   * - worst arrival
     - 821.6 ps
     - 817.0 ps
   * - scan flops
     - 6,678
     - 7,392
   * - harness area
     - 4,354 um2
     - 4,816 um2

The loops keep their slack. Their arrival is still above the specification's budget of 600 ps,
as it was in runs r13 and r15.

Stage 2 was placed the same way in its own harness on 342b3ea, after steps 3 and 4 (c5e3142),
and with its lane classes formed from its word register as in step 2 (d6277dd). The last
run's lines::

    harness: after repair_design
    worst slack max -295.74
    harness: after repair_timing
    worst slack max 106.64
    Design area 3131 um^2 54% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage 2 harness
     - 342b3ea
     - c5e3142
     - with step 2
   * - unit with scan flops
     - 2,816.7 um2
     - 2,646.1 um2
     - 2,646.1 um2
   * - worst slack after design repair
     - +11.3 ps
     - +25.9 ps
     - -295.7 ps
   * - worst slack after timing repair
     - +150.2 ps
     - +150.2 ps
     - +106.6 ps
   * - scan flops in the harness
     - 3,670
     - 3,013
     - 2,727

Steps 3 and 4 leave stage 2 at the repair's aim. The class compares of step 2 cost it 44 ps, and
its worst path now starts at the byte count in the word register (780.1 ps of arrival).

Result and cause
~~~~~~~~~~~~~~~~

The front now takes 16,786.3 um2 against its budget of 7,417 um2, which is 9,369 um2 over, or 2.26
times the budget.
With the rest of the slice it would fill about 81% of the fixed core against the cap of 60% (run
r22: 84.2%). The five steps save 1,447 um2, 13% of the 10,817 um2 needed. The largest parts
left, from the audit of step 5::

    area: input       3769     1373.8      36.7    19446     1969.7     3380.2
    area: later       2270      827.4      22.6     1793       78.5      928.5
    area: lanes       1946      709.3      18.9    32529     3221.3     3949.5
    area: stage6         0        0.0       0.0    25977     2522.4     2522.4
    area: total 135361 cells, 12876 flops, 16786.3 um2 with scan flops

The cause is the front's form, not any one register. It computes the pass for every control
value and every restart lane ahead and registers that table twice, and the lane stage finds the
word's lines and blocks a second time from the raw word and reads every lane as every kind of
block. Stages 2 to 4 with the input and pass registers take 7,983 um2, above the whole budget on
their own, and the lane stage takes 6,472 um2. A third attempt cannot reach the budget by
trimming. It needs a table of about half the width (for example the message restarts by line
rather than by lane, since every lane of a line reaches the same block after the line's LF) and
a lane stage that builds on stage 2's line facts instead of repeating them. Neither was built or
synthesized, so these are estimates.

Not run
~~~~~~~

Nothing of the front was placed except the loop harness. The design's RTL keeps the serial
front, so no placement of the whole design, routing or sign-off was run with these units. The
harnesses of stages 3 and 4 and of the lane stage were not run after steps 2 to 5, so stage 3's
timing with the class compares and the group values from stage 2 is unknown. The state
cache's model (``make model``) was not run again, although its skid in front of stage 5 is now
the input register (design review, row I4). The four-state and netlist checks do not apply to a
model under tests.
