Release 1.7
===========

Run p19 is the release run of release 1.7. It takes commit 063a090 from a clean clone with an
empty build folder through the flow from synthesis, the sign-off, the own checks and the
hand-off views::

  make signoff SIGNOFF_JOBS=6 THREADS=4 SIGNOFF_FLAGS=--record

Release 1.7 mends the write capsule rate for every order of connections. In release 1.6 an
append whose old tail was not among the tracker's four recent writes sent a link pass through
stage A, and the next write of that connection waited for it, so writes in pairs over five
connections came 5.945 cycles apart. Now every append to a list of two or more writes the old
tail's link with a link write of its own, which the command write buffer joins to the entry's
buffered write or fills from the macro, and a write of a connection may enter stage A three
cycles after the request ahead of it (*Protocol part*, Appends). The recent writes, link
passes and the link wait are gone. The capsule goal is now judged over four orders of
connections in ten rounds seeded with 1 to 10, and the starting utilization miss has its row
in ``signoff/pending``. The layout was made again from synthesis on the outline, pins and
power grid frozen at RTL freeze.

The flow took about 6 minutes and met timing at its own reports (setup +21.5 ps, hold +9.1 ps
after its ECO stage). The sign-off ended in SIGNOFF OPEN after 90 minutes: 27 checks passed,
and the goals check failed only on the R2T goal that ``signoff/pending`` lists. The capsule
goal is met (3.759 against at most 4.0). The own checks and hand-off views passed after it.

.. image:: p19_routed.png
   :alt: routed and filled layout of ntrx, run p19

Capsule orders
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``write_capsules`` order, seed 1
     - release 1.4 RTL (d223ef7)
     - release 1.6 RTL (ce2a4dc)
     - release 1.7
   * - over 16 connections
     - 4.912, fails
     - 3.762
     - 3.241
   * - on one connection
     - 12.962, fails
     - 4.000
     - 3.504
   * - in pairs over five connections
     - 8.424
     - 5.945, fails
     - 3.484
   * - drawn over six connections
     - 9.398
     - 4.261, fails
     - 3.722

Both earlier columns are the present testbench on a bench built from that commit's RTL, and
``make bench-earlier`` checks that ``write_capsules`` fails on both. Over seeds 1 to 10 of
``write_capsules`` no order of release 1.7 is above 3.764 (one connection, seed 10). The
sign-off's figure, rate_control's worst of its mix (3.034) and of the four orders in ten
rounds (3.642 to 3.759), is 3.759. The seed dependence of release 1.6, where budget returns
of the 16-connection case raised ``h2c_hold`` among the first writes on one connection and
pushed that case to 4.010, is gone with the rate: a write of one connection no longer needs
every cycle.

A review of the RTL before the release run found one fault with a simulation-only hook that
sends every fourth append to the bank of its tail, as happens when the other free list is
empty. A write three cycles behind a promotion of its connection read its head from the word
before the promotion, and when the new head shared the old one's bank it rewrote the new
head with the old head's entry (``record_stress`` failed under the hook at cycle 8844). The
write now takes its new head on its way into stage D even over the entry it read, and an
assertion checks that a write rewrites only a head entry that it has. With the hook, every
bench run passes again except ``config``, whose close-latency check the hook also breaks on
the release 1.6 RTL. A copy of the command table kept beside the scheduler in that build,
compared with every macro read in the 28 runs of the normal bench under the hook, found no
stale entry.

Layout
------

A first run of the same RTL (p19t, commit dce6ae0) stopped at the route stage's entry: the
global route left 12 gcell edges one track over their adjusted capacity, ten of them within
a few microns of the junction of the channels between the ring macros, where the rings' 512
free-slot map flops and their first-free searches sit. Routability-driven placement left the
placement unchanged. A site of padding on each side of those flops (commit 063a090) brought
the overflow down to 4 tracks on single edges.

.. image:: p19_congestion.png
   :alt: global-route congestion of run p19

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (p18)
     - release 1.7 (p19)
   * - cells after synthesis (sign-off count)
     - 80,028
     - 79,693
   * - standard cells placed and routed
     - 97,744
     - 94,036
   * - starting utilization in the frozen outline
     - 53.5%
     - 53.4%
   * - utilization, routed
     - 60.2%
     - 59.6%
   * - setup WNS at SS, func
     - +14.3 ps
     - +31.7 ps, the aligner's ``field_hot`` to the scheduler's return count
   * - hold WNS at FF / SS
     - +5.3 / +24.5 ps
     - +6.2 / +27.2 ps; at FF on a scan path (``next_conn`` of the verdict unit to the
       scheduler's wait map)
   * - ``bist_en`` to its input register, func, SS
     - +238 ps
     - +233 ps
   * - SLVT share
     - 9.4%
     - 6.0%
   * - power at the virus workload (TT)
     - 70.6 mW
     - 71.3 mW (39.6 mW in the macros)
   * - worst drop, VDD / VSS
     - 13.6 / 8.1 mV
     - 13.6 / 8.1 mV (17.0 / 10.1 mV at 1.25 times, ``p19_ir``)
   * - mean clock arrival at the port registers, SS / TT / FF (sign-off)
     - 317.4 / 243.8 / 203.3 ps
     - 318.9 / 243.4 / 201.5 ps
   * - port registers from their mean, SS (sign-off)
     - 8.3 ps
     - 23.0 ps
   * - register skew, SS (own check)
     - 33.8 ps
     - 34.5 ps
   * - slew at the register clock pins, TT (sign-off)
     - 30.7 ps
     - 38.3 ps
   * - wire length
     - 837,215 um
     - 878,945 um
   * - coverage, lines / branches
     - 99.8% / 99.2% (99.6% / 98.9% by the twelve runs alone)
     - 99.8% / 99.2% (99.6% / 98.9% by the twelve runs alone)
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (the survivor is mutant 102, *Melk-NTRX verification*)
   * - scan
     - 16 chains of 1,188 or 1,189 flops (19,018), flushed in 2,771 cycles
     - 16 chains of 1,179 or 1,180 flops (18,878), flushed in 2,753 cycles
   * - ``bench_cycles_per_capsule``
     - 4.000 over three cases at seed 1, met
     - 3.759 over the mix and four orders in ten rounds, met
   * - ``bench_cycles_per_r2t``
     - 4.262, missed
     - 4.256, missed
   * - ``bench_h2c_to_r2t_cycles``
     - 7
     - 7

Setup gained 17 ps, and the worst path moved from ``sq_ready`` to the aligner. Hold at FF is
6.2 ps at sign-off, just over the 6 ps the flow aims to leave for the top's flat timing. The
port registers lie within 23 ps of their mean against 8.3 ps in run p18, inside the 50 ps that
sign-off allows. The wire length grew by 5%. Detailed routing ended with no violation.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files.

.. image:: p19_ir_vdd.png
   :alt: VDD drop map of run p19

.. image:: p19_ir_vss.png
   :alt: VSS drop map of run p19

Sign-off excerpts
-----------------

::

  PASS  equiv        6 of 6 items passed, 154 s
  PASS  coverage     3 of 3 items passed, 2194 s
  PASS  bench        15 of 15 items passed, 2288 s
  PASS  slack        54 of 54 items passed, 2370 s
  PASS  gatesim      24 of 24 items passed, 2865 s
  PASS  ir           2 of 2 items passed, 3134 s
  PASS  drc          3 of 3 items passed, 3749 s
  PASS  mutants      2 of 2 items passed, 4009 s
          note: survivor 102 (control): rtl/ntrx_solicit_tracker.sv:431:
          '!(sreq_type == REQ_WRITE & skid_holds_write)' stuck at 1 ...
  PASS  sdc          29 of 29 items passed, 5396 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_cycles_per_r2t: 4.256 (at most 2) [open: missed: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 27 passed; open: goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Own checks and hand-off::

  SCAN SHIFT PASS: 16 chains, 2753 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 6.0%, limit 25%
  check utilization: 59.6% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  18878 pins, arrival min 328.1 max 362.5 mean 340.6 ps,
    skew 34.5 ps (early 282.4 to 315.3 ps)
  handoff corners: func 4228 delay arcs in order SS > TT > FF; clock insertion SS 338.9,
    TT 260.7, FF 216.8 ps
  handoff summary: 23 lines, checksums in SHA256SUMS

The floorplan check of the placed design (a separate clone of commit 2dd3a64, four threads)
printed the starting utilization of 53.4% as a listed miss and passed, and with
``FLOORPLAN_PENDING=/dev/null`` it failed: ``listed miss start_utilization has no row
floorplan_start_utilization in /dev/null``.

Sign-off again with run same_bank (p20)
---------------------------------------

Run p20 takes commit fca2e0b from a clean clone, with the same RTL, constraints and layout
scripts as p19 and run ``same_bank`` added to the sign-off's extra bench (*Melk-NTRX
verification*, Writes on one bank). ``make signoff SIGNOFF_JOBS=6 THREADS=4
SIGNOFF_FLAGS=--record`` rebuilt the layout from synthesis, and every figure of the layout,
the goals, coverage and mutants came out as in p19; ``runs/signoff.csv`` was written again
without a change.

::

  PASS  bench        15 of 15 items passed, 1406 s
  PASS  coverage     3 of 3 items passed, 1973 s
  PASS  ir           2 of 2 items passed, 3126 s
  PASS  mutants      2 of 2 items passed, 3769 s
          note: survivor 102 (control): rtl/ntrx_solicit_tracker.sv:431:
          '!(sreq_type == REQ_WRITE & skid_holds_write)' stuck at 1 ...
  PASS  sdc          29 of 29 items passed, 4987 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_cycles_per_r2t: 4.256 (at most 2) [open: missed: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 26 passed; open: goals; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

The clone of p20 had no locked limits beside it, so its lock check was not applicable; ``make
check-lock`` in the main checkout, whose signoff files are those of fca2e0b, passed it (2 of
2 items).
Coverage stays at 99.8% of lines and 99.2% of branches with the extra runs, and mutants at 30
of 30 and 19 of 20. The own checks gave the figures of p19 (scan flushed in 2,753 cycles,
reset-X, SLVT 6.0%, utilization 59.6%, register skew 34.5 ps at SS), and the hand-off views
passed as in p19 (4,228 delay arcs of each mode in order SS > TT > FF, clock insertion 338.9,
260.7 and 216.8 ps).
