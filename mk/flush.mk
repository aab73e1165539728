# FLUSH POISON MUTANTS (RELEASE 1.4)
# Each patch in tests/cases/flush_mutants is applied to its own copy of rtl/,
# tb/ and design.json, and the bench must fail at least one run on it. The
# bench runs from inside the copy because its file lists and include path are
# relative.
FLUSH_MUTANT_DIR      := $(BUILD)/flush_mutants
FLUSH_MUTANT_PATCHES  ?= $(sort $(wildcard tests/cases/flush_mutants/*.patch))
FLUSH_MUTANT_TIMEOUT  := 900
FLUSH_MUTANT_BENCH     = timeout $(FLUSH_MUTANT_TIMEOUT) $(MAKE) --no-print-directory -f $(abspath mk/bench.mk) \
	PYTHON=$(PYTHON) BENCH_DIR=bench BENCH_MODELS="$(abspath $(BENCH_MODELS))"

.PHONY: flush-mutants

flush-mutants:
	@if [ -z "$(FLUSH_MUTANT_PATCHES)" ]; then echo "flush-mutants: no mutant patches"; exit 1; fi
	@rm -rf $(FLUSH_MUTANT_DIR)
	@mkdir -p $(FLUSH_MUTANT_DIR)
	@runs=$$($(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	status=0; killed=0; total=0; start=$$(date +%s); \
	for patch in none $(FLUSH_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  [ $$patch = none ] && name=unmutated; \
	  copy=$(FLUSH_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r rtl tb design.json $$copy/; \
	  \
	  if [ $$patch != none ]; then \
	    total=$$((total + 1)); \
	    if grep '^+++ ' $$patch | grep -qv '^+++ b/rtl/' \
	      || ! patch -s -p1 -d $$copy < $$patch > $$copy/patch.log 2>&1; then \
	      echo "flush-mutants: $$name patch does not apply to rtl/"; status=1; continue; \
	    fi; \
	  fi; \
	  \
	  if ! (cd $$copy && $(FLUSH_MUTANT_BENCH) bench-build > build.log 2>&1); then \
	    echo "flush-mutants: $$name build failed"; grep -m 5 "%Error" $$copy/bench/verilator.log; \
	    [ $$patch = none ] && exit 1; status=1; continue; \
	  fi; \
	  \
	  (cd $$copy && $(FLUSH_MUTANT_BENCH) bench > bench.log 2>&1); result=$$?; \
	  done_runs=$$(grep -cE '^bench: .* (pass|FAIL) +[0-9.]+ s$$' $$copy/bench.log); \
	  failed=$$(grep -m 1 -E '^bench: .* FAIL +[0-9.]+ s$$' $$copy/bench.log | sed -E 's/^bench: (.*[^ ]) +FAIL .*/\1/'); \
	  if [ $$done_runs -ne $$runs ] || { [ $$result -ne 0 ] && [ -z "$$failed" ]; } || { [ $$result -eq 0 ] && [ -n "$$failed" ]; }; then \
	    echo "flush-mutants: $$name bench did not finish its $$runs runs (exit $$result, $$done_runs runs)"; \
	    [ $$patch = none ] && exit 1; status=1; \
	  elif [ $$patch = none ]; then \
	    if [ -n "$$failed" ]; then echo "flush-mutants: unmutated copy FAILS $$failed"; exit 1; fi; \
	    echo "flush-mutants: unmutated copy passes all $$runs runs"; \
	  elif [ -n "$$failed" ]; then \
	    killed=$$((killed + 1)); \
	    printf "flush-mutants: %-26s killed by %s\n" $$name "$$failed"; \
	  else \
	    printf "flush-mutants: %-26s SURVIVED all %s runs\n" $$name $$runs; status=1; \
	  fi; \
	done; \
	printf "flush-mutants: %d of %d killed in %d s\n" $$killed $$total $$(( $$(date +%s) - start )); \
	exit $$status
