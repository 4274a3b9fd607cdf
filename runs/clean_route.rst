Clean route to GDS
==================

Run p5 took the committed design (``WC_ENTRIES`` 4, 75,137 cells after synthesis, RTL of
commit 9b35991) from synthesis to a filled GDS. Global routing ended without overflow, the
router left no violation, and the ECO on extracted wires closed setup and hold at SS and FF.
The working tree's RTL did not elaborate at the time (``ntrx_protocol`` had no port
``slot_rd_r2to``), so the run synthesized a copy of the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - p3 (first trial)
     - p5
     - limit
     - source
   * - global-route overflow
     - 732 tracks
     - 0
     - 0
     - ``global_route.log``
   * - router violations
     - 112 (M4)
     - 0
     - 0
     - ``route_drc.rpt``
   * - hold buffers in the layout
     - about 6,000
     - 1,622
     -
     - instances ``hold*``
   * - setup WNS at SS, end of flow
     - -19.5 ps (global route)
     - +18.2 ps (ECO, extracted)
     - 0
     - ``eco_checks.rpt``
   * - hold WNS at FF, end of flow
     - +9.2 ps (global route)
     - +2.5 ps (ECO, extracted)
     - 0
     - ``eco_checks.rpt``
   * - cells after routing
     - 92,266
     - 87,573
     - 100,000
     - ``final.v``
   * - utilization
     - 57.9%
     - 57.6%
     - 70%
     - stage reports

Payload channel
---------------

The overflow of p3 sat in the 10 um channel between the four payload RAMs, where four pin
edges of 521 pins meet. The RAMs block M1 to M4, so the channel's wires leave it on M5 to M7
or cross the RAMs on M6, the only east-west signal layer over them, and the macro grid
there took a third of the M5 and M6 tracks. Widening the channel to 20 um alone left 431
tracks, and with the macro grid at the core's pitch 347. The overflow then sat in the SQE
pair's 10 um channel, which got 20 um too (180 tracks), and then at the 4.4 um gap between
the stacked payload RAMs, which became 8 um with the group 2 um above the south edge (95
tracks).

The rest were single gcell edges over the 25% reserve, spread over every layer. With the
reserve kept on M2 to M4 for pin access and cut on M5 to M7, which carry no cell pins, 17
tracks were left at 15% and 2 at 10%. A placement density of 0.60 in place of 0.62 cleared
those two:

::

  global route: overflow 0 tracks, setup WNS 13.3 ps

.. image:: p5_congestion_wide_channel.png
   :alt: overflow with 20 um payload and SQE channels, before the payload rows moved apart

The router still calls one spot at the SQE pin edge 122% of what it can fill, and detailed
routing closed there in 46 s. At 180 tracks of overflow (the same floorplan before the last
two steps) detailed routing had closed as well, in 35 s.

Grant register file
-------------------

All 112 violations of p3 lay on the west pin edge of ``u_tracker.g_grant[1]`` (R0), between
the wires onto its M4 pins and its supply bars, which start 0.024 um past the pin ends:

::

  violation type: Lef58SpacingEndOfLine
    srcs: net:_019477_ inst:u_protocol.u_tracker.g_grant\[1\].u_ram.u_macro
    bbox = (223.3200, 148.5680) - (223.3360, 148.6720) on Layer M4

The mirrored register file across the channel routed clean. Both are now mirrored, so the
second one's pins face the east band, and it routed clean as well.

Hold buffers
------------

In an early run of this flow, hold failed at 822 ends after the tree: 715 of them paths
from input ports, the rest register to register (scan shift included). No SRAM input failed
once its clock ran ahead.
The changes, each measured on the same tree by repair alone:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - change
     - hold buffers at repair
     - setup WNS at repair
   * - SRAM clocks hung on the tree after it is built, balanced to the registers
     - 1,965
     - -6.3 ps
   * - the same, SRAMs 40 ps early and the register files 30 ps late
     - 1,562
     - +16.3 ps
   * - hold repair also padding ends that already meet the margin
     - 2,329
     - +10.4 ps
   * - the router's crosstalk buffering left on
     - 1,562
     - +16.3 ps

The crosstalk buffering made no difference here. Each input port still takes about two
buffers: its delay counts from the reference register's early arrival and its capture from
the late one, 30 to 40 ps of derate apart. Global routing added 52 more and the ECO none.

Clock tree
----------

The tree has 927 buffers, 301 to 312 ps of latency at SS and 56 ps between registers by the
timer with derates. The SRAM pins came within 28 ps of their aims.

Moving the 51 buffers of the upper levels out of the west band and the payload staging,
once the tree stood, delayed the registers of the rotate stage by up to 45 ps, and repair
then needed 3,384 hold buffers. The move was dropped, and 226 tree buffers stay in the west
band (22 of the upper levels) and 71 in the payload staging (15).

Sign-off
--------

``signoff run signoff/ntrx.toml`` with the p5 layout (``-D flow=build/hb/flow``) took 97
minutes at 4 cores and ended in SIGNOFF FAIL. Every check of the layout passed:

::

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed

Setup slack is +29.8 ps at SS and hold +0.7 ps at FF (+19.8 ps at SS), in all three modes.
The register clocks spread over 41.6 ps, the port registers lie within 11.6 ps of the mean
(50 ps allowed), and clock-pin slew is 28.4 ps at TT. The four slew faults and 65 unbuffered
ports of p3 are gone.

What failed belongs to the RTL and the bench, which had moved on to the second protocol
version while the netlist was of the first: ``rtl`` (2 outputs and 5,771 registers differ),
``gatesim`` (0 of 22), ``bench``, ``coverage`` and ``mutants`` (``rate_control`` at 4.248
cycles a capsule over 4, stale pending rows), ``goals`` (figures the bench no longer
measures) and ``power`` and ``ir``, whose workload failed on the old netlist, so static IR
drop is still unmeasured. ``structure`` lists 65 constant outputs (``host_awaddr[4:0]``
among them) and 40 unread inputs (``desc_data`` bits) that no ``[[allow]]`` names yet, and
``record`` wants a ``--record`` run.

The clocks check waits on a timing audit of each mode that searches from each of the 1,474
data ports on its own, before and after the path exceptions, in one single-threaded
session. Each audit took 30 to 32 minutes, and the third started only when the first two
had ended, so the check ended 97 minutes into the run. That is within the tool's 60 minutes
a session, and ``patience = 2`` now leaves room for a busier machine.

Rerun from synthesis
--------------------

Commit d9b165d (the second protocol version) landed during the run, and the working tree
then held front-end changes as well. The flow, rerun unattended from synthesis on that RTL
(72,371 cells), stopped at the route stage's gate with 1 track over the reserve on one gcell
edge of the SQE channel. Placement densities of 0.58 and a starting utilization of 51% gave
6 and 14 tracks, so the settings stayed. Routed past the gate in a scratch copy of the
stage, the layout had no violation, setup +35.0 ps at SS and hold +0.7 ps at FF, 84,516 cells
and 2,529 hold buffers. The own checks ran on that layout.

A full sign-off of that layout (``build/hb/signoff/full``) passed slack (setup +43.9 ps,
hold +2.3 ps), clocks, electrical, routing, DRC and LVS, but its ``equiv`` check found 4 of
2,310 macro inputs different from the synthesized netlist: the clocks of both command RAMs
and of the first grant register file. The SRAM clock taps had hung them on tree nets behind
clock gates, which the timing of the flow cannot see, and every gate-level bench run of the
final netlist failed on it. The taps are now taken only from buffers that the clock port
reaches through buffers alone. The clock tree stage rerun on the same placement put no
macro clock pin behind a gate, and p5 had none either (its ``equiv`` passed). The rerun was
not routed again after this fix.

Own checks
----------

On the routed netlist of the rerun, with the ECO's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - result
     - bad input
   * - scan shift
     - 16 chains of 1,092 or 1,093 flops flushed in 2,579 cycles
     - chain 5 cut, chain 3 without its inverter
   * - reset from X
     - 12 of 12 control outputs known after ``por_n``, ``rst_n`` and both
     - ``sq_valid`` holding its own value
   * - SLVT share
     - 6.6%
     - every cell SLVT, no cell at all
   * - utilization
     - 57.6%
     - core cut to 76.8%, truncated DEF
   * - clocks, TT
     - registers 212 to 244 ps, skew 31.9 ps, clock-pin slew 31.0 ps
     - no tree, one leaf buffer made a delay cell

Every own check failed on its bad input with its own reason
(``make own-checks-bad-inputs``):

::

  bad input scan_cut: failed as it should: SCAN SHIFT FAIL: 2 of 16 chains
  bad input reset_lost: failed as it should: reset x: sq_valid unknown in 413 cycles, first in cycle 5 (por_n)
  bad input weak_buffer: failed as it should: ... check clocks func TT: failed, 12 clock pins over 60.0 ps

The clock check first failed on the rerun's own layout, at 68.2 ps on the input of a trunk
buffer. Sign-off holds only the clock pins of registers to 60 ps, so the check now does the
same and reports the tree's inner pins. The scan and reset simulations first failed to
build, because repair had resized the clock gates to 15 kinds that had no model.

.. image:: p5_routed.png
   :alt: routed and filled layout of run p5
