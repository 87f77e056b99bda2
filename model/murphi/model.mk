MODEL_BUILD ?= build/model

.PHONY: model test-model

# Both models run to the end of their state space. An error, a deadlock, a
# run past five minutes or an unreadable result fails the target.
model:
	model/murphi/run.sh model/murphi/l1d_messages.m $(MODEL_BUILD)
	model/murphi/run.sh model/murphi/pipeline.m $(MODEL_BUILD)

# Broken variants that the models must reject
test-model:
	tests/cases/model_broken_block.sh $(MODEL_BUILD)/cases
