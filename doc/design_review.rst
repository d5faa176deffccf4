.. ============================================================================
.. design_review.rst  Faults found in the minnow_im architecture
.. ============================================================================

=======================
minnow_im design review
=======================

----------
1 Findings
----------

The architecture of minnow_im was checked by working concrete cases through it
before implementation. Rows 11 to 13 were found later in the same way. The
streams are named as in the specification: W writes the cube memory, S reads it
for the row statistics and E reads it again for the excision.

The table lists each fault with its failing case, severity, fix and the test or
run that covers it.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| No.   | Failing case                                 | Severity | Fix                                      | Covered by               |
+=======+==============================================+==========+==========================================+==========================+
| R1    | E started a read only when the two-entry     | high     | The excision pipeline stalls as one unit | +test=workload           |
|       | output buffer had room for every cell in     |          | through its clock gates from a           | (segment_cycles at most  |
|       | flight. With about 11 cycles from read to    |          | registered advance. Credits cover only   | 4,500), +test=random     |
|       | buffer, a segment took about 23,000 cycles   |          | the SRAM read, capture and bank select,  |                          |
|       | against 4,500.                               |          | into a head skid as deep as that front.  |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R2    | With out_ready low for 200 to 4,000 cycles,  | high     | S starts a row only with a free floor    | +test=stall (out_ready   |
|       | S kept finishing rows and pushed up to 64    |          | FIFO entry, counting the rows in its own | low for 300 and 4,200    |
|       | floors into a FIFO of a few entries. Floors  |          | pipeline. The floor is taken a fixed     | cycles, in mid-segment   |
|       | were lost, or E waited for a floor that      |          | number of cycles after the row's last    | and across a segment     |
|       | never came.                                  |          | insertion.                               | boundary)                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R3    | S works on segment n+1 for about 70 cycles   | medium   | S copies the configuration at its        | +test=commit (writes in  |
|       | while E finishes segment n. Any single       |          | segment start and passes the raise bit,  | every cycle around a     |
|       | switch point let rows of one segment be      |          | REF_FLOOR and TARGET_MARGIN with each    | segment boundary)        |
|       | raised with one reference floor and rescaled |          | floor. E counts both figures and closes  |                          |
|       | with another.                                |          | them at its own segment end.             |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R4    | rst_n alone after boot left the clk copy at  | high     | Held data sit in holding registers       | +test=clk_reset,         |
|       | its defaults. presetn alone left old values  |          | without reset, loaded only at transfer   | +test=apb_reset,         |
|       | in use while the registers read defaults.    |          | start. After rst_n clk requests the set  | +test=reset_sweep        |
|       | presetn inside a capture window changed the  |          | again and S waits for it. After presetn  |                          |
|       | source bits under the receiver.              |          | the reset values are sent.               |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R5    | rst_n pulsed while the Doppler FFT was at    | medium   | rst_n is common to the Doppler FFT,      | +test=clk_reset with a   |
|       | cell 1,500 of a segment shifted every later  |          | detection and the block, so all three    | source that restarts at  |
|       | segment by 1,500 cells, and no port could    |          | restart on a segment boundary. The       | a segment, rule in the   |
|       | restore the framing.                         |          | partial segment is lost.                 | integration notes        |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R6    | A rising-edge launch needed about 0.8 ns of  | medium   | Every SRAM input is launched from a      | first clock-tree run     |
|       | delay on each of about 550 SRAM input nets   |          | falling-edge register in the channel,    |                          |
|       | to meet the SRAM hold. The kit update bans   |          | which gives about 3.9 ns of hold slack   |                          |
|       | delay cells, and rebuilding them from        |          | with no delay cells.                     |                          |
|       | sg13g2_buf_2 meant 2,800 to 5,000 buffers at |          |                                          |                          |
|       | the macros.                                  |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R7    | The first estimate of 29,600 cells left out  | medium   | The estimate is rebased, the gain width  | first synthesis cell     |
|       | the multipliers' adders, the excision data   |          | follows the log resolution, tie cells    | count by unit, runs/     |
|       | delay, tie cells for 1,664 constant SRAM     |          | are used up to fanout 8, and             |                          |
|       | pins, the scan-enable and clock trees, and   |          | SORT_ENTRIES is set from the first       |                          |
|       | the fix of R1. The total came to 35,000 to   |          | synthesis.                               |                          |
|       | 43,000.                                      |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R8    | The gain never exceeds 1.0, so the           | low      | The saturation is kept, with an          | the assertion in every   |
|       | saturation of the rescale can never act.     |          | assertion that it never acts.            | bench run,               |
|       |                                              |          |                                          | +test=extremes           |
|       |                                              |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R9    | One orientation bit for all streams made S   | low      | Each stream takes its orientation from   | +test=workload,          |
|       | read range bin 0 across all Doppler bins,    |          | the parity of its own segment counter.   | +test=random (three or   |
|       | instead of Doppler row 0, for about 70       |          |                                          | more consecutive         |
|       | cycles at each segment boundary.             |          |                                          | segments)                |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R10   | A frozen clock tree at 2.6 ns of insertion   | low      | The frozen design aims at 2.5 ns, and    | insertion on frozen and  |
|       | would exceed 2.7 ns after the kit update     |          | 2.5 ns x 1.08 = 2.70 ns.                 | ECO database             |
|       | adds 8 % to the wire capacitance.            |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 11    | The four settings crossed to clk separately, | high     | The COMMIT register transfers the four   | +test=commit             |
|       | so a segment could start with a half-updated |          | settings as one set.                     |                          |
|       | configuration.                               |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 12    | The raised-row and flagged-sample counts     | medium   | The raise, row-first and segment-last    | +test=stall with a stall |
|       | closed at different pipeline points, so a    |          | marks travel with the cells, and both    | at the segment end       |
|       | stall at a segment end moved a row into the  |          | counts are taken at one excision stage.  |                          |
|       | next segment.                                |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 13    | The half-cycle SRAM input paths were signed  | medium   | The duty cycle is specified as 45 to 55  | func SDC and sign-off    |
|       | off with no limit on the clk duty cycle.     |          | % at the pin, and the rise-to-fall and   | timing                   |
|       |                                              |          | fall-to-rise transfers are constrained   |                          |
|       |                                              |          | with it.                                 |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 14    | Long nets extracted at 1.7 to 2.6 times the  | medium   | The layer RC is fitted per layer to the  | rc_correlation on r07    |
|       | flow's estimates, so repair worked to its    |          | extraction and scaled from the           | and r09, electrical      |
|       | margins blind, and a scan hop over an SRAM   |          | technology LEF, so it follows the kit    | check of r09             |
|       | ended 4 fF over its capacitance limit (r07). |          | update. The chains are stitched zone by  |                          |
|       |                                              |          | zone, so that no hop runs round the far  |                          |
|       |                                              |          | end of an SRAM.                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 15    | scan_en was a constant in both sign-off      | medium   | The shift mode leaves scan_en free with  | slack check, shift mode, |
|       | modes and a false path in the flow, so its   |          | the scan port budget, and it must settle | r08 and r09              |
|       | tree of about 8,000 loads was never timed.   |          | within one 40 ns shift cycle             |                          |
|       |                                              |          | (specification, section 7).              |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 16    | The tightest hold paths (+0.024 ns at fast,  | medium   | The flow repairs hold to 0.1 ns on       | slack check of r09 and   |
|       | r07) ran through sg13g2_buf_1 port buffers,  |          | global-route estimates with the sign-off | of the ECO database,     |
|       | which the kit update replaces with faster    |          | derates, and the ECO replaces cells      | hold margin of the r13   |
|       | cells.                                       |          | before it repairs hold. The margin holds | run record               |
|       |                                              |          | only on the endpoints repaired (at least |                          |
|       |                                              |          | +0.094 ns in r13). Extraction of the     |                          |
|       |                                              |          | clock branches takes up to 0.11 ns from  |                          |
|       |                                              |          | the others, mostly on one trunk wire, so |                          |
|       |                                              |          | r13 keeps +0.041 ns at fast.             |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| 17    | scan_out[7:1] were unknown after reset in    | low      | Each scan_out is gated with scan_mode by | four-state simulation of |
|       | the functional mode, because each clk chain  |          | the stitch step, so it is 0 in the       | the routed netlists,     |
|       | ends on a data register without reset, while |          | functional mode as in the RTL.           | frozen and ECO (r13)     |
|       | the RTL ties scan_out low (netlists of r10). |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+

---------------------------------------
2 Spare cells and the metal-only ECO
---------------------------------------

The plan for release 1.2 (spare cells in the base layout, and the CONTROL
register added by a metal-only ECO on the kit-update database) was checked in
the same way, across normal operation, limits, mode changes and budgets. Rows
S1 to S5 are its findings. Rows S6 to S12 are the other hazards of the change,
each with the test or run that answers it.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| No.   | Failing case                                 | Severity | Fix                                      | Covered by               |
+=======+==============================================+==========+==========================================+==========================+
| S1    | Spare scan flip-flops made dont_touch after  | high     | Only spare gates and their tie cells are | CTS log of the base      |
|       | global placement stop clock tree synthesis   |          | dont_touch. Spare flip-flops stay free   | flow, spare check on the |
|       | (ODB-0370), so the base never reaches        |          | and are kept by their scan chain loads.  | final databases          |
|       | routing.                                     |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S2    | Spares made before the stitch lose every     | high     | Spares are made before the stitch, are   | spare check (every kind  |
|       | buffer and inverter to its sweep of unloaded |          | stitched like every flip-flop, and are   | in every cluster), scan  |
|       | buffers; spares made after it leave the      |          | exempt from the sweep.                   | shift simulation through |
|       | spare flip-flops out of the chains.          |          |                                          | the spare flip-flops     |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S3    | The flag change pulls the gain cone          | high     | The patch is a scripted netlist change   | frozen (base_layers) and |
|       | (subtract, antilog table, shifter) into a    |          | in spare kinds on the kit-update         | equiv of minnow_im_metal |
|       | resynthesised netlist. No base gate matches, |          | database. The RTL gates the flag after   |                          |
|       | so hundreds of cells of kinds without a      |          | stage 3, where it selects the gain and   |                          |
|       | spare count as new.                          |          | drives out_flag, and counts it ungated.  |                          |
|       |                                              |          | The resynthesised RTL is the reference   |                          |
|       |                                              |          | of equivalence only.                     |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S4    | EXCISE carried like the reference floor      | medium   | Clusters hold two flip-flops and two     | spare check on all three |
|       | through the arrival and active copies, the   |          | muxes. EXCISE follows the segment, not   | databases, +test=excise  |
|       | floor queue, the row and cell tags, the      |          | the row: a two-entry queue is written    | (commit while two        |
|       | six-entry skid and excision stages 1 to 3    |          | when a segment's set is taken and read   | segments overlap), queue |
|       | needs about 18 flip-flops and as many muxes, |          | as the segment closes at stage 3, so the | assertions in the RTL    |
|       | and clusters with one flip-flop are used up. |          | clk side takes five flip-flops.          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S5    | A long patch net ends on a small spare input | medium   | Every cluster holds an unconnected       | antenna check of         |
|       | and breaks the antenna ratio, and a new      |          | antenna diode. Patch antennas are        | minnow_im_metal          |
|       | diode would break the base layers.           |          | mended in metal, by a layer jump or a    |                          |
|       |                                              |          | spare diode.                             |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S6    | A commit of EXCISE that reaches clk near a   | medium   | EXCISE is taken with the other settings  | +test=excise (commit in  |
|       | segment boundary, or a reset of clk alone,   |          | at a segment's first cell, and after     | mid-segment, boundary    |
|       | changes EXCISE for part of a segment.        |          | rst_n the holding register resends the   | sweep, rst_n with a set  |
|       |                                              |          | last committed set.                      | staged)                  |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S7    | A third segment's set overwrites the queue   | medium   | Statistics of a segment begin only after | RTL assertions on the    |
|       | entry of a segment still in stage 3.         |          | all but four rows of the one before have | queue, +test=stall,      |
|       |                                              |          | begun excision, so at most two segments  | +test=excise             |
|       |                                              |          | lie between the two points.              |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S8    | A spare flip-flop on a free clock leaf takes | medium   | Every used spare flip-flop holds its     | equiv of minnow_im_metal |
|       | the place of a register on a gated clock.    |          | value through a mux on the enable net of | (clock gates proved as   |
|       |                                              |          | the clock gate that the RTL's register   | enables)                 |
|       |                                              |          | uses.                                    |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S9    | Repair or the kit-update ECO resizes or      | medium   | No spare kind is on the banned list, and | spare check on           |
|       | removes spares.                              |          | the ECO holds spares as they are.        | minnow_im_eco            |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S10   | Patched paths from the APB inputs miss hold  | medium   | The patch taps the nets that the release | slack check of           |
|       | at the fast corner, since no delay cell can  |          | 1.1 registers of the same inputs use.    | minnow_im_metal, fast    |
|       | be added.                                    |          | The worst patched path holds +0.15 ns at | corner; r19 record       |
|       |                                              |          | the fast corner (r19).                   |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S11   | A spare's pin lies under a held wire, so a   | low      | Only the net of that wire is freed and   | nets_rerouted of         |
|       | route that keeps every untouched wire cannot |          | routed again, and it is counted.         | minnow_im_metal, metal   |
|       | reach it.                                    |          |                                          | route report             |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| S12   | A spare joins a net that already drives 8    | medium   | Resets come from the leaf of their tree  | electrical check of      |
|       | pins, so the driver breaks the Liberty       |          | with a free load, a full decode term is  | minnow_im_metal, fanout  |
|       | fanout limit (three nets at 9 in the first   |          | formed again in a spare, and the patch   | check in the patch       |
|       | routed patch of r19).                        |          | stops on any net over 8.                 |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+

------------------------------
3 Power recovery, release 1.3
------------------------------

The plan for release 1.3 (at most 90% of release 1.2's power on each design,
with function, constraints and targets unchanged) was checked in the same
way, across normal operation, limits, mode changes and budgets. Rows P1 to P5
are its findings. Rows P6 to P13 are the other hazards of the change, each
with the test or run that answers it.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| Row   | Failing case                                 | Severity | Fix                                      | Test or run              |
+=======+==============================================+==========+==========================================+==========================+
| P1    | Holding the rescale inputs in unraised rows  | high     | Only the side path (log-magnitude, flag  | locked bench (workload,  |
|       | sends an earlier sample out in place of the  |          | limit, target, gain) is gated, one gate  | stall, excise) on RTL    |
|       | first cell of the row. Gating whole stages   |          | per stage on the raise tag of the cell   | and the three netlists   |
|       | stops segment_last, so a segment that ends   |          | entering it. Data, valid bits and tags   |                          |
|       | on an unraised row never closes its counts.  |          | move on. An unflagged sample bypasses    |                          |
|       | One gate for both log-magnitude stages loses |          | the rescale, whose operands then hold.   |                          |
|       | the last cell of each raised row.            |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P2    | SRAM enables, write-data holds and the even  | high     | Odd range bins are neither read nor      | budget of r22, then the  |
|       | bin gate already exist, so the listed        |          | converted by the statistics stream, and  | power goals at sign-off  |
|       | measures fall short of 7.4 mW.               |          | the spare clock is gated at its taps.    |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P3    | Downsizing on the installed kit is undone by | medium   | Power recovery runs again in the         | power by group of        |
|       | the kit update (6,996 cells resized and      |          | kit-update ECO on the updated views, with| minnow_im_eco before and |
|       | 1.28 mW added in r18).                       |          | the banned cells as dont_use.            | after; check_banned      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P4    | A new enable stuck at on changes no output,  | medium   | New enables are few and reuse existing   | mutants with three seeds |
|       | and the bench is locked, so new survivors    |          | tags where possible. Survivors are       | on the base and on the   |
|       | press on the control bar of 14 of 20.        |          | listed with their reason.                | release 1.2 copy         |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P5    | A chain with --record and a judged clean     | medium   | Iterations use the frozen flow and       | run records with start   |
|       | chain need about 7.5 h of machine time.      |          | partial sign-off runs; the judged        | and end times            |
|       |                                              |          | release run starts early in a session.   |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P6    | The last cell of a row (range 63) is odd, so | high     | Only the SRAM read and the statistics    | locked bench; lockstep   |
|       | suppressing its read could drop the row-last |          | datapath are suppressed. Valid, slot and | comparison with release  |
|       | mark and the floor.                          |          | row-last mark move as before.            | 1.2 RTL on every cycle   |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P7    | A gated spare flip-flop used by a metal-only | high     | The gate's enable pin has a high tie     | equiv and bench of       |
|       | ECO never sees a clock.                      |          | beside it, and the metal-only ECO moves  | minnow_im_metal          |
|       |                                              |          | the enable to it for each used spare.    |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P8    | Spare flip-flops behind a gate held off no   | medium   | The gate opens while scan_en is high.    | scan shift simulation of |
|       | longer shift in test.                        |          |                                          | all eight chains         |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P9    | Smaller leaf clock buffers widen the spread  | medium   | A branch whose latest sink would end     | clock report at each     |
|       | of the latest branches, and the kit update's |          | past the tree's latest keeps its         | corner on all three      |
|       | 8% more capacitance pushes the ECO's skew    |          | buffers.                                 | designs                  |
|       | (0.566 ns) past 0.6 ns.                      |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P10   | Balancing pads of a weak cell end on a long  | medium   | The last pad of each chain takes the     | balancing passes in the  |
|       | branch net, overshoot their 0.1 ns step and  |          | driver's master.                         | tree log                 |
|       | raise the tree's latest sink.                |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P11   | The timer takes a gate whose enable pin is a | medium   | The enable pin takes scan_en and the     | constrained check of     |
|       | constant 0 as a stopped clock, whatever its  |          | test pin a low tie, which opens the gate | minnow_im                |
|       | test pin, so the spares and the 86 scan      |          | in shift mode as before.                 |                          |
|       | cells after them go untimed in shift mode    |          |                                          |                          |
|       | (r23, with the tie on the enable pin).       |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P12   | The flow repairs hold on global-route        | high     | A closing stage repairs hold on the      | slack check of minnow_im |
|       | estimates, and extraction at the fast corner |          | routed database with extracted           | (r25's database after    |
|       | takes 0.125 ns more from a few scan hops     |          | parasitics, with the ECO's scripts and   | the closing stage:       |
|       | (r25: -0.025 ns).                            |          | the kit as installed.                    | +0.045 ns; r26 and r27:  |
|       |                                              |          |                                          | +0.057 ns)               |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
| P13   | A recovery after every wire is taken off is  | medium   | The closing stage recovers no power. In  | electrical check of      |
|       | judged on placement estimates (setup -0.06   |          | the kit-update ECO the recovery comes    | minnow_im and            |
|       | ns, seven nets over 300 fF), and one ahead   |          | ahead of the repair of limits on         | minnow_im_eco            |
|       | of no limit repair leaves nets over 300 fF   |          | extracted nets.                          |                          |
|       | (r25's ECO).                                 |          |                                          |                          |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------+
