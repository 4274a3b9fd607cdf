Release 1.3
===========

Run p13 is the release run of release 1.3. It takes commit e7a664e from a clean clone with an
empty build folder through the release 1.2 flow, the ECO on its routed database and the
sign-off of both layouts::

  make signoff SIGNOFF_JOBS=6 THREADS=4 ECO_SIGNOFF_FLAGS=--record

Release 1.3 changes one pick in the request skid of the solicit tracker, so that a fatal
error or BUDGET write waits behind at most a few passes (review rows P2 and P4, *Melk-NTRX
specification*, section Request skid). The change is a patch that the ECO applies to a copy
of the RTL, and the ECO brings the changed cones into the routed release 1.2 database
(*Melk-NTRX ECO on release 1.2*).

The release 1.2 flow, rebuilt from nothing, gave the p12 layout again: its ECO steps repeated
build ``eco2`` figure for figure, and the committed frozen table, written from ``eco2``,
equalled the built one. The ECO layout's sign-off ended in SIGNOFF PASS after 89 minutes: 30
checks passed, with ``frozen``, ``equiv`` and the four ECO goals among them, and 4 had nothing
to judge. Its own checks and hand-off views passed after it. The release 1.2 sign-off, run
beside it, was killed by the kernel for lack of memory after 12 minutes: the two sign-offs, a
model check and other runs shared the machine's 47 GB, and the killed process held 12 GB. It was run again alone (``make signoff-release
SIGNOFF_JOBS=6``) on the same layout, and ended in SIGNOFF PASS after 91 minutes: 29 checks
passed, among them ``record``, which found all 20 recorded figures within 2% of run p12's,
and 5 had nothing to judge. Its own checks and hand-off views passed after it.

.. image:: p13_routed.png
   :alt: routed and filled ECO layout of ntrx, run p13

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result in run p13
   * - cone compare against the release layout
     - 74 sinks changed (51 stage B registers, 16 read pins of the grant register files,
       ``skid_valid``, ``skid_read``, ``skid_write``, ``head_misses``, ``h2c_hold`` and the
       two new registers); 72 proved by SAT; 462 net matches checked by SAT, 22 refused
   * - apply
     - 647 cells copied, 65 tap buffers, 2 registers, 246 old gates removed, 1,641 nets
       routed again; setup −634.1 ps, hold +8.6 ps (layout tool)
   * - repair, four rounds
     - setup −195.3, −67.1, +1.1, +15.5 ps; hold +9.1, +9.1, +8.8, +9.1 ps
   * - verify
     - 350 sink pins of the changed cells proved equal to the new netlist by SAT, 21,913
       others agree over 4,096 patterns
   * - ECO netlist against the patched RTL
     - equivalent (equivalence checker, as for the flow's placed netlist)
   * - sign-off ``frozen``
     - 7 of 7: ports, pins, pin order, outline, placement and clock tree kept, 289
       exceptions allowed (246 removed, 43 resized and moved), 2 new clock sinks
   * - sign-off ``equiv``
     - 6 of 6 against the ECO netlist
   * - ECO goals
     - cells added 736 (max 1,000), removed 246 (400), moved 43 (100), nets rerouted 2,768
       (5,000); 227 cells resized

The changed cells sit in the tracker's part of the central channel and, for the tap buffers,
near the registers of the receive skid whose outputs the new cones read (red: added, blue:
removed):

.. image:: p13_eco_changes.png
   :alt: cells added and removed by the ECO of run p13

``p13_eco_changes.txt`` lists every added, removed and repaired cell with its master, and the
added and removed ones with their place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (p12)
     - release 1.3 ECO (p13)
   * - cells after synthesis (sign-off count)
     - 76,737
     - 77,154 (the ECO netlist)
   * - standard cells placed and routed
     - 90,650
     - 91,140
   * - utilization, routed
     - 58.4%
     - 58.5%
   * - setup WNS at SS, func
     - +37.6 ps
     - +29.1 ps, receive skid to ``b_after_w`` of stage B through a copied cone
   * - hold WNS at FF / SS
     - +7.3 / +21.6 ps
     - +7.5 / +21.6 ps
   * - SLVT share
     - 8.5%
     - 8.8%
   * - power at the virus workload (TT)
     - 70.7 mW
     - 70.8 mW
   * - worst drop, VDD / VSS
     - 13.6 / 8.1 mV
     - 13.6 / 8.1 mV
   * - latency / register skew / port registers from the mean, SS
     - 292 / 27.8 / 17.2 ps
     - 292 / 27.8 / 17.3 ps
   * - coverage, lines / branches
     - 99.7% / 99.0%
     - 99.7% / 99.0% (99.6% / 98.8% by the twelve runs alone)
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - abstract (LEF)
     -
     - byte for byte the release 1.2 one

The mutant draw differs from p12's because the tracker's lines moved. Mutant 0 survives as
before, and mutant 109, a stuck term of the pass queue's push-through in
``ntrx_gated_queue``, survives with no better test yet. Neither lies in the changed lines.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the ECO sign-off's
voltage files. They are the release's within a tenth of a millivolt.

.. image:: p13_ir_vdd.png
   :alt: VDD drop map of run p13

.. image:: p13_ir_vss.png
   :alt: VSS drop map of run p13

Sign-off excerpts
-----------------

ECO layout (``signoff/ntrx_eco.toml``)::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 919 s
  PASS  frozen       7 of 7 items passed, 938 s
          note: placement: frozen.except allows 289 changes
          note: clock_tree: frozen.except allows 2 changes
  PASS  rtl          7 of 7 items passed, 1760 s
          note: not a full proof: 91 of 58621 compare points rest on 20000 random cycles
  PASS  slack        54 of 54 items passed, 2097 s
  PASS  ir           2 of 2 items passed, 3084 s
  PASS  mutants      2 of 2 items passed, 4457 s
  PASS  clocks       15 of 15 items passed, 5308 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntrx-eco: 30 passed; not applicable: antenna, levels, faults, record

Own checks and hand-off of the ECO layout::

  SCAN SHIFT PASS: 16 chains, 2693 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 8.8%, limit 25%
  check clocks: all modes and corners passed
  handoff model func SS: setup WNS 28.8 ps, hold WNS 21.7 ps
  handoff model func FF: setup WNS 221.5 ps, hold WNS 7.5 ps

Release 1.2 layout (``signoff/ntrx.toml``), second attempt::

  PASS  slack        54 of 54 items passed, 2153 s
  PASS  mutants      2 of 2 items passed, 4157 s
  PASS  clocks       15 of 15 items passed, 5445 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- The two new registers are plain flops outside the scan chains, so the scan flush does not
  reach them.
- The ECO's sign-off reads the change against the ECO netlist. The ECO netlist's
  equivalence with the patched RTL is the project's own step, with the same checker as the
  flow's placed netlist, and the sign-off's ``rtl`` check compares the layout with the
  patched RTL, 91 compare points by random cycles.
- The sub-make that runs the own checks on the ECO's folder prints make's warnings about
  recipes defined twice for ``build/eco/flow``, since the flow's rules are read for that
  folder too. No flow stage ran there.
