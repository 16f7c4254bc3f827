R9: release 1.1
===============

R9 is a clean clone of commit 2a9f81e, built by ``make signoff`` with the
sign-off's release bars (``SIGNOFF_FLAGS=--release``). The commit differs
from release 1.0 (commit 365c907, run R8) in the bump array, which lies half
a pitch further north with a row over the macro band (commit 06f0bd1), and in
an empty pending list. The flow's inputs are those of R8, and the flow rebuilt
the same layout: the clock trees, the hold buffers by class and every slack
below equal R8's. The flow took 8 minutes to the GDS and the ECO stage, and
the clone stood beside the locked limits, so ``lock`` was judged this time.

The release bars compare the figures with the record of R8
(``runs/signoff.csv``), which has no drop figure.

The sign-off's report
---------------------

The sign-off passed with the release bars, after 3 h 34 min from the start of
``make signoff`` (``/usr/bin/time -v``: 19.9 GB at the peak of one process).
The report, in the order the items finished:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  crossings    2 of 2 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  bench        16 of 16 items passed, 829 s
   PASS  placement    4 of 4 items passed, 928 s
   PASS  coverage     3 of 3 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 1001 s
   PASS  grid         7 of 7 items passed, 1576 s
   PASS  gatesim      24 of 24 items passed, 1823 s
   PASS  power        4 of 4 items passed, 1880 s
   PASS  macros       7 of 7 items passed, 1910 s
   PASS  electrical   13 of 13 items passed, 2235 s
   PASS  parasitics   3 of 3 items passed, 2235 s
   PASS  slack        36 of 36 items passed, 2238 s
   PASS  corners      11 of 11 items passed, 2238 s
   PASS  ir           2 of 2 items passed, 2442 s
   PASS  drc          3 of 3 items passed, 2707 s
   PASS  mutants      2 of 2 items passed, 3011 s
   PASS  routing      6 of 6 items passed, 12062 s
   PASS  exceptions   3 of 3 items passed, 12493 s
   PASS  constrained  19 of 19 items passed, 12494 s
   PASS  clocks       16 of 16 items passed, 12494 s
   PASS  sdc          21 of 21 items passed, 12497 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ackagg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slacks that the sign-off's timing wrote, with 5% derates and the
specification's uncertainties, equal R8's in every digit of the report:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, SS
     - +21.5 ps
     - +18.8 ps
   * - ``func``, FF
     - +204.9 ps
     - +9.2 ps
   * - ``shift``, SS
     - +4.46 ns
     - +18.8 ps
   * - ``shift``, FF
     - +4.71 ns
     - +9.2 ps

The bench gave 8.000 records a cycle, at most 12 cycles from an ingress record
to its acknowledgment, and exactly 2 cycles through the pass-through, so the
first two exit criteria hold on this build. The power at the workload is
145.6 mW, 93.5 mW of it in the register files. ``not applicable`` means that
the configuration lists nothing for the check: no frozen database, no rebuilt
view, no hardened sub-block and no fault special to the project, and the kit
has no antenna rules. The two surviving mutants are R8's (29 and 97), which the
review table argues no input can reach, and the DRC deck ran on 99 of the
die's 494 windows with no judged marker.

The drop
--------

With the array of the integration notes the drop is 2.42% on VDD and 2.82% on
VSS, the figures that trial G9 read on R5's routing:

.. code-block:: text

   VDD  Worstcase IR drop: 1.70e-02 V   Percentage drop  : 2.42 %
   VSS  Worstcase IR drop: 1.98e-02 V   Percentage drop  : 2.82 %

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and bump array
     - VDD
     - VSS
   * - R3
     - one strap a macro, rows at 36.7 and 86.7 um, macros at 9.85 mW
     - 10.09%
     - 10.44%
   * - R5
     - one strap a macro, rows at 36.7 and 86.7 um
     - 6.12%
     - 6.35%
   * - R8
     - band grid, rows at 36.7 and 86.7 um
     - 3.39%
     - 3.79%
   * - R9
     - band grid, rows at 11.7, 61.7 and 111.7 um
     - 2.42%
     - 2.82%

The project's own checks
------------------------

Every own check passed. The bus plan's agreement check read no difference in
position or length and 0.0000 ps in slack, so the third exit criterion holds
on this build.

.. code-block:: text

   PASS  check-floorplan
   PASS  check-targets
   PASS  check-targets-bad
   PASS  bump-sites-check
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  reset-x
   PASS  reset-x-rtl
   PASS  reset-x-bad
   PASS  views-check
   PASS  views-check-bad
   PASS  hold-classes
   PASS  hold-classes-bad
   PASS  bench-seeds
   PASS  bench-seeds-bad
   PASS  equivalence
   PASS  equivalence-bad
   PASS  bus-plan
   PASS  bus-plan-bad
   PASS  bus-plan-check
   PASS  bus-plan-check-bad

``make bench-seeds`` passed 120 runs of 120 (six tests on 20 seeds). The
hold buffers by class are those of R5 and R8: 1,097 on scan shift paths, 24
at the register files, 2,044 behind input ports and 1,704 others, 4,869 in
all.

What failed or went unchecked
-----------------------------

- A second sign-off without the release bars was started twice beside R9,
  with its own output folder, and the kernel ended it for memory both times
  (after 7 and 6 minutes, 15.3 and 16.5 GB in its main process), as it was
  marked to be the first to go. One whole sign-off at a time fits this
  machine's 47 GB.
- The sign-off's DRC deck ran on 99 of the die's 494 windows.
- ``make bench-seeds-short`` is not part of CI. The bench's own compile took
  33 minutes in R9. Beside the sign-off, a trial that split the generated
  code into smaller files took 23 minutes, and one at -O1 was stopped after
  20, since one generated function of 22 MB is compiled as a whole. CI already takes about
  13 minutes.
