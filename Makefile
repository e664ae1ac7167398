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
CLOCK_TREE := $(BUILD)/6_1_tree.odb
CLOCK_REPAIR := $(BUILD)/6_cts.odb
GLOBAL_ROUTE := $(BUILD)/7_grt.odb
DETAIL_ROUTE := $(BUILD)/8_drt.odb
ROUTE_REPAIR := $(BUILD)/8_repair.odb
FINAL := $(BUILD)/final/6_final.odb
GDS := $(BUILD)/final/6_final.gds

.PHONY: synth floorplan place timing-placed cts route route-repair final gds scan-shift sources figures idle-power ci-flow model cases bench function four-state early ci picture signoff clean FORCE

synth: $(SYNTH)
floorplan: $(PDN)
place: $(DETAIL_PLACE)
timing-placed: $(PLACED_TIMING)
cts: $(CLOCK_REPAIR)
route: $(DETAIL_ROUTE)
route-repair: $(ROUTE_REPAIR)
final: $(FINAL)
gds: $(GDS)

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates.
# Each write goes through a temporary file of its own and a rename, so that the nested runs inside
# make signoff, which only check the first stepping's stamps, never see a stamp half written.
define stamp
@mkdir -p $(@D)
@tmp=$@.new.$$$$; \
if sha256sum $(1) > $$tmp && echo '$(2)' >> $$tmp; then :; else rm -f $$tmp; exit 1; fi; \
if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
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

$(BUILD)/stamps/clock_tree: FORCE | $(DETAIL_PLACE)
	$(call stamp,$(DETAIL_PLACE) $(LOAD) $(SDC) flow/scripts/clock_tree.tcl)

$(BUILD)/stamps/clock_repair: FORCE | $(CLOCK_TREE)
	$(call stamp,$(CLOCK_TREE) $(LOAD) $(SDC) flow/scripts/clock_repair.tcl flow/scripts/sram_taps.tcl flow/scripts/sram_clock.tcl)

$(BUILD)/stamps/global_route: FORCE | $(CLOCK_REPAIR)
	$(call stamp,$(CLOCK_REPAIR) $(LOAD) $(SDC) flow/scripts/global_route.tcl)

$(BUILD)/stamps/detail_route: FORCE | $(GLOBAL_ROUTE)
	$(call stamp,$(GLOBAL_ROUTE) $(LOAD) flow/scripts/detail_route.tcl)

$(BUILD)/stamps/route_repair: FORCE | $(DETAIL_ROUTE)
	$(call stamp,$(DETAIL_ROUTE) $(LOAD) $(SDC) flow/scripts/view_extract.tcl flow/scripts/route_repair.tcl flow/scripts/sram_clock.tcl flow/scripts/clock_network.tcl)

$(BUILD)/stamps/final: FORCE | $(ROUTE_REPAIR)
	$(call stamp,$(ROUTE_REPAIR) $(LOAD) flow/scripts/finish.tcl)

$(BUILD)/stamps/gds: FORCE | $(FINAL)
	$(call stamp,$(FINAL))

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

$(CLOCK_TREE): $(BUILD)/stamps/clock_tree
	$(OPENROAD) -log $(BUILD)/logs/6_1_tree.log flow/scripts/clock_tree.tcl

$(CLOCK_REPAIR): $(BUILD)/stamps/clock_repair
	$(OPENROAD) -log $(BUILD)/logs/6_2_repair.log flow/scripts/clock_repair.tcl

$(GLOBAL_ROUTE): $(BUILD)/stamps/global_route
	$(OPENROAD) -log $(BUILD)/logs/7_global_route.log flow/scripts/global_route.tcl

# The router takes twelve threads of its own.
$(DETAIL_ROUTE): $(BUILD)/stamps/detail_route
	$(OPENROAD) -log $(BUILD)/logs/8_detail_route.log flow/scripts/detail_route.tcl

# The last violations after detailed route are repaired on the routed database by Vt swaps, which
# need no new wires. It also trims the SRAM clock lead.
$(ROUTE_REPAIR): $(BUILD)/stamps/route_repair
	@mkdir -p $(BUILD)/reports
	VIEW_ODB=$(DETAIL_ROUTE) VIEW_SPEF=$(BUILD)/reports/route_repair.spef \
	  $(OPENROAD) -log $(BUILD)/logs/8_extract.log flow/scripts/view_extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/8_route_repair.log flow/scripts/route_repair.tcl

$(FINAL): $(BUILD)/stamps/final
	$(OPENROAD) -log $(BUILD)/logs/9_finish.log flow/scripts/finish.tcl

# The stream merges the kit's cell layouts into the routed DEF. The SRAMs have no layout of their own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach name,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(name).lef)

# $(1) is the build folder of a stepping.
define stream_gds
	@mkdir -p $(1)/objects
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(abspath $(1)/objects/klayout.lyt) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(1)/final)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(abspath $(1)/final/6_final.def) -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(abspath $(1)/final/6_final.gds) -rd tech_file=$(abspath $(1)/objects/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/10_gds.log 2>&1 || (tail -20 $(1)/logs/10_gds.log; false)
endef

$(GDS): $(BUILD)/stamps/gds
	$(call stream_gds,$(BUILD))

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

ci: model function four-state ci-flow early eco-route-test

# The placement picture in runs/ comes from this target.
picture: $(DETAIL_PLACE)
	@mkdir -p $(BUILD)/reports
	PICTURE_ODB=$(DETAIL_PLACE) PICTURE_BOXES=$(BUILD)/reports/boxes.txt $(OPENROAD) -log $(BUILD)/logs/picture.log flow/scripts/dump_boxes.tcl
	$${PYTHON_EXE:-python3} flow/scripts/layout_picture.py $(BUILD)/reports/boxes.txt runs/placed.png

scan-shift: $(FINAL)
	checks/scan_shift.sh

# The feed points follow the final M7 straps. A changed file is a change to commit.
sources: $(FINAL)
	$(OPENROAD) -log $(BUILD)/logs/power_sources.log flow/scripts/power_sources.tcl
	git diff --exit-code signoff/$(DESIGN).sources.toml

# The figures read the sign-off run's extracted parasitics.
figures: $(FINAL)
	FIGURES_OUT=$(BUILD)/figures FIGURES_SPEF_SS=build/signoff/$(DESIGN)/parasitics/SS.spef \
	  FIGURES_SPEF_FF=build/signoff/$(DESIGN)/parasitics/FF.spef $(OPENROAD) -log $(BUILD)/logs/figures.log checks/layout_figures.tcl

idle-power: $(FINAL)
	checks/idle_power.sh

# Every check runs, the second stepping's too, and the target fails if any of them failed. A release
# run records its figures with SIGNOFF_ARGS=--record. The first stepping's signoff run goes first on
# its own: it took about 17 GB at its peak in run r23, and beside the second stepping's incremental
# route (about 32 GB) it overruns the machine's 47 GB (r23 had to pause the route for it). The
# project's own checks on the first stepping (under 4 GB in r23) then run beside the second
# stepping's build and sign-off (-j2), and -k keeps one branch going when the other fails.
SIGNOFF_ARGS ?=

signoff: $(GDS)
	status=0; \
	$(MAKE) --no-print-directory sources || status=1; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target base-checks eco-signoff || status=1; \
	exit $$status

# The project's own checks on the first stepping. The figures and idle power read the SPEF of the
# signoff run above.
.PHONY: base-checks
base-checks: $(FINAL)
	status=0; \
	checks/four_state.sh || status=1; \
	checks/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory figures || status=1; \
	checks/idle_power.sh || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# THE SECOND STEPPING AND THE HAND-OFF VIEWS
include eco/eco.mk
include flow/views.mk

# SRAM MARGINS
# Each SRAM's slack in both steppings as signed off, with the lead chains 5% slow and 5% fast against
# the register branches, and with the SRAM models scaled to the corner, from the signoff runs' SPEF.
# A session is one case and corner (about 2.2 GB and under two minutes in run r23). The summary fails
# on a slack that is not positive in the first three cases and lists the fourth.
MARGINS_RUN ?= unnamed
MARGIN_CASES := nominal chain_slow chain_fast sram_corner
MARGIN_REPORTS := $(foreach stepping,$(BUILD) $(ECO_BUILD),$(foreach case,$(MARGIN_CASES),$(foreach corner,SS FF,\
  build/margins/$(notdir $(stepping))/$(case)_$(corner).txt)))

.PHONY: margins
margins:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target $(MARGIN_REPORTS) || status=1; \
	python3 checks/sram_margins.py summary --out build/margins/summary.txt --rst build/margins/summary.rst \
	  $(MARGIN_REPORTS) || status=1; \
	exit $$status

# $(1) is the stepping's build folder and $(2) its functional SDC.
define sram_margins
	@mkdir -p $(@D)
	name=$(basename $(@F)); \
	MARGINS_ODB=$(1)/final/6_final.odb MARGINS_SDC=$(2) MARGINS_CORNER=$${name##*_} MARGINS_CASE=$${name%_*} \
	  MARGINS_SPEF=build/signoff/$(notdir $(1))/parasitics/$${name##*_}.spef MARGINS_DESIGN=$(notdir $(1)) \
	  MARGINS_FIGURES=$(wildcard $(1)/figures/figures.txt) MARGINS_RUN=$(MARGINS_RUN) MARGINS_OUT=$@ \
	  $(OPENROAD) -log $(@D)/$$name.log checks/sram_margins.tcl
endef

build/margins/$(notdir $(BUILD))/%.txt: $(FINAL) FORCE
	$(call sram_margins,$(BUILD),flow/constraints/$(DESIGN)_func.sdc)

build/margins/$(notdir $(ECO_BUILD))/%.txt: $(ECO_FINAL) FORCE
	$(call sram_margins,$(ECO_BUILD),$(firstword $(ECO_SDC)))

# CLOCK UNCERTAINTY BUDGET
# Supply-induced jitter on every clock path of both steppings at SS: the kit's buffers simulated in
# ngspice for a supply step, each path's cell delays from the signoff run's SPEF, and the step from
# the signoff run's static IR analysis plus the chip's share (the plan, Clock uncertainty).
.PHONY: clock-budget
clock-budget: $(FINAL) $(ECO_FINAL)
	@mkdir -p build/clock_budget
	python3 checks/clock_budget/chain_decks.py --out build/clock_budget/rates.txt
	status=0; \
	for stepping in $(BUILD) $(ECO_BUILD); do \
	  name=$$(basename $$stepping); \
	  sdc=flow/constraints/$(DESIGN)_func.sdc; [ $$name = $(DESIGN) ] || sdc=$(firstword $(ECO_SDC)); \
	  BUDGET_ODB=$$stepping/final/6_final.odb BUDGET_SDC=$$sdc BUDGET_SPEF=build/signoff/$$name/parasitics/SS.spef \
	    BUDGET_OUT=build/clock_budget/$$name.paths.txt \
	    $(OPENROAD) -log build/clock_budget/$$name.paths.log checks/clock_budget/clock_paths.tcl > /dev/null || status=1; \
	  python3 checks/clock_budget/supply_budget.py --paths build/clock_budget/$$name.paths.txt \
	    --rates build/clock_budget/rates.txt --ir build/signoff/$$name/ir > build/clock_budget/$$name.txt || status=1; \
	  echo "$$name:"; cat build/clock_budget/$$name.txt; \
	done; \
	exit $$status
