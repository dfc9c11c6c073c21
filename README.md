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

## Release 1.3

Release 1.3 is commit 6b7ed96. It is a new base with two changes from
release 1.2:

- The trigger count of empty events, which release 1.2 added by ECO, is in
  the RTL, the model and the testbench (`runs/rtl-freeze.rst`). The RTL
  synthesizes to 33,434 cells, 298 fewer than release 1.2's base, from the
  way synthesis trades spare time for area (`runs/synthesis-2.rst`).
- The layout carries 125 groups of spare cells for a fix in metal alone: in
  each, a scan flop, 2:1 mux, NAND, NOR, XOR, AOI, OAI, inverter, buffer and
  a tie cell that holds every input, the flop's clock too. They are placed
  after the clock tree on a grid over the standard-cell rows, and every
  register lies within 119.9 um of a spare of each kind (`doc/plan.rst`,
  Spare cells; `runs/spares-1.rst`; the list in `handoff/pfit_spares.txt`).

The floorplan, outline, pins and power grid are release 1.2's. The clock
balance stage now moves trunk cells whose way in runs below met4 to a track
that no other trunk net takes, which took the release layout's trunk from 32
nets with 97.9 um of wire below met4 to 23 nets with 76.3 um. The final
layout has 23 nets with 77.3 um, against release 1.2's 30 nets with 92.0 um
(`runs/spares-1.rst`).

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder built every stage, the views and the sign-off (run signoff-13,
`runs/release-1.3.rst`). The sign-off command gave SIGNOFF PASS in both
modes at all corners, and `--release` passed in the same clone. The commits
after 6b7ed96 hold records, documents and pictures.

The block is not signed off. Two rules of the project's rule report still
miss, so the requirements' exit criteria are not all met. Both stand in
`signoff/pending` with their figures and causes:

- 23 of 361 clock nets above the leaf buffers keep 77.3 um of wire below
  met4, all of it short ways into trunk buffer pins, where the router did
  not land on the free met4 track over the pin or another trunk net took it
  (`runs/rules-2.rst`, `runs/rules-3.rst`, `runs/spares-1.rst`).
- 57 shapes of 56 nets lie on reserved met4 tracks, each 0.005 um long, one
  more than release 1.2. Each is the met4 landing of a via into an SRAM pin
  on a reserved track, one grid step past the macro edge, on a track that
  the macro's own met4 and the hand-off LEF close (`runs/rules-4.rst`,
  `doc/design_review.rst` R3-1). Two `din0` pins of the 1 Kbyte SRAMs that
  release 1.2's router reached from the next track now take the via, and
  one pin of a 2 Kbyte SRAM no longer does (`runs/spares-1.rst`).

Release 1.2 (release 1.1's base with ECO 1) builds from its own commit,
3fd33c4: `git checkout 3fd33c4`, then `make signoff` builds the base and
the ECO as `runs/release-1.2.rst` describes.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
the release run signoff-13 on commit 6b7ed96: the sign-off and the
project's own checks in one `make signoff`.

| target | limit | measured | source |
|---|---|---|---|
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | sign-off bench, `test=workload` |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches, with the empty-event count for 0 to 4 triggers | sign-off bench (16 items), gate-level runs (24) |
| size | about 38,000 cells | 33,434 synthesized cells at four lanes | synthesis, `runs/synthesis-2.rst` |
| setup slack, `func` and `shift`, ss with 5% OCV | 0 ns or more | 0.864 ns (`func`), 10.139 ns (`shift`), estimate | sign-off slack |
| hold slack, ss and ff | 0 ns or more | 0.115 ns (`func` and `shift`, ff), estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | sign-off sdc, constrained, clocks |
| core clock skew | 0.6 ns | 0.481 ns (ss), 0.193 ns (ff) | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.371 ns (ss), 1.228 ns (ff) | `make clock-check` |
| static IR drop per rail, 6 mW per SRAM | 3% | 0.37% (6.6 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 23 of 361 trunk nets, 77.3 um below met4 | rule report, **open** |
| rule report: listed cells padded | all | all 14,193 padded, the spare flops too | rule report |
| rule report: reserved met4 tracks free | no block wiring | 57 via landings of 0.005 um at SRAM pins | rule report, **open** |
| spare cells | every register within about 100 um of each kind | 125 groups; worst 119.9 um, 95th percentile 92.98 to 97.62 um by kind, against 125 um | `make spare-check` |
| die area, outline at RTL freeze | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 44.5% placed, 49.7% routed | rule report |
| DRC and LVS | clean | 0 markers, clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.8% | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; the four survivors are proved to change no output | sign-off mutants, `make formal` |
| power, typical corner, workload | recorded | 128.2 mW (80.8 mW in the SRAMs), estimate | sign-off power |

The RTL was frozen at commit a0741e3, and its one change since, the
trigger count, is recorded in `runs/rtl-freeze.rst`.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, spare cells, budgets, size and the ECO procedures |
| `doc/integration.rst` | outline, pins, reserved tracks, clocks, budgets, resets, ring, scan and spare cells for the chip |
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
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through placement and the spare cells, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints read into a fresh timer session, and the proofs behind the mutant survivors |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, the whole `signoff run signoff/pfit.toml`, then the project's own checks (rule report, clock skew and insertion, reach of the spare cells, scan shift through every chain, four-state reset check) |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode, the rule report and the spare-cell list in `build/pfit/handoff`, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`); `make handoff-refresh` renews the committed abstract, models and spare list |
| `make spare-check` | the distance from every register to the nearest spare cell of each kind, against 125 um |
| `make formal` | the proofs that the four mutant survivors change no output |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

`build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
