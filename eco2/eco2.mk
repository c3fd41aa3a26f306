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

# THE STAGE
# The cone of eco/cone.py between release 1.2's and the patched netlists, on release 1.2's final database, and the
# stage of release 1.2 run again under this ECO's name, so that its cells, nets and files take the prefix eco2. The
# base flow's second ECO round already owns the stage name eco2, so this one is eco2-layout.
ECO2_START := $(ECO1)/eco1_final.odb
ECO2_CONE = $(OPENROAD) -python -exit eco/cone.py --base $(ECO1)/1_synth.v --patched $(ECO2)/1_synth.v \
  --liberty $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) --expect eco2/registers.txt --odb $(ECO2_START) \
  --prefix eco2 --base-release "release 1.2"
ECO2_RUN = IN_ODB=$(ECO2_START) ECO_TAG=eco2 OUT_DIR=$(ECO2) $(OPENROAD) -exit -no_init flow/eco_extract.tcl && \
  $(ECO2_CONE) --patch $(ECO2)/eco2_patch.tsv && \
  ECO_NAME=eco2 IN_ODB=$(ECO2_START) OUT_DIR=$(ECO2) BASE_CHAINS=$(ECO1)/scan_chains.tsv SDC_FILE=flow/che_func.sdc \
    $(OPENROAD) -exit -no_init eco/eco1.tcl && \
  ECO_NAME=eco2 IN_ODB=$(ECO2)/eco2_round1.odb OUT_DIR=$(ECO2) SDC_FILE=flow/che_func.sdc \
    $(OPENROAD) -exit -no_init eco/eco1_round2.tcl
ECO2_INPUTS = $(ECO2_START) $(ECO1)/1_synth.v $(ECO1)/scan_chains.tsv $(ECO2)/1_synth.v eco/cone.py eco2/registers.txt \
  eco/eco1_common.tcl eco/eco1.tcl eco/eco1_round2.tcl $(ECO_TCL)
ECO2_GDS_RUN = IN_DEF=$(ECO2)/eco2_final.def OUT_GDS=$(ECO2)/eco2_final.gds TOP=$(TOP) $(PYTHON_EXE) flow/gds.py

.PHONY: eco2-layout eco2-gds eco2-frozen

eco2-layout: eco1-gds eco2-synth
	$(call stage,eco2-layout,$(ECO2_INPUTS),$(ECO2)/eco2_final.odb $(ECO2)/eco2_final.def $(ECO2)/scan_chains.tsv,$(ECO2_RUN))
	@grep -E "^(cone|eco2): " $(LOGS)/eco2-layout.log | grep -v "wires of" | tail -40

eco2-gds: eco2-layout
	$(call stage,eco2-gds,$(ECO2)/eco2_final.def flow/gds.py $(SETUP_DIR)/setup.json,$(ECO2)/eco2_final.gds,$(ECO2_GDS_RUN))

# eco2/che_eco2_frozen.toml is committed and included by signoff/che_eco2.toml; this target makes it again from
# release 1.2's final database and the two netlists.
eco2-frozen: eco2-synth
	$(ECO2_CONE) --frozen eco2/che_eco2_frozen.toml

# RECIPES OF AN ECO'S OWN CHECKS
# Each recipe takes the ECO's folders and files as arguments, so that every functional ECO runs release 1.1's
# checks the same way; each ends on its script's result line.

# $(1) the patched sources, $(2) the proof's folder. eco/axi_multicycle.sby reads the sources from ECO1_SRC.
define eco_check_axi
	@mkdir -p $(dir $(2))
	@ECO1_SRC=$(1) $(SBY) -f -d $(2) eco/axi_multicycle.sby > $(2).log 2>&1 \
	  && grep -q "^PASS" $(2)/status \
	  && echo "axi_multicycle: PASS, proved by k-induction on $(1)/rtl/che_regs.sv" \
	  || { grep -E "summary: +failed|DONE|ERROR|Error" $(2).log | tail -5 || true; \
	       echo "axi_multicycle: FAIL, log in $(2).log"; exit 1; }
endef

# $(1) database, $(2) its extraction at the slow corner, $(3) log folder
define eco_check_clock
	@mkdir -p $(3)
	IN_ODB=$(1) SPEF_FILE=$(2) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init \
	  flow/check_clock_tree.tcl > $(3)/check_clock.log 2>&1 || { tail -5 $(3)/check_clock.log; exit 1; }
	@grep -E "^check_clock_tree:" $(3)/check_clock.log | tail -4
endef

# $(1) start database, $(2) the ECO's database, $(3) list of changed nets, $(4) log folder
define eco_wires
	@mkdir -p $(4)
	$(OPENROAD) -python -exit eco/wire_diff.py $(1) $(2) --list $(3) \
	  > $(4)/wire_diff.log 2>&1 || { tail -5 $(4)/wire_diff.log; exit 1; }
	@grep -E "^wire_diff:" $(4)/wire_diff.log
endef

# $(1) database, $(2) GDS, $(3) views folder, $(4) log folder
define eco_views
	@mkdir -p $(3) $(4)
	IN_ODB=$(1) VIEWS_DIR=$(3) TOP=$(TOP) $(OPENROAD) -exit -no_init flow/views.tcl \
	  > $(4)/views.log 2>&1 || { tail -20 $(4)/views.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner SDC_FILE=flow/che_func.sdc IN_ODB=$(1) VIEWS_DIR=$(3) TOP=$(TOP) $(OPENROAD) -exit -no_init \
	    flow/views_corner.tcl > $(4)/views_$$corner.log 2>&1 || { tail -20 $(4)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  MODE=$$mode SDC_FILE=flow/che_$$mode.sdc IN_ODB=$(1) VIEWS_DIR=$(3) TOP=$(TOP) $(OPENROAD) -exit -no_init \
	    flow/views_mode.tcl > $(4)/views_$$mode.log 2>&1 || { tail -20 $(4)/views_$$mode.log; exit 1; }; \
	done
	cp $(2) $(3)/$(TOP).gds
	@grep -h "^views: " $(4)/views*.log
endef

# $(1) database, $(2) views folder, $(3) read-back folder, $(4) log folder
define eco_views_check
	@mkdir -p $(3) $(4)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner READBACK_SIDE=block IN_ODB=$(1) VIEWS_DIR=$(2) READBACK_DIR=$(3) TOP=$(TOP) \
	    $(OPENROAD) -exit -no_init flow/views_readback.tcl > $(4)/views_readback_block_$$corner.log 2>&1 \
	    || { tail -20 $(4)/views_readback_block_$$corner.log; exit 1; }; \
	  CORNERS=$$corner READBACK_SIDE=model SDC_FILE=flow/che_func.sdc VIEWS_DIR=$(2) READBACK_DIR=$(3) TOP=$(TOP) \
	    $(OPENROAD) -exit -no_init flow/views_readback.tcl > $(4)/views_readback_$$corner.log 2>&1 \
	    || { grep -h "^views_readback: " $(4)/views_readback_$$corner.log; tail -5 $(4)/views_readback_$$corner.log; exit 1; }; \
	done
	@grep -h "^views_readback: \(PASS\|FAIL\)" $(addprefix $(4)/views_readback_,$(addsuffix .log,$(VIEW_CORNERS)))
endef

# $(1) the design file, $(2) the work folder
define eco_check_reset
	$(PYTHON) flow/four_state_reset.py --design $(1) --setup $(SETUP_DIR) --work $(2)
endef

# $(1) database, $(2) chain table, $(3) work folder
define eco_check_scan
	$(PYTHON) flow/scan_shift.py --odb $(1) --chains $(2) --work $(3)
endef

# $(1) database
define eco_check_cells
	$(OPENROAD) -python -exit flow/check_cells.py $(1) $(SETUP_DIR) 2>&1 | grep "^cell_lists:"
endef

# $(1) the target's name, $(2) its checks. A failed check does not stop the others; the target fails at the end if
# any did.
define eco_own_checks
	+@failed=""; \
	for check in $(2); do \
	  echo "$(1): $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): every check passed"
endef

# OWN CHECKS
# Release 1.1's checks on release 1.3's database and patched sources, which make eco2-src writes. The database
# checks take the ECO's final database unless given another, as in make eco2-check-cells ECO2_ODB=FILE.
ECO2_ODB ?= $(ECO2)/eco2_final.odb
ECO2_GDS ?= $(ECO2)/eco2_final.gds
ECO2_CLOCK_SPEF ?= $(ECO2)/eco2_after_slow.spef
ECO2_LOGS := $(ECO2)/logs
ECO2_VIEWS := $(ECO2)/views
ECO2_OWN_CHECKS := eco2-check-axi eco2-check-reset eco2-check-scan eco2-check-cells eco2-check-clock eco2-views-check

.PHONY: eco2-wires eco2-check-axi eco2-check-reset eco2-check-scan eco2-check-cells eco2-check-clock eco2-views \
  eco2-views-check eco2-own-checks

# A report for the run record, not a check: signoff's [frozen] figures bound the same counts.
eco2-wires:
	$(call eco_wires,$(ECO2_START),$(ECO2_ODB),$(ECO2)/wire_diff.tsv,$(ECO2_LOGS))

eco2-check-axi:
	$(call eco_check_axi,$(ECO2_SRC),$(ECO2)/formal/axi_multicycle)

eco2-check-reset: setup
	$(call eco_check_reset,$(ECO2_JSON),$(ECO2)/four_state_reset)

# The chain table is the one that the ECO stage wrote, release 1.2's chains unchanged.
eco2-check-scan:
	$(call eco_check_scan,$(ECO2_ODB),$(ECO2)/scan_chains.tsv,$(ECO2)/scan_shift)

eco2-check-cells: setup
	$(call eco_check_cells,$(ECO2_ODB))

eco2-check-clock:
	$(call eco_check_clock,$(ECO2_ODB),$(ECO2_CLOCK_SPEF),$(ECO2_LOGS))

eco2-views: eco2-gds
	$(call eco_views,$(ECO2_ODB),$(ECO2_GDS),$(ECO2_VIEWS),$(ECO2_LOGS))

eco2-views-check: eco2-views
	$(call eco_views_check,$(ECO2_ODB),$(ECO2_VIEWS),$(ECO2)/views_readback,$(ECO2_LOGS))

eco2-own-checks:
	$(call eco_own_checks,eco2-own-checks,$(ECO2_OWN_CHECKS))
