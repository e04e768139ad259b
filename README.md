# Topshell-ACQ

Topshell-ACQ is the assisted GLONASS L1 FDMA acquisition engine of an
automotive GNSS receiver, in IHP SG13G2 at a core clock of 127.5 MHz. The top
level channelizes 4-bit I/Q samples at 16.368 Msps into up to 16 channels and
deals the host's search jobs to four copies of one hardened search cluster.
Each cluster correlates its four channels against the shared 511-chip code over
256 hypotheses (64 half-chip phases by 4 Doppler bins), integrates coherently
over 10 ms windows (30 ms inside the time mark) and noncoherently over the
job's dwell, and reports one peak record per job. The result unit corrects each
peak for its slot's interchannel bias and hands it to the tracking engine.

![Routed top level: the L with the notch at the upper right, three clusters in the lower half, u_cluster_0 and the top logic above the spine](doc/images/acq_top_final.png)

## Targets and results

The figures below come from the runs recorded in `runs/` (the table is
`runs/runs.csv`, sign-off figures `runs/signoff.csv`) and were measured on
the flow and RTL of the commit that adds run 010. "Sign-off" means the
installed `signoff` command. The cluster is signed off (SIGNOFF PASS); the
top is **not signed off** (SIGNOFF OPEN, two open items).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.235 ns | 7.843 ns | cluster: setup +0.416 ns, hold +0.037 ns; top: setup +0.281 ns, hold +0.066 ns; every mode at every corner | whole sign-offs (run 010) |
| Flat timing, four instances | every mode | setup and hold met in every mode at both corners; 9 cluster outputs miss their 0.0 ns minimum budget by up to 0.155 ns at the slow corner (flat hold there >= 0.118 ns) | run 010 |
| Outline | 7 mm2, L-shaped | 6.692 mm2 (3107.52 x 2759.40 um box) | floorplan check |
| Starting utilization | 62% | top 62.1%, cluster 62.9% of rows | floorplan check |
| Plain channels | at most 30 um, no logic | 28.8 um, no cells | floorplan check |
| TAPS | 12 to 36, planned 32 | 16: 32 and 22 do not fit 7 mm2 | run 001 |
| Cycles per channel-millisecond | 2,044 in the limits | 4,088 at TAPS 16 (tail 41) | bench workload |
| Cells | cluster 54,000, top 44,000 planned | cluster 22,145, top 28,260 (buffers and ties aside) | sign-off size (run 010) |
| Scan | 8 chains per cluster, 4 at the top | cluster 8 chains of 552 and 553 flops; top 4 of 1,767 and 1,768, and 32 through the clusters; every chain shifts in simulation | `make scan-sim` |
| Power, typical corner, workload | none | cluster 10.67 mW each, top 93.48 mW in all | whole sign-offs (run 010) |
| Static IR drop | 1.5% per rail per level | cluster 0.078% / 0.081%, top 0.103% / 0.135% (VDD / VSS) | whole sign-offs (run 010) |
| Channelizer to buffer latency | 4 cycles, every instance | 4 in all four | tests/latency, stream-latency |
| Final netlist against the RTL | equivalent | both levels equivalent | `make equiv-final` |
| DRC, LVS | no marker | pass at both levels with the kit's extra rules; the top takes the clusters as checked blocks | whole sign-offs and the top's DRC run (run 010) |
| Mutants | 26 of 30 | cluster 27 of 30; top 22 of 30 | whole sign-offs (run 010) |
| Bench time | under 40 s | 41 s for the five runs | `signoff run --only bench` (run 010) |

## Status

RTL freeze is declared at commit 661f833 (the running code offset and the
constant part-selects). Later RTL changes need a reason from a report, a
review or a failing test.

Closed: the RTL at full size with the reference model and a self-checking
testbench (five runs, passing at both levels); both levels laid out to GDS on
the designed floorplan; the cluster's whole sign-off passes on its final
layout (28 checks); the top's whole sign-off passes 28 checks, among them
slack in every mode, DRC, LVS, power, IR drop and the levels check against
the cluster's run; flat timing meets setup and hold in every mode; scan
shift, four-state reset and final-netlist equivalence checks at both levels in
CI; early sign-off at both levels. The merged GDS holds metal1 pin squares
1 nm off grid inside the kit's own SRAM layouts, which sign-off passes inside
the checked clusters and `make LEVEL=acq_top kit-grid` accounts for.

Open (each with its figure in `signoff/pending`):

- The limits' throughput goal of 2,044 cycles assumes TAPS 32; first synthesis
  set TAPS 16 (4,088 cycles), which the requirements accept (12 to 36 taps).
- Mutants at the top: 22 of 30 caught (26 asked). By analysis the eight
  survivors change nothing that the ports show under the interface
  specification; none has a test.
- Flat timing: nine cluster outputs miss their minimum budget at the slow
  corner by up to 0.155 ns, because the top's registers are clocked 0.34 to
  0.42 ns after the clusters'. Flat hold at those ports is positive.
- 67 router markers where the trk_ pins meet the notch's edge; sign-off's
  routing check passes the layout.
- The bench's five runs take 41 s, over the 40 s asked.

## Build and test

The test command is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, OpenROAD, Verilator, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration run: both levels to GDS, the flow gate, early sign-off, the floorplan checks, final-netlist equivalence, scan shift and four-state simulation, the latency test, the GDS grid check, and sign-off's lock, design, bench and mutant checks |
| `make flat-timing LEVEL=acq_top` | flat timing across both levels, all four instances |
| `make LEVEL=acq_top kit-grid` | off-grid shapes of the merged GDS, held to the kit's SRAM layouts |
| `make LEVEL=acq_cluster place` | the cluster through placement; `LEVEL=acq_top` for the top |
| `make LEVEL=acq_top check-floorplan` | the project's floorplan and scan target check |

`build/` is a link to a folder outside the repository; a clean clone makes it
on first use. Most of a clean run of `.ci/run` is the mutant runs of both
levels, which go side by side.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `top/` the top's units, `cluster/` the search cluster |
| `tb/`, `tests/`, `model/` | the testbench, its cases and the bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by stage |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table and run records |
