Verification plan
=================

The unit is verified at its top ports by a self-checking testbench written from the interface
specification, against a reference model written from the same document. The models of the
protocol and of the bank pipeline are described in *Models*. The sign-off command runs the
bench on the RTL, on the synthesized netlist and on the final netlist, and draws mutants from
the RTL.

Reference model
---------------

The model (``sau_ref_pkg``) keeps, for each line, the updates that reached it in bank arrival
order and not yet written back. A writeback sector must carry, for each masked word, the fold
from +0 of a prefix of those updates, all with the sector's op. The bench does not predict which
line a miss evicts or when, because that depends on the timing of the updates in flight; it
checks the content of every sector. After a FLUSH or FENCE response no update may be pending.
The model also keeps the atomic unit's memory image, the expected responses and the counters.
Random streams use no zero or subnormal operands, so that the prefix of a sector is never
ambiguous; the directed FP32 run covers those values with known boundaries.

Bench runs
----------

=========================== ===============================================================
run                          covers
=========================== ===============================================================
``test=workload``            bank-balanced stream that hits, ``FIGURE updates_per_cycle``
                             over a steady window; the activity for power
``test=int_count``           back-to-back IADD and COUNT to one word, alternating: one
                             update a cycle a bank and no writeback before the flush
``test=fp``                  FP32 chains to one word interleaved with a second word (DR4),
                             and 74 FP32 corner pairs
``test=evict``               misses, victims into invalid ways and dirty victims, conflicts,
                             four ways busy, the DR2 sequence, back-to-back dirty misses while
                             other banks evict (DR3), a conflict behind a waiting tag stage
``test=flush``               FLUSH and FENCE in every lane position with misses ahead (DR5),
                             FLUSH then FENCE, REGION_WRITE after misses in one beat and
                             behind full queues (DR7), counter reads and clears
``test=credit``              writeback credit starvation at every phase of the credit loop
                             (DR1), ``rsp_ready`` back-pressure, two writebacks of one sector
                             in one bank's egress in the order case of the second review
``test=skewed``              70% of updates to one bank, ``FIGURE skewed_updates_per_cycle``
``test=reset``               reset alone in mid-traffic, an access in the first cycle after
                             it, 8-cycle resets, reset in each cycle of a transfer on
                             ``in_*``, ``rsp_*`` and ``wb_*`` with the atomic unit's model
                             reset together with the unit (DR6, DR8)
``test=random``, seeds 1-3   random mixes of every op and packet
``test=model``               every counterexample of the two models, replayed in bank 0
                             with its exact sectors and responses, in the order that the
                             specification fixes: issue case 1, FLUSH and FENCE in the
                             first cycle after reset, DR2 to DR6, the FP32 wait, the
                             conflict wait, the history register, issue case 2, the
                             four-phase done and the FENCE credit wait
=========================== ===============================================================

Reset from a random start state runs on netlists: the sign-off command runs every bench run,
``test=reset`` with its 8-cycle resets included, on the synthesized and the final netlist from
three random starts and from all ones. On the RTL the same run fails at the first edge, because
the RTL's assertions are armed by a reset that a random start has not yet given, so it is not
among the RTL runs.

Assertions in the RTL
---------------------

The RTL carries immediate assertions that fail a run: no buffer, queue or egress overflow, no
credit count above its reset value or used at zero, at most one hit way, no allocation or
eviction while an older update still targets the row, and the lane, response and handshake
rules of each partition. They are listed in each partition's document.

Unit benches
------------

Each unit's author keeps a short bench under ``tests/``: the FP32 adder against generated
vectors and a proof of the INT32 adder, the bank, the ingress and the top's own logic. They are
for debugging and are not part of the sign-off bench.
