Memories, BIST and reset
========================

The engine keeps its tables and staging in twelve SRAM macros of four kinds. Each macro sits
in a wrapper that gives it a plain functional port and a BIST port, one controller runs
March C- on all twelve at once, and the reset controller orders BIST, initialization and
the opening of the ports after every reset. The signals between these parts are listed in
*Unit interfaces*, sections "Resets and initialization", "BIST" and "SRAM wrappers and clock
gates".

SRAM wrappers
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 20 22

   * - wrapper
     - macro
     - words
     - instances
     - cells (macro aside)
   * - ``ntrx_sram_128x64_2p``
     - fakeregfile_128x64
     - 128
     - grant 0 and 1
     - 128
   * - ``ntrx_sram_256x64``
     - fakeram_256x64
     - 256
     - command 0 and 1
     - 118
   * - ``ntrx_sram_256x128``
     - fakeram_256x128
     - 256
     - ring 0 and 1
     - 220
   * - ``ntrx_sram_64x256``
     - fakeram7_64x256
     - 64
     - SQE 0 and 1, payload 0 to 3
     - 421

The cell counts come from synthesizing each wrapper alone at the SS corner with the macro as
a black box. The twelve wrappers come to about 3,460 cells and the controller to 149, inside
the 4,000 planned for BIST.

In function every macro pin is driven from the wrapper's port through one 2:1 multiplexer,
selected by ``BIST_ACTIVE``. The register file's write mask is tied to all ones and both of
its clocks are on ``clk``. Read data goes from the macro to ``rdata`` with nothing in
between, so the grant RAM's read path (218 ps, 240 ps with the derate of its typical-only
view) gains no logic. The multiplexer adds one gate to the address and enable paths on the
input side.

While ``BIST_ACTIVE`` is set the macro takes its access from the BIST bus. The bus always
carries an 8-bit address, and each wrapper keeps the bits that its macro decodes. An access
whose upper bits are not zero is dropped, so the 64-word macros see the first quarter of
every march element and the register file the first half. The register file is written
through its write port and read through its read port, at the same address.

Read check
~~~~~~~~~~

BIST writes only all-zero and all-one words. The wrapper therefore compares its read data
with two reduction trees, an AND for an expected one and an OR for an expected zero, instead
of a bitwise compare with ``BIST_EXPECT`` expanded to the word. A mismatch in a cycle with ``BIST_CHECK`` set sets a sticky error flop, which
``BIST_CLEAR`` clears. The error flop has no reset of its own, since only the controller
reads it and only at the end of a run.

The 64-word wrappers and the register file wrapper also register whether the previous
access was inside their depth. A dropped read returns nothing, so its check is skipped.

BIST bus
--------

``ntrx_mbist`` drives ``bist_ctrl`` from flops, one bus for all twelve wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - field
     - bit
     - meaning
   * - ``BIST_ACTIVE``
     - 14
     - the wrappers hand their macros to BIST (the same flop drives ``bist_busy``)
   * - ``BIST_CLEAR``
     - 13
     - clears the sticky error flops, in the first cycle of a run
   * - ``BIST_CE``
     - 12
     - an access in this cycle
   * - ``BIST_WE``
     - 11
     - the access is a write
   * - ``BIST_DATA``
     - 10
     - the value written, expanded to the word, or on a read the value it should return
   * - ``BIST_CHECK``
     - 9
     - compare the read data that returns in this cycle
   * - ``BIST_EXPECT``
     - 8
     - the value that read data should hold
   * - address
     - 7:0
     - word address, truncated by each wrapper

``BIST_CHECK`` and ``BIST_EXPECT`` are the read's ``BIST_CE`` and ``BIST_DATA`` delayed by
one cycle, so they arrive with the read data. Note that in the read-then-write pairs of
March C- the write to the same word follows the read in the next cycle. A single-port macro
still shows the read's data during that write cycle, and the compare is taken at the end of
it, before the write's own output appears.

March C-
--------

The controller walks addresses 0 to 255 for every macro at once, one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 20

   * - element
     - order
     - operations on each word
     - cycles
   * - M0
     - up
     - write 0
     - 256
   * - M1
     - up
     - read 0, write 1
     - 512
   * - M2
     - up
     - read 1, write 0
     - 512
   * - M3
     - down
     - read 0, write 1
     - 512
   * - M4
     - down
     - read 1, write 0
     - 512
   * - M5
     - up
     - read 0
     - 256

A run takes 2,564 cycles from ``bist_start`` to ``bist_done``:

- cycle 0: ``bist_start`` is high.
- cycle 1: ``bist_busy`` and ``BIST_ACTIVE`` rise, ``BIST_CLEAR`` is high.
- cycles 2 to 2,561: the 2,560 accesses of the march.
- cycle 2,562: the last read is compared in the wrappers.
- cycle 2,563: ``bist_fail`` takes the OR of the twelve error flags.
- cycle 2,564: ``bist_busy`` is low, ``bist_done`` is high.

``bist_done`` and ``bist_fail`` then hold until ``rst_mbist_n`` falls, and both are low after
a reset with no BIST. A reset in the middle of a run stops it at once.

March C- finds stuck-at, transition and address decoder faults, and coupling faults between
words. With solid backgrounds it does not find coupling between bits of one word, and it
does not test retention. The register file's read of a word in the cycle it is written is
not exercised by BIST.

Reset controller
----------------

``ntrx_reset`` registers ``por_n``, ``rst_n`` and ``bist_en`` at the edge and makes each
part's reset from those registers through one more flop.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - output
     - low while
   * - ``rst_front_n``, ``rst_protocol_n``, ``rst_placement_n``, ``rst_mbist_n``
     - either reset input is low, two cycles late
   * - ``por_front_n``, ``por_placement_n``
     - ``por_n`` is low, two cycles late

The copies are equal in function, and each part has its own flop so that every fan-out tree
starts near its part. Synthesis must keep them apart. Every copy falls within two cycles of
the input, so a reset of the minimum length of 16 cycles holds each part for 16 cycles. The
controller's own state is cleared by a copy of the same timing.

``bist_en`` is sampled in every cycle in which ``rst_n`` is low, and the value of the last
such cycle decides. A ``por_n`` alone withdraws the request. Outside ``rst_n`` the input is
ignored.

Sequence
~~~~~~~~

Cycle 0 below is the first cycle in which both reset inputs are high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - event
   * - 2
     - every reset copy is high
   * - 3
     - ``bist_start`` if BIST was requested, else ``run_init``
   * - 3 to 2,567
     - BIST, until ``bist_busy`` is seen low
   * - next
     - ``run_init`` for one cycle
   * - next
     - ``init_busy`` is high while the protocol part initializes
   * - one after ``init_busy`` is seen low
     - ``ports_open`` rises

``bist_busy`` and ``init_busy`` must be high from the cycle after their start pulse, because
the controller takes the first low it sees as the end. The BIST controller meets this with a
registered busy flag, and the protocol part must do the same. With the 256 cycles of initialization, the ports open about 262 cycles after a
reset with no BIST and about 2,830 after one with BIST.

``ports_open`` is a flop that samples the sequence state and the raw ``por_n`` and
``rst_n`` inputs, so it is low from the first cycle of either reset. This is the one path
from those inputs that is not registered first, and it sees their full input delay. The
valids of ``sq_``, ``cpl_`` and ``r2t_`` are ANDed with it, so an offer that waits when a
reset starts is withdrawn in its first cycle. The units clear their queues one edge later.

Clock gate
----------

``ntrx_clock_gate`` is the kit's integrated clock gate, ICGx1_ASAP7_75t_R, with ``enable``
on ``ENA`` and ``scan_en`` on ``SE``. The cell latches ``ENA`` or ``SE`` while the clock is
low and passes the clock while the latched value is high, so an enable from a flop of the
same clock takes effect at the next edge.

Simulation models
-----------------

``tb/models`` holds our own behavioral model of each macro, named as the macro and with the
pins and directions of its LEF view. They differ from the platform's models on purpose:

- A write replaces the word. The platform's fakeram models OR the new data into the old word.
- Read data is registered at the edge that samples the read, and is unknown after any cycle
  that is not a read, writes included. The platform's models give unknown data after a
  cycle with ``ce_in`` low and the old word after a write.
- The register file has its real pins (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``,
  ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``), and a read of the word
  being written in the same cycle returns the old word. The platform's model carries
  single-port pins.
- An unknown enable, write enable or address on a possible write makes the whole array
  unknown.

The four models share one core, ``ntrx_sram_core`` (words and width as parameters, one
masked write port and one read port), which holds the array, the unknown handling and the
fault hook. Each macro's module only maps its pins onto it.

``ICGx1_ASAP7_75t_R.sv`` models the clock gate cell for our own benches.

Fault injection
~~~~~~~~~~~~~~~

The package ``ntrx_sram_fault`` lets a bench put one stuck bit into one macro. Each model
compares the end of its own hierarchical name with the package's suffix, which must start
at a scope boundary, and forces the chosen bit on every read of the chosen word.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - variable
     - meaning
   * - ``instance_suffix``
     - end of the macro's hierarchical name, such as ``u_payload_ram2.u_macro`` (empty for
       no fault)
   * - ``word``
     - word address
   * - ``bit_index``
     - bit of the word
   * - ``stuck_value``
     - value the bit reads as

``clear()`` removes the fault. Synthesis reads the models with ``SYNTHESIS`` defined, which
leaves the hook out, so the same files elaborate as plain memories.

Listing the models
~~~~~~~~~~~~~~~~~~

Each macro is named in the sign-off configuration with its model, and the fault package and
the core go with every model because the models use them:

.. code-block:: toml

   [[macro]]
   name = "fakeram_256x64"
   model = ["tb/models/ntrx_sram_fault.sv", "tb/models/ntrx_sram_core.sv",
            "tb/models/fakeram_256x64.sv"]

and likewise for fakeram_256x128, fakeram7_64x256 and fakeregfile_128x64. The kit's clock gate
cell needs no model there, since sign-off builds it from the cell's Liberty function. Our own
benches list ``tb/models/ICGx1_ASAP7_75t_R.sv`` with the models.

Verification
------------

The unit bench ``tb/unit/ntrx_mbist_tb.sv`` holds the reset controller, the BIST controller,
all twelve wrappers with the engine's instance names and the models, and a clock gate. It
checks:

- every access on the BIST bus against a March C- reference, and each check and expected
  value in the cycle after its read
- a clean run with random functional traffic on every wrapper (``bist_fail`` low)
- a stuck bit in each macro kind (``bist_fail`` high, and only that wrapper's error flag)
- a partial name, which must select no macro
- functional writes and reads through each wrapper kind, the register file's read during a
  write, and unknown read data after a cycle with no read (four-state simulators only)
- reset sequencing: ``ports_open`` low in the first cycle of each reset, the reset copies,
  ``por_n`` alone, ``rst_n`` alone, the last value of ``bist_en``, BIST before
  initialization, ``rst_n`` in the middle of BIST, and the BIST time
- the clock gate, with the enable changing just after the rising edge and the gated flop
  taking the value from before its edge.

It passes in Verilator and in the four-state simulator, from a zero and from a random start:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module ntrx_mbist_tb \
       -f tb/unit/ntrx_mbist_tb.f --Mdir build/unit/mbist -o ntrx_mbist_tb
   build/unit/mbist/ntrx_mbist_tb

The bench prints ``BENCH PASS`` at the end. It covers the controllers and wrappers alone.
The BIST run of the whole engine, with traffic after it, is in the main bench.
