Murphi models
=============

The ordering rules of the pair state and the bank pipeline that applies them are model-checked in Murphi with rumur. There are two small models in ``model/``, each at the smallest size at which requests for one pair or one row collide. The bank model has one row more than that, for the sweep pointer. ``make model`` generates each verifier, compiles it with ``-O2 -mcx16``, runs it on four threads with a limit of five minutes, and fails on any error, violation, crash or time-out. It runs outside CI.

Pair protocol model
-------------------

``model/pair_protocol.m`` follows one pair as messages. The sender sends sequences in order, and the destination returns records for any sequences that were sent, in any order, duplicates and late records included. The bank takes one record or one sweep at a time and applies the pair rules of the specification, section Memories, exactly: the merge with its merge, beyond and duplicate split, the advance, the due test with fwd_pending, and the emit test on total credits, the link's own count and the stop bit. Emitted acknowledgments go into the bank's east buffer in order, leave it towards the sender when the egress takes them, and return their credit to the bank. Other pairs of the same bank take and return credits at any time, and the stop bit toggles at any time.

The sizes are scaled down by the same ratios as the real fields.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - sequence space
     - 2^24
     - 16, pair opened at 13 so that the space wraps
   * - window
     - 64 bits
     - 4 bits
   * - beyond the window
     - 64 to 2^23 − 1
     - 4 to 7
   * - duplicate
     - 2^23 and above
     - 8 and above
   * - record mask
     - 8 bits
     - 2 bits
   * - sequences sent per run
     - unbounded
     - 8
   * - threshold
     - 1 to 65535
     - 1 and 2
   * - east buffer, link cap
     - 12, 6
     - 3, 2

With 8 sequences sent, every late record is at most 8 behind cum_seq, so each record is classified as it would be at full size. The age test is left open: a sweep may find a pair with cum_seq ≠ last_fwd expired or not.

The model checks these properties.

* cum_seq never passes a sequence that has not been recorded, and neither does an acknowledgment taken upstream.
* Acknowledgments taken upstream never go backwards, and last_fwd never passes cum_seq.
* The bit of cum_seq in the window is always clear.
* Credits add up (free credits, this link's entries, other links' entries), and a credit never returns for a link with no entry outstanding.
* Every sent sequence is acknowledged. The sender may stop sending at any point, and from every reachable state a state must be reachable in which it has stopped, the east buffer is empty, the last acknowledgment taken upstream equals the number of sequences sent, last_fwd equals cum_seq and fwd_pending is clear.

Bits beyond the window are dropped by design, so the last property needs the sender to send them again. We let a stopped sender resend records from its last acknowledged sequence, but only after an acknowledgment that the bank emitted after the loss has reached it. This is the role of the immediate acknowledgment of a beyond-window record, and it makes the model fail if that acknowledgment can be held back for ever.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` runs one bank cycle by cycle with three pairs that map to three rows of the bank. Each clock edge moves every stage at once: the west arbiter's grant into the select register, the crossbar station, the bank input register, the read data register, M1, the M2 result register (which is the write-back register) and the two history registers. The macro captures the read address on the edge that loads the input register and writes the M2 result register on the next edge. A read of the row that is written on the same edge returns an undefined value. M1 takes its input youngest first from the M2 result register, the first history register, the second history register and then the read data. The history registers advance every cycle, bubbles included.

The arbiter grants a record or an OPEN for any row, or nothing, and never the row of its previous grant. In a cycle where the station holds no op (an idle slot) the bank puts a sweep into the input register. The sweep reads the pointer's row, or the next row when the op leaving the input register has the pointer's row, and the pointer moves to the row after the one the sweep reads. A sweep in the input register becomes a bubble when the station holds an op for its row. The pointer then goes to the row after the cancelled one, which is where the sweep's issue had already put it. The op that cancelled the sweep reads the row one cycle later, and records test the expiry as sweeps do. The pair state is abstracted to a version number per row (0 to 3). A record or a sweep adds one to the version it reads, and an OPEN sets it to zero without reading it. A reference copy of each row's version is updated in op order as the ops pass M1.

The model checks these properties.

* Every record and sweep sees at M1 the reference version of its row, that is, the state left by all older ops to that row.
* Two ops for one row are never at distance 1.
* M1 never uses an undefined macro read.
* When the pipeline is empty, every macro row holds its reference version.
* Every row is read by a sweep, a record or an OPEN within 3 idle slots of its previous read, that is, within one idle slot per row. This is the bound of the specification, section Age and expiry (128 idle slots at full size). A row with no ops of its own is read by sweeps alone, so this covers the quiet pair. With a limit of 2 the check fails, so 3 is also the worst case.

There is no deadlock to look for in this model because the pipeline never stalls.

Runs
----

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time on 4 threads
   * - pair protocol
     - 961,664
     - 18,345,344
     - 60 s (14 s search, the rest proving the liveness property)
   * - bank pipeline
     - 23,765,729
     - 127,670,543
     - 112 s

Both models end with no error. Each check was also seen to fail on a model with one rule broken, as listed below.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Check that fails
   * - fwd_pending never set
     - every sent sequence is acknowledged
   * - set bits beyond the window merged into the window
     - cum_seq passes an unrecorded sequence
   * - east buffer sends the youngest entry of a link first
     - acknowledgment goes backwards
   * - no forwarding from the second history register
     - M1 uses an undefined macro read
   * - no forwarding from the M2 result register
     - op does not see the state left by older ops
   * - no sweep cancel
     - same row at distance 1
   * - arbiter without the same-pair rule
     - same row at distance 1
   * - sweep pointer waits for the row of the op in the input register
     - row not read within one round of idle slots
   * - cancelled sweep leaves the pointer on its row
     - row not read within one round of idle slots

What the models leave out
-------------------------

The pair model has one pair on one link and abstracts the age counter, so it says nothing about age wraps or the sweep round time. It starts from an opened pair and leaves out commands after the start, the coalescer and the ingress queues. The pipeline model has one bank with three rows, abstracts the state word and the window to a version number, and leaves out READ, the init walk, resets, the emit path and credits. A READ that meets the pointer at its row costs its pair one more round, which the model does not show. Neither model covers more than one bank or the east arbiters.

Findings and decisions
----------------------

**Sweep pointer blocked by a hot pair.** The first sweep rules said that a sweep is never issued for the row of the op in the input register, and that a cancelled sweep leaves the pointer where it was. They did not say whether a sweep whose row is barred waits or moves on. If the pointer waits, one pair whose records reach its bank every third cycle stops every sweep in that bank for as long as its traffic lasts. The bank input register then repeats this pattern (row 0 is the busy pair, with the pointer on row 0).

.. list-table::
   :header-rows: 1

   * - Cycle at the input register
     - Station
     - Input register
   * - c
     - empty
     - record, row 0
   * - c + 1
     - empty
     - bubble (sweep of row 0 barred by the record)
   * - c + 2
     - record, row 0
     - sweep of row 0, cancelled by the station
   * - c + 3
     - empty
     - record, row 0

No other pair of the bank is swept, so an advance below the threshold is never acknowledged, however old it is. We settled the rule in the model as follows: when the pointer's row is barred, the sweep takes the next row, and a completed sweep moves the pointer to the row after the one it swept. The busy pair itself is still never swept while its pattern lasts, but its own records test the expiry.

**A cancelled sweep that keeps the pointer.** The rule above is not enough if a cancelled sweep sets the pointer back to its row. A row that is busy every third slot then has every sweep of its row cancelled, and the rows behind it wait. The model has three rows, because with two a barred sweep always reads the other row and the case cannot arise. The RTL moves the pointer past a cancelled row, and records test the expiry as sweeps do, so the record that cancels the sweep reads the pair in its place. With the pointer set back to the cancelled row the model fails after six cycles: a sweep of row 1 is cancelled by a record of row 1, the pointer goes back from row 2 to row 1, and row 2 waits a fourth idle slot.

**A withheld beyond-window acknowledgment.** Without fwd_pending the pair model fails as follows (sequence space 16, window 4, opened at 13, threshold 1). The sender sends 13 to 2 and stops. A record {14, 0b10} sets the window bit of 15, which does not advance cum_seq. The egress then asserts stop, and a record {1, 0b11} covers 1 and 2, which lie 4 and 5 past cum_seq 13 and so beyond the window. Its acknowledgment is due but withheld. cum_seq still equals last_fwd, so no later sweep is due, and the sender never learns that 1 and 2 were dropped. With fwd_pending the first sweep after stop clears emits {13}.

**Forwarding and the macro.** The model confirms the table of the specification, section Memories: distance 2 needs the M2 result register, 3 the first history register, 4 the second history register because the macro read at that distance falls on the write edge, and 5 or more the macro. The history registers may advance every cycle or only on writes, because in both cases the youngest matching entry is the newest write to the row. The model uses the first. The same-pair rule must cover the command slot too, because an OPEN is an op like any other for the distance rule.

**Advance over the whole window.** A record can fill the last hole of a window whose other bits are all set, so the run count reaches the window size (64 at full size) and the window becomes empty. The first-zero search must allow for a run of 64.

Testbench cases
---------------

Each counterexample above is a case for the testbench.

* Sweep behind a busy pair. After the init walk, with threshold 2 and the age limit at its lowest, send one record to pair 8 (bank 0, row 1) that advances its cum_seq by one. Then send records for pair 0 (bank 0, row 0) so that bank 0 receives one every third cycle and nothing else, for at least three sweep rounds (about 1,200 cycles). Pair 8's acknowledgment must come out within one sweep round after its age expires.
* Withheld beyond-window acknowledgment. OPEN a pair at 0xFFFFFD with threshold 1, hold its egress link with ``out_ready`` low until its stop bit is set, and send a record {0xFFFFFE, 0x02} (acknowledging 0xFFFFFF) and then a record {0x00003D, 0x03} (64 and 65 past cum_seq). Send nothing more for that pair and release ``out_ready``. The next sweep of the pair must emit {pair, 0xFFFFFD}.
