rules-1: rule report and clock check on the routed layout
=========================================================

``make rule-report`` reads the final database and writes
``build/pfit/checks/rule_report.txt``, which is handed over.
``make clock-check`` times the final database in both modes at both corners,
on sign-off's parasitics when they are newer than the layout and on the
flow's own extraction otherwise. Both fail on any miss, and ``make
layout-checks`` runs the two.

Rules as checked
----------------

.. list-table::
   :header-rows: 1

   * - rule
     - as the report checks it
   * - clock layers
     - A net of the clock network (traced from ``clk`` and ``ring_clk``
       through buffers, inverters and clock gates) that reaches no register
       or macro clock pin lies above the leaf buffers. Such a net may have
       wire below met4 only within 1.0 um of one of its own pins.
   * - padding
     - Every cell of the 57 padded masters (listed from the Liberty as the
       rules stage does) has no other cell, taps and diodes included and
       fill cells not, within one site of its left or right edge.
   * - reserved tracks
     - No wire, via or strap of any net, special nets included, lies on a
       reserved met4 track outside the macro footprints.
   * - outline
     - The placed utilization lies within 40 to 50% and the core's aspect
       ratio within 1.9 to 2.4. The routed utilization is reported beside.

Each part was seen to fail. The clock-layer and reserved-track parts fail on
the final layout itself. The padding part failed on a copy of the final
database in which one ``sdfxtp_1`` was moved against a tap::

   miss: 1 of 13664 padded cells have another cell within one site
     u_detect.fraction_den\[10\]$_DFF_P_ has a cell within one site

The clock check failed on the final database read with a copy of its
slow-corner SPEF in which the capacitance of one drop net was raised 200
times::

   clock: func slow, 7855 registers and 16 macro clock pins on clk, insertion 38.957 ns, skew 35.912 ns
   miss: insertion 38.957 ns over 3.500 ns

Result on the final layout
--------------------------

::

   miss: 292 of 432 clock nets above the leaf buffers have 13910.2 um of wire below met4
   rules: 13664 cells of 57 padded masters, 0 without a free site on each side
   miss: 180 shapes of 88 nets lie on reserved tracks outside the macros, the longest 1.01 um
   rules: utilization 44.8% placed, 47.5% routed; core 2749.88 x 1338.24 um, aspect ratio 2.05

In one layout the padding part failed on the flow's own output: three
antenna diodes from the global route stage stood against scan flops, since
the legalizer puts a diode into a padded cell's free site. The diodes now
keep a site of their own, which left no miss.

The reserved-track shapes are the pin accesses of ``route-1.rst``.

Clock nets below met4
---------------------

The global router gives the nets above the leaf buffers guides on met4 and
met5 only, apart from the pin stacks. The detailed router then leaves the
guides for long stretches of met1 to met3, most on horizontal runs, where
met5 is the only clock layer. Three attempts did not move it. Each ran on the
layout of its time, which had 413 to 479 such nets, against 400 of 460 nets
with 13,128 um below met4 as the flow routed the first of them:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets with wire below met4
     - wire below met4 (um)
   * - the clock nets routed first and without timing, which should keep a
       net to its guides' layers
     - 426 of 476
     - 17,245
   * - a non-default rule with five times the spacing on met1 to met3
     - 330 of 413
     - 10,427
   * - the router's top and bottom layers set to met5 and met1
     - 346 of 413
     - 12,701

The miss stays listed in ``signoff/pending`` with its figure. It also costs
latency: the extracted trunk is about 0.4 ns slower than the estimate, which
assumes met4 and met5.
