M1: the bank pipeline model after the expiry fix
================================================

Run M1 is ``make model`` with rumur 2025.02.02 on four threads, on commit
2a9f81e with the changed model uncommitted. The fix of run E1 (commit 741760c)
moves the sweep pointer past a cancelled row and has records test the expiry
as sweeps do. The bank pipeline model was older than that fix. It kept the
pointer on a cancelled row, had two rows, and checked only that row 1 is swept
within 4 idle slots while it gets no ops. Its table in the specification,
section Murphi models, described the old rule.

Change
------

The model now keeps the pointer as the RTL does. An idle slot sets it to the
row after the one the sweep reads, and a cancel sets it to the row after the
cancelled sweep's row. The cancel therefore writes the value the pointer
already holds, because the sweep's issue moved it one cycle before. A
temporary assertion on this passed over the whole state space. The row-wait
property now covers every row. A row is read when a sweep, a record or an OPEN
of that row leaves the input register, and no row may see more than 3 idle
slots between two reads. This is one idle slot per row, the bound of the
specification, section Age and expiry, and a limit of 2 fails. With two rows
the old cancel rule passes this check (92,995 states), so the model now has
three.

.. code-block:: text

   before
   158655 states, 567723 rules fired in 1s.
   after
   23765729 states, 127670543 rules fired in 112s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Rows
     - 2
     - 3
   * - Pointer after a cancelled sweep
     - kept on the cancelled row
     - the row after it, as in the RTL
   * - Row-wait property
     - row 1 with no ops swept within 4 idle slots
     - every row read within 3 idle slots
   * - States, rules fired
     - 158,655, 567,723
     - 23,765,729, 127,670,543
   * - Run time on 4 threads
     - 1 s
     - 112 s, 0.8 GB

The pair protocol model did not change and gives the same 961,664 states and
18,345,344 rules fired as before, in 53 s. Both models end with
``No error found.``

Deliberate bug
--------------

A copy with the old cancel rule fails within a second. On one thread the
shortest trace is six cycles long. A sweep of row 1 is cancelled by a record
of row 1, the pointer goes back from row 2 to row 1, and row 2 then waits a
fourth idle slot.

.. code-block:: text

   mkdir -p /tmp/old_cancel
   sed 's/next_sweep_row := (input.row + 1) % ROWS;/next_sweep_row := input.row;/' \
       model/bank_pipeline.m > /tmp/old_cancel/bank_pipeline_old_cancel.m
   rumur --threads 4 --output /tmp/old_cancel/bank_pipeline_old_cancel.c /tmp/old_cancel/bank_pipeline_old_cancel.m
   cc -O2 -mcx16 -o /tmp/old_cancel/bank_pipeline_old_cancel /tmp/old_cancel/bank_pipeline_old_cancel.c -lpthread
   /tmp/old_cancel/bank_pipeline_old_cancel

   row not read within one round of idle slots
   1 error(s) found.
   58538 states, 61654 rules fired in 0s.

The other broken rules of the specification's table were run again on the
three-row model and fail with the same checks as before: no forwarding from
the second history register or from the M2 result register, no sweep cancel,
no same-pair rule, and a pointer that waits for a barred row. The state count
at the error varies between runs on four threads.

Not checked
-----------

The model still leaves out READ, so the extra round that a READ at the
pointer's row costs is not checked. A run with the old cancel rule and a limit
of 8 idle slots, to show a row that is never read, did not finish in 300 s
on one thread. Four rows were not tried.
