.. ===========================================================================
.. 026_core_reset_entry.rst  slave and core at a core reset, both tops laid out
.. ===========================================================================

=====================================================================
Run 026: no transfer accepted in a core reset, both tops laid out
=====================================================================

Fault
=====

With the reset synchronizers of run 025, the AXI4-Lite slave followed a core
reset only through core_running, a register of the core that clears once the
core is in reset, taken through a second two-stage synchronizer on axi_clk.
The ready registers therefore went on taking transfers for two or three
axi_clk edges after the core had entered reset, and answered them with
SLVERR. The rule that no port accepts a transfer while the logic behind it is
in reset was broken, though nothing hung.

Repair
======

The slave now also takes the core reset synchronizer's output
(core_reset_n), a timed path since axi_clk is clk divided by two, and drops
its ready signals at the first axi_clk edge that sees it low. A transfer in
progress ends there with SLVERR. The core's reset passes two more clk
registers after the synchronizer, so the core enters reset at the fourth clk
edge after rst_n falls. A ready set at an axi_clk edge before the slave sees
the reset can still complete a handshake at the next axi_clk edge, which is
the core's entry edge at the latest:

=====================================  ======================  =====================
rst_n falls in                         last handshake          core enters reset
=====================================  ======================  =====================
first clk cycle of an axi_clk cycle    axi_clk edge 2 (clk 4)  clk edge 4
second clk cycle of an axi_clk cycle   axi_clk edge 2 (clk 3)  clk edge 4
=====================================  ======================  =====================

Edges are counted from the fall, and these were seen in the test below.
After the release the slave still waits for core_running, so it accepts again
from the fifth or sixth axi_clk edge after rst_n rises. The clusters' reset
registers stay cleared by the pin, so the clusters now lead the top logic by
four clk edges instead of two. No cluster output reaches a port in them: a
peak record needs six clk edges from a cluster's port to trk\_, and a host
read answered after the slave has seen the reset returns SLVERR with zero
data.

Test
====

``+test=reset_cross`` gains 28 cases: a QUANT write and a QUANT read offered
at each axi_clk edge from three before to three after rst_n falls, with the
fall in either clk cycle of the axi_clk cycle, rst_n held 32 or 33 clk
cycles. A handshake after the core's entry edge and before its exit edge
fails, each transfer must get one response, one accepted after the release
must take effect, and one accepted before must end with SLVERR unless its
response was already valid. The bench's constants and port monitors follow
the new timing (entry at the fourth clk edge, ready low from the third
axi_clk edge, a record on offer held up to the entry edge, ready and
trk_peak_valid low until the core has left reset).

On the RTL before the repair the run fails 25 times, for writes and reads in
both phases:

.. code-block:: text

   BENCH FAIL reset_cross [core reset with a write offered around its fall ] at 22230.062 ns:
     write offered at axi_clk edge 1, rst_n falling in clk cycle 1 of the axi_clk cycle:
     handshake at axi_clk edge 3 after rst_n fell (clk edge 6), rst_n still low, with the core in reset

On the repaired RTL all six bench runs pass (sign-off bench, 11 of 11 items).
The four-state simulation now checks the outputs from the fourth clk edge
after the resets fall: it saw trk_peak_valid unknown at 23.5 ns, between the
third and the fourth, where the core had not yet entered reset.

Layouts
=======

Both tops were laid out from synthesis (``make LEVEL=acq_top layout
THREADS=4``, then ``LEVEL=acq_top_rect``). Synthesis gives 31,368 cells
(31,235 in run 025).

=========  =====================  =====================
Stage      acq_top setup / hold   acq_top_rect
=========  =====================  =====================
place      +1.224 / -0.132 ns     +1.506 / -0.351 ns
cts        +0.702 / +0.012 ns     +0.760 / +0.100 ns
route      +0.866 / +0.097 ns     +0.754 / +0.101 ns
eco        +0.717 / +0.071 ns     +0.722 / +0.098 ns
final      +0.717 / +0.282 ns     +0.722 / +0.330 ns
=========  =====================  =====================

The derivative took three layouts. The first (final +1.146 / +0.338 ns)
failed sign-off's crossings check in an ``--only`` run before any whole run:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail reset/rst_n: axi_rst_n to u_axi_reset.stage1: stage 1 of 2 (u_axi_reset.stage1)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_0,
           u_axi_reset.stage2

The stitching kept a chain from ending on a synchronizer's first stage, but
not a clock domain's run of flops within a chain, which ends on a lockup
latch. The rule now holds for every domain's run. The L's layout is the same
byte for byte with the new script, and so is the cluster's final DEF
(a38864de...).

The second layout (final +1.441 / +0.352 ns) passed every check of a whole
sign-off but its mutants, but its die had grown to 2072.64 x 3239.46 um: the
floorplan sizes the band from the synthesized area at 62%, and the repaired
top's 669,851 um2 asked for 155 rows where release 1.6 had 154. That would
have moved the upper clusters and the top-edge pins of the outline handed to
chip integration, so the band now keeps 154 rows (specification, section
7.8.2), and the third layout, in the table above, has the released outline
with 62.6% at the start. Its sign-off follows.

The L ends with 40,705 cells and the derivative with 41,019. The final stage
counts 67 router markers at the L, all at trk\_ pins on the notch, none at
the derivative, and no wiring fault at either. The route stage's estimate lies
within 0.15 ns of extraction for 9 of the 20 worst endpoints at the L (1 in
run 025) and 12 at the derivative (11). ``scripts/flow_gate.tcl`` passes both
at every stage. Final DEFs: 860a79c3e8961264... (acq_top) and
92678d48a4ba2d5c... (acq_top_rect).

Sign-off
========

The cluster's whole run was repeated first, since its bench is the top's and
the top's RTL had changed. The L's first whole run had failed its levels check
on the cluster's run 025 (``changed since: rtl/top/acq_top.sv,
rtl/top/axi_slave.sv``), and an ``--only levels`` run of the L passed once
the cluster's run was renewed. A second whole run of the L was stopped after a
minute to make room for the derivative's third layout and its sign-off; a
third, after it, passed 29 checks with the same figures and was open on its
mutants alone. The derivative's second layout passed 29 checks and was
open on its mutants alone (+1.512 / +0.109 ns, 60.57 mW) before its outline
was restored; the figures below are the third layout's.

=====================  ===========================  ===========================  ===========================
Figure                 acq_cluster                  acq_top                      acq_top_rect
=====================  ===========================  ===========================  ===========================
run                    whole, --record              whole, --record, third run   whole, --record, third
                                                                                 layout
verdict                SIGNOFF PASS, 29 checks      OPEN: 29 pass, mutants open  OPEN: 29 pass, mutants open
setup / hold           +0.565 / +0.119 ns           +0.860 / +0.089 ns           +0.875 / +0.092 ns
power (typical)        10.96 mW                     59.49 mW, own 15.65 mW       59.98 mW, own 16.13 mW
IR drop VDD / VSS      0.074% / 0.079%              0.082% / 0.108%              0.066% / 0.060%
mutants                27 of 30, control 19 of 20   25 of 30, control 20 of 20   25 of 30, control 20 of 20
bench, six runs        106 s                        105 s                        98 s
=====================  ===========================  ===========================  ===========================

The survivors at both tops are 6, 14, 15 and 28 inside the clusters' RTL, as
in earlier releases (28 is run 025's 29 in this draw), and 18, the sample
loss watch's reset held released (signoff/pending).

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: levels; open: mutants   (first run)
   SIGNOFF PASS acq_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 4 s          (acq_top, --only levels, after the cluster's run)
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN acq_top_rect (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Project checks
==============

Both tops, on the final layouts above (the derivative's third): floorplan
(62.3% and 62.6% at the start), spares, scan shift of 36 chains, four-state
reset, final-netlist proof, gating proofs of the synthesized and final
netlists, kit grid and the flow gate pass, and each bad case is refused
(flat timing's, latency's and balance's at the L). Flat timing meets every
cluster port budget in all four instances of both (worst max / min margins:
L +0.493 / +0.011 ns, derivative +1.639 / +0.024 ns), the stream latency is 4
cycles in every instance, and every cluster is clocked within 0.1 ns of its
port registers (L 0.040 ns, derivative 0.013 ns), so both clock balance rows
left signoff/pending. The top's 78 clock gates are open 0.0001% to 12.8% of
the workload's cycles. The top's own power is 15.65 mW at the L and
16.13 mW at the derivative.

Two clean clones ran ``.ci/run`` with HOME empty, every step rc 0: 9e2c48f in
59.5 minutes beside the cluster's and the L's whole sign-offs, and 62e1d7a,
with the derivative's band held, in 63.0 minutes beside the derivative's. Each
clone's final DEFs at 2 threads equal the ones above byte for byte.

Not run
=======

* ``make signoff`` as one target and a release run on a clean clone; the
  steps were run one by one on the same builds.
* The bad cases of flat timing, stream latency and clock balance at the
  derivative (they ran at the L).
* A simulation of the slave in test_mode, where it still follows rst_n
  through its synchronizer while the core takes the pin.
