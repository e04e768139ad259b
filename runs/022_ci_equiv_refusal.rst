.. ===========================================================================
.. 022_ci_equiv_refusal.rst  CI's refusal case of the cluster's final proof
.. ===========================================================================

==============================================================
Run 022: the cluster's refusal case of the final-netlist proof
==============================================================

Cause
=====

A clean ``.ci/run`` of 76ed873 (release 1.5's records) failed after 1,958 s.
Every step before it passed; the step ``cluster_netlist`` (``make
LEVEL=acq_cluster equiv-final equiv-final-refuses scan-sim scan-sim-refuses
xprop xprop-refuses``) ended with rc 2 after 51 s:

.. code-block:: text

   cluster_flow                     97 s  rc 0
   cluster_checks                   92 s  rc 0
   cluster_gate                      0 s  rc 0
   top_flow                        320 s  rc 0
   top_checks                      119 s  rc 0
   cluster_netlist                  51 s  rc 2

The same step on the CI clone's build of 4be5fa9 (the same final netlist as
release 1.5, byte for byte) gave the reason: the proof of the final netlist
passed, but the copy with the first AND gate made an OR gate
(``tests/cases/equiv_final_bad/acq_cluster.edit`` as it was) ended
INCONCLUSIVE, where the check asks for NOT-EQUIVALENT:

.. code-block:: text

   diagnosis: suspect: _19220_ (sg13g2_or2_1) net _00341_, should be the
     complement of the golden's u_epoch_decoder.divisor[5]; a change here can mend all
   diagnosis: no trace: runs made paired registers differ, but no port showed
     it; 2900 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The edited gate lies in the epoch decoder's divisor, several registers away
from any port. The proof's search for a trace to a port does not find one in
every run: the CI run that landed release 1.4 and the clean CI run of 4be5fa9,
on the same netlist, had ended NOT-EQUIVALENT with a trace to peak_data[30].

Measured
========

The job of the failed case, copied nine times and run with the same inputs at
2 threads (the CI's setting), four and then four at once, plus the first run
above:

.. code-block:: text

   edit                                   refused  undecided  seconds
   first AND gate -> OR (epoch decoder)        3          6     39-74
   job_ready's D-pin NAND -> NOR               9          0     18-21

The second edit takes the NAND gate at the D pin of the job_ready register,
which drives the job_ready port through its output buffer, so that the
difference is one cycle from a port. The other refusal cases of the proofs in
CI were run three times each the same way, and each was refused every time:
the top's final netlist (28 to 29 s), the top's gates-open proof (46 to 49 s)
and release 1.5's ECO netlist (32 to 33 s).

Change
======

- ``tests/cases/equiv_final_bad/acq_cluster.edit`` now makes the job_ready
  register's D-pin NAND a NOR. ``make LEVEL=acq_cluster
  equiv-final-refuses`` refuses it (NOT-EQUIVALENT, 19 s, a trace to
  job_ready).
- The first edit stays as ``acq_cluster_deep.edit``, a listed miss of the
  proof (``signoff/pending``, row equiv_final_refuses_cluster_deep), beside
  the top's ``acq_top_deep.edit``.
- No design input changed: release 1.5's layouts, netlists and views are the
  same.

Router markers at the notch
===========================

The small case was run again with the installed router (``NOTCH_OUTLINE=l
make LEVEL=acq_top explore SCRIPT=tests/cases/notch_pin/notch_pin.tcl``):
``notch_pin: outline l, gap 0.000 um, 2 router markers, 2 of them between a
pin and the notch``, as before. The row stays open with its 'tool:' reason.

Not run here
============

The sign-off's own proofs (equiv and rtl) were not run again; they passed in
runs 020 and 021.

CI after the change
===================

A clean clone of e70d5d3 ran ``.ci/run`` with HOME empty: every step rc 0,
1,960 s in all (32.7 minutes). The layout steps' part:

.. code-block:: text

   cluster_netlist                  36 s  rc 0
   top_netlist                      65 s  rc 0
   eco_time_overwrite              427 s  rc 0
   eco_signoff_bench                74 s  rc 0
   signoff_acq_top                1673 s  rc 0
   signoff_acq_cluster            1960 s  rc 0
   total                          1960 s
