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

## Status

Figures are from sign-off run signoff-5 (`runs/signoff-3.rst`) on commit 0bf7775, unless a row names
another run. Every timing figure that involves the SRAMs rests on their
typical-only Liberty view, derated by 10%, and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| single-pulse fit time | 4 pass times | 3.44 (881 cycles) | testbench `test=workload` |
| four-pulse fit time, three iterations | 32 pass times | 18.66 (4,777 cycles) | testbench `test=workload` |
| size | about 38,000 cells | 33,732 synthesized cells at four lanes | synthesis |
| setup slack, `func` and `shift`, ss with 5% OCV | 0 ns or more | 1.002 ns (`func`, ss), 9.76 ns (`shift`, ss), estimate | sign-off slack |
| hold slack, ss and ff | 0 ns or more | 0.117 ns (ff, both modes), estimate | sign-off slack |
| uncertainty, derates, port budgets | as the specification | met | sign-off sdc |
| core clock skew | 0.6 ns | 0.374 ns (ss), 0.128 ns (ff) | clock check |
| core clock insertion delay | 3.5 ns | 3.444 ns (ss), 1.266 ns (ff) | clock check |
| static IR drop per rail, 6 mW per SRAM | 3% | 0.38% (6.9 mV), estimate | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | 7 ring-clock leaf buffer inputs at 0.511 ns against 0.5 ns | sign-off electrical, **open** |
| rule report: no clock trunk below met4 | none | 292 of 432 trunk nets have 13,910 um below met4 | rule report, **open** |
| rule report: listed cells padded | all | all 13,664 padded | rule report |
| rule report: reserved met4 tracks free | no block wiring | 180 stubs of at most 1.01 um at SRAM pins on reserved tracks | rule report, **open** |
| die area, outline at RTL freeze | at most 3,770,000 um2 | 3,767,363 um2 (2,770.12 x 1,360.00 um) | floorplan |
| outline | about 2:1 at 45% | 2.05:1, 44.8% placed, 47.5% routed | rule report, CI check |
| DRC and LVS | clean | 0 markers, clean | sign-off drc, lvs |
| coverage | 90% lines and branches | 97.1% and 94.8% | sign-off coverage |
| mutants | 85% and 70% | 96.7% and 85% | sign-off mutants |
| power, typical corner, workload | recorded | 128.5 mW (80.8 mW in the SRAMs), estimate | sign-off power |

The design is not signed off. The sign-off command gives SIGNOFF OPEN on
that run: 28 checks pass in both modes at both corners, and one item of the
electrical check misses by 11 ps. Two of the project's own rule checks miss
their targets. The three items stand in `signoff/pending` with their
figures and causes:

- Seven input pins of the ring clock's leaf buffers see 0.511 ns of slew
  against 0.5 ns at the slow corner. The flow's own extraction reads them
  below its margin, so its ECO round did not act on them.
- The router leaves the met4 and met5 guides of clock nets above the leaf
  buffers, so 292 of 432 such nets have wire below met4. Three attempts
  (clock nets routed first, a wide-spacing rule on met1 to met3, explicit
  layer limits) did not keep it there (`runs/rules-1.rst`).
- SRAM pins that lie on reserved met4 tracks are reached by stubs of at most
  1.01 um on those tracks. A via on the pin inside the footprint cannot
  clear the macros' own met3 obstruction, so the plan's fix for this case
  does not work. None of the reserved tracks that cross the block between
  the macros is touched (`runs/route-1.rst`).

Four mutants of the draw survive. They were argued, not proved, to change
no output under any allowed input (`runs/mutants-1.rst`).

RTL freeze is declared at commit a0741e3 (`runs/rtl-freeze.rst`). Later RTL changes need a
reason from a report, a review or a failing test.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | the specification: ports, record stream, fixed-point rules, detection, solver, events, ring, resets |
| `doc/plan.rst` | structure, memories, passes, clocking, floorplan, budgets and size |
| `doc/integration.rst` | placement, connection, budgets and ring controller rules for the chip |
| `doc/design_review.rst` | the review findings, their fixes and covering runs |
| `tb/README.rst` | the testbench runs |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building

The project needs the installed synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, the sky130A PDK in `$PDK_ROOT` with its SRAM
macros, and the sign-off command `signoff`, which judges the design.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the testbench, coverage and mutants under `signoff run --only`, the flow through global placement, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, and the floorplan and scan check |
| `make signoff` | every stage from the RTL to GDS and the hand-off views, the whole `signoff run signoff/pfit.toml`, then the project's own checks (rule report, clock skew and insertion, utilization, scan shift through every chain, four-state reset check) |
| `make handoff` | GDS, LEF with the reserved tracks, Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, SDC and the rule report in `build/pfit/handoff` |

`build/` is the build folder. Every stage saves its database there and is
redone only when the content of its inputs changes.
