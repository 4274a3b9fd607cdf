Grant protocol models
=====================

The grant protocol is the state that the solicitation tracker and the R2T scheduler share:
the grant word of each connection, the command table with its write lists and free list, and
the descriptor rings. We checked it in Murphi before writing the tracker and scheduler RTL,
with two models at the smallest size at which requests collide, and added a third for the
room of the pass queue after the top-level testbench found a stall there. A fourth adds the
placement unit as built to the room model and checks how long the request skid keeps a
request waiting (*Design review*, rows P2 and P4). ``make model`` runs
them with rumur, outside CI. Every configuration must finish within five minutes at two threads
(fifteen for the two close configurations) and within 8 GB, and a run that does not finish
fails.

The models gave fifteen counterexamples. One is the slot release of the plan review,
checked again, eight are gaps in the plan as first written, and four are in the close
sequence of *Melk-NTRX interface* (Closing a connection) and *Melk-NTRX specification*
(Connection close). One of those four is in the sequence as specified: a reopen that waits
in the request skid hangs the engine. The last two are stalls of the pass queue, which the
room model shows in the RTL as first built and with a hold that counts too little. Each is closed by a decision below. Each of these
decisions is a switch in its model, and ``make model`` also checks that every
counterexample comes back when its switch is turned off.

The placement model adds three counterexamples on the wait of a request in the skid, which
``make model`` brings back, and a fourth from a longer run outside it. The pick of release 1.2 lets a request wait for as long as markers go round. Release 1.4 keeps
the wait within three counted cycles but not within two. In release 1.3, without the
entry room that leaves a place for a same-cycle lookup, lookups that fail their check could
hold the pass count full while markers go round (see Placement model).

Message model
-------------

``model/grant_messages.m`` takes one event at a time: a capsule, an H2CData header, a BUDGET
write, a buffer post, or a verdict leaving the placement unit. It keeps the engine's state as
the design packs it:

- the grant word of each connection (budget limit, budget in use, grant valid, the TTAG being
  granted and the TTAG after it, next expected DATAO, the grant's last byte offset),
- command entries (CCCID, link to the next TTAG of the write list or of the free list, list
  tail in the head entry, buffer slot of the current grant),
- the free TTAG list with its head and tail,
- one descriptor ring as a pool (posted list in order, free slots, fill count of each slot),
  and the ring's queue of connections waiting for a buffer,
- the verdicts on their way through placement, in header order, followed by the record,
  slot release and TTAG release of each grant,
- in the close configurations, the budget return table, one entry a connection, which the
  connection's next lookup carries or which is sent as a request of its own,
- in the close configurations, the tracker's request skid of two places, holding BUDGET
  writes, budget return requests and the last request of a close, of which the oldest
  enters,
- the closing bit of each connection and the scheduler's walk of a closed list (TTAG
  reached, cut grant and its slot).

Two connections draw from one ring, as connections 0 and 2 do. Connection 0 has two writes
and connection 1 has one. Sizes are counted in blocks: a write is four blocks, a buffer two
and a budget unit two, so every write takes two grants of two PDUs. Limits are 1 or 2 units.
The correct host answers each R2T it has received with one PDU a block. The faulty host may
also send one PDU with any TTAG, DATAO and DATAL (one or two blocks) at any time, and every
PDU that the grant does not expect must end in a termination and close the connection. The
poster posts a buffer into any free slot at any time. The controller writes BUDGET (close,
reopen, change) and resends a write that was forwarded without a TTAG. While a BUDGET write
is in the skid, the stream waits.

A close runs in the steps that the specification gives. The close request clears the limit
and grant valid, sets the closing bit and queues the close marker. When the marker leaves
placement, the walk ends one write of the list a step, each with a record of status 2, the
first one also freeing the cut grant's slot. The last request then goes through the skid,
clears the grant word and sends the close record. Each step is an event of its own, so
PDUs, capsules, posts, placement and budget returns of both connections fall between them.
The close configurations use limits of 0 and 1, so a write's second grant waits for the
first one's budget return, and BUDGET is written to connection 0 only. The host may send a
write once more after its record of status 2, which gives the reopened connection traffic
of its own.

Pipeline model
--------------

``model/grant_pipeline.m`` steps the tracker's read-modify-write of the grant word one cycle
at a time. Each operation goes through these stages, counted from the cycle ``L`` in which
its grant word is read:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - cycle
     - stage
     - work
   * - L
     - read
     - grant word read by connection, from the lookup or from the arbiter
   * - L+1
     - GW
     - grant word register, command entry reads issued for the head and next TTAGs
   * - L+2
     - CE
     - command entry register
   * - L+3
     - GC
     - grant check, with the parsed header (``h2c_valid``) arriving in this cycle
   * - L+4
     - GU
     - grant update and scheduling, grant word and command entry writes

Operations come from five requesters: H2CData lookups from the front end (no backpressure
other than ``h2c_hold``), grant issue for a new write (capsule), budget returns (records),
BUDGET writes, and wake-ups from the ring when its prefetch flops fill. Two connections
share one ring of two slots. In the arbiter configuration every other connection appears as
lookups on a closed connection. Connection 0 has two writes and connection 1 has one, each two blocks long.
Buffers are one or two blocks, so a write takes one or two grants. Each connection starts
with a limit of one unit, so its next grant waits for the record of the one before, and the
controller may close connection 0 or raise its limit while its operations are in flight.
The ring's head buffer sits in prefetch flops that take two cycles to refill after a take.

A copy of the same state is updated one operation at a time, in pipeline order, and every
operation's view of the grant word and command entries is compared with it when the
operation computes its result.

Room model
----------

``model/grant_room.m`` steps the request skid, stages B to U, the scheduler's pass queue and
the verdict queue one cycle at a time, at the RTL's sizes: a pass queue and a verdict queue of
six places, four stages and a skid of two. Requests are of four kinds. A close always leaves
U as a marker pass. A marker leaves U as a verdict while the verdict queue could take it,
the lookups and markers ahead and one more, and as a pass again otherwise. Other requests,
their retries and lookups may leave a retry pass, and each lookup adds a verdict. Lookups
enter stage A ahead of the skid while ``h2c_hold``, a flop, is low. The skid takes a close
first, then a pass, then another request. The placement unit takes a verdict in any cycle.
Six closes, two other requests and two lookups are sent.

The model checks that no queue overflows and that from every state the engine can reach a
state with every queue, the skid and the stages empty (rumur ``liveness``). The switch
``PASS_ROOM_KEPT`` selects the room count of *Protocol part* (Pass queue room), and off, the
count as first built, in which only the entry into stage A checks the passes queued and the
requests in the stages. ``HOLD_COUNTS_SKID`` off lets the hold count only the passes in the
skid.


.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - property
     - checked as
   * - ownership
     - A TTAG belongs to at most one write, and a free TTAG has no owner. A buffer slot is
       granted only from the posted list and to one grant at a time. Data is written only to
       a slot that its grant still holds. In the pipeline model, no grant word write is
       lost: once a connection has no operation in flight, its word equals the sequential
       copy.
   * - data
     - Every placed block lands in the buffer of the grant that covers it, at DATAO minus
       R2TO, exactly once. A record with last set follows the placement of all the write's
       blocks. A correct PDU never fails a check on an open connection. In the pipeline
       model, the grant word and command entries that each operation uses equal those of
       the sequential copy.
   * - order
     - A grant always covers the oldest pending write of its connection, and records of a
       connection leave in grant order. The grant word's next TTAG equals the head entry's
       link, and the head entry holds the list tail. In the pipeline model, operations take
       effect in the order in which they enter the pipeline, and a BUDGET write enters
       before any later PDU's lookup.
   * - close
     - No R2T is sent while the connection is closing. Every write of the list ends with
       exactly one record with last set, in list order, and the cut grant's record keeps
       grant order. Every grant record of the closed session leaves before the walk's
       records. The close record leaves once for each close, and only when no write, TTAG
       or slot of the connection is still held. No budget return of a session reaches the
       connection after that session's close record.
   * - deadlock
     - From every reachable state, a state can be reached in which every write has ended
       (placed, or ended with status 2 on a closed connection), every TTAG, slot and
       budget unit is free again, every close has sent its close record, and the return
       table and skid are empty (rumur ``liveness``). In the pipeline model, a request that
       waits for the arbiter enters within eight cycles, even when lookups come every cycle.
   * - wait
     - In the placement model, the oldest request in the skid that is not a pass enters
       stage A within three counted cycles, four with failing lookups (see Placement
       model).

Placement model
---------------

``model/grant_place.m`` adds the placement unit as built to the room model. A step is one
clock cycle, and the pipeline has the RTL's five stages B to W, so a request counts toward
the pass room from stage B until it leaves W, where its pass is queued. The tracker follows
*Protocol part* (Pass queue room, Close requests):

- The skid has two places. A close (a BUDGET write of 0 or a fatal error) or a BUDGET write
  that does not close takes a free place first, one at a time, then the head of the pass
  queue, then a budget return or wake-up while no pass waits. A request other than a pass
  needs ``entry_room``. That is ``pass_room`` while ``h2c_hold`` is high and
  ``pass_room_two``, one place more, while it is low, because a lookup can then take stage A
  in the same cycle. The pass at the head of the queue gives way to a close or BUDGET write
  that has ``pass_room``. If such a request lacks only the lookup's place, neither it nor the
  pass is taken in that cycle (``arrive`` 4), and the hold rises after it in the RTL.
- Stage A takes a lookup while ``h2c_hold`` is low, and otherwise the clear of a close. A
  clear that waits blocks the skid, as ``clear_valid`` does. Otherwise the skid's pick
  enters with ``sched_room``, or with ``sched_room_pass`` for a pass. The R2T, record and
  write buffer terms that the two share are one free input, the room input.
- In U a close leaves a marker pass. A marker pass adds a verdict while the verdict queue
  could take it, the lookups and markers in stages A to U and one more, and goes round again
  otherwise. A lookup adds a verdict and may leave a retry pass, or fail its check and leave
  a marker pass. A BUDGET write may leave a retry pass, and a retry pass leaves nothing.
- ``h2c_hold`` is a flop, set from the pass count with one place more, a close or BUDGET
  write taken into the skid or waiting there, and the verdict count with the lookups and
  markers ahead. The RTL also raises it for the R2T port, the write buffer and lookups that
  pass the skid's head. The model leaves those terms out, but a higher hold lets a request
  in at a fuller count, so a separate rule may raise the hold between two cycles wherever
  that changes ``entry_room``. The liveness check lets it rise in any state.
- ``PICK_BOUNDED`` off gives the pick of release 1.2, in which a pass goes ahead of an older
  request that is not a pass. On, it gives the pick of releases 1.3 and 1.4. After one pass has gone
  ahead of that request (``skid_overtaken``), the request is picked first while
  ``room_seen`` is set, and passes still go first while it is clear. ``room_seen`` is a flop
  that takes ``sched_room`` in every cycle with the room input high and keeps its value in
  the other cycles, so the pick sees the pass queue's room as it was in the last cycle with
  room. The model keeps the room input high while the skid is empty. This changes nothing in
  the pick, because ``skid_overtaken`` is set only by a pass that enters, which needs the
  room input, and ``room_seen`` is taken again in that cycle.
- ``ROOM_FOR_LOOKUP`` off gives release 1.3, in which a request other than a pass needs only
  ``pass_room``. Release 1.4 has both switches on.

The placement unit takes verdicts into a store while it has room (``vrd_ready`` is a flop).
Its head leaves in a cycle that the environment chooses. A data verdict leaves when it is
written to the host. A marker leaves only while no walk runs, and then starts the walk of its
close. The walk ends in a free cycle, and its clear then waits for stage A. The host
responses that a marker waits for are free events too, so they are folded into the cycle in
which it leaves. In the RTL, grant dones of later verdicts queue behind a walk (twelve
entries), while the model's placement unit stops at the next marker, so verdict room is only
scarcer in the model.

We kept the RTL's pass queue of six places, five stages and skid of two, because they set
the pass count and so the wait. The verdict queue is cut to three places and the placement
store to one. A marker goes round only while the verdicts queued and the lookups and markers
ahead of it fill the verdict queue. At six places with two in placement that takes about ten
closes and lookups in flight, more than the verifier holds together with the rest. At three
and one, four closes and two lookups are enough for markers to go round behind a stopped
placement unit while a BUDGET write waits. The hold and marker rules are those of the RTL
with the depth as a parameter, and place_wait also passes at six and two (below). Budget
returns and wake-ups are not sent in any configuration.

The model checks that no queue overflows and that from every state the engine can reach a
state with the queues, the skid, the stages and the placement unit empty and no walk running
(rumur ``liveness``). This shows that no state is a trap. Because the state graph is finite,
the engine then empties in every run in which each free event that stays possible is taken
in the end: the placement unit passes its head on, the walk ends, the clear and the skid
find room. Nothing is claimed for a host that never answers.

``waited`` counts the cycles in which the oldest request in the skid that is not a pass stays
there, and restarts when that request enters stage A. A cycle is not counted while the room
input is low, while a lookup takes stage A, or while a close's clear waits for stage A or is
in stages B to W. The model has no connections, so the stage B compare on the same
connection and a held BUDGET write are left out as well. An invariant keeps ``waited`` at
``WAIT_BOUND`` or below.

Wait bound
~~~~~~~~~~

With the pick of release 1.2 the engine still always empties, but the wait has no bound
(counterexample below). With the pick and entry room of release 1.4, a request waits at most
three counted cycles (``WAIT_BOUND`` 3 passes and 2 fails, with four closes, a BUDGET write
and two lookups). With three closes, two cycles hold. We read the three cycles as follows.

- An older pass in the skid goes first, and it needs only the room input. Its place is filled
  again only at the end of the next cycle, so the request is then alone.
- One pass can go ahead of the request, which sets ``skid_overtaken``.
- A close's clear takes stage A without asking for pass room, so while it is in stages B to
  W the passes ahead of the request can fill the pass queue again. Those cycles are not
  counted, but ``room_seen`` is cleared in them, and in the first counted cycle after the
  clear has gone one more pass goes ahead.
- After that ``room_seen`` is set and the request is picked.

In release 1.3, lookups let in around the request by the late hold could hold the count
with it at seven for up to two counted cycles, and the wait was four counted cycles at the
same sizes (three with ``sched_room`` itself in the pick instead of ``room_seen``). Entry
room leaves a place for such a lookup, and of those two cycles only the pass that sets
``skid_overtaken`` is left.

Host response latency and walks do not enter the first two cycles. A lookup that fails its
check does not leave the pipeline. It closes its connection and leaves a marker pass, which
goes round while the placement unit has stopped. In release 1.3, two failing lookups
taken around the request keep the count one above the limit, and the request then waits for
the placement unit as with the pick of release 1.2 (counterexample below, pass queue of four
places). Entry room bounds this case at the same size at four counted cycles
(``place_failed_lookups_room``). Three fail, because a second clear leaves ``room_seen``
clear once more while the request waits (counterexample below). Every clear needs a walk
that has ended, so this cycle follows host responses, and with more closes in flight the
bound may be larger. At the RTL's pass queue of six places, with four closes, three lookups
of which two fail and a verdict queue of three places, the bound is four counted cycles as
well (33,045,331 states in 2,026 s on the final model). Three fail there after 20,172,589
states in 857 s, again because clears in the stages leave ``room_seen`` clear twice (a run
made before the offer rule, whose counterexample that rule cannot remove). Both runs are at
two threads and too long for ``make model``.

Results
-------

Times are for the verifier alone at two threads. Each configuration is the model with a few
constants changed by ``model/model.mk``. The whole of ``make model`` took 51 minutes beside a
sign-off (17 passes, 26 expected failures), much of it in compiling the generated verifiers. The message model's state is 386 to 415
bits and the pipeline model's 627 bits. The largest run, messages_close_fault, holds
390 MB.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 8 10

   * - configuration
     - what it adds
     - states
     - time
     - result
   * - messages_correct
     - correct host, three TTAGs, three slots
     - 106,879
     - 6 s
     - pass
   * - messages_faulty
     - one faulty PDU
     - 1,629,159
     - 101 s
     - pass
   * - messages_budget
     - two BUDGET writes (close, reopen, change), two slots
     - 1,071,035
     - 49 s
     - pass
   * - messages_reopen
     - one faulty PDU and one BUDGET write, two slots
     - 2,059,252
     - 113 s
     - pass
   * - messages_two_tags
     - two TTAGs for three writes (empty free list), one faulty PDU
     - 1,198,929
     - 61 s
     - pass
   * - messages_close
     - return table and skid, limits 0 and 1, two BUDGET writes to connection 0 (close,
       reopen, change), one write sent again, two slots
     - 3,638,088
     - 185 s
     - pass
   * - messages_close_fault
     - as messages_close with one faulty PDU on connection 0 and one BUDGET write
     - 4,525,957
     - 296 s
     - pass
   * - pipeline_correct
     - correct host, with liveness
     - 514,220
     - 50 s
     - pass
   * - pipeline_faulty
     - faulty PDU one cycle behind an operation of its connection
     - 6,784,889
     - 134 s
     - pass
   * - pipeline_budget
     - close or limit change of connection 0 with its operations in flight
     - 4,858,755
     - 81 s
     - pass
   * - pipeline_arbiter
     - lookups of other connections in any cycle, wait bound of eight cycles
     - 4,169,540
     - 101 s
     - pass
   * - room_kept
     - room model, six closes, two other requests, two lookups
     - 846,020
     - 116 s
     - pass
   * - room_lookups
     - room model, one close, three other requests, four lookups
     - 159,250
     - 24 s
     - pass
   * - place_bounded
     - placement model, pick and entry room of release 1.4, three closes, a BUDGET write,
       one lookup
     - 277,860
     - 57 s
     - pass
   * - place_release_12
     - as place_bounded with the pick of release 1.2 and no entry room
     - 201,375
     - 64 s
     - pass
   * - place_wait
     - release 1.4, four closes, a BUDGET write, two lookups, wait bound of three cycles,
       safety only
     - 4,371,259
     - 233 s
     - pass
   * - place_failed_lookups_room
     - release 1.4, pass queue of four places, two closes, a BUDGET write, three lookups of
       which two fail, wait bound of four cycles, safety only
     - 3,549,799
     - 178 s
     - pass

Every property holds in every configuration. pipeline_faulty, pipeline_budget,
pipeline_arbiter, place_wait and place_failed_lookups_room check safety only (see below).
place_wait also passes with the RTL's verdict queue of six places and placement store of two
(4,877,557 states, 250 s), and fails there with a bound of two (2,242,872 states, 89 s).
Both runs are left out of ``make model`` to keep it short, and were made before the model
took the offer that lacks only the lookup's place (``arrive`` 4). That offer adds a few
states to the runs above (8,466 to place_wait) and changes none of their results.

The placement model's expected failures in ``make model`` found their counterexamples as
follows (verifier alone):

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - configuration
     - what it shows
     - states
     - time
   * - place_wait_release_12
     - the release 1.2 pick, markers only, bound of eight cycles
     - 459,925
     - 47 s
   * - place_wait_short
     - release 1.4 at a bound of two cycles (two threads)
     - 2,609,212
     - 133 s
   * - place_failed_lookups
     - release 1.3 with failing lookups, bound of twelve cycles
     - 1,542,978
     - 129 s
Seven cover checks show that the runs reach the paths that matter: a write forwarded without
a TTAG, a close that cuts a grant, a reopen waiting while a return of the closed session is
still in the table, a wake-up from the ring, two PDUs of one connection a cycle apart, a
marker going round while a request waits in the skid, and a clear taking stage A while one
waits. Each is an invariant that ``make model`` expects to fail.

Counterexamples
---------------

Rumur searches breadth first, so the traces are short. They are told here in port terms.

Message model
~~~~~~~~~~~~~

**Slot freed when the ring head passes it** (``SLOT_FREED_BY_RECORD`` off). Writes on
connections 0 and 1 both wait for a buffer. A buffer is posted in slot 0 and granted to
connection 0, the ring head passes the slot, the poster posts again into slot 0, and it is
granted to connection 1. Two grants now own slot 0. This is the plan review's first finding
again, and the pool with release at the record removes it.

**Close with work in flight** (``CLOSE_DRAINS`` off). Write 1 on connection 0 is granted two
blocks. The faulty host sends one PDU that carries the whole grant, and the correct host's
first PDU for it then finds no grant outstanding and fails the TTAG check, so the connection
closes while the grant's data is still on its way. A BUDGET write reopens the connection with no budget
in use, and the grant's record then returns a unit that is not in use. Without the reopen,
the liveness check fails instead, because the TTAGs of the writes still queued and the slot
of a grant cut by the close are never freed.

**Budget lowered below the units in use** (``BUDGET_LEFT_SATURATES`` off). BUDGET is raised
to 2, two grants hold a unit each, and BUDGET is written to 1. The subtraction wraps, the
next grant is issued, and three units are in use against a limit of 1.

**Grant waiting for a buffer** (``POST_WAKES_WAITER`` off). Connection 0's first write finds
the ring empty. The next buffer goes to connection 1, whose write arrives after the post.
Buffers posted later find no event on connection 0 to try its grant again, so its write
never gets an R2T.

**Reopen waiting at the head of the request skid** (``SKID_PASSES_REOPEN`` off, as
specified). Connection 0's first grant completes and connection 1 holds a grant. BUDGET 0
closes connection 0, and the grant's record puts its unit into the return table, which
sends it as a request. BUDGET 1 for connection 0 follows into the skid and waits there for
the close. The walk ends the queued write with status 2, and the last request of the close
joins the skid behind the reopen. Only the oldest request can enter, so the close never
ends, the reopen never enters, and the stream waits behind the BUDGET write for good. Every
connection stops. BUDGET 0 and BUDGET 1 written back to back to an idle connection hang the
engine in the same way.

**Reopen taken during the close** (``REOPEN_WAITS_FOR_CLOSE`` off). Write 0 waits for a
buffer on connection 0. BUDGET 0 closes the connection and BUDGET 1 reopens it at once,
with an empty list. Write 1 then becomes the head of a new list while write 0 still waits
for the walk. The walk ends write 0, and the last request clears the grant word, so write 1
is dropped with its TTAG held and never gets an R2T or a record. With a buffer posted
early enough, write 1 gets its R2T before the close record instead.

**Last request ahead of a budget return** (``CLEAR_AFTER_RETURNS`` off). Write 0 on
connection 0 gets its first grant at a limit of 1, both PDUs pass, and the record puts the
unit into the return table. BUDGET 0 closes the connection before a lookup or the ageing
sends the unit. The walk ends write 0 with status 2 (its second grant was never issued),
the last request clears the word and the close record leaves. The unit then reaches the
closed connection. In the RTL the 4-bit units in use wrap to 15 if it arrives after a
reopen, so the reopened connection never gets a grant, and if a grant of the new session
is already out, the unit lets a second grant run past BUDGET.

**Walk frees an entry before reading its link** (``WALK_READS_LINK_FIRST`` off). Writes 0
and 1 wait for a buffer on connection 0, and BUDGET 0 closes it. The walk puts write 0's
TTAG on the free list, which makes its link the end of the free list, and then reads that
link as the next write. The walk stops, the close record leaves with write 1 still listed,
and write 1's TTAG is never freed.

Bench cases for the close
~~~~~~~~~~~~~~~~~~~~~~~~~

The four close counterexamples become these testbench cases. A block of the model is 8 KB
here, so every write is 32 KB, every buffer 16 KB and every PDU 8 KB, and BUDGET 1 allows one
grant of 16 KB. Connections 0 and 1 start each case open with BUDGET 1 and draw from rings 0
and 1. The host answers every R2T with two PDUs of 8 KB. Each case also checks the close rules
of *Melk-NTRX interface* on every record. The engine must not stall: every wait is bounded to
3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - case
     - traffic at the ports
     - expected
   * - reopen behind the close
     - Write responses after 200 cycles. Write A on connection 0 and write C on connection 1,
       one buffer posted to each ring. Both PDUs of A's first R2T, then one configuration
       transfer with BUDGET 0 and BUDGET 1 for connection 0, write B on connection 0, the
       PDUs of C's first R2T, and one more buffer on ring 0. After the close record, one more
       buffer on each ring. Repeat with connection 0 idle, write responses after 64 cycles
       and no other traffic, with write D and two buffers on ring 0.
     - Records of A's grant (status 0) and of A (status 2), the close record, then an R2T
       for B and its records. At most eight beats are taken behind the configuration
       transfer before the close record, and C finishes with two records. For the idle
       connection, the close record and then D's R2Ts and records.
   * - reopen during the close
     - Write A on connection 0 with no buffer posted, 100 cycles after the connection opens
       so that no budget return of an earlier case is still held. Once A's submission entry
       is out, BUDGET 0 and BUDGET 1 for connection 0 in one transfer, write B on connection
       0, then one buffer on ring 0 as soon as the configuration beat is taken, and a second
       one after B's first R2T.
     - A ends with status 2 and buffer ID 0, then the close record, then B's R2T. No R2T
       of connection 0 between the BUDGET 0 and the close record, and B completes.
   * - budget return at the close
     - Write responses after 4 cycles. One buffer posted. Write A on connection 0, both PDUs
       of its first R2T, then BUDGET 0 for connection 0 in a transfer of its own, 0, 5 or 10
       idle cycles behind them (three runs of the case). After the close record, BUDGET 1,
       write A again with a new CCCID, and two buffers on ring 0.
     - Before the close record: A's grant record (status 0, last clear) and A's record of
       status 2. After the reopen: an R2T within 64 cycles of the stream taking the
       write, and never a second R2T of connection 0 before the record of the first.
   * - walk of two writes
     - No buffer posted. Writes A and B on connection 0, then BUDGET 0 for connection 0.
       Afterwards 512 writes of 64 bytes on connections 1, 3, ..., 15 in turn, still with no
       buffer on ring 1, so none of them ends. Closing those eight connections ends them all.
     - Records of status 2 for A then B, each with last set, then the close record. Every
       one of the 512 writes gets a TTAG (none is sent with kind 1 and ``sq_tag`` 0).

Pipeline model
~~~~~~~~~~~~~~

**Stage contents forwarded** (``FORWARDING`` 0, as first planned). Two capsules of
connection 0 enter the pipeline one cycle apart. The second one's grant word register takes
the first one's stage contents, which hold the word as the first one read it (an empty
list). The second write becomes the head, and the first is lost from the list.

**Writes forwarded, check and update in separate stages** (``FORWARDING`` 1). Every grant
word write reaches every younger copy, but the result of an operation exists only in its GU
stage. The correct host sends the two PDUs of one grant with their last header beats one
cycle apart. The second PDU is checked in GC while the first is in GU, against next DATAO
before the first PDU, and fails the DATAO check.

**Command entries not forwarded** (``ENTRY_FORWARD`` off). Two capsules of connection 0
enter two cycles apart. The first makes its write the head. The second's grant word is
forwarded and names that head, but its command entry read was addressed from the word before
the forward, so it has no copy of the head entry and cannot link the new write behind it.

**Prefetch flops without a valid bit** (``PREFETCH_VALID`` off). Connections 0 and 1 each
make a write the head one cycle apart, with two buffers posted. The first grant takes the
buffer in the prefetch flops. The flops still show it while the refill read is on its way,
and the second grant takes the same slot.

**No hold for waiting requests** (``HOLD_ARBITER`` off). PDUs of other connections arrive
every cycle. A capsule's grant issue request waits, and after eight cycles it still has not
entered the pipeline.

Room model
~~~~~~~~~~

**Skid full of requests that wait for the pass queue** (``PASS_ROOM_KEPT`` off, as first
built; run ``room_at_entry`` with no lookups, 64,062 states in 6 s). Six closes and their
markers keep the pass queue busy. A retry pass and the last close wait in the skid while the
close ahead of them leaves U as a marker pass. The pass queue then holds six passes and the
stages are empty. Both requests in the skid wait for room that only the passes can make, and
the passes can come back only through the skid. Nothing moves again. The top-level
run ``close_stall`` stopped in this state with a BUDGET write and a marker pass in the skid
(*Melk-NTRX verification*).

**Hold that counts only the passes in the skid** (``HOLD_COUNTS_SKID`` off, run
``room_hold_passes_only`` with one close, three other requests and four lookups, 156,012
states in 22 s). Two requests that are not passes enter the skid while the count leaves a
place. Lookups keep taking stage A ahead of them until the hold, which did not count them,
rises a cycle late, and every lookup and request in the stages leaves a retry pass. The pass
queue fills to six behind the two requests in the skid, which now wait for room that only
the passes can make. With the whole skid counted, the hold rises before the lookups can
fill the queue.

Placement model
~~~~~~~~~~~~~~~

**A pass ahead of the waiting request in every cycle with room** (``PICK_BOUNDED`` off, as in
release 1.2, run ``place_wait_release_12`` with retries left out and a bound of eight
cycles, 459,925 states in 38 s). Two lookups enter stage A in cycles 1 and 2, and closes C1
to C4 follow through the skid, one every two cycles. The first lookup's verdict
goes into the placement unit, which does not pass it on because the host does not take its
write, and the second one's stays in the verdict queue. In cycle 10 a BUDGET write that does
not close enters the skid behind C1's marker pass while the room input is low. From then on
the room input is high in every other cycle. The marker goes first in cycle 11. In each
cycle without room the next marker pass takes the free place, and in the next cycle it goes
ahead of the BUDGET write. Each marker finds the verdict queue filled by the second verdict,
itself and the marker behind it, so it goes round again. From cycle 13 the state repeats
every two cycles, and the BUDGET write waits for as long as the placement unit keeps the first
verdict. With the pick of release 1.3 or 1.4, the marker that goes ahead in cycle 13 sets
``skid_overtaken``, the pass queue has room in that cycle, and the BUDGET write enters in
cycle 15.

**A clear in the stages while the request waits** (``WAIT_BOUND`` 2, run
``place_wait_short``, 3,627,272 states in 366 s at one thread). Close C1 goes through the
skid and leaves its marker pass, lookups L1 and L2 take stage A in cycles 7 and 8, and
closes C2 to C4 follow. Both lookups leave retry passes. In cycle 15 a BUDGET write enters
the skid behind the first retry pass while the room input is low, and from then on the room
input is high in every other cycle. The retry goes first in cycle 16, and the second retry
goes ahead of the BUDGET write in cycle 18, which sets ``skid_overtaken``. C1's marker has
meanwhile left the placement unit, and its walk ends in cycle 18. Its clear takes stage A in
cycle 19, while a marker pass takes the free place in the skid. In cycle 21 the room input
is high, but with the clear in the stages the passes ahead of the BUDGET write fill the pass
queue, so it cannot enter and ``room_seen`` is cleared. That cycle is not counted, and
cycles 22 to 24 have no room. In cycle 25 the clear has gone and the pass queue has room,
but ``room_seen`` is still clear, so the marker pass goes ahead in the third counted cycle.
Found at one thread. ``make model`` runs this configuration at two threads to stay within
five minutes, so its trace can differ.

**Lookups that fail their check** (release 1.3, run ``place_failed_lookups``
with a pass queue of four places, 1,542,978 states in 114 s). Closes C1 and C2 go through
the skid. Lookups enter stage A in cycles 6 and 7 while the hold is still low, and a BUDGET
write that does not close enters the skid in cycle 7, so the count with it reaches five.
Both lookups fail their check, and each adds a drop verdict and leaves a marker pass. The
first verdict goes into the placement unit, which does not pass it on, and the second stays
in the verdict queue. Four markers then go round, one every two cycles, each finding the
verdict queue full with the marker behind it, and the count stays at five. ``sched_room``
stays low, so ``room_seen`` stays clear and a marker goes ahead of the BUDGET write in every
other cycle although the room input is always high. From cycle 11 the state repeats every
two cycles. With entry room the BUDGET write is not taken in cycle 7, because it would leave
no place for L2.

**Clears while the request waits, with failing lookups** (entry room, pass queue of four
places, ``WAIT_BOUND`` 3, 2,807,369 states in 123 s at two threads, not in ``make model``).
Lookups L1 and L2 take stage A in cycles 1 and 2 and both fail their checks, and closes C1
and C2 follow through the skid, so four markers and four walks are to come. The host takes
both lookups' writes. Lookup L3 takes stage A in cycle 16, and in cycle 17 a BUDGET write
enters the skid behind a marker pass while the room input is low. The marker goes first in
cycle 18, and another marker pass goes ahead in cycle 20, which sets ``skid_overtaken``. A
walk ends and its clear takes stage A in cycle 25. In cycle 30 the room input is high while
the clear is in W, so the pass queue has no room and ``room_seen`` is cleared, and in cycle
31 L3's retry pass goes ahead in the third counted cycle. The next walk ends in cycle 31,
its clear takes stage A in cycle 32, and in the same way ``room_seen`` is cleared in cycle 36 and
a marker pass goes ahead in cycle 38, the fourth counted cycle.

Decisions
---------

These points were open in the specification, or found wrong by the models. The RTL follows
them. Those seen at the ports belong in *Melk-NTRX interface*.

Closing a connection with work in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fatal error or a BUDGET write of 0 can close a connection that has a grant outstanding,
grants whose data is still being written, budget returns waiting in the return table, and
writes queued behind them. The close runs as *Melk-NTRX interface* (Closing a connection)
gives it, with these points for the RTL.

- The close clears the limit and grant valid, sets the closing bit, and sends a close
  marker into the verdict stream behind every verdict of that connection already sent.
  The marker carries the head TTAG, whether a grant was cut, and the cut grant's slot.
- Grants that were already complete finish as usual (record, budget return into the table,
  slot release, and TTAG release on the write's last grant).
- When the marker leaves the placement unit, every earlier host write of the connection has
  its response. The scheduler then walks the detached write list from the head, reading
  each link before the entry goes onto the free list. Every write in the list ends with one
  record of status 2, bytes 0 and last set, and its TTAG is freed. The cut grant's units
  are not returned, because the last request clears the units in use.
- The record of the write whose grant was cut carries that grant's buffer ID, frees its
  slot and counts as the grant's record, so records of the connection stay in grant order.
- The last request of the close is offered to the skid only once the return table holds
  no entry of the connection. The skid takes requests in order, so every return of the old
  session that was sent as a request enters ahead of it. A closing connection's entries
  should be offered at once, without the 32 to 64 cycles of ageing. Dropping the
  connection's entries when the marker leaves placement works as well, because the last
  request clears the units in use anyway. The close configuration passes with that
  instead (``MARKER_DROPS_RETURNS`` on and ``CLEAR_AFTER_RETURNS`` off, 3,754,504 states,
  checked once at one thread in 300 s).
- A non-zero BUDGET write to a closing connection waits until the last request has entered
  and the close record is queued, and the stream waits with it.
- The skid must let other requests pass a BUDGET write that waits for its connection's
  close. The budget returns and the last request that end the close come through the same
  skid, so a reopen that blocks the skid's head, or a ``cfg_budget_valid`` held high in
  front of ``sreq_ready``, hangs the engine (counterexample above).

Budget
~~~~~~
Budget
~~~~~~

- Budget left is BUDGET minus the units in use when that is positive, and 0 otherwise.
  Lowering BUDGET below the units in use only stops new grants until records bring the
  units down.
- Units in use never exceed the largest BUDGET (15), so 4 bits hold them. This frees one bit
  of the grant word.

Write lists
~~~~~~~~~~~

- The capsule handler writes the new entry (CCCID, length, end-of-list link, no slot) when it
  allocates the TTAG, before the grant issue request enters the tracker.
- The grant word caches the head entry's link as its next TTAG. An append to a list of one
  entry writes both the head entry's link and the grant word's next TTAG.
- When the head advances, the list tail moves from the old head entry to the new one.
- A 9-bit TTAG has no spare value. The end of a list is a link equal to the entry's own
  TTAG. An empty list is marked in the last offset field, which has no use while no grant
  is outstanding, so the bit freed above stays spare.

Grant issue
~~~~~~~~~~~

- A grant is tried on every event that can enable one: an append to an empty list, a header
  that completes a grant, a budget return, a BUDGET write, and a wake-up from the ring.
- The prefetch flops carry a valid bit, cleared by a take and set when the refill read
  returns. A grant that finds it clear does not issue.
- A connection whose head cannot be granted for lack of a buffer joins its ring's wait
  queue (one bit a connection and a FIFO of up to 128 connections). When the prefetch flops
  hold a buffer and the queue is not empty, a wake-up for the connection at its head enters
  the grant pipeline. Like any other grant, it takes the oldest posted buffer.

Forwarding in the grant pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan forwarded the newest stage contents of the same connection into the grant word
register. That forwards the word as an older operation read it, not as it will write it.
The pipeline model passes with the following. Without the forwarding of writes, of results
or of command entries it gives the counterexamples above.

- Every grant word write is forwarded into every younger operation of the same connection
  in the read, GW and CE stages. This includes the read issued in the cycle of the write,
  because the register file returns the old word.
- An operation makes all its decisions in GC: the check, next DATAO, completion, the advance
  of the list, the grant decision with its slot from the prefetch flops, and the new budget
  in use. The operation directly behind it on the same connection takes that result from
  the GU stage register when it reaches GC. This makes the loop one stage long, so two
  PDUs of one grant one cycle apart both pass, and a PDU behind a grant-completing PDU is
  checked against the new grant exactly as a one-at-a-time engine would check it.
- The model computes the whole result in GC. The R2TL and last-offset arithmetic can stay in
  GU if the operation behind does its DATAL check (the last check in the order) in GU
  against the forwarded word. We did not model that split.
- Every command entry write is forwarded into the entry copies of younger operations with
  the same TTAG. An operation also carries the entries it read and wrote, and a younger
  operation whose forwarded word now names a head or next TTAG that it did not read takes
  that entry from the operation ahead. An append carries the new write's entry, and an
  advance carries the new head's entry.
- With this forwarding no operation is ever stalled, so the lookups need no backpressure.

Arbiter
~~~~~~~

- An H2CData lookup always takes the read port in its cycle. Any other request still
  waiting at the end of a cycle raises ``h2c_hold`` for the next cycle, which leaves the
  read port free. Capsules, records, BUDGET writes and wake-ups then take turns in round
  robin. At the model's size no request waits more than eight cycles.
- ``cfg_budget_ready`` is given in the cycle in which the BUDGET write enters the pipeline.
  The front end makes no lookup before then, so the write takes effect before any PDU
  behind it.

Buffer offset and grant length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant word holds next DATAO and the last offset but not R2TO, so the tracker cannot form
DATAO minus R2TO or the grant's R2TL. A PDU passes only at the next expected DATAO, so its
offset in the buffer equals the bytes already accepted for the grant. The placement unit
keeps that count as the slot's fill count, and the grant's R2TL is the count after its last
PDU. The message model places every block at the fill count and checks it against DATAO
minus R2TO.

Points the RTL must still settle
--------------------------------

These are outside what the models check, but the models had to assume an answer.

- Each header needs two command entries: the head entry for the verdict's slot and CCCID,
  and the next entry for the R2T that may follow. The plan counted only the second. The
  command table is two single-port macros banked by TTAG bit 0, so the two reads collide
  when both TTAGs have the same bit 0, and an append also writes up to three entries, the
  third a link write that the command write buffer merges with the entry or fills from the
  macro (*Protocol part*, Appends). The model takes both reads in one cycle and ignores port
  conflicts. It takes every append as one operation, so neither the link write nor its fill
  is modelled.
- A fatal error is found in GC, three cycles after its lookup, so up to three later headers
  of the same transfer can already be in the pipeline. The interface says the rest of the
  transfer is dropped, while a PDU on a closed connection gets a termination of code 7. The
  tracker can tell them apart only if each header event says whether it starts a new
  transfer. The pipeline model treats every later header as a new transfer.
- The close marker and the verdict's offset and length (above) change what the tracker
  sends to the placement unit, and *Unit interfaces* must follow.

What the models leave out
-------------------------

- Sizes are the smallest at which requests collide: two connections, three writes, two or
  three slots, one ring, and blocks in place of bytes. Every write has the same length, and
  the message model always grants two blocks (a budget-limited R2TL below the buffer length
  is left to the testbench). MAX_R2TL, digests, framing errors, untagged writes over 256 KB,
  resets and BIST are not modeled.
- The message model takes each event whole. Each step of a close walk is one event, and
  host writes and their responses are one step in order, as AXI gives them for one ID.
- The return table and the skid are modeled in the close configurations only
  (``TRACKER_QUEUES``). In the others a record returns its budget at once and a BUDGET
  write takes effect when it is read, as before. With both in, messages_faulty and
  messages_reopen ran past eight minutes.
- A failed check closes the connection at its lookup. In the RTL the fatal error is found
  three cycles after its lookup and then enters through the skid, so a BUDGET write close
  behind the failing PDU must still be held as a reopen. The model does not cover that
  timing.
- Once its connection closes, the correct host sends no more PDUs of its R2T. The rest of
  the transfer (terminations of code 7) is not modeled, nor a PDU of the old session that
  reaches the reopened connection, which fails the TTAG check and closes it again. The
  controller must not reopen before the old transfer has ended on the stream.
- In the message model the faulty host sends one PDU. The combination of a faulty PDU with
  two BUDGET writes ran past five minutes, so faulty PDUs are checked with no BUDGET write
  and with one (the reopen after a fatal error), and two BUDGET writes with a correct host.
  With a write sent again after its close, the faulty PDU on either connection ran past
  fifteen minutes (12.8 million states and the liveness pass unfinished), so
  messages_close_fault sends it on connection 0 only.
- The message budget configuration uses two slots. With two slots both buffers are held by
  the outstanding grants, so a BUDGET written below the units in use cannot lead to a grant
  there. With three slots the same configuration passed once (6,039,772 states, 270 s),
  too close to the limit to keep in ``make model``. The budget wrap counterexample runs
  with three slots.
- In the pipeline model only connection 0 sends the faulty PDU, with one of its own TTAGs,
  and only one cycle behind one of its operations, where the forwarding decides the
  outcome. Other distances are left to the message model. BUDGET writes only close
  connection 0 or raise its limit, with no reopen.
- The pipeline faulty, budget and arbiter configurations check safety only, because rumur's
  liveness pass did not finish within five minutes at that size. Liveness is checked with
  the correct host.
- The pipeline model has no placement unit, termination descriptors or R2T port
  backpressure. A record is a request that may arrive at any time after its grant
  completes. Port conflicts on the single-port command and ring macros are ignored.
- Records, host writes and posts arrive at any time in both models, but without their own
  ports' timing. The ring refill latency is taken as two cycles.
- The placement model has no connections, so the stage B compare on the same connection,
  the held BUDGET write and its reopen are not in it, and budget returns and wake-ups are
  not sent. Its verdict queue has three places and its placement store one (see Placement
  model).
- The placement model folds the host responses into the cycle in which a marker leaves the
  placement unit, and does not queue grant dones behind a walk. A data verdict leaves at any
  time, so a PDU whose payload the hold stops (*Design review*, row P5) is not covered.
- The R2T queue, the record queue and the write buffer are one room input, free in every
  cycle. The hold does not follow it, but may rise where that changes the entry room. The
  walk takes any number of cycles, the shortest being one.
- The placement model checks liveness with three closes, a BUDGET write and one lookup, and
  the wait bound for safety only with four closes and two lookups, or with failing lookups
  at a pass queue of four places (six outside ``make model``). The bounds of three and four
  cycles are shown at these sizes and not derived by hand for larger ones.
