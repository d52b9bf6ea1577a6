Credit and key writes during traffic, and the ninth route
=========================================================

Two faults broke the interface's concurrency rules (interface, Concurrent
requests) in every release up to 1.2: a credit configuration write could
reach a descriptor accepted before it (design review R27), and a key word
write could give one IPv6 descriptor a hash from neither key (R28). The
RTL was mended at commit 8c5e567 and the block laid out again from
synthesis with the mends, the bump feed points of the frozen outline and a
hand-off IR report at the required condition. That layout is the ninth
route.

Credit configuration writes
---------------------------

``rss_regs`` wrote ``cfg_quota``, ``cfg_borrow`` and ``cfg_low_wm`` on the
edge after ``write_fire``, four ``clk`` cycles after the write's address
and data were both presented. ``rss_credit`` compares them directly in its
decision cycle, which is four cycles after acceptance for IPv4 but
3 + 288 / ``HASH_WIDTH`` for IPv6. At width 96 an IPv6 descriptor accepted
on the edge before the presentation, or one cycle earlier, therefore
decided on the new value, and at width 144 one accepted on that edge.

The three registers now take the write two cycles after the other
registers (``credit_delay`` in ``rss_regs``), from the write's address and
data, which hold until the next request. ``axil_bvalid`` is set two
``clk`` cycles after the registers change, so a descriptor accepted after
the B response still sees the new value, and reads after B return it. The credit loop is unchanged.

Key word writes
---------------

``rss_hash`` keeps one key window of ``HASH_WIDTH + 31`` bits per slice
and reloaded all of them on ``key_write``. The working window of the next
slice is loaded a cycle ahead, so a reload between two slices of one
descriptor left the earlier slices on the old key and the later ones on the
new. Only the 31 bits that two windows share can make the two disagree:
``KEY3`` and ``KEY6`` at width 96, ``KEY4`` and ``KEY5`` at 144.

A reload now waits while a descriptor is between its slices
(``load_pending``), and the reload edge loads the working window for the
next first slice from the key registers instead of the old first window.
The reload after reset takes the same path, so ``window_fresh`` is gone.

Tests
-----

The locked bench's random test fails on both faults at 1.0 ns at some
seeds. ``scripts/random_seeds`` builds the bench on the RTL and runs the
random test at any list of seeds (``make random-seeds`` runs seeds 1 to
200). ``tests/benches/concurrency_tb.sv`` is a directed bench written from
the interface document. It sweeps each credit write (``QUOTA`` 8 to 20,
``BORROW`` 0 to 10 with ``LOW_WM`` 0x3FFF, ``LOW_WM`` 0 to 0x3FFF with
``BORROW`` 10, and the three reverse writes) from 14 cycles before to 12
cycles after an IPv6 or an IPv4 descriptor of a group that holds eight
buffers, and checks each completion against the old value before the
presentation and the new one after B. It writes each key word twelve times
at every slice phase against back-to-back IPv6 traffic, with some IPv4,
and checks every hash against the old and the new key. ``make
concurrency-sim`` runs it at widths 96, 144 and 288.

Both are seen to fail with a fault restored: ``tests/cases/
credit_write_early.patch`` and ``key_reload_between_slices.patch`` put
back the old ``rss_regs`` and ``rss_hash``, and ``make random-seeds-fails``
and ``make concurrency-sim-fails`` apply them to copies and expect each
rule to fail.

.. list-table:: Before and after the mend, 1.0 ns
   :header-rows: 1

   * - Run
     - Before (commit c3870ff)
     - After (commit 8c5e567)
   * - random test, seeds 1 to 200
     - 154 pass; 4 over credit, 42 hash failures
     - 200 pass
   * - random test, seed 184
     - ``reason 0, but group 2 is over credit (holds 20, quota 6, borrow
       17, pool 277, low mark 263)``
     - pass
   * - random test, seed 26
     - ``hash 7715f317, expected 3242100f or 2d021fd9``
     - pass
   * - concurrency bench, width 96
     - credit rule 12 errors (IPv6 at offsets 0 and +1), key rule 5
       errors (``KEY3``, ``KEY6``)
     - pass (324 credit cases, 951 hashes)
   * - concurrency bench, width 144
     - credit rule 6 errors (IPv6 at offset 0), key rule 12 errors
       (``KEY4``, ``KEY5``)
     - pass (1,967 hashes)
   * - concurrency bench, width 288
     - pass
     - pass (2,335 hashes)

At width 288 an IPv6 descriptor has one slice and decides four cycles
after acceptance, as IPv4 does, so neither fault can occur there.

The concurrency bench does not cover ``ITABLE`` writes, several key writes
in progress at once, writes whose address and data come apart, B
back-pressure, reads racing writes, the pool compare near the low mark,
returns of the tested group during the write, ``cpl_ready`` back-pressure,
resets during traffic or MBIST.

The sign-off configuration lists seeds 184 and 26 as an extra bench. The
sign-off command runs an extra bench for coverage and mutants only, and
its bench check runs the twelve runs of the design description, the most
that it allows, so the seeds are run in the bench check's sense by
``make random-seeds``, in CI and among the own checks. With the mends,
the function checks gave lines 99.0%, branches 95.9%, and every mutant
of both draws caught, by the design's own bench.

Ninth route
-----------

The RTL of commit 8c5e567 was laid out from an empty build folder with
the flow of releases 1.0 and 1.1 (``make final gds``, 8 threads, detailed
routing at 14). Synthesis gave 54,531 cells by the sign-off count (54,030
for the eighth route).

First layout. Placement met setup with +6.5 ps at SS on ideal clocks, the
tree stage +12.4 ps with hold at FF -3.1 ps before global-route repair,
and global routing ended with no overflow at +4.7 ps (SS setup) and
+13.4 ps (FF hold) on its estimates. Detailed routing took 1 h 3 min at
14 threads (peak 26.7 GB) and ended with 0 violations after seven passes
(17,163, 1,991, 1,294, 20, 4, 4, 0). On the extracted layout the ECO stage
read:

.. code-block:: text

   eco slack before repair
   ss  setup WNS    16.63 ps  TNS       0.00 ps  hold WNS     9.68 ps
   ff  setup WNS   228.44 ps  TNS       0.00 ps  hold WNS     2.86 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

``scripts/transitions.tcl`` on ``6_3_route`` named the net: ``net3080``,
a ``BUFx6f`` (``place3080``) on 109 ``OA211x2`` pins, 341.3 ps at SS
against the 320 ps limit. The ECO stage's incremental detailed route of
the one new buffer began to walk the whole die, which on this block ends
with about 2,000 markers that incremental passes do not clear (design
review R22), so it was stopped after four minutes. The global-route
stage's slew margin went from 25% to 40%, as the speed grade's trial had
shown on the same kind of net, and the flow was run again from global
routing.

Second layout, from global routing. With the 40% margin the global-route
stage found 130 slew violations on its estimates and put 182 buffers on
113 nets; ``net3080`` was split (79 and 32 pins). Setup repair and the
16 ps hold repair (4,311 hold buffers) left +4.7 ps at SS and +12.8 ps at
FF on the estimates, with no overflow. Detailed routing took 54 min 30 s at
14 threads (peak 26.6 GB) and ended with 0 violations after five passes
(17,389, 2,071, 1,329, 33, 0). The ECO stage found nothing to repair and
copied ``6_3_route`` through:

.. code-block:: text

   eco slack before repair
   ss  setup WNS    12.34 ps  TNS       0.00 ps  hold WNS    17.42 ps
   ff  setup WNS   230.48 ps  TNS       0.00 ps  hold WNS     3.70 ps
   eco: 0 cells added, 0 resized, 0 removed
   eco: nothing to repair, 6_3_route is copied through

From global routing to the GDS took 1 h 36 min. The ninth route has
62,064 placed cells, 80 of them SLVT (0.13%).

The control tree missed its balance against the core tree. The tree stage
left the control mean 23.2 ps ahead of the core mean at SS when it added
its balancing buffers (15), but 7.2 ps behind at the end of the stage, and
routing took 39.2 ps off the core mean and 11.0 ps off the control mean
(the eighth route's flow sets its 25 ps lead for 30 and 9 ps). The final
reports give the control mean 35.4 ps after the core mean at SS (462.3
against 426.9 ps) and 12.3 ps at FF, against the 30 ps of the
specification (Clock trees). Setup and hold hold in every mode at every
corner with that skew, but the tree stage needs its balance taken after
its last pass, or a larger lead, before the next layout.

Sign-off of the ninth route
---------------------------

``signoff run signoff/kurrajong_rss.toml -j 8 --record`` on the ninth
route's files (20 min 45 s, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 475 s
   PASS  clocks       44 of 44 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 713 s
   PASS  mutants      2 of 2 items passed, 828 s
   SIGNOFF PASS kurrajong_rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Eighth and ninth route
   :header-rows: 1

   * - Figure
     - Eighth route (release 1.0)
     - Ninth route
   * - Setup at SS, func, capture and mbist
     - +12.6 ps
     - +12.34 ps
   * - Hold at FF
     - +3.5 ps (shift, capture), +4.3 ps (func, mbist)
     - +3.70 ps in every mode (``u_regs.rd_data[9]`` to
       ``u_axil.axil_rdata[9]``, core to control)
   * - Clock slew at TT
     - 29.8 ps
     - 39.5 ps
   * - Port skew, ``core_clk`` at SS
     - 45.0 ps
     - 35.3 ps
   * - Control minus core mean arrival at SS, TT, FF
     - +10.7, n/a, +0.9 ps
     - +35.4, +22.3, +12.3 ps
   * - Worst signal slew at SS
     - 315 ps
     - 312.3 ps (a clock delay buffer); 251.5 ps at TT
   * - Static drop at the full-load workload
     - VDD 1.90%, VSS 1.83% at 80.48 mW (feed points of the die before
       freeze)
     - VDD 1.70% (11.9 mV), VSS 1.82% (12.7 mV) at 80.32 mW (feed points
       of the frozen outline)
   * - MBIST power
     - 72.26 mW
     - 72.25 mW
   * - Idle power
     - 11.1%
     - 11.0% (1.219 of 11.104 mW)
   * - Cells
     - 62,012 placed, 48,882 logic, 54,030 synthesized
     - 62,064 placed, 49,189 logic, 54,531 synthesized
   * - SLVT share
     - 0.10%
     - 0.13% (80 cells)
   * - Function
     - lines 98.9%, branches 95.7%, mutants 30 of 30 and 20 of 20
     - lines 98.95%, branches 95.90%, mutants 30 of 30 and 20 of 20;
       gate simulation 24 of 24
   * - drc windows read by the whole run
     - 57 of 285
     - 56 of 285

The drop fell by about 0.2 points on VDD with the feed points under the
frozen outline's pads; the power file's points lay 0.54 um lower before.

Own checks on ``6_final.v``, each run once: ``check-registers`` (9,294
flops matched, 0 unmatched), ``check-scan`` (16 chains, 567 to 568 flops,
0.18%), ``scan-sim`` (16 passed), ``mbist-sim`` (12 passed),
``xcheck-sim`` (11 passed), ``slvt-share`` (0.13%), ``idle-power``
(11.0%), ``mbist-power`` (full load 80.32 mW, MBIST 72.25 mW),
``random-seeds`` (200 of 200) and ``concurrency-sim`` (96, 144 and 288
pass). The ``-fails`` twins of the last two, ``power-sources-check`` and
its twin ran in CI or by hand as given above; the other twins were not run
again on this route.

``signoff run signoff/kurrajong_rss.toml --only drc --seed N -j 3`` with
seeds 1 and 2 (12 min each) passed; with the whole run they read 113 of
the die's 285 windows (``runs/drc_windows_ninth.txt``). Further seeds and a
release run from a clean clone were not run.

IR feed points and the hand-off report
--------------------------------------

The sign-off power file (``signoff/kurrajong_rss_power.toml``) gave its
bump feed points as generated by the power-grid script, but its rows lay
at 15.55 to 27.55, 65.55 to 77.55 and 115.55 to 127.55 um, the bump rows
of the 143.100 um die before freeze. ``scripts/power_sources`` now writes
them from the floorplan stage's ``power_sources.toml`` (rows from 16.09 to
28.09 um and so on, under the bumps at y = 22.090, 72.090 and 122.090 um),
and ``make power-sources-check`` fails when they differ. A copy with its
first point on M1 failed it, as it should.

The hand-off's IR report came from ``flow/ir.tcl`` at a fixed 58.9 mW.
It now takes the larger of the sign-off run's full-load power and ``make
mbist-power``'s total, times 1.25. The standard cells draw 1.25 times the
workload's standard-cell power from ``make idle-power`` and the memories
the rest, in proportion to the specification's figures, since the
sign-off workload counts each memory at its Liberty power plus that
figure. The report states the condition, the split and a verdict for each
rail against 3%, and the hand-off summary fails the report without them
(``make handoff-ir-fails``).

``make handoff`` on the ninth route (10 min 13 s at 8 threads) built and
read back 22 of 22 views (``runs/handoff/summary.txt``). Its IR report
(``runs/handoff/ir/ir.log``, the report without the tool's warnings):

.. code-block:: text

   power condition: 1.25 times full load of 80.32 mW (full load 80.32 mW, MBIST 72.25 mW), limit 3% of each rail
   power: memories 86.52 mW, 62064 cells 13.88 mW, total 100.40 mW
   VDD worst drop 13.90 mV, 1.99% of 0.7 V, at 1.25 times full load, limit 3%: PASS
   VSS worst drop 14.20 mV, 2.03% of 0.7 V, at 1.25 times full load, limit 3%: PASS

The flow's analysis spreads the cells' power by area and reads less than
sign-off's drop scaled by 1.25 (2.12% and 2.27%), which weighs each cell
by its own power. ``make handoff-fails`` and ``make handoff-ir-fails``
then rejected their damaged views, the latter an IR report without its
condition and one with 3.20% marked PASS.
