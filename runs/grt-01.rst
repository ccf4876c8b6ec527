Global route overflow over the Chien columns
============================================

At a Chien parallelism of 8, the first three builds of ``make route`` stopped ahead of detailed routing, because
``flow/route_gate.tcl`` found overflow left after global routing and its repair. The tree and
its repair were fine in all of them (setup +0.39 ns and +0.69 ns, hold +0.10 ns), so the gate
on slack never came into play. The first build used the sources ``12ef735ac0c6``, the later
ones ``599ec0ffca40``.

Cause
-----

Every build showed one spot. In the first one, 82 of the 104 overflowing gcell edges lay in
the 100 x 100 um square from (1700, 500) to (1800, 600), and all but four within 150 um of
it. The congestion report names the Chien coefficient nets and many unnamed nets among the
sources, for example::

    violation type: Horizontal congestion
        srcs: net:_21392_ ... net:net8399 net:u_chien.coef\[0\]\[12\]
        comment: capacity:19 usage:21 congestion:2
        bbox = (1792.8000, 561.6000) - (1800.0000, 568.8000) on Layer -

The square holds 523 cells at 57 % of its area, 229 ``a22oi_1``, 146 ``xnor2_1`` and 111
``inv_1``, which is the column logic of the Chien array. Over the die, Metal4 and Metal5 were
only about 20 % used. The router reported every overflowing edge as still having free
tracks, so the overflow is against the capacity that the layer adjustment leaves, not against
the tracks themselves.

What we tried
-------------

Padding the cells of the congested gcells by two sites and legalizing them again made it
worse (139 tracks over became 187), because the legalizer packs the padded cells more
tightly and spreads nothing. A smaller adjustment inside the congested region alone also made
the route worse, so we left region adjustments out. What remained was to give back part of
the reserve on every layer, for the global route stage only (``flow/global_route.tcl``), and
to keep the larger figures of ``fastroute.tcl`` for placement.

.. list-table:: Overflow by global route reserve
   :header-rows: 1

   * - Build
     - Reserve Metal2 / Metal3 / Metal4 / Metal5
     - Overflow, first route (tracks)
     - Overflow after repair (tracks)
     - Setup WNS at global route (ns)
     - Outcome
   * - route 1
     - 0.65 / 0.5 / 0.15 / 0.15
     - 134
     - 87
     - +0.48
     - stopped
   * - route 2
     - 0.55 / 0.4 / 0.15 / 0.15
     - 105
     - 60
     - +0.85
     - stopped
   * - route 3
     - 0.45 / 0.3 / 0.1 / 0.1
     - 5
     - 4
     - +0.84
     - stopped
   * - route 4
     - 0.4 / 0.25 / 0.05 / 0.05
     - 0
     - 0
     - +0.85
     - routed (``route-01``)

The tightest area still reads 116 % of what detailed routing can fill, on 0.3 % of the die.
Detailed routing cleared it in five iterations, so the smaller reserve did not cost run time
here.

Left open
---------

At P = 4 the array has half the columns and the reserve of ``fastroute.tcl`` routes with no
overflow (``route-02``), so ``flow/global_route.tcl`` no longer changes it. The plan keeps the Chien array below about 55 % local density with a placement region or soft
blockages, and placement does not do that yet. With it, the reserve of ``fastroute.tcl``
would probably route as it stands. The array is also placed on the east side of the die,
above the SRAM of channel 3, and not in the centre as the plan draws it.
