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

The picture is the routed block of release 1.1, drawn by `make
routed-picture`. The eight reorder SRAMs stand in four pairs along the north
edge with a bank-register channel in each pair, the two header-queue SRAMs
at the north end of the east edge, and the standard cells fill the south
strip, the channels and the west strip. The lines are the clock spine and
its branches. runs/frx_hold_cells.png (`make hold-picture`) draws the hold
cells of the same layout apart from the other cells.

## Release 1.1

Release 1.1 of the block is commit 5bda013. From a clean checkout of it,
with an empty build folder, `make signoff` ran the whole flow, the ECO
stage, the whole sign-off and every check of the project's own in
1 h 43 min, and gave SIGNOFF PASS (27 checks passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable). Every check of the
project's own passed except one part of the hold table, its check that
every hold cell serves a path that sign-off times: one chain of 1,617, a
single cell on the scan_en net, does not. That miss stands in
signoff/pending, so the release is not signed off by the project's own
checks (runs/11-release.rst).
The lock check was not applicable in the clean checkout, which has no
locked limits beside it; the work tree at the release commit passed it
(`signoff run --only lock`). The figures below come from the release run.
Later commits add its record and documents, leave the views' manifest
unmarked by sign-off's record, and make the ECO stage repair only the ends
that miss (run 12), which leaves the release layout as it is, since it has
no miss.

Release 1.1 differs from release 1.0 (commit cde7862, runs/09-release.rst)
by one flow change: the fab_hdr port buffers stay at their pins inside the
fabric header region. In release 1.0 they stood 10 to 17 um away, and the
view check failed on three fab_hdr outputs (runs/10-port-buffers.rst).

The RTL is frozen at commit 8db9ec3. At 54% starting utilization the frozen
netlist gives a die of 289.3 x 144.7 um (41,872 um2, the locked goal) and a
core of 40,016 um2.

The table gives each target with its measured figure and the check that
made it, all from the release run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Size | about 50,000 cells (specification corrected to 55,000) | 55,471 cells synthesized, 68,884 placed with clock, repair and hold cells | sign-off size, `make check-backend` |
| Starting utilization | 54% | 54.0%, 61.4% routed | `make check-backend` |
| Setup, every mode at SS | slack >= 0 | +75.8 ps func, +1314 ps shift and capture (+167.7 and +212.5 ps func at TT and FF) | sign-off slack |
| Hold, every mode at SS, TT and FF | slack >= 0 | func +44.0 / +20.6 / +10.2 ps, shift and capture +46.4 / +26.2 / +12.5 ps at SS / TT / FF | sign-off slack |
| Hold buffers | at most 10% of cell area | 3,592 cells, 313.1 um2, 2.45% | `make check-backend` |
| Skew per domain | at most 80 ps | 27.6 ps worst (core at SS) | `make check-backend` |
| Insertion delay, core and rx | at most 350 ps at SS | 314 ps core, 305 ps rx | `make check-backend` |
| Test-mode trees matched | within 30 ps | 8.9, 11.3, 12.4 ps at SS, TT, FF | `make check-backend` |
| SLVT share | at most 32% of cells | 12.0% of 68,884 cells | `make check-backend` |
| Static IR drop | at most 3% per rail | 5.81 mV, 0.83% (VDD; VSS 0.74%), fed at the bump footprints (144 VDD and 121 VSS points), power 80.6 mW (clock 17.3 mW, SRAMs 43.5 mW) | sign-off ir |
| Scan | 8 chains within one flop | 8 chains of 2,360 and 2,361 flops, shift simulation passes on the routed netlist | `make signoff-scan` |
| Throughput | at most 4.0 core cycles per flit | 3.998 | sign-off bench, workload run |
| Latency | at most 20 core cycles | 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 | sign-off coverage and mutants |

Every figure of the clock trees, the hold table and the SRAM clocks is
measured on sign-off's own extracted parasitics of each corner, with
sign-off's constraints of each mode.

The hold table, the worst hold slack by mode, corner, launch and capture
tree and path class with the hold cells behind each row, is written by
`make hold-table` to build/flow/reports/hold_table.rpt; runs/11-release.rst
holds the release's table. Its worst row of each mode and corner equals
sign-off's hold figure within 2 ps, as the check requires. The func rows at FF
are these:

```
mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
func     FF     apb_*      clk_apb    port to register          10.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
func     FF     clk_core   clk_core   scan hop                  12.5    561     45.56  u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_/SI
func     FF     clk_core   clk_core   register to SRAM          12.6    478     37.76  u_slice0.u_bank0.u_macro/wd_in[85]
func     FF     clk_rx     clk_rx     scan hop                  16.2    130     11.49  u_cdc_fifo.entry[4].word[148]$_DFFE_PP_/SI
func     FF     clk_core   clk_core   register to register      17.1    168     13.15  u_wr_pool.g_entry[8].data[44]$_DFF_P_/D
func     FF     clk_apb    clk_apb    scan hop                  19.8      0      0.00  u_apb_regs.apb_prdata[2]$_DFF_P_/SI
func     FF     clk_rx     clk_rx     register to register      21.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_rx     scan hop                  44.8      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
func     FF     fab_*      clk_core   port to register          46.5     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
func     FF     rx_*       clk_rx     port to register          60.0   2169    197.98  u_rx_in.in_fec_corr[1]$_DFF_P_/D
func     FF     clk_apb    apb_*      register to port          66.4      0      0.00  apb_prdata[26]
func     FF     clk_core   fab_*      register to port          77.2      0      0.00  fab_dat[27]
func     FF     clk_core   tx_*       register to port          85.0      0      0.00  tx_fc_type[0]
func     FF     clk_core   clk_core   register to gate          86.0      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
func     FF     clk_core   clk_core   SRAM to register         145.8      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
```

Shift and capture at FF add the scan inputs, the reset pins and the
crossings between trees, whose worst row is +12.5 ps (runs/11-release.rst).

## Checks

Sign-off is the command `signoff`, configured in signoff/frx.toml with the
locked limits of signoff/frx.limits.toml. The project's own scripts cover
what it does not measure, and each was seen to fail on a planted bad case
(the `-bad` targets). `make signoff` runs all of them after the whole
sign-off.

| Check | Target |
|---|---|
| Utilization, insertion delay, skew, test-mode tree match, SLVT share, hold-buffer area, cell count, on sign-off's parasitics | `make check-backend` |
| Hold table by mode, corner, tree pair and path class, within 2 ps of sign-off | `make hold-table` |
| SRAM clocks ahead of the registers that drive their inputs | `make macro-clocks` |
| Hold cells and utilization by region | `make hold-regions` |
| Hand-off views against the layout, the pin file and the block's own timing | `make check-views` |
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
| `make backend` | clock trees, repair, routing, fill, the ECO stage, and the hand-off views under build/flow/final: netlist, DEF, abstract LEF, Liberty at SS, TT and FF, SPEF, one SDC per mode, GDS and a MANIFEST |
| `make eco` | the timing ECO stage on the filled layout: sign-off's timing of it, then repair of any failing mode and corner on sign-off's parasitics (doc/floorplan.rst, section 9) |
| `make eco-case` | the ECO stage on a copy of the filled layout with one input's hold cells taken out, and sign-off's timing after it (about 40 minutes, runs/12-eco-case.rst) |
| `make views gds` | the hand-off views alone, from the final routed database |
| `make signoff` | everything to GDS, the whole sign-off (recorded in runs/signoff.csv) and the project's own checks on the routed layout |
| `make bench`, `make sim` | top-level testbench runs in the two-state and the four-state simulator |
| `make model` | Murphi models (installs Debian's rumur when missing) |
| `make routed-picture`, `make hold-picture` | runs/frx_layout.png, runs/frx_hold_cells.png |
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
OpenROAD draws the pictures, and its OpenSTA runs the shift timing check,
the hold table, the SPEF and SDC views and the view check, where the
router's timer was seen to differ from sign-off's (tools/README.rst,
section 4). Verilator 5 runs the testbench as sign-off builds it, KLayout's
Python module merges the GDS, Python 3 and tclsh run the project's scripts,
and ImageMagick's convert scales the pictures. GNU make drives every step.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Closed and open

Closed:

- specification, interface, review table with the result behind each
  finding (three reviews), and the two Murphi models
- RTL of all units, frozen, with the top-level testbench passing its nine
  runs, 100% line and branch coverage and 29 of 30 and 20 of 20 mutants
- the layout through GDS, with setup and hold met in every mode at every
  corner on sign-off's parasitics, and hold buffers at 2.45% of the cell area
- the whole sign-off (SIGNOFF PASS, the die-area goal included) and every
  check of the project's own but one part of the hold table, from a clean
  checkout (release 1.1)
- the hand-off views with their check, which passes since release 1.1
  (the fab_hdr port buffers at their pins, runs/10-port-buffers.rst), the
  integration notes (doc/integration.rst) and the timing ECO stage
  (doc/floorplan.rst, section 9), exercised on a planted hold miss
  (runs/12-eco-case.rst)

Open and weak points:

- Mutant 11 (slice 3's bank-0 chip enable held high during reset) survives.
  It changes only read data that no parser register takes, because every
  register that reads it loads behind a clock gate enabled by rel_valid. A
  per-cycle dump of every output was equal in all nine runs, so no test can
  catch it (doc/verification.rst).
- The throughput figure, 3.998 core cycles per flit, sits on the 4.0 limit
  by construction, because a drain reads one beat a cycle.
- The hold table's own check fails (signoff/pending): 1 of 1,617 chains of
  hold cells, one buffer on the scan_en net ahead of the scan enables of
  twelve APB registers, lies on no path that a sign-off mode times. The
  flow repairs hold with scan_en free, and sign-off's modes hold it
  constant. Release 1.0 failed the same way on 2 chains.
- The SRAM clocks reach 40 ps ahead of their registers, as planned, only
  at two of the ten SRAMs (the upper header-queue SRAM and slice 1's bank
  1). The other clock pins are 12.9 to 38.8 ps ahead at SS, and the SRAM
  inputs carry 479 hold cells (37.9 um2, 12% of the hold area).
- The 2,169 hold cells on the rx inputs (198.0 um2, 63% of the hold area)
  leave at least 35.0 ps of hold slack at FF in shift and 60.0 ps in func,
  well above the flow's 5 ps repair margin. On one input traced
  (rx_dat[128]), the tree stage's repair put two cells on the path, the
  global-route estimate then gave +14.8 ps at FF in the flow's test mode,
  and the global-route stage's hold repair still added a third cell;
  sign-off's extraction gives +33.8 ps with three. The router's hold repair
  keeps slack in hand at ends that meet its margin unless told to mend only
  the ends that miss (run 12); the tree and global-route stages still do,
  and the option was not tried there, because it changes the layout. Release 1.1 has 157 more hold
  cells than release 1.0, 301 more on the rx inputs and fewer elsewhere.
- The ECO stage has never repaired a miss of the design: on every build
  since it reads sign-off's parasitics, no mode or corner failed. It was
  exercised on a planted hold miss in a copy of the layout (run 12), where
  it first added 217 hold cells for one failing end and, told to mend only
  the ends that miss, 2; its setup repair has not run. Its sign-off timing
  run adds 15 to 20 minutes to a build.
- The router's timer reads the setup of output budgets about 11 ps low,
  so the ECO stage would repair such a path too much, never too little. In
  the test modes, whose worst setup path runs from a reset pin into an
  output budget, the ECO stage's setup reads 28 to 41 ps below sign-off's
  (run 11); whether the cause is the same was not checked.
- The Liberty views may be up to 20 ps pessimistic on a path through
  conditional cells, and cover the functional mode only.
- The IR drop of the header-queue stack depends on its SRAM clocks being
  gated most of the time, as the workload gates them (doc/floorplan.rst,
  section 7).
- A core reset alone relies on the far end to send a boundary NOP
  (doc/spec.rst, section 3.4).
- The Murphi pipeline model runs at a window of 4 only; the pool rule at
  full size rests on an argument (doc/models.rst).
- A clean-checkout `make signoff` cannot compare the locked limits, which
  lie outside the repository, so its lock check is not applicable there.
- The views' manifest of release 1.1 names the commit with "+changes",
  because the own checks wrote it again after the sign-off had recorded its
  figures in runs/signoff.csv of the checkout. Later commits leave that
  file out of the comparison.
- Commit 92428de's message ("Specification: decisions of the protocol
  models...") does not say that it also carried the scan-stitch order by
  clock net, the test-input hold margin (since removed) and a fix of the
  backend check.
