Front end
=========

The front end takes the receive stream at the west edge and turns it into header events,
submission entries, fatal errors, configuration writes and an aligned data channel. It holds
the skid buffer, the aligner with its two byte funnels, two CRC32C units, the parser and the
configuration registers. The signals it shares with the protocol part and the placement unit
are given in *Unit interfaces*, section "Front end to protocol" and "Front end to placement".

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - job
   * - ``ntrx_rx_skid``
     - input registers, two-slot skid, the previous beat, ``rx_tready`` from a flop, the
       in-transfer flag that survives ``rst_n``
   * - ``ntrx_pdu_aligner``
     - PDU boundaries, header channel, data channel, DDGST capture, framing checks, drops
   * - ``ntrx_byte_funnel``
     - one 32-byte window from the previous and current beat, shifted to lane 0 (two of them)
   * - ``ntrx_crc32c``
     - CRC32C check over 32-byte beats with a byte-exact end (header and data instances)
   * - ``ntrx_pdu_parser``
     - header checks, H2CData events, capsule and control entries, configuration writes
   * - ``ntrx_config``
     - HDGST_EN and DDGST_EN per connection, MAX_R2TL, BUDGET hand-off

Pipeline
--------

A beat accepted at the west edge is in the skid register at the next edge, and the aligner
works on it in the following cycle (T). The lookup of an H2CData header leaves in that
cycle, and its event three cycles later:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - T
     - aligner pass on the head beat: fields, header funnel, ``h2c_lookup_valid`` and
       ``h2c_lookup_conn``; header register loads at the end of T
   * - T+1
     - parser reads the header register: fields, DATAL arithmetic, digest enables of the
       connection; header CRC tree
   * - T+2
     - header CRC register update and residue compare; error priority; event registers load
   * - T+3
     - ``h2c_valid`` and its fields are high for one cycle, straight from flops

The lookup is computed from the skid's head slot and aligner state with no register in
between. ``h2c_lookup_conn`` comes straight from the head slot. In the synthesized netlist,
timed without wires and with the aligner kept as a module, ``h2c_lookup_valid`` arrives at
about 0.47 ns. The tracker should therefore start the grant read from ``h2c_lookup_conn``
and register ``h2c_lookup_valid`` rather than gate the read with it.

Skid buffer
-----------

The skid has a head slot, which holds the beat the aligner works on, and a spare slot, each
on its own clock gate. A beat goes into the head slot when that is empty or being taken, and
otherwise into the spare slot, which moves to the head on the next take. The aligner's take
thus only enables the head slot's clock gate, and the aligner reads the head beat straight
from flops, with no multiplexer and no pointer of high fan-out in its path. ``rx_tready`` is
a flop that is high while at most one beat waits and ``ports_open`` is high. A third
register keeps the beat taken last, loaded through a clock gate on each take, because
headers and data straddle two beats.

The in-transfer flag follows every accepted beat and is reset by ``por_n`` only. While
``rst_n`` is low the discard flag copies it, so after an engine reset the beats up to and
including the next ``rx_tlast`` are accepted and dropped. ``rx_tready`` follows
``ports_open`` one cycle later, so a beat offered in the first cycle of a reset can still be
accepted. It is counted by the flag and dropped.

Aligner
-------

The aligner makes one pass over the head beat per cycle. A pass finishes the current PDU's
work in that beat and starts the next PDU where the current one ends. It takes the beat when
nothing of it is left, and otherwise passes over the same beat again.

- **Fields.** The first 8 bytes of a PDU come from one 8-byte rotation of the head beat,
  merged with bytes kept from the previous beat when the common header straddles. Type,
  flags, HLEN, PDO and PLEN give the kind, the header length sent on the header channel
  and the framing verdict, all registered.
- **Marks.** One cycle after the fields, the lanes of the last PDU byte, the last data byte
  and the first DDGST byte are registered. The beat of the last byte is PLEN's beat count
  plus a carry of -1, 0 or 1 from the low five bits and the start lane, so no adder spans
  PLEN. The data end and the digest lie in the last byte's beat or the one before it, which
  a flag of each PDU records.
- **End flags.** Three flags say whether the last byte lies in the head beat or in one of
  the two beats after it. A take shifts them, so the flags that say whether the last byte,
  the data end and the digest lie in the head beat are loaded from flops chosen by the take.
  The third flag is refilled by comparing PLEN's beat count with a beat counter that starts
  with the carry taken off. In the pass after the fields the head beat is at most the PDU's
  third, so the first flags need only PLEN's low beat bits.
- **Header channel.** PDU bytes from 0, in 32-byte items with first, last, byte count and
  lane mask, up to 24 or 28 bytes for H2CData, 72 or 76 for a capsule, 64 for ICReq and
  PLEN or 64 for H2CTermReq. A control PDU's entry is released by an end item at its last
  byte, so a PDU cut by the transfer end sends no entry. Configuration beats pass unshifted.
  Framing and type errors and transfer cuts go as error items in stream order.
- **Data channel.** H2CData data bytes from PDO to PLEN less the DDGST, one beat per cycle
  through the data funnel. A data beat starts in the previous beat once the data has begun
  ahead of the head beat. When the last data bytes lie behind the window end in the same
  beat, the full window goes first and the short tail one cycle later from the previous
  beat, so the stream does not stall.
- **DDGST.** The four digest bytes are captured through a 4-byte rotation, in one or two
  beats. The last data beat waits in the output register, not valid, until the digest is
  complete. The data unit checks each PDU as its beats are taken, and ``ddgst_valid`` pulses
  three cycles after the last beat is taken.

The lane where the next fields start (the start lane, or the next PDU's lane when the
current one ends in the head beat) is a register of its own, also kept one-hot, loaded from
the next values of its sources. The field rotation then selects with flops of small fan-out.
Whether an H2CData PDU carries data is decided from the registered fields in the pass after
them.

A capsule or control PDU that starts at lane 0 sends its first header item in the pass that
reads its fields, because its second item is due in the next beat. Elsewhere the first item
leaves in the pass after the fields, from the previous beat.

An H2CData header that ends in the beat where its PDU starts leaves in that pass with its
lookup. If it cannot (another header item in the same pass, a verdict outstanding or a
configuration write pending) the beat is still taken, and the header leaves one pass later
from the previous beat. A header that straddles from the previous beat must leave in the
pass that completes it, since the beat before that is gone afterwards.

A PDU under 64 bytes that may end in the beat where its fields are read holds that beat for
one cycle. In the pass after the fields, the beat also waits for the marks when the PDU ends
in it or within its DDGST after it, or when it is the last beat of its transfer. A complete
H2CData header does not wait for the marks. It leaves with its lookup in that pass while the
beat is held, and a transfer cut found with the marks then ends only the PDU's data.

Drops and errors
~~~~~~~~~~~~~~~~

Each last header item is counted until the parser returns its verdict. Data of a PDU moves
only when every earlier PDU has its verdict, and an H2CData header leaves only when none is
outstanding. A fatal verdict for an earlier PDU of the same transfer drops the rest of the
transfer at once. One for the current PDU lets its own data finish, then drops. The parser
ignores items of a transfer after its first fatal error, so one transfer gives at most one
error.

An H2CData header that fails in itself (``h2c_err`` 8, 3 or 6) is fatal to its transfer only
if no earlier check decides the error, and the closed check that comes first is known only to
the tracker. The parser therefore holds that header's verdict until the tracker answers on
``h2c_fault_valid``, two cycles after the event, and sends it as fatal only with
``h2c_fault_drop``. Last items and error items behind the header wait meanwhile.

The framing verdict of an H2CData header that left in the same pass as its fields is known
one cycle later. It reaches the parser on ``hdr_fault`` beside the header, and the event goes
out with ``h2c_err`` 1, zero CCCID and TTAG and no data. When the framing of an H2CData header
fails before its last header beat has left (a header that ends in a later beat, a short PDU
or one in the last beat), the aligner sends the error item with a lookup, once a lookup is
allowed, and marks it with ``hdr_fault``. The parser turns that item into the same event. The
termination of a framing fault thus takes the lookup's path through the tracker, and the
aligner's error item that follows a header with ``hdr_fault`` is dropped with the rest of the
transfer.

When the transfer ends inside a PDU the aligner sends a framing error. A complete H2CData
header goes out ahead of it with its lookup, also when it ends in the last beat, so that its
grant still gets a record. The PDU's data then ends with ``adata_last`` on the bytes that
arrived, and its verdict is ``ddgst_bad``. When no data byte arrived (a cut at the data
offset or inside the padding) the last beat has ``adata_bytes`` at zero, so placement writes
nothing for it. A header that is cut short gives only the framing error.

Digest checks
-------------

Both units process every beat as 32 bytes with the lanes past the end set to zero. The
register is kept advanced by one beat, which takes the 32-byte advance out of the compare
path. Zero padding advances the register by the missing bytes, so instead of undoing it the
check compares against a value advanced by the same amount.

- Header unit: the header is fed with its HDGST, and a correct header leaves the register
  at the CRC32C residue. The expected value is a table of 32 constants indexed by the byte
  count of the last beat, looked up and registered beside the beat tree. The check is ready
  in the cycle after the last beat.
- Data unit: the data is fed without its DDGST, which arrives beside the last beat. The
  received digest, inverted, is advanced by the padding over three stages: 0, 8, 16 or
  24 bytes, then 0, 2, 4 or 6 bytes, each a single XOR tree chosen by two bits of the
  padding, and the last byte by comparing both outcomes. The check is ready two cycles after
  the last beat.

The aligner registers the lane mask beside the byte count, which keeps the count's decode
out of the 256-bit XOR tree.

Parser
------

The parser takes one header item per cycle. H2CData items, and error items marked with
``hdr_fault``, are always taken, so the event timing is fixed. Configuration items wait until
earlier writes are done. The first item of a capsule or control PDU waits for those writes
and while a fatal error waits on ``perr_``. The item that claims the capsule register waits
until the register is free, and the last item of an entry waits while a fatal error is on
``perr_``, and while an H2CData header is in its check or waits for the tracker's answer.
Other error items wait for the configuration writes ahead of them, so that their fatal error
reaches ``perr_`` after them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - rule
   * - ``h2c_err``
     - 1 when the header fails framing, else 8 when HDGSTF or DDGSTF differs from the
       connection's enables, else 3 when HDGSTF is set and the header digest fails, else 6
       when DATAL is zero or differs from PLEN minus PDO minus 4 for DDGSTF, else 0
   * - ``h2c_has_data``
     - PLEN is larger than PDO plus 4 for DDGSTF, and the header passes framing
   * - ``perr_code``
     - 1 framing of other PDUs and cuts, 2 PDU type (both found by the aligner), 8 and 3 for
       a capsule
   * - ``cap_data``
     - capsule bytes 8 to 71, or control PDU bytes 0 to 63 with zero past PLEN

The capsule register is written in four regions, each on a clock gate, and is itself the
``cap_data`` output. It is claimed by a control PDU's first item and by a capsule's second
item, and it is busy from then until the entry is taken or dropped. A capsule's first item
goes to a head register of its own (entry bytes 0 to 23, 192 flops on one clock gate), which
moves into the capsule register with the second item. The first item of the next capsule can
therefore be taken while the entry ahead is in its digest check or still offered on ``cap_``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - capsule
     - ICReq, H2CTermReq
     - waits for
   * - first
     - head register
     - regions 0 and 1, zero in 2 and 3
     - configuration writes, ``perr_``; control PDUs also a free register
   * - second
     - regions 0 to 2 (0 from the head register)
     - regions 2 and 3
     - capsule: a free register
   * - third
     - region 3
     - 
     - ``perr_``, when it is the last
   * - end
     - 
     - nothing written
     - ``perr_``

The entry is checked in the cycle after its last item and offered on ``cap_`` in the cycle
after that. Back-to-back capsules thus take three cycles each: one per header item, with the
check of one capsule beside the first item of the next.

The last item waits while ``perr_`` is on offer because a capsule can start while the
capsule ahead is in its check. If that capsule fails and the controller is slow to take its
error, the next capsule's own error would otherwise overwrite it. The unit run
``capsule_errors`` fails without the wait.

Configuration
-------------

A configuration item holds up to four writes, one per fully kept 8-byte group, which the
parser sends one at a time. A CONN_CTRL write sets the connection's two digest enables and
offers BUDGET on ``cfg_budget_*``. The next write, and the next PDU, wait until it is taken.
MAX_R2TL is written at once. The 512 enable flops sit in sixteen banks of sixteen
connections, each bank on a clock gate that runs only for a write to it or in reset.

The parser reads the enables of the connection in the header register. They are read when
that register loads, from the head beat's connection, and kept in two flops beside it. A
capsule header can wait in the register while the writes of a configuration transfer finish,
so a write to the held connection also updates the copy. An error item loads with its PDU's
connection rather than the head beat's, and nothing reads its enables.

Throughput
----------

The stream moves at one beat per cycle for H2CData of 256 data bytes or more, with or
without digests, packed in a transfer or one PDU per transfer. The passes that cost a cycle
are listed below. None of them occurs in those streams.

- A PDU under 64 bytes that starts at lane 8 or below holds its first beat until its marks
  are known (one or two cycles).
- Two header items due in one beat, such as the second and third items of a 72-byte
  capsule that starts at lane 24, or a control PDU's last header item and its end item.
- A header that cannot leave in the pass that completes a straddling common header.
- A data beat of a PDU that waits for an earlier verdict, and a tail that collides with the
  next PDU's first data beat.
- The first beat after a configuration transfer waits for its writes.

Verification
------------

The unit benches are in ``tb/unit``. ``ntrx_crc32c_tb`` checks both digest placements
against a bitwise CRC32C in Python, including "123456789" (0xE3069283), all lengths from 1
to 69 bytes and 300 random lengths up to 4,096, each with a correct and a one-bit-wrong
digest. ``ntrx_front_tb`` replays streams written by ``ntrx_front_cases.py``, whose model
gives the expected events, entries, errors, budget writes, data beats and verdicts. It checks
every event against a lookup exactly three cycles earlier, no lookup while ``h2c_hold`` is
high, and handshake stability on every output. Once the first reset is done it also checks
the registers that are kept beside their sources: the field lane and its one-hot copy, the
start lane's complements, the head beat being at most the PDU's third in the pass after the
fields, and the digest enables held for the header register.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - scenario
     - content
   * - ``mixed``
     - random PDUs at random offsets: H2CData with and without digests and with padding,
       capsules, ICReq, H2CTermReq, configuration transfers, bad digests, flags and DATAL,
       framing and type errors, cut transfers; random gaps, readies and hold
   * - ``engine_reset``
     - ``rst_n`` for 16 cycles in the middle of a transfer, then the rest of it and a mixed
       stream
   * - ``rate_large``
     - 4 KB H2CData, one per transfer, rotating over 16 connections, both digests
   * - ``rate_single``, ``rate_packed``
     - 256-byte H2CData one per transfer, and 256 to 700 bytes packed, digests on and off
   * - ``capsules``
     - back-to-back capsules with HDGST in one transfer
   * - ``capsules_packed``
     - capsules with and without HDGST, one to eight in a transfer, on eight connections
   * - ``capsule_errors``
     - short transfers of capsules, a quarter with a bad HDGST and some with the wrong digest
       flag, among H2CData and H2CTermReq PDUs, so that a capsule starts while the error of
       the one ahead is on offer
   * - ``config_capsule``
     - configuration transfers whose last write flips the header digest enable of the
       connection whose capsule follows at once
   * - ``cut_offset``
     - H2CData transfers cut at the data offset or a few bytes into the data, so the header
       ends in the last beat, behind zero to two other PDUs, all four digest settings
   * - ``cut_padding``
     - the same with 4 to 100 bytes of padding, cut inside it

``tb/unit/ntrx_front_tb.sh BUILD_DIR "SEEDS"`` builds the bench with Verilator and runs
each seed of ``mixed`` with three ready and gap settings, of ``engine_reset``, and of
``config_capsule``, ``capsule_errors``, ``cut_offset`` and ``cut_padding`` with two settings
each, then the rate runs. Seeds 1 to 13 and 20 to 70 passed in Verilator, a sample of them
also in the simulator, before the cut scenarios were added. With them, seeds 1 to 10 pass.
Both cut scenarios fail on an aligner that gives no event for a header in the last beat, or
a one-byte beat for a PDU without data. The rates came to 1.000 beats per cycle for the
three H2CData streams and 3.000 cycles per capsule in ``capsules`` and ``capsules_packed``,
whose limit is 3.0. The same capsule runs gave 4.000 with the capsule register held from the
first item.

Size and timing
---------------

The cell counts come from a synthesis of the whole design with the front-end modules kept.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - module
     - cells
   * - ``ntrx_rx_skid``
     - 1,963
   * - ``ntrx_pdu_aligner``
     - 5,142
   * - ``ntrx_byte_funnel`` (two)
     - 3,262
   * - ``ntrx_crc32c``, data
     - 3,502
   * - ``ntrx_crc32c``, header
     - 2,909
   * - ``ntrx_pdu_parser``
     - 2,672
   * - ``ntrx_config``
     - 2,086
   * - total
     - 21,536

Placed at the SS corner with estimated wires, the flags that say whether the last byte, the
data end and the digest lie in the head beat keep more than 140 ps of slack. The front end's
closest paths, at 30 to 60 ps, are the header unit's XOR tree, the framing checks behind the
field rotation, the held digest enables, and the lookup into the protocol part. They move by
some 40 ps from one synthesis to the next with no change to their logic.

The two funnels alone take over 3,000 cells, a 2:1 multiplexer for the merge and five
rotation levels on 256 bits each, so the aligner comes out well above a one-funnel estimate.
The 25 clock gates save about 1,800 enable multiplexers.

The capsule head register came after the counts above. It adds 192 flops and a clock gate to
the parser. With it, the front end synthesized alone gives 21,555 cells and 3,054 um²,
against 21,656 cells and 3,040 um² before, and both meet the clock in the layout estimate.
