Function sign-off: RTL against the model
========================================

The first comparison of the assembled RTL with the reference model passed six of the twelve runs. Every failure traced to one rule in the partition's write buffer: an update dropped because no buffer row was free still made its training read, which held the bank and blocked the write-back that would have freed a row. The plan did not say either way, and the model took the reading a user would expect. The RTL now makes no read for such a request, and the plan says so.

========= ======================== ====================
run       first mismatch (before)  after
========= ======================== ====================
workload  line 441, position 7     pass
loops     line 2348, position 4    pass
slots     line 539, position 1     pass
collide   line 1179, position 4    pass
window    line 612, position 3     pass
random    line 1017, position 0    pass
========= ======================== ====================

With the fix, internal events of the RTL (lookups with their counts, trainings, every partition's R0 and R1 decisions, write-backs, validation-buffer drops and base writes) matched the model's cycle for cycle in all twelve runs. Twelve runs take about 3 s in Verilator and 6 s in the four-state simulator, and both fail on a corrupted expected stream.

The sign-off command's function checks then passed::

  mvp_table: PASS lock, PASS design (14 items), PASS bench (15 items)
  mvp_top:   PASS lock, PASS design (14 items), PASS bench (16 items), PASS mutants (2 items, 420 s)
  figures: bench_lookup_rate_pct=100 bench_latency_cycles=9 bench_vbuf_drops=124

Five mutants survived within the bars: a failure-list entry that never expires, a changed failure-list renewal count, the validation lanes' drop mark stuck, bank 1 of table 2 seen busy when idle, and a changed high-half replacement order. Each gets a better test in the generated cases.

The same run found that a blocked block could never count its failure-list entry down, because its slots were never confident. The window's confident bit now ignores the block, and only ``pred_confident`` keeps it.

Not run: coverage (from RTL freeze on), gate-level simulation.
