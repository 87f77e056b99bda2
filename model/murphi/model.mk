MODEL_BUILD ?= build/model

.PHONY: model model-full test-model

# Both models run to the end of their state space. An error, a deadlock, a
# run past five minutes or an unreadable result fails the target.
model:
	model/murphi/run.sh model/murphi/l1d_messages.m $(MODEL_BUILD)
	model/murphi/run.sh model/murphi/pipeline.m $(MODEL_BUILD)

# The pipeline model without its two reductions: every op shape
# (ALL_SHAPES), and dispatch and the crossbar free to pause (INPUT_GAPS).
# It runs far past the five minutes of `model`: four hours at most, two
# threads.
model-full:
	MODEL_LIMIT=14400 MODEL_THREADS=2 model/murphi/run.sh model/murphi/pipeline.m $(MODEL_BUILD)/full ALL_SHAPES=true INPUT_GAPS=true

# Broken variants that the models must reject
test-model:
	tests/cases/model_broken_block.sh $(MODEL_BUILD)/cases
