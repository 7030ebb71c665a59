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
top on routed views          8e21164   top      place      +51.5      0      n/a        n/a   n/a   n/a
top on routed views          958ab91   top      cts        +21.7      0      +6.2 FF    n/a   n/a   n/a
top on routed views          958ab91   top      groute     n/a        n/a    n/a        0     n/a   n/a
bank-close                   8850a86   bank     cts        +6.6       n/a    +8.6 FF    n/a   n/a   n/a
bank-close                   8850a86   bank     groute     +1.3       n/a    +9.3 FF    0     n/a   n/a
bank-close                   8850a86   bank     final      -6.3       n/a    +8.5 FF    0     0     4,341, 51%
ingress-close                6ec9123   ingress  cts        -25.6      -377   -12.6 FF   n/a   n/a   n/a
ingress-close                6ec9123   ingress  groute     -27.5      -341   -10.3 FF   0     n/a   n/a, 55%
ingress-close                6ec9123   ingress  final      -25.4      -380   -9.8 FF    0     0     n/a
route-top (chain, band)      c5a9ea7   top      place      +167.0     0      n/a        n/a   n/a   45,343, n/a
route-top (chain, band)      c5a9ea7   top      cts        +99.5      0      +8.0 FF    n/a   n/a   n/a
route-top (chain, band)      c5a9ea7   top      groute     +42.4      0      +10.0 FF   0     n/a   n/a
route-top (chain, band)      63cb163   top      droute     n/a        n/a    n/a        n/a   79    n/a, stopped
bank-eco                     10f92f2   bank     final      +2.7       0      +4.4 FF    0     0     n/a
route-top (one-layer views)  b4aa977   top      place      +198.4     0      n/a        n/a   n/a   45,307, n/a
route-top (one-layer views)  b4aa977   top      cts        +140.2     0      +9.2 FF    n/a   n/a   n/a
route-top (one-layer views)  b4aa977   top      groute     +24.2      0      +10.0 FF   0     n/a   n/a
route-top (one-layer views)  b4aa977   top      final      +84.3      0      +4.6 FF    0     0     n/a
route-top (repair stage)     2d8b212   top      final      +52.0      0      +6.5 FF    0     0     n/a
ingress-eco (whole reroute)  f111401   ingress  final      -0.8       n/a    -7.8 FF    0     0     n/a
route-top (whole reroute)    0503d38   top      final      +56.3      0      +4.5 FF    0     0     n/a, not kept
route-top (mesh)             c7133d6   top      final      +47.2      0      +6.6 FF    0     0     n/a
clean-build                  a82f116   ingress  final      -0.8       -0.8   -4.0 SS    0     0     n/a, 51%
clean-build                  7a44e15   top      groute     +32.9      0      +10.1 FF   0     n/a   n/a
clean-build                  7a44e15   top      final      +55.6      0      +8.4 FF    0     0     n/a
clean-build (output bufs)    aa7052c   top      final      +55.6      0      +8.3 FF    0     0     n/a
ingress-hold (trial)         a82f116+  ingress  final      +1.1       0      +1.0 FF    0     4     n/a, not kept
eco-top (trial)              2ff6aa2   top      groute     +56.1 est  0      n/a        4,476 n/a   n/a, stopped
eco-top (route views)        ff18c65   top      groute     +30.5 est  0      n/a        0     n/a   n/a
eco-top (droute trial)       ff18c65   top      droute     n/a        n/a    n/a        0     895   n/a, stopped
eco-top (pin access)         3b3fca5   top      groute     +30.5 est  0      n/a        0     n/a   n/a
eco-top (gated base)         2aa2498   top      groute     +33.0 est  0      -47.9 FF e 0     n/a   n/a
ir-top-grid (old grid)       1912f16   top      groute     +32.9      0      +10.1 FF   0     n/a   n/a
ir-top-grid (M6 at 5.4 um)   f68f88d   top      groute     +35.4      0      +10.0 FF   0     n/a   n/a
ingress-hold (groute)        471f0a7   ingress  place      -3.8       -3.8   n/a        n/a   n/a   3,654, 52.4%
ingress-hold (groute)        471f0a7   ingress  cts        -12.1      -14.2  -29.4 SS   n/a   n/a   n/a
ingress-hold (groute)        471f0a7   ingress  groute     -11.6      -12.9  -21.1 SS   0     n/a   n/a, 55%
ingress-hold (reset budget)  1e81b73   ingress  place      +7.4       0      n/a        n/a   n/a   3,650, 52%
ingress-hold (reset budget)  1e81b73   ingress  cts        -13.3      -24.1  -5.4 SS    n/a   n/a   n/a
ingress-hold (reset budget)  1e81b73   ingress  groute     -2.2       -2.6   +1.2 FF    0     n/a   3,849, 55%
bank-gating (52% placed)     1912f16+  bank     place      +10.2      0      n/a        n/a   n/a   4,239, 51.6%
bank-gating (52% placed)     1912f16+  bank     cts        -18.7      -84.5  +8.5 FF    n/a   n/a   n/a
bank-gating (52% placed)     1912f16+  bank     groute     n/a        n/a    n/a        stop  n/a   n/a, stopped
bank-gating                  19d86d3   bank     place      +9.6       0      n/a        n/a   n/a   4,239, 50.4%
bank-gating                  19d86d3   bank     cts        -7.9       -17.7  +7.3 FF    n/a   n/a   n/a
bank-gating                  19d86d3   bank     groute     -3.5       -4.9   +4.3 FF    0     n/a   n/a, 51.7%
bank-gating (top trial)      c4d85aa   top      groute     +81.8      0      +10.0 FF   0     n/a   n/a, interim bank views
ingress-hold (routed)        a7804c0   ingress  final      +0.8 so    0      +0.5 FF so 0     0     3,827, 55%
bank-gating (routed)         d34ea39   bank     final      +5.1 so    0      +5.0 FF so 0     7     1,666, n/a
bank-gating (top, views)     d34ea39   top      groute     +110.0     0      +10.0 FF   0     n/a   n/a
bank-gating (gates set back) 978549c   bank     groute     -4.3       -7.7   +7.3 FF    0     n/a   n/a, 52%
bank-gating (gates set back) 18f0249   bank     final      +5.2 so    0      +4.4 FF so 0     2     1,672, 51.7%
bank-gating (mouths)         caec15f   bank     groute     +8.1       0      +4.5 FF    0     n/a   n/a, 51.8%
bank-gating (mouths)         6b9598e   bank     final      +6.8 so    0      +8.0 FF so 0     0     1,679, 51.8%
bank-gating (far sinks)      cf6c761   bank     cts        +8.8       0      +8.4 FF    n/a   n/a   n/a
bank-gating (far sinks)      cf6c761   bank     groute     +3.0       0      +7.5 SS    0     n/a   n/a, 52%
bank-gating (far sinks)      cf6c761   bank     droute     n/a        n/a    n/a        n/a   4     n/a
bank-gating (far sinks)      cf6c761   bank     eco        +7.7       n/a    n/a        n/a   151   4,357, 52%
bank-gating (far sinks)      ca02a0e   bank     final      +7.2 so    0      +8.5 FF so 0     4     1,681, 52%
top-gated                    ddbfd88   top      groute     +124.2     0      +10.0 FF   0     n/a   n/a
top-gated                    ddbfd88   top      final      +75.6 so   0      +9.9 FF so 0     256   3,493, n/a
top-split (far leaf)         72747e8   top      groute     +14.1      0      +10.0 FF   0     n/a   n/a, stopped
top-split                    8f10081   top      cts        +153.1     0      +8.0 FF    n/a   n/a   n/a
top-split                    8f10081   top      groute     +99.0      0      +10.0 FF   0     n/a   n/a
top-split                    8f10081   top      final      +77.5 so   0      -0.5 FF so 0     188   n/a
top-split                    f32181d   top      final      +77.5 so   0      +5.0 FF so 0     188   3,580, n/a
eco-top (kept wires)         534f645   top      droute     n/a        n/a    n/a        n/a   1,399 n/a, stopped
eco-top (routed afresh)      9ff5be1   top      groute     n/a        n/a    n/a        0     n/a   n/a
eco-top (routed afresh)      9ff5be1   top      final      -689.6 so  -27330 +6.6 FF so 0     3     n/a
flat-top (trial)             b81651b   top      groute     +130.4     0      +15.0 FF   0     n/a   n/a
flat-top (trial)             b81651b   top      final      +96.8      0      +14.4 FF   0     0     n/a, not kept
flat-top (baseline)          b96de39   top      groute     +124.2     0      +10.0 FF   0     n/a   n/a
flat-top (pin margin)        d757c8e   top      groute     +108.6     0      +10.0 FF   0     n/a   n/a
ingress-skew                 b37d1ca   ingress  cts        -15.2      -48.6  -38.6 SS   n/a   n/a   3,827, 55%
ingress-skew                 b37d1ca   ingress  groute     -1.5       -1.5   -13.1 SS   0     n/a   3,857, 55%
ingress-skew (leaves)        cecc4e0   ingress  cts        +1.5       0      -19.2 SS   n/a   n/a   3,826, 55%
ingress-skew (leaves)        cecc4e0   ingress  groute     0.0        0      -5.5 SS    0     n/a   3,856, 55%
ingress-skew (late side)     9048790   ingress  cts        +0.4       0      -9.6 SS    n/a   n/a   3,833, 55%
ingress-skew (late side)     9048790   ingress  groute     0.0        0      -5.6 TT    0     n/a   3,867, 55%
ingress-skew (lead)          0f4f51f   ingress  cts        +5.0       0      -9.5 SS    n/a   n/a   3,817, 55%
ingress-skew (lead)          ca8e56d   ingress  groute     -4.4       -8.5   -5.7 SS    0     n/a   3,855, 55%
ingress-skew (lead)          ca8e56d   ingress  final      +3.2 so    0      -10.5 so   0     0     3,833, 55%
eco-top (paths first)        f3d4726   top      groute     +13.9 gr   0      n/a        0     n/a   n/a
eco-top (signed-off base)    67f5b1e   top      groute     -5.6 out   n/a    n/a        0     n/a   n/a
eco-top (inverters moved)    be8a9a6   top      groute     +8.6 out   n/a    n/a        0     n/a   n/a
flat-skew (clocks first)     de051bd   top      groute     +48.6      0      +10.1 FF   0     n/a   n/a
rebuild (scan-gated RTL)     4535883   ingress  final      +0.5 so    0      +1.0 FF so 0     0     n/a
rebuild (scan-gated RTL)     738e6e5   bank     groute     +1.6       0      +10.0 FF   0     n/a   n/a
rebuild (scan-gated RTL)     2bfe400   bank     final      +5.4 so    0      +7.0 so    0     112   n/a
rebuild (scan-gated RTL)     738e6e5   top      groute     +122.7     0      +10.0 FF   0     n/a   n/a
rebuild (scan-gated RTL)     738e6e5   top      final      +76.2      0      -7.0 FF    0     0     n/a
rebuild (routed repairs)     6c799cc   top      final      +74.8      0      +10.0 FF   0     0     n/a
rebuild (pinned threads)     2bfe400   ingress  final      +0.9 so    0      +1.5 so    0     0     n/a
rebuild (detour repeaters)   9d280ec   top      final      +74.6      0      +10.0 FF   0     0     n/a
mend (bank clock root)       f0331aa   bank     mend       +5.9       0      -2.9 so    0     0     n/a
mend (bank clock root)       c9a1c6b   bank     final      +5.9 so    0      +2.9 so    0     0     n/a
mend (ECO, second run)       f0331aa   ECO top  final      -78.9 so   -233   +9.5       0     0     n/a
mend (ECO, third run)        c9a1c6b   ECO top  mend       n/a        n/a    n/a        n/a   4     stopped
clock-first (lost build)     2bfe400   ingress  final      +0.9 so    0      +1.5 so    0     0     n/a
clock-first (lost build)     c9a1c6b   bank     final      +5.9 so    0      +2.9 so    0     0     n/a
clock-first                  f391002   top      cts        n/a        n/a    n/a        n/a   n/a   n/a, early views
clock-first                  f391002   top      groute     +19.3      0      +10.0 FF   0     n/a   n/a, early views
clock-first                  f391002   top      droute     n/a        n/a    n/a        n/a   1     n/a, early views
clock-first (repair stage)   f391002   top      final      -31.5      -31.5  +6.7 FF    0     0     n/a
clock-first (feed stage)     b7b9a18   top      final      +13.4 so   0      +9.8 FF so 0     0     n/a
============================ ========= ======== ========== ========== ====== ========== ===== ===== =================

The ``rebuild`` rows are the layouts of the scan-gated RTL (run record *Layout rebuilt on the
RTL with scan-gated checks*); the bank's final row is its sign-off, whose routing check fails on
one short, and its DRC count is the router's markers after its repair stage's route.
The ``clock-first`` rows are the base built again after the build folder was lost (run record
*The base rebuilt, with the top's clock nets routed first*, ``clock-first.rst``): the partitions'
rows are their sign-offs, whose recorded figures equal the earlier ones; the top's cts to droute
rows ran on bank views written from the bank's detailed route database, the repair and feed
stages on the final views, and the feed stage's row is the top's sign-off (``so``).
The ``mend`` rows are the bank's and the ECO revision's mend stages (run record *Mending the
bank's clock root and the ECO revision's route*, ``mend.rst``): the bank's ``mend`` row gives
the setup of the flow's extraction and the hold of the sign-off run that was stopped once its
slack and routing were in; the ECO's second run's ``so`` figures are from a sign-off limited to
routing, lvs, slack and electrical, and its hold is the final stage's worst over SS and FF.

The DRC column is the router's own count; sign-off's DRC passed on the routed ingress
(``route-first``) and on the routed bank (below). Areas are the placed cell area that the detailed
placer reports, macros included; the top's includes its partitions. The routed bank's router count
is the one violation left after 64 passes; the top's is the count when its router was stopped
after eight passes.
Records: ``place-trial.rst``, ``place-depth12.rst``, ``function.rst``, ``route-first.rst``,
``route-bank.rst``, ``bank-close.rst``, ``ingress-ports.rst``, ``ingress-close.rst``,
``repair-stage.rst``, ``route-top.rst``, ``bank-eco.rst``, ``ingress-eco.rst``, ``ir-top.rst``,
``clean-build.rst``, ``eco-top.rst``, ``mend.rst``, ``ir-top-grid.rst``, ``ingress-hold.rst`` (its last section for ``ingress-skew``),
``bank-gating-bench.rst`` (bench cases for the gated register-file clocks, no layout run),
``bank-gating.rst``, ``top-gated.rst``, ``top-split.rst``, ``flat-top.rst``, ``ci-time.rst`` (the build time of the top-level bench and of CI, no layout
run), ``flat-skew.rst``, ``clock-first.rst``. The ``flat-skew (clocks first)`` row is the top's global route stage on a
branch, run on the signed-off tree stage database with the clock nets routed first; it was not
routed. The ``bank-gating (52% placed)`` rows are the bank sized for 52% on the
placed database, whose incremental global route after repair was stopped unconverged. The
``ingress-hold (groute)`` and ``ingress-hold (reset budget)`` rows time hold at TT as well, and
give the worst of the three corners. The ``ingress-hold (routed)`` row gives the sign-off's slack
(``so``), from the layout that ``SIGNOFF PASS sau_ingress`` judged at ``f608731``. The
``bank-gating (routed)`` row is the bank's sign-off at ``d34ea39``, which fails ``routing`` on the
seven router markers of its DRC column; its area is the sign-off's cell area without macros. The
``top, views`` row is the top rebuilt on the views of that bank and of the signed-off ingress; the
``gates set back`` row is the bank with its macro clock gates 4 um off the pin channels' mouths,
built on a branch from the pdn stage. The ``mouths`` rows are that bank with the first rows over its data channels'
mouths kept free of cells and a buffer of its own for each eight write mask pins, built on a
branch from the pdn stage at four threads; its sign-off passes routing and lvs and fails only
``clocks``, on three clock pins at 71.8 ps against 60 ps at TT. The ``far sinks`` rows are the
same bank rebuilt from the tree stage, whose leaf of the free registers over its slew target at
the largest size gave up one sink 60 um away to a leaf of its own.
The ``ingress-skew`` rows narrow the spread of the ingress's clock arrivals at SS at the global
route from 109.0 ps to 76.6, 67.7 and 56.8 ps, and time hold at TT as well; none of the three
layouts was routed, since each missed hold on estimates, on ``rsp_valid`` by 13.1 ps or on the
skid's inputs by 3 to 6 ps. The ``lead`` rows put the skid 35 ps ahead of the registers' mean
again (59.5 ps at the global route, 57.6 ps routed). That layout was routed because its hold
misses had setup to spend, but its sign-off (``so``) fails hold on ``in_valid`` into the skid,
by 10.5 ps at SS and 6.7 ps at FF.
The ``top-split`` rows are the top rebuilt on the views of the bank with its split far-sink leaf:
the first build, stopped in its detailed route, had a free register leaf 130 um from its
registers; the second moved such leaves at the tree stage and took the repeaters and the
partition-pin hold margin of ``flat-top.rst``; its repair stage, run again with a Vt swap for hold
on its own extraction, gives the signed-off layout (``so``, SIGNOFF PASS). The DRC column is the
router's count, which the sign-off's routing check does not count.
The ``ingress-hold`` trial ran a changed repair stage on
the layout of ``a82f116`` and was not merged: its DRC column is the four spacing markers that the
sign-off's routing and DRC checks found (``ingress-eco.rst``). The ``eco-top`` rows' overflow
column counts the global router's congestion markers, and their setup is on Steiner estimates.
The ``route views`` row rests on the top of ``clean-build`` with its output buffers (``aa7052c``).
The ``ir-top-grid`` rows rebuild the top from its grid stage on the partition views of
``clean-build`` at four threads; the old grid gives that build's global route exactly.
The
``route-top`` rows from ``b4aa977`` on rest on the views of the bank of ``8850a86`` (after its
ECO from the repair stage on) and the ingress of ``6ec9123``, except the ``mesh`` row, which
rests on the ingress of ``f111401``. The first repaired ingress of ``ingress-eco.rst`` has no row:
its router left 23 shorts. The ``ingress-close`` final row is the layout without the repair
stage, which stopped on that layout (DRT-1231); the ``ingress-eco`` row is the repair stage that
routes the whole block again, whose layout is now in the top. The ``whole reroute`` row of the
top was not kept, since its slew was worse (``route-top.rst``); the ``mesh`` row is the repair
stage of ``2d8b212`` with the finer M8 and M9 mesh added.

The top's rows rest on the partitions' views, so they are estimates: the ``top on routed views``
rows on the bank routed at ``cf7516e`` and the ingress of ``route-first``, the ``route-top`` rows
on the same bank and the ingress rebuilt at ``e03df73``. On the first, the tree left the
partitions' flops late against the top's registers, and the repair after global route (978 mm)
added 2,486 buffers for 1,051 slew and 119 capacitance misses; that run was stopped.
``route-top`` feeds the partitions from a delay chain at the clock port and spreads the band's
logic (``route-top.rst``).

Rebuilt ingress
---------------

The ingress was rebuilt with the tree's port branch balancing (commit ``e03df73``, four threads,
flow folder of its own). Its final reports read setup -8.1 ps at SS and hold -13.9 ps at SS and
-15.1 ps at FF. A full ``signoff run`` on it had passed placement, grid, size, design, lvs,
parasitics, corners, crossings, constrained, exceptions, clocks (the port registers now within
the limit) and sdc when this record was written; slack (port paths and scan inputs) and slew
(21 pins up to 339.1 ps) stand in ``signoff/pending``. The run ended SIGNOFF FAIL; structure, power (6.39 mW) and IR drop (0.20% against 0.6%) passed, drc, lvs, equivalence, bench, coverage and mutants too. Hold at FF got worse than in ``route-first`` (-16.1 ps on 505 paths against -11.4 ps on 47), so the balancing step is under review.

Sign-off of the routed bank
---------------------------

``signoff run signoff/sau_bank.toml -j 4 --record`` on the bank of ``route-bank (final)``
(checkout of commit ``8e21164``, 69 minutes, output in ``build/signoff/sau_bank``; its figures are in
``runs/signoff.csv``, which that option writes)::

    SIGNOFF FAIL sau_bank (not signed off): 22 passed; failed: electrical; open: routing, ir,
    slack, clocks

drc, lvs, equivalence, rtl, gate-level simulation (24 of 24), bench, coverage, mutants,
crossings, placement, grid, macros, power, corners, parasitics, sdc and exceptions pass.
``electrical`` failed only on a pending row that no longer had a miss under it, which is now
removed. The open items and their figures stand in ``signoff/pending``: slack (scan ports, and
``rst_n`` in shift), clock pin slew at TT (63.6 ps against 60 ps on five pins), one router short
at a macro pin, and IR drop at the tag macros (1.77% on VDD against 0.6%). ``--only slack``
after the shift SDC gained the link budget (``build/signoff/sau_bank-slack``) gives setup -49.1
ps and hold -7.5 ps.

Sign-off of the rebuilt partitions
----------------------------------

The first full runs on the rebuilt bank (``bank-close``) and ingress (``ingress-close``) stopped
unfinished. Both were run again at three jobs each, the bank from the checkout of commit
``efd9540`` and the ingress from that of ``4154675``, on the same layouts (about 75 minutes
each)::

    SIGNOFF FAIL sau_bank (not signed off): 25 passed; failed: record; open: ir, slack
    SIGNOFF FAIL sau_ingress (not signed off): 24 passed; failed: sdc; open: slack, record

========= ============================================================================
level     misses
========= ============================================================================
bank      setup -5.4 ps at SS (``rst_n`` into ``evt_conflict``), output setup -0.6 ps
          (``evict_mask[4]``); IR drop on VSS 0.616% against 0.6% at ``macro_clkbuf_2``;
          ``record``: ``runs/signoff.csv`` still holds the run of ``cf7516e`` (setup
          -49.1 ps), since this run was not recorded
ingress   slack (``runs/ingress-close.rst``); ``sdc``: the 26 link inputs with their 30 ps
          budget, which the configuration declares only from commit ``52d5a63`` on, after
          this run had read it
========= ============================================================================

Every other check passed, drc, lvs, equivalence, gate-level simulation, bench, coverage,
mutants and clocks among them, and on the ingress IR drop too.

The bank after its ECO (``bank-eco.rst``), run with ``--record`` at four jobs from the checkout
of its branch (69 minutes)::

    SIGNOFF PASS sau_bank: 27 passed

That run's figures are the bank's row in ``runs/signoff.csv``. The bank is signed off on its own.

The ingress in the top's GDS (``6ec9123``) and the top after its repair stage, run with
``--record`` (records ``ingress-close.rst`` and ``route-top.rst``)::

    SIGNOFF FAIL sau_ingress (not signed off): 25 passed; failed: record; open: slack
    SIGNOFF FAIL sau_top (not signed off): 26 passed; failed: ir, electrical, levels

The ingress's record check failed only on its pending row, which nothing fell under once the
figures were written, and which is removed.

The ``eco-top`` rows are the ECO revision on the gated banks' base: its detailed route with the
base's wires kept, stopped at 1,399 violations, and the route of every signal net afresh, whose
final row gives the ECO sign-off's slack (``so``) and its output setup total at SS. The
``eco-top (paths first)`` row is its global route with the writeback and response paths routed
first and the untouched nets outside the congested region and the band east of the ingress on
the base's wires. Its setup (``gr``) is timed on the global route's segments with the fitted
layer values and the clock nets on the base's extraction, and no net is over 1.5 times its
reference (run record *ECO revision of the top*, *Global route without detours*). The ``eco-top (signed-off base)`` row is the edit stage and the new global route on the
signed-off base; its WNS is the worst writeback output on the global route's estimate. The
``flat-top (trial)`` rows are the flow's own reports of a top with a repeater at each tied
partition output and a 15 ps hold margin, which was not kept (``flat-top.rst``). The
``flat-top (baseline)`` and ``flat-top (pin margin)`` rows ran the tree and global route stages
at four threads on the same placed top and views, with the main branch's scripts and with the
repeaters renamed, the constants freed for the design-rule repair and 5 ps more hold margin at the
partitions' pins (``flat-top.rst``).

RTL freeze
----------

The RTL is frozen at commit ``8efd024`` (``rtl/`` and ``rtl/macros/``): the reset synchronizer
with its asynchronous clear and the checks enabled by each partition's ``rst_n`` were its last
changes, called for by the gate-level runs from a random start. Coverage runs in CI from then on
(the top's bench: 99.7% of lines and 99.3% of branches in the last coverage run). Every later RTL
change names, in its commit, the report, review or failing test that calls for it.
