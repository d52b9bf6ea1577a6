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

The ECO is a set of scripts on the release 1.0 database (``eco/margin.tcl``,
``eco/margin_route.tcl``, ``eco/margin_extract.tcl`` and
``eco/margin_vt.tcl``, ``make margin``), with its own build folder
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
       0 violations. This was the script of commit 1896530. Its result
       failed sign-off on ten corner-spacing faults (below).
   * - 4. As 3, with the nets near a changed net left ordinary
     - untouched nets with a shape within 1 um of a changed net's guides
       (6,465 of 63,176) not held, so that the router checks corner
       spacing against them
     - the first pass left 684 markers (312 M3 and 63 M4 end-of-line
       keep-out, 103 M2 and 56 M1 metal spacing), the tile-edge markers of
       the near nets, and the round stopped with ``DRT-1231`` (a pin
       without an access point) 2 min 43 s into its second pass. Not
       committed.

Cause of the tile-edge markers
------------------------------

A cause inside the release 1.0 flow was tested before any further
routing. ``flow/detail_route.tcl`` writes ``6_2_detail_route.odb`` straight
after ``detailed_route``, runs ``check_antennas`` and then writes
``6_3_route.odb``. OpenROAD's antenna checker can call ``odb::orderWires``,
which rewrites a net's wire encoding, and the public OpenROAD bug report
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

Attempt 6: the whole placement routed again
-------------------------------------------

Since the cause lies outside the antenna check, the ECO now routes its
whole placement as the release 1.0 flow routes its own
(``eco/margin_route.tcl``): every signal and clock wire of
``7_margin_global.odb`` is destroyed (63,126 nets), the guides of the
incremental global route and the locked placement stay, and
``detailed_route`` runs with the 1.0 flow's layers and options and computes
pin access afresh. Then the antenna check, fill and
``7_margin_routed.odb``, written before any extraction. Every net is
ordinary, so the router checks every rule, corner spacing included,
against every neighbour. The router's log, at 8 threads (``-threads 14``, overridden by
``flow/kit.tcl``; commit 794b529
less its threshold-voltage step, in the development checkout whose release
1.0 build was described below):

.. code-block:: text

   margin: wires of 63126 nets destroyed
   [INFO DRT-0199]   Number of violations = 17047.    (0th optimization iteration, 24 min 08 s)
   [INFO DRT-0199]   Number of violations = 2124.     (1st, 35 min 35 s, peak 25.5 GB)
   [INFO DRT-0199]   Number of violations = 1306.     (2nd, 24 min 11 s)
   [INFO DRT-0199]   Number of violations = 22.       (3rd, 13 min 11 s)
   [INFO DRT-0199]   Number of violations = 3.        (4th guides tiles, 59 s)
   [INFO DRT-0199]   Number of violations = 3.        (5th guides tiles, 13 s)
   [INFO DRT-0199]   Number of violations = 0.        (6th stubborn tiles, 3 min 26 s)
   [INFO DRT-0267] cpu time = 12:51:28, elapsed time = 01:41:47, memory = 22772.41 (MB), peak = 25517.79 (MB)
   margin: detailed route ends with 0 router violations
   margin time detailed_route             6290.7 s
   [INFO ANT-0002] Found 0 net violations.

Release 1.0's own route took 1 h 30 min 51 s in five passes (17,181,
2,308, 1,349, 30, 0 violations) for 372,949 um of wire; the ECO's took
1 h 41 min 47 s for 373,014 um. Pin access took 2 min 47 s of it.

The whole sign-off run on that routed database (before the step below)
passed 27 checks, routing and drc among them, and failed only goals:
setup at SS was +8.19 ps against the goal of 12.5 ps. Routing again moved
the slack of paths near the limits by a few picoseconds both ways: the
worst setup path (``u_credit.st_in_use[127]`` to ``u_cache.read_pop``)
lost 4.4 ps, and hold at FF went from +14.01 to +10.24 ps in every mode,
mostly through the clock nets, which were routed again too. The frozen
check counted 80 cells added, none moved or removed, and 27,952 nets
rerouted: the nets whose wires differ from ``6_final.odb``, which is
fewer than all 63,126, since the router drew the rest as before.

Setup by threshold voltage in place
-----------------------------------

Setup is repaired on the routed database rather than before routing,
since a new route moves the slack by as much as a repair before it would
add. ``eco/margin_extract.tcl`` extracts the routed database in a session
that writes no database (35 s; its SPEF equals the final reports' except
for the date line), and ``eco/margin_vt.tcl`` reads both, takes every path
at SS within 16 ps of setup in func (10 paths), and puts each LVT
combinational cell on them into the SLVT flavour of the same cell, unless
one of its pins is within 16 ps of hold at FF. The two flavours' LEF
abstracts differ only in their implant obstructions (``LVTN`` and ``LVTP``
against ``SLVTN`` and ``SLVTP``, read for ``MAJx2`` and ``NAND2xp5``), so no wire, pin or place changes and the database is
not routed again:

.. code-block:: text

   margin vt: func slack before, setup bound 16 ps, hold bound 16 ps
   ss  setup WNS     8.19 ps  TNS       0.00 ps  hold WNS    22.93 ps
   ff  setup WNS   220.53 ps  TNS       0.00 ps  hold WNS    10.24 ps
   margin vt: 10 paths under 16 ps, 23 cells to SLVT
   margin vt: func slack after, 23 cells to SLVT
   ss  setup WNS    17.71 ps  TNS       0.00 ps  hold WNS    22.93 ps
   ff  setup WNS   220.53 ps  TNS       0.00 ps  hold WNS    10.24 ps
   SLVT cells 88 of 61768 (0.14%)

The first version queried hold between swaps and read a setup slack of
-549 ps after them, which a fresh session with the same 23 swaps did not
see (+17.71 ps); the committed script queries every candidate first and
swaps in one pass, and the final reports and sign-off time the result in
sessions of their own. No candidate was kept for hold, and none could be:
the script multiplies a pin's ``slack_min``, which OpenSTA gives in the
library's unit (ps), by 1e12, so every pin reads far above 16 ps (found
later, when the same rule went into the flow's ECO stage; a session on the
tenth route read ``slack_min`` of ``_55538_/Y`` as 80.84). The hold at FF
of release 1.1 is sign-off's figure of the result, +10.24 ps. The swaps take the
frozen check's resized count to 23.

Results
-------

The scripts of commit 794b529 were run in the development checkout: the
route above, then ``make margin-signoff SIGNOFF_ARGS=--record`` at 8
threads, which ran extraction, the threshold-voltage step, the final
reports of every mode, the GDS, the whole sign-off run and every own check
on the ECO's netlist. The sign-off run passed 26 checks and failed routing
and drc only because each found nothing under its pending row from attempt
3 (``nothing fails under the pending row ...: remove the row``); goals
passed 6 of 6 (setup +16.61 ps, hold +10.24 ps). With the two rows
removed, the whole run was made again on the same files (section Sign-off
of the candidate below). The own checks on the ECO's netlist all passed:
register names 9,292 of 9,292, 16 scan chains traced and shifted, MBIST
with a fault in each macro 12 passed, four-state outputs 11 passed, SLVT
0.14%, idle 11.4% (1.287 of 11.322 mW), full load 80.52 mW against MBIST
72.30 mW, and ``make margin-transitions`` with memory clock pins at most
70.1 ps and the worst pin ``_67092_/A1`` at 274.1 ps, 85.6% of its limit.

.. list-table:: Release 1.0, attempt 3 and release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - 1.0
     - Attempt 3 (1896530)
     - 1.1 (794b529)
   * - Setup at SS
     - +12.60 ps
     - +12.63 ps
     - +16.61 ps (capture), +17.27 ps (func, mbist)
   * - Hold at FF, func and mbist
     - +4.33 ps
     - +14.01 ps
     - +10.24 ps
   * - Hold at FF, shift and capture
     - +3.46 ps
     - +14.01 ps
     - +10.24 ps
   * - Hold at TT, every mode
     - +11.86 ps
     - +17.68 to +18.89 ps
     - +18.54 ps
   * - Worst signal slew at SS (``scripts/transitions.tcl``)
     - 315.1 ps (``clock_delay_2595213/Y``)
     - 270.8 ps (``_67092_/A1``, 84.6%)
     - 274.1 ps (``_67092_/A1``, 85.6%)
   * - Memory clock pins at SS
     - 118.6 to 236.8 ps
     - 62.5 to 73.8 ps
     - 62.3 to 70.1 ps
   * - Idle against full-load cell power
     - 11.1%
     - 11.4%
     - 11.4%
   * - Full load, MBIST
     - 80.48 mW, 72.26 mW
     - 80.52 mW, 72.29 mW
     - 80.52 mW, 72.30 mW
   * - IR drop, VDD and VSS
     - 1.90%, 1.83%
     - 1.90%
     - 1.90% (13.3 mV), 1.83%
   * - Placed cells, cell area, SLVT cells
     - 62,012, 9,245.4 um2, 65
     - 62,092, 9,253.9 um2, 65
     - 62,092, 9,253.9 um2, 88
   * - Cells added, resized, moved (frozen)
     - (release)
     - 80, 0, 0
     - 80, 23, 0
   * - Nets routed again (frozen)
     - (full route)
     - 159
     - 27,952 (whole placement routed)
   * - Routing faults in sign-off
     - 0
     - 10 corner spacing
     - 0
   * - Run time
     - 2 h 33 min to the GDS
     - about 8 min from the 1.0 database
     - about 1 h 52 min from the 1.0 database to ``7_margin.odb``: placement
       steps about 4 min (as in attempt 3), routing 1 h 46 min, extraction
       35 s, swaps about 70 s

Sign-off of the candidate
-------------------------

With the two pending rows of attempt 3 removed (``signoff/pending`` empty),
the whole run was made again on the same files of commit 794b529,
``signoff run signoff/kurrajong_rss_margin.toml -j 3 --record``, beside
release 1.0's detailed route in the clean checkout (below), in 49 min:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS kurrajong_rss_margin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal those of the run before (setup +16.61 ps, hold +10.24
ps, 80.525 mW, 373,014 um of wire) and are in ``runs/signoff.csv``. The
lock check is not applicable in a checkout outside the project's folder.
The own checks are those of the ``make margin-signoff`` run above, on the
same netlist. This is a development checkout whose 1.0 build was made from
an empty build folder at commit 0e0e523 (below), not the clean checkout
of a release run.

Hand-off views of the candidate
-------------------------------

``make handoff RELEASE=1.1`` in the same development checkout, at 8
threads beside release 1.0's detailed route, built every view from the
ECO's database and read each back in 11 min 27 s: 22 passed, 0 failed
(its summary was replaced by the release run's, with the same lines, in
``runs/handoff_1.1/summary.txt``). The timing models agree with
flat timing within 0.7 ps on their 15 arcs at each corner, and the
hand-off's own drop analysis reads 0.81% on VDD and 1.28% on VSS at its
estimate of the power.

One figure there disagrees with sign-off. The flow's shift report, which
the hand-off copies into ``timing/``, reads hold at FF of +3.32 ps on the
path from ``u_itable.table_entry[58][7]`` to ``scan_out[9]`` "without
scan_en", where sign-off's shift mode reads +10.24 ps as its worst (a
register hop) and +26.9 ps on that port (the ``output hold`` row for
``scan_out[9]`` in sign-off's ``timing/shift/FF/sta.tsv``). In release 1.0
the two worst readings were +2.26 and +3.46 ps.

Traced after the candidate's runs, by reading the effective constraints of
both. The port budgets take their clock from ``at_mean_arrival`` in the
sign-off command's SDC helper, which names as ``-reference_pin`` the
register whose clock arrival lies nearest the mean at every corner loaded
in the session. The flow's final report loads SS and FF in one session and
so takes one register for both corners: ``u_regs.return_event`` for the
core clock in shift (its FF arrival 256.5 ps against a mean of 251.0 ps in
the same report). Sign-off times one corner a session and takes a register
for each: ``u_regs.cfg_borrow[137]`` at FF in shift, ``cfg_borrow[197]``
at SS, and another at TT (``effective.sdc`` of each of sign-off's timing
folders). The output's hold is measured against a different clock pin, so
the port's slack differs while register-to-register hold agrees. The
hand-off's mode constraints are written from the flow's two-corner session
and carry its choice (``u_regs.return_event`` for ``scan_out[9]``); the
integration notes say so. Sign-off's figure is the one the ECO is judged
by. A one-corner session script written to reproduce sign-off's port path
found no path to the ``scan_out`` ports and was dropped; it is not part of
the repository.

drc beyond the sample
---------------------

Each drc run reads 57 of the die's 285 windows of 10 um. On the
candidate's GDS, which is the release's layout apart from header dates
(section Release 1.1), ``signoff run signoff/kurrajong_rss_margin.toml
--only drc --seed N`` ran for seeds 1 to 20, each with its own ``--out``,
beside other runs: at 3 cores 13 to 15 min each (seeds 1 to 4, 10 and 13
to 20), at one core 34 to 40 min (seeds 5 to 9, 11 and 12, beside the
release route and sign-off). Every seed passed (3 of 3 items), so no fault
was found to run against release 1.0.

With the whole run's windows, ``scripts/drc_windows.py`` counts 182 of
285 windows read (``runs/drc_windows_1.1.txt``): 56 from the whole run,
then 35, 19, 11 and 14 new for seeds 1 to 4, and 13, 8, 5, 2, 1, 2, 3, 2,
4, 2, 2, 1, 0, 0, 1 and 1 for seeds 5 to 20. The draw reached nearly
every window it picks by seed 16. With ``--def`` the script sorts the 103
unread windows: 44 lie at least half under a memory (all of them under
the eight free-list RAMs along the south edge), 32 in the top row or
the east column, which the die's edge cuts short, and 27 others, most of
them next to the memories on the west and south. Those 103 windows have
not been read by drc on either release; twenty seeds is the bound this
record set, and no more were run.

Attempt 3 in sign-off
---------------------

Attempt 3 was run in a new checkout of commit 1896530 with ``make
margin-signoff SIGNOFF_ARGS=--record``: 80 cells added, none moved, 159
nets rerouted, no router violation. Sign-off failed on frozen (a fill
exception that matched nothing, since removed), on routing (ten
corner-spacing faults, M2 5, M3 4, M4 1, for example ``_47228_`` and
``_47230_`` at 169.404 68.211 um) and on drc (three of them, M2.S.6 and
M3.S.6, in its sampled windows). Each fault lay between a net that the ECO
routed and a net held as special wiring, against which the router checks
no corner spacing. Every other check and every own check passed.

Release 1.0 rebuilt
-------------------

The checkout for the ECO was made at commit 0e0e523 with an empty build
folder and an empty ``HOME``, and ``make eco final gds`` rebuilt release
1.0 in it in 2 h 57 min (its detailed routing was paused for 38 minutes
while a development run of the ECO had the memory). ``1_synth.v``,
``4_scan.v``, ``6_3_route.def``, ``6_final.def`` and ``6_final.v`` equal
the eighth route's (``sha256sum``). The checkout was then moved to commit
1896530, which changes no file of the 1.0 flow.

Release 1.0 in a clean checkout
-------------------------------

For the release of 1.1, a new clone of commit f0756a8 with an empty build
folder and an empty ``HOME`` built release 1.0 up to global routing (48
min), and then ran ``make signoff``. Its first detailed routing was killed
by the kernel's out-of-memory handler 55 min in, while the ECO's sign-off
run (whose largest process took 13.5 GB) and its final reports ran beside
it (the router holds 24 to 25.5 GB of the machine's 47). A sign-off run
and a full detailed route must not share this machine. Started again with
only checks of a few GB beside it, the route ended and ``make signoff``
went on to the whole ``signoff run signoff/kurrajong_rss.toml``, the first
with the configuration split into common files:

.. code-block:: text

   PASS  record       25 of 25 items passed
   SIGNOFF PASS kurrajong_rss: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares its figures with release 1.0's in
``runs/signoff.csv``. ``1_synth.v``, ``4_scan.v``, ``6_3_route.def``,
``6_final.def`` and ``6_final.v`` equal the eighth route's
(``sha256sum``); the GDS files differ in their bytes, and are the same
layout apart from their header dates (``scripts/gds_same.py``, run after
the release of 1.1; section Release 1.1). Every own check of that ``make signoff`` passed, and it ended
with exit status 0 (idle 11.1%, full load 80.48 mW against MBIST 72.26 mW,
as in release 1.0).

Release 1.1
-----------

Release 1.1 was made in the clean clone of the section above, which had
built release 1.0 from an empty build folder. The clone was moved to
commit bdaa7d7, whose ``eco/``, ``flow/``, ``constraints/``, ``rtl/``,
``scripts/``, ``tb/`` and ``Makefile`` equal those of commit 794b529 (the
development run) and whose only ``signoff/`` change from 794b529 empties
``signoff/pending``. No stage of release 1.0 ran again. Each step ran with
an empty ``HOME``:

.. list-table:: Release run, commit bdaa7d7
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make margin-signoff SIGNOFF_ARGS=--record``: ECO placement
       (``eco/margin.tcl``)
     - 5 min 12 s
     - 80 cells added; ``7_margin_global.odb`` equal to the development
       run's (``sha256sum``)
   * - the same: detailed route of the whole placement
       (``eco/margin_route.tcl``, 8 threads)
     - 1 h 46 min (router 1 h 45 min 33 s, beside three drc seeds at one
       core each)
     - 0 router violations (12,160 / 1,697 / 1,083 / 22 / 3 / 3 / 0 at
       the end of each pass, as in the development run), 373,014 um of
       wire, 0 antenna violations
   * - the same: extraction, threshold-voltage step, final reports of the
       four modes, GDS
     - 7 min 17 s
     - the same 23 cells to SLVT; ``7_margin_routed.odb``,
       ``7_margin.odb``, ``7_margin.def`` and ``7_margin.v`` equal the
       development run's (``sha256sum``)
   * - the same: whole ``signoff run signoff/kurrajong_rss_margin.toml -j 8
       --record``
     - 21 min
     - SIGNOFF PASS, 28 passed; not applicable: lock, antenna, rebuilt,
       levels, faults, record. 157 of its 158 figures equal the
       development run's; the RTL simulation's run time differs.
       ``runs/signoff.csv`` was rewritten with the same values.
   * - the same: own checks on ``7_margin.v``
     - 13 min 44 s
     - every one passed: register names, scan trace and shift (16),
       MBIST with a fault in each macro (12), four-state outputs (11),
       SLVT 0.14%, idle 11.4% (1.287 of 11.322 mW), full load 80.52 mW
       against MBIST 72.30 mW, memory clock pins at most 70.1 ps, worst
       pin ``_67092_/A1`` 274.1 ps (85.6%); exit status 0
   * - ``signoff run signoff/kurrajong_rss_margin.toml --release -j 8 --out
       build/signoff/release_1.1``
     - 22 min 8 s
     - SIGNOFF PASS, 29 passed (record 25 of 25); not applicable: lock,
       antenna, rebuilt, levels, faults
   * - ``make handoff RELEASE=1.1``
     - 12 min 26 s
     - 22 passed, 0 failed; every line equals the development run's
       (``runs/handoff_1.1/summary.txt``)

The whole of ``make margin-signoff`` took 2 h 33 min 44 s, with a largest
process of 25.4 GB (the router). The release's ``7_margin.gds`` equals the
development run's record for record apart from the dates in its library
and structure headers (``make gds-same``, ``scripts/gds_same.py``; ``make
gds-same-fails`` saw it reject a copy of the release GDS cut off halfway
and one with a coordinate moved by one unit), so the drc seeds run
on the development GDS read the release's layout. In the same way, the
clone's ``6_final.gds`` of release 1.0 equals the eighth route's.

The lock check is not applicable in a clone outside the project's folder,
as for release 1.0, and the development checkout lies outside it too.
``signoff run signoff/kurrajong_rss_margin.toml --only lock`` in the
project's folder, at the same ``signoff/`` files, passed (1 of 1 items). Every figure above equals the README's 1.1 column,
which therefore holds for the release.

Open
----

- drc has read 182 of the die's 285 windows on release 1.1 (the whole run
  and seeds 1 to 20, all passing); 103 windows, most under the memories
  or on the top row and east column, have not been read on either
  release.
- Incremental detailed routing is still missed (attempts 1 to 4). The
  cause of the tile-edge markers in the router's own output was not found.
- The flow's shift report on the ECO reads hold at FF of +3.32 ps on
  ``scan_out[9]``, 6.9 ps below sign-off's worst shift hold (section
  Hand-off views of the candidate). Traced to the port budgets' reference
  register, which the flow's two-corner session chooses once and sign-off
  chooses at each corner; the hand-off's constraints carry the flow's
  choice.
- Hold at FF on release 1.1 is +10.24 ps, 0.24 ps above its goal and
  3.8 ps below the repair's 14 ps, since the whole route moved the clock
  wires. A hold repair after routing would need routing again; none was
  tried.
