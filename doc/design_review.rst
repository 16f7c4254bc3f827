=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Rows 1 to 20 come from the first pass and rows 21 to 26 from a
second pass over the revised plan. Rows 27 to 30 were found later, by the
pipeline model and by probes of the east side and the bench, and row 31 by
the sign-off's drop analysis of the routed layout. Rows 32 to 44 come from
the review of the fix for an overloaded link, of its plan, its first designs
and the design of release 1.3. Rows 45 to 53 come from simulation at the ports
of release 1.3 and from the review of its east side with two offers a cycle,
and rows 54 to 56 from simulation at the ports of release 1.3 with its turns.
Each row names the testbench run (``test=...``) or flow run that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With two skid entries per bank bus at the east and a credit loop of 4
       to 5 cycles, a bank could send only 0.4 to 0.5 acknowledgments a
       cycle. When every record releases an acknowledgment, ingress fell to
       about 4 records a cycle.
     - high
     - Each bank bus ends in an eight-entry east buffer credited back to its
       bank. A buffer offers its oldest entry whose link has space, so a full
       link does not hold up entries for other links.
     - ``test=workload``
   * - 2
     - Sweep acknowledgments took queue entries that no credit covered. One
       link held off by ``out_ready`` filled the queues of every bank bus,
       and the west credits then stopped all 16 ingress links. An acknowledgment dropped
       after last_fwd was written was never sent again.
     - high
     - A bank emits only with a credit and a clear stop bit, and otherwise the
       acknowledgment stays pending in the state word. There are no west
       credits, and the banks and the ingress crossbar never stall.
     - ``test=backpressure``
   * - 3
     - A sweep issued one cycle after a record for the same row read the row
       before the record's write, at a distance that M1 does not forward. It
       emitted an older cum_seq and wrote the old state over the record's
       update.
     - high
     - A sweep is issued only after the init walk, in an empty slot, and
       never for the row of the op in the bank input register.
     - ``test=hazard``
   * - 4
     - Sweeps during the init walk read rows that were not zeroed yet,
       emitted random acknowledgments and competed with the walk for the
       write port.
     - high
     - No sweep before the walk ends (row 3).
     - ``test=reset_core``
   * - 5
     - Both pass-through stations were gated by ``pt_in_valid``, valid bits
       included. After a lone flit, station B never loaded it and the receiver
       saw the last flit repeated. A synchronous reset could not reach the
       gated flops either.
     - high
     - Valid bits are ungated. Station A's data is gated by ``pt_in_valid``
       and station B's by A's valid. The pass-through has no reset, and its
       valid bits are known two cycles after the clock starts.
     - ``test=passthrough``
   * - 6
     - A flip-flop with a synchronous reset behind a closed clock gate kept
       its old value through reset.
     - high
     - Every gated group with a reset has the reset ORed into its gate
       enable.
     - four-state reset simulation, ``test=reset_core``
   * - 7
     - A command written during the init walk was overwritten by the walk. A
       command written during ``rst_n`` was lost and left busy set. After
       ``axi_rst_n`` alone, a new command could start while the old one was
       still in the core.
     - high
     - Core ready and core busy cross to ``axi_clk`` as levels, and AXI busy
       includes core busy. A command written while the core is not ready
       completes at once as aborted, and the ``clk`` side samples requests only
       while ready.
     - ``test=reset_core``, ``test=reset_axi``, ``test=commands``
   * - 8
     - The coalescer compared queue heads at E1 while heads were popped at
       E2, so a link carried a record only every second cycle and eight links
       gave 4.0 records a cycle.
     - high
     - Arrivals are registered at the pins at E0 and coalesced at E1 as they
       are written into the queues. Arbitration at E2 does not feed back into
       the compare.
     - ``test=workload``
   * - 9
     - Records of one pair with different bases in one cycle are not merged.
     - medium
     - None. Equal bases cover one eight-sequence block sprayed over several
       ports, and unequal bases would need a wider mask into every bank.
       Unequal bases reach the bank two cycles apart.
     - ``test=coalesce``
   * - 10
     - The beyond-window test used seq + 7 instead of the set bits, so
       {seq 157, mask 0x01} with cum_seq 100 was rejected although 157 lies in
       the window.
     - medium
     - Each set bit is classified by its own distance from cum_seq.
     - ``test=window``
   * - 11
     - Rotate, first-zero count, 24-bit add, threshold compare and write-back
       select in M2 came to 800 to 1,000 ps at SS against about 750 ps.
       Splitting M2 would open a hole at distance 2, where no stall is
       allowed.
     - high
     - M1 and M2 share one two-cycle loop. M1 computes the gap to the
       threshold, and the first-zero search starts at cum_seq mod 64 with no
       rotate. SLVT may be used on the cone within the cap.
     - placed timing run
   * - 12
     - Flip-flops were undercounted (about 17,000 and 59,000 cells against
       14,600 and 50,000), and the 5.8 µm channel between facing macros could
       not hold 272 registers, hold buffers and a halo.
     - high
     - The read registers sit south of the macros beside the read-data pins,
       the channel is 7 µm with halos only on pin sides, and the outline and
       ``NUM_BANKS`` follow the first synthesis count.
     - first synthesis run, placed run
   * - 13
     - South pins on M4 and M6, which are horizontal layers, on a horizontal
       edge may be refused by the pin placer.
     - medium
     - Such pins are placed one by one, each shape large enough for a via
       from M5 or M7 and at least four tracks from the next.
     - routed run
   * - 14
     - A clock insertion of about 300 ps at SS seemed to come out of the
       391 ps left for ``in_ready``.
     - low
     - None needed, because the port budgets count from the mean clock arrival
       at the port registers. The port registers stay within 30 ps of that
       mean.
     - timing run after clock tree synthesis
   * - 15
     - Bank load in the workload is exactly 100%, so a single lost slot (a
       command, a same-pair stall, records offered during the walk) becomes a
       permanent backlog.
     - medium
     - None, because 8.0 is the ceiling of eight banks. The figure is taken
       after the walk with no commands, pairs spread evenly and none repeated
       in consecutive cycles, as the requirement states.
     - ``test=workload``
   * - 16
     - At partial load a sweep round could exceed the range of the age
       counter, so an expired pair was found thousands of cycles late. At full
       load there are no sweeps at all.
     - medium
     - The age limit is at most 1,023 ticks of at least 16 cycles, so a round
       at 90% load (80 ticks) and the limit fit in the counter's 2,048 ticks.
       The specification states that sweeps stop at full load.
     - ``test=expiry``
   * - 17
     - A late duplicate {seq 0xFFFFFE, mask 0xFF} arriving just after cum_seq
       wrapped to 10 was neither below nor beyond under a plain compare, and
       its bits were set as sequences 62 and 63.
     - high
     - Distances are taken mod 2^24, and a bit at distance 2^23 or more is a
       duplicate.
     - ``test=window``
   * - 18
     - The order of the forwarding sources was not stated, and a macro model
       that returns the new word on a read at the write edge would hide a
       missing distance-4 path.
     - medium
     - Youngest source first. The macro model returns X for a read of the
       row being written on the same edge.
     - ``test=hazard``
   * - 19
     - At 7 banks, pairs 896 to 1,023 map to rows 128 and above and alias
       other pairs.
     - medium
     - Capacity is 128 × ``NUM_BANKS``, and records and commands beyond it
       are dropped and counted.
     - ``test=commands`` at a bank count other than 8
   * - 20
     - An upstream that read the egress sequence as inclusive would
       acknowledge a packet that never arrived, and latency counted from the
       sender's launch edge is one cycle more.
     - low
     - The egress sequence is the first one not yet received. Latency runs
       from the edge that accepts the record to the edge that accepts the
       acknowledgment.
     - ``test=latency``
   * - 21
     - One egress link is held off while every bank keeps emitting for it.
       Each bank's eight east-buffer entries fill with that link's
       acknowledgments, the banks run out of credits, and the other 15 links
       are held back too.
     - high
     - Each bank counts its outstanding entries per link and emits for a link
       only below six of its eight. Credits return tagged with their link.
     - ``test=backpressure``
   * - 22
     - The arbiters saw only the queue heads. A head that was barred or lost
       its bank's arbitration held up the entries behind it for other banks,
       so one repeated pair on a link cost slots on every bank that the link
       fed.
     - medium
     - An arbiter takes the oldest entry for its bank that is not barred,
       from any of the four positions. Several entries can leave one queue in
       a cycle, and the queue compacts.
     - ``test=hazard``, ``test=workload``
   * - 23
     - The round-robin pointer moved past a link that the same-pair rule
       barred. While another link sent the same pair every second cycle, the
       barred link could meet the bar at every turn and its record was never
       granted.
     - high
     - After a grant, the pointer goes back to the first requester that was
       skipped only because of the same-pair rule.
     - ``test=hazard``
   * - 24
     - After ``rst_n`` alone every pair is back at sequence 0 and port 0, but
       ``in_ready`` rose again after the walk. Records for pairs that were not
       reopened merged against sequence 0 and their acknowledgments went to
       link 0.
     - high
     - A core-side enable, cleared by ``rst_n``, keeps ``in_ready`` low until
       software sets CTRL.ENABLE after reopening its pairs.
     - ``test=reset_core``
   * - 25
     - A record with a bit beyond the window meets a set stop bit on its
       link. The acknowledgment is due but not emitted, and last_fwd stays
       equal to cum_seq, so neither the threshold nor expiry makes the pair
       due again and the acknowledgment is lost.
     - high
     - The state word has a fwd_pending bit (age_stamp shrinks to 11 bits),
       and the pair is due at every later record or sweep until an emission
       clears it.
     - ``test=window``, ``test=backpressure``
   * - 26
     - A sweep enters the bank input register in an idle slot, and the next
       cycle brings a record for the same row, which was still in the west
       select register when the sweep was issued. At distance 1 the record
       misses the sweep's result, writes back the old last_fwd and
       fwd_pending, and the pair sends its acknowledgment twice.
     - medium
     - The sweep is cancelled when the op in the crossbar station has its row.
       It writes nothing and emits nothing. Since the fix of row 30 the
       pointer still moves past the cancelled row.
     - ``test=hazard``, bank pipeline model
   * - 27
     - The pipeline model found that a sweep that waits while its row is
       barred never runs when one pair of the bank is granted every third
       cycle. The rest of the bank is then never swept, and a pair that
       advanced below the threshold is never acknowledged.
     - high
     - A sweep whose row is barred reads the next row instead, and the pointer
       moves past the row that was read.
     - ``test=expiry``, bank pipeline model
   * - 28
     - Each east buffer offers only one entry a cycle. When acknowledgments go
       to random links, two buffers often offer the same link in one cycle,
       and the east side carries about 6.3 acknowledgments a cycle instead of
       8. The acknowledgments that wait become fwd_pending and are sent later,
       so no record is slowed and nothing is lost.
     - medium
     - Each east buffer now offers two entries a cycle, for two different
       links (row 45). The workload spreads each bank's acknowledgments over
       two links of its own, which the east side carries at 8.0, and the
       random case's figure is in the specification, section Overloaded
       link.
     - ``test=backpressure``, figure ``random_link_acks_per_cycle`` (6.285
       on release 1.2's RTL, run H1)
   * - 29
     - A link asked for more than one acknowledgment a cycle holds up to six
       of each bank's eight credits, because its stop bit only rises when its
       skid fills. The other links then fall to about 0.08 acknowledgments a
       cycle each until it drains. Run H1 measured other-link latencies up to
       2,142 cycles and 62% of their acknowledgments deferred.
     - high
     - Fixed in the RTL of release 1.3, as a functional ECO. A link on which
       three buffers meet, or whose skid is full, is hot for seven cycles
       after the last lost offer. A hot link takes one entry of each bank,
       two for a deferred pair, and never the last credit, and each buffer
       sends its entries for other links ahead of a hot link's. The specification, section
       Overloaded link, derives the rates.
     - ``test=backpressure``, hot-link phases
   * - 30
     - At 90% load with the age limit at 1,000 ticks, the expiry run found
       expired pairs up to 4,400 cycles late, about three sweep rounds, and
       failed on 2 of 30 seeds. A busy row is passed over for a whole round
       when its own record sits in the bank input register as the pointer
       reaches it, about once in nine rounds, and again in the next round
       with the same odds. Worse, a row busy every third slot with one other
       row between cancels every sweep of its row, the pointer stays there,
       and no other row of the bank is swept while the pattern lasts.
     - medium
     - Records test the expiry as sweeps do, so the record that bars or
       cancels a sweep finds the pair expired in the sweep's place, and a
       cancelled sweep moves the pointer past its row. Every idle slot now
       moves the pointer on, every row is read within 128 idle slots of its
       bank, and the bound of the specification, section Age and expiry,
       holds. The bench holds each acknowledgment to that bound, counted
       from the bank's own idle slots.
     - ``test=expiry``, ``make bench-seeds``
   * - 31
     - Fed at bumps 50 um apart per net, the register files draw 157.5 mW of
       the block's 209.3 mW, about 14 mA each, and each takes it through the
       single 1.6 um VDD strap over it, fed from one end. That strap alone
       drops about 59 mV, three times the 3% limit. Wider straps over the
       macros gain at most a factor of two, since both nets share M9 there.
     - high
     - The M8 strips over the rails brought most of the logic to about 2% and
       the bank rows under the macros to 4 to 6%. Release 1.2's grid ECO
       changed M8, V8 and M9 of the supply nets, and the drop at the worst
       bump phase is within the limit.
     - run R3, sign-off ir; run G10 and the drop sweep of each release

   * - 32
     - The plan asked the hot link for 0.95 acknowledgments a cycle. At eight
       records a cycle no sweep runs, so a deferred hot pair goes out only at
       its next hot record. With one hot entry per bank, a seven-cycle credit
       loop and that wait, each bank sends about one every ten cycles, 0.8 a
       cycle in all. A uniform LINK_CAP below 4 breaks the workload, where a
       link already has three entries outstanding.
     - high
     - The hot link's target is the rate that the specification derives,
       0.8 a cycle, with two entries a bank for a stopped link (STOP_CAP) and
       LINK_CAP kept at 6 for free links.
     - ``test=backpressure``, figures ``hot_link_*_hot_acks_per_cycle``
   * - 33
     - With links drawn at random, seven records of one bank in a row to one
       of its links meet LINK_CAP and take 14 cycles about once in a thousand
       link-cycles, on any fix that keeps the cap. A fixed rotation alone can
       hide a fix that fails under random incast.
     - high
     - A fixed-order phase (each bank alternates its own two links, every
       fourth record hot, banks staggered) carries the 13-cycle bound and no
       deferral. A random-order phase bounds the deferred share at 2% and
       reports the latency.
     - ``test=backpressure``, fixed-order and random-order phases
   * - 34
     - A first design chose the offer among the entries of links that had
       not lost, combinationally, and read contention from the link
       arbiters' requests. Copied into release 1.2's routed database it put
       about 280 ps of new logic on the east end's worst path (+21.9 ps), and
       the ECO ended 251.8 ps short of the clock at SS.
     - high
     - The mask is a register of the hot marks, gated by a registered flag
       that another link has an entry, so the offer path gains one gate per
       space bit. Lost offers are registered at each buffer and feed the hot
       marks.
     - the ECO stage's report, record H2
   * - 35
     - With a link held off, each buffer parks two entries for it. When the
       link is released they are the oldest entries and win two offers in a
       row, and an entry for another link behind them is acknowledged after
       14 cycles.
     - medium
     - A full skid makes the link hot as well, so it stays hot for seven
       cycles after the release and its parked entries leave in the buffers'
       idle cycles.
     - ``test=backpressure``, hot-then-held phase
   * - 36
     - If a lost offer alone made a link hot, two banks that share a link at
       full rate would cap each other at two entries, 0.57 acknowledgments a
       cycle. ``test=hazard`` then found pairs pending for up to 1,213 cycles
       against its bound of 1,200 on 10 of 20 seeds.
     - medium
     - A link becomes hot only when two buffers lose offers for it in one
       cycle, or its skid is full, and then stays hot on every lost offer.
     - ``test=hazard``, ``make hot-seeds``, and the phase of
       ``test=backpressure`` in which two banks share one link (at least
       0.95 a cycle)
   * - 37
     - Each link arbiter moved its pointer to the buffers below the winner, so
       it always granted the lowest-numbered buffer that offered, not
       round-robin as the specification states. With every bank offering the
       hot link, banks 4 to 7 got no hot acknowledgment in 2,000 cycles, and
       their hot records waited the whole run. Release 1.2 has the same
       arbiter.
     - high
     - Fixed in release 1.3: the pointer moves to the buffer after the
       winner. Every bank then gets 250 hot acknowledgments in the same run.
     - ``test=backpressure``, the phase in which all eight banks send to
       one link (each bank at least half its share)
   * - 38
     - With two or more hot pairs per bank whose records alternate, the
       second entry of a hot link always went to the other pair's fresh
       record, so half of the hot pairs were never acknowledged while the
       load lasted, though their records kept coming.
     - high
     - A hot link takes a fresh acknowledgment only with no entry
       outstanding, and a second one only for a pair already deferred, so the
       pairs take turns. The worst hot latency was then 28 cycles with two
       pairs a bank and 80 with eight.
     - ``test=backpressure``, the hot-pairs phase (every hot pair
       acknowledged within 400 cycles)
   * - 39
     - When every bank's hot records fall in the same cycles and each bank's
       other records go to a link of its own, every buffer holds an entry for
       another link in three cycles of four. The hot link is offered only in
       the fourth and carries 0.25 acknowledgments a cycle, against the 0.8
       of the staggered case, with hot records waiting for thousands of
       cycles. The other links keep their latency.
     - high
     - With two offers a cycle (row 45) a buffer offers its hot entry beside
       its other entry, and the hot link carries 1.0 a cycle.
     - ``test=backpressure``, aligned phase, figure
       ``aligned_hot_acks_per_cycle`` (0.250 with one offer, 1.000 with
       two)
   * - 40
     - With one stop bit for held and hot links, each bank parked up to two
       entries for every held link down to its last credit. With three or
       four links held off under the workload, 20% and 25% of the other
       links' acknowledgments were deferred and some waited over 1,000
       cycles, against 1.9% and 2.5% in release 1.2.
     - high
     - The stop station carries the stop bits and the hot marks apart (32
       bits). A held link takes no new entries, as in release 1.2, and a hot
       link takes the hot caps. With four links held, 0.34% were deferred and
       the longest wait was 46 cycles.
     - ``test=backpressure``, the phases with four links held and with four
       hot links (no free-link acknowledgment deferred)
   * - 41
     - A deferred acknowledgment has no bound at full load, since no sweep
       runs and the pair may get no further record. A brief collision that
       capped a link could so keep one pair's acknowledgment for thousands
       of cycles.
     - medium
     - A link becomes hot only when three buffers meet on it, and the
       specification states that at full load a deferred pair without further
       records waits until the load drops, as a held link's pairs did in
       release 1.2.
     - specification, section Egress links and stop bits
   * - 42
     - The east end had 21.9 ps of setup slack in release 1.2, and the fix
       adds the mask gate on each space bit and new loads on the offers.
     - medium
     - The fixed RTL is implemented whole, so placement and repair size the
       east end again, and the sign-off times it.
     - sign-off ``slack`` of release 1.3
   * - 43
     - With every acknowledgment's link drawn at random, the share deferred
       rose from 21.3% to about 26%.
     - low
     - Stays, as part of row 28's figure.
     - ``test=backpressure``, figures ``random_link_*``
   * - 44
     - The hot mark lasted seven cycles, where the text said eight.
     - low
     - The specification and the interface now say seven.
     - specification, section Egress links and stop bits
   * - 45
     - With acknowledgments on link (b + c) mod 16 from bank b in cycle c and
       link 5 held for four cycles, a buffer that lost one offer stayed one
       entry behind for as long as its bank emitted every cycle, since it
       received as many entries as it sent. The backlog passed from buffer to
       buffer, and after the hold 22% of the acknowledgments took 14 cycles
       and 2.8% were deferred, in every window to the end of the load.
     - high
     - Each buffer offers two entries a cycle, the oldest whose link has
       space and the oldest after it for another link. A buffer can send two
       while its bank pushes one, so a backlog drains once the links are
       free.
     - ``test=backpressure``, staggered hold and staggered hot link phases
   * - 46
     - With one pair of a hot link deferred after the other, both alternating
       every eight cycles, the freed entry came back every 32 cycles and
       always found the same pair's record first, so the other pair was never
       acknowledged while the load lasted.
     - high
     - Each bank keeps one turn for the second entry of a hot link: the
       first pair deferred while no turn is held takes it, and no other pair
       of the link gets the second entry until that pair is served, the link
       cools, or eight other deferred pairs were refused. With two offers
       alone the hot link carries 1.0 a cycle in this case, but a directed
       sweep of 7 to 12 banks and 1 to 8 pairs a bank still found starved
       pairs at 10 banks with 5 pairs and 12 banks with 3 and 6 pairs, where
       the entry's period is again a multiple of the pairs' turn. With the
       turn those three pass (the other 45 points were not run again). The turn leaves more pairs deferred when links are
       held, and their acknowledgments, sent later by sweeps, meet the
       acknowledgments of that cycle's records on their link, which is
       contention: the held turns phase counts a late acknowledgment within
       16 cycles after such an acknowledgment on its link apart (four, at
       14 cycles, on seed 2).
     - ``test=backpressure``, aligned phase, figures
       ``aligned_hot_pair_share_min_pct`` and ``aligned_hot_pair_wait_max``
   * - 47
     - The AXI ready and valid outputs were gated by the leaf of the
       two-register reset tree, so they fell one edge after the first edge
       that sampled ``axi_rst_n`` low, and were never low during a reset of
       the minimum length.
     - medium
     - The slave registers the pin once more and gates the outputs with that
       register too, so they fall at the first edge.
     - ``test=reset_axi``, reset with a response waiting
   * - 48
     - With one to four links held in turn while the others carry traffic on
       distinct links, the entries that the banks emitted before the stop bit
       reached them keep their credits for the whole hold. With three or four
       links held, a bank has too few credits left for the free links.
     - medium
     - Each bank has twelve credits (row 55), so the entries held for up to
       four links leave enough for the free links, and none of their
       acknowledgments is deferred during the holds. Some are still late or
       deferred just after a release (specification, section Overloaded
       link).
     - ``test=backpressure``, held turns phase, figures
       ``held_turns_hold*``
   * - 49
     - A pass-over flag that counted ready entries, not links, stayed set for
       a buffer that always held two entries for one busy link that was not
       hot. Its second offer then found no other link, and a hot link's entry
       waited in that buffer without end.
     - high
     - The mask is set only while the buffer holds entries for two or more
       links that are neither hot nor out of space, counted without the
       links whose last entry a granted offer takes.
     - review with a cycle model of the east side; a mutant that counts
       entries (``eco/mutants/``)
   * - 50
     - A hot mark that ends while the banks still send to the link lets the
       banks emit up to ``LINK_CAP`` entries for it before it turns hot
       again. With the banks' hot records unevenly staggered, or at seven
       banks, a bank can then run out of credits and defer an acknowledgment
       for another link.
     - medium
     - The mark is not changed, because holding it while the link is still
       granted would lower the random order's hot-link rate. The entries
       that the banks emit while it is clear take at most ``LINK_CAP`` of
       each bank's twelve credits, which leaves six for the other links
       (row 55). The staggered phases at seven, eight and twelve banks defer
       none.
     - ``test=backpressure`` with ``+define+ACKAGG_NUM_BANKS=7`` and ``12``
       (outside the twelve runs)
   * - 51
     - The east end's one-cycle path grew with the second offer (space bits,
       two offers, link arbiters, grants, the buffers' state), and the
       block's area with it, in an outline frozen at release 1.2's.
     - medium
     - The hot marks and the pass-over mask are registers of their own, the
       entries never move, and a slot's register is written only by a push,
       so the path ends at data inputs. With twelve slots (row 55) the path
       missed the clock by about 110 ps, so only the oldest entry of each
       link, marked by a head bit, is offered, the second offer is the head
       with exactly one older head with space, and each buffer sends the
       link arbiters a request bit for each link instead of the offered
       link's number. The offers equal those of the earlier logic in every
       cycle of the twelve runs. The east logic then filled its placement
       region to 98.6% and the routed design still missed by 8.6 ps, so the
       region also takes the southern band back to station B. The sign-off's
       slack check reads +22.8 ps setup and +9.2 ps hold.
     - run H7
   * - 52
     - At twelve banks the first record of one pair on link 5, 27 cycles
       into the staggered load, is acknowledged after 16 cycles, on every
       seed and with either east side.
     - low
     - Open, not traced.
     - ``test=backpressure`` with ``+define+ACKAGG_NUM_BANKS=12`` (outside
       the twelve runs)
   * - 53
     - At twelve banks, with four hot links that the other eleven banks load
       and one bank sending one record in five to two free links, the
       bank's buffer can hold entries for two hot links older than its free
       entry. They take both offers while the buffer holds entries for only
       one other link, so the pass-over mask stays clear and the free entry
       waits. Two free entries then hold the credit that the hot links leave,
       and 1 of 100 free-link acknowledgments is deferred (a probe of bank
       3's state at the deferral: no credit left, eight entries for links 8
       to 11, 0 and 1). The specification's rates are for one hot link.
     - low
     - Listed, not changed: no new feature beyond the repairs. At eight and
       seven banks the phase defers none.
     - ``test=backpressure``, hot-credit phase without holds, with
       ``+define+ACKAGG_NUM_BANKS=12`` (outside the twelve runs; fails)
   * - 54
     - With the turn on a hot link's second entry, three banks whose records
       all went to one link, each to 24 pairs in turn, gave the link 0.73
       acknowledgments a cycle. The pair that held the turn got its next
       record 24 cycles later, mostly after the link had cooled, and the
       second entry waited for it unused.
     - high
     - A hot link takes up to three entries of a bank: one for any
       acknowledgment and two for deferred pairs, of which the turn reserves
       only the last. Three banks now give 0.83 a cycle and four 0.97, and
       the turns of row 46 stay.
     - ``test=backpressure``, three-bank phase, figures
       ``hot_link_three_banks_hot_acks_per_cycle`` and
       ``hot_link_four_banks_hot_acks_per_cycle``
   * - 55
     - When every bank received three records in a row for one link whose
       hot mark was clear, each bank emitted three entries for it before the
       mark reached it. The link carries one a cycle, so those entries held
       three of each bank's eight credits for up to 24 cycles, and 1.1% of
       the other links' acknowledgments were deferred although each bank
       sent them at most six in seven cycles. Longer runs of records left
       up to ``LINK_CAP`` entries of a bank waiting.
     - high
     - A bank learns that a link is contended only about six cycles after
       its first entry for it, so it must be able to leave ``LINK_CAP``
       entries waiting and still serve six in seven to the other links.
       Each east buffer has twelve slots and each bank twelve credits. Runs
       of three, five and eight such records defer none.
     - ``test=backpressure``, burst phase, figures ``hot_link_burst_*``
   * - 56
     - At seven banks the aligned phase's hot link carries 0.875 a cycle,
       the figure that the specification gives for seven banks, and the
       phase holds it to 0.95, so the phase fails there, with the earlier
       RTL as well.
     - low
     - Listed. The phase's bound is derived for eight banks.
     - ``test=backpressure`` with ``+define+ACKAGG_NUM_BANKS=7`` (outside the
       twelve runs; fails)
   * - 57
     - With two or more links hot because the banks ask them for more than
       one acknowledgment a cycle, a buffer can hold heads for two hot links
       that are older than its one free-link entry. Both offers go to them
       and lose, and the pass-over mask stays clear, since the buffer holds
       entries for only one other link, so the free entry waits. At eight
       banks the free-link acknowledgments of a bank that sends them one
       record in five (four hot links) take up to 15 cycles (17 before the cap
       of row 63), and one in ten
       beside three hot links and a burst up to 22 (26 between the mend of
       row 61 and the cap of row 63), where the interface
       gives 13 cycles for links that get at most six of any seven and
       names this case as the exception. None is deferred on seed 1 (row
       60). This is the cause of row 53 without the deferral.
     - medium
     - Listed, not changed: no new feature beyond the repairs. The
       specification's rates are for one hot link. The two phases judge
       deferral and report the latency. Masking the hot links also while
       the buffer held one free link beside two hot ones took both phases
       to 12 and 14 cycles, but made free links late and deferred during
       the holds of the held-turns phase on bench seed 14, so it was not
       kept (record H11).
     - ``test=backpressure``, hot-credit phase without holds and
       burst-credit phase (latency printed, not judged)
   * - 58
     - The timing model of the shift mode at the fast corner gives the hold
       check of ``s_axi_bready`` 2.32 ps less slack than the block itself
       (-150.63 against -148.31 ps), where the view check allows 2.0 ps of
       pessimism. Every other port of the four views lies within the band.
     - low
     - Not traced. The model errs on the safe side. On run H9's layout
       every arc lies within the band and the check passes; on run H11's the
       same port's shift-mode arcs lie 9.7 ps (setup) and 3.8 ps (hold)
       below the block's slack at both corners, and the check fails.
     - ``make views-check`` (failed on run H7's layout, record H8, and on
       run H11's; passed on run H9's)
   * - 59
     - A hot entry that its buffer offers in every cycle should be granted
       within ``NUM_BANKS`` - 1 cycles by the round-robin, 19 cycles from
       its record at eight banks, and the hot-beside-stream and pass-over
       phases hold it to that (18 in both). With the pass-over phase run
       after the hot-beside-stream phase instead of before it, its watched
       record took 20 cycles on the design.
     - low
     - Open, not traced. The twelve runs keep the order in which both
       phases pass.
     - a side run of ``test=backpressure`` with the two phases swapped
       (record H8)
   * - 60
     - Bursts of six records to a link whose mark is clear take up to
       ``LINK_CAP`` of a bank's credits, and links whose marks are clear as
       well take the rest before any mark arrives, so a free-link record of
       the bank can find no credit until one comes back. In the burst-credit
       phase this happens in its first period, where the three hot links
       start with clear marks: each bank holds six entries for the burst
       link and two for each of the three others when bank 3's first free
       record comes (a probe of bank 3's counts), and 1 of 105 free-link
       acknowledgments is deferred (52 cycles) unless one of those entries
       has left in the ten cycles before. With the cap of row 63 it is
       deferred with bench seeds 2, 3, 5, 9, 11, 12, 16, 18 and 20 of the
       thirteen tried and passes with the simulator's seed 1; on the RTL
       before, with the simulator's seed 3 and 7 of 20 bench seeds (3, 5,
       11, 12, 13, 16 and 20).
     - medium
     - Listed, not changed. The twelve credits cover ``LINK_CAP`` entries
       waiting for one link that turns out contended, and the six that the
       other links need; a bank cannot tell before a mark arrives whether a
       link's entries will wait, and four links taking entries at once lie
       outside the interface's condition of six in seven for the others.
       The phase stays in the twelve runs, and the sign-off's gate-level
       check, whose runs use seeds 1 to 3, fails on it
       (``signoff/pending``).
     - ``test=backpressure``, burst-credit phase; sign-off ``gatesim`` and
       ``make hot-seeds`` (both fail)
   * - 61
     - The pass-over count left out the link of every granted offer, even
       where the link kept another entry. A buffer with entries for a hot
       link and two others had both offers granted, the mask dropped for a
       cycle although both links still held entries, and the next two offers
       went to the hot link and to a link that another bank also served.
       Both lost, and the buffer's entry for its own link waited a cycle.
       The lag held the bank's credits for that link longer, so its count
       reached ``LINK_CAP`` at six in seven and the next acknowledgment was
       deferred. With every bank sending one record in five to the hot link
       at eight banks, 12 of 4,301 own-link acknowledgments took up to 15
       cycles and 16 were deferred; with one in four at twelve banks, 9 and
       9 of 6,336.
     - high
     - A granted offer's link now leaves the count only when the offer takes
       its last entry and the push is for another link. A link holds another
       entry when one of its entries is not its head, so the count reads the
       buffer's head bits. Both phases now give every acknowledgment exactly
       12 cycles after its record.
     - ``test=backpressure``, own-beside-hot phases, figures
       ``own_beside_hot4_*`` and ``own_beside_hot5_*`` (run H9)
   * - 62
     - Built for twelve banks, ``test=backpressure`` failed in its first
       phase with acknowledgments that covered sequences not received, on
       release 1.2's and release 1.3's RTL alike, and at seven and ten banks
       too. The bench's own record of the sequences taken at the ingress
       was wrong: the simulator corrupts delete on an element of an array of
       associative arrays whose size is not a power of two, as it does push
       and pop on an array of queues. The design's acknowledgments were all
       covered by sequences taken.
     - medium
     - That array is now sized to a power of two, as the queues were, so
       the bench is unchanged at eight banks. Outside the eight-bank runs
       two limits of the bench stay: the hot-link phases send a bank's other
       records to links 2b and 2b + 1, which exist only up to eight banks,
       and at seven banks the first phase leaves link 15 without a pair, so
       its check that every other link carries acknowledgments fails. Runs
       at other bank counts use ``+east_only`` or ``+rotating_only``.
     - ``test=backpressure`` with ``+define+ACKAGG_NUM_BANKS=12`` (outside
       the twelve runs; run H9)
   * - 63
     - Three hot links could hold up to nine entries of a bank, three each
       and never the last credit. Held, none of them leaves, and a burst of
       six records to a link whose mark was still clear took the credits
       left, so the bank's next free-link record found none. With every
       bank's records on three hot links, the links then held and every bank
       sending six records to a fourth link, bank 3's first free-link
       acknowledgment was deferred (52 cycles), where up to four held links
       must leave the other links undeferred.
     - high
     - The hot links together keep at most ``HOT_CAP`` = ``EAST_DEPTH`` -
       ``LINK_CAP`` - 1 = 5 entries of a bank, so a burst leaves a credit
       beside them. The sum of their entries is registered from the cycle
       before, off the M2 path. The phase now defers none, and each free
       record is acknowledged after 12 cycles.
     - ``test=backpressure``, held-burst-credit phase, figures
       ``held_burst_credit_free_*`` (fails on the RTL of commit 3319a50)

Mutants
=======

The sign-off's mutant check of run R3 left four mutants alive. The two in the
M2 prefix AND are now caught, and no input reaches the other two. With the
changes of run E1 the check catches 29 of 30 and 19 of 20 in control logic,
and only those two survive.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``from_zero[213]`` and ``from_zero[306]`` stuck at 1 in the M2 prefix
       AND of bank 4, that is bit 21 of level 3 as it enters bit 29 of
       level 4, and bit 50 of level 2 as it enters bit 54 of level 3
     - Caught by ``test=window``. The run that wraps from bit 63 then skips a
       hole at bits 14 to 21 (or 47 to 50) and clears received bits beyond
       it, and the acknowledgment is wrong. The case covers every hole
       position in every bank, which catches an operand stuck at 1 in any
       AND of the tree from bit 0 that drives a bit below 63.
   * - bit 1 of ``above | below_last`` stuck at 0 in ``last_range`` of bank 3
     - Not reachable, see below.
   * - ``input_is_sweep`` stuck at 1 in bank 5
     - Not reachable, see below.

The last range only enters the due test as due_below and not reach_last, and
due_below is the wrap flag, which is set only when (cum_seq − last_fwd) mod
2^24 is 2^24 − 64 or more. With fwd_pending set the op is due anyway, so the
range matters only with fwd_pending clear. Every op leaves its pair in one of
three ways: with fwd_pending set, emitted with last_fwd = cum_seq, or not due,
which means that the lag is below the threshold and so at most 65,534. OPEN
and the init walk leave a lag of 0, and READ changes nothing. With fwd_pending
clear the lag therefore never exceeds 65,534, the wrap flag stays clear, and
the range never reaches an output while the threshold has 16 bits.

With the sweep flag stuck at 1, a cancel would also drop a record or command
in the bank input register whenever the station delivers an op for the same
row one cycle later. The arbiter bars every requester, the command slot
included, whose row is the row it granted in the previous cycle, and the
station passes the grants on in order. After the init walk the input register
holds an op or a sweep in every cycle. No op reaches a bank before that,
because the core reports ready one cycle after every walk has ended and only
then takes records or commands, and the first sweep fills the input register
in the cycle after the walk. Two
ops of one row are therefore never one cycle apart, which the bank pipeline
model also checks, and the flag only decides the sweep case, where it is 1
anyway.

Release 1.3 has mutants of its own in ``eco/mutants/``, 26 patches of its
changed logic, from STOP_CAP raised to 6 to the second offer on the first
one's link. ``make hot-mutants`` runs each in a copy against
``test=backpressure`` on seed 1, ``test=hazard`` on seeds 1 to 4 and
``test=reset_axi`` on seed 1, and fails while any survives. Three phases at
the end of ``test=backpressure`` and a bound on the aligned phase's rate
were written for the mutants that survived the bench before them, and
caught them on the RTL before twelve credits:

- ``no_credit_spare``: the hot-credit phase again without its holds, with one
  record in five for a free link, which brings the bank to its last credit
  now that buffers drain two entries a cycle. The mutant defers 2 of 100
  free-link acknowledgments, the design none.
- ``granted_link_kept`` and ``taken_ready_inverted`` (the pass-over's count
  of ready links after the grants): a bank's records for a hot link, one in
  about 65 at uneven gaps, while it streams to the other fifteen links and
  three banks load the hot link. The design acknowledges each within 14
  cycles, both mutants after up to 139 (bound ``MAX_LATENCY`` + 8 = 21).
- ``pass_over_counts_entries``: the case of row 49, the same records while
  the bank and a partner send all else to one link that two buffers offer
  and that never turns hot: 29 cycles, the design 14.
- ``hot_hold_two``: the aligned phase's hot-link rate, judged at 0.95,
  is 0.937; the design gives 1.000.

With twelve credits and the head bits (record H7) the three mutants whose
lines changed follow the new logic, and two new ones drop the hand-over of
the head bit to a link's next entry (``head_not_passed``) and the head bit of
an entry pushed behind its link's last leaving entry
(``push_head_kept_back``): 26 in all. All 26 ran on this RTL with the six
runs of ``make hot-mutants``, each built by hand as that target builds it
(records H7 and H8). Seventeen were caught by the bench of record H7, and
nine survived. Four phases at the end of ``test=backpressure`` now catch
five of them:

- ``stop_cap_6``: every bank fills three entries on each of two hot links,
  the links are held, and each bank then sends six records in seven to a
  free link of its own. Six credits serve six acknowledgments in seven
  cycles, so none may be late or deferred. The design gives 12 cycles and
  no deferral over 1,296 records, the mutant 875 deferred and up to 269
  cycles.
- ``no_credit_spare``: bursts of six records to a link whose mark is clear
  take a bank's credits, and the bank's other records go to three hot links
  but one in ten to a free link. A hot link never takes the last credit, so
  no free-link acknowledgment is deferred. The mutant defers 6 of 105, the
  design none. The phase relies on a credit coming back between the burst
  and the bank's first free record (eleven cycles), which no document
  states, and judges deferral only (row 57).
- ``turn_ignored``: every bank sends every record to link 7, to two and
  then four pairs in turn. At eight banks a bank's entry comes back every
  eight cycles, a multiple of the pairs' order, so without the turn the
  same pair takes it each time. The fewest acknowledgments of one pair in
  500 cycles are 31 and 15 on the design, 0 and 0 on the mutant.
- ``granted_link_kept``, and with it ``taken_ready_inverted``: the other
  banks load link 11 while bank 3 streams one record a cycle to the other
  fifteen links, with one for link 11 every 40 to 46 cycles. The buffer
  then holds one other link at a time, too few to pass link 11 over, so its
  entry is offered every cycle and the round-robin grants it within
  ``NUM_BANKS`` - 1 cycles: at most 19 cycles at eight banks. The design
  takes 18, both mutants 421.

A fifth phase catches ``no_pass_over`` and ``push_ready_dropped``. With two
offers a cycle, a buffer that holds its hot entry and one other entry offers
both, so the mask changes nothing. It matters when a buffer holds entries
for two other links beside a losing hot entry, which needs one of them to
have just lost its link to another buffer, and it shows at the ports only
when the entry that the hot entry holds back then meets a later entry on
its own link and loses again. In the pass-over phase bank 0 streams six
records in seven to the fifteen other links while the other banks load
link 11, with two records for link 11 in each period of 70 or 77 cycles.
In the cycle after the second, bank 1 sends a record to the link of bank
0's record of that cycle and wins it, and a cycle later bank 2 sends one to
the link of bank 0's next entry. The design sends both of bank 0's entries
at once and every free-link acknowledgment leaves within 13 cycles; both
mutants hold one back a cycle, and it leaves after 14. The watched hot
record is granted within ``NUM_BANKS`` - 1 cycles, 18 on the design and
610 with ``taken_ready_inverted``.

The five phases pass at seven and at twelve banks (``+east_only``, where
the twelve-bank runs fail only on row 53). Two survive:

- ``hidden_from_hot``: the mask lags the marks by one cycle only at the
  edges of a hot mark, and delays an entry only while the buffer holds
  entries for two other ready links. One of them has then already waited
  for a contended link, and no document bounds that wait. The pass-over
  phase keeps link 11 hot throughout, so it does not reach the lag either.
- ``hot_full_low``: a full skid is also the link's stop bit, and the banks
  read both through the same register, so nothing is emitted for the link
  while it is set either way. What remains are the hot caps in the seven
  cycles after the skid drains, and a link that only its skid makes hot is
  offered by at most two buffers, so a bank never builds up entries on it.
  Holds of 1 in 2, 4 in 8, 3 in 4 and 6 in 8 cycles and a link shared by
  two banks gave the same credits and no deferral on the design and the
  mutant.

Each needs a better test, or a case that shows it cannot change what
leaves the block.

The mend of row 61 added ``twice_ignored`` and ``refill_ignored`` (one half
of the mend each), both caught by the own-beside-hot phases, and the cap of
row 63 adds ``hot_cap_ignored`` (no cap) and ``hot_extra_ignored`` (the emit
in the write-back register left out of the sum): 30 in all. On the RTL with
the cap, ``hot_cap_ignored`` is caught by the held-burst-credit phase and
``hot_extra_ignored`` by the burst-credit phase, which the design itself
fails on other seeds (row 60), so that catch rests on seed 1 (record H11).
``no_credit_spare`` survives on the RTL with the cap: the hot links can no
longer reach the last credit in any phase, since that needs six or more
entries of other links in flight beside hot links that are under the cap.
It needs such a phase.
