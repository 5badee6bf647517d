# Goslarite-VMA

Goslarite-VMA is the quality-of-service vector memory arbiter of a
mixed-criticality automotive controller, in sky130hd at 80 MHz. It sits
between the vector unit's address generator (west edge) and its register
file (east edge), holds the 16 KB tightly coupled memory as eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks, and serves four harts (two safety,
two best-effort) from per-hart load-store queues under a 32-slot
time-division frame. Its slot table, budgets and latency monitors sit on a
register ring in their own 25 MHz clock domain.

![routed layout](runs/route_layout.png)

The block has been taken through the whole flow once, to a GDS and a
sign-off run on an enlarged outline and into detailed routing on the planned
one, and the RTL is frozen. It is **not signed off**: the design does
not yet route clean at the 45% utilization target, and every miss stands in
`signoff/pending`. The picture shows run route-a, routed with its overflow
on the enlarged outline.

## Targets and measured results

Figures name their run (`runs/README.rst`). Runs route-a and route-b are the
first full pass on the RTL of commit `85a7470`: route-b on the planned
outline of 1,641.2 x 2,133.56 um, route-a on an enlarged one of 1,841.2 x
2,393.56 um (`runs/route_first.rst`). Bench figures come from `make ci` on a
clean clone of commit `3fb403f`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off, extracted from a route with shorts: func -12.516 ns WNS, -7,772 ns TNS (tt -0.294, ff +3.360); shift +6.872 ns. Global route: -1.383 ns | route-a |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off: -0.054 ns at ss, -0.030 at tt, -0.037 at ff (17 endpoints), both modes | route-a |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-a |
| port budgets, drivers, loads, derates | as the limits | `signoff --early`: sdc, constrained, exceptions pass on the placed database | CI |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | sign-off: 6.72 ns latency, 1.53 ns skew, port skew 0.67 ns, slew 406 ps (missed) | route-a |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| late change's reserve through the load-commit nets | 2.5 ns | 1.083 ns placed (missed); the address-compare sum misses by 4.146 ns | route-b, placed |
| outline | rectangle 1.3 times taller than wide | set to 1,679.8 x 2,183.74 um (1.300) for 45%; runs so far on the planned and the enlarged cross | route-b |
| utilization, cells over core less macros | 45% | 44.9% of the set outline from the pass's 606,464 um2 of cells; 51.2% on the planned outline, 29.1% on the enlarged one | route-b, route-a |
| global route | no overflow | 301,298 on the planned outline, 106,268 on the enlarged one (missed) | route-b, route-a |
| detailed route | no violation | one iteration each: 581,768 router violations, 42,187 sign-off routing markers (route-a); 4,705,026 router violations, stopped (route-b) | route-a, route-b |
| antennas | none | 1,726 nets over the ratio (repair turned off for this pass) | route-a |
| slew, capacitance | Liberty's and the SDC's | 22,569 slew misses at ss; worst 12.3 ns at the macros' `web0`, on one shared tie cell | route-a |
| DRC, LVS | clean | DRC 58,100 violations (22 of 25 rules); LVS 897 shorts, supplies among them, and 135,572 wires touching macro edges | route-a |
| power with the workload's activity | (reported) | 139.5 mW, 67.8 of it the macros' (estimate: typical-only macro view) | route-a |
| layers | met1 to met4 signals, met5 grid | met1 to met4, grid on met5 | route-a, route-b |
| static IR drop | 3% per rail | 2.27 mV, 0.13% | route-a |
| size | about 39,000 cells | 63,831 synthesized cells at three rows | route-b |
| coverage | 90% of lines and branches | 100% and 100% | CI |
| mutants | 85% overall, 70% in control | 96.7% and 95% | CI |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain | route-a |

Timing rests on the macro's typical-only Liberty view and is an estimate.

## RTL freeze

The RTL is frozen at commit `85a7470` (`rtl/` unchanged since). A later
change to it needs a reason from a report, a review finding or a failing
test, named in its commit. The closure of the planned outline is expected to
need one (see Open items).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan as a reference manual: pipeline, ordering, frame, budgets, floorplan and outline, clocking, power grid, sizes and budgets, model checking, test plan |
| `doc/interface.rst` | every port and register, cycle rules, the outcome wherever requests meet, resets, the ring |
| `doc/design_review.rst` | the review findings with their fixes and covering tests or runs |
| `doc/integration.rst` | what chip integration must provide |
| `runs/` | the table of runs and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vma` |
| `tb/`, `model/vma_model.sv` | self-checking testbench, the cycle-accurate reference model, the macro pin check |
| `model/*.m`, `model/run.sh` | Murphi models of the messages and of the grant pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow's Tcl library and the block's synthesis, floorplan, grid, placement with scan stitch, clock tree, routing and hand-off scripts |
| `scripts/` | own checks: floorplan, scan chains and flow settings; reset paths to the macros; the late change's timing reserve; clock trees; four-state and scan shift simulations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |

## Building and testing

Tools needed: `signoff` (the sign-off command, which is the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, ImageMagick, and
the sky130A kit under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
`make model` also needs rumur, which it installs from Debian. `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the macro pin check, the four-state simulation, the reset-path check, the flow through detailed placement with the floorplan and scan checks, the scan shift simulation and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/vma.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route` | the flow to each stage, one database per stage under `build/vma/` |
| `make views` | GDS, netlist, DEF, abstract LEF, SPEF, SDC of both modes and one Liberty view per corner, under `build/vma/handoff/` |
| `make signoff` | every stage from the sources, then `signoff run` and all own checks on the routed database |
| `make check-floorplan`, `make check-reserve`, `make check-macro-inputs` | the own checks, one at a time |
| `make model` | both Murphi models (outside CI, about four minutes) |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure.

- The design does not route at the planned density. The global route of the
  first full pass overflows by 301,298 on the planned outline and by 106,268
  even on an outline 26% larger, mostly on met1 and met2 at the centre of
  the cross. The cause (about 8.5 m of queue and crossbar wire in the cross
  between macros that block every signal layer) and the trials so far are in
  `runs/congestion_trials.rst` and `runs/route_first.rst`. Closing it needs
  less wire in the queue and crossbar, an RTL change that the reports
  justify.
- The only final database and GDS are those of run route-a on the enlarged
  outline, routed with one iteration and full of shorts, so its sign-off
  figures are a survey, not a verdict. The detailed route of the planned
  outline left 4,705,026 violations after its first iteration and was
  stopped. `make signoff` has not been run as one whole rebuild.
- The macros' `web0` inputs and other constants share one tie cell across
  the die (`hilomap -singleton` in synthesis), which breaks the slew limit
  by 8x; the clock root sits far from the `clk` pin.
- The outline for 45% utilization is set (1,679.8 x 2,183.74 um, 3,668,246
  um2); no routed database exists on it yet.
- The clock tree misses its targets: the row-slot clock gates drive flops
  spread over every lane, so their branches are deep. A gate per row slot
  and lane group is the proposed fix.
- Setup misses by 1.4 ns at global route; the flow has no repair after
  global routing yet.
- The late change's reserve (2.5 ns) is missed, and the address-compare sum
  that the second review asked for misses by about 4 ns on the planned
  outline.
- Antenna repair was turned off for the first pass, because its incremental
  global route did not finish under the overflow.
- The cell count is well above the customer's estimate of 39,000. The
  sign-off limits plan 78,000 cells, twice that estimate, so the sign-off
  size check is looser than the customer's figure; the project's record
  keeps 39,000.
- The Murphi models leave out the tick, the east return path, collisions of
  three harts at once and the late change's retry mark
  (`doc/specification.rst`, section Model checking).
