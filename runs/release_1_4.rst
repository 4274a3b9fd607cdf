Release 1.4
===========

Run p14 is the release run of release 1.4. It takes commit 4bcac06 from a clean clone with an
empty build folder through the release 1.2 flow, the ECO on its routed database and the
sign-off of both layouts::

  make signoff SIGNOFF_JOBS=6 THREADS=4 ECO_SIGNOFF_FLAGS=--record

Release 1.4 keeps the bounded pick of release 1.3 and adds a place for a same-cycle lookup at
the entry of the request skid, so that a fatal error or BUDGET write that waits behind close
markers stays within its bound when lookups that fail their checks come around it (review
rows P4 and E3, *Melk-NTRX specification*, section Request skid). Like release 1.3 it is an
ECO on the release 1.2 database (*Melk-NTRX ECO on release 1.2*).

The release 1.2 flow, rebuilt from nothing in 7 minutes, gave the p12 layout again (the same
final DEF), and the ECO's build gave the frozen table that was committed from a build of the
same patch. The ECO layout's sign-off ended in SIGNOFF PASS after 82 minutes: 30 checks passed,
with ``frozen``, ``equiv`` and the four ECO goals among them, and 4 had nothing to judge. Its
own checks and hand-off views passed after it, and its abstract is byte for byte the release
1.2 one. The release 1.2 sign-off started beside it was killed by the kernel for lack of
memory after 10 minutes, as in run p13, so ``make signoff`` now runs the two one after the
other (commit 343b62b, which changes no input of either layout). It was run again on the same
clone with ``make signoff-release SIGNOFF_JOBS=3`` while the ECO's sign-off went on, with
its processes marked as the kernel's first choice should memory run out again, and ended in
SIGNOFF PASS after 136 minutes: 29 checks passed, among them ``record``, which found all 20
recorded figures within 2% of run p12's, and 5 had nothing to judge. Its own checks and
hand-off views passed after it. The order that ``make signoff`` now has was not run as one
command in this run.

.. image:: p14_routed.png
   :alt: routed and filled ECO layout of ntrx, run p14

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result in run p14
   * - cone compare against the release layout
     - 78 sinks changed (the 74 of release 1.3, the skid's two pass flags, ``perr_valid`` of
       the parser and ``cfg_budget_valid`` of the configuration unit); 72 proved by SAT; 514
       net matches checked by SAT, 22 refused
   * - apply
     - 670 cells copied, 81 tap buffers, 2 registers, 254 old gates removed, 1,726 nets
       routed again; setup −437.4 ps, hold +8.6 ps (layout tool)
   * - repair, two rounds
     - setup −119.6, +15.5 ps; hold +9.1, +9.0 ps
   * - verify
     - 354 sink pins of the changed cells proved equal to the new netlist by SAT, 21,909
       others agree over 4,096 patterns
   * - ECO netlist against the patched RTL
     - equivalent (equivalence checker, as for the flow's placed netlist, 3.6 minutes)
   * - sign-off ``frozen``
     - 7 of 7: ports, pins, pin order, outline, placement and clock tree kept, 262
       exceptions allowed (254 removed, 8 resized and moved), 2 new clock sinks
   * - sign-off ``equiv``
     - 6 of 6 against the ECO netlist
   * - ECO goals
     - cells added 766 (max 1,000), removed 254 (400), moved 8 (100), nets rerouted 2,411
       (5,000); 81 cells resized

Three forms of the patch were laid out before this one, in the main build folder. They are
in the ECO notes (Changed cones): the lookup's place for every request that is not a pass
(214 sinks, −171 ps after six rounds), for fatal errors and BUDGET writes only (177 sinks,
−71 ps after six rounds, four registers undecided by the equivalence checker), and the final
form, whose skid data follows the offer (78 sinks, +15.5 ps after two rounds).

The changed cells sit where release 1.3's did, in the tracker's part of the central channel
and near the receive skid, with a few more at the parser and the configuration unit (red:
added, blue: removed):

.. image:: p14_eco_changes.png
   :alt: cells added and removed by the ECO of run p14

``p14_eco_changes.txt`` lists every added, removed and repaired cell with its master, and the
added and removed ones with their place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (p12)
     - release 1.3 ECO (p13)
     - release 1.4 ECO (p14)
   * - cells after synthesis (sign-off count)
     - 76,737
     - 77,154
     - 77,181 (the ECO netlist)
   * - standard cells placed and routed
     - 90,650
     - 91,140
     - 91,162
   * - utilization, routed
     - 58.4%
     - 58.5%
     - 58.5%
   * - setup WNS at SS, func
     - +37.6 ps
     - +29.1 ps
     - +27.4 ps, receive skid to the scheduler's return counter
   * - hold WNS at FF / SS
     - +7.3 / +21.6 ps
     - +7.5 / +21.6 ps
     - +6.5 / +21.6 ps; at FF from the MBIST bus to a grant register file's pins, whose
       cone the ECO copied
   * - SLVT share
     - 8.5%
     - 8.8%
     - 8.7%
   * - power at the virus workload (TT)
     - 70.7 mW
     - 70.8 mW
     - 70.8 mW
   * - worst drop, VDD / VSS
     - 13.6 / 8.1 mV
     - 13.6 / 8.1 mV
     - 13.6 / 8.1 mV (17.1 / 10.1 mV at 1.25 times, ``p14_ir``)
   * - latency / register skew / port registers from the mean, SS
     - 292 / 27.8 / 17.2 ps
     - 292 / 27.8 / 17.3 ps
     - 292 / 27.7 / 17.3 ps
   * - coverage, lines / branches
     - 99.7% / 99.0%
     - 99.7% / 99.0%
     - 99.7% / 99.0% (99.6% / 98.7% by the twelve runs alone)
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - abstract (LEF)
     -
     - the release 1.2 one
     - the release 1.2 one

The mutant draw differs from p13's because the tracker's lines moved. Mutant 0 survives as
before. Mutant 109 of p13's draw, a stuck term of the pass queue's push-through, is caught in
this draw by run ``cut_data``.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the ECO sign-off's
voltage files.

.. image:: p14_ir_vdd.png
   :alt: VDD drop map of run p14

.. image:: p14_ir_vss.png
   :alt: VSS drop map of run p14

Sign-off excerpts
-----------------

ECO layout (``signoff/ntrx_eco.toml``)::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 386 s
  PASS  frozen       7 of 7 items passed, 724 s
          note: placement: frozen.except allows 262 changes
          note: clock_tree: frozen.except allows 2 changes
  PASS  rtl          7 of 7 items passed, 1387 s
          note: not a full proof: 89 of 58621 compare points rest on 20000 random cycles
  PASS  slack        54 of 54 items passed, 2001 s
  PASS  ir           2 of 2 items passed, 2625 s
  PASS  mutants      2 of 2 items passed, 3691 s
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  clocks       15 of 15 items passed, 4902 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntrx-eco: 30 passed; not applicable: antenna, levels, faults, record

Own checks and hand-off of the ECO layout::

  SCAN SHIFT PASS: 16 chains, 2693 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 8.7%, limit 25%
  check utilization: 58.5% of the core, start target 52%, ceiling 70%
  check clocks: all modes and corners passed
  handoff model func SS: setup WNS 27.0 ps, hold WNS 21.7 ps
  handoff model func FF: setup WNS 221.6 ps, hold WNS 6.5 ps

Release 1.2 layout (``signoff/ntrx.toml``), second attempt::

  PASS  slack        54 of 54 items passed, 2925 s
  PASS  mutants      2 of 2 items passed, 7162 s
  PASS  clocks       15 of 15 items passed, 8147 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- The two new registers are plain flops outside the scan chains, so the scan flush does not
  reach them.
- No run tells release 1.3 from release 1.4. The difference rests on the placement model
  (*Melk-NTRX verification*, Release 1.4).
- The ECO's sign-off reads the change against the ECO netlist. The ECO netlist's
  equivalence with the patched RTL is the project's own step, and the sign-off's ``rtl``
  check compares the layout with the patched RTL, some compare points by random cycles.
