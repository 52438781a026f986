# yampa-frl build

TOP      := frl_bridge
BUILD    := build
THREADS  ?= 8
export THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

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

include tools/synth.mk
include tools/layout.mk
include tb/bench.mk
include checks.mk
include tools/checks.mk

# Landing checks
# The order matters: the bench runs first because everything after it is
# worth little if the RTL is wrong.
SIGNOFF_CONFIG := signoff/$(TOP).toml

ci: ci-function synth equivalence ci-place equivalence-placed ci-early check-floorplan
	@echo "ci: 7 passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j $(THREADS)

# Prove the last netlist of the placement flow, with its scan flops, too
equivalence-placed: ci-place
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/3_gplace.v

# The early run reads the scan link bounds, which name the lockup latches, so
# it judges the database after stitching.
ci-early: ci-place $(LAYOUT_DIR)/5_1_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_1_scan.def --out $(BUILD)/signoff/ci-early -j $(THREADS)

# Whole sign-off from the sources
# The command's verdict comes first; the project's own checks then run
# whatever it said, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
OWN_CHECKS := check-floorplan spares-check check-spares power-sources-check clock-tree slvt-share hold-share \
              latency latency-routed xcheck xcheck-routed scan-shift shift-clock-window \
              handoff-check

signoff: gds handoff release-base
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) CHECK_SPEF=$(LAYOUT_DIR)/6_final.spef || status=1; \
	if [ $$status = 0 ]; then echo "signoff: command and own checks passed"; else echo "signoff: failures above"; fi; \
	exit $$status

# Release 1.0 database
# The frozen check compares the final layout with release 1.0's. Its final
# DEF is rebuilt from that commit in a folder of its own, with the commit's
# own Makefile and a clean make environment, and must match the hash taken
# when it was released. A shallow clone lacks the commit and fails here.
RELEASE_BASE        := 1.0
RELEASE_BASE_COMMIT := 92068af1ecafbb4cc9ec867682d81f3f63dd1082
RELEASE_BASE_SHA256 := 5098404d9084735a2e73cdd97efd4acbfcd6c936fe8e5e5a20473e5056f864cf
RELEASE_BASE_DIR    := $(BUILD)/release-$(RELEASE_BASE)
RELEASE_BASE_DEF    := $(RELEASE_BASE_DIR)/6_final.def

.PHONY: release-base
release-base: $(RELEASE_BASE_DEF)

$(RELEASE_BASE_DEF):
	@echo "release $(RELEASE_BASE): building commit $(RELEASE_BASE_COMMIT) in $(RELEASE_BASE_DIR)/source"
	@rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_DIR)/source
	@git cat-file -e $(RELEASE_BASE_COMMIT)^{commit} \
	    || { echo "release $(RELEASE_BASE): commit $(RELEASE_BASE_COMMIT) is not in this clone"; exit 1; }
	@git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE_DIR)/source
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u THREADS $(MAKE) -C $(RELEASE_BASE_DIR)/source gds \
	    > $(RELEASE_BASE_DIR)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_BASE_DIR)/build.log; echo "release $(RELEASE_BASE): build failed"; exit 1; }
	@echo "$(RELEASE_BASE_SHA256)  $(RELEASE_BASE_DIR)/source/build/layout/6_final.def" | sha256sum -c --quiet \
	    || { echo "release $(RELEASE_BASE): final DEF differs from the released one"; exit 1; }
	@cp $(RELEASE_BASE_DIR)/source/build/layout/6_final.def $@
	@echo "release $(RELEASE_BASE): $@ matches the released hash"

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
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$(SPARE_DEF) SPARE_LIST=spares/spares.txt \
	    openroad -no_init -no_splash -exit scripts/spare_list.tcl 2>&1 | grep -v '^\[INFO'

spares-check: $(LAYOUT_DIR)/4_place.odb
	@mkdir -p $(BUILD)/checks/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(BUILD)/checks/spares.txt \
	    openroad -no_init -no_splash -exit scripts/spare_list.tcl > $(BUILD)/checks/logs/spares.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/logs/spares.log; exit 1; }
	@diff spares/spares.txt $(BUILD)/checks/spares.txt > /dev/null \
	    && echo "spares: spares/spares.txt matches its generator on $(SPARE_DEF)" \
	    || { echo "spares: spares/spares.txt differs from its generator, regenerate it"; exit 1; }

# Trial metal-only fix
# Not part of a release: it shows on a scratch copy that a spare inverter
# pair can go into a net with new wires alone, and is the start of the next
# metal-only fix. The frozen check holds the cells and their places to the
# final layout, and the equivalence checks hold the function.
.PHONY: spare-trial
spare-trial: metal-eco
	signoff run eco/spare_trial/frl_bridge_spare_trial.toml --only frozen,equiv,rtl,routing \
	    --out $(BUILD)/signoff/spare-trial -j $(THREADS)

# The committed bump points must match the grid of the final layout
power-sources-check: $(LAYOUT_DIR)/6_final.def
	@python3 scripts/power_sources.py $< 2>/dev/null | diff signoff/$(TOP).power.toml - \
	    && echo "power sources: signoff/$(TOP).power.toml matches $<" \
	    || { echo "power sources: signoff/$(TOP).power.toml is stale, regenerate it"; exit 1; }

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/sim
