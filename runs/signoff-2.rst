signoff-2: the first whole run of make signoff
==============================================

``make signoff`` rebuilt the flow with the fixes of ``signoff-1.rst`` and the
clock tree of cts-9, ran the sign-off command on it, then the layout checks
and the verification checks. The command's verdict was FAIL on three
checks, with 27 passed::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: clknet_0_ring_clk on met5 at
                      clkbuf_1_0_0_ring_clk/A (ratio 7085.07, at most 4046.20)
   FAIL  electrical   fail slew/func/ss_100C_1v60: 3 pins over; worst _1677_/S 1.193 ns (at most 0.5),
                      max_cap24778/A 1.185 ns (at most 0.5)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   ERROR record       runs/signoff.csv has no row for pfit: run once with --record, and commit it
   SIGNOFF FAIL pfit (not signed off): 27 passed; failed: antenna, electrical, record

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - antenna
     - a long met5 wire of the ring clock's tree into a ``clkbuf_4``; the
       router's own check passed it, and with the kit's cell LEF the open
       check did too, since the platform's LEF gives other diffusion areas
     - the ECO stage runs the open check on the platform's LEFs, and a
       clock buffer that it names takes the largest size (eco-4)
   * - slew at ``_1677_/S``
     - ``test_mode``, which the constraints hold still in both modes, so the
       flow's timer skipped its net to the reset bypasses; sign-off judges
       slew on it all the same
     - the tree stage frees ``test_mode`` for ``repair_design``, and the ECO
       stage reads the limits with it freed
   * - port buffer at ``ring_rst_n``
     - setup repair removed the port buffer
     - port buffers are ``dont_touch``
   * - record
     - no row yet
     - the next run records one

The other checks passed, DRC and LVS among them (drc 1,042 s, lvs 626 s),
with these figures: setup slack 1.194 ns and hold slack 0.105 ns (worst of
both modes and all three corners), power 127.8 mW, the bench's fit times of
3.44 and 18.66 pass times against the goals of 4 and 32.

The layout checks then ran on a layout rebuilt from flow files that had
changed during the run, so they are not this run's. The verification
checks passed: every scan chain shifted 512 bits with none wrong, and no
control output was unknown after reset.
