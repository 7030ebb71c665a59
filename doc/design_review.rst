Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and again later by
reading the plan against the requirements. Each finding below was shown with a concrete failing
case, and the plan carries its fix. The last column names the bench run, model or layout run that
covers it. A run named ``test=NAME`` is a run of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A ready loop across two port registers let three updates arrive after a bank stalled, and
       overran a two-entry skid.
     - high
     - Credit links on ``upd_*`` and ``evict_*``; a four-entry bank input buffer; two egress
       entries per bank.
     - ``test=credit`` (stalls each bank at every phase of the credit loop); the buffer overflow
       assertion in the bank; ``test=workload`` (4.00 updates a cycle)
   * - DR2
     - Hits to ways 0 to 3 in consecutive cycles, then a miss: the miss took the way of the update
       in the data-read stage and its sum was lost.
     - high
     - The victim excludes the ways of every older update whose write lands at or after the
       victim read.
     - ``test=evict``, ``test=model``; the pipeline model
   * - DR3
     - Two misses in consecutive cycles both found the eviction register empty.
     - high
     - A miss with a dirty victim reserves the register and a credit at the tag stage.
     - ``test=evict``, ``test=model``; the pipeline model
   * - DR4
     - An update behind an FP32 wait read old data and lost the waiting update's sum.
     - high
     - The update in the data-read stage re-reads its row at every wait edge.
     - ``test=fp``, ``test=model``; the pipeline model
   * - DR5
     - A FLUSH behind a missing IADD walked the set before the IADD's tag write.
     - high
     - The walk starts with the input buffer and stages 4 to 12 empty; done follows the last
       sector; a four-phase handshake.
     - ``test=flush``, ``test=model``; the pipeline and link models
   * - DR6
     - A reset with sectors outstanding restarted the credit count full.
     - high
     - The link is reset as a pair, ``wb_credit`` is ignored in reset, the count never exceeds
       its reset value (assertion).
     - ``test=reset``, ``test=model``; the link model
   * - DR7
     - A REGION_WRITE reached updates that arrived before it.
     - medium
     - The ingress reads the region table at unpack and sends the code with each update.
     - ``test=flush``
   * - DR8
     - ``in_ready`` was high in the first cycle of reset.
     - medium
     - Ready, valid and credit flops take reset from the partition's ``rst_n`` directly.
     - ``test=reset``
   * - DR9
     - One source point a bump gave the top more drop than its share.
     - medium
     - Bumps modelled as points along the M9 straps; 2.4% at the top, 0.6% per partition.
     - open: IR runs come with the routed layout
   * - DR10
     - No spare east-west tracks for the ECO's moved buses.
     - medium
     - Packed pin groups, the ingress pins midway, a 12 um north strip, bank2's bus routed along
       the lower row, a track budget per layer.
     - open: global-route overflow map of the top in both revisions

Second review
-------------

These cases were found by reading the plan against the requirements, with nothing run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - An update waiting at the tag stage keeps the tags it read before the wait. A conflict
       behind an FP32 update to another word of the line then evicts with a dirty mask that lacks
       that word, and its sum is lost.
     - high
     - While the tag stage waits it reads its set again at every edge from a saved address, and
       bypasses every tag write that lands at or after its last read.
     - ``test=evict``, ``test=model``; the pipeline model found the case on the plan as written
   * - R2.2
     - With the egress arbiter round-robin over all eight entries, two sectors of one line in one
       bank's entries can leave in reverse order, and the memory sum of an FADD and an IADD
       partial differs.
     - medium
     - Each bank's two entries form a FIFO, and the arbiter chooses among banks.
     - ``test=credit``, ``test=model``
   * - R2.3
     - IADD and COUNT have different op codes, so alternating them to one word is a conflict on
       every update and the bank retires one in six cycles.
     - medium
     - The ingress turns COUNT into IADD with operand 1, so the two are one op in the bank and on
       the writeback link.
     - ``test=int_count`` (one update a cycle a bank, no writeback before the flush)
   * - M1
     - Found by the link model: a FLUSH in the first cycle after reset reached banks that were
       still clearing their tags.
     - medium
     - A bank starts its walk only after its reset tag clear.
     - ``test=model``; the link model

Third review: gated register-file clocks
----------------------------------------

The first full layout drew 286 of the top's 310 mW in the 48 register files, because their view
charges 1.345 pJ on every edge of each clock pin and the macro clocks ran free (runs/ir-top.rst).
The plan now gates each macro clock. These cases were found by reading that change against the
requirements, the plan, the built bank and the kit's timing views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR11
     - A gate enabled from the stage before the access gives no clock to the data-read stage's
       re-reads at FP32 wait edges. An IADD there that re-reads its row at two wait edges while
       an older IADD to its word lands leaves with the row read before the wait, and the older
       sum is lost. The tag stage's re-reads at its wait edges and the walker's tag reads and
       clears fail the same way.
     - high
     - Each gate takes exactly the net that drives its macro's read or write enable.
     - The DR11 cases of ``test=fp``, ``test=evict`` and ``test=flush`` and the bank unit
       bench's ``gating`` test, each seen to fail on copies of the RTL with a gate on a wrong
       enable; the bank's ``gatesim`` on its synthesized netlist. Open: ``gatesim`` on the final
       netlist, which waits for the rebuilt bank (run record *Bench cases for the gated
       register-file clocks*)
   * - DR12
     - The bank's tree step groups the macro clock pins by channel behind one buffer fed from the
       first pin's net. With gates in the wrappers that net is one gate's output, so one macro's
       read gate would clock its neighbour.
     - high
     - The tree hangs each gate's clock pin, one gate per macro pin. After the tree the flow
       checks that every macro clock net has one load, driven by the gate in its own wrapper.
     - open: the flow's check after the tree, and equivalence at the bank
   * - DR13
     - An ICGx1 into a 23 fF macro clock pin gives 268 ps of slew and 131 ps of delay at SS, over
       the 60 ps clock pin slew and the view's 227 ps limit, and it takes away the planned 60 ps
       lead.
     - high
     - An ICGx8DC behind a wrapper of its own, with its delay counted in the lead target.
     - open: the bank's ``clocks`` and ``electrical`` checks and the macro hold at the gated pins
   * - DR14
     - With gated clocks a bank's macros still draw about 33 mW at one update a cycle, which puts
       the top's drop near 2.2 to 2.4% against 2.4%.
     - medium
     - The top's grid is strengthened where the drop peaks, over bank 0's feed, with the
       eviction buses' track budget checked again.
     - open: the ``ir`` check at the bank and the top, and the IR sum of ``check_targets``

