<!-- -------------------------------------------------------------------- -->
<!-- README.md : overview, results and build of the frx block             -->
<!-- -------------------------------------------------------------------- -->

# Calima-FRX

Calima-FRX (`frx`) is the flit receive and selective-NAK reorder block of an
x8 PCIe 6.0 switch port. It takes corrected 256-byte flits from the port's
FEC decoder as four 512-bit beats, checks each flit's CRC-64, stores good
payload flits in a 128-flit reorder buffer of eight SRAMs, answers with ACKs
and selective NAKs, and releases flits in order to a TLP parser. The parser
feeds the switch fabric with a 128-bit header stream and a packed 512-bit
data stream. Counters and control sit behind a 32-bit APB. The block is built
in ASAP7 with a 1.125 GHz core clock, about 55,000 cells and ten SRAMs, and is
hardened once and placed in each of the 18 ports of the switch.

The block is described by its specification (doc/spec.rst), the interface
document with its ports and registers (doc/interface.rst), the floorplan
document with the power grid and clock plan (doc/floorplan.rst) and the
integration notes (doc/integration.rst).

![Placed frx block](runs/frx_placed.png)

The picture is the placed block of `make place` at commit 89b9f15, drawn by
`make layout-picture`. The eight reorder SRAMs stand in four pairs along the
north edge, the two header-queue SRAMs at the north end of the east edge, and
the standard cells fill the south strip, the channels and the west strip.

## Status

The block is not signed off. Placement is built and checked. The clock tree,
routing and the hand-off views are not built yet at the commits below. The
RTL and the layout flow are the same at 54715cd and f6af510.

The table gives each target with its measured figure and the run and commit
that made it. Placement figures are estimates with ideal clocks and
placement parasitics at the slow corner.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Size | about 50,000 cells | 54,897 cells, 18,891 registers | `make synth` | 54715cd |
| Starting utilization | 54% | 54.0%, core 284.42 x 140.40 um | `make place` (floorplan report) | 54715cd |
| Setup at SS, functional mode | WNS >= 0 | +47.9 ps core, +33.7 ps rx, TNS 0 (placement estimate) | `make place` | 54715cd |
| Setup and hold, every mode and corner, routed | met | not run yet | | |
| SLVT share | at most 32% of cells | 5.3% of 62,333 cells (taps excluded) | `make place` (placed netlist) | 54715cd |
| Scan chains | 8, equal within one flop | 8 chains of 2,360 to 2,361 flops, 2 lockup latches | `make place` (chain report) | 54715cd |
| Floorplan and scan targets | every check passes | 16 of 16 checks passed, placed utilization 58.9% | `make check-floorplan` | 54715cd |
| Clock skew | at most 80 ps per domain | not run yet | | |
| Insertion delay, core and rx | at most 350 ps | not run yet | | |
| Hold buffers | at most 10% of cell area | not run yet | | |
| Static IR drop | at most 3% per rail | not run yet (estimate in doc/floorplan.rst, section 7.6) | | |
| Throughput | at most 4.0 core cycles per flit | 3.998 core cycles per flit (backlog drain under line-rate input) | `make bench-workload` | f6af510 |
| Latency | at most 20 core cycles | 16 core cycles (worst of 23 flits) | `make bench-workload` | f6af510 |
| Early sign-off (constraints, taps) | every check run passes | PARTIAL, 5 of 5 checks passed | `make signoff-early` | 54715cd |
| Sign-off | SIGNOFF PASS | not run yet | | |

## Build

Every target runs from the root of a checkout and writes under build/ unless
the table names another file. The table lists the targets of the block's
flow.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist build/synth/frx.v, cell count by unit in build/synth/units.txt |
| `make floorplan` | outline, SRAM placement, pins, taps and power grid (build/flow/5_pdn.odb) |
| `make global-place` | scan flops, global placement and stitched chains (build/flow/8_scan.odb) |
| `make place` | repair and detailed placement, build/flow/10_place.odb, .def and .v |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| equivalence targets | equivalence of the synthesized and the placed netlist with the RTL, listed in tools/README.rst (section 3) |
| `make bench`, `make sim`, `make bench-NAME` | top-level testbench runs in the two-state and the four-state simulator, all runs or one |
| `make scan-shift`, `make reset-xcheck` | shift simulation through the eight chains, four-state reset simulation |
| `make layout-picture` | runs/frx_placed.png from the placed DEF |
| `make signoff-early` | early sign-off of the placed DEF |
| `make pins-file` | constraints/frx.pins from the port list of rtl/frx.v |

Flow stages are redone only when their inputs change. The layout stages run
with six threads unless `PNR_THREADS` says otherwise.

## Continuous integration

CI runs `make ci` (from .ci/run). It runs the seven checks below in turn,
prints a summary line of how many passed, and fails when any of them fails.
A check that cannot run counts as failed.

| Check | What it runs |
|---|---|
| `ci-function` | `signoff run signoff/frx.toml --only lock,design,bench,coverage,mutants` |
| `ci-model` | the reference model's self-tests, and the committed cases against a fresh generation |
| `ci-place` | the flow through detailed placement (`make place`) |
| `ci-floorplan` | `make check-floorplan` and its planted bad case, which must fail |
| equivalence | the placed netlist against the RTL |
| `ci-early` | `make signoff-early` on the placed DEF |
| `ci-dft` | the scan shift and four-state reset simulations, each with its planted bad cases |

## Tools

The project needs the sign-off command `signoff`, which judges every level
and alone decides sign-off. The tools for synthesis, layout, simulation and
equivalence, with their versions and the step that each runs, are listed in
tools/README.rst. OpenROAD draws the layout picture, Verilator 5 runs the
testbench as sign-off builds it, KLayout's Python module merges the GDS, and
Python 3 runs the pin file generator and the project's other scripts. GNU
make drives every step. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

## Closed and open

Closed:

- specification, interface and the design review table
- RTL of all units, synthesized at full size, with the workload run of the
  top-level testbench meeting the throughput and latency limits
- floorplan, SRAM and pin placement, scan insertion and stitching, and
  placement, held to their targets by the floorplan check and its planted
  bad case

Open:

- the power grid: an estimate at placement puts the static drop at the 3%
  limit, and the derivation in doc/floorplan.rst (section 7) asks for paired
  mesh straps over the whole core and more straps over the header-queue SRAMs
- clock trees, timing repair of every mode and corner, routing and the
  hand-off views
- sign-off, of which only the early run has been made
