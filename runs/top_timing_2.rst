top_timing_2: the port budgets' reference register at each corner
=================================================================

Sign-off's hold check on the layout of top_route_4 (commit c6c2314) failed by
1.2 ps at FF on two prefix inputs, ``pfx_data[158]`` to
``u_hub_1.pfx_lane[30]`` the worse (top_signoff_3), where the flow's final
report had read +3.1 ps of hold at FF. The wires were the same, since the
flow extracts its DEF as sign-off does since top_timing_1, so the 4.3 ps had
to come from the constraints.

Cause
-----

Every port budget counts from one register's clock pin, the one nearest the
mean clock arrival of the top's registers (``at_mean_arrival`` in the
functional constraints). The choice is made in the session that reads the
constraints. Sign-off times one corner a session, so at FF it counts from the
register nearest the FF mean. The flow loads SS and FF together, and the same
call then picks the one register whose worst distance from the mean over
both corners is least. On the routed top these are three different
registers:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
   * - SS alone
     - ``u_center.u_core.u_merge.u_lse.distance_3[18]``
   * - FF alone
     - ``u_center.u_core.g_queue[0].u_queue.g_entry[11].value[16]``
   * - SS and FF together (the flow until now)
     - a third register, the least off over both

The flow's reference at FF was therefore a few ps later than sign-off's,
which made every input's hold look that much better, and the repairs left
the two prefix paths short.

Fix
---

The layout's constraints (``constraints/tva_top/flow.sdc``) define
``corner_reference``, which returns the register nearest the mean at one
named corner, with the same ordering as sign-off's pick. The functional
constraints take the late bounds (``-max``) from the SS register and the
early bounds (``-min``) from the FF register where that call exists, and
otherwise, as in sign-off's sessions and in synthesis, the one register of
``at_mean_arrival`` for both. The timer keeps a separate input delay for
each reference register, so the two bounds of one port can count from
different registers (seen in a report of ``pfx_data[158]`` with the full
clock path: the setup path ends at the SS register's pin, the hold path at
the FF register's). Setup at FF and hold at SS keep a reference off their
own corner's pick, but both have tens of ps to spare on the ports.

Check on the same layout
------------------------

The router's timer read the layout of top_route_4 (its final database and
the SPEF of its DEF, both corners loaded) once with the constraints of
250c8aa and once with the new ones:

.. list-table::
   :header-rows: 1

   * - constraints
     - hold ``pfx_data[158]`` at FF (ps)
     - at SS (ps)
   * - one reference over both corners (250c8aa)
     - +3.1
     - +38.9
   * - SS reference late, FF reference early
     - -2.2
     - +35.1
   * - sign-off, FF alone (top_signoff_3)
     - -1.2
     -

The flow now reads 1 ps worse than sign-off on this path, where it read
4.3 ps better, so the ECO's hold repair at its 5 ps margin covers what
sign-off will check. Not rerun: the shift mode's constraints, which the
layout does not read, keep the single reference, as sign-off reads them one
corner a session.
