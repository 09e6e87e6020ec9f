BACKEND_THREADS ?= 4
ROUTE_THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEW_DIR = $(FLOW_DIR)/views
BACKEND_STAGES = cts global_route detail_route eco final

.PHONY: backend route gds views routed-picture clock-report slice-check slice-check-bad scan-flush scan-flush-bad

# LAYOUT AFTER PLACEMENT
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/detail_place.odb $(SDC_FUNC)
$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/cts.odb $(SDC_FUNC)
$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/global_route.odb $(SDC_FUNC)
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/detail_route.odb $(SDC_FUNC)
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.odb $(SDC_FUNC)

$(foreach stage,$(BACKEND_STAGES),$(eval $(FLOW_DIR)/$(stage).inputs: flow/$(stage).tcl flow/backend_settings.tcl flow/settings.tcl))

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
# Each Liberty view and each mode's constraints are written in a session of their own.
VIEW_INPUTS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_ss.spef flow/views.tcl flow/backend_settings.tcl \
  $(SDC_FUNC) constraints/ftm.shift.sdc

$(VIEW_DIR)/ftm_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW_KIND=model VIEW_CORNER=$* VIEW_MODE=func VIEWS=$(VIEW_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) flow/views.tcl > $(VIEW_DIR)/model_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/model_$*.log; exit 1)

$(VIEW_DIR)/ftm.lef: $(VIEW_DIR)/ftm_ss.lib

$(VIEW_DIR)/ftm.%.sdc: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW_KIND=sdc VIEW_CORNER=ss VIEW_MODE=$* VIEWS=$(VIEW_DIR) RESULTS=$(FLOW_DIR) THREADS=$(BACKEND_THREADS) \
	  $(RUN_SCRIPT) flow/views.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEW_DIR)/sdc_$*.log; exit 1)

$(VIEW_DIR)/ftm.v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/ftm_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(addprefix $(VIEW_DIR)/,ftm_ss.lib ftm_ff.lib ftm.lef ftm.v ftm_ss.spef ftm_ff.spef ftm.func.sdc ftm.shift.sdc)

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

