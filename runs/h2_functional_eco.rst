H2: the functional ECO on release 1.2's routed database
=======================================================

H2 applies the fix for an overloaded link as a functional ECO on release 1.2's
grid database, as ``make hot-diff hot-eco`` does. The fixed RTL goes through
the frozen synthesis settings (``make hot-synth``). ``eco/hot_link_diff.py``
finds what the routed netlist must change to compute the fixed netlist's
registers, and ``eco/hot_link.tcl`` applies that patch, stitches the new
flops into the nearest chains, places the new cells with every other cell
locked, routes the touched nets again, repairs the new logic and fills. Two
designs of the fix were tried. Both missed the clock by far at the east end,
so release 1.3 is built by the fallback, a full implementation of the fixed
RTL with the frozen flow and the grid ECO (record H3).

First design
------------

The first design chose each east buffer's offer among the entries of links
that had not lost, in the same cycle, and read contention from the link
arbiters' requests. Its patch copied every register cone whose function
changed, with the routed netlist's nets reused wherever their function
matched.

.. code-block:: text

   cells added        5470 (112 new registers, 70 repair cells)
   cells removed      2157
   setup at SS        grid +21.9, placed -301.5, repaired -252.5, final -251.8 ps (4,230 endpoints)
   hold at FF         +3.9 ps, no endpoint
   final setup: g_link[12].u_egress.skid_valid[1]/QN -> g_bank[3].u_east_buffer.g_entry[1].u_entry_gate.u_icg/ENA

The worst path crosses about twelve copied cells, about 280 ps, before it
reaches the link arbiters' logic, on a path that had 21.9 ps to spare. The
offer choice sits between the space bits and the arbiters, which is the east
end's worst path, so this design could not close by an ECO. It became review
row 34.

Second design
-------------

The design of release 1.3 keeps the east buffers' logic as it was and masks
their space bits with registers (specification, section East buffers and link
arbitration). The diff script finds where the change enters: it simulates the
fixed netlist with the new registers held at zero, and takes a fixed net that
then equals a routed net as the new version of that net at the loads of one
unit. The logic behind those loads keeps its cells. Its own check by
signatures and the equivalence check of the patched netlist against the fixed
synthesis both passed (EQUIVALENT, exit 0).

.. code-block:: text

   changed compare points   4296, of which 4280 follow from 266 nets replaced at one unit's loads
   cells added              3859 (3637 from the patch, 96 new registers, 126 repair cells)
   cells removed             615
   pins rewired             1182
   nets rerouted            6569, router violations 0
   scan chains              2534 2535 2534 2535 2536 2540 2590 2568 (spread 2.2%)
   setup at SS              grid +21.9, placed -948.0, repaired -308.5, final -311.5 ps (4,136 endpoints)
   hold at FF               +3.9 ps, no endpoint

.. code-block:: text

   g_link[5].u_egress.skid_valid[1]/QN      101.9  436.1   (73 ps before the ECO)
   rebuffer28994/Y  INVx1                    58.2  545.9
   load_slew40033/Y BUFx6f  (repair)         36.2  599.2
   eco_g592/Y       AO32x1  (space mask)     78.9  678.1
   ... east buffer select, link arbiter, grant ...
   g_bank[3].u_east_buffer.g_entry[1].u_entry_gate.u_icg/ENA   1384.7   slack -311.5

Two causes add up. The fix reads every space bit again, for each entry of
every buffer, to decide whether a buffer holds an entry for a link that is not
busy, and it reads each buffer's offered link to know whether the granted
entry was such an entry. The patch hangs that logic on the nets that the
placed design had sized for the east end's worst path, 64 more loads on each
space bit, so the first gates of the path slow down by about 150 ps. The gates
copied from the synthesis are small cells placed beside a crowded east end,
and a repair limited to the new cells cannot resize the old ones that now
drive them. Closing it would need the old cells resized and the space bits
buffered again, which the frozen placement does not allow.

What was not done
-----------------

The patched layout was not signed off, and no DRC was run on its GDS. Its
setup miss alone decided the fallback. The diff and the layout stages stay in
the flow (``make hot-diff hot-eco hot-gds``) and rerun on any change of the
fix.
