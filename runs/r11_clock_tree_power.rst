r11: clock trees of small buffers, gated event crossings
========================================================

After the unit clock gates (r09) idle was still 31.6% of full load. Split by instance on the
clock-tree database of r09, with the idle activity of the bench at the typical corner and
placement parasitics, the 6.80 mW of idle went to:

===================================  ==================================  =======
part                                 cells                               power
===================================  ==================================  =======
core_clk free-running tree           142, 120 of them sg13g2_buf_16      2.73 mW
link_clk free-running tree           268, 161 of them sg13g2_buf_16      1.59 mW
ungated core flops                   237                                 1.19 mW
ungated link flops                   353                                 0.82 mW
clock gates on the free clocks       82                                  0.11 mW
the rest                                                                 0.33 mW
===================================  ==================================  =======

The wire of the free-running trees was not the cause. The tree builder had put ``sg13g2_buf_16``
on every segment and leaf, with 24 unloaded balance buffers, and the gated subtrees were built the
same way, which put 4.4 mW into full load as well. ``clock_tree_synthesis`` now builds from
``sg13g2_buf_4`` with ``sg13g2_buf_2`` leaves, 200 um apart and without dummy loads. Each leaf
buffer that drives only registers, gates or SRAMs moves to the centre of its loads, since the
builder had left some up to 300 um away (the transmit-queue leaf of r08's clock slew miss). A
slew pass then upsizes any tree buffer whose loads exceed 0.17 ns at slow, about 0.13 ns at
typical, and puts a repeater halfway to a load that still misses. The delay cells ahead of the
core_clk free branch now stop 1.0 ns before the gated registers, because a second cell cost 0.6 ns
on the enable of the merger's unit gate.

In the RTL, one gate for each domain now clocks the 33 event toggles and the 33 edge detectors of
the event crossings, and the line-length crossing's holding and destination registers sit behind
gates enabled by their own load conditions. The synchronizer flops stay on the free clocks. The
twelve bench runs, the unit benches and the crossings check pass.

Figures at the typical corner with placement parasitics, from the flow of the RTL of commit
23a9604 with these changes (a trial build, not ``make final``):

================================  ===========  ===========  ===========
database                          idle         one link     full load
================================  ===========  ===========  ===========
r09, clock tree                   6.796 mW     10.586 mW    21.538 mW
                                  31.6%        49.1%
r11, clock tree                   3.170 mW     6.119 mW     14.739 mW
                                  21.5%        41.5%
r11, after timing repair          3.410 mW     6.444 mW     15.337 mW
                                  22.2%        42.0%
================================  ===========  ===========  ===========

The worst clock pin read 0.134 ns at typical (limit 0.15 ns) on placement parasitics, where the
old tree had four pins over and a worst of 0.273 ns. Flops behind a gate: 94.7% (482 ungated).

Neither ratio meets its limit. In idle the flops that must keep running draw 1.35 mW, 9.2% of
full load by themselves: 221 synchronizer flops (0.85 mW), 136 DDR capture and launch registers
and TRS detectors (0.32 mW), and 62 counters that run every cycle (0.18 mW). With the free
trees (1.1 mW) idle stays near 20%, so 15% needs fewer always-on crossings, for example encoded
events, which is an architecture change. One link needs about 0.37 mW less always-on power.

Costs: about 377 more hold buffers, 0.23 ns more core_clk insertion delay and 0.28 ns more
register skew at slow. Not run on this trial: routing, extraction and the sign-off clocks check.
