Static IR drop
--------------

Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of run p14.

These are the drops of each rail of run p14 under the power virus, read from the sign-off's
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
     - 13.6 mV (1.95%)
     - 17.1 mV (2.44%)
     - 21.0 mV (3%)
     - 3.9 mV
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
     - 13.6 (1.95%)
     - 17.1 (2.44%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 2
     - 211.8, 163.9
     - 12.4 (1.77%)
     - 15.5 (2.21%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 218.5, 179.0
     - 10.4 (1.48%)
     - 13.0 (1.86%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 4
     - 220.0, 157.9
     - 8.2 (1.17%)
     - 10.2 (1.46%)
     - ``u_protocol.u_tracker`` cells, 4 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 5
     - 234.8, 179.0
     - 8.0 (1.14%)
     - 10.0 (1.43%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 6
     - 198.2, 159.7
     - 7.6 (1.09%)
     - 9.6 (1.37%)
     - macro ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 174.6, 11.6
     - 6.9 (0.99%)
     - 8.7 (1.24%)
     - ``u_placement.u_rotate`` cells, 3 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 8
     - 219.5, 147.7
     - 6.4 (0.91%)
     - 8.0 (1.14%)
     - ``u_protocol.u_tracker`` cells, 4 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 9
     - 108.1, 66.2
     - 6.1 (0.87%)
     - 7.6 (1.09%)
     - ``u_placement.u_staging`` cells, 3 um from ``u_placement.u_staging.u_payload_ram2.u_macro``
   * - 10
     - 108.0, 51.0
     - 5.9 (0.84%)
     - 7.3 (1.05%)
     - ``u_placement.u_staging`` cells, 2 um from ``u_placement.u_staging.u_payload_ram0.u_macro``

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
     - 7.0 (1.00%)
     - 8.8 (1.25%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 171.5, 159.3
     - 5.9 (0.84%)
     - 7.4 (1.05%)
     - macro ``u_protocol.u_scheduler.g_command[0].u_ram.u_macro`` (fakeram_256x64)
   * - 4
     - 2.4, 98.8
     - 5.8 (0.82%)
     - 7.2 (1.03%)
     - ``u_front.u_rx_skid`` cells
   * - 5
     - 2.4, 86.4
     - 5.6 (0.80%)
     - 7.0 (1.00%)
     - ``u_front.u_rx_skid`` cells
   * - 6
     - 81.2, 56.2
     - 5.2 (0.74%)
     - 6.5 (0.92%)
     - ``u_placement.u_staging`` cells, 3 um from ``u_placement.u_staging.u_payload_ram2.u_macro``
   * - 7
     - 234.8, 178.7
     - 5.0 (0.72%)
     - 6.3 (0.90%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 8
     - 110.6, 3.2
     - 4.9 (0.70%)
     - 6.1 (0.87%)
     - ``u_placement.u_rotate`` cells, 5 um from ``u_placement.u_staging.u_payload_ram0.u_macro``
   * - 9
     - 91.8, 55.1
     - 4.9 (0.70%)
     - 6.1 (0.87%)
     - ``u_placement.u_staging`` cells, 4 um from ``u_placement.u_staging.u_payload_ram2.u_macro``
   * - 10
     - 114.3, 16.2
     - 4.9 (0.70%)
     - 6.1 (0.87%)
     - ``u_placement.u_rotate`` cells, 9 um from ``u_placement.u_staging.u_payload_ram0.u_macro``

.. image:: ir_vss.png
   :alt: VSS drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vss_125.png
   :alt: VSS drop at 1.25 times the virus power, red at 21.0 mV, scale in mV
