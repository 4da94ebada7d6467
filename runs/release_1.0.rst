Release 1.0: last read against the style rules
==============================================

Before release 1.0 (commit 7b85b27) we read 118 tracked files in full against the project's style and tool
rules. README.rst, doc/integration.rst, doc/plan.rst, runs/, signoff/pending, the Makefile and
tools/ were edited during the read and were not part of it. We only glanced at 26 generated files
(the stimulus and expectation cases, doc/pins.rst, flow/pins/mvp_top.pins). Each names its
generator, and every generator is committed.

A search of the whole repository found no file outside tools/ that names the team's tools or
their commands or messages. No file mentions a TODO, a person or a review that did not happen.

Fixed at commit c6fd19c: the header comments of tb/run.sh, scripts/ir_budget.py and
scripts/congestion_map.py, plus colon and semicolon chains in doc/interface.rst and
doc/design_review.rst.

Left open in 1.0:

- Comment fixes in seven layout scripts (cts.tcl, eco_route.tcl, report.tcl, pins.tcl,
  scan_swap.tcl, mvp_table/abstract.tcl, scripts/port_slack.tcl). The layout stages rebuild
  whenever their scripts change, so these fixes wait for the next change that relays out anyway.
- Header comments in .ci/run and five Python scripts, where the docstring also serves as the
  --help text.
- Comments that refer to the plan, in signoff/mvp_table.toml and the Makefile.
- A semicolon in the generated case headers, which needs model/gen_cases.py and the cases to be
  regenerated.
- Abbreviated RTL names (hh_*, bw_*, mvp_table_wbuf). Renaming them changes the netlist names.
- The notes in doc/ do not write as "we".
