Melk-NTRX interface
===================

This is what the receive engine shows at its ports. It is written to verify from: every
format, rule and outcome that a testbench needs is given here once. Byte ``i`` of any bus
lies in bits ``[8i+7:8i]``, and multi-byte fields of the NVMe/TCP PDUs are little-endian,
as on the wire. All ports are synchronous to ``clk``. Every output comes straight from a
flip-flop, except ``sq_valid``, ``cpl_valid`` and ``r2t_valid``, which pass one AND gate with
a flop's output.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 1.0 GHz (scan clock in shift mode)
   * - ``por_n``
     - in
     - power-on reset, synchronous, active low
   * - ``rst_n``
     - in
     - engine reset, synchronous, active low
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - receive stream handshake (AXI4-Stream)
   * - ``rx_tdata[255:0]``, ``rx_tkeep[31:0]``, ``rx_tlast``
     - in
     - stream bytes, kept lanes, end of transfer
   * - ``rx_tuser[8:0]``
     - in
     - ``[7:0]`` connection, ``[8]`` configuration transfer
   * - ``host_aw*``, ``host_w*``, ``host_b*``
     - 
     - AXI4 write master: ``awid[3:0]``, ``awaddr[63:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``bid[3:0]``,
       ``bresp[1:0]``
   * - ``sq_valid``, ``sq_ready``
     - out, in
     - submission port handshake
   * - ``sq_data[511:0]``, ``sq_kind[1:0]``, ``sq_conn[7:0]``, ``sq_tag[8:0]``
     - out
     - 64-byte entry, kind, connection, TTAG or reason
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - out, in, out
     - data-placed records
   * - ``r2t_valid``, ``r2t_ready``, ``r2t_data[127:0]``
     - out, in, out
     - R2T and termination descriptors to the transmit engine
   * - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - in, out, in
     - host-buffer descriptor post
   * - ``desc_space[1:0]``
     - out
     - ring has room, one bit a ring
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan shift enable and 16 chains
   * - ``bist_en``, ``bist_done``, ``bist_fail``
     - in, out, out
     - memory BIST request and result

Every valid/ready port follows the AXI rule: a transfer happens on a rising edge where both
are high, and an offered transfer stays unchanged until it is taken. The one exception is
``rst_n``, covered under Resets.

Receive stream
--------------

A transfer (``rx_tvalid`` to ``rx_tlast``) carries bytes of one connection, named in
``rx_tuser[7:0]``, and holds whole PDUs. Every beat but the last has all 32 lanes kept. The
last beat keeps lanes 0 to ``n-1`` (``n`` from 1 to 32). ``rx_tuser`` is constant through a
transfer. Inside a transfer PDUs follow each other at any byte offset, so a header can
straddle two beats. Transfers of different connections interleave freely.

The engine decodes the common header of each PDU:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - PDU type
   * - 1
     - flags: bit 0 HDGSTF, bit 1 DDGSTF, bit 2 LAST_PDU
   * - 2
     - HLEN
   * - 3
     - PDO
   * - 4 to 7
     - PLEN

and accepts these types:

.. list-table::
   :header-rows: 1

   * - type
     - PDU
     - HLEN
     - what the engine does
   * - 0x00
     - ICReq
     - 128
     - forwards bytes 0 to 63 on ``sq_`` as a control entry
   * - 0x02
     - H2CTermReq
     - 24
     - forwards bytes 0 to 63 (zero past PLEN) on ``sq_`` as a control entry
   * - 0x04
     - CapsuleCmd
     - 72
     - forwards the submission entry (bytes 8 to 71) on ``sq_``
   * - 0x06
     - H2CData
     - 24
     - checks the header against the grant and writes the data to the host buffer

H2CData carries CCCID in bytes 8 and 9, TTAG in bytes 10 and 11, DATAO in bytes 12 to 15 and
DATAL in bytes 16 to 19. A header digest (HDGST), when HDGSTF is set, follows the header.
Data starts at PDO and is followed by the data digest (DDGST) when DDGSTF is set. Both
digests are CRC32C (initial value all ones, reflected, final inversion) over the header
bytes and over the data bytes. ICReq and H2CTermReq carry no digests.

The engine accepts no in-capsule data, so a CapsuleCmd's PLEN must be 72, or 76 with HDGSTF.

PDO is checked on H2CData only. ICReq, H2CTermReq and CapsuleCmd carry no data, so their
PDO is ignored.

Throughput
~~~~~~~~~~

The engine takes one beat every cycle for H2CData PDUs of 256 data bytes or more, with or
without digests, as long as host write responses return within 64 cycles. It takes one capsule
every four cycles, write capsules back to back in any order of connections included. At most
one PDU header starts in a cycle, so a beat that holds the start of
two PDUs costs one extra cycle. Below 256 data bytes the rate falls with the PDU's length:
40-byte H2CData PDUs are taken at 0.500 beats a cycle.

Configuration transfers
~~~~~~~~~~~~~~~~~~~~~~~

A transfer with ``rx_tuser[8]`` set holds register writes, one in each 8-byte group of lanes
that is fully kept. ``rx_tuser[7:0]`` is ignored. Each group holds the register address in
bytes 0 and 1, zero in bytes 2 and 3, and the value in bytes 4 to 7. Writes take effect in
stream order, and before any PDU that follows the configuration transfer on the stream.
A write to an unused address does nothing. Registers cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - address
     - register
     - reset
     - fields
   * - 0x000 to 0x0FF
     - ``CONN_CTRL[c]``
     - 0
     - ``[3:0]`` BUDGET in 16 KB units, 0 closes the connection; ``[4]`` HDGST_EN;
       ``[5]`` DDGST_EN
   * - 0x100
     - ``MAX_R2TL``
     - 16
     - ``[5:0]`` longest R2T in 4 KB units; 0 stands for 64 (256 KB)

A BUDGET write waits in the engine until its grant pipeline takes it, and the receive stream
of every connection waits with it. Close markers that go round behind held write responses
may go ahead of it. Since release 1.3 that wait is bounded once the write has a place in the
pipeline's request skid, under the conditions that *Melk-NTRX specification*, Request skid,
gives. The bound grows with the close clears that pass while the request waits. In release
1.3, H2CData headers that fail their checks around a fatal error could leave markers that
kept the pass queue full, and release 1.4 bounds that case as well, which the placement model
shows and the bench has not (with a BUDGET write the engine takes no such headers). The wait
for a place in the skid stays unbounded while the host holds the write responses ahead of
the closes. In release 1.2 the wait behind passes had no bound either.

A connection is open while its BUDGET is not zero. Writing a non-zero BUDGET to a closed
connection opens it with no grant, no pending write and no budget in use. Writing a non-zero
BUDGET to an open connection changes its limit and no grant state. Every write to
``CONN_CTRL`` sets HDGST_EN and DDGST_EN. A BUDGET of 0 written to an open
connection closes it (see Closing a connection). A non-zero BUDGET written to a connection
that is still closing waits until its close ends.

Write commands and grants
-------------------------

A submission entry is a write when its opcode (byte 0) has bits ``[1:0]`` equal to ``01``
and its data length, bytes 32 to 35 (the SGL descriptor's length), is not zero. CCCID is in
bytes 2 and 3.

- A write of at most 256 KB gets a TTAG from the free list of 512 and joins the tail of its
  connection's list of pending writes. Its entry leaves on ``sq_`` with kind 0 and the TTAG.
- A write over 256 KB is sent with kind 1 and ``sq_tag`` 1, whether or not a TTAG is free.
  It gets no TTAG.
- A write that finds the free list empty is sent with kind 1 and ``sq_tag`` 0. The stream
  never waits for a TTAG.
- A write on a closed or closing connection gets a TTAG and kind 0, and is ended at once by
  a record with status 2 (closed). Its TTAG is free again once that record has been taken on
  ``cpl_``. If it is over 256 KB or finds the free list empty, it is sent with kind 1 as
  above and gets no record.

A connection has at most one grant outstanding, always for the head of its write list. The
head is granted once the connection is open, has no grant outstanding, has budget left, and
its ring (ring ``c[0]`` for connection ``c``) has a posted buffer. The grant takes the oldest
posted buffer of that ring, and its descriptor gives

- R2TO, the bytes of this command granted before,
- R2TL = min(bytes of the command not yet granted, buffer length, budget left, MAX_R2TL),

where budget left is (BUDGET minus units in use) times 16 KB, and 0 once the units in use
reach BUDGET (a BUDGET written below the units in use only stops new grants). A grant holds
ceil(R2TL / 16 KB) units of budget. They are held after its record until the next H2CData
lookup of the connection carries them back, or a return request does, which the engine
offers 32 to 64 cycles after the record (sooner while 12 or more returns wait) and which
reaches the grant pipeline after that. A grant decided in between is sized with the units
still in use. Each H2CData PDU is checked
against the outstanding grant in this order, and the first failing check decides the error:

.. list-table::
   :header-rows: 1
   :widths: 8 25 67

   * - code
     - name
     - condition
   * - 7
     - closed
     - the connection is closed or closing
   * - 8
     - digest flags
     - HDGSTF or DDGSTF differs from the connection's HDGST_EN or DDGST_EN
   * - 3
     - header digest
     - HDGST does not match the header
   * - 4
     - TTAG
     - no grant is outstanding, or TTAG is not the granted one
   * - 5
     - DATAO
     - DATAO is not the next byte that the grant expects (R2TO, then each PDU's end)
   * - 6
     - DATAL
     - DATAL is zero, DATAL differs from PLEN minus PDO minus the DDGST, or the PDU runs past
       R2TO + R2TL

LAST_PDU is not checked. The PDU whose data ends at R2TO + R2TL completes the grant. The next
grant of that connection, for the same command or for the next one in its list, is then
issued. From the edge that accepts the last header beat (HDGST included) of an H2CData PDU,
the R2T descriptor or termination that it causes reaches ``r2t_valid`` within seven cycles
(counted in clock edges from the accepting edge to the edge that raises ``r2t_valid``), as
long as the ring has a posted buffer, the budget allows, ``r2t_ready`` is high, and no other
PDU header, capsule, record, configuration write or step of a close reaches the grant pipeline
in those cycles. With such contention the descriptor can come later. A transfer that ends
inside an H2CData header is not covered.

Data of a PDU that passes is written to the grant's buffer at byte offset DATAO minus R2TO.

Fatal errors
~~~~~~~~~~~~

A failed check, and any of the errors below, is fatal to the connection. The engine sends one
termination descriptor with the error code, closes the connection as a BUDGET of 0 would (see
Closing a connection), and writes none of the failing PDU's data. After an error found in the
PDU itself (codes 1, 2, 3, 8, and 6 for a zero DATAL or one that disagrees with PLEN) the rest
of the transfer up to ``rx_tlast`` is dropped. After an error found against the grant (codes
4, 5, 6 for a range, and 7) the transfer goes on: later PDUs of it are parsed as usual, so
each later H2CData PDU of the closed connection gets its own termination with code 7.

.. list-table::
   :header-rows: 1
   :widths: 8 25 67

   * - code
     - name
     - condition
   * - 1
     - framing
     - HLEN is not the type's, PLEN is shorter than the header and its digest, PDO lies
       inside the header or its HDGST or past PLEN, a CapsuleCmd's PLEN is not 72 plus its
       HDGST, or the transfer ends inside a PDU
   * - 2
     - PDU type
     - a type other than 0x00, 0x02, 0x04 and 0x06
   * - 3
     - header digest
     - a CapsuleCmd's HDGST does not match
   * - 8
     - digest flags
     - a CapsuleCmd's HDGSTF differs from HDGST_EN

Codes 1 and 2 come before the checks of the H2CData table, also on a closed connection. A
CapsuleCmd's code 8 comes before its code 3. The digest flags of ICReq and H2CTermReq are
ignored.

An H2CData PDU on a closed or closing connection that passes codes 1 and 2 is dropped with a
termination of code 7 each time, whatever else is wrong with it, and the transfer goes on. A
transfer that ends inside an H2CData PDU of a closed or closing connection gives code 7 for
the PDU and then code 1 with CCCID and TTAG 0.

A framing or type error, a CapsuleCmd's code 3 or 8, and a transfer cut inside a PDU take
effect only when the grant pipeline takes them. Until then, later PDUs of the connection in
later transfers are checked and written as usual, an R2T can still leave for it, and their
terminations can leave first. Under load there is no bound on that wait, as for a BUDGET
write.
When a transfer ends inside an H2CData PDU whose header passed, the data that arrived may
already be written. If that PDU completed its grant, the grant's record carries status 1
(data digest error). Otherwise the close cuts the grant, and its record carries status 2.

Closing a connection
~~~~~~~~~~~~~~~~~~~~

A connection is closed in-band, by a configuration write of BUDGET 0 to ``CONN_CTRL``, or by
a fatal error. Closing an open connection starts its close sequence, and the connection is
closing until the sequence ends. A BUDGET of 0 written to a connection that is closed or
closing starts no close. The sequence runs in this order:

1. Grants stop. The outstanding grant, if any, is cut and no new R2T is sent for the
   connection. An R2T already queued for ``r2t_`` before the close still leaves, ahead of
   the terminations that follow it, and its data then draws terminations of code 7. Each H2CData PDU of the connection that reaches its checks after the close
   gets a termination of code 7, and none of its data is written. PDUs that passed their
   checks before the close are written as usual.
2. The host writes already issued finish. Grants that were complete at the close end as
   usual, each with its record.
3. Once every burst of the connection's data that passed its checks before the close has its
   response, the writes of the connection's list are ended in list order, the cut grant's
   write first. Each gets one record with status 2, last set, bytes 0, and its CCCID and TTAG.
   Its TTAG is free again once that record has been taken on ``cpl_``. The record of the cut
   grant's write carries that grant's buffer ID, and the buffer's slot is free again. The
   buffer may hold part of the grant's data. Every other record of this step carries buffer
   ID 0. The cut grant's record is status 2 even if its data met a digest or host write error.
4. The connection's grant state is cleared: no grant, no pending write and no budget in use.
5. One close record reports the end: status 4, last set, the connection, and zero TTAG,
   buffer ID, bytes and CCCID. It is the last record of the close sequence. The close ends
   when this record is queued for ``cpl_``.

A non-zero BUDGET written while the connection is closing waits until the close record has
been queued for ``cpl_``, and the receive stream waits with it. The write then opens the
connection with the full budget and no grant, so the controller should wait for the close
record before it reopens. Records of the reopened connection follow the close record.

While a close runs, the other ports work as usual:

- ``rx_``: PDUs of the connection and of others are accepted. Only a reopening BUDGET write
  waits as above.
- ``sq_``: capsules of the closing connection are forwarded. A write among them gets a TTAG,
  kind 0 and a record of status 2 at once, and does not join the list. So can a write whose
  capsule comes before an H2CData PDU that closes the connection, with no bound under load on
  how far before. A write whose capsule comes before a BUDGET write of 0 on the stream is in
  the list when the close starts.
- ``r2t_``: terminations of code 7 for the connection's H2CData PDUs, and no R2T.
- ``cpl_``: the records of steps 2, 3 and 5, in that order for the connection. A status-2
  record of a write that arrives during the close (``sq_`` above) has no fixed place among
  them, and may also follow the close record while the connection stays closed.
- ``host_``: bursts of data that passed its checks before the close.
- ``desc_``: posts are taken as usual. The cut grant's slot joins its ring's free slots in
  step 3, so ``desc_space`` may rise.

A close of a connection with nothing outstanding sends only its close record. Its marker
still passes through the placement unit behind the verdicts of every connection, so it ends
after the host writes already issued for other connections have their responses. Any number of
connections may be closing at once, and their steps 3 to 5 run one close after another. A
close ends within 600 cycles after the last response that step 3 waits for, as long as
``cpl_ready`` is high and no other close runs its steps 3 to 5 meanwhile (one record a cycle,
512 TTAGs at most). A reopen that waits holds the receive stream of every connection for that
time plus the host write latency, so ``cpl_ready`` and ``r2t_ready`` must never wait for
progress on ``rx_`` or ``sq_``. ``rst_n`` or ``por_n`` during a close ends it with the rest of the engine's
state: no record of it is sent, and every connection is closed after the reset.

Data digest
~~~~~~~~~~~

A DDGST mismatch is not fatal. The data is written, and the record of the grant that holds
the PDU carries status 1.

Submission port
---------------

.. list-table::
   :header-rows: 1

   * - ``sq_kind``
     - entry
     - ``sq_tag``
   * - 0
     - submission entry (any command; a write carries its TTAG)
     - TTAG of a write, else 0
   * - 1
     - write without a TTAG, to be completed by the controller with a retryable status
     - 0 no TTAG free, 1 longer than 256 KB
   * - 2
     - control PDU (ICReq or H2CTermReq), bytes 0 to 63 of the PDU
     - 0

Entries leave in stream order. ``sq_data`` byte ``i`` is entry byte ``i``. A capsule whose
header fails its checks sends no entry. ``sq_ready`` may stay low for any time: the rest of
the engine goes on until the 64-entry staging is full, and then the receive stream waits.
The controller must not make ``sq_ready`` wait for a record on ``cpl_`` (see the
integration notes).

Record port
-----------

One record leaves for every grant that completes, once all its host writes have a response,
one for every write ended on a closed or closing connection (the cut grant's write among
them), and one for the end of each close sequence.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - connection
   * - ``[16:8]``
     - TTAG
   * - ``[19:17]``
     - status: 0 placed, 1 data digest error, 2 closed, 3 host write error, 4 close ended
   * - ``[20]``
     - last: the command's final record. Its TTAG is free again once that record has been
       taken on ``cpl_``. Set on every record of status 2 and 4.
   * - ``[29:21]``
     - buffer ID from the descriptor
   * - ``[47:30]``
     - bytes placed in the buffer (the grant's R2TL; 0 for status 2 and 4)
   * - ``[63:48]``
     - CCCID

A host write error (any ``bresp`` other than OKAY) wins over a data digest error. Records of
one connection leave in grant order. A record can leave before its command's entry has been
taken on ``sq_``.

R2T port
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - kind: 0 R2T, 1 termination
   * - ``[15:8]``
     - connection
   * - ``[31:16]``
     - CCCID (termination: that of the failing H2CData, 0 for a transfer that ends inside a
       PDU and for errors outside H2CData)
   * - ``[47:32]``
     - TTAG (termination: that of the failing H2CData, 0 for a transfer that ends inside a
       PDU and for errors outside H2CData)
   * - ``[79:48]``
     - R2TO (termination: 0)
   * - ``[111:80]``
     - R2TL (termination: 0)
   * - ``[119:112]``
     - status: 0 for an R2T, the error code for a termination
   * - ``[127:120]``
     - 0

The port sustains one descriptor every two cycles.

Descriptor post
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - host address of the buffer
   * - ``[81:64]``
     - buffer length in bytes, 0 standing for 256 KB
   * - ``[95:82]``
     - 0
   * - ``[104:96]``
     - buffer ID, returned in the record
   * - ``[126:105]``
     - 0
   * - ``[127]``
     - ring

Each ring holds 256 buffer slots. A posted buffer waits in its ring until a grant takes it,
and its slot is free again only after that grant's record. ``desc_ready`` is low while the
descriptor at the head of the post skid names a ring with no free slot, and during reset
and initialization. ``desc_space[r]`` is high while ring ``r`` has at least two free slots
beyond the descriptors already taken. A poster that offers a descriptor for ring ``r`` only
while ``desc_space[r]`` is high never blocks the other ring. The port takes one descriptor
a cycle.

Host write master
-----------------

Every burst has ``awid`` 0, ``awsize`` 5 (32 bytes) and ``awburst`` INCR, at most 16 beats,
and never crosses a 4 KB boundary. ``awaddr`` is aligned to 32 bytes, and ``wstrb`` marks
the bytes written. Every byte of placed data is written exactly once, and no other byte is
written. Bytes of one grant may be combined into one beat across PDUs. ``host_bready`` is
high except in power-on reset, and rises within 8 cycles after ``por_n`` is released. The record of a grant leaves only after the responses of all
bursts that carry its bytes.

Resets
------

Both resets are synchronous and active low, and each must be held for at least 16 cycles.

``por_n`` clears everything. ``rst_n`` resets the engine while the offload engine, the host
interconnect and the controller keep running. It keeps only what faces them:

- Receive stream: if a transfer was open when ``rst_n`` fell, the engine drops its beats up
  to and including the next ``rx_tlast`` once it accepts again.
- Host writes: an AW or W transfer on offer stays on offer until it is taken. The beats that
  the open bursts still owe are sent with ``wstrb`` 0, each burst with its own ``wlast``,
  and their B responses are taken and discarded. New bursts start after that. Because the
  reset is registered before it reaches the engine, beats taken in the first two cycles of
  ``rst_n`` can still carry their data and strobes.
- ``sq_``, ``cpl_`` and ``r2t_`` lose what they offer, and their valid falls in the first
  cycle of ``rst_n``.

The first cycle of a reset is the cycle after the first clock edge that samples it low. A
beat or handshake on that edge itself may or may not be taken. Host valids may stay high
for up to 3 cycles into ``por_n``.

After either reset the engine clears the grant words and threads the free lists of TTAGs
and buffer slots. ``rx_tready`` and ``desc_ready`` are low from the third cycle of reset
until this ends, at most 320 cycles after the reset is released. A receive beat taken in the
first two cycles of ``rst_n`` counts toward the transfer that is dropped after the reset,
and a descriptor taken then is lost with the other posted buffers. Posted buffers, pending
writes, grants and configuration registers are lost, and every connection is closed.

Memory BIST
-----------

``bist_en`` is sampled while ``rst_n`` is low. If it was high in the last cycle of the reset,
the engine runs March C- on all twelve SRAMs once the reset is released, with every handshake
held low except the host write master, which finishes the bursts open at the reset as after
``rst_n`` alone and keeps ``host_bready`` high, then raises ``bist_done`` and shows the result
on ``bist_fail``. It then initializes as after a reset and opens its ports. BIST takes at most
3,000 cycles. ``bist_done`` and ``bist_fail`` keep their value until the next reset and are
low after a reset with no BIST.

Where requests meet
-------------------

- Descriptors of one ring are granted in the order they were posted.
- Grants of one connection follow its write list in order. Across connections the order of
  grants is free.
- Entries on ``sq_`` keep stream order. Records of one connection keep grant order, and
  across connections their order is free.
- A configuration write, a record's budget return and an H2CData check on one connection
  take effect in the order they reach the engine's grant-state pipeline. A configuration
  write takes effect before any PDU behind it on the stream.
- Host bursts leave in stream order of their data.
