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

The picture is the routed block of release 1.3.1, drawn by `make eco-make
ECO_TARGET=routed-picture` from the candidate's layout, whose final DEF the
release run repeated. The eight reorder SRAMs stand in four pairs along the north
edge with a bank-register channel in each pair, the two header-queue SRAMs
at the north end of the east edge, and the standard cells fill the south
strip, the channels and the west strip. The lines are the clock spine and
its branches. runs/frx_hold_cells.png (`make hold-picture`) draws the hold
cells of release 1.3 apart from the other cells, and runs/frx_spares.png
(`make spare-picture`) its spare cells; release 1.3.1 keeps both, and uses 8
of those spares.

## Release 1.3.1

Release 1.3.1 of the block is commit dbce8c8, which holds the record of its
candidate, run 25. From a clean checkout of it, with an empty build folder,
`make signoff RELEASE=1` built release 1.3 from its RTL, found its final DEF
equal to release 1.3's to the byte, made the change, and ran the whole
sign-off with signoff/frx_eco.toml and its release bars (`--release`, which
compares the figures with the candidate's record) and every check of the
project's own on the changed layout in 1 h 9 min. It gave SIGNOFF PASS (30
checks passed, the lock, frozen, equiv, goals and record checks among them;
antenna, rebuilt, levels and faults not applicable), and passed all twelve steps (run
record 26). The README's figures come from this run, and later commits add
its record and documents.

Release 1.3.1 is release 1.3 changed in metal only, through its spare
cells. A write to a read-only register (ID, STATUS) now ends with
`apb_pslverr` and changes nothing, where release 1.3 completed it without
error and software had no sign that it had no effect, and ID reads
0x46525802 instead of 0x46525801, so that software tells the releases apart
(FRX interface document, sections 1.4 and 2). The RTL, testbench, run data
and flow stages of release 1.3 stay as they were, so that `make` still
builds release 1.3. The change is a pair of patches in eco/ that `make`
applies to a copy (eco/rtl.patch, and eco/bench.patch for the reference
model, the case generator and a new listed run, `readonly`), a stage that
writes the change onto release 1.3's routed database, and its own sign-off
configuration, signoff/frx_eco.toml, with the same limits, a `[frozen]`
table and goals of no cell added, removed, resized or moved.

The change starts from release 1.3's final DEF, which the clean build
repeats to the byte (SHA-256 in eco/base.sha256). scripts/eco_spares.py
finds the four registers whose next state changed (apb_pslverr,
apb_prdata[0], apb_prdata[1] and resp_error), expresses each over nets that
the layout already has, and takes 8 spares of groups 3 and 4 (FRX floorplan
and power grid, section 10.6). The 22 touched nets are routed again on M1
to M4 with every other wire held, so the change needs new masks for M1 to
M4 and V1 to V3 alone. Sign-off's frozen check finds the pins, their
order, the outline, the placement, the base layers, the clock tree and V4
to M9 unchanged, and no cell added, removed, resized or moved.

The new run `readonly` fails on release 1.3's RTL (run record 26), its
first lines being:

```
ERROR 130.310 ns, core cycle 147, phase 1: APB read 000: expected 46525802 (mask ffffffff), seen 46525801
ERROR 190.310 ns, core cycle 214, phase 1: APB write 000: pslverr 0, expected 1
ERROR 400.310 ns, core cycle 450, phase 1: APB write 100: pslverr 0, expected 1
```

The table gives each target with its measured figure and the check that
made it, all from the release run of release 1.3.1. Figures that rest on
the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved; base layers, placement, pins, clock tree kept | 0, 0, 0, 0; 22 nets rerouted on M1 to M4; pins, pin order, outline, placement, base layers, clock tree and V4 to M9 unchanged | sign-off frozen and goals |
| Base | release 1.3's final DEF | SHA-256 0edaf420... repeated by the clean build | `make eco-base` |
| Size | about 50,000 cells (specification corrected to 55,000) | 55,480 cells in the synthesized form (release 1.3's 55,471 and 9 of the change), 69,353 placed, 8 of them spares now in use | sign-off size, `make check-backend` |
| Setup, every mode at SS | slack >= 0 | +67.5 ps func (core), +1422.9 ps shift and capture; the touched paths keep at least +179.6 ps | sign-off slack, `make eco-paths` |
| Hold, every mode at SS, TT and FF | slack >= 0, block target 6 ps | func +42.1 / +19.9 / +7.8 ps, shift and capture +40.0 / +21.8 / +7.8 ps at SS / TT / FF; the touched paths keep at least +16.8 ps at FF | sign-off slack, `make eco-paths` |
| Hold buffers | at most 10% of cell area | 2,023 cells, 172.2 um2, 1.37% of the cell area without spares | `make check-backend` |
| Skew, insertion delay, test-mode trees | 80 ps; 350 ps; 30 ps | 22.7 ps; 309 ps core, 301 ps rx; 9.1, 11.4, 12.3 ps | `make check-backend` |
| Static IR drop, func | at most 3% per rail | 0.76% (VDD; VSS 0.74%), power 79.9 mW | sign-off ir |
| Power and IR drop, shift and capture | 3% per rail | shift 51.3 mW a copy (41.6 mW SRAMs), 924 mW for 18 copies, VDD drop 0.76%; capture 41.9 mW, 754 mW for 18, 0.63% | `make test-power` |
| Spare cells | every logic cell within 25 um of a free spare of each kind | 8 in use in groups 3 and 4, 1,471 free, farthest logic cell 23.3 um from a free spare of its kind, every free input tied | `make check-spares` |
| Scan | 8 chains within one flop | shift simulation passes on the changed netlist | `make signoff-scan` |
| Throughput, latency | 4.0 cycles per flit, 20 cycles | 3.998, 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 20 of 20, with the ten runs of the patched bench | sign-off coverage and mutants |
| DRC | no marker | 0 markers in the release run's draw and in seeds 13 to 18 on the changed layout; every one of the 8 windows that the change touched was drawn at least once; the 7 draws cover 241 of 435 windows (55.4%) | sign-off drc, `make drc-seeds` |

## Release 1.3

Release 1.3 of the block is commit 00b42e5. From a clean checkout of it,
with an empty build folder, `make signoff RELEASE=1` ran the whole flow, the
two-round ECO stage, the whole sign-off with its release bars (`signoff run
signoff/frx.toml --release`, which compares the figures with the candidate's
record in runs/signoff.csv) and every check of the project's own in 1 h 47
min, and gave SIGNOFF PASS (29 checks passed, the lock and record checks
among them; frozen, antenna, rebuilt, levels and faults not applicable). All
twelve steps passed (run record 23). The figures below come from the release
run, which repeated those of the candidate, run 22. Later commits add its
record and documents.

Release 1.3 differs from release 1.2 (commit c5c9f65, run record 14) by
these changes, each with its run record:

- 87 groups of spare cells for metal-only changes in the 18 copies (1,479
  cells, 180.1 um2, 1.43% of the logic area), placed before the clock tree
  and checked by `make check-spares` (FRX floorplan and power grid,
  section 10; runs 20 to 22).
- Power and IR drop in shift and capture, measured by sign-off's power and
  ir checks in a configuration for each mode (`make test-power`; FRX
  integration notes, section 9.3).
- The ECO stage runs a second round on sign-off's timing of the first
  round's layout (run 18), the tree-repair and global-route stages repair
  setup with no margin, with hold margins taken from measured differences
  against sign-off (run 16), and the port buffers are held at their sites
  from the tree-repair stage on, by dont_touch and a fixed placement (runs
  19 and 21).
- The release ran with sign-off's release bars, which no earlier release
  did.

The RTL is frozen at commit 8db9ec3. At 54% starting utilization without
the spares (54.5% with them) the frozen netlist gives a die of 289.3 x
144.7 um (41,872 um2, the locked goal) and a core of 40,016 um2.

The table gives each target with its measured figure and the check that
made it, all from the release run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Size | about 50,000 cells (specification corrected to 55,000) | 55,471 cells synthesized, 69,353 placed with clock, repair, hold and 1,479 spare cells | sign-off size, `make check-backend` |
| Starting utilization | 54% | 54.0% without spares, 54.5% with them, 61.5% routed | `make check-backend`, `make check-spares` |
| Setup, every mode at SS | slack >= 0 | +67.5 ps func (core; rx +74.3 ps), +1422.9 ps shift and capture (+159.1 and +205.1 ps func at TT and FF) | sign-off slack |
| Hold, every mode at SS, TT and FF | slack >= 0, block target 6 ps | func +42.1 / +19.8 / +7.8 ps, shift and capture +40.0 / +21.8 / +7.8 ps at SS / TT / FF | sign-off slack |
| Hold buffers | at most 10% of cell area | 2,023 cells, 172.2 um2, 1.37% of the cell area without spares | `make check-backend` |
| Skew per domain | at most 80 ps | 22.7 ps worst (core at SS) | `make check-backend` |
| Insertion delay, core and rx | at most 350 ps at SS | 309 ps core, 301 ps rx | `make check-backend` |
| Test-mode trees matched | within 30 ps | 9.1, 11.4, 12.4 ps at SS, TT, FF | `make check-backend` |
| SLVT share | at most 32% of cells | 10.6% of 69,353 cells (10.8% without the spares) | `make check-backend` |
| Static IR drop, func | at most 3% per rail | 5.31 mV, 0.76% (VDD; VSS 0.74%), fed at the bump footprints (144 VDD and 121 VSS points), power 79.9 mW | sign-off ir |
| Power and IR drop, shift and capture | 3% per rail | shift 51.3 mW a copy (41.6 mW SRAMs, 9.8 mW cells), 924 mW for 18 copies, VDD drop 0.76%; capture 41.9 mW (38.6 and 3.3 mW), 754 mW for 18, 0.63% | `make test-power` (sign-off power and ir) |
| Spare cells | every logic cell within 25 um of a spare of each kind | 87 groups in all 14 regions, farthest logic cell 21.5 um, every input tied, no output used | `make check-spares` |
| Scan | 8 chains within one flop | 8 chains of 2,360 and 2,361 flops, shift simulation passes on the routed netlist | `make signoff-scan` |
| Throughput | at most 4.0 core cycles per flit | 3.998 | sign-off bench, workload run |
| Latency | at most 20 core cycles | 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 | sign-off coverage and mutants |
| DRC | no marker | 0 markers in the release run's 87 windows of 435, and none in the draws of 12 further seeds, which cover 277 windows (63.7%) in all | sign-off drc, `make drc-seeds` |

Every figure of the clock trees, the hold table and the SRAM clocks is
measured on sign-off's own extracted parasitics of each corner, with
sign-off's constraints of each mode.

The hold table, the worst hold slack by mode, corner, launch and capture
tree and path class with the hold cells behind each row, is written by
`make hold-table` to build/flow/reports/hold_table.rpt, and run record 23
holds the release's table. Its worst row of each mode and corner equals
sign-off's hold figure within 2 ps, as the check requires. The func rows at
FF are these:

```
mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
func     FF     clk_core   clk_core   register to SRAM           7.8    177     13.92  u_slice1.u_bank0.u_macro/wd_in[116]
func     FF     clk_core   clk_core   scan hop                   8.3    164     12.57  u_tlp_parser.cur_data[378]$_DFF_P_/SI
func     FF     clk_rx     clk_rx     scan hop                   9.5     39      2.99  u_cdc_fifo.entry[4].word[49]$_DFFE_PP_/SI
func     FF     apb_*      clk_apb    port to register           9.6     21      2.00  u_apb_regs.req_register[2]$_DFFE_PP_/D
func     FF     clk_core   clk_core   register to register      12.7      0      0.00  u_wr_pool.g_entry[8].data[364]$_DFF_P_/D
func     FF     clk_rx     clk_rx     register to register      21.2      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_apb    scan hop                  21.4      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
func     FF     clk_apb    clk_apb    register to register      21.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_rx     scan hop                  26.1      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
func     FF     fab_*      clk_core   port to register          35.6      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
func     FF     rx_*       clk_rx     port to register          38.4   1595    138.55  u_rx_in.in_data[25]$_DFF_P_/D
func     FF     clk_apb    apb_*      register to port          66.1      0      0.00  apb_pslverr
func     FF     clk_core   clk_core   register to gate          78.8      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
func     FF     clk_core   fab_*      register to port          80.3      0      0.00  fab_dat[39]
func     FF     clk_core   tx_*       register to port          89.7      0      0.00  tx_rack_seq[9]
func     FF     clk_core   clk_core   SRAM to register         144.9      0      0.00  u_slice0.rd_data[103]$_DFF_P_/D
```

Shift and capture at FF add the scan inputs, the reset pins and the
crossings between trees (run record 23).

## From release 1.2 to release 1.3

Release 1.2 (commit c5c9f65, run record 14) was the hand-off until release
1.3. The runs between them, each with its record in runs/:

- Run 15 planted a setup miss of -82.8 ps at SS in a copy of the release
  1.2 layout, which the ECO stage's setup repair mended (+24.9 ps).
- Run 16 traced the setup loss from release 1.1 to 1.2 to the router's
  setup repair at the tree stage, and measured the flow's estimates
  against sign-off's as the basis of each repair margin.
- Run 17, a clean-checkout build of d1f4e90, gave SIGNOFF PASS but was not
  declared: hold at FF was +5.9 ps, under the block's 6 ps target, and
  port buffers moved off their pins made the views 2.98 ps optimistic.
- Runs 18 and 19 tried the ECO stage's second round and the port buffers
  held by dont_touch on run 17's layout.
- Run 20, the first layout with spare cells, passed the whole sign-off,
  and its spare check failed on the reach at the rx clock root (26.6 um).
- Run 21, a clean-checkout build of 53702fc, gave SIGNOFF PASS and passed
  eleven of its twelve steps. The view check failed, because the router's
  moves off sagging supply rails, which dont_touch does not stop, had taken
  680 port buffers off their sites.
- Run 22 built commit a4dc4f5, which fixes the port buffers in place, and
  its record became the release commit. Run 23 is the release run.

## Checks

Sign-off is the command `signoff`, configured in signoff/frx.toml with the
locked limits of signoff/frx.limits.toml and the modes, macros, scan and
crossings of signoff/frx_common.toml. The project's own scripts cover
what it does not measure, and each was seen to fail on a planted bad case
(the `-bad` targets; `make bad-cases` runs those of the routed layout).
`make signoff` runs all of them after the whole sign-off.

| Check | Target |
|---|---|
| Utilization, insertion delay, skew, test-mode tree match, SLVT share, hold-buffer area, cell count, on sign-off's parasitics; the span of each gated tree as a note | `make check-backend` |
| Hold table by mode, corner, tree pair and path class, within 2 ps of sign-off, every hold cell on a timed path; scan_en timed to all 19,062 scan enables and clock-gate test enables in shift and capture at every corner, with its hold cells, and no hold path from test_mode | `make hold-table` |
| SRAM clocks ahead of the registers that drive their inputs | `make macro-clocks` |
| Hold cells and utilization by region, before and after the ECO stage | `make hold-regions` |
| Hand-off views against the layout, the pin file and the block's own timing | `make check-views` |
| Shift-mode timing with the clock gates' test enables free, every scan flop clocked | `make check-shift` |
| Scan shift simulation through all eight chains | `make scan-shift` (placed), `make signoff-scan` (routed) |
| Four-state reset simulation, no control output unknown after reset, every APB access answered | `make reset-xcheck`, `make signoff-xcheck` |
| Floorplan and scan targets of the placed design | `make check-floorplan` |
| Every flop but the synchronizers and spares on a chain, walked from its scan input at the stitch | `make place` (stitch stage), `make scan-stitch-bad` |
| Spare groups by kind and region, reach from every logic cell to a free spare of each kind, inputs tied, outputs free, none on a chain or counted as a hold cell | `make check-spares` |
| Power and static IR drop of one copy in shift and capture, by sign-off's power and ir checks, with the figures for 18 copies | `make test-power` |
| DRC windows drawn by further sign-off seeds, in union and by region, with no marker in any draw | `make drc-seeds`, `make drc-windows` (outside `make signoff`) |
| Bump feed points of the IR check match the final die | `make check-power-sources` |
| Murphi models of the link protocol and the release pipeline, each planted fault caught | `make model` (outside CI) |
| Unit tests of the receive, FIFO, APB, reorder and fabric units, with their planted faults | `make unit unit-core unit-fabric` (outside CI) |

Flat timing across a hierarchy does not apply, because the block is one
level with no hardened partition.

## Build

Every target runs from the root of a checkout and writes under build/.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist build/synth/frx.v, cell count by unit in build/synth/units.txt |
| `make place` | floorplan, SRAMs, pins, grid, scan, placement (build/flow/10_place.odb, .def, .v) |
| `make backend` | clock trees, repair, routing, fill, the ECO stage, and the hand-off views under build/flow/final: netlist, DEF, abstract LEF, Liberty at SS, TT and FF, SPEF, one SDC per mode, GDS and a MANIFEST |
| `make eco` | the timing ECO stage on the filled layout in two rounds, each after sign-off's timing of the layout before it, repairing any mode and corner that misses setup or the 6 ps hold target in sign-off's figures or on sign-off's parasitics (FRX floorplan and power grid, section 9; release 1.2 ran one round) |
| `make eco-case` | the ECO stage on a copy of the filled layout with one input's hold cells taken out, and sign-off's timing after it (about 40 minutes, run records 12 and 14) |
| `make eco-setup-case` | the ECO stage on a copy of the final layout with one CRC path moved to slower cells, and sign-off's timing after it (about 45 minutes, run record 15) |
| `make bad-cases` | the planted bad cases of the routed layout's own checks, side by side |
| `make views gds` | the hand-off views alone, from the final routed database |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off with signoff/frx.toml (recorded in runs/signoff.csv) and the project's own checks on the final layout |
| `make signoff RELEASE=1` | the same with sign-off's release bars (`--release`), which compare its figures with runs/signoff.csv in place of recording them |
| `make test-power` | sign-off's power and ir checks in shift and capture (signoff/frx_shift.toml, frx_capture.toml) on the final layout, side by side |
| `make drc-seeds`, `make drc-windows` | sign-off's drc with the seeds in `DRC_SEEDS`, side by side, and the map of the windows that they and the release run drew |
| `make bench`, `make sim` | top-level testbench runs in the two-state and the four-state simulator |
| `make model` | Murphi models (installs Debian's rumur when missing) |
| `make routed-picture`, `make hold-picture`, `make spare-picture` | runs/frx_layout.png, runs/frx_hold_cells.png, runs/frx_spares.png |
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
| `ci-floorplan` | `make check-floorplan`, the spare check on the placed layout, and the planted bad cases of both and of the stitch stage's chain walk |
| `ci-equivalence` | the placed netlist, scan stitched, against the RTL |
| `ci-early` | `signoff run --early` on the placed DEF |
| `ci-dft` | the scan shift and four-state reset simulations, each with its planted bad cases |

## Tools

The project needs the sign-off command `signoff`, which alone decides
sign-off. The tools for synthesis, layout, simulation and equivalence, with
their versions and the step that each runs, are listed in tools/README.rst.
OpenROAD draws the pictures, and its OpenSTA runs the shift timing check,
the hold table, the SPEF and SDC views and the view check, where the
router's timer was seen to differ from sign-off's ("Tools of the frx
flow", section 4). Verilator 5 runs the testbench as sign-off builds it,
KLayout's Python module merges the GDS, Python 3 and tclsh run the
project's scripts, and ImageMagick's convert scales the pictures. GNU make drives every step.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Closed and open

The figures of the section "Release 1.3.1" come from its release run,
run 26, a clean checkout of commit dbce8c8, but for the DRC draws of
further seeds, which ran on the candidate's layout (run 25), whose final
DEF the release run repeated, and the paths before and after the change
(`make eco-paths`), which read release 1.3's sign-off parasitics of run 23.
The figures of the section "Release 1.3" come from its release run, run 23,
and those of "From release 1.2 to release 1.3" from the runs that it names.

Closed:

- specification, interface, review table with the result behind each
  finding (four reviews), and the two Murphi models
- RTL of all units, frozen, with the top-level testbench passing its nine
  runs, 100% line and branch coverage and 29 of 30 and 20 of 20 mutants
- the layout through GDS, with setup and hold met in every mode at every
  corner on sign-off's parasitics, at least 7.8 ps of hold at every end,
  and hold buffers at 1.37% of the cell area
- the whole sign-off with its release bars (SIGNOFF PASS, the die-area goal
  and the comparison with the recorded figures included) and every check
  of the project's own, from a clean checkout (release 1.3)
- 87 spare groups within 21.5 um of every logic cell in release 1.3, with
  their check
- release 1.3.1, a functional change made in metal alone through 8
  spares, with SIGNOFF PASS under sign-off's frozen check from a clean
  checkout, every own check on the changed layout, and its new bench run
  passing on the patched RTL and netlists and failing on release 1.3's RTL
- power and IR drop of one copy in shift and capture
- the hand-off views with their check, the FRX integration notes and the
  timing ECO stage (FRX floorplan and power grid, section 9), which
  repaired the ends under its hold target in the release run and was
  exercised on a planted hold miss (run record 12) and a planted setup
  miss (run record 15)

Open and weak points:

- Mutant 11 (slice 3's bank-0 chip enable held high during reset) survives.
  It changes only read data that no parser register takes, because every
  register that reads it loads behind a clock gate enabled by rel_valid. A
  per-cycle dump of every output was equal in all nine runs, so no test can
  catch it (FRX verification, section 7).
- The throughput figure, 3.998 core cycles per flit, sits on the 4.0 limit
  by construction, because a drain reads one beat a cycle.
- Hold at FF is +7.8 ps in every mode, 1.8 ps over the 6 ps that flat
  timing at the chip may take from it. The worst ends are write-data
  inputs of slice 1's bank-0 SRAM and scan hops in the parser, which the
  ECO stage repaired to its target.
- The hold cells rose from 1,845 in release 1.2 to 2,023, and 1,595 of
  them (138.6 um2, 80% of the hold area) sit on the rx inputs. Fixing the
  input port buffers at their pins took 204 more hold cells on those
  inputs than run 21, whose buffers had moved, and gave 13.7 ps more rx
  setup. The view check needs only the output buffers fixed. Fixing those
  alone has not been tried, so the 18 copies may carry about 3,700 hold
  cells that a later release can save (run record 22).
- Setup at SS is +67.5 ps, on fab_out's data-valid logic (from
  u_fab_out.data_read to data_valid_q, two full adders and about 14
  levels of logic in one core cycle), and the rx group keeps +74.3 ps.
  Setup at sign-off moved by up to 30 ps from one flow change to the next
  (+36.9 to +67.5 ps in runs 17 to 22), because the router's repair keeps
  or takes back its work on small changes of its input.
- The SRAM clocks reach 40 ps ahead of their registers, as planned, only
  at two of the ten SRAMs (the upper header-queue SRAM and slice 0's
  bank 0). The other clock pins are 12.5 to 27.2 ps ahead at SS, and the
  SRAM inputs carry 177 hold cells.
- Release 1.3.1 reroutes 14 nets of release 1.3 besides its 8 new ones,
  because a tapped net is routed again as a whole (flow/eco_spares_route.tcl):
  their wire grew from 76.5 to 289.3 um with the new nets, on M1 to M4
  only. Two of them are a port buffer's net (apb_pwrite, the only net
  with that signal) and a branch of the APB reset, and the spares of
  apb_pslverr stand in group 4, 32 um from the register, because group 3's
  one AO22 serves apb_prdata[0]. Every touched path keeps at least
  179.6 ps of setup at SS and 16.8 ps of hold at FF.
- The change's taps and the don't-care values of its functions come from
  random simulation (131,072 biased patterns), and its synthesized form is
  release 1.3's synthesis with the same gates, not a fresh synthesis of
  the patched RTL, which restructured the CRC unit and left 9 of its
  registers undecided in sign-off's equiv check (run record 24). The
  proofs are sign-off's equiv check of the layout against that form and
  its rtl check against the patched RTL. The equivalence checker's own job
  on the routed netlist, tried on release 1.3 and on the change, ended
  without an answer, because the clock tree copied the 38 clock gates
  into 177.
- The patched bench checks pslverr and the register after each refused
  write, but not the read data of a refused write. No access has its
  setup phase inside an APB reset, and the first STATUS write after a core
  reset meets the refusal window of the interface document, so the core's
  own refusal is tested a few accesses later. Taking the core reset out of
  resp_error passes all ten runs, as it did in release 1.3, because the
  APB side refuses a core access during a core reset at once.
- The unit bench of the APB unit (tests/unit) and `make bench` and `make
  sim` run release 1.3's RTL and bench; release 1.3.1's bench runs through
  sign-off and `make ci-eco-bench`.
- A change that needs a multiplexer uses an AO22 and an inverter, since
  the kit has no two-input multiplexer. Each spare group's tie cell drives
  35 inputs, which the router warns of (tools/README.rst, section 9) and
  which has no electrical effect on a constant net.
- The shift power comes from random data shifted into all eight chains,
  and the capture power from the test-mode run, not from a pattern set,
  which the block does not have. A real pattern set can toggle more or
  less.
- The ECO stage's setup repair has run on one planted path only (run 15),
  where it changed thresholds and added no buffer. Its incremental route
  gives new wires to nets it did not touch. In the release run it
  rerouted 72 nets for 35 new cells, none of them clock nets, against 20
  clock nets in release 1.2. Each sign-off timing run adds about 10
  minutes to a build.
- The flow's stage reports time the functional scene with the flow's own
  constraints, not sign-off's func.sdc, so their setup figures are not
  sign-off's. Sign-off times the flops with its own copy of the SEQ
  libraries, and the flow reads setup 2.8 ps lower on the same parasitics.
- Five gated trees span more than one spine step (80 um; the widest
  104.8 um behind u_slice2.u_write_gate.u_icg_west). The span is reported,
  not judged: splitting them cost hold cells and no insertion delay (run
  16).
- The router's timer credits no common clock path between the reference
  registers of an input and an output budget, so it reads the setup of a
  path between two budgets up to 45 ps low in the test modes, and output
  budgets about 11 ps low in func ("Tools of the frx flow", section 4).
  The ECO stage would repair such a path too much, never too little.
- The Liberty views may be about 20 ps pessimistic on a path through
  conditional cells (20.03 ps at most in the release run, on the setup of
  rst_core_n at SS, against the 25 ps that the view check allows), cover the functional mode only, and
  are not judged above 25 fF of output load, where they read up to 5.8 ps
  optimistic. They also leave out the path exceptions that the
  constraints give with -to or -through (the bounds and waived hold checks
  between the clocks and on scan_out), so they may time such a path
  tighter than the block's constraints (FRX integration notes, section 2).
- Sign-off's rtl check is not a full proof. 74 of its 58,829 compare
  points, all in the CRC and parity logic, rest on 64 random runs of
  20,000 cycles, which found no difference. The rtl and equiv checks hold
  scan_en at 0 and leave out scan_out, which the scan shift simulation
  covers instead (FRX verification, section 8).
- Sign-off's crossings check took the entry for the assertion of
  rst_core_n (scheme other, 1,677 crossings) on its written reason and
  did not verify it. It did not search shift mode, and it checks the
  structure of each scheme only, leaving the Gray coding, pulse widths and
  stability of data to the testbench, which sees them only through the
  outputs (FRX verification, section 8).
- Sign-off's DRC draws 87 of the die's 435 windows, favouring windows with
  more wires. The release run's draw and those of 12 further seeds cover
  277 windows (63.7%), short of four fifths, and the union had nearly
  stopped growing (the last four seeds added 7, 2, 3 and 2). Of the 158
  windows never checked, 105 lie over the SRAMs and most others along the
  die's edges and in the sparse east region (run record 23). On release
  1.3.1's layout the release draw and seeds 13 to 18 found no marker and
  drew each of the 8 windows that the change touched at least once, and
  their union is 241 windows (55.4%; run record 26). Sign-off's
  mutant check set 18 drawn mutants aside by rule without a proof, and its
  LVS traced metal and vias to the cell pins without extracting devices
  (run 23, as in run 14).
- The IR drop of the header-queue stack depends on its SRAM clocks being
  gated most of the time, as the workload gates them (FRX floorplan and
  power grid, section 7.6).
- A core reset alone relies on the far end to send a boundary NOP
  (the specification, section 3.4).
- The Murphi pipeline model runs at a window of 4 only; the pool rule at
  full size rests on an argument (FRX protocol and release pipeline
  models, section 3.4).
- Commit 92428de's message ("Specification: decisions of the protocol
  models...") does not say that it also carried the scan-stitch order by
  clock net, the test-input hold margin (since removed) and a fix of the
  backend check.
