r09: unit clock gates and one-SRAM BIST
=======================================

The project's power check (``make power-check``) on the clock-tree database of the run before r08
found idle at 38.5% and one link at 54.3% of full load, against 15% and 40%. Of the 8.79 mW in
idle, 6.5 mW was the clock network, most of it ``clkbuf`` cells that feed fine gates sitting directly
on ``core_clk`` and ``link_clk``. BIST, with two SRAMs at a time, drew 2.00 mW of SRAM power against
1.24 mW at full load, so the fix of design review finding R11 did not hold.

Each unit now has a coarse gate on its clock, and its fine gates and registers hang below it: the
merger, the distributor, the rule table (open only for a rule write), the register file, the FIFO
words behind the write-pointer gate, and the packet paths of the receive and transmit ports. The
queues and the BIST controller had such gates already. BIST runs one SRAM at a time in eight passes
of 5,120 cycles. The bench's twelve runs give the same outputs, the bist case waits for the longer
BIST, and the unit benches pass.

Both RTL versions went through the same flow to placement and through the clock tree stage without
timing repair (a trial build outside ``make final``); power is at the typical corner with the
bench's activity and placement parasitics.

=========================  ==============  ==============  ======
figure                     before          after           limit
=========================  ==============  ==============  ======
idle, placed               21.2%           18.3%           15%
one link, placed           41.2%           39.1%           40%
idle, clock tree           38.5%           31.6%           15%
one link, clock tree       54.3%           49.1%           40%
BIST SRAM power            2.001 mW        0.547 mW        1.243
flops behind a gate        93.3%           93.4%           85%
placed register WNS, slow  -0.523 ns       -0.837 ns       -0.42
=========================  ==============  ==============  ======

After the clock tree the idle clock power fell from 6.51 to 4.58 mW. The root trees of ``core_clk``
(2.49 mW) and ``link_clk`` (1.39 mW) and about 600 ungated flops (237 in the core domain, 361 in the
link domain: synchronizers, DDR registers, TRS detectors, the event handshakes) now hold idle above
its limit, so RTL gating alone will not reach 15%. The placed register WNS moved on the same path in
every trial, the 64-rule compare from ``header_did`` to ``packet_mask``, whose logic did not change;
it is not yet known how much of the move is placement noise. Not run on the new RTL: routing and the
sign-off command.
