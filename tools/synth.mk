# Synthesis and equivalence check

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := $(CONSTRAINTS_DIR)/flow.sdc
SYNTH_SDC_ALL := $(sort $(SYNTH_SDC) $(CONSTRAINTS_DIR)/func.sdc constraints/flow.sdc constraints/func.sdc constraints/ports.sdc)

# Flavours, the default first: it gives the flops and clock gates. With LVT
# alone the estimate missed core_clk by 19 ps on the core reset's fan-out;
# SLVT met it with under 1% of the cells.
SYNTH_VT ?= LVT SLVT

NLDM := $(PLATFORM_DIR)/lib/NLDM
synth_flavour = $(NLDM)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SYNTH_LIBS  := $(foreach vt,$(SYNTH_VT),$(call synth_flavour,$(vt)))
DRIVER_LIB  := $(NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS  := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_64x256.lib

.PHONY: synth synth-counts equivalence

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/counts.txt

synth-counts:
	@cat $(SYNTH_DIR)/counts.txt

# Rerun synthesis when a setting changes, not only a file
$(SYNTH_DIR)/settings: FORCE
	@mkdir -p $(dir $@)
	@echo "SYNTH_VT=$(SYNTH_VT)" | cmp -s - $@ || echo "SYNTH_VT=$(SYNTH_VT)" > $@

$(SYNTH_DIR)/inputs.stamp: $(wildcard rtl/files.f) $(RTL_FILES) $(SYNTH_SDC_ALL) tools/synth.tcl $(SYNTH_DIR)/settings FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis: $(TOP), $(SYNTH_VT), $(THREADS) threads"
	@rm -rf $(SYNTH_DIR)/stages
	@TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" DRIVER_LIB=$(DRIVER_LIB) MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(FLOW-04[0-2]|PROOF-001)' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/counts.txt || true

# Count the cells by unit
# A second synthesis keeps the units apart and reports each one's cells.
# The flow never reads its netlist.
SYNTH_UNITS_DIR := $(BUILD)/synth-units

.PHONY: synth-units
synth-units: $(RTL_FILES) $(SYNTH_SDC_ALL) tools/synth.tcl
	@mkdir -p $(SYNTH_UNITS_DIR)
	@echo "synthesis by unit: $(TOP)"
	@SYNTH_UNITS=1 TOP=$(TOP) SYNTH_DIR=$(SYNTH_UNITS_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" DRIVER_LIB=$(DRIVER_LIB) MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl $(RTL_FILES) > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	@python3 scripts/unit_cells.py $(SYNTH_UNITS_DIR)/unit_usage.txt $(SYNTH_DIR)/counts.txt

# Equivalence of the netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_DIR := $(BUILD)/eqcheck
EQ_BUDGET_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)')))]

EQ_NETLIST ?= $(SYNTH_NETLIST)

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { cat $(EQ_DIR)/ref.log; exit 1; }
	sed -E -e 's/\<scan_out,[[:space:]]*//' -e 's/,[[:space:]]*scan_out\)/)/' -e '/^[[:space:]]*output \[15:0\] scan_out;/d' \
	    -e 's/\.([A-Za-z0-9_]+)\(scan_out\[[0-9]+\]\)/.\1()/g' -e '/^[[:space:]]*assign scan_out/d' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/$(TOP).v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: $(EQ_LIBS)" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'sdi_clk', 'frl_clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log; exit $$status
