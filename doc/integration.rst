==============================
Urtite-ANC integration notes
==============================

Urtite-ANC is a single die of 2,083 x 2,809 um in IHP SG13G2 with 80 pads, 24
on each of the west and east edges and 16 on each of the north and south
edges. It sits on the router's output card behind the quad-link framer and is
configured by a host over SPI. The four receive links and the link clock come
from the framer on the west edge, the four transmit links and their forwarded
clock go back to the framer from the east edge, and the SPI port, core clock,
reset and test pins sit on the north and south edges. The ports, link formats
and registers are specified in the interface specification, and the behaviour
behind them in the specification.

These notes hold for both releases. Release 1.1 changes only how the merger
is clocked while it waits for the latest link, which shows at no port and
in no register, so its pins, outline, constraints and sequences are those of
release 1.0. Its idle power at large skew between the links is lower (see
the power report).

Pinout
======

Every pad has a bond pad of 70 x 70 um on TopMetal2 outside its pad cell.
The table gives the centre of each bond pad from the lower left corner of the
die. Pads are counted from south to north on the west and east edges and
from west to east on the north and south edges. The direction of a supply pad
is its net's kind.

.. pinout table generated from the final database by flow/pinout.py (make pinout-table), and make pinout checks it

=====  =====  ===============  ======  ======  ======  =======================  ====================================================
side   order  pad              x (um)  y (um)  dir     cell                     function
=====  =====  ===============  ======  ======  ======  =======================  ====================================================
west   1      ``rx0_data[0]``  105.0   369.0   in      ``sg13g2_IOPadIn``       receive link 0, word bits 0 and 5, scan chain 0 in
west   2      ``rx0_data[1]``  105.0   458.0   in      ``sg13g2_IOPadIn``       receive link 0, word bits 1 and 6, scan chain 1 in
west   3      ``rx0_data[2]``  105.0   547.0   in      ``sg13g2_IOPadIn``       receive link 0, word bits 2 and 7
west   4      ``rx0_data[3]``  105.0   636.0   in      ``sg13g2_IOPadIn``       receive link 0, word bits 3 and 8
west   5      ``rx0_data[4]``  105.0   725.0   in      ``sg13g2_IOPadIn``       receive link 0, word bits 4 and 9
west   6      ``IOVDD``        105.0   814.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
west   7      ``rx1_data[0]``  105.0   903.0   in      ``sg13g2_IOPadIn``       receive link 1, word bits 0 and 5, scan chain 2 in
west   8      ``rx1_data[1]``  105.0   992.0   in      ``sg13g2_IOPadIn``       receive link 1, word bits 1 and 6, scan chain 3 in
west   9      ``rx1_data[2]``  105.0   1081.0  in      ``sg13g2_IOPadIn``       receive link 1, word bits 2 and 7
west   10     ``rx1_data[3]``  105.0   1170.0  in      ``sg13g2_IOPadIn``       receive link 1, word bits 3 and 8
west   11     ``rx1_data[4]``  105.0   1259.0  in      ``sg13g2_IOPadIn``       receive link 1, word bits 4 and 9
west   12     ``link_clk``     105.0   1348.0  in      ``sg13g2_IOPadIn``       link clock from the framer, 50 MHz
west   13     ``VSS``          105.0   1437.0  ground  ``sg13g2_IOPadVss``      core ground
west   14     ``rx2_data[0]``  105.0   1526.0  in      ``sg13g2_IOPadIn``       receive link 2, word bits 0 and 5, scan chain 4 in
west   15     ``rx2_data[1]``  105.0   1615.0  in      ``sg13g2_IOPadIn``       receive link 2, word bits 1 and 6, scan chain 5 in
west   16     ``rx2_data[2]``  105.0   1704.0  in      ``sg13g2_IOPadIn``       receive link 2, word bits 2 and 7
west   17     ``rx2_data[3]``  105.0   1793.0  in      ``sg13g2_IOPadIn``       receive link 2, word bits 3 and 8
west   18     ``rx2_data[4]``  105.0   1882.0  in      ``sg13g2_IOPadIn``       receive link 2, word bits 4 and 9
west   19     ``IOVSS``        105.0   1971.0  ground  ``sg13g2_IOPadIOVss``    pad ground
west   20     ``rx3_data[0]``  105.0   2060.0  in      ``sg13g2_IOPadIn``       receive link 3, word bits 0 and 5, scan chain 6 in
west   21     ``rx3_data[1]``  105.0   2149.0  in      ``sg13g2_IOPadIn``       receive link 3, word bits 1 and 6, scan chain 7 in
west   22     ``rx3_data[2]``  105.0   2238.0  in      ``sg13g2_IOPadIn``       receive link 3, word bits 2 and 7
west   23     ``rx3_data[3]``  105.0   2327.0  in      ``sg13g2_IOPadIn``       receive link 3, word bits 3 and 8
west   24     ``rx3_data[4]``  105.0   2416.0  in      ``sg13g2_IOPadIn``       receive link 3, word bits 4 and 9
east   1      ``tx0_data[0]``  1978.0  369.0   out     ``sg13g2_IOPadOut16mA``  transmit link 0, word bits 0 and 5, scan chain 0 out
east   2      ``tx0_data[1]``  1978.0  458.0   out     ``sg13g2_IOPadOut16mA``  transmit link 0, word bits 1 and 6, scan chain 1 out
east   3      ``tx0_data[2]``  1978.0  547.0   out     ``sg13g2_IOPadOut16mA``  transmit link 0, word bits 2 and 7
east   4      ``tx0_data[3]``  1978.0  636.0   out     ``sg13g2_IOPadOut16mA``  transmit link 0, word bits 3 and 8
east   5      ``tx0_data[4]``  1978.0  725.0   out     ``sg13g2_IOPadOut16mA``  transmit link 0, word bits 4 and 9
east   6      ``IOVDD``        1978.0  814.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
east   7      ``tx1_data[0]``  1978.0  903.0   out     ``sg13g2_IOPadOut16mA``  transmit link 1, word bits 0 and 5, scan chain 2 out
east   8      ``tx1_data[1]``  1978.0  992.0   out     ``sg13g2_IOPadOut16mA``  transmit link 1, word bits 1 and 6, scan chain 3 out
east   9      ``tx1_data[2]``  1978.0  1081.0  out     ``sg13g2_IOPadOut16mA``  transmit link 1, word bits 2 and 7
east   10     ``tx1_data[3]``  1978.0  1170.0  out     ``sg13g2_IOPadOut16mA``  transmit link 1, word bits 3 and 8
east   11     ``tx1_data[4]``  1978.0  1259.0  out     ``sg13g2_IOPadOut16mA``  transmit link 1, word bits 4 and 9
east   12     ``tx_clk``       1978.0  1348.0  out     ``sg13g2_IOPadOut16mA``  link clock forwarded with the transmit links
east   13     ``VDD``          1978.0  1437.0  power   ``sg13g2_IOPadVdd``      core supply, 1.2 V
east   14     ``tx2_data[0]``  1978.0  1526.0  out     ``sg13g2_IOPadOut16mA``  transmit link 2, word bits 0 and 5, scan chain 4 out
east   15     ``tx2_data[1]``  1978.0  1615.0  out     ``sg13g2_IOPadOut16mA``  transmit link 2, word bits 1 and 6, scan chain 5 out
east   16     ``tx2_data[2]``  1978.0  1704.0  out     ``sg13g2_IOPadOut16mA``  transmit link 2, word bits 2 and 7
east   17     ``tx2_data[3]``  1978.0  1793.0  out     ``sg13g2_IOPadOut16mA``  transmit link 2, word bits 3 and 8
east   18     ``tx2_data[4]``  1978.0  1882.0  out     ``sg13g2_IOPadOut16mA``  transmit link 2, word bits 4 and 9
east   19     ``IOVSS``        1978.0  1971.0  ground  ``sg13g2_IOPadIOVss``    pad ground
east   20     ``tx3_data[0]``  1978.0  2060.0  out     ``sg13g2_IOPadOut16mA``  transmit link 3, word bits 0 and 5, scan chain 6 out
east   21     ``tx3_data[1]``  1978.0  2149.0  out     ``sg13g2_IOPadOut16mA``  transmit link 3, word bits 1 and 6, scan chain 7 out
east   22     ``tx3_data[2]``  1978.0  2238.0  out     ``sg13g2_IOPadOut16mA``  transmit link 3, word bits 2 and 7
east   23     ``tx3_data[3]``  1978.0  2327.0  out     ``sg13g2_IOPadOut16mA``  transmit link 3, word bits 3 and 8
east   24     ``tx3_data[4]``  1978.0  2416.0  out     ``sg13g2_IOPadOut16mA``  transmit link 3, word bits 4 and 9
north  1      ``IOVDD``        369.0   2704.0  power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
north  2      ``IOVSS``        458.0   2704.0  ground  ``sg13g2_IOPadIOVss``    pad ground
north  3      ``core_clk``     547.0   2704.0  in      ``sg13g2_IOPadIn``       core clock, 120 MHz
north  4      ``rst_n``        636.0   2704.0  in      ``sg13g2_IOPadIn``       chip reset, active low
north  5      ``spi_sclk``     725.0   2704.0  in      ``sg13g2_IOPadIn``       SPI clock, 20 MHz at most
north  6      ``spi_cs_n``     814.0   2704.0  in      ``sg13g2_IOPadIn``       SPI chip select, active low
north  7      ``spi_mosi``     903.0   2704.0  in      ``sg13g2_IOPadIn``       SPI data to the chip
north  8      ``spi_miso``     992.0   2704.0  out     ``sg13g2_IOPadOut16mA``  SPI data from the chip
north  9      ``irq_n``        1081.0  2704.0  out     ``sg13g2_IOPadOut16mA``  interrupt, active low
north  10     ``VDD``          1170.0  2704.0  power   ``sg13g2_IOPadVdd``      core supply, 1.2 V
north  11     ``VSS``          1259.0  2704.0  ground  ``sg13g2_IOPadVss``      core ground
north  12     ``VDD``          1348.0  2704.0  power   ``sg13g2_IOPadVdd``      core supply, 1.2 V
north  13     ``VSS``          1437.0  2704.0  ground  ``sg13g2_IOPadVss``      core ground
north  14     ``IOVSS``        1526.0  2704.0  ground  ``sg13g2_IOPadIOVss``    pad ground
north  15     ``IOVDD``        1615.0  2704.0  power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
north  16     ``IOVSS``        1704.0  2704.0  ground  ``sg13g2_IOPadIOVss``    pad ground
south  1      ``IOVDD``        369.0   105.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
south  2      ``IOVSS``        458.0   105.0   ground  ``sg13g2_IOPadIOVss``    pad ground
south  3      ``IOVDD``        547.0   105.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
south  4      ``test_mode``    636.0   105.0   in      ``sg13g2_IOPadIn``       scan test mode, low in operation
south  5      ``scan_en``      725.0   105.0   in      ``sg13g2_IOPadIn``       scan shift enable, low in operation
south  6      ``bist_en``      814.0   105.0   in      ``sg13g2_IOPadIn``       memory BIST start on a rising edge
south  7      ``bist_done``    903.0   105.0   out     ``sg13g2_IOPadOut16mA``  memory BIST ended
south  8      ``bist_fail``    992.0   105.0   out     ``sg13g2_IOPadOut16mA``  memory BIST found an error
south  9      ``VDD``          1081.0  105.0   power   ``sg13g2_IOPadVdd``      core supply, 1.2 V
south  10     ``VSS``          1170.0  105.0   ground  ``sg13g2_IOPadVss``      core ground
south  11     ``VDD``          1259.0  105.0   power   ``sg13g2_IOPadVdd``      core supply, 1.2 V
south  12     ``VSS``          1348.0  105.0   ground  ``sg13g2_IOPadVss``      core ground
south  13     ``IOVSS``        1437.0  105.0   ground  ``sg13g2_IOPadIOVss``    pad ground
south  14     ``IOVDD``        1526.0  105.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
south  15     ``IOVSS``        1615.0  105.0   ground  ``sg13g2_IOPadIOVss``    pad ground
south  16     ``IOVDD``        1704.0  105.0   power   ``sg13g2_IOPadIOVdd``    pad supply, 3.3 V
=====  =====  ===============  ======  ======  ======  =======================  ====================================================

.. end of pinout table

Supplies
========

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. The
timing views cover 1.08 to 1.32 V on VDD with 3.0 to 3.6 V on IOVDD. The
rails of the pad ring join all pads of each supply net, and the core supply
pads also feed the core ring and the power grid.

=========  =======  =====  =====  =====  =====  =====
net        nominal  west   east   north  south  pads
=========  =======  =====  =====  =====  =====  =====
VDD        1.2 V    0      1      2      2      5
VSS        0 V      1      0      2      2      5
IOVDD      3.3 V    1      1      2      4      8
IOVSS      0 V      1      1      3      3      8
=========  =======  =====  =====  =====  =====  =====

The power grid is sized for about 33 mA on each core rail at full load, an
estimate of the specification made before any activity was simulated. On the
routed chip of release 1.1 in run r20 the sign-off power check gave 88.1 mW at
full load from the testbench's activity at the typical corner. Of that,
21.4 mW is in the core (1.26 mW in the SRAMs), which is about 18 mA from VDD,
and 66.7 mW is in the pads, most of it from IOVDD to charge the 10 pF board
loads of the transmit pins.

Clocks
======

The chip has no PLL and no clock of its own. Its three input clocks are
mutually asynchronous, and no phase relation between them is needed.

============  ===========  ============  ========================================================
clock         pad          frequency     source and use
============  ===========  ============  ========================================================
``core_clk``  north        120 MHz       board oscillator. Queues, merger, distributor, register
                                         file, memory BIST and the SRAMs.
``link_clk``  west         50 MHz        framer, forwarded with the receive links. Receive ports,
                                         line timer and transmit ports.
``tx_clk``    east (out)   50 MHz        ``link_clk`` forwarded through an output pad, with the
                                         transmit links.
``spi_sclk``  north        20 MHz at     SPI host. Runs only during a frame and clocks the SPI
                           most          shift register alone.
============  ===========  ============  ========================================================

``core_clk`` must run whenever registers are accessed or the receive links
carry packets, because every SPI request is completed in the core domain and
packets that arrive while it is stopped can leave a line late. ``link_clk``
must run whenever the links carry data and while a link datapath reset is
released.

Reset
=====

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through a synchronizer in each domain, two edges of ``core_clk`` and of
``link_clk`` after it rises. The power-on sequence is as follows.

#. Hold ``rst_n`` low while VDD and IOVDD come up, with ``test_mode``,
   ``scan_en`` and ``bist_en`` low and ``spi_cs_n`` high.
#. Start ``core_clk`` and ``link_clk``, and release ``rst_n`` with
   ``spi_cs_n`` still high. A frame in progress while ``rst_n`` rises is
   decoded from that point as a new frame.
#. Configure the chip over SPI as described below. The first frame after
   ``rst_n`` rises is accepted.

Each receive link opens its first line at its first TRS after the link domain
leaves reset, and the transmit links send blanking until the line timer has
locked to the receive links. The rules, ``DEFAULT_ACTION`` and the other
control registers are reset by ``rst_n`` alone and keep their values through
both soft resets and through memory BIST.

Soft resets
-----------

``SOFT_RESET`` (02h) holds two datapath resets, each active while its bit is
1. The register file and the SPI port keep running through both.

================  ==================================================================
bit               use
================  ==================================================================
0, link           Receive ports, line timer and transmit ports, together with the
                  core datapath. Line numbering restarts, the transmit pins show
                  blanking (200h) while ``tx_clk`` runs on, and a packet on the pins
                  is cut.
1, core           Deskew queues, merger, distributor and transmit queues. The link
                  domain runs on, and each transmit port completes a packet in
                  progress with blanking and an inverted checksum.
================  ==================================================================

A soft reset is applied by writing the bit to 1 and then to 0 in a second
frame. ``STATUS`` (0Ah) shows each datapath in reset until it runs again, so
the host polls ``STATUS`` until bits 1:0 read 0 before it relies on traffic.
What happens to packets in flight is given under Resets in the
specification.

SPI programming
===============

The SPI port works in mode 0, most significant bit first, at up to 20 MHz.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso``
changes after it. ``spi_cs_n`` is high between frames and falls at least half
a ``spi_sclk`` period before the first rising edge. ``spi_mosi`` and
``spi_cs_n`` are timed with 20 ns of input delay and ``spi_miso`` with 20 ns
of output delay against ``spi_sclk`` at the pins.

==============  ======  ===========================================================
frame           clocks  content on ``spi_mosi``
==============  ======  ===========================================================
write           48      header (bit 15 = 0, bits 7:0 address), then data bits 31:0
read            56      header (bit 15 = 1, bits 7:0 address), 8 turnaround clocks,
                        then 32 clocks in which ``spi_miso`` carries data bits 31:0
==============  ======  ===========================================================

The host samples read bit 31 at rising edge 25 and bit 0 at edge 56. A read
returns FFFF_FFFFh when the core did not answer in time, which happens only
when ``core_clk`` is stopped or far below 120 MHz. Frames can follow each
other without a pause, because every access ends in the core long before the
next frame can make its request.

A typical configuration after reset runs as follows.

#. Read ``ID`` (00h) and compare it with 414E_4301h.
#. Write the rules ``RULE`` 0 to 63 (80h to BFh) that are needed, each as
   {valid, DID, SDID, SDID care, destination mask, dedup}, lowest index
   first in priority.
#. Write ``DEFAULT_ACTION`` (03h) for packets that match no rule. Its reset
   value Fh sends them to all four transmit links without duplicate removal.
#. Write ``IRQ_ENABLE`` (09h) with the interrupt causes that the host
   handles on ``irq_n``.
#. Write ``CONTROL`` (01h) to disable receive links that carry no signal.
   All four are enabled after reset.

For example, rule 0 that sends the payload identifier (DID 41h, SDID 01h) to
all four links with duplicate removal is the word 0050_407Fh (valid, DID 41h,
SDID 01h, SDID care, mask Fh, dedup). Its write frame carries the header
0080h followed by that word.

Link timing at the board
========================

Each link carries one 10-bit word per ``link_clk`` cycle on five pins at
double data rate. The half after the rising edge carries bits 4:0 and the
half after the falling edge carries bits 9:5. Each half lasts 10 ns, so the
budgets below assume a duty cycle of 50% at the ``link_clk`` pin. Budgets are
taken at the chip's pins.

Receive links
-------------

The framer launches each half on the clock edge that starts it. At the chip's
pins a half may start to change at the ``link_clk`` edge that launches it and
must be stable from 4.5 ns after that edge until the next edge, so the input
delay lies between 0 and 4.5 ns at both edges. The budget holds the
framer's clock-to-output and the board skew between ``link_clk`` and each
data pin. The chip's capture registers are timed against it at the slow and
fast corners with 0.6 ns of setup uncertainty.

Transmit links
--------------

The transmit pins are launched from ``link_clk`` and leave with ``tx_clk``,
which passes the same kind of output pad, so the pad delay of about 4.3 ns at
the slow corner is common to the data and the clock. The framer captures the
data on both edges of ``tx_clk`` with 4.5 ns of setup and no hold. The offset
of the data after each ``tx_clk`` edge at the pins, with its budget at the
slow and fast corners, is given under Timing budgets in the specification.
Board skew between ``tx_clk`` and a data pin adds to that budget, so the
board routes them to the framer with matched lengths.

Output load and drive
---------------------

Outputs are ``sg13g2_IOPadOut16mA`` pads and drive up to 10 pF of board load,
which is the load at which they are timed. That is above the pad's Liberty
capacitance limit of 2.1 pF at the slow corner, but within its delay tables,
which reach 15 pF. Inputs are ``sg13g2_IOPadIn`` pads and are timed with a
board driver as strong as ``sg13g2_buf_4``. No pad has a pull-up or
pull-down, so the board ties every unused input.

Test pins
=========

In operation ``test_mode`` and ``scan_en`` are tied low and ``bist_en`` is
low or driven by the host. ``bist_done`` and ``bist_fail`` are registered on
``core_clk`` and change asynchronously to the board.

Memory BIST
-----------

A run starts on a rising edge of ``bist_en`` or on a write of 1 to ``BIST[0]``
(05h), and a start during a run is ignored. BIST runs March C- over the eight
SRAMs one at a time in eight passes of 5,120 core cycles, 341 us at 120 MHz.
The core datapath is held in reset for the run, so packets in the core are
lost, while the link domain runs on. At the end ``bist_done`` rises and stays
high until the next start, ``bist_fail`` shows whether any SRAM failed, and
``BIST`` gives one fail bit per SRAM (bits 8 to 11 for the deskew queues of
links 0 to 3, bits 12 to 15 for the transmit queues). Bit 0 of
``IRQ_STATUS`` is set as well.

Scan test
---------

Scan needs a tester and is not run on the card. ``test_mode`` is held high
for the whole test, which takes every reset straight from ``rst_n`` and opens
every clock gate while ``scan_en`` is high. ``core_clk``, ``link_clk`` and
``spi_sclk`` come from the tester at up to 25 MHz, and ``scan_en`` selects
shift (high) or capture (low). Tester inputs and outputs are timed with 0 to
5 ns of delay against their clocks.

Eight chains share the link pads. Chain k shifts in from
``rx(k/2)_data[k%2]`` and out to ``tx(k/2)_data[k%2]``, and the other link
pins keep their functions.

======  ==============================  ========================
chain   clock                           flops
======  ==============================  ========================
0 to 4  ``core_clk``, rising edge       core domain
5       ``link_clk``, rising edge       link domain
6       ``link_clk``, falling edge      link domain
7       ``spi_sclk``, rising edge       SPI shift register
======  ==============================  ========================

Chain lengths follow the netlist of each build and are listed in the log of
the flow's scan stage. Of the 9,116 scan flops of run r12, chains 0 to 4 hold
about 1,370 each, chain 5 about 2,130, chain 6 64 and chain 7 74, so a full
load takes about 2,130 shift clocks of ``link_clk``. SRAM contents are
undefined after a scan test, because the SRAMs see random accesses during
shift.

Limitations
===========

The design is not signed off, and the README lists the open items with
their figures. Those that a board designer must allow for are listed here,
together with the design's limits on the link streams. The full list is
kept in the known limitations.

* The transmit pins change a designed offset after ``tx_clk`` (see the
  specification's Transmit output stage). On sign-off's extraction of the
  final routed chip of run r18 the pins keep +0.304 ns of output setup at the
  slow corner and +0.325 ns of output hold at the fast corner against the 4.5 ns
  budget, so the board's skew between ``tx_clk`` and its data must stay
  within those margins.
* The links may be up to half a line apart, and each link carries at most
  720 ANC words per line. More skew drops packets of the earliest link in
  ``DESKEW_NO_ROOM``.
* A lost TRS costs that link the packets of two lines, and a spurious TRS up
  to one line.
* User data words are not parity-checked, and the checksum covers bits 8:0
  only, so an error in bit 9 of a user word reaches the outputs.
* In idle the chip draws 11.8% of its full-load standard-cell power, 12.2%
  with the links 360 link cycles apart, and 38.3% with one link loaded,
  against 15%, 15% and 40% (release 1.1, run r20).
* BIST reports one fail bit per SRAM and no fail address.

Hand-off views
==============

``make handoff`` writes the views of the final database into
``build/handoff``, after ``make final`` has built it. ``MANIFEST`` there lists
each view with its size and SHA-256, the commit and the database it came
from.

===================================  ============================================================
file                                 content
===================================  ============================================================
``urtite_anc.gds``                   layout with seal ring and fill
``urtite_anc.lef``                   abstract with the pins on the bond pads
``urtite_anc.v``                     netlist without supply pins, pad fillers and bond pads
``urtite_anc.pg.v``                  netlist with supply pins and supply pads
``urtite_anc_CORNER.lib``            timing model of the func mode at each corner
``urtite_anc_CORNER.spef``           parasitics at each corner, from sign-off's extraction
``urtite_anc_MODE.sdc``              constraints of the func, scan and bist modes
===================================  ============================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each timing model is written in an OpenROAD session of
its own, because a session with several corners loaded gives the fast model
the slow clock-to-output delays. In the models ``tx_clk`` is an output timed
from ``link_clk``.
