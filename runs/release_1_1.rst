Release 1.1
===========

This is the release run of commit ``5a8cf0e``: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a fresh clone with ``build/`` linked to an empty folder.
It built A0 from the RTL to the GDS and the ECO stage, and then the A0 views, own checks, sign-off and drop check side by side with the whole B0 build, its own checks, sign-off and drop check.
``signoff run --release`` ran on each configuration in the same clone, each with its own ``--out``, as soon as its final GDS was written.

The run began as the clean run of commit ``2aa7ee1`` in runs/b0_fourth.rst, which was stopped at the start of detailed routing.
The build survived the stop; the clone was moved forward to ``5a8cf0e``, which adds records, the README and the ``b0-picture`` target to ``2aa7ee1`` and changes no input of any stage, and the same ``make signoff`` command was started again.
Make took up the flow at detailed routing, since every earlier database was newer than its inputs, and ran the rest to its end.
So the run is one build from a clean checkout, in two invocations of ``make signoff`` with the stop between them before detailed routing: 1 h 51 min up to the stop, and 5 h 15 min after it (29.5 GB at most, in detailed routing).

.. image:: images/release_1_0.png
   :alt: Routed A0 block, M2 to M4

``make final-picture`` on this run's A0 block (after the ECO stage) wrote a picture equal byte for byte to release 1.0's, shown above, and ``make b0-picture`` on its B0 block one equal to runs/images/b0_fourth.png, so neither is committed again.

Run
---

========================  ==========  ==================================================
stage                     minutes     notes
========================  ==========  ==================================================
synthesis, floorplan      7.1         49,639 cells
placement                 54.8        global placement 42.8
clock tree                9.4
global route and repair   39.0
detailed route            176.2       45,340 markers in the first pass, none after the seventh; 29.5 GB
fill, final report, GDS   11.3
ECO stage                 16.3        sign-off extraction, 46 Vt swaps, final stage and GDS
B0 synthesis              6.3
B0 held outputs           10.2        16 spare gates
B0 suppress bit           15.0        14 spare gates
B0 final stage and GDS    11.5
A0 sign-off               about 45    beside the B0 stages
B0 sign-off               about 37    beside the B0 release run
========================  ==========  ==================================================

Up to the clock tree the databases equal those of runs/rebuild_da4deea.rst bit for bit (detailed placement ``5da1daafcf21137b1c48``, clock tree ``af92b684e7b20d0d3f3c``).
The logs of global routing and detailed routing equal that run's but for their run times and memory, marker for marker, with the same 984,131 vias, while their databases differ (global route ``ce5dc7675bb7d98a9998``, detailed route ``2de1e573d66d13118a99``).
The detailed route databases, of equal size, differ in 763 bytes, in runs of small integers that look like lists of object numbers; the global route databases were not compared byte by byte, and neither difference was traced further.
The ECO stage made the same 46 swaps:

.. code-block:: text

   Vt swap by hand: 3 cells
   Vt swap: 46 cells to swap
   eco_apply: 46 cells swapped

The flow's own final report gives 3.64% drop on VDD and 3.71% on VSS, at SS (0.63 V), with its default activity and the flow's own supply sources.
The specification's limit of 3% holds at TT on the workload with the bump model, which is what ``make ir-drop`` computes below; the flow's figure is not judged.

A0
--

``signoff run signoff/hru.toml --record`` gave SIGNOFF OPEN, 26 checks passed, with power and ir open under their ``tool:`` rows; frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
Both stop on the locked ``macro_mw`` of 0 as before:

.. code-block:: text

   OPEN  power  error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   OPEN  ir     error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

==============================  =====================  =====================
figure                          release 1.0            release 1.1
==============================  =====================  =====================
setup at SS, ``func``           +3.1 ps                +3.088 ps
hold at FF                      +1.9 ps                +1.925 ps
setup at SS, ``shift``          not given              +508.9 ps
placed cells                    65,533                 65,533
cell area                       not given              9,260.4 um2
wire length                     911,119 um             911,119 um
SLVT share                      1.3%                   1.3%
own drop check, VDD / VSS       2.37% / 1.69%          2.37% / 1.69%
workload power at TT            90.7 mW                90.7 mW
==============================  =====================  =====================

Every own check passed, each with its bad input failing as it must: floorplan (34 of 34), spares (7 checks, 296 spare flops on ``clk`` tree leaves), utilization (52.3%), Vt mix (1.3% SLVT of 65,533 cells), scan shift (17 chains of 49 to 658 flops, 722 cycles), the four-state reset check (89 samples, no unknown) and the drop check with its self-test.
The clock report gave release 1.0's insertion delays: ``clk`` flops 341.5 ps mean at SS with a spread of 69.5 ps, the SRAMs 327.7 ps and ``reg_clk`` 67.6 ps.
The drop check gave 16.6 mV (2.37%) on VDD at an SRAM of the south row and 11.8 mV (1.69%) on VSS, on 90.7 mW.
The hand-off views were written at all three corners.

The power check had also been run alone, before this run reached its sign-off, on the A0 block of runs/b0_fourth.rst, to try its ``tool:`` row again with signoff 1.6d: it stopped on the same line after 406 s.

B0
--

The B0 side ran the B0 synthesis, both metal-only changes on the A0 block above, the B0 views, its own checks (gate count, reroute probe, layer XOR, spare report, each with its bad input), the B0 sign-off and the drop check, with the B0 scripts of commit ``5a8cf0e``.
Both changes routed as in runs/b0_fourth.rst, pass for pass:

.. code-block:: text

   Rerouting 43 nets: b0_held_next_0 b0_held_next_1 ...
   Holding 66006 nets as fixed shapes
   [INFO DRT-0199]   Number of violations = 350.   (then 15, 5, 0)
   Held nets whose wires changed: 0
   Rerouting 34 nets: b0_control_read b0_core_reset ...
   Holding 66029 nets as fixed shapes
   [INFO DRT-0199]   Number of violations = 239.   (then 46, 4, 1, 1, 0)
   Held nets whose wires changed: 0

==============================  =====================================================
figure                          release 1.1
==============================  =====================================================
spare gates used                16 (held outputs) and 14 (suppress bit)
cells added, removed,           0, 0, 0, 0
resized, moved
nets rerouted                   75, by the frozen check's count
layer XOR through M1            all 19 layers equal
layer XOR above M1              45.767 um2, on M2 to M7 and V1 to V6
free spare cells left           1,154, 1.76% of 65,545 instances
setup at SS / hold at FF        +3.108 ps / +1.925 ps
wire length                     911,813 um
own drop check, VDD / VSS       2.36% / 1.68% (16.6 mV, 11.8 mV)
==============================  =====================================================

The layer XOR's table equals that of runs/b0_fourth.rst line for line.
Every B0 own check passed and failed its bad input as it must: the gate count (a change of 31 gates fails), the layer XOR (a box added on M1 fails; one on M2 passes with 0.026 um2 above M1), the spare report (300 spares taken leave 1.28% and fail), and the reroute probe on the flow's gcd block (6 markers, none between a rerouted and a held net, 1 on rerouted nets alone; held copies with extended ends give 10 between them and fail).
The own drop check gave 16.6 mV on VDD and 11.8 mV on VSS on 90.65 mW.

``signoff run signoff/hru_b0.toml --record`` gave SIGNOFF OPEN, 26 checks passed, with equivalence open under its pending row and power and ir under their ``tool:`` rows; antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   error registers: 7 of 10433 registers' next states are undecided: u_regs.squash_sum[0], u_regs.squash_sum[1], ...
   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Frozen, goals, routing (no open, short or rule marker), drc, lvs, exceptions (16, each matching a path), crossings, slack, electrical, clocks, bench, gatesim, coverage and mutants passed.
The two ``--record`` runs rewrote runs/signoff.csv with the values that it already held, so the file is unchanged by this run.

Release bars
------------

.. code-block:: text

   SIGNOFF FAIL hru (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hru_b0 (not signed off): 27 passed; failed: equiv, power, ir; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open items fail, and nothing else does: A0 on the two checks that stop on the locked limits, B0 on those two and on the seven undecided bits of its equivalence (``7 of 10433 registers' next states are undecided: u_regs.squash_sum[0], ...``).
Each gave the same slack as its ``--record`` run: A0 +3.088 ps at SS and +1.925 ps at FF, B0 +3.108 ps and +1.925 ps.
The A0 release run went beside the B0 stages and the A0 sign-off, and the B0 release run beside the B0 sign-off, at four threads each.
