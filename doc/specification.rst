Melk-NTRX specification
=======================

Melk-NTRX is the NVMe/TCP target receive engine of a storage DPU. It takes the in-order TCP
byte stream of 256 connections from the offload engine, splits and checks the PDUs, hands
submission entries to the controller, grants host data transfers with R2T descriptors, and
writes H2CData payload into host buffers. The DPU carries two engines, one for each 200 Gb/s
port. One 32-byte beat a cycle at 1.0 GHz is 256 Gb/s, which leaves 28% over the port rate.

The block is hardened flat in ASAP7 as ``ntrx``: about 50,000 standard cells and 12 SRAM
macros, signed off at 1.0 GHz at the slow corner and for static IR drop under a power-virus
workload. What the ports show is specified in *Melk-NTRX interface*. This document gives the
plan behind it: units, memories, pipeline, clocking, floorplan and power.

Data flow
---------

Beats enter on the west edge and payload leaves on the east edge. Headers turn north to the
submission, record and R2T ports. Host buffers are posted from the south.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 13 13

   * - unit
     - job
     - planned cells
     - synthesized cells
     - flops
   * - ``ntrx_rx_skid``
     - registers every receive input at the edge, drives ``rx_tready`` from a flop
     - 1,500
     - 1,964
     - 805
   * - ``ntrx_pdu_aligner``
     - finds PDU boundaries from PLEN, shifts headers and data to lane 0
     - 4,000
     - 8,430
     - 1,006
   * - ``ntrx_crc32c`` (two)
     - header and data digest, 32 bytes a cycle, byte-exact end
     - 10,000
     - 5,342
     - 267
   * - ``ntrx_pdu_parser``
     - decodes headers, checks fields, routes configuration writes
     - 2,500
     - 3,464
     - 967
   * - ``ntrx_config``
     - in-band configuration registers
     - 1,500
     - 2,091
     - 533
   * - ``ntrx_capsule_handler``
     - stages submission entries, allocates TTAGs, drives ``sq_``
     - 3,000
     - 5,088
     - 2,115
   * - ``ntrx_solicit_tracker``
     - checks H2CData headers against the grant word by read-modify-write, runs the close
     - 3,500
     - 9,413
     - 2,317
   * - ``ntrx_r2t_scheduler``
     - command table, free TTAG list, grants, close walk, R2T and record ports
     - 3,000
     - 10,880
     - 2,373
   * - ``ntrx_desc_rings``
     - posted buffers, slot pools, ``desc_`` port
     - 1,500
     - 8,517
     - 1,852
   * - ``ntrx_placement``
     - payload staging, rotation, write combining, AXI4 write master, responses
     - 12,000 at 8 entries, about 8,000 at 4
     - 21,325
     - 6,231
   * - ``ntrx_mbist`` and wrappers
     - March C- on all twelve macros
     - 4,000
     - 142
     - 33
   * - ``ntrx_reset``, clock gates
     - reset registers and fan-out, BIST and initialization sequence
     - 1,000
     - 40
     - 15

The plan's sum is 47,500 cells. ``WC_ENTRIES``, the number of write-combining entries in the
placement unit (about 1,000 cells each, from 4 to 12, planned 8), is the parameter that moves
the count most. It is set after the first synthesis to come nearest 50,000. Throughput holds
over that range as long as host write responses return within 64 cycles. The first synthesis
gave 78,225 cells at 8 entries and 75,137 at 4, so the setting is 4.

Each unit is synthesized alone with the flow's script and settings (``make unit-cells``), at
``WC_ENTRIES`` 4, and counted without macros. The units sum to 76,696 cells, and the flat
synthesis of the block gives 77,762 (commit 333b2c7, before the record-room change). The 1,066
between them are the logic of the top and of the two unit groups. The block is 1.6 times its
plan. The count follows the flops, which the plan did not size, and the units more than 25%
over their estimate are these:

- ``ntrx_rx_skid`` (+31%). The skid holds two beats with their keep, user and byte count, so
  that ``rx_tready`` comes from a flop at full rate, and it also drives the beat taken before
  the head, which the aligner's funnel needs.
- ``ntrx_pdu_aligner`` (+111%). Headers and data each pass a byte funnel of two beats, so the
  aligner holds two 32-byte shifters with their select logic where the plan had one.
- ``ntrx_pdu_parser`` (+39%). It assembles each 64-byte capsule entry in a register of its
  own beside the decoded header fields, and queues four configuration writes.
- ``ntrx_config`` (+39%). The two digest enables of each of the 256 connections are 512
  flops with a read port that the parser uses every header.
- ``ntrx_capsule_handler`` (+70%). The 64-byte output register of ``sq_``, the write queue and
  the 64-place queue of TTAG answers are 2,115 flops.
- ``ntrx_solicit_tracker`` (+169%). Every stage between the grant word's read and its write
  compares its connection with the stages ahead and forwards the newest 64-bit word, and the
  close adds a closing bit for each of the 256 connections.
- ``ntrx_r2t_scheduler`` (+263%). The R2T queue (six 128-bit places), the record queue, the
  wake-up bits of the two rings, the budget return table and the close walk are all in flops.
- ``ntrx_desc_rings`` (+468%). Each ring keeps a free bitmap of 256 slots with a search for the
  next free slot on each macro, the post skid, the newest descriptor and three head buffers in
  flops. The plan counted the rings as macros with a few pointers.
- ``ntrx_placement`` (+167% against about 8,000 at four entries). The grant and burst records
  that pair each host write response with its grant, and the staging's rotation, hold 6,231
  flops.

Two rows are far under their estimate. The digest trees came out at half the estimate.
``ntrx_mbist`` is only the March C- sequencer, which drives all twelve macros at once over
the BIST bus. The access and read check of each macro sit in its wrapper, so they count with
the unit that holds the macro.

The units are grouped for the team's work into ``ntrx_front`` (skid to configuration) and
``ntrx_protocol`` (capsule handler to rings). Their signals are listed in *Unit interfaces*,
and each group has its own microarchitecture notes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - instances
     - macro
     - contents
   * - ``u_grant_ram0/1``
     - fakeregfile_128x64
     - grant word of each connection; bank is the XOR of the connection's bits
   * - ``u_cmd_ram0/1``
     - fakeram_256x64
     - 512 outstanding write commands by TTAG; bank is TTAG bit 0
   * - ``u_ring_ram0/1``
     - fakeram_256x128
     - 512 buffer slots; each ring's slots alternate between the macros
   * - ``u_sqe_ram0/1``
     - fakeram7_64x256
     - 64 submission entries of 512 bits waiting for ``sq_ready``
   * - ``u_payload_ram0..3``
     - fakeram7_64x256
     - 256 beats (8 KB) of payload in two bank pairs

The grant word packs, for one connection, the budget limit (4 bits of 16 KB, zero for a
closed connection), the budget in use (5 bits of 16 KB), grant valid, the TTAG being granted
and the TTAG after it in the connection's list (9 + 9), and the next expected DATAO and the
grant's last byte offset (18 + 18). Offsets are inclusive, so that the last byte of a 256 KB
command (offset 2^18 - 1) fits in 18 bits. That is 64 bits.

A command entry packs CCCID, data length, the next TTAG in its list or in the free list, the
list tail (kept in the head entry only), its current buffer slot and its state.

The descriptor rings are pools. A grant takes the oldest posted slot of its ring, and the slot
returns to the free list only after the grant's last write response, so a buffer is never
posted over while data is on the way to it. Each ring's slots alternate between the two
macros, so that grants on connections of one parity spread their prefetch, post and
placement reads over both.

The payload staging takes one write beat and one read beat a cycle from single-port macros.
Beats are interleaved over the four macros (beat *b* in macro *b* mod 4), so a reader and a
writer that both walk forward meet in one macro at most once, and the write then waits one
cycle in a holding register. The plan's first scheme, two beats written as one 512-bit line
into one bank pair while the other pair is read, needed three beats of read buffering and a
second line register to keep the rate at PDU ends, so it was dropped. Payload is staged from
data byte 0, and the placement unit rotates it to the host address on the read side, where
the buffer's address is known.

Grant pipeline
--------------

The grant word's read-modify-write is the protocol's hot loop. Consecutive H2CData headers
of one connection can arrive a cycle apart. The read starts from the connection of the beat
that completes the header, the read data (218 ps, 240 ps with the 10% derate of the
typical-only view) is registered before any compare, and the write follows two stages later.
Every stage between read and write is compared by connection and the newest value is
forwarded.

From the edge that accepts the last header beat (HDGST included) to ``r2t_valid`` the worst
case is the last PDU of a command with another write queued behind it, because the next R2T
needs the next command's CCCID and length. The grant word names that command, so its
command-table read starts as soon as the grant word is read, beside the header checks. The
path has seven registers and none spare:

.. list-table::
   :header-rows: 1

   * - register
     - content
   * - 1
     - receive skid
   * - 2
     - aligned header
   * - 3
     - grant word
   * - 4
     - command entry (the header digest and field checks run beside registers 3 and 4)
   * - 5
     - grant check
   * - 6
     - grant update and scheduling (the ring's head buffer is prefetched into flops)
   * - 7
     - R2T descriptor

An H2CData PDU under 64 bytes that starts at lane 8 or below, or whose common header
straddles two beats, adds one cycle to this path, because the aligner holds the beat that
completes the common header for a cycle until it knows whether the PDU ends in it. Its R2T or
termination then comes seven edges after the accepting edge, which is the bound.

The grant protocol was model-checked in Murphi before the tracker and scheduler were written.
*Grant protocol models* gives the models, their results and the decisions taken from them.

R2T rate
~~~~~~~~

The goal is one R2T every two cycles. It is judged on a sustained case whose answers take
one beat each, so that the stream alone would allow one R2T a cycle: 64 connections with one
4,000-byte write each and BUDGET 15, one-byte buffers posted at full rate, so that every
grant is one byte, and each R2T answered at once by one H2CData PDU of one data byte. The posted list stays long, so the lookup that
completes a grant issues the connection's next grant with no wake-up. Run ``rate_control``
measures 1,000 R2Ts after the first 500, once on both rings (connections 0 to 63) and once on
ring 0 (the even connections 0 to 126), and the figure is the worse of the two. At seed 1 it
is 4.256 cycles per R2T on the RTL of release 1.7 (4.256 on ring 0 as well), and seeds 1 to
10 give 4.256 to 4.284. The
engine misses its goal by more than a factor of two.

Three limits apply to every grant:

- The front end. An H2CData header leaves the aligner only while no earlier header waits for
  its verdict (*Front end*, Drops and errors), and the verdict comes three cycles after the
  lookup. With one PDU a grant this allows one R2T every four cycles at best, and it is the
  limit that binds.
- Stage A of the grant pipeline, which takes one request a cycle. A grant costs its lookup
  and a budget return. The connection's next lookup comes several hundred cycles later, so
  the return is not carried by it but enters as a request of its own once it is 32 to 64
  cycles old or the table is three-quarters full. This bounds the rate at 2.0.
- The ring macros. Every grant costs four accesses (post, head read, slot rewrite, placement
  read) on the two single-port macros, which both rings share. This bounds the rate at 2.0
  as well, which the protocol part's own rate case reaches (*Protocol part*, Results).

Counted at seed 1 on both rings, over the 4,403 cycles of the measurement on the RTL of
commit 89724f8:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - work
     - bound
   * - front end
     - 1,000 lookups, 824 of them four cycles after the one before and the rest five to
       ten cycles after it
     - 4.0
   * - stage A
     - 1,001 lookups and 997 budget returns, none carried by a lookup, and idle with the
       request skid empty in the other 2,405 cycles
     - 2.0
   * - ring macros
     - each busy in 1,997 cycles
     - 2.0

The stream offered a beat in every cycle, and ``rx_tready`` was low in 3,403 of them. The
0.4 cycles above four come from ``h2c_hold``, which was high in 418 cycles because the R2T
queue (187) or the pass queue (305) could not take the requests in flight and one more, and
so delayed a header that was due.

To reach 2.0 the aligner would have to send a header every two cycles, that is with one
verdict still outstanding, and undo the lookup of a header that a fatal verdict of its
transfer drops. In this case every transfer holds one PDU, so taking the header of a new
transfer while the verdict of the last one is outstanding would be enough. Stage A and the
ring macros would then both sit at exactly 2.0, so a margin also needs the budget return to
ride on the grant or the lookup, and one ring access fewer a grant.

With host write responses after 64 cycles the same case gives 6.25 cycles per R2T. The
twelve-entry queue of grant records in the placement unit (*Placement unit*) is then full in
5,252 of the 6,254 cycles, the verdict queue backs up behind it, and ``h2c_hold`` stops the
stream.

The same run also measures a burst of 128 R2Ts and prints it on a ``bench:`` line: the even
connections 0 to 254 with one 40-byte write each, and 128 posts of 40 bytes. It gives 1.874
cycles per R2T at seed 1 (1.850 to 1.882 over seeds 1 to 10), but only because the stream
hold keeps most of its lookups, records and budget returns behind the last R2T. Over a window
that holds that work it gives 6.344 (``make bench-window``). With
``+r2t_rounds=5`` each even connection sends its next write once the record of the one before
is taken, and from the second round on the rate is 6.25 to 6.27 cycles per R2T over seeds 1
to 3, as every grant then brings its write's capsule as well as its PDU.

Request skid
~~~~~~~~~~~~

Fatal errors, BUDGET writes and the scheduler's requests wait in a two-place skid ahead of
stage A (*Protocol part*, Pass queue room). A pass is picked ahead of an older request that
is not a pass, because a pass needs no room in the pass queue and so always drains it. In
release 1.2 that order had no bound. Close markers that find the verdict queue full go round
as passes for as long as the host holds the write responses ahead of them, and the placement
model (*Grant protocol models*) found a run in which one took stage A ahead of a waiting
BUDGET write in every cycle in which the R2T room came back after a cycle without it. The
receive stream of every connection is held while the BUDGET write waits.

Release 1.3 bounds the wait behind passes. A pass that goes ahead of the waiting request
sets ``skid_overtaken``, and from then on the request is picked first whenever the pass queue
had room for it in the last cycle in which the R2T queue, the record queue and the command
write buffer had room (``room_seen``). A request that cannot enter, such as a BUDGET write
held for its connection's close, is never picked first: passes go ahead of it as before, and
the flag is not set while it is held.

Release 1.4 adds a place for a lookup at the skid's entry. ``h2c_hold`` is a flop, so while
it is low a lookup may take stage A in the same cycle as a fatal error or BUDGET write enters
the skid. The request then enters only if the count of passes queued, requests in the skid
and requests in stages B to U leaves a place for that lookup as well (``entry_room``, which
is ``pass_room_two`` while the hold is low and ``pass_room`` while it is high). In release
1.3, a lookup taken with the request and one taken in the cycle before could fill the count
to one above the pass queue. If both then failed their header checks, each left a close
marker that went round, the count stayed one above the queue, and passes went ahead of the
request for as long as the host held the write responses. A scheduler pass still gives way
on ``pass_room`` alone, so in a cycle in which only the lookup's place is missing neither
enters, and the hold rises after it. The skid's data registers still take the offer as
before, and only the valid bit and the pass flag wait for the request to enter.

The bound covers a fatal error or a BUDGET write from the cycle in which it is the oldest
request in the skid that is not a pass. We count a cycle of its wait when the three rooms
above are there (``sched_room_pass``), no lookup takes stage A and no close clear waits for
stage A or sits in stages B to W. The placement model (*Grant protocol models*, Placement
model) finds that it then enters stage A within three counted cycles, and that two do not
hold. With lookups that fail their checks it finds four counted cycles, with a pass queue of
four places (two closes) and with the design's six (four closes), and three do not hold.
These are results of the model's search at its sizes (two or three lookups, two to four
closes, a pass queue of four or six places, a verdict queue of three or six places), not a
derivation by hand. The model has no connections and takes the three
rooms as free inputs, and it folds the host responses into the markers' departures. The
cycles split up as follows in its runs:

- one cycle behind an older pass that is already in the skid,
- one cycle for the single pass that goes ahead and sets ``skid_overtaken``,
- one cycle after each close clear that was in stages B to W while the request waited. A
  clear takes stage A without asking for pass room, and while it is in the stages
  ``room_seen`` is cleared, so in the next counted cycle one more pass goes ahead.

So the wait is at most 2 + C counted cycles in the model's runs, where C is the number of
close clears that pass stages B to W while the request waits. Every clear needs a walk that
has ended, so C follows host responses, and no limit on C has been derived: the closes
decided ahead of the request, whose walks run one after another, set it. The three and four
cycles above are C of one and two at the model's sizes, and with more closes in flight the
wait may be longer. At most one pass goes ahead of the request in each counted cycle.

Other waits come on top of the bound and have limits of their own:

- Before it is in the skid, a fatal error or BUDGET write waits at its port while the pass
  queue, the passes in the skid and the requests in the stages leave no place for it and,
  while the hold is low, for a lookup (``entry_room``). Markers that go round keep that count
  up, so this wait has no bound while the host holds the responses ahead of the closes, as
  in release 1.2. Review row E2 of *Design review* keeps it open.
- A request in the other place of the skid waits until the older one has entered.
- A pass that went ahead holds stage B with the request's connection for one cycle.
- A non-zero BUDGET write for a closing connection is held until the close record is queued,
  which is the close's own limit (*Melk-NTRX interface*, Closing a connection).
- The R2T and record queues drain at ``r2t_ready`` and ``cpl_ready``, which may not wait for
  ``rx_`` or ``sq_``. Lookups go first, and for a BUDGET write or a fatal error they stop
  once ``h2c_hold`` rises, behind the headers already taken. A close's clear takes stage A
  once.

Budget returns, wake-ups and new writes are not sent in the model, and a new write has entry
conditions of its own (no write in stages B to D, a TTAG ready, its connection outside
stages B to W), so the bound is not claimed for them. They also keep ``pass_room`` at the
skid's entry. The order of requests of one connection is kept by the rules that let a
request into the skid. Release 1.3 does not change them, and release 1.4 only delays a
refused fatal error or BUDGET write by a cycle, while a scheduler pass still gives way to it
whenever ``pass_room`` is there, as before. The new pick may let an
older request of a connection enter ahead of a newer pass of the same connection, such as
the retry of an earlier BUDGET write. Whether that can reorder the effect of two BUDGET
writes of one connection was not analysed, and it stays open.

The model lets lookups into stage A beside a BUDGET write, which the RTL does not: the
aligner takes no lookup while a configuration write is pending in the parser or the
configuration unit. So the case of the failing lookups needs a fatal error on the RTL, which
has no such guard. The RTL's stage U closes the connection of a failing H2CData lookup
itself and leaves the marker pass, as the model does. The bench has not produced the case
(*Melk-NTRX verification*, Release 1.4).

Beside the model, the probe runs ``budget_wait``, ``budget_wait_r2t`` and ``budget_faulty``
count the passes that go ahead of a waiting request while stage A has room for it, and the
wait in counted cycles, and fail above one pass or above ``+skid_bound`` (four) counted
cycles. The probe's count includes the cycle in which a pass that went ahead holds stage B,
so four is the model's three plus that cycle. It is also release 1.3's model bound, so the
probe cannot tell release 1.3 from 1.4, and no run does. Each run fails on the release 1.2
RTL and passes on releases 1.3 and 1.4 (*Melk-NTRX verification*, Release 1.4).

Connection close
~~~~~~~~~~~~~~~~

A close (a BUDGET write of 0 or a fatal error, review case S3) is decided in the grant
pipeline like any other request. It clears the limit and the grant, marks the connection
closing, and sends a close marker into the verdict stream behind every verdict of that
connection. The marker carries the head TTAG of the write list and, if a grant was cut, its
slot. The placement unit passes it on once every earlier burst has its response, the way it
ends a grant's record. The scheduler then frees the cut grant's slot, walks the write list
from its head, reading each entry's link before the TTAG goes back on the free list, and
sends a record of status 2 for each write. The marker's arrival drops the connection's units
still in the budget return table, and a return already carried by a lookup or waiting in the
request skid finds the word cleared and saturates at 0. A last request, on a port of its own
ahead of the skid, then clears the grant word and queues the close record. It waits for no
budget return. A
BUDGET write that reopens a closing connection waits in the request skid until then, and
``h2c_hold`` keeps the stream behind it.

A marker that finds the verdict queue full goes round as a pass. A pass that waits in the
request skid keeps its place in the pass queue's count and goes ahead of other requests,
which enter the skid only while that count leaves a place, so the passes can always drain
and any number of closes end (*Protocol part*, section Pass queue room).

A closing connection thus holds no state of its own beyond one bit a connection, and the walk
costs one command read and one free-list write a write. The marker and the drain reuse the
verdict queue and the response tracker, so the close adds no memory.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clock on ``clk``
     - case analysis
   * - ``func``
     - ``core_clk``, 1.000 ns
     - ``scan_en`` 0
   * - ``shift``
     - ``scan_clk``, 5.000 ns
     - ``scan_en`` 1, ``bist_en`` 0
   * - ``bist``
     - ``core_clk``, 1.000 ns
     - ``scan_en`` 0, ``bist_en`` 1

The DPU's clock controller muxes the tester clock ahead of ``clk``, so the block has one
clock port and one tree. Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on
cells and nets and 10% on the SRAMs, whose views are typical only. Timing is signed off at
SS (0.63 V, 100 C) and hold also at FF.

Port budgets count from the mean clock arrival at the registers. The receive stream has the
least: 350 ps of input delay leaves 650 ps, less uncertainty and derate, for the beat to
reach the skid flops from the west pins, so the skid sits within 30 um of them.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``rx_``
     - 350 ps
     - 300 ps
   * - ``host_``
     - 450 ps
     - 450 ps
   * - ``sq_``, ``cpl_``, ``r2t_``
     - 500 ps
     - 500 ps
   * - ``desc_``
     - 400 ps
     - 400 ps
   * - resets, scan and BIST controls
     - 500 ps
     - 500 ps
   * - every port in ``shift``
     - 2.5 ns
     - 2.5 ns

Every port is registered at the boundary: outputs come straight from flops, and each
handshake has a two-entry skid buffer, so no ready signal crosses more than one gate inside
the block. ``sq_valid``, ``cpl_valid`` and ``r2t_valid`` are the exception: each is its
queue's flop ANDed with the registered port enable, so that an offer that waits when
``rst_n`` falls is withdrawn in the first cycle of the reset. Port drivers are BUFx4 and port loads 10 fF.

Resets and test
---------------

Both resets are synchronous and active low, because ASAP7 scan flops have no asynchronous
reset. ``por_n`` clears everything. ``rst_n`` resets the engine alone while the offload
engine, the host interconnect and the controller keep running, so the little state that
faces them survives it: the host write drain and whether the receive stream is inside a
transfer. Each reset is registered at the edge and reaches every unit through its own
registered copy. The minimum length of 16 cycles covers the two input registers, the copy
registers and the deepest pipeline that a reset must clear, with margin.

After either reset the engine clears the grant words (128 cycles, both banks at once) and
threads the free TTAG and slot lists (256 cycles, both banks at once). Every input handshake
stays low until that ends.

Full scan uses 16 chains of SDFH flops, swapped in after the floorplan and stitched by
location after the first global placement. Clock gates are ICG cells in ``ntrx_clock_gate``
with their test enable on ``scan_en``. ``bist_en`` is sampled only while ``rst_n`` is low.
BIST then runs March C- on all twelve macros with every handshake held low, and the engine
initializes again before it accepts traffic, because BIST leaves the tables zeroed.

Floorplan
---------

The outline is a 3:2 rectangle at 52% starting utilization. The macros' LEF footprints add
up to 14,112 um² (their Liberty areas understate them). With the plan's 7,000 um² of
standard cells the core would be about 40,600 um², 247 x 165 um. Synthesis gave 11,232 um² of standard cells (74,700 cells at commit 306493b), so the
outline fixed at RTL freeze is a core of 270.540 x 180.360 um inside a die of 274.860 x
184.680 um, at 51.9% starting utilization. The floorplan script takes that core from its
settings from then on. The coordinates below are those of the plan's 247 um core, and the
floorplan script scales them.

RTL freeze is declared at commit 306493b, once every bench run passed and coverage and
mutants joined CI. The outline above no longer moves, and a later RTL change needs a reason
from a report, a review or a failing test, named in its commit. One such change followed
(commit 42f866c): the resets run failed with other seeds because the controller ports kept
an offer up in the first cycle of ``rst_n``. A second one (commit 46115a7) builds the close
sequence of review case S3, which had left a closed connection's buffer slot and TTAGs held
until reset.

- West band (x 0 to 62 um): skid, aligner, both CRC trees, parser and configuration. This is
  the densest switching in the block, kept free of macros and within 30 um of the receive
  pins.
- Payload staging: a 2 x 2 block at x 64 to 141, y 4 to 102. The west column is mirrored
  (MY) and the east column is not, so that the pin edges face a 20 um channel that holds the
  bank logic (10 um in the plan, widened after the first routing trial overflowed there). Write data crosses the west column on M5 to M7 and read data the east one.
- SQE staging: the same arrangement on the north edge at x 64 to 141, y 116 to 163, with a
  20 um channel. The capsule handler sits between the two groups and in the west band.
- Command and grant RAMs: on the north edge at x 146 to 214, y 121 to 163, under the R2T and
  record pins (the command pair has a 10 um channel and is 43 um wide, the grant pair an 8 um
  channel and is 25 um wide). The tracker and scheduler lie below them.
- Descriptor rings: south at x 160 to 204, y 2 to 86, with a 10 um channel, above the post
  pins.
- Placement unit and AXI master: the east band (x 205 to 247), by the AXI pins.

Macros are placed by script from a table, with 2 um halos, a clear row of logic in front of
each pin edge, and only R0, MY, MX and R180. Pins lie on M4 and M6 on the west and east edges
and on M5 and M7 on the north and south edges. The north edge holds about 730 pins, at
0.34 um. ``clk`` sits mid-south. Each SRAM clock pin (25 fF, about fifty flops' worth) gets
its own buffer beside the macro before clock tree synthesis, taken by the tree builder as a
balanced sink. Hold into all macro inputs is checked at FF.

Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, M5 and M6 straps (also over the macros, to reach their M4
pins), M7 straps, and a power-only M8 and M9 mesh. The bumps form one array at a 50 um pitch
over the whole block, VDD and VSS in a checkerboard, about eight a rail. Each bump feeds its
own rail's M9 straps inside its 16 um pad, and the sign-off sources are those points.

We estimate about 55 mW of logic and 38 mW of SRAM at the typical corner under the virus.
The SRAM views charge 1.345 pJ per clock edge (2.69 mW per clock pin at 1 GHz, two pins on a
register file), which covers the 2.5 mW that an SRAM takes when accessed every cycle. At 1.25
times, 116 mW is 166 mA a rail, about 21 mA a bump, and the farthest cell is 50 um from its
rail's nearest bump. The limit of 3% at 1.25 times the virus power is 2.4% at 1.0 times
(16.8 mV of 0.7 V), because static drop is linear in current. Hot spots are cleared with
denser straps where the drop is measured and with wide M8 and M9 straps. The one hot spot
found lies on the grant register files, which take two clock pins each and are read and
written four times a grant, so their M7 straps are doubled and the M8 and M9 straps are
2 um wide. Timing is rerun after every grid change.

The drop read at the grant register files is pessimistic. The sign-off charges each macro the
clock-pin energy of its Liberty view on every edge, whether the macro is accessed or not, so
each two-port grant register file draws about 5.5 mW (two pins at 2.69 mW), where this plan
takes an SRAM accessed every cycle at 2.5 mW. The views give no access energy apart from the
clock pin, so the sign-off cannot tell the two apart. The grant files' currents are thus about
3 mW each above the estimate, and the local drop there is overstated by the share of the
drop that those 6 mW cause (the drop maps in the run records show it as the block's hot spot).

Verification
------------

This specification, the interface document and a SystemVerilog reference model come before
the RTL. The self-checking testbench is written from the interface document by a different
author from the RTL's, and its runs are listed in *Verification plan*. One run is the power
virus: 20,000 cycles of back-to-back 4 KB H2CData PDUs with random payload and both digests,
rotating over connections, with descriptor posts at full rate. It measures the throughput and
gives the activity for power.

Sign-off is the installed ``signoff`` command, configured for the block in the sign-off
directory. Our own scripts cover the scan shift simulation, the four-state reset check, the
share of SLVT cells (at most 25%), utilization, clock skew and insertion delay, and the
floorplan and scan targets.
