# Layout checks of the project's own targets

CHECK_DEF    ?= $(LAYOUT_DIR)/6_final.def
CHECK_SPEF   ?=
CHECK_SDC    ?= constraints/func.sdc
CHECK_LOGS   := $(BUILD)/checks/logs
CHECK_LAYOUT := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) \
                openroad -threads 2 -no_init -no_splash -exit

# Run one script, keep its log and show its own lines
define layout_check
	@mkdir -p $(CHECK_LOGS)
	@echo "check: $(1) of $(CHECK_DEF)"
	@$(2) $(CHECK_LAYOUT) scripts/$(1).tcl > $(CHECK_LOGS)/$(3).log 2>&1; \
	    status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING STA-1212\]' $(CHECK_LOGS)/$(3).log; exit $$status
endef

.PHONY: layout-checks slvt-share hold-share check-spares clock-tree clock-tree-ss clock-tree-tt clock-tree-ff

layout-checks: slvt-share hold-share clock-tree

slvt-share:
	$(call layout_check,slvt_share,,slvt_share)

hold-share:
	$(call layout_check,hold_share,,hold_share)

# Spare cells at their listed places, tied and unloaded
check-spares:
	$(call layout_check,check_spares,,check_spares)

# Measure every corner, also after one has failed, with make -k
clock-tree: clock-tree-ss clock-tree-tt clock-tree-ff

clock-tree-ss clock-tree-tt clock-tree-ff: clock-tree-%:
	$(call layout_check,clock_tree,CHECK_CORNER=$* CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF),clock_tree_$*)

# Spread of the ingress units, their sdi_clk tree and their wire
# Both corners share one session, so the kit's notes on cells that differ
# between its SS and FF libraries are left out of the output as well.
UNIT_SPREAD_SPEF = $(or $(CHECK_SPEF),$(LAYOUT_DIR)/6_final.spef)

.PHONY: unit-spread

unit-spread:
	@mkdir -p $(CHECK_LOGS)
	@echo "check: unit_spread of $(CHECK_DEF)"
	@CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(UNIT_SPREAD_SPEF) $(CHECK_LAYOUT) scripts/unit_spread.tcl \
	    > $(CHECK_LOGS)/unit_spread.log 2>&1; status=$$?; \
	    grep -v -e '^\[INFO' -e '^\[WARNING STA-1\(111\|140\|212\)\]' $(CHECK_LOGS)/unit_spread.log; exit $$status

# Shift clock balance at the four clock ports
# The window of each corner is timed in its own session. The target prints
# the windows that both corners allow and fails on a missing or unread one.
WINDOW_NETLIST ?= $(LAYOUT_DIR)/6_final.v
WINDOW_SPEF    ?= $(LAYOUT_DIR)/6_final.spef
WINDOW_OUT     ?= $(BUILD)/checks/shift-clock-window
WINDOW_TIMER   := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(WINDOW_NETLIST) CHECK_SPEF=$(WINDOW_SPEF) \
                  CHECK_OUT=$(WINDOW_OUT) sta -threads 4 -no_init -no_splash -exit

.PHONY: shift-clock-window shift-clock-window-ff shift-clock-window-ss

shift-clock-window: shift-clock-window-ff shift-clock-window-ss
	@awk -v corners="ff ss" ' \
	    $$1 == "edge" && NF == 5 && $$5 ~ /^[0-9]+$$/ { \
	        key = $$3 " " $$4; edges[$$2]++; \
	        if (!(key in window) || $$5 + 0 < window[key]) window[key] = $$5 + 0; next } \
	    $$1 == "rule" && NF == 3 && $$3 ~ /^[0-9]+$$/ { rules[$$2] = $$3 + 0; next } \
	    { print "shift-clock-window: FAIL, unread line in " FILENAME ": " $$0; bad = 1 } \
	    END { \
	        split(corners, wanted, " "); \
	        for (i in wanted) { \
	            corner = wanted[i]; \
	            if (!(corner in rules) || edges[corner] != 8) { \
	                print "shift-clock-window: FAIL, no complete window at " corner; bad = 1; continue } \
	            if (rule == "" || rules[corner] < rule) rule = rules[corner] } \
	        if (bad) exit 1; \
	        for (key in window) printf "shift-clock-window: %-14s %5d ps\n", key, window[key] | "sort"; \
	        close("sort"); \
	        printf "shift-clock-window: PASS, each clock port within %d ps of the others (ff %d, ss %d)\n", \
	            rule, rules["ff"], rules["ss"] }' \
	    $(WINDOW_OUT)/ff.window $(WINDOW_OUT)/ss.window

shift-clock-window-ff shift-clock-window-ss: shift-clock-window-%:
	@mkdir -p $(WINDOW_OUT)
	@echo "check: shift clock window at $* of $(WINDOW_NETLIST)"
	@rm -f $(WINDOW_OUT)/$*.window
	@set -o pipefail; CHECK_CORNER=$* $(WINDOW_TIMER) scripts/shift_clock_window.tcl 2>&1 \
	    | tee $(WINDOW_OUT)/$*.log | grep --line-buffered '^shift_clock_window:'

shift-clock-window shift-clock-window-ff shift-clock-window-ss: SHELL := /bin/bash

# Hand-off views against the sign-off figures
# One timer session per mode and corner reads the views as a chip would.
# The target prints the slacks beside sign-off's and fails on a missing,
# broken or unconstrained view.
SIGNOFF_DIR          ?= $(BUILD)/signoff/$(TOP)
HANDOFF_CHECK_OUT    ?= $(BUILD)/checks/handoff
HANDOFF_CHECK_TIMER  := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_SIGNOFF=$(SIGNOFF_DIR) \
                        CHECK_WORK=$(HANDOFF_CHECK_OUT) sta -threads 4 -no_init -no_splash -exit
HANDOFF_CHECKS       := $(foreach mode,func shift,$(foreach corner,ss tt ff,handoff-check-$(mode)-$(corner)))

.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check: $(HANDOFF_CHECKS)
	@grep -h -m1 '^handoff_check: mode ' $(HANDOFF_CHECK_OUT)/func-ss.log
	@for check in $(HANDOFF_CHECKS:handoff-check-%=%); do \
	    grep -h -E '^handoff_check: (func|shift) +(SS|TT|FF) ' $(HANDOFF_CHECK_OUT)/$$check.log; \
	done
	@echo "handoff-check: PASS, $(words $(HANDOFF_CHECKS)) sessions"

$(HANDOFF_CHECKS): handoff-check-%:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@echo "check: hand-off views in $(HANDOFF_DIR), $(subst -, mode at ,$*)"
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	    $(HANDOFF_CHECK_TIMER) scripts/handoff_check.tcl > $(HANDOFF_CHECK_OUT)/$*.log 2>&1; \
	    status=$$?; grep '^handoff_check' $(HANDOFF_CHECK_OUT)/$*.log || tail -5 $(HANDOFF_CHECK_OUT)/$*.log; \
	    grep -q '^handoff_check: PASS' $(HANDOFF_CHECK_OUT)/$*.log && exit $$status || exit 1

# Clock gate proof of staging
# The formal model of the gate passes every edge, so the registers behind it
# load on every cycle, and the proof must show that none of them changes after
# a cycle in which the real gate would be closed. The cover task shows that
# the gate does close after a commit and after a copy.
GATE_PROOF_DIR := $(abspath $(BUILD))/formal/staging_gate

.PHONY: gate-proof gate-proof-prove gate-proof-cover

gate-proof: gate-proof-prove gate-proof-cover
	@echo "gate-proof: PASS, proved and covered"

gate-proof-prove gate-proof-cover: gate-proof-%:
	@command -v sby > /dev/null || { echo "gate-proof: FAIL, sby is not installed"; exit 1; }
	@mkdir -p $(dir $(GATE_PROOF_DIR))
	@echo "check: staging gate $* task in $(GATE_PROOF_DIR)_$*"
	@set -o pipefail; cd tests/formal && sby -f --prefix $(GATE_PROOF_DIR) staging_gate.sby $* 2>&1 \
	    | grep --line-buffered -E 'summary|DONE|Property proved|Reached cover|Assert failed|ERROR' \
	    || { echo "gate-proof: FAIL, $* task did not pass"; exit 1; }
	@read result rest < $(GATE_PROOF_DIR)_$*/status && test "$$result" = PASS \
	    || { echo "gate-proof: FAIL, $* task status is not PASS"; exit 1; }

gate-proof-prove gate-proof-cover: SHELL := /bin/bash
