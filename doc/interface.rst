==========================
Sarawak-ACKAGG interface
==========================

Sarawak-ACKAGG takes acknowledgment records on 16 ingress links, merges them
per source-destination pair and sends cumulative acknowledgments on 16 egress
links. It also passes a 577-bit flit bus from west to east in two cycles, and
it is set up and read through an AXI4-Lite slave. This document gives what is
seen at the ports and registers. The rules inside the banks that decide when an
acknowledgment is sent are in the Sarawak-ACKAGG specification, section Pair
rules.

All widths below are for ``NUM_BANKS`` = 8, where the pair field is 10 bits.
Above 8 banks the pair field widens as the specification states in section
Capacity, and every width that contains it grows with it.

Ports
=====

``clk`` runs at 941 ps and ``axi_clk`` at 1,882 ps, divided by two from the
same root with rising edges on every other rising edge of ``clk``. Every budget
below is the external delay, counted from the mean clock arrival at the block's
port registers, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 11 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 941 ps, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - 470 ps input delay, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     - 
     - south
     - 1,882 ps, 10 ns in shift mode, in phase with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay, active low, synchronous
   * - ``in_valid``
     - in
     - 16
     - ``clk``
     - west
     - 520 ps input delay
   * - ``in_ready``
     - out
     - 16
     - ``clk``
     - west
     - 520 ps output delay
   * - ``in_record``
     - in
     - 672
     - ``clk``
     - west
     - 520 ps input delay
   * - ``out_valid``
     - out
     - 16
     - ``clk``
     - east
     - 470 ps output delay
   * - ``out_ready``
     - in
     - 16
     - ``clk``
     - east
     - 470 ps input delay
   * - ``out_ack``
     - out
     - 544
     - ``clk``
     - east
     - 470 ps output delay
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 380 ps input delay
   * - ``pt_in_flit``
     - in
     - 576
     - ``clk``
     - west
     - 380 ps input delay
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 380 ps output delay
   * - ``pt_out_flit``
     - out
     - 576
     - ``clk``
     - east
     - 380 ps output delay
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - south
     - 940 ps input delay, ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - south
     - 940 ps input delay, ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 940 ps input delay
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - south
     - 940 ps output delay
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - shift mode only, held low in the functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south
     - shift mode only, one bit per chain
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south
     - shift mode only, no meaning in the functional mode

The pins add up to 1,281 on the west edge, 1,153 on the east edge and 133 on
the south edge, all on M4 or M6.

Link formats
============

Link i of ``in_record`` is bits [42i+41 : 42i], and link i of ``out_ack`` is
bits [34i+33 : 34i].

.. list-table:: Ingress record
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [41:32]
     - pair
     - pair index, 0 to 1,023
   * - [31:8]
     - seq
     - base sequence
   * - [7:0]
     - mask
     - bit k set acknowledges sequence (seq + k) mod 2^24

.. list-table:: Egress acknowledgment
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [33:24]
     - pair
     - pair index
   * - [23:0]
     - seq
     - cumulative sequence, the first sequence of the pair not yet received

An acknowledgment with seq = s tells the upstream that every sequence before s
(mod 2^24, within the window of the pair) has arrived. It says nothing about s
itself. A record with mask 0 is accepted and counted and merges nothing, but it
is an op like any other and can send an acknowledgment that was pending.

Handshakes
==========

Ingress links
-------------

A record is taken at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` of its link are both high. The block reads ``in_record`` only at
such an edge and places no other rule on the sender, which may change or
withdraw a record that has not been taken. ``in_ready`` comes from a register
and does not depend on ``in_valid`` in the same cycle. It is low while the core
is in reset, while STATUS.READY or CTRL.ENABLE is 0, and while the link's queue
has no room. In the workload of the specification's verification plan it stays
high on every link that carries records.

Egress links
------------

An acknowledgment is taken at a rising edge of ``clk`` at which ``out_valid``
and ``out_ready`` of its link are both high. Once ``out_valid`` is high it
stays high and ``out_ack`` stays unchanged until the acknowledgment is taken.
The only exception is ``rst_n``, which can withdraw an acknowledgment that was
offered and not taken. ``out_valid`` comes from a register and does not depend
on ``out_ready`` in the same cycle.

Pass-through
------------

The pass-through has no handshake and no reset. ``pt_out_valid`` in cycle
t + 2 equals ``pt_in_valid`` in cycle t, and ``pt_out_flit`` equals
``pt_in_flit`` of cycle t when that valid was set, whatever either reset does.
While ``pt_out_valid`` is low,
``pt_out_flit`` holds the last flit that had its valid bit set and carries no
meaning. ``pt_out_valid`` is known from the third cycle after the clock starts,
when ``pt_in_valid`` has been known for two cycles.

AXI4-Lite slave
---------------

The slave may take the write address and the write data at different edges.
While a write response waits, it takes one more write address and write data.
A write takes effect at the later of the edges at which its address and its
data are taken, or at the edge at which the earlier write's response is taken
if that comes later. Each write has its own response, and the responses come
in the order in which the writes were taken.

The slave handles one read at a time, and ``s_axi_arready`` stays low while
read data waits to be taken. A read returns the register as it is at the edge
at which its address is taken. Every response is OKAY (``s_axi_bresp`` and
``s_axi_rresp`` are 0), for mapped and unmapped addresses alike.

The slave decodes address bits [11:2] and ignores bits [1:0] and the
protection bits. A write changes only the bytes whose strobe is set, so a
write to CTRL or CMD with strobe 0 clear changes nothing. Unmapped reads
return 0, unmapped writes change nothing, and reserved bits read 0.

Behaviour at the ports
======================

Every record taken at an ingress link is counted, then merged with the records
of the same cycle that have equal pair and equal base, and then applied to its
pair's state in the bank. Acknowledgments leave on the link that the pair was
opened with (its port). The rules that decide whether an op makes its pair due
and whether the acknowledgment can be sent at once are in the specification,
sections Pair rules and Flow control.

With no contention and ``out_ready`` high, the acknowledgment that a record
releases is taken 12 cycles after the record, and the requirement's limit is
13. Contention is any of the following:

- two ops for one bank in one cycle, that is two records that do not merge,
  or a record and a pair command,
- a record for the pair that its bank granted in the cycle before (section
  Same row at each pipeline distance),
- two acknowledgments for one egress link in one cycle,
- a seventh acknowledgment of one bank for one link within seven cycles
  (section Egress back-pressure and the per-link cap).

For one pair, acknowledgments leave in the order in which the bank emitted
them, and between two OPEN commands their sequences never decrease (mod 2^24).
The same cumulative sequence can be sent twice, for example when a record with
a bit beyond the window meets a pair whose cum_seq has not moved.
Acknowledgments of different pairs on one link may come in any order.

Register map
============

Registers are 32 bits wide at 12-bit byte addresses. The settings and the
command registers are cleared by ``axi_rst_n`` only. The counters are cleared
by ``rst_n`` only, count up by one per event and wrap at 2^32. A counter shows
an event within eight ``clk`` cycles of the edge that takes the record, or of
the op's M2 edge for the counters of the banks (CNT_DUPLICATES, CNT_BEYOND and
CNT_ACKS). A command that CNT_DROPPED counts shows within eight ``clk`` cycles
of the edge at which its CMD write takes effect.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 52

   * - Address
     - Name
     - Access
     - Cleared by
   * - 0x000
     - CTRL
     - rw
     - ``rst_n``
   * - 0x004
     - STATUS
     - ro
     - live
   * - 0x008
     - THRESHOLD
     - rw
     - ``axi_rst_n``
   * - 0x00C
     - AGE_LIMIT
     - rw
     - ``axi_rst_n``
   * - 0x010
     - AGE_SHIFT
     - rw
     - ``axi_rst_n``
   * - 0x020
     - CMD
     - wo
     - 
   * - 0x024
     - CMD_PAIR
     - rw
     - ``axi_rst_n``
   * - 0x028
     - CMD_SEQ
     - rw
     - ``axi_rst_n``
   * - 0x02C
     - CMD_PORT
     - rw
     - ``axi_rst_n``
   * - 0x030 to 0x03C
     - RESULT_STATE_LO, RESULT_STATE_HI, RESULT_WINDOW_LO, RESULT_WINDOW_HI
     - ro
     - ``axi_rst_n``
   * - 0x040 to 0x054
     - CNT_RECORDS, CNT_MERGES, CNT_DUPLICATES, CNT_BEYOND, CNT_ACKS,
       CNT_DROPPED
     - ro
     - ``rst_n``

.. list-table:: CTRL (0x000)
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ENABLE
     - rw
     - 0
     - Writing 1 sets the core-side enable, which is taken only while the
       core is ready. Writing 0 clears it. A read returns the core-side enable.

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - READY
     - ro
     - 0
     - the core is out of reset and its init walk is done
   * - [1]
     - CMD_BUSY
     - ro
     - 0
     - a pair command is running on the AXI side or in the core
   * - [2]
     - CMD_ABORTED
     - ro
     - 0
     - the last command that completed was aborted, cleared by ``axi_rst_n``
   * - [3]
     - ENABLED
     - ro
     - 0
     - the core-side enable, as in CTRL.ENABLE

.. list-table:: THRESHOLD (0x008)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - THRESHOLD
     - rw
     - 1
     - advance of cum_seq past last_fwd that makes a pair due, a write of 0
       stores 1

.. list-table:: AGE_LIMIT (0x00C)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [9:0]
     - AGE_LIMIT
     - rw
     - 64
     - age in ticks at which a pending pair expires, a write of 0 stores 1

.. list-table:: AGE_SHIFT (0x010)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [2:0]
     - AGE_SHIFT
     - rw
     - 0
     - one age tick is 2^(4 + AGE_SHIFT) ``clk`` cycles

.. list-table:: CMD (0x020)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [1:0]
     - KIND
     - wo
     - 
     - 1 starts OPEN, 2 starts READ, 0 and 3 are ignored. Reads return 0.

.. list-table:: Command operands
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - CMD_PAIR
     - [9:0]
     - rw
     - 0
     - pair index
   * - CMD_SEQ
     - [23:0]
     - rw
     - 0
     - start sequence of OPEN
   * - CMD_PORT
     - [3:0]
     - rw
     - 0
     - egress link of OPEN

.. list-table:: Results of READ
   :header-rows: 1
   :widths: 22 16 10 52

   * - Register
     - Bits
     - Reset
     - Contents
   * - RESULT_STATE_LO
     - [31:0]
     - 0
     - state word [31:0], that is last_fwd[7:0] and cum_seq[23:0]
   * - RESULT_STATE_HI
     - [31:0]
     - 0
     - state word [63:32], that is port, fwd_pending, age_stamp and
       last_fwd[23:8]
   * - RESULT_WINDOW_LO
     - [31:0]
     - 0
     - window bits 31 to 0, bit (s mod 64) for sequence s
   * - RESULT_WINDOW_HI
     - [31:0]
     - 0
     - window bits 63 to 32

The layout of the state word is in the specification, section Memories.

.. list-table:: Counters
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Address
     - Counts
   * - CNT_RECORDS
     - 0x040
     - records taken at the ingress links, merged and dropped ones included
   * - CNT_MERGES
     - 0x044
     - records merged into the record of a lower-numbered link
   * - CNT_DUPLICATES
     - 0x048
     - record ops in the banks with at least one duplicate bit
   * - CNT_BEYOND
     - 0x04C
     - record ops in the banks with at least one bit beyond the window
   * - CNT_ACKS
     - 0x050
     - acknowledgments emitted by the banks
   * - CNT_DROPPED
     - 0x054
     - records and commands for pairs beyond capacity (always 0 at 8 banks)

A new setting reaches the banks within four ``clk`` cycles after its write
takes effect, and ops in the banks at that moment may use either value.

Pair commands
=============

Software opens a pair by writing CMD_PAIR, CMD_SEQ and CMD_PORT, then CMD with
KIND = 1, and waits for STATUS.CMD_BUSY to fall. A READ is started in the same
way with KIND = 2, and its result is in the RESULT registers once CMD_BUSY is
0. The command uses the operands as they are when the CMD write takes effect,
so later writes to them affect only the next command. The effect of OPEN and
READ on the pair is in the specification, section Pair commands.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - CMD write with KIND 1 or 2
     - Outcome
   * - core ready, no command busy, pair within capacity
     - CMD_BUSY is high from the write until the command completes, then
       CMD_ABORTED = 0, and a READ fills the RESULT registers
   * - core not ready (``rst_n`` or init walk)
     - completes at once, CMD_BUSY stays 0, CMD_ABORTED = 1, RESULT unchanged
   * - core ready, pair beyond capacity
     - completes as aborted once the core has taken it, within the bound
       below (CMD_ABORTED = 1), RESULT unchanged, CNT_DROPPED counts it
   * - CMD_BUSY already 1
     - ignored, nothing changes
   * - ``rst_n`` while the command runs
     - the command ends as aborted and RESULT is unchanged
   * - ``axi_rst_n`` while the command runs
     - the AXI side is reset, CMD_BUSY reads 1 until the core has finished
       the command, CMD_ABORTED stays 0, and the result is dropped

While the core stays ready, CMD_BUSY falls no later than 24 ``axi_clk`` cycles
after the CMD write takes effect, because the command slot is one of the 17
requesters that each bank serves round-robin. Pair commands run whether
CTRL.ENABLE is set or not, so pairs can be opened before traffic is enabled.

Where requests meet
===================

Same pair on several links in one cycle
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - equal pair and equal base on n links
     - One op with the OR of the masks goes through the lowest-numbered
       link's queue. CNT_RECORDS counts n and CNT_MERGES counts n − 1. The
       ports then see what one record with the ORed mask on that link would
       give.
   * - equal pair, different bases
     - Each base is a separate op (equal bases among them still merge). The
       bank takes them at least two cycles apart in grant order, and the order
       is free.
   * - pair beyond capacity
     - Each record is counted in CNT_RECORDS and CNT_DROPPED, takes part in
       no merge and releases nothing.

The order of unequal bases changes the result only when one order finds a bit
beyond the window or a duplicate where the other merges it. For example, with
cum_seq = 0, {seq 0, mask 0xFF} and {seq 64, mask 0x01} in this order give
cum_seq = 8 and merge 64. In the other order, 64 is beyond the window and
releases an acknowledgment of 0 at once, and the bit is not kept. A testbench
that does not model the arbiters' pointers must accept either outcome.

Same row at each pipeline distance
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Distance
     - Outcome
   * - 1
     - cannot happen: the arbiter does not grant one pair to its bank in
       consecutive cycles, and the sweep rules keep sweeps apart from other
       ops
   * - 2 to 4
     - the younger op sees the older op's result through forwarding
   * - 5 or more
     - the younger op reads the older op's write from the macros

At every distance the ports see the ops of one pair applied one at a time in
grant order. A record for the pair that the arbiter granted in the previous
cycle waits one cycle, and its latency grows by that cycle.

Sweeps against records
----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - sweep in the bank input register, op for the same row arrives next
     - the sweep is cancelled with no write and no acknowledgment, and the
       pointer moves past the row, whose op tests the expiry in its place
   * - op for a row in the bank input register, sweep pointer at that row,
       idle slot
     - the sweep reads the next row, and the pointer moves past it
   * - sweep and op of one row two or more cycles apart, either order
     - each sees the other's result

No acknowledgment sent by a sweep carries a sequence older than one already
sent for its pair, and a sweep never undoes a record's update. Sweeps start
only after the init walk.

Pair commands against records
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - OPEN while records of the pair are queued or in the bank
     - Ops apply in grant order, which is free. Records granted before the
       OPEN are overwritten, and records granted after it apply to the new
       state. Acknowledgments emitted before the OPEN still leave on the old
       port.
   * - READ while records of the pair are queued or in the bank
     - returns the state after every op granted before it and no op granted
       after it
   * - records taken after software has seen CMD_BUSY = 0
     - apply after the command
   * - records taken before the CMD write
     - may apply before or after the command

Egress back-pressure and the per-link cap
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``out_ready`` low on link L
     - ``out_valid`` and ``out_ack`` of L hold. Link L keeps up to three
       acknowledgments, each east buffer at most six for L, and the banks
       stop emitting for L once L holds two. L is also hot from then until
       seven cycles after it is released, so the buffers send their entries
       for other links first. The other links keep running, and
       ``in_ready`` is not affected. While up to four links are held, no
       acknowledgment for another link is deferred, and the other links keep
       the 13-cycle latency, except for records taken from 10 cycles before
       a release to about 15 cycles after it, which took up to 21 cycles
       (run H9). Acknowledgments on the released links may be late or
       deferred for records taken up to about 50 cycles after the release
       (specification, section Overloaded link).
   * - link L asked for more than one acknowledgment a cycle, ``out_ready``
       high
     - L carries one acknowledgment a cycle, at least 0.8 a cycle on average
       at full load. L becomes hot in the cycle after three east buffers
       offer it at once and stays hot for seven cycles after each later lost
       offer for it. While L is hot each bank keeps one entry for L, up to
       three when the others are for pairs already deferred, never spends
       its last credit on L and keeps at most five entries for all hot links
       together, and each buffer sends its entries for other links ahead of
       those for L. The other links keep the 13-cycle latency when each bank
       sends at most six of any seven acknowledgments to them. With two or
       more links asked for more than one acknowledgment a cycle at once
       this is not kept. The other links' acknowledgments may then take up
       to about 22 cycles (run H11), and beside a burst to a further link,
       or at twelve banks, a few may be deferred (integration notes, Open
       items).
   * - two banks sending one link more than it carries
     - L does not become hot, and each bank keeps up to six entries for it,
       as for a free link
   * - acknowledgment due for a held link, or for a hot link at its cap
     - kept as fwd_pending in the pair's state and sent at the pair's next
       record, or at a sweep of its row, once the bank is under the cap for
       the link, with the latest cum_seq
   * - one bank sending only to one free link
     - at most six acknowledgments in any seven cycles, the rest kept as
       fwd_pending
   * - several buffers offering entries for one link in one cycle
     - round-robin among the buffers, one a cycle, from the buffer after
       the last one granted. Entries of one buffer for one link leave in
       their order.

When a stopped link resumes, every pair whose acknowledgment was held sends
its latest cum_seq at its next record, or at the next sweep of its row once
its bank has idle slots. An acknowledgment held back this way is replaced by
a later one and never lost. At full load there are no sweeps, so a pair that
receives no further record keeps its acknowledgment pending until the load
drops or the pair's next record arrives.

These outcomes are those of release 1.3. In release 1.2 an overloaded link
starves the other links (integration notes, section Overloaded egress link).

Two AXI requests on one register
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - read address taken at or before the edge at which a write to the same
       register takes effect
     - the read returns the old value
   * - read address taken after that edge
     - the read returns the new value, except for CTRL.ENABLE and
       STATUS.ENABLED below
   * - two writes to one register
     - applied in the order taken, the later value stays
   * - CMD written twice
     - the second write is ignored while CMD_BUSY is 1
   * - read of CTRL or STATUS after a write of CTRL.ENABLE
     - returns the new enable from the fourth ``axi_clk`` cycle after the write
       at the latest, and may return the old one before

A STATUS read follows the same rule after a CMD write that starts a command,
so CMD_BUSY reads 1 for a read whose address is taken after the edge at which
the CMD write takes effect, until the command completes.

Resets
======

Each reset is sampled at the rising edges of its own clock. The first cycle
after a reset is the cycle that follows the first edge at which the reset is
sampled high. ``rst_n`` reaches the units through a pipelined reset tree, so
the core enters reset up to four ``clk`` edges after ``rst_n`` is first sampled
low and leaves it up to four edges after ``rst_n`` is first sampled high.
``axi_rst_n`` acts on the AXI slave at the first edge at which it is sampled
low. A handshake at an edge where the logic behind the port is in reset is not
a transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Records in the queues and the banks and acknowledgments in the return
       path are discarded. Credits, counters, the age counter and the
       core-side enable are cleared, and the banks then run the init walk,
       which leaves every pair at zero. ``in_ready`` and ``out_valid`` are low
       and stay low until STATUS.READY is 1 and software has set CTRL.ENABLE.
       A pair command that is running ends as aborted. The AXI slave keeps
       answering, the settings and RESULT registers keep their values, and the
       pass-through is not affected.
   * - ``axi_rst_n`` alone
     - The AXI slave, the settings, the command operands, RESULT and
       CMD_ABORTED return to their reset values, and the core goes on with the
       reset settings (threshold 1, age limit 64, AGE_SHIFT 0) from up to four
       ``clk`` cycles later. Every AXI ready and valid output is low from the
       first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low until it
       is released. The core keeps its enable, its counters and its
       traffic. A command already in the core completes and its result is
       dropped.
   * - both together
     - Both effects above. Software finds STATUS.READY = 0 after the resets,
       and commands and enables are refused until the init walk is done.

STATUS.READY rises no later than 140 ``clk`` cycles after the first cycle after
``rst_n``. Once the core is ready, ``in_ready`` of a link with room rises no
later than eight ``clk`` cycles after the edge at which a CTRL.ENABLE write of 1
takes effect, and falls no later than eight ``clk`` cycles after the edge at
which a write of 0 takes effect.

Each reset must be held for at least its minimum length. ``rst_n`` must be low
for at least 16 ``clk`` cycles and ``axi_rst_n`` for at least 2 ``axi_clk``
cycles. The ``clk`` reset tree is three registers deep, and the longest chain of
stages whose only reset is the first valid bit is 15 (west 3, the two stations
2, the bank pipeline with its macro write 8, the east 2), so 16 cycles clear
every pipeline. The ``axi_clk`` tree is two registers deep, and the slave also
gates its handshakes with the raw pin, so no transfer is taken at an edge where
the pin is low but the registered reset has not arrived yet.

First cycle after each reset
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - After ``rst_n``
     - After ``axi_rst_n``
   * - ``in_ready``
     - low (core in reset or init walk, enable clear)
     - as before the reset
   * - ``out_valid``
     - low
     - as before the reset, acknowledgments keep flowing
   * - ``pt_out_valid``, ``pt_out_flit``
     - as in section Pass-through
     - as in section Pass-through
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - as before the reset, the slave keeps answering
     - may be low for up to two ``axi_clk`` cycles, then a request is taken
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - as before the reset
     - low
   * - AXI access in that cycle
     - STATUS reads READY = 0, a CMD write completes as aborted, a CTRL.ENABLE
       write of 1 is ignored
     - answered with OKAY from the reset values (THRESHOLD 1, AGE_LIMIT 64)

After both resets together each column applies to its own reset.
