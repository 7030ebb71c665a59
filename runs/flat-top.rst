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

Open
----

- The ingress's spread of 109 ps, which only a change of its tree can narrow. The builder pads
  the 65 clock gates with delay buffers sized on a rough estimate, so the gates' registers range
  from the skid's, 36 ps before the mean, to three of bank 2's queue slots, 59 ps after it. On a
  branch (commit ``9048790``, not merged), each gate instead gets delay cells of its own until
  its registers line up: 53.2 ps at the tree stage and 56.8 ps at the global route, where the
  skid inputs and ``rsp_valid`` then missed hold by 5.2 ps at SS, 5.6 ps at TT and 4.8 ps at FF.
  It was not routed.
- A repeater for each constant partition output, placed clear of the partition's edge.
- A hold margin that covers the flat gap at the partitions' pins without padding the top's own
  paths, which sit at the margin by the hundred (the egress's scan inputs).
