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

## Release 1.7

Release 1.7 is commit eb1c0e6, a closure release of release 1.6's RTL and
netlist (34,520 cells) in the same slot, signed off at both speed grades.
It brings the core clock back within the clock check's limits with the
SRAM port gates counted, restores the 100 MHz margin, and mends the rule
report.

- Every macro clock pin is a sink of the balance. The six SRAM gates that
  lie far from every leaf buffer have branches of their own, a `buf_16`
  beside the drop of their band and column driving the feed to the gate,
  balanced by delay buffers in the centre band; the ten near gates take a
  leaf buffer's place, as before. The routed balance leaves a branch at
  most 1.5 delay buffers under its target (2 in release 1.6).
- Clock check at ss 3.397 ns of insertion and 0.391 ns of skew over every
  register and the 16 SRAM clock pins (release 1.6: 3.851 and 1.001 ns,
  limits 3.5 and 0.6), at ff 1.250 and 0.168 ns; the registers lie at 3.006
  to 3.397 ns and the SRAM clock pins at 3.083 to 3.343 ns at ss, within
  the register budget of 0.50 ns and 3.40 ns (`runs/cts-5.rst`).
- Setup repair aims at 0.35 ns at 10 ns in the placed stages and in the
  routed ECO, since the routed balance moves launch and capture after the
  last placed repair: the 100 MHz grade's setup slack at ss is 0.336 ns
  (release 1.6: 0.110; release 1.5: 0.499).
- A trunk cell whose row holds no landing place tries the rows above and
  below; an SRAM pin whose via would land on a reserved track takes a met4
  jog to the next free track where the macro leaves room (16 of 58). The
  trunk's own route now ends without violations or stops, and the routing
  stage stops on any short between trunk nets.
- Outline, pins and the 65 open reserved met4 tracks equal release 1.5's
  (`make dropin-check` against `handoff/release-1.5/pfit.lef`); release
  1.6's views are under `handoff/release-1.6`.

The cause of release 1.6's misses, the tree's design and the layout runs
that tested each change are in `runs/cts-5.rst`. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder
builds the layout, runs both sign-offs, the layout checks against release
1.5's rule report, the drop-in check and the own checks (release run
signoff-17, `runs/release-1.7.rst`).

SIGNOFF PASS at both grades in the release run, with `--release` as well
(31 passed each). Power is 96.1 mW at 80 MHz and 120.0 mW at 100 MHz
(release 1.6: 95.7 and 119.4; goals 110.0 and 137.4), the clock-tree
buffers taking 0.45 and 0.56 mW more.

The block is not signed off against the requirements' exit criteria: two
rules of the project's own rule report still miss, each in
`signoff/pending` with its figures and cause, both better than release
1.5's and 1.6's (`make rule-compare`):

- Clock trunk below met4: 6 of 545 trunk nets keep 16.6 um of wire below
  met4, short ways into trunk pins (release 1.6: 15, 42.5 um; release 1.5:
  23, 28.0 um).
- Reserved tracks: 42 via landings of at most 0.01 um at SRAM pins on
  reserved tracks (release 1.6: 57; release 1.5: 55); the 42 pins have no
  room for a jog beside a wide macro obstruction.

The global route ends with 87 gcell edges over the adjusted capacity, all
with free tracks (release 1.6: 8), and the detailed route is clean; its
cause was not traced.

Release 1.6 builds from commit 2bc7786, release 1.5 from 0f09c52 and
release 1.4 (and 1.3) from 08b3a90 (`git checkout`, then `make signoff`;
`runs/release-1.6.rst`, `runs/release-1.5.rst`, `runs/release-1.4.rst`).
Release 1.2 builds from 3fd33c4.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
release 1.7's layout in the release run signoff-17: the sign-off of each
configuration and the project's own checks in one `make signoff`.

| target | limit | 80 MHz (requirements) | 100 MHz grade | source |
|---|---|---|---|---|
| core clock period | 12.5 ns; 10 ns | 12.5 ns | 10.0 ns | sign-off sdc |
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | the same | sign-off bench, `test=workload` |
| single-pass record: one pulse, one to four pulses | 4 and 14 pass times | 3.41 (873 cycles), 13.06 (3,343 cycles) | the same | sign-off bench, goals |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | the same | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches (16 items) | every run matches | sign-off bench, gate-level runs (24) |
| size | about 38,000 cells | 34,520 synthesized cells at four lanes | the same netlist | synthesis, `runs/rtl-freeze.rst` |
| setup slack, ss with 5% OCV | 0 ns or more | 2.836 ns (`func`), 10.081 ns (`shift`), estimate | 0.336 ns (`func`, 0.25 ns or more aimed at; release 1.6: 0.110), 7.581 ns (`shift`), estimate | sign-off slack |
| hold slack, ff | 0 ns or more | 0.111 ns, estimate | 0.111 ns, estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | met | sign-off sdc, constrained, clocks |
| port register skew | 0.5 ns | 0.167 ns (`clk`), 0.388 ns (`ring_clk`, limit 1.5 ns), ss | the same | sign-off clocks |
| core clock skew | 0.6 ns | 0.391 ns (ss), 0.168 ns (ff), the 16 SRAM clock pins counted (release 1.6: 1.001, 0.323) | the same | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.397 ns (ss), 1.250 ns (ff) (release 1.6: 3.851, 1.394) | the same | `make clock-check` |
| static IR drop per rail | 3% | 0.29% (5.1 mV), estimate | 0.36% (6.4 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 6 of 545 trunk nets, 16.6 um below met4 (release 1.6: 15, 42.5 um; release 1.5: 23, 28.0 um) | the same layout | rule report, **open**; `make rule-compare` |
| rule report: listed cells padded | all | all 13,726 padded | the same layout | rule report |
| rule report: reserved met4 tracks free | no block wiring | 42 via landings of at most 0.01 um at SRAM pins (release 1.6: 57; release 1.5: 55) | the same layout | rule report, **open** |
| drop-in | release 1.5's outline, pins and open tracks | equal | the same layout | `make dropin-check` |
| spare cells | every register within 125 um of each kind | 129 groups; every kind within 125 um (worst 116.35 um) | the same layout | `make spare-check` |
| die area, outline | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | the same | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 44.8% placed, 49.3% routed | the same | rule report |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.5% | the same | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; of the four survivors, three are proved to change no output and the fourth (the SRAM read flag's reset) fails the SRAM gate proof | the same | sign-off mutants, `make formal` |
| power, typical corner, workload | goal 110.0 mW; 137.4 mW | 96.1 mW (release 1.6: 95.7; release 1.5: 129.5), estimate | 120.0 mW (release 1.6: 119.4; release 1.5: 161.7), estimate | sign-off power and goals, `runs/power-2.rst`, `runs/cts-5.rst` |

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
| `make clock-check`, `make clock-ways` | the core clock's insertion and skew at ss and ff over every register and SRAM clock pin in both modes, and each SRAM clock pin's way from the port, cell by cell, against its tap's registers |
| `make formal` | the proofs that the mutant survivors change no output or break the SRAM gates' closing edge, that the detector's onset stage gives the former outputs, and that no selected SRAM cycle is gated and every stop follows an edge with the select high |
| `make power-split` | sign-off's power of both grades by group, unit and class, with the SRAM ports' and clock gates' activity |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

The layout is built for 10 ns (`CORE_PERIOD_NS`, which both modes'
constraints read). `build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
