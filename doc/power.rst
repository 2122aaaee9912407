Power report
============

The figures below come from the final routed chip of run r18, built by ``make signoff`` from an
empty build folder on commit fa94c14, with the sign-off command's extraction of that chip. Both
power ratios of the requirements meet their targets on it. Idle with the links half a line apart,
a workload of the project's own, misses the idle target.

Workloads and method
--------------------

Each workload is a run of the top-level testbench on the routed netlist, simulated with Verilator
and the kit's cell models. The activity is taken as SAIF over the run's measurement window and
annotated on the final database with sign-off's extracted parasitics at the typical corner
(1.20 V, 25 C). OpenROAD's ``report_power`` then gives the power by group. The project's own power
check, ``scripts/power_ratios.py``, does all of this and prints the table below. More than 95% of
the pins must carry activity, or the check fails.

==========  ==========================================================================
workload    activity
==========  ==========================================================================
full load   all four links at 720 words a line, each packet sent to one output, spread
            evenly over the outputs
idle        line markers only on all four links, no packets
one link    link 0 at full load, links 1 to 3 carrying line markers only
BIST        memory BIST over all eight SRAMs, started by ``bist_en``, to ``bist_done``
idle skew   idle with the links 360 link cycles apart, about half a line
==========  ==========================================================================

Power by workload
-----------------

Power in mW, run r18. Standard cells are the clock network, registers and logic together.

==========  ==============  =============  =========  =====  =====  ======  ======  ================
workload    standard cells  clock network  registers  logic  SRAMs  pads    total   cells of full
                                                                                    load
==========  ==============  =============  =========  =====  =====  ======  ======  ================
full load   20.717          7.119          8.256      5.342  1.243  66.716  88.675  100.0%
idle        2.562           1.656          0.721      0.185  0.002  31.115  33.678  12.4%
one link    8.212           3.896          2.850      1.466  0.228  39.922  48.361  39.6%
BIST        9.307           5.732          2.849      0.726  0.547  31.123  40.976  44.9%
idle skew   4.097           2.837          1.074      0.186  0.002  31.115  35.213  19.8%
==========  ==============  =============  =========  =====  =====  ======  ======  ================

===========================================  ===========  ===========  ===========  =======
target                                       limit        r12          r18          state
===========================================  ===========  ===========  ===========  =======
idle standard-cell power                     15%          26.2%        12.4%        met
one link loaded, standard-cell power         40%          45.1%        39.6%        met
SRAMs selected in the idle window            none         none         none         met
idle at 360 link cycles of skew              15%          not run      19.8%        missed
===========================================  ===========  ===========  ===========  =======

The SRAM figures rest on the macro's Liberty model, whose internal power is not derived from
the layout (the layout is an abstract), so they are estimates. The pad figures are those of the
I/O cells' Liberty at 3.3 V into the 10 pF board load of every output, and they dominate the
total. The core root gate stops the core tree in idle, so the clock network draws 1.656 mW there
against 2.837 mW in r12, and the registers 0.721 mW against 1.722 mW. Full load rose from 18.211 to
20.717 mW, mostly in the clock network, with the delay cells ahead of the early core_clk leaves and
about 3,400 hold buffers. The one-link figure keeps 0.08 mW of margin. With the links half a line
apart the merger keeps the root gate open while it waits for the latest link, so idle then misses
its target, as the specification's budget states.

The sign-off command's own power check on the same chip and full-load run gives 88.36 mW in all,
of which 66.70 mW in the pads and 1.26 mW in the SRAMs.

Static IR drop
--------------

The sign-off command solves the core grid of each rail at the power of the full-load run, fed from
the bond pads of that rail's five core supply pads. The drop is linear in the current, so the
figure at 1.25 times full load is 1.25 times the solved one. The SRAMs enter as lumped loads at
their supply pins, with their power from the Liberty model, so the drop inside a macro is not
included and the figures near the SRAMs are estimates.

=====  ==================================================  ============  ============  =========
rail   supply pads                                         full load     1.25 times    limit at
                                                           (run r18)     full load     1.25 times
=====  ==================================================  ============  ============  =========
VDD    south_vdd0, south_vdd1, north_vdd0, north_vdd1,     0.28%         0.35%         2%
       east_vdd                                            (3.35 mV)     (4.2 mV)
VSS    south_vss0, south_vss1, north_vss0, north_vss1,     0.40%         0.51%         2%
       west_vss                                            (4.85 mV)     (6.1 mV)
=====  ==================================================  ============  ============  =========

The solver was given 21.7 mW of core power, the standard cells and SRAMs of the full-load run of the
sign-off command itself on the final chip of run r18 (r12: 0.37% and 0.33% at 19.2 mW).
The I/O supply pads (IOVDD, IOVSS) feed the pad ring only and are not part of this analysis.
