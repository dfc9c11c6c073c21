signoff-3 to signoff-5: sign-off on the final layouts
=====================================================

signoff-3 ran ``make signoff SIGNOFF_FLAGS=--record`` on the layout of
cts-9 with the fixes of ``signoff-2.rst``, and wrote the first row of
``runs/signoff.csv``. The command passed every check::

   PASS  drc          3 of 3 items passed, 1039 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pfit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=127.94 period_ns=12.5 setup_slack_ns=1.1573 hold_slack_ns=0.10957
            ... single_pulse_pass_times=3.4414 four_pulse_pass_times=18.66

The layout checks that follow it failed on the two rule misses listed in
``signoff/pending``, and passed the clock check, though by only 27 ps of
insertion on sign-off's own parasitics (3.473 ns). That margin led to
cts-10. The verification checks passed.

signoff-4 ran the same on the layout of cts-10 and failed two checks::

   FAIL  slack        fail hold/func/ff_n40C_1v95: -0.001203 ns (at least 0), s_axis_tdata[31] to
                      u_ingest.beat_data[31]$_DFF_P_/D; 1 of 17153 endpoints miss
   FAIL  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst u_mac.vectors2[223]$_DFF_P_/D
                      0.529 ns (at most 0.5)
   SIGNOFF FAIL pfit (not signed off): 27 passed; failed: slack, electrical

The flow had read 0.029 ns of hold and no slew miss on its own extraction,
so the ECO stage now keeps margins (eco-5), and the tree went back to that
of cts-9 (cts-11).

signoff-5 is the run on the layout that is handed over (cts-11, eco-5). A
run of slack, electrical, antenna and routing on it beforehand passed all
but one item, which stands in ``signoff/pending``::

   FAIL  electrical   fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_0_ring_clk/A
                      0.5112 ns (at most 0.5), clkbuf_leaf_1_ring_clk/A 0.5112 ns (at most 0.5)

The whole run then gave::

   OPEN  electrical   17 of 19 items passed, 140 s
   PASS  drc          3 of 3 items passed, 1084 s
   SIGNOFF OPEN pfit (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=128.52 period_ns=12.5 setup_slack_ns=1.0022 hold_slack_ns=0.1165 ...

The layout checks after it: the rule report failed on its two pending
misses, and the clock check passed on sign-off's parasitics (insertion
3.444 ns, skew 0.374 ns at the slow corner; 1.266 and 0.128 ns at the
fast). The verification checks passed. ``make signoff`` therefore exits
with an error, and the block is not signed off.
