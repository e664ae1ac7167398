DESIGN := cygnus_ser
COMPACT := cygnus_ser_compact
# The level that the layout targets build: the first stepping, or with LEVEL=$(COMPACT) the compact
# derivative (make compact, make compact-place and the like). Its settings are flow/levels/$(LEVEL).tcl.
LEVEL ?= $(DESIGN)
BUILD ?= build/$(LEVEL)
# Every level starts from the first stepping's synthesis.
SYNTH_BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -exit -no_splash -threads 4

export FLOW_BUILD := $(BUILD)
export FLOW_LEVEL := $(LEVEL)
export FLOW_HOME

# The platform sets its own list, so the whole list is given here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL := $(sort $(wildcard rtl/*.v))
# The level's SDCs by mode, func first. The stamps take the first stepping's too, which the
# compact's source.
DESIGN_SDC := flow/constraints/$(DESIGN)_func.sdc flow/constraints/$(DESIGN)_shift.sdc
SDC := flow/constraints/$(LEVEL)_func.sdc flow/constraints/$(LEVEL)_shift.sdc
SDC_FILES := $(sort $(SDC) $(DESIGN_SDC))
LOAD := flow/scripts/load.tcl flow/scripts/level.tcl flow/levels/$(LEVEL).tcl

SYNTH := $(SYNTH_BUILD)/synth/1_2_yosys.v
export FLOW_SYNTH := $(SYNTH)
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
# After the route repair, every level's flow splits long routed loads, its own clock tree's included,
# and buffers port nets in three routed rounds, as the second stepping's rounds do (see ROUTED ROUNDS
# below). The second stepping starts from the first stepping's last round.
FINISH_INPUT := $(BUILD)/8_round_3.odb
# The compact ends with a port margin stage after its rounds (see PORT MARGIN below).
ifeq ($(LEVEL),$(COMPACT))
FINISH_INPUT := $(BUILD)/8_margin.odb
endif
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

$(SYNTH_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) flow/config.mk $(DESIGN_SDC),$(DONT_USE_CELLS))

$(BUILD)/stamps/floorplan: FORCE | $(SYNTH)
	$(call stamp,$(SYNTH) $(LOAD) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl)

$(BUILD)/stamps/taps: FORCE | $(FLOORPLAN)
	$(call stamp,$(FLOORPLAN) $(LOAD) flow/scripts/taps.tcl)

$(BUILD)/stamps/pdn: FORCE | $(TAPS)
	$(call stamp,$(TAPS) $(LOAD) flow/scripts/pdn.tcl)

$(BUILD)/stamps/global_place: FORCE | $(PDN)
	$(call stamp,$(PDN) $(LOAD) $(SDC_FILES) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl)

$(BUILD)/stamps/detail_place: FORCE | $(GLOBAL_PLACE)
	$(call stamp,$(GLOBAL_PLACE) $(LOAD) $(SDC_FILES) flow/scripts/detail_place.tcl flow/scripts/port_nets.tcl)

$(BUILD)/stamps/placed_timing: FORCE | $(DETAIL_PLACE)
	$(call stamp,$(DETAIL_PLACE) $(LOAD) $(SDC_FILES) flow/scripts/timing.tcl)

$(BUILD)/stamps/clock_tree: FORCE | $(DETAIL_PLACE)
	$(call stamp,$(DETAIL_PLACE) $(LOAD) $(SDC_FILES) flow/scripts/clock_tree.tcl)

$(BUILD)/stamps/clock_repair: FORCE | $(CLOCK_TREE)
	$(call stamp,$(CLOCK_TREE) $(LOAD) $(SDC_FILES) flow/scripts/clock_repair.tcl flow/scripts/sram_taps.tcl flow/scripts/sram_clock.tcl flow/scripts/port_nets.tcl flow/scripts/clock_network.tcl)

$(BUILD)/stamps/global_route: FORCE | $(CLOCK_REPAIR)
	$(call stamp,$(CLOCK_REPAIR) $(LOAD) $(SDC_FILES) flow/scripts/global_route.tcl flow/scripts/route_layers.tcl flow/scripts/port_nets.tcl flow/scripts/clock_network.tcl)

$(BUILD)/stamps/detail_route: FORCE | $(GLOBAL_ROUTE)
	$(call stamp,$(GLOBAL_ROUTE) $(LOAD) flow/scripts/detail_route.tcl)

$(BUILD)/stamps/route_repair: FORCE | $(DETAIL_ROUTE)
	$(call stamp,$(DETAIL_ROUTE) $(LOAD) $(SDC_FILES) flow/scripts/view_extract.tcl flow/scripts/route_repair.tcl flow/scripts/sram_clock.tcl flow/scripts/clock_network.tcl)

$(BUILD)/stamps/final: FORCE | $(FINISH_INPUT)
	$(call stamp,$(FINISH_INPUT) $(LOAD) flow/scripts/finish.tcl)

$(BUILD)/stamps/gds: FORCE | $(FINAL)
	$(call stamp,$(FINAL))

# SYNTHESIS
$(SYNTH): $(SYNTH_BUILD)/stamps/synth
	rm -f $(SYNTH_BUILD)/synth/1_1_yosys_canonicalize.rtlil $(SYNTH_BUILD)/synth/1_2_yosys.v
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(SYNTH_BUILD)) \
	  RESULTS_DIR=$(abspath $(SYNTH_BUILD)/synth) \
	  LOG_DIR=$(abspath $(SYNTH_BUILD)/logs) \
	  REPORTS_DIR=$(abspath $(SYNTH_BUILD)/reports) \
	  OBJECTS_DIR=$(abspath $(SYNTH_BUILD)/objects) \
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
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/6_1_tree.log flow/scripts/clock_tree.tcl

$(CLOCK_REPAIR): $(BUILD)/stamps/clock_repair
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/6_2_repair.log flow/scripts/clock_repair.tcl

$(GLOBAL_ROUTE): $(BUILD)/stamps/global_route
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/7_global_route.log flow/scripts/global_route.tcl

# The router takes twelve threads of its own.
$(DETAIL_ROUTE): $(BUILD)/stamps/detail_route
	@mkdir -p build $(BUILD)/reports
	$(HEAVY) $(OPENROAD) -log $(BUILD)/logs/8_detail_route.log flow/scripts/detail_route.tcl

# The last violations after detailed route are repaired on the routed database by Vt swaps, which
# need no new wires. It also trims the SRAM clock lead.
$(ROUTE_REPAIR): $(BUILD)/stamps/route_repair
	@mkdir -p $(BUILD)/reports
	VIEW_ODB=$(DETAIL_ROUTE) VIEW_SPEF=$(BUILD)/reports/route_repair.spef \
	  $(OPENROAD) -log $(BUILD)/logs/8_extract.log flow/scripts/view_extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/8_route_repair.log flow/scripts/route_repair.tcl

$(FINAL): $(BUILD)/stamps/final
	FINISH_INPUT=$(FINISH_INPUT) $(OPENROAD) -log $(BUILD)/logs/9_finish.log flow/scripts/finish.tcl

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

# ROUTED ROUNDS
# The second stepping's buffering and sizing on the routed database (eco/eco_route.tcl), in three
# rounds on the level's own repaired route, each with the level's constraints and a fresh
# extraction of the round before. A round with nothing left writes its input through unchanged.
# The first round reads the extraction of the route repair's input, whose wires it keeps. The tree
# is still the level's own here (ROUND_OWN_TREE), so a clock load over the limit is split like a
# data load: in run r34 the first stepping's route repair left the south half of frame slot 1's
# gated tree at 72 to 78 ps against the 60 ps clock limit, where the tree builder's root drives
# sixteen tree buffers over 43 um, and the port net of job_data[33] at 110.2 ps (its hold buffer
# 15 um up the crowded west edge).
ROUND_FILES := eco/eco_route.tcl flow/scripts/route_layers.tcl flow/scripts/port_nets.tcl eco/eco_access.tcl eco/pin_access.tcl eco/detail_route.tcl flow/scripts/clock_network.tcl flow/scripts/view_extract.tcl

$(BUILD)/stamps/round_1: FORCE | $(ROUTE_REPAIR)
	$(call stamp,$(ROUTE_REPAIR) $(BUILD)/reports/route_repair.spef $(LOAD) $(SDC_FILES) $(ROUND_FILES))

$(BUILD)/stamps/round_2: FORCE | $(BUILD)/8_round_1.odb
	$(call stamp,$(BUILD)/8_round_1.odb $(LOAD) $(SDC_FILES) $(ROUND_FILES))

$(BUILD)/stamps/round_3: FORCE | $(BUILD)/8_round_2.odb
	$(call stamp,$(BUILD)/8_round_2.odb $(LOAD) $(SDC_FILES) $(ROUND_FILES))

$(BUILD)/8_round_1.odb: $(BUILD)/stamps/round_1
	ECO_ROUTE_INPUT=$(ROUTE_REPAIR) ECO_ROUTE_SPEF=$(BUILD)/reports/route_repair.spef ECO_ROUTE_SDC=$(firstword $(SDC)) \
	  ROUND_OWN_TREE=1 ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_REPORTS=$(BUILD)/reports/round_1 \
	  $(HEAVY) $(OPENROAD) -log $(BUILD)/logs/8_round_1.log eco/eco_route.tcl

$(BUILD)/8_round_2.odb $(BUILD)/8_round_3.odb: $(BUILD)/8_round_%.odb: $(BUILD)/stamps/round_%
	before=$(BUILD)/8_round_$$(expr $* - 1); \
	VIEW_ODB=$$before.odb VIEW_SPEF=$$before.spef \
	  $(OPENROAD) -log $(BUILD)/logs/8_extract_round_$*.log flow/scripts/view_extract.tcl && \
	ECO_ROUTE_INPUT=$$before.odb ECO_ROUTE_SPEF=$$before.spef ECO_ROUTE_SDC=$(firstword $(SDC)) \
	  ROUND_OWN_TREE=1 ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_REPORTS=$(BUILD)/reports/round_$* \
	  $(HEAVY) $(OPENROAD) -log $(BUILD)/logs/8_round_$*.log eco/eco_route.tcl

# PORT MARGIN
# The compact's port paths under 10 ps of setup at SS, counted from the mean register arrival as a
# top counts them, take faster Vt cells of the same size on its last round, by a fresh extraction of
# that round (flow/scripts/port_margin.tcl; the plan, Port margin). Its view corrections add 3 ps to
# its own database's optimism, so each port group needs more than that in the block. The steppings
# have fixed corrections and no such stage.
PORT_MARGIN_PS := 10
$(BUILD)/stamps/port_margin: FORCE | $(BUILD)/8_round_3.odb
	$(call stamp,$(BUILD)/8_round_3.odb $(LOAD) $(SDC_FILES) flow/scripts/view_extract.tcl flow/scripts/port_margin.tcl flow/scripts/clock_network.tcl,$(PORT_MARGIN_PS))

$(BUILD)/8_margin.odb: $(BUILD)/stamps/port_margin
	VIEW_ODB=$(BUILD)/8_round_3.odb VIEW_SPEF=$(BUILD)/8_round_3.spef \
	  $(OPENROAD) -log $(BUILD)/logs/8_extract_margin.log flow/scripts/view_extract.tcl
	@mkdir -p $(BUILD)/reports/port_margin
	awk $(inline_sdc) $(firstword $(SDC)) > $(BUILD)/reports/port_margin/func.sdc
	PORT_MARGIN_INPUT=$(BUILD)/8_round_3.odb PORT_MARGIN_SPEF=$(BUILD)/8_round_3.spef \
	  PORT_MARGIN_SDC=$(BUILD)/reports/port_margin/func.sdc PORT_MARGIN_OUTPUT=$@ PORT_MARGIN_REPORTS=$(BUILD)/reports/port_margin \
	  PORT_MARGIN_PS=$(PORT_MARGIN_PS) $(OPENROAD) -log $(BUILD)/logs/8_port_margin.log flow/scripts/port_margin.tcl

# The compact's layout targets: make compact builds it to GDS, make compact-STAGE runs a stage.
.PHONY: compact
compact:
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) gds

compact-%:
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) $*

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
	signoff run signoff/$(LEVEL).toml --early $(GLOBAL_PLACE) --out build/signoff/early$(subst $(DESIGN),,$(LEVEL))

# CI holds the compact derivative's floorplan as it holds the first stepping's. CI runs with -j2, so
# synthesis, which both levels read, is a prerequisite here.
.PHONY: compact-ci
compact-ci: $(SYNTH)
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) ci-flow early

ci: model function four-state ci-flow early eco-route-test compact-ci

# A trial global route of the detailed placement, to judge an outline before the clock tree.
.PHONY: trial-route
trial-route: $(DETAIL_PLACE) flow/scripts/route_layers.tcl
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/trial_route.log flow/scripts/trial_route.tcl

# The placement picture in runs/ comes from this target.
picture: $(DETAIL_PLACE)
	@mkdir -p $(BUILD)/reports
	PICTURE_ODB=$(DETAIL_PLACE) PICTURE_BOXES=$(BUILD)/reports/boxes.txt $(OPENROAD) -log $(BUILD)/logs/picture.log flow/scripts/dump_boxes.tcl
	$${PYTHON_EXE:-python3} flow/scripts/layout_picture.py $(BUILD)/reports/boxes.txt runs/placed.png

scan-shift: $(FINAL)
	checks/scan_shift.sh

# The feed points follow the final M7 straps. A changed file is a change to commit.
# git diff passes an untracked file, so the file must be tracked first.
sources: $(FINAL)
	$(OPENROAD) -log $(BUILD)/logs/power_sources.log flow/scripts/power_sources.tcl
	git ls-files --error-unmatch signoff/$(LEVEL).sources.toml > /dev/null
	git diff --exit-code signoff/$(LEVEL).sources.toml

# The figures read the sign-off run's extracted parasitics.
figures: $(FINAL)
	FIGURES_OUT=$(BUILD)/figures FIGURES_SPEF_SS=build/signoff/$(LEVEL)/parasitics/SS.spef \
	  FIGURES_SPEF_FF=build/signoff/$(LEVEL)/parasitics/FF.spef $(OPENROAD) -log $(BUILD)/logs/figures.log checks/layout_figures.tcl

idle-power: $(FINAL)
	checks/idle_power.sh

# Every level is built and signed off, every check runs, and the target fails if any of them failed.
# A release run records its figures with SIGNOFF_ARGS=--release. Synthesis goes first, because every
# level reads it. The steppings then run beside the compact derivative (-j2), and -k keeps one branch
# going when the other fails. Memory sets the order: a detailed route takes about 30 GB, the second
# stepping's incremental routes about 32 GB and a signoff run about 17 GB (run r23), against the
# machine's 47 GB, so each of these waits for the heavy lock. The rest, under 10 GB each, runs
# beside them. The hand-off views and the checks that read several levels come last.
SIGNOFF_ARGS ?=
HEAVY := flock $(abspath build)/.heavy.lock

.PHONY: steppings-signoff compact-signoff level-signoff level-checks base-checks
signoff:
	$(MAKE) --no-print-directory synth
	status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=line steppings-signoff compact-signoff || status=1; \
	$(MAKE) --no-print-directory -k views top-timing margins clock-budget || status=1; \
	exit $$status

# The first stepping's project checks run beside the second stepping's build and sign-off.
steppings-signoff:
	status=0; \
	$(MAKE) --no-print-directory level-signoff || status=1; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target level-checks eco-signoff || status=1; \
	exit $$status

compact-signoff:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) level-signoff || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(COMPACT) level-checks port-buffers || status=1; \
	exit $$status

# Each input port's only load is its port buffer, near its pin (the compact derivative).
.PHONY: port-buffers
port-buffers: $(FINAL)
	$(OPENROAD) -log $(BUILD)/logs/port_buffers.log checks/port_buffers.tcl

level-signoff: $(GDS)
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory sources || status=1; \
	$(HEAVY) signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL) || status=1; \
	exit $$status

# The project's own checks on a level. The figures and idle power read the SPEF of its signoff run.
level-checks: $(FINAL)
	status=0; \
	checks/four_state.sh || status=1; \
	checks/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory figures || status=1; \
	checks/idle_power.sh || status=1; \
	exit $$status

base-checks:
	$(MAKE) --no-print-directory LEVEL=$(DESIGN) level-checks

clean:
	rm -rf $(BUILD)

# THE SECOND STEPPING AND THE HAND-OFF VIEWS
include eco/eco.mk
include flow/views.mk

# SRAM MARGINS
# Each SRAM's slack in every stepping as signed off, with the lead chains 5% slow and 5% fast against
# the register branches, and with the SRAM models scaled to the corner, from the signoff runs' SPEF.
# A session is one case and corner (about 2.2 GB and under two minutes in run r23). The summary fails
# on a slack that is not positive in the first three cases and lists the fourth.
MARGINS_RUN ?= unnamed
MARGINS ?= build/margins
MARGINS_JOBS ?= 2
MARGIN_CASES := nominal chain_slow chain_fast sram_corner

# Each stepping's build folder, signoff run and functional SDC. The folders are named rather than
# taken from BUILD, which is the compact's with LEVEL=cygnus_ser_compact, and another run's can be
# given on the command line (for example STEPPING_BUILD_cygnus_ser_compact=FOLDER).
COMPACT_BUILD := build/$(COMPACT)
STEPPING_BUILD_$(DESIGN) ?= build/$(DESIGN)
STEPPING_BUILD_$(DESIGN)_eco ?= build/$(DESIGN)_eco
STEPPING_BUILD_$(COMPACT) ?= $(COMPACT_BUILD)
STEPPING_SIGNOFF_$(DESIGN) ?= build/signoff/$(DESIGN)
STEPPING_SIGNOFF_$(DESIGN)_eco ?= build/signoff/$(DESIGN)_eco
STEPPING_SIGNOFF_$(COMPACT) ?= build/signoff/$(COMPACT)
STEPPING_SDC_$(DESIGN) := flow/constraints/$(DESIGN)_func.sdc
STEPPING_SDC_$(DESIGN)_eco := $(firstword $(ECO_SDC))
STEPPING_SDC_$(COMPACT) := flow/constraints/$(COMPACT)_func.sdc

MARGIN_REPORTS := $(foreach stepping,$(STEPPINGS),$(foreach case,$(MARGIN_CASES),$(foreach corner,SS FF,\
  $(MARGINS)/$(stepping)/$(case)_$(corner).txt)))

.PHONY: margins
margins:
	status=0; \
	$(MAKE) --no-print-directory -k -j$(MARGINS_JOBS) --output-sync=target $(MARGIN_REPORTS) || status=1; \
	python3 checks/sram_margins.py summary --out $(MARGINS)/summary.txt --rst $(MARGINS)/summary.rst \
	  $(MARGIN_REPORTS) || status=1; \
	exit $$status

# $(1) is the stepping.
define sram_margins
$(MARGINS)/$(1)/%.txt: $(STEPPING_BUILD_$(1))/final/6_final.odb FORCE
	@mkdir -p $$(@D)
	name=$$(basename $$(@F)); \
	MARGINS_ODB=$(STEPPING_BUILD_$(1))/final/6_final.odb MARGINS_SDC=$(STEPPING_SDC_$(1)) \
	  MARGINS_CORNER=$$$${name##*_} MARGINS_CASE=$$$${name%_*} \
	  MARGINS_SPEF=$(STEPPING_SIGNOFF_$(1))/parasitics/$$$${name##*_}.spef MARGINS_DESIGN=$(1) \
	  MARGINS_FIGURES=$$(wildcard $(STEPPING_BUILD_$(1))/figures/figures.txt) MARGINS_RUN=$$(MARGINS_RUN) MARGINS_OUT=$$@ \
	  $$(OPENROAD) -log $$(@D)/$$$$name.log checks/sram_margins.tcl
endef

$(foreach stepping,$(DESIGN) $(DESIGN)_eco $(COMPACT),$(eval $(call sram_margins,$(stepping))))

# CLOCK UNCERTAINTY BUDGET
# Supply-induced jitter on every clock path of each stepping at SS: the kit's buffers simulated in
# ngspice for a supply step, each path's cell delays from the signoff run's SPEF, and the step from
# the signoff run's static IR analysis plus the chip's share (the plan, Clock uncertainty). The
# steppings' folders are those of SRAM MARGINS.
CLOCK_BUDGET ?= build/clock_budget

.PHONY: clock-budget
clock-budget: $(foreach stepping,$(STEPPINGS),$(STEPPING_BUILD_$(stepping))/final/6_final.odb)
	@mkdir -p $(CLOCK_BUDGET)
	python3 checks/clock_budget/chain_decks.py --out $(CLOCK_BUDGET)/rates.txt
	status=0; \
	set -- $(foreach stepping,$(STEPPINGS),$(stepping) $(STEPPING_BUILD_$(stepping)) $(STEPPING_SIGNOFF_$(stepping)) $(STEPPING_SDC_$(stepping))); \
	while [ $$# -ge 4 ]; do \
	  name=$$1 build=$$2 signoff=$$3 sdc=$$4; \
	  shift 4; \
	  BUDGET_ODB=$$build/final/6_final.odb BUDGET_SDC=$$sdc BUDGET_SPEF=$$signoff/parasitics/SS.spef \
	    BUDGET_OUT=$(CLOCK_BUDGET)/$$name.paths.txt \
	    $(OPENROAD) -log $(CLOCK_BUDGET)/$$name.paths.log checks/clock_budget/clock_paths.tcl > /dev/null || status=1; \
	  python3 checks/clock_budget/supply_budget.py --paths $(CLOCK_BUDGET)/$$name.paths.txt \
	    --rates $(CLOCK_BUDGET)/rates.txt --ir $$signoff/ir > $(CLOCK_BUDGET)/$$name.txt || status=1; \
	  echo "$$name:"; cat $(CLOCK_BUDGET)/$$name.txt; \
	done; \
	exit $$status
