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

.PHONY: layout-checks slvt-share hold-share clock-tree clock-tree-ss clock-tree-tt clock-tree-ff

layout-checks: slvt-share hold-share clock-tree

slvt-share:
	$(call layout_check,slvt_share,,slvt_share)

hold-share:
	$(call layout_check,hold_share,,hold_share)

# Measure every corner, also after one has failed, with make -k
clock-tree: clock-tree-ss clock-tree-tt clock-tree-ff

clock-tree-ss clock-tree-tt clock-tree-ff: clock-tree-%:
	$(call layout_check,clock_tree,CHECK_CORNER=$* CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF),clock_tree_$*)
