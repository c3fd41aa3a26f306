# FUNCTIONAL ECO 1: OWN CHECKS
# Release 1.1's checks, run by the same scripts on the ECO's database and on its patched sources, which
# make eco1-src writes. Each ends on one result line, as the base's do. The database checks take the ECO's final
# database unless given another, as in make eco1-check-cells ECO1_ODB=build/che/8_eco.odb.
ECO1_ODB ?= $(ECO1)/eco1_final.odb
ECO1_GDS ?= $(ECO1)/eco1_final.gds
ECO1_CLOCK_SPEF ?= $(ECO1)/eco1_after_slow.spef
ECO1_LOGS := $(ECO1)/logs
ECO1_AXI_FORMAL := $(ECO1)/formal/axi_multicycle

.PHONY: eco1-retry-test eco1-wires eco1-picture eco1-port-figures eco1-check-axi eco1-check-reset eco1-check-scan eco1-check-cells eco1-check-clock eco1-views eco1-views-check \
  eco1-own-checks

# The ECO stage's retry after a routing stop on a pin without access (DRT-1231), run in tclsh on stubs of the
# router and the block (eco/route_retry_test.tcl says what it does and does not show).
eco1-retry-test:
	tclsh eco/route_retry_test.tcl

# The proof and its register list are release 1.1's; only che_regs.sv and its package come from ECO1_SRC.
eco1-check-axi:
	@mkdir -p $(ECO1)/formal
	@ECO1_SRC=$(ECO1_SRC) $(SBY) -f -d $(ECO1_AXI_FORMAL) eco/axi_multicycle.sby > $(ECO1_AXI_FORMAL).log 2>&1 \
	  && grep -q "^PASS" $(ECO1_AXI_FORMAL)/status \
	  && echo "axi_multicycle: PASS, proved by k-induction on $(ECO1_SRC)/rtl/che_regs.sv" \
	  || { grep -E "summary: +failed|DONE|ERROR|Error" $(ECO1_AXI_FORMAL).log | tail -5 || true; \
	       echo "axi_multicycle: FAIL, log in $(ECO1_AXI_FORMAL).log"; exit 1; }

eco1-check-reset: setup
	$(call eco_check_reset,$(ECO1_JSON),$(ECO1)/four_state_reset)

# The chain table is the one that the ECO stage wrote with the new flops in their chains.
eco1-check-scan:
	$(call eco_check_scan,$(ECO1_ODB),$(ECO1)/scan_chains.tsv,$(ECO1)/scan_shift)

eco1-check-cells: setup
	$(call eco_check_cells,$(ECO1_ODB))

# Insertion delay and skew of clk with the new flops among the sinks, on the ECO's own extraction at the slow
# corner's capacitance. Release 1.1's figures are those of check-clock in make signoff, on its final database.
eco1-check-clock:
	@mkdir -p $(ECO1_LOGS)
	IN_ODB=$(ECO1_ODB) SPEF_FILE=$(ECO1_CLOCK_SPEF) SDC_FILE=flow/che_func.sdc $(OPENROAD) -exit -no_init \
	  flow/check_clock_tree.tcl > $(ECO1_LOGS)/check_clock.log 2>&1 || { tail -5 $(ECO1_LOGS)/check_clock.log; exit 1; }
	@grep -E "^check_clock_tree:" $(ECO1_LOGS)/check_clock.log | tail -4

# Wires that the ECO changed: start nets routed again, the clock nets among them by name, new and removed nets
# (eco/wire_diff.py). A report for the run record, not a check: signoff's [frozen] figures bound the same counts.
eco1-wires:
	@mkdir -p $(ECO1_LOGS)
	$(OPENROAD) -python -exit eco/wire_diff.py $(BUILD)/8_eco.odb $(ECO1_ODB) --list $(ECO1)/wire_diff.tsv \
	  > $(ECO1_LOGS)/wire_diff.log 2>&1 || { tail -5 $(ECO1_LOGS)/wire_diff.log; exit 1; }
	@grep -E "^wire_diff:" $(ECO1_LOGS)/wire_diff.log

# The run record's picture: the whole die and the change's region enlarged, with the added, new and removed cells.
ECO1_PICTURE ?= runs/r15_eco1_cells.png

eco1-picture:
	@mkdir -p $(ECO1_LOGS)
	$(OPENROAD) -python -exit eco/picture_boxes.py $(BUILD)/8_eco.odb $(ECO1_ODB) $(ECO1)/eco1_patch.tsv \
	  $(ECO1)/picture_boxes.txt > $(ECO1_LOGS)/picture.log 2>&1 || { tail -5 $(ECO1_LOGS)/picture.log; exit 1; }
	@grep "^picture_boxes:" $(ECO1_LOGS)/picture.log
	IN_BOXES=$(ECO1)/picture_boxes.txt OUT_PNG=$(ECO1_PICTURE) $(PYTHON_EXE) eco/picture.py

# No floorplan check runs on the ECO's database. flow/check_floorplan.py holds a placed database to the floorplan,
# and on a final database its utilization counts the clock tree, hold buffers and antenna diodes, so release 1.1's
# final database already reads 60.13% against at most 60%. Outline, pins and placement of the start cells are
# held by the ECO's [frozen] sign-off check, and the cell lists by eco1-check-cells.

# HAND-OFF VIEWS OF THE ECO
# Written as make views writes the base's, from the ECO's final database: each corner's parasitics and timing
# model in a session of its own, then each mode's constraints on those parasitics.
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEWS_RUN = IN_ODB=$(ECO1_ODB) VIEWS_DIR=$(ECO1_VIEWS) TOP=$(TOP) $(OPENROAD) -exit -no_init

eco1-views: eco1-gds
	@mkdir -p $(ECO1_VIEWS) $(ECO1_LOGS)
	$(ECO1_VIEWS_RUN) flow/views.tcl > $(ECO1_LOGS)/views.log 2>&1 || { tail -20 $(ECO1_LOGS)/views.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner SDC_FILE=flow/che_func.sdc $(ECO1_VIEWS_RUN) flow/views_corner.tcl > $(ECO1_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  MODE=$$mode SDC_FILE=flow/che_$$mode.sdc $(ECO1_VIEWS_RUN) flow/views_mode.tcl > $(ECO1_LOGS)/views_$$mode.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/views_$$mode.log; exit 1; }; \
	done
	cp $(ECO1_GDS) $(ECO1_VIEWS)/$(TOP).gds
	@grep -h "^views: " $(ECO1_LOGS)/views*.log

# VIEW READ-BACK OF THE ECO
# The port timing of the ECO'd block on its views' parasitics and constraints against its abstract and timing
# model at each corner, as make views-check does for the base. Every figure is in the logs; the result lines are
# printed.
ECO1_READBACK := $(ECO1)/views_readback
ECO1_READBACK_RUN = VIEWS_DIR=$(ECO1_VIEWS) READBACK_DIR=$(ECO1_READBACK) TOP=$(TOP) $(OPENROAD) -exit -no_init \
  flow/views_readback.tcl

eco1-views-check: eco1-views
	@mkdir -p $(ECO1_READBACK) $(ECO1_LOGS)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner READBACK_SIDE=block IN_ODB=$(ECO1_ODB) $(ECO1_READBACK_RUN) \
	    > $(ECO1_LOGS)/views_readback_block_$$corner.log 2>&1 || { tail -20 $(ECO1_LOGS)/views_readback_block_$$corner.log; exit 1; }; \
	  CORNERS=$$corner READBACK_SIDE=model SDC_FILE=flow/che_func.sdc $(ECO1_READBACK_RUN) \
	    > $(ECO1_LOGS)/views_readback_$$corner.log 2>&1 \
	    || { grep -h "^views_readback: " $(ECO1_LOGS)/views_readback_$$corner.log; tail -5 $(ECO1_LOGS)/views_readback_$$corner.log; exit 1; }; \
	done
	@grep -h "^views_readback: \(PASS\|FAIL\)" $(addprefix $(ECO1_LOGS)/views_readback_,$(addsuffix .log,$(VIEW_CORNERS)))

# The timing model's port figures of release 1.1 and of the ECO'd block, corner by corner, for the integration
# notes (eco/port_figures.py). A report: it fails only when a figure is missing on either side.
eco1-port-figures: views-check eco1-views-check
	$(PYTHON) eco/port_figures.py $(LOGS) $(ECO1_LOGS) > $(ECO1_LOGS)/port_figures.log || { tail -3 $(ECO1_LOGS)/port_figures.log; exit 1; }
	@tail -1 $(ECO1_LOGS)/port_figures.log

# ALL OWN CHECKS
# A failed check does not stop the others; the target fails at the end if any did.
ECO1_OWN_CHECKS := eco1-check-axi eco1-check-reset eco1-check-scan eco1-check-cells eco1-check-clock eco1-views-check

eco1-own-checks:
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  echo "eco1-own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco1-own-checks: every check passed"
