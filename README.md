# minnow_im

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It takes each radar frame from the Doppler FFT as twelve segments of 64
range by 64 Doppler cells (four receive channels a cell), turns each segment
in place in eight 1024x64 SRAMs, finds a noise floor for every Doppler row with
a 32-entry insertion sorter, and rescales the samples of rows raised by
interference before passing the cells to detection in Doppler-row order. It
is hardened flat on IHP SG13G2 at 100 MHz.

![Routed layout of r09: SRAMs outlined in grey at west and east, standard cells shaded by unit and density, pin groups on the edges](doc/layout.png)

**Status: the frozen design is signed off in content, not yet by one clean
run.** Run r09 (a clean checkout of commit 08be4a1, `make signoff`) passed
every check of the sign-off command for the frozen design in both modes,
decks included, and every project check; its verdict read FAIL only because
signoff/pending still held the rows that it closed, and a clean run with the
trimmed list has not yet completed. The kit-update ECO on the r09 database
(r09-eco) passed every check that had finished at the time of writing except
electrical: one net rerouted by the ECO, `u_in_buffer/write_data_west[69]`,
carries 550 fF against 300 fF, and its loads see a 3.5 ns slew. The ECO's
repair on the extracted route, which targets that miss, was added after that
trial and runs in the next run. The ECO stands in signoff/pending until its
sign-off passes. The RTL is frozen, with the core outline 2,805.12 x
1,867.32 um (die 2,825.28 x 1,890.00 um).

## Targets and results

Each figure names the run that gave it (records in `runs/`). The frozen
column is r09; the ECO column is the trial of the kit-update ECO on the r09
database (r09-eco), with the updated LEF and extraction rules.

| Target | Required | Frozen design (r09) | ECO (r09-eco) |
|---|---|---|---|
| Setup, slow corner | no violation | func +0.658 ns, shift +2.061 ns | func +0.225 ns, shift +2.332 ns (ECO report, updated rules) |
| Hold, every corner and mode | no violation | +0.079 ns (fast) | +0.086 ns (fast, ECO report) |
| Setup and hold uncertainty | 0.3 ns, 0.05 ns | in the SDC; sdc check passes | sdc check passes |
| Port budgets | in 4.0 ns, out 5.0 ns, APB 11 ns | sdc and constrained pass | sdc and constrained pass |
| clk insertion at slow | at most 2.7 ns (aim 2.5 ns) | 2.265 ns | 2.371 ns |
| clk skew at slow | at most 0.6 ns | 0.336 ns | 0.392 ns |
| Starting utilization, aspect | 52%, 1.5:1 | 52.0%, 1.502 (frozen outline, die 5,339,779 um2) | outline frozen check passes |
| Static IR drop, VDD and VSS | at most 2% | 1.55 mV (0.129%) at 71.8 mW | not finished |
| Segment throughput | at most 4,500 cycles | 4,172 cycles (bench workload) | same RTL |
| Placed cells | about 31,000 | 32,606 cells synthesized, 41,065 placed | 7,815 cells resized to the next drive, none added (ECO report) |
| Slew, capacitance, fanout, port buffers | Liberty and kit limits | no miss | 1 net over (550 fF, 3.5 ns slew) |
| DRC (with the extra rules), LVS, antennas | clean | clean | antennas clean; DRC and LVS not finished |
| Scan chains | eight, chain 0 pclk, 1 to 7 within 5% | 150 and 846 to 847 flops; shift simulation passes | not run |
| Banned cells | none after the ECO | 5,365 sg13g2_buf_1 and 2,450 sg13g2_inv_1 (allowed before the update) | none (check_banned) |
| SRAM placement, pins, outline | as frozen | frozen | check_sram_frozen and the frozen check pass |

The locked limits give 62,000 as the planned cell count, twice the
requirements' 31,000; the size check passes against it, and the count is
compared with 31,000 here.

## Own checks

The sign-off command is the project's sign-off. These project scripts cover
what it does not measure, and `make signoff` runs them after it on the frozen
database and on the ECO database. Each was seen to fail on a planted fault
(`[[fault]]` entries in `signoff/minnow_im.toml` and
`signoff/minnow_im_eco.toml`).

| Check | Script | Last result |
|---|---|---|
| Scan shift through every chain of the routed netlist | `scripts/scan_shift_sim.sh` | pass (r09) |
| Four-state reset simulation in Icarus, no unknown control output | `scripts/xprop_sim.sh` | pass (r09) |
| clk insertion and skew at each corner, every sink at its active edge | `scripts/clock_report.tcl` | pass (r09: 2.265 ns, 0.336 ns; r09-eco: 2.371 ns, 0.392 ns) |
| Starting utilization, aspect, keep-outs, pin sides, macro orientation, chains, layers | `scripts/check_floorplan.tcl` | pass (r09) |
| Every pin of every routed net reached by its metal | `scripts/check_net_pins.tcl` | pass (r09) |
| Kit update views: banned list by rule, Metal1 to Metal5 capacitance x 1.08 | `eco/kit_update.tcl --check` | pass |
| No banned cell in the ECO database | `scripts/check_banned.tcl` | pass (r09-eco) |
| Every SRAM at its frozen place and orientation | `scripts/check_sram_frozen.tcl` | pass (r09-eco) |

The net-pin check stands in where OpenRCX's wire ordering drops a joint that
the metal makes, which left u_out_buffer/net11795 with partial parasitics in
r05 and r07 (the pin `_4273_/A1` became an island while the metal was
connected; the same geometry with one segment written in reverse extracts as
one piece). No net was affected in r08 and r09.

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
  or moved. A detailed route in a new session beside the existing wires left
  292,932 violations after its first pass and stopped on DRT-1010 at the SRAM
  pins, so the ECO keeps placement, pins and outline but not the frozen
  wiring. The ECO's setup slack at slow fell from +0.642 ns before routing to
  +0.225 ns after it.
- Figures at the fast and slow corners rest on the kit's SRAM Liberty views,
  which are compiler views, not characterization of this layout.
- The DRC of the sign-off command ran without the kit's density rules; the
  block is handed over without metal fill.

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
| `scripts/` | Floorplan check, scan shift and four-state simulations, clock report, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
