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
# The pipeline runs check the reader-wait bound too. The paired runs take
# most of five minutes or more, so they get ten. The two-register runs have
# three loads. The message model with three loads fits in five minutes only
# with two instructions or with one result, so it runs both ways.
TWO_REGISTERS := LOAD_REGISTERS=2 N_LOAD=3
TWO_REGISTERS_PIPE := LOAD_REGISTERS=2 T_WAIT=16

model:
	$(MODEL_CHECK) messages messages pass
	$(MODEL_CHECK) messages_two_registers messages pass $(TWO_REGISTERS) N_ISSUE=2
	$(MODEL_CHECK) messages_two_registers_issues messages pass $(TWO_REGISTERS) N_RESULT=1
	$(MODEL_CHECK) pipeline pipeline pass
	MODEL_TIME_LIMIT=600 $(MODEL_CHECK) pipeline_paired pipeline pass PAIRED=true
	$(MODEL_CHECK) pipeline_two_registers pipeline pass $(TWO_REGISTERS_PIPE)
	MODEL_TIME_LIMIT=600 $(MODEL_CHECK) pipeline_two_registers_paired pipeline pass $(TWO_REGISTERS_PIPE) PAIRED=true STREAM=0

# ------------------------------------------------------------------------------
# Wrong rules that every check must catch
# ------------------------------------------------------------------------------
model-mutants:
	$(MODEL_CHECK) messages_buffer_pending messages "source read before a load that it must see\|load held back by more than one decision word" BUG_NO_BUFFER_PENDING=true
	$(MODEL_CHECK) messages_win_invalidate messages "ownership of [LO]RF copies" BUG_NO_WIN_INVALIDATE=true
	$(MODEL_CHECK) messages_orf_invalidate messages "ownership of ORF copies" BUG_NO_ORF_INVALIDATE=true
	$(MODEL_CHECK) messages_fill_invalidate messages "ownership of ORF copies" BUG_NO_FILL_INVALIDATE=true
	$(MODEL_CHECK) messages_early_capture messages "load write without its data in the load register" BUG_EARLY_CAPTURE=true
	$(MODEL_CHECK) messages_no_capture messages "deadlock" BUG_NO_CAPTURE=true
	$(MODEL_CHECK) messages_win_while_read messages "row read and written by a load at one edge" BUG_WIN_WHILE_READ=true
	$(MODEL_CHECK) messages_win_spares_fill messages "ownership of ORF copies" BUG_WIN_SPARES_FILL=true
	$(MODEL_CHECK) messages_record_at_issue messages "load held back by more than one decision word" BUG_RECORD_AT_ISSUE=true
	$(MODEL_CHECK) messages_first_rule messages 'cover "a word reads the register of a pending load" not hit' BUG_WAIT_ALL_PENDING=true
	$(MODEL_CHECK) pipeline_buffer_pending pipeline "source read before a load that it must see" BUG_NO_BUFFER_PENDING=true PAIRED=true
	$(MODEL_CHECK) pipeline_win_invalidate pipeline "ownership of [LO]RF copies" BUG_NO_WIN_INVALIDATE=true
	$(MODEL_CHECK) pipeline_late_bypass pipeline "operand is a version that the visibility rules exclude" BUG_NO_LATE_BYPASS=true
	$(MODEL_CHECK) pipeline_orf_invalidate pipeline "ownership of ORF copies" BUG_NO_ORF_INVALIDATE=true
	$(MODEL_CHECK) pipeline_install_reassign pipeline "ownership of LRF copies" BUG_INSTALL_AFTER_REASSIGN=true
	$(MODEL_CHECK) pipeline_same_row pipeline "row read and written by a result at one edge" BUG_NO_SAME_ROW_WAIT=true
	$(MODEL_CHECK) pipeline_drain pipeline "the pipeline drains within DRAIN idle edges" DRAIN=3
	MODEL_TIME_LIMIT=600 $(MODEL_CHECK) pipeline_wait_bound pipeline "instruction held in T beyond the bound" T_WAIT=10 PAIRED=true
	$(MODEL_CHECK) pipeline_first_rule pipeline "instruction held in T beyond the bound" BUG_WAIT_ALL_PENDING=true
	$(MODEL_CHECK) pipeline_win_while_read pipeline "row read and written by a load at one edge" BUG_WIN_WHILE_READ=true
	$(MODEL_CHECK) pipeline_hold_not_counted pipeline "load lost its port too often" BUG_HOLD_NOT_COUNTED=true
	$(MODEL_CHECK) pipeline_win_spares_fill pipeline "ownership of ORF copies" BUG_WIN_SPARES_FILL=true
	$(MODEL_CHECK) messages_capture_ignores_held messages "load register refilled before its load was written" $(TWO_REGISTERS) N_ISSUE=2 BUG_CAPTURE_IGNORES_HELD=true
	$(MODEL_CHECK) messages_write_pointer_stuck messages "load write without its data in the load register" $(TWO_REGISTERS) N_ISSUE=2 BUG_WRITE_POINTER_STUCK=true
	$(MODEL_CHECK) pipeline_capture_ignores_held pipeline "load register refilled before its load was written" $(TWO_REGISTERS_PIPE) BUG_CAPTURE_IGNORES_HELD=true
	$(MODEL_CHECK) pipeline_capture_at_win pipeline "load register refilled before its load was written" $(TWO_REGISTERS_PIPE) BUG_CAPTURE_AT_WIN=true
	$(MODEL_CHECK) pipeline_write_pointer_stuck pipeline "load write without its data in the load register" $(TWO_REGISTERS_PIPE) BUG_WRITE_POINTER_STUCK=true
	$(MODEL_CHECK) pipeline_ready_ignores_pending pipeline "ld_ready falls in a cycle in which no load lost its port" $(TWO_REGISTERS_PIPE) BUG_READY_IGNORES_PENDING=true
	$(MODEL_CHECK) pipeline_ready_tail_only pipeline "ld_ready falls in a cycle in which no load lost its port" $(TWO_REGISTERS_PIPE) BUG_READY_TAIL_ONLY=true
	MODEL_TIME_LIMIT=600 $(MODEL_CHECK) pipeline_two_registers_wait_bound pipeline "instruction held in T beyond the bound" LOAD_REGISTERS=2 T_WAIT=15 PAIRED=true STREAM=0
