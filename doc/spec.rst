==============================
Sarawak-ACKAGG specification
==============================

Sarawak-ACKAGG is one slice of the end-to-end acknowledgment aggregator of a
64-port scale-up switch. The switch sprays the packets of each
source-destination pair over several ports, so the acknowledgments of one pair
come back out of order and on different ports. The chip has four slices, one
for each 16-port quadrant. A slice takes acknowledgment records from the 16
ports of its quadrant, keeps the state of 1,024 pairs, merges the records of
each pair into one cumulative acknowledgment and sends it upstream on one of 16
egress links.

A record names a pair, a base sequence and an 8-bit mask, and mask bit k
acknowledges sequence base + k. For each pair the block keeps the first
sequence not yet received (cum_seq) and a 64-bit window of sequences received
beyond it. When cum_seq has moved far enough past the last value sent upstream,
or when the pair has waited too long, the block sends the pair's new cum_seq to
the pair's upstream link. A cumulative acknowledgment covers every earlier one,
so an acknowledgment that cannot be sent at once may wait in the pair's state
and go out later with a newer sequence.

The block also carries the ingress buffer's 577-bit flit bus (576 data bits and
a valid bit) from its west neighbour to its east neighbour in exactly two
cycles. The pass-through has no logic of its own beyond two register stations.

The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps) at the SS corner.
The top module is ``ackagg`` and its size parameter is ``NUM_BANKS``, which is
8 unless the first synthesis count moves it within 7 to 12.

Interfaces
==========

The table summarizes the ports. The Sarawak-ACKAGG interface document lists
every port with its budget and gives the link formats, the handshakes, the
register map and the outcome of every case where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 12

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Ingress links
     - ``in_valid``, ``in_ready``, ``in_record``
     - 16 + 16 + 672
     - west
   * - Pass-through in
     - ``pt_in_valid``, ``pt_in_flit``
     - 1 + 576
     - west
   * - Egress links
     - ``out_valid``, ``out_ready``, ``out_ack``
     - 16 + 16 + 544
     - east
   * - Pass-through out
     - ``pt_out_valid``, ``pt_out_flit``
     - 1 + 576
     - east
   * - AXI4-Lite slave
     - ``s_axi_*``
     - 112
     - south
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 4
     - south
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 1 + 8 + 8
     - south

Units
=====

The units are listed in the order of the data, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Count
     - Job
   * - Arrival registers
     - 16
     - one record register per link at the west pins
   * - Coalescer
     - 1
     - merges the arrivals of one cycle that have equal pair and equal base
   * - Ingress queues
     - 16
     - four entries each, compacting, oldest at position 0, registered
       ``in_ready``
   * - Bank arbiters
     - ``NUM_BANKS``
     - round-robin over 16 links and the command slot, any queue position,
       select register at E2
   * - Command slot
     - 1
     - holds one pair command from the control unit until its bank grants it
   * - Crossbar stations
     - ``NUM_BANKS``
     - one register station halfway along each ingress bus
   * - Banks
     - ``NUM_BANKS``
     - two macros, read, merge, advance, write back, emit, sweep, credits
   * - Return stations
     - ``NUM_BANKS``
     - one register station halfway along each return bus, and one for the
       credits of each bank
   * - East buffers
     - ``NUM_BANKS``
     - twelve slots each in arrival order, two offers a cycle from the
       oldest entries of their links, credited back to their bank
   * - Pass-over
     - ``NUM_BANKS``
     - masks the space of hot links at each east buffer while it holds
       entries for two other links, and registers its lost offers
   * - Link arbiters
     - 16
     - round-robin over the east buffers that offer an entry for the link,
       with either of their two offers
   * - Hot marks
     - 16
     - an eight-cycle counter per link, loaded by lost offers and a full skid
   * - Egress links
     - 16
     - output register, two-entry skid, space and stop bits
   * - Pass-through stations
     - 2
     - 577-bit register stations A and B
   * - Control
     - 1
     - AXI4-Lite slave and registers on ``axi_clk``, command, counters, age
       counter, reset tree and init sequencing on ``clk``

Pipeline
========

A record goes through the block in the following order. Edges are counted from
E0, the rising edge of ``clk`` at which the record is accepted (``in_valid``
and ``in_ready`` both high).

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Place
     - Step
   * - E0
     - west
     - record taken into its link's arrival register
   * - E1
     - west
     - coalesce, merged record written into its link's queue
   * - E2
     - west
     - bank arbitration, select from any queue position, select register
   * - E3
     - halfway
     - crossbar station
   * - E4
     - bank
     - bank input register, both macros capture the row address
   * - E5
     - bank
     - read data register beside the macros
   * - E6
     - bank
     - merge (M1) with forwarding, M1 register
   * - E7
     - bank
     - advance and emit decision (M2), M2 result register (write-back
       register)
   * - E8
     - bank
     - ack register, both macros write
   * - E9
     - halfway
     - return station
   * - E10
     - east
     - east buffer of the bank's bus
   * - E11
     - east
     - link arbitration into the egress output register
   * - E12
     - east
     - acknowledgment accepted with ``out_ready`` high

Latency is counted from the edge at which the record is accepted to the edge at
which its acknowledgment is accepted, so a record that makes its pair due with
no contention takes 12 cycles against the required 13. The one cycle of margin
belongs to no unit, and a unit that needs another stage must give one up
elsewhere. Each stage above is there for a reason:

- E0 and E11 are port registers, which the 520 ps and 470 ps port budgets
  require.
- E1 coalesces the arrivals rather than the queue heads, so the compare does
  not wait for the pops of E2 and each link can carry a record every cycle.
- E3 and E9 split buses of up to 190 µm so that each segment has a full cycle.
- E4 and E5 are the macro's own read cycle.
- E6 and E7 are the merge and advance loop, whose budget is derived in the
  section Budgets.
- E8 drives the return bus from a register and gives the macros their write
  cycle.
- E10 holds the entry until its link has room, and E11 is where the links
  are chosen.

The bank pipeline and the ingress crossbar never stall. Records of one pair
that arrive on several links in one cycle with equal base are merged at E1 by
ORing their masks into the record of the lowest-numbered link, and the other
arrivals take no queue entry. Records of one pair with different bases stay
separate and reach the bank at least two cycles apart (section Flow control),
which counts as bank contention. Merging unequal bases would need a mask wider
than eight bits into every bank, and the equal-base case is the one that
spraying produces, since one eight-sequence block is sent over several ports.

Memories
========

Each bank has two ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits,
``rclk`` and ``wclk`` both on ``clk``) behind the wrapper
``ackagg_sram_128x64``. The state macro holds one state word per pair, and the
window macro holds the pair's 64 pending bits, bit (s mod 64) for sequence s.
The project's behavioural model of the macro registers read data on ``rclk``
when the read is enabled, holds it otherwise, writes on ``wclk`` and returns X
for a read of the row written on the same edge. The Liberty view is typical
only (218 ps clock to output, 50 ps setup and hold), so sign-off derates the
macro by 10% and every figure that depends on it is an estimate.

.. list-table:: State word
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - port
     - egress link of the pair's upstream
   * - [59]
     - fwd_pending
     - an acknowledgment was due and could not be sent
   * - [58:48]
     - age_stamp
     - age counter value when the pair last became pending (11 bits)
   * - [47:24]
     - last_fwd
     - cumulative sequence last sent upstream
   * - [23:0]
     - cum_seq
     - first sequence not yet received

The bit of the window for cum_seq is always clear. After ``rst_n`` every bank
writes zero to all 128 rows of both macros, one row a cycle (the init walk, 128
cycles). A zero state word is a pair at sequence 0 with nothing pending and
port 0, so every pair must be opened by a pair command before its traffic is
enabled.

Pair p lives in bank p mod ``NUM_BANKS`` at row p div ``NUM_BANKS``, which are
the low three and high seven bits of the pair index at 8 banks. One bank row is
exactly one pair, so "same row in one bank" and "same pair" mean the same.

Pair rules
==========

Distance and merge
------------------

Every set mask bit k of a record is classified by its distance from cum_seq, d
= (seq + k − cum_seq) mod 2^24.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Distance
     - Effect of the bit
   * - d < 64
     - merges by setting window bit (seq + k) mod 64
   * - 64 ≤ d < 2^23
     - beyond the window, makes the record's acknowledgment due at once
   * - d ≥ 2^23
     - duplicate (already received), dropped

For example, with cum_seq = 100 the record {seq 157, mask 0x01} acknowledges
only 157, which lies at distance 57 and merges, while {seq 160, mask 0x11}
merges 160 and finds 164 beyond the window. After cum_seq has wrapped to 10, a
late {seq 0xFFFFFE, mask 0xFF} has distances 2^24 − 12 up to 2^24 − 5 for its
bits 0 to 7, so all eight bits are duplicates and none is set as sequences 62
and 63.

A bit beyond the window is not stored. The egress word has no room for a mask,
and a cumulative sequence past a hole would acknowledge packets that never
arrived, so the record is forwarded as an immediate acknowledgment of the
pair's current cum_seq, whatever the threshold. Its in-window bits still merge.

Advance
-------

M2 counts the run of set window bits that starts at bit cum_seq mod 64, clears
those bits and adds the count to cum_seq (mod 2^24). The search starts at bit
cum_seq mod 64 directly, with no separate rotate.

Due and emit
------------

The op's acknowledgment is due when any of these holds:

- fwd_pending is set,
- a bit of the record is beyond the window,
- (cum_seq_new − last_fwd) mod 2^24 ≥ threshold,
- the op is a record or a sweep and the pair is expired.

A due acknowledgment is emitted when the bank holds a credit for its east
buffer and its count of entries outstanding for the pair's link (port) is
below LINK_CAP. Nothing is emitted for a link whose stop bit is set. While the
link is hot, the count must be zero, or below STOP_CAP for a pair whose
fwd_pending is set, and the bank must hold two credits (section Flow
control). The emitted
word is {pair, cum_seq_new} on that link. Emitting sets last_fwd to cum_seq_new
and clears fwd_pending. A due acknowledgment that is not emitted sets
fwd_pending and leaves last_fwd as it was, and the pair is then due at every
later record or sweep until an emission clears the bit. Without fwd_pending, an
acknowledgment that was due only because of a bit beyond the window would be
lost, because nothing in the state would make the pair due again.

The threshold is at least 1.

Age and expiry
--------------

The control unit keeps an 11-bit age counter (age_now) that advances once per
tick of 2^(4 + AGE_SHIFT) ``clk`` cycles, with AGE_SHIFT from 0 to 7 (16 to
2,048 cycles). An op stamps age_stamp with age_now when it leaves cum_seq_new ≠
last_fwd_new while the pair had cum_seq = last_fwd before it. Otherwise
age_stamp is kept. A pair is expired when

   cum_seq ≠ last_fwd and (age_now − age_stamp) mod 2048 ≥ age_limit,

with age_limit from 1 to 1,023 ticks. Every record and every sweep tests this
in M1 and makes the acknowledgment due when the pair is expired. A READ does
not. The stamp and the test both take age_now as M1 sees it, and the counter
advances by exactly age_limit in any age_limit × tick cycles, so the phase of
the tick does not matter. An op finds the pair expired if it enters the bank
at least age_limit × tick cycles after the op that made the pair pending, and
never earlier than (age_limit − 1) × tick + 1 cycles after it. A change of
AGE_SHIFT ends the tick in progress early or late, so ages may be off by one
tick across it.

A pair that still receives records is found by its first record after that.
A pair that receives none is found by a sweep, and the bound then comes from
the rate of idle slots. Every idle slot moves the sweep pointer on by at least
one row: a sweep that goes through or is cancelled moves it one row past the
row it read, and a sweep whose row is barred reads the next row and moves it
two rows. The pointer passes over a row without reading it only when an op of
that row is next to the sweep, either in the bank input register (barred) or
one slot behind (cancelled). That op is a record or a command. A record tests
the expiry in the sweep's place, and an OPEN restarts the pair. So within any
128 idle slots of its bank every row is read by a sweep or by a record. Only a
READ of the pair that meets the pointer this way costs the pair one more
round.

For a pair that became pending with the op accepted at cycle S, the
acknowledgment is therefore accepted upstream no later than

   S + age_limit × tick + T + 13,

where S + age_limit × tick + T is the cycle of the 128th idle slot of its
bank after cycle S + age_limit × tick, and the 13 cycles are the record
latency of 12 cycles plus one for the record that follows a cancelled sweep. It is accepted
no earlier than S + (age_limit − 1) × tick + 13. The bound assumes that the
pair's link has room and that the bank holds a credit when the pair is found.
Otherwise the acknowledgment waits as fwd_pending for the next record or sweep
of the row.

At bank load L one slot in 1 / (1 − L) is idle, so T is about 128 / (1 − L)
cycles. The expiry run has 90% load, a tick of 16 cycles and an age limit of
1,000 ticks. T is then 1,280 cycles on average, and a quiet pair is found
within about 16,000 + 1,280 + 13 = 17,293 cycles. The idle slots come at
random, so the bench takes T from the handshakes it made on the bank's link
and holds every acknowledgment to the bound above.

The difference wraps at 2,048 ticks, so a pair that nothing reads in time
looks young again. Within each period of the counter the difference shows the
pair as expired for 2048 − age_limit ≥ 1,025 ticks, so every pair is found in
time as long as T is shorter than that. At the shortest tick of 16 cycles this
holds while T < 16,400 cycles, that is while at least one slot in 128 is idle
(bank load up to 99.2%). At the 90% load above, T is 80 ticks, and the limit
of 1,023 and the round of 80 add up to 1,103 ticks, well inside the 2,048 of
the counter. At full load there are no idle slots and no sweeps. A pair that
still receives records is found by them, but a pair that is pending when its
records stop may be found up to one counter period late.

Capacity
--------

Capacity is 128 × ``NUM_BANKS`` pairs (896 at 7 banks, 1,024 at 8, 1,536 at
12). The pair field is 10 bits up to 8 banks and ceil(log2(128 ×
``NUM_BANKS``)) bits above, so the ports are exactly as tabled at 8 banks. A
record or command for a pair at or above the capacity is dropped at the west
and counted in CNT_DROPPED. At 8 banks no 10-bit pair is beyond capacity.

Pair commands
-------------

The control unit can open a pair or read it. OPEN writes cum_seq = last_fwd =
the given start sequence, age_stamp = 0, fwd_pending = 0, the given port and a
zero window, and sends no acknowledgment. READ returns the state word and the
window as M1 sees them after forwarding, and changes nothing. A command goes
through the bank arbiter as its seventeenth requester and through the whole
bank pipeline like a record, so it is ordered against records by the grant.

Same-pair hazards
=================

An op reads its row at E4 and writes it at E8, so up to three younger ops of
the same pair can read the row before the write. All same-pair hazards are
resolved in one place, M1, which takes the youngest of the following sources.
Distance is the number of cycles between the two ops' entries into the bank
input register.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Distance
     - What M1 uses
   * - 1
     - never happens, because of the arbiter's same-pair rule and the sweep
       rules below
   * - 2
     - the M2 result register
   * - 3
     - the first write-back history register
   * - 4
     - the second history register, because the older op's write and the
       younger op's read fall on the same edge and the macro returns X
   * - 5 or more
     - the macros

M1 and M2 share a loop of two cycles, from the M2 result through the forwarding
select, M1 and M2 back to the M2 result. M2 cannot be split into two stages
without opening a hole at distance 2, where the requirements allow no stall. A
cancelled sweep is a bubble and is never a forwarding source.

Sweeps
======

A sweep is a read of one row that looks for an expired or pending pair. Each
bank keeps a 7-bit sweep pointer. A sweep op enters the bank input register
when the init walk has finished and the crossbar station delivers no op in that
cycle. It reads the pointer's row, unless that is the row of the op then in the
bank input register. In that case it reads the next row instead, so that one
busy pair granted every other or every third cycle cannot hold up the sweeps
of the rest of its bank. One cycle later the sweep is in the bank input
register and the station may deliver a new op. If that op has the same row, the
sweep is cancelled. It becomes a bubble and writes nothing and emits nothing,
and the pointer moves past the row, because the op that cancels it reads the
row one cycle later and, as a record, tests the pair's expiry itself. The op that
follows a sweep by one cycle is still in the west select register when the
sweep is issued, and the bank cannot see it then, which is why the cancel rule
is needed besides the issue rule.

A sweep that goes through uses the due and emit rules with an empty mask,
writes its row back, and moves the pointer to the row after the one it read
(mod 128). Sweeps
never run during the init walk, so they cannot read rows that are not zeroed
yet or compete with the walk for the write port.

Flow control
============

No ready signal crosses a register station combinationally. Ingress
back-pressure comes only from the queues, through ``in_ready``. The return side
is held back by credits and stop bits at the banks, and acknowledgments that
cannot be sent wait in the state word as fwd_pending.

Ingress queues and bank arbitration
-----------------------------------

Each link has a four-entry compacting queue, oldest entry at position 0. An
entry holds the one-hot bank, row, sequence and mask of a record. ``in_ready``
is registered. It is high only while the core is ready and enabled and the
queue has room for a record accepted in that cycle.

Each bank's arbiter looks at every queue at once. From each link it may take
the oldest entry for its bank that the same-pair rule does not bar, at any
position. The same-pair rule bars every entry, and the command slot, whose row
is the row that the same arbiter granted in the previous cycle. A link can lose
several entries in one cycle to different banks. The queue then compacts the
remaining entries in their order and appends the new arrival. Because entries
of one pair in one queue are barred together, records of one pair on one link
are granted in their order of arrival.

The 17 requesters (links 0 to 15, then the command slot) are served round-robin
from a pointer. The grant goes to the first eligible requester at or after the
pointer. After a grant to g, the pointer moves to the first requester, counting
from the pointer towards g, that was skipped only because of the same-pair
rule. If there is none, it moves to g + 1 (mod 17). A requester that is barred
by the pair just granted therefore keeps its turn.

For example, with the pointer at link 3, link 3 holds only pair 8 (row 1 of
bank 0), which was granted from link 0 in the previous cycle, and link 5 holds
pair 16. The grant goes to link 5 and the pointer returns to link 3, which is
granted in the next cycle. Without this rule, a link could be barred every time
the pointer reached it while another link kept sending the same pair, and its
record would never be granted.

Credits and the credit loop
---------------------------

Each bank bus ends at the east in a twelve-entry buffer (EAST_DEPTH = 12). The
bank starts with twelve credits and spends one for each acknowledgment it emits.
The buffer returns the credit when the entry leaves, tagged with the entry's
link. The loop is timed from the edge at which M2 registers an emission.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - D
     - emission registered, the total and the link's count are decremented
   * - D + 1
     - ack register
   * - D + 2
     - return station
   * - D + 3
     - east buffer entry
   * - D + 4
     - earliest pop into the egress link, credit register in the east buffer
   * - D + 5
     - credit station
   * - D + 6
     - the bank's total and the link's count are incremented
   * - D + 7
     - earliest emission that can spend the credit again

A credit serves one emission every seven cycles at best, so seven credits keep
a bank at one acknowledgment a cycle. The other five are for a link that
several banks load at once. Its entries wait in the buffers for longer than a
loop, and a bank learns that the link is contended only when its hot mark
arrives, about six cycles after the bank's first entry for it, by which time
the bank may have emitted up to LINK_CAP entries for it. Twelve credits
cover LINK_CAP entries waiting for one contended link and leave the six that
the other links need for six acknowledgments in any seven cycles. The buffer
returns up to two credits a cycle, one for each granted offer, and the bank
adds both at D + 6.

Per-link cap
------------

Besides its total, each bank counts its entries outstanding for each egress
link (emitted, credit not yet back). It emits for link L only while its count
for L is below LINK_CAP = 6 and L's stop bit is clear. While L is hot (section
Egress links and stop bits), a bank emits a new acknowledgment for L only with
no entry outstanding for it, and the acknowledgment of a pair whose
fwd_pending is set while fewer than STOP_CAP = 3 are outstanding. A hot link
never takes the bank's last credit, and the hot links together never hold
more than HOT_CAP = EAST_DEPTH - LINK_CAP - 1 = 5 entries of a bank.

LINK_CAP limits one bank sending to one free-flowing link to six
acknowledgments in any seven cycles, because a full-rate stream needs seven
entries in the loop. Two banks sending to one link already reach the link's own
limit of one a cycle. With twelve credits a cap of 6 leaves six for the other
links, as many as their six acknowledgments in seven cycles need.

The hot link's caps keep the other links going when one link is asked for too
much. A bank then holds at most three entries for the hot link and keeps
nine credits for the others, more than the six that six acknowledgments in
every seven-cycle loop need. The second and third entries go to pairs that
were already deferred. The second goes to any of them, and each bank keeps
one turn that decides who gets the third. The first pair of a hot link that
the bank defers while no turn is held takes the turn, and while it holds it no
other pair of that link gets the third entry. After each acknowledgment the
entry thus waits for the pair that was deferred next, and the pairs of the
link take turns in the order of their records. The turn is given up when its
pair is no longer deferred for the link, when the link is no longer hot, and
at the eighth other deferred pair refused while the third entry is free, so
that a pair whose records have stopped does not keep it. The turn lets the
pairs share the third entry even when it comes back at a period that is a
multiple of the pairs' alternation, where the same pair's record would
otherwise find it free first every time. The turn reserves only the third
entry, because the pair that holds it may get its next record only after
the link has cooled, and a reserved second entry would stand unused until
then.
The turn is kept in registers loaded from the write-back register, off the M2
path. A uniform LINK_CAP below 4 would not do,
because the workload already keeps three entries outstanding for one link.

HOT_CAP keeps room for a burst beside several hot links. A link whose mark is
still clear may take up to LINK_CAP entries of a bank before the mark
arrives, and entries of hot links that are held do not leave at all. With
the hot links' entries within five, such a burst leaves at least one credit
for the other links, so an acknowledgment for a link that holds no entry
finds a credit. The bank registers the sum of its entries for the links that
are hot, from the marks and counts of the cycle before, so the sum stays off
the M2 path, and the emission in the write-back register, which that sum
does not hold yet, selects a flag with one entry less of room. A link whose
mark has just arrived is counted a cycle late; its entries were emitted
while its mark was clear, and so fall in the burst's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Link state
     - Entries of one bank for the link
     - Credits left for the other links
   * - free
     - up to 6
     - at least 2
   * - hot
     - 1, or up to 3 for deferred pairs, never the last credit; at most 5
       for all hot links together
     - at least 9 beside one hot link, 7 beside several
   * - held (stop bit set)
     - none added
     - all that are not yet in the link's entries

Entries that a bank emitted before the stop bit or the hot mark reached it
stay where they are, so a held or hot link may keep up to six entries of a
bank until they leave, and the bank still has six credits for the others.

Egress links and stop bits
--------------------------

Each egress link has an output register and a two-entry skid, three entries in
all, so that ``out_ready`` with its 470 ps input delay only drives logic local
to the link. The link registers a space bit (a push in the next cycle fits) for
the east buffers.

A link becomes hot when two east buffers lose offers for it in the same cycle,
so that three or more buffers offered it an entry, or when its skid holds two
entries. It stays hot for seven cycles after the last such event and after
every later lost offer for it. Two buffers that share a link never make it hot
between them, because the link then carries what they offer. Each buffer
registers its lost offer, and each link counts its hot cycles in a register,
so ``out_ready`` reaches no new logic.

The banks read two bits of each link, its stop bit (two or more entries held
in its skid) and its hot mark. Both reach the banks through one register
station, 32 bits wide. A bank therefore sees a stop bit two cycles after the
skid filled, and a hot mark from lost offers three cycles after the loss.

A held or hot link collects most of its acknowledgments as fwd_pending in the
state words rather than as entries in the east buffers. Because a cumulative
acknowledgment covers every earlier one, a pair that is deferred loses
nothing. Its acknowledgment goes out with the pair's next record or sweep that
finds the link under its cap. At full load no sweep runs, so a deferred pair
that gets no further record waits until the load drops.

For example, suppose every bank sends a quarter of its acknowledgments to link
3 at full load, two a cycle for a link that carries one. In the first cycle in
which three buffers offer link 3, two of them lose, link 3 becomes hot at the
next edge but one, and three cycles after the losses every bank reads it as
hot. From then on each bank keeps at most three entries for link 3, and its
other three quarters of acknowledgments go out with nine credits. Link 3 keeps
receiving offers, so it stays hot.

East buffers and link arbitration
---------------------------------

Each east buffer offers two entries a cycle. The first is its oldest entry
whose link has space. The second is the oldest entry after it whose link has
space and differs from the first one's. Each link arbiter grants
round-robin among the buffers that offer an entry for its link, starting from
the buffer after the last one granted, and every granted entry leaves its
buffer and enters the egress link at the same edge. A buffer can thus send two
entries in a cycle while its bank pushes at most one, so a buffer that fell
behind catches up as soon as its links are free.

Hot links are passed over while the buffer has enough else to send. While the
buffer holds entries for two or more links that are neither hot nor out of
space, the space bits of the hot links are masked, so both offers go to such
entries and the hot links take only the offers left over. Links are counted
and not entries, because two entries for one link fill only one offer. With
entries counted, a buffer that always held two entries for one busy but not
hot link would keep a hot link's entry for good. The mask is a register in
each buffer, loaded at the edge that ends the cycle from the next hot marks and
from the links that will still hold an entry after it. A granted offer's
link leaves that count only when the offer takes the link's last entry and
the push is for another link, and the pushed entry's link is added. A link
holds more than one entry when one of its entries is not its head. Which
offers were granted is known only late in the cycle, from the link arbiters,
so the count is prepared for each case and the grants select. The only
logic that the mask adds to the offer path is then the gate on each space
bit. The space bits that it reads are those of the cycle before, so in a
cycle in which they change the buffer may offer a hot link's entry or one
offer too few.

Entries of one buffer for one link always leave in their order, because an
offer is always the oldest entry of its link that the buffer may send, and the
two offers of a buffer name different links. Every pair lives in one bank and
keeps one link, so the acknowledgments of one pair reach their link in the
order of emission.

Entries do not move. A push takes the lowest free slot, whose register is
written only then, and an age matrix (66 bits, one for each pair of slots)
keeps the order of arrival. A granted entry clears its slot's valid bit. Each
slot also has a head bit, set while it holds the oldest entry of its link, and
only heads are offered. The first offer is the head with space that has no
older head with space, and the second the one that has exactly one, so the
two offers name two links without a compare of links on the offer path. A
slot becomes head when the one older entry of its link is granted, and a
pushed entry when no entry of its link stays. The grants arrive late, so the
head bits for each pair of grants are prepared from the offers, and the
grants select. Each buffer also tells each link arbiter by a request bit
of its own whether an offer asks that link, decoded from the slots, so that
the arbiters compare no link numbers. The offers are found from the head
bits, the space bits and the age matrix, and the link compares between slots
come from the stored words, so only the space bits are late. The longest path of the east end (space bits, offers, link
arbiters, grants) ends at the valid bits, the mask and the egress registers,
and never at a clock gate. Each bank's buffer reads its own copy of the
sixteen space bits, a register loaded with the next value of the skid bits,
so that the fanout of one set of skid bits to every buffer's offers does not
lengthen the start of that path.

Two buffers whose offered entries name the same link still cannot both be
served in one cycle. With links drawn at random for every acknowledgment, each
link draws an entry from each bank with chance 1/16, links on which three
buffers meet become hot and take at most three entries of each bank, and the
east side's rate in this case is measured by the testbench (section
Overloaded link). Records are not slowed by this, because the banks never
stall and acknowledgments that find no credit go out later as fwd_pending,
carrying a later cum_seq. The workload of the verification plan sends the
eight acknowledgments of each cycle to eight different links.

Overloaded link
---------------

The hot link's rate follows from the caps and the credit loop. A bank's entry
for a hot link returns its count seven cycles after its emission at the
earliest (section Credits and the credit loop). At full load there are no
sweeps, so a deferred pair of that link goes out only with the bank's next
record for it, which at a quarter share comes about four cycles later. With
one entry in that loop each bank sends about one acknowledgment every ten to
eleven cycles, and the eight banks about 0.8 a cycle. The second and third
entries, for deferred pairs, fill the link's remaining cycles, so the hot link
carries at least 0.8 acknowledgments a cycle and up to its limit of one. The
bench holds it to 0.8. Fewer banks lean on those entries more. Three banks
that send all their records to one link must each send it 0.27
acknowledgments a cycle, more than one entry's loop gives, and the link
carries 0.83 a cycle, with four banks 0.97 (``test=backpressure``, figures
``hot_link_three_banks_hot_acks_per_cycle`` and
``hot_link_four_banks_hot_acks_per_cycle``, run H7). Two banks alone on one
link never make it hot, so such a link keeps LINK_CAP and carries up to one a
cycle.

The other links keep their latency. The figures are taken with each bank's
other records on two links of its own. In the fixed order every fourth record
of a bank goes to the hot link, with the banks staggered, and the others
alternate between the bank's two links. A bank then sends at most six records
in any seven cycles to other links, and its nine credits cover that. The buffer
sends their entries before any entry for the hot link, so they leave in their
first cycle and are acknowledged within 12 cycles, and none is deferred. In
the random order each record goes to the hot link with chance 1/4 and
otherwise to one of its bank's two links. A bank can then meet seven
other-link records in seven cycles, and up to two in a hundred other-link
acknowledgments are deferred to the pair's next record.

A link whose hot mark is clear takes up to LINK_CAP entries of each bank
before the mark reaches the banks, for instance when every bank receives three
records in a row for it. Those entries wait until the link has carried them
all, 24 of them at eight banks, and keep their credits meanwhile. Each bank
still has six credits for the other links, so none of their acknowledgments
is deferred (``test=backpressure``, burst phase, figures
``hot_link_burst_other_*``). Such a burst beside three hot links that are
held, whose entries do not leave, still leaves the bank a credit, since the
hot links keep at most five entries together, and a free-link record in ten
is acknowledged after 12 cycles (held-burst-credit phase, run H11).

When the hot link is then held off (``out_ready`` low), its skid fills, the
banks stop emitting for it, and it stays hot for as long. The entries already
in the buffers are not eligible while the link has no space. When the link is
released it stays hot for seven more cycles, so those entries leave in the
buffers' spare offers and not ahead of the other links' entries. Held links
take no new entries, but the entries that the banks emitted before the stop
bit reached them keep their credits for as long as the hold lasts, about one
entry of each bank for each held link. Even with four links held at once and
the others loaded at six acknowledgments in seven cycles, the banks keep
enough credits for the free links, and none of their acknowledgments is
deferred during the holds.

A release disturbs the links for a while. The released links' parked entries
leave in the buffers' spare offers, and the banks' first entries for those
links meet them, so acknowledgments on the released links may be late or
deferred for records taken up to about 50 cycles after the release. The
other links' acknowledgments may be late, though never deferred, for records
taken from 10 cycles before the release to about 15 cycles after it, and
keep the 13-cycle latency for the rest of the hold. This was measured with
one to four links held for 300 to 600 cycles under the rotating load (bank
b's record in cycle c for link (b + c + k) mod 16, none when (c + b) mod 7 =
0), every link free for 200 cycles after each release, in 12 runs each at
eight and twelve banks (run H9, ``make hot-release-probe``):

======================================  ==============  ===============
Records                                 Eight banks     Twelve banks
======================================  ==============  ===============
released links, last late or deferred   46 cycles       47 cycles
record after the release
released links, worst latency           44 cycles       60 cycles
other links, late records taken         10 before to    10 before to
around the release                      13 after        8 after
other links, worst latency              18 cycles       21 cycles
other links, deferred                   none            none
======================================  ==============  ===============

These figures (0.8 a cycle on the hot link, the 13-cycle bound and at most 2%
deferred on the other links) are derived for eight banks, and the testbench
measures them at eight banks. At seven banks the first entries alone give
only about 0.67 a cycle. The testbench's phases with rotating links also run
at seven and twelve banks (``+define+ACKAGG_NUM_BANKS``), where the hot link
carries 0.875 and 1.0 a cycle and the other links keep their latency. With
several hot links at once, a buffer's two offers can both go to older entries
for two hot links while it holds entries for only one other link, which the
pass-over mask does not cover, so a free-link acknowledgment may take more
than 13 cycles (design review, row 57). At twelve banks with four hot links
and one record in five of a bank for free links, one of that bank's 100
free-link acknowledgments was deferred (row 53). Where several links take
entries before their marks arrive, as at the start of a load with a burst to
one link and three others that then become hot, they can take all of a
bank's credits, and one of 105 free-link acknowledgments of the bank may be
deferred (row 60).

When every bank's hot records fall in the same cycles and each bank's other
records go to a link of its own, every buffer offers its hot entry beside its
other entry, and the hot link carries 1.0 acknowledgment a cycle. With every
acknowledgment's link drawn at random over all sixteen links, three buffers
often meet on one link, which then becomes hot for a while. The east side then
carries 7.60 acknowledgments a cycle (``test=backpressure``, figure
``random_link_acks_per_cycle``, run H11), and the rest go out later as
fwd_pending.

Control, clocks and resets
==========================

Clocks
------

``clk`` runs at 941 ps. ``axi_clk`` is divided by two from the same root, and
its rising edges line up with every other rising edge of ``clk``. There is no
asynchronous clock, and every path between the two domains is timed as a
synchronous path. In shift mode both clocks run at 100 MHz in phase.

The chip divides ``axi_clk`` from the core root with a register and balances
the two trees to the block's pins, so the pins cannot arrive exactly together.
We allow 40 ps between them at each corner: the divider's clock-to-output of
about 35 to 55 ps at SS is absorbed in the chip's tree, and what is left is the
balance of two separate branches, which a chip-level tree holds to within
about 40 ps. Paths between the two clocks therefore carry 40 ps on top of each
clock's own uncertainty, 70 ps for setup and 48 ps for hold, in both modes.
The chip must deliver the two pins within 40 ps of each other.

Control unit
------------

The AXI4-Lite slave and its registers run on ``axi_clk``. The register map is
in the Sarawak-ACKAGG interface document, section Register map. The settings
(threshold, age limit, AGE_SHIFT) are registered on the ``clk`` side before
they fan out to the banks, and the age counter runs on ``clk``. The event
counters run on ``clk`` and are read through timed paths.

The control unit crosses between the domains with these signals:

- a command request, one pulse held for one ``axi_clk`` cycle and sampled once
  on the ``clk`` side, and only while the core is ready,
- an enable request, a pulse of the same kind that sets or clears the
  core-side enable flip-flop, and sets it only while the core is ready,
- core ready (reset released and init walk done) and core command busy, two
  levels from ``clk`` to ``axi_clk``.

The AXI side reports busy while its own busy or the core's busy is set. A
command written while the core is not ready completes at once as aborted. The
ingress accepts records only while the core is ready and the core-side enable
is set, and this enable is cleared by ``rst_n``. After ``rst_n`` alone every
pair is back at zero, so software must reopen its pairs before it enables
traffic again. Pair commands are taken while the core is ready, whether traffic
is enabled or not.

Resets
------

``rst_n`` resets the core (ingress, arbiters, banks, return path, egress and
the ``clk`` side of the control unit) and then starts the init walk.
``axi_rst_n`` resets the AXI slave and the registers on ``axi_clk``, and the
core then runs with their reset values. Each reset can be asserted alone, and
the effects at the ports of each reset alone and of both together are given in
the Sarawak-ACKAGG interface document, section Resets.

The pass-through has no reset, because it belongs to the neighbours' pipeline
and must not drop flits across ``rst_n``. Its valid bits load every cycle, so
they are known two cycles after the clock starts.

Only control state is reset (valid bits, pointers, counters, credits and state
machines), and data registers are not. Every reset is synchronous, because no
ASAP7 scan flip-flop has an asynchronous reset. Each reset is registered near
its pin and fanned out through a pipelined tree of registers to the units,
which see an active-high synchronous reset. The minimum length of each reset
must cover that tree, one full ``axi_clk`` cycle for the levels that cross
between the domains, and the command and enable pulses that may be crossing
when the reset starts. The minimum lengths are given in the interface
specification.

Clock gating
============

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``ackagg_clock_gate``, whose test enable is tied to ``scan_en`` so that every
gate is open in shift mode. Queue entries, pipeline data registers,
pass-through data and control registers are gated by the valid bit or the write
strobe that loads them. A synchronous reset cannot reach a flip-flop whose
clock is stopped, so every gated group that has a reset has the reset ORed into
its gate enable.

The pass-through stations are gated on data only. Station A's data is gated by
``pt_in_valid`` and station B's by station A's valid bit, while both valid bits
load every cycle. If the valid bits were gated too, a lone flit would never
load into station B's valid bit and the receiver would see the last flit
repeated.

Scan
====

Scan is inserted after the floorplan. Every flip-flop is swapped for an SDFH
cell and the chains are stitched by location after the first global placement
into eight chains balanced within 10%. The SDFH cells have only a QN output, so
each chain inverts at every cell and a shift test must count the inversions. At
about 19,000 flip-flops a chain holds about 2,400 cells, and one load at 100
MHz takes about 24 µs. A chain that passes from ``clk`` registers to
``axi_clk`` registers, or back, gets a lockup latch at the crossing. The RTL
ties ``scan_out`` to zero, and the chains replace it in the netlist.

Floorplan
=========

The outline is a rectangle three times as wide as it is tall, running west to
east, sized at 48% utilization (standard cells and macros over core area) from
the scan netlist. The estimate in the section Budgets gives a core of about
31,700 µm², that is about 308 µm by 103 µm, and the outline is fixed from the
first synthesis count at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Region
     - x (µm, estimate)
     - Contents
   * - west
     - 0 to 65
     - arrival registers and queues against the west pins, coalescer, bank
       arbiters, selects and command slot
   * - banks
     - 65 to 255
     - eight bank columns of 23.7 µm, macros against the north edge and the
       bank pipeline below them
   * - east
     - 255 to 308
     - east buffers, link arbiters, egress links against the east pins

Bank columns
------------

A macro is 8.36 µm wide and 33.6 µm tall, and has every pin on one long side.
In each column the window macro is placed west and mirrored (MY) and the state
macro east and unrotated (R0), so that both pin sides face a 7 µm channel
between them. A column is 8.36 + 7.0 + 8.36 = 23.72 µm wide, and eight columns
take 189.8 µm. The macros sit flush with the north core edge and back to back
with the macros of the next column, with a halo only on their pin sides. The
read-data pins lie in the lowest 9.1 µm of each macro, so the read data
registers sit just south of the macros and the channel holds the write
registers and the hold buffers of the macro inputs.

Stations
--------

Each ingress bus has its crossbar station halfway between the west region and
its bank, and each return bus has its station halfway between its bank and the
east region. The pass-through runs along the southern band on M6 first. Station
A is placed at about x = 95 µm and station B at about x = 190 µm of the planned
300 µm die, each in a placement region of its own. On the frozen outline they
stand at 117.2 and 234.4 µm, which leaves segments of about 117, 117 and 136 µm.
The control unit sits at the middle of the south edge beside its AXI pins.

Pins
----

The ingress link pins take the northern half of the west edge link by link, and
the pass-through input pins take the southern half. The east edge mirrors this
with the egress links and the pass-through output at matching heights. The AXI,
clock, reset and scan pins are on the south edge around the middle. Every pin
is on M4 or M6. These are horizontal layers, so the pin placer may refuse them
on the south edge. Such pins are then placed one by one, each shape large
enough for a via from M5 or M7 and at least four vertical tracks from the next.
The clock pins enter at the middle of the south edge, and the port registers
stay on the balanced tree within 30 ps of the mean clock arrival, because the
port budgets count from that mean.

Layers and power
----------------

Signals route on M1 to M7, and power uses only M8 and M9. The mesh is made of
vertical M9 straps, 1.6 µm wide in VDD and VSS pairs over every macro and in
every channel, with one more pair at the west edge. The cell rails on M1 and M2
and the macros' M4 supply pins join them through via stacks, and no strap runs
on M2 to M7. Each rail also has a 0.2 µm M8 strip of its own net directly
above it, which the stacks pass through, so that current spreads across the
straps. Wide horizontal M8 straps were tried first and dropped, because a
strap of one net covers several rows and the other net's rail stacks under it
then have no way up, which left rows of one supply floating. A strip covers
only its own rail, so every stack passes through a strip of its own net, and
the strips of the two nets stand 0.07 µm apart.

The macro band has no cell rails over its macros, so it gets a grid of its
own. Each rail row of the band's channels runs on across the whole band as a
0.2 µm M8 bar of its own net, and V8 cuts tie each bar to every M9 shape of
its net above it. The space between the band's M9 straps is filled with
strips of their nets, at most 2 µm wide and 1 µm from any other M9, as the
deck asks of long M9 edges. Both reach 15 µm past the outer macros. Without
them a macro that had no bump over its own strap drew its current through the
logic's rail strips below the band, and the drop there reached 6%.

The band has no horizontal M9, so the bars carry the current sideways from a
bump to the macros beside it, up to 25 µm away. The released flow draws a bar
only where it keeps 40 nm from every other M8 shape, which left 46 of the rows
with a bar, because the macros' stack pads stand on their pin rows and not on
the rail rows. Release 1.2 adds the other 78 as a grid ECO on the routed
database (``make grid``). Each such bar is drawn in pieces that stop 40 nm
short of the other net's shapes, and over a macro a piece widens to take in
the pads of its own net where that gives the longer bar. The bars must stay
continuous across the channels: plates on the macros' pin rows, with more
M8 over each macro but none across the channels, raised the drop to 7%.

The mesh is fed at bump sites on M9 on an assumed pitch of 50 µm per net,
which the Sarawak-ACKAGG integration notes repeat in section Power because the
chip's bump plan sets it. VDD and VSS bumps take turns every 25 µm along
rows 50 µm apart. Each bump is taken as a 16 µm square pad that feeds the M9
straps of its net beneath it. The block must meet the limit at any phase of
that array, so the drop is checked with the array shifted in steps of 12.5 µm
in x and y, and the sign-off is fed at the worst phase, which has its rows at
36.7 and 86.7 µm above the die's lower edge, with none over the band.

Budgets
=======

Cells and area
--------------

The flip-flop count below is a recount from the unit widths at 8 banks. Each
bank costs about 1,500 flip-flops with its share of the return path.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Flip-flops
   * - arrival registers and queues (16 × (43 + 4 × 48))
     - 3,760
   * - arbiters, select registers, command slot, crossbar stations
     - 830
   * - banks (8 × about 1,020)
     - 8,140
   * - return and credit stations, stop station
     - 370
   * - east buffers (8 × 8 × 38 plus valid and credit bits)
     - 2,540
   * - egress links (16 × 3 × 34 plus control)
     - 1,730
   * - pass-through (2 × 577)
     - 1,154
   * - control
     - 560
   * - total
     - about 19,100

The count is that of the first plan, which sized the outline. The east
buffers of release 1.3 have twelve slots each and a head bit for each slot,
which adds about 1,650 flip-flops.

With about 42,000 other cells the block has about 61,000 cells with scan
against the required estimate of 50,000. A bank with its return path is about
5,500 cells, so ``NUM_BANKS`` is set from the first synthesis count.

At 0.36 µm² per SDFHx1 and 0.09 µm² on average for other cells, the cells take
19,100 × 0.36 + 42,000 × 0.09 ≈ 10,700 µm². The 16 macros take 16 × 8.36 × 33.6
= 4,494 µm². At 48% the core is (10,700 + 4,494) / 0.48 ≈ 31,700 µm², so the
height is √(31,700 / 3) ≈ 103 µm and the width about 308 µm.

Port budgets
------------

The external delays are in the Sarawak-ACKAGG interface document. With 30 ps of
setup uncertainty, about 30 ps of setup and about 60 ps from clock to output
for an SDFH flip-flop at SS, the logic and wire left inside the block are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Arithmetic (ps)
     - Left (ps)
   * - ingress pins to arrival registers
     - 941 − 520 − 30 − 30
     - 361
   * - queue state to ``in_ready`` pins
     - 941 − 520 − 30 − 60
     - 331
   * - ``out_ready`` pins to egress registers
     - 941 − 470 − 30 − 30
     - 411
   * - egress registers to ``out_*`` pins
     - 941 − 470 − 30 − 60
     - 381
   * - AXI inputs to registers
     - 1882 − 940 − 30 − 30
     - 882
   * - registers to AXI outputs
     - 1882 − 940 − 30 − 60
     - 852

The clock tree's insertion does not come out of these figures, because the port
budgets count from the mean clock arrival at the port registers. Only their
skew from that mean does, which the floorplan holds within 30 ps. The west edge
is the most crowded, so the arrival registers stay within 40 µm of their pins.

Pass-through and crossbar segments
----------------------------------

The segment lengths follow from the floorplan on the frozen outline, a die of
370.17 µm by 123.39 µm. The floorplan places every x position of the plan at
370.17 / 300 ≈ 1.234 times its value on the planned 300 µm die. The west region
then ends at 65 × 1.234 ≈ 80.2 µm and the east region starts at 255 × 1.234 ≈
314.6 µm. The eight bank columns share the 234.4 µm between them, so they stand
29.3 µm apart, and the macros (23.72 µm a column) leave about 5.6 µm between
columns.

The west region also takes the southern band up to station A. In release 1.3
the east region likewise takes the band under the return stations from
station B to 314.6 µm, 9,419 µm² in all, because the twelve-slot east
buffers filled the east region alone to 99% at global placement and the
routed design missed the clock at the east end (run H7).

The longest ingress bus runs from the west region to bank 7, whose column
centre lies at 80.2 + 7.5 × 29.3 ≈ 300.0 µm. That is 219.8 µm along x. On the
planned die the same bus was 178 µm along x and about 190 µm in all, the rest
being the climb of about 12 µm from the station band to the bank. The outline
is 1.2 times as tall as planned (123.39 / 103), so the climb is taken as
14.4 µm and the bus is 234.2 µm in all. Each half is therefore up to 117.1 µm,
rounded up to 118 µm. The return bus of bank 0 runs from its column centre at 94.9 µm to the
east region at 314.6 µm, which is the same 219.8 µm, so its halves get the
same length.

Station A is placed at 95 × 1.234 ≈ 117.2 µm and station B at 190 × 1.234 ≈
234.4 µm. The pass-through pins lie on the die edges at 0 and 370.17 µm, which
leaves segments of 117.2, 117.2 and 135.7 µm, rounded up to 118, 118 and
136 µm. The time left for logic and wire does not depend on the outline.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - Segment
     - Length (µm)
     - Arithmetic (ps)
     - Left (ps)
   * - pass-through, west pins to station A
     - 118
     - 941 − 380 − 30 − 30
     - 501
   * - pass-through, station A to station B
     - 118
     - 941 − 30 − 60 − 30
     - 821
   * - pass-through, station B to east pins
     - 136
     - 941 − 380 − 30 − 60
     - 471
   * - ingress bus, select register to station
     - up to 118
     - 941 − 30 − 60 − 30
     - 821
   * - ingress bus, station to macro address
     - up to 118
     - 941 − 30 − 60 − 55
     - 796
   * - return bus, ack register to station
     - up to 118
     - 941 − 30 − 60 − 30
     - 821

Repeated wire on M4 and M6 takes about 1 ps per µm, so even the 136 µm segment
leaves more than 300 ps of margin. The macro address setup is taken as 55 ps
(50 ps derated by 10%).

The bus plan (``make bus-plan``) gives each segment's span from start to end,
its routed length, and its setup and hold slack on the extracted layout, with
the margin against each budget. The bus plan script holds the same figures and
refuses to run when this table gives others. A span is compared with its length
in whole µm. The slack is what must hold, and a segment over its length only
shows that it strays from the floorplan.

Routing across the block
------------------------

The worst vertical cut lies near the middle of the bank region. It is crossed
by the pass-through (577), the ingress buses of four banks (4 × 42), the return
buses of four banks (4 × 39), their credits (4 × 10), the stop bits (16), the
settings (37), and the command results and events of four banks on their way to
the control unit (4 × 134), about 1,510 nets. The cut offers M4 tracks on the
69 µm below the macros (69 / 0.048 ≈ 1,440) and M6 tracks on the full height
(103 / 0.064 ≈ 1,610), about 3,050 in all, so the long horizontal nets take
about half of them. The command results are the largest item after the
pass-through, and narrowing them is the first remedy if the cut congests.

SRAM read and write
-------------------

The macro's read data is valid 218 × 1.1 ≈ 240 ps after E4. The read data
registers sit within a few µm of the read-data pins, so the path has 941 − 30 −
240 − 30 ≈ 640 ps for the wire, which is ample. The write registers in the
channel drive the write pins against the derated 55 ps setup with 941 − 30 − 60
− 55 = 796 ps. The hold side of the macro pins (55 ps derated) is met with hold
buffers in the channel.

Merge and advance loop
----------------------

M1 and M2 each have 941 − 30 − 60 − 30 = 821 ps of logic at SS. M1 holds the
forwarding select (four sources of 128 bits), the bit classification of the
eight mask bits, the merge into the window and the gap from cum_seq to the
threshold. M2 holds the first-zero search from bit cum_seq mod 64, the clear,
the 24-bit add, the compare of the count with the gap, the emit decision
against the credits, the link count and the stop bit, and the next state word.
Moving the gap into M1 leaves M2 a compare instead of a 24-bit subtraction
followed by a compare. M2 is the longest logic path of the block, and SLVT
cells may be used on its cone.

Static IR drop
--------------

The limit is 3% per rail, which is 19 mV of 0.63 V. The 16 macros draw 16 × 4 =
64 mW at full rate. The sign-off computes the drop at 0.7 V with each macro at
its Liberty power at the workload, about 5.85 mW (94 mW for the sixteen),
which covers the 4 mW, and nothing is added to it. The logic's power comes from the workload run's activity,
and 100 mW is assumed here as an estimate until that figure exists. At 50 µm
per net the die has 7 × 2 = 14 bumps on each net, which carry (64 + 100) /
0.63 / 14 ≈ 19 mA each. The mesh must therefore keep the resistance from a bump
to the farthest cell rail, about 25 µm away on each axis, below
19 / 19 ≈ 1.0 Ω. The drop is an estimate while the macro power and the bump pitch are
assumptions. In the release 1.1 run (R9) the workload drew 145.6 mW, 93.5 mW of it
in the macros and 52 mW in the logic. With the grid ECO of release 1.2 the
drop lies between 2.00% and 2.90% on VDD and between 2.20% and 2.93% on VSS
over 16 phases of the bump array (trial G10).

A rail row of a bank channel is about 4.9 µm long and reaches M8 through a
single stack, so a cell that draws much current should not share its row
with another. Each macro's clock buffer (BUFx12f, about 48 µA) stands 2 µm
into the channel. In release 1.2 it stands at the height of the macro's
clock pins, where the window and state macros' buffers can share a row. In
release 1.3 the state macro's buffer stands 2.16 µm lower (run H6).

Threshold voltage
-----------------

LVT is the base flavour. SLVT may take at most 32% of the cells, about 19,500
of 61,000. The merge and advance cones of eight banks hold roughly 12,000
cells, so even with the port paths added the cap is not reached.

Verification
============

The specification and a transaction-level reference model come before the RTL.
The self-checking testbench is written from the specification by someone other
than the RTL's author, checks every output against the model and prints the
figures below. Each figure is printed by one run only.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Figure
     - Run and condition
     - Target
   * - ``records_per_cycle``
     - ``test=workload``: after the init walk and with no commands, eight
       records a cycle on eight links, one per bank, no pair repeated in
       consecutive cycles, threshold 1 and records that advance their pair so
       that
       every record releases an acknowledgment, and the eight acknowledgments
       of each cycle on eight
       different links with each bank alternating between two links
     - at least 8.0, with no acknowledgment held back
   * - ``ack_latency_max_cycles``
     - ``test=latency``: single records that each reach the threshold, with no
       contention and ``out_ready`` high
     - at most 13
   * - ``passthrough_min_cycles``, ``passthrough_max_cycles``
     - ``test=passthrough``: random valid pattern with gaps
     - both exactly 2

The throughput figure is taken under the requirement's own condition. The
block takes ``NUM_BANKS`` records a cycle under the workload's condition, one
for each bank, and the testbench measures it at eight banks. Bank load is then
exactly 100%, so the run also asserts that no slot is lost. At that
load a single lost slot (a command, a same-pair stall, records offered during
the walk) would become a permanent backlog.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Cases
   * - ``test=workload``
     - throughput as above, activity for power
   * - ``test=latency``
     - record to acknowledgment latency
   * - ``test=passthrough``
     - two-cycle depth, no repeated flit, across ``rst_n``
   * - ``test=hazard``
     - one pair at distances 1 to 5 with records, commands and sweeps in both
       orders, distances 2 and 4 to one row together, a pair repeated on one
       link while others wait, the sweep cancel
   * - ``test=coalesce``
     - equal and unequal bases for one pair on 2 to 16 links in one cycle
   * - ``test=window``
     - bits at cum_seq + 56 to + 64, beyond-window records with the link
       stopped, the 2^24 wrap with late duplicates, a run from window bit 63
       that wraps and stops at a hole, for each of the 63 hole positions in
       every bank
   * - ``test=expiry``
     - expiry at 90% load with an age limit of 1,000 ticks (AGE_SHIFT 0),
       busy rows found by their records and quiet rows found by sweeps, every
       acknowledgment held to the bound of section Age and expiry, then a row
       busy every third slot whose sweeps are all cancelled beside a quiet row
   * - ``test=backpressure``
     - one egress link held off for 1,000 cycles while the others run, every
       pair's final acknowledgment arriving afterwards
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic, in each cycle of the walk and of a
       command, first access after it, traffic held until reopened
   * - ``test=reset_axi``
     - ``axi_rst_n`` alone in mid-traffic and during a command, first access
       after it
   * - ``test=starvation``
     - a link whose queued pair is barred by the same-pair rule still gets its
       turn, READ and OPEN while four links keep one bank busy, hot pairs on
       all links with random ``out_ready``, all sixteen links against one bank
   * - ``test=reset_transfer``
     - both resets at their minimum lengths, alone and together, in each cycle
       of a command between the clocks, with an access in the first cycle
       after each

Each run draws its stimulus from ``+seed``. ``make bench-seeds`` runs expiry,
hazard, coalesce, window, backpressure and starvation on 20 seeds each.

Besides the testbench, a scan shift simulation runs through every chain, a
short four-state simulation checks that no control output is unknown after
reset, and the placed and routed runs report the timing of the M1 and M2 loop
and the bus segments.

Model checking
--------------

The Murphi models of the pair protocol and of the bank pipeline, and what they
found, are described in the section Murphi models.

.. include:: spec_models.rst
