Bench, coverage and mutants
===========================

``signoff run`` on each level's configuration with ``--only`` (commit ``e1161a0`` for the bench
and the top's mutants, ``c4bf9a6`` with ``test=model`` for the partitions' mutants and the
coverage). The partitions are tested where they stand, by the top's bench.

Bench
-----

::

    PASS  bench        14 of 14 items passed, 201 s
    figures: bench_updates_per_cycle=4 bench_cycles=4268 bench_skewed_updates_per_cycle=1.41

``test=workload`` sustains 4.00 updates a cycle on a bank-balanced stream that hits, against the
locked goal of at least 4.0. The skewed stream (70% to bank 0) runs at 1.41 at ``QUEUE_DEPTH`` 8.

Coverage
--------

::

    PASS  coverage     3 of 3 items passed, 567 s

Lines and branches of the RTL are above 90% over all runs. Coverage is not yet in CI.

Mutants
-------

Each level passed its bar (26 of 30 over all modules, 14 of 20 in control logic). These
survived, and each needs a better test or a reason why no test at the ports can see it:

================== ================================================================== =========
level              survivor                                                           draw
================== ================================================================== =========
top                ``u_egress.wb_valid`` stuck at 0 in the fence unit's output-empty   all
                   term
top                ``rst_n`` lost on the bank's eviction register                      control
bank               a bit of the FP32 adder's leading-zero count inverted               all
bank               ``!s10_valid`` stuck at 1 in the flush walk's start condition       all
bank               the pseudo-LRU state's reset value, stuck at 1 or inverted          control
ingress            the single-counter select of COUNTER_CLEAR, stuck at 0 or 1         control
================== ================================================================== =========

After these runs the bench gained tests for them (commit ``60b9b5c``), each tried against a
copy of the RTL with the mutation made by hand:

- The counter-select mutants (all eight indices, both polarities) now fail ``test=flush``, which
  clears each counter by index and reads all eight before and after.
- The leading-zero mutant now fails ``test=fp``, whose 3,072 pairs reach every normalize shift.
- The other four change nothing at the ports. The walk reads its first data row four edges after
  it leaves idle, after an update in stage 10 has written its sum, and a sweep of 208 flushes
  that starts a walk with such an update in stage 10 passes on the mutated copy. The pseudo-LRU
  tree is read only once every way of the set has been accessed since reset, which writes all
  three bits. The fence's output-empty term is implied by the banks' done, which waits for both
  egress credits, and a done reaches the fence unit four edges after the last ``wb_valid``. The
  lost reset of a bank's event strobes or eviction register meets the ingress counters and the
  top's egress, both held in reset from the same edge.

Those four remain survivors of the drawn set; the bars still pass with them.

CI at commit ``d9372d9``
------------------------

``.ci/run`` from a fresh clone with an empty build folder and an empty ``HOME``: ``10 passed,
0 failed``, in about 30 minutes beside two layout runs. The mutant draws of the bank and the
ingress no longer leave the FP32 leading-zero and counter-select survivors::

    bank     PASS  mutants  2 of 2 items passed, 1289 s
             survivor 13 (all): rtl/sau_bank.sv:549: '!s10_valid' stuck at 1
             survivor 93, 98 (control): rtl/sau_bank_victim.sv:62: 'tree[s] <= '0'
    ingress  PASS  mutants  2 of 2 items passed, 1279 s   (no survivor)
    top      PASS  mutants  2 of 2 items passed, 1425 s
             survivor 27 (all): fence output-empty term; survivor 104 (control): event strobe reset

Mutants of the unit benches
---------------------------

Since the bank and the ingress are judged on their own unit benches, their mutants run against
those benches. We ran ``signoff run signoff/<level>.toml -j 2 --only lock,design,bench,mutants``
on each partition, first on main as merged (commit ``57e737f``) and then on commit ``053e773``,
which adds the ingress cases. The draw is the same in both runs::

    ingress, 57e737f  PASS  mutants  2 of 2 items passed, 108 s
        survivor 12 (all): rtl/sau_ingress_select.sv:59: bit 1 of 'rank[j] & queue_free[b]' stuck at 1
        survivor 95 (control): rtl/sau_ingress_counters.sv:78: 'clear_argument[2:0] == 3'(i)' stuck at 0
        survivor 97 (control): rtl/sau_ingress_counters.sv:78: 'clear_argument[2:0] == 3'(i)' stuck at 1
        survivor 106 (control): rtl/sau_ingress_counters.sv:88: '!rst_n_q' inverted in '!rst_n_q || clear_one[i]'
    ingress, 053e773  PASS  mutants  2 of 2 items passed, 80 s   (no survivor)
    ingress, f594f3f  PASS  mutants  2 of 2 items passed, 89 s   (no survivor)
    bank, 053e773     PASS  mutants  2 of 2 items passed, 140 s
        survivors 13, 14, 18, 27 (all) and 93, 98, 107 (control)

The room mutant (12) hits only lane 0 of bank 0, and shows only when that queue is full and its
bank returns no credit in the cycle. With credits flowing, the slot that lane 0 overwrites is the
head, which leaves at the same edge. The new ``test=stall`` run holds each bank's credits in turn
while most lanes go to it. The clear-select mutants (95, 97) hit counters 4 and 7, which the
ingress bench read only after clearing all eight, and mutant 106 keeps counter 1 through a reset
in which nothing is counted. ``test=counters`` now clears each index alone between two updates,
reads all eight after each clear, and reads all eight before and after a reset of idle counters.

========= ======================= ==================
level     survivors before        survivors after
========= ======================= ==================
ingress   4 (1 all, 3 control)    0
bank      7 (4 all, 3 control)    7, unchanged
========= ======================= ==================

Commit ``f594f3f`` adds two checks on the bench's own stimulus and nothing else: ``test=counters``
fails when a counter is zero before its clear or before the reset, and ``test=stall`` when the
input stalls for fewer than 1,000 cycles. Each was seen to fail once, on a copy of the bench with
``evt_miss`` held at 0 and with the stall run's input at 10% of cycles. The same commit passes
``--only gatesim`` (18 of 18: the nine runs on the synthesized and on the final netlist of the
last full build of the ingress, named with ``-D flow``).

The ingress bench now has nine runs, which take under half a second together once built. The bank's bench was
not changed here. The top's mutants were not run again.
