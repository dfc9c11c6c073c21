Where the power goes
====================

Release 1.5 (0f09c52) draws 129.5 mW at 80 MHz and 161.7 mW at 100 MHz on
the locked bench's workload (signoff-15). This record splits that power
before any change for release 1.6, and plans the changes with the saving
that each is expected to give.

The figures are sign-off's own: its power groups from ``report.json``, and
its table of every instance (``power/instances.tsv``) summed by unit and by
class, at the typical corner with the activity of the workload run on the
final netlist. ``checks/power_split.py`` makes the tables below from a
sign-off folder (``make power-split``); they were made from signoff-15's two
folders and pasted here. The script stops on a table with a missing column
or with no macro in it, and was seen to do so on a cut copy of the table.

Every SRAM figure rests on the macros' typical-only Liberty views, and the
48 mW (80 MHz) and 60 mW (100 MHz) that the limits add to the macros are an
estimate that no change here can move, so the SRAM figures are estimates.

Findings
--------

The block's own power is 81.5 mW at 80 MHz. Of it, 32.7 mW is the SRAMs'
clock pins: their views charge 13.81 pJ (the 2 kbyte macro) or 9.59 pJ (the
1 kbyte macro) on every edge of each port's clock whatever the chip select,
and all 16 ports are clocked in every cycle. The ports are selected in 2% to
64% of the cycles, and the four template write ports in 1.9%.

The 9,041 flops draw 21.6 mW. The 4,283 behind the MAC's gates draw 5.1 mW
and the 4,758 on the free clock 16.5 mW, about 3.5 uW each, nearly all of it
their clock pins'. Of the free ones, 2,897 load in fewer than 1% of the
cycles (9.35 mW): the solver's factors, pivots and rows (979 flops), the
sequencer's Gram matrix, amplitudes and correlations (957), the event queue
(328), the detector's windows (294), the ingest thresholds (128) and the
template write registers (116). The clock tree's 880 buffers draw 15.2 mW,
of which 1.0 mW is the 215 delay buffers of the balance.

The combinational logic of the units draws 2.1 mW, 1.7 mW of it in the MAC,
whose multiplier and adder inputs come from registers behind its datapath
gate (open in 81% of the cycles). The solver's multipliers and divider draw
0.04 mW, since their operands sit in enable registers that almost never
load. Repair and port buffers draw 6.0 mW and the pass-through's repeaters
3.6 mW; the pass-through carries the trace stream in every cycle by its
specification.

Clock gates are counted open in the cycles in which their output has an
edge. An SRAM port is counted as clocked in each selected cycle and in the
cycle after each run of selected cycles, as the port gates below will clock
it.

Planned fixes
-------------

.. list-table::
   :header-rows: 1

   * - fix
     - reason above
     - expected saving at 80 / 100 MHz
   * - a clock gate on each SRAM port, open in its selected cycles and the
       cycle after each
     - 32.7 mW of SRAM clock pins in cycles without a selected port
     - 24.1 / 30.2 mW (the ports' clock pins from 32.65 / 40.81 to 8.53 /
       10.63 mW), less the 16 gates' own power
   * - clock gates on the idle enable-register groups of the solver,
       sequencer, event queue, detector, ingest and template writes, with
       their existing enables
     - 2,897 free-clock flops that load in fewer than 1% of the cycles draw
       9.35 mW
     - about 6 / 7.5 mW (a flop behind a gate drew 1.2 uW against 3.5 uW on
       the free clock), and part of the leaf buffers' power
   * - operand isolation in the MAC and solver
     - the solver's operands are already held; the MAC's are behind its
       datapath gate
     - under 0.5 mW, so done only where a group shows switching in unused
       cycles
   * - clock balance without padding above the needed arrival (the clock
       insertion fix)
     - 215 delay buffers, 1.0 mW
     - a part of 1.0 / 1.3 mW

The SRAM port gates alone should bring the power to about 105.4 mW at
80 MHz and 131.5 mW at 100 MHz, under the goals of 110.0 and 137.4 mW. The
register gates add margin.

Tables at release 1.5 (signoff-15)
----------------------------------

Groups
~~~~~~

===================  ===========  ============
group                80 MHz (mW)  100 MHz (mW)
===================  ===========  ============
power                129.47       161.70      
internal power       63.33        79.11       
switching power      18.02        22.47       
leakage power        0.13         0.13        
clock power          15.42        19.21       
sequential power     21.58        26.96       
combinational power  11.66        14.55       
macro power          80.81        100.98      
===================  ===========  ============

By unit
~~~~~~~

============  ======  ===========  ============
unit          cells   80 MHz (mW)  100 MHz (mW)
============  ======  ===========  ============
top level     164441  24.92        31.07       
u_tmpl_bank   403     18.60        23.24       
u_rec_store   164     9.31         11.63       
u_mac         13006   7.57         9.44        
u_res_store   243     6.67         8.34        
u_detect      4258    4.89         6.11        
u_solver      8345    3.29         4.12        
u_seq         4183    3.08         3.84        
u_event       911     1.05         1.31        
u_trace       194     1.00         1.25        
u_ingest      574     0.89         1.12        
u_ring        2955    0.18         0.23        
u_core_reset  3       0.01         0.01        
u_ring_reset  3       0.00         0.00        
============  ======  ===========  ============

By class
~~~~~~~~

=======================  ======  ========================================  =========================================
class                    cells   80 MHz (mW) internal / switching / total  100 MHz (mW) internal / switching / total
=======================  ======  ========================================  =========================================
SRAM macros              8       32.65 / 0.04 / 32.81                      40.81 / 0.05 / 40.98                     
flops                    9041    20.68 / 0.90 / 21.58                      25.83 / 1.12 / 26.96                     
clock-tree buffers       880     6.74 / 8.44 / 15.18                       8.40 / 10.52 / 18.92                     
repair and port buffers  17747   1.42 / 4.57 / 5.99                        1.77 / 5.70 / 7.47                       
pass-through             490     0.77 / 2.79 / 3.56                        0.96 / 3.49 / 4.45                       
logic                    26308   0.90 / 1.21 / 2.11                        1.13 / 1.51 / 2.63                       
register clock gates     48      0.16 / 0.07 / 0.23                        0.20 / 0.09 / 0.29                       
taps, fill, diodes       145161  -0.00 / 0.00 / -0.00                      -0.00 / 0.00 / -0.00                     
=======================  ======  ========================================  =========================================

Flops and logic by unit
~~~~~~~~~~~~~~~~~~~~~~~

============  =================  ==================  =================  ==================
unit          flops 80 MHz (mW)  flops 100 MHz (mW)  logic 80 MHz (mW)  logic 100 MHz (mW)
============  =================  ==================  =================  ==================
u_mac         5.87               7.32                1.66               2.07              
u_detect      4.51               5.64                0.38               0.47              
u_solver      3.26               4.07                0.04               0.05              
u_seq         3.07               3.84                0.00               0.00              
u_event       1.05               1.31                0.00               0.00              
u_trace       1.00               1.25                0.00               0.00              
u_ingest      0.88               1.10                0.01               0.01              
u_tmpl_bank   0.84               1.04                0.01               0.01              
u_res_store   0.50               0.63                0.01               0.01              
u_rec_store   0.42               0.52                0.01               0.01              
u_ring        0.18               0.22                0.00               0.00              
u_core_reset  0.01               0.01                0.00               0.00              
u_ring_reset  0.00               0.00                0.00               0.00              
top level     0.00               0.00                0.00               0.00              
============  =================  ==================  =================  ==================

SRAMs
~~~~~

=====================================  =================================  ===========  ============
macro                                  cell                               80 MHz (mW)  100 MHz (mW)
=====================================  =================================  ===========  ============
u_rec_store.g_macro[0].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.45         5.55        
u_rec_store.g_macro[1].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.45         5.55        
u_res_store.g_macro[0].u_sram.u_macro  sky130_sram_1kbyte_1rw1r_32x256_8  3.08         3.85        
u_res_store.g_macro[1].u_sram.u_macro  sky130_sram_1kbyte_1rw1r_32x256_8  3.08         3.85        
u_tmpl_bank.g_macro[0].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.44         5.55        
u_tmpl_bank.g_macro[1].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.44         5.55        
u_tmpl_bank.g_macro[2].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.44         5.55        
u_tmpl_bank.g_macro[3].u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  4.44         5.55        
=====================================  =================================  ===========  ============

Flops behind a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==================  ===================
flops              count, 80 MHz (mW)  count, 100 MHz (mW)
=================  ==================  ===================
behind a gate      4283, 5.11          4283, 6.37         
on the free clock  4758, 16.47         4758, 20.59        
=================  ==================  ===================

SRAM ports at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ========  =======  =================  =====================  ======================  ====================  =====================
port                                          selected  clocked  selected or after  clock pin 80 MHz (mW)  clock pin 100 MHz (mW)  if gated 80 MHz (mW)  if gated 100 MHz (mW)
============================================  ========  =======  =================  =====================  ======================  ====================  =====================
u_rec_store.g_macro[0].u_sram.u_macro port 0  8.8%      100.0%   17.5%              2.21                   2.76                    0.39                  0.48                 
u_rec_store.g_macro[0].u_sram.u_macro port 1  64.2%     100.0%   64.4%              2.21                   2.76                    1.42                  1.77                 
u_rec_store.g_macro[1].u_sram.u_macro port 0  8.8%      100.0%   17.5%              2.21                   2.76                    0.39                  0.48                 
u_rec_store.g_macro[1].u_sram.u_macro port 1  64.2%     100.0%   64.4%              2.21                   2.76                    1.42                  1.77                 
u_res_store.g_macro[0].u_sram.u_macro port 0  22.9%     100.0%   22.9%              1.53                   1.92                    0.35                  0.44                 
u_res_store.g_macro[0].u_sram.u_macro port 1  13.1%     100.0%   13.2%              1.53                   1.92                    0.20                  0.25                 
u_res_store.g_macro[1].u_sram.u_macro port 0  22.9%     100.0%   22.9%              1.53                   1.92                    0.35                  0.44                 
u_res_store.g_macro[1].u_sram.u_macro port 1  13.1%     100.0%   13.2%              1.53                   1.92                    0.20                  0.25                 
u_tmpl_bank.g_macro[0].u_sram.u_macro port 0  1.9%      100.0%   3.9%               2.21                   2.76                    0.09                  0.11                 
u_tmpl_bank.g_macro[0].u_sram.u_macro port 1  28.0%     100.0%   39.2%              2.21                   2.76                    0.87                  1.08                 
u_tmpl_bank.g_macro[1].u_sram.u_macro port 0  1.9%      100.0%   3.9%               2.21                   2.76                    0.09                  0.11                 
u_tmpl_bank.g_macro[1].u_sram.u_macro port 1  27.9%     100.0%   39.1%              2.21                   2.76                    0.86                  1.08                 
u_tmpl_bank.g_macro[2].u_sram.u_macro port 0  1.9%      100.0%   3.9%               2.21                   2.76                    0.09                  0.11                 
u_tmpl_bank.g_macro[2].u_sram.u_macro port 1  27.9%     100.0%   39.1%              2.21                   2.76                    0.86                  1.08                 
u_tmpl_bank.g_macro[3].u_sram.u_macro port 0  1.9%      100.0%   3.9%               2.21                   2.76                    0.09                  0.11                 
u_tmpl_bank.g_macro[3].u_sram.u_macro port 1  27.8%     100.0%   39.0%              2.21                   2.76                    0.86                  1.07                 
total                                                                               32.65                  40.81                   8.53                  10.63                
============================================  ========  =======  =================  =====================  ======================  ====================  =====================

Clock gates open at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =====
gate                                open 
==================================  =====
u_mac.u_datapath_gate.u_cell        81.3%
u_mac.u_accumulator_b_gate.u_cell   61.3%
u_mac.u_accumulator_a_gate.u_cell   40.4%
u_mac.g_hold[0].u_hold_gate.u_cell  39.0%
u_mac.g_hold[1].u_hold_gate.u_cell  39.0%
u_ring.u_segment_gate.u_cell        1.0% 
u_mac.u_command_gate.u_cell         0.3% 
u_mac.u_sums_gate.u_cell            0.2% 
u_mac.u_energy_gate.u_cell          0.1% 
u_ring.u_copy_gate.u_cell           0.0% 
==================================  =====

