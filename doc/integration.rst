Goslarite-VMA integration notes
===============================

Goslarite-VMA is placed once on the chip, between the vector unit's address
generator on its west edge and the vector register file on its east edge.
Its register ring node sits on the chip's register ring at its south edge,
and the time-base tick, status and scan enter and leave at its north edge.
Ports and registers are specified in the Goslarite-VMA interface. This note lists what
the chip must provide, what it can rely on, and the views it receives.

Outline and pins
----------------

The block is a hard macro of 1,679.8 x 2,183.74 um (class ``BLOCK``). Its
abstract obstructs met1 to met5 over the whole outline, so nothing of the
chip may be routed across it. Signal pins sit on the outline:

=====  ======  =====  ===================================  ============================================================
edge   layer   pins   pin centres (um)                     ports
=====  ======  =====  ===================================  ============================================================
west   met3    393    y = 959.82 to 1,226.38               ``west_req_*``, ``west_credit``, lane 0 at the south end
east   met3    304    y = 989.74 to 1,195.78               ``east_grant_*``, ``east_load_*``, lane 0 at the south end
north  met2    28     x = 826.85 to 839.27                 ``clk``, ``rst_n``, ``north_tick``, ``north_overrun``,
                                                           ``north_error``, ``north_scan_*``
south  met2    68     x = 816.27 to 847.09                 ``ring_clk``, ``ring_rst_n``, ``south_ring_*``
=====  ======  =====  ===================================  ============================================================

The positions are those of the abstract of run ``route-c``. The floorplan
places the pins by rule from the outline, and the ECO keeps them, so both
revisions have the same pins. West and east pins are centred on the
street between the inner macro rows, one pin per met3 track, in the lane
order given in the specification (section Floorplan, Pins). North and
south pins are centred on the spine, whose centre line is 832.4 um from the
west edge. Pin
shapes are 0.3 x 0.8 um on met3 and 0.14 x 0.485 um on met2.

Clocks
------

==============  ================  ================  ==============================================
port            ``func``          ``shift``         relation
==============  ================  ================  ==============================================
``clk``         12.5 ns (80 MHz)  50 ns (20 MHz)    core clock, enters at the north end of the spine
``ring_clk``    40 ns (25 MHz)    50 ns (20 MHz)    asynchronous to ``clk``, enters at the south end
==============  ================  ================  ==============================================

The two clocks need no phase relation. The ``ring_clk`` period must be at
most four ``clk`` periods (50 ns with ``clk`` at 12.5 ns), so that the core
side's eight-cycle wait after a core reset outlasts the ring side's capture
of an earlier response. Every path between them passes the ring
crossing's handshake and synchronizers inside the block. The block's own
timing assumes 0.375 ns of setup and 0.05 ns of hold uncertainty on both
clocks, which must cover the jitter of the chip's clock sources.

Every input is sampled and every output driven by a register on its
edge's clock. The budgets below are the external input and output delays,
counted from the mean clock arrival at the block's port registers. The
Liberty views carry the block's insertion delay from the clock pin to
those registers, so the chip balances its own leaves against that
arrival and not against the clock pin.

=====  =====================================  ======  ===========  ============
edge   ports                                  clock   ``func``     ``shift``
=====  =====================================  ======  ===========  ============
west   ``west_req_*``, ``west_credit``        clk     5.6 ns       20 ns
east   ``east_grant_*``, ``east_load_*``      clk     5.0 ns       20 ns
north  ``north_*`` except scan chain 8        clk     6.8 ns       20 ns
north  ``north_scan_in[8]``,                  ring    6.8 ns       20 ns
       ``north_scan_out[8]``
south  ``south_ring_*``                       ring    16 ns        20 ns
=====  =====================================  ======  ===========  ============

Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and
every output to carry 20 fF. The resets have no budget. Their paths inside
the block are bounded to one core period.

Resets
------

Both resets are active low, may fall at any time, and pass a two-stage
synchronizer on their own clock inside the block, so the chip needs no
synchronizer of its own. Either may be asserted alone in mid-traffic. A
core reset alone leaves the ring running, and a ring reset alone leaves
the core running on its active table.

``rst_n`` takes effect at the second rising edge of ``clk`` that samples it
low, and the reset ends at the second rising edge that samples it high.
``clk`` must therefore run while ``rst_n`` is low, at power-up too, and
``rst_n`` must stay low for at least three ``clk`` cycles (37.5 ns in
``func``). The first cycle after the reset is slot 0 and has
``west_req_ready`` high. The exact cycles are in the Goslarite-VMA
interface, section Resets.

``ring_rst_n`` acts at once and is released through its synchronizer on
``ring_clk``, which must run for the release. The ring master and every
other node must be in reset whenever ``ring_rst_n`` is low.

At power-up, both clocks are started and both resets held low for at
least three cycles of their own clock. Software then writes the slot
table, the budgets and each hart's ``LAT_LIMIT`` through the ring.

``north_tick`` restarts the slot frame two cycles after its rising edge,
so every block that shares the time base sees the same slot boundaries. It
must come from a register on ``clk``, and a tick held high counts once.

Address generator
-----------------

The address generator keeps one credit count per hart. Every count is zero
while ``west_req_ready`` is low, rises by one for each pulse on
``west_credit[h]`` and falls by one for each row of hart ``h`` that it sends.
It sends a row only against a credit, and a row transfers in every cycle in
which ``west_req_valid`` and ``west_req_ready`` are both high. Elements to be
skipped are sent with all four strobes zero.

``west_req_ready`` is low only during a core reset and the cycles of its
release. After the reset, ``QUEUE_ROWS`` pulses per hart arrive on
``west_credit`` in consecutive cycles, starting in the first cycle with
``west_req_ready`` high. A hart's first row may be sent in that cycle,
against the credit pulse of that cycle.

A row sent without a credit that finds its hart's queue full is discarded,
returns no credit and sets ``north_error``. To reach the block's full rate
the address generator must send a row in the cycle after a credit pulse
arrives. Even then one hart alone sustains ``min(QUEUE_ROWS, 4)/4`` rows per
cycle, so at ``QUEUE_ROWS`` = 3 the full rate needs rows of two harts
interleaved.

Register file
-------------

The east edge has no ready signal. The register file must take every
lane's data in the cycle it arrives. For each granted load, the block raises
``east_grant_valid[l]`` with the hart on ``east_grant_hart`` exactly 3 cycles
before the data appear on ``east_load_valid[l]``, ``east_load_hart`` and
``east_load_data``. The register file reserves lane ``l``'s write port for
that cycle when it sees the notice. Element ``i`` of a row always returns on
lane ``i``, and one hart's loads on one lane return in program order. Lanes
whose valid bit is low carry zero, and every east output is zero during a
core reset. Loads whose notices were given in the last three cycles before
the core reset takes effect never return data, and the register file must
drop those reservations.

Register ring
-------------

The ring node forwards every word that is not a request for ``RING_NODE``
unchanged, two ``ring_clk`` cycles after it arrives. It takes its own
requests off the ring and sends the response later, in place of the first
empty cycle that reaches it once the response is ready. The ring master must
therefore leave empty cycles on the ring, at least one for every request that
it has outstanding at the block, or the response waits. The block handles
one transfer at a time, and a second request that arrives before the first
has been answered gets status ``busy`` and must be repeated. A request
during a core reset gets status ``core reset`` and changes nothing. A shadow
write while a commit is pending is answered only after the commit has taken
effect at the next slot 0, and the master must allow for up to one frame
more before that response.

Until ``LAT_LIMIT`` is written, no overrun is reported.

Power
-----

``VPWR`` and ``VGND`` are the block's only supply pins, both on met5. Each
net has 20 horizontal straps, 3.2 um wide at a pitch of 112 um, that run the
whole core width, and a few shorter pieces. The straps end at the core boundary, 5.06 um inside the west edge
and 5.40 um inside the east edge, where the block has no met5 of its own.
met5 is the kit's top layer, so the chip cannot cross the block with a
grid. It continues each strap across the west and east edges at the same
height and width, which joins it to the block's strap in that margin.

The specification's limit of 3% per rail (54 mV at 1.80 V) is the block's
whole share of the static drop, counted from its met5 pins to its cells
with 4 mW per macro. The drop of the chip's grid up to the strap ends adds
to it and must fit in the chip's own budget. Run ``route-c`` measured
2.69 mV on ``VPWR`` and 2.98 mV on ``VGND`` (0.17%) with every strap fed
along its whole length, and a power of 135.9 mW (75 mA) on the sustained
workload at ``tt_025C_1v80``. Fed only at the strap ends the drop is
larger, about 3.3 mV at the centre by the specification's estimate
(section Power grid). That run's route still has shorts, so its figures
are not final, and the power rests on the macro's typical-only view.

Scan
----

=====================  ===  =====  ============================================================
port                   dir  width  use
=====================  ===  =====  ============================================================
``north_scan_mode``    in   1      1 in test, bypasses both reset synchronizers
``north_scan_en``      in   1      1 to shift, also holds the macros' chip selects inactive
``north_scan_in``      in   9      chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``north_scan_out``     out  9      chain outputs
=====================  ===  =====  ============================================================

In ``shift`` both scan controls are 1 and both clocks run at 20 MHz. With
``north_scan_mode`` high the reset ports drive the flops' resets directly,
so the tester must hold ``rst_n`` and ``ring_rst_n`` high while shifting
and change them only with the clocks stopped. In ``func`` both scan
controls must be tied to 0. In run ``route-c`` the core chains hold 1,001
or 1,002 flops each and the ring chain 101. The ECO revision adds 16 flops
to the core chains, and its chain lengths come from its final run.

Views
-----

``make views`` writes one folder per revision, ``build/vma/handoff`` for the
base and ``build/vma-eco/handoff`` for the ECO revision
(``make views BUILD=build/vma-eco``, after the ECO stage has written its
routed database). A revision's views belong together and must not be
mixed with the other revision's.

=============  ==========================  ==================================================================
view           file                        contents
=============  ==========================  ==================================================================
layout         ``vma.gds``                 full layout, cells and macros included, top cell ``vma``
abstract       ``vma.lef``                 outline, pins and obstructions
netlist        ``vma.v``                   final netlist, and ``vma_power.v`` with supply connections
timing         ``vma_CORNER.lib``          one Liberty view per corner, functional mode
parasitics     ``vma_CORNER.spef``         one SPEF per corner, extracted from the routed layout
constraints    ``vma_func.sdc``,           one SDC per mode, as the block was timed
               ``vma_shift.sdc``
=============  ==========================  ==================================================================

==================  ==========================  ================  ====================================
corner              cell library                interconnect      used for
==================  ==========================  ================  ====================================
``ss_100C_1v60``    ``sky130_fd_sc_hd`` ss      maximum           setup
``ff_n40C_1v95``    ``sky130_fd_sc_hd`` ff      minimum           hold
``tt_025C_1v80``    ``sky130_fd_sc_hd`` tt      nominal           power and clock slew
==================  ==========================  ================  ====================================

The interconnect corners are the kit's OpenRCX rules at maximum, minimum
and nominal wires. Each Liberty view is written from the routed database
with its corner's SPEF, propagated clocks and the functional constraints,
one corner per tool session. It models the block for ``func`` only.
Timing of the scan ports in ``shift`` uses the netlist, the SPEF and
``vma_shift.sdc``. The macro has only a typical Liberty view, which the
block's timing derates by 10%, so every macro arc in the views is an
estimate.

The SDCs are written by the timer and source nothing. Their port delays
are numbers, each given against the clock pin of one register inside the
block (``-reference_pin``), so that at every corner they count from the
mean clock arrival. They apply to the block's own netlist and SPEF and not
to the Liberty view.

``make views`` reads every view back with the tool that takes it, and fails
when one can't be read: the abstract and each Liberty view in OpenROAD,
each Liberty view in Yosys, the GDS in KLayout (top cell ``vma``, bounding
box equal to the die), and each SDC in OpenROAD on the netlist, where every
object it names must exist, with the SPEF of every corner. Its report is
``reports/views_read.txt`` in the revision's build folder.

Revisions
---------

The base and ECO revisions have the same outline, pins, supply straps,
clock tree, timing budgets and reset behaviour. They differ only where
the late change acts (Goslarite-VMA specification, section ECO revision):

================================  ========================================  ========================================================
item                              base                                      ECO
================================  ========================================  ========================================================
granted load and store to the     both granted, the load returns            the store is granted and the load withheld for that
same word in one cycle            unspecified data                          cycle, then granted later with the word as stored
shared words between partitions   never, the hypervisor must prevent them   allowed, a safety hart's load is withheld at most once
cells                             as routed                                 184 added and 16 changed by the specification's
                                                                            estimate, among them 16 retry-mark flops on existing
                                                                            ``clk`` leaves and in the core scan chains
database                          ``build/vma/6_final.odb``                 ``build/vma-eco/6_final.odb``, made by the ECO script
                                                                            from the base's routed database
================================  ========================================  ========================================================

The base revision is the choice when the hypervisor maps every word to one
partition. The ECO revision is the choice when partitions share mailbox
words, once the safety case accepts its bound. A safety hart's load of a
shared word is then delayed at most once, until the next cycle in which
that hart leads the order with budget left and no older load of its own
waits for the bank. Software and the ring see the same registers in both
revisions. Because the pins and the outline are the same, the chip can
change revisions by swapping the whole hand-off folder.
