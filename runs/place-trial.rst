First placement of every level
==============================

The first full pass of the flow through detailed placement, with QUEUE_DEPTH at 8 and the scan
flops swapped in but not stitched (commit ``0e3b588``, targets ``bank-place``,
``ingress-place``, ``top-place`` at four threads). Slow corner, ideal clocks, placement
parasitics; the top times its partitions by their placement views, so its figures are
estimates.

========== ============ ============== ================= ========= ========= =========
level      synthesized  placed insts    die (um)          util.     WNS (ps)  TNS (ps)
========== ============ ============== ================= ========= ========= =========
bank       10,675       13,213          176.0 x 46.71     53.5%     -2.9      -2.9
ingress    15,825       15,821          170.0 x 32.13     51.8%     -3.5      -3.5
top        13,803       21,531          368.32 x 173.61   n/a       +78.6     0
========== ============ ============== ================= ========= ========= =========

Placed instance counts include macros, taps and repair buffers.

What it decided
---------------

- The bank synthesizes to about half the plan's 21,000 cells, and the ingress to 83% of its
  19,000, while the top's own logic comes to 13,803 against 10,000 (the eight 560-bit egress
  entries and the output register are 5,040 flops alone). At QUEUE_DEPTH 8 the unit comes to
  about 77,000 placed standard cells without taps, against the planned 113,000. The plan lets the
  depth go to 12, which is nearest the plan, so the next run uses 12. Nothing is padded.
- The bank's worst paths were its eviction outputs (QN, the inverter that restores polarity, the
  port buffer) and, before the fix in ``4d70bf8``, ``upd_valid`` through the write-pointer decode
  into the input buffer's clock-gate enables, which missed the 176 ps port budget with ideal
  clocks. The pins now land in a plain register.
- The ingress's worst paths run from ``rst_n`` to the flops that take it straight from the port,
  at both ends of its 170 um south edge.
- At the top, 23 endpoints had no timing: the ingress drives ``upd<i>_op[1]`` and the zero bits of
  ``rsp_data`` with constants, which its timing view has no arc for. The top's SDC now states
  the constants by case analysis.
- Global placement left 6,362 supply pins of added cells (port buffers) unconnected in
  ``7_gplace.odb``; ``scripts/check_flow.tcl`` fails on it. Every stage now connects supplies
  before it saves its database.

Checks seen to fail
-------------------

``scripts/check_floorplan.tcl`` on a copy of the bank with one data macro turned R180 exits 1
with six failures (macro outside the core, halo, legality, orientation, channels, south edge).
``scripts/check_flow.tcl`` exits 1 on the unconnected supply pins above, and on an SDC whose
``scan_en`` is misspelled (``FAIL constraints match: 1 empty object lists {get_ports
scan_enable}``).
