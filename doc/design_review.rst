Design review
=============

The review findings R1 to R14 were raised against the plan before design work began, and a
second reading of the plan added cases S1 to S5. The close sequence that settles S3 was
then read by a reviewer who had only the requirements, *Melk-NTRX interface* and the
specification, which added cases C1 to C15. After the top-level testbench found a stall of
the close sequence, the pass-queue room count that fixes it was read by a reviewer who had
only the requirements and the changed sections of the protocol part, the specification and
the protocol models, with the room model, which added cases P1 to P12. The changed documents
of release 1.3 (the bounded pick and its ECO) were read by a reviewer who had only the
requirements and those documents, which added cases E1 to E14, and those of release 1.4 (the
place for a same-cycle lookup) by another such reviewer, which added cases F1 to F12. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Runs of the
testbench are named by their plusargs (*Verification plan*). Since commit 306493b every run
passes, and layout runs are named as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ring slots freed as the ring head passed them: with a full ring and posts at full
       rate, a post overwrote a slot whose grant was still writing into it.
     - high
     - Rings are pools. A slot returns to the free list only after its grant's record, and
       ``desc_ready`` follows the free count.
     - ``test=small_split`` (full rings, posts at full rate, every host write checked
       against its buffer); slot ownership in the message model
   * - R2
     - The R2T after the last PDU of a command with another write queued needed eight
       registers (current entry, then next entry) against the limit of seven.
     - high
     - The grant word holds the next TTAG, so the next command is read beside the header
       checks. Seven registers, none spare.
     - ``test=latency`` (figure ``h2c_to_r2t_cycles`` with an assertion); pipeline model
   * - R3
     - Records shared ``sq_`` with submission entries, so a controller with no free slot
       blocked the records that would free one.
     - high
     - Separate ``cpl_`` record port, taken whatever the state of ``sq_``.
     - ``test=backpressure`` (``sq_ready`` held low while writes complete)
   * - R4
     - Five connections with 128 writes each used all 512 TTAGs, and capsule 513 held the
       stream in front of the H2CData that would free TTAGs.
     - high
     - A write without a TTAG is forwarded as kind 1 and completed by the controller with a
       retryable status. The stream never waits for a TTAG.
     - ``test=errors`` (empty free list); message model with two TTAGs and three writes
   * - R5
     - ``rst_n`` alone in mid-burst left the host interconnect waiting for W beats that the
       next burst supplied, and the first beat taken after reset was mid-PDU payload.
     - high
     - ``por_n`` clears all. ``rst_n`` keeps the host write drain and the receive
       in-transfer flag. Owed beats go out with empty strobes, old responses are absorbed,
       and the receive stream is dropped to the next ``rx_tlast``.
     - ``test=resets`` (each reset alone and together, at minimum length, from a random
       start, at each burst and transfer phase, an access right after)
   * - R6
     - The command and grant RAMs did not fit their region because Liberty areas had been
       summed instead of LEF footprints.
     - high
     - Core sized from LEF footprints (14,112 um²), about 247 x 165 um, with the north row
       laid out with channels.
     - floorplan script and the CI floorplan check; placement run
   * - R7
     - The SQE macros left 3.5 um between facing pin edges for two halos and 1,042 pins.
     - high
     - The SQE pair gets the same 10 um channel as payload staging.
     - CI floorplan check; global-route congestion map
   * - R8
     - VDD and VSS bumps were 35 um apart, twice the real bump count for each rail.
     - high
     - One 50 um array, VDD and VSS in a checkerboard, about eight a rail, with sources on
       each rail's M9 straps inside the pad.
     - sign-off ``ir`` with those sources: 1.92% on VDD and 1.16% on VSS in run p9, with
       the drop map in its record
   * - R9
     - R2Ts on one connection parity needed 1.5 accesses a cycle on one ring macro while the
       other was idle.
     - medium
     - Each ring's slots alternate between the two macros, and grant banks follow the XOR
       of the connection's bits.
     - ``test=rate_control`` (R2T rate on one parity, figure ``cycles_per_r2t``)
   * - R10
     - Shifting payload to host alignment in the aligner needed the buffer address four
       cycles after the payload, so ``rx_tready`` fell four cycles a PDU.
     - medium
     - Payload is staged from byte 0, and the placement unit rotates it on the read side.
     - ``test=rate_data`` with misaligned buffers (figure ``rx_beats_per_cycle``)
   * - R11
     - After BIST the tables were zero behind live pointers, and raising ``bist_en``
       mid-transfer dropped valids without a handshake.
     - medium
     - ``bist_en`` is sampled only in reset, and initialization runs again after BIST.
     - ``test=bist`` (BIST then traffic) and ``test=bist_fault`` (an injected macro fault)
   * - R12
     - SRAM clock pins on register-tree leaves broke the clock slew limit and left large
       sinks unbalanced.
     - medium
     - Each SRAM clock pin gets its own buffer before clock tree synthesis, and hold into
       macro inputs is checked at FF.
     - clock tree run (slew and macro arrival table); sign-off hold at FF, +3.9 ps in run p9
   * - R13
     - A ceiling of 100,000 cells lets synthesis reach 150,000 before the size check fails.
     - medium
     - No change. The count is an estimate that synthesis settings alone move by half, so
       the ceiling is twice the plan. The count is tracked at every synthesis and
       ``WC_ENTRIES`` brings it nearest 50,000.
     - runs table, cell count of every synthesis
   * - R14
     - The last byte offset of a 256 KB command needs a nineteenth bit.
     - low
     - Offsets are stored inclusive (last byte), in 18 bits.
     - ``test=small_split`` (256 KB command)
   * - S1
     - Records did not say which buffer holds the data or how much, and a command with two
       grants gave two identical records.
     - medium
     - The descriptor carries a buffer ID. The record returns it with the bytes placed and a
       last flag, and records of a connection keep grant order.
     - every run (records checked field by field)
   * - S2
     - With every controller slot holding a write that waits for data, ``sq_ready`` stayed
       low, the staging filled, and the H2CData behind the next capsule never arrived.
     - high
     - Integration rule: the controller never makes ``sq_ready`` wait for a record, keeps a
       slot for each of the 512 TTAGs and completes other entries it cannot hold.
     - *Integration notes*, section Controller; ``test=backpressure`` holds ``sq_ready``
       low for a bounded time only
   * - S3
     - Closing a connection with a grant outstanding leaked its buffer slot and listed
       TTAGs until reset.
     - medium
     - A close sequence (*Melk-NTRX interface*, Closing a connection) stops grants, waits
       for the host writes already issued, returns the cut grant's slot, ends every listed
       write with a record of status 2 that frees its TTAG, clears the grant word and sends
       a close record. A reopen waits for that record.
     - ``test=cut_data`` (288 cut grants on ring 0 and 864 listed writes, more than its 256
       slots and the 512 TTAGs), ``test=errors``, ``test=resets``, ``test=config``; the
       message model's close configurations
   * - S4
     - A descriptor for a full ring at the head of the post skid blocked posts to the other
       ring, which then starved.
     - medium
     - ``desc_space[1:0]`` tells the poster which ring has room, and the poster offers a
       descriptor only while its ring has space.
     - ``test=small_split`` (full rings, poster honouring ``desc_space``)
   * - S5
     - ``rst_n`` withdrew AWVALID before its handshake and replaced stalled W beats, and
       counts alone could not place each burst's WLAST.
     - high
     - The AW and W output registers and a queue of remaining burst lengths are reset by
       ``por_n`` only. Offered transfers stay until taken and each burst drains with its
       own WLAST.
     - ``test=resets`` (``rst_n`` with AW pending, W pending and mid-burst, AXI rules
       checked)
   * - C1
     - The cut grant's last partial beat could still sit in a write-combining entry when
       the slot returned, so a later post could reuse a buffer that was still written.
     - high
     - The close marker travels through the verdict queue as a grant end without data,
       so the combiner flushes the grant's entry and the marker comes back only after
       every burst ahead of it has its response.
     - ``test=cut_data`` (grants cut after 256 bytes, every host write checked against
       its buffer)
   * - C2
     - A reopening BUDGET write waiting in the request skid blocked the last request of
       the close behind it, and the stream hung.
     - high
     - The clear takes stage A on a port of its own, ahead of the skid, and a held
       reopen lets every other request pass it.
     - message model (``SKID_PASSES_REOPEN`` counterexample); ``test=config`` (G3 and
       the reopen cases of *Grant protocol models*)
   * - C3
     - A list of one write, or a head waiting to leave its list, could be walked twice
       or not at all, which frees a TTAG twice or leaks it.
     - high
     - The grant word keeps a listed bit and the leave flag. The marker names the first
       write to end, and a head that waits to leave frees itself with its own record.
     - message model (``WALK_READS_LINK_FIRST`` counterexample); ``test=cut_data`` (512
       writes on ring 1 must all get a TTAG after the rounds)
   * - C4
     - The 600-cycle bound on a close did not say what it assumed.
     - medium
     - The bound holds while ``cpl_ready`` is high and no other close walks meanwhile.
       Walks run one at a time. Many closes at once can take longer for the last of
       them, which is listed as open in *Protocol part*.
     - every run (close record within 600 cycles of its last response); unit run
       ``close_long`` (520 cycles for 512 writes)
   * - C5
     - The place of a status-2 record of a write that arrives during a close was not
       defined.
     - medium
     - Stated: such a record has no fixed place among the close's records and may follow
       the close record.
     - the reference model accepts it anywhere after the write's entry
   * - C6
     - Which status the cut grant's record carries when its data also met a digest or
       host write error was not defined.
     - medium
     - Stated: the cut grant's record is always status 2.
     - the reference model's rule only. No run cuts a grant whose data met a digest or host
       write error
   * - C7
     - A BUDGET write or fatal error could overtake a write capsule ahead of it on the
       stream, since writes reach the pipeline through the capsule queue.
     - medium
     - Both wait until every write sent to the scheduler has its TTAG answer. A write
       whose capsule is ahead of a failing PDU can still come after the close and then
       gets its status-2 record at once.
     - ``test=errors`` (DATAO error followed by a write capsule in its transfer)
   * - C8
     - A controller that held ``cpl_ready`` or ``r2t_ready`` until ``rx_`` or ``sq_``
       moved could deadlock against a reopen that waits.
     - medium
     - Integration rule: ``cpl_ready`` and ``r2t_ready`` never wait for progress on
       ``rx_`` or ``sq_``.
     - *Integration notes*, section Controller; ``test=backpressure``
   * - C9
     - The close and reopen had not been model-checked against data and grants.
     - medium
     - The grant-protocol message model gained close and reopen, with and without
       faults, at the smallest size at which they collide with data and grants.
     - ``make model`` (configurations with close, and four counterexamples each turned
       into a bench case)
   * - C10
     - An R2T already queued for ``r2t_`` when the close arrives had no stated outcome.
     - low
     - Stated: it still leaves, and the data sent against it draws terminations of code
       7.
     - ``test=errors`` (close racing a header of the same connection)
   * - C11
     - A close with nothing outstanding seemed to end at once, but its marker waits
       behind the host writes of other connections.
     - low
     - Stated in *Melk-NTRX interface*.
     - ``test=cut_data`` (close with nothing outstanding sends only its close record)
   * - C12
     - The close record's fields other than connection, status and last were not given.
     - low
     - Stated: TTAG, buffer ID, bytes and CCCID are zero.
     - every run (records checked field by field)
   * - C13
     - Code 7 was described for a closed connection only.
     - low
     - Code 7 covers a connection closed or closing.
     - ``test=errors``, ``test=cut_data``
   * - C14
     - A write on a closing connection with the free TTAG list empty, or longer than 256
       KB, had no stated outcome.
     - low
     - Such a write is forwarded without a TTAG (kind 1, as on an open connection) and
       gets no record.
     - the reference model's rule only. No run sends such a write to a closing connection
   * - C15
     - The contention list of the seven-cycle latency did not name the work of a close.
     - low
     - The list names the steps of a close (marker pass, walk and clear) beside records
       and configuration writes.
     - ``test=latency`` (no close runs during it)
   * - P1
     - The specification had the close's clear wait for every budget return of the old
       session. With markers going round and passes offered first, a return left in the
       table could then never enter, and the clear would wait for good. The protocol part
       said instead that nothing holds the clear, so a return left in the table could reach
       a reopened connection.
     - high
     - Neither happens in the RTL. The marker's arrival drops the connection's units left
       in the return table, a return already carried or in the skid saturates at 0 against
       the cleared word, and the clear waits for no return. The specification now says so.
     - ``test=rate_control`` (budget return at the close, 32 closes a round), run
       ``close_stall``; message model with ``MARKER_DROPS_RETURNS`` (checked once)
   * - P2
     - The room model's placement unit takes a verdict in any cycle and its retries are a
       free choice, so its liveness does not cover a placement unit that stops at a marker
       until the walk ends, or passes that wait on a request held out of the skid.
     - high
     - Settled in release 1.3. A fourth Murphi model gives the placement unit as built: it
       stops at a marker until no walk runs, and host responses, walk ends and the R2T,
       record and buffer room are free events. At its sizes (verdict queue 3, placement
       store 1) every state can still reach the empty engine with either pick, and with the
       entry room of release 1.4, checked with one lookup and no failing lookups. It leaves
       out connections, budget returns, wake-ups and the payload wait of P5
       (*Grant protocol models*, Placement model).
     - ``make model`` (``place_bounded``, ``place_release_12``), run ``close_stall``
   * - P3
     - With the room model's first sizes, a hold that counts only the passes in the skid
       also passed, so the runs did not show why the hold counts the whole skid.
     - medium
     - A configuration with four lookups (``room_lookups``) passes, and with the hold
       counting only passes it fails (``room_hold_passes_only``). The results text on which
       runs check safety only was corrected.
     - ``make model``
   * - P4
     - A pass goes ahead of an older request with no bound, so a BUDGET write may wait as
       long as markers go round, with the stream held for every connection.
     - medium
     - Settled in release 1.4. The placement model shows the release 1.2 pick unbounded:
       with the R2T room coming and going, a marker goes ahead of the BUDGET write in every
       cycle with room. The pick of release 1.3 lets one pass go ahead while stage A has
       room, and release 1.4 leaves a place at the skid's entry for a same-cycle lookup. The
       model finds a wait of at most three counted cycles, four with lookups that fail their
       checks, with pass queues of four and six places (*Melk-NTRX specification*, Request
       skid). Release 1.3 without that place was unbounded with failing lookups (row E3).
     - ``make model`` (``place_wait``, ``place_wait_release_12``, ``place_wait_short``,
       ``place_failed_lookups``, ``place_failed_lookups_room``), runs ``budget_wait``,
       ``budget_wait_r2t`` and ``budget_faulty`` (fail on release 1.2, pass on release 1.4)
   * - P5
     - The documents did not say whether ``h2c_hold`` stops the payload of a PDU already
       looked up, which could close a loop through the placement unit and the markers.
     - medium
     - Stated: the hold stops every beat. The placement unit takes markers of other
       connections behind a PDU that waits for its payload. Shown by runs, not proven.
     - run ``close_stall`` (stream held in the middle of a PDU while markers drain)
   * - P6
     - The R2T text claimed a margin of 0.8 to 4.7% although the ring macros bound the
       rate at exactly 2.0 and most lookups and placement reads fall after the window. The
       sign-off's seed was not named.
     - medium
     - The text names seed 1, says that the margin comes from the window, and that over a
       window holding the grants' own work the engine has no margin.
     - ``test=rate_control``, figure ``cycles_per_r2t``
   * - P7
     - The receive stream's rate was not measured again after the hold began to count the
       skid.
     - medium
     - ``rate_data`` and ``workload`` give 1.000 beats a cycle on the new RTL, with PDUs of
       256 bytes and 4 KB. In the R2T window the 40-byte PDUs are taken at 0.24 beats a
       cycle instead of 0.40, and over 512 R2Ts the rate is 7.10 to 7.13 cycles per R2T
       against 6.98 to 7.26.
     - ``test=rate_data``, ``test=workload``, ``+r2t_rounds=5``
   * - P8
     - "Requests in stages B to U" could be read without lookups, markers and clears.
     - low
     - Stated: they count, since each may leave a pass. No bench assertion of the count was
       added, because the bench does not reach inside the design. The gated queue's own
       overflow assertion stands.
     - every run
   * - P9
     - A retry pass may enter ahead of an older BUDGET write of its own connection, so an
       R2T sized by the old limit can follow the write.
     - low
     - No fix. A retry comes from a post or a record, not from the stream, and under the
       first-in, first-out skid it could as well have reached the skid a cycle earlier. The
       interface orders a BUDGET write only against the PDUs behind it.
     - ``test=config``
   * - P10
     - The pick was not stated for two passes, or for a pass held back by the stage B
       compare.
     - low
     - Stated: the older pass goes first, and a held pass is not passed.
     - every run
   * - P11
     - Where a refused fatal error or BUDGET write waits was not stated.
     - low
     - Stated: at its port, as while the skid is full. Whether a second fatal error found
       while one waits has a place was not looked at again.
     - ``test=errors``
   * - P12
     - The reason given for a marker never waiting in the skid was stale, since the clear
       has its own port.
     - low
     - The text now says that a marker pass waits in the skid like any pass.
     - run ``close_stall``
   * - E1
     - The bound on a request's wait is stated in internal terms, and the interface, the
       specification and the integration notes stated it differently; the integration notes'
       "at most one pass" was wrong, since up to three can go ahead within the bound.
     - high
     - The specification states the bound once, and the interface and the integration notes
       refer to it and name its exceptions. Open: no form of the bound that the ports can
       check is given.
     - ``make model`` (``place_wait``)
   * - E2
     - The bound starts once the request is in the skid. A BUDGET write or fatal error that
       ``pass_room`` (``entry_room`` since release 1.4) refuses waits at its port for as
       long as markers go round, as in release 1.2, and a second request in the skid is not
       covered.
     - high
     - Stated in the specification, the interface and the integration notes. Open: the
       wait for a place in the skid has no bound while the host holds responses.
     - none
   * - E3
     - Two failing lookups that slip past the hold keep the pass queue full, a case that a
       faulty host can bring about. The search cited at six places hardly reaches it, and
       the integration notes did not name it.
     - high
     - Fixed in release 1.4: a fatal error or BUDGET write enters the skid only with a
       place for a same-cycle lookup, and the model bounds the case at four counted cycles
       with pass queues of four and six places. Open: the bench has not produced the case.
       The RTL takes no lookup while a BUDGET write is pending, so on the RTL it needs a
       fatal error, and run ``budget_faulty`` (two faulty H2CData headers behind the closes)
       passed on release 1.3 too. The bound with failing lookups grows with the clears in
       flight and is shown only at the model's sizes.
     - ``make model`` (``place_failed_lookups`` on release 1.3, an expected failure;
       ``place_failed_lookups_room``), run ``budget_faulty``
   * - E4
     - The bound was claimed for every request that is not a pass, but budget returns,
       wake-ups and new writes are never sent in the model, and new writes have entry
       conditions of their own.
     - medium
     - The bound is now claimed for fatal errors and BUDGET writes only.
     - none for the other requests
   * - E5
     - What the pick does with a request that cannot enter, such as a held reopen, was not
       stated, and no model checks liveness with one.
     - medium
     - Stated: a held request is never picked first and does not set the flag. Open: no
       model has connections, so liveness with a held reopen rests on the runs.
     - ``test=config``, runs ``close_stall``, ``budget_wait``
   * - E6
     - The order of a pass and an older request of one connection changes, and the table of
       where requests meet still gave the release 1.2 order.
     - medium
     - The table gives the new order. Open: whether the retry of a BUDGET write can now
       follow a later BUDGET write of the same connection was not analysed, and no case
       sends that pair.
     - none
   * - E7
     - The four cycles come from the model's search, not from a derivation, and the
       model's assumptions were not given beside the bound. The held reopen is a close-long
       wait, not a fixed addition.
     - medium
     - The specification labels the bound as a model result at stated sizes, lists the
       assumptions, and gives the held reopen its own limit.
     - ``make model``
   * - E8
     - The runs count passes ahead, not the wait, and the 5-cycle waits of
       ``budget_wait_r2t`` were not said to be raw or counted.
     - medium
     - The probe also counts the wait in counted cycles and fails above ``+skid_bound``
       (four). It counts the cycle in which a pass that went ahead holds stage B, which the
       specification puts on top of the bound, and leaves out cycles in which the request is
       held for its connection. Open: no check that the R2T room toggles in the run.
     - runs ``budget_wait``, ``budget_wait_r2t``, ``budget_faulty``
   * - E9
     - No sign-off run tests the new pick, so drawn mutants there would survive. The
       lost-reset mutant was called equivalent without proof, and ``room_seen``'s update was
       not mutated.
     - medium
     - The three budget runs join the sign-off's extra bench with ``+stimulus_only``, so
       its coverage and mutants see the new pick, and mutant 109 of the pass queue is now
       caught. They check function only there, since the probe is not built in. Open: no
       check of the bound in a sign-off run, no proof or test for the reset mutant, no
       mutants of ``room_seen`` or ``entry_room`` by hand.
     - runs ``budget_wait``, ``budget_wait_r2t``, ``budget_faulty`` (hand mutants), the
       ECO's mutant draw
   * - E10
     - A stimulus that hung on both releases was dropped untraced, and runs past the
       600-cycle close bound were not checked against the interface's conditions.
     - medium
     - Stated. Open: the stimulus was not saved, so it cannot be kept as a listed miss, and
       neither the hang nor the conditions were traced.
     - none
   * - E11
     - The R2T goal passes over a window that leaves out the grants' own work, the
       integration notes gave the engine's limit as one R2T every two cycles, and the
       window figures did not add up.
     - high
     - The integration notes give the sustained figures (6 to 7 cycles per R2T), and the
       specification states both windows' counts and divisors and corrects the 118 cycles
       (after the last lookup). The goal and its window stay as the specification sets
       them, and the README lists the window effect as open.
     - ``test=rate_control``, ``make bench-window``
   * - E12
     - The timing reason for reading the room from a flop rests on an uneven trial.
     - medium
     - Stated in *Melk-NTRX ECO on release 1.2*. Open: the direct pick was not tried with the
       same rounds of repair.
     - none
   * - E13
     - The ECO hand-off had a placeholder, no sign-off result, no statement on the new
       flops' scan and clock, and no clock figures for their leaf nets.
     - medium
     - Filled in from run p13: the ECO's sign-off, the new flops outside the chains, their
       ungated leaf net and the sign-off's clock figures.
     - run p13
   * - E14
     - The case notes were not in the checkout, and the run's arguments read unclearly.
     - low
     - The notes are part of the test patch, which the verification plan now says; the
       arguments are described again.
     - none
   * - F1
     - The wait is given as three or four cycles, but its split is two cycles plus one for
       each close clear during the wait, and nothing limits the clears.
     - high
     - The specification states the wait as 2 + C in the model's runs and the interface and
       integration notes say that it grows with the clears. Open: no limit on C is derived.
     - ``make model`` (``place_wait``, ``place_failed_lookups_room``)
   * - F2
     - The model's failing lookup closes its connection at once, which the documents did not
       show the RTL to do, and no configuration has a fatal error waiting.
     - high
     - The RTL's stage U closes a failing H2CData lookup's connection itself and leaves the
       marker pass, as modelled, which the specification now says. The model's wait check
       covers a close (a fatal error) as the waiting request as well as a BUDGET write.
       Open: the bench has not produced the case with a fatal error.
     - ``make model`` (``place_failed_lookups_room``)
   * - F3
     - The interface and the integration notes claimed the failing-header fix for BUDGET
       writes, where the RTL takes no such headers, and as a bench result.
     - medium
     - Both now limit it to fatal errors and give it as a model result.
     - none
   * - F4
     - The probe's limit of four had three justifications and equals release 1.3's bound, so
       it cannot flag a revert to release 1.3, and the runs peak at two.
     - high
     - One derivation (the model's three and the stage B cycle that the probe counts), in
       the specification and the case notes. Open: the probe cannot tell release 1.3 from
       1.4 and no run comes near the limit.
     - runs ``budget_wait``, ``budget_wait_r2t``, ``budget_faulty``
   * - F5
     - No test kills a change of the release 1.4 logic, and whether kills on the extra bench
       count was unclear.
     - high
     - Stated: the sign-off counts the extra bench in its figures except at a release, and
       mutant 109 is caught by a design run in the release 1.4 draw by chance. Open: a revert
       of ``entry_room`` to ``pass_room`` survives every run, and no hand mutants of the new
       terms were tried.
     - none
   * - F6
     - Some cited model runs predate the model's last rule or are outside ``make model``, the
       expected failures had no figures, and counts and sizes were off.
     - medium
     - The six-place failing-lookup run was made again on the final model, the expected
       failures got their figures, and the counts and sizes were corrected. The place_wait
       runs with the verdict queue of six places stay from the model before that rule.
     - ``make model``
   * - F7
     - Liveness with the entry room is checked only with one lookup and no failing lookups.
     - medium
     - Stated in row P2 and the model notes. Open: no liveness run with failing lookups.
     - ``make model`` (``place_bounded``)
   * - F8
     - The case notes called release 1.4 release 1.3, and cycle numbers and the releases that
       pass the runs disagreed.
     - medium
     - Renamed, the release 1.3 text marked with its own bound, the probe's one-cycle shift
       stated, and release 1.3's passes named.
     - none
   * - F9
     - A fatal error now waits at its port more often, and what the parser does with a second
       one meanwhile is not stated (row P11).
     - medium
     - Open, as P11.
     - none
   * - F10
     - Which stages count toward the pass room, and why a clear taking stage A needs no extra
       place, are not stated exactly.
     - low
     - Open.
     - none
   * - F11
     - The order rules at the skid's entry and the table of where requests meet were not
       brought up to date.
     - low
     - The specification says how release 1.4 keeps the order. Open: the table has no row
       for the skid's free place, and the clear's place in it is unchanged.
     - none
   * - F12
     - The ECO notes understated the modules that the patch touches, and their cell figures
       did not add up.
     - low
     - The modules are named, the tap count corrected (81), and the goal figures of run p14
       are given beside their bounds.
     - run p14
