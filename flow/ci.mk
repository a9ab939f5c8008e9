# Continuous integration

# Coverage joins the checks from RTL freeze on.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR := $(BUILD)/ci
CI_STEP := scripts/ci_step.sh $(CI_DIR)
CHECK_FLOORPLAN := openroad -python -no_splash scripts/check_floorplan.py
PLACED_PART := $(BUILD)/pea_part/6_place.odb
BAD_FLOORPLAN := tests/cases/floorplan_bad
BAD_SETTINGS := tests/cases/level_settings

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(CI_STEP) cases -- python3 model/gen_cases.py --check
	@$(CI_STEP) level_settings -- scripts/level_settings.sh
	@$(CI_STEP) level_settings_bad --fails $(BAD_SETTINGS)/expected -- sh -c '\
	  $(BAD_SETTINGS)/damage.sh $(CI_DIR)/Makefile.bad && scripts/level_settings.sh $(CI_DIR)/Makefile.bad'
	@$(CI_STEP) lanes_throughput -- $(MAKE) --no-print-directory lanes8-throughput
	@$(CI_STEP) lanes_throughput_bad -- $(MAKE) --no-print-directory lanes8-throughput-bad
	@$(CI_STEP) lite_phase_bad -- $(MAKE) --no-print-directory lite-phase-bad
	@$(CI_STEP) antenna_bad -- $(MAKE) --no-print-directory antenna-strict-bad
	@$(CI_STEP) signoff_pea_part --verdict -- \
	  signoff run signoff/pea_part.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_pea_part
	@$(CI_STEP) signoff_pea_top --verdict -- \
	  signoff run signoff/pea_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_pea_top
	@$(CI_STEP) flow_pea_part -- $(MAKE) --no-print-directory ci-flow
	@$(CI_STEP) early_pea_part --verdict -- \
	  signoff run signoff/pea_part.toml --early $(PLACED_PART) --out $(BUILD)/signoff/early_pea_part
	@$(CI_STEP) synth_pea_top -- $(MAKE) --no-print-directory pea_top-synth
	@$(CI_STEP) early_pea_top --verdict -- \
	  signoff run signoff/pea_top.toml --early $(BUILD)/pea_top/1_synth.v --out $(BUILD)/signoff/early_pea_top
	@$(CI_STEP) floorplan_pea_part -- $(CHECK_FLOORPLAN) pea_part --odb $(PLACED_PART)
	@$(CI_STEP) floorplan_pea_top -- $(CHECK_FLOORPLAN) pea_top

# Damage a copy of the placed partition, which the check must then fail
	@$(CI_STEP) floorplan_bad --fails $(BAD_FLOORPLAN)/expected -- sh -c '\
	  openroad -python -no_splash $(BAD_FLOORPLAN)/damage.py $(PLACED_PART) $(CI_DIR)/floorplan_bad.odb && \
	  $(CHECK_FLOORPLAN) pea_part --odb $(CI_DIR)/floorplan_bad.odb --settings $(BAD_FLOORPLAN)/pea_part.mk'

	@$(CI_STEP) --summary
