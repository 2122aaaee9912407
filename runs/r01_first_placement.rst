r01: first placement of the full RTL
====================================

The full RTL went through synthesis, floorplan, pad ring, SRAM placement, power grid, global
placement, scan stitching and design repair. The timing stage then stopped in the scan mode::

   Warning: There are 2 unconstrained endpoints.
     tx_clk
     u_core.u_link_reset_status_sync.stage1$_DFF_PN0_/D
   Error: report_timing.tcl, 56 mode scan has unconstrained or unclocked objects

Cause
-----

In test mode the link reset synchronizer passes ``rst_n`` straight through, so the first stage
of ``u_link_reset_status_sync`` takes its D input from the pad. That path is bounded by the
``set_max_delay`` on ``rst_n`` and reports a slack of 6.19 ns, but ``check_setup`` lists every
endpoint without a clocked start as unconstrained. ``tx_clk`` is the forwarded clock's own port.

Fix
---

The flow's check now traces each endpoint that ``check_setup`` lists and accepts it when a path
with a finite slack reaches it. An endpoint that no constraint reaches still stops the flow.

The figures of the repaired run are in r02.
