# =============================================================================
# route_hook.tcl
# laypnr settings for the routing stages
# =============================================================================

# Repairs leave out laypnr's cures against crosstalk. No limit of the
# specification asks for them, and at the top they put 8,589 buffers on the
# nets over the partitions (RSZ-9972) and overflowed the global route. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
