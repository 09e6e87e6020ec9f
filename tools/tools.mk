# SYNTHESIS
# gatesyn runs tools/synth.tcl with the design's files, constraints and folder in the
# environment (RTL_FILES, SDC_FILE, SYNTH_DIR).
SYNTHESIZE = gatesyn --no-guess tools/synth.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's scripts. The stage hook names the checks by which each stage
# ends, and --no-guess stops a stage at a constraint that matches nothing.
RUN_STAGE = laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/hooks/stage.tcl
RUN_SCRIPT = laypnr -threads $(THREADS) -no_splash -exit

# PICTURES
# laypnr draws no pictures, so OpenROAD's own viewer draws them from the DEF.
RUN_VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below. scan_out leaves both
# sides, since the chains are compared in functional mode only. Only exit 0 is a proof.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_FINAL_DIR = $(BUILD)/equiv_final
EQUIV_BAD_DIR = $(BUILD)/equiv_final_bad
EQUIV_LIBS = $(SLOW_LIBS)

# $(1) folder, $(2) netlist, $(3) output port whose buffer becomes an inverter in the
# copy (empty: no damage)
define equiv_setup
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top ftm --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	DAMAGE_PORT="$(3)" tclsh tools/equiv_prepare.tcl $(2) $(1)/in/net.v \
	  $(1)/job.yaml $(THREADS) $(EQUIV_LIBS)
endef
EQUIV_RUN = eqcheck --config job.yaml > eqcheck.log 2>&1

# The placed netlist, in CI.
$(EQUIV_DIR)/pass: $(FLOW_DIR)/detail_place.v $(SYNTH_DIR)/ftm.v tools/equiv_prepare.tcl
	$(call equiv_setup,$(EQUIV_DIR),$(FLOW_DIR)/detail_place.v,)
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIV_RUN) || \
	  (tail -20 $(EQUIV_DIR)/eqcheck.log; exit 1)
	tail -3 $(EQUIV_DIR)/eqcheck.log
	touch $@

# The routed netlist, after the sign-off command in make signoff. The sign-off command's
# own comparison of RTL and netlist rests some points on random cycles; this one is a
# proof or a failure.
equiv-final: $(FLOW_DIR)/final.v $(SYNTH_DIR)/ftm.v tools/equiv_prepare.tcl
	$(call equiv_setup,$(EQUIV_FINAL_DIR),$(FLOW_DIR)/final.v,)
	cd "$$(cd $(EQUIV_FINAL_DIR) && pwd -P)" && $(EQUIV_RUN) || \
	  (tail -20 $(EQUIV_FINAL_DIR)/eqcheck.log; exit 1)
	tail -1 $(EQUIV_FINAL_DIR)/eqcheck.log

# The same on a copy whose res_out_tdata[0] is inverted at its output buffer. It passes
# only if eqcheck gives no proof.
equiv-final-bad: $(FLOW_DIR)/final.v $(SYNTH_DIR)/ftm.v tools/equiv_prepare.tcl
	$(call equiv_setup,$(EQUIV_BAD_DIR),$(FLOW_DIR)/final.v,res_out_tdata[0])
	if (cd "$$(cd $(EQUIV_BAD_DIR) && pwd -P)" && $(EQUIV_RUN)); then \
	  echo "eqcheck proved a damaged netlist equal to the RTL"; exit 1; \
	else \
	  tail -1 $(EQUIV_BAD_DIR)/eqcheck.log; \
	  echo "eqcheck gave no proof for the damaged netlist, as it should"; \
	fi

.PHONY: equiv-final equiv-final-bad

# SIMULATION
# Poppy runs the project's own four-state and gate-level benches. The sign-off command
# runs the testbench in Verilator by itself.
SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads $(THREADS)

# Poppy counts the toggles and the time high of every net and writes them as SAIF to the
# file that follows SIMULATE_SAIF, from the time in ps that follows SIMULATE_SAIF_FROM.
SIMULATE_SAIF = --activity
SIMULATE_SAIF_FROM = --activity-from
