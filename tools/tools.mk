SYNTH_BIN ?= gatesyn
PNR_BIN ?= laypnr
SIM_BIN ?= poppy
EQUIV_BIN ?= eqcheck

export PNR = $(PNR_BIN) -threads $(THREADS) -exit -no_splash
export OPENROAD_EXE = $(shell command -v $(PNR_BIN))

# lint, with the kit cells that the RTL instantiates declared by their ports alone
LINT_CELLS = $(BUILD)/lint/cells.sv
LINT = $(SYNTH_BIN) lint --rules chip --top $(TOP) --empty-blackboxes $(foreach file,$(LINT_CELLS) $(MACRO_MODELS),--ours $(file))

$(LINT_CELLS): tools/tools.mk
	mkdir -p $(@D)
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' >$@
	printf 'module INVx1_ASAP7_75t_R (input A, output Y);\nendmodule\n' >>$@
	printf 'module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);\nendmodule\n' >>$@

# synthesis
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	$(SYNTH_BIN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|^cells|^registers|^area|^worst|^total" $(SYNTH_DIR)/synth.log

# equivalence with the RTL: $(call equivalence,FOLDER,NETLIST,STAGES,SCAN)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) "$(SS_LIBS) $(MACRO_LIBS)" $(RTL_LIST) $(TOP) $(THREADS) $(EQUIV_BIN) $(SYNTH_BIN)

# equivalence of an RTL with added clock gates, also given as generic gates, with the RTL before them:
# $(call rtl_equivalence,FOLDER,BASE_LIST,GATED_LIST,GATED_GATES)
rtl_equivalence = tools/equiv_rtl.sh $(1) $(2) $(3) $(4) "$(SS_LIBS) $(MACRO_LIBS)" $(TOP) $(THREADS) $(EQUIV_BIN) $(SYNTH_BIN)

# simulator on gate netlists, four states, no delays
SIM_NETLIST = $(SIM_BIN) sim -nospecify --threads $(THREADS)

# simulator on RTL, with the kit cells that the RTL instantiates:
# $(call sim_rtl,TOP,FILE LISTS,PLUSARGS) from X in four states,
# $(call sim_rtl_random,TOP,FILE LISTS,PLUSARGS,SEED) from a seeded random start of the registers
sim_rtl = $(SIM_BIN) sim --threads $(THREADS) --top $(1) $(foreach list,$(2),-f $(list)) $(KIT_CELL_MODELS:%=-v %) $(3)
sim_rtl_random = $(SIM_BIN) sim --threads $(THREADS) -initreg random:$(4) --top $(1) $(foreach list,$(2),-f $(list)) \
	$(KIT_CELL_MODELS:%=-v %) $(3)

# switching activity of a netlist run as SAIF, of SCOPE from FROM_PS to the end of the run:
# $(call sim_netlist_activity,TOP,FILES,PLUSARGS,SCOPE,FROM_PS,SAIF)
# The registers start from a seeded random state, because from X the workload's outputs turn unknown within
# 330 cycles in four states.
sim_netlist_activity = $(SIM_NETLIST) -initreg random:1 --top $(1) $(2) $(3) \
	--activity $(6) --activity-scope $(subst /,.,$(4)) --activity-from $(5)

$(CHECK_DIR)/xprop/%.pass: $(CELL_MODELS)
	mkdir -p $(@D)
	rm -f $@
	$(SIM_NETLIST) --top xprop_tb scripts/xprop_tb.sv $(XPROP_NETLIST_$*) $(CELL_MODELS) $(MACRO_MODELS) \
		>$(CHECK_DIR)/xprop/$*.log 2>&1 || { grep -v warning $(CHECK_DIR)/xprop/$*.log | tail -20; exit 1; }
	grep "XPROP PASS" $(CHECK_DIR)/xprop/$*.log
	touch $@

$(CHECK_DIR)/scan/pass: $(SCAN_NETLIST) $(CELL_MODELS) scripts/scan_chain_trace.py $(SPARE_LIST)
	mkdir -p $(@D)
	rm -f $@ $(CHECK_DIR)/scan/chain_flops
	python3 scripts/scan_chain_trace.py $(SCAN_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(SPARE_LIST),--spare-list $(SPARE_LIST)) \
		--chains $(CHECK_DIR)/scan/chains.tsv --count $(CHECK_DIR)/scan/chain_flops
	$(SIM_NETLIST) --top scan_shift_tb scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
		+scan_flops=$$(cat $(CHECK_DIR)/scan/chain_flops) >$(CHECK_DIR)/scan/scan.log 2>&1 || { grep -v warning $(CHECK_DIR)/scan/scan.log | tail -20; exit 1; }
	grep "^SCAN" $(CHECK_DIR)/scan/scan.log
	grep -q "SCAN PASS" $(CHECK_DIR)/scan/scan.log
	touch $@
