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

## Release 1.4

Release 1.4 is commit 08b3a90: release 1.3's layout with ECO 2, a change in
metal alone. ECO 2 gives records of kind 10 a meaning, the single-pass
pulse record, which is fitted like a pulse record but ends after its first
iteration with no re-detect (`doc/interface.rst`, Record stream,
Iterations and Fit time). Its RTL, model, testbench and proof change are
the patch `eco/single_pass.patch`, applied to a copy under
`build/pfit_eco2/source`. The RTL in `rtl/` stays release 1.3's.

The layout change is two stages on release 1.3's final database
(`doc/plan.rst`, Metal-only ECO; `runs/eco2-single-pass.rst`). The edit
finds the kind decode, the first beat, the record-store buffers' write
enables and the sequencer's re-detect term by query and by their truth
tables, and builds the patch from 21 spare cells of 11 groups: 3 scan flops
clocked from the nearest leaf nets and stitched into chains 0, 1 and 2
(each 1,120 to 1,121 flops), 5 muxes, 2 NAND, 2 inverters, 8 buffers and one
tie output. The route changed 50 nets on li1 landings, mcon and met1 to
met4 with their vias. No cell was added, removed, moved or resized, and met5
and via4, the clock trunk and every other net are as in release 1.3.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder built release 1.3's base (final DEF byte for byte equal to
release 1.3's), the ECO on it, both sign-offs and the project's own checks
on both (release run signoff-14, `runs/release-1.4.rst`). The sign-off
command gave SIGNOFF PASS on both configurations in both modes at all
corners, with `frozen` passing on the ECO, and `--release` passed on both in
the same clone. The commits after 08b3a90 hold records, documents,
pictures, a width option of the net picture and comment fixes in the ECO's
scripts, after which the ECO's final DEF was rebuilt unchanged.

The block is not signed off. Two rules of the project's rule report still
miss on both layouts, with the same figures as release 1.3, so the
requirements' exit criteria are not all met. Both stand in
`signoff/pending` with their figures and causes:

- 23 of 361 clock nets above the leaf buffers keep 77.3 um of wire below
  met4, all of it short ways into trunk buffer pins, where the router did
  not land on the free met4 track over the pin or another trunk net took it
  (`runs/rules-2.rst`, `runs/rules-3.rst`, `runs/spares-1.rst`).
- 57 shapes of 56 nets lie on reserved met4 tracks, each 0.005 um long.
  Each is the met4 landing of a via into an SRAM pin on a reserved track,
  one grid step past the macro edge, on a track that the macro's own met4
  and the hand-off LEF close (`runs/rules-4.rst`, `doc/design_review.rst`
  R3-1, `runs/spares-1.rst`).

Release 1.3 is the base of this release and builds from the same commit
(`make signoff` builds it first; `runs/release-1.3.rst`, commit 6b7ed96).
Release 1.2 (release 1.1's base with ECO 1) builds from its own commit,
3fd33c4: `git checkout 3fd33c4`, then `make signoff` builds the base and
the ECO as `runs/release-1.2.rst` describes.

## Targets

Every timing figure that involves the SRAMs rests on their typical-only
Liberty view, derated by 10%, and is an estimate. The figures are those of
release 1.4's layout (ECO 2) in the release run signoff-14 on commit
08b3a90: the sign-off of `signoff/pfit_eco2.toml` and the project's own
checks in one `make signoff`. Where the base's figure differs, it is given
too.

| target | limit | measured | source |
|---|---|---|---|
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | sign-off bench, `test=workload` |
| single-pass record: one pulse, one to four pulses | 4 and 14 pass times | 3.41 (873 cycles), 13.06 (3,343 cycles) | sign-off bench, `test=onsets,single_one,single_hidden,single_time`, goals |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | sign-off bench, `test=workload` |
| events against the reference model | bit for bit | every run matches, with the empty-event count for 0 to 4 triggers and single-pass records of kinds 10 mixed with 00 and 11 | sign-off bench (16 items), gate-level runs (24) |
| size | about 38,000 cells | 33,434 synthesized cells at four lanes (the patched RTL 33,636) | synthesis, `runs/synthesis-2.rst` |
| setup slack, `func` and `shift`, ss with 5% OCV | 0 ns or more | 0.865 ns (`func`; base 0.864), 10.139 ns (`shift`), estimate | sign-off slack |
| hold slack, ss and ff | 0 ns or more | 0.115 ns (`func` and `shift`, ff), estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | sign-off sdc, constrained, clocks |
| core clock skew | 0.6 ns | 0.482 ns (ss; base 0.481), 0.193 ns (ff) | `make clock-check` |
| core clock insertion delay | 3.5 ns | 3.372 ns (ss; base 3.371), 1.228 ns (ff) | `make clock-check` |
| static IR drop per rail, 6 mW per SRAM | 3% | 0.37% (6.6 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off electrical |
| rule report: no clock trunk below met4 | none | 23 of 361 trunk nets, 77.3 um below met4, as the base | rule report, **open**; `make rule-compare` |
| rule report: listed cells padded | all | all 14,193 padded, the spare flops too | rule report |
| rule report: reserved met4 tracks free | no block wiring | 57 via landings of 0.005 um at SRAM pins, as the base | rule report, **open**; `make rule-compare` |
| spare cells | every register within about 100 um of each kind | base: 125 groups; worst 119.9 um, 95th percentile 92.98 to 97.62 um by kind, against 125 um. ECO 2: 1,229 spares free, worst 107.9 to 268.5 um by kind (reported only) | `make spare-check` |
| die area, outline at RTL freeze | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | sign-off goals |
| outline | about 2:1 at 45% | 2.05:1, 44.5% placed, 49.7% routed | rule report |
| DRC and LVS | clean | 0 markers, clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.8% | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85%; the four survivors are proved to change no output | sign-off mutants, `make formal` |
| power, typical corner, workload | recorded | 128.2 mW (80.8 mW in the SRAMs), estimate | sign-off power |
| metal-only change | no cell added, removed, moved or resized; met5 and via4 unchanged | 0, 0, 0, 0; 50 nets rerouted (goal 60) | sign-off frozen, goals |

The RTL was frozen at commit a0741e3, and its one change since, the
trigger count, is recorded in `runs/rtl-freeze.rst`. ECO 2's change is a
patch on that RTL (`eco/single_pass.patch`).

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
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through placement and the spare cells, the floorplan and scan check, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the handed-over constraints read into a fresh timer session, the proofs behind the mutant survivors, and ECO 2's testbench, coverage, mutants and proofs on its patched copy |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, the whole `signoff run signoff/pfit.toml`, then the project's own checks (rule report, clock skew and insertion, reach of the spare cells, scan shift through every chain, four-state reset check); then the same for ECO 2 (`make eco2-signoff`, `signoff/pfit_eco2.toml`, with the rule report compared to the base's) |
| `make eco2` | ECO 2: the patched copy, its synthesis, and the edit and metal-only route on the base's final database, in `build/pfit_eco2`; `make eco2-handoff-refresh` renews the committed views of release 1.4 in `handoff/` |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC of each mode, the rule report and the spare-cell list in `build/pfit/handoff`, with their checks (`lef-check`, `abstract-trial`, `model-check`, `handoff-sdc-check`); `make handoff-refresh` renews the base's committed abstract, models and spare list in `handoff/release-1.3` |
| `make spare-check` | the distance from every register to the nearest spare cell of each kind, against 125 um |
| `make formal` | the proofs that the four mutant survivors change no output |
| `make layout-picture`, `make spare-picture`, `make net-picture NETS=...` or `PINS=...` | the picture above, the one with the spare groups in `runs/spares-1.png`, and chosen nets of a routed DEF by layer, or windows around chosen pins |

`build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
