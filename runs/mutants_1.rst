mutants_1: function checks and mutants of both levels
=====================================================

The sign-off command's lock, design, bench and mutants checks were run on both
levels as the RTL came together. Three findings changed the design or the
benches.

The top's mutants check failed before it drew a mutant: with no mutant on, the
workload run did not pass on the RTL as Yosys reads it. Only the root nodes
(place 0 of each group) came out right, and every LSE was right. The cause was
one line of the center core, a write of a probability byte at a variable offset
into the slot's packed probability word. The synthesized reading turns that
into a shift by a negative amount, which simulates as all X, so the
probabilities of places 1 to 3 reached the tiles as zero. Each byte is now
written at a constant offset, and all runs pass on both readings.

::

    ERROR mutants      0 of 1 items passed, 562 s
            error run: with no mutant on, run test=workload of tva_top_tb does not pass
            on the RTL as Yosys reads it: BENCH FAIL: cycle 199, worst_d8: egress beat 4
            differs ... 32 of 32 values differ

The tile's check passed with six survivors: three in the merge unit's
normalizing counts and three lost resets on stages whose upstream is reset.
Wider merge vectors from the model and a reset run with one-cycle and
six-cycle resets in mid-traffic catch all six. The top's check then passed
with five survivors, and a new case of extreme values, a run of 28 core resets
inside a group's QK slots and a throughput bound on the workload runs catch
four of them.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - tile
     - pass, 6 survivors
     - pass, 30 of 30 and 20 of 20 caught
   * - top
     - error (unmutated run fails)
     - pass, 30 of 30 and 19 of 20 caught

The one survivor left at the top is number 108, ``!slot_first`` stuck at 0 in
the PV slot's readiness term of the center core. We believe no reachable state
shows it: a group's later PV slots always find their bank clear, because the
bank's earlier group has been fed and merged before the group's first slot.
With the mutant switched in, the cycle counts of every top run were
unchanged. The proof in the check did not finish within its time, so the
mutant stays a survivor, and the logic is left as written.

The coverage, gate-level simulation and equivalence checks of the sign-off
command were not run.

The landing checks (``make test`` through ``.ci/run``, clean clone, empty
HOME) at commit 16a2976 gave::

    PASS  tile-function             30 s
    PASS  top-function             138 s
    PASS  tile-mutants              53 s
    PASS  top-mutants             1118 s
    PASS  tile-place                68 s
    PASS  tile-layout                2 s
    PASS  tile-layout-fault          2 s
    PASS  tile-equiv                21 s
    PASS  tile-early               149 s
    PASS  tile-views                41 s
    PASS  top-synth                 59 s
    PASS  top-early                153 s
    12 passed, 0 failed
