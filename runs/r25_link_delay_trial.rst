r25: four delay cells at the link tree's root, routed and judged
================================================================

Release 2.0 was built from an empty build folder on commit 443735f at 6 threads with
``LINK_ROOT_CELLS=4`` added to its options (``make release2 R2_OPTIONS=...``), to judge on the routed
chip what attempt a5 of run r22 could not settle on placement parasitics: what the shared delay at
the link root costs the transmit pins at sign-off.

Placement repair took 574 cells in func, 748 in scan (715 and 33 over two passes) and 5 in bist,
and global routing 103, against 465, 1,705, 1 and 93 in run r24. The first ECO judge, the sign-off
command's slack, electrical and clock checks on the filled database, counted 1,180 misses (r24:
964). The transmit pins passed, with almost nothing left::

   r25  pass output_setup/func/slow_1p08V_125C 0.007979 ns (at least 0), u_core.g_tx[0].u_tx_port.launch_low[1]$_DFF_NN0_/Q to tx0_data[1]
   r24  pass output_setup/func/slow_1p08V_125C 0.3466 ns (at least 0), u_core.g_tx[3].u_tx_port.launch_low[1]$_DFF_NN0_/Q to tx3_data[1]

The four cells cost the transmit pins 0.34 ns of setup at slow, about the 0.3 ns that the 5% derates
give on 3.1 ns of clock path that the sign-off command does not credit, and the pins then lie below
the specification's 50 ps setup margin, which no ECO round can restore because the trees set it.
The scan crossings out of the core into the transmit side also came out short (-0.61 ns at slow),
as the review's row H2 warned.

The first ECO round then stopped in its func session with an assertion in OpenSTA
(``std::vector<sta::Delay>::operator[]``, signal 6, in ``sta::RequiredVisitor``), after its slew
repair had put a buffer beside the last root delay cell::

   eco: link_clk_root_delay_net21074 at 1.10 of its limit, slew_buffer22725 sg13g2_buf_4 beside link_clk_root_delay21075/X

Outcome: the link tree stays undelayed in release 2.0. Its scan crossings need either the transmit
branch taken off ahead of such a delay, with its launch paths replanned, or a remedy on the core
side. The run was not continued past the crash.
