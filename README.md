# minnow_im

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It takes each radar frame from the Doppler FFT as twelve segments of 64
range by 64 Doppler cells (four receive channels a cell), turns each segment
in place in eight 1024x64 SRAMs, finds a noise floor for every Doppler row with
a 32-entry insertion sorter, and rescales the samples of rows raised by
interference before passing the cells to detection in Doppler-row order. It
is hardened flat on IHP SG13G2 at 100 MHz.

![Routed layout: SRAM columns (yellow) at west and east, bank channels between them, logic in the centre](doc/layout.png)

**Status: not signed off.** The RTL is frozen (commit of run r04), with the
core outline 2,805.12 x 1,867.32 um (die 2,825.28 x 1,890.00 um) that 52%
starting utilization at 1.5:1 gives for the frozen netlist. After the freeze
an RTL change needs a reason from a report, a review or a failing test. The
open items are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 100 MHz (clk), 40 MHz (pclk) | placed, ideal clocks, slow corner: WNS 0.00 ns | r02, r03 |
| Segment throughput | at most 4,500 cycles | 4,172 cycles (bench workload) | bench, commit c1ad601 |
| Placed cells | about 31,000 | 30,839 synthesized, 36,819 placed | r03 |
| Starting utilization, aspect | 52%, 1.5:1 | 52.00%, 1.499 (core 2,799.84 x 1,867.32 um) | r03 |
| clk insertion, skew (slow) | at most 2.7 ns, 0.6 ns | stock tree: 3.94 ns, 2.89 ns (missed) | r02 |
| Setup and hold, every mode and corner | no violation | not yet measured after routing | |
| Static IR drop | at most 2% on VDD and VSS | 0.10% estimated on the placed design | pdn estimate, r03 |
| Port budgets | in 4.0 ns, out 5.0 ns, APB 11 ns | constrained; early sign-off passes | r03 |
| DRC, LVS, antennas | clean | not yet run | |
| Kit update ECO | every target on the updated kit | not started | |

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
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
