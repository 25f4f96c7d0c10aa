# unit boundaries: every unit output from a register, no feed-through
BOUNDARIES_DIR := $(BUILD)/boundaries
BOUNDARY_WAIVERS := tests/cases/boundary_waivers.txt

# this file is read before impl.mk, so its prerequisites cannot use VARIANTS
# or RTL_SOURCES, which are not set yet; the recipes can
BOUNDARY_VARIANTS := 4x4 2x6
BOUNDARY_RTL := $(shell find rtl -name '*.sv')

.PHONY: boundaries boundaries-wrong

$(BOUNDARIES_DIR)/%/npb_top_hier.json: $(BOUNDARY_RTL) flow/synth_boundaries.tcl
	mkdir -p $(@D)
	rm -f $@
	ANALYZERS=$(call analyzers_of,$*) SOURCES="$(RTL_SOURCES)" OUT=$(@D) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth_boundaries.tcl

# the report is kept when units fail the check, so that both variants are
# listed; a netlist that cannot be read stops here
$(BOUNDARIES_DIR)/%/boundaries.txt: $(BOUNDARIES_DIR)/%/npb_top_hier.json flow/check_boundaries.py $(BOUNDARY_WAIVERS)
	rm -f $@ $(@D)/boundaries.status
	$(PYTHON) flow/check_boundaries.py --analyzers $(call analyzers_of,$*) --waivers $(BOUNDARY_WAIVERS) \
	  --verbose --report $(@D)/boundaries.tmp.txt $<; \
	  status=$$?; echo $$status > $(@D)/boundaries.status; test $$status -le 1
	mv $(@D)/boundaries.tmp.txt $@

boundaries: $(foreach v,$(BOUNDARY_VARIANTS),$(BOUNDARIES_DIR)/$(v)/boundaries.txt)
	$(foreach v,$(BOUNDARY_VARIANTS),echo "== $(v)"; cat $(BOUNDARIES_DIR)/$(v)/boundaries.txt;) true
	$(foreach v,$(BOUNDARY_VARIANTS),test "$$(cat $(BOUNDARIES_DIR)/$(v)/boundaries.status)" = 0 &&) true

# bad inputs: a truncated netlist, one without the units of its variant, a
# registered output turned into logic, a region's read data register turned
# into logic, an unknown cell type, waivers without a reason or without a
# finding, and no file at all
BOUNDARIES_WRONG := $(BOUNDARIES_DIR)/wrong
BOUNDARIES_GOOD := $(BOUNDARIES_DIR)/4x4/npb_top_hier.json

boundaries-wrong: $(BOUNDARIES_GOOD) flow/check_boundaries.py flow/plant_boundary_fault.py
	mkdir -p $(BOUNDARIES_WRONG)
	head -c 5000000 $(BOUNDARIES_GOOD) > $(BOUNDARIES_WRONG)/truncated.json
	$(PYTHON) flow/plant_boundary_fault.py $(BOUNDARIES_GOOD) $(BOUNDARIES_WRONG)/planted.json \
	  --unit host --port reg_request --bit 49
	$(PYTHON) flow/plant_boundary_fault.py $(BOUNDARIES_GOOD) $(BOUNDARIES_WRONG)/read_planted.json \
	  --unit core --port reg_rdata --bit 35
	$(PYTHON) flow/plant_boundary_fault.py $(BOUNDARIES_GOOD) $(BOUNDARIES_WRONG)/unknown.json \
	  --unit host --port reg_request --bit 49 --rename '$$_DFF_P_'
	echo "host reg_request" > $(BOUNDARIES_WRONG)/no_reason.txt
	echo "host spi_miso comes from the shift register" > $(BOUNDARIES_WRONG)/stale.txt
	rm -f $(BOUNDARIES_WRONG)/absent.json
	refuse() { \
	  analyzers=$$1 netlist=$$2 waivers=$$3 expected=$$4; \
	  $(PYTHON) flow/check_boundaries.py --analyzers $$analyzers --waivers $$waivers $$netlist \
	    > $(BOUNDARIES_WRONG)/stdout.txt 2> $(BOUNDARIES_WRONG)/stderr.txt; \
	  status=$$?; \
	  if [ $$status = 0 ]; then echo "check_boundaries.py passed $$netlist with $$waivers"; exit 1; fi; \
	  cat $(BOUNDARIES_WRONG)/stderr.txt; \
	  grep -q -e "$$expected" $(BOUNDARIES_WRONG)/stdout.txt $(BOUNDARIES_WRONG)/stderr.txt \
	    || { echo "expected: $$expected"; exit 1; }; \
	  echo "exit $$status, found: $$expected"; }; \
	refuse 4 $(BOUNDARIES_WRONG)/truncated.json $(BOUNDARY_WAIVERS) "not valid JSON" && \
	refuse 6 $(BOUNDARIES_GOOD) $(BOUNDARY_WAIVERS) "no module for unit core.queues\[4\].queue" && \
	refuse 4 $(BOUNDARIES_WRONG)/planted.json $(BOUNDARY_WAIVERS) \
	  "^  reg_request  *1 of 50  LUT4  *from inputs: core_reset" && \
	refuse 4 $(BOUNDARIES_WRONG)/read_planted.json $(BOUNDARY_WAIVERS) \
	  "^    not from a register: LUT4 in core (1 bit)" && \
	refuse 4 $(BOUNDARIES_WRONG)/unknown.json $(BOUNDARY_WAIVERS) "unknown type \$$_DFF_P_" && \
	refuse 4 $(BOUNDARIES_GOOD) $(BOUNDARIES_WRONG)/no_reason.txt "a written reason" && \
	refuse 4 $(BOUNDARIES_GOOD) $(BOUNDARIES_WRONG)/stale.txt "waiver for host spi_miso (line 1) matches no finding" && \
	refuse 4 $(BOUNDARIES_WRONG)/absent.json $(BOUNDARY_WAIVERS) "No such file"
	! $(PYTHON) flow/check_boundaries.py --analyzers 4 $(BOUNDARIES_GOOD) | grep -q "^host (host_port)"
	echo "check_boundaries.py refused every bad input, and the planted host output is absent from the real netlist"
