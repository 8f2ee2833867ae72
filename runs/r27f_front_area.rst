r27f: the revised parser front against the fixed outline, third attempt
=======================================================================

This is the third and last attempt at the signoff/pending row front-area, on the parser model
under tests (tests/unit/front_units.sv with the units under tests/harness), as run r26 was. The
specification's Parser front section was rewritten for the third form first (27fd541). Three
reductions were then built one at a time and measured by the same synthesis as in run r26, and a
directed case was written for each of the design review's rows I6 to I12. The front still does
not fit. It takes 2.19 times its budget, and the parts that every form of this front needs,
whatever its table, already take more than the budget.

Measure and budget
~~~~~~~~~~~~~~~~~~

Every figure below is ``sh tests/harness/run_front_area.sh`` on one commit: ``l7p_parse`` alone
through the unit flow of tests/harness, every flop replaced by a scan flop, and flops, clock gates
and the logic of each register's input cone charged to that register by
tests/harness/front_area.tcl. The budget is run r26's, 7,417 um2 for the front (the cap of 60% on
the fixed core less the macros and the rest of the slice with the serial front). Two syntheses of
nearly equal RTL differ by up to about 250 um2 (run r26). The front of 529cdd6 measured 16,889.8
um2 here, against 16,786.3 um2 in run r26 on the same sources. The baseline and step 1 were
synthesized with ``THREADS=3`` and steps 2 and 3 with one, and every synthesis ran on about one
core (103% to 105% of CPU, 21 to 22 minutes, 1.8 GB).

Audit
~~~~~

The front of 529cdd6 (run r26's last step), in run r26's measure::

    area: input       3769     1373.8      36.7    19634     1998.7     3409.3
    area: later       2270      827.4      22.6     2016       88.2      938.2
    area: lanes       1946      709.3      18.9    33029     3265.9     3994.1
    area: stage6         0        0.0       0.0    26131     2536.6     2536.6
    area: total 136288 cells, 12876 flops, 16889.8 um2 with scan flops

.. list-table::
   :header-rows: 1
   :widths: 52 12 18

   * - Registers and the logic that feeds them
     - Flops
     - um2 with scan
   * - stage 0 skid buffer
     - 570
     - 220.0
   * - word registers of stages 1 to 4
     - 1,088
     - 469.7
   * - stage 2 line facts and their register
     - 1,313
     - 1,872.2
   * - stage 3 first-line summaries and their register
     - 253
     - 726.8
   * - stage 3 blocks and the node register
     - 1,422
     - 1,062.6
   * - stage 5 input register and the stage 4 table logic
     - 3,769
     - 3,409.3
   * - pass register
     - 2,270
     - 938.2
   * - stage 5 loops, with the logic they share with the writes
     - 229
     - 1,320.5
   * - lane stage beside stage 5 and its register
     - 1,946
     - 3,994.1
   * - stage 6 lane outputs
     - 0
     - 2,536.6
   * - other control and shared logic
     - 16
     - 339.8
   * - total
     - 12,876
     - 16,889.8

Why the table cannot be halved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r26 asked for a table about half as wide. Counted from the table's type
(tests/harness/l7p_front_pkg.sv), of its 4,149 bits only 156 are held per control value (the next
value and first error of an open first line). The first-line summaries per carried code take 420,
the first-line digits and rooms 205, the first-block outcomes per anchor and kind 548, the region
values 672, and the restart outcomes 2,112, half the table. A first pass decides whether a later
pass follows only at its end, and the next word leaves stage 4 at that edge, so any restart
outcome that a later pass can read must be held in the input register and copied into the pass
register. A form without later passes would select a restart outcome in the loop by a lane that
the loop itself computes, which the loop's budget of about 600 ps does not allow (its harness
arrival was 817.0 ps in run r26).

The lane stage was to be rebuilt on stage 2's line facts. Its word facts are mostly forward
searches over the 32 lanes, each about 32 six-bit entries. Carrying one such search from stage 2
to the lane stage takes four registers (stages 3 and 4, the input register and the stage-6
register, which later passes read), about 768 flops or 280 um2, while the search itself costs
about 100 um2 of logic. Forming the facts again beside stage 5 is therefore the smaller choice,
and this attempt did not change it.

What could be taken out was the restart outcomes that no pass reads: the first pass's own restart
select, and in the pass register the outcomes after a body, which only a first pass can need.

Reductions
~~~~~~~~~~

After each step the parser unit test passed on the units (``REVISED=units``), and after steps 1
and 3, which change the loop, also with the loop on reference tables (``REVISED=1``), each on 3
seeds of 4,000 random words with the directed and review cases. ``make bench-revised`` passed all 11 runs with ``lost_cycles`` 0 and
``latency_cycles`` 10. ``make unit`` passed in full on 342984d, the design's serial front
included, whose parser unit test now runs the review cases too. From 9bb3b83 on, ``make
bench-revised`` runs with Verilator's assertions on, and its 11 runs pass with them, so step 3's
assertion also holds on the bench's traffic.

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
     - 529cdd6
     - the front of run r26
     - 12,876
     - 16,889.8
     -
   * - 1
     - 909014a
     - a look-ahead region end is a pass of its own, so the first pass reads no restart outcome
     - 12,818
     - 16,603.5
     - -286.3
   * - 2
     - 696533f
     - every pass writes the pieces (row I10)
     - 12,818
     - 16,569.4
     - -34.1
   * - 3
     - 342984d
     - the pass register keeps the chunk restarts and one message outcome
     - 11,908
     - 16,218.3
     - -351.1

Step 1. A word that enters inside a region whose end the look-ahead holds used to start its
first pass at the lane after that end, through a 64-way select of restart outcomes from the input
register by a one-hot register. Now its first pass is the region alone and stops at the
registered lane, and a later pass restarts from the pass register. The 64-bit one-hot register
becomes a 5-bit lane and the first-pass select is gone, so the loop group falls from 450.0 to
306.6 um2 and the logic shared by the loops and the writes from 870.5 to 712.6 um2. The end costs
one cycle, which the throughput rule grants, and the word of row F3 now has latency 10, as the
specification's Latency table shows. In the unit test's full-rate part (seed 3) the stall cycles
rose from 69 with 170 region ends to 156 with 165 after step 3, still within them.

Step 2 changes the cache write enable from the loop's ``finish`` to the pass, which is row I10's
fix. Its area change is within the noise.

Step 3. A later pass starts from MSG or CDATA_CR with word data only, so it ends only chunk data,
and only a first pass can end a body before the word's last lane: at the look-ahead's lane or at
the end of a body whose value is in the counter. The first pass selects the message outcome after
that lane from the input register, and the pass register keeps it in place of 31 message
outcomes. An assertion in the loop fails if a later pass ever stops at a body's end, and a new
directed case has a third pass after the kept outcome (a body ended by the look-ahead at lane 0,
then a chunked request whose chunk ends at lane 29).

The stage-5 loops were placed in their harness on 529cdd6 and on 342984d with the ``make
harness`` settings (repair aimed 150 ps beyond the clock, SS with 5% OCV, ideal clocks, two
threads). The lines of 342984d::

    unit: 1219.0 um2 with scan flops
    harness: 6310 flops replaced by scan flops
    worst slack max 36.62
    Design area 3969 um^2 58% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loop harness
     - 529cdd6
     - 342984d
   * - loop unit with scan flops
     - 1,700.7 um2
     - 1,219.0 um2
   * - worst slack after repair
     - +69.6 ps
     - +36.6 ps
   * - worst arrival
     - 817.0 ps
     - 842.6 ps
   * - scan flops in the harness
     - 7,392
     - 6,310

The run on 529cdd6 gives run r26's figures exactly, and its three worst paths start at the one-hot
restart register of the first pass (``loop.restart_first[14]``), which step 1 removed. On 342984d
the worst path is step 3's new one, from the loop's first-line data through the counter body's end
lane and the 32-way select of the message outcome into the pass register, which is not a loop. The
next two end at the harness's capture of the counter that the pass writes, which is the count
loop's own next value (+36.9 and +39.0 ps, 855.7 ps of arrival), so the count loop is at least 30
ps slower than on 529cdd6. Step 1 adds the region-end pass to its selects, but the two paths were
not compared cell by cell. All three meet the clock, but the repair no longer reaches its aim, and
the arrival stays far above the budget of 600 ps.

Review rows I6 to I12
~~~~~~~~~~~~~~~~~~~~~

The review of the input register as the skid reasoned from the written plan. Each row got a
directed case in tests/unit/parse_tb.sv, checked lane by lane against the reference model, and
the rows' faults were planted in copies of the model to see that the cases fail.

.. list-table::
   :header-rows: 1
   :widths: 6 50 22 22

   * - Row
     - Cases
     - Model of run r26
     - Planted fault
   * - I6
     - a word of three passes with another flow's word behind it at once, two layouts
     - passes
     - flow from the input register in a later pass: fails (``segment flow 101, expected 100``)
   * - I7
     - the same with the same flow behind it, and gaps of one and two cycles
     - passes
     - facts from the input register's bytes: fails, already in the older directed cases
   * - I8
     - the row's CDATA_LF word, a chunk ending at every lane from 4 to 31 in full and short
       words, a counter-valued body ending at lane 31
     - passes
     - a region end at the last lane starts another pass: fails, already in the older directed
       cases
   * - I9
     - bubbles of one and two cycles behind a later pass, with and without a stage-6 hold
     - passes
     - the empty input register loads while stage 4 holds: fails (``segment flow 106, expected
       108``)
   * - I10
     - the parser unit test and ``make bench-revised`` with every pass writing
     - wrote at the last pass, from ``more``
     - writes at the first pass only: fails (``flow 100 word 195 lane 0 state 15, expected
       13``)
   * - I11
     - 40 body bytes left, a 32-byte word, then a 4-byte word, with ``tlast`` and without it
     - passes
     - look-ahead from the word's own bytes: passes the case with ``tlast``, which resets the
       flow, and fails the one without it (d2538d7)
   * - I12
     - ``HTT``, then ``P/1.1 200 OK`` with ``tlast``, with another flow, the same flow and a
       gap behind it
     - passes
     - not planted

So rows I6 to I9, I11 and I12 were faults of the written plan and not of the model, and row I10
was fixed by step 2. The specification now states each fix, and the design review's rows name
these cases.

Result and cause
~~~~~~~~~~~~~~~~

The front now takes 16,218.3 um2 with 11,908 flops against its budget of 7,417 um2, which is
8,801 um2 over, or 2.19 times the budget (run r26: 2.26 times). The three steps save 671.5 um2
and 968 flops, 7% of the 9,473 um2 that were needed. With the rest of the slice it would fill
about 80% of the fixed core against the cap of 60%. The largest parts left, from the audit of
step 3::

    area: input       3769     1373.8      36.7    19477     1971.8     3382.4
    area: later       1390      506.7      14.4     1856      141.9      663.0
    area: lanes       1946      709.3      18.9    33410     3317.6     4045.8
    area: stage6         0        0.0       0.0    26328     2553.8     2553.8
    area: total 132125 cells, 11908 flops, 16218.3 um2 with scan flops

The cause is the form itself. Its parts that do not depend on the table's width are:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part, on 529cdd6
     - um2
   * - stage 0 skid buffer
     - 220.0
   * - word registers of stages 1 to 4
     - 469.7
   * - stage 2 line facts and their register
     - 1,872.2
   * - stage 3 first-line summaries and their register
     - 726.8
   * - stage 3 blocks and the node register
     - 1,062.6
   * - stage 5 loops, with the logic they share with the writes
     - 1,320.5
   * - stage 6 lane outputs
     - 2,536.6
   * - total
     - 8,208.4

They alone exceed the budget of 7,417 um2 by 791 um2, before any table register, pass register or
lane register. The front computes every lane's state in parallel three times over (line facts in
stage 2, blocks and restart passes in stages 3 and 4, and the lane stage), which the serial
front, at 5,007 um2, does once in a chain. This was the third attempt, so the row stays open with
the best figure above, and the design keeps the serial front.

Not run
~~~~~~~

No placement of the whole design, routing or sign-off was run, and the design's RTL keeps the
serial front. Of the harnesses only the loop's was run. Those of stages 2 to 4 and of the lane
stage were not. The
state cache's Murphi model (``make model``) was not run and was not rebuilt with the input
register as its skid (rows I9 and I11), and no copy of it writes at every pass (row I10). The
specification's Pipeline and Flow state sections still name the 4/5 skid. The unit tests of the
revised front still share authors with their units. Row I12 had no fault planted to show that
its cases fail, because the model gives stage 6 no path to the loop registers in which to plant
one.
