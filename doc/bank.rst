Bank partition
==============

A bank (``sau_bank``) holds 32 sets of four ways of 16-word lines and combines every update
that the ingress steers to it. Its pipeline runs from a four-entry input buffer through a tag
stage, a data read, an operand stage and three adder stages to the write of the sum. Dirty
lines leave through one eviction register on a credit link to the top. A walker clears the
tags after reset and writes back and invalidates every line on a flush. Ports and link
rules are those of the interface specification, section "Partition ports". These notes give
what happens inside the bank, and the rules that the top-level testbench can see through
timing and order.

Storage
-------

An update's address at the bank port is ``upd_addr`` = {A[29:6], A[3:0]}, so the bank sees
tag ``upd_addr[27:9]``, set ``upd_addr[8:4]`` and word ``upd_addr[3:0]``.

================ ============ ========================================================
macro             instances    contents
================ ============ ========================================================
``sau_data_ram``  8            ``u_data_ram0`` to ``7``. Macro m holds words 2m (bits 31:0)
                                and 2m+1 (bits 63:32) of every line, at row {way, set}
``sau_tag_ram``   4            ``u_tag_ram0`` to ``3``, one per way, row = set
================ ============ ========================================================

A tag word is {4'b0, op[5:0], dirty[15:0], valid, tag[18:0]}. The op is the line's writeback
op. Every tag write is a full 46-bit write, so a bypassed word replaces the read word whole.
A valid line always has at least one dirty word, because a line is only allocated by an
update, which marks its own word. A word whose dirty bit is clear is read as zero.

Pipeline
--------

Edges count from the capture of a beat at the unit's input, as in the plan. With an empty
bank an update is written at edge 12.

====== ================ ===========================================================================
edge    register         work in the cycle that follows
====== ================ ===========================================================================
4       input buffer     the head's set goes to the tag macros
5       stage 5          tag macros read the set; bypass, compare, victim, stall decision
6       stage 6          tag word written at edge 7; data row {way, set} read at edge 7
7       stage 7          word half, clean-word zero and forward pick from the macro output
8       stage 8          adder inputs; INT32 sum computed; FP32 adder samples at edge 9
9       stage 9          INT32 sum ready; FP32 in its first register
10      stage 10         INT32 sum carried; FP32 in its second register
11      stage 11         sum (FP32 adder output or carried INT32 sum) written at edge 12
12      stage 12         history: the sum that landed at this edge, for forwarding
====== ================ ===========================================================================

Stages 5 to 8 hold together when the operand stage waits. Stages 9 to 12 always advance. A
bubble enters stage 6 when the tag stage stalls and stage 9 when the operand stage waits.

Tag stage
---------

The tag stage decides an update's outcome in the cycle in which it leaves the stage:

- A hit with the same 6-bit op takes its way and rewrites the tag word with its word's dirty
  bit set.
- A hit with another op is a conflict. The update waits until no older update to that way
  and set is in stages 6 to 10, then evicts the line and allocates it again in the same way,
  with its own op and only its own word dirty.
- A miss allocates the victim way below, and evicts it when it is valid.

An update that waits reads its set again at every edge from its own address, and decides again
from the new read. Its tags can then miss only two writes: the one that lands at the coming
edge (the tag word in stage 6) and the one that landed at the last edge, since a read and a
write of one row at the same edge return the old word. Both are kept and bypassed, the newer
first. The walker's clears go through the same last-write register.

The tag stage stalls while any of these holds:

- the operand stage waits (stages 5 to 8 hold);
- a conflict's line is still targeted by an older update in stages 6 to 10;
- a miss finds no usable way;
- the update must evict and the eviction register is reserved (an eviction in stage 6 or 7),
  or in use (``evict_valid`` high), or no eviction credit is left.

The head of the input buffer enters stage 5 when the stage is empty or its update leaves, and
no walk is running.

Victim choice
-------------

A way is usable unless an older update in stages 6 to 10 targets it in the same set. Those are
exactly the older updates whose data write lands at or after the miss's own data read. The
choice follows the interface specification, section "Victim choice":

- the lowest-numbered usable invalid way;
- else the tree. Bit 0 of a set's state points to ways 0 and 1 when 0 and to ways 2 and 3 when
  1. Bit 1 points to way 0 when 0 and way 1 when 1, bit 2 to way 2 when 0 and way 3 when 1.
  At a node whose pointed side has no usable way, the other side is taken.

The state is 96 flip-flops, zero after reset. A hit or an allocation points the bits on its
way's path away from that way, at the edge where the update leaves the tag stage. A flush
leaves the state as it is.

Data read and forwarding
------------------------

A read at edge t sees every write that landed up to edge t-1. The sums that the update in
stage 7 can miss are those of the five older updates in stages 8 to 12, the history register
included. The operand stage compares its 28-bit address with those five from registers, in
parallel with the macro read, and takes the newest match:

============= ================================================================================
match in       operand
============= ================================================================================
stage 8        INT32: stage 9's sum at the adder input in the next cycle. FP32: wait
stage 9        INT32: stage 9's sum. FP32: wait
stage 10       INT32: stage 10's sum. FP32: the adder output at the adder input next cycle
stage 11       the sum being written
stage 12       the history register
none           the macro word, or zero when the word was clean at the tag stage
============= ================================================================================

An FP32 update whose source is still in stage 9 or 10 waits at the operand stage, at most two
cycles, and takes the FP32 adder's output once the source reaches stage 11. While it waits,
the update in stage 7 reads its row again at every edge from its own address, so its data is
never more than one write old when it moves on, and the history register covers that write.
An INT32 update never waits, so back-to-back IADD to one word run at one a cycle.

Eviction register and credits
-----------------------------

An update that evicts reserves the eviction register and one of the bank's two eviction
credits when it leaves the tag stage. Its data read at edge 7 reads the row from all eight
macros. When it leaves stage 7, the eviction register loads the row, with every word outside
the line's dirty mask forced to zero, the mask, {old tag, set} and the old op. ``evict_valid``
is high for exactly the next cycle, so a loaded sector is always sent at once. The register
holds 558 bits behind one clock gate.

The credit count is 2 after reset, drops by one at each reservation and rises one cycle after
each ``evict_credit`` pulse, which enters through a register. A reservation needs a count
above zero.

A conflict's eviction goes out before any later sector of the bank, and its new line starts
from zero, so the old and new partial sums of the line never mix.

Flush walk
----------

The walk starts when ``ctl_flush_req`` is seen high (through its input register), the previous
``ctl_flush_done`` has fallen, and the input buffer and stages 5 to 12 are empty. For each set
from 0 to 31 the walker reads the tags, then sends every valid way with a dirty word as an
eviction, lowest way first, and then clears all four ways with one write. Its evictions enter
stage 6 as entries that write no tag and add nothing, and follow the same reservation rules
as an update's. Each one raises ``evt_flush``.

``ctl_flush_done`` rises once the last set is cleared, no eviction is reserved or in use,
both credits are back and no event strobe is high. It falls in the cycle after the request is
seen low, and a new walk can only start after that. While a walk runs, the input buffer is not
read.

Reset
-----

``rst_n`` is registered once and the copy resets every flip-flop of the bank, except the
flip-flops that drive ``upd_credit``, ``evict_valid``, ``ctl_flush_done`` and the ``evt_*``
strobes, which take ``rst_n`` directly. The data registers behind clock gates have no reset,
and their valid bits do.

After reset the walker writes rows 0 to 31 of the four tag macros with zero, one row a cycle.
Counting from the first edge at which ``rst_n`` is sampled high, row k lands at edge k+1 and
the four initial credits are high in the cycles after edges 33 to 36. The bank needs ``rst_n``
low for two edges. The interface's minimum of eight covers that.

Events
------

================ ============================================================================
strobe           raised in the cycle after
================ ============================================================================
``evt_hit``      an update leaves the tag stage on a hit with the same op
``evt_miss``     an update leaves the tag stage on a miss or a conflict
``evt_capacity`` a miss leaves the tag stage with a valid dirty victim
``evt_conflict`` a conflict leaves the tag stage
``evt_flush``    the walker issues an eviction
================ ============================================================================

At most one update leaves the tag stage per cycle, so each strobe stands for one event.

Clock gates
-----------

Every register group of 32 bits or more with an enable sits behind ``sau_clock_gate``:

=========================== ======= ==============================================
group                        bits    loads when
=========================== ======= ==============================================
input buffer entry (4)       66      the entry is written from the port
stage 5                      66      the buffer head is taken
stage 6                      159     an update leaves the tag stage or the walker evicts
stage 7                      112     stage 6 is valid and the stages do not hold
stage 8                      95      stage 7 holds an update and the stages do not hold
stages 9, 10, 11             63      the stage before holds an update
stage 12 (history)           60      stage 11 holds an update
eviction register            558     an eviction leaves stage 7
=========================== ======= ==============================================

Valid bits, the walker, the pseudo-LRU state, the credit counters and the last tag write are
plain flip-flops.

Assertions
----------

The RTL carries immediate assertions, checked while the registered reset is high and ``scan_en`` is 0:

- the input buffer is never written into a full entry, never read empty, and never receives
  an op other than 0 or 1;
- at most one way hits;
- a conflict always finds a dirty line;
- the eviction credit count never exceeds 2, is never taken at zero, and never returns a
  credit that was not taken;
- when a line is allocated or evicted, no older update in stages 7 to 11 still targets its row,
  so no sum lands in a row whose tag has changed under it, and no eviction misses a sum;
- a forward match always has the same arithmetic op and a word that was dirty at the tag stage;
- no update arrives or waits at the tag stage while a walk runs, and a walker clear never
  meets an update's tag write.

Unit bench
----------

``tests/bank/run.sh`` builds ``tests/bank/sau_bank_tb.sv`` with Verilator and runs nine tests.
The bench keeps the ingress's credit count and the egress's two entries per bank with random
credit delays, applies every sector to a memory model, and compares it after the final flush
with every update applied in order. FP32 operands are integers of at most 20 bits, so every
partial sum is exact, except in ``test=fp``, which compares the bits of each written-back word.

=========== =====================================================================================
test         content
=========== =====================================================================================
random       3,000 updates over 18 lines in 3 sets, mixed ops and regions, random gaps and flushes
stream       200 IADD to one word and to two words, FP32 chains, FP32 words interleaved
directed     four ways hit then a miss in one set, an update waiting at the tag stage behind
             an FP32 update to its line, region conflicts, dirty misses with slow credits,
             pseudo-LRU order, misses right ahead of a flush, two flushes in a row
reset        reset in mid-traffic, credit timing after the tag walk, then random traffic
gating       FP32 waits with an older IADD to the word that the update behind them re-reads,
             tag-stage waits behind an FP32 wait and on conflicts, a miss that waits for an
             evict credit after an allocation filled the last invalid way, and a flush over
             every set followed by updates to the flushed lines
fp           two FADD to one word of a line of its own: the corner cases of
             ``tests/cases/fp32_corner_cases.hex``, ties and sticky bits after a carry, with no
             shift and with a one-place shift, and 1 - (1 + 2^-k) for k = 1 to 23 in both signs
walk         a flush requested 0 to 11 cycles behind a hit to a dirty IADD or FADD word of set 0
workload     all 128 lines allocated, then 5,000 IADD and FADD hits at one a cycle over every set,
             way and word. It fails unless every update hits and the 4,600 updates of the steady
             window retire in as many cycles (``FIGURE workload_updates_per_cycle``). Its activity
             gives the bank's power
shift        four rounds of random traffic, scan shift for 200 to 500 cycles with random link and
             scan inputs and every assertion on, an 8-cycle reset and checked random traffic. Even
             rounds enter shift with a conflict held at the tag stage for an eviction credit and a
             hit to another set's line at the buffer head, odd rounds with updates in flight
=========== =====================================================================================

The bench is the bank's sign-off bench (*Verification plan*, *Unit benches*). The top-level
testbench is written separately from the specification.
