Runs
====

One line for each run that decided something. Timing is at SS (0.63 V, 100 C) with the
functional constraints; before the clock tree it uses ideal clocks and placement parasitics, and
the top times its partitions by their placement views, so its figures are estimates. Hold, route
overflow and DRC wait for the clock tree and routing.

============================ ========= ======== ========== ========== ====== ========== ===== =================
run                          commit    level    stage      WNS (ps)   TNS    hold (ps)  ovfl  area (um2), util.
============================ ========= ======== ========== ========== ====== ========== ===== =================
place-trial                  0e3b588   bank     place      -2.9       -2.9   n/a        n/a   4,263, 53.5%
place-trial                  0e3b588   ingress  place      -3.5       -3.5   n/a        n/a   2,693, 51.8%
place-trial                  0e3b588   top      place      +78.6      0      n/a        n/a   41,175, n/a
place-depth12                7e36e42   bank     place      -26.2      -50.0  n/a        n/a   4,295, 54%
place-depth12                7e36e42   ingress  place      -40.8      -40.8  n/a        n/a   3,653, 52%
place-depth12                7e36e42   top      place      +189.1     0      n/a        n/a   43,124, n/a
route-first                  f34778e   bank     cts        -69.4      n/a    -36.0 FF   n/a   n/a
route-first                  f34778e   bank     groute     n/a        n/a    n/a        stop  n/a
route-first                  f34778e   ingress  final      -8.4       -72.5  -18.2 FF   0     3,849, 55%
route-first                  f34778e   top      groute     n/a        n/a    -73.7      0     n/a
============================ ========= ======== ========== ========== ====== ========== ===== =================

The ingress's final route has no violation by the router's own check; the full sign-off DRC has
not run. Areas are the placed cell area that the detailed placer reports, macros included; the top's
includes its partitions. Records: ``place-trial.rst``, ``place-depth12.rst``, ``function.rst``, ``route-first.rst``.
