Integration notes
=================

These notes are for the team that places the scatter-add update cache in the accelerator tile.
The ports and protocols are specified in *Interface of the scatter-add update cache*; the
floorplan, clocking and budgets in *Scatter-add update cache: specification*.

Neighbours
----------

- The network router drives ``in_*`` and takes ``rsp_*``. Both links are valid-ready. The
  router must expect ``rsp_valid`` to drop for a cycle after a response that it did not take.
- The memory-side atomic unit takes ``wb_*`` and returns ``wb_credit``. It must buffer
  ``WB_CREDITS`` sectors (default 4), apply each sector's masked words with its op (FP32 add
  with the interface's rules for op 0, integer add for op 1), and take the same reset as the
  unit. Sectors of one address can arrive more than once; they must be applied in arrival order.

Clock and reset
---------------

- One clock, ``clk``, at 850 MHz in function and 100 MHz in scan shift, entering on the south
  edge. The unit's own trees balance its partitions against their insertion delay; the tile
  sees one clock pin with the insertion delay given in the delivered Liberty view.
- ``rst_n`` is asynchronous and must stay low for at least 8 cycles of a running ``clk``. The
  unit needs about 40 cycles after ``rst_n`` rises before it takes updates at full rate.
- ``test_mode`` is 0 in function. It bypasses the reset synchronizer for scan.

Pins
----

- North edge, west to east in the router's order: ``in_*`` (258), ``rsp_*`` (66) and ``wb_*``
  (562), each group at a uniform pitch of about 0.2 um on M5 and M7. The pin order is written
  by the flow as a file for each revision, beside the layout.
- South edge: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
  ``scan_out[15:0]``.
- Routing uses M1 to M7. M8 and M9 carry the power mesh, which the tile's bumps feed from
  above, each rail's bumps about 50 um apart.

Port budgets
------------

=============================== ============ ============
ports                            base         ECO revision
=============================== ============ ============
``in_valid``, ``in_data``        470 ps in    610 ps in
``in_ready``                     420 ps out   420 ps out
``rsp_valid``, ``rsp_data``      470 ps out   530 ps out
``rsp_ready``                    420 ps in    420 ps in
``wb_*`` outputs                 470 ps out   590 ps out
``wb_credit``                    420 ps in    420 ps in
=============================== ============ ============

The budgets count from the mean arrival of the clock at the unit's port registers. In the ECO
revision the writeback group moves to the west end of the north edge and the other groups shift
east, keeping the router's order.

Delivered views
---------------

For each revision: the routed database and GDS of the top with its partitions, LEF, Liberty at
the slow and fast corners, the netlist, SPEF, the SDC of both modes and the pin order. The
macros' timing comes from a typical view only, so figures that depend on them are estimates.
