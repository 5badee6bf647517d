Eleventh pass: the ring crossing's request bundle, port registers against 0.25 ns
================================================================================

The request bundle's bound
--------------------------

On ``accept`` the ring side writes its request and the request bundle
(``bundle_write``, ``bundle_address``, ``bundle_data``) at one ``ring_clk``
edge. The core side copies the bundle into ``held_*`` at every ``clk`` edge
while its acknowledge is low, and ``start`` uses the copy taken at the edge
at which ``request_sync`` rises, one core period after the synchronizer's
first stage sampled the request. The bundle therefore has one core period,
plus the request's own path delay, less the held copy's setup time, the
``clk`` skew from the copy to the first stage and the ``ring_clk`` skew from
the request register to the bundle registers. The SDC bounded every
ring-to-core path by 12.5 ns with ``-ignore_clock_latency``, which leaves
the setup time and both skews out, and route-l2 reads 1.300 ns of ``clk``
skew at ss. No routed path came near the bound, so the fault was latent.

Fix (``c82617a``, ``6ffb395``): the ring-to-core paths are bounded by
6.25 ns, half a core period. OpenSTA's path-delay check includes the
endpoint's library setup time, and carries no clock uncertainty:

.. code-block:: text

      6.25    6.25   max_delay
     -4.85    1.40   library setup time

``scripts/check_clock_tree.tcl`` now finds the request synchronizer's first
stage (the driver of ``ring.request_synchronizer.sync_meta``), the request
register that starts its ring-to-core path, and the 17 bundle paths. For
each it requires the bound's slack to be positive and the ``clk`` setup
uncertainty (0.375 ns), the first stage's late arrival less the held
copy's early arrival, and the bundle register's late arrival less the
request register's early arrival to fit in the other 6.25 ns. The margin
it reports is what is left of the core period. It runs at each corner on
that corner's SPEF in ``make signoff``. The request path's own delay is
taken as zero. The core-to-ring bound stays at 12.5 ns, because the ring
side loads the response bundle one ``ring_clk`` edge after the edge at
which its synchronized acknowledge rises, two ring periods after the first
stage sampled it.

Bad input (``tests/cases/slow_bundle_path.tcl``): the held copy of the
write bit, ``_109091_``, moved 1,055 um in x and 2,630 um in y from the
ring node on route-m's clock-tree database. The check fails on placement
estimates at ss (``route_eleventh/slow_bundle_path.txt``):

.. code-block:: text

   FAIL north clk: port register _109091_/CLK 1.512 ns from the mean, above 0.25 ns
   FAIL crossing: _109102_ to _109091_, bound slack -26.368 ns, clk skew 0.000 ns, ring_clk skew 0.093 ns, margin -20.587 ns
   check_clock_tree: 4 failure(s)

Port registers
--------------

The specification derives the port budgets with the port registers'
clock arrivals within 0.25 ns of the mean. The sign-off command judges
port skew at its own bar, 0.5 ns with macros, and route-l2 passed it with
0.411 ns. ``scripts/check_clock_tree.tcl`` now holds every edge's port
registers to 0.25 ns. These are the registers at the far end of a timed
path from an input or to an output of the edge in ``func``. A register's
arrival is midway between its early and late arrival, and the mean is
``mean_clock_arrival``, the one that the SDC's port delays count from. The
pre-tree placed database fails the check (up to 19.727 ns), and so does
the moved register above.

Run route-m
-----------

``make signoff THREADS=12`` at ``c82617a`` on an empty build folder, in a
work tree of its own. Stage times: synthesis 104 s, floorplan 4 s, grid
4 s, placement 322 s, clock tree 520 s, global route 593 s, route
3,654 s. The clock tree (setup -0.555 ns, TNS -69.753 ns at ss), the
global route after its repair (-2.382 ns, TNS -1,044.878 ns; hold
+0.102 ns) and the route stage (0 violations, 7.771 m, 764,196 vias) give
route-l's figures exactly, so the 6.25 ns bound changed nothing up to the
route. The repair stage found route-l's 390 long wires and put in the
same 418 buffers on 597 nets and 31 hold buffers, and its detailed route
went 77,091, 17,656, 13,284, 7,216, 4,904, 3,587, 2,707, 2,088, 1,791,
1,611 and 1,180 violations in its first eleven iterations, route-l's
sequence, the eleventh taking 10 min 28 s. At that rate the stage ends
about three and a half hours later, as in route-l, so the run was left
unfinished.

The route-stage database, with wires extracted at each corner by
``flow/vma/extract.tcl`` and the check of ``6ffb395``
(``route_eleventh/check_clock_tree_*.txt``):

===============  ========  ========  ========  =============  =========
corner           west clk  east clk  north     south          crossing
                                     clk       ``ring_clk``   margin
===============  ========  ========  ========  =============  =========
ss_100C_1v60     0.255     0.186     0.423     0.008          9.949
tt_025C_1v80     0.118     0.081     0.212     0.005          10.995
ff_n40C_1v95     0.074     0.045     0.118     0.004          11.401
===============  ========  ========  ========  =============  =========

The worst bundle path at ss, ``_109094_`` to ``_109083_``, has 4.577 ns of
the bound left, 0.411 ns of ``clk`` skew and 0.092 ns of ``ring_clk`` skew,
so the crossing is met at every corner. The port registers miss 0.25 ns at
ss on the north edge (``_109394_``, 0.423 ns) and the west edge
(``_109896_``, 0.255 ns), and meet it at tt and ff. The miss is listed
under ``check_clock_tree`` in ``signoff/pending``. clk insertion and skew
read 4.839 ns and 1.252 ns at ss, route-j's figures.

Not run: the repair, electrical and antenna stages of route-m, its views,
and any sign-off with the 6.25 ns bound. The pending rows of the base are
narrowed from route-l2's report, and those of the late change rest on runs
eco-l2 and route-l2, since the late change has had no sign-off run.
