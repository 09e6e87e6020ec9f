THREADS ?= 6
SIGNOFF_CORES ?= 12
BUILD ?= build/ftm
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_64x256.lib

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/ftm.func.sdc
STAGES = floorplan pdn scan_swap slice place scan_stitch detail_place

all: flow

include tools/tools.mk
include backend.mk

.PHONY: all synth flow ci ci-list cases activity early check-floorplan check-floorplan-bad gate-check gate-check-bad gate-bench gate-bench-bad vt-share equiv picture signoff-design signoff-function vt-share-bad xcheck signoff clean FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage's .inputs file holds the checksums of all that the stage reads. It is rewritten
# only when one of them changes, so a stage reruns only when its inputs' content changed,
# and a rebuilt file with the same content stops the chain there.
%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(SYNTH_DIR)/synth.inputs: tools/synth.tcl $(RTL_FILES) $(SDC_FUNC)

$(SYNTH_DIR)/ftm.v: $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|cells, " $(SYNTH_DIR)/synth.log | head -3

synth: $(SYNTH_DIR)/ftm.v

# LAYOUT
# Each stage reads the checkpoint of the one before and writes its own.
$(FLOW_DIR)/floorplan.inputs: $(SYNTH_DIR)/ftm.v $(SDC_FUNC) flow/pins.tcl
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan_swap.inputs: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/slice.inputs: $(FLOW_DIR)/scan_swap.odb rtl/ftm_pkg.sv
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/slice.odb $(SDC_FUNC)
$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/detail_place.inputs: $(FLOW_DIR)/scan_stitch.odb $(SDC_FUNC)

$(foreach stage,$(STAGES),$(eval $(FLOW_DIR)/$(stage).inputs: flow/$(stage).tcl flow/settings.tcl tools/hooks/stage.tcl))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	STAGE=$* STAGE_SCRIPT=flow/$*.tcl RESULTS=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/ftm.v THREADS=$(THREADS) \
	  $(RUN_STAGE) > $(FLOW_DIR)/$*.log 2>&1 || (tail -30 $(FLOW_DIR)/$*.log; exit 1)
	@echo "$*: done"

$(FLOW_DIR)/detail_place.def $(FLOW_DIR)/detail_place.v: $(FLOW_DIR)/detail_place.odb

flow: $(FLOW_DIR)/detail_place.odb
	@grep -E "^(worst slack|wns|tns)" $(FLOW_DIR)/detail_place.log

# CHECKS
# CI measures the share through detail placement; make signoff through the final stage.
VT_STAGES ?= $(STAGES)

vt-share: $(FLOW_DIR)/$(lastword $(VT_STAGES)).odb
	rm -f $(BUILD)/vt_share.txt
	VT_STAGE=synth VT_FILE=$(SYNTH_DIR)/ftm.v VT_TABLE=$(BUILD)/vt_share.txt THREADS=$(THREADS) \
	  RESULTS=$(FLOW_DIR) $(RUN_SCRIPT) scripts/vt_share.tcl
	for stage in $(VT_STAGES); do \
	  VT_STAGE=$$stage VT_FILE=$(FLOW_DIR)/$$stage.odb VT_TABLE=$(BUILD)/vt_share.txt THREADS=$(THREADS) \
	    RESULTS=$(FLOW_DIR) $(RUN_SCRIPT) scripts/vt_share.tcl || exit 1; \
	done
	cat $(BUILD)/vt_share.txt

# The share check on a four-cell netlist, three of them SLVT. It passes only if the check fails.
vt-share-bad:
	if VT_STAGE=bad VT_FILE=tests/cases/vt_bad/ftm.v VT_TABLE=$(BUILD)/vt_share_bad.txt THREADS=1 \
	  RESULTS=$(FLOW_DIR) $(RUN_SCRIPT) scripts/vt_share.tcl; then \
	  echo "vt_share passed a netlist that is 75% SLVT"; exit 1; \
	else \
	  echo "vt_share failed the SLVT-heavy netlist, as it should"; \
	fi

# The committed cases must be what the generator writes, and the generator's checks against
# the scene must stop a model whose template scale is inverted.
CASE_NAMES = directed frame framing workload banks geometry peaks beyond

cases:
	rm -rf $(BUILD)/cases $(BUILD)/cases-inverted
	python3 tests/gen_cases.py --out $(BUILD)/cases
	for name in $(CASE_NAMES); do diff -r -q tests/cases/$$name $(BUILD)/cases/$$name || exit 1; done
	if python3 tests/gen_cases.py --invert-scale --out $(BUILD)/cases-inverted geometry; then \
	  echo "the generator passed a model with the template scale inverted"; exit 1; \
	else \
	  echo "the generator stopped the inverted template scale, as it should"; \
	fi

# The bench's runs with the clock gate checks bound into the RTL, in the four-state
# simulator. The sign-off command's bench may not reach inside the design, so these checks
# run here; its coverage and mutants see them as an extra bench. The bad-input run breaks
# the shadow template gate's enable in a copy of the RTL, and must fail.
gate-bench:
	SIMULATE="$(SIMULATE)" GATE_BENCH_DIR=$(BUILD)/gate_bench sh scripts/gate_bench.sh

gate-bench-bad:
	rm -rf $(BUILD)/gate_bench_bad && mkdir -p $(BUILD)/gate_bench_bad/rtl
	cp rtl/*.sv $(BUILD)/gate_bench_bad/rtl/
	patch -d $(BUILD)/gate_bench_bad -p1 < tests/gating/shadow_gate_shut.patch
	if SIMULATE="$(SIMULATE)" GATE_BENCH_DIR=$(BUILD)/gate_bench_bad GATE_BENCH_RTL=$(BUILD)/gate_bench_bad \
	  GATE_BENCH_RUNS=+test=directed sh scripts/gate_bench.sh; then \
	  echo "gate_bench passed a shadow gate that stays shut"; exit 1; \
	else \
	  echo "gate_bench failed the shut shadow gate, as it should"; \
	fi

# ACTIVITY
# Register load shares, gate open shares and SRAM accesses of the RTL on the workload and
# on the idle bench, from waveform dumps. The simulator's dump leaves out arrays of three
# or more dimensions, so this measurement runs in Verilator, as the sign-off's bench does.
activity:
	NETLIST=$(SYNTH_DIR)/ftm.v JOBS=$(THREADS) sh scripts/activity.sh $(BUILD)/activity

# No control output of the RTL may be unknown after reset; the script also runs a copy with
# one reset missing, which must fail.
xcheck:
	SIMULATE="$(SIMULATE)" XCHECK_DIR=$(BUILD)/xcheck sh scripts/xcheck.sh

check-floorplan: $(FLOW_DIR)/detail_place.odb
	RESULTS=$(FLOW_DIR) THREADS=$(THREADS) $(RUN_SCRIPT) scripts/check_floorplan.tcl

# The same check on a copy with one window buffer macro turned and one west pin moved to
# the north edge. It passes only if the check fails.
check-floorplan-bad: $(FLOW_DIR)/detail_place.odb
	if RESULTS=$(FLOW_DIR) DAMAGE=1 THREADS=$(THREADS) $(RUN_SCRIPT) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; \
	else \
	  echo "check_floorplan failed the damaged layout, as it should"; \
	fi

# Every clock gate's enable must be able to open it again once it is shut, and a gate in
# front of registers with a synchronous reset must take the unit's reset. CI checks the
# placed database, make signoff the final one.
GATE_STAGE ?= detail_place

gate-check: $(FLOW_DIR)/$(GATE_STAGE).odb
	GATE_STAGE=$(GATE_STAGE) RESULTS=$(FLOW_DIR) THREADS=$(THREADS) $(RUN_SCRIPT) scripts/gate_check.tcl \
	  > $(BUILD)/gate_check.log 2>&1 || (grep -E "FAIL|Error" $(BUILD)/gate_check.log; exit 1)
	tail -1 $(BUILD)/gate_check.log

# The same check on two damaged copies: a gate whose enable comes only from a register behind
# it, and the rotation unit's gate with its reset cut off. It passes only if both fail.
gate-check-bad: $(FLOW_DIR)/$(GATE_STAGE).odb
	for damage in 1 2; do \
	  if GATE_STAGE=$(GATE_STAGE) DAMAGE=$$damage RESULTS=$(FLOW_DIR) THREADS=$(THREADS) \
	    $(RUN_SCRIPT) scripts/gate_check.tcl > $(BUILD)/gate_check_bad$$damage.log 2>&1; then \
	    echo "gate_check passed damaged copy $$damage"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BUILD)/gate_check_bad$$damage.log; \
	done
	echo "gate_check failed both damaged copies, as it should"

early: $(FLOW_DIR)/detail_place.def
	signoff run signoff/ftm.toml --early $(FLOW_DIR)/detail_place.def

equiv: $(EQUIV_DIR)/pass

picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/detail_place.def
	IMAGE_DEF=$(FLOW_DIR)/detail_place.def IMAGE_FILE=$@ RESULTS=$(FLOW_DIR) THREADS=$(THREADS) \
	  $(RUN_VIEWER) scripts/layout_image.tcl > $(FLOW_DIR)/placed.log 2>&1

signoff-design:
	signoff run signoff/ftm.toml --only lock,design,bench --out $(BUILD)/signoff-design

# Mutants repeat every bench run for each of 50 mutants, so they get the most cores.
signoff-function:
	signoff run signoff/ftm.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-function

# SIGN-OFF
# The whole sign-off of the routed block, then every check of the project's own. Each
# runs even when one before it fails, and the target fails if any did. The sign-off
# command gets few cores, since its largest steps need about 10 GB each.
SIGNOFF_JOBS ?= 3
# After an intended change of the figures, SIGNOFF_FLAGS=--record rewrites runs/signoff.csv,
# against which every other run is held to 2%.
SIGNOFF_FLAGS ?=
OWN_CHECKS = xcheck gate-bench gate-bench-bad vt-share vt-share-bad check-floorplan check-floorplan-bad gate-check gate-check-bad clock-report \
  slice-check slice-check-bad scan-flush scan-flush-bad model-check model-check-bad \
  gate-timing-bad power-breakdown power-breakdown-idle power-breakdown-bad equiv-final equiv-final-bad

signoff: backend
	failed=""; \
	signoff run signoff/ftm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check VT_STAGES="$(STAGES) $(BACKEND_STAGES)" GATE_STAGE=final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# CI
CI_CHECKS = signoff-design signoff-function cases xcheck gate-bench gate-bench-bad flow check-floorplan check-floorplan-bad gate-check gate-check-bad vt-share vt-share-bad early equiv

ci: $(CI_CHECKS)

ci-list:
	@echo $(CI_CHECKS)

clean:
	rm -rf $(BUILD)
