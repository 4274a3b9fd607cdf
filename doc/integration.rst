Integration notes
=================

These notes are for the DPU top that instantiates two ``ntrx`` blocks, one for each port.
The port formats and outcomes are in *Melk-NTRX interface*.

Release 1.7
-----------

Release 1.7 is a new layout from synthesis on the same frozen outline, pins and power grid.
It changes the grant pipeline so that an append never waits for a pass of its own, and write
capsules come one every four cycles or better in any order of connections (*Protocol part*,
Appends). At the ports:

- Write capsules back to back are taken one every four cycles or better whatever the order
  of their connections (release 1.6: writes in pairs over five connections came one every
  5.9 cycles).
- Nothing else changes at the ports: formats, outcomes, records and their order are those of
  release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.7 against release 1.6
   * - LEF abstract, pins, outline
     - written anew from this layout, with the same outline, pins and supply straps
   * - GDS, netlists, parasitics, timing models
     - new, from the layout of run p19
   * - scan
     - 16 chains of 1,179 or 1,180 flops, stitched anew
   * - clock
     - a new tree from the same scripts: port register latency 319 ps at SS, port registers
       within 23.0 ps of their mean, clock-pin slew 38.3 ps at TT by sign-off; register skew
       34.5 ps at SS by the own check

Release 1.5
-----------

Release 1.5 is a new layout from synthesis on the frozen outline, pins and power grid. It
mends nine faults that release 1.4 showed at its ports and a loss of records in the record
queue (*Melk-NTRX verification*, section Port cases of release 1.5), and it replaces the ECO
layout of release 1.4. The controller sees these changes at the ports:

- A TTAG is free again only once the command's final record has been taken on ``cpl_``, so
  a controller that keeps one slot for each TTAG never meets a second live command on it.
  A write on a closed or closing connection holds its TTAG until its status-2 record leaves.
- H2CData PDUs of a closed or closing connection get code 7 whatever else is wrong with
  them, and the rest of their transfer is parsed.
- A framing error of an H2CData header and the termination of a short H2CData PDU reach
  ``r2t_valid`` within seven cycles, like every other outcome of an H2CData header.
- A fatal error never passes a BUDGET write that reached its port first.
- A dropped H2CData PDU of any length drains, and the receive stream goes on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.5 against release 1.4
   * - LEF abstract, pins, outline
     - written anew from this layout, with the same outline, 1,582 signal pins on the same
       edges and layers, and the same supply straps (section Abstract)
   * - GDS, netlists, parasitics
     - new, from the layout of run p17
   * - timing models
     - new; the func models also carry setup and hold arcs on ``bist_en``, which the func
       constraints now time
   * - scan
     - 16 chains of 1,156 or 1,157 flops, stitched anew
   * - clock
     - a new tree from the same scripts: latency 326 ps, register skew 33.9 ps and clock-pin
       slew 31.1 ps at SS by sign-off, port registers within 20.9 ps of the mean

The top should take every view of one release together. Mixing the views of releases is
not a supported combination.

Outline and pins
----------------

The block is 274.860 x 184.680 um, a core of 270.540 x 180.360 um inside a 2.16 um margin,
and is fixed since the RTL freeze. Its signal pins lie on the die edge: M4 and M6 on the
west and east edges, M5 and M7 on the north and south edges (see Views, Abstract, for the
count on each edge). The edges follow the data flow:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - ports
   * - west
     - receive stream ``rx_``
   * - north
     - ``sq_`` on the west part, ``cpl_`` and ``r2t_`` on the east part
   * - east
     - host write master ``host_``
   * - south
     - ``clk`` (mid-south), ``por_n``, ``rst_n``, ``scan_``, ``bist_`` (west part),
       ``desc_`` (east part)

Two blocks sit side by side at a pitch of 300 um in x, or stacked at 200 um in y, with no
change to the DPU's bump array, since each keeps its bumps on the same 50 um checkerboard
phase. A copy mirrored about the vertical axis (MY) swaps the rails of its bump sites, so it
must stand 350 um to the right of an unmirrored one to land VDD on VDD again, and its
receive pins then face east. The
placement at the top must keep the block on the routing tracks of every layer it has pins
on.

Clock
-----

The block has one clock port, ``clk``, mid-south, and one tree from it. The DPU's clock
controller muxes the tester's scan clock ahead of it in shift mode, so the block sees a
single root. Timing is closed at 1.0 GHz in func and bist and at 200 MHz (5 ns) in shift,
with 30 ps of setup and 8 ps of hold uncertainty on the clock.

Port budgets in *Melk-NTRX interface* count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The top must therefore add the block's insertion delay
when it balances its own tree. In run p19, the release run of release 1.7 (commit 063a090),
the sign-off and the own clock check measured:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run p19
   * - insertion delay, mean arrival at the port registers, SS (sign-off)
     - 319 ps
   * - same, TT and FF
     - 243 ps and 202 ps
   * - mean arrival at all registers, SS, TT and FF (own check)
     - 341 ps, 259 ps and 214 ps
   * - register clock skew, SS (own check)
     - 34.5 ps
   * - port registers from their mean arrival, SS (sign-off)
     - within 23.0 ps
   * - slew at the register clock pins, TT (sign-off)
     - 38.3 ps

The timing models give the same arrivals as clock-tree arcs (Views, Timing models).

Inside the block, hold closes with +6.2 ps at FF and +27.2 ps at SS in run p19. The layout
flow repairs hold to 9 ps, so that about 6 ps remain at sign-off for the top: a block timed
flat inside a top has been seen to lose 4 to 6 ps of hold to the top's clock slew and
pessimism. Run p19 keeps 6.2 ps at FF, on a scan path from the verdict unit into the
scheduler's wait map, where the flow's own ECO stage saw 9.1 ps. The top must still check
hold inside the block when it times it flat.

Resets
------

Both resets are synchronous and active low, and each must be held for at least 16 cycles of
a running clock. After either one the engine initializes for at most 320 cycles, with
``rx_tready`` and ``desc_ready`` low.

- ``por_n`` clears everything, the host write master included. It may be driven by the DPU's
  power-on reset alone. Host valids may stay high for up to 3 cycles into it.
- ``rst_n`` resets the engine while its neighbours keep running. It keeps the open host
  bursts, which finish with empty strobes, and drops an open receive transfer to its end.
  Entries, records and descriptors on offer at ``sq_``, ``cpl_`` and ``r2t_`` are withdrawn
  in its first cycle, so the DPU reset controller must tell the controller and the transmit
  engine.
- Every connection is closed after either reset, and a close sequence that was running is
  lost with no record. The controller must write ``CONN_CTRL`` of each connection again
  before it sends write capsules on it.

Controller
----------

The controller must never hold ``sq_ready`` low while it waits for a record on ``cpl_``. A
record is what frees a command slot for a write, and the H2CData that produces it may sit on
the receive stream behind a capsule that is waiting for ``sq_ready``. The engine can have
512 tagged writes outstanding, so the controller keeps one slot for each TTAG. Any other
entry that it cannot hold it executes or completes at once with a retryable status. With
that rule ``sq_ready`` falls only for a bounded time, and the stream cannot stall for good.

Records may arrive before the entry they belong to has been taken on ``sq_``, because an
entry can wait in the staging while its data is already placed. The controller matches
records by connection and TTAG.

A write that arrives as ``sq_kind`` 1 has no TTAG and will never get an R2T. The controller
completes it with a retryable status (``sq_tag`` 0, no TTAG free) or an invalid field status
(``sq_tag`` 1, longer than 256 KB).

``cpl_ready`` and ``r2t_ready`` must never wait for progress on ``rx_`` or ``sq_``. A BUDGET
write that reopens a closing connection holds the receive stream of every connection until
the close record has been queued, and that record may wait behind records and descriptors
that the controller and the transmit engine have not taken. The controller should send the
reopen only after the close record (status 4) of the connection has arrived. It then never
waits, and the connection starts with its full budget. A close of a connection with nothing
outstanding still ends behind the host writes of other connections, so a reopen sent at once
can hold the stream for a host write latency.

Descriptor poster
-----------------

A descriptor for a ring with no free slot stops the post port, and with it posts to the other
ring. The poster must therefore offer a descriptor for ring ``r`` only while
``desc_space[r]`` is high. Buffer IDs are the poster's own and come back in the records. A
buffer may be posted again once its record has arrived.

Transmit engine
---------------

Termination descriptors on ``r2t_`` carry the error code of *Melk-NTRX interface*, section
Fatal errors. The transmit engine turns them into C2HTermReq PDUs and closes the TCP
connection. An H2CData PDU on a closed connection produces a termination each time, and the
transmit engine should send only the first.

Host interconnect
-----------------

The block writes with ``awid`` 0 only, so B responses return in order. A response other than
OKAY marks the grant's record with status 3 and is not retried.

Scan
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` high and the
scan clock on ``clk`` at up to 200 MHz. In run p12 the chains hold 1,150 flops each
and pass their input to their output uninverted, so a flush takes the longest chain plus the
pattern length. ``scan_en`` must be low in functional operation, and the sign-off times the
shift mode with it high. The chain order is written by the layout flow (``scan_chains.txt``)
for the DPU's pattern generation.

BIST
----

Memory BIST is requested by holding ``bist_en`` high in the last cycle of ``rst_n``. After
the reset the engine runs March C- on all twelve SRAMs with every handshake held low, which
takes at most 3,000 cycles (2,567 from the release of the reset to ``bist_done`` in the
memory unit bench), then raises ``bist_done`` and shows the result on ``bist_fail``, and then
initializes and opens its ports as after a plain reset (2,828 cycles after the release). Both
outputs keep their value until the next reset, and are low after a reset without BIST.

Power and IR drop
-----------------

Supply
~~~~~~

The block's M9 straps are its supply pins, and the DPU's bumps land on them directly. The
bumps form one array at a 50 um pitch, centred on the die with a half-pitch offset, VDD and
VSS alternating as on a checkerboard. On the 274.86 x 184.68 um die that is 6 by 4 bumps,
12 a rail, and each 16 um pad feeds the two M9 straps of its rail beneath it. The sign-off feeds
each rail from these sites alone, so the top must put its bumps, or its own grid's
connections to the block, on them:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - bump centres at y 17.34 and 117.34 um
     - bump centres at y 67.34 and 167.34 um
   * - VDD
     - x 12.43, 112.43, 212.43 um
     - x 62.43, 162.43, 262.43 um
   * - VSS
     - x 62.43, 162.43, 262.43 um
     - x 12.43, 112.43, 212.43 um

Coordinates are from the die's lower-left corner. Both blocks of a DPU need the same array.

Drop budget
~~~~~~~~~~~

The block's own static drop, from ideal sources at its bumps to the cell pins, is limited
to 3% of the 0.7 V supply (21.0 mV) at 1.25 times the power-virus power. Static drop is
linear in current, so the sign-off reads this as 2.4% (16.8 mV) at the virus power itself.
The drops of the levels add. Whatever the package, the bumps and the top's grid lose
between the supply and the block's bump sites comes on top of the block's share, so the top
has the DPU's total static budget less 3% of the supply, to be met at these sites while
each block draws 1.25 times its virus power.

Power at the virus workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power virus is the bench's workload run, which sends 20,000 cycles of back-to-back 4 KB
H2CData PDUs with random payload and both digests, rotating over sixteen connections, with
descriptor posts at full rate. Its plusargs and seed are kept in ``tests/cases/virus.args``.
``make virus`` writes the internal toggle counts over the virus window (428.5 to 21071.5 ns)
as SAIF, and every port of ``ntrx`` as VCD from reset to the window's end, for replay at
the top. The VCD starts at time 0 because the block must be reset and configured before
the window, and its timescale is 1 ps.

The sign-off of run p12 (commit d757d13) gives, at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - virus power
     - 1.25 times
   * - block
     - 70.7 mW
     - 88.3 mW
   * - 12 SRAM macros
     - 39.8 mW
     - 49.7 mW
   * - standard cells
     - 30.9 mW
     - 38.6 mW
   * - current a rail
     - 101.0 mA
     - 126.2 mA
   * - current a bump
     - 8.4 mA
     - 10.5 mA

The activity comes from a simulation without cell delays, so glitch power is left out.

Drop at 1.25 times
~~~~~~~~~~~~~~~~~~

We scaled the sign-off's drop of run p12 by 1.25 (``make ir-report``, which also draws the
maps and lists the ten worst points of each rail):

.. list-table::
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - rail
     - worst drop at the virus power
     - at 1.25 times
     - limit
     - worst point
   * - VDD
     - 13.6 mV (1.95%)
     - 17.1 mV (2.44%)
     - 21.0 mV (3%)
     - grant register file ``g_grant[1]``
   * - VSS
     - 8.1 mV (1.16%)
     - 10.1 mV (1.45%)
     - 21.0 mV (3%)
     - grant register file ``g_grant[0]``

Both rails are worst at the grant register files. The next VSS hot spots, 7.4 mV (1.05%) at
1.25 times at command macro 0 and 7.1 mV (1.02%) at the receive inputs on the west edge,
follow.

Estimates
~~~~~~~~~

The SRAM views are typical-only black boxes. Their Liberty files give a clock-pin energy,
leakage and 0.013 pJ a toggle on the other inputs, and nothing for the array itself, so the
macros' 39.8 mW, the block's total and every drop above are estimates. The clock pin is
charged 1.345 pJ on each edge, rising and falling, whether the macro is accessed or not,
which is 2.69 mW a clock pin at 1 GHz. A single-port SRAM, with one clock pin, thus draws
about 2.8 mW with its leakage even when idle.

Each grant register file has two clock pins, a read and a write clock, and so draws about
5.5 mW, where the specification takes an SRAM accessed every cycle at 2.5 mW. The views hold
no energy for an access beyond the clock pins' own, so the sign-off cannot tell a busy macro
from an idle one, and a second clock pin doubles the charge. The two grant files are
therefore charged about 3 mW each above the plan, and they sit side by side in the
north-east, where both rails have their worst point. The drop there is pessimistic by the
share of it that those 6 mW cause, and the margin at the grant files is larger than the
table shows.

Views
-----

The block is handed to the DPU top as the views below, built by ``make handoff`` from the
layout of run p12 and the sign-off's own extraction. Each view is read back into the router
as it is built, and the target stops on any error or unexpected warning. The folder also
holds ``summary.txt`` (size, pins and corners of each view) and ``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - file
     - contents
     - used for
   * - ``ntrx.gds``
     - the merged and filled layout that sign-off judged, 274.860 x 184.680 um
     - the top's GDS merge
   * - ``ntrx.v``
     - routed netlist, 90,662 cells, without fill and tap cells
     - simulation and timing at the top
   * - ``ntrx_pg.v``
     - routed netlist, 680,683 cells with fill and taps, every supply pin on ``VDD`` or ``VSS``
     - the top's LVS
   * - ``ntrx.lef``
     - abstract, 274.860 x 184.680 um, 1,584 pins
     - placement and routing at the top
   * - ``lib/ntrx_MODE_CORNER.lib``
     - timing models for modes func, shift and bist at SS, TT and FF, 1,582 pins each
     - timing at the top
   * - ``spef/ntrx_CORNER.spef.gz``
     - routed parasitics at SS, TT and FF, 93,367 nets
     - flat timing of the block at the top
   * - ``sdc/ntrx_MODE.sdc``
     - constraints of modes func, shift and bist
     - timing the block on its own

Abstract
~~~~~~~~

The 1,582 signal pins sit on the die edge where the floorplan placed them. We check every
pin shape against the layout when the abstract is written.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - 729
   * - east
     - 382
   * - south
     - 171
   * - west
     - 300

Pins are on M4 and M6 on the east and west edges and on M5 and M7 on the north and south
edges. M1 to M7 are obstructed over the whole die, so the top must not route over the block
below M8. M8 and M9 carry only the supply straps, and these are the ``VDD`` and ``VSS`` pins
(18 straps on M8 and 27 or 26 on M9 for each rail). Every bump of the 50 um grid lands on
an M9 strap of its own rail, which the read-back checks for all 24 bumps. The abstract
leaves the gaps between the straps open.

Timing models
~~~~~~~~~~~~~

Each model is written from the netlist and the sign-off's parasitics in a session that holds
one corner only. With several corners loaded, the fast model would get the slow corner's
clock-to-output delays and hide hold misses at the top. ``make handoff`` therefore checks that
every delay arc of the models (4,228 in each mode) shrinks from SS to TT to FF, and fails on
a fast model copied from the slow one. The models use the kit's Liberty at
SS (0.63 V, 100 C), TT and FF, with the typical SRAM views at every corner. The clock gates'
views are read without the condition on their output arc, as sign-off reads them, so that
the clock passes a gate whose test enable is held high in shift.

The clock port has no driving cell in these sessions, because the top's tree drives ``clk``,
and a driver there would add its delay to every arc. Every figure of the model therefore
counts from the clock edge at the ``clk`` pin. The arcs are tables over the input and clock
slews, so the top times its own drivers into the block's pins.

The models include the sign-off derates (5% on cells and nets, 10% on the SRAMs), late for
the setup arcs and early for the hold arcs. They include no clock uncertainty, except in the
minimum period (965 ps at SS). The top must add 30 ps of setup and 8 ps of hold uncertainty
on ``core_clk`` itself.

With these arcs the port budgets of *Melk-NTRX interface* read as follows. An input meets its
budget when its arrival after the edge at the ``clk`` pin, plus the setup arc and 30 ps, fits
in the period, and when it changes no earlier than the hold arc plus 8 ps. The budgets count
from the mean clock arrival at the registers, which the top sees in the clock tree arcs and
in the table of latencies below. Sign-off adds a BUFx4 driver at every input, which the
model leaves to the top's own driver, so an input's slack in the model is larger than the
sign-off's by about that driver's delay.

The func models have setup and hold arcs on 419 inputs, ``bist_en`` among them, and the
shift and bist models on 418, since those modes hold ``bist_en``. Every model has
clock-to-output arcs on 1,056 outputs. ``scan_en``, which every mode holds, the unread
reserved bits of ``desc_data`` and ``host_bid`` have no arc, nor have the 65 outputs that the
interface holds constant. The top times shift with its own 5 ns scan clock on the same arcs.

The registers that the port budgets count from see the clock edge at these mean times after
the ``clk`` pin (sign-off's clock arrival at the port registers in run p19):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
   * - SS
     - 318.9 ps
   * - TT
     - 243.4 ps
   * - FF
     - 201.5 ps

Parasitics
~~~~~~~~~~

The SPEF files are the sign-off's own extraction, with its via resistances, copied and
compressed. ASAP7 has one set of extraction rules, so the three corners' files hold the same
parasitics. Drivers without a load (unread inputs, unused adder outputs and buffers with an
open output, 1,276 in all) have no parasitics. Every other net of ``ntrx.v`` is annotated.

Constraints
~~~~~~~~~~~

The SDC files need no helper file. Clock, case analysis, derates, loads and drivers are
those of the sign-off constraints, and every port delay is a number against the clock at the
``clk`` pin. Those numbers include the mean clock arrival at the registers, which differs by
corner, so each file holds one set of port delays for each corner, chosen by the environment
variable ``NTRX_CORNER`` (``SS``, ``TT`` or ``FF``), which must be set before the file is
read. The sign-off constraints count the delays from a reference register, and the timer
credits the pessimism of the clock path that the reference shares with the port's registers.
The standalone delays include that credit port by port. We check the result by timing the
netlist with its parasitics under both sets of constraints: every port's worst setup and
hold slack agrees within 0.001 ps in every mode and corner. At SS the setup credit is
8.0 ps on 538 outputs, 14.1 to 14.2 ps on 150 and 20.4 ps on the other 368, and the inputs get
none.

Reading the views
~~~~~~~~~~~~~~~~~

The views need the ASAP7 technology and cell LEFs, and for the netlists the kit's Liberty of
the corner. At the top the block is read either as a macro with its timing model, or flat
with its netlist and parasitics (``u_ntrx0`` stands for one instance of the block):

.. code-block:: tcl

   # as a macro
   read_lef ntrx.lef
   read_liberty lib/ntrx_func_SS.lib

   # flat, after the top's netlist and ntrx.v are linked
   read_spef -path u_ntrx0 spef/ntrx_SS.spef.gz

To time the block on its own, link ``ntrx.v`` as the top, set ``NTRX_CORNER`` and read the
mode's SDC:

.. code-block:: tcl

   set ::env(NTRX_CORNER) SS
   read_sdc sdc/ntrx_func.sdc
   read_spef spef/ntrx_SS.spef.gz

The read-back in ``make handoff`` does the same for every view, and ``make
handoff-bad-inputs`` shows each check failing on a spoiled copy.

What is still open
------------------

- The R2T rate misses its goal of one R2T every two cycles. With one short H2CData PDU a
  grant it gives 4.256 cycles per R2T, because the front end sends an H2CData header only
  once the verdict of the one before is back, and slow host write responses lower it further
  (*Melk-NTRX specification*, section R2T rate). The transmit engine should expect one R2T
  every four cycles at best when every grant takes one short PDU.
- A BUDGET write or fatal error that waits behind close markers holds the receive stream
  of every connection meanwhile. Release 1.4 bounds that wait once the request is in the
  request skid, but not its wait for a place in the skid, which lasts as long as the host
  holds the responses ahead of the closes (*Melk-NTRX specification*, Request skid).
- Many closes at once can exceed the 600-cycle bound of a close for the last of them,
  because their walks run one after another (*Melk-NTRX interface*, Closing a connection).
- The SRAM views are typical-only black boxes, so the macros' power, the drop at the grant
  register files and every path through a macro are estimates (Estimates above).
- DRC in the sign-off runs on part of the die's windows and does not judge rules that stock
  blocks also break, and LVS traces connectivity without device extraction, because the kit
  has no LVS deck. The top's own DRC and LVS on the merged GDS should cover the block.
