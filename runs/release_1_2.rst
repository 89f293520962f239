Release 1.2
===========

This is the release run of commit ``8cfe557``: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a fresh clone with ``build/`` linked to an empty folder.
It built A0 from the RTL to the GDS and the ECO stage, and then the A0 views, own checks and sign-off side by side with the whole B0 build, its own checks and sign-off.
``signoff run --release`` ran on each configuration in the same clone, each with its own ``--out``.

An earlier start of the same run, from commit ``d8bc61f`` (which differs from ``8cfe557`` only in records and the README), reached detailed routing and was lost with its machine, build folder included.
Up to global routing its databases equalled release 1.1's where they were compared (synthesis netlist, detailed placement, clock tree).
The run below was started again from nothing on a new machine of the same kind, and ran in one piece: 2 h 51 min of wall time, 29.8 GB at most, in detailed routing.
The machine is faster than the one of release 1.1, where the same run took 7 h 06 min.

Run
---

==========================  ==========  ==================================================
stage                       minutes     notes
==========================  ==========  ==================================================
synthesis, floorplan        3.1         49,639 cells, netlist sha1 ``96074e1a``, as release 1.1
placement                   19.8        global placement 15.5
clock tree                  3.5
global route and repair     15.7
detailed route              68.1        45,340 markers in the first pass, none left after the eighth pass; 984,131 vias
fill, final report, GDS     4.9
ECO stage                   8.5         46 Vt swaps, as release 1.1
B0 synthesis                4.0         incremental netlist: 25,665 points kept, 56 fresh, 0 refused
B0 held outputs             4.5         16 spare cells, 43 nets rerouted, no held net changed
B0 suppress bit             5.2         14 spare cells, 34 nets rerouted, no held net changed
B0 final stage and GDS      4.8
A0 sign-off                 15.8        beside the B0 stages, after the A0 views and own checks
B0 views, checks, sign-off  29.3        to the end of the run; the sign-off's last check at 1,080 s
==========================  ==========  ==================================================

In this run the databases equal release 1.1's bit for bit at detailed placement (``5da1daafcf21137b1c48``), the clock tree (``af92b684e7b20d0d3f3c``) and detailed routing (``2de1e573d66d13118a99``).
The global route database differs again in its bytes (``19ca9960189928db0383``), as between the earlier runs.
The detailed route database can differ in its bytes too.
A later ``make signoff`` of ``e6740a0`` from a clean clone on another machine of this kind, at eight threads, gave ``f82a7362`` for it, with a router log equal pass for pass and the same sign-off figures.
So the equal detailed route of this run is not a property of the flow, and the routed database, like the global route's, is compared by its router log and sign-off figures rather than by its bytes.
The routed picture and the select-path picture from ``make pictures`` (with the path picture's report moved after its points are read, since ``report_checks`` freed the path and the picture crashed with a segmentation fault) equal release 1.1's in every pixel (``magick compare -metric AE`` gives 0), and so do the A0 drop maps byte for byte, so none is committed again.

A0
--

``signoff run signoff/hru.toml --record`` gave SIGNOFF PASS:

.. code-block:: text

   PASS  power        4 of 4 items passed, 435 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  equiv        6 of 6 items passed, 95 s
   SIGNOFF PASS hru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  =====================  =====================
figure                          release 1.1            release 1.2
==============================  =====================  =====================
setup at SS, ``func``           +3.088 ps              +3.088 ps
hold at FF                      +1.925 ps              +1.925 ps
cell area                       9,260.4 um2            9,260.4 um2
wire length                     911,119 um             911,119 um
SLVT share                      1.3%                   1.3%
workload power at TT            90.7 mW (own check)    90.70 mW (sign-off)
drop, VDD / VSS                 2.37% / 1.69% (own)    2.370% / 1.689% (sign-off)
verdict                         SIGNOFF OPEN           SIGNOFF PASS
==============================  =====================  =====================

Power by group is that of runs/power_ir_1_1.rst: clock 11.55 mW, SRAM 59.71, sequential 12.24, combinational 7.20, with 1.60 mW of leakage among them.
The worst drop lies at the SRAM ``gen_snapshot[5]`` of the south row on ``VDD`` (16.6 mV) and at ``sram_clkbuf_5`` on ``VSS`` (11.8 mV).
Every own check passed, and each failed its bad input as it must: floorplan (34 of 34), spares (7 checks), utilization (52.3%), Vt mix (1.3% SLVT of 65,533 cells), scan shift (17 chains of 49 to 658 flops, 722 cycles) and the four-state reset check (89 samples, no unknown).
The clock report gave release 1.1's insertion delays (``clk`` flops 341.5 ps mean at SS with a spread of 69.5 ps).

B0
--

``signoff run signoff/hru_b0.toml --record`` gave SIGNOFF PASS.
Equivalence now compares the layout with the incremental netlist (runs/b0_incremental.rst) and proves every point, and the rtl check compares the same layout with the B0 RTL:

.. code-block:: text

   registers pass 10433 of 10433 registers' next states proved equal to the synthesised netlist
   outputs pass 1357 of 1357 outputs proved equal to the synthesised netlist
   drop/VDD pass 2.3686 % (at most 3), 16.6 mV at u_snapshot_store/gen_snapshot[5].u_sram/u_macro (150.972, 19.104)
   drop/VSS pass 1.6843 % (at most 3), 11.8 mV at sram_clkbuf_5 (156.816, 143.1)
   SIGNOFF PASS hru_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both metal-only changes routed pass for pass as in release 1.1 (350, 15, 5, 0 and 239, 46, 4, 1, 1, 0 markers), frozen found no change to ports, tree, placement, base layers, pins or outline, and the goals of 0 cells added, removed, resized or moved held.
Setup is +3.108 ps at SS and hold +1.925 ps at FF, and the block draws 90.65 mW.
The B0 own checks (gate count, reroute probe, layer XOR, spare report, each with its bad input) ran inside ``make signoff`` before the B0 sign-off, which ``make`` reached with status 0.

The ``--record`` runs added ``power_mw`` for both configurations to runs/signoff.csv and changed B0's ``synth_cells`` from 49,363 (the fresh synthesis) to 49,715 (the incremental netlist).

Release bars
------------

.. code-block:: text

   SIGNOFF PASS hru_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hru (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The first A0 release run failed its routing check because the machine ran out of memory: it went at four threads beside the B0 sign-off at eight and the B0 release run at three, and the kernel killed one router tile (``openroad exited with -9``, and ``Out of memory: Killed process ... (openroad.bin)`` in the kernel log).
No routing item judged the block there.
The A0 release run was started again alone, at eight threads, with its own ``--out``, and passed:

.. code-block:: text

   SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So both configurations pass their release bars, with the slack of their ``--record`` runs.

Abstract and supply
-------------------

The M9 pins of the abstract from ``make views`` (``build/views/hru.lef``) were read with a short Python reading of their ``RECT`` lines, not committed.
``VDD`` has 30 straps with centres from 10.16 to 166.76 um and ``VSS`` 31 from 7.56 to 169.56 um, each 1.6 um wide at a pitch of 5.4 um, running from y = 2.151 to 144.729 um, and M9 is their only layer.
That is the Supply section of the integration notes, strap for strap.

DRC classes of the grid
-----------------------

The sign-off's DRC deck on the A0 block (54 of the die's 270 windows) lists 73,533 markers in the 17 classes that stock blocks break too.
The three cut classes that the denser grid multiplies count 13,057 ``V4.M5.AUX.2``, 1,158 ``V6.M7.AUX.2`` and 29,318 ``V7.M8.AUX.2``.
These are counts over the sampled windows, while the first clean run's counts (4,037, 210 and 2,400) were not recorded with their window count, so the growth is not given as a ratio.
