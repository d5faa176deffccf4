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
