Flat timing and skew of the top on the gated banks
==================================================

The flat checks of the top of ``ddbfd88`` (``runs/top-gated.rst``) missed in three places. Each
was read in a flat ``sta`` session of its own on the sign-off outputs of that build (the top's
netlist and SPEF with each partition's, as ``scripts/flat_design.tcl`` links them).

Slew into bank 3
----------------

The slew miss is on a constant. The ingress ties the unused bit ``upd_op[1]`` of each bank's
update port low and drives it through a BUFx2 (its port buffer, with the split tie cell beside
it). The ingress's view has no arc for a tied output, so the top's timing gives the pin no
arrival and no slew, and neither the top's repair nor its sign-off can see the wire. Flat::

  Net upd_op[19]   wire 46.8 fF, pin 0.4 fF
  Driver  u_ingress/_33774_/Y (BUFx2_ASAP7_75t_L)
  Load    g_bank[3].u_bank/input34/A   slew rise 421.1 ps, fall 365.4 ps (limit 320)

The ingress has 23 such outputs: the four banks' ``upd_op[1]`` and 19 bits of ``rsp_data``. On
the top's tree database all 23 read an arrival of -INF and a slew of 0. The top's global-route
stage now puts a BUFx4 (the driver that the partitions' SDCs assume at their inputs) beside each
partition output that has no arrival and drives a load, and the design-rule repair that follows
sees the wire from there.

Hold at bank 0's input
----------------------

At FF, from ``u_ingress/g_bank[0].u_link.upd_operand[11]`` to bank 0's
``u_input.port_entry[39]``, the top's view-based timing on the same SPEF gives +9.9 ps and flat
timing -1.3 ps:

============================================ ============ ============
point                                        views (ps)   flat (ps)
============================================ ============ ============
ingress clock pin                            108.0        109.4
ingress output pin (clock to output, min)    294.3        288.8
bank 0 clock pin                             175.3        180.0
slack                                        +9.9         -1.3
============================================ ============ ============

The ingress's view gives a clock-to-output 6.9 ps slower than its netlist does, and the bank's
clock pin sits 4.7 ps later in flat timing, where the pin's net runs on into the bank's own
wire. The bank's hold arc and its internal path agree within 1.2 ps.

Core skew across the hierarchy
------------------------------

Arrival of the rising clock at every flop and latch, flat, SS:

=================== ======= ========= ======== =========
level               flops   earliest  mean     latest
=================== ======= ========= ======== =========
bank 0              1,912   481.0     520.4    537.2
bank 1              1,912   488.1     527.5    544.3
bank 2              1,912   480.6     520.0    536.8
bank 3              1,912   483.4     522.8    539.6
top                 5,108   494.9     510.4    540.5
ingress             4,835   417.3     462.8    526.2
=================== ======= ========= ======== =========

The ingress alone spans 109 ps, more than the 100 ps that the requirements allow across the
hierarchy, so no balancing of the top's feeds can meet the limit. Its flops fall in four groups
at SS: about 650 at 415 to 435 ps (the skid entries and some scan lockups), 1,970 at 440 to
460 ps, 1,830 at 470 to 495 ps and 200 at 515 to 525 ps (the per-bank queues). The top's tree stage aligns
each partition's clock pin arrival plus its view's ``max_clock_tree_path`` with the top's
registers' mean, so the ingress's early flops set the figure.

A trial of two fixes
--------------------

On a branch (commit ``b81651b``, not merged), in a build folder of its own with the main build's
databases, the top ran again from its tree stage at eight threads on the same partition views
with two changes:

- The global route stage puts a BUFx4 (the driver that the partitions' SDCs assume at their
  inputs) at each partition output that has no arrival and drives a load, so that the
  design-rule repair after the route sees the wire from there. It placed 23, at the ingress's
  pins.
- The top's hold margin is 15 ps, up from 10, to cover the 11.2 ps above.

================ ============================= =============================
figure           ``ddbfd88`` (margin 10)        trial (margin 15)
================ ============================= =============================
hold buffers     534 tree, 217 global route     1,968 tree, 679 global route,
                                                222 repair stage
global route     setup +124.2 ps SS             setup +130.4 ps SS, hold +15.0 ps
                                                FF, no overflow
detailed route   2 markers                      16 markers
repair stage     256 markers, two DRT-1231      0 markers (3,972, 264, 137, 1, 1, 0)
final            setup +75.6 ps, hold +9.9 ps   setup +96.8 ps SS, hold +14.4 ps FF
================ ============================= =============================

Sign-off's parasitics, slack and electrical checks (``--only``, not recorded) on the trial's
layout::

  FAIL  parasitics   0 of 3 items passed
          fail SS: 23 of 24609 loaded nets have no or partial parasitics (unrouted or open?): constant_output7390, ...
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 20 pins over; worst u_ingress/scan_en 1.082 ns (at most 0.32), ...
  PASS  slack        39 of 39 items passed

The new buffers stand at the ingress's pins, and the nets from those pins to the buffers carry no
wire in the final DEF: the router counted the abutting pins as connected. The buffers must go a
few microns out from the partition's edge. The scan-enable slew into the ingress (1.08 ns, met
on ``ddbfd88``) came with this build and was not looked into. The flat checks could not run,
since the sign-off wrote no SPEF. The trial is not kept; the three misses stay open.

Constant outputs and hold at the partitions' pins
-------------------------------------------------

The trial's 23 nets did have wires. Its final DEF routes each one on M5 from the ingress's pin to
the buffer's input 1.1 to 1.4 um away, and its own SPEF gives each a resistance and a
capacitance. The fault was in the names: ``insert_buffer`` gave the buffer and its input net one
name (``constant_output7390`` for both), and a node of that net in the SPEF,
``constant_output7390:9``, reads as pin ``9`` of the instance. The sign-off's reader warned 367
times (STA-1652, pin not found) and left the 23 nets partly annotated. We extracted the trial's
routed database again in a session of our own: with the names as they were, reading the SPEF
back gave the same 367 warnings, and with the 23 nets renamed it gave none.

The trial's design-rule repair did not see those nets either. The SDC holds the constant outputs
at 0, and the resizer leaves a constant net alone, so bank 3's ``upd_op[1]`` kept 455.9 ps after
the trial's repair. ``scan_en`` is held at 0 in function as well. In the trial's global route the
router's overflow passes took it round the ingress's west end and over its north edge (its guides
reach x = 1.7 um and y = 178.4 um), the ingress's pin read 1.68 ns, and no stage repaired it. The
hold buffers were not the cause. None stands within 15 um of the pin, and the first global route
took the same detour with the main branch's scripts and 534 hold buffers on the same inputs
(1.65 ns before the repair, baseline below). There the incremental route after the repairs
happened to take the net back to a direct path (182.1 ps), and in the trial it did not.

The global route stage now:

- names the buffer at each constant partition output ``constant_output_buffer`` and its input net
  ``constant_output_net``, each with a number;
- frees the test controls and the constant outputs for the design-rule repair, and holds them at
  0 again after it;
- repairs hold, as the tree stage does, with the top's 10 ps on every path and 5 ps more on paths
  captured at a partition's input pin.

The extra 5 ps is a hold uncertainty on the partitions' ``clk`` pins, which the flow sets for the
repair and removes before its reports, so that the sign-off's SDC does not change. Flat timing
read the path into bank 0 11.2 ps worse than the views, and the top's 10 ps covers all of that but
1.2 ps. A margin of 15 ps at the partitions' pins leaves 3.8 ps over the measured gap for the pins
where no gap was measured (the other banks, the links into the ingress). A pin's uncertainty
replaces the clock's, so the setup uncertainty is restated with it (the setup slack into bank 0
rose by exactly 35 ps when only the hold value was given).

Three runs from the main build's placed top (``10_place.odb`` of ``ddbfd88``), with the views of
the bank and ingress that the trial used, were compared at the global route. The baseline is the
main branch's tree and global route scripts, and this branch ran at four threads like it. The
trial ran at eight. SS and FF are the stages' own figures. TT, the bank and ingress pins and the
worst hold into a partition are read in a session of our own on each database, on global-route
parasitics, and that session gives the stages' SS and FF figures too.

====================================== ================= ================= =================
figure at the global route             baseline          trial (b81651b)   branch (d757c8e)
====================================== ================= ================= =================
hold buffers, tree stage               534               1,968             580
hold buffers, global route             217               679               307
design-rule buffers (nets)             2,185 (1,098)     2,161 (1,105)     2,157 (1,090)
setup WNS, SS / TT / FF (ps)           +124.2 / +337.6   +130.4 / +307.5   +108.6 / +343.8
                                       / +398.6          / +371.2          / +408.1
hold WNS, SS / TT / FF (ps)            +30.4 / +17.5     +33.3 / +23.5     +29.8 / +17.0
                                       / +10.0           / +15.0           / +10.0
worst hold into a partition, FF (ps)   +14.6 (bank 0)    +15.2 (ingress)   +16.6 (ingress)
slew misses, end of stage              1                 28                0
slew misses, repair's estimate         3                 39                0
capacitance misses                     0                 0                 0
bank 3 ``upd_op[1]``, SS (ps)          287.6             455.9             102.7
ingress ``scan_en``, SS (ps)           182.1             1,676.3           154.0
overflow                               0                 0                 0
====================================== ================= ================= =================

The figures come from each stage's ``groute_corners.rpt``, ``groute_timing.rpt``,
``groute_repair_estimates.rpt`` and log. Every constant net from a pin to its buffer has 5 to 7
guides and 1.7 to 2.9 um of global route, and the nets beyond the buffers have 6 to 38 guides and
22.8 to 303.2 um (``groute_constant_outputs.rpt``, ``groute_constant_output_lengths.rpt``). No
net of this branch's database shares its name with an instance, where the trial's had 23. The
buffers stand 1.08 to 1.35 um from the ingress's edge, outside its 1.08 um halo. The repair put a
repeater on bank 3's ``upd_op[1]`` and found nothing over its limits afterwards. At the end of
the stage the four banks' ``upd_op[1]`` pins read 23.2, 67.6, 65.5 and 102.7 ps. The first route
detoured ``scan_en`` again (1.86 ns), and the repair buffered it on that path (154.0 ps).

The worst setup path at SS is now the egress's own, from the read pointer of bank 1's queue to
``wb_addr[2]``, which reads +147.5 ps in the baseline (whose worst, +124.2 ps, ends at
``wb_mask[7]`` on the same pointer). None of the new cells is on it. Its wires came out longer in
this route (the pointer's first buffer drives 27.2 fF against 22.3 fF, the last wire takes
26.1 ps against 15.8 ps) and the capturing flop's clock arrives 7.7 ps earlier.

The hold buffers cost 136 more than the baseline (887 against 751), against 1,896 more for the
trial's global 15 ps.

A first run of the branch (commit ``b5941fa``) read the SDC again after the design-rule repair
instead of setting the constants again. That picked another reference register for the port
delays, and its stage read hold +27.3 ps at SS where a session of our own on its database read
+30.6 ps. It otherwise matched the run above within two hold buffers and 1.5 ps of FF setup,
with the same guides on the constant nets and no slew miss.

Not run: the detailed route, the repair stage, the final stage, the sign-off and flat timing, so
neither the parasitics check on the new names nor the flat hold at the partitions' pins is
measured on a routed layout.

Open
----

- The ingress's spread of 109 ps, which only a change of its tree can narrow. The builder pads
  the 65 clock gates with delay buffers sized on a rough estimate, so the gates' registers range
  from the skid's, 36 ps before the mean, to three of bank 2's queue slots, 59 ps after it. On a
  branch (commit ``9048790``, not merged), each gate instead gets delay cells of its own until
  its registers line up: 53.2 ps at the tree stage and 56.8 ps at the global route, where the
  skid inputs and ``rsp_valid`` then missed hold by 5.2 ps at SS, 5.6 ps at TT and 4.8 ps at FF.
  It was not routed.
- The constant outputs' repeaters and the hold margin at the partitions' pins have been run to
  the global route only. The detailed route, the repair stage, the sign-off's parasitics and
  electrical checks and flat timing are still to be run on them.
- The first global route takes ``scan_en`` round the ingress in every run so far. The repair now
  buffers it, but the detour itself is not understood.
