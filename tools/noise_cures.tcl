read_db $::env(RESULTS_DIR)/$::env(INPUT).odb

# Without this, repair at global route buffers the top's nets into and over the partitions against
# crosstalk: 22,343 buffers, which took the worst setup slack from -80 to -583 ps. The setting is
# kept in the database, so the later stages follow it.
set_signoff_parts -noise_cures 0

write_db $::env(RESULTS_DIR)/$::env(INPUT).odb
