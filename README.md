# Aberfeldy-PFIT

Aberfeldy-PFIT is the pulse fitter of the gamma-ray TES spectrometer readout
ASIC. It takes records of 1,024 samples from 64 multiplexed pixels on an
AXI4-Stream port, finds pulse onsets with a difference filter, a per-pixel
threshold and constant-fraction timing, fits up to four pulses jointly by
least squares in 32-bit fixed point, subtracts them and searches the
residual again for pulses hidden by pile-up. Each fitted pulse leaves as a
64-bit event word. The block also carries the chip's 96-bit raw-trace bus
through two register stages and holds one segment of the configuration
ring. It is one flat level in sky130hd with eight SRAM macros, signed off in the
requirements' outline at 80 MHz and at a 100 MHz speed grade, and in a
square outline for a second chip at 80 MHz, from one netlist and one flow.

| wide outline, 2,770.12 x 1,360.00 um | square outline, 1,895.20 x 1,982.88 um |
|---|---|
| ![wide layout](doc/layout.png) | ![square layout](doc/layout_square.png) |

## Release 1.9

Release 1.9 is commit c3e884f. It mends the ring update after a core
reset: an update raised just before `rst_n` fell, or while it was low, left
the ring side's request high through the reset, and the repeat that the
integration notes prescribe was lost, so the core copy stayed at its reset
values and nothing was detected. Either reset now clears the ring side of
the handshake (cfe9776, `runs/ring-reset-1.rst`), and the specification
gives the rule at the ports. Both layouts are built again from the new
netlist (34,935 cells, c1bf85d1).

- RTL: the request and the ring domain's synchronizer of the
  acknowledgement are reset by either reset, and the core's arming count is
  gone. The testbench's `test=core_reset` run fails on release 1.8's RTL and
  passes; the ring update unit bench (`make ring-update-unit`) fails on the
  former unit and on two mutants of the new one.
- Documents: the specification states the core-reset rule at the ports,
  every edge count after a reset's release with one edge of uncertainty,
  and a set of corrections (fit-time conditions, ingest of unknown records,
  phase templates, the table after a drop, when a record takes the core
  copy, update spacing, power-up).
- Flow: the routed ECO's rule-check mend leaves the clock trunk's nets
  alone, the trunk's antenna mend grows a failing delay buffer's siblings
  within 100 um only, and the wide outline cuts a tap's or gate copy's
  registers into strips within 500 um along a band.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder builds both layouts and runs the three configurations
(`pfit_100mhz` and `pfit` on the wide layout, `pfit_square`) and the own
checks of each layout (release run signoff-19, `runs/release-1.9.rst`).

SIGNOFF PASS in the release run for all three configurations, `pfit_100mhz`
and `pfit` on the wide layout and `pfit_square` on the square one (29
passed each), and with `--release` in a second clone of the same commit,
where the lock is compared too (31 passed each). The release run's final
DEFs equal those of the work tree's layout runs W5 and square L. The wide
layout keeps 3.302 ns of setup slack at ss at 80 MHz and 0.802 ns at
100 MHz (release 1.8: 2.836 and 0.336 ns), 0.114 ns of hold at ff, and
draws 96.0 and 119.9 mW. The square keeps 1.666 ns at 80 MHz (2.620 ns),
0.107 ns of hold, and draws 92.9 mW (goal 110.0 mW). `make signoff` ended
with exit 2, from the project's own checks that miss (below).

The block is not signed off against the requirements' exit criteria: on
both layouts two rules of the project's own rule report still miss, and on
the square layout the spare cells' reach misses, each in `signoff/pending`
with its figures and cause:

- Clock trunk below met4: wide 4 of 622 trunk nets with 11.5 um; square
  5 of 499 with 14.2 um (`make rule-compare`: no worse than release 1.5's
  and release 1.7's reports).
- Reserved tracks: 42 via landings of at most 0.01 um at SRAM pins on
  reserved tracks, on each layout.
- Square spare reach: the write address registers by the macros' outer pins
  in the end strips lie up to 301.70 um from a spare cell (limit 125 um).

Release 1.8 builds from commit 535dff5, release 1.7 from eb1c0e6, release
1.6 from 2bc7786, release 1.5 from 0f09c52 and release 1.4 (and 1.3) from
08b3a90 (`git checkout`, then `make signoff`; `runs/release-1.8.rst` and
those before). Release 1.2 builds from 3fd33c4.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
the release run signoff-19; the trial sign-off runs on the work tree's
layouts (W5 and square L) gave the same.

| target | limit | wide, 80 MHz (requirements) | wide, 100 MHz grade | square, 80 MHz | source |
|---|---|---|---|---|---|
| core clock period | 12.5 ns; 10 ns | 12.5 ns | 10.0 ns | 12.5 ns | sign-off sdc |
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | the same | the same | sign-off bench, `test=workload` |
| single-pass record: one pulse, one to four pulses | 4 and 14 pass times | 3.41 (873 cycles), 13.06 (3,343 cycles) | the same | the same | sign-off bench, goals |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | the same | the same | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches (16 items) | every run matches | every run matches | sign-off bench, gate-level runs (24) |
| size | about 38,000 cells | 34,935 synthesized cells at four lanes | the same netlist | the same netlist | synthesis, `runs/ring-reset-1.rst` |
| setup slack, ss with 5% OCV | 0 ns or more | 3.302 ns (`func`), 10.330 ns (`shift`), estimate | 0.802 ns (`func`), 7.830 ns (`shift`), estimate | 1.666 ns (`func`), 10.292 ns (`shift`), estimate | sign-off slack |
| hold slack, ff | 0 ns or more | 0.114 ns, estimate | 0.114 ns, estimate | 0.107 ns, estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | met | met | sign-off sdc, constrained, clocks |
| port register skew | 0.5 ns | 0.171 ns (`clk`), 0.220 ns (`ring_clk`, limit 1.5 ns), ss | the same | 0.219 ns (`clk`), 0.158 ns (`ring_clk`), ss | sign-off clocks |
| core clock skew | 0.6 ns | 0.444 ns (ss), 0.166 ns (ff), the 16 SRAM clock pins counted | the same | 0.497 ns (ss), 0.182 ns (ff), the same | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.390 ns (ss), 1.244 ns (ff) | the same | 3.248 ns (ss), 1.182 ns (ff) | `make clock-check` |
| static IR drop per rail | 3% | 0.28%, estimate | 0.35%, estimate | 0.17%, estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | met | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 4 of 622 trunk nets, 11.5 um below met4 | the same layout | 5 of 499 trunk nets, 14.2 um below met4 | rule report, **open**; `make rule-compare` |
| rule report: listed cells padded | all | all 13,618 padded | the same layout | all 13,629 padded | rule report |
| rule report: reserved met4 tracks free | no block wiring | 42 via landings of at most 0.01 um at SRAM pins | the same layout | 42 via landings of at most 0.01 um at SRAM pins | rule report, **open** |
| drop-in | release 1.5's outline, pins and open tracks | equal | the same layout | not a drop-in (an outline of its own), 143 of 515 reserved tracks open | `make dropin-check`, `make lef-check` |
| spare cells | every register within 125 um of each kind | 129 groups; every kind within 125 um (worst 120.28 um) | the same layout | 140 groups; worst 301.70 um (tie), in the end strips, **open** | `make spare-check` |
| die area, outline | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | the same | 3,757,954 um2 (1,895.20 x 1,982.88 um), width over height 0.956 (goal 0.95 to 1.05) | sign-off goals |
| outline | about 2:1 at 45%; square about 1:1 | 2.05:1, 44.9% placed, 49.8% routed | the same | 0.96:1 core, 45.4% placed, 50.1% routed | rule report |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.5% | the same | the same | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; of the four survivors, three are proved to change no output and the fourth (the SRAM read flag's reset) fails the SRAM gate proof | the same | the same | sign-off mutants, `make formal` |
| power, typical corner, workload | goal 110.0 mW; 137.4 mW | 96.0 mW, estimate | 119.9 mW, estimate | 92.9 mW (goal 110.0), estimate | sign-off power and goals |

The RTL was frozen at commit a0741e3. Its changes since, the trigger count,
the single-pass records, the detector's onset stage, the SRAM port gates,
the register clock gates and the ring handshake's reset, are recorded in
`runs/rtl-freeze.rst`.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, spare cells, budgets, size, the 100 MHz grade, the square slot, power and the ECO procedures |
| `doc/integration.rst` | speed grades, the square outline, outline, pins, reserved tracks, clocks, budgets, resets, ring, scan and spare cells for the chip |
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
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the wide layout's flow through placement and the spare cells, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints of both grades read into a fresh timer session, the proofs behind the mutant survivors, the detector's onset stage and the SRAM port gates, the SRAM gates' unit case, the ring update unit bench, and the square layout's floorplan with its band count and floorplan check |
| `make signoff` | the netlist, then both layouts side by side from the netlist to GDS and their views, then for each layout its sign-off configurations (`signoff/pfit_100mhz.toml` and `signoff/pfit.toml` on the wide layout, `signoff/pfit_square.toml` on the square one) and the project's own checks: rule report and its comparison with the release before (1.5 for the wide layout, 1.7 for the square), clock skew and insertion, reach of the spare cells, the wide layout's drop-in check, scan shift through every chain, four-state reset check, the SRAM port gates' unit case, the ring update unit bench |
| `make OUTLINE=square ...` | any target below on the square layout, in `build/pfit_square` (settings `flow/outlines/square.tcl`, built at 12.5 ns); the default is the wide layout in `build/pfit` (`flow/outlines/wide.tcl`, 10 ns) |
| `make band-count`, `make floorplan-check` | the nets that each band carries between the macros and the logic, by column, from the floorplan; the floorplan's outline, macro rows, keep-outs, reserved tracks and pins before placement |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode at both grades, the rule report and the spare-cell list in the layout's `handoff` folder, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`); `make handoff-refresh` renews the committed abstract, models and spare list in `handoff/` (the square's with `HANDOFF_COMMITTED=handoff/square`) |
| `make path-classes CLASS_STAGE=detail` | the worst setup path, depth and wire share of each class of endpoints at a stage |
| `make spare-check` | the distance from every register to the nearest spare cell of each kind, against 125 um |
| `make clock-check`, `make clock-ways` | the core clock's insertion and skew at ss and ff over every register and SRAM clock pin in both modes, and each SRAM clock pin's way from the port, cell by cell, against its tap's registers |
| `make formal` | the proofs that the mutant survivors change no output or break the SRAM gates' closing edge, that the detector's onset stage gives the former outputs, and that no selected SRAM cycle is gated and every stop follows an edge with the select high |
| `make power-split` | sign-off's power of both grades by group, unit and class, with the SRAM ports' and clock gates' activity |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

The wide layout is built for 10 ns and the square one for 12.5 ns
(`CORE_PERIOD_NS`, which both modes' constraints read), from one netlist
synthesized for 10 ns. `build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
