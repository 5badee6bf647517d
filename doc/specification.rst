Goslarite-VMA specification
===========================

Goslarite-VMA is the vector memory arbiter of the controller's vector unit.
The controller runs four RV32 harts that share one vector unit. Harts 0 and
1 run safety partitions, and harts 2 and 3 run best-effort work. The block
sits between the vector unit's address generator on its west edge and the
vector register file on its east edge, and the chip contains one instance of
it. It holds the 16 KB tightly coupled memory as eight banks, each one
``sky130_sram_2kbyte_1rw1r_32x512_8`` macro.

The address generator can send one row per cycle. A row carries a hart, a
load or store flag and eight elements, each with a 12-bit word address, 32
data bits and four byte strobes. Rows wait in per-hart load-store queues. A
slot arbiter grants the banks' ports every cycle under a 32-slot frame that
restarts on the chip's time-base tick, and load data leave on eight 32-bit
east lanes a fixed number of cycles after their grant. A unit-stride row
issues in one cycle, and the block sustains 256 bits per cycle (20.5 Gb/s at
80 MHz). A row whose eight elements fall in one bank takes eight cycles.

The block is one flat level, ``vma``, in sky130hd. Its ports, its registers
and the outcome wherever requests meet on one address or resource are
specified in doc/interface.rst, which is binding for the RTL and the
testbench. Cycle numbers count core cycles from the cycle in which a row is
on the west pins (cycle 0).

Addressing
----------

Word address ``a`` selects bank ``a[2:0]`` and macro row ``a[11:3]``. The
eight elements of a unit-stride row therefore fall in eight different banks.
Loads use the macro's read port (port 1) and stores its read-write port
(port 0) with ``web0`` held low, and each bank can take one load and one
store in every cycle. The byte strobes of a store element drive ``wmask0``. Port 0's read
data (``dout0``) are left unconnected. An element whose four strobes are zero
is inactive, takes no grant and returns no data.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - module
     - contents
   * - ingress
     - ``vma_ingress``
     - west input register, credit counters and outputs, ``west_req_ready``
   * - load-store queue (x4)
     - ``vma_lsq``
     - ``QUEUE_ROWS`` row slots of eight lanes, one clock gate per row slot,
       lane heads, pending bits, per-row bank masks, in-order retirement,
       row age counters
   * - request crossbar
     - ``vma_req_xbar``
     - per bank, the granted store's and load's 9-bit row address (cycle 2),
       a registered select per bank, hart and lane, and the granted store's
       32 data and 4 strobe bits (cycle 3), merged per lane and then across
       lanes
   * - slot arbiter
     - ``vma_slot_arb``
     - slot counter, active slot table, safety budget counters,
       best-effort round-robin order, lane claims, grant and commit, east
       grant notice
   * - bank (x8)
     - ``vma_bank``
     - bank address and control registers, ``vma_sram``, return register
       beside ``dout1``
   * - return crossbar
     - ``vma_ret_xbar``
     - per east lane, a choice of one of the eight return registers, east
       output register
   * - register ring
     - ``vma_ring``
     - ring node on ``ring_clk``, crossing to the core domain, slot table and
       budget shadows, monitor registers
   * - latency monitor (x4)
     - ``vma_lat_mon``
     - last and largest row latency, sticky overrun
   * - wrappers
     - ``vma_sram``, ``vma_clock_gate``, ``vma_sync``, ``vma_reset_sync``
     - macro, integrated clock gate with test enable, two-flop synchronizer,
       reset synchronizer

Element ``i`` of a row stays in lane ``i`` from the west pins to east lane
``i``. Each lane of a queue issues in row order, and one hart's loads on one
lane reach the register file in program order.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - stage
     - place
   * - 0
     - row on the west pins, captured in the ingress register
     - street, west end
   * - 1
     - row written into a free row slot of its hart (clock-gated write)
     - queue region
   * - 2
     - hart order, lane claims, bank port grants, commit, budget and
       round-robin update, granted row addresses selected, bank address
       and control registers and the grant notice register loaded
     - centre of the cross
   * - 3
     - grant notice on the east pins, granted store data read from the row
       slots through the request crossbar to ``din0`` and ``wmask0``, macro
       samples both ports at the end of the cycle
     - queue region to macros
   * - 4
     - macro read, ``dout1`` valid after the falling edge, return register
       loaded
     - channels, beside ``dout1``
   * - 5
     - return crossbar, east output register loaded
     - street, east end
   * - 6
     - load data on the east pins
     -

A load granted in cycle ``g`` gives its grant notice in cycle ``g + 1`` and
its data in cycle ``g + 4``. The register file thus sees each lane's data
exactly 3 cycles after the notice and schedules its write port on it. A load
is uncontended when it is eligible and wins its lane and its bank port in the
first cycle at its lane head. The owner in its own slot and a best-effort
hart in a slot that the owner leaves are uncontended in that sense. Such a
load is granted in cycle 2 and is on the east pins in cycle 6, a west-to-east
latency of 6 cycles against the specification's limit of 7. The spare cycle
is kept for timing closure. Any wait for an eligible slot, a bank port or a
lane adds to the 6 cycles.

Cycle 2 carries only control fields and 9-bit row addresses. The wide store
data are selected in cycle 3 from the registered grants and each lane's
registered issue pointer. The grant is registered as one select bit per
bank, hart and lane (256 bits). Each lane merges its four harts' heads into
one 36-bit sum per bank, and each bank's data and strobes are the OR of the
eight lane sums. Only these sums leave a lane's group of cells, and
synthesis keeps them as nets (``lane_sum``), because the first placement
showed every lane head wired to eight bank multiplexers spread along the
spine (run ``place-b``, ``runs/route_first.rst``). The bank address registers
load in every cycle, so their inputs carry only the granted row addresses. A row slot freed at the end of cycle 2 can be
written by a new row at the end of cycle 3 at the earliest, which is the edge
at which the macro samples the store data. The store data must therefore be
taken from the row slot within cycle 3, and no later stage may read the
slot.

Ordering and arbitration
------------------------

Within one hart, elements are ordered by row arrival, and within one row a
lower lane counts as older. A lane head is eligible when no older pending
element of its hart targets the same bank, except that a load may pass an
older load. A load therefore never passes an older store of its own hart to
the same bank, and a store never passes any older access to its bank. Rows
retire in order once all their active elements are granted.

Every cycle has one hart order, formed from registered state. It begins with
the slot's owner when the owner is eligible and continues with the two
best-effort harts in round-robin order. Each east lane is claimed by the
first hart in the order whose head on that lane is an eligible load, because
the register file has one write port per lane. Each bank's store port and
load port then go to the first hart in the order with a candidate for them,
and a load candidate must lie on a lane that its hart claimed. One order for
all ports is needed, because separate orders per port could grant two harts
loads on one lane in the same cycle. The exact rules, including the choice
among one hart's candidates and the round-robin update, are rules 1 to 6 in
doc/interface.rst, section Ordering and grants, and its table of meeting
requests gives every outcome.

Frame, budgets and credits
--------------------------

The frame has 32 slots of one core cycle. Each entry of the active slot
table holds an owner hart and a valid bit. The hart order of the coming cycle is
formed a cycle ahead from the next slot's entry, and registered in copies
near the lanes and banks that read it. It is prepared for each outcome of
the current cycle's budget charge and round-robin swap, which only select
among the prepared orders at the registers. This keeps the 32:1 table
selection and the order's fan-out out of the grant loop. When a commit takes
effect at the frame edge, the order of slot 0 is formed from the new table's
entry 0 and budgets. Each safety hart has a budget of 0
to 32 owned slots per frame. Its counter loads the budget at every slot 0,
and every cycle in which the owner receives any grant costs one, however many
ports it is granted. The owner check reads only whether the registered
counter is nonzero, which adds no depth to the grant loop.
Best-effort harts have no budget. A slot whose entry is invalid, whose
safety owner has no budget left or whose owner has nothing to issue goes to
the best-effort harts. A slot is never left unused while they have work.

A safety hart is granted only in slots that it owns with a nonzero counter.
In those slots it is first in the order. It claims every lane on which it
has an eligible load and wins every bank port for which it has a candidate.
The cycle in which each of its elements is granted then follows from its own
requests, the active table, its budget and the tick alone, which bounds its
worst-case latency. With the default table a safety hart owns every fourth
slot, and a single row of that hart that arrives while the queues are empty
has a latency of 6 to 9 cycles, depending on where cycle 2 falls against its
slots.

Credits return at most one per hart per cycle, and rows that retire together
return their credits over the following cycles. A row on the pins in cycle 0
retires in cycle 2 at the earliest, its credit is on the pins in cycle 3 and
the next row against that credit can follow in cycle 4. This 4-cycle credit
loop limits one hart alone to ``min(QUEUE_ROWS, 4)/4`` rows per cycle. At
``QUEUE_ROWS`` = 3 that is 192 bits per cycle. The block's full rate of 256
bits per cycle then needs rows from two harts, and the testbench measures it
with two or more.

Register ring
-------------

The register ring reaches the block's registers over 32-bit ring words on
``ring_clk``. The ring node forwards words for other nodes unchanged and
answers every request addressed to ``RING_NODE``. Accesses cross to the core
domain through a four-phase request and acknowledge handshake with a held
bundle in each direction and one transfer outstanding. The word format, the
crossing and the register map are in doc/interface.rst, section Register
ring. The register groups and their values after a core reset are:

=======================================  ========================================================
registers                                after a core reset
=======================================  ========================================================
``SLOT_SHADOW``, ``SLOT_ACTIVE``         slot ``s`` owned by hart ``s mod 4``, every entry valid
``BUDGET_SHADOW``, ``BUDGET_ACTIVE``     8 for both safety harts, all of their own slots
``STATUS``, ``OVERRUN``                  0
``LAT_LAST``, ``LAT_MAX``                0
``LAT_LIMIT``                            0xFF for every hart
=======================================  ========================================================

Table and budget writes land in the shadows. A write to ``COMMIT`` makes them
pending, and they become active together at the next slot 0. No frame runs
on a mix of two tables. While a commit is pending, further shadow writes are
held back and not acknowledged, and ``STATUS`` shows the pending commit.

Latency monitor
---------------

Each hart's monitor measures every row that has an active element. A row's
latency is the number of cycles from its cycle 0 to the cycle in which its
last active element is granted, plus 4. For a load row this equals the
west-to-east latency of its last element. The count saturates at 255. A
row's latency is above the threshold when it exceeds the hart's
``LAT_LIMIT``, and the hart's sticky overrun bit and ``north_overrun[h]``
are then set. Because ``LAT_LIMIT`` resets to 0xFF, no overrun can occur
until software sets a threshold. When several rows of one hart complete in one
cycle, the largest latency of them counts. The cycle in which the new values
appear is given in doc/interface.rst, section Latency monitor.

Tick
----

``north_tick`` is sampled on ``clk``. A rising edge (high in cycle ``k``, low
in cycle ``k - 1``) makes cycle ``k + 2`` slot 0, and the slot counter
otherwise wraps from 31 to 0. A tick that arrives within a frame cuts that
frame short. Every slot 0 reloads the budget counters and applies a pending
commit, whether the tick or the wrap caused it. A tick held high restarts
the frame once. The first cycle after a core reset ends is slot 0.

Isolation
---------

The block keeps the isolation rules of parMERASA D5.1 Hardware Requirements
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - how it is kept
   * - section 2.1.2, R2.D12, partitions have no direct write access to
       each other's memory
     - A store writes only its own word and only the bytes that its strobes
       select. The block checks no ownership, and the hypervisor maps every
       partition to its own words.
   * - section 2.1.2, the note on time partitioning, one partition's timing
       is not affected by other partitions
     - Safety harts are granted only in slots they own and are first in the
       order there. Their grant timing depends only on their own
       requests, the table, their budget and the tick. Queues and credits are
       per hart. Best-effort harts are the stated exception and take only
       what owners leave.
   * - section 2.4, CR5.8, all cores are synchronized by a global time basis
     - The frame restarts on ``north_tick`` from the chip's global time base,
       so all harts see the same slot boundaries.
   * - section 2.6, CR5.19, memory latency is predictable
     - A granted load reaches the east edge a fixed 4 cycles after its grant,
       and a safety hart's grant cycles follow from its own traffic and the
       table. The latency monitors measure every row against a threshold.

The base revision relies on the hypervisor never letting partitions share
words. A load and a store from different harts to one word in one cycle are
both granted, and the load returns unspecified data.

RTL freeze
----------

The RTL is frozen at commit ``85a7470``. It holds every change that the
first full pass and the second review called for: the core reset asserted
through its synchronizer, the store data merged per lane, and bank address
registers that load in every cycle. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and its commit names it.
The closure of the 45% outline is expected to need such a change in the
queue and the crossbar (see Utilization).

One such change is in the arbiter: the store winners and the safety harts'
load candidates pass named kit buffers that the late change gates or reads
on the routed database (section ECO revision). Its reason is the late
change's trial, which found no net for those inputs in the flat netlist.

ECO revision
------------

After netlist freeze, one functional change is made as an ECO, and both
revisions ship. It serves shared mailbox words between partitions. In each
bank, the granted load's and the granted store's 9-bit row addresses are
compared in cycle 2. On a match the load grant is withheld for that cycle.
The load stays at its lane head, its lane and the bank's load port are left
unused in that cycle, no grant notice is sent, and it does not count as a
grant for the budget or the round-robin order. The store proceeds.

With the withhold alone, a safety hart's load could be refused in every slot
that the hart owns, for example when safety hart 0 owns slot 5 and has a
load of a mailbox word at a lane head, while best-effort hart 2 runs a
32-cycle loop whose store to that word reaches arbitration in slot 5 of every
frame. The ECO therefore also keeps a retry mark per safety hart and bank, 16 flops in
all. A bank's mark for hart ``h`` changes only at the end of a cycle in which
``h`` leads the order. It is then set when the bank withheld ``h``'s load in
that cycle, kept while ``h`` has a load candidate for the bank, and cleared
when ``h`` has none. In a cycle in which ``h`` leads the order, the stores of
harts 2 and 3 are kept out of every bank marked for ``h``. Stores of the
other safety hart are never granted in a slot that ``h`` leads.

A withheld load stays at its lane head and stays a candidate of its hart for
its bank until it is granted, because every older store of its hart to that
bank was granted before it became a candidate. The mark therefore stays set
at least until the load is granted, and no store of another hart can meet it in the
cycles that ``h`` leads. An older load of ``h`` to the same bank may still
take the port first, since loads of one hart to one bank are granted oldest
first. A first form of the rule cleared the mark in any led cycle without a
withhold, and that case then let the mailbox load be withheld a second time
(test ``retry_older_load``).

Each load of a safety hart is therefore withheld at most once. The ECO adds
to its latency at most the wait from the withheld cycle to the next cycle in
which its hart leads the order and grants it, that is, owns a valid slot
with its counter nonzero and has no older load for the bank. That wait
follows from the hart's own table entries, budget and loads, as its ordinary
slot wait does, so the dependence on other partitions is one such wait per
load. With the default table it is 4 cycles while the budget lasts and no
older load waits. The latency monitor reports any overrun. The best-effort
harts lose a marked bank's store port in the cycles that ``h`` leads, for as
long as ``h`` has loads waiting for that bank after a withhold. Their own
loads are not marked and have no bound.

The compare uses the row address alone, so a store with partial byte strobes
withholds a load of its word too. A withheld load keeps its lane and the
bank's load port for that cycle, and the port is not offered to another
hart. The same hart's other grants of that cycle charge its budget and count
for the round-robin order as usual. A core reset clears every mark.

The base design is prepared for the change on a frozen layout. The granted
row addresses of each bank are selected in cycle 2 from per-hart candidates.
Each bank has one named load-commit net, ``load_commit[b]``, and every
consumer of the load grant reads it: the queue's pending bits and lane
heads, the budget counter, the round-robin update, the latency monitor, the
macro's ``csb1`` and the grant notice. The reserve on those paths and its
check are derived in section Timing budgets, ECO reserve. Placement density
stays below 60% around the arbiter.

The base design also gives the change's other inputs named nets. Each store
winner, ``store_win[4*b + h]`` for bank ``b`` and hart ``h``, and each load
candidate of a safety hart, ``load_candidate[8*h + b]``, is driven by a kit
buffer whose output every consumer reads, and placement holds these 48
buffers against repair and buffer removal. The ECO replaces the 16 winner
buffers of harts 2 and 3 (``buf_4``) with ``and2b_1`` gates of the same
footprint, which force the winner low while the bank is barred. This equals
keeping those stores out of the order, because the safety harts' winners
never depend on the best-effort requests. The retry marks read the candidate
nets, since in a cycle that ``h`` leads, its load candidate for a bank always
wins that bank's load port.

The ECO's size is estimated from the gates below. The compare and the
withhold gate make up the requirement's estimate of about 120 gates, and the
retry marks add 88 cells and change 16. The 200 instances are about 0.3% of
the 64,441 cells of the base synthesis, well within the 2% that the ECO may
add or move. The 16 flops join existing clock leaves at the
centre and the core scan chains.

=============================================================  =========  =========
part                                                           added      changed
=============================================================  =========  =========
9-bit compare per bank (9 ``xnor2``, 3 ``nand3``, 1 ``nor3``)  104
withhold gate into each load-commit net (``a21boi``)           8
retry marks (``sdfrtp``)                                       16
mark set per hart and bank (``and3``)                          16
mark kept while a load waits (``a21o``)                        16
mark update per hart and bank (``mux2``)                       16
leading hart's mark per bank (``a22o``)                        8
store winners of harts 2 and 3, ``buf_4`` to ``and2b_1``                  16
total                                                          184        16
=============================================================  =========  =========

The ECO is a script on the routed base database. Its RTL and test changes
are a patch in ``eco/`` that the build applies to a copy, and the base
database still rebuilds from the unchanged sources. The ECO revision has its
own equivalence proof against the patched RTL and is signed off as variant
``eco`` of the same configuration with the same limits.

Clocks, resets and modes
------------------------

==============  ============  ==========================  ==============================
clock           port          ``func``                    ``shift``
==============  ============  ==========================  ==============================
core            ``clk``       12.5 ns (80 MHz)            50 ns (20 MHz)
ring            ``ring_clk``  40 ns (25 MHz)              50 ns (20 MHz)
==============  ============  ==========================  ==============================

The two clocks are asynchronous, and the ``ring_clk`` period must be at
most four ``clk`` periods (Model checking, Decisions, 9). Setup uncertainty
is 0.375 ns and hold uncertainty 0.05 ns on both. The ring crossing's bundle and synchronizer
paths are bounded with ``set_max_delay -ignore_clock_latency`` and have no
hold check. The ring side loads the request bundle at the ``ring_clk`` edge
that raises its request and holds it while the request is high. The core
side copies the bundle at every ``clk`` edge while its acknowledge is low and
uses the copy taken at the edge at which the synchronized request rises, one
core period after the synchronizer's first stage sampled the request. The
ring-to-core paths are therefore bounded by 6.25 ns, half a core period. The
other half must hold the copy's setup time, the ``clk`` skew from the copy to
the first stage and the ``ring_clk`` skew from the request register to the
bundle registers, and ``scripts/check_clock_tree.tcl`` checks this on the
routed database with its extracted wires. The core side loads the response
bundle with its acknowledge and holds it while the acknowledge is high. The
ring side loads it one ``ring_clk`` edge after the synchronized acknowledge
rises, two ring periods after the first stage sampled it, so the 12.5 ns
bound of the core-to-ring paths leaves ample room.

==============  ======  ======================================================================
reset           domain  a reset of this domain alone
==============  ======  ======================================================================
``rst_n``       core    empties the queues and pipeline, restores the default table and
                        budgets, clears monitors and status, holds ``west_req_ready`` low,
                        then returns ``QUEUE_ROWS`` credits per hart
``ring_rst_n``  ring    drops the ring node's outputs and any word in flight, while the core
                        runs on its active table and shadows
==============  ======  ======================================================================

Both resets are active low and pass through ``vma_reset_sync`` on their own
clock, which releases them at the second edge that samples the port high.
The core instance also asserts its reset through both stages, without an
asynchronous clear, so the core reset takes effect at the second rising edge
of ``clk`` that samples ``rst_n`` low and every core flop's clear changes
just after a ``clk`` edge. This keeps the macros' inputs whole. In the cycle
in which a granted store writes its bank, ``csb0`` comes from a bank control
register while ``din0`` and ``wmask0`` are selected through the request
crossbar by the registered grants and row slots. An asynchronous clear just
before the edge could drop these registers at different times and let the
macro write a word mixed from two rows. With the synchronous assertion the
clear-to-output paths into the macro pins start at a ``clk`` edge and are
timed in ``func`` like any other path. With ``north_scan_mode`` at 0,
``rst_n`` reaches only the synchronizer's first stage and never a macro pin.

The first edge after ``rst_n`` falls may miss it, the second then samples it
low and the third passes it through the second stage. ``clk`` must therefore
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least three
``clk`` cycles (37.5 ns in ``func``), so that the reset is in effect before
``rst_n`` rises. The core is not reset while ``clk`` is stopped, at power-up
too.

The ring reset keeps its asynchronous assertion, because the ring domain has
no macro and no register whose write other reset flops steer. During a ring
reset the whole ring, its master included, is in reset, so no node samples
the ring outputs as they drop. The crossing's request enters the core through
a two-stage synchronizer that already takes an asynchronous change, and the
bundle registers have no reset and stay stable. The asynchronous clear also
quiets the ring outputs while ``ring_clk`` is stopped.

No port accepts a transfer while the logic behind it is in reset. Ring
requests for the block are answered with status ``core reset`` while the core
is in reset, and a transfer that the core has applied stays applied after a
ring reset. Bundle registers, the
bank address and data registers and the queue's data storage have no reset.
The exact cycles are in doc/interface.rst, section Resets.

==========  ===================  =================  =====================================
mode        ``north_scan_mode``  ``north_scan_en``  clocks
==========  ===================  =================  =====================================
``func``    0                    0                  at their functional periods
``shift``   1                    1                  both at 50 ns
==========  ===================  =================  =====================================

Scan
----

The design is full scan with one chain set per clock domain. There are eight
core chains of about 1,000 flops each and one ring chain of about 100, on
``north_scan_in[8:0]`` and ``north_scan_out[8:0]``, and no chain mixes the
two domains. Synthesis keeps to flops that have a scan twin, the floorplan
stage swaps every flop for its twin with the scan input on its own output,
and the placement stage stitches the chains after global placement. Each
domain's scan flops are taken in a serpentine order over 40 um bins of the
placement and cut into its chains, so every shift connection runs to a
neighbour. The RTL declares the scan ports and ties the outputs low until
the stitch. Each queue clock gate takes ``north_scan_en`` on its test
enable, which clocks every row slot during a shift. Both reset synchronizers
are bypassed by ``north_scan_mode``, and the reset ports then control the
flops directly. While ``north_scan_en`` is high, the chip selects of both
macro ports are held inactive to keep a shift from writing or reading a
bank. A chain never ends on the first stage of a synchronizer. Scan ports have a budget of 20 ns in
``shift``. A shift simulation passes a pattern through every chain.

Floorplan
---------

The floorplan is a cross. A horizontal street runs across the middle of the
die from the west pins to the east pins, and a vertical spine runs between
two columns of four macros. Each quadrant holds two macros stacked with a
channel between them. The queues fill most of the street, the arbiter sits
at the centre of the cross, the return registers sit in the channels beside
``dout1`` and the return crossbar at the east end of the street.

Macro
~~~~~

The kit's LEF gives the macro as 683.1 x 416.54 um (284,538 um2), and the
eight macros cover 2.276 mm2. Port 0's control pins (``addr0[8:2]``,
``csb0``, ``web0``, ``clk0``) lie on one short side, and its ``din0``,
``wmask0`` and ``addr0[1:0]`` pins at that end of the long edge that also
holds ``dout0`` and ``addr1[8:7]``, called the store edge. The opposite long
edge holds ``dout1``, ``addr1[1:0]`` and ``clk1``, and the far short side
holds ``addr1[6:2]`` and ``csb1``. The macro obstructs met1 to met4, and no
signal can cross it.

Outline
~~~~~~~

The width is two macro columns, the spine and the two side margins. The
height is four macro rows, the street, two channels and the top and bottom
margins. The outline must be 1.3 times taller than wide, and it is sized
so that the routed standard cells fill 45% of the free core.

The first full pass (runs/route_first.rst, run ``route-b``) holds 606,464 um2
of standard cells after the clock tree and hold repair, and routing adds
none. At 45% that needs 606,464 / 0.45 = 1,347,698 um2 of free core, and
with the macros' 2,276,308 um2 a core of about 3.62 mm2. The spine is the
dimension that is free, because the margins serve the macros' outer pins
and the channels their ``dout1`` edges, so the outline grows by widening
the spine and, through the aspect ratio, the street.

==================  ==================================  ==========
direction           sum                                 um
==================  ==================================  ==========
width               30 + 683.1 + 238.6 + 683.1 + 45     1,679.8
height              1.3 x 1,679.8                       2,183.74
rows and gaps       4 x 416.54 + 350 + 2 x 50           2,116.16
top, bottom margin  (2,183.74 - 2,116.16) / 2           33.79
==================  ==================================  ==========

The die is 1,679.8 x 2,183.74 um (3,668,246 um2). The core is the die less
5 um on every side, which keeps cells clear of the pin shapes, rounded down
to whole sites and rows: 3,629 sites of 0.46 um by 799 rows of 2.72 um, or
1,669.34 x 2,173.28 um (3,627,943 um2). Its free part is 1,351,635 um2, and
the first pass's cells fill 44.9% of it. A spine of 237.8 um would give
45.05%, because the core height moves in whole rows. This outline is fixed
at RTL freeze, and the die-area goal of the specification holds it.

The design does not route on the set outline as it stands. Three attempts
at it, by floorplan, by routing resources and by data flow
(runs/outline_trials.rst, runs/dataflow_trials.rst), left its global route
far from clean. At the placer's density of 0.5 the queue and crossbar logic
forms one block that overflows by itself wherever it stands, and at a lower
density it needs free room round it in the cross. The block is therefore
built on the smallest of the tried outlines whose global route came near a
clean result, the route outline, with the same aspect ratio:

==================  ==================================  ==========
direction           sum                                 um
==================  ==================================  ==========
width               15 + 683.1 + 683.6 + 683.1 + 40     2,104.8
height              1.3 x 2,104.8                       2,736.24
rows and gaps       4 x 416.54 + 890 + 2 x 50           2,656.16
top, bottom margin  (2,736.24 - 2,656.16) / 2           40.04
==================  ==================================  ==========

That die is 5,759,238 um2, 1.57 times the set outline, and the cells fill
about a sixth of its free core instead of 45%. The placer's target density
is 0.35, and every cell is kept one site clear of its neighbours on each
side for pin access. Both misses are listed as pending with the figures of
the last run.

Where the street meets the spine beside the right macro column, the wires
between the street and the spine's right arm turn round the corners of
banks 5 and 6, above cells that the placer packs to its target. On run
route-g those two corners held 950 and 486 of the global route's 3,722 of
overflow and most of the detailed route's violations. Each of the two
corners therefore has a square of 80 x 80 um without cells, centred on the
corner, and beside it a region 380 um into the spine, 175 um deep on the
spine side and 125 um into the street, that the placer may fill only to
25%. In trial h2 (runs/route_seventh.rst) that took the overflow at the
corners to 6 and 9 and the total to 1,843, for 4% more wire. The left
column's corners are the same in pins, and ``corner_columns`` in the flow's
setup names the columns that get the keep-outs.

Street, spine, channels and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins on the west and east edges use met3, whose pitch in the kit's
technology LEF is 0.68 um (horizontal). The 393 west pins at one pin per
track span 393 x 0.68 = 267.24 um, and the 304 east pins span 206.72 um.
On the set outline the street is 350 um tall, which keeps the west pins
41.4 um clear of the inner macros on either side and leaves room for those
macros' store-edge pin access. The route outline's street is 890 um. The west pins cannot lie beside a macro, because the macros
block the routes behind them.

On the set outline the spine is 238.6 um wide (683.6 um on the route
outline). Its centre, 238.6 x 350 um, is the region that
the arbiter, address selection and commit need (see Regions), and it puts
them within 350 um of the inner macros' store pins. Its vertical
tracks carry the store bundles of the outer-row banks, 36 data and strobe
bits, 9 address bits, ``csb0`` and ``web0`` for each of two banks in each
direction (94 nets), and the left column's 64 return bits from each channel,
158 nets in each direction. The 238.6 um hold 518 met2 tracks (0.46 um
pitch) and 259 met4 tracks (0.92 um pitch), of which those nets take about a
fifth.

Each channel is 50 um tall. In each column, two macros face their ``dout1``
edges into it. Its half carries 64 return bits towards the spine or the
east margin and ``addr1[1:0]`` and ``clk1`` of two macros, about 70 nets.
The 50 um give 73 met3 tracks and about 70 free met1 tracks over the return
registers, and the nets use about half.

On the set outline the west margin is 30 um and carries only the left
macros' ``addr1[6:2]`` and ``csb1``. On the route outline the west margin is 15 um, which holds those six met3
pins of each macro with room to spare, and the rows that the macro halos
leave in it are removed, because no strap reaches their taps. No cell is placed in the side margins beside the macro columns
or in the top and bottom margins. A cell there sits far from the logic it
serves, and the first placements put about a tenth of the wire into them. The east margin of the set outline is 45 um because it also carries the
right column's 64 return bits of each channel to the east end of the
street, with 97 met2 tracks and the free met4 tracks there. The route outline keeps a 40 um east margin for the same reason. With 15 um
those nets crossed the macros in the global route. The top and bottom
margins (33.8 um on the set outline, 40 um on the route outline) carry the outer rows' store-edge pins, 40 nets along each
macro against 49 met3 tracks.

Macro placement
~~~~~~~~~~~~~~~

Macro origins are the lower-left corners of their placed outlines in die
coordinates, as ``flow/vma/floorplan.tcl`` places them on the route outline.
Across, they are snapped to the site grid. Up and down, each macro's top
edge is put 0.8 um above the nearest multiple of the 6.9 um global-routing
cell, where the macro's edge pins route, which moves a macro by at most
3.45 um from its nominal place.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 12 58

   * - row
     - y (um)
     - left, x = 15.18 um
     - right, x = 1,381.84 um
     - faces the street or a channel with
   * - 4
     - 2,282.16
     - R180
     - MX
     - ``dout1`` down into the upper channel, store edge up to the top margin
   * - 3
     - 1,812.96
     - MY
     - R0
     - store edge down into the street, ``dout1`` up into the upper channel
   * - 2
     - 508.86
     - R180
     - MX
     - store edge up into the street, ``dout1`` down into the lower channel
   * - 1
     - 39.66
     - MY
     - R0
     - ``dout1`` up into the lower channel, store edge down to the bottom margin

In these orientations every macro's port-0 side and the ``din0`` and
``wmask0`` pins face the spine, and its port-1 pins lie at the outer end.
Each macro has a 5 um placement keep-out on every side. Tap cells are placed
every 14 um along every row and at both ends of every row that a macro cuts,
so no cell lies more than 15 um from a tap.

Pins
~~~~

======  ======  =====  =========  ==================================================================
edge    layer   pins   span (um)  order
======  ======  =====  =========  ==================================================================
west    met3    393    267.24     lane 0 at the south end to lane 7 at the north, 48 pins per lane
                                  (address, data, strobes), the 9 control pins between lanes 3 and 4
east    met3    304    206.72     lanes in the same order, 38 pins per lane
north   met2    28     12.88      ``clk``, ``rst_n`` and ``north_*``, centred on the spine
south   met2    68     31.28      ``ring_clk``, ``ring_rst_n``, ``south_ring_*``, centred on the spine
======  ======  =====  =========  ==================================================================

West and east pin spans are centred on the street. Pin shapes have the
layer's minimum width, and their depth meets the layer's minimum area in the
technology LEF. They are 0.3 x 0.8 um on met3 (0.24 um2) and 0.14 x 0.485 um
on met2 (0.0676 um2, rounded up to the 0.005 um grid).

Regions
~~~~~~~

Regions are sized from cell area at no more than 60% local density. Cell
areas are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - region
     - place
     - area (mm2)
     - cells (mm2)
     - density
   * - queues, ingress register, data crossbar
     - street except centre and east end, spine beside rows 2 and 3
     - 0.55
     - 0.33
     - 60%
   * - slot arbiter, address selection, commit, active table
     - centre of the cross, 238.6 x 350 um
     - 0.06
     - 0.03
     - 50%
   * - return crossbar, east register, grant notice
     - east end of the street, 160 x 350 um
     - 0.048
     - 0.025
     - 52%
   * - return registers
     - both channels, within 150 um of ``dout1``
     - 0.16
     - 0.01
     - 6%
   * - ring node, crossing, shadows, monitors
     - south end of the spine, 200 x 250 um
     - 0.05
     - 0.025
     - 50%

The queue region is ordered by lane to match the west pin order. The data
crossbar is spread over the lanes. Each lane's group of cells merges the
heads of the four harts into one 36-bit sum per bank, so the lane heads
never leave the group and only the eight sums per bank run to the banks. The return
registers stay within 150 um of ``dout1`` because of the pin's 27.6 fF
capacitance limit. The active table sits with the arbiter, because the slot
counter reads it every cycle. The first placement's congestion map and
pin-access report decide any change to these regions.

Utilization
~~~~~~~~~~~

Utilization is ``cell_area_um2 / (core_area_um2 - macro_area_um2)`` from the
sign-off figures, that is standard cells without taps, fill or decap over
the core less the macro footprints. The target is 45%, and the outline
above meets it with the first full pass's cells (44.9%).

The design does not yet route at that density. On the planned outline of
1,641.2 x 2,133.56 um (51.2% after the clock tree) the global route ends with
an overflow of 301,298, and even an enlarged cross of 1,841.2 x 2,393.56 um
(29.1%) keeps 106,268 (runs/route_first.rst). The macros block every signal
layer over two thirds of the die, and the queue and crossbar need about
8.5 m of wire in the cross between them. On the set outline, neither the
floorplan, nor the routing resources, nor the data-flow change that was
tried closed that gap (runs/outline_trials.rst, runs/dataflow_trials.rst),
so the block is built on the route outline above at about a sixth. Closing
the 45% outline needs a netlist with much less wire in the queue and
crossbar, and stays open in ``signoff/pending``. ``scripts/check_floorplan.tcl`` computes the figure and
checks the outline, aspect ratio, keep-outs, pin sides, macro orientations,
scan chains and routing layers on the placed database, and ``make signoff``
holds the routed database to 44% to 46%.

Clocking
~~~~~~~~

``clk`` enters at the north end of the spine, and its trunk runs down the
spine to the centre of the cross. A root-sized buffer beside the pin drives
the trunk, so that the port sees one input. Branches serve the queue region,
the centre, the east block and the channels. Each macro needs ``clk0`` at its
spine end and ``clk1`` at the outer end of its ``dout1`` edge, and both ends
of every macro are leaves. The queue has one ``vma_clock_gate`` per row slot
(12 at ``QUEUE_ROWS`` = 3), each driving the 425 flops of its slot. Because
those flops lie along the whole street, the flow copies each gate after
placement for every group of at most 8 of its flops within 60 um each way,
and puts each copy at the centre of its group (1,780 gates at
``QUEUE_ROWS`` = 3 on run route-i's placement).
Every copy shares the gate's enable and test enable, so the function and the
scan behaviour are those of one gate per row slot.
``ring_clk`` enters at the south end of the spine and drives only the ring
node's small tree. Port budgets count from the mean clock arrival at the
registers. Insertion delay costs them nothing, but the spread of arrivals
does. The port registers' arrivals must therefore lie within 0.25 ns (2% of
the period) of the mean. The free tree alone leaves some port registers'
leaves outside that window, so once the block is routed the flow measures
every port register at ss on the extracted wires: the early registers of a
clock net get a clock buffer of their own on that net, beside them, sized for
the arrival nearest the mean, and a late register moves to the nearest clock
net of its own kind (a copy of the same gate, or a leaf of the free tree)
whose registers arrive nearer the mean. Registers more than 0.15 ns from the
mean are moved, and hold is repaired after the move
(``flow/vma/clock_balance.tcl``, in the electrical stage).
Clock-pin slew must stay at or below 150 ps at the typical corner.

The tree is built to these targets at ss_100C_1v60, checked by
``scripts/check_clock_tree.tcl`` on the routed database with its extracted
wires:

============  ===============  ========
clock         insertion delay  skew
============  ===============  ========
``clk``       2.5 ns           0.25 ns
``ring_clk``  2.0 ns           0.15 ns
============  ===============  ========

The skew of ``clk`` is the port budget's 2% of the period, and ``ring_clk``
has about a hundred flops in one region. Insertion delay costs the ports
nothing, so its bound only keeps the tree to about eight buffer levels of
0.25 ns.

Each gate copy drives its flops directly, with no leaf buffer below it. A
slot's flops lie among those of the other eleven slots, and an sdlclkp_4
reaches the 150 ps slew limit at tt near 47 fF, so the groups are small.
The copies have a
tree of their own, built after the free flops' tree, so that the tool does
not balance them against the free flops through extra root buffers. The
macro clock pins are taken off before the tree and hung on the nearest
register leaf after it. Every ``clk0`` pin lies within 250 um of a leaf,
and the four outer ``clk1`` pins, which lay 540 to 680 um from any leaf on
the set outline, get a buffer of their own. Leaves that arrive early get a
buffer ahead of them (0.21 ns at ss). The tree is built and trimmed on a
clock wire estimate fitted to routed clock nets: 1.26 times the layer
estimate inside the tree and 1.25 times on the leaf and gate nets. On run
route-i's placement this construction reads 4.799 ns of insertion and
1.068 ns of skew at ss on the global route, against 6.010 ns and 2.228 ns
for gate copies of about 60 flops with a level of leaf buffers and late
copies moved up the gate tree.

Power grid
----------

Signals use met1 to met4, and met5 carries only the grid. The grid has the
cells' met1 rails, met4 straps only where no macro lies, and met5 straps
across the whole die. The met5 straps cross both vertical sides of each
macro's met4 supply ring and connect to it there. The met4 straps are 1.6 um
wide with one supply pair every 112 um, which costs about 6 of the 122 met4
tracks in each pitch. The met5 straps are 3.2 um wide at 112 um for each net,
and every macro meets three or four straps of each.

The limit is 3% per rail, 54 mV at the typical corner's 1.80 V, with the
specification's 4 mW per macro. With about 30 mW of logic (an estimate) the
block draws about 34 mA. Fed only at the die's two side edges, a met5 strap
of sheet resistance 0.0285 ohm/sq, width ``w`` and pitch ``p`` drops
``J p L^2 R / (8 w)`` at the centre, or about 3.3 mV for a current density
``J`` of 9.7 nA/um2 over ``L`` = 1,641 um, and about as much on the route
outline (5.9 nA/um2 over 2,104.8 um). The met1 rails between met4 straps
add well under 1 mV. The met5 straps are the block's supply pins, and the
real feed along them is distributed, which lowers the drop further.

Timing budgets
--------------

Grant loop
~~~~~~~~~~

The grant loop cannot be pipelined. Bank port decision, budget check and
the counter updates that feed the next grant settle in cycle 2. The estimate
below is for the slow corner (``ss_100C_1v60``) at 0.25 ns input slew and
10 fF load. There the kit's two- and three-input inverting gates take 0.20
to 0.30 ns, and 0.30 ns is used per level.

==========================================================  ======  =====
step                                                        levels  ns
==========================================================  ======  =====
clock to output of the state flops (``sdfxtp_1``)                   0.75
lane-head eligibility and slot entry decode, in parallel    4       1.20
lane claims                                                 2       0.60
per-hart load candidates per bank                           3       0.90
bank port selection                                         2       0.60
load-commit net and its buffer tree                         3       0.90
pending clear, budget and round-robin update                3       0.90
wire across the centre and into the queue region                    0.75
setup of the capturing flop                                         0.40
total                                                       17      7.00
==========================================================  ======  =====

===================================  =======
cycle 2 budget                       ns
===================================  =======
period                               12.50
setup uncertainty                    -0.375
5% late derate on 7.0 ns             -0.35
late-change reserve                  -2.50
left for the loop                    9.275
estimated loop                       7.00
margin                               2.275
===================================  =======

The reserve is kept for the ECO's compare, and section ECO reserve below
gives the rule that checks it.

ECO reserve
~~~~~~~~~~~

After the ECO, each bank's load grant waits for its granted row addresses.
The path runs from the grant through the selection of the granted store's
and load's row addresses, the 9-bit compare and the withhold gate into
``load_commit[b]``, and from there to every consumer of that net. The base
design holds every part of it except the compare and the gate, so the check
adds an estimate for those two to figures measured on the base database.
The compare is placed beside the bank's load-commit driver at the centre,
which the selected addresses pass on their way to the bank's address
registers. Their arrival at those registers is therefore never earlier than
at the compare.

The estimate uses the kit's ``ss_100C_1v60`` Liberty view, the worst arc of
each cell at 0.15 ns input transition and 5 fF load, which suits a compact
gate group:

===================================================  ==========
stage                                                ns
===================================================  ==========
bit compare (``xnor2_1``)                            0.33
three-bit group (``nand3_1``)                        0.23
nine-bit match (``nor3_1``)                          0.42
compare                                              0.98
withhold gate into the commit driver (``a21boi_0``)  0.43
total, taken as ``D_eco``                            1.4
===================================================  ==========

``scripts/check_reserve.tcl`` runs on every base database at the slow corner
with the sign-off derates and propagated clocks. It passes when both rules
hold:

1. Every path through a load-commit net has at least 2.5 ns of setup slack.
2. For every bank ``b`` and every endpoint ``e`` reached through
   ``load_commit[b]``, ``A_row(b) + D_eco + A_e - A_commit(b)`` is at most
   ``T - U - S_e``.

Here ``A_row(b)`` is the latest arrival at the data inputs of bank ``b``'s
two address registers (both granted row addresses, 18 bits),
``A_commit(b)`` the arrival at ``load_commit[b]``, ``A_e`` the arrival at
``e`` through that net, ``S_e`` the setup time of ``e``, ``T`` the 12.5 ns
period and ``U`` the 0.375 ns setup uncertainty. The second rule fails a bank
whose addresses settle so late that the compare would not fit, even where the
load-commit paths keep their 2.5 ns. A bank for which a figure is missing
fails the check.

The retry marks' next state (compare, ``and3``, ``a21o``, ``mux2``) ends at
flops beside the compare, a shorter path than any through the load-commit net
into the queue region. The bar of each bank comes from the marks and the
registered order, and it enters the grant loop at the ``and2b_1`` that
replaces the winner's buffer, so it adds no level to the loop. Both are
covered by the ECO revision's own timing run.

Other cycles
~~~~~~~~~~~~

Figures that rest on the macro's Liberty view are estimates, because the kit
gives that view only at the typical corner. Sign-off derates such instances
by 10% instead of 5%.

* Cycle 3 carries the store data from the row slots to ``din0``. Clock to
  output (0.75 ns), the row and hart selection (two 4:1 levels, 1.7 ns), the
  8:1 lane selection (1.4 ns) and up to about 900 um of buffered wire
  (1.2 ns) into a setup of 0.103 ns (estimate) come to about 5.2 ns.
* Cycle 4 starts the read at the falling edge. ``dout1`` is valid about
  0.53 ns after it at the 27.6 fF limit (estimate), and the return register's
  input arrives at about 7.0 ns with its wire.
* Cycle 5 is the return crossbar (8:1, 1.4 ns) and up to about 1,200 um from
  the channels to the east block on the set outline (about 2,400 um on the
  route outline), about 4 ns.
* The macro's address and mask inputs allow at most 0.04 ns of
  transition. Each is driven by a strong buffer next to the pin, the SDC
  sets that transition on them, and they are listed under the macro-pin
  exception of the sign-off configuration.

The port budgets leave 12.5 - 5.6 - 0.375 = 6.525 ns inside the block on the
west edge, 7.125 ns on the east edge and 5.325 ns on the north edge. The
ingress and east registers sit next to their pins. The north outputs come
straight from the monitor and status registers at the south end of the
spine, about 2,000 um away (2,600 um on the route outline), which takes
about 1.6 ns of buffered wire.

Size
----

The sizing parameter is ``QUEUE_ROWS``, rows per hart, from 3 to 5 and
planned at 4. The queue's data storage is 4 harts x ``QUEUE_ROWS`` x 8 lanes
x 48 bits of scan flops (``sdfxtp_1``, 26.28 um2).

==============  ============  ==========
``QUEUE_ROWS``  queue flops   area (mm2)
==============  ============  ==========
3               4,608         0.121
4               6,144         0.161
5               7,680         0.202
==============  ============  ==========

The request crossbar is the largest block of logic. The customer's estimate
is 39,000 cells. The first synthesis counted 62,947 cells at three rows,
71,033 at four and 80,851 at five (runs/synthesis_size.rst), so
``QUEUE_ROWS`` is 3. One hart then sustains three rows in four cycles, and
the full rate needs two harts.

The planned size is about 64,400 cells at three rows: 64,441 after
synthesis with the late change's 48 hook buffers (section ECO revision), and
63,848 in the sign-off count of run route-c before them. The estimate of
39,000 cannot be met with every unit at its specified function, because the
four queues and the two crossbars are as wide as the interface and the
sixteen macro ports require: each bank port selects among 32 lane heads of
48 bits, and the queue data alone take 4,608 scan flops at three rows. No
logic is added or removed to move the count toward either figure.

Model checking
--------------

The queue ordering, credit, withhold and crossing rules are checked with two
Murphi models under ``model/``, run by ``model/run.sh`` with
rumur, four threads and the verifier compiled with ``-O2 -mcx16``. The run
fails on any assertion, invariant, deadlock or liveness failure and on a run
longer than five minutes.

Models
~~~~~~

``vma_grant.m`` follows the grant pipeline cycle by cycle: ingress register,
row slots with pending bits and in-order retirement, lane heads and
eligibility, hart order with the slot table, budget counter and round-robin
order, lane claims, store and load port selection, the late change's
withhold, the bank registers and the macro cycle one cycle after the grant.
Store data is read from the row slot in the cycle after the grant, as in the
RTL. Both revisions are checked in one run as two start states.

``vma_messages.m`` checks the messages at the west edge (rows against
credits, retirement, credit pulses, grants with the withhold, the core reset)
and one transfer at a time across the ring crossing (request, acknowledge,
held bundle, two-stage synchronizers, both resets, ``busy`` and ``core reset``
responses, shadow writes held by a pending commit). Clock timing is modelled
by counting core edges, three or four between two ring edges (80 MHz against
25 MHz), and a reset is held for two edges of its own clock by its
synchronizer. A message that a state does not expect fails an assertion.

==================  ===========================================================
model               size
==================  ===========================================================
``vma_grant``       3 harts (hart 0 safety, harts 1 and 2 best-effort), 2 lanes,
                    2 banks of one word, 2 row slots per hart, at most 2 rows
                    and 3 elements in flight, 1-bit data, frame of 3 slots
                    (hart 0, hart 0, hart 1), budget 1
``vma_messages``    west edge: 2 harts, 2 row slots, rows of one element,
                    2 banks, frame of 2 slots, budget 1; crossing: 2 request
                    ids, shadow write and ``COMMIT``
==================  ===========================================================

Properties checked:

* Ownership. A granted element is pending in exactly one hart's queue and is
  granted once. Each bank port and each east lane is given at most once per
  cycle, one hart never holds both ports of a bank, and a hart has at most one
  eligible store per bank. The safety hart is granted only in a slot it owns
  while its counter is nonzero.
* Data. A load returns the value of the youngest older store of its hart to
  that word, or a later write of another hart. Two stores of one row to one
  word leave the higher lane's data. In the late change's revision a load and
  a store of one word are never granted in the same cycle.
* Order. No load passes an older store of its hart to its bank, no store
  passes an older access to its bank, no load passes an older element on its
  lane, and rows retire in order.
* Progress. In every cycle in which a hart in the order has a pending
  element, at least one grant stands. Once requests stop, the number of
  pending elements is finite and the slot table puts the safety hart in the
  order in every frame, so every pending element is granted. No deadlock
  state exists.
* Budgets. The safety hart gets at most its budget of granted cycles between
  two slot 0s.
* Credits. Credits held by the address generator, rows in the ingress
  register and the queue, and credits on their way back always add up to
  ``QUEUE_ROWS`` per hart. A row never arrives without a free slot and a
  credit pulse never arrives without a freed slot, also across a core reset.
* Crossing. The core side never samples a bundle that is changing (half
  write), applies each request at most once and only one the ring node took
  (spurious write), never applies a shadow write while a commit is pending,
  and the ring side never captures a changing response bundle. Every request
  taken off the ring is answered exactly once, except those lost in a ring
  reset.

Results
~~~~~~~

==================  ===========  ============  ========  ======
model               states       rules fired   time      result
==================  ===========  ============  ========  ======
``vma_grant``       7,334,064    14,373,504    147 s     pass
``vma_messages``    133,988      577,366       < 1 s     pass
==================  ===========  ============  ========  ======

Times are with four threads on a shared machine. ``vma_grant`` took 147 s to
227 s depending on the load, and the whole run with compilation took 3 min
10 s. Without the limit of three elements in flight, ``vma_grant`` had not
finished after 400 s and 13 million states.

A planted fault, letting a load pass an older store of its hart to the same
bank, is caught after 792,710 states:

.. code-block:: text

   Assertion failed: planted_load_passes_store.m:386.7-100: one hart granted load and store on one bank

With the order assertions removed from the faulty copy, the data check alone
catches it after 2,112,078 states (``load returned a stale value``): a store
row writes lanes 0 and 1 of one word with different data, and a load of the
same hart in the next row reads the word before lane 1 is written.

Counterexamples
~~~~~~~~~~~~~~~

Both were found in the crossing with the core side acting on its
synchronized request from the first cycle after its reset. They are fixed in
the model by the rule below, and the model passes with the rule.

**Write applied twice across a core reset** (wait of 0 to 2 cycles after the reset)

1. The ring node raises the request for a shadow write.
2. The core side applies the write and raises the acknowledge.
3. A core reset is asserted before the ring side sees the acknowledge.
4. In the first cycle after the reset, the request synchronizer still holds
   its reset value 0, which the core side takes as the request seen low.
5. Two cycles later the request, still high, passes the synchronizer and the
   write is applied a second time (``spurious write``).

**Response captured while it changes** (wait of 3 to 5 cycles after the reset)

1. The core side applies a write and raises the acknowledge, and the first
   stage of the ring side's synchronizer catches it.
2. A core reset of two cycles drops the acknowledge.
3. Three cycles after the reset ends, the core side answers the request,
   still high, with ``core reset``. It loads the response bundle and raises
   the acknowledge again.
4. The ring side's second stage still shows the acknowledge from before the
   reset, so the ring side captures the response bundle while it changes
   (``half response captured``).

Fix, now in the RTL: after a core reset ends, the core side ignores the
crossing for 8 core cycles. Only then does it answer a high request with ``core reset``, and it
counts the request as seen low only on a sample taken after that wait. The
model passes with a wait of 6 or more cycles, and 8 leaves two core cycles
of margin. Resetting the synchronizer to 1 instead does not help. The model
then finds the core side answering a request that does not exist, and the
ring side sees an acknowledge without a request.

Decisions
~~~~~~~~~

The interface specification does not settle the following points. The
models use these rules, and the specification should state them.

1. The count that drives ``west_credit`` includes the rows that retire in
   the same cycle. Otherwise a row retired in cycle 2 would give its pulse in
   cycle 4, not cycle 3.
2. The West edge port table says ``west_req_ready`` is low "during and right
   after a core reset", while Resets makes the first cycle after the reset
   the first cycle with ``west_req_ready`` high. The model follows Resets.
   ``west_req_ready`` must be low for at least one cycle in every core reset,
   which the reset synchronizer ensures, so that the address generator
   clears its credits.
3. A withheld load counts as no grant for the budget, the round-robin swap,
   the grant notice, the latency and retirement. Its hart keeps the lane
   claim, so that lane and the bank's load port stay unused in that cycle.
4. The budget counts cycles with at least one standing grant. A frame runs
   from one slot 0 to the next.
5. Store data is selected in cycle 3 by the row slot registered with the
   grant, not by the lane's issue pointer, which has already moved on. A row
   slot freed at the end of cycle ``g`` can be written again at the end of
   cycle ``g + 1`` when a row sent on an older credit is placed in it, so the
   slot is not kept until cycle 5 in general. This is safe because the store
   data is read in cycle ``g + 1``, and the model reaches this case.
6. A request for the node is answered ``busy`` from the start of a transfer
   until its response has been sent. A request taken after that waits in the
   ring side until the synchronized acknowledge of the previous transfer is
   low, and only then raises its request to the core side.
7. A shadow write held by a pending commit is not captured. The core side
   reads the bundle in the cycle in which it applies the write.
8. A ring reset loses the response of a transfer in flight, and the core
   side can still apply that transfer in the next two core cycles through its
   synchronizer. The sentence "a transfer that the core side has already
   applied stays applied" should cover this case.
9. The crossing relies on the ring reset holding the ring node for at least
   one ring clock edge and on a ``ring_clk`` period of at most four ``clk``
   periods. A ring reset released without any ring edge lets the ring side
   see an acknowledge without a request.
10. Every pending element is granted once requests stop only if every safety
    hart with pending rows owns a valid slot and has a nonzero budget. With a
    budget of 0 its rows never retire and its credits never return.
11. Under continuous traffic, the late change alone can withhold a safety
    hart's mailbox load in every slot it owns. The retry marks of section ECO
    revision limit this to one withhold per load. The models do not contain
    the marks, so that bound rests on the argument given there and on the ECO
    revision's test ``mailbox_retry``.

Tests for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===================================================================================
case                                        test
==========================================  ===================================================================================
write applied twice across a core reset     core reset one cycle after the core side acknowledges a ring write: no second write, response ``core reset`` or ``done``, exactly once
response captured while it changes          two-cycle core reset right after the acknowledge rises, ring clock phase swept: one clean response per request
wait after a core reset                     ring write held high through a core reset: no access and no acknowledge in the 8 core cycles after the reset ends
ring reset in a transfer                    ring reset while a write is in the synchronizer: applied at most once, no response, next request answered
credit timing                               two rows of one hart retiring in cycle 2: ``west_credit`` pulses in cycles 3 and 4
credits across a core reset                 core reset with rows and credits in flight: ``west_credit`` high in the first ``QUEUE_ROWS`` cycles, no row without credit
withheld load                               ECO revision, safety load and best-effort store to one word in one cycle: no grant notice, counter unchanged, lane idle, load granted in the next owned slot
store data after retirement                 last store of a row granted, new row of the same hart written into that slot the next cycle: memory holds the old row's data
two stores of one row to one word           store row with lanes 0 and 1 to one word, then a load of the same hart: returns lane 1's data
load behind an older store                  store row then load row of one hart to one bank: the load waits for the store and returns its data
budget exhaustion                           budget 1 and two owned slots: the second owned slot goes to the best-effort harts
shadow write after ``COMMIT``               shadow write right after ``COMMIT``, mid-frame: not acknowledged until slot 0, then applied and answered
ring words back to back                     ``COMMIT`` then two table writes in consecutive ring cycles, then through words without a gap: both writes answered ``busy``, the response waits for the first empty cycle, no word lost or changed (``ring``)
store at a core reset                       ``rst_n`` first sampled low at the end of a store's grant cycle, another store granted in the next cycle: the first is written whole, the second not at all, and every macro input changes only just after a ``clk`` edge (``core_reset``)
mailbox load against a store loop           ECO revision, ``mailbox_retry``: hart 0 owns only slot 5 (budget 1) and has a load of word W at a lane head, hart 2 stores W from a 32-cycle loop that reaches slot 5 every frame: withheld once, hart 2's stores kept out of that bank in the next slot 5, load granted there
==========================================  ===================================================================================

What is left out
~~~~~~~~~~~~~~~~

The ``north_tick`` input is not modelled, so the frame restarts only by
wrapping. The east grant notice and the return path after the macro read are
a fixed delay without stalls and are not modelled, so lane order is checked
at the grant. Each bank holds a single word, so the late change's row compare
always matches. The load data of a same-word load and store of different
harts in one cycle is unspecified in the base revision and is not checked.
Collisions of three harts at once and rows with more than three elements in
flight are not reached at this size. Ring reads, words for other nodes, the
latency monitor and the row-without-credit error path are not modelled.

