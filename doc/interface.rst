l7p_slice interface
===================

l7p_slice is one HTTP/1.x parser slice. Payload words enter on a stream input and leave on a
payload output, field descriptors leave on a descriptor output, and a neighbouring block's
512-bit result bus passes through two of the slice's pipeline stages. The datapath and the
pass-through bus run on ``core_clk``. Control and status registers sit on an AHB-Lite slave port
on ``fabric_clk``, and every register that the parser uses lives in the core domain behind a
handshake. This document specifies what is seen at the ports and registers.

In the port tables, the reset column gives the value of an output while the reset of its domain
acts. An output marked "not reset" has no reset value. It is unknown after power-up until it is
first loaded, and during a reset it behaves as its section describes.

Clocks and resets
-----------------

=============== ========= ===================================================================
Port            Direction Description
=============== ========= ===================================================================
core_clk        in        core clock, 943.4 ps (1.06 GHz)
core_rst_n      in        core reset, active low, asynchronous
fabric_clk      in        fabric clock, 2.000 ns (500 MHz), asynchronous to ``core_clk``
fabric_rst_n    in        fabric reset, active low, asynchronous
=============== ========= ===================================================================

Both clocks must run while either reset is asserted. Each reset must be held low for at least
12 cycles of ``fabric_clk`` (24 ns). The resets may be asserted and released in any order and at
any time relative to each other and to either clock.

The minimum length covers the handshake of the register port. For a reset of its own domain,
each side clears its toggle only once it sees the other side's copy of that reset, and only
while its own reset still acts. For a reset of the other domain it clears the toggle at once.
Both toggles must be 0 before either synchronizer that was held in reset samples them again.
Counted with one extra cycle of metastability at every synchronizer, the chains are these:

* A core reset alone. Its copy in the fabric domain is asserted within 3 fabric cycles and
  clears the request toggle at the next fabric edge. The core sees that copy and clears its
  acknowledge toggle within 4 more core cycles, 9.8 ns after the fall. Its own reset acts until
  core edge R+1, at least one core cycle after the pin rises, so the reset must last 8.8 ns.
* A fabric reset alone. Its copy in the core domain is asserted within 3 core cycles and clears
  the acknowledge toggle at the next core edge. The fabric sees that copy and clears its request
  toggle within 4 more fabric cycles, 10.8 ns after the fall. The core's request synchronizer
  first samples again at core edge R+2, at least 2 core cycles after the pin rises, so the reset
  must last 8.9 ns.

Every other register takes its reset value within 4 cycles of its clock, and the AHB response
outputs reach their idle values within 12 ns when no address phase is offered. The 24 ns
minimum leaves 15 ns over the longest chain. Without metastability, simulation of the register
port alone in 24 phases per length passes from 5.0 ns for a core reset and from 6.0 ns for a
fabric reset (run r27h).

Reset timing is given in rising edges of the clock named. For a reset pin and a clock, edge A is
the first rising edge at which the pin is sampled low, and edge R the first at which it is
sampled high again. A reset edge is one at which a register takes its reset value.

============================= ============ ================ =================================
Reset as seen by              Clock        Reset edges      Use
============================= ============ ================ =================================
datapath                      core_clk     A to R+1         asserted at once, released by two
                                                            edges
core registers and handshake  core_clk     A+2 to R+1       CTRL, counters, core handshake
AHB slave                     fabric_clk   A+2 to R+1       core reset seen in the fabric
                                                            domain (``STATUS.CORE_RESET``)
AHB slave                     fabric_clk   A+2 to R+1       fabric reset
core handshake                core_clk     A+2 to R+1       fabric reset seen in the core
                                                            domain
============================= ============ ================ =================================

While ``test_mode`` is 1 the synchronizers are bypassed, and every row above has the reset edges
A to R-1.

A core reset alone does the following:

* ``s_axis_tready``, ``m_axis_data_tvalid`` and ``m_axis_desc_tvalid`` are low from the moment
  ``core_rst_n`` falls. The first word can be accepted at edge R+3 (R+1 in test mode).
* Every word and descriptor inside the slice is discarded, including a beat that was on offer
  at an output and not yet taken. Every flow returns to its idle state.
* CTRL returns to its reset value and every counter to 0.
* A memory BIST run stops, and ``bist_done`` and ``bist_fail`` fall.
* An AHB access to a core-domain register is answered with ERROR (see AHB-Lite port). Other
  registers stay readable, and ``STATUS.CORE_RESET`` reads 1.
* The pass-through bus keeps running (see Pass-through bus).

A fabric reset alone does the following:

* The AHB slave answers every access with ERROR, as described under AHB-Lite port.
* CTRL, the counters, the datapath and the memory BIST are not affected. The parser keeps
  running on its last CTRL value and the counters keep counting.
* A CTRL write or counter clear whose access ends with ERROR because of the reset may or may not
  have taken effect. Software reads the register again after the reset to find out.

AHB-Lite port
-------------

=============== ========= =========== ==========================================================
Port            Direction Reset       Description
=============== ========= =========== ==========================================================
ahb_hsel        in                    slave select
ahb_haddr       in                    byte address, 12 bits
ahb_htrans      in                    transfer type, only bit 1 (NONSEQ or SEQ) is decoded
ahb_hwrite      in                    write
ahb_hsize       in                    transfer size, must be 3'b010
ahb_hburst      in                    burst type, not used (every beat is a single transfer)
ahb_hprot       in                    protection, not used
ahb_hwdata      in                    write data, 32 bits, of which bit 0 is used
ahb_hready      in                    transfer done on the bus, from the interconnect
ahb_hreadyout   out       not reset   slave ready, registered
ahb_hresp       out       not reset   ERROR when high, registered
ahb_hrdata      out       0 (fabric)  read data, 32 bits, registered
=============== ========= =========== ==========================================================

An address phase is taken at a rising edge of ``fabric_clk`` at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Registers in the fabric domain (ID, STATUS,
BIST_FAIL and unmapped addresses) answer with no wait state. Registers in the core domain (CTRL,
the counters and COUNTER_CLEAR) answer after a handshake with the core, with 4 or 5 wait states
in simulation and at most 7 in silicon. A write to the core domain completes only when the core
has taken it, so a write never overtakes another access.

An ERROR response is the usual two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high. An access is answered with ERROR in these cases:

* Its ``ahb_hsize`` is not 3'b010, or ``ahb_haddr[1:0]`` is not 0. Nothing is written.
* It addresses a core-domain register and its address phase falls on a reset edge of the core
  reset as seen by the AHB slave. Nothing is written.
* It addresses a core-domain register, is still waiting for the core, and an edge of ``fabric_clk``
  is a reset edge of the core reset as seen by the AHB slave. The error cycles begin after that
  edge.
* Its address phase falls on a reset edge of the fabric reset as seen by the AHB slave, or it is
  still waiting for the core at such an edge. This includes the two edges after ``fabric_rst_n``
  is sampled high (R and R+1), when the bus master may already be running. The first access
  answered normally is one whose address phase is at edge R+2, or at edge R in test mode.

An access whose address phase falls at edge A or A+1 of a reset is handled normally until one of
the cases above applies to it.

``ahb_hreadyout`` and ``ahb_hresp`` are never cleared by a reset, so an access that meets a
reset still receives both error cycles. During a fabric reset both outputs reach their idle
values (``ahb_hreadyout`` 1, ``ahb_hresp`` 0) after two consecutive reset edges, from A+3 on, at
which no address phase is offered, so the master must keep ``ahb_htrans`` at IDLE or
``ahb_hsel`` low for three edges of the reset to be sure of them. An access waiting for the core
at edge A+2 of a fabric reset, for example, reads ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1 after
A+2, both 1 after A+3 and the idle values after A+4. ``ahb_hrdata`` is cleared to 0 at every
reset edge of the fabric reset.

Registers
---------

All registers are 32 bits wide. Reserved bits read 0 and ignore writes. An address that is not
listed reads 0 with OKAY and ignores writes. The decode uses all 12 address bits, so 0x404 is
unmapped and does not alias 0x004.

======= ============== ====== ============ ====== ===============================================
Address Name           Access Reset        Domain Description
======= ============== ====== ============ ====== ===============================================
0x000   ID             RO     0x4C375001   fabric constant
0x004   CTRL           RW     0x00000001   core   control (below)
0x008   STATUS         RO     0x00000500   fabric status (below), reset value at DESC_SLOTS 5
0x00C   BIST_FAIL      RO     0x00000000   fabric one fail bit per memory macro, 0 while
                                                  ``STATUS.BIST_DONE`` is 0
0x010   WORDS          RO     0x00000000   core   words accepted on ``s_axis_``
0x014   DESCRIPTORS    RO     0x00000000   core   descriptors emitted
0x018   ERRORS         RO     0x00000000   core   descriptors emitted with the error flag
0x01C   MESSAGES       RO     0x00000000   core   descriptors emitted with the message-end flag
0x020   STALLS         RO     0x00000000   core   cycles with ``s_axis_tvalid`` high and
                                                  ``s_axis_tready`` low
0x030   COUNTER_CLEAR  WO     0x00000000   core   writing 1 to bit 0 clears all five counters
======= ============== ====== ============ ====== ===============================================

The core-domain registers for the rules of AHB-Lite port are CTRL, the five counters and
COUNTER_CLEAR. A write to ID, STATUS or BIST_FAIL is ignored and answered OKAY with no wait
state. A write to a counter address, and a write to COUNTER_CLEAR with bit 0 low, still takes
the handshake, changes nothing and is answered OKAY. COUNTER_CLEAR reads 0 through the
handshake. BIST_FAIL is read without a handshake (see Test ports), so it stays readable during
a core reset.

CTRL

=== ======= ===== ===============================================================================
Bit Name    Reset Description
=== ======= ===== ===============================================================================
0   ENABLE  1     when 0, the slice stops accepting input words (``s_axis_tready`` low), and
                  words and descriptors already inside still drain to the outputs
=== ======= ===== ===============================================================================

STATUS

====== ============ =========== ===================================================================
Bits   Name         Reset       Description
====== ============ =========== ===================================================================
0      CORE_RESET   0           1 while the core reset is seen in the fabric domain (reset edges
                                A+2 to R+1)
1      BIST_DONE    0           the memory BIST has finished (``bist_done`` seen in the fabric
                                domain)
2      BIST_FAIL    0           ``bist_fail`` of the finished BIST, 0 while BIST_DONE is 0
11:8   DESC_SLOTS   DESC_SLOTS  descriptor slots per beat, the value of the parameter
====== ============ =========== ===================================================================

Counters
~~~~~~~~

Each counter is 32 bits and wraps. It counts these events at rising edges of ``core_clk``:

=========== ======================================================================================
Counter     Events at an edge
=========== ======================================================================================
WORDS       1 if a word is transferred on ``s_axis_`` (``tvalid`` and ``tready`` high)
DESCRIPTORS the number of descriptor slots in a beat transferred on ``m_axis_desc_``, 0 to
            ``DESC_SLOTS``
ERRORS      the number of those slots whose descriptor carries the error flag
MESSAGES    the number of those slots whose descriptor carries the message-end flag
STALLS      1 if ``s_axis_tvalid`` is high and ``s_axis_tready`` is low, whatever the reason
            (CTRL.ENABLE at 0 and BIST mode included)
=========== ======================================================================================

An event at edge e enters its counter at edge e+2, or at edge e+1 for STALLS, because the event
inputs are registered before the adders. Events at edges up to R+1 of a core reset are not
counted. Software sees this only through the rules below.

A read returns a snapshot that the core takes at one ``core_clk`` edge during the access. It
counts every event at an edge before the address phase, and no event at an edge after the access
completes. A testbench that presents no event from 4 core cycles before the address phase until
the access completes reads the exact count since the last clear or core reset. Each read takes
its own snapshot, so counters read one after another while traffic runs do not describe one
instant.

Requests that meet
~~~~~~~~~~~~~~~~~~

The AHB port takes one access at a time, so two register accesses never meet. These are the
outcomes where an access meets other activity on the same register or resource:

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
CTRL write while a previous one is in flight The second address phase is taken only after the
                                             first has completed, so the writes land in bus
                                             order.
CTRL write while words arrive                ENABLE changes at one core edge c during the
                                             access. ``s_axis_tready`` follows it after edge
                                             c+1, so with ENABLE cleared a word can still be
                                             accepted at edge c+1 and none after it.
Counter read while it counts                 The snapshot rule above.
Counter clear while it counts                The clear acts at one core edge during the access.
                                             Events from that edge on are counted, and events
                                             at earlier edges are lost. Because STALLS takes its
                                             events one edge sooner, its dividing edge is one
                                             later than that of the other four counters.
Counter read after a clear                   Counts only events at edges after the clear's
                                             address phase, and all events at edges after the
                                             clear completed.
Write to a counter address while it counts   The handshake completes with OKAY and the counter
                                             keeps counting.
Counter read or clear during a core reset    ERROR, and the counters are 0 after the reset.
Core reset while a CTRL write or counter     ERROR if the AHB slave sees the reset before the
access is in flight                          acknowledge returns, else OKAY. Either way CTRL
                                             is 1 and the counters are 0 after the reset, and
                                             the core never acts on the request after it.
Fabric reset while a CTRL write or clear is  ERROR if the AHB slave sees the reset before the
in flight                                    acknowledge returns, else OKAY. After an ERROR the
                                             write or clear may or may not have acted, except
                                             that an access whose address phase is at edge A+1
                                             or later is never acted on.
Core and fabric reset together               Each acts as it does alone, whatever their order.
                                             An access ends with ERROR while either reset
                                             applies to it under the rules of AHB-Lite port,
                                             and no handshake state survives either reset.
BIST start during traffic                    Not possible, because ``bist_mode`` may change only
                                             while ``core_rst_n`` is low, which empties the
                                             datapath (see Test ports). No word is accepted
                                             while ``bist_mode`` is 1.
``bist_start`` rising during a BIST run      The run starts again from its first element and
                                             takes its full length from the new start.
``bist_start`` high when a core reset ends   A run starts with ``bist_mode`` at 1, as if
                                             ``bist_start`` had risen (Test ports).
Core reset during a BIST run                 The run stops with ``bist_done`` and ``bist_fail``
                                             low, and ``STATUS.BIST_DONE`` falls.
Fabric reset during a BIST run               The run continues, and ``STATUS.BIST_DONE``
                                             follows ``bist_done`` again after the reset.
Register access during a BIST run            Normal. ``STATUS.BIST_DONE`` and BIST_FAIL follow
                                             ``bist_done`` as Test ports describes.
Pass-through beats during a reset or a BIST  The bus runs as in functional mode.
run
============================================ ===================================================

Pass-through bus
----------------

=============== ========= =========== ==========================================================
Port            Direction Reset       Description
=============== ========= =========== ==========================================================
pt_in_data      in                    result bus data, 512 bits
pt_in_valid     in                    result bus valid
pt_out_data     out       not reset   ``pt_in_data`` two core cycles later, when valid
pt_out_valid    out       not reset   ``pt_in_valid`` two core cycles later
=============== ========= =========== ==========================================================

The bus passes through two ``core_clk`` register stages. ``pt_out_valid`` after edge k+1 equals
``pt_in_valid`` at edge k in every cycle, and when it is high, ``pt_out_data`` equals
``pt_in_data`` at edge k. Neither stage has a reset, so beats pass through unchanged during and
right after a core reset, and a fabric reset has no effect on the bus. After power-up
``pt_out_valid`` is known two cycles after ``pt_in_valid`` is first driven. The neighbouring block
must hold ``pt_in_valid`` low during its own reset.

The data registers of a stage load only in a cycle in which that stage's valid input is high. While
``pt_out_valid`` is low, ``pt_out_data`` holds the data of the last beat that passed.

Test ports
----------

=============== ========= =========== ==========================================================
Port            Direction Reset       Description
=============== ========= =========== ==========================================================
test_mode       in                    1 in scan shift, 0 in functional and BIST modes
scan_en         in                    scan enable, opens every clock gate
scan_in         in                    scan chain inputs, 32 bits, chain i from bit i
scan_out        out       0 in RTL    scan chain outputs, 32 bits, tied low in the RTL and
                                      driven by the chains that the layout stitches
bist_mode       in                    memory BIST mode, static
bist_start      in                    starts the memory BIST, sampled on ``core_clk``
bist_done       out       0 (core)    the memory BIST has finished
bist_fail       out       0 (core)    the memory BIST found an error
=============== ========= =========== ==========================================================

While ``test_mode`` is 1, every synchronized reset follows its reset pin directly, so both resets
are controlled from the pins during scan. The two flops of the datapath reset synchronizer have
an asynchronous set or reset and are not on a scan chain.

``bist_mode`` may change only while ``core_rst_n`` is low. ``bist_start`` is sampled by a single
``core_clk`` register, not a synchronizer, so it must be driven from ``core_clk`` within its
input budget. A run starts when ``bist_mode`` is 1 and an edge e samples ``bist_start`` high
after an edge that sampled it low. The core reset clears that sample, so a ``bist_start`` held
high through the end of a core reset starts a run at edge e = R+2 of the datapath reset. A start
during a run begins it again. ``bist_done`` and ``bist_fail`` are low after edge e+1, and
``bist_done`` is high after edge e+5124, so a run takes exactly 5,125 core cycles counted from
edge e to the first edge at which ``bist_done`` is seen high. ``bist_fail`` rises during the
run at the first mismatch. Both outputs then hold until the next start or core reset.

``STATUS`` and ``BIST_FAIL`` show the result of a run within 4 ``fabric_clk`` cycles after
``bist_done`` rises, and read 0 within 4 cycles after it falls. A core reset clears
``STATUS.BIST_DONE`` and leaves the held fail bits for the next BIST run to replace. Bit i of
``BIST_FAIL`` is the fail flag of macro i in the memory BIST's order: bits 0 and 1 the low and
high halves of context bank 0, bits 2 and 3 those of bank 1, bits 4 to 7 the payload FIFO
quarters 0 to 3, and bits 8 to 12 the descriptor FIFO slots 0 to 4.

Stream input
------------

=============== ========= =========== ===========================================================
Port            Direction Reset       Description
=============== ========= =========== ===========================================================
s_axis_tdata    in                    256 bits, lane i in bits 8i+7:8i
s_axis_tkeep    in                    32 bits, valid lanes 0 to n-1 where n is the count of ones
                                      from bit 0
s_axis_tlast    in                    the word ends the flow's connection
s_axis_tuser    in                    flow ID, 9 bits
s_axis_tvalid   in                    a word is offered
s_axis_tready   out       0 (core)    registered, ANDed with ``core_rst_n``
=============== ========= =========== ===========================================================

A word is accepted at a rising edge of ``core_clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low in these cases:

* while CTRL.ENABLE is 0 or ``bist_mode`` is 1
* from the moment ``core_rst_n`` falls to edge R+2 of the datapath reset
* while the input buffer of stage 0 is full, because the pipeline holds for an event that costs
  a cycle (*l7p_slice specification*, Throughput and latency) or for a nearly full descriptor
  FIFO
* while the payload FIFO has fewer than six free entries for the words already in flight

Apart from the reset gate, ``s_axis_tready`` is a register and follows each condition one edge
late, which the two-entry input buffer absorbs. Bits of ``s_axis_tkeep`` above its first zero
are ignored. How the bytes of a flow are parsed, and what ``tlast`` does to the flow's state, is
specified in *l7p_slice specification*, sections Stream input and Parsing.

Payload output
--------------

=================== ========= =========== =======================================================
Port                Direction Reset       Description
=================== ========= =========== =======================================================
m_axis_data_tdata   out       not reset   the accepted word's bytes, unchanged
m_axis_data_tkeep   out       not reset   n ones from bit 0, n the word's valid lane count
m_axis_data_tlast   out       not reset   the word's ``s_axis_tlast``
m_axis_data_tuser   out       not reset   the word's flow ID
m_axis_data_tvalid  out       0 (core)    registered, ANDed with ``core_rst_n``
m_axis_data_tready  in                    the receiver takes the beat
=================== ========= =========== =======================================================

Every accepted word leaves once, in input order, including words with no valid lane. The payload
FIFO holds 64 words. A beat on offer holds its value until it is taken, unless a core reset
withdraws it. The data outputs (``tdata``, ``tkeep``, ``tlast``, ``tuser``) may load once more at
edge A of a core reset and then hold until the next beat.

Descriptor output
-----------------

=================== ========= =========== =======================================================
Port                Direction Reset       Description
=================== ========= =========== =======================================================
m_axis_desc_tdata   out       not reset   ``DESC_SLOTS`` descriptors of 64 bits, slot k in bits
                                          64k+63:64k
m_axis_desc_tkeep   out       not reset   eight ones for each valid slot, valid slots from slot
                                          0 up
m_axis_desc_tlast   out       not reset   a slot holds a descriptor with MSG_END, ERR or
                                          CONN_END
m_axis_desc_tuser   out       not reset   the flow ID of the word whose descriptors the beat
                                          holds
m_axis_desc_tvalid  out       0 (core)    registered, ANDed with ``core_rst_n``
m_axis_desc_tready  in                    the receiver takes the beat
=================== ========= =========== =======================================================

The descriptor format, the order of descriptors and the rules for splitting them into beats are
in *l7p_slice specification*, section Descriptors. The descriptor FIFO holds 128 beats. A word
entering an idle pipeline has its first descriptor valid after at most 11 edges of
``core_clk`` (section Throughput and latency). A beat on offer holds its value until it is
taken, unless a core reset withdraws it. The data outputs (``tdata``, ``tkeep``, ``tlast``,
``tuser``) may load once more at edge A of a core reset and then hold until the next beat.

Limitations
-----------

These behaviours of the RTL differ from what a user may expect. None of them is a fault under
the rules above.

- A ``bist_start`` that is high when a core reset ends starts a BIST run if ``bist_mode`` is 1,
  without a rising edge at the pin. A tester that leaves ``bist_start`` high from an earlier run
  must take it low before releasing the core reset.
- ``bist_start`` is sampled by one register on ``core_clk``, so an asynchronous source needs a
  synchronizer outside the slice.
- ``bist_mode`` may change only while the core reset is asserted. The RTL does not enforce this,
  and a change outside a reset corrupts the words in the FIFOs.
- ``ahb_hreadyout`` and ``ahb_hresp`` have no reset. After power-up they are unknown until the
  fabric reset has had three edges without an address phase.
- The five counters are read one at a time, each with its own snapshot, and the slice has no
  command that freezes them together.
- STALLS counts the cycles in which the input is refused for CTRL.ENABLE at 0 or for BIST mode,
  as well as those of back pressure.
- The reset gate of the three handshake outputs is timed against the port budgets, and at
  sign-off of run r09 it missed its output budget (see *l7p_slice integration*, Known
  limitations and open items).
