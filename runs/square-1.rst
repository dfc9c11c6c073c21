Closure of the square layout
============================

The square layout takes arrangement B of the floorplan study
(``runs/floorplan-square.rst``) from the tree stage to the final layout. Its
runs share the placed stages of run B (flow of the work tree on 38aa98c, up
to ``detail``) and differ from the tree stage on, each in a build folder of
its own under ``build/`` with the same thread count (8). Figures are the
project's checks on each run's final layout: ``make clock-check`` at ss and
ff on its own extraction, ``make rule-report``, and the routed ECO's log
(setup and hold on its extraction at 12.5 ns, slew misses, the layout-wide
rule check). Run D was also signed off once (``signoff run
signoff/pfit_square.toml -D layout=pfit_square_d``) to find what the
project's checks did not.

Runs
----

B. The wide layout's trunk plan up the channel: spine buffers in the middle
band, a repeater halfway on every spine wire over 600 um. The clock check
passed at 3.460 ns, with 0.04 ns to spare, and 16 pins missed the slew
limit: 14 on clock nets below an end column's drop, whose loads lay 840 um
along the band from the drop on the spine, and two at a ``nor4_1`` in the
ring that the ECO could not resize while its cells stood locked.

C. Spine wires up to 1,000 um keep no repeater: the south and north bands'
drops had come 0.36 ns after the middle band's at the tree stage, and the
latest branch moved from 3.331 to 3.174 ns there. The ECO from its second
round leaves the drivers of surviving slew misses free to be resized; run C
kept no miss off the clock nets, and six clock pins still missed at 0.50 ns
at the end columns' drops.

D. An end column's drop hands loads farther than 300 um along the band to a
buffer at their middle. The drops met the limit, but a gate copy whose
registers lay 770 um apart along the lower band drove its leaf buffers to
0.53 ns. Sign-off also found one spacing violation that the router had
accepted: ``din0[31]`` of rec1, mirrored in y, reached along the macro's
edge 0.31 um from a 7 um obstruction that asks 0.4 um.

E, G, F. A strip of registers under one tap or gate copy is cut at its
widest gap while wider than 400, 500 or 600 um, and the routed ECO ends with
the layout-wide rule check and routes each marked signal net again with the
marker's place closed. Every strip bound mended the slew; the bound moves
the taps and so the whole balance, and the three runs differ most in the
trunk's landings and the skew.

.. list-table::
   :header-rows: 1

   * - run
     - tree stage, latest branch (ns)
     - clock check ss, insertion / skew (ns)
     - ff (ns)
     - trunk below met4 (nets, um)
     - reserved shapes
     - slew misses
     - rule check markers
     - setup / hold (ns)
   * - B
     - 3.331
     - 3.460 / 0.380
     - 1.270 / 0.151
     - 1, 1.4
     - 42
     - 16
     - not run
     - 1.958 / 0.096
   * - C
     - 3.174
     - 3.380 / 0.364
     - 1.246 / 0.159
     - 5, 14.6
     - not run
     - 6
     - not run
     - 2.221 / 0.093
   * - D
     - 3.174
     - 3.393 / 0.487
     - 1.242 / 0.161
     - 4, 9.6
     - not run
     - 8
     - 1 (sign-off)
     - 2.197 / 0.096
   * - E (400 um)
     - 3.203
     - 3.387 / 0.394
     - 1.242 / 0.148
     - 8, 20.6
     - 41
     - 0
     - 2, mended in three passes
     - 2.486 / 0.119
   * - G (500 um)
     - 3.208
     - 3.313 / 0.596
     - 1.207 / 0.195
     - 4, 11.7
     - 42
     - 0
     - 0
     - 2.560 / 0.079
   * - F (600 um)
     - 3.174
     - 3.471 / 0.488
     - 1.261 / 0.154
     - 3, 5.3
     - 42
     - 0
     - 1, mended in one pass
     - 2.620 / 0.115

Run D's clock check on sign-off's own parasitics read the same figures as on
the flow's extraction (3.393 and 0.487 ns). Its sign-off passed every other
check that it could judge: setup 2.198 ns and hold 0.096 ns, power 93.15 mW
against the goal of 110.0 mW, 0.17% of IR drop, the goals on die area
(3,757,954 um2) and aspect (0.956).

Choice
------

F is taken: it is the only run within every limit of the clock check and
within release 1.7's bar on both rule-report rows, with no slew miss and
the rule check clean. Its insertion keeps 0.029 ns below the limit, the
least of the runs; E keeps 0.113 ns but misses the trunk's bar (8 nets, 20.6
um against 6 and 16.6), and G keeps 0.004 ns of skew. The flow repeats a run
exactly at 8 threads, so the release run rebuilds F.

Run F's tree against the register budget
----------------------------------------

Release 1.7's budget for the wide layout (``runs/cts-5.rst``) held the
registers within 0.50 ns of each other with the latest at 3.40 ns, so that
the SRAM pins could lie inside their span. On run F the registers and the 16
macro clock pins together span 0.488 ns at ss, within the limit of 0.6 ns,
but the latest register lies at 3.471 ns (``u_solver.mul_y[20]``), 0.07 ns
over that budget and 0.029 ns under the limit. The SRAM clock pins lie at
3.125 to 3.455 ns at ss (1.142 to 1.234 ns at ff), the worst 0.383 ns from
the registers beside its macro port (rec0 ``clk0``). The latest registers
hang on the branch of ``u_solver.u_operand_gate``, which sets the balance's
target (3.466 ns in the routed balance); the trunk above it, 960 um up the
channel and on to the far bands, was not shortened in this release.

Spare reach
-----------

Run F's spare check found every kind within 125 um of every register but in
the end strips: the write address registers of the macros' outer ports
stand there by the address drivers, up to 311 um from the nearest group
(flop 311.04 um, mux2 299.74 um; 95th percentile 86.64 um). Two runs put
groups into the strips beside each row, from F's tree stage on:

- H, four groups a strip (172 groups): the routed clock balance stopped on
  the trunk's antenna check, which still failed at the clock pin of
  ``u_tmpl_bank.g_macro[0]``'s write gate in the west strip after the
  mend's passes; why the mend could not clear it there was not traced.
- I, two groups a strip (156 groups, every register within 107 um of a
  group's point): the routed balance had not settled after its five rounds,
  taking a delay buffer out and putting it back, and the stage stopped.

Neither reached the final stage, so the release keeps F, whose strips have
no groups, and the miss stands in ``signoff/pending``. Wider end strips,
which would leave the gates, drivers and spares room side by side, need a
new floorplan and were not tried.

Not done
--------

- The first stage of the trunk runs 960 um from the pin to the middle band
  with the tree's latest branches 0.03 ns under the limit; a trunk with its
  stages placed for the insertion rather than for the H was not tried.
- The trunk's landings were not worked net by net on this layout: the bound
  on the strips changes which delay-buffer nets keep a short way below
  met4, and runs E to G show 3 to 8 such nets.
- The rule-check mend was seen on the markers of runs E and F, against
  macros mirrored in y; no other kind of marker has appeared.
