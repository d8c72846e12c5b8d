# pin map of the routed layout in PIN_MAP_DEF, included from the integration notes
PIN_MAP_DEF ?= $(FINAL_DEF)
PIN_MAP_LAYOUT ?= $(PIN_MAP_DEF)

.PHONY: pin-map
pin-map:
	python3 scripts/pin_map.py $(PIN_MAP_DEF) doc/pin_map.rst --layout $(PIN_MAP_LAYOUT)
