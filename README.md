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

The picture is the routed block of release 1.2, drawn by `make
routed-picture`. The eight reorder SRAMs stand in four pairs along the north
edge with a bank-register channel in each pair, the two header-queue SRAMs
at the north end of the east edge, and the standard cells fill the south
strip, the channels and the west strip. The lines are the clock spine and
its branches. runs/frx_hold_cells.png (`make hold-picture`) draws the hold
cells of the same layout apart from the other cells.

## Release 1.2

Release 1.2 of the block is commit c5c9f65. From a clean checkout of it,
with an empty build folder, `make signoff` ran the whole flow, the ECO
stage, the whole sign-off and every check of the project's own in
2 h 1 min, and gave SIGNOFF PASS (27 checks passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable). Every check of the
project's own passed (run record 14). The lock check was not
applicable in the clean checkout, which has no locked limits beside it;
the work tree passed it with the release commit's limits file
(`signoff run --only lock`, run after the release run).
The figures below come from the release run. Later commits add its record
and documents.

Release 1.2 differs from release 1.1 (commit 5bda013, run record 11) by
three flow changes, tried first in run 13.
The hold repair of the tree and global-route stages mends only the ends
that miss its margin, where it used to pad ends that already met it. The
flow's test scene times no hold from scan_en and test_mode, which every
sign-off mode holds constant. The ECO stage holds every end to 6 ps of
hold on sign-off's parasitics, the margin that flat timing at the chip
needs (FRX integration notes, section 8). The hold cells fell from 3,592
(313.1 um2) to 1,845 (160.1 um2), of which the ECO stage added 42, and
hold at FF from +10.2 to +6.6 ps.

The RTL is frozen at commit 8db9ec3. At 54% starting utilization the frozen
netlist gives a die of 289.3 x 144.7 um (41,872 um2, the locked goal) and a
core of 40,016 um2.

The table gives each target with its measured figure and the check that
made it, all from the release run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Size | about 50,000 cells (specification corrected to 55,000) | 55,471 cells synthesized, 67,403 placed with clock, repair and hold cells | sign-off size, `make check-backend` |
| Starting utilization | 54% | 54.0%, 60.9% routed | `make check-backend` |
| Setup, every mode at SS | slack >= 0 | +50.7 ps func, +1409 ps shift and capture (+156.2 and +200.2 ps func at TT and FF) | sign-off slack |
| Hold, every mode at SS, TT and FF | slack >= 0 | func +40.3 / +20.6 / +6.6 ps, shift and capture +37.2 / +21.2 / +6.6 ps at SS / TT / FF | sign-off slack |
| Hold buffers | at most 10% of cell area | 1,845 cells, 160.1 um2, 1.27% | `make check-backend` |
| Skew per domain | at most 80 ps | 25.2 ps worst (core at SS) | `make check-backend` |
| Insertion delay, core and rx | at most 350 ps at SS | 311 ps core, 305 ps rx | `make check-backend` |
| Test-mode trees matched | within 30 ps | 7.9, 10.4, 11.4 ps at SS, TT, FF | `make check-backend` |
| SLVT share | at most 32% of cells | 10.5% of 67,403 cells | `make check-backend` |
| Static IR drop | at most 3% per rail | 5.8 mV, 0.83% (VDD; VSS 0.74%), fed at the bump footprints (144 VDD and 121 VSS points), power 80.3 mW | sign-off ir |
| Scan | 8 chains within one flop | 8 chains of 2,360 and 2,361 flops, shift simulation passes on the routed netlist | `make signoff-scan` |
| Throughput | at most 4.0 core cycles per flit | 3.998 | sign-off bench, workload run |
| Latency | at most 20 core cycles | 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 | sign-off coverage and mutants |

Every figure of the clock trees, the hold table and the SRAM clocks is
measured on sign-off's own extracted parasitics of each corner, with
sign-off's constraints of each mode.

The hold table, the worst hold slack by mode, corner, launch and capture
tree and path class with the hold cells behind each row, is written by
`make hold-table` to build/flow/reports/hold_table.rpt, and run record 14
holds the release's table. Its worst row of each mode and corner equals
sign-off's hold figure within 2 ps, as the check requires. The func rows at
FF are these:

```
mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
func     FF     clk_core   clk_core   scan hop                   6.6    167     12.84  u_wr_pool.g_entry[1].data[11]$_DFF_P_/SI
func     FF     clk_core   clk_core   register to SRAM           7.0    180     14.11  u_slice0.u_bank1.u_macro/wd_in[36]
func     FF     clk_rx     clk_rx     scan hop                   8.3     43      3.25  u_cdc_fifo.entry[0].word[29]$_DFFE_PP_/SI
func     FF     apb_*      clk_apb    port to register          10.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
func     FF     clk_core   clk_core   register to register      13.8      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
func     FF     clk_apb    clk_apb    scan hop                  19.7      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
func     FF     clk_rx     clk_rx     register to register      21.2      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     rx_*       clk_rx     port to register          34.8   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
func     FF     clk_apb    clk_rx     scan hop                  36.2      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
func     FF     fab_*      clk_core   port to register          47.4      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
func     FF     clk_apb    apb_*      register to port          66.4      0      0.00  apb_prdata[26]
func     FF     clk_core   fab_*      register to port          76.6      0      0.00  fab_dat[84]
func     FF     clk_core   clk_core   register to gate          85.3      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
func     FF     clk_core   tx_*       register to port          87.4      0      0.00  tx_fc_hdr[1]
func     FF     clk_core   clk_core   SRAM to register         142.9      0      0.00  u_slice0.rd_data[80]$_DFF_P_/D
```

Shift and capture at FF add the scan inputs, the reset pins and the
crossings between trees. Their rows agree with these but for the ports:
the rx inputs keep +9.4 ps there against +34.8 ps in func, and the worst
crossing keeps +10.6 ps (run record 14).

## After release 1.2

Release 1.2 stays the hand-off. The runs after it, each with its record
in runs/:

- Run 15 planted a setup miss of -82.8 ps at SS in a copy of the release
  layout. The ECO stage's setup repair, run for the first time, changed the
  threshold of 3 cells, rerouted 7 nets with no router violation, and
  sign-off's timing passed after it (+24.9 ps).
- Run 16 traced the setup loss from release 1.1 to 1.2 to the router's
  setup repair at the tree stage, which release 1.2 took back whole after
  its test-scene change. It measured the flow's estimates against
  sign-off's, pin by pin, as the basis of each repair margin, and tried
  copying gates until every gated tree spanned one spine step at most,
  which cost 483 hold cells and no insertion delay and was not kept.
- Run 17 was a clean-checkout `make signoff` of commit d1f4e90, which has
  the ECO stage's new failing rule and net count and no setup margins. It
  gave SIGNOFF PASS, passed all ten steps and set setup at SS to +60.9 ps
  with 1,817 hold cells, but was not declared a release. Hold at FF came
  out at +5.9 ps, 0.1 ps under the block's 6 ps target, on an end that the
  ECO stage's route had moved from +7.6 ps. The kept setup repair moved
  fabric output port buffers off their pins (one by 17.4 um in x and
  10.8 um in y), and the timing views' early clock-to-output ran up to
  2.98 ps late at FF, against 3 ps allowed and 0.69 ps in release 1.2.
- Two flow changes followed. The ECO stage runs a second round on
  sign-off's timing of the first round's layout (commit 9e84808), and the
  port buffers are held at their pins from the tree-repair stage on
  (commit 956ed48). Run 18 ran the second round on run 17's layout: it
  added 8 hold cells, and hold at FF rose to +7.6 ps. Run 19 repeated
  run 17's build from the tree-repair stage on with both changes. The port
  buffers stayed at their pins, the second round found nothing to mend,
  and sign-off's timing gave setup +67.0 ps at SS and hold +7.5 ps at FF,
  with 1,844 hold cells and views at most 0.79 ps optimistic. Runs 18 and
  19 had sign-off's slack and electrical checks only, and the flow at HEAD
  has had no clean-checkout build; the next release is to come from it.

## Checks

Sign-off is the command `signoff`, configured in signoff/frx.toml with the
locked limits of signoff/frx.limits.toml. The project's own scripts cover
what it does not measure, and each was seen to fail on a planted bad case
(the `-bad` targets; `make bad-cases` runs those of the routed layout).
`make signoff` runs all of them after the whole sign-off.

| Check | Target |
|---|---|
| Utilization, insertion delay, skew, test-mode tree match, SLVT share, hold-buffer area, cell count, on sign-off's parasitics; the span of each gated tree as a note | `make check-backend` |
| Hold table by mode, corner, tree pair and path class, within 2 ps of sign-off, every hold cell on a timed path, no hold path from the test pins | `make hold-table` |
| SRAM clocks ahead of the registers that drive their inputs | `make macro-clocks` |
| Hold cells and utilization by region, before and after the ECO stage | `make hold-regions` |
| Hand-off views against the layout, the pin file and the block's own timing | `make check-views` |
| Shift-mode timing with the clock gates' test enables free, every scan flop clocked | `make check-shift` |
| Scan shift simulation through all eight chains | `make scan-shift` (placed), `make signoff-scan` (routed) |
| Four-state reset simulation, no control output unknown after reset, every APB access answered | `make reset-xcheck`, `make signoff-xcheck` |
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
| `make eco` | the timing ECO stage on the filled layout in two rounds, each after sign-off's timing of the layout before it, repairing any mode and corner that misses setup or the 6 ps hold target in sign-off's figures or on sign-off's parasitics (FRX floorplan and power grid, section 9; release 1.2 ran one round) |
| `make eco-case` | the ECO stage on a copy of the filled layout with one input's hold cells taken out, and sign-off's timing after it (about 40 minutes, run records 12 and 14) |
| `make eco-setup-case` | the ECO stage on a copy of the final layout with one CRC path moved to slower cells, and sign-off's timing after it (about 45 minutes, run record 15) |
| `make bad-cases` | the planted bad cases of the routed layout's own checks, side by side |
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
router's timer was seen to differ from sign-off's ("Tools of the frx
flow", section 4). Verilator 5 runs the testbench as sign-off builds it,
KLayout's Python module merges the GDS, Python 3 and tclsh run the
project's scripts, and ImageMagick's convert scales the pictures. GNU make drives every step.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Closed and open

The figures in this README come from the release run of commit c5c9f65
(run 14), but for those of the section "After release 1.2", which come
from the runs that it names, at the commits that it names.

Closed:

- specification, interface, review table with the result behind each
  finding (three reviews), and the two Murphi models
- RTL of all units, frozen, with the top-level testbench passing its nine
  runs, 100% line and branch coverage and 29 of 30 and 20 of 20 mutants
- the layout through GDS, with setup and hold met in every mode at every
  corner on sign-off's parasitics, at least 6.6 ps of hold at every end,
  and hold buffers at 1.27% of the cell area
- the whole sign-off (SIGNOFF PASS, the die-area goal included) and every
  check of the project's own, from a clean checkout (release 1.2)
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
- Hold at FF is +6.6 ps in every mode, 0.6 ps over the 6 ps that flat
  timing at the chip may take from it. The worst ends are scan hops in the
  write pool and a bank's write-data register into its SRAM, which the ECO
  stage repaired to its target.
- Setup at SS fell from +75.8 ps in release 1.1 to +50.7 ps, on the rx
  inputs into the CRC matrix. Run 16 traced it to the router's setup repair
  at the tree stage, which release 1.2 took back whole after its test-scene
  change, so that the global-route stage repaired from another design. The
  repair keeps or takes back its work on small changes of its input (run
  17 kept it and reached +60.9 ps), so setup at sign-off is not stable
  from one flow change to the next.
- The SRAM clocks reach 40 ps ahead of their registers, as planned, only
  at three of the ten SRAMs (the upper header-queue SRAM, slice 0's bank 0
  and slice 1's bank 1). The other clock pins
  are 13.1 to 27.2 ps ahead at SS, and the SRAM inputs carry 180 hold
  cells (14.1 um2, 8.8% of the hold area).
- The rx inputs carry 1,406 of the 1,845 hold cells (125.8 um2, 79% of the
  hold area). They keep +9.4 ps of hold at FF in shift and capture and
  +34.8 ps in func, whose input budget is wider.
- The ECO stage's setup repair has run on one planted path only (run 15),
  where it changed thresholds and added no buffer. Its hold repair ran on
  two release-style layouts (runs 14 and 17) and on a planted miss (run
  record 14). Its incremental route gives new wires to nets it did not
  touch, clock nets among them (20 in release 1.2, 40 in run 17), and in
  run 17 that moved an untouched end under the block's hold target. Each
  sign-off timing run adds about 17 minutes to a build.
- The flow at HEAD differs from release 1.2 (runs 15 to 19) and has had no
  clean-checkout `make signoff`. Release 1.2's figures come from commit
  c5c9f65 only. In run 19, the nearest build to HEAD, the views read up to
  5.68 ps optimistic above 25 fF (3.64 ps in release 1.2) and up to
  19.59 ps pessimistic (15.67 ps), which was not traced.
- The flow's stage reports time the functional scene with the flow's own
  constraints, not sign-off's func.sdc, so their setup figures are not
  sign-off's (24.9 against 31.9 ps on the tree-repair stage of run 14).
  Sign-off times the flops with its own copy of the SEQ libraries, and the
  flow reads setup 2.8 ps lower on the same parasitics.
- The global-route estimate reads hold on the write-data inputs of
  u_slice1.u_bank1 11 to 14.5 ps above sign-off's figure, more than its
  5 ps margin; the ECO stage mends them (run 16).
- Five or six gated trees span more than one spine step (80 um; the widest
  107.5 um behind u_slice2.u_write_gate.u_icg_west in release 1.2). The
  span is reported, not judged: splitting them cost hold cells and no
  insertion delay (run 16).
- The router's timer credits no common clock path between the reference
  registers of an input and an output budget, so it reads the setup of a
  path between two budgets up to 45 ps low in the test modes, and output
  budgets about 11 ps low in func ("Tools of the frx flow", section 4).
  The ECO stage would repair such a path too much, never too little.
- The Liberty views may be up to 20 ps pessimistic on a path through
  conditional cells (15.7 ps at most in the release run, against the
  25 ps that the view check allows), cover the functional mode only, and
  are not judged above 25 fF of output load, where they read up to 3.6 ps
  optimistic. They also leave out the path exceptions that the
  constraints give with -to or -through (the bounds and waived hold checks
  between the clocks and on scan_out), so they may time such a path
  tighter than the block's constraints (FRX integration notes, section 2).
- No power figure exists for shift and capture. Only the functional mode
  is measured (80.3 mW a copy), because no shift run or scan pattern set
  has been simulated for its activity (FRX integration notes,
  section 9.3).
- Sign-off's rtl check is not a full proof. 76 of its 58,829 compare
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
- Sign-off's DRC ran on 87 of the die's 435 windows, the fifth that its
  seed drew, so about four fifths of the die was not checked for DRC in
  the release run. Its mutant check set 18 drawn mutants aside by rule
  without a proof, and its LVS traced metal and vias to the cell pins
  without extracting devices (run record 14).
- The IR drop of the header-queue stack depends on its SRAM clocks being
  gated most of the time, as the workload gates them (FRX floorplan and
  power grid, section 7.6).
- A core reset alone relies on the far end to send a boundary NOP
  (the specification, section 3.4).
- The Murphi pipeline model runs at a window of 4 only; the pool rule at
  full size rests on an argument (FRX protocol and release pipeline
  models, section 3.4).
- A clean-checkout `make signoff` cannot compare the locked limits, which
  lie outside the repository, so its lock check is not applicable there.
- Commit 92428de's message ("Specification: decisions of the protocol
  models...") does not say that it also carried the scan-stitch order by
  clock net, the test-input hold margin (since removed) and a fix of the
  backend check.
