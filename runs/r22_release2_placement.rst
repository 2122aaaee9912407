r22: release 2.0's hold plan judged at the clock tree and hold repair
=====================================================================

Release 1.1's patched RTL went through the flow of release 2.0 to the end of timing repair after
the clock trees (``make release2-cts``, 4 threads), five times (a0 to a4), each time with one more
part of the hold plan. A sixth attempt (a5) ran the balance, chain and repair stages by hand at 2
threads on the database of run r24 after its transmit branch. Each database was counted by
``flow/hold_census.py`` on placement parasitics at the fast corner, or from the repair logs for a5,
beside run r21's count of release 1.0's flow at the same stage. No attempt was routed.

Attempts
--------

==================================================  =====  =====  =====  ======  =====================
attempt                                              tree   func   scan   total   worst after repair
==================================================  =====  =====  =====  ======  =====================
r21: release 1.0's flow and RTL                       189  1,482  1,895   3,568   func setup -0.15 ns
a0: hold repair to the 50 ps uncertainty alone        207    679  1,896   2,783
a1: SPI tree 7 cells, link tree 4, chains ordered     218    520    711   1,452   func setup -1.02 ns
a2: early leaf delays on the highest all-early net     95    573    713   1,387   scan hold -2.96 ns
a3: skew timer's gate delayed                          96    575    715   1,392   transmit pin -0.54 ns
a4: link tree 7 cells                                 100    532    916   1,634   hold -7.92 ns left
r24: link tree undelayed, scan outputs kept            91    465  1,705   2,262   bist setup -0.07 ns
a5: r24 with the link tree's 4 cells                   95    574    748   1,422   transmit pin +0.19 ns
==================================================  =====  =====  =====  ======  =====================

The tree column counts the delay cells of the clock tree stage, the transmit branch and the root
delays. Bist added 1 to 6 cells in attempts a0 to a3 and 86 in a4.

a0. The margin alone took func repair from 1,482 to 679 cells. Its census showed where the rest
sat: 1,514 cells in scan on the paths from gated link registers into the core (the capture clock
0.51 to 1.03 ns later at the fast corner), 254 from the SPI registers (1.5 ns), 346 on shift paths
in func (chains ordered before the tree), and 102 on the receive pads::

   scan   link_gated      -> core_gated      capture      1514    737  +0.733 [+0.513 +1.031]       +0.307
   scan   spi             -> core_gated      capture       254     32  +1.535 [+1.519 +1.561]       +0.303

a1. The balance stage chose 1.10 ns for the link tree by summed shortfall and put 4 cells there,
and 7 on the SPI tree. The scan crossings fell to 711 cells, now mostly the other way, from the
core into the link registers (565 cells at +0.31 ns). The new chain order cut the func shift cells from 346 to 64, for 1.6 times the shift
wire (198 mm to 318 mm over 9,371 hops): the hops whose capture arrives more than 50 ps after
the launch fell from 649 to 83. Func setup missed by 1.02 ns after repair: the skew
timer's gate on the always-on branch took its enable from the merger's control registers 4.5 ns
later at slow, and repair had strung 20 ``rebuffer`` cells on that path.

a2. One delay cell on the highest net below which every register is early, in place of one per
leaf net, took the tree stage from 204 to 81 cells. Scan repair stopped with RSZ-0066 and left
-2.96 ns at slow on the head of chain 5, whose pad path must now cover the whole delayed link tree
(6.85 ns at slow). The always-on gate rule did nothing in this attempt, because its cell query
matched no cell.

a3. With the query fixed, six delay cells put the timer's gate 1 ns before the mean of its enable's
launch registers, and func setup after repair came to +0.08 ns with no ``rebuffer`` chain. The
rule also delayed the four ``core_wake`` gates, whose enables come from the queues' FIFO events,
with 16 more cells, which run on the always-on clock in idle. The clock report showed the transmit
pins short, worst -0.539 ns of setup at slow (tx0_data[0]) against +0.216 ns in r21::

   link_clk registers                   2373    5.355    6.536    8.432    3.077
   tx_clk pad input                        1    5.265    5.265    5.265    0.000
   transmit pins worst: setup -0.539 ns, hold 1.096 ns

This was first put down to the link delay, which the transmit branch shares. Run r23, with the link
tree undelayed, showed the same pin at -0.524 ns, and its path shows the cause: the new chain order
had joined a shift input to ``launch_low[0]``'s own Q net, 0.16 pF, so the delay's own cost on the
transmit pins was not measured here.

a4. Counting short endpoints instead chose 1.95 ns for the link tree (7 cells). Scan rose to 916
cells, and repair left -7.92 ns in func and -6.93 ns in scan on the receive pads and chain inputs.

a5. After r23, the link tree's four cells were tried again on r24's database after the transmit
branch, with each register keeping its scan output net and with up to three hold passes. Func took
574 cells, scan 748 (715 in the first pass, which stopped with RSZ-0066, and 33 in the second, which
mended the chain inputs), bist 5. The transmit pins came to +0.192 ns of setup at slow, against
+0.207 ns in r24 without the delay. OpenSTA credits the shared part of the clock paths here, and
the sign-off command does not where the clock is the data, so this figure does not settle the
delay's cost at sign-off.

Outcome
-------

Run r23 kept the SPI tree's 7 cells, the chain order, the hoisted early delays, the timer gate's
delay and the zero margin, and left the link tree undelayed: where the clock is the data at the
``tx_clk`` mux the sign-off command gives the shared buffers of the link root no pessimism credit,
so 3.1 ns of shared delay at slow would cost the transmit pins about 0.3 ns of setup, their whole
margin in run r20. A link delay needs the transmit branch taken off ahead of it, so the link
crossings keep about 1,500 hold cells in scan for now. A balance stage that chose the delay by the
median slack each way was tried on a3's database and chose one cell, because the paths out of the
core already sat at a median of +0.07 ns.

Not done: no attempt was routed or judged by the sign-off command. The counts are on placement
parasitics, with the clock nets at the wire figures of run r12's extraction.
