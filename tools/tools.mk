# -----------------------------------------------------------------------------
# tools.mk    Command lines of the synthesis, layout, simulation and equivalence tools
# -----------------------------------------------------------------------------
# The project's Makefile names only the variables below.  Swapping a tool means
# editing this file alone.

# ---------------------------------------------------------------- synthesis --
# $(call SYNTH,KIT,LANES,OUT)
SYNTH            = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1
SYNTH_REFERENCE  = gatesyn ref --top tfa -G LANES=$(LANES) $(2) -o $(1) -f rtl/common.f -f rtl/ihp.f
SYNTH_VERSION    = gatesyn --version

# ------------------------------------------------------------------- layout --
# $(call LAYOUT,SCRIPT,LOG)
LAYOUT           = LAYOUT_TOOL_OPTIONS=tools/layout_options.tcl \
                   laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
LAYOUT_VERSION   = laypnr -version
# $(call REPAIR_COUNTS,STAGE_DIR,OUT): inserted and removed cells of each
# command, read from the stage logs of a layout build folder
REPAIR_COUNTS    = $(PYTHON) tools/repair_log.py $(1) $(2)

# --------------------------------------------------------------- simulation --
IHP_CELL_MODELS  = -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IHP_SRAM_MODELS  = -DFUNCTIONAL \
                   -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                   -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# $(call SIMULATE,FILELIST,TOP,PLUSARGS,EXTRA)
SIMULATE         = poppy sim -nospecify $(IHP_CELL_MODELS) $(IHP_SRAM_MODELS) -f $(1) --top $(2) --seed 1 $(4) $(3)
# $(call SIMULATE_TIMED,FILELIST,TOP,PLUSARGS,EXTRA,SCOPE,SDF): kit delays and
# timing checks on, the scope annotated with the slow corner of the SDF
SIMULATE_TIMED   = poppy sim $(IHP_CELL_MODELS) $(IHP_SRAM_MODELS) -sdf max:$(5)=$(6) \
                   -f $(1) --top $(2) --seed 1 $(4) $(3)
# $(call SIM_TIMING_CLEAN,LOG): the timed run's setup and hold checks all held
SIM_TIMING_CLEAN = grep -q '^\[tchk\] timing checks .*: 0 violation(s)' $(1)

# $(call SIMULATE_TIMED_AT,FILELIST,TOP,PLUSARGS,EXTRA,SCOPE,SDF,min|max,REPORT):
# one value of the SDF's triplets, and every violated check written to
# REPORT. The notifiers rest, so that a violated flop keeps the value it sees,
# as silicon would after resolving.
SIMULATE_TIMED_AT = poppy sim $(IHP_CELL_MODELS) $(IHP_SRAM_MODELS) -sdf $(7):$(5)=$(6) \
                    -tchk_report $(8) +no_notifier -f $(1) --top $(2) --seed 1 --threads 1 $(4) $(3)
# $(call SIM_SDF_COMPLETE,LOG): every cell, path, wire and check of the SDF annotated
SIM_SDF_COMPLETE = grep -E '^\[sdf\] ' $(1) | grep -E 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
                   | grep -E 'IOPATH ([0-9]+) \(\1 applied\)' | grep -E 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' \
                   | grep -E 'TIMINGCHECK ([0-9]+) \(\1 applied\)' | grep -E 'parse errors 0' \
                   | grep -qE 'macro shells: ([0-9]+)/\1 matched'
# $(call SIM_TIMING_COUNT,LOG): the number of violated checks of the run
SIM_TIMING_COUNT = sed -n 's/^\[tchk\] timing checks .*: \([0-9][0-9]*\) violation(s).*/\1/p' $(1)
# $(call SIM_TIMING_ROWS,REPORT): time (ps), instance and check of each row;
# a report without its header line fails
SIM_TIMING_ROWS  = awk -F '\t' 'NR == 1 && $$2 != "instance" { exit 1 } NR > 1 { print $$1, $$2, $$4 } \
                   END { if (NR == 0) exit 1 }' $(1)
SIM_VERSION      = poppy --version 2>&1 | head -1

# Netlists beside the bench, with the kit's cell and SRAM models
SKY130_CELL_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
                     -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                     -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SKY130_SRAM_MODELS = -v $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                     -v $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
# $(call SIMULATE_NETLIST,MODELS,NETLIST,FILELIST,TOPS,PLUSARGS)
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
                   $(1) $(2) -f $(3) $(foreach top,$(4),--top $(top)) --seed 1 $(5)

# -------------------------------------------------------------- equivalence --
# $(call EQUIVALENCE,JOB,LOG)
EQUIVALENCE      = eqcheck --config $(1) > $(2) 2>&1
EQUIV_VERSION    = eqcheck --version
EQUIV_JOB        = tools/equiv_job.tcl
# $(call EQUIVALENCE_PROOF,NETLIST,HINTS,OUT)
EQUIVALENCE_PROOF = tools/equiv.sh $(1) $(2) $(3) $(LANES) $(THREADS)
# $(call MUTANT_PROOF,MODULE,PATCH,OUT,CLOCKS,RESET,PARAMETERS): a mutated
# copy of one module, with its submodules and kit wrappers, proved equal to
# it from a reset (CLOCKS separated by commas, PARAMETERS as NAME=VALUE)
MUTANT_PROOF     = tools/prove_mutant.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6)

# -------------------------------------------------------------------- ECO --
# $(call ECO_COMPARE,GOLDEN,CANDIDATE,OUT,OPTIONS): registers whose next
# state differs between two netlists, by equivalence register by register
ECO_COMPARE      = $(PYTHON) tools/eco_compare.py $(1) $(2) $(3) --threads $(THREADS) $(4)

# ------------------------------------------------------------------ repairs --
# $(call REPAIR_CENSUS,BUILD): buffers that each layout repair added, by cause
REPAIR_CENSUS    = $(PYTHON) tools/repair_census.py $(1)
