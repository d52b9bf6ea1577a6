# Kurrajong-RSS

Kurrajong-RSS is the receive-side scaling dispatcher of one port of a 400 GbE
RDMA adapter. It takes parsed packet metadata on a 384-bit stream, hashes the
addresses and ports with a Toeplitz hash, picks one of 16 consumer groups and
one of 64 receive rings from a 128-entry indirection table, charges the
group's credit, takes a buffer index from the group's cache and sends a
160-bit completion to the DMA engine. Buffers come back four at a time. The
block is flat (`kurrajong_rss`), in ASAP7 at 1.0 GHz, with eleven SRAM macros,
16 scan chains, and memory BIST run through an IEEE 1149.1 TAP.

![units, memories and pin groups](runs/kurrajong_rss_units.png)

Fifth route (flow of commit 6a47c90, `make unit-picture` on the routed
database): registers coloured by unit, other cells grey, the
eleven memories dark, and the pin groups on their edges. Descriptors enter
on the west edge and completions leave on the east, returns come in on the
south between the free-list pairs, and the AXI4-Lite, TAP, scan and clock
pins sit on the north. The routed layout of the same route, without the
M8 and M9 grid, is in `runs/kurrajong_rss_layout.png` (`make
layout-picture`).

## Targets and results

Routed figures are from the fifth route, built from an empty build folder
by the flow of commit 6a47c90 at 8 threads, and its whole `signoff run
--record`, except where a row names the sixth route (flow of commit
0d1701d, same build conditions, `runs/closure.rst`), whose whole run is
the one now in `runs/signoff.csv`. The design is not signed off: the sixth
route's verdict was FAIL on one check, clocks, whose clock slew at TT is
76.3 ps against 60 ps on 37 pins (see Status). Its port
skew, the fifth route's miss, passes at 44.0 ps.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0 ns, setup uncertainty 30 ps | setup slack +11.4 ps in func and mbist, +7.5 ps in capture (SS) | fifth route, `signoff run` | met |
| Hold at SS and FF | uncertainty 8 ps, 28 ps between clocks | worst hold slack +0.8 ps (FF, every mode), +11.7 ps at SS | fifth route, `signoff run` | met, narrowly |
| Control clock, TCK, scan shift | 500 MHz, 50 MHz, 100 MHz | every mode met at SS, TT and FF (slack check, 84 items) | fifth route, `signoff run` | met |
| Clock trees | core and control balanced within 30 ps, clock slew 60 ps | control minus core mean arrival +10.1 ps (SS), +0.6 ps (FF); clock slew 50.9 ps at TT on the fifth route, 76.3 ps at TT on the sixth (37 pins over) | fifth and sixth routes, flow's final report and `signoff run` | open: clock slew on the sixth route; fix in the flow, not yet routed to the end |
| Port skew | at most 50 ps at a 1 ns period | 44.0 ps (sixth route); the fifth route had 52.7 ps at SS | sixth route, `signoff run` | met on the sixth route |
| Port budgets | ingress 400 ps, returns 450 ps, completions 500 ps, AXI4-Lite 1.0 ns, test pins 40% | constrained, sdc and slack pass | fifth route, `signoff run` | met |
| Slew, capacitance, fanout | Liberty limits | electrical passes in every mode and corner (worst signal slew 315 ps at SS against 320) | fifth route, `signoff run` | met |
| Static IR per rail | 2.4% at the workload's power, 3% at 1.25 times | VDD 1.90% (13.3 mV), VSS 1.83% at 80.46 mW (TT, full load); about 2.37% at 1.25 times, scaled | fifth route, `signoff run` | met; memory power is an estimate |
| Power workload | the larger of full load and MBIST | full load 80.46 mW; MBIST march 72.25 mW (TT, routed netlist) | fifth route, `signoff run` and `make mbist-power` | full load is the sign-off workload |
| Idle power | at most 15% of full-load cell power | 11.0% (1.240 of 11.257 mW), typical corner, routed parasitics | fifth route, `make idle-power` | met |
| SLVT share | at most 32% of cells | 0.27% | fifth route, `make slvt-share` | met |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass; the deck ran on 57 of the die's 285 windows | fifth route, `signoff run` | met on the windows read |
| IPv4 throughput | 1,000 cycles a thousand descriptors | 1,000 | bench run test=workload | met |
| IPv6 throughput | 288 / width cycles each | 3,000 at width 96 | bench run test=workload | met |
| Latency, accept to `cpl_valid` | at most 12 cycles | IPv4 8, IPv6 10, asserted on every uncontended descriptor | bench, all runs | met |
| Scan | 16 chains within 1%, lockups between clocks | 567 to 568 flops (0.18%), one `DLLx1`; chains traced and shifted in the routed netlist, 16 passed | fifth route, `make check-scan scan-sim` (`runs/handoff/scan_shift.log`) | met |
| MBIST | march on all eleven macros through the TAP, failing macro and address reported | clean run passes; a stuck bit in each macro in turn is reported with macro, address and bit (12 passed) | fifth route, `make mbist-sim` (`runs/handoff/mbist_netlist_sim.log`) | met |
| Four-state outputs | no control output unknown after reset | 11 passed | fifth route, `make xcheck-sim` | met |
| Outline | about 1.3:1 at 53% starting utilization | die 186.192 x 144.180 um, core 181.872 x 139.860 um, 53.0%; die area goal 26,845 um2 | fifth route floorplan, `signoff run` goals | met; frozen |
| Size | about 50,000 placed cells | 60,411 placed (48,882 logic cells, 54,041 synthesized) | fifth route, `signoff run` | met |
| Function | bench, mutants, coverage | 12 runs pass on RTL and both netlists; mutants 30 of 30 and 20 of 20; lines 98.9%, branches 95.7% | fifth route, `signoff run` | met |
| Equivalence | routed netlist against synthesis and RTL | equiv and rtl pass (rtl: 102 of 27,952 compare points rest on random simulation) | fifth route, `signoff run` | met |

Flat timing across a hierarchy does not apply, because the block is flat.

## Status

The design is not signed off. Closed on the fifth route: every sign-off
check but clocks (port skew; on the sixth route port skew passes and clock
slew fails), among them rtl and sdc, which the fourth route had open,
and the own checks (register names, scan trace and shift, MBIST with
injected faults, four-state outputs, SLVT share, idle power, MBIST power),
each of which rejects its bad input (the `-fails` targets).

Changed since the fourth route:

- The locked limits budget the scan pins at 40% in every mode, as the SDC
  does, and hold the frozen die area as a goal.
- Synthesis maps register arrays to flip-flops first, so that the routed
  netlist pairs with the RTL (commit c8b2f67). `make check-registers`
  pairs every flop of the synthesized netlist with an RTL register bit
  (9,292 flops, 0 unmatched).
- RTL after freeze, for three review findings (design review R17 to R19):
  the AXI4-Lite readies and the metadata and return readies close one edge
  before the core enters reset, and the register answers survive a core
  reset. The bench checks both on every run.
- The clock tree's ungated delay chains are small buffers rather than the
  root buffer (R20), which took idle power from 14.8% to 11.0%. The flow's
  shift report gives the `scan_en` hold paths apart (R21).

Open:

- clocks. On the sixth route clock slew at TT is 76.3 ps against 60 ps
  on 37 clock pins. Its row has left `signoff/pending` ahead of the
  eighth route, which carries the fix, so a sign-off run that still finds
  the miss fails rather than stands open. All 37 are on the root net of the
  first return slot's gated tree, where the tree stage's port pass had
  moved all 64 registers up one buffer onto a single `BUFx24` (design
  review R24, `runs/closure.rst`). Every other check of its whole run
  passed, with setup +13.8 ps and hold +1.5 ps.
- The fix, a second buffer for the far half of each register clock net
  over a slew bound, runs as a step ahead of global routing
  (`flow/split.tcl`) and in the ECO stage. The ECO on the sixth route split
  the net, but its detailed routing walked the whole die in each pass
  (about 55 minutes at 8 threads), kept about 2,000 violations through two
  passes, and stopped with DRT-1231 on two scan-in pins it had not
  touched, so the ECO stage has not yet ended on this block.
- The seventh route (flow of commit 49af2de, continuing a clean clone that
  reproduced the sixth route byte for byte through global routing) split
  the two return-slot nets ahead of global routing. Its global route read
  SS setup -1.0 ps and FF hold +13.6 ps on the estimates, with 3,089 hold
  buffers at the new 16 ps margin (1,821 at 12 ps on the sixth route). Its
  detailed routing at 14 threads was stopped at 40% of its first pass,
  since it could not end before this record, so none of its figures are
  in the table. A trial with more global-route adjustment on M2 and M3
  routed a little more easily but read 21 ps worse setup, and is not in
  the flow.
- Hold is +1.5 ps at FF on the sixth route, which leaves little margin
  for a top that times the block flat; the global-route stage's hold
  margin is now 16 ps for it.
- The release run from a clean checkout (`make signoff` with the ECO
  stage, `make handoff`, `signoff run --release`) has not been made.
  `make handoff` built and read back every view of the fifth route (22
  passed, `runs/handoff/summary.txt`).

## RTL freeze

The RTL was frozen at commit ca23eee. Commit 54fd818 changed it after
freeze for review findings R17 to R19, with the bench cases that cover
them, and is now the last commit to change `rtl/`. The
outline that 53% starting utilization gave at that RTL is a die of 186.192 x
144.180 um (core 181.872 x 139.860 um, margin 2.16 um), and the floorplan
now takes it as fixed. Later RTL changes need a reason from a report, a
review or a failing test.

## Known weaknesses

- `ret_ready` can fall for single cycles while a refill and a return compete.
- After `rst_n`, a standing MBIST request starts nothing: `MBIST_CTRL` must be
  written 0 and then 1.
- The flow's own shift report times `scan_en` into every SE pin, which the
  sign-off command holds constant. It reads the `scan_en` paths that
  sign-off leaves out, and 0.9 ps more hold at FF on a scan hop whose
  capture clock passes a test clock gate; func times that hop alike in
  both.
- Late fixes still go into the flow and the design is routed again, which
  took about 2.5 hours at 8 threads before and longer on the current
  machine.
- Memory power and timing rest on typical-only macro views and on the
  specification's memory power, so the power, drop and memory path figures
  are estimates.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/kurrajong_rss.toml --only lock,design,bench,mutants,coverage`
(design description, testbench, mutants and coverage), the reference model's checks, the
flow through global placement with the floorplan and scan checks, the check
that the floorplan script rejects a bad floorplan, and `signoff run --early`
on the placed database. It ends with a line `N passed, N failed`. The
function checks and the model run beside the flow, which takes most of
the time. Timed one after the other on a clone of commit aa5fb6f at 6
threads, with the tree stage running beside them: function checks 165 s,
model 38 s, flow to global placement with its floorplan check 1,035 s,
`check-floorplan-fails` 45 s, `signoff run --early` 318 s. With the first
three side by side (commit 2f02f36), the whole set took 1,595 s at 4 threads, with a
detailed route running beside it.

Other targets: `make synth`, `make floorplan`, `make ir`, `make place`,
`make scan`, `make cts`, `make global_route` (register clock nets over
40 ps at SS on placement estimates split, then global routing and repair),
`make route` (detailed routing and fill, `6_3_route`; `ROUTE_THREADS`, 14 by default,
sets its thread count), `make eco` (the ECO stage on the routed database,
which makes `6_final`: register clock nets still over 57 ps at SS split,
then electrical, setup and hold repair to zero slack, with only the
changed nets routed again, or a copy when nothing changes), `make final`, `make gds`, `make layout-picture`, `make unit-picture`, and
the own checks `make check-registers check-scan scan-sim mbist-sim
xcheck-sim slvt-share idle-power mbist-power` (each with a `-fails` twin
that must reject its bad input), with `make clock-tree-power` for the idle
power of the tree cells by kind. `make signoff` rebuilds everything to the
GDS and runs the sign-off command and the own checks. `make handoff` builds
the views for chip integration from the final database and reads each one
back (Kurrajong-RSS integration notes, section Hand-off views).
`scripts/path_excerpts` writes the worst setup and hold path of each mode
from the final reports to `runs/paths/`. The build goes to `build/`, and a
stage is rebuilt when the content of its inputs changes. The full flow took
about 2.5 hours at 8 threads and 24 GB on the machine of the fourth route,
most of it in detailed routing, and detailed routing alone took over three
hours on the machine of the fifth.

Tools needed, all as installed on the project's machines: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kurrajong_rss` |
| `tb/` | Top-level testbench, behavioural models of the kit macros and the clock gate |
| `model/` | Reference model and the Toeplitz check against the published examples |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Own checks: floorplan and scan targets, scan trace and shift, MBIST, four-state, SLVT share, idle and MBIST power |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, units, integration notes, design review |
| `runs/` | Run table, records, worst paths of each mode, and hand-off records (scan chain definitions, scan shift and MBIST simulation logs) |
| `tests/cases/` | Bad inputs that the own checks must reject |
