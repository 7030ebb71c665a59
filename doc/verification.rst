Verification plan
=================

The unit is verified at its top ports by a self-checking testbench written from the interface
specification, against a reference model written from the same document. The models of the
protocol and of the bank pipeline are described in *Models*. The sign-off command runs each
level's bench on the RTL, on the synthesized netlist and on the final netlist, and draws mutants
from the RTL. The top runs the top-level bench, and the bank and the ingress run their unit
benches (*Unit benches*).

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
``test=fp``                  FP32 waits whose older IADD to a word lands at the wait edges
                             and is read by the IADD behind them (DR11), FP32 chains to one
                             word interleaved with a second word (DR4), 74 FP32 corner
                             pairs, and 3,072 random FP32 pairs, one word each, four in five
                             of them of opposite sign and cancelling to a drawn depth, so
                             that every normalize shift from a carry out to 24 places is
                             reached
``test=evict``               tag-stage waits behind an FP32 wait and on conflicts while
                             older tag words of the set land, a miss that waits for an evict
                             credit after the allocation ahead of it filled the last invalid
                             way (DR11), misses, victims into invalid ways and dirty
                             victims, conflicts, four ways busy, the DR2 sequence,
                             back-to-back dirty misses while other banks evict (DR3), a
                             conflict behind a waiting tag stage
``test=flush``               a flush walk over every set and way of every bank, then updates
                             to a dirty and a clean word of each flushed line (DR11), FLUSH
                             and FENCE in every lane position with misses ahead (DR5),
                             FLUSH in the lane or beat after a hit to a dirty line of set 0
                             of each bank, held back by 0 to 12 updates to the next bank,
                             FLUSH then FENCE, REGION_WRITE after misses in one beat and
                             behind full queues (DR7), counter reads, and COUNTER_CLEAR of
                             each index and of all with all eight counters read before and
                             after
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
                             specification fixes: review case R2.1, FLUSH and FENCE in the
                             first cycle after reset, DR2 to DR6, the FP32 wait, the
                             conflict wait, the history register, review case R2.2, the
                             four-phase done and the FENCE credit wait
=========================== ===============================================================

Each register file's read and write clock passes through a clock gate that opens only in
cycles that use its port. The DR11 cases put a re-read at an FP32 wait edge, a tag re-read at a
wait edge of the tag stage, and the walker's tag reads and clears where a clock that is missing
loses an update. Each was run against copies of the RTL in which one of those gates takes a
wrong enable, and fails there (run record *Bench cases for the gated register-file clocks*).

Reset from a random start state runs on netlists: the sign-off command runs every bench run,
``test=reset`` with its 8-cycle resets included, on the synthesized and the final netlist from
three random starts and from all ones. The RTL that stays around a netlist in those runs keeps
its assertions. Each is enabled by the partition's ``rst_n`` and the registered copy of it
together, while ``scan_en`` is 0. From a random start the copy can read as out of reset at the first edge, but the
partition's ``rst_n`` is already low then, because the synchronizer is cleared asynchronously.

The bench starts ``clk`` at 0 and ``rst_n`` at 1 from their declarations, so a random start of
its variables gives no edge at time zero, and drops ``rst_n`` 100 ps later, before the first
rising edge. Verilator applies an asynchronous clear only on an edge of its input, so without
that fall a synchronizer that starts at 1 would hold until the first clock edge. ``tb/run.sh``
runs the RTL from such a start with ``TB_START=ones`` or ``TB_START=random``.

The bench checks the reset's assertion at the ports: ``in_ready``, ``rsp_valid`` and
``wb_valid`` must be 0 from the first rising edge after ``rst_n`` falls until the edge after it
rises. That is one edge earlier than the interface requires, and the simulations meet it
because they carry no delay on the partitions' reset. This check was meant to start at the
fourth edge, but its upper bound added one to the largest longint, which ``reset_rise`` holds
while ``rst_n`` is low, and the sum wrapped, so it ran only at the release. The bound is now
written without the sum. The top's unit bench checks at every reset that ``partition_rst_n`` is
low 100 ps after ``rst_n`` falls, with no clock edge in between.

Runs of the reset from a random start, with the present RTL unless the row says otherwise:

================================================== =========================================
run                                                 result
================================================== =========================================
``tb/run.sh``, 12 runs, from zeros, all ones and    pass, 60 of 60
random seeds 1 to 3
the bench and RTL before the asynchronous clear,    fails at ``sau_egress_fifo.sv:70`` at 1 ns
from all ones and a random start
synchronizer with a synchronous clear (a scratch    ``test=reset`` fails (20 errors, first
copy), 12 runs from zeros                           ``wb_valid`` high in reset),
                                                    ``test=model`` fails (6), ten pass
the same copy, top unit bench, seeds 1 and 2        fails: partition reset still high 100 ps
                                                    after ``rst_n`` fell
bank unit bench from all ones, tag stage check      fails at ``sau_bank_tag.sv:217`` at 1 ns;
without the partition's ``rst_n`` (a scratch copy)  passes with it
sign-off ``gatesim`` of the ingress: its            pass, 24 of 24 items (12 runs on each
synthesized and final netlists, built from the RTL  netlist from three random starts and
before the asynchronous clear, inside the present   all ones)
RTL
================================================== =========================================

Assertions in the RTL
---------------------

The RTL carries immediate assertions that fail a run: no buffer, queue or egress overflow, no
credit count above its reset value or used at zero, at most one hit way, no allocation or
eviction while an older update still targets the row, and the lane, response and handshake
rules of each partition. They are listed in each partition's document.

Mutants
-------

The sign-off command draws mutants from the RTL at each level and runs each against that level's
sign-off bench: the unit bench for the bank and for the ingress, and the top-level bench for the
top. The tables list the mutants that survived a draw and what answers each now. A new test was
first seen to fail on a scratch copy of the RTL with the mutation made by hand, and then caught
the mutant in the level's own mutants run.

Ingress
~~~~~~~

``signoff run signoff/sau_ingress.toml -j 2 --only lock,design,bench,mutants`` on commit
``f594f3f`` catches all 50 drawn mutants (30 over all modules, 20 in control logic). Before that
commit the same draw left four survivors:

======================== =========================================== ==========================
module                    mutation                                    answer
======================== =========================================== ==========================
``sau_ingress_select``    room of a lane 0 update to bank 0 always    caught by ``test=stall``:
                          set (bit 1 of ``rank[j] & queue_free[b]``   lane 0 is written over the
                          stuck at 1)                                 oldest entry of the full
                                                                      queue
``sau_ingress_counters``  index compare of COUNTER_CLEAR stuck at     caught by ``test=counters``
                          0 (counter 4) or at 1 (counter 7)           (each index cleared alone)
``sau_ingress_counters``  reset term of counter 1's load enable       caught by ``test=counters``
                          inverted, so that the count outlasts a      (reset of idle counters)
                          reset in which no event is counted
======================== =========================================== ==========================

The room mutant needs a full queue whose bank returns no credit in that cycle. With credits
flowing, the slot that lane 0 overwrites is the head, popped at the same edge, so the random,
balanced and skewed runs cannot show it.

Bank
~~~~

``signoff run signoff/sau_bank.toml -j 2 --only lock,design,bench,mutants`` with the runs
``test=fp`` and ``test=walk`` passes both bars with three survivors, all without an effect at
the ports. Before those runs the same draw left seven:

======================== =========================================== ==========================
module                    mutation                                    answer
======================== =========================================== ==========================
``sau_fp32_add``          one bit of the leading-zero count           caught by ``test=fp``
                          inverted (``count_input[17]``)              (cancellations)
``sau_fp32_add``          NaN test of the running sum inverted        caught by ``test=fp``
                          (``a_nan``)                                 (corner cases)
``sau_fp32_add``          tie term of the rounding after a carry      caught by ``test=fp``
                          stuck at 1 (``round_up``)                   (ties)
``sau_bank``              walk start ignores stage 7                  caught by ``test=walk``
``sau_bank``              walk start ignores stage 10                 no effect at the ports
``sau_bank_victim``       reset value of the pseudo-LRU state all     no effect at the ports
                          ones (stuck at 1, and inverted)
======================== =========================================== ==========================

The stage 7 mutant loses an update. A flush requested in the cycle after a hit to a dirty word of
set 0 starts the walk with that hit in stage 7, and the walk reads the row before the sum is
written and sends the word without the hit. ``test=walk`` requests a flush 0 to 11 cycles
behind such a hit. On a scratch copy with the stage 10 mutant the same run starts 12 walks with
the hit in stage 10, and passes.

Top
~~~

The top's draw on the top-level bench leaves two survivors, the same before and after the bench's
tests became a class (run record *Build time of the top-level bench*):

======================== =========================================== ==========================
module                    mutation                                    answer
======================== =========================================== ==========================
``sau_top``               output-empty term of the fence unit         no effect at the ports
                          stuck at empty
``sau_bank``              reset of the event strobes lost             no effect at the ports
======================== =========================================== ==========================

Mutants without an effect at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Walk start. A walk reads its first data row four edges after it leaves its idle state (tag
  read, scan, stage 6, read), while an update in stage 10 writes its sum two edges after that
  same point, and its tag word was written at edge 7. The walk therefore sees every effect of
  that update. On the scratch copy the FLUSH sweep of ``test=flush`` starts a walk with the
  hit still in stage 10 once for each bank, op and lane position, and every sector is right.
- Pseudo-LRU reset value. A miss reads the tree only when no way of its set is both invalid
  and usable. A way becomes valid, or targeted by an older update, only through an access
  that writes the bits on its path, so by then every way has been accessed since the reset
  and all three bits of the set have been written.
- Output-empty term. A bank raises ``ctl_flush_done`` only with both egress credits back, and
  a credit returns at the edge that loads its sector into the output register. The done
  reaches the fence unit four edges later at the earliest, when ``wb_valid`` for that sector
  is low again, and no other sector can be in flight while every bank is done. The term is
  implied by the others, and on the scratch copy no run has a cycle in which all four dones
  and empty egress entries meet ``wb_valid`` high.
- Event strobes. Without their reset the strobes can carry the tag stage's outcome for the
  first two cycles of a reset, before the pipeline clears. The ingress counters are held at
  zero by their own reset for at least eight edges, so those strobes are never counted, and
  the walker reads them only while it drains a flush walk, which the reset ends. A lost reset
  of ``evict_valid`` is hidden the same way, because the top's egress entries are in reset
  from the first edge at which they could take that sector. ``test=reset`` meets both cases
  (a tag stage outcome or an eviction load in the first cycle of a reset) and passes with
  either mutation.

Unit benches
------------

Short benches under ``tests/`` cover the FP32 adder against generated vectors, the INT32 adder by
proof, the bank, the ingress and the top's own logic. The bank's bench (``sau_bank_tb``, runs
``random``, ``stream``, ``directed``, ``reset``, ``gating``, ``fp``, ``walk``, ``workload`` and ``shift``) and the
ingress's bench (``ingress_tb``, three random seeds, ``balanced``, ``skewed``, two reset seeds, ``counters`` and
``stall``) are the sign-off benches of those two levels, so their mutants, netlist runs and
gate-level runs use them. They build in seconds. The top-level bench, which drives every level's
RTL, stays the sign-off bench of ``sau_top`` and the source of the coverage figure. Its tests and
their helpers are methods of one class, because Verilator inlines a module's tasks at every call
and a class method stays a function of its own. Written as module tasks, the sequence became one
C++ function that took 13 minutes to compile, and as a class the bench builds in under a minute
(run record *Build time of the top-level bench*).

Own checks
----------

The sign-off command judges the bench, the netlists, timing and layout. These scripts cover what
it does not measure. Each exits non-zero on a miss and was seen to fail once on a bad input.

=============================== ================================================== =============================
script                           checks                                             seen to fail on
=============================== ================================================== =============================
``scripts/check_flow.tcl``       a placed database: no unconstrained endpoint, no   unconnected supply pins of
                                 SDC object list that matches nothing, legal        port buffers; an SDC naming a
                                 macros, every supply pin on its net                port that does not exist
``scripts/check_floorplan.tcl``  utilization, halos, macro orientation and row,     a bank copy with one macro
                                 pin sides and layers, routing layers, scan flops   turned R180
                                 and every chain traced from port to port
``scripts/scan_shift_sim.py``    a pattern shifted through every chain of a         a chain with one link cut
                                 stitched netlist arrives after the chain length
``scripts/xcheck_reset.sh``      four-state simulation: no control output unknown   an RTL copy whose
                                 in the 100 cycles after an 8-cycle reset           ``rsp_valid`` has no reset
``scripts/flat_timing.tcl``      setup and hold across the hierarchy, both modes,   a SPEF with ten times the
                                 SS and FF, from the final netlists and SPEF, and   capacitance; a missing corner;
                                 the slew limit at every pin, partitions' first     the top of ``c7133d6``, 744
                                 cells included                                     pins over the limit at SS
``scripts/flat_skew.tcl``        core skew over every register of the unit, at      placed data without a tree
                                 most 100 ps
``scripts/check_targets.py``     partition utilization, channel widths, SLVT        a bank moved 2 um; made-up
                                 share, IR drop of top and partition summed; with   drops summing to 3.1%; an ECO
                                 ``--eco``, the ECO revision's added, resized and   report with 4,000 cells added
                                 moved cells at most 20% of the top's logic cells   (26.3%)
=============================== ================================================== =============================

``make ci`` runs the first two on the bank's stitched placement. ``make signoff`` runs the rest
after the sign-off command at every level. Flat timing and skew run twice there, on the base top
and on the ECO revision's top (its sign-off folder and functional SDC), each time over the same
partitions.
