The top on the gated banks
==========================

The top rebuilt from its floorplan on the views of the bank with its clock gates set back (the
bank of commit ``18f0249``, ``runs/bank-gating.rst``; its LEF and Liberty are byte for byte those
of the bank before its repair stage's Vt swap) and of the signed-off ingress (``f608731``), with
``make top-final`` in the main build at eight threads, then signed off and checked flat.

Build
-----

=============== ======== =====================================================================
stage           ended    figures
=============== ======== =====================================================================
floorplan..cts  15:20    outline 368.32 x 188.73 um (69,513 um2, aspect 1.95)
groute          15:48    setup +124.2 ps SS, hold +30.4 ps SS, +10.0 ps FF, no overflow
droute          16:15    2 router markers after its passes
eco (repair)    17:18    see below
final           17:19    setup +75.6 ps SS, hold +9.9 ps FF
=============== ======== =====================================================================

The repair stage's detailed route stopped twice on ``DRT-1231`` (a pin without an access point:
``u_egress.g_bank[1]...sector[268]/SE``, then ``u_egress.g_bank[0]...sector[339]/SI``), and the
route procedure's retry took each pin's net up and ran the piece again. The third run sat at 256
router markers from its fifth pass to its tenth (3,027, 418, 372, 258, 256, ... 256), most of them
on M1 and M2 in the band east of the ingress (x 200 to 320 um, y 140 to 160 um), where the stage's
83 repair buffers and 92 hold buffers went in. The sign-off's own routing check on the final
layout counts no violation (``router_violations`` 0, ``routing`` 6 of 6), and its deck on the GDS
passes; why the router's count and the sign-off's differ was not found.

A change on a branch routed again, in the repair stage, the 419 untouched nets that keep an M1 or
M2 wire over a new or moved cell (the ECO revision's rule, ``eco/access.tcl``). Its route still
stopped on ``DRT-1231``, at a third pin (``u_egress.g_bank[2]...sector[423]/SE``), after 4,539 and
257 violations. It was stopped and not kept.

Sign-off
--------

``signoff run signoff/sau_top.toml -j 6 --record`` on that layout (24 minutes)::

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row sau_top:ir: remove the row
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  levels       1 of 2 items passed
          fail sau_bank: build/signoff/sau_bank/report.json says FAIL [open: ...]
  PASS  goals        4 of 4 items passed
  SIGNOFF FAIL sau_top (not signed off): 27 passed; failed: ir; open: levels

``ir`` failed only on its pending row, since the drop now meets the limit. With the row removed
the same command ran again on the same layout (commit ``1761afb``, 27 minutes)::

  SIGNOFF OPEN sau_top (not signed off): 28 passed; open: levels; not applicable: frozen,
  antenna, rebuilt, faults, record

Its figures are the ones recorded in ``runs/signoff.csv`` and below.

=================================== ====================== ======================
figure                              clean build (aa7052c)   gated banks (ddbfd88)
=================================== ====================== ======================
power                               316.7 mW                134.4 mW (132.2 macros)
IR drop VDD / VSS                   4.88% / 4.50%           1.56% / 1.49% (10.9 mV)
setup SS / hold FF                  +53.6 / +0.3 ps         +75.6 / +9.9 ps
hold SS / TT                        n/a                     +29.2 / +16.7 ps
core clock port skew                n/a                     32.2 ps
clock skew                          n/a                     98.8 ps
die                                 368.32 x 190.62 um      368.32 x 188.73 um
=================================== ====================== ======================

The goals of the outline pass: 69,513 um2 against at most 70,900 um2, aspect 1.95 within 1.8 to
2.2.

Own checks
----------

``make signoff-flat_timing signoff-flat_skew signoff-check_targets signoff-scan_shift_sim
signoff-xcheck_reset`` on the sign-off output folders of that run, the bank's (``18f0249``) and
the ingress's (``f608731``):

- ``scan_shift_sim``: PASS. ``xcheck_reset``: PASS.
- ``flat_timing``: setup met in function and shift (+21.9 ps SS); hold at FF -1.3 ps, TNS
  -3.9 ps, at bank 0's input register ``u_input.port_entry[39]`` in both modes; slew at SS 423 ps
  against 320 ps on one pin, bank 3's input buffer of ``upd_op[1]`` (``input34/A``), in both
  modes. That pin is on the top's net ``upd_op[19]``, which joins the ingress's output straight
  to bank 3's input with no cell of the top on it (the top's ``final.v``). FAIL (row
  ``flat_timing``).
- ``flat_skew``: 127.0 ps at SS against 100 ps (TT 99.2 ps, FF 84.3 ps), from the ingress's
  ``scan_lockup_1_6`` at 417.3 ps to bank 1's ``u_evict.evict_data[471]`` at 544.3 ps. FAIL
  (row ``flat_skew``). The clean build read 91.2 ps at SS.
- ``check_targets``: every base target passes, among them the IR sum (1.78% VDD, 1.82% VSS
  against 3%), utilization placed 50.4% (bank) and 52.3% (ingress) in the 50 to 54% window, the
  channels (at most 11.968 um) and the SLVT share (14.1%). It fails on the ECO revision, which has
  no sign-off (row ``check_targets``).

Not done
--------

- The bank's two shorts (rows ``sau_bank:routing``, ``sau_bank:lvs``), so ``levels`` stays open.
- Flat hold and slew at the bank inputs, and the flat skew at SS.
- The ECO revision on this base.
