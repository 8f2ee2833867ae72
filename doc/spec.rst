l7p_slice specification
=======================

l7p_slice parses HTTP/1.x messages in reassembled TCP payload for up to 512 flows. It takes one
32-byte word per core cycle from a 256-bit AXI4-Stream input, passes the payload through to a
payload output, and emits up to ``DESC_SLOTS`` 64-bit field descriptors per cycle on a descriptor
output. It also hosts two pipeline stages of a neighbouring block's 512-bit result bus. The core
clock runs at 1.06 GHz (943.4 ps) and the AHB-Lite register port at 500 MHz on the fabric clock.

This document is the specification and the plan. The ports and registers, as seen from outside,
are specified in *l7p_slice interface*; floorplan, power grid, clock tree and constraints are in
*l7p_slice implementation*.

Parameters
----------

============== ======= =====================================================================
Parameter      Value   Meaning
============== ======= =====================================================================
DESC_SLOTS     5       descriptors per descriptor-output beat, one fakeregfile_128x64 macro
                       each (see Fields in one word for why 5)
============== ======= =====================================================================

RTL freeze
----------

The RTL is frozen at the netlist of commit 01d0fde: 112,564 cells after synthesis, 13,094 scan
flops, 14,702 um2 of standard cells with scan and 7,959 um2 of macros. At 52% utilization and
1.3:1 this gives a die of 243.594 x 187.380 um (45,645 um2) with a core of 239.274 x 183.060 um,
51.7% full at the floorplan. The outline is fixed at these figures. A later RTL change needs a
reason from a timing or power report, a review finding or a failing test, and is recorded with
that reason in runs/.

Stream input
------------

A word is one transfer on ``s_axis_``. Its valid bytes are lanes 0 to n-1, where n is the number
of consecutive ones in ``s_axis_tkeep`` counted from bit 0; bits above the first zero are ignored.
Lane 0 is ``tdata[7:0]``. ``s_axis_tuser`` is the flow ID (0 to 511). A flow's byte stream is the
valid bytes of its words in order. ``s_axis_tlast`` ends the flow's connection after the word's
last valid byte; the next word of that flow starts a new connection. A word may have no valid bytes
(tkeep bit 0 low), which is useful to end a connection.

Parsing
-------

Each flow is parsed one byte at a time by the machine below. The hardware processes a whole word
per cycle, but its results are exactly those of this machine, which is what the reference model
implements.

Byte classes
~~~~~~~~~~~~

===== ==============================
Class Bytes
===== ==============================
CR    0x0D
LF    0x0A
COLON 0x3A
WS    0x20, 0x09
SEMI  0x3B
HEX   0-9, A-F, a-f
OTHER every other byte
===== ==============================

Flow variables
~~~~~~~~~~~~~~

========== ====================================================================================
Variable   Meaning
========== ====================================================================================
state      one of the states below; MSG after reset and after every connection end
section    HEADERS or TRAILERS: which kind of line a name/value line is
moff       message offset of the byte being parsed: 0 for a message's first byte, then counting
           up by one per byte, modulo 2\ :sup:`20`
response   the start line's first five bytes are ``HTTP/`` (case-sensitive)
status     the three bytes after the start line's first space, if the line is a status line
cl_seen    a Content-Length header was parsed in this message, with value ``cl``
chunked    a Transfer-Encoding header was parsed in this message
pending    a complete line whose descriptor waits for the next byte (its type, offset, length and
           hash)
count      bytes left in a counted region (a Content-Length body or one chunk's data)
========== ====================================================================================

A message starts at the first byte parsed in state MSG. At that byte moff is 0, and response,
status, cl_seen, cl, chunked and section (HEADERS) are reset.

States and transitions
~~~~~~~~~~~~~~~~~~~~~~

Each row gives the next state for a byte. "Error" means the error rule below; "emit" means a
descriptor is emitted at this byte (Descriptors gives its content).

=========== ====================== =========================================================
State       Byte                   Action and next state
=========== ====================== =========================================================
MSG         CR, LF or WS           error (type REQUEST)
MSG         other                  start line opens at this byte; START
START       CR                     LINE_CR
START       LF                     error
START       other                  START
NAME        COLON                  VALUE
NAME        CR, LF or WS           error
NAME        other                  NAME
VALUE       CR                     LINE_CR
VALUE       LF                     error
VALUE       other                  VALUE (but see Content-Length below)
LINE_CR     LF                     the line is complete and becomes pending; LINE_END
LINE_CR     other                  error
LINE_END    CR                     EMPTY_CR
LINE_END    LF, COLON or WS        error (reported on the pending line)
LINE_END    other                  emit the pending line; a name/value line of ``section``
                                   opens at this byte; NAME
EMPTY_CR    LF                     emit the pending line with the header end or message end
                                   (below)
EMPTY_CR    other                  error (reported on the pending line)
BODY        any                    count - 1; at 0 emit BODY with MSG_END; MSG
UNTIL_CLOSE any                    UNTIL_CLOSE (ends only with the connection)
CSIZE       HEX                    add the digit to the chunk size; CSIZE
CSIZE       SEMI or WS             CEXT if at least one digit was seen, else error
CSIZE       CR                     CSIZE_CR if at least one digit was seen, else error
CSIZE       other                  error
CEXT        CR                     CSIZE_CR
CEXT        LF                     error
CEXT        other                  CEXT
CSIZE_CR    LF                     size above 0: CDATA with count = size; size 0: the chunk
                                   line becomes pending with section TRAILERS; LINE_END
CSIZE_CR    other                  error
CDATA       any                    count - 1; at 0 CDATA_CR
CDATA_CR    CR                     CDATA_LF
CDATA_CR    other                  error
CDATA_LF    LF                     emit CHUNK; the next chunk opens at the next byte; CSIZE
CDATA_LF    other                  error
ERROR       any                    ERROR
=========== ====================== =========================================================

A start line is complete at its LF. Its section is then HEADERS, so the lines after it are
header lines. A line becomes pending at its LF and is emitted at the next byte, because only that
byte tells whether the header block or the message ends with it.

End of the header block. When EMPTY_CR takes an LF in section HEADERS, the pending line is emitted
with HDR_END, and the body is framed by the first rule that applies (Message Body Length in
RFC 9112, section 6.3):

1. A response whose status starts with ``1``, or is ``204`` or ``304``, has no body.
2. If ``chunked``, the body is chunked: CSIZE, and the first chunk opens at the next byte.
3. If ``cl_seen`` and cl is above 0: BODY with count = cl.
4. If ``cl_seen`` and cl is 0, or the message is a request: no body.
5. Otherwise (a response without either header): UNTIL_CLOSE.

With no body the same descriptor also carries MSG_END, and the state is MSG. When EMPTY_CR takes an
LF in section TRAILERS, the pending line (the last trailer, or the zero-size chunk) is emitted with
MSG_END and the state is MSG.

Content-Length and Transfer-Encoding. A header line (section HEADERS) whose name, lower-cased,
equals ``content-length`` sets cl_seen and cl when the line becomes pending. Its value must be
optional white space, 1 to 10 decimal digits and optional white space. A byte that breaks this
pattern is an error at that byte: an eleventh digit, a byte other than a digit or WS, a digit
after white space that followed digits, or a CR with no digit before it. A second Content-Length
header in one message is an error at its colon. A header whose name, lower-cased, equals
``transfer-encoding`` sets chunked, whatever its value. Chunked framing takes precedence over
Content-Length. A chunk size has 1 to 8 hexadecimal digits; a ninth is an error at that digit.

Errors
~~~~~~

At an error byte the flow emits one descriptor with the ERR flag and enters ERROR, which ignores
every byte until the connection ends.

- If a line is pending (states LINE_END and EMPTY_CR), the descriptor is the pending line's own,
  with ERR added and no HDR_END or MSG_END.
- Otherwise the descriptor has the type of the open field (REQUEST or STATUS for a start line,
  HEADER or TRAILER for a name/value line, BODY for a Content-Length body, CHUNK for a chunk
  line, chunk data or the CRLF after chunk data), offset = moff of the error byte, length 0 and
  hash 0. A start line counts as STATUS only once
  its first five bytes ``HTTP/`` have been seen. In state MSG the type is REQUEST and the
  offset is 0.

Connection end
~~~~~~~~~~~~~~

After the last valid byte of a word with ``tlast``, depending on the state:

================ ===========================================================================
State            Action
================ ===========================================================================
MSG, ERROR       nothing
LINE_END         the pending line is emitted with CONN_END
UNTIL_CLOSE      BODY is emitted with MSG_END and CONN_END; its length counts the bytes
                 since the empty line, and may be 0
any other        an error with CONN_END added (the rules above: a pending line of EMPTY_CR
                 carries its own content; an open field gives offset = moff of the byte after
                 the last one, length 0)
================ ===========================================================================

The flow then returns to the idle state (MSG, every variable reset), so a flow ID can be reused
by a new connection.

Descriptors
-----------

A descriptor is 64 bits:

======= ======= ==========================================================================
Bits    Field   Meaning
======= ======= ==========================================================================
63:60   type    1 REQUEST, 2 STATUS, 3 HEADER, 4 TRAILER, 5 BODY, 6 CHUNK
59:56   flags   bit 56 HDR_END, bit 57 MSG_END, bit 58 ERR, bit 59 CONN_END
55:40   hash    CRC-16 of a name or token (below), else 0
39:20   offset  message offset, modulo 2\ :sup:`20`
19:0    length  bytes, saturating at 0xFFFFF
======= ======= ==========================================================================

Content by type, for descriptors without ERR:

=============== ===================================== ==================================== ===================================
Type            offset                                length                               hash
=============== ===================================== ==================================== ===================================
REQUEST, STATUS 0                                     bytes of the line before its CR      bytes before the first 0x20 (the
                                                                                           whole line if it has none)
HEADER, TRAILER moff of the value's first byte that   bytes from there to the last byte    the name
                is not WS (moff of the CR if none)    before the CR that is not WS
BODY            moff of the first body byte (moff of  bytes of the body                    0
                the byte after the empty line)
CHUNK           moff of the first data byte; for the  the chunk size                       0
                zero-size chunk, moff of the chunk
                line's first byte
=============== ===================================== ==================================== ===================================

The hash is the CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
XOR, over the bytes lower-cased (A to Z to a to z). Check values: ``host`` 0x8C92,
``content-length`` 0xF668, ``transfer-encoding`` 0xBA47, ``get`` 0x18AB.

A descriptor is emitted at a byte of the word (or, for a connection end, after the word's last
byte). Descriptors leave in the order of the bytes at which they are emitted, connection end last,
in beats of up to DESC_SLOTS filled from slot 0 up. A beat holds descriptors of one word only.
Beats leave in the order in which their words were accepted. A word with R counted regions ending
in it takes at most R + 1 beats, plus one when it emits more than DESC_SLOTS descriptors. Where the
beats split is otherwise free, so a checker compares the sequence of descriptors of each flow.
``m_axis_desc_tkeep`` has eight ones for each valid slot, from slot 0 up. ``m_axis_desc_tuser`` is
the word's flow ID. ``m_axis_desc_tlast`` is set on a beat that holds a descriptor with MSG_END,
ERR or CONN_END, that is, a beat in which at least one message of the flow ends or stops being
parsed. Descriptors after such a descriptor in the same beat belong to the flow's next message. A
word that emits no descriptor produces no beat.

Fields in one word
~~~~~~~~~~~~~~~~~~

A word emits at most ten descriptors. Consecutive descriptors of a flow are at least four bytes
apart, except these: a Content-Length body of one to three bytes is emitted one to three bytes
after the header end that precedes it, an error comes one or more bytes after the previous
descriptor, and a connection end comes after the last byte. Every line is at least four bytes
apart from the previous descriptor: a header line is at least four bytes (``a:`` and CRLF), a
start line with its CRLF is at least three and is emitted one byte after its LF, and the line
before the empty line is emitted at the empty line's LF. A short body needs a Content-Length
header of at least 18 bytes in its own message, so a word holds at most one short body that is
not paid for by such a header. Over 32 bytes, with the first descriptor at byte 0, this gives at
most eight descriptors four bytes apart up to byte 24 or later, one short body, and one error or
connection end, ten in all. An example: a descriptor at byte 0, six ``a:`` lines, a seventh
``a:`` line followed by the empty line (byte 29), a one-byte body (byte 30) and an LF at byte 31
that starts the next message.

With DESC_SLOTS of 5, no word needs more than two beats, so a word that emits more than five
descriptors costs at most one cycle, which meets the throughput rule of the requirements. With
four slots a word of nine or ten descriptors would cost two cycles, so DESC_SLOTS is at least 5.

Memories
--------

=================== ========== ===================================================================
Macro               Count      Use
=================== ========== ===================================================================
fakeram_256x128     4          flow state, two banks by flow ID bit 0, low and high halves
fakeregfile_64x64   4          payload FIFO, 64 entries of 256 bits, one macro per 64-bit quarter
fakeregfile_128x64  DESC_SLOTS descriptor FIFO, 128 entries, slot k in macro k
=================== ========== ===================================================================

With DESC_SLOTS of 5 the slice has thirteen macros. The requirements plan four slots and twelve
macros and accept three to six slots once trial synthesis is in; five are needed for the
throughput rule (Fields in one word). The fifth macro adds 2.0 mW to the power assumed for IR, a
thirteenth BIST target and a fifth site in the descriptor FIFO's columns.

Payload output
--------------

Every accepted word leaves on ``m_axis_data_`` unchanged: ``tdata``, ``tlast`` and ``tuser`` as
received, and ``tkeep`` with the word's n valid lanes (bits 0 to n-1 set, the rest clear). The
payload is not modified and its order is the input order. Words with no valid byte pass through
too.

Throughput and latency
----------------------

The requirements set the target: with ``m_axis_data_tready`` and ``m_axis_desc_tready`` high, the
slice accepts one word per cycle, less one cycle for each of these events:

- a chunk boundary, which is the end of a chunk's data in the word;
- a same-bank flow switch, which is an accepted word whose flow ID differs from the previous
  accepted word's and has the same bit 0;
- a word that closes more than four fields; a field is counted in the word that emits its
  descriptor.

The design misses this target. It also spends a cycle when a Content-Length body ends inside a
word, as it does at the end of a chunk's data, since both end a counted region (*l7p_slice
design review*, row P5). On 600 back-to-back responses of 43 bytes with five-byte bodies, cut into
32-byte words, it takes 1,383 cycles for 807 words, 0.584 words per cycle, where the target is
one (run r32). Its own events are therefore the end of every counted region, a same-bank flow
switch and a word that emits more than DESC_SLOTS descriptors.

The testbench counts both sets of events itself from the stream it sends. In runs whose output
ready signals stay high it counts the cycles in which ``s_axis_tvalid`` was high and
``s_axis_tready`` low after the first accepted word of a measured stretch, less the number of
events in the stretch (at least 0 per stretch), and sums the stretches. It prints ``FIGURE
lost_cycles N`` for the requirements' events, whose limit is 0, and ``FIGURE design_lost_cycles
N`` for the design's own events, which fails the run when above 0. In run r32 ``lost_cycles`` is
706 in ``test=directed``, 576 of them on the stream above, and ``design_lost_cycles`` is 0 in
every run. In runs with many flows the same-bank switches and dense words allow more cycles than
the stalls take in each stretch, so those runs read 0 and give no figure for mixed traffic.

Latency is measured on a word that enters an idle pipeline (no word in flight, both output
streams empty, both ready signals high) and emits at least one descriptor. If the word is
accepted at rising edge 0, and ``m_axis_desc_tvalid`` is first high with that word's first
descriptor after edge L, the latency is L cycles. ``FIGURE latency_cycles N`` gives the largest L
seen in a run. The planned value is 9, and 10 when the word's first descriptor comes from the
second pass of stage 5 (Parser front, Latency). The limit is 11. A word behind another waits for
it, which the throughput rule counts.

Pipeline
--------

========= =========== =====================================================================
Stage     Name        Work
========= =========== =====================================================================
0         in          two-entry skid buffer behind the registered ``s_axis_tready``; valid
                      lane count, flow ID, switch and bank detection
1         classify    lane classes; payload to the payload FIFO; context allocation and bank
                      read for a flow that is not cached
2         lines       line starts, the next LF of every lane, empty lines, name matches,
                      digit runs and status-line facts at every lane that can start a line
3         blocks      each block resolved for both block kinds, the first-line summaries for
                      every carried value, restart passes (first half)
4         table       blocks chained from the last, the first block from both anchors,
                      restart passes (second half), the parser pieces looked up, the count
                      look-ahead of a word whose counter is read here
5         loop        the control, first-line data and count loops; one more pass for each
                      region end that the look-ahead did not hold
6         lanes       state code and descriptor event of every lane, selected by the
                      registered pass start
7         extract     descriptor events ranked into slots; CRC shift constants of the
                      segment's end
8         assemble    offsets, lengths, CRC-16 finish, extractor piece; descriptor FIFO
                      write, or straight into the output register
9         out         output register
========= =========== =====================================================================

A hold that stage 5 decides in a cycle reaches stages 0 to 4 through a one-entry skid register
between stages 4 and 5, so every clock-gate enable comes from a register. Stage 7 holds for one
more cycle when a pass emits more than DESC_SLOTS descriptors. Stage 8 holds on the descriptor
FIFO's registered almost-full flag. ``s_axis_tready`` is a register and falls early enough that
every word in flight finds room in the payload FIFO.

Parser front
------------

Stages 1 to 6 give, for every lane of a word, the parser state after its byte and the descriptor
event at it, exactly as the machine of Parsing does. Only stage 5 depends on the flow's previous
word. It holds three one-cycle loops on the few values that the flow's next word needs and
selects everything else from tables that stages 1 to 4 compute from the word alone. Stage 6 then
selects the per-lane results by the registered start of the pass. A word takes one pass of stage
5, and one more for most counted regions that end in it (Passes after a region end). The loops,
from their registers through the same-flow bypass, the first-line logic, the fork and both
selects back to the registers, have a budget of 600 ps of the 943.4 ps period at SS with OCV and
uncertainty.

Control value
~~~~~~~~~~~~~

The control value is the parser state together with the two variables that decide a later
transition on their own: the section in the five line states, and ``cl_seen`` in those states of
section HEADERS, because a second Content-Length is an error on any line of a word. It has 26
values, held one-hot in stage 5 and as a 5-bit code in the flow state.

=============================================================== ====== ========================
States                                                          Values Qualified by
=============================================================== ====== ========================
MSG, START, BODY, UNTIL_CLOSE, CSIZE, CEXT, CSIZE_CR, CDATA,    11     nothing
CDATA_CR, CDATA_LF, ERROR
NAME, VALUE, LINE_CR, LINE_END, EMPTY_CR                        10     section HEADERS,
                                                                       ``cl_seen`` 0 or 1
NAME, VALUE, LINE_CR, LINE_END, EMPTY_CR                        5      section TRAILERS
=============================================================== ====== ========================

The LINE_CR of a start line is that of section HEADERS with ``cl_seen`` 0. What sets it apart,
the type of the line that becomes pending, is data.

First-line data
~~~~~~~~~~~~~~~

Only a word's first line, the one open at lane 0, can have started in an earlier word. Its effect
on the control path is formed from the carried fields below and from the word's first-line
summaries. These fields are registered beside the control value.

============== ===== ==========================================================================
Field          Bits  Meaning
============== ===== ==========================================================================
name_code      5     an open header name against ``content-length`` (1 to 14 letters matched)
                     or ``transfer-encoding`` (15 to 31 for 1 to 17 letters), 0 for neither
digit_code     4     the digit pattern of an open Content-Length value or chunk size: leading
                     white space, 1 to 10 digits, trailing white space, a chunk extension, or
                     no counted value
small          8     the value of those digits while it is below 128, else 128
start_code     7     start-line progress: ``HTTP/`` letters matched (0 to 5) or broken, first
                     space seen, and the status matcher's six values
framing        4     response, no-body status, chunked, Content-Length above 0
============== ===== ==========================================================================

Every other flow variable is data and never selects a table entry: moff, the partial CRC, the
pending descriptor and its type, and the full Content-Length value or chunk size, which the
counter holds.

The control value's ``cl_seen`` is set at the colon of a Content-Length line, so a Content-Length
value that continues into a word starts it in VALUE with ``cl_seen`` 1. The small field and the
framing's Content-Length bit keep the message's value once its line has ended, until its body
opens, because no other line of a header block has a counted value.

The first line's verdict is the class of its effect on the control path: the name at its colon
(Content-Length, Transfer-Encoding or neither), a break of the value's digit pattern, a
Content-Length value that ends at its CR as zero or above zero, a chunk size of zero or above zero
at its CR, and the response and no-body bits of a start line at its LF. For every value of each
carried field, stages 2 to 4 compute the field's outcome over the word's first line (the name code
at the first colon for each of the 32 codes, the digit code and break lane at the first CR for
each digit code, the start-line outcome for each start code), and the threshold below which the
small field's value, with the line's digits shifted in, ends a region within the word. Stage 5
selects from these summaries by the carried fields, so a data bit reaches the control path only
through one small select or one compare.

Word tables
~~~~~~~~~~~

Within a pass, until a counted region opens, every LF ends a line, so the lines of a word follow
from its bytes. For every lane, stage 2 finds the next LF and whether an empty line (CR, LF)
starts there. For lane 0 and every lane after an LF it finds the facts of each kind of line that
can start there (header line, trailer line, chunk-size line): its first error lane, its verdict
and its value in BCD or binary. The facts of a start line are found at every lane, because a
message after a body can start at any lane.

Stage 2 keeps only what the later stages read. Two valid chunk-size lines start at least three
lanes apart, so it joins the sizes of each group of three lanes into one value and keeps, for
every lane, the low five bits of its size and whether the size is below 32 or zero, which the
in-word region ends need. Of the name codes and chunk-size digit counts it keeps those of the line
open at the word's end. The lane classes are formed again from the word registers of stages 2
and 3 rather than carried.

Lanes from the word's valid byte count up are outside the word and end every walk. Empty lines
cut the pass into blocks. The first block runs from the anchor to the first empty line. The anchor
is lane 0 when the control value is MSG or LINE_END and the lane after the first LF otherwise. For
EMPTY_CR the first line is the LF at lane 0 (an error if lane 0 holds another byte), the empty
line ends there, and the fork is taken from the carried framing alone. The first block holds
header lines or trailer lines as the control value's section says, a start line first after MSG,
a chunk-size line first after chunk data's CRLF (CDATA_CR, CDATA_LF), and trailer lines after a
chunk-size line of size zero (CSIZE, CEXT, CSIZE_CR). Every later block starts either as a message
or as a chunk-size line.

Stage 3 works on nodes. A node is a message or a chunk-size line that starts after an empty
line, or a message that starts after a body whose value is word data. For each lane, suffix scans
over the line starts up to the next empty line give the facts of a block of header or trailer
lines that would start there: the first error lane, whether a Transfer-Encoding line is among them,
the lane of a Content-Length line and whether there are two. So each node's own outcome follows
from the facts at its start: where the pass stops (a counted region that opens, UNTIL_CLOSE, an
error), or the node that comes next. A Content-Length body whose value is word data and which ends
within the word does not stop the pass. The next node is the message after the body's last lane.
A message of at least 25 bytes lies between two such bodies, so a word has at most two of them in
one pass. Stage 3 also resolves a pass from every lane after a region end (Passes after a region
end) as far as the first node that it reaches. Stage 4 chains the nodes from the last one, so that
each node's outcome is that of the rest of the pass, completes the passes after a region end with
the outcome of the node they reach, and resolves the first block from both anchors and each of
the four kinds (header lines, trailer lines, message, chunk-size line).

The table that stage 5 selects from has, for each anchor and first-block kind, the first block's
own facts and four pass outcomes: the pass when the block reaches no empty line, and the pass
after its empty line for no body (or the next message after trailers), chunked and a
Content-Length body from the block's own digits. It also has the three outcomes after an empty
line's LF at lane 0 and the 64 outcomes of a pass after a region end. A pass outcome has these
fields:

================ ==================================================================================
Field            Meaning
================ ==================================================================================
next control     the control value after the word's last lane, when the pass reaches it
stop             whether the pass stops at a counted region that opens in the word
region           body or chunk data, and the index of its value, less the region's bytes in this
                 word, in the word's region table
in-word end      whether the region ends within the word, and its last lane
tail             the kind of the line open at the word's end, which selects its first-line fields
                 and the type of a line left pending from a small table of the word
================ ==================================================================================

The table's parts and their widths before synthesis removes constant bits:

============================================================= ======== =====
Part                                                          Entries  Bits
============================================================= ======== =====
next value and first error of an open first line, per control 26       156
first-line summaries, per carried name, digit and start code  77       420
first-line digits, rooms and fits                                      205
first-block outcomes, per anchor and first-block kind         16       548
restart outcomes, per lane and restart state                  64       2,112
region values                                                 14       672
line tails                                                    4        36
============================================================= ======== =====

Only the first row is held per control value. The restart outcomes are half the table. Those
after chunk data are held twice and those after a body once (Passes after a region end), so the
table's width is set by them.

The first block's own facts are whether it ends with an empty line of section HEADERS or
TRAILERS, the chunked and Content-Length bits that its lines set before that empty line, whether
it holds a Content-Length line, and whether it holds two.

Framing fork. At the first empty line of section HEADERS the body is framed by the rules of End
of the header block. The flags there are the carried framing, the first line's verdict and the
first block's framing, so the fork (no body, chunked, Content-Length body, until close) is fixed
logic of those three, and the table holds the outcome of each fork. A block after the first one
belongs to a message that starts in the word, so its framing is word data and needs no fork.

Stage 5 loops
~~~~~~~~~~~~~

The loop registers hold the state of the flow whose word is in stage 5. When a word enters stage
5 they take the pieces that stage 4 looked up, unless the word is of the same flow as the last
word through stage 5, in which case they keep that word's final state. So the same-flow bypass is
a select at the registers' inputs, made from registers. The bypass compares the entering word's
flow ID with the flow ID of the word in stage 5, which during a later pass is the stage-6
register's (Passes after a region end).

Every pass writes the header and length pieces of its end state to the flow's cache entry. The
write enable is therefore the pass itself, from registers, and never the loop's decision whether
another pass follows. A later pass overwrites the earlier write. No word starts from an
earlier pass's write: a word of the same flow that is looked up while the passes run either
enters next, by the same-flow bypass, or waits in stage 4 behind a word in the input register
until the last pass has written.

Control loop. The next control value is the outcome selected by the anchor and first-block kind,
which follow from the control value and the verdict, and by the fork. When the word holds no LF
for its first line, it is the first line's own next value, which the summaries give for every
control value.

First-line data loop. When the first line stays open through the word, the next fields are the
summaries' outcomes for the carried fields. Otherwise they are the fields of the selected tail,
and the first line's verdict and framing are folded into the framing field.

Count loop. The counter holds the bytes left in a counted region (in BCD for a body and in binary
for a chunk), the digits of an open Content-Length value or chunk size while its line is open, or
a complete Content-Length value until its body opens. Beside it the look-ahead register holds
whether a region ends in the flow's next word, and at which lane. In a pass the counter either

- decrements by the word's valid bytes, when the word lies in a region that does not end in it;
  the look-ahead compares the counter with the sum of this word's and the next word's valid
  bytes;
- reloads with a region's value less the region's bytes in this word, when a region opens and
  does not end in the word; for a value from the word's own digits, stage 4 gives the difference
  and its low bits, which are compared with the next word's valid bytes; for a value in the
  counter (a Content-Length line of an earlier word, or the first line's digits shifted into the
  carried ones), the counter and its value less one are shifted and joined with the low digits
  that stage 4 computed, and the look-ahead compares the small field's outcome, less the region's
  bytes in this word, with the next word's valid bytes; a value of 128 or more ends in no next
  word;
- takes the digits of the line open at the word's end (the carried digits with the first line's
  digits shifted in, or the word's own digits of a line that starts in the word), or the value of
  a Content-Length line that completed in the word;
- or holds, when none of these applies.

Stage 5 computes a look-ahead only for a word of the same flow that waits in the input register
or is in stage 4 in that cycle, and registers it as valid. The next word's valid bytes are those
of the word in the input register during a later pass, and those of the word in stage 4
otherwise, never the bytes of the word in its own pass. Otherwise the flow's next word gets its
look-ahead in stage 4, from the counter that it reads (from the state cache, or from stage 5's
registers when its flow was the last through stage 5) and its own valid bytes, and the loop
registers take stage 4's value when the word enters. So the region end flag and the holds that it
causes come from registers. A region that opens and ends in the same word is found by a compare of
its value with the lanes after its start, made in stage 4 for the word's own digits and from the
small field for a value in the counter. The pass then stops at the region's last lane. A word
that enters inside a region whose end the look-ahead holds has a first pass of that region
alone, which stops at the registered lane without reading the table.

The pass start is registered for stage 6 with the chosen outcome, the verdict, the fork, the
carried fields and the pass's first and last lanes.

Passes after a region end
~~~~~~~~~~~~~~~~~~~~~~~~~

A region that ends before the word's last valid lane ends its pass, and the next pass starts at
the following lane from a fixed state: MSG after a body and CDATA_CR after chunk data. This holds
for a region end that the look-ahead gives as well, so a first pass never starts after a region
end, and only later passes read restart outcomes. A region that ends at the word's last valid lane
ends the word's last pass, and the outcomes after lane 31 are constants (CDATA_CR or MSG, no stop,
no tail, no events). A Content-Length body whose value is word data and which ends within the
word does not end a pass (Word tables). Every other region end costs one cycle, which the
requirements grant at the end of a chunk's data; at the end of a Content-Length body it is a lost
cycle (Throughput and latency; *l7p_slice design review*, row P5).

Stages 3 and 4 resolve a pass from every lane for both fixed states. A later pass opens a region
only from the word's digits, and a body of word data either ends within the word, where it is
chained, or does not end in it. So a later pass ends only chunk data, and only a first pass ends a
body before the word's last lane: at the look-ahead's lane, or at the end of a body whose value is
in the counter. Neither lane waits for the pass's choice of outcome, so the first pass selects the
outcome of the message after that body from the input register beside the loops, and the pass
register keeps that outcome alone. A later pass is then a select of the outcomes after chunk data
by a one-hot register of lane, or of that one message outcome.

Stage 5 has two registers for a word's tables. The input register takes the next word's tables,
with the pieces that stage 4 looked up for it, exactly when stage 4 advances. The pass register
takes, when a word's first pass runs, what its later passes read: the outcomes after chunk data
that ends at lanes 0 to 30, the one message outcome, the region entries of the word's
Content-Length value and of the chunk-size lines, and the line tails. Whether a later pass
follows, and after which chunk, is known only at the end of the first pass, while the next word
leaves stage 4 at that edge, so both registers must hold the outcomes after chunk data.

The stage-6 register holds the pass start and the word part that later passes read: the word,
its byte count, its flow ID and ``tlast``. Its word part loads at a first pass from the input
register and is kept through the word's later passes. A later pass takes its word, flow ID and
``tlast`` from there, so its cache write and its segment carry the word's own flow even while the
next word, of any flow, waits in the input register. The lane stage's word facts for a later pass
are formed from the stage-6 register's bytes, never from the input register's table facts.

Stage 4 holds for a hold from downstream, and while a later pass runs with a word already in the
input register. The waiting word enters the loop registers at the last pass of the word ahead,
and the same-flow bypass and the look-ahead treat it as the next word. The stall into stage 4 and
the enable of every table register come from registers, and the loop's ``more`` reaches only the
loop's own registers.

Lane stage
~~~~~~~~~~

Stage 6 gives every lane of the pass its state code and event. Within a line, a lane's state
follows from its place against the line's colon, CR and LF and from the line's kind, so stage 6
finds these from the word's registered bytes and classes with prefix logic, as stage 2 does, rather
than carrying per-lane codes through stages 3 to 5. The registered pass start gives each piece of
the pass (the first line, the first block, each node, a counted region, the lanes after an error
or an absorbing state) with its first lane and kind, so each lane selects its code from the kind
of the piece that holds it. The control value, first-line data and pass lanes alone do not leave
enough of the cycle for that, so the word's line and block facts and the end and framing fork of
the pass's first piece are formed beside stage 5 from the loop's registers and registered with
the pass start. A pending line is emitted at the next line's first byte or at the
empty line's LF, with the flags that the piece's framing gives. Errors and the first line's
events come from the first-line summaries selected by the carried fields. After the last pass of
a word with ``tlast``, stage 6 adds the connection-end descriptor from the state and the open
field's type after the word's last lane, which it forms from the registered pass start. The pass
start carries the first-line results that the type needs (for each lane, whether an open start
line is a status line by its start code and the word's bytes, and the pending line's type), so
stage 6 never reads the loop registers, which by then may hold the next word's flow. It counts
the events of the pass for stage 7's slot ranking.

Latency
~~~~~~~

The first descriptor of a word that enters an idle pipeline is valid after edge 9, or after edge
10 when it comes from the second pass of stage 5. Two words have the longest latency. One enters
in state CSIZE as ``1`` CRLF ``x`` CRLF, so its chunk opens and ends in the word. The other
enters in chunk data with one byte left, then CRLF, ``0``, CRLF and the empty line, so its first
pass is the region alone:

======= ============================================================
Edge    The word after this edge
======= ============================================================
0 to 4  stages 0 to 4
5       stage 5, first pass, stops at the chunk's last lane (no event)
6       stage 5, second pass from CDATA_CR, emits CHUNK
7       stage 6
8       stage 7
9       stage 8
10      output register, ``m_axis_desc_tvalid`` high
======= ============================================================

No pass after the second can be the first to emit. A first pass that ends a body emits BODY
itself, and a pass from CDATA_CR emits CHUNK at its LF, or the word ends before that LF and
emits nothing.

Size
~~~~

The fixed outline's core is 43,801 um2, and the floorplan caps the cells with scan flops and the
macros at 60% of it, 26,281 um2. The macros take 7,958.7 um2, which leaves 18,322 um2 for cells.
With the serial front the slice's cells take 15,912 um2 (run r21). The serial front synthesized
alone by the unit flow of tests/harness (``sh tests/harness/run_front_area.sh`` with
``SERIAL=1``) takes 5,007 um2, so the rest of the slice takes about 10,905 um2 and the parser front
may take 7,417 um2 by that measure. The same script measures the revised front and charges its
flops and logic to the registers that they feed.

The parts that every form of this section needs, whatever the width of its table, already exceed
that budget. On the front of run r26, measured in run r27f, they are:

=========================================================== ========
Part                                                        um2
=========================================================== ========
stage 0 skid buffer                                         220.0
word registers of stages 1 to 4                             469.7
stage 2 line facts and their register                       1,872.2
stage 3 first-line summaries and their register             726.8
stage 3 blocks and the node register                        1,062.6
stage 5 loops, with the logic they share with the writes    1,320.5
stage 6 lane outputs                                        2,536.6
total                                                       8,208.4
=========================================================== ========

The input register, the pass register and the lane register with the logic that feeds them add
8,341.6 um2 to these. In the form of this section they take 8,091.2 um2, and the front takes
16,218 um2 (run r27f), 2.19 times its budget. The outcomes after chunk data must be held twice,
because the next word leaves stage 4 at the edge at which the first pass decides whether a later
pass follows. A form without later passes would have to select a restart outcome by a lane that
the loop computes in the same cycle, which the loop's budget does not allow. So the front does
not fit at any table width, and the design keeps the serial front.

Flow state
----------

Each flow has a 256-bit state, split into pieces owned by the stages that update them. With the
revised front, the header piece (bits 0 to 38) holds the control value as a 5-bit code in bits 0
to 4 and the first-line data other than the small value in bits 5 to 23, because the small value
follows from the counter. Bits 24 to 38 are written as zeros. The length piece (bits 39 to 111)
holds the counter in bits 39 to 78 and the type of a pending line in bits 79 to 81. Both are
looked up in stage 4 and written at the word's last pass in stage 5. The serial front that the
design still has keeps its whole parser state in the length piece and writes the header piece as
zeros. The extractor piece (bits 112 to 255: message offset, open field and pending descriptor,
partial CRC) belongs to stage 8. All zeros is the idle state.

The states live in two banks chosen by the flow ID's bit 0, each bank two ``fakeram_256x128``
macros (low and high 128 bits) addressed by ``flow_id[8:1]``. Flows in flight are held in a
11-entry associative state cache beside the banks. A word's flow is looked up when the word leaves
stage 1: a hit counts the word into its entry; a miss takes a free entry and reads the bank in that
cycle, and the entry takes the read data one cycle later on its own enable, whatever the pipeline
does. A 512-bit flow-valid vector, cleared by core reset and set by each write-back, makes a flow
that was never written read as idle. Each stage reads its piece from the entry when the word enters
it, or from its own register when the word ahead of it through that stage was the same flow, and
writes its piece back to the entry when the word leaves. An entry whose flow has no word in stages
2 to 8 waits for write-back. In every cycle the oldest waiting entry of each bank is written to the
bank and then freed, unless the bank is being read or the word in stage 1 belongs to that entry, in
which case the bank skips its write for the cycle. A flow's bit in the flow-valid vector is set
from a register that holds the write-back choice, so it appears two cycles after the choice, and a
miss in between compares its flow with that register. Setting the bit before the write is safe
because the entry stays valid until its write. A flow is never in two entries and never both in an
entry and stale in a bank with a read pending, so each word receives the state that its flow's
previous word produced. Stage 1 holds only when a miss finds no free entry, which needs a run of
same-bank switches.

Eleven entries cover every flow in flight. A miss takes an entry only in a cycle in which stage 1
advances, and stage 1 advances only while the stage 4/5 skid is empty, so at most seven other
flows then have words in stages 2 to 8. Without a same-bank switch, consecutive reads fall in
opposite banks, so an entry that loses its bank to a read is written in the next cycle and at
most two entries wait for a bank at once. A skipped write can keep one more entry waiting for
a cycle. With the entry that the miss takes, that is 7 + 2 + 1 + 1 = 11, so a full cache needs
a same-bank switch, which the throughput rule already counts.

Memory BIST overwrites the context macros. ``bist_mode`` changes only while core reset is
asserted, and that reset also clears the flow-valid vector, so no flow reads BIST data as its
state.

In the power virus every word switches flow, the banks alternate, and each flow's next word
comes at least nine cycles after its previous one (the bench rotates 128 flows), so every switch
misses the cache. With eight flows in rotation a flow's entry would still be waiting for its
write when its next word arrives, and every word would hit. So each cycle one bank is read and
the other is written, and all four context macros are busy in every cycle.

State cache model
~~~~~~~~~~~~~~~~~

The ordering rules of the state cache are checked by a Murphi model (``make model``, run with
Rumur outside CI). The model advances the cache and the stages that read and write it one core
clock edge at a time: stage 1 lookup and allocation, the bank read and the fill one cycle later,
the stage-4 lookup of the parser pieces and the count look-ahead, the skid in front of stage 5,
stage 5 passes and its end register, the lane stage, the stage-7 second beat, the stage-8
extractor piece with its bypass, retirement, the oldest-first write-back that a bank read or the
word in stage 1 makes skip a cycle, and the flow-valid bit set from the registered write-back
choice. Stages 1 to 8 have the depth of the design. The environment chooses in every cycle
whether a word is offered and of which flow, whether stage 5 takes another pass, whether stage 7
sends a second beat and whether the descriptor FIFO is almost full, which holds stage 8.

Each word of one flow carries the version of the state that it must receive. At its first pass
the model asserts that the header and length pieces that stage 5 starts from are that version,
whether they come from the end register (the previous word through stage 5 was the same flow)
or from the stage-4 lookup. It asserts the same of the count look-ahead. Stage 5 uses its own
look-ahead only for a word that enters as its flow's previous word finishes, and any other word
uses the one that stage 4 formed, from the end register when the flow's previous word has left
stage 5 and no word has entered since, else from the cache entry. At stage 8 the model asserts
that the extractor piece, from the bypass or the entry, is the segment's version. It also
asserts that a flow is never in two entries, that every lookup and write finds its entry, that
entry counts neither overflow nor underflow, and that stage 1 advances within 16 cycles in which
nothing outside the cache holds. Rumur's deadlock check, which fails on a state that no rule
can leave, is left on.

The model has three flows (two in bank 0, one in bank 1) and two entries, the smallest sizes at
which a miss finds the cache full and a read meets a write-back in one bank. The lane stage only
lengthens the time for which an entry is held, so it needs no larger size. Versions are counted
modulo 2, so a piece one version stale is found and one two versions stale is not. Only flow 0
carries versions, and the flow-valid bits of the other flows are not kept. The contents of the
pieces, connection ends, core reset and BIST, stage 0 with its skid buffer (a word is offered
straight to stage 1) and the payload are left out, as are the other nine entries of the design.

The run of ``make model`` explored 5,807,201 states (35,641,416 rules fired) in 101 s on six
threads without an error, so the model needs no cut. Two copies made by the same target must
fail, and do. The copy without the stage-8 bypass reads a stale extractor piece. In the other
copy stage 5 uses its own look-ahead for every word whose flow was the last through it. It fails
after ten edges, when flow 0 sends two words one cycle apart, and the second word takes a
look-ahead that stage 5 formed when no word followed the first.

Further copies were run once by hand. Copies without the header piece's write at stage 5,
without the fill's compare with the registered write-back choice, without the skipped write for
the word in stage 1, or with stage 5 always starting from the stage-4 lookup each fail. A copy in
which stage 4 always takes the count from the cache entry passes with the same number of states,
because stage 5 writes the parser pieces to the entry at the edge at which it loads its end
register. The end register's path at stage 4 is therefore not needed for ordering. Hold bounds of
six and eight cycles fail and bounds of nine and ten pass, so at these sizes stage 1 holds for
at most eight cycles in a row. No counterexample was found in the design, so no test was added
from the model.

Limitations
-----------

- The RTL still resolves stage 5 with the first pass's serial chain of 32 byte steps, with
  stages 2 and 3 as delays, and its lane stage passes the per-lane results of that chain on
  unchanged. It misses the core clock by about 11 ns (runs r05 to r09). The parser front above
  replaces it, and three earlier parallel forms, which kept per-lane results or a 392-value
  control condition in stage 5, are recorded in run r06.
- A response to a HEAD request, or a 2xx response to a CONNECT request, cannot be recognised from
  its own flow, so it is framed by its headers.
- Any Transfer-Encoding header makes the body chunked, whatever the codings it lists.
- Content-Length values of more than ten digits and chunk sizes of more than eight digits are
  errors, leading zeros included.
- Leading empty lines before a start line are errors.
- Offsets wrap at 2\ :sup:`20` and lengths saturate at 0xFFFFF.
