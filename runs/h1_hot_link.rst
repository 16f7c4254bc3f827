H1: the overloaded link on the released RTL
===========================================

H1 runs the hot-link phases of ``test=backpressure`` on release 1.2's RTL. The
phases are the bench patch of the functional ECO (``eco/hot_link_tb.patch``),
which ``make hot-base-sim TEST=backpressure SEED=1`` applies to a copy of
``tb/`` beside a copy of the released ``rtl/``. The run is meant to fail.

Every bank takes one record a cycle at threshold 1, and every fourth record of
each bank is for a pair on link 5, with the banks' phases staggered, so link 5
is asked for two acknowledgments a cycle and carries one. The bank's other
records alternate between its own two links. In the held phase link 5 is held
off for 1,000 of the 3,000 cycles, and in the random phase each record's link
is drawn at random with the same shares. A case with every link drawn at
random over all sixteen comes first and is reported, not judged.

.. code-block:: text

   FIGURE random_link_acks_per_cycle 6.285
   FIGURE random_link_deferred_pct 21.212
   FIGURE hot_link_fixed_records_per_cycle 8.000
   FIGURE hot_link_fixed_hot_acks_per_cycle 1.000
   FIGURE hot_link_fixed_other_latency_max 2142
   FIGURE hot_link_fixed_other_deferred_pct 61.716
   FIGURE hot_link_held_records_per_cycle 8.000
   FIGURE hot_link_held_hot_acks_per_cycle 0.998
   FIGURE hot_link_held_other_latency_max 1120
   FIGURE hot_link_held_other_deferred_pct 40.853
   FIGURE hot_link_random_records_per_cycle 8.000
   FIGURE hot_link_random_hot_acks_per_cycle 1.000
   FIGURE hot_link_random_other_latency_max 2135
   FIGURE hot_link_random_other_deferred_pct 63.781
   BENCH FAIL [backpressure] cycle 32074: fixed phase: a record on another link acknowledged after 2142 cycles, over 13 (pair 533 on link 10, taken at cycle 23798)
   BENCH FAIL [backpressure] cycle 32074: fixed phase: 61.716% of other-link acks deferred, over 0.0% (link:count 4:195 6:389 7:359 8:750 9:750 10:750 11:750 12:750 13:750 14:750 15:750)
   BENCH FAIL [backpressure] cycle 32074: held phase: a record on another link acknowledged after 1120 cycles, over 13 (pair 567 on link 14, taken at cycle 28250)
   BENCH FAIL [backpressure] cycle 32074: held phase: 40.853% of other-link acks deferred, over 0.0% (link:count 4:193 6:385 7:358 8:743 9:744 10:744 11:745 12:746 13:745 14:746 15:745)
   BENCH FAIL [backpressure] cycle 32074: random phase: 63.781% of other-link acks deferred, over 2.0% (link:count 1:3 2:72 3:49 4:266 6:509 7:517 8:687 9:639 10:758 11:692 12:714 13:765 14:756 15:719)
   BENCH FAIL: 5 errors in run backpressure

The records per cycle hold at 8.000, since the banks never stall. Link 5
carries one acknowledgment a cycle, and each bank keeps up to six entries for
it in its east buffer. Every buffer then offers link 5 every cycle, seven
lose, and the entries behind them wait. The acknowledgments of banks 4 to 7,
links 8 to 15, are all deferred: their pairs get no further record in the
window and are sent only by the sweeps after the traffic ends, about 2,100
cycles later. The existing held-link check earlier in the same run still
passes, since it asks for 20 acknowledgments a link in 1,000 cycles.
