r21: release 1.1 rebuilt and its delay and hold cells counted
=============================================================

Release 1.1's final database was built again with ``make release11`` at 8 threads on commit cbed733,
the commit of the closing run r20, to count its delay and hold cells before any flow change. The
build started in the main build folder, where the flow scripts were then being changed for release
2.0. Its ECO stage runs make again for each round, and that make found ``flow/clock_tree.tcl``
changed and started the clock tree stage anew, so the build was stopped in global route and started
again in a separate checkout of cbed733 from a copy of its stages up to timing repair. Those stages'
scripts are the same in both, so only the clock tree stage and everything after it ran again.

Release 1.0's ``final.odb`` came out with the SHA-256 5b8788d5..., and release 1.1's with 274550c3...,
the databases of runs r18 and r19 and of the closing run r20. The ECO judges counted 1,380, 6 and 0
misses, and the change's judges 25 and 0, as in r20::

   eco: final.odb is eco_2/6_8_eco_fill after 2 rounds
   eco: release11/final.odb is eco_1/6_8_eco_fill, worst setup slack 0.19439 ns

Census
------

``flow/hold_census.py``, run with the stages and extraction that ``make hold-census-1.1`` gives
it, then counted the cells on release 1.1's final database, by the first stage database that holds
each one, and traced the hold path through each at the fast corner on the sign-off extraction that
passed that database (``eco_2/extract`` of the change), in a session of its own for each mode.
The table is ``runs/r21_hold_census.txt``:

   delay and hold cells of build/flow/release11/final.odb: 3866
   4_2_func     func  1482        4_3_scan     scan  1895        5_1_grt      func   180
   4_1_cts      tree   186        ECO rounds         118        bist                 2
   scan   link_gated      -> core_gated      capture      1490    737  +0.476 [+0.277 +0.741]       +0.584
   scan   spi             -> core_gated      capture       254     32  +1.211 [+1.199 +1.238]       +0.675
   func   core_gated      -> sram            sram input    564    454  +0.039 [-0.333 +0.333]       +0.368
   func   core_gated      -> core_gated      shift         402    353  +0.128 [-0.138 +0.458]       +0.334

By class the 3,866 cells are 1,779 on the crossings of scan capture into the core, 705 on shift
paths, 567 on SRAM inputs, 440 on capture paths inside a domain, 184 on the receive pads and chain
inputs, 189 delay cells of the clock tree stages and 2 in bist. The specification's hold census
gives the table by class, and its hold plan follows from it.

The same census on release 1.0's database after timing repair, on placement parasitics (the
stage that release 2.0's attempts are judged at, run r22), counted 3,568 cells.

Not done: the census traces one hold path through each cell, the worst at the fast corner in the
mode of the stage that inserted it. A cell that serves paths between several branch pairs is
charged to the pair of its worst path only.
