====================
Urtite-ANC interface
====================

Urtite-ANC is seen at its pads as four receive links and four transmit links
on one forwarded 50 MHz link clock, an SPI register port, and the test pins.
This document gives what can be observed at those ports and registers. The
behaviour behind them (line numbering, lockstep, duplicate removal, output
timing and resets) is given in the specification.

Ports
=====

Every port goes through a pad. The board drives each input through the
equivalent of ``sg13g2_buf_4`` and loads each output with 10 pF. Input delays
are taken at the pad pin against the pin of the named clock.

======================  =====  =====  ========================  ===============================================
port                    dir    side   clock                     timing budget
======================  =====  =====  ========================  ===============================================
``core_clk``            in     north                            8.333 ns period (120 MHz)
``rst_n``               in     north  asynchronous              8 ns to every register, no hold check
``spi_sclk``            in     north                            50 ns minimum period, runs only in frames
``spi_cs_n``            in     north  ``spi_sclk`` rising       20 ns input delay, falling edge at least half a
                                                                period before the first rising ``spi_sclk``
``spi_mosi``            in     north  ``spi_sclk`` rising       20 ns input delay
``spi_miso``            out    north  ``spi_sclk`` rising       20 ns output delay
``irq_n``               out    north  ``core_clk``              8 ns from the register, no hold check
``test_mode``           in     south  static                    held for the whole mode
``scan_en``             in     south  scan clocks               timed at 40 ns in scan mode, 0 otherwise
``bist_en``             in     south  asynchronous              synchronized, a rising edge starts BIST
``bist_done``           out    south  ``core_clk``              8 ns from the register, no hold check
``bist_fail``           out    south  ``core_clk``              8 ns from the register, no hold check
``link_clk``            in     west                             20 ns period (50 MHz)
``rx0_data[4:0]`` to    in     west   ``link_clk``, both edges  0 to 4.5 ns input delay at each edge
``rx3_data[4:0]``
``tx0_data[4:0]`` to    out    east   ``tx_clk``, both edges    0 to 4.5 ns output delay at each edge
``tx3_data[4:0]``
``tx_clk``              out    east   ``link_clk``              generated, forwarded with the data
======================  =====  =====  ========================  ===============================================

Pads
----

Signal pads are listed in their order from south to north on the west and
east edges and from west to east on the north and south edges. On the north
and south edges the supply pads are only counted, and the pinout in the
integration notes gives every pad in order.

=====  =====  ==============================================================================
edge   sites  pads
=====  =====  ==============================================================================
west   24     ``rx0_data[0:4]``, IOVDD, ``rx1_data[0:4]``, ``link_clk``, VSS,
              ``rx2_data[0:4]``, IOVSS, ``rx3_data[0:4]``
east   24     ``tx0_data[0:4]``, IOVDD, ``tx1_data[0:4]``, ``tx_clk``, VDD,
              ``tx2_data[0:4]``, IOVSS, ``tx3_data[0:4]``
north  16     ``core_clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
              ``spi_miso``, ``irq_n``, 2 VDD, 2 VSS, 2 IOVDD, 3 IOVSS
south  16     ``test_mode``, ``scan_en``, ``bist_en``, ``bist_done``, ``bist_fail``,
              2 VDD, 2 VSS, 4 IOVDD, 3 IOVSS
=====  =====  ==============================================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. There are
five VDD and five VSS core supply pads and eight pairs of I/O supply pads.

In scan mode (``test_mode`` high) chain k shifts in from
``rx(k/2)_data[k%2]`` and out to ``tx(k/2)_data[k%2]``, for k from 0 to 7.

Link streams
============

Word mapping
------------

Each link carries one 10-bit word per ``link_clk`` cycle on five pins at
double data rate. The half period after the rising edge carries bits 4:0 on
pins 4:0, and the half after the falling edge carries bits 9:5. The framer
launches each half on the edge that starts it. The transmit links use the
same mapping against ``tx_clk``, which is ``link_clk`` through the same
output mux, pad driver and pad as the data. A data pin changes after the
``tx_clk`` edge that starts its half and settles at least 4.5 ns before the
next edge.

Line format
-----------

A line starts with a TRS (3FFh, 000h, 000h, XYZ), carries ANC packets, and is
filled with blanking words (200h) up to the next TRS. Lines are 740 or 741
link cycles long and carry at most 720 ANC words per link, counting every
packet word from ADF to checksum.

A packet is ADF (000h, 3FFh, 3FFh), DID, SDID (or DBN when DID bit 7 is 1),
DC, DC user words and the checksum, DC + 7 words in all. DID, SDID and DC carry
even parity of bits 7:0 in bit 8 and its inverse in bit 9. The checksum holds
in bits 8:0 the sum modulo 512 of bits 8:0 of every word from DID to the last
user word, and in bit 9 the inverse of bit 8.

Receive links
-------------

A receive port passes on every packet that is well formed and that its
receive FIFO can take. Each packet counts exactly once, a dropped packet under
the first cause that the port detects.

===============================================  ======================================
case                                             outcome
===============================================  ======================================
link disabled in ``CONTROL``                     from its next TRS nothing is taken
                                                 and nothing is counted
words before the link's first TRS after a reset  ignored
or after the link is enabled
parity error in DID, SDID or DC                  packet dropped, ``RX_PARITY_ERRORS``
000h or 3FFh in any word from DID to checksum    packet dropped, ``RX_FORMAT_ERRORS``,
(an ADF, a TRS or a missing DC word)             and a TRS still starts the next line
checksum mismatch in bits 8:0, or bit 9 not      packet dropped, ``RX_CHECKSUM_ERRORS``
the inverse of bit 8
receive FIFO not ready (full or flushing) in     packet dropped, ``RX_DROPPED``
any cycle from the DC word to the checksum
otherwise                                        packet passed on, ``RX_PACKETS``
===============================================  ======================================

In the checksum word a format error is taken first, then a checksum error of
either kind, then a FIFO that is not ready. User data words are not
parity-checked, so an error in bit 9 of a user word, which the checksum does
not cover, passes.
Words outside packets other than TRS and ADF are ignored. A link disabled in
the course of a line still receives and counts the rest of that line, and the
merger then drops it. A packet that the receive port passes on can still find
no room in its deskew queue. It is then dropped and counted in
``DESKEW_NO_ROOM`` as well as in ``RX_PACKETS``.

Transmit links
--------------

Every transmit link starts output line m with a TRS whose XYZ is that of the
latest active link's TRS of line m. It then sends the packets of input line
m-2 that its rules select, from word 4 and back to back, in link order, each
with its ADF and a regenerated checksum, then blanking to the end of the line.
The payload identifier (DID 41h, SDID 01h) leaves each link with that link's
number (0 to 3) in bits 7:6 of user word 3 (user words count from 0, so this
is byte 4 of SMPTE ST 352), bit 8 as the even parity of bits 7:0 and bit 9 as
its inverse. Output timing and the packet window are given in the
specification.

A packet that loses its data in mid-transfer, when the core datapath is
reset or the transmit FIFO runs dry, is completed to its DC with 200h words
and an inverted checksum (bits 8:0 inverted, bit 9 the inverse of the new bit
8). While the link datapath is in reset ``tx_clk`` runs on and a packet in
progress is cut. The launch registers take the reset at a falling edge of
``link_clk``, so the rest of the word on the pins and the word launched at the
last falling edge before the reset are still sent. The data pins show the
blanking word 200h from the next word on, at most 1.5 link cycles after the
reset asserts. The launch registers have no asynchronous reset, so while
``link_clk`` is stopped the data pins keep their state, which is unknown
after power-up even while ``rst_n`` is low. The pins show 200h from the first
rising edge of ``link_clk`` that follows a falling edge in reset. The link
datapath leaves reset only at the second rising edge of ``link_clk`` after
``rst_n`` rises, so the pins show 200h by then at the latest, also when
``link_clk`` starts after ``rst_n`` has risen. Stale,
waiting and held-back lines and packets are given with the output timing in
the specification.

SPI frame
=========

The SPI port works in mode 0 with the most significant bit first.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, and ``spi_miso``
changes after the rising edge, so the host samples each read bit on the next
rising edge. ``spi_cs_n`` is high between frames.

=============  =================  ===============================================
rising edges   ``spi_mosi``       ``spi_miso``
=============  =================  ===============================================
1 to 16        header: bit 15 rw  0
               (1 reads), bits
               14:8 unused, bits
               7:0 address
17 to 48       write data 31:0    0 (write frame)
17 to 24       ignored            0 (read frame, turnaround)
25 to 56       ignored            read data 31:0, bit 31 sampled at edge 25
=============  =================  ===============================================

A write frame has 48 clocks and a read frame 56. The write is requested at
the 48th rising edge and the read at the 16th. The request passes a two-flop
synchronizer and a registered address decode, and the register is written or
read at the fifth or sixth ``core_clk`` edge after the request edge. The read
value is loaded into the shift register at the 24th rising edge. If the core
has not answered by then, the frame returns FFFF_FFFFh. At 20 MHz the answer
reaches the SPI side about four clocks before that edge, and the core
completes every access long before the next frame can make a request, so
requests never queue.

Registers
=========

Registers are 32 bits wide at 8-bit word addresses. Unmapped addresses read
0, and writes to them and to read-only registers are ignored. Bits not listed
read 0.

===========  ====================  ========  =======================================================
address      name                  access    content
===========  ====================  ========  =======================================================
00h          ``ID``                RO        chip identifier
01h          ``CONTROL``           RW        link enables
02h          ``SOFT_RESET``        RW        datapath soft resets
03h          ``DEFAULT_ACTION``    RW        action for a packet that no rule matches
04h          ``SKEW_TIMEOUT``      RW        empty-line timeout
05h          ``BIST``              W, R      BIST command and status
06h          ``LINE_CLEAR``        R, W      line-clear figures
07h          ``LINE_LENGTH``       RO        measured line length and window end
08h          ``IRQ_STATUS``        RW1C      interrupt causes
09h          ``IRQ_ENABLE``        RW        interrupt enables
0Ah          ``STATUS``            RO        datapath reset state, expected line
10h          ``DUPLICATES``        counter   packets removed as duplicates
11h          ``TABLE_FULL``        counter   packets with a new signature that found the table full
12h          ``RULE_DROPS``        counter   packets dropped by a zero mask
20h + 16k    link k counters       counter   per link, k = 0 to 3
80h + i      ``RULE`` i            RW        rule i, i = 0 to 63
===========  ====================  ========  =======================================================

Counters
--------

Every counter is 16 bits in bits 15:0 and saturates at FFFFh. A write of any
value clears it. An event in the same cycle as the clear is counted, so the
counter then reads 1. A read returns the value before that cycle's event.
Events of the link domain reach their counters at most 11 link cycles after
they happen, except those of ``TX_HELD_BACK`` and ``TX_STALE_LINES``. These
wait in the transmit port, which passes on at most one of each counter in 7
link cycles. Numbering the events of one such counter in order, event j is
counted at most 12 link cycles after the latest of e(i) + 7(j - i + 1) over
every i up to j, where e(i) is the link cycle of event i. A single event is
therefore counted within 19 link cycles. The packets that a transmit queue
skipped behind the window's close count as events of ``TX_HELD_BACK`` in the
link cycle in which their line end reaches the port.

======  ========================  ==============================================================
offset  name                      counts, for link k
======  ========================  ==============================================================
+0      ``RX_PACKETS``            packets passed on by the receive port
+1      ``RX_PARITY_ERRORS``      packets with a parity error in DID, SDID or DC
+2      ``RX_CHECKSUM_ERRORS``    packets with a checksum error
+3      ``RX_FORMAT_ERRORS``      packets with 000h or 3FFh in a word from DID to checksum
+4      ``RX_DROPPED``            packets dropped because the receive FIFO was not ready
+5      ``DESKEW_NO_ROOM``        packets dropped for lack of room in the deskew queue
+6      ``EMPTY_LINES``           lines taken as empty because the skew timeout expired
+7      ``TX_NO_ROOM``            packets rewound for lack of room in the transmit queue, and
                                  lines dropped because its four line records were in use
+8      ``TX_HELD_BACK``          packets discarded because they did not fit the window
+9      ``TX_COMPLETED``          packets completed with blanking after a flush or a dry FIFO
+10     ``TX_STALE_LINES``        lines discarded by the transmit port as older than m-2, and
                                  lines of which a packet was on the pins at the next output
                                  line start, reached the port after it, or was skipped by the
                                  transmit queue with the line end reaching the port after it. A line counts at most once
                                  each time the transmit queue sends it.
+11     ``TRS_LOST``              lost TRS on the latest link, counted in the link 0 slot (2Bh)
======  ========================  ==============================================================

The ``TRS_LOST`` slots of links 1 to 3 and offsets 12 to 15 read 0.

ID (00h)
--------

=======  ============  ===========  ======
bits     field         reset        access
=======  ============  ===========  ======
31:0     identifier    414E_4301h   RO
=======  ============  ===========  ======

CONTROL (01h)
-------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
3:0      link_enable   Fh     RW      bit k enables receive link k in the lockstep
=======  ============  =====  ======  =================================================

A disabled link is ignored by its receive port, the merger and the line
timer. Its transmit link still sends every output line.

SOFT_RESET (02h)
----------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
0        link          0      RW      link datapath held in reset while 1
1        core          0      RW      core datapath held in reset while 1
=======  ============  =====  ======  =================================================

DEFAULT_ACTION (03h)
--------------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
3:0      mask          Fh     RW      transmit links for a packet that matches no rule
4        dedup         0      RW      look such a packet up in the signature table
=======  ============  =====  ======  =================================================

SKEW_TIMEOUT (04h)
------------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
11:0     cycles        39Fh   RW      core cycles after the first close of a line
                                      before a link without it is taken as empty,
                                      meant for values up to 927 (the reset value).
                                      A larger value can make a line that waits out
                                      the timeout late for its output line, so a
                                      full line loses its last packets.
=======  ============  =====  ======  =================================================

BIST (05h)
----------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
0        start         0      W       1 starts a run, ignored while one is in progress
0        running       0      R       a run is in progress
1        done          0      R       the last run has ended, held until the next start
2        fail          0      R       the last run found an error
15:8     fail_map      0      R       bit j set for a failing SRAM, 0 to 3 deskew
                                      queues, 4 to 7 transmit queues
=======  ============  =====  ======  =================================================

LINE_CLEAR (06h)
----------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
15:0     worst         0      R, W    longest line clear in core cycles, saturating,
                                      cleared by a write of any value
31:16    last          0      R       line clear of the last line merged, saturating
=======  ============  =====  ======  =================================================

A line clear runs from the merger's decision to merge a line to that line's
end at the transmit queues. Both fields are also cleared by every reset of
the core datapath, including a link datapath reset and a BIST run.

LINE_LENGTH (07h)
-----------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
10:0     length        741    RO      last measured line length in link cycles
26:16    window_end    0      RO      word position where the packet window closes,
                                      0 before the first output line
=======  ============  =====  ======  =================================================

Both fields pass a handshake from the link domain, so they read 0 for a few
core cycles after ``rst_n`` and follow a change a few core cycles late.

IRQ_STATUS (08h) and IRQ_ENABLE (09h)
-------------------------------------

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. A set in
the same cycle as a clear leaves the bit set. ``IRQ_ENABLE`` has the same bits
and resets to 0. ``irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero, one core cycle after a change.

=====  ====================  =====  ===============================================================
bit    cause                 reset  events
=====  ====================  =====  ===============================================================
0      BIST done             0      a BIST run ends
1      receive error         0      a parity, checksum or format error on any link
2      queue overflow        0      ``RX_DROPPED``, ``DESKEW_NO_ROOM`` or ``TX_NO_ROOM`` on any
                                    link, or a line dropped because every line record of its
                                    deskew queue was in use
3      empty line            0      an ``EMPTY_LINES`` event on any link
4      transmit              0      a ``TX_HELD_BACK`` or ``TX_COMPLETED`` event on any link
=====  ====================  =====  ===============================================================

STATUS (0Ah)
------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
0        link_reset    live   RO      link datapath in reset
1        core_reset    live   RO      core datapath in reset, including during BIST
                                      and during a link datapath reset
11:4     expected      0      RO      the line the merger waits for or merges, 0 after
                                      every core datapath reset
=======  ============  =====  ======  =================================================

The reset bits follow the datapaths, so the first read after ``rst_n``
returns 0 for both.

RULE i (80h + i)
----------------

=======  ============  =====  ======  =================================================
bits     field         reset  access  meaning
=======  ============  =====  ======  =================================================
0        dedup         0      RW      look the packet up in the signature table
4:1      mask          0      RW      transmit links that get the packet, 0 drops it
5        sdid_care     0      RW      compare SDID as well as DID
13:6     sdid          0      RW      SDID (or DBN) to match
21:14    did           0      RW      DID to match
22       valid         0      RW      the rule takes part in matching
=======  ============  =====  ======  =================================================

The lowest valid matching rule decides a packet's action.

Where requests meet
===================

=====================================================  ==================================================
case                                                   outcome
=====================================================  ==================================================
rule write while packets are being looked up           The new rule applies to headers compared in later
                                                       cycles. A packet whose header was already compared
                                                       keeps its action.
counter read in the cycle of an event                  returns the value before the event
counter clear in the cycle of an event                 the counter reads 1 afterwards
counter at FFFFh with a further event                  stays at FFFFh
``IRQ_STATUS`` clear in the cycle of an event          the bit stays set
``LINE_CLEAR`` write while a line is being merged      worst restarts from 0 and takes that line's figure
                                                       when it ends
BIST command or ``bist_en`` rising during traffic      The core datapath is held in reset for the run, and
                                                       traffic in flight in the core is flushed as by a
                                                       core soft reset. The link domain runs on.
BIST command while a run is in progress                ignored
BIST command and ``bist_en`` rising in one cycle       one run
soft reset written during a packet                     As given for that reset in the specification. A
                                                       packet on a transmit link is completed after a core
                                                       reset and cut by a link reset.
both soft reset bits written at once                   both datapaths reset, released together by a later
                                                       write
frame cut short by ``spi_cs_n`` before its request     no access
read frame cut short after its header                  the read is performed and has no side effect
extra clocks after edge 48 of a write or edge 56 of    ignored, ``spi_miso`` stays 0
a read
=====================================================  ==================================================

Access after a reset
====================

==============================  =====================================================================
reset                           first access
==============================  =====================================================================
``rst_n``                       The first SPI frame after ``rst_n`` rises is accepted, because the SPI
                                shift state is released by the falling edge of ``spi_cs_n`` and the
                                register file leaves reset two core cycles after ``rst_n``, long
                                before a frame can make its request. ``spi_cs_n`` must be high while
                                ``rst_n`` rises. Each receive link takes its first TRS after the link
                                domain leaves reset, two link cycles after ``rst_n``.
``SOFT_RESET[0]`` written 0     The link datapath and the core datapath, which the link reset holds
                                as well, leave reset within three cycles of their clocks, and the
                                crossing FIFOs then end their flush. Each receive link opens its first
                                line at its first TRS after that, and a packet already in progress is
                                ignored. The transmit links send blanking until the line timer has
                                locked again.
``SOFT_RESET[1]`` written 0     The core datapath leaves reset within three core cycles, and the
                                crossing FIFOs then end their flush. A receive packet whose DC word
                                arrives after the flush has ended is taken. One already in progress
                                is dropped and counted in ``RX_DROPPED``. The merger starts with the
                                first line record that arrives.
end of a BIST run               As the end of a core soft reset.
``spi_cs_n`` rising             The next falling edge of ``spi_cs_n`` starts a new frame.
==============================  =====================================================================

Registers stay reachable during both soft resets and during BIST, and
``STATUS`` shows when each datapath is running again.
