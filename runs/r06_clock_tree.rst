r06: clock trees and timing repair by mode
==========================================

The clock tree stage was added after design repair, followed by one timing repair session for each
mode (func, scan, bist) with the slow and fast libraries of the cells, pads and SRAMs loaded
together. Four faults were met on the way, each with its fix below.

Root buffers at the core centre
-------------------------------

The first version placed a ``sg13g2_buf_16`` at the centre of the core on each pad net before the
tree was built. The tree builder then built nothing on those nets::

   [WARNING CTS-0105] Net "core_clk_core" already has clock buffer core_clk_root. Skipping...
   [WARNING CTS-0105] Net "link_clk_core" already has clock buffer link_clk_root. Skipping...

The buffers were dropped. The builder roots each tree at the centre of its sinks, so its first
buffer lies near the middle of the die for both ``core_clk`` and ``link_clk``. The builder also
takes the ``tx_clk`` pad and the gates that select the DDR halves of the transmit pins as leaves of
the link tree, balanced with the launch registers, so no branch of its own was needed there.

Output pads
-----------

Each transmit pin was driven by an ``sg13g2_a22oi_1`` into the 0.23 pF of the pad input::

        1    0.23    3.09    2.32   15.89 ^ _51265_/Y (sg13g2_a22oi_1)
        2   10.00    3.75    7.05   22.94 ^ u_pad_ring.u_pad_tx0_data0/pad (sg13g2_IOPadOut16mA)
                                 -2.05   slack (VIOLATED)

Design repair now puts an ``sg13g2_buf_16`` at the core edge in front of every output pad but
``tx_clk``. The pad then takes 4.5 ns and the worst transmit pin has 0.55 ns of setup slack at the
slow corner.

Repair with both corners
------------------------

With both corners loaded the forwarded clock's latency mixes them, and repair started from
-2.79 ns on ``tx3_data[0]`` where the slow corner alone gives +0.55 ns. It then stopped::

   Assertion '__n < this->size()' failed.
   7# sta::RequiredVisitor::visitFromToPath(...)
   14# rsz::Resizer::journalRestore()

The repair sessions now leave the transmit ports and ``tx_clk`` out by a false path that only the
session reads, and the ports are checked one corner at a time afterwards.

Hold at the transmit pins
-------------------------

One corner at a time, the transmit pins missed hold by up to 0.24 ns at slow and 0.43 ns at fast.
Two kinds of path were involved. A DDR select and ``tx_clk`` leave leaves of equal latency, so
the pin switched only a mux delay after ``tx_clk``. A delay cell (``sg13g2_dlygate4sd3_1``) on
each select, in the new stage ``4_5_tx``, moved those paths to +0.23 ns at slow. The remaining
misses (-0.25 ns at fast on ``tx2_data[2]``) ran from ``launch_high`` through the data input of the
select mux. That register loads on the rising edge and is shown only after the falling edge, so
the pin cannot change at the rising edge. Three delay cells on each select were tried and left
those paths unchanged, since they do not pass the select. The constraints now carry
``set_false_path -hold`` from the launch registers to the transmit ports, with that reason.

Results
-------

Timing of the database ``4_5_tx.odb`` with placement parasitics (worst slack in ns):

=========================  ============  ============
check                      before        after
=========================  ============  ============
func setup, both corners   -0.61         0.09
func hold, both corners    -2.39         0.08
scan hold, both corners    -3.06         0.08
bist setup, both corners   -3.20         0.06
transmit setup, slow       -2.05         0.55
transmit hold, fast        -0.43         -0.25, then false path
=========================  ============  ============

The func repair inserted 832 hold buffers, mostly on the receive pins, where the link clock
reaches the capture registers 2.2 ns after the data. The scan repair added 1,096 on the shift paths.

Clock latency from ``flow/report_clocks.tcl`` (``make clocks``), in ns:

=========================  =====  ============  ============  ============
group                      pins   slow mean     slow spread   fast spread
=========================  =====  ============  ============  ============
core_clk registers         6806   3.230         1.276         0.647
core_clk port registers    12     3.376         0.633         0.280
link_clk registers         2193   2.521         0.987         0.505
link_clk port registers    48     2.502         0.962         0.437
SRAM clock pins            8      3.100         0.130         0.084
SRAM read data registers   256    3.108         0.110         0.080
tx_clk pad input           1      2.074         0             0
=========================  =====  ============  ============  ============

The builder gives ungated registers a branch of their own. A delay cell ahead of it brought that
branch from 0.67 ns early to within 0.05 ns of the gated registers' mean on ``core_clk``. Most of
the remaining spread comes from registers behind two levels of clock gates against those behind
one. The port registers lie between -0.25 and +0.38 ns of their mean on ``core_clk`` and between
-0.53 and +0.43 ns on ``link_clk`` at slow.

Not checked here: timing after routing and the sign-off checks, which follow in r07 and r08.
