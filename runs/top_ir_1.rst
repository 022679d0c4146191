top_ir_1: the top's power grid over the center memories
=======================================================

top_signoff_2 read a static drop of 11.73% on VDD and 9.30% on VSS, against
the top's share of 2.5%, worst on the bitmap memory of the tree unit. We found
where the drop accrues, redesigned the grid over the four memories of the center
column and rebuilt the top from the floorplan (commit b2436a3). Every figure
below comes from the sign-off command's ir check alone (``--only ir``, at
``-j 4``), with each tile counted at the 5.12 mW of its own power run. Before is
the layout of top_route_3, rebuilt at commit e1ba638 (DEF identical to the one
top_signoff_2 read), and after is the rebuilt layout.

::

   before: fail drop/VDD: 11.733 % (at most 2.5), 82.1 mV at u_tree.u_bitmap.u_macro (688.468, 147.744)
           fail drop/VSS: 9.296 % (at most 2.5), 65.1 mV at u_tree.u_bitmap.u_macro (688.468, 147.744)
   after:  pass drop/VDD: 1.2353 % (at most 2.5), 8.65 mV at clk_tile_tap_3 (1113.21, 92.07)
           pass drop/VSS: 2.1617 % (at most 2.5), 15.1 mV at u_tree.u_desc.u_macro (685.555, 165.648)

Cause
-----

The drop sat on the center column's memories. In sign-off's power each of them
draws 5.5 to 8.3 mW (the bitmap memory 11.9 mA), and the analysis feeds a
memory at the middle of each of its M4 supply pins. Their grid was the hub
memories' grid, M5 straps every 5.4 um a net, which crosses an 8.36 um wide
memory once or twice. Global route then thinned the M5-to-M8 stacks over every
memory to each third M8 strap, so the bitmap memory reached M8 through two
stacks on VDD and four on VSS. A stack has four cuts on each of V5, V6 and V7,
about 7 ohms, and the worst one carried 6.4 mA.

To split the drop by layer we ran sign-off's own analysis again, once for each
group of layers with that group's resistance set to almost nothing. The drop
that disappears is the group's share. The shares of one point need not add up
to its drop, because the currents take other paths when one group is ideal.

.. list-table:: Drop before the change, and the share of each group of layers (mV)
   :header-rows: 1

   * - point
     - drop
     - bump to M8 (M9, V8, M8)
     - stacks (V5 to V7)
     - M5, V4 and M4 pins
     - rails (M1 to M3)
   * - bitmap memory, VDD
     - 82.1
     - 8.0
     - 42.7
     - 32.7
     - 0.6
   * - bitmap memory, VSS
     - 65.1
     - 10.9
     - 37.0
     - 23.1
     - 1.4
   * - descriptor memory, VSS
     - 42.8
     - 9.6
     - 19.4
     - 17.0
     - 1.3
   * - score memory 0, VSS
     - 21.9
     - 6.7
     - 9.3
     - 7.8
     - 1.1
   * - hub memory (u_hub_1.u_kmem), VSS
     - 9.3
     - 3.3
     - 3.2
     - 4.0
     - 0.2
   * - worst cell, VDD (hub 3 beside its memories)
     - 8.9
     - 2.6
     - 0.8
     - 2.1
     - 7.6

So the stacks and the M5 straps over the small memories made most of the drop.
M9 and M8 between the bumps and a memory gave up to 11 mV, and the cells' rails
matter only at the rows that end beside a hub memory, where the worst cell
lies both before and after.

Fix
---

Over the four center memories the M5 straps now repeat every 0.54 um a net,
every crossing with an M8 strap of the same net has a stack, and a stack may
have eight rows of cuts. Eight rows make an M6 pad 0.614 um tall, under the
0.64 um of M6.W.2. The hub memories keep their grid and its thinning, since the
east tiles' nets cross them on M6. M9 straps are 2.0 um wide instead of 1.6,
the most that M9.W.5 allows. Their middles, and so the bump points in
``signoff/tva_top.toml``, are unchanged (``flow/tva_top/bumps.py`` writes the
same points from the new DEF).

.. list-table:: Stacks over the center memories (VDD / VSS)
   :header-rows: 1

   * - memory
     - before
     - after
   * - bitmap (fakeregfile_64x64)
     - 2 / 4
     - 75 / 90
   * - descriptors (fakeram7_64x28)
     - 3 / 3
     - 54 / 27
   * - each score store (fakeram7_256x32)
     - 6 / 6
     - 120 / 120

Each step was judged on the drop map. We ran sign-off's analysis on the
clock-tree database with the new grid added by hand, with the powers of a
partial run in which the tiles had no power, so these are estimates.

.. list-table:: Steps, worst memory
   :header-rows: 1

   * - grid over the center memories
     - VDD
     - VSS
   * - M5 every 1.08 um, a stack at every crossing, four rows
     - 1.48% (descriptors)
     - 2.91% (descriptors)
   * - as above, eight rows
     - 1.31%
     - 2.60%
   * - M5 every 0.54 um, eight rows
     - not run
     - 2.22%

The descriptor memory then limits VSS. It is 6 um tall, so a single VSS strap
of M8 crosses it, and it lies at the north edge, 27 um from the nearest column of
VSS bumps. Halving the resistance of M9 in the analysis took 1.5 mV off it,
which led to the wider M9 straps. The bump model was left as it is.

The first build put the denser grid (M5 every 1.08 um, four rows) into the
floorplan. The placer reads the grid in its routing estimate, so placement came
out different from iteration 120 of the first global placement on, the clock
tree ended at -33.4 ps setup (+12.6 ps before), and the ECO stopped:

::

   eco: before: ss setup -49.7 hold 10.1, ff setup 173.0 hold -16.1
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Global route therefore replaces the floorplan's grid over the center memories
with the new one, by pdngen with the existing grid defined, in the same block
that thins the stacks over the hub memories. Placement is then the same as
before (identical logs of all three placement steps). The wider M9 straps
change the timing estimates slightly, so the repairs after the clock tree ended
at +5.0 ps setup instead of +12.6 ps, but the final layout meets timing as
before by the flow's extraction. Away from the center memories, pdngen at
global route left the grid as it was: the shapes there after it are those
before it, less the 2,576 that the thinning removed.

Results
-------

::

   route: 2576 grid vias and fill over the hub memories removed
   route: 962 grid shapes over the center memories replaced
   route: 117 congested gcell edges
   route: call 1 leaves 0 markers
   eco: before: ss setup 0.2 hold 18.0, ff setup 192.6 hold 0.8
   eco: after: ss setup 4.7 hold 18.0, ff setup 193.6 hold 10.1

.. list-table:: Worst drop by region (mV, share of 0.7 V in brackets)
   :header-rows: 1

   * - region
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - bitmap memory
     - 82.1 (11.73%)
     - 4.7 (0.67%)
     - 65.1 (9.30%)
     - 10.6 (1.51%)
   * - descriptor memory
     - 42.7 (6.09%)
     - 7.1 (1.02%)
     - 42.8 (6.12%)
     - 15.1 (2.16%)
   * - score memories, worse one
     - 17.9 (2.55%)
     - 2.3 (0.33%)
     - 21.9 (3.13%)
     - 6.0 (0.86%)
   * - hub memories, worst
     - 8.8 (1.26%)
     - 8.0 (1.15%)
     - 9.3 (1.32%)
     - 9.0 (1.29%)
   * - cells of the west end
     - 3.1
     - 3.0
     - 2.7
     - 2.5
   * - cells of groups 0 to 3, worst
     - 8.9 (1.27%)
     - 8.7 (1.24%)
     - 9.4 (1.34%)
     - 8.7 (1.25%)
   * - cells of the center column
     - 6.0
     - 4.9
     - 7.9
     - 6.9
   * - tiles' pins, worst
     - 4.4
     - 3.7
     - 5.9
     - 5.5

.. list-table:: The layout
   :header-rows: 1

   * - figure
     - before
     - after
   * - congested gcell edges after the last global route
     - 133 (2 over the center memories)
     - 117 (none over the center memories)
   * - M5 and M6 capacity at global route
     - 2,353,616 and 6,052,083 tracks
     - 2,330,095 and 6,044,525 tracks
   * - detailed route
     - 0 markers
     - 0 markers
   * - SS setup, FF hold, flow extraction (ps)
     - +5.2, +10.2
     - +4.7, +10.1
   * - instances, utilization
     - 1,632,601, 76.3%
     - 1,628,910, 76.4%

The same split on the new layout shows where the rest of VSS's drop lies. The
descriptor memory's 15.1 mV lose 9.4 mV with M9, V8 and M8 ideal, 9.2 mV of it
with M8 alone, 2.7 mV with the stacks ideal and 7.1 mV with M5, V4 and the M4
pins ideal. The bitmap memory's 10.6 mV lose 7.9, 1.5 and 4.6 mV. The next
gain on VSS is therefore in M8 between the VSS bumps and the center column.
At a pitch of 5.4 um a net its straps can widen only from 1.6 to 1.7 um before
the 1.0 um spacing of wide M8 binds.

Not checked
-----------

DRC was run on 43 windows of 10 by 10 um cut from the final GDS, over the
center column from y = 44 to 174 um, over a hub memory, over a tile and over
logic, with the kit's deck as sign-off runs it. Beyond the classes that stock
blocks break, only latch-up markers at a window that cut a tile's cells without
their taps showed. The same cut found a planted M6 shape 0.7 um tall and two V6
cuts 0.03 um apart. The sign-off command's DRC (``--only drc -j 4``, 1 h 31 min) then passed on
the final GDS:

::

   PASS  drc          3 of 3 items passed, 5457 s
         note: the deck ran on 483 of the die's 2413 windows; --seed draws others
         note: 223180 markers lie in 15 rules that stock blocks break too, and are not judged

It samples windows, so not every stack was judged there, and other draws were
not run. With the pending row removed, the ir check passes alone (``PASS ir 2
of 2 items passed``).

The layout has not been through the whole sign-off. Timing, slew and clocks at
sign-off, flat timing, the netlist simulations and the target checks were not
run on it, so the open misses of top_signoff_2 (setup, hold, slew, port skew)
are still to be judged on this layout. Current density is not judged by the
command and was not looked at. The tile's own drop (0.155% in tile_signoff_2)
adds to the top's on the tiles' cells. The analysis feeds each memory at the
middle of its pins, so the real drop inside a memory is not known, and the
grid over the center memories is denser than a distributed load would need.
