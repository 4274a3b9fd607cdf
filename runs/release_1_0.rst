Release 1.0
===========

Run p10 is the release run of release 1.0. It takes commit 99d5389, the RTL with the close
sequence of review case S3 (commit 46115a7) and the testbench that covers it, through the
whole flow and sign-off from a clean clone with an empty build folder::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4

The run took 116 minutes on 15 cores: 11 for the flow from synthesis to GDS, about 97 for the
sign-off, then the own checks and ``make handoff``. It ended in SIGNOFF OPEN. Every check
passed in all three modes and every corner except the goal on ``bench_cycles_per_r2t``,
which is listed in ``signoff/pending``. ``--release`` allows nothing open, so the run was made
without it, and with ``--record``, which wrote ``runs/signoff.csv``. The own checks and the
hand-off views passed after it. A run of the same commit's RTL and flow in another folder,
made before the release run as a trial, gave the same layout and every figure alike.

.. image:: p10_routed.png
   :alt: routed and filled layout of ntrx, run p10

.. list-table::
   :header-rows: 1

   * - figure
     - p9 (commit 42f866c)
     - p10 (commit 99d5389)
   * - cells after synthesis
     - 74,556
     - 76,604
   * - standard cells routed
     - 86,186
     - 87,932
   * - hold buffers
     - 2,234
     - 2,311
   * - utilization, routed
     - 57.4%
     - 58.0%
   * - setup WNS at SS, func
     - +48.1 ps
     - +31.5 ps
   * - hold WNS at FF
     - +3.9 ps
     - +3.3 ps
   * - global routing overflow
     - 1 track
     - 5 tracks, each edge by one
   * - power at the virus workload (TT)
     - 69.1 mW
     - 69.6 mW
   * - worst drop, VDD / VSS
     - 13.4 / 8.1 mV
     - 13.5 / 8.1 mV
   * - register skew / port registers from the mean, SS
     - 35.6 / 11.9 ps
     - 34.7 / 12.3 ps
   * - ``bench_cycles_per_r2t``
     - 1.724 (1 KB writes)
     - 2.614 (worst case)
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The close sequence added 2,048 cells after synthesis, most of them in the tracker (1,581,
with the 256 closing bits and the close requests) and the scheduler (712, the walk), and the
layout absorbed them on the frozen outline. The worst
setup path at SS now runs inside the grant tracker, from the register of stage W to bit 44 of
the grant word that is written back (+31.5 ps). The worst hold end at FF is the write data of
grant register file 0, bit 53, at +3.3 ps. Every SRAM input needs about 50 ps of hold, and
repair left this one at its margin.

``bench_cycles_per_r2t`` rose because the rate run now measures the specification's worst
case (one ring, one PDU a grant, posts at full rate), and the 1 KB case of p9 is no longer
the figure. *Melk-NTRX specification*, section R2T rate, gives the cause.

Mutant 0 still survives (now at ``ntrx_solicit_tracker.sv`` line 422). Mutant 106, which sticks the group
found in ring 1's slot search on the same macro, is a new survivor in control logic. Both
bars are still met. A case added to the resets run after this run catches mutant 106 (it
fails with the mutant in the check's own mutated design, and passes without it). The mutant
check of CI on that commit (b9296d8) then caught 29 of 30 and 20 of 20.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files (``make record-pictures``). Both rails are worst at the grant register files,
as in p9. ``make ir-report`` scales the drop to 1.25 times the virus power: VDD 16.9 mV
(2.41%) and VSS 10.1 mV (1.44%), against 21.0 mV (3%). Its table of the ten worst points of
each rail, with maps at both powers, is ``p10_ir/ir_report.rst``.

.. image:: p10_ir_vdd.png
   :alt: VDD drop map of run p10

.. image:: p10_ir_vss.png
   :alt: VSS drop map of run p10

Sign-off excerpt
----------------

::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  goals        6 of 7 items passed
          fail bench_cycles_per_r2t: 2.614 (at most 2) [open: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Own checks::

  SCAN SHIFT PASS: 16 chains, 2693 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 7.4%, limit 25%
  check utilization: 58.0% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  18398 pins, arrival min 300.4 max 335.2 mean 314.9 ps, skew 34.8 ps

Not checked
-----------

- The run was not made with ``--release``, which would have refused the open goal.
- ``make model`` is not part of ``make signoff``. It ran on the same commit's model outside
  the release run and passed.
- The record check compared nothing, because this run wrote the record.
