Synthesis of the release 1.3 RTL
================================

Release 1.3 takes the trigger count of empty events into the RTL
(``rtl-freeze.rst``). The change adds three registers and a 3-bit field
select in ``u_seq``, yet the synthesized netlist has 298 cells fewer than
release 1.2's base: 33,434 against 33,732. This record finds where the
difference lies. Each netlist below was synthesized with ``make
build/pfit/synth/pfit.v`` in an empty copy of its commit, with the settings
of ``tools/synth.tcl``. Timing is synthesis's own estimate of the layout.

Count by unit
-------------

The count leaves out the eight SRAMs, which both netlists have.

.. list-table:: Cells by unit, release 1.2's base (91f6ec2) and release 1.3's RTL (d2196f1)
   :header-rows: 1

   * - unit
     - release 1.2 base
     - release 1.3
     - difference
     - cell area difference (um2)
   * - ``u_mac``
     - 12,101
     - 11,978
     - -123
     - -384.2
   * - ``u_solver``
     - 7,753
     - 7,685
     - -68
     - -1,350.1
   * - ``u_seq``
     - 4,255
     - 4,199
     - -56
     - -165.2
   * - ``u_detect``
     - 4,035
     - 4,008
     - -27
     - -235.3
   * - ``u_ring``
     - 2,977
     - 2,942
     - -35
     - -191.4
   * - ``u_event``
     - 933
     - 920
     - -13
     - 0.0
   * - ``u_ingest``
     - 583
     - 560
     - -23
     - -36.3
   * - top level
     - 103
     - 149
     - +46
     - +162.6
   * - memories' wrappers, trace, resets
     - 992
     - 993
     - +1
     - +63.8
   * - total
     - 33,732
     - 33,434
     - -298
     - -2,135.8

Where the difference lies
-------------------------

The cells that the count adds in ``u_seq`` are lost in a change that
reaches every unit of the core. Synthesis maps the whole design at once and
then trades the clock's spare time for area, until its estimate of the
latest path meets the period. The two netlists end that trade at different
points:

- Release 1.2's base ends with 0.010 ns to spare, on a partial product of the
  solver's multiplier (``u_solver.mul_x[19]`` to ``u_solver.part_hl[27]``).
  It keeps 240 registers at the largest drive (``dfxtp_4``) and builds the
  partial products' selects from ``and2b_4`` and ``a22o_1``.
- Release 1.3 ends with 0.24 ns to spare, on another partial product
  (``u_solver.mul_x[4]`` to ``u_solver.part_ll[23]``). It keeps 156
  registers at ``dfxtp_4`` and builds the same selects from ``or2_2`` and
  ``o22ai_1``.

By kind, the largest changes are ``a22o_1`` (-180) against ``o22ai_1``
(+331) and ``o21ai_0`` (+141), the inverters and buffers (2,780 to 2,563),
and the upsized registers (-84 at ``dfxtp_4``, -38 at ``dfrtp_2``). Those
lie in the multiply-accumulate array and the solver, whose multipliers set
the latest paths, so ``u_mac`` and ``u_solver`` carry most of the
difference.

Four more netlists show that the difference follows the function and not
the text. Release 1.2's RTL with the empty event's zero field split into two
assignments, or with the count register added but never read, gave a
netlist byte-identical to release 1.2's. With one register renamed
throughout, the netlist differs only in that name, with the same count of
every cell kind. Release 1.3's RTL with the count's field tied to zero gave
release 1.2's netlist byte for byte too, since the register that nothing
reads is removed. So the added field alone moves the mapping,
and a difference of this size in the count says nothing of the change's
cost. The layout's cell area and timing are the figures to compare
(``spares-1.rst``).
