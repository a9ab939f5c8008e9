# Luoyang-PEA implementation flow

LEVEL ?= pea_part
BUILD ?= build
RTL_DIR ?= rtl
THREADS ?= 8
export LEVEL RTL_DIR THREADS

include flow/common.mk
include flow/$(LEVEL).mk

B := $(BUILD)/$(LEVEL)
export BUILD_DIR := $(abspath $(B))
export SDC_FILE := constraints/$(LEVEL).sdc
FLOW_SCRIPTS := flow/common.mk flow/$(LEVEL).mk flow/open.tcl flow/supply_check.tcl flow/worst_paths.tcl
# The wrap's row is a stage input only where a level has a wrap.
FLOW_SCRIPTS += $(if $(WRAP_LAYER),flow/wrap.tcl)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan macros pins pdn place scan cts grt route eco finish gds abstract picture routed-picture clean ci-flow FORCE
all: place

# level and stage targets, such as pea_part-place or pea_top-floorplan
# Every flow setting is exported, so the make of a level starts without
# those that this make's files gave, and the other level's settings never
# reach its flow. A setting taken from the caller's environment is kept.
FLOW_SETTINGS := $(shell sed -n 's/^export \([A-Z][A-Z0-9_]*\) *[?:]*=.*/\1/p' flow/common.mk flow/pea_part.mk flow/pea_top.mk | sort -u)
ifeq ($(MAKELEVEL),0)
export FLOW_CALLER_SETTINGS := $(foreach name, $(FLOW_SETTINGS), $(if $(filter environment%, $(origin $(name))),$(name)))
endif
level_make = env $(addprefix -u , $(filter-out $(FLOW_CALLER_SETTINGS), $(FLOW_SETTINGS))) $(MAKE) LEVEL=$(1)
pea_part-% pea_top-%:
	@$(call level_make,$(firstword $(subst -, ,$@))) $*

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
macros: $(B)/3_macros.odb
pins: $(B)/4_pins.odb
pdn: $(B)/5_pdn.odb
place: $(B)/6_place.odb
scan: $(B)/7_scan.odb
cts: $(B)/8_cts.odb
grt: $(B)/9_grt.odb
route: $(B)/10_route.odb
eco: $(B)/10_eco.odb
finish: $(B)/11_finish.odb
gds: $(B)/final.gds
abstract: $(B)/$(LEVEL).lef

# stage inputs
SYNTH_INPUTS := flow/synth.tcl flow/common.mk flow/$(LEVEL).mk $(RTL_FILES) $(BLACKBOX_RTL_FILES) $(SRAM_LIBS_SLOW)
STAGE_INPUTS := $(FLOW_SCRIPTS) $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS_SLOW)

# run one stage: stamp its inputs, then the tool only when the stamp changed
$(B)/%.stamp: FORCE
	@flow/stamp.sh $@ $(filter-out FORCE, $^)

$(B)/1_synth.stamp: $(SYNTH_INPUTS)
$(B)/1_synth.v: $(B)/1_synth.stamp
	@mkdir -p $(B)/logs $(B)/reports
	@echo "flow: $(LEVEL) synthesis"
	TMPDIR=/tmp STAGE_DIR=$(B)/reports STAGE_OUT=$@.tmp yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl
	@mv $@.tmp $@

define openroad_stage
$(B)/$(1).stamp: $(2) flow/$(3).tcl $(STAGE_INPUTS) $(4)
$(B)/$(1).odb: $(B)/$(1).stamp
	@mkdir -p $(B)/logs $(B)/reports
	@echo "flow: $(LEVEL) $(3)"
	STAGE_IN=$(2) STAGE_OUT=$$@.tmp STAGE=$(1) $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(B)/logs/$(1).log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	@mv $$@.tmp $$@
endef

SHELL := /bin/bash
$(eval $(call openroad_stage,2_floorplan,$(B)/1_synth.v,floorplan,))
$(eval $(call openroad_stage,3_macros,$(B)/2_floorplan.odb,macros,))
$(eval $(call openroad_stage,4_pins,$(B)/3_macros.odb,pins,))
$(eval $(call openroad_stage,5_pdn,$(B)/4_pins.odb,pdn,$(if $(TAPS_FILE),$(TAPS_FILE) flow/taps_check.tcl)))
$(eval $(call openroad_stage,6_place,$(B)/5_pdn.odb,place,))
$(eval $(call openroad_stage,7_scan,$(B)/6_place.odb,scan,))
$(eval $(call openroad_stage,8_cts,$(B)/7_scan.odb,cts,flow/corners.tcl $(CLOCK_INSERTION_FILE)))
$(eval $(call openroad_stage,9_grt,$(B)/8_cts.odb,grt,flow/corners.tcl))
$(eval $(call openroad_stage,10_route,$(B)/9_grt.odb,route,flow/corners.tcl))
$(eval $(call openroad_stage,10_eco,$(B)/10_route.odb,eco,flow/corners.tcl $(B)/eco_spef.sha $(CLOCK_INSERTION_FILE)))
$(eval $(call openroad_stage,11_finish,$(B)/10_eco.odb,finish,flow/corners.tcl $(CLOCK_INSERTION_FILE)))

# Sign-off parasitics of the routed level for the ECO stage
# Sign-off reads each level's final.odb under its build folder, so a folder of
# links puts 10_route.odb in that place. Its verdict is ignored here, because
# the ECO exists to mend what fails, and the SPEF files are checked instead.
# Their date line is left out of the hash, so that a new run of the same
# layout does not redo the ECO.
ECO_IN := $(B)/eco_in
ECO_SIGNOFF := $(B)/eco_signoff
export ECO_SPEF_DIR := $(abspath $(ECO_SIGNOFF))/parasitics
$(B)/eco_spef.sha: $(B)/10_route.odb $(SDC_FILE) signoff/$(LEVEL).toml
	@echo "flow: $(LEVEL) sign-off parasitics of 10_route"
	@rm -rf $(ECO_IN) && mkdir -p $(ECO_IN)/$(LEVEL)
	@for level in pea_part pea_top; do \
	  test $$level = $(LEVEL) || ln -s $(abspath $(BUILD))/$$level $(ECO_IN)/$$level; \
	done
	ln -s $(abspath $(B))/10_route.odb $(ECO_IN)/$(LEVEL)/final.odb
	-signoff run signoff/$(LEVEL).toml --only timing -j $(THREADS) -D build=$(abspath $(ECO_IN)) --out $(ECO_SIGNOFF) \
	  > $(B)/logs/10_eco_signoff.log 2>&1
	@files="$$(ls $(ECO_SPEF_DIR)/slow*.spef $(ECO_SPEF_DIR)/fast*.spef)" || exit 1; \
	  grep -hv '^\*DATE' $$files | sha256sum > $@

# GDS of the finished level, with the kit's cells, the SRAMs and the hardened blocks
GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach name, $(MACRO_NAMES), $(KIT_DIR)/sg13g2_sram/gds/$(name).gds) $(BLOCK_GDS)
$(B)/gds.stamp: $(B)/11_finish.odb flow/gds.py $(GDS_FILES) $(MACRO_LEFS)
$(B)/final.gds: $(B)/gds.stamp
	@echo "flow: $(LEVEL) gds"
	GDS_DEF=$(B)/final.def GDS_OUT=$@.tmp GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" GDS_FILES="$(GDS_FILES)" \
	  klayout -b -r flow/gds.py 2>&1 | tee $(B)/logs/12_gds.log; test $${PIPESTATUS[0]} -eq 0
	@mv $@.tmp $@

# abstract of a level: LEF, then each corner's Liberty in a session of its own
ABSTRACT_STAGE ?= 11_finish
$(B)/abstract.stamp: $(B)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(STAGE_INPUTS)
$(B)/$(LEVEL).lef: $(B)/abstract.stamp
	@echo "flow: $(LEVEL) abstract"
	for corner in lef slow typ fast $(if $(CLOCK_INSERTION_CLOCK),insertion insertion_fast); do \
	  STAGE_IN=$(B)/$(ABSTRACT_STAGE).odb VIEW=$$corner $(OPENROAD) flow/abstract.tcl > $(B)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(B)/logs/abstract_$$corner.log; exit 1; }; \
	done

# views of the partition for the top
PART_VIEWS := $(abspath $(BUILD))/pea_part/pea_part.lef $(foreach corner, slow typ fast, $(abspath $(BUILD))/pea_part/pea_part_$(corner).lib)
ifeq ($(LEVEL),pea_top)
$(PART_VIEWS): FORCE
	$(MAKE) pea_part-abstract
$(abspath $(BUILD))/pea_part/final.gds: FORCE
	$(MAKE) pea_part-gds
endif

# layout picture of the placed level, for the documents
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
picture: $(B)/6_place.odb
	STAGE_IN=$(B)/6_place.odb STAGE_OUT=$(B)/6_place.def $(OPENROAD) flow/write_def.tcl
	HIDDEN_LAYERS="TopMetal1 TopMetal2 Metal5 Metal1 Via" LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py $(B)/6_place.def doc/img/$(LEVEL)_placed.png 1600 $(PICTURE_LEFS)

# layout picture of the finished level, signal layers only
routed-picture: $(B)/11_finish.odb
	HIDDEN_LAYERS="TopMetal1 TopMetal2 Via" LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py $(B)/final.def doc/img/$(LEVEL)_routed.png 1600 $(PICTURE_LEFS)

# short run for continuous integration: the partition through placement
ci-flow:
	$(MAKE) pea_part-place

# scan shift simulation of a level's stitched database, outside CI
.PHONY: scan-sim scan-sim-bad
SCAN_SIM := $${PYTHON_EXE:-python3} scripts/scan_sim.py
scan-sim: $(B)/7_scan.odb
	THREADS=$(THREADS) $(SCAN_SIM) $(LEVEL) --build $(BUILD)
ifeq ($(LEVEL),pea_top)
scan-sim: $(BUILD)/pea_part/7_scan.odb
$(BUILD)/pea_part/7_scan.odb: FORCE
	$(MAKE) pea_part-scan
endif

# Break two chains in a copy of the stitched partition, which the simulation must then fail
SCAN_BAD := tests/cases/scan_bad
SCAN_BAD_DIR := $(BUILD)/pea_part/scan_bad
scan-sim-bad: $(BUILD)/pea_part/7_scan.odb
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@scripts/ci_step.sh $(SCAN_BAD_DIR) scan_bad --fails $(SCAN_BAD)/expected -- sh -c '\
	  openroad -python -no_splash $(SCAN_BAD)/damage.py $< $(SCAN_BAD_DIR)/7_scan_bad.odb && \
	  THREADS=$(THREADS) $(SCAN_SIM) pea_part --build $(BUILD) --odb $(SCAN_BAD_DIR)/7_scan_bad.odb --work $(SCAN_BAD_DIR)/sim'
	@scripts/ci_step.sh $(SCAN_BAD_DIR) --summary

# 3x3 filter window time at LANES = 8 and 6, each on a copy of the RTL
.PHONY: lanes8-throughput lanes8-throughput-bad
LANES_RUN := $${PYTHON_EXE:-python3} scripts/lanes_throughput.py --rtl $(RTL_DIR) --threads 4
LANES_DIR := $(BUILD)/lanes_throughput
lanes8-throughput:
	@$(LANES_RUN) --work $(LANES_DIR)

# A wrong expected beat and a gap in the input, which the run at LANES = 6 must fail
LANES_BAD := tests/cases/window_time_bad
lanes8-throughput-bad:
	@mkdir -p $(LANES_DIR)
	@$(LANES_RUN) --lanes 6 --work $(LANES_DIR)/bad --damage $(LANES_BAD)/damage.py > $(LANES_DIR)/bad.log 2>&1; status=$$?; \
	grep '^FAIL ' $(LANES_DIR)/bad.log; \
	$(call expect_failures,$(LANES_DIR)/bad.log,$(LANES_BAD)/expected)

clean:
	rm -rf $(B)

include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
