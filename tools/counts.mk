# Workload counts for clock gating in poppy

# The counts of each configuration come from its own RTL and netlists, the
# grades (GRADE=lp) in a folder of their own.
COUNTS_DIR       := $(BUILD_ROOT)/counts$(if $(GRADE),/$(GRADE))
COUNTS_RTL       ?= $(RTL_FILES)
COUNTS_NETLIST   ?= $(SYNTH_NETLIST)
ROUTED_NETLIST   ?= $(LAYOUT_DIR)/6_final.v
HELD_NETLIST     ?= $(ROUTED_NETLIST)
COUNTS_THREADS   ?= 4

# The RTL list is read as a prerequisite, so it must be complete here: a
# grade's source list defined later would leave the table without its inputs.
ifeq ($(strip $(COUNTS_RTL)),)
$(error tools/counts.mk: no RTL files for the counts, include it after the grade's source list)
endif

# Gates to judge: every gate of the revision (GRADE=lp), and release 1.3's
# own two elsewhere
EXISTING_GATES   := u_packer.u_clock_gate.u_icg u_staging.u_clock_gate.u_icg
COUNT_GATES      ?= $(if $(filter lp,$(GRADE)),all,$(EXISTING_GATES))
HOLD_OPEN_GATE   ?= $(if $(filter lp,$(GRADE)),u_rb0.u_clock_gate.u_icg,u_staging.u_clock_gate.u_icg)

# The sign-off workload on the locked bench
COUNTS_BENCH     ?= $(SRC_DIR)/tb
COUNTS_TB_FILES   = $(COUNTS_BENCH)/frl_model_pkg.sv $(COUNTS_BENCH)/frl_bridge_tb.sv
COUNTS_RTL_MODELS = $(wildcard $(COUNTS_BENCH)/models/*.sv) $(if $(GRADE),$(wildcard grades/$(GRADE)/models/*.sv))
COUNTS_RAM_MODELS = $(COUNTS_BENCH)/models/fakeram_256x128.sv $(COUNTS_BENCH)/models/fakeram7_64x256.sv
COUNTS_WORKLOAD  := +test=workload +seed=1 +period_ns=0.941176
COUNTS_SIM       := timeout 1800 poppy sim --timescale 1ns/1ps --threads $(COUNTS_THREADS)
COUNTS_TABLE     := $(COUNTS_DIR)/workload/counts.tsv

# Kit cell models in every flavour, as the check benches use them
COUNTS_CELLS     := $(COUNTS_DIR)/cells/asap7_cells.v
COUNTS_KIT_CELLS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(COUNTS_CELLS): $(COUNTS_KIT_CELLS)
	@mkdir -p $(dir $@)
	@for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# Run the workload and time it
# $(1) run folder, $(2) design and model files, $(3) counting module and
# options. The run passes only on the bench's own PASS line and a table.
define count_run
	@mkdir -p $(COUNTS_DIR)/$(1)
	@rm -f $(COUNTS_DIR)/$(1)/counts.tsv
	@echo "counts: workload on $(1), $(COUNTS_THREADS) threads"
	@start=$$(date +%s); \
	$(COUNTS_SIM) --cache $(COUNTS_DIR)/$(1)/cache -I tests -I $(COUNTS_DIR)/$(1) $(2) $(COUNTS_TB_FILES) $(3) \
	    --top frl_bridge_tb $(COUNTS_WORKLOAD) +counts=$(COUNTS_DIR)/$(1)/counts.tsv \
	    > $(COUNTS_DIR)/$(1)/run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -e '^\[' -e '^BENCH' -e '^FIGURE' -e '^gate_counts' $(COUNTS_DIR)/$(1)/run.log | grep -v 'delay seq'; \
	echo "counts: $(1) ran $$seconds s, exit $$status" | tee $(COUNTS_DIR)/$(1)/time.txt; \
	test $$status = 0 || { tail -20 $(COUNTS_DIR)/$(1)/run.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(COUNTS_DIR)/$(1)/run.log || { echo "counts: the bench failed on $(1)"; exit 1; }
	@test -s $(COUNTS_DIR)/$(1)/counts.tsv || { echo "counts: no table from $(1)"; exit 1; }
endef

.PHONY: workload-counts gate-count gate-count-netlist gate-count-routed gate-count-held-open

# Counts on the RTL
workload-counts: $(COUNTS_TABLE)
	@column -t -s "$$(printf '\t')" $<

# Every condition must be known after the core reset's release, or a count
# could hide a cycle.
$(COUNTS_TABLE): $(COUNTS_RTL) $(SRC_DIR)/applied tests/gate_counts.sv
	@test -n "$(strip $(COUNTS_RTL))" || { echo "counts: no RTL files"; exit 1; }
	$(call count_run,workload,$(COUNTS_RTL) $(COUNTS_RTL_MODELS),tests/gate_counts.sv)
	@grep -q "^gate_counts: [0-9]* unknown conditions in the whole run, 0 after" $(COUNTS_DIR)/workload/run.log \
	    || { rm -f $@; echo "counts: unknown conditions after the core reset's release"; exit 1; }

# Gate edges on the RTL against the same run's required cycles
gate-count: $(COUNTS_RTL) $(SRC_DIR)/applied tests/gate_counts.sv tests/gate_edges.svh scripts/gate_counts.py
	@test -n "$(strip $(COUNTS_RTL))" || { echo "counts: no RTL files"; exit 1; }
	@mkdir -p $(COUNTS_DIR)/rtl
	@python3 scripts/gate_counts.py probes --gates $(COUNT_GATES) --out $(COUNTS_DIR)/rtl/gate_probes.svh
	$(call count_run,rtl,$(COUNTS_RTL) $(COUNTS_RTL_MODELS),-DGATE_PROBES tests/gate_counts.sv)
	@python3 scripts/gate_counts.py compare --gates $(COUNT_GATES) \
	    --required $(COUNTS_DIR)/rtl/counts.tsv --measured $(COUNTS_DIR)/rtl/counts.tsv

# Gate edges on a netlist against the RTL's workload counts
# $(1) run folder, $(2) netlist, $(3) further plusargs
define count_netlist
	@test -f $(2) || { echo "counts: no netlist $(2)"; exit 1; }
	@mkdir -p $(COUNTS_DIR)/$(1)
	@python3 scripts/gate_counts.py probes --netlist $(2) --gates $(COUNT_GATES) --out $(COUNTS_DIR)/$(1)/gate_probes.svh
	$(call count_run,$(1),-nospecify $(COUNTS_CELLS) $(COUNTS_RAM_MODELS) $(2),tests/gate_counts_netlist.sv $(3))
endef

gate-count-netlist: $(COUNTS_TABLE) $(COUNTS_CELLS) tests/gate_counts_netlist.sv tests/gate_edges.svh scripts/gate_counts.py
	$(call count_netlist,netlist,$(COUNTS_NETLIST))
	@python3 scripts/gate_counts.py compare --gates $(COUNT_GATES) \
	    --required $(COUNTS_TABLE) --measured $(COUNTS_DIR)/netlist/counts.tsv

gate-count-routed: $(COUNTS_TABLE) $(COUNTS_CELLS) tests/gate_counts_netlist.sv tests/gate_edges.svh scripts/gate_counts.py
	$(call count_netlist,routed,$(ROUTED_NETLIST))
	@python3 scripts/gate_counts.py compare --gates $(COUNT_GATES) \
	    --required $(COUNTS_TABLE) --measured $(COUNTS_DIR)/routed/counts.tsv

# The check must fail with one gate held open
# The bench must still pass, since an open gate changes no function, and
# the comparison must find that gate never closing.
gate-count-held-open: $(COUNTS_TABLE) $(COUNTS_CELLS) tests/gate_counts_netlist.sv tests/gate_edges.svh scripts/gate_counts.py
	$(call count_netlist,held-open,$(HELD_NETLIST),+hold_open=$(HOLD_OPEN_GATE))
	@grep -q '^gate_counts: $(HOLD_OPEN_GATE) held open$$' $(COUNTS_DIR)/held-open/run.log \
	    || { echo "gate-count-held-open: $(HOLD_OPEN_GATE) was not held open"; exit 1; }
	@python3 scripts/gate_counts.py compare --gates $(COUNT_GATES) \
	    --required $(COUNTS_TABLE) --measured $(COUNTS_DIR)/held-open/counts.tsv \
	    > $(COUNTS_DIR)/held-open/compare.txt; \
	status=$$?; cat $(COUNTS_DIR)/held-open/compare.txt; \
	if [ $$status = 0 ]; then echo "gate-count-held-open: FAIL, the check passed with $(HOLD_OPEN_GATE) held open"; exit 1; fi; \
	grep -q -F 'gate_count: $(HOLD_OPEN_GATE) ' $(COUNTS_DIR)/held-open/compare.txt \
	    && grep -F 'gate_count: $(HOLD_OPEN_GATE) ' $(COUNTS_DIR)/held-open/compare.txt | grep -q 'FAIL.*never closes' \
	    || { echo "gate-count-held-open: FAIL, the check did not find $(HOLD_OPEN_GATE) open"; exit 1; }; \
	echo "gate-count-held-open: PASS, the check failed on $(HOLD_OPEN_GATE) held open"
