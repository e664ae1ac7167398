DESIGN := cygnus_ser
BUILD ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -exit -no_splash -threads 4

export FLOW_BUILD := $(BUILD)
export FLOW_HOME

# The platform sets its own list, so the whole list is given here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL := $(sort $(wildcard rtl/*.v))
SDC := flow/constraints/cygnus_ser_func.sdc flow/constraints/cygnus_ser_shift.sdc
LOAD := flow/scripts/load.tcl

SYNTH := $(BUILD)/synth/1_2_yosys.v
FLOORPLAN := $(BUILD)/2_floorplan.odb
TAPS := $(BUILD)/3_taps.odb
PDN := $(BUILD)/3_pdn.odb
GLOBAL_PLACE := $(BUILD)/4_gpl.odb
DETAIL_PLACE := $(BUILD)/5_dpl.odb
PLACED_TIMING := $(BUILD)/reports/5_timing.rpt

.PHONY: synth floorplan place timing-placed ci-flow model cases bench function four-state early ci picture signoff clean FORCE

synth: $(SYNTH)
floorplan: $(PDN)
place: $(DETAIL_PLACE)
timing-placed: $(PLACED_TIMING)

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) flow/config.mk $(SDC),$(DONT_USE_CELLS))

$(BUILD)/stamps/floorplan: FORCE | $(SYNTH)
	$(call stamp,$(SYNTH) $(LOAD) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl)

$(BUILD)/stamps/taps: FORCE | $(FLOORPLAN)
	$(call stamp,$(FLOORPLAN) $(LOAD) flow/scripts/taps.tcl)

$(BUILD)/stamps/pdn: FORCE | $(TAPS)
	$(call stamp,$(TAPS) $(LOAD) flow/scripts/pdn.tcl)

$(BUILD)/stamps/global_place: FORCE | $(PDN)
	$(call stamp,$(PDN) $(LOAD) $(SDC) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl)

$(BUILD)/stamps/detail_place: FORCE | $(GLOBAL_PLACE)
	$(call stamp,$(GLOBAL_PLACE) $(LOAD) $(SDC) flow/scripts/detail_place.tcl)

$(BUILD)/stamps/placed_timing: FORCE | $(DETAIL_PLACE)
	$(call stamp,$(DETAIL_PLACE) $(LOAD) $(SDC) flow/scripts/timing.tcl)

# SYNTHESIS
$(SYNTH): $(BUILD)/stamps/synth
	rm -f $(BUILD)/synth/1_1_yosys_canonicalize.rtlil $(BUILD)/synth/1_2_yosys.v
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(BUILD)) \
	  RESULTS_DIR=$(abspath $(BUILD)/synth) \
	  LOG_DIR=$(abspath $(BUILD)/logs) \
	  REPORTS_DIR=$(abspath $(BUILD)/reports) \
	  OBJECTS_DIR=$(abspath $(BUILD)/objects) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  NUM_CORES=4 \
	  $(abspath $(SYNTH))

# LAYOUT
$(FLOORPLAN): $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(TAPS): $(BUILD)/stamps/taps
	$(OPENROAD) -log $(BUILD)/logs/3_taps.log flow/scripts/taps.tcl

$(PDN): $(BUILD)/stamps/pdn
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/scripts/pdn.tcl

$(GLOBAL_PLACE): $(BUILD)/stamps/global_place
	$(OPENROAD) -log $(BUILD)/logs/4_global_place.log flow/scripts/global_place.tcl

$(DETAIL_PLACE): $(BUILD)/stamps/detail_place
	$(OPENROAD) -log $(BUILD)/logs/5_detail_place.log flow/scripts/detail_place.tcl

$(PLACED_TIMING): $(BUILD)/stamps/placed_timing
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/5_timing.log flow/scripts/timing.tcl

# CHECKS
ci-flow: $(GLOBAL_PLACE)
	CHECK_MODE=func $(OPENROAD) -log $(BUILD)/logs/ci_flow_func.log flow/scripts/ci_flow.tcl
	CHECK_MODE=shift $(OPENROAD) -log $(BUILD)/logs/ci_flow_shift.log flow/scripts/ci_flow.tcl
	$(OPENROAD) -log $(BUILD)/logs/floorplan_check.log checks/floorplan_check.tcl

# MODEL AND BENCH
model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py --out tests/cases

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

four-state:
	checks/four_state.sh

# SIGN-OFF
early: $(GLOBAL_PLACE)
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_PLACE) --out build/signoff/early

ci: model function four-state ci-flow early

# The placement picture in runs/ comes from this target.
picture: $(DETAIL_PLACE)
	@mkdir -p $(BUILD)/reports
	PICTURE_ODB=$(DETAIL_PLACE) PICTURE_BOXES=$(BUILD)/reports/boxes.txt $(OPENROAD) -log $(BUILD)/logs/picture.log flow/scripts/dump_boxes.tcl
	$${PYTHON_EXE:-python3} flow/scripts/layout_picture.py $(BUILD)/reports/boxes.txt runs/placed.png

signoff: $(PLACED_TIMING)
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)
