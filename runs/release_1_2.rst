Release 1.2
===========

Run p12 is the release run of release 1.2. It takes commit d757d13 through the whole flow and
sign-off from a clean clone with an empty build folder::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4

Release 1.2 changes the RTL for review case S3 (commit aecd099). With 32 closes behind a 4 KB
write whose responses take 120 cycles, the engine of release 1.1 stalled for good: the
scheduler's pass queue filled with close markers while a marker pass and a BUDGET write waited
in the request skid, and neither could enter the grant pipeline again. The pass queue's room
is now counted so that it always drains (*Protocol part*, section Pass queue room). The
change also moves the R2T figure of the worst case under its goal, by a window effect that
*Melk-NTRX specification*, section R2T rate, explains.

The first attempt combined ``--record`` with ``--release``, which the sign-off refuses, so it
stopped after the flow (13 minutes). The run above then reused that flow's stages, whose
inputs had not changed, and took 80 minutes. It ended in SIGNOFF PASS: 28 checks passed in
all three modes and every corner, and 6 had nothing to judge. ``signoff/pending`` is empty.
The own checks and the hand-off views passed after it.

.. image:: p12_routed.png
   :alt: routed and filled layout of ntrx, run p12

.. list-table::
   :header-rows: 1

   * - figure
     - p11 (release 1.1, commit 0dab283)
     - p12 (release 1.2, commit d757d13)
   * - cells after synthesis
     - 76,604
     - 76,737
   * - standard cells routed
     - 88,905
     - 90,650
   * - hold buffers in the routed netlist
     - 3,432
     - 2,972
   * - utilization, routed
     - 58.1%
     - 58.4%
   * - setup WNS at SS, func
     - +41.0 ps
     - +37.6 ps
   * - hold WNS at FF
     - +7.9 ps
     - +7.3 ps
   * - hold WNS at SS
     - +21.6 ps
     - +21.6 ps
   * - global routing overflow
     - 7 tracks, each edge by one
     - 4 tracks, each edge by one
   * - SLVT share
     - 6.6%
     - 8.5%
   * - power at the virus workload (TT)
     - 69.5 mW
     - 70.7 mW
   * - worst drop, VDD / VSS
     - 13.5 / 8.1 mV
     - 13.6 / 8.1 mV
   * - latency / register skew / port registers from the mean, SS
     - 296 / 35.5 / 10.9 ps
     - 292 / 27.8 / 17.2 ps
   * - ``bench_cycles_per_r2t``
     - 2.614
     - 1.945
   * - coverage, lines / branches
     - 99.6% / 98.8%
     - 99.7% / 99.0% (99.6% / 98.8% by the twelve runs alone)
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20

The room count adds a bit to each skid place and a few adders, 133 cells after synthesis. The
worst setup path at SS is now an input, from ``sq_ready`` to the count of the capsule
handler's answer queue, at +37.6 ps. The tracker's path from the register of stage W to the
grant word, which was worst in p11, passes. The worst hold end at FF is a BIST address
register feeding the tracker's initialization address, at +7.3 ps. Repair placed about 550
fewer hold buffers than in p11, and the SLVT share rose to 8.5%, within the 25% limit.

The mutant check drew other mutants than in p11, because the RTL lines moved. It caught 29 of
30 and 18 of 20. Mutant 0 survives as before. Mutant 105 (the wait of a new write in
``sreq_ready``) is caught by a case that commit 04089cc added to the latency run after this
run, and mutant 101 (a term of the writer's drain that never decides) stays a survivor
(*Melk-NTRX verification*, section Draw after the room count).

Global routing left 4 gcell edges one track over the routing reserve, each alone, and
detailed routing ended with no violation. The congestion map:

.. image:: p12_congestion.png
   :alt: global routing congestion of run p12

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files (``make record-pictures``). Both rails are worst at the grant register files,
as in p11. ``make ir-report`` scales the drop to 1.25 times the virus power: VDD 17.1 mV
(2.44%) and VSS 10.1 mV (1.45%), against 21.0 mV (3%). Its table of the ten worst points of
each rail, with maps at both powers, is ``p12_ir/ir_report.rst``.

.. image:: p12_ir_vdd.png
   :alt: VDD drop map of run p12

.. image:: p12_ir_vss.png
   :alt: VSS drop map of run p12

Sign-off excerpt
----------------

::

  PASS  slack        54 of 54 items passed, 1906 s
  PASS  ir           2 of 2 items passed, 2568 s
  PASS  drc          3 of 3 items passed, 3188 s
  PASS  mutants      2 of 2 items passed, 3276 s
  PASS  routing      6 of 6 items passed, 4259 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Own checks and hand-off::

  SCAN SHIFT PASS: 16 chains, 2693 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 8.5%, limit 25%
  check utilization: 58.4% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  18400 pins, arrival min 303.4 max 333.6 mean 313.7 ps, skew 30.2 ps
  handoff corners: func 4228 delay arcs in order SS > TT > FF; clock insertion SS 321.8,
    TT 246.8, FF 204.6 ps; mean clock-to-output SS 420.8, TT 305.0, FF 239.4 ps

Not checked
-----------

- The record run cannot also be a ``--release`` run. A second sign-off of the same layout
  with ``--release``, from the same clone moved to commit 0fd4b83 (this record, the case that
  catches mutant 105, and documents), reused the flow's stages, whose inputs had not changed,
  and its sign-off took 93 minutes. It compares every figure with
  the record, leaves the extra bench run out and allows nothing open, and ended in::

    SIGNOFF PASS ntrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its mutant check caught 29 of 30 and 19 of 20, with mutants 0 and 101 surviving. The own
  checks and the hand-off views passed after it, and the whole ``make signoff`` took 96
  minutes.
- ``make model`` is not part of ``make signoff``. It passed on commit 9d15934 in two parts
  (``make model-pass`` and ``make model-counterexamples``), with the room model added.
- The record check of this run compared nothing, because it wrote the record. The release
  sign-off compared all 20 of its items and passed.
- The sign-off's DRC ran on 107 of the die's 532 windows, and 125,963 markers in 15 rules
  that stock blocks also break were not judged. The RTL-to-netlist check rests 89 of 58,615
  compare points on random simulation.
- Commits after d757d13 change the testbench (the case that catches mutant 105 lengthens the
  latency run), the model script and the documents. They change no design file, flow script
  or constraint, and the bench figures stay the same.
