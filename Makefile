# yampa-frl build

TOP      := frl_bridge
THREADS  ?= 8
export THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

MAIN_RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

# Speed grades
# The 1.0625 GHz block builds in build/. GRADE=fast builds the 1.33 GHz
# grade in build/fast and GRADE=lp the power-recovery revision in build/lp,
# with the same scripts, from the settings in grades/NAME/grade.mk. The
# settings below are those of the 1.0625 GHz block.
BUILD_ROOT := build
GRADE      ?=
BUILD      := $(BUILD_ROOT)$(if $(GRADE),/$(GRADE))
ifneq ($(GRADE),)
GRADE_FILE := grades/$(GRADE)/grade.mk
include $(GRADE_FILE)
endif
RTL_FILES       ?= $(SRC_RTL_FILES)
CONSTRAINTS_DIR ?= constraints
TRUNK_LIST      ?= trunk/core_clk.txt
SPARE_LIST      ?= spares/spares.txt
FLOORPLAN_DIE   ?= 246.24 123.12
GRID_M8_PAIRS   ?= 0
SIGNOFF_CONFIG  ?= signoff/$(TOP).toml
HANDOFF_NAME    ?= $(TOP)
CORE_PERIOD_PS  ?= 941.176

# Each link's ingress FIFO is held to the west band during global placement,
# as the floorplan plans. Left to the placer, the block's synthesis of the
# deskew fix drew the FIFOs into the reassembly channels, and core_clk read
# 45.6 ps of skew and 292.3 ps of insertion at SS against 41.4 and 288.0 ps
# with the band (run r50), as in the 1.33 GHz grade (run r34). The revision
# sets INGRESS_BAND=0.
INGRESS_BAND    ?= 1

.PHONY: all synth floorplan place route final signoff ci clean
all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when its inputs' content changes and not when only their dates do.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:

# Sources of the released function
# rtl/ and tb/ hold release 1.2. The status fix and the deskew fix are
# patches in eco/, applied in that order to a copy under the build folder,
# which every configuration synthesizes and tests.
SRC_DIR       := $(BUILD_ROOT)/src
FIX_PATCHES   := eco/status_fix/rtl.patch eco/status_fix/tb.patch
DESKEW_PATCHES := eco/deskew_fix/rtl.patch eco/deskew_fix/tb.patch
SRC_PATCHES   := $(FIX_PATCHES) $(DESKEW_PATCHES)
SRC_RTL_FILES  = $(addprefix $(SRC_DIR)/,$(MAIN_RTL_FILES))

# Power-recovery revision: its build folders and sources
# Its clock gates are a patch made on the status fix's sources, so it goes
# in ahead of the deskew fix.
LP_DIR        := $(BUILD_ROOT)/lp
LP_SRC        := $(LP_DIR)/src
LP_PATCH      := grades/lp/rtl.patch
LP_PATCHES    := $(FIX_PATCHES) $(LP_PATCH) $(DESKEW_PATCHES)
LP_RTL_FILES   = $(addprefix $(LP_SRC)/,$(MAIN_RTL_FILES))
LP_CELL_MODEL := grades/lp/models/icg_x4_model.sv

include tools/synth.mk
include tools/layout.mk
include tb/bench.mk
include checks.mk
include estimates.mk
include tools/checks.mk
include tests/formal/lp_gates.mk

# Landing checks
# Four chains run side by side, each with its share of the threads: the
# function checks of the 1.0625 GHz block, its flow through placement, the
# grade's and the revision's. The patched sources are made first, because
# every chain reads them, and no chain makes them again. Within a chain the order matters: the bench runs first, because
# everything after it is worth little if the RTL is wrong.
CI_CHAINS  := ci-chain-function ci-chain-main ci-chain-fast ci-chain-lp
CI_THREADS ?= 4
CI_LOGS    := $(BUILD_ROOT)/ci

.PHONY: ci-chain-function ci-chain-main ci-chain-fast ci-chain-lp

ci: $(SRC_DIR)/applied $(LP_SRC)/applied
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_CHAINS)) chains side by side, $(CI_THREADS) threads each, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	for chain in $(CI_CHAINS); do \
	    ( $(MAKE) --no-print-directory -j1 -o $(SRC_DIR)/applied -o $(LP_SRC)/applied $$chain THREADS=$(CI_THREADS) \
	        > $(CI_LOGS)/$$chain.log 2>&1; \
	      echo $$? > $(CI_LOGS)/$$chain.status; echo "ci: $$chain ended after $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait; \
	failed=0; \
	for chain in $(CI_CHAINS); do \
	    echo "== $$chain"; cat $(CI_LOGS)/$$chain.log; \
	    if [ "$$(cat $(CI_LOGS)/$$chain.status)" = 0 ]; then echo "ci: $$chain passed"; \
	    else echo "ci: $$chain FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $(words $(CI_CHAINS)) - failed )) passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed = 0

ci-chain-function: ci-function
ci-chain-main: synth equivalence ci-place equivalence-placed ci-early check-floorplan
ci-chain-fast: ci-fast-function ci-fast
ci-chain-lp: ci-lp-function ci-lp

# A patch that no longer applies, a weakened case or a surviving mutant
# fails here.
ci-function: $(SRC_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j $(THREADS)

# Prove the last netlist of the placement flow, with its scan flops, too
equivalence-placed: ci-place
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/3_gplace.v

# The early run reads the scan link bounds, which name the lockup latches, so
# it judges the database after stitching.
ci-early: ci-place $(LAYOUT_DIR)/5_1_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_1_scan.def --out $(BUILD)/signoff/ci-early -j $(THREADS)

# The 1.33 GHz grade: its design list, bench and mutants on the patched RTL
# at 750 ps, then synthesis and placement at 750 ps with the early check,
# the equivalence proofs and the floorplan check
ci-fast-function: $(SRC_DIR)/applied
	$(FAST) grade-design-check
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-fast-function -j $(THREADS)

ci-fast: $(SRC_DIR)/applied
	$(FAST) synth equivalence ci-place equivalence-placed ci-early

# The revision: its design list, bench, mutants and gate proofs on its RTL,
# then synthesis and placement with the early check and the equivalence
# proofs
ci-lp-function: $(LP_SRC)/applied
	$(LP) lp-design-check
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-lp-function -j $(THREADS)
	$(LP) lp-gate-proof lp-gate-proof-negative

ci-lp: $(LP_SRC)/applied
	$(LP) synth equivalence ci-place equivalence-placed ci-early

# Whole sign-off from the sources
# The command's verdict comes first; the project's own checks then run
# whatever it said, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures. Each final DEF is checked against its hash on the way
# by grade-final-check.
OWN_CHECKS := check-floorplan spares-check check-spares trunk-check power-sources-check clock-tree slvt-share hold-share \
              latency latency-routed xcheck xcheck-routed scan-shift shift-clock-window \
              handoff-check gate-proof grade-final-check

signoff: gds handoff release-base fast lp
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_SPEF=$(LAYOUT_DIR)/6_final.spef || status=1; \
	$(MAKE) fast-signoff-run || status=1; \
	$(MAKE) lp-signoff-run || status=1; \
	if [ $$status = 0 ]; then echo "signoff: command and own checks passed, the 1.0625 GHz block; the 1.33 GHz grade and the revision as above"; \
	else echo "signoff: failures above"; fi; \
	exit $$status

# Final DEF of the 1.0625 GHz block with the deskew fix
GRADE_FINAL_HASH ?= eco/deskew_fix/main.sha256

# The 1.33 GHz grade
# Every rule and script of the grade is the one that builds release 1.2, run
# by a sub-make with GRADE=fast and the settings of grades/fast/grade.mk. Its
# frozen check and its abstract check start from the 1.0625 GHz block's
# final layout and views. Until the grade is
# closed, an own check that fails is open where tb/pending lists it under
# frl_bridge_fast/CHECK, and fails otherwise. FAST_SIGNOFF_FLAGS passes flags
# to its sign-off run alone.
FAST            := $(MAKE) --no-print-directory GRADE=fast
FAST_CONFIG     := signoff/$(TOP)_fast.toml
FAST_OWN_CHECKS := check-floorplan spares-check check-spares trunk-check power-sources-check clock-tree slvt-share \
                   hold-share latency latency-routed xcheck xcheck-routed scan-shift shift-clock-window handoff-check \
                   grade-abstract-check grade-final-check reset-fanout
FAST_CHECK_LOGS := $(BUILD_ROOT)/fast/checks/own

.PHONY: fast fast-signoff fast-signoff-run grade-design-check

fast: gds handoff
	$(FAST) gds handoff

fast-signoff: fast fast-signoff-run

fast-signoff-run:
	@mkdir -p $(FAST_CHECK_LOGS)
	@status=0; \
	signoff run $(FAST_CONFIG) -j $(THREADS) $(FAST_SIGNOFF_FLAGS) || status=1; \
	for check in $(FAST_OWN_CHECKS); do \
	    $(FAST) -k $$check CHECK_SPEF=$(BUILD_ROOT)/fast/layout/6_final.spef > $(FAST_CHECK_LOGS)/$$check.log 2>&1; \
	    result=$$?; grep -v '^make' $(FAST_CHECK_LOGS)/$$check.log; \
	    if [ $$result = 0 ]; then echo "fast: $$check passed"; \
	    elif grep -q "^$(TOP)_fast/$$check " tb/pending 2>/dev/null; then echo "fast: $$check failed, open in tb/pending"; \
	    else echo "fast: $$check FAILED"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "1.33 GHz grade: command passed or open, own checks passed or open"; \
	else echo "1.33 GHz grade: failures above"; fi; \
	exit $$status

# The power-recovery revision
# Built and judged like the grade, by a sub-make with GRADE=lp and the
# settings of grades/lp/grade.mk, from the 1.0625 GHz block's final DEF as
# its frozen start. Until the revision is closed, an own check that fails is
# open where tb/pending lists it under frl_bridge_lp/CHECK.
LP              := $(MAKE) --no-print-directory GRADE=lp
LP_CONFIG       := signoff/$(TOP)_lp.toml
LP_OWN_CHECKS   := lp-design-check check-floorplan spares-check check-spares trunk-check power-sources-check clock-tree \
                   slvt-share hold-share latency latency-routed xcheck xcheck-routed scan-shift shift-clock-window \
                   handoff-check grade-abstract-check gating-checks macro-lead lp-gate-proof lp-gate-proof-negative \
                   gate-count-routed gate-count-held-open grade-final-check
LP_CHECK_LOGS   := $(BUILD_ROOT)/lp/checks/own

.PHONY: lp lp-signoff lp-signoff-run

lp: gds handoff
	$(LP) gds handoff

lp-signoff: lp lp-signoff-run

lp-signoff-run:
	@mkdir -p $(LP_CHECK_LOGS)
	@status=0; \
	signoff run $(LP_CONFIG) -j $(THREADS) $(LP_SIGNOFF_FLAGS) || status=1; \
	for check in $(LP_OWN_CHECKS); do \
	    $(LP) -k $$check CHECK_SPEF=$(BUILD_ROOT)/lp/layout/6_final.spef > $(LP_CHECK_LOGS)/$$check.log 2>&1; \
	    result=$$?; grep -v '^make' $(LP_CHECK_LOGS)/$$check.log; \
	    if [ $$result = 0 ]; then echo "lp: $$check passed"; \
	    elif grep -q "^$(TOP)_lp/$$check " tb/pending 2>/dev/null; then echo "lp: $$check failed, open in tb/pending"; \
	    else echo "lp: $$check FAILED"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "power-recovery revision: command passed or open, own checks passed or open"; \
	else echo "power-recovery revision: failures above"; fi; \
	exit $$status

# The grade's design list is the 1.0625 GHz block's with the grade's core
# period
grade-design-check: $(SRC_DIR)/applied
	@test -n "$(GRADE_DESIGN)" || { echo "grade-design-check: run with GRADE set"; exit 1; }
	@python3 -c 'import json, sys; \
	    main = json.load(open("design.json")); grade = json.load(open("$(GRADE_DESIGN)")); \
	    [clock.update(period_ns=$(CORE_PERIOD_PS) / 1000.0, target_ns=$(CORE_PERIOD_PS) / 1000.0) \
	        for clock in main["clocks"] if clock["port"] == "core_clk"]; \
	    sys.exit(0 if main == grade else "grade-design-check: $(GRADE_DESIGN) is not design.json at $(CORE_PERIOD_PS) ps")'
	@echo "grade-design-check: $(GRADE_DESIGN) is the 1.0625 GHz block's design list at $(CORE_PERIOD_PS) ps"

# The released layout's final DEF
# A later job on a released layout, such as a metal-only fix, starts from a
# layout that rebuilds to the hash taken at the release. The layout is
# rebuilt where it is stale, and the check fails on any other DEF.
.PHONY: grade-final-check

grade-final-check: $(LAYOUT_DIR)/6_final.def
	@test -s "$(GRADE_FINAL_HASH)" || { echo "grade-final-check: no hash file $(GRADE_FINAL_HASH)"; exit 1; }
	@sed 's|  .*|  $(LAYOUT_DIR)/6_final.def|' $(GRADE_FINAL_HASH) | sha256sum --check --quiet \
	    && echo "grade-final-check: $(LAYOUT_DIR)/6_final.def matches $(GRADE_FINAL_HASH)" \
	    || { echo "grade-final-check: $(LAYOUT_DIR)/6_final.def differs from $(GRADE_FINAL_HASH)"; exit 1; }

# Released databases
# The frozen check compares the final layout with the last release's. A
# release's final DEF is rebuilt from its commit in a folder of its own,
# with the commit's own Makefile and a clean make environment, and must
# match the hash taken when it was released. A shallow clone lacks the
# commits and fails here.
RELEASE_COMMIT_1.0 := 92068af1ecafbb4cc9ec867682d81f3f63dd1082
RELEASE_SHA256_1.0 := 5098404d9084735a2e73cdd97efd4acbfcd6c936fe8e5e5a20473e5056f864cf
RELEASE_COMMIT_1.1 := 8c58e2531edea34eecbfad5f8a56a8009527fccb
RELEASE_SHA256_1.1 := 487df62e405579648949479200c5f08ccb3241ec98cf95f5fa4abaaa60b6b476
RELEASE_COMMIT_1.2 := a7ced5ddc8adf7d1232a9356c324b26bac774929
RELEASE_SHA256_1.2 := 0d64b3e01fcac33a09cdbd969337c3c4706eb6c7b0b848b1fdee2894033a733d
RELEASE_BASE       := 1.1

.PHONY: release-base release-1.0 release-1.1 release-1.2
release-base: release-$(RELEASE_BASE)
release-1.0: $(BUILD)/release-1.0/6_final.def
release-1.1: $(BUILD)/release-1.1/6_final.def
release-1.2: $(BUILD)/release-1.2/6_final.def

$(BUILD)/release-%/6_final.def:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no such release"; exit 1; }
	@echo "release $*: building commit $(RELEASE_COMMIT_$*) in $(BUILD)/release-$*/source"
	@rm -rf $(BUILD)/release-$* && mkdir -p $(BUILD)/release-$*/source
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} \
	    || { echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this clone"; exit 1; }
	@git archive $(RELEASE_COMMIT_$*) | tar -x -C $(BUILD)/release-$*/source
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u THREADS $(MAKE) -C $(BUILD)/release-$*/source gds \
	    > $(BUILD)/release-$*/build.log 2>&1 \
	    || { tail -20 $(BUILD)/release-$*/build.log; echo "release $*: build failed"; exit 1; }
	@echo "$(RELEASE_SHA256_$*)  $(BUILD)/release-$*/source/build/layout/6_final.def" | sha256sum -c --quiet \
	    || { echo "release $*: final DEF differs from the released one"; exit 1; }
	@cp $(BUILD)/release-$*/source/build/layout/6_final.def $@
	@echo "release $*: $@ matches the released hash"

# Patched sources
# The fixes' RTL and bench changes are patches, applied to copies of rtl/
# and tb/ under the build folder, so release 1.2's sources stay as they are.
# A patch that no longer applies exactly stops the build. design.json must
# be release 1.3's design list (eco/status_fix/design.json) on these copies.
.PHONY: sources lp-sources lp-design-check

sources: $(SRC_DIR)/applied

$(SRC_DIR)/inputs.stamp: $(MAIN_RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/models/*.sv) $(SRC_PATCHES) \
                         design.json eco/status_fix/design.json FORCE
	$(stamp)

$(SRC_DIR)/applied: $(SRC_DIR)/inputs.stamp
	@rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb
	@mkdir -p $(SRC_DIR)
	@cp -r rtl tb $(SRC_DIR)/
	@for patch in $(SRC_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SRC_DIR) < $$patch \
	        || { echo "sources: $$patch does not apply"; exit 1; }; \
	    echo "sources: applied $$patch"; \
	done
	@python3 -c 'import json, sys; \
	    main = json.load(open("design.json")); fix = json.load(open("eco/status_fix/design.json")); \
	    move = lambda path: path.replace("build/eco/status_fix/src/", "$(SRC_DIR)/"); \
	    fix["files"] = [move(path) for path in fix["files"]]; \
	    fix["bench"]["files"] = [move(path) for path in fix["bench"]["files"]]; \
	    sys.exit(0 if main == fix else "sources: design.json is not the release 1.3 design list on $(SRC_DIR)")'
	@touch $@

$(SRC_RTL_FILES): $(SRC_DIR)/applied ;

# Power-recovery revision
# The revision's clock gates are a patch of their own, applied to a copy of
# rtl/ and tb/ after the status fix's patches and before the deskew fix's.
# Its design list is the main one with the copies' paths and the model of
# the larger clock gate cell.
lp-sources: $(LP_SRC)/applied

$(LP_SRC)/inputs.stamp: $(MAIN_RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/models/*.sv) $(LP_PATCHES) \
                        design.json grades/lp/design.json FORCE
	$(stamp)

$(LP_SRC)/applied: $(LP_SRC)/inputs.stamp
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch \
	        || { echo "revision: $$patch does not apply"; exit 1; }; \
	    echo "revision: applied $$patch"; \
	done
	@$(MAKE) --no-print-directory lp-design-check
	@touch $@

$(LP_RTL_FILES): $(LP_SRC)/applied ;

lp-design-check:
	@python3 -c 'import json, sys; \
	    main = json.load(open("design.json")); lp = json.load(open("grades/lp/design.json")); \
	    move = lambda path: path.replace("$(SRC_DIR)/", "$(LP_SRC)/"); \
	    main["files"] = [move(path) for path in main["files"]]; \
	    bench = [move(path) for path in main["bench"]["files"]]; \
	    model = [index for index, path in enumerate(bench) if path.endswith("/icg_model.sv")]; \
	    main["bench"]["files"] = bench[:model[0] + 1] + ["$(LP_CELL_MODEL)"] + bench[model[0] + 1:]; \
	    sys.exit(0 if main == lp else "lp-design-check: grades/lp/design.json is not design.json on the revision")'
	@echo "lp-design-check: grades/lp/design.json is the main design list on the revision's sources"

# Pin orders
# The lists in pins/ are generated, and the floorplan check holds them to
# the generator.
.PHONY: pins pins-check
pins:
	tclsh scripts/pin_order.tcl write

pins-check:
	tclsh scripts/pin_order.tcl check

# Spare cells
# The list in spares/ is generated from the placement before the spares
# are laid in, which the release keeps as it was. spares-check regenerates
# it and fails on a difference.
SPARE_DEF := $(LAYOUT_DIR)/4_place.def

.PHONY: spares spares-check
spares: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(dir $(SPARE_LIST))
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) \
	    openroad -no_init -no_splash -exit scripts/spare_list.tcl 2>&1 | grep -v '^\[INFO'

spares-check: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(BUILD)/checks/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(BUILD)/checks/spares.txt \
	    openroad -no_init -no_splash -exit scripts/spare_list.tcl > $(BUILD)/checks/logs/spares.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/logs/spares.log; exit 1; }
	@diff $(SPARE_LIST) $(BUILD)/checks/spares.txt > /dev/null \
	    && echo "spares: $(SPARE_LIST) matches its generator on $(SPARE_DEF)" \
	    || { echo "spares: $(SPARE_LIST) differs from its generator, regenerate it"; exit 1; }

# core_clk trunk
# The list in trunk/ is generated from the scan-stage layout, whose sinks
# set the taps, and the clock stage builds the trunk from it. trunk-check
# regenerates it and fails on a difference.
TRUNK_DEF := $(LAYOUT_DIR)/5_1_scan.def

.PHONY: trunk trunk-check
trunk: $(LAYOUT_DIR)/5_1_scan.odb
	@mkdir -p $(dir $(TRUNK_LIST))
	@PLATFORM_DIR=$(PLATFORM_DIR) TRUNK_DEF=$(TRUNK_DEF) TRUNK_LIST=$(TRUNK_LIST) \
	    openroad -no_init -no_splash -exit scripts/trunk_list.tcl 2>&1 | grep -v '^\[INFO'

trunk-check: $(LAYOUT_DIR)/5_1_scan.odb
	@mkdir -p $(BUILD)/checks/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) TRUNK_DEF=$(TRUNK_DEF) TRUNK_LIST=$(BUILD)/checks/core_clk.txt \
	    openroad -no_init -no_splash -exit scripts/trunk_list.tcl > $(BUILD)/checks/logs/trunk.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/logs/trunk.log; exit 1; }
	@diff $(TRUNK_LIST) $(BUILD)/checks/core_clk.txt > /dev/null \
	    && echo "trunk: $(TRUNK_LIST) matches its generator on $(TRUNK_DEF)" \
	    || { echo "trunk: $(TRUNK_LIST) differs from its generator, regenerate it"; exit 1; }

# Trial metal-only fix
# Not part of a release: it shows on a scratch copy that a spare inverter
# pair can go into a net with new wires alone, and is the start of the next
# metal-only fix. The frozen check holds the cells and their places to the
# final layout, and the equivalence checks hold the function.
.PHONY: spare-trial
spare-trial: metal-eco
	signoff run eco/spare_trial/frl_bridge_spare_trial.toml --only frozen,equiv,rtl,routing \
	    --out $(BUILD)/signoff/spare-trial -j $(THREADS)

# Clock tree picture
# The core_clk tree over the final layout, one colour a level, with its gates
# and the buffers of the macro clock pins
CLOCK_PICTURE := $(LAYOUT_DIR)/clock_tree.png

.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $(LAYOUT_DIR)/6_final.def $(LAYOUT_FLOW)/clock_picture.py
	@echo "clock picture: $@"
	@mkdir -p $(LAYOUT_DIR)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PICTURE_DEF=$< CLOCK_PICTURE_PNG=$@ \
	    $(PYTHON_EXE) $(LAYOUT_FLOW)/clock_picture.py > $(LAYOUT_DIR)/logs/clock_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/clock_picture.log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/clock_picture.log

# The committed bump points must match the grid of the final layout
power-sources-check: $(LAYOUT_DIR)/6_final.def
	@python3 scripts/power_sources.py $< 2>/dev/null | grep -v '^#' | diff <(grep -v '^#' signoff/$(TOP).power.toml) - \
	    && echo "power sources: signoff/$(TOP).power.toml matches $<" \
	    || { echo "power sources: signoff/$(TOP).power.toml is stale, regenerate it"; exit 1; }

power-sources-check: SHELL := /bin/bash

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/sim
include tools/counts.mk
