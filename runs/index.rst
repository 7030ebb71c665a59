Runs
====

One line for each run that decided something. Timing is at SS (0.63 V, 100 C) with the
functional constraints; before the clock tree it uses ideal clocks and placement parasitics, and
the top times its partitions by their placement views, so its figures are estimates. Hold, route
overflow and DRC wait for the clock tree and routing.

============================ ========= ======== ========== ========== ====== ========== ===== ===== =================
run                          commit    level    stage      WNS (ps)   TNS    hold (ps)  ovfl  DRC   area (um2), util.
============================ ========= ======== ========== ========== ====== ========== ===== ===== =================
place-trial                  0e3b588   bank     place      -2.9       -2.9   n/a        n/a   n/a   4,263, 53.5%
place-trial                  0e3b588   ingress  place      -3.5       -3.5   n/a        n/a   n/a   2,693, 51.8%
place-trial                  0e3b588   top      place      +78.6      0      n/a        n/a   n/a   41,175, n/a
place-depth12                7e36e42   bank     place      -26.2      -50.0  n/a        n/a   n/a   4,295, 54%
place-depth12                7e36e42   ingress  place      -40.8      -40.8  n/a        n/a   n/a   3,653, 52%
place-depth12                7e36e42   top      place      +189.1     0      n/a        n/a   n/a   43,124, n/a
route-first                  f34778e   bank     cts        -69.4      n/a    -36.0 FF   n/a   n/a   n/a
route-first                  f34778e   bank     groute     n/a        n/a    n/a        stop  n/a   n/a
route-first                  f34778e   ingress  final      -8.4       -72.5  -18.2 FF   0     0     3,849, 55%
route-first                  f34778e   top      groute     n/a        n/a    -73.7      0     n/a   n/a
route-bank (diagnostic)      08912c6   bank     groute     n/a        n/a    n/a        1,084 n/a   n/a
route-bank (ports at pins)   abc6ff2   bank     groute     -16.2      -46.0  -26.0 FF   0     n/a   n/a
route-bank (final)           cf7516e   bank     final      -43.9      -64.0  -6.3 FF    0     1     4,344, 51%
============================ ========= ======== ========== ========== ====== ========== ===== ===== =================

The ingress's final route has no violation by the router's own check; the full sign-off DRC has
not run. Areas are the placed cell area that the detailed placer reports, macros included; the top's
includes its partitions. The routed bank's DRC column is the router's own count (one left after
64 passes). Records: ``place-trial.rst``, ``place-depth12.rst``, ``function.rst``,
``route-first.rst``, ``route-bank.rst``.

RTL freeze
----------

The RTL is frozen at commit ``8efd024`` (``rtl/`` and ``rtl/macros/``): the reset synchronizer
with its asynchronous clear and the checks enabled by each partition's ``rst_n`` were its last
changes, called for by the gate-level runs from a random start. Coverage runs in CI from then on
(the top's bench: 99.7% of lines and 99.3% of branches in the last coverage run). Every later RTL
change names, in its commit, the report, review or failing test that calls for it.
