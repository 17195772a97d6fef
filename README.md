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

The picture is the routed block of release 1.6 (`make routed-picture`).
The eight reorder SRAMs stand in four pairs along the north edge with a
bank-register channel in each pair, the two header-queue SRAMs at the north
end of the east edge, and the standard cells fill the south strip, the
channels and the west strip. The lines are the clock spine and its
branches. runs/frx_hold_cells.png (`make hold-picture`) draws the hold
cells apart from the other cells, and runs/frx_spares.png (`make
spare-picture`) the spare cells.

## Release 1.6

Release 1.6 of the block is commit 842f1f7, which holds the record of its
candidate, run 31. From a clean checkout of it, with an empty build folder,
`make signoff RELEASE=1` ran the whole flow from synthesis to GDS, the
whole sign-off with signoff/frx.toml and its release bars and every check
of the project's own in 1 h 16 min (run record 32). Sign-off gave SIGNOFF
PASS: 29 checks passed, the lock, goals and record checks among them (22
of 22 recorded figures met again; frozen, antenna, rebuilt, levels and
faults not applicable), with no pending item. All twelve of the project's
own steps passed. Its final DEF is the candidate's, byte for byte.
Release 1.6 is signed off. The README's figures come from this run, and
later commits add its run records and documents.

Release 1.6 is release 1.5's RTL and synthesized netlist with one change
of the functional constraints, on a new layout with the same outline and
pins (FRX design review, section 9). The path from rst_apb_n to
apb_pready is bounded to the 500 ps that FRX integration notes section 6
leaves the block after the 4500 ps APB output budget, from the pin to the
output of apb_pready's port driver, whose delay holds the port's load. The
bound is a set_max_delay with -probe, so the clocked path from the APB
registers to the port stays timed, and the pair has a false path at the
port itself. It lies within the specification's limit of one core period
on set_max_delay, so sign-off's constraint check passes it and
signoff/pending is gone. The path takes 445.8 ps at SS to the driver's
output and 447.1 ps to the port with its wire (`make check-reset-out`,
which fails on release 1.4's constraints and on the bound without -probe).
The functional SDC view carries the bound with -probe, which the view
writer restores after OpenSTA's write_sdc drops it, and the layout repairs
the path on its own, since the router's repair misjudges a probe end
(review rows I2 and I3).

The scripts, patches and sign-off configurations of release 1.3.1's
metal-only change (eco/, scripts/eco_spares.py, scripts/eco_def_splice.py,
flow/eco_spares_*.tcl, signoff/frx_eco*.toml, signoff/frx_base.toml) stay
in the tree outside the build and CI, and run at commit dbce8c8.

The table gives each target with its measured figure and the check that
made it, from the release run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Size | about 50,000 cells (specification corrected to 55,000) | 55,963 cells synthesized, 68,914 placed with clock, repair, hold and 1,513 spare cells | sign-off size, `make check-backend` |
| Outline, starting utilization | 289.3 x 144.7 um (41,873 um2 at most); 54% | 289.332 x 144.72 um, 41,872 um2; 54.1% without spares, 54.6% with them, 61.6% routed | sign-off goals, `make check-backend`, `make check-spares` |
| Setup, every mode at SS | slack >= 0 | +54.2 ps func (the reset bound; core +68.6 ps, rx +92.5 ps), +1316.3 ps shift and capture (+164.8 and +215.2 ps func at TT and FF) | sign-off slack |
| Hold, every mode at SS, TT and FF | slack >= 0, block target 6 ps | func +39.9 / +22.0 / +8.1 ps, shift and capture +33.0 / +18.8 / +7.95 ps at SS / TT / FF | sign-off slack |
| scan_en's switch, shift and capture | 4000 / 0 ps budget, setup and hold at SS, TT, FF | 19,094 of 19,094 ends timed in each of the six sessions, hold +49.4 / +35.5 / +25.9 ps, setup +4952.6 ps at SS, no hold cell on its tree | `make hold-table` (test_pins), sign-off slack |
| Link rate after a window overflow | 200 flits/us from 20 to 30 us after a 4 us stall or a replay lost twice (line rate 250) | 250.0 and 250.0 flits/us; 67.7 flits/us with 3% of copies damaged (threshold 20) | sign-off bench, runs stall and linerate |
| apb_pready after rst_apb_n | low at every APB edge 5 ns after the pin falls, 500 ps to the block after the 4500 ps budget | 445.8 ps at SS to the port driver's output (slack 54.2 ps, sign-off's bound), 447.1 ps to the port, through the APB synchronizer's clear | sign-off slack and sdc, `make check-reset-out` |
| Hold buffers | at most 10% of cell area | 1,433 cells, 125.8 um2, 0.99% of the cell area without spares | `make check-backend` |
| Skew, insertion delay, test-mode trees | 80 ps; 350 ps; 30 ps | 27.8 ps; 312 ps core, 303 ps rx; 14.4, 9.2, 6.9 ps | `make check-backend` |
| SLVT share | at most 32% of cells | 10.2% of 68,914 cells (10.5% without the spares) | `make check-backend` |
| Static IR drop, func | at most 3% per rail | 5.56 mV, 0.79%, fed at the bump footprints, power 81.1 mW | sign-off ir |
| Power and IR drop, shift and capture | 3% per rail | shift 51.4 mW a copy (41.6 mW SRAMs), 925 mW for 18 copies, VDD drop 0.76%; capture 42.0 mW, 756 mW for 18, 0.63% | `make test-power` |
| Spare cells | every logic cell within 25 um of a spare of each kind | 89 groups in all 14 regions, 1,513 cells, farthest logic cell 18.9 um | `make check-spares` |
| Scan | 8 chains within one flop | 8 chains of 2,363 flops, shift simulation passes on the routed netlist | `make signoff-scan` |
| Throughput, latency | 4.0 cycles per flit, 20 cycles | 3.998, 16 | sign-off bench, workload run |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 20 of 20 | sign-off coverage and mutants |
| Timing views | within 3 ps of the timer | at most 1.71 ps optimistic and 1.51 ps pessimistic (SS) | `make check-views` |
| DRC | no marker | 0 markers in sign-off's draw of 87 of the 435 windows | sign-off drc |

The hold table (`make hold-table`, build/flow/reports/hold_table.rpt) gives
the worst hold slack by mode, corner, launch and capture tree and path
class with the hold cells behind each row. Its worst row of each mode and
corner equals sign-off's hold figure within 2 ps, as the check requires.
The func rows at FF are these:

```
mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
func     FF     clk_core   clk_core   register to SRAM           8.1     96      7.17  u_slice0.u_bank0.u_macro/wd_in[118]
func     FF     clk_core   clk_core   scan hop                   8.2    224     16.80  u_wr_pool.g_entry[11].data[137]$_DFF_P_/SI
func     FF     clk_rx     clk_rx     scan hop                   8.6      6      0.44  u_rx_in.beat_data[14]$_DFF_P_/SI
func     FF     clk_core   clk_core   register to register      12.5      0      0.00  u_cdc_fifo.u_wr_gray_sync.stage2[0]$_DFF_P_/D
func     FF     apb_*      clk_apb    port to register          15.1     40      3.47  u_apb_regs.req_write$_DFFE_PP_/D
func     FF     clk_apb    clk_apb    scan hop                  20.1      0      0.00  u_apb_regs.apb_prdata[16]$_DFF_P_/SI
func     FF     clk_rx     clk_rx     register to register      20.5      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
func     FF     clk_apb    clk_apb    register to register      31.7      1      0.07  u_apb_regs.u_ack_sync.stage2$_DFF_P_/D
func     FF     rx_*       clk_rx     port to register          33.9   1039     95.75  u_rx_in.in_data[84]$_DFF_P_/D
func     FF     clk_apb    clk_rx     scan hop                  35.6      0      0.00  u_cdc_fifo.entry[1].word[392]$_DFFE_PP_/SI
func     FF     fab_*      clk_core   port to register          36.6      2      0.15  u_fab_out.ahead[3]$_DFFE_PP_/D
func     FF     clk_apb    apb_*      register to port          63.5      0      0.00  apb_prdata[18]
func     FF     clk_core   fab_*      register to port          76.8      0      0.00  fab_dat[212]
func     FF     clk_core   tx_*       register to port          81.7      0      0.00  tx_rack_seq[8]
func     FF     clk_core   clk_core   register to gate          83.6      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
func     FF     clk_core   clk_core   SRAM to register         150.4      0      0.00  u_slice2.rd_data[50]$_DFF_P_/D
```

Every figure of the clock trees, the hold table and the SRAM clocks is
measured on sign-off's own extracted parasitics of each corner, with
sign-off's constraints of each mode.

## Earlier releases

| Release | Commit | Release run | What it was |
|---|---|---|---|
| 1.5 | 2f1755c | run 30 | NAK pointer for the link rate after a window overflow, reset path to apb_pready timed; not signed off, since sign-off's constraint check refused its 5000 ps bound |
| 1.4 | a901025 | run 28 | flits discarded ahead of the window NAKed, valids and apb_pready gated by the reset state, scan_en timed; signed off |
| 1.3.1 | dbce8c8 | run 26 | release 1.3 changed in metal alone through 8 spares: writes to ID and STATUS refused, ID 0x46525802 |
| 1.3 | 00b42e5 | run 23 | 87 spare groups, power in shift and capture, two-round ECO stage, port buffers fixed at their pins |
| 1.2 | c5c9f65 | run 14 | the first hand-off with the ECO stage on sign-off's parasitics |

Each release's record and run records in runs/ give its figures.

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
| Hold table by mode, corner, tree pair and path class, within 2 ps of sign-off, every hold cell on a timed path; scan_en timed to all 19,095 scan enables and clock-gate test enables in shift and capture at every corner, with its hold cells, and no hold path from test_mode | `make hold-table` |
| SRAM clocks ahead of the registers that drive their inputs | `make macro-clocks` |
| rst_apb_n to apb_pready timed through the synchronizer's clear and within its 500 ps at SS, at the port driver's output and at the port with its wire, and the clocked path through the driver still timed | `make check-reset-out` |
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
| `make bench-nak-faults` | the ACK and NAK faults of tests/cases/bench_nak_faults.txt, each applied to a copy of the RTL, must fail its run on an ACK or NAK check (outside CI) |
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

The figures of the section "Release 1.6" come from its release run, run
32, a clean checkout of commit 842f1f7, whose final DEF repeats that of
the candidate, run 31. Earlier releases' figures are in their run records.

Closed:

- specification, interface, review table with the result behind each
  finding (seven reviews), and the two Murphi models, whose link model
  checks the NAK pointer's order, that every NAK names a missing flit and
  that no missing flit is passed without a NAK
- RTL of all units, with the top-level testbench passing its twelve runs
  at RTL and on the netlists, 100% line and branch coverage and 29 of 30
  and 20 of 20 mutants, and every unit test with its planted faults
- the two faults of release 1.4 (the link rate after a window overflow,
  and the untimed fall of apb_pready after rst_apb_n), each with a test
  that fails on release 1.4's RTL or constraints and passes on release
  1.5's and 1.6's
- release 1.5's reset bound, which sign-off's constraint check refused,
  written as the block's 500 ps to the port driver's output within the
  limit, with the check of its own that fails without -probe
- the layout through GDS in the released outline, with setup and hold met
  in every mode at every corner on sign-off's parasitics, scan_en timed in
  shift and capture, and hold buffers within their budget
- the whole sign-off with its release bars and every check of the
  project's own, from a clean checkout: SIGNOFF PASS and all twelve own
  steps passed (run 32)
- power and IR drop of one copy in shift and capture
- the hand-off views with their check, the FRX integration notes and the
  timing ECO stage (FRX floorplan and power grid, section 9)

Open and weak points:

- `make check-reset-out` times the reset path to apb_pready on sign-off's
  parasitics at SS in the functional mode only, and the views carry it as
  a combinational arc (FRX integration notes, section 2). Its bound ends
  at the port driver's output, and the wire to the pin (1.3 ps in run 31)
  is timed by that check, not by sign-off.
- The router's repair misjudges the probe end of the reset bound, so the
  layout repairs that path with a script of its own, which only changes
  thresholds and the driver's size (flow/probe_repair.tcl). OpenSTA's
  write_sdc drops -probe, which the view writer puts back; a view written
  by other means would leave apb_pready untimed.
- With 3% of flit copies damaged the link carries 67.7 flits/us. A lost
  replay of a flit above `received` is asked for again only once
  `received` has reached it and one NAK interval has passed, about 1.4 us,
  in which the window overflows (review row H5).
- NAK_INTERVAL accepts values from 1 to 127, which the specification
  (section 9.2) rules out because each repeat sends the NAK pointer back to
  `received`, and no test runs them.
- ID still reads 0x46525802, so software cannot tell releases 1.6 and 1.5
  from release 1.4.
- The bench's far end delivers flits at once and puts the whole round trip
  into its message delay, sends no NOPs at its limit, and carries no
  ACK/NAK or flow-control fields in its flits; its replay timer never
  expires in the runs (FRX verification, section 3.2).
- A lost ACK is not sent again until `received` moves, so a far end at its
  limit must recover it by its own means (specification, section 3.4;
  review row G14, link model case link_lost_ack). With NAK_INTERVAL 0 a far
  end without a replay timer can stop (row G6).
- The bench's stall run assumes that release moves at most 8 flits after
  a drain while both ready inputs are low, and its linerate run replays
  157 flit slots after each NAK, longer than the 128 flits of integration
  notes section 11.2. The link model checks the design's ratio of far-end
  limit to window only at a window of 1.
- Mutant 11 (slice 3's bank-0 chip enable held high during reset) survives.
  It changes only read data that no parser register takes, because every
  register that reads it loads behind a clock gate enabled by rel_valid. A
  per-cycle dump of every output was equal in all nine runs, so no test can
  catch it (FRX verification, section 7).
- The throughput figure, 3.998 core cycles per flit, sits on the 4.0 limit
  by construction, because a drain reads one beat a cycle.
- Hold at FF is +7.95 ps in the test modes and +8.1 ps in func, about
  2 ps over the 6 ps that flat timing at the chip may take from it. The
  worst ends are rx inputs in shift, write-data inputs of slice 0's bank-0
  SRAM and scan hops in the write pool, which the ECO stage repaired to
  its target.
- 1,039 of the 1,433 hold cells (95.8 um2, 76% of the hold area) sit on
  the rx inputs, whose port buffers are fixed at their pins. Release 1.5
  had 1,529 there and 1,898 in all, with the same netlist. The view
  check needs only the output buffers fixed. Fixing those alone has not
  been tried, so the 18 copies may carry hold cells that a later release
  can save (run record 22).
- Setup at SS is +54.2 ps on the reset bound to apb_pready's driver, and
  the core and rx groups keep +68.6 and +92.5 ps. Setup at sign-off moved
  by up to 30 ps from one flow change to the next (+36.9 to +67.5 ps in
  runs 17 to 22), because the router's repair keeps or takes back its
  work on small changes of its input.
- The SRAM clocks reach ahead of their registers at every clock pin, at
  least 6.3 ps (slice 2's bank-1 SRAM at SS), less than the 40 ps that
  the clock plan aims at, and the SRAM inputs carry 96 hold cells.
- The equivalence checker's own job on a routed netlist ends without an
  answer, because the clock tree copies the 38 clock gates into 177; it
  proves the placed netlist, and sign-off's equiv and rtl checks prove the
  routed one.
- The bench checks pslverr and the register after each refused write, but
  not the read data of a refused write. Taking the core reset out of
  resp_error passes all twelve runs, because the APB side refuses a core
  access during a core reset at once.
- Sign-off's timer, the view check and the views time the pins of one gate
  that share a net one at a time. A circuit simulation of AO32x1 and
  AO332x1 at SS found such a cell 7 to 8 ps faster when both pins switch,
  which one cell on a hold path can take from the 8 ps hold uncertainty
  and two cannot. 11,046 cells of run 27's netlist, spares aside, have
  such pins (run record 27).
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
  rerouted 214 nets for 74 new cells and 39 changed cells, none of them a
  clock net, against 20 clock nets in release 1.2. Sign-off's timing of the
  final layout covers them, since it extracts that layout afresh. Each sign-off timing run adds about 10
  minutes to a build.
- The flow's stage reports time the functional scene with the flow's own
  constraints, not sign-off's func.sdc, so their setup figures are not
  sign-off's. Sign-off times the flops with its own copy of the SEQ
  libraries, and the flow reads setup 2.8 ps lower on the same parasitics.
- 27 of the 190 gated trees span more than one spine step (80 um; the
  widest 194.6 um behind u_slice3.u_write_gate.u_icg_channel3), where
  release 1.3 had five. The span is reported, not judged: splitting them
  cost hold cells and no insertion delay (run 16).
- The router's timer credits no common clock path between the reference
  registers of an input and an output budget, so it reads the setup of a
  path between two budgets up to 45 ps low in the test modes, and output
  budgets about 11 ps low in func ("Tools of the frx flow", section 4).
  The ECO stage would repair such a path too much, never too little.
- The Liberty views cover the functional mode only, and are not judged
  above 25 fF of output load, where they read up to 10.0 ps optimistic.
  They also leave out the path exceptions that the constraints give with
  -to or -through (the bounds and waived hold checks between the clocks,
  on scan_out, and the reset bound and false path of apb_pready), so they
  may time such a path tighter than the block's constraints (FRX integration notes,
  section 2).
- Sign-off's rtl check is not a full proof. 77 of its 58,886 compare
  points, in the beat FIFO's words and the CRC and parity logic, rest on
  20,000 random cycles, which found no difference. The rtl and equiv
  checks hold scan_en at 0 and leave out scan_out, which the scan shift
  simulation covers instead (FRX verification, section 8).
- Sign-off's crossings check took the entry for the assertion of
  rst_core_n (scheme other) on its written reason and
  did not verify it. It did not search shift mode, and it checks the
  structure of each scheme only, leaving the Gray coding, pulse widths and
  stability of data to the testbench, which sees them only through the
  outputs (FRX verification, section 8).
- Sign-off's DRC draws 87 of the die's 435 windows, favouring windows with
  more wires, and no further seed was drawn on release 1.6's layout. On
  release 1.3's layout the release draw and 12 further seeds covered 277
  windows (63.7%), short of four fifths (run record 23). Sign-off's
  mutant check set 18 drawn mutants aside by rule without a proof, and its
  LVS traced metal and vias to the cell pins without extracting devices.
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
