=========================
Urtite-ANC specification
=========================

Urtite-ANC merges the ancillary data of four UHD SDI links and sends it out
again on four links. It sits on a router output card behind a quad-link
framer. Each receive link carries 10-bit ANC words in the blanking, with TRS
line markers and SMPTE ST 291 packets, at one word per link clock. The chip
checks every packet, buffers each link in a deskew queue, merges the four
links line by line with duplicate removal, routes each packet by a rule table
to one or more transmit links, and regenerates the packets there. Output line
n+2 carries the packets of input line n, counted from the latest input link,
and all four output links carry the same line at the same word position.

The chip is one flat level, ``urtite_anc``, in IHP SG13G2. It holds the pad
ring, the logic below it in ``anc_core`` and eight 512x32 single-port SRAMs.
The planned size is about 42,500 standard cells and 80 pads (see Size). Ports, link
formats, the SPI frame and the registers are specified in the interface
specification.

Data flow
=========

=====================  =====  ================================================================
unit                   clock  function
=====================  =====  ================================================================
``rx_port`` x4         link   DDR capture, TRS detection, packet parsing, parity and checksum
                              checks, packing into queue entries, receive FIFO write side
``deskew_queue`` x4    core   receive FIFO read side, SRAM write, line table, merger read port
``merger``             core   line lockstep over the four queues, payload CRC, signature
                              table, duplicate removal
``distributor``        core   64-entry rule table, speculative writes to the transmit queues,
                              commit or rewind at packet end
``tx_queue`` x4        core   SRAM write from the distributor, SRAM read into the transmit
                              FIFO, line table
``line_timer``         link   line numbers for every TRS, output line timing, line length
``tx_port`` x4         link   TRS and blanking, packet regeneration, window check, DDR launch
``spi_slave``          SPI    SPI shift register and request holding registers
``reg_file``           core   registers, counters, interrupt
``mbist``              core   March C- over all eight SRAMs through their BIST ports
``wake_channel`` x4    both   wake levels between the domains and the link events
=====================  =====  ================================================================

Every kit cell sits behind a wrapper. ``sram_512x32`` holds
``RM_IHPSG13_1P_512x32_c2_bm_bist``, ``clock_gate`` holds ``sg13g2_slgcp_1``,
``clock_inverter`` holds the ``sg13g2_inv_2`` that clocks the falling half of
each receive port, ``ddr_output`` holds the ``sg13g2_mux2_1`` of each
transmit pin and of ``tx_clk``, ``sync_2ff`` and ``reset_sync`` hold the
synchronizer flops, and ``pad_ring`` holds all 80 pad cells.

Clocks
======

===========  =================  ==========  ====================================================
clock        source             frequency   logic
===========  =================  ==========  ====================================================
core_clk     north pad          120 MHz     queues, merger, distributor, registers, BIST, SRAMs
link_clk     west pad, framer   50 MHz      DDR capture, receive ports, line timer, transmit
                                            ports, DDR launch
tx_clk       east pad           50 MHz      ``link_clk`` forwarded through the transmit output
                                            stage
spi_sclk     north pad          20 MHz max  SPI shift register only
===========  =================  ==========  ====================================================

The three source clocks are mutually asynchronous. Setup uncertainty is 3% of
each period and hold uncertainty is 50 ps. Timing holds at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also holds at the fast corner.

Crossings
---------

=======================  ====================  ======================================================
from                     to                    structure
=======================  ====================  ======================================================
receive port k           deskew queue k        dual-clock FIFO, 8 words of 34 bits, Gray pointers,
                                               pointer synchronizers clocked on wake
transmit queue k         transmit port k       dual-clock FIFO, 4 words of 34 bits, Gray pointers,
                                               pointer synchronizers clocked on wake
link k                   core                  ``wake_channel`` k: wake level through ``sync_2ff``,
                                               events of link k as a held mask with a request
                                               toggle and an acknowledge toggle
core                     link k                ``wake_channel`` k: wake level through ``sync_2ff``
SPI holding registers    register file         request toggle through ``sync_2ff``, address and data
                                               held until acknowledged
register file            SPI shift register    read data held, acknowledge toggle through ``sync_2ff``
register file            link domain           link soft reset and static controls through
                                               ``sync_2ff``
crossing FIFO side       the other side        datapath reset as the data of the ``up`` chain,
                                               ``up`` chain through ``sync_2ff``
line timer               register file         line length and window end through ``bus_sync``,
                                               sampled when they change
transmit port k          transmit queue k      skip request through ``bus_sync``, line number,
                                               keep flag and count and a toggle, sampled when
                                               they change
``rst_n``, ``bist_en``   each domain           ``reset_sync`` and ``sync_2ff``
=======================  ====================  ======================================================

In the func and bist modes every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 8 ns with ``set_false_path -hold``
on the same paths. That is less than one core period, so a Gray pointer never
skews by more than one count. In scan mode the tester drives all three clocks
from one 25 MHz timing set, so paths between them are timed as synchronous and
need no bound.

Two more bounds hold in every mode. ``rst_n`` is asserted without a clock and
released through a synchronizer in each domain, so its delay from the pad to
every register is bounded at 8 ns with no hold check. In scan mode, where
``test_mode`` takes every register's reset from ``rst_n``, this bound covers
the whole reset tree. ``irq_n``, ``bist_done`` and ``bist_fail`` are levels
that the host samples on its own clock, so only their delay from the register
to the pad is bounded, also at 8 ns with no hold check.

A crossing FIFO is flushed when either of its sides is reset. Each side has an
``up`` chain of two flops that only its own datapath reset clears and that
samples the far side's datapath reset as data. A link side's chain runs on the
free ``link_clk``, and a core side's chain on ``core_run_clk`` behind no unit
gate (see Resets and the clock gates). A far reset therefore reaches a side
only at that side's own edges, two or three of them after it is asserted. Each
side also holds a view of the far chain, two flops clocked while the side is
flushing. A side is flushing while its own chain or its view is low. The write
side is then not ready, the read side shows no word, and both report that they
are flushing. A side opens again when it sees both chains high, which happens
only after both resets have ended.

A side keeps its pointers through its own reset and clears them only while its
view of the far chain is low, that is once the far side has stopped. The far
side therefore sees the pointer jump only while it is flushing, and it opens
only after it has seen this side's chain high again, which rises only after
the cleared pointer has crossed. A side's pointers are clocked while its view
is low, so the clearing edge comes during the flush. The pointer registers,
the far pointer synchronizer and the view are cleared by the chip reset alone,
so ``rst_n`` clears them at once.

=================  ==================================================  ==============================
FIFO input         clears                                              in ``anc_core``
=================  ==================================================  ==============================
``wr_rst_n``       write side's ``up`` chain                           datapath reset of the write
                                                                       side's domain
``wr_chip_rst_n``  write pointer, synchronized read pointer, write     ``rst_n`` through the write
                   side's view of the read chain                       side's ``reset_sync``
``rd_rst_n``       read side's ``up`` chain                            datapath reset of the read
                                                                       side's domain
``rd_chip_rst_n``  read pointer, synchronized write pointer, read      ``rst_n`` through the read
                   side's view of the write chain                      side's ``reset_sync``
=================  ==================================================  ==============================

The words held at the flush are lost, and so is a word that the far side
accepts in the edges before the reset reaches it. The storage has no reset, and
the read word comes from a mux over it without a register, so it is defined
only while the read side shows a word. In test mode all four resets come from
``rst_n``.

A reset of one side alone must be long enough for both sides to clear their
pointers before either chain rises again. The far chain falls within 8 ns and
two far periods of the assertion, because its first flop can miss only an edge
that comes within the 8 ns bound. The view of the reset side shows the fall 8
ns and two own periods later, and that must be no later than the release, or
the side would leave its reset with a view from before it and open with its
old pointers. The far side clears its pointers at its third edge after its
chain falls, and its chain rises at the second far edge after the release at
the earliest. When the release comes 8 ns and four far periods after the
assertion, that edge is at least one far period after the clear, which is
longer than the 8 ns bound, so the cleared pointer crosses first. A reset of
one side alone must therefore last at least 16 ns plus three far periods plus
two own periods, 93 ns for a core side and 81 ns for a link side, which meets
both conditions. When resets of both sides overlap, each must still meet its
own width, and that is enough because each side's chain then stays low until
both have ended. Every reset in the chip meets this. A soft reset bit is held
from one register write to the next, at least one write frame (2.4 us), a BIST
run holds the core datapath in reset for 341 us, and ``rst_n`` and test mode
also clear the pointers and views directly.

Wake channels
-------------

Only the wake synchronizers of the four ``wake_channel`` instances and the
synchronizers of the resets, the link-side ``up`` chains of the crossing
FIFOs, the static controls (link enables, ``bist_en``, link-reset status), the
SPI request and the ``bus_sync`` requests are clocked in every cycle. Every
other synchronizer sits behind a clock gate, and the core-side ``up`` chains
sit below the root gate on ``core_run_clk``. A stale synchronized pointer is
always safe, because it shows the reader fewer words and the writer less room
than there are, so a gate may close at any time and only has to be open long
enough for the last change to come through.

Each side of a crossing FIFO sends a wake to the other side of the same link
when its own pointer moves, and the wake opens the far side's synchronizer of
that pointer. Within one link all these wakes share one level in each
direction.

==========================  ============================================  ==================
wake level                  raised by                                     held after the
                                                                          last cause
==========================  ============================================  ==================
``link_wake`` (link to      a token written into the receive FIFO, every  3 link cycles
core)                       third entry written since the last wake, a    (60 ns)
                            word read from the transmit FIFO, an event
                            handshake in flight
``core_wake`` (core to      a word written into the transmit FIFO, a      10 core cycles
link)                       word read from the receive FIFO               (83 ns), on the
                                                                          always-on branch
==========================  ============================================  ==================

Each ``core_wake`` level and its hold counter are clocked from ``core_clk``
behind a gate of their own, open while a cause is present or the level is
high, so the core root gate can close while they count.

A pointer synchronizer is clocked while the far side's wake is seen, or while
its own side is flushing. A side's view of the far ``up`` chain is clocked
while that side is flushing. Each hold time comes from the worst case of a
single cause. A wake that leaves its register at t0 is seen two destination
edges after t0 + 8 ns at the latest, opens the gate one edge later, and closes
it one edge after its fall is seen at the earliest, so the gate passes two
edges after the last pointer change only when the hold time is at least 8 ns +
3 destination periods. That is 33 ns into the core domain and 68 ns into the
link domain, against the 60 ns and 83 ns above.

Up to two entries of a receive FIFO can wait without a wake, because every
packet ends in a token. At the highest entry rate (one entry in three link
cycles) the writer's view of the FIFO is refreshed about 175 ns after the
wake, by which time it holds at most 6 of its 8 words, so no packet meets a
full FIFO that would have found room before. The transmit port reads at most
one word in 7.2 core cycles while it sends a packet and each read wakes the
core, so its queue sees the room within about 6 core cycles, well inside the
28 cycles that 4 words last. The transmit FIFO is kept at 4 words because
every entry that it holds behind the last packet of a line must pass the port
before the next line's packets (see Transmit port).

Events
------

Each link has nine event signals: the five receive events, the three
transmit events and, on link 0 only, the lost TRS of the line timer. A link
registers its events, because they come out of the ports' FIFO read paths,
and counts them in a pending count of two bits per signal. When no
handshake is in flight the counts, with the events of that cycle, move into
held counts, the request toggles and ``link_wake`` rises. The core side
samples the request through a synchronizer clocked on the seen wake. In the
cycle in which the request differs from the last one seen, it takes the held
counts and toggles the acknowledge, and from the next cycle it raises one
pulse per cycle to the counter of each signal until that signal's count is
used up. The link side's acknowledge synchronizer is clocked while a
handshake is in flight.

A handshake takes at most 6 link cycles from the request to the link's next
load, even when the core clock was stopped, and an event is counted at most
11 link cycles after it reaches its wake channel. Events of one signal can
come 3 link cycles apart, because a header word of 000h is a format error and
starts the next ADF, and a header parity error lets the next ADF follow after
4 cycles. At most three events of one signal therefore meet in one count,
which saturates at 3, and an assertion in ``wake_channel`` reports a count
that would pass it. Both sides of a channel are reset by ``rst_n`` only, so
no soft reset loses or repeats an event in flight.

Held-back and stale events wait in the transmit port's pending counts before
they reach the wake channel (see Transmit port). The k-th event of a run of
one count, which starts with an event that finds the count at zero and lasts
until the count is zero again, is counted at most 7k + 12 link cycles after
the first, or 7k + 6 when the port sent no pulse in the six cycles up to the
first. The packets that a skipped line end adds count as events of that
cycle.

The line length and window end (``bus_sync``) are sampled only when one of
them differs from the held value, so the handshake runs once per measured
line. Its request synchronizer is one of those clocked in every cycle, and
its acknowledge synchronizer is clocked while a handshake is in flight.

Receive port
============

Each receive port assembles one word per ``link_clk`` cycle from its five DDR
pins and detects the TRS. The line number from the line timer is taken in the
cycle after the XYZ word is on the pins, and the line opens then. The port
samples its link enable at each TRS, and the enable masks ``trs_seen`` to the
line timer at once. A line that was opened is therefore always closed by a
``TAG_LINE``, even when the link is disabled in its course. After a reset, or
when the link is enabled, nothing is pushed before the first TRS. The first
line then opens with a ``TAG_REWIND``, so that a packet that a reset left open
in the deskew queue is discarded.

A packet is pushed as entries from its header on and closed by ``TAG_COMMIT``
at a good checksum. A packet that fails after its header entry was pushed is
closed by ``TAG_REWIND``, and errors in the header words push nothing. Each
packet gives exactly one event, and the error cases and their counters are
given in the interface specification. The line error bit of ``TAG_LINE`` is
set by format errors only, and user data words are not parity-checked.

Every TRS closes the open line and opens a new one. The port sets the repeat
bit of that ``TAG_LINE`` when the line timer gives the TRS the number of the
line that it closes, or when the TRS comes early. A TRS comes early when it
arrives less than S-2 link cycles after the link's last TRS that did not come
early, S being the shortest of the last four measured line lengths (see Line
numbering). The first TRS after a reset of the link datapath is never early.
The merger never starts its skew timer from a close with the bit (see Line
lockstep). A TRS on a disabled link never sets the bit.

``TAG_REWIND`` and ``TAG_LINE`` wait in one-deep registers and go ahead of
entries when the FIFO is ready. A packet whose DC word, data words or checksum
meet a FIFO that is not ready, or a token still waiting, is dropped, even in a
cycle in which it would push nothing. When the FIFO stays closed for a whole
line, the next line end overwrites the waiting one, and that line's record is
lost.

Queues
======

Queue entry
-----------

Every deskew and transmit queue entry is 32 bits. The words are the full
10-bit link words, and word 0 is first on the link.

=========  =======================================================
bits       content
=========  =======================================================
31:30      kind
29:20      word 0
19:10      word 1
9:0        word 2
=========  =======================================================

=====  ===================  =====================================================
kind   name                 words
=====  ===================  =====================================================
00     ``ENTRY_HEAD``       DID, SDID or DBN, DC, with data entries to follow
01     ``ENTRY_HEAD_LAST``  DID, SDID or DBN, DC of a packet with DC = 0
10     ``ENTRY_DATA``       three user words
11     ``ENTRY_DATA_LAST``  the last 1 to 3 user words (DC mod 3, where 0 means 3),
                            unused slots 0
=====  ===================  =====================================================

ADF and checksum are never stored, because the receive port checks the
checksum and the transmit port regenerates both. A packet of DC user words
takes 1 + ceil(DC/3) entries, less than a third of its DC + 7 words on the
link. A line of 720 ANC words therefore fills at most 240 entries, and one
512-entry SRAM holds two lines.

Crossing FIFO word
------------------

Each crossing FIFO word is 34 bits, a tag in bits 33:32 and a payload in bits
31:0.

=====  ========================  ================================================
tag    receive direction         payload
=====  ========================  ================================================
00     ``TAG_ENTRY``             queue entry, speculative until its packet commits
01     ``TAG_COMMIT``            none, the open packet ended with a good checksum
10     ``TAG_REWIND``            none, the open packet is discarded
11     ``TAG_LINE``              [7:0] number of the line that ended, [8] set if
                                 that line saw a format error (not used by the
                                 deskew queue), [9] set if the TRS that ended
                                 it repeated its number or came early
=====  ========================  ================================================

=====  ========================  ================================================
tag    transmit direction        payload
=====  ========================  ================================================
00     ``TAG_ENTRY``             committed queue entry
01     ``TAG_LINE_START``        [7:0] input line number whose packets follow
11     ``TAG_LINE``              [7:0] the same number, end of its packets, [8]
                                 set if the queue skipped entries of that line,
                                 [17:9] packets whose headers it skipped
=====  ========================  ================================================

Deskew queue
------------

The deskew queue takes every FIFO word in the cycle in which it shows. It
writes entries behind a speculative pointer, moves the commit pointer up to it
at ``TAG_COMMIT`` and returns the speculative pointer at ``TAG_REWIND``. A
header is always written at the commit pointer, so a packet left open is
dropped when the next one starts. An entry is free once the merger has read
it. A packet whose next entry would reach the merger's read pointer is
dropped, its later entries are ignored, and it is counted once in
``DESKEW_NO_ROOM``. A receive write takes the SRAM port first, and a merger
read waits for a cycle without one.

Line boundaries never enter the SRAM. Each deskew queue keeps up to four line
records in flops, each with the line number, the end pointer, a flag for a
line without packets, so such a line selects no SRAM, and the repeat bit of
its ``TAG_LINE``. The queue passes each stored close to the merger with its
number and repeat bit. It also reports ``line_repeat`` while every record in
use has the repeat bit, that is, while the link has sent no real line end
since the spurious TRS that closed the head record. A ``TAG_LINE`` that
finds all four records in use drops the packets of the line that just ended,
moving both write pointers back to the end of the newest record. It raises
the queue overflow interrupt and has no counter. The line's number is lost
with it, and the merger will take the link as empty for that line.

Transmit queue
--------------

The distributor writes each packet into every transmit queue in its mask,
behind a speculative pointer, and commits or rewinds it in the cycle after its
last entry. A packet of which any write found no room is rewound at its commit
in that queue only and counted in ``TX_NO_ROOM``. The line end comes in a
cycle of its own with no packet open. Each transmit queue keeps up to four
line records with the line number and end pointer. A line end that finds all
four in use drops the line and counts one in ``TX_NO_ROOM``. Within the half
line of skew that the links are specified for, at most three records are in
use. All four fill only when a link keeps its own numbering more than about two
lines ahead of the output lines.

A queue reports line room (``line_room``) while it has at least 240 free
entries or at most one line record in use, and the merger starts a line only
while all four queues report it. The free entries are those from the
speculative write pointer up to the read pointer, less the one address that
stays free to tell a full queue from an empty one, so an empty queue has
511. The figure is that of a full line and nothing more:

* A transmit link that receives at most 720 ANC words of an input line gets
  at most 240 entries of it (see Queue entry).
* An entry parked in the skid buffer has taken its address from the
  speculative pointer when it was accepted, so it is already counted.
* No packet is open when a line starts, and the speculative entries of a
  packet that is rewound, such as a duplicate, are given back before the next
  packet starts. They can find no room only for that packet, which is
  discarded anyway, and never take room from a packet that is committed.

A line that starts with 240 free entries therefore loses no packet for want
of room, and at full load no packet does. The second term lets the merger go
on once the line before has left a queue that an overload has filled, whose
next line then loses what finds no room, as before. Without it, a transmit
link that is sent more than a full line would stop the merger, and with it
every output, until its port had read the excess.

The compare of the free entries is registered in the cycle after each pointer
move, because its subtract is too deep for the merger's control gate enable.
The record count is used as it stands. The last write of a line comes at
least two cycles before its line end and the merger decides at least two
cycles after it, so every decision sees the queue as it is. Reads and skips
only add free entries, so a figure one cycle old never shows more room than
there is.

Each queue sends a line to its FIFO as ``TAG_LINE_START``, the committed
entries and ``TAG_LINE``. It keeps one FIFO word in flight, so it reads at most
once in three core cycles. A line without packets sends only its two tags and
never selects the SRAM. Distributor writes take the SRAM first. A read waits
for a cycle without a write and with the skid buffer empty, for at most three
cycles, and is then forced while the write goes into a skid buffer of four
entries. The queue does not see its FIFO's level, so this limit makes reads
come at least once in six cycles while a line is pending, which is faster than
the transmit port drains entries (one in 7.2 core cycles).

``write_ready`` is registered. When it is high in cycle c, every write in
cycles c to c+6 is taken. It is high while the skid buffer holds at most two
entries. The distributor registers the four flags once more and holds its
whole pipeline while any of them is low, so its writes stop at most two cycles
after one falls.

After a flush of its FIFO a transmit queue sends the line start again and
reads the rest of a packet that the flush cut, dropping it up to the next
header. In the chip every such flush comes with a reset of the queue itself.

A transmit port can ask its queue to skip the rest of a line. The request is
the line number, a keep flag with a keep count and a toggle, held in the port
and carried by a ``bus_sync`` whose request synchronizer runs on the free core
clock. Its load is a wake cause of the root gate, so a request is seen while
the core clock is stopped. From the cycle after the load the queue compares the number with its
head record. If it has sent that line's start, it moves its read pointer to
the record's end pointer, and the line's ``TAG_LINE`` follows a read already
in flight, with bit 8 set when entries were left unread. A request for any
other line is ignored, so a request that a core datapath reset repeats does
nothing. The request reaches the queue 2 to 3 link cycles after it is made.

With the keep flag set, the keep count k asks the queue to keep the packet
whose header is the k-th of the line, counted modulo 16. The queue counts the
headers that it sends in the line. While a read is in flight, or while that
packet is still being read and its header was the last one sent, the request
waits, and the queue skips once the packet's last entry is sent. A queue that
has already passed the packet skips at once. The queue runs at most five
entries ahead of the port (four in the FIFO and one read in flight), so four
bits tell the kept packet from any later one.

Each line record also holds the number of packets committed to the line. When
the queue skipped entries, its ``TAG_LINE`` carries the number of packets whose
headers it did not send, the record's count less the headers sent.

Line numbering
==============

Line records are paired by line number, never by count. Numbers are 8 bits
and compared modulo 256 over half the range. In the merger a number up to 127
ahead is later and one up to 128 behind is earlier.

The line timer runs reference lines on the measured line length and numbers
them from 0, starting at the first TRS after the link datapath leaves reset.
Every TRS on a receive link takes a number from the line timer in the cycle
after its XYZ word is on the pins, and that number travels with the
``TAG_LINE`` at the end of the line. The line timer takes the link enables
from the same synchronized ``CONTROL`` bits that mask ``trs_seen`` in the
receive ports.

A TRS continues its link's numbering, and takes the previous number plus one,
when it arrives S-2 to L+32 link cycles after that link's previous TRS, both
ends included. L is the last measured line length and S the shortest of the
last four. Every real TRS of 740 or 741 cycles continues, and a spurious TRS
continues only in the last two or three words of a line, so it closes a line
at most three words early (see Line lockstep). The early side follows S and
not L, so that one late TRS, which is measured as a long line, does not move
it past the next real TRS. Every other TRS,
including the first after a reset, after an enable or after a lost TRS,
relocks the link to the reference line whose start is nearest. Tracking each
link on its own keeps its numbers steady at any skew up to half a line, where
nearest-start numbering would flip between two lines.

A TRS exactly half a line from two reference line starts is a tie. A link has
a number from its first TRS after a reset until it is disabled. A link with a
number takes the later line of a tie when the earlier line is not after its
previous number, because the earlier one would repeat that number or go back.
Otherwise, and always for the first TRS after a reset or an enable, the tie
takes the earlier line. At exactly half a line of skew the pairing cannot be
read from timing, so this rule fixes it, and a testbench must expect the
earlier line for the first TRS.

Reference line m starts at the TRS of line m on the reference link, which is
the latest active link. The reference follows its own link's TRS when that
TRS continues its numbering or lies within 32 cycles of the expected
reference start. The one exception is a TRS in the first 32 cycles of a
reference line that a TRS started, which repeats that line's number. It is
spurious, and the reference is neither restarted nor measured by it. A
reference line that the timer started by its own count still follows such a
TRS, because after a spurious TRS that took the next number in mid-line the
real TRS repeats that number. The reference moves to a later link only when
that link's TRS continues its own numbering, carries the current reference
number and arrives after the reference start. A TRS exactly at the reference start keeps the current link,
and when several links qualify in one cycle the lowest index is taken.

The line length is measured only from a continuing TRS of the reference link,
and the last four lengths are kept. After a reset all four read the nominal
741 cycles, so ``LINE_LENGTH`` reads 741 until the first measurement.

When the TRS of the reference link is missing, the timer goes on by its own
count on the measured length. The loss is counted in ``TRS_LOST`` 32 cycles
after the expected reference start, at most once per line, and only when the
reference link is enabled and is itself overdue. After two losses in a row,
or at the first check when the reference link has been disabled, the
reference moves to the live link with the most recent TRS. A live link is
enabled, its last TRS continued its numbering, and it is not overdue.

Line lockstep
=============

The merger keeps an expected line number. After a reset of the core datapath
it takes the expected number from the first record that reaches the head of
an active deskew queue, the lowest link first when several arrive together.
A link datapath reset also resets the core datapath (see Resets), so the same
rule restarts the lockstep after either reset.

For the expected line n, each active link is in one of five states, judged on
the record at the head of its deskew queue.

* The record has number n, and the link is ready.
* The record has a later number, and the link is empty for line n without a
  count. This follows a line dropped for want of a line record, or a lost TRS
  whose late record was released.
* The record has an earlier number, by at most three. The merger releases it
  unread, and its packets are dropped. Such a record follows a timeout on
  that link or a spurious TRS that repeated a number.
* The record is four or more lines before the expected one. The numbering has
  moved, so the merger releases it unread and takes its expected line again
  from the next record, as after a reset.
* The link has no record. It is empty for line n once ``SKEW_TIMEOUT`` core
  cycles have passed since the first active link closed line n, and counts
  one in its ``EMPTY_LINES``.

A line counts as closed when a deskew queue stores its record, unless the
record has the repeat bit. The close of line n+1 can come while line n is
still being merged, so it starts a timeout counter of its own. When the
merger evaluates, a ready record also starts the count if its queue's
``line_repeat`` is low, which covers closes that came before line n was
expected. A record with the repeat bit therefore never starts the count. On
its own link the count starts only when the next record without the bit is
stored, whatever its number, and on every other link at its close of line n
as usual. The count for line n thus starts at the earliest such close over
the active links whose head record has number n.

Records at the head of a disabled link's queue are released unread whatever
their number, so a link disabled in the course of a line loses that line and
every earlier line still in its queue. The expected line number reads in
``STATUS``. It is the line that the merger waits for or merges.

The merger starts line n when every active link is ready or empty for it, at
least one link is ready and every transmit queue reports line room (see
Transmit queue). When no active link holds line n but one holds a
later line, line n is empty on every link. The merger then skips it, with no
line record to the transmit queues, and each transmit port sends that output
line with its TRS and blanking only. Without this rule a line that no active
link closes (a lost TRS on the only active link, or on every link) would stop
the merger for good, because no first close would ever start the timeout.

``SKEW_TIMEOUT`` resets to 927 core cycles, which is half a line (889 cycles)
and 16 words (38 cycles). A link that misses the timeout rejoins at its next
record. A lost
TRS normally costs two, the lines before and after it, because both travel in
one record that closes a line late and is released unread. On the only
active link no timeout runs, so when the TRS of line n+1 is lost that record
is merged late into output line n+2, and output line n+3 carries no packets.

A spurious TRS costs at most one line of its own link's packets and none of
another link's. Let link k lead the reference link by s cycles (0 to L/2) and
send a spurious TRS at word w of its line n. The line timer gives the TRS the
reference line whose start is nearest, and reference line n starts at word s
of link k's line.

* For w up to L/2 + s, short of the last two or three words, the TRS takes
  number n again, so its close has the repeat bit and starts no timeout. The
  merger takes the head record, which holds the line up to word w, and
  releases the record of the rest unread.
* For a larger w the TRS takes number n+1. When it relocks, it comes early,
  so its close of line n has the repeat bit and starts no count. When it
  continues in the last two or three words of the line, its close starts the
  count at most 3 cycles before link k's own TRS of line n+1. Every other
  link closes line n at most s cycles after that TRS, so a ``SKEW_TIMEOUT``
  that covers the skew between the links covers this close with 3 cycles
  less to spare. The reset value (386 link cycles) covers the largest skew of
  370 cycles with 13 to spare. Link k's
  next TRS then takes n+1 again, so the record of the rest of line n is
  numbered n+1 with the repeat bit. It is merged as line n+1, one line late,
  and the record of link k's line n+1 is released unread.

At exactly half a line of skew with 740-cycle lines, a spurious TRS before the
last two words takes n again, and the link's next TRS lies 370 cycles from
both reference lines n and n+1. The tie rule gives it n+1, so the link keeps
its numbering and loses only the packets of line n after word w.

The merger reads the records of line n from queue 0, then 1, 2 and 3, one
entry per core cycle, so the order of packets within an output line follows
the link number. It releases each record when it has read its last entry, and
it releases the record of an empty link without reading.

Waiting for the latest link
---------------------------

From release 1.1 the merger sleeps while it waits for the latest link, and
the core root gate can close meanwhile. Release 1.0 clocked the merger's
control registers for the whole wait, so the root gate stayed open from the
first line end to the last.

The skew timer (``started``, ``timer``, ``next_started`` and ``next_timer``)
counts core cycles on the free ``core_clk`` behind a gate of its own
(``u_timer_gate``). That gate is open while either count runs, while a count
is due to start and while the merger moves on to the next line. A clear only
matters while a count runs, so these terms cover every change of the timer.
The timer counts exactly as before, so ``SKEW_TIMEOUT`` keeps its meaning.

After every decision the merger lets the classification settle for one to
three cycles (the settle count) before it evaluates again. The control gate
is open only while a control register would change:

* a line is open (the merger is not waiting), or the settle count runs,
* a line close is registered,
* a record arrives at or leaves the head of a queue with no record behind it
  (``line_valid`` differs from its registered copy), the set of active links
  differs from its register, or the line room of a transmit queue differs
  from its registered copy,
* a decision is due on the registered classification (a release, the first
  line after a reset, a merge or a skip),
* the input buffer, a read in flight or the stage register is not empty.

The classification itself is not compared, because its compare against the
expected line is too deep for a clock gate's enable. A head record that
leaves with another behind it changes only the line number, and that comes
with a release, which the state or the settle count covers. A new expected
line comes with the settle count too. ``line_repeat`` rises only with the
first record of an empty queue or with a release, and falls only when a
record without the repeat bit arrives, whose close is registered. An assertion in the merger
checks in simulation that the registered classification and line room are
current in every cycle in which the control gate is closed.

A merge that waits for line room sleeps in the same way. The room changes
only when a transmit queue takes a line end, reads, skips or registers its
free count, and that activity keeps the root gate open until the changed
room has opened the control gate.

While the records of the early links wait at the head of their queues and
the latest link has closed nothing, none of these holds. With the other units
idle the root gate then closes, and only the skew timer and the always-on
registers are clocked. Two events end the wait:

* The latest link's line end. Its token wakes the core through the link's
  wake channel, the deskew queue stores the record, and the registered close
  and the new classification open the control gate.
* The timeout. A link without a record is empty for the line while the
  running count is at least ``SKEW_TIMEOUT``. The first such cycle, in which
  the count equals ``SKEW_TIMEOUT``, is a wake cause of the root gate, so the
  decision falls in that cycle with the clock running, and the merge starts
  with the missing link empty. A count starts at 1, so with ``SKEW_TIMEOUT``
  at 0 a running count is a wake cause in every cycle.

Every decision therefore falls in the cycle in which it would fall with the
control registers clocked throughout, so the sleep changes no output in the
func and bist modes. Scan capture is left out, since the gates pass the clock
there. When the timeout and the
latest link's line end come in the same cycle, the timeout wins, because the
decision reads the registered classification, which shows a record one cycle
after it reaches the head of its queue. The link then counts one in
``EMPTY_LINES``, and its record is released unread when the merger next
evaluates. A register write that lowers ``SKEW_TIMEOUT`` below the running
count during a wait is seen in the cycle after the write, while the write's
own activity holds the root gate open, and the merge starts then.

A reset of either datapath, ``rst_n`` and BIST entry open the root gate (see
Resets and the clock gates) and reset the skew timer with the control
registers, since they share the merger's reset. Scan entry holds the root
gate open and resets nothing, and the timer then counts on every edge as the
control registers are clocked. A link disabled during the wait counts as
absent at the next decision, which the register write wakes. A link enabled
during the wait is active at once, so when it holds no record of the line it
is empty at the timeout and counts one in ``EMPTY_LINES``, as in release
1.0. A link that sends no line end costs one wake per line, at the timeout.

``SKEW_TIMEOUT`` is meant for values up to its reset value, because a line
that waits out a longer timeout can be late for output line n+2, and a full
line then has its last packets held back. Above one line (1,778 cycles) a
silent link lets a third line close while both counts run, and the merger
then behaves exactly as release 1.0 did. With the largest value (4,095) the
count stops at the bound and the wake cause stays asserted for the rest of
such a wait, so the root gate stays open as in release 1.0.

Duplicate removal
=================

For every packet the merger computes CRC-16-CCITT (polynomial x^16 + x^12 +
x^5 + 1, initial value FFFFh, no final inversion) over DC and the user data
words, ten bits each, bit 9 first. For the payload identifier (DID 41h, SDID
01h) bits 9:6 of user word 3 (see Transmit links in the interface
specification) are taken as 0. Bits 7:6 carry the channel assignment field
of SMPTE ST 352, and bits 9:8 are its parity, so the four link copies
otherwise differ.

The signature is {DID[7:0], SDID[7:0], CRC[15:0]}. Only packets whose action
has its dedup bit set are looked up. At such a packet's last entry the
signature is compared with every valid entry of the signature table and, when
new, inserted, both in one cycle (stage 4). A hit marks the packet a
duplicate, and the distributor rewinds it in every transmit queue and counts
it in ``DUPLICATES``. A new signature that finds the table full passes
undeduplicated and counts in ``TABLE_FULL``.

The table has ``SIG_DEPTH`` = 16 entries, the smallest of the 16 to 48
allowed (see Size), and is cleared when a line's merge starts. It holds only
packets whose action has the dedup bit, and a duplicate takes no entry, so a
line can carry 16 different dedup signatures over its four links before any
pass undeduplicated.

Rule table
==========

The rule table has 64 entries of 23 bits. A rule matches a packet when it is
valid, its DID equals the packet's DID, and either its SDID care bit is clear
or its SDID equals the packet's SDID (or DBN). The lowest matching entry wins.
A packet that matches none takes ``DEFAULT_ACTION``. The action is the
destination mask and the dedup bit. The compare and the priority within
eight groups of eight rules take place in stage 3, and the eight group results
are registered with the header together with ``DEFAULT_ACTION``. The priority
between the groups follows in stage 4, so a packet keeps the action of the
rules and default at its compare even when a register write follows. A mask of zero drops
the packet. A dropped packet whose action has the dedup bit is still looked
up, and inserted when new, so it counts in ``DUPLICATES`` when its signature
is already in the table and in ``RULE_DROPS`` otherwise, and also in
``TABLE_FULL`` when its signature is new and the table is full. The drop is
counted at the packet's last entry. The rules are reset by ``rst_n`` only and
keep their values through soft resets and BIST.

Pipeline and throughput
=======================

=====  ===========================================================================
cycle  stage
=====  ===========================================================================
0      deskew SRAM read (address, ``A_MEN`` and ``A_REN`` at the edge)
1      ``A_DOUT`` captured by the register beside the SRAM pins, no logic between
2      four-to-one queue select into a four-entry input buffer at the merger
3      entry decode, CRC update, rule compare and priority within groups on a header
4      group priority, signature lookup and insert on a last entry
5      output register beside the transmit SRAMs
6      transmit SRAM write
=====  ===========================================================================

A deskew read reaches the transmit SRAM write in 6 cycles, inside the 8 that
the requirements allow without contention, which leaves two stages spare for
timing. A forced transmit read parks the distributor's writes in the transmit
queue's skid buffer, which delays them by a few cycles (11 in all were seen in
the core unit bench), and a line end can then overtake its parked last entry,
so ``LINE_CLEAR`` may read up to that delay below the last SRAM write. The merger
issues a read only when the input buffer has room for it, counting the
entries held and the reads in flight, so a stall of the distributor never
loses an entry.

The distributor commits or rewinds a packet in the cycle after its last
write, which may be the cycle of the next packet's first write. The line end
to the transmit queues takes a cycle of its own, and the merger starts the
next line only after it, which costs about six cycles a line.

A full four-link line is 960 entries. A receive write into the deskew SRAM
that the merger is reading takes the single port and stalls the merger for one
cycle, at most once in seven cycles, because a receive port delivers at most
one entry per three link words. Transmit reads cost no stall at full load. A
line therefore clears in at most 960 x 7/6 = 1,120 cycles, plus up to 80
cycles for pipeline fill and the switches between queues, which gives the
limit of 1,200 cycles against a line time of 1,778 cycles. The merger's unit
bench clears a full four-link line in 1,134 cycles with a receive write stall
once in seven cycles. The merger counts each line from its merge decision to
its line end at the transmit queues, saturating at FFFFh, and reports the
last and worst figures in ``LINE_CLEAR``. A line end in the cycle of a write
to ``LINE_CLEAR`` sets the worst figure to that line's.

Input line n closes at the TRS of line n+1 on the latest link and is in the
transmit queues at most 1,200 cycles later. Output line n+2 starts 8 link
cycles after the TRS of line n+2 on that link, one line time after the close,
so 578 cycles remain for the transmit queue to fill its FIFO.

Deskew headroom
---------------

At half a line of skew the earliest link is worst off when it is read last,
on queue 3. When the merger starts line n it reaches queue 3 after reading
the other three queues, 720 entries in 840 cycles. By then the earliest link
has written nearly all of line n+1, so its queue holds about 240 + 240 = 480
of its 512 entries. From that point the merger frees six entries in seven
cycles while the link adds at most one in seven, so the peak is about 480 and
the headroom about 30 entries. Reading the earliest link first would raise
the headroom but would make the output order depend on the skew, so the order
stays fixed by link number.

Output timing
=============

All four transmit ports run from the one line timer, so every output link
carries the same line at the same word position. The line timer starts output
line m (``out_line_start``) 8 link cycles (``OUT_OFFSET``) after the cycle in
which it sees the reference link's TRS of line m, which is the cycle after
the XYZ word is on the pins. Word 0 of the output TRS is on the pins in the
next link cycle. Counted in link cycles at the pins, it leaves 10 cycles after
the XYZ word of the reference link arrives, and 13 cycles after the first word
of that TRS.

An output line ends where the next one starts and lasts at least
``window_end`` + 2 words. When the previous line has not yet reached that
length, the next start waits for it, and the delay is taken back by
shortening as given below. This happens on the second output line after a
reset when lines are 740 cycles long, because the first window is sized from
the nominal 741. The line number, the XYZ and ``window_end`` of an output
line are fixed at its start and held for the whole line. When the reference
TRS of line m has not arrived by then, the output TRS takes the XYZ of the live
link with the most recent TRS if that TRS is numbered m, and otherwise repeats
the previous XYZ. Before the first
output line after a reset the line number reads FFh and ``window_end`` 0, and
the transmit links send blanking.

Transmit port
-------------

Each transmit port sends the TRS in words 0 to 3, then the committed packets
of input line m-2 back to back from word 4, each as ADF, DID, SDID, DC, user
words and a regenerated checksum, then blanking (200h) to the end of the line.
In the payload identifier it writes its own link number into bits 7:6 of
user word 3, with bit 8 as the even parity of bits 7:0 and bit 9 its inverse,
before it regenerates the checksum.

Both halves of an output word are sampled at the falling edge before the cycle
that shows them, and the regenerated checksum sums the words as launched, so a
flush that closes the transmit FIFO at any moment never mixes two words. The
launch registers take the link datapath reset at the falling edge, and the
register of the half shown while ``link_clk`` is low follows its falling-edge
register at the rising edge without a reset of its own. The link datapath
reset asserts just after a rising edge of ``link_clk`` (see Link datapath
reset), so the port logic that feeds the launch registers has settled by the
falling edge. The word that the launch registers took at the last falling
edge before the reset is sent whole, after the rest of the word on the pins,
and blanking starts with the next word. A packet that the port started in the
two link cycles before the reset is cut like any other. None of these
registers has an asynchronous reset, so while ``link_clk`` is stopped the
pins keep their state.

The port compares the number of the line start at the head of its FIFO with
m-2. A line up to 127 numbers before m-2 is discarded whole and counted once
in ``TX_STALE_LINES``, also when the queue then skips its rest, and a line up
to 128 numbers after it waits. Entries at the head of the FIFO outside an open
line, such as the rest of a packet after a flush, are dropped without a count.

When output line m+1 starts while line m-2 is still open, the rest of that
line is discarded at once. It is counted once in ``TX_STALE_LINES`` if it still
holds a packet, that is, if a header reaches the port after the line start or
the queue skipped entries of the line. The data entries of packets already
held back do not make a line stale. A packet still on the pins at the line
start is cut, and its line is counted as stale at once.

The port never discards the rest of a line at the FIFO's pace alone. It asks
its queue to skip the rest of a line (see Transmit queue) when it discards a
stale line, at the next line start, and as soon as no later packet of the
open line can start inside the window:

* at the start of a packet that ends at word e with e + 7 > ``window_end``,
  with a keep count that names that packet, so the skip comes while the
  packet is on the pins and spares its own entries;
* between packets from word ``window_end``-6;
* at a held-back packet of DC user words whose header is at word w with
  w + floor(DC/4) + 8 > ``window_end``, because the port pops at most one
  entry per cycle.

Meanwhile it pops what its FIFO already holds, one entry per cycle. The last
packet of the window takes its data entries out of the FIFO as soon as they
reach the head, up to three ahead of the entry being sent, so the entries
behind it leave while it is still on the pins. They are dropped from the cycle
after the packet's own last entry has left the FIFO, which is from its first
ADF word when it has no user words, and during its checksum word at the
latest. The FIFO then has room for the line end and the next line start early
enough that the first packet of the next line starts at word 4.
Every packet that does not fit the window is counted in ``TX_HELD_BACK``,
whether its header reaches the port or the queue skipped it, in which case
the count in its line's ``TAG_LINE`` is added when that line end reaches the
port in the open line. A line whose end reaches the port after the next line
start, with entries that the queue skipped, is counted once in
``TX_STALE_LINES`` instead. A line is counted in ``TX_STALE_LINES`` at most
once each time its line start reaches the port, by whichever of these rules
applies first.

Held-back and stale events can come in successive cycles. The port registers
each decision, because it is taken on the crossing FIFO's words, then counts
the events in pending counts and sends one pulse of each toward its wake
channel at most once in seven link cycles, so a line of 740 cycles carries at
least 105 of each. Both counts share one spacer, which every pulse of either
starts. A count that is not zero sends its pulse in the first cycle in which
the spacer has run out, which is two cycles after its event when the spacer
was idle. The skipped packets of one line end enter the held-back count at
once. The
stale count (3 bits) gets at most five events a line, four line records and
the open line. The held-back count (9 bits) passes 105 only when more than 105
packets of one line are held back, which takes the short packets of several
links routed to one transmit link, and it saturates at 511 only when such
lines follow each other. An assertion reports an event lost at either top.
Both counts are reset by ``rst_n`` only, so a link soft reset loses none.

A packet whose next data entry is neither taken ahead nor at the head of the
FIFO when it is due, because the FIFO was flushed or ran dry, is completed to
its DC with 200h words and an inverted checksum and counted in
``TX_COMPLETED``. The checksum
then has bits 8:0 inverted and bit 9 as the inverse of the new bit 8.

Packet window
-------------

Packets may occupy words 4 to ``window_end``-1 of an output line, where
``window_end`` is the shortest of the last four measured line lengths less 2.
Lines alternate between 740 and 741 link cycles, so a window sized from the
previous line alone would let a packet end on the next TRS. A packet that
would not end before ``window_end`` is discarded whole and counted in
``TX_HELD_BACK``, and the next packet of that line is checked the same way.
A packet is never cut. With lines of 740 cycles the window ends at word 738,
and a full line of 720 ANC words ends at word 724, so full load leaves 14
words spare. A held-back packet is popped at once, its header in one cycle and
each data entry in one more.

Moving to another link
----------------------

The latest link changes when a link is enabled or disabled, or when the skew
between the links drifts. When the new latest link is later, the timer
lengthens one output line by the difference. When it is earlier, the timer
shortens successive output lines by at most 8 words each until the output is
again ``OUT_OFFSET`` after the new latest link, and the window of each
shortened line closes earlier by the same amount. The shortening, 0 to 8
words, is fixed when a line starts. It is counted against the shortest of the
last four lengths, so against a 741-cycle line it can reach 9. Line numbers
stay continuous and no line is skipped. A step of 8 words keeps the window at
730 words, which still holds a full line of 720 ANC words. Moving at once
would cut up to half a line from one output line.

When the new latest link is earlier by D words, it closes line n while output
line n is at about word 732 - D, before the port has sent all of line n-2. At
full load a transmit queue then holds about (D - 8)/3 entries of line n-2
and the 236 of line n-1. With two line records in use the merger waits for
line room until at most 35 entries of line n-2 are left (511 - 236 - 240), so
a step of more than about 113 words makes it wait for about (D - 8)/3 - 35
entries. The worst case is a step of half a line (D = 370), which leaves
about 121 entries, 154 free, and a wait of 86 entries (about 260 link
cycles). The wait ends before output line n does, and the merge of line n
ends within 1,200 core cycles of it, well before output line n+2 starts.
Each later line starts up to 8 words closer to the new latest link, so the
wait shrinks by about 3 entries a line. The merges thus follow the output as
it moves, and no transmit queue runs out of room. The deskew queues hold the
difference meanwhile. Because every link lay within half a line of the old
latest link, the remaining links lie within 370 - D words of each other. That
skew and the wait together stay under half a line, so the queue read last
peaks below the 480 entries derived above, at about 443 for D = 370.

Resets
======

The ``rst_n`` pad resets all three domains. It is asserted asynchronously and
released through ``reset_sync`` in the core and link domains, two edges of
their clocks after it rises. ``SOFT_RESET`` holds two soft resets, and each
is held while its bit is 1. The core soft reset resets the core datapath while
the register file, the SPI port and the link domain go on. The link soft reset
resets the link datapath and holds the core datapath with it, while the
register file and the SPI port go on. The core datapath leaves reset through
its own ``reset_sync`` and the link datapath through the synchronizer of the
link soft reset, both of which ``STATUS`` shows, and the crossing FIFOs then
end their flush.

A crossing FIFO is flushed from both sides when either side is in reset, as
given under Crossings. A side accepts or delivers no word from its own reset,
or from the second or third of its edges after a far reset, until it has seen
both ``up`` chains high, which happens only after both resets have ended. The
line-clear figures and the expected line are cleared by every reset of the
core datapath.

Link datapath reset
-------------------

``SOFT_RESET[0]`` resets the receive ports, the line timer and the transmit
ports, and ``anc_core`` holds the core datapath in reset with them. The core
datapath enters reset at the ``core_clk`` edge that sets the bit. The bit
reaches the link datapath through a two-flop synchronizer on ``link_clk``, so
the link datapath enters reset at the second rising ``link_clk`` edge after
that core edge, and its registers change only at ``link_clk`` edges. The
transmit launch registers take the reset only at a falling edge of
``link_clk``, so every data pin still changes just after an edge of
``tx_clk`` and the words already launched are finished (see Transmit port).
After a write of 0 the core datapath leaves reset two core cycles later and the
link datapath two link cycles later. The core datapath is included because the line timer
restarts its numbering, so every line held in the deskew and transmit queues
would carry a number that no longer matches the output lines. ``STATUS`` then
shows both datapaths in reset, and the merger sees the link reset only through
its own.

=========================  ==================================================================
traffic in flight          outcome
=========================  ==================================================================
receive words              ignored until the reset ends, then until each link's first TRS
packets in the queues      dropped, with every line held in the core
output links               ``tx_clk`` runs on, a packet in progress on the pins is cut after
                           the words already launched, and the data pins then hold blanking
                           (200h)
after the reset            the line timer locks again, and the first output line with packets
                           carries the first input line that opened after the reset
=========================  ==================================================================

Core datapath reset
-------------------

``SOFT_RESET[1]`` resets the deskew queues, merger, distributor and transmit
queues. The link domain runs on, and the line numbers go on.

=========================  ==================================================================
traffic in flight          outcome
=========================  ==================================================================
receive packets            a packet in progress is dropped, and packets that arrive while
                           the receive FIFO flushes are dropped and counted in ``RX_DROPPED``
line ends                  a line end waits until the flush ends, and is lost only when the
                           next one comes before that
packets in the queues      dropped, with every line held in the core
output links               each transmit port completes a packet in progress to its DC with
                           blanking words and an inverted checksum and counts it in
                           ``TX_COMPLETED``, then sends TRS and blanking until new lines come
after the reset            the merger takes its expected line from the first record, which
                           may hold only the part of a line after the flush
=========================  ==================================================================

A memory BIST run holds the core datapath in reset in the same way for its
duration.

Resets and the clock gates
--------------------------

Every reset opens the core root gate. The gate is open while the core
datapath is in reset, which every reset of either datapath includes, and the
flush terms of the crossing FIFOs' activity keep it open until their flush has
ended. The wake channels and the ``unit_busy`` registers are reset by
``rst_n`` only, and the soft resets never touch them.

=========================  ==================================================================
reset alone                effect on the gating
=========================  ==================================================================
core datapath              The root gate opens and the core sides of all eight FIFOs flush.
(``SOFT_RESET[1]``)        Their link sides see the reset through their ``up`` chains two or
                           three link cycles later and flush with their own gates. A wake or
                           an event handshake in flight goes on, and its events are counted.
link datapath              The core datapath enters reset at once, so the root gate opens as
(``SOFT_RESET[0]``)        for a core datapath reset, and the link datapath follows at the
                           second ``link_clk`` edge. Both sides of every FIFO flush. Events raised
                           before the reset are still counted, and a wake whose cause is
                           gone ends after its hold time.
SPI (``spi_cs_n`` high)    No effect. The request synchronizer runs in every cycle, so a
                           request made before the frame was cut still wakes the core.
``rst_n``                  Every register is reset, the ``unit_busy`` registers are set, and the
                           root gate is open from the release until the flush has ended.
=========================  ==================================================================

A wake that races a reset cannot leave a gate closed that the reset needs. A
reset that falls in the same cycle as a rising wake opens the gate by itself,
and so does the wake. A pointer synchronizer is clocked by its own side's
flush, which starts when the side's ``up`` chain falls, at the side's own
reset or two or three edges after the far one, and lasts until it sees the far
chain high again. The far chain rises only after the far pointer was cleared
and has crossed, so neither side can read a pointer from before the reset. A
wake level that stays high after its cause was reset keeps the far side's
synchronizers clocked for at most 11 core cycles after ``link_wake`` and 8
link cycles after ``core_wake``, counted from the cause.

The ``up`` chains of the FIFOs' core sides sit on ``core_run_clk`` without a
gate and report no activity of their own. Their data is a link datapath reset,
which always comes with a core datapath reset that holds the root gate open,
and the flush that follows keeps the gate open until the chains are high.

SPI reset
---------

The SPI logic has no free-running clock. The bit counter and shift state are
reset while ``rst_n`` is low or ``spi_cs_n`` is high, and released by the
falling edge of ``spi_cs_n``, which comes at least half a period before the
first ``spi_sclk`` edge. The request toggle, the write flag and the address and
data holding registers are reset by ``rst_n`` only, because they must stay
stable until the core acknowledges. A frame cut short by ``spi_cs_n`` therefore
loses only its own shift state and never disturbs a request already made. A
frame in progress when ``rst_n`` rises is decoded from that point as a new
frame, so ``spi_cs_n`` must be high while ``rst_n`` rises. In test mode the
shift state is reset by ``rst_n`` alone.

Modes
=====

======  =============  ===========  ===========  ==================================================
mode    ``test_mode``  ``scan_en``  ``bist_en``  clocks timed
======  =============  ===========  ===========  ==================================================
func    0              0            0            ``core_clk`` 8.333 ns, ``link_clk`` and ``tx_clk``
                                                 20 ns, ``spi_sclk`` 50 ns
scan    1              free         0            ``core_clk``, ``link_clk``, ``spi_sclk`` 40 ns each
bist    0              0            1            as func
======  =============  ===========  ===========  ==================================================

Scan uses eight chains that share the link pads. With ``test_mode`` high,
chain k shifts in from ``rx(k/2)_data[k%2]`` and out to ``tx(k/2)_data[k%2]``.
Chains do not mix clock domains or edges. Chains 0 to 4 hold the core flops,
chain 5 the rising-edge link flops, chain 6 the falling-edge link flops and
chain 7 the SPI flops, each shifted by its own pad clock at 25 MHz. Clock gates
pass the clock while ``scan_en`` is high, and every reset comes straight from
``rst_n`` in test mode. The scan constraints leave ``scan_en`` free, so shift
and capture paths are both timed. Each chain input reaches its first flop
through an AND gate with ``test_mode``. Outside test mode the gate holds the
scan input low, so the receive pads, whose paths the functional constraints
bound to 8 ns as crossings, never carry the hold delay that shifting needs
against the full clock insertion delay.

Memory BIST runs March C- (10N) at 120 MHz over all eight SRAMs, one at a
time in index order, in eight passes of 5,120 cycles (341 us in all). A pass
accesses its SRAM in every cycle, so BIST draws the access power of a single
SRAM, which stays below the SRAM power at full load. Two SRAMs at a time would
already exceed it, and the grid is sized for full load. A run starts on a
rising edge of ``bist_en`` or on a write of 1 to ``BIST[0]``, and a start while
a run is in progress is ignored. Results show on ``bist_done`` and
``bist_fail`` and in ``BIST`` with one fail bit per SRAM (0 to 3 for the deskew
queues, 4 to 7 for the transmit queues). The SRAM datasheet forbids any access in the cycle
before and after ``A_BIST_EN`` changes, so the SRAM wrapper keeps one idle
edge, with ``A_MEN`` and ``A_BIST_MEN`` low, on each side of every change,
and an assertion in the wrapper checks it.

Power
=====

Clock gating
------------

The ``core_clk`` tree is gated at its root. One gate (``u_core_root_gate``)
gives the clock of all core logic (``core_run_clk``), and only a small
always-on branch beside it stays on ``core_clk``. The ``link_clk`` tree keeps
its free-running top, because the DDR capture and launch registers and the
TRS detectors must see every word.

Below the root gate the gates come in two levels as before. A coarse gate per
unit stops the merger, the distributor, the rule table, each queue
controller, the register file, the BIST controller and the packet path of
each receive and transmit port. Fine gates cover register groups such as
table rows, FIFO words, counters and pipeline registers, and they are clocked
from their unit's coarse gate. At least 85% of flops sit behind a gate. An
SRAM is selected and clocked only for an access.

A coarse enable is the OR of the fine enables below it and of the conditions
under which the unit's other registers can change, so gating never moves a
register update by a cycle. No coarse enable is registered. The gates of the
merger's four input buffer slots are the exception and sit on
``core_run_clk`` directly, because the rule lookup starts at the head slot and
its launch clock cannot take the insertion delay of a second gate.

==================  ==========================================================
unit                coarse gate open while
==================  ==========================================================
``deskew_queue``    a receive FIFO word, an SRAM write, a merger read or a
                    line release is pending
``merger``          a line record is closed, arrives or leaves, a decision is
                    due, a line is being merged, its buffer moves, a
                    transmit queue's line room or a link enable changes,
                    ``LINE_CLEAR`` is written, or a release or event is
                    being sent (release 1.0: also while any line record is
                    held). The skew timer's gate is not part of the
                    merger's activity
``distributor``     a header is looked up or an entry, commit or line end is
                    in the output stages
``rule_table``      a rule register is written
``tx_queue``        a write, commit, rewind or line end is pending, the skid
                    buffer holds an entry or ``write_ready`` is low, a line
                    record waits with the FIFO ready, a transmit read is in
                    flight, a skip request is loaded or compared, the free
                    entries are compared after a pointer move, or the FIFO
                    flushes after a line start was sent
``reg_file``        a register request is in flight or an event arrives
``mbist``           a run is in progress
``rx_port``         the parser is inside a packet or sees a 000h word
``tx_port``         a packet starts or is being sent. The engine state, the
                    skip request and the pending counts have gates of their
                    own on ``link_clk``, open while the state changes, while
                    a skip request is loaded, and while an event is raised,
                    a pending count is not zero or the pulse spacer runs
``wake_channel``    link side: an event is raised, a count is pending, a
                    handshake is in flight, a wake cause is present or the
                    ``link_wake`` hold runs. Core side: the wake is seen, a
                    request is taken or pulses are left
==================  ==========================================================

Root gate
---------

Every unit in the core domain reports itself active with one output
(``unit_active``). It is the OR of its coarse enable, of the enable of every
gate that it clocks from ``core_run_clk`` directly, and, for each register
clocked by ``core_run_clk`` without a gate, of the difference between its
input and its state. The crossing FIFOs and wake channels report the gates of
their core sides in the same way, and the ``bus_sync`` load counts as a unit.
The register file leaves its event inputs out, because every event comes from
the retime registers or a wake channel, whose own activity in the cycle before
has already been registered, and the events would lengthen the path.

Each of the 34 activity outputs is registered beside its unit on
``core_run_clk`` (``unit_busy``), and the registers are set by ``rst_n``. The
root gate is open while any ``unit_busy`` register is set, while the core
datapath is in reset, or while a wake cause is present:

* the ``link_wake`` of any link, as seen in the core domain,
* an SPI request that the register file has not taken,
* a ``bus_sync`` request (line length or a transmit port's skip) that has not
  been loaded,
* a change of the synchronized ``bist_en``,
* the merger's skew timer reaching ``SKEW_TIMEOUT`` (release 1.1).

The ``unit_busy`` registers need no clock while the gate is closed, because
the gate closes only when they all hold zero, and nothing is active then. So a
``unit_busy`` register always holds its unit's activity of the cycle before.
If the gate is closed in cycle c, then in cycle c-1 no unit was active, so no
register below the gate changed at the edge between them and the logic is
where it was. Its inputs from the always-on registers change only with a wake
cause, which opens the gate in the same cycle, and the wake and flush terms of
the units' activity keep it open in the cycle after. The merger's skew timer
is the one always-on group that counts while the gate is closed. The logic
below the gate reads it only through the timeout, whose first cycle is a wake
cause. Nothing therefore has to
change while the gate is closed, and the gate costs no cycle of latency. A
reset asserted in the middle of a cycle opens the gate at once, and the
registers it holds need no clock meanwhile. The flush terms then keep the gate
open until the crossing FIFOs have ended their flush.

A single always-on register with the OR of all activity outputs was tried
first. Its path from the transmit queue's enable across the core missed setup
by 0.17 ns on placement parasitics, where a register beside each unit leaves
only the OR of 34 registers ahead of the root gate's enable.

In test mode the root gate is held open. In scan shift every gate below it
passes the clock because ``scan_en`` is high, and in capture the gates follow
their enables as before. During memory BIST the root gate stays open, because
the BIST controller is active and the core datapath is held in reset for the
whole run.

Counters
--------

The transmit ports share the output word position of the line timer rather
than each counting it, which takes four 11-bit counters off the free link
clock. The counters of the line timer count in every cycle only in their low
three bits, and their upper bits are clocked on a carry.

Always-on branches
------------------

The always-on registers of the core domain (29 flops: the four wake
synchronizers, the reset, ``bist_en``, SPI request, line-length request, four
skip request and link-reset status synchronizers, and the ``bist_en`` edge
detector), with the
four ``core_wake`` levels behind their own gates, and from release 1.1 the
merger's skew timer (26 flops behind ``u_timer_gate``), hang from the free part
of the ``core_clk`` tree next to the root gate, which sits at the root of the
tree at the center of the core. In release 2.0 the flow gathers the 29 flops
at their mean place before placement repair, so that a few leaf buffers serve
them. Spread over the core, they took a three-level branch of large buffers
that toggled in every workload. The root gate adds
one gate delay (about 0.2 ns at the slow corner, an estimate) to every
``core_run_clk`` register, and its subtrees are built as the gated subtrees
were.

Hold on a path that leaves an always-on register is met mainly by the clock
arrival. Delay cells ahead of the free branch of each tree bring it to within
0.6 ns of the mean of the gated registers on ``link_clk`` and within 1.0 ns on
``core_clk``. The core branch is left earlier, because its free registers also
drive the enables of coarse gates whose clock pins sit high in the tree, and a
second delay cell there cost 0.6 ns on the enable of the merger's gate. Hold
repair covers what remains. The paths from
the ``unit_busy`` registers into the root gate's enable start late by the
insertion delay of the gated tree, and their budget is the period less that
delay, the OR and the wire to the root, about 3 ns of slack at the slow
corner by estimate. The port registers of
the link domain are the exception, because their arrival is set by the port
budgets.

Idle and one-link budgets
-------------------------

Full load is all four links at 720 words per line, each packet sent to one
output, spread evenly, as the requirements define it. The testbench carries
it as four packets of 173 user words per link and line, and its one-link
run loads link 0 in the same way. Idle carries line markers only, and no
SRAM is selected. The standard-cell power must be at most 15% of full load in
idle and at most 40% with one link loaded. Run r12 measured 18.211 mW at full
load, 4.775 mW in idle (26.2%) and 8.207 mW with one link (45.1%).

The figures below are estimates. A flop on the free ``core_clk`` costs about
5.5 uW and one on the free ``link_clk`` about 2.5 uW, which are the r09
figures by instance (1.19 mW over 237 core flops and 0.82 mW over 353 link
flops) raised by 10% for the routed chip. With these figures the always-on
flops of r12 (184 core, 296 link and 2 SPI flops) come to 1.75 mW against the
1.722 mW of registers that r12 measured. The r12 clock network in idle
(2.837 mW) is split between the trees in the proportion of r09 (63% core,
37% link), after about 0.14 mW for the gates on the free clocks (0.11 mW for
82 gates in r09). A tree's leaves are taken as 40% of its power.

While the root gate is open, the core tree drives the gates and registers
that sit on ``core_run_clk`` directly: about 80 gates and 50 registers, where
the free core tree of r12 drove 80 gates and 184 registers. It then costs
about 1.36 mW (1.70 mW less 40% of it for 134 of 264 leaves), and the gates
and registers on it about 0.37 mW, so every 10% of the time open costs
0.17 mW. The pointer and event synchronizers are not among them, because
they sit behind the wake gates.

In idle the core wakes once per line for the line records, from the first
line end to the last (45 link cycles of skew in the idle workload, about 108
core cycles), for the merge of the empty line, the line length handshake and
the reads of the transmit line tokens. That is about 170 of 1,778 cycles, so
the root gate is taken as open 10% of the time.

=============================  ===========  ==============================================
idle part                      power        basis
=============================  ===========  ==============================================
free top of the link tree      0.86 mW      1.00 mW in r12, with 191 of its 296 always-on
                                            leaves left
free top of the core tree      0.11 mW      root buffers, root gate, the 21-flop group and
                                            the four ``core_wake`` gates
core tree while awake          0.17 mW      10% of the time open
gates on the free link clock   0.10 mW      half of the r12 figure (0.07 mW), because the
                                            core gates are below the root gate, and 33
                                            new gates of the wake channels and link-side
                                            synchronizers at about 1 uW
synchronizers                  0.18 mW      21 core flops at 5.5 uW, 16 link flops at
                                            2.5 uW, and the gated pointer and event
                                            synchronizers while awake (0.02 mW)
DDR and TRS registers          0.33 mW      132 link flops at 2.5 uW
counters                       0.05 mW      18 low counter bits at 2.5 uW
hold buffers on always-on      0.05 mW      the port-register paths only
paths
the rest                       0.32 mW      other link registers (24 receive port flops,
                                            0.06 mW), logic (0.16 mW, r12 logic less
                                            hold buffers), the line-record work of the
                                            core units while awake (0.10 mW)
total                          2.17 mW
=============================  ===========  ==============================================

The change takes about 0.5 mW from full load as well: the shared word
position (0.11 mW), the event synchronizers, whose 66 core flops ran in every
cycle (0.29 mW), and the pointer synchronizers while no word moves (0.1 mW).
Full load is therefore taken as 17.7 mW, and idle comes to 2.17 / 17.7 =
12.3% (11.9% of the r12 full load). The limit of 15% is 2.66 mW, so the
margin is 0.49 mW, or 18% of the limit.

In release 1.0 the idle figure held only for small skew, because the merger
kept the root gate open from the first line end to the last. Run r18 measured
4.097 mW (19.8% of its full load of 20.717 mW) with the links 360 link cycles
apart, against 2.562 mW (12.4%) at the 45 cycles of the idle workload. The
root gate was open about 53% of the line against about 10%, so each 10% of
the line spent awake cost about 0.36 mW, twice the estimate above.

Release 1.1 sleeps through the wait (see Waiting for the latest link). The
budget below is for idle at half a line of skew, on the figures of run r18.
The limit is 15% of 20.717 mW, or 3.108 mW.

=============================  ===========  ==============================================
idle-at-skew part              power        basis
=============================  ===========  ==============================================
idle parts                     2.562 mW     idle of run r18, which still holds its
                                            108-cycle wait awake
separate wakes                 0.12 mW      each link's line end wakes the core on its
                                            own, three more wakes of about 20 cycles a
                                            line (3.4% of the line) at 0.36 mW per 10%
skew timer                     0.09 mW      26 flops on the free ``core_clk`` at 5.5 uW,
                                            clocked while the count runs, at most 927 of
                                            1,778 cycles, with its gate and counter logic
cells of the change            0.02 mW      enable logic and hold buffers on the new
                                            paths
total                          2.79 mW
=============================  ===========  ==============================================

That is 13.5% of full load, with a margin of 0.32 mW, or 10% of the limit.
The closing run r20 measured 2.504 mW (12.2% of its full load of 20.453 mW) on the
changed chip, below the budget, because the merger now also sleeps through
the short wait of the idle workload.
None of the parts grows past half a line, because the count never runs longer
than ``SKEW_TIMEOUT`` and the line ends wake the core at most four times a
line whatever their spacing, so the budget holds at every skew from 0 to half
a line. Between 0 and 45 cycles the wakes merge into one and the figure is
that of idle. A link that is enabled but sends no TRS adds one wake per line
at the timeout, about 0.02 mW.

With one link loaded the merger's wait (about 270 cycles) now sleeps when no
wake of link 0 falls in it, which saves at most 0.1 mW, and the cells of the
change add about 0.02 mW to the 8.212 mW of run r18. The one-link budget is
therefore the r18 figure, 39.6% against the limit of 40% (8.287 mW). Without
the saving its margin is 0.055 mW, the smallest in the power plan, so only a
measured run on the routed chip can confirm it. At half a line of skew the
loaded link's wakes keep the root gate open for most of the wait in any
case, so the one-link figure does not grow with skew by more than the skew
timer (0.09 mW).

With one link loaded, link 0 carries 236 entries a line in four packets. Its
receive FIFO wakes the core at every third entry and at each packet's token,
80 times a line, and each wake keeps the root gate open for about 9 cycles
(the 60 ns hold as seen in the core, and the reads), about 720 cycles. The
merge of its line takes about 300 cycles, the transmit reads about 430 and
the merger's wait for the latest link (111 link cycles of skew) about 270.
Taken as independent, these keep the root gate open about 70% of the time.
Counted in an RTL simulation of the testbench's runs over the power check's
windows, the root gate passed 7.4% of the core clock edges in idle, 68.5%
with one link loaded and 99.6% at full load.

=============================  ===========  ==============================================
one-link part                  power        basis
=============================  ===========  ==============================================
idle parts                     2.17 mW      as above
traffic of link 0              3.43 mW      r12 one link less r12 idle, the same logic
                                            clocked for the same work
core tree and its gates while  1.04 mW      60% more of the time open, at 0.17 mW per 10%
awake, above idle
synchronizers of link 0        0.12 mW      its pointer and event synchronizers while
                                            awake
total                          6.76 mW
=============================  ===========  ==============================================

That is 38.2% of 17.7 mW (37.1% of the r12 full load). The limit of 40% is
7.08 mW, so the margin is 0.32 mW, or 5% of the limit. The budget holds up to
about 88% of the time open. With the gate open all the time the one-link
figure would be 7.28 mW, over the limit.

The figures are checked by the project's own power check, on placement
parasitics while the design is placed and on sign-off's extraction of the
routed chip. On the placed database, with ideal clocks and no clock tree, it
gave the figures below for the RTL of run r12 and for the RTL with the root
gate and wake channels. The clock tree, where most of the saving lies, is not
in these figures, so they show the registers and logic only.

==========  ==================  ==================
workload    RTL of run r12      with the root gate
==========  ==================  ==================
full load   12.817 mW           13.502 mW
idle        2.042 mW, 15.9%     0.991 mW, 7.3%
one link    4.771 mW, 37.2%     4.461 mW, 33.0%
==========  ==================  ==================

Supply and IR drop
------------------

Static IR drop must stay at or below 2% per rail at 1.25 times full-load
power. Drop is linear in current, so the limit at full load is 2% / 1.25 =
1.6%, or 19 mV of the 1.2 V supply, and sign-off holds the drop at full load
to that. The figures below are estimates for the typical corner, made before
the testbench gave any activity, and stand until the full-load run gives the
power of the final netlist.

===========================  ============  =================================================
part                         power         basis
===========================  ============  =================================================
SRAMs                        about 10 mW   each queue writes and reads 240 entries per line
                                           of 1,778 core cycles, about 40 pJ an access
standard cells               about 30 mW   about 9,500 flops at 0.022 pJ a clock edge, half
                                           of them clocked at full load, with their clock
                                           tree and logic
core supply at full load     about 33 mA   40 mW at 1.2 V on each rail, five pads a rail
===========================  ============  =================================================

The grid uses Metal1 rails, Metal5 straps 2 um wide every 15 um over the
SRAMs that cross their Metal4 supply pins, TopMetal1 and TopMetal2 stripes
6 um wide every 75.6 um for each net, and a 10 um core ring on both top
metals fed by the five VDD and five VSS pads. In run r02 the stripes form a
mesh of 0.27 and 0.18 ohm a square that drops less than 1 mV over the core at
33 mA. Most of the drop lies in the ring and near the pads, because the west
edge has no VDD pad and its current runs along the ring to the other edges. A
hand estimate puts the worst point near 5 mV. The IR check on the final
layout with the testbench's activity judges the grid.

Floorplan
=========

The die is a rectangle taller than wide. The outline follows from 52% core
utilization at RTL freeze, counted as the standard cells of the scan-inserted
netlist before the clock tree, plus the SRAMs, over the core area. The first
estimate and the figures of the first complete placement run (r02, at
``SIG_DEPTH`` 32) are as follows.

=================================  ===========================  ===========================
quantity                           first estimate               run r02
=================================  ===========================  ===========================
standard cells                     about 28,000, 8,000 flops    37,679, 9,466 flops
cells after scan replacement       about 0.75 mm2               903,237 um2
SRAMs                              0.64 mm2                     637,759 um2
core area at 52%                   2.67 mm2                     2.97 mm2
core outline                       about 1.31 x 2.04 mm         1,395.84 x 2,124.36 um
die outline                        about 2.01 x 2.74 mm         2,097 x 2,828 um
north and south pad rows           1,370 um                     1,457 um
east and west pad rows             2,100 um                     2,188 um
=================================  ===========================  ===========================

The margin per side is 350 um, made of the 30 um core ring, the 180 um pads
and 140 um of bond pads and seal ring. A scan flop is 63.5 um2 against
49.0 um2 for the plain flop, which is why utilization is counted after scan
replacement. The pad rows hold 16 pads of 80 um (1,280 um) on the north and
south and 24 (1,920 um) on the east and west, so they have room to spare and
the core sets the die. In the outline of run r02 the core width of 1.40 mm
holds the two SRAM strips of 416.64 um with a center column of about 0.55 mm
for the merger and tables. Each of the four SRAM positions in a strip is
531 um tall, which leaves about 340 um below each SRAM for its channel and
port logic.

At RTL freeze the scan-inserted netlist and the SRAMs gave the outline below at
52%, and from then on it is a fixed figure of the floorplan script, no longer
computed from the netlist. Each run reports the utilization that its netlist
has in this core (``floorplan.txt`` in the flow's reports), and the floorplan
check holds the core and die to these figures.

=================================  ===========================
quantity                           fixed at RTL freeze
=================================  ===========================
core outline                       1,381.92 x 2,105.46 um
core origin                        350.40, 351.54 um
die outline                        2,083 x 2,809 um
die area                           5,851,147 um2
=================================  ===========================

The floorplan follows the data from west to east. The four deskew SRAMs form
a strip near the west edge, stacked from south to north in link order beside
their receive pads. The four transmit SRAMs form a strip 60 um in from the
east edge in the same order beside their transmit pads. The column between
them and the edge holds the pin stage of every transmit pad (pad buffer, DDR
mux and launch registers) beside its pad, so that no pad net runs along the
ring gap past an SRAM. Each SRAM has its pins on its
lower edge and faces a horizontal channel of at least 80 um, which holds that
queue's controller and read register, with the link-domain logic of the same
port at its outer end next to its pads. The merger, distributor, rule table
and signature table fill the center column between the strips, where the four
queue read buses meet. The SPI port and register file lie at the north of the
center column below their pads, and the BIST controller at the south. The
SRAMs block Metal1 to Metal4, so the read and write buses run along the
channels and only Metal5 crosses a strip. Signals route on Metal2 to Metal5,
and Metal1 is left to cell pins and rails.

Every SRAM input that logic drives is driven by an ``sg13g2_buf_4`` of its
own, placed in the first row below the 10 um keep-out under its pin and held
there. These are the address, the write data and the three enables with their
BIST twins and ``A_BIST_EN``, 89 pins a macro and 712 in all. A net into an
SRAM is then about 15 um long (31 um at most on the placed design) and never
runs along a strip or across a channel, so that the pins keep their 0.595 ns
slew limit at the slow corner after routing. The buffers take about 10,300 um2.
Clock pins are left to the clock trees, and ``A_DLY`` and the bit masks to
their tie cells.

Pad order is given in the interface specification. On the north and south
edges the I/O supply pads sit near the corners, beside the link pads that
switch most.

Size
----

Synthesis of the full RTL with ``SIG_DEPTH`` 32 gave 37,580 standard cells in
run r05, counted without buffers, tie cells, pads and SRAMs, against the
planned 30,000. ``SIG_DEPTH`` is therefore set to 16, the smallest
allowed, which makes the merger about 1,700 cells smaller. The merger alone
synthesizes as follows.

==============  ==========  ==========
``SIG_DEPTH``   merger      merger
                cells       flops
==============  ==========  ==========
16              3,969       908
32              5,680       1,436
48              7,294       1,964
==============  ==========  ==========

The chip then has about 35,900 cells, still about 20% above the planned
30,000, and the planned size is corrected to about 36,000 cells. No function
was cut and no logic was added to reach a size. The two-cycle rule lookup and
the gated event crossings then brought the count to 36,882 logic cells (run
r12). Release 2.0's mends and its layout flow bring the final chip to 42,556
cells, buffers and ties aside (run r31; 40,362 in run r29 before the transmit
ports' prefetch), and the planned size is corrected to about 42,500.

The sign-off limit of 60,000 cells is a ceiling, twice the first estimate of
30,000, because synthesis settings alone move the count by about half. It is
meant not to bind near the planned size, so it is not a second estimate.

Clock trees
-----------

The ``link_clk`` tree starts at the middle of the west edge and must reach
the receive capture registers on the west and the launch registers and the
``tx_clk`` pad on the east. Its root buffer therefore sits near the die
center, and its branches are balanced so that registers on port paths lie
within 3% of the period (600 ps) of the mean arrival. The transmit selects,
the ``tx_clk`` select and the launch registers leave that tree for a branch of
their own (see Transmit output stage). In func and bist their pins are timed
against ``tx_clk``. In scan mode ``scan_en`` makes every scan register a
port register of its clock, and the delayed branch puts the launch registers
up to 1.78 ns after the ``link_clk`` mean at slow (run r17, before the
offset entry). The sign-off
configuration therefore lists them as registers clocked apart for pin timing
(``[[timing.offset]]``), with this section's reason, and holds the other
``link_clk`` registers to the window. The ``core_clk`` tree starts
at the north pad and is rooted at the center of the core.

In idle only the free-running part of each tree switches. On ``link_clk``
that is the buffers from the root to the coarse clock gates and to the
registers that no gate covers. On ``core_clk`` it is the root buffers, the
root gate and the always-on group beside it (see Power). The
builder is therefore given ``sg13g2_buf_4`` for the tree and ``sg13g2_buf_2``
for the leaves, 200 um apart and without dummy loads, and the gated subtrees
use the same cells. Each leaf buffer is placed at the centre of its registers. A buffer whose clock pins see
more than 0.17 ns of slew at the slow corner (about 0.13 ns at the typical
corner, against the sign-off bar of 0.15 ns) is taken one size up, and a pin
that still misses the bar gets a repeater halfway along its wire. After
routing, the ECO stage repeats the repair on sign-off's extraction at the
typical corner with a bar of 0.13 ns, over the clock pins of registers, clock
gates and SRAMs. There a net whose driver is a clock gate or already the
largest buffer gets one repeater ahead of its slow pins, and new nets are
given a wire estimate before the next round. A slow pin more than 200 um from
its driver gets an ``sg13g2_buf_8`` repeater at once, placed 0.8 of the way
from the driver, because the wire and not the driver sets its slew and no
larger driver helps.

The registers without a gate get a branch of their own, which the builder
makes early. Delay cells ahead of it bring the ``link_clk`` branch within
0.6 ns of the mean of the gated registers, and on ``core_clk`` within 1.0 ns,
as given under Power.

Port-register branches
~~~~~~~~~~~~~~~~~~~~~~

The receive capture registers are the ``link_clk`` port registers that the
tree must place around the mean. The rising half (bits 9:5) hangs from leaf
buffers of the tree. The falling half (bits 4:0) is clocked through one
``clock_inverter`` per port, and that inverter is the root of the half's own
branch. It is kept as one cell through the tree build, where
``repair_clock_inverters`` would otherwise clone it next to each register. The
falling half also carries the extra delay of the input pad's falling edge.

After the build and its slew repair each group is given a target: 0.1 ns
after the mean of all ``link_clk`` registers for a rising group and 0.1 ns
before it for a falling group, so the two halves straddle the mean. The root
of each group (its leaf buffer or its inverter) is moved onto the net of its
own branch whose arrival brings the group nearest its target. Only nets with
fewer than 8 loads and driven within 250 um of the root are taken, or within
500 um of an inverter, because the nets early enough for a falling half run
near the middle of the die. A net takes one group a round, and a leaf buffer
that also drives other buffers stays where it is. The step repeats up to four
times on fresh estimates, and the error of a group's last move is added to its
next prediction, because the new wire and the slower edge at its end make a
moved inverter arrive later than the arrival of the net it joins suggests. The slew repair is then repeated on
the tree buffers and the capture inverters (up to ``sg13g2_inv_8``), since a
group root on a higher net can see a slower edge there.

In scan mode ``scan_en`` reaches every register, so every ``core_clk``
register must lie within 1.2 ns of the mean. A leaf whose registers arrive
more than 0.9 ns after the mean is moved up its own gated branch to 0.7 ns
after it. The registers that no unit gate covers and the always-on group
beside the root gate arrive up to 2.6 ns before the mean, so each leaf net
whose registers arrive more than 0.9 ns early gets ``sg13g2_dlygate4sd3_1``
cells ahead of them, one a round, until it is within 0.9 ns. Each scan chain starts and ends on a flop at the most common gating
depth of its chain, the head nearest its receive pad and the tail nearest its
transmit pad, so that the chain ends arrive with the bulk of the tree.

Clock wire parasitics
~~~~~~~~~~~~~~~~~~~~~

The tree is built and balanced on placement parasitics. The kit's clock wire
figure of 0.145 fF/um is below what the sign-off extraction gives on the routed
clock nets, and with it the flow placed the falling capture registers 0.24 ns
after the mean where the extraction gave 1.03 ns. Every placement-parasitic
session of the flow therefore times clock nets with the figures of run r12's
sign-off extraction at the slow corner, with the vias of the routed clock nets
spread over their length. Signal nets keep the kit's figures.

==========  ==============  ==============  ===================
wire        R (ohm/um)      C (fF/um)       source
==========  ==============  ==============  ===================
clock       2.06            0.184           run r12 sign-off
                                            extraction, slow
clock       2.49            0.145           kit
Metal2      2.54            0.169           kit
Metal3      1.54            0.183           kit
Metal4      0.63            0.166           kit
Metal5      0.68            0.086           kit
==========  ==============  ==============  ===================

The r12 figures are one mean over every layer of the clock nets. The layer
figures of that extraction were not kept. ``scripts/clock_wire_rc.py``
recomputes them from a routed database and its SPEF (``openroad -python
scripts/clock_wire_rc.py ROUTED.odb PARASITICS.spef``): it fits a
capacitance and a resistance per layer, and a resistance per via, to the
clock nets by least squares, and prints the means beside them.

Timing budgets
==============

SRAM read path
--------------

Read data leaves the SRAM 6.4 ns after the clock edge at the slow corner, or
6.7 ns with the 5% derate. With 0.25 ns of setup uncertainty that leaves
8.333 - 6.7 - 0.25 = 1.4 ns for the wire, setup and clock skew, so ``A_DOUT``
goes straight into a register placed beside the pins. The SRAM clock may be
scheduled up to 0.5 ns early, which the address and data inputs can afford.

DDR ports
---------

Each link word is carried in two halves of 10 ns. The framer's budget is
4.5 ns at each edge, and setup uncertainty on the 20 ns clock is 0.6 ns.

=====================  ===========  ======  ===========  ==================================
path                   half period  budget  uncertainty  left
=====================  ===========  ======  ===========  ==================================
receive capture        10 ns        4.5 ns  0.6 ns       4.9 ns for data path less clock
                                                         path, and setup
transmit launch        10 ns        4.5 ns  0.6 ns       4.9 ns for launch skew, the mux
                                                         and the pad difference
=====================  ===========  ======  ===========  ==================================

On the receive side the falling-edge registers take bits 4:0 and the
rising-edge registers take bits 9:5. The minimum input delay is 0, so for
hold the data path from the pad must be longer than the clock path by the
register's hold time and 50 ps.
The input pad delays the falling edge more than the rising edge, by 0.55 to
0.75 ns at the slow corner as its input slew rises from 0.12 to 0.5 ns, and
the falling-edge registers must absorb that within the same bar. Every output drives a 10 pF board load, above the output pad's
Liberty capacitance limit (2.1 pF at the slow corner) but inside its timing
tables (up to 15 pF).

Transmit output stage
---------------------

Every transmit pin and ``tx_clk`` leave the chip through the same stage: a
``ddr_output`` wrapper holding one ``sg13g2_mux2_1`` with ``link_clk`` on its
select, a ``sg13g2_buf_16`` pad driver and an ``sg13g2_IOPadOut16mA`` pad. A
data mux shows ``launch_low`` on A1 while ``link_clk`` is high and
``launch_high`` on A0 while it is low. The ``tx_clk`` mux has A1 tied high
and A0 tied low, so ``tx_clk`` is a copy of ``link_clk`` that passes the same
cells as the data. Synthesis keeps the muxes by attribute, and the flow marks
them do-not-touch. In test mode bits 1:0 of each link take the scan chain
output on both mux inputs, so those pins follow the chain and not the clock.

Each half is loaded on the edge opposite to the one that shows it. At an edge
the select turns away from the register that is about to change, and that
register changes a clock-to-output delay later, so the pin switches only
through the select. Both the select path and the register path are timed to
the pins, with no exception. The flow's repair sessions leave the transmit pins
out, because with two corners loaded the forwarded clock's latency mixes them,
and the flow's clock report times the pins one corner at a time instead.

The selects and launch registers hang on a transmit branch of the
``link_clk`` tree, built by the flow after the tree (``transmit_branch.tcl``).
A trunk of ``sg13g2_buf_8`` every 270 um runs from the ``link_clk`` pad to a
tap beside the ``tx_clk`` pad. From the tap one leaf buffer drives the
``tx_clk`` select. The data selects follow three ``sg13g2_dlygate4sd3_1``, a
root buffer, one spine buffer for the pins south of the tap, at it and north
of it, one group buffer for each run of pins between two SRAMs, and one leaf
buffer for each pin. That leaf drives the pin's select and both of its launch
registers, which sit beside the mux at the east edge, the falling-edge one
through an inverter of its own. Each launch register drives only the short
wire to its mux, and a buffer beside it takes the checksum and scan loads.

A data pin therefore changes a set offset after ``tx_clk`` at its pad. Because
the clock is the data, the shared trunk earns no credit for on-chip variation
beyond the pessimism removal of the timer, and the 5% derate splits both paths
in full. The output pad passes a falling data edge faster than a rising
``tx_clk`` edge (1.42 ns against 1.91 ns at fast, on placement parasitics). The offset must cover that
difference, the derate and the hold uncertainty at fast, and it must leave
the framer's 4.5 ns of setup inside the half period at slow, where the input
pad also delays the falling ``link_clk`` edge that launches ``launch_low``
0.74 ns more than the rising edge. Three delay cells and the four buffers of
the data tree give an offset from the tap of 0.99 ns at fast and 2.82 ns at
slow, and the pins lie within 0.21 ns of each other at slow.

The budget below is that of the worst pin at each corner in the func mode,
with placement parasitics after timing repair (stage ``4_4_bist``). Setup is that of the
register path of ``tx3_data[1]`` at slow and hold that of the select path of
``tx2_data[0]`` at fast. In the setup column a term is the ``tx_clk`` path
less the data path, and in the hold column the data path less the ``tx_clk``
path, so each column sums to its slack.

=======================================================  ===========  ==========
term                                                     slow setup   fast hold
=======================================================  ===========  ==========
framer window (half period less setup, or hold)          5.500 ns     0.000 ns
uncertainty                                              -0.600 ns    -0.050 ns
``link_clk`` pad and trunk, after pessimism removal      -0.695 ns    -0.084 ns
branch from the tap, data against ``tx_clk``             -2.821 ns    +0.986 ns
register, test-mode gate and mux against ``tx_clk`` mux  -0.697 ns    -0.004 ns
output pad, derated, and its edge difference             -0.427 ns    -0.494 ns
slack                                                    +0.260 ns    +0.354 ns
=======================================================  ===========  ==========

Bits 4:2, which have no test-mode gate, keep at least 0.538 ns of setup
slack at slow. Output setup at fast and hold at slow are both above 1.3 ns.

Release 1.1 change
==================

Release 1.1 is release 1.0 with the merger's sleep during the skew wait (see
Waiting for the latest link), made as an engineering change on the routed
chip of release 1.0. Release 1.0's RTL, constraints and flow scripts are kept
as they are, so the build makes its database first, and the change is a
patch to a copy of the RTL and a scripted stage on that database.

The stage synthesises the patched RTL with the release's synthesis script and
compares the two synthesized netlists endpoint by endpoint. An endpoint is an
input of a register, clock gate, SRAM or pad, and its cone is the logic back
to register, clock gate, SRAM, pad and port outputs, which keep their names
in both netlists. The cones whose function changed are built anew from the
patched netlist into the routed database, joined to the same registers, and
the old cells that then drive nothing are removed. A new cone stops early at
a net of the release that computes the same function, and such a net drives
its new loads through a buffer beside its driver where they lie far away, so
that the release's own paths keep their load. Every other cell keeps its
place, master and wiring. The change touches the enables of the merger's
control and unit gates, its activity output into ``unit_busy``, the root
gate's enable, and the clock of the skew timer.

The new cells are placed halfway between the pins that drive them and the
pins that they drive, a new gate with an output wire longer than 150 um
drives it through a buffer, and the new cells are sized on placement wires
before routing. The timer's new gate takes its clock from the free branch
of the always-on registers, at the net whose arrival is nearest to that of
the merger's unit gate, the gate just below the root gate on the timer's old
clock path. It drives the 26 timer registers through buffers of at most
eight loads each.

The timer's gate then sits about 3.7 ns from the clock pad at the slow corner
and its registers about 4.3 ns, against 5.6 to 5.9 ns for the merger's control
registers and 3.5 ns for the merger's unit gate (placement wires, development
run r19). That gives three paths a budget of their own:

* from the control registers into the timer's loads and into the timer
  gate's enable, which lose about 1.5 ns for setup, so the timer's enable
  leaves out the classification and the decision, and keeps the starts and
  the line advance,
* from the timer through its compare and the decision into the merger's
  unit gate and control gate, which gain about 0.8 ns,
* from the timer's compare into the root gate's enable, which starts early
  and has most of the period.

The timer's paths into the control registers and into its neighbours on the
scan chains start early and need hold repair.

The change is timed, repaired and routed by the release's ECO rounds, judged
by the sign-off command's extraction, with 50 ps of setup margin asked at
the slow corner in every mode. The sign-off limits stay at zero slack, so a
shortfall of margin is reported with its cause, and only a negative slack is
a miss.

Release 2.0 layout
==================

Release 2.0 is release 1.1's logic laid out anew. The build synthesises the
patched copy of the RTL that release 1.1 builds and takes it through the whole
flow with release 1.1's floorplan, pad ring, SRAM places, power grid and
pinout, so the chip is pin-compatible with releases 1.0 and 1.1. The flow
differs after the clock trees are built, where release 2.0 decides where hold
is met instead of leaving it to timing repair.

Hold census
-----------

Release 1.0's final netlist holds 3,844 delay cells, and timing repair after
the tree inserts about 3,400 of them. ``flow/hold_census.py`` counts the delay
and hold cells of a database by the stage that inserted them, and traces the
hold path through each cell at the fast corner in the mode of its stage, so
that each cell is charged to a pair of clock branches. The branches are:

======================  =======================================================
branch                  registers
======================  =======================================================
``core_always_on``      ``core_clk`` registers that the root gate does not cover
``core_free``           below the root gate, behind no unit gate
``core_gated``          below the root gate and at least one unit gate
``link_port``           receive capture and transmit launch registers
``link_free``           other ``link_clk`` registers behind no gate
``link_gated``          ``link_clk`` registers behind a gate
``spi``                 ``spi_sclk`` registers
======================  =======================================================

A path that ends on a scan input (``SCD``) is a shift path, and any other
path into a register is a capture path. The census of release 1.1's final
chip, as run r21 rebuilt it bit for bit from the closing run r20, is in
``runs/r21_hold_census.txt``, with the paths timed at the fast corner on the
sign-off extraction of that database:

==========================================  ======  ============================
class                                        cells   capture later than launch,
                                                     fast corner
==========================================  ======  ============================
scan capture, ``link_gated`` into the core   1,517   0.28 to 1.04 ns
scan capture, ``spi`` into the core            262   about 1.2 ns
shift paths, all branches, mostly func         705   up to 0.75 ns
SRAM inputs, func                              567   within 0.35 ns (SRAM hold
                                                     0.34 ns and more)
capture inside a domain                        440   up to 0.52 ns
receive pads, capture and chain inputs         184   the whole link tree
delay cells of the clock tree stages           189   (tree cells)
bist                                             2
total                                        3,866
==========================================  ======  ============================

By stage, placement repair after the tree inserted 1,482 cells in func,
1,895 in scan and 2 in bist, global routing 180 and the ECO rounds of both
releases 118.

Three causes stand out. In scan mode the tester clocks all three domains from
one timing set, so every crossing is timed for hold, and the core tree, which
passes the root gate and two levels of unit gates, arrives 0.3 to 1.0 ns after
the link tree and 1.2 to 1.5 ns after the SPI tree at the fast corner. The chains were
ordered by distance before the tree existed, so neighbours in a chain sat on
branches up to 0.8 ns apart. And every hold repair asked for 80 ps beyond the
constraints' 50 ps uncertainty (50 ps after global routing and in the ECO
rounds), which turned every path with less than that into a delay cell.

Hold plan
---------

Release 2.0 meets hold where each class arises:

==============================  ==============================================  ============================
class                           where its hold is met                           cost
==============================  ==============================================  ============================
scan crossings from SPI          tree skew: seven delay cells at the root of     seven delay cells on the
                                the ``spi_sclk`` tree bring it up to the core   SPI tree, and more hold
                                tree at the fast corner                         delay on the SPI inputs
                                (``flow/balance_domains.tcl``)
scan crossings from the link    delay cells, as before (see below)              as counted
tree
shift paths                     scan order: the chains are stitched again       more shift wire
                                after the tree by leaf net and arrival
                                (``flow/order_chains.tcl``)
early leaf nets of the core     tree: one delay cell on the highest net whose   none
tree                            registers are all early, in place of one on
                                each leaf net
always-on gates                 tree: delay cells ahead of the clock pin of     delay cells on the
                                an always-on gate whose enable comes from       always-on tree
                                below the root gate, up to 1 ns before those
                                registers (the skew timer's gate)
margin                          no margin beyond the 50 ps uncertainty in       sign-off extraction
                                placement, global-route and ECO repair          decides the last cells
SRAM inputs, receive pads,      delay cells, as before                          as counted
capture inside a domain
==============================  ==============================================  ============================

The tree delays are judged at the fast corner, where hold binds, and a delay
cell scales with the corner as the tree does. A delay of a whole tree moves
its port registers with their mean, so the port windows of the sign-off
command are unchanged, but an input pad's hold is timed from the pad's clock
edge and must cover the tree's whole insertion delay.

The link tree would need the same treatment, and four delay cells at its root
(1.16 ns at the fast corner) cut the scan crossings from 1,896 hold cells to
715 on placement parasitics (development run r22). Its root also feeds the
transmit branch, whose launch registers use the falling edge and whose
``tx_clk`` select uses the rising one. Where the clock is the data at the
``tx_clk`` mux the sign-off command gives shared buffers no pessimism credit,
so the four cells (3.1 ns at the slow corner) cost the transmit pins 0.34 ns
of setup at slow on the routed chip (run r25), leaving +0.008 ns where run r24
has +0.347 ns, below the 50 ps setup margin, although OpenSTA, which credits
the shared part, showed almost no loss on placement parasitics (run r22,
attempt a5). The link tree therefore stays undelayed in release 2.0 until the
transmit branch is taken off ahead of such a delay with its launch paths
replanned, and its crossings keep their hold cells.

Chain order
~~~~~~~~~~~

Each chain keeps its registers, its head and its tail, which were chosen
after placement for the port windows. Its middle is ordered again once the
tree exists, on arrivals at the fast corner: the registers of one leaf net
follow each other, and the next leaf net is the nearest one whose registers
arrive no later than the last register by more than 50 ps. A later leaf net
is taken only when it is nearer by more than 150 um, the wire that one hold
cell is worth, or when no earlier one is left. The walk therefore runs
downhill in arrival through each region and climbs only where it must. Each
register keeps the net that fed its old successor's shift input as its scan
output, and its new successor's shift input joins that net. A register whose
shift load sat behind a buffer, such as a transmit launch register on its
pin's mux, so gets no new load on its own output net. Taking the Q net
instead loaded ``launch_low[0]`` of transmit port 0 with 0.16 pF and left its
pin 0.52 ns short of setup at slow on placement parasitics (run r23). The
ordering uses nominal arrivals, and hold repair, which times with the
derates, mends the hops that still rise.

In test mode every reset comes from ``rst_n``, whose path is bounded at 8 ns
without a recovery or removal check, so the tester holds ``rst_n`` high for
at least one scan period (40 ns) before ``scan_en`` rises and the first shift
edge arrives.

A lockup latch is the usual remedy where a chain crosses from an early branch
to a late one. A latch that is transparent while its clock is low, clocked
from the launch register's leaf, passes the launch register's new state only
after the falling edge, so the shift path gets half a scan period (20 ns) of
hold less the rise. The falling-edge chain needs a latch that is transparent
while its clock is high. After the new order, 83 to 91 of the 9,371 shift
hops rise by more than 50 ps at the fast corner, 0.74 ns at most
(development run r22), and with the hops that rise by less but still need
repair under the derates they took 82 delay cells on placement parasitics.
The chain inputs from the receive pads took another 48. Release 2.0 therefore has no lockup
latch and leaves these hops to hold repair. A latch on each hop that rises by
more than 0.3 ns would save most of those cells, at one latch and one clock
pin each.

Always-on gates
~~~~~~~~~~~~~~~

The skew timer's gate sits beside the root gate on the always-on branch, and
its enable comes from the merger's control registers three gate levels below,
about 4.5 ns later at the slow corner. Laid out anew, that enable missed setup
by 0.86 ns behind a chain of 20 repair buffers. Release 1.1's change moved
the gate to a net 3.7 ns from the pad. Release 2.0 puts delay cells ahead of
the gate's clock pin until it arrives within 1 ns of the mean of the
registers that launch its enable, and its registers follow. The timer's
compare into the root gate's enable then starts later but keeps most of the
period. The rule looks at every gate on the always-on part of ``core_clk``
but the root gate, and stops adding cells to a gate once its enable has
0.3 ns of setup slack, because the cells run on the always-on clock in idle.
The four ``core_wake`` gates, whose enables come from the queues' FIFO events,
miss setup by 0.3 to 0.9 ns without a delay and take two or three cells each,
against four or five when the rule went to within 1 ns of the launch mean
(development runs r22 and r23). The timer's gate takes six.

Release 2.0 figures
-------------------

The first build of release 2.0 from an empty build folder (run r24) met the
plan's figures on its best ECO database but stopped in the ECO on one clock
pin (see Urtite-ANC known limitations). On that database, at the fast corner
of its last judge's extraction, it has 2,463 delay and hold cells against
3,866 on release 1.1: 1,522 on the scan crossings from the link tree, 96 on
the scan crossings from the core into the SPI registers, 119 on shift paths,
156 on SRAM inputs, 276 on capture paths inside a domain, 203 on the receive
pads and chain inputs, and 91 in the clock tree stages. The judges gave
+0.147 ns of setup at slow and +0.0003 ns of hold, and the own checks passed
with idle at 12.1%, one link at 38.1% and idle at skew at 12.5% of a full
load of 20.000 mW.

Lockstep model
==============

A Murphi model checks the line lockstep and the speculative commit and rewind
of the queues before that RTL is written. ``make model`` runs it with rumur,
compiles the verifier with ``-O2 -mcx16``, and fails on any error, on a
missing tool, and on a run longer than 300 s.

The model has two links, two deskew queues of 3 entries with 2 line records,
packets of 1 or 2 entries, one transmit queue of 3 entries with 2 line
records, and the merger reading one queue at a time. The receive ports write
packets speculatively and commit or rewind them, close lines with numbered
records, lose a TRS, send a spurious TRS that repeats a number or takes the
next one, or stop. The core datapath can be reset once in mid-traffic. The
distributor commits or rewinds each packet, for a duplicate or for lack of
room, and the transmit port takes committed lines in order and discards a
line whose number is not above the last one it sent. The model checks that
the merger never reads a speculative entry, that every committed packet is
read in order or dropped by a stated rule, that packets leave in line order
and in link order within a line, that the transmit port never sends a rewound
packet, that nothing committed is left when a run ends, and that no state is
a deadlock. It explores 24,071,187 states in about 90 s on four threads.

The model leaves out timing. Skew is bounded by letting no link run more than
one line ahead of another, the timeout may expire at any time after a first
close, and the merger and transmit port may be arbitrarily slow. It also
leaves out four links, the SRAM pointer wrap (queues are ordered lists),
entry-by-entry interleaving inside a packet, the rule table, CRC and
signature table, the output line timer and window, the link datapath reset,
the relock on a record four or more lines old, and more than one fault and
one reset per run. Each run has three lines and two packets per link.

Findings
--------

* Without the rule that skips a line no active link holds, the model
  deadlocks when both links drop their record of line 2 because all their
  line records are in use while the merger waits on line 0. With only the
  original rule (every active link closes line n, or times out after the
  first close) a single active link deadlocks as soon as one of its records
  is lost.
* A record numbered before the expected line must be released unread.
  Without that rule a spurious TRS that repeats a number on the only active
  link deadlocks the merger, because the head record never matches again.
* A line end that finds every line record in use must drop its packets and
  leave no record. The merger then sees the link's next record as a later
  line, and the skip rule above keeps it moving.
* After a core datapath reset the merger may start again from a line that the
  transmit ports have already sent. The transmit port's stale-line rule
  discards it, and the model showed a stale line only after a reset.

Each finding is listed in the design review (rows S1 and M1 to M4) with the
run of the top-level testbench that covers it.

Decisions
---------

* An entry of a deskew queue is free once read, not when its record is
  released, which gives the headroom derived above.
* The expected line after a reset comes from the first record seen, and a
  later record on another link is then taken as a later line, not as a reason
  to reload.
* Late records are dropped without a counter of their own. The timeout that
  usually precedes them has already counted the line.
