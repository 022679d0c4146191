random_start_1: one run for each entry of the bench's plusargs
==============================================================

``make check-random-start`` runs every run of the top bench on the RTL from
random start states. It took the runs from the bench's plusargs in
``designs/tva_top.json``, joined them with spaces and split them again in the
shell, so an entry of two arguments became two runs (top_reset_cross_1 notes
this for the two halves of ``reset_cross``). The first argument then ran
without the second, and the second ran alone with the default test. The list
was also read when make parsed the file, so a missing design file gave an
empty list and a pass.

Fix
---

Python now prints one entry a line into ``build/checks/random_start/runs.txt``
and the shell reads it line by line, so every entry is one run with all its
arguments. ``TOP_BENCH_JSON`` names the design file (``designs/tva_top.json``
by default). The check fails when that file or the list is missing, and it
ends with a count of the runs and failures. Runs of one argument keep their
log names.

Check on a planted entry
------------------------

A copy of the design file in the build folder holds one entry,
``+test=reset_core +plant=reset_short``, whose planted fault shortens every
reset pulse of the run and must fail it. One seed was run
(``RANDOM_SEEDS=1``), with the old recipe pointed at the same copy::

  pass +test=reset_core from start 1
  pass +plant=reset_short from start 1

The old splitting made two runs, the second a workload run with a fault that
does not act there (``FIGURE cycles_per_tree 525``, ``BENCH PASS``), and the
check passed. The new recipe on the same copy::

  FAIL +test=reset_core +plant=reset_short from start 1: build/checks/random_start/reset_core_plant=reset_short_1.log
  1 of 1 runs from random starts failed

The log gives 13 errors, ``AXI4-Lite port active in reset`` in the
configuration reset and ``core port active in reset`` in the core reset, as
the planted fault must. A copy with the good entry
``+test=reset_cross +domain=core`` passed as one run, and its log has the core
reset's lines alone, so ``+domain=core`` arrived::

  pass +test=reset_cross +domain=core from start 1
  0 of 1 runs from random starts failed

.. list-table::
   :header-rows: 1

   * - design file, seed 1
     - before (d048022)
     - after (eeef0fd)
   * - ``+test=reset_core +plant=reset_short``
     - two runs, both pass
     - one run, FAIL
   * - ``+test=reset_cross +domain=core``
     - two runs (not run)
     - one run, pass
   * - missing file
     - no run, pass
     - fails, ``missing build/no_such.json``

Not run
-------

The whole check on ``designs/tva_top.json`` (12 runs for each of 3 seeds) was
not run again. Its entries are all of one argument now, so it makes the same
runs, under the same log names, as before.
