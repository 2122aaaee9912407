r05: placement after the transmit, SPI and register file RTL
============================================================

The same flow on the newer RTL gave 37,580 cells without buffers, ties, pads and SRAMs, with
9,462 flip-flops, and a core of 1,395.36 x 2,124.36 um. The floorplan check passed all 54 items.

=====  ================  ================  ===============  ================
mode   setup WNS (ns)    setup TNS (ns)    register WNS     hold WNS (ns)
=====  ================  ================  ===============  ================
func   -4.854            -76.062           -0.415           -0.540
scan   0.129             0.000             12.321           -0.540
bist   -4.854            -76.062           -0.415           -0.540
=====  ================  ================  ===============  ================

The worst register paths now end in ``u_core.packet_lookup`` (-0.415 ns from
``u_core.header_sdid[7]``), ``u_core.u_reg_file.irq_status[2]`` (-0.300 ns from the receive FIFO
of link 1) and ``u_core.u_distributor.packet_mask[1]`` (-0.060 ns).

The register file's registers now settle at 39/83 percent of the core, at the north of the
centre column below the SPI pads, without a guide. The merger sits at 43/21, the distributor at
56/60 and the BIST controller at 34/40, so the BIST controller is still not at the south.

Not checked: hold repair, the clock tree, routing, and the drop of the power grid.
