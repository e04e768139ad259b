.. ===========================================================================
.. 020_time_overwrite_eco.rst  release 1.5 register fix in metal
.. ===========================================================================

==============================================
Run 020: TIME_OVERWRITE and ERROR_ANY in metal
==============================================

Release 1.5 adds ERROR[4] TIME_OVERWRITE and STATUS[6] ERROR_ANY to release
1.4's top in the metal and via layers alone, from the top's spare cells
(interface specification, section 4.4; design specification, section 7.7).
The cluster and its views are release 1.4's. The RTL change and the bench's
checks of both bits are patches in eco/time_overwrite, which make applies to
a copy in build/time_overwrite/src.

Release 1.4 first
=================

A clean clone of 446bb12 (release 1.4's scripts, constraints and RTL, with
records after c38351d) rebuilt both levels with ``make LEVEL=acq_cluster
handoff`` and ``make LEVEL=acq_top handoff`` at 8 threads in 301 s. Both final
DEFs equal run 019's byte for byte (SHA-256 a38864de... for the cluster and
a02e6147... for the top), so the fix starts from release 1.4's database. The
lock was copied as given, and ``signoff lock`` passes (37 files).

Trials
======

Each trial ran the ECO stage on release 1.4's final database (25 to 50 s) and
was judged by the stage's own extracted timing, and three by sign-off's
``--only`` checks. The flow's slow-corner slack reads the register file's
paths within 0.01 ns of sign-off and the result unit's about 0.15 ns low.

=====  ==========================================  ============================  ==========================================
Trial  Plan                                        Result                        Cause and next step
=====  ==========================================  ============================  ==========================================
1      read bits muxed into the response word's    flow setup -0.606 ns at       a spare in series with the word's read
       next state                                  response_data[4]              multiplexer, 600 um there and back: the
                                                                                 read bits become registers of their own,
                                                                                 ORed into the read data register's path
2      flags' clear gate and the ERROR decode      flow -0.299 ns at errors[1]   two weak gates on one path, each loaded
       both tapped                                                               with 300 um: the fix decodes its own
                                                                                 clear
3      write access term tapped                    sign-off timing +0.654 ns at  the settings' write paths slowed: the
                                                   bias[94], +0.747 at           access start comes from the end of a
                                                   errors[1], +0.753 at the      hold chain with 4.26 ns; the fix's routes
                                                   result unit                   couple into the result unit: twice the
                                                                                 spacing and keep-outs round critical wires
4      as 3 with those changes, new flops on       sign-off timing +0.781 /      leaf buffers driving 400 to 600 um: the
       leaves of their clocks                      +0.079 ns, clock slew 232 ps  branch above the leaves, through the
                                                   against 150                   group's buf_4 or an inverter
5      clocks from the branches                    sign-off timing +0.803 /      the tapped clock branches were rerouted
                                                   +0.087 ns, every timing       on TopMetal1: they take the fix's
                                                   check passes                  spacing rule and find room below it
6      as 5, full sign-off                         antenna: time_write 205.5     two diodes of g06 in the plan
                                                   against 200 (stopped)
7      as 6 with the diodes, full sign-off         +0.736 ns at                  the ERROR decode's load on new routes;
                                                   response_data[1]; goal        the two tie-high cells, whose outputs are
                                                   cells_added 2                 open in release 1.4, count as added
8      final: inverters for the constant 1,        sign-off --only: setup        see below
       bridges for antennas, the delay cell off    +0.830, hold +0.088 ns,
       the decode's path, keep-outs on Metal2 to   frozen, antenna and goals
       Metal4, two hold buffers passed by before   pass, 0 cells added
       and two after the ERROR decode
=====  ==========================================  ============================  ==========================================

The ERROR decode's load was the main cause. Its gate (a one-drive NOR)
drove 147 fF with a 1.87 ns slew in trial 8, against about 50 fF before, so
every path through it, and the gates after it, slowed by up to 1 ns. Its
paths pass two delay chains for hold at the fast corner, five buffers each,
with over 0.2 ns of hold to spare, so two buffers of each are passed by: the
later buffer takes the earlier one's output, and the two passed by stay in
place without a load.

Antenna faults moved from net to net with every routing (time_write and
errors[3] in trials 6 and 7, time_pending and errors[0] after the next change), and
each group has two diodes. The stage therefore bridges a failing wire
through the layer above with the router's own repair, on the fix's routes
alone. A margin below the rule's ratio made the repair bridge eight of
release 1.4's own wires as well, so none is kept, and the stage stops on any
antenna fault that remains.

Fix
===

``make LEVEL=acq_top eco-layout`` runs eco/time_overwrite/eco.tcl on
build/acq_top/final and writes build/time_overwrite/final (31 s at 12
threads). The final DEF is the same at 2 and 12 threads (SHA-256
ac1fb621...), the 2-thread one from a clone of the project outside this
build. Its summary:

.. code-block:: text

   route_markers            67
   spares_used              27
   cells_added              0
   cells_removed            0
   cells_moved              0
   cells_resized            0
   nets_rerouted            66
   nets_new                 27
   nets_existing            39
   nets_free                139
   nets_free_over_pins      40
   changed_layers           Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
   setup_slow_ns_before     0.721
   setup_slow_ns_after      0.697
   hold_fast_ns_before      0.091
   hold_fast_ns_after       0.087

The 67 router markers are release 1.4's at the notch. 17 spares come from
g02 and 10 from g06 (integration notes, section 8.1). Five nets that were left
free of the hold, since their Metal1 or Metal2 lies over a used pin, moved;
no other net of release 1.4 changed. The new flops' endpoints, from the
stage's timing (ns):

.. code-block:: text

   endpoint                        setup slow  hold slow  setup fast  hold fast
   flag D (g02)                         1.387      1.574       5.257      0.309
   flag SCD                             6.661      0.442       7.223      0.151
   ERROR[4] read D (g02)                0.830      2.080       5.024      0.392
   ERROR[4] read SCD                    6.811      0.412       7.313      0.113
   STATUS[6] read D (g06)               1.086      2.835       5.164      0.735
   STATUS[6] read SCD                   6.262      0.774       7.070      0.275
   errors[1] D                          1.056      0.623       5.133      0.227
   errors[3] D                          0.992      1.200       5.114      0.415

The three new flops joined chain 1 between the nearest pairs of core-clock
flops, so chain 1 has 1,770 flops (1,767 in release 1.4) and is the longest.

Tests
=====

The bench patch (eco/time_overwrite/02-bench.patch) adds the checks below to
three short cases, with a bench operation that places a TIME write's
handshake a set number of cycles before a placed epoch. The write's offset at
which the epoch meets it was measured by sweeping the epoch from 6 cycles
before to 8 after the handshake on both RTLs: release 1.4's epoch takes the
old pending value up to offset 0 and the new from +1, and release 1.5's flag
stays clear up to 0 and is set from +1, so offset 0 is the specification's
cycle t + 1.

==============================================  ============  ====================================================
Check (case, step)                              Release 1.4   Seen to fail on
==============================================  ============  ====================================================
overwrite while pending sets the flag;          fails         release 1.4's RTL
writing 0 leaves it (registers)
writing 1 clears it                             passes        a patched copy whose clear ignores bit 4
no flag with nothing pending, or after the      passes        a copy without the pending term
epoch took the pending time
epoch forwarded in cycle t or t + 1: no flag    passes        a copy without ~forward, and one judging the flag
                                                              at the access
epoch at t + 2: flag set                        fails         release 1.4's RTL
write at a dropped early epoch: flag set        fails         release 1.4's RTL
core reset alone in mid-traffic, ERROR and      fails         a copy whose flag has no reset
STATUS read in the first cycle after it
(reset_min)
STATUS[6] with each ERROR bit alone, 0 again    fails         release 1.4's RTL, and a copy with ERROR_ANY held
once cleared (registers, epoch_faults)                        at 1
==============================================  ============  ====================================================

Set and clear of the flag in one cycle cannot be driven at the ports: the
overwrite comes one cycle after an accepted TIME write, and no access is
accepted in the next cycle. The RTL keeps the flag set in that case, as for
the other flags, and the netlist's equivalence to the RTL carries it, but no
test exercises it. The patched bench's simulated time is 5.6 us shorter than
release 1.4's (one placed epoch replaces a stream epoch), and its five runs
took 91 to 100 s.

The main bench gains the test for the control draw's survivor 107 of release
1.4: reset_min aids time before its first epoch, so its jobs start at
millisecond 19, the last of a window, and wait for the window at 20. A scratch
copy of the RTL with in_window held at 1 in u_cluster_1's control fails it
(tag 19 where 29 is due), and the ECO's control draw caught 20 of 20.

Sign-off
========

``signoff run signoff/acq_top_time_overwrite.toml --record -j 12`` on the final
layout:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
         nets_rerouted 71 (at most 104)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL acq_top_time_overwrite (not signed off): 30 passed; failed: mutants

The frozen table held the base layers (fill and fillers included), pins, pin
order, outline and ports, and TopVia1, TopMetal1, TopVia2 and TopMetal2, with
no change. The fix's masks are Metal1 to Metal5 and Via1 to Via4. The
goals' bound was 104 in this run (the configuration now derives 106, counting
the second hold chain). The main mutant draw's five survivors are release
1.1's, all in the clusters' RTL, and the control draw caught 20 of 20.

====================  ===================  ===================
Figure                Release 1.4 (019)    Release 1.5 (020)
====================  ===================  ===================
setup, every mode     +0.873 ns            +0.830 ns
hold, every mode      +0.093 ns            +0.088 ns
power (typical)       59.58 mW             59.62 mW
IR drop VDD / VSS     0.072% / 0.103%      0.072% / 0.103%
cells, cell area      39,801, 744,258 um2  the same cells
wire length           2.795e6 um           2.805e6 um
====================  ===================  ===================

Setup is 0.043 ns and hold 0.005 ns below release 1.4's, within the 0.1 and
0.03 ns allowed. The worst setup paths are the result unit's, as in 1.4.

The project's checks on the fix's layout, with run 020's sign-off and release
1.4's cluster run (run 018) for flat timing:

==================================  ==================================================  =========
Check                               Result                                              Verdict
==================================  ==================================================  =========
``make eco-equiv``                  the ECO's netlist equals the patched RTL (59 s)     pass
``make eco-equiv-refuses``          a copy with the OR to response bit 4 made an AND    pass
                                    is found different (27 s); a copy with the flag's
                                    next-state NAND made a NOR is left undecided in
                                    600 s, listed in signoff/pending
``make eco-bench``                  registers and epoch_faults pass on the patched      pass
                                    RTL; registers, epoch_faults and reset_min fail on
                                    release 1.4's RTL at their first check of a new
                                    bit
``make eco-flat``                   every cluster port within budget in all four        pass
                                    instances, worst margins +0.755 ns (max) and
                                    +0.022 ns (min)
``make eco-clock-balance``          every cluster within 0.066 ns of the port           pass
                                    registers
``make eco-stream-latency``         4 cycles in every instance                          pass
``make eco-scan``                   36 chains shift, chain 1 with 1,770 flops           pass
``make eco-xprop``                  no control output unknown after reset; STATUS       pass
                                    reads 0x14, so ERROR_ANY and the flag are known
``make eco-spares``                 27 spares reported as used, the rest tied as        pass
                                    placed, farthest register 531 um from a group
``make eco-gating``                 the ECO's netlist equals the patched RTL with       pass
                                    every clock gate open
``make eco-floorplan``              every floorplan target met                          pass
``make eco-kit-grid``               no off-grid shape of the design's own               pass
==================================  ==================================================  =========

What was not checked: the four-state run reads STATUS but not ERROR after
reset; the equivalence proof compares functional mode alone, and scan mode
rests on the shift simulation; set and clear of the flag in one cycle (see
Tests). The notch-marker case (tests/cases/notch_pin) was tried again with
the installed router and still gives 2 markers. The layout picture with the fix's nets is
doc/images/acq_top_time_overwrite.png (``make eco-picture``).
