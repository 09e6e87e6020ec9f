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
# sides, since the chains are compared in functional mode only.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LIBS = $(SLOW_LIBS)

$(EQUIV_DIR)/pass: $(FLOW_DIR)/detail_place.v $(SYNTH_DIR)/ftm.v tools/equiv_prepare.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ftm --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_prepare.tcl $(FLOW_DIR)/detail_place.v $(EQUIV_DIR)/in/net.v \
	  $(EQUIV_DIR)/job.yaml $(THREADS) $(EQUIV_LIBS)
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && eqcheck --config job.yaml > eqcheck.log 2>&1 || \
	  (tail -20 $(EQUIV_DIR)/eqcheck.log; exit 1)
	tail -3 $(EQUIV_DIR)/eqcheck.log
	touch $@

# SIMULATION
# Poppy runs the project's own four-state and gate-level benches. The sign-off command
# runs the testbench in Verilator by itself.
SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads $(THREADS)
