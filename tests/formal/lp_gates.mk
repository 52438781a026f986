# Clock gate proofs of the power-recovery revision

# Each proof reads the revision's patched units from LP_SRC, with an open
# clock gate that passes every edge and keeps the real gate's enable. A
# prove task must pass and a cover task must reach every cover. Each drop
# task closes one gate in a cycle in which it must pass, and must fail with
# a counterexample, which shows that the proof can see a dropped cycle.
LP_SRC        ?= build/lp/src
LP_PROOF_DIR  ?= build/lp-proof
LP_PROOF_RTL  := $(addprefix $(LP_SRC)/rtl/,sync_2ff.sv deskew.sv raster.sv lane_fifo.sv staging.sv \
                                            sram_256x128.sv sram_64x256.sv)

LP_PROOFS     := buffer stage deskew raster lane
LP_POSITIVE   := $(foreach proof,$(LP_PROOFS),lp-proof-$(proof)-prove lp-proof-$(proof)-cover)
LP_NEGATIVE   := lp-drop-buffer-drop_read lp-drop-buffer-drop_write lp-drop-stage-drop_read lp-drop-stage-drop_write \
                 lp-drop-deskew-drop_capture lp-drop-deskew-drop_write lp-drop-raster-drop_read \
                 lp-drop-raster-drop_quad lp-drop-lane-drop_group

# The tasks are not phony, since make looks up no pattern rule for a phony
# target. No file of their names is ever made, so each runs every time.
.PHONY: lp-gate-proof lp-gate-proof-negative

lp-gate-proof: $(LP_POSITIVE)
	@echo "lp-gate-proof: PASS, $(words $(LP_PROOFS)) proofs and their covers"

lp-gate-proof-negative: $(LP_NEGATIVE)
	@echo "lp-gate-proof-negative: PASS, $(words $(LP_NEGATIVE)) dropped enables each failed their proof"

# Run one sby task and print its verdict and time
# $(1) proof, $(2) task. Each task has a folder of its own, because tasks
# that share a prefix also share a status database, and the parallel runs of
# one proof then collide.
define lp_sby_task
	@command -v sby > /dev/null || { echo "lp-gate-proof: FAIL, sby is not installed"; exit 1; }
	@mkdir -p $(LP_PROOF_DIR)
	@echo "check: $(1) gate $(2) on $(LP_SRC)"
	@start=$$(date +%s); \
	(cd tests/formal && LP_RTL=$(abspath $(LP_SRC))/rtl \
	    sby -f -d $(abspath $(LP_PROOF_DIR))/$(1)_$(2) lp_$(1)_gate.sby $(2) > /dev/null 2>&1); \
	read result rest 2> /dev/null < $(LP_PROOF_DIR)/$(1)_$(2)/status || result=ERROR; \
	echo "$(1) $(2): $$result in $$(( $$(date +%s) - start )) s"; \
	grep -h -E 'summary: +failed assertion|Unreached cover statement|ERROR' \
	    $(LP_PROOF_DIR)/$(1)_$(2)/logfile.txt 2>/dev/null | sed 's/^SBY [0-9:]* \[[^]]*\] /  /' | head -5; \
	echo "$$result" > $(LP_PROOF_DIR)/$(1)_$(2).result
endef

lp-proof-%: $(LP_PROOF_RTL)
	$(call lp_sby_task,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
	@test "$$(cat $(LP_PROOF_DIR)/$(subst -,_,$*).result)" = PASS \
	    || { echo "lp-gate-proof: FAIL, $* did not pass"; exit 1; }

lp-drop-%: $(LP_PROOF_RTL)
	$(call lp_sby_task,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
	@test "$$(cat $(LP_PROOF_DIR)/$(subst -,_,$*).result)" = FAIL \
	    || { echo "lp-gate-proof-negative: FAIL, $* was not refuted"; exit 1; }
