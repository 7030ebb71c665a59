Top level
=========

``sau_top`` holds the ingress partition, the four bank partitions, the wiring between them,
and a small amount of logic of its own: the writeback egress, the writeback credit counter,
the fence unit and the reset synchronizer. The top logic is about 5,100 flip-flops, almost
all of them in the eight egress entries and the output register.

==================== ======================= ================================================
instance             module                  contents
==================== ======================= ================================================
``u_reset``          ``sau_top_reset``       synchronizer, test bypass, top logic reset
``u_ingress``        ``sau_ingress``         hardened partition
``g_bank[b].u_bank`` ``sau_bank``            hardened partition, b = 0 to 3
``u_egress``         ``sau_egress``          bank FIFOs, arbiter, credits, output register
``u_fence``          ``sau_top_fence``       FLUSH and FENCE completion
==================== ======================= ================================================

``sau_egress`` contains one ``sau_egress_fifo`` per bank, the ``sau_egress_arbiter`` and the
``sau_egress_credits`` counter. Partitions are instantiated with no parameter override.

Partition wiring
----------------

Signals between two partitions run straight across the top. Each leaves a register in one
partition and enters a register in the other, so the top adds only wire and repeaters.

================================ ============================== =============================
from                              to                             note
================================ ============================== =============================
ingress ``upd<i>_*``              bank i ``upd_*``               i = 0 to 3
bank i ``upd_credit``             ingress ``upd<i>_credit``
ingress ``ctl_flush_req``         every bank ``ctl_flush_req``   one net, four loads
bank i ``evt_hit`` and the rest   ingress ``evt_*[i]``           one bit per bank
bank i ``evict_*``                egress FIFO i                  entries capture the bus
egress ``evict_credit[i]``        bank i ``evict_credit``        top register
bank i ``ctl_flush_done``         fence unit                     registered in the top
ingress ``ctl_fence``             fence unit                     registered in the top
fence unit ``ctl_done``           ingress ``ctl_done``           top register
egress ``evt_sector``             ingress ``evt_sector``         top register
================================ ============================== =============================

Writeback egress
----------------

Each bank owns two egress entries of 558 bits ({op, line, mask, data}), which form a FIFO
with a write pointer, a read pointer and a valid bit per entry. A bank sends a sector only
with one of its two ``evict_*`` credits, so the FIFO is never written while full. The entries
capture the bank's ``evict_*`` bus directly, with no register in between. Each entry is a
gated register group whose clock gate opens on ``evict_valid`` for the entry under the write
pointer.

In every cycle the arbiter looks at the four FIFO heads. If at least one bank has a sector
waiting and the credit count is above zero, the first such bank after the one that sent last
(in the order 0, 1, 2, 3) is granted. After reset bank 0 comes first. The granted head is
loaded into the output register, its entry is freed and the bank gets its credit back on
``evict_credit`` in the next cycle. The arbiter's pointer moves only when a sector is sent.

Sectors of one bank therefore leave in eviction order, also when the same line is written
back twice, and sectors of different banks leave in round-robin order over the banks.

Output register
---------------

The output register drives ``wb_*`` directly. ``wb_valid`` is high for exactly one cycle per
sector. ``wb_data``, ``wb_mask``, ``wb_op`` and the line bits of ``wb_addr`` form one gated
group of 560 bits that is loaded only when a sector is sent, so they keep the last sector
while ``wb_valid`` is 0 and are undefined after reset until the first sector.
``wb_addr`` is {``evict_line``, bank index}, which is A[29:4] since the bank index is A[5:4].

The cycle-by-cycle timing of one sector, counted from the edge at which the bank's
``evict_valid`` is captured, is:

====== ==================================================================
edge    event
====== ==================================================================
0       sector captured in the bank's egress entry
1       earliest load of the output register; ``wb_valid``, ``evt_sector``
        and ``evict_credit`` rise
2       ``wb_valid`` falls unless the next sector follows
====== ==================================================================

Credit counter
--------------

The counter holds ``WB_CREDITS`` after reset. It loses one for every sector sent and gains
one for every cycle of ``wb_credit``. ``wb_credit`` is first captured in an input register,
and the counter adds the registered copy one cycle later. A sector is granted only while the
count is above zero.

The loop from one grant to the next use of its returned credit is four cycles when the atomic
unit returns the credit in the cycle after the sector: grant, credit on the link, input
register, count. With ``WB_CREDITS`` = 4 the link sends one sector every cycle, and each
further cycle that the atomic unit holds a credit lowers the rate to ``WB_CREDITS``/(4 + d)
sectors per cycle.

The writeback link is reset as a pair (see the interface specification). The input register
is cleared together with the counter, so a credit that arrives while the top logic is in
reset is never counted. Counting from the rising edge of ``rst_n``, the first edge at which
``wb_credit`` is taken is the fourth (the second in ``test_mode``).

Fence unit
----------

The fence unit drives ``ctl_done`` to the ingress. It registers the four ``ctl_flush_done``
inputs and ``ctl_fence`` first, because they arrive from the far bank row. ``ctl_done`` is
set when all of the following hold in one cycle:

- all four registered ``ctl_flush_done`` are high,
- every egress FIFO is empty and ``wb_valid`` is low,
- for a FENCE, the credit count is ``WB_CREDITS``.

``ctl_done`` then stays high until all four registered dones are low, and falls in the next
cycle. A done that one bank still holds from the previous operation cannot complete the next
one, because ``ctl_done`` has to fall, which needs all four low, before the ingress raises a
new request. ``ctl_done`` rises two edges after the last bank raises its done (one edge after
the egress empties or the last credit is counted, if that comes later) and falls two edges
after the last bank drops its done.

A bank raises ``ctl_flush_done`` only with both of its egress credits back, so at that time
its FIFO is already empty and its last sector has left the output register. The empty terms
above are kept because the interface specification states them. Note that they cannot be
observed while the banks keep their rule.

Reset
-----

``rst_n`` passes ``sau_sync``, whose two flops are cleared asynchronously by ``rst_n`` and
load 1 on each rising edge, so the reset is asserted at once and released at the second edge
after ``rst_n`` rises. In ``test_mode`` a mux after the synchronizer takes ``rst_n`` straight
from the pin. The mux output (``partition_rst_n``) drives the ``rst_n`` port of every partition
and is registered once more for the top logic (``logic_rst_n``).

=========================================== ===============================================
flops                                        reset
=========================================== ===============================================
``wb_valid``, ``evt_sector``                 ``partition_rst_n``
``evict_credit[3:0]``, ``ctl_done``          ``partition_rst_n``
FIFO pointers and valid bits                 ``logic_rst_n``
arbiter pointer (to bank 3)                  ``logic_rst_n``
credit count (to ``WB_CREDITS``)             ``logic_rst_n``
``wb_credit`` input register                 ``logic_rst_n``
fence input registers                        ``logic_rst_n``
egress entries, output register data         none
=========================================== ===============================================

The strobes and handshake outputs take the earlier reset. Its fall can reach them up to a cycle
late, so they are undefined between the first and the second edge after ``rst_n`` falls, low
from the second, and stay low in the edge at which the top logic leaves reset. The
synchronizer lengthens the reset by the two edges of its release and the extra register delays
it by one more, and every top register clears in one edge, so the top adds nothing to the
minimum reset length of the interface specification.

The assertions of the top logic are enabled by ``partition_rst_n`` and ``logic_rst_n``
together, while ``scan_en`` is 0, so they are off from the start of a simulation until a reset
has passed.

Scan
----

The top passes each partition its chains: ``scan_in[2b+1:2b]`` and ``scan_out[2b+1:2b]`` to
bank b, and ``scan_in[11:8]`` and ``scan_out[11:8]`` to the ingress. Chains 12 to 15 run
through the top's own flops and are stitched in layout. In the RTL ``scan_in[15:12]`` is
unused and ``scan_out[15:12]`` is 0. ``scan_en`` goes to every partition and to the enable
override of the top's nine clock gates (eight entries and the output register).

Assertions
----------

============================ =========================================================
module                        assertion
============================ =========================================================
``sau_egress_fifo``           no write into a valid entry; no pop of an empty FIFO
``sau_egress_arbiter``        grant one-hot or zero, only to a requesting bank, and
                              present whenever a sector is sent
``sau_egress_credits``        count never above ``WB_CREDITS``; no send at zero; no
                              credit returned while the count is full
``sau_top_fence``             a bank whose done is seen has an empty FIFO
============================ =========================================================

Unit testbench
--------------

``tests/top/run.sh`` builds ``tests/top/top_unit_tb.sv`` with Verilator and runs it with four
seeds. The testbench wraps ``sau_top_reset``, ``sau_egress`` and ``sau_top_fence`` as they
are wired in ``sau_top``, with four bank models that keep the ``evict_*`` credit rule and an
atomic unit model that returns credits after a random delay and takes the same reset. A
cycle model of the rules above checks ``wb_*``, ``evt_sector``, ``evict_credit`` and
``ctl_done`` in every cycle. It covers:

- random traffic with random credit delays, and full-rate traffic (1,000 sectors in 1,000
  cycles with credits returned in the next cycle),
- one bank alone, so that its two entries leave back to back,
- 40 resets in mid-traffic at random points of a send, four of them in ``test_mode``,
- a reset while the link model drives ``wb_credit`` high until the top logic leaves reset,
- the synchronizer's release delay, its clear at the instant ``rst_n`` falls (checked at every
  reset, before any clock edge), and the ``test_mode`` bypass,
- FLUSH and FENCE with credits returned at once and held for 60 cycles (FENCE waits for
  them, FLUSH does not), and a done held by three banks only.

Hand mutations of the RTL (fixed priority, reversed FIFO order, no credit check, the credit
input register not cleared in reset, wrong reset on ``wb_valid``, no bypass, and changes to
the fence rule) were each caught. Removing the FIFO-empty or the ``wb_valid`` term from the
fence rule is not caught, for the reason given under the fence unit.
