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

The block has been rebuilt from a clean checkout to GDS, and the sign-off
command and the project's own checks have run on that database (run
route-d, `make signoff`). It is **not signed off**. It does not route on
its set outline for 45% utilization, and the data-flow change that would let
it has not been made. It is built on a working outline of 1,879.8 x 2,443.74 um,
25% more die area at 25.4% utilization, where the global route is down to
an overflow of 14,078 but two detailed-route iterations still leave
384,225 violations, so the slack, clock, electrical, antenna, routing, DRC
and LVS checks fail. Every miss stands in `signoff/pending`. The late
change has a patch, a testbench and a script; its timing trial misses by
4.3 ns, and no late-change layout exists yet. The picture shows run route-d.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-d is `make signoff`
on a clean clone on the working outline, with the flow and RTL of commit
`00f6e78` (`runs/route_third.rst`); its layout has shorts, so its timing,
electrical and layout figures are a survey of the misses. Run route-c is
the same on the set outline (`runs/route_second.rst`), and the trials on
both outlines are in `runs/outline_trials.rst`. Bench, coverage and mutant
figures come from the sign-off run of route-d.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off, extracted from a route with shorts: func -11.304 ns WNS, -7,326 ns TNS (tt +0.919, ff +3.537); shift +7.266 ns. Global route: -0.776 ns, TNS -71.6 ns | route-d |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off: +0.162 ns at ss, +0.006 at tt, -0.033 at ff (6 endpoints), both modes | route-d |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-d |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-d |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | after the tree, estimates at ss: flops 2.53 to 3.13 ns (2.25 to 2.77 ns with the tree of `4b18676`, not yet in a full run). Sign-off, shorted route: mean arrival 4.12 ns, port skew 0.655 ns, slew 318 ps (missed) | route-d |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | 0.488 ns after the tree on the set outline; the late change's trial misses setup by 4.334 ns at ss (184 cells added, 16 swapped, 0.287%) | `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 1,879.8 x 2,443.74 um (1.300), die 4,593,742 um2 (missed) | route-d |
| utilization, cells over core less macros | 45% | 25.4% (575,422 um2 of cells) on the working outline (missed); 43.1% on the set outline, which does not route | route-d, route-c |
| global route | no overflow | 14,078, 47.5% of the derated tracks (missed); 211,566 on the set outline | route-d, route-c |
| detailed route | no violation | two iterations: 384,225 router violations; sign-off routing check 32,796 markers | route-d |
| antennas | none | 1,585 nets over the ratio (repair off) | route-d |
| slew, capacitance | Liberty's and the SDC's | 24,695 slew and 2,645 capacitance misses at ss on the shorted route; scan ports buffered | route-d |
| DRC, LVS | clean | DRC 50,449 violations (17 of 20 rules); LVS 687 shorts, supplies among them, and 29,726 wires touching macro edges | route-d |
| power with the workload's activity | (reported) | 135.0 mW, 67.8 of it the macros' (estimate: typical-only macro view) | route-d |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4 in 70,422 nets), grid on met5 | route-d |
| static IR drop | 3% per rail | 2.02 mV, 0.11% | route-d |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-d |
| coverage | 90% of lines and branches | 100% and 100% | route-d |
| mutants | 85% overall, 70% in control | 96.7% and 95% | route-d |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-d |
| late change's function | withhold on a same-row load and store, retry bound | ECO bench 16 of 16 (mailbox, repeated collision, best-effort slot, budgets, latency), base bench unchanged 16 of 16 | bench of `00f6e78` |

Timing rests on the macro's typical-only Liberty view and is an estimate.

## RTL freeze

The RTL is frozen at commit `85a7470`. One change has been made since, in
`4973a12`: the arbiter's store winners and the safety harts' load
candidates pass named kit buffers that the late change gates or reads on
the routed database, with no change of function (the bench passes
unchanged and Yosys proves the arbiter equal). A later change needs a
reason from a report, a review finding or a failing test, named in its
commit. The closure of the set outline needs one (see Open items).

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
| `eco/` | the late change as patches to `rtl/` and `tb/`; `flow/vma/eco.tcl` applies it to the base's database |
| `signoff/` | sign-off configuration of both revisions (`-D revision=eco`), the locked limits and the pending list |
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
| `make eco-rtl`, `make eco-synth` | the late change's patches (`eco/`) applied to copies of `rtl/` and `tb/` under `build/vma-eco/`, and their synthesis |
| `make eco-trial`, `make eco` | the late change by `flow/vma/eco.tcl` on the base's clock-tree database (a timing trial) or on its routed database, then the late change's views |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure.

- The design does not route on the set outline (45%). On it, neither the
  floorplan (margins cut to their pins, a wider spine) nor the routing
  resources (adjustments from the measured pin access, the placer's
  routability mode) brought the global route near a clean result
  (`runs/outline_trials.rst`). Larger outlines leave the queue and crossbar
  logic packed in the centre of the cross, and spreading it lengthens the
  wire as fast as it adds tracks. The block is built on a working outline of
  1,879.8 x 2,443.74 um (25% more die area, about 25% utilization), where the
  global route overflows by 14,078 and the detailed route still leaves
  hundreds of thousands of violations (run route-d). The data-flow change
  that cuts the queue and crossbar wire has not been made;
  `runs/wire_by_unit.rst` measures which units carry the wire and names
  the changes to try first.
- The late change does not fit the base's timing: its trial on the
  clock-tree database misses setup by 4.334 ns at ss, because the granted
  rows are selected after the grant inside the loop and the compare waits
  for the whole loop (`runs/eco_trial.rst`). The loop must select or compare
  the rows before the grant. The late change's script has run only on a
  clock-tree database, and there is no late-change layout yet.
- Timing at global route misses by 0.776 ns at ss (run route-d). A repair
  on the global route's wires ran for over 20 minutes in its first pass and
  was taken out; the routed database needs a repair stage.
- The clock tree of `4b18676` (gate copies on a tree of their own, macro
  pins on register leaves) took the flops' arrivals on route-d's placement
  from 2.53 to 3.13 ns down to 2.25 to 2.77 ns (placement estimates), still
  above the 2.5 ns insertion and 0.25 ns skew of the specification. It has
  not been through a full run.
- Antenna repair is off: one round did not finish its incremental global
  route in 14 minutes on the working outline.
- The cell count is well above the customer's estimate of 39,000. The
  planned size is about 64,400 cells at three rows, the bottom of the
  allowed range, with the queues and crossbars as specified
  (`doc/specification.rst`, section Size).
- The Murphi models leave out the tick, the east return path, collisions of
  three harts at once and the late change's retry mark
  (`doc/specification.rst`, section Model checking).
