# Check benches in poppy

CHECK_DIR      := $(BUILD)/checks
ROUTED_NETLIST ?= $(LAYOUT_DIR)/6_final.v
BENCH_MODELS   := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
RTL_CELL_MODELS ?= tb/models/icg_model.sv
CHECK_BENCH    := tests/bridge_harness.svh
CHECK_SIM      := timeout 3600 poppy sim --timescale 1ps/1fs -I tests -DCORE_PERIOD_PS=$(CORE_PERIOD_PS)

# Kit cell models in every flavour
# The kit ships the RVT models alone, so the LVT and SLVT ones are renamed
# copies outside the checkout. Their UDPs are guarded, so one copy serves all.
KIT_CELL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(filter-out %/dff.v,$(wildcard $(KIT_CELL_DIR)/*.v))
CELL_MODELS    := $(CHECK_DIR)/cells/asap7_cells.v

$(CELL_MODELS): $(KIT_CELL_FILES)
	@mkdir -p $(dir $@)
	@for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# Run one bench and pass only on its own PASS line
# $(1) bench, $(2) run name, $(3) further arguments
define check_bench
	@mkdir -p $(CHECK_DIR)/$(2)
	@echo "check: $(1) on $(2)"
	@set -o pipefail; $(CHECK_SIM) --cache $(CHECK_DIR)/$(2)/cache $(3) tests/$(1)_tb.sv --top $(1)_tb 2>&1 \
	    | grep -v -e 'has no time unit' | tee $(CHECK_DIR)/$(2)/$(1).log
	@grep -q '^$(1): PASS' $(CHECK_DIR)/$(2)/$(1).log
endef

# Write the lane FIFO write pointer probe for one netlist
# Only the flop keeps its name in a netlist. Its output pin is QN in every
# kit flop that synthesis and scan insertion use.
define pointer_probe
	@mkdir -p $(dir $(2))
	@flop=$$(grep -o '\\u_lanes\.write_pointer\[0\]\S*' $(1) | head -1); \
	    test -n "$$flop" || { echo "check: no u_lanes.write_pointer[0] flop in $(1)"; exit 1; }; \
	    echo "  assign write_pointer_bit = dut.$$flop .QN;" > $(2); \
	    echo "check: write pointer probed at $$flop"
endef

NETLIST_ARGS = -nospecify -DNETLIST -I $(CHECK_DIR)/$(1) $(CELL_MODELS) $(BENCH_MODELS) $(2)

.PHONY: latency latency-netlist latency-routed line-delay line-delay-routed
.PHONY: xcheck xcheck-netlist xcheck-routed

# Line delay at full line timing
# The latency targets run it first, so that both latency figures come from
# every latency run.
line-delay: $(RTL_FILES) tests/line_delay_tb.sv $(CHECK_BENCH)
	$(call check_bench,line_delay,rtl-lines,$(RTL_FILES) $(BENCH_MODELS) $(RTL_CELL_MODELS))

line-delay-routed: $(ROUTED_NETLIST) $(CELL_MODELS) tests/line_delay_tb.sv $(CHECK_BENCH)
	$(call check_bench,line_delay,routed-lines,$(call NETLIST_ARGS,routed-lines,$(ROUTED_NETLIST)))

latency: line-delay $(RTL_FILES) tests/latency_tb.sv $(CHECK_BENCH)
	$(call check_bench,latency,rtl,$(RTL_FILES) $(BENCH_MODELS) $(RTL_CELL_MODELS))

latency-netlist: $(SYNTH_NETLIST) $(CELL_MODELS) tests/latency_tb.sv $(CHECK_BENCH)
	$(call pointer_probe,$(SYNTH_NETLIST),$(CHECK_DIR)/netlist/write_pointer_probe.svh)
	$(call check_bench,latency,netlist,$(call NETLIST_ARGS,netlist,$(SYNTH_NETLIST)))

latency-routed: line-delay-routed $(ROUTED_NETLIST) $(CELL_MODELS) tests/latency_tb.sv $(CHECK_BENCH)
	$(call pointer_probe,$(ROUTED_NETLIST),$(CHECK_DIR)/routed/write_pointer_probe.svh)
	$(call check_bench,latency,routed,$(call NETLIST_ARGS,routed,$(ROUTED_NETLIST)))

xcheck: $(RTL_FILES) tests/xcheck_tb.sv $(CHECK_BENCH)
	$(call check_bench,xcheck,rtl,$(RTL_FILES) $(BENCH_MODELS) $(RTL_CELL_MODELS))

xcheck-netlist: $(SYNTH_NETLIST) $(CELL_MODELS) tests/xcheck_tb.sv $(CHECK_BENCH)
	$(call check_bench,xcheck,netlist,$(call NETLIST_ARGS,netlist,$(SYNTH_NETLIST)))

xcheck-routed: $(ROUTED_NETLIST) $(CELL_MODELS) tests/xcheck_tb.sv $(CHECK_BENCH)
	$(call check_bench,xcheck,routed,$(call NETLIST_ARGS,routed,$(ROUTED_NETLIST)))

latency xcheck latency-netlist latency-routed xcheck-netlist xcheck-routed: SHELL := /bin/bash
line-delay line-delay-routed: SHELL := /bin/bash

# Scan shift through every chain of the routed netlist
# The flop and latch outputs get 1 ns of delay in a copy of the cell
# models, because in a zero-delay clock tree a bit could race through two
# flops of one chain in one edge. The chain lengths come from the scan stage.
SCAN_CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells_scan.v
SCAN_CHAINS      := $(LAYOUT_DIR)/5_1_scan.chains

$(SCAN_CELL_MODELS): $(CELL_MODELS)
	@sed -E 's/^(\s*)buf \((QN?), /\1buf #1 (\2, /' $< > $@

.PHONY: scan-shift

scan-shift: $(ROUTED_NETLIST) $(SCAN_CELL_MODELS) $(SCAN_CHAINS) tests/scan_shift_tb.sv
	@mkdir -p $(CHECK_DIR)/scan
	@awk 'NR > 1 { lengths = lengths (NR > 2 ? ", " : "") $$2 } END { print "localparam int CHAIN_LENGTH [16] = '"'"'{" lengths "};" }' \
	    $(SCAN_CHAINS) > $(CHECK_DIR)/scan/scan_chains.svh
	$(call check_bench,scan_shift,scan,-nospecify -DNETLIST -I $(CHECK_DIR)/scan $(SCAN_CELL_MODELS) $(BENCH_MODELS) $(ROUTED_NETLIST))

scan-shift: SHELL := /bin/bash

# Plain global route of a stage, to compare placements
# The router's own lines give the overflow, the tightest area and the wire
# length.
ROUTE_ESTIMATE_DB ?= $(LAYOUT_DIR)/5_3_groute.odb

.PHONY: route-estimate

route-estimate:
	@mkdir -p $(CHECK_DIR)/logs
	@echo "check: plain global route of $(ROUTE_ESTIMATE_DB)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_ESTIMATE_DB=$(ROUTE_ESTIMATE_DB) laypnr -threads 2 -exit scripts/route_estimate.tcl \
	    > $(CHECK_DIR)/logs/route_estimate.log 2>&1 || { tail -5 $(CHECK_DIR)/logs/route_estimate.log; exit 1; }
	@grep -E 'GRT-9038|GRT-9011|GRT-0018|^route_estimate' $(CHECK_DIR)/logs/route_estimate.log
