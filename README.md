# minnow_im

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It takes each radar frame from the Doppler FFT as twelve segments of 64
range by 64 Doppler cells (four receive channels a cell), turns each segment
in place in eight 1024x64 SRAMs, finds a noise floor for every Doppler row with
a 32-entry insertion sorter, and rescales the samples of rows raised by
interference before passing the cells to detection in Doppler-row order. It
is hardened flat on IHP SG13G2 at 100 MHz.

![Routed layout of r17: SRAMs outlined in grey at west and east, standard cells shaded by unit and density, decap cells hatched, pin groups on the edges](doc/layout.png)

**Release 1.1.** Both the frozen design and its kit-update ECO are signed off,
now with decap cells in every row gap that takes one. Run r17, one `make
signoff` from a clean checkout of commit 4edea27, gave SIGNOFF PASS for
minnow_im (30 checks, func and shift, DRC with the extra rules, LVS and
antennas included) and for minnow_im_eco (31 checks, with the updated LEF and
extraction rules and the frozen table), and every project check passed on
both databases. The RTL is frozen, with the core outline 2,805.12 x 1,867.32
um (die 2,825.28 x 1,890.00 um). The release commit adds only records and
documents to 4edea27. Nothing stands in `signoff/pending`. The weaknesses
that remain are listed below.

Changes since release 1.0 (r13):

- The frozen design holds 170,309 sg13g2_decap_8 and 8,389 sg13g2_decap_4
  cells, 6.83 nF (specification, section 11.1), placed by `flow/fill.tcl` at
  the end of detailed routing. The script keeps a plain filler between a decap
  and any master whose Metal1 lies too near its edge; the kit has none (r14).
  The ECO takes fill and decaps out before it legalizes and places them again
  with the same script, keeping 6.78 nF.
- The claim that decaps break the Metal1 spacing rule was tested and found
  groundless: decaps on r13's routing passed drc, routing and lvs (r14).
- An ECO route that keeps every untouched wire was tried and stalls on pins
  of changed cells under held wires (r15), so the ECO still routes every net.
- The integration notes give the density limits and what the SoC must fill,
  and the r17 record shows where the flow's hold margin goes.
- The layout picture hatches the tiles that hold decaps.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Both columns come
from run r17, one `make signoff` from a clean checkout of commit 4edea27: the
frozen design with the kit as installed, and the kit-update ECO on that
database with the updated LEF and extraction rules.

| Target | Required | Frozen design (r17) | ECO (r17) |
|---|---|---|---|
| Setup, slow corner | no violation | func +0.656 ns, shift +1.778 ns | func +0.602 ns, shift +2.709 ns |
| Hold, every corner and mode | no violation | +0.041 ns (fast) | +0.063 ns (fast) |
| Setup and hold uncertainty | 0.3 ns, 0.05 ns | in the SDC; sdc check passes | sdc check passes |
| Port budgets | in 4.0 ns, out 5.0 ns, APB 11 ns | sdc and constrained pass | sdc and constrained pass |
| clk insertion at slow | at most 2.7 ns (aim 2.5 ns) | 2.328 ns | 2.358 ns |
| clk skew at slow | at most 0.6 ns | 0.476 ns | 0.419 ns |
| Starting utilization, aspect | 52%, 1.5:1 | 52.0%, 1.502 (die 5,339,780 um2) | outline unchanged (frozen check) |
| Static IR drop, VDD | at most 2% | 0.102% at 72.0 mW | 0.114% at 73.3 mW |
| Static IR drop, VSS | at most 2% | 0.070% at 72.0 mW | 0.064% at 73.3 mW |
| Segment throughput | at most 4,500 cycles | 4,172 cycles (bench workload) | 4,172 cycles |
| Placed cells | about 31,000 | 32,606 synthesized, 30,693 logic cells, 40,274 placed | 40,648 placed |
| Decoupling | not set | 178,698 decaps, 6.83 nF | 177,468 decaps, 6.78 nF |
| Slew, capacitance, fanout, port buffers | Liberty and kit limits | no miss | no miss |
| DRC (with the extra rules), LVS, antennas | clean | clean | clean |
| Scan chains | eight, chain 0 pclk, 1 to 7 within 5% | 150 and 846 to 847 flops; shift simulation passes | shift simulation passes |
| Banned cells | none after the ECO | 4,628 sg13g2_buf_1 and 2,450 sg13g2_inv_1 (allowed before the update) | none |
| SRAM placement, pins, outline | as frozen | frozen | frozen check and check_sram_frozen pass |

The locked limits give 62,000 as the planned cell count, twice the
requirements' 31,000; the size check passes against it, and the count is
compared with 31,000 here. Placed cells and cell area leave out fillers and
decaps, while the power includes the decaps' leakage (0.138 mW at the
typical corner in the frozen design, section 11.1 of the specification).

## Own checks

The sign-off command is the project's sign-off. These project scripts cover
what it does not measure, and `make signoff` runs them after it on the frozen
database and on the ECO database. Each was seen to fail on a planted fault
(`[[fault]]` entries in `signoff/minnow_im.toml` and
`signoff/minnow_im_eco.toml`).

| Check | Script | Frozen (r17) | ECO (r17) |
|---|---|---|---|
| Scan shift through every chain of the routed netlist | `scripts/scan_shift_sim.sh` | pass | pass |
| Four-state reset simulation in Icarus, no unknown control output, on the RTL and on the routed netlist | `scripts/xprop_sim.sh` | pass (RTL and netlist) | pass (netlist) |
| clk insertion and skew at each corner, every sink at its active edge | `scripts/clock_report.tcl` | pass (2.328 ns, 0.476 ns at slow) | pass (2.358 ns, 0.419 ns) |
| Starting utilization, aspect, keep-outs, pin sides, macro orientation, chains, layers | `scripts/check_floorplan.tcl` | pass | pass |
| Every pin of every routed net reached by its metal | `scripts/check_net_pins.tcl` | pass | pass |
| Fanout of every cell-driven net, antenna diodes left out | `scripts/check_fanout.tcl` | pass (largest 8) | pass (largest 8) |
| Kit update views: banned list by rule, Metal1 to Metal5 capacitance x 1.08 | `eco/kit_update.tcl --check` | pass | |
| No banned cell in the ECO database | `scripts/check_banned.tcl` | | pass |
| Every SRAM at its frozen place and orientation | `scripts/check_sram_frozen.tcl` | | pass |

The net-pin check stands in where OpenRCX's wire ordering drops a joint that
the metal makes, which left u_out_buffer/net11795 with partial parasitics in
r05 and r07 (the pin `_4273_/A1` became an island while the metal was
connected; the same geometry with one segment written in reverse extracts as
one piece). No net was affected since r08.

The SDC sets no slew limit on clock paths, so no clock-path slew check of the
project's own is needed.

## Known weaknesses

- Three control mutants survive in every draw: `stats_valid` stuck at 1 in
  the cube control, `segment_delayed` without its reset in the row
  statistics, and the count capture's `~counts_ack` stuck at 1. Each was
  worked through and changes no output: the first inserts stale values that
  the next row's first insertion clears before any floor is read, the second
  only copies the configuration again before the real segment start, and the
  third captures the same held word again. No test can catch them; the bars
  allow for them.
- The ECO routes every signal net again, not only the nets whose pins changed
  or moved, and keeps placement, pins and outline but only part of the frozen
  wiring. In r15 the untouched nets were held exactly as frozen and the
  touched ones routed alone. The route stalled at 2,636 Metal2 violations
  after six passes, because 1,030 Metal1 pins of resized or moved cells lie
  under held Metal2 wires of 609 untouched nets, which only a reroute of
  those nets can clear. That reroute was not tried.
- The flow never buffers scan_mode, because it is a case-analysis constant
  there. Its net reaches the SRAM disable gates at both columns and the
  scan_out gates at the south edge, and its slew is checked only by the
  sign-off command.
- The antenna diodes that the router adds after detailed routing are loads
  that no repair sees. A clock leaf with registers in two channels reached a
  fanout of 10 in r12; such leaves are now split, and the fanout check of the
  sign-off command and check_fanout.tcl catch any other case.
- Figures at the fast and slow corners rest on the kit's SRAM Liberty views,
  which are compiler views, not characterization of this layout.
- The DRC of the sign-off command ran without the kit's density rules, and
  the block is handed over without metal fill. The integration notes
  (section 7.5) give the limits and what the SoC must fill.
- The flow repairs hold to 0.1 ns on global-route estimates, but extraction
  of two clock branches took up to 0.107 ns from endpoints that the repair did
  not touch, so the block keeps +0.041 ns at the fast corner (r17 record,
  section on the hold margin).

## Use

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The testbench alone through `signoff` |
| `make vectors` | Regenerates `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to each stage, in `build/flow` |
| `make signoff` | The flow to GDS, `signoff run` on every check in both modes with the own checks, the kit-update ECO beside it, then the ECO's sign-off and the same checks on its database |
| `make kit-update`, `make eco` | The updated kit views in `build/kit_update`, and the ECO in `build/eco` from the routed frozen database |
| `make views`, `make views-eco` | Hand-off views of the frozen and the ECO design in `build/views/frozen` and `build/views/eco`: GDS, LEF, Liberty per corner, netlists, SPEF, an SDC per mode and corner, and the model read-back report |

`build/` is a scratch folder and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (func, shift) and the flow SDC |
| `flow/` | ORFS configuration, the floorplan, grid, scan, clock and layer RC hooks, and the view scripts |
| `eco/` | Kit update script and the ECO stages |
| `scripts/` | Floorplan, net-pin, fanout, banned-cell and frozen-SRAM checks, scan shift and four-state simulations, clock report, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
