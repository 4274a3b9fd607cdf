Melk-NTRX verification
======================

The engine is verified at its ports by one self-checking testbench, ``ntrx_tb``, written from
the interface specification (Melk-NTRX interface) without reference to the RTL below the top's
port list. The design stands once in it as ``dut``. The bench drives every input from models
of the blocks around the engine, and a reference model in SystemVerilog predicts or checks every
output. Each run prints ``BENCH PASS`` as its last line only when every check held and nothing
that was expected is missing.

Bench structure
---------------

The bench has three files in ``tb/`` and one include:

- ``ntrx_ref_model.sv`` holds the reference model and scoreboard (package ``ntrx_ref_pkg``), the
  PDU builders and the CRC32C.
- ``ntrx_tb_stimulus.sv`` holds the stimulus state: stream queues, buffer posts and the
  transmit engine's answers.
- ``ntrx_tb.sv`` holds the clock, resets, port monitors and the peers' drivers.
- ``ntrx_tb_tests.svh`` holds the test sequences, one task a run.

The peers behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - peer
     - behaviour
   * - offload engine
     - Sends whole PDUs of one connection in a transfer, one to eight PDUs packed at any byte
       offset, with configuration transfers first. Connections rotate or are picked at random.
       Lanes past the last kept one carry random bytes. Gaps are optional.
   * - transmit engine
     - Answers each R2T with H2CData PDUs that cover exactly [R2TO, R2TO + R2TL), in one PDU or
       several of random size, with optional padding between header and data and a random
       LAST_PDU on PDUs before the last. Some tests build PDUs by hand instead.
   * - descriptor poster
     - Posts buffers of random length at random byte alignment, each in host pages of its own,
       either only while ``desc_space`` allows or at full rate.
   * - controller
     - Takes ``sq_``, ``cpl_`` and ``r2t_`` at a set rate, or holds ``sq_ready`` low.
   * - host memory
     - An AXI4 write slave with random ``awready`` and ``wready``, a B latency drawn from a set
       range, and optional SLVERR responses. It accepts W ahead of AW.

Every payload byte is a hash of the command and its offset, so host memory needs no copy. The
transmit engine and the checker compute the same byte.

Reference model
---------------

The model takes each transfer when its first beat is accepted and decides it in stream order.
The outcome of every check depends only on the order of events, not on their timing. The model
parses the PDUs, applies the configuration writes, checks each header in the order the
specification gives and keeps per connection the write list, the open grant and the budget in
use. It predicts:

- the ``sq_`` entries in stream order, with kind and tag,
- every termination descriptor with its code, CCCID and TTAG,
- the records of writes ended on a closed connection.

R2Ts are checked as they come. An R2T must name the head of its connection's write list, take
the oldest posted buffer of ring ``c[0]``, carry the next R2TO and an R2TL equal to
min(bytes left, buffer length, budget left, MAX_R2TL), and come only while no grant of that
connection is open. Because a record and a grant decision can cross, the budget left is bounded
by the grants whose host writes are still open and by those whose records arrived within the
last few cycles. A budget or MAX_R2TL change is allowed to act on grants decided just before
it reached the engine.

Records are matched per connection in grant order. A record must carry the grant's TTAG, buffer
ID, R2TL, CCCID and last flag, and its status follows the priority host write error, data digest
error, placed. It may leave only after every byte of the grant is written and every burst that
carried its bytes has its response.

Every byte written to the host is looked up by address. It must lie inside a granted buffer,
below the grant's R2TL, in data that passed its checks, and carry the expected value, and it may
be written only once.

The model learns each TTAG from the first place it appears (R2T, record or entry) and then
requires the others to agree. A TTAG may not be given while another command still holds it.
Whether a write finds the free list empty is decided from the commands that certainly hold a
TTAG and those that may have released it. Where the two bounds differ, either outcome is taken.

Port rules
----------

The monitors check on every port:

- an offered transfer stays unchanged until taken, through ``rst_n`` on the host bus,
- ``awid`` 0, ``awsize`` 5, ``awburst`` INCR, at most 16 beats, 32-byte aligned ``awaddr``, no
  burst across a 4 KB boundary, ``wlast`` on the last beat only,
- R2T bits [127:120] zero, termination R2TO and R2TL zero,
- ``host_bready`` high outside power-on reset and BIST,
- no port accepts a transfer from the first cycle of a reset until initialization ends, and
  initialization ends within 320 cycles of the release,
- ``sq_valid``, ``cpl_valid`` and ``r2t_valid`` low from the first cycle of a reset,
- after ``rst_n``, the beats still owed by open bursts carry ``wstrb`` 0, and no new burst starts
  before they are sent,
- a descriptor offered under ``desc_space`` is taken within five cycles, a ring never holds more
  than 256 descriptors plus the two the post skid may keep, and ``desc_space`` does not stay low
  while a ring has room,
- no control output is unknown once a reset has acted.

Runs
----

The runs are listed in ``tb/bench.mk``. Each is named after its plusargs, and ``+period_ns`` is
added last.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - plusargs
     - covers
   * - workload
     - ``+test=workload``
     - The power virus. Sixteen connections with header and data digests, MAX_R2TL of 4 KB, two
       20 KB writes each, answered with 4 KB H2CData PDUs that rotate across connections, one
       PDU a transfer. Posts at full rate, write responses after 64 cycles. About 20,600 beats.
   * - rate_data
     - ``+test=rate_data``
     - Receive rate on 256-byte PDUs (digests on eight connections, off on the others) and on
       4 KB PDUs, misaligned buffers, write responses after 64 cycles.
   * - rate_control
     - ``+test=rate_control``
     - Capsule rate over 240 capsules, one in four a write, with and without HDGST. Then R2T rate
       with 128 writes on even connections, all from ring 0, buffers posted at full rate.
   * - latency
     - ``+test=latency``
     - Last PDU of a command with another write queued, no other traffic. Header and data digests
       on and off, padding, the last PDU alone or after earlier PDUs of its grant in the same
       transfer, next grant of the same command and of the next one.
   * - errors
     - ``+test=errors +seed=3``
     - Empty TTAG list and writes over 256 KB, every fatal code, check order, dropped rest of
       transfer, closed connections, reopening, data digest and host write errors.
   * - resets
     - ``+test=resets +seed=5`` and random start state
     - ``rst_n`` mid-transfer, with AW on offer, with W on offer and mid-burst with the controller
       ports stalled, ``por_n`` alone, both together, back-to-back resets, each 16 cycles.
   * - backpressure
     - ``+test=backpressure +seed=7``
     - ``sq_ready`` held low while writes complete, a full staging holding the stream, random
       readiness on every port with gaps and a slow transmit engine.
   * - small_split
     - ``+test=small_split +seed=11``
     - A 256 KB command whose last grant is one byte at R2TO 262,143, then PDUs of 1 to 300 bytes
       with padding, packed six to a transfer, on rings filled by posts at full rate.
   * - config
     - ``+test=config +seed=13``
     - MAX_R2TL of 4, 12, 192 and 256 KB with 256 KB buffers, grants waiting for budget, a budget
       raised under way, unused addresses and partly kept groups, close and reopen, a digest
       change just ahead of a PDU, every digest pair.
   * - bist
     - ``+test=bist``
     - BIST requested in ``rst_n``, traffic after it, ``bist_en`` moving outside reset, then a
       reset without BIST.
   * - bist_fault
     - ``+test=bist_fault +fault=u_payload_ram2.u_macro``
     - The same with a stuck bit planted in one macro, which must set ``bist_fail``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - figure
     - limit
     - measured as
   * - ``rx_beats_per_cycle``
     - at least 1.0
     - Beats accepted over cycles with ``rx_tvalid`` high, from 100 cycles after the first H2CData
       header to 100 cycles before the last beat (60 in rate_data, which prints the lower of its
       two phases).
   * - ``cycles_per_capsule``
     - at most 4.0
     - Mean spacing of the edges that accept the last beat of each capsule.
   * - ``cycles_per_r2t``
     - at most 2.0
     - Mean spacing of the 128 R2T handshakes.
   * - ``h2c_to_r2t_cycles``
     - at most 7
     - The most clock edges, over the cases, from the edge that accepts the beat holding the
       last header byte (HDGST included) to the edge after which ``r2t_valid`` is high.
   * - ``virus_start_ns``, ``virus_end_ns``
     -
     - The workload's first H2CData header beat and last beat, for the power window.

Every limit is also checked by its run. Latency cases where read capsules or back-to-back short
PDUs sit just ahead of the last header share the header path with it. Their delay is printed
but not held to the limit.

Error cases
-----------

Each fatal error is raised on a connection of its own, so that one termination is expected.

- Framing: HLEN wrong, PLEN shorter than the header, PDO inside the header, PDO past PLEN,
  capsule PLEN of 80, a transfer cut inside an H2CData PDU whose header passed, and a transfer
  cut inside a common header.
- PDU type 0x05.
- Header digest on H2CData and on a capsule.
- TTAG with no grant and with a wrong TTAG above 511.
- DATAO, and DATAL zero, not matching PLEN, and running past the grant.
- Closed, twice on one connection.
- Digest flags: HDGSTF and DDGSTF on H2CData, HDGSTF on a capsule.
- Order: flags before TTAG, header digest before TTAG, TTAG before DATAO, DATAO before DATAL,
  closed before flags.

After a failure the rest of its transfer must be dropped, the connection must stay closed (a
write gets a TTAG and a record with status 2, an H2CData gets another termination of code 7)
and it must work again once reopened.

Where the specification leaves an outcome open the bench accepts all of them:

- a grant that is open when its connection closes may or may not produce a record, and its
  buffer slot and TTAG may stay held,
- the writes pending on a connection that closes may keep their TTAGs,
- a termination for framing on an H2CData PDU may carry that PDU's CCCID and TTAG or zeros,
- the last flag and buffer ID of a status 2 record are not checked,
- an R2T already decided when an error closes the connection may still leave.

Resets
------

Each reset is held for the minimum of 16 cycles. The resets run starts from random flop and
memory contents. The offload engine holds its stream still over the edge that samples the reset
and then goes on with the open transfer, whose remaining beats the engine must drop. A
configuration transfer and a descriptor are on offer when the ports open, and the run checks
that both are taken in that first cycle and processed correctly. ``por_n`` resets the peers as
well, so their offers are withdrawn.

The host bus checks stay on through ``rst_n``. The beat on offer when the reset begins may keep
its data, and later beats of the open bursts must have ``wstrb`` 0. Bytes of grants begun
before a reset may still arrive and are checked against the data that passed.

Not covered
-----------

- Scan. ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not checked.
- Rates in the stream's gaps. Cycles without ``rx_tvalid`` do not count against
  ``rx_beats_per_cycle``.
- The exact timing of budget returns, TTAG frees and slot frees, which the model bounds.
- Connections above a few hundred outstanding writes, except in the run that empties the TTAG
  list, and more than one reset in flight on the host bus at once.
- A ``bist_en`` request together with ``por_n`` alone, and traffic while a macro fault is
  planted.
- Capsules with PDO other than 0, H2CData with PDO between HLEN and HLEN + 4 when HDGSTF is set,
  flags on ICReq and H2CTermReq, and non-zero bytes 2 and 3 in a configuration group.

Running
-------

``make bench`` builds the bench in Verilator once and runs every run, and ``make bench-one
TEST=errors`` runs one. ``SEED=N`` and ``ARGS=+trace`` may be added. ``+trace`` prints every
port transaction, ``+error_limit=N`` lets a run go on past its first ten errors, and
``+whole_grant`` answers each R2T with one PDU, to separate faults. Logs go to
``build/bench/logs/``. The four-state simulator runs the same bench, as described in
``tools/``.
