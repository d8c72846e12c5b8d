FORMAL_DIR = $(BUILD)/formal
ORDER_QUEUE_DIR = $(FORMAL_DIR)/order_queue
SBY ?= sby
FORMAL_JOBS ?= 2
FORMAL_TIMEOUT ?= 3600

ORDER_QUEUE_INPUTS = rtl/egr_order_queue.sv rtl/egr_sram_2p_64x64.sv rtl/models/fakeregfile_64x64.sv \
	rtl/egr_clock_gate.sv formal/icg_cell.sv formal/step_clock.v formal/order_queue_miter.sv formal/order_queue.sby

# the order queue against its copy with the same-cycle pop term of the link write stuck at 0;
# the fault task drops pop_single from that term instead, and must fail
ORDER_QUEUE_TASKS ?= fault bounded prove

.PHONY: prove-order-queue
prove-order-queue:
	rm -rf $(ORDER_QUEUE_DIR)
	mkdir -p $(ORDER_QUEUE_DIR)
	cp $(ORDER_QUEUE_INPUTS) $(ORDER_QUEUE_DIR)/
	python3 formal/mutate_order_queue.py same_cycle_pop rtl/egr_order_queue.sv $(ORDER_QUEUE_DIR)/egr_order_queue_mutant.sv
	python3 formal/mutate_order_queue.py pop_single_dropped rtl/egr_order_queue.sv $(ORDER_QUEUE_DIR)/egr_order_queue_fault.sv
	status=0; \
	for task in $(ORDER_QUEUE_TASKS); do \
		case $$task in fault) expected=FAIL ;; *) expected=PASS ;; esac; \
		start=$$(date +%s); \
		(cd $(ORDER_QUEUE_DIR) && timeout $(FORMAL_TIMEOUT) $(SBY) -f -j $(FORMAL_JOBS) order_queue.sby $$task) \
			>$(ORDER_QUEUE_DIR)/$$task.log 2>&1; \
		result=$$(cat $(ORDER_QUEUE_DIR)/order_queue_$$task/status 2>/dev/null | cut -d' ' -f1); \
		echo "$$task: $${result:-no result} after $$(( $$(date +%s) - start )) s, expected $$expected"; \
		grep -h "summary: " $(ORDER_QUEUE_DIR)/$$task.log | grep -v "Elapsed process" | sed 's/^SBY *[0-9:]* //'; \
		[ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status
