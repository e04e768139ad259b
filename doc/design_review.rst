.. ===========================================================================
.. design_review.rst  review findings on the plan and their coverage
.. ===========================================================================

============================
Topshell-ACQ design review
============================

The plan was reviewed before design work by reviewers who had no part in it,
who read only the customer's requirements and the plan and worked concrete
cases through it step by step, reporting only faults that they could show with
a failing case.

1. Findings
===========

Each finding below changed the plan where a fix is given. The status is
covered once the named run exists and passes, planned while a named run is
still to be made, and open where no fix has been made. The bench runs are
those of the top's design description, and the SVA assertions in the cluster
RTL are checked in every one of them.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| R1   | high     | At TAPS 32 the accumulators and a full shadow  | One shadow set serves the four staggered   | run 001: the L needs 8.3 mm2 at  | covered |
|      |          | copy make 6,656 scan flops (0.42 mm2). A       | bins (4,160 + 480 bits), for about 0.53    | TAPS 32 and 7.3 mm2 at 22, and   |         |
|      |          | cluster reaches about 0.69 mm2 of cells and    | mm2 per cluster and 6.6 mm2 for the L.     | 6.7 mm2 at 16 (6.696 mm2         |         |
|      |          | the L about 7.6 mm2, over the 7 mm2 outline.   | TAPS drops to 22 if first synthesis still  | placed),                         |         |
|      |          |                                                | does not fit. Both 32 and 22 missed, so    | scripts/check_floorplan.tcl      |         |
|      |          |                                                | TAPS is 16.                                | (utilization on the L)           |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R2   | high     | Eleven full-scale dumps of 3,066 wrap a 16-bit | Coherent and energy adds saturate, dumps   | +test=workload (full-scale       | covered |
|      |          | coherent sum in a 30 ms window, and two        | enter shifted right by 2 bits, and each    | satellites through a 30 ms       |         |
|      |          | full-scale windows wrap a 32-bit energy. A     | job sets an energy shift from its window   | time-mark window, against the    |         |
|      |          | side lobe is then reported in place of the     | count.                                     | model). Energy saturation over a |         |
|      |          | peak.                                          |                                            | long dwell is not reached within |         |
|      |          |                                                |                                            | the bench's run time.            |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R3   | high     | The grids are not cleared by reset or between  | The first dump of a window writes without  | +test=workload (weak jobs after  | covered |
|      |          | jobs. A weak job after a strong one on its     | reading, and the first window of a job     | strong ones on the same          |         |
|      |          | channel reports the old peak, and a core reset | sets the energies without adding (refined  | channels, core reset in          |         |
|      |          | in mid-window leaves old sums and unknowns     | in S3).                                    | mid-window), +test=reset_min     |         |
|      |          | behind.                                        |                                            | (random start state)             |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R4   | high     | A pass is one code period, so a free-running   | The generator holds the next pass's state  | SVA assertion in tap_array.sv    | covered |
|      |          | generator is at the wrong phase for the next   | before the current pass ends and loads the | (no pass from an unloaded delay  |         |
|      |          | pass. A serial refill of the 32-stage delay    | whole delay line in one cycle.             | line) in every bench run,        |         |
|      |          | line costs 31 cycles per pass, 2,106 cycles    |                                            | +test=workload                   |         |
|      |          | per channel-millisecond against 2,044.         |                                            | (channel_ms_cycles 4,088 at TAPS |         |
|      |          |                                                |                                            | 16)                              |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R5   | high     | The last partial word of a millisecond is      | The correlator starts 272 cycles after the | SVA assertion in                 | covered |
|      |          | written up to about 140 cycles after the       | epoch, after the closed half's last write. | sample_buffer.sv (no bank read   |         |
|      |          | epoch, into the bank that the correlator       |                                            | and written in one cycle) in     |         |
|      |          | starts reading there, so about one millisecond |                                            | every bench run, +test=workload  |         |
|      |          | in four a bank sees a read and a write in one  |                                            | over many epochs with code       |         |
|      |          | cycle.                                         |                                            | Doppler                          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R6   | high     | A 512x64 turned by 90 degrees lays its Metal4  | No SRAM is turned by 90 degrees. The top's | scripts/check_floorplan.tcl      | covered |
|      |          | supply pins parallel to the Metal5 straps, and | own rows get vertical TopMetal1 straps.    | (orientations R0, MX, MY and     |         |
|      |          | the top's rows had only horizontal rails and   |                                            | R180) on both placed levels, the |         |
|      |          | straps. Macros and rows would get no supply.   |                                            | cluster's sign-off grid, ir and  |         |
|      |          |                                                |                                            | lvs (run 006), the top's grid    |         |
|      |          |                                                |                                            | and ir (run 008).                |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R7   | high     | Two port windows meeting at a 30 um channel    | A spine of top rows takes the relays,      | global routing of the top on the | covered |
|      |          | need about 197 wires against 142 tracks, and   | repeaters and sample wires. It is 28 rows  | 28-row spine (run 004),          |         |
|      |          | AXI4-Lite needed about 120 of the 133 vertical | (105.84 um), because 16 rows (60 um)       | scripts/check_floorplan.tcl      |         |
|      |          | tracks of another channel.                     | overflowed in global routing. AXI4-Lite    | (channels of 28.8 um free of     |         |
|      |          |                                                | rises on TopMetal1 into the top region,    | cells, pins, spine, layers) on   |         |
|      |          |                                                | and plain channels carry no logic.         | both placed levels,              |         |
|      |          |                                                |                                            | tests/latency/run.sh (relays     |         |
|      |          |                                                |                                            | keep 4 cycles)                   |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R8   | high     | Gating the whole cluster outside its 8,176     | The chan\_ registers, the sample buffer's  | +test=workload (stream under     | covered |
|      |          | busy cycles would stop the write side for 94%  | write side and the epoch counter run on    | gating, against the model), the  |         |
|      |          | of the 4,088 samples of each millisecond.      | the free clock. Only the correlator, dump, | cluster's sign-off gatesim (run  |         |
|      |          |                                                | grids and peak detector are gated.         | 006)                             |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R9   | high     | With both FIFO pointers at 5, a sample reset   | One FIFO reset made from both resets,      | +test=reset_cross (resets in     | covered |
|      |          | alone makes the read side see 11 entries and   | asserted asynchronously on both sides and  | each cycle of the AXI and sample |         |
|      |          | pop stale words, and a core reset alone pops 5 | released through a synchronizer in each    | crossings), +test=workload       |         |
|      |          | stale entries.                                 | domain.                                    | (resets in mid-traffic)          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R10  | high     | With smp_clk stopped the halves keep swapping  | Each channel-millisecond is counted, no    | +test=epoch_faults (stopped      | covered |
|      |          | and old data passes the threshold again. An    | write passes 128 words, and a count        | sample clock, early and late     |         |
|      |          | epoch more than about 2 us late overruns a     | outside 1,021 to 1,023 voids the window    | epochs)                          |         |
|      |          | channel's region into the next one.            | and is flagged.                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R11  | medium   | At 33 to 36 taps two passes cover 66 to 72     | TAPS is 16, so four passes tile the 64     | the TAPS rule (specification,    | covered |
|      |          | phases, and the words beyond phase 63 land in  | phases exactly and no pass writes a phase  | section 3.4), run 001,           |         |
|      |          | the next channel's grid words or are lost.     | of 64 or above.                            | +test=workload at TAPS 16        |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R12  | medium   | Two 32-bit energies, a 40-bit noise sum and    | One 64-bit record per peak with compressed | +test=workload (every record     | covered |
|      |          | the index need 112 bits before the channel,    | energies, its fields fixed in the          | field against the model, bias    |         |
|      |          | slot, phase and time tag, against a 64-bit     | interface specification.                   | wrap included)                   |         |
|      |          | record.                                        |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R13  | medium   | A busy counter includes the last dump and the  | The throughput figure counts pass cycles,  | +test=workload                   | covered |
|      |          | peak scan after a burst, and reads 2,076 to    | and the dump and scan tail are counted     | (channel_ms_cycles 4,088 and     |         |
|      |          | 2,140 cycles per channel-millisecond.          | apart.                                     | tail_cycles 41, read apart)      |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R14  | medium   | SRAM input hold is about 1.0 ns at the slow    | Every SRAM clock pin is clocked about 0.5  | run 003 (SRAM clock pins 0.36 to | covered |
|      |          | corner and 0.4 to 0.64 ns at the fast one, so  | ns early, and hold is repaired with both   | 0.63 ns ahead of their           |         |
|      |          | a delay cell sized at fast leaves about -0.1   | corners loaded.                            | registers), the cluster's        |         |
|      |          | ns at slow.                                    |                                            | sign-off slack in every mode at  |         |
|      |          |                                                |                                            | both corners (run 006), the      |         |
|      |          |                                                |                                            | top's hold in every mode at      |         |
|      |          |                                                |                                            | every corner (run 008).          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R15  | medium   | An asynchronous reset port with only a delay   | The top sends its synchronized reset as a  | +test=workload (all four         | covered |
|      |          | bound can release the four clusters a cycle    | timed signal on clk, registered once more  | clusters in lockstep), flat      |         |
|      |          | apart, so they count their milliseconds out of | in each cluster.                           | timing of every cluster's rst_n  |         |
|      |          | step.                                          |                                            | in every mode (run 010, 4.13 ns  |         |
|      |          |                                                |                                            | setup, 0.54 ns hold at worst)    |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

The bench does not reach energy saturation, because a dwell long enough to
fill a 32-bit energy lies beyond its run time. The energy side of R2 is
therefore not checked in simulation. At TAPS 16 a channel-millisecond takes
4,088 pass cycles, which the limits' throughput goal states. R6 and R14 at the top
are also shown by the whole sign-off of the final layout in run 010 (grid, ir
and hold slack in every mode).

2. Second review
================

The cases below were found after the plan had been fixed. S1 was fixed in
the RTL and the model, S2 in the specification and the top's constraints, S3
and S4 were already handled by the interface specification, and S5 and S6
were found in flat timing and in the hand-off views and fixed in the layout
flow. Each has a
bench run or a timing run that shows it.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Case                                           | Resolution                                 | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| S1   | high     | Code Doppler gives some milliseconds 1,021 or  | Each channel keeps a running code offset,  | +test=workload (1,023- and       | fixed   |
|      |          | 1,023 samples. Each one moves the true code    | the sum of the sample count less 1,022     | 1,021-sample milliseconds over   |         |
|      |          | phase of later milliseconds by a half chip     | over the job's valid milliseconds, which   | two windows) and +test=workload; |         |
|      |          | against the replica, which restarts at the     | offsets the replica of later milliseconds  | on the RTL before the fix both   |         |
|      |          | same phase every millisecond, so a long job    | and the reported phase (interface          | fail, with the peak on the       |         |
|      |          | spreads its peak over neighbouring phases.     | specification, sections 5 and 6.2).        | neighbouring hypothesis          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S2   | medium   | clk and axi_clk enter on separate ports and    | The port skew between clk and axi_clk is   | the top's sign-off with these    | fixed   |
|      |          | are timed as synchronous. Skew between them    | bounded at 0.15 ns and added to their      | margins (run 008): hold +0.066   |         |
|      |          | reduces the hold margin of the crossings in    | uncertainty in func. In shift and capture  | ns in every mode; the layout     |         |
|      |          | func, and in capture the tester pulses both    | 0.5 ns of tester skew is added between     | repairs hold for the tester skew |         |
|      |          | ports at once.                                 | test clocks, and capture pulses one clock  | (flow SDC); flat timing (run     |         |
|      |          |                                                | port per cycle (specification, sections    | 009)                             |         |
|      |          |                                                | 2.1 and 2.2).                              |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S3   | high     | When a job's first window is voided, its       | The job's first valid window sets the      | +test=workload (a voided         | covered |
|      |          | second window adds onto the previous job's     | energies, and a job with no valid window   | first window after a strong job  |         |
|      |          | energies and can report the old peak.          | returns NO_RESULT (interface               | on the same channel, and a job   |         |
|      |          |                                                | specification, sections 5 and 6.2).        | with no valid window)            |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S4   | high     | One missing epoch leaves the millisecond count | The epoch monitor sets EPOCH_LATE, clears  | +test=epoch_faults (one missing  | covered |
|      |          | one behind for good, so windows miss the       | TIME_VALID and ends running jobs with the  | epoch, EPOCH_LATE, records       |         |
|      |          | meander edges and every later time tag is      | time-invalid flag, and the host aids time  | marked time-invalid, then time   |         |
|      |          | wrong.                                         | again (interface specification, section    | aided again and a full window    |         |
|      |          |                                                | 4.3).                                      | searched); +test=window_faults   |         |
|      |          |                                                |                                            | with TIME written in the gap     |         |
|      |          |                                                |                                            | (section 7, T2)                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S5   | medium   | The top's tree balances each cluster's clk pin | The cluster's views record the mean        | make LEVEL=acq_top clock-balance | fixed   |
|      |          | by the latest register that its timing view    | insertion delay at each corner, and the    | and flat-timing (run 011):       |         |
|      |          | gives, and nothing holds the top's registers   | top's tree puts buffers in front of a      | within 0.040 ns at both corners, |         |
|      |          | at the cluster's ports to the cluster's mean   | cluster's clk pin until its mean meets     | every port within budget; clock- |         |
|      |          | arrival. After a relayout of the top they were | that of the port registers. Inputs short   | balance-refuses in CI            |         |
|      |          | clocked 0.37 to 0.43 ns after the clusters at  | of their minimum budget at the fast corner |                                  |         |
|      |          | the slow corner, and nine cluster outputs      | get a delay cell at the pin                |                                  |         |
|      |          | missed their minimum budget in flat timing.    | (specification, section 8.2).              |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S6   | medium   | The top's abstract blocked its whole bounding  | The top's LEF blocks the L as its two      | run 011 (the top's LEF); make    | fixed   |
|      |          | box, notch included, so the tracking engine    | rectangles on every layer, TopMetal1       | handoff                          |         |
|      |          | could not be placed in the notch, and it left  | included. Only the cluster's LEF opens     |                                  |         |
|      |          | TopMetal1 open over the top's own straps and   | TopMetal1.                                 |                                  |         |
|      |          | wires.                                         |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

On the RTL before the S1 fix, +test=workload reports the two S1 jobs at phase
649 in place of 653 (1/8 chip) with lower peaks (0x228 for 0x247), and the S3
job one bin off. The S3 job's energies hold no trace of the earlier strong
job's peak once the offset is right, and the job with no valid window returns
NO_RESULT.

3. Clock gating of the top logic
================================

Release 1.3 puts the top's own registers behind clock gates (design
specification, section 7.5). The gating plan was reviewed in the same way
before the change, by a reviewer who read only the requirements and the plan.
The findings below are numbered G1 to G16, and the status follows the rules
of section 1.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| G1   | high     | With the test enable on test_mode, every gate  | The test enable of every top gate is       | RTL (78 gates on scan_en); make  | covered |
|      |          | is also open in capture, so no pattern         | scan_en: open in shift, following its      | scan-sim (4 top chains shift     |         |
|      |          | observes a gate's enable: an enable stuck at 0 | functional enable in capture               | with every gate open); sign-off  |         |
|      |          | (a channel's job settings, say) passes scan    | (specification, section 7.5).              | slack times the gating checks in |         |
|      |          | test and freezes the channel in function.      |                                            | capture                          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G2   | medium   | The axi_clk gates shift only if axi_clk        | In shift and capture the tester drives all | make scan-sim on the final       | covered |
|      |          | carries a test clock, and top chains pass from | three clock ports (section 2.2), and       | netlist (every bit of the 4 top  |         |
|      |          | branch to branch.                              | chains change clock only through lockup    | chains and the 32 cluster        |         |
|      |          |                                                | latches (section 9.1).                     | chains); sign-off hold in shift  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G3   | high     | If a gate is balanced as a sink, its flops     | The tree is built through the gates: each  | run 016: the clock tree stage    | covered |
|      |          | arrive later than the free ones by the gate    | gate's clock pin is reached early by the   | (gates reached up to 0.71 ns     |         |
|      |          | and its subtree, which costs hold between free | delay of its subtree, and gated and free   | before the last register) and    |         |
|      |          | and gated flops and the output budgets.        | flops are balanced at their clock pins.    | sign-off setup and hold in every |         |
|      |          |                                                |                                            | mode at both corners, the clocks |         |
|      |          |                                                |                                            | check, flat timing               |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G4   | medium   | The crossing registers of clk and axi_clk are  | Both clocks are timed as synchronous       | sign-off slack in every mode at  | covered |
|      |          | gated on both sides, and enables cross between | (section 2.1), so the gates' enables and   | both corners (setup, hold and    |         |
|      |          | the two clocks.                                | the crossing registers are timed like any  | gating checks)                   |         |
|      |          |                                                | other path, gating checks included.        |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G5   | high     | If the cluster counters captured the cluster's | Each cluster's stat outputs are registered | flat timing with every cluster   | covered |
|      |          | outputs behind gates, they would be port       | first in free flops of cluster_counters,   | port within budget, make         |         |
|      |          | registers off the cluster's mean arrival.      | and the counts and their gate enables are  | LEVEL=acq_top clock-balance      |         |
|      |          |                                                | taken from those.                          |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G6   | high     | Nothing ties a gate's enable to the load       | Every gated process keeps its own load     | make LEVEL=acq_top equiv-gating  | covered |
|      |          | conditions of its registers, and equivalence   | conditions, and the netlists are proved    | and equiv-gating-final; equiv-   |         |
|      |          | with the gated RTL passes an enable that       | equal to the same RTL with every gate      | gating-refuses (one enable short |         |
|      |          | misses a term.                                 | open.                                      | of a term must differ), in CI    |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G7   | medium   | An epoch applied to a channel with its gates   | As G6: the phases, sums and rates load     | make LEVEL=acq_top equiv-gating; | covered |
|      |          | closed, or with no job pending, may miss a     | through the same conditions as before.     | +test=workload                   |         |
|      |          | load.                                          |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G8   | medium   | In the first cycle after a deal, a gate that   | As G6.                                     | make LEVEL=acq_top equiv-gating; | covered |
|      |          | opens one cycle early or late hands the        |                                            | +test=workload (job words        |         |
|      |          | cluster the previous job's words.              |                                            | against the model)               |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G9   | medium   | Gated flops under each reset alone and         | Every gated register keeps its             | make xprop (four-state reset of  | covered |
|      |          | together, and in the first cycle after         | asynchronous reset, so reset needs no      | the final netlist with its       |         |
|      |          | release.                                       | clock edge; the gate's latch is            | gates), the bench's reset tests, |         |
|      |          |                                                | transparent while clk is low.              | recovery and removal in sign-off |         |
|      |          |                                                |                                            | slack                            |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G10  | medium   | The peak hand-off's enable takes               | The enable is timed as a gating check      | sign-off slack (gating checks)   | covered |
|      |          | trk_peak_ready straight from its port.         | against the port's input budget.           | in every mode                    |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G11  | high     | A gate that is always open changes no output,  | make LEVEL=acq_top gating counts each      | make LEVEL=acq_top gating and    | covered |
|      |          | and one that never opens shows only where its  | gate's open cycles over the workload and   | gating-refuses (a gate held open |         |
|      |          | registers are checked.                         | fails on a gate never or always open;      | and a failed run), in make       |         |
|      |          |                                                | equiv-gating proves that no enable misses  | signoff and CI                   |         |
|      |          |                                                | a load. A mutant that forces an enable to  |                                  |         |
|      |          |                                                | 1 stays invisible to the bench.            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G12  | low      | The plan's flop and gate counts did not add    | The specification's table gives each       | specification, section 7.5       | covered |
|      |          | up.                                            | gate's flops from the synthesized netlist: |                                  |         |
|      |          |                                                | 5,850 flops behind 78 gates.               |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G13  | low      | The plan stated no expected power, so its      | The run record states the target before    | runs/016 (breakdown before and   | covered |
|      |          | power run could not fail.                      | the change, from the power breakdown of    | after)                           |         |
|      |          |                                                | release 1.1.                               |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G14  | low      | epoch_apply fans out to 52 enables, and each   | As G10.                                    | sign-off slack, gating checks    | covered |
|      |          | gate's clock leads its flops.                  |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G15  | low      | Zero-delay simulation of netlists with gates   | The gate cell is instantiated in every     | sign-off gatesim of the          | covered |
|      |          | in the clock path can race.                    | simulation, so a flop behind it takes the  | synthesized and final netlists   |         |
|      |          |                                                | values of the edge before.                 |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| G16  | low      | The late-epoch bound moves in the same release | Epochs at 128,775 cycles (on time) and     | tests/cases/late_bound and       | covered |
|      |          | as the gating.                                 | 128,776 (late) are bench cases, and the    | registers                        |         |
|      |          |                                                | equivalence of G6 is against this          |                                  |         |
|      |          |                                                | release's RTL.                             |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

One weakness of G11 remains. A fault that holds a gate's enable high in
some cycles changes no output and no register value, so neither the testbench
nor the equivalence proof can catch it. ``make LEVEL=acq_top gating`` catches
only an enable that is high in every cycle of the workload.

4. Spare cells
==============

Release 1.4 adds groups of spare cells at both levels for a fix in the metal
layers alone (design specification, section 7.6). The spare plan was reviewed
before the layout by a reviewer who read only the requirements and the plan
section and worked its cases through: a one-bit fix far from any group, a
flop on a gated branch, the four instances sharing one layout, hold at the
fast corner, and the notch corner and the channels. The five serious findings
are numbered P1 to P5, and the status follows the rules of section 1.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| P1   | high     | A fix that needs a flop on a gated branch      | CLK stays tied, since an unused spare is   | make spares (group make-up);     | covered |
|      |          | hangs it on a leaf that already drives 8       | on no clock net. A used flop goes on a     | make spare-reach, run 018: 465   |         |
|      |          | sinks, the kit's fanout limit, or on the free  | leaf with fewer than 8 sinks, or the       | of 628 cluster leaves have a     |         |
|      |          | clock far from its gated neighbours. At the    | group's buf_4 takes one sink of a full     | free load, the farthest group 68 |         |
|      |          | fast corner a flop fed over 245 um of wire     | leaf and drives it and the new flop. Each  | um from one, and 442 of 1,061 at |         |
|      |          | sees about 0.21 ns of data delay against about | group gained a delay cell (0.27 to 0.32 ns | the top, the farthest group      |         |
|      |          | 0.35 ns of hold need.                          | at the fast corner) and a third            | 1,284 um away at the spine's     |         |
|      |          |                                                | multiplexer.                               | end, where the buf_4 serves      |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| P2   | high     | A group snapped off its square's centre by a   | A row point still beyond the spacing gets  | make spares: farthest register   | covered |
|      |          | macro leaves rows up to twice the spacing      | a group of its own, so the spacing holds   | 234 of 245 um (cluster), 531 of  |         |
|      |          | away, so the claimed spacing fails. A register | at every row point. The specification      | 560 um (top); make spare-reach,  |         |
|      |          | at the spacing needs 1.03 ns for two stages    | states the basis (two stages, 95% of       | run 018: 99.2% of the cluster's  |         |
|      |          | and the wire, against 1.13 ns of slack, before | register inputs, 0.1 ns margin) and leaves | and 99.4% of the top's register  |         |
|      |          | OCV and the load on the source net.            | the other registers to closer groups or    | data inputs have the slack for   |         |
|      |          |                                                | faster paths.                              | two spare stages and the wire to |         |
|      |          |                                                |                                            | their nearest group              |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| P3   | high     | The relay regions, the notch corner and the    | Every register of the top, relays          | make spares (top: farthest       | open    |
|      |          | cluster's port registers get no group, a fix   | included, and every row point, the notch   | register 531 um, a relay         |         |
|      |          | needed by one cluster instance alone has no    | corner's too, is measured against the      | included in the count)           |         |
|      |          | place in the shared layout, and the cluster    | spacing. A fix for one instance is made at |                                  |         |
|      |          | has no spare ports.                            | the top, at its port window. Spare cluster |                                  |         |
|      |          |                                                | ports and an instance number strapped at   |                                  |         |
|      |          |                                                | the top would change the locked RTL and    |                                  |         |
|      |          |                                                | the cluster's abstract, and are not in     |                                  |         |
|      |          |                                                | this release.                              |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| P4   | high     | A rerouted net of a metal fix that breaks an   | Each group holds two sg13g2_antennanp      | make spares (group make-up)      | covered |
|      |          | antenna rule can take no new diode, since a    | diodes, tied low until a fix uses them.    |                                  |         |
|      |          | diode is a base-layer cell.                    |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| P5   | medium   | The mix does not cover a multiplexer over a    | A third multiplexer and a second xnor2     | specification, section 7.6; make | open    |
|      |          | whole data word or a comparator against a new  | were added. The specification states one   | spares                           |         |
|      |          | constant of many bits, and two gated flops     | group's capacity, two flops and about a    |                                  |         |
|      |          | take both multiplexers.                        | dozen gates, and that a wider fix takes    |                                  |         |
|      |          |                                                | the cells of several groups.               |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

The reviewer's minor findings and what became of them:

* Fill on the metal layers that a fix reroutes must be taken off and laid
  again, while the filler cells and the base layers stay. The specification
  leaves this to the fix's own sign-off, which keeps the base layers frozen.
* The spare flops, with CLK and D tied, could read as unclocked registers.
  Sign-off's slack, clocks and constrained checks pass with them (run 018).
* A spare flop takes the clock of the logic that it fixes, never another
  clock, which the specification now states.
* The wire delay of 1.0 ps per um was measured on the cluster's layout and
  is applied to the top too. The top's own figure was not measured.
* A group has one sg13g2_buf_4 to drive a long new net. Not changed.
* The plan's count of gates a group covers did not match its table. The
  specification now gives the capacity once.
* Putting a used spare flop into a scan chain needs a chain break near the
  group and new chain lengths in the scan test. This is left to the fix.
* The plan said both that only the region and the spine have rows and that
  relay regions hold registers. The specification now keeps groups out of the
  relay regions and serves their registers from the spine.
* The fix's sign-off must list the used spares and any new clock sinks as
  exceptions of its frozen table. The specification states it.
* A spare flop put into the stream from the channelizer to the sample buffer
  would add a cycle in all four instances. No fix may do so, since the stream
  latency check fails on it.

5. Register fix in metal
========================

The gate plan of release 1.5's fix (design specification, section 7.7) was
reviewed by one reviewer who read only the requirements, the interface
specification's change (sections 2.2, 4.3 and 4.4) and the plan, and who
worked through set and clear in one cycle, the TIME write meeting the epoch,
a core reset alone in mid-traffic, hold at the fast corner and in shift, the
chains' new lengths and a group too far for the slack. The five serious
findings are listed below. Run 020 is the fix's layout and sign-off.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| S1   | high     | The flag's clock comes from "the branch above  | The error flags are on the free core       | make eco-equiv (the ECO's        | covered |
|      |          | the error flags' leaves". Behind a clock gate  | clock, behind no gate, and the plan now    | netlist against the patched RTL, |         |
|      |          | whose enable lacks the overwrite term, an      | says so. The stage takes the branch above  | clocks compared by source and    |         |
|      |          | overwrite in t + 1 is never clocked in and     | the flags' leaf, whose root is the clk pin | edge), the bench on the ECO's    |         |
|      |          | ERROR reads 0x0 where 0x10 is due.             | through buffers alone.                     | netlist in run 020's sign-off    |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S2   | high     | The forward term taps the D net of             | The monitor takes the pending time on the  | make eco-equiv; patched bench,   | covered |
|      |          | epoch_event. If the monitor took the pending   | edge that ends the cycle of forward, the   | registers: epochs forwarded in   |         |
|      |          | time one edge later, an epoch in t + 1 would   | edge that loads epoch_event, so the D net  | the write's cycle, one cycle     |         |
|      |          | set the flag and one in t + 2 would hold it    | is the right term, and an early epoch is   | after (flag clear) and two       |         |
|      |          | off, both against section 4.4.                 | not forwarded. The plan now states both.   | cycles after (flag set), and a   |         |
|      |          |                                                |                                            | write at a dropped epoch; each   |         |
|      |          |                                                |                                            | fails on a copy of the RTL with  |         |
|      |          |                                                |                                            | the term misplaced               |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S3   | medium   | Branch wires of about 400 um to the groups may | Measured on the fix's layout: the clock    | run 020: sign-off clocks and     | covered |
|      |          | break the 150 ps clock slew limit, and a new   | slew check passes, and the new flops'      | slack (shift and capture at the  |         |
|      |          | flop clocked late fails hold at its scan input | scan inputs keep hold at the fast corner.  | fast corner), the stage's        |         |
|      |          | in shift.                                      | The second read register's scan input,     | endpoint table                   |         |
|      |          |                                                | whose clock comes furthest, passes g06's   |                                  |         |
|      |          |                                                | delay cell.                                |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S4   | medium   | Three flops join the chains, so release 1.4's  | The record gives each chain's length in    | make eco-scan: every chain       | covered |
|      |          | scan patterns shift one bit late on a grown    | release 1.5, and the integration notes say | traced from the ECO's netlist    |         |
|      |          | chain and fail good parts.                     | that the patterns are made again from the  | and shifted with its new length  |         |
|      |          |                                                | 1.5 netlist.                               |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| S5   | medium   | The plan quotes no slack for the new paths,    | The stage lists the slack of every new     | run 020: sign-off slack, the     | covered |
|      |          | and a read bit's path from the decode passes   | endpoint at both corners. The first read   | stage's endpoint table           |         |
|      |          | three spares and long wires; the decode's new  | bit's delay cell moved off the decode's    |                                  |         |
|      |          | load is estimated at 0.26 ns.                  | path, as the reviewer proposed. The        |                                  |         |
|      |          |                                                | decode's load cost the paths through it up |                                  |         |
|      |          |                                                | to 1 ns, more than the estimate, since the |                                  |         |
|      |          |                                                | decode gate's output slew grew; two hold   |                                  |         |
|      |          |                                                | buffers before and two after the decode    |                                  |         |
|      |          |                                                | are passed by, as the plan states.         |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

The reviewer's minor findings and what became of them:

* The hold-buffer bypass gives up hold on the clear paths of flags 1 and 3.
  The stage's endpoint table gives their hold at the fast corner after it.
* The read registers load at every tick of the response word's gated clock.
  That gate's enable is the access start, which the equivalence proof, with
  gates taken as enables, confirms.
* The OR with a read register must replace the response bit only at the read
  data register's path. The stage moves that one load and keeps the scan and
  next-state loads on the bit.
* Four nets cross between g02 and g06. Sign-off's electrical and antenna
  checks judge them. Trials broke the antenna rule on one to two tapped nets
  a time, and which nets moved with every change of the routes, so the stage
  bridges each such wire through the layer above instead of spending the
  groups' two diodes.
* Group g02 has only an inverter, its diodes and its ties left. The
  integration notes list the spares still free.
* The plan's rule named only register outputs and chain ends as taps, while
  the forwarded epoch and the STATUS select are gates. The plan now names
  every kind of tap.

6. Rectangular derivative
=========================

The plan of the rectangular derivative (design specification, section 7.8)
was reviewed by one reviewer who read only the requirements and the chapter,
and who worked through the area and pins against the outline, the trk\_
budget at the right edge, the stream to each instance in four cycles, the
sample input from the left edge, the clusters' clock balance, the strap pitch
against the clusters' supply pins in every orientation, and hold in shift
across the die. The four serious findings are listed below. Run 023 is the
derivative's layout and sign-off.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| R1   | high     | Each cluster chain's top pin is 7.56 um from   | Every port has a buffer of the top's own,  | run 023: sign-off hold in shift  | covered |
|      |          | the cluster's scan pin, with no row between.   | which stands in the band's nearest row, so | at the fast corner (+0.079 ns);  |         |
|      |          | The first scan flop captures after the top's   | each cluster chain runs through the band,  | scan shift of all 36 chains with |         |
|      |          | clock latency to the cluster plus the          | where the flow repairs its hold. The plan  | the clocks 0.5 ns apart          |         |
|      |          | cluster's own, so a scan input with 0 ns at    | now says so.                               |                                  |         |
|      |          | the pin misses hold by about 0.85 ns at the    |                                            |                                  |         |
|      |          | fast corner, and the top has no place for a    |                                            |                                  |         |
|      |          | hold cell.                                     |                                            |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R2   | high     | The output budget of the trk\_ ports, 4.86 ns, | The port budgets count from the mean clock | run 023: sign-off setup in func  | covered |
|      |          | leaves out the launch clock's latency, and the | arrival at the top's registers (design     | at the slow corner, every trk\_  |         |
|      |          | handoff registers may sit up to 2,352 um from  | specification, section 8.1), so the        | port included (+1.218 ns, the    |         |
|      |          | the pins: with 0.4 ns to the output, 2.35 ns   | latency is not part of the 4.86 ns; the    | block's worst)                   |         |
|      |          | of wire and 0.2 ns in the buffer, the path     | farthest place costs about 3.0 ns. The     |                                  |         |
|      |          | fails once the latency passes 1.67 ns.         | plan now gives that sum.                   |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R3   | medium   | The 123 bottom pins may not fit the TopMetal1  | The cluster has 27 supply straps (13 VDD,  | run 023: floorplan check (262    | covered |
|      |          | gaps over u_cluster_2: read as 81 straps, the  | 14 VSS, 2.20 um wide, 37.8 um apart in     | pins on their edges, none too    |         |
|      |          | gaps hold at most 80 rising wires.             | turn). The floorplan found 186 free slots  | close); routing (0 markers at    |         |
|      |          |                                                | at every second track for 123 (120 pins    | final)                           |         |
|      |          |                                                | and an empty slot beside each clock), x    |                                  |         |
|      |          |                                                | 1061.84 to 1718.48 um. The plan now gives  |                                  |         |
|      |          |                                                | the straps.                                |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| R4   | medium   | The top's chains are stitched by location      | The stitching puts a lockup latch where a  | run 023: sign-off hold in shift  | covered |
|      |          | across clock domains: a hop from a smp_clk     | chain passes from one clock to another     | at the fast corner; scan shift   |         |
|      |          | flop to a clk flop, whose trees are rooted     | (three in the derivative). In shift every  | with axi_clk and smp_clk 0.5 ns  |         |
|      |          | 1,000 um apart, fails hold in shift once their | clock port is the tester's, with 0.5 ns of | either side of clk; the bypassed |         |
|      |          | skew passes about 0.1 ns.                      | skew allowed between channels.             | lockup latch is refused          |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

The reviewer's minor findings and what became of them:

* The bottom edge holds 120 pins, not 123. The plan now says 120 pins in 123
  slots.
* The windows reach 147 um from the middle line, not 145 um. Corrected.
* The clock rise ends at the band's lower edge, and the upper clusters' clk
  pins are a band's height farther. Corrected, and the balance buffers meet
  it: every cluster is within 0.062 ns of its port registers (run 023).
* The cluster's supply straps were miscounted in the plan as 81 pins. The
  plan now gives 27 straps of two nets.
* The IR estimate leaves out the clusters' current and assumes the straps
  fed at both ends. Sign-off's analysis, which carries both levels' cells on
  the straps fed along their length, reads 0.070% and 0.050%. The plan and
  the integration notes say that a chip grid feeding one end only sees more.
* The spare spacing was taken from the L's slacks. It is kept, and the
  derivative's own layout is measured: every register input can take a
  two-stage fix from its nearest group (``make spare-reach``, run 023).
* The queues' places and the upper clusters' scan pins on the top edge are
  now given in the plan and the integration notes (section 11).
* An equivalence run of release 1.4's cluster netlist against release 1.5's
  RTL was asked for. The patch of section 7.7 changes files of the top
  alone, which a diff of the patched copy against the RTL shows, and the
  derivative's proof takes the cluster as a black box. No such run was made.

7. Faults of the released top
=============================

Simulation of release 1.5's top against the interface specification, and a
reading of its reset crossings and of the CI flow gate, found the faults
below. Each is repaired in the top's own RTL or in the flow, for both top
levels, and each test was seen failing on the RTL before its repair and
passing after it. Run 025 lays both top levels out again with T1 to T5
repaired. T6 was found in that repaired top and is mended in run 026, which
lays both top levels out again.

+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| ID   | Severity | Failing case                                   | Fix or reason                              | Covered by                       | Status  |
+======+==========+================================================+============================================+==================================+=========+
| T1   | high     | A sample reset of minimum length inside a      | The sample FIFO watches, under the core    | +test=window_faults (minimum     | fixed   |
|      |          | running window drops about 10 input samples,   | reset alone, for valid samples that arrive | sample resets near the start, in |         |
|      |          | less than one decimated sample. Each           | while its reset is asserted. On a loss     | the middle and near the end of   |         |
|      |          | channel's millisecond still holds 1,021 to     | each lane sends every channel a marked     | milliseconds of a one-window job |         |
|      |          | 1,023 samples and passes as valid, and the     | sample and then none until the first epoch | set: MS_INVALID, and VOID in all |         |
|      |          | rest of the window is correlated 0.6 half chip | after the loss, so the cluster judges the  | 16 records)                      |         |
|      |          | late.                                          | cut millisecond invalid by its own rules   |                                  |         |
|      |          |                                                | (interface specification, section 6.1).    |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| T2   | high     | With TIME written after EPOCH_LATE, the first  | The epoch monitor records that the late    | +test=window_faults (TIME        | fixed   |
|      |          | epoch that arrives sets TIME_VALID, and the    | bound passed and gives the clusters time   | written while epochs are         |         |
|      |          | clusters see time valid at it. Running jobs go | invalid at the first forwarded epoch after | missing: 16 records with         |         |
|      |          | on 0.167 ms off the signal and report noise    | it, while TIME_VALID still rises from the  | TIME_INVALID, NO_RESULT and a    |         |
|      |          | peaks as results.                              | written time (interface specification,     | tag of zero; a job dealt after)  |         |
|      |          |                                                | section 4.3).                              |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| T3   | high     | rst_n cleared the AXI4-Lite ready registers    | rst_n and axi_rst_n pass two-stage         | +test=reset_cross (rst_n 0.1 to  | fixed   |
|      |          | and the transfer flag as it fell, so an        | synchronizers for the assertion and the    | 1.5 ns before a write's and a    |         |
|      |          | assertion just before a handshake edge was     | release, so every output that a port       | read's handshake edge with the   |         |
|      |          | seen one way by the slave and the other by the | partner samples changes only at an edge of | master 2 ns behind the port; the |         |
|      |          | master, and the bus could hang. The core reset | its own clock. An accepted transfer not    | hand-off seen 2 ns late; every   |         |
|      |          | cleared trk_peak_valid and trk_peak_data off a | yet answered ends with SLVERR (interface   | port output checked to change    |         |
|      |          | clock edge.                                    | specification, sections 2.1 and 3).        | only at its clock's edge)        |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| T4   | medium   | axi_rst_n cleared the request's flag, address  | The request's address, data and direction  | +test=reset_cross (axi_rst_n     | fixed   |
|      |          | and data as it fell, and registers on clk took | carry no reset, and its flag and every     | 100, 250 and 400 ps before the   |         |
|      |          | them unqualified, so an access could be taken  | other register of the slave change only at | register file's start edge of    |         |
|      |          | in part.                                       | axi_clk edges, so an access passed to clk  | JOB and QUANT writes: each is    |         |
|      |          |                                                | is done as written.                        | done as written)                 |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| T5   | medium   | The CI flow gate passed any number of router   | Markers at a trk\_ pin on the notch are    | make flow-gate-refuses in CI:    | fixed   |
|      |          | markers at the top once its key was listed,    | counted apart and may not exceed the       | eight one-fault summaries, each  |         |
|      |          | and judged no open or unrouted wire.           | pending row's figure; every other marker   | refused on its own figure        |         |
|      |          |                                                | and every wiring fault fails at both       |                                  |         |
|      |          |                                                | levels, the cluster's final stage now      |                                  |         |
|      |          |                                                | running the wiring check.                  |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+
| T6   | high     | With the synchronizers of T3, the slave's      | The slave takes the core reset             | +test=reset_cross (a write and a | fixed   |
|      |          | ready registers followed the core reset only   | synchronizer's output directly, a timed    | read of QUANT offered from three |         |
|      |          | through the core's running flag, taken through | path, and drops its ready signals at the   | axi_clk edges before to three    |         |
|      |          | a second synchronizer on axi_clk, so a         | next axi_clk edge. The core's reset passes | after rst_n falls, in both clk   |         |
|      |          | transfer offered as rst_n fell could be        | two more clk registers, so it enters reset | phases: no handshake while the   |         |
|      |          | accepted up to the fourth axi_clk edge after   | at the fourth clk edge after rst_n falls,  | core is in reset, one response   |         |
|      |          | the fall, after the core had entered reset,    | no earlier than the last handshake         | each)                            |         |
|      |          | and answered with SLVERR.                      | (interface specification, sections 2.1 and |                                  |         |
|      |          |                                                | 3).                                        |                                  |         |
+------+----------+------------------------------------------------+--------------------------------------------+----------------------------------+---------+

T3 and T4 cannot be seen in a zero-delay simulation as they occur in
silicon. The bench shows their causes at the ports: the master's view of the
slave through 2 ns, the tracking engine's view through 2 ns, a check that each
output changes only at its clock's edge, and the outcome of an access whose
host reset falls just before the register file's edge. A response with some
data bits cleared and a partly cleared record are not shown directly.

Two limits remain. A sample whose edge comes just before the FIFO's reset is
asserted, and up to three samples that arrive while the release synchronizers
fill, are lost without a mark. A source that is silent through a sample reset
and starts again at once therefore loses them from the millisecond's count,
as the workload's silent reset does.
