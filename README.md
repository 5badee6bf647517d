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

The block has been rebuilt from a clean checkout to GDS on the set outline
for 45% utilization, and the sign-off command and the project's own checks
have run on that database (run route-c, `make signoff`). It is **not signed
off**: the design does not route at this density, so the routed database
is full of shorts, and the slack, clock, electrical, antenna, routing, DRC
and LVS checks fail. Every miss stands in `signoff/pending`. The picture shows run route-c.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-c is `make signoff`
on a clean clone on the set outline of 1,679.8 x 2,183.74 um, with the flow
of commit `7de21d4` and the RTL of `85a7470` (`runs/route_second.rst`); its
layout has shorts, so its timing, electrical and layout figures are a survey
of the misses. Runs route-a and route-b are the first pass, on an enlarged
and on the planned outline (`runs/route_first.rst`). Bench, coverage and
mutant figures come from the sign-off run of route-c.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off, extracted from a route with shorts: func -13.472 ns WNS, -8,285 ns TNS (tt -1.604, ff +2.836); shift +7.308 ns. Global route: -2.220 ns, TNS -209.2 ns | route-c |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off: -0.014 ns at ss, -0.103 at tt, -0.060 at ff, both modes | route-c |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-c |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-c |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | after the tree, estimates at ss: flops 2.55 to 3.08 ns. Sign-off, shorted route: latency 4.45 ns, port skew 0.620 ns, slew 418 ps (missed) | route-c |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| late change's reserve through the load-commit nets | 2.5 ns | 0.152 ns after the tree (missed); the address-compare sum misses by 4.683 ns | route-c, after the tree |
| outline | rectangle 1.3 times taller than wide | 1,679.8 x 2,183.74 um (1.300), die 3,668,246 um2 | route-c |
| utilization, cells over core less macros | 45% | 43.1% (583,227 um2 of cells) | route-c |
| global route | no overflow | 211,566, 105.3% of the derated tracks (missed) | route-c |
| detailed route | no violation | one iteration: 1,713,202 router violations; sign-off routing check 50,257 markers and 369,306 shorts | route-c |
| antennas | none | 1,325 nets over the ratio (repair off under the overflow) | route-c |
| slew, capacitance | Liberty's and the SDC's | 24,535 slew and 2,694 capacitance misses at ss on the shorted route; 14 scan ports without a buffer | route-c |
| DRC, LVS | clean | DRC 153,251 violations (24 of 27 rules); LVS 537 shorts, supplies among them, and 310,663 wires touching macro edges | route-c |
| power with the workload's activity | (reported) | 135.9 mW, 67.9 of it the macros' (estimate: typical-only macro view) | route-c |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4), grid on met5 | route-c |
| static IR drop | 3% per rail | 2.98 mV, 0.17% | route-c |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 63,848 cells in the sign-off count at three rows | route-c |
| coverage | 90% of lines and branches | 100% and 100% | route-c |
| mutants | 85% overall, 70% in control | 96.7% and 95% | route-c |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-c |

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
| `make views` | GDS, netlist, abstract LEF, one SPEF and one Liberty view per corner and the standalone SDC of each mode under `build/vma/handoff/` (DEF in `build/vma/`), each view read back by the tool that consumes it |
| `make signoff` | every stage from the sources, then `signoff run` and all own checks on the routed database |
| `make check-floorplan`, `make check-reserve`, `make check-macro-inputs` | the own checks, one at a time |
| `make model` | both Murphi models (outside CI, about four minutes) |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure.

- The design does not route at the set density. After the clock tree the
  global route asks for 105% of the derated met1 to met4 tracks (met2 128%)
  and overflows by 211,566; one detailed-route iteration left 1,713,202
  violations, nearly all shorts (run route-c). Nearly 60% of the wire runs
  vertically, and every wire between the street and the upper and lower
  macro rows shares the spine. The wire trials (`runs/wire_trials.rst`)
  cut the demand of a placement from 111% to 99.6% by removing blind buffer
  trees, but no single structure left carries more than about 7% of the wire
  (`scripts/wire_by_source.tcl`). Closing it needs less vertical wire in the
  queue and crossbar, an RTL change that these reports justify.
- The netlist shrank after the outline was set: without the synthesis and
  pre-placement buffers the cells after the clock tree cover 583,227 um2,
  43.1% of the set outline. Restoring 45% needs a core about 56,000 um2
  smaller, which costs tracks the route does not have.
- Timing, clock, electrical, antenna, DRC and LVS figures of route-c come
  from a route with shorts and say little about a clean layout. The grant
  loop misses setup by 2.2 ns already at global route, through the
  load-commit fanout and the arbiter's `order` registers, which the placer
  put about 500 um above the centre. The flow has no repair after global
  routing yet.
- In route-c all nine scan inputs and five scan outputs met logic with no
  buffer (sign-off electrical check), because the chains are stitched after
  the port buffers. The stitch now buffers each scan port beside its pin
  (commit `f4ce65e`); no sign-off run has seen it yet.
- The clock tree has one gate copy per group of about 60 flops and a
  buffer at the `clk` pin; at the slow corner the flops' arrivals after
  the tree spread over 0.53 ns against the 0.25 ns target.
- The late change's reserve (2.5 ns) is missed: 0.152 ns after the tree and
  an address-compare sum 4.683 ns short (placement estimate, route-c).
- Antenna repair stays off while the global route overflows, because its
  incremental global route does not finish under the overflow.
- The cell count is well above the customer's estimate of 39,000. The
  planned size is about 64,400 cells at three rows, the bottom of the
  allowed range, with the queues and crossbars as specified
  (`doc/specification.rst`, section Size).
- The Murphi models leave out the tick, the east return path, collisions of
  three harts at once and the late change's retry mark
  (`doc/specification.rst`, section Model checking).
