Melk-NTRX ECO on release 1.2
============================

Releases 1.3 and 1.4 are release 1.2 with a change in the request skid of the solicit
tracker, made as a functional ECO on the signed-off release 1.2 database. Release 1.3 changed
the pick, so that the wait of a request that is not a pass behind passes is bounded. Release
1.4 keeps that pick and adds a place for a same-cycle lookup at the skid's entry, which keeps
the bound when lookups that fail their checks arrive around the request (*Melk-NTRX
specification*, Request skid). Release 1.4 is made on the release 1.2 database as well, not
on the release 1.3 one. The patch touches the tracker, the scheduler (one new output,
``pass_room_two``) and the protocol part's wiring, and the ready terms that it changes also
reach the offer registers of the parser's fatal errors and the configuration unit's BUDGET
writes. Nothing else in the RTL changes, and the block keeps its outline,
pins, pin order and power grid, so the DPU top takes a new GDS, netlist, timing views and
parasitics with the same LEF (*Integration notes*, Release 1.4).

The release 1.2 RTL, tests and flow stay in the repository as they are, and ``make`` still
builds the release 1.2 layout from them. The change is held in two patches, which ``make``
applies to copies in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - patch
     - content
   * - ``eco/rtl.patch``
     - the flops ``skid_overtaken`` and ``room_seen`` and the new pick in
       ``ntrx_solicit_tracker`` (release 1.3), and ``entry_room`` for a fatal error or BUDGET
       write, from ``pass_room_two`` of ``ntrx_r2t_scheduler`` (release 1.4)
   * - ``eco/tests.patch``
     - the runs ``budget_wait``, ``budget_wait_r2t`` and ``budget_faulty`` with their skid
       probe, and the probe of the R2T rate over the grants' own work (``make bench-window``)

``build/eco/src`` takes both patches and is the release 1.4 design. Its design description
names the copied files. ``build/eco/tests_only`` takes only the test patch, so that the new
run can be tried on the release 1.2 RTL, where it must fail (``make eco-bench-release``).

ECO steps
---------

Each step is a make target with a content stamp, like the flow's stages, and writes into
``build/eco``. The release 1.2 layout in ``build/flow`` is built first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - step
     - work
   * - source
     - the two copies and their design description
   * - synth
     - synthesis of the patched copy with the release's script and settings
   * - patch
     - the ECO netlist: the release's synthesized netlist with the changed cones of the new
       netlist copied in (below), which is ``files.synth`` of the ECO's sign-off
   * - plan
     - the changed cones against the release layout's netlist, written as edits of the
       database
   * - apply
     - the edits on the release's final database, placement of the new cells with every
       other cell locked, and routing of the nets whose pins changed
   * - repair
     - rounds of timing repair, each followed by legalization of the new and resized cells
       only and routing of the nets that they touch
   * - finish, gds
     - the flow's own fill and GDS steps on the ECO's folder
   * - verify, equiv
     - the final netlist against the new netlist (each changed sink proved by SAT, the
       others compared over random patterns), and the ECO netlist against the patched RTL
       with the same equivalence checker as the flow's placed netlist
   * - frozen
     - the sign-off's ``[frozen]`` table, from the steps' own lists of changes

``make eco-layout`` builds the layout, and ``make signoff`` signs off both layouts.

Changed cones
~~~~~~~~~~~~~

Register, clock gate and macro names match between the netlists, while gate and net names do
not. A sink is a data pin of a register, clock gate or macro, or an output port. Each sink's
cone in the old netlist is compared with the one in the new netlist:

- Sinks that a new register reaches in the new netlist are compared exactly: a SAT check of
  the two cones, with leaves shared by what they are (a register output, a port, a macro
  pin), finds whether any leaf values tell them apart.
- Other sinks are compared over 4,096 random patterns. They are taken as unchanged when the
  patterns agree, and the sign-off's equivalence check proves them.

For the layout, the old netlist is the release layout's own. Its synthesized netlist does not
serve there, because timing repair rebuilt logic under the old net names: a trial that took
the old functions from it failed the sign-off's equivalence check on 57 registers and 16
macro pins. For the ECO netlist the old netlist is the synthesized one.

For each changed sink the new cone is copied down to nets that the old design already has. A
net of the new cone is taken from the old design where a net there gives the same patterns
and a SAT check finds the two equal. Nearly constant nets are never matched, and the SAT check
refused 22 matches that the patterns had passed (build ``eco2``, release 1.3). In the layout, an old net that gains three
loads or more feeds them through a buffer of its own (``eco_tap_*``), so that its old loads
keep their timing. Without these buffers the first repair round left −47 ps on paths of the
release that had only gained loads.

Each changed sink then lets go of its old driver, and the gates that drive nothing any more
are removed, back through their inputs. Registers, clock gates, macros, taps and the clock
tree stay.

The sign-off proves the layout against the ECO netlist rather than against the new netlist as
a whole. A trial against the new netlist left five registers of the header CRC undecided,
because synthesis had built their XOR trees differently this time. The ECO netlist keeps the
release's structure wherever the RTL did not change, and the equivalence checker proves it
equal to the patched RTL (``make eco-equiv``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - build
     - release 1.3 layout (``eco2``)
     - release 1.4 layout (run p14)
     - release 1.4 ECO netlist (run p14)
   * - sinks with a changed cone
     - 74
     - 78
     - 78
   * - sinks proved by SAT, net matches checked, refused
     - 72, 462, 22
     - 72, 514, 22
     - 72, 514, 17
   * - cells copied
     - 647
     - 670
     - 669
   * - old gates removed
     - 246
     - 254
     - 227
   * - tap buffers
     - 65
     - 81
     - none

The 74 sinks of release 1.3 are the 51 registers of stage B, 16 read pins of the two grant
register files, the skid's ``skid_valid``, ``skid_read`` and ``skid_write``,
``head_misses``, ``h2c_hold`` and the two new registers. Release 1.4 adds the two pass flags
of the skid, the offer registers of the parser's fatal error (``perr_valid``) and the
configuration unit's BUDGET write (``cfg_budget_valid``).

Every data register of the skid is a scan flop with a multiplexer in front, since the kit has
no enable flops, so any change of the skid's load enable changes the cone of each of its
data bits. The first form of the release 1.4 change gave the lookup's place to scheduler
requests too and changed the load enable: 214 sinks, 1,439 copied cells, and six repair
rounds ended at −171 ps on the scheduler's return counter, whose copied cone had a ripple
adder. With the place for fatal errors and BUDGET writes only, 177 sinks remained and the
rounds ended at −71 ps on the skid's data, and the equivalence checker left four registers
(``config_conn``, ``config_held``, ``skid_later``) undecided after 900 s. In the final form
the skid's data registers, ``skid_later`` and the BUDGET write's connection take the offer
whether or not it enters (``skid_offer``), so their cones keep the release 1.2 function, and
only the valid bits and pass flags follow ``entry_room``. The free place that takes data
without a request stays invalid, and nothing reads the data of an invalid place except
registers whose own valid bit is low.

Placement, clock and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill is taken out first. Each new cell starts at the mean place of the cells that it meets,
found in a few rounds over the new cells, and the detailed placer then moves only the new
cells. A new register takes the leaf net of the nearest register on the same clock source.
The two new registers are plain flops and join no scan chain (What is not done). Only nets
whose pins changed lose their wires and are routed again, after an incremental global route.

Repair
~~~~~~

The copied gates come with the sizes that synthesis gave them, for loads and wires that it
estimated, and a round of repair sees no wires on nets that it creates. Each round repairs
setup to a margin of 15 ps (``eco/settings.tcl``) and hold to the flow's 9 ps, by sizing,
buffering and the tool's other moves, then routes and extracts what it changed. Rounds
follow until setup meets the margin less 1 ps, six at most. With the tool's default trade of
area against slack, the first round stopped 51 ps short, so the ECO rounds allow more area
(``tools/``).

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - after
     - setup WNS (ps)
     - hold WNS (ps)
     - change
   * - apply
     - −437.4
     - 8.6
     - 753 cells added, 254 removed, 1,726 nets routed
   * - round 1
     - −119.6
     - 9.1
     - 91 cells
   * - round 2
     - 15.5
     - 9.0
     - 161 cells

These are the layout tool's own figures at SS (setup) and FF (hold) of run p14 (release
1.4). Release 1.3 needed four rounds from −634.1 ps (build ``eco2``, repeated exactly by run
p13). The choice of a pick that reads the room from a flop rests on an uneven trial made
before the rounds were automatic: with two rounds each, a pick that read the scheduler's
room count directly left −83 ps, and an earlier form of the flop pick (one without the hold
through cycles without R2T room) reached +15.5 ps. The direct pick was never given more than
two rounds, so whether it would have closed is not known.

Frozen table and goals
----------------------

The ECO's sign-off configuration ``signoff/ntrx_eco.toml`` includes the locked limits, so the
same bars and the outline goal apply. Its ``[frozen]`` table keeps the ports, pins, pin
order, outline, placement and clock tree of the release 1.2 layout. The exceptions come from
the ECO steps' own records:

- the cells that the apply step removed from the old cones (254 in run p14);
- the cells that a repair round resized and legalization then moved (8 of 82 in run p14);
- the two new registers, which join leaf nets of the clock tree.

Fill is not judged by the placement item. ``eco/frozen.py`` writes the table, and its
committed copy ``signoff/ntrx_eco.frozen.toml`` must equal the built one (the sign-off's
rebuilt check).

The goals bound the size of the change. They were derived for release 1.3 from build
``eco2`` and kept for release 1.4, whose figures fall within them (*Release 1.4* in
``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 1,000
     - the copied cones (647), a tap buffer for each old net with three new loads or more
       (65), two registers and the repair rounds' buffers, 736 in all in build ``eco2``,
       with a third in hand for another draw of synthesis
   * - ``cells_removed``
     - 400
     - the old cones' gates that no other sink shares (246), with the same hand
   * - ``cells_moved``
     - 100
     - only resized cells may move; about one in five did (43 of 227)
   * - ``nets_rerouted``
     - 5,000
     - about three nets for each added or removed cell, and the nets of resized cells,
       2,768 in build ``eco2``

Sign-off of run p13
-------------------

Run p13 made the ECO from a clean clone and signed it off with ``signoff/ntrx_eco.toml``:
SIGNOFF PASS, 30 checks passed, among them ``frozen`` (ports, pins, pin order, outline,
placement and clock tree), ``equiv`` against the ECO netlist, ``rtl`` against the patched RTL
and the four goals, and 4 had nothing to judge. The own checks and the hand-off views passed
on the ECO layout, and its abstract is byte for byte the release 1.2 one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (p12)
     - release 1.3 (p13)
   * - setup WNS at SS
     - +37.6 ps
     - +29.1 ps
   * - hold WNS at FF
     - +7.3 ps
     - +7.5 ps
   * - standard cells
     - 90,650
     - 91,140
   * - worst drop, VDD / VSS
     - 13.6 / 8.1 mV
     - 13.6 / 8.1 mV
   * - power at the virus workload
     - 70.7 mW
     - 70.8 mW

The worst setup path at SS runs from the receive skid's output register through a copied
cone to ``b_after_w`` of stage B. The two new registers hang on an ungated leaf net of the
main clock tree (``clknet_leaf_378_clk``), and the sign-off's clock figures are the
release's. *Release 1.3* in ``runs/`` has the rest.

Sign-off of run p14
-------------------

Run p14 made the release 1.4 ECO from a clean clone and signed it off with
``signoff/ntrx_eco.toml``: SIGNOFF PASS, 30 checks passed, among them ``frozen``, ``equiv``,
``rtl`` and the four goals (766 cells added, 254 removed, 8 moved, 2,411 nets rerouted), and
4 had nothing to judge. The own checks and the hand-off views passed on the ECO layout, and
its abstract is again the release 1.2 one. Setup is +27.4 ps at SS, from the receive skid to
the scheduler's return counter, and hold +6.5 ps at FF, from the MBIST bus to the pins of a
grant register file whose cone the ECO copied. *Release 1.4* in ``runs/`` has the rest.

What is not done
----------------

- The two new registers are plain flops outside the scan chains. Their state is not
  observable through scan, and stuck-at faults in the new pick are not covered by the
  chains.
- Sinks that no new register reaches rest on random patterns until the sign-off's
  equivalence check proves the whole netlist.
- The cone compare and the edits handle a change that adds registers and changes data
  cones. A change of an output port's cone, a removed register or a new register behind a
  clock gate stops the step with an error.
- Resized cells that keep their width could stay locked during legalization, which would
  leave fewer moved cells. The ECO does not do that.
- The cones are copied from each changed sink back to nets that the old design has. A change
  of one enable, as in the first form of release 1.4, then copies the multiplexer of every
  data bit behind it. An ECO that replaced the driver of the one changed net would copy a few
  gates, but the step has no way to pair an old net with a new one of another function.
