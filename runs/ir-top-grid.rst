The top's supply grid over the banks
====================================

The top feeds each bank from its M8 and M9 mesh through M7 and M6 straps over the bank, which
land on the bank's M5 supply pins. With each register file's clocks gated on its own enables
(RTL commit ``1912f16``), the banks draw far less than in the last sign-off, and the top's share
of the static drop (2.4%) comes within reach. This note estimates the gated bank's power, finds
where the top's drop sits at that power, and strengthens the grid there.

The gated bank's power (estimate)
---------------------------------

No gated bank has been built or signed off yet, so its power is an estimate from the last bank
sign-off (*Building from an empty folder*). That run counted 76.94 mW a bank:
62.14 mW from its power step (``power/instances.tsv``) and the limits' ``macro_mw`` of 1.6 and
0.5 mW on top, 14.80 mW for the twelve macros. Of the 62.14 mW, 54.9 mW was the register files'
clock energy, 1.345 pJ on each edge of 24 free-running clock pins.

With gating, a macro clock pin toggles only in cycles in which its port's enable is high. The
bank's workload (``test=workload``, 4,268 cycles at 1.176 ns, 0.73 updates a cycle into each
bank, 128 sectors evicted from each) keeps the enables high for these fractions of the time:

================================= ================ ===============================
pin                               enable high      clock pulses a cycle, per bank
================================= ================ ===============================
data macro ``rclk`` (8)           11.8 to 12.9%    0.97
data macro ``wclk`` (8)           8.8 to 9.9%      0.73
tag macro ``rclk`` (4)            96.6%            3.87
tag macro ``wclk`` (4)            20.3 to 21.7%    0.84
all 24 pins                                        6.41 (24 with free clocks)
================================= ================ ===============================

The tag read enable (``walk_read | valid | head_valid`` in the tag stage) is high in nearly every
cycle of this workload, so the four tag macros keep most of their clock energy. A data macro is
read only for its own word pair or an eviction.

We reran the bank's power step by hand on its sign-off layout, parasitics and activity, with the
activity of each macro clock pin set to two toggles in each cycle in which its enable is high.
It reads 21.90 mW: 16.38 mW in the macros (14.70 mW of it internal) and 5.52 mW of logic, as
before. The logic figure still counts the free-running nets to the macro clock pins (about
0.25 mW), and leaves out the 24 ICGx8DC gates, which add about 0.14 mW by their Liberty energy
and a 30 fF load. With ``macro_mw`` the gated bank comes to **about 36.8 mW**, and the IR runs
below use 36.9 mW.

At the specification's sustained rate of one update a cycle into every bank, with evictions in
the workload's proportion, a bank would see about 7.5 clock pulses a cycle (2.4 mW more) and at
most 2.0 mW more logic, about 41.3 mW. That is the plan's design point. Its estimate of about
33 mW counted the macros alone (seven gated pins, the estimates and their signal pins). The
bank's logic (5.5 to 7.5 mW) and the macros' leakage (1.5 mW) make the difference.

Where the drop is
-----------------

We reran the sign-off's IR step of the top's last sign-off run (the layout of ``aa7052c``) by
hand, as in *The top's IR drop*, with only the four banks' entries of its power list changed to
36.9 mW. The ingress keeps the 6.69 mW of its own run, and the top's cells keep theirs (156 mW in
all, from 317 mW)::

    Worstcase IR drop: 1.64e-02 V
    Percentage drop  : 2.35 %          (VDD; VSS 2.16 %)

Every bank's supply node is at the top of the list (VDD: bank 0 16.4 mV, bank 1 15.9 mV, bank 2
15.5 mV, bank 3 15.2 mV; VSS: bank 2 15.1 mV first). The top's own cells see at most 6.4 mV on
VDD and 7.2 mV on VSS, and the ingress 7.8 and 6.6 mV. So the drop is the banks' feed.

The solver models a bank as one node, tied to each of its 68 M5 pins where the pin crosses the
row through the pins' centre (y = 98.96 um in bank 0). The bank's current therefore runs along
its 0.12 um M5 pins from the nearest M6 straps of the top to that row, 41.7 ohm for every 10.8 um
of pin. To see which layers carry the drop, we summed I²R for each layer from the solver's own
segment currents (``VDD.current.csv``) and resistances (``write_pg_spice``). Divided by the
net's current (222.9 mA), each layer's loss is the current-weighted mean drop that it adds:

======= ============ ============ =========== ===========
layer   VDD, 10.8 um VSS, 10.8 um VDD, 5.4 um VSS, 5.4 um
======= ============ ============ =========== ===========
M5      6.97 mV      7.15 mV      5.60 mV     5.38 mV
V5      0.25         0.27         0.17        0.19
M6      1.42         1.18         1.04        0.88
V6      1.58         1.75         1.03        1.20
M7      1.21         0.68         0.89        0.54
V7      0.09         0.13         0.07        0.09
M8      1.79         2.16         1.73        2.05
V8      0.22         0.20         0.22        0.20
M9      1.71         0.81         1.81        0.78
all     15.25        14.34        12.58       11.32
======= ============ ============ =========== ===========

The columns name the pitch of the M6 straps over the banks. With 10.8 um, nearly half of the
drop (46% on VDD, 50% on VSS) is in the bank's own M5 pins between the top's M6 straps and the
bank's centre row. M6, the M6 to M7 vias, M8 and M9 carry about a tenth each. The same reading by
scaling each layer's resistance to a quarter in the IR step gave 1.42% for M5, 2.03% for M9,
2.09% for M8, 2.14% for M7, 2.16% for V6 and 2.18% for M6, against 2.35%.

The change
----------

Since the top cannot change the bank's pins, it can only shorten them by landing more often. We
rebuilt the grid of the routed top in a copy of its final database with ``pdngen -ripup`` and the
grid sections of ``flow/sau_top/pdn.tcl`` and of the repair stage's upper mesh, unchanged or in
a variant, and ran the IR step on each. Rebuilt unchanged, the grid has the same straps and vias
over the banks and the same mesh, and reads the same 2.35% and 2.16%.

=============================================== ========= ========= ============================
grid over the banks (36.9 mW a bank)            VDD       VSS       M6 tracks free over a bank
=============================================== ========= ========= ============================
M6 0.288 um at 10.8 um (before)                 2.35%     2.16%     715
M6 0.288 um at 5.4 um                           1.93%     1.70%     655
M6 0.544 um at 10.8 um                          1.89%     1.74%     672
M6 and M7 at 5.4 um                             1.65%     1.37%     655, and 348 fewer on M7
=============================================== ========= ========= ============================

A fifth M8 and M9 strap in the repair stage's mesh (5 um) left shapes that the connectivity
check found open, and was not pursued. We kept the 0.288 um straps at 5.4 um, the bank's own M5
pitch, so that every bank pin is fed every 5.4 um. The wider strap reads about the same, but
leaves the pins as long. At the estimate the change gives 1.93% and 1.70%, and at one update a
cycle (41.3 mW a bank) 2.16% on VDD and 1.90% on VSS, where the old grid reads 2.62% and 2.42%.

Tracks over the banks
---------------------

M6 runs east and west, M7 north and south. We counted the M6 and M7 tracks over each bank that
no supply strap (with its spacing) covers, at the cuts that the plan names for the eviction buses
(M6 over bank 0 and over banks 2 and 3, M7 over bank 1) and at the others, and the signals that
cross the same lines: the wires of the routed top of ``aa7052c``, and the nets whose global-route
guides cross them in the two rebuilds below. Each signal figure is the worst of five lines
spread across the bank.

=========== ===== ====== ====== ================================ ====== ======= =======
cut         layer free   free   plan's demand                    routed guides  guides
                  before after                                          before  after
=========== ===== ====== ====== ================================ ====== ======= =======
over bank 0 M6    715    655    bank 0's bus, 560                22     33      21
over bank 1 M6    715    655    none; ECO's moved bus, 562 spare 7      12      10
over bank 2 M6    715    654    bank 2's bus, 560                19     22      16
over bank 3 M6    715    654    bank 2's bus, 560                9      9       7
over bank 0 M7    2,384  2,384  bank 2's links, 76               691    686     649
over bank 1 M7    2,384  2,384  buses of banks 2 and 3, bank     828    834     864
                                3's links, 1,196
over bank 2 M7    2,384  2,384  none                             403    419     412
over bank 3 M7    2,384  2,384  none                             90     91      79
=========== ===== ====== ====== ================================ ====== ======= =======

A bus is the 559 ``evict_*`` outputs and ``evict_credit``, and a bank's links are its 68 update
nets, flush request and done, five events and ``rst_n``. The routed top does not follow the
plan's routes: each eviction bus leaves its bank through the north edge, the lower banks' buses
go north over the upper banks on M7, and M6 over the banks stays almost empty. The change keeps
the plan's M6 demand within the free tracks (560 of 654, 86%), and over the upper banks the 562
tracks that the ECO's moved writeback bus may need. Holding both over bank 0 at once would need
1,122 tracks, which neither grid has.

Global route
------------

We rebuilt the top from its grid stage to its global route (``pdn`` to ``groute``) in our own
build folder, on the partition views of the build from an empty folder, with the committed stage
scripts at four threads: once with the old grid and once with the new one. The stages ran with
make's settings but outside make, which would first rebuild every level from the changed RTL.
The old grid gave
the clean build's global route exactly (the same demand on every layer, setup +32.9 ps and hold
+10.1 ps after repair).

============================================== ============== ==============
global route stage                             M6 at 10.8 um  M6 at 5.4 um
============================================== ============== ==============
M6 resources after derating                    925,558        892,630
M7 resources after derating                    1,379,224      1,373,320
extra iterations of the first route            21             25
overflow, first route                          0              0
M6 / M7 usage                                  24.8% / 17.6%  25.2% / 18.3%
wire length                                    803,743 um     808,611 um
design-rule repair                             2,338 buffers  2,481 buffers
hold buffers                                   51             128
setup / hold at SS after repair                +32.9 / +10.1  +35.4 / +10.0
overflow after the incremental routes          0              0
============================================== ============== ==============

The grid stage also changes the placement, since global placement estimates its routing with
the straps. Before its repair the new layout read -223 ps on the reset feed of bank 2, whose
last buffer drove a long wire on the estimate (+19.6 ps with the old grid), and the repair closed
it. Adding the repair stage's upper mesh to each global-routed database and running the IR step
on it gave the same 2.35% and 2.16% (old) and 1.93% and 1.70% (new) as the rebuilt grids on the
routed top.

The solver's figure depends on how far the nearest M6 straps lie from each bank's centre row.
With the straps 1 um further north (offset 2.0 um instead of 1.0 um) it read 1.79% and 1.56%.
That says more about the model than about the grid, so we kept the grid's own offset. With this
offset and pitch the top strap over each bank is an unpaired VSS strap 0.11 um below the bank's
north-edge pins, on M6 above their M5. The global-route stage's pin access step reported no
failure, but no detailed route has run on it.

Before and after
----------------

=========================================== ============ ============ ==================================
figure                                      before       after        run
=========================================== ============ ============ ==================================
bank power, sign-off (free macro clocks)    76.94 mW                  bank sign-off, *Building from an empty folder*
bank power, gated (estimate)                36.8 mW                   bank power step by hand, gated activity
top drop, VDD / VSS, sign-off power         4.88 / 4.50%              top sign-off, *Building from an empty folder*
top drop, VDD / VSS, banks at 36.9 mW       2.35 / 2.16% 1.93 / 1.70% IR step by hand, grid rebuilt
top drop, VDD / VSS, banks at 41.3 mW       2.62 / 2.42% 2.16 / 1.90% IR step by hand, grid rebuilt
worst bank node, VDD, banks at 36.9 mW      16.4 mV      13.5 mV      IR step by hand, grid rebuilt
overflow, global route stage                0            0            pdn to groute rebuilt, 4 threads
M6 tracks free over a bank                  715          654          grid of the pdn stage
=========================================== ============ ============ ==================================

With the bank's own drop of the last sign-off (0.49% and 0.54%) the sum at the estimate is 2.42%
on VDD and 2.24% on VSS, within the 3% per rail.

Not run
-------

- No gated bank has been built, so its power, and the bank's own drop with the new clock gates,
  are estimates. The top's drop scales with it.
- The IR figures are on the routed top of ``aa7052c`` with its grid rebuilt, not on a routed top
  with the new grid: the new M6 straps cross a few of that layout's M6 wires. The detailed route,
  the repair stage and the sign-off of the top with the new grid have not run.
- The ECO revision's global route has not been run with the new grid.
- ``signoff/pending`` still carries the top's IR and IR-sum rows with the last sign-off's figures.
