Melaleuca-HRU interface
=======================

The branch history rewind unit, ``hru``, keeps the branch predictor's history snapshot for every fetch block in flight.
When a branch resolves as mispredicted, the unit rebuilds the history as it stood just after that branch, returns it on the restore port, and sends a repair packet for the return stack and the loop predictor.
This page describes what you see at the ports and registers, cycle by cycle.
Everything here is what the testbench checks.

The design parameter ``ENTRIES`` sets the number of fetch blocks in flight.
Block numbers run from 0 to ``ENTRIES``-1.
The value in this release is given in the plan.

Clocks and resets
-----------------

=============  =========  ==========================================================
port           direction  description
=============  =========  ==========================================================
``clk``        in         core clock, 1.111 ns
``rst_n``      in         reset of the ``clk`` domain, active low, asynchronous assert
``reg_clk``    in         register port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``  in         reset of the ``reg_clk`` domain, active low, asynchronous assert
=============  =========  ==========================================================

Each reset is released inside the unit through a two-stage synchroniser of its own clock.
Hold ``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` low for at least four ``reg_clk`` cycles.
The ``clk`` domain leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises.
``resolve_ready`` and ``alloc_ready`` rise just after that edge, so the first transfer can happen on the fourth.
The ``reg_clk`` domain leaves reset on the third rising edge of ``reg_clk`` after ``reg_rst_n`` rises, and a request that is held high across the release is accepted on that edge (see Register handshake).

While the ``clk`` domain is in reset:

- ``resolve_ready`` and ``alloc_ready`` are low, so no transfer happens on those ports,
- ``squash_valid``, ``restore_valid`` and ``repair_valid`` are low and every data output of those ports is zero, from the first rising edge of ``clk`` at which ``rst_n`` is low, because these outputs are registered,
- every entry is freed without a squash, and every block allocated before the reset is cancelled (see Back-end rules),
- the control register returns to its reset value and the counters are cleared,
- a register request that has not been performed is held and not acknowledged (see Register handshake).

A transfer at a rising edge of ``clk`` at which ``rst_n`` is already low is dropped, even though ``resolve_ready`` or ``alloc_ready`` may not have fallen yet. It counts as cancelled by the reset.

The fill bus has no reset. ``fill_out_valid`` and ``fill_out_data`` follow ``fill_in_valid`` and ``fill_in_data`` by exactly two ``clk`` cycles, whether either domain is in reset or not.

A reset of the ``reg_clk`` domain alone returns both halves of the register handshake to idle, with ``reg_ack`` low.
It leaves the entries, the control register and the counters unchanged.
The half of the handshake on ``clk`` enters reset two ``clk`` edges after ``reg_rst_n`` falls, so an access can still be performed on the first two rising edges of ``clk`` after the fall.
It leaves reset no later than the second rising edge of ``clk`` after the ``reg_clk`` domain has left reset, and a request that the reset aborted is never performed after it.
A request that meets the reset is therefore performed completely or not at all.
A write of ``CONTROL`` either sets ``count_enable`` and performs its clear, or does neither.
Since ``reg_ack`` is low after the reset in both cases, read ``CONTROL`` back if you need to know which.
A write that was performed before the reset stays done.

Ports
-----

Every transfer port uses valid and ready, and a transfer happens on a rising edge of ``clk`` at which both are high.
Inputs are sampled on that edge, and outputs change just after it.
In the tables, cycle *n* is the clock period that ends with edge *n* + 1.

Resolve ports (west)
~~~~~~~~~~~~~~~~~~~~

There are four identical resolve ports, numbered 0 to 3. Port *p* uses bit *p* of each one-bit field and the *p*-th slice of each wider field.

=========================  =========  ======  =====================================================
port                       direction  bits    description
=========================  =========  ======  =====================================================
``resolve_valid``          in         4       a resolution is presented
``resolve_block``          in         4 x 7   block number
``resolve_slot``           in         4 x 2   branch slot in the block, 0 is the oldest
``resolve_mispredict``     in         4       the predicted direction was wrong
``resolve_taken``          in         4       the resolved direction
``resolve_target_hash``    in         4 x 10  hash of the resolved target
``resolve_ready``          out        4       high whenever the ``clk`` domain is out of reset
=========================  =========  ======  =====================================================

A resolution with ``resolve_mispredict`` low marks its slot resolved.
A resolution with ``resolve_mispredict`` high makes its block pending, and its slot counts as resolved once the unit selects it.
Each live branch slot is resolved exactly once.
Resolutions on different ports in one cycle may name the same block, but never the same slot.

Squash port (west)
~~~~~~~~~~~~~~~~~~

=================  =========  ===========  ===========================================================
port               direction  bits         description
=================  =========  ===========  ===========================================================
``squash_valid``   out        1            a mispredicted branch was selected in the cycle before
``squash_block``   out        7            its block
``squash_slot``    out        2            its slot
``squash_mask``    out        ``ENTRIES``  bit *i* set: block *i* was squashed and is free
=================  =========  ===========  ===========================================================

``squash_block``, ``squash_slot`` and ``squash_mask`` are zero while ``squash_valid`` is low.
``squash_valid`` is high for one cycle for each selection.

Allocation port (east)
~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ===============================================================
port                direction  bits   description
==================  =========  =====  ===============================================================
``alloc_valid``     in         1      the fetch unit presents a new fetch block
``alloc_slots``     in         4      bit *k* set: slot *k* holds a branch
``alloc_snapshot``  in         512    history snapshot at the start of the block, see below
``alloc_repair``    in         256    repair metadata of the block, see below
``alloc_ready``     out        1      a free entry is offered and no restore is in flight
``alloc_block``     out        7      the block number that the next transfer receives
==================  =========  =====  ===============================================================

``alloc_block`` always holds the lowest-numbered entry that is free and not being allocated, or 0 when there is none.
It is valid for a transfer only while ``alloc_ready`` is high.
The fetch unit presents no allocation while ``restore_valid`` is high.

Restore port (east)
~~~~~~~~~~~~~~~~~~~

===================  =========  =====  ==========================================================
port                 direction  bits   description
===================  =========  =====  ==========================================================
``restore_valid``    out        1      a restored history is presented, for one cycle
``restore_block``    out        7      block of the mispredicted branch
``restore_slot``     out        2      slot of the mispredicted branch
``restore_folds``    out        408    rebuilt folded histories, 34 bits a table
``restore_path``     out        32     rebuilt path history
``restore_head``     out        11     rebuilt history head pointer
===================  =========  =====  ==========================================================

Repair port (east)
~~~~~~~~~~~~~~~~~~

===========================  =========  ======  ======================================================
port                         direction  bits    description
===========================  =========  ======  ======================================================
``repair_valid``             out        1       equal to ``restore_valid``
``repair_taken``             out        1       resolved direction of the mispredicted branch
``repair_target_hash``       out        10      its target hash
``repair_ras_pointer``       out        6       return-stack pointer of the block
``repair_ras_top``           out        48      return-stack top of the block
``repair_loop_valid``        out        4       bit *k*: loop entry of slot *k* is to be repaired
``repair_loop_index``        out        4 x 7   loop-predictor entry of each slot
``repair_loop_count``        out        4 x 14  repaired speculative count of each slot
``repair_provider``          out        4       provider table of the mispredicted slot
``repair_alternate``         out        4       alternate table of the mispredicted slot
``repair_provider_index``    out        10      provider entry index of the mispredicted slot
===========================  =========  ======  ======================================================

Every restore and repair data output is zero while its valid is low.

Register port (west)
~~~~~~~~~~~~~~~~~~~~

All signals are on ``reg_clk``.

===============  =========  =====  ================================================
port             direction  bits   description
===============  =========  =====  ================================================
``reg_req``      in         1      request, four-phase handshake
``reg_write``    in         1      1 for a write, 0 for a read
``reg_addr``     in         6      word address
``reg_wdata``    in         32     write data
``reg_ack``      out        1      acknowledge
``reg_rdata``    out        32     read data, valid while ``reg_ack`` is high
===============  =========  =====  ================================================

Fill bus (south in, north out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =========  =====  ==============================================
port                 direction  bits   description
===================  =========  =====  ==============================================
``fill_in_valid``    in         1      south edge
``fill_in_data``     in         576    512 data bits and 64 ECC bits, south edge
``fill_out_valid``   out        1      ``fill_in_valid`` two cycles earlier, north edge
``fill_out_data``    out        576    ``fill_in_data`` two cycles earlier, north edge
===================  =========  =====  ==============================================

Scan (west)
~~~~~~~~~~~

===============  =========  =====  =================================================================
port             direction  bits   description
===============  =========  =====  =================================================================
``scan_en``      in         1      0 in functional mode, 1 to shift, also the clock gates' test enable
``scan_in``      in         17     chain inputs, 16 chains on ``clk`` and chain 16 on ``reg_clk``
``scan_out``     out        17     chain outputs
===============  =========  =====  =================================================================

The chains are stitched after placement. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused.

Snapshot and repair metadata
----------------------------

The predictor has twelve tagged tables, numbered 0 to 11.
The history lengths below and the fold in History rebuild are the predictor's definitions, and the unit follows them.
Each table *t* has a history length L(t) and three folded histories: the index fold of 11 bits, the first tag fold of 12 bits and the second tag fold of 11 bits.

=====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====
table  0     1      2     3      4     5      6     7      8     9      10    11
=====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====
L(t)   4     6      10    16     25    40     64    101    160   254    403   640
=====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====

The 512-bit snapshot is the history state at the start of the block.

=============  ===============================================================================
bits           field
=============  ===============================================================================
131:0          index fold of table *t* at bits 11t+10 to 11t
275:132        first tag fold of table *t* at bits 132+12t+11 to 132+12t
407:276        second tag fold of table *t* at bits 276+11t+10 to 276+11t
455:408        outgoing bits: bit 408+4t+k leaves table *t*'s window on the *k*-th shift
487:456        path history
498:488        history head pointer
502:499        predicted direction of slots 0 to 3
506:503        path bit of slots 0 to 3
511:507        reserved, written as zero and ignored
=============  ===============================================================================

The 256-bit repair metadata:

=============  ===============================================================================
bits           field
=============  ===============================================================================
5:0            return-stack pointer
53:6           return-stack top
141:54         slot *k* at 54+22k: loop hit (bit 0), loop entry index (bits 7:1), speculative count (bits 21:8)
213:142        slot *k* at 142+18k: provider table (bits 3:0), alternate table (bits 7:4), provider index (bits 17:8)
255:214        reserved, written as zero and ignored
=============  ===============================================================================

History rebuild
---------------

A restore for block *b* and slot *s*, with resolved direction *d* and target hash *h*, reads the snapshot of *b*.
The older branches of the block are the slots *j* < *s* whose bit is set in the block's ``alloc_slots``.
The unit shifts one bit into the history for each older branch, in slot order, and then one for the mispredicted branch, so *n* shifts in all, from 1 to 4.
For an older branch *j* the shifted bit is its predicted direction and its path bit is snapshot bit 503+*j*.
For the mispredicted branch the shifted bit is *d* and its path bit is the exclusive OR of the ten bits of *h*.

Shift *k* (from 0) into a fold *f* of width W, for table *t*, with shifted bit *x* and outgoing bit *o* = snapshot bit 408+4t+k:

.. code-block:: text

   g  = (f << 1) | x                  W+1 bits
   g  = g ^ (o << (L(t) mod W))
   f' = g[W-1:0] ^ g[W]               the carry wraps into bit 0

Each shift also moves the path history: ``path' = {path[30:0], p}``, with *p* the path bit above.
After the *n* shifts the head pointer is ``head - n`` modulo 2048.

``restore_folds`` holds table *t* at bits 34t+33 to 34t: the index fold in the low 11 bits, then the first tag fold (12 bits), then the second tag fold (11 bits).

Repair packet
-------------

The repair packet comes from the block's repair metadata, and from *s*, *d* and *h* as above.

- ``repair_ras_pointer`` and ``repair_ras_top`` are the stored values.
- ``repair_loop_valid`` bit *k* is the loop hit of slot *k*, and only for a branch slot with *k* <= *s*.
- ``repair_loop_index`` slice *k* is the stored index of slot *k*.
- ``repair_loop_count`` slice *k* is the stored count plus one for *k* < *s*, the stored count plus one for *k* = *s* when *d* is 1, zero for *k* = *s* when *d* is 0, and the stored count for *k* > *s*, modulo 2^14.
- ``repair_provider``, ``repair_alternate`` and ``repair_provider_index`` are those of slot *s*.
- ``repair_taken`` is *d* and ``repair_target_hash`` is *h*.

Operation
---------

Allocation
~~~~~~~~~~

An allocation transfer in cycle *a* gives the block the number shown on ``alloc_block``.
The entry is valid, and younger than every other valid entry, from cycle *a* + 2.
Its live slots are the branch slots of ``alloc_slots``, none of them resolved.
The back end may resolve the block's branches from cycle *a* + 1 on.

An entry is freed when every live branch slot in it is resolved, or when it is squashed.
An entry freed in cycle *f* is no longer valid in cycle *f*, and it counts as free for ``alloc_block`` from cycle *f* + 1.
A correct resolution in cycle 0 that resolves the last live slot frees the entry in cycle 3.
A select in cycle 2 frees the squashed entries in cycle 3, and the selected entry in cycle 4 if the selected slot was its last unresolved live slot.
A block with no branch slots is valid in cycle *a* + 2 only.
The squash mask of a select lists the entries freed by it.

Resolution and restore
~~~~~~~~~~~~~~~~~~~~~~

For a resolution transferred in cycle 0:

=====  ========================================================================================
cycle  event
=====  ========================================================================================
0      resolution at the pins
1      held in the intake registers
2      a correct resolution has marked its slot resolved. A mispredict makes its block pending, and the oldest pending block is selected
3      ``squash_valid``, ``squash_block``, ``squash_slot`` and ``squash_mask`` for that select
4      the snapshot is read
5      ``restore_valid`` and ``repair_valid`` with the rebuilt history and the repair packet
=====  ========================================================================================

The restore latency is therefore 5 cycles from the pins.

In each cycle, a pending branch is qualified when its block is valid and its slot is live.
Among all qualified pending branches the one in the oldest block is selected.
When several mispredicts for one block arrive in the same cycle, the one in the lowest slot counts.
The select then:

- marks the selected slot resolved and kills every younger slot of the selected block,
- squashes and frees every valid entry younger than the selected block, together with any pending mispredicts in them,
- drops an allocation transferred in the cycle before the select (cycle 1 above), and reports its block number in ``squash_mask``,
- starts one restore.

A mispredict in a block or slot that is already squashed or dead when it reaches cycle 2 is dropped without any output.
A later mispredict in the same block, in a slot older than a selected one, is selected again like any other, since its slot is still live.

One restore can start in every cycle, so restores can leave on back-to-back cycles.
They leave in select order, and a later restore is always for an older branch, so the last restore of a burst is the one that stands.

``alloc_ready`` is low from cycle 2 to cycle 6 of each mispredict that is selected, and it goes high again in cycle 7 if nothing else holds it low.
A mispredict that is dropped holds ``alloc_ready`` low in its cycle 2 only.
An allocation in cycle 0 of a mispredict is younger than the mispredicted block and is squashed by the select through the age order.
An allocation in cycle 1 is the one that the select drops.

Back-end rules
~~~~~~~~~~~~~~

From the cycle after ``squash_valid`` is high, the back end sends no resolution for a block in ``squash_mask``, for a slot of ``squash_block`` younger than ``squash_slot``, or for any block allocated after ``squash_block``.
Resolutions sent earlier for such slots are dropped by the unit.

A reset of the ``clk`` domain cancels every block allocated before it.
The fetch unit and the back end must discard those blocks, and every resolution queued for them, before ``resolve_ready`` rises again.
No resolution for a block allocated before the reset may be sent after it.
The unit cannot enforce this, because it knows a block only by its number, and a stale resolution for a number that has been allocated again acts on the new block.

Register map
------------

Addresses are word addresses on ``reg_addr``.
Unused addresses and unused bits read as zero, and writes to them are ignored.

=======  ====================  ======  ==============================================================
address  register              access  contents
=======  ====================  ======  ==============================================================
0x00     ``ID``                RO      0x4852 in bits 31:16, ``ENTRIES`` in bits 15:8, 0x01 in bits 7:0
0x01     ``CONTROL``           RW      bit 0 ``count_enable``, reset 1. Bit 1 ``clear``, write 1 to clear every counter, reads 0
0x02     ``STATUS``            RO      bit 0 ``alloc_ready``, bit 1 restore busy, bits 14:8 number of valid entries
0x03     ``ALLOC_COUNT``       RO      allocation transfers
0x04     ``RESOLVE_COUNT``     RO      resolution transfers, up to four a cycle
0x05     ``MISPREDICT_COUNT``  RO      resolution transfers with ``resolve_mispredict`` high
0x06     ``RESTORE_COUNT``     RO      cycles with ``restore_valid`` high
0x07     ``SQUASH_COUNT``      RO      bits set in ``squash_mask``, summed over every select
0x08     ``STALL_COUNT``       RO      cycles with ``alloc_valid`` high and ``alloc_ready`` low
=======  ====================  ======  ==============================================================

The counters are 32 bits wide and wrap.
They count only while ``count_enable`` is 1.
An event reaches its counter within three ``clk`` cycles, so a read returns the count of every event at least three ``clk`` cycles older than the request and may include newer ones.
Restore busy is high while a mispredict is anywhere between cycle 1 and cycle 5 above.
Every field of ``STATUS`` may lag by up to three cycles.
After a ``clk`` reset, ``STALL_COUNT`` also counts the cycles that begin on the first and second rising edges of ``clk`` after ``rst_n`` rises, if ``alloc_valid`` is high in them.

Register handshake
~~~~~~~~~~~~~~~~~~

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
The unit performs the access in the ``clk`` domain, then raises ``reg_ack``, with ``reg_rdata`` valid for a read and zero for a write.
The requester then lowers ``reg_req``, and the unit lowers ``reg_ack`` and sets ``reg_rdata`` to zero.
The requester raises the next ``reg_req`` only after ``reg_ack`` is low.

The unit accepts a request on the first rising edge of ``reg_clk`` at which ``reg_req`` is high and the previous handshake has closed inside the unit.
At the earliest, that is the fourth edge after the one on which ``reg_ack`` fell.
``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled on the accepting edge, and the access uses the sampled values.
``reg_ack`` rises on the third rising edge of ``reg_clk`` after the accepting edge while the ``clk`` half of the handshake is out of reset, because the request and the acknowledge each pass a two-stage synchroniser.
An access to an idle unit therefore takes three to four ``reg_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``.
In silicon a synchroniser that resolves late can add one edge at each of the two crossings.
``reg_ack`` falls on the first edge at which ``reg_req`` is low.

A write of the clear bit and an event in the same cycle meet on one counter: the clear wins, and that event is lost.

No request is performed twice.
``reg_ack`` stays high until ``reg_req`` falls, and it does not fall and rise again during one request, unless the ``reg_clk`` domain is reset.
A reset of the ``clk`` domain does not repeat an access that was performed before it.
If such a reset follows a write of ``CONTROL``, ``CONTROL`` holds its reset value afterwards.

The ``clk`` half of the handshake leaves reset two ``clk`` edges after the ``clk`` domain does.
A request that is pending while the ``clk`` domain is in reset is performed once after that, and then acknowledged.
An access whose ``clk`` side meets the start of a ``clk`` reset takes one of two outcomes:

- it is performed before the reset, and the reset then returns ``CONTROL`` and the counters to their reset values, or
- it is performed once after the ``clk`` half of the handshake has left reset.

In both cases ``reg_ack`` rises once.
An access can still be performed on the first rising edge of ``clk`` at which ``rst_n`` is low.
It then reads the values from before the reset, and the reset wins over its write.
An access performed before the reset is acknowledged at its usual time, even while the ``clk`` domain is in reset.

Conflicts
---------

===============================================================  =============================================================
requests that meet                                               outcome
===============================================================  =============================================================
two mispredicts for one block in one cycle                       the lower slot counts, the other is dropped by the select
mispredicts for several blocks in one cycle                      the oldest block is selected, the others are squashed with their blocks
a mispredict and a correct resolution of one block in one cycle  the correct one marks its slot, the mispredict pends as usual
an allocation and a select                                       the allocation of the cycle before the select is dropped and reported in ``squash_mask``
an entry freed and the same number offered                       free for ``alloc_block`` from the cycle after it is freed, never in the same cycle
a snapshot write and a read of one SRAM row                      cannot happen, since a selected entry is not offered until after its read
a register access and counter events                             the order is free within three cycles
a clear and a counter event                                      the clear wins
a register access and the start of a ``clk`` reset               performed before the reset, which then wins, or once after it
a register access and a ``reg_clk`` reset                        performed completely or not at all
===============================================================  =============================================================

Revision B0
-----------

Revision B0 is a metal-only respin of A0 for the next stepping, whose predictor samples the restored history one cycle later.
Everything above holds for B0 except where this section says otherwise.
Two things change: every restore is held on its port for a second cycle, and ``CONTROL`` has a bit that suppresses the loop repair.

Restore and repair timing
~~~~~~~~~~~~~~~~~~~~~~~~~

A restore is presented in cycle 5 as in A0, and again in cycle 6 with the same data, unless a new restore replaces it.
``repair_valid`` is still equal to ``restore_valid``, and the restore latency stays 5 cycles.
For a resolution transferred in cycle 0 whose mispredict is selected:

=====  ==========================================================================================
cycle  event
=====  ==========================================================================================
0-4    as in A0 (see Resolution and restore)
5      ``restore_valid`` and ``repair_valid`` with the rebuilt history and the repair packet
6      the same outputs again, the held cycle
7      ``restore_valid`` and ``repair_valid`` low and every data output zero, ``alloc_ready`` still low
8      ``alloc_ready`` high again if nothing else holds it low
=====  ==========================================================================================

``alloc_ready`` is therefore low from cycle 2 to cycle 7 of each mispredict that is selected.
A mispredict that is dropped still holds it low in its cycle 2 only.
The fetch unit presents no allocation while ``restore_valid`` is high, the held cycle included.
Restore busy in ``STATUS`` is high while a mispredict is anywhere between cycle 1 and cycle 6.
``RESTORE_COUNT`` counts restores, one for each in its first cycle, and not the cycles with ``restore_valid`` high.

A new restore always wins over a held one.
It is presented in the next cycle as usual and is then held itself, unless it is replaced in turn.
For a selected mispredict of block X transferred in cycle 0 and one of an older block Y transferred in cycle *g*, the port shows:

=====  =====  =====  =====  =====  =====
*g*    5      6      7      8      9
=====  =====  =====  =====  =====  =====
1      X      Y      Y
2      X      X      Y      Y
3      X      X             Y      Y
=====  =====  =====  =====  =====  =====

With restores on back-to-back cycles, each is presented for one cycle and only the last of the burst is held.
Mispredicts of ever older blocks A, B, C and D in cycles 0 to 3 show A in cycle 5, B in cycle 6, C in cycle 7 and D in cycles 8 and 9.

Loop repair suppression
~~~~~~~~~~~~~~~~~~~~~~~

In B0, ``CONTROL`` holds three bits:

=====  =================  ======  =====  ====================================================================
bit    name               access  reset  description
=====  =================  ======  =====  ====================================================================
0      ``count_enable``   RW      1      the counters count while it is 1
1      ``clear``          W       0      write 1 to clear every counter, reads 0
2      ``loop_suppress``  RW      0      write 1 to suppress the loop repair, reads back as written
=====  =================  ======  =====  ====================================================================

While ``loop_suppress`` is 1, every restore shows ``repair_loop_valid`` as zero in both of its cycles, so no loop entry is to be repaired.
The rest of the repair packet is presented as usual, ``repair_loop_index`` and ``repair_loop_count`` included, and it must be ignored where ``repair_loop_valid`` is low.

``CONTROL`` lives in the ``clk`` domain, and so does ``loop_suppress``.
The bit is written in the ``clk`` cycle in which the unit performs the access, and from the next cycle it gates the repair packet directly, with no synchroniser.
A restore takes the bit as it stands in its cycle 4, when its snapshot is read, and keeps it for both of its cycles.
The write is performed before ``reg_ack`` rises, so every restore whose cycle 4 comes after the rise of ``reg_ack`` follows the new value.
A restore whose cycle 4 falls between the rise of ``reg_req`` and the rise of ``reg_ack`` may show either value.

Unlike the other fields of the access, bit 2 is not taken from the values sampled on the accepting edge.
It is read from ``reg_wdata[2]`` in the ``clk`` cycle of the access.
Keep ``reg_wdata`` stable until ``reg_ack`` rises, as the handshake requires.
If a reset of the ``reg_clk`` domain may abort a write of ``CONTROL``, also keep ``reg_wdata[2]`` stable for two ``clk`` cycles after ``reg_rst_n`` falls, because the write can still be performed on those edges.
A write of ``CONTROL`` that meets a reset of either domain then sets ``loop_suppress`` together with ``count_enable`` and its clear, or does none of them.

Resets in the held cycle
~~~~~~~~~~~~~~~~~~~~~~~~

If ``rst_n`` falls during the first cycle of a restore, the held cycle is not presented.
If ``rst_n`` falls during the held cycle, the held cycle is presented to its end.
A restore that has not reached the port when the reset starts never appears.
The reset returns ``loop_suppress`` to 0.

A reset of the ``reg_clk`` domain alone does not touch the restore or repair outputs, the held cycle included, and it leaves ``loop_suppress`` unchanged.

=====================================================  ===================================================================================
requests that meet                                     outcome in B0
=====================================================  ===================================================================================
a new restore and a held one                           the new restore is presented, and it is held in turn unless replaced
a write of ``loop_suppress`` and a restore             the restore takes the bit as it stands in its cycle 4, for both of its cycles
a ``clk`` reset and a held cycle                       the reset wins from its first rising edge of ``clk``
a ``reg_clk`` reset and a held cycle                   the held cycle is presented as usual
=====================================================  ===================================================================================

Revision C0
-----------

Revision C0 is an all-layer revision with B0's function, for the same stepping as B0, which draws less power and holds fewer hold-repair cells.
Everything above holds for C0 as it holds for B0, Revision B0 included: the ports, their budgets, the register map (``ID`` included), the handshake, the restore and repair timing, ``loop_suppress`` and the resets.
The fill bus still passes its data every cycle.

Inside, the age-matrix pair flops and the entry-table fields that load only on an allocation or a resolution are clocked through clock gates, whose enables never depend on the select or squash result of the same cycle.
No pin sees the gates in mode ``func``.
In mode ``shift``, ``scan_en`` high enables every gate, the new ones included, so the chains shift as before.
The chains keep their ports and their clocks, but their order differs from A0's and B0's (see the integration notes).
