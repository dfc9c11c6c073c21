# Aberfeldy-PFIT

Aberfeldy-PFIT is the pulse fitter of the gamma-ray TES spectrometer readout
ASIC. It takes records of 1,024 samples from 64 multiplexed pixels on an
AXI4-Stream port, finds pulse onsets with a difference filter, a per-pixel
threshold and constant-fraction timing, fits up to four pulses jointly by
least squares in 32-bit fixed point, subtracts them and searches the
residual again for pulses hidden by pile-up. Each fitted pulse leaves as a
64-bit event word. The block also carries the chip's 96-bit raw-trace bus
through two register stages and holds one segment of the configuration
ring. It is one flat level in sky130hd with eight SRAM macros, signed off on one
layout at the requirements' 80 MHz and at a 100 MHz speed grade.

![layout](doc/layout.png)

## Release 1.6

Release 1.6 is commit 2bc7786, a power recovery on a new layout that drops
into release 1.5's slot and is signed off at both speed grades. It draws
95.7 mW at 80 MHz and 119.4 mW at 100 MHz on the bench's workload,
against 129.5 and 161.7 mW in release 1.5 and the goals of 110.0 and
137.4 mW (`[[goal]]` on `power_mw` in both configurations). Of each figure,
48 and 60 mW are the limits' fixed SRAM estimate.

- Each SRAM port's clock passes a gate in its wrapper, open in the cycles in
  which the port is selected and in the cycle after each, so that the macro
  samples its chip select high before its clock stops; the flags reset to
  1, which gives that edge after a reset too (`formal/sram_gate.sby`, `make
  sram-gate-unit`). The SRAM clock pins drew 32.7 mW at 80 MHz and now draw
  8.7 mW.
- 29 register clock gates on the idle enable groups of the sequencer,
  solver, event queue, ingest and store write registers, with their
  existing load conditions: 6,870 of 9,061 flops are behind a gate, against
  4,283 of 9,041. The multipliers' inputs were already quiet, so no operand
  isolation was added. Fit times in cycles, events and the fixed timings
  are unchanged.
- In the tree each SRAM gate stands beside its pin and takes a leaf
  buffer's place, with no delay buffer ahead of it; the balance mends the
  trunk's landings and antennas before it measures and ends on the routed
  tree; one more spare group per centre row; `u_event` held in the south
  band (global route 42 edges over on release 1.5's netlist, from 563).
- Outline, pins (layer, edge, position and order) and the 65 open reserved
  met4 tracks equal release 1.5's (`make dropin-check` against
  `handoff/release-1.5/pfit.lef`).

Where the power went and what each change saved is in `runs/power-1.rst`
and `runs/power-2.rst`, the RTL changes in `runs/rtl-freeze.rst`, the
layout of the SRAM gates in `runs/cts-4.rst` and `runs/power-2.rst`, and
release 1.5's layout misses mended on its own netlist in
`runs/closure-1.rst`. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout with an empty build folder builds the layout, runs both
sign-offs, the layout checks against release 1.5's rule report, the
drop-in check and the own checks (release run signoff-16,
`runs/release-1.6.rst`).

The block is not signed off. The sign-off command passes at both grades,
but three of the project's own checks miss, each in `signoff/pending` with
its figures and cause:

- Clock check: 3.851 ns of insertion and 1.001 ns of skew at the slow
  corner, against 3.5 and 0.6 ns, on the pins behind the six SRAM gates
  that lie far from every leaf level (release 1.5: 3.609 and 0.556 ns).
  Release 1.5's layout itself was mended to 3.392 and 0.522 ns
  (`runs/closure-1.rst`), but the SRAM gates brought a new cause.
- Clock trunk below met4: 15 of 502 trunk nets keep 42.5 um of wire below
  met4, short ways into trunk pins (release 1.5: 23 nets, 28.0 um).
- Reserved tracks: 57 via landings of at most 0.01 um at SRAM pins on
  reserved tracks (release 1.5: 55).

The 100 MHz grade's setup slack at the slow corner is 0.110 ns, under the
0.25 ns that this release was to keep (release 1.5: 0.499 ns).

Release 1.5 builds from commit 0f09c52 and release 1.4 (and 1.3) from
08b3a90 (`git checkout`, then `make signoff`; `runs/release-1.5.rst`,
`runs/release-1.4.rst`). Release 1.2 builds from 3fd33c4.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
release 1.6's layout in the release run signoff-16: the sign-off of each
configuration and the project's own checks in one `make signoff`.

| target | limit | 80 MHz (requirements) | 100 MHz grade | source |
|---|---|---|---|---|
| core clock period | 12.5 ns; 10 ns | 12.5 ns | 10.0 ns | sign-off sdc |
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | the same | sign-off bench, `test=workload` |
| single-pass record: one pulse, one to four pulses | 4 and 14 pass times | 3.41 (873 cycles), 13.06 (3,343 cycles) | the same | sign-off bench, goals |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | the same | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches (16 items) | every run matches | sign-off bench, gate-level runs (24) |
| size | about 38,000 cells | 34,520 synthesized cells at four lanes | the same netlist | synthesis, `runs/rtl-freeze.rst` |
| setup slack, ss with 5% OCV | 0 ns or more | 2.610 ns (`func`), 10.075 ns (`shift`), estimate | 0.110 ns (`func`), 7.576 ns (`shift`), estimate; release 1.6 aimed at 0.25 ns or more, **missed** | sign-off slack |
| hold slack, ff | 0 ns or more | 0.060 ns, estimate | 0.060 ns, estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | met | sign-off sdc, constrained, clocks |
| port register skew | 0.5 ns | 0.269 ns (`clk`), 0.305 ns (`ring_clk`, limit 1.5 ns), ss | the same | sign-off clocks |
| core clock skew | 0.6 ns | 1.001 ns (ss), 0.323 ns (ff) | the same | `make clock-check`, **open** |
| core clock insertion delay | 3.5 ns | 3.851 ns (ss), 1.394 ns (ff) | the same | `make clock-check`, **open** |
| static IR drop per rail | 3% | 0.28% (5.1 mV), estimate | 0.35% (6.3 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 15 of 502 trunk nets, 42.5 um below met4 (release 1.5: 23, 28.0 um) | the same layout | rule report, **open**; `make rule-compare` |
| rule report: listed cells padded | all | all 13,726 padded | the same layout | rule report |
| rule report: reserved met4 tracks free | no block wiring | 57 via landings of at most 0.01 um at SRAM pins (release 1.5: 55) | the same layout | rule report, **open** |
| drop-in | release 1.5's outline, pins and open tracks | equal | the same layout | `make dropin-check` |
| spare cells | every register within 125 um of each kind | 129 groups; every kind within 125 um | the same layout | `make spare-check` |
| die area, outline | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | the same | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 44.8% placed, 49.2% routed | the same | rule report |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.5% | the same | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; of the four survivors, three are proved to change no output and the fourth (the SRAM read flag's reset) fails the SRAM gate proof | the same | sign-off mutants, `make formal` |
| power, typical corner, workload | goal 110.0 mW; 137.4 mW | 95.7 mW (release 1.5: 129.5), estimate | 119.4 mW (release 1.5: 161.7), estimate | sign-off power and goals, `runs/power-2.rst` |

The RTL was frozen at commit a0741e3. Its changes since, the trigger count,
the single-pass records, the detector's onset stage, the SRAM port gates
and the register clock gates, are recorded in `runs/rtl-freeze.rst`.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, spare cells, budgets, size, the 100 MHz grade, power and the ECO procedures |
| `doc/integration.rst` | speed grades, outline, pins, reserved tracks, clocks, budgets, resets, ring, scan and spare cells for the chip |
| `doc/design_review.rst` | the review findings, their fixes and covering runs |
| `tb/README.rst` | the testbench runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building

The project needs the installed synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout
and SymbiYosys, the sky130A PDK in `$PDK_ROOT` with its SRAM macros, and the
sign-off command `signoff`, which judges the design.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through placement and the spare cells, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints of both grades read into a fresh timer session, and the proofs behind the mutant survivors, the detector's onset stage and the SRAM port gates, and the SRAM gates' unit case |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, `signoff run` on `signoff/pfit_100mhz.toml` and `signoff/pfit.toml`, then the project's own checks: rule report and its comparison with release 1.5's, clock skew and insertion, reach of the spare cells, the drop-in check, scan shift through every chain, four-state reset check, the SRAM port gates' unit case |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode at both grades, the rule report and the spare-cell list in `build/pfit/handoff`, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`); `make handoff-refresh` renews the committed abstract, models and spare list in `handoff/` |
| `make path-classes CLASS_STAGE=detail` | the worst setup path, depth and wire share of each class of endpoints at a stage |
| `make spare-check` | the distance from every register to the nearest spare cell of each kind, against 125 um |
| `make formal` | the proofs that the mutant survivors change no output or break the SRAM gates' closing edge, that the detector's onset stage gives the former outputs, and that no selected SRAM cycle is gated and every stop follows an edge with the select high |
| `make power-split` | sign-off's power of both grades by group, unit and class, with the SRAM ports' and clock gates' activity |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

The layout is built for 10 ns (`CORE_PERIOD_NS`, which both modes'
constraints read). `build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
