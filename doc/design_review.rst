==========================
Urtite-ANC design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it, at the limits of skew, load and line length, through errors,
resets and mode changes, and through its area, timing and power budgets. Rows
R1 to R13 come from the first review and rows S1 to S4 from a second review of
the line numbering, lockstep, output timing and SPI reset rules. Rows M1 to M4
are counterexamples that the Murphi model of the line lockstep gave before the
merger was written, each for a rule that the design now holds. Rows T1 and
T2 come from a review of the transmit pin timing after run r12, and rows P1
to P6 from a review of the idle-power change (core root gate, wake channels
and gated synchronizers) before its RTL was written. Rows V1 to V7 come from
a review of the release 1.1 change (the merger's sleep during the skew wait),
given only the requirements and the changed specification. Rows H1 to H9 come
from a review of the hold plan of release 2.0, given only the requirements and
the changed specification, before the plan's flow was run in full. Rows W1 to
W12 come from a review of the mends of the transmit window, the spurious TRS,
the transmit room and the resets into the link domain, given only the
requirements and the changed specification, once the layout run of those mends
(r27) had started. Runs named
``test=`` are runs of the top-level testbench, and ``merger_sleep_tb`` is the
unit bench of release 1.1 that runs the merger of release 1.0 beside the new
one, feeds both the same inputs, models the root gate for the new one and
compares every output in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - At full load a receive write and a transmit read each stall the merger
       once in seven cycles, so a line takes 1,260 to 1,344 cycles against the
       limit of 1,200.
     - high
     - A transmit read waits for a cycle that the distributor leaves free, for
       at most three cycles, and is then forced while the distributor's write
       is parked in a skid buffer. Only receive writes stall
       the merger, so a line clears in 960 x 7/6 = 1,120 cycles plus fill and
       queue switching. The deskew peak at half a line of skew is about 480
       of 512 entries.
     - ``test=full_load`` (``line_clear_cycles`` at most 1,200),
       ``test=skew`` (half-line skew with the earliest link on queue 3 and
       no deskew overflow)
   * - R2
     - One lost or spurious TRS on the latest link shifts its line pairing for
       good, because records were paired by count. Healthy queues then
       overflow on every line and duplicates land a line apart.
     - high
     - Every TRS takes a line number from the line timer, and records pair by
       number. A missing record counts as an empty line.
     - ``test=skew``, ``test=lost_trs``
   * - R3
     - The latest link stops. A timeout of two lines lets healthy queues
       overflow (about 520 to 610 entries), and the outputs send no TRS for
       two lines.
     - high
     - A link that has not closed line n within half a line and 16 words of
       the first close is empty for line n. The line timer keeps its phase on
       the measured length and moves to a new latest link only by lengthening
       one line.
     - ``test=skew`` (latest link stopped for three lines, one link starting
       five lines after reset)
   * - R4
     - BIST entry and exit put an access on the edge next to an
       ``A_BIST_EN`` change, which the SRAM datasheet forbids. BIST during
       traffic leaves March data in the queues, which the merger then sends.
     - high
     - The SRAM wrapper keeps one idle edge with ``A_MEN`` and ``A_BIST_MEN``
       low on each side of every change and checks it with an assertion. BIST
       holds the core datapath in reset.
     - ``test=bist``, and the wrapper assertion in every run
   * - R5
     - The SPI reset synchronizer needs ``spi_sclk`` edges, which come only
       inside a frame, so the first two bits of the first frame after reset
       are lost. A read turnaround shorter than about four clocks returns
       stale data.
     - high
     - The SPI shift state is held in reset while ``rst_n`` is low or
       ``spi_cs_n`` is high and released by the falling edge of ``spi_cs_n``.
       Reads have a turnaround of eight clocks.
     - ``test=registers`` (a write as the first frame after ``rst_n``, read
       back at 20 MHz)
   * - R6
     - A soft reset in mid-packet flushes the rest of a DC 255 packet, so the
       output packet runs past its data into blanking. After a reset a
       transmit queue's read pointer can sit inside a packet.
     - medium-high
     - The flush rewinds open packets, moves read pointers to the next packet
       boundary and drops the rest of an incoming packet. A transmit port that
       loses its data completes the packet to its DC with 200h words and an
       inverted checksum and counts it. A link soft reset also holds the core
       datapath in reset, because line numbering restarts, so both soft resets
       empty the queues. A link reset cuts a packet on the pins, because the
       transmit port is itself in reset.
     - ``test=resets`` (each soft reset during a DC 255 packet, then an access
       in the first cycle after the reset ends)
   * - R7
     - Quad-link payload identifiers differ in their channel field, so their
       CRCs never match and every output carries four of them.
     - medium-high
     - The CRC takes the channel field and its parity bits as 0, and each
       transmit port writes its own link number there before it regenerates
       the checksum.
     - ``test=dedup``
   * - R8
     - Every packet was looked up and inserted, so ordinary traffic filled the
       signature table, and a timecode after the 32nd packet of a line escaped
       duplicate removal on every line.
     - medium
     - Only packets whose action has the dedup bit are looked up and inserted.
     - ``test=dedup`` (timecode after the 32nd packet of each link, and a table
       overflow)
   * - R9
     - Lines alternate between 740 and 741 link cycles, so a window sized from
       the previous line lets a packet end on the next TRS.
     - medium
     - An output line ends where the next one starts, and the window closes two
       words before the shortest of the last four measured lines.
     - ``test=window``
   * - R10
     - The outline was sized from the area before scan replacement, so the
       placed design comes out near 57% against 52%.
     - medium
     - Utilization is counted on the scan-inserted netlist before the clock
       tree, which gives a core of about 2.67 mm2.
     - CI floorplan check on the placed database, and the sign-off
       utilization figure
   * - R11
     - Parallel BIST on eight SRAMs at 120 MHz draws about 3.7 times the
       full-load SRAM power, and no drop check covers that mode.
     - medium
     - BIST runs one SRAM at a time in eight passes, so it draws the access
       power of a single SRAM, which is below the full-load SRAM power. Two at
       a time would draw about 1.6 times the full-load SRAM power.
     - ``test=bist``, and the script that compares the SRAM power of the BIST
       run with the full-load run on the final netlist
   * - R12
     - The 10 pF board load is above the output pads' Liberty capacitance limit
       (2.1 pF at the slow corner), so the electrical check fails on every
       output.
     - medium
     - The pad pins are listed as pins whose limit no cell meets, because
       10 pF lies inside the pad's timing tables. ``tx_clk`` carries the same
       load.
     - Sign-off electrical and port budget checks at every corner
   * - R13
     - ``set_max_delay -datapath_only`` does not exist in OpenSTA, so the
       constraints would not read. The link soft reset and the link-domain
       counters crossed into other domains without a synchronizing structure.
     - low
     - Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``. The soft reset gets a reset synchronizer and
       the counters a toggle handshake.
     - The CI flow run, which fails on a constraint that does not read, and
       the sign-off constraint and crossing checks
   * - S1
     - No active link closes line n, because the only active link loses the
       TRS that ends it, or every active link does. The timeout counts from
       the first close, so it never starts, and the merger waits for line n
       for good.
     - high
     - A link whose head record is later than n is empty for n. When no active
       link holds line n and one holds a later line, line n is skipped on
       every link. A record earlier than the expected line is released unread,
       and after a reset the expected line comes from the first record seen.
     - ``test=lost_trs``, and the lockstep model run by ``make model``
   * - S2
     - At half a line of skew, numbering each TRS by the nearest reference
       line puts a link on the boundary between two lines. A word of jitter
       flips it between line n and n+1, so its records skip and repeat numbers
       and its packets leave a line early or are lost.
     - high
     - After lock, each link's TRS is numbered from its own expected position,
       from 2 words early to 32 words late. At first lock a TRS exactly
       half a line from two reference lines takes the earlier one.
     - ``test=skew`` (skews up to 360 words), and the line timer's unit bench
       for the exact tie and for skew steps of 32 and 33 words
   * - S3
     - The latest link is disabled and the next latest link is earlier by up
       to half a line. Moving the output timer at once shortens one output
       line by up to 370 words, so packets placed in it are held back in bulk
       and a line number can be skipped.
     - medium
     - Successive output lines are shortened by at most 8 words each, the
       window closes earlier by the same amount, and line numbers stay
       continuous. A window of 730 words still holds a full line of 720 ANC
       words.
     - ``test=lost_trs`` (latest link disabled during traffic)
   * - S4
     - ``spi_cs_n`` high resets the whole SPI domain, including the request
       toggle and the holding registers. A host that raises ``spi_cs_n`` just
       after the 48th edge clears the toggle before the core has seen it, so
       the write is lost or seen twice.
     - medium
     - The request toggle, write flag, address and data holding registers are
       reset by ``rst_n`` only. ``spi_cs_n`` resets only the bit counter and
       shift state.
     - ``test=registers`` (a frame cut short by ``spi_cs_n``, then a full
       write and read back)
   * - M1
     - A merger stalled on an early line lets every active deskew queue fill
       its four line records. Each then drops the same later line at its line
       end, so no active link holds that line, no close starts its timeout, and
       the merger waits for it for good.
     - high
     - A line end that finds every record in use drops its packets and leaves
       no record. When no active link holds line n and one holds a later line,
       line n is skipped on every link.
     - ``merger_tb`` phase "skipped line" (no link closes line 35 and every
       link closes line 36, so line 35 is skipped and line 36 sent). No
       top-level run stalls the merger until every deskew queue fills its
       records, so the whole failing case is not run.
   * - M2
     - The only active link loses the TRS that ends line n, so it never closes
       line n and the timeout never starts. The model hangs as in S1.
     - high
     - As S1. The line is skipped because a later record is present.
     - ``test=lost_trs`` (link 0 alone loses a TRS)
   * - M3
     - One link is active, the core datapath is reset, and a spurious TRS then
       repeats a line number. The second record with that number reaches the
       head after the line was merged, never matches the expected line again,
       and the merger waits for good.
     - high
     - A record up to three lines before the expected one is released unread.
       One four or more lines before it makes the merger take its expected line
       from the next record, as after a reset.
     - ``merger_tb`` phases "timeout" (a late record released unread) and
       "renumbered lines" (numbering 50 lines back, so the merger takes its
       expected line from the next record). No top-level run combines one
       active link, a core soft reset and a spurious TRS that repeats a
       number, so the whole failing case is not run.
   * - M4
     - After a core datapath reset the merger takes its expected line from the
       first record, which can be a line that the transmit ports have already
       sent when a lagging link's line was still open at the reset. That line
       would go out twice.
     - medium
     - The transmit port discards a line numbered before m-2 and counts it in
       ``TX_STALE_LINES``.
     - ``test=resets`` (a core soft reset while a lagging link's line is still
       open)
   * - T1
     - Each transmit pin switched on the same ``link_clk`` edge that left on
       ``tx_clk``, so the framer's hold (output delay -min 0) had only the
       select mux delay against 5% derate on both clock paths, with no credit
       for shared buffers because the clock is the data. The pad also passes a
       falling data edge about 0.5 ns faster than a rising ``tx_clk`` edge at
       fast (1.42 ns against 1.91 ns). Run r12 left output hold at -0.300 ns
       on 10 pins at fast and output setup at -0.028 ns at slow after per-pin
       delay cells. The select was inferred logic that synthesis could
       restructure, and ``tx_clk`` left from a tree net and not through a
       matching stage.
     - high
     - Every pin and ``tx_clk`` leave through a kept ``sg13g2_mux2_1`` in a
       ``ddr_output`` wrapper, a pad driver and a pad of the same type, the
       ``tx_clk`` mux with its inputs tied. The selects and launch registers
       hang on a transmit branch of the link tree along the east pad column,
       with the data selects a set offset after the ``tx_clk`` select, which
       the specification derives at slow and fast. The per-pin delay cells
       of the ECO are removed.
     - run r18 (output setup and hold of all 20 data pins at slow, typical
       and fast in func, scan and bist on the final chip: +0.304 ns of
       setup at slow and +0.325 ns of hold at fast)
   * - T2
     - The hold false path from the launch registers to the transmit pins
       removed the only check of the race between a launch register's new
       value and the select that turns away from it at the same edge.
     - high
     - The false paths are removed from the func and scan constraints. Each
       launch register shares the leaf of its pin's select, and its falling
       edge copies take their own inverter beside it, so its new value
       reaches the mux a clock-to-output delay after the select has turned.
       In scan mode, where ``scan_en`` makes them port registers, they lie
       up to 1.78 ns from the ``link_clk`` mean (run r17). The sign-off
       configuration lists them as registers clocked apart for pin timing
       (``[[timing.offset]]``), and with that entry the scan-mode item passes
       on the final chip of run r18 (0.955 ns against 1.2 ns).
     - run r18 (output hold from every launch register at fast)
   * - P1
     - One link loaded. Each read of a receive FIFO raises ``core_wake``,
       whose level and hold counter ran on ``core_run_clk`` and kept the root
       gate open for 10 more cycles, so a receive wake cost about 15 open
       cycles and the one-link figure came to about 42% of full load.
     - high
     - The ``core_wake`` levels and hold counters sit on the always-on branch
       behind gates of their own, so the root gate closes while they count.
       The open time is rebuilt wake by wake, and the workloads' packet sizes
       (four packets of 173 user words per link and line) are stated.
     - ``test=one_link`` with the power check. The root gate's open time is
       not yet split by instance.
   * - P2
     - The one-link table did not charge the gates and registers that are
       clocked whenever the root gate is open for the open time above idle.
     - medium
     - Holds in part. The formerly free core synchronizers sit behind wake
       gates, so they are not clocked with the root gate. The 80 gates and
       50 registers on ``core_run_clk`` (with the 34 ``unit_busy`` registers)
       are now charged at 0.37 mW when open, and the tree at 1.36 mW, 0.17 mW
       per 10% of open time in both tables.
     - power check on the placed and routed chip
   * - P3
     - Idle at half a line of skew. The merger runs its skew timeout from the
       first line end to the last and keeps the root gate open for about 53%
       of the line, so idle comes to about 17% of full load.
     - medium
     - Not fixed in release 1.0, whose specification held the idle budget
       only up to about 230 link cycles of skew. Release 1.1 lets the merger
       sleep while it waits, with its timeout counted on the free
       ``core_clk`` (rows V1 to V7).
     - ``test=idle_skew`` (links 360 link cycles apart, no packets), whose
       figure the power check reports as ``power_idle_skew_ratio`` against
       the 15% limit. It is not among the bench runs, which are at their
       limit of twelve, so it runs only in the power check. On the database
       after clock tree synthesis, with placement parasitics, it came to
       14.9% (2.460 of 16.514 mW) against 9.9% for idle, a margin of 0.1%
       that routed wires can take. On the final routed chip of run r18 it
       came to 19.8% (4.097 of 20.717 mW), so the row stays open for
       release 1.0. On release 1.1's changed chip of runs r19 and r20 it comes to
       12.2% (2.504 of 20.453 mW).
   * - P4
     - The link side of the wake channels had no clock gate and was missing
       from the idle budget (about 94 flops, 0.24 mW on the free link clock).
     - low
     - The link side sits behind a gate open while an event is raised, a count
       is pending, a handshake is in flight, a wake cause is present or the
       hold runs. The 33 new gates on the free link clock are in the idle
       table.
     - gated flop share check, power check
   * - P5
     - A wake that outlives its cause's reset keeps the far side's
       synchronizers clocked longer than the stated 10 core or 3 link cycles,
       which counted the hold at the near side.
     - low
     - The specification gives the clocked time at the far side: 11 core
       cycles after ``link_wake`` and 8 link cycles after ``core_wake``.
     - ``wake_channel`` unit bench: every far-side edge clocked while the
       seen wake is high lies within 11 core or 8 link cycles of the last
       cause, also when the causes stop at once as at a datapath reset, and
       every pointer cause gets two clocked far-side edges. Into the core
       this is judged only away from event handshakes, whose end is not seen
       at the ports. ``test=resets``
       and ``test=idle`` (each soft reset on a line-end wake)
   * - P6
     - A receive header word of 000h is a format error and starts a new ADF,
       so format errors can come 3 link cycles apart and header parity errors
       4, against the 7 cycles that the one-bit pending mask needed. Two such
       events met in one bit and one was lost.
     - medium
     - Pending and held events are two-bit counts per signal, saturating at
       3, and the core side raises one pulse per cycle until a count is used
       up. An assertion reports a count that would pass 3.
     - ``test=errors`` (on link 1, trains of header words of 000h every
       3 link cycles and header parity errors every 4, each event read back
       in ``RX_FORMAT_ERRORS`` and ``RX_PARITY_ERRORS``), and the
       ``wake_channel`` unit bench (trains 3 and 4 cycles apart on all nine
       signals at once, and an event in each cycle of a wake-up)
   * - V1
     - The timeout rule contradicted itself. A wake in the cycle in which the
       count equals ``SKEW_TIMEOUT`` works only if a link is empty from that
       cycle on. Read the other way, the merge falls due one cycle after the
       only wake, with the root gate closed, and waits about 850 cycles for
       the next line end.
     - high
     - A link without a record is empty while the count is at least
       ``SKEW_TIMEOUT``, and the first such cycle is the wake cause. A due
       decision is a term of the control gate.
     - ``merger_sleep_tb``: a silent link for three lines, the latest line
       end from two cycles before to two cycles after the timeout, and
       ``SKEW_TIMEOUT`` written at the running count less one to plus three.
       Its run with ``+ignore_timeout_wake`` fails, with the missed merge.
   * - V2
     - The merger's row in the coarse-gate table still opened its gate while
       a line record is held, which keeps the root gate open for the whole
       wait, as in release 1.0 (19.8% of full load at 360 link cycles).
     - high
     - The row gives the release 1.1 terms, and the skew timer's gate is
       outside the merger's activity.
     - ``merger_sleep_tb`` requires the modelled root gate to be closed for
       at least 93% of the half-line waits (98.9% measured), and the power
       check's ``test=idle_skew`` on the routed chip: 12.2% of full load in
       runs r19 and r20, against 19.8% for release 1.0 in run r18.
   * - V3
     - The skew timer on the free branch gives three paths without a budget:
       control registers into the timer loads and into the timer gate's
       enable (about 1 ns less for setup), and the compare into the root
       gate's enable. In scan the 26 timer flops arrive early.
     - medium
     - The specification budgets the three paths. The timer gate takes its
       clock from the free branch of the always-on registers at the arrival
       of the merger's unit gate, and drives the timer through buffers of
       eight loads at most. The timer's enable and the control enable leave
       out the deep classification compare. The first routed trial hung the
       gate at the ``core_wake`` gates' branch, 4.1 ns ahead of the control
       registers, and missed setup by 3.37 ns at its enable.
     - sign-off slack and clock checks of every mode on the changed chip of
       runs r19 and r20: setup +0.194 ns at slow, hold +0.050 ns, 63 of 63 slack and
       27 of 27 clock items
   * - V4
     - The same outputs cycle for cycle cannot hold in scan capture, where
       the timer steps while the merger's gates may hold.
     - low
     - The claim is limited to the func and bist modes.
     - ``merger_sleep_tb``, and every top-level bench run on the patched RTL
   * - V5
     - The budget counted 13 timer flops of the 26 behind the gate, took
       0.33 mW per 10% of the line awake where run r18 gives 0.36 mW, and
       overstated the one-link margin.
     - low
     - Figures corrected: 2.79 mW (13.5%) in idle at half a line, one-link
       margin 0.055 mW without the saving of the sleep.
     - power check on the routed chip of runs r19 and r20: idle at half a line of
       skew 2.504 mW (12.2%), one link 7.829 mW (38.3%)
   * - V6
     - ``SKEW_TIMEOUT`` above one line with a silent link lets a third line
       close while both counts run, and no rule covered it.
     - low
     - The specification gives the intended range (up to one line) and
       states that larger values behave exactly as in release 1.0.
     - ``merger_sleep_tb`` at ``SKEW_TIMEOUT`` 4,095 with a silent link over
       four lines, and at 0 and 1
   * - V7
     - Text defects: the settle count was not defined, scan entry was said to
       reset the timer, and the tie of the timeout with the latest line end
       was defined at a point that the top-level pins cannot place.
     - low
     - The settle count is defined, scan entry resets nothing, and the tie is
       tested where the head record can be driven.
     - ``merger_sleep_tb``, latest line end in the cycle of the timeout

   * - H1
     - A delay at the root of the link tree lies on the path that the transmit
       launch registers (falling edge) share with the ``tx_clk`` select (rising
       edge), where the common path earns no pessimism credit because the clock
       is the data, so 5% on each side and the cells' rise and fall difference
       come out of the transmit pins' setup.
     - high
     - Confirmed on the routed chip: four cells at the link root left the
       transmit pins +0.008 ns of setup at slow (run r25) against +0.347 ns
       without them (run r24). The link tree is left undelayed, and its scan
       crossings keep their hold cells.
     - first ECO judges of runs r24 and r25
   * - H2
     - Crossings between clocks from different pads get no pessimism removal,
       and a tree delay moves the paths out of the core the other way, so the
       cost of the reverse direction belongs in the plan.
     - medium
     - The census counts both directions of every crossing: with the SPI tree
       delayed, 62 cells went to paths from the core into the SPI registers
       against 262 removed the other way.
     - hold census of development run r22 and of run r24
   * - H3
     - Delaying the skew timer's gate to within 1 ns of the control registers
       takes about 1 ns from the timer's paths into the merger's unit and
       control gates, which release 1.1 budgeted on an early launch.
     - medium
     - The paths are timed in every repair and judged by sign-off at slow.
       On placement parasitics the worst func setup after repair is +0.08 ns.
     - sign-off setup of run r24
   * - H4
     - The rule for always-on gates must leave the root gate out, whose
       enable comes from registers behind it, and it would also delay the
       four ``core_wake`` gates, whose delay cells run in idle.
     - medium
     - The root gate is left out by name. The ``core_wake`` gates do miss setup
       without a delay (0.3 to 0.9 ns on placement estimates), but the rule put
       16 to 19 cells on them in runs r22 and r23, so it now stops at 0.3 ns of
       setup slack, which leaves two or three cells on each.
     - clock tree log of run r24 (two or three cells on each ``core_wake``
       gate, six on the timer's) and its idle power, 12.1% of full load
   * - H5
     - Without a lockup latch a shift hop whose capture is later than its
       launch by more than the clock-to-output time, with the derates on about
       1 ns of unshared clock each side, loses a bit unless hold repair mends
       it, and a 0.7 ns rise needs three or four delay cells.
     - medium
     - The order leaves 83 to 91 rising hops, and hold repair mends them with
       82 delay cells on placement parasitics. A latch on hops above 0.3 ns is
       left for a later release and listed as a limitation.
     - hold census and scan shift simulation of the final netlist of run r24
   * - H6
     - With no margin beyond the 50 ps uncertainty, paths that placement
       estimates leave a few ps above zero can fail once routed and extracted.
     - medium
     - The ECO rounds judge every round with the sign-off command's own
       extraction and repair what it shows, so the final chip is held to that
       extraction, not to the estimate.
     - ECO judges of run r24
   * - H7
     - Taking a register's new shift path from its Q net loads a transmit
       launch register, whose shift load sat behind a buffer and whose pin
       path is outside timing repair.
     - medium
     - Confirmed by run r23: the new order joined a shift input to
       ``launch_low[0]``'s Q net (0.16 pF) and left tx0_data[0] 0.52 ns short of
       setup at placement. Each register now keeps the net that fed its old
       successor as its scan output, and r23 was stopped and run again as r24.
     - transmit pins of run r24 at placement (+0.207 ns) and at its ECO judges
   * - H8
     - A walk that only takes leaf nets no later than the last cannot reach
       later ones, and the rule did not say what happens when none is left.
     - low
     - The rule takes the nearest later leaf net when no earlier one is left,
       and the specification now says so.
     - chain order report of run r24
   * - H9
     - In test mode every reset comes from ``rst_n`` under an 8 ns bound with no
       recovery check, so a first shift edge soon after the release can find
       a register still in reset.
     - low
     - The tester holds ``rst_n`` high for one scan period before ``scan_en``
       rises. The scan shift simulation starts out of reset and does not
       exercise the release.
     - none yet (open)
   * - W1
     - A core soft reset or a BIST start clears the core side's FIFO pointers at
       once, while the link side sees the reset through its ``up`` chain
       two or three link edges later. If the cleared write pointer crosses
       one edge before the ``up`` chain falls (both paths are bounded only
       at 8 ns), the link side shows up to 11 stale storage words for a
       link cycle and the port can send them.
     - high
     - Closed. Each side keeps its pointers through its own reset and clears
       them only while its view of the far ``up`` chain is low, with pointers
       and views on the chip reset, so a one-side reset must last 93 ns
       (core) or 81 ns (link), which every reset in the chip does.
     - ``cdc_fifo_tb +case=flush_window`` (the read side's ``up`` chain
       misses an edge after a write reset 1 to 10 write cycles after a word)
   * - W2
     - The launch registers take the link datapath reset at a falling edge, but
       the port logic that feeds them is cleared between edges when
       ``SOFT_RESET[0]`` asserts. A reset just before a falling edge can
       leave them metastable and put a mix of the word and 200h, even 3FFh
       or 000h, on the pins.
     - medium
     - Closed. ``SOFT_RESET[0]`` reaches the link datapath through a two-flop
       synchronizer on ``link_clk``, so the reset asserts just after a rising
       edge. The resets case of the top-level testbench was generated again
       for the later reset.
     - ``link_reset_tb +reset=link_sweep`` (writes stepped across a link period,
       aimed at event cycles); RTL simulation only, no netlist run with
       delays
   * - W3
     - A spurious TRS in the last 32 words of a line takes the next number and
       starts the skew timer early. With the link 355 to 370 words ahead
       of the latest link (say 365, spurious TRS at word 708) the latest
       link closes the line 397 link cycles later, after the timeout, and
       loses it.
     - medium
     - Closed. A TRS continues its link's numbering only from 2 cycles short of
       the shortest recent line length, so a spurious TRS closes a line at
       most 3 words early and every link closes it within 373 link cycles,
       inside the 386 of ``SKEW_TIMEOUT``.
     - ``spurious_trs_tb +skew=half``
   * - W4
     - A spurious TRS on the reference link early in a line is followed by a real
       TRS that continues the numbering, so a line of about 720 cycles is
       measured and ``window_end`` drops to 718. At full load every output
       holds back its last packet in those lines.
     - medium
     - Closed. The real TRS 720 cycles after the spurious one now relocks and is
       not measured, and the reference no longer restarts at a TRS early in
       its line that repeats the number of the TRS that started that line.
     - ``output_lines_tb +case=reference_trs`` at words 20 and 720
   * - W5
     - At exactly half a line of skew with 740-cycle lines, the real TRS after a
       spurious one lies as far from two reference lines, takes the
       earlier number and repeats it, so the link stays one line behind
       and the reference moves to it.
     - medium
     - Closed. A link that has a number takes the later line of a tie when the
       earlier one is not after its previous number, so the TRS after a
       spurious one keeps the link's numbering.
     - ``line_timer_tb +half_line=100`` and ``+half_line=720``
   * - W6
     - Held-back and stale events wait in pending counts, so the second of two
       events in consecutive cycles is counted 17 link cycles after it,
       beyond the 11 that the specification stated.
     - low
     - The specification gives the bound for a burst.
     - ``tx_port_tb``
   * - W7
     - The interface defined ``TX_STALE_LINES`` differently from the
       specification's rule for the rest of a line.
     - low
     - The interface follows the rule as the port applies it.
     - ``output_lines_tb +case=held_back``
   * - W8
     - The interface said the data pins show 200h for the whole of a link reset.
       The word on the pins is finished first, and with ``link_clk``
       stopped during ``rst_n`` the launch registers take no reset.
     - low
     - The interface says what the pins show. Pins that stay unknown without
       ``link_clk`` are a known limitation.
     - reset check (``link_clk`` runs)
   * - W9
     - The specification put the core sides' ``up`` chains both on the free clock
       and on ``core_run_clk``.
     - low
     - The specification names the clock of each side's chains.
     - none needed
   * - W10
     - The clock gate table's ``tx_port`` row left out the pending counts, the
       held-back pops and the skip request.
     - low
     - The table lists every gate of the port.
     - ``tx_port_tb``
   * - W11
     - The entry figures given for a move to an earlier link fit neither the
       first nor the steady wait.
     - low
     - The figures are given as a function of the step.
     - ``output_lines_tb +case=move``
   * - W12
     - The minimum reset widths hold only if each side's view of the far ``up``
       chain takes that side's own reset, which the specification did not
       say.
     - low
     - The views now take the chip reset (W1), and the specification's widths
       include the edges in which a side's view sees the far chain fall.
     - ``cdc_fifo_tb``

One proposal was not taken. Reading the queues earliest link first would
raise the deskew headroom, but it would make the output packet order depend
on the skew. With transmit reads no longer stalling the merger the headroom at
half a line of skew is about 30 entries in link order, so the order stays
fixed by link number.
