r07: global route
=================

The global route stage first places an antenna diode beside every SRAM input and beside every gate
that an SRAM output drives (1,488 diodes), because the SRAM abstract carries no antenna values.
It then routes Metal2 to Metal5, repairs timing on the global routes and repairs antennas.

Layer adjustments
-----------------

The first run reserved 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for pin access.
After 50 rounds of rip-up and 20 minutes the router gave up::

   Metal2          281561        115609           41.06%             0 /  2 / 20
   Metal3          522137        174069           33.34%             2 /  0 / 33
   Metal4          686490        163571           23.83%             0 /  4 / 39
   Metal5          890467         69939            7.85%             3 /  0 / 13
   Total          2380655        523188           21.98%             5 /  6 / 105
   [ERROR GRT-0116] Global routing finished with congestion.

The average use is low, so the overflow lies in a few places where the SRAM strips leave only
their channels below Metal5. With 40%, 30%, 10% and 10% the router cleared all overflow in 11
rounds and 70 s::

   Metal2          505204        177315           35.10%             0 /  0 /  0
   Metal3          712202        174770           24.54%             0 /  0 /  0
   Metal4          741195         98576           13.30%             0 /  0 /  0
   Metal5          950651         23071            2.43%             0 /  0 /  0

Timing on global routes
-----------------------

Global-route parasitics put setup at -2.15 ns (273 endpoints, the worst at the clock gate of the
transmit SRAM of link 0) and hold at -0.19 ns, both corners loaded and the transmit ports left
out as in r06. A first attempt at design repair on these parasitics was stopped after more than
ten minutes without progress and was dropped from the stage. Timing repair then gave:

=================  ==========  ==========
check              before      after
=================  ==========  ==========
setup WNS (ns)     -2.15       -0.46
setup TNS (ns)     -106.2      -0.46
hold WNS (ns)      -0.19       -0.01
hold buffers       0           150
=================  ==========  ==========

Setup repair ended at -0.08 ns, and the legalization after hold repair and the antenna diodes
moved it to -0.46 ns on one endpoint (``u_core.g_txq[1].u_tx_queue.g_slot[2].u_slot_gate``).
Antenna repair inserted 88 jumpers and 205 diodes and left no violation. The stage took 750 s,
of which hold repair took about 12 minutes.

Not checked here: the design after detailed routing, which follows in r08.
