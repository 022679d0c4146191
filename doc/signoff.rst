Lacombe-TVA sign-off
====================

The hard macro is signed off level by level. The tile is hardened once and
judged alone, and the top is judged with the 16 tiles as blocks, timed by the
tile's Liberty views. The sign-off command checks each level against its
limits in ``signoff/``. A few targets lie outside what it measures, and our own
scripts cover them: timing of the whole macro flat across both levels, the
targets of the statement of work that the command does not read, three
simulations on the final netlists and the reset runs of the RTL from random
start states. The design is signed off when one
``make signoff`` ends with every step passed.

Whole run
---------

``make signoff`` builds both levels to GDS from a clean checkout and then runs
every check, one after the other:

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
   * - ``build-tile``, ``build-top``
     - the tile to its final database and GDS, then the top to its final
       database and GDS
   * - ``final-tile``, ``final-top``
     - ``make tile-final`` and ``make top-final``: the final report of each
       level, which fails on open constraints, the grid, placement and any
       slew, capacitance or fanout miss. The report keeps its exit status
       beside its summary, so a miss fails this step on every run but never
       stops the GDS, views and sign-off that follow.
   * - ``views``
     - ``make views``: the views of both levels, each Liberty view held to its
       routed level (see below), and the committed LEF and Liberty views
       refreshed under ``views/``. The step fails if that changes a committed
       view.
   * - ``signoff-tile``, ``signoff-top``
     - the sign-off command on each level, into ``build/signoff/tva_tile``
       and ``build/signoff/tva_top``, on ``SIGNOFF_JOBS`` cores (4 unless
       set) and with ``SIGNOFF_FLAGS``. The release run is
       ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``, which
       applies the release bars at both levels and compares both levels'
       figures with ``runs/signoff.csv``. The sign-off command refuses
       ``--record`` together with ``--release`` (SIGNOFF ERROR: the record is
       written in a run of its own), so the record comes from an earlier
       recorded run.
   * - ``flat-func_ss``, ``flat-func_ff``, ``flat-shift_ss``, ``flat-shift_ff``
     - flat timing, one session a mode and corner
   * - ``check-targets-tile``, ``check-targets-top``
     - ``scripts/check_targets.py`` on each level's final DEF
   * - ``reset-x-rtl``, ``reset-x-netlist``, ``reset-random``, ``scan-tile``,
       ``scan-top``, ``latency-netlist``
     - the four-state reset, random-start reset, scan shift and score latency
       simulations of ``tb/checks.mk``

The sign-off runs go one at a time, because a whole run of the top takes most
of the machine's memory. A failed step never stops the steps after it, so
that every result is seen in one run. Each step's output is kept in
``build/signoff/steps/STEP.log``, and the run ends with one table of all steps
(also in ``build/signoff/steps/summary.txt``) and fails if any step did not
pass. A sign-off run passes only with SIGNOFF PASS. SIGNOFF OPEN, where every
miss is on the pending list, is shown as OPEN and kept apart from FAIL, but
it does not pass either. The whole run takes several hours, most of it in
routing and in the top's sign-off.

Every step can also run alone, for example ``make flat-func_ss``,
``make flat-timing`` (all four sessions), ``make check-targets-tile`` or
``make signoff-summary`` to print the table of the last run again. None of
them rebuilds a layout, and a missing final file fails the step.

Flat timing
-----------

The top's own sign-off times each tile by its Liberty view, so it leaves out
the paths inside the tiles and trusts the view's arcs. Flat timing reads both
final netlists and links the top with its hierarchy, so that every tile is an
instance of the tile's own netlist. The top's SPEF is read first and then the
tile's SPEF once for each instance (``read_spef -path u_tile_N``). A net that
crosses a tile's edge then carries the top's wire and the tile's wire in one
network. Each session loads one corner of the kit's LVT and SLVT cells with the
memories' Liberty (the tile's views are never read), and reads the mode's
constraints of the top (``constraints/tva_top/func.sdc`` or ``shift.sdc``) on
the built tree with propagated clocks. The inputs of a gate are timed one
by one, as sign-off's timer times each level and as the views are written.
The router can instead time inputs that carry one signal as switching
together, and its setting for that lies with its other hooks in ``tools/``.
A session that names those hooks and lacks this one fails. The script is
``scripts/flat_timing.tcl``, run by the router.

A session fails on any of these:

- a missing input file
- a number of tile instances other than 16
- an instance without a timing model (taps, fill and decap cells have none
  and are left out)
- a SPEF name that matches no net or pin, or a read or link error
- a loaded driver without parasitics, or one annotated only in part
- a warning while the constraints are read, which is most often a name that
  matches nothing
- negative setup or hold slack in the session's mode and corner

Its report ``build/flat/MODE_CORNER.rpt`` lists the inputs with their dates,
the parasitics read, setup and hold WNS and TNS, and the ten worst paths of
each path group for setup and for hold. The one-line summary in
``build/flat/MODE_CORNER.summary`` is what ``make signoff`` shows.

Three cases need a word. Drivers without a load (unused outputs of full
adders, unread input ports) and the constant nets of tie cells are not timed,
so they are counted apart and pass without parasitics. Each tile's SPEF gives
two entries for the three top nets that join the tile's own scan chains,
because both of the tile's ports lie on one top net. The timer sums them, and
the report counts them. Finally, the port budgets of the top's constraints
count from the mean clock arrival at the registers, found by the sign-off
command's helper that the constraints source. At the top the tiles are
hardened blocks, whose registers the helper leaves out. In a flat session they
are registers like the top's, and on the final layout of top_route_2 they
pulled the SS mean from 551.1 to 599.1 ps, so the port paths failed by up to
-49.5 ps setup and -38.1 ps hold against budgets that were not the top's. The
session therefore reads a copy of the mode's constraints
(``build/flat/MODE_CORNER.sdc``) in which each ``at_mean_arrival`` is replaced
by the script's own ``flat_top_arrival``. That procedure takes the same
helper's list of registers, keeps the top's own (none under a tile instance),
and returns the register nearest their mean as the reference pin, as the
helper does. The report gives both means and the chosen register. A copy with
no budget to replace fails the session.

For a test on other files, the inputs can be named in the environment
(``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``, ``FLAT_TOP_SPEF``,
``FLAT_TILE_SPEF``, ``FLAT_SDC`` and ``FLAT_OUT``).

Views against the layout
------------------------

The top's sign-off times each tile by the tile's Liberty view, and chip
integration times the whole macro by the top's. A view that reads a port
faster than the layout hides a miss at the next level up, so every Liberty
view is held to the timing of the routed level it was written from.
``scripts/check_views.tcl`` does this in sta, the timer that the sign-off
command runs in OpenROAD, one session a level and corner. ``make views`` runs it after
each view is written (``make check-views`` runs it alone).

The session times the view first, as the one instance of a shell module with
the level's ports, and then the routed netlist on the final stage's extracted
parasitics. Both read the level's functional constraints without the port
driver, the port delays and the maximum delay on the reset ports, which are
budgets and no part of a view. Every port is then timed from an ideal clock
edge with no delay, with propagated clocks and 5 fF on the outputs. For each
port the session reads the worst setup and hold slack through it: at an input
that is the setup and hold of its port registers, at an output the latest and
earliest clock to output. It does so at input slews of 0 and 40 ps, so that
both the first point of each table and the interpolation between points are
checked. The difference, view minus layout, may be at most 2 ps in either
direction. The tables are exact at their points and linear between them, and
their error on the current layouts is below 1 ps (run views_1). The limit, a
quarter of the 8 ps hold uncertainty, leaves room for that error and still
catches the faults met so far, which were 9 and 65 ps.

Note that the view's setup and hold arcs contain the level's 5% derates, while
its clock-to-output arcs do not. The session applies the constraints' derates
to the view, as the next level's sign-off does, and the two then agree.
Ports without a path (the unread inputs, and ``scan_en`` and ``scan_mode``,
which case analysis holds in the functional mode) are listed and must be the
same on both sides.

A session fails on a missing input, an instance other than a tap or filler
without a timing model, a warning while the parasitics or constraints are
read, a view that does not link to the level's ports, a port timed on one
side only, no port compared, or a difference over 2 ps. Its report
``build/LEVEL/reports/views_CORNER.check.rpt`` lists every port, check and
slew with both slacks, and the one-line summary beside it is what ``make
views`` shows.

Targets outside the sign-off command
------------------------------------

``scripts/check_targets.py LEVEL DEF`` measures the targets below on a final
layout and ends with ``N passed, M failed``. The placed-design check in CI
(``scripts/check_layout.py``) holds the floorplan and scan rules before
routing. This one reads what the router delivered.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured as
   * - SLVT share, each level
     - at most 35%
     - cells whose master ends in ``_SL`` over all standard cells of the level's
       DEF. Taps, fill, decap and blocks are left out, tie cells count.
   * - tile utilization
     - 58% at synthesis sizing
     - the synthesized cells' area (each flop at the size of its scan twin)
       over the core area of the final tile, within half a point, and the
       flow's ``core_utilization``. The utilization of the final layout is
       printed beside it, with and without taps.
   * - channels
     - at most 10 um
     - along each side edge of a tile, at every row's height, the gap to the
       nearest tile, memory or row of cells across it, of which the widest
       counts. Blocks count with their 1.08 um halo, where rows stop. The
       channels between the tile rows are measured from tile to tile, since
       they keep rows for repair buffers.
   * - outline
     - exactly 7:1
     - the top's die area in database units
   * - clock-tree slew
     - the constraints' ``set_max_transition -clock_path``
     - no constraint of either level sets this limit, so the script reports
       N/A with that reason. Once a limit is set, the check fails until a
       measurement at every pin of the tree is written for it.

Static IR drop is measured by the sign-off command's ir check against each
level's ``ir_drop_pct`` (0.5% for the tile and 2.5% for the top), so no script
of our own measures it. The top counts each tile with the power of the tile's
own sign-off run, which the command finds under ``build/signoff``. A partial
run of the top (``--only ir``) in a build that holds no such report counts the
tiles at 0 mW and reads the drop too low, so the tile's power is measured first
(``signoff run signoff/tva_tile.toml --only power,lvs``, whose report names the
tile's GDS).

Checks seen to fail
-------------------

Every script was run on a bad input and failed. The target checks plant the
fault with ``--fault`` in the design as read.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - the tile's SPEF named by a file that does not exist
     - ``flat func ss FAIL (missing ...)``, exit 1
   * - flat timing
     - the top's SPEF given as the tile's
     - read error STA-1644 under ``u_tile_0``, exit 1
   * - flat timing
     - the top's netlist given as the tile's, so that ``tva_tile`` is unknown
     - link error ORD-2013, exit 1
   * - flat timing
     - constraints with a ``set_load`` on a port that does not exist
     - one warning (STA-0366) while reading the constraints, exit 1
   * - flat timing
     - a hooks folder without the flat-timing hook (``PNR_HOOKS``)
     - ``flat func ss FAIL (missing .../flat_timing.tcl)``, exit 1
   * - flat timing
     - the placed top before its clock tree, with placement estimates
     - setup and hold slack below -19 ns on one unbuffered clock net, exit 1
   * - target checks, tile
     - ``--fault slvt``, ``utilization`` (core 10% smaller), ``slew``
     - SLVT 100%, utilization 64.4% at synthesis sizing, and a clock-path
       limit without a measurement, each exit 1
   * - target checks, top
     - ``--fault slvt``, ``channel`` (tiles 4 and 5 moved 6 um east),
       ``aspect`` (die one unit wider), ``slew``
     - each fails its line, exit 1
   * - views against the layout
     - the tile's SS view with the first entry of one setup table 5 ps larger
       (``mrg_bank``)
     - ``mrg_bank setup 0 ps differs by -5.0 ps``, exit 1
   * - views against the layout
     - the tile's SS view as written before run views_1, with the stages'
       timing settings still in force
     - ``part_data[77] setup 40 ps differs by -64.8 ps``, exit 1
   * - views against the layout
     - the top's SS view written with the inputs of a gate that share one
       signal timed as switching together
     - ``cfg_awvalid setup 40 ps differs by -9.1 ps``, 45 checks over, exit 1
   * - views against the layout
     - the tile's SPEF named by a file that does not exist
     - ``views tva_tile ss FAIL (missing ...)``, exit 1
