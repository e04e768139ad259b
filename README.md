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
`runs/runs.csv`, sign-off figures `runs/signoff.csv`). Whole sign-off figures
are those of run 010; flat timing, the clock balance and the top's slack are
those of run 011, on the flow of the commit that adds run 011. "Sign-off"
means the installed `signoff` command, which the project needs. The cluster
is signed off (SIGNOFF PASS); the top is **not signed off** (SIGNOFF OPEN on
its mutants).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.235 ns | 7.843 ns | cluster: setup +0.416 ns, hold +0.037 ns (run 010); top: setup +0.213 ns, hold +0.042 ns (run 011); every mode at every corner | sign-off slack |
| Flat timing, four instances | every mode, every port within budget | met in every mode at both corners; worst port margins +1.015 ns (max) and +0.036 ns (min) | run 011 |
| Cluster clocks against the top's port registers | balanced | within 0.040 ns at both corners | `make LEVEL=acq_top clock-balance` (run 011) |
| Outline | 7 mm2, L-shaped; goal 8,591,000 um2 box (top), 1,328,000 um2 (cluster) | 6.709 mm2 (3113.28 x 2759.40 um box, 8,590,783 um2); cluster frame 1011.84 x 1311.66 um (1,327,180 um2) | floorplan |
| Starting utilization | 62% | top 62.1%, cluster 62.9% of rows | floorplan check |
| Plain channels | at most 30 um, no logic | 28.8 um, no cells | floorplan check |
| TAPS | 12 to 36, planned 32 | 16: 32 and 22 do not fit 7 mm2 | run 001 |
| Cycles per channel-millisecond | at most 4,088 at TAPS 16 | 4,088 (tail 41) | bench workload |
| Cells | ceilings of cluster 54,000 and top 44,000 in the limits; estimates 27,000 and 22,000 | cluster 22,145 (estimate 27,000), top 28,260 (estimate 22,000), buffers and ties aside | sign-off size (run 010) |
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
the cluster's run; flat timing meets setup and hold in every mode, and every
cluster port meets its budgets in all four instances, with the top's tree
balancing each cluster against its port registers (run 011); scan
shift, four-state reset and final-netlist equivalence checks at both levels in
CI; early sign-off at both levels. The merged GDS holds metal1 pin squares
1 nm off grid inside the kit's own SRAM layouts, which sign-off passes inside
the checked clusters and `make LEVEL=acq_top kit-grid` accounts for.

Open (each with its figure in `signoff/pending`):

- Mutants at the top: 22 of 30 caught (26 asked) in run 010.
- 67 router markers where the trk_ pins meet the notch's edges. The router
  takes the outside of the L as an obstruction and wants 0.21 um from it,
  which a small case shows (`tests/cases/notch_pin`); sign-off's routing
  check passes the layout.
- The bench's five runs take 41 s on a loaded machine, over the 40 s asked.

## Build and test

The test command is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, OpenROAD, Verilator, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration run: sign-off's lock, design, bench, coverage and mutant checks of both levels, beside both levels' flows to GDS with the flow gate, early sign-off, the floorplan checks, final-netlist equivalence, scan shift and four-state simulation, the latency test, the GDS grid check and the clock balance check's bad case; step times in `build/ci.times` |
| `make flat-timing LEVEL=acq_top` | flat timing across both levels, all four instances |
| `make LEVEL=acq_top clock-balance` | each cluster's mean clock arrival against the top's port registers, from the flat run |
| `make LEVEL=acq_top budget-record` | the rebudget record and budget table (`doc/budgets.rst`) from the committed flat figures |
| `make handoff-all` | both levels to their final layouts and every hand-off view, cluster first |
| `make LEVEL=<level> handoff` | one level's hand-off views in `build/<level>/handoff/`: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists, and the SDC of func, shift and capture with the constraint set |
| `make signoff` | both levels rebuilt from nothing, `signoff run` at both levels, then flat timing with this run's budget table, scan shift, four-state reset, floorplan checks, stream latency, clock balance and the GDS grid check; fails if any fails (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`) |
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
