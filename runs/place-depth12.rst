Placement with QUEUE_DEPTH 12 and stitched chains
=================================================

Every level through detailed placement with the ingress at ``QUEUE_DEPTH`` 12 and the scan
chains stitched after global placement (working tree of commit ``7e36e42``: ``make -j2
bank-place ingress-place``, then ``make top-place flow-check flow-image``, four threads a run).
Ideal clocks, placement parasitics, SS.

========== ============ =============== =============== ========= ========= =========
level      synthesized  placed std      taps            util.     WNS (ps)  TNS (ps)
========== ============ =============== =============== ========= ========= =========
bank       10,675       11,411          1,941           54%       -26.2     -50.0
ingress    21,374       20,196          776             52%       -40.8     -40.8
top        13,803       16,312          4,823           n/a       +189.1    0
========== ============ =============== =============== ========= ========= =========

The unit places 4 x 11,411 + 20,196 + 16,312 = 82,152 standard cells (95,515 with taps) and 48
macros. The floorplan check passes at every level, with the chains traced from port to port:
bank 936 and 937 flops, ingress four of 1,178 and 1,179, top four of 1,264 and
1,265.

What it decided
---------------

The worst path of both partitions now runs from the last flop of a scan chain to its
``scan_out`` port, which keeps 15% of the period in function::

    Startpoint: u_counters.g_counter[6].value[17]$_SDFF_PP0_
    Endpoint: scan_out[3] (output port clocked by core_clk)
      82.2   82.2 v .../QN (SDFHx1_ASAP7_75t_L)
      36.3  118.4 v wire3188/Y (BUFx6f_ASAP7_75t_SL)
      62.0  180.4 v _33936_/Y (BUFx6f_ASAP7_75t_SL)
    -1000.0  141.0   output external delay
                             -39.6   slack (VIOLATED)

The stitch had cut its location-ordered list into chains without regard to the port, so the
last flop could lie across the block. Commit ``71fbbd6`` turns each chain to end at its flop
nearest ``scan_out``. Both misses are within the 60 ps that this stage allows.

``scripts/check_targets.py`` on the same placed databases (bank ``10_place.odb``, ingress
``9_place.odb``, top ``10_place.odb``) gives utilization 53.8% (bank) and 52.0% (ingress),
channels of 11.968 um east-west and 11.880 um north-south, and SLVT at 10.1% of the unit's
82,150 cells, counting each bank copy. Its IR item fails, since no level has a sign-off report.
