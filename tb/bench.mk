# Testbench build and runs

TB_DIR    := $(BUILD)/tb
TB_TOP    := frl_bridge_tb
TB_FILES  := tb/frl_model_pkg.sv tb/frl_bridge_tb.sv
TB_MODELS := $(wildcard tb/models/*.sv)
TB_RTL    ?= $(shell cat rtl/files.f 2>/dev/null)
TB_JOBS   ?= 4
TB_PERIOD ?= 0.9412
TB_BIN    := $(TB_DIR)/obj/V$(TB_TOP)
TB_LIST   := $(TB_DIR)/sources.txt

.PHONY: bench bench-one bench-build bench-sources

bench-build: $(TB_BIN)

# Rewrite the source list only when it changes, so a new file list forces a rebuild
bench-sources:
	@mkdir -p $(TB_DIR)
	@echo $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_LIST).new
	@if cmp -s $(TB_LIST).new $(TB_LIST); then rm -f $(TB_LIST).new; else mv $(TB_LIST).new $(TB_LIST); fi

$(TB_LIST): bench-sources

$(TB_BIN): $(TB_LIST) $(TB_FILES) $(TB_MODELS) $(TB_RTL)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(TB_JOBS) --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# Run every line of tb/runs.txt and report each verdict and its time
bench: $(TB_BIN)
	@fail=0; total=0; while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$args +period_ns=$(TB_PERIOD) > $(TB_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.2f", e - s }'); \
	  total=$$(awk -v t=$$total -v s=$$seconds 'BEGIN { print t + s }'); \
	  if tail -n 20 $(TB_DIR)/$$name.log | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $(TB_DIR)/$$name.log; \
	  then result=pass; else result=FAIL; fail=1; fi; \
	  printf '%-28s %-5s %6s s\n' "$$name" $$result $$seconds; \
	done < tb/runs.txt; echo "total $$total s"; exit $$fail

bench-one: $(TB_BIN)
	$(TB_BIN) +test=$(TEST) +seed=$(or $(SEED),1) +period_ns=$(TB_PERIOD)
