# =============================================================================
# route_hook.tcl
# laypnr settings for the routing stages
# =============================================================================

# Repairs leave out laypnr's cures against crosstalk. No limit of the
# specification asks for them, and at the top they put 8,589 buffers on the
# nets over the partitions (RSZ-9972) and overflowed the global route. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Hold repair keeps no slack in hand at ends that meet their aim, where the
# ECO asks for it. Without -hold_missed_only, the top's routed ECO padded
# ends that met hold, and put 3,715 buffers on operand outputs that already
# had 15 to 43 ps of hold slack at FF.
set hold_repair_options {-hold_missed_only}

# Setup repair before detailed routing changes the cells of failing paths
# alone, where the top's global route script asks for it. Without
# -few_cells laypnr resizes every cell for slack and area even when no end
# fails: on release 1.4's top it resized 3,097 cells with every end met and
# raised the BUFx6f_SL repair buffers from 59 to 805, 581 of them on the
# load data bus.
set setup_repair_options {-few_cells}
