# Layout checks of the project's own targets

CHECK_DEF    ?= $(LAYOUT_DIR)/6_final.def
CHECK_SPEF   ?=
CHECK_SDC    ?= $(CONSTRAINTS_DIR)/func.sdc
CHECK_LOGS   := $(BUILD)/checks/logs
CHECK_LAYOUT := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) SPARE_LIST=$(SPARE_LIST) \
                openroad -threads 2 -no_init -no_splash -exit

# Run one script, keep its log and show its own lines
define layout_check
	@mkdir -p $(CHECK_LOGS)
	@echo "check: $(1) of $(CHECK_DEF)"
	@$(2) $(CHECK_LAYOUT) scripts/$(1).tcl > $(CHECK_LOGS)/$(3).log 2>&1; \
	    status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING STA-1212\]' $(CHECK_LOGS)/$(3).log; exit $$status
endef

.PHONY: layout-checks slvt-share hold-share check-spares clock-tree clock-tree-ss clock-tree-tt clock-tree-ff

# Setup at ss and hold at ff at the enable of every clock gate
.PHONY: gating-checks gating-checks-ss gating-checks-ff
gating-checks: gating-checks-ss gating-checks-ff

gating-checks-ss gating-checks-ff: gating-checks-%:
	$(call layout_check,gating_checks,CHECK_CORNER=$* CHECK_SDC="$(CHECK_SDC) $(CONSTRAINTS_DIR)/func_scan.sdc" CHECK_SPEF=$(CHECK_SPEF),gating_checks_$*)

# Each macro's clock lead on the registers that drive its inputs
.PHONY: macro-lead macro-lead-ss macro-lead-ff
macro-lead: macro-lead-ss macro-lead-ff

macro-lead-ss macro-lead-ff: macro-lead-%:
	@mkdir -p $(CHECK_LOGS)
	@echo "check: macro lead of $(CHECK_DEF) at $*"
	@CHECK_CORNER=$* CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_LAYOUT) scripts/clock_levels.tcl \
	    > $(CHECK_LOGS)/macro_lead_$*.log 2>&1; status=$$?; \
	    awk '/^Macro advance/ { show = 1 } /^Earliest/ { show = 0 } show && NF' $(CHECK_LOGS)/macro_lead_$*.log; \
	    grep -E 'FAIL|skew .* insertion' $(CHECK_LOGS)/macro_lead_$*.log; exit $$status

layout-checks: slvt-share hold-share clock-tree

slvt-share:
	$(call layout_check,slvt_share,,slvt_share)

hold-share:
	$(call layout_check,hold_share,,hold_share)

# Hold buffers by the class of their worst path
# The constraints are those that hold repair reads, with the test inputs
# free. The hold share runs on the same layout first, and the classes must
# hold exactly the buffers that it counts.
HOLD_CLASSES_SDC ?= $(LAYOUT_SDC) $(CONSTRAINTS_DIR)/func_scan.sdc
HOLD_SHARE_COUNT  = $$(sed -n 's/^hold_share: \([0-9][0-9]*\) hold buffers.*/\1/p' $(CHECK_LOGS)/hold_classes_share.log)

.PHONY: hold-classes

hold-classes: CHECK_CORNER ?= ff
hold-classes:
	@mkdir -p $(CHECK_LOGS)
	@$(CHECK_LAYOUT) scripts/hold_share.tcl > $(CHECK_LOGS)/hold_classes_share.log 2>&1; \
	    grep -e '^hold_share: [0-9]' -e '^hold_share: FAIL' $(CHECK_LOGS)/hold_classes_share.log || true
	$(call layout_check,hold_classes,CHECK_CORNER=$(CHECK_CORNER) CHECK_SDC="$(HOLD_CLASSES_SDC)" CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_HOLD_COUNT=$(HOLD_SHARE_COUNT) CHECK_TSV=$(CHECK_LOGS)/hold_classes.tsv,hold_classes)

# Spare cells at their listed places, tied and unloaded
# SPARES_USED names a metal-only fix's list of the spare pins that it
# connects, which are held to their listed nets instead.
check-spares:
	$(call layout_check,check_spares,$(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)),check_spares)

# Measure every corner, also after one has failed, with make -k
clock-tree: clock-tree-ss clock-tree-tt clock-tree-ff

clock-tree-ss clock-tree-tt clock-tree-ff: clock-tree-%:
	$(call layout_check,clock_tree,CHECK_CORNER=$* CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF),clock_tree_$*)

# Clock trees of a metal-only fix against its base layout
# No clock wire may move in such a fix, so each tree's sinks, insertion delay,
# skew and end sinks must equal the base layout's at every corner, as printed
# to 0.1 ps. The earliest arrival is shown beside the base's: a new wire that
# crosses a clock wire on the next layer adds a few aF to it, which can move a
# figure that lies on a rounding step by 0.1 ps. The base is measured again in
# a folder of its own.
CLOCK_BASE_DEF  ?= $(LAYOUT_DIR)/6_final.def
CLOCK_BASE_SPEF ?= $(LAYOUT_DIR)/6_final.spef
CLOCK_BASE_LOGS ?= $(CHECK_LOGS)/clock_base

.PHONY: clock-tree-unchanged

clock-tree-unchanged: clock-tree
	@mkdir -p $(CLOCK_BASE_LOGS)
	@echo "check: clock trees of the base layout $(CLOCK_BASE_DEF)"
	@status=0; \
	$(MAKE) --no-print-directory -k clock-tree CHECK_DEF=$(CLOCK_BASE_DEF) CHECK_SPEF=$(CLOCK_BASE_SPEF) \
	    CHECK_LOGS=$(CLOCK_BASE_LOGS) > $(CLOCK_BASE_LOGS)/clock_tree.log 2>&1 \
	    || { grep '^clock_tree: FAIL' $(CLOCK_BASE_LOGS)/clock_tree.log; status=1; }; \
	printf "clock-tree-unchanged: %-6s %-9s %6s %8s %8s %8s\n" corner clock sinks "min ps" "max ps" "skew ps"; \
	for corner in ss tt ff; do \
	    awk -v corner=$$corner ' \
	        FNR == 1 { file++ } \
	        /^[A-Za-z_][A-Za-z0-9_]* +[0-9]+ +-?[0-9.]+ +-?[0-9.]+ +-?[0-9.]+$$/ { \
	            clock = $$1; figures[file, clock] = $$2 " " $$3 " " $$4 " " $$5; clocks[file]++; \
	            if (file == 2) order[clocks[2]] = clock; next } \
	        $$1 == "earliest" || $$1 == "latest" { ends[file, clock] = ends[file, clock] " " $$2 } \
	        END { \
	            if (clocks[1] == 0 || clocks[1] != clocks[2]) { \
	                printf "clock-tree-unchanged: FAIL at %s, %d trees in the base and %d in the layout\n", \
	                    corner, clocks[1], clocks[2]; exit 1 } \
	            for (i = 1; i <= clocks[2]; i++) { \
	                clock = order[i]; split(figures[2, clock], value, " "); split(figures[1, clock], base, " "); \
	                if (value[1] != base[1] || value[3] != base[3] || value[4] != base[4]) { \
	                    verdict = "differs, base " figures[1, clock]; bad = 1 } \
	                else if (ends[1, clock] != ends[2, clock]) { verdict = "other end sinks than the base"; bad = 1 } \
	                else if (value[2] != base[2]) verdict = "same, earliest arrival " base[2] " in the base"; \
	                else verdict = "same"; \
	                printf "clock-tree-unchanged: %-6s %-9s %6d %8.1f %8.1f %8.1f  %s\n", \
	                    corner, clock, value[1], value[2], value[3], value[4], verdict } \
	            exit bad }' \
	        $(CLOCK_BASE_LOGS)/clock_tree_$$corner.log $(CHECK_LOGS)/clock_tree_$$corner.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "clock-tree-unchanged: PASS, every tree as in $(CLOCK_BASE_DEF) at ss, tt and ff"; \
	else echo "clock-tree-unchanged: FAIL against $(CLOCK_BASE_DEF)"; fi; \
	exit $$status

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
# The window of each corner is timed in its own session. The verdict prints
# the windows that both corners allow, and fails on a missing or unread one
# and on a window below WINDOW_FLOOR_PS at either corner, the figure that
# the integration notes promise the chip for every layout.
WINDOW_NETLIST  ?= $(LAYOUT_DIR)/6_final.v
WINDOW_SPEF     ?= $(LAYOUT_DIR)/6_final.spef
WINDOW_OUT      ?= $(BUILD)/checks/shift-clock-window
WINDOW_FLOOR_PS := 48
WINDOW_TIMER    := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(WINDOW_NETLIST) CHECK_SPEF=$(WINDOW_SPEF) \
                   CHECK_OUT=$(WINDOW_OUT) sta -threads 4 -no_init -no_splash -exit

.PHONY: shift-clock-window shift-clock-window-ff shift-clock-window-ss shift-clock-window-verdict

shift-clock-window: shift-clock-window-ff shift-clock-window-ss
	@$(MAKE) --no-print-directory shift-clock-window-verdict

# Judge the windows already written in WINDOW_OUT
shift-clock-window-verdict:
	@awk -v corners="ff ss" -v floor=$(WINDOW_FLOOR_PS) ' \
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
	            if (rules[corner] < floor) { \
	                printf "shift-clock-window: FAIL, %d ps at %s, below the %d ps promised to the chip\n", \
	                    rules[corner], corner, floor; bad = 1 } \
	            if (rule == "" || rules[corner] < rule) rule = rules[corner] } \
	        for (key in window) printf "shift-clock-window: %-14s %5d ps\n", key, window[key] | "sort"; \
	        close("sort"); \
	        if (bad) exit 1; \
	        printf "shift-clock-window: PASS, each clock port within %d ps of the others (ff %d, ss %d), floor %d ps\n", \
	            rule, rules["ff"], rules["ss"], floor }' \
	    $(WINDOW_OUT)/ff.window $(WINDOW_OUT)/ss.window

shift-clock-window-ff shift-clock-window-ss: shift-clock-window-%:
	@mkdir -p $(WINDOW_OUT)
	@echo "check: shift clock window at $* of $(WINDOW_NETLIST)"
	@rm -f $(WINDOW_OUT)/$*.window
	@set -o pipefail; CHECK_CORNER=$* $(WINDOW_TIMER) scripts/shift_clock_window.tcl 2>&1 \
	    | tee $(WINDOW_OUT)/$*.log | grep --line-buffered '^shift_clock_window:'

shift-clock-window shift-clock-window-ff shift-clock-window-ss shift-clock-window-verdict: SHELL := /bin/bash

# Hand-off views against the sign-off figures
# One timer session per mode and corner reads the views as a chip would.
# The target prints the slacks beside sign-off's and fails on a missing,
# broken or unconstrained view.
SIGNOFF_DIR          ?= $(BUILD)/signoff/$(TOP)
HANDOFF_DEF          ?= $(LAYOUT_DIR)/6_final.def
HANDOFF_CHECK_OUT    ?= $(BUILD)/checks/handoff
HANDOFF_CHECK_TIMER  := PLATFORM_DIR=$(PLATFORM_DIR) CHECK_HANDOFF=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) CHECK_SIGNOFF=$(SIGNOFF_DIR) \
                        CHECK_DEF=$(HANDOFF_DEF) CHECK_WORK=$(HANDOFF_CHECK_OUT) sta -threads 4 -no_init -no_splash -exit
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

# Worst setup path of each planned path group at the SS corner
# It reads the scan stage by default, with estimated wires and ideal clocks;
# PATH_GROUPS_DEF and CHECK_SPEF give a later layout with its parasitics.
PATH_GROUPS_DEF ?= $(LAYOUT_DIR)/5_1_scan.def
PATH_GROUPS_SDC ?= $(if $(CHECK_SPEF),$(CONSTRAINTS_DIR)/func.sdc,$(LAYOUT_SDC)) $(CONSTRAINTS_DIR)/func_scan.sdc

.PHONY: path-groups

path-groups:
	@mkdir -p $(CHECK_LOGS)
	@echo "check: path groups of $(PATH_GROUPS_DEF)"
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(PATH_GROUPS_DEF) CHECK_SDC="$(PATH_GROUPS_SDC)" CHECK_SPEF=$(CHECK_SPEF) \
	    openroad -threads 4 -no_init -no_splash -exit scripts/path_groups.tcl > $(CHECK_LOGS)/path_groups.log 2>&1; \
	    status=$$?; grep '^path_groups' $(CHECK_LOGS)/path_groups.log; exit $$status

# Abstract and pin files of a speed grade
# A grade takes release 1.3's place in the chip floorplan, so its LEF and
# pin files must equal those of the 1.0625 GHz block, which keeps that place.
# Its spare list is its own.
GRADE_BASE_HANDOFF ?= $(BUILD_ROOT)/handoff

.PHONY: grade-abstract-check

grade-abstract-check:
	@status=0; \
	for view in frl_bridge.lef pins_west.txt pins_east.txt pins_north.txt pins_south.txt; do \
	    base=$(GRADE_BASE_HANDOFF)/$$view; mine=$(HANDOFF_DIR)/$$(echo $$view | sed "s/^frl_bridge/$(HANDOFF_NAME)/"); \
	    if ! test -s $$base || ! test -s $$mine; then echo "abstract: $$view missing in $(GRADE_BASE_HANDOFF) or $(HANDOFF_DIR)"; status=1; \
	    elif cmp -s $$base $$mine; then echo "abstract: $$view same"; \
	    elif [ $$view = frl_bridge.lef ] && $(LEF_PINS_SORTED) $$base $$mine; then echo "abstract: $$view same, pins in another order"; \
	    else echo "abstract: $$view differs"; diff $$base $$mine | head -6; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "grade-abstract-check: PASS, LEF and pin files as in $(GRADE_BASE_HANDOFF)"; \
	else echo "grade-abstract-check: FAIL against $(GRADE_BASE_HANDOFF)"; fi; \
	exit $$status

# Core reset fan-out
# The port's path through the test-mode bypass against its one-period bound
# at SS, with the flow's free test inputs; the synchronizer's path through
# the tree in func mode at SS and FF, with the arrival spread at the tree's
# leaves; and the port's paths in shift mode at FF. Each in its own session.
RESET_FANOUT_OUT := $(BUILD)/checks/reset_fanout
RESET_FANOUT_SDC  = bound:$(CONSTRAINTS_DIR)/func.sdc,$(CONSTRAINTS_DIR)/func_scan.sdc \
                    func:$(CONSTRAINTS_DIR)/func.sdc,$(CONSTRAINTS_DIR)/func_scan.sdc \
                    shift:$(CONSTRAINTS_DIR)/shift.sdc
RESET_FANOUT_RUNS := bound-ss func-ss func-tt func-ff shift-ss shift-ff

.PHONY: reset-fanout

reset-fanout:
	@mkdir -p $(RESET_FANOUT_OUT)
	@echo "check: core reset fan-out of $(CHECK_DEF)"
	@status=0; \
	for run in $(RESET_FANOUT_RUNS); do \
	    mode=$${run%-*}; corner=$${run#*-}; \
	    sdc=$$(for entry in $(RESET_FANOUT_SDC); do [ $${entry%%:*} = $$mode ] && echo $${entry#*:} | tr , ' '; done); \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC="$$sdc" \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -threads 2 -no_init -no_splash -exit scripts/reset_fanout.tcl \
	        > $(RESET_FANOUT_OUT)/$$run.log 2>&1 || status=1; \
	    grep '^reset_fanout' $(RESET_FANOUT_OUT)/$$run.log | grep -v -e ' tree of ' -e ' macros reached' -e 'bypass mux' \
	        || { tail -5 $(RESET_FANOUT_OUT)/$$run.log; status=1; }; \
	done; \
	grep -h -m1 -e ' tree of ' $(RESET_FANOUT_OUT)/func-ss.log; grep -h -m1 -e ' macros reached' $(RESET_FANOUT_OUT)/func-ss.log; \
	if [ $$status = 0 ]; then echo "reset-fanout: PASS, every slack met"; else echo "reset-fanout: FAIL"; fi; \
	exit $$status
