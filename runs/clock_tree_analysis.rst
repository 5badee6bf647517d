Clock tree of clk: the 6.0 ns insertion and 2.3 ns skew
=======================================================

The tree of run route-h (built by ``flow/vma/cts.tcl`` in a checkout at
``ae13288``; the clock-tree and routed databases hold the same 946 clock
cells below the port, so no later stage changed it), timed at ss on the
sign-off run route-h0's extracted parasitics with
``scripts/clock_tree_walk.tcl`` (``CHECK_DB`` the routed database,
``CHECK_SPEF`` route-h0's ss SPEF, ``CORNER=ss_100C_1v60``, 2 threads).
The walk gives back the sign-off figures: insertion 6.044 ns at
``_115374_/CLK``, earliest 3.727 ns at ``_109273_/CLK`` (early derate), skew
2.317 ns (``clock_tree_analysis/latency_clk.txt``). The same walk at tt
gives the clock pin slews.

Structure
---------

=====================  =====  ==========================================================
level                  cells  notes
=====================  =====  ==========================================================
port buffer            1      clkbuf_16 beside the north pin; drives 2,219 um of routed
                              wire (0.439 pF) to the two roots
free tree (clk)        452    clkbuf_16: root, H-tree levels of 2, 4, 8, 16, 32, then
                              389 leaves of 7.4 flops on average (423 sink clusters)
gate tree (clk_gates)  15     clkbuf_16: root, levels of 2, 4 and 8
clock gates            84     sdlclkp_4: 12 and 72 copies of 60 or 61 flops; 28 promoted
                              by the trim step onto level-2 nets
gate leaves            312    clkbuf_16, 4 per gate (median), 15 to 20 flops each
trim buffers           80     clkbuf_16
macro pin buffers      2      clkbuf_16
=====================  =====  ==========================================================

A free flop sits behind 8 buffers (202 behind 9, through a trim), a gated
flop behind 7 cells. The buffer list offers clkbuf_4 and clkbuf_8, but the
tree builder placed only clkbuf_16. One gate-tree buffer
(``clkbuf_3_3__f_clk_gates``) is left without a load by the promotion.

Where the 6 ns goes
-------------------

The latest sink is a gated flop behind a promoted gate copy
(``clock_tree_analysis/path_latest.txt``):

=======================================  ==========  =========  ===========  =======
stage                                    cell (ns)   load (pF)  slew (ns)    arrival
=======================================  ==========  =========  ===========  =======
clk input                                0.077       0.011      0.103        0.077
port buffer                              0.628       0.439      0.669        0.853
clkbuf_0_clk_gates                       0.653       0.145      0.245        1.517
clkbuf_1_0_0_clk_gates                   0.496       0.179      0.291        2.028
clkbuf_2_1_0_clk_gates (16 loads)        0.901       0.585      0.881        3.065
gate copy (sdlclkp_4)                    1.737       0.353      1.570        4.853
its leaf buffer (16 flops)               1.143       0.375      0.578        6.044
=======================================  ==========  =========  ===========  =======

Cells take 5.635 ns and wires 0.409 ns. The earliest flop is reached
through the port buffer and seven clkbuf_16 stages of 0.30 to 0.64 ns each
(3.535 ns of cells, 0.190 ns of wire). A lightly loaded clkbuf_16 with a
sharp input takes 0.16 to 0.26 ns at ss (Liberty); here each stage drives
0.1 to 0.6 pF from slews of 0.2 to 1.6 ns.

What makes the skew
-------------------

==========================  =====  ==========  ========  ====================
branch (late, ss)           sinks  mean (ns)   max (ns)  tt slew over 150 ps
==========================  =====  ==========  ========  ====================
free flops                  2,909  4.409       4.819     10
macro clock pins            16     4.337       4.577     2
gated, unpromoted gate      3,399  4.552       5.369     398
gated, promoted gate        1,701  4.816       6.044     736
==========================  =====  ==========  ========  ====================

* Derates: without the 5% early and late derates the same tree reads
  5.756 ns and 1.833 ns (``clock_tree_analysis/latency_clk_noderate.txt``);
  0.484 ns of the skew is derate, about 0.095 times the insertion. The
  0.25 ns skew target therefore needs an insertion of about 2 ns.
* Promoted gates: every flop later than 5.369 ns sits behind one of the
  28 gates that the trim step promoted on placement estimates; on the
  routed wires they are the latest group. ``clknet_2_1_0_clk_gates`` then
  carries 16 loads over 2,141 um (0.585 pF).
* Gate copies and leaves are cut by count, so a copy's net spans up to
  998 um and a leaf's up to 1,405 um (free leaves: median 67 um). 1,134 of
  the 1,146 clock pins over 150 ps at tt are behind gate leaves, and the
  one port register over the 0.5 ns limit is a gated flop.
* Estimates: on the clock-tree database with placement estimates the same
  tree reads 4.551 ns and 1.249 ns. Along the worst path the routed loads
  are 1.33 to 1.58 times the estimated ones, so the trims balance against
  loads that sign-off does not see.

Trials on the construction
--------------------------

A copy of ``flow/vma/cts.tcl`` that stops after the trim rounds was run in
memory on route-h's placed database, at ss on placement estimates (the copy
is not kept; its baseline gave back the stage's figures within 8 ps). Only
differences between the rows carry meaning.

================================================  ==========  ========  ===========
variant                                           insertion   skew      clock cells
================================================  ==========  ========  ===========
as committed                                      4.543       1.241     975
no promotion                                      4.755       1.453     958
no promotion, no trims                            4.755       1.797     895
gates drive 16 flops each, no leaves, no trims    4.545       1.599     924
clusters of 30 within 150 um                      4.588       1.408     607
clusters of 30 within 150 um, no trims            4.588       1.936     542
================================================  ==========  ========  ===========

None brings the estimate below 4.5 ns. The changes that follow from the
figures, in order of measured or bounded gain: gate copies that drive about
16 flops of their own slot within about 100 um with no leaf buffer (0.21 ns
of insertion and 0.20 ns of skew at the estimate, and the tt slew misses);
no promotion, or promotion decided on routed loads (the unpromoted gated
branches bound the routed maximum at 5.369 ns, about 0.68 ns less; a bound,
not measured); a clock wire estimate fitted to the routed clock nets before
any trim decision; one root for both trees with a repeater halfway down the
2.2 mm trunk; larger free-tree clusters once the gated branches are no
longer the latest. Reaching 2.5 ns and 0.25 ns at ss needs about five
stages where the tree has six to nine, so these changes alone are not
enough: the tree also needs fewer H-tree levels or a clock entry nearer the
sinks' centre. None of this is in the flow yet; the tree of every run up
to route-h is the one described here.
