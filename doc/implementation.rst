Melk-NTRX implementation
========================

``ntrx`` is hardened flat in ASAP7 at 1.0 GHz, with its twelve SRAM macros placed by script
around the data flow: beats enter on the west edge, payload leaves on the east edge, headers
turn north to the controller ports and host buffers are posted from the south. The plan
behind the layout is in *Melk-NTRX specification*, sections Floorplan and Power grid and IR
drop.

The flow runs by make (``flow/flow.mk``). The tools that run each step are listed in
``tools/README.rst``.

Floorplan
---------

We size the core from the synthesized cell area and the macros' LEF footprints, at the
starting utilization of 52%, as a 3:2 rectangle on whole rows (0.27 um) and sites
(0.054 um). The die adds a margin of 2.16 um (eight rows) on every side. The outline is
recomputed at every synthesis until RTL freeze, when its size is written into the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - from
   * - macro footprints
     - 14,112 um²
     - six 33.25 x 46.8, two 16.72 x 42, two 16.72 x 84, two 8.36 x 33.6
   * - synthesized cells
     - 10,870 um²
     - synthesis of the full RTL, ``WC_ENTRIES`` 4 (72,371 cells)
   * - core area
     - 48,042 um²
     - (10,870 + 14,112) / 0.52
   * - core
     - 268.542 x 179.010 um
     - 663 rows of 4,973 sites, 48,072 um² after rounding up
   * - die
     - 272.862 x 183.330 um
     - core and margins

The plan's coordinates are given on a core of 247 x 165 um. The west edge of each macro
group scales with the core width, and the macros of a group keep their spacing, so the
channels stay as drawn. South groups keep their offset from the south edge and north groups
from the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - group
     - macros
     - plan x (um)
     - arrangement
   * - payload staging
     - four fakeram7_64x256
     - 64 to 151
     - 2 x 2 from 2 um above the south edge, rows 8 um apart, 20 um pin channel
   * - SQE staging
     - two fakeram7_64x256
     - 64 to 151
     - 2 um below the north edge, 20 um pin channel
   * - command and grant
     - two fakeram_256x64, two fakeregfile_128x64
     - 147 to 216
     - 2 um below the north edge; command pair with a 10 um channel (43.4 um wide), grant
       pair 8 um apart (24.7 um wide), 1 um between the pairs
   * - descriptor rings
     - two fakeram_256x128
     - 160 to 204
     - 2 um above the south edge, 10 um pin channel

The SRAM pins all lie on one long edge (M4). In every pair but the grant register files the
west macro is mirrored (MY) and the east one is not, so both pin edges face the channel,
where the bank logic sits. Both grant register files are mirrored, and the second one's
pins face the east band (see *Register file pin edge* below).
Macros take only R0, MY, MX and R180, are snapped to the site and row grid, and are fixed.
The west band (x 0 to 62 um on the plan) stays free of macros for the skid, aligner, CRC
trees and parser, and the east band takes the placement unit and the AXI master.

A 2 um halo around every macro is cut out of the rows. In a 20 um channel that leaves 16 um
of rows, and in a 10 um channel 6 um, which the tap cell step fills with its own taps, so no
row beside a macro is without one.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - ports
     - edge
     - layers
     - span on the plan's core
   * - ``rx_*``
     - west
     - M4, M6
     - whole edge
   * - ``host_*``
     - east
     - M4, M6
     - whole edge
   * - ``sq_*``
     - north
     - M5, M7
     - x 0 to 180
   * - ``cpl_*``, ``r2t_*``
     - north
     - M5, M7
     - x 180 to 247, above the command and grant RAMs
   * - ``desc_*``
     - south
     - M5, M7
     - x 140 to 230, below the rings
   * - ``por_n``, ``rst_n``, ``scan_*``, ``bist_*``
     - south
     - M5, M7
     - x 20 to 115
   * - ``clk``
     - south
     - M5
     - middle of the edge

The north edge carries 729 pins, 0.37 um apart on average over two layers. Signals route on
M2 to M7 (clocks on M4 to M7); M8 and M9 carry supply only.

Power grid and bumps
--------------------

The grid is built in one pass (``flow/pdn.tcl``):

- M1 and M2 rails along the rows.
- M5 straps 0.12 um wide at a 2.16 um pitch and M6 straps 0.288 um wide at 4.32 um, for the
  cells. Over every macro a macro grid of its own puts M5 and M6 straps at the same pitch
  on its M4 supply bars. M6 is the only signal layer that crosses a macro from east to west,
  so the grid over the macros is no denser than elsewhere.
- M7 straps 0.544 um wide at a 10.8 um pitch. Over the grant register files and 15 um
  either side a second set sits a quarter pitch from the first. The two register files
  draw 5.5 mW each under the virus, twice any other macro, on 281 um² each.
- A power-only mesh of 2 um straps (the widest that M8 allows) on M8 (horizontal) and M9
  (vertical), VDD and VSS alternating every 5 um. The M9 straps are the block's supply pins.

Until run p8 the script also doubled the M7 straps over the west band and the payload
staging, but it put the second set half a pitch away, on the other rail's straps, and the
grid builder dropped them without a message. No layout before p8 had them. The west band
and the payload staging stay within 9 mV without them (run p7), so they were not put back.

V6 and V8 cuts get a wider pitch than the default (0.34 by 0.08 um, and 0.114 um), because
the default arrays break the spacing rules of the kit's deck.

The bumps form one 50 um array over the block, centred on the die with a half-pitch offset,
VDD and VSS alternating as on a checkerboard. On the current die that is 6 by 4 bumps, 12 a
rail (the plan's 247 x 165 um core had 16). The M9 straps sit 2.5 um either side of every
bump's centre, so each 16 um pad spans two straps of each rail. The sign-off sources are
three points on each strap of the bump's own rail under its pad, written from the grid by
``flow/bump_sources.tcl`` (``make bump-sources``) into ``signoff/ntrx.toml``.

At 1.25 times the planned power (116 mW) each rail carries 166 mA, about 14 mA a bump, and
no cell lies more than 50 um from a bump of either rail.

Clocking
--------

The block has one clock port and one tree. The DPU's clock controller muxes the tester's
clock ahead of ``clk``, so shift timing uses the same tree at 5 ns. Clock gates are ICG
cells instantiated in the RTL (``ntrx_clock_gate``) with their test enable on ``scan_en``.

Each SRAM clock pin (25 fF, about fifty flops' worth) gets a BUFx8 of its own, placed just
outside the halo in front of the pin before placement and fixed there
(``flow/sram_clock_buffers.tcl``): ten single-port clock pins and the read and write clocks
of the two register files. These buffers are taken off the clock net while the tree is built
and hung on it afterwards (see *Clock tree*).

Scan
----

Full scan uses 16 chains. Synthesis maps flops to DFFHQN only (DFFHQx4, DFFLQx4 and
DFFASRHQNx1 have no scan twin and are barred). After the floorplan every DFFHQN is swapped
for the SDFH of the same drive and threshold (``flow/scan_swap.tcl``). Both have QN only, so
the function is unchanged while ``scan_en`` is low. After the first global placement the
flops are stitched by location (``flow/scan_stitch.tcl``):

- The flops are cut into 16 vertical stripes of equal count, one chain each, west to east.
- A chain runs north through the west half of its stripe and back south through the east
  half, so that both ends lie near the scan pins on the south edge.
- SDFH inverts its scan input at QN, so a flop holds the complement of the one before it. A
  chain of odd length ends in an inverter, and every chain then passes ``scan_in[i]`` to
  ``scan_out[i]`` unchanged after as many cycles as it has flops.

With 18,438 flops the chains hold 1,152 or 1,153 flops each. The order of every chain is
written to ``build/flow/scan_chains.txt`` for the scan shift simulation. ``scan_en`` gets a
buffer tree from design repair, because the flow times it at the functional period.

Constraints
-----------

``flow/ntrx.sdc`` serves every mode, chosen by ``NTRX_MODE``. Times are in ps and loads in
fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 52

   * - mode
     - clock on ``clk``
     - period
     - case analysis
   * - ``func``
     - ``core_clk``
     - 1,000 ps
     - ``scan_en`` 0
   * - ``shift``
     - ``scan_clk``
     - 5,000 ps
     - ``scan_en`` 1, ``bist_en`` 0
   * - ``bist``
     - ``core_clk``
     - 1,000 ps
     - ``scan_en`` 0, ``bist_en`` 1
   * - ``flow``
     - ``core_clk``
     - 1,000 ps
     - none

Synthesis and placement run in ``flow``, which leaves both test controls free so that the
scan enable tree and the shift paths are repaired at the functional period along with
everything else. Sign-off reads the first three.

Every mode has 30 ps of setup and 8 ps of hold uncertainty, 5% derates early and late on
every cell and net, and 10% on the SRAM views, which exist at the typical corner only. Every
input is driven by a BUFx4 and every output carries 10 fF. Port delays count from the mean
clock arrival at the registers, through the sign-off helper ``at_mean_arrival``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input (ps)
     - output (ps)
     - min (ps)
   * - ``rx_*`` (``rx_tready`` the only output)
     - 350
     - 300
     - 0
   * - ``host_*``
     - 450
     - 450
     - 0
   * - ``sq_*``, ``cpl_*``, ``r2t_*``
     - 500
     - 500
     - 0
   * - ``desc_*``
     - 400
     - 400
     - 0
   * - resets, scan and BIST
     - 500
     - 500
     - 0
   * - every port in ``shift``
     - 2,500
     - 2,500
     - 0

The SDC has no false paths, multicycle paths or clock groups. Its only exceptions are the
case analyses of the table above, each with its reason in the file:

- ``scan_en`` 0 in ``func`` and ``bist``: the scan muxes and the clock gates' test enables
  pass functional data only.
- ``scan_en`` 1 in ``shift``: every flop takes its scan input.
- ``bist_en`` 0 in ``shift``: BIST is off while the chains shift. In ``func`` it is free, so
  its path into the reset unit's input register is timed against its 500 ps budget.
- ``bist_en`` 1 in ``bist``: the input stays high for the whole test.

In ``shift`` the test enable of every ICG is held high, and OpenSTA then passes no clock
edge through the gate. The flow's own report leaves the unconstrained-endpoint check out
in that mode; sign-off times those registers.

Sizes and margins
-----------------

- Utilization: 51.9% at the floorplan, 56.4% after scan swap, the SRAM clock buffers and
  placement repair. Global placement aims at a density of 0.58 (0.60 until run p6, whose netlist has 3%
  more cells), which leaves the last
  crowded spots at global routing room enough. The tree and hold repair still have to fit,
  so we keep placed utilization under 70%.
- Halo and channels: a 2 um halo keeps cells off the pin edge's routing access. A 20 um
  channel then leaves 16 um (296 sites of every row along the macros) for the bank logic of
  a pair, and a 10 um channel 6 um (111 sites).
- Taps: tap cells every 25 um, inside the kit's 30 um reach from any cell.
- Scan: 18,438 flops in 16 chains of at most 1,153, so a full load takes 1,153 shift
  cycles, 5.8 us at 5 ns.
- SLVT: at most 25% of cells; 2.1% after synthesis and 8.5% after placement repair.

Checks
------

``make ci-flow`` runs synthesis, floorplan, scan swap, power grid and placement, then:

- ``check-placed``: legal placement, every macro fixed, inside the core, on the grid, of an
  allowed orientation and free of overlaps, and every supply pin on its net with both grids
  connected.
- ``timing``: worst slack, total negative slack and the worst 20 paths with the unit of
  their start and end points, for each mode. A query in the constraints that finds nothing
  stops the run, and so does an endpoint without constraint in ``func``, ``bist`` or
  ``flow``.
- ``check-floorplan`` (``scripts/check_floorplan.tcl``): starting and placed utilization,
  core aspect, halos free of cells, a channel in front of every pin edge, pin edges and
  layers, macro orientation, 16 chains traced from ``scan_in`` to ``scan_out`` with lengths
  within one flop and every scan flop on exactly one chain, and signal and clock layers no
  higher than M7 with M8 and M9 carrying supply only.
- ``early``: the sign-off command's early run on the placed DEF, which must end in SIGNOFF
  PARTIAL.
- ``equiv-place``: the placed netlist proved equal to the RTL with ``scan_en`` at 0 and the
  scan outputs removed from both.

``make signoff`` builds the layout to the GDS where it is out of date, runs the sign-off
command on it with all checks in all three modes, and then our own checks on the routed
netlist (``final.v``) and database with the extracted parasitics of the ECO: scan shift,
reset from X, SLVT share, utilization, and clock insertion delay, skew and slew at every
mode and corner. Clock slew is held to 60 ps at the typical corner at the clock pins of
registers and macros, as sign-off does, and only reported inside the tree, where the root
and a few trunk inputs run to 68 ps. The simulations give every size and threshold of clock
gate that repair chose a copy of the clock gate's model. The sign-off sources sit under the
bumps of the die that was built
(``bump_sources.toml`` in the build folder). The target fails if either part fails.
``make own-checks-bad-inputs CHECK_STAGE=final`` shows each own check failing on an input
made bad on purpose.

Results
-------

Latest run on the full RTL, ``WC_ENTRIES`` 8, at the slow corner after global placement and
design repair, with parasitics estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - target
   * - cells after synthesis
     - 75,171
     - about 50,000 (ceiling 100,000)
   * - cell area after synthesis
     - 11,371 um²
     - about 7,000 um²
   * - cells after placement
     - 82,371
     -
   * - SLVT share after placement
     - 8.5%
     - at most 25%
   * - core
     - 271.4 x 180.9 um
     - 3:2 at 52%
   * - worst slack, ``func`` and ``bist``
     - -24.0 ps (TNS -96 ps)
     - -50 ps or better
   * - worst slack, ``shift``
     - 1,976 ps
     - -50 ps or better

The worst paths started at ``por_n`` and ``rst_n``, which reached ``ports_open`` through gates
and from there the handshake logic of the scheduler, the rings and the placement tracker,
within the 500 ps that the port budget leaves. Next come the grant-word pipeline of the
solicitation tracker into the grant RAMs' read enable and the aligner's hold logic. The RTL
still holds a
combinational loop between the aligner's ``hdr_free`` and the parser's ``hdr_ready``. The
early sign-off run fails on it (the timer cuts the loop at an arc that no
``set_disable_timing`` names), and the equivalence check stops at it with no answer. With
the loop cut in a scratch copy of the aligner, the same flow proved the placed netlist equal
to its RTL in 64 s.

Not run yet: clock tree, routing, extraction and hold at the fast corner. Via spacing in the
power grid was checked against the deck's numbers by reading the via arrays, not by a DRC
run.

Clock tree
----------

The tree is built from the single ``clk`` pin in the middle of the south edge
(``flow/cts.tcl``). Its sinks are the scan flops and the clock gates of the RTL, which are
balanced against the free branches. The fourteen SRAM clock buffers are taken off the clock
net first, because the tree builder would otherwise gather them on a macro tree of their own.

Once the tree stands, each SRAM clock buffer is hung on the tree net within 80 um whose
arrival brings its macro pin closest to an aim (``flow/sram_clock_taps.tcl``). The aim is
the registers' mean arrival at SS less a lead:

- 40 ps for the SRAMs. Their inputs need 50 ps of hold at every corner, and with the clock
  balanced to the registers every input took one or two hold buffers. With the lead almost
  none does. Their inputs come straight from registers, so the 40 ps of setup are spare.
- 30 ps behind the mean for the grant register files. Their read enable ends the longest path
  of the grant loop, and their read data goes straight into registers.

Only buffers that the clock port reaches through buffers alone are taps, because a net
behind a clock gate would gate the macro's clock too. The choice is made in three rounds, each with the buffer delay that the round before
showed, because that delay depends on the slew at the tap. The nets hold the aim to within
about 35 ps, always on the late side. Each choice is printed in the stage's log.

- Clock wires are estimated on M5 (19 ohm/um) in place of the platform's average clock wire
  (51 ohm/um), which would overstate insertion delay by more than a third.
- Buffers: BUFx4 to BUFx16f in LVT, with BUFx16f at the root. Only the root level gets a
  non-default rule.
- Skew: sign-off wants every register on a port path within 50 ps of the mean arrival (5%
  of the period). We give the tree builder 25 ps for its own skew.
- Slew: the limit at a clock pin is 60 ps at the typical corner. We aim at 45 ps at SS, which
  is slower than typical, so the margin holds at every corner.

Once the tree stands, the SDC is read again with ``::clock_tree_built`` set. The port
budgets then count from the registers' mean arrival through a reference pin, as in
*Melk-NTRX specification*, section Clocks.

Tree buffers and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The tree's buffers stay where the tree builder puts them. They draw about 6.2 mW under the
power virus, but only 1.1 mW of the 11.5 mW in the hottest tenth of the core (10 um tiles,
run p9), and 0.2 mW beside the grant register files, whose two macros draw 11 mW. Moving
them can therefore change the drop by a few percent at most, and not at its worst point.

We tried it in the tree stage itself, so that repair would see the final tree: hard placement
blockages over the eight hottest stretches of standard cells (1,992 um², every 10 um tile over
250 uW), set before ``clock_tree_synthesis`` and removed after it. The tree kept its depth
(1,504 buffers, 18.9 ps of skew at the tree step), and hold buffers and port-register skew
stayed close, but the drop did not fall. Setup after routing lost 9.6 ps in the flow's own
timing. The table gives run p9 against the same placement with keep-outs, both from the
sign-off's power and IR checks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - worst drop (mV)
     - p9
     - keep-outs
     - change
   * - VDD, west band
     - 5.71
     - 5.47
     - -0.24
   * - VDD, payload staging
     - 6.08
     - 5.78
     - -0.30
   * - VDD, grant register files (block worst)
     - 13.44
     - 13.45
     - +0.01
   * - VSS, west band
     - 6.14
     - 6.55
     - +0.41
   * - VSS, payload staging
     - 4.90
     - 4.91
     - +0.01
   * - VSS, grant register files (block worst)
     - 8.09
     - 8.09
     - 0

VSS in the west band rose, at a hold buffer, by more than VDD fell, so the changes are no
larger than what repair's own cells move from run to run. The tree's power rose from 6.18 to
6.66 mW, because the leaves pushed out of the keep-outs drive longer wires. Blockages over
the grant register files changed the whole tree instead (961 buffers, leaves of up to 64
registers). The drop there is cut by the grid, as in *Melk-NTRX specification*, section
Power grid and IR drop.

``clock_report`` ends with one line of register figures at SS with derates: the registers'
mean, first and last late arrival, the port registers' worst distance from that mean and the
largest clock-pin slew. The port registers are those that a port reaches, or that drive a
port, through at most four gates.

Timing repair
-------------

Repair runs with the SS and FF libraries loaded together (``flow/corners.tcl``), so setup is
repaired at SS and hold at FF in one session, and every SRAM input is checked for hold at
both. It runs in mode ``flow``, where ``scan_en`` is free and the shift paths from one scan
flop to the next are repaired for hold at the functional period.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - stage
     - repair
     - hold margin
   * - after the tree
     - port buffers, design rules, setup, hold
     - 9 ps
   * - global route
     - setup, hold, incremental global route
     - 9 ps
   * - ECO on the routed design
     - sizing and buffering only
     - 9 ps

Hold repair pads only the ends that miss the margin. The margin is what the block keeps at
sign-off plus the gap between the two extractions. The sign-off extracts the wires again and
reads hold up to 3 ps worse than the flow does: in run p7 the flow gave a scan input +0.1 ps
at FF and the sign-off -2.6 ps, and in run p10 the ECO left +5.1 ps and the sign-off read
+3.3 ps. Read flat into a top, a block's hold inside has been seen 4 to 6 ps worse than
alone, because the top's clock reaches ``clk`` with its own slew and pessimism. So the block
keeps 6 ps at sign-off, and the flow repairs to 9 ps from run p11 on (5 ps up to p10). In
p10's routed layout 299 ends were under 8 ps and 1,011 under 10 ps at FF. Run p11, the first
with 9 ps, added about 1,100 hold buffers and read +7.9 ps at sign-off, with setup at
+41.0 ps. The router's repair would also buffer resets, SRAM inputs and wires over macros against
crosstalk, which no limit of this block asks for, so that is turned off in the tool's own
settings (``tools/``), together with the padding of ends that already meet the margin.

Every input port still needs about two hold buffers. Its delay counts from the early arrival
at the reference register, derated by 5%, and the capturing register sees the late arrival,
so 30 to 40 ps of derate stand between them with no common path to credit.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply only. Global
routing (``flow/global_route.tcl``) keeps back 25% of the tracks on M2 to M4, the
platform's own value, for pin access, and 5% on M5 to M7, which carry no cell pins. A
route with overflow is still saved, together with its congestion report, so that
the map can be read. Detailed routing (``flow/route.tcl``) then starts only when two
conditions hold:

- no gcell edge is over its adjusted capacity by more than one track, and at most ten
  tracks are over in all, which the reserve absorbs;
- setup at SS is within 50 ps of the clock, which a small ECO can still recover.

The first condition allowed no overflow at all until run p6. There the netlist of commit
859f419 left one edge over by one track at every setting tried (M5 at 0.10, then M6 over a
macro at 0.05), while the router reported free tracks on every such edge. Detailed routing
then closed with no violation in 54 s.

The technology LEF of ASAP7 has no antenna rules, so antenna checking finds nothing. The
check stays in the flow, and a violation would be repaired with metal bridges, because the
library has no diode cell. The routed database and DEF are written before extraction, which
would drop the router's patches. The stage then fails if the router left any violation, so
the database can be inspected but nothing later runs on it. Timing after routing is read from extracted parasitics,
one SPEF for both corners.

ECO
---

The ECO stage runs on the routed database and ends in ``eco.odb`` (``flow/eco.tcl``). It
reads the routed SPEF and repairs whatever setup, slew or capacitance violations are left,
and hold ends under the 5 ps margin:

1. It records every cell's master and place, and every net's pins.
2. It opens an incremental global route, repairs by sizing and buffering, and legalizes
   with every unchanged cell locked, so that only new and resized cells move.
3. It destroys the wires of each net whose pins changed or whose cells moved, closes the
   incremental global route and routes the changes in detail.

With nothing to repair, the routed database passes through unchanged. A route of the changes
that leaves any violation stops the stage, as in the route stage.

Fill and GDS
------------

Fill (``flow/finish.tcl``) puts plain FILLER cells of all three thresholds into every gap,
since a gap takes the implant of its neighbours. Decap cells are not used, because after
routing they can break spacing to the wires. The taps stay as placed, and the stage fails if
any site of any row is left empty. The final netlist is written without taps and fillers.

The GDS is merged by KLayout (``flow/gds.py``) with the platform's layer map. The LEFs are
given by full path, because those named in the platform's technology file are relative to
the DEF. Every standard cell is replaced by its drawn layout and stays an instance under
the top cell. The SRAM macros have no drawn layout and are left as empty cells, which
sign-off takes as black boxes.

``make pictures`` draws the routed layout (``routed.png``) and a map of the global route's
overflow over the macros (``congestion.png``, from the router's report).

Backend stages
--------------

Each stage saves a database and a DEF, and make restarts from the first stage whose inputs
changed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - script
     - writes
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts.odb``, ``cts.def``, tree reports
   * - ``repair``
     - ``flow/repair.tcl``
     - ``repaired.odb``, ``repaired.def``
   * - ``global-route``
     - ``flow/global_route.tcl``
     - ``global_route.odb``, ``.def``, ``.guide``, ``congestion.rpt``
   * - ``route``
     - ``flow/route.tcl``
     - ``routed.odb``, ``routed.def``, ``routed.spef``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``eco.odb``, ``eco.def``, ``eco.spef``
   * - ``finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``
   * - ``gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``pictures``
     - ``flow/picture_routed.tcl``, ``flow/congestion_map.py``
     - ``routed.png``, ``congestion.png``

Every timing stage prints one line with setup WNS and TNS, hold WNS and TNS, the cell count
and the utilization, and writes the worst checks at each corner to ``STAGE_checks.rpt``.

Backend results
---------------

Run p5 took the committed RTL with ``WC_ENTRIES`` 4 (75,137 cells after synthesis) from
synthesis to the GDS in 9.5 minutes at 8 threads, 4 of them in the GDS merge. Setup is read
at SS and hold at FF, on estimated wires up to global routing and on extracted ones after.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - time (s)
   * - placement
     -
     -
     -
     - 83,230
     -
     - 49
   * - clock tree
     - -58.0
     - -735
     - -57.8
     - 84,157
     - 56.9%
     - 16
   * - repair
     - 16.3
     - 0
     - 3.8
     - 87,955
     - 57.7%
     - 40
   * - global route, repaired
     - 13.3
     - 0
     - 2.4
     - 87,573
     - 57.6%
     - 49
   * - detailed route
     - 18.2
     - 0
     - -0.1
     - 87,573
     - 57.6%
     - 46
   * - ECO
     - 18.2
     - 0
     - 2.5
     - 87,573
     - 57.6%
     - 34

Global routing ended without overflow and the router left no violation, so the gates of
the route stage held. The ECO resized one cell for the last hold miss and routed two nets
again. Fill left no site empty (7,018 taps), and the GDS holds 273 library cells as
instances and the four SRAM masters as empty cells. The layout holds 1,622 hold buffers, a
quarter of those of the first trial, and 10.4% of its cells are SLVT.

Sign-off on that layout passed every check of the layout and its timing: slack in all
three modes (setup +29.8 ps at SS, hold +0.7 ps at FF), electrical, clocks (port registers
within 11.6 ps of the mean, clock-pin slew 28.4 ps at TT), routing, DRC and LVS. Power and
static IR drop were not measured, because the bench of the time no longer matched the
netlist.

The same flow, rerun unattended from synthesis on the second protocol version (commit
d9b165d with the front-end changes of the working tree, 72,371 cells), stopped at the route
stage's gate: global routing left 1 track over the reserve on one gcell edge of the SQE
channel. Such single tracks come and go with small changes (6 tracks at a placement density
of 0.58, 14 at a starting utilization of 51%), and detailed routing has closed every one of
these routes so far. Routed past the gate, that layout had no violation, setup +35.0 ps at SS
and hold +0.7 ps at FF on extracted wires, 84,516 cells and 2,529 hold buffers. Its
sign-off found four macro clock pins hung behind clock gates by the SRAM clock taps, which
now take only ungated tree nets.

Register file pin edge
~~~~~~~~~~~~~~~~~~~~~~

All 112 violations of the first trial lay between the wires onto the M4 pins of the
unmirrored grant register file and its supply bars, which start 0.024 um past the pin ends
(end-of-line spacing and shorts, ``route_drc.rpt``). The mirrored one across the channel
routed clean. Both are now mirrored, and the second one's pins face the east band, where it
routed clean too.

First trial
~~~~~~~~~~~

The first run past placement used the full RTL of the working tree with ``WC_ENTRIES`` 8,
at 6 threads. From synthesis through global routing the flow takes about 4.5 minutes:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - time (s)
   * - clock tree
     - -116.7
     - -23,562
     - -70.3
     - 87,344
     - 56.8%
     - 15
   * - repair
     - -11.7
     - -50
     - 10.0
     - 90,007
     - 57.5%
     - 78
   * - global route, before repair
     - -98.7
     - -550
     - -9.8
     - 90,007
     - 57.5%
     -
   * - global route, repaired
     - -19.5
     - -31
     - 9.2
     - 92,266
     - 57.9%
     - 68

Setup is read at SS and hold at the worse of SS and FF, both on estimated wires. The tree
has 1,049 buffers in 8 levels and an insertion delay of 342 to 361 ps at SS (skew 19 ps by
the tree builder's own model). With the 5% derates the timer spreads the register arrivals
over 73 ps at SS and 49 ps at FF. The SRAM clock pins arrive within the registers' range at
both corners. Repair added about 6,000 hold buffers, most of them on scan shift paths and
SRAM inputs.

Macro pins off the routing grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route stopped at pin access: none of the 4,358 macro pins had an access
point. Every SRAM pin lies on M4 with its centre 0.012 um plus a multiple of 0.048 um above
the macro's origin, and the M4 tracks run at the same offset and pitch from the die origin.
The floorplan snaps the macros to the 0.27 um rows, which leaves every pin off its track
(6.21 um is 129.375 pitches). Snapping the macro origins to multiples of 0.048 um in y, in a
run-time copy of the floorplan script, gave every pin an access point. Nothing else in the
plan moves by more than 0.03 um. This change belongs in the floorplan.

Congestion at the payload staging channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing leaves 732 tracks of overflow on 717 gcell edges. Every one of them is over
the 25% reserve only, and no edge is short of real tracks. The map puts nearly all of it in
the 10 um channel between the four payload staging RAMs and at its north mouth. The
router rated the tightest spot there (102.6, 73.0 to 104.9, 75.2 um) at 111% of what
detailed routing can fill.

Four pin edges of 521 pins each face that channel, and the RAMs block M1 to M4 over
their whole area, so the channel's wires leave vertically on M3, M5 and M7 or cross the
macros on M6. Cell density in the channel is only 20 to 50%, so soft blockages at the
mouths would not help here. A wider channel, or a lighter macro grid on M5 and M6 over the
payload RAMs, are the causes to work on. The route stage refuses to start from this global
route.

Detailed routing past the gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To learn what the router makes of it, the route stage's script was run once without its
entry check. Detailed routing took 41 s and closed everywhere but at one macro: 112
violations (shorts, metal and end-of-line spacing on M4) remain on the west pin edge of
the second grant register file (``fakeregfile_128x64``, R0). Its LEF starts the M4 supply
bars 0.012 um from the pins that lie in line with them, with pins 0.144 um apart. The
mirrored register file across the same 8 um channel routed clean, and so did
``fakeram7_64x256``, whose bars start 0.096 um from its pins. Moving the register files
onto the M5 tracks did not help (164 violations). The 13 shorts stop extraction, so the
routed timing of that run comes from the sign-off command's own extraction only.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - floorplan of the macros
     - pins without access
     - violations left
   * - as committed, origins on the 0.27 um rows
     - 4,358
     - no route
   * - origins on multiples of 0.048 um in y
     - 0
     - 112
   * - also pin edges on the M5 tracks in x
     - 0
     - 164

Sign-off timing on that routed DEF, with its own extraction, passed every setup and hold
item in all three modes (``slack``, 23 minutes). Its ``clocks`` check had traced about a
quarter of the ports after 20 minutes and was stopped, so clock skew and slew are unchecked:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
     - note
   * - ``func`` SS
     - 24.3
     - 24.1
     -
   * - ``func`` TT
     - 171.7
     - 16.4
     -
   * - ``func`` FF
     - 237.5
     - 7.4
     - worst hold
   * - ``shift`` SS
     - 1,874.3
     - 24.1
     -

``bist`` reads as ``func``. The electrical check failed on two counts. Four pins at SS are
over the library's 320 ps slew limit (372 ps at worst), which the estimated wires of the flow
did not show, so the ECO on extracted wires is where they will be repaired. 65 ports met
logic without a buffer, so the repair stage now starts with ``buffer_ports``. It put a
buffer on 1,462 ports, and repair on the same tree then ended at setup +9.1 ps and hold
+7.9 ps, against +21.3 ps and +10.0 ps without it. That change has not yet been taken
through routing.

The ECO script ran on the same routed database with estimated wires: it changed 5 cells,
routed 11 nets again in 14 s and left the register file's violations as they were. Fill
placed 604,137 fillers with no site left empty and 7,742 taps kept, and the GDS merge took
3.7 minutes with 265 library cells as instances and the four SRAM masters as empty cells.

A clean detailed route, the ECO on extracted wires and the sign-off checks of the layout
followed in run p5, above.
