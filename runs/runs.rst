Runs
====

One row for each run of the flow that decided something. Setup is at SS with OCV and
uncertainty, in the functional mode (BIST mode gives the same figures, shift mode has over
1.9 ns of slack), and hold is at FF. Placement runs have ideal clocks and estimated wires.
Routed runs give the sign-off's figures where a sign-off ran on them, and the flow's own
otherwise.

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

   * - p5
     - 9b35991
     - GDS, whole sign-off
     - +29.8 (sign-off)
     - 0
     - +0.7
     - 0 tracks
     - 0
     - not recorded
     - 75,137 / 87,573
   * - p6
     - 859f419
     - GDS
     - not judged
     - not judged
     - not judged
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - p7
     - 306493b
     - GDS, whole sign-off
     - +33.3 (sign-off)
     - 0
     - -2.6
     - 9 tracks
     - 0
     - 13,784
     - 74,700 / 86,851
   * - p8
     - 526d18b
     - GDS, whole sign-off
     - +31.1 (sign-off)
     - 0
     - +4.3
     - 6 tracks
     - 0
     - 13,779
     - 74,700 / 87,152
   * - p9
     - 42f866c
     - GDS, whole sign-off
     - +48.1 (sign-off)
     - 0
     - +3.9
     - 1 track
     - 0
     - 13,692
     - 74,556 / 86,186
   * - p9k
     - 42f866c
     - GDS, sign-off power and IR
     - +26.9 (sign-off)
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 74,556 / not recorded
   * - p10
     - 99d5389
     - GDS, whole sign-off (release run)
     - +31.5 (sign-off)
     - 0
     - +3.3
     - 5 tracks
     - 0
     - 13,970
     - 76,604 / 87,932

   * - p11
     - 0dab283
     - GDS, whole sign-off (release run)
     - +41.0 (sign-off)
     - 0
     - +7.9
     - 7 tracks
     - 0
     - 14,044
     - 76,604 / 88,905

   * - p12
     - d757d13
     - GDS, whole sign-off (release run)
     - +37.6 (sign-off)
     - 0
     - +7.3
     - 4 tracks
     - 0
     - 14,183
     - 76,737 / 90,650
   * - p13
     - e7a664e
     - ECO on p12's database, GDS, whole sign-off of the ECO layout (release run)
     - +29.1 (sign-off)
     - 0
     - +7.5
     - not run (ECO)
     - 0
     - 14,233
     - 77,154 / 91,140
   * - p14
     - 4bcac06
     - ECO on p12's database (release 1.4), GDS, whole sign-off of the ECO layout (release
       run)
     - +27.4 (sign-off)
     - 0
     - +6.5
     - not run (ECO)
     - 0
     - 14,237
     - 77,181 / 91,162
   * - p15
     - ace750f
     - release 1.4 RTL from synthesis with ``bist_en`` timed in func, GDS, whole sign-off
       (trial)
     - +37.2 (sign-off)
     - 0
     - +7.0
     - 3 tracks
     - 0
     - 14,315
     - 76,298 / 92,421
   * - p16
     - 51ea232
     - release 1.5 candidate, GDS, sign-off stopped after 21 checks passed
     - +15.9 (flow)
     - 0
     - +9.1 (flow)
     - 4 tracks
     - 0
     - not judged
     - 77,762 / 91,318
   * - p17
     - c9eb75a
     - release 1.5 from synthesis, GDS, whole sign-off (release run)
     - +26.5 (sign-off)
     - 0
     - +8.2
     - 4 tracks
     - 0
     - 14,281
     - 77,568 / 91,147
   * - p18
     - ce2a4dc
     - release 1.6 from synthesis, GDS, whole sign-off (release run)
     - +14.3 (sign-off)
     - 0
     - +5.3
     - 3 tracks
     - 0
     - 15,035
     - 80,028 / 97,744
   * - p19t
     - dce6ae0
     - release 1.7 RTL from synthesis, stopped at the route stage's entry
     - +14.5 (flow, global route)
     - 0
     - +9.0 (flow)
     - 12 tracks
     - not run
     - not judged
     - 79,693 / 93,812
   * - p19
     - 063a090
     - release 1.7 from synthesis, GDS, whole sign-off (release run)
     - +31.7 (sign-off)
     - 0
     - +6.2
     - 4 tracks
     - 0
     - 14,738
     - 79,693 / 94,036
   * - p20
     - fca2e0b
     - the same layout inputs as p19, whole sign-off again with run ``same_bank`` in the
       extra bench
     - +31.7 (sign-off)
     - 0
     - +6.2
     - 4 tracks
     - 0
     - 14,738
     - 79,693 / 94,036

Records: *First placement of the full design* (p0 and p1), *Write-combining entries set to
four* (p2 and p4), *First trial through routing* (p3), *Clean route to GDS* (p5), *Whole
sign-off on the frozen RTL* (p7, p8 and p9), *Tree buffers kept out of the hot spots* (p9k),
*Release 1.0* (p10), *Release 1.1* (p11), *Release 1.2* (p12), *Release 1.3* (p13), *Release 1.4* (p14) and *Release 1.5* (p15 to
p17), *Release 1.6* (p18) and *Release 1.7* (p19t, p19 and p20). p6 routed, but its SRAM clock taps hung
macro clocks behind clock gates, so it was not judged (see *Clean route to GDS*, section
Rerun from synthesis).
