SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
DESIGN_JSON ?= design.json
BUILD ?= build/che
CORNERS ?= slow fast

SETUP_DIR := $(BUILD)/setup
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

design = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))')
TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES = $(call design,files)
RTL_INCLUDES = $(call design,inc)
RTL_DEFINES = $(call design,defines)
CLOCK_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

export SETUP_DIR
export OUT_DIR := $(BUILD)
export CORNERS

.PHONY: all setup synth floorplan scan pdn global_place place stitch cts global_route route gds views views-check flow-ci \
  check-floorplan check-shift ci signoff clean eco eco2 eco-gds

all: place

# A stage runs again only when the content of its inputs, its settings or the tools change, never on file dates,
# since a checkout lays every file anew. $(1) stage, $(2) inputs, $(3) outputs, $(4) command.
define stage
	@mkdir -p $(LOGS) $(STAMPS)
	@hash=$$( (cat $(2); echo '$(4)'; $(YOSYS) -V; $(OPENROAD) -version) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s" >> $(LOGS)/times.txt; \
	  echo "$(1): done in $$seconds s"; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# SET-UP
SETUP_INPUTS := flow/setup.py flow/cell_lists.tsv $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl \
  $(PLATFORM)/make_tracks.tcl $(PLATFORM)/rcx_patterns.rules $(wildcard flow/rc_fitted.tcl) $(wildcard $(PLATFORM)/lef/sg13g2_*.lef) \
  $(wildcard $(PLATFORM)/lib/sg13g2_stdcell_*.lib) $(wildcard $(PLATFORM)/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef) \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_*.lib)

setup:
	$(call stage,setup,$(SETUP_INPUTS),$(SETUP_DIR)/setup.tcl,$(PYTHON) flow/setup.py --out $(SETUP_DIR))

# SYNTHESIS
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SETUP_DIR)/setup.tcl
SYNTH_RUN = TOP="$(TOP)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
  CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) $(YOSYS) -q -c flow/synth.tcl -l $(LOGS)/synth.yosys.log

synth: setup
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD)/1_synth.v $(BUILD)/1_synth.json,$(SYNTH_RUN))
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(BUILD)/1_synth.stat.txt

# FLOORPLAN, SCAN, POWER GRID, PLACEMENT
FLOW_TCL = flow/open.tcl $(SETUP_DIR)/setup.tcl $(SETUP_DIR)/tracks.tcl $(SETUP_DIR)/rc.tcl
SDC = flow/che_func.sdc flow/che_common.sdc
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(BUILD)/1_synth.json flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_TCL) $(SDC)
FLOORPLAN_RUN = IN_VERILOG=$(BUILD)/1_synth.v TOP=$(TOP) SYNTH_STATS=$(BUILD)/1_synth.json SDC_FILE=flow/che_func.sdc \
  $(OPENROAD) -exit -no_init flow/floorplan.tcl
SCAN_RUN = IN_ODB=$(BUILD)/2_floorplan.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/scan.tcl
PDN_RUN = IN_ODB=$(BUILD)/3_scan.odb $(OPENROAD) -exit -no_init flow/pdn.tcl && \
  $(OPENROAD) -python -exit flow/power_sources.py $(BUILD)/3_pdn.odb $(BUILD)/power_sources.toml
GPL_INPUTS = $(BUILD)/3_pdn.odb flow/global_place.tcl flow/macros.tcl flow/pins.tcl $(FLOW_TCL) $(SDC)
GPL_RUN = IN_ODB=$(BUILD)/3_pdn.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/global_place.tcl
DPL_INPUTS = $(BUILD)/4_gpl.odb flow/detail_place.tcl flow/sram_pins.tcl flow/stage_margins.tcl $(FLOW_TCL) $(SDC)
DPL_RUN = IN_ODB=$(BUILD)/4_gpl.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/detail_place.tcl
CHECK = $(OPENROAD) -python -exit flow/check_floorplan.py

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/2_floorplan.odb,$(FLOORPLAN_RUN))
	@grep "^floorplan:" $(LOGS)/floorplan.log | head -7

scan: floorplan
	$(call stage,scan,$(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_TCL) $(SDC),$(BUILD)/3_scan.odb,$(SCAN_RUN))

pdn: scan
	$(call stage,pdn,$(BUILD)/3_scan.odb flow/pdn.tcl flow/power_sources.py $(FLOW_TCL),$(BUILD)/3_pdn.odb $(BUILD)/power_sources.toml,$(PDN_RUN))
	@grep "^power_sources:" $(LOGS)/pdn.log

global_place: pdn
	$(call stage,global_place,$(GPL_INPUTS),$(BUILD)/4_gpl.odb,$(GPL_RUN))

place: global_place
	$(call stage,place,$(DPL_INPUTS),$(BUILD)/5_dpl.odb,$(DPL_RUN))
	$(CHECK) $(BUILD)/5_dpl.odb $(SETUP_DIR)/setup.json

# SCAN CHAINS, CLOCK TREE, ROUTING
STITCH_RUN = IN_ODB=$(BUILD)/5_dpl.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/scan_stitch.tcl && \
  IN_ODB=$(BUILD)/5_scan.odb MODE=shift SDC_FILE=flow/che_shift.sdc $(OPENROAD) -exit -no_init flow/check_mode.tcl

stitch: place
	$(call stage,stitch,$(BUILD)/5_dpl.odb flow/scan_stitch.tcl flow/check_mode.tcl flow/che_shift.sdc $(FLOW_TCL) $(SDC),$(BUILD)/5_scan.odb $(BUILD)/scan_chains.tsv,$(STITCH_RUN))
	@grep -E "^(scan_stitch|check_mode):" $(LOGS)/stitch.log

CTS_RUN = IN_ODB=$(BUILD)/5_scan.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/cts.tcl

cts: stitch
	$(call stage,cts,$(BUILD)/5_scan.odb flow/cts.tcl flow/stage_margins.tcl flow/clock_trunk.tcl flow/reports.tcl $(FLOW_TCL) $(SDC),$(BUILD)/5_cts.odb,$(CTS_RUN))
	@grep -E "^cts: " $(LOGS)/cts.log

# Insertion delay and skew of clk at the slow corner, over every sink with the SRAM clock pins; the routed
# database's own parasitics are used when CLOCK_SPEF is given.
CLOCK_ODB ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=

check-clock:
	@mkdir -p $(LOGS)
	IN_ODB=$(CLOCK_ODB) SPEF_FILE=$(CLOCK_SPEF) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/check_clock_tree.tcl \
	  > $(LOGS)/check_clock.log 2>&1 || { tail -5 $(LOGS)/check_clock.log; exit 1; }
	@grep -E "^check_clock_tree:" $(LOGS)/check_clock.log | tail -4

GRT_RUN = IN_ODB=$(BUILD)/5_cts.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/global_route.tcl
ROUTE_RUN = IN_ODB=$(BUILD)/5_grt.odb SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/route.tcl
GDS_RUN = IN_DEF=$(BUILD)/6_final.def OUT_GDS=$(BUILD)/6_final.gds TOP=$(TOP) $(PYTHON_EXE) flow/gds.py

global_route: cts
	$(call stage,global_route,$(BUILD)/5_cts.odb flow/global_route.tcl flow/dont_touch.tcl flow/stage_margins.tcl flow/slack_dump.tcl flow/reports.tcl $(FLOW_TCL) $(SDC),$(BUILD)/5_grt.odb,$(GRT_RUN))
	@grep -E "^global_route: " $(LOGS)/global_route.log

route: global_route
	$(call stage,route,$(BUILD)/5_grt.odb flow/route.tcl flow/dont_touch.tcl flow/slack_dump.tcl flow/reports.tcl $(FLOW_TCL) $(SDC),$(BUILD)/6_final.odb $(BUILD)/6_final.def,$(ROUTE_RUN))
	@grep -E "^route: " $(LOGS)/route.log

gds: route
	$(call stage,gds,$(BUILD)/6_final.def flow/gds.py $(SETUP_DIR)/setup.json,$(BUILD)/6_final.gds,$(GDS_RUN))
	@grep "^gds: " $(LOGS)/gds.log

# ECO
# The last repair on the routed database, timed as sign-off times it (flow/eco.tcl), in two rounds: the nets of
# edited cells are routed again, and the second round repairs the first's new cells on their extracted wires. The
# result is written beside the routed database with its own GDS.
ECO_ROUND = IN_ODB=$(1) ECO_TAG=$(2) $(OPENROAD) -exit -no_init flow/eco_extract.tcl && \
  IN_ODB=$(1) ECO_TAG=$(2) OUT_NAME=$(3) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/eco.tcl
ECO_TCL := flow/eco.tcl flow/dont_touch.tcl flow/eco_extract.tcl flow/eco_parasitics.tcl flow/reports.tcl $(FLOW_TCL) $(SDC)
ECO_GDS_RUN = IN_DEF=$(BUILD)/8_eco.def OUT_GDS=$(BUILD)/8_eco.gds TOP=$(TOP) $(PYTHON_EXE) flow/gds.py

eco: route
	$(call stage,eco,$(BUILD)/6_final.odb $(ECO_TCL),$(BUILD)/7_eco.odb $(BUILD)/7_eco.def,$(call ECO_ROUND,$(BUILD)/6_final.odb,eco,7_eco))
	@grep -E "^eco: " $(LOGS)/eco.log

# The second round runs only when the first left a setup, hold, slew or capacitance miss on its new extraction
# (flow/eco_clean.tcl exits with 3); otherwise the first round's database is the result.
ECO_FURTHER = IN_ODB=$(1) ECO_TAG=$(2) $(OPENROAD) -exit -no_init flow/eco_extract.tcl && \
  { IN_ODB=$(1) ECO_TAG=$(2) OUT_NAME=$(3) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/eco_clean.tcl; \
    status=$$?; [ $$status -eq 0 ] || { [ $$status -eq 3 ] && \
    IN_ODB=$(1) ECO_TAG=$(2) OUT_NAME=$(3) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/eco.tcl; }; }

eco2: eco
	$(call stage,eco2,$(BUILD)/7_eco.odb flow/eco_clean.tcl $(ECO_TCL),$(BUILD)/8_eco.odb $(BUILD)/8_eco.def,$(call ECO_FURTHER,$(BUILD)/7_eco.odb,eco2,8_eco))
	@grep -E "^eco2?: " $(LOGS)/eco2.log

eco-gds: eco2
	$(call stage,eco-gds,$(BUILD)/8_eco.def flow/gds.py $(SETUP_DIR)/setup.json,$(BUILD)/8_eco.gds,$(ECO_GDS_RUN))

# LAYOUT PICTURE
# runs/placed.png is committed; it is made from the placed database by these two scripts.
picture: place
	IN_ODB=$(BUILD)/5_dpl.odb OUT_BOXES=$(BUILD)/placed_boxes.txt $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	IN_BOXES=$(BUILD)/placed_boxes.txt OUT_PNG=runs/placed.png $(PYTHON_EXE) flow/picture.py

# HAND-OFF VIEWS
# Abstract and netlists from the final database, then parasitics and a timing model for each corner, each corner in
# a session of its own so that no view takes another corner's delays, then the constraints of each mode, whose port
# budgets are picked on those parasitics.
VIEWS := $(BUILD)/views
VIEWS_ODB ?= $(BUILD)/8_eco.odb
VIEW_CORNERS ?= slow typ fast
VIEWS_RUN = IN_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) TOP=$(TOP) $(OPENROAD) -exit -no_init

views: eco-gds
	@mkdir -p $(VIEWS) $(LOGS)
	$(VIEWS_RUN) flow/views.tcl > $(LOGS)/views.log 2>&1 || { tail -20 $(LOGS)/views.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner SDC_FILE=flow/che_func.sdc $(VIEWS_RUN) flow/views_corner.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  MODE=$$mode SDC_FILE=flow/che_$$mode.sdc $(VIEWS_RUN) flow/views_mode.tcl > $(LOGS)/views_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/8_eco.gds $(VIEWS)/$(TOP).gds
	@grep -h "^views: " $(LOGS)/views*.log

# VIEW READ-BACK
# The block is timed at each corner on the parasitics and constraints of its views, then the abstract and the timing
# model are linked as the one instance of a top, and the port timing of the two must agree.
READBACK := $(BUILD)/views_readback
READBACK_RUN = VIEWS_DIR=$(VIEWS) READBACK_DIR=$(READBACK) TOP=$(TOP) $(OPENROAD) -exit -no_init flow/views_readback.tcl

views-check: views
	@mkdir -p $(READBACK)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner READBACK_SIDE=block IN_ODB=$(VIEWS_ODB) $(READBACK_RUN) > $(LOGS)/views_readback_block_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_readback_block_$$corner.log; exit 1; }; \
	  CORNERS=$$corner READBACK_SIDE=model SDC_FILE=flow/che_func.sdc $(READBACK_RUN) > $(LOGS)/views_readback_$$corner.log 2>&1 \
	    || { grep -h "^views_readback: " $(LOGS)/views_readback_$$corner.log; tail -5 $(LOGS)/views_readback_$$corner.log; exit 1; }; \
	done
	@grep -h "^views_readback: " $(LOGS)/views_readback_*.log

# runs/routed.png is committed; it shows the upper routing metals and the SRAMs of the final GDS.
picture-routed: eco-gds
	IN_GDS=$(BUILD)/8_eco.gds OUT_PNG=runs/routed.png $(PYTHON_EXE) flow/picture_routed.py

# CI
CHECK_ODB ?= $(BUILD)/4_gpl.odb

check-floorplan: global_place
	$(CHECK) $(CHECK_ODB) $(SETUP_DIR)/setup.json

check-shift: global_place
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/4_gpl.odb MODE=shift SDC_FILE=flow/che_shift.sdc $(OPENROAD) -exit -no_init flow/check_mode.tcl \
	  > $(LOGS)/check_shift.log 2>&1 || { tail -20 $(LOGS)/check_shift.log; exit 1; }
	@grep "^check_mode:" $(LOGS)/check_shift.log

flow-ci: check-floorplan check-shift

# The checks of every landing: the model's tests, the bench with its mutants and coverage, the flow through global
# placement and the early sign-off on its database, then the lock, design and bench checks and the AXI proof of
# release 1.2 on its patched sources, the test of the ECO stage's routing retry, and the lock, design and bench
# checks of release 1.3.
ci: flow-ci check-axi
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	signoff run signoff/che.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8
	signoff run signoff/che.toml -D build=$(BUILD) --early $(BUILD)/4_gpl.odb -j 8
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/che_eco1.toml -D base=$(BUILD) -D build=$(ECO1) --only lock,design,bench --out build/signoff/ci-eco1 -j 8
	$(MAKE) --no-print-directory eco1-check-axi
	$(MAKE) --no-print-directory eco1-retry-test
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/che_eco2.toml -D flow_build=$(BUILD) -D base=$(ECO1) -D build=$(ECO2) --only lock,design,bench \
	  --out build/signoff/ci-eco2 -j 8

# SIGN-OFF
# The level is built through every stage, then judged by the sign-off run and the project's own checks, and each
# functional ECO in turn: release 1.2 on release 1.1's database, release 1.3 on release 1.2's. The ECOs' stages run
# under a lock (flock $(ECO1).lock, $(ECO2).lock), so that an ECO started by hand while the base is judged is waited
# for and then found up to date. A failed check does not stop the others, so that one run reports every result,
# and the target fails at the end if any did. Only SIGNOFF PASS counts as passed, since an open verdict also exits
# with 0. The clock tree is measured on the final database with its extracted parasitics at the slow corner's
# capacitance.
STAGES := setup synth floorplan scan pdn global_place place stitch cts global_route route gds eco eco2 eco-gds
OWN_CHECKS := check-scan check-reset check-axi check-cells check-floorplan check-clock rc-fit stage-margins

signoff:
	@mkdir -p $(LOGS) build/signoff
	@touch $(LOGS)/times.txt
	@first=$$(( $$(wc -l < $(LOGS)/times.txt) + 1 )); \
	status=0; \
	$(MAKE) --no-print-directory $(STAGES) || status=$$?; \
	echo "signoff: stage times of this run"; \
	for stage in $(STAGES); do \
	  seconds=$$(tail -n +$$first $(LOGS)/times.txt | awk -v stage=$$stage '$$1 == stage { print $$2 " s" }' | tail -1); \
	  printf "  %-14s %s\n" $$stage "$${seconds:-up to date}"; \
	done; \
	tail -n +$$first $(LOGS)/times.txt | awk '{ total += $$2 } END { printf "  %-14s %d s\n", "total", total }'; \
	if [ $$status -ne 0 ]; then echo "signoff: the build stopped, nothing was judged"; exit $$status; fi
	@failed=""; first=$$(( $$(wc -l < $(LOGS)/times.txt) + 1 )); \
	signoff run signoff/che.toml -D build=$(BUILD) --out build/signoff/full --record -j 8 \
	  | tee build/signoff/full.log || true; \
	tail -1 build/signoff/full.log | grep -q "^SIGNOFF PASS" || failed=" signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_ODB=$(BUILD)/5_dpl.odb CLOCK_ODB=$(FINAL_ODB) \
	    CLOCK_SPEF=$(BUILD)/eco2_after_slow.spef || failed="$$failed $$check"; \
	done; \
	echo "signoff: release 1.1 judged, the ECO follows"; \
	if ! flock $(ECO1).lock $(MAKE) --no-print-directory eco1-gds; then \
	  failed="$$failed eco1-build"; \
	else \
	  tail -n +$$first $(LOGS)/times.txt | grep -E "^eco1" || true; \
	  $(MAKE) --no-print-directory eco1-wires || failed="$$failed eco1-wires"; \
	  signoff run signoff/che_eco1.toml -D base=$(BUILD) -D build=$(ECO1) --out build/signoff/eco1 --record -j 8 \
	    | tee build/signoff/eco1.log || true; \
	  tail -1 build/signoff/eco1.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-eco1"; \
	  $(MAKE) --no-print-directory eco1-own-checks || failed="$$failed eco1-own-checks"; \
	  echo "signoff: release 1.2 judged, the scheduler ECO follows"; \
	  if ! flock $(ECO2).lock $(MAKE) --no-print-directory eco2-gds; then \
	    failed="$$failed eco2-build"; \
	  else \
	    $(MAKE) --no-print-directory eco2-wires || failed="$$failed eco2-wires"; \
	    signoff run signoff/che_eco2.toml -D flow_build=$(BUILD) -D base=$(ECO1) -D build=$(ECO2) --out build/signoff/eco2 \
	      --record -j 8 | tee build/signoff/eco2.log || true; \
	    tail -1 build/signoff/eco2.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-eco2"; \
	    $(MAKE) --no-print-directory eco2-own-checks || failed="$$failed eco2-own-checks"; \
	  fi; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

clean:
	rm -rf $(BUILD)

# OWN CHECKS
# Each ends on one result line, NAME: PASS or FAIL with its figure. The database checks take the final database
# unless given another, as in make check-scan SCAN_ODB=build/che/5_scan.odb.
FINAL_ODB ?= $(BUILD)/8_eco.odb
GRT_ODB ?= $(BUILD)/5_grt.odb
SCAN_ODB ?= $(FINAL_ODB)
CELLS_ODB ?= $(FINAL_ODB)
SLACK_SYNTH_RUN = IN_VERILOG=$(BUILD)/1_synth.v TOP=$(TOP) SDC_FILE=flow/che_func.sdc \
  $(OPENROAD) -exit -no_init flow/slack_synth.tcl

.PHONY: check-scan check-reset check-axi check-cells rc-fit rc-diagnose slack-synth slack-place slack-cts stage-margins rc-fitted margins-derive

check-scan:
	$(PYTHON) flow/scan_shift.py --odb $(SCAN_ODB) --chains $(BUILD)/scan_chains.tsv --work $(BUILD)/scan_shift

check-reset: setup
	$(PYTHON) flow/four_state_reset.py --design $(DESIGN_JSON) --setup $(SETUP_DIR) --work $(BUILD)/four_state_reset

check-cells: setup
	$(OPENROAD) -python -exit flow/check_cells.py $(CELLS_ODB) $(SETUP_DIR) 2>&1 | grep "^cell_lists:"

# The RC fit compares the global route with the routed database of the same netlist, before the ECO edits it.
ROUTED_ODB ?= $(BUILD)/6_final.odb

# RC_PREDICT may name another run's global route and extracted slacks, on which the fit is judged as well:
# --predict-global-route ODB --predict-extracted TSV --predict-label NAME.
RC_PREDICT ?=

rc-fit: setup
	$(PYTHON) flow/rc_fit.py --routed $(ROUTED_ODB) --global-route $(GRT_ODB) --setup $(SETUP_DIR) --work $(BUILD)/rc \
	  --label "$(RUN_LABEL)" $(RC_PREDICT)

# The misses of the correlation split into launch clock, cell and wire delay, with the nets on the paths that miss.
# It reads the folder that rc-fit leaves, so rc-fit runs first.
rc-diagnose:
	$(PYTHON) flow/rc_diagnose.py --routed $(ROUTED_ODB) --global-route $(GRT_ODB) --setup $(SETUP_DIR) \
	  --rc $(BUILD)/rc --work $(BUILD)/rc_diagnose

# GENERATED SET-UP FILES
# flow/rc_fitted.tcl and flow/stage_margins.tcl are committed, so that every stage of the next run reads them; they
# are made again from a finished run by these targets, with RUN_LABEL naming that run in their headers. The stage
# margins take the run's extracted slacks, so rc-fit runs first.
RUN_LABEL ?= $(BUILD)

rc-fitted: rc-fit
	cp $(BUILD)/rc/rc_fitted.tcl flow/rc_fitted.tcl

margins-derive: slack-synth slack-place slack-cts route
	$(PYTHON) flow/stage_margins.py --run $(BUILD) --derive flow/stage_margins.tcl --label "$(RUN_LABEL)"

# FORMAL
# The AXI ports are timed over a two-cycle multicycle path, which holds only while the slave's registers change on
# AXI edges alone (formal/axi_multicycle.sv). sby exits with 0 on a pass only, and its status file is read as well.
SBY ?= sby
AXI_FORMAL := $(BUILD)/formal/axi_multicycle

check-axi:
	@mkdir -p $(BUILD)/formal
	@$(SBY) -f -d $(AXI_FORMAL) formal/axi_multicycle.sby > $(AXI_FORMAL).log 2>&1 \
	  && grep -q "^PASS" $(AXI_FORMAL)/status \
	  && echo "axi_multicycle: PASS, proved by k-induction" \
	  || { grep -E "summary: +failed|DONE" $(AXI_FORMAL).log | tail -5; echo "axi_multicycle: FAIL"; exit 1; }

slack-synth: synth
	$(call stage,slack_synth,$(BUILD)/1_synth.v flow/slack_synth.tcl flow/slack_dump.tcl $(FLOW_TCL) $(SDC),$(BUILD)/slack_synth.tsv,$(SLACK_SYNTH_RUN))

# The placed and post-tree slacks are dumped from their databases, so that the stage scripts stay unchanged.
slack-place: place
	$(call stage,slack_place,$(BUILD)/5_dpl.odb flow/slack_stage.tcl flow/slack_dump.tcl $(FLOW_TCL) $(SDC),$(BUILD)/slack_place.tsv,IN_ODB=$(BUILD)/5_dpl.odb STAGE=place SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/slack_stage.tcl)

slack-cts: cts
	$(call stage,slack_cts,$(BUILD)/5_cts.odb flow/slack_stage.tcl flow/slack_dump.tcl $(FLOW_TCL) $(SDC),$(BUILD)/slack_cts.tsv,IN_ODB=$(BUILD)/5_cts.odb STAGE=cts SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init flow/slack_stage.tcl)

stage-margins: slack-synth slack-place slack-cts route
	$(PYTHON) flow/stage_margins.py --run $(BUILD)

# FUNCTIONAL ECO 1: TAP ROUNDING
# Release 1.1's sources stay as they are; the change is a set of patches in eco/, applied to a copy of the sources
# under the ECO's build folder, where the patched case generator writes the patched bench's vectors. The patched
# design is synthesized with the base's script and settings into its own folder.
ECO1 ?= build/che_eco1
ECO1_SRC := $(ECO1)/src
ECO1_JSON := eco/che_eco1.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1-synth

# $(1) the folder of the patched sources, $(2) the patches in the order they apply, $(3) the target's name.
define patched_sources
	@rm -rf $(1).new && mkdir -p $(1).new
	@cp -r rtl model tb tests $(1).new/
	@for p in $(2); do patch -s -p1 -d $(1).new < $$p || { echo "$(3): $$p does not apply"; exit 1; }; done
	@if [ -f eco/model.patch ]; then mv $(1).new/tests/cases $(1).new/tests/cases_1.1 && \
	  $(PYTHON) $(1).new/model/gen_cases.py --out $(1).new/tests/cases \
	  --release-cases $(1).new/tests/cases_1.1 > /dev/null; fi
	@rm -rf $(1) && mv $(1).new $(1)
	@echo "$(3): $(words $(2)) patches applied in $(1)"
endef

eco1-src:
	$(call patched_sources,$(ECO1_SRC),$(ECO1_PATCHES),eco1-src)

eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1_JSON)

# The cone: the registers that the patched netlist changes, checked against eco/registers.txt, the gates copied into
# the base's final database and the gates of the old cone that go. New flops join the clock branch of the named
# register of their own unit.
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_slow_1p08V_125C.lib)
ECO1_SIBLINGS := tap_floor=run u_postproc.tap_floor_q=u_postproc.shift_q[0]
ECO1_CONE = $(OPENROAD) -python -exit eco/cone.py --base $(BUILD)/1_synth.v --patched $(ECO1)/1_synth.v \
  --liberty $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) --expect eco/registers.txt --odb $(BUILD)/8_eco.odb \
  --clock-sibling $(ECO1_SIBLINGS)
ECO1_RUN = IN_ODB=$(BUILD)/8_eco.odb ECO_TAG=eco1 OUT_DIR=$(ECO1) $(OPENROAD) -exit -no_init flow/eco_extract.tcl && \
  $(ECO1_CONE) --patch $(ECO1)/eco1_patch.tsv && \
  IN_ODB=$(BUILD)/8_eco.odb OUT_DIR=$(ECO1) BASE_CHAINS=$(BUILD)/scan_chains.tsv SDC_FILE=flow/che_func.sdc \
    $(OPENROAD) -exit -no_init eco/eco1.tcl && \
  IN_ODB=$(ECO1)/eco1_round1.odb OUT_DIR=$(ECO1) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init eco/eco1_round2.tcl
ECO1_GDS_RUN = IN_DEF=$(ECO1)/eco1_final.def OUT_GDS=$(ECO1)/eco1_final.gds TOP=$(TOP) $(PYTHON_EXE) flow/gds.py

.PHONY: eco1 eco1-gds

eco1: eco-gds eco1-synth
	$(call stage,eco1,$(BUILD)/8_eco.odb $(BUILD)/1_synth.v $(BUILD)/scan_chains.tsv $(ECO1)/1_synth.v eco/cone.py eco/registers.txt eco/eco1_common.tcl eco/eco1.tcl eco/eco1_round2.tcl $(ECO_TCL),$(ECO1)/eco1_final.odb $(ECO1)/eco1_final.def $(ECO1)/scan_chains.tsv,$(ECO1_RUN))
	@grep -E "^(cone|eco1): " $(LOGS)/eco1.log | grep -v "wires of" | tail -40

eco1-gds: eco1
	$(call stage,eco1-gds,$(ECO1)/eco1_final.def flow/gds.py $(SETUP_DIR)/setup.json,$(ECO1)/eco1_final.gds,$(ECO1_GDS_RUN))

include eco/checks.mk

# eco/che_eco1_frozen.toml is committed, so that the ECO's [frozen] check holds the ECO to what its cone allows; it
# is made again from the base's final database and both netlists by this target.
eco1-frozen: eco1-synth
	$(ECO1_CONE) --frozen eco/che_eco1_frozen.toml

include eco2/eco2.mk
