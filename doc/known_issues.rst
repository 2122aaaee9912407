=============================
Urtite-ANC known limitations
=============================

Urtite-ANC has the limitations below in its current design. Each is given
with the consequence that a user, a test or the implementation will see.

Receive ports and crossing FIFOs
================================

* A lost TRS puts the packets of the lines before and after it into one line
  record, which closes a line late. By then the merger has normally taken the
  link as empty for the first line and releases the late record unread, so
  the link loses both lines' packets and counts one ``EMPTY_LINES``.
* A spurious TRS gives its link two records with the same number, and the
  merger releases the second one unread, so up to one line of that link's
  packets is lost. When the spurious TRS lies in the second half of line n,
  the rest of line n is numbered n+1 and leaves one line late.
* User data words are not parity-checked, and the checksum covers bits 8:0
  only. An error in bit 9 of a user word passes to the outputs unnoticed.
* The line error bit of ``TAG_LINE`` is set by format errors and not used by
  the deskew queue, so a line with a format error is merged like any other.
* A line end waits in a one-deep register while the receive FIFO is closed.
  When the FIFO stays closed for a whole line, the next line end overwrites
  it and that line's record is lost, so the merger times the link out for it.
* 73% of the receive port's flops sit behind a clock gate, below the 85%
  that the chip needs, so other units must make up the share.
* The falling-edge capture registers are rising-edge flops behind one
  ``clock_inverter`` per port. The inverter adds to the clock arrival that
  the link clock tree must hold within the 600 ps bar, on top of the input
  pad's slower falling edge (0.55 to 0.75 ns later than the rising edge at
  slow), so the clock tree stage taps it from a higher net of the link tree.
* A crossing FIFO side sees a reset of the far side alone through a
  synchronizer, so that reset must last at least 93 ns on the core side or
  81 ns on the link side, and a word that the near side accepts in the two or
  three of its edges before it sees the reset is lost with the flush. Every
  reset in the chip is far longer.
* The link soft reset reaches the link datapath through a two-flop
  synchronizer, two link cycles after the core datapath has entered reset.
  An output TRS that starts in those two cycles is cut after its first words.
* With ``link_clk`` stopped while ``rst_n`` is low, the transmit launch
  registers take no reset, so the data pins stay undefined until the clock
  runs.
* The crossing FIFOs keep their words in flops, about 19,100 um2 for each
  8-word FIFO in release 1.1. The transmit FIFOs of release 2.0 hold 4 words.

Line timer
==========

* A TRS continues its link's numbering only from 2 cycles short of the
  shortest recent line length. Lines shorter than 739 cycles after a reset
  are never measured and every TRS relocks, so the timer follows only the
  740 and 741-cycle lines of the format. A link whose TRS steps more than 2
  words earlier relocks once and is not live for that line.
* ``TRS_LOST`` counts only a missing TRS of the reference link. A lost TRS on
  another link shows only as an ``EMPTY_LINES`` count.
* A single reference TRS up to 2 words early or 32 words late is accepted as
  a measurement. An early one lowers the shortest of the last four lengths,
  so for four output lines the window closes up to 2 words earlier. A late
  one makes ``LINE_LENGTH`` read up to 32 more, and a reference line that the
  timer then runs on its own count is as much longer.
* After a reset the first window is sized from the nominal 741 cycles. With
  740-cycle lines the second output line starts 9 instead of 8 link cycles
  after the reference TRS, and the line after it is shortened by one word.
* The shortening is counted against the shortest of the last four lengths, so
  against a 741-cycle line it reaches 9 words, one more than the step that the
  output timing states.
* The line timer trusts ``trs_seen`` to be masked by the same enable that it
  gets as ``link_active``. ``anc_core`` takes both from one synchronizer, and
  a change there would let a disabled link move the reference.
* The line timer takes about 1,560 cells, which adds to the size above the
  first estimate.

Deskew queues
=============

* A line dropped because all four line records are in use has no counter. It
  shows only as the queue overflow interrupt, which three counted events
  also raise.
* The queue pops its FIFO whenever a word shows, without regard to its own
  reset. It must take the same reset as the read side of its FIFO, as it does
  in ``anc_core``, or words are lost.
* The event outputs of both queue controllers are combinational, so
  ``anc_core`` registers them, and their counters follow one core cycle late.
* At half a line of skew, with the earliest link on queue 3, about 30 entries
  of headroom remain. More skew or a slower merge drops packets of that link
  in ``DESKEW_NO_ROOM``.

Merger and distributor
======================

* A line's merge starts only after the previous line end, which costs about
  six cycles a line. The unit bench clears a full line in 1,134 cycles, 66
  below the limit of 1,200.
* The merger starts a line only while every transmit queue has room for it
  (240 free entries, or at most one line record in use). An overloaded
  transmit link therefore delays the merge of every link until the rest of
  its previous line has been skipped at the next output line start, and the
  deskew queues hold their lines that much longer.
* The distributor holds its whole pipeline while any transmit queue has
  ``write_ready`` low, so forced reads in one transmit queue slow the merge
  for every link.
* The signature table holds 16 signatures. A line with more than 16 different
  dedup signatures passes the rest undeduplicated and counts them in
  ``TABLE_FULL``.
* The payload identifier's signature takes bits 9:6 of user word 3 as 0. Two
  payload identifiers that differ only in the channel assignment field or its
  parity are therefore one packet to the merger.
* The rule read data comes from a 64-to-1 mux of 23 bits without a register,
  which makes a long path into the register file's read register.
* The merger does not see a link reset. It relies on the core datapath reset
  that ``anc_core`` applies with every link reset.
* Disabling a link releases every record of it at the head of its queue, so
  the link loses the line in progress and every line still queued. Enabling a
  link makes the merger wait for it at once, while its receive port opens a
  line only at the next TRS, so the first one or two lines time out and count
  in ``EMPTY_LINES``.
* Two CRC mutants survive the merger's unit bench, because the CRC value is
  not visible there. Only duplicate removal in ``test=dedup`` checks it.

Transmit queues
===============

* The queue does not see its FIFO's level and forces a read after three
  cycles of waiting. With one FIFO word in flight it reads at most once in
  three core cycles.
* A line dropped because all four line records are in use counts in
  ``TX_NO_ROOM`` together with packets that found no room, so the two cannot
  be told apart.
* A line end must come with no packet open and not in the cycle of a write,
  commit or rewind. Only assertions check this, and synthesis ignores them.

Transmit ports
==============

* A packet still on the pins when the next output line starts is cut, and
  its line is counted once as stale. This cannot happen while the line timer
  keeps every line at least ``window_end`` + 2 words long and holds its
  outputs for the line.
* Entries left at the FIFO head after a flush or a dry FIFO are dropped
  without a count.
* A FIFO that runs dry without a flush is treated as a flush, so the packet is
  completed with blanking and counted in ``TX_COMPLETED``.
* A line whose end reaches the port only after the next output line has
  started counts once in ``TX_STALE_LINES``, and the packets that its queue
  skipped do not count in ``TX_HELD_BACK``.
* The held-back pending count saturates at 511 and loses events beyond it.
  That takes more than 105 held-back packets a line for several lines in a
  row.
* A line exactly 128 numbers after m-2 waits, while the merger takes a record
  128 numbers away as earlier. The two rules never meet in normal traffic.
* A link datapath reset cuts a packet in progress on the pins after a whole
  word, because the transmit port is itself in reset.
* 73.8% of the transmit port's flops sit behind a clock gate, below the 85%
  that the chip needs.
* The port's state machine returns to idle from an illegal state code. That
  branch is unreachable in normal operation and is not covered.

SPI port and register file
==========================

* The SPI shift state has one asynchronous reset, made from ``rst_n`` low or
  ``spi_cs_n`` high. In RTL simulation it acts only when that combined reset
  is asserted, so a testbench must assert it after time zero and before the
  first frame.
* A frame in progress when ``rst_n`` rises is decoded from that point as a new
  frame.
* The SPI shift state is reset by ``spi_cs_n`` together with ``rst_n``, so
  the crossing check lists the ``rst_n`` path into it, with a reason that
  covers ``spi_cs_n``.

Memory BIST and SRAMs
=====================

* The BIST controller compares the read data of all eight SRAMs, so 256
  read bits run from both strips to one place, which is a routing risk.
* BIST reports a fail bit per SRAM and no fail address.
* The March C- test writes solid backgrounds (all zeros or all ones), so
  coupling faults between bits of one word are not tested.
* During scan shift the SRAM clock gates are open and the macros see random
  accesses, including accesses next to a change of ``A_BIST_EN``. SRAM
  contents are undefined after a scan test.
* The RTL holds immediate assertions, which synthesis must be told to ignore.

Size and power
==============

* At ``SIG_DEPTH`` 16 the chip has 36,882 logic cells at synthesis, about
  23% above the first estimate of 30,000. The outline is fixed at the
  figures of RTL freeze, so a later netlist change moves the utilization
  (52.0% at r12, 52.7% at r18) and not the die. The final chip of run r18
  has 37,909 cells, buffers and ties aside.
* The power figures in the specification, and the power grid sized from
  them, are estimates made before the testbench gave any activity.
* Idle drew 26.2% of full load and one loaded link 45.1% on the routed chip
  of run r12. With the core root gate and the wake channels the routed chip
  of run r18 draws 12.4% and 39.6% of 20.717 mW, so the one-link figure has
  0.08 mW of margin. Full load rose by 2.5 mW against r12, mostly in the
  clock network.
* In release 1.0 idle holds its target only while the links arrive close
  together, because the merger keeps the root gate open while it waits for
  the last line end. At 360 link cycles of skew idle comes to 19.8% of full
  load on the final chip of run r18. Release 1.1 sleeps through the wait and
  draws 12.2% there (runs r19 and r20). Its skew timer then counts on the free
  ``core_clk``, and with ``SKEW_TIMEOUT`` at 4,095 the root gate stays open
  for the rest of a wait that reaches the bound.
* BIST on the changed chip of runs r19 and r20 draws 10.550 mW of standard-cell power
  against 9.307 mW on release 1.0 (run r18), mostly in the clock network and
  registers. BIST holds the core datapath in reset, which holds the merger's
  register of the active links at zero while the link enables stay set, and
  release 1.1's control enable compares the two, so the merger's unit and
  control gates stay open for the whole run. That cause is read from the RTL
  and was not confirmed by a run. Qualifying that term with the merger's reset
  removes it, and a trial build of that change (not signed off) rebuilt 65
  cones instead of 64 with a worse start (-0.28 ns on placement wires), so it
  is left to a later release. BIST's SRAM power is unchanged, and no target
  covers BIST's standard-cell power.

Layout and timing
=================

* The transmit window is set by the delay of three delay cells and the data
  tree of the transmit branch, which scales by about 2.9 between fast and
  slow. With placement parasitics after timing repair it leaves 0.260 ns of
  output setup at slow and 0.354 ns of output hold at fast in func and bist,
  and 0.675 ns of hold at typical. On sign-off's extraction of the final
  chip of run r18 it leaves +0.304 ns of output setup at slow and +0.325 ns
  of output hold at fast.
* In run r12 the falling-edge receive capture registers were the latest
  link_clk port registers, up to 1.03 ns after the mean at slow on
  sign-off's extraction, against 0.6 ns, while placement parasitics put them
  0.24 ns after it. The clock tree stage now times clock wires with that
  extraction's mean figures and places each capture group against its own
  target, which put the falling halves 0.12 to 0.53 ns before the mean and
  the rising halves between -0.45 and +0.36 ns at slow on placement
  parasitics (run r16). A moved inverter arrives up to 0.35 ns
  later than the net it joins predicts. On sign-off's extraction of the
  final chip of run r18 the worst register, a falling-edge capture register
  of receive port 0, lies 0.510 ns before the mean at slow, which leaves
  0.09 ns of the window.
* The transmit launch registers lie 0.89 to 1.91 ns after the link_clk
  mean at slow on placement parasitics (run r16), by design, since they
  share the delayed branch of their pin's select. In func and bist their pins
  are timed against ``tx_clk``. In scan mode ``scan_en`` makes every scan
  register a port register, and the 20 launch registers of bits 4:2 lay up to
  1.78 ns from the mean against 1.2 ns on the extraction of run r17. The
  sign-off configuration lists all 40 launch registers as registers clocked
  apart for pin timing (``[[timing.offset]]``); its names end in ``*`` for the
  suffix that synthesis adds to a register's name. The entry of run r17
  lacked that ``*`` and matched no register. With the entry, the scan-mode
  link_clk item passes on the final chip of run r18 at 0.955 ns, set by a
  ``launch_high_next`` register beside the launch registers.
* With every core_clk register a port register in scan mode, the tree must
  hold each register within 1.2 ns of its mean. Behind the root gate, the
  always-on group and the registers that no unit gate covers arrived up to
  2.6 ns early (run r16), so the clock tree stage puts 179 delay cells ahead
  of early leaf nets, and the tree then spans -0.86 to +0.72 ns at slow on
  placement parasitics. The registers that drive the root gate's enable are
  among the delayed ones, which costs setup on that enable. On the final
  chip of run r18 the scan-mode core_clk registers lie within 0.846 ns of
  their mean at slow.
* Timing repair after the tree inserts about 3,400 hold buffers (1,482 in
  func mode and 1,895 in scan mode, runs r16 to r18), and the final netlist
  of run r18 holds 3,844 delay cells. The specification's budget
  counts hold buffers on always-on paths as the port-register paths only,
  and the flow does not yet place the always-on group so that its hold is
  met by placement and skew. This holds for releases 1.0 and 1.1. Release
  2.0's flow meets much of that hold by the trees and the scan order (see
  Release 2.0 layout below).
* Within one ECO round, new nets are judged by a wire load of 0.4 fF/um over
  their pins' box, a figure taken from one extraction of this chip, and a net
  routed again keeps part of its old parasitics until the next round
  extracts the routed result. Each round costs a sign-off extraction and
  timing run and a detailed route of the touched nets.
* The ECO stage stops with an error when three rounds leave misses, or when
  a round leaves as many as it found, and then writes no ``final.odb``.
  Misses of the port budgets and of the port-register skew do not count,
  because the clock trees set them and a round can only trade output hold
  against output setup at the transmit pins. Sign-off still reports them.
  Clock-pin slew does count, since the round's clock step repairs it.
* The final chip meets setup at slow by 2 ps, at the enable of a line-record
  clock gate in deskew queue 1 (run r18). The ECO stops at the first round
  without misses and adds no margin, so a change of extraction or of the
  timer can turn that path into a miss.
* In scan mode ``test_mode`` takes every register's reset from ``rst_n``,
  and the 8 ns bound on ``rst_n`` then covers the whole reset tree. Timing
  repair before routing and the ECO's scan session repair setup in scan mode
  for it, and the final chip of run r18 keeps +0.354 ns of recovery slack
  there (r17 missed by 0.462 ns).
* The GDS stage draws its own Metal2 to Metal4 fill between the routes,
  denser than the kit's fill. Its coupling capacitance is not in the
  parasitics that timing is signed off with.
* Each chain input passes an AND with ``test_mode``, so the receive pads
  reach the chain heads in scan mode only. Stuck-at faults on that gate's
  ``test_mode`` input are not covered by the functional runs.

Verification
============

* The twelve bench runs take 45 to 59 s one after another on a loaded
  machine, over the 40 s that the sign-off command notes, which makes its
  gate-level and mutant runs slower. The bist run is the longest, since BIST
  runs eight passes and now carries header-error trains on link 1.
* The bench launches input words and samples the outputs on clocks derived
  from its own ``link_clk``. That is exact only while ``tx_clk`` follows
  ``link_clk`` without delay, as it does in RTL and in the delay-free
  gate-level runs.
* Two failing cases of the design review are covered only by their rules in
  the merger's unit bench, not by a top-level run: a merger stalled until
  every deskew queue fills its four line records (M1), and one active link
  with a core soft reset and then a spurious TRS that repeats a line number
  (M3).
* The Murphi model of the line lockstep leaves out four links, the SRAM
  pointer wrap, interleaving inside a packet, the rule table, CRC and
  signature table, the output line timer and window, the link datapath reset,
  the relock on a record four or more lines old, and more than one fault and
  one reset per run.
* The skew run drives links 2.3 lines apart to fill a transmit queue's four
  line records, beyond the half line of skew that the links are specified for.
  Its expected outputs rest on the specification's rules for numbering,
  relocking and taking over the reference at that distance.
* The Murphi model of the line lockstep has no repeat bit and lets the skew
  timeout start at any close, spurious ones included, so it allows more than
  the design does. The case generator takes a TRS as continuing its link's
  numbering within 32 cycles of the line length and takes the earlier line at
  every tie, so it disagrees with the line timer for a spurious TRS in the
  last 32 words of a line and for a tie after a spurious TRS. No top-level
  case has a
  spurious TRS in the second half of a line on a link other than the
  reference, where the early-TRS rule matters, so only the unit benches show
  that rule.
* The skew timeout register allows up to 4,095 cycles, more than two lines.
  The specification states only that a line reaching its transmit port after
  its output line has started is counted as stale. What is merged when line
  n+2 closes while line n still waits is not specified further. The routing
  run drives one such case, two late lines on every link, and checks the
  outputs and counters against the model.

Mutants the testbench does not catch
====================================

``make mutants`` draws two sets on release 2.0's RTL. The top-level testbench
catches 21 of the 30 mutants drawn over all logic, against a bar of 26 (85%),
after one equivalent, and 16 of the 20 drawn in control logic, against 14 (CI
on commit 2d985b6). The first set's miss stands in ``signoff/pending``. The
testbench already has the twelve runs that the sign-off command allows and its
cases are fixed, so each survivor is caught by a unit bench run instead, which
was seen to fail on a copy of the RTL with that mutation.

=======================================  ==========================================  ===========================
survivor (all logic)                     why no output of the fixed cases changes    caught by
=======================================  ==========================================  ===========================
merger ``record_far``, receive FIFO 3    The reset holds for at least two edges of   ``merger_tb``,
``rd_gray``, deskew SRAM 3               its domain's clock, which load the reset    ``cdc_fifo_tb`` (with a run
``read_pending``, transmit FIFO 0        value through the next-state logic, so no   from random register
view of the write chain (stage 2), each  port changes. The specification asks every  contents),
without its reset                        register to be reset at once.               ``sram_512x32_tb``
transmit port 3 skip toggle stuck        The queue never skips. Behind the last      ``tx_port_tb``
                                         packet the 4-word FIFO and the port's own
                                         drop keep the next line on time in every
                                         fixed case.
transmit queue 0 keep count bit 3 stuck  No fixed case keeps a packet whose count    ``tx_port_tb``
at 1                                     has bit 3 clear while the queue still       (wrapped_keep),
                                         reads it.                                   ``tx_queue_tb``
transmit queue 0 skipped flag set        The count of skipped packets stays 0, and   ``tx_queue_tb``
without a skip                           no fixed case has a line end that reaches
                                         the port after the next line start.
deskew queue 3 line record overflow      No fixed case overflows the line records    ``output_lines_tb``
event stuck at 0                         of queue 3 with the interrupt checked.      (line_records)
deskew queue 1, header term of           A header meets a discarded packet that is   ``deskew_queue_tb``
``entry_accept`` stuck at 0              still open only when its token was lost,
                                         and the only loss of FIFO words, a flush,
                                         comes with a reset of the deskew queue.
=======================================  ==========================================  ===========================

The four survivors of the control set (a transmit queue's skid buffer left out
of ``write_wanted``, a receive push inverted into its wake channel, bit 13 of a
``TX_HELD_BACK`` counter stuck at 0 and bit 7 of a line number sum in the line
timer stuck at 0) leave that set above its bar. The first three were caught by
``tx_queue_tb``, ``anc_core_tb`` and ``reg_file_tb`` on release 1.0's RTL and
were not tried again on this one. No unit bench takes a line number past 127
in the line timer, so the fourth has no test.

The bist run takes ``RX_FORMAT_ERRORS`` of link 1 to 8,843 with header errors
every three words, so one counter does pass 8,191 in the testbench. The
receive port's rewind at the first line and a transmit queue clock gate held
open, which survived on earlier RTL, are caught by ``rx_port_tb`` and by the
root gate check of ``anc_core_tb``. Two more limits of the checks remain:

* The CRC pairs of the dedup run catch an error that depends on the packet's
  length. An inversion of the same CRC bit for every packet would still pass,
  because true duplicates still match.
* The wake channels and the core root gate are checked only through the
  top-level testbench and the core unit bench. The crossing FIFO's unit bench
  ties both wakes high, so it runs the FIFO with its synchronizers clocked in
  every cycle as before.

Release 2.0 layout
==================

* The scan-inserted netlist of release 2.0 fills 55.0% of the core that the
  RTL freeze fixed at 52% (run r31), above the floorplan check's band of
  52 +/- 2. The transmit ports' prefetch of the last packet's data entries
  took it from 53.5%: three 30-bit entries and their multiplexers in each
  port. Whether one or two entries would serve the same cases was not tried.
  The check lists the item as a miss up to 55.0%.
* The final database meets hold at fast by 1.5 ps. The repair works at a hold
  margin of 0, so the routes of an ECO round can move a path across it, as
  the second round of run r31 did on one core path (-0.019 ns), which the
  third round mended. The ECO stops at its first round without misses and
  adds no margin.
* The scan crossings from the link tree into the core keep their hold cells,
  about 1,500 on placement parasitics, because the link tree is not delayed.
  Its root also feeds the transmit branch, where the sign-off command gives
  shared buffers no pessimism credit, and a routed trial of four delay cells
  there has not yet been judged by the sign-off command.
* The chains have no lockup latch. The new order leaves 83 to 91 shift hops
  whose capture arrives more than 50 ps after the launch at the fast corner,
  up to 0.74 ns, and hold repair mends them and the smaller rises that the
  derates expose with delay cells (82 on placement parasitics).
* The new order makes the shift wire about 1.7 times as long (from about
  200 mm to 320 mm over 9,371 hops), which adds about 3% to the global route's
  wire length.
* The always-on gates' delay cells run on the always-on clock in idle: six
  ahead of the skew timer's gate and two or three ahead of each
  ``core_wake`` gate.
* The hold census charges each cell to the branch pair of the worst hold path
  through it at the fast corner. A cell that serves paths between several
  pairs counts for one pair only.
* The chain order uses nominal arrivals at the fast corner from placement
  parasitics, so a hop that the order takes as level can rise once routed and
  derated, and hold repair or the ECO rounds then mend it.
* The ECO rounds' relief of hold delay cells also takes the tree's
  ``core_clk_early`` cells for hold cells (one was made faster in run r24),
  as it took a balance cell in release 1.1.
