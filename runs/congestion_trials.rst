Congestion trials at placement
==============================

The first placement (run ``place-b``, commit ``4aaee12``) overflowed its
global route estimate by 474,575, 152% of the derated met1 to met4 tracks.
Before any further full run, short trials took the netlist through the
floorplan and grid, a global placement without timing at 50% density, the
legalizer and a global route of three rip-up rounds (30 in one case), with
the flow's layer adjustments (0.45, 0.35, 0.1, 0.1). Each trial took about
six minutes on four threads. Their figures compare the trials with each
other and are not sign-off figures: the clock nets are still unbuffered,
and no repair ran.

Cause
-----

A sample of the nets longer than 500 um, traced back to their launching
registers, showed where the wire went. Half of them carried store data:
each lane head (``queue[h].lsq.slot[r].data_q`` behind ``lane_pointer``)
fanned out to the eight banks' store multiplexers, which the placer spread
along the spine next to their macros, so every lane head crossed the die up
to eight times.

.. code-block:: text

   _017214_ 3 loads: starts 6 {queue[2].lsq.lane_pointer[18]} ... {queue[2].lsq.slot[0].data_q[216]}
            ends {memory[0].bank_unit.sram.macro/din0[0]} {memory[1].bank_unit.sram.macro/din0[0]} ...

The rest were the ingress row bus to the twelve row slots, the queue
state that the arbiter reads, the scan enable and the unbuffered clocks.
Cells placed in the 30 to 45 um margins beside the macro columns and above
and below them added long nets of their own.

Fixes
-----

* The store data are merged per lane first (``lane_sum``, one kept 36-bit
  sum per lane and bank) and then across lanes, from a registered select
  per bank, hart and lane. Synthesis fell from 71,422 to 65,149 cells.
* The side, top and bottom margins are kept free of cells during global
  placement.

============  =================  ==============================  =========  =========  ===============================
trial         netlist            outline, placement              HPWL (m)   GR (m)     met1 / met2 / met3 / met4 use
============  =================  ==============================  =========  =========  ===============================
v0            ``3af7971``        planned, not legalized          7.55       11.22      292% / 247% / 138% / 150%
v1            lane sums          planned, not legalized          6.48       9.37       185% / 203% / 117% / 126%
v1d           lane sums          planned, legalized              n/a        9.67       142% / 204% / 106% / 127%
v1c           lane sums          planned, margins kept free      5.59       8.59       130% / 170% / 102% / 111%
v1c, 30       lane sums          as v1c, 30 rip-up rounds        5.59       9.88       153% / 184% / 115% / 123%
f2            lane sums          1,741.2 x 2,263.56 um           n/a        9.00       94% / 120% / 85% / 94%
f1            lane sums          1,841.2 x 2,393.56 um           n/a        9.03       73% / 92% / 70% / 70%
============  =================  ==============================  =========  =========  ===============================

Trials v0 and v1 were not legalized, so some cells still overlapped the
macros and their figures are high. The outlines of f2 and f1 keep the
cross and the 1.3 aspect ratio, with a street of 450 and 500 um, a spine of
300 and 400 um and channels of 60 and 80 um.

Result
------

The two fixes cut the estimated wire by about a quarter, but at the planned
outline the demand still exceeds the derated tracks by half, and 30 rounds
of rip-up made it worse (402,117 overflow). No placement setting closes
that gap, because the free core is fixed by the 45% target and the cross
between the macro columns. The first full pass therefore runs twice: once
on the planned outline, to show every open item there, and once on the
f1 outline, where the global route nearly fits, to take every later stage
through to sign-off. Closing the planned outline needs a further cut in the
wire of the queue and crossbar, and stays open in ``signoff/pending``.
