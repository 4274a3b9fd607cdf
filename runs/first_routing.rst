First trial through routing
===========================

Run p3 took the design past placement for the first time: clock tree, repair at SS and FF,
global routing, repair on global-route wires, and, from a scratch copy of the route stage,
detailed routing, fill and the GDS merge. It ran on the working tree of the time, between
commits 6adc0a3 and a60ba41, with ``WC_ENTRIES`` at 8 (78,077 cells after synthesis).

With the committed floorplan the router stopped at once: none of the 4,358 SRAM pins had an
access point. Every macro pin lies 0.012 um plus a multiple of 0.048 um above the macro's
origin, and the M4 tracks keep the same offset and pitch from the die's origin, but the
floorplan snapped macros to the 0.27 um rows. Macro origins now go on the 0.048 um grid
(commit 567aecf), which moves none of them more than 0.03 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - clock tree
     - -116.7 / -23,562
     - -70.3
     - 87,344
     - 56.8%
   * - repair
     - -11.7 / -50
     - +10.0
     - 90,007
     - 57.5%
   * - global route, before repair
     - -98.7 / -550
     - -9.8
     - 90,007
     - 57.5%
   * - global route, repaired
     - -19.5 / -31
     - +9.2
     - 92,266
     - 57.9%

The tree has 1,049 buffers in 8 levels over 19,042 sinks (the flops and the 14 SRAM clock
buffers), with 342 to 361 ps of insertion delay at SS. With the derates, register arrivals
spread over 73 ps at SS and 49 ps at FF. The SRAM clock pins arrived inside the registers'
range at both corners. About 6,000 hold buffers went in over the two repairs.

Global routing left 732 tracks of overflow on 717 gcell edges, nearly all in the 10 um
channel between the four payload macros and at its north mouth. Four pin edges of 521 pins
each face that channel, and the macros block M1 to M4 over their whole area. Cell density in
the channel is 20 to 50%, so soft blockages would not help. The channel must be wider, or
the M5 and M6 macro grid over those macros lighter.

.. image:: p3_congestion.png
   :alt: global-route overflow of run p3, macros in grey

Detailed routing, run past that check once, closed everywhere but the west pin edge of the
unmirrored grant register file: 112 violations on M4 (13 shorts, metal and end-of-line
spacing). Its supply bars start 0.012 um from pins in line with them, where the payload
macros leave 0.096 um, and the mirrored register file across the channel routed clean.

The sign-off command's own extraction on that routed DEF gave:

::

  slack       54 of 54 items passed; func setup +24.3 ps at SS, hold +7.4 ps at FF
  electrical  failed: 4 pins over the 320 ps slew limit at SS (worst 372 ps), 65 ports
              without a buffer

``buffer_ports`` is now in the repair stage (setup +9.1 ps and hold +7.9 ps after repair on
the same tree), not yet routed. The ``clocks`` check was stopped after 20 minutes with about
a quarter of the ports traced, so skew and clock-pin slew at sign-off are not measured.

.. image:: p3_routed.png
   :alt: routed trial layout of run p3 with fill

Not done: clock buffers kept out of the west band and the payload area, the payload channel
and register-file fixes, and any stage on extracted wires after the ECO.
