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
	@$(SIGNOFF_STEP) signoff_pea_part --pass -- \
	  signoff run signoff/pea_part.toml --record -D build=$(BUILD) --out $(BUILD)/signoff/pea_part
	@$(SIGNOFF_STEP) signoff_pea_top --pass -- \
	  signoff run signoff/pea_top.toml --record -D build=$(BUILD) --out $(BUILD)/signoff/pea_top
	@$(SIGNOFF_STEP) flat_timing -- $(MAKE) --no-print-directory flat-timing
	@$(SIGNOFF_STEP) slew_check -- $(MAKE) --no-print-directory slew-check
	@$(SIGNOFF_STEP) rc_fit -- $(MAKE) --no-print-directory rc-fit
	@$(SIGNOFF_STEP) clock_estimate -- $(MAKE) --no-print-directory clock-estimate
	@$(SIGNOFF_STEP) ir_by_instance -- $(MAKE) --no-print-directory ir-by-instance
	@$(SIGNOFF_STEP) ir_hotspots -- $(MAKE) --no-print-directory ir-hotspots
	@$(SIGNOFF_STEP) idle_power -- $(MAKE) --no-print-directory idle-power \
	  IDLE_NETLISTS="$(FINAL_NETLISTS)" IDLE_SPEF="$(BUILD)/pea_part/final.spef $(BUILD)/pea_top/final.spef" IDLE_ESTIMATE=
	@$(SIGNOFF_STEP) activity -- $(MAKE) --no-print-directory activity-report
	@$(SIGNOFF_STEP) fourstate -- $(MAKE) --no-print-directory fourstate \
	  FOURSTATE_TOP=$(BUILD)/pea_top/final.v FOURSTATE_PART=$(BUILD)/pea_part/final.v
	@$(SIGNOFF_STEP) scan_sim_pea_part -- $(MAKE) --no-print-directory pea_part-scan-sim
	@$(SIGNOFF_STEP) scan_sim_pea_top -- $(MAKE) --no-print-directory pea_top-scan-sim
	@$(SIGNOFF_STEP) floorplan_pea_part -- $(CHECK_FLOORPLAN) pea_part --odb $(BUILD)/pea_part/final.odb
	@$(SIGNOFF_STEP) floorplan_pea_top -- $(CHECK_FLOORPLAN) pea_top --odb $(BUILD)/pea_top/final.odb
	@$(SIGNOFF_STEP) cell_count -- $(MAKE) --no-print-directory cell-count
	@$(SIGNOFF_STEP) wrap_layers -- $(MAKE) --no-print-directory wrap-layers
	@$(SIGNOFF_STEP) pictures -- $(MAKE) --no-print-directory part-picture congestion-picture pea_top-routed-picture
	@$(SIGNOFF_STEP) views -- $(MAKE) --no-print-directory views
	@$(SIGNOFF_STEP) antenna_pea_part -- $(MAKE) --no-print-directory pea_part-antenna-strict
	@$(SIGNOFF_STEP) antenna_pea_top -- $(MAKE) --no-print-directory pea_top-antenna-strict
	@$(SIGNOFF_STEP) --summary

# Hand-off views of both levels: GDS, LEF, Liberty and extracted parasitics by
# corner, the netlist with scan, plain SDC for each mode, the power-virus
# activity and the IR maps with their data, listed in a manifest. Each level's
# flow brings its GDS and abstract up to date first. With VIEWS_FLOW empty the
# views are taken from a finished build as they are.
VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)_logs
VIEWS_MANIFEST = $(VIEWS_DIR)/manifest.tsv
VIEWS_FLOW ?= gds abstract
VIEWS_ACTIVITY ?= $(IDLE_DIR)/activity
VIEWS_IR ?= $(IR_DIR)
VIEWS_IR_IMAGES ?= $(or $(IR_IMAGES),doc/img)
VIEWS_SRAM_LIBS = $(foreach name, RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
  $(KIT_DIR)/sg13g2_sram/lib/$(name)_$(1).lib)
export VIEWS_LIBS_slow = $(LIB_SLOW) $(call VIEWS_SRAM_LIBS,slow_1p08V_125C)
export VIEWS_LIBS_typ = $(LIB_TYP) $(call VIEWS_SRAM_LIBS,typ_1p20V_25C)
export VIEWS_LIBS_fast = $(LIB_FAST) $(call VIEWS_SRAM_LIBS,fast_1p32V_m55C)

# The level's constraints in one mode, read on its final netlist and
# parasitics at every corner and written out flat. The port budgets then name
# the register that the clock arrival helper chose, and the SDC reads without
# the project's environment.
define VIEWS_SDC_TCL
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $$::env(VIEWS_LIBS_$$corner) { read_liberty -corner $$corner $$lib }
}
read_verilog $$::env(VIEWS_BUILD)/final.v
link_design $$::env(VIEWS_LEVEL)
foreach corner {slow typ fast} {
  read_spef -corner $$corner $$::env(VIEWS_BUILD)/final_$$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$$::env(VIEWS_LEVEL).sdc
write_sdc -no_timestamp -digits 4 $$::env(VIEWS_SDC)
endef
export VIEWS_SDC_TCL

views:
	@rm -rf $(VIEWS_DIR) $(VIEWS_LOGS) && mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@printf 'file\tlevel\tcorner or mode\tbytes\n' > $(VIEWS_MANIFEST)
	@record() { \
	  [ -s $(VIEWS_DIR)/$$1 ] || { echo "views: $$1 is missing or empty"; exit 1; }; \
	  printf '%s\t%s\t%s\t%s\n' $$1 $${1%%/*} $$2 $$(stat -c %s $(VIEWS_DIR)/$$1) >> $(VIEWS_MANIFEST); \
	}; \
	put() { \
	  [ -s $$1 ] || { echo "views: missing $$1"; exit 1; }; \
	  mkdir -p $$(dirname $(VIEWS_DIR)/$$2) && cp $$1 $(VIEWS_DIR)/$$2 && record $$2 $$3; \
	}; \
	for level in pea_part pea_top; do \
	  build=$(BUILD)/$$level; \
	  if [ -n "$(VIEWS_FLOW)" ]; then \
	    $(call level_make,$$level) --no-print-directory $(VIEWS_FLOW) || exit 1; \
	  fi; \
	  echo "views: $$level layout, abstract, netlist and parasitics"; \
	  put $$build/final.gds $$level/$$level.gds all; \
	  put $$build/$$level.lef $$level/$$level.lef all; \
	  put $$build/final.v $$level/$$level.v all; \
	  for corner in slow typ fast; do \
	    put $$build/$${level}_$$corner.lib $$level/$${level}_$$corner.lib $$corner; \
	    put $$build/final_$$corner.spef $$level/$${level}_$$corner.spef $$corner; \
	  done; \
	  part=; [ $$level = pea_top ] && part=$(BUILD)/pea_part/pea_part; \
	  for mode in func shift; do \
	    echo "views: $$level constraints in $$mode"; \
	    echo "$$VIEWS_SDC_TCL" | PEA_MODE=$$mode VIEWS_LEVEL=$$level VIEWS_BUILD=$$build \
	      VIEWS_SDC=$(VIEWS_DIR)/$$level/$${level}_$$mode.sdc \
	      VIEWS_LIBS_slow="$$VIEWS_LIBS_slow $${part:+$${part}_slow.lib}" \
	      VIEWS_LIBS_typ="$$VIEWS_LIBS_typ $${part:+$${part}_typ.lib}" \
	      VIEWS_LIBS_fast="$$VIEWS_LIBS_fast $${part:+$${part}_fast.lib}" \
	      sta -no_init -no_splash -threads 4 -exit /dev/stdin > $(VIEWS_LOGS)/$${level}_$$mode.log 2>&1 \
	      && ! grep -q '^Error' $(VIEWS_LOGS)/$${level}_$$mode.log \
	      || { tail -20 $(VIEWS_LOGS)/$${level}_$$mode.log; echo "views: no $$mode constraints for $$level"; exit 1; }; \
	    record $$level/$${level}_$$mode.sdc $$mode; \
	  done; \
	done; \
	echo "views: power-virus activity from $(VIEWS_ACTIVITY)"; \
	put $(VIEWS_ACTIVITY)/pea_top_virus.saif pea_top/pea_top_virus.saif func; \
	for instance in u_part0 u_part1 u_part2 u_part3; do \
	  put $(VIEWS_ACTIVITY)/pea_part_$${instance}_virus.saif pea_part/pea_part_$${instance}_virus.saif func; \
	done; \
	echo "views: IR maps and data from $(VIEWS_IR)"; \
	files=$$(cd $(VIEWS_IR) 2>/dev/null && find . -type f ! -path '*bad*' | sed 's|^\./||' | sort); \
	[ -n "$$files" ] || { echo "views: nothing in $(VIEWS_IR); run make ir-by-instance"; exit 1; }; \
	for level in pea_part pea_top; do \
	  for file in $$files; do put $(VIEWS_IR)/$$file $$level/ir/$$file typ; done; \
	  for rail in vdd vss; do put $(VIEWS_IR_IMAGES)/ir_$$rail.png $$level/ir/ir_$$rail.png typ; done; \
	done
	@echo "views: $$(($$(wc -l < $(VIEWS_MANIFEST)) - 1)) files in $(VIEWS_DIR), listed in $(VIEWS_MANIFEST)"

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
