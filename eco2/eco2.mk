# FUNCTIONAL ECO 2: SCHEDULER PICK AND DROP EVENTS
# Release 1.3 is release 1.2 with the scheduler's pick held back in a cycle that drops waiting slots. Release 1.2's
# sources, patches and scripts stay as they are; this ECO's patches in eco2/ apply after eco/'s to a copy of the
# sources under its own build folder, and the patched design is synthesized with the base's script and settings.
ECO2 ?= build/che_eco2
ECO2_SRC := $(ECO2)/src
ECO2_JSON := eco2/che_eco2.json
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-src eco2-synth

eco2-src:
	$(call patched_sources,$(ECO2_SRC),$(ECO2_PATCHES),eco2-src)

eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO2) DESIGN_JSON=$(ECO2_JSON)
