# model tests written from the specification, run in CI
MODEL_TEST_DIR ?= tests/model
MODEL_TEST_FLAGS ?= -q -rxXf -p no:cacheprovider

.PHONY: test-model

test: test-model

# pytest exits 5 when it collects nothing, which fails the rule like any other failure
test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest $(MODEL_TEST_FLAGS) $(MODEL_TEST_DIR)
