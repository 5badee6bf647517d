# Goslarite-VMA

Goslarite-VMA is the quality-of-service vector memory arbiter of a
mixed-criticality automotive controller, in sky130hd at 80 MHz. It sits
between the vector unit's address generator (west edge) and its register
file (east edge), holds the 16 KB tightly coupled memory as eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks, and serves four harts (two safety,
two best-effort) from per-hart load-store queues under a 32-slot
time-division frame. Its slot table, budgets and latency monitors sit on a
register ring in their own 25 MHz clock domain.

![placed layout](runs/place_layout.png)

The block is placed, not yet routed. It is **not signed off**: the routed
database, GDS and the full sign-off run are the next stage of work.

## Targets and measured results

Placed figures come from run place-b (commit `4aaee12`, `runs/place_first.rst`),
bench figures from `make function` on a clean clone of commit `132c6e7`
(`signoff run signoff/vma.toml --only lock,design,bench,coverage,mutants`,
all five checks PASS).
Timing rests on the macro's typical-only Liberty view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | +0.344 ns WNS, 0 TNS, placed with ideal clocks | place-b |
| hold at ff_n40C_1v95 | no negative slack | not yet measured (needs the clock tree) | none |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met when placed | place-b |
| port budgets, drivers, loads, derates | as the limits | `signoff --early`: sdc, constrained, exceptions pass | place-b |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| late change's reserve through the load-commit nets | 2.5 ns | 0.344 ns (missed) | place-b |
| outline | rectangle 1.3 times taller than wide | 1,641.20 x 2,133.56 um, 1.300 | place-b |
| utilization, cells over core less macros | 45% | 49.3% before the clock tree | place-b |
| layers | met1 to met4 signals, met5 grid | met1 to met4, grid on met5 | place-b |
| static IR drop | 3% per rail | not yet measured | none |
| size | about 39,000 cells | 62,947 at first synthesis with three rows, 71,422 now | `runs/synthesis_size.rst`, place-b |
| coverage | 90% of lines and branches | 100% and 100% | function run |
| mutants | 85% overall, 70% in control | 96.7% and 95% | function run |

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan as a reference manual: pipeline, ordering, frame, budgets, floorplan, clocking, power grid, sizes and budgets, model checking |
| `doc/interface.rst` | every port and register, cycle rules, the outcome wherever requests meet, resets |
| `doc/design_review.rst` | the review findings with their fixes and covering tests or runs |
| `doc/integration.rst` | what chip integration must provide |
| `runs/` | the table of runs and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vma` |
| `tb/`, `model/vma_model.sv` | self-checking testbench and the cycle-accurate reference model |
| `model/*.m`, `model/run.sh` | Murphi models of the messages and of the grant pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow's Tcl library and the block's synthesis, floorplan, grid and placement scripts |
| `scripts/` | own checks: floorplan and flow settings, the late change's timing reserve |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Building and testing

Tools needed: `signoff` (the sign-off command, which is the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`,
Verilator, and the sky130A kit under `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). `make model` also needs rumur, which it installs from
Debian. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/vma.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid and placement, one database per stage under `build/vma/` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-reserve` | slack through the eight load-commit nets against the 2.5 ns reserve |
| `make model` | both Murphi models (outside CI, about four minutes) |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure.

- The late change's 2.5 ns reserve is missed by 2.16 ns after placement. The
  cause and the planned fix are in `runs/place_first.rst`.
- Global routing after placement overflows badly (152% of the derated
  tracks on met1 to met4), so the design is not routable as placed. The
  cause and the changes for the next run are in `runs/place_first.rst`.
- Utilization is 49.3% against 45% before the clock tree. The outline is set
  from the first routed run.
- Scan chains are not yet stitched (the scan ports are declared and their
  outputs tied low), and no clock tree, routing, GDS or full sign-off run
  exists yet. Hold at the fast corner, IR drop, DRC and LVS are unmeasured.
- The cell count is well above the customer's estimate of 39,000 at every
  queue depth. The sign-off limits plan 78,000 cells, twice that estimate, so
  the sign-off size check is looser than the customer's figure; the
  project's record keeps 39,000.
- The Murphi models leave out the tick, the east return path and collisions
  of three harts at once (`doc/specification.rst`, section Model checking).
