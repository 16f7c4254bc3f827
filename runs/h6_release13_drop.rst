H6: release 1.3's drop, the macro clock taps moved apart
=========================================================

Run H5 left release 1.3's layout over the 3% drop limit at two phases of the
bump array, with clock buffers at the core's upper edge as the worst points.
This record covers the cause, the mend and a rebuild of both releases'
layouts in a clone of commit d8dc883 (15 cores, 47 GB).

Cause
-----

We read the ir reports of H5's worst phase, (37.5, 25) um. In bank 1's
channel the VSS rail at y = 120.42 um was at 22.4 mV, and the VSS rails one
row pair above and below it at 13.8 mV. Every rail row of a channel is a
piece 4.9 um long between the keep-outs, and it reaches M8 through a single
stack, under the channel's VSS strap at x = 125.48 um and under its VDD strap
at x = 122.84 um. The stack of the 120.42 um row carried 120 uA, where the
stacks of the other rows near the top carried about 7.4 uA:

.. code-block:: text

   M2,125.4150,120.4200,M3,125.4760,120.4200,1.204e-04
   M2,125.4150,119.8800,M3,125.4760,119.8800,7.431e-06
   M2,125.4150,120.9600,M3,125.4760,120.9600,7.430e-06

Both macro clock taps of the column stood on that row, each a BUFx12f of
33 uW (48 uA at 0.7 V), together with two leaf buffers of 11 uA each. The
clock tree stage places each tap 2 um into the channel at the height of its
macro's clock pins, and the window and state macros of a column have their
pins at the same height, so both taps compete for the same rows at the top
of the channel. That row stood 8.6 mV above its neighbours. The same held
for the three other worst stacks of the band:

=====================================  ======  ==============================
Rail segment                            uA     Taps on it
=====================================  ======  ==============================
VSS 120.42 um, bank 1 (x 121.7)          120   both of bank 1, two leaf buffers
VSS 120.42 um, bank 7 (x 297.5)          103   both of bank 7
VDD 120.69 um, bank 1 (x 121.7)          101   both of bank 1
VSS 120.42 um, bank 6 (x 268.2)           98   both of bank 6
=====================================  ======  ==============================

Where the legalizer had put a column's taps on different rows, a segment
carried at most 76 uA (bank 2's window tap and two leaf buffers).

Mend
----

The state macro's tap now stands 2.16 um (eight rows) below its pins, and
the window macro's tap stays at its pins. Two rows apart would already give
each tap its own VSS and VDD rails, but the legalizer had moved taps by up
to 1.2 um, so the gap leaves room for that. The rule names no instance, so
it holds when the banks' gates change.

The setting is release 1.3's alone. ``eco/hot_link.mk`` passes
``HOT_FLOW_VARS`` (``MACRO_TAP_STAGGER=2.16``) to every make of release
1.3's build, the make of ``make hot-full`` and the release checks of the
Makefile (``RELEASE_VARS``) alike. ``flow/cts.tcl`` lowers the taps of the
macros whose pins face west by that much, and the clock tree stage's stamp
names the setting only when it is set, so release 1.2's stamps are as
before. No M8, V8 or M9 shape changes.

Layouts
-------

``make hot-full`` ran from the clock tree stage on in 7 min 15 s, with
release 1.2's ``make gds grid`` beside it at 8 threads each. Synthesis,
floorplan and placement had run before in 1 min 31 s and are unchanged by
the mend (placed DEF sha256 fded86eb, H5's). Release 1.2 came out bit for
bit as before: final DEF 3481b558, grid DEF 0bc272bd. Release 1.3's grid
DEF is fbf8ec86. Its SPECIALNETS and VIAS sections are identical to H5's
layout and to release 1.2's, the router left no violation and the antenna
check found none. ``make check-targets`` under release 1.3's settings
passed without running a stage again: 57.5% routed utilization, 26.3% SLVT
cells and the port registers within +14.1 ps of the mean clock arrival.

The flow's own timing of the grid ECO's database:

==========================  ==================  ==================
Figure                      H5 (bfc6d73b)       H6 (fbf8ec86)
==========================  ==================  ==================
setup WNS, slow             +7.6 ps             +8.0 ps
hold WNS, slow              +20.1 ps            +22.4 ps
setup WNS, fast             +201.9 ps           +204.7 ps
hold WNS, fast              +9.3 ps             +9.7 ps
TNS, both corners           0                   0
cell area                   25,626 um2 (57%)    25,867 um2 (58%)
==========================  ==================  ==================

The macros' clock arrivals moved by at most 1.6 ps (bank 7's state macro,
240.5 ps against 238.9 ps). The repair after the tree took another course,
with 5,892 buffers inserted against 9,154, and the design ended with
241 um2 more cells.

Drop
----

``scripts/ir_sweep.py`` ran the four phases with the bump rows at 25 um
first, then the others as memory allowed, one phase a run with
``--parallel 1 --cores 3``. ``--table-only`` then read the phases below
(H6 grid DEF fbf8ec86, H5's figures from its sweep):

.. code-block:: text

      dx    dy  H5 VDD H5 VSS  H6 VDD H6 VSS  H6 worst VDD point / worst VSS point
      25  37.5    2.43   2.23    2.08   2.23  (126.0, 119.1) / (190.4, 105.3)
    12.5  37.5    2.32   2.39    1.97   2.23  (126.0, 119.1) / (87.2, 105.3)
       0  37.5    2.13   2.39    2.13   2.31  (145.7, 105.6) / (175.1, 105.3)
    37.5    25    3.01   3.20    2.66   2.81  (126.0, 119.1) / (131.8, 105.3)
      25    25    2.71   3.08    2.66   2.93  (145.7, 105.6) / (175.1, 105.3)
    12.5    25    2.53   3.00    2.52   2.89  (233.7, 105.6) / (263.0, 105.3)
       0    25    2.99   2.82    2.64   2.82  (126.0, 119.1) / (190.4, 105.3)
    37.5  12.5    2.14   2.47    2.14   2.47  (233.7, 105.6) / (263.0, 105.3)
      25  12.5    2.57   2.58    2.23   2.58  (126.0, 119.1) / (190.4, 105.3)
    12.5  12.5    2.37   2.50    2.16   2.49  (219.7, 105.6) / (278.4, 105.3)
       0  12.5    2.24   2.51    2.24   2.48  (145.7, 105.6) / (175.1, 105.3)
      25     0    2.38   2.27    2.03   2.27  (126.0, 119.1) / (190.4, 105.3)
    12.5     0    2.23   2.27    1.93   2.20  (161.2, 105.6) / (131.8, 105.3)
       0     0    2.10   2.31    2.10   2.30  (145.7, 105.6) / (175.1, 105.3)
   worst VDD: 2.66% at shift 37.5, 25 um
   worst VSS: 2.93% at shift 25, 25 um
   SWEEP PASS: every one of 14 phases at or under 3% on both rails

At (37.5, 25) the channel's top row of bank 1 now reads 19.4 mV on VSS
(2.77%) against 22.4 mV, and its stack carries 73 uA, the window tap and
the two leaf buffers. The lowered state tap is the worst VDD point, 18.6 mV
at the east end of its rail, 3.2 um from the rail's stack. The heaviest stacks of the band now carry
73 uA on VSS and 76 uA on VDD (bank 2's window tap and two leaf buffers, a
row that the mend did not change).

The worst VSS points are now the register files' own supply points, whose
drop the mend left as it was: bank 3's window macro read 20.5 mV (2.93%) at
(25, 25) in H5's layout as well, hidden below the taps. Release 1.2's sweep
has the same worst VSS figure, 2.93% (record G10). It is set by the
M8 and M9 above the band and the macros' stacks, which release 1.3 keeps
frozen, so placement cannot lower it.

Memory
------

The first start of four phases at once met other users' bench compiles,
and with 2.6 GB left the kernel ended the openroad of phase (25, 25). That
run was stopped and the phase started again, and phases (12.5, 25) and
(0, 25) were stopped before their ir step and run later. After that a new
phase started only while the memory left, less what the running phases
would still take up to about 9.5 GB each, stayed above 14.5 GB, and a third
or fourth phase only while at least 25 GB was free of other users' work.

Not run
-------

Phases (37.5, 0) and (37.5, 37.5) of the sweep were not run. H5 read them
at 2.00% and 2.29%, and at 2.03% and 2.30% (VDD and VSS). The sign-off's own checks on the new
layout (``frozen``, ``placement``, ``slack`` and the rest) and ``make
signoff`` did not run. ``make bump-sites`` needs the whole sweep's worst
phase, so ``signoff/ackagg_hot.bumps.toml`` still holds H5's.
