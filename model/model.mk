# ============================================================================
# model.mk : Murphi model checks of the ITS protocol
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_CHECK   := MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=2 MODEL_TIMEOUT=300 model/check.sh

.PHONY: model model-faults

# ---- Checked protocol ------------------------------------------------------

model:
	@$(MODEL_CHECK) messages          its_messages pass
	@$(MODEL_CHECK) messages_commands its_messages pass COMMANDS=3 MSIS=2 PROGRESS=0
	@$(MODEL_CHECK) pipeline          its_pipeline pass
	@$(MODEL_CHECK) pipeline_progress its_pipeline pass MSIS=3 PROGRESS=1

# ---- Broken rules and readings that each model must reject -----------------

model-faults:
	@$(MODEL_CHECK) messages_valid_bit    its_messages "SYNC completes with a message outstanding" FAULT=1 PROGRESS=0
	@$(MODEL_CHECK) messages_invall       its_messages "collection table matches MAPC" FAULT=2 PROGRESS=0
	@$(MODEL_CHECK) messages_mapd         its_messages "cached translations match the tables" FAULT=3 PROGRESS=0
	@$(MODEL_CHECK) messages_move         its_messages "move sets pending state that the old target did not have" FAULT=4 PROGRESS=0
	@$(MODEL_CHECK) messages_epoch        its_messages "acknowledgment for a free tracker entry" FAULT=5 PROGRESS=0
	@$(MODEL_CHECK) messages_walk_order   its_messages "cached device entries match the device table" FAULT=6 PROGRESS=0
	@$(MODEL_CHECK) messages_head_flag    its_messages "walk of a miss that a fill already covers" PROTOCOL=1 REPLAY=3 COMMANDS=1 PROGRESS=0
	@$(MODEL_CHECK) messages_epoch_wrap   its_messages "tracker entry busy exactly while its message is outstanding" RESETS=2 NET=6 COMMANDS=0 PROGRESS=0
	@$(MODEL_CHECK) messages_reset_drain  its_messages "SYNC completes with a message outstanding" RESET_DRAIN=1 COMMANDS=1 MSIS=2 PROGRESS=0
	@$(MODEL_CHECK) pipeline_fill_read    its_pipeline "no set holds one device in two valid ways" FAULT=1 MSIS=3
	@$(MODEL_CHECK) pipeline_pick_s2      its_pipeline "tracker tag issued while outstanding" FAULT=2 MSIS=3
	@$(MODEL_CHECK) pipeline_admission    its_pipeline "write to a full replay buffer" FAULT=3 MSIS=3
	@$(MODEL_CHECK) pipeline_valid_delay  its_pipeline "drained flag shows drained with a message outstanding" DELAY=2 MSIS=3
	@$(MODEL_CHECK) pipeline_head_flag    its_pipeline "walk of a miss that a fill already covers" PROTOCOL=1 REPLAY=3 COMMANDS=0 MSIS=3
	@$(MODEL_CHECK) pipeline_head_copies  its_pipeline "at most one copy of the replay head in flight" PROTOCOL=2 MSIS=3
	@$(MODEL_CHECK) pipeline_early_load   its_pipeline "drained flag shows drained with a message outstanding" PROTOCOL=3 MSIS=3
	@$(MODEL_CHECK) pipeline_quiesce_stall its_pipeline "deadlock" PROTOCOL=4 MSIS=3
