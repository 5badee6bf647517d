Late change, timing trial on the clock-tree database
====================================================

``make eco-trial`` applies the late change by ``flow/vma/eco.tcl`` to a copy
of the base's clock-tree database and times it at ss_100C_1v60 with the
sign-off derates and propagated clocks. The database was built from commit
``4973a12`` (the RTL with the store-winner and load-candidate hooks) and the
placement fix of ``b5b73a2``, on the set outline, through the clock tree
(after the tree, setup +0.488 ns and hold +0.100 ns at ff).

Size
----

The change adds 184 cells and swaps 16 in place (the best-effort store
winners' ``buf_4`` for ``and2b_1`` of the same footprint), and moves none:
0.287% of the base's 69,639 cells, inside the 2% that the late change may
touch. The 16 retry marks joined chains 4, 5 and 6 and existing clock
leaves. The sign-off ``rtl`` and ``equiv`` checks pass on the result
(8,126 registers, 347 outputs and 472 macro inputs proven), and ``equiv``
fails on the unchanged base, as it must.

Timing
------

The change misses setup by 4.334 ns in the worst bank:

.. code-block:: text

   net                     base_ns     eco_ns   taken_ns reserve_ns
   load_commit[5]            0.488     -3.474      3.963      2.500
   load_commit[6]            0.591     -4.334      4.926      2.500

``scripts/check_reserve.tcl`` on the base database predicts the same: the
load-commit paths keep only 0.488 ns against the 2.5 ns reserve, and the
address compare misses by 2.6 to 4.0 ns in every bank. In bank 6 the
granted load row arrives 7.45 ns after the clock edge with a 1.0 ns slew,
the compare, withhold gate and buffer take 1.92 ns (1.4 ns estimated in
the specification), and the consumers of ``load_commit`` need 6.0 ns more.
The retry marks' own paths keep 1.1 ns or more, and the new flops' hold
+0.34 ns at ff.

The change therefore does not fit the base as built. The row selection
follows the grant inside the loop, so the compare waits for the whole
grant. Closing it needs the base to select or compare the rows before the
grant (for example a compare of every store candidate row against every
load candidate row of a bank, which the winners then pick), or a shorter
commit fan-out. Both change the loop's structure, and neither has been
tried. The miss stays in ``signoff/pending`` (``check_reserve``).

The full reports are in ``eco_trial/``.

On the route outline (run route-g)
----------------------------------

The same trial on run route-g's clock-tree database (the route outline of
2,104.8 x 2,736.24 um, flow of ``c632d31``, the fitted wire load) adds the
same 184 cells and swaps 16, 0.268% of the base's 74,746 cells. It misses
setup by 7.512 ns (bank 2); the base's load-commit paths keep -0.388 to
+0.065 ns before the change, so nothing is left of the 2.5 ns reserve, and
the compare takes 5.8 to 7.2 ns on top of them. The retry marks miss by up
to 0.810 ns; the new flops' hold is +0.344 ns at ff and the new shift links
+0.173 ns. The spread of the grant loop on the route outline at density
0.35 lengthens every wire of the compare, so the miss is larger than on the
set outline. Reports are in ``eco_trial_route/``.

The trial needed one fix: repair had sized a load-candidate buffer from
``buf_2`` to ``buf_4``, and the script required ``buf_2``; the candidate
buffers are only read, so any buffer size is now taken.

The late change on route-l2's final database (run eco-l2)
---------------------------------------------------------

``make eco THREADS=8`` at ``66aa92a``: the patched RTL's synthesis, then
``flow/vma/eco.tcl`` in its final mode on route-l2's ``6_final.odb``. The
script added the 184 cells and swapped 16 (0.257% of the base's 77,792
cells, 0 moved), legalized them with every other cell locked, took out the
wires of every net that a new or swapped cell touches, and planned those
nets by the incremental global route, which finished with congestion.

The detailed route went 16,331, 8,546, 7,870, 7,025, 6,566 and 6,280
violations in its first six iterations, about 6.5 minutes each on 8
threads, and was stopped as not converging; the make run has no
late-change layout. The same script with ``ROUTE_END_ITERATION=1`` (run
eco-l2a, 8 threads, the same counts) wrote the router's report after its
second iteration:

- 8,546 violations: 7,343 shorts, 1,185 metal spacing, 18 cut; 4,649 on
  met1, 3,388 on met2, 379 on met3, 113 on met4;
- 80% of them lie within x = 911 to 1,128 um and y = 1,389 to 1,654 um,
  the arbiter's area above the die centre, where the change's cells go;
- the nets most often named are the change's own (``slot_arb.lead[0]``
  and ``[1]``, ``slot_arb.retry_mark[10]`` to ``[12]``,
  ``slot_arb.load_candidate[11]``), the load rows (``load_row[38]``,
  ``[40]``, ``[47]``, ``[2]``), a bank's store row, and the supply rails
  (265 entries on VGND and VPWR);
- the routed wire grew from 7.661 m to 7.913 m, so the changed nets were
  led far round the centre's congestion by the incremental global route;
- the router's antenna check found 50 pins on 41 nets.

So the base leaves no routing room for the change at the arbiter: the
change's cells are legal, but their nets and the load rows they join must
cross the block's most congested area on met1 and met2. Room has to be
made in the base (a lower placement density or a reserved region at the
arbiter, and the loop's rows selected before the grant, as above), which
is the closure's open item on the late change.
