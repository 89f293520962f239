C0 trees kept as built, and global routing
==========================================

These runs follow runs/c0_cts_first.rst.
They use the C0 RTL and the placement of its run 5 (commit ``1572f4f``: chains by clock group, nearest first, no dummy loads), copied into a build folder of their own, so only the clock tree and later stages ran again.
Power is the estimate of ``c0/placed_power.tcl`` on the database after the tree, with the workload's activity from the sign-off's gate-level run of that database; hold cells are counted by ``scripts/hold_classes.tcl``.

Run 6: the tree builder's balancing kept
----------------------------------------

Run 6 (eight threads) keeps what the tree builder built: its 31 latency-balancing delay buffers stay, and the clock gates stay where it put them.
``c0/cts_post.tcl`` runs A0's ``flow/clock_hang.tcl`` only up to its clock gate section, which marks the register tree and gives each SRAM its clock buffer, and A0's file stays as released.
The taps then feed the port registers' root and the twelve SRAM buffers, as in run 4.

.. code-block:: text

   Clock tree: 376 register tree nets, 2671 flops on them, mean arrival 499.9 ps
   Clock tree: the SRAMs hung by flow/clock_hang.tcl up to its clock gate section; the gates stay on the builder's tree
   Clock taps: c0_port_clkroot              +5.2 ps from its goal
   Clock taps: 13 taps, 0 unloaded tree buffers removed
   [INFO RSZ-0046] Found 2117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2071 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 8.49

Mean late clock arrival at SS on placement wires, with the clock on M5 as the flow estimates it, in a scratch session on the database after the tree:

=================================  ===========  =====================
registers                          run 5        run 6
=================================  ===========  =====================
behind the 182 clock gates         452.9 ps     498.2 ps (6,413)
input port registers' own tree     393.9 ps     463.8 ps (1,433)
the other registers                415.6 ps     510.1 ps (2,716)
=================================  ===========  =====================

So the gated registers no longer trail the others: they lead them by 12 ps, which the select loop (from gated age-matrix flops to ungated select registers) can spend.
The price is insertion delay: the builder's delay buffers put every register about 50 to 95 ps later than in run 5, and the clock group rose by 0.7 mW.
The SRAM taps missed their goal by -59 to +37 ps, much as in run 4.

=================================  ===========  ===========  ===========
figure, after the tree             A0           run 5        run 6
=================================  ===========  ===========  ===========
standard cells, mW (estimate)      30.9         19.3         19.94
clock group, mW                    11.50        6.72         7.39
sequential group, mW                            6.80         6.80
combinational group, mW                                      5.75
SRAM group, mW (estimate)                                    59.7
hold cells                         5,289        2,489        2,071
hold cell area, um2                385.6        254.0        211.28
=================================  ===========  ===========  ===========

Hold cells after the tree, by class (``scripts/hold_classes.tcl``, placement wires):

.. code-block:: text

   class                          chains buffers      um2
   SRAM write data                   416     416    42.46
   input alloc_*                     650     650    66.34
   input fill_in_*                   597     597    60.93
   input reg_*, reg_clk                6       6     0.61
   input resolve_*                    98      98    10.00
   input scan_en*                      1       1     0.10
   input scan_in*                      8       8     0.82
   input scan_in*, reg_clk             1       1     0.10
   internal u_entry_table             44      44     4.40
   shift                             246     250    25.52
   total                            2067    2071   211.28

These are all ``HB4xp67`` (and 3 ``BUFx2``) before any sizing, and their area is already below the 212 um2 target.
That session's worst hold slack at FF, -25.9 ps at ``u_intake/port_block[11]``, is lower than the flow's +8.5 ps because a fresh session estimates the clock's wires with the platform's 51 ohm/um and not on M5; global routing replaces both estimates.

Run 6: global routing
---------------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1137861 um
   Took 1078 seconds: global_route ... -congestion_iterations 30
   [INFO RSZ-0034] Found 590 slew violations.
   [INFO RSZ-0038] Inserted 1049 buffers in 537 nets.
   [INFO RSZ-0094] Found 933 endpoints with setup violations.
       final |      46 |    1614 |       42 |      1 |    67 |    +0.0% |  -97.957 |   -48818.2 |    -1580.7 |     30 | u_entry_table/select_hash\[5\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 384 endpoints with hold violations.
   Hold cells: 2125 of 2382 HB4xp67 sized down, their area from 243.11 to 168.08 um2
   worst slack min -139.23
   worst slack max -101.28

Global routing ended without overflow, with 8.8% more wire than A0 (1,137,861 um against 1,045,607 um).
The setup repair on the global routes began, as in run 5, with 933 failing endpoints at about -250 ps on the select loop, and brought them to 30 endpoints at -98 ps (run 5 stalled at -214 ps).
The hold repair that followed in the same call then began at -441 ps, at the scan input of ``u_age_matrix/row[54].column[87].older``, a flop of the same tile clock as the one that feeds it.
A fresh session on the stage's database, its guides read back (``read_guides``), shows what happened:

.. code-block:: text

   worst slack max -136.76
   worst slack min -53.63
   u_age_matrix/row[54].column[87].older$_SDFFE_PP1P_/D (SDFHx4_ASAP7_75t_SL) 1366.10 1502.86 -136.76 (VIOLATED)
   u_regs/squash_sum[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1398.41 1412.48  -14.07 (VIOLATED)

The setup repair had sized that flop up from ``SDFHx1`` to ``SDFHx4``, and from then on the stage's estimate put its clock about 440 ps late.
Within the same call, the hold repair put seven hold cells on its scan input and five on the paths into its data input, one of them on a net that fans out across the age matrix.
On the guides read back, the scan input holds by +310 ps and the data input fails setup by 137 ps; the other endpoints were within 14 ps of met.
A second scratch session routed the same database globally from scratch, without the stage's pin access step, and found that flop's clock within 22 ps of its leaf buffer at FF.
Neither scratch session is the block, though: the routed run 6 below shows the late clock at the sign-off too, so it is not an artefact of the stage's estimate alone.

Run 6: detailed routing, as a measurement
-----------------------------------------

Run 6 was routed as it stood (eight threads, alone but for global routing trials of six), to measure the routed power, hold cells and area, though its setup was known to fail at that flop.
The sign-off's power and slack checks ran on it (``signoff run signoff/hru_c0.toml -D variant=base --only power,slack``, on a folder that names the routed database as the final one), and ``scripts/hold_classes.tcl`` read the sign-off's SS and FF extraction.
It is no sign-off: the routed database is before fill and ECO.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49948.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 980119 um.
   Total number of vias = 1003909.
   Elapsed time: 2:23:32[h:]min:sec. CPU time: user 62927.53 sys 924.38 (741%). Peak memory: 30793952KB.
   FAIL  slack        32 of 42 items passed, 344 s
           fail setup/func/SS: -0.035876 ns (at least 0), u_alloc/pending_id[1]$_DFF_P_/QN to u_age_matrix/row[54].column[87].older$_SDFFE_PP1P_/D; 27 of 21974 endpoints miss, by 0.3365 ns in all
           fail hold/func/SS: -0.003088 ns (at least 0), scan_in[10] to u_age_matrix/row[13].column[50].older$_SDFFE_PP1P_/SI; 1 of 21971 endpoints miss, by 0.003088 ns in all
           fail pulse_width/func/SS: -0.52327 ns (at least 0), u_age_matrix/row[54].column[87].older$_SDFFE_PP1P_/CLK; 1 of 10568 endpoints miss, by 0.5233 ns in all
           fail hold/func/FF: -0.011227 ns (at least 0), scan_in[0] to fill_south_data[13]$_DFF_P_/SI; 333 of 21971 endpoints miss, by 1.124 ns in all
   PASS  power        4 of 4 items passed, 436 s
   figures: power_mw=80.069 period_ns=1.111 setup_slack_ns=-0.035876 hold_slack_ns=-0.011227

Setup at TT (+203.5 ps) and FF (+309.3 ps) and mode ``shift`` at every corner pass; TT hold misses at 5 endpoints by up to 2.9 ps.
Beside that flop, the SS setup misses are on the select loop (``u_entry_table/select_taken`` by 31.0 ps, ``select_hash[5]`` by 26.7 ps, ``select_hash[0]`` by 25.6 ps) and at ``u_age_matrix/pending_band[285]`` (21.9 ps): the repair on the global routes left them, since it read the global routes' estimate, and the routed block is before the ECO stage's Vt swaps.
The flop that the repair sized up fails its minimum clock pulse width by 523 ps at SS, and ``scripts/hold_classes.tcl`` finds its clock 302 ps later than the other registers of its class at FF: the late clock is in the routed block, not only in the stage's estimate.

=====================================  ======================  ==========================  ======================
figure                                 A0, release 1.2         C0 target                   C0 run 6, routed
=====================================  ======================  ==========================  ======================
standard-cell power at TT, mW          30.99                   at most 24.8                20.36
clock / sequential / combinational     11.55 / 12.24 / 7.20                                7.62 / 6.74 / 6.00
SRAM group power, mW                   59.71                   not above A0's              59.71
hold-repair cells                      5,818, 424.13 um2       at most 212 um2             2,423, 170.97 um2
standard-cell area, um2                9,260.43                at most A0's                9,038.80
setup at SS                            +3.1 ps                 0 or better                 -35.9 ps (27 endpoints)
hold at SS and FF                      +1.9 ps                 0 or better                 -3.1 ps, -11.2 ps (333)
detailed route wire, um                911,118                                             980,119
=====================================  ======================  ==========================  ======================

The power is the sign-off's (80.07 mW in all, less its SRAM group of 59.71 mW).
The areas leave out fill, decap and tap cells, as A0's 9,260.43 um2 does (both counted on the databases by one short ``odb`` loop in a scratch session).
The hold cells are 1,227 ``HB1xp67``, 581 ``HB2xp67``, 324 ``HB3xp67``, 257 ``HB4xp67`` and 34 ``BUFx2``:

.. code-block:: text

   class                          chains buffers      um2  capture  spread  launch    crpr    hold    path   chain   slack   worst
   SRAM write data                   442     467    39.16    266.8    24.2   238.9     8.9    50.0    59.2    31.7    13.8    -0.7
   input alloc_*                     661     661    41.01    274.5    23.7   255.6     0.0     0.9    18.4    27.8    18.5    -0.5
   input fill_in_*                   597     597    39.15    274.7    35.1   255.6     0.0     2.8    12.5    19.0     1.6    -6.7
   input resolve_*                    98      98     7.13    286.8    15.5   255.6     0.0     1.1    16.2    22.9    -1.2    -6.7
   input scan_in*                      8       8     0.54    290.6    12.5   255.6     0.0     2.6    34.7    19.2     8.2    -9.4
   internal top                       77      77     5.21    325.8    12.1   232.2     8.9    -4.9    98.3    21.7    32.1    19.3
   internal u_entry_table            112     115     7.87    305.7    42.5   246.4     0.0     3.5    69.2    29.3    24.9    11.3
   shift                             336     377    29.06    306.5   371.0   253.6    16.0     7.5    42.0    34.8    24.4    -8.9
   total                            2349    2423   170.97

(five small classes, 27 cells in all, left out of this excerpt.)
The FF hold misses are at the input ports, the chains' scan inputs and the spare flops' chain.
Their cells were sized down on the global routes to the flow's 10 ps margin: one on ``fill_in_data[114]``, sized to ``HB1xp67``, misses by 7.6 ps, because the input port registers' tree arrives at FF 24 ps after the sign-off's port reference register (``u_entry_table/valid[43]``), about 20 ps more than the flow's estimate on the global routes gave.
So ``c0/hold_cells.tcl`` now keeps 15 ps above the flow's margin when it sizes a cell down.

.. image:: images/c0_run6_routed.png
   :width: 100%
   :alt: C0 run 6 after detailed routing, M2 to M4 and the cells

Run 7: repair on fresh routes, no flop sized up
-----------------------------------------------

The C0 stage now skips its own repair (``SKIP_INCREMENTAL_REPAIR = 1``), and ``c0/grt_post.tcl`` repairs slews, then setup, then hold, then setup again, with an incremental route and a fresh estimate after each, before it sizes the hold cells.
A first start of run 7, from run 6's tree at six threads, did only that, and its hold repair still began at -441.32 ps at the same scan input, after the incremental route that followed the setup repair; it was stopped there.
A second start marked every flop and clock gate ``dont_touch`` for the repairs, and its slew repair stopped at once: the resizer may not put a buffer before a dont_touch load pin (``RSZ-3006``).
A third start barred the larger flops (``SDFHx2`` to ``SDFHx4``) from all the stage's repairs instead, so that a flop could change its Vt, which keeps its layout, but not its size (eleven threads).
Its global routing took 1,453 s, its slew repair put 1,191 buffers on 557 nets and resized 205 cells (run 6: 1,049, 537 and 249), and its setup repair then began at -600.6 ps on 1,102 endpoints, against run 6's -250 ps on 933.
Barring flop sizes from the slew repair costs that much, since a flop then cannot drive its long nets itself.
The run was stopped there, at the end of this session's time, so run 7 has no result.

Run 6's repairs had sized 16 flops up to ``SDFHx4`` (52 had that size after the tree, 68 after routing), and only one of them was clocked late, so the size alone is not the cause, and which of the two repairs sized that flop was not read.
``c0/grt_post.tcl`` now bars the larger flops only from the setup and hold repairs, after the slew repair; that is the next start, not yet run.
If the late flop comes from the slew repair, that start will show it again.
