Placement unit
==============

The placement unit (``ntrx_placement``) takes the payload of H2CData PDUs from the front end,
holds it in the payload staging, turns it to the host buffer's byte alignment and writes it
through the AXI4 write master on the east edge. It reports each grant to the protocol part
once every write that carries the grant's bytes has its response. Its signals to the other
parts are listed in *Unit interfaces*, and what the host sees is given in *Melk-NTRX
interface*, sections Host write master and Resets.

The unit is one pipeline with a side branch for the responses:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - job
   * - ``ntrx_payload_staging``
     - data channel intake, the four payload banks, the queue of PDU ends and digest results
   * - ``ntrx_verdict_queue``
     - verdict intake, buffer address reads (``slot_rd_*``), setup of the next PDU
   * - ``ntrx_burst_former``
     - walks each PDU, issues one token a cycle to the read pipeline and the burst
       addresses, keeps the tags of the write-combining entries
   * - ``ntrx_host_rotate``
     - staging read data, byte rotate to host lanes over two register stages
   * - ``ntrx_write_combiner``
     - forms each host beat from the rotated beat, the carry and the combining entries
   * - ``ntrx_axi_writer``
     - AW and W output registers with their skids, the drain after ``rst_n``, B intake
   * - ``ntrx_response_tracker``
     - follows every burst to its response, keeps the error status of each connection,
       sends ``gdone_*``

Payload staging
---------------

The staging holds 256 beats (8 KB) in ``u_payload_ram0`` to ``u_payload_ram3``. Beats are
interleaved over the four banks: beat *b* lives in bank *b* mod 4 at row *b* / 4, so pair 0
(ram0 and ram1) holds beats 4n and 4n+1 and pair 1 the other two. Each PDU's data starts in a
new beat, because the front end aligns data byte 0 to lane 0, and PDUs are packed beat after
beat. The last beat of a PDU carries ``adata_bytes`` valid lanes; the other lanes are never
written to the host.

An incoming beat is written in the cycle it is taken, straight from ``adata_data``. When the
read side reads the same bank in that cycle, the beat waits one cycle in a holding register
and is then written ahead of any read. Because the read walks forward one beat a cycle, the
bank it wants next is never the held beat's bank, so in streaming neither side ever waits.
Only a read that jumps (past a discarded PDU) can lose one cycle to a held write.

We depart here from the bank-pair scheme of the specification, in which two beats go as one
512-bit line into one pair while the other pair is read. With a single read beat a cycle, a
forward read needs the same pair two cycles running, so the pair scheme needs about three
beats of read buffering and a second line register on the write side to run at one beat a
cycle across PDU ends. Beat interleaving needs one 256-bit holding register in all.

``adata_ready`` is a register. It falls when the staging has fewer than two free beats or the
PDU queue is full. A beat counts as free only once the banks have been read for it. A token
that waits in the read side's token register during a stall holds its beat, even when the
read pointer has meanwhile jumped past a discarded PDU, because the write side would
otherwise wrap onto it.

PDU queue
~~~~~~~~~

Each PDU whose last beat has been taken gets one of eight queue entries: its last beat's
index and byte count, the connection from ``adata_conn``, its digest result and, once the
read side has finished it, its first-PDU, placed and grant-last flags. ``ddgst_valid`` fills
the next entry without a result; it always finds one, because the digest of a PDU comes after
its last beat. Entries retire in order once both the read side and the digest are done, and a
placed PDU's retirement updates the digest status of its connection. The oldest open entry is
kept in registers for the burst former.

Verdict flow
------------

Verdicts go into a two-entry queue. Every verdict that moves data or ends a grant requests
its slot's address and buffer ID on ``slot_rd_*``; a response slot is reserved with the
request, so a response always finds room. Responses come in request order.

The setup stage adds the buffer address and the offset (64 bits), and prepares what the
burst former needs for the PDU:

- the host beat of data byte 0 and its lane *s*,
- *N*, the staged beats (the length is kept minus one, so that 0 stands for 256 KB),
- whether the data spills into one more host beat than it has staged beats,
- whether the last host beat stays partial and waits in a combining entry (see below),
- *E*, the host beats written with the PDU itself.

A verdict that neither moves data nor ends a grant goes no further. A placed verdict with
``vrd_grant_last`` also opens the grant's record in the response tracker at this point. A
placed verdict without data can only come from a transfer cut right after the header, so it
counts as a digest error for its grant.

The burst former holds the current PDU and takes the next one from the setup register in the
cycle its last token leaves, so PDUs follow each other without a gap. A PDU that is not placed
issues no token. Until its end is in the PDU queue, the former moves the read pointer up to
the beats written so far, so a dropped PDU of any length passes through the staging. Once the
end is there, the read pointer moves past it.

Rotation
--------

Host lane *i* of the PDU's host beat *j* takes data byte 32 *j* + *i* - *s*. Each staged beat
is rotated left by *s* lanes: lanes *s* and above belong to the current host beat, lanes below
*s* to the next one. The rotate is split over two register stages: the two upper bits of *s*
turn the beat by 8-byte steps right after the bank read data, and the three lower bits by
bytes in the next stage, in front of the write combiner. The valid-lane mask of the beat is
rotated alongside and becomes the strobes.

The banks give read data for one cycle only. If the pipeline stalls in that cycle, the beat is
kept in a 256-bit skid register, so no read is ever repeated.

Host beats
~~~~~~~~~~

The write combiner keeps a carry: the lanes below *s* of the previous rotated beat, with their
strobes. A host beat is the carry below *s* and the rotated beat from *s* up. The first beat of
a PDU takes its lanes below *s* from a combining entry when it continues one, and leaves them
empty otherwise. When the data spills past the last staged beat, one more token emits the
carry alone.

A transfer cut inside a placed PDU ends its data early. The former then issues the remaining
tokens of the planned beats without reading the banks, so every burst keeps its length, and
their strobes are empty.

Write combining
---------------

A partial host beat at the end of a PDU is held in a combining entry when the PDU does not end
its grant. The next PDU of the grant starts at the next byte, in the same host beat, and merges
the held lanes into its first beat instead of writing that beat a second time. Every entry
holds the beat and its strobes (in the write combiner) and a tag (in the burst former): valid,
connection, host beat address, whether it holds the grant's first byte, an age and whether the
age runs.

A connection has at most one entry, because a placed PDU always takes its connection's entry
when it starts:

- it merges with it when it continues the grant (offset not 0);
- it writes it out first, as a burst of one beat, when it starts a new grant or ends its
  grant without data. This happens only after a grant was left unfinished by a fatal error.

A PDU whose last host beat stays partial and that does not end its grant needs an entry: its
connection's, else an expired one (see below), else a free one, else the next victim in turn.
The entry is taken when the PDU starts and its age starts when the PDU's last token leaves.

A victim is written out as a burst of one beat. When the PDU's data spills into one more host
beat, every token of the PDU emits a beat, and the victim goes first with a token of its own.
Otherwise the PDU's last token stores the partial beat and emits none, and the write combiner
sends the victim's old beat to the host in that token's place. Such an eviction costs no token
cycle, which keeps the read side ahead of the stream when nearly every PDU evicts (more
connections than entries taking turns). The victim's tag passes to the new connection when
the PDU starts, so the entry can neither expire nor be matched while it waits.

An entry whose grant does not go on expires. Ages step every 32 cycles, so an entry expires
65 to 96 cycles after its PDU ended. That is long enough for eight connections taking turns
with 256-byte PDUs to merge every tail. The next PDU that needs an entry takes an expired one
as its victim. An expired entry that no PDU takes is written out with a token of its own, at a
burst boundary where no PDU waits to start and no data token left in the cycle before, so it
waits while the stream keeps the read side busy.
The last PDU of a grant never leaves a held beat, so a grant's bytes are all on their way when
its last PDU has been walked.

Every placed byte is written once: a held beat is either merged, and then written with the
merging PDU's burst, or written out alone, and never both.

Burst forming
-------------

The former opens a burst at the first host beat of a PDU and after every full burst. A burst
takes at most 16 beats, stops at the next 4 KB boundary and ends with the PDU's written beats;
an entry written out is a burst of one beat. Every burst has ``awid`` 0, ``awsize`` 5 and
``awburst`` INCR, and ``awaddr`` is the host beat address. Bursts leave in the order of their
beats.

A burst's address goes into a two-entry skid in front of the AW output register. Its beats
follow the former's tokens down the pipeline into a second two-entry skid in front of the W
output register. A beat may go on offer as soon as its burst's address is on offer, without
waiting for ``host_awready``. ``wlast`` comes from the length of the oldest open burst, not from
the pipeline. The whole read pipeline advances only while the W skid has room; the skid's
ready is a register, and a stall costs one cycle when it ends.

Response tracking
-----------------

Every burst leaves a record in a 32-entry queue: its connection, whether it carries the grant's
first byte, and whether it closes the grant (the last burst of the grant's last PDU). B
responses come in order, so each one answers the oldest record.

The grant's status is kept by connection, because grants of different connections interleave
at PDU granularity:

- a host error bit, which the grant's first burst starts afresh and every response ORs with
  ``bresp`` not OKAY; its closing burst copies it into the grant's record;
- a digest error bit, which the grant's first PDU starts afresh and every placed PDU ORs with
  its digest result as it retires; its last PDU copies it into the record.

Starting afresh with the grant's first byte, rather than clearing at the record, keeps a grant
that a fatal error left unfinished from spoiling its connection's next grant.

Grant records wait in a twelve-entry queue, opened at setup. The two halves of the status are
filled in grant order, and the oldest record moves to the ``gdone_*`` registers once both are
in. ``gdone_status`` is 3 for a host error, else 1 for a digest error, else 0. Records leave in
grant order, which keeps them in grant order on each connection.

A grant that ends with a placed verdict without data has no closing burst of its own. Its
record is closed by a phantom entry, pushed once every earlier burst has its response and
every earlier PDU has retired; the phantom is answered at once.

A connection's close marker (``vrd_close``) takes the same way. It is a placed verdict
without data that ends a grant, so it writes out its connection's combining entry first, and
its record leaves only after every burst ahead of it has its response. It reads its slot only
when it cut a grant (``vrd_cmd_last``), and its record carries ``gdone_close``. The protocol
part reads the CCCID, slot, buffer ID and last bit of that record as the marker's fields and
ignores its status and bytes. Markers pass one every three cycles or so, because each waits
for the phantom ahead of it to be answered.

Twelve records cover grants as short as 256 bytes at one beat a cycle with 64-cycle responses:
from setup to record one grant takes about 90 cycles. Thirty-two burst records cover 256-byte
PDUs that take turns across sixteen connections, where every PDU also writes out an entry.

The rst_n drain
---------------

The AW and W output registers, the lengths of the open bursts (address on offer or taken, not
all beats on offer), the count of bursts awaiting a response and the drain flag are reset by
``por_n`` alone. Everything else resets with ``rst_n``.

- An address or beat on offer when ``rst_n`` falls stays on offer until it is taken.
- While ``rst_n`` is low and until the drain ends, the W register is loaded only with the beats
  that the open bursts still owe, with ``wstrb`` 0 and each burst's own ``wlast``. Beats that
  sat in the W skid are lost and replaced by such empty beats.
- Responses keep being taken. Every burst outstanding during the reset and the drain is
  counted as stale, and that many responses are dropped before any reaches the tracker.
- The drain ends once no burst is open and neither channel holds an offer. Only then does the
  former start a new burst.

The address skid's second entry is lost too. Its burst never went on offer and none of its
beats were offered, so the host never saw it.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - value
     - reason
   * - ``WC_ENTRIES``
     - 4 to 12, 8
     - combining entries
   * - staging
     - 256 beats
     - four 64 x 256 banks
   * - PDU queue
     - 8
     - PDUs taken but not yet retired
   * - verdicts, addresses
     - 2, 2
     - hide a slot read of a few cycles at one PDU every eight cycles
   * - burst records
     - 32
     - see Response tracking
   * - grant records
     - 12
     - see Response tracking
   * - open bursts
     - 8
     - addresses on offer ahead of their beats

Synthesis of the unit alone at the slow corner (ASAP7 SS, macros from their typical-only
views, 1.0 ns clock) gives the counts below. The SRAM figures are estimates. Every path also
meets a 0.85 ns clock by the synthesis estimate of the layout. The longest run from the
verdict queue's head pointer through the address sum into the setup register, and from the
burst former's beat address into its burst counters and the entry tags.

.. list-table::
   :header-rows: 1

   * - ``WC_ENTRIES``
     - cells
     - registers
   * - 4
     - 20,220
     - 6,169
   * - 8
     - 23,338
     - 7,615
   * - 12
     - 26,291
     - 9,061

An entry costs about 750 cells. The rest is dominated by registers: the pipeline and skid
registers (about 2,100 bits), the W output and skid (580), the status bits of 256 connections
(512) and the grant and burst records (1,200).

Verification
------------

The unit testbench (``tb/unit/ntrx_placement_tb.sv``) drives the data channel, digests,
verdicts, close markers and slot reads, and answers on the host side with an AXI4 slave and a host memory. It
checks every byte written against the grant's data, that no byte is written twice or outside
the placed data, each record's fields and status, that a record comes only after the
responses of all bytes of its grant, the burst rules (length, 4 KB boundary, alignment, ID,
size, type, ``wlast``), that no offer is withdrawn or changed, and the drain after ``rst_n``.
``+scenario=`` picks random traffic (with a host that stalls long enough to fill the
staging), large PDUs up to 256 KB, errors (drops, digest errors, cut transfers, grants ending
without data, host errors, close markers after a cut PDU or between grants, each checked to
come back only after every byte of its cut grant is written and answered), resets in chosen phases of a burst, or the rate runs; without it
all of them run.

The rate runs use 64-cycle responses, a verdict six cycles after the data starts and one idle
cycle per PDU on the data channel (the header), as on the receive stream.

.. list-table::
   :header-rows: 1
   :widths: 50 17 17 16

   * - run
     - host beats a cycle
     - data beats a cycle
     - data stalls
   * - 4 KB PDUs, aligned, 4 KB grants
     - 0.992
     - 0.992
     - 0
   * - 4 KB PDUs, misaligned, 4 KB grants
     - 1.000
     - 0.992
     - 0
   * - 4 KB PDUs, misaligned, 32 KB grants
     - 1.000
     - 0.992
     - 0
   * - 256 B PDUs, misaligned, 256 B grants
     - 1.000
     - 0.889
     - 0
   * - 256 B PDUs, misaligned, 4 KB grants, 16 connections
     - 1.000
     - 0.889
     - 0

The data channel is limited only by the header cycle of each PDU. A misaligned 4 KB PDU needs
129 host beats for its 128 staged beats, so the host port is busy every cycle.
