E1: expiry under load, the sweep pointer and the bench bound
============================================================

Run E1 is the bench's expiry run on seeds 1 to 30, first on the RTL of commit
1e811e6 and then on the fixed RTL, with the bench built by ``make sim`` in
Verilator. Review row 30 had the run fail on some seeds. The bench then
allowed the age limit plus three sweep rounds (19,856 cycles), while the
specification promised the limit plus one round (17,296 cycles).

Cause
-----

We traced every late pair with a scratch copy of the bench that printed each
sweep issue, cancel and write-back of every bank. In all 30 seeds the latest
pair had its row passed over by the pointer in one to three rounds after it
expired. The pointer reaches a busy row while that row's own record sits in
the bank input register about once in nine rounds. The sweep then reads the
next row, the pointer moves two rows on, and the pair waits a whole round,
with the same odds again in the next one. Cancelled sweeps added a few idle
slots each, and the tick rounding at most 16 cycles. So no bound in rounds
held, and the three rounds of the bench were only a guess.

The trace also showed that a cancelled sweep leaves the pointer on its row.
A row that is busy every third slot, with one other row between, cancels every
sweep of its row, and then no other row of its bank is swept at all. The
pipeline model missed this because it has only two rows, and its property
covers only a row with no ops of its own.

Fix
---

Two RTL lines. Records now test the expiry as sweeps do
(``ackagg_bank_merge``, the ``due_early`` term, and its now unused ``kind``
input dropped), so the record that bars or cancels a sweep finds the pair
expired in the sweep's place. A cancelled sweep moves the pointer past its
row (``ackagg_bank``, ``sweep_row <= input_row + 1``). Every idle slot now
moves the pointer on by at least one row, every row is read within 128 idle
slots, and the specification, section Age and expiry, derives the bound from
the rate of idle slots and the tick. The bench counts the idle slots of each
bank from its own handshakes and holds every acknowledgment to that bound.
The expiry run also has quiet rows that only sweeps can find, and a second
phase with the cancel pattern above.

.. code-block:: text

   before, seed 6
   BENCH FAIL [expiry] cycle 20064: pair 18 pending for 19867 cycles (seq 004418, last ack 000000)
   new bench, old RTL, seed 1
   BENCH FAIL [expiry] cycle 21968: pair 30 pending for 17164 cycles, past its bound of 17162 (seq 633585, last ack 62fb05)
   BENCH FAIL [expiry] cycle 27261: quiet pair 320 not acknowledged while the sweeps of row 1 were cancelled
   after, seed 1
   expiry under load: 96 acks, oldest pending pair acknowledged after 17296 cycles, its bound 17562; least margin 26 cycles
   expiry with cancelled sweeps: 25 acks, oldest pending pair acknowledged after 351 cycles, its bound 523; least margin 172 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Expiry run, seeds passing
     - 28 of 30 (6 and 29 fail)
     - 30 of 30
   * - Latest pair found after it expired
     - 1,719 to 4,408 cycles
     - within its bound on every seed
   * - Oldest pending pair, seeds 1 to 30
     - 17,724 to 20,401 cycles
     - 17,195 to 17,492 cycles, against bounds of 17,245 to 17,599
   * - Least margin to the bound
     - none (the specification's 17,296 missed on every seed)
     - 1 to 105 cycles
   * - Row busy every third slot beside a quiet row
     - quiet row never swept
     - found within its bound of 523 cycles
   * - ``make bench-seeds``, 6 runs on 20 seeds
     - not present
     - 120 passed, 0 failed, 31 s
   * - Sign-off mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Sign-off coverage, lines and branches
     - 98.5%, 95.6%
     - 98.5%, 95.6%

Every other run passes as before on the default seed, with the same figures
(8.000 records a cycle, latency 12, pass-through 2 and 2), and the six runs
of ``make bench-seeds`` pass on seeds 1 to 20. The sign-off's design, bench,
coverage and mutant checks pass on the changed RTL and bench. The mutants
that survive are bit 1 of the last range in bank 3 and the cancel rule's
sweep flag in bank 5, which no input reaches (design review, section
Mutants). The window run catches the two in the M2 prefix AND.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 521 s
           note: survivor 29 (all): rtl/ackagg_bank_merge.v:178: bit 1 of 'above | below_last' stuck at 0, ...
           note: survivor 97 (control): rtl/ackagg_bank.v:61: g_bank[5].u_bank.input_is_sweep stuck at 1

Not checked
-----------

Synthesis, the layout flow, equivalence and the gate-level runs have not been
run on the changed RTL. The bank pipeline
model still keeps the pointer on a cancelled row, and its table of the
specification, section Murphi models, says the same. The expiry run covers
AGE_SHIFT 0 only, and the case of a READ that meets the pointer at its row is
not tested. The bound assumes that the pair's link has room when the pair is
found, which the run arranges by giving the quiet rows' acknowledgments their
own time.
