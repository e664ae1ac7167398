# STEPPINGS
# A stepping names the folder of its 6_final.odb and 6_final.gds, and its func and shift SDCs in that order.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
ECO_BUILD ?= build/$(DESIGN)_eco

VIEW_FINAL_$(DESIGN) ?= $(BUILD)/final
VIEW_SDC_$(DESIGN) ?= $(SDC)
VIEW_FINAL_$(DESIGN)_eco ?= $(ECO_BUILD)/final
VIEW_SDC_$(DESIGN)_eco ?= eco/$(DESIGN)_eco_func.sdc eco/$(DESIGN)_eco_shift.sdc

# HAND-OFF VIEWS
.PHONY: views views-base views-eco

views: $(VIEW_FINAL_$(DESIGN))/6_final.odb $(VIEW_FINAL_$(DESIGN)_eco)/6_final.odb views-base views-eco
views-base: $(VIEWS)/$(DESIGN)/check.rpt
views-eco: $(VIEWS)/$(DESIGN)_eco/check.rpt

# $(1) is the stepping, $(2) its view folder, $(3) its final folder, $(4) and $(5) its SDCs.
define stepping_views
$(2)/$(1).odb: $(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# A stepping's SDC that sources the base's is written out whole, so that the view stands alone.
$(2)/$(1)_func.sdc: $(4)
	@mkdir -p $$(@D)
	awk '/^source flow\/constraints\//{while ((getline line < $$$$2) > 0) print line; next} {print}' $$< > $$@

$(2)/$(1)_shift.sdc: $(5)
	@mkdir -p $$(@D)
	awk '/^source flow\/constraints\//{while ((getline line < $$$$2) > 0) print line; next} {print}' $$< > $$@

$(2)/$(1).lef $(2)/$(1).v &: $(3)/6_final.odb $(LOAD) flow/scripts/view_abstract.tcl
	@mkdir -p $(2)/logs
	VIEW_ODB=$(3)/6_final.odb VIEW_LEF=$(2)/$(1).lef VIEW_NETLIST=$(2)/$(1).v \
	  $(OPENROAD) -log $(2)/logs/abstract.log flow/scripts/view_abstract.tcl

$(2)/$(1).pins: $(3)/6_final.odb flow/scripts/pin_order.tcl
	@mkdir -p $(2)/logs
	VIEW_ODB=$(3)/6_final.odb VIEW_PINS=$$@ $(OPENROAD) -log $(2)/logs/pin_order.log flow/scripts/pin_order.tcl

# The kit's extraction rules hold one RC model, so TT and FF take the SS extraction as it is.
$(VIEW_CORNERS:%=$(2)/$(1)_%.spef) &: $(3)/6_final.odb $(LOAD) flow/scripts/view_extract.tcl
	@mkdir -p $(2)/logs
	VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$(2)/$(1)_SS.spef $(OPENROAD) -log $(2)/logs/extract.log flow/scripts/view_extract.tcl
	cp $(2)/$(1)_SS.spef $(2)/$(1)_TT.spef
	cp $(2)/$(1)_SS.spef $(2)/$(1)_FF.spef

# One corner a session. With several loaded, every model takes the slow clock-to-output.
$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(3)/6_final.odb $(4) $(LOAD) flow/scripts/view_timing.tcl flow/scripts/view_sdc.tcl
	VIEW_CORNER=$$* VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$$< VIEW_SDC=$(4) VIEW_LIBRARY=$(1)_$$* VIEW_LIB=$$@ \
	  $(OPENROAD) -log $(2)/logs/timing_$$*.log flow/scripts/view_timing.tcl

$(2)/check.rpt: $(addprefix $(2)/$(1),.odb .gds .lef .v .pins _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib)) \
  flow/scripts/views_check.py
	python3 flow/scripts/views_check.py $(2) $(1) --design $(DESIGN) --report $(2)/logs/check.rpt
	cp $(2)/logs/check.rpt $$@
endef

$(eval $(call stepping_views,$(DESIGN),$(VIEWS)/$(DESIGN),$(VIEW_FINAL_$(DESIGN)),$(word 1,$(VIEW_SDC_$(DESIGN))),$(word 2,$(VIEW_SDC_$(DESIGN)))))
$(eval $(call stepping_views,$(DESIGN)_eco,$(VIEWS)/$(DESIGN)_eco,$(VIEW_FINAL_$(DESIGN)_eco),$(word 1,$(VIEW_SDC_$(DESIGN)_eco)),$(word 2,$(VIEW_SDC_$(DESIGN)_eco))))

# Top-level timing of both steppings' views, with the fabric clocked by the alignment rule of the
# integration notes. It reads the views as they stand and builds none of them.
.PHONY: top-timing
top-timing:
	TOP_OUT=build/top checks/top/top_timing.sh $(VIEWS)/$(DESIGN) $(VIEWS)/$(DESIGN)_eco
