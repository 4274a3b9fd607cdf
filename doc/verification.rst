Melk-NTRX verification
======================

The engine is verified at its ports by one self-checking testbench, ``ntrx_tb``, written from
the interface specification (*Melk-NTRX interface*) without reference to the RTL below the top's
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
- ``ntrx_tb_tests.svh`` holds the test sequences, one task a run, and the directed cases.

The peers behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - peer
     - behaviour
   * - offload engine
     - Sends whole PDUs of one connection in a transfer, one to sixteen PDUs packed at any byte
       offset, with configuration transfers first. Connections rotate or are picked at random.
       Lanes past the last kept one carry random bytes. Gaps are optional, and a directed
       transfer may wait a set number of idle cycles before its first beat. One capsule or
       control PDU in four carries a random PDO.
   * - transmit engine
     - Answers each R2T with H2CData PDUs that cover exactly [R2TO, R2TO + R2TL), in one PDU or
       several of random size or of a size set for the connection, with optional padding
       between header and data and a random LAST_PDU on PDUs before the last. Directed cases
       build PDUs by hand instead.
   * - descriptor poster
     - Posts buffers of random length at random byte alignment, each in host pages of its own,
       either only while ``desc_space`` allows or at full rate.
   * - controller
     - Takes ``sq_``, ``cpl_`` and ``r2t_`` at a set rate, or holds ``sq_ready`` low. Its
       readies are low during ``por_n``.
   * - host memory
     - An AXI4 write slave with random ``awready`` and ``wready``, a B latency drawn from a set
       range, and SLVERR responses at a set rate or on the first burst of a chosen grant. It
       accepts W ahead of AW.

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
- the records of writes ended on a closed or closing connection,
- the status 2 records and the close record of every close sequence.

An error found in the PDU itself (codes 1, 2, 3 and 8, and a DATAL that disagrees with PLEN)
ends the parse of its transfer, so nothing behind it in the transfer has any effect. An error
found against the grant (codes 4, 5 and 7, and code 6 for a PDU that runs past the grant)
closes the connection and the parse goes on. Each later H2CData PDU of that transfer then
expects its own termination of code 7, and later capsules are handled as on any closed
connection.

R2Ts are checked as they come. An R2T must name the head of its connection's write list, take
the oldest posted buffer of ring ``c[0]``, carry the next R2TO and an R2TL equal to
min(bytes left, buffer length, budget left, MAX_R2TL), and come only while no grant of that
connection is open. Because a record and a grant decision can cross, the budget left is bounded
by the grants whose host writes are still open and by those whose records arrived within the
last few cycles. Directed budget cases hold every grant to the records already seen instead. A
budget or MAX_R2TL change is allowed to act on grants decided just before it reached the engine.

A PDU can reach a connection whose grant has just completed before the R2T of the next grant
has left. The model then issues that grant itself, as a one-at-a-time engine would, checks the
PDU against it and later requires the R2T to match it. It does so only when the outcome is
certain: the head write has a known TTAG, the ring holds a posted buffer that no other
connection of the ring waits for, and every bound on the budget gives the same R2TL. Anything
less certain fails the run as a limit of the bench.

A close of an open connection, by a BUDGET of 0 or by an error, takes the connection's write
list in list order, with the write of the outstanding grant first, and expects one status 2
record for each of them and then one close record (status 4). The model checks that:

- grants that were complete at the close send their records as usual, and before the first
  status 2 record,
- the cut grant sends no record of its own, and every byte of it that passed before the close
  is written and has its response before the first status 2 record,
- each status 2 record has last set, bytes 0 and the write's CCCID and TTAG, and carries the
  cut grant's buffer ID if it is that grant's write and 0 otherwise,
- the close record has last set and zero TTAG, buffer ID, bytes and CCCID, comes after every
  other record of the close, and ahead of any record of the reopened connection,
- the close record comes within 600 cycles of the close or of the last response that step 3
  waits for, whichever is later, unless ``cpl_ready`` was low in between,
- no R2T comes for a closed or closing connection, except one decided before the close (see
  below), whose grant is then the one cut.

A status 2 record frees its write's TTAG once it is taken on ``cpl_``, as every final record
does, and that of the cut grant's write also frees the grant's slot in its ring. Until then the
model counts the TTAG as held, and the slot as held and as possibly free once the responses
that step 3 waits for are in. A reset ends every close under way without a record.

Records are matched per connection in grant order. A record must carry the grant's TTAG, buffer
ID, R2TL, CCCID and last flag, and its status follows the priority host write error, data digest
error, placed. It may leave only after every byte of the grant is written and every burst that
carried its bytes has its response. A PDU cut by the end of its transfer still completes its
grant when its header says so. That grant's record then carries status 1 (or 3) and the grant's
R2TL, although only the bytes that arrived can have been written.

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
  burst across a 4 KB boundary, ``wlast`` on the last beat only, known data in every lane that
  ``wstrb`` marks,
- R2T bits [127:120] zero, termination R2TO and R2TL zero,
- a descriptor offered under ``desc_space`` is taken within five cycles, a ring never holds more
  than 256 descriptors plus the two the post skid may keep, and ``desc_space`` does not stay low
  while a ring has room,
- no control output is unknown once a reset has acted.

Reset timing is counted in edges. Edge 0 is the first edge that samples the reset low, and edge
``k`` ends the ``k``-th cycle of the reset. The monitors require:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - outputs
     - low from
   * - ``sq_valid``, ``cpl_valid``, ``r2t_valid``
     - edge 1 of ``rst_n``, edge 3 of ``por_n``
   * - ``rx_tready``, ``desc_ready``
     - edge 3 of either reset, until initialization ends
   * - ``host_awvalid``, ``host_wvalid``
     - edge 4 of ``por_n``
   * - ``host_bready``
     - never, except in ``por_n``, in the 8 edges after its release and during BIST

Initialization must end within 320 cycles of the release, and no port may accept a transfer
before it ends. The specification gives ``por_n`` no earlier limit for the three valids, so the
bench holds them to the rule for the readies. A handshake on edge 0 is taken as before the
reset. A receive beat taken on edge 1 or 2 of ``rst_n`` belongs to the transfer that the engine
drops, and a descriptor taken then is lost, so neither reaches the model.

The engine sees ``rst_n`` through a register. Host W beats taken on edges 1 and 2 may still carry
data and strobes, and their bytes are checked as placements like any other. Beats that the open
bursts still owe after edge 2 must carry ``wstrb`` 0, except the W beat on offer at edge 2, and
no new burst may start before they are sent.

Runs
----

The runs are listed in ``tb/bench.mk``. Each is named after its plusargs, and ``+period_ns`` is
added last. The twelve below are the sign-off's, and the directed cases of *Grant protocol
cases* run inside them (see below). The runs beyond them are given under Close sequence,
Release 1.3, Release 1.4 and Port cases of release 1.5.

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
       4 KB PDUs, misaligned buffers, write responses after 64 cycles. Then G10.
   * - rate_control
     - ``+test=rate_control``
     - Capsule rate over 240 capsules, one in four a write, with and without HDGST, then over
       400 write capsules spread over 16 connections and 400 on one connection. Then a burst
       of 128 R2Ts, write lists of nine behind BUDGET writes and close markers behind slow
       write responses (see Mutants). Last the sustained R2T rate (see Figures).
   * - latency
     - ``+test=latency``
     - The short-PDU sweep first (see Figures). Last PDU of a command with another write
       queued, write responses after 64 cycles. Header and data digests on and off, padding,
       the last PDU alone or after earlier PDUs of its grant in the same transfer, next grant
       of the same command and of the next one, read capsules just ahead. Then G7, appends
       behind a completing PDU (see Mutants) and the faulty headers of ``framing_latency``.
   * - errors
     - ``+test=errors +seed=3``
     - Digest and host write error state of every connection first (see Error cases). Empty
       TTAG list and writes over 256 KB, every fatal code, check order, the rest of a transfer
       dropped or parsed, closed connections, reopening, data digest and host write errors.
       Then G11, G12 and closes that race headers (see Close sequence).
   * - cut_data
     - ``+test=cut_data``
     - Transfers that end after an H2CData header that passed and before its first data byte
       (see Error cases), then the same connections reopened. Then G2 and the rounds of closes
       with grants cut (see Close sequence).
   * - resets
     - ``+test=resets +seed=1`` and random start state
     - G1 on each ring first, then ring 1 with every second slot of one half free (see
       Mutants). Then ``rst_n`` mid-transfer with a buffer posted into it, with AW
       on offer, with W on offer and mid-burst with the controller ports stalled, ``por_n``
       alone, both together, a close under way at ``rst_n`` and at ``por_n``, back-to-back
       resets, each 16 cycles. Every reset is followed by closes in the first open cycle. Last,
       three resets while the host holds every write response (see Mutants).
   * - backpressure
     - ``+test=backpressure +seed=7``
     - ``sq_ready`` held low while writes complete, a full staging holding the stream, G8, then
       random readiness on every port with gaps and a slow transmit engine. Then single takes
       from a full staging and ``sq_ready`` bursts after a write (see Mutants).
   * - small_split
     - ``+test=small_split +seed=11``
     - G6, then capsules whose common header straddles two beats behind control PDUs of 25 to
       31 bytes. A 256 KB command whose last grant is one byte at R2TO 262,143, then PDUs of 1
       to 300 bytes with padding, packed six to a transfer, on rings filled by posts at full
       rate. After G6, grants with a failed first burst ahead of merged PDUs (see Mutants).
   * - config
     - ``+test=config +seed=13``
     - G4, G5 and G9 first. A short buffer posted into each empty ring while a longer write
       waits, whose R2TL must be the buffer's length. Twelve 64-byte grants whose records come
       a few cycles apart, after which BUDGET 1 must still grant, so that every budget unit
       came back. Digest enables of the sixteen connections that share their low four address
       bits, each kept through writes to the others. MAX_R2TL of 4, 12, 192 and 256 KB with
       256 KB buffers, grants waiting for budget, a budget raised under way, unused addresses
       and partly kept groups, close and reopen, a digest change just ahead of a PDU, every
       digest pair. G3 follows G9, and the close cases of the message model follow G3.
   * - bist
     - ``+test=bist``
     - BIST requested in ``rst_n``, traffic after it, ``bist_en`` moving outside reset, then a
       reset without BIST.
   * - bist_fault
     - ``+test=bist_fault +fault=u_payload_ram2.u_macro``
     - The same, with a stuck bit planted in each of the twelve macros in turn for a BIST of its
       own, the named one first. Every BIST must set ``bist_fail``. The stuck value alternates
       between 0 and 1.

The twelve runs together must take less than 40 s of wall time in Verilator. ``make bench``
prints the time of each run and the total.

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
     - Mean spacing of the edges that accept the last beat of each capsule, the worst of the
       three cases of rate_control. In the two cases of write capsules the spacing of the
       ``sq_`` handshakes is taken as well and the larger counts, because the staging lets
       the stream run up to 64 capsules ahead of the entries.
   * - ``cycles_per_r2t``
     - at most 2.0
     - Cycles from the 500th to the 1,500th R2T handshake of the sustained case below, divided
       by 1,000, the worse of its two passes.
   * - ``h2c_to_r2t_cycles``
     - at most 7
     - The most clock edges, over the uncontended cases of the latency run, from the edge that
       accepts the beat holding the last header byte (HDGST included) to the edge that raises
       ``r2t_valid`` for the R2T or termination that the header causes.
   * - ``virus_start_ns``, ``virus_end_ns``
     -
     - The workload's first H2CData header beat and last beat, for the power window.

Every limit is also checked by its run, except those of ``cycles_per_r2t`` and
``cycles_per_capsule``. A run that fails stops gate-level simulation, coverage and the
mutants, which need every run to pass, so rate_control only prints a line when either figure
is over its goal, and the sign-off's goals judge both. The engine misses the R2T goal, which
is listed as pending in the sign-off. Run ``write_capsules`` fails when any of its orders is
over the capsule goal. rate_control still fails if its burst does not see all 128 R2Ts,
or if the sustained case sees fewer than 1,500 R2Ts within 15,000 cycles.

The R2T figure comes from the sustained case at the end of rate_control (case notes
*Sustained R2T rate*). 64 connections with BUDGET 15 each queue a 4,000-byte write, one-byte
buffers are posted whenever ``desc_space`` allows, so every grant is one byte, and the
transmit engine answers every R2T at once with one H2CData PDU of one data byte. The case
runs on both rings (connections 0 to 63) and on ring 0 (the even connections 0 to 126).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - seed
     - both rings
     - ring 0
   * - 1
     - 4.256
     - 4.256
   * - 1 to 10
     - 4.244 to 4.284
     - 4.246 to 4.284

The front end sets the rate, because it lets an H2CData header out only once the verdict of
the one before is back (*Melk-NTRX specification*, section R2T rate). The burst earlier in
the run, 128 even connections with a 40-byte write each and 128 posts of 40 bytes on ring 0,
is printed on a ``bench:`` line (1.866 cycles per R2T at seed 1). It does not give the
figure, because most of its lookups, records and budget returns fall after its last R2T.

The capsule figure is the worst of rate_control's mix and of the four write capsule orders
in ten rounds seeded with 1 to 10 (case notes *Write capsule rate*). At the default seed the
mix gives 3.034 cycles per capsule and the worst order of each round 3.642 to 3.759, so the
figure is 3.759. With ``+seed`` 1 to 10, whose rounds are seeded from that seed up, the
figure is 3.749 to 3.835. Run ``write_capsules`` gives 3.241, 3.504, 3.484 and 3.722 for its
four orders at seed 1, and no order is above 3.764 over seeds 1 to 10.

The latency bound holds only while no other PDU header, capsule, record or configuration write
reaches the grant pipeline and ``r2t_ready`` is high. The bench cannot see the pipeline, so it
calls a case contended when, within seven edges either side of the accepting edge, any other
header, capsule, control PDU or configuration beat is taken or a record is offered, or when
``r2t_ready`` is low in the seven edges after it. A contended case is printed with its reason
and left out of the figure. In the latency run these are the cases with read capsules or short
PDUs just ahead of the last header and the five G7 variants, and at least nine cases must stay
uncontended.

The latency run starts with the sweep of H2CData PDUs under 64 bytes that complete a grant,
at start lanes 0 to 31 with every digest setting (case notes *Short PDU latency*). The sweep
also runs alone as run ``short_pdu_latency`` of ``make bench-extra``, which fails when any of
its cases is contended or takes more than seven edges. The run ends with the faulty headers
of run ``framing_latency`` (case notes *Faults of the PDU itself*), so the figure covers
terminations as well.

Error cases
-----------

Each fatal error is raised on a connection of its own, so that the terminations are known.

- Framing: HLEN wrong, PLEN shorter than the header, PDO inside the header, PDO past PLEN, PDO
  between HLEN and HLEN + 4 with HDGSTF set, capsule PLEN of 80, a transfer cut inside an
  H2CData PDU whose header passed, a transfer cut inside a common header, and a transfer cut
  inside a capsule in its first beat and in its second beat behind a read capsule.
- PDU type 0x05.
- Header digest on H2CData and on a capsule.
- TTAG with no grant and with a wrong TTAG above 511.
- DATAO, and DATAL zero, not matching PLEN, and running past the grant.
- Closed, twice on one connection.
- Digest flags: HDGSTF and DDGSTF on H2CData, HDGSTF on a capsule.
- Order: flags before TTAG, header digest before TTAG, TTAG before DATAO, DATAO before DATAL,
  closed before flags.
- The rest of a transfer behind a digest flag error and behind a DATAL that disagrees with PLEN,
  with capsules and H2CData in it, must be dropped. So must a capsule and an H2CData right
  behind a one-beat H2CData with a DATAL error, a header digest error or a DDGSTF error, whose
  headers are already in the engine when the verdict comes.
- The rest of a transfer behind a TTAG, a DATAO and a range error must be parsed: a read and a
  flush are forwarded, a write gets a TTAG and a record with status 2, and each H2CData gets a
  termination of code 7.

The errors run begins by checking that every connection keeps its own digest and host write
error state. Each connection gets three 512-byte grants of two 256-byte PDUs: a bad DDGST
in the first PDU of the first grant, SLVERR on the first burst of the second, and a clean third.
The records must carry status 1, 3 and 0, and the run counts 256 of each error status. The
connections of even bit parity go first and then the odd ones, so two connections whose numbers
differ in one bit are never busy at once, and state taken from the wrong connection shows in one
of the records.

The cut_data run ends transfers after an H2CData header that passed and completes its grant,
but before the first data byte: at the data offset with no header digest, at the data offset
behind one, and inside padding. Each must give a framing termination and a record with status 1
and the grant's R2TL, and no host byte may be written.

DATAL zero is sent with a PLEN that disagrees with it, so it is an error in the PDU itself
however the zero is read. After a failure the connection must stay closed (a write gets a TTAG
and a record with status 2, an H2CData gets another termination of code 7) and it must work
again once reopened.

Where the specification leaves an outcome open the bench accepts all of them:

- a termination for framing on an H2CData PDU may carry that PDU's CCCID and TTAG or zeros,
- the last flag and buffer ID of the status 2 record of a write on a connection already closed
  or closing are not checked,
- an R2T already decided when a close reaches the engine may still leave, and its grant then
  counts as cut by the close,
- a write whose capsule comes less than 32 cycles ahead of a close of its connection may join
  the list and end in list order, or miss it and end at once like a write on a closing
  connection, because the specification does not order a write's place in the list against a
  later close,
- the bytes of a PDU cut by the end of its transfer may or may not be written.

Resets
------

Each reset is held for the minimum of 16 cycles. The resets run starts from random flop and
memory contents. The offload engine holds its stream still over edge 0 and then goes on with
the open transfer from edge 1, so beats may be taken in the first two cycles. The run after a
mid-transfer ``rst_n`` also posts a buffer in those cycles. A configuration transfer and a
descriptor are on offer when the ports open, and the run checks that both are taken in that
first cycle and processed correctly. ``por_n`` resets the peers as well, so their offers are
withdrawn.

With seed 1 an ``sq_`` offer waits on the stalled controller port when ``rst_n`` falls mid-burst.
The RTL of the freeze kept such an offer up in the first cycle of the reset, and this seed
failed on it (seeds 1, 22, 23 and 40 of 1 to 40), while the earlier seed 5 had nothing on
offer at that moment and passed.

The host bus checks stay on through ``rst_n``, as given under Port rules. Bytes of grants begun
before a reset may still arrive and are checked against the data that passed.

Close sequence
--------------

The close cases check the order of records, the cut grant's buffer ID and the return of every
TTAG and slot. They run inside existing runs, so the bench keeps twelve runs.

- Rounds (cut_data): nine rounds of 32 connections of ring 0, each opened with BUDGET 1 and
  given a 20 KB write with a 32 KB buffer and two 512-byte writes behind it. The grant must carry
  R2TL 16 KB, the whole budget, also after every reopen. It gets 256 bytes of data and is then
  cut, by a BUDGET of 0 in even rounds and by a PDU with a wrong DATAO in the same transfer in
  odd rounds, while connections of ring 1 take writes and responses come after 64 cycles. The
  288 cut grants are more than the 256 slots of ring 0, and the 864 listed writes more than the
  512 TTAGs, so a leak stops the rounds.
- Afterwards (cut_data): each connection reopened is granted again, a close with nothing
  outstanding sends only its close record and a second BUDGET of 0 sends nothing, a fill of
  ring 0 must take 256 buffers at full rate and leave ``desc_space[0]`` low, and 512 writes that
  wait on ring 1 must all get a TTAG before one more finds the list empty.
- Races (errors): a PDU of the grant just before the BUDGET-0 write and the rest just after it
  (written, then code 7), the completing PDU just before it (its record ahead of the status 2
  record of the write behind), and a DATAO error followed in its transfer by four one-beat
  H2CData PDUs and a write capsule, whose headers are already in the engine. Each later PDU
  gets code 7 and the write a TTAG and a status 2 record at once.
- Resets (resets and bist): the first beat after every reset opens and closes a connection,
  whose close record must come alone, and a write and a BUDGET of 0 for another connection
  follow it. A close that waits for write responses of 200 cycles is ended by ``rst_n``, and
  another by ``por_n``, and no record of either may come.
- Reopen before the close record (config): G3.
- Message model cases (config): reopen behind the close, reopen during the close, budget
  return at the close and walk of two writes, as *Grant protocol models* (Bench cases for the
  close) gives them, on connections 0 and 1 after G3. Budget return at the close runs three
  times, with the BUDGET-0 write 0, 5 and 10 idle cycles behind the completing PDU. Each case
  compares the records and R2Ts of connection 0, in order, with the list it expects. Every
  wait for a record, an R2T or the end of the work is bounded to 3,000 cycles, so a hung
  engine fails the case with its name. The four add about 14,000 cycles to the run. Each
  case's order check was seen to fail once, on a copy of the bench whose expected order was
  altered. Their other checks fail on the bad inputs below.

Bad inputs of the close cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-bad-inputs`` runs each own check of G3 and the message model cases on a bad
input. It passes only when every run fails and its first error is the message of the check
in question. The runs use test ``close_cases``, which runs G3 and the message model cases
after a power-on reset without the rest of the config run, and ``+close_case`` names the task
of a single case to run. Each run stops at its first error (``+error_limit=1``).

The bad inputs are plusargs of the normal bench, except for the beat limit, which needs a
faulty copy of the solicit tracker in a second build. The target makes the copy from the RTL
with two edits, and stops if either edit does not change exactly one line. None of the
plusargs is given by ``make bench``, and its twelve logs stay the same line for line.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - bad input
     - first error
   * - wait for a record or R2T (``wait_word``)
     - Reopen behind the close with every host write response withheld from the case's first
       close on (``+withhold_b=1``). A's grant never ends, and neither does the close.
     - no ``close`` on conn 0 within 3,000 cycles
   * - wait for the end of the work (``answer_until_done``)
     - The same case with responses withheld from its second close on (``+withhold_b=2``),
       that of the idle connection. D's first grant never sends its record.
     - stalled, 2 items of work left after 3,000 cycles
   * - eight beats, G3
     - The tracker copy, whose stream is no longer held while a BUDGET write waits in its skid.
       New writes wait there instead.
     - 27 beats taken behind the reopen
   * - eight beats, reopen behind the close
     - The same copy.
     - 225 beats taken behind the reopen
   * - R2Ts of C on conn 1
     - The monitor leaves C's first R2T out of the count (``+uncounted_r2t=1``).
     - C got 1 R2T and 2 records
   * - records of C on conn 1
     - The monitor leaves C's first record out of the count (``+uncounted_record=1``).
     - C got 2 R2Ts and 1 record
   * - 512 TTAGs
     - Walk of two writes, where a write of connection 17 takes a TTAG ahead of the 512 writes
       and keeps it, as a TTAG that the walk failed to free would (``+held_ttag``).
     - 1 of 512 writes found the TTAG list empty

Every case failed as it should, with the first error given in the table. The target took
2 min 27 s with the normal bench already built, almost all of it for the build of the copy,
and 2.5 s once both builds were there.

The copy holds new writes back because the hold alone is caught elsewhere first. Without the
hold, the write behind the reopen reaches the connection while it is still closing and ends at
once with status 2, and the scoreboard fails on that record half a cycle before G3 fails on
its beats. Holding the writes keeps the order of the reopened connection, so that only the
beat limits can see the fault. In the whole config run the copy fails those two checks and
nothing else.

The counts of C's R2Ts and records and the count of 512 TTAGs are not expected to be the first
to see a faulty design, so their bad inputs change what the bench counts or sends, and the
model still sees every R2T and record. An R2T or record of C that the engine loses or adds
fails the scoreboard, or leaves work that stalls ``answer_until_done``, before the counts are
compared. A TTAG that the engine fails to free makes a write untagged where the model expects
a TTAG, which fails the sq entry check. We did not try either with a faulty design.

Reopen during the close sets up its own start, so that it passes alone after the power-on
reset as well as in its place in the config run. A's write is sent 100 cycles after the
connections open. By then any budget unit that an earlier grant on connection 0 returns has
left the engine's return table, which sends an entry by the time it is 64 cycles old, so A
cannot wait for budget instead of a buffer. The close is sent once A's sq entry has left,
when A has found ring 0 empty. In both runs A then waits for a buffer, and the wake-up that
the posted buffer raises enters the grant pipeline two cycles behind the close.

Grant protocol cases
--------------------

The cases of *Grant protocol cases* that fit *Melk-NTRX interface* run as directed sequences
inside the runs above. The scoreboard checks all of them, and the extra checks in the table
stop the run with a message of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - case
     - run
     - how it runs
   * - G1
     - resets
     - Ring 0 and then ring 1 are filled but for one slot with 255 posted buffers that no write
       waits for, and the ring's bit of ``desc_space`` must then be low. Closes no longer hold
       slots, and a connection holds at most one grant outstanding, so posted buffers are the
       only way to fill a ring. Writes on two connections of the ring (0 and 2, then 1 and 3)
       take the two oldest buffers, one buffer is posted and then four more at full rate, with
       write responses after 500 cycles. Before the first record the ring may take only the two
       descriptors that the post skid may keep, which is how *Melk-NTRX interface* states the
       case's "second post not taken". A reset then empties the ring, and after the second
       ring's turn traffic on both rings must run again.
   * - G2
     - cut_data
     - As written, and once more with an 8 KB write, 4 KB buffers and BUDGET 4, so that the
       second grant comes before the first one's record. The first PDU of the second grant has
       256 bytes.
   * - G3
     - config
     - As written, with a 2 KB grant on a 4 KB buffer, and eight read capsules of connection 4
       behind the write. Before the completed grant's record the stream may take at most eight
       beats after the configuration transfer, those that reach the front end before the hold
       does, out of the 27 on offer. The R2T of the new write must carry R2TL 32 KB.
   * - G4
     - config
     - As written. The third R2T must come after both records and, like the fourth, carry
       R2TL 16 KB.
   * - G5
     - config
     - As written. The R2T must come within 300 cycles of the post.
   * - G6
     - small_split
     - A 64-byte grant answered with two 8-byte PDUs in consecutive beats and then 48 bytes, with
       48 bytes and then two 8-byte PDUs, and with eight 8-byte PDUs. The grant before it, of
       the same command, gets SLVERR, and its error must not reach the G6 grant's record.
   * - G7
     - latency
     - The capsule in the same transfer as the completing PDU, and in a transfer of its own
       followed after 0, 1, 2 and 3 idle cycles. The R2T must carry the new CCCID, R2TO 0 and
       R2TL 2,048.
   * - G8
     - backpressure
     - The two capsules in one transfer and in two, with ``sq_ready`` low for 50 cycles, and
       once more with ``sq_ready`` high.
   * - G9
     - config
     - Grants of 8 bytes complete with one-beat PDUs of connections 0 and 2 in consecutive
       beats. No R2T may come before the records.
   * - G10
     - rate_data
     - Grants of 4 KB on connections 4 to 7, answered with 2,048 PDUs of 8 data bytes, while
       connections 0 and 2 receive a 2 KB write each 100 cycles. Each must see at least four
       R2Ts and four records during the burst. BUDGET cannot reach the 256 KB of the case
       (15 units hold 240 KB), and 2,048 PDUs give its 2,000 cycles.
   * - G11
     - errors
     - An 8 KB write with two 4 KB buffers. The first grant ends with an 8-byte PDU, and the PDU
       in the next beat repeats it (code 5) or carries the whole second grant (placed).
   * - G12
     - errors
     - As written.

Mutants
-------

The sign-off's mutant check (``signoff help function``, section mutants) draws 30 mutants over
all modules and 20 in control logic, and the bench must catch 26 and 14 of them. At RTL freeze
it caught 26 and 19, with five survivors. We answered four of them with cases added to existing
runs, which keeps the bench at twelve runs. The fifth only moves outputs by a cycle where
*Melk-NTRX interface* sets no time limit, and it stays a survivor. The release run p10, on the
RTL with the close sequence, drew mutant 106 in control logic, which survived there, and a case
added to the resets run after it now answers it. Run p11, the release run of release 1.1, drew
the same mutants and caught 29 of 30 and 20 of 20. The number of mutant 106 is that of p10, and
the other rows keep the numbers of the run at RTL freeze. Lines in the tables of this section
are those of the present RTL. A second draw with ``--seed 2`` on the RTL of release 1.1 caught
27 of 30 and 17 of 20, and its survivors are answered under Draw with seed 2 below. The room
count of the pass queue (*Protocol part*, section Pass queue room) changed the default draw. Run
p12, the release run of release 1.2, caught 29 of 30 and 18 of 20 with it, and its survivors are
answered under Draw after the room count below.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - mutant
     - change
     - caught by
     - case
   * - 0
     - ``ntrx_solicit_tracker.sv`` line 482: the connection compare of stage D stuck at 1 in
       ``later_next`` of the tracker's request skid
     - none
     - survivor
   * - 8
     - ``ntrx_burst_former.sv`` line 351: bit 0 of ``match_entry`` inverted in the compare that
       picks ``merged_first``
     - small_split
     - failed first burst ahead of merged PDUs
   * - 13
     - ``ntrx_gated_queue.sv`` line 94: bit 0 of the write pointer stuck at 1 in the clock
       enable of store place 35 of the capsule handler's TTAG answer queue
     - backpressure
     - full staging of writes
   * - 21
     - ``ntrx_clock_gate.sv`` line 9: clock inverted at the ICG of store place 38 of the same
       queue
     - backpressure
     - sq_ready bursts after a write
   * - 107
     - ``ntrx_gated_queue.sv`` line 37: ``take & stored == '0`` stuck at 1 in ``from_push`` of
       the scheduler's pass queue
     - rate_control
     - write lists behind BUDGET writes
   * - 106
     - ``ntrx_desc_rings.sv`` line 160: ``any`` of the group search stuck at 0 after the step
       of group 8, in ``found_same`` of ring 1's pool
     - resets
     - free slots in the upper half of ring 1

Every case passes on the RTL and fails with its mutant when the mutant's run is repeated with
the new bench. The mutant check then catches 29 of 30 and 20 of 20. The runs stay under 40 s
together, and the figures and the workload run are unchanged.

Failed first burst ahead of merged PDUs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PDU that merges into the partial host beat left by the PDU ahead of it takes the beat's
first-byte flag from that entry, or from the PDU ahead when it ends in the same cycle. Mutant 8
gets the second choice wrong, so a later burst can be marked as the grant's first. That clears
the host write error of the real first burst.

After G6, small_split sends eight grants on page-aligned buffers with SLVERR on their first
burst. Each is answered in one transfer by an 8-byte PDU, a PDU of 100 to 340 bytes that ends
in a partial beat, and a PDU of 8 or 40 bytes. Every record must carry status 3. With the
mutant two of them carry status 0.

Full staging of writes
~~~~~~~~~~~~~~~~~~~~~~

The capsule handler keeps the TTAG answers of its staged writes in a queue as deep as the
staging, an output register and a store of 63 places. Mutant 13 also writes place 35 whenever
place 34 is written. An answer is lost only while the store is full with its oldest answer in
place 35.

At the end of backpressure the controller holds ``sq_ready`` low until 64 writes are staged.
It then takes a single entry each time the stream has stalled for 40 cycles, so that one more
write capsule comes in. The 140 writes give 75 such takes, and the store is full with its
oldest answer in each of its places in turn. With the mutant a write leaves with the TTAG of a
later write, and the run fails on the R2T that shows its own.

sq_ready bursts after a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverted clock opens the latch of the clock gate of place 38 while the clock is high. The
place then takes its data at the falling edge, with the enable of the first half of the cycle.
Data and enable come from flops, except for one path from ``sq_ready``, which the bench drives
at the falling edge as the 500 ps input delay allows. While the store is empty, the output
register holds the answer for the entry just read and another entry is on offer, ``sq_ready``
decides whether a new answer goes to the output register or to the store. If ``sq_ready`` falls
from 1 to 0 in that cycle, the mutant misses the store write.

The last case of backpressure runs 64 rounds on three connections whose first write holds a
grant that is never answered during the case, so the writes behind it wait with TTAGs that all
differ. In each round the controller holds ``sq_ready`` low while two reads and two writes are
staged, then raises it for three cycles from seven cycles after the last beat of one more
write capsule. That puts the fall of ``sq_ready`` in the cycle in which the last write's TTAG
arrives. All rounds but the first hit this cycle, and since each round moves the store on by
two places, those 63 rounds meet every place of the store. With the mutant the last write of one
round leaves with a TTAG that another command holds.

Note that the delay of seven cycles follows the latency of the capsule handler and the
tracker. If that latency changes, the case still passes but no longer reaches the cycle, and
the mutant check will show mutant 21 again.

Write lists behind BUDGET writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler queues the link and retry passes that the grant pipeline sends back to itself.
With mutant 107 a push always goes to the output register, so a pass pushed while the one
ahead still waits for the tracker's request port replaces it. Passes wait while BUDGET writes
hold that port.

After the 128-R2T burst, rate_control sends 72 write capsules on eight connections of ring 1,
which is empty, so their lists grow to nine writes and every write from the third on sends a
link pass. A configuration transfer of 24 BUDGET writes of other connections follows every
twelve capsules, and buffers are posted after the last capsule. With the mutant links were
lost, and the R2Ts then named writes out of list order. Since release 1.7 an append sends no
link pass, so the case now loses only retry and marker passes under the mutant, and it was
not run against mutant 107 again.

Free slots in the upper half of ring 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reserves its next slot from the other macro and falls back to the same macro only when
the other has no free slot of the ring. Each search looks for the first group of sixteen with a
free slot. With mutant 106 the fallback search of ring 1 loses the hits of groups 8 to 15, so
it finds nothing when the free slots of that macro all lie in the upper half of the ring. The
ring then keeps no reserved slot, and the descriptor at the head of the post skid waits until a
slot on the other macro or in the lower half is freed. Filling a ring from empty never needs
the fallback, and no earlier case left the free slots of a ring on one macro and in its upper
half.

After G1, ring 1 is filled from empty to 256 buffers. 128 writes of 64 bytes use the older
half, their records free it, and 128 more posts fill the ring again. The twelve buffers at the
head then go to twelve connections in turn. The grants on the first, third and every other
one of them stay open, while those between them complete, so six slots of one macro in the
upper half are free and every other slot is held. The ring must then take four posts under
``desc_space`` and two more without it, after which ``desc_space[1]`` must be low. The open
grants are then answered and a reset empties the ring. With the mutant the third post waits
under ``desc_space`` and the run fails with::

  ERROR 5722500 cycle 5723: descriptor for ring 1 offered under desc_space waits 5 cycles (0 and 252 slots held)
  ERROR 5920000 cycle 5920: ring 1 took 2 of 6 posts into its freed slots

Survivor
~~~~~~~~

This survivor is that of the draws up to release 1.4. The sign-off's draws on release 1.5
(run p17) and release 1.6 (run p18) caught all 30 mutants and all 20 of control logic; in run
p18 the twelve runs alone caught 19 of the 20, and the extra bench the last. The draw on
release 1.7 (run p19) catches all 30 and 19 of 20; its survivor is described after this one.

Up to release 1.5, the request skid held a waiting request back while its connection had a
request other than a link pass in stages B to U (stages C and D in release 1.6, stage C
alone since release 1.7). For a request loaded into place 0, mutant 0 also holds it back when
stage D holds such a request of any connection. This happens only in the cycle after loading,
because the following cycles compare again without the mutant. A request that arrives at an
empty skid while stage D is busy thus enters the grant pipeline one cycle later, and the outputs
that follow from it move by a cycle without changing content or order. Over the twelve runs
three sq entries leave one or two cycles later, and the runs with random readiness then draw
other stimulus.

*Melk-NTRX interface* gives no time limit that this delay can break:

- On the path that the seven-cycle R2T bound covers, the grant is decided by the H2CData
  header's own lookup, which never waits in the skid.
- The capsule and R2T rates do not move, because a request that waits longer than one cycle
  is compared again every cycle.
- Entries, records and R2Ts have no other latency limit, and their order is kept.
- A close ends within 600 cycles of its last response, far more than a cycle of delay.

We tried to move a stated figure with the mutant built into the RTL of commit 42f866c. The
figures of the latency, rate_control, rate_data and workload runs did not change, and neither
did the rate of the R2T burst and of its variants (up to 480 R2Ts with grants that follow
one-beat PDUs). Write capsules of one connection, and of two in turn, alone or interleaved with
one-beat H2CData transfers of a third connection, so that stage D is busy when each write
arrives, gave the same capsule spacing with and without the mutant. Traces of six runs differ
only in sq entries that leave a cycle later. The mutant stays a survivor.

Draw with seed 2
~~~~~~~~~~~~~~~~

This review draw ran on the RTL of release 1.1, before the pass-queue room change moved the
draw's places and fixed the stall that it mentions. The numbers below are those of the second
draw. We applied each survivor, or a monitor of the
term it changes, to a copy of the RTL and ran the twelve runs on it. The monitors ran on the
bench as it was before the two cases below were added.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - mutant
     - change
     - caught by
     - case
   * - 4
     - ``ntrx_r2t_scheduler.sv`` line 490: ``second_known[1]`` stuck at 1 in ``refill_third`` of
       the TTAG free list of bank 1
     - none
     - unreachable
   * - 20
     - ``ntrx_axi_writer.sv`` line 246: bit 6 of the stale response count ``b_stale`` stuck at 0
     - resets
     - write responses held over three resets
   * - 25
     - ``ntrx_placement.sv`` line 188: ``token_read`` stuck at 1 in ``read_enable`` of the
       payload staging
     - rate_control
     - survivor, caught only by a stall (see below)
   * - 91
     - ``ntrx_gated_queue.sv`` line 94: the write pointer compare stuck at 1 in the clock enable
       of store place 0 of the scheduler's pass queue
     - rate_control
     - close markers behind slow write responses
   * - 100
     - ``ntrx_solicit_tracker.sv`` line 475: the stage B connection compare stuck at 1 in
       ``config_held``
     - none
     - survivor
   * - 106
     - ``ntrx_r2t_scheduler.sv`` line 748: ``!placed && return_push`` stuck at 0 for entry 10 of
       the budget return table
     - none
     - survivor

Both cases pass on the RTL, also from the all-ones start that the mutant check uses, and fail
with their mutant from either start. The twelve runs stay under 40 s together, and their
figures are unchanged. Repeated with the new cases, the second draw catches 29 of 30 and 18
of 20, and mutants 4, 100 and 106 survive.

Write responses held over three resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer counts the bursts that still owe a response when ``rst_n`` falls and drops that
many responses before any reaches the response tracker. The tracker's 32 records limit only
the bursts issued since the last reset, so bursts from before it can add to the count when
the host holds its responses over several resets. Mutant 20 loses bit 6 of the count. With 64
or more stale bursts it passes up to 64 old responses to the tracker, which takes them for
responses of new bursts.

At the end of resets the host holds back every write response. Traffic runs until 32 bursts
await their responses, then ``rst_n`` is applied, three times, so that 96 bursts are owed
when the responses are released. The traffic that follows must get each record only after
the responses of its own bursts. This adds about 4,000 cycles to the run. With the mutant the
run fails with::

  ERROR 26552500 cycle 26553: record conn 41 TTAG 2 R2TO 0 before 2 write responses

Close markers behind slow write responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler's pass queue has an output register and a store of five places. Mutant 91 also
writes place 0 whenever another place is written, so a pass that waits in place 0 is replaced
by the one behind it, which then leaves twice. Passes pile up in the store only while the
request port stays busy as they arrive. Close markers do this, because a marker that finds no
room behind the host writes already issued goes round as another pass.

At the end of rate_control, each of twelve rounds sends a 4 KB write on connection 1, whose
responses come after 100 cycles. Once its first burst is out, one configuration transfer
closes 32 idle connections, and their markers go round until the responses come. Every close
must end with one close record, and the next round reopens the connections. The case adds
about 5,600 cycles to the run. With the mutant one marker is lost and another leaves twice,
and the run fails with::

  ERROR 6017500 cycle 6018: close record for conn 46, which has no close under way

Note that the store fills only in some rounds, and which place it starts from depends on the
history of the queue. A change of the response delay, of the number of closes or of rounds can
make the case miss the mutant. With 80 or 120 cycles, or with six or eight rounds, a monitor
saw no marker waiting in place 0 during a store write in one of the two starts.
Longer delays also ran into limits of their own on the RTL without the mutant, so they are
not used. With 150 to 200 cycles some close records came more than 600 cycles after their
close, which the model rejects although other closes ran meanwhile. With 120 cycles and the all-ones start of seed 1, one round's closes never ended on the RTL of
release 1.1 and the receive stream stayed held, with 3,699 of the 4,096 bytes of the write on
connection 1 placed.

A probe of that run read the pass queue full with six passes, stages B to W empty, and a
marker pass and a BUDGET write of 0 in the request skid, from about cycle 7,500 to the end.
Stage A took a request only while the passes queued and the requests in the stages left a
place in the pass queue, and the passes could come back only through the skid, so neither
request could enter again and the hold stayed high. The verdict queue was empty, so the
markers would have found room. The placement unit only waited for the payload behind the
hold. The room count now keeps a place for every pass in the skid, lets those passes enter
ahead of other requests, and takes other requests into the skid only while the count leaves
a place (*Protocol part*, section Pass queue room). The Murphi model ``grant_room`` finds the
old state and shows the new count free of it (*Grant protocol models*).

The case runs as run ``close_stall`` (``+test=rate_control +close_latency=120`` with the
all-ones start of seed 1). The sign-off takes at most twelve runs, so it is not in the design
description. ``make bench`` and ``make bench-extra`` run it, and CI runs ``make
bench-extra``. It failed on the RTL of release 1.1 with::

  ERROR 27130000 cycle 27130: bench not idle after 20000 cycles: 10 items of work left in the model, stream idle 0

and passes since. A sweep of the case over response delays of 16 to 300 cycles, starts of
zeros, all ones and random values with two start seeds, and bench seeds 1 to 4 (192 runs)
found no further stall, and every run drained. Up to 120 cycles every run passes. From 140
cycles on, the last closes of some rounds come more than 600 cycles after their close, which
the model rejects although other closes ran meanwhile (the open item on many closes at once).

Unreachable refill
~~~~~~~~~~~~~~~~~~

The TTAG free list of each bank keeps its first three entries in flops and refills the second
and third from the macro, one read at a time. Mutant 4 lets the result of a read update the
third entry of bank 1 while the second is unknown. The mutated term never differs from the
original in a cycle where it counts:

- A read issued while the second entry is unknown reads the top entry, and the list then has
  at least two entries. A TTAG is taken only when the second is known or the list holds one
  entry, so no take occurs in that cycle, and a push makes the second known. If the second is
  still unknown when the result comes, the top is unchanged and the read address is the top.
- A read issued while the second is known reads the second. If a take in that cycle makes the
  second unknown, the old second has become the top, so the read address is again the top.

In both cases the refill of the second entry applies whenever the mutated refill of the third
would, and it comes first. A monitor on a copy of the RTL never saw the mutated term apply over
the twelve runs, and it never saw a take without ``free_ready``. The proof of the mutant check
needs this invariant and does not finish within its minute. The mutant stays a survivor.

Survivor of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 102 of the draw on release 1.7 holds ``!(sreq_type == REQ_WRITE & skid_holds_write)``
at 1 in ``sreq_ready``, so a new write enters the request skid while another write waits
there. Writes still keep their order, because the skid's pick passes only a held BUDGET
write, and the pass queue's room counts both places, so no request is lost or stuck. What
changes is that a pass then finds no place while both writes wait, and enters a few cycles
later. A BUDGET write or fatal error is not affected, because neither enters while a write
sent to the scheduler has no TTAG answer. No port figure or bound of *Melk-NTRX interface*
covers the delay of a pass, and no run was found that tells the two apart, so the mutant
survives both the twelve runs and the extra bench.

Survivors of the second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 25 reads the payload staging whenever the burst former's token moves, also for tokens
that read no staged data. Such a token writes no staged bytes, and with the mutant the bench
still finds every written byte correct. The one effect is on a beat written in the same cycle to
the same bank, which waits a cycle in the staging's held register. Over the twelve runs that
happens in 108 cycles. With the mutant every run passes and every FIGURE line is that of the
same RTL without it (3.034 cycles per capsule, 2.614 cycles per R2T, 6 cycles from header to
R2T, 1.000 beats a cycle in both runs that measure it, and the same virus window). Only the host
writes of rate_data change, 11,196 beats in 1,875 bursts instead of 11,183 in 1,862, because the
former sees the data a cycle later and combines fewer bytes into shared beats. *Melk-NTRX
interface* allows bytes of a grant to be combined but does not require it, so no stated figure
moves.

The second draw repeated with the two new cases counts mutant 25 as caught by rate_control.
Its run stalls in the case of close markers exactly as the RTL does with 120 cycles: the
closes of one round never end, and 3,308 of the 4,096 bytes on connection 1 are placed. The
cycle shift of the mutant only moves the case into that stall, so we do not count it as an
answer, and the mutant stays a survivor until the stall is understood.

Mutant 100 is the same kind of compare as mutant 0, but in ``in_b_to_u``, which serves the flag
that holds a non-zero BUDGET write in the request skid. With the mutant the write is held while
stage B holds a request of any connection, not only of its own, and the requests behind it pass.
It therefore enters the grant pipeline later, and the lookups behind it on the stream wait with
it, as they do for every BUDGET write in the skid. The order of the write against the PDUs
behind it is kept, and *Melk-NTRX interface* gives no time limit for a configuration write. With
the mutant every run passes. The capsule spacing becomes 3.105 cycles, within the limit of four,
and the R2T spacing 2.472 cycles, closer to its goal than the RTL's 2.614. The virus window
starts 17 cycles later with the same length, and the other runs draw other stimulus because
their configuration writes take effect a few cycles later. No stated bound is broken, and the
mutant stays a survivor.

Mutant 106 stops a budget return from adding to entry 10 of the scheduler's return table.
The return then takes a free entry of its own, or joins a later entry of its connection, so
the connection keeps its units in two entries. No unit is lost, and both entries are carried
by lookups or sent as requests, which can cost one more request and fill the table sooner.
Units thus come back later. The R2T bound of *Melk-NTRX interface* applies only while the
budget allows, and no other limit is given for a return. A return takes entry 10 only while
entries 0 to 9 are in use. A monitor on a copy of the RTL
found no join of entry 10 over the twelve runs, so they run exactly as without the mutant.
The mutant stays a survivor.

Draw after the room count
~~~~~~~~~~~~~~~~~~~~~~~~~

The numbers below are those of the default draw on the RTL with the room count of the pass
queue. Mutant 0 is drawn again and stays a survivor as described above. We
applied each of the other two survivors to a copy of the RTL and ran the thirteen runs of
``make bench`` on it, from the bench's own starts and from the all-ones start.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - mutant
     - change
     - caught by
     - case
   * - 105
     - ``ntrx_solicit_tracker.sv`` line 440: the wait of a new write for a write of its
       connection in the skid, in stages B to U or in its pass, stuck at 1 in ``sreq_ready``
     - latency
     - appends behind a completing PDU
   * - 101
     - ``ntrx_axi_writer.sv`` line 228: ``~open_present`` stuck at 1 in the clear of
       ``draining``
     - none
     - unreachable

The case passes on the RTL and fails with mutant 105, from either start. The thirteen runs
take 19.6 s together, and their figures are unchanged. Repeated with the new case, the draw
catches 29 of 30 and 19 of 20, and mutants 0 and 101 survive.

Appends behind a completing PDU
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link of a list's old tail is written by a link pass after the append, and until then a
link to itself on an entry that is not the tail stands for the tail. The tracker takes a new
write into its request skid only after the write ahead of it on its connection has left the
skid, stages B to U and its pass register, and the scheduler offers passes first, so at most
one such link is open in a list. Mutant 105 takes the new write into the skid at once. The
arbiter still keeps it out of stage A while its connection is in stages B to W, but it then
enters a cycle or two before the link pass of the write ahead. Two links are open until that
pass is written, and a head that completes meanwhile takes the tail as its successor, which
skips the write between them. *Melk-NTRX interface* (section Where requests meet) requires
the grants of a connection to follow its write list in order.

After G7, latency runs 16 rounds on connections 30 to 45. In each a 256-byte write is granted
and a second is listed behind it. One transfer then carries two more write capsules of the
connection, and the PDU that completes the first grant follows in a transfer of its own after
0 to 15 idle cycles. Every R2T is then answered until the bench is idle. This adds about
2,900 cycles to the run (7,930 instead of 5,072). With the mutant the rounds with 10 and 11
idle cycles promote the listed write with the last write as its successor, and the run fails
with::

  ERROR 6918500 cycle 6919: R2T conn 40 CCCID 2879, head of list is CCCID 2878

Note that only those two gaps reach the window between the append of the last write and the
link pass of the one ahead. The rounds cover ten cycles before it and four after it. If the
latency of the capsule handler or the scheduler changes by more, the case still passes but
can miss the mutant. Since release 1.7 every append writes the old tail's link in its own
pass, so no link is ever open and that window is gone. The rounds stay as a case of appends
behind a completing PDU.

Unreachable drain term
~~~~~~~~~~~~~~~~~~~~~~

The writer sets ``draining`` while ``rst_n`` is low and clears it once no burst is open and
neither channel holds an offer. Mutant 101 clears it without the first condition. The term
never decides, because ``draining`` and an open burst always come with ``host_wvalid`` high:

- While ``draining`` is set or ``rst_n`` is low, no burst address is loaded, so no burst opens.
- In those cycles every open burst offers its owed beats with empty strobes whenever the data
  channel is free, and ``host_wvalid`` stays high until a beat is taken.
- An open burst without ``host_wvalid`` is thus one that opened in the cycle before, which
  needs the engine on and ``draining`` clear.

The thirteen runs on the mutated copy give logs identical to those of the RTL, from either
start. A formal proof of the argument on the writer alone was tried outside the project and
is not kept, so we do not count it. The mutant check's own proof over the whole design does
not finish within its minute, and the mutant stays a survivor.

Release 1.3
-----------

Release 1.3 changed the request skid's pick as an ECO (*Melk-NTRX ECO on release 1.2*). The
pick and its tests are now part of the RTL and the bench. The columns of release 1.2 and 1.3
below come from the ECO's targets ``make eco-bench-release`` and ``make eco-bench-extra``,
which run at commit a5bce69.

Run ``budget_wait`` (``+test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8``)
holds the responses of a 4 KB write, closes 96 connections behind it, puts eight pairs of
BUDGET writes among the closes and 32 single BUDGET writes after them, in eight rounds. The
case notes *BUDGET writes behind going-round markers* describe both runs. The markers find
the verdict queue full and go round while the BUDGET writes wait in the skid. A probe follows
the skid and fails the run where

- a second pass goes ahead of a waiting request while stage A has room for it (sched_room now
  and in the last cycle with sched_room_pass),
- the request goes ahead of a waiting pass before any pass went ahead of it, or
- a pass that stage A would take waits behind it while stage A has no room for it.

The run also fails when it measured no wait with a pass ahead, so it cannot pass unchecked.
The probe counts passes, not cycles: the waits it reports are raw cycles from the first cycle
at the read place to stage A, with every cycle counted, and no check compares them with the
four counted cycles that the specification gave for release 1.3.
The probe reads signals inside the engine, which the sign-off's bench may not do and a
netlist lacks, so it is built only into a second bench (``NTRX_SKID_PROBE``) that ``make
bench`` and ``make bench-extra`` build. The sign-off never runs it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``budget_wait``, seed 1
     - release 1.2 RTL
     - release 1.3 RTL
   * - result
     - fails, 4 errors, first at cycle 1179: a BUDGET write on connection 120 with 2
       passes ahead while stage A had room
     - passes
   * - waits measured, with a pass ahead (with room)
     - 2,031, 125 (76)
     - 2,031, 125 (76)
   * - most passes ahead with room, in all
     - 2, 2
     - 1, 2
   * - longest wait
     - 4 cycles
     - 4 cycles

Seeds 1 to 8 fail on release 1.2 and pass on release 1.3. In this run, and in every other
run of the bench, the waits on release 1.2 stay short: the long wait of review row P4 needs
the R2T room to come and go while markers go round, as in the placement model's
counterexample (*Grant protocol models*).

Run ``budget_wait_r2t`` is that counterexample on the bench. Four writes wait for buffers on
ring 0, their buffers come with the closes while ``r2t_ready`` is held low for 250 cycles, and
the four R2Ts stay queued. The scheduler's R2T room counts the queued R2Ts and every busy
stage, so it is lost and comes back as markers pass through the stages. On release 1.2 up to
14 passes go ahead of a BUDGET write and it waits up to 68 cycles (seed 1, 45 waits over the
bound); on release 1.3 at most one goes ahead while stage A has room and no wait is longer
than 5 cycles. Seeds 1 to 4 fail on release 1.2 and pass on release 1.3. Nothing checks that
the R2T room really comes and goes in a run, so a change that let the R2Ts out early would
leave the run passing without testing the case. With a 400-cycle hold or 150-cycle write
responses the close records of the run pass the 600-cycle limit on release 1.3 too, a bound
that is listed as open. An early form of the stimulus, 32 writes of 16 KB, hung in its eighth
round on both releases. It was dropped before it was saved, so it cannot stay in as a listed
miss, and the hang was not traced: whether the engine or the bench stopped is not known.
Whether the runs past 600 cycles met the interface's conditions for that bound (``cpl_ready``
high, no other close in its steps 3 to 5) was not checked either.

Nine mutants of the new pick and flops were tried by hand on a copy. The run kills eight:
each flag stuck at 0 or 1, the room term removed or inverted, the flag ignored, never
cleared, set while the request is held or set on any pass. The room term's removal is killed
by a single error of the run, a weak kill. A lost reset of ``skid_overtaken`` survives, also
from random starts, and is taken as equivalent: after a reset no pass can go ahead of a
request before that request has gone through the read place and cleared the flag. No proof
was made. Mutants of ``room_seen``'s update were not tried. These mutants are not caught by
the twelve runs of the sign-off or by ``close_stall``, so a draw of the sign-off's mutants that
lands on the new lines leaves a survivor. The draw of run p13 did not land there. It caught 29
of 30 and 19 of 20: mutant 0 survives as in release 1.2, and mutant 109, ``take & stored ==
'0`` stuck at 1 in the pass queue's push-through (``ntrx_gated_queue``, line 37), survives
with no better test yet. It is listed as open.

``make bench-window`` builds the probe of the R2T rate over the grants' own work and runs
``rate_control`` with it (*Melk-NTRX specification*, R2T rate). It prints the rate of the
128-R2T burst (1.874 cycles per R2T at seed 1) and that over the full window (6.344).

CI runs both runs in ``make bench-extra``.

Release 1.4
-----------

Release 1.4 adds the lookup's place at the skid's entry (*Melk-NTRX specification*, Request
skid). Its tests are:

- The skid probe also counts the wait of a fatal error or BUDGET write in counted cycles as
  the specification defines them, prints the longest, and fails a run above ``+skid_bound``
  (four, set once in ``tb/ntrx_tb.sv``). Two points are read loosely: the cycle
  in which a pass that went ahead holds stage B with the request's connection is counted,
  although the specification puts it on top of the bound, and cycles in which the request is
  held for its connection are not counted. The bound of four is the model's three plus that
  cycle.
- Run ``budget_faulty`` is ``budget_wait`` with two H2CData PDUs that have no grant (TTAG 1,
  8 bytes) behind each round's closes, on connections 191 and 189. Each fails its check,
  gets a termination and closes its connection, and the next round reopens both. The run
  fails if fewer than 16 terminations arrive.
- The sign-off's extra bench runs ``budget_wait``, ``budget_wait_r2t`` and ``budget_faulty``
  with ``+stimulus_only``, beside ``close_stall``. That bench has no probe, so these runs
  check function only and print that the bound is not checked, and without the plusarg a
  budget run on a bench without the probe fails. Each takes about a second in the mutant
  runs.

``budget_faulty`` was meant to be the placement model's failing-lookups case on the bench,
and it is not. The aligner takes no lookup while a configuration write is pending in the
parser or the configuration unit, and the hold is high while markers go round, so no lookup
is taken around the cycle in which a BUDGET write enters the skid. The first faulty header
of seed 1 was looked up three cycles after the last BUDGET write had entered. Scratch
variants with the headers moved by 0 to 450 cycles (204 runs, some with a framing fault so
that a fatal error waits too) and with the close transfer split around the headers (64
runs) all passed on release 1.3, with at most one counted cycle. The case may still exist
with a fatal error, which has no such guard. The run stays as a regression case, and it
fails on release 1.2 only where ``budget_wait`` does.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - seed 1, release 1.4
     - ``budget_wait``
     - ``budget_wait_r2t``
     - ``budget_faulty``
   * - waits of fatal errors and BUDGET writes
     - 2,016
     - 2,020
     - 2,030
   * - most passes ahead with room, in all
     - 1, 2
     - 1, 1
     - 1, 1
   * - longest wait, raw cycles
     - 4
     - 5
     - 3
   * - longest wait, counted cycles
     - 1
     - 2
     - 1
   * - release 1.2 (``make eco-bench-release`` at commit a5bce69)
     - fails: 2 passes ahead with room (cycle 1180; the release 1.3 probe read 1179 for the
       same error, a cycle earlier)
     - fails: 2 passes ahead with room (cycle 913); up to 13 counted cycles
     - fails as ``budget_wait``

``close_stall`` passes on both. Release 1.3 passes all three runs as well (with an earlier form
of the release 1.4 tests, seeds 1 to 4), so no run separates release 1.3 from 1.4. That
difference rests on the model alone.

The ECO configuration's function checks on the release 1.4 copy (lock, design, bench,
coverage, mutants) passed: the draw caught 29 of 30 and 20 of 20, and only mutant 0
survives. Mutant 109 of the pass queue, the survivor of run p13, is caught there by run
``cut_data`` of the design's own runs. On the first form of the release 1.4 patch it survived
the twelve runs and was caught only by ``budget_faulty`` of the extra bench, which the
sign-off does not count at a release (``budget_wait`` kills it as well, run by hand). No hand
mutants of ``entry_room``, ``perr_first``, ``config_first`` or ``skid_offer`` were tried.

Port cases of release 1.5
-------------------------

Each run below checks one rule of *Melk-NTRX interface* at the ports, and its case notes give
the stimulus and results. All of them run in ``make bench`` and ``make bench-extra``. The
sign-off's extra bench takes them all but ``short_pdu_latency``, whose sweep the latency run
already holds.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - run
     - rule (interface section)
     - checks
   * - ``ttag_record_held``
     - Record port
     - No write entry on ``sq_`` takes a TTAG whose final record still waits at ``cpl_``, for
       a granted write, a close walk's status-2 record and a write on a closed connection,
       over eight rounds (``+seed=5 +rounds=8``). Case notes *TTAGs held by records at the
       record port*.
   * - ``closed_pdu_fault``
     - Write commands and grants, Fatal errors
     - H2CData PDUs that fail in themselves (digest flags, header digest, DATAL against
       PLEN) on a closed connection get code 7, and the rest of the transfer is parsed. On
       open connections the first failing check decides. Case notes *Faults of the PDU
       itself*.
   * - ``framing_latency``
     - Write commands and grants
     - The termination of a faulty H2CData header comes within seven edges, for framing
       faults at every start lane and codes 3 to 8.
   * - ``close_walk_link``, ``close_walk_offset``, ``close_walk_promote``
     - Closing a connection, Record port
     - A close after a link write met the lookup that promotes the entry it links ends every
       write of the list in list order with one status-2 record, at three cycle offsets and
       with the promotion granted or not. Case notes *Order in the grant pipeline*.
   * - ``fatal_after_budget``, ``fatal_behind_reopen``
     - Configuration transfers, Fatal errors
     - A fatal error behind a reopen that waits at its port, or in the request skid for its
       close, takes effect after the reopen, so the connection ends closed.
   * - ``short_pdu_latency``
     - Write commands and grants
     - H2CData PDUs under 64 bytes that complete a grant, at start lanes 0 to 31 with every
       digest setting (1,860 cases), get their R2T or termination within seven edges. Case
       notes *Short PDU latency*.
   * - ``dropped_long``
     - Fatal errors
     - Dropped H2CData PDUs longer than the payload staging (codes 7, 4, 5 and 6) drain, and
       the capsule behind each leaves on ``sq_``. Case notes *Payload staging cases*.
   * - ``wc4_rate``
     - Throughput
     - At least 0.9995 beats a cycle on H2CData of 256 to 300 data bytes over 24
       connections with the default four combining entries.
   * - ``record_room``, ``record_stress``
     - Record port
     - Writes on closed connections around a grant done while ``cpl_ready`` is low, at gaps
       of 0 to 60 cycles, and a seeded mix of appends, closed-connection writes and
       ``cpl_ready`` at 10%: no record lost or added, no TTAG given twice, and the record
       queue's assertion holds. Case notes *Record queue room for writes in flight*.
   * - ``write_capsules``
     - Throughput
     - 400 write capsules in each of four orders of connections, each order at most 4.0
       cycles a capsule. Case notes *Write capsule rate*.

``make bench-earlier`` builds the bench on the RTL of commit d223ef7 (release 1.4) and runs
each of these runs on it. It passes only when every run fails there with an error that names
its fault, and CI runs it. It also builds the bench on the RTL of commit ce2a4dc (release
1.6), where ``write_capsules`` must fail on the writes in pairs over five connections.

Write capsule orders
--------------------

Every append to a list of two or more writes the old tail's link in its own pass (*Protocol
part*, Appends), and the command write buffer joins that link write to a buffered write of
the entry or fills it from the macro. These runs cover it, in ``make bench-extra`` and the
sign-off's extra bench:

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - run
     - rule (interface section)
     - checks
   * - ``write_capsules``
     - Throughput
     - 400 write capsules rotating over 16 connections, on one connection, in pairs over
       five connections and drawn over six, each order at most 4.0 cycles a capsule. Case
       notes *Write capsule rate*.
   * - ``write_links``
     - Throughput, Record port
     - 400 write capsules over six connections in drawn order, half of them on the
       connection of the write before. On the probe bench it fails unless some link writes
       joined a buffered write and some were filled. The sign-off builds no probe, so there
       it checks function only. Case notes *Write capsule rate*.
   * - ``close_walk_evict``
     - Closing a connection, Record port
     - As ``close_walk_link``, with writes of four other connections between the listed
       write and the appends, so that the first append's link write is filled while the
       lookup that promotes the entry it links passes. Case notes *Order in the grant
       pipeline*.

The sign-off's capsule goal takes the worst of rate_control's mix and of the four orders of
``write_capsules`` in ten rounds, seeded with 1 to 10. ``make bench-bad-inputs`` makes the
checks fail once: ``write_links`` rotating over 200 connections, where no list reaches two
writes, and ``write_links`` on a copy of the scheduler without the fill, where the model
stops at an R2T whose CCCID the link write has cleared.

Writes on one bank
------------------

A new write takes its TTAG from the bank opposite its list's tail, and from the tail's own
bank only when the other free list is empty (*Protocol part*, Command table and free lists).
Run ``same_bank`` (``+test=same_bank``, in ``make bench-extra`` on the probe bench and in the
sign-off's extra bench) fills TTAG bank 1 with writes that wait without buffers, and then
sends, in 44 rounds at different gaps, a write of connection 20 right behind the H2CData PDU
that promotes the connection's next write, in the old head's bank. The write reads the old
head on its way and must decide on the new one, whose entry it rewrites. The round checks the
connection's R2Ts, records and TTAG banks at the ports, and the model checks everything else
(case notes *Writes whose new head shares a bank with the head they read*). On the probe
bench the run fails unless a write took its new head over another entry of that bank that it
read.

A one-line fault of the tracker passes the other 32 runs: the new-head term of the entries that
stage D takes from the write stage, joined to the term before it, so that a write keeps the
old head's entry when the new head shares its bank. ``make bench-earlier`` (in CI) builds the
bench on a copy of the tracker with that fault, run without its assertions as a netlist would
be, where ``same_bank`` must fail at an R2T that is not for the head of its list.
``make bench-bad-inputs`` runs ``same_bank`` on the probe bench with only its second round
(gaps 0 and 1), which makes no such take, and the count must fail. With them ``make bench``
has 33 runs (the sign-off's twelve and 21 more).

Not covered
-----------

- Scan. ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not checked.
- Rates in the stream's gaps. Cycles without ``rx_tvalid`` do not count against
  ``rx_beats_per_cycle``.
- The exact timing of budget returns, TTAG frees and slot frees, which the model bounds, and
  the cycle in which a header or capsule enters the grant pipeline, which the contention rule
  bounds.
- Connections above a few hundred outstanding writes, except in the run that empties the TTAG
  list and in ``same_bank``, which fills one bank.
- A ``bist_en`` request together with ``por_n`` alone, and traffic while a macro fault is
  planted.
- Flags on ICReq and H2CTermReq, and non-zero bytes 2 and 3 in a configuration group.
- A transfer that ends inside an H2CData PDU that already failed a check against the grant.
  The specification does not say whether a framing termination follows the first one.
- The order of a status 2 record of a write that reached a closing connection against the
  records of the close itself, which the specification does not give.
- A close whose R2T decided before it is still held by ``r2t_ready`` when the status 2 records
  leave.
- The end of a stream. Verilator 5.046 leaves the ``rx_current == null`` term out of the
  bench's ``stream_idle()``, so a wait for the stream to go idle can end once the last
  transfer has started rather than finished. Fixing it moves the workload run's stimulus and
  the virus window, so it stays as it is, and no case added for the mutants leans on it.

Running
-------

``make bench`` builds the bench in Verilator once and runs every run, the sign-off's twelve and
those of ``make bench-extra``, and ``make bench-one TEST=errors`` runs one. ``make
bench-earlier`` runs the port cases of release 1.5 on the RTL of commit d223ef7 (see Port cases
of release 1.5) and ``same_bank`` on a faulty copy of the tracker (see Writes on one bank).
CI runs ``make bench-extra`` and ``make bench-earlier``. ``SEED=N`` and
``ARGS=+trace`` may be added. ``+trace`` prints every port transaction and each reset,
``+error_limit=N`` lets a run go on past its first ten errors, and ``+whole_grant`` answers each
R2T with one PDU, to separate faults. In rate_control, ``+r2t_rounds=N`` keeps the R2T burst
going for N writes a connection, each sent once the record of the one before is taken, and
prints the rate from the first R2T of the second round to the last, and ``+r2t_bytes=N`` sets
the length of the burst's writes and buffers (40 bytes unless given). Logs go to ``logs/`` under
``BENCH_DIR`` (``build/bench`` unless set). ``make bench-bad-inputs`` builds the tracker copy
under ``bad/`` there and runs the bad inputs of the close cases, and it checks that ``make
bench-earlier`` fails when given the present RTL. ``make bench-files`` writes the source list
that the four-state simulator reads, as described in ``tools/``.
