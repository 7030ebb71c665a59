Ingress partition
=================

The ingress partition ``sau_ingress`` takes 256-bit beats of four lanes from the router, splits
them into updates and configuration packets, and steers the updates through a 4x4 crossbar into
one steering queue per bank. Each queue sends to its bank over a credit link. The partition also
keeps the region table, the eight event counters, the response link and the FLUSH and FENCE
sequence. Its ports and the rules seen at them are those of the interface specification
(*Interface of the scatter-add update cache*). This note gives the design behind them and the
rules that the interface specification leaves to the ingress.

Stages
------

Edges count from the clock edge at which a beat is captured at the input.

===== =========================== ==============================================================
edge   stage                       registers loaded
===== =========================== ==============================================================
0      input skid                  one of two beat entries (256 bits and ``in_valid``)
1      lane unpack                 unpack register: four decoded lanes, lane mask, ranks; region
                                   table
2      lane select, crossbar       steering queue slots, queue pointers and room flags, counter
                                   increments, response register, FLUSH and FENCE state
3      queue head                  ``upd<i>_*`` port register, credit counter
===== =========================== ==============================================================

With empty queues and a credit in hand, an update captured at edge 0 leaves its port register
for the bank's input buffer at edge 4.

We keep the long paths of edge 2 short by doing the work that does not depend on the take
decision one edge earlier. Edge 1 stores each lane's bank as a one-hot and its rank (its place
among the pending updates to its bank, also one-hot). Queue pointers are one-hot, so a slot
choice is a rotation of the tail pointer by the rank, which is wiring. The slot data is then
selected from registered fields only, and the take decision drives just the slot's clock-gate
enable.

Input skid
----------

The two entries are loaded with ``in_data`` and ``in_valid`` straight from the pins. An entry is
loaded in every cycle with ``in_ready`` high, whatever ``in_valid`` is, so that no port input
passes through logic before its flip-flop and the clock-gate enables are internal. A loaded entry
holds a beat only if its captured ``in_valid`` is 1. The head is the older of the valid entries.

``in_ready`` is a register. For the next cycle it is 1 unless both entries will be occupied,
where an entry loaded in this cycle counts as occupied because its ``in_valid`` is not yet
known. A beat flows at one beat a cycle while the unpack register takes a beat in every cycle.
When the head stalls and the source is idle for a cycle, ``in_ready`` is low for one cycle that
the buffer could have used.

Lane unpack
-----------

The unpack register holds one beat, decoded, with a mask of the lanes still to be taken. A new
beat is loaded from the skid head in the cycle in which the last pending lane of the current beat
is taken, or when the mask is empty.

- An update lane is decoded into its 66-bit queue entry {op[5:0], addr[27:0], operand[31:0]}.
  COUNT becomes IADD with operand 1.
- The region code of region A[29:28] is read from the table. A REGION_WRITE earlier in the same
  beat is forwarded to the later lanes, and the table is written as the beat is loaded, with the
  last REGION_WRITE of the beat for each region. Lanes of older beats already carry their codes,
  so the early write changes nothing in lane order.
- NOP (codes 0 and 6 to 15) and REGION_WRITE lanes need no further work and are not set in the
  mask.
- Update, FLUSH, FENCE, COUNTER_READ and COUNTER_CLEAR lanes are set in the mask.

Taking the lanes of a beat
--------------------------

In each cycle the pending lanes are taken in lane order, and the take stops at the first lane
that cannot go. The lanes behind it stay in the unpack register for a later cycle.

- An update goes when its queue has room for it, counting the updates of the same cycle ahead of
  it to that queue, and every pending lane before it goes too.
- A control lane (FLUSH, FENCE, COUNTER_READ, COUNTER_CLEAR) goes only as the first pending lane,
  so every lane before it has left in an earlier cycle. It also ends the take of its cycle.
- COUNTER_READ goes when the response register is free and the accepted count of the previous
  cycle has reached its counter. Otherwise it waits in its lane.
- COUNTER_CLEAR goes at once.
- FLUSH and FENCE go when their sequence is complete, below.

A blocking lane in the middle of a beat therefore holds the rest of that beat, and the next beat
waits in the skid. The input stalls only once both skid entries are full.

Steering queues
---------------

Each bank has one queue of ``QUEUE_DEPTH`` slots (12, accepted range 6 to 12). A queue takes up
to four entries in one cycle.

- Lane j goes to slot tail + rank(j) of the queue of its bank. Ranks are distinct among the
  pending updates to one bank, so two lanes never meet on one slot.
- Room is kept as four registered flags per queue, ``free[n]`` meaning room for n + 1 more
  entries, computed from the count after the cycle's writes and pop. A pop frees its slot for the
  next cycle, not for the same one.
- The head is read through a one-hot multiplexer into the port register.

A bank-balanced stream (one lane per bank in every beat) runs at four updates a cycle. A skewed
stream runs at the rate at which its bank returns credits, one update a cycle at most, and the
queue depth sets how long the input can run ahead of it.

Credits and port registers
--------------------------

Each link has a credit counter of 0 to 4, zero after reset. An ``upd<i>_credit`` pulse is
captured in an input register and adds one. A queue pops into its port register when it is not
empty and a credit is in hand, including a credit captured in that cycle, which keeps the loop
from a send to the next use of its credit at four cycles. ``upd<i>_valid`` is high for the one
cycle after each pop. ``upd<i>_addr``, ``upd<i>_operand`` and ``upd<i>_op`` hold their last value
while ``upd<i>_valid`` is low.

FLUSH and FENCE
---------------

The sequence starts at the edge after a FLUSH or FENCE becomes the first pending lane, so every
update before it is already in a queue.

1. Drain. We wait for a cycle in which all four queues are empty and no ``upd<i>_valid`` is high.
2. Request. ``ctl_flush_req`` rises at the next edge, and ``ctl_fence`` is set for a FENCE at the
   same edge. Both hold until step 3.
3. Respond. Once the registered ``ctl_done`` is 1 and the response register is free, the response
   (kind 2 for FLUSH, 3 for FENCE, with the packet's tag) is loaded and ``ctl_flush_req`` falls at
   the same edge.
4. Release. Once the registered ``ctl_done`` is 0, the packet's lane is taken. The next lane can go
   in the following cycle.

Counters
--------

The eight counters are those of the interface specification. Every counter is incremented by up
to four in one cycle.

======= ================== ================================================================
index    counter            increment
======= ================== ================================================================
0        accepted           update lanes written into the queues, a cycle after they are
                            taken
1 to 5   bank events        number of set bits of ``evt_<name>``, a cycle after it is captured
6        sectors sent       ``evt_sector``, a cycle after it is captured
7        stall cycles       ``in_valid`` high with ``in_ready`` low, a cycle after capture
======= ================== ================================================================

- A bank event strobe at the ingress pin in cycle c is in its counter from the edge that ends
  cycle c + 1.
- Since a control lane goes only as the first pending lane, and a COUNTER_READ waits for the
  accepted increment of the previous cycle, a COUNTER_READ returns ``accepted`` with every update
  lane ahead of it counted and none behind it.
- A COUNTER_CLEAR zeroes its counters at the edge at which it is taken. For ``accepted`` this is
  exact in lane order: updates before the packet are cleared, updates behind it are counted.
  For the other counters an increment due at that edge is lost.
- A stall cycle is counted when ``rst_n`` is high in that cycle.
- The FLUSH or FENCE response is loaded no earlier than one edge after ``ctl_done`` is captured,
  so it follows every event strobed at the ingress pins in or before the cycle of the
  ``ctl_done`` rise. The banks and the top must strobe their events no later than that.

Response link
-------------

One response register drives ``rsp_valid`` and ``rsp_data``. ``rsp_valid`` holds until a cycle
with ``rsp_ready`` high. So that it can, ``rsp_ready`` reaches the ``rsp_valid`` flop through one
gate instead of a bare register: a registered ready would tell the ingress of a transfer only a
cycle later, and the same response would be offered twice. It goes nowhere else. A response is
loaded only into an empty register, so the link carries one response every two cycles at most.
``rsp_data`` holds the last response while ``rsp_valid`` is low.

Responses leave in the order of their packets, because a packet that responds goes only as the
first pending lane and only with the response register free.

Reset
-----

``rst_n`` is registered once in the partition, and that copy resets the partition's logic. The
flip-flops below take their reset from the ``rst_n`` port directly, so each is 0 from the first
edge at which ``rst_n`` is low, one edge before the logic behind it.

- ``in_ready``. It rises at the first edge at which ``rst_n`` is high, when the skid logic leaves
  reset at the same edge, so a beat is accepted only into logic out of reset.
- ``rsp_valid``, ``upd<i>_valid`` and ``ctl_flush_req``.
- The ``upd<i>_credit`` input registers and the credit counters. A credit pulse during reset is
  dropped, and the counters start at zero.

Input registers that only capture (``in_valid`` for the stall counter, ``evt_*``, ``ctl_done``) have no reset, and nothing uses them before they have captured a value in reset.
Queue slots, skid entries and data registers have no reset either. The region table and the
counters are cleared by the registered reset through their clock gates.

Clock gates
-----------

Every register group of 32 bits or more that has an enable is clocked through ``sau_clock_gate``,
as is the region table.

======================== ======= ===================== ======================================
group                     bits    count                 enable
======================== ======= ===================== ======================================
skid entry                257     2                     entry load
unpack register           348     1                     beat load
region table              16      1                     REGION_WRITE in a loaded beat, or reset
queue slot                66      4 x ``QUEUE_DEPTH``   slot write
port register             66      4                     pop
counter                   32      8                     increment, clear or reset
response register         64      1                     response load
======================== ======= ===================== ======================================

Checks in the RTL
-----------------

The RTL carries immediate assertions, active out of reset while ``scan_en`` is 0.

- A skid entry is never loaded while it holds a beat, and the head is never popped while empty.
- A lane is taken only while pending.
- A queue never takes more entries than it has room for, is never popped empty, its pointers stay
  one-hot, and no slot is chosen by two lanes.
- A credit counter never exceeds 4, never receives a credit when at 4, and is never used at zero.
- The response register is loaded only when empty.
- ``ctl_done`` is never high while the FLUSH and FENCE sequence is idle or draining.

Unit bench
----------

``tests/ingress/run.sh`` builds the unit bench with Verilator and runs nine short tests. The
bench models the banks (a four-entry buffer that drains at random and returns one credit for
each entry), the top's FLUSH and FENCE completion and a response sink with random ready. It
checks every update against a reference model that takes the lanes in order when a beat is
accepted, every response, the point at which each flush is requested, and that no port offers
or accepts a transfer in reset.

================ =================================================================================
test              content
================ =================================================================================
random            random mix of updates, REGION_WRITE, NOP, COUNTER_READ, COUNTER_CLEAR, FLUSH
                  and FENCE in every lane, random input gaps and response ready, three seeds
balanced          one update per bank in every beat, all links free; measures updates per cycle
skewed            every update to bank 0; measures updates per cycle
reset             random traffic with six resets in mid-traffic, of 8 to 13 cycles
counters          random bank events and traffic, then every counter read; each index cleared
                  alone, between two updates, with all eight read after it; all cleared; and an
                  8-cycle reset of idle counters, with all eight read before and after it
stall             updates only, about three lanes in four to one bank, drawn again every 64
                  cycles and returning no credit for 30 to 50 of them, so that its queue fills
                  and later beats find it full in every lane position
================ =================================================================================
