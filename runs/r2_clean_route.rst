R2: clean route and the first drop at bump sites
================================================

Run R2 is the layout of commit d47a576 (the outline commit after it leaves the
database unchanged), signed off in full with ``signoff run signoff/ackagg.toml
-j 4``. It took 1 h 53 min and 21.3 GB at its peak. It is the first run in
which the router, the deck and the connectivity trace find nothing, and the
first whose static drop is fed at the assumed bump sites rather than over
every strap.

Routing
-------

R1 left 132 router violations. Two causes were found in the router's report
and fixed in the floorplan:

- At the window macros of banks 0, 4 and 6 the router reached some pins from
  an M5 track 42 nm inside the pin edge. Its M4 landing then ran over the end
  of the macro's VDD band (two shorts, eleven spacing and six end-of-line
  markers). The macro's LEF leaves M5 open above it, so the floorplan now puts
  an M5 blockage on a 0.2 um strip inside every macro's pin edge, and only the
  tracks outside the edge are left.
- The south pins were one track deep (M4 0.024 um, M6 0.032 um). Every via
  onto them put its lower metal 5 to 11 nm outside the die (114 markers). A
  deeper pin of 0.072 um broke the layers' width tables and on-grid rule
  instead (266 markers), so each pin now takes the next width of its layer's
  table (0.12 um on M4, 0.16 um on M6), centred on the second track.

The router then ended with no violation, and sign-off agreed:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 838 s
           fail pending/shorts: nothing fails under the pending row ackagg:lvs:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 2847 s
           fail pending/*: nothing fails under the pending row ackagg:drc: remove the row
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
   FAIL  routing      6 of 7 items passed, 6765 s
           fail pending/*: nothing fails under the pending row ackagg:routing: remove the row

The three failures are the pending rows of R1, which must now be removed. The
deck found no M7.W.2 marker on its 99 windows after the stacks were narrowed.
The other 395 windows were not checked in this run.

Timing
------

The flow's own final report had read hold 65 ps short at the slow corner,
where sign-off found it met. The final stage timed the in-session extraction
in its two-corner session; it now writes the SPEF, reads it back into each
corner and then reports, and its figures agree with sign-off's within a few
picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - Setup, func, SS (ps)
     - +38.4
     - +43.1
   * - Hold, func, SS (ps)
     - +16.8
     - +17.6
   * - Hold, func, FF (ps)
     - +7.4
     - +8.6
   * - Setup, shift, SS (ns)
     - not reported
     - +4.69

Static drop
-----------

With the feed points at 14 bumps a net (``scripts/bump_sites.py``), the drop
read 30.1% on VDD and 30.5% on VSS, against 2.06% and 1.64% with every strap
fed in R1:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 30.129 % (at most 3), 211 mV at clock_macro_g_bank_1__u_bank_u_state_macro_u_macro26375 (126.036, 121.23)
           fail drop/VSS: 30.515 % (at most 3), 214 mV at g_bank[0].u_bank.result_row[3]$_DFF_P_ (93.177, 120.42)

The mesh had only vertical M9 straps. A strap that no bump pad covers was fed
only through the cell rails, which are 18 nm wide. The power run also showed
that the macros draw most of the current: 157.5 mW of the 209.3 mW total,
since their Liberty power comes on top of the 4 mW each that the limits add.
The next run adds horizontal M8 strips over every rail and over the macros'
supply bands, and widens the M9 straps to 2 um (record R3).

Timing audit
------------

The ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` items ended in an
error, since their session had not finished after the default 60 minutes:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 6424 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Its output showed it searching from each port in turn, 1,480 of 2,567 ports
after 52 minutes. The configuration now sets ``patience = 4``.

Not checked
-----------

The deck ran on 99 windows only. The ``record`` check failed because
``runs/signoff.csv`` had no row yet. The four audit items were not judged.
