# Project checks beside sign-off

.PHONY: flat-timing flat-estimates flat-timing-bad fourstate fourstate-bad
.PHONY: ir-by-instance ir-bad idle-power idle-bad

# flat timing inputs
FLAT_TOP ?= $(BUILD)/signoff/pea_top
FLAT_PART ?= $(BUILD)/signoff/pea_part
FLAT_DIR = $(BUILD)/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_STA = FLAT_SDC=constraints/pea_top.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Placement estimates, for a run before the sign-off outputs exist. The
# netlists and estimated parasitics of both placed levels stand in for them.
ifeq ($(FLAT_ESTIMATES),placement)
FLAT_TOP = $(FLAT_DIR)/estimates/pea_top
FLAT_PART = $(FLAT_DIR)/estimates/pea_part
flat-timing flat-timing-bad: flat-estimates
endif
FLAT_SRAM_LIB = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_$(1)_$(2).lib
FLAT_LIBS_slow = $(LIB_SLOW) $(foreach sram, 1P_512x64_c2_bm_bist 2P_512x32_c2_bm_bist, $(call FLAT_SRAM_LIB,$(sram),slow_1p08V_125C))
FLAT_LIBS_fast = $(LIB_FAST) $(foreach sram, 1P_512x64_c2_bm_bist 2P_512x32_c2_bm_bist, $(call FLAT_SRAM_LIB,$(sram),fast_1p32V_m55C))

flat-estimates:
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do \
	  for level in pea_top pea_part; do \
	    echo "flat: estimates of $$level at $$corner"; \
	    libs="$(FLAT_LIBS_slow)"; [ $$corner = fast ] && libs="$(FLAT_LIBS_fast)"; \
	    FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_ODB=$(BUILD)/$$level/6_place.odb FLAT_OUT=$(FLAT_DIR)/estimates/$$level \
	      openroad -no_init -no_splash -threads 4 -exit scripts/flat_timing_estimate.tcl > $(FLAT_DIR)/estimate_$${level}_$$corner.log 2>&1 \
	      || { tail -20 $(FLAT_DIR)/estimate_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done

# Every mode and corner in a session of its own
flat-timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    PEA_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_DIR=$(FLAT_TOP) FLAT_PART_DIR=$(FLAT_PART) FLAT_ESTIMATES=$(FLAT_ESTIMATES) \
	      FLAT_PATHS=$(FLAT_DIR)/$${mode}_$${corner}_wrap.rpt \
	      $(FLAT_STA) 2>&1 | tee $(FLAT_DIR)/$${mode}_$$corner.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  done; \
	done; \
	grep -h '^FAIL ' $(FLAT_DIR)/*_*.log | sed 's/^/flat: /' | sort -u > $(FLAT_DIR)/failed; \
	echo "flat: $$(wc -l < $(FLAT_DIR)/failed) items failed"; \
	exit $$status

# A damaged copy of the inputs, which the run must fail on every listed item
FLAT_BAD = tests/cases/flat_timing_bad
flat-timing-bad:
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@sh $(FLAT_BAD)/damage.sh $(FLAT_TOP) $(FLAT_PART) $(FLAT_DIR)/bad
	@PEA_MODE=func FLAT_CORNER=slow FLAT_TOP_DIR=$(FLAT_DIR)/bad/pea_top FLAT_PART_DIR=$(FLAT_DIR)/bad/pea_part \
	  $(FLAT_STA) > $(FLAT_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(FLAT_DIR)/bad.log; \
	$(call expect_failures,$(FLAT_DIR)/bad.log,$(FLAT_BAD)/expected)

# Four-state simulation of the top's netlist, the synthesized one until the
# sign-off netlists exist
FOURSTATE_TOP ?= $(BUILD)/pea_top/1_synth.v
FOURSTATE_PART ?= $(BUILD)/pea_part/1_synth.v
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE = $${PYTHON_EXE:-python3} scripts/fourstate.py --part $(FOURSTATE_PART)
fourstate:
	@$(FOURSTATE) --top $(FOURSTATE_TOP) --work $(FOURSTATE_DIR)

# A copy of the top's netlist with a reset pin cut, which the run must fail
FOURSTATE_BAD = tests/cases/fourstate_bad
fourstate-bad:
	@rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	@$${PYTHON_EXE:-python3} $(FOURSTATE_BAD)/damage.py $(FOURSTATE_TOP) $(FOURSTATE_DIR)/bad/pea_top.v
	@$(FOURSTATE) --top $(FOURSTATE_DIR)/bad/pea_top.v --work $(FOURSTATE_DIR)/bad > $(FOURSTATE_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(FOURSTATE_DIR)/bad.log; \
	$(call expect_failures,$(FOURSTATE_DIR)/bad.log,$(FOURSTATE_BAD)/expected)

# Fail unless the run failed, and on every item of the list
define expect_failures
	if [ $$status -eq 0 ]; then echo "check: $(1) passed, but must fail"; exit 1; fi; \
	missing=0; \
	while read -r item; do \
	  grep -q "^FAIL $$item:" $(1) || { echo "check: no failure of $$item in $(1)"; missing=1; }; \
	done < $(2); \
	[ $$missing -eq 0 ] && echo "check: $(1) failed as expected"
endef

# IR drop of each partition instance, top and partition added, from the
# sign-off runs of both levels. It draws a map of each rail and writes the
# voltage of every node for the hand-off.
IR_TOP ?= $(BUILD)/signoff/pea_top/ir
IR_PART ?= $(BUILD)/signoff/pea_part/ir
IR_POWER ?= $(BUILD)/signoff/pea_top/power/instances.tsv
IR_DIR ?= $(BUILD)/ir_by_instance
IR_MAPS ?= $(IR_DIR)/maps
IR_IMAGES ?= doc/img
IR_BY_INSTANCE = $${PYTHON_EXE:-python3} scripts/ir_by_instance.py --lef $(BUILD)/pea_part/pea_part.lef --top-power $(IR_POWER) \
  --taps signoff/pea_top.limits.toml
ir-by-instance:
	@$(IR_BY_INSTANCE) --top-ir $(IR_TOP) --part-ir $(IR_PART) --images $(IR_IMAGES) --data $(IR_MAPS)

# A copy of the voltage files with an unreadable row, which the run must fail
IR_BAD = tests/cases/ir_bad
ir-bad:
	@rm -rf $(IR_DIR)/bad && mkdir -p $(IR_DIR)/bad
	@sh $(IR_BAD)/damage.sh $(IR_TOP) $(IR_PART) $(IR_DIR)/bad
	@$(IR_BY_INSTANCE) --top-ir $(IR_DIR)/bad/top --part-ir $(IR_DIR)/bad/part --no-images > $(IR_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(IR_DIR)/bad.log; \
	$(call expect_failures,$(IR_DIR)/bad.log,$(IR_BAD)/expected)

# IR drop at the planned hot spots: the multiplier band, the clock buffers
# behind each root clock gate, the top's south strip and the partition
# instances farthest from the taps
.PHONY: ir-hotspots ir-hotspots-bad
IR_TOP_ODB ?= $(BUILD)/pea_top/final.odb
IR_PART_ODB ?= $(BUILD)/pea_part/final.odb
IR_HOTSPOTS = openroad -python -no_splash -threads 4 -exit scripts/ir_hotspots.py \
  --top-odb $(IR_TOP_ODB) --part-odb $(IR_PART_ODB)
ir-hotspots:
	@$(IR_HOTSPOTS) --top-ir $(IR_TOP) --part-ir $(IR_PART) --out $(IR_DIR)/hotspots

# A copy of the voltage files with two regions cut out, which the run must fail
IR_HOTSPOTS_BAD = tests/cases/ir_hotspots_bad
ir-hotspots-bad:
	@rm -rf $(IR_DIR)/hotspots_bad && mkdir -p $(IR_DIR)/hotspots_bad
	@sh $(IR_HOTSPOTS_BAD)/damage.sh $(IR_TOP) $(IR_PART) $(IR_DIR)/hotspots_bad
	@$(IR_HOTSPOTS) --top-ir $(IR_DIR)/hotspots_bad/top --part-ir $(IR_DIR)/hotspots_bad/part \
	  --out $(IR_DIR)/hotspots_bad > $(IR_DIR)/hotspots_bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(IR_DIR)/hotspots_bad.log; \
	$(call expect_failures,$(IR_DIR)/hotspots_bad.log,$(IR_HOTSPOTS_BAD)/expected)

# Idle power over the standard-cell power of the power virus, on the
# partition's final netlist and parasitics. The top's synthesized netlist
# stands in for its final one, without parasitics, until the top is routed,
# so the figures are marked as estimates. The sign-off run passes the final
# netlists and both SPEF files. The run also writes the virus window's
# activity of each level for the hand-off.
IDLE_NETLISTS ?= $(BUILD)/pea_part/final.v $(BUILD)/pea_top/1_synth.v
IDLE_SPEF ?= $(BUILD)/pea_part/final.spef
IDLE_ESTIMATE ?= --estimate
IDLE_DIR = $(BUILD)/idle_power
IDLE_RUN = $${PYTHON_EXE:-python3} scripts/idle_power.py --netlists $(IDLE_NETLISTS) --threads 4 $(IDLE_ESTIMATE)
idle-power:
	@$(IDLE_RUN) $(if $(strip $(IDLE_SPEF)),--spef $(IDLE_SPEF)) --work $(IDLE_DIR)

# The idle window with the root clock gates held open, and parasitics without
# their clock nets, which the run must fail on both counts. It takes the
# netlist bench of the last idle-power run when that was built from the same
# files.
IDLE_BAD = tests/cases/idle_bad
idle-bad:
	@rm -rf $(IDLE_DIR)/bad && mkdir -p $(IDLE_DIR)/bad/spef
	@$${PYTHON_EXE:-python3} $(IDLE_BAD)/damage.py $(IDLE_DIR)/bad/spef $(IDLE_SPEF)
	@$(IDLE_RUN) --spef $(IDLE_DIR)/bad/spef/*.spef --work $(IDLE_DIR)/bad --bench-from $(IDLE_DIR) \
	  $$(cat $(IDLE_BAD)/options) > $(IDLE_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(IDLE_DIR)/bad.log; \
	$(call expect_failures,$(IDLE_DIR)/bad.log,$(IDLE_BAD)/expected)

# IR drop estimate on the placed databases of both levels, for a grid change
# before the sign-off runs exist. Cell power comes from the typical corner
# with a default input activity in place of the workload, so every figure is
# an estimate. The files have sign-off's format, so that ir-by-instance reads
# them.
IR_EST_DIR = $(BUILD)/ir_estimate
IR_EST_ACTIVITY ?= 0.5
IR_EST_LIBS = $(LIB_TYP) $(foreach name, RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
  $(KIT_DIR)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
IR_ESTIMATE = IR_ACTIVITY=$(IR_EST_ACTIVITY) IR_SOURCE_SIZE=1.0 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/ir_estimate.tcl
.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(IR_EST_DIR)
	@echo "ir-estimate: pea_part from its TopMetal1 pins"
	@IR_LEVEL=pea_part IR_ODB=$(BUILD)/pea_part/6_place.odb IR_OUT=$(IR_EST_DIR)/pea_part IR_LIBS="$(IR_EST_LIBS)" \
	  IR_SDC=constraints/pea_part.sdc IR_TAPS= IR_BLOCK_WATTS=0 \
	  $(IR_ESTIMATE) > $(IR_EST_DIR)/pea_part.log 2>&1 || { tail -20 $(IR_EST_DIR)/pea_part.log; exit 1; }
	@grep '^ir_estimate:' $(IR_EST_DIR)/pea_part.log
	@echo "ir-estimate: pea_top from the supply taps"
	@IR_LEVEL=pea_top IR_ODB=$(BUILD)/pea_top/6_place.odb IR_OUT=$(IR_EST_DIR)/pea_top \
	  IR_LIBS="$(IR_EST_LIBS) $(BUILD)/pea_part/pea_part_typ.lib" IR_SDC=constraints/pea_top.sdc \
	  IR_TAPS=signoff/pea_top.limits.toml IR_BLOCK_WATTS=$$(cat $(IR_EST_DIR)/pea_part/power_w) \
	  $(IR_ESTIMATE) > $(IR_EST_DIR)/pea_top.log 2>&1 || { tail -20 $(IR_EST_DIR)/pea_top.log; exit 1; }
	@grep '^ir_estimate:' $(IR_EST_DIR)/pea_top.log
	@$(IR_BY_INSTANCE:$(IR_POWER)=$(IR_EST_DIR)/pea_top/instances.tsv) --top-ir $(IR_EST_DIR)/pea_top \
	  --part-ir $(IR_EST_DIR)/pea_part --images $(IR_EST_DIR)

# Wire capacitance per layer fitted to each level's sign-off SPEF at slow,
# the source of the ECO stage's Metal5 estimate
.PHONY: rc-fit
rc-fit:
	@for level in pea_part pea_top; do \
	  echo "rc_fit: $$level"; \
	  openroad -python -no_splash -exit scripts/rc_fit.py $(BUILD)/$$level/final.odb \
	    $$(ls $(BUILD)/signoff/$$level/parasitics/slow*.spef) || exit 1; \
	  echo "rc_fit: $$level, the clock rule's nets"; \
	  openroad -python -no_splash -exit scripts/rc_fit.py $(BUILD)/$$level/final.odb \
	    $$(ls $(BUILD)/signoff/$$level/parasitics/slow*.spef) --rule clock_wide || exit 1; \
	done

# The tree stage's estimate of the longest clock nets beside sign-off's slow
# extraction of the final layout, for each level (scripts/clock_estimate.tcl),
# and the fit of the clock wires' estimate (CLOCK_WIRE_RC): the capacitance of
# Metal5 and Metal4 from scripts/rc_fit.py --rule clock_wide, and the
# resistance from CLOCK_ESTIMATE_RESISTANCES that brings the estimate of the
# CLOCK_ESTIMATE_FIT_NETS longest clock nets nearest extraction
.PHONY: clock-estimate clock-estimate-level
CLOCK_ESTIMATE_DIR = $(BUILD)/clock_estimate
CLOCK_ESTIMATE_RESISTANCES = 0.4 0.6 0.8 0.9 1.0 1.1 1.2 1.4 1.6
CLOCK_ESTIMATE_FIT_NETS = 10
# A level fails where its estimate is further off than on the build of
# release 1.3 (commit 9697919): arrival, driver-to-load delay and slew at
# the farthest load, in percent
CLOCK_ESTIMATE_LIMITS_pea_part = 3.0 8.4 11.7
CLOCK_ESTIMATE_LIMITS_pea_top = 13.8 30.9 47.1
clock-estimate:
	@mkdir -p $(CLOCK_ESTIMATE_DIR)
	@status=0; for level in pea_part pea_top; do \
	  $(call level_make,$$level) --no-print-directory clock-estimate-level || status=1; \
	done; exit $$status
clock-estimate-level:
	@mkdir -p $(CLOCK_ESTIMATE_DIR)
	@spef=$$(ls $(BUILD)/signoff/$(LEVEL)/parasitics/slow*.spef | head -1) || exit 1; \
	  caps=$$(openroad -python -no_splash -exit scripts/rc_fit.py $(BUILD)/$(LEVEL)/final.odb $$spef --rule clock_wide \
	    2>&1 | tee $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_rc_fit.log | sed -n 's/^rc_fit: CLOCK_WIRE_RC = [^ ]* \([^ ]*\) [^ ]* \([^ ]*\)$$/\1 \2/p'); \
	  test -n "$$caps" || { tail -5 $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_rc_fit.log; exit 1; }; \
	  STAGE_IN=$(BUILD)/$(LEVEL)/final.odb CLOCK_ESTIMATE_NETS=$(CLOCK_ESTIMATE_FIT_NETS) CLOCK_ESTIMATE_SPEF=$$spef \
	    CLOCK_ESTIMATE_OUT=$(CLOCK_ESTIMATE_DIR)/$(LEVEL)_fit.tsv CLOCK_ESTIMATE_FIT="$$caps $(CLOCK_ESTIMATE_RESISTANCES)" \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_fit.log 2>&1 \
	    || { tail -20 $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_fit.log; exit 1; }; \
	  STAGE_IN=$(BUILD)/$(LEVEL)/final.odb CLOCK_ESTIMATE_NETS=20 CLOCK_ESTIMATE_OUT=$(CLOCK_ESTIMATE_DIR)/$(LEVEL).tsv \
	    CLOCK_ESTIMATE_SPEF=$$spef CLOCK_ESTIMATE_LIMITS="$(CLOCK_ESTIMATE_LIMITS_$(LEVEL))" \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(CLOCK_ESTIMATE_DIR)/$(LEVEL).log 2>&1; status=$$?; \
	  grep '^rc_fit: CLOCK_WIRE_RC' $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_rc_fit.log; \
	  grep '^clock_estimate:' $(CLOCK_ESTIMATE_DIR)/$(LEVEL)_fit.log $(CLOCK_ESTIMATE_DIR)/$(LEVEL).log; \
	  grep -E '^(PASS|FAIL) clock_estimate/' $(CLOCK_ESTIMATE_DIR)/$(LEVEL).log; \
	  test $$status -eq 0 || { tail -5 $(CLOCK_ESTIMATE_DIR)/$(LEVEL).log; exit 1; }; \
	  test $$(grep -c '^PASS clock_estimate/' $(CLOCK_ESTIMATE_DIR)/$(LEVEL).log) -eq 3 \
	    || { echo "FAIL clock_estimate/$(LEVEL): no verdict on the three figures"; exit 1; }

# Cells of each level and of the whole block by class, from the placed and
# the final databases
.PHONY: cell-count
CELL_COUNT_DIR ?= $(BUILD)/cell_count
cell-count:
	@for stage in 6_place final; do \
	  echo "cell_count: $$stage.odb of both levels"; \
	  openroad -python -no_splash -threads 4 -exit scripts/cell_count.py --part-odb $(BUILD)/pea_part/$$stage.odb \
	    --top-odb $(BUILD)/pea_top/$$stage.odb --csv $(CELL_COUNT_DIR)/cell_count_$$stage.csv || exit 1; \
	done

# Toggle rates of the power-virus window against the specification's virus,
# from the top's activity that idle-power writes for the hand-off
.PHONY: activity-report activity-bad
ACTIVITY_SAIF ?= $(IDLE_DIR)/activity/pea_top_virus.saif
ACTIVITY_POWER_LOG ?= $(IDLE_DIR)/virus_power.log
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_REPORT = $${PYTHON_EXE:-python3} scripts/activity_report.py --power-log $(ACTIVITY_POWER_LOG)
activity-report:
	@mkdir -p $(ACTIVITY_DIR)
	@$(ACTIVITY_REPORT) --saif $(ACTIVITY_SAIF) 2>&1 | tee $(ACTIVITY_DIR)/activity.log; exit $${PIPESTATUS[0]}

# A copy of the activity with one lane, one shift port and the input stream
# cut, which the report must fail on each
ACTIVITY_BAD = tests/cases/activity_bad
activity-bad:
	@rm -rf $(ACTIVITY_DIR)/bad && mkdir -p $(ACTIVITY_DIR)/bad
	@$${PYTHON_EXE:-python3} $(ACTIVITY_BAD)/damage.py $(ACTIVITY_SAIF) $(ACTIVITY_DIR)/bad/pea_top_virus.saif
	@$(ACTIVITY_REPORT) --saif $(ACTIVITY_DIR)/bad/pea_top_virus.saif > $(ACTIVITY_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(ACTIVITY_DIR)/bad.log; \
	$(call expect_failures,$(ACTIVITY_DIR)/bad.log,$(ACTIVITY_BAD)/expected)

# The top's worst path of each class on sign-off's layout and slow SPEF,
# timed through the partition's views as the top's sign-off times it
.PHONY: top-classes
top-classes:
	@mkdir -p $(BUILD)/top_classes
	CLASSES_OUT=$(BUILD)/top_classes/func_slow.txt CLASSES_SIGNOFF=$(BUILD)/signoff/pea_top CLASSES_PART=$(BUILD)/pea_part \
	  openroad -no_init -no_splash -threads 4 -exit scripts/top_classes.tcl

# Offset of lite_clk's edge from clk's that the top's sign-off timing allows,
# each corner in a session of its own
.PHONY: lite-phase lite-phase-bad
PHASE_DIR := $(BUILD)/lite_phase
lite-phase:
	@mkdir -p $(PHASE_DIR)
	@for corner in slow fast; do \
	  PHASE_OUT=$(PHASE_DIR)/$$corner.txt PHASE_SIGNOFF=$(BUILD)/signoff/pea_top PHASE_PART=$(BUILD)/pea_part \
	    PHASE_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/lite_phase.tcl \
	    > $(PHASE_DIR)/$$corner.log 2>&1 || { tail -5 $(PHASE_DIR)/$$corner.log; exit 1; }; \
	done
	@python3 scripts/lite_phase.py $(PHASE_DIR)/slow.txt $(PHASE_DIR)/fast.txt | tee $(PHASE_DIR)/summary.txt

# A report without one of its slacks, which the summary must refuse
LITE_PHASE_BAD := tests/cases/lite_phase_bad
lite-phase-bad:
	@mkdir -p $(PHASE_DIR)
	@python3 scripts/lite_phase.py $(LITE_PHASE_BAD)/fast.txt > $(PHASE_DIR)/bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "check: lite phase passed a damaged report, but must fail"; exit 1; fi; \
	grep -q -f $(LITE_PHASE_BAD)/expected $(PHASE_DIR)/bad.log || { cat $(PHASE_DIR)/bad.log; echo "check: lite phase failed for another reason"; exit 1; }; \
	echo "check: lite phase failed as expected"

# Wire of the wrap's nets by layer on the routed top
.PHONY: wrap-layers
wrap-layers:
	@python3 scripts/wrap_layers.py $(BUILD)/pea_top/final.def

# Pictures for the documents: the partition's cells by lane, and the top's
# global-route demand by direction. The intermediate tables go to
# PICTURE_DIR.
.PHONY: part-picture congestion-picture congestion-picture-bad
PICTURE_DIR ?= $(BUILD)/pictures
PART_PICTURE ?= doc/img/pea_part_layout.png
part-picture:
	@mkdir -p $(PICTURE_DIR)
	@openroad -python -no_splash -threads 4 -exit scripts/part_picture.py --odb $(BUILD)/pea_part/final.odb \
	  --cells $(PICTURE_DIR)/pea_part_cells.tsv
	@$${PYTHON_EXE:-python3} scripts/part_picture.py --cells $(PICTURE_DIR)/pea_part_cells.tsv --png $(PART_PICTURE)

# The top's routing layers and adjustments come from its own settings.
CONGESTION_ODB ?= $(BUILD)/pea_top/9_grt.odb
CONGESTION_PICTURE ?= doc/img/pea_top_congestion.png
CONGESTION_TILES = CONGESTION_OUT=$(PICTURE_DIR)/pea_top_tiles.txt openroad -no_init -no_splash -threads 4 -exit \
  scripts/congestion_picture.tcl
ifneq ($(LEVEL),pea_top)
congestion-picture congestion-picture-bad:
	@$(call level_make,pea_top) --no-print-directory $@
else
congestion-picture:
	@mkdir -p $(PICTURE_DIR)
	@CONGESTION_ODB=$(CONGESTION_ODB) $(CONGESTION_TILES)
	@$${PYTHON_EXE:-python3} scripts/congestion_picture.py $(PICTURE_DIR)/pea_top_tiles.txt $(CONGESTION_PICTURE)

# The clock tree database, which has no global route, must fail.
congestion-picture-bad:
	@mkdir -p $(PICTURE_DIR)
	@CONGESTION_ODB=$(BUILD)/pea_top/8_cts.odb $(CONGESTION_TILES) > $(PICTURE_DIR)/congestion_bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(PICTURE_DIR)/congestion_bad.log; \
	if [ $$status -eq 0 ]; then echo "check: the picture of 8_cts.odb was drawn, but must fail"; exit 1; fi; \
	grep -q '^FAIL routing:' $(PICTURE_DIR)/congestion_bad.log && echo "check: $(PICTURE_DIR)/congestion_bad.log failed as expected"
endif

# Slew at every pin of the clock trees against the constraints' clock-path
# limit, and the worst share of its slew and load limit at any pin, on the
# final netlists and parasitics of both levels, in every mode at every
# corner, from sign-off's netlists and parasitics. The functional runs also
# tabulate the clock trees as built.
.PHONY: slew-check slew-bad
SLEW_DIR = $(BUILD)/slew_check
SLEW_MODES = func shift
SLEW_CORNERS = slow typical fast
SLEW_LIBS_slow = $(FLAT_LIBS_slow)
SLEW_LIBS_fast = $(FLAT_LIBS_fast)
SLEW_LIBS_typical = $(LIB_TYP) $(foreach sram, 1P_512x64_c2_bm_bist 2P_512x32_c2_bm_bist, $(call FLAT_SRAM_LIB,$(sram),typ_1p20V_25C))
SLEW_FILE_slow = slow
SLEW_FILE_typical = typ
SLEW_FILE_fast = fast
SLEW_RUN = SLEW_FRACTION=$(LIMIT_FRACTION) sta -no_init -no_splash -exit scripts/slew_check.tcl
slew-check:
	@rm -rf $(SLEW_DIR) && mkdir -p $(SLEW_DIR)
	@for level in pea_part pea_top; do \
	  for mode in $(SLEW_MODES); do \
	    for corner in $(SLEW_CORNERS); do \
	      case $$corner in slow) libs="$(SLEW_LIBS_slow)"; file=slow;; typical) libs="$(SLEW_LIBS_typical)"; file=typ;; \
	        fast) libs="$(SLEW_LIBS_fast)"; file=fast;; esac; \
	      [ $$level = pea_top ] && libs="$$libs $(BUILD)/pea_part/pea_part_$$file.lib"; \
	      tree=; [ $$mode = func ] && tree=$(SLEW_DIR)/tree_$${level}_$$corner.tsv; \
	      spef=$$(ls $(BUILD)/signoff/$$level/parasitics/$${file}_*.spef 2>/dev/null | head -1); \
	      SLEW_LEVEL=$$level SLEW_CORNER=$$corner PEA_MODE=$$mode SLEW_LIBS="$$libs" SLEW_TREE=$$tree \
	        SLEW_NETLIST=$(BUILD)/signoff/$$level/layout/final.v SLEW_SPEF=$${spef:-$(BUILD)/signoff/$$level/parasitics/$$file} \
	        $(SLEW_RUN) > $(SLEW_DIR)/$${level}_$${mode}_$$corner.log 2>&1 & \
	    done; \
	  done; \
	  wait; \
	done; \
	status=0; \
	for log in $(SLEW_DIR)/*.log; do \
	  grep -h '^slew:\|^tree:\|^FAIL' $$log | head -40; \
	  tail -1 $$log | grep -q ': pass$$' || { echo "slew: $$log did not pass"; status=1; }; \
	done; \
	exit $$status

# Every buffer of the partition's clock tree and repairs at the weakest
# drive, which the run must fail on both counts
SLEW_BAD = tests/cases/slew_bad
slew-bad:
	@mkdir -p $(SLEW_DIR)
	@SLEW_LEVEL=pea_part SLEW_CORNER=slow PEA_MODE=func SLEW_LIBS="$(SLEW_LIBS_slow)" SLEW_DAMAGE=$(SLEW_BAD)/damage.tcl \
	  SLEW_NETLIST=$(BUILD)/pea_part/final.v SLEW_SPEF=$(BUILD)/pea_part/final_slow.spef \
	  $(SLEW_RUN) > $(SLEW_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(SLEW_DIR)/bad.log | sort -u -t: -k1,1; \
	$(call expect_failures,$(SLEW_DIR)/bad.log,$(SLEW_BAD)/expected)

# Strict antenna check of a level's GDS, with the metal and gates inside its
# blocks, which sign-off's antenna check does not read
.PHONY: antenna-strict antenna-strict-bad
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_STRICT = $${PYTHON_EXE:-python3} scripts/antenna_strict.py
antenna-strict:
	@$(ANTENNA_STRICT) --gds $(BUILD)/$(LEVEL)/final.gds --top $(LEVEL) --work $(ANTENNA_DIR)/$(LEVEL) --threads $(THREADS)

# A layout of three gates, two of which the check must fail: one with no
# diode, one whose diode only a higher metal joins
ANTENNA_BAD = tests/cases/antenna_bad
antenna-strict-bad:
	@rm -rf $(ANTENNA_DIR)/bad && mkdir -p $(ANTENNA_DIR)/bad
	@$${PYTHON_EXE:-python3} $(ANTENNA_BAD)/make_gds.py $(ANTENNA_DIR)/bad/antenna_bad.gds
	@$(ANTENNA_STRICT) --gds $(ANTENNA_DIR)/bad/antenna_bad.gds --top antenna_bad --work $(ANTENNA_DIR)/bad \
	  > $(ANTENNA_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(ANTENNA_DIR)/bad.log; \
	if grep -q '^FAIL gate/60.00/' $(ANTENNA_DIR)/bad.log; then echo "check: the gate with its own diode failed"; exit 1; fi; \
	$(call expect_failures,$(ANTENNA_DIR)/bad.log,$(ANTENNA_BAD)/expected)
