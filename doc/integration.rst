Integrating Melaleuca-HRU
=========================

``hru`` is delivered as a hard block with one instance per core, in two revisions.
A0 is the block of the first stepping, and B0 is a metal-only respin of it for the next one.
Both have the same outline, pins, supply straps, clock tree and scan chains, so either one drops into the same place in the core.
They differ only in the behaviour that Revision B0 below describes.
The block has one supply pair, ``VDD`` and ``VSS``, on a mesh of M8 and M9, and its signals use M2 to M7 only.
The port behaviour is given in the interface specification (Melaleuca-HRU interface), and the structure in the implementation plan.

========  =================================================  ==================  ==================
revision  built by                                           views               written by
========  =================================================  ==================  ==================
A0        ``make eco-timing``                                ``build/views``     ``make views``
B0        ``make b0``, on the routed A0 block                ``build/views_b0``  ``make views-b0``
========  =================================================  ==================  ==================

Clocks and resets
-----------------

=============  ===========  ======================================================================
port           period       notes
=============  ===========  ======================================================================
``clk``        1.111 ns     core clock; every port but the register port is timed to it
``reg_clk``    4.0 ns       register port clock; asynchronous to ``clk``, crossed inside the block
``rst_n``      async        resets the ``clk`` domain; hold low for at least four ``clk`` cycles
``reg_rst_n``  async        resets the ``reg_clk`` domain; hold low for at least four ``reg_clk`` cycles
=============  ===========  ======================================================================

Both resets may be asserted and released at any time, in any order.
The fill bus is not reset and passes data while either reset is asserted.
B0 uses the same clocks and resets.
A reset of the ``clk`` domain also ends a held restore cycle, from the first rising edge of ``clk`` at which ``rst_n`` is low.

Port timing
-----------

Each budget is the part of the clock period that the block leaves outside it, counted from the mean clock arrival at the block's registers.
Inputs are assumed to be driven by a BUFx4_ASAP7_75t_R and outputs to drive 5 fF.

==========================================  ======  ===================
ports                                       edge    budget outside
==========================================  ======  ===================
``resolve_*``                               west    560 ps in and out
``squash_*``                                west    560 ps out
``reg_*``                                   west    1.6 ns in and out, on ``reg_clk``
``scan_in*``, ``scan_out*``                 west    560 ps
``alloc_*``                                 east    420 ps in and out
``restore_*``, ``repair_*``                 east    450 ps out
``fill_in_*``                               south   500 ps in
``fill_out_*``                              north   500 ps out
==========================================  ======  ===================

In mode ``shift`` both clocks run at 100 MHz and every port has 4 ns outside the block.
``scan_en`` is held at 0 in mode ``func`` and timed in mode ``shift`` only, with that 4 ns budget.
The budgets are the same in B0.
B0 also reads ``reg_wdata[2]`` in the ``clk`` domain during a write of ``CONTROL``, so you must keep ``reg_wdata`` stable until ``reg_ack`` rises, as the handshake already requires.

Supply
------

``VDD`` and ``VSS`` leave the block as pins on its M9 straps, which run north to south over the whole core, from y = 2.151 um to 144.729 um.
Each rail has a strap 1.6 um wide every 5.4 um, and a ``VDD`` strap lies 2.6 um east of each ``VSS`` strap.

====  ======================================================  =======
rail  strap centres, x (um)                                    straps
====  ======================================================  =======
VSS   7.56 + 5.4 k, for k = 0 to 30 (7.56 to 169.56)           31
VDD   10.16 + 5.4 k, for k = 0 to 29 (10.16 to 166.76)         30
====  ======================================================  =======

The block is signed off with the supply fed at a model of the chip's flip-chip bumps, not over every strap.
Each rail has a column of bumps every 43.2 um, on every eighth of its straps, and the bump rows of one rail lie halfway between those of the other, so that neighbouring bumps alternate between ``VDD`` and ``VSS``.
A bump's 16 um pad spans three straps of its rail, but it is taken to feed only the strap under its centre, at the pad's centre and 7.2 um either side of it, which is the pessimistic case.
The drop figures hold only if the level above feeds these straps at these points, or at more of them.

====  ============================  ========================  =====
rail  straps fed, centre x (um)     pad centres, y (um)       bumps
====  ============================  ========================  =====
VDD   37.16, 80.36, 123.56, 166.76  44.64, 102.24             8
VSS   12.96, 56.16, 99.36, 142.56   15.84, 73.44, 131.04      12
====  ============================  ========================  =====

The block's own static drop is limited to 3% of the 0.7 V supply on each rail, with this bump model, on the power of the workload run at the typical corner and 1.111 ns.
It is judged by the sign-off's drop check (``ir``), which takes each SRAM at its own Liberty power on that workload, about 5 mW each and 59.7 mW for the twelve, and adds nothing to it.
The specification counts 1.5 mW for each SRAM, so a drop within 3% at the Liberty power is within it at 1.5 mW too.
The grid was sized for this limit from a drop budget in the implementation plan (Power grid).
On the release 1.3 blocks the check gave the following (runs/release_1_3.rst):

========  ==============  ================  ================
revision  workload power  ``VDD``           ``VSS``
========  ==============  ================  ================
A0        91.33 mW        2.38% (16.7 mV)   1.76% (12.3 mV)
B0        91.29 mW        2.38% (16.7 mV)   1.76% (12.3 mV)
========  ==============  ================  ================

In both revisions the worst ``VDD`` point is an SRAM of the south row, and the worst ``VSS`` point lies at the north edge, at the clock buffer of an SRAM of the north row or a hold buffer beside it.
The drop in the grid above the block adds to the block's own drop and must be budgeted by the level above.

Test
----

``scan_en`` high selects the scan input of every flop and enables every clock gate.
Change it no later than 4 ns after a rising edge of ``clk``, as the shift constraints time it, and it reaches every scan flop and clock gate before the next edge at 10 ns.
Chains 0 to 15 shift on ``clk`` and chain 16 on ``reg_clk``, each from ``scan_in[c]`` to ``scan_out[c]``.
ASAP7 scan flops have only an inverted output, so the data inverts at every stage of a chain.
The reset synchronisers are not on any chain, so hold ``rst_n`` and ``reg_rst_n`` high while you shift.

B0 adds and removes no cell, so its chains have the same flops in the same order as A0.
The spare flops that B0 puts to use were on their chains in A0 and stay there, and they now also capture functional data.
Patterns written for A0 must therefore be regenerated for B0.

Revision B0
-----------

The B0 changes are specified in the interface specification (Melaleuca-HRU interface, Revision B0).
The ones that the level above sees are these:

========================================  ===================================================================================================
item                                      B0
========================================  ===================================================================================================
``restore_valid``, ``repair_valid``       high for two cycles with the same data (cycles 5 and 6), unless a new restore replaces the held one
restore latency                           5 cycles, as in A0
``alloc_ready``                           low from cycle 2 to cycle 7 of each selected mispredict, one cycle longer than in A0
``RESTORE_COUNT``                         counts restores, not the cycles with ``restore_valid`` high
``CONTROL`` bit 2, ``loop_suppress``      new and reset to 0, and while it is 1 every restore shows ``repair_loop_valid`` as zero
``reg_wdata[2]``                          read in the ``clk`` cycle of a ``CONTROL`` write, not sampled with the rest of the access
========================================  ===================================================================================================

Pair each revision with the front end of its own stepping, because an A0 front end would take the held cycle of a B0 restore as a second restore.

In the B0 timing models ``reg_wdata[2]`` has setup and hold arcs to ``clk`` rather than to ``reg_clk``, because a ``clk`` register reads it directly.
The handshake keeps it stable around those edges, so time it at the top as the crossing that it is and not as a ``clk`` input.
The B0 ``hru.sdc`` bounds it to 2,711 ps from ``reg_clk``, the port's 1,600 ps budget and one ``clk`` period, because the bit is loaded only after ``reg_req`` has passed the two-flop request synchroniser.

Views
-----

``make views`` writes the A0 views from the A0 database, and ``make views-b0`` writes the same set from the B0 database with the same recipes.

==========================================================  ===================================================================================
file                                                        contents
==========================================================  ===================================================================================
``hru.gds``                                                 the layout, with filler cells
``hru.lef``                                                 the abstract: outline, signal pins, and ``VDD`` and ``VSS`` pins on the M9 straps
``hru_slow.lib``, ``hru_typical.lib``, ``hru_fast.lib``     timing models at SS, TT and FF, each written in a session of its own
``hru_slow.spef``, ``hru_typical.spef``, ``hru_fast.spef``  parasitics for each corner
``hru.v``                                                   the netlist, without filler, tap and decap cells
``hru.sdc``                                                 the functional constraints, with the port budgets resolved to the block's registers
==========================================================  ===================================================================================

The views leave out the following, which you must supply or allow for at the level above:

- Input drivers. The timing models are written without the constraints' driving cells, because ``write_timing_model`` would count an input's driver into every arc. Add your own drivers at the top.
- Derates. The models carry none, so apply your own on-chip variation.
- SRAM timing at SS and FF. The SRAM arcs inside every model rest on a typical-only view, so figures taken from them are estimates.
- Corner parasitics. The ASAP7 platform has one set of extraction rules, so the three SPEF files come from the same extraction.
- Power. The models have no supply pins and no power data.
- Scan mode. The models and ``hru.sdc`` come from mode ``func`` with ``scan_en`` held at 0, and no view covers mode ``shift``.
- Routing over the block. The abstract blocks every layer from M1 to M9 over the whole block, so no wire of the level above can cross it. It still gives the supply pins on M9, where the grid above lands.
- Fill and SRAM layout. The GDS has no metal fill, because the platform has no fill rules, and the register-file SRAMs are empty cells in it.
