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

Trials of finer taps on run 2's tree
------------------------------------

Before run 4, taps were tried in a scratch session on run 2's tree as the tree builder left it (``CTS_SNAPSHOTS=1``, in a build folder of its own), with no repair after them.
Each of the 135 port leaves, the 12 SRAM buffers and the 182 clock gates got a buffer of its own from whichever register tree net point of any branch fitted its goal.
They did not converge in four passes: the groups stayed 14 to 25 ps late on average, with single groups swinging between 90 ps early and 140 ps late.
Three causes were found in the scratch session's reports:

- A0's script hangs the 182 gates on the tree's second and third levels, so that one second-level net carries 42 gate clock pins and 92 to 148 ps of slew, and every tap on such a net slows all the registers below it.
- Nearly 330 groups all want the few early nets, and a tap or two on each net moves that net's other loads.
- A tap's delay over a long wire is not linear in its length, so a group that moves far misses its prediction by tens of ps.

Run 4 therefore gives the port registers a tree of their own and taps only 13 groups.

Run 4: the port registers' own tree
-----------------------------------

The fourth clock tree was built on run 2's placement (the same detailed placement database), with C0's settings at this record's commit.
Four things changed from run 2, all in C0's own hooks.

- Before the tree (``c0/cts_pre.tcl``), the 1,433 registers that take an input port straight into their data pin, all clocked straight from ``clk``, move to a net of their own, ``clk_ports``, behind a root buffer. The tree builder builds their tree apart from the rest.
- After the tree, the 29 delay buffers of the tree builder's latency balancing are taken out. The gates are hung again by A0's script, and the port root and the SRAMs by taps, so those buffers only added insertion delay.
- A0's script then hangs the SRAMs and gates as before, with the port registers' tree hidden from it. ``c0/clock_taps.tcl`` feeds the port root and each SRAM buffer by a tap buffer from the register tree net point whose arrival fits. The goals count from the mean arrival of all of ``clk``'s registers, as the port budgets do: the port registers lead it by 40 ps (``PORT_CLOCK_LEAD``), at most 50, and the SRAMs lead it by 75 ps.
- The non-default rule (double spacing) comes off the 364 clock nets below the gates. A global routing of run 2's tree ran 30 rounds of overflow removal, then dropped that rule on one gate's root net after another (``tile_clock[46]``, then ``[57]``). It was stopped during its third series of rounds, with no end in sight.

.. code-block:: text

   Clock tree: 1433 input port registers moved to clk_ports
   Clock tree: 29 delay buffers of the latency balancing taken out
   Clock tree: 182 clock gates moved, 74 unloaded tree buffers removed
   Clock taps: pass 4, 3 groups fed anew, 13 taps, tap delay 42.7 + 0.260 ps/um, all registers 421.9 ps, the others 417.2 ps
   Clock taps: c0_port_clkroot              +4.1 ps from its goal
   Clock taps: sram_clkbuf_0                -57.0 ps from its goal
   Clock taps: sram_clkbuf_1                +40.5 ps from its goal
   Clock tree: non-default rule taken off 364 nets below clock gates
   [INFO RSZ-0046] Found 2374 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2240 hold buffers.
   tns max -0.34
   wns max -0.34
   worst slack min 8.13

The port registers reached their goal: they lead the mean by 35.9 ps at SS.
The SRAMs did not. They lie from 57 ps early to 41 ps late against their goal, because a tap that crosses 60 to 120 um to an SRAM misses its linear prediction, and the taps of the twelve SRAMs share early nets.

==========================  ===========  ===========  ===========  ==============  ==============
class, at FF                run 2        run 4        run 4 um2    run 4 capture   run 4 launch
==========================  ===========  ===========  ===========  ==============  ==============
input ``alloc_*``           452          684          69.81        266.6           253.2
input ``fill_in_*``         724          577          58.89        274.5           253.2
input ``resolve_*``         90           88           8.98         296.9           253.2
SRAM write data             439          423          43.17        259.5           232.2
shift paths                 417          410          41.84        326.4           243.9
other                       37           58           5.92
total                       2,159        2,240        228.61
==========================  ===========  ===========  ===========  ==============  ==============

Run 4 ended with 2,240 hold cells (228.61 um2), no fewer than run 2's 2,159 (220.32 um2).
The lead is worth about 23 ps at FF, where the tree's delays are 0.6 times those at SS, and the 5% derates part the port's early reference (253.2 ps) from a register's late capture by about 27 ps.
So a port register still captures 13 ps after its early reference at FF, and with the repair's margin of 10 ps (``HOLD_SLACK_MARGIN``) nearly every port bit keeps one cell.
Clearing the ports at FF would take a lead of about 52 ps at SS, beyond the 5% window of the port registers unless they were listed as clocked apart, and the allocation registers would then ask the SRAMs to lead by about 115 ps.

====================================  ============  ============
figure                                run 2         run 4
====================================  ============  ============
standard cells, mW                    19.9          19.9
clock group, mW                       7.43          7.28
sequential group, mW                  6.79          6.82
combinational group, mW               5.72          5.76
clock tree buffers, mW                7.28          7.00
standard cells less tap cells, um2    8,957.4       8,964.0
setup WNS / hold (flow), ps           -9.3 / -0.9   -0.34 / +8.1
====================================  ============  ============

The power figures are the estimate of ``c0/placed_power.tcl`` on each database after the tree, with the workload's activity from the sign-off's gate-level run of that database.
The area here leaves out only tap cells; A0's database after the tree counts 9,128.9 um2 on that count (the area rows of the tables above are each 40.4 um2 lower in every column, by a count that left out more).

Hold cells sized down
---------------------

Every one of run 4's hold cells is ``HB4xp67`` (0.102 um2), the kit's largest hold cell, though most chains need only 10 to 25 ps at FF.
``c0/hold_cells.tcl`` tries each as ``HB1xp67`` (0.058 um2), ``HB2xp67`` and ``HB3xp67`` in that order, and keeps the first whose worst hold slack through it stays at the 10 ps margin and whose setup slack through it stays at zero or above.
In a scratch session on run 4's database after the tree, on placement wires, it sized 1,543 of the 2,240 cells down in 130 s, from 228.61 to 182.34 um2, and the session's worst slacks stayed as they were (hold +0.14 ps, setup -0.34 ps; that session read the flow's constraints anew, and its worst hold differs from the flow's +8.1 ps for a reason not looked into).
The flow does this after global routing (``c0/grt_post.tcl``), so that it also sizes the cells that global routing's repair adds, and routes the touched nets again.

Run 4: global routing
---------------------

Global routing of run 4 (``make c0-grt``, eight threads) did not remove its overflow.
Its rounds of overflow removal took the overflow from 986 after 5 rounds to 480, 299, 128, 100 and 86 after 30, and it stopped with 82 in 70 places (107 by the layer table).
A0's global routing, on the same floorplan and grid, had 36 after 5 rounds and none after 18.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              549996        338585           61.56%             1 /  0 /  9
   M3              726195        491828           67.73%             0 /  0 /  0
   M4              572830        318639           55.63%             2 /  0 / 44
   M5              554987        315058           56.77%             0 /  1 /  3
   M6              422438        195353           46.24%             3 /  0 / 45
   M7              391307        120450           30.78%             1 /  2 /  6
   Total          3217753       1779913           55.32%             7 /  3 / 107
   [INFO GRT-0018] Total wirelength: 1196173 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 4 needs 14% more wire than A0 (1,196,173 um against 1,045,607 um), and 67 of the 70 places lie in one strip, x 92 to 100 um and y 90 to 122 um, where the east edge of the age matrix meets the west edge of the SRAM rows and their pins.
Their nets are the age matrix's own, and among them the clock nets of the tile gates.
The half-perimeter wire of the database after the tree, by what a net carries (``clock``, the nets that feed a scan input, the rest):

===========================  ============  ============  ===========================
nets                         A0, um        run 4, um     run 4 in the strip, um
===========================  ============  ============  ===========================
clock                        13,139        41,838        1,108 (A0 138)
feeding a scan input         114,763       149,354       3,278 (A0 2,024)
the rest                     614,582       587,413       10,918 (A0 10,884)
===========================  ============  ============  ===========================

So the clock and the scan chains are the growth: the 182 gated subtrees and their hanging wires tripled the clock's wire, and the chains, taken gate by gate in the order that A0's serpentine first met each gate, grew by a third.
Run 5 takes each chain's groups nearest first and each group's flops nearest first, and leaves the tree builder's 875 dummy loads out (70 um2 of cells on the leaves, in the same rows), both judged at global routing.

Run 5: shorter chains, no dummy loads
-------------------------------------

Run 5 placed C0 again from global placement (commit ``1572f4f``, eight threads), with two changes judged at global routing.

- Each chain takes its clock groups nearest first, and each group's flops nearest first, with the input port registers as a group of their own (``c0/scan_group.tcl``). On the placement of runs 2 and 4 the chains ran 61,789 um from flop to flop, against A0's 18,540 um. Run 5's hook measured 41,062 um against 19,409 um for A0's serpentine of the same placement, and after detailed placement and the tree its chains run 39,995 um.
- The tree builder adds no dummy loads (``-dont_use_dummy_load``).

.. code-block:: text

   Scan: chains ordered by clock group, 5785 runs of one group before, 755 after; flop to flop 19409 um before, 41062 um after
   Clock taps: c0_port_clkroot              +6.1 ps from its goal
   [INFO RSZ-0046] Found 2489 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2489 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 7.95
   [INFO GRT-0018] Total wirelength: 1134151 um

=================================  ===========  ===========  ===========
figure, after the tree             A0           run 4        run 5
=================================  ===========  ===========  ===========
standard cells, mW (estimate)      30.9         19.9         19.3
clock group, mW                    11.50        7.28         6.72
hold cells                         5,289        2,240        2,489
hold cell area, um2                385.6        228.6        254.0
SRAM write data cells              513          423          599
shift path cells                   196          410          490
half-perimeter wire, um            742,484      778,605      761,111
global routing overflow            0            107          0
global routing wire, um            1,045,607    1,196,173    1,134,151
=================================  ===========  ===========  ===========

Global routing ended without overflow after 29 rounds.
Its repair then went wrong.
On the global routes, ``repair_design`` found 596 slew violations and put 1,094 buffers on 551 nets (A0: 273, 404 and 241), and the setup repair found 981 failing endpoints with a worst slack of about -250 ps on the select loop (A0: 90 endpoints at -151 ps, repaired to met).
After 990 of its moves the worst slack stood at -214 ps, and the stage was stopped; no run 5 database after global routing was written, and run 5 was not routed.

A scratch session on run 5's database after the tree, on placement wires, showed where the select loop loses its time: the 6,413 registers behind the gates arrive at 452.9 ps at SS on average, the 2,716 ungated ones at 415.6 ps and the 1,433 port registers at 393.9 ps.
A0's script hangs each gate on the net that brings its registers to the flops' mean, but on arrivals estimated before any gate moved, and the 182 moved gates' wires make them later.
The select loop starts at the gated age-matrix flops and ends at the ungated select registers, so it loses about 37 ps to that skew; that session's worst setup slack on placement wires was -39.6 ps, though the flow's own report after the tree read 0.
A trial in a scratch session on run 4's tree, which moved the gates again in three passes on fresh estimates, did not converge: their registers' average went from -11.7 ps against the ungated mean to -5.8, -14.0 and +25.4 ps, with single gates up to 137 ps off. It is not in the flow.

The gated subtrees hold most of the clock's growth: on run 4's tree their 1,290 nets have 32,701 um of half-perimeter wire, against 911 um on 106 nets in A0, while the ungated leaves fell from 7,936 to 4,117 um.
Two more scratch sessions read the trees before and after that step:

- On run 5's database after the tree, on the global routes before any repair, the gated registers arrive at 486.4 ps, the ungated ones at 434.2 ps and the port registers at 411.6 ps. The worst path's launch clock passes ``clkbuf_1_0_0_clk_regs``, a first-level net on which A0's script had hung gates until it carried 56 loads, 174 fF and 207 ps of slew, and the tile gate behind it takes 178 ps at that slew. (That path's data side still had its unrepaired slews, 1,771 ps at one flop output, which the stage's ``repair_design`` fixes; its -1,924 ps is no figure of the block.)
- On run 4's tree as the tree builder left it, with its latency-balancing delay buffers and before any hook, the gated registers arrived at 497.5 ps and the ungated ones at 495.5 ps. So the builder's own balancing of the gated subtrees was within 2 ps, and C0's hooks undid it by taking its delay buffers out and letting A0's script hang the gates again.

The next C0 tree should therefore keep the builder's balancing, hang only the SRAMs and the port registers' root, and leave the gates where the builder put them.
The kit has clock gates up to ``ICGx8DC``, so a tile gate could also drive its registers itself, without a subtree of its own, which would remove most of the clock's extra wire.
Neither was run.
