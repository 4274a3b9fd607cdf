Release 1.6
===========

Run p18 is the release run of release 1.6. It takes commit ce2a4dc from a clean clone with an
empty build folder through the flow from synthesis, the sign-off, the own checks and the
hand-off views::

  make signoff SIGNOFF_JOBS=6 THREADS=4 SIGNOFF_FLAGS=--record

Release 1.6 mends the last port fault of release 1.5: write capsules of one connection back to
back came one every nine cycles (8.982 cycles per capsule over 400), against one every four.
An append to a list of two or more now writes the old tail's link itself when the tail is one
of the tracker's four recent writes, and a write of a connection may enter stage A four
cycles after the one ahead (*Protocol part*, Appends). The command write buffer grows from
nine to eleven places for the third entry write. The layout was made again from synthesis on
the outline, pins and power grid frozen at RTL freeze.

The flow took about 6 minutes and met timing at its own reports (setup +8.2 ps, hold +9.1 ps
after its ECO stage). The sign-off ended in SIGNOFF OPEN after 84 minutes: 27 checks passed,
and the goals check failed only on the R2T goal that ``signoff/pending`` lists. The capsule
goal is met (4.000 against at most 4.0). The own checks and hand-off views passed after it.

.. image:: p18_routed.png
   :alt: routed and filled layout of ntrx, run p18

Port case
---------

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - run
     - release 1.4 RTL (d223ef7, ``make bench-earlier``)
     - release 1.5 RTL (c9eb75a)
     - release 1.6
   * - ``write_capsules``
     - fails: 4.912 cycles per capsule over 16 connections
     - fails: 3.774 over 16 connections, 8.982 on one connection
     - pass: 3.762 over 16 connections, 4.000 on one connection

The release 1.5 column was run with the present testbench on a bench built from the RTL of
commit c9eb75a. On that RTL the new runs (*Melk-NTRX verification*, Runs of release 1.6)
pass: ``write_links`` at 6.639 cycles per capsule (4.333 on release 1.6), and
``close_walk_evict``, since every append there takes a link pass and waits for the one
ahead.

Over seeds 1 to 10, ``write_capsules`` gives 3.762 over 16 connections every time, and 3.997
to 4.010 on one connection: it fails at seeds 2, 5 and 6 (4.010, 4.003 and 4.005). The
capsule figure of rate_control is 4.000 to 4.005 (over the goal at seeds 2 and 7). In each
case the budget returns of the 16-connection case, sent 32 to 64 cycles after it, enter stage
A between the first writes on one connection, the pass queue count then raises ``h2c_hold``
for about eight cycles, and the stream stops. The runs stay at seed 1, and this is listed as
open in the README. A bench build with a command write buffer of twelve places did not remove
it (seeds 2, 6, 7 and 10 of ``write_capsules`` over 4.0).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (p17)
     - release 1.6 (p18)
   * - cells after synthesis (sign-off count)
     - 77,568
     - 80,028
   * - standard cells placed and routed
     - 91,147
     - 97,744
   * - starting utilization in the frozen outline
     - 52.7%
     - 53.5%
   * - utilization, routed
     - 58.6%
     - 60.2%
   * - setup WNS at SS, func
     - +26.5 ps
     - +14.3 ps, ``sq_ready`` to the capsule handler's answer queue count
   * - hold WNS at FF / SS
     - +8.2 / +26.2 ps
     - +5.3 / +24.5 ps; at FF from ``desc_data[16]`` into the descriptor skid, and +5.4 ps
       from the tracker's write-stage word into a grant register file's write data
   * - ``bist_en`` to its input register, func, SS
     - +215 ps
     - +238 ps
   * - SLVT share
     - 7.3%
     - 9.4%
   * - power at the virus workload (TT)
     - 70.5 mW
     - 70.6 mW (39.6 mW in the macros)
   * - worst drop, VDD / VSS
     - 13.7 / 8.1 mV
     - 13.6 / 8.1 mV (17.0 / 10.1 mV at 1.25 times, ``p18_ir``)
   * - mean clock arrival at the port registers, SS / TT / FF (sign-off)
     - 325.8 / 250.0 / 208.0 ps
     - 317.4 / 243.8 / 203.3 ps
   * - port registers from their mean, SS (sign-off)
     - 20.9 ps
     - 8.3 ps
   * - register skew, SS (own check)
     - 33.9 ps
     - 33.8 ps
   * - slew at the register clock pins, TT (sign-off)
     - 31.1 ps
     - 30.7 ps
   * - wire length
     - 839,773 um
     - 837,215 um
   * - coverage, lines / branches
     - 99.8% / 99.3% (99.6% / 98.9% by the twelve runs alone)
     - 99.8% / 99.2% (99.6% / 98.9% by the twelve runs alone)
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (30 of 30 and 19 of 20 by the twelve runs alone)
   * - scan
     - 16 chains of 1,156 or 1,157 flops, flushed in 2,707 cycles
     - 16 chains of 1,188 or 1,189 flops (19,018), flushed in 2,771 cycles
   * - ``bench_cycles_per_capsule``
     - 8.982 (worst case, writes on one connection), missed
     - 4.000 (writes on one connection; 3.764 over 16, 3.034 in the mix), met
   * - ``bench_cycles_per_r2t``
     - 4.278 (sustained case), missed
     - 4.262, missed
   * - ``bench_h2c_to_r2t_cycles``
     - 7
     - 7

The setup margin fell by 12 ps; the worst path is still ``sq_ready`` into the capsule
handler's answer queue, as in run p17. The hold margin at FF fell to 5.3 ps at sign-off, while
the flow's own ECO stage saw 9.1 ps; the flow aims to leave about 6 ps for the top's flat
timing (*Integration notes*, Clock), which this release does not keep.

.. image:: p18_congestion.png
   :alt: global-route congestion of run p18

Global routing ends with three tracks over the reserve on single gcell edges, and detailed
routing ends with no violation.

Drop
----

Maps of the worst drop of each 2 um tile, red at the 16.8 mV limit, from the sign-off's
voltage files.

.. image:: p18_ir_vdd.png
   :alt: VDD drop map of run p18

.. image:: p18_ir_vss.png
   :alt: VSS drop map of run p18

Sign-off excerpts
-----------------

::

  PASS  equiv        6 of 6 items passed, 231 s
  PASS  bench        15 of 15 items passed, 1661 s
  PASS  coverage     3 of 3 items passed, 1868 s
  PASS  slack        54 of 54 items passed, 1995 s
  PASS  gatesim      24 of 24 items passed, 2435 s
  PASS  ir           2 of 2 items passed, 2963 s
  PASS  drc          3 of 3 items passed, 3385 s
  PASS  mutants      2 of 2 items passed, 3572 s
  PASS  sdc          29 of 29 items passed, 5023 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_cycles_per_r2t: 4.262 (at most 2) [open: missed: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ntrx (not signed off): 27 passed; open: goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Own checks and hand-off::

  SCAN SHIFT PASS: 16 chains, 2771 cycles
  RESET X PASS: sequence por, 12 outputs known in 413 cycles
  RESET X PASS: sequence rst, 12 outputs known in 829 cycles
  RESET X PASS: sequence both, 12 outputs known in 413 cycles
  check slvt: SLVT share 9.4%, limit 25%
  check utilization: 60.2% of the core, start target 52%, ceiling 70%
  check clocks func SS: registers  19018 pins, arrival min 323.6 max 357.4 mean 338.2 ps,
    skew 33.8 ps (early 273.6 to 305.8 ps)
  handoff corners: func 4228 delay arcs in order SS > TT > FF; clock insertion SS 354.1,
    TT 274.7, FF 230.3 ps
  handoff summary: 23 lines, checksums in SHA256SUMS
