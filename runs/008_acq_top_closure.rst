.. ===========================================================================
.. 008_acq_top_closure.rst  top timing, limits and antennas at sign-off
.. ===========================================================================

=============================================
Run 008: the top closed at the short sign-off
=============================================

Run 004 left the top with the far job sender's setup at -0.508 ns, hold
misses of -0.198 ns between the test clocks clk and axi_clk, and 94 AXI4-Lite
ports with no buffer. The flow's own timing read the sender's path at
+0.049 ns, so repair had nothing to do there. Five trial layouts found the
causes, each judged by ``signoff run --only slack,electrical`` on its DEF.

Causes
======

The sender's path ran through one-drive gates on wires of 500 to 600 um
(an a221oi_1 on 121 fF with a 2.4 ns slew). Read with sign-off's parasitics in
the flow's own timer, the same path gave -0.51 ns, so the gap lay in the
parasitics. Sign-off's SPEF files carry a capacitance unit of 1.12 pF at the
slow corner and 0.88 pF at the fast corner, the max and min RC of the kit's
nominal rules, while the flow extracted at nominal. The platform's RC set-up
also gives each via a tenth of the technology LEF's resistance.

The hold misses were the response path from the register file to the AXI read
data, which the flow timed only with the function mode's 0.2 ns of port skew,
against 0.55 ns between tester clocks.

Fixes
=====

- Vias take the technology LEF's resistance, and each corner's timing reads
  the extraction with sign-off's capacitance scale.
- The ECO rounds still extract at nominal, so they repair setup with 0.5 ns in
  hand (the scaled reading of the rounds' own extraction left them with no
  judged nets).
- A flow SDC adds the tester skew to hold between clk and axi_clk, and frees
  scan_en and test_mode for hold repair on the shift paths.
- Every port gets a buffer, repair splits wires at 400 um with 20% of each
  capacitance limit in hand, and the queues' outputs are held to 50 fF.
- A diode sits at every input port, since one rising AXI4-Lite pin broke the
  antenna rule at its buffer's gate (ratio 12,092 on TopMetal1).

==========  ==============  ===========  ======================================
Layout      Setup (ns)      Hold (ns)    Other sign-off misses
==========  ==============  ===========  ======================================
run 004     -0.508          -0.198       94 unbuffered ports
top_a       +0.335          +0.059       3 pins over their capacitance limit
top_b       -0.372          +0.101       capacitance, 2 slews in capture
main        pass            pass         2 SRAM outputs at 66.6 fF (64 fF)
top_e       +0.281          +0.066       none (antenna, electrical, slack pass)
==========  ==============  ===========  ======================================

top_b differed from top_a only in the capacitance margin at placement. Its
swing of 0.7 ns on the sender's path showed how far the flow's reading was
off. The last layout, top_e, is what the committed flow builds. Its flow
figures are +0.192 ns at global route, +0.266 ns after the ECO stage and
+0.189 ns hold at the final stage.

Whole sign-off
==============

A whole sign-off ran on the main layout, before the last two fixes. Its lock,
design, bench, size, placement, equivalence, grid, parasitics, corners, rtl,
coverage, routing, exceptions, clocks, constrained, sdc, macros, power, IR
drop and gate simulation checks passed. It failed on the SRAM output
capacitance, the antenna and the unlisted crossings and latches, which the
changes above address (crossings and structure pass on the same layout once
listed). The mutants check caught 20 of 30 drawn mutants (85% asked), and LVS
could not judge the cluster inside the top before the cluster's own whole
sign-off passes on the same GDS, which the levels check needs as well. Two of
the three DRC items passed; the extra-rule deck ran for 2.5 hours beside
other runs and its klayout was killed (exit -9) with no output. The run took
about 2.5 hours with 8 jobs and was not recorded (``--record``).

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 20 passed; failed: structure, crossings,
   antenna, drc, lvs, slack, electrical, levels, record; open: mutants, goals

The slack item in that list failed only on the pending rows of run 004, whose
misses were gone.

The committed flow rebuilt at 6 threads gives a DEF identical to top_e's
(built partly at 8), and the cluster's DEF is the same at 4 and 6 threads.
