# continuous integration: lint, every test, the constraint check, both
# variants synthesized, placed, routed and packed, and the planted faults
.PHONY: ci ci-constraints ci-implement faults faults-draw

ci: lint test ci-constraints ci-implement faults

ci-constraints:
	$(PYTHON) tools/check_constraints.py

ci-implement: $(BUILD)/shell/4x4/seed1/npb_top.bit $(BUILD)/shell/2x6/seed1/npb_top.bit

faults:
	$(PYTHON) tools/plant_faults.py run --work $(BUILD)/planted
