Melk-NTRX own sign-off checks
=============================

The sign-off command judges timing, layout and function, but it does not shift the scan
chains, start the netlist from X, count SLVT cells against our own limit, hold placed
utilization to a ceiling or report the clock tree by mode and corner. We run five checks of
our own for that. Each is a make target in ``scripts/checks.mk``, and ``make own-checks`` runs
them all. The commands of the simulator and the layout tool are named in ``tools/``.

Each check reads the placed design by default (``build/flow/placed.v``, ``placed.odb`` and
``scan_chains.txt``). ``CHECK_STAGE=final`` makes it read ``final.v`` and ``final.odb``, and
``CHECK_NETLIST``, ``CHECK_LAYOUT``, ``CHECK_CHAINS`` and ``CHECK_SPEF`` name the inputs one by
one. A layout can be given as ODB or as DEF. Logs go to ``build/checks/``.

A check that cannot run fails. A missing or unreadable input, a crash, a build error and a log
without the check's own closing line all count as failures, never as a pass.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - target
     - what it checks
     - limit
   * - ``check-scan``
     - a shift simulation of the netlist with scan through all 16 chains, compared bit by bit
       with the chain lengths in ``scan_chains.txt``
     - every chain passes ``scan_in[i]`` to ``scan_out[i]`` uninverted after exactly its
       length in cycles
   * - ``check-reset-x``
     - a four-state simulation of the netlist from X in every flop and memory, through
       ``por_n`` alone, ``rst_n`` alone after a power-on reset, and both together
     - no control output unknown from the third cycle of a reset on
   * - ``check-slvt``
     - SLVT cells against all standard cells of the netlist or DEF, tap, fill and decap cells
       left out
     - at most 25% (``slvt_share_max`` in ``flow/settings.tcl``)
   * - ``check-utilization``
     - cell and macro area over core area in the layout, fill and decap left out
     - at most 70%, reported against the starting target of 52%
   * - ``check-clocks``
     - clock arrival and skew at register and macro clock pins, and the slew at every pin of
       the clock network, in ``func``, ``shift`` and ``bist`` at TT, SS and FF
     - clock-pin slew at most 60 ps at TT

Scan shift
~~~~~~~~~~

The netlist runs in the simulator in four states, with cell models written from the typical
Liberty files of all three thresholds. Liberty gives the clock gate no function, so its model
comes from ``tb/models``, as do the SRAM models. ``scan_en`` stays high and every flop starts
at X.

Each chain gets its own stream on its scan input:

- zeros for the longest chain plus 8 cycles, which flush the unknown start,
- a single one, whose arrival gives the measured length,
- 64 zeros, 64 alternating bits and 256 pseudo-random bits, different in every chain,
- zeros until the last of these has left the longest chain.

After rising edge k the output of a chain of length L must equal the bit applied before edge
k - L + 1, at every cycle from L - 1 on. A chain that is cut, shorter, longer, swapped with
another or inverted fails, and so does one whose output is still unknown after the flush. The
log then counts the unknown bits, so that an open scan input is told apart from an inversion.

The chain file must hold exactly the planned number of chains (``scan_chains`` in
``flow/settings.tcl``), numbered from 0, each with as many flops as its length and no flop on
two chains.

On the routed netlist (86,851 cells, 18,036 scan flops in chains of 1,127 and 1,128) the check
takes about 11 s with 4 threads once the cell models are written, compile included. The
Verilator build it replaced took 3.5 minutes for the same netlist.

Reset from X
~~~~~~~~~~~~

The netlist runs in the simulator in four states with the same cell and SRAM models. Every
register and memory word starts at X. All valids are held low and all readies high, and
``scan_en`` and ``bist_en`` are 0. Each reset is held for the minimum of 16 cycles. The first
cycle of a reset is the one after the first rising edge that samples it low, as in
*Melk-NTRX interface*, section Resets.

These outputs are sampled on every falling edge from the third cycle of the first reset to
the end of the run, 400 cycles after the last release:

``rx_tready``, ``host_awvalid``, ``host_wvalid``, ``host_bready``, ``sq_valid``,
``cpl_valid``, ``r2t_valid``, ``desc_ready``, ``desc_space[1:0]``, ``bist_done``,
``bist_fail``

The third cycle is the earliest the design allows, because the reset passes two register
stages before it reaches the units. With the check moved to the second cycle, four outputs
(``host_awvalid``, ``host_wvalid``, ``bist_done``, ``bist_fail``) are still unknown there. A
run also fails if ``rx_tready`` and ``desc_ready`` never rise after the last release, since a
design that never leaves reset would pass trivially. ``make check-reset-x-rtl`` runs the same
testbench on the RTL.

Clock tree
~~~~~~~~~~

The check walks the clock network from ``clk`` through buffers, inverters and clock gates to
the register and macro clock pins. Any other pin on the clock network fails the check. If
a register or macro clock pin still sits on the clock port's own net, there is no tree, and
the check stops with "no clock tree" rather than report ideal clocks.

With a tree, the SDC of the mode is read, parasitics come from ``CHECK_SPEF`` or are estimated
from placement (the log then carries a note), and clocks are propagated. For registers and
macros apart we report the minimum, maximum and mean late arrival of the rising edge, the skew
as their spread, and the early range. In ``func`` and ``bist`` a clock pin without an arrival
fails. In ``shift`` that is allowed, because the timer may pass no edge through a clock gate
whose test enable is held high.

The slew limit comes from a ``set_max_transition -clock_path`` in ``flow/ntrx.sdc`` at every
corner when one is there. Without one, as now, sign-off's 60 ps applies at TT and the SS and
FF figures are reported only.

Results on the placed design
----------------------------

Placed design of the full RTL, ``WC_ENTRIES`` 8, built with ``make place``.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - check
     - result
     - verdict
   * - ``check-scan``
     - 16 chains of 1,189 or 1,190 flops, 19,028 in all, each marker after exactly its length,
       1,584 or 1,585 bits compared a chain
     - pass
   * - ``check-reset-x``
     - all 12 outputs unknown before the first reset and known from its third cycle on, in all
       three sequences
     - pass
   * - ``check-slvt``
     - 5,143 SLVT of 84,603 cells (6.1%)
     - pass
   * - ``check-utilization``
     - 13,759 um² of cells and 14,112 um² of macros on 49,533 um² of core, 56.3%
     - pass
   * - ``check-clocks``
     - 9,576 register and macro clock pins on the clock port's net
     - fails, no clock tree

We also ran ``check-clocks`` on a layout after clock tree synthesis, with parasitics
estimated from placement. It passed in all nine runs, and the three modes gave the same
figures:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - register arrival (ps)
     - register skew (ps)
     - worst clock slew (ps)
   * - TT
     - 239.5 to 254.0
     - 14.5
     - 53.9 (limit 60)
   * - SS
     - 317.7 to 329.4
     - 11.7
     - 61.6
   * - FF
     - 193.1 to 213.7
     - 20.6
     - 51.2

Bad inputs
----------

Each check was seen to fail on an input that was made bad on purpose. ``make
own-checks-bad-inputs`` makes these inputs with ``scripts/bad_input.py`` and passes only when
every check fails with its own reason:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - check
     - bad input
     - failure
   * - ``check-scan``
     - a copy of the netlist with the scan input of flop 600 of chain 5 tied low and the last
       inverter of chain 0 changed to a buffer
     - chain 5 shows no marker, chain 0 has every bit inverted, 2 of 16 chains fail
   * - ``check-scan``
     - the chain file without chain 15, and no chain file
     - 15 chains, planned 16, and cannot read
   * - ``check-reset-x``
     - a copy of the netlist in which the flop behind ``desc_ready`` takes its own output as
       data and keeps its starting X, as a flop without reset does
     - ``desc_ready`` unknown in every checked cycle, from the third cycle of ``por_n`` on
   * - ``check-slvt``
     - a copy of the netlist with every cell made SLVT, and a netlist without cells
     - 100% over 25%, and no standard cell counted
   * - ``check-utilization``
     - the placed DEF without the top quarter of its rows, and a DEF cut short
     - 75.0% over 70%, and the DEF cannot be read
   * - ``check-clocks``
     - the placed layout, and a DEF with a tree whose root buffer is made a BUFx2
       (``CHECK_TREE_DEF``)
     - no clock tree, and slews of 100.8 ps and 90.4 ps over 60 ps at TT

Limits
------

- The scan check shifts only. Capture and the timing of shift are not simulated, and the
  chain order is taken from the chain file, not traced in the netlist.
- The reset check holds the inputs quiet. A reset that meets traffic in flight, and any
  unknown that only a later transfer brings out of a register without reset, are left to the
  testbench's resets run. Data outputs (``sq_data``, ``host_wdata`` and the rest) may stay
  unknown and are not checked, and ``scan_out`` is not checked.
- The four-state models are written from Liberty functions, so a mux with an unknown select
  gives X even where both data inputs agree. Such pessimism can fail the check on a correct
  netlist. It has not happened so far.
- The SLVT share is counted in cells, not in area or leakage.
- The utilization ceiling is our own margin for the tree, hold buffers and routing. Taps count
  as cells.
- The clock check reports skew and arrival and does not judge them, because sign-off holds the
  registers on port paths to its own bounds. The slew limit applies at TT only while the SDC
  sets no clock-path limit. The tree is found by structure, through cells whose names begin
  with BUF, INV, HB or ICG. On the placed design the check can only show that there is no tree.
