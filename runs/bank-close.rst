Closing the bank's sign-off items
=================================

The bank of ``route-bank (final)`` (commit ``cf7516e``) went through the full ``signoff run``
with five open items: static IR drop at the tag macros, the scan ports in function, ``rst_n``
hold in shift, clock pin slew at the typical corner and one router short at a data macro's pin.
We found the cause of each in that run's reports, put every fix into one rebuild from synthesis
(the netlist now without source-line attributes, commit ``81fcad3``), and judged it at placement
and global route before detailed routing. Every run used four threads.

Causes and fixes
----------------

Static IR drop
~~~~~~~~~~~~~~

The sign-off gave 1.77% on VDD and 0.95% on VSS against the partition's 0.6%::

    fail drop/VDD: 1.772 % (at most 0.6), 12.4 mV at g_tag[1].u_tag_ram.u_macro (19.672, 9.12)
    fail drop/VSS: 0.95029 % (at most 0.6), 6.65 mV at g_tag[0].u_tag_ram.u_macro (3.58, 8.352)

Its power analysis takes each macro's power from the Liberty view, about 5.2 mW for a 32x46 tag
macro and 6.3 mW for a 128x64 data macro, ten and four times the specification's estimates. A
tag macro is 6.08 um wide and feeds each supply through eleven M4 rails of 0.096 um, so the M5
straps at 5.4 um cross each rail once or twice, and tag macro 1 has a strap only at each end.
The data macros, with 44 rails per supply, stayed under 2.4 mV.

We solved the grid before routing with ``analyze_power_grid``, set up as the sign-off sets it:
the M5 supply pins as sources, its layer and via resistances, and each instance's power from the
earlier sign-off run. Trials on the grid stage's database (macros placed, cells not yet), where
the old grid gave the sign-off's figures exactly:

================================================ ============= =====
grid                                             VDD           VSS
================================================ ============= =====
M5 at 5.4 um (as built)                          1.77%         0.95%
M5 at 2.7 um everywhere                          0.50%         0.36%
M5 at 5.4 um, and at 2.16 um over the tag macros 0.50%         0.44%
M5 at 5.4 um, and at 1.08 um over the tag macros 0.33%         0.34%
a macro grid of M5 at 1.08 um over every macro   not connected
================================================ ============= =====

A macro grid's straps stop at the macro's halo, where pdngen cuts the core straps, so they reach
the supply pins only through the macros' own M4 rails, and the solver stopped on unconnected
shapes (PSM-0069). We took the straps every 1.08 um across the tag section of the row as part of
the core grid: they run the full height and are supply pins like the others. The rebuild's
placed database gave the same 0.33% and 0.34%, now limited by data macro 5.

Scan ports in function
~~~~~~~~~~~~~~~~~~~~~~

The function SDC gave the scan ports the links' budget, 1,000 ps outside and 176 ps inside.
``scan_in[1]`` drives the first flop of its chain across the bank, over the macro row::

    fail setup/func/SS: -0.049114 ns (at least 0), scan_in[1] to u_fp32_add.s2_raw_sum[1]$_DFF_P_/SI
    fail hold/func/SS: -0.005813 ns (at least 0), scan_in[0] to s12_addr[17]$_DFF_P_/SI

With the setup slack gone, hold repair had no room on that path. In function ``scan_en`` holds
every scan flop on its D input, so these paths carry no function. We gave them a budget instead of
an exception: 600 ps outside (the top's 470 ps at its scan pins and about 130 ps for its wire),
the rest of the period inside, and no hold budget, as in shift. Hold is then repaired in function
on the same paths and constraints that shift times. The sign-off configuration's scan entry for
function now comes before the general one, since a later entry may only tighten it. A budget of
zero outside was tried first, and the sign-off's ``sdc`` check refuses it (``max above 0``).
No false path or multicycle path was added, so no proof is needed.

Reset in shift
~~~~~~~~~~~~~~

In shift, ``rst_n`` had no hold budget, since the tester drives it through the top's
synchronizer bypass, while in function it counts on 30 ps from the synchronizer's register::

    fail hold/shift/FF: -0.007485 ns (at least 0), rst_n to evt_miss$_SDFF_PN0_/D; 7 of 5165 endpoints miss

The flops that take ``rst_n`` were clocked 22 ps after the mean at FF and about 40 ps before it at
SS, and in function the same paths missed setup (``rst_n`` to ``port_valid`` -15.6 ps, behind a
hold buffer of 32 ps on the shared ``rst_n`` net). Padding them for shift would cost the
function's setup again. The top can pad the shift path before the synchronizer's bypass for
free, since it carries no function and has the 10 ns period for setup, so the shift SDC now
counts on the same 30 ps as function.

Clock pin slew
~~~~~~~~~~~~~~

``s8_source[0]`` and four other flops reached 63.6 ps at the typical corner against 60 ps. They
hang on one BUFx8 leaf of 20 flops spread over 81 um. The builder sizes its buffers to the
Liberty limit only. On the earlier layout's placement parasitics that leaf showed 66 ps at SS
and the next worst 45 ps, so the tree stage now upsizes every leaf whose pins see more than
40 ps at SS on placement parasitics. In the rebuild five leaves were upsized::

    leaf slew: clkbuf_leaf_12_clk_regs now BUFx24_ASAP7_75t_L, 59.7 ps to 42.9 ps at SS over 14 pins
    leaf slew: clkbuf_leaf_18_clk_regs now BUFx16f_ASAP7_75t_L, 49.7 ps to 35.7 ps at SS over 20 pins

Setup margin through hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair was allowed to spend setup slack down to zero, and routing then took 8 ps from
``rst_n`` into the port flops. The bank now keeps 10 ps through hold repair at the tree and
global route. The first trial of the rebuild left ``reset_n`` (the partition's reset register)
14 ps short of hold at SS, because its leaf arrived 27 ps after the mean. Upsized to a BUFx24 in
the second trial, that leaf arrived at the mean, and hold was met.

Slew after timing repair
~~~~~~~~~~~~~~~~~~~~~~~~

The second trial's global route left one slew miss (``place2142/A``, 341 ps against 320 ps) on
the write net from the sum register to the data macros: setup repair had moved loads on it after
the design-rule repair. The global route stage now repairs design rules once more at the end.

Router short
~~~~~~~~~~~~

The router left one short on M4 where ``net2455``, the write mask of data macro 4, reaches the
macro's pins (115.262, 25.788 um). The macros' M4 supply rails start 0.048 um inside the pin edge
and their obstruction 0.1 um inside, and a wire on a rail's track there shorts with the rail or
the obstruction. We changed nothing for it. The rebuild met the same kind of short at data
macros 4 and 7 in its middle passes, and the last one cleared in the final pass (below).

Runs
----

=============================================== =========== =========================================
run                                             time        result
=============================================== =========== =========================================
``make bank-groute``, first trial (scan ports   5.5 min     setup +4.0 ps SS, hold -14.3 ps SS
at 0 ps outside, leaves to 60 ps)                           (``reset_n``) and -2.7 ps FF
``make bank-groute``, leaves to 40 ps           5.5 min     setup +1.2 ps SS, hold +18.4 ps SS and
                                                            +9.3 ps FF, one slew miss
``make bank-groute``, design rules again        5.5 min     setup +1.3 ps SS, hold +18.5 ps SS and
                                                            +9.3 ps FF, overflow 0, no slew miss
``make bank-final``                             2 h 38 min  router 0 violations after 64 passes
``make bank-abstract``, ``make bank-image``     30 s        views and picture
``signoff run signoff/sau_bank.toml -j 4``      started     running when this was written, see
                                                20:51       below
=============================================== =========== =========================================

Detailed routing went from 7,108 violations after the first pass to 1,918, 1,560, 164, 37 and
35, then 17 and 9, 2 from the 43rd pass and 1 from the 57th (shorts on M4 at the pins of data
macros 4 and 7, where write data nets meet the macros' supply rails). The 60th pass took about
40 minutes on its last tiles, while the machine had under 3 GB of memory free, and the last pass
ended with none. The stage took 2 h 36 min against about one hour in ``route-bank``.

Results
-------

The rebuild (commit ``8850a86``) against the layout of ``route-bank (final)``. Stage figures are
the flow's reports (placement parasitics at ``cts``, global-route parasitics at ``groute``,
OpenRCX at ``final``), the placed IR drop is the solver run above, and the last rows are the
sign-off's, each run on its own layout.

=================================== ======================= =======================
figure                              ``route-bank (final)``  ``bank-close``
=================================== ======================= =======================
setup at SS, global route           -18.3 ps                +1.3 ps
hold at SS and FF, global route     -1.6 ps, +0.1 ps        +18.5 ps, +9.3 ps
setup at SS, final                  -43.9 ps                -6.3 ps
hold at SS and FF, final            -11.8 ps, -6.3 ps       +28.1 ps, +8.5 ps
router violations                   1                       0
cell area with macros, util.        4,344 um2, 51%          4,341 um2, 51%
static IR drop, VDD and VSS, placed not solved              0.33%, 0.34%
sign-off setup at SS, function      -49.1 ps                -5.4 ps
sign-off hold, worst mode, corner   -11.6 ps (shift, FF)    met, +8.5 ps at FF
sign-off IR drop, VDD and VSS       1.77%, 0.95%            0.49%, 0.62%
flop clock pin slew at TT           63.6 ps, 5 pins over    43.9 ps
sign-off routing                    1 short on M4           passed
=================================== ======================= =======================

The worst setup paths left are port paths. ``rst_n`` into ``evt_conflict`` misses by 5.4 ps at
SS: the input buffer, an AND4 of the event's reset, and a capture flop on a leaf (BUFx8, 20
flops) that arrives early against the register that the port delays count from. Two eviction
outputs (``evict_mask[3]`` and ``[4]``) miss by 0.3 and 0.6 ps: clock-to-output of the SDFHx1,
a buffer, the inverter that restores the polarity and the port buffer, from a flop on a leaf
that arrives 15 ps after that register. At global route they had 3.0 and 1.3 ps, which is less
than the 8 ps that routing took from such paths before. The scan ports no longer appear among
the misses, and no hold check misses in either mode.

Supply drop after the tree
--------------------------

The placed database has no clock tree, so the IR trials above did not see the tree's buffers.
The same solver on the rebuild's tree stage, and on its final database with the earlier run's
instance power matched by name, gave 0.55% and 0.49% on VDD and 0.68% and 0.65% on VSS. The worst
spot is the macro clock buffer of the first data pair (``macro_clkbuf_2``, a BUFx16f that drives
four macro clock pins, about 50 uW) at (63.0, 35.6) um, in the first row above the channel,
between two straps 5.4 um apart. The earlier layout had 0.54% there, below its tag macros'
1.77%. The rebuild's sign-off then read 0.49% on VDD and 0.62% on VSS there, against 0.6%.
With the tree stage's grid rebuilt in a trial session, straps at 2.7 um (and 1.08 um over
the tag macros) gave 0.25% and 0.29%. That grid has not been placed or routed.

Not done
--------

- The full ``signoff run`` of the rebuild (output in ``build/signoff/sau_bank``) was still
  running when this was written. Lock, placement, grid, size, structure, design, crossings,
  lvs, macros, parasitics, electrical, corners, equiv, power and rtl had passed, and routing found no violation
  (it failed only on the stale pending row, which is now removed). Slack passed 34 of its 36
  items: every hold check of both modes is met, and setup at SS in function misses on
  ``rst_n`` into ``evt_conflict`` (-5.4 ps) and on two eviction outputs (-0.6 ps in all). Its
  IR drop misses on VSS (0.62%). Its verdict, clocks, bench, gate-level simulation, mutants and
  drc were not yet read.
- The sign-off was run without ``--record``, so ``runs/signoff.csv`` holds no row of it.
- A grid with straps at 2.7 um, which the drop after the tree asks for, has not been placed,
  routed or signed off.
- The last setup misses (``rst_n`` into ``evt_conflict``, two eviction outputs) have no fix yet.
  Both kinds sit on leaves whose arrival differs from the reference register by 15 to 35 ps, as
  in ``route-bank``.
- The leaf sizing runs before the macro clock buffers are hung, so a leaf that also feeds one of
  them (``clkbuf_leaf_2_clk``, 50 ps at SS on placement parasitics) is sized without that load.
- The router cleared its last short only in the final pass. The cause (M4 wires of the write
  nets on a supply rail's track between a data macro's pins and its obstruction) is unchanged.
- The top must now hold ``rst_n`` 30 ps at the bank's pin in shift. Its SDC and flow do not do
  that yet, and flat timing has not checked it.
