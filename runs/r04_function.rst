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

Five mutants survived within the bars. Each got a better test in the generated cases, and each mutation was then made by hand in a copy of the RTL and run against the twelve runs:

=========================================================== ================== =========================
mutant                                                      killed by          first mismatch
=========================================================== ================== =========================
failure-list entry never expires (6), every entry alone     ``classes``        line 3076, confident 0
renewed entry gets count 2 (109), every entry alone         ``classes``        line 3012, confident 1
lane drop mark stuck (26), every lane alone                 ``collide``        line 1754, value 0
bank 1 of table 2 busy when idle (90), every table and bank ``loops``          line 3287, value
high-half replacement order (94)                            none               none
=========================================================== ================== =========================

Mutant 94 changes the round-robin order of the high-half buffer, but its pointer still visits all 32 entries in a fixed cycle from reset. The pointer is only a label, stored in a slot and read back at the same entry, and entries never hold equal values, so every state of the mutant is the original's with entries renamed and no output can differ. A pointer that skips entries is caught by ``memory`` and ``random``. The sign-off command's mutant check on the new cases (CI run of ``e90429c``) passed again, with 94 and a new survivor, 108: the validated mark of slot 2 stuck on for the entry at the head of its buffer even when the head is not written. ``flush`` gained a flush that kills results queued behind that head before new blocks take their IDs. A hand-made copy that marks every entry so failed ``flush``, but the sign-off's mutant marks only entry 41 and still survived, because the case's dead IDs were 34 and 35. The case now repeats the flush with the dead IDs starting at every one of the 64 entries (9,792 lines, 0.6 s), and hand-made copies for entries 34, 40 and 41 each fail ``flush`` (entry 41 at line 6436, position 0). The rerun of the mutant check on ``f05425c`` leaves only the equivalent mutant 94::

  PASS  mutants      2 of 2 items passed, 346 s
        note: survivor 94 (control): rtl/mvp_high_buffer.sv:58: ... replace_pointer[2] inverted in 'replace_pointer + 5'd1'

The same run found that a blocked block could never count its failure-list entry down, because its slots were never confident. The window's confident bit now ignores the block, and only ``pred_confident`` keeps it.

Not run: coverage (from RTL freeze on), gate-level simulation.
