First placement of the full design
==================================

Runs p0 and p1 took the whole RTL through synthesis, floorplan, scan swap, power grid,
global placement and scan stitch, with ``WC_ENTRIES`` at 8.

Run p0 was made on the RTL before it was first committed in full. The early sign-off stopped
in all three modes on a combinational loop, and the equivalence proof ended with no answer
(exit 2) at the same place:

::

  loop: u_front.u_aligner hdr_free -> u_protocol.u_tracker perr_ready -> u_front.u_parser hdr_ready

The parser took a header item only when its error output was free or being taken, and the
tracker's ready for that error depended on the lookup that the aligner raises from
``hdr_free``. The parser now waits for its error register to empty, which costs a cycle only
after a fatal error. The eleven worst placed paths of p0 also started at ``por_n`` or
``rst_n``, because ``ports_open`` was built from gates on the raw reset pins. It is now a
flop, and the interface states that the ports close from the third cycle of a reset.

Run p1 is the first committed full run (commit 6adc0a3), and the CI flow passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - p0
     - p1
   * - cells after synthesis
     - 75,171
     - 78,225
   * - flops
     - 18,438
     - 19,178
   * - core
     - 271.4 x 180.9 um
     - 273.0 x 182.0 um
   * - utilization after placement
     - 56.4%
     - 56.6%
   * - SLVT share after placement
     - 8.5%
     - 8.1%
   * - WNS / TNS, func and bist
     - -24.0 / -96 ps
     - -11.4 / -24.0 ps
   * - early sign-off
     - fail (loop)
     - SIGNOFF PARTIAL (785 s)
   * - equivalence, placed netlist to RTL
     - no answer
     - equivalent (54 s)

Worst paths of p1, from the flow's timing report:

::

  -11.4  u_protocol.u_scheduler.return_count[2] -> u_protocol.u_scheduler.return_count[4]
   -5.4  u_protocol.u_tracker.d_after_w -> u_protocol.u_tracker.u_candidate_rem[18]
   -4.6  u_front.u_aligner.adata_digest[29] -> u_front.u_data_crc.g_separate.s1_target[6]
    1.4  u_front.u_rx_skid.read_pointer -> u_protocol.u_tracker.g_grant[1].u_ram.u_macro/ren_in

The cell count is about 1.6 times the planned 50,000. The two 256-bit byte funnels of the
aligner (about 4,000 cells), the placement unit's grant and burst records (about 2,000) and
the per-connection state of the front end and placement unit (about 1,000 flops) were not in
the plan's estimate. The count stays under the locked ceiling of 100,000.

The scan chains came out at 1,198 and 1,199 flops, 16 of them, and the floorplan check
passed (halos, pin sides and layers, macro orientations, chains, routing layers). The same
check was seen to fail on a corrupted copy of the database, with a macro turned to R90, a
buffer in a halo and a chain link cut.

Not run: clock tree, routing, hold, IR drop and every sign-off check beyond the early run.
