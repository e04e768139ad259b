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

Both top levels, the L (acq_top) and the rectangular derivative
(acq_top_rect), are laid out again from the top's repaired RTL, which carries
release 1.5's ERROR[4] TIME_OVERWRITE and STATUS[6] ERROR_ANY in `rtl/` itself
(section "Top repairs" below). The cluster is release 1.4's layout, byte for
byte. The table's figures come from run 026, the layouts of commit 62e1d7a
(which a clean CI clone rebuilt byte for byte) and their sign-offs with
`--record`, unless another run is named. "Sign-off" means the installed
`signoff` command, which the project needs. The cluster is signed off (SIGNOFF
PASS). Neither top is: each top's whole run passes 29 checks and is open on
its mutants alone (25 of 30 caught, 26 asked; control 20 of 20). Flat timing
meets every cluster port, and every cluster is clocked within 0.1 ns of its
port registers, at both tops. Releases 1.1 to 1.6 stay at their commits
(sections below); release 1.6 is 3da8f98.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.235 ns | 7.843 ns | cluster: setup +0.565 ns, hold +0.119 ns; L: setup +0.860 ns, hold +0.089 ns; derivative: setup +0.875 ns, hold +0.092 ns; every mode at every corner | sign-off slack |
| Flat timing, four instances | every mode, every port within budget | met in every mode at both corners; worst port margins +0.493 / +0.011 ns (L) and +1.639 / +0.024 ns (derivative, max / min) | `make LEVEL=<level> flat-timing`, `doc/budgets.rst` |
| Cluster clocks against the top's port registers | balanced within 0.1 ns | L: within 0.040 ns; derivative: within 0.013 ns, every mode at both corners | `make LEVEL=<level> clock-balance` |
| Clock gating | full, specification section 7.5 | cluster engine gated; top: 78 gates, open 0.0001% to 12.8% of the workload's cycles; every gate proved to cover its registers' loads | `make LEVEL=acq_top gating`, `equiv-gating` |
| Spare cells | groups within the derived spacing (specification section 7.6) | cluster 32 groups of 26 cells, farthest register 234 of 245 um; L 11 groups, 526.9 of 560 um; derivative 11 groups, 464.0 of 560 um | `make spares` |
| Outline | 7 mm2, L-shaped; goals of 8,591,000 um2 for the top's box and 1,328,000 um2 for the cluster; the derivative a rectangle of at most 7,000,000 um2 | 6.715 mm2 L in a 3113.28 x 2759.40 um box (8,590,785 um2); cluster 1011.84 x 1311.66 um (1,327,190 um2); derivative 2072.64 x 3235.68 um (6,706,400 um2) | sign-off goals |
| Starting utilization | 62% | L 62.3%, derivative 62.6%, cluster 63.1% of rows (65.9%, 66.0% and 67.4% once placed) | floorplan check |
| Plain channels | at most 30 um, no logic | 28.8 um, no cells (two in the L's lower row, one in each row of the derivative) | floorplan check |
| TAPS | 12 to 36, planned 32 | 16: 32 and 22 do not fit 7 mm2 | run 001 |
| Cycles per channel-millisecond | at most 4,088 at TAPS 16 | 4,088 (tail 41) | bench workload |
| Cells | ceilings of 54,000 (cluster) and 44,000 (top) in the limits | cluster 23,318, top 31,368 at synthesis (28,788, and 40,705 in the L and 41,019 in the derivative, placed with the tree, repair and spares) | sign-off size |
| Scan | 8 chains per cluster, 4 at the top | cluster 8 chains of 553 and 554 flops; top 4 chains of 1,779 and 1,780 flops (the derivative alike), and 32 through the clusters; every chain shifts in simulation with every gate open | `make scan-sim` |
| Power, typical corner, first 5 ms of sustained workload | top's own at most 35 mW | cluster 10.96 mW each; L 59.49 mW in all, its own 15.65 mW; derivative 59.98 mW in all, its own 16.13 mW | sign-off power, `make LEVEL=<level> power-breakdown` |
| Static IR drop | 1.5% per rail per level | cluster 0.074% / 0.079%, L 0.082% / 0.108%, derivative 0.066% / 0.060% (VDD / VSS) | sign-off ir |
| Channelizer to buffer latency | 4 cycles, every instance | 4 in all four, in the L and in the derivative | tests/latency, `make stream-latency` |
| Final netlist against the RTL | equivalent | both top levels and the cluster equivalent; each level's edited copy refused | `make equiv-final`, `equiv-final-refuses` |
| DRC, LVS | no marker | pass at all three levels with the kit's extra rules; the tops take the clusters as checked blocks | sign-off drc, lvs |
| Mutants | 26 of 30, control 14 of 20 | cluster 27 of 30, control 19 of 20; L 25 of 30, control 20 of 20; derivative 25 of 30, control 20 of 20 | sign-off mutants |
| Bench time | under 40 s | 91 and 105 s for the six runs in two runs at the L, 98 s at the derivative and 106 s at the cluster in run 026 (94 ms simulated) | sign-off bench |
| CI time | about 30 minutes, at most 42 | 63.0 minutes for a clean `.ci/run` of 62e1d7a with HOME empty, every step rc 0, while the derivative's whole sign-off ran beside it throughout; the sign-off parts of both levels (bench, coverage and the mutants of six bench runs) take 57 and 63 of them, the flows and checks 44 at 2 threads; over the aim | clean clone, 62e1d7a |

## Top repairs

Simulation of release 1.5's top against the interface specification found
four faults in the top's RTL, and the CI flow gate was weaker than the
requirements ask. Simulation of the repaired top then found that its slave
still accepted transfers after the core had entered reset (design review,
section 7). The repairs change the top's own RTL and flow alone, through the
cluster's existing ports, and both top levels take them.

- Sample reset: a valid sample that arrives while the sample FIFO's reset is
  asserted now marks a loss, and each lane then sends every channel a marked
  sample and no more until the first epoch after the loss, so the cluster
  judges the cut millisecond invalid (interface specification, section 6.1).
  Test: `+test=window_faults`, three minimum sample resets in a one-window
  job set, VOID in all 16 records.
- Time aided while epochs are missing: the clusters see time invalid at the
  first epoch after EPOCH_LATE, even when a TIME write in the gap sets
  TIME_VALID there (section 4.3). Test: `+test=window_faults`, every running
  job ends with TIME_INVALID and NO_RESULT.
- Core reset at the host and hand-off ports: rst_n and axi_rst_n pass
  synchronizers for assertion as well as release, so every output that a
  port partner samples changes only at an edge of its own clock, and an
  accepted transfer not yet answered ends with SLVERR (sections 2.1 and 3).
  The slave drops its ready signals on the core reset synchronizer's output,
  and the core enters reset two clk cycles later, at the fourth clk edge
  after rst_n falls, so no transfer is accepted while the core is in reset.
  Test: `+test=reset_cross`, with the master and the tracking engine
  sampling through 2 ns, and a write and a read offered around the fall of
  rst_n in both clk phases of the axi_clk cycle.
- Host reset at the register access: the request's fields carry no reset and
  its flag falls only at an axi_clk edge, so an access passed to clk is done
  as written. Test: `+test=reset_cross`.
- Flow gate: router markers at the top are split into the 67 `trk_` pin
  markers on the notch, held to their pending figure, and all others, which
  fail; wiring faults fail at both levels, the cluster's final stage now
  running the wiring check (`make flow-gate-refuses`, eight cases).

The derivative's floorplan keeps release 1.6's band of 154 rows, so its
outline stays 2072.64 x 3235.68 um although the repaired top's synthesis
alone would ask for 155 (specification, section 7.8.2).

Release 1.5's ECO (`eco/time_overwrite`: patches, ECO stage, sign-off
configuration) stays in the tree, outside the build and CI, since `rtl/`
now holds its function: `git checkout 070bd81 && make LEVEL=acq_top eco-all
eco-handoff` rebuilds release 1.5's top.

Open after the repairs (each with its figure and cause in `signoff/pending`
or the design review):

- Mutants: 25 of 30 at each top (control 20 of 20), four survivors inside
  the clusters' RTL and one in the sample loss watch's reset.
- The bench's six runs take 91 to 105 s (tops) and 106 s (cluster), over the
  40 s asked.
- A sample whose edge comes just before a sample reset, and up to three
  samples that arrive while the FIFO's release synchronizers fill, are lost
  without a mark.
- A partly cleared response or record, which only delays in silicon could
  give, is not shown by the bench; its causes are. A record that the
  tracking engine takes in the four clk edges before the core enters reset
  is not checked by the bench.
- In test_mode the slave follows rst_n through its synchronizer while the
  core takes the pin directly, so a transfer could be accepted for up to two
  axi_clk edges with the core in reset; this was not simulated.
- The route stage's estimates (L 9 of 20, derivative 12 of 20), and the 67
  notch markers of the L (tool row).
- No release run on a clean clone was made; the steps of `make signoff` were
  run one by one on the same builds.

## Release 1.6

![The rectangular derivative, routed: two rows of two clusters, the band of top logic between them, the rising AXI4-Lite wires over u_cluster_2](doc/images/acq_top_rect_small.png)

Release 1.6 adds a second top level, acq_top_rect, for a receiver whose
tracking engine sits beside the block's right edge, so the block is a
rectangle with no notch. Its RTL is release 1.5's, patched in a copy as the
ECO's is, with the top module named acq_top_rect; its ports are release
1.5's. The cluster is release 1.4's layout and timing views, placed four
times; the flow reads a copy of its abstract with `SYMMETRY X Y`, since
u_cluster_3 is turned by 180 degrees. The derivative is synthesized and laid
out from the start by the same stage scripts as the L: what belongs to an
outline (its shape, instance places, pin edges, the rising corridor and the
spine's blockages) stands in `flow/top/outline_l.tcl` and
`flow/top/outline_rect.tcl`, and the scripts find the rest by query.

The plan (design specification, section 7.8) puts the top logic in a band of
154 rows across the die between two rows of two clusters, with a plain
channel in each row and all four port windows at the band's middle; a column
through the middle, the first idea, cannot hold the 416.64 um queues at 62%
utilization. One design review of the plan gave four serious findings
(design review, section 6), each answered and covered by run 023. The
first route left one TopMetal1 spacing marker between two rising AXI4-Lite
wires, which the ECO stage's reroute now clears by giving such nets twice the
layer's spacing. Writing that rule showed that release 1.5's ECO had asked
for twice the spacing in a form that the router does not read; its layout
keeps each layer's minimum spacing and is left as released (specification,
section 7.7).

| Figure | acq_top_rect (run 023) |
|---|---|
| Outline | 2072.64 x 3235.68 um, 6.706 mm2 |
| Setup, hold (every mode, both corners) | +1.218 ns, +0.079 ns |
| Flat port margins, cluster balance | +1.107 / +0.057 ns; within 0.062 ns |
| IR drop, power | 0.070% / 0.050%; 59.50 mW, the top's own 15.66 mW |
| DRC, LVS, antenna | pass |
| Route-stage estimate | 5 of 20 within 0.15 ns (pending, as the L's) |
| Sign-off | 29 checks pass; FAIL on mutants alone (25 of 30) |

`make LEVEL=acq_top_rect all` lays it out, `make LEVEL=acq_top_rect handoff`
writes its views into `build/acq_top_rect/handoff`, and `make handoff-all`
and `make signoff` include it. The integration notes, section 11, give its
pins by edge, supply pins and timing views.

Open at 1.6 (each with its figure and cause in `signoff/pending`):

- Mutants: 25 of 30 at the derivative, as at the L's tops.
- The route stage's estimate of the derivative, 5 of 20.
- The bench's five runs took 99 s in the derivative's first sign-off and 76.5 s in the
  release run, against 40 s.
- Release 1.5's ECO keeps minimum spacing on its wires, against what its
  plan said; no check of the project or of sign-off failed on it.
- Every item open at 1.5 stays open.

## Release 1.5

Release 1.5 adds two register bits that host software asked for after
release 1.4's base layers were taken as final (interface specification,
section 4.4): ERROR[4] TIME_OVERWRITE, set when a TIME write replaces a
pending time that no epoch has taken, and STATUS[6] ERROR_ANY, the OR of
ERROR[4:0]. They are made in the metal and via layers of the top alone, on
release 1.4's final database, from 27 spares of the two groups nearest the
error flags (design specification, section 7.7). The RTL change and the
bench's checks are patches in `eco/time_overwrite`, which make applies to a
copy; `rtl/` is release 1.3's, as in release 1.4.

The ECO stage (`make LEVEL=acq_top eco-layout`, `eco/time_overwrite/eco.tcl`)
finds the spares, the tapped nets, the clock branches and the chain places
by query, moves spare inputs off their ties, and routes only the changed nets
while every other net is held. The two read bits are registers of their own
joined to the response word on its way to the read data register, since the
word's read multiplexer had no room for a spare in series. The ERROR decode's
new load cost its paths up to 1 ns, so two hold buffers before and two after
it are passed by, where the fast corner had room. Antenna faults of the new
routes are bridged in metal. The three new flops join scan chain 1. The fix's
own sign-off (`signoff/acq_top_time_overwrite.toml`) holds the base layers,
pins, outline and TopMetal1 and above frozen against release 1.4's DEF. A
design review of the gate plan gave five serious findings (design review,
section 5), each answered in the plan or by a run. Run 020 records the trials
and the result.

Open at 1.5 (each with its figure and cause in `signoff/pending`):

- Mutants: 25 of 30 at release 1.4's top and at release 1.5's ECO, the same
  five survivors of release 1.1 inside the clusters' RTL.
- The proof leaves one edit of the ECO's netlist undecided within its time
  (`tests/cases/equiv_final_bad/time_overwrite_flag.edit`), as it does one of
  release 1.4's.
- The proof of the cluster's final netlist decides one edit deep in the
  epoch decoder only in some runs (3 of 9 refused, 6 undecided, run 022;
  `tests/cases/equiv_final_bad/acq_cluster_deep.edit`). CI failed on one
  undecided run after release 1.5's commit; `make equiv-final-refuses` now
  takes an edit at the job_ready register, refused in 9 of 9 runs.
- The bench's five runs take 68 to 100 s, over the 40 s asked.
- The route stage's estimate, the 67 router markers at the notch and the spare
  ports of the cluster, as at 1.4.
- In the release run the ECO's record check failed: release 1.5's commit did
  not yet hold run 020's `--record` rows of the ECO, which were committed
  after it with the run's records. Run again at the release bars with them
  (e3913f3, same build inputs), it passes.
- Set and clear of the new flag in one cycle cannot be driven at the ports,
  so no test exercises it; the equivalence proof carries the RTL's rule.

Release 1.4 is commit c38351d: `git checkout c38351d && make signoff`
rebuilds it, and release 1.5's `make signoff` rebuilds it first too.

## Release 1.4

Release 1.4 places groups of spare cells at both levels (design specification,
section 7.6): two resettable scan flops, three multiplexers, NAND, NOR,
AOI/OAI, XNOR, inverters, a four-drive buffer, a delay cell and two diodes,
every input tied low and every output open, fixed in place and kept from
repair. The spacing comes from the slack of the register inputs at the slow
corner and the delay of a spare's wire: 245 um in the cluster (32 groups) and
560 um at the top (11 groups, in the top logic's region and the spine, none in
the channels). `make spares` checks the groups, ties, isolation from scan and
clocks, open outputs and spread at each level, and refuses seven edited
layouts. A design review of the spare plan gave five serious findings
(design review, section 4), which added the delay cell, the diodes, a third
multiplexer and a second XNOR to each group and made the placement cover every
row point. The integration notes, section 8, say how a metal-only fix uses
the spares.

Laying both levels out again moved the worst paths, and each cause was fixed
in the flow (run 018): cluster clock leaves bounded to 100 um, routed repair
with the slow corner's wire capacitance, the top's placement and route stages
repaired with more setup margin, spine blockages kept above and below the
relay regions, four-drive scan output buffers in the cluster, the scan inputs'
hold repaired at the route stage, eight-drive cluster balance buffers, and the
top region's width held so that the notch stays at x = 1691.52 um. Both
abstracts equal release 1.3's but for their antenna figures. A new case
catches the control draw's survivor 93 of release 1.3.

Open at 1.4 (each with its figure and cause in `signoff/pending`):

- Mutants at the top: 25 of 30 caught, 26 asked, the same five survivors as
  release 1.1; control 19 of 20, with one new survivor (107), analysed in its
  row, whose test is due.
- The bench's five runs take 68 to 78 s, over the 40 s asked and over release
  1.3's 68 s in the release run; the new test needs a full ten-millisecond
  window.
- The route stage's estimate: 1 of the 20 worst endpoints within 0.15 ns of
  extraction, against 19.
- 67 router markers where the trk_ pins meet the notch's edges (`tests/cases/notch_pin`).
- The proof of the final netlist leaves one edit of the top undecided within
  its time (`tests/cases/equiv_final_bad/acq_top_deep.edit`).
- Spare ports on the cluster and an instance number for a one-instance fix
  would change the locked RTL and are not in this release.

Release 1.3 is commit 8803a90: `git checkout 8803a90 && make signoff` rebuilds
it.

## Release 1.3

Release 1.3 gates the clocks of the top's own logic, which had none. Each
register group that loads in few cycles sits behind a clock_gate wrapper whose
enable is the OR of the group's own load conditions, with scan_en as its test
enable. The groups, their flops, load conditions and open shares are in the
design specification, section 7.5, and the review of the gating plan in the
design review, section 3. The netlists are proved equal to the same RTL with
every gate open, and a count of each gate's open cycles over the workload
fails on a gate that never opens or never closes. The route stage now takes
the extraction rules' layer values (run 013's fix), which meets timing there
(+0.090 ns), with TopMetal1 kept at 0.3 over the clusters so that
u_cluster_2's scan outputs stay within the cluster's 300 fF limit. Run 016
holds the power breakdown before and after, the layout trials and the
sign-off. In the release run (run 017) every project step passed, the cluster
passed its release bars, and the top failed on its mutants alone. The power
workload took 193 s at the top and 423 s at the cluster, of 40 minutes.

Open at 1.3 (each with its figure and cause in `signoff/pending`):

- Mutants at the top: 25 of 30 caught, 26 asked, the same five survivors as
  release 1.1, and one new survivor in the control draw (18 of 20 caught).
- The route stage's estimate: 7 of the 20 worst endpoints within 0.15 ns of
  extraction, against 19.
- The bench's five runs take 68 s, over the 40 s asked; the gated top
  simulates more slowly.
- 67 router markers where the trk_ pins meet the notch's edges (`tests/cases/notch_pin`).
- CI took 42 minutes against the 30 aimed at, most of it the mutant runs,
  which the gated top's slower simulation lengthens (33.9 minutes at 1.4).

## Release 1.2

Release 1.2 (commit 24dca3b; `git checkout 24dca3b && make signoff` or `make
LEVEL=acq_top eco-all eco-handoff` there rebuilds it) moves the late-epoch bound: an epoch up to
128,775 cycles (1 ms and 10 us) after the previous one is on time, where
release 1.1 allows 128,500. The change is a functional ECO on release 1.1's
final top layout (`eco/epoch_late_bound/`, run 014): 85 cells of the epoch
monitor's late cone removed, 75 added from the patched RTL's synthesis, no
cell moved or resized, 202 nets rerouted, within the size derived from that
synthesis before the layout (94, 97 and 217). Clock tree, pins, outline,
grid and clusters are release 1.1's; so are the LEF and every figure in the
table above but those of the ECO's own sign-off: setup +0.257 ns and hold
+0.043 ns in every mode (1.1: +0.213/+0.042), flat timing with every cluster
port within budget (worst min margin +0.043 ns), power 96.45 mW. The ECO's
netlist is proved equal to the patched RTL; the released RTL against it is
not decided by the proof, whose search does not reach the 128,501 cycles
where they part, and simulation shows the difference instead (run 014).

Its release run (run 015, `make signoff THREADS=14 SIGNOFF_FLAGS=--release`
on a clean clone, 104.4 minutes) rebuilt release 1.1 byte for byte and
passed every project step on both tops. The cluster passed its release bars.
Release 1.1's top and the ECO's configuration each passed every check but
the mutants (30 and 31 checks); the mutants are release 1.1's open item
(25 of 30 caught, 26 asked, the same five survivors), so **neither top is
signed off**. The power runs took 479 s (cluster) and 166 s (each top) of
their 40-minute limit.

Open at 1.2: release 1.1's items below, and the proof of the released RTL
against the ECO's netlist (undecided; shown different in simulation).

## Release 1.1

Release 1.0 (commit 3de8557) failed the stream latency step in its own
release run, whose netlist walk stopped at the new delay cells at the
cluster inputs. That was fixed afterwards. Its cluster power check then did
not repeat from a clean checkout, because the gate-level workload, 54 ms of
simulated time, had no verdict within its 40-minute limit beside the mutant
runs. Release 1.1 takes power over the first 5 ms of the sustained workload
(the bench's `+power_ms`), and the power runs took 486 s at the cluster and
169 s at the top in the release run. The cluster's figure is 10.93 mW against
10.67 mW over the whole run, since the window holds only full load. In
release 1.1's run every project step passed and the cluster passed its
release bars. The top failed on its mutants and on the record of its power.
The record was renewed after the run on the release's builds; release 1.2's
run (run 015) rebuilt release 1.1 unchanged and ran the top's release bars on
it again, and it then failed on its mutants alone.

Open at 1.1 (each with its figure and cause in `signoff/pending`):

- Mutants at the top: 25 of 30 caught, 26 asked. Survivor 27 only adds idle
  SRAM reads, the class that sign-off sets aside, but its set-aside proof
  stops at a fixed CPU limit of 39 s that patience does not lengthen. By
  analysis none of the five survivors changes what the ports show.
- The top's route stage reads -0.426 ns on global-route estimates against
  +0.851 ns extracted. The causes are the platform's layer resistances and
  the global route's TopMetal1 reserve. A fix at the top's route stage was
  measured (19 of the 20 worst paths within 0.15 ns of extraction, sign-off
  slack +0.274/+0.080 ns) but changes the layout and is not in 1.1.
- The bench's five runs take 49 to 62 s, over the 40 s asked.
- 67 router markers where the trk_ pins meet the notch's edges (`tests/cases/notch_pin`).
- CI takes about 31 to 42 minutes against the 30 aimed at (35.6 at release 1.2).

## Release 1.0

Closed at 1.0: the RTL at full size with its reference model and a
self-checking testbench of five runs; both levels laid out to GDS on the
designed floorplan and built from a clean checkout by `make signoff`; the
cluster's release sign-off (30 checks); at the top, slack in every mode, DRC,
LVS, power, IR drop, the levels check and 25 further checks; flat timing in
every mode with every cluster port within its budgets in all four instances;
the top's clock tree balancing each cluster against its port registers; the
rebudget's per-port record and the budget table (`doc/budgets.rst`); scan
shift, four-state reset, floorplan targets, stream latency and the GDS grid
check; the hand-off views from `make handoff-all` and the integration notes
(`doc/integration.rst`).

Open at 1.0 (each with its figure and cause in `signoff/pending`):

- Mutants at the top: 25 of 30 caught, 26 asked. By analysis none of the five
  survivors changes what the ports show (run 012).
- The bench's five runs take 47 to 51 s, over the 40 s asked. The workload's
  windows need about 50 ms of simulated time to keep every check.
- 67 router markers where the trk_ pins meet the notch's edges. The router
  takes the outside of the L as an obstruction and wants 0.21 um from it, as
  a small case shows (`tests/cases/notch_pin`); sign-off's routing check
  passes the layout.
- The top's route stage reads -0.426 ns on one scan output path on
  global-route estimates; the ECO and final stages meet it on extracted wires.
- CI takes 42 minutes against the 30 aimed at, most of it the mutant runs.

RTL freeze is declared at commit 661f833. Later RTL changes need a reason
from a report, a review or a failing test; none was made for 1.0.

## Build and test

The test command is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, OpenROAD, Verilator, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration run: sign-off's lock, design, bench, coverage and mutant checks of both levels, beside both levels' flows to GDS with the flow gate and its bad cases, early sign-off, the floorplan checks, final-netlist equivalence, scan shift and four-state simulation, the latency test, the GDS grid check, the clock balance check's bad case, the clock gating proofs, the spare check with its bad cases and the bad cases of the gate count and power breakdown, and the rectangular derivative's flow to GDS with its flow gate, early sign-off, floorplan check and final-netlist proof, each with its bad case; step times in `build/ci.times` |
| `make flat-timing LEVEL=acq_top` | flat timing across both levels, all four instances |
| `make LEVEL=acq_top clock-balance` | each cluster's mean clock arrival against the top's port registers, from the flat run |
| `make LEVEL=acq_top budget-record` | the rebudget record and budget table (`doc/budgets.rst`) from the committed flat figures |
| `make handoff-all` | both levels to their final layouts and every hand-off view, cluster first, then the rectangular derivative's in `build/acq_top_rect/handoff/` |
| `make LEVEL=<level> handoff` | one level's hand-off views in `build/<level>/handoff/`: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists, and the SDC of func, shift and capture with the constraint set |
| `make signoff` | both levels rebuilt from nothing, `signoff run` at both levels, then the top's power breakdown, the gates' open shares, the gating proofs, flat timing with this run's budget table, scan shift, four-state reset, floorplan checks, the spare checks, stream latency, clock balance and the GDS grid check; then the rectangular derivative (`signoff/acq_top_rect.toml`) in the same way; fails if any fails (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`) |
| `make LEVEL=acq_top gating` | the open share of every clock gate over the workload (`gating-refuses`: a gate held open and a failed run must be refused) |
| `make LEVEL=acq_top equiv-gating` | the synthesized netlist proved equal to the RTL with every clock gate open; `equiv-gating-final` for the final netlist, `equiv-gating-refuses` for a copy with one enable short of a term |
| `make LEVEL=acq_top power-breakdown` | the top's sign-off power by cell group, unit and clock gate (`scripts/power_breakdown.py`) |
| `make LEVEL=<level> spares` | the spare groups of the final layout: make-up, ties, scan and clock isolation, open outputs and spread (`spares-refuses`: seven edited layouts must be refused); `spare-reach` gives the registers within a two-stage fix, `spares-picture` a picture with the groups highlighted |
| `make LEVEL=acq_top kit-grid` | off-grid shapes of the merged GDS, held to the kit's SRAM layouts |
| `make LEVEL=acq_cluster place` | the cluster through placement; `LEVEL=acq_top` for the top, `LEVEL=acq_top_rect` for the rectangular derivative (its renamed copy made by `rect-src`) |
| `make LEVEL=<level> congestion-map` | a picture of the gcell edges that the global route left short of tracks (`scripts/congestion_map.py`) |
| `make LEVEL=<level> check-floorplan` | the project's floorplan and scan target check |
| `make flow-gate-refuses` | the flow gate on each one-fault summary of `tests/cases/flow_gate_bad`, each of which it must refuse |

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
