# Aberfeldy-PFIT

Aberfeldy-PFIT is the pulse fitter of the gamma-ray TES spectrometer readout
ASIC. It takes records of 1,024 samples from 64 multiplexed pixels on an
AXI4-Stream port, finds pulse onsets with a difference filter, a per-pixel
threshold and constant-fraction timing, fits up to four pulses jointly by
least squares in 32-bit fixed point, subtracts them and searches the
residual again for pulses hidden by pile-up. Each fitted pulse leaves as a
64-bit event word. The block also carries the chip's 96-bit raw-trace bus
through two register stages and holds one segment of the configuration
ring. It is one flat level in sky130hd at 80 MHz with eight SRAM macros.

![layout](doc/layout.png)

## Release 1.2

Release 1.2 is commit 3fd33c4: the base of release 1.1 with ECO 1, which
makes an empty event carry the number of triggers that the detect pass
found (`doc/interface.rst`, Events). The base's RTL, constraints and flow
scripts are unchanged, and make rebuilds release 1.1's final database byte
for byte. The ECO is a patch to the RTL, model and testbench
(`eco/trigger_count.patch`) and two scripted stages on the base's final
database (`eco/`), with its own sign-off configuration
(`signoff/pfit_eco1.toml`) that holds ports, pins, outline, placement and
clock tree to the base's. It adds 13 cells, removes and moves none, and
reroutes 43 nets (`runs/eco1-trigger-count.rst`). The hand-off views are the
ECO's.

`make signoff` from a clean checkout with an empty build folder built both
and judged both (run signoff-12, `runs/release-1.2.rst`). The sign-off
command gave SIGNOFF PASS on the base and on the ECO in both modes at all
corners, and `--release` passed on both configurations in the same clone.
The commits after 3fd33c4 hold records, documents and pictures, and
`make eco1-formal` (the proofs behind the mutant survivors on the patched
RTL), which CI runs since.

The block is not signed off. Two rules of the project's rule report still
miss on both layouts, so the requirements' exit criteria are not all met.
Both stand in `signoff/pending` with their figures and causes, each after
three attempts:

- 30 of 350 clock nets above the leaf buffers keep 92.0 um of wire below
  met4, all of it short ways into trunk buffer pins. The trunk's cells
  stand over free met4 tracks; where a pin's piece remains, another trunk
  net's met4 takes the free track, or the router passed a clear one
  (`runs/rules-2.rst`, `runs/rules-3.rst`; the attempts were the router's
  settings, the trunk's own pass, and the cells placed over free tracks).
  The ECO moves no trunk wire.
- 56 shapes of 54 nets lie on reserved met4 tracks, each 0.005 um long. Each
  is the met4 landing of a via into an SRAM pin that sits on a reserved
  track, one grid step past the macro edge, on a track that the macro's own
  met4 and the hand-off LEF close (`runs/rules-4.rst`,
  `doc/design_review.rst` R3-1; the attempts were a via inside the
  footprint, the offset and orientation search, and the via straddling the
  edge). 65 of 753 reserved tracks cross the block clear of the macros and
  are open.

The core clock's insertion delay is 3.236 ns at the slow corner, 0.264 ns
inside its 3.5 ns limit (`runs/cts-3.rst`).

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
the ECO layout, from the sign-off of `signoff/pfit_eco1.toml` in the release
run signoff-12 on commit 3fd33c4; the project's own checks ran in the same
`make signoff`. The base's figures in that run are the same to the digits
shown, except where a cell gives both.

| target | limit | measured | source |
|---|---|---|---|
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | sign-off bench, `test=workload` |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches, with the empty-event count for 0 to 4 triggers | sign-off bench (16 items), gate-level runs (24) |
| size | about 38,000 cells | 33,732 synthesized cells at four lanes (33,434 for the patched RTL) | synthesis, `runs/synthesis.rst` |
| setup slack, `func` and `shift`, ss with 5% OCV | 0 ns or more | 0.944 ns (`func`), 10.031 ns (`shift`), estimate | sign-off slack |
| hold slack, ss and ff | 0 ns or more | 0.088 ns (`func` and `shift`, ff), estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | sign-off sdc, constrained, clocks |
| core clock skew | 0.6 ns | 0.390 ns (ss), 0.166 ns (ff) | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.236 ns (ss), 1.217 ns (ff) | `make clock-check` |
| static IR drop per rail, 6 mW per SRAM | 3% | 0.39% (7.0 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 30 of 350 trunk nets, 92.0 um below met4 | rule report, **open** |
| rule report: listed cells padded | all | all 13,667 padded (13,664 in the base) | rule report |
| rule report: reserved met4 tracks free | no block wiring | 56 via landings of 0.005 um at SRAM pins | rule report, **open** |
| die area, outline at RTL freeze | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 44.8% placed, 47.4% routed | rule report |
| DRC and LVS | clean | 0 markers, clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.8% | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; the four survivors are proved to change no output, on the base's RTL and on the patched copy | sign-off mutants, `make formal`, `make eco1-formal` |
| power, typical corner, workload | recorded | 129.3 mW (80.8 mW in the SRAMs), estimate | sign-off power |
| ECO 1 frozen figures | 40 cells added, 10 removed, 0 moved, 200 nets rerouted at most | 13 added, 0 removed, 0 moved, 43 nets rerouted | sign-off frozen and goals |

RTL freeze is declared at commit a0741e3 (`runs/rtl-freeze.rst`); the RTL
has not changed since. ECO 1 changes it only as a patch applied to a copy.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, budgets and size |
| `doc/integration.rst` | outline, pins, reserved tracks, clocks, budgets, resets, ring and scan rules for the chip |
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
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through placement, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints read into a fresh timer session, the proofs behind the mutant survivors, and the patched testbench and those proofs on the patched RTL (`signoff run signoff/pfit_eco1.toml --only lock,design,bench`, `make eco1-formal`) |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, the whole `signoff run signoff/pfit.toml`, then the project's own checks (rule report, clock skew and insertion, scan shift through every chain, four-state reset check); then the same for ECO 1 (`make eco1-signoff`) |
| `make eco1` | ECO 1: the patch applied to a copy in `build/pfit_eco1/source`, its synthesis, and the ECO's stages on the base's final database, to GDS |
| `make eco1-handoff`, `make eco1-handoff-refresh` | the hand-off views of the ECO layout in `build/pfit_eco1/handoff`, and the committed LEF and Liberty models renewed from them |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode and the rule report of the base in `build/pfit/handoff`, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`) |
| `make formal` | the proofs that the four mutant survivors change no output |
| `make layout-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, and chosen nets of a routed DEF by layer, or windows around chosen pins |

`build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
