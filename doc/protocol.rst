Protocol part
=============

The protocol part (``ntrx_protocol``) sits on the north and south edges of the block. It
stages submission entries and hands TTAGs to writes, checks every H2CData header against its
connection's grant, sizes and sends the R2T descriptors, sends records, and keeps the host
buffers posted by the controller. Its ports are given in *Melk-NTRX interface* (Submission
port, Record port, R2T port, Descriptor post) and its signals to the other parts in *Unit
interfaces*. The decisions of *Grant protocol models* are followed unless stated below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - job
   * - ``ntrx_capsule_handler``
     - write classification, SQE staging in two 64x256 macros, TTAG answers, ``sq_`` port
   * - ``ntrx_solicit_tracker``
     - grant words in two 128x64 register files, the request skid and arbiter, the grant
       pipeline with its checks, verdict queue, ``h2c_hold``, closing bits
   * - ``ntrx_r2t_scheduler``
     - command table in two 256x64 macros, free TTAG lists, grant sizing, budget returns,
       buffer waits, passes, records and R2T descriptors, the close walk
   * - ``ntrx_desc_rings``
     - post skid, slot pools, posted lists, head buffers, the grant's rewrite of the slot
       word, slot reads for the placement unit
   * - ``ntrx_gated_queue``
     - first-in first-out queue with an output register and a clock-gated store, used for
       R2T descriptors, records, passes, verdicts, write commands and TTAG answers

Formats
-------

The grant word of connection ``c`` lies in register file ``^c`` (XOR of all eight bits) at
address ``c[6:0]``. Offsets are inclusive, so the last byte of a 256 KB command fits in 18
bits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 3:0
     - limit
     - BUDGET in 16 KB units, 0 for a closed connection
   * - 7:4
     - in use
     - units held by grants without a record (a return never takes it below 0)
   * - 8
     - listed
     - the connection has a write list
   * - 9
     - valid
     - a grant is outstanding
   * - 18:10
     - TTAG
     - head of the write list, the granted write while valid is set
   * - 27:19
     - next
     - the TTAG after the head, equal to the head for a list of one
   * - 45:28
     - next DATAO
     - offset the next PDU must carry
   * - 63:46
     - last
     - last byte offset of the grant. With listed set and valid clear, bit 0 is the leave
       flag and bits 17:9 hold the list tail of a head that waits to leave its list

The command entry of TTAG ``t`` lies in macro ``t[0]`` at address ``t[8:1]``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 15:0
     - CCCID
     -
   * - 33:16
     - length
     - data length, 0 for 256 KB
   * - 42:34
     - link
     - next TTAG of the write list or of the free list. A link to itself ends a list
   * - 51:43
     - tail
     - list tail, kept in the head entry only
   * - 60:52
     - slot
     - buffer slot of the write's current grant
   * - 63:61
     -
     - unused

A buffer slot is ``{ring, index}``. Its word lies in macro ``index[0]`` at address ``{ring,
index[7:1]}``, so the slots of each ring alternate between the two macros. A posted slot holds
the descriptor and its link. Once a grant takes the slot, the word is written again with the
grant's R2TL over the length and R2TO over the link, and the placement unit reads it in that
form.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 63:0
     - address
     - host address
   * - 81:64
     - length
     - buffer length, 0 for 256 KB (posted), R2TL (taken)
   * - 90:82
     - buffer ID
     -
   * - 108:91
     - link
     - index of the next posted slot of the ring in bits 98:91 (posted), R2TO (taken)

Grant pipeline
--------------

Every request passes the same seven stages. Only stage U decides, and the others read and
forward.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - A
     - arbiter picks a lookup, or else the oldest request of the skid, and issues the grant word read
   * - B
     - grant word from the register file, replaced by the word in W or X of the same
       connection. Command reads are issued for the head and the next TTAG, addressed
       straight from the word
   * - C
     - command read data with buffered writes applied
   * - D
     - entries with W's writes applied, candidate grant (TTAG, R2TO, bytes left) and a new
       TTAG taken from its free list. The parsed header arrives, three cycles after the lookup
   * - U
     - checks, list advance, budget return, grant sizing with the ring's head buffer,
       verdict into the verdict queue
   * - W
     - grant word written, and the descriptor, pass, wait and command writes leave
   * - X
     - the word written in W, kept for the read issued in W's cycle

Checks run in the order of *Melk-NTRX interface*: framing (1) from ``h2c_err``, closed (7),
digest flags (8) and header digest (3) from ``h2c_err``, TTAG (4), DATAO (5), then DATAL (6)
for the length against the grant, where ``h2c_err`` reports the front end's own DATAL check
first. A failed check on an open connection closes it (see Connection close) and, like every
failure, sends one termination descriptor and a drop verdict. For a header whose ``h2c_err``
is 8, 3 or 6, W also tells the front end whether that fault decided the error
(``h2c_fault_valid``, ``h2c_fault_drop``), since only then is the rest of the transfer
dropped.

Seven cycles
~~~~~~~~~~~~

We count from the edge that takes the last header beat into the skid. The lookup cycle is
the next cycle and is counted as cycle 1. The worst case is the last PDU of a command with a
second write queued:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - register loaded at its end
   * - 1
     - A
     - grant register file address (the front end's aligned header loads too)
   * - 2
     - B
     - grant word (its next TTAG addresses the command macro in this cycle)
   * - 3
     - C
     - command entry of the next write (CCCID and length)
   * - 4
     - D
     - grant check inputs with the parsed header
   * - 5
     - U
     - grant update with the new grant, its slot from the ring's head flops
   * - 6
     - W
     - R2T output register
   * - 7
     -
     - ``r2t_valid`` high

So ``r2t_valid`` rises six cycles after the start of the lookup cycle, at the seventh edge
after the accepting edge. A termination leaves by the same stages. When the framing of an
H2CData header fails before its last header beat has left the aligner, the lookup goes with
the aligner's error item instead, at most one cycle later than the header's own lookup would
have gone, so that termination also comes within seven edges. No register is spare. The
218 ps register file read is registered in B before any compare, and only the command macro
address is taken from the read data through the bypass multiplexer.

Bypass
~~~~~~

The register file returns the old word when it is written in the same cycle, so B takes the
word of W or X when either holds the same connection. D takes W's word, and its entries take
W's command writes and the writes that U prepared in D (the list update of a new write and
the old tail's link of an append), which W makes in the next cycle. A link write changes only
the link of the entry it meets. U works on the result that W has just written when
the request ahead was of the same connection, which lets two PDUs of one grant pass one cycle
apart. A grant that D prepared from an older word is not issued, and a retry pass tries it
again. Command reads see the write buffer, so an entry written but not yet drained is never
read stale.

Requests and arbitration
------------------------

Lookups never wait, and a lookup takes stage A in the cycle it is valid. Fatal errors, BUDGET
writes and scheduler requests first enter a two-place request skid, which takes one request
whenever a place is free. A fatal error and a BUDGET write enter in the order in which they
reached their ports, the BUDGET write first when both came in the same cycle. A fatal error
also waits at its port while a BUDGET write is in the skid. Otherwise either takes a free
place ahead of a scheduler request. The readies to the front end and to the scheduler thus
come from flops, and the late ``h2c_lookup_valid`` only decides whether the oldest request
enters stage A.

The oldest request enters when no lookup is valid and

- the stage B request is of another connection,
- the queues have room (below),
- for a new write, no write is in stage B or C, both free lists have their next TTAG ready,
  and a write in stage D is allowed only while both lists also have the TTAG after it ready,
- for a new write, its connection has no request in stage C. Every older request of the
  connection is then in stage W or beyond when the write is in stage C, and the write takes
  that request's word and entry writes on its way into stage D, where it decides, or finds
  them in the command write buffer. Writes of one connection can thus enter three cycles
  apart.

Only the compare with stage B is made in the cycle itself. Whether a waiting request's
connection has a request in stage C, and the register file bank of its connection, are worked
out a cycle ahead and kept with the request in the skid. The type, connection and argument that enter stage A follow ``h2c_lookup_valid`` alone, so the
arbiter's decision reaches only the read enables and the stage B valid flag.

A new write is taken into the skid only while no write is in the skid, so the other place
stays free for a pass, a fatal error or a BUDGET write while a write waits there. Writes would
keep their order without this rule, since the pick passes only a held BUDGET write. The
scheduler offers requests in the order passes, budget returns, buffer wake-ups, new writes.

Appends
~~~~~~~

A new write on an empty list becomes its head, and one on a list of one writes the head
entry's link. An append to a list of two or more must also set the link of the old tail,
whose entry is not read. The write does it in D with a third command write, a link write,
which carries only the link to its own TTAG, beside the head's new tail and its own entry.
Every list is therefore whole once its last append has left D. The stages behind take the
link into the entries that they hold (Bypass), and the command write buffer merges it with
the rest of the entry (Command table). No append needs a pass through stage A, so the
capsule rate does not depend on the order of connections.

``h2c_hold`` is a flop. It rises

- during initialization,
- when the R2T queue could not take the requests in flight and one more, or the pass queue
  the requests in flight and in the skid and one more (below),
- when the command write buffer could overflow (below),
- when the verdict queue could not take every lookup already made and two more,
- with a BUDGET write or a fatal error and while either waits in the skid, so that it enters
  ahead of every lookup behind it (this includes a reopen held for a close, below),
- when lookups have taken stage A from a ready request in three cycles running.

Pass queue room
~~~~~~~~~~~~~~~

Every request in stages B to U may still add a pass, and a pass comes back through the
request skid. The pass queue (six places) can therefore drain only through the skid and
stage A, and its room is counted so that the skid never fills with requests that wait for it:

- A pass in the skid keeps its place in the count. It enters stage A with no check of the
  pass queue, because it takes back only its own place, and it is picked ahead of an older
  request that is not a pass.
- Since release 1.3, only one pass goes ahead of such an older request while stage A has room
  for it (``skid_overtaken``). After that the older request is picked first, as long as the
  pass queue had room for it in the last cycle in which the R2T, record and buffer rooms were
  there too (``room_seen``). Without that room passes still go first, so the pass queue keeps
  draining. The pick reads both from flops. *Melk-NTRX specification*, Request skid, gives
  the bound that follows.
- Any other request enters stage A only while the passes queued, the passes in the skid and
  the requests in stages B to U leave a place. The requests in the stages count lookups,
  markers and clears too, since each of them may leave a pass.
- When both places hold passes, the older goes first. A pass that the stage B compare holds
  back is not passed by the older request.
- A fatal error, a BUDGET write or a scheduler request that is not a pass enters the skid
  only while the passes queued and every request in the skid and in stages B to U leave a
  place (``pass_room``). A pass from the scheduler takes the free place otherwise.
- Since release 1.4, a fatal error or BUDGET write also leaves a place for the lookup that
  may take stage A in the same cycle while ``h2c_hold`` is low (``entry_room``, from
  ``pass_room_two``). A scheduler pass still gives way to it on ``pass_room``, so in a cycle
  in which only that place is missing neither enters. The skid's data registers take the
  offer in any case, and only its valid bit and pass flag wait for the entry.
- ``h2c_hold`` counts as ``pass_room`` does, with one place more for the lookup in the
  cycle that it rises. A fatal error or BUDGET write that ``pass_room`` refuses waits at its
  port, as it does while the skid is full.

``h2c_hold`` stops every beat, payload included. A PDU whose header was looked up before the
hold rose can therefore wait for its payload while markers go round. The placement unit takes
the markers of other connections behind its verdict meanwhile. A probe of run ``close_stall``
on the RTL before this change saw the stream stop in the middle of a PDU of connection 1
while the verdict queue went from five markers to none, and on the new RTL the verdict queue
fills with markers and drains again while the stream is held, and the run ends. We have no
proof of this for every order of events, because the room model takes verdicts in any cycle.

As first built, only the entry into stage A checked this room, and it counted the passes
queued and the stages alone. Close markers that went round behind a full verdict queue could
then fill the pass queue while a BUDGET write and a marker pass sat in the skid, and neither
could enter again. The top-level run ``close_stall`` (32 closes behind a 4 KB write with
120-cycle responses, from the all-ones start) stopped there for good with the stream held.
The Murphi model ``grant_room`` (*Grant protocol models*) finds that state with the old
count and shows with the new one that every state can reach the empty engine.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - order
   * - stage A
     - lookup, then a pass of the skid, then the oldest request of the skid; since release
       1.3 the oldest request goes ahead of a pass once a pass has gone ahead of it and the
       pass queue had room for it, and since release 1.4 a fatal error or BUDGET write enters
       the skid only with a place for a same-cycle lookup (Pass queue room)
   * - grant register files
     - one read (A) and one write (W) a cycle, and initialization writes both files
   * - command macros
     - initialization, pipeline reads, close walk reads, free list refill reads, buffered
       writes
   * - ring macros
     - the rewrite of a taken slot, a post that has waited a cycle, head reads (ring 0
       first), placement slot reads, post writes
   * - scheduler requests
     - passes (the close marker pass among them), budget returns, a close's clear, wake-ups,
       new writes

Command table and free lists
----------------------------

Each command macro holds one free list of its 256 TTAGs, threaded through the link field.
The first three free TTAGs of each list are in flops. A write takes the first in stage D and
the third is read back from the macro afterwards. A new write enters stage A only while both
lists have their next TTAG ready (see Requests and arbitration). A write on a closed or closing connection takes its TTAG in the same way. A
TTAG is pushed in front of its list in the cycle after the final record of its write has been
taken on ``cpl_``, whether that is the last grant's record, a walk's status-2 record or the
record of a write on a closed connection. A new write takes its TTAG from the bank opposite
its list tail (on an empty list, from the bank with more free TTAGs), and from the other bank
only when that free list is empty. So the head and next entries of a list tend to lie in
different macros and are read together; run ``same_bank`` covers lists whose entries share
one.

After ``run_init`` both lists are threaded in 256 cycles, one entry of each macro a cycle,
while the tracker clears the 128 addresses of both grant files. ``init_busy`` is high
meanwhile.

Writes wait in a buffer of eleven places shared by both macros, for a cycle in which their
macro is not read. Up to four join in a cycle: three from stage W and a freed TTAG. A write
replaces any older one of the same entry, so the buffer drains in any order and a read finds
at most one match. A link write that finds the entry's write in the buffer takes that write
with the new link. Otherwise it waits in a place of its own, flagged as a link write, and a
read that finds it takes the link from it and the rest from the macro. Such a place drains in
two cycles free for a drain: the first reads the entry, the merged entry is kept in a fill
register of the macro, and the second writes it. The macro drains nothing else in between. A
newer write of the entry that joins meanwhile drops the fill, and the place it takes drains
in its turn. Lookups may read both macros every cycle, so the bound does not count on
drains. The load is the buffer plus every write still to come from stages B to W (three for
a new write, one for any other request), plus one place for each queued record. A record
keeps that place for the push of its TTAG until the push joins the buffer, so the push needs
no mark of its own. Requests and records are taken up to a load of eight, a new write up to
six, and lookups are held from ten. One lookup and one request with a record can join past
these marks before the hold acts, which reaches exactly eleven.
The buffer count sees drains and records leaving one cycle late, so that neither the macro
read decision nor ``cpl_ready`` reaches it. The load takes the drains of the last cycle off
from a flop of their own, and a record leaving leaves it high by one for a cycle, which only
makes the marks stricter.

Grants
------

R2TL is the least of the bytes not yet granted, the buffer length, the budget left (limit
minus units in use) and MAX_R2TL. A grant holds ``ceil(R2TL / 16 KB)`` units, and the budget
caps every grant below 256 KB. The last offset and the units of each of the four sizes are
formed beside the compares, because the budget comes late from the checks.

One grant per connection is outstanding. The next one is tried by the header that completes
the current grant, and also by an append to an empty list, a budget return, a BUDGET write
and a wake-up. When a command's last grant completes, its head leaves the list and the next
entry becomes the head, taking the list tail with it. If the next entry was not read (head
and next in one macro), the head waits in the word with the leave flag set and a retry pass
moves it.

Budget returns
~~~~~~~~~~~~~~

A record's units wait in a return table of 16 entries. The next lookup of the connection
carries them in its request, so returns cost no cycle of stage A while traffic flows. An
entry is sent as a request of its own when it is 32 to 64 cycles old, or at once while 12
or more entries are used. The entry to send is chosen a cycle ahead, and neither a lookup
nor a new return touches the entry offered in that cycle. A lookup without a header event
behind it still applies the units it carried and sends a retry pass.

Buffer waits
~~~~~~~~~~~~

A grant that finds no buffer in its ring sets the connection's bit in the ring's wait map
(128 bits a ring, bit ``c[7:1]``). Each ring scans its map in groups of 16 from a rotating
position and offers one wake-up at a time while the ring has more posted buffers than
wake-ups on their way. The compare is registered, so it counts the wake-ups that will be on
their way in the next cycle, including one taken in this cycle. An earlier version counted
one more in every cycle and never woke a connection for a single posted buffer, which hung
a ring whose other slots were all held (top-level run ``resets``, and the unit run
``single``). The wake-up retries the grant, which then takes the oldest posted
buffer like any other grant. The models kept a FIFO of waiting connections beside the bits,
which would add 1,792 flops for the two rings. The maps alone visit the waiting connections
in turn.

Connection close
----------------

A BUDGET write of 0, a fatal error from the front end and a failed header check close an
open connection in stage U. We follow the close marker of *Grant protocol models* and the
proposal in the specification, with the walk in the scheduler. A close on a connection that
is already closed or closing changes nothing (a fatal error still sends its termination).

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - step
     - where
     - work
   * - 1
     - tracker, U
     - limit set to 0, the rest of the grant word kept as it was. A marker pass is queued
   * - 2
     - tracker, U
     - the marker pass reads the word and the head entry and pushes the marker into the
       verdict queue, behind every verdict of the connection
   * - 3
     - placement
     - the marker travels as a placed verdict without data that ends a grant, reads the slot
       of a cut grant, and comes back on ``gdone_*`` with ``gdone_close`` once every burst
       ahead of it has its response
   * - 4
     - scheduler
     - the connection's budget returns still in the table are dropped and the cut grant's
       slot is released. The walk reads each entry and sends its record of status 2, one
       write a cycle. Each TTAG goes back onto its free list once its record has been taken
       on ``cpl_``
   * - 5
     - tracker, U and W
     - the clear writes an empty grant word, clears the closing bit and sends the close
       record (status 4)

The limit of 0 is what later requests see: headers get code 7, new writes get their status-2
record at once, and no grant is tried. Grant valid, the head, next and last fields stay, so
the marker pass finds the list and the cut grant as the close left them. The marker carries:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - verdict field
     - marker content
   * - ``vrd_place``, ``vrd_grant_last``
     - 1, so that placement treats it as a grant that ends without data
   * - ``vrd_has_data``
     - 0
   * - ``vrd_close``
     - 1
   * - ``vrd_ttag``
     - first write to end: the head, or the next entry while the head waits to leave its list
       (that head's own record frees it)
   * - ``vrd_cccid``
     - bits 8:0 the list tail, bit 9 set while a list is left
   * - ``vrd_cmd_last``
     - a grant was cut, its slot in ``vrd_slot``

An append writes the old tail's link in its own pass, and a write on a closing connection
appends nothing, so every list that a close walks is whole.

Close requests
~~~~~~~~~~~~~~

The marker pass and the clear use the request code of the void request with bit 4 (marker)
or bit 5 (clear) set in the argument. A void request is made only in stage U from a lookup,
so the code is free in stages A to D. The marker pass reads the head entry like a new write.
In U it pushes the marker only while the verdict queue could take it, the lookups already made
and one more, and markers in stages B to U count toward ``h2c_hold`` like lookups. Without
room the marker goes round as another pass. A marker pass waits in the skid like any pass
(see Pass queue room), and the clear, which frees the placement unit ahead of it, does not
use the skid.

The clear comes from the scheduler on a port of its own and takes stage A ahead of the skid,
after lookups. It adds no pass and no descriptor, so it needs only room for its record, which
it pushes from W like a write on a closed connection: the record load (see Records and
descriptors) must be at most two. No request in the skid can hold it up. A budget return of
the old session still in the skid then finds the cleared word, or the reopen ahead of it with
nothing granted, and saturates at 0.

The closing bits (256 flops) are set and cleared from stage W, which keeps the check results
off their enables. Only one BUDGET write waits in the skid at a time. A non-zero one whose
connection is closing, or sits in stages B to W where a close may still be decided, is held,
and the other place serves every other request, which passes it. A fatal error waits at its
port instead, so that it never passes a BUDGET write. The held flag is registered from the
closing bit of the waiting write's connection, so the pick of the skid entry comes from flops.
A BUDGET write that cannot enter leaves the place to the scheduler. BUDGET writes thus enter
the skid one every two cycles.

Writes reach the pipeline through the capsule handler's queue and the scheduler, so a BUDGET
write or a fatal error could overtake a write ahead of it on the stream. Both therefore wait
until every write sent to the scheduler has its TTAG answer (``writes_open``). A header check
cannot wait, so a write whose capsule is ahead of a failing H2CData PDU can still reach the
pipeline after the close. It then ends at once with its own status-2 record.

Walk
~~~~

The walk takes the marker's grant done only while no other walk runs, so closes end one at a
time in marker order. Other grants done wait during a walk. Its read of the command macro
comes after the pipeline's reads and before the free list refills. The next address is taken
from the link on the macro output in the cycle of the record, so the walk ends one write a
cycle while its bank is free, the record load is at most one, and the write buffer is below
its mark. A record or a buffered write that has to wait keeps the entry in flops. The next
walk may start while a clear is on its way.

A close drops the units of its connection still in the return table. Units carried by a
lookup or sent as a request enter the pipeline ahead of the clear, and the clear writes the
units in use to 0 with the rest of the word, so no return of the old session reaches a
reopened connection. The cut grant's units are not returned.

Close time
~~~~~~~~~~

We count from the edge that takes the last response the marker waits for. Placement needs
about five cycles to pass the marker on (response, idle, phantom entry, answer, grant done).
The walk reads the first entry one cycle after it takes the grant done and then ends one write
a cycle. The clear enters stage A in the cycle after the last write, and its record is queued
five cycles later, from W. For a list of *n* writes that gives about *n* + 15 cycles without
contention. The unit run ``close_long`` measures 520 cycles for 512 writes from the grant
done to the close record on ``cpl_``, so the 600-cycle bound of *Melk-NTRX interface* holds
with about 70 cycles to spare for a close that runs alone. A pipeline read of the walk's bank,
a full record queue or write buffer, and the walks of closes ahead in marker order each delay
it.

Descriptor rings
----------------

Each ring is a pool of 256 slots. A free bitmap per ring gives a free slot, which is
reserved in flops so that a post needs no search. A post writes the ring's previous newest
descriptor with its link to the new slot, and the newest one waits in flops until the next
post or until the reader needs it. The reader follows the links one slot a cycle, taking the
next address straight from the macro output, and keeps a queue of three head buffers (index,
length, address and buffer ID) for the scheduler, which sees the first two. When the reader
reaches the newest descriptor, it moves it from the flops into the queue without a macro
access. A grant takes the head, and the slot is freed only when the grant's record is taken.

The take reaches the queue a cycle after the grant, so a grant in that cycle is sized from
the second entry. A head read to refill the queue is issued in the cycle of the take at the
earliest and its descriptor is usable two cycles later. With two entries, a grant that
followed two grants in consecutive cycles therefore found no head although the posted list
held buffers, and its connection waited for a wake-up. In the top-level run
``rate_control`` this happened on 49 of 176 grant tries and gave 2.03 cycles per R2T,
although the ring macros were idle in a quarter of their cycles (few placement reads fall in
that window, so a grant costs three accesses there). The third entry lets the reader run one
descriptor further ahead.

The next reserved slot is taken from the other macro when that macro has a free slot of the
ring, so that the posted list, and with it the head reads, rewrites and placement reads of
each grant, alternates between the macros. With the lowest free slot instead, the rate case
below needed 2.3 to 2.5 cycles per R2T.

``desc_ready`` and ``desc_space`` come from flops. ``desc_ready`` is low while the
descriptor at the head of the two-place post skid names a ring with no free slot, while the
skid is full, and while ``ports_open`` is low. ``desc_space[r]`` is high while ring ``r``
has at least two free slots beyond the descriptors in the skid. A slot read of the placement
unit waits for a cycle in which its macro has no rewrite, late post or head read, and is
answered two cycles later.

Grant rewrite
~~~~~~~~~~~~~

At a grant the scheduler registers the slot beside the take, and the write stage holds the
grant's R2TO and R2TL in the same cycle. The take pops the head, and the rings register the
head's address and buffer ID with R2TO, R2TL and the slot. In the next cycle, two cycles after
the grant, the whole word is written into the slot's macro. This write has the macro to
itself in that cycle, because the macros take no write mask and a lost write would leave the
placement unit with the posted length and link. Head reads, placement reads and posts of
that macro wait a cycle. A check holds that the write reaches the macro pins in its cycle, and
another that the take pops the head that the grant was sized from.

The macros serve, in this order, the rewrite, a post that has already waited a cycle, head
reads, placement reads and new posts. The late post is known from flops, so it stays off the
head read address path, and a post waits at most a few cycles (the top-level testbench fails
a post that waits five cycles under ``desc_space``).

Every grant costs its ring four macro accesses while the posted list is long: the post, the
head read, the rewrite and the placement read. Two macros then give at most one grant every
two cycles. The unit run ``rate_r2t`` sits exactly on that bound (every ring macro cycle
used, 450 head reads, posts, rewrites and placement reads on each macro over 900 grants),
so its 2.00 cannot be improved by arbitration or queueing. Only removing one of the four
accesses can, for example with a write mask on the ring macros or a place for R2TO and R2TL
outside the ring macros.

Capsule handler
---------------

A capsule is a write when opcode bits [1:0] are 01 and its data length is not zero. Every
entry is written into the staging macros in the cycle it is taken, and its connection and
class go into flops behind a clock gate of its own. A write of 256 KB or less is sent to the
scheduler for a TTAG through a write queue of four places (connection, CCCID and length), and
the answers come back in write order into a 64-place queue, so they pair with the staged
writes without an index. ``cap_ready`` falls while the write queue could not take one more.

The tracker takes a new write into stage A at most one in three cycles, whatever the
connections (see Appends), so write capsules come one every four cycles or better in any
order of connections.
A transfer often carries several writes of one connection. With a single write register the
capsule input stopped behind each of them (up to seven cycles at a time in the top-level run
``rate_control``). The queue lets the capsules behind a write go on, and the staging already
holds their entries until the TTAG answers come back. ``cap_ready`` is a flop that counts
neither entries nor writes leaving in its cycle, so neither ``sq_ready`` nor ``wreq_ready``
reaches it.

The output register is loaded from the macro read data. A read is made only when the entry
ahead is sure to leave, and data that the output cannot take is dropped and read again, so
``sq_ready`` reaches no macro pin. This gives one entry every two cycles. The staging holds
64 entries, and ``cap_ready`` falls once it is full.

Records and descriptors
-----------------------

Records (four places) and R2T descriptors (six places) wait in gated queues whose output
registers drive ``cpl_`` and ``r2t_``. A write on a closed connection and a clear push their
records from W and cannot wait, so the scheduler counts a record load of:

- the records queued,
- the clears on their way (``clears_out``),
- every write in stages B to W (``writes_ahead``), since any of them may turn out to be on a
  closed connection.

A new write or a clear enters stage A only while the load is at most two, and so is a grant
done taken. A record of a close walk is pushed only while the load is at most one. In a cycle
at most one request enters stage A and at most one grant done or walk record is pushed, so
the load grows by at most two from a value of at most two. A push from W was already counted,
and a record taken only lowers the load, so the load never exceeds four and the queue always
has a place for a record that cannot wait. A write waiting in the skid is not counted,
because it is checked against the load when it enters stage A. The load is summed from the
queue count, two counters and a flop of the writes in stages C to W, plus the write in stage
B. Both queues are emptied while ``ports_open`` is low.

Reset, initialization and BIST
------------------------------

``rst_n`` resets every control flop of the part, the closing bits and the walk included, and
nothing here survives it. A close that is running ends with no record. ``sq_valid``,
``cpl_valid`` and ``r2t_valid`` fall in the first cycle of reset. After ``run_init`` the
grant files are cleared and the free lists threaded. ``bist_ctrl`` goes to all eight
wrappers, and ``bist_error`` is ordered grant 0, grant 1, command 0, command 1, ring 0,
ring 1, SQE 0, SQE 1 from bit 0.

Checks
------

The assertions sit at the end of each module, under ``ifndef SYNTHESIS``. In a run from
random flops ``rst_n`` is itself a random flop output for the first cycles, so each module
starts checking only once it has seen ``rst_n`` low at two edges running. The flag is a
simulation variable and adds no logic. Without it, the top-level run ``resets`` stops at the
first edge on a ring check. With it, no check of this part fires in that run with thirteen
seeds of the random start.

A lookup can come without a header event when its header belongs to a transfer that has
already failed (*Unit interfaces*). The tracker turns such a lookup into a void request as it
leaves D, which applies the budget it carried and sends no verdict. The check therefore
asserts only that every header event meets a lookup of its connection in D. A fatal error
on ``perr_`` is ordered like a BUDGET write, so that a lookup made after it finds the
connection closed.

Results
-------

The unit bench drives ``ntrx_protocol`` alone with a model of the front end, the placement
unit and the controller (runs capsules, exhaustion, errors, latency, rate_r2t,
rate_capsule, rate_writes, rings, flow, small, slots, single, close and close_long). It runs in Verilator and
in the four-state simulator. Every verdict that places data is checked for ``vrd_offset``
equal to DATAO, and every slot read for the address, buffer ID, R2TO and R2TL of the grant
that took the slot. The run slots has sixteen connections on both rings with several grants
a command and reads the slot at every verdict. It fails unless a rewrite has met a head read, a
placement read and a post on its macro, and two rewrites have come back to back on one macro
(default seed: 312 rewrites, 13 back to back, 40, 118 and 59 meetings). The errors run has a
lookup without an event behind an open grant, followed by a framing error and a PDU that
must find the connection closed.

The bench's placement model passes a marker on only after the grants done ahead of it, and
checks its fields against the list and cut grant that the close found. Every record of a close
is checked in order: each write of the list with status 2 (the cut one first with its buffer
ID), then the close record, none ahead of a grant record of the connection. The run close has
closes by a BUDGET write, a fatal error and a failed check, each with a grant cut halfway and
64-cycle grants done, a reopen written while the close runs with writes of another connection
passing it, four closes written as the link write of their list's last append leaves the
pipeline, six closes at once with
``cpl_ready`` at 30%, and closes right after the reset. The run close_long closes a list of all
512 TTAGs, reopens the connection and uses every TTAG again, and then resets the part in the
middle of a close.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - result
     - case
   * - ``h2c_to_r2t_cycles``
     - 7
     - last PDU of a command with a second write queued, both rings and grant files, one to
       four PDUs a grant, 256 KB write, lookup cycle counted as 1
   * - ``cycles_per_r2t``
     - 2.00 (2,001 cycles for 1,000 R2Ts, one over the limit, so the case fails)
     - 16 even connections, 512-byte buffers, one PDU a grant
   * - ``cycles_per_capsule``
     - 2.78
     - writes and other commands alternating on four connections, at ``sq_`` (every other
       capsule is a write, and the tracker takes a new write at most every three cycles)
   * - ``cycles_per_capsule`` at ``cap_``
     - 3.000 (limit 3.0)
     - run ``rate_writes``: one capsule in four a write, writes in runs of four on one
       connection, capsules offered every three cycles (3.628 with a single write register)
   * - ``close_cycles``
     - 520 (bound 590)
     - run ``close_long``: a list of 512 writes, from the edge that takes the marker's grant
       done to the edge that takes the close record

Synthesis of the part alone at the SS corner with a 1.0 ns clock gives 30,574 cells, of
which 7,881 are flops and clock gates, and meets the clock in the layout estimate (27,431 and
7,295 before the rewrite). Most of the growth is in the rings: the address and buffer ID of
the head queues (292 flops), the rewrite register (119 flops) and the second free-slot
search. The verdict queue carries 18 more bits for ``vrd_offset``.

The third head buffer of each ring adds 200 flops and about 1,000 cells to the part (31,624
cells and 8,217 registers against 30,590 and 8,017 in the same run without it). In the
layout estimate of the whole block, the worst path is still a ring path into the post
decision, at 0.2 ps (``unread_count``), where it was 4.6 ps (``desc_ready``) before. The
post decision sits behind the head read address, which comes from the macro output. The
variation between synthesis runs is larger than the change: the same RTL with a depth of
two, which behaves as the old queue, gave -35 ps on a tracker path. These ring paths must be
watched in placement.

The synthesis trades all spare time for area, so every path ends near zero slack in the
flow's own run, whatever its depth. To see whether the tracker's paths can keep 80 ps, we
synthesized the part with a margin of 80 ps on every path into or out of the tracker (an
analysis setting only). The part then meets the clock with 4 ps to spare at normal effort.
Before the changes below it missed by 44 ps. The worst such paths are the word update in
U (``u_after_w`` to ``w_word``) and the bytes left in D.

- The register file bank of a waiting request and whether its connection sits in stages C
  to W are kept with it in the skid, and the fields that enter stage A follow the lookup
  valid alone. This takes the parity tree and four compares off the read enable path.
- The command write buffer's count sees drains a cycle late, which takes the grant word
  read data off the count.

In a trial placement of the whole block with these changes (normal synthesis), the tracker's
paths still lead the list at 12 to 30 ps. A margin kept by the synthesis alone did not carry
through placement. The word update in U and the bytes left in D need the grant sizing or
the forwarding moved out of their stage to gain 80 ps, and either costs a cycle of the
seven.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - module, synthesized alone
     - cells
     - flops
     - plan
   * - ``ntrx_capsule_handler``
     - 4,760
     - 1,971
     - 3,000
   * - ``ntrx_solicit_tracker``
     - 7,428
     - 2,038
     - 3,500
   * - ``ntrx_r2t_scheduler``
     - 10,313
     - 2,220
     - 3,000
   * - ``ntrx_desc_rings``
     - 7,949
     - 1,652
     - 1,500

The plan did not count the inverter that the kit's flops, which have only an inverted
output, need for each of the 7,300 flops. The largest stores are the staging details (64
entries of connection, class and TTAG answer), the 512-bit output register, the free
bitmaps (512 bits), the command write buffer (11 x 73 bits), the pipeline's entry copies and
the queues.

With the close sequence the whole block synthesizes to 76,604 cells and 18,398 flops
(74,556 and 18,036 before), 83,346 cells after placement (80,938), and the placed functional
slack is +6.4 ps (+1.1 ps before). The worst paths are still the tracker's bytes left in D
and word update in U. The close adds the closing bits (256 flops), the walk (about 60 flops),
one verdict bit through the verdict and grant-end queues, and the skid's pick.

Open items
----------

- A write whose capsule is ahead of an H2CData PDU that fails its check can reach the
  pipeline after the close (see Close requests). It then ends at once with a record of
  status 2 instead of being walked. Both ways it gets one status-2 record. The top-level
  testbench's model expects the walk (run ``errors``, connection 146).
- Closes are walked one at a time, and grants done of other connections wait during a walk.
  Many closes at once can so exceed the 600-cycle bound for the last of them.
- The unit rate case fails by one cycle: 2,001 cycles for 1,000 R2Ts in Verilator, against
  its limit of 2,000 (as on the RTL of release 1.6), because every grant costs four ring
  macro accesses while the posted list is long (see Grant rewrite). The top-level run ``rate_control`` gives 4.256 cycles per
  R2T on its sustained case, a miss against 2.0, because the front end sends an H2CData
  header only once the verdict of the one before is back (*Melk-NTRX specification*, section
  R2T rate). With a faster front end, stage A would still bound the rate at 2.0, since it
  takes each grant's lookup and a budget return of its own.
- The tracker's word update in U and bytes left in D keep less than 80 ps in placement
  (above).
- LAST_PDU is not checked, so ``h2c_last_pdu`` is not used.
- A fatal error found in U can be followed by up to three headers of the same transfer
  already in the pipeline. Each is treated as a new transfer and gets code 7.
