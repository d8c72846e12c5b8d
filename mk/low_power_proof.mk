# release 2.1's RTL proved against release 1.1's by the equivalence tool, which takes the gated side only as a
# gate netlist, so Yosys writes that RTL in generic gates first
PROVE_RTL_DIR = $(LOW_POWER_DIR)/prove_rtl
PROVE_RTL_MUTANT = tests/cases/low_power_link_gate_narrowed.patch
YOSYS ?= yosys

# $(call rtl_gates,RTL_LIST,OUT)
rtl_gates = mkdir -p $(dir $(2)) && \
	RTL_GATES_LIST=$(1) RTL_GATES_OUT=$(2) RTL_GATES_TOP=$(TOP) RTL_GATES_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
	$(YOSYS) -q -l $(2:.v=.log) -c formal/rtl_gates.tcl >/dev/null || { tail -20 $(2:.v=.log); exit 1; }

.PHONY: low-power-prove-rtl low-power-prove-rtl-selftest

low-power-prove-rtl: $(ECO_DESIGN) $(LOW_POWER_SOURCE_DESIGN)
	rm -rf $(PROVE_RTL_DIR)/gates $(PROVE_RTL_DIR)/proof $(PROVE_RTL_DIR)/proof.log
	$(call rtl_gates,$(LOW_POWER_RTL_LIST),$(PROVE_RTL_DIR)/gates/$(TOP).v)
	$(call rtl_equivalence,$(PROVE_RTL_DIR)/proof,$(ECO_RTL_LIST),$(LOW_POWER_RTL_LIST),$(PROVE_RTL_DIR)/gates/$(TOP).v) \
		| tee $(PROVE_RTL_DIR)/proof.log

# the same proof on a copy whose link gate in the order queue closes when any pop comes, and must fail there
PROVE_RTL_SELFTEST = $(PROVE_RTL_DIR)/selftest

low-power-prove-rtl-selftest: $(ECO_DESIGN) $(LOW_POWER_SOURCE_DESIGN)
	rm -rf $(PROVE_RTL_SELFTEST) $(PROVE_RTL_DIR)/selftest.log
	mkdir -p $(PROVE_RTL_SELFTEST)
	cp -r $(LOW_POWER_SRC)/rtl $(PROVE_RTL_SELFTEST)/rtl
	patch -p1 -d $(PROVE_RTL_SELFTEST) --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$(PROVE_RTL_MUTANT)
	sed -i 's@^$(LOW_POWER_SRC)/rtl/@$(PROVE_RTL_SELFTEST)/rtl/@' $(PROVE_RTL_SELFTEST)/rtl/files.f
	! grep -v '^$(PROVE_RTL_SELFTEST)/rtl/' $(PROVE_RTL_SELFTEST)/rtl/files.f
	$(call rtl_gates,$(PROVE_RTL_SELFTEST)/rtl/files.f,$(PROVE_RTL_SELFTEST)/gates/$(TOP).v)
	$(call rtl_equivalence,$(PROVE_RTL_SELFTEST)/proof,$(ECO_RTL_LIST),$(PROVE_RTL_SELFTEST)/rtl/files.f,$(PROVE_RTL_SELFTEST)/gates/$(TOP).v) \
		>$(PROVE_RTL_DIR)/selftest.log 2>&1 || true
	cat $(PROVE_RTL_DIR)/selftest.log
	grep -qx "translation 0" $(PROVE_RTL_SELFTEST)/proof/verdicts
	grep -qx "cells 1" $(PROVE_RTL_SELFTEST)/proof/verdicts
	grep -qx "enables 1" $(PROVE_RTL_SELFTEST)/proof/verdicts
	@echo "selftest: the narrowed link gate fails both proofs"
