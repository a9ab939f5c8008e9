# Full sign-off and hand-off views

.PHONY: signoff views taps-check taps-check-bad

# Every level from its sources to GDS, the sign-off command on each level,
# then the project's own checks. Each step runs even when an earlier one
# failed, and the summary fails if any did. Both sign-off runs write their
# figures to runs/signoff.csv.
SIGNOFF_DIR := $(BUILD)/signoff_run
SIGNOFF_STEP := scripts/ci_step.sh $(SIGNOFF_DIR)
FINAL_NETLISTS := $(BUILD)/pea_part/final.v $(BUILD)/pea_top/final.v
signoff:
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	@$(SIGNOFF_STEP) flow_pea_part -- $(MAKE) --no-print-directory pea_part-gds pea_part-abstract
	@$(SIGNOFF_STEP) flow_pea_top -- $(MAKE) --no-print-directory pea_top-gds
	@$(SIGNOFF_STEP) taps -- $(MAKE) --no-print-directory taps-check
	@$(SIGNOFF_STEP) views -- $(MAKE) --no-print-directory views
	@$(SIGNOFF_STEP) signoff_pea_part --pass -- \
	  signoff run signoff/pea_part.toml --record -D build=$(BUILD) --out $(BUILD)/signoff/pea_part
	@$(SIGNOFF_STEP) signoff_pea_top --pass -- \
	  signoff run signoff/pea_top.toml --record -D build=$(BUILD) --out $(BUILD)/signoff/pea_top
	@$(SIGNOFF_STEP) flat_timing -- $(MAKE) --no-print-directory flat-timing
	@$(SIGNOFF_STEP) rc_fit -- $(MAKE) --no-print-directory rc-fit
	@$(SIGNOFF_STEP) ir_by_instance -- $(MAKE) --no-print-directory ir-by-instance
	@$(SIGNOFF_STEP) idle_power -- $(MAKE) --no-print-directory idle-power \
	  IDLE_NETLISTS="$(FINAL_NETLISTS)" IDLE_SPEF="$(BUILD)/pea_part/final.spef $(BUILD)/pea_top/final.spef" IDLE_ESTIMATE=
	@$(SIGNOFF_STEP) fourstate -- $(MAKE) --no-print-directory fourstate \
	  FOURSTATE_TOP=$(BUILD)/pea_top/final.v FOURSTATE_PART=$(BUILD)/pea_part/final.v
	@$(SIGNOFF_STEP) scan_sim_pea_part -- $(MAKE) --no-print-directory pea_part-scan-sim
	@$(SIGNOFF_STEP) scan_sim_pea_top -- $(MAKE) --no-print-directory pea_top-scan-sim
	@$(SIGNOFF_STEP) floorplan_pea_part -- $(CHECK_FLOORPLAN) pea_part --odb $(BUILD)/pea_part/final.odb
	@$(SIGNOFF_STEP) floorplan_pea_top -- $(CHECK_FLOORPLAN) pea_top --odb $(BUILD)/pea_top/final.odb
	@$(SIGNOFF_STEP) --summary

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist,
# extracted parasitics by corner (as the Liberty views read them) and the
# constraints
VIEWS_DIR := $(BUILD)/views
views:
	@for level in pea_part pea_top; do \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  env -u SOUTH_CENTRE -u CHANNEL_STRAPS -u BLOCK_HALO $(MAKE) --no-print-directory LEVEL=$$level gds abstract || exit 1; \
	  for file in final.gds final.v final_slow.spef final_typ.spef final_fast.spef $$level.lef \
	      $${level}_slow.lib $${level}_typ.lib $${level}_fast.lib; do \
	    cp $(BUILD)/$$level/$$file $(VIEWS_DIR)/$$level/ || exit 1; \
	  done; \
	  cp constraints/$$level.sdc $(VIEWS_DIR)/$$level/; \
	  echo "views: $$level in $(VIEWS_DIR)/$$level"; \
	done

# Supply taps against the top's finished grid, and a copy of the taps with
# one point moved off its strap, which the check must fail on
TAPS_ODB ?= $(BUILD)/pea_top/final.odb
TAPS_CHECK = openroad -no_init -no_splash -exit
taps-check:
	@echo "taps: signoff/pea_top.limits.toml on $(TAPS_ODB)"
	@echo 'read_db $(TAPS_ODB); source flow/taps_check.tcl' > $(BUILD)/taps_check_run.tcl
	@TAPS_FILE=signoff/pea_top.limits.toml $(TAPS_CHECK) $(BUILD)/taps_check_run.tcl

TAPS_BAD = tests/cases/taps_bad
taps-check-bad:
	@echo 'read_db $(TAPS_ODB); source flow/taps_check.tcl' > $(BUILD)/taps_check_run.tcl
	@TAPS_FILE=$(TAPS_BAD)/taps.toml $(TAPS_CHECK) $(BUILD)/taps_check_run.tcl > $(BUILD)/taps_bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(BUILD)/taps_bad.log; \
	$(call expect_failures,$(BUILD)/taps_bad.log,$(TAPS_BAD)/expected)
