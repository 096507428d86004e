# Viviers-CCS

Viviers-CCS is the collective chunk scheduler of an eight-rail AI training NIC.
It takes all-reduce steps as 128-bit descriptors, splits them into chunks,
waits in eight scoreboard banks for each chunk's receive completions, and
issues every ready chunk, oldest first, to the least-loaded enabled rail. A
chunk that outlives its rail's timeout is taken back and issued on another
rail, and a finished step leaves on the report port. The block is flat ASAP7
with ten SRAMs, two clock domains (core and APB) and eight scan chains. A0
is signed off at 770 MHz. B0 is the same routed database taken to 800 MHz by
one timing ECO round, and C0 is B0 taken to 900 MHz by two more. B1 is B0
with one more core register, LAST_TIMEOUT, added by a functional ECO on
B0's routed database. The 1,024-slot derivative is the same RTL with twice
the chunks in flight, laid out fresh at 800 MHz, and the compact derivative
is the 512-slot design laid out fresh at 800 MHz in 80% of A0's die.

![Placed cells of A0 coloured by unit, with the SRAMs outlined](doc/images/layout.png)

Release 1.7 carries the mended RTL of commit `42e3490` (the scan
starvation count and OLDEST_AGE). `make release` on a clean clone of
commit `f225c52` rebuilt all six layouts from it, and its `make signoff`
gave SIGNOFF PASS in the whole run of each configuration, passed every own
check, and passed the hand-off comparison and the flat timing with the
adders' arc on all six. All six configurations are therefore signed off by that run. `make release` then runs `signoff run --release` on each, one at a time: A0's gave SIGNOFF PASS (28 checks, the record's 25 figures matched), and the other five had not run when this work stopped, so release 1.7 is not complete. Each open item stands in
`signoff/pending` and in [doc/status.rst](doc/status.rst). Each column of
the table names the run and commit of its figures. Figures that touch an
SRAM rest on its typical-only view and are estimates.

## Targets and results

| Target | Limit | A0, 770 MHz (`make release`, `f225c52`) | B0, 800 MHz (`make release`, `f225c52`) | B1, 800 MHz (`make release`, `f225c52`) | C0, 900 MHz (`make release`, `f225c52`) | 1,024-slot derivative, 800 MHz (`make release`, `f225c52`) | Compact derivative, 800 MHz (`make release`, `f225c52`) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.2987 ns, 1.25 ns and 1.1111 ns | setup +55.2 ps | setup +85.2 ps | setup +85.9 ps | setup +8.4 ps | setup +68.9 ps | setup +62.2 ps | sign-off `slack` |
| Hold, FF and SS, both modes | 0 | +9.8 ps | +9.5 ps | +9.5 ps | +10.0 ps | +9.8 ps | +9.7 ps | sign-off `slack` |
| APB clock, scan shift | 100 MHz | met | met | met | met | met | met | sign-off `slack` |
| Slew, capacitance, fanout | kit limits | met | met | met | met | met | met | sign-off `electrical` |
| Uncertainty | setup 3% of the period, hold 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | the constraints, sign-off `sdc` in whole runs |
| Port budgets | 35 / 45 / 40 / 40%, APB 40% | from the mean clock arrival | the same shares of 1.25 ns | the same shares of 1.25 ns | the same shares of 1.1111 ns; `presetn` wire bounded in the `pclk` domain | the same shares of 1.25 ns | the same shares of 1.25 ns | the constraints |
| Outline | 2.5:1, 48% at start; die at most 22,220 um2 (A0, B0, C0) and 24,840 um2 (derivative); compact: 2.5:1, die at most 17,776 um2 | core 228.15 x 91.26 um, die 22,219 um2 | the same | the same as B0 | the same | core 241.65 x 96.66 um (48.2%), die 24,838 um2 | core 203.20 x 81.27 um (60.6%), die 17,762 um2 | sign-off `goals` (whole runs), `scripts/check_floorplan.py` |
| Pins | wide ports north in order, APB, scan, clocks west | met | the same | the same as B0 | the same | met | met; west pins 0.768 um apart | `scripts/check_floorplan.py`, sign-off `frozen` |
| Layers | signals M1 to M7, power M8 and M9 | met | M8 and M9 frozen | M1 to M7 frozen against B0 (`make b1-frozen`) | M8 and M9 frozen | met | met | sign-off `routing`, `frozen` |
| SLVT share | at most 28% | 2.2% | 2.7% | 2.7% | 3.1% | 5.4% | 3.9% | `scripts/check_targets.py`, `scripts/count_eco.py` |
| Static IR drop (estimate) | at most 2.5% a rail | 1.49% at 68.0 mW | 1.54% at 70.0 mW | 1.54% at 70.1 mW | 1.68% at 76.7 mW | 1.02% at 71.1 mW | 1.55% at 70.1 mW | sign-off `ir`, `power` |
| ECO changes | at most 5% of A0's cells (B0, C0), 1% of B0's (B1) |  | 808 of 64,099 (1.26%) | 430 of B0's 64,099 (0.67%): 271 added, 150 removed, 9 resized | 1,496 of 64,099 (2.33%), B0's 808 included |  |  | `scripts/count_eco.py` |
| Equivalence with the frozen RTL | proved | equiv and rtl pass; final netlist EQUIVALENT | equiv and rtl pass; final netlist EQUIVALENT | equiv and rtl pass; final netlist EQUIVALENT against the patched RTL | equiv and rtl pass; both rounds' netlists EQUIVALENT | equiv and rtl pass; final netlist EQUIVALENT | final netlist EQUIVALENT | sign-off `equiv`, `rtl` (whole runs); `make equiv-final`, `equiv-b0`, `equiv-b1`, `equiv-c0` |
| Hand-off Liberty against flat timing | within 2 ps, both corners and modes, with no port driver (bare) and with BUFx4 and 4 fF (driven) | 1.94 ps, 1.75 ps; `paddr[2]` a listed miss (2.5 ps, safe side) | 1.94 ps, 1.75 ps; `paddr[2]` a listed miss, as A0 | 0.70 ps, 1.21 ps | 1.94 ps, 1.75 ps; `paddr[2]` a listed miss, as A0 | 0.71 ps, 0.91 ps; `scan_in[5]` a listed miss at the driven point (6.8 ps) | 0.62 ps, 1.50 ps; `scan_in[3]`, `[4]`, `[6]` and `rpt_ready` listed misses at the driven point (up to 9.0 ps) | `make handoff-compare` in the working build of the same layouts |
| Flat timing with the adders' CON to SN arc | no negative slack | met | met | met | met | met | met | `make arc-timing` in the working build (stands in for sign-off, see below) |
| Four-state reset of the final netlist | control outputs known after reset | pass | pass | pass | pass | pass | pass | `make xprop-gates` |
| Latency, completion to issue | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 | testbench `test=latency` in sign-off `bench` |
| Sustained issue rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | `test=workload` in sign-off `bench` |
| Completions, eight banks, issue idle | 8,000 per 1,000 cycles | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | `test=burst` in sign-off `bench` |
| Cells | about 50,000; limits plan 100,000 and allow 150,000 | 53,960 after synthesis, 64,099 placed, taps and fill aside | 64,099 | 64,220 | 64,100 | 60,473 after synthesis, 71,382 placed | 53,736 after synthesis, 62,259 placed | sign-off `size`, `scripts/count_eco.py`, the flow |
| Mutants, at each configuration's period | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Coverage, at each configuration's period | 90% lines and branches | 99.5% lines, 99.0% branches | 99.1% lines, 98.7% branches | 99.7% lines, 99.3% branches | 99.5% lines, 98.7% branches | 99.1% lines, 98.7% branches | 99.1% lines, 98.7% branches | sign-off `coverage` |

The IR-drop figures hold under the bump plan of [doc/integration.rst](doc/integration.rst).
The 512-slot size and its step rate limit are explained in [doc/status.rst](doc/status.rst#bump-plan-and-size).

## Building and checking

The test command is `make ci`. For A0 it runs the sign-off command's design, testbench, coverage and
mutant checks, the reference model and script tests, synthesis through
global placement with the early sign-off and the floorplan check, the
die limit's bad cases, and the equivalence check of the placed netlist. It then runs synthesis through the
equivalence check for the 1,024-slot derivative and the compact derivative,
and lays B1's patched copies and runs the design and testbench checks on
them.
`.ci/run` installs what it needs and calls it. With an empty `HOME` on a
clean clone of `f225c52` it passed in 2,330 s while the release run shared
the machine.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | the A0 flow to GDS |
| `make b0` | the B0 ECO rounds on the routed A0 database, to GDS |
| `make c0` | the two C0 ECO rounds at 900 MHz on the routed B0 database, to GDS in `build/c0` |
| `make b1`, `make own-checks-b1`, `make b1-image` | the B1 functional ECO (LAST_TIMEOUT) on the routed B0 database, to GDS in `build/b1`; its counts, unmoved cells, equivalence with the patched RTL, scan shift and four-state checks; its picture |
| `make ci-b1` | the patched copies of `rtl/` and `tb/` in `build/b1/src`, with the sign-off command's design and testbench checks on B1 (in `make ci`) |
| `make equiv-final`, `make equiv-b0`, `make equiv-c0`, `make equiv-b1` | the equivalence check against the RTL of the final A0 netlist (`SLOTS=1024` for the derivative), of B0's, of each C0 round's, and of B1's against the patched RTL |
| `make c0-start-endpoints ENDPOINT_SPEF=...`, `make c0-flow-timing` | the B0 layout's endpoints at 1111.1 ps, and a check that fails on negative setup slack in the flow's timer on C0 with sign-off's parasitics |
| `make handoff` | GDS, LEF, netlist, SPEF for each corner, Liberty for each corner and mode, and SDC for each mode, for all six, in `build/handoff/a0`, `b0`, `b1`, `c0`, `d1024` and `compact` |
| `make images` | the unit picture and the north band congestion picture |
| `make a0-endpoints ENDPOINT_SPEF=...` | worst setup endpoints by unit and class on a sign-off run's parasitics |
| `make layout-1024`, `make signoff-1024` | the 1,024-slot derivative to GDS in `build/d1024`, and its sign-off and own checks (any flow target takes `SLOTS=1024`) |
| `make layout-compact`, `make signoff-compact`, `make own-checks-compact` | the compact derivative to GDS in `build/compact`, and its sign-off and own checks (any flow target takes `VARIANT=compact`) |
| `make VARIANT=compact trial-route` | a global route of the placed design before the clock tree, which fails on any overflow |
| `make route-usage` | each layer's share of the router's capacity in the pin field, the crossbar band and the centre |
| `make unit-regions` | the placed area of each unit in each region of the final layout (`VARIANT=compact` adds the report's box) |
| `make die-limit-bad` | the floorplan on a die limit below A0's die and on limits without the goal, and the floorplan check under the low limit, each of which must fail (in `make ci`) |
| `make compact-pitch-bad` | the floorplan check on the compact layout with A0's west pin pitch, which must fail |
| `make port-distance` | the distance of each port register from its pin, placed and final (`SLOTS=1024` for the derivative) |
| `make handoff-compare` | each release's Liberty views against its flat timing, by port group at both corners and in both modes, with no port driver and with BUFx4 on every input and 4 fF on every output (`make handoff-compare-bad` must fail on a changed arc, and on a changed slope at the driven point only) |
| `make arc-timing` | flat timing of each release with the adders' CON to SN arc at both corners and modes, failing on negative slack (`make arc-timing-bad` must fail) |
| `make compact-distance-bad` | the compact port distance bound on a layout with the intake and APB cells moved away, which must fail |
| `make bench-latency-seeds` | `test=latency` over seeds 1 to 16 at both sizes (about 7 minutes, outside CI) |
| `make reissue-copies` | the testbench on two altered copies of the stall monitor, which it must fail (about 9 minutes, outside CI) |
| `make bench-age-periods` | `test=errors,seed=5` at 1298.7, 1250 and 1111.1 ps and at 1000 and 800 ps probes, at both sizes, with the exact step-age check's read length, tick, edge window and count of exact ages (about 10 minutes, in C0's own checks) |
| `make bench-age-copies` | `test=errors,seed=5` at 1111.1 ps on two RTL copies whose step age is one tick off, which must fail on an OLDEST_AGE misread (about 6 minutes, in C0's own checks) |
| `make signoff` | all six configurations side by side from a clean checkout, with the sign-off command, own checks and hand-off views of each, then `handoff-compare` and `arc-timing`; whole sign-off runs take one lock, one at a time |
| `make release` | a recorded `make signoff`, then `signoff run --release` on all six |

## Tools

You need the installed sign-off command `signoff` (the configurations are
`signoff/viviers_ccs.toml`, `signoff/viviers_ccs_b0.toml`,
`signoff/viviers_ccs_b1.toml`, `signoff/viviers_ccs_c0.toml`,
`signoff/viviers_ccs_1024.toml` and `signoff/viviers_ccs_compact.toml`),
OpenROAD, Yosys, Verilator, KLayout, the Z3 solver (for B1's netlist
patch), the ASAP7 platform in `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Make `build/` a link to a cache folder
if you want results to outlive the checkout.

## Open and unchecked

Each item is given in full in [doc/status.rst](doc/status.rst), under
"What is not checked" unless another section is named.

- Only A0 has a `signoff run --release` result for release 1.7 (SIGNOFF
  PASS). `make release` on a clean clone of `f225c52` passed its `make
  signoff` part and A0's release run, and the release runs of B0, B1, C0
  and both derivatives, about 30 minutes each and one at a time, had not
  run when this work stopped
  ([status](doc/status.rst#sign-off-status-and-open-items)).
- C0 keeps 11.5 ps on its SRAM-launched paths in the flow's timer, against
  55 to 66 ps that a slow-corner access could take beyond the derated view
  ([Risk of C0](doc/status.rst#risk-of-c0-the-sram-launched-paths)). A0
  keeps 55.1 ps on them, with 10 endpoints below 66 ps.
- The SRAMs have typical-only timing views, a fixed power and empty GDS
  cells, so every figure that touches them is an estimate.
- The DRC deck runs on a sample of the windows of each layout.
- The bump plan is a requirement on the package, not a checked bump technology.
- Four review cases rest on the transport engine's obligations, which the
  block cannot check.
- In A0 and B0 most completion-port registers are placed near the centre
  of the die, 41 to 154 um from their pins on average.
- The sign-off command times without the adders' CON to SN arc, a `tool:`
  row in `signoff/pending`, and `make arc-timing` stands in for it
  ([Hand-off timing](doc/status.rst#hand-off-timing-and-the-adders-arc)).
- The views carry no check at `rst_n` and `presetn`, and the reset ports
  are not compared; [doc/integration.rst](doc/integration.rst) gives the
  chip's checks.
- Three scan inputs and `rpt_ready` of the compact derivative and
  `scan_in[5]` of the 1,024-slot derivative miss flat timing at the driven
  point by up to 9.0 ps and are listed misses of `make handoff-compare`,
  because their port wires are too resistive for a lumped pin model. The
  views of A0, B0 and C0 read `paddr[2]` up to 2.5 ps below flat timing,
  on the safe side, and it is a listed miss whose cause was not found.
- In B1 no testbench run aims a read of LAST_TIMEOUT at the cycle of an
  update, and the patch's solver proves only the sinks that share a source
  with a changed cone; the equivalence check covers the rest.
- The loaded reissue bound catches the every-fourth-sweep stall monitor copy
  only in 2 of 8 parking rounds at 512 slots.
- The exact step-age check judges only three ages of 2 and above in a run.
- The sign-off `rtl` check is not a full proof, and the equivalence check
  holds `scan_en` at 0 and does not look for clock and reset glitches.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, pipeline, floorplan, clocking and the closure plan
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and every outcome that verification needs
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/release.rst](doc/release.rst): what releases 1.0 to 1.7 contain
- [doc/status.rst](doc/status.rst): the sign-off status, the B0 and C0 rounds, the B1 ECO, the compact derivative, the RTL freeze and every open item in full
- [runs/](runs/index.rst): the table of runs and the record of each run that decided something

The RTL is frozen at commit `42e3490`, and [doc/status.rst](doc/status.rst)
gives the rule for a later change. B1's change stands as patches in `eco/`
that make applies to copies in `build/b1/src`. `eco/unused` holds the
scripts of C0's former SRAM round 2 and rounds 3 to 5, which the layouts of
release 1.7 do not need. They are kept outside the build and CI. The SRAM
round last ran at commit `a65757b`, where it changed no cell, and rounds 3
to 5 ran as the release 1.6 build ran them at commit `3d1b992`.
