Release 1.5
===========

Run p17 is the release run of release 1.5. It takes commit c9eb75a from a clean clone with an
empty build folder through the flow from synthesis, the sign-off, the own checks and the
hand-off views::

  make signoff SIGNOFF_JOBS=6 THREADS=4 SIGNOFF_FLAGS=--record

Release 1.5 mends nine faults that release 1.4 showed at its ports, and a loss of records
that a review of the mended RTL found (section Port cases). It judges the R2T and capsule
goals on cases that measure what the requirements say, and it leaves ``bist_en`` free in the
functional constraints. The RTL of release 1.4, an ECO patch until then, was moved into the
tree first (commit d223ef7), and the layout was made again from synthesis on the outline,
pins and power grid frozen at RTL freeze.

The flow took 5 minutes and met timing at its own reports (setup +22.5 ps, hold +9.1
ps after its ECO stage). The sign-off ended in SIGNOFF OPEN after 83 minutes: 27
checks passed, and the goals check failed only on the two rate goals that ``signoff/pending``
lists. The own checks and hand-off views passed after it.

.. image:: p17_routed.png
   :alt: routed and filled layout of ntrx, run p17

Runs before it
--------------

- Run p15 (commit ace750f) laid out the release 1.4 RTL from synthesis with ``bist_en`` free
  in func, as a check that the flow still closes on it. Its sign-off passed every check but
  ``record``, which found the wire length 2.6% under run p12's recorded one (801,340 against
  822,940 um). Setup +37.2 ps, hold +7.0 ps, 70.6 mW.
- Run p16 (commit 51ea232) was the first release candidate with the nine fixes. Its flow met
  timing at +15.9 ps, and its sign-off had passed 21 checks, with none failed, when a review of the merged RTL
  found that the four-place record queue could take a fifth record. The run was stopped,
  the record room was mended (commit 3466180), and run p17 started from a new clone.

Port cases
----------

Each case is a run of the project's bench. ``make bench-earlier`` builds the bench on the RTL
of commit d223ef7 (release 1.4's RTL, moved into the tree) and checks that each run fails
there with an error that names its fault. After the fixes every run passes in ``make
bench-extra``, except ``write_capsules`` (``make bench-misses``). The lines on the earlier RTL
are those that ``make bench-earlier`` printed.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - run
     - earlier RTL (d223ef7)
     - release 1.5
   * - ``dropped_long``
     - code 7, closed: 259 of 285 rx beats taken in 970 cycles, capsule of conn 6 not on sq\_
     - pass; 285 beats and the capsule through in 292 cycles
   * - ``close_walk_link``, ``close_walk_offset``, ``close_walk_promote``
     - conn 30 recorded "2802 status 0; 2803 status 2 buffer 217; 2805 status 2; close",
       expected 2804 as well (the write A1 lost)
     - pass; records of N, A1 and A2, then the close record
   * - ``fatal_after_budget``, ``fatal_behind_reopen``
     - termination conn 100 (101) code 4, expected 7
     - pass; close record of status 4, then code 7
   * - ``ttag_record_held``
     - sq entry conn 4 kind 0 TTAG 0 while the final record of conn 2 is not taken (24 of 24
       cases)
     - pass; 0 write entries with a TTAG whose final record was not taken
   * - ``closed_pdu_fault``
     - digest flag on a closed connection: conn 30 sent "termination 80 code 7", expected
       "termination 80 code 7; termination 81 code 7"
     - pass
   * - ``short_pdu_latency``
     - 544 of 1,860 cases over 7 cycles, worst 8
     - pass; worst 7, none over
   * - ``framing_latency``
     - termination 11 cycles after the last header beat, over 7
     - pass; worst 7 over 350 faulty headers
   * - ``wc4_rate``
     - rx_beats_per_cycle 0.9926 (seeds 2 to 4: 0.9879 to 0.9902)
     - pass; 1.0000 on seeds 1 to 4
   * - ``write_capsules``
     - 4.912 cycles per capsule over 16 connections, 12.965 on one connection
     - fails on one connection: 3.779 over 16 connections, 8.982 on one connection
   * - ``record_room``, ``record_stress``
     - record_room: assertion of the record queue (``u_record_queue``), a fifth record
       taken; at the ports a record of conn 101 added and one of conn 102 missing
     - pass; record_stress passes seeds 1 to 20 without closes

The record-room runs also fail on the RTL of commit 51ea232, before their mend, with the same
assertion (``record_room`` at cycle 11,543, ``record_stress`` at cycle 28,221).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 ECO (p14)
     - release 1.5 (p17)
   * - cells after synthesis (sign-off count)
     - 77,181 (the ECO netlist)
     - 77,568
   * - standard cells placed and routed
     - 91,162
     - 91,147
   * - starting utilization in the frozen outline
     - 52.3% (release 1.2 netlist)
     - 52.7%
   * - utilization, routed
     - 58.5%
     - 58.6%
   * - setup WNS at SS, func
     - +27.4 ps
     - +26.5 ps, ``sq_ready`` to the capsule handler's answer queue count
   * - hold WNS at FF / SS
     - +6.5 / +21.6 ps
     - +8.2 / +26.2 ps; at FF from a parser register to a capsule macro's write data
   * - ``bist_en`` to its input register, func, SS
     - not timed
     - +215 ps
   * - SLVT share
     - 8.7%
     - 7.3%
   * - power at the virus workload (TT)
     - 70.8 mW
     - 70.5 mW
   * - worst drop, VDD / VSS
     - 13.6 / 8.1 mV
     - 13.7 / 8.1 mV (17.2 / 10.2 mV at 1.25 times, ``p17_ir``)
   * - latency / register skew / port registers from the mean, SS
     - 292 / 27.7 / 17.3 ps
     - 326 / 33.9 / 20.9 ps
   * - wire length
     - 822,940 um (p12)
     - 839,773 um
   * - coverage, lines / branches
     - 99.7% / 99.0%
     - 99.8% / 99.3% (99.6% / 98.9% by the twelve runs alone)
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``bench_cycles_per_r2t``
     - 1.945 (burst of 128 R2Ts)
     - 4.278 (sustained case), missed
   * - ``bench_cycles_per_capsule``
     - 3.034 (mix)
     - 8.982 (worst case, writes on one connection), missed
   * - ``bench_h2c_to_r2t_cycles``
     - 6
     - 7 (short PDUs and faulty headers now in the figure)

The tree is new, and its latency at SS rose by 34 ps. The top balances its tree to the
figures of this release (*Integration notes*, Clock). Mutant 0 of the tracker, which survived
every draw before, is caught in this draw.

.. image:: p17_congestion.png
   :alt: global-route congestion of run p17

Global routing ends with four gcell edges over the reserve by one track each, as in the
runs before, and detailed routing ends with no violation.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files.

.. image:: p17_ir_vdd.png
   :alt: VDD drop map of run p17

.. image:: p17_ir_vss.png
   :alt: VSS drop map of run p17

Sign-off excerpts
-----------------

::

  PASS  equiv        6 of 6 items passed, 296 s
  PASS  bench        15 of 15 items passed, 1403 s
  PASS  coverage     3 of 3 items passed, 1448 s
  PASS  slack        54 of 54 items passed, 2193 s
  PASS  gatesim      24 of 24 items passed, 2382 s
  PASS  ir           2 of 2 items passed, 2501 s
  PASS  drc          3 of 3 items passed, 3298 s
  PASS  mutants      2 of 2 items passed, 3468 s
  PASS  sdc          29 of 29 items passed, 4971 s
  OPEN  goals        5 of 7 items passed, 0 s
          fail bench_cycles_per_capsule: 8.982 (at most 4) [open: missed: ...]
          fail bench_cycles_per_r2t: 4.278 (at most 2) [open: missed: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 27 passed; open: goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Own checks and hand-off::

  SCAN SHIFT PASS: 16 chains, 2707 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 7.3%, limit 25%
  check utilization: 58.6% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  18508 pins, arrival min 332.8 max 369.7 mean 347.0 ps, skew 37.0 ps
  handoff model func SS: setup WNS 32.7 ps, hold WNS 26.2 ps
  handoff model func FF: setup WNS 222.5 ps, hold WNS 8.3 ps
  handoff liberty ntrx_func_SS: 1582 pins, arcs Reg_Clk_to_Q 2112 hold 419 ... setup 419

Not checked
-----------

- The floorplan check finds the starting utilization 0.7 points over the plan of 52%, past
  its tolerance of half a point, because the outline stays as frozen and the fixes added
  cells. It is listed as a miss (``make check-floorplan`` prints it, and ``make
  check-floorplan FLOORPLAN_MISSES=`` fails on it).
- The sign-off's ``record`` check wrote this run's figures and compared none, since they
  moved with the new RTL. Run p15 showed that a layout of the release 1.4 RTL from synthesis
  differs from run p12's in wire length by 2.6%, over the 2% that ``record`` allows.
- The Murphi models were not run on this RTL. They still free a TTAG when its record is
  queued.
- Seeded stress runs with closes and reopens beside writes on closed connections report
  reference-model errors that were not traced, so ``record_stress`` runs without closes.
