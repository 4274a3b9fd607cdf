Tree buffers kept out of the hot spots
======================================

Run p9k starts from the placement of run p9 (commit 42f866c) and builds the clock tree with
hard placement blockages over the eight hottest stretches of standard cells, every 10 um tile
over 250 uW of the p9 power virus (1,992 um² in all). The blockages are set before
``clock_tree_synthesis`` and removed after it, so that repair, routing and the ECO see the
final tree. Everything after the tree stage is the p9 flow. The sign-off's power and IR checks
then ran on its routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - p9
     - p9k
   * - VDD worst drop, west band
     - 5.71 mV
     - 5.47 mV
   * - VDD worst drop, payload staging
     - 6.08 mV
     - 5.78 mV
   * - VDD worst drop, grant register files (block worst)
     - 13.44 mV
     - 13.45 mV
   * - VSS worst drop, west band
     - 6.14 mV
     - 6.55 mV
   * - VSS worst drop, grant register files (block worst)
     - 8.09 mV
     - 8.09 mV
   * - clock tree power
     - 6.18 mW
     - 6.66 mW
   * - hold buffers
     - 2,234
     - 2,103
   * - setup WNS at SS, sign-off
     - +48.1 ps
     - +26.9 ps

The block's worst drop sits at the grant register files, where the tree draws only 0.2 mW,
and it did not move. In the west band VSS rose by more than VDD fell, at a hold buffer that
repair placed elsewhere, so the changes are of the size that repair's own cells move from run
to run. The leaves pushed out of the blockages drive longer wires, so the tree drew 0.5 mW more
and setup lost 21 ps. The keep-outs were therefore dropped, and the tree stage stays as in p9.
``clock_report`` keeps the line of register figures written for this comparison.

Not kept: the blockage script and the drop maps of p9k, which were not committed. The figures
above are from the sign-off reports of that run.
