Goslarite-VMA interface
=======================

Goslarite-VMA is seen from outside through four edges of one flat block and
through the registers of its ring node. This document gives every port and
register, and the outcome wherever two requests can meet on one address or
resource. Cycle numbers count core clock cycles from the cycle in which a
row is on the west pins (cycle 0), as in the pipeline table of the
specification.

Parameters
----------

==============  =======  ==========================================================
parameter       default  meaning
==============  =======  ==========================================================
``QUEUE_ROWS``  3        row slots per hart, 3 to 5
``RING_NODE``   1        4-bit node number that the ring node answers to
==============  =======  ==========================================================

Ports
-----

All inputs are sampled and all outputs are driven by registers on the core
clock ``clk``, except the south edge, which belongs to ``ring_clk``, and the
asynchronous resets. Element ``e`` of a row occupies bits ``[w*e +: w]`` of a
bus whose per-element width is ``w``.

West edge
~~~~~~~~~

==================  ===  =====  ======================================================
port                dir  width  function
==================  ===  =====  ======================================================
``west_req_valid``  in   1      a row is presented
``west_req_ready``  out  1      the block accepts rows; low while the core is in reset
``west_req_hart``   in   2      hart of the row (0, 1 safety; 2, 3 best-effort)
``west_req_store``  in   1      1 for a store row, 0 for a load row
``west_req_addr``   in   96     eight 12-bit word addresses
``west_req_data``   in   256    eight 32-bit store data words
``west_req_strb``   in   32     eight 4-bit byte strobes
``west_credit``     out  4      one pulse per freed row slot, bit ``h`` for hart ``h``
==================  ===  =====  ======================================================

A row is transferred in every cycle in which ``west_req_valid`` and
``west_req_ready`` are both high. An element whose four strobes are zero is
inactive: it takes no grant, writes nothing and returns no data. For a load
row the strobes only mark the active elements, and the whole word is read.

Word address ``a`` selects bank ``a[2:0]`` and macro row ``a[11:3]``. The
strobes of an active store element drive the macro's byte write mask.

East edge
~~~~~~~~~

====================  ===  =====  ====================================================
port                  dir  width  function
====================  ===  =====  ====================================================
``east_grant_valid``  out  8      lane ``l`` load was granted; its data follows 3 cycles later
``east_grant_hart``   out  16     hart of that load, bits ``[2*l +: 2]``
``east_load_valid``   out  8      lane ``l`` carries load data this cycle
``east_load_hart``    out  16     hart of the data, bits ``[2*l +: 2]``
``east_load_data``    out  256    lane ``l`` data, bits ``[32*l +: 32]``
====================  ===  =====  ====================================================

Element ``i`` of every row returns on east lane ``i``. A load granted in
cycle ``g`` gives ``east_grant_valid`` in cycle ``g + 1`` and
``east_load_valid`` with its data in cycle ``g + 4``. In a cycle in which a
lane's valid bit is low, its hart field and data are zero.

North edge
~~~~~~~~~~

===================  ===  =====  =====================================================
port                 dir  width  function
===================  ===  =====  =====================================================
``clk``              in   1      core clock, 80 MHz
``rst_n``            in   1      core reset, active low, sampled on ``clk``
``north_tick``       in   1      global time-base tick; a rising edge restarts the frame
``north_overrun``    out  4      sticky latency overrun per hart
``north_error``      out  1      sticky error: a row arrived for a full queue
``north_scan_mode``  in   1      test mode: reset synchronizers bypassed
``north_scan_en``    in   1      scan shift enable
``north_scan_in``    in   9      scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``north_scan_out``   out  9      scan chain outputs
===================  ===  =====  =====================================================

South edge
~~~~~~~~~~

========================  ===  =====  ================================================================================
port                      dir  width  function
========================  ===  =====  ================================================================================
``ring_clk``              in   1      ring clock, 25 MHz, asynchronous to ``clk``, period at most four ``clk`` periods
``ring_rst_n``            in   1      ring reset, active low, asynchronous assertion
``south_ring_in_valid``   in   1      a ring word arrives
``south_ring_in_data``    in   32     the ring word
``south_ring_out_valid``  out  1      a ring word leaves
``south_ring_out_data``   out  32     the ring word
========================  ===  =====  ================================================================================

Rows, credits and retirement
----------------------------

Each hart has ``QUEUE_ROWS`` row slots. The address generator keeps one
credit per free row slot of each hart, sends a row only against a credit,
and gains a credit for each pulse on ``west_credit``.

A row on the west pins in cycle 0 is held in the ingress register in
cycle 1 and written into a free row slot of its hart at the end of cycle 1.
From cycle 2 its active elements are pending. A row is complete in the cycle
in which its last active element is granted. Rows of one hart retire in
arrival order: at the end of every cycle, each complete row whose older rows
have all retired or retire in that cycle is retired, and its slot becomes
free from the next cycle. A row with no active element is complete in
cycle 2.

Every retired row adds one to its hart's credit count, and in every cycle in
which that count is nonzero, ``west_credit[h]`` is high in the next cycle
and the count falls by one. A row retired in cycle 2 therefore gives its
credit pulse in cycle 3, and rows that retire together return their credits
in consecutive cycles.

A row whose hart has no free row slot in cycle 1 is a row without credit. It
is discarded, returns no credit, and sets the sticky error bit, so that
``north_error`` is high from cycle 2 until the bit is cleared through the
ring. A clear applied in the row's cycle 1 leaves the bit set. The block can
only detect such a row when the queue is full, because credits still on
their way back are free slots already.

Ordering and grants
-------------------

Within one hart, element ``(r, i)`` is older than element ``(r', i')`` when
row ``r`` arrived before row ``r'``, or when ``r = r'`` and ``i < i'``. Each
lane of each hart issues in row order: the lane head of lane ``i`` is the
pending element of lane ``i`` in the oldest row that still has one.

A lane head is eligible when no older pending element of its hart targets
the same bank, except that a load may pass an older load. So a load waits
for every older store of its hart to the same bank, and a store waits for
every older access of its hart to the same bank.

The frame has 32 slots, one core cycle each. Every slot has a table entry
with an owner hart and a valid bit. The safety harts 0 and 1 each have a
budget (0 to 32, held in 6 bits) and a counter that is loaded with the
budget in every slot 0. Budgets from 33 to 63 are kept as written and act as
32. In every cycle:

1. The hart order is the slot's owner, when the entry is valid and the owner
   is a best-effort hart or a safety hart whose counter is nonzero, followed
   by the best-effort harts 2 and 3 in the current round-robin order, each
   hart appearing once. A safety hart that is not the eligible owner of the
   slot is not in the order and gets no grant.
2. Each east lane is claimed by the first hart in the order whose lane head
   on that lane is an eligible load.
3. The store port of each bank goes to the first hart in the order whose
   eligible store lane head targets that bank. A hart has at most one such
   element per bank.
4. The load port of each bank goes to the first hart in the order that has
   an eligible load lane head for that bank on a lane it claimed. Of that
   hart's candidates, the oldest is granted.
5. A safety owner that receives at least one grant in the cycle has its
   counter reduced by one at the end of the cycle.
6. The round-robin order of the best-effort harts swaps at the end of every
   cycle in which the first of them in the round-robin order received a
   grant. After a core reset hart 2 is first.

A granted element stops being pending at the end of its grant cycle. A store
granted in cycle ``g`` writes its bank at the end of cycle ``g + 1``. A load
granted in cycle ``g`` reads its bank at the end of cycle ``g + 1`` and is on
the east pins in cycle ``g + 4``. An uncontended load, eligible and first in
the order in the first cycle at its lane head, is granted in cycle 2, so its
west-to-east latency is 6 cycles.

Frame and tick
~~~~~~~~~~~~~~

The slot counter counts 0 to 31 and wraps. A rising edge of ``north_tick``
(high in cycle ``k`` and low in cycle ``k - 1``) makes cycle ``k + 2`` slot
0. The first cycle after a core reset ends is slot 0. Cycles ``a + 2``
through ``b + 2`` of a core reset count as tick low.

Where requests meet
-------------------

==========================================================  ==================================================================
case                                                        outcome
==========================================================  ==================================================================
one bank port wanted by several harts                       the first hart in the cycle's order is granted, the others wait
one east lane wanted by several harts                       the first hart in the order claims it, the others wait
a load and a store of one hart to one bank                  program order; the younger waits until the older is granted
two store elements of one row to one word                   the lower lane is written first, so the higher lane's data stays
two loads of one hart to one bank in one cycle              the older is granted, the other waits
a load and a store of different harts to one word           depends on the revision, see the table below
a row without credit                                        discarded, no credit, ``north_error`` set
a ring access during a core reset                           answered with status ``core reset``, nothing is applied
a ring access during a ring reset                           not captured; the ring node is in reset
a shadow write while a commit is pending                    held back until the commit has taken effect, then applied and answered
==========================================================  ==================================================================

A load reads its word at the end of the cycle after its grant, and a store
writes it at the end of the cycle after its grant, so a load sees every store
granted in an earlier cycle. The revisions differ only when a load and a store
of different harts are granted on one word in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - load and store on one word
     - base revision
     - ECO revision
   * - one hart
     - program order, so the load sees every older store of its hart
     - as in the base revision
   * - different harts, the store granted in an earlier cycle
     - the load returns the word as the store left it
     - as in the base revision
   * - different harts, the load granted in an earlier cycle
     - the load returns the word as it was before the store
     - as in the base revision
   * - different harts, both granted in one cycle
     - both are granted, and the load data is unspecified
     - the store is granted and the load is withheld, then granted in a
       later cycle, and it returns the word as the store or a later store
       left it
   * - different harts in one cycle, same row address in different banks,
       or different row addresses in one bank
     - both are granted
     - both are granted, nothing is withheld

Register ring
-------------

Ring words
~~~~~~~~~~

Every ring message is one 32-bit word, carried in one ``ring_clk`` cycle
with its valid bit.

=========  =========  ====================================================
bits       field      values
=========  =========  ====================================================
[31:30]    kind       0 read request, 1 write request, 2 read response, 3 write response
[29:28]    status     responses: 0 done, 1 core reset, 2 busy; requests: 0
[27:24]    node       node number of the addressed node
[23:16]    address    register address
[15:0]     data       write data, or read data in a read response
=========  =========  ====================================================

The ring node registers ``south_ring_in_*`` at every ``ring_clk`` edge and
drives ``south_ring_out_*`` from a register, so each input cycle has exactly
one output cycle, two cycles later. A word that is a response, or a request
for another node, leaves unchanged in that output cycle. A request for
``RING_NODE`` is taken off the ring, and in the same output cycle the node
sends:

* a response with status ``core reset`` while the core side is seen in reset,
  even while a transfer is outstanding,
* otherwise a response with status ``busy`` while a transfer is outstanding,
* otherwise nothing; the request starts a transfer to the core domain.

A response to a transfer never takes the place of another word. It leaves
in the output cycle of the first input cycle with ``south_ring_in_valid`` low
once the response is ready. At the functional clocks, the first input cycle
that it can use is four or five ``ring_clk`` cycles after its request's input
cycle. It comes later by up to one frame while a shadow write is held for a
commit, and by up to eight core cycles after a core reset. As long as words
arrive back to back, the response waits without limit, is never dropped, and
every other request for the block is answered ``busy``. The ring master must
therefore leave empty cycles on the ring.

The core side is seen in reset from about two ``ring_clk`` cycles after its
reset takes effect until about two ``ring_clk`` cycles after it acts on
requests again (section Crossing): eight core cycles after the reset ends
or, when a request is still high then, once it has answered that request
and seen it low. A transfer is outstanding from its request until its
response has left on the ring. A response carries the request's node and
address fields, and the data field of a write request. A read refused with
``busy`` or ``core reset`` returns data 0. A write to a read-only or unlisted
address is answered ``done`` and changes nothing.

Crossing
~~~~~~~~

A transfer is a four-phase request and acknowledge handshake with one
transfer outstanding. The ring side holds the bundle (kind, address, data)
stable while its request is high. Each side passes the other's level through
a two-stage synchronizer. The core side performs the access in the first core
cycle in which its synchronized request is high and its acknowledge is low,
loads the response bundle (status and read data) and raises its acknowledge.
The ring side captures the response once it sees the acknowledge and drops
its request. The core side then drops its acknowledge. The ring side starts a
new transfer only when its response is sent and the synchronized acknowledge
is low.

After a core reset the core side leaves the crossing alone for eight core
cycles, longer than the ring side takes to flush an acknowledge from before
the reset. It then answers a request that is still high with status ``core
reset`` and applies nothing, because that request may have been applied
before the reset and lost with it. It acts on requests again once it has
seen the request low after those eight cycles.

Registers
~~~~~~~~~

Addresses not listed read as zero and ignore writes. A read of ``COMMIT``,
and every bit outside a register's fields, returns zero. Reset values are
those after a core reset.

=============  =================  ======  ===========  ==============================================
address        name               access  reset        function
=============  =================  ======  ===========  ==============================================
0x00 to 0x1F   ``SLOT_SHADOW``    RW      default      [2] valid, [1:0] owner of slot ``address``
0x20 to 0x3F   ``SLOT_ACTIVE``    RO      default      entry in use for slot ``address - 0x20``
0x40, 0x41     ``BUDGET_SHADOW``  RW      8            [5:0] budget of hart 0, hart 1
0x42, 0x43     ``BUDGET_ACTIVE``  RO      8            [5:0] budget in use for hart 0, hart 1
0x48           ``COMMIT``         W                    any write makes the shadows pending
0x49           ``STATUS``         RW      0            [0] commit pending (RO), [1] row-without-credit error (write 1 to clear)
0x50 to 0x53   ``LAT_LAST``       RO      0            [7:0] latency of hart ``h``'s last completed row
0x54 to 0x57   ``LAT_MAX``        RW      0            [7:0] largest latency since cleared; any write clears it
0x58 to 0x5B   ``LAT_LIMIT``      RW      0xFF         [7:0] overrun threshold of hart ``h``
0x5C           ``OVERRUN``        RW      0            [3:0] sticky overrun per hart, write 1 to clear
=============  =================  ======  ===========  ==============================================

The default table after a core reset gives slot ``s`` to hart ``s mod 4``,
every entry valid, and both budgets are 8, so that each safety hart may use
all of its own slots.

Shadow writes are the slot and budget shadows and ``COMMIT``. A write to
``COMMIT`` sets the commit pending bit. At the end of the last cycle before
the next slot 0, when the pending bit is already set at the start of that
cycle, the shadows are copied to the active table and budgets and the
pending bit clears, so slot 0 runs on the new table and reloads the counters
from the new budgets. While the pending bit is set, a shadow write is held
back and not acknowledged. It is applied, and answered, in the first cycle
after the pending bit clears. A read is never held back itself, but while a
shadow write is held, every other request for the block is answered
``busy``, because only one transfer is outstanding.

Latency monitor
~~~~~~~~~~~~~~~

The latency of a row is the number of cycles from cycle 0 to the cycle in
which its last active element is granted, plus 4, saturating at 255. For a
load row it is the west-to-east latency of the row's last element, 6 when
uncontended. A row with no active element is not measured. For a row that
completes in cycle ``c``, ``LAT_LAST`` and ``LAT_MAX`` hold the new values
from cycle ``c + 2``, and when the latency is above ``LAT_LIMIT`` the hart's
overrun bit, and ``north_overrun[h]``, are set from cycle ``c + 2``. When
several rows of one hart complete in one cycle, the largest latency of them
counts. A completion in the same cycle as a clear wins: ``LAT_MAX`` then
takes the new latency, and an overrun bit that is set and cleared at once
stays set.

Resets
------

Each domain has its own active-low reset, released through a two-stage
synchronizer on its own clock. A reset ends at the second rising edge of its
clock at which its reset port is sampled high. When the port is first
sampled high at the end of cycle ``b``, the domain's registers leave reset
just after the edge that ends cycle ``b + 1``.

Core reset
~~~~~~~~~~

The core reset is asserted through its synchronizer as well. It takes
effect at the second rising edge of ``clk`` at which ``rst_n`` is sampled
low. When ``rst_n`` is first sampled low at the end of cycle ``a``, every core
register is cleared just after the edge that ends cycle ``a + 1``, and cycle
``a + 2`` is the first cycle in reset. Because ``rst_n`` is asynchronous, the
first edge after it falls may miss it, so the reset takes effect at the
second or the third rising edge after the fall. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least three ``clk``
cycles. A reset with a single low sample still takes effect.

In cycles ``a`` and ``a + 1`` the block runs as if ``rst_n`` were high, and
every output is what it would be without the reset. The pipeline is then cut
at the end of cycle ``a + 1``:

=========================================  =================================================================
in flight at the end of ``a + 1``          outcome
=========================================  =================================================================
row accepted in cycle ``a`` or ``a + 1``   discarded with every queued row, returns no credit
store granted in cycle ``g <= a``          written whole, with its data and strobes, at the end of ``g + 1``
store granted in cycle ``a + 1``           not written, the word keeps its old value
load granted in cycle ``g <= a - 3``       delivered in cycle ``g + 4``
load granted in cycles ``a - 2`` to ``a``  notice in cycle ``g + 1``, data never delivered
load granted in cycle ``a + 1``            neither notice nor data
ring write applied in ``a`` or ``a + 1``   undone, the register returns to its reset value
=========================================  =================================================================

No bank is written or read at the end of cycle ``a + 2`` or later until the
reset ends, so a bank write is either the whole store or nothing.

From cycle ``a + 2`` through cycle ``b + 2``, ``west_req_ready``,
``west_credit``, every east output, ``north_overrun`` and ``north_error`` are
low, since every output comes from a register. A core reset alone empties the
queues and the pipeline, restores the default table and budgets and clears
the monitors and status. The register file must drop the schedule of every
notice whose data has not arrived by cycle ``a + 1``. The ring node keeps
running. It sees the core side in reset from about two ``ring_clk`` cycles
after cycle ``a + 2`` and answers ring requests for the block with status
``core reset`` from then on.

Cycle ``b + 3`` is the first cycle after the core reset. It is the first
cycle with ``west_req_ready`` high, and is slot 0. In it the block accepts a
row, and ``west_credit`` starts to return ``QUEUE_ROWS`` credits per hart,
one per cycle, so that ``west_credit`` is ``4'b1111`` in the first
``QUEUE_ROWS`` cycles. The address generator clears its credit counts while
``west_req_ready`` is low, and may send a hart's first row from cycle
``b + 3``, against the credit pulse of that cycle. All east outputs stay
zero until the first load of the new traffic arrives.

Ring reset
~~~~~~~~~~

The ring reset is asserted asynchronously. While ``ring_rst_n`` is low,
``south_ring_out_valid`` is low and the node takes no word from
``south_ring_in_*``. The whole ring, ring master included, must be in reset
whenever ``ring_rst_n`` is low, so that no word is sent to the node then. A
ring reset alone leaves the core running on its active table and shadows.
The node drops any word in flight and the response of a transfer
outstanding, and a transfer that the core side has applied, or applies in
the next two core cycles through its synchronizer, stays applied. From the
first ``ring_clk`` cycle after the ring reset ends, the node registers
``south_ring_in_*`` again, and a request for the block is answered.

Bundle registers, the bank address and data registers and the queue's data
storage have no reset.

Scan
----

``north_scan_mode`` high bypasses both reset synchronizers, so that the reset
ports control the flops directly and at once. ``north_scan_en`` high shifts every chain by
one bit per clock edge, enables every queue clock gate and holds every macro
chip select inactive. Chains 0 to 7 hold the core domain's flops and chain 8
the ring domain's. In the ``func`` mode both scan controls are low.

ECO revision
------------

The ECO revision differs in the withhold rule. When a bank's granted load and
granted store have the same row address in one cycle, the store is granted
and the load is not. The load stays pending at its lane head, no grant notice
is sent, the lane and the bank's load port stay unused in that cycle, and the
withheld load counts as no grant for the owner's counter and for the
round-robin swap. Because the load is granted in a later cycle, it returns the
word as the store left it, or as a later store left it.

Each bank keeps a mark for each safety hart ``h``. The mark changes only at
the end of a cycle in which ``h`` leads the order (it owns the slot, the entry
is valid and its counter is nonzero). It is then set when the bank withheld a
load of ``h`` in that cycle, kept while ``h`` has a load candidate for the
bank, and cleared when ``h`` has none. In a cycle in which ``h`` leads the
order, no store of hart 2 or 3 is granted in a bank marked for ``h``. A
withheld load stays a candidate until it is granted, so its mark stays set
at least until then, and no store of another hart can meet it in a cycle that ``h`` leads. It is
granted in the first such cycle in which no older load of ``h`` for the bank
takes the port. A safety hart's load is withheld at most once, and the
withhold adds to its latency at most the wait from the withheld cycle to that
cycle. Best-effort loads are not marked and have no such bound. A match
compares the row address alone, whatever the store's byte strobes. A core reset clears every mark.
