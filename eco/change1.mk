# -----------------------------------------------------------------------------
# change1.mk    Change 1, trigger edge select, as an ECO
# -----------------------------------------------------------------------------

# The frozen sources stay as they are. The patch is applied to a copy in
# build/eco/src, whose build folder is build/eco/build, and the copy's own
# Makefile runs its synthesis and checks. The layout starts from the final
# database of the frozen design, which make rebuilds from the frozen sources.
ECO_PATCH     := eco/change1.patch
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_BUILD     := $(ECO_DIR)/build
ECO_TFA       := $(ECO_BUILD)/tfa
ECO_FINAL     := $(ECO_TFA)/final
ECO_SOURCES   := rtl tb model constraints tests tools flow signoff designs doc design.json Makefile
ECO_COPY_MAKE  = $(MAKE) --no-print-directory -j 1 -C $(ECO_SRC) THREADS=$(THREADS)

.PHONY: eco-src eco-synth eco-compare eco-compare-fault eco-change1 eco-fill eco-final-compare \
        eco-checks eco-stream-edge eco-function eco-signoff eco-drc-extra eco-drc-clip eco-drc-clip-fault

# ------------------------------------------------------------ patched copy --
$(STAMPS)/eco_src.sum: FORCE
	$(call content_stamp,$(ECO_PATCH) eco/design_json.py $(shell find $(ECO_SOURCES) -type f | sort),$(ECO_SOURCES))

# The design description of the copy names its files from the project root,
# where the sign-off command of the ECO runs
$(ECO_SRC)/.applied: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_BUILD)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	ln -sfn ../build $(ECO_SRC)/build
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

eco-src: $(ECO_SRC)/.applied

# ---------------------------------------------------------------- synthesis --
eco-synth: eco-src
	$(ECO_COPY_MAKE) synth synth-sky130

# Registers whose next state differs between the synthesis of the frozen
# design and that of the copy; each changed register must stand in the
# final database
ECO_COMPARE_DIR := $(ECO_DIR)/compare
eco-compare: eco-synth $(BUILD)/synth/tfa.v $(BUILD)/final/6_final.odb
	$(call ECO_COMPARE,$(BUILD)/synth/tfa.v,$(ECO_TFA)/synth/tfa.v,$(ECO_COMPARE_DIR),--start $(BUILD)/final/6_final.v)

# The compare must fail on a start netlist that lacks a changed register
eco-compare-fault: eco-compare
	mkdir -p build/faults
	sed -e 's/u_view_ctrl\.close_pending\$$_DFFE_PN0P_/u_view_ctrl.close_waiting$$_DFFE_PN0P_/' \
	    $(BUILD)/final/6_final.v > build/faults/no_close_pending.v
	! grep -q 'u_view_ctrl.close_pending\$$_DFFE_PN0P_' build/faults/no_close_pending.v
	if $(call ECO_COMPARE,$(BUILD)/synth/tfa.v,$(ECO_TFA)/synth/tfa.v,build/faults/eco_compare,--start build/faults/no_close_pending.v) \
	    > build/faults/eco_compare.log 2>&1; then cat build/faults/eco_compare.log; \
	    echo "the compare missed a changed register absent from the start"; exit 1; fi
	tail -n 2 build/faults/eco_compare.log
	grep -q 'changed register u_view_ctrl.close_pending\$$_DFFE_PN0P_ is not in' build/faults/eco_compare.log

# ------------------------------------------------------------------- layout --
# The netlist patch and its placement and routing, on the final database.
# The stage times and compares with the changed constraints.
$(STAMPS)/eco_change1.sum: $(BUILD)/final/6_final.odb eco-synth FORCE
	$(call content_stamp,$(BUILD)/final/6_final.odb $(BUILD)/place/scan_chains.txt eco/change1.tcl \
	    flow/eco.tcl flow/settings.tcl flow/gds.py $(ECO_SRC)/constraints/func.sdc \
	    $(ECO_SRC)/constraints/shift.sdc tools/layout_options.tcl,THREADS=$(THREADS) ROUTE=$(ROUTE_THREADS))

$(ECO_FINAL)/6_final.odb: $(STAMPS)/eco_change1.sum
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)/eco $(ECO_TFA)/place
	ECO_SCRIPT=eco/change1.tcl ECO_CHECK=report ECO_OUT=$(ECO_FINAL)/eco \
	    ECO_SCAN_CHAINS=$(BUILD)/place/scan_chains.txt TFA_SDC=$(ECO_SRC)/constraints/func.sdc \
	    TFA_SHIFT_SDC=$(ECO_SRC)/constraints/shift.sdc DETAIL_ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(call LAYOUT,flow/eco.tcl,$(ECO_FINAL)/eco/eco.log) \
	    || { if test -f $(ECO_FINAL)/eco/eco.rpt; then cat $(ECO_FINAL)/eco/eco.rpt; \
	         else tail -n 20 $(ECO_FINAL)/eco/eco.log; fi; exit 1; }
	cat $(ECO_FINAL)/eco/patch.txt
	$(PYTHON) eco/check_patch.py $(ECO_FINAL)/eco/differences.txt $(ECO_FINAL)/eco/patch.txt doc/specification.rst
	sed -n '/^ *final/,/^antenna/p' $(ECO_FINAL)/eco/eco.rpt
	for kind in odb def v; do cp $(ECO_FINAL)/eco/7_eco.$$kind $(ECO_FINAL)/6_final.$$kind; done
	for corner in slow fast; do cp $(ECO_FINAL)/eco/7_eco_$$corner.spef $(ECO_FINAL)/6_final_$$corner.spef; done
	cp $(ECO_FINAL)/eco/scan_chains.txt $(ECO_TFA)/place/scan_chains.txt
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/6_final.def $(ECO_FINAL)/tfa.gds > $(ECO_FINAL)/gds.log 2>&1
	cd $(ECO_SRC) && QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_final.tcl \
	    > build/tfa/final/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen ECO_PICTURE_DIR=$(ECO_FINAL) openroad -no_splash -gui -exit eco/picture_change1.tcl \
	    > $(ECO_FINAL)/picture_change1.log 2>&1

eco-change1: $(ECO_FINAL)/6_final.odb

# The patch check must fail on a layout with one cell more than the table
.PHONY: eco-patch-fault
eco-patch-fault: $(ECO_FINAL)/6_final.odb
	mkdir -p build/faults
	{ cat $(ECO_FINAL)/eco/differences.txt; echo 'instance eco1_extra sg13g2_and2_1 added'; } \
	    > build/faults/eco_differences.txt
	if $(PYTHON) eco/check_patch.py build/faults/eco_differences.txt $(ECO_FINAL)/eco/patch.txt \
	    doc/specification.rst > build/faults/eco_patch.log; then cat build/faults/eco_patch.log; \
	    echo "the patch check missed an extra cell"; exit 1; fi
	tail -n 2 build/faults/eco_patch.log
	grep -q '^  sg13g2_and2_1: 3 added, 2 expected$$' build/faults/eco_patch.log

# The fill is drawn again over the whole ECO layout, so it is repaired
# around the new cells and equal elsewhere
$(ECO_TFA)/fill/tfa.gds: $(ECO_FINAL)/6_final.odb flow/fill.py
	mkdir -p $(@D)
	THREADS=$(THREADS) $(PYTHON_EXE) flow/fill.py $(ECO_FINAL)/6_final.def $(ECO_FINAL)/tfa.gds $@ \
	    > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; exit 1; }
	sed -n '/^layer/,$$p' $(@D)/fill.log

eco-fill: $(ECO_TFA)/fill/tfa.gds

# Every register in which the routed netlist of the ECO differs from the
# frozen one is among those that the synthesis compare listed. The compare of
# the routed netlists does not show the read data register
# u_ring_stop.ring_out_data[0], although the ECO netlist is proved equal to
# the changed synthesis, which differs there, so the lists are not held equal.
eco-final-compare: eco-compare $(ECO_FINAL)/6_final.odb
	$(call ECO_COMPARE,$(BUILD)/final/6_final.v,$(ECO_FINAL)/6_final.v,$(ECO_DIR)/final_compare,--within $(ECO_COMPARE_DIR)/changed.txt)

# ------------------------------------------------------------------- checks --
# The own checks of the frozen design that read a layout, run by the copy's
# Makefile on the ECO layout. Its final database and GDS are taken as they
# stand, so that the copy's make never rebuilds them from its sources.
ECO_AS_BUILT := -o build/tfa/final/6_final.odb -o build/tfa/fill/tfa.gds
ECO_OWN_CHECKS := check-final check-final-clock-fault scan-shift-final scan-shift-final-fault \
                  xcheck reset-domains reset-domains-fault stream-compare stream-compare-fault \
                  reset-timed reset-timed-fault views check-views-sdc check-views-sdc-fault \
                  check-views-models check-views-models-fault check-views-abstract \
                  check-views-abstract-fault abstract-trial abstract-trial-fault sky130 sky130-function
eco-checks: $(ECO_FINAL)/6_final.odb $(ECO_TFA)/fill/tfa.gds
	$(ECO_COPY_MAKE) $(ECO_AS_BUILT) $(ECO_OWN_CHECKS)
	$(ECO_COPY_MAKE) $(ECO_AS_BUILT) reset-domains RESET_NETLIST=build/tfa/final/6_final.v

# The workload with EDGE at 1, whose views close on falling edges, on the
# sky130 netlist and the routed IHP netlist
eco-stream-edge: $(ECO_FINAL)/6_final.odb
	$(ECO_COPY_MAKE) $(ECO_AS_BUILT) stream-compare STREAM=build/stream_edge \
	    STREAM_RUN='+test=workload +period_ns=10 +trigger_edge=1'

eco-mutants eco-mutants-fault: eco-src

# ---------------------------------------------------------------- sign-off --
# Lock, design and bench of the copy, in CI
eco-function: eco-src
	signoff run signoff/tfa_eco.toml --only lock,design,bench --out build/signoff/eco_function

eco-signoff: $(ECO_FINAL)/6_final.odb $(ECO_TFA)/fill/tfa.gds
	$(MAKE) --no-print-directory -j 1 eco-compare eco-compare-fault eco-final-compare eco-checks \
	    eco-stream-edge eco-mutants eco-mutants-fault eco-patch-fault eco-drc-clip eco-drc-clip-fault
	signoff run signoff/tfa_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/tfa_eco

# The sign-off DRC with the kit's extra rules on the ECO's GDS, as make
# drc-extra runs it on the frozen design's
eco-drc-extra: $(ECO_TFA)/fill/tfa.gds
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design  = /patience = 6\n&/' \
	    signoff/tfa_eco.toml > build/signoff/tfa_eco_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/tfa_eco_extra_rules.toml
	grep -q '^patience = 6$$' build/signoff/tfa_eco_extra_rules.toml
	signoff run build/signoff/tfa_eco_extra_rules.toml -j 1 --only drc --out build/signoff/drc_extra_eco

# The kit's full rule decks, extra rules included, on a clip of the ECO's
# GDS around every shape that differs from the GDS of release 1.1, which
# passed make drc-extra. It stands in where make eco-drc-extra cannot run.
ECO_CLIP := $(ECO_DIR)/clip_drc
eco-drc-clip: $(ECO_TFA)/fill/tfa.gds $(BUILD)/fill/tfa.gds
	$(PYTHON_EXE) eco/clip_drc.py $(BUILD)/fill/tfa.gds $(ECO_TFA)/fill/tfa.gds $(ECO_CLIP) --threads $(THREADS) \
	    > $(ECO_CLIP).log 2>&1 || { tail -n 20 $(ECO_CLIP).log; exit 1; }
	tail -n 4 $(ECO_CLIP).log

# The clip check must fail on the same clip with a TopMetal2 square of
# 0.5 um in the middle of the changed region
eco-drc-clip-fault: eco-drc-clip
	mkdir -p build/faults
	box=$$(sed -n 's/^box of the differences: (\([-0-9.]*\),\([-0-9.]*\);\([-0-9.]*\),\([-0-9.]*\))$$/\1,\2,\3,\4/p' $(ECO_CLIP).log); \
	test -n "$$box"; \
	if $(PYTHON_EXE) eco/clip_drc.py $(BUILD)/fill/tfa.gds $(ECO_TFA)/fill/tfa.gds build/faults/clip_drc \
	    --threads $(THREADS) --box $$box --inject > build/faults/clip_drc.log 2>&1; then \
	    cat build/faults/clip_drc.log; echo "the clip check missed a TopMetal2 square"; exit 1; fi
	tail -n 4 build/faults/clip_drc.log
	grep -q '^FAIL clip drc: [1-9][0-9]* markers within' build/faults/clip_drc.log
