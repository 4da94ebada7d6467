read_db $::env(RESULTS_DIR)/$::env(INPUT).odb

# The top's repairs at global route start from misses of 10 to 20% of the period, where the repair
# takes few steps at the default price of 1.2% of area for 1% of period, and leaves the ends that it
# could close open behind the worst one. The spine has about as much free room as its cells take,
# so the top prices a percent of the period at 20% of area and closes every end within reach
# (run r22: -103 ps after the first repair at global route, against -156 ps without). The
# settings are kept in the database, so the later stages follow them.
set_opt_config -area_per_period 20 -close_reachable 1

write_db $::env(RESULTS_DIR)/$::env(INPUT).odb
