top_reset_cross_1: a configuration write as the core enters reset
=================================================================

The top bench's run ``reset_cross`` with ``+domain=core`` offers a CONFIG
write (with a read of HEADS) or a clear_status command in a fixed slot and
drops ``rst_core_n`` at each of 31 offsets around it. On the RTL of commit
250c8aa it failed at offsets -1 and 0, for both kinds of write, and was kept
out of the sign-off bench because of that::

    BENCH FAIL: cycle 6732, core reset -1 cycles after a CONFIG write: B response of the write to 004 10 clk_cfg cycles after the write, not one
    BENCH FAIL: cycle 6982, core reset 0 cycles after a CONFIG write: B response of the write to 004 10 clk_cfg cycles after the write, not one
    BENCH FAIL: cycle 13960, core reset -1 cycles after a command: B response of the write to 008 10 clk_cfg cycles after the write, not one
    BENCH FAIL: cycle 14156, core reset 0 cycles after a command: B response of the write to 008 10 clk_cfg cycles after the write, not one

Cause
-----

``u_cfg`` holds a write while ``core_in_reset`` is high, and ``core_in_reset``
is the output of the core's reset synchronizer, two clk_core edges after the
pin falls. ``cfg_awready`` and ``cfg_wready`` are registers on clk_cfg, so
they are computed from the ``core_in_reset`` of the previous clk_cfg edge.
When the pin falls in one of the two clk_core cycles before a clk_cfg edge,
``core_in_reset`` is high at that edge but the readies are still high. The
write's beats were then taken, the commit was blocked, and the write waited
out the 16-cycle reset and the synchronizer's release before it committed.
Its B response came 10 clk_cfg cycles after the write.

The readies cannot be low in that cycle without sampling the reset pin ahead
of its synchronizer, because the pin may fall just before the edge at which
the readies are decided. So the write is answered at the normal latency
instead.

Fix
---

In ``tva_cfg`` the commit now also goes ahead when the write's last beat is
taken in this cycle (``aw_take`` or ``w_take``). A beat can only be taken
while the registered readies are high, so this covers exactly the cycle in
which the core enters reset. A write whose beats are held during the reset
still waits for the release, as before. A CONFIG write lands in the clk_cfg
register. A command's toggle changes while the core's copy follows it in
reset, so it meets the reset, which leaves the state that the command would
(no open step, sticky bits clear). The bench expectation is unchanged. The
plan and the interface specification state the rule, and the core half of
``reset_cross`` is a sign-off bench run again.

Results
-------

The fix is commit a542b2a, and the sign-off bench run in commit f5576df.

.. list-table::
   :header-rows: 1

   * - check
     - before (250c8aa)
     - after (f5576df)
   * - ``make check-reset-cross``, core reset, 31 CONFIG writes
     - fail at offsets -1 and 0
     - pass, 5 taken before the reset, 5 while it was asserted, 21 after it
   * - ``make check-reset-cross``, core reset, 31 commands
     - fail at offsets -1 and 0
     - pass, as above
   * - ``make check-reset-cross``, configuration reset, 62 cases
     - pass
     - pass
   * - ``make check-reset-cross`` with ``PLANT=reset_config`` and
       ``PLANT=reset_command``
     - not run
     - fail as they must, at offset 4 for both resets
   * - ``make check-reset-random`` (3 seeds, 3 runs)
     - not run
     - 9 of 9 pass
   * - ``make check-random-start`` (3 seeds, every top run)
     - not run
     - 45 of 45 pass
   * - ``tb/run.sh top faults`` (Verilator)
     - not run
     - 23 of 23 pass, the planted faults failing as they must
   * - ``signoff run --only bench`` at tva_top (``-j 4``)
     - core half not a bench run
     - pass, 17 of 17 items in 91 s, 13 runs, SIGNOFF PARTIAL
   * - ``signoff run --only coverage,mutants`` at tva_top (``-j 4``)
     - not run
     - coverage 4 of 4 items passed in 162 s, mutants 30 of 30 and 20 of 20
       caught in 646 s

The bench figures were unchanged: 525 cycles a head on the worst depth-8
tree and 481 on the random one.

Note that ``check-random-start`` splits each run of the design file at its
spaces, so it runs ``+test=reset_cross`` with both domains and a workload run
with a bare ``+domain`` argument where the design file lists the two halves.
Both halves were therefore run from random starts, and the 45 count these
extra runs.

Not run
-------

The RTL change is after the freeze, so the synthesized netlist and the layout
of commit c6c2314 no longer match the RTL. Synthesis, the layout,
equivalence, the gate-level simulations and the whole sign-off were not run
again. The tile is unchanged.
