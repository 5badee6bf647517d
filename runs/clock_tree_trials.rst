Clock tree of clk: construction trials
======================================

The clk tree feeds 2,909 free flops, 5,100 flops behind the twelve row-slot
clock gates and the sixteen macro clock pins. Every trial here rebuilt it
from the placed database of run route-i (``4_place.odb``, md5
``e73089ce``, ``route_ninth.rst``), with a copy of ``flow/vma/cts.tcl`` and
``flow/vma/setup.tcl`` that differs from the committed scripts only in the
trial's change and, except in the whole-stage trials, in a stop after the
tree's reports and before repair. The committed stage on that database
writes a ``5_cts.odb`` identical to route-i's, and gives back the
placement-estimate figures of the analysis in *Clock tree of clk: the 6.0 ns
insertion and 2.3 ns skew* (4.551 ns and 1.249 ns, 946 clock cells).

Every figure is at ss_100C_1v60 with the 5% early and late derates unless
the text says otherwise. Four kinds of wire stand behind the figures, and
only the differences between rows of one kind carry meaning:

===========================  ===============  ==========  =========
wires of the committed tree  source           insertion   skew
===========================  ===============  ==========  =========
placement estimate           stage's own      4.551 ns    1.249 ns
estimate at 1.45 times       scaled           5.750 ns    1.794 ns
global route                 trial's route    6.010 ns    2.228 ns
routed and extracted         route-i          6.045 ns    2.309 ns
===========================  ===============  ==========  =========

The routed figures come from ``scripts/clock_tree_walk.tcl`` on route-i's
``6_route.odb`` with the ss parasitics that its repair stage extracted, and agree with the
analysis (6.044 ns and 2.317 ns on route-h). The estimate at 1.45 times
scales the estimated resistance and capacitance of every clock net by the
middle of the analysis's routed-to-estimated load ratios (1.33 to 1.58). The
global route is a route of the trial's own database with the flow's layers
and adjustments, on one thread, timed on its wires. It reads the committed
tree 0.035 ns and 0.081 ns below the routed figures, so it was run for the
final construction and the trials that decided it. Insertion and skew come from
sessions with the slow corner alone. The stage's own ``cts_latency_clk.txt``
reads the three corners together and takes its earliest arrival at ff, so
its skew (3.25 ns for the committed tree) is not the slow corner's. Trials
ran on one thread each, three at a time beside the 12-thread run route-i, and
the whole-stage runs of the patch on two threads. Every timing session and
global route after a trial ran on one thread.

Cause and fix
-------------

The gated branches were the latest. A gate copy of 60 flops drove a level of
clkbuf_16 leaves cut by count, so a copy and its leaves cost two slow stages
where a free flop sees one. Each copy now drives its own flops, with no leaf
below it. The analysis asked for about 16 flops within about 100 um, but a
slot's flops lie among those of the other eleven slots, and a limit of 100 um
on either side cut the slots into 1,093 groups of 4.7 flops on average
(trial a16). The sdlclkp_4 is the weaker driver, and its rise transition at
tt reaches 150 ps near 47 fF. In trial a16, 78 copies were over 150 ps, and
the worst of them drove 13 flops over about 175 um of half-perimeter at 0.21
to 0.25 ns. Groups of at most 8 flops within 60 um on either side (trial
a8w60b, 1,780 gates) leave one clock pin over 150 ps at tt on the estimate,
a free one, and 56 on the global route, against 1,888 for the committed tree
there. Looser groups are up to 0.08 ns faster on the global route but break
the slew limit at 1,896 and 1,312 pins (a16, a8b), and larger ones lose the
gain as well (a16w200b, a16nb).

Promotion of late gates is taken out. With the copies it moved 45 gates and
lost 16 ps on the global route (a16 against a16b). Without the copies,
removing it is worse on every kind of wire (trial b, 6.410 ns and 2.637 ns on
the global route against 6.010 ns and 2.228 ns), so the analysis's bound of
5.369 ns for unpromoted gated branches does not hold, and the patch takes out
promotion only together with the leaves.

The clock wire estimate is fitted to route-i's routed and extracted
clock nets. Their wire capacitance is 1.262 times the estimate on the 138
nets inside the tree and 1.242 times on the 724 leaf nets (least-squares
slopes), and 1.429 times on the 84 nets of the gates. ``set_wire_rc -clock``
reaches only the nets inside the tree, and the leaf and gate nets take the
signal estimate (``clknet_0_clk`` went from 0.1326 to 0.1922 pF at 1.45 while
a leaf net stayed at 0.0071 pF). The patch therefore builds and trims the
tree with the clock estimate at 1.26 and the signal estimate at 1.25, with
the resistance scaled alike, and restores both before the reports and
repair. The fit explains only part of the routed delay. On it the committed
tree reads 5.249 ns and 1.554 ns, because most of the difference sits on a
few long nets, such as the promoted gate net above ``_115374_/CLK``, which
arrives 1.50 ns later routed than estimated. On the global route the fitted
estimate takes 0.041 ns of insertion and 0.065 ns of skew off trial a8w60b
(a8w60bf). The estimate at 1.45 on the clock nets alone gained nothing
(a8w60bc), and with promotion still in it moved 36 gates where the committed
stage moves 28, and read worse on both estimates (trial c).

The free tree now sets the insertion on every kind of wire. Its latest path
on the estimate is the port buffer, the root, five H-tree levels and a leaf,
and each of these clkbuf_16 takes 0.37 to 0.66 ns at ss (trial a8w60b-full,
from ``clock_tree_walk.tcl``):

.. code-block:: text

      2    0.323    0.494    0.576    0.653 ^ clk_port_buffer32501/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.148    0.246    0.580    1.276 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.113    0.195    0.429    1.707 ^ clkbuf_1_0_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.093    0.166    0.383    2.094 ^ clkbuf_2_1_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.111    0.192    0.389    2.487 ^ clkbuf_3_2_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.081    0.149    0.368    2.859 ^ clkbuf_4_4_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
     20    0.367    0.555    0.663    3.523 ^ clkbuf_5_8__f_clk/X (sky130_fd_sc_hd__clkbuf_16)
      8    0.074    0.144    0.518    4.042 ^ clkbuf_leaf_409_clk/X (sky130_fd_sc_hd__clkbuf_16)

The committed tree's free flops already ended at 4.054 ns on the estimate
and 4.876 ns on the global route, so no change below the gates can bring the
insertion under that. The trials aimed at the free tree gave no gain:

* A clkbuf_16 halfway down the 1.4 mm trunk adds 0.23 ns (r, a8br). The port
  buffer drives 0.32 pF of estimated trunk in 0.58 ns, and the repeater
  costs a whole stage to sharpen the root's 0.49 ns input slew.
* Second-level clusters cut the free tree's 423 clusters to 103 and its
  H-tree to three levels, but the last level then drove 19 buffers on
  0.648 pF in 0.961 ns, and skew rose by 0.02 to 0.04 ns (a16bL, a8bL).
* Clusters of 30 within 150 um (158 clusters, four levels) saved 5 ps and
  left 571 clock pins over 150 ps at tt (a8bk).

Results
-------

==============  =====================================================
trial           change against the committed stage
==============  =====================================================
base            none, whole stage
base-tree       none, harness copy of the scripts, tree only
a16             copies of at most 16 flops within 100 um, no leaves
b               no promotion of late gates
c               the tree's inner nets estimated at 1.45 times
r               clkbuf_16 halfway down the trunk
a16b            a16 and b
a16w200b        a16b within 200 um
a16nb           a16b in groups of 16 by count, without a span
a16bL           a16b with second-level clusters
a8b             copies of at most 8 flops within 100 um, and b
a8b-full        a8b, whole stage
a8bL            a8b with second-level clusters
a8bk            a8b with clusters of 30 within 150 um
a8br            a8b and r
a8bc            a8b and c
a8w60b          copies of at most 8 flops within 60 um, and b
a8w60bc         a8w60b and c
a8w60bcl        a8w60b and c, with leaf and gate nets scaled too
a8w60bf         a8w60b with the fitted estimate
a8w60b-full     a8w60b from clean scripts, whole stage
final           the patch (a8w60bf) from clean scripts, whole stage
==============  =====================================================

On placement estimates, insertion and skew are in ns, and the scaled columns
use the estimate at 1.45 times. Cells count every buffer and gate from the
port to the sinks, and stages count them from the port to a flop. The slew
column counts clock pins over 150 ps at tt. Setup and hold are the stage's
own reports after repair (setup at ss, hold at ff), given only for the
trials that ran the whole stage. Time is the run time of the script as it
ran, tree only or whole stage, with its thread count.

===========  =====  =====  =====  =====  =====  =======  =====  ======  =====  ========
trial        ins.   skew   ins.   skew   cells  stages   slew   setup   hold   time
                           x1.45  x1.45
===========  =====  =====  =====  =====  =====  =======  =====  ======  =====  ========
base         4.551  1.249  5.750  1.794  946    6 to 9   955    -0.555  0.098  432 s, 1
base-tree    4.548  1.246  5.745  1.789  946    6 to 9   955                   147 s, 1
a16          4.056  0.840  4.877  1.052  1,885  7 to 9   787                   153 s, 1
b            4.758  1.459  5.986  2.030  929    7 to 9   978                   177 s, 1
c            4.653  1.417  5.883  1.952  938    6 to 9   978                   170 s, 1
r            4.783  1.268  5.989  1.811  947    7 to 10  955                   167 s, 1
a16b         4.047  0.831  4.877  1.052  1,886  7 to 9   787                   166 s, 1
a16w200b     4.119  0.817  4.975  1.057  1,298  7 to 9   4,090                 155 s, 1
a16nb        4.552  1.234  5.641  1.704  999    7 to 9   5,101                 154 s, 1
a16bL        4.052  0.851  4.946  1.146  1,995  6 to 9   789                   152 s, 1
a8b          4.046  0.810  4.876  1.038  1,935  7 to 9   292                   153 s, 1
a8b-full     4.046  0.810  4.876  1.038  1,935  7 to 9   292    -0.556  0.100  499 s, 1
a8bL         4.052  0.845  4.945  1.120  2,054  6 to 9   294                   155 s, 1
a8bk         4.041  0.850  4.888  1.070  1,656  7 to 9   571                   152 s, 1
a8br         4.279  0.833  5.115  1.062  1,935  8 to 10  292                   151 s, 1
a8bc         4.046  0.829  4.876  1.012  1,969  7 to 9   292                   151 s, 1
a8w60b       4.048  0.797  4.878  1.025  2,656  8 to 9   1                     150 s, 1
a8w60bc      4.048  0.803  4.878  1.006  2,686  7 to 9   1                     157 s, 1
a8w60bcl     4.048  0.803  4.878  0.996  2,706  7 to 9   1                     160 s, 1
a8w60bf      4.048  0.794  4.878  1.006  2,677  7 to 9   1                     159 s, 1
a8w60b-full  4.049  0.797  4.879  1.026  2,656  8 to 9   1      -0.555  0.099  458 s, 2
final        4.049  0.794  4.879  1.007  2,677  7 to 9   1      -0.555  0.098  664 s, 2
===========  =====  =====  =====  =====  =====  =======  =====  ======  =====  ========

On the global route's wires, insertion, skew and the latest free and gated
arrivals are in ns, the slew column counts clock pins over 150 ps at tt on
the same wires, and the route time is for one thread:

===========  =====  =====  =====  =====  =====  =====
trial        ins.   skew   free   gated  slew   route
===========  =====  =====  =====  =====  =====  =====
base         6.010  2.228  4.876  6.010  1,888  210 s
b            6.410  2.637  4.806  6.410  1,966  220 s
a16          4.760  1.084  4.760  4.730  1,896  217 s
a16b         4.744  1.071  4.734  4.744  1,895  216 s
a8b          4.745  1.048  4.745  4.578  1,312  213 s
a8w60b       4.822  1.136  4.822  4.627  56     205 s
a8w60b-full  4.808  1.130  4.808  4.717  77     219 s
a8w60bc      4.845  1.129  4.845  4.699  61     209 s
a8w60bf      4.781  1.071  4.781  4.719  65     213 s
final        4.799  1.068  4.781  4.799  52     228 s
===========  =====  =====  =====  =====  =====  =====

Against the committed stage the patch takes 0.50 ns off the insertion and
0.46 ns off the skew on the placement estimate, and 1.21 ns and 1.16 ns on
the global route (4.799 ns and 1.068 ns against 6.010 ns and 2.228 ns). The
clock pins over 150 ps at tt fall from 955 to 1 on the estimate and from
1,888 to 52 on the global route. Without derates the final tree reads
3.856 ns and 0.430 ns on the estimate. The ring_clk tree is the committed
one, with the same nine buffers at the same places and a ring_clk latency of
0.747 to 0.854 ns in every trial, and all sixteen macro clock pins stay on
free leaves of the clk tree. After the whole stage setup is unchanged at
-0.555 ns (TNS -69.8 ns against -66.0 ns) and hold at ff at +0.098 ns, the
worst clock-gate enable keeps 3.18 ns of setup slack at ss (3.54 ns before),
and hold repair put in 394 buffers where the committed stage put 498. The
design area rose from 2,966,577 to 3,007,578 um2. The 1,696 added gate copies
take 38,200 um2 of that, and the 347 more tree and trim buffers (8,700 um2)
a little more than the 312 leaves that were removed (7,800 um2).

Failures and open points
------------------------

* A second ``clock_tree_synthesis`` in the same session, tried so that
  ring_clk could keep its own cluster settings, stops with CTS-0065 (the
  lookup table's normalized values out of range). With
  ``-repair_clock_nets``, the ring_clk call had first put 115 buffers on one
  long net. The ring_clk tree has 101 sinks and no sink clustering, so a
  single call with other cluster settings leaves it as it is (trial a8bk
  built the same nine buffers at the same places).
* Neither target is within reach of these changes. The free tree needs eight
  clkbuf_16 stages of 0.37 to 0.66 ns at ss, so 2.5 ns needs fewer stages or
  a clock entry nearer the sinks' centre. The derates alone take about 0.09
  times the insertion (0.363 ns of 0.797 ns in trial a8w60b-full), so 0.25 ns
  of skew needs an insertion well under 2.8 ns.
* The final tree is checked on the global route's wires, not on detailed
  routes and extraction. The slews at tt on the global route are timed with
  the route's parasitics at ss rules.
* The 1,780 gate copies load each row slot's enable and test-enable nets with
  about 150 gates, and repair buffered them (106 buffers on 25 nets against
  32 on 25). Clock power and the copies' effect on detailed routing are not
  measured.
* The specification's Clocking section still describes gate copies of about
  60 flops with a level of leaf buffers, and must follow the patch.

Run route-j: the chosen tree through the route
----------------------------------------------

Route-j is ``make build/vma/6_route.odb THREADS=3`` from route-i's placed
database, in a checkout of ``832fea7`` with the patch applied (the flow of
``82ef524``): the clock-tree stage, the global route and the route stage.

==================================  ======================  ======================
figure                              route-i                 route-j
==================================  ======================  ======================
clock-tree stage, setup at ss       -0.555 ns, TNS -66.0    -0.555 ns, TNS -69.8
global route overflow               1,843                   1,986
global route wire                   9.427 m                 9.598 m
setup at ss after global route's    -3.447 ns, TNS -1,964   -2.382 ns, TNS -1,045
repair
hold at ff after that repair        +0.079 ns               +0.102 ns
hold buffers at global route        375                     121
==================================  ======================  ======================

Setup at global route gains about 1.1 ns, most of it from the skew. The
route stage routed to 0 violations in 22 iterations (7,681 s on three
threads; 7.771 m of wire, 764,196 vias, 2,113 antenna nets). Both routed
databases were then extracted at ss (``flow/vma/extract.tcl``) and timed
in a session that reads the database and SPEF, holds the scan ports at 0
and reports worst and total slack and the slew and capacitance violators,
and ``scripts/check_clock_tree.tcl`` ran on them:

==================================  ======================  ======================
route stage, extracted, ss          route-i                 route-j
==================================  ======================  ======================
clk insertion, skew                 6.045, 2.309 ns         4.839, 1.252 ns
ring_clk insertion, skew            0.843, 0.106 ns         0.841, 0.104 ns
func setup                          -3.606 ns, TNS -1,609   -1.979 ns, TNS -743
slew and capacitance violator rows  872                     970
==================================  ======================  ======================

So on routed wires the tree takes 1.2 ns off the insertion and 1.1 ns off
the skew, and setup gains 1.6 ns. Both still miss the specification's
2.5 ns and 0.25 ns. The repair and antenna stages and a sign-off of this
tree are still to come.
