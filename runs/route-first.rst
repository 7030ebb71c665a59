First clock trees and routes
============================

The backend stages on the placements of ``place-depth12`` (working tree of commit ``f34778e``,
four threads a run). Setup at SS, hold at SS and FF, in ps; the router's own violation count.

================== ============ ========== ========== ================ ===========
level / stage      setup SS     hold SS    hold FF    overflow         router DRC
================== ============ ========== ========== ================ ===========
bank / cts         -69.4        -29.9      -36.0
bank / groute                                         did not converge
ingress / cts      -13.2        +2.3       -11.4
ingress / groute   -13.2        -10.1      -15.7      0
ingress / final    -8.4         -12.1      -18.2                       0
top / cts (est.)   +143.2       +21.1      +4.9
top / groute       n/a          -73.7                 0
================== ============ ========== ========== ================ ===========

The ingress is routed on M2 to M6: global route used M2 62%, M3 52%, M4 44%, M5 11% and M6 21%,
and detailed route took 97 minutes and five passes (13,397, 2,758, 2,231, 115, 0 violations).
Its cell area is 3,849 um2 (55% of the core) and its worst clock-pin slew 52 ps at SS. The top's
figures rest on the partitions' placement views and are estimates.

The bank does not route
-----------------------

Global route of the bank iterated for over 15 minutes, twice, without clearing its overflow,
and both runs were stopped. A five-iteration diagnostic left 978 overflowing routing cells, 720
of them over the macros::

    Layer     Direction    Resources     Derated
    M2         Horizontal     200814      170413
    M3         Vertical       249028      217106
    M4         Horizontal     196785      166968
    M5         Vertical       183183      152909
    [INFO GRT-0101] Running extra iterations to remove overflow.

The register files block M1 to M4 over their 33.6 um height, and M5, the bank's top layer,
runs north-south. So every wire between two pin channels crosses in the 12 um strip above the
row, on M2 or M4. Between 281 and 503 nets cross each channel boundary, against about 550
horizontal tracks in the strip, which its own cells need too. This is the floorplan's fault, not
the flow's: each macro pair's read and write data must stay in its own channel, or the row must
change. A higher top layer or a lower utilization would relax the specification, so neither is
taken.

Sign-off of the bank
--------------------

``signoff run signoff/sau_bank.toml`` on this state ended SIGNOFF FAIL in 44 minutes. lock,
design, size, bench, coverage and mutants pass. Every layout, timing and deck check could not
run without ``final.odb``. gatesim fails all 13 items::

    [1000] %Error: sau_egress_fifo.sv:70: Assertion failed in sau_tb.dut.u_egress.g_bank[0].u_fifo

From a random or all-ones start the RTL's assertions in the top and the ingress, which the
gate-level run keeps around the bank's netlist, are armed by registered resets that no reset
has cleared yet, so they fire at the first edge. The bench is right and the design's function is
not in question; the assertions' enables must come from a reset that holds from time zero (an
asynchronously asserted reset synchronizer, as the plan's reset description allows), which is
the next RTL change.

Sign-off of the routed ingress
------------------------------

``signoff run signoff/sau_ingress.toml -j 6`` on the routed ingress (commit ``36cf3a5``, output in
``build/signoff/sau_ingress-full``), 44 minutes: SIGNOFF FAIL, 20 checks passed, among them
drc, lvs, equiv, rtl, routing, coverage and mutants::

    PASS  placement    4 of 4      PASS  grid          7 of 7     PASS  size          2 of 2
    PASS  design      14 of 14     PASS  crossings     2 of 2     PASS  lvs           7 of 7
    PASS  parasitics   3 of 3      PASS  corners      11 of 11    PASS  exceptions    3 of 3
    PASS  constrained 19 of 19     PASS  clocks       10 of 10    PASS  sdc          20 of 20
    PASS  routing      6 of 6      PASS  bench       15 of 15
    FAIL  structure    6 of 7      23 constant outputs not listed
    FAIL  electrical   7 of 13     slew/func/SS: 22 pins over; worst 0.3368 ns (at most 0.32)
    FAIL  slack       25 of 30     setup/func/SS: -0.016562 ns, rst_n to g_bank[3].u_link.credits[2]
                                   hold/func/FF: -0.011415 ns, upd3_credit to g_bank[3].u_link.credit_in
    ERROR power, ir                the workload failed on the final netlist:
                                   ERROR scan_out is 0f00 with scan_en low
    FAIL  gatesim      0 of 24     sau_bank.sv:625: Assertion failed, from every start
    ERROR record                   runs/signoff.csv has no row for sau_ingress
    PASS  drc 3 of 3, equiv 5 of 5, rtl 5 of 5, coverage 3 of 3, mutants 2 of 2

- The constant outputs are the zero bits of the response format and op bit 1 of every update;
  the configuration now lists them with that reason (commit ``36d9fa0``).
- The bench had checked that ``scan_out`` is 0 in function, which only the RTL, with no chains,
  keeps. The check is removed and the interface says ``scan_out`` carries no meaning in function.
- The setup miss is the reset fanout to the flops that take ``rst_n`` from the port at both ends
  of the 170 um south edge; the hold misses are port registers whose clock arrives up to 40 ps
  off the mean. Both stand in ``signoff/pending``.
