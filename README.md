# minnow_im

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It takes each radar frame from the Doppler FFT as twelve segments of 64
range by 64 Doppler cells (four receive channels a cell), turns each segment
in place in eight 1024x64 SRAMs, finds a noise floor for every Doppler row with
a 32-entry insertion sorter, and rescales the samples of rows raised by
interference before passing the cells to detection in Doppler-row order. It
is hardened flat on IHP SG13G2 at 100 MHz.

![Routed layout of minnow_im_metal (release 1.3.2, r29): SRAMs outlined in grey at west and east, standard cells shaded by unit and density, decap cells hatched, spare clusters as squares (white for pclk flip-flops), pin groups on the edges](doc/layout.png)

The block comes in three designs. minnow_im is the frozen design on the kit as
installed, minnow_im_eco the kit-update ECO on its routed database, and
minnow_im_metal a metal-only ECO on the kit-update database that adds the
release 1.2 function, a CONTROL register whose EXCISE bit turns the rescaling
off while rows are still judged and counted (interface specification,
section 11). minnow_im_metal is the design that goes to the SoC.

**Release 1.3.2 is run r29, from commit f45f4fd and, for the metal-only
ECO, 6fb18ef.** One `make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record` from a
clean clone of f45f4fd beside the locked limits, into an empty build folder,
built the frozen design, the kit-update ECO and the metal-only ECO (20:31 to
23:28 UTC) and gave SIGNOFF PASS for minnow_im (30 checks passed) and
minnow_im_eco (31), the lock compared and the record renewed (runs/signoff.csv
is that run's). The metal-only ECO's patch stopped at its anchor check,
because the RTL now names the holding gate's enable; 6fb18ef gives the
anchor its name, and the ECO and its sign-off ran in the same clone (SIGNOFF
PASS minnow_im_metal, 30 passed). Every own check passed on each database.
The three sign-offs ran again from a clone of def32c6, which commits that
record, on the same databases and without --record: SIGNOFF PASS
minnow_im (31 passed), minnow_im_eco (32) and minnow_im_metal (31), the
record check judged, every figure the same (23:38 to 01:14 UTC).
Release 1.3.2 mends the configuration crossing under presetn, so the netlist
and every layout are new; the views were built from r29's databases. CI
passed on clean clones of f45f4fd and def32c6 (.ci/run with env -i and an
empty HOME, 15 and 17 min). Nothing stands in `signoff/pending`. Every ECO script and patch of
release 1.3.1 runs in r29; none was set aside.

The bench of ff6d0ed (below) is signed off as run r30: one `make signoff
FLOW_THREADS=8` from a clean clone of ff6d0ed beside the locked limits,
without --record, rebuilt the four databases with r29's DEF checksums and
gave SIGNOFF PASS for minnow_im (31 checks passed), minnow_im_eco (32) and
minnow_im_metal (31), the lock and the record judged, every figure r29's
(14:02 to 17:05 UTC, 27 December). Every own check passed on each database.
CI passed on a clean clone of ff6d0ed (15 min).

Changes in release 1.3.2 (run record r29):

- The pclk holding registers of the configuration crossing load only when a
  transfer that reloads them starts, and never while presetn is low, so a
  presetn during a transfer leaves clk the set in transfer whole or not at
  all, and the reset values follow as one set (specification, section 6.3;
  interface specification, section 10). The release 1.2 patch loads the
  EXCISE holding bit in the same way.
- An assertion at each capture of clk compares the holding registers with
  their value when clk first saw the request. The bench's presetn sweep
  asserts presetn in each pclk cycle of a configuration transfer, at four
  phases of the pclk cycle and two lengths, each from an even and an odd
  pclk cycle so that the request edge meets clk at two phases half a clk
  cycle apart. On release 1.3.1's RTL the assertion fails in that sweep, in
  both benches.
- Specification 15.3 names the registers that the side-stage check
  compares.

The bench since ff6d0ed, on release 1.3.2's RTL and layouts (run record
r30):

- The clk_reset run ends with rst_n in each clk cycle of a statistics row:
  65 points a cycle apart, 260 to 324 clk cycles after input cell 4032 of a
  segment under set config_b, in which every row is raised. Each point's
  segment delivers rows 0 and 1 before its rst_n, and two whole segments
  follow the sweep, every cell checked against the model. A register of the
  floor read that kept its value through rst_n would add a floor that no row
  started, and each later row would take the floor of the row before it:
  with the sorter's read_aligned left without its reset, the run fails at
  the cube control's outstanding-row assertion, and with assertions off at
  the first cell after that rst_n.

Release 1.3.1 was run r28, from commit 7a39203 (SIGNOFF PASS for the three
designs at 54.26, 55.25 and 55.98 mW, on release 1.3's layouts). Its changes:

- Every RTL assertion holds only while scan_mode is 0, since the shift mode
  opens every clock gate (specification, section 7). The bench's apb_reset
  run starts with 4,000 shift cycles and 15 capture cycles from power-on
  (`+shift=2000`), which failed on release 1.3's RTL.
- The side-stage check of the excision pipeline compares, at each advance,
  the side registers of every stage that took a raised cell with the values
  that the cell brought (section 15.3), in place of assertions that could not
  fail. The four-state simulation fails on any assertion message.
- The views are built on each corner's parasitics as sign-off takes them
  (capacitance x1.12 at the slow corner and x0.88 at the fast one), with a
  SPEF for each corner, and the read-back check holds the models to 10 ps of
  the flat block on that SPEF (integration notes, section 7).
- The interface specification gives the crossing latencies, the cells taken
  with out_ready low, a commit during rst_n and a stopped pclk.

Release 1.3 keeps the function, constraints and targets of release 1.2 and
draws at most 90% of its power (specification, section 15; goals on power_mw
in each sign-off configuration). Power on the bench workload, by group, from
the sign-off command (func mode, typical corner, extracted parasitics, the
whole workload run as the window; the configurations set no [power] table, so
these are the command's defaults):

| Power (mW) | 1.2 frozen (r21) | 1.3 frozen (r27) | 1.2 ECO (r21) | 1.3 ECO (r27) | 1.2 metal (r21) | 1.3 metal (r27) |
|---|---|---|---|---|---|---|
| clock | 20.04 | 12.27 | 20.28 | 12.47 | 20.29 | 12.95 |
| sequential | 23.10 | 18.61 | 23.32 | 18.80 | 23.32 | 19.03 |
| combinational | 9.84 | 7.82 | 10.66 | 8.43 | 10.66 | 8.43 |
| macro (8 SRAMs) | 21.46 | 15.56 | 21.46 | 15.56 | 21.48 | 15.57 |
| leakage | 0.15 | 0.15 | 0.15 | 0.15 | 0.15 | 0.15 |
| total | 74.44 | 54.26 | 75.72 | 55.25 | 75.74 | 55.98 |
| goal | | 67.0 | | 68.1 | | 68.1 |
| change | | -27.1% | | -27.0% | | -26.1% |

Changes since release 1.2 (run records r22 to r27):

- Measured first (r22): power by group, unit and clock part, gate duties and
  SRAM duties of release 1.2, with a budget of the measures.
- Statistics stream: odd range bins, which a 32-entry sorter drops, are
  neither read from the SRAMs nor converted; the stream keeps its slot and
  row-last mark (specification, section 15.2). SRAM power 21.46 to 15.56 mW.
- Excision side path (log-magnitude, flag limit, target, gain) gated per
  stage on the raise tag of the entering cell, and unflagged samples go
  around the rescale multiplier, whose operands then hold (section 15.3).
- Clock tree for power: leaf buffers sized to their span, small balancing
  pads ending in the driver's master, gated nets' centre registers split at
  gaps, and the spare flip-flops behind gates at their taps that open in
  shift mode or once a metal-only ECO uses them (section 15.4). Clock power
  20.04 to 12.27 mW.
- Power recovery after global route in the base, and in the kit-update ECO
  on the updated views with the banned cells as dont_use, registers held
  (section 15.5).
- A closing stage (`make close`) on the routed frozen database: hold repair
  on extracted parasitics with the ECO's scripts and the kit as installed;
  the frozen design is its database (section 15.6).
- The RTL freeze was reopened for these enables, gates and the bypass; the
  locked bench passes unchanged on the RTL and on all netlists, and
  eco/release_1_2_rtl.patch is rebased.

Release 1.2 was run r21, from commit 54ee5ae (SIGNOFF PASS for the three
designs at 74.44, 75.72 and 75.74 mW). Its changes since release 1.1:

- Spare cells (specification, section 13): each cluster holds two scan
  flip-flops with set and reset, two muxes, NAND2, NOR2, inverter, XOR2,
  A21OI, buffer and an unconnected antenna diode, on a staggered lattice that
  puts every standard cell within 150 um of a whole cluster. Spare gates are
  dont_touch; spare flip-flops are on clock tree leaves of their own taps and
  in the scan chains. They cost 1,108 placed cells, 22,539 um2 and 2.4 mW.
- scan_mode is buffered at its pin and reaches its far pins through a trunk
  of 14 buffers.
- Release 1.2 (specification, section 14): the RTL and test changes are
  patches in `eco/` that make applies to a copy in `build/release_1_2`. EXCISE
  follows each segment in a two-entry queue, and the flag is gated where it
  selects the gain and drives out_flag. The netlist change is a script on the
  kit-update database, and only the 97 touched nets and 9 freed ones are
  routed again; every other net keeps its wires.
- CI runs the release 1.1 and the release 1.2 bench, coverage and mutants.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Every column is
the sign-off command's and the own checks' on the release run r29; r30, on
databases equal to r29's, gave the same figures.

| Target | Required | Frozen design (r29) | Kit-update ECO (r29) | Metal-only ECO (r29) |
|---|---|---|---|---|
| Function | | release 1.1 | release 1.1 | release 1.2 |
| Power, bench workload | at most 67.0 / 68.1 / 68.1 mW | 54.35 mW | 55.33 mW | 55.71 mW |
| Setup, slow corner | no violation | func +0.384 ns | func +0.168 ns | func +0.168 ns |
| Hold, every corner and mode | no violation | +0.038 ns (fast, shift) | +0.062 ns (fast) | +0.062 ns (fast) |
| Setup and hold uncertainty | 0.3 ns, 0.05 ns | in the SDC; sdc check passes | sdc check passes | sdc and constrained pass |
| Port budgets | in 4.0 ns, out 5.0 ns, APB 11 ns | sdc and constrained pass | sdc and constrained pass | sdc and constrained pass |
| clk insertion at slow | at most 2.7 ns | 2.589 ns | 2.638 ns | 2.638 ns |
| clk skew at slow | at most 0.6 ns | 0.505 ns | 0.537 ns | 0.537 ns |
| Starting utilization, aspect | 52%, 1.5:1 | 52.26%, 1.502 (die 5,339,780 um2) | outline unchanged (frozen check) | outline unchanged (frozen check) |
| Static IR drop, VDD | at most 2% | 0.154% at 54.4 mW | 0.086% at 55.3 mW | 0.086% at 55.7 mW |
| Static IR drop, VSS | at most 2% | 0.073% | 0.074% | 0.074% |
| Segment throughput | at most 4,500 cycles | 4,172 cycles (bench workload) | 4,172 cycles | 4,172 cycles (release 1.2 bench) |
| Placed cells | about 31,000 | 31,195 logic cells, 43,398 placed | 43,620 placed | 43,620 placed, none added |
| Spare cells | about 2%, all within 150 um | 869, 2.00%, worst 135.9 um | 869, 1.99%, all cells within 150 um | 36 used, 67 clusters still hold every kind, 83.3% of cells within 150 um of one |
| Slew, capacitance, fanout | Liberty and kit limits | no miss | no miss | no miss (fanout at most 8) |
| DRC (with the extra rules), LVS, antennas | clean | clean | clean | clean |
| Scan chains | eight, chain 0 pclk, 1 to 7 within 5% | 156 and 887 flops; shift simulation passes | shift simulation passes | chains unchanged; shift simulation passes through the used spares |
| Banned cells | none after the ECO | allowed before the update | none | none |
| SRAM placement, pins, outline | as frozen | frozen | frozen check and check_sram_frozen pass | base layers, pins, pin order, outline (frozen check); check_sram_frozen passes |

The locked limits give 62,000 as the planned cell count, twice the
requirements' 31,000; the size check passes against it, and the count is
compared with 31,000 here. Placed cells and cell area leave out fillers and
decaps, while the power includes the decaps' leakage.

## Own checks

The sign-off command is the project's sign-off. These project scripts cover
what it does not measure, and `make signoff` runs them after it on each of
the three databases. Each was seen to fail on a planted fault (`[[fault]]`
entries in the sign-off configurations).

| Check | Script | Frozen (r29) | ECO (r29) | Metal-only (r29) |
|---|---|---|---|---|
| Scan shift through every chain of the routed netlist, spares included | `scripts/scan_shift_sim.sh` | pass | pass | pass |
| Four-state reset simulation in Icarus, no unknown control output and no failed assertion | `scripts/xprop_sim.sh` | pass (RTL and netlist) | pass (netlist) | pass (release 1.2 RTL and netlist) |
| clk insertion and skew at each corner | `scripts/clock_report.tcl` | pass | pass | pass |
| Utilization, aspect, keep-outs, pin sides, macro orientation, chains, layers | `scripts/check_floorplan.tcl` | pass | pass | pass |
| Every pin of every routed net reached by its metal | `scripts/check_net_pins.tcl` | pass | pass | pass |
| Fanout of every cell-driven net, antenna diodes left out | `scripts/check_fanout.tcl` | pass (largest 8) | pass | pass |
| Spare kinds, share and reach; used spares on the metal-only ECO | `scripts/check_spares.tcl` | pass | pass | pass (report: 36 used) |
| Kit update views: banned list by rule, Metal1 to Metal5 capacitance x 1.08 | `eco/kit_update.tcl --check` | | pass | |
| No banned cell | `scripts/check_banned.tcl` | | pass | pass |
| Every SRAM at its frozen place and orientation | `scripts/check_sram_frozen.tcl` | | pass | pass |

The net-pin check stands in where OpenRCX's wire ordering drops a joint that
the metal makes (r05 and r07). The SDC sets no slew limit on clock paths, so
no clock-path slew check of the project's own is needed.

## Known weaknesses

- Hold at the fast corner is +0.038 ns on the frozen design (r29, shift
  mode, a scan hop from spare_9_flop0 into a partial-sum register of rescale
  unit 0) and +0.062 ns on the ECOs (from u_out_buffer's spare_data into a
  rescale result register), against a repair margin of 0.1 ns on
  global-route estimates. The closing stage repairs hold on extracted
  parasitics with a margin of 0.05 ns before its route, where the worst hold
  read +0.072 ns; after the route it repairs only limits, so the +0.038 ns
  stood.
- Setup on the ECOs is +0.168 ns at the slow corner (r29), on the half-cycle
  path from u_in_buffer's write data to a bank's falling-edge register.
- Three control mutants survive in every draw, in both the release 1.1 and
  the release 1.2 RTL: `stats_valid` stuck at 1 in the cube control,
  `segment_delayed` without its reset in the row statistics, and the count
  capture's `~counts_ack` stuck at 1. Each changes no output. No test can
  catch them; the bars allow for them.
- The kit-update ECO still routes every signal net again (r15 gives the
  cause). The metal-only ECO routes only the touched nets, which works there
  because no cell moves.
- The spare check finds the standard-cell regions with the same method as the
  spare script, so a fault in that method would pass both.
- The antenna diodes that the router adds after detailed routing are loads
  that no repair sees; the fanout checks catch any case.
- Figures at the fast and slow corners rest on the kit's SRAM Liberty views,
  which are compiler views, not characterization of this layout.
- The DRC of the sign-off command ran without the kit's density rules, and the
  block is handed over without metal fill (integration notes, section 7.5).

- Release 1.3 (r25): the mutant draw of seed 1 misses the functional bar
  with 25 of 30, on the release 1.3 RTL and on the release 1.2 RTL alike; the
  default draw, which sign-off uses, passes. A stuck-on mutant of the new
  statistics read term would only add SRAM reads that no output uses, and the
  set-aside analysis did not finish on such a case, so it would survive if
  drawn.
- clk insertion at the slow corner is 2.589 ns on the frozen design and
  2.638 ns on the ECOs (r29, with the sign-off's extraction rules), against
  the limit of 2.7 ns: 62 ps of margin on the design that goes to the SoC,
  and about 0.1 ns more than on release 1.3's layouts. The latest branches
  reach into the channels between the banks.
- Release 1.3: the mutant draw of seed 3 leaves
  `stage1_target_margin[2]` stuck at 0 alive; no bench run uses a
  TARGET_MARGIN with bit 2 set near the flag limit. Releases 1.3.1 and 1.3.2 added no
  such run.
- The side-stage check of the excision pipeline compares the side registers
  of im_excise. The two stages inside the log-magnitude units share its
  enables but are not compared, so a missed load there shows only where the
  bench's output differs from the model.
- The holding check of the configuration crossing copies the held set at
  the first clk edge that sees the request, which comes before the next pclk
  edge only while pclk is slower than clk (specification 9.1); in the shift
  mode, where both run at 25 MHz, the check is off. The mend relies on the
  minimum presetn length of specification 6.2; a shorter presetn, which the
  specification does not allow, is not tested.
- The bench's rst_n sweep over a statistics row runs with input and output
  at full rate and at one place of the segment (260 to 324 clk cycles after
  input cell 4032); a register that kept its value through rst_n only when
  a stream stalls, or only at a segment's first or last row, is outside
  this sweep.
- The clock report takes the spare clock gates as open, so the spares'
  latency counts although they take no clock in function mode.
- The closing stage of the frozen design routes every signal net again, as
  the kit-update ECO does.
- The base's power recovery runs after global route, on estimates, and not
  after routing on extraction as a stage of its own: in the closing stage it
  broke setup and the capacitance limit once every wire was off (design
  review P13). The kit-update ECO recovers power on its extraction.

## Use

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests and vector checks of both releases, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1 and `--only design,bench,coverage,mutants` on release 1.2, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The testbench alone through `signoff` |
| `make vectors` | Regenerates `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to each stage, in `build/flow` |
| `make close` | The closing stage of the frozen design in `build/close`: hold repair and power recovery on extracted parasitics with the kit as installed, using the ECO's stage scripts |
| `make signoff` | The flow to GDS and the closing stage, `signoff run` on every check in both modes with the own checks, the kit-update ECO and the metal-only ECO beside it, then the sign-offs of both ECOs, one at a time, with the same checks on their databases |
| `make release-1.2`, `make release-1.2-synth` | The patched copy of the sources in `build/release_1_2`, and its synthesis, the reference of the metal-only ECO's equivalence |
| `make metal`, `make metal-report` | The metal-only ECO in `build/metal` from the kit-update database, and its extraction and timing report |
| `make kit-update`, `make eco` | The updated kit views in `build/kit_update`, and the ECO in `build/eco` from the routed frozen database |
| `make views`, `make views-eco`, `make views-metal` | Hand-off views of the three designs in `build/views/frozen`, `build/views/eco` and `build/views/metal`: GDS, LEF, Liberty and SPEF per corner, netlists, an SDC per mode and corner, and the model read-back report |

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
| `eco/` | Kit update script, the kit-update ECO stages, the release 1.2 patches and the metal-only ECO stages |
| `scripts/` | Floorplan, net-pin, fanout, spare, banned-cell and frozen-SRAM checks, scan shift and four-state simulations, clock report, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
