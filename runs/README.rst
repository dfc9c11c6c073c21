Runs
====

Each row is one run of the layout flow, or of synthesis, with the figures
that it reached. Up to the ``detail`` stage, slack is the placed estimate at
the slow corner (ss, 100 C, 1.60 V) with ideal clocks. From the ``cts``
stage on it is the worst of the slow and fast corners with the built tree,
estimated from placement or global routes, and after detailed routing it is
extracted. Every figure uses the SRAMs' typical views, 5% derates and the
SDC's uncertainty, so every figure is an estimate. Overflow is the number of
tracks over the adjusted capacity in a global route on met1 to met4 (a trial
route up to ``detail``). DRC is the router's violation count after detailed
routing. Area is the standard-cell area with taps, without the SRAMs and
fill.

The flow runs from the synthesized netlist through these stages, each from
the database of the one before: ``floorplan``, ``rules``, ``scan``, ``tap``,
``pdn``, ``gplace``, ``place`` (scan stitch, the end of the CI flow) and
``detail`` (detailed placement), then ``cts`` (clock tree and timing repair),
``spares`` (spare cells, from release 1.3), ``groute`` (global route and
antenna repair), ``croute`` (the clock trunk routed alone), ``cbal``
(balance, slew, antennas and landings of the routed tree), ``route``
(detailed route around the trunk), ``eco`` (repair on the extracted routed
database) and ``final`` (fill). ECO 1 of release 1.2 had two stages of its
own on the base's final database, ``edit`` and ``final``, in
``build/pfit_eco1``, and ECO 2 of release 1.4 has two of the same names in
``build/pfit_eco2``; their rows give the ECO layout's figures, and the
overflow column does not apply to them. The
record of each run that decided something is linked from the first column.
From release 1.5 the layout is built for a 10 ns core clock, and the slacks
of its rows are at 10 ns. The square layout of release 1.8 is built for 12.5 ns, in
``build/pfit_square`` and, for its study and closure runs, folders of their
own, and the slacks of its rows are at 12.5 ns.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synthesis <synthesis.rst>`_
     - RTL snapshot 690e965b
     - synthesis
     - 0.131
     - 0
     -
     -
     -
     - 375,175
   * - `place-1 <place-1.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - place
     - -9.188
     - -5,674
     -
     -
     -
     - 558,941
   * - `place-2 <place-2.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - place (detail failed)
     -
     -
     -
     -
     -
     -
   * - `place-3 <place-3.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - detail
     - 0.038
     - 0
     - 0.152
     - 78,278
     -
     - 593,031
   * - place-4
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.106
     - -0.1
     - 0.152
     - 7,428
     -
     - 559,276
   * - `place-5 <place-5.rst>`_
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.026
     - -0.0
     - 0.152
     - 10,758
     -
     - 557,328
   * - place-6
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.026
     - -0.0
     - 0.152
     - 4,010
     -
     - 557,328
   * - `place-7 <place-7.rst>`_
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - 0.163
     - 0
     - 0.152
     - 7
     -
     - 553,168
   * - `place-8 <place-8.rst>`_
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - 0.227
     - 0
     - 0.152
     - 11
     -
     - 554,133
   * - `place-9 <place-9.rst>`_
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - -0.747
     - -0.9
     -
     - 10
     -
     - 554,982
   * - place-10
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - -0.021
     - -0.0
     - 0.152
     - 12
     -
     - 554,730
   * - `place-11 <place-11.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - detail
     - -0.074
     - -0.1
     - 0.152
     - 74
     -
     - 552,864
   * - `cts-1 <cts-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - cts
     - 0.155
     - 0
     - 0.063
     -
     -
     - 599,206
   * - `cts-2 <cts-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - cts (trial, no repair)
     - -1.674
     - -170.9
     - -2.497
     -
     -
     -
   * - `cts-5 <cts-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - cts
     - 1.029
     - 0
     - 0.053
     -
     -
     - 575,959
   * - `route-1 <route-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - groute
     - 0.817
     - 0
     - 0.042
     - 1,537
     -
     - 579,386
   * - `route-2 <route-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - route
     - 1.004
     - 0
     - 0.042
     - 4
     - 84
     - 579,386
   * - `route-3 <route-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - final
     - 0.669
     - 0
     - 0.069
     - 4
     - 0
     - 582,253
   * - `cts-6 <cts-1.rst>`_, `eco-2 <eco-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - final
     - 0.411
     - 0
     - 0.019
     - 4
     - 0
     - 585,990
   * - `signoff-1 <signoff-1.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - sign-off
     - 0.627
     - 0
     - 0.070
     -
     -
     - 563,570
   * - `cts-9 <cts-1.rst>`_, `eco-3 <eco-1.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - final
     - 1.132
     - 0
     - 0.112
     - 4
     - 0
     - 580,170
   * - `signoff-2 <signoff-2.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - sign-off (fail)
     - 1.194
     - 0
     - 0.105
     - 4
     - 0
     - 580,170
   * - `signoff-3 <signoff-3.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - sign-off (pass)
     - 1.157
     - 0
     - 0.110
     - 4
     - 0
     - 582,248
   * - `cts-10 <cts-1.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - final
     - 0.747
     - 0
     - 0.029
     - 5
     - 0
     - 578,322
   * - `signoff-4 <signoff-3.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - sign-off (fail)
     - 0.942
     - 0
     - -0.001
     - 5
     - 0
     - 578,322
   * - `signoff-5 <signoff-3.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - sign-off (open)
     - 1.002
     - 0
     - 0.117
     - 9
     - 0
     - 587,387
   * - `cts-11 <cts-1.rst>`_, `eco-5 <eco-1.rst>`_
     - work tree on a0741e3, netlist 9e20972b
     - final
     - 0.926
     - 0
     - 0.122
     - 9
     - 0
     - 587,387
   * - `eco-6 <eco-6.rst>`_ (not kept)
     - work tree on 0bf7775, netlist 9e20972b
     - eco (stopped by an error in round 2)
     - 0.778
     - 0
     - 0.109
     -
     -
     -
   * - `eco-7, eco-8 <correlation-1.rst>`_
     - work tree on 02533e5, netlist 9e20972b
     - eco (two rounds at a 20% clock slew margin, then 10%)
     - 1.001
     - 0
     - 0.118
     -
     - 0
     - 587,387
   * - `signoff-6 <correlation-1.rst>`_ (slack, electrical)
     - work tree on 02533e5, netlist 9e20972b
     - sign-off (electrical open)
     - 1.002
     - 0
     - 0.118
     -
     - 0
     - 587,387
   * - `route-4 <rules-2.rst>`_
     - 514e4bb, netlist 9e20972b
     - route, with the trunk routed alone first
     - 1.133
     - 0
     - 0.075
     - 22
     - 0
     -
   * - `cts-12, eco-9 <cts-2.rst>`_
     - ee2f7fc, netlist 9e20972b
     - final, ring trunk and routed balance
     - 0.774
     - 0
     - 0.083
     - 22
     - 0
     - 581,080
   * - `signoff-7 <cts-2.rst>`_ (slack, electrical)
     - ee2f7fc, netlist 9e20972b
     - sign-off (failed on the ring slew row, under which nothing failed)
     - 0.777
     - 0
     - 0.083
     - 22
     - 0
     - 581,080
   * - signoff-8
     - work tree on f54cdfd, netlist 9e20972b
     - sign-off (pass), the whole run on the layout of ee2f7fc
     - 0.777
     - 0
     - 0.083
     - 22
     - 0
     - 581,080
   * - `signoff-9 <release-1.0.rst>`_
     - f538e58 from a clean checkout, netlist 9e20972b
     - make signoff: sign-off pass, rule report two misses
     - 0.777
     - 0
     - 0.083
     - 22
     - 0
     - 581,080

   * - `cts-13, eco-10 <rules-3.rst>`_ (also `rules-4 <rules-4.rst>`_,
       `cts-3 <cts-3.rst>`_)
     - 4d1f735, netlist 9e20972b
     - final, trunk kept as routed, trunk cells over free met4, vias into
       SRAM pins at the edge
     - 1.047
     - 0
     - 0.091
     - 23
     - 0
     - 586,271

   * - `signoff-10 <cts-3.rst>`_
     - work tree on 4d1f735, netlist 9e20972b
     - sign-off fail: clock slew at the typical corner on one tap's
       registers; the committed views and the record not renewed
     - 1.162
     - 0
     - 0.092
     - 23
     - 0
     - 586,271

   * - `signoff-11 <release-1.1.rst>`_
     - 2514a16 from a clean checkout, netlist 9e20972b
     - make signoff: sign-off pass (and the release bars), rule report two
       misses
     - 0.944
     - 0
     - 0.088
     - 23
     - 0
     - 586,698

   * - `eco1-a, eco1-b, eco1-c <eco1-trigger-count.rst>`_
     - work tree on 3fd33c4, ECO on the base's final database, patched
       netlist b8382cde
     - ECO final: sign-off of the ECO without the function checks, then
       frozen and gate-level runs; the first run stopped on a name clash
     - 0.944
     - 0
     - 0.088
     -
     - 0
     - 586,857

   * - `signoff-12 <release-1.2.rst>`_
     - 3fd33c4 from a clean checkout, base netlist 9e20972b, patched
       netlist b8382cde
     - make signoff on the base and ECO 1: sign-off pass on both (and the
       release bars), rule report two misses on both
     - 0.944
     - 0
     - 0.088
     -
     - 0
     - 586,857

   * - `synthesis-2 <synthesis-2.rst>`_
     - 91f6ec2 and d2196f1, from clean copies
     - synthesis of release 1.2's and release 1.3's RTL
     - 0.010, 0.24
     - 0
     -
     -
     -
     - 375,546, 373,411

   * - `spares-0 <spares-1.rst>`_
     - work tree on d2196f1, netlist b8382cde
     - final without spares, then sign-off: every check but the record
       passes
     - 0.848
     - 0
     - 0.114
     -
     - 0
     - 582,307

   * - `spares trials <spares-1.rst>`_
     - work trees on d2196f1 to 0ef75da, netlist b8382cde
     - final, spares placed after global placement, after detailed
       placement and after the tree, flops clocked and tied off
     -
     -
     -
     -
     - 0
     -

   * - `signoff-13 <release-1.3.rst>`_
     - 6b7ed96 from a clean checkout, netlist b8382cde
     - make signoff: sign-off pass (and the release bars), rule report two
       misses
     - 0.864
     - 0
     - 0.115
     -
     - 0
     - 592,881
   * - `eco2 <eco2-single-pass.rst>`_
     - 08b3a90 in the work tree, ECO 2 on the base of signoff-13
     - edit in 21 spares and metal-only route of 50 nets; trial sign-offs
       passed equiv, frozen, slack, electrical, clocks, drc and lvs
     - 0.865
     - 0
     - 0.115
     -
     - 0
     - 592,881
   * - `signoff-14 <release-1.4.rst>`_
     - 08b3a90 from a clean checkout, base netlist b8382cde, patched netlist
       e5877289
     - make signoff: base and ECO 2 both sign-off pass (and the release
       bars), rule report two misses on each, no worse on the ECO
     - 0.865
     - 0
     - 0.115
     -
     - 0
     - 592,881
   * - `speed-1 <speed-1.rst>`_
     - bca3150 with release 1.4's flow and the clock at 10 ns, netlist 0e68804e
     - cts
     - 0.193 (placed -1.445, all on ``scan_en``)
     - 0 (placed -52.0)
     - 0.030
     -
     -
     -
   * - `speed-2 <speed-2.rst>`_, first layout
     - f8bf3ef
     - final
     - 0.219 (sign-off, ss)
     - 0
     - 0.118
     - 
     - 0
     -
   * - `speed-2 <speed-2.rst>`_, final layout
     - 471da9d with the met4 hole fill of 8ced0cc, netlist 4cd423cf
     - final
     - 0.499 (sign-off, ss)
     - 0
     - 0.059
     - 563 edges over the adjusted capacity, all with free tracks
     - 0
     - 587,642
   * - `signoff-15 <release-1.5.rst>`_
     - 0f09c52 from a clean checkout, netlist 4cd423cf
     - make signoff: both grades sign-off pass (and the release bars); own
       checks miss on the rule report (two rules, no worse than release
       1.4), clock insertion and one spare's reach
     - 0.499 (100 MHz), 2.578 (80 MHz)
     - 0
     - 0.059
     -
     - 0
     - 587,642
   * - `closure-1m <closure-1.rst>`_, release 1.5's layout mended
     - work tree on b4e9458 with the flow changes of 5509bb1, netlist
       4cd423cf
     - final
     - 0.517 (ECO stage); 0.517 (sign-off, ss)
     - 0
     - 0.051
     - 42 edges over the adjusted capacity (release 1.5: 563), all with
       free tracks
     - 0
     -
   * - `i16 <power-2.rst>`_, SRAM port gates and register clock gates
     - 4224b30, netlist 8300622a
     - final
     - 0.110 (ECO stage); 0.110 (sign-off, ss, 100 MHz)
     - 0
     - 0.056 (ECO stage); 0.060 (sign-off, ff)
     -
     - 0
     -
   * - `signoff-16 <release-1.6.rst>`_
     - 2bc7786 from a clean checkout, netlist 8300622a
     - make signoff: both grades sign-off pass (and the release bars); own checks miss on the rule report (two rules), the clock check's insertion and skew
     - 0.110 (100 MHz), 2.610 (80 MHz)
     - 0
     - 0.060
     -
     - 0
     - 585,961
   * - `A <cts-5.rst>`_, far SRAM gates on branches of their own
     - 243f8a4, netlist 8300622a
     - final
     - 0.101 (ECO stage); 0.101 (sign-off, ss, 100 MHz)
     - 0
     - 0.115 (ECO stage)
     -
     - 0
     -
   * - `C <cts-5.rst>`_, pad steps 1.5, setup repair aimed at 0.35 ns
     - 818a309, netlist 8300622a
     - final
     - 0.306 (ECO stage); 0.307 (sign-off, ss, 100 MHz)
     - 0
     - 0.113 (ECO stage)
     -
     - 0
     -
   * - `E <cts-5.rst>`_, trunk rows, ring root, routed setup repair, jogs
     - d574d00, netlist 8300622a
     - final; sign-off LVS found two trunk shorts
     - 0.337 (ECO stage); 0.337 (sign-off, ss, 100 MHz)
     - 0
     - 0.113 (ECO stage)
     - 87 edges over the adjusted capacity, all with free tracks
     - 0 (trunk aside)
     -
   * - `I5 <cts-5.rst>`_, trunk route tries again, antenna mend to buf_16
     - 9eb80e8, netlist 8300622a
     - final
     - 0.336 (ECO stage); 0.336 (sign-off, ss, 100 MHz)
     - 0
     - 0.111 (ECO stage); 0.111 (sign-off, ff)
     - 87 edges over the adjusted capacity, all with free tracks
     - 0
     -
   * - `signoff-17 <release-1.7.rst>`_
     - eb1c0e6 from a clean checkout, netlist 8300622a
     - make signoff: both grades sign-off pass (and the release bars); own checks miss on the rule report (two rules)
     - 0.336 (100 MHz), 2.836 (80 MHz)
     - 0
     - 0.111
     -
     - 0
     - 587,636
   * - W1, the wide layout with the flow for two outlines
     - work tree on 38aa98c, netlist 8300622a
     - final; DEF equal to I5's (bdc47d5e)
     - 0.336 (ECO stage)
     - 0
     - 0.111 (ECO stage)
     - 87 edges over the adjusted capacity, all with free tracks
     - 0
     -
   * - `square A <floorplan-square.rst>`_, plan's arrangement, at 12.5 ns
     - work tree on 38aa98c, netlist 8300622a
     - detail (trial route), then cts
     - 0.659 (placed)
     - 0
     -
     - 619 edges (726 tracks), 425 in the north band
     -
     - 532,102
   * - `square B <floorplan-square.rst>`_, east column mirrored, pass-through south
     - work tree on 38aa98c, netlist 8300622a
     - final
     - 0.239 (placed); 1.958 (ECO stage)
     - 0
     - 0.096 (ECO stage)
     - 34 edges (41 tracks) in the trial route
     - 0 (trunk aside)
     - 534,347 (placed)
   * - `square C, D <square-1.rst>`_, spine without repeaters, end-column buffers
     - work tree on f171350
     - final; D signed off once (routing, electrical, views missed)
     - 2.221, 2.197 (ECO stage); 2.198 (sign-off, ss, D)
     - 0
     - 0.093, 0.096
     -
     - 0; sign-off's check 1 (D)
     -
   * - `square E, G, F <square-1.rst>`_, strips within 400, 500, 600 um, rule-check mend
     - work tree on f171350
     - final
     - 2.486, 2.560, 2.620 (ECO stage)
     - 0
     - 0.119, 0.079, 0.115
     -
     - 0 after the mend
     -
   * - `square H, I <square-1.rst>`_, spare groups in the end strips
     - work tree on 3923f00
     - cbal; H stopped on a trunk antenna pin at an SRAM gate, I on a balance not settled after five rounds
     -
     -
     -
     -
     -
     -
   * - `signoff-18 <release-1.8.rst>`_
     - 535dff5 from a clean checkout, netlist 8300622a
     - make signoff: sign-off pass on all three configurations, both layouts; own checks miss on the rule reports (two rules each) and the square's spare reach
     - 0.336 (wide, 100 MHz), 2.836 (wide, 80 MHz), 2.620 (square, 80 MHz)
     - 0
     - 0.111 (wide), 0.115 (square)
     -
     - 0
     - 587,636 (wide), 571,265 (square)
   * - `square J, K, L <ring-reset-1.rst>`_, the netlist of cfe9776 at 12.5 ns
     - work tree on cfe9776 to cfc1704, netlist c1bf85d1
     - J: eco, stopped on a trunk net without wire after the rule-check mend; K: final; L (siblings within 100 um): final
     - 0.610 (K), 1.665 (L) (ECO stage)
     - 0
     - 0.101 (K), 0.107 (L)
     -
     - 0 after the mend
     - 591,323 (L, routed)
   * - `W2 to W5 <ring-reset-1.rst>`_, the wide layout of the netlist of cfe9776
     - work tree on cfe9776 to 82bb4c4, netlist c1bf85d1
     - W2: cbal, stopped in the first antenna mend (clock_delay21565, 461 against 400); W3 (repeater up the drop) and W4 (siblings within 100 um): cbal, balance aimed at 4.0 to 4.2 ns, stopped; W5 (strips within 500 um): final
     - 0.803 (W5, ECO stage)
     - 0
     - 0.114 (W5)
     -
     - 0
     -
   * - `signoff-19 <release-1.9.rst>`_
     - c3e884f from a clean checkout, netlist c1bf85d1
     - make signoff: sign-off pass on all three configurations, both layouts, final DEFs equal to W5's and square L's; own checks miss on the rule reports (two rules each) and the square's spare reach
     - 0.802 (wide, 100 MHz), 3.302 (wide, 80 MHz), 1.666 (square, 80 MHz)
     - 0
     - 0.114 (wide), 0.107 (square)
     -
     - 0
     - 593,841 (wide), 569,203 (square)

Netlists are named by the first eight digits of their SHA-256. The place-1
figures are from global placement, before any repair of slew and load.
