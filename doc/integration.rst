Goslarite-VMA integration notes
===============================

Goslarite-VMA is placed once on the chip, between the vector unit's address
generator on its west edge and the vector register file on its east edge.
Its register ring node sits on the chip's register ring at its south edge,
and the time-base tick, status and scan enter and leave at its north edge.
Ports and registers are specified in doc/interface.rst. This note lists what
the chip must provide and what the neighbouring units must do.

Clocks and resets
-----------------

==============  ========================================================================
port            to provide
==============  ========================================================================
``clk``         core clock, 80 MHz in ``func``, 20 MHz in ``shift``
``ring_clk``    ring clock, 25 MHz in ``func``, asynchronous to ``clk``, 20 MHz in ``shift``
``rst_n``       core reset, active low, may fall at any time, low for at least 3 ``clk`` cycles
``ring_rst_n``  ring reset, active low, independent of ``rst_n``, applied to the whole ring
``north_tick``  the global time base's tick, synchronous to ``clk``
==============  ========================================================================

Both resets may change at any time and pass a synchronizer on their own clock
inside the block, so the chip needs no synchronizer of its own. The core
reset acts two ``clk`` edges after ``rst_n`` is sampled low, so ``clk`` must
run while ``rst_n`` is low, also at power-up. The ring reset acts at once, and
the ring master and every other node must be in reset with the block. Either
reset may be asserted alone in mid-traffic. A core reset alone
leaves the ring running and a ring reset alone leaves the core running.
``north_tick`` restarts the slot frame two cycles after its rising edge, so
every block that shares the time base sees the same slot boundaries. It must
come from a register on ``clk``, and a tick held high counts once.

Address generator
-----------------

The address generator keeps one credit count per hart. Every count is zero
while ``west_req_ready`` is low, rises by one for each pulse on
``west_credit[h]`` and falls by one for each row of hart ``h`` that it sends.
It sends a row only against a credit, and a row transfers in every cycle in
which ``west_req_valid`` and ``west_req_ready`` are both high. Elements to be
skipped are sent with all four strobes zero.

``west_req_ready`` is low only during a core reset and the cycles of its
release. The address generator must clear its counts while it is low. After
the reset, ``QUEUE_ROWS`` pulses per hart arrive on ``west_credit`` in
consecutive cycles, and rows can follow as their credits come in.

A row sent without a credit that finds its hart's queue full is discarded,
returns no credit and sets ``north_error``. To reach the block's full rate the address generator must
send a row in the cycle after a credit pulse arrives. Even then one hart
alone sustains ``min(QUEUE_ROWS, 4)/4`` rows per cycle, so at
``QUEUE_ROWS`` = 3 the full rate needs rows of two harts interleaved.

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
it has outstanding at the block, or the response waits. The block handles one transfer at a time, and a second request that
arrives before the first has been answered gets status ``busy`` and must be
repeated. A request during a core reset gets status ``core reset`` and
changes nothing. A shadow write while a commit is pending is answered only
after the commit has taken effect at the next slot 0, and the master must
allow for up to one frame more before that response.

Software sets the slot table, the budgets and each hart's ``LAT_LIMIT`` after
a core reset. Until ``LAT_LIMIT`` is written, no overrun is reported. In the
base revision the hypervisor must never map one word to two partitions. The
ECO revision permits shared mailbox words. There a safety hart's load of a
shared word is delayed at most once, until that hart's next owned slot with
budget left, whatever the best-effort harts store.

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

In ``shift`` both scan controls are 1 and both clocks run at 20 MHz. The
scan ports then have a budget of 20 ns. With ``north_scan_mode`` high the
reset ports drive the flops' resets directly. The tester must therefore hold
``rst_n`` and ``ring_rst_n`` high while shifting. In ``func`` both scan
controls must be tied to 0.

Pins and timing
---------------

=====  ============================================================  ======  ======  ========
edge   ports                                                         layer   clock   budget
=====  ============================================================  ======  ======  ========
west   ``west_req_*``, ``west_credit``                               met3    clk     5.6 ns
east   ``east_grant_*``, ``east_load_*``                             met3    clk     5.0 ns
north  ``clk``, ``rst_n``, ``north_tick``, ``north_overrun``,        met2    clk     6.8 ns
       ``north_error``, ``north_scan_*``
south  ``ring_clk``, ``ring_rst_n``, ``south_ring_*``                met2    ring    16 ns
=====  ============================================================  ======  ======  ========

West and east pins are centred on the die's height, ordered by lane from
lane 0 at the south end, with the row's control pins between lanes 3 and 4.
North and south pins are centred on the spine, 813.1 um from the west edge. Budgets are the
external input and output delays in ``func``, counted from the mean clock
arrival at the block's port registers. Every input is assumed to be driven
by ``sky130_fd_sc_hd__buf_2`` and every output to carry 20 fF. The
asynchronous resets have no budget.

Power
-----

The block's supply pins are its met5 straps, which run across the whole die
and can be joined anywhere along their length. The block's own static drop
stays within 3% per rail from those pins. The drop of the chip's grid up to
the pins comes on top of that and must be budgeted at the chip level.

Hand-off
--------

Both revisions, base and ECO, are handed over with GDS, LEF, Liberty, netlist,
SPEF and SDC. They have the same pins, outline and timing budgets and differ
only in the withhold rule for shared words.
