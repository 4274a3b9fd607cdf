Release 1.1
===========

Run p11 is the release run of release 1.1. It takes commit 0dab283 through the whole flow and
sign-off from a clean clone with an empty build folder::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4

The RTL is that of release 1.0. The flow repairs hold to 9 ps at FF in every stage instead of
5 ps, so that the block keeps about 6 ps of hold at sign-off for the DPU top, which times the
block flat and was seen to read hold inside a block 4 to 6 ps worse than the block alone
(*Melk-NTRX implementation*, section Timing repair). The hand-off also checks that every
delay arc of the timing models shrinks from SS to TT to FF.

The run took 93 minutes on 15 cores. It ended in SIGNOFF OPEN, as release 1.0 did: every
check passed in all three modes and every corner except the goal on
``bench_cycles_per_r2t``, which is listed in ``signoff/pending``. The run was made without
``--release``, which allows nothing open, and with ``--record``, which wrote
``runs/signoff.csv``. The own checks and the hand-off views passed after it. A run of the same
flow on the same netlist in another folder before the release run gave the same layout, with
88,917 cells in ``ntrx.v`` and the same slack.

.. image:: p11_routed.png
   :alt: routed and filled layout of ntrx, run p11

.. list-table::
   :header-rows: 1

   * - figure
     - p10 (release 1.0, commit 99d5389)
     - p11 (release 1.1, commit 0dab283)
   * - standard cells routed
     - 87,932
     - 88,905
   * - hold buffers in the routed netlist
     - 2,317
     - 3,432
   * - utilization, routed
     - 58.0%
     - 58.1%
   * - setup WNS at SS, func
     - +31.5 ps
     - +41.0 ps
   * - hold WNS at FF
     - +3.3 ps
     - +7.9 ps
   * - hold WNS at SS
     - +16.9 ps
     - +21.6 ps
   * - global routing overflow
     - 5 tracks, each edge by one
     - 7 tracks, each edge by one
   * - SLVT share
     - 7.4%
     - 6.6%
   * - power at the virus workload (TT)
     - 69.6 mW
     - 69.5 mW
   * - worst drop, VDD / VSS
     - 13.5 / 8.1 mV
     - 13.5 / 8.1 mV
   * - latency / register skew / port registers from the mean, SS
     - 294 / 34.7 / 12.3 ps
     - 296 / 35.5 / 10.9 ps
   * - ``bench_cycles_per_r2t``
     - 2.614
     - 2.614
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

Hold repair added about 1,100 buffers, most of them at the repair stage after the tree (2,933
against 2,029 in p10). The layout absorbed them at 58.1%, and setup did not suffer: the worst
path at SS still runs inside the grant tracker, from the register of stage W to bit 45 of the
grant word, now at +41.0 ps. The worst hold end at FF is a scan link between two buffer ID
registers of the ring's head queues, at +7.9 ps. In p10 it was the write data of grant
register file 0, at +3.3 ps.

Mutant 106 of release 1.0's run is now caught by the case that commit b9296d8 added, so the
mutant check caught 29 of 30 and 20 of 20. Mutant 0 still survives (*Melk-NTRX
verification*, section Mutants).

Global routing left 7 gcell edges one track over the routing reserve, each alone, and
detailed routing ended with no violation. The congestion map:

.. image:: p11_congestion.png
   :alt: global routing congestion of run p11

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files (``make record-pictures``). Both rails are worst at the grant register files,
as in p10, and the drop is the same to 0.1 mV. ``make ir-report`` scales it to 1.25 times
the virus power: VDD 16.9 mV (2.41%) and VSS 10.1 mV (1.44%), against 21.0 mV (3%). Its table
of the ten worst points of each rail, with maps at both powers, is ``p11_ir/ir_report.rst``.

.. image:: p11_ir_vdd.png
   :alt: VDD drop map of run p11

.. image:: p11_ir_vss.png
   :alt: VSS drop map of run p11

Sign-off excerpt
----------------

::

  PASS  slack        54 of 54 items passed, 1881 s
  PASS  electrical   19 of 19 items passed, 1865 s
  PASS  ir           2 of 2 items passed, 2914 s
  PASS  mutants      2 of 2 items passed, 3078 s
  PASS  drc          3 of 3 items passed, 3090 s
  PASS  routing      6 of 6 items passed, 4570 s
  OPEN  goals        6 of 7 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Own checks and hand-off::

  SCAN SHIFT PASS: 16 chains, 2693 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 6.6%, limit 25%
  check utilization: 58.1% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  18398 pins, arrival min 304.0 max 340.3 mean 318.8 ps, skew 36.3 ps
  handoff corners: func 4228 delay arcs in order SS > TT > FF; clock insertion SS 336.1,
    TT 255.8, FF 211.8 ps; mean clock-to-output SS 443.3, TT 319.0, FF 249.1 ps

Not checked
-----------

- The run was not made with ``--release``, which would have refused the open goal.
- ``make model`` is not part of ``make signoff``, and the Murphi models did not change since
  release 1.0, where they passed.
- The record check compared nothing, because this run wrote the record.
- The sign-off's DRC ran on 107 of the die's 532 windows. Two more draws on the same layout
  after the run (``signoff run --only drc --seed 2`` and ``--seed 3``) passed as well, each on
  107 windows that may overlap the first ones, so the rest of the die is still unchecked.
- Commit c71b5f6, after this run, changes the testbench (a longer R2T window on request, and
  the set-up of one close case). It changes no design file, flow script or constraint, and the
  bench figures of the twelve runs stay the same.
