# -----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the tfa block
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
THREADS      ?= 4
LANES        ?= 2
PYTHON       ?= python3
PYTHON_EXE   ?= python3

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

BUILD        := build/tfa
STAMPS       := build/stamps
RTL_COMMON   := $(shell grep -v -e '^\s*//' -e '^\s*\#' -e '^\s*$$' rtl/common.f)
RTL_IHP      := $(shell grep -v -e '^\s*//' -e '^\s*\#' -e '^\s*$$' rtl/ihp.f)
RTL_SKY130   := $(shell grep -v -e '^\s*//' -e '^\s*\#' -e '^\s*$$' rtl/sky130.f)
SDC          := constraints/func.sdc constraints/shift.sdc

.PHONY: all model cases bench bench-all lanes lanes-fault synth synth-sky130 floorplan pdn place \
        cts route resize finish fill eco eco-fault views port-slack power-sources check-final \
        check-views-sdc check-views-sdc-fault check-views-models check-views-models-fault \
        check-views-abstract check-views-abstract-fault views-compare views-compare-fault \
        check-floorplan check-floorplan-fault scan-shift scan-shift-fault \
        scan-shift-final scan-shift-final-fault \
        xcheck xcheck-fault equiv equiv-final equiv-final-fault early function sky130 sky130-function ci lanes \
        stream-compare stream-compare-fault stream-compare-edge register-compare register-compare-fault \
        density drc-extra signoff signoff-record clean FORCE enable-duty enable-duty-fault
all: place

# Stages rerun when the content of their inputs changes, not their dates: each
# stamp is rewritten only when the checksums of its inputs differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------- reference model --
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/make_cases.py tests/cases

# ------------------------------------------------------------------- bench --
# The monitor bound into the RTL top joins the simulator's runs only; the
# sign-off bench also runs on netlists. The activity monitors, bound into the
# kit's clock gates and SRAMs, join these runs and the activity bench of the
# sign-off configuration.
TEST         ?= workload
BENCH_FILES  := tb/tfa_tb_pkg.sv tb/tfa_tb_ring_master.sv tb/tfa_tb_link_sink.sv tb/tfa_tb.sv \
                tb/tfa_tb_reset_domains.sv tb/tfa_tb_activity.sv
bench:
	mkdir -p build/sim
	{ cat rtl/common.f rtl/ihp.f; echo $(BENCH_FILES); } > build/sim/files.f
	$(call SIMULATE,build/sim/files.f,tfa_tb,+test=$(TEST) +period_ns=10) 2>&1 | tee build/sim/$(TEST).log
	grep -qx 'BENCH PASS' build/sim/$(TEST).log

# Every run of the bench list in design.json, each in its own log
bench-all:
	mkdir -p build/sim
	{ cat rtl/common.f rtl/ihp.f; echo $(BENCH_FILES); } > build/sim/files.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > build/sim/runs.txt
	test -s build/sim/runs.txt
	failed=0; while read -r run; do \
	    name=$$(echo "$$run" | sed -e 's/+test=//' -e 's/ +seed=/_/'); \
	    if $(call SIMULATE,build/sim/files.f,tfa_tb,$$run +activity +period_ns=10) > build/sim/$$name.log 2>&1 \
	        && grep -q 'BENCH PASS' build/sim/$$name.log; then echo "PASS $$run"; \
	    else echo "FAIL $$run: $$(grep -m1 ERROR build/sim/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < build/sim/runs.txt; \
	test $$failed -eq 0

# The bench's packer and beats runs with another number of coder lanes, on a
# copy of the top whose default is changed (the bench never overrides it).
# LANES_RTL names the folder of the sources, LANES_OUT that of the runs.
LANES_TESTED := 2 3 4 6
LANES_RTL    := rtl
LANES_OUT    := build/lanes
lanes:
	failed=0; for lanes in $(LANES_TESTED); do \
	    mkdir -p $(LANES_OUT)/$$lanes; \
	    sed -E "s/(parameter int LANES = )[0-9]+/\1$$lanes/" $(LANES_RTL)/tfa.sv > $(LANES_OUT)/$$lanes/tfa.sv; \
	    { grep -v 'rtl/tfa.sv' rtl/common.f | sed 's#^rtl/#$(LANES_RTL)/#'; echo $(LANES_OUT)/$$lanes/tfa.sv; \
	      sed 's#^rtl/#$(LANES_RTL)/#' rtl/ihp.f; echo $(BENCH_FILES); } \
	        > $(LANES_OUT)/$$lanes/files.f; \
	    for run in packer beats; do \
	        log=$(LANES_OUT)/$$lanes/$$run.log; \
	        if $(call SIMULATE,$(LANES_OUT)/$$lanes/files.f,tfa_tb,+test=$$run +period_ns=10) > $$log 2>&1 \
	            && grep -qx 'BENCH PASS' $$log; then echo "PASS LANES $$lanes $$run"; \
	        else echo "FAIL LANES $$lanes $$run: $$(grep -m1 -E '^ERROR|^BENCH FAIL' $$log || tail -n 1 $$log)"; \
	            failed=$$((failed + 1)); fi; \
	    done; \
	done; \
	test $$failed -eq 0

# The lane check must fail on a copy of the sources whose framer writes the
# trailer's CRC without its final inversion, at LANES 3
LANES_FAULT := build/faults/lanes
lanes-fault:
	rm -rf $(LANES_FAULT)
	mkdir -p $(LANES_FAULT)
	cp -r rtl $(LANES_FAULT)/rtl
	sed -i 's/payload_words, ~crc_value};/payload_words, crc_value};/' $(LANES_FAULT)/rtl/tfa_framer.sv
	! cmp -s rtl/tfa_framer.sv $(LANES_FAULT)/rtl/tfa_framer.sv
	if $(MAKE) --no-print-directory lanes LANES_TESTED=3 LANES_RTL=$(LANES_FAULT)/rtl \
	    LANES_OUT=$(LANES_FAULT)/runs > $(LANES_FAULT)/lanes.log 2>&1; then \
	    grep -E '^(PASS|FAIL|LANES) ' $(LANES_FAULT)/lanes.log; echo "the lane check missed a trailer CRC without its inversion"; exit 1; fi
	grep '^FAIL' $(LANES_FAULT)/lanes.log
	grep -q '^BENCH FAIL' $(LANES_FAULT)/runs/3/packer.log
	grep -q '^BENCH FAIL' $(LANES_FAULT)/runs/3/beats.log

# The enable of every register group counted on the workload: its duty, its
# loads while the domain reset is asserted and inside the bench's idle
# windows, and the edges that each clock gate passes. The workload's table
# is copied to tests/power, where it is committed. DUTY_RUN may name another
# run of the bench, whose table stays in build/power.
POWER     := build/power
DUTY_RUN  ?= +test=workload
DUTY_NAME  = $(subst +test=,,$(word 1,$(DUTY_RUN)))
enable-duty:
	mkdir -p $(POWER)
	{ cat rtl/common.f rtl/ihp.f; echo $(BENCH_FILES) tests/power/tfa_enable_duty.sv; } > $(POWER)/files.f
	$(call SIMULATE,$(POWER)/files.f,tfa_tb,$(DUTY_RUN) +period_ns=10) > $(POWER)/$(DUTY_NAME).log 2>&1 \
	    || { tail -n 20 $(POWER)/$(DUTY_NAME).log; exit 1; }
	$(PYTHON) tests/power/duty_table.py $(POWER)/$(DUTY_NAME).log --command 'make enable-duty' \
	    --run '$(DUTY_RUN) +period_ns=10' $(DUTY_SHUT) > $(POWER)/enable_duty_$(DUTY_NAME).txt
	if [ '$(DUTY_RUN)' = '+test=workload' ]; then \
	    cp $(POWER)/enable_duty_$(DUTY_NAME).txt tests/power/enable_duty.txt; fi
	tail -n 1 $(POWER)/enable_duty_$(DUTY_NAME).txt

# The link FIFO's write gate and its word gates alone stay shut in a core
# reset, so that words the link side still reads are not overwritten
DUTY_SHUT := --shut-in-reset u_link_fifo.u_write_gate \
             $(foreach word,$(shell seq 0 15),--shut-in-reset u_link_fifo.g_word[$(word)].u_word_gate)

# The table must fail on a copy of the workload's log in which the view
# information gate passed one edge inside an idle window, and on one in which
# that gate passed no edge in reset
enable-duty-fault: enable-duty
	mkdir -p build/faults
	sed -E 's/^(GATE\t.*u_view_ctrl\.u_view_gate\.u_gate\.u_power_duty\t[0-9]+\t[0-9]+\t)0$$/\11/' \
	    $(POWER)/workload.log > build/faults/duty.log
	grep -qP 'u_view_gate\.u_gate\.u_power_duty.*\t1$$' build/faults/duty.log
	if $(PYTHON) tests/power/duty_table.py build/faults/duty.log --command fault --run fault \
	    > build/faults/duty.txt; then echo "the duty table missed a gate running while idle"; exit 1; fi
	grep '^problem' build/faults/duty.txt
	grep -q '^problem: u_view_ctrl.u_view_gate ran in an idle window$$' build/faults/duty.txt
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "DUTY" && $$13 == "u_view_ctrl.u_view_gate") shut = $$9; next } \
	    $$1 == "GATE" && $$2 ~ /u_view_ctrl\.u_view_gate\.u_gate\.u_power_duty$$/ { $$4 -= shut } { print }' \
	    $(POWER)/workload.log $(POWER)/workload.log > build/faults/duty_reset.log
	! cmp -s $(POWER)/workload.log build/faults/duty_reset.log
	if $(PYTHON) tests/power/duty_table.py build/faults/duty_reset.log --command fault --run fault \
	    $(DUTY_SHUT) > build/faults/duty_reset.txt; then echo "the duty table missed a gate shut in reset"; exit 1; fi
	grep '^problem' build/faults/duty_reset.txt
	grep -q '^problem: u_view_ctrl.u_view_gate stays shut in reset$$' build/faults/duty_reset.txt

# ---------------------------------------------------------------- synthesis --
$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(RTL_COMMON) $(RTL_IHP) rtl/common.f rtl/ihp.f constraints/func.sdc tools/synth.tcl,LANES=$(LANES))

$(BUILD)/synth/tfa.v: $(STAMPS)/synth.sum
	mkdir -p $(@D)
	$(call SYNTH,ihp,$(LANES),$(@D))
	grep -A6 'FLOW-040' $(@D)/synth.log || true

synth: $(BUILD)/synth/tfa.v

$(STAMPS)/synth_sky130.sum: FORCE
	$(call content_stamp,$(RTL_COMMON) $(RTL_SKY130) rtl/common.f rtl/sky130.f constraints/func.sdc tools/synth.tcl,LANES=$(LANES))

build/tfa_sky130/synth/tfa.v: $(STAMPS)/synth_sky130.sum
	mkdir -p $(@D)
	$(call SYNTH,sky130,$(LANES),$(@D))

synth-sky130: build/tfa_sky130/synth/tfa.v

# ------------------------------------------------------------------- layout --
$(STAMPS)/floorplan.sum: $(BUILD)/synth/tfa.v FORCE
	$(call content_stamp,$(BUILD)/synth/tfa.v $(SDC) constraints/pin_order.csv flow/settings.tcl flow/floorplan.tcl tools/layout_options.tcl,THREADS=$(THREADS))

$(BUILD)/floorplan/1_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(@D)
	$(call LAYOUT,flow/floorplan.tcl,$(@D)/floorplan.log)

$(STAMPS)/pdn.sum: $(BUILD)/floorplan/1_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan/1_floorplan.odb flow/settings.tcl flow/pdn.tcl tools/layout_options.tcl,THREADS=$(THREADS))

$(BUILD)/pdn/2_pdn.odb: $(STAMPS)/pdn.sum
	mkdir -p $(@D)
	$(call LAYOUT,flow/pdn.tcl,$(@D)/pdn.log)

$(STAMPS)/place.sum: $(BUILD)/pdn/2_pdn.odb FORCE
	$(call content_stamp,$(BUILD)/pdn/2_pdn.odb $(SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl tools/layout_options.tcl,THREADS=$(THREADS))

$(BUILD)/place/3_place.odb: $(STAMPS)/place.sum
	mkdir -p $(@D)
	$(call LAYOUT,flow/place.tcl,$(@D)/place.log)

$(STAMPS)/cts.sum: $(BUILD)/place/3_place.odb FORCE
	$(call content_stamp,$(BUILD)/place/3_place.odb $(SDC) flow/settings.tcl flow/cts.tcl tools/layout_options.tcl,THREADS=$(THREADS))

$(BUILD)/cts/4_cts.odb: $(STAMPS)/cts.sum
	mkdir -p $(@D)
	$(call LAYOUT,flow/cts.tcl,$(@D)/cts.log)

# Detailed routing takes its own thread count; results repeat only at a
# fixed count, and the signed-off layout was routed with 4
ROUTE_THREADS ?= 4
$(STAMPS)/route.sum: $(BUILD)/cts/4_cts.odb FORCE
	$(call content_stamp,$(BUILD)/cts/4_cts.odb $(SDC) flow/settings.tcl flow/route.tcl tools/layout_options.tcl,THREADS=$(THREADS) ROUTE=$(ROUTE_THREADS))

$(BUILD)/route/5_route.odb: $(STAMPS)/route.sum
	mkdir -p $(@D)
	DETAIL_ROUTE_THREADS=$(ROUTE_THREADS) $(call LAYOUT,flow/route.tcl,$(@D)/route.log)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_route.tcl > $(@D)/picture.log 2>&1

# Cells on paths with slack are downsized on the routed layout, and the nets
# they touch are routed again
$(STAMPS)/resize.sum: $(BUILD)/route/5_route.odb FORCE
	$(call content_stamp,$(BUILD)/route/5_route.odb $(SDC) flow/settings.tcl flow/resize.tcl tools/layout_options.tcl,THREADS=$(THREADS) ROUTE=$(ROUTE_THREADS))

$(BUILD)/resize/5_resize.odb: $(STAMPS)/resize.sum
	mkdir -p $(@D)
	DETAIL_ROUTE_THREADS=$(ROUTE_THREADS) $(call LAYOUT,flow/resize.tcl,$(@D)/resize.log)

$(STAMPS)/finish.sum: $(BUILD)/resize/5_resize.odb FORCE
	$(call content_stamp,$(BUILD)/resize/5_resize.odb $(SDC) flow/settings.tcl flow/finish.tcl flow/gds.py tools/layout_options.tcl,THREADS=$(THREADS))

$(BUILD)/final/6_final.odb: $(STAMPS)/finish.sum
	mkdir -p $(@D)
	$(call LAYOUT,flow/finish.tcl,$(@D)/finish.log)
	$(PYTHON_EXE) flow/gds.py $(@D)/6_final.def $(@D)/tfa.gds > $(@D)/gds.log 2>&1
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_final.tcl > $(@D)/picture.log 2>&1

# ECO round on the final database. ECO_SCRIPT names the edits, which run
# inside an incremental global route (flow/eco_repair.tcl repairs timing);
# the stage legalizes and routes what they change and puts fill back around
# it. Without a script the round edits nothing and must give back the final
# database: the same cells and places, decap cells included, the same nets
# and pins, no router marker and the same slacks within 1 ps. With one, the
# differences are reported. ECO_CHECK=same or report overrides the verdict,
# and ECO_SPEF_DIR times the edits on a sign-off run's parasitics.
ECO_SCRIPT   ?=
ECO_CHECK    ?=
ECO_SPEF_DIR ?=
ECO_ENV       = ECO_SCRIPT=$(ECO_SCRIPT) ECO_CHECK=$(ECO_CHECK) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
                DETAIL_ROUTE_THREADS=$(ROUTE_THREADS)
$(STAMPS)/eco.sum: $(BUILD)/final/6_final.odb FORCE
	$(call content_stamp,$(BUILD)/final/6_final.odb $(SDC) flow/settings.tcl flow/eco.tcl $(ECO_SCRIPT) tools/layout_options.tcl,THREADS=$(THREADS) $(ECO_ENV))

# A failed round keeps its database as 7_eco_failed.odb
$(BUILD)/final/eco/7_eco.odb: $(STAMPS)/eco.sum
	mkdir -p $(@D)
	rm -f $@ $(@D)/eco.rpt $(@D)/7_eco_failed.odb
	$(ECO_ENV) $(call LAYOUT,flow/eco.tcl,$(@D)/eco.log) \
	    || { if test -f $@; then mv $@ $(@D)/7_eco_failed.odb; fi; \
	         if test -f $(@D)/eco.rpt; then cat $(@D)/eco.rpt; else tail -n 20 $(@D)/eco.log; fi; exit 1; }
	cat $(@D)/eco.rpt

# The compare must fail on a round whose script, run as one that changes
# nothing, removes a decap cell, adds 5 ps to the core clock's setup
# uncertainty and puts a Metal2 obstruction over a logic cell's wires
ECO_FAULT := build/faults/eco
eco-fault: $(BUILD)/final/6_final.odb
	mkdir -p $(ECO_FAULT)
	rm -f $(ECO_FAULT)/eco.rpt
	if ECO_SCRIPT=tests/eco/drop_decap.tcl ECO_CHECK=same ECO_SPEF_DIR= ECO_OUT=$(ECO_FAULT) \
	    DETAIL_ROUTE_THREADS=$(ROUTE_THREADS) $(call LAYOUT,flow/eco.tcl,$(ECO_FAULT)/eco.log); then \
	    cat $(ECO_FAULT)/eco.rpt; echo "the ECO compare missed a removed decap cell"; exit 1; fi
	test -f $(ECO_FAULT)/eco.rpt || { tail -n 20 $(ECO_FAULT)/eco.log; exit 1; }
	sed -n '/^differences/,$$p' $(ECO_FAULT)/eco.rpt
	grep -q '^  instance DECAP_0 sg13g2_decap_[48] removed$$' $(ECO_FAULT)/eco.rpt
	grep -q '^  timing clk_core func_slow setup: WNS ' $(ECO_FAULT)/eco.rpt
	grep -Eq '^FAIL eco: [1-9][0-9]* router markers, [0-9]+ differences from the final database$$' $(ECO_FAULT)/eco.rpt

# Registers whose next state differs between two netlists, held to a list.
# By default the routed netlist is compared with its own synthesis, where only
# the scan outputs differ. Other netlists are given on the command line with
# their list, for example the routed releases 1.1 and 1.2 with
# tests/compare/change1.txt.
COMPARE_GOLDEN    ?= $(BUILD)/synth/tfa.v
COMPARE_CANDIDATE ?= $(BUILD)/final/6_final.v
COMPARE_EXPECT    ?= tests/compare/synth_final.txt
COMPARE_OUT       ?= build/compare/registers

$(BUILD)/final/6_final.v: $(BUILD)/final/6_final.odb ;

register-compare: $(COMPARE_GOLDEN) $(COMPARE_CANDIDATE) $(COMPARE_EXPECT)
	$(call ECO_COMPARE,$(COMPARE_GOLDEN),$(COMPARE_CANDIDATE),$(COMPARE_OUT),--expect $(COMPARE_EXPECT))

# The compare must fail on a copy of the candidate in which k_init[0] and
# trigger_edge take each other's data input, and name both as changed. Their
# next states differ only in the address that loads them (0x06 and 0x07). A
# register that the golden lacks is listed as added whatever its data input,
# so with other netlists COMPARE_SWAP names two that both hold.
COMPARE_SWAP      ?= 'u_registers.k_init[0]' 'u_registers.trigger_edge'
COMPARE_FAULT     := build/faults/register_compare
register-compare-fault: $(COMPARE_GOLDEN) $(COMPARE_CANDIDATE) $(COMPARE_EXPECT)
	mkdir -p $(COMPARE_FAULT)
	$(PYTHON) tests/compare/swap_data.py $(COMPARE_CANDIDATE) $(COMPARE_FAULT)/swapped.v \
	    $(COMPARE_SWAP) > $(COMPARE_FAULT)/swapped.txt
	if $(call ECO_COMPARE,$(COMPARE_GOLDEN),$(COMPARE_FAULT)/swapped.v,$(COMPARE_FAULT)/out,--expect $(COMPARE_EXPECT)) \
	    > $(COMPARE_FAULT)/compare.log; then \
	    cat $(COMPARE_FAULT)/compare.log; echo "the register compare missed swapped data inputs"; exit 1; fi
	grep -E '^  |^FAIL' $(COMPARE_FAULT)/compare.log
	while read -r name; do \
	    grep -qxF "  found but not expected: changed $$name data" $(COMPARE_FAULT)/compare.log \
	        || { echo "the register compare did not name $$name"; exit 1; }; \
	done < $(COMPARE_FAULT)/swapped.txt
	grep -qx 'FAIL eco compare: 2 problems' $(COMPARE_FAULT)/compare.log
# Buffers that each layout repair step added or removed, by cause, from the
# census lines of the stage logs, and the final layout's cells by class
.PHONY: repair-census
repair-census: $(BUILD)/final/6_final.odb
	$(call REPAIR_CENSUS,$(BUILD)) | tee $(BUILD)/final/repair_census.rpt

# Metal and active fill of the GDS, with the L as the block's boundary
$(STAMPS)/fill.sum: $(BUILD)/final/6_final.odb FORCE
	$(call content_stamp,$(BUILD)/final/tfa.gds flow/fill.py flow/picture_fill.py,THREADS=$(THREADS))

$(BUILD)/fill/tfa.gds: $(STAMPS)/fill.sum
	mkdir -p $(@D)
	THREADS=$(THREADS) $(PYTHON_EXE) flow/fill.py $(BUILD)/final/6_final.def $(BUILD)/final/tfa.gds $@ \
	    > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; exit 1; }
	sed -n '/^layer/,$$p' $(@D)/fill.log
	$(PYTHON_EXE) flow/picture_fill.py $@ $(@D) > $(@D)/picture.log 2>&1 || { cat $(@D)/picture.log; exit 1; }

floorplan: $(BUILD)/floorplan/1_floorplan.odb
pdn: $(BUILD)/pdn/2_pdn.odb
place: $(BUILD)/place/3_place.odb
cts: $(BUILD)/cts/4_cts.odb
route: $(BUILD)/route/5_route.odb
resize: $(BUILD)/resize/5_resize.odb
finish: $(BUILD)/final/6_final.odb
eco: $(BUILD)/final/eco/7_eco.odb
fill: $(BUILD)/fill/tfa.gds

# Hand-off views: abstract, timing models per mode and corner, SDC, netlist,
# SPEF, GDS, pin order, and the sky130 netlist with its memory map. The map's
# table for the integration notes is written into doc/ and committed.
VIEWS := $(BUILD)/views
views: $(BUILD)/final/6_final.odb $(BUILD)/fill/tfa.gds build/tfa_sky130/synth/tfa.v
	mkdir -p $(VIEWS)
	$(call LAYOUT,flow/views.tcl,$(VIEWS)/views.log) || { tail -n 5 $(VIEWS)/views.log; exit 1; }
	$(call LAYOUT,flow/pin_order.tcl,$(VIEWS)/pin_order.log)
	cp build/tfa_sky130/synth/tfa.v $(VIEWS)/tfa_sky130.v
	$(PYTHON) flow/memory_map.py $(VIEWS)/tfa.v $(VIEWS)/tfa_sky130.v \
	    --csv $(VIEWS)/tfa_sky130_memory_map.csv --rst doc/memory_map.inc
	ls -l $(VIEWS) | grep -v -e '^total' -e ' work$$' -e ' check$$' -e '\.log$$'

# ------------------------------------------------------------- view checks --
VIEWS_CHECK  := $(VIEWS)/check
VIEWS_TIMING := build/signoff/views_timing
VIEW_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

# Sign-off's own timing of the final layout, for its port slacks. The view
# checks read the views as they stand and never rebuild the layout.
$(VIEWS_TIMING)/report.json: $(BUILD)/final/6_final.def $(SDC)
	signoff run signoff/tfa.toml --only timing -j $(THREADS) --out $(VIEWS_TIMING)

# Setup and hold slack of every input port, on the netlist and parasitics of
# the sign-off command's timing of the final layout
PORTS_RUN := build/signoff/ports
port-slack: $(VIEWS_TIMING)/report.json
	mkdir -p $(PORTS_RUN)
	for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    PORT_SLACK_RUN=$(VIEWS_TIMING) PORT_SLACK_MODE=$$mode PORT_SLACK_CORNER=$$corner \
	        openroad -no_splash -threads $(THREADS) -exit flow/port_slack.tcl \
	        > $(PORTS_RUN)/ports_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 5 $(PORTS_RUN)/ports_$${mode}_$$corner.log; exit 1; }; \
	done; done

# $(call port_slacks,MODE,CORNER,REPORT,SDC): every endpoint's worst path in
# the hand-off netlist and parasitics under the given constraints. It runs in
# the timer that sign-off uses, since the router's own derates the reference
# register's clock path and differs by up to 0.19 ns at a port.
define port_slacks
	TFA_VIEWS_MODE=$(1) TFA_VIEWS_CORNER=$(2) TFA_VIEWS_REPORT=$(3) TFA_VIEWS_SDC=$(4) \
	    openroad -no_splash -threads 1 -exit tests/views/port_slacks.tcl > $(basename $(3)).log 2>&1 \
	    || { tail -n 20 $(basename $(3)).log; exit 1; }
endef

# The hand-off constraints, read without the sign-off helper, give sign-off's
# port slacks in both modes at every corner. The tolerance covers the one
# reference register that they name for all corners, where sign-off picks
# one at each. With the readout groups spread along the bottom edge that
# register's arrival lies up to about 11 ps from a corner's mean.
SDC_TOLERANCE_PS := 15
check-views-sdc: $(VIEWS_TIMING)/report.json
	test -s $(VIEWS)/tfa_func.sdc && test -s $(VIEWS)/tfa_shift.sdc
	! grep -n -e at_mean_arrival -e mean_clock_arrival -e /opt/signoff $(VIEWS)/tfa_func.sdc $(VIEWS)/tfa_shift.sdc
	mkdir -p $(VIEWS_CHECK)
	failed=0; for mode in func shift; do for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; report=$(VIEWS_CHECK)/sdc_$${mode}_$$corner.tsv; \
	    $(call port_slacks,$$mode,$$corner,$$report,$(VIEWS)/tfa_$$mode.sdc); \
	    $(PYTHON) tests/views/compare_port_slacks.py $(VIEWS_TIMING)/timing/$$mode/$${pair#*:}/sta.tsv $$report \
	        --tolerance-ps $(SDC_TOLERANCE_PS) --label $$mode/$$corner || failed=1; \
	done; done; test $$failed -eq 0

# The compare must fail on hand-off constraints whose budgets count from the
# clock edge at the port, as they would with the reference registers left out
check-views-sdc-fault: $(VIEWS_TIMING)/report.json
	mkdir -p build/faults
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS)/tfa_func.sdc > build/faults/tfa_func.sdc
	grep -q 'set core_outside .*-clock clk_core\]$$' build/faults/tfa_func.sdc
	$(call port_slacks,func,slow,build/faults/sdc_func_slow.tsv,build/faults/tfa_func.sdc)
	if $(PYTHON) tests/views/compare_port_slacks.py $(VIEWS_TIMING)/timing/func/slow_1p08V_125C/sta.tsv \
	    build/faults/sdc_func_slow.tsv --tolerance-ps $(SDC_TOLERANCE_PS) --label func/slow \
	    > build/faults/views_sdc.log; then cat build/faults/views_sdc.log; \
	    echo "the compare missed constraints without reference registers"; exit 1; fi
	head -n 4 build/faults/views_sdc.log
	grep -q '^FAIL func/slow' build/faults/views_sdc.log

# $(call model_ports,MODE,CORNER,KIND,MODEL,REPORT): setup and hold slack at
# each port of the flat netlist or of its timing model
define model_ports
	TFA_VIEWS_CORNER=$(2) TFA_VIEWS_KIND=$(3) TFA_VIEWS_MODEL=$(4) TFA_VIEWS_REPORT=$(5) \
	    TFA_VIEWS_SDC=$(VIEWS_CHECK)/ports_$(1).sdc TFA_VIEWS_WRAPPER=$(VIEWS_CHECK)/tfa_model.v \
	    $(call LAYOUT,tests/views/model_ports.tcl,$(basename $(5)).log) || { tail -n 20 $(basename $(5)).log; exit 1; }
endef

# Each mode's timing model at each corner gives the setup and hold of every
# synchronous input and the clock-to-output of every synchronous output of
# flat timing, within 20 ps
MODEL_TOLERANCE_PS := 20
check-views-models:
	mkdir -p $(VIEWS_CHECK)
	failed=0; for mode in func shift; do \
	    prefix=$$([ $$mode = func ] && echo tfa || echo tfa_$$mode); \
	    $(PYTHON) tests/views/compare_models.py prepare --ports $(VIEWS)/work/ports_$$mode.tsv \
	        --sdc $(VIEWS)/tfa_$$mode.sdc --netlist $(VIEWS)/tfa.v --port-sdc $(VIEWS_CHECK)/ports_$$mode.sdc \
	        --wrapper $(VIEWS_CHECK)/tfa_model.v; \
	    for pair in $(VIEW_CORNERS); do \
	        corner=$${pair%%:*}; model=$(VIEWS)/$${prefix}_$${pair#*:}.lib; \
	        $(call model_ports,$$mode,$$corner,flat,$$model,$(VIEWS_CHECK)/model_$${mode}_$${corner}_flat.tsv); \
	        $(call model_ports,$$mode,$$corner,model,$$model,$(VIEWS_CHECK)/model_$${mode}_$${corner}_model.tsv); \
	        $(PYTHON) tests/views/compare_models.py compare --ports $(VIEWS)/work/ports_$$mode.tsv \
	            --flat $(VIEWS_CHECK)/model_$${mode}_$${corner}_flat.tsv \
	            --model $(VIEWS_CHECK)/model_$${mode}_$${corner}_model.tsv --liberty $$model \
	            --port-sdc $(VIEWS_CHECK)/ports_$$mode.sdc --tolerance-ps $(MODEL_TOLERANCE_PS) \
	            --label $$mode/$$corner || failed=1; \
	    done; \
	done; test $$failed -eq 0

# The compare must fail on a copy of the slow model whose setup of link_ready
# is 50 ps longer, and name that arc alone
check-views-models-fault: check-views-models
	mkdir -p build/faults
	$(PYTHON) tests/views/shift_arc.py $(VIEWS)/tfa_slow_1p08V_125C.lib build/faults/tfa_slow.lib \
	    link_ready setup_rising 0.050
	$(call model_ports,func,slow,model,build/faults/tfa_slow.lib,build/faults/model_func_slow.tsv)
	if $(PYTHON) tests/views/compare_models.py compare --ports $(VIEWS)/work/ports_func.tsv \
	    --flat $(VIEWS_CHECK)/model_func_slow_flat.tsv --model build/faults/model_func_slow.tsv \
	    --liberty build/faults/tfa_slow.lib --port-sdc $(VIEWS_CHECK)/ports_func.sdc \
	    --tolerance-ps $(MODEL_TOLERANCE_PS) --label func/slow > build/faults/views_models.log; then \
	    cat build/faults/views_models.log; echo "the compare missed a setup arc 50 ps too long"; exit 1; fi
	grep -v listed build/faults/views_models.log
	grep -q '^  link_ready setup: model -50' build/faults/views_models.log
	grep -q '^FAIL func/slow: 1 arcs' build/faults/views_models.log

# The abstract gives the L by OVERLAP shapes, has nothing in the notch, its
# signal pins on the outline and free towards it, and its supply pins on
# TopMetal1. The pins on the notch edges end 0.3 um inside the outline, so
# this check fails until the pin placement moves them out to it.
check-views-abstract:
	$(PYTHON) tests/views/check_abstract.py $(VIEWS)/tfa.lef $(BUILD)/final/6_final.def

# The check must fail on a copy of the abstract with a Metal5 shape in the
# notch and a Metal2 shape over the landing of ro0_data[3]
check-views-abstract-fault:
	mkdir -p build/faults
	pin=$$(awk '/^  PIN ro0_data\[3\]$$/ { found = 1 } found && $$1 == "RECT" { print $$2, $$4; exit }' $(VIEWS)/tfa.lef); \
	test -n "$$pin"; set -- $$pin; \
	sed -e "/^  OBS/a\    LAYER Metal5 ;\n      RECT  2000 2000 2010 2010 ;\n    LAYER Metal2 ;\n      RECT  $$1 0 $$2 0.2 ;" \
	    $(VIEWS)/tfa.lef > build/faults/tfa.lef
	if $(PYTHON) tests/views/check_abstract.py build/faults/tfa.lef $(BUILD)/final/6_final.def \
	    > build/faults/views_abstract.log; then cat build/faults/views_abstract.log; \
	    echo "the abstract check missed a shape in the notch"; exit 1; fi
	cat build/faults/views_abstract.log
	grep -q '^FAIL notch: 1 items: OBS Metal5 (2000 2000 2010 2010)$$' build/faults/views_abstract.log
	grep -q '^FAIL reach: 1 items: ro0_data\[3\]$$' build/faults/views_abstract.log

# Views of this layout against those of the release they must replace:
# port figures of every model, clock pins, constraints, abstract and pin
# order. It fails on a changed pin or outline, an arc in one view only, and
# a view or section that it cannot read.
NEW_VIEWS     ?= $(VIEWS)
VIEWS_COMPARE := build/views_compare
views-compare:
	@test -n "$(BASE_VIEWS)" || { echo "views-compare: BASE_VIEWS must name the views to be replaced"; exit 1; }
	$(PYTHON) flow/compare_views.py $(BASE_VIEWS) $(NEW_VIEWS) --out $(VIEWS_COMPARE)/compare.txt

# The compare must fail on a copy of the new views whose abstract has
# ro0_valid one site (0.48 um) to the right, and name that pin alone
VIEWS_MOVED := build/faults/views_moved
views-compare-fault:
	rm -rf $(VIEWS_MOVED) && mkdir -p $(VIEWS_MOVED)
	for file in $(NEW_VIEWS)/tfa*.lib $(NEW_VIEWS)/tfa_*.sdc $(NEW_VIEWS)/pin_order.csv; do \
	    ln -s $$(realpath $$file) $(VIEWS_MOVED)/; done
	awk '/^  PIN ro0_valid$$/ { inside = 1 } /^  END ro0_valid$$/ { inside = 0 } \
	    inside && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved++ } { print } \
	    END { exit moved != 1 }' $(NEW_VIEWS)/tfa.lef > $(VIEWS_MOVED)/tfa.lef
	if $(PYTHON) flow/compare_views.py $(NEW_VIEWS) $(VIEWS_MOVED) --out build/faults/views_compare.txt \
	    > build/faults/views_compare.log; then cat build/faults/views_compare.log; \
	    echo "the compare missed a moved pin"; exit 1; fi
	cat build/faults/views_compare.log
	grep -A 1 '^  ro0_valid: base' build/faults/views_compare.txt
	grep -q '^FAIL pins and outline: pin shapes differ: ro0_valid$$' build/faults/views_compare.log
	test $$(grep -c '^FAIL' build/faults/views_compare.log) -eq 1

# Feed points of the IR-drop check at the assumed chip grid crossings
power-sources: $(BUILD)/final/6_final.odb
	$(PYTHON) flow/power_sources.py $(BUILD)/final/6_final.def signoff/tfa_power.toml

# ------------------------------------------------------------------ power --
# Power of a sign-off run by group, unit and cell class, with the repair
# buffers by cause and the tie cells by what they tie, written to
# build/power/breakdown.txt. POWER_DIR is the power folder of the sign-off
# run, DEF the final layout it judged, and STAGE_DIR the build folder of the
# synthesis and layout stages that made it. The clock-pin power of the
# flip-flops is computed by the timer on the run's own netlist, parasitics
# and activity.
POWER_DIR  ?= build/signoff/tfa/power
DEF        ?= $(BUILD)/final/6_final.def
STAGE_DIR  ?= $(BUILD)
POWER_OUT  := build/power
POWER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
# $(call POWER_BREAKDOWN,INSTANCES,REPORT)
POWER_BREAKDOWN = $(PYTHON) flow/power_breakdown.py --instances $(1) --report $(POWER_DIR)/../report.json \
                  --def $(DEF) $(foreach lef,$(POWER_LEFS),--lef $(lef)) --synthesis $(STAGE_DIR)/synth/tfa.v \
                  --stage floorplan=$(STAGE_DIR)/floorplan/1_floorplan.def --stage place=$(STAGE_DIR)/place/3_place.def \
                  --stage cts=$(STAGE_DIR)/cts/4_cts.def --stage route=$(STAGE_DIR)/route/5_route.def \
                  --stage-log $(POWER_OUT)/stage_repairs.tsv --clock-pins $(POWER_OUT)/clock_pins.tsv --output $(2)

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(call REPAIR_COUNTS,$(STAGE_DIR),$(POWER_OUT)/stage_repairs.tsv)
	POWER_RUN=$(POWER_DIR)/.. POWER_CLOCK_PINS=$(POWER_OUT)/clock_pins.tsv \
	    openroad -no_splash -threads $(THREADS) -exit flow/power_clock_pins.tcl > $(POWER_OUT)/clock_pins.log 2>&1 \
	    || { tail -n 5 $(POWER_OUT)/clock_pins.log; exit 1; }
	$(call POWER_BREAKDOWN,$(POWER_DIR)/instances.tsv,$(POWER_OUT)/breakdown.txt) \
	    || { sed -n '/^Checks/,$$p' $(POWER_OUT)/breakdown.txt; exit 1; }
	sed -n '/^Checks/,$$p' $(POWER_OUT)/breakdown.txt

# The breakdown must fail on a power table without the SRAM rows, which no
# longer adds up to the run's total, and on one without its leakage column
power-breakdown-fault: power-breakdown
	mkdir -p build/faults
	grep -v 'RM_IHPSG13_' $(POWER_DIR)/instances.tsv > build/faults/power_no_sram.tsv
	cut -f 1-4,6 $(POWER_DIR)/instances.tsv > build/faults/power_no_leakage.tsv
	if $(call POWER_BREAKDOWN,build/faults/power_no_sram.tsv,build/faults/power_no_sram.txt); then \
	    echo "the breakdown missed a table without the SRAM rows"; exit 1; fi
	grep '^FAIL' build/faults/power_no_sram.txt
	grep -q '^FAIL total: ' build/faults/power_no_sram.txt
	grep -q '^FAIL instances: .* 0 only in the table, 10 only in the layout' build/faults/power_no_sram.txt
	if $(call POWER_BREAKDOWN,build/faults/power_no_leakage.tsv,build/faults/power_no_leakage.txt); then \
	    echo "the breakdown missed a table without its leakage column"; exit 1; fi
	grep '^FAIL' build/faults/power_no_leakage.txt
	grep -q '^FAIL inputs: .*no column leakage_w' build/faults/power_no_leakage.txt

# ------------------------------------------------------------- own checks --
check-floorplan: $(BUILD)/place/3_place.odb
	openroad -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/place/check.log 2>&1 \
	    || { cat $(BUILD)/place/check.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(BUILD)/place/check.log

# The check must fail on a placed design with a pin on the wrong edge
check-floorplan-fault: $(BUILD)/place/3_place.odb
	openroad -no_splash -exit tests/floorplan/pin_on_wrong_edge.tcl

# The check must fail on a placed design with two readout pins swapped, and
# on a written pin order that leaves out a port
.PHONY: check-floorplan-order-fault
check-floorplan-order-fault: $(BUILD)/place/3_place.odb
	openroad -no_splash -exit tests/floorplan/pin_order_swap.tcl

# The check must fail on a placed design to which a runaway repair has added
# 250,000 um2 of buffers, beyond the band around the expected utilization
.PHONY: check-floorplan-util-fault
check-floorplan-util-fault: $(BUILD)/place/3_place.odb
	openroad -no_splash -exit tests/floorplan/util_off_range.tcl

# Scan shift through every chain of the placed netlist, at 40 ns
scan-shift: $(BUILD)/place/3_place.odb
	tclsh tests/scan/chain_include.tcl $(BUILD)/place/scan_chains.txt $(BUILD)/place/scan_chains.svh
	$(call SIMULATE,tests/scan/shift.f,tfa_shift_tb,,+incdir+$(BUILD)/place $(BUILD)/place/3_place.v) \
	    > $(BUILD)/place/shift.log 2>&1 || { tail -n 20 $(BUILD)/place/shift.log; exit 1; }
	grep '^SCAN SHIFT PASS' $(BUILD)/place/shift.log

# The shift simulation must fail on a netlist with two flops of a chain swapped
scan-shift-fault: $(BUILD)/place/3_place.odb
	mkdir -p build/faults
	tclsh tests/scan/swap_flops.tcl $(BUILD)/place/scan_chains.txt $(BUILD)/place/3_place.v build/faults/swapped.v 0 100
	tclsh tests/scan/chain_include.tcl $(BUILD)/place/scan_chains.txt build/faults/scan_chains.svh
	if $(call SIMULATE,tests/scan/shift.f,tfa_shift_tb,,+incdir+build/faults build/faults/swapped.v) \
	    > build/faults/shift.log 2>&1; then echo "the shift simulation missed two swapped flops"; exit 1; fi
	grep 'SCAN SHIFT FAIL' build/faults/shift.log

# Scan shift through every chain of the routed netlist, with the slow corner's
# delays of the routed parasitics and the cells' timing checks
SHIFT_FINAL := $(BUILD)/final/shift
scan-shift-final: $(BUILD)/final/6_final.odb
	mkdir -p $(SHIFT_FINAL)
	$(call LAYOUT,tests/scan/write_sdf.tcl,$(SHIFT_FINAL)/sdf.log)
	tclsh tests/scan/chain_include.tcl $(BUILD)/place/scan_chains.txt $(SHIFT_FINAL)/scan_chains.svh
	$(call SIMULATE_TIMED,tests/scan/shift.f,tfa_shift_tb,,+incdir+$(SHIFT_FINAL) $(BUILD)/final/6_final.v,tfa_shift_tb.dut,$(SHIFT_FINAL)/6_final_slow.sdf) \
	    > $(SHIFT_FINAL)/shift.log 2>&1 || { tail -n 20 $(SHIFT_FINAL)/shift.log; exit 1; }
	$(call SIM_TIMING_CLEAN,$(SHIFT_FINAL)/shift.log) || { echo "setup or hold checks failed during the shift"; exit 1; }
	grep '^SCAN SHIFT PASS' $(SHIFT_FINAL)/shift.log

# The timed shift must fail when the core clock's root arrives 25 ns late
scan-shift-final-fault: scan-shift-final
	mkdir -p build/faults
	sed -E 's/(INTERCONNECT clk_core clkbuf_0_clk_core\.A) \([^)]*\) \([^)]*\)/\1 (25.0::25.0) (25.0::25.0)/' \
	    $(SHIFT_FINAL)/6_final_slow.sdf > build/faults/late_clock.sdf
	grep -q 'INTERCONNECT clk_core clkbuf_0_clk_core.A (25.0::25.0)' build/faults/late_clock.sdf
	if $(call SIMULATE_TIMED,tests/scan/shift.f,tfa_shift_tb,,+incdir+$(SHIFT_FINAL) $(BUILD)/final/6_final.v,tfa_shift_tb.dut,build/faults/late_clock.sdf) \
	    > build/faults/shift_final.log 2>&1; then echo "the timed shift missed a late core clock"; exit 1; fi
	grep 'SCAN SHIFT FAIL' build/faults/shift_final.log

# No control output is unknown after reset, on the RTL and the synthesized netlist
xcheck: $(BUILD)/synth/tfa.v
	mkdir -p build/xcheck
	$(call SIMULATE,tests/xcheck/xcheck.f,tfa_xcheck_tb,,-f rtl/common.f -f rtl/ihp.f) > build/xcheck/rtl.log 2>&1 \
	    || { tail -n 20 build/xcheck/rtl.log; exit 1; }
	$(call SIMULATE,tests/xcheck/xcheck.f,tfa_xcheck_tb,,$(BUILD)/synth/tfa.v) > build/xcheck/synth.log 2>&1 \
	    || { tail -n 20 build/xcheck/synth.log; exit 1; }
	grep '^XCHECK PASS' build/xcheck/rtl.log
	grep '^XCHECK PASS' build/xcheck/synth.log

# The X check must fail on an RTL copy with one reset removed
xcheck-fault:
	mkdir -p build/faults
	tclsh tests/xcheck/drop_reset.tcl build/faults/drop_reset
	if $(call SIMULATE,tests/xcheck/xcheck.f,tfa_xcheck_tb,,-f build/faults/drop_reset/design.f) \
	    > build/faults/xcheck.log 2>&1; then echo "the X check missed a dropped reset"; exit 1; fi
	grep 'XCHECK FAIL' build/faults/xcheck.log

equiv: $(BUILD)/place/3_place.odb
	$(call EQUIVALENCE_PROOF,$(BUILD)/place/3_place.v,$(BUILD)/synth/hints,$(BUILD)/equiv)
	tail -n 1 $(BUILD)/equiv/run.log

# The RTL against the final netlist, beside the sign-off command's rtl check
equiv-final: $(BUILD)/final/6_final.odb
	$(call EQUIVALENCE_PROOF,$(BUILD)/final/6_final.v,$(BUILD)/synth/hints,$(BUILD)/equiv_final)
	tail -n 1 $(BUILD)/equiv_final/run.log

# The proof must end not equivalent (exit 1) on a copy of the final netlist
# in which two registers take each other's data input
EQUIV_FAULT := build/faults/equiv_final
equiv-final-fault: $(BUILD)/final/6_final.odb
	mkdir -p $(EQUIV_FAULT)
	$(PYTHON) tests/compare/swap_data.py $(BUILD)/final/6_final.v $(EQUIV_FAULT)/swapped.v \
	    $(COMPARE_SWAP) > $(EQUIV_FAULT)/swapped.txt
	status=0; \
	$(call EQUIVALENCE_PROOF,$(EQUIV_FAULT)/swapped.v,$(BUILD)/synth/hints,$(EQUIV_FAULT)/proof) || status=$$?; \
	tail -n 1 $(EQUIV_FAULT)/proof/run.log; \
	test $$status -eq 1 || { echo "the proof missed swapped data inputs (exit $$status)"; exit 1; }

# The floorplan check on the final layout, fill and tree buffers included,
# and the clock trees against their targets with the slow parasitics. Both
# run, and a log without its verdict line is shown in full.
check-final: $(BUILD)/final/6_final.odb
	status=0; \
	CHECK_DEF=$(BUILD)/final/6_final.def openroad -no_splash -exit flow/check_floorplan.tcl \
	    > $(BUILD)/final/check.log 2>&1 || status=1; \
	openroad -no_splash -exit flow/check_clock_tree.tcl > $(BUILD)/final/check_clock_tree.log 2>&1 || status=1; \
	for log in check check_clock_tree; do \
	    grep -qE '^(FLOORPLAN|CLOCK TREE) CHECK ' $(BUILD)/final/$$log.log || cat $(BUILD)/final/$$log.log; \
	    grep -E '^(PASS|FAIL)' $(BUILD)/final/$$log.log || true; \
	done; \
	test $$status -eq 0

# Setup at the slow corner in func on the final layout, with every wire
# capacitance of the slow parasitics raised by the fill estimate
.PHONY: check-fill-timing check-fill-timing-fault
check-fill-timing: $(BUILD)/final/6_final.odb
	openroad -no_splash -exit flow/check_fill_timing.tcl > $(BUILD)/final/check_fill_timing.log 2>&1 \
	    || { tail -n 20 $(BUILD)/final/check_fill_timing.log; exit 1; }
	sed -n '/^path group/,$$p' $(BUILD)/final/check_fill_timing.log

# The check must fail with every wire capacitance eight times that extracted
check-fill-timing-fault: $(BUILD)/final/6_final.odb
	mkdir -p build/faults
	if FILL_WIRE_SCALE=8 FILL_SPEF=build/faults/6_final_slow_fill.spef \
	    openroad -no_splash -exit flow/check_fill_timing.tcl > build/faults/fill_timing.log 2>&1; then \
	    cat build/faults/fill_timing.log; echo "the fill timing check passed eight times the wire load"; exit 1; fi
	grep -q '^FILL TIMING FAIL: worst setup -' build/faults/fill_timing.log
	grep '^FILL TIMING' build/faults/fill_timing.log

# The clock-tree check must fail on copies of the final layout with one
# macro's clock pins moved down to a leaf and with a leaf buffer swapped
# for a delay cell, and without parasitics
.PHONY: check-final-clock-fault
check-final-clock-fault: $(BUILD)/final/6_final.odb
	openroad -no_splash -exit tests/clocks/tree_faults.tcl

# Asynchronous set and clear pins reached only from their own clock domain;
# RESET_NETLIST may name the placed or final netlist instead
.PHONY: reset-domains reset-domains-fault
RESET_NETLIST ?= $(BUILD)/synth/tfa.v
RESET_LOG     := build/resets/$(notdir $(basename $(RESET_NETLIST))).log
reset-domains: $(RESET_NETLIST)
	mkdir -p build/resets
	TFA_NETLIST=$(RESET_NETLIST) $(call LAYOUT,tests/resets/reset_domains.tcl,$(RESET_LOG)) \
	    || { sed -n '/^DOMAIN/,$$p' $(RESET_LOG); exit 1; }
	sed -n '/^DOMAIN/,$$p' $(RESET_LOG)

# The reset check must pass on a small netlist of two domains, and fail on a
# copy whose link register is also reset from the core domain
RESET_PAIR := TFA_SDC=tests/resets/reset_pair.sdc RESET_TOP=reset_pair \
              RESET_DOMAINS="clk_core rst_core_n clk_link rst_link_n"
reset-domains-fault:
	mkdir -p build/resets
	$(RESET_PAIR) TFA_NETLIST=tests/resets/good_pair.v \
	    $(call LAYOUT,tests/resets/reset_domains.tcl,build/resets/good_pair.log) \
	    || { sed -n '/^DOMAIN/,$$p' build/resets/good_pair.log; echo "the reset check failed a good netlist"; exit 1; }
	if $(RESET_PAIR) TFA_NETLIST=tests/resets/cross_reset.v \
	    $(call LAYOUT,tests/resets/reset_domains.tcl,build/resets/cross_reset.log); then \
	    echo "the reset check missed a link register reset from the core domain"; exit 1; fi
	sed -n '/^DOMAIN/,$$p' build/resets/cross_reset.log
	grep -Eq '^VIOLATION +u_link_flop/RESET_B +u_core_reset\.u_stage2/CLK +clk_core$$' build/resets/cross_reset.log
	test "$$(grep -c '^VIOLATION' build/resets/cross_reset.log)" -eq 1
	tail -n 1 build/resets/cross_reset.log | grep -qx 'FAIL reset domains'

# The workload's link words of the sky130 netlist must equal those of the
# routed IHP netlist. Both runs go to the end, and the compare judges them.
STREAM       := build/stream
STREAM_TOPS  := tfa_tb tfa_stream_dump
STREAM_RUN   := +test=workload +period_ns=10

# $(call stream_run,NAME,MODELS,NETLIST,FOLDER)
# The sky130 SRAM models print every access, which the log leaves out.
define stream_run
	rm -f $(4)/$(1).words $(4)/$(1).log
	status=0; \
	$(call SIMULATE_NETLIST,$(2),$(3),tests/stream/stream.f,$(STREAM_TOPS),$(STREAM_RUN) +stream_file=$(4)/$(1).words) 2>&1 \
	    | { grep -v -E '^ *[0-9]+ (Reading|Writing) ' || true; } > $(4)/$(1).log || status=$$?; \
	echo "simulation exit $$status" >> $(4)/$(1).log
endef

stream-compare: $(BUILD)/final/6_final.odb build/tfa_sky130/synth/tfa.v
	mkdir -p $(STREAM)
	$(call stream_run,ihp,$(IHP_CELL_MODELS) $(IHP_SRAM_MODELS),$(BUILD)/final/6_final.v,$(STREAM))
	$(call stream_run,sky130,$(SKY130_CELL_MODELS) $(SKY130_SRAM_MODELS),build/tfa_sky130/synth/tfa.v,$(STREAM))
	$(PYTHON) tests/stream/compare_streams.py $(STREAM)/ihp $(STREAM)/sky130

# The workload with EDGE at 1, whose views close on falling trigger edges
stream-compare-edge: $(BUILD)/final/6_final.odb build/tfa_sky130/synth/tfa.v
	$(MAKE) --no-print-directory stream-compare STREAM=build/stream_edge \
	    STREAM_RUN='+test=workload +period_ns=10 +trigger_edge=1'

# The compare must fail on a copy of the IHP words with one data bit inverted,
# and name that word as the first difference
STREAM_FAULT_WORD := 3000
stream-compare-fault: $(BUILD)/final/6_final.odb
	mkdir -p build/faults
	$(call stream_run,ihp,$(IHP_CELL_MODELS) $(IHP_SRAM_MODELS),$(BUILD)/final/6_final.v,build/faults)
	$(PYTHON) tests/stream/flip_bit.py build/faults/ihp.words build/faults/flipped.words \
	    $(STREAM_FAULT_WORD) 17
	cp build/faults/ihp.log build/faults/flipped.log
	if $(PYTHON) tests/stream/compare_streams.py build/faults/ihp build/faults/flipped \
	    > build/faults/stream.log; then \
	    cat build/faults/stream.log; echo "the stream compare missed an inverted bit"; exit 1; fi
	cat build/faults/stream.log
	grep -q 'the first is word $(STREAM_FAULT_WORD) ' build/faults/stream.log \
	    || { echo "the stream compare did not name word $(STREAM_FAULT_WORD)"; exit 1; }

# The abstract and slow-corner model of the views in a trial die, with a
# stand-in block in the notch, routed to the die's edges: no router marker,
# every pin reached, and no routing of the die inside the L but on a pin
.PHONY: abstract-trial abstract-trial-fault
TRIAL := $(BUILD)/trial
abstract-trial: views
	mkdir -p $(TRIAL)
	status=0; $(call LAYOUT,tests/abstract/trial.tcl,$(TRIAL)/trial.log) || status=$$?; \
	if test -f $(TRIAL)/trial.def; then \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit tests/abstract/picture.tcl > $(TRIAL)/picture.log 2>&1; \
	fi; \
	sed -n '/^router markers/,$$p' $(TRIAL)/trial.log; \
	grep -Eq '^(PASS|FAIL) abstract trial' $(TRIAL)/trial.log \
	    || { tail -n 20 $(TRIAL)/trial.log; echo "FAIL abstract trial: stopped before its checks"; }; \
	test $$status -eq 0

# The trial must fail on a copy of the abstract with a readout pin moved
# 20 um into the L, where the obstructions leave the router no way to it
abstract-trial-fault: views
	mkdir -p build/faults/trial
	if TRIAL_MOVED_PIN=ro0_valid TRIAL_OUT=build/faults/trial \
	    $(call LAYOUT,tests/abstract/trial.tcl,build/faults/trial/trial.log); then \
	    echo "the abstract trial missed a pin moved into the block"; exit 1; fi
	grep -E '^(fault|FAIL)' build/faults/trial/trial.log
	grep -Eq '^FAIL abstract trial: .* [1-9][0-9]* unreached pins' build/faults/trial/trial.log

# The reset runs and the link_ready run on the routed netlist, with the
# delays of the slow and the fast corner and the cells' timing checks, at four
# phases of the clocks. Inputs arrive at the edge of their port budgets, and
# the monitors allow each domain's clock-to-output and reset-to-output delay.
.PHONY: reset-timed reset-timed-fault reset-timed-setup
TIMED         := $(BUILD)/final/timed
TIMED_RUNS    := core_reset link_reset ring_reset link_ready
TIMED_CORNERS := slow fast
TIMED_PHASES  := bench together core_launch core_capture
TIMED_JOBS    ?= 3
TIMED_SCOPE   := tfa_tb.dut.u_routed
TIMED_CASES   := $(foreach corner,$(TIMED_CORNERS),$(foreach phase,$(TIMED_PHASES), \
                     $(foreach run,$(TIMED_RUNS),$(corner)-$(phase)-$(run))))

# link_ready runs on the basic case, whose shorter views keep the set within
# about 15 minutes; the toggling, row-end stalls and bursts are the same
TIMED_ARGS_link_ready := +case=basic

reset-timed-setup: $(BUILD)/final/6_final.odb
	mkdir -p $(TIMED)/runs
	for corner in $(TIMED_CORNERS); do \
	    TFA_CORNER=$$corner $(call LAYOUT,tests/resets/write_sdf.tcl,$(TIMED)/sdf_$$corner.log) \
	        || { tail -n 20 $(TIMED)/sdf_$$corner.log; exit 1; }; \
	done
	sed -e 's/^module tfa (/module tfa_routed (/' $(BUILD)/final/6_final.v > $(TIMED)/tfa_routed.v
	grep -q '^module tfa_routed (' $(TIMED)/tfa_routed.v

# $(call timed_run,CORNER,PHASE,RUN,OUT,PLUSARGS): one run and its verdict in
# OUT.verdict, on one shell line. The slow corner takes the SDF's latest
# values, the fast corner its earliest. The first of two equal plusargs
# counts, so PLUSARGS come ahead of the derived ones.
define timed_run
	rm -f $(4).log $(4).tchk $(4).rows $(4).timing $(4).verdict; \
	phase_args=$$(sed -n 's/^$(2) //p' $(TIMED)/phases_$(1).txt); \
	port_args=$$(cat $(TIMED)/ports_$(1).args); \
	mtm=$$(if [ $(1) = slow ]; then echo max; else echo min; fi); \
	$(call SIMULATE_TIMED_AT,tests/resets/timed.f,tfa_tb,+test=$(3) +period_ns=10 $(5) $$phase_args $$port_args,$(TIMED)/tfa_routed.v,$(TIMED_SCOPE),$(TIMED)/6_final_$(1).sdf,$$mtm,$(4).tchk) \
	    > $(4).log 2>&1 || true; \
	problem=""; \
	test -n "$$phase_args" || problem="no phase $(2) for the $(1) corner"; \
	$(call SIM_SDF_COMPLETE,$(4).log) || problem="$$problem; SDF not fully annotated"; \
	grep -q '^BENCH PASS' $(4).log || problem="$$problem; $$(grep -m1 -E '^ERROR|BENCH FAIL' $(4).log || echo 'the bench did not finish')"; \
	if test -f $(4).tchk && $(call SIM_TIMING_ROWS,$(4).tchk) > $(4).rows; then \
	    $(PYTHON) tests/resets/check_timing.py $(4).rows "$$($(call SIM_TIMING_COUNT,$(4).log))" \
	        $(TIMED)/domains_$(1).txt $(4).log $(TIMED_SCOPE) > $(4).timing \
	        || problem="$$problem; $$(grep -m1 -E 'TIMING FAIL' $(4).timing)"; \
	else problem="$$problem; no timing-check report"; fi; \
	checks=$$(sed -n 's/^TIMING \([0-9]*\) violated checks: \([0-9]*\) at .*(\([0-9]*\) of them.*/\1 checks, \2 at first stages, \3 of them flush/p' $(4).timing 2>/dev/null); \
	if [ -z "$$problem" ]; then echo "PASS $(1) $(2) $(3): $$checks" > $(4).verdict; \
	else echo "FAIL $(1) $(2) $(3):$${problem#;}" > $(4).verdict; fi
endef

$(TIMED)/runs/%.verdict: FORCE
	@echo "run $*"
	@$(call timed_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(TIMED)/runs/$*,$(TIMED_ARGS_$(word 3,$(subst -, ,$*))))

reset-timed: reset-timed-setup
	rm -f $(TIMED)/runs/*.verdict
	$(MAKE) --no-print-directory -j $(TIMED_JOBS) $(foreach case,$(TIMED_CASES),$(TIMED)/runs/$(case).verdict)
	cat $(foreach case,$(TIMED_CASES),$(TIMED)/runs/$(case).verdict)
	test "$$(cat $(TIMED)/runs/*.verdict | grep -c '^PASS ')" -eq $(words $(TIMED_CASES))

# The link monitor must fail with its window 0.1 ns below the earliest
# clock-to-output of the link outputs at the slow corner, where every word
# changes the outputs later than that
reset-timed-fault: reset-timed-setup
	mkdir -p build/faults
	window=$$(awk '$$1 == "link" && NF == 6 { printf "%.3f", $$5 - 0.1 }' $(TIMED)/ports_slow.rpt); \
	test -n "$$window"; \
	$(call timed_run,slow,bench,link_ready,build/faults/timed_window,+link_window_ns=$$window $(TIMED_ARGS_link_ready)); \
	cat build/faults/timed_window.verdict; \
	if grep -q '^PASS' build/faults/timed_window.verdict; then \
	    echo "the link monitor missed outputs changing after a window of $$window ns"; exit 1; fi; \
	grep -m1 -E '^ERROR .*changed [0-9.]+ ns after the last clk_link edge' build/faults/timed_window.log

# The sign-off DRC with the kit's extra rules, which the release bars leave
# out at this size. The maximal rule set alone takes about two hours and
# 12 GB, so the configuration is written with six times the time-outs, and
# the run must have the machine to itself. On four cores the other decks run
# beside the maximal set, for about 23 GB in all.
DRC_EXTRA_CORES ?= 4
drc-extra: $(BUILD)/fill/tfa.gds
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design  = /patience = 6\n&/' \
	    signoff/tfa.toml > build/signoff/tfa_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/tfa_extra_rules.toml
	grep -q '^patience = 6$$' build/signoff/tfa_extra_rules.toml
	signoff run build/signoff/tfa_extra_rules.toml -j $(DRC_EXTRA_CORES) --only drc --out build/signoff/drc_extra

# The kit's density rules on the filled GDS, outside the sign-off command,
# which does not check density by default
DENSITY_THREADS ?= $(THREADS)
density: $(BUILD)/fill/tfa.gds
	rm -rf $(BUILD)/fill/density
	$(PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(BUILD)/fill/tfa.gds) \
	    --topcell=tfa --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(BUILD)/fill/density) \
	    > $(BUILD)/fill/density.log 2>&1 || true
	grep 'Density %' $(BUILD)/fill/density.log | sed 's/.*: //'
	grep -q 'Completed running Density checks' $(BUILD)/fill/density.log
	! grep -q 'Violations were detected' $(BUILD)/fill/density.log

# A surviving mutant that is equivalent is proved so on its module, from a
# reset, with every input free. The exit status of the proof is its verdict,
# and only 0 passes.
MUTANTS := build/mutants
comma   := ,
.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs:
	$(call MUTANT_PROOF,tfa_ring_stop,tests/mutants/ring_stop_addressed.patch,$(MUTANTS)/ring_stop_addressed,clk,rst_n)
	tail -n 1 $(MUTANTS)/ring_stop_addressed/run.log
	$(call MUTANT_PROOF,tfa_flush,tests/mutants/flush_acknowledge_last_unreset.patch,$(MUTANTS)/flush_acknowledge_last_unreset,clk,rst_n,HOLDOFF=3)
	tail -n 1 $(MUTANTS)/flush_acknowledge_last_unreset/run.log
	$(call MUTANT_PROOF,tfa_coder,tests/mutants/coder_k_enable_no_reset.patch,$(MUTANTS)/coder_k_enable_no_reset,clk$(comma)clk_free,rst_n,LANES=$(LANES))
	tail -n 1 $(MUTANTS)/coder_k_enable_no_reset/run.log

# The proof must find the difference in a ring stop whose addressed flag is
# inverted at the frame byte alone, and in a flush handshake that drops
# flushing a cycle early (exit 1, not equivalent)
mutant-proofs-fault:
	status=0; \
	$(call MUTANT_PROOF,tfa_ring_stop,tests/mutants/ring_stop_frame_only.patch,$(MUTANTS)/ring_stop_frame_only,clk,rst_n) \
	    || status=$$?; \
	tail -n 1 $(MUTANTS)/ring_stop_frame_only/run.log; \
	test $$status -eq 1 || { echo "the mutant proof missed an inverted addressed flag"; exit 1; }
	status=0; \
	$(call MUTANT_PROOF,tfa_flush,tests/mutants/flush_trailing_cycle_lost.patch,$(MUTANTS)/flush_trailing_cycle_lost,clk,rst_n,HOLDOFF=3) \
	    || status=$$?; \
	tail -n 1 $(MUTANTS)/flush_trailing_cycle_lost/run.log; \
	test $$status -eq 1 || { echo "the mutant proof missed a flush that ends a cycle early"; exit 1; }

# Mutant 11 is argued equivalent, but the proof ends undecided (exit 2) after
# about seven minutes, so it stays out of CI and of the own checks
.PHONY: mutant-proofs-open
mutant-proofs-open:
	$(call MUTANT_PROOF,tfa_coder,tests/mutants/coder_group_any_unreset.patch,$(MUTANTS)/coder_group_any_unreset,clk$(comma)clk_free,rst_n,LANES=$(LANES)) \
	    || { tail -n 1 $(MUTANTS)/coder_group_any_unreset/run.log; exit 1; }
	tail -n 1 $(MUTANTS)/coder_group_any_unreset/run.log

# Hand-written mutants of the trigger edge select. Each patch is applied to its
# own copy of rtl/, and the runs go in turn until one fails. A run that ends
# without the bench's verdict is no catch, and neither is a patch that does
# not apply. A patch without hunks leaves the copy as it is.
TRIGGER_MUTANTS     ?= $(sort $(wildcard tests/mutants/trigger/*.patch))
TRIGGER_MUTANT_OUT  ?= build/mutants/trigger
TRIGGER_MUTANT_RUNS ?= trigger_edge edge_core_reset edge_ring_held edge_ring_reset edge_write ring
define trigger_mutant_runs
	test -n "$(strip $(1))" || { echo "no mutants given"; exit 1; }; \
	caught=0; total=0; \
	for patch in $(1); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(2)/$$name; \
	    total=$$((total + 1)); \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r rtl $$folder/rtl; \
	    if grep -q '^@@' $$patch && ! patch -d $$folder -p1 < $$patch > $$folder/patch.log 2>&1; then \
	        echo "BROKEN $$name: the patch does not apply"; continue; \
	    fi; \
	    { cat $$folder/rtl/common.f $$folder/rtl/ihp.f | sed "s|^rtl/|$$folder/rtl/|"; \
	      for file in $(BENCH_FILES); do echo $$file; done; } > $$folder/files.f; \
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

.PHONY: trigger-mutants trigger-mutants-fault
trigger-mutants:
	@$(call trigger_mutant_runs,$(TRIGGER_MUTANTS),$(TRIGGER_MUTANT_OUT),$(TRIGGER_MUTANT_RUNS))

# The runner must fail on a patch that changes nothing, which no run can catch
TRIGGER_MUTANT_FAULT := build/faults/trigger_mutants
trigger-mutants-fault:
	rm -rf $(TRIGGER_MUTANT_FAULT)
	mkdir -p $(TRIGGER_MUTANT_FAULT)
	echo '# deliberate test bug: none, the copy stays as it is' > $(TRIGGER_MUTANT_FAULT)/empty.patch
	@if ( $(call trigger_mutant_runs,$(TRIGGER_MUTANT_FAULT)/empty.patch,$(TRIGGER_MUTANT_FAULT),trigger_edge) ) \
	    > $(TRIGGER_MUTANT_FAULT)/runner.log 2>&1; then \
	    cat $(TRIGGER_MUTANT_FAULT)/runner.log; echo "the mutant runner passed an empty patch"; exit 1; fi
	cat $(TRIGGER_MUTANT_FAULT)/runner.log
	grep -q '^SURVIVED empty: trigger_edge$$' $(TRIGGER_MUTANT_FAULT)/runner.log
	grep -q '^0 of 1 mutants caught$$' $(TRIGGER_MUTANT_FAULT)/runner.log

# Survivors of the sign-off command's mutation check that a test can reach.
# Each patch is applied to its own copy of rtl/ and must fail the release
# bench, which must pass on the RTL itself.
SURVIVOR_BENCH   := tests/mutants/tfa_release_tb.sv
SURVIVOR_MUTANTS ?= $(sort $(wildcard tests/mutants/survivors/*.patch))
SURVIVOR_OUT     ?= build/mutants/survivors
define survivor_runs
	test -n "$(strip $(1))" || { echo "no mutants given"; exit 1; }; \
	caught=0; total=0; \
	for patch in $(1); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(2)/$$name; \
	    total=$$((total + 1)); \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r rtl $$folder/rtl; \
	    if grep -q '^@@' $$patch && ! patch -d $$folder -p1 < $$patch > $$folder/patch.log 2>&1; then \
	        echo "BROKEN $$name: the patch does not apply"; continue; \
	    fi; \
	    { cat $$folder/rtl/common.f $$folder/rtl/ihp.f | sed "s|^rtl/|$$folder/rtl/|"; \
	      echo $(SURVIVOR_BENCH); } > $$folder/files.f; \
	    $(call SIMULATE,$$folder/files.f,tfa_release_tb,+period_ns=10) > $$folder/release.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$folder/release.log; then \
	        echo "CAUGHT $$name: $$(grep -m1 '^ERROR' $$folder/release.log)"; caught=$$((caught + 1)); \
	    elif grep -q '^BENCH PASS' $$folder/release.log; then \
	        echo "SURVIVED $$name"; \
	    else \
	        echo "BROKEN $$name: the run ended without a verdict"; \
	    fi; \
	done; \
	echo "$$caught of $$total mutants caught"; \
	test $$caught -eq $$total
endef

.PHONY: survivor-tests survivor-tests-fault
survivor-tests:
	mkdir -p $(SURVIVOR_OUT)
	{ cat rtl/common.f rtl/ihp.f; echo $(SURVIVOR_BENCH); } > $(SURVIVOR_OUT)/files.f
	$(call SIMULATE,$(SURVIVOR_OUT)/files.f,tfa_release_tb,+period_ns=10) > $(SURVIVOR_OUT)/rtl.log 2>&1 \
	    || { tail -n 20 $(SURVIVOR_OUT)/rtl.log; exit 1; }
	tail -n 1 $(SURVIVOR_OUT)/rtl.log | grep -q '^BENCH PASS$$' || { tail -n 20 $(SURVIVOR_OUT)/rtl.log; exit 1; }
	@$(call survivor_runs,$(SURVIVOR_MUTANTS),$(SURVIVOR_OUT))

# The runner must fail on a patch that changes nothing
SURVIVOR_FAULT := build/faults/survivors
survivor-tests-fault:
	rm -rf $(SURVIVOR_FAULT)
	mkdir -p $(SURVIVOR_FAULT)
	echo '# deliberate test bug: none, the copy stays as it is' > $(SURVIVOR_FAULT)/empty.patch
	@if ( $(call survivor_runs,$(SURVIVOR_FAULT)/empty.patch,$(SURVIVOR_FAULT)) ) \
	    > $(SURVIVOR_FAULT)/runner.log 2>&1; then \
	    cat $(SURVIVOR_FAULT)/runner.log; echo "the survivor runner passed an empty patch"; exit 1; fi
	cat $(SURVIVOR_FAULT)/runner.log
	grep -q '^SURVIVED empty$$' $(SURVIVOR_FAULT)/runner.log
	grep -q '^0 of 1 mutants caught$$' $(SURVIVOR_FAULT)/runner.log

# The outline, rows, macros and pins of release 1.2, which the sign-off run
# holds the layout to. RELEASE12_DEF is the final DEF of a build of commit
# 31157f7 (build/eco/build/tfa/final/6_final.def there).
RELEASE12_DEF ?=
.PHONY: release12-def
release12-def:
	test -n "$(RELEASE12_DEF)" || { echo "RELEASE12_DEF names no final DEF of release 1.2"; exit 1; }
	$(PYTHON) flow/abstract_def.py $(RELEASE12_DEF) signoff/tfa_release12.def \
	    --source "the final DEF of release 1.2 (commit 31157f7, build/eco/build/tfa/final/6_final.def, MD5 $$(md5sum < $(RELEASE12_DEF) | cut -c1-8))"

# ------------------------------------------------------------------ signoff --
function:
	signoff run signoff/tfa.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/place/3_place.odb
	signoff run signoff/tfa.toml --early $(BUILD)/place/3_place.def --out build/signoff/early

# Every level from the sources to GDS, the whole sign-off run, the hand-off
# views and the own checks; run outside CI
SIGNOFF_CORES ?= 6
OWN_CHECKS := views check-floorplan check-final check-final-clock-fault scan-shift scan-shift-final \
              scan-shift-final-fault xcheck reset-domains reset-domains-fault stream-compare \
              stream-compare-fault lanes lanes-fault sky130 reset-timed reset-timed-fault
OWN_CHECKS += check-views-sdc check-views-sdc-fault check-views-models check-views-models-fault \
              check-views-abstract check-views-abstract-fault views-compare-fault abstract-trial abstract-trial-fault \
              mutant-proofs mutant-proofs-fault sky130-function eco eco-fault
OWN_CHECKS += stream-compare-edge trigger-mutants trigger-mutants-fault survivor-tests survivor-tests-fault \
              register-compare register-compare-fault check-fill-timing check-fill-timing-fault
OWN_CHECKS += enable-duty enable-duty-fault equiv-final equiv-final-fault
# The feed points follow the grid, which moves with the die, so they are
# written again from the final layout ahead of the run, and the power of the
# run is broken down after it. Every check runs whatever the verdicts before
# it, and any failure fails the target. SIGNOFF_FLAGS=--record writes a new
# runs/signoff.csv after an intended change of the design. The release bars
# compare the figures with that record, so --record and --release cannot be
# given together, and a release after such a change needs make signoff-record
# first.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final/6_final.odb $(BUILD)/fill/tfa.gds
	status=0; \
	$(MAKE) --no-print-directory -k -j 1 $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -j 1 reset-domains RESET_NETLIST=$(BUILD)/final/6_final.v || status=1; \
	$(MAKE) --no-print-directory -j 1 power-sources || exit 1; \
	signoff run signoff/tfa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/tfa || status=1; \
	$(MAKE) --no-print-directory -j 1 power-breakdown power-breakdown-fault || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or the sign-off run failed"; fi; \
	exit $$status

# The checks whose figures runs/signoff.csv records
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
signoff-record: $(BUILD)/final/6_final.odb $(BUILD)/fill/tfa.gds
	$(MAKE) --no-print-directory -j 1 power-sources
	signoff run signoff/tfa.toml -j $(SIGNOFF_CORES) --record --only $(RECORD_CHECKS) --out build/signoff/record

# The sky130 reference is synthesized only, so the groups that judge a layout
# do not apply to it. CI runs its quick groups. The bench, coverage and mutants
# on its RTL and the bench on its netlist take about nine minutes on two
# threads and run with the own checks of make signoff.
sky130: build/tfa_sky130/synth/tfa.v
	signoff run signoff/tfa_sky130.toml --only lock,design,size --out build/signoff/sky130

sky130-function: build/tfa_sky130/synth/tfa.v
	signoff run signoff/tfa_sky130.toml -j $(THREADS) --only bench,coverage,mutants,gatesim \
	    --out build/signoff/sky130_function

# Every step runs, and the last line counts them
CI_STEPS := model function bench-all synth reset-domains reset-domains-fault place check-floorplan \
            check-floorplan-fault check-floorplan-order-fault check-floorplan-util-fault equiv early scan-shift scan-shift-fault xcheck xcheck-fault lanes lanes-fault sky130 \
            mutant-proofs mutant-proofs-fault
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "STEP PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "STEP FAIL $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/tfa build/tfa_sky130 build/stamps build/sim
