Runs
====

Each row is one flow run that decided something. Commits name the state of
every input. Timing is at ss_100C_1v60 with ideal clocks before the clock
tree, 5% derates and 0.375 ns setup uncertainty, from placement parasitics.
Area is standard-cell area without taps, and utilization is by the plan's
formula ``cell_area / (core_area - macro_area)``.

==========  ========  ============  ========  =======  =======  ===========  =====  =================
run         commit    stage         WNS (ns)  TNS      hold     overflow     DRC    area (um2), util
==========  ========  ============  ========  =======  =======  ===========  =====  =================
synth-q     fbe3452   synthesis     n/a       n/a      n/a      n/a          n/a    453,217 at 3 rows
place-a     (1)       placement     +0.335    0.000    +0.283   see (2)      n/a    n/a
place-b     4aaee12   placement     +0.344    0.000    +0.286   474,575 (2)  n/a    583,209, 49.3%
==========  ========  ============  ========  =======  =======  ===========  =====  =================

(1) The flow of ``4aaee12`` without the dont-touch on the load-commit
drivers. Repair merged each load-commit net into its neighbour, so the
reserve could not be measured (``place_first/reserve_lost_nets.txt``).

(2) Total overflow of the global route estimate after placement, 152% of
the derated tracks, in ``place_first.rst``.

Records
-------

* ``synthesis_size.rst``: first synthesis at three queue depths, and the
  choice of three rows.
* ``place_first.rst``: the first placement on the planned floorplan.
