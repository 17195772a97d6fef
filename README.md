<!-- -------------------------------------------------------------------- -->
<!-- README.md : overview, results and build of the frx block             -->
<!-- -------------------------------------------------------------------- -->

# Calima-FRX

Calima-FRX (`frx`) is the flit receive and selective-NAK reorder block of an
x8 PCIe 6.0 switch port. It takes corrected 256-byte flits from the port's
FEC decoder as four 512-bit beats, checks each flit's CRC-64, stores good
payload flits in a 128-flit reorder buffer of eight SRAMs, answers with
cumulative ACKs and selective NAKs, and releases flits in order to a TLP
parser. The parser feeds the switch fabric with a 128-bit header stream and
a packed 512-bit data stream. Counters and control sit behind a 32-bit APB.
The block is built in ASAP7 with a 1.125 GHz core clock, about 55,000 cells
and ten SRAMs, and is hardened once and placed in each of the 18 ports of
the switch.

The block is described by its specification (doc/spec.rst), the interface
document with its ports and registers (doc/interface.rst), the floorplan
document with the power grid and clock plan (doc/floorplan.rst), the scan
document (doc/dft.rst), the protocol models (doc/models.rst), the test plan
(doc/verification.rst), the review table (doc/design_review.rst) and the
integration notes (doc/integration.rst).

![Routed frx block](runs/frx_layout.png)

The picture is the routed block built at commit 15f11af, drawn by `make
routed-picture`. The eight reorder SRAMs stand in four pairs along the north
edge with a bank-register channel in each pair, the two header-queue SRAMs
at the north end of the east edge, and the standard cells fill the south
strip, the channels and the west strip. The lines are the clock spine and
its branches.

## Status

The block is signed off. The whole sign-off of the routed layout gave
SIGNOFF PASS, with 28 checks passed and none failed (frozen, antenna,
rebuilt, levels, faults and record are not applicable to this run), and
every script of the project's own passes on the same layout. The figures
below come from that layout, built at commit 15f11af, whose flow inputs are
unchanged up to commit ee00762, at which the sign-off ran (34 min on 8
threads). runs/signoff.csv holds its main figures.

The RTL is frozen at commit 8db9ec3. At 54% starting utilization the frozen
netlist gives a die of 289.3 x 144.7 um (41,872 um2) and a core of 40,016
um2. A later RTL change needs a reason from a report, a review or a failing
test.

The table gives each target with its measured figure and the run that made
it: `signoff run signoff/frx.toml --record` at commit ee00762, and the
project's own checks (`make check-backend check-shift signoff-scan
signoff-xcheck`) on the same layout. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size | about 50,000 cells (specification corrected to 55,000) | 55,471 cells synthesized, 67,881 placed with clock, repair and hold cells | sign-off size, `make check-backend` |
| Starting utilization | 54% | 54.0%, 60.6% routed | `make check-backend` |
| Setup, every mode at SS | slack >= 0 | +52.9 ps func, +1429 ps shift and capture (+155.9 and +208.4 ps func at TT and FF) | sign-off slack |
| Hold, every mode at SS, TT and FF | slack >= 0 | func +50.2 / +27.7 / +12.9 ps, shift and capture +50.2 / +26.7 / +10.9 ps at SS / TT / FF | sign-off slack |
| Hold buffers | at most 10% of cell area | 3,657 cells, 304 um2, 2.44% | `make check-backend` |
| Skew per domain | at most 80 ps | 29.9 ps worst (core at SS) | `make check-backend` |
| Insertion delay, core and rx | at most 350 ps at SS | 342 ps core, 336 ps rx | `make check-backend` |
| Test-mode trees matched | within 30 ps | 14.0, 8.5, 6.1 ps at SS, TT, FF | `make check-backend` |
| SLVT share | at most 32% of cells | 8.9% of 67,881 cells | `make check-backend` |
| Static IR drop | at most 3% per rail | 7.06 mV, 1.01%, fed at the bump footprints (144 VDD and 121 VSS points), power 74.2 mW | sign-off ir |
| Scan | 8 chains within one flop | 8 chains of 2,360 and 2,361 flops, shift simulation passes on the routed netlist | `make signoff-scan` |
| Throughput | at most 4.0 core cycles per flit | 3.998 | sign-off bench, workload run |
| Latency | at most 20 core cycles | 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 | sign-off coverage and mutants |

The worst hold slack by mode, corner and launch/capture clock pair, with
the hold-buffer area behind each pair, is the table below, from `make
check-backend` (the router's timer with its own extraction) on the same
layout. Sign-off's own hold figures by mode and corner are in the row
above.

| Mode | Corner | Launch | Capture | Hold slack (ps) | Hold cells (um2) |
|---|---|---|---|---|---|
| func | SS | core | core | 50.1 | 38.9 |
| func | SS | rx | rx | 54.6 | 179.0 |
| func | SS | apb | rx | 134.3 | 0.0 |
| func | SS | apb | apb | 56.9 | 7.2 |
| func | TT | core | core | 28.5 | 38.9 |
| func | TT | rx | rx | 31.6 | 179.0 |
| func | TT | apb | rx | 70.5 | 0.0 |
| func | TT | apb | apb | 36.2 | 7.2 |
| func | FF | core | core | 13.1 | 38.9 |
| func | FF | rx | rx | 16.5 | 179.0 |
| func | FF | apb | rx | 34.4 | 0.0 |
| func | FF | apb | apb | 20.5 | 7.2 |
| shift | SS | test | test | 122.6 | 228.6 |
| shift | TT | test | test | 76.6 | 228.6 |
| shift | FF | test | test | 47.8 | 228.6 |
| capture | SS | test | test | 122.6 | 228.6 |
| capture | TT | test | test | 76.6 | 228.6 |
| capture | FF | test | test | 47.8 | 228.6 |

The apb to rx rows are scan hops through the lockup latch between the two
domains, which the flow constraints time because they leave scan_en free.

## Checks

Sign-off is the command `signoff`, configured in signoff/frx.toml with the
locked limits of signoff/frx.limits.toml. The project's own scripts cover
what it does not measure, and each was seen to fail on a planted bad case
(the `-bad` targets).

| Check | Target |
|---|---|
| Utilization, insertion delay, skew, test-mode tree match, SLVT share, hold-buffer area, hold table, cell count | `make check-backend` |
| Shift-mode timing with the clock gates' test enables free, every scan flop clocked | `make check-shift` |
| Scan shift simulation through all eight chains | `make scan-shift` (placed), `make signoff-scan` (routed) |
| Four-state reset simulation, no control output unknown after reset | `make reset-xcheck`, `make signoff-xcheck` |
| Floorplan and scan targets of the placed design | `make check-floorplan` |
| Bump feed points of the IR check match the final die | `make check-power-sources` |
| Murphi models of the link protocol and the release pipeline | `make model` (outside CI) |

Flat timing across a hierarchy does not apply, because the block is one
level with no hardened partition.

## Build

Every target runs from the root of a checkout and writes under build/.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist build/synth/frx.v, cell count by unit in build/synth/units.txt |
| `make place` | floorplan, SRAMs, pins, grid, scan, placement (build/flow/10_place.odb, .def, .v) |
| `make backend` | clock trees, repair, routing, fill, ECO, final DEF, netlist, SPEF, Liberty per corner and GDS under build/flow/final |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks on the routed layout |
| `make bench`, `make sim` | top-level testbench runs in the two-state and the four-state simulator |
| `make model` | Murphi models (installs Debian's rumur when missing) |
| `make routed-picture` | runs/frx_layout.png |
| `make pins-file` | constraints/frx.pins from the port list of rtl/frx.v |

Flow stages are redone only when the content of their inputs changes. The
layout stages run with six threads unless `PNR_THREADS` says otherwise.

## Continuous integration

CI runs `make ci` from .ci/run. It runs the checks below in turn, prints a
summary line of how many passed, and fails when any of them fails. A check
that cannot run counts as failed.

| Check | What it runs |
|---|---|
| `ci-function` | `signoff run signoff/frx.toml --only lock,design,bench,coverage,mutants` |
| `ci-model` | the reference model's self-tests, and the committed cases against a fresh generation |
| `ci-place` | synthesis and the flow through detailed placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `ci-floorplan` | `make check-floorplan` and its planted bad case |
| `ci-equivalence` | the placed netlist, scan stitched, against the RTL |
| `ci-early` | `signoff run --early` on the placed DEF |
| `ci-dft` | the scan shift and four-state reset simulations, each with its planted bad cases |

## Tools

The project needs the sign-off command `signoff`, which alone decides
sign-off. The tools for synthesis, layout, simulation and equivalence, with
their versions and the step that each runs, are listed in tools/README.rst.
OpenROAD draws the layout picture and runs the shift timing check, Verilator
5 runs the testbench as sign-off builds it, KLayout's Python module merges
the GDS, and Python 3 runs the project's scripts. GNU make drives every
step. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Closed and open

Closed:

- specification, interface, review table with the result behind each
  finding, and the two Murphi models
- RTL of all units, frozen, with the top-level testbench passing its nine
  runs, 100% line and branch coverage and 29 of 30 and 20 of 20 mutants
- the layout through GDS, with setup and hold met in every mode at every
  corner and hold buffers at 2.44% of the cell area
- the whole sign-off (SIGNOFF PASS) and the project's own checks

Open and weak points:

- Mutant 11 (slice 3's bank-0 chip enable held high during reset) survives.
  It changes only read data that no parser register takes, because every
  register that reads it loads behind a clock gate enabled by rel_valid. A
  per-cycle dump of every output was equal in all nine runs, so no test can
  catch it (doc/verification.rst).
- The throughput figure, 3.998 core cycles per flit, sits on the 4.0 limit
  by construction, because a drain reads one beat a cycle.
- The insertion delay keeps 8 ps of margin under 350 ps, set by one
  write-pool entry whose registers spread over 140 um.
- The IR drop of the header-queue stack depends on its SRAM clocks being
  gated most of the time, as the workload gates them (doc/floorplan.rst,
  section 7).
- The header-queue SRAM clocks arrive about 10 ps after their registers,
  not 40 ps ahead as planned, and hold repair covers their inputs.
- A core reset alone relies on the far end to send a boundary NOP
  (doc/spec.rst, section 3.4).
- The Murphi pipeline model runs at a window of 4 only; the pool rule at
  full size rests on an argument (doc/models.rst).
