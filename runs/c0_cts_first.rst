First C0 clock trees
====================

C0 was taken through placement and the clock tree twice, each time in a build folder of its own at four to six threads, beside the A0 rebuild of runs/c0_measure.rst. A first start of run 2 stopped in its global placement hook on a Tcl option (lsort -stable) that Tcl 8.6 lacks, and was started again.
Both runs use the C0 RTL of commit ``2802d65`` (the gated age-matrix tiles and entry fields) and the A0 floorplan and grid.
Power is the estimate of ``c0/placed_power.tcl`` on the database after the clock tree, with the workload's activity from the sign-off's gate-level run of that database, and hold cells are counted by the class of the endpoint that their chain ends on.

Run 1: gates only
-----------------

The first run used A0's clock tree hooks unchanged, with the kit's hold cells freed from the clock tree stage on.
An earlier start freed them in every stage, and synthesis then used 995 ``HB`` cells as buffers, and the port buffering placed ``HB3xp67`` on the input ports.
Those are delay cells on data paths that no hold repair asked for, so the run was stopped and the list was split: A0's list up to placement, and the hold cells freed only from the clock tree on.

.. code-block:: text

   Clock tree: 182 clock gates moved, 78 unloaded tree buffers removed
   [INFO RSZ-0046] Found 4531 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5425 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 7.46

=============================  =================  ==================
figure                         A0, release 1.2    C0, run 1
=============================  =================  ==================
standard cells, estimate mW    30.9               19.8
clock tree buffers, mW         11.47              6.92
``u_age_matrix``, mW           4.91               1.19
``u_entry_table``, mW          2.71               1.07
hold buffers, mW               1.44               0.52
hold cells                     5,289 ``BUFx2``    5,425 ``HB4xp67``
hold cell area, um2            385.6              553.6
standard-cell area, um2        9,088.5            9,247.1
=============================  =================  ==================

The gates take 11.1 mW off the standard cells, well past the 20% target, but the hold cells grew in area.

By class, from ``scripts/hold_classes.tcl`` at FF, on placement wires (A0 as in runs/c0_measure.rst):

=========================  ===========  ===========  ===========  ====================
class                      A0 buffers   C0 buffers   C0 um2       C0 capture spread ps
=========================  ===========  ===========  ===========  ====================
shift paths                196          2,825        288.3        156.2
input ``fill_in_*``        2,295        1,076        109.8        31.7
input ``alloc_*``          1,928        719          73.4         93.2
SRAM write data            513          622          63.5         98.3
input ``resolve_*``        321          147          15.0         13.0
other                      36           36           3.6
=========================  ===========  ===========  ===========  ====================

The repair chose ``HB4xp67`` for every cell.
The input ports took about half as many cells as in A0, each with more delay, but each is 40% larger than a ``BUFx2``.
The shift paths grew fourteenfold.
The serpentine chains step between flops of different gates and of the free tree at almost every flop in the age matrix (5,747 steps between clock groups in the 17 chains), and the capture arrivals at those steps spread over 156 ps at FF, against 64 ps in A0.
The gated branches are hung on the register tree at the net that brings their registers to the flops' mean, but a gate and its own subtree add a step of 80 to 100 ps that the tree's coarse levels match only roughly.

Run 2: hold at its cause
------------------------

The second run (commit ``f9a912a``'s C0 settings) changed four things, all in C0's own hooks.

- The 25 select registers are moved back into the select guide after global placement (16 of them had left it toward the SRAM rows), as the plan's review asked (P2).
- Each scan chain takes its flops gate by gate, which cut the steps between clock groups in the 17 chains from 5,730 to 749.
- Each leaf whose loads are mostly input port registers (135 leaves, 1,433 registers) is moved up its own branch toward 35 ps ahead of the flops' mean, and never more than 50 ps ahead.
- The SRAMs are hung for 75 ps ahead of the mean instead of 40.

.. code-block:: text

   Select registers: 16 of 25 moved into the select guide 13.24 15.50 93.43 131.38
   Scan: chains ordered by clock gate, 5730 runs of one gate before, 749 after
   Clock tree: 1433 input port registers, 135 leaves hold mostly them
   Clock tree: pass 1, port leaves at 451.0 ps against 367.0 ps, worst leaf 119.1 ps off
   Clock tree: pass 2, port leaves at 451.4 ps against 367.0 ps, worst leaf 128.7 ps off
   [INFO RSZ-0046] Found 2015 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2159 hold buffers.
   tns max -9.31
   wns max -9.31
   worst slack min -0.91

=============================  =================  ==================  ==================
figure                         A0, release 1.2    C0, run 1           C0, run 2
=============================  =================  ==================  ==================
standard cells, estimate mW    30.9               19.8                19.9
clock tree buffers, mW         11.47              6.92                7.28
hold buffers, mW               1.44               0.52                0.34
hold cells                     5,289              5,425               2,159
hold cell area, um2            385.6              553.6               220.3
standard-cell area, um2        9,088.5            9,247.1             8,917.0
setup WNS / hold, ps (flow)    0 / +6.2           0 / +7.5            -9.3 / -0.9
=============================  =================  ==================  ==================

By class at FF (``scripts/hold_classes.tcl``):

=========================  ===========  ===========  ===========  ==============  ==============
class                      A0 buffers   run 1        run 2        run 2 capture   run 2 launch
=========================  ===========  ===========  ===========  ==============  ==============
shift paths                196          2,825        417          353.9           263.1
input ``fill_in_*``        2,295        1,076        724          309.9           271.1
input ``alloc_*``          1,928        719          452          316.6           271.1
SRAM write data            513          622          439          327.3           264.2
input ``resolve_*``        321          147          90           293.9           271.1
other                      36           36           37
=========================  ===========  ===========  ===========  ==============  ==============

The gate-by-gate chains removed 85% of run 1's shift-path cells, and the hold-cell area after the tree fell to 57% of A0's.
The two clock leads were not reached.
The tree's levels near the east and south edges lie 40 to 110 ps apart, so moving a port leaf one level up overshoots the 50 ps bound, and most leaves stayed where they were, 49 ps after the flops' mean at SS.
The SRAM clock buffers were fed from tree nets 7 to 90 um away, and at FF, on the derated arrivals, the SRAMs were clocked 63 ps after the allocation registers that write them, not ahead of them.
So the input ports and the SRAM write data still hold 1,705 of the 2,159 cells.

Setup was met by the repair's setup pass (+0.9 ps at ``select_branches[0]``), and the hold cells that followed left 9.3 ps of setup at one endpoint and 0.9 ps of hold after legalisation, on placement wires.
The select registers lie inside the guide after legalisation but for ``select_valid``, which detailed placement left 1.4 um west of it.
The standard-cell power estimate is 19.9 mW against the target of 24.8 mW.

Next, the taps of the port leaves and of the SRAMs need a finer step than the tree's levels, for example a dedicated buffer from a nearby mid-level net sized to the lead, rather than a move up the branch.
Neither run was routed.

Run 3: SRAM lead back to 40 ps
------------------------------

Run 2 fed the SRAM clock buffers from tree nets up to 90 um away, because the 75 ps lead asked for an earlier net than any nearby.
A third clock tree on run 2's placement, with ``SRAM_CLOCK_LEAD=40`` on the command line and all else equal, fed them from nets 6 to 54 um away.
It inserted 2,460 hold cells (251.0 um2) against run 2's 2,159 (220.3 um2), with setup at -0.8 ps and hold at +8.4 ps on placement wires, so the 75 ps setting stays.
Its cells were not classed by endpoint before this record was written.
