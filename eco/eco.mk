# SECOND STEPPING
# A timing ECO on the base's routed database, the first stepping's last routed round
# ($(FINISH_INPUT)). The base's repair stage swaps Vt first, then
# eco/eco_route.tcl buffers and sizes and routes the nets it changed, in three rounds: each later
# round reads a fresh extraction of the round before, and writes it through unchanged when nothing
# is left.
ECO_BUILD := $(BUILD)_eco
ECO_SDC := eco/cygnus_ser_eco_func.sdc eco/cygnus_ser_eco_shift.sdc
ECO_VT := $(ECO_BUILD)/8_vt.odb
ECO_SPEF := $(ECO_BUILD)/reports/route_repair.spef
ECO_ROUND_1 := $(ECO_BUILD)/8_eco_1.odb
ECO_ROUND_2 := $(ECO_BUILD)/8_eco_2.odb
ECO_REPAIR := $(ECO_BUILD)/8_repair.odb
ECO_CLEAN := $(ECO_BUILD)/8_clean.odb
ECO_SPLIT := $(ECO_BUILD)/8_split.odb
ECO_FINAL := $(ECO_BUILD)/final/6_final.odb
ECO_GDS := $(ECO_BUILD)/final/6_final.gds

.PHONY: eco eco-changes eco-signoff eco-route-test

eco: $(ECO_GDS)

$(ECO_BUILD)/stamps/eco: FORCE | $(FINISH_INPUT)
	$(call stamp,$(FINISH_INPUT) $(LOAD) $(SDC) $(ECO_SDC) eco/eco.tcl flow/scripts/view_extract.tcl flow/scripts/route_repair.tcl flow/scripts/sram_clock.tcl flow/scripts/clock_network.tcl)

$(ECO_BUILD)/stamps/eco_route: FORCE | $(ECO_VT)
	$(call stamp,$(ECO_VT) $(ECO_SPEF) $(LOAD) $(SDC) $(ECO_SDC) eco/eco_route.tcl flow/scripts/route_layers.tcl flow/scripts/port_nets.tcl eco/eco_access.tcl eco/pin_access.tcl eco/detail_route.tcl flow/scripts/clock_network.tcl)

$(ECO_BUILD)/stamps/eco_route_2: FORCE | $(ECO_ROUND_1)
	$(call stamp,$(ECO_ROUND_1) $(LOAD) $(SDC) $(ECO_SDC) eco/eco_route.tcl flow/scripts/route_layers.tcl flow/scripts/port_nets.tcl eco/eco_access.tcl eco/pin_access.tcl eco/detail_route.tcl flow/scripts/clock_network.tcl flow/scripts/view_extract.tcl)

$(ECO_BUILD)/stamps/eco_route_3: FORCE | $(ECO_ROUND_2)
	$(call stamp,$(ECO_ROUND_2) $(LOAD) $(SDC) $(ECO_SDC) eco/eco_route.tcl flow/scripts/route_layers.tcl flow/scripts/port_nets.tcl eco/eco_access.tcl eco/pin_access.tcl eco/detail_route.tcl flow/scripts/clock_network.tcl flow/scripts/view_extract.tcl)

$(ECO_BUILD)/stamps/clean: FORCE | $(ECO_REPAIR)
	$(call stamp,$(ECO_REPAIR) $(LOAD) eco/route_clean.tcl flow/scripts/route_layers.tcl eco/eco_access.tcl eco/detail_route.tcl)

$(ECO_BUILD)/stamps/split: FORCE | $(ECO_CLEAN)
	$(call stamp,$(ECO_CLEAN) $(LOAD) $(SDC) $(ECO_SDC) eco/load_split.tcl eco/route_clean.tcl flow/scripts/route_layers.tcl flow/scripts/clock_network.tcl eco/eco_access.tcl eco/pin_access.tcl eco/detail_route.tcl flow/scripts/view_extract.tcl)

$(ECO_BUILD)/stamps/final: FORCE | $(ECO_SPLIT)
	$(call stamp,$(ECO_SPLIT) $(LOAD) flow/scripts/finish.tcl)

$(ECO_BUILD)/stamps/gds: FORCE | $(ECO_FINAL)
	$(call stamp,$(ECO_FINAL))

$(ECO_VT): $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	VIEW_ODB=$(FINISH_INPUT) VIEW_SPEF=$(ECO_SPEF) \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/8_extract.log flow/scripts/view_extract.tcl
	ECO_BASE_ODB=$(FINISH_INPUT) FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/8_eco.log eco/eco.tcl

# Buffers and sizes what the Vt swaps left, and routes the changed nets. The router's pin access
# runs first in a session of its own (about 4 minutes, under 1 GB), and so does each attempt of the
# route (eco/detail_route.tcl), from a database that this stage writes. The router takes eight
# threads, and each incremental route needs about 30 GB: nothing else large may run beside it.
$(ECO_ROUND_1): $(ECO_BUILD)/stamps/eco_route
	FLOW_BUILD=$(ECO_BUILD) ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_REPORTS=$(ECO_BUILD)/reports/round_1 \
	  $(HEAVY) $(OPENROAD) -log $(ECO_BUILD)/logs/8_eco_route_1.log eco/eco_route.tcl

# Each later round sees the round before's buffers with their routed wires. Rerouting moves the
# neighbours' coupling: on r20 the first round left 4 pins over 75 ps by the fresh extraction, all on
# nets it had not touched (up to 79.3 ps at an SRAM's write-data pin), and the second round 1.
# $(1) is the round before and $(2) this round.
define eco_round
	VIEW_ODB=$(ECO_BUILD)/8_eco_$(1).odb VIEW_SPEF=$(ECO_BUILD)/reports/eco_$(1).spef \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/8_extract_$(1).log flow/scripts/view_extract.tcl
	FLOW_BUILD=$(ECO_BUILD) ECO_ROUTE_INPUT=$(ECO_BUILD)/8_eco_$(1).odb \
	  ECO_ROUTE_SPEF=$(ECO_BUILD)/reports/eco_$(1).spef ECO_ROUTE_OUTPUT=$@ \
	  ECO_ROUTE_REPORTS=$(ECO_BUILD)/reports/round_$(2) \
	  $(HEAVY) $(OPENROAD) -log $(ECO_BUILD)/logs/8_eco_route_$(2).log eco/eco_route.tcl
endef

$(ECO_ROUND_2): $(ECO_BUILD)/stamps/eco_route_2
	$(call eco_round,1,2)

$(ECO_REPAIR): $(ECO_BUILD)/stamps/eco_route_3
	$(call eco_round,2,3)

# The router's markers left by the last round that routed are routed again (eco/route_clean.tcl);
# with none, the database goes through unchanged.
$(ECO_CLEAN): $(ECO_BUILD)/stamps/clean
	CLEAN_INPUT=$(ECO_REPAIR) CLEAN_OUTPUT=$@ CLEAN_REPORTS=$(ECO_BUILD)/reports/clean \
	  $(HEAVY) $(OPENROAD) -log $(ECO_BUILD)/logs/8_clean.log eco/route_clean.tcl

# Loads that the extraction of the cleaned database puts over the transition limit are split
# (eco/load_split.tcl); with none, the database goes through unchanged.
$(ECO_SPLIT): $(ECO_BUILD)/stamps/split
	VIEW_ODB=$(ECO_CLEAN) VIEW_SPEF=$(ECO_BUILD)/reports/clean.spef \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/8_extract_clean.log flow/scripts/view_extract.tcl
	SPLIT_INPUT=$(ECO_CLEAN) SPLIT_SPEF=$(ECO_BUILD)/reports/clean.spef SPLIT_SDC=eco/$(DESIGN)_eco_func.sdc \
	  SPLIT_OUTPUT=$@ SPLIT_REPORTS=$(ECO_BUILD)/reports/split \
	  $(HEAVY) $(OPENROAD) -log $(ECO_BUILD)/logs/8_split.log eco/load_split.tcl

$(ECO_FINAL): $(ECO_BUILD)/stamps/final
	FLOW_BUILD=$(ECO_BUILD) FINISH_INPUT=$(ECO_SPLIT) $(OPENROAD) -log $(ECO_BUILD)/logs/9_finish.log flow/scripts/finish.tcl

$(ECO_GDS): $(ECO_BUILD)/stamps/gds
	$(call stream_gds,$(ECO_BUILD))

# CHECKS
# The route retry and the pin access check, on a small routed block of their own.
eco-route-test:
	@mkdir -p $(ECO_BUILD)/route_test
	RETRY_WORK=$(ECO_BUILD)/route_test timeout 600 $(OPENROAD) -log $(ECO_BUILD)/route_test/route_retry.log \
	  tests/eco_route/route_retry.tcl

eco-changes: $(ECO_FINAL)
	ECO_BASE_ODB=$(FINAL) ECO_ODB=$(ECO_FINAL) ECO_CHANGES_OUT=$(ECO_BUILD)/reports/eco_changes.txt \
	  timeout 600 $(OPENROAD) -log $(ECO_BUILD)/logs/eco_changes.log checks/eco_changes.tcl

# Both run, and the target fails if either failed.
eco-signoff: $(ECO_GDS)
	status=0; \
	$(HEAVY) signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_eco || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	exit $$status
