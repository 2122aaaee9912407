Power report
============

The figures below come from the changed chip of release 1.1 in the closing run r20 and from the final
routed chip of release 1.0 in run r18. Run r20 was one ``make signoff`` from an empty build folder on
commit 00017a1. It rebuilt release 1.0's database bit for bit that of r18 and made the change on it,
with a final database bit for bit that of development run r19. Both releases use the sign-off
command's extraction of their chip. On release 1.1 every power target is met, idle at half a line of
skew among them.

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

Power in mW of release 1.1, run r20. Standard cells are the clock network, registers and logic
together.

==========  ==============  =============  =========  =====  =====  ======  ======  ================
workload    standard cells  clock network  registers  logic  SRAMs  pads    total   cells of full
                                                                                    load
==========  ==============  =============  =========  =====  =====  ======  ======  ================
full load   20.453          6.985          8.116      5.352  1.243  66.716  88.411  100.0%
idle        2.411           1.540          0.683      0.188  0.002  31.115  33.527  11.8%
one link    7.829           3.614          2.745      1.471  0.228  39.923  47.979  38.3%
BIST        10.550          6.542          3.280      0.728  0.547  31.123  42.219  51.6%
idle skew   2.504           1.566          0.744      0.194  0.002  31.115  33.620  12.2%
==========  ==============  =============  =========  =====  =====  ======  ======  ================

===========================================  ===========  ===========  ===========  =======
target                                       limit        r18          r20          state
                                                          (1.0)        (1.1)
===========================================  ===========  ===========  ===========  =======
idle standard-cell power                     15%          12.4%        11.8%        met
one link loaded, standard-cell power         40%          39.6%        38.3%        met
SRAMs selected in the idle window            none         none         none         met
idle at 360 link cycles of skew              15%          19.8%        12.2%        met
===========================================  ===========  ===========  ===========  =======

The SRAM figures rest on the macro's Liberty model, whose internal power is not derived from
the layout (the layout is an abstract), so they are estimates. The pad figures are those of the
I/O cells' Liberty at 3.3 V into the 10 pF board load of every output, and they dominate the
total.

With the links half a line apart release 1.0 drew 4.097 mW, because its merger kept the core root
gate open while it waited for the latest link, and its clock network alone drew 2.837 mW. Release
1.1 draws 2.504 mW there, 0.093 mW more than in idle, against the 0.23 mW that the specification's
budget allowed for the separate wakes, the skew timer and the change's cells. Idle itself fell by
0.151 mW and one link by 0.383 mW, since the merger now also sleeps through the shorter waits of
those workloads. Full load fell by 0.264 mW, mostly in the clock network, as the merger's control
registers are no longer clocked while a record merely waits. BIST rose from 9.307 to 10.550 mW, because the
reset that BIST holds on the core datapath keeps the merger's register of the active links at zero
against the set link enables, and release 1.1's control enable compares the two (see the known
limitations; the cause is read from the RTL).

The sign-off command's own power check on the changed chip and the full-load run gives 88.11 mW in
all, of which 66.70 mW in the pads and 1.26 mW in the SRAMs (release 1.0 in run r18: 88.36 mW).

Release 2.0
-----------

Release 2.0's closing run r31 gave its final database the own checks with the typical extraction of
its last ECO judge. Its power, in mW, beside the closing run of release 1.1:

==========  ==============  =============  =========  =====  ==============  =================
workload    standard cells  clock network  registers  logic  cells of full    release 1.1
            (r31)           (r31)          (r31)      (r31)  load (r31)       (r20)
==========  ==============  =============  =========  =====  ==============  =================
full load   20.692          6.954          8.426      5.313  100.0%          20.453
idle        2.648           1.572          0.784      0.293  12.8%           2.411 (11.8%)
one link    8.134           3.618          2.925      1.591  39.3%           7.829 (38.3%)
BIST        10.765          6.421          3.525      0.819  52.0%           10.550 (51.6%)
idle skew   2.737           1.597          0.846      0.293  13.2%           2.504 (12.2%)
==========  ==============  =============  =========  =====  ==============  =================

Against run r29, the run before the transmit ports' prefetch of the last packet's data entries, the
line timer's offset count and the gathering of the free ``core_clk`` registers, idle fell from
2.904 to 2.648 mW and idle at skew from 2.989 to 2.737 mW. One link stayed at 8.13 mW (8.127 in
r29), and full load rose from 20.186 to 20.692 mW, so one link's share fell from 40.3% to 39.3%
mostly through the larger full load. How the changes split between the three was not measured.
SRAMs draw 1.243 mW at full load and the pads 66.688 mW (88.622 mW in all).

Static IR drop
--------------

The sign-off command solves the core grid of each rail at the power of the full-load run, fed from
the bond pads of that rail's five core supply pads. The drop is linear in the current, so the
figure at 1.25 times full load is 1.25 times the solved one. The SRAMs enter as lumped loads at
their supply pins, with their power from the Liberty model, so the drop inside a macro is not
included and the figures near the SRAMs are estimates.

=====  ==================================================  ============  ============  ============  =========
rail   supply pads                                         full load     full load     1.25 times    limit at
                                                           (r18, 1.0)    (r20, 1.1)    full load     1.25 times
                                                                                       (r20)
=====  ==================================================  ============  ============  ============  =========
VDD    south_vdd0, south_vdd1, north_vdd0, north_vdd1,     0.28%         0.28%         0.35%         2%
       east_vdd                                            (3.35 mV)     (3.33 mV)     (4.2 mV)
VSS    south_vss0, south_vss1, north_vss0, north_vss1,     0.40%         0.40%         0.50%         2%
       west_vss                                            (4.85 mV)     (4.83 mV)     (6.0 mV)
=====  ==================================================  ============  ============  ============  =========

The solver was given the standard cells and SRAMs of the full-load run of the sign-off command itself
on each chip, 21.7 mW in run r18 and about 21.4 mW in run r20 (r12: 0.37% and 0.33% at 19.2 mW).
The I/O supply pads (IOVDD, IOVSS) feed the pad ring only and are not part of this analysis.
