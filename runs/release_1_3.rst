Release 1.3
===========

Release 1.3 rebuilds A0 and B0 from an RTL change and a change to the shift constraints.
The register access now stops at the first ``clk`` edge of a ``clk`` reset, so that a read can no longer be performed on the second edge, on counters that the first edge has cleared.
The shift SDC no longer holds ``scan_en`` at 1, so the ``scan_en`` tree is timed in mode ``shift`` with the 4 ns budget of that mode.

The release is commit ``fededd6``, the last commit that changes an input of the build, and these records land after it.
The build ran from a fresh checkout with ``build/`` linked to an empty folder, at eight threads, in stages: ``make eco-timing``, then the A0 views, own checks and ``signoff run --record``, then ``make signoff-b0 SIGNOFF_ARGS=--record``.
Each configuration then had a ``signoff run --release`` with its own ``--out``: A0's beside the B0 record run, and B0's alone after it.
The stages up to the first ECO stage ran at commit ``9f88844``, whose inputs to them equal ``fededd6``'s, and the later stages ran on the files that ``fededd6`` holds.
Three starts failed (the first A0 sign-off, a sign-off that asked for the record and the release bars at once, and the first B0 build), and the fixes that followed are in the sections below.

Synthesis
---------

The same flow on the release 1.2 RTL gives release 1.2's netlist on this machine (sha1 ``96074e1a``, with the copy's source paths taken out of its attributes), so every difference below comes from the two AND terms of the RTL change.
The new netlist has 49,554 cells (release 1.2: 49,639) and 10,264 flops (10,260).
Its smaller area gives a core of 169.344 x 142.56 um and a die of 173.664 x 146.88 um (25,508 um2), two placement sites narrower than release 1.2's, and the supply straps of the abstract are where the integration notes give them.

A0
--

==========================  ==========  ==================================================
stage                       minutes     notes
==========================  ==========  ==================================================
synthesis, floorplan        3.2         49,554 cells
placement                   19.6        global placement 15.5
clock tree                  3.5         flow's worst setup -0.08 ps
global route and repair     19.5        no overflow, 1,143,255 um; -13.9 ps on the guides
detailed route              63.9        46,044 markers in the first pass, none after the last; 1,026,844 vias
fill, final report, GDS     4.9
ECO stage                   8.9         19 Vt swaps, on the second start
==========================  ==========  ==================================================

The router reported 46,044, 13,470, 11,647, 551, 36, 10, 8, 7, 7 and 0 markers, with 1,002,899 um of wire, in 30.6 GB at most.

The first sign-off of the block failed two checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 176 s
           fail slew/func/SS: 1 pins over; worst u_age_matrix/_24553_/A2 0.3253 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed, 177 s
           fail setup/shift/SS: -3.8954 ns (at least 0), scan_en to u_regs/reg_rdata[22]$_SDFFE_PN0P_/SE; 49 of 32372 endpoints miss, by 181.1 ns in all

The shift miss is chain 16.
Its 49 flops shift on ``reg_clk``, and ``scan_en``, whose budget counts from ``clk``, met them through the crossing bound from ``clk`` to ``reg_clk``, one functional period of 1,111 ps.
The shift SDC now bounds ``scan_en`` to the ``reg_clk`` flops from the pin, to the 10 ns shift period, so that its 4 ns outside the block and its tree fit one test cycle.
``report_checks`` on the sign-off's SS extraction then gives 4,917.6 ps from the clock edge to the last of those SE pins, 918 ps of it inside the block, and 4,993.6 ps of slack.

The slew miss is the far end of a 35 um branch of ``u_age_matrix/net19056``, an 18-load net of the select loop whose ``BUFx10`` driver switches in 41 ps.
The base block already read 324.2 ps there, and the ECO stage's swap of the load to SLVT, with its larger input, gave 325.3 ps.
The ECO stage now undoes any swap that takes one of its cell's inputs over 315 ps, keeps no swap by hand that does, and stops if the swaps add a slew violation anywhere.
On the second start it undid the swap of ``_24553_``, and the swaps by hand then took the net's driver and the buffer ahead of it to SLVT, which leaves no slew violation:

.. code-block:: text

   Slew violations: 1
   Vt swap: u_age_matrix/_24553_ back to OAI22x1_ASAP7_75t_R for its input slew
   Vt swap by hand: u_age_matrix/place19062 to BUFx6f_ASAP7_75t_SL, u_entry_table/select_taken$_SDFF_PN0_/D from -6.334488 to 1.352030 ps
   Vt swap by hand: u_age_matrix/place19060 to BUFx10_ASAP7_75t_SL, u_entry_table/select_taken$_SDFF_PN0_/D from 1.352030 to 4.906742 ps
   Slew violations: 1 before the swaps, 0 after

``signoff run signoff/hru.toml --record`` on the second ECO stage gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 179 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 164 s
   SIGNOFF PASS hru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ======================  =======================
figure                          release 1.2             release 1.3
==============================  ======================  =======================
setup at SS, ``func``           +3.088 ps               +3.844 ps
hold at FF                      +1.925 ps               +1.757 ps
cells placed                    65,533                  66,857
cell area                       9,260.4 um2             9,431.2 um2
wire length                     911,119 um              1,002,899 um
SLVT share                      1.3%                    2.1%
workload power at TT            90.70 mW                91.33 mW
drop, VDD / VSS                 2.370% / 1.689%         2.381% / 1.761%
==============================  ======================  =======================

The sign-off times 56,932 endpoints where release 1.2's timed 46,360, because mode ``shift`` now times the functional inputs of the scan flops too.
Power by group: clock 11.83 mW, SRAM 59.71, sequential 12.26, combinational 7.53, with 1.61 mW of leakage among them.
The worst setup path at SS runs from ``u_age_matrix/pending_band[294]`` to ``u_entry_table/select_hash[2]``.
The worst drop lies at the SRAM ``gen_snapshot[5]`` of the south row on ``VDD`` (16.7 mV) and at the hold buffer ``hold22071`` at the north edge, (156.7, 143.1) um, on ``VSS`` (12.3 mV).
Every own check passed, and each failed its bad input as it must: floorplan, spares (7 checks), utilization (53.0%), Vt mix (2.1% SLVT of 66,857 cells), scan shift (17 chains of 49 to 658 flops, 722 cycles) and the four-state reset check.
The clock report gives ``clk`` flops at 340.8 ps mean at SS with a spread of 56.2 ps, SRAM pins at 324.4 ps and ``reg_clk`` flops at 72.3 ps, and each clock gate 0.6 to 17.9 um from its registers' centre.
The mutants check caught 29 of 30 and 20 of 20 control mutants, with the same front-end survivor as before, and the bench reads 1000, 4000 and 1000 a kilocycle with a restore latency of 5 cycles.

B0
--

The first start of the B0 build stopped in the suppress-bit change:

.. code-block:: text

   [ERROR FLW-0945] u_regs/access drives no inverter

The change builds on the ``CONTROL`` write of the A0 netlist, which release 1.2's synthesis made as an OR of the complements of ``access``, ``hold_write`` and two address terms.
The new synthesis makes it as an AND of ``access`` and the address terms of bits 0 and 2 to 5, whose complement an OR3 joins with ``hold_write``'s complement and address bit 1.
The change now finds the write in either shape, and in the new one it decodes the address for the read-back with two spare NAND2 and a NOR2, where it used one NOR2.
It takes 17 spare gates (release 1.2: 14), and the held-output change takes 16 as before.

``make signoff-b0 SIGNOFF_ARGS=--record`` then ran to its end in 47 minutes, beside the end of the A0 sign-off:

================================  ==================================================
stage                             notes
================================  ==================================================
B0 synthesis                      incremental netlist: 25,665 points kept, 56 fresh, 0 refused
B0 held outputs                   16 spare cells, 43 nets rerouted, 340, 14, 1 and 0 markers, no held net changed
B0 suppress bit                   17 spare cells, 40 nets rerouted, 278, 32, 16, 2, 2 and 0 markers, no held net changed
own checks                        gate count, reroute probe, layer XOR, spare report, each with its bad input
================================  ==================================================

.. code-block:: text

   PASS layer_xor: 19 layers through M1 equal; 12 layers differ above M1, 49.663 um2 in all; 52 s
   PASS spare share left: 1151 free spare cells, 1.72% of 66869 instances (at least 1.5%)
   registers pass 10431 of 10431 registers' next states proved equal to the synthesised netlist
   outputs pass 1357 of 1357 outputs proved equal to the synthesised netlist
   drop/VDD pass 2.3803 % (at most 3), 16.7 mV at u_snapshot_store/gen_snapshot[5].u_sram/u_macro (150.864, 19.104)
   drop/VSS pass 1.7557 % (at most 3), 12.3 mV at sram_clkbuf_5 (156.708, 143.1)
   SIGNOFF PASS hru_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to ports, tree, placement, base layers, pins or outline, 81 nets rerouted, and no cell added, removed, resized or moved.
Setup is +3.842 ps at SS and hold +1.724 ps at FF, and the block draws 91.29 mW.

.. image:: images/release_1_3_b0_changes.png

Release bars
------------

.. code-block:: text

   SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hru_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first A0 run was started with ``--record --release`` together, which the command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so each configuration had a record run and then a release run.
The A0 release run shared the machine with the B0 record run for about 20 minutes, at eight threads each, in 45 GB, and both ended with status 0.

After the release
-----------------

A CI run of commit ``9b0d3b7`` in a fresh clone with an empty HOME passed 15 of its 16 steps and failed the early sign-off of the C0 synthesis:

.. code-block:: text

   fail paths: 1 of 16 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:59

The synthesised netlist has no scan flop yet, so ``scan_en`` reaches no register there.
The shift SDC now sets the chain-16 bound only where scan flops exist.
On the placed A0 block the early sign-off then counts 14 exceptions over 1,211 endpoints with a longest bound of 11.111 ns, as the release's record run did, and the early sign-off of the C0 synthesis passes.

Not run
-------

The C0 revision was not built in this release.
``make signoff`` was not run as one command; its three parts ran one after the other in the same clone, as listed above, so the A0 record run and the B0 build overlapped by a few minutes.
