BACKEND_THREADS ?= 4
ROUTE_THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEW_DIR = $(FLOW_DIR)/views
BACKEND_STAGES = cts global_route detail_route eco final

.PHONY: backend route gds views routed-picture clock-report slice-check slice-check-bad scan-flush scan-flush-bad \
  model-check model-check-bad gate-timing-bad

# LAYOUT AFTER PLACEMENT
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/detail_place.odb $(SDC_FUNC)
$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/cts.odb $(SDC_FUNC)
$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/global_route.odb $(SDC_FUNC)
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/detail_route.odb $(SDC_FUNC)
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.odb $(SDC_FUNC)

$(foreach stage,$(BACKEND_STAGES),$(eval $(FLOW_DIR)/$(stage).inputs: flow/$(stage).tcl flow/backend_settings.tcl flow/settings.tcl tools/hooks/stage.tcl))
$(FLOW_DIR)/eco.inputs $(FLOW_DIR)/final.inputs: flow/extract.tcl
$(FLOW_DIR)/eco.inputs: flow/port_hold.tcl

# The router gets its own thread count, and the other stages fewer.
$(foreach stage,$(BACKEND_STAGES),$(eval $(FLOW_DIR)/$(stage).odb: THREADS = $(BACKEND_THREADS)))
$(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/eco.odb: THREADS = $(ROUTE_THREADS)

$(FLOW_DIR)/detail_route.def: $(FLOW_DIR)/detail_route.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_ss.spef $(FLOW_DIR)/final_ff.spef: $(FLOW_DIR)/final.odb

route: $(FLOW_DIR)/detail_route.odb
	@grep -E "^(drc violations|wns|tns|worst)" $(FLOW_DIR)/detail_route.log

backend: $(FLOW_DIR)/final.gds views
	@grep -E "^(wns|tns|worst)" $(FLOW_DIR)/final.log

# GDS
# The platform has no layout of the SRAMs. They stay empty cells, which sign-off takes
# as black boxes by their LEF pins.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def flow/gds.py
	GDS_DEF=$(FLOW_DIR)/final.def GDS_FILE=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY="fakeram.*" \
	  klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	@tail -2 $(FLOW_DIR)/gds.log

gds: $(FLOW_DIR)/final.gds

# PICTURE
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$@ RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_VIEWER) scripts/layout_image.tcl > $(FLOW_DIR)/routed.log 2>&1

routed-picture: $(FLOW_DIR)/routed.png

# HAND-OFF VIEWS
# Each timing model and each mode's constraints are written in a session of their own,
# and the abstract with the power-connected netlist in one more. The shift models let the
# level above time scan_en and the chains' ends, which functional mode holds or treats as
# plain ports.
VIEW_INPUTS = $(FLOW_DIR)/final.odb flow/views.tcl flow/backend_settings.tcl flow/settings.tcl \
  $(SDC_FUNC) constraints/ftm.shift.sdc
VIEW_FILES = ftm.gds ftm.lef ftm.v ftm_pwr.v ftm_ss.lib ftm_ff.lib ftm_shift_ss.lib ftm_shift_ff.lib \
  ftm_ss.spef ftm_ff.spef ftm.func.sdc ftm.shift.sdc

# $(1) mode, $(2) corner, $(3) model name
define view_model
$(VIEW_DIR)/$(3).lib: $(VIEW_INPUTS) $(FLOW_DIR)/final_$(2).spef
	@mkdir -p $(VIEW_DIR)
	VIEW_KIND=model VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEWS=$(VIEW_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) flow/views.tcl > $(VIEW_DIR)/$(3).log 2>&1 || (tail -20 $(VIEW_DIR)/$(3).log; exit 1)
endef
$(eval $(call view_model,func,ss,ftm_ss))
$(eval $(call view_model,func,ff,ftm_ff))
$(eval $(call view_model,shift,ss,ftm_shift_ss))
$(eval $(call view_model,shift,ff,ftm_shift_ff))

$(VIEW_DIR)/ftm.lef $(VIEW_DIR)/ftm_pwr.v &: $(FLOW_DIR)/final.odb flow/views.tcl flow/backend_settings.tcl flow/settings.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_KIND=abstract VIEW_CORNER=ss VIEW_MODE=func VIEWS=$(VIEW_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) flow/views.tcl > $(VIEW_DIR)/abstract.log 2>&1 || (tail -20 $(VIEW_DIR)/abstract.log; exit 1)

$(VIEW_DIR)/ftm.%.sdc: $(VIEW_INPUTS) $(FLOW_DIR)/final_ss.spef
	@mkdir -p $(VIEW_DIR)
	VIEW_KIND=sdc VIEW_CORNER=ss VIEW_MODE=$* VIEWS=$(VIEW_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) flow/views.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/sdc_$*.log; exit 1)

$(VIEW_DIR)/ftm.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/ftm.v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/ftm_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

# MODEL CHECK
# Each model is placed in a wrapper and timed against the routed block at its corner and
# mode, port by port. The routed block's figures are kept, so the damaged run reuses them.
MODEL_CHECK_DIR = $(FLOW_DIR)/model_check
MODEL_CHECK_CASES = func_ss func_ff shift_ss shift_ff
model_file = $(VIEW_DIR)/$(if $(filter shift,$(1)),ftm_shift_$(2),ftm_$(2)).lib

$(MODEL_CHECK_DIR)/block_%.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_ss.spef $(FLOW_DIR)/final_ff.spef \
  scripts/model_check.tcl flow/backend_settings.tcl flow/settings.tcl $(SDC_FUNC) constraints/ftm.shift.sdc
	@mkdir -p $(MODEL_CHECK_DIR)
	CHECK_SIDE=block CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_DIR=$(MODEL_CHECK_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) scripts/model_check.tcl > $(MODEL_CHECK_DIR)/block_$*.log 2>&1 || (tail -20 $(MODEL_CHECK_DIR)/block_$*.log; exit 1)

# $(1) mode, $(2) corner, $(3) 1 for the damaged copy
define model_check_run
CHECK_SIDE=model CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DAMAGE=$(3) CHECK_MODEL=$(call model_file,$(1),$(2)) \
  CHECK_LEF=$(VIEW_DIR)/ftm.lef CHECK_DIR=$(MODEL_CHECK_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
  $(RUN_SCRIPT) scripts/model_check.tcl > $(MODEL_CHECK_DIR)/model_$(1)_$(2)$(if $(filter 1,$(3)),_damaged).log 2>&1
endef

model-check: $(addprefix $(MODEL_CHECK_DIR)/block_,$(addsuffix .txt,$(MODEL_CHECK_CASES))) \
  $(VIEW_DIR)/ftm.lef $(foreach case,$(MODEL_CHECK_CASES),$(call model_file,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case)))))
	@failed=""; \
	$(foreach case,$(MODEL_CHECK_CASES),$(call model_check_run,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),0) \
	  || failed="$$failed $(case)"; \
	grep "^model-check" $(MODEL_CHECK_DIR)/model_$(case).log || failed="$$failed $(case)"; ) \
	if [ -n "$$failed" ]; then echo "model-check failed:$$failed"; exit 1; fi

# The same check on a copy of the SS functional model with win_req_valid dropped and the
# arc from clk to res_out_tlast made 10% slower. It passes only if the check fails on both.
model-check-bad: $(MODEL_CHECK_DIR)/block_func_ss.txt $(VIEW_DIR)/ftm.lef $(VIEW_DIR)/ftm_ss.lib
	if $(call model_check_run,func,ss,1); then \
	  echo "model_check passed a damaged model"; exit 1; \
	fi
	grep "^model-check" $(MODEL_CHECK_DIR)/model_func_ss_damaged.log
	grep -q "^model-check: win_req_valid (model): missing" $(MODEL_CHECK_DIR)/model_func_ss_damaged.log
	grep -q "^model-check: res_out_tlast output late" $(MODEL_CHECK_DIR)/model_func_ss_damaged.log
	@echo "model_check failed the dropped pin and the slowed arc, as it should"

# The final stage stops on a clock gate enable without a timing check. This runs the same
# check on the final database with the timing of one enable cut, and passes only if it fails.
gate-timing-bad: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_ss.spef $(FLOW_DIR)/final_ff.spef
	if RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) $(RUN_SCRIPT) scripts/gate_timing_bad.tcl \
	  > $(FLOW_DIR)/gate_timing_bad.log 2>&1; then \
	  echo "the gate enable check passed an untimed enable"; exit 1; \
	fi
	grep "^gate_timing: clock gate enables without a timing check: u_corr.u_shadow_gate" $(FLOW_DIR)/gate_timing_bad.log
	@echo "the gate enable check failed the untimed enable, as it should"

# POWER
# The routed netlist runs the workload and an idle stretch after the configuration in the
# simulator, which writes the activity of every net. The breakdown splits the power at TT of
# each run by unit and by part. Its bad-input run takes the workload's activity without the
# nets of synthesized names, and passes only if the breakdown fails.
POWER_DIR ?= $(FLOW_DIR)/power
POWER_INPUTS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_ss.spef scripts/power_breakdown.tcl flow/settings.tcl \
  $(SDC_FUNC)
POWER_SIMULATE = SIMULATE="$(SIMULATE)" SIMULATE_SAIF="$(SIMULATE_SAIF)" SIMULATE_SAIF_FROM="$(SIMULATE_SAIF_FROM)" \
  FLOW_DIR=$(FLOW_DIR) POWER_DIR=$(POWER_DIR) sh scripts/power_activity.sh

.PHONY: power-breakdown power-breakdown-idle power-breakdown-bad

$(POWER_DIR)/workload.saif: $(FLOW_DIR)/final.v scripts/power_activity.sh tb/ftm_tb.sv tests/cases/workload/rec.hex
	$(POWER_SIMULATE) workload

$(POWER_DIR)/idle.saif: $(FLOW_DIR)/final.v scripts/power_activity.sh tb/ftm_idle_tb.sv tests/cases/workload/rec.hex
	$(POWER_SIMULATE) idle

# $(1) run, $(2) the bench's instance of ftm, $(3) activity file
define power_breakdown
POWER_ACTIVITY=$(3) POWER_SCOPE=$(2) POWER_REPORT=$(POWER_DIR)/$(1).txt RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
  $(RUN_SCRIPT) scripts/power_breakdown.tcl > $(POWER_DIR)/$(1)_power.log 2>&1
endef

power-breakdown: $(POWER_DIR)/workload.saif $(POWER_INPUTS)
	$(call power_breakdown,workload,ftm_tb/dut,$<) || (tail -5 $(POWER_DIR)/workload_power.log; exit 1)
	@cat $(POWER_DIR)/workload.txt

power-breakdown-idle: $(POWER_DIR)/idle.saif $(POWER_INPUTS)
	$(call power_breakdown,idle,ftm_idle_tb/dut,$<) || (tail -5 $(POWER_DIR)/idle_power.log; exit 1)
	@cat $(POWER_DIR)/idle.txt

power-breakdown-bad: $(POWER_DIR)/workload.saif $(POWER_INPUTS)
	grep -v '^(_' $< > $(POWER_DIR)/cut.saif
	if $(call power_breakdown,cut,ftm_tb/dut,$(POWER_DIR)/cut.saif); then \
	  echo "power_breakdown passed an activity file without most of its nets"; exit 1; \
	fi
	grep "^power_breakdown:" $(POWER_DIR)/cut_power.log
	@echo "power_breakdown failed the cut activity file, as it should"

# CHECKS ON THE ROUTED LAYOUT
$(FLOW_DIR)/clock_%.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_%.spef scripts/clock_report.tcl $(SDC_FUNC)
	CLOCK_CORNER=$* CLOCK_REPORT=$@.new RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) scripts/clock_report.tcl > $(FLOW_DIR)/clock_$*.log 2>&1 || (tail -8 $(FLOW_DIR)/clock_$*.log; exit 1)
	mv $@.new $@

clock-report: $(FLOW_DIR)/clock_ss.txt $(FLOW_DIR)/clock_ff.txt
	@cat $^

slice-check: $(FLOW_DIR)/final.odb
	SLICE_STAGE=final RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) $(RUN_SCRIPT) scripts/slice_check.tcl

# The same check with one register moved in memory. It passes only if the check fails.
slice-check-bad: $(FLOW_DIR)/final.odb
	if SLICE_STAGE=final RESULTS=$(FLOW_DIR) DAMAGE=1 THREADS=$(BACKEND_THREADS) $(RUN_SCRIPT) scripts/slice_check.tcl; then \
	  echo "slice_check passed a moved register"; exit 1; \
	else \
	  echo "slice_check failed the moved register, as it should"; \
	fi

scan-flush: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v
	FLOW_DIR=$(FLOW_DIR) SIMULATE="$(SIMULATE)" sh scripts/scan_flush.sh

# The same shift with one chain cut in a copy of the netlist. It passes only if the shift fails.
scan-flush-bad: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v
	if FLOW_DIR=$(FLOW_DIR) SCAN_CUT=1 SCAN_FLUSH_DIR=$(FLOW_DIR)/scan_flush_cut SIMULATE="$(SIMULATE)" sh scripts/scan_flush.sh; then \
	  echo "scan_flush passed a cut chain"; exit 1; \
	else \
	  echo "scan_flush failed the cut chain, as it should"; \
	fi

