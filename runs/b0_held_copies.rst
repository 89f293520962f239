Held nets in the B0 reroute
===========================

The B0 changes reroute about 75 nets on the routed A0 block and hold every other signal net as fixed special shapes, copies of its own wires, during the route.
On the release B0 block the sign-off found 50 router markers, each between a rerouted and a held net (runs/b0_third.rst).
That record put them down to rules that the router does not apply against special wires.
This is wrong: the router applies corner spacing and end-of-line rules to a routed shape against any fixed shape, and skips only pairs in which both shapes are fixed.
It saw held metal that differed from the database in two ways.

- The copies were special boxes of shape type ``NONE``. The router reads such a box as a path segment and extends both of its ends by half a width, so every held line end looked 9 nm longer on M2 and M3 and 12 nm on M4 and M5. A rerouted corner diagonally off a held line end then looked like a parallel run, and a wire in front of a line end looked like one beside it.
- The copies were drawn from the wire's path walk, which skips the router's patches (the short ``RECT`` pieces for minimum area and step), so the router never saw them.

Fix
---

``eco/b0_spares.tcl`` now draws the copies as stripes, whose ends are taken as drawn, and adds each held wire's patches to its copy.
The patch offsets are read from the wire's own data, since the decoder's rectangle cannot be read from Tcl.

Probe
-----

The B0 block takes hours to reach, so ``make reroute-probe`` runs the same ``reroute`` procedure on the flow's own gcd block for ASAP7: it routes gcd, reroutes every fifth signal net with two pins or more (74 nets) while holding the other 357, and checks the result with ``drt::check_drc`` in a session of its own.
It fails on any marker between a rerouted and a held net.
``make reroute-probe-selftest`` runs it again with the copies drawn as ``NONE`` and must see it fail.
Both ran at two threads, and the figures below are theirs.

=========================================  ===================  ==================  =============  ===========
held copies                                markers against      markers on a        route time     peak memory
                                           held nets            rerouted net alone
=========================================  ===================  ==================  =============  ===========
``NONE``, path walk only (``1cdbc1b``)     11 corner spacings   0                   197 s          2.1 GB
``NONE``, with patches (self-test)         10 corner spacings   0                   not timed      not timed
stripes, with patches (this commit)        0                    1                   80 s           0.9 GB
=========================================  ===================  ==================  =============  ===========

.. code-block:: text

   Held nets whose wires changed: 0
   Detailed routing: 0 markers
   On a rerouted net alone: Corner Spacing, _258_
   Probe markers: 6 in all, 0 between a rerouted and a held net, 1 on rerouted nets alone

The routed gcd block has 5 markers of its own before any reroute (a corner spacing between two nets and four on ``net124`` alone), and the rerouted blocks keep them.
The one new marker is a corner spacing within the rerouted net ``_258_`` on M3, which the router did not report.
A marker of this kind on the B0 block would still fail the sign-off's routing check.

Not adopted
-----------

Holding the nets as regular wires and routing only in the router's incremental mode (``detailed_route -single_step_dr`` and ``drt::step_dr`` with rip-up mode 3), which never rips up a net that has a wire, was tried on the probe with a variant of the script.
The held nets then need pin access too, and with via in pin on M1, which keeps the M1 layer equal to A0, three held pins had no access point (``DRT-1231``).
Without via in pin, the router's count went from 510 to 288 markers in eight steps, and the check afterwards found 11 markers on rerouted nets.

Not run
-------

The B0 block has not been rerouted with the exact copies, so the 50 markers of the release B0 block stand open in the pending list until the next ``make signoff``.

Later
-----

The B0 block was rerouted with the exact copies in runs/b0_fourth.rst: no marker in the sign-off's routing check and none in the DRC deck, and the two pending rows were removed.
