Static IR drop
--------------

Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of run p17.

These are the drops of each rail of run p17 under the power virus, read from the sign-off's
voltage files, with the 12 macros placed as in the final DEF. Static drop is linear in the cell
currents, so the figures at 1.25 times the virus power are those at the virus power times 1.25.
The limit is 3% of 0.7 V (21.0 mV) at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - rail
     - worst drop at the virus power
     - at 1.25 times
     - limit
     - margin
   * - VDD
     - 13.7 mV (1.96%)
     - 17.2 mV (2.45%)
     - 21.0 mV (3%)
     - 3.8 mV
   * - VSS
     - 8.1 mV (1.16%)
     - 10.2 mV (1.45%)
     - 21.0 mV (3%)
     - 10.8 mV

VDD worst points
~~~~~~~~~~~~~~~~

The 10 worst pins of VDD, each at least 10 um from the others, are numbered as on the maps. The
nearest unit is the one with the most named instances within 10 um.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 17 44

   * - point
     - location (um)
     - drop (mV) at the virus power
     - drop (mV) at 1.25 times
     - nearest macro or unit
   * - 1
     - 228.2, 163.9
     - 13.7 (1.96%)
     - 17.2 (2.45%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 211.8, 163.9
     - 12.4 (1.77%)
     - 15.5 (2.22%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 218.4, 179.0
     - 10.4 (1.49%)
     - 13.1 (1.87%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 4
     - 218.9, 156.3
     - 8.4 (1.20%)
     - 10.5 (1.50%)
     - ``u_protocol.u_tracker`` cells, 3 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 5
     - 234.8, 179.0
     - 8.2 (1.17%)
     - 10.2 (1.46%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 6
     - 198.2, 159.7
     - 7.7 (1.10%)
     - 9.6 (1.37%)
     - macro ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 172.0, 4.6
     - 6.6 (0.95%)
     - 8.3 (1.18%)
     - ``u_placement.u_rotate`` cells, 5 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 8
     - 6.8, 77.0
     - 6.5 (0.93%)
     - 8.1 (1.16%)
     - ``u_front.u_rx_skid`` cells
   * - 9
     - 221.5, 146.6
     - 6.3 (0.90%)
     - 7.9 (1.13%)
     - ``u_protocol.u_tracker`` cells, 3 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 10
     - 237.1, 157.4
     - 6.2 (0.89%)
     - 7.8 (1.11%)
     - ``u_protocol.u_rings`` cells, 5 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``

.. image:: ir_vdd.png
   :alt: VDD drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vdd_125.png
   :alt: VDD drop at 1.25 times the virus power, red at 21.0 mV, scale in mV

VSS worst points
~~~~~~~~~~~~~~~~

The 10 worst pins of VSS, each at least 10 um from the others, are numbered as on the maps. The
nearest unit is the one with the most named instances within 10 um.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 17 44

   * - point
     - location (um)
     - drop (mV) at the virus power
     - drop (mV) at 1.25 times
     - nearest macro or unit
   * - 1
     - 211.8, 163.5
     - 8.1 (1.16%)
     - 10.2 (1.45%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 228.2, 163.5
     - 7.2 (1.02%)
     - 8.9 (1.28%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 171.5, 159.3
     - 5.9 (0.85%)
     - 7.4 (1.06%)
     - macro ``u_protocol.u_scheduler.g_command[0].u_ram.u_macro`` (fakeram_256x64)
   * - 4
     - 83.2, 56.2
     - 5.5 (0.78%)
     - 6.9 (0.98%)
     - ``u_placement.u_staging`` cells, 3 um from ``u_placement.u_staging.u_payload_ram2.u_macro``
   * - 5
     - 120.3, 4.3
     - 5.4 (0.77%)
     - 6.7 (0.96%)
     - ``u_placement.u_rotate`` cells, 5 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 6
     - 234.8, 178.7
     - 5.3 (0.75%)
     - 6.6 (0.94%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 7
     - 2.5, 79.9
     - 5.1 (0.73%)
     - 6.4 (0.92%)
     - ``u_front.u_rx_skid`` cells
   * - 8
     - 108.8, 14.0
     - 5.1 (0.73%)
     - 6.4 (0.91%)
     - ``u_placement.u_rotate`` cells, 3 um from ``u_placement.u_staging.u_payload_ram0.u_macro``
   * - 9
     - 122.3, 16.7
     - 5.1 (0.73%)
     - 6.4 (0.91%)
     - ``u_placement.u_rotate`` cells, 3 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 10
     - 63.6, 55.6
     - 5.1 (0.72%)
     - 6.3 (0.91%)
     - ``u_front.u_aligner`` cells, 9 um from ``u_placement.u_staging.u_payload_ram2.u_macro``

.. image:: ir_vss.png
   :alt: VSS drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vss_125.png
   :alt: VSS drop at 1.25 times the virus power, red at 21.0 mV, scale in mV
