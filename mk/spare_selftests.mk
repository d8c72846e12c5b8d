# the clock and scan checks failing on a functional flop without a clock or a chain, on copies of the layout
# and netlist in FINAL_DEF, VIEW_DIR and SCAN_NETLIST, with SPARE_LIST as the layout's own spare list if it has one
SPARE_FLOP_SELFTEST_DIR ?= $(BUILD)/spare_selftests
SPARE_FLOP_SELFTEST_CORNER ?= SS
SPARE_FLOP_SELFTEST_CHAIN_PLACE ?= 0:600
SPARE_LIST_HEADER = instance\tkind\tcluster\tx_um\ty_um\ttie_net

# Copies of a routed layout: cut.def with the first functional flop's clock pin taken off its net, and tied.def
# with that pin on the first net that a tie cell drives. listed.tsv is the spare list with that flop added.
define SPARE_CLOCK_CUT
import re, sys
source, folder, base_list = sys.argv[1], sys.argv[2], sys.argv[3]
register = re.compile(r"^(DFF|SDF|DHL|DLL)")
header = "instance\tkind\tcluster\tx_um\ty_um\ttie_net"
with open(source) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = {}
places = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", components, re.M):
    masters[match.group(1)] = match.group(2)
    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
rows = []
if base_list:
    with open(base_list) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != header:
        sys.exit(f"{base_list} has no spare list header")
    rows = lines[1:]
listed = {row.split("\t")[0].replace("\\", "") for row in rows}

start = text.index("\nNETS ")
nets = text[start:text.index("\nEND NETS")]
clock = next(match for match in re.finditer(r"\( (\S+) CLK \)", nets)
             if register.match(masters.get(match.group(1), "")) and match.group(1).replace("\\", "") not in listed)
ties = {name for name, master in masters.items() if master.startswith("TIE")}
tie = next(match for match in re.finditer(r"\( (\S+) ([LH]) \)", nets) if match.group(1) in ties)
flop = clock.group(1)
name = flop.replace("\\", "")
clock_net = nets[nets.rfind("\n    - ", 0, clock.start()):].split()[1].replace("\\", "")
tie_net = nets[nets.rfind("\n    - ", 0, tie.start()):].split()[1].replace("\\", "")

cut = text[:start + clock.start()] + text[start + clock.end():]
tied = text
for first, last, insert in sorted([(clock.start(), clock.end(), ""), (tie.end(), tie.end(), f" ( {flop} CLK )")], reverse=True):
    tied = tied[:start + first] + insert + tied[start + last:]
for file_name, content in (("cut.def", cut), ("tied.def", tied)):
    with open(f"{folder}/{file_name}", "w") as handle:
        handle.write(content)
with open(f"{folder}/flop.txt", "w") as handle:
    handle.write(name + "\n")
x, y = places[flop]
with open(f"{folder}/listed.tsv", "w") as handle:
    handle.write("\n".join([header] + rows + [f"{name}\t{masters[flop]}\t0\t{x:.3f}\t{y:.3f}\t{tie_net}"]) + "\n")
print(f"clock pin of {name} cut from {clock_net}, or moved onto the tie net {tie_net}")
endef
export SPARE_CLOCK_CUT

.PHONY: check-clocks-spare-selftest check-scan-spare-selftest

# The layout, parasitics and netlist are not prerequisites, since making one here could start a layout run.
# A missing file fails the self-test instead. One corner and mode is enough, because which flops are sinks does
# not depend on them.
SPARE_CLOCK_SELFTEST_DIR = $(SPARE_FLOP_SELFTEST_DIR)/clocks
SPARE_CLOCK_CASES = "cut cut.def base 1" "cut_listed cut.def listed 1" "tied tied.def base 1" "tied_listed tied.def listed 0"

# $(call spare_clock_check,DEF,SPARE LIST,LOG)
spare_clock_check = CHECK_DEF=$(1) CHECK_SPEF=$(VIEW_DIR)/$(TOP).spef CHECK_CORNER=$(SPARE_FLOP_SELFTEST_CORNER) CHECK_SDC=$(SDC_FUNC) \
	SKEW_LIMIT_PCT=$(CLOCK_SKEW_LIMIT_PCT) LATENCY_LIMIT_PCT=$(CLOCK_LATENCY_LIMIT_PCT) \
	MACRO_OFFSET_LIMIT_PCT=$(MACRO_CLOCK_OFFSET_LIMIT_PCT) REQUIRE_CLOCK_SLEW_LIMIT=$(REQUIRE_CLOCK_SLEW_LIMIT) \
	SPARE_LIST=$(2) $(OPENROAD) scripts/check_clock_tree.tcl >$(3) 2>&1

check-clocks-spare-selftest:
	rm -rf $(SPARE_CLOCK_SELFTEST_DIR)
	mkdir -p $(SPARE_CLOCK_SELFTEST_DIR)
	test -f $(VIEW_DIR)/$(TOP).spef || { echo "check-clocks-spare-selftest: FAIL, $(VIEW_DIR)/$(TOP).spef is missing"; exit 1; }
	python3 -c "$$SPARE_CLOCK_CUT" $(FINAL_DEF) $(SPARE_CLOCK_SELFTEST_DIR) "$(SPARE_LIST)"
	status=0; \
	flops=$$(awk -F'\t' 'NR > 1 && $$2 ~ /^(DFF|SDF|DHL|DLL)/' $(SPARE_CLOCK_SELFTEST_DIR)/listed.tsv | wc -l); \
	for case in $(SPARE_CLOCK_CASES); do \
		read -r name layout list expected <<<"$$case"; \
		[ $$list = listed ] && list=$(SPARE_CLOCK_SELFTEST_DIR)/listed.tsv || list="$(SPARE_LIST)"; \
		log=$(SPARE_CLOCK_SELFTEST_DIR)/$$name.log; \
		$(call spare_clock_check,$(SPARE_CLOCK_SELFTEST_DIR)/$$layout,$$list,$$log); \
		code=$$?; \
		echo "$$name: exit $$code, $$(grep -E '^check_clock_tree' $$log | grep -E 'left out|not measured' | tail -1)"; \
		if [ $$expected = 1 ]; then \
			grep "sinks not measured" $$log | grep -qFf $(SPARE_CLOCK_SELFTEST_DIR)/flop.txt && [ $$code = 1 ] && continue; \
			echo "check-clocks-spare-selftest: $$name should fail with $$(cat $(SPARE_CLOCK_SELFTEST_DIR)/flop.txt) not measured"; \
		else \
			grep -qF "$$flops of $$flops listed spare flops left out" $$log && grep -q ': PASS$$' $$log && [ $$code = 0 ] && continue; \
			echo "check-clocks-spare-selftest: $$name should pass with $$flops of $$flops listed spare flops left out"; \
		fi; \
		status=1; \
	done; \
	[ $$status = 0 ] && echo "check-clocks-spare-selftest: PASS" || echo "check-clocks-spare-selftest: FAIL"; \
	exit $$status

# The netlist's own chains are traced first and must pass. Then a copy with the flop at chain and place
# SPARE_FLOP_SELFTEST_CHAIN_PLACE taken out of its chain, and a plain copy with that flop listed as a spare, each
# through the whole scan check. The check runs on copies because it makes its netlist first, which for a
# layout's own netlist could start a layout run.
SPARE_SCAN_SELFTEST_DIR = $(SPARE_FLOP_SELFTEST_DIR)/scan
SPARE_SCAN_TRACE = python3 scripts/scan_chain_trace.py
spare_chain = $(word 1,$(subst :, ,$(SPARE_FLOP_SELFTEST_CHAIN_PLACE)))
spare_place = $(word 2,$(subst :, ,$(SPARE_FLOP_SELFTEST_CHAIN_PLACE)))

check-scan-spare-selftest:
	rm -rf $(SPARE_SCAN_SELFTEST_DIR)
	mkdir -p $(SPARE_SCAN_SELFTEST_DIR)
	$(SPARE_SCAN_TRACE) $(SCAN_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(SPARE_LIST),--spare-list $(SPARE_LIST)) \
		--chains $(SPARE_SCAN_SELFTEST_DIR)/chains.tsv >$(SPARE_SCAN_SELFTEST_DIR)/netlist.log 2>&1 \
		|| { cat $(SPARE_SCAN_SELFTEST_DIR)/netlist.log; echo "check-scan-spare-selftest: FAIL, $(SCAN_NETLIST) itself fails"; exit 1; }
	grep "^SCAN chains" $(SPARE_SCAN_SELFTEST_DIR)/netlist.log
	cp $(SCAN_NETLIST) $(SPARE_SCAN_SELFTEST_DIR)/netlist.v
	$(SPARE_SCAN_TRACE) $(SCAN_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --take-out $(SPARE_FLOP_SELFTEST_CHAIN_PLACE) \
		--output $(SPARE_SCAN_SELFTEST_DIR)/taken_out.v --taken-out-name $(SPARE_SCAN_SELFTEST_DIR)/flop.txt
	{ if [ -n "$(SPARE_LIST)" ]; then cat $(SPARE_LIST); else printf '$(SPARE_LIST_HEADER)\n'; fi; \
		awk -F'\t' '$$1 == "$(spare_chain)" && $$2 == "$(spare_place)" { print $$3 "\t" $$4 "\t0\t0.000\t0.000\t-" }' \
		$(SPARE_SCAN_SELFTEST_DIR)/chains.tsv; } >$(SPARE_SCAN_SELFTEST_DIR)/listed.tsv
	status=0; \
	for case in "taken_out $(SPARE_SCAN_SELFTEST_DIR)/taken_out.v base" "listed_in_chain $(SPARE_SCAN_SELFTEST_DIR)/netlist.v listed"; do \
		read -r name netlist list <<<"$$case"; \
		[ $$list = listed ] && list=$(SPARE_SCAN_SELFTEST_DIR)/listed.tsv || list="$(SPARE_LIST)"; \
		log=$(SPARE_SCAN_SELFTEST_DIR)/$$name.log; \
		$(MAKE) --no-print-directory $(SPARE_SCAN_SELFTEST_DIR)/$$name/scan/pass CHECK_DIR=$(SPARE_SCAN_SELFTEST_DIR)/$$name \
			SCAN_NETLIST=$$netlist SPARE_LIST=$$list >$$log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(grep -E '^SCAN trace:' $$log | grep -Ff $(SPARE_SCAN_SELFTEST_DIR)/flop.txt | head -1)"; \
		if [ $$code = 0 ] || ! grep '^SCAN trace:' $$log | grep -qFf $(SPARE_SCAN_SELFTEST_DIR)/flop.txt; then \
			echo "check-scan-spare-selftest: $$name should fail naming $$(cat $(SPARE_SCAN_SELFTEST_DIR)/flop.txt)"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "check-scan-spare-selftest: PASS" || echo "check-scan-spare-selftest: FAIL"; \
	exit $$status

# the floorplan check's chain coverage failing on a layout with spares whose list leaves out one spare flop
SPARE_FLOORPLAN_SELFTEST_DIR = $(SPARE_FLOP_SELFTEST_DIR)/floorplan

.PHONY: check-floorplan-spare-selftest
check-floorplan-spare-selftest:
	rm -rf $(SPARE_FLOORPLAN_SELFTEST_DIR)
	mkdir -p $(SPARE_FLOORPLAN_SELFTEST_DIR)
	awk -F'\t' 'NR == 1 || $$2 !~ /^SDF/ || dropped++' $(SPARE_LIST) >$(SPARE_FLOORPLAN_SELFTEST_DIR)/one_flop_left_out.tsv
	FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(PLACED_DEF) CHECK_SCAN=1 \
		SPARE_LIST=$(SPARE_FLOORPLAN_SELFTEST_DIR)/one_flop_left_out.tsv \
		$(OPENROAD) scripts/check_floorplan.tcl >$(SPARE_FLOORPLAN_SELFTEST_DIR)/check.log 2>&1; \
	code=$$?; \
	grep "chain_coverage" $(SPARE_FLOORPLAN_SELFTEST_DIR)/check.log; \
	if [ $$code -ne 0 ] && grep -q "^FAIL chain_coverage" $(SPARE_FLOORPLAN_SELFTEST_DIR)/check.log; then \
		echo "check-floorplan-spare-selftest: PASS"; \
	else \
		echo "check-floorplan-spare-selftest: FAIL, the chain coverage took a spare flop that the list leaves out"; \
		exit 1; \
	fi
