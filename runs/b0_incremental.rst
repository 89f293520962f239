B0 equivalence and the incremental synthesis
============================================

In release 1.1 the sign-off's equivalence check of B0 left seven register bits undecided, and so failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
           error registers: 7 of 10433 registers' next states are undecided: u_regs.squash_sum[0], u_regs.squash_sum[1], u_regs.squash_sum[2], u_regs.squash_sum[3], u_regs.squash_sum[4] and 2 more

   points.txt
   undecided registers u_regs.squash_sum[0]
   ...
   undecided registers u_regs.squash_sum[6]

``squash_sum`` is the population count of the 92 registered squash bits in ``u_regs``, and B0 does not change it.
The check compares the B0 layout, which keeps A0's gates for the count, with a synthesis of the B0 RTL, and its final proof is ``&fraig -x -C 50000; &sat -a -z -C 50000`` on a miter of 2,303 AND nodes.
The rtl check, which compares the same layout with the B0 RTL, passes on these bits.

Cause
-----

The cones of ``squash_sum`` were compared in A0 and B0 at three points of the synthesis, each by a structural hash with registers, ports and instances as the named leaves.

===============================================  ===========================  ===========  ==========
point in the synthesis                           A0                           B0           same
===============================================  ===========================  ===========  ==========
elaborated design (``1_1_yosys_canonicalize``)   word-level adder chain       same hash    yes
gate netlist before ABC                          547 gates                    551 gates    no
synthesis netlist                                491 cells                    433 cells    no
===============================================  ===========================  ===========  ==========

The RTL cone is the same, so the difference arises in the synthesis steps between elaboration and ABC.
There the count becomes a tree of full adders, and the two trees group the bits differently: A0 adds bits 0 and 1, then 6 and 8, 12 and 14 and so on, while B0 adds 0 and 1, then 9 and 11, 15 and 17.
Of the 551 B0 gates only 94 (the 92 flop output inverters and two more) match a gate of A0.
The step that sets the order was not isolated.
ABC runs on each module apart, since the synthesis keeps the hierarchy, so the B0 changes elsewhere in ``u_regs`` do not reach the count through ABC.
Every other register and output of the block, including those that B0 changes, was proved in release 1.1.

Attempts
--------

=====  ==========================================================  ================================================  =========
no.    change                                                      equiv                                             time
=====  ==========================================================  ================================================  =========
1      ``patience = 16`` in place of 4 (a scratch copy of the      5 of 6 items, the same 7 bits undecided,          252 s
       configuration, not committed)                               ABC run with the same ``-C 50000``
2      the check's own miter of the release 1.1 run, by hand,      no answer after 30 minutes (stopped by a time-    30 min
       with ``&fraig -x -C 2000000`` (not a setting of the check)  out)
3      incremental B0 synthesis (below), committed                 PASS, 6 of 6 items, ``points.txt`` empty          62 s
=====  ==========================================================  ================================================  =========

The first shows that ``patience`` lengthens the check's time-outs but not its conflict limit, so it cannot decide these bits.
The second shows that forty times the conflict limit does not decide them either.

Incremental synthesis
---------------------

``make b0-synth`` now synthesises the B0 RTL with the A0 script as before and then runs ``eco/b0_incremental.py``, which puts A0's mapped cone back at every point whose elaborated RTL cone is the same in both revisions.
The points are the D pins of the flops, the output ports of each module and the input pins of sub-module and SRAM instances.
A flop's D cone is taken from A0 only where the A0 flop has the same name and cell and is clocked the same way.
Everything else keeps the fresh synthesis, and the fresh cells that then drive nothing are dropped.
The result is ``build/flow/results/asap7/hru/b0_synth/1_3_incremental.v``, which the B0 sign-off reads as its synthesis netlist.

.. code-block:: text

   hru_regs$hru.u_regs: 491 points kept from A0, 36 fresh, 0 refused; 1820 A0 cells copied, 1653 fresh cells dropped
   hru_repair$hru.u_repair: 167 points kept from A0, 4 fresh, 0 refused; 498 A0 cells copied, 485 fresh cells dropped
   hru_restore_out$hru.u_restore_out: 1358 points kept from A0, 14 fresh, 0 refused; 1463 A0 cells copied, 1467 fresh cells dropped
   total: 25665 points kept from A0, 56 fresh, 0 refused; 39100 A0 cells copied, 38748 fresh cells dropped

The 56 fresh points are these:

- in ``hru``, the instance inputs ``u_regs.restore_first`` and ``u_repair.loop_suppress``
- in ``u_regs``, the 32 read data flops ``core_rdata``, ``loop_suppress`` and ``restore_event``, and two flops ``front_state[2]`` and ``[3]`` that the synthesis adds when it re-encodes the front end's state, which the elaborated design does not name
- in ``u_repair``, bits 65 to 68 of ``packet``
- in ``u_restore_out``, the eleven ``held_copy`` flops, ``repair_valid``, ``restore_first`` and ``restore_valid``

Each but the two state flops is changed by the B0 patch.
The netlist has 49,715 cells, against 49,639 for A0 and 49,363 for the fresh B0 synthesis.
The A0 synthesis netlist is an input of the step and is not written by it.

On the release 1.1 B0 layout, ``signoff run signoff/hru_b0.toml --only equiv`` with this netlist gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s
   registers  10433 of 10433 registers' next states proved equal to the synthesised netlist
   outputs    1357 of 1357 outputs proved equal to the synthesised netlist

The whole B0 sign-off then ran on the same blocks, with this netlist and without ``--record``:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 983 s
           fail pending/registers: nothing fails under the pending row hru_b0:equiv:registers: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL hru_b0 (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

Both failures are of the records, not of the block.
The six equivalence items all passed, and the pending row that had listed the seven bits is removed, which leaves ``signoff/pending`` empty.
``runs/signoff.csv`` gains the power figure from the next run with ``--record``.
Every other check passed, ``rtl``, ``gatesim``, ``size`` and ``structure`` among them, with 49,715 cells from synthesis.

Equivalence now proves the layout equal to a netlist that keeps A0's synthesis wherever the RTL is unchanged.
That the kept cones still fit the B0 RTL rests on the structural hash and on the A0 synthesis, and the rtl check, which compares the layout with the B0 RTL, judges the whole.
A cone kept from A0 at a point that B0 does change would fail the equivalence check, because the layout carries the change.
The step has no test of its own beyond these two checks of its result.
