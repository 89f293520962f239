Fourth B0 trial: exact held copies on the rebuilt A0 block
==========================================================

This run finished the clean ``make signoff`` of runs/rebuild_da4deea.rst.
That run began in a fresh clone of commit ``da4deea`` with an empty ``build/``, moved to commit ``8bcc1c9`` before its B0 stages, and was stopped with the machine after the A0 ECO stage, in the second B0 change and in the A0 sign-off.
From ``da4deea`` to ``8bcc1c9`` only the B0 scripts, the reroute probe, the ``signoff-b0`` recipe, documents and the pending list changed, so its A0 block is the block of those commits.
The same build was resumed at commit ``02dfb1e``, which differs from ``8bcc1c9`` in documents alone, with the second half of ``make signoff``:

.. code-block:: text

   make -k -j2 -Orecurse signoff-a0 signoff-b0 NUM_CORES=8 SIGNOFF_ARGS=--record

That made the B0 synthesis and both B0 changes again from the final A0 block, then the views, the own checks and the whole sign-off of each revision, side by side.
It ran from 17:37 to 19:19, at eight threads for each half.

The B0 changes
--------------

Both changes ran with the held nets copied as stripes with the wires' patches (runs/b0_held_copies.rst), the first time on the B0 block to its end.

====================  =====  ==============  ==========  ===============================  ==============  =====================
change                gates  nets rerouted   nets held   router markers by iteration      held wires      route peak memory
                                                                                          changed
====================  =====  ==============  ==========  ===============================  ==============  =====================
held outputs          16     43              66,006      350, 15, 5, 0                    0               10.6 GB
suppress bit          14     34              66,029      239, 46, 4, 1, 1, 0              0               11.4 GB
====================  =====  ==============  ==========  ===============================  ==============  =====================

.. code-block:: text

   b0_hold: 16 spare cells used
   Old pads drawn back on M1: 91
   New pin vias reaching out of their pins on M1: 0
   Held nets whose wires changed: 0
   Detailed routing: 0 markers
   b0_loop_repair: 14 spare cells used
   Old pads drawn back on M1: 61
   New pin vias reaching out of their pins on M1: 0
   Held nets whose wires changed: 0
   Detailed routing: 0 markers
   PASS check_eco_gates: every change uses at most 30 gates

The spare cells and their places are those of the earlier trials.
Each change took about 13 minutes, the B0 synthesis 9 minutes, the final stage and GDS 11 minutes.

.. image:: images/b0_fourth.png
   :alt: B0 block: the SRAM columns at the east, and the wires of the nets on the pins of the 30 spare cells that the changes use, rerouted and untouched alike, on M2 to M7

The picture (``make b0-picture``) shows the wires of the 58 signal nets on the pins of the 30 used spares, including the tie and scan nets that the changes leave as they were; the wires of every other net are left out.

The sign-offs
-------------

A0 (``signoff run signoff/hru.toml``) gave the verdict of the release run on the same block:

.. code-block:: text

   SIGNOFF OPEN hru (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +3.088 ps, hold at FF +1.925 ps, the own drop check 2.37% on VDD and 1.69% on VSS at 90.7 mW, all own checks passing and their bad inputs failing; the power and drop checks stopped on the locked ``macro_mw`` of 0 again, with signoff 1.6d.

The first B0 sign-off, with the pending list of the time, failed only on the pending rows that nothing failed under:

.. code-block:: text

   SIGNOFF FAIL hru_b0 (not signed off): 24 passed; failed: routing, drc; open: equiv, power, ir; not applicable: antenna, rebuilt, levels, faults, record

   routing   pending/rules/*: nothing fails under the pending row hru_b0:routing:rules/*: remove the row
   drc       pending/rule/M3.S.6: nothing fails under the pending row hru_b0:drc:rule/M3.S.6: remove the row

So the routing check found no marker on the B0 block (0 opens, 0 shorts, 0 rule violations in 66,142 signal nets, 75 nets rerouted by the frozen check's count), where the release B0 block had 50, and the DRC deck found none where it had one.
The one corner spacing within a rerouted net that the gcd probe leaves did not appear on the B0 block.
The exceptions check passed, on both modes' audits, as did frozen, lvs, slack (setup +3.108 ps at SS, hold +1.925 ps at FF), electrical, crossings, clocks, the B0 bench with the workload figures of A0, gatesim, coverage and mutants.
Equivalence stayed open on the seven bits of ``u_regs.squash_sum`` under its row, and power and ir on the locked limits.

The own checks of B0:

.. code-block:: text

   PASS layer_xor: 19 layers through M1 equal; 12 layers differ above M1, 45.767 um2 in all; 118 s
   FAIL layer_xor: 1 layer differs through M1 (M1, 0.021465 um2); no layer above M1 differs; 106 s   (bad input, as it must)
   PASS spare share left: 1154 free spare cells, 1.76% of 65545 instances (at least 1.5%)
   PASS gate lists: 30 listed, 30 used in the database
   VDD: worst 16.6 mV (2.36% of 0.7 V) at u_snapshot_store/gen_snapshot[5].u_sram/u_macro (150.972, 19.104), average 4.8 mV over 161544 terminals, 90.7 mW
   VSS: worst 11.8 mV (1.68% of 0.7 V) at sram_clkbuf_5 (156.816, 143.1), average 3.0 mV over 161544 terminals, 90.7 mW

The reroute probe failed to build
---------------------------------

``make reroute-probe-selftest`` failed in this run before any probe ran: the gcd build, a fresh one here, stopped on ``No rule to make target .../2_1_floorplan.sdc``.
The flow's Makefile writes that file as a side effect of the floorplan step and gives it no rule, and under the ``-j2`` of ``make signoff`` the sub-make looked for it before the floorplan had run.
Commit ``2aa7ee1`` builds the probe with ``-j1``, and ``make -k -j2 reroute-probe-selftest`` in a fresh clone of it with an empty ``build/`` then passed with the figures of runs/b0_held_copies.rst:

.. code-block:: text

   Probe markers: 6 in all, 0 between a rerouted and a held net, 1 on rerouted nets alone
   Probe markers: 15 in all, 10 between a rerouted and a held net, 0 on rerouted nets alone
   reroute_check.tcl failed held copies with extended ends, as it must

After the run
-------------

Commit ``c9f6775`` removed the two pending rows, and the B0 sign-off ran again on the same build with ``--record``:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 753 s
   OPEN  ir           0 of 1 items passed, 753 s
   OPEN  equiv        5 of 6 items passed, 1072 s
   figures: ... setup_slack_ns=0.003108 hold_slack_ns=0.001925 timed_endpoints=46368 exceptions=16 excepted_endpoints=1070 max_delays_ns=17.822
   SIGNOFF OPEN hru_b0 (not signed off): 26 passed; open: equiv, power, ir; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` followed on each revision, each with its own ``--out``:

.. code-block:: text

   SIGNOFF FAIL hru (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hru_b0 (not signed off): 27 passed; failed: equiv, power, ir; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open items fail, and nothing else does: A0 on the two checks that stop on the locked limits, B0 on those two and on the seven undecided bits of its equivalence.

Not run
-------

``make signoff`` of the present commit has not run from a clean checkout to its end: this build's A0 half ran at ``da4deea`` in an earlier session, its B0 half at ``02dfb1e``, the probe's fix and the pending rows came after, and the session stop between the halves makes it two invocations.
By its stage times a whole ``make signoff`` takes about 7 hours on this machine, longer than a session leaves between its start and its landing.

A clean ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit ``2aa7ee1`` began in a fresh clone with an empty ``build/`` at 19:26 and was stopped at 21:17, at the start of detailed routing, which takes about 3 hours here and could not end before this record landed.
Up to the clock tree it gave the databases of runs/rebuild_da4deea.rst bit for bit.
The global route stage's log equals that run's but for its run times, while its database differs (an earlier form of this record gave that run's time and checksum in this row by mistake):

=================  ==========  ======================
stage              elapsed s   sha1 of .odb, 20 hex
=================  ==========  ======================
``3_5_place_dp``   249         5da1daafcf21137b1c48
``4_1_cts``        559         af92b684e7b20d0d3f3c
``5_1_grt``        2341        ce5dc7675bb7d98a9998
=================  ==========  ======================

Later
-----

The clean run of ``2aa7ee1`` survived its stop and was taken up again at detailed routing, at commit ``5a8cf0e``, and ran to its end: runs/release_1_1.rst.
