Interface
=========

The block ``ceq`` has two clock domains. The core runs on ``clk`` and takes the
received-element stream, returns the equalized stream and holds the control
registers and the user table. The AXI4-Lite slave runs on ``s_axil_aclk``,
which the SoC divides from ``clk`` by two with rising edges aligned, so the
two domains are synchronous. Each domain has its own active-low reset. The
arithmetic behind the output values is defined in the Caserta-CEQ
specification, in the sections on the estimation units, the weight engine and
the equalizer. This document covers what is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1,105.92 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block. At least 32 ``clk`` cycles long.
   * - ``s_axil_aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned.
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low. At least 16 ``s_axil_aclk`` cycles long.
   * - ``s_axis_re_tdata``
     - in
     - 128
     - One subcarrier of four antennas. Antenna *a* at [32a+31:32a], with I at
       [32a+15:32a] and Q at [32a+31:32a+16], two's complement.
   * - ``s_axis_re_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``s_axis_re_tready``
     - out
     - 1
     - Beat accepted when high together with ``tvalid``.
   * - ``s_axis_re_tlast``
     - in
     - 1
     - Last beat of every symbol of a chunk.
   * - ``s_axis_re_tuser``
     - in
     - 1
     - First beat of a slot.
   * - ``m_axis_eq_tdata``
     - out
     - 64
     - Equalized resource element: [15:0] I, [31:16] Q, [47:32] gain,
       [63:48] tag (see below).
   * - ``m_axis_eq_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``m_axis_eq_tready``
     - in
     - 1
     - Beat taken when high together with ``tvalid``.
   * - ``m_axis_eq_tlast``
     - out
     - 1
     - Last beat of each data symbol of a chunk.
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - Byte address. Bits [1:0] are ignored.
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - Write data and strobes. A write with ``wstrb`` other than ``4'hf`` is
       answered SLVERR and has no effect, at every address.
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - Read address handshake.
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data and response, OKAY (0) or SLVERR (2).
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Opens every root clock gate. Held at 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable of the stitched chains. Held at 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain ends. ``scan_out`` is 0 in the RTL, before the chains are
       stitched.

Every AXI4-Lite input is sampled into a register at the pins and every
AXI4-Lite output comes from a register. The handshake outputs (``awready``,
``wready``, ``arready``, ``bvalid``, ``rvalid``) are additionally forced low
while the slave's reset is active.

Received-element stream
-----------------------

A slot of *P* scheduled-or-not PRBs (1 to 1,092) is sent as N = ceil(P/10)
chunks. Chunk *c* has 10 PRBs except the last, which has P - 10(N - 1). A chunk
of *p* PRBs has 12p subcarriers in each symbol. The stream order is D(0),
D(1), X(0), D(2), X(1) and so on to D(N-1), X(N-2), X(N-1), or D(0), X(0) for
N = 1. D(c) is the chunk's DMRS symbol A (slot symbol 2) followed by symbol B
(slot symbol 11). X(c) is its 12 data symbols (slot symbols 0, 1, 3 to 10, 12
and 13, data index *s* = 0 to 11). Every symbol is sent in ascending subcarrier
order. ``tlast`` marks the last beat of every symbol and ``tuser`` the first
beat of D(0).

The block counts beats itself and trusts only its own count. Deviations are
recorded in the ERR register and have no other effect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - ``tlast`` missing where the count expects it, or present elsewhere
     - ERR.tlast set. The beat is used at its counted position.
   * - ``tuser`` on a beat that is not a slot's first
     - ERR.tuser set. The beat is used at its counted position.
   * - Beat with ``tuser`` = 0 while no slot runs at the input
     - Accepted and discarded. ERR.orphan set.
   * - Beat with ``tuser`` = 1 while no slot runs at the input
     - Held (``tready`` low) until a slot is pending in SLOT. The pending slot
       is then started and the beat accepted at most 8 ``clk`` cycles after
       the SLOT write's address handshake, or 1 cycle after one of the two
       input entries frees where both still hold beats of the previous slot,
       whichever is later.

The block passes DMRS beats on at most one every fourth cycle, so once its
two input entries are full, D(c) is accepted at that pace. ``s_axis_re_tready``
is also low while D(c) waits for its bank (the chunk two
before it is still being sent at the output), while X(c) waits for the
chunk's weights, while the equalizer's lanes are full, and while the core is
in reset. A slot's beats after its first belong to it, 168 P beats in all,
whatever ``tuser`` and ``tlast`` show.

Equalized stream
----------------

For each chunk the block sends one beat for every resource element of X(c),
in input order, with ``tlast`` on the last beat of each symbol. The fields
are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - I, signed 16 bits.
   * - [31:16]
     - Q, signed 16 bits.
   * - [47:32]
     - Gain s / (b + s), unsigned Q0.16.
   * - [53:48]
     - User index, 0 when unassigned.
   * - [57:54]
     - Data symbol index *s*, 0 to 11.
   * - [58]
     - Unassigned. The subcarrier belongs to no scheduled user.
   * - [63:59]
     - Chunk index within the slot, modulo 32.

A subcarrier of an unscheduled PRB is sent with I, Q, gain and user 0 and the
unassigned bit set. The output can be stalled indefinitely with
``m_axis_eq_tready``. The block keeps the clocks of the equalizer running until
the last beat of a slot has been taken, so every beat is sent exactly once.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. ID and AXSTAT belong to the AXI4-Lite slave and
answer while the core is in reset. All other addresses belong to the core.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 16 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4345_5101
     - Block identifier.
   * - 0x004
     - AXSTAT
     - RO
     - 0
     - [0] core in reset, as sampled by the slave.
   * - 0x010
     - SLOT
     - WO
     - reads 0
     - [10:0] PRBs *P*, [22:16] users *U*. A write arms one slot. It is
       answered SLVERR and ignored if a slot is already pending, if P = 0 or
       P > 1,092, or if U > 64.
   * - 0x014
     - STATUS
     - RO
     - 0x9
     - [0] ``user_free``: the user table may be accessed. [1]
       ``slot_active``: a started slot has beats still to be sent at the
       output. [2] ``slot_pending``: a slot is armed and not yet started.
       [3] ``idle``: no slot pending or active and every unit idle.
       ``slot_active`` falls 1 ``clk`` cycle after the slot's last output
       beat is taken. ``user_free`` rises at most 24 cycles after the slot's
       last DMRS beat is accepted, later only where the sequence generator
       waits for a user record, which only an unsorted or overlapping table
       causes. ``idle`` rises 2 cycles after the last output beat is taken
       or an orphan is accepted, and a core reset sets it.
   * - 0x018
     - ERR
     - RW1C
     - 0
     - [0] ``tlast``, [1] ``tuser``, [2] ``orphan``. Sticky, cleared by
       writing 1. A bit is set at most 8 ``clk`` cycles after the beat that
       causes it is accepted. A beat that waits in the two input entries
       for its unit (an X beat ahead of its chunk's weights, a D beat ahead
       of a free bank or of a user record) sets it in the cycle after it is
       passed on, before the second beat behind it can be accepted.
   * - 0x01C
     - LOAD
     - RW
     - 0x000100
     - [23:0] diagonal loading floor of the covariance unit.
   * - 0x020
     - CHUNKS
     - RO
     - 0
     - [15:0] chunks whose last output beat has been taken, wrapping. It
       counts 1 ``clk`` cycle after that beat is taken.
   * - 0x024
     - SLOTS
     - RO
     - 0
     - [15:0] slots whose last output beat has been taken, wrapping. It
       counts 1 ``clk`` cycle after that beat is taken.
   * - 0x800 to 0xBFC
     - USER
     - RW
     - kept
     - User *u* (0 to 63), word *w* (0, 1), half *h* (0 low, 1 high) at
       0x800 + 16u + 8w + 4h. Word layouts are given in the specification,
       section User table.

Any other address reads 0 and ignores full-strobe writes with OKAY.
Full-strobe writes to read-only registers are ignored with OKAY.

A 64-bit user word is written as two 32-bit halves. A low-half write goes to
a single staging register shared by all words. A high-half write stores
{high half, staging register} into the addressed word. Reads of either half
return the stored word, and the staging register is never visible. The
staging register is cleared by the core reset.

A slot is armed by writing SLOT after the user table has been loaded. The
table is in use from the accepted SLOT write until the last DMRS beat of that
slot has entered the block, and STATUS.user_free is 0 for that time. For a
slot of N chunks this leaves X(N-2) and X(N-1), more than 5,000 cycles, to load
the next slot's table and write SLOT again. One slot can be pending while
another runs. The pending slot starts when its first beat arrives after every
beat of the running slot has been accepted.

The slave handles one access at a time. A write is taken once both its
address and its data are valid. When a read and a write are both offered,
they are taken in turn: the kind not taken last goes first, and the write
after a reset of the slave. For an access to the core registers or the user
table, ``bvalid`` or ``rvalid`` rises at the latest at the fourth
``s_axil_aclk`` edge after the address handshake, or at the fifth where a
core reset turns the answer into SLVERR.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - SLOT write while a slot is pending
     - SLVERR. The pending slot is unchanged.
   * - SLOT write in the cycle in which the pending slot starts
     - Judged on the state before the start: SLVERR. The write can be
       repeated once STATUS.slot_pending is 0.
   * - SLOT write while a slot runs and none is pending
     - OKAY. The new slot is pending and starts after the running slot's
       last input beat.
   * - USER read or write while the table is in use
     - SLVERR, with read data 0. Neither the table nor the staging register
       changes.
   * - Low halves of two words, then a high half
     - The second low half replaces the first. The high-half write stores
       its own high half with the last low half written, whichever word that
       was written for.
   * - High half without a preceding low half since reset
     - Stores the high half with the staging value (0 after a core reset).
   * - LOAD write during a slot
     - Takes effect from a PRB that is not specified. A bench changes LOAD
       only while STATUS.idle is 1.
   * - ERR clear in the cycle of a new framing error of the same kind
     - The bit stays set.
   * - CHUNKS or SLOTS read in the cycle of an increment
     - Either value may be returned.
   * - ID or AXSTAT access while the core is in reset
     - Served normally.

Each memory has a single port and a fixed priority among its requesters. A
refused request is repeated by its unit in a later cycle, so the priority
decides only the order and never the data. A read returns the last word
written before the read was granted.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Memory
     - Requesters, highest priority first
     - Meeting in operation
   * - EST_A
     - denoiser write, Doppler read, weight-engine read
     - The weight engine reads one bank while the denoiser writes the other,
       and it waits. The denoiser never writes EST_A while the Doppler unit
       reads it (symbol B).
   * - EST_B
     - denoiser write, weight-engine read
     - As for EST_A.
   * - WGT
     - equalizer read, weight-engine write
     - The weight engine writes the next chunk's bank while the equalizer
       reads the current one, and its write waits.
   * - GAIN
     - equalizer read, weight-engine write
     - As for WGT.
   * - COV
     - covariance unit, inversion engine, weight-engine read
     - All three meet in steady state. Only the covariance unit is never
       delayed.
   * - USER
     - AXI4-Lite access, sequence-generator read
     - An AXI4-Lite access is only made while the table is not in use, so
       the two meet only on a read that the sequence generator makes ahead
       after the slot's last DMRS beat. That read is repeated.

Each memory holding chunk data is split into two banks by chunk parity. A
chunk is admitted into a bank only after the output has taken the last beat
of the chunk that last used it, so a stalled output cannot let estimates,
weights, gains or phasors be overwritten while they are still read.

Resets
------

Each reset enters a synchronizer of its own domain, two flip-flops with an
asynchronous clear followed by two plain flip-flops. Its output is asserted
at the second rising edge of its clock after the reset input falls, and
released at the fourth rising edge after the input rises. In the rest of this
section, "the core reset" is that output in the ``clk`` domain and "the slave
reset" the one in the ``s_axil_aclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Effect
     - Core reset (``rst_n``)
     - Slave reset (``s_axil_aresetn``)
   * - Minimum length
     - 32 ``clk`` cycles
     - 16 ``s_axil_aclk`` cycles
   * - Stream ports
     - ``s_axis_re_tready`` and ``m_axis_eq_tvalid`` are low from the first
       cycle of the core reset, so no beat passes at the third or any later
       ``clk`` edge after ``rst_n`` falls until the reset ends.
     - Unaffected.
   * - AXI4-Lite handshakes
     - ID and AXSTAT are served. Core-space accesses are not accepted (see
       below).
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
       low from the first cycle of the slave reset, so no handshake happens
       at the third or any later ``s_axil_aclk`` edge after
       ``s_axil_aresetn`` falls until the reset ends.
   * - State
     - Every register returns to its reset value. A pending or running slot
       is dropped, with its beats in flight. The user table keeps its
       contents.
     - The access in progress is dropped without a response. A core-space
       write that had already reached the core may or may not take effect.
   * - Afterwards
     - The input waits for a slot's first beat (``tuser`` = 1). Other beats
       are orphans.
     - The core has run on unchanged, with its registers, table and slots.

The slave samples the core reset at every ``s_axil_aclk`` rising edge and
shows it in AXSTAT[0]. Counting ``s_axil_aclk`` rising edges from the fall of
``rst_n``, the core reset is seen at the second edge. No core-space address
handshake completes at the fourth or any later edge until the reset has
ended. A core-space access whose address handshake completes at the third
edge or earlier, and whose answer has not reached the slave by the second
edge, is answered SLVERR. A read answered so returns 0, and a user-table
write answered so may or may not have been stored. After ``rst_n`` rises, a
waiting core-space access is accepted within 5 ``s_axil_aclk`` cycles.

When both resets are asserted together, each domain behaves as described for
its own reset. The slave's request to the core is a level handshake that is
raised only while the core's answer is low, so an answer left over from
before a reset of either side is never taken for a new access.

The core reset also holds every root clock gate open until four cycles after
it ends, so that every gated flip-flop takes its synchronous reset. The
32-cycle minimum is derived in the specification, section Clocking and
resets.
