place-9 and place-10: the core reset as a chain of buffers
==========================================================

place-9 repeated place-8 after the clock routing layers of the flow were
narrowed to met4 and met5, the layers of the clock trunks. The change moved
global placement a little, and one recovery check failed by more than the
stage allows:

::

   timing: setup WNS -0.747 ns, TNS -0.9 ns, 3 endpoints failing, 1 beyond -0.625 ns
   u_core_reset  u_trace      -0.747  u_core_reset.stage2/Q -> u_trace.stage1_valid/RESET_B
   u_core_reset  u_tmpl_bank  -0.129  u_core_reset.stage2/Q -> u_tmpl_bank.g_macro[1].write_enable/RESET_B

The synchronized core reset drives 1,467 set and reset pins, the 1,024
threshold copies in the north band among them. Global placement and repair
had buffered it as one chain of 40 buffers from the synchronizer to the
pass-through's first stage at the west edge, 12.6 ns from end to end. In
place-8 the reset had passed with 1.45 ns to spare, which was luck.

Fix
---

Detailed placement now strips the buffers from every net that drives the
asynchronous set or reset pins of 100 registers or more, and builds a tree
from its driver the way the scan enable tree is built: the loads are halved
across the longer side until a group fits one buffer, level by level. The
core reset got 64 leaf and 8 branch buffers.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - worst reset recovery slack (ns)
     - endpoints failing
     - utilization
   * - place-8
     - 0.227
     - 1.450
     - 0
     - 44.8%
   * - place-9
     - -0.747
     - -0.747
     - 3
     - 44.9%
   * - place-10
     - -0.021
     - 5.067
     - 1
     - 44.8%

The one path that fails in place-10 is inside the detector,
``u_detect.fraction_den[1]`` to ``u_detect.quarter_count[1]``, by 0.021 ns.
It is the latest path of synthesis too, and lies within the 0.625 ns that
this stage allows. Two runs of place-10 from empty stage folders gave equal
databases, DEF files and netlists.
