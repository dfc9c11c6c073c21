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

## Release 1.5

Release 1.5 is commit 0f09c52, a new layout that is signed off at two speed
grades and drops into release 1.4's slot of the chip. The 100 MHz grade
(`signoff/pfit_100mhz.toml`, 10 ns) differs from the requirements' 80 MHz
(`signoff/pfit.toml`, 12.5 ns) only in the core clock's period and the
SRAM power that scales with it. The chip changes its constraints and clock
to use it, and nothing in its floorplan (`doc/integration.rst`, Speed
grades).

- The single-pass pulse record of kind 10, which release 1.4 added by a
  change in metal alone, is now in the RTL, model and testbench
  (`runs/rtl-freeze.rst`). ECO 2's build left the project; release 1.4
  builds from 08b3a90.
- The layout is built for 10 ns. Synthesis maps for that period (35,664
  cells, `runs/synthesis-3.rst`); the detector's onset stage takes both
  crossings side by side, proven equal to the former stage
  (`formal/detect_onset.sby`); the flow bounds `scan_en` by the shift
  period; each tie load has its own tie; the ring clock's column drivers
  are stacked below its pin; the clock trunk is routed without the
  router's antenna cure; and the final stage fills met4 holes under the
  deck's least area. Where 100 MHz was lost and how it was closed is in
  `runs/speed-1.rst` and `runs/speed-2.rst`, the design changes in
  `doc/plan.rst` (The 100 MHz grade).
- Outline, pins (layer, edge, position and order) and the 65 open reserved
  met4 tracks equal release 1.4's (`make dropin-check` against
  `handoff/release-1.4/pfit.lef`). Macro places, power grid, clock
  structure and the 125 spare groups are release 1.4's design.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder builds the layout, runs both sign-offs, the layout checks
against release 1.4's rule report, the drop-in check and the own checks
(release run signoff-15, `runs/release-1.5.rst`).

The block is not signed off. The sign-off command passes at both grades,
but four of the project's own checks miss, each in `signoff/pending` with
its figures and cause:

- Clock trunk below met4: 23 of 383 trunk nets keep 28.0 um of wire below
  met4, short ways into trunk pins (release 1.4: 23 nets, 77.3 um).
- Reserved tracks: 55 via landings of at most 0.01 um at SRAM pins on
  reserved tracks (release 1.4: 57).
- Clock insertion: the clock check reads 3.609 ns at the slow corner,
  against the 3.5 ns limit, on two gated branches that end 0.15 ns above
  the rest (release 1.4: 3.371 ns).
- Spare reach: one register lies 128.4 um from its nearest aoi21 spare,
  against 125 um.

Release 1.4 (release 1.3's layout with ECO 2) and release 1.3 build from
commit 08b3a90 (`git checkout 08b3a90`, then `make signoff`;
`runs/release-1.4.rst`, `runs/release-1.3.rst`). Release 1.2 builds from
3fd33c4.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
release 1.5's layout in the release run signoff-15: the sign-off of each
configuration and the project's own checks in one `make signoff`.

| target | limit | 80 MHz (requirements) | 100 MHz grade | source |
|---|---|---|---|---|
| core clock period | 12.5 ns; 10 ns | 12.5 ns | 10.0 ns | sign-off sdc |
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | the same | sign-off bench, `test=workload` |
| single-pass record: one pulse, one to four pulses | 4 and 14 pass times | 3.41 (873 cycles), 13.06 (3,343 cycles) | the same | sign-off bench, goals |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | the same | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches (16 items, 52,656 cycles) | every run matches (52,810 cycles) | sign-off bench, gate-level runs (24) |
| size | about 38,000 cells | 35,664 synthesized cells at four lanes | the same netlist | synthesis, `runs/synthesis-3.rst` |
| setup slack, ss with 5% OCV | 0 ns or more | 2.578 ns (`func`), 10.204 ns (`shift`), estimate | 0.499 ns (`func`), 7.704 ns (`shift`), estimate | sign-off slack |
| hold slack, ff | 0 ns or more | 0.059 ns (`func` and `shift`), estimate | the same | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | met | sign-off sdc, constrained, clocks |
| core clock skew | 0.6 ns | 0.556 ns (ss), 0.163 ns (ff); sign-off 0.530 ns | the same | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.609 ns (ss), 1.283 ns (ff); sign-off's latency 3.141 ns | the same | `make clock-check`, **open** |
| static IR drop per rail | 3% | 0.39% (7.0 mV), estimate | 0.49% (8.8 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 23 of 383 trunk nets, 28.0 um below met4 (release 1.4: 23, 77.3 um) | the same layout | rule report, **open**; `make rule-compare` |
| rule report: listed cells padded | all | all 13,767 padded | the same layout | rule report |
| rule report: reserved met4 tracks free | no block wiring | 55 via landings of at most 0.01 um at SRAM pins (release 1.4: 57) | the same layout | rule report, **open** |
| drop-in | release 1.4's outline, pins and open tracks | equal | the same layout | `make dropin-check` |
| spare cells | every register within 125 um of each kind | 125 groups; worst 128.36 um (aoi21), 95th percentile 93.3 to 96.6 um by kind | the same layout | `make spare-check`, **open** |
| die area, outline | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | the same | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 45.7% placed, 49.3% routed | the same | rule report |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.8% | the same | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; the four survivors are proved to change no output | the same | sign-off mutants, `make formal` |
| power, typical corner, workload | recorded | 129.5 mW (80.8 mW in the SRAMs at 6 mW each), estimate | 161.7 mW (101.0 mW in the SRAMs at 7.5 mW each), estimate | sign-off power |

The RTL was frozen at commit a0741e3. Its changes since, the trigger count,
the single-pass records and the detector's onset stage, are recorded in
`runs/rtl-freeze.rst`.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, spare cells, budgets, size, the 100 MHz grade and the ECO procedures |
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
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through placement and the spare cells, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints of both grades read into a fresh timer session, and the proofs behind the mutant survivors and the detector's onset stage |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, `signoff run` on `signoff/pfit_100mhz.toml` and `signoff/pfit.toml`, then the project's own checks: rule report and its comparison with release 1.4's, clock skew and insertion, reach of the spare cells, the drop-in check, scan shift through every chain, four-state reset check |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode at both grades, the rule report and the spare-cell list in `build/pfit/handoff`, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`); `make handoff-refresh` renews the committed abstract, models and spare list in `handoff/` |
| `make path-classes CLASS_STAGE=detail` | the worst setup path, depth and wire share of each class of endpoints at a stage |
| `make spare-check` | the distance from every register to the nearest spare cell of each kind, against 125 um |
| `make formal` | the proofs that the four mutant survivors change no output, and that the detector's onset stage gives the former outputs |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

The layout is built for 10 ns (`CORE_PERIOD_NS`, which both modes'
constraints read). `build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
