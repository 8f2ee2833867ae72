l7p_slice design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was worked as a concrete case. The table gives the
failing case, its severity, the fix that the specification now carries (or the reason for none),
and the test or run that covers it. Bench runs are named by their plusargs (``test=directed`` and
so on); they are the runs of the top-level testbench listed in design.json.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A Content-Length body ends at lane 3 and the next request starts in the same word. The
       boundary was known too late to hold the word, and the lanes after it could not be
       restarted, so the request was parsed as body; several chunk ends in one word were missed.
     - serious
     - The length stage runs on the word's own flow counter and holds for one pass per region
       end; lanes after an end are resolved from the restart state in that pass.
     - ``test=directed`` (a body end at every lane 0 to 31, four 3-byte chunks in one word,
       last chunk with trailers, CR, LF and colon in body bytes)
   * - R2
     - Name and value as separate fields gave 13 fields in one word, and three slots lost two
       cycles on seven-field words.
     - serious
     - One descriptor per line, header end and message end as flags, bare LF is an error. The
       bound is ten descriptors per word under the specification's rules (see N1), so
       DESC_SLOTS is 5.
     - ``test=directed`` (ten-descriptor and eight-field words); ``lost_cycles`` in
       ``test=virus`` and ``test=random,seed=2``
   * - R3
     - The pass-through's valid was cleared by the synchronized core reset after release, and
       beats during a core reset were lost.
     - serious
     - Neither pass-through stage is reset; the bus runs through a core reset.
     - pass-through check in every run; ``test=reset_core``
   * - R4
     - With both outputs ready the descriptor FIFO stayed empty, so its macros were never
       accessed, and the virus understated power.
     - serious
     - The virus primes both FIFOs and then checks at the ports that every macro is read and
       written in every cycle of its window; every word switches flow and misses the state
       cache.
     - ``test=virus``; power report per macro instance
   * - R5
     - Core reset asserted between edges with a transfer pending let the transfer complete while
       the slice was in reset.
     - serious
     - ``s_axis_tready`` and both output ``tvalid`` pass one AND gate with the raw core reset.
     - handshake-under-reset assertion in every run; ``test=reset_core``
   * - R6
     - A hold one cycle after a context read kept the read register from loading, and a later
       write-back or an idle macro's output was taken as the new flow's state.
     - serious
     - Reads issue only when stage 1 advances; the cache entry takes the read data one cycle
       later on its own enable, whatever the pipeline does.
     - ``test=switch`` (holds with switches); descriptor comparison against the model; the
       state cache model (``make model``)
   * - R7
     - A flow reused after a core reset read its stale counter from the macro; at power-up the
       rows are unknown.
     - serious
     - A flow-valid vector cleared by core reset makes an unwritten flow read as idle.
     - ``test=reset_core`` (a flow reused after a mid-body reset)
   * - R8
     - A core reset alone cleared one side of a handshake toggle, so the other side saw a
       request or a completion that was never made.
     - serious
     - Each reset is synchronized into the other domain; handshake flops on both sides are
       cleared by either reset; core-register accesses during core reset end with ERROR.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
   * - R9
     - Alternating banks with one same-bank switch left a write-back register that never found a
       free bank, so a returning flow read a stale copy.
     - serious
     - The plan's write-back register is replaced by the state cache (see N2): a flow is in one
       place only, and an entry is written back whenever its bank is free.
     - ``test=switch`` (that sequence with the flow returning twice); the state cache model
       (``make model``)
   * - R10
     - A word with four chunk ends emitted its first descriptor after edge 13.
     - serious
     - Each pass sends the lanes it resolved to the extractor at once. Latency is defined for a
       word entering an idle pipeline.
     - ``test=latency`` (isolated words with and without region ends)
   * - R11
     - At the planned power density a plain mesh fed at the bumps reaches the IR limit before
       hot spots are counted.
     - serious
     - The virus power is estimated from the synthesized netlist and static IR is run on the
       placed design with the bump feed points before RTL freeze.
     - IR run at placement (runs/)
   * - R12
     - The macro Liberty files' placeholder internal power on top of the stated SRAM figures
       gave about 89 mW of SRAM power instead of 32 mW.
     - serious
     - The flow reads run-time copies of the macro Liberty files without internal power, and
       sign-off adds the stated figures per macro.
     - power report per macro instance
   * - M1
     - The CRC initial value's term was lost when lane terms were combined by XOR.
     - minor
     - The initial value adds a term by the run's length; check values are in the specification.
     - ``test=directed``; model self-check
   * - M2
     - The kit's fakeram model ORs writes into the old word and drives X when idle, so March C-
       fails.
     - minor
     - Own models for all three macro types.
     - ``test=bist``
   * - M3
     - BIST raised with words queued cleared the macros under live FIFO pointers.
     - minor
     - ``bist_mode`` changes only under core reset, which empties the FIFOs.
     - ``test=bist``
   * - M4
     - A per-word reservation of descriptor FIFO entries was wrong, since the entries that a word
       needs are not known when it is accepted.
     - minor
     - The descriptor FIFO holds stage 8 from a registered almost-full flag.
     - ``test=random,seed=1`` (long ready-low stretches)
   * - M5
     - The cell-area estimate and the outline were low, and the descriptor FIFO's side bits had
       no place.
     - minor
     - The outline is derived from the synthesized netlist; side arrays are placed beside their
       macros.
     - floorplan run (runs/)
   * - M6
     - Eight FIFO macros stacked with the stock halo did not fit the core height.
     - minor
     - Two columns per FIFO, mirrored about a shared pin channel.
     - floorplan run (runs/)
   * - M7
     - Decimal candidates for every lane needed constant multiplies up to 10\ :sup:`16`.
     - minor
     - Content-Length stays in BCD and the counter counts down in BCD (see S3).
     - first synthesis cell count
   * - M8
     - A 204 or 304 response with Content-Length was followed by that many bytes of body.
     - minor
     - The framing rules of RFC 9112, section 6.3, with HEAD responses listed as a limitation.
     - ``test=directed`` (1xx, 204 and 304 responses)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A response framed by the connection's end has no end, and only core reset cleared a
       flow, so a flow ID given to a new connection inherited the old parse state.
     - serious
     - ``s_axis_tlast`` ends the connection: the open field is emitted by the connection-end
       rule and the flow returns to idle.
     - ``test=directed`` (a flow reused after its connection ends; a response read until close)
   * - S2
     - A reset entering the other, running domain asserted asynchronously, so a handshake's
       request and edge-detect flops could split and fake a request.
     - serious
     - A reset copy entering the other domain is synchronized on assertion as well as release.
     - ``test=reset_fabric``, ``test=reset_core``
   * - S3
     - The last Content-Length digits and the body's first bytes in one word left no cycle to
       convert the decimal value before the length loop.
     - serious
     - The counter counts down in BCD for a body and in binary for a chunk, so no conversion is
       needed.
     - ``test=directed`` (Content-Length digits split over words with the body in the same word)
   * - S4
     - An AHB access in the first cycles after ``fabric_rst_n`` rises was acknowledged but lost.
     - serious
     - Any access whose address or data phase meets fabric reset ends with ERROR after release.
     - ``test=reset_fabric``

Findings while writing the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A descriptor at byte 0, six ``a:`` lines, a seventh followed by the empty line (byte 29),
       a one-byte body (byte 30) and an LF starting the next message (byte 31) emit ten
       descriptors in one word. With four slots that word takes three beats, one cycle more
       than the requirements allow.
     - serious
     - DESC_SLOTS is 5, so no word needs more than two beats.
     - ``test=directed`` (the ten-descriptor word)
   * - N2
     - The plan's eviction path and write-back register needed a fixed write schedule whose
       proof had to cover every pattern of holds.
     - minor
     - An associative state cache (ten entries then, eleven with the revised pipeline) holds every flow in flight (the specification's Flow
       state section shows why ten are enough); a flow is in one place only, so each word sees
       its flow's newest state by construction.
     - ``test=switch``; ``test=virus`` (one read and one write every cycle); the state cache
       model (``make model``)

Review of the specification
---------------------------

The specification, which replaced parts of the plan, was reviewed the same way by a reviewer given
only the requirements and the specification. Nothing was simulated in that review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Flow 6 sends two words back to back; the first ends a body at byte 9 and starts a Host
       line. Stage 4 merged the second word from its own end state (BODY), because the true end
       state was found only in stage 5's extra pass.
     - serious
     - Stage 5 writes the final header piece, and a same-flow word in stage 4 or the skid is
       merged again from it.
     - ``test=directed`` (back-to-back words of one flow across a body end); ``test=random``
   * - P2
     - An entry whose flow's only word waited in the stage 4/5 skid could be written back and
       freed, and a word hitting in stage 1 in the write-back's cycle was not yet counted.
     - serious
     - The in-flight count runs from the stage-1 advance until the word leaves stage 7, so it
       covers the skid and every pass; the flow of the word in stage 1 is never written back.
     - ``test=switch``; the cache's unit test
   * - P3
     - Five slots need a thirteenth macro, which the specification did not carry into the
       macro count, BIST or IR.
     - serious
     - Memories section: thirteen macros, thirteen BIST targets, 2.0 mW more for IR.
     - ``test=bist``; power report
   * - P4
     - A virus of fewer than eight flows hits the cache; dense headers hold stage 6 every other
       cycle; bypass leaves the descriptor FIFO idle.
     - serious
     - Flows in rotation far enough apart to miss the cache (nine cycles since row F16; the
       bench uses 64 in each bank), exactly DESC_SLOTS descriptors per word, and primed FIFOs.
     - ``test=virus`` (per-cycle port checks over the window)
   * - P5
     - The requirements grant a lost cycle per chunk boundary; the specification also grants one
       per Content-Length body end, so keep-alive responses with short bodies run at about 0.61
       words per cycle.
     - serious
     - Not fixed in the RTL, which keeps the serial front: it spends a cycle at every body end
       in a word, 0.584 words per cycle on 600 back-to-back responses with five-byte bodies
       (run r32). The revised parser front narrows it (F9): a body whose value is word data and
       which ends in its word is chained in stages 3 and 4, and a body that ends in a later word
       ends in that word's first pass through the look-ahead; a body whose value is in the
       counter and which opens and ends within one word still costs a cycle. ``lost_cycles``
       counts only the requirements' events; ``design_lost_cycles`` adds the body ends.
     - open (signoff/pending, goal ``bench_max_lost_cycles``: 706 in ``test=directed``, run r32)
   * - P6
     - The ten-descriptor example has one region end and needs three beats, above the stated
       bound of two.
     - serious
     - The bound is R + 1 beats, plus one when a word emits more than DESC_SLOTS descriptors.
     - ``test=directed``
   * - P7
     - A word whose first descriptor is a line carried in from the previous word emits six
       descriptors but closes four fields.
     - minor
     - A field is counted in the word that emits its descriptor. ``lost_cycles`` grants a cycle
       for more than four; ``design_lost_cycles`` grants one only for more than DESC_SLOTS.
     - ``lost_cycles`` and ``design_lost_cycles`` in every run that prints them
   * - P8
     - A chunk ending at byte 0 of an idle word gives a latency of 10, not the planned 9.
     - minor
     - 10 is stated as the worst planned case; the limit is 11.
     - ``test=latency``
   * - P9
     - A connection ending inside a Content-Length body had no descriptor type.
     - minor
     - BODY for a body, CHUNK for chunk data.
     - ``test=directed``
   * - P10
     - A BODY length of 2,000,000 must saturate, but the counter is BCD.
     - minor
     - The extractor counts body bytes in binary, saturating at 0xFFFFF.
     - ``test=random``
   * - P11
     - BIST data in the context macros could be read as flow state after BIST.
     - minor
     - ``bist_mode`` changes only under core reset, which clears the flow-valid vector.
     - ``test=bist``
   * - P12
     - Same-bank credits of cache hits hide unrelated lost cycles in one clamped sum.
     - minor
     - None; the single-flow stretches of ``test=directed`` (the short-body words, the long body
       and the body stream) and the virus run, which has no stall, bound the measure. Listed as a weakness of the figure: the random and switch runs read 0
       whatever their body ends cost.
     - ``test=directed``, ``test=virus``
   * - P13
     - The ten-digit rule made leading zeros an error while the limitations named only values.
     - minor
     - One rule: more than ten (eight for chunks) digits, leading zeros included.
     - ``test=directed``
   * - P14
     - The stage 6 hold was decided inside stage 6 and had to load the skid in the same cycle.
     - minor
     - Stage 5 registers the event count, so the hold comes from stage 6's registers.
     - ``test=random``
   * - P15
     - A message that ends in an error never got ``tlast``.
     - minor
     - ``tlast`` marks beats with MSG_END, ERR or CONN_END.
     - ``test=directed``

Review of the revised parser front
----------------------------------

The first full pass missed the core clock by about 11 ns in its parser front, so the front was
specified again (*l7p_slice specification*, Parser front) with only three one-cycle loops in
stage 5. Rows F1 to F4 are the findings of the review of that revision's plan. The revised
specification was then reviewed by a reviewer with no part in it, given only the requirements and
the specification, who worked the cases step by step and simulated the state cache's rules. Rows
F5 to F16 are that review's findings. The reviewer found the 26 control values sufficient, the
framing fork complete over every combination of its flags, split start lines covered by the start
code, and the latency and cache counts correct; gate-level timing and area were outside that
review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Flow 7 sends back-to-back words. Word A ends ``Content-Leng``; word B is ``th: 5`` CRLF CRLF
       ``hello`` and a request. The framing fork at B's empty line needs A's name-match progress,
       which exists only at the end of A's pass. Taken as data after stage 5, B's request was
       framed without a body and ``helloGET / HTTP/1.1`` became one start line. A split Content-
       Length value and a split empty line fail the same way.
     - serious
     - The first-line data loop: the carried fields that the control path reads are registered
       beside the control value and combined with the word's first-line summaries by one small
       select.
     - ``test=directed`` (a name, a Content-Length value and an empty line's CRLF split across
       back-to-back words; a request and a response without framing headers after the same word);
       the loop harnesses (runs r13 and r15)
   * - F2
     - Word A leaves a Content-Length line pending; word B has ``X: 1`` CRLF, then a second
       ``Content-Length: 5`` line. With ``cl_seen`` as data, B's walk took the second line as valid
       and the message went on to a 5-byte body.
     - serious
     - ``cl_seen`` is part of the control value in the five line states of section HEADERS (26
       values).
     - ``test=directed`` (a second Content-Length as a later line of a word without a header end,
       as a split first line, in the same word as the first; the next message's and a trailer's
       Content-Length without error)
   * - F3
     - A word enters an idle pipeline in chunk data with one byte left, then CRLF, ``0``, CRLF and
       the empty line. With a lane stage and a split extractor its latency would be 12.
     - serious
     - The pipeline table counts the worst word at 10: the lane stage only selects, the enqueue
       merges into assembly, and a region end that the look-ahead holds is taken in the first pass
       (latency 9 for this word).
     - ``test=latency`` (that word and two variants, each at most 11; 10 on the first pass's front,
       planned 9 for the revised one); ``make model``
   * - F4
     - One flow sends a 100,000-byte body in back-to-back words. The count path through the span
       compares, the table select and the end flag took 1.12 ns, and the end flag drove the hold of
       several thousand table flops in the same cycle.
     - serious
     - The count loop compares one word ahead and registers whether the region ends in the flow's
       next word; no loop output drives a table register's enable.
     - the loop harnesses (runs r13 and r15); ``test=directed`` (a 100,000-byte body in 3,127 back-to-back
       words of one flow, no lost cycle)
   * - F5
     - A word ends ``\r`` after ``Host: a`` CRLF, in EMPTY_CR; the next word starts with LF and a
       request. With EMPTY_CR anchored at lane 0 the LF opened a header line, an error.
     - serious
     - EMPTY_CR is a mid-line value: its first line is the LF at lane 0, the fork is taken there
       from the carried framing, and the anchor is lane 1.
     - ``test=directed`` (an empty line's CRLF split between back-to-back words with a request
       after it)
   * - F6
     - ``Content-Length: 5`` CRLF ends in one word, ``Host: a`` CRLF fills the next and the body
       opens in a third. No counter case applied in the middle word, and its tail overwrote the
       small field.
     - serious
     - The counter holds a complete Content-Length value until its body opens, the small field and
       the Content-Length bit keep it, and the counter is a region value source.
     - ``test=directed`` (a Content-Length line, another header line and the empty line in three
       words)
   * - F7
     - Flow A is in a body with 40 bytes left; A1 is in stage 5 while stage 4 is empty, and A2
       reaches stage 5 two cycles later. Stage 5's look-ahead could not see A2's byte count, and
       the bypass would have taken it anyway, losing the body end at lane 7.
     - serious
     - Stage 5 makes a look-ahead only for a same-flow word in the skid or stage 4 in that cycle;
       otherwise stage 4 makes it from the counter it reads, stage 5's registers included, and the
       loop registers take it when the word enters.
     - ``test=directed`` (same-flow words of a body with one and two empty cycles between them)
   * - F8
     - A Content-Length value continues into a word that ends the header block. The verdict had no
       class for a value that ends at its CR, so the fork saw a request without a length.
     - minor
     - ``cl_seen`` is set at the colon, and the verdict includes a Content-Length value ending at
       its CR as zero or above zero.
     - ``test=directed`` (the value and the empty line in the second of two words)
   * - F9
     - A 29-byte word ``a`` CRLF ``Content-Length:1`` CRLF CRLF ``x`` and another message costs a
       pass for a body end that the requirements do not grant.
     - serious
     - A body whose value is word data and which ends in its word is chained in stages 3 and 4 (at
       most two deep). A body whose value is in the counter and which opens and ends in one word
       still costs a pass (P5, open).
     - ``test=directed`` (that word 24 times in two forms); ``lost_cycles`` grants no cycle for a
       body end, so a front that spends one there fails the goal on it, as the serial front does
       (P5, open)
   * - F10
     - A word with ``tlast`` ends in START or in a start line's LINE_CR. Stage 6 could not tell
       REQUEST from STATUS, or a start line from a header line, for the connection-end error.
     - minor
     - Stage 6 takes the final first-line data as well; the start code gives REQUEST or STATUS.
     - ``test=directed`` (``tlast`` after ``HTT``, ``HTTP/1``, a status line's CR and a header
       line's CR)
   * - F11
     - A body with 3 bytes left ends at lane 2, and the message after it starts at lane 3, which
       follows no LF. Stage 2 found start-line facts only after LFs.
     - minor
     - Start-line facts are found at every lane.
     - ``test=directed`` (a body end at every lane followed by a request)
   * - F12
     - A carried digit ``4`` is followed by ``0`` CRLF CRLF and 27 body bytes; the body opens at
       lane 5 with 13 bytes in the word. The look-ahead compared the value (40) with the next
       word's 32 bytes and found no end.
     - minor
     - The look-ahead compares the value less the region's bytes in this word with the next word's
       valid bytes; stage 4 gives that difference for word digits.
     - ``test=directed`` (that case, with the body ending in the next word)
   * - F13
     - The latency word ``1`` CRLF ``x`` CRLF needs a second pass, so stage 5 had to keep its
       tables at the edge where the first pass found the chunk's end, an enable from loop logic.
     - minor
     - A pass register takes the restart outcomes when a first pass runs; later passes read it
       while the next word waits in the input register, whose enables come from registers.
     - the loop harnesses (runs r13 and r15)
   * - F14
     - The header piece is 39 bits and its listed fields fill 33.
     - minor
     - Bits 33 to 38 are written as zeros.
     - specification
   * - F15
     - The state cache's model was run on the first pipeline (extractor piece at stage 7, ten
       entries, header piece written as zeros).
     - minor
     - The model is run again for the revised pipeline, with the end-register path.
     - ``make model``
   * - F16
     - A virus of eight flows in rotation: with the extractor piece at stage 8, each flow's entry
       still waits for its write when its next word arrives, so every word hits and the context
       macros idle.
     - serious
     - A flow's next word in the virus comes at least nine cycles after its previous one; the bench
       rotates 128 flows.
     - ``test=virus`` (port checks over its window; fails if a flow's words come fewer than 9
       cycles apart)

Findings while building the revised front
-----------------------------------------

These were found by reasoning and by placing the revised front's units, after the review above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A word needs a second pass while the next word's tables load into the input register.
       The loop's later pass reads the region table, the line tails and the byte count from the
       input register, so it uses the next word's values.
     - serious
     - The pass register also takes the region table and the tails (specification, Passes after
       a region end). The parser model under tests/unit now has it (run r26): its input register
       loads on enables from registers only, and a later pass reads the pass register. It was
       first built with the byte count and the word in the pass register too, which row I4 then
       took out.
     - the parser unit test (``REVISED=units``) and ``make bench-revised`` on the model; the loop
       harness with the pass register and its select (run r26); no RTL in rtl/ has it yet
   * - I2
     - The revised front's units, synthesized with the rest of the slice, take 28,940 um2 of
       cells with scan flops and 7,959 um2 of macros in the fixed core of 43,801 um2 (84.2%
       against the cap of 60%), and global placement refuses the design (GPL-0301).
     - serious
     - None yet. The word table is registered twice (skid and input register, 7,481 flops), the
       lane stage's word facts take about 3,650 um2 beside stage 5 and stage 6 about 2,665 um2,
       and stages 3 and 4 about 3,266 um2 (runs r19, r20 and r22).
     - run r22; signoff/pending, row front-area
   * - I3
     - The lane stage from the registered pass start alone misses the cycle; its word facts and
       the first piece's end and fork must be formed beside stage 5 and registered.
     - minor
     - The specification's lane stage registers them with the pass start.
     - run r20
   * - I4
     - The revised front kept each word's table twice, in the 4/5 skid and in the input register
       (3,771 and 3,706 flops), and with the pass register of row I1 the word itself three times
       during a later pass (input register, pass register and stage-6 register).
     - serious
     - The input register is the skid: the next word waits in it with its looked-up pieces while
       later passes run, and stage 4 holds. The pass register keeps only the restart outcomes up
       to lane 30, the Content-Length and chunk-size region entries and the tails, and a later
       pass takes the word and its byte count from the stage-6 register, which loads only when a
       pass runs. A fresh review is needed for the waiting word's pieces and entry into the loop
       (the state cache model's skid is now the input register) and for the stage-6 register as
       the word's only copy during later passes.
     - the parser unit test and ``make bench-revised`` on the model (run r26); ``make model`` was
       not run again
   * - I5
     - Measured alone by one synthesis, the revised front takes 18,234 um2 with scan flops against
       a budget of 7,417 um2 (the cap of 60% less the rest of the slice with the serial front).
       After the reductions of rows I1 and I4 and three in stage 2 it takes 16,786 um2, still 2.26
       times the budget.
     - serious
     - None. Run r27f took out the restart outcomes that no pass reads and reached 16,218 um2, 2.19
       times the budget, in the third of three attempts. The table cannot be halved, because the
       outcomes after chunk data must be held twice, and carrying stage 2's searches to the lane
       stage costs more than forming them again. The parts that do not depend on the table (stages 0
       to 3, the loops and the stage-6 outputs) take 8,208 um2, above the budget alone.
     - runs r26 and r27f; signoff/pending, row front-area

Review of the input register as the skid
----------------------------------------

Rows I1 and I4 changed the front's plan, so the change was reviewed by a reviewer who had no
part in it and was given the requirements, the plan, the specification's sections Pipeline,
Parser front and Flow state, and rows I1 to I5. The reviewer worked the cases through the
written plan cycle by cycle and read neither the parser model nor its tests. Run r27f then wrote
a directed case for each row into the parser unit test, checked against the reference model.
The model of run r26 already passed the cases of rows I6 to I9, I11 and I12, and models with the
faults of rows I6 to I11 planted in them fail. Row I10 was fixed in the model by run r27f.
The specification now states every fix. The design itself keeps the serial front, which none of
these rows touches.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I6
     - A (flow 6) needs a second pass and B (flow 9) loads into the input register at edge 6. In
       cycle 6 the later pass of A has only B's flow ID, cache entry and ``tlast`` beside it, so
       A's final header and length pieces go into flow 9's entry, A's later descriptors leave
       with ``tuser`` 9, and a later word of flow 6 starts from the state before A.
     - serious
     - Stage 5 keeps its own flow ID and entry, loaded when a word enters the loop, for the bypass
       compare and the entry write, and the stage-6 register gets a word part (byte count, flow
       ID, entry, ``tlast``) that loads at a first pass.
     - the model of run r26 has the fix, and run r27f tests it: the parser unit test's cases of a
       later pass with another flow's word behind it at once, in two layouts, which a model that
       takes the flow from the input register during a later pass fails; no word tag is compared
       between the registers
   * - I7
     - The same stream with B laid out differently. A later pass's start for the lane stage is
       formed from the table facts (nodes, blocks) in the input register, which hold B's, so
       A's lanes after its region end are coded from B's line ends and its descriptors are
       misplaced while the loop state stays right.
     - serious
     - The stage-6 word part also holds the table facts that the lane stage's facts read, or
       those facts are formed from the stage-6 register's bytes. Row I5's figures must count
       those flops.
     - the model of run r26 has the fix, and run r27f tests it: the same stream with B of another
       flow, of the same flow, and gaps of one and two cycles instead of B, compared lane by lane
       with the reference; a model that forms the facts from the input register fails
   * - I8
     - Flow 4 enters in CDATA_LF with LF, ``1B`` CRLF and 27 data bytes in lanes 5 to 31. The
       pass stops at lane 31 and a later pass selects the outcome after lane 31, which the pass
       register does not keep, so a one-hot select gives the idle state and the next word is
       parsed as a new message. A body that opens and ends at lane 31 of one word fails the same
       way.
     - serious
     - The outcomes after lane 31 are constants (CDATA_CR or MSG, no stop, no tail, no events),
       or a region that ends at the last valid lane ends the pass with no further pass.
     - the model of run r26 has the fix, and run r27f tests it: the row's word, a chunk that opens
       and ends in one word with its end at every lane from 4 to 31 in full and short words, and a
       body whose value is in the counter ending at lane 31; a model that starts another pass after
       a region end at the last lane fails
   * - I9
     - A needs a second pass, no word follows at edge 1, B (flow 6) at edge 2. At edge 7 the
       empty input register loads B while stage 4 holds it, and at edge 8 loads B again, so B is
       parsed twice and its cache entry count is taken down twice.
     - serious
     - One rule from registers: stage 4 holds only for a downstream hold, or while a later pass
       runs with a word already in the input register, and the input register loads exactly
       when stage 4 advances.
     - the model of run r26 has the fix, and run r27f tests it: that stream with bubbles of one and
       two cycles, with and without a hold from stage 6 during the bubble, which a model that loads
       the empty input register while stage 4 holds fails; the unit test has no entry count, and the
       state cache model was not rebuilt with the input register as its skid
   * - I10
     - The pieces are written at the word's last pass, but whether a pass is the last is the
       loop's ``more``, which may reach only the loop's own registers. Deferring the write a
       cycle writes the next flow's state or lands after the next same-flow word's lookup.
     - minor
     - Write the pieces at every pass, so that the last write is the final state.
     - fixed in the model (run r27f, step 2): every pass writes, and the parser unit test and ``make
       bench-revised`` pass with same-flow words right behind words of several passes; the state
       cache model copy was not written; a model that writes at the first pass only fails
   * - I11
     - The look-ahead rule and the state cache's entry count still name the 4/5 skid. Read
       literally, the look-ahead of a word's first pass takes its own bytes as the next word's
       (40 body bytes left, a 32-byte word, then a 4-byte word with ``tlast``: the end is flagged
       at lane 7 of the short word, beyond its bytes).
     - minor
     - Both rules restated with the waiting word in the input register. The reviewer's count
       with that rule is still at most seven other flows, so 11 entries hold.
     - the look-ahead rule restated in the specification (Stage 5 loops) and the row's body case,
       with and without ``tlast``, in the parser unit test (run r27f), which a model whose
       look-ahead takes the word's own bytes fails without ``tlast``; the entry count in the
       specification's Flow state still names the 4/5 skid, and ``make model`` was not run
   * - I12
     - Stage 6 runs a cycle after the pass, when the loop registers may hold the next flow's
       state, but needs the word's final first-line data and pending-line type (flow 3 carries
       ``HTT``, its word is ``P/1.1 200 OK`` with ``tlast`` and no CR, and flow 4 follows at
       once). The registered pass start lists only the carried fields at its start. This row is
       older than rows I1 and I4.
     - minor
     - Register the first-line loop's next value, the pending-line type and the selected
       first-line results with the pass start.
     - the model of run r26 has the fix, and run r27f tests it: that stream with another flow, the
       same flow and a gap of one cycle behind it; stage 6 forms the connection end from the
       registered pass start and reads no loop register
