r26: a repeater for each far clock pin in the ECO
=================================================

Release 2.0 with release 1.1's logic was built from an empty build folder on commit 982f63c at 6
threads, to see the ECO's clock step with ``ECO_FAR_EACH`` set, the fix that run r24 left unrun,
and the Metal5 fill between the routes. The machine was shared with unit simulations for most of
the run, so its stage times are not those of a closing run (global route 839 s, detailed route
4,245 s, each ECO route about 2,100 s).

The first judge, the sign-off command's slack, electrical and clock checks on the filled database,
found 969 misses with a worst setup slack of -0.598 ns, close to r24's 964. The clock step of the
first round then put 58 repeaters ahead of far clock pins, one for each, and 4 more::

   eco: clock slew round 0, 0 drivers upsized, 62 repeaters (58 for far pins)
   eco: 5_3_fill has 969 misses, 2 setup items under 0.05 ns, worst setup slack -0.59754 ns
   eco: eco_1/6_8_eco_fill has 91 misses, 2 setup items under 0.05 ns, worst setup slack -1.3002 ns

The second judge found 91 misses, against 50 after r24's first round, and a new setup miss of
-1.300 ns at slow in func and bist, from ``u_core.g_txq[0].u_tx_queue.write`` to the enable of the
transmit SRAM's clock gate (``u_core.g_sram[0].u_tx_sram.u_macro_gate``), with hold misses of
-0.119 ns at slow between registers of the transmit queue's skid buffer. Each repeater delays its one
clock pin, and these pins sit on paths that were timed against their neighbours on the same leaf.

Outcome: the run was stopped in the second round's detailed route, and release 2.0 leaves
``ECO_FAR_EACH`` off. Its ECO stage now makes the database with the fewest misses final.odb when
the rounds stop with misses left, so that the sign-off command judges the whole chip and reports
them. The GDS was not written, so the Metal5 fill was not judged in this run.
