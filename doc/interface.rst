Interface of the scatter-add update cache
==========================================

This document gives what is seen at the ports of ``sau_top`` and of its two hardened
partitions, ``sau_ingress`` and ``sau_bank``, and the outcome wherever two requests can
meet on one address or resource. The testbench and the reference model are written from it.
All ports are synchronous to the rising edge of ``clk`` except ``rst_n``, ``scan_en`` and
``test_mode``.

Function in brief
-----------------

Graph kernels send updates (FP32 add, INT32 add, count) to 32-bit words. The unit combines
updates to the same word in one of four banks and writes the partial sums back by 64-byte
sector, with a word mask, to the memory-side atomic unit. The atomic unit adds each sector's
words to memory with the sector's op. A miss allocates a line without reading memory: a word
that no update has touched since the line was allocated holds zero.

Addresses are 30-bit word addresses (A).

================ ======== ==================================================
field            bits     use
================ ======== ==================================================
word             A[3:0]   word in the 16-word sector (line)
bank             A[5:4]   bank that holds the line
set              A[10:6]  one of 32 sets in the bank
tag              A[29:11] 19 bits, kept in the tag macro
region           A[29:28] selects one of four region codes
================ ======== ==================================================

Each bank has 32 sets of four ways, so 128 lines and 2,048 words.

Top-level ports
---------------

=============== ===== ====== ============================================================
port             dir   width description
=============== ===== ====== ============================================================
``clk``          in    1     core clock, 850 MHz in function, 100 MHz in scan shift
``rst_n``        in    1     reset, active low, asynchronous to ``clk``
``scan_en``      in    1     scan shift enable; also opens every clock gate
``test_mode``    in    1     bypasses the reset synchronizer; 0 in function
``scan_in``      in    16    scan chain inputs
``scan_out``     out   16    scan chain outputs
``in_valid``     in    1     a beat of four lanes is offered
``in_data``      in    256   the beat; lane i is ``in_data[64*i+63:64*i]``
``in_ready``     out   1     the beat is taken in a cycle with ``in_valid`` and ``in_ready`` high
``rsp_valid``    out   1     a response is offered
``rsp_data``     out   64    the response
``rsp_ready``    in    1     the response is taken in a cycle with both high
``wb_valid``     out   1     one sector is sent in this cycle
``wb_data``      out   512   word i of the sector is ``wb_data[32*i+31:32*i]``
``wb_mask``      out   16    bit i set: word i carries a partial sum
``wb_addr``      out   26    sector address, A[29:4]
``wb_op``        out   6     {region code[3:0], op[1:0]} of the sector
``wb_credit``    in    1     one writeback credit returned in this cycle
=============== ===== ====== ============================================================

``sau_top`` has one parameter, ``WB_CREDITS`` (default 4): the number of sectors that the
atomic unit can take before it returns a credit, and the credit count after reset.

Update lanes
------------

Each lane of a beat is 64 bits, and lanes are taken in order, lane 0 first.

=========== ======== ===================================================
bits         name    use
=========== ======== ===================================================
[63:62]      op      0 FADD, 1 IADD, 2 COUNT, 3 CONFIG
[61:32]      addr    word address A[29:0] (update lanes)
[31:0]       operand operand (update lanes)
=========== ======== ===================================================

=========== =============================================================================
op           action on the addressed word
=========== =============================================================================
FADD (0)     IEEE 754 binary32 add as defined under FP32 arithmetic
IADD (1)     two's complement add, modulo 2^32
COUNT (2)    adds 1; the operand is ignored. The ingress turns it into IADD with operand 1,
             so a COUNT behaves as an IADD in every later rule and goes back as op 1.
CONFIG (3)   a configuration packet, below
=========== =============================================================================

Updates to one bank keep their arrival order: beat order, then lane order. Updates to one
word are combined in that order, starting from +0, so the partial sum of a word is
``(((+0 + u1) + u2) + ...)`` over the updates that reached it since its line was allocated.

Configuration packets
---------------------

A lane with op 3 is a configuration packet.

=========== ======= ===================================================
bits         name    use
=========== ======= ===================================================
[61:58]      code    the packet kind, below
[57:50]      tag     returned in the response
[49:32]      arg     argument
[31:0]       data    data
=========== ======= ===================================================

====== ================ =========================================================================
code    name             action
====== ================ =========================================================================
0       NOP              nothing; an empty lane. Codes 6 to 15 act as NOP too.
1       REGION_WRITE     region code ``arg[1:0]`` takes ``data[3:0]``. No response.
2       FLUSH            writes back every dirty line and invalidates every line, then responds
3       FENCE            as FLUSH, and also waits until every writeback credit has returned
4       COUNTER_READ     responds with counter ``arg[2:0]``
5       COUNTER_CLEAR    clears counter ``arg[2:0]``, or all eight when ``arg[3]`` is 1. No response.
====== ================ =========================================================================

Bits that a packet's code does not use are ignored.

Responses are 64 bits.

=========== ============================================================
bits         use
=========== ============================================================
[63:60]      kind: 1 counter value, 2 FLUSH done, 3 FENCE done
[59:52]      the packet's tag
[51:35]      zero
[34:32]      counter index (kind 1), else zero
[31:0]       counter value (kind 1), else zero
=========== ============================================================

Responses leave in the order of their packets. A packet that needs a response waits in its
lane while an earlier response has not been taken, and the lanes behind it wait too.

Once ``rsp_valid`` is high, it and ``rsp_data`` hold until a cycle with ``rsp_ready`` high,
in which the response is taken. ``rsp_valid`` never depends on ``rsp_ready`` in the same cycle,
and the receiver may wait for ``rsp_valid`` before it raises ``rsp_ready``. The receiver must
not wait for ``in_ready`` before it raises ``rsp_ready``. ``rsp_valid`` is low for at least one
cycle after each response is taken. ``rsp_data`` keeps its last value while ``rsp_valid`` is
low, and is undefined after reset until the first response.

Lanes of one beat
-----------------

Update lanes and REGION_WRITE of one beat can be taken in one cycle. FLUSH, FENCE,
COUNTER_READ and COUNTER_CLEAR are taken only when no lane before them in the beat is still
waiting, and the lanes after them are taken no earlier than the next cycle.

Once ``in_valid`` is high, ``in_valid`` and ``in_data`` hold until the beat is taken or
``rst_n`` falls. ``in_ready`` is a register output: it may be low for a cycle after a cycle
without ``in_valid`` while the unit is stalled, and it is first high at the first edge at which
the unit is out of reset.

Counters
--------

The ingress keeps eight 32-bit counters. They wrap, and reset to zero.

======= ===================== ===========================================================
index    name                  counts
======= ===================== ===========================================================
0        accepted              update lanes (FADD, IADD, COUNT) taken from ``in_data``
1        hits                  updates that found their line with the same op
2        misses                updates that allocated a line, conflicts included
3        capacity evictions    dirty victims written back by a miss
4        conflict evictions    lines written back because an update's op differed
5        flush evictions       dirty lines written back by FLUSH or FENCE
6        sectors sent          cycles with ``wb_valid`` high
7        stall cycles          cycles with ``in_valid`` high and ``in_ready`` low
======= ===================== ===========================================================

A COUNTER_READ returns ``accepted`` with every update lane ahead of it counted, and none
behind it. A COUNTER_CLEAR of ``accepted`` is exact in lane order too: lanes before the packet
are cleared and lanes after it are counted. The other counters are updated a few cycles after
their events, so a read sees in-flight events or not. After a FLUSH or FENCE response, every
counter includes every event of the updates ahead of the packet. A COUNTER_CLEAR of counters 1
to 7 makes the counter zero at the end of its cycle, and an event that is counted in that same
cycle is lost. Stall cycles are counted from the cycle before ``in_ready`` first rises after
reset.

Region codes and the writeback op
---------------------------------

The ingress holds four 4-bit region codes, zero after reset. When it unpacks an update lane
it reads the code of region A[29:28] and sends it with the update. A REGION_WRITE therefore
affects only the updates that come after it, in lane order, including later lanes of its own
beat. The writeback op of a line is {region code, op} of the update that allocated it.

An update that finds its line with a different writeback op is a conflict: the line is
written back and allocated again with the new op, and the update is applied to the new line.

FP32 arithmetic
---------------

FADD follows IEEE 754 binary32 addition with round to nearest, ties to even, with these
choices:

- A subnormal operand (exponent field 0, fraction not 0) is taken as zero of the same sign.
- A result whose magnitude is below 2^-126 is returned as zero with the sign of the exact
  result. Since subnormal operands are zero, such a result is exact.
- An exact zero sum of operands of opposite sign is +0. (+0) + (-0) is +0, (-0) + (-0) is -0.
- Any NaN operand, or the sum of opposite infinities, gives the quiet NaN 0x7FC00000.
- A sum that rounds beyond the largest finite value gives an infinity of its sign.

A partial sum starts from +0, so a word that took one update of -0 or of a subnormal holds +0.

Writeback link
--------------

A sector is sent as one cycle of ``wb_valid`` with ``wb_data``, ``wb_mask``, ``wb_addr`` and
``wb_op``. Words whose mask bit is 0 are sent as zero. The unit holds a credit count that is
``WB_CREDITS`` after reset, takes one for each sector and gets one back for each cycle of
``wb_credit``. It sends only while the count is above zero, so the count never exceeds
``WB_CREDITS``. Sectors of one bank leave in the order in which that bank wrote them back.
Sectors of different banks leave in a round-robin order over the banks: the arbiter serves the
first bank with a sector waiting after the bank that sent last, in the order 0, 1, 2, 3, and
bank 0 first after reset. While ``wb_valid`` is 0, ``wb_data``, ``wb_mask``, ``wb_addr`` and
``wb_op`` hold the last sector, and they are undefined after reset until the first sector.

The atomic unit must apply a sector's words with its op: FP32 add for op 0, integer add for
op 1. It must return one credit for each sector taken, at any later cycle, without waiting for
another sector.

Reset
-----

``rst_n`` is asynchronous. Its assertion clears the two-flop synchronizer in ``sau_top`` at
once, without a clock edge. Its release passes the synchronizer (bypassed when
``test_mode`` is 1) and is registered once more in each partition. It must stay low for at
least 8 rising edges of ``clk``, with ``clk`` running. A shorter pulse is not allowed.

- ``in_ready``, ``rsp_valid`` and ``wb_valid`` are undefined between the first and the second
  rising edge of ``clk`` after ``rst_n`` falls, and 0 from the second until the unit leaves
  reset.
- ``in_ready`` can rise a few cycles after ``rst_n`` rises. Updates taken then wait in the
  steering queues until each bank has cleared its tags (32 cycles) and returned its four
  credits, about 40 cycles after ``rst_n`` rises.
- ``wb_credit`` is counted from the fourth rising edge after ``rst_n`` rises (the second in
  ``test_mode``). A credit returned while the count is ``WB_CREDITS`` is an error of the atomic
  unit.
- The writeback link is reset as a pair: the atomic unit takes the same reset, returns no
  credit for a sector taken before the reset, and keeps ``wb_credit`` low while ``rst_n`` is
  low. The unit ignores ``wb_credit`` while it is in reset.
- A reset discards every update, sector and response held in the unit, so a packet taken
  before it and still unanswered gets no response.
- Counters, region codes and every tag are cleared by a reset. Data macros keep their
  contents, which are unreadable since every line is invalid.

Scan
----

``scan_en`` and ``test_mode`` are 0 in function. With ``scan_en`` at 1 every flip-flop of the
unit, synchronizer stages aside, shifts along one of 16 chains from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 7 lie in the banks (two each, bank b holds 2b and 2b+1),
8 to 11 in the ingress and 12 to 15 in the top. The chains are stitched in the layout. In
function ``scan_out`` follows the last flop of each chain and carries no meaning; in the RTL,
which has no chains, it is 0. Shift leaves every register in an arbitrary state, so a reset
must follow it: ``rst_n`` falls no later than ``scan_en`` does, and the outputs carry no meaning
from the start of shift until the unit leaves that reset.

Partition ports
---------------

Every partition output is driven by a register and every input, ``clk`` aside, is captured in
a register. The flops that drive a ready, valid or credit output take their reset from the
partition's ``rst_n`` port directly, a cycle ahead of the logic behind them.

``sau_ingress`` (parameter ``QUEUE_DEPTH``, entries per steering queue, default 12):

=================== ===== ====== =================================================
port                 dir   width  description
=================== ===== ====== =================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronized reset from the top
``scan_en``          in    1      scan enable
``scan_in``          in    4      scan chains 8 to 11
``scan_out``         out   4      scan chains 8 to 11
``in_*``, ``rsp_*``  --    --     as at the top
``upd<i>_valid``     out   1      an update for bank i (i = 0 to 3)
``upd<i>_addr``      out   28     {A[29:6], A[3:0]}
``upd<i>_operand``   out   32     operand
``upd<i>_op``        out   6      {region code, op}; op is 0 or 1
``upd<i>_credit``    in    1      bank i freed one input buffer entry
``ctl_flush_req``    out   1      FLUSH or FENCE requested, held until ``ctl_done``
``ctl_fence``        out   1      the request is a FENCE; stable while ``ctl_flush_req`` is 1
``ctl_done``         in    1      the operation is complete
``evt_hit``          in    4      one bit per bank
``evt_miss``         in    4      one bit per bank
``evt_capacity``     in    4      one bit per bank
``evt_conflict``     in    4      one bit per bank
``evt_flush``        in    4      one bit per bank
``evt_sector``       in    1      a sector was sent on ``wb_*``
=================== ===== ====== =================================================

``sau_bank`` (no parameter that the top sets):

=================== ===== ====== =================================================
port                 dir   width  description
=================== ===== ====== =================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronized reset from the top
``scan_en``          in    1      scan enable
``scan_in``          in    2      this bank's two chains
``scan_out``         out   2      this bank's two chains
``upd_valid``        in    1      an update
``upd_addr``         in    28     {A[29:6], A[3:0]}
``upd_operand``      in    32     operand
``upd_op``           in    6      {region code, op}
``upd_credit``       out   1      one input buffer entry freed
``evict_valid``      out   1      a line is written back
``evict_data``       out   512    word i at ``[32*i+31:32*i]``, zero where the mask is 0
``evict_mask``       out   16     dirty words
``evict_line``       out   24     A[29:6] of the line
``evict_op``         out   6      the line's writeback op
``evict_credit``     in    1      the top freed one of this bank's egress entries
``ctl_flush_req``    in    1      walk request
``ctl_flush_done``   out   1      walk complete and every sector taken
``evt_hit``          out   1      strobes, one cycle per event
``evt_miss``         out   1
``evt_capacity``     out   1
``evt_conflict``     out   1
``evt_flush``        out   1
=================== ===== ====== =================================================

Update link (ingress to bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit link. Each bank has a four-entry input buffer, and the ingress holds a credit count
for each bank, zero after reset. After its reset tag walk a bank returns four credits, one
per cycle. The ingress sends an update only with a credit, and the bank returns one credit
for each entry that leaves its buffer. The loop from a send to the returned credit's use is
four cycles, so four credits keep the link at one update a cycle.

Eviction link (bank to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit link. The top keeps two egress entries for each bank, as a FIFO, so each bank holds
two credits after reset. A bank sends a sector only with a credit, and the top returns the
credit when the sector leaves the entry for the output register.

Flush and fence handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

A four-phase handshake between the ingress, the four banks and the top.

1. The ingress takes no lane after the packet. Once its queues are empty and its last update
   has left its port register, it raises ``ctl_flush_req`` (and ``ctl_fence`` for a FENCE).
2. A bank starts its walk once its input buffer and its pipeline are empty and its reset tag
   clear is over, so a FLUSH in the first cycle after reset waits for the clear. It walks the 32
   sets, writes back every valid line that has a dirty word, and invalidates every line. It
   raises ``ctl_flush_done`` when the walk is over and both of its egress credits are back.
3. The top raises ``ctl_done`` once all four ``ctl_flush_done`` are high, its egress entries
   and output register are empty and, for a FENCE, the credit count is ``WB_CREDITS``.
4. The ingress sends the response, then drops ``ctl_flush_req``. Each bank drops
   ``ctl_flush_done``, and the top drops ``ctl_done`` once all four are low. The ingress
   takes the next lane only after ``ctl_done`` has fallen.

Requests that meet
------------------

================================================ ================================================
case                                              outcome
================================================ ================================================
updates to one word, one or many beats            combined in arrival order (lane order in a beat)
back-to-back IADD or COUNT to one word            no stall: one update a cycle
FP32 updates to one word in consecutive cycles    the later waits until the older sum is ready
                                                  (at most two cycles), and is then combined
updates to one line with different ops            the later is a conflict: the line is written
                                                  back with the older updates, then allocated
                                                  again
misses to one set beyond four ways                each miss evicts the pseudo-LRU way among
                                                  those that no update ahead of it in the bank
                                                  still targets; with none free it waits
two misses with dirty victims in a row            the second waits until the first has its
                                                  eviction register and credit
REGION_WRITE and updates in one beat              lanes before it use the old code, lanes after
                                                  it the new one
FLUSH or FENCE and updates in one beat            lanes before it are written back by it; lanes
                                                  after it wait until its response has been
                                                  sent, then are taken
COUNTER_READ and updates in one beat              ``accepted`` counts the lanes before it only
COUNTER_CLEAR and an event in one cycle           the event is lost
two sectors of one bank in the egress             leave in eviction order
sectors of different banks in the egress          round-robin over the banks
the same sector twice in the egress               both are sent, in eviction order; the atomic
                                                  unit applies them in that order
================================================ ================================================

Victim choice
~~~~~~~~~~~~~

Each set has a three-bit tree pseudo-LRU state. Bit 0 points to the pair of ways {0,1} or
{2,3} to replace next, bit 1 to way 0 or 1, bit 2 to way 2 or 3. An access to a way (hit or
allocation) sets the bits on its path to point away from it. A miss takes the lowest-numbered
invalid way that it may use. Otherwise it follows the bits, and at a node whose pointed side
holds no way that it may use it takes the other side. A way may not be used while an update
ahead of the miss in the same bank targets it and that update's data write lands at or after
the miss's data read. With no way usable, the miss waits at the tag stage.
