Write-combining entries set to four
===================================

The plan sets ``WC_ENTRIES`` after the first synthesis to come nearest 50,000 cells. Each
entry costs about 750 to 1,600 cells, so four, the smallest legal value, is the nearest. The
placement unit's own bench held the host port busy every cycle at 4, 8 and 12 entries.

Run p2 (commit a60ba41) is the same flow as p1 with four entries.

.. list-table::
   :header-rows: 1

   * - figure
     - p1 (8 entries)
     - p2 (4 entries)
   * - cells after synthesis
     - 78,225
     - 75,137
   * - flops
     - 19,178
     - 17,732
   * - cell area after placement
     - 13,769 um²
     - 13,000 um²
   * - WNS / TNS, func
     - -11.4 / -24.0 ps
     - -61.1 / -1,270.5 ps

The worst paths moved out of the placement unit, which the change touched, into the front end
and the grant pipeline:

::

  -61.1  u_front.u_aligner.pdu_plen[0] -> u_front.u_aligner.last_here
  -57.9  u_front.u_rx_skid.read_pointer -> u_front.u_aligner.digest_here
  -55.9  u_protocol.u_tracker.w_word[12] -> u_protocol.u_tracker.u_candidate_rem[18]
  -46.0  u_front.u_rx_skid.read_pointer -> u_protocol.u_scheduler.return_count[3]

These paths were within 12 ps of the period in p1 already, so a placement moved by a 3,000-cell
change elsewhere pushed them past the 50 ps aim. The cause is in the RTL: the aligner compares
PLEN against the beat position in the same cycle that decides the lookup, and the lookup runs
from the skid register through the tracker's arbiter into the grant RAM and the scheduler's
budget-return counter. The next step is to precompute the end-of-PDU position one cycle
earlier in the aligner and to register the scheduler's return count ahead of the arbiter.

Run p4 (commit 5fdebee) is the same RTL after the macros moved onto the M4 track grid, a
shift of at most 0.03 um each. It placed at -17.6 ps (TNS -99.6 ps), within the aim, on the
same paths:

::

  -17.6  u_front.u_aligner.pdu_plen[0] -> u_front.u_aligner.digest_here
  -13.8  u_front.u_aligner.pdu_plen[1] -> u_front.u_aligner.last_here
  -11.9  u_protocol.u_scheduler.return_count[3] -> u_protocol.u_scheduler.return_count[4]

A 44 ps swing between two placements of one netlist means these paths have no real margin.
The RTL fix above stays the next step, even though p4 meets the aim.
