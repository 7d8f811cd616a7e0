# ==============================================================================
# model.mk
# Model checks of the cache coherence protocol
# ==============================================================================

MODEL_DIR   := model/murphi
MODEL_BUILD ?= build/model
MODEL_CHECK := $(MODEL_DIR)/run_check.sh $(MODEL_BUILD)

.PHONY: model model-mutants

# ------------------------------------------------------------------------------
# Configurations that must pass
# ------------------------------------------------------------------------------
# The reader-wait bound fails under the specification's own rule for pending
# loads, so it is run and reported as a listed miss until section 5.2 takes
# the rule that the proposed configurations check.
model:
	$(MODEL_CHECK) messages messages pass
	$(MODEL_CHECK) pipeline pipeline pass
	$(MODEL_CHECK) pipeline_paired pipeline pass PAIRED=true
	$(MODEL_CHECK) pipeline_proposed pipeline pass OLDER_LOADS_ONLY=true CHECK_T_WAIT=true
	$(MODEL_CHECK) pipeline_proposed_paired pipeline pass OLDER_LOADS_ONLY=true CHECK_T_WAIT=true PAIRED=true
	$(MODEL_CHECK) pipeline_reader_wait pipeline pass CHECK_T_WAIT=true \
	  || echo "pipeline_reader_wait: listed miss, a reader of a register with a stream of loads waits without bound"

# ------------------------------------------------------------------------------
# Wrong rules that every check must catch
# ------------------------------------------------------------------------------
model-mutants:
	$(MODEL_CHECK) messages_buffer_pending messages "source read before a load that it must see" BUG_NO_BUFFER_PENDING=true
	$(MODEL_CHECK) messages_win_invalidate messages "ownership of LRF copies" BUG_NO_WIN_INVALIDATE=true
	$(MODEL_CHECK) messages_orf_invalidate messages "ownership of ORF copies" BUG_NO_ORF_INVALIDATE=true
	$(MODEL_CHECK) messages_fill_invalidate messages "ownership of ORF copies" BUG_NO_FILL_INVALIDATE=true
	$(MODEL_CHECK) messages_early_capture messages "load write without its data in the load register" BUG_EARLY_CAPTURE=true
	$(MODEL_CHECK) messages_no_capture messages "deadlock" BUG_NO_CAPTURE=true
	$(MODEL_CHECK) pipeline_buffer_pending pipeline "source read before a load that it must see" BUG_NO_BUFFER_PENDING=true PAIRED=true
	$(MODEL_CHECK) pipeline_win_invalidate pipeline "ownership of [LO]RF copies" BUG_NO_WIN_INVALIDATE=true
	$(MODEL_CHECK) pipeline_late_bypass pipeline "operand is a version that the visibility rules exclude" BUG_NO_LATE_BYPASS=true
	$(MODEL_CHECK) pipeline_orf_invalidate pipeline "ownership of ORF copies" BUG_NO_ORF_INVALIDATE=true
	$(MODEL_CHECK) pipeline_install_reassign pipeline "ownership of LRF copies" BUG_INSTALL_AFTER_REASSIGN=true
	$(MODEL_CHECK) pipeline_same_row pipeline "row read and written by a result at one edge" BUG_NO_SAME_ROW_WAIT=true
	$(MODEL_CHECK) pipeline_drain pipeline "the pipeline drains within DRAIN idle edges" DRAIN=3
