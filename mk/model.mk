# murphi protocol models, run outside CI with make model
MURPHI_DIR := model/murphi
MURPHI_OUT := $(BUILD)/murphi
MURPHI_CHECK := MODEL_BUILD=$(abspath $(MURPHI_OUT)) MODEL_TIME_LIMIT=300 MODEL_THREADS=3 sh $(MURPHI_DIR)/check.sh

.PHONY: model model-murphi model-murphi-faults model-murphi-cases

model: model-murphi model-murphi-faults model-murphi-cases

model-murphi:
	$(MURPHI_CHECK) pass key_state
	$(MURPHI_CHECK) pass engine_pipeline
	$(MURPHI_CHECK) pass engine_pipeline BUCKETS 2

# every fault switch turned off must be caught with one of its messages
model-murphi-faults:
	grep -v '^#' $(MURPHI_DIR)/faults.txt | while read model switch text; do \
	  $(MURPHI_CHECK) fail $$model $$switch "$$text" || exit 1; \
	done

model-murphi-cases:
	mkdir -p $(MURPHI_OUT)
	$(PYTHON) $(MURPHI_DIR)/check_cases.py tests/cases/murphi
	printf '{"name": "broken", "events": [{"time_us": "soon"}]}\n' > $(MURPHI_OUT)/broken_case.json
	! $(PYTHON) $(MURPHI_DIR)/check_cases.py $(MURPHI_OUT)/broken_case.json
