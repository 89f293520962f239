Second clean run, cut off
=========================

This run was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``da4deea``, with ``build/`` linked to an empty folder, on the machine that now holds the project.
It was meant to give a clean run of the B0 fixes that came after release 1.0.
Before its B0 stage began, the clone was moved forward to commit ``8bcc1c9``, which changes the B0 reroute and the B0 checks and no input of the A0 flow.
The session ended before either sign-off had run, so this record gives only the A0 flow.

Run
---

Every A0 stage gave the figures of the release run: 45,340 router markers in the first pass of detailed routing and none after the seventh, the same final report before the ECO stage, and the same 46 Vt swaps in it.

.. code-block:: text

   Before the repair
   tns max -186.38
   wns max -29.05
   Vt swap by hand: 3 cells
   Vt swap: 46 cells to swap
   eco_apply: 46 cells swapped

This machine is slower than the one of the release run, mostly in global placement, global routing and detailed routing.

========================  =================  ===========================================
stage                     minutes            notes
========================  =================  ===========================================
synthesis, floorplan      7.0 (5.3)
placement                 52.1 (31.2)        global placement 40.8 (24.2), at 150% CPU
clock tree                9.2 (6.1)
global route and repair   42.1 (28.6)
detailed route            190.0 (99.7)       peak memory 29.2 GB
fill, final report        10.7 (8.0)
ECO stage                 about 20 (15.0)
========================  =================  ===========================================

The figures in brackets are those of the release run.
The stage logs give these checksums (the first 20 digits of each database's SHA-1), for comparison with later runs: detailed placement ``5da1daafcf21137b1c48``, global route ``4833a5e6f90b529efa55``, detailed route ``2d1d80c6af1a5af1c0e9``.

Power check
-----------

The sign-off's power check was run alone on this run's final A0 block (``signoff run signoff/hru.toml --only power``), to try its ``tool:`` row again, and it stopped on the locked limits as before:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 426 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

B0, first change
----------------

The B0 side had started when the session ended.
The held-output change, with the exact held copies of runs/b0_held_copies.rst, ran on the real block without error: it copied 66,006 held nets with their patches, rerouted 43 nets in about 10 minutes, and its router reported no marker, as the router did before the fix too.

.. code-block:: text

   Holding 66006 nets as fixed shapes
   Old pads drawn back on M1: 91
   Held nets whose wires changed: 0
   Detailed routing: 0 markers

The rerouted nets span most of the block's middle, from (6.8, 48.3) to (167.8, 107.2) um, and no check of their markers against held nets ran on it before the session ended.

Not run
-------

The A0 views, own checks, sign-off and drop check, and the B0 side after its first change, had not run when the session ended, and the run stopped with it.
By these stage times, a whole ``make signoff`` would take about 7 hours on this machine, where the release run took 4.5.

Resumed
-------

The build survived the stop, and the next session ran the rest of ``make signoff`` on it, both sign-offs included: runs/b0_fourth.rst.
