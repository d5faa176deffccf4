# minnow_im

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It takes each radar frame from the Doppler FFT as twelve segments of 64
range by 64 Doppler cells (four receive channels a cell), turns each segment
in place in eight 1024x64 SRAMs, finds a noise floor for every Doppler row with
a 32-entry insertion sorter, and rescales the samples of rows raised by
interference before passing the cells to detection in Doppler-row order. It
is hardened flat on IHP SG13G2 at 100 MHz.

![Routed layout: SRAM columns (yellow) at west and east, bank channels between them, logic in the centre](doc/layout.png)

**Status: not signed off.** The latest run (r07, from a clean checkout of
commit b5147d3) meets setup and hold at every corner and mode and the clock
targets, and fails electrical (one capacitance, five fanout and six scan-input
buffer misses) and parasitics (one net). Its function, logic and deck checks
were last run on r06 (same RTL: all passed, DRC not finished) and r05 (all
passed, DRC with the extra rules clean). The RTL is frozen, with the core
outline 2,805.12 x 1,867.32 um (die 2,825.28 x 1,890.00 um) that 52% starting
utilization at 1.5:1 gives for the frozen netlist; after the freeze an RTL
change needs a reason from a report, a review or a failing test. Every open
item stands in `signoff/pending` with its figure, and in the table below.

## Targets and results

Each figure names the run that gave it (records in `runs/`; r05 to r07 are
runs from clean checkouts).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, slow corner | no violation | func +0.911 ns, shift +8.560 ns | r07 |
| Hold, every corner and mode | no violation | +0.024 ns (worst) | r07 |
| Setup and hold uncertainty | 0.3 ns, 0.05 ns | in the SDC; sdc check passes | r07 |
| Port budgets | in 4.0 ns, out 5.0 ns, APB 11 ns | sdc and constrained pass; port skew 0.155 ns | r07 |
| clk insertion at slow | at most 2.7 ns (aim 2.5 ns) | 2.199 ns | r07 |
| clk skew at slow | at most 0.6 ns | 0.426 ns | r07 |
| Starting utilization, aspect | 52%, 1.5:1 | 52.0%, 1.502 (frozen outline) | r04 |
| Static IR drop, VDD and VSS | at most 2% | 1.16 mV (0.097%) at 71.2 mW | r07 |
| Segment throughput | at most 4,500 cycles | 4,172 cycles (bench workload) | r06 |
| Placed cells | about 31,000 | 30,693 logic cells synthesized, 39,851 placed | r06, r07 |
| Slew, capacitance, fanout, port buffers | Liberty and kit limits | 0 slew, 1 capacitance (304 fF), 5 fanout, 6 scan-input buffer misses (open) | r07 |
| DRC (with the extra rules), LVS, antennas | clean | DRC and LVS clean in r05; LVS clean in r06; antennas clean in r07 | r05, r06, r07 |
| Scan chains | eight, chain 0 pclk, 1 to 7 within 5% | 150 and 846 to 847 flops; shift simulation passes | r06 |
| After the kit update (ECO) | every target above, no banned cell | not started (7,037 sg13g2_buf_1 and sg13g2_inv_1 in r04) | r04 |

The locked limits give 62,000 as the planned cell count, twice the
requirements' 31,000; the size check passes against it, and the count is
compared with 31,000 here.

## Own checks

The sign-off command is the project's sign-off. These project scripts cover
what it does not measure, and `make signoff` runs them after it. Each was seen
to fail on a planted fault (`[[fault]]` entries in `signoff/minnow_im.toml`).

| Check | Script | Last result |
|---|---|---|
| Scan shift through every chain of the routed netlist | `scripts/scan_shift_sim.sh` | pass (r06) |
| Four-state reset simulation in Icarus, no unknown control output | `scripts/xprop_sim.sh` | pass (r06) |
| clk insertion and skew at each corner, every sink at its active edge | `scripts/clock_report.tcl` | pass (r07: 2.199 ns, 0.426 ns) |
| Starting utilization, aspect, keep-outs, pin sides, macro orientation, chains, layers | `scripts/check_floorplan.tcl` | pass (r06) |

The SDC sets no slew limit on clock paths, so no clock-path slew check of the
project's own is needed; the sign-off command's clock-pin slew at typical was
65 ps in r06.

## Known weaknesses

- Three control mutants survive in every draw: `stats_valid` stuck at 1 in
  the cube control, `segment_delayed` without its reset in the row
  statistics, and the count capture's `~counts_ack` stuck at 1. Each was
  worked through and changes no output: the first inserts stale values that
  the next row's first insertion clears before any floor is read, the second
  only copies the configuration again before the real segment start, and the
  third captures the same held word again. No test can catch them; the bars
  allow for them.
- The latest layout (r07) was judged by the timing and layout groups only;
  the function, logic and deck checks rest on r05 and r06.
- Figures at the fast and slow corners rest on the kit's SRAM Liberty views,
  which are compiler views, not characterization of this layout.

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
| `make signoff` | The flow to GDS, `signoff run` on every check in both modes, then the own checks (scan shift simulation, four-state simulation, clock report, floorplan check) |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC files |

`build/` is a scratch folder and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (func, shift) and the flow SDC |
| `flow/` | ORFS configuration and the floorplan, grid, scan and clock hooks |
| `scripts/` | Floorplan check, scan shift and four-state simulations, clock report, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
