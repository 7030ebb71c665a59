Core skew across the hierarchy
==============================

Flat skew (``make signoff-flat_skew``) times the three levels together from their sign-off
folders and takes the spread of the late clock arrival over every flop and latch of the unit.
The specification's limit is 100 ps. On the signed-off set (top at ``c63bed2`` on the layout of
``f32181d``, bank at ``348aeb1``, ingress at ``f608731``) it reads 125.7 ps at SS, 112.0 ps at TT
and 107.0 ps at FF. The script now prints each level's spread as well (run at ``be8a9a6``):

================== ========= ============== ============== ==========
level              registers earliest (ps)  latest (ps)    mean (ps)
================== ========= ============== ============== ==========
bank 0             1,914     499.9          556.7          539.1
bank 1             1,914     490.5          547.3          529.7
bank 2             1,914     475.7          532.5          514.9
bank 3             1,914     472.0          528.9          511.3
top                5,104     494.4          574.5          508.9
ingress            4,835     488.8          597.7          534.3
================== ========= ============== ============== ==========

(SS, ps from the clock port.)

Causes
------

Four things add up, and each alone nearly uses the limit:

- The ingress alone spreads its registers over 109 ps. Its tree balances its gated and free
  branches only coarsely, and its skid gates lead on purpose (run record *Ingress hold before
  the detailed route*, section *Clock arrival spread*).
- The ingress's flops stand 25 ps after the top's mean (the partition clock report of the top's
  final stage gives +68.4 ps on the view's insertion). Its clock feed detours through the band on
  the routed top: the leg from the channel between the bank columns to the channel under the
  ingress is 173 um of wire for a 57 um hop. The repair stage's SLVT feed repeaters took back
  38 ps of the 104 ps that the route added.
- Four of the top's registers (``evict_credit[0]``, ``evict_credit[3]``, bank 2's FIFO
  ``write_pointer`` and the lockup latch ``scan_lockup_12_9``) sit at 574.4 ps, 34 ps after the
  next of the top's. They hang on two ``free_leaf_repeater`` cells that the repair stage adds
  for slew behind the leaf ``clkbuf_2_0__f_clk_regs``.
- Banks 2 and 3 clock their ``s8_source[1]`` at 475.7 and 472.0 ps, 10 to 15 ps ahead of any
  other register, on the far-sink leaf that the bank's tree splits off
  (run record *The bank with gated register-file clocks*).

Shifting the ingress cannot help on its own: with the other levels spread from 472.0 to 574.5 ps,
the unit is already over 100 ps without it, and an ingress moved earlier brings its own earliest
registers under 472 ps.

Attempts
--------

- A narrower ingress tree, five rounds on a branch (run record *Ingress hold before the
  detailed route*, section *Clock arrival spread*). Round 4 routed at 57.6 ps but failed hold
  on ``in_valid`` into the skid at sign-off (-10.5 ps SS). Round 5 gives ``in_valid`` and
  ``in_data`` a hold budget derived from the top's path and reads 46.9 ps at the global route.
- SLVT repeaters on the ingress's feed at the top's repair stage (run record *The top on the
  split-leaf bank*), which took the ingress from +106.9 to +68.4 ps off the top's mean.
- The clock nets routed first at the top's global route (branch ``topfeed``, ``de051bd``), below.

The third attempt ran the top's global route stage on the signed-off tree stage database, at
four threads, with the clock nets routed alone first and every other net incrementally after
them. The ingress's feed leg took 57.0 um of guides (180.1 um in the base's global route), and
the stage ended with no overflow, setup +48.6 ps at SS and hold +10.1 ps at FF
(+99.0 and +10.0 ps in the base). The partition clock report on the global route's estimates::

  partition                pin (ps)  view (ps) flops (ps)   off (ps)
  g_bank\[0\].u_bank          282.0      251.7      533.7       +7.9
  g_bank\[3\].u_bank          280.3      251.7      532.0       +6.2
  u_ingress                   219.8      316.9      536.7      +10.9
  top registers (mean)                                         525.8

It was not routed, and it is not merged, since it changes the signed-off base without closing
flat skew by itself.

What closure needs
------------------

One rebuild that takes all four causes together: the ingress's narrower tree with its hold budget
(round 5, routed and signed off), the clock-first global route at the top, a repair-stage leaf
repeater that keeps its registers at the leaf's arrival (or a leaf rebuilt at the tree stage), and
the bank's far-sink leaf brought to the bank's mean. The top and then the ECO revision must be
rebuilt on it. None of this is done, and the row ``flat_skew`` stays open.
