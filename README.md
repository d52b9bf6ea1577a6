# Kurrajong-RSS

Kurrajong-RSS is the receive-side scaling dispatcher of one port of a 400 GbE
RDMA adapter. It takes parsed packet metadata on a 384-bit stream, hashes the
addresses and ports with a Toeplitz hash, picks one of 16 consumer groups and
one of 64 receive rings from a 128-entry indirection table, charges the
group's credit, takes a buffer index from the group's cache and sends a
160-bit completion to the DMA engine. Buffers come back four at a time. The
block is flat (`kurrajong_rss`), in ASAP7 at 1.0 GHz, with eleven SRAM macros,
16 scan chains, and memory BIST run through an IEEE 1149.1 TAP.

![routed layout](runs/kurrajong_rss_layout.png)

Routed design of the fourth route, without the M8 and M9 grid: free-list
memories along the south edge, register files on the east
(`make layout-picture`).

## Targets and results

Routed figures are from the fourth route, built by the flow of commit
2091d3a, and its whole `signoff run` (recorded in `runs/signoff.csv`, see
`runs/signoff_second.rst`). The own checks ran on that route's final netlist.
The design is not signed off: the run's verdict was FAIL, because the rows
for drc, clocks and electrical still stood in `signoff/pending` although
those checks passed, and the rtl and sdc rows are open.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0 ns, setup uncertainty 30 ps | setup slack +21.2 ps (SS) in func, capture and mbist | fourth route, `signoff run` | met |
| Hold at SS and FF | uncertainty 8 ps, 28 ps between clocks | worst hold slack +2.3 ps (func and mbist, FF), +6.3 ps at SS; shift +7.5 ps (FF) | fourth route, `signoff run` | met |
| Control clock, TCK, scan shift | 500 MHz, 50 MHz, 100 MHz | every mode met at SS and FF (slack check, 84 items) | fourth route, `signoff run` | met |
| Clock trees | core and control balanced within 30 ps, clock slew 60 ps | control minus core mean arrival +9.9 ps (SS), -8.1 ps (FF); clock slew 53.4 ps at TT | fourth route, own final report and `signoff run` | met |
| Port budgets | ingress 400 ps, returns 450 ps, completions 500 ps, AXI4-Lite 1.0 ns, test pins 40% | constrained and slack pass; port skew 39.8 ps (at most 50) | fourth route, `signoff run` | met; sdc open, see below |
| Slew, capacitance, fanout | Liberty limits | electrical passes in every mode and corner | fourth route, `signoff run` | met |
| Static IR per rail | 2.4% at the workload's power, 3% at 1.25 times | 1.91% (13.4 mV) at 81.81 mW (TT, full load); about 2.39% at 1.25 times, scaled | fourth route, `signoff run` | met; memory power is an estimate |
| Power workload | the larger of full load and MBIST | full load 81.81 mW, MBIST march 72.84 mW (TT, routed netlist, sign-off power check on each workload) | `make mbist-power` | full load is the sign-off workload |
| Idle power | at most 15% of full-load cell power | 14.8% (1.869 of 12.610 mW), typical corner, routed parasitics | `make idle-power` on the routed netlist | met, narrowly |
| SLVT share | at most 32% of cells | 0.14% | `make slvt-share` on the routed netlist | met |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass; the deck ran on 57 of the die's 285 windows | fourth route, `signoff run` | met on the windows read |
| IPv4 throughput | 1,000 cycles a thousand descriptors | 1,000 | bench run test=workload | met |
| IPv6 throughput | 288 / width cycles each | 3,000 at width 96 | bench run test=workload | met |
| Latency, accept to `cpl_valid` | at most 12 cycles | IPv4 8, IPv6 10, asserted on every uncontended descriptor | bench, all runs | met |
| Scan | 16 chains within 1%, lockups between clocks | 568 to 569 flops (0.18%), one `DLLx1`; chains traced and shifted in the routed netlist, 16 passed | `make check-scan scan-sim` (`runs/handoff/scan_shift.log`) | met |
| MBIST | march on all eleven macros through the TAP, failing macro and address reported | clean run passes; a stuck bit in each macro in turn is reported with macro, address and bit (12 passed) | `make mbist-sim` on the routed netlist (`runs/handoff/mbist_netlist_sim.log`) | met |
| Four-state outputs | no control output unknown after reset | 11 passed | `make xcheck-sim` on the routed netlist | met |
| Outline | about 1.3:1 at 53% starting utilization | die 186.192 x 144.180 um, core 181.872 x 139.860 um, 53.0% | fourth route floorplan | met; frozen |
| Size | about 50,000 placed cells | 60,526 placed (48,480 logic cells, 53,643 synthesized) | fourth route, `signoff run` | met |
| Function | bench, mutants, coverage | 12 runs pass on RTL and both netlists; mutants 30 of 30 and 20 of 20; lines 98.9%, branches 95.7% | `signoff run` | met |
| Equivalence | routed netlist against synthesis and RTL | equiv passes; rtl open | fourth route, `signoff run` | open |

Flat timing across a hierarchy does not apply, because the block is flat.

## Status

Closed: every sign-off check of the fourth route but rtl and sdc, and the own
checks (scan trace and shift, MBIST with injected faults, four-state outputs,
SLVT share, idle power), each of which rejects its bad input (the `-fails`
targets).

Open, the first two as rows of `signoff/pending`:

- rtl. The routed netlist against the RTL reports registers as different
  because synthesis widened register arrays, which renamed their flops after
  other elements. Synthesis that maps the arrays to flip-flops first passed
  the rtl check on a floorplanned netlist. That change is in `flow/synth.tcl`
  of the latest commit but has not been placed and routed, so the figures
  above do not yet include it (`runs/signoff_second.rst`).
- sdc. The locked limits give the scan pins a 40% budget in shift only. The
  requirements set test pins at 40% of their period, and the constrained
  check needs them timed in every mode, so the SDC budgets them in every
  mode and the sdc check reports the three other modes.
- The pending rows for drc, clocks and electrical stood during the recorded
  run although those checks passed, and are now removed. No whole run has
  yet been made with the pending list as it now stands.

## RTL freeze

The RTL is frozen at commit ca23eee, the last commit to change `rtl/`. The
outline that 53% starting utilization gave at that RTL is a die of 186.192 x
144.180 um (core 181.872 x 139.860 um, margin 2.16 um), and the floorplan
now takes it as fixed. Later RTL changes need a reason from a report, a
review or a failing test.

## Known weaknesses

- The AXI4-Lite ready outputs can lag a core reset by one `ctrl_clk` cycle.
- `ret_ready` can fall for single cycles while a refill and a return compete.
- After `rst_n`, a standing MBIST request starts nothing: `MBIST_CTRL` must be
  written 0 and then 1.
- Idle power is 14.8% of full-load cell power against a limit of 15%, most
  of it in the ungated part of the clock tree.
- The flow's own shift report, which unsets the scan enable, reads a few
  picoseconds of hold below the sign-off command's figure; the two have not
  been reconciled.
- A scripted ECO on the routed database was tried once and routed every net
  again, so late fixes go into the flow and the design is routed again
  (about 2.5 hours at 8 threads).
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
on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make ir`, `make place`,
`make scan`, `make cts`, `make global_route`, `make route`, `make final`,
`make gds`, `make layout-picture`, and the own checks `make check-scan
scan-sim mbist-sim xcheck-sim slvt-share idle-power mbist-power` (each with
a `-fails` twin that must reject its bad input). `make signoff` rebuilds
everything to the GDS and runs the sign-off command and the own checks.
`scripts/path_excerpts` writes the worst setup and hold path of each mode
from the final reports to `runs/paths/`. The build goes to `build/`, and a
stage is rebuilt when the content of its inputs changes. The full flow takes
about 2.5 hours at 8 threads and 24 GB, most of it in detailed routing.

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
