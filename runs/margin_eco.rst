Margin ECO on the release 1.0 database (release 1.1)
===================================================

Release 1.0 met every sign-off bar, but with little margin for a top
that times the block flat: hold at FF was +3.5 ps in shift and capture
and +4.3 ps in func and mbist, and a flat top reads hold inside a block
4 to 6 ps worse than the block alone. Its memory clocks were also slow.
Each memory's clock pins hung on the last ``BUFx2`` of the delay chain
that the tree stage builds for the memory lead (``flow/cts.tcl``), which
drives 25 fF on a free-list RAM and 50 fF on a register file. At SS,
``clock_delay_2595213/Y`` read 315 ps against the 320 ps limit, the
register files' ``rclk`` and ``wclk`` pins 232 to 237 ps and the free-list
clocks about 120 ps, above the memories' own default max transition of
227 ps.

The ECO is a script on the release 1.0 database (``eco/margin.tcl`` and
``eco/margin_route.tcl``, ``make margin``), with its own build folder
(``build/kurrajong_rss_margin``) and sign-off configuration
(``signoff/kurrajong_rss_margin.toml``). The RTL, constraints and flow
scripts of 1.0 are unchanged, so ``make signoff`` still rebuilds 1.0.

Changes
-------

Each memory clock net gets a driver of its own next to the memory's
pins, which takes the pins over from the ``BUFx2``. The script tries
``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` in turn and keeps the
first whose pins see 70 ps or less at SS without wire. The free-list RAMs
took ``BUFx4f`` and the register files ``BUFx8``:

.. code-block:: text

   memory clock net5211  2 pins, memory_clock_driver_012716 BUFx8_ASAP7_75t_L: slew 236.8 to 61.9 ps, arrival 401.4 to 325.9 ps at SS, pins only
   memory clock net5209  1 pins, memory_clock_driver_212718 BUFx4f_ASAP7_75t_L: slew 120.1 to 57.7 ps, arrival 379.1 to 362.6 ps at SS, pins only

The register files are then clocked about 75 ps earlier, which adds hold
margin on their inputs and takes setup margin from paths into them, none
of which was within 80 ps of the worst. Hold repair follows on the flow
constraints (``test_mode`` and ``scan_en`` free, so shift and capture paths
are repaired too), on the release's SPEF at SS and FF, to 14 ps with the
kit's delay cells allowed and no buffer on a path within 14 ps of setup:

.. code-block:: text

   margin slack of release 1.0
   ff  setup WNS   219.05 ps  TNS       0.00 ps  hold WNS     3.46 ps
   [INFO RSZ-0046] Found 66 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   margin slack after repair, new nets without wire
   ss  setup WNS    12.60 ps  TNS       0.00 ps  hold WNS    18.20 ps
   ff  setup WNS   219.79 ps  TNS       0.00 ps  hold WNS    14.01 ps
   margin: 80 cells added, 0 resized
     HB4xp67_ASAP7_75t_L        69
     BUFx8_ASAP7_75t_L           3
     BUFx4f_ASAP7_75t_L          8
   margin: 0 start cells moved

The fill cells are removed first and placed again at the end. Every start
cell is locked while the 80 new cells are legalized, each with one free
site on either side, and the script fails if any start cell moved. The
nets to route again are the new nets, the nets whose pins changed and
the nets of the new cells: 158 in all. Incremental global routing with
``-allow_congestion`` routed 153 of them (545 um), so that no untouched
net was ripped up for overflow, and before detailed routing exactly those
158 nets had no wires. Access points of every pin, the new cells' among
them, are written in the same session.

Incremental detailed routing
----------------------------

Before any router setting changed, two causes of the sixth route's failed
ECO were ruled out. The ECO session adds no shape to routed wires: the
repair reads SPEF written by another session, legalization moved no start
cell, and the incremental global route left every untouched net routed.
The router's markers come instead from reading routed nets back from the
database. ``drt::check_drc`` on a 20 um square of the untouched
``6_3_route`` (120 to 140 um by 100 to 120 um) found 38 markers (26
``Lef58EolKeepOut``, 8 metal spacing, 3 corner spacing, 1 end of line), 34
of them within 30 nm of an edge of the router's 3.99 um tiles (seven
gcells of 0.57 um). Over the die that is about 2,500, the count that the
sixth route's ECO kept through two passes. The sign-off routing check
leaves out such tile-edge markers of a bare ``drt::check_drc``, and both
it and drc passed release 1.0. The same check over the whole die was
stopped after 3 minutes at 45 GB.

Three attempts followed, each on the same placed and globally routed ECO
database (``7_margin_global.odb``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1. Incremental routing as in the release flow
     - ``detailed_route -droute_end_iter 2``, 10 threads
     - the first pass walked the whole die in 45 min 34 s (21.3 GB) and
       left 2,169 markers (984 M1 and 1,142 M2 metal spacing, 13 M2
       shorts, 9 M2 end-of-line keep-out); the second pass visited nearly
       every tile again and had cleared 12 after 11 min 42 s, and was
       stopped. The incremental passes may not rip up routed nets, so
       the tile-edge markers can't go, and from the fourth pass the router
       would rip up nets over the whole die.
   * - 2. Untouched nets held as special wiring
     - each untouched net made special for the run, its routing and guides
       set aside and its shapes copied as special wires, which the router
       takes as fixed, then restored unchanged
     - the first pass took 1 min 43 s at 4 threads and 7.3 GB and left 35
       markers, 1 after the fourth pass (an M2 short between the new net
       ``_46844_`` and the held net ``_47230_``), which the router can't
       clear since it may not move a held net. The router then stopped
       with a segmentation fault in ``updateDbAccessPoints``, writing back
       access points, which it has none of for the held nets' pins. With
       ``pin_access`` first in the same session, the first pass ran as
       slowly as in attempt 1 (10% in 2 min 56 s, 10.5 GB) and the run was
       lost with its shell. A second ``detailed_route`` in one session
       stopped with ``DRT-0053`` (updateGCWorker cannot find frNet).
   * - 3. Attempt 2 in rounds of one session each
     - access points written in the placement session and read by the
       router (``-no_pin_access``); a later round routes again the nets of
       the markers that the round before left, with every other net held
     - first round 6 min 12 s at 8 threads and 8.1 GB, 1 marker (the same
       short); second round, ``_46844_`` and ``_47230_``, 1 min 10 s and
       0 violations. This is the committed script. Its result fails sign-off
       on ten corner-spacing faults (below).
   * - 4. As 3, with the nets near a changed net left ordinary
     - untouched nets with a shape within 1 um of a changed net's guides
       (6,465 of 63,176) not held, so that the router checks corner
       spacing against them
     - the first pass left 684 markers (312 M3 and 63 M4 end-of-line
       keep-out, 103 M2 and 56 M1 metal spacing), the tile-edge markers of
       the near nets, and the round stopped with ``DRT-1231`` (a pin
       without an access point) 2 min 43 s into its second pass. Not
       committed (the script of attempt 3 stands).

Cause of the tile-edge markers
------------------------------

A cause inside the release 1.0 flow was tested before any further
routing. ``flow/detail_route.tcl`` writes ``6_2_detail_route.odb`` straight
after ``detailed_route``, runs ``check_antennas`` and then writes
``6_3_route.odb``. OpenROAD's antenna checker can call ``odb::orderWires``,
which rewrites a net's wire encoding, and the public OpenROAD issue
"extract_parasitics corrupts the routing it measures: odb::orderWires()
re-encode is not geometry-preserving" reports that call turning a clean
route into one with hundreds of violations. If the antenna check did that
here, the ECO would read wires that the router never wrote. The tests,
run on the eighth route's build (scripts in the development area, not
committed; each a session of its own at 2 threads):

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``drt::check_drc -box {120000 100000 140000 120000}`` (the 20 um
       square, in database units) on ``6_2_detail_route.odb``
     - 38 markers in 27 s: 26 ``Lef58EolKeepOut``, 8 metal spacing, 3
       corner spacing, 1 end of line
   * - the same on ``6_3_route.odb``
     - 38 markers in 29 s, on the same nets; a few end-of-line keep-out
       boxes differ in extent
   * - ``6_2_detail_route.odb`` read, ``check_antennas`` alone (0
       violations, 38 s), ``write_db``, then the same square
     - 38 markers, the same report byte for byte as
       ``6_2_detail_route.odb``
   * - ``isWireOrdered`` on every wired net before and after that
       ``check_antennas``
     - 0 of 63,204 before and after; the four nets of the square's first
       markers kept their shape counts (46, 35, 890, 470)
   * - ``NETS`` section of the DEF written from ``6_2_detail_route.odb``,
       from it after ``check_antennas``, and of ``6_3_route.def`` and
       ``6_final.def``
     - identical (same ``md5sum``)

The markers are therefore in the database as the router wrote it, before
any antenna check, and the installed build's ``check_antennas`` changes
no wire of this design. No database of the 1.0 flow is written after an
extraction either: ``flow/eco.tcl`` writes ``6_final.odb`` before
``extract_parasitics``, and ``flow/final.tcl`` writes none. The cause is
elsewhere, between the router's own view of its wires at the end of a
run and what it reads back from the database; it was not found further.

Attempt 5, an incremental route with every net ordinary on the router's
own wires from ``6_2_detail_route.odb``, was not run: its premise, that the
wires of ``6_3_route.odb`` and ``6_final.odb`` differ from the router's,
does not hold, and attempt 1 already routed with every net ordinary on
those same wires.

Results
-------

The committed script (attempt 3) was run in a new checkout of commit
1896530 whose build folder had been empty at the start of the release 1.0
rebuild (below), with ``make margin-signoff SIGNOFF_ARGS=--record`` at 8
threads and 14 for routing. Step times: read 52 s, memory clocks 1 s, hold
repair 11 s, legalization 2 s, incremental global routing 2 s, pin access
174 s, first routing round 3 min 24 s (190 s in the router), second round
33 s, fill and write 14 s. The router ended with no violation, the same
80 cells and 158 nets as the development run, and the same short in the
first round.

``signoff run signoff/kurrajong_rss_margin.toml -j 8 --record``:

.. code-block:: text

   FAIL  frozen       1 frozen.except names that match no change: FILLER_*
   FAIL  routing      rules/Corner_Spacing/M2: 5, M3: 4, M4: 1, for example _47228_ and _47230_ at 169.404 68.211 um
   FAIL  drc          rule/M2.S.6: 1 at (110.87, 94.13); rule/M3.S.6: 2 at (70.08, 108.61), (66.48, 109.95)
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL kurrajong_rss_margin (not signed off): 25 passed; failed: frozen, routing, drc

The frozen check found the fill unchanged, so its exception for fill cells
matched nothing; it was taken out of the configuration afterwards. Its
figures: 80 cells added, 0 resized, 0 removed, 0 moved, 159 nets
rerouted. Run again without the exception (``--only frozen,goals`` on the
same database), frozen passed 6 of 6 items; goals failed there only because
that run computes no slack. Each of the ten routing faults lies between a net that the ECO
routed and a held net (or, for ``_47228_`` and ``_47230_``, a net of the
second round), and drc found three of them in its sampled windows: the
router checks no corner spacing against special wiring, which is how the
held nets reach it. Attempt 4 was meant to cure that. Every other check
passed, and so did every own check on the ECO's netlist (register names
9,292 of 9,292, 16 scan chains traced and shifted, MBIST with a fault in
each macro 12 passed, four-state outputs 11 passed, SLVT 0.10%, idle
11.4%, full load 80.52 mW against MBIST 72.29 mW, ``make
margin-transitions`` with memory clock pins at most 73.8 ps and the worst
pin at 84.6% of its limit). ``make margin-transitions-fails``, run on
the eighth route's build, rejected release 1.0 (memory clock pins up to
236.8 ps, 315.1 ps at ``clock_delay_2595213/Y``).

.. list-table:: Release 1.0 against the margin ECO (sign-off figures, FF hold and SS setup)
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO
   * - Setup at SS, every mode
     - +12.60 ps
     - +12.63 ps
   * - Hold at FF, func and mbist
     - +4.33 ps
     - +14.01 ps
   * - Hold at FF, shift and capture
     - +3.46 ps
     - +14.01 ps
   * - Hold at TT, every mode
     - +11.86 ps
     - +17.68 ps (shift, capture), +18.89 ps (func, mbist)
   * - Worst signal slew at SS
     - 315.1 ps (``clock_delay_2595213/Y``)
     - 270.8 ps (``_67092_/A1``, 84.6% of its limit)
   * - Memory clock pins at SS
     - 118.6 to 236.8 ps
     - 62.5 to 73.8 ps
   * - Memory clock insertion at SS (mean)
     - 400.0 ps
     - 363.3 ps
   * - Idle against full-load cell power
     - 11.1%
     - 11.4%
   * - Full load, MBIST
     - 80.48 mW, 72.26 mW
     - 80.52 mW, 72.29 mW
   * - IR drop, VDD
     - 1.90%
     - 1.90%
   * - Placed cells, cell area
     - 62,012, 9,245.4 um2
     - 62,092, 9,253.9 um2
   * - Nets routed again
     - (full route)
     - 159
   * - Routing faults in sign-off
     - 0
     - 10 corner spacing
   * - Run time
     - 2 h 33 min to the GDS
     - about 8 min from the 1.0 database

The slew and insertion figures come from ``scripts/transitions.tcl`` and
``scripts/clock_insertion.tcl`` on each database's SPEF. Hold at FF by
mode on the ECO's database (sign-off): func +14.01 ps, shift +14.01 ps,
capture +14.01 ps, mbist +14.01 ps.

Release 1.0 rebuilt
-------------------

The checkout for the ECO was made at commit 0e0e523 with an empty build
folder and an empty ``HOME``, and ``make eco final gds`` rebuilt release
1.0 in it in 2 h 57 min (its detailed routing was paused for 38 minutes
while a development run of the ECO had the memory). ``1_synth.v``,
``4_scan.v``, ``6_3_route.def``, ``6_final.def`` and ``6_final.v`` equal
the eighth route's (``sha256sum``). The checkout was then moved to commit
1896530, which changes no file of the 1.0 flow.

Not done
--------

- The ECO is not signed off, so there is no release 1.1: release 1.0
  stays the signed-off release. Four attempts at the ECO's detailed
  routing are recorded above. Attempt 3 ends with no router violation,
  and its first pass visits every tile in under four minutes with nothing
  to do away from the changed nets, but it leaves ten corner-spacing faults that the
  router does not see.
- ``signoff run --release``, ``make handoff RELEASE=1.1`` and the
  integration figures of 1.1 views were not run, since the ECO failed
  sign-off. The drc check read its usual 57 of 285 windows; no further
  seeds were run (``scripts/drc_windows.py`` lists the windows that runs
  read: 56 distinct windows in the eighth route's run, none in the die's
  bottom five rows of windows but one).
- The sign-off run wrote its figures to that checkout's
  ``runs/signoff.csv``; they are not committed, since the run failed.
