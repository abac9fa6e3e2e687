# -----------------------------------------------------------------------------
# mutants.mk    Mutants of the trigger edge select logic
# -----------------------------------------------------------------------------

# The changed copy of the sources, whose rtl/ each mutant starts from and
# whose testbench runs against it
ECO_SRC          ?= build/eco/src
ECO_MUTANT_OUT   ?= build/eco/mutants
ECO_MUTANTS      ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_RUNS  ?= trigger_edge edge_core_reset edge_ring_held edge_ring_reset edge_write ring

.PHONY: eco-mutants eco-mutants-fault

# $(call eco_mutant_runs,PATCHES,OUT,RUNS): each patch on its own copy of
# rtl/, with the runs in turn until one fails. A run that ends without the
# bench's verdict is no catch, and neither is a patch that does not apply.
# A patch without hunks leaves the copy as it is.
define eco_mutant_runs
	test -d $(ECO_SRC)/rtl && test -d $(ECO_SRC)/tb || { echo "no changed sources in $(ECO_SRC)"; exit 1; }; \
	test -n "$(strip $(1))" || { echo "no mutants given"; exit 1; }; \
	caught=0; total=0; \
	for patch in $(1); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(2)/$$name; \
	    total=$$((total + 1)); \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r $(ECO_SRC)/rtl $$folder/rtl; \
	    if grep -q '^@@' $$patch && ! patch -d $$folder -p1 < $$patch > $$folder/patch.log 2>&1; then \
	        echo "BROKEN $$name: the patch does not apply"; continue; \
	    fi; \
	    { cat $$folder/rtl/common.f $$folder/rtl/ihp.f | sed "s|^rtl/|$$folder/rtl/|"; \
	      for file in $(BENCH_FILES); do echo $(ECO_SRC)/$$file; done; } > $$folder/files.f; \
	    verdict="SURVIVED $$name: $(3)"; \
	    for run in $(3); do \
	        $(call SIMULATE,$$folder/files.f,tfa_tb,+test=$$run +period_ns=10) > $$folder/$$run.log 2>&1 || true; \
	        if grep -q '^BENCH PASS' $$folder/$$run.log; then continue; fi; \
	        if grep -q '^BENCH FAIL' $$folder/$$run.log; then \
	            verdict="CAUGHT $$name: $$run"; \
	            caught=$$((caught + 1)); \
	        else \
	            verdict="BROKEN $$name: $$run ended without a verdict"; \
	        fi; \
	        break; \
	    done; \
	    echo "$$verdict"; \
	done; \
	echo "$$caught of $$total mutants caught"; \
	test $$caught -eq $$total
endef

eco-mutants:
	@$(call eco_mutant_runs,$(ECO_MUTANTS),$(ECO_MUTANT_OUT),$(ECO_MUTANT_RUNS))

# The runner must fail on a patch that changes nothing, which no run can catch
ECO_MUTANT_FAULT := build/faults/eco_mutants
eco-mutants-fault:
	rm -rf $(ECO_MUTANT_FAULT)
	mkdir -p $(ECO_MUTANT_FAULT)
	echo '# deliberate test bug: none, the copy stays as it is' > $(ECO_MUTANT_FAULT)/empty.patch
	@if ( $(call eco_mutant_runs,$(ECO_MUTANT_FAULT)/empty.patch,$(ECO_MUTANT_FAULT),trigger_edge) ) \
	    > $(ECO_MUTANT_FAULT)/runner.log 2>&1; then \
	    cat $(ECO_MUTANT_FAULT)/runner.log; echo "the mutant runner passed an empty patch"; exit 1; fi
	cat $(ECO_MUTANT_FAULT)/runner.log
	grep -q '^SURVIVED empty: trigger_edge$$' $(ECO_MUTANT_FAULT)/runner.log
	grep -q '^0 of 1 mutants caught$$' $(ECO_MUTANT_FAULT)/runner.log
