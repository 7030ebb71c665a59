Murphi models of the update protocol and the bank pipeline
==========================================================

We check two small Murphi models with rumur before the bank and top RTL settle. The first,
``model/sau_link.m``, holds the messages between the ingress, the banks, the top's egress and
the atomic unit. The second, ``model/sau_pipe.m``, runs one bank's pipeline cycle by cycle
with its tag, dirty and forwarding state. Both track every update by an id, so a value is the
set of updates added into it, and a lost, doubled, misplaced or reordered update shows as a
wrong set. ``make model`` generates each checker on two threads, compiles it with
``cc -O2 -mcx16``, runs it under a five-minute limit and fails on any error.
``make model-mutants`` breaks one rule at a time in scratch copies under
``build/model/mutants`` and fails if any copy passes.

Link model
----------

Two banks with one line slot each take updates to two sectors with two ops, so a second
sector or a second op to one sector evicts. Three update lanes, two FLUSH or FENCE lanes and
one reset may arrive at any point.

- Ingress: one queue entry per bank, lanes in order, no lane after a FLUSH or FENCE until
  ``ctl_done`` has fallen again, ``ctl_flush_req`` raised once the queues are empty.
- Update link: a FIFO per bank that carries the updates and, behind them, the request edges.
  The bank returns a credit when an update leaves it. One credit per bank.
- Bank: clears its tags after reset, then returns its credits. It applies an update to its
  line, evicting the line into its egress entries with one of its two eviction credits. It
  walks on a request once its buffer and pipeline are empty, and raises done when the line is
  clean and both credits are back.
- Top: two egress entries per bank as a FIFO, a round-robin over the banks, one writeback
  credit, and ``ctl_done`` raised when every done is high, the egress is empty and, for a
  FENCE, the credit is back.
- Atomic unit: applies a sector when it takes it and returns the credit later. At reset it
  drops what it holds, returns no credit for it, and takes reset before the unit's own logic,
  since the unit's reset passes the synchronizer.

A message that the receiver does not expect in its state is an error: an update at a bank
that is clearing its tags or walking, a request edge at a bank that is walking, a done edge
at the ingress in the wrong phase, a credit above its reset value, an egress overrun.

The properties are:

- every update is held in exactly one place (queue, link, bank, egress or memory), or none
  once a reset has dropped it;
- each update, eviction and writeback credit is held by exactly one side;
- the atomic unit applies a bank's sectors in eviction order, and the updates of one sector in
  arrival order, each once, with the sector's own op;
- a FLUSH response follows the arrival at the atomic unit of every update ahead of it, and a
  FENCE response also follows the return of every credit;
- from every state the unit can drain back to idle (a rumur liveness property), which is the
  deadlock check.

Pipeline model
--------------

One bank with one set, two ways, three lines and two words a line, so misses, capacity
evictions, conflicts and same-word chains all meet. Four updates (FADD or IADD, any line and
word) enter the tag stage in any cycle the stage accepts them, then a FLUSH may be requested
in any later cycle. The register names follow the edge that loads them: stage 5 reads the tags
and decides, stage 6 writes the tag word at edge 7, stage 7 reads the row, stage 8 holds the
operand, stages 9 to 11 add, the sum is written at edge 12 and stays in the history register.

The model has the tag macro, its read register, the data macro, its read register, the
pseudo-LRU bit, the eviction register with its two credits, and these rules:

- The tag stage sees the tag writes of stages 6 and 7 over its read, the newer one last.
  While it holds, for its own wait or for an operand wait, it reads the set again at every
  edge.
- A way is usable for a victim unless an older update in stages 6 to 10 targets it. A
  conflict waits until no older update in stages 6 to 10 targets its way.
- An update that evicts reserves the eviction register and a credit when it leaves the tag
  stage, and waits there while the register is reserved or loaded or no credit is left.
- The operand takes the newest older update to the same word in stages 9 to 12 whose sum is
  final, else the row word when the word was dirty at the tag stage, else zero. At the adder
  input the newest final sum in stages 9 to 11 replaces it.
- An FP32 update waits at stage 8 while an older FP32 update to its word is in stage 9 or 10.
  Stages 5 to 8 hold, stage 7 reads its row again at every edge, and an empty stage 5 may load.
- The flush walk starts when stages 5 to 11 are empty, evicts every dirty way, invalidates it,
  and is done when the eviction register is free and both credits are back.

The checks are:

- each add takes only older updates to its own word and op, each once;
- each sector sent holds every older update to its line that is not yet in memory, and no
  word is dirty without a sum;
- the flush leaves every update in memory;
- no line is held in two ways, and each eviction credit is held by exactly one side;
- no state stutters. This is the deadlock check here, because every wait depends only on
  stages ahead of it, which drain.

Runs
----

Both runs are ``make model`` on this machine with rumur 2025.02.02, two threads each.

============ ============ ============ ======== =============================================
model         states       rules fired  time     result
============ ============ ============ ======== =============================================
sau_link      7,719,656    21,997,341   179 s    no error, liveness proved (107 s to explore)
sau_pipe      4,207,273    10,067,269   45 s     no error, no stuttering state
============ ============ ============ ======== =============================================

An earlier revision of the pipeline model held a conflict until every older update to its
line had left stage 11, which is the plan's wording. It also passed, with 4,165,969 states in
44 s. The adopted rule (stages 6 to 10, the victim rule) waits less and is the one checked now.

The first version of the link model, with a queue of two, two update credits and wire delays
on every credit, passed 52 million states without finishing in 30 minutes and was cut down to
the sizes above.

What the models leave out
-------------------------

- The pipeline model has one set of two ways, so the four-way tree's "other side" step is not
  exercised, and a FLUSH comes only after the last update. It has no reset, no input buffer
  (an update may enter stage 5 in any cycle it is free) and no credit link to the ingress. The
  walk reads a set in one cycle and does not pass through stage 6. Values are id sets, so FP32
  rounding is not modelled, only the order of the adds. COUNT is IADD, as the interface
  specification has it, and the region code is folded into the op.
- The link model has one line slot per bank and one credit where the design has four, with
  one queue entry where the design has eight. A sector reaches the egress when it is evicted,
  and a bank's done is seen by the top at once, so a delay on those two paths is not covered.
  The egress output register is merged with the send. Counters, COUNTER_READ responses and the
  response link's back-pressure are not modelled. Reset is three steps (the atomic unit, the
  unit, release) without the one-cycle lead of the port flip-flops.

What the models found
---------------------

On the plan as stated, without the rules adopted since:

- **Tag stage without a second read** (pipeline model). IADD to word 1 of line L, then FADD
  to word 0 of L in the next cycle. The FADD is a conflict with the pending allocation, which
  it sees only through the bypass. Two edges later the IADD has left stages 6 and 7, the FADD
  still holds its first read (L absent), misses, and allocates L again in way 1. L is then
  held twice. With L already cached with FADD and word 0 dirty, FADD to word 1 then IADD to L
  is review case R2.1 exactly: the IADD evicts L with mask {0} and the sum of word 1 is lost.
- **FLUSH during the tag clear after reset** (link model). A FLUSH in the first lane after
  reset finds the queues empty, so ``ctl_flush_req`` reaches the banks while they are still
  clearing their tags. The plan's start condition (buffer and pipeline empty) holds, so the
  walk would read uncleared tag rows and could send their contents as sectors.

Decisions that the models forced, for the specification:

- A bank that sees ``ctl_flush_req`` during its reset tag clear starts its walk after the
  clear. The walk then finds every line invalid and the bank only raises done.
- A bank can take updates once it has returned its first credit after the tag clear, since the
  clear ends before any credit leaves.
- The tag stage reads its set again at every edge that it holds, for its own wait and for an
  operand wait, and bypasses the tag words of stages 6 and 7, the newer first.
- A conflict waits for its own way under the victim rule (no older update in stages 6 to 10),
  not for its line to leave the pipeline.
- The operand and the adder input take the newest older update to the same word whose sum is
  final. An FP32 update waits only while its source is in stage 9 or 10, and takes the sum
  from stage 11 at the adder input.
- An empty tag stage may load while the operand stage waits. The model covers both this and a
  design that holds stage 5 empty.
- The atomic unit must stop returning credits no later than the unit's logic enters reset,
  which ``rst_n`` low guarantees, since the unit's reset passes the synchronizer first.

Broken copies
-------------

Each row is a run of a modified copy under ``build/model/mutants`` (``make model-mutants``).
The traces are summarized as the updates that reach bank 0 in consecutive cycles from an
empty bank, with ``A`` the word address (set 0 of bank 0, so line k is at ``k * 0x800``).
Every copy failed.

========================== ======================================= ===========================
copy                        counterexample                          first check that failed
========================== ======================================= ===========================
tag stage without           IADD 0x1001, FADD 0x1000 (line 2 of     a line is held in one way
second read                 the model), then FADD 0x0000             only
tag stage without second    L cached as FADD with word 0 dirty,     sector written back without
read, line cached (R2.1)    then FADD 0x0001, IADD 0x0001           an older update to its line
victim rule without stage   FADD 0x0000, IADD 0x0000, idle, FADD    sector written back without
7 (DR2)                     0x0000: the conflict evicts while the   an older update to its line
                            FADD is in the data-read stage
eviction register checked   IADD 0x0000, FADD 0x0800, FADD 0x0000,  eviction credits held by
only for a load (DR3)       IADD 0x0800: two conflicts leave the    exactly one side
                            tag stage one cycle apart
stage 7 without second      FADD 0x0000, idle, FADD 0x0800, FADD    sector written back without
read (DR4)                  0x0800, FADD 0x0000, then FLUSH         an older update to its line
walk starts on an empty     FADD 0x0000, IADD 0x1001, FADD 0x0000,  sector written back without
input buffer (DR5)          FADD 0x0000, FLUSH in the next cycle    an older update to its line
no FP32 wait                FADD 0x0000, IADD 0x1001, FADD 0x0000,  sector written back without
                            IADD 0x0000                             an older update to its line
no conflict wait            FADD 0x0001, IADD 0x0000, FADD 0x0000,  sector written back without
                            FADD 0x0000                             an older update to its line
no history register         IADD 0x0000, FADD 0x0000 (waits 6       update added with another
                            cycles), FADD 0x0001, 3 idle cycles,    op
                            FADD 0x0000
egress taken newest first   FADD, IADD, FADD to one sector of bank  sectors of one bank applied
(R2.2)                      0, both evictions in the egress before  out of eviction order
                            the credit is used
atomic unit keeps its       FADD, IADD to one sector, the first     writeback credits held by
sectors over reset (DR6)    sector sent, reset before its credit    exactly one side
                            returns
done taken as a level       FADD to bank 0, IADD to bank 1, FENCE;  response sent before an
(two-phase handshake)       after its response FADD to bank 0 and   update ahead of the packet
                            FLUSH, which completes on the old       reached memory
                            ``ctl_done``
FENCE without the credit    FADD to bank 0, FENCE, credit not yet   FENCE response sent with a
                            returned                                writeback credit outstanding
walk during the tag clear   FLUSH as the first lane after reset     flush walk on tags that the
                                                                    reset has not cleared
========================== ======================================= ===========================

Each row is a directed test for the testbench at full size. The ones that need a wait in the
ingress stream (DR4, no history register) should sweep the gap over 0 to 10 idle cycles,
and the egress and FENCE cases need ``wb_credit`` withheld until both sectors are in the egress.
