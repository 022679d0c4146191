flat_plant_1: flat timing on a planted SPEF entry
=================================================

Since the timer's note of a capacitor between two nodes of one net went to
the report instead of the unmatched count (top_route_6), no session of the
flat timing had failed on a real unmatched entry. We planted one on the final
layout of top_route_6. In a copy of the top's SPEF the ``*D_NET`` line of
``_060770_`` (``*60157``) was renamed ``_060770_planted``, a name the netlist
lacks, and func at SS was timed once on the copy and once on the unchanged
file. Nothing else differed between the two sessions.

The planted session failed, but it counted the one entry twice. The session
reads the top's SPEF a second time after the constraints, to time the loads
on the output ports, and the count of each reading was added up. A second
copy with four planted entries (two nets renamed, one connection to a pin that
does not exist, and one net whose name and pins are all unknown) read 6. The
timer reports every net that it finds by its pins under another name in a
single note with their count, and the script counted lines, so those two nets
gave 1. The failure line also gave no name, only the count.

Fix
---

The script now counts the entries of each note (the note of nets found by
their pins gives its own count), counts the top's file once (the second
reading adds only what the first lacked), and names the first unmatched
entry in the summary line. ``make check-flat-plant`` repeats the plant from
the build folder. It renames the middle ``*D_NET`` of ``build/tva_top/6_final.spef``
in a copy under ``build/flat_plant``, times func at SS on it and fails unless
the session fails with exactly one unmatched entry that names the planted
net. It fails when the top's SPEF is missing. With the planted name set to
the net's real name (``PLANTED_NET=_058703_``) the session passes, and the
target then failed with ``flat timing passed with a planted SPEF entry``.

.. list-table::
   :header-rows: 1

   * - SPEF of the session, func SS
     - before (15f10a3)
     - after (5d4087b)
   * - unchanged
     - PASS
     - PASS
   * - one net renamed
     - FAIL, 2 entries, unnamed
     - FAIL, 1 entry, named
   * - four entries planted
     - FAIL, 6 entries
     - FAIL, 4 entries
   * - ``make check-flat-plant``
     - not there
     - pass (the session fails on ``flat_plant_no_such_net``)

Summary lines after the fix, the first of the copy with one net renamed::

  flat func ss FAIL setup_wns_ps 3.1 setup_tns_ps 0.0 hold_wns_ps 19.6 hold_tns_ps 0.0 unannotated 0 (1 unmatched SPEF entry, first STA-3499 1 net(s) that the design names otherwise are found by their pins, as _060770_planted (_060770_). OpenSTA passes them by)
  flat func ss PASS setup_wns_ps 3.1 setup_tns_ps 0.0 hold_wns_ps 19.6 hold_tns_ps 0.0 unannotated 0

The reports of the two sessions differ only in the input's name, the output
folder and the lines of the planted note. The slacks are the same because the
timer still annotates a net that it finds by its pins, so the session fails on
the name alone.

Not checked
-----------

Only func at SS was run. An entry planted in the tile's SPEF was not tried,
and would count 16 times, once for each tile instance that reads the file.
