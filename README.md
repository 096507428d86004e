# Viviers-CCS

Viviers-CCS is the collective chunk scheduler of an eight-rail AI training NIC.
It takes all-reduce steps as 128-bit descriptors, splits them into chunks,
waits in eight scoreboard banks for each chunk's receive completions, and
issues every ready chunk, oldest first, to the least-loaded enabled rail. A
chunk that outlives its rail's timeout is taken back and issued on another
rail, and a finished step leaves on the report port. The block is flat ASAP7
with ten SRAMs, two APB-programmed clock domains and eight scan chains. A0 is
closed at 770 MHz and B0 is to reach 800 MHz by timing ECO on the routed A0
database.

![Layout of the A0 block](doc/images/layout.png)

**The design is not signed off.** The open items stand in
[signoff/pending](signoff/pending) with their figures.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit `d2a3cca`, which rebuilt every stage to GDS and ran the whole
sign-off command (SIGNOFF OPEN: 26 checks passed, power and IR open) and the
own checks (runs/2026-12-25-signoff-recorded.rst, runs/signoff.csv), unless
the row names another run. Figures that touch an SRAM rest on its typical-only view and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock A0, SS 0.63 V 100 C, 5% OCV | 770 MHz | setup +106.1 ps, hold +8.4 ps, both modes and corners | sign-off `slack` |
| Core clock B0 | 800 MHz by ECO | not started | `signoff/pending` |
| APB clock, scan shift | 100 MHz | met | sign-off `slack` |
| Uncertainty | setup 3%, hold 8 ps | 39 ps, 8 ps | sign-off `sdc` |
| Port budgets | 35 / 40 / 45 / 40%, APB 40% | as specified, from the mean clock arrival | sign-off `sdc`, `clocks` |
| Outline | 2.5:1, 48% at start | core 228.15 x 91.26 um, 2.500, 48.1% | `scripts/check_floorplan.py` |
| Pins | wide ports north in order, APB, scan, clocks west | met | `scripts/check_floorplan.py` |
| Layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing` |
| SLVT share | at most 28% | 3.8% | `scripts/check_targets.py` |
| Static IR drop | at most 2.5% per rail | stopped by a locked entry; diagnostic 1.10% VDD, 1.50% VSS at 68.1 mW (estimate, grid of `307d0cc`) | `signoff/pending`, runs/2026-12-25-power-grid.rst |
| Latency, completion to issue | at most 9 cycles | 8 | testbench `test=latency` |
| Sustained issue rate | 1,000 per 1,000 cycles | 1,000 at 512 and 1024 slots | `test=workload`, `make bench-sizes` |
| Completions, eight banks, issue idle | 8,000 per 1,000 cycles | 8,000 at 512 and 1024 slots | `test=burst`, `make bench-sizes` |
| Cells | about 50,000 (ceiling 100,000) | 52,760 after synthesis, about 63,000 routed with buffers and tree, taps aside | sign-off `size` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 98.5% branches | sign-off `coverage` |

The size is `CHUNK_SLOTS = 512`, chosen because its first synthesis came
nearest the planned 50,000 cells (runs/2026-12-25-first-synthesis.rst). The
one-chunk step rate is limited by the single-port step table to 398 chunks
per 1,000 cycles (`test=rates`), as doc/interface.rst states.

Two mutants survive in control logic, the row stall of bank 6 against the
ISSUE write and one requeue condition of the stall monitor. Neither changes
an outcome at the ports in any run, only when a timeout takes effect, so no
test of the specification can see them.

## RTL freeze

The RTL is frozen at commit `72d21c2`, the last change to `rtl/`, which the
crossing check called for. Every testbench run, the mutant and coverage
checks, equivalence with the RTL and the own checks pass on it. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in `runs/`.

## Using the repository

The test command is:

    make ci

It runs the sign-off command's design, testbench and mutant checks, the
reference model tests, synthesis through global placement with the early
sign-off and the floorplan check, and the equivalence check of the placed
netlist. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | the whole flow to GDS |
| `make handoff` | LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | every stage from a clean checkout, the sign-off command and the own checks |

You need the installed sign-off command `signoff` (its configuration is
`signoff/viviers_ccs.toml`), OpenROAD, Yosys, Verilator, KLayout, the ASAP7
platform in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. Make `build/` a link to a cache folder if you
want results to outlive the checkout.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, pipeline, floorplan, clocking and the closure plan
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and every outcome that verification needs
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/index.rst): the table of runs and the record of each run that decided something
