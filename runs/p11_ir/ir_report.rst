Static IR drop
--------------

Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of run p11.

These are the drops of each rail of run p11 under the power virus, read from the sign-off's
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
     - 13.5 mV (1.93%)
     - 16.9 mV (2.41%)
     - 21.0 mV (3%)
     - 4.1 mV
   * - VSS
     - 8.1 mV (1.16%)
     - 10.1 mV (1.44%)
     - 21.0 mV (3%)
     - 10.9 mV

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
     - 13.5 (1.93%)
     - 16.9 (2.41%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 211.8, 163.9
     - 12.3 (1.75%)
     - 15.3 (2.19%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 218.4, 179.0
     - 10.3 (1.47%)
     - 12.8 (1.83%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 4
     - 219.5, 157.4
     - 8.4 (1.20%)
     - 10.5 (1.50%)
     - ``u_protocol.u_tracker`` cells, 3 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 5
     - 234.8, 179.0
     - 7.9 (1.13%)
     - 9.9 (1.42%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 6
     - 198.2, 159.7
     - 7.6 (1.08%)
     - 9.5 (1.35%)
     - macro ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 175.3, 5.7
     - 6.6 (0.94%)
     - 8.2 (1.17%)
     - ``u_placement.u_rotate`` cells, 2 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 8
     - 221.9, 147.7
     - 6.2 (0.88%)
     - 7.7 (1.10%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 9
     - 165.0, 5.1
     - 5.8 (0.82%)
     - 7.2 (1.03%)
     - ``u_placement.u_rotate`` cells, 6 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 10
     - 187.3, 180.1
     - 5.6 (0.80%)
     - 7.0 (1.00%)
     - ``u_protocol.u_scheduler`` cells, 3 um from ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro``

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
     - 10.1 (1.44%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 228.2, 163.5
     - 6.9 (0.99%)
     - 8.6 (1.23%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 2.5, 98.3
     - 6.4 (0.91%)
     - 7.9 (1.13%)
     - ``u_front.u_rx_skid`` cells
   * - 4
     - 2.4, 85.9
     - 6.1 (0.87%)
     - 7.6 (1.09%)
     - ``u_front.u_rx_skid`` cells
   * - 5
     - 171.5, 159.3
     - 5.9 (0.84%)
     - 7.3 (1.05%)
     - macro ``u_protocol.u_scheduler.g_command[0].u_ram.u_macro`` (fakeram_256x64)
   * - 6
     - 117.7, 2.7
     - 5.5 (0.78%)
     - 6.8 (0.97%)
     - ``u_placement.u_rotate`` cells, 8 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 7
     - 2.4, 108.5
     - 5.4 (0.78%)
     - 6.8 (0.97%)
     - ``u_front.u_rx_skid`` cells
   * - 8
     - 11.9, 102.1
     - 5.1 (0.72%)
     - 6.3 (0.90%)
     - ``u_front.u_rx_skid`` cells
   * - 9
     - 117.5, 15.7
     - 5.0 (0.71%)
     - 6.2 (0.89%)
     - ``u_placement.u_rotate`` cells, 8 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 10
     - 234.8, 178.7
     - 4.9 (0.70%)
     - 6.1 (0.87%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``

.. image:: ir_vss.png
   :alt: VSS drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vss_125.png
   :alt: VSS drop at 1.25 times the virus power, red at 21.0 mV, scale in mV
