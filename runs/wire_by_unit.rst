Wire by unit on the set outline
===============================

The outline trials (``outline_trials.rst``) left about 3 m of the 5 m of
placed wire on anonymous nets of the flat netlist, which
``scripts/wire_by_source.tcl`` can only list by cell type. This run names
every cell after its unit and sums wire, overflow and cell area by unit, so
that the data-flow change for the set outline can start from measured
figures.

Run
---

The run used commit ``2c1034e`` in a separate checkout, on four threads.
Its setup had the set outline's floorplan values (west margin 30 um, east
margin 45 um, spine 238.6 um, street 350 um, 1,679.8 x 2,183.74 um) and the
layer adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4, as in run
route-c. ``make cts`` built the clock-tree database, and a global route of
10 rip-up rounds without the repair on routed wires followed, as in the
outline trials.

Synthesis differs from the flow in naming only. After the ABC recipe of
``flow/vma/synth.tcl``, Yosys ``autoname`` gives each anonymous cell the name
of a neighbouring wire, and those wire names are hidden again, so that the
flow's net queries find the same nets. The netlist has the flat netlist's
64,441 cells and its wires. Every cell of a unit then carries the unit path
(``queue[2].lsq.slot[1].data_q[17]_sky130_fd_sc_hd__dfxtp_1_Q``).

Synthesis with the unit boundaries kept (``read_slang --keep-hierarchy``, no
flattening before ABC) gave 87,245 cells, 35% more, because ABC then
optimizes each unit alone: 66,613 logic cells against 47,726 and 12,502
buffers against 8,585. That netlist is not the design, and it was not
placed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            209837        221934          105.76%            12 /  2 / 55042
   met2            240880        304605          126.46%             2 / 18 / 99483
   met3            252168        226590           89.86%            10 /  2 / 29541
   met4            171419        166974           97.41%             2 / 10 / 39567
   Total           874304        920103          105.24%            26 / 32 / 223633

The global route reproduces route-c (105.3% demand, overflow 211,566). The
placed half-perimeter wire is 4.967 m, 2.801 m of it vertical, over 70,842
nets, and the cells cover 0.581 mm2 (43% utilization).

The figures below come from ``scripts/wire_by_unit.tcl`` on the clock-tree
database with the router's congestion report
(``CHECK_DB=build/vma/5_cts.odb CONGESTION_REPORT=build/vma/reports/route_congestion.rpt``).
On a netlist without unit paths in its cell names, the script lists the
logic as unassigned, and it stops when the congestion report holds no
routing cell.

Results
-------

``scripts/wire_by_unit.tcl`` gives each net to the unit of its driver.
Repair and hold buffers take the unit of the net that they repeat, and the
scan stitch's share of a flop output (the extra span to the next flop's
``SCD``) counts as scan. The overflow of each routing cell in the router's
congestion report is shared equally among the nets listed for it. The
router lists 20,000 cells with 68,470 of the 223,633 overflow (31%), so the
shares are of that sample. Cell area is placed by cell centre in the
regions of ``floorplan_regions``. The street column includes the east end,
and the spine includes its arms beside rows 2 and 3 and the ring region.

===================================  =======  ========  ========  =========  ======  ======  =====
unit                                 wire     vertical  overflow  cell area  street  centre  spine
                                     (m)      (m)       share     (mm2)
===================================  =======  ========  ========  =========  ======  ======  =====
queue (4 harts)                      1.869    0.970     36.7%     0.311      51%     4%      44%
store address selection (1)          0.802    0.489     18.2%     0.039      40%     10%     41%
ingress                              0.609    0.348     15.6%     0.029      61%     15%     20%
request crossbar (lane sums)         0.437    0.246     10.0%     0.057      61%     20%     18%
slot arbiter                         0.280    0.206     5.9%      0.019      3%      22%     75%
scan                                 0.240    0.140     1.6%      0.004      46%     4%      48%
load address selection (2)           0.175    0.115     5.5%      0.016      0%      24%     75%
clock tree                           0.169    0.093     1.9%      0.026      46%     4%      44%
port buffers                         0.122    0.045     1.8%      0.010      90%     0%      9%
queue bank masks (3)                 0.096    0.064     1.6%      0.017      15%     20%     65%
return crossbar and east register    0.062    0.017     0.0%      0.026      100%    0%      0%
ring, monitors, resets, rest         0.104    0.067     1.3%      0.028
===================================  =======  ========  ========  =========  ======  ======  =====

(1) Cells named ``memory[b].bank_unit``. Of their 4,496 cells, 1,808 are the
store row selection named after the bank's ``store_row`` input. The rest are
the bank registers, the last gate of the store data merge and the return
registers (7% in the channels).

(2) Cells named after ``load_row``, the request crossbar's output to the
bank address registers.

(3) Cells named after ``load_banks``, the queue's registered load masks
that the slot arbiter reads.

Where the overflow lies: 45.1% over the macros next to the street, 29.7% in
the street, 15.6% in the spine outside the centre, 8.4% in the centre and
0.8% in the channels. Within the queues, the eligibility logic
(``load_banks_next``, 3,445 cells per hart) and the row slots (``data_q``,
``bank_q``, ``row_q``) carry most of the wire. Within the crossbar,
``lane_sum`` has 7,489 cells and the registered ``source_select`` 1,841.

Changes that would cut the most wire
------------------------------------

The queue, the address selection, the ingress row bus and the lane sums
carry 3.9 m of the 5.0 m and 86% of the overflow read. The wire savings
below are estimates from these figures, not trials.

**Row slots organized by lane.** The ingress register drives each of about
390 row bits to twelve row slots (four harts of three rows), and the
placer spreads every hart's slots over the whole street and the spine's
arms, so the ingress unit takes 0.61 m, nearly all of it on this row bus. If the row slots of one lane (all harts
and rows) form one group beside that lane's west pins together with that
lane's lane sums, each row bit spans one of eight groups. A net over an
eighth of the region is about 0.35 times as long (the square root of 1/8),
so the row bus would take about 0.21 m and the lane data to the lane sums
would stay inside the group: a saving of about 0.4 m, most of it in the
street. The cell count does not change, and no path in the grant loop
moves. The cost is that each hart's eligibility logic, which reads the bank
masks of all eight lanes, then spans all eight groups. Those masks
(``bank_q`` and ``head``) carry about 0.3 m now, and they would have to be
kept as registered per-lane summaries to keep this gain.

**Store candidate rows formed in the queue.** The store row selection
(1,808 cells) sits in the spine and the street and reads every lane row
(288 bits) and every store lane mask (256 bits) of all four harts. A hart
has at most one eligible store per bank, and both inputs are registered
queue state, so each queue can form its eight store candidate rows during
its head preparation in cycle 1 and register them (72 flops per hart).
The centre then keeps a 4:1 select per bank by ``store_win``. With 288
registered bits in place of 544 inputs and no selection in the spine, about
half of the 0.80 m of this group, 0.4 m, would go, most of it vertical.
The cost is 288 scan flops (about 7,600 um2, 1.3% of the cell area) and one
more gate level on the head preparation path, which has 0.9 ns of slack at
placement. The load rows depend on the cycle's lane claims and stay in the
centre, but with the store half gone they can be placed beside the arbiter
within the centre's density.

**Encoded store source selects.** The 256 registered selects (one per bank,
hart and lane) each run from the crossbar's registers to one lane group.
Encoded as a hart, a lane and a valid bit per bank (48 flops), one bus would
reach every lane group and be decoded there. The selects and their logic
carry 0.085 m, so the saving is about 0.05 m for 208 fewer flops and 64
small decoders. It is worth doing with the lane organization above, but
does not close the gap alone.

Together the first two changes would remove about 0.8 m (16% of the placed
wire), most of it in the street and the spine. If the demand fell in
proportion, it would drop from 105% to about 89% of the tracks, with met2
still near 106%, so the set outline needs both changes and a trial on it
to show whether they are enough.

Not checked
-----------

The wire is the half-perimeter on the clock-tree database, not the global
route's wire. Unit names come from ``autoname``, which names a cell after a
neighbouring wire, so a cell at a unit boundary can carry the name of the
other unit. The queue total includes some crossbar logic that synthesis
merged into the lane data read, and the address selection appears under
the bank names. The overflow shares cover the 31% of the overflow that the
router lists, and the share per net ignores which layer overflowed. No
repair after global route, detailed route or timing on the routed wires was
run, and the savings above are not yet measured.
