Run 2: placed trial at five banks
=================================

The first complete run through detailed placement at BANK_COUNT 5, with scan
flops swapped in, 16 chains stitched, clock gates, 5% OCV and the setup
uncertainty of the functional SDC, at SS with ideal clocks.

Two earlier detailed placements stopped with ``DPL-0033`` (cells off rows,
among them tap and end-cap cells) while the bank-column fences were
exclusive. With exclusive fences global placement also diverged
(``GPL-0302``, negative density). The fences are now inclusive; they are
lifted around global placement and legalization, the bank-column cells are
pulled back into their channel, and the stage stops (``FLW-0070``) if one
ends outside.

.. code-block:: text

   clock          wns_ps       tns_ps    failing
   clk_core        -79.1       -984.9         24
   clk_tx            0.0          0.0          0
   clk_pcie          0.0          0.0          0
   clk_rx            0.0          0.0          0

The 24 failing endpoints are all on one path class, from the reserved slot
register of the queue manager into the write-queue registers of the queue
buffer:

.. code-block:: text

   u_queue_manager.slot_q[4]_reg -> u_queue_buffer.head_place_q[2]_reg     -79.1
   u_queue_manager.slot_q[4]_reg -> u_queue_buffer.write_place_q[0][2]_reg -66.7
   u_queue_manager.slot_q[1]_reg -> u_queue_buffer.head_place_q[0]_reg     -59.5

At five banks the bank and address of a line come from a table that splits
the slot into 5 x block + residue and then maps the residue and beat. Both
tables sat between slot_q and the write queue. After global placement the
same paths met timing (worst +48.4 ps); legalization, which pulls the fenced
cells back and moves repair buffers off the macros, lost the rest, and the
flow had no repair after it.

The report also showed scan_en unbuffered (about 110 ns of slew at the SE
pins), because the functional SDC holds it at 0 and repair leaves a
constant net alone. The floorplan check failed on scan: the flops of the new
reset_delay synchronizers had been swapped and chained.

Fixes for run 3:

* The queue manager splits the slot when it takes it from the free map and
  registers block and residue beside slot_q (``buf_wr_block``,
  ``buf_wr_residue``), so the write path keeps only the 6-input table. An
  assertion in the queue buffer compares the result with the full mapping.
* One more setup repair after legalization, then a local legalization.
* One electrical repair with the case on scan_en lifted.
* reset_delay flops stay plain and out of the chains, like reset_sync.
