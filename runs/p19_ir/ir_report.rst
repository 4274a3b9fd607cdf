Static IR drop
--------------

Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of run p19.

These are the drops of each rail of run p19 under the power virus, read from the sign-off's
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
     - 12.4 (1.77%)
     - 15.4 (2.21%)
     - macro ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro`` (fakeregfile_128x64)
   * - 3
     - 218.4, 179.0
     - 10.3 (1.48%)
     - 12.9 (1.85%)
     - ``u_protocol.u_tracker`` cells, 2 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 4
     - 219.6, 156.3
     - 8.3 (1.18%)
     - 10.3 (1.47%)
     - ``u_protocol.u_tracker`` cells, 4 um from ``u_protocol.u_tracker.g_grant[0].u_ram.u_macro``
   * - 5
     - 234.8, 179.0
     - 8.1 (1.15%)
     - 10.1 (1.44%)
     - ``u_protocol.u_capsule`` cells, 2 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 6
     - 198.2, 159.7
     - 7.6 (1.09%)
     - 9.6 (1.37%)
     - macro ``u_protocol.u_scheduler.g_command[1].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 175.1, 5.7
     - 6.8 (0.98%)
     - 8.5 (1.22%)
     - ``u_placement.u_writer`` cells, 2 um from ``u_protocol.u_rings.g_macro[0].u_ram.u_macro``
   * - 8
     - 2.9, 77.5
     - 6.2 (0.88%)
     - 7.7 (1.10%)
     - ``u_front.u_rx_skid`` cells
   * - 9
     - 220.1, 146.1
     - 6.0 (0.86%)
     - 7.5 (1.07%)
     - ``u_protocol.u_tracker`` cells, 4 um from ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro``
   * - 10
     - 4.0, 88.3
     - 5.8 (0.83%)
     - 7.3 (1.04%)
     - ``u_front.u_rx_skid`` cells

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
     - 117.0, 3.8
     - 7.1 (1.01%)
     - 8.9 (1.27%)
     - ``u_placement.u_rotate`` cells, 8 um from ``u_placement.u_staging.u_payload_ram1.u_macro``
   * - 3
     - 228.2, 163.5
     - 7.0 (1.01%)
     - 8.8 (1.26%)
     - macro ``u_protocol.u_tracker.g_grant[1].u_ram.u_macro`` (fakeregfile_128x64)
   * - 4
     - 113.9, 13.5
     - 6.3 (0.90%)
     - 7.8 (1.12%)
     - ``u_placement.u_rotate`` cells, 8 um from ``u_placement.u_staging.u_payload_ram0.u_macro``
   * - 5
     - 2.4, 88.0
     - 6.2 (0.89%)
     - 7.8 (1.11%)
     - ``u_front.u_rx_skid`` cells
   * - 6
     - 171.5, 159.3
     - 5.9 (0.84%)
     - 7.4 (1.06%)
     - macro ``u_protocol.u_scheduler.g_command[0].u_ram.u_macro`` (fakeram_256x64)
   * - 7
     - 2.4, 99.4
     - 5.8 (0.82%)
     - 7.2 (1.03%)
     - ``u_front.u_rx_skid`` cells
   * - 8
     - 2.9, 77.2
     - 5.7 (0.82%)
     - 7.2 (1.03%)
     - ``u_front.u_rx_skid`` cells
   * - 9
     - 70.0, 50.8
     - 5.6 (0.80%)
     - 7.0 (1.00%)
     - ``u_placement.u_staging`` cells, 2 um from ``u_placement.u_staging.u_payload_ram0.u_macro``
   * - 10
     - 123.4, 16.7
     - 5.4 (0.77%)
     - 6.8 (0.97%)
     - ``u_placement.u_rotate`` cells, 2 um from ``u_placement.u_staging.u_payload_ram1.u_macro``

.. image:: ir_vss.png
   :alt: VSS drop at the virus power, red at 21.0 mV, scale in mV

.. image:: ir_vss_125.png
   :alt: VSS drop at 1.25 times the virus power, red at 21.0 mV, scale in mV
