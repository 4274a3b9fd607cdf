Static IR drop
--------------

Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of run p18.

These are the drops of each rail of run p18 under the power virus, read from the sign-off's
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
     - 13.6 mV (1.94%)
     - 17.0 mV (2.43%)
     - 21.0 mV (3%)
     - 4.0 mV
   * - VSS
     - 8.1 mV (1.16%)
     - 10.1 mV (1.45%)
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
     - 13.6 (1.94%)
     - 17.0 (2.43%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 211.8, 163.9
     - 12.3 (1.76%)
     - 15.4 (2.19%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 218.5, 179.0
     - 10.3 (1.47%)
     - 12.9 (1.84%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 4
     - 219.5, 156.3
     - 8.2 (1.17%)
     - 10.2 (1.46%)
     - ``u_protocol.u_tracker`` cells, 4 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 5
     - 234.8, 179.0
     - 7.8 (1.12%)
     - 9.8 (1.40%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 6
     - 198.2, 159.7
     - 7.6 (1.08%)
     - 9.5 (1.35%)
     - macro ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 175.2, 6.8
     - 6.9 (0.99%)
     - 8.6 (1.23%)
     - ``u_placement.u_rotate`` cells, 2 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 8
     - 175.0, 17.0
     - 6.0 (0.85%)
     - 7.5 (1.07%)
     - ``u_placement.u_rotate`` cells, 2 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 9
     - 221.9, 146.6
     - 5.9 (0.84%)
     - 7.3 (1.05%)
     - ``u_protocol.u_scheduler`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 10
     - 162.2, 10.0
     - 5.9 (0.84%)
     - 7.3 (1.05%)
     - ``u_placement.u_rotate`` cells, 3 um from ``u_placement.u_staging.u_payload_ram1.u_macro``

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
     - 10.1 (1.45%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 228.2, 163.5
     - 7.0 (1.01%)
     - 8.8 (1.26%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 171.5, 159.3
     - 5.9 (0.84%)
     - 7.4 (1.05%)
     - macro ``u_protocol.u_scheduler.g_command[0].u_ram.u_macro`` (fakeram_256x64)
   * - 4
     - 69.9, 61.0
     - 5.8 (0.83%)
     - 7.2 (1.03%)
     - ``u_placement.u_staging`` cells, 2 um from ``u_placement.u_staging.u_payload_ram2.u_macro``
   * - 5
     - 2.5, 94.0
     - 5.7 (0.82%)
     - 7.2 (1.03%)
     - ``u_front.u_rx_skid`` cells
   * - 6
     - 69.8, 50.8
     - 5.2 (0.75%)
     - 6.5 (0.93%)
     - ``u_placement.u_staging`` cells, 2 um from ``u_placement.u_staging.u_payload_ram0.u_macro``
   * - 7
     - 55.5, 58.3
     - 5.1 (0.73%)
     - 6.4 (0.91%)
     - ``u_front.u_aligner`` cells
   * - 8
     - 122.0, 3.8
     - 5.1 (0.73%)
     - 6.4 (0.91%)
     - ``u_placement.u_rotate`` cells, 4 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 9
     - 234.8, 178.7
     - 5.1 (0.73%)
     - 6.3 (0.91%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 10
     - 2.5, 83.7
     - 5.0 (0.72%)
     - 6.3 (0.90%)
     - ``u_front.u_rx_skid`` cells

.. image:: ir_vss.png
   :alt: VSS drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vss_125.png
   :alt: VSS drop at 1.25 times the virus power, red at 21.0 mV, scale in mV
