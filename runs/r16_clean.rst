r16: make signoff from a clean checkout
=======================================

We cloned commit a14c2af into an empty checkout and ran ``make signoff`` into an empty build
folder (PNR_THREADS=8, SIGNOFF_THREADS=8, SIGNOFF_TOP_THREADS=4), started 2026-12-22 11:59 UTC.
Both levels were built, placed, routed and signed off from that one commit in that one run.

Verdicts
--------

========== ======================================================================================
Level      Verdict
========== ======================================================================================
mvp_table  SIGNOFF PASS, 28 passed (N/A: frozen, antenna, rebuilt, levels, faults, record)
mvp_top    SIGNOFF OPEN, 25 passed, open: clocks, sdc, constrained, exceptions (all 'tool:' rows)
========== ======================================================================================

The top's other checks passed, among them lvs (1,071 s), equiv (1,518 s), slack (48 of 48),
gatesim, drc (3 of 3), mutants, levels and goals. The four timing audits ended at their time-out
after 12,440 s of the run.

Audit rate
----------

The audits began about 86 minutes into the top's run (14:08 and 14:10). At 15:40 the shift-mode
audit had started 58 ports (``start`` lines in timing/shift/SS/audit.tsv) and the functional-mode
audit none. This agrees with r15 (385 ports in 92 minutes once they were reached) and puts the two
passes over the 1,267 ports past a working session, so the four rows stay in signoff/pending.

Stand-ins, run by the same make signoff
---------------------------------------

- Early run on the routed top's DEF (signoff-early-routed): SIGNOFF PARTIAL with lock, placement,
  exceptions 3/3, constrained 19/19 and sdc 21/21 passed.
- Clock arrivals (make clock-arrivals): every corner passed. At SS the worst core_clk gap was
  -23.62 ps and at TT the clock-pin slew was 29.13 ps (bounds 30 ps and 60 ps).
- Flat timing: PASS, worst setup +30.8 ps at SS and worst hold +11.5 ps at FF.
- check-placed-final and ir-budget: PASS.

Apart from the four audits, which ended at their time-out, no check in the run was skipped.

Rebuilds that repeat
--------------------

A second build of the same layout files (``make gds-table views-table gds-top`` in another
checkout, PNR_THREADS=8) gave the same bytes as r16 for all 27 files compared. That covers every
stage database of both levels, the final DEF, GDS, SPEF and netlist, and the partition's Liberty
views and LEF. The hashes are in runs/r16/layout_hashes.txt.
