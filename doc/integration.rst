Integration notes
=================

These notes are for the DPU top that instantiates two ``ntrx`` blocks, one for each port.
The port formats and outcomes are in *Melk-NTRX interface*.

Clock and resets
----------------

The block has one clock port, ``clk``. The DPU's clock controller muxes the tester's scan
clock ahead of it in shift mode, so the block sees a single tree root at mid-south. Both
resets are synchronous and must be held for at least 16 cycles of a running clock.

- ``por_n`` may be driven by the DPU's power-on reset alone.
- ``rst_n`` resets the engine while its neighbours keep running. The DPU reset controller
  must tell the controller and the transmit engine, because entries, records and descriptors
  on offer at ``sq_``, ``cpl_`` and ``r2t_`` are withdrawn in the first cycle of ``rst_n``.
  The receive stream and the host interconnect need no notice: an open receive transfer is
  dropped to its end, and open host bursts are finished with empty strobes.
- Every connection is closed after either reset. The controller must write ``CONN_CTRL`` of
  each connection again before it sends write capsules on it.

Controller
----------

The controller must never hold ``sq_ready`` low while it waits for a record on ``cpl_``. A
record is what frees a command slot for a write, and the H2CData that produces it may sit on
the receive stream behind a capsule that is waiting for ``sq_ready``. The engine can have
512 tagged writes outstanding, so the controller keeps one slot for each TTAG. Any other
entry that it cannot hold it executes or completes at once with a retryable status. With
that rule ``sq_ready`` falls only for a bounded time, and the stream cannot stall for good.

Records may arrive before the entry they belong to has been taken on ``sq_``, because an
entry can wait in the staging while its data is already placed. The controller matches
records by connection and TTAG.

A write that arrives as ``sq_kind`` 1 has no TTAG and will never get an R2T. The controller
completes it with a retryable status (``sq_tag`` 0, no TTAG free) or an invalid field status
(``sq_tag`` 1, longer than 256 KB).

Descriptor poster
-----------------

A descriptor for a ring with no free slot stops the post port, and with it posts to the other
ring. The poster must therefore offer a descriptor for ring ``r`` only while
``desc_space[r]`` is high. Buffer IDs are the poster's own and come back in the records. A
buffer may be posted again once its record has arrived.

Transmit engine
---------------

Termination descriptors on ``r2t_`` carry the error code of *Melk-NTRX interface*, section
Fatal errors. The transmit engine turns them into C2HTermReq PDUs and closes the TCP
connection. An H2CData PDU on a closed connection produces a termination each time, and the
transmit engine should send only the first.

Host interconnect
-----------------

The block writes with ``awid`` 0 only, so B responses return in order. A response other than
OKAY marks the grant's record with status 3 and is not retried.

Test
----

Scan uses 16 chains between ``scan_in`` and ``scan_out`` with ``scan_en`` high and the scan
clock on ``clk``. Chains start and end on flops. BIST is requested by holding ``bist_en``
high during ``rst_n``. The result stays on ``bist_done`` and ``bist_fail`` until the next
reset.

Power
-----

Supply enters from bumps on a 50 um pitch over the whole block, VDD and VSS alternating, on
the M9 straps. The block's own static drop at 1.25 times the power-virus power is specified
at 3% of the supply. The DPU's share of the drop above the bumps adds to it.
