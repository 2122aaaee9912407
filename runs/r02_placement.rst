r02: placement with all three modes constrained
===============================================

The run after the fix of r01 passed the flow's checks in every mode, and the floorplan check
passed all 54 of its items.

Synthesis gave 37,679 cells without buffers, ties, pads and SRAMs, of which 9,466 are
flip-flops. Scan replacement and one tie cell per tie load give 903,237 um2 of cells. With
637,759 um2 of SRAMs at 52% that sizes the core to 1,395.84 x 2,124.36 um and the die to
2,097 x 2,828 um. Utilization is 52.0% for the scan-inserted netlist and 53.5% with
the buffers that timing-driven placement and design repair (1,804) added. Global placement ended at an overflow of 0.0994.

Timing at the slow corner with the 5% derate and ideal clocks::

   mode func, corner slow_1p08V_125C, 5% derate, placement parasitics, ideal clocks
   setup wns -4.888 ns, tns -77.307 ns
   setup wns between registers and SRAMs -0.911 ns
   hold wns -0.537 ns (u_core.u_core_datapath_reset.stage2$_DFF_PN0_/RESET_B)
   transmit ports launched by the link clock as data: 20, worst -4.888 ns

=====  ================  ================  ===============  ================
mode   setup WNS (ns)    setup TNS (ns)    register WNS     hold WNS (ns)
=====  ================  ================  ===============  ================
func   -4.888            -77.307           -0.911           -0.537
scan   0.716             0.000             11.712           -0.538
bist   -4.888            -77.307           -0.911           -0.537
=====  ================  ================  ===============  ================

The 20 transmit ports carry the link clock through the DDR output multiplexer. Before the clock
tree the forwarded ``tx_clk`` is ideal, while its data runs through the link clock pad, the
unbuffered clock net and the output pad, so these ports read about 5 ns worse than they will
with propagated clocks, where both sides pass the same pads. They are left to the clock tree stage.

Two register paths fail at placement:

* ``u_core.g_deskew[0].u_rx_fifo.rd_bin[1]`` to ``u_core.u_reg_file.irq_status[2]``, -0.911 ns,
  26 gates and 5 buffers from the receive FIFO's read pointer through the deskew queue's event logic
  into the interrupt status.
* ``u_core.header_sdid[2]`` to ``u_core.packet_lookup``, -0.213 ns.

Registers of each unit settle as follows (centre in percent of the core, west to east and
south to north): deskew queues 15/47, transmit queues 79/44, merger 46/20, distributor 56/79,
register file 45/47, SPI 40/79, BIST 60/41. The merger and distributor fill the centre column
and the SPI logic lies at the north without guides. The register file and the BIST controller
settle near the middle of the die, where their connections to every unit and to all eight SRAMs
pull them. No region guide was kept. In run r04 an inclusive region over the north of the centre
column for the register file's 883 named cells, and one over the south for the BIST controller's 30,
were tried on a copy of the grid database. Global placement initialized only its top-level region
and ended at the same iteration (448) with the same placed area, so it does not follow regions of
that type. A fence would need every cell of the unit, and flat synthesis leaves only the
registers with a unit's name.

========================  ============
stage                     run time (s)
========================  ============
synthesis                 46
floorplan                 3
pad ring                  1
SRAM placement            2
power grid                13
global placement          157
scan stitching            40
design repair             35
timing, three modes       23
========================  ============

Power grid
----------

The grid was sized in this run from an estimate of the full-load power, since no activity from
the testbench exists yet. The eight SRAMs take about 40 pJ an access at the typical corner, and
at full load each queue writes and reads 240 entries a line (1,778 core cycles), which gives
about 10 mW. About 9,500 flip-flops at 0.022 pJ a clock edge on the clock pin, half of them
clocked at full load, with their clock tree and logic, give about 30 mW. The estimate is
40 mW, or 33 mA on each rail at 1.2 V, and the 1.6% budget is 19 mV.

The TopMetal1 and TopMetal2 stripes (6 um wide every 75.6 um for each net) form a mesh of 0.27
and 0.18 ohm a square. Over the 1.40 x 2.12 mm core that mesh drops less than 1 mV at 33 mA.
Most of the drop lies in the 10 um ring and near the pads, because the west edge has no VDD pad
and its current runs along the ring and across the mesh to the north, south and east pads. A
hand estimate puts the worst point near 5 mV. The Metal1 rails drop a few microvolts between
stripes. The figure is an estimate. Sign-off's drop check with the pads as sources and the
testbench's activity replaces it.

Not checked: hold repair, the clock tree, routing, and the drop of the power grid.

.. image:: place.png
