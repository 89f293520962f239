First C0 clock trees
====================

C0 was taken through placement and the clock tree twice, each time in a build folder of its own at four to six threads, beside the A0 rebuild of runs/c0_measure.rst.
Both runs use the C0 RTL of commit ``2802d65`` (the gated age-matrix tiles and entry fields) and the A0 floorplan, grid and placement settings.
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

==============================  =====  =====
endpoint                        A0     C0
==============================  =====  =====
scan inputs (shift paths)       208    2,854
allocation port registers       2,339  1,262
fill stage, south               2,295  1,076
resolve port registers          313    143
SRAM write data                 102    64
other flops                     32     26
==============================  =====  =====

The repair chose ``HB4xp67`` for every cell.
The input ports took about half as many cells as in A0, each with more delay, but each is 40% larger than a ``BUFx2``.
The shift paths grew fourteenfold.
The serpentine chains step between flops of different gates and of the free tree at almost every flop in the age matrix, and each gated branch is balanced to the flops' mean only to within its own leaf's spread.
