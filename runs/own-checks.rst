Own checks: scan shift and unknown values after reset
=====================================================

Sign-off does not trace the scan chains, and its gate-level runs start from
random values rather than from X, so the project runs two checks of its own
after it. ``make own-checks`` runs both, and ``make scan-shift`` and
``make reset-x`` run one each. The rules are in ``checks/checks.mk`` and
the simulator's options in ``tools/sim.mk``, and all results are written to
``build/checks``. Both benches run in four states from X, with the kit's
cell models as functions and the SRAMs' behavioural models from
``tb/models``. Every flop and latch of the kit switches 1 ns after its clock
edge, so that no result depends on the order of zero-delay events in a clock
tree or behind a clock gate.

Scan shift
----------

``tb/scan/scan_shift_tb.sv`` holds the netlist in shift mode: ``scan_en`` and
``test_mode`` high, both resets high through the test-mode bypass, and
``clk`` and ``ring_clk`` at 40 ns, the ring clock a quarter period behind.
The bench reads the chain lengths from the stitch stage's
``scan_chains.txt`` and shifts all eight chains at once, each on its own
clock. Each chain gets a walking one, a walking zero and random bits, 512
bits in all, with the walking bit at a different place in each chain. A chain
passes when its output stays unknown until exactly its length in edges, and
then repeats each of the 512 bits after exactly that many edges. A line of
the list that is not a chain number and an instance name stops the run.

The netlist is ``SCAN_NETLIST``. It defaults to ``build/pfit/final/pfit.v``
once the back end has written it, and to ``build/pfit/place/pfit.v`` until
then. A netlist older than the chain list fails.

The run on the placed netlist (``place/pfit.v`` 28edbc26, list 991800a9)
passed::

   chain 0 on clk: 1119 flops, first known output after edge 1119, 0 of 512 bits wrong
   chain 1 on clk: 1120 flops, first known output after edge 1120, 0 of 512 bits wrong
   ...
   chain 7 on ring_clk: 1061 flops, first known output after edge 1061, 0 of 512 bits wrong
   BENCH PASS

Runs with seeds 2 and 3, the latter with 2,400 bits a chain, passed too, as
did the default run with the cells at zero delay.

Unknown values after reset
--------------------------

``tb/xcheck/reset_x_tb.sv`` starts with both resets unknown, pulls them low
together at 1 ns for four ``ring_clk`` cycles, and releases them at the next
falling edge of ``clk`` (212.5 ns). They are thus low over four rising edges
of ``ring_clk`` and seventeen of ``clk``. The clocks run at 12.5 ns and 50 ns
with ``scan_en`` and ``test_mode`` low. The inputs then stay idle for 400
``clk`` cycles with ``evt_ready`` low, so that a register which holds its
value keeps an unknown start. After that, 132 known bytes are shifted
through the ring and 64 cycles of raw-trace words are sent with
``evt_ready`` high, and the same rules are judged for 16 more cycles.
Half a nanosecond into the run, at least one control output must still be
unknown, which shows that the run does start from X.

.. list-table:: Rules
   :header-rows: 1

   * - output
     - rule
   * - ``s_axis_tready``, ``evt_valid``, ``trace_out_valid``
     - never X or Z from the second ``clk`` edge after the release, judged
       at both ``clk`` edges and at every change
   * - ``evt_data``, ``trace_out_data``
     - known whenever their valid is high, free otherwise
   * - ``ring_dout``
     - known once a whole segment has been shifted in, because the segment
       has no reset and is unknown at power-up
   * - ``scan_out``
     - not judged, since it carries register contents in functional mode

The bench runs on the RTL, on the synthesized netlist (9e20972b) and on the
netlist of the scan check in functional mode. All three passed with the same
figures::

   [212.5 ns] resets released
   [5206.2 ns] 400 idle cycles after the release, ring_dout xx
   1995 samples of the outputs, 108 with trace_out_valid high, 0 errors
   BENCH PASS

Times
-----

.. list-table::
   :header-rows: 1

   * - run
     - wall time (s)
     - memory (MB)
   * - scan shift, placed netlist
     - 1.0
     - 240
   * - unknown values, RTL
     - 0.3
     - 85
   * - unknown values, synthesized netlist
     - 0.5
     - 180
   * - unknown values, placed netlist
     - 0.7
     - 260

Each time includes compilation. A repeated ``make own-checks`` with unchanged
inputs runs nothing, because each run keeps a stamp of the content of its
inputs.

Bad inputs
----------

Each check was made to fail on copies in ``build/checks/bad``, through the
same make targets. The scan copies were taken from a snapshot of the placed
netlist and chain list given above. Flop numbers count from ``scan_in``.

.. list-table:: Scan shift
   :header-rows: 1

   * - copy
     - change
     - outcome
   * - swap
     - scan inputs of ``u_seq.push_word[40]`` and ``u_mac.det_index[3]``
       (flop 501 of chains 2 and 3) exchanged, so the chains swap their
       tails and keep their lengths
     - fails, 257 of 512 bits wrong in each chain
   * - invert
     - an inverter before the scan input of ``u_mac.vectors1[50]`` (chain 4,
       flop 701)
     - fails, 512 of 512 bits wrong
   * - bypass
     - chain 5 skips ``u_event.queue[0]`` (flop 601)
     - fails, first known output after edge 1119 for 1120, 225 bits wrong
   * - tied
     - scan input of ``u_solver.part_lh[15]`` (chain 0, flop 301) tied low
     - fails, first known output after edge 818, 278 bits wrong
   * - short list
     - one line of chain 6 left out of the list
     - fails, first known output after edge 1120 for 1119, 238 bits wrong
   * - garbled list
     - a line ``zz b``
     - stops at the list, ``line 2 not understood``
   * - no netlist
     - ``SCAN_NETLIST`` names a missing file
     - make stops before the run

For example, the swap gave::

   BENCH FAIL chain 2: scan_out 0 after edge 1127, expected 1 (bit 7 in)
   BENCH FAIL chain 3: scan_out 1 after edge 1127, expected 0 (bit 7 in)

.. list-table:: Unknown values after reset
   :header-rows: 1

   * - copy
     - change
     - outcome
   * - RTL
     - reset taken off ``evt_valid`` in ``pfit_event``
     - fails from 231.2 ns, the second edge after the release
   * - synthesized netlist
     - ``RESET_B`` of ``u_event.evt_valid`` tied high
     - fails from 231.2 ns
   * - RTL
     - reset taken off ``ready`` in ``pfit_ingest``
     - passes
   * - synthesized netlist
     - ``RESET_B`` of ``u_ingest.ready`` tied high
     - fails from 231.2 ns, ``s_axis_tready`` unknown to the end

The ``ready`` copy of the RTL passes because ``if (ready)`` takes its else
branch on an unknown value, which loads 0 while ``s_axis_tvalid`` is low. The
gates hold the unknown value, as the hardware would hold a random one. The
netlist runs are therefore the stronger half of this check.

Open points
-----------

- The routed netlist has not been checked yet. Its run takes the chain list
  of the placed design, so the back end must not reorder chains. A routed
  netlist written with power pins will not match the cell models and will
  fail rather than pass.
- The stitch leads a chain with its falling-edge flops. There are none now.
  One at the head of a chain shortens the shift by one edge, and the check
  would then fail until its rule counts them.
- Both clocks shift at the same rate, so a core flop in chain 7, or a ring
  flop in chains 0 to 6, would go unseen.
- Only shift is checked. Capture, the content of the memories and the timing
  of the scan enable tree are not.
- A register that loads a known input in every cycle, such as the raw-trace
  valid pipe, stays known with idle inputs even without its reset, so a lost
  reset there is not caught.
- No event leaves during the run, so the rule on ``evt_data`` is never
  exercised.
- The placed netlist was rewritten by a flow run while this work went on.
  The results above are for the netlists named by their hashes.
