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

The RTL was mended at commit `42e3490` (the scan starvation count and
OLDEST_AGE), and every configuration was laid out again from it. Release
1.7 is not complete. A whole sign-off run now takes 70 to 100 minutes, most
of it in the timing check's audit of every port, and only A0 and B0 have a
whole run of the new layouts, from a clean clone of `1dc7777`. A0's recorded
run gave SIGNOFF PASS (27 checks), and B0's, started again alone after an
out-of-memory kill, gave SIGNOFF PASS (28 checks). B1, C0 and both
derivatives have no whole run, and no configuration has a `--release` run.
On the same layouts, `--only slack,electrical` passes for B1, fails setup
for C0 by 4.6 ps at five completion-port endpoints, and fails one slew pin
of the compact derivative (348.5 ps against 320 ps). The project's
four-state check fails on A0, B0 and B1, whose chain 3 now ends on a
register that loads the step table's read data. The open items are listed
below and in [doc/status.rst](doc/status.rst). The table gives each figure
with the run that made it, and the figures of release 1.6 no longer
describe any layout. Figures that touch an SRAM rest on its typical-only
view and are estimates.

## Targets and results

| Target | Limit | A0, 770 MHz (recorded run, `1dc7777`) | B0, 800 MHz (recorded run, `d0d7a09`) | B1, 800 MHz (no whole run) | C0, 900 MHz (no whole run) | 1,024-slot derivative, 800 MHz (no whole run) | Compact derivative, 800 MHz (no whole run) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.2987 ns, 1.25 ns and 1.1111 ns | setup +61.7 ps | setup +77.1 ps | setup +77.1 ps (`--only slack`) | setup -4.6 ps (`--only slack`), five completion-port endpoints: open | not run at sign-off; the flow's timer +5.9 ps | setup +12.6 ps (`--only slack`) | sign-off `slack` |
| Hold, FF and SS, both modes | 0 | +7.7 ps | +7.7 ps | +7.7 ps (`--only slack`) | +7.7 ps (`--only slack`) | not run at sign-off; the flow's timer +10.0 ps | +9.8 ps (`--only slack`) | sign-off `slack` |
| APB clock, scan shift | 100 MHz | met | met | met (`--only slack`) | met (`--only slack`) | not run | met (`--only slack`) | sign-off `slack` |
| Slew, capacitance, fanout | kit limits | met | met | met (`--only electrical`) | met (`--only electrical`) | not run | one pin over the slew limit (348.5 ps against 320 ps): open | sign-off `electrical` |
| Uncertainty | setup 3% of the period, hold 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | sign-off `sdc` (A0), the constraints (the others) |
| Port budgets | 35 / 45 / 40 / 40%, APB 40% | from the mean clock arrival | the same shares of 1.25 ns | the same shares of 1.25 ns | the same shares of 1.1111 ns; `presetn` wire bounded in the `pclk` domain | the same shares of 1.25 ns | the same shares of 1.25 ns | the constraints |
| Outline | 2.5:1, 48% at start; die at most 22,220 um2 (A0, B0, C0) and 24,840 um2 (derivative); compact: 2.5:1, die at most 17,776 um2 | core 228.15 x 91.26 um, die 22,219 um2 | the same | the same as B0 | the same | core 241.65 x 96.66 um (48.1%), die 24,838 um2 | core 203.20 x 81.27 um (60.6%), die 17,762 um2 against 17,776 um2 | sign-off `goals` (A0), `scripts/check_floorplan.py` |
| Pins | wide ports north in order, APB, scan, clocks west | met | the same | the same as B0 | the same | met | met; west pins 0.768 um apart | `scripts/check_floorplan.py`, sign-off `frozen` |
| Layers | signals M1 to M7, power M8 and M9 | met | M8 and M9 frozen | not judged | not judged | not judged | not judged | sign-off `routing`, `frozen` |
| SLVT share | at most 28% | 1.9% | 2.2% | 2.2% | 2.7% | not counted | not counted | `scripts/check_targets.py`, `scripts/count_eco.py` |
| Static IR drop (estimate) | at most 2.5% a rail | 1.50% at 67.9 mW | 1.54% at 69.9 mW | not run | not run | not run | not run | sign-off `ir`, `power` |
| ECO changes | at most 5% of A0's cells (B0, C0), 1% of B0's (B1) | | 636 of 63,443 (1.00%) | 430 of B0's 63,443 (0.68%): 273 added, 151 removed, 6 resized | 1,606 of 63,443 (2.53%), B0's 636 included | | | `scripts/count_eco.py` |
| Equivalence with the frozen RTL | proved | equiv and rtl pass; final netlist EQUIVALENT | equiv and rtl pass; final netlist EQUIVALENT | final netlist EQUIVALENT against the patched RTL | each round's netlist EQUIVALENT | final netlist EQUIVALENT | final netlist EQUIVALENT | sign-off `equiv`, `rtl` (A0); `make equiv-final`, `equiv-b0`, `equiv-b1`, `equiv-c0` |
| Hand-off Liberty against flat timing | within 2 ps, both corners and modes, with no port driver (bare) and with BUFx4 and 4 fF (driven) | 0.90 ps, 0.92 ps | 0.89 ps, 0.93 ps | 1.23 ps, 1.06 ps | 0.88 ps, 0.76 ps | 1.97 ps, 1.82 ps | 0.73 ps, 0.76 ps; `scan_in[3]`, `[5]`, `[6]` and `rpt_ready` listed misses at the driven point (up to 13.0 ps) | `make handoff-compare` in the working build of the same layouts |
| Flat timing with the adders' CON to SN arc | no negative slack | met | met | met | met | met | met | `make arc-timing` in the working build (stands in for sign-off, see below) |
| Four-state reset of the final netlist | control outputs known after reset | fails: `scan_out[3]` unknown (open) | fails, as A0 | fails, as A0 | not run | not run | not run | `make xprop-gates` |
| Latency, completion to issue | at most 9 cycles | 8 | 8 | not run at 1.25 ns | not run at 1.1111 ns | not run | not run | testbench `test=latency` in sign-off `bench` |
| Sustained issue rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | not run at 1.25 ns | not run at 1.1111 ns | not run | not run | `test=workload` in sign-off `bench` |
| Completions, eight banks, issue idle | 8,000 per 1,000 cycles | 8,000 | 8,000 | not run at 1.25 ns | not run at 1.1111 ns | not run | not run | `test=burst` in sign-off `bench` |
| Cells | about 50,000; limits plan 100,000 and allow 150,000 | 53,960 after synthesis, 63,443 placed, taps and fill aside | 63,443 | 63,565 | 63,444 | 60,483 after synthesis, 70,973 in the flow's final layout | 53,746 after synthesis, 61,822 in the flow's final layout | sign-off `size` (A0), `scripts/count_eco.py`, the flow |
| Mutants, at each configuration's period | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | not run | not run | not run | not run | sign-off `mutants` |
| Coverage, at each configuration's period | 90% lines and branches | 99.5% lines, 99.0% branches | 99.1% lines, 98.7% branches | not run | not run | not run | not run | sign-off `coverage` |

The IR-drop figures hold under the bump plan of [doc/integration.rst](doc/integration.rst).
The 512-slot size and its step rate limit are explained in [doc/status.rst](doc/status.rst#bump-plan-and-size).

## Building and checking

The test command is `make ci`. For A0 it runs the sign-off command's design, testbench, coverage and
mutant checks, the reference model and script tests, synthesis through
global placement with the early sign-off and the floorplan check, and the
equivalence check of the placed netlist. It then runs synthesis through the
equivalence check for the 1,024-slot derivative and the compact derivative,
and lays B1's patched copies and runs the design and testbench checks on
them.
`.ci/run` installs what it needs and calls it. With an empty `HOME` on a
clean clone of `67f8128` it passed in 5,310 s while sign-off runs shared the
machine.

| Target | What it does |
|---|---|---|---|---|---|---|---|---|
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

- Release 1.7 is not complete: B1, C0 and both derivatives have no whole
  run of the new layouts, and no configuration has a `--release` run ([status](doc/status.rst#sign-off-status-and-open-items)).
- C0 misses setup by 4.6 ps at five paths from `cmpl<r>_data` into the
  completion-port skid registers. A trial round of sizes, swaps and buffers
  aimed at 25 ps brought it to -1.9 ps at two endpoints and was not taken
  into the build.
- The compact derivative has one pin over the slew limit (348.5 ps against
  320 ps) at sign-off's extraction, which the flow's slew rounds do not see.
- The four-state reset check fails on the final netlists of A0, B0 and B1:
  chain 3 now ends on `u_issue.payload_record_q[26]`, which loads the step
  table's read data, so `scan_out[3]` is unknown after reset.
- C0's SRAM-launched paths keep about 15 ps in the flow's timer, against
  55 to 66 ps that a slow-corner access could take
  ([Risk of C0](doc/status.rst#risk-of-c0-the-sram-launched-paths)).
- The SRAMs have typical-only timing views, a fixed power and empty GDS
  cells, so every figure that touches them is an estimate.
- The DRC deck runs on a sample of the windows of each layout.
- The bump plan is a requirement on the package, not a checked bump technology.
- Four review cases rest on the transport engine's obligations, which the
  block cannot check.
- In A0 and B0 most completion-port registers and the issue registers of
  rails 5 to 7 are placed near the centre of the die.
- The sign-off command times without the adders' CON to SN arc, a `tool:`
  row in `signoff/pending`, and `make arc-timing` stands in for it
  ([Hand-off timing](doc/status.rst#hand-off-timing-and-the-adders-arc)).
- The views carry no check at `rst_n` and `presetn`, and the reset ports
  are not compared; [doc/integration.rst](doc/integration.rst) gives the
  chip's checks.
- Three scan inputs and `rpt_ready` of the compact derivative miss flat
  timing at the driven point by up to 13.0 ps and are listed misses of
  `make handoff-compare`, because their port wires are too resistive for a
  lumped pin model.
- The B1 ECO stage is not repeatable under load: the working build and the
  release clone gave different B1 layouts from the same inputs, because the
  patch's solver leaves some proofs undecided within its time and counts
  them as changed.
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
that make applies to copies in `build/b1/src`. `eco/unused` holds C0's
rounds 3 to 5, which the layouts of release 1.7 do not need. They are kept
outside the build and CI, and run as the release 1.6 build ran them at commit
`3d1b992`.
