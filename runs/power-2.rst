power-2: release 1.6's power at both grades
============================================

Release 1.6 gates the SRAM ports' clocks and the idle register groups
(``power-1.rst``, ``rtl-freeze.rst``) and lays the block out again in the
same slot. This record gives what the gates saved, the layout runs that
took the SRAM gates into the clock tree, and the power by group, unit and
class before and after.

The figures are sign-off's power check at the typical corner on the locked
bench's workload, split by ``checks/power_split.py``. "Before" is release
1.5 (signoff-15); "after" is layout run i16, whose final database the
release run signoff-16 built again from a clean checkout with the same
figures (``release-1.6.rst``). The SRAM figures rest on the macros'
typical-only views and the limits' fixed estimate of 6 mW (80 MHz) and
7.5 mW (100 MHz) a macro, so they are estimates.

Savings
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - 80 MHz (mW)
     - 100 MHz (mW)
   * - SRAM port clock gates: the macros' clock pins
     - -24.10 (32.81 to 8.71)
     - -30.15 (40.98 to 10.83)
   * - the 16 SRAM port gates themselves
     - +0.07
     - +0.08
   * - register clock gates: the flops
     - -7.92 (21.58 to 13.66)
     - -9.91 (26.96 to 17.05)
   * - the register clock gates, 109 copies against 48
     - +0.16
     - +0.19
   * - clock-tree buffers (1,166 cells against 880)
     - -2.07 (15.18 to 13.11)
     - -2.60 (18.92 to 16.32)
   * - repair buffers, pass-through and logic
     - +0.05
     - +0.09
   * - total
     - -33.81 (129.47 to 95.66, 26.1%)
     - -42.30 (161.70 to 119.40, 26.2%)

Both goals are met, 110.0 mW at 80 MHz and 137.4 mW at 100 MHz, by
14.3 and 18.0 mW. The SRAM gates gave what ``power-1.rst`` expected (24.1
and 30.2 mW): every port is clocked in the share of cycles that the plan
counted, a selected cycle and the cycle after each run of them (table
below). The register gates gave 7.9 mW at 80 MHz in the flops, above the
6 mW expected, since the gated flops draw 0.78 uW each at the workload
against 1.2 uW for the MAC's. The tree's buffers draw less although there
are more of them, since the leaves behind the gates switch less; the
balance keeps 195 delay buffers (release 1.5: 215). No operand isolation
was added (``rtl-freeze.rst``), and the flow recovered no power by sizing.

Layout runs
-----------

The RTL with both kinds of gate (netlist 8300622a, 34,520 cells, 55 clock
gates) went through the whole flow at 10 ns in the work tree, starting
from the tree script of ``cts-4.rst`` and the balance of
``closure-1.rst``. The runs that decided something:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - change
     - outcome
   * - i1
     - read registers on the read port's clock (9cfdf60)
     - 95.26 mW at 80 MHz, but the read gates drove 32 registers spread
       along the macro edge: 274 pins at 1.5 to 2.1 ns of slew, clock check
       4.854 ns and 1.999 ns
   * - i2
     - read registers back on the free clock (c1dc795); each SRAM gate on
       the input net of the nearest leaf buffer, in a leaf buffer's place;
       at most 100 sinks a tap
     - macro pins at the registers' depth (2.96 to 3.03 ns at the tree
       stage against a target of 3.00 ns), but a far gate's trunk feed,
       827 um long, ran on met5 over a template macro and the route stage
       stopped
   * - i4 to i7
     - feeds routed as signal nets; a tap's own net as a feed; trunk cells
       locked by an earlier alignment aligned again
     - the route stage stopped on a gated branch's trunk net 3 um inside a
       macro's edge on met5
   * - i8
     - the trunk's own routing pass closes met5 over the macros
     - complete, but setup -0.043 ns at the ECO stage and a tap's registers
       early behind a far gate on its net (clock check 3.443 ns, 0.816 ns)
   * - i9, i11
     - a far gate's buffer on the gate's feed net; no net that drives
       registers is a feed
     - setup 0.216 ns; but the feeds, routed as signal nets, left 4,328 um
       of clock wire above the leaf buffers below met4 in the rule report
   * - i12
     - the feeds back on the clock trunk
     - ECO setup 0.373 ns, no slew miss, rule report 13 nets and 28.5 um;
       sign-off failed the port skew of the records (0.554 ns against
       0.5): their registers sat on a tap whose latest sink was a far SRAM
       pin
   * - i13
     - the balance leaves the far gates' pins out
     - port skew passes; sign-off failed slew on the second column's spine
       wire (0.503 ns against 0.5) and setup fell to 0.090 ns
   * - i14, i15
     - a repeater on every spine wire over 600 um
     - the balance stage stopped: the trunk's antenna repair grew the delay
       buffers of one drop one at a time, each failing in turn
   * - i16
     - a failing delay buffer is mended with every delay buffer on its net
       short of the largest size
     - complete; sign-off clocks, electrical and slack pass at 100 MHz
       (setup 0.110 ns, hold 0.060 ns); the release layout

Runs tB and tC, in a second work tree, tried a far gate's buffer on the
feed driver's input with the tap's net for taps, and a feed inside a tap's
tree taken over the tap's own: tB ended with 1.005 ns of skew in the clock
check, and tC stopped in the balance stage on the antenna repair above.

The tree log of i16 shows no delay buffer ahead of an SRAM gate. Ten gates
take a leaf buffer's place within 200 um of their feed's driver, and six
(``rec0`` and ``rec1`` write, ``res0`` write and read, ``res1`` read,
``tmpl1`` read) lie farther and have a buffer of their own beside it.
In the clock check at ss their pins arrive at 3.307 to 3.851 ns, against
3.003 to 3.426 ns for the ten others, and they set the check's insertion
(3.851 ns, ``rec0`` ``clk0``) and skew (1.001 ns), which stay open in
``signoff/pending``. Sign-off's own clock checks (port skew, slew) pass.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - grade
     - release 1.5 (signoff-15)
     - release 1.6 (signoff-16)
   * - 80 MHz
     - 0.39% (7.0 mV)
     - 0.28% (5.1 mV)
   * - 100 MHz
     - 0.49% (8.8 mV)
     - 0.35% (6.3 mV)

These rest on the SRAMs' estimate too.

Tables
------

The tables were made with ``make power-split`` (``checks/power_split.py``)
from the sign-off folders of signoff-15 and signoff-16 and pasted here.

Groups
~~~~~~

===================  ===============  ===============  ================  ================
group                1.5 80 MHz (mW)  1.6 80 MHz (mW)  1.5 100 MHz (mW)  1.6 100 MHz (mW)
===================  ===============  ===============  ================  ================
power                129.47           95.66            161.70            119.40          
internal power       63.33            31.24            79.11             38.97           
switching power      18.02            16.29            22.47             20.30           
leakage power        0.13             0.13             0.13              0.13            
clock power          15.42            13.57            19.21             16.89           
sequential power     21.58            13.66            26.96             17.05           
combinational power  11.66            11.72            14.55             14.63           
macro power          80.81            56.71            100.98            70.83           
===================  ===============  ===============  ================  ================

By unit
~~~~~~~

============  =================================  ===============  ===============  ================  ================
unit          cells                              1.5 80 MHz (mW)  1.6 80 MHz (mW)  1.5 100 MHz (mW)  1.6 100 MHz (mW)
============  =================================  ===============  ===============  ================  ================
top level     164441 / 165268 / 164441 / 165268  24.92            23.04            31.07             28.72           
u_tmpl_bank   403 / 292 / 403 / 292              18.60            4.43             23.24             5.51            
u_rec_store   164 / 135 / 164 / 135              9.31             4.03             11.63             5.02            
u_mac         13006 / 13003 / 13006 / 13003      7.57             7.57             9.44              9.44            
u_res_store   243 / 174 / 243 / 174              6.67             1.48             8.34              1.85            
u_detect      4258 / 4422 / 4258 / 4422          4.89             4.91             6.11              6.13            
u_solver      8345 / 7981 / 8345 / 7981          3.29             0.33             4.12              0.41            
u_seq         4183 / 4118 / 4183 / 4118          3.08             0.25             3.84              0.31            
u_event       911 / 496 / 911 / 496              1.05             0.04             1.31              0.05            
u_trace       194 / 194 / 194 / 194              1.00             1.00             1.25              1.26            
u_ingest      574 / 471 / 574 / 471              0.89             0.37             1.12              0.47            
u_ring        2955 / 2955 / 2955 / 2955          0.18             0.18             0.23              0.23            
u_core_reset  3 / 3 / 3 / 3                      0.01             0.01             0.01              0.01            
u_ring_reset  3 / 3 / 3 / 3                      0.00             0.00             0.00              0.00            
============  =================================  ===============  ===============  ================  ================

By class
~~~~~~~~

=======================  =================================  ============================================  ============================================  =============================================  =============================================
class                    cells                              1.5 80 MHz (mW) internal / switching / total  1.6 80 MHz (mW) internal / switching / total  1.5 100 MHz (mW) internal / switching / total  1.6 100 MHz (mW) internal / switching / total
=======================  =================================  ============================================  ============================================  =============================================  =============================================
SRAM macros              8 / 8 / 8 / 8                      32.65 / 0.04 / 32.81                          8.54 / 0.04 / 8.71                            40.81 / 0.05 / 40.98                           10.65 / 0.05 / 10.83                         
flops                    9041 / 9061 / 9041 / 9061          20.68 / 0.90 / 21.58                          12.72 / 0.93 / 13.66                          25.83 / 1.12 / 26.96                           15.89 / 1.17 / 17.05                         
clock-tree buffers       880 / 1166 / 880 / 1166            6.74 / 8.44 / 15.18                           6.54 / 6.57 / 13.11                           8.40 / 10.52 / 18.92                           8.15 / 8.17 / 16.32                          
repair and port buffers  17747 / 17524 / 17747 / 17524      1.42 / 4.57 / 5.99                            1.45 / 4.60 / 6.05                            1.77 / 5.70 / 7.47                             1.81 / 5.74 / 7.55                           
pass-through             490 / 486 / 490 / 486              0.77 / 2.79 / 3.56                            0.76 / 2.85 / 3.62                            0.96 / 3.49 / 4.45                             0.95 / 3.57 / 4.52                           
logic                    26308 / 25252 / 26308 / 25252      0.90 / 1.21 / 2.11                            0.87 / 1.19 / 2.06                            1.13 / 1.51 / 2.63                             1.08 / 1.48 / 2.56                           
register clock gates     48 / 109 / 48 / 109                0.16 / 0.07 / 0.23                            0.30 / 0.09 / 0.39                            0.20 / 0.09 / 0.29                             0.37 / 0.12 / 0.48                           
SRAM port gates          0 / 16 / 0 / 16                    0.00 / 0.00 / 0.00                            0.05 / 0.01 / 0.07                            0.00 / 0.00 / 0.00                             0.06 / 0.02 / 0.08                           
taps, fill, diodes       145161 / 145893 / 145161 / 145893  -0.00 / 0.00 / -0.00                          -0.00 / 0.00 / -0.00                          -0.00 / 0.00 / -0.00                           -0.00 / 0.00 / -0.00                         
=======================  =================================  ============================================  ============================================  =============================================  =============================================

Flops and logic by unit
~~~~~~~~~~~~~~~~~~~~~~~

============  =====================  =====================  ======================  ======================  =====================  =====================  ======================  ======================
unit          flops 1.5 80 MHz (mW)  flops 1.6 80 MHz (mW)  flops 1.5 100 MHz (mW)  flops 1.6 100 MHz (mW)  logic 1.5 80 MHz (mW)  logic 1.6 80 MHz (mW)  logic 1.5 100 MHz (mW)  logic 1.6 100 MHz (mW)
============  =====================  =====================  ======================  ======================  =====================  =====================  ======================  ======================
u_mac         5.87                   5.90                   7.32                    7.36                    1.66                   1.62                   2.07                    2.02                  
u_detect      4.51                   4.52                   5.64                    5.65                    0.38                   0.39                   0.47                    0.49                  
u_solver      3.26                   0.27                   4.07                    0.33                    0.04                   0.04                   0.05                    0.04                  
u_seq         3.07                   0.23                   3.84                    0.28                    0.00                   0.00                   0.00                    0.00                  
u_event       1.05                   0.03                   1.31                    0.04                    0.00                   0.00                   0.00                    0.00                  
u_trace       1.00                   1.00                   1.25                    1.26                    0.00                   0.00                   0.00                    0.00                  
u_ingest      0.88                   0.36                   1.10                    0.45                    0.01                   0.00                   0.01                    0.00                  
u_tmpl_bank   0.84                   0.51                   1.04                    0.63                    0.01                   0.00                   0.01                    0.00                  
u_res_store   0.50                   0.33                   0.63                    0.41                    0.01                   0.00                   0.01                    0.00                  
u_rec_store   0.42                   0.32                   0.52                    0.40                    0.01                   0.00                   0.01                    0.00                  
u_ring        0.18                   0.18                   0.22                    0.22                    0.00                   0.00                   0.00                    0.00                  
u_core_reset  0.01                   0.01                   0.01                    0.01                    0.00                   0.00                   0.00                    0.00                  
u_ring_reset  0.00                   0.00                   0.00                    0.00                    0.00                   0.00                   0.00                    0.00                  
top level     0.00                   0.00                   0.00                    0.00                    0.00                   0.00                   0.00                    0.00                  
============  =====================  =====================  ======================  ======================  =====================  =====================  ======================  ======================

Flops behind a clock gate, release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======================  =======================
flops              count, 1.5 80 MHz (mW)  count, 1.5 100 MHz (mW)
=================  ======================  =======================
behind a gate      4283, 5.11              4283, 6.37             
on the free clock  4758, 16.47             4758, 20.59            
=================  ======================  =======================

Flops behind a clock gate, release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======================  =======================
flops              count, 1.6 80 MHz (mW)  count, 1.6 100 MHz (mW)
=================  ======================  =======================
behind a gate      6870, 5.37              6870, 6.69             
on the free clock  2191, 8.29              2191, 10.36            
=================  ======================  =======================

SRAM ports at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ========  =======  =================  =========================  ==========================  ========================  =========================
port                                          selected  clocked  selected or after  clock pin 1.6 80 MHz (mW)  clock pin 1.6 100 MHz (mW)  if gated 1.6 80 MHz (mW)  if gated 1.6 100 MHz (mW)
============================================  ========  =======  =================  =========================  ==========================  ========================  =========================
u_rec_store.g_macro[0].u_sram.u_macro port 0  8.8%      17.6%    17.5%              0.39                       0.48                        0.39                      0.48                     
u_rec_store.g_macro[0].u_sram.u_macro port 1  64.2%     64.5%    64.4%              1.42                       1.78                        1.42                      1.77                     
u_rec_store.g_macro[1].u_sram.u_macro port 0  8.8%      17.6%    17.5%              0.39                       0.48                        0.39                      0.48                     
u_rec_store.g_macro[1].u_sram.u_macro port 1  64.2%     64.5%    64.4%              1.42                       1.78                        1.42                      1.77                     
u_res_store.g_macro[0].u_sram.u_macro port 0  22.9%     23.0%    22.9%              0.35                       0.44                        0.35                      0.44                     
u_res_store.g_macro[0].u_sram.u_macro port 1  13.1%     13.2%    13.2%              0.20                       0.25                        0.20                      0.25                     
u_res_store.g_macro[1].u_sram.u_macro port 0  22.9%     23.0%    22.9%              0.35                       0.44                        0.35                      0.44                     
u_res_store.g_macro[1].u_sram.u_macro port 1  13.1%     13.2%    13.2%              0.20                       0.25                        0.20                      0.25                     
u_tmpl_bank.g_macro[0].u_sram.u_macro port 0  1.9%      3.9%     3.9%               0.09                       0.11                        0.09                      0.11                     
u_tmpl_bank.g_macro[0].u_sram.u_macro port 1  28.0%     39.2%    39.2%              0.87                       1.08                        0.87                      1.08                     
u_tmpl_bank.g_macro[1].u_sram.u_macro port 0  1.9%      3.9%     3.9%               0.09                       0.11                        0.09                      0.11                     
u_tmpl_bank.g_macro[1].u_sram.u_macro port 1  27.9%     39.2%    39.1%              0.87                       1.08                        0.86                      1.08                     
u_tmpl_bank.g_macro[2].u_sram.u_macro port 0  1.9%      3.9%     3.9%               0.09                       0.11                        0.09                      0.11                     
u_tmpl_bank.g_macro[2].u_sram.u_macro port 1  27.9%     39.1%    39.1%              0.86                       1.08                        0.86                      1.08                     
u_tmpl_bank.g_macro[3].u_sram.u_macro port 0  1.9%      3.9%     3.9%               0.09                       0.11                        0.09                      0.11                     
u_tmpl_bank.g_macro[3].u_sram.u_macro port 1  27.8%     39.1%    39.0%              0.86                       1.08                        0.86                      1.07                     
total                                                                               8.54                       10.65                       8.53                      10.63                    
============================================  ========  =======  =================  =========================  ==========================  ========================  =========================

Clock gates open at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  =====
gate                                               open 
=================================================  =====
u_mac.u_datapath_gate.u_cell                       81.3%
u_rec_store.g_macro[0].u_sram.u_read_gate.u_cell   64.5%
u_rec_store.g_macro[1].u_sram.u_read_gate.u_cell   64.5%
u_mac.u_accumulator_b_gate.u_cell                  61.3%
u_mac.u_accumulator_a_gate.u_cell                  40.4%
u_tmpl_bank.g_macro[0].u_sram.u_read_gate.u_cell   39.2%
u_tmpl_bank.g_macro[1].u_sram.u_read_gate.u_cell   39.2%
u_tmpl_bank.g_macro[2].u_sram.u_read_gate.u_cell   39.1%
u_tmpl_bank.g_macro[3].u_sram.u_read_gate.u_cell   39.1%
u_mac.g_hold[0].u_hold_gate.u_cell                 39.0%
u_mac.g_hold[1].u_hold_gate.u_cell                 39.0%
u_res_store.g_macro[0].u_sram.u_write_gate.u_cell  23.0%
u_res_store.g_macro[1].u_sram.u_write_gate.u_cell  23.0%
u_res_store.g_macro[0].u_write_gate.u_cell         22.9%
u_res_store.g_macro[1].u_write_gate.u_cell         22.9%
u_ingest.u_beat_gate.u_cell                        21.4%
u_rec_store.g_macro[0].u_sram.u_write_gate.u_cell  17.6%
u_rec_store.g_macro[1].u_sram.u_write_gate.u_cell  17.6%
u_rec_store.u_write_gate.u_cell                    17.5%
u_res_store.g_macro[0].u_sram.u_read_gate.u_cell   13.2%
u_res_store.g_macro[1].u_sram.u_read_gate.u_cell   13.2%
u_solver.u_divide_gate.u_cell                      7.0% 
u_tmpl_bank.g_macro[0].u_sram.u_write_gate.u_cell  3.9% 
u_tmpl_bank.g_macro[1].u_sram.u_write_gate.u_cell  3.9% 
u_tmpl_bank.g_macro[2].u_sram.u_write_gate.u_cell  3.9% 
u_tmpl_bank.g_macro[3].u_sram.u_write_gate.u_cell  3.9% 
u_tmpl_bank.g_pair[0].u_write_gate.u_cell          1.9% 
u_tmpl_bank.g_pair[1].u_write_gate.u_cell          1.9% 
u_ring.u_segment_gate.u_cell                       1.0% 
u_solver.u_operand_gate.u_cell                     0.6% 
u_solver.u_part_gate.u_cell                        0.6% 
u_solver.u_product_gate.u_cell                     0.6% 
u_solver.u_amp_gate.u_cell                         0.4% 
u_solver.u_divisor_gate.u_cell                     0.3% 
u_mac.u_command_gate.u_cell                        0.3% 
u_seq.u_command_gate.u_cell                        0.3% 
u_mac.u_sums_gate.u_cell                           0.2% 
u_seq.u_sums_gate.u_cell                           0.2% 
u_solver.u_factor_gate.u_cell                      0.2% 
u_solver.u_partial_gate.u_cell                     0.2% 
u_solver.u_forward_gate.u_cell                     0.2% 
u_solver.u_pivot_gate.u_cell                       0.2% 
u_seq.u_energy_gate.u_cell                         0.1% 
u_event.u_data_gate.u_cell                         0.1% 
u_seq.u_onset_gate.u_cell                          0.1% 
u_seq.u_push_gate.u_cell                           0.1% 
u_mac.u_energy_gate.u_cell                         0.1% 
u_seq.u_amp_gate.u_cell                            0.1% 
u_ingest.u_meta_gate.u_cell                        0.0% 
u_seq.u_settings_gate.u_cell                       0.0% 
u_event.g_entry[0].u_entry_gate.u_cell             0.0% 
u_event.g_entry[1].u_entry_gate.u_cell             0.0% 
u_event.g_entry[2].u_entry_gate.u_cell             0.0% 
u_event.g_entry[3].u_entry_gate.u_cell             0.0% 
u_ring.u_copy_gate.u_cell                          0.0% 
=================================================  =====

Not checked
-----------

- The SRAMs' power is their Liberty clock energy and the limits' estimate;
  nothing here measures their array power.
- Activity comes from a run without cell delays, so glitches are left out.
- The power at other workloads was not computed; a workload that reads the
  record store in every cycle would clock its read ports in every cycle.
