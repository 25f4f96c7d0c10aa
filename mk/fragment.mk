# the fragment table against the distributed RAM table it replaced, which
# answered a clock earlier. Copies that compare too few identifier bits, read
# the valid bits a clock late or ignore the clear must fail, and so must a
# record in the clock of a lookup.
FRAGMENT_BUILD   := $(BUILD)/table/fragment
FRAGMENT_SOURCES := sim/table/tb_fragment_table.sv sim/table/fragment_reference.sv

.PHONY: table-fragment

test: table-fragment

table-fragment:
	@mkdir -p $(FRAGMENT_BUILD)/planted
	@sed 's/read_entry.id == compare_wanted;/read_entry.id[79:12] == compare_wanted[79:12];/' \
	  rtl/core/fragment_table.sv > $(FRAGMENT_BUILD)/planted/short_id.sv
	@sed 's/hit          <= read_valid \&\&/hit          <= valid[read_index] \&\&/' \
	  rtl/core/fragment_table.sv > $(FRAGMENT_BUILD)/planted/valid_late.sv
	@sed 's/if (reset || clear) valid <=/if (reset) valid <=/' \
	  rtl/core/fragment_table.sv > $(FRAGMENT_BUILD)/planted/no_clear.sv
	@status=0; for copy in rtl/core/fragment_table.sv $(FRAGMENT_BUILD)/planted/short_id.sv \
	    $(FRAGMENT_BUILD)/planted/valid_late.sv $(FRAGMENT_BUILD)/planted/no_clear.sv; do \
	  name=$$(basename $$copy .sv); dir=$(FRAGMENT_BUILD)/$$name; \
	  if [ $$copy != rtl/core/fragment_table.sv ] && cmp -s $$copy rtl/core/fragment_table.sv; then \
	    echo "$$name: planted fault not applied"; status=1; continue; fi; \
	  verilator --binary --timing -O2 -j $(TABLE_JOBS) -Wno-fatal --top-module tb_fragment_table -Mdir $$dir \
	    $$copy $(FRAGMENT_SOURCES) > $$dir.build.log 2>&1 || { tail -20 $$dir.build.log; status=1; continue; }; \
	  for seed in 1 2; do \
	    timeout 600 $$dir/Vtb_fragment_table +seed=$$seed > $$dir-$$seed.log 2>&1; rc=$$?; \
	    grep -q 'fragment table passed: 0 failures' $$dir-$$seed.log && [ $$rc -eq 0 ]; passed=$$?; \
	    if [ $$copy = rtl/core/fragment_table.sv ]; then \
	      if [ $$passed -eq 0 ]; then echo "$$name seed $$seed: pass ($$(grep 'lookups answered' $$dir-$$seed.log))"; \
	      else grep '^FAIL' $$dir-$$seed.log | head -5; echo "$$name seed $$seed: FAIL (exit $$rc)"; status=1; fi; \
	    else \
	      if [ $$passed -ne 0 ] && grep -q '^FAIL' $$dir-$$seed.log; then echo "$$name seed $$seed: planted fault caught"; \
	      else echo "$$name seed $$seed: planted fault not caught"; status=1; fi; \
	    fi; \
	  done; \
	done; \
	timeout 600 $(FRAGMENT_BUILD)/fragment_table/Vtb_fragment_table +seed=1 +collide > $(FRAGMENT_BUILD)/collide.log 2>&1; rc=$$?; \
	if [ $$rc -ne 0 ] && grep -q 'fragment_table: record in the clock of a lookup' $(FRAGMENT_BUILD)/collide.log; \
	then echo "record in the clock of a lookup: caught"; \
	else echo "record in the clock of a lookup: not caught (exit $$rc)"; status=1; fi; \
	exit $$status
