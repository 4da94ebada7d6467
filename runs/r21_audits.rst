Run r21: the top's timing audits with more patience
===================================================

The sign-off's four timing audits of the top (``sdc``, ``exceptions``, ``constrained`` and
``clocks``) share one audit session a mode at SS, which searches paths from each of the top's
1,255 ports in two passes. In runs r18 to r20 the first pass took 100 to 113 minutes, and the
2-hour time-out that ``patience = 2`` gave ended both sessions in their second pass. The rows
were listed as 'tool:' rows, although the time-out was the configuration's own. Both top
configurations now set ``patience = 8``.

The audits ran alone as ``signoff run signoff/mvp_top_eco.toml --only
sdc,exceptions,constrained,clocks -j 4`` on release 1.1's routed top. That top was built again from
an empty build folder with the ECO flow at commit ``9c9e0d9``, whose RTL, constraints and
layout scripts are those of ``d3e7046`` (release 1.2's top is not routed yet,
``r21_release_1.2_layout.rst``). The run started at 22:03 UTC, and the layout runs of release 1.2
and CI shared the machine for most of it.

======================== ============= =============
step                     functional    shift
======================== ============= =============
audit session started    22:28         22:28
first pass (1,255 ports) ended 00:55   ended 00:25
second pass              ended 02:31   ended 01:49
both passes              4 h 3 min     3 h 21 min
======================== ============= =============

All four checks passed (``r21/audits_excerpt.txt``), after 16,060 s in all:

* ``exceptions`` 3 of 3, ``clocks`` 16 of 16, ``constrained`` 19 of 19 and ``sdc`` 21 of 21 items.
* ``constrained`` notes that ``core_rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay``
  alone, without a port budget, which is what ``constraints/mvp_top.common.sdc`` intends.
* For each of the four pending rows the command noted that nothing failed under it, so the rows
  left ``signoff/pending``.

The audits were not run on release 1.2's top, which still has to be routed, nor in a whole
sign-off of release 1.1, whose other 25 checks passed in run r20.
