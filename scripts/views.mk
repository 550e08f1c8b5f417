# ===========================================================================
# views.mk : hand-off views of a level
# ===========================================================================

.PHONY: views views-only view-files view-signoff view-checks \
        view-check-lef view-check-liberty view-check-sdc

# ---------------------------------------------------------------------------
# Folders and tools
# ---------------------------------------------------------------------------
# views-only builds from any results folder and sign-off run, without the
# flow's stage targets:
#   make views-only VIEW_RESULTS=DIR SIGNOFF_RUN=DIR VIEWS=DIR
# Each level has its own views, scratch folder and sign-off run. The files
# take the level's name (bogra_bme_p4.lef, bogra_bme_p4_SS.lib).
VIEWS        ?= build/views/$(LEVEL)
VIEW_WORK    ?= $(dir $(VIEWS))work$(subst /,_,$(LEVEL_FOLDER))
VIEW_RESULTS ?= $(RESULTS)
SIGNOFF_RUN  ?= $(SIGNOFF_HOME)/$(LEVEL)
VIEW_JOBS    ?= 3

VIEW_PYTHON   = $(or $(PYTHON_EXE),python3)
VIEW_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEW_STA      = sta -no_init -no_splash -threads 1 -exit

VIEW_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEW_NLDM     = $(VIEW_PLATFORM)/lib/NLDM

VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift

# Reset feed-throughs that every timing model must carry
VIEW_ARCS     = core_rst_n:desc_ready axi_rst_n:s_axil_awready \
                axi_rst_n:s_axil_wready axi_rst_n:s_axil_arready

# ---------------------------------------------------------------------------
# Libraries by corner
# ---------------------------------------------------------------------------
# Every flavour is read, as in sign-off. The kit's clock gates carry a
# 'when' on their CLK to GCLK fall arc, and with scan_en held high OpenSTA
# then passes no rising edge through them, which leaves the gated
# registers untimed in shift mode. Sign-off times them. The views deliver a
# sed script that deletes that condition, and every SEQ file read here is
# the kit's file edited by the delivered script, as the integrator will
# edit it.
VIEW_VTS      = RVT LVT SLVT
VIEW_SEQ_EDIT = $(VIEWS)/asap7_icg_shift.sed
VIEW_SEQ      = $(foreach vt,$(VIEW_VTS),$(foreach corner,$(VIEW_CORNERS),\
                  $(VIEW_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

view_libs = $(foreach vt,$(VIEW_VTS),\
              $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(VIEW_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
              $(VIEW_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
            $(VIEW_NLDM)/fakeregfile_128x64.lib $(VIEW_NLDM)/fakeram7_128x64.lib

# VIEW_SEQ_LIBERTY=kit gives the slack check the kit's own SEQ files, which
# must make it fail in shift mode.
VIEW_SEQ_LIBERTY ?= edited
ifeq ($(VIEW_SEQ_LIBERTY),kit)
view_check_libs = $(subst $(VIEW_WORK)/liberty/,$(VIEW_NLDM)/,$(call view_libs,$(1)))
else ifeq ($(VIEW_SEQ_LIBERTY),edited)
view_check_libs = $(call view_libs,$(1))
else
$(error VIEW_SEQ_LIBERTY is edited or kit, not $(VIEW_SEQ_LIBERTY))
endif

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# The edit must remove one line for each clock gate cell of the file.
$(VIEW_WORK)/liberty/%.lib: $(VIEW_NLDM)/%.lib $(VIEW_SEQ_EDIT)
	@mkdir -p $(@D)
	sed -f $(VIEW_SEQ_EDIT) $< > $@
	@gates=$$(grep -c 'cell (ICG' $<); removed=$$(diff $< $@ | grep -c '^<'); \
	if [ $$gates -eq 0 ] || [ $$removed -ne $$gates ]; then \
	  echo "views: $(VIEW_SEQ_EDIT) removed $$removed lines from $< with $$gates clock gate cells"; rm -f $@; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
VIEW_SDC     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(mode)_$(corner).sdc))
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)
VIEW_SLACK   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/slack_$(mode)_$(corner).log))
VIEW_FILES   = $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef \
               $(VIEWS)/$(LEVEL).lef $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_SEQ_EDIT)

views: $(LAST_STAGE)
	@$(MAKE) --no-print-directory views-only

views-only:
	rm -rf $(VIEWS) $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-files
	$(MAKE) --no-print-directory view-signoff
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(VIEW_SLACK)
	@$(MAKE) --no-print-directory view-checks

view-files: $(VIEW_FILES)

$(VIEWS)/$(LEVEL).gds: $(VIEW_RESULTS)/6_final.gds
	cp $< $@

$(VIEW_SEQ_EDIT): scripts/asap7_icg_shift.sed
	cp $< $@

$(VIEWS)/$(LEVEL).v: $(VIEW_RESULTS)/6_final.v
	cp $< $@

# One SPEF serves every corner. The kit has one set of extraction rules,
# and sign-off reads the same parasitics at SS, TT and FF.
$(VIEWS)/$(LEVEL).spef: $(VIEW_RESULTS)/6_final.spef
	cp $< $@

$(VIEWS)/$(LEVEL).lef: $(VIEW_RESULTS)/6_final.odb scripts/view_lef.tcl
	BME_ODB=$< BME_LEF=$@ $(VIEW_OPENROAD) scripts/view_lef.tcl > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/lef.log; exit 1; }

# Constraints of each mode and corner, with the port budgets resolved on
# the final layout. The func SDC without driving cells or case analysis
# also goes to the timing model.
# The speed grade has functional constraints of its own.
VIEW_FUNC_SDC  = $(if $(filter bogra_bme_p4_1g1,$(LEVEL)),constraints/bogra_bme_p4_1g1_func.sdc,constraints/bogra_bme_func.sdc)
VIEW_SHIFT_SDC = constraints/bogra_bme_shift.sdc
view_mode_sdc  = $(if $(filter func,$(call view_mode,$(1))),$(VIEW_FUNC_SDC),$(VIEW_SHIFT_SDC))

$(VIEWS)/$(LEVEL)_%.sdc: $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef $(VIEW_SEQ) \
                          $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC) scripts/view_sdc.tcl scripts/view_sdc.py
	BME_MODE=$(call view_mode,$*) BME_CORNER=$(call view_corner,$*) BME_RAW=$(VIEW_WORK)/timer_$* \
	BME_MODE_SDC=$(call view_mode_sdc,$*) \
	BME_LIBS='$(strip $(call view_libs,$(call view_corner,$*)))' BME_ROOT=$(CURDIR) \
	BME_ODB=$(VIEW_RESULTS)/6_final.odb BME_SPEF=$(VIEW_RESULTS)/6_final.spef \
	  $(VIEW_OPENROAD) scripts/view_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	@grep '^view_sdc' $(VIEW_WORK)/sdc_$*.log
	$(VIEW_PYTHON) scripts/view_sdc.py $(VIEW_WORK)/timer_$* $(call view_mode,$*) $(call view_corner,$*) $@ \
	  $(if $(filter func,$(call view_mode,$*)),--model $(VIEW_WORK)/model_$*.sdc)

# Each corner in a session of its own: with several corners loaded, the
# fast model takes the slow clock-to-output.
$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/$(LEVEL)_func_%.sdc $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef \
                          scripts/view_liberty.tcl
	BME_LEVEL=$(LEVEL) BME_CORNER=$* BME_LIBS='$(strip $(call view_libs,$*))' BME_SDC=$(VIEW_WORK)/model_func_$*.sdc \
	BME_ODB=$(VIEW_RESULTS)/6_final.odb BME_SPEF=$(VIEW_RESULTS)/6_final.spef BME_LIBERTY=$@ \
	  $(VIEW_OPENROAD) scripts/view_liberty.tcl > $(VIEW_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/liberty_$*.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off reports
# ---------------------------------------------------------------------------
view-signoff:
	$(VIEW_PYTHON) scripts/view_signoff.py $(SIGNOFF_RUN) $(VIEWS)/signoff

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each prints its figures and ends with PASS or FAIL.
$(VIEW_WORK)/slack_%.log: $(VIEWS)/$(LEVEL)_%.sdc $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef $(VIEW_SEQ) \
                          scripts/view_slack.tcl
	BME_LEVEL=$(LEVEL) BME_MODE=$(call view_mode,$*) BME_CORNER=$(call view_corner,$*) \
	BME_LIBS='$(strip $(call view_check_libs,$(call view_corner,$*)))' BME_SDC=$< \
	BME_NETLIST=$(VIEWS)/$(LEVEL).v BME_SPEF=$(VIEWS)/$(LEVEL).spef \
	  $(VIEW_STA) scripts/view_slack.tcl > $@.partial 2>&1 \
	  || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@

view-check-lef:
	$(VIEW_PYTHON) scripts/view_check_lef.py $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).gds \
	  --lyt $(VIEW_PLATFORM)/KLayout/asap7.lyt

view-check-liberty:
	$(VIEW_PYTHON) scripts/view_check_liberty.py $(addprefix --arc ,$(VIEW_ARCS)) $(VIEW_LIBERTY)

view-check-sdc:
	$(VIEW_PYTHON) scripts/view_check_sdc.py --report $(SIGNOFF_RUN)/report.json \
	  $(foreach mode,$(VIEW_MODES),--constraints $(call view_mode_sdc,$(mode))) $(VIEW_SLACK)

view-checks:
	@failed=""; \
	for check in lef liberty sdc; do \
	  $(MAKE) --no-print-directory view-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: FAIL ($${failed# })"; exit 1; fi; \
	echo "views: PASS, $(VIEWS)"
