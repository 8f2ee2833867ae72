r32: lost cycles counted against the requirements' throughput rule
==================================================================

Until this run the bench's ``lost_cycles`` figure, which the locked goal
``bench_max_lost_cycles`` reads, allowed a cycle for the end of every counted region, so the end
of a Content-Length body was allowed as a chunk boundary is, and the targets table called the
throughput rule met. The requirements allow a cycle only for a chunk boundary, a same-bank flow
switch and a word that closes more than four fields. This run measures the bench against that
rule. It ran the top-level bench only; no flow stage and no gate-level run.

What changed (commit f1badca)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The reference model counts the ends of chunk data apart from all counted-region ends, and
  gives two allowances per word: the requirements' (chunk-data ends, and one for more than four
  descriptors emitted) and the design's own (every counted-region end, and one for more than
  DESC_SLOTS descriptors). The bench adds a cycle for a same-bank flow switch to both.
- ``FIGURE lost_cycles`` counts stalls beyond the requirements' allowance, ``FIGURE
  design_lost_cycles`` beyond the design's. A run still fails when ``design_lost_cycles`` is above
  0, as it did before on the old ``lost_cycles``; ``lost_cycles`` is judged by the goal.
- ``test=directed`` ends with a stream of 600 back-to-back copies of ``HTTP/1.1 200 OK`` CRLF
  ``Content-Length: 5`` CRLF CRLF ``hello`` (43 bytes each) on one flow, cut into 32-byte words
  from lane 0, with both ready inputs high, and prints its words and the cycles from its first
  to its last accepted word.
- The model's own check (tests/model/l7p_model_check.sv, run by hand with Verilator, outside CI)
  passes 102 of 102 with the ten-descriptor word's allowances set to 1 (requirements) and 2
  (design).

Commands
~~~~~~~~

::

    signoff run signoff/l7p_slice.toml -j 7 --only lock,design,bench --record --out build/signoff/r32_record
    signoff run signoff/l7p_slice.toml -j 7 --only bench,goals --out build/signoff/r32_goals

Both at f1badca with the signoff/pending rows of the next commit, side by side, about 6.5 min
each. The first renewed the bench's eight figures in runs/signoff.csv (``--only`` renews only
the checks that it runs, so the layout figures stay r31's). The second judged the goals with no
layout built, so ``die_area_um2`` reads as an error there, which says nothing of the layout.

Results
~~~~~~~

Bench: 15 of 15 items passed in both runs. The measured stretches of the runs that measure
(from the logs of r32_record)::

    test=directed  1381 words, 231 stall cycles, 122 allowed by the requirements, 351 by the design's events
    test=directed    72 words,  21 stall cycles,   0 allowed by the requirements,  24 by the design's events
    test=directed    73 words,   0 stall cycles,   0 allowed by the requirements,  24 by the design's events
    test=directed  3128 words,   0 stall cycles,   0 allowed by the requirements,   1 by the design's events
    test=directed   807 words, 576 stall cycles,   0 allowed by the requirements, 600 by the design's events
    body stream: 807 words in 1383 cycles, 0.584 words per cycle
    test=random,seed=2  108932 words, 3846 stall cycles, 38627 allowed by the requirements, 39477 by the design's events
    test=switch           3130 words, 1377 stall cycles,  2387 allowed by the requirements,  2475 by the design's events
    test=virus            2272 words,    0 stall cycles,  2272 allowed by the requirements,     0 by the design's events

``lost_cycles`` is 706 in ``test=directed`` (109 + 21 + 576) and 0 in the other runs that print it;
``design_lost_cycles`` is 0 in every run. The goal::

    fail bench_max_lost_cycles: 706 (at most 0) [open: ...]

The stream takes 1,383 cycles for 807 words, 576 of them stalls for 600 body ends, where the
requirements allow none. Four slices at that rate carry about 633 Gb/s of the 1,085 Gb/s that
one word per cycle gives.

What the figures do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is a clamped sum per measured stretch. In ``test=random,seed=2`` and
``test=switch`` the same-bank switches and the words with more than four descriptors allow far
more cycles than the stalls take, so they read 0 whatever their body ends cost; the bench gives
no lost-cycle figure for mixed traffic (*l7p_slice design review*, row P12). The virus words
each emit five descriptors, which the requirements' rule allows a cycle for, but the run has no
stall, so its figure is 0 under either rule.

Decision
~~~~~~~~

The body-end cycle is listed as a miss rather than removed. Removing it is a change of the
serial parser front, which needs a new layout run and sign-off (about 5.5 hours from a clean
clone in r31), and it cannot be laid out and signed off within a session that must land by its
sixth hour; the revised front, which removes most of it, does not fit the outline. The row
``l7p_slice:goals:bench_max_lost_cycles`` in signoff/pending replaces the project row
``body-end-cycles``.
