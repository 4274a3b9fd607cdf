Unit interfaces
===============

The top, ``ntrx``, holds five parts: the front end (``ntrx_front``: skid, aligner, the two
CRC32C units, parser and configuration), the protocol part (``ntrx_protocol``: capsule
handler, solicitation tracker, R2T scheduler and descriptor rings), the placement unit, the
reset controller and the memory BIST. This page gives the signals between them. Each
valid/ready pair follows the AXI rule, and signals without a ready are taken in the cycle
they are valid.

Resets and initialization
-------------------------

``ntrx_reset`` registers ``por_n`` and ``rst_n`` and hands each part its own registered
copy. ``rst_*_n`` is low while either input reset is low. ``por_*_n`` is low only during
``por_n`` and guards the state that survives ``rst_n`` (the receive in-transfer flag and the
host write drain).

After the reset, and after BIST when it was requested, ``run_init`` pulses for one cycle.
The protocol part then clears the grant words and threads its free lists, holding
``init_busy`` high. ``ports_open`` rises once ``init_busy`` has fallen, and falls in the
first cycle of either reset. No input handshake is accepted while ``ports_open`` is low.

BIST
----

``bist_ctrl`` (fields in ``ntrx_pkg``) reaches every SRAM wrapper. While ``BIST_ACTIVE`` is
set the wrapper gives its macro to BIST. The wrapper drops accesses whose address lies past
its depth, compares read data when ``BIST_CHECK`` is set against ``BIST_EXPECT`` expanded to
the word, and keeps a sticky error bit, cleared by ``BIST_CLEAR``. ``bist_error`` gathers
those bits: protocol part ``[7:0]`` = grant 0, grant 1, command 0, command 1, ring 0,
ring 1, SQE 0, SQE 1; placement ``[3:0]`` = payload 0 to 3.

Front end to protocol
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signal
     - rule
   * - ``h2c_lookup_valid``, ``h2c_lookup_conn``
     - high in the cycle in which the aligner takes (from the skid register) the beat that
       holds the last header byte of an H2CData PDU, HDGST included, or sends the error item
       of an H2CData header whose framing failed before that beat. The tracker starts the
       grant word's read from it.
   * - ``h2c_valid`` and its fields
     - the parsed header, valid exactly three cycles after its lookup. ``h2c_err`` is 0 or
       the first failing front-end check (framing 1, digest flags 8, header digest 3, DATAL 6
       for a DATAL that disagrees with PLEN or is zero). ``h2c_has_data`` is set when the data
       channel will carry at least one beat of this PDU. No backpressure. A lookup has no
       event behind it when its header belongs to a transfer that has already failed, and
       the tracker then treats the lookup as void.
   * - ``h2c_fault_valid``, ``h2c_fault_drop``
     - from the tracker, two cycles after an event whose ``h2c_err`` is 8, 3 or 6: the
       header has been checked, and its own fault decided the error (else a closed
       connection or a check against the grant did). The front end holds the header's
       verdict until then.
   * - ``h2c_hold``
     - from the tracker: while high, the front end takes no new beat from its skid. It is
       raised early enough that every lookup already made can finish.
   * - ``perr_*``
     - fatal errors not tied to an H2CData header (framing of other PDUs, transfer cuts, PDU
       type, capsule header digest and digest flags), with connection and code.
   * - ``cap_*``
     - one 512-bit entry for each capsule (kind 0: bytes 8 to 71) or control PDU (kind 1:
       bytes 0 to 63, zero past PLEN), after its header digest has passed.
   * - ``cfg_budget_*``
     - a BUDGET write, to be applied by the tracker's read-modify-write. The front end
       waits for it before it parses the next PDU.
   * - ``cfg_max_r2tl``
     - the MAX_R2TL register.

Front end to placement
----------------------

The data channel carries the data bytes of each H2CData PDU that has any, aligned so that
data byte 0 lies in lane 0: ``adata_bytes`` (1 to 32, or 0 on the closing beat of a PDU cut before any data byte) counts the valid lanes from lane 0,
and ``adata_last`` marks the PDU's last beat. PDUs come in the order of their header events.
For each PDU on the data channel, ``ddgst_valid`` pulses once, in PDU order, after its last
beat has been taken, with ``ddgst_bad`` set for a DDGST mismatch or a transfer cut inside
the data (zero when digests are off). It may come while later PDUs' beats are moving.

Protocol to placement
---------------------

One verdict (``vrd_*``) leaves for every H2CData header event, in header order, and one close
marker (``vrd_close`` set) for every close of an open connection, behind every verdict of that
connection.
``vrd_place`` says whether the PDU's data is written, ``vrd_has_data`` copies
``h2c_has_data``. A placed PDU gives its connection, TTAG, CCCID, buffer slot, byte offset
``vrd_offset`` (the PDU's DATAO, 18 bits), length (DATAL), ``vrd_grant_last`` when it
completes its grant and ``vrd_cmd_last`` when that grant is the command's last. A verdict
with ``vrd_has_data`` clear moves no data beat.

A close marker has ``vrd_place`` and ``vrd_grant_last`` set and ``vrd_has_data`` clear, so it
ends like a grant without data. ``vrd_ttag`` is the first write of the list to end,
``vrd_cccid[8:0]`` the list tail and ``vrd_cccid[9]`` set while a list is left, and
``vrd_cmd_last`` says that a grant was cut, whose slot is ``vrd_slot``. The placement unit
reads that slot only for a cut grant.

The grant word has no room for R2TO, so the grant's R2TO and R2TL travel in the slot's ring
word instead. When a grant takes a ring head, the rings write the slot's word again with
the host address, buffer ID, R2TL (over the buffer length) and R2TO (over the list link),
two cycles after the grant is issued. The length and link are dead by then, because a head
has already been read out of the posted list.

The placement unit reads a slot through ``slot_rd_*``: a request with ready, and one
``slot_rd_resp_valid`` for each request, in order, with ``slot_rd_addr``,
``slot_rd_bufid``, ``slot_rd_r2to`` and ``slot_rd_r2tl``. The byte offset in the buffer is
``vrd_offset`` minus ``slot_rd_r2to``, and the record's byte count is ``slot_rd_r2tl``.

When all host writes of a grant have their responses, the placement unit sends one
``gdone_*`` event with the grant's connection, TTAG, CCCID, slot, buffer ID, R2TL, status
(0 placed, 1 data digest, 3 host write error) and ``gdone_cmd_last``. The protocol part
then sends the record, returns the budget and frees the slot. On the command's last grant
it frees the TTAG once the record has been taken on ``cpl_``. gdone events of one connection
come in grant order. A marker comes back the same way with ``gdone_close`` set, its TTAG,
CCCID, slot and ``gdone_cmd_last`` as sent, and the cut grant's buffer ID. The protocol part
then frees the cut grant's slot and walks the list.

SRAM wrappers and clock gates
-----------------------------

Every macro sits in a wrapper that also carries its BIST port (``bist_ctrl`` in,
``bist_error`` out). Read data appears in the cycle after the read, straight from the macro,
and is undefined in any cycle that follows no read.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - wrapper
     - macro
     - functional port
   * - ``ntrx_sram_256x64``
     - fakeram_256x64
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``ntrx_sram_256x128``
     - fakeram_256x128
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``ntrx_sram_64x256``
     - fakeram7_64x256
     - ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``ntrx_sram_128x64_2p``
     - fakeregfile_128x64
     - ``re``, ``raddr[6:0]``, ``rdata[63:0]``, ``we``, ``waddr[6:0]``, ``wdata[63:0]``; a
       read of the word being written returns the old word

The macro instance inside each wrapper is ``u_macro``. ``ntrx_clock_gate`` (``clk``,
``enable``, ``scan_en``, ``gated_clk``) holds the ICG cell, with its test enable on
``scan_en``.
