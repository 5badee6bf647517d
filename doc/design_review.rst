Goslarite-VMA design review
===========================

The plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Each finding below was shown
with a concrete failing case, and the plan was then fixed. Rows 16 to 19
come from a second review of the specification and the RTL, row 20
from the late change's testbench, and rows 21 to 25 from a review of the
route outline (``runs/dataflow_trials.rst``), whose figures come from trial
G1e35 after the clock tree. Row 26 comes from the records of run route-g
(``runs/route_seventh.rst``), rows 27 to 29 from those of runs route-h1 and
route-h2 (``runs/route_eighth.rst``, ``runs/clock_tree_analysis.rst``),
rows 30 and 31 from those of run route-h3, row 32 from those of runs
route-i and route-i1 (``runs/route_ninth.rst``), row 33 from the
antenna trial of ``runs/route_tenth.rst``, row 34 from runs route-l1 and
route-l2 there, row 35 from run eco-l2 (``runs/eco_trial.rst``), rows
36 and 37 from a review of the constraints against the RTL and the
specification (``runs/route_eleventh.rst``), and row 38 from run route-m's
sign-off (``runs/route_twelfth.rst``). Rows
21, 22, 25, 29, 31, 33, 35 and 38 are open, and row 32 for setup. Bench runs
are named by their ``test`` argument. Models are in ``model/``, flow checks in
``scripts/`` and run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A row sent in cycle 0 returns its credit in cycle 3, and the next row
       against it can follow in cycle 4. One hart alone then sustains only
       ``QUEUE_ROWS/4`` rows per cycle, 192 bits per cycle at
       ``QUEUE_ROWS`` = 3, short of the block's 256.
     - serious
     - The 4-cycle credit loop and the per-hart rate
       ``min(QUEUE_ROWS, 4)/4`` rows per cycle are specified, and the block's
       rate is measured with two or more harts.
     - ``test=workload`` (block figure), ``test=single_hart`` (per-hart
       rate)
   * - 2
     - A safety hart's row that arrives in a slot it does not own waits for
       its next slot. A fixed uncontended latency of 6 cycles held only
       for some arrivals.
     - serious
     - Uncontended is defined as eligible and unopposed in the first cycle at
       the lane head, which gives 6 cycles. Any slot wait adds to it.
     - ``test=workload`` (uncontended figure), ``test=slots`` (waits against
       the table)
   * - 3
     - Only data left the east edge, and the register file could not use the
       fixed latency after the grant to schedule its write port.
     - serious
     - Grant notice ports ``east_grant_valid`` and ``east_grant_hart`` are on
       the pins one cycle after the grant, and the data follow exactly 3
       cycles after the notice.
     - every bench run checks each notice against its data, cycle for cycle,
       above all ``test=random`` and ``test=workload``
   * - 4
     - With budgets on best-effort harts, a best-effort hart with a small
       budget was refused slots that nobody used, which capped a single
       stream at 64 bits per cycle.
     - serious
     - Budgets belong to the safety harts only and count owned slots used. A
       slot that its owner does not use always goes to a best-effort hart.
     - ``test=slots`` (a safety owner runs out of budget and a best-effort
       hart takes the rest of the frame)
   * - 5
     - Rows that retire together needed several credits in one cycle on a
       one-bit-per-hart port. Separate best-effort orders per bank port could
       grant two harts loads on one east lane. After a core reset the address
       generator kept credits that no longer matched the empty queues.
     - minor
     - Credits return one per hart per cycle. One hart order serves every port
       in a cycle. The address generator clears its credit counts while
       ``west_req_ready`` is low.
     - ``test=conflict`` and ``test=no_credit`` (rows retiring together),
       ``test=lanes`` (one hart per lane, with every notice compared against
       the model), ``test=core_reset``
   * - 6
     - In the ECO revision, a best-effort hart that stores to a shared word
       in every slot of safety hart 0 makes the block withhold hart 0's load
       of that word every time, and the load can starve.
     - serious
     - The withhold rule is kept as required. The specification states the
       exception to isolation for shared words and its bound, one owned slot
       per same-word store of another hart, and the latency monitor reports
       any overrun.
     - ``model/vma_grant.m`` (ECO revision, run); an ECO-revision bench run
       with a repeated same-word store (planned with the ECO)
   * - 7
     - The ECO's compare and gate into the commit (``xnor2``, ``nand3``,
       ``nor3``, one gate) take about 1.9 to 2.4 ns at the slow corner, more
       than the 1.5 ns first reserved, and the base design had no path from
       the address selection to the commit for the ECO to use.
     - serious
     - Each bank has one named load-commit net that every consumer of the load
       grant reads, and every path through those nets keeps 2.5 ns of setup
       slack. The granted row addresses are selected in cycle 2.
     - ``scripts/check_reserve.tcl`` on the placed base database
       (``runs/place_first.rst``); on the routed database and in the ECO
       revision's own timing run (planned)
   * - 8
     - A ring write that lands in the shadows after a commit but before slot 0
       joins that commit. One entry of the next table then runs with the old
       budgets.
     - serious
     - Shadow writes are held back and not acknowledged while a commit is
       pending, and a status bit shows the pending commit.
     - ``test=ring`` (shadow writes issued right after a commit, mid-frame)
   * - 9
     - A ring write accepted while the core was in reset was applied after the
       reset, and a second write could reload the crossing's bundle into half
       a write.
     - serious
     - One transfer is outstanding at a time, every request gets a response
       that reports a core in reset, the bundle registers have no reset, and
       the ring node's release through its own synchronizer is specified.
     - ``test=core_reset`` and ``test=ring_reset``, each in mid-traffic with a
       ring access in the first cycle after the reset ends
   * - 10
     - The plan left open whether a scan shift could write the macros,
       whether ``north_tick`` acts on its level or its edge, whether the bank
       address and data registers are reset, and how the latency monitor
       saturates and where its threshold comes from.
     - minor
     - Chip selects are held inactive while ``north_scan_en`` is high. A
       rising edge of ``north_tick`` restarts the frame once. The bank address
       and data registers have no reset. The monitor saturates at 255, and
       ``LAT_LIMIT`` resets to 0xFF.
     - ``test=tick``, ``test=slots`` (monitor figures and overrun); the scan
       shift simulation through every chain and the four-state simulation
       after reset (``make scan-shift``, ``make four-state``,
       ``runs/route_first.rst``)
   * - 11
     - The queues' 6,144 scan flops (26.28 um2 each), the ingress register
       and the lane selects come to 0.20 mm2 against the 0.21 mm2 of the
       street's west half, 95% before any buffer.
     - serious
     - Regions are sized from cell area at no more than 60% local density.
       The queue region takes about 0.55 mm2 in most of the street and the
       spine beside it.
     - ``runs/place_first.rst`` (density and congestion maps),
       ``scripts/check_floorplan.tcl``
   * - 12
     - The 32 lane heads of 48 bits, about 1,600 nets, had to reach a
       crossbar at the centre through about 1,200 street tracks.
     - serious
     - The data crossbar is distributed inside the queue region. Each lane
       merges its heads into one 36-bit sum per bank, and cycle 2 carries
       only control fields and 9-bit row addresses. Not closed: the routed
       pass still overflows at the planned outline.
     - ``runs/congestion_trials.rst``, ``runs/route_first.rst`` (global
       route overflow of runs ``route-a`` and ``route-b``)
   * - 13
     - Budget ranking, two sequential best-effort passes and a 32:1 data
       selection in cycle 2 summed to about 13.9 ns at the slow corner before
       the reserve, against the 12.5 ns period.
     - serious
     - The budget counts owned slots and is checked from a register, one hart
       order serves the cycle, lane claims and bank selection run side by
       side, and the data selection moved to cycle 3 behind registered grants
       and issue pointers.
     - placed-timing run at the slow corner with scan, clock gates, 5% OCV
       and uncertainty, ``scripts/check_reserve.tcl`` on the placed database
   * - 14
     - Sign-off's ``utilisation_pct`` counts the macros, so 45% on it would
       need a 6.3 mm2 core, and the plan's own figure counted taps that no
       sign-off figure reports.
     - serious
     - Utilization is ``cell_area_um2 / (core_area_um2 - macro_area_um2)``
       from the sign-off figures, computed by the project's floorplan check.
     - ``scripts/check_floorplan.tcl`` in CI and on the final run
   * - 15
     - The macro's address and mask pins allow 0.04 ns of transition.
       ``dout1`` allows 27.6 fF of load. The macro has only a typical
       Liberty view. The outline is about the smallest that the macro
       arrangement allows.
     - minor
     - The pins are listed under the macro-pin exception with strong drivers
       beside them. The return registers sit in the channels beside
       ``dout1``. No fix exists for the typical-only view, and figures that
       rest on it are marked as estimates. The outline is kept, because any
       larger one lowers the utilization further.
     - placed-timing run (slew and capacitance), ``runs/place_first.rst``,
       ``scripts/check_floorplan.tcl`` (outline and aspect ratio)
   * - 16
     - In the ECO revision, safety hart 0 owns slot 5 and has a load of a
       mailbox word at a lane head, while best-effort hart 2 runs a 32-cycle
       loop whose store to that word reaches arbitration in slot 5. The
       withhold rule refuses the load in every frame without charging the
       budget, so hart 0 waits for ever.
     - serious
     - Each bank keeps a retry mark per safety hart, set when it withholds
       that hart's load. In the hart's next led cycle the best-effort stores
       are kept out of the marked banks, so a safety load is withheld at most
       once. The rule, its bound and the 16 flops and 56 gates it adds to the
       ECO are specified.
     - planned: eco revision test ``mailbox_retry``
   * - 17
     - The 2.5 ns reserve was checked only on paths through the load-commit
       nets. After the ECO the path starts earlier, at the grant, and runs
       through the granted row address selection and the 9-bit compare
       before it reaches the commit net, so a bank whose addresses settle
       late fails even with the reserve intact.
     - serious
     - The reserve check also sums, per bank, the latest arrival of both
       granted row addresses at the bank's address registers, 1.4 ns for
       the compare and the withhold gate from the slow-corner Liberty view,
       and the worst delay from the load-commit net to its endpoints, and
       holds the sum to the period less setup uncertainty and setup time.
     - check_reserve address-path sum (``scripts/check_reserve.tcl``)
   * - 18
     - The ring has no flow control. A ``COMMIT`` followed by two table
       writes in consecutive ring cycles, a response delayed until it meets
       through traffic at the output, or a transfer during a ring reset could
       lose a request or a response.
     - minor
     - No fault in the RTL. The second and third writes are answered
       ``busy``, a response waits for an empty input cycle and never replaces
       a through word, and a ring reset drops only words that no node may
       send while the ring is in reset. The interface now states the output
       sharing, the wait, the ring master's duty to leave empty cycles, and
       that the whole ring is in reset with the node.
     - ``test=ring`` (directed ring tests)
   * - 19
     - A store is granted, so in the next cycle ``csb0`` is low and the
       registered grants and row slots steer its data to ``din0``. If
       ``rst_n`` falls just before the edge, the asynchronous clear drops the
       grant and pointer registers at once, the crossbar selects another
       row's data while ``csb0`` may still be low, and the macro writes a
       mixed word.
     - serious
     - The core reset is asserted through its synchronizer too, so every
       core clear changes just after a ``clk`` edge and the paths into the
       macro pins are timed. It takes effect at the second edge that samples
       ``rst_n`` low, and ``rst_n`` must stay low for three ``clk`` cycles.
       The ring reset stays asynchronous, because no macro is behind it.
     - ``test=core_reset`` (macro inputs change only after a ``clk`` edge);
       flow check that no path from ``rst_n`` reaches a macro input pin in
       ``func``
   * - 20
     - The ECO revision's retry mark was cleared in every led cycle without a
       withhold. Safety hart 0's mailbox load is withheld in slot 8. In slot
       12, which hart 0 leads, an older load of hart 0 to the same bank takes
       the port, the mark clears, and in slot 20 a best-effort store to the
       mailbox word withholds the load a second time.
     - serious
     - The mark is kept while its hart has a load candidate for the bank, so
       it stays set until the withheld load is granted (specification,
       section ECO revision).
     - ``test=retry_older_load`` (ECO revision)
   * - 21
     - At density 0.35 the queue's lane-head and pending logic spreads out
       of the centre. The grant loop's worst path runs about 1,400 um from a
       queue store-lane flop through a store-winner buffer to another queue
       flop, 12.76 ns of data path against the plan's 7.0 ns, and the
       load-commit paths keep 0.283 ns against the late change's 2.5 ns
       reserve (0.420 ns on the working outline).
     - serious
     - Open. The arbiter, address selection and the queues' lane-head and
       pending logic are to be held in the centre region by a fence, and
       the reserve stays pending until a run shows it.
     - ``scripts/check_reserve.tcl``; sign-off ``slack``
   * - 22
     - The clock tree misses its targets on the larger outline: insertion
       3.028 ns against 2.5 ns and skew 0.808 ns against 0.25 ns. West port
       registers arrive at 2.32 to 2.56 ns and east ones at 2.59 to 3.03
       ns, 375 of 704 outside the window. The trunk from ``clk`` to the
       centre is 1,367 um, and the ``clk0`` pins of banks 0 and 2 lie 269
       and 302 um from their leaves against 250 um.
     - moderate
     - Open. The port registers are to be put on one balanced subtree and
       early free leaves delayed, and the insertion target derived again
       for the outline with its reason.
     - ``scripts/check_clock_tree.tcl``; sign-off ``clocks``
   * - 23
     - The return registers of the left column lie 230 to 320 um from their
       ``dout1`` pins against the plan's 150 um, so ``dout1`` of bank 2
       carries 27.3 fF against its 27.56 fF limit after placement, and 53
       of 128 left-column ``dout1`` nets were over it on run route-d's
       extracted (shorted) wires.
     - moderate
     - After global placement each return register and the gates ahead of
       it are moved beside its ``dout1`` pin, found by query (on the route
       outline's placement the worst register fell from 2,337.8 um to 25.3
       um from its pin, and the worst ``dout1`` load from 28.36 to 3.59 fF).
       Not yet in a full run.
     - ``scripts/check_floorplan.tcl`` (``return_registers``, 150 um;
       ``tests/cases/move_return_register.tcl`` fails it); sign-off
       ``electrical``
   * - 24
     - The one-site padding of the placement is lost in the clock-tree
       stage's legalization: 922 abutting cell pairs after the tree
       against none after placement.
     - minor
     - The repair stage sets the padding again (``aef8ee2``). The clock-tree
       and antenna legalizations do not yet.
     - abutment count on the routed database (not yet written)
   * - 25
     - Figures derived for the set outline were left in the specification:
       the grid's drop over 1,641 um, ``clk1`` pins 540 to 680 um from any
       leaf (13 to 99 um on the route outline), the north outputs about
       2,000 um from their registers (about 2,600 um) and cycle 5 wires up
       to about 1,200 um (about 2,400 um).
     - minor
     - The drop is recomputed for the route outline (3.3 mV, J = 5.9 nA/um2,
       L = 2,104.8 um, against 54 mV). The other figures are marked as the
       set outline's.
     - sign-off ``ir``
   * - 26
     - Run route-g's detailed route does not converge within a session (1,557
       violations after 11 of 30 iterations, 2 h 20 min), and 984 of its
       2,516 markers after 8 iterations lie in the 100 um squares beside the corners
       where the street meets the spine beside banks 5 and 6, 237 in the
       10 um squares at the corners themselves. Its global route overflows
       by 950 and 486 within 150 um of those corners.
     - serious
     - Each of the right column's street corners gets an 80 x 80 um square
       without cells and a 380 x 300 um region beside it filled to at most
       25% (``corner_columns``, ``corner_keepout`` and ``corner_relief`` in
       the flow's setup). In trial h2 the corners' overflow fell to 6 and
       9 and the total from 3,722 to 1,843. Turning the two macros so that
       their port-0 pins face the east margin (trial h1) cut bank 5's
       corner by a quarter and left bank 6's as it was, and was not kept.
     - run route-h's global and detailed route (``runs/route_seventh.rst``)
   * - 27
     - Route-h's repair stage stops in its detailed route with DRT-1010 on 80
       wires whose ends differ in x and y, though route-h's routed database
       holds none. The extraction in the same session reorders every wire
       into multi-point paths (96,293 after one extraction), and the
       router's reader joins a turn into an extended point into one
       segment (530 nets); with those wires taken out, the reordered rest
       still put 406,972 violations into 30% of the first iteration.
     - serious
     - The repair stage extracts in a session of its own
       (``flow/vma/extract.tcl``) and takes out any misread wire before each
       detailed route (``flow/vma/wires.tcl``, which finds 530 nets on the
       stopped run's database and none on route-h's). Run route-h1 ran to
       its end: 12,738 violations at the same 30%, 122 after 21 iterations.
     - run route-h1 (``runs/route_eighth.rst``)
   * - 28
     - Route-h2: every routing marker (134), deck DRC violation (31) and LVS
       fault (863 edge faults and one short) lies on
       ``memory[0].bank_unit.sram.store_data[15]`` and ``[27]``. Their
       drivers sit in the street and their loads at bank 0's upper edge
       behind bank 1, and the global route leads both across bank 1, also
       when the two nets are planned afresh on the routed database.
     - serious
     - The route, repair, antenna and late-change stages lay guides round
       the macros for every net whose guides cross one
       (``detour_macro_crossings`` in ``flow/vma/wires.tcl``). Run route-i
       routed to 0 router violations in every stage, and its sign-off
       found no routing marker, DRC violation or LVS fault.
     - sign-off ``routing``, ``drc``, ``lvs`` of runs route-i1 and
       route-i1r
   * - 30
     - Route-h3's antenna stage left 68 router violations on
       ``memory[0].bank_unit.sram.store_data[12]`` inside bank 1: a round
       takes out the violating nets' wires and adds guides over their pins
       and diodes, and the router also reused the net's old guides, which
       cross bank 1.
     - serious
     - From ``7100dff`` each round lays guides round the macros before its
       detailed route. In run route-i each of the three rounds routed to 0
       router violations, and 40 antenna nets remain in sign-off.
     - router report of the antenna stage (``antenna_drc_N.rpt``) and
       sign-off ``antenna`` of run route-i1
   * - 31
     - ``repair_design`` leaves nets over the slew limit in its own timing
       (373 of 755 pins in a trial on route-h's routed database; one
       o211ai_4 drove 0.261 pF of routed wire to loads 278 um away, 2.86 ns),
       and route-h2 kept 429 slew misses at ss.
     - serious
     - Open. The repair stage buffers each net still over a limit after
       ``repair_design`` (``buffer_electrical_misses``; 127 of 131 nets in
       route-i), but one buffer a net does not shorten a long wire: in
       route-i1, 30 of the 61 nets over the slew limit at ss are driven by
       those buffers, and the worst is 7.064 ns (row 32). From ``e3ef686``
       design repair in the repair stage works on a wire estimate for the
       nets it makes (it had fallen back to wire load models, EST-0027, and
       put a clkbuf_1 on 1,133 um in trial route-k) and puts a repeater at
       least every 1,000 um: in run route-l it added 418 buffers on 390
       long wires, and the repaired, extracted wires read a worst slew of
       1.92 ns at ss with 192 violator rows (``runs/route_tenth.rst``);
       route-l2's sign-off reads 193 slew and 17 capacitance pins over at
       ss, worst 1.912 ns, and none at tt. A buffer for each cluster of
       loads is still needed: trial elec-l2 (``scripts/electrical_trial.tcl``
       on route-l2's final database) left 0 rows at ss for 4 ps of setup,
       with 6 new antenna nets on its trunks, so it runs before the
       antenna stage as the electrical stage (``flow/vma/electrical.tcl``),
       which left 0 rows at ss on route-l's repaired database (run
       elec-l3). Route-m's sign-off, with that stage, reads 26 slew and 2
       capacitance pins over at ss (worst 1.567 ns, at an antenna diode):
       the antenna stage's diodes and rerouted wires come after the
       electrical stage. Open.
     - sign-off ``electrical`` of runs route-l2 and route-m
   * - 32
     - Route-i1's setup at ss is -5.911 ns against route-h2's -3.615 ns,
       and its worst slew 7.064 ns against 3.561 ns. The repair stage's
       incremental global route, allowed to keep congestion, led the nets
       it changed far round it: the guides of ``net24855``, whose pins lie
       within 87 x 253 um, reached the die's east edge 700 um away, and its
       route grew from 498 to 3,735 um. The worst path passes
       ``electrical_buffer_2``, whose guides reach 750 um beyond its pins.
     - serious
     - Fixed for the strays: from ``6a9f3c3`` the repair stage plans every
       net whose guides stray more than 69 um from its pins again round
       the macros, ignoring congestion, and leaves the congestion to the
       detailed router. In trial route-k (182 such nets) the repaired and
       extracted wires read -3.331 ns of setup at ss and 77 electrical
       violator rows, against -5.829 ns and 220 in route-i; route-l2's
       sign-off, with 462 such nets planned again, reads -1.880 ns and a
       worst slew of 1.912 ns. Setup stays open in the grant loop (row 21).
     - sign-off ``slack`` and ``electrical`` of runs route-i1 and route-l2
   * - 29
     - The clk tree has 6.047 ns insertion and 2.320 ns skew at ss (route-h2)
       against 2.5 and 0.25 ns. Cells take 5.6 of 6.0 ns over six to nine
       clkbuf_16 and gate stages; the 28 gates promoted on placement
       estimates are the latest branches once routed; 1,134 of the 1,145
       clock pins over 150 ps at tt are behind gate leaves; 0.484 ns of the
       skew is the 5% derates.
     - serious
     - Open. Trials on route-i's placement (``runs/clock_tree_trials.rst``)
       chose gate copies of at most 8 flops within 60 um that drive their
       flops with no leaf buffer, no promotion of late gates and a clock
       wire estimate fitted to the routed clock nets: 4.799 ns and 1.068 ns
       on the global route against 6.010 and 2.228 ns, and 52 clock pins
       over 150 ps at tt against 1,888. A repeater on the trunk and fewer
       H-tree levels gained nothing. The free tree's eight clkbuf_16 stages
       now set the floor, so the targets need fewer stages or a clock entry
       nearer the sinks' centre.
     - ``scripts/check_clock_tree.tcl`` in ``make signoff``
   * - 33
     - All 41 antenna pins left after route-i's three antenna rounds had
       been over the rule in the two rounds before, each with diodes 2.5
       to 6.4 um away: the router joined the diodes to the net elsewhere,
       and ``net32431`` kept a 248 um met1 guide straight into
       ``place31562/A`` (side-area ratio 1,062 against 400).
     - serious
     - Open until a sign-off shows it: from ``e3ef686`` a pin over the
       rule in two rounds has each of its
       net's guides longer than one gcell, on a layer over the rule, moved
       two layers up, and the stage runs four rounds. On route-i's
       third-round database the pins over the rule went from 41 to 1, and
       a further round's diode took the last one (``runs/route_tenth.rst``).
       In run route-l the stage left 7 pins after two rounds (route-i 55);
       route-l2's sign-off finds 2 nets over the rule, a met1 run inside
       one gcell (429.77) and a met3 run (414.40), which the lift does not
       move. Route-m, from the stage's second round (its third round's
       route was stopped), has 2 nets on met3 (426.83 and 414.40). Open.
     - the antenna stage's router check (``antenna_N.rpt``); sign-off
       ``antenna`` of runs route-l2 and route-m
   * - 34
     - Each antenna round locked every placed cell except the diodes, so
       the new diodes' legalization moved earlier rounds' diodes off the
       wires that joined them (37 in route-l's second round, 7 in its
       third, 5 in its fourth). The router's connectivity check stopped
       route-l's third round on ``net31241`` (DRT-0206), and in route-l1
       ``net31190``'s diode was open in the final database.
     - serious
     - Fixed in ``70a5b80``: every placed cell except the round's new
       diodes is locked, any cell that moves all the same has its nets
       routed again, and the nets that the previous round's router left
       in violation are planned round the macros. In route-l2 no earlier
       cell moved, every round routed to 0 violations, and the sign-off
       routing check finds 0 opens and LVS is clean.
     - the views check (``scripts/check_views.py``, which failed on
       route-l1's open diode); sign-off ``routing`` and ``lvs`` of run
       route-l2
   * - 35
     - The late change does not route on the base: on route-l2's final
       database its detailed route went from 16,331 to 6,280 violations in
       six iterations (run eco-l2), and after two iterations 7,343 of
       8,546 were met1 and met2 shorts, 80% within about 220 x 265 um of
       the arbiter, on the change's own nets and the load rows; the changed
       nets' wire grew by 0.25 m.
     - serious
     - Open. The base must leave routing room at the arbiter for the
       change (a lower placement density or a reserved region there) and
       select the loop's rows before the grant (row 17's reserve);
       ``runs/eco_trial.rst``. On route-m's final database (run eco-m) the
       route went from 16,502 to 5,780 violations in six iterations.
     - ``make eco``; runs eco-l2 and eco-m
   * - 36
     - The request bundle's crossing bound left out the clock skew and the
       setup time. The core side uses its held copy of the bundle from the
       ``clk`` edge at which the synchronized request rises, one core
       period after the first stage sampled the request, while every
       ring-to-core path was bounded by 12.5 ns with
       ``-ignore_clock_latency``. A bundle path near that bound, with the
       held copy clocked 1.3 ns before the first stage (route-l2's ``clk``
       skew), would load the bundle while it changes, and a ring write
       could land on a wrong register and still be answered ``done``. No
       routed path came near the bound.
     - serious
     - Fixed in ``c82617a`` and ``6ffb395``: the ring-to-core paths are
       bounded by 6.25 ns, and the clock-tree check holds each bundle
       path's slack, the ``clk`` uncertainty and both skews to one core
       period at every corner. On route-m's final database the margin is
       9.951 ns at ss.
     - ``scripts/check_clock_tree.tcl`` (fails on
       ``tests/cases/slow_bundle_path.tcl``); sign-off ``slack``
   * - 37
     - The port registers' clock spread was reported against the sign-off
       command's 0.5 ns, while the specification derives the port budgets
       from 0.25 ns round the mean. On route-m's routed wires the north
       edge's registers lie up to 0.423 ns and the west edge's 0.255 ns
       from the mean at ss.
     - moderate
     - Fixed in ``1b58ea0``. The clock-tree check holds every edge to
       0.25 ns at each corner. The electrical stage moves port registers
       more than 0.15 ns from the mean at ss onto a clock buffer of their
       own or onto a net nearer the mean (``flow/vma/clock_balance.tcl``).
       On route-m's final database every port register lies within
       0.247 ns of the mean at ss (north's ``_112408_``), 0.122 ns at tt
       and 0.067 ns at ff. The margin is 3 ps: ``_112408_`` was moved to
       another copy of its clock gate on an estimate that has no wire to
       the new pin, and read 0.258 ns on the electrical stage's own routed
       wires.
     - ``scripts/check_clock_tree.tcl`` in ``make signoff``;
       ``runs/route_twelfth.rst``
   * - 38
     - Route-m's antenna stage left 3 met1 shorts and a met2 spacing miss
       within 5 um of the top right corner of bank 1's macro, among
       ``cluster_net_19`` (an enable net of clock-gate copies that the
       electrical stage split), two nets of placement buffers and store
       data of banks 0 and 4. The macro's met1 and met2 obstruction
       reaches 1 um beyond it and the gcell row overlaps it by 0.8 um;
       each round's router kept its own failing solution there for 30
       iterations, and route-l2 had cleared the same corner only in its
       second round.
     - serious
     - Open. The corner needs room before the route (a keep-out at the
       street corners, or the electrical stage's new cells kept away from
       the macros' corners); the sign-off routing check and LVS fail on
       the shorts.
     - sign-off ``routing`` and ``lvs`` of run route-m
