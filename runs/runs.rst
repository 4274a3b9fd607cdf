Runs
====

One row for each run of the flow that decided something. Timing is setup at SS with OCV and
uncertainty, in the functional mode (BIST mode gave the same figures, shift mode has over
1.9 ns of slack). Placement runs have ideal clocks and estimated wires. Hold, overflow and
DRC need a clock tree and routing, which no committed run has reached yet.

.. list-table::
   :header-rows: 1
   :widths: 8 11 12 10 10 7 9 7 12 14

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - cells (synth / placed)
   * - p0
     - uncommitted
     - global placement
     - -24.0
     - -96
     - not run
     - not run
     - not run
     - 11,371 synth
     - 75,171 / 82,371
   * - p1
     - 6adc0a3
     - global placement
     - -11.4
     - -24.0
     - not run
     - not run
     - not run
     - 13,769
     - 78,225 / 85,889
   * - p2
     - a60ba41
     - global placement
     - -61.1
     - -1,270.5
     - not run
     - not run
     - not run
     - 13,000
     - 75,137 / 82,675

   * - p3
     - uncommitted
     - detailed route (trial)
     - -19.5 at global route; +24.3 at sign-off
     - -31 at global route
     - +7.4 at FF
     - 732 tracks
     - 112
     - not recorded
     - 78,077 / 92,266

   * - p4
     - 5fdebee
     - global placement
     - -17.6
     - -99.6
     - not run
     - not run
     - not run
     - 12,987
     - 75,137 / 82,587

Records: *First placement of the full design* (p0 and p1), *Write-combining entries set to
four* (p2 and p4) and *First trial through routing* (p3).
