# Layout: floorplan, power grid and placement

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_FLOW    := flow/$(TOP)
LAYOUT_SDC     ?= $(CONSTRAINTS_DIR)/flow.sdc
LAYOUT_SDC_ALL := $(sort $(LAYOUT_SDC) $(CONSTRAINTS_DIR)/func.sdc constraints/flow.sdc constraints/func.sdc constraints/ports.sdc)
SCAN_SDC_ALL   := $(sort $(CONSTRAINTS_DIR)/func_scan.sdc constraints/func_scan.sdc)
SHIFT_SDC_ALL  := $(sort $(CONSTRAINTS_DIR)/shift.sdc constraints/shift.sdc)
LAYOUT_COMMON  := flow/lib.tcl $(LAYOUT_FLOW)/setup.tcl $(LAYOUT_SDC_ALL) $(LAYOUT_DIR)/settings
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/$(TOP).png

# Runs repeat exactly only at one thread count, so it is fixed here.
LAYOUT_THREADS := 4

# laypnr's own options, which the layout scripts add where OpenROAD has none.
# Repair keeps placed cells where they stand and the logic and pin order as
# they are, extraction hands its result to the timer directly, and the clock
# trees take no inverters. A tree given a list of buffers instead took 4,893
# hold buffers where this one took 3,733. Without -skip_pin_swap the repair
# after the tree rebuilt 20 cones of logic (RSZ-9903), which the frozen
# check against release 1.0 counts as 1,461 changed registers.
REPAIR_OPTIONS  := -skip_cell_moves -skip_pin_swap
EXTRACT_OPTIONS := -for_timing
CTS_OPTIONS     := -no_inverters

# A speed grade's settings, rewritten only when one changes
LAYOUT_SETTINGS := CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) TRUNK_LIST=$(TRUNK_LIST) SPARE_LIST=$(SPARE_LIST) \
                   FLOORPLAN_DIE="$(FLOORPLAN_DIE)" GRID_M8_PAIRS=$(GRID_M8_PAIRS) INGRESS_BAND=$(INGRESS_BAND) \
                   SCAN_GATE_GROUPS=$(SCAN_GATE_GROUPS)

$(LAYOUT_DIR)/settings: FORCE
	@mkdir -p $(dir $@)
	@echo '$(LAYOUT_SETTINGS)' | cmp -s - $@ || echo '$(LAYOUT_SETTINGS)' > $@

LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) \
              NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
              REPAIR_OPTIONS="$(REPAIR_OPTIONS)" EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)" \
              CTS_OPTIONS="$(CTS_OPTIONS)" LAYOUT_HOOKS=tools/hooks.tcl \
              $(LAYOUT_SETTINGS)

# Run one stage in laypnr, log it and time it
# $(1) stage, $(2) script, $(3) further settings
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(3) $(LAYOUT_ENV) laypnr -exit $(LAYOUT_FLOW)/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, log in $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; \
	sed -n '/^== $(1)/,$$p' $(LAYOUT_DIR)/logs/$(1).log
endef

.PHONY: floorplan place picture check-floorplan ci-place

floorplan: $(LAYOUT_DIR)/2_grid.odb
place: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/1_floorplan.stamp: $(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/scan_swap.tcl \
                                 $(wildcard pins/*.txt) FORCE
	$(stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.stamp
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_grid.stamp: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) $(LAYOUT_FLOW)/pdn.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/2_grid.odb: $(LAYOUT_DIR)/2_grid.stamp
	$(call layout_stage,2_grid,pdn)

$(LAYOUT_DIR)/3_gplace.stamp: $(LAYOUT_DIR)/2_grid.odb $(LAYOUT_COMMON) $(LAYOUT_FLOW)/global_place.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/3_gplace.odb: $(LAYOUT_DIR)/3_gplace.stamp
	$(call layout_stage,3_gplace,global_place)

$(LAYOUT_DIR)/4_place.stamp: $(LAYOUT_DIR)/3_gplace.odb $(LAYOUT_COMMON) $(LAYOUT_FLOW)/place.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.stamp
	$(call layout_stage,4_place,place)

# Check the floorplan on the placement before repair
check-floorplan: $(LAYOUT_DIR)/3_gplace.odb
	@echo "check: floorplan and scan of $(LAYOUT_DIR)/3_gplace.def"
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(LAYOUT_DIR)/3_gplace.def SPARE_LIST=$(SPARE_LIST) FLOORPLAN_DIE="$(FLOORPLAN_DIE)" INGRESS_BAND=$(INGRESS_BAND) \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|check|Error)' $(LAYOUT_DIR)/logs/check_floorplan.log; exit $$status

# The stages stop on constraint warnings, untimed paths and loose supplies.
ci-place: check-floorplan

# Draw the placed cells, macros and pins of the final layout in KLayout,
# since laypnr draws no pictures
picture: $(LAYOUT_PICTURE)

PYTHON_EXE ?= python3

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/6_final.odb $(LAYOUT_FLOW)/picture.py
	@echo "picture: $@"
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_PNG=$@ \
	    $(PYTHON_EXE) $(LAYOUT_FLOW)/picture.py > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/picture.log

# Scan, clock tree, routing and the final views

.PHONY: scan cts global-route route eco balance final gds

scan: $(LAYOUT_DIR)/5_1_scan.odb
cts: $(LAYOUT_DIR)/5_2_cts.odb
global-route: $(LAYOUT_DIR)/5_3_groute.odb
route: $(LAYOUT_DIR)/5_4_route.odb
eco: $(LAYOUT_DIR)/5_5_eco.odb
balance: $(LAYOUT_DIR)/5_6_balance.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/5_1_scan.stamp: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_COMMON) $(LAYOUT_FLOW)/scan_stitch.tcl \
                               $(LAYOUT_FLOW)/spares.tcl $(SPARE_LIST) FORCE
	$(stamp)

$(LAYOUT_DIR)/5_1_scan.odb: $(LAYOUT_DIR)/5_1_scan.stamp
	$(call layout_stage,5_1_scan,scan_stitch)

$(LAYOUT_DIR)/5_2_cts.stamp: $(LAYOUT_DIR)/5_1_scan.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/clock.tcl \
                              $(TRUNK_LIST) FORCE
	$(stamp)

$(LAYOUT_DIR)/5_2_cts.odb: $(LAYOUT_DIR)/5_2_cts.stamp
	$(call layout_stage,5_2_cts,clock)

$(LAYOUT_DIR)/5_3_groute.stamp: $(LAYOUT_DIR)/5_2_cts.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/route.tcl \
                                tools/hooks.tcl FORCE
	$(stamp)

# ROUTE_REPAIR=0 leaves out the repairs after routing, to give the ECO
# stage misses to mend. It is not part of the stamps: use it in a folder of
# its own (LAYOUT_DIR).
ROUTE_REPAIR ?= 1

$(LAYOUT_DIR)/5_3_groute.odb: $(LAYOUT_DIR)/5_3_groute.stamp
	$(call layout_stage,5_3_groute,route,LAYOUT_STEP=global ROUTE_REPAIR=$(ROUTE_REPAIR))

$(LAYOUT_DIR)/5_4_route.stamp: $(LAYOUT_DIR)/5_3_groute.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/route.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/5_4_route.odb: $(LAYOUT_DIR)/5_4_route.stamp
	$(call layout_stage,5_4_route,route,LAYOUT_STEP=detailed ROUTE_REPAIR=$(ROUTE_REPAIR))

# laypnr's own repair options for the ECO stage keep placed cells, logic
# and pin order where they stand and pad only the ends that miss hold.
# Without the hold option the trial layout of r07 took 362 hold buffers and
# 96 resized cells, where 28 buffers served.
ECO_SETUP_OPTIONS := -skip_cell_moves -skip_pin_swap
ECO_HOLD_OPTIONS  := -skip_cell_moves -hold_missed_only

$(LAYOUT_DIR)/5_5_eco.stamp: $(LAYOUT_DIR)/5_4_route.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(SHIFT_SDC_ALL) $(LAYOUT_FLOW)/eco.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/5_5_eco.odb: $(LAYOUT_DIR)/5_5_eco.stamp
	$(call layout_stage,5_5_eco,eco,ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)")

# Leaf balance of the other trees, one tree a stage
$(LAYOUT_DIR)/5_6_sdi.stamp: $(LAYOUT_DIR)/5_5_eco.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/balance.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/5_6_sdi.odb: $(LAYOUT_DIR)/5_6_sdi.stamp
	$(call layout_stage,5_6_sdi,balance,BALANCE_CLOCK=sdi_clk BALANCE_INPUT=5_5_eco BALANCE_OUTPUT=5_6_sdi)

$(LAYOUT_DIR)/5_6_frl.stamp: $(LAYOUT_DIR)/5_6_sdi.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/balance.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/5_6_frl.odb: $(LAYOUT_DIR)/5_6_frl.stamp
	$(call layout_stage,5_6_frl,balance,BALANCE_CLOCK=frl_clk BALANCE_INPUT=5_6_sdi BALANCE_OUTPUT=5_6_frl)

$(LAYOUT_DIR)/5_6_balance.stamp: $(LAYOUT_DIR)/5_6_frl.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/balance.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/5_6_balance.odb: $(LAYOUT_DIR)/5_6_balance.stamp
	$(call layout_stage,5_6_balance,balance,BALANCE_CLOCK=ring_clk BALANCE_INPUT=5_6_frl BALANCE_OUTPUT=5_6_balance)

$(LAYOUT_DIR)/6_final.stamp: $(LAYOUT_DIR)/5_6_balance.odb $(LAYOUT_COMMON) $(SCAN_SDC_ALL) $(LAYOUT_FLOW)/final.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.stamp
	$(call layout_stage,6_final,final)

# Views written beside the databases
$(LAYOUT_DIR)/3_gplace.v: $(LAYOUT_DIR)/3_gplace.odb
$(LAYOUT_DIR)/5_1_scan.chains: $(LAYOUT_DIR)/5_1_scan.odb
$(LAYOUT_DIR)/5_5_eco.def $(LAYOUT_DIR)/5_5_eco.rpt: $(LAYOUT_DIR)/5_5_eco.odb
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

# Merge the cell layouts into the routed DEF
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_FLOW)/gds.py
	@echo "layout: 6_final.gds"
	@PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(LAYOUT_DIR)/6_final.def GDS_OUT=$@ \
	    klayout -zz -r $(LAYOUT_FLOW)/gds.py > $(LAYOUT_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(LAYOUT_DIR)/logs/6_final_gds.log

# Hand-off views
# $(1) folder of the final views, $(2) hand-off folder
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN  = mkdir -p $(2)/logs; PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
               LAYOUT_DIR=$(1) HANDOFF_DIR=$(2) HANDOFF_NAME=$(HANDOFF_NAME) $(LAYOUT_SETTINGS)

define handoff_views
	@for view in abstract ss tt ff; do \
	    echo "handoff: $$view"; \
	    $(HANDOFF_RUN) HANDOFF_VIEW=$$view laypnr -exit $(LAYOUT_FLOW)/handoff.tcl \
	        > $(2)/logs/$$view.log 2>&1 || { tail -20 $(2)/logs/$$view.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    echo "handoff: $$mode constraints"; \
	    $(HANDOFF_RUN) HANDOFF_VIEW=$$mode laypnr -exit $(LAYOUT_FLOW)/handoff_sdc.tcl \
	        > $(2)/logs/$$mode.log 2>&1 || { tail -20 $(2)/logs/$$mode.log; exit 1; }; \
	    tail -1 $(2)/logs/$$mode.log; \
	done
	@cp $(1)/6_final.gds $(2)/$(HANDOFF_NAME).gds
	@cp $(1)/6_final.v $(2)/$(HANDOFF_NAME).v
	@cp $(1)/6_final.spef $(2)/$(HANDOFF_NAME).spef
	@ls $(2)
endef

.PHONY: handoff
handoff: $(LAYOUT_DIR)/6_final.gds $(LAYOUT_FLOW)/handoff.tcl $(LAYOUT_FLOW)/handoff_sdc.tcl
	$(call handoff_views,$(LAYOUT_DIR),$(HANDOFF_DIR))

# A LEF read from DEF lists the supply pins first, so the LEF's pin blocks
# are also compared in name order.
LEF_PINS_SORTED  = python3 -c 'import re, sys; \
    block = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S); \
    texts = [open(path).read() for path in sys.argv[1:]]; \
    forms = [(block.sub("", text), sorted(match.group(0) for match in block.finditer(text))) for text in texts]; \
    sys.exit(0 if forms[0] == forms[1] else 1)'

# Metal-only fix with spare cells
# A fix edits the final database with an edits file, unroutes the nets whose
# pins change and routes them alone from the patched DEF, with every other
# net held as special wiring. The splice puts their new wiring into the
# patched DEF and fails on any other difference from the released DEF. The
# fix's views go to a folder of its own.
#
# The released layout is built here only where it is missing, and never
# rebuilt for a fix. A fix with a base hash checks it instead.
METAL_ECO_DIR      ?= $(BUILD)/eco/spare-trial
METAL_ECO_EDITS    ?= eco/spare_trial/edits.tcl
METAL_ECO_BASE     ?=
METAL_ECO_BASE_DEF ?= $(LAYOUT_DIR)/6_final.def
METAL_ECO_NEEDS    := $(if $(wildcard $(METAL_ECO_BASE_DEF)),,$(LAYOUT_DIR)/6_final.def)
METAL_ECO_FILES    := $(LAYOUT_COMMON) constraints/func_scan.sdc spares/spares.txt \
                      $(LAYOUT_FLOW)/metal_eco.tcl $(LAYOUT_FLOW)/metal_eco_route.tcl scripts/metal_eco_splice.py

# laypnr's own check for opens, dead ends and rings, which the ECO scripts
# call by this name
WIRING_CHECK := check_wiring

# Run one step of a fix in laypnr
# $(1) folder, $(2) edits, $(3) step, $(4) script, $(5) log
metal_eco_step = $(LAYOUT_ENV) WIRING_CHECK=$(WIRING_CHECK) ECO_DIR=$(1) METAL_ECO_EDITS=$(2) METAL_ECO_STEP=$(3) \
    laypnr -exit $(4) > $(1)/logs/$(5).log 2>&1 \
    || { tail -30 $(1)/logs/$(5).log; rm -f $(1)/6_final.def; echo "layout: metal-only fix failed, log in $(1)/logs/$(5).log"; exit 1; }

# Make a fix
# $(1) folder, $(2) edits, $(3) base hash or nothing
define metal_eco
	@mkdir -p $(1)/logs
	@rm -f $(1)/6_*
	@echo "layout: metal-only fix $(2) in $(1)"
	@$(if $(3),sed 's|  .*|  $(METAL_ECO_BASE_DEF)|' $(3) | sha256sum --check --quiet \
	    || { echo "layout: $(METAL_ECO_BASE_DEF) does not match $(3) and no fix is made"; exit 1; }; \
	    echo "layout: $(METAL_ECO_BASE_DEF) matches $(3)",echo "layout: no base hash is given and $(METAL_ECO_BASE_DEF) is taken as it is")
	@start=$$(date +%s); \
	$(call metal_eco_step,$(1),$(2),edit,$(LAYOUT_FLOW)/metal_eco.tcl,6_1_edit); \
	$(call metal_eco_step,$(1),$(2),route,$(LAYOUT_FLOW)/metal_eco_route.tcl,6_2_route); \
	python3 scripts/metal_eco_splice.py --base $(METAL_ECO_BASE_DEF) --eco-dir $(1) \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(1)/logs/6_3_splice.log 2>&1 \
	    || { cat $(1)/logs/6_3_splice.log; rm -f $(1)/6_final.def; echo "layout: metal-only fix failed in the splice"; exit 1; }; \
	$(call metal_eco_step,$(1),$(2),load,$(LAYOUT_FLOW)/metal_eco.tcl,6_4_load); \
	$(call metal_eco_step,$(1),$(2),final,$(LAYOUT_FLOW)/metal_eco.tcl,6_5_final); \
	grep -h '^eco:' $(addprefix $(1)/logs/,6_1_edit.log 6_2_route.log 6_3_splice.log 6_5_final.log); \
	echo "layout: metal-only fix took $$(( $$(date +%s) - start )) s, $$(sha256sum $(1)/6_final.def)"
endef

.PHONY: metal-eco

metal-eco: $(METAL_ECO_NEEDS)
	$(call metal_eco,$(METAL_ECO_DIR),$(METAL_ECO_EDITS),$(METAL_ECO_BASE))

# Clock tree on two placements
# The clock stage runs on release 1.0's scan-stage database and on this
# layout's, and stops after the tree. Their trees must agree within 5 ps.
SWING_DIR       ?= $(BUILD)/swing
SWING_CLOCK_SCRIPT ?= $(LAYOUT_FLOW)/clock.tcl
SWING_BASE_SCAN := $(BUILD)/release-1.0/source/build/layout/5_1_scan.odb

.PHONY: clock-swing
clock-swing: $(LAYOUT_DIR)/5_1_scan.odb $(BUILD)/release-1.0/6_final.def
	@for placement in release-1.0 current; do \
	    dir=$(SWING_DIR)/$$placement; rm -rf $$dir; mkdir -p $$dir/logs; \
	    if [ $$placement = release-1.0 ]; then scan=$(SWING_BASE_SCAN); else scan=$(LAYOUT_DIR)/5_1_scan.odb; fi; \
	    ln -s $$(realpath $$scan) $$dir/5_1_scan.odb; \
	    echo "swing: tree on the $$placement placement"; \
	    $(LAYOUT_ENV) LAYOUT_DIR=$$dir CLOCK_TREE_ONLY=1 laypnr -exit $(SWING_CLOCK_SCRIPT) \
	        > $$dir/logs/5_2_tree.log 2>&1 || { tail -20 $$dir/logs/5_2_tree.log; exit 1; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$$dir/5_2_tree.def CHECK_SDC=constraints/func.sdc CHECK_CORNER=ss \
	        CHECK_TSV=$$dir/levels_ss.tsv openroad -threads 2 -no_init -no_splash -exit scripts/clock_levels.tcl \
	        > $$dir/levels_ss.log 2>&1 || { tail -5 $$dir/levels_ss.log; exit 1; }; \
	    tail -1 $$dir/levels_ss.log; \
	done
	@python3 scripts/clock_swing.py $(SWING_DIR)/release-1.0 $(SWING_DIR)/current
