# ===========================================================================
# Makefile : build targets of bogra_bme
# ===========================================================================

SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow

NUM_CORES    ?= 8
FLOW_VARIANT ?= base

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# bogra_bme is the three-panel block of release 1.0; bogra_bme_p4 is the
# four-panel derivative, with its own top (rtl/p4), flow settings
# (flow/bogra_bme_p4) and work folder. bogra_bme_p4_1g1 is its 1.1 GHz
# speed grade: its own top (rtl/p4_1g1), constraints, settings
# (flow/bogra_bme_p4_1g1) and work folder, and the hooks of bogra_bme_p4.
# Every target takes LEVEL, for example make signoff LEVEL=bogra_bme_p4.
LEVEL ?= bogra_bme

ifeq ($(LEVEL),bogra_bme)
WORK_HOME      ?= build/flow
FLOW_CONFIGS    = flow/config.mk
LEVEL_RTL       = $(sort $(wildcard rtl/*.v))
LEVEL_FLOORPLAN = flow/floorplan.tcl
LEVEL_PLACE     = flow/io_placement.tcl
else ifeq ($(LEVEL),bogra_bme_p4)
WORK_HOME      ?= build/flow_p4
FLOW_CONFIGS    = flow/config.mk flow/bogra_bme_p4/config.mk
LEVEL_RTL       = $(sort $(wildcard rtl/bme_*.v)) rtl/p4/bogra_bme_p4.v
LEVEL_FLOORPLAN = flow/bogra_bme_p4/floorplan.tcl
LEVEL_PLACE     = flow/bogra_bme_p4/pins.tcl flow/bogra_bme_p4/panel_regions.tcl \
                  flow/bogra_bme_p4/panel_regions_release.tcl flow/bogra_bme_p4/pre_detail_place.tcl \
                  flow/bogra_bme_p4/reset_sizing.tcl
else ifeq ($(LEVEL),bogra_bme_p4_1g1)
WORK_HOME      ?= build/flow_p4_1g1
FLOW_CONFIGS    = flow/config.mk flow/bogra_bme_p4/config.mk flow/bogra_bme_p4_1g1/config.mk
LEVEL_RTL       = $(sort $(wildcard rtl/bme_*.v)) rtl/p4_1g1/bogra_bme_p4_1g1.v
LEVEL_SDC       = flow/bogra_bme_p4_1g1/flow.sdc constraints/bogra_bme_p4_1g1_func.sdc
LEVEL_FLOORPLAN = flow/bogra_bme_p4/floorplan.tcl
LEVEL_PLACE     = flow/bogra_bme_p4/pins.tcl flow/bogra_bme_p4/panel_regions.tcl \
                  flow/bogra_bme_p4/panel_regions_release.tcl flow/bogra_bme_p4/pre_detail_place.tcl \
                  flow/bogra_bme_p4/reset_sizing.tcl
LEVEL_ECO       = flow/bogra_bme_p4_1g1/eco.tcl flow/bogra_bme_p4/eco_swap.tcl
LEVEL_VT        = flow/bogra_bme_p4_1g1/vt.tcl
else
$(error LEVEL is bogra_bme, bogra_bme_p4 or bogra_bme_p4_1g1, not $(LEVEL))
endif
LEVEL_SDC ?= flow/bogra_bme_flow.sdc constraints/bogra_bme_func.sdc
LEVEL_ECO ?= flow/bogra_bme_p4/eco.tcl flow/bogra_bme_p4/eco_swap.tcl
FLOW_CONFIG = $(lastword $(FLOW_CONFIGS))

# The last stage: the four-panel levels repair their routed database (eco);
# bogra_bme_p4 then repairs hold (hold) and the speed grade setup (vt) by
# threshold voltage
ifeq ($(LEVEL),bogra_bme)
LAST_STAGE = final
else ifeq ($(LEVEL),bogra_bme_p4)
LAST_STAGE = hold
else
LAST_STAGE = vt
endif

RESULTS = $(WORK_HOME)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/$(LEVEL)/$(FLOW_VARIANT)
STAMPS  = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# ---------------------------------------------------------------------------
# Cells kept out
# ---------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin. Synthesis maps in LVT only, and SLVT is
# left to timing repair.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE    = $(PLATFORM_DONT_USE) SDF* *_ASAP7_75t_SL
FLOW_DONT_USE     = $(PLATFORM_DONT_USE) SDFL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
SDC_INPUTS       = $(LEVEL_SDC)
SYNTH_INPUTS     = $(LEVEL_RTL) $(SDC_INPUTS)
FLOORPLAN_INPUTS = $(LEVEL_FLOORPLAN) flow/scan_insert.tcl flow/pdn.tcl $(SDC_INPUTS)
PLACE_INPUTS     = flow/scan_stitch.tcl $(LEVEL_PLACE) flow/reset_feedthrough.tcl \
                   flow/post_detail_place.tcl
CTS_INPUTS       = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrival.tcl \
                   flow/axi_clock_balance.tcl flow/scan_reorder.tcl $(SDC_INPUTS)
ROUTE_INPUTS     = $(LEVEL_ROUTE)
FINAL_INPUTS     = flow/final_rc.tcl flow/final_timing.tcl flow/clock_arrival.tcl

# Sections of the flow settings that each stage reads
SYNTH_SECTIONS     = Design|Macros|Corners|Synthesis
FLOORPLAN_SECTIONS = $(SYNTH_SECTIONS)|Floorplan
PLACE_SECTIONS     = $(FLOORPLAN_SECTIONS)|Placement
CTS_SECTIONS       = $(PLACE_SECTIONS)|Clock tree
ROUTE_SECTIONS     = $(CTS_SECTIONS)|Routing
FINAL_SECTIONS     = $(ROUTE_SECTIONS)|Final

# A stage runs again when the hash of its inputs, the settings of its
# config sections (comments aside), its cell list and the previous stage's
# stamp differs from its own stamp, or when its result is gone.
# $(call stage,NAME,PREVIOUS,INPUTS,SECTIONS,RESULT,DONT_USE,COMMAND)
stage = digest=$$( { cat $(STAMPS)/$(2).sha 2>/dev/null; echo '$(6)'; \
    awk -v sections='^($(4))$$' 'FNR == 1 {keep = 0} /^\# [A-Z][a-z ]+$$/ {keep = substr($$0, 3) ~ sections} keep && !/^\#/' $(FLOW_CONFIGS); \
    cat /dev/null $(3); } | sha256sum | cut -d' ' -f1); \
  if [ -e $(5) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
    echo "$(1): up to date"; \
  else \
    rm -f $(STAMPS)/$(1).sha && $(7) && mkdir -p $(STAMPS) && echo $$digest > $(STAMPS)/$(1).sha; \
  fi

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place cts route final

synth:
	@$(call stage,synth,,$(SYNTH_INPUTS),$(SYNTH_SECTIONS),$(RESULTS)/1_synth.odb,$(SYNTH_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth synth)

floorplan: synth
	@$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SECTIONS),$(RESULTS)/2_floorplan.odb,$(FLOW_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan)

place: floorplan
	@$(call stage,place,floorplan,$(PLACE_INPUTS),$(PLACE_SECTIONS),$(RESULTS)/3_place.odb,$(FLOW_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place)

cts: place
	@$(call stage,cts,place,$(CTS_INPUTS),$(CTS_SECTIONS),$(RESULTS)/4_cts.odb,$(FLOW_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts)

route: cts
	@$(call stage,route,cts,$(ROUTE_INPUTS),$(ROUTE_SECTIONS),$(RESULTS)/5_route.odb,$(FLOW_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-route)

final: route
	@$(call stage,final,route,$(FINAL_INPUTS),$(FINAL_SECTIONS),$(RESULTS)/6_final.gds,$(FLOW_DONT_USE),\
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-final do-gds)

# The repair overwrites the final layout, so it works on a copy of the
# final stage's result (6_pre_eco), taken once for each run of that stage
# as its stamp tells. It then writes the final report, SPEF, netlist and
# GDS again. The level's repair scripts run in the order listed, each
# with a log named after it (6_eco, 6_eco_swap).
ECO_INPUTS   = $(LEVEL_ECO)
ECO_SECTIONS = $(FINAL_SECTIONS)|Engineering change
ECO_RUNS     = $(foreach script,$(LEVEL_ECO),\
                 $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(script) \
                 RUN_LOG_NAME_STEM=6_$(basename $(notdir $(script))) &&)

.PHONY: eco

eco: final
	@$(call stage,eco,final,$(ECO_INPUTS),$(ECO_SECTIONS),$(RESULTS)/6_eco.odb,$(FLOW_DONT_USE),\
	  { cmp -s $(STAMPS)/final.sha $(RESULTS)/6_pre_eco.final.sha || \
	    { for file in odb spef sdc; do cp $(RESULTS)/6_final.$$file $(RESULTS)/6_pre_eco.$$file || exit 1; done && \
	      cp $(STAMPS)/final.sha $(RESULTS)/6_pre_eco.final.sha; }; } && \
	  $(ECO_RUNS) \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_report do-gds)

# Routing every net again in the repair stage changes the extracted load,
# so the speed grade's repaired layout can miss setup again. Its last stage
# gives cells on those paths their SLVT twin, on a copy of the repair
# stage's final database and extraction (6_pre_vt), taken once for each
# run of that stage as its stamp tells, and writes the final report,
# SPEF, netlist and GDS again.
VT_SECTIONS = $(ECO_SECTIONS)|Threshold voltage

.PHONY: vt

vt: eco
	@$(call stage,vt,eco,$(LEVEL_VT),$(VT_SECTIONS),$(RESULTS)/6_vt.odb,$(FLOW_DONT_USE),\
	  { cmp -s $(STAMPS)/eco.sha $(RESULTS)/6_pre_vt.eco.sha || \
	    { for file in odb spef; do cp $(RESULTS)/6_final.$$file $(RESULTS)/6_pre_vt.$$file || exit 1; done && \
	      cp $(STAMPS)/eco.sha $(RESULTS)/6_pre_vt.eco.sha; }; } && \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(LEVEL_VT) RUN_LOG_NAME_STEM=6_vt && \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_report do-gds)

# Hold can move the other way in the repair stage, so bogra_bme_p4's last
# stage gives cells on paths short of hold their slower twin, on a copy of
# the repair stage's final database and extraction (6_pre_hold), taken
# once for each run of that stage as its stamp tells, and writes the final
# report, SPEF, netlist and GDS again.
# The slower twin of an LVT cell is RVT, which the earlier stages do not
# load: this stage, its final report and its GDS load the flavours of
# HOLD_VTS (LEF, Liberty at both corners, GDS), which enter its digest.
LEVEL_HOLD    = flow/bogra_bme_p4/hold.tcl
HOLD_SECTIONS = $(ECO_SECTIONS)|Hold
HOLD_VTS      = LVT SLVT RVT

.PHONY: hold

hold: eco
	@$(call stage,hold,eco,$(LEVEL_HOLD),$(HOLD_SECTIONS),$(RESULTS)/6_hold.odb,$(FLOW_DONT_USE) / $(HOLD_VTS),\
	  { cmp -s $(STAMPS)/eco.sha $(RESULTS)/6_pre_hold.eco.sha || \
	    { for file in odb spef; do cp $(RESULTS)/6_final.$$file $(RESULTS)/6_pre_hold.$$file || exit 1; done && \
	      cp $(STAMPS)/eco.sha $(RESULTS)/6_pre_hold.eco.sha; }; } && \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ASAP7_USE_VT='$(HOLD_VTS)' run RUN_SCRIPT=$(LEVEL_HOLD) RUN_LOG_NAME_STEM=6_hold && \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ASAP7_USE_VT='$(HOLD_VTS)' do-6_report do-gds)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan

# The speed grade takes bogra_bme_p4's place at the top, so its ports must
# sit exactly as in that level's placement.
ifeq ($(LEVEL),bogra_bme_p4_1g1)
PIN_REFERENCE = build/flow_p4/results/asap7/bogra_bme_p4/base/3_place.odb
endif

check-floorplan: place
	$(if $(PIN_REFERENCE),$(MAKE) --no-print-directory place LEVEL=bogra_bme_p4 &&) \
	BME_LEVEL=$(LEVEL) BME_CONFIG=$(FLOW_CONFIG) BME_ODB=$(RESULTS)/3_place.odb \
	  $(if $(PIN_REFERENCE),BME_PIN_REFERENCE=$(PIN_REFERENCE)) \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
.PHONY: clean

clean:
	rm -rf $(WORK_HOME)

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# What signoff does not measure. Each script prints its figures and ends
# with PASS or FAIL. own-checks runs every one of them and fails if any did.
# The scripts take the level from BME_LEVEL. The outputs of bogra_bme keep
# their places, and those of another level go to a folder of its name
# (LEVEL_FOLDER).
LEVEL_FOLDER    = $(if $(filter bogra_bme,$(LEVEL)),,/$(LEVEL))
CHECK_HOME     ?= build/checks$(LEVEL_FOLDER)
CHECK_OPENROAD  = BME_LEVEL=$(LEVEL) openroad -no_init -threads 4 -exit
CHECK_SHELL     = BME_LEVEL=$(LEVEL) BME_CHECK_DIR=$(CHECK_HOME)

.PHONY: check-clock check-scan check-reset check-vt check-utilization check-loop check-select own-checks

# The speed grade also holds the netlist that placement starts from (the
# synthesized one, its buffers removed) to at most four repeaters in series
# from each ranker's pair_first; bogra_bme_p4's synthesis built a chain of
# ten. Later repair adds its own buffers, which the timing checks judge.
OWN_CHECKS = clock scan reset vt utilization loop $(if $(filter bogra_bme_p4_1g1,$(LEVEL)),select)

check-clock: $(LAST_STAGE)
	BME_ODB=$(RESULTS)/6_final.odb BME_SPEF=$(RESULTS)/6_final.spef $(CHECK_OPENROAD) scripts/clock_tree.tcl

check-scan: $(LAST_STAGE)
	$(CHECK_SHELL) scripts/scan_shift_sim.sh $(RESULTS)/6_final.v

check-reset: $(LAST_STAGE)
	$(CHECK_SHELL) scripts/reset_xsim.sh $(RESULTS)/6_final.v

check-vt: $(LAST_STAGE)
	BME_ODB=$(RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/vt_mix.tcl

check-utilization: $(LAST_STAGE)
	BME_ODB=$(RESULTS)/6_final.odb BME_START_ODB=$(RESULTS)/2_floorplan.odb $(CHECK_OPENROAD) scripts/utilization.tcl

check-loop: $(LAST_STAGE)
	BME_ODB=$(RESULTS)/6_final.odb BME_SPEF=$(RESULTS)/6_final.spef $(CHECK_OPENROAD) scripts/accumulator_loop.tcl

check-select: floorplan
	BME_ODB=$(RESULTS)/2_floorplan.odb $(CHECK_OPENROAD) scripts/select_tree.tcl

# The sequencer's abort properties, proved by k-induction on the module
# alone with every input free (tests/formal). SEQUENCER_RTL selects another
# version of the file, which must fail.
SEQUENCER_RTL ?= rtl/bme_scan_sequencer.v
PROOF_HOME    ?= build/formal/sequencer

.PHONY: proof-sequencer

proof-sequencer:
	rm -rf $(PROOF_HOME) && mkdir -p $(PROOF_HOME)/src
	cp tests/formal/sequencer.sby tests/formal/sequencer_props.sv $(PROOF_HOME)/src/
	cp $(SEQUENCER_RTL) $(PROOF_HOME)/src/bme_scan_sequencer.v
	(cd $(PROOF_HOME)/src && sby -f -d ../run sequencer.sby) > $(PROOF_HOME)/sby.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(PROOF_HOME)/sby.log; \
	  grep -q 'DONE (PASS, rc=0)' $(PROOF_HOME)/sby.log && [ $$status -eq 0 ] \
	  && echo "proof-sequencer: PASS" || { echo "proof-sequencer: FAIL"; exit 1; }

# Hold repair buffers by endpoint class, on any stage's database after the
# clock tree (HOLD_ODB=4_cts.odb, 5_1_grt.odb or 6_final.odb).
HOLD_ODB ?= 6_final.odb

.PHONY: report-hold

report-hold:
	BME_ODB=$(RESULTS)/$(HOLD_ODB) $(CHECK_OPENROAD) scripts/hold_classes.tcl

# The accumulator loop report of the statement of work, with every
# endpoint, from the final database. LOOP_RUN names the run in its header.
LOOP_RUN    ?= the final layout
LOOP_REPORT ?= runs$(LEVEL_FOLDER)/accumulator_loop.txt

.PHONY: loop-report

loop-report: $(LAST_STAGE)
	@mkdir -p $(dir $(LOOP_REPORT))
	{ echo "Generated by scripts/accumulator_loop.tcl (make loop-report) on $(LOOP_RUN):"; \
	  echo "every stage W endpoint at SS, extracted SPEF, func SDC with 5% OCV and 30 ps uncertainty."; \
	  echo; \
	  BME_ODB=$(RESULTS)/6_final.odb BME_SPEF=$(RESULTS)/6_final.spef $(CHECK_OPENROAD) scripts/accumulator_loop.tcl \
	    | sed -n '/^stage W registers/,$$p'; } > $(LOOP_REPORT)
	tail -1 $(LOOP_REPORT) | grep -q 'accumulator_loop: PASS'

own-checks: $(LAST_STAGE)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"

# ---------------------------------------------------------------------------
# Tests and sign-off
# ---------------------------------------------------------------------------
# signoff empties its --out folder, so every use has its own.
SIGNOFF      = signoff run signoff/$(LEVEL).toml -j $(NUM_CORES)
SIGNOFF_HOME = build/signoff

.PHONY: test ci signoff

test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_HOME)/test_$(LEVEL)

ci:
	scripts/ci.sh

signoff: $(LAST_STAGE)
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(SIGNOFF) --out $(SIGNOFF_HOME)/$(LEVEL); verdict=$$?; \
	[ $$own -eq 0 ] && [ $$verdict -eq 0 ]

# Hand-off views and the layout picture have make files of their own.
include $(sort $(wildcard scripts/*.mk))
