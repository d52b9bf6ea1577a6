Setup margin in the ECO stage: the tenth route at commit 093f561
================================================================

The tenth route (``runs/tree_margin.rst``) met release 1.1's hold,
transition and tree-balance figures on the mended RTL and signed off, but
its setup at SS fell to +3.66 ps, where release 1.1 kept +16.61 ps and
its sign-off configuration carried a setup goal of 12.5 ps, so that the
hold repair lost no setup against release 1.0 (+12.60 ps). This record
gives the cause, the ECO stage's setup step, and the tenth route taken
through it (design review R30).

The figure on the tenth route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.0
     - Release 1.1
     - Ninth route
     - Tenth route (commit ce19019)
   * - Setup slack at SS, every mode
     - at least 12.5 ps
     - +12.60 ps
     - +16.61 ps (capture), +17.27 ps (func, mbist)
     - +12.34 ps
     - +3.66 ps (capture, ``cpl_ready`` to ``u_cpl_stage.tail[1]``),
       +5.18 ps (func, mbist)

``signoff/kurrajong_rss.toml`` now carries release 1.1's goal
(``[[goal]] setup_slack_ns``, at least 0.0125). Run on the tenth route's
files before any other change (``signoff run signoff/kurrajong_rss.toml
-j 4 --only timing,goals``, 18 min 40 s), it fails:

.. code-block:: text

   fail setup_slack_ns: 0.003656 (at least 0.0125)
   figures: period_ns=1 setup_slack_ns=0.003656 hold_slack_ns=0.012049 ...

The other goals of that run report errors only because their figures
(the bench's throughput and the die area) come from checks that
``--only`` left out.

Cause
-----

The 26 ps hold repair on the global routes added about 4,150 cells, and
its hold buffers sit on paths near setup: the worst path, ``cpl_ready``
to ``u_cpl_stage.tail[1]``, passes two ``HB4xp67`` (90.0 and 76.8 ps at
SS), and the next ones, from ``meta_data[288]`` to
``u_ingress.ing_slice``, pass three (245.7 ps). Setup after hold is
repaired on the global routes to a 5 ps margin, which ended at +1.80 ps,
and the ECO stage repairs setup to zero margin, so nothing brought setup
back. Release 1.1 had regained its setup with a threshold-voltage step
of its own (``eco/margin_vt.tcl``) that was not taken into the flow.

Flow change (commit 093f561)
----------------------------

The ECO stage has a setup step after its crossing-hold step
(``ECO_SETUP_VT``, 16 ps, set for every build in the Makefile and part
of the stage's stamp). In rounds, it finds the paths at SS within the
bound on the flow constraints, which leave ``test_mode`` and ``scan_en``
free and so cover every mode, and puts each LVT combinational cell on
them into the SLVT flavour of the same cell with ``replace_cell``. Hold
buffers, clock-net cells, clock gates and sequential cells stay. A cell
with a pin within ``ECO_SETUP_VT_HOLD`` (16 ps) of hold at FF is left
alone, and a swap on a hold path at FF that then ends below
``ECO_SETUP_VT_HOLD_FLOOR`` (12 ps) is taken back. The swaps join the
stage's list of threshold-voltage changes in place
(``eco_vt_swaps.txt``), which ``flow/eco_vt.tcl`` makes on the routed
database in a session of its own, so no net is routed again.

The step's first version scaled a pin's ``slack_min`` by 1e12 as
release 1.1's script does; a session on the tenth route's database read
``slack_min`` of ``_55538_/Y`` as 80.84, already in ps, so the scaled rule
could leave no cell. The committed step reads the figure as it is. The
same scaling in ``eco/margin_vt.tcl`` means that release 1.1's rule left
no cell either (``runs/margin_eco.rst``).

Run
---

The tenth route's build folder was copied, and ``make signoff
SIGNOFF_ARGS="-j 8 --record"`` at commit 093f561 ran extraction (its rule
goes by file dates, and the checkout was new), the ECO stage, the
in-place swaps, the final reports of every mode and the GDS in 8 min
40 s, then the whole sign-off run and the own checks. No stage before
the ECO stage ran again. The ECO stage's log:

.. code-block:: text

   eco: crossing hold at FF 9.36 ps core to control, 36.24 ps control to core, control lead 5.8 ps at SS, bound 12.0 ps, 13 delay buffers at the control root
   eco: 2 delay buffers at the control root into SLVT
   eco: setup at SS 1.53 ps, hold at FF 12.05 ps, setup bound 16.0 ps, cell hold bound 16.0 ps, hold floor 12.0 ps
   eco: setup round 1, 173 paths within 16.0 ps, 87 cells to SLVT, 0 left for hold, 0 taken back, setup at SS 20.29 ps, hold at FF 12.05 ps
   eco: setup round 2, 0 paths within 16.0 ps, 0 cells to SLVT, 0 left for hold, 0 taken back, setup at SS 20.29 ps, hold at FF 12.05 ps
   eco: 87 cells into SLVT for setup
   eco: no net to route again, 89 cells to swap in place (eco_vt_swaps.txt)

No candidate had a pin within 16 ps of hold at FF, and no swap was taken
back: the paths near setup
carry hold buffers, and their cells keep 50 ps or more of hold (the
``cpl_ready`` path's ``NAND2x1``, ``AOI22x1`` and hold buffer read 80.8,
55.0 and 51.3 ps). The 87 cells are mostly ``AND3x1`` (18), ``AO21x1``
(14), ``OA211x2`` (8), ``OR3x1`` and ``NAND2x1`` (6 each) and five data
``BUFx2``. The final reports (flow constraints per mode, their own
extraction):

.. code-block:: text

   mode func
   ss  setup WNS    22.58 ps  TNS       0.00 ps  hold WNS    37.52 ps
   ff  setup WNS   226.12 ps  TNS       0.00 ps  hold WNS    12.05 ps
   SLVT cells 207 of 65892 (0.31%)
   mode capture
   ss  setup WNS    22.58 ps  TNS       0.00 ps  hold WNS    36.19 ps
   ff  setup WNS   224.89 ps  TNS       0.00 ps  hold WNS    12.05 ps

Their clock arrival lines equal the tenth route's at commit ce19019 line
for line, so the clock insertion table of ``runs/tree_margin.rst`` holds.

Hold guards
-----------

Since neither guard acted on the tenth route at the flow's settings, the
ECO stage was run in scratch sessions on the same routed database and
SPEF with tighter guards (4 threads, each writing only its swap list):

- ``ECO_SETUP_VT_HOLD=60``, floor 40 ps: the run stopped in its first
  round with ``invalid command name "NULL"``. The take-back walked the
  points of hold paths at FF and asked each output pin for its cell, and
  an output port has none; the setup search had the same fault, which
  the tenth route's paths within 16 ps of setup, all between registers or
  from input ports, did not meet. Both skip ports now.
- Again, with the fault mended: ``44 cells to SLVT, 43 left for hold, 0
  taken back, setup at SS 9.48 ps, hold at FF 12.05 ps``. The floor did
  not act, since its path search took the 2,000 worst hold paths of each
  group, among which no swapped cell lay.
- ``ECO_SETUP_VT_HOLD=0``, floor 60 ps, same search: 87 cells to SLVT and
  none taken back, although 43 of them have a pin within 60 ps of hold.
  The take-back now reads each swapped cell's pins instead, whose
  ``slack_min`` is the worst hold of every path through them.
- Again, with the take-back on pins: ``42 cells to SLVT, 0 left for
  hold, 45 taken back, setup at SS 9.48 ps, hold at FF 12.05 ps``.

Both changes are in commit 75c6feb; at the flow's settings they leave
the tenth route's swaps as they were (section Files at commit 75c6feb).

Sign-off
--------

``signoff run signoff/kurrajong_rss.toml -j 8 --record`` (21 min 29 s):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 405 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  clocks       44 of 44 items passed, 1288 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kurrajong_rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The tenth route before and after the setup step
   :header-rows: 1

   * - Figure
     - Commit ce19019
     - Commit 093f561
   * - Setup at SS
     - +3.66 ps (capture), +5.18 ps (func, mbist)
     - +22.42 ps (capture, ``cpl_ready`` to ``u_cpl_stage.tail[1]``),
       +22.58 ps (func, mbist, ``u_credit.ev_drop_group[2]`` to
       ``u_credit.st_in_use[113]``)
   * - Setup at TT
     - +144.6 ps (capture)
     - +155.4 ps (capture), +157.5 ps (func, mbist)
   * - Hold at FF, every mode
     - +12.05 ps
     - +12.05 ps
   * - Hold at TT, SS
     - +26.1 ps, +32.5 ps
     - +26.1 ps, +32.5 ps
   * - Port skew, ``core_clk``, SS
     - 43.8 ps
     - 43.8 ps
   * - Clock slew at TT
     - 40.5 ps
     - 40.5 ps
   * - IR at full load
     - VDD 1.70%, VSS 1.82% at 80.50 mW
     - VDD 1.70%, VSS 1.82% at 80.50 mW (leakage 1.5206 mW against
       1.5197 mW)
   * - Placed cells, SLVT
     - 66,216, 120 (0.18%)
     - 66,216, 207 (0.31%)
   * - Wire (sign-off)
     - 382,176 um
     - 382,176 um

Setup fell by 8.7 ps from the ninth route to the tenth and rose by
18.8 ps with the swaps, so the tenth route now keeps 5.8 ps more setup
at SS than release 1.1 and 9.8 ps more than release 1.0. The worst path
in capture is still ``cpl_ready`` to ``u_cpl_stage.tail[1]``; in func and
mbist it is now on the credit state. Nothing else in the table moved: the
swaps change no wire and no clock cell, and each SLVT cell has the area
and pins of its LVT twin.

Own checks on the netlist of commit 093f561, in ``make signoff`` (46 min
in all with the sign-off run, exit 0): ``make transitions`` (memory clock
pins at most 67.5 ps, worst pin 271.4 ps, 84.8%), ``check-registers``,
``check-scan`` (16 chains, 567 to 568 flops), ``scan-sim`` (16),
``mbist-sim`` (12), ``xcheck-sim`` (11), ``slvt-share`` (0.31%, 207
cells), ``idle-power`` (11.4%, 1.285 of 11.285 mW), ``mbist-power``
(72.32 mW against 80.50 mW of full load), ``random-seeds`` (200 of 200)
and ``concurrency-sim`` (widths 96, 144 and 288): all pass.

Hand-off
--------

``make handoff`` on the files of commit 093f561 (11 min 4 s): 22 of 22
views read back (``runs/handoff/summary.txt``). The timing reports it
carries read setup at SS of +22.58 ps in func, capture and mbist and hold
at FF of +12.05 ps. The IR report at 1.25 times full load (100.63 mW:
86.52 mW of memories, 14.11 mW over 65,892 cells) reads 13.90 mV (1.99%)
on VDD and 14.30 mV (2.04%) on VSS, both within 3%, as on the tenth route
at commit ce19019.

drc
---

The swaps change only the implant layers of 89 cells. drc seeds 1 to 4
(``signoff run signoff/kurrajong_rss.toml --only drc --seed N -j 3``, 12
to 13 min each) passed on the files of commit 093f561; with the whole
run they read 139 of the die's 285 windows (``runs/drc_windows_tenth.txt``),
and the windows under the lower-left corners of 87 of the 89 swapped
cells are among them (a count from ``6_final.def`` against that list).
Seeds 1 and 2 read the same windows as on the tenth route at commit
ce19019.

Files at commit 75c6feb
-----------------------

``make final gds`` in the same build folder at commit 75c6feb ran the
ECO stage again (its script had changed) and gave the same log lines as
above: 87 cells to SLVT, none left for hold, none taken back. The swap
list, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` equal those of
commit 093f561 (sha256sum), so the final reports, the GDS and the stages
after them did not run again, and the sign-off figures above hold for
the files of commit 75c6feb.
