Whole sign-off on the frozen RTL
================================

Runs p7 and p8 took the frozen RTL (commit 306493b, 74,700 cells after synthesis) from
synthesis to a filled GDS on the frozen core of 270.540 x 180.360 um, and ran the whole
sign-off on each in every mode and corner with the power virus as the workload. p7 failed
on static IR drop and on one hold end. p8 changed the power grid and the hold margin of the
ECO and passed both. A probe of the testbench with other seeds then found the controller
ports one cycle late in a reset, and p9 is the layout of the RTL with that fix (commit
42f866c).

p7: two misses
--------------

``signoff run signoff/ntrx.toml -D flow=... -j 4 --record`` on p7 took 123 minutes and
ended in SIGNOFF FAIL with 25 checks passed:

::

  FAIL  slack        51 of 54 items passed
        fail hold/func/FF: -0.002551 ns (at least 0), scan_in[5] to u_placement.u_rotate.skid_data[89]$_DFF_P_/SI; 1 of 38426 endpoints miss
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.6727 % (at most 2.4), 18.7 mV at u_protocol.u_tracker.g_grant[0].u_ram.u_macro (211.81, 163.872)

The hold end is a scan input. The flow's own timing after routing gave it +0.1 ps at FF, and
the ECO stage repaired hold only below zero, so it was left alone. The sign-off extracts the
wires again and read it 2.6 ps worse.

The drop map (worst drop of each 2 um tile, red at the 16.8 mV limit, drawn by
``scripts/ir_map.py`` from the sign-off's voltage file) shows one hot spot. The rest of the
core stays under 9 mV.

.. image:: p7_ir_vdd.png
   :alt: VDD drop of p7, hot spot on the grant register files in the north-east

Cause
-----

The two grant register files draw 5.5 mW each under the virus, twice any other macro: they
have two clock pins, and the grant loop reads and writes them four times a grant. Each
covers only 8.4 x 33.6 um. The cells around them sat at 12 to 14 mV and the macros at 18.7
and 16.7 mV, so about 8 mV came from the mesh carrying some 16 mA into that corner from
bumps 47 um away, and 5 to 6 mV from the macro grid and the single M7 strap of each rail
over each macro.

The grid script had meant to double the M7 straps over the west band and the payload
staging. It put the second set half a pitch from the first, which is where the other rail's
straps lie, and the grid builder dropped them without a message, so no layout had them.

We tried grid changes on the p7 layout itself, with the sign-off's instance powers and
sources, before running the flow again:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - grid on the p7 placement
     - worst VDD drop
     - share of 0.7 V
   * - as built
     - 18.7 mV
     - 2.67%
   * - M7 doubled over the grant files, at half a pitch (as the old script did)
     - 18.7 mV
     - 2.67%
   * - M8 and M9 straps 2 um wide (the most M8 allows) in place of 1.6 um
     - 16.2 mV
     - 2.31%
   * - M7 doubled over the grant files and 15 um either side, at a quarter pitch
     - 15.3 mV
     - 2.19%
   * - both
     - 13.6 mV
     - 1.94%

Fixes
-----

- M7 doubled at a quarter pitch over the grant register files and 15 um either side, and
  the M8 and M9 mesh 2 um wide. The dead doubling over the west band and payload staging
  was removed, since those areas pass without it.
- The ECO pads hold ends to a 5 ps margin, and global routing repairs hold to 5 ps in place
  of 2 ps.

p8
--

The flow ran again from the power grid on (the same synthesis and floorplan):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - p7
     - p8
     - limit
   * - global-route overflow
     - 9 tracks
     - 6 tracks
     - 10, none over by more than 1
   * - router violations
     - 0
     - 0
     - 0
   * - ECO
     - nothing to fix
     - 29 cells, 58 nets routed again
     -
   * - setup WNS at SS, sign-off
     - +33.3 ps
     - +31.1 ps
     - 0
   * - hold WNS at FF, sign-off
     - -2.6 ps
     - +4.3 ps
     - 0
   * - worst VDD drop
     - 18.7 mV (2.67%)
     - 13.6 mV (1.94%)
     - 16.8 mV (2.4%)
   * - worst VSS drop
     - 10.6 mV (1.51%)
     - 8.1 mV (1.16%)
     - 16.8 mV (2.4%)
   * - cells after routing
     - 86,851
     - 87,152
     - 100,000
   * - hold buffers
     - 2,500
     - 2,782
     -
   * - utilization
     - 57.6%
     - 57.6%
     - 70%

.. image:: p8_ir_vdd.png
   :alt: VDD drop of p8 on the same scale

The grant register files are still the worst point, at 13.6 mV. Hold at FF is now worst on
register-to-register scan paths inside the R2T queue (+4.3 ps), not on input ports.

.. image:: p8_routed.png
   :alt: routed and filled layout of run p8

.. image:: p8_congestion.png
   :alt: global-route overflow of run p8, six single-track edges

p9: offers withdrawn in the first cycle of a reset
--------------------------------------------------

*Melk-NTRX interface* has ``sq_valid``, ``cpl_valid`` and ``r2t_valid`` fall in the first
cycle of ``rst_n``. The resets run passed with its seed 5, but seeds 1, 22, 23 and 40 of 1 to
40 failed:

::

  ERROR 15346500 cycle 15347: output valid high in cycle 1 of reset: sq_valid 1 cpl_valid 0 r2t_valid 0

All four failures are at the reset in the middle of a burst with the controller ports
stalled, and in each an offer was waiting when the edge sampled ``rst_n`` low. The port
enable ``ports_open`` is a flop that falls at that edge, and the queues behind the three
ports were cleared by it one edge later, so the offer stayed up through the first cycle.
Seed 5 had nothing on offer at that moment. Each valid is now its queue's flop ANDed with
``ports_open`` (three AND gates, no register), all forty seeds pass, and the resets run uses
seed 1.

The flow ran again from synthesis on commit 42f866c:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - p8
     - p9
     - limit
   * - cells after synthesis
     - 74,700
     - 74,556
     - 100,000
   * - global-route overflow
     - 6 tracks
     - 1 track
     - 10, none over by more than 1
   * - router violations
     - 0
     - 0
     - 0
   * - ECO
     - 29 cells, 58 nets routed again
     - 12 cells, 24 nets routed again
     -
   * - setup WNS at SS, sign-off
     - +31.1 ps
     - +48.1 ps
     - 0
   * - hold WNS at FF, sign-off
     - +4.3 ps
     - +3.9 ps
     - 0
   * - worst VDD drop
     - 13.6 mV (1.94%)
     - 13.4 mV (1.92%)
     - 16.8 mV (2.4%)
   * - cells after routing
     - 87,152
     - 86,186
     - 100,000
   * - hold buffers
     - 2,782
     - 2,234
     -
   * - utilization
     - 57.6%
     - 57.4%
     - 70%
   * - SLVT share
     - 6.5%
     - 4.5%
     - 25%

``signoff run signoff/ntrx.toml -D flow=... -j 8 --record`` on p9 took 81 minutes and
ended in SIGNOFF PASS, with the lock compared as well:

::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS now starts at ``sq_ready`` (500 ps of input delay from the
reference register's clock) and ends in the count of the capsule handler's TTAG answer
queue, at +48.1 ps:

::

  Startpoint: sq_ready (input port clocked by core_clk)
  Endpoint: u_protocol.u_capsule.u_answer_queue.count[6]$_SDFF_PP0_
      0.8014 ^ input external delay
      0.9718 v _115509_/CON (FAx1_ASAP7_75t_SL)
      1.1654 v u_protocol.u_capsule.u_answer_queue.count[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The worst hold end at FF is register to register in the placement tracker
(``g_end[1].stored[29]`` to ``gdone_slot[0]``), at +3.9 ps. The new AND gates on the three
valids are not among the worst paths. Port registers sit within 11.9 ps of the mean clock
arrival, registers spread over 35.6 ps, and the power under the virus is 69.1 mW, of which
40.0 mW is in the macros.

.. image:: p9_ir_vdd.png
   :alt: VDD drop of p9, worst 13.4 mV on the grant register files

.. image:: p9_routed.png
   :alt: routed and filled layout of run p9

.. image:: p9_congestion.png
   :alt: global-route overflow of run p9, one single-track edge

Own checks
~~~~~~~~~~

``make own-checks CHECK_STAGE=final`` on the p9 netlist with the ECO's parasitics passed:
16 chains of 1,127 or 1,128 flops flushed in 2,649 cycles in four states, 12 of 12 control
outputs known after ``por_n``, ``rst_n`` and both, SLVT 4.5%, utilization 57.4%, and clock
skew, insertion delay and slew in every mode and corner (27.6 ps of register skew at TT).
Each check failed on its bad input (``make own-checks-bad-inputs``):

::

  bad input scan_cut: failed as it should: SCAN SHIFT FAIL: 2 of 16 chains
  bad input reset_lost: failed as it should: reset x: desc_ready unknown in 413 cycles, first in cycle 5 (por_n)
  bad input all_slvt: failed as it should: check slvt: failed, SLVT share 100.0% is over 25%
  bad input core_small: failed as it should: ... check utilization: failed, 76.6% is over 70%
  bad input no_tree: failed as it should: ... no clock tree: 6280 register and macro clock pins are on the clock port's own net
  bad inputs: every check failed as it should

The reset bad input used to drop the reset behind ``sq_valid``, which now passes an AND gate,
so it drops the one behind ``desc_ready``.

