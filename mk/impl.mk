# shell implementation
VARIANT ?= 4x4
SEED ?= 1
SEEDS ?= 1 2 3 4
# the static placer with 14-column port regions leaves the core far less
# congested than HeAP, which needs 18 columns to legalize the port cells
PLACER ?= static
ROUTER ?= router1
VARIANTS := 4x4 2x6

NEXTPNR ?= nextpnr-ecp5
YOSYS ?= yosys
ECPPACK ?= ecppack
DEVICE_FLAGS := --85k --package CABGA554 --speed 8

analyzers_of = $(if $(filter 4x4,$(1)),4,$(if $(filter 2x6,$(1)),6,$(error unknown variant $(1))))

RTL_PACKAGES := rtl/pkg/npb_pkg.sv rtl/pkg/gtp_pkg.sv \
  $(filter-out rtl/pkg/%,$(sort $(shell find rtl -name '*_pkg.sv')))
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(shell find rtl -name '*.sv')))
IMPL_DIR := $(BUILD)/shell

.PHONY: synth pack fill pnr implement ooc-mac lpf

lpf: constraints/npb.lpf

constraints/npb.lpf: constraints/make_lpf.py
	$(PYTHON) constraints/make_lpf.py --output $@

# synthesis
$(IMPL_DIR)/%/npb_top.json: $(RTL_SOURCES) flow/synth.tcl
	mkdir -p $(@D)
	ANALYZERS=$(call analyzers_of,$*) SOURCES="$(RTL_SOURCES)" OUT=$(@D) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

synth: $(IMPL_DIR)/$(VARIANT)/npb_top.json

# packing alone: the netlist mapped to the device's cells and pins, as CI runs it
$(IMPL_DIR)/%/pack/nextpnr.log: $(IMPL_DIR)/%/npb_top.json constraints/npb.lpf
	mkdir -p $(@D)
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf constraints/npb.lpf --pack-only --log $(@D)/pack.log \
	  > $(@D)/stdout.txt 2>&1 || { tail -20 $(@D)/stdout.txt; exit 1; }
	mv $(@D)/pack.log $@

pack: $(IMPL_DIR)/$(VARIANT)/pack/nextpnr.log

# the fill of each floorplan region after packing, without placing
$(IMPL_DIR)/%/fill.txt: $(IMPL_DIR)/%/npb_top.json constraints/npb.lpf flow/floorplan.py flow/regions.py flow/region_fill.py
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf constraints/npb.lpf --pre-place flow/floorplan.py \
	  --pre-place flow/region_fill.py > $(@D)/fill.out 2>&1 || { tail -20 $(@D)/fill.out; exit 1; }
	grep '^region_fill: ' $(@D)/fill.out > $@.tmp
	test "$$(grep -c ' fill ' $@.tmp)" = 5
	mv $@.tmp $@
	cat $@

fill: $(foreach v,$(VARIANTS),$(IMPL_DIR)/$(v)/fill.txt)

# place and route, one variant and seed
define pnr_rule
$(IMPL_DIR)/$(1)/seed$(2)/report.json: $(IMPL_DIR)/$(1)/npb_top.json constraints/npb.lpf \
    flow/floorplan.py flow/regions.py flow/check_routed.py flow/check_report.py flow/placement_picture.py \
    flow/crossing_delays.py
	mkdir -p $$(@D)
	$(NEXTPNR) $(DEVICE_FLAGS) --json $$< --lpf constraints/npb.lpf --placer $(PLACER) --router $(ROUTER) --seed $(2) \
	  --pre-place flow/floorplan.py \
	  --report $$(@D)/report.tmp.json --detailed-timing-report --textcfg $$(@D)/npb_top.config \
	  --write $$(@D)/routed.json --log $$(@D)/nextpnr.log > $$(@D)/stdout.txt 2>&1; \
	  echo $$$$? > $$(@D)/nextpnr.status
	$(PYTHON) flow/placement_picture.py $$(@D)/routed.json $$(@D)/placement.png
	$(PYTHON) flow/check_routed.py $$(@D)/routed.json
	NPB_CROSSINGS_OUT=$$(@D)/crossings.json $(NEXTPNR) $(DEVICE_FLAGS) --json $$(@D)/routed.json --no-pack --no-place \
	  --pre-route flow/crossing_delays.py > $$(@D)/crossings.out 2>&1 || { tail -5 $$(@D)/crossings.out; exit 1; }
	$(PYTHON) flow/check_report.py --io-checks $$(@D)/report.tmp.json --log $$(@D)/nextpnr.log \
	  --netlist $$(@D)/routed.json --crossings $$(@D)/crossings.json
	test "$$$$(cat $$(@D)/nextpnr.status)" = 0
	mv $$(@D)/report.tmp.json $$@

$(IMPL_DIR)/$(1)/seed$(2)/npb_top.bit: $(IMPL_DIR)/$(1)/seed$(2)/report.json
	$(ECPPACK) --compress $$(@D)/npb_top.config $$@
endef

$(foreach v,$(VARIANTS),$(foreach s,$(sort $(SEEDS) $(SEED)),$(eval $(call pnr_rule,$(v),$(s)))))

pnr: $(IMPL_DIR)/$(VARIANT)/seed$(SEED)/npb_top.bit

# both variants on every seed; run with make -j3
IMPLEMENT_REPORTS := $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),$(IMPL_DIR)/$(v)/seed$(s)/report.json))

implement: $(IMPLEMENT_REPORTS:report.json=npb_top.bit)
	$(PYTHON) flow/check_report.py --io-checks --summary $(IMPLEMENT_REPORTS)

# the mac alone, each clock a third above its own frequency
OOC_SOURCES := rtl/pkg/npb_pkg.sv rtl/shell/shell_crc_pkg.sv $(addprefix rtl/shell/,shell_sync.sv \
  shell_reset_sync.sv shell_async_fifo.sv mac_rx.sv mac_tx.sv rx_fifo.sv tx_fifo.sv port_counters.sv ethernet_mac.sv)

$(IMPL_DIR)/ooc-mac/ethernet_mac.json: $(OOC_SOURCES) flow/synth_ooc.tcl
	mkdir -p $(@D)
	TOP=ethernet_mac SOURCES="$(OOC_SOURCES)" OUT=$(@D) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth_ooc.tcl

ooc-mac: $(IMPL_DIR)/ooc-mac/ethernet_mac.json flow/ooc_mac_clocks.py
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --out-of-context --pre-pack flow/ooc_mac_clocks.py --placer static --seed $(SEED) \
	  --report $(IMPL_DIR)/ooc-mac/report.json --log $(IMPL_DIR)/ooc-mac/nextpnr.log > $(IMPL_DIR)/ooc-mac/stdout.txt 2>&1
	$(PYTHON) flow/check_report.py $(IMPL_DIR)/ooc-mac/report.json --log $(IMPL_DIR)/ooc-mac/nextpnr.log

# shell testbenches: pll model, and one port in loopback
VERILATOR ?= verilator
SHELL_SIM_DIR := $(BUILD)/shell/sim
SHELL_SIM_FLAGS := --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  -Wno-PINCONNECTEMPTY -Wno-BLKSEQ
SHELL_MAC_SOURCES := rtl/pkg/npb_pkg.sv rtl/shell/shell_crc_pkg.sv $(wildcard sim/ecp5/*.sv) \
  $(addprefix rtl/shell/,shell_sync.sv shell_reset_sync.sv shell_async_fifo.sv shell_clocking.sv rgmii_rx_io.sv \
  rgmii_tx_io.sv mac_rx.sv mac_tx.sv rx_fifo.sv tx_fifo.sv port_counters.sv ethernet_mac.sv ethernet_port.sv)

.PHONY: sim-shell

define shell_sim_rule
$(SHELL_SIM_DIR)/$(1)/V$(1): sim/shell/$(1).sv $(SHELL_MAC_SOURCES)
	mkdir -p $$(@D)
	$(VERILATOR) $(SHELL_SIM_FLAGS) --top-module $(1) -Mdir $$(@D) $(SHELL_MAC_SOURCES) $$< > $$(@D).log 2>&1 \
	  || (cat $$(@D).log; exit 1)
endef

$(foreach t,tb_clocking tb_port_loopback,$(eval $(call shell_sim_rule,$(t))))

sim-shell: $(SHELL_SIM_DIR)/tb_clocking/Vtb_clocking $(SHELL_SIM_DIR)/tb_port_loopback/Vtb_port_loopback
	$(SHELL_SIM_DIR)/tb_clocking/Vtb_clocking
	$(SHELL_SIM_DIR)/tb_port_loopback/Vtb_port_loopback

# the real top level in both variants with the primitive models: locks, resets,
# receive clocks present, one frame from port 0 to the core boundary
TOP_SMOKE_SOURCES = $(RTL_SOURCES) $(wildcard sim/ecp5/*.sv) sim/shell/tb_top_smoke.sv

.PHONY: sim-top-smoke

define top_smoke_rule
$(SHELL_SIM_DIR)/tb_top_smoke_$(1)/Vtb_top_smoke: $(TOP_SMOKE_SOURCES)
	mkdir -p $$(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_top_smoke \
	  -GANALYZERS=$(call analyzers_of,$(1)) -Mdir $$(@D) $(TOP_SMOKE_SOURCES) > $$(@D).log 2>&1 \
	  || (tail -40 $$(@D).log; exit 1)
endef

$(foreach v,$(VARIANTS),$(eval $(call top_smoke_rule,$(v))))

sim-top-smoke: $(foreach v,$(VARIANTS),$(SHELL_SIM_DIR)/tb_top_smoke_$(v)/Vtb_top_smoke)
	$(foreach v,$(VARIANTS),$(SHELL_SIM_DIR)/tb_top_smoke_$(v)/Vtb_top_smoke &&) true
